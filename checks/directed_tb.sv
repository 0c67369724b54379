`timescale 1ns/1ps

module directed_tb;

  // PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        cmd_valid = 1'b0;
  logic [71:0] cmd_data = '0;
  wire         cmd_ready;
  wire         seg_valid;
  logic        seg_ready = 1'b1;
  wire  [63:0] seg_data;
  logic        srv_valid = 1'b0;
  logic [31:0] srv_pos = '0;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  tsg_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_data   (cmd_data),
    .seg_valid  (seg_valid),
    .seg_ready  (seg_ready),
    .seg_data   (seg_data),
    .srv_valid  (srv_valid),
    .srv_pos    (srv_pos),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  localparam [15:0] CONTROL    = 16'h0000;
  localparam [15:0] STATUS     = 16'h0001;
  localparam [15:0] WEDGES     = 16'h0004;
  localparam [15:0] CAPACITY   = 16'h0005;
  localparam [15:0] SLIP_COUNT = 16'h0006;
  localparam [15:0] SEEK_DIST  = 16'h0040;
  localparam [15:0] SEEK_TIME  = 16'h0041;
  localparam [15:0] ZONE       = 16'h1000;
  localparam [15:0] SPLIT      = 16'h3000;
  localparam int    TIMEOUT    = 64;       // reg_clk cycles for each handshake phase

  // SETTINGS
  string test = "";
  real   core_ns = 13.333;
  real   reg_ns = 40.0;
  bit    functional = 1'b0;

  // CLOCKS
  // reg_clk starts 7.3 ns late so that the two clocks share no edge.
  initial begin
    void'($value$plusargs("core_ns=%f", core_ns));
    forever begin
      #(core_ns / 2.0) core_clk = 1'b1;
      #(core_ns / 2.0) core_clk = 1'b0;
    end
  end

  initial begin
    #7.3;
    forever begin
      reg_clk = 1'b1;
      #(reg_ns / 2.0) reg_clk = 1'b0;
      #(reg_ns / 2.0);
    end
  end

  realtime core_rise = 0.0;
  realtime reg_rise = 0.0;

  always @(posedge core_clk) core_rise = $realtime;
  always @(posedge reg_clk) reg_rise = $realtime;

  // Without synchronizers in scan capture, a reset pin may change only away from the
  // rising edges of both clocks. Every reset change here keeps 2 ns from them.
  function automatic bit clear_of(realtime last, real period);
    realtime since = $realtime - last;
    return since >= 2.0 && period - since >= 2.0;
  endfunction

  task automatic wait_clear();
    while (!(clear_of(core_rise, core_ns) && clear_of(reg_rise, reg_ns))) #0.25;
  endtask

  // CHECKS
  string label = "power-up";
  bit    checking = 1'b0;
  bit    requesting = 1'b0;    // between raising reg_req and seeing reg_ack fall
  int    failures = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= 40) $display("FAIL %0.3f ns: %s", $realtime, text);
  endfunction

  // Outputs move only after rising edges, so they are sampled at falling edges.
  // Each case reports the first such sample only.
  string reported_label = "";

  always @(negedge reg_clk) begin
    if (checking && !requesting && reg_ack !== 1'b0 && reported_label != label) begin
      fail($sformatf("reg_ack is %b with no request (%s)", reg_ack, label));
      reported_label = label;
    end
  end

  // SEGMENTS
  // seg_ready changes only at falling edges, so valid and ready seen together at a falling
  // edge make a transfer at the next rising edge.
  logic [63:0] segments[$];

  always @(negedge core_clk) begin
    if (seg_valid === 1'b1 && seg_ready) segments.push_back(seg_data);
  end

  // REGISTER ACCESS
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    read_data = 'x;
    @(negedge reg_clk);
    requesting = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;

    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < TIMEOUT);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for address %h (%s)", address, label));
      finish_run();
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    wait_ack_low(address);
  endtask

  task automatic wait_ack_low(input logic [15:0] address);
    int waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < TIMEOUT);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack did not fall after address %h (%s)", address, label));
      finish_run();
    end
    requesting = 1'b0;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    reg_access(1'b0, address, '0, data);
    if (data !== value) fail($sformatf("%s read %h, expected %h (%s)", name, data, value, label));
  endtask

  // RESETS
  task automatic power_up();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #400.0;
    wait_clear();
    core_rst_n = 1'b1;
    #10.0;
    wait_clear();
    reg_rst_n = 1'b1;
    checking = 1'b1;
    repeat (4) @(negedge reg_clk);
  endtask

  // COMMANDS
  task automatic send_command(input logic [4:0] tag, input logic [47:0] lba, input logic [15:0] count);
    logic [71:0] word;
    int waited;
    word = '0;
    word[4:0] = tag;
    word[52:5] = lba;
    word[68:53] = count;
    word[70] = ^word[34:0];
    word[71] = ^word[69:35];
    @(negedge core_clk);
    cmd_data = word;
    cmd_valid = 1'b1;

    waited = 0;
    while (cmd_ready !== 1'b1 && waited < 1000) begin
      @(negedge core_clk);
      waited++;
    end
    if (cmd_ready !== 1'b1) begin
      fail($sformatf("cmd_ready stayed %b for tag %0d (%s)", cmd_ready, tag, label));
      finish_run();
    end
    @(negedge core_clk);
    cmd_valid = 1'b0;
    cmd_data = '0;
  endtask

  function automatic logic [63:0] segment(input int sector, input int length, input int head, input int cylinder,
                                          input int tag, input bit first, input bit last);
    logic [63:0] word = '0;
    word[11:0] = sector;
    word[23:12] = length;
    word[26:24] = head;
    word[46:27] = cylinder;
    word[51:47] = tag;
    word[53] = first;
    word[54] = last;
    return word;
  endfunction

  function automatic string describe(input logic [63:0] word);
    return $sformatf("tag %0d cylinder %0d head %0d sector %0d length %0d first %b last %b stamp %0d",
                     word[51:47], word[46:27], word[26:24], word[11:0], word[23:12], word[53], word[54], word[62:55]);
  endfunction

  // REQUEST DURING A PORT RESET
  // reg_req rises while reg_rst_n is low, with a CAPACITY write on the bus, and falls
  // again "lead" reg_clk cycles before the reset ends. No access may follow.
  task automatic withdrawn_request(input string name, input logic [31:0] value, input int lead, input bit hold_bus);
    realtime fall;
    label = name;
    reg_write(CAPACITY, 32'd0);
    @(negedge reg_clk);
    wait_clear();
    reg_rst_n = 1'b0;
    fall = $realtime;

    @(negedge reg_clk);
    reg_we = 1'b1;
    reg_addr = CAPACITY;
    reg_wdata = value;
    reg_req = 1'b1;
    repeat (4) @(negedge reg_clk);
    reg_req = 1'b0;
    if (!hold_bus) begin
      reg_we = 1'b0;
      reg_addr = '0;
      reg_wdata = '0;
    end

    repeat (lead) @(negedge reg_clk);
    #10.0;
    wait_clear();
    if ($realtime - fall < 160.0) fail($sformatf("reg_rst_n low for only %0.3f ns (%s)", $realtime - fall, label));
    reg_rst_n = 1'b1;

    repeat (TIMEOUT) @(negedge reg_clk);
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    expect_read(CAPACITY, 32'd0, "CAPACITY");
    expect_read(STATUS, 32'h0000_0003, "STATUS");
  endtask

  // The same request kept high when the reset ends is served as a new request.
  task automatic held_request(input string name, input logic [31:0] value);
    realtime fall;
    int waited;
    label = name;
    reg_write(CAPACITY, 32'd0);
    @(negedge reg_clk);
    wait_clear();
    reg_rst_n = 1'b0;
    fall = $realtime;

    @(negedge reg_clk);
    requesting = 1'b1;
    reg_we = 1'b1;
    reg_addr = CAPACITY;
    reg_wdata = value;
    reg_req = 1'b1;
    repeat (4) @(negedge reg_clk);
    #10.0;
    wait_clear();
    if ($realtime - fall < 160.0) fail($sformatf("reg_rst_n low for only %0.3f ns (%s)", $realtime - fall, label));
    reg_rst_n = 1'b1;

    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < TIMEOUT);
    if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for the request held through the reset (%s)", label));
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    wait_ack_low(CAPACITY);
    expect_read(CAPACITY, value, "CAPACITY");
    expect_read(STATUS, 32'h0000_0003, "STATUS");
  endtask

  task automatic port_request_test();
    functional = $test$plusargs("functional");
    test_mode = !functional;
    $display("PORT-REQUEST test_mode %b, scan_en %b, core_clk %0.3f ns", test_mode, scan_en, core_ns);
    power_up();
    label = "after power-up";
    expect_read(CAPACITY, 32'd0, "CAPACITY");
    expect_read(STATUS, 32'h0000_0003, "STATUS");

    withdrawn_request("request withdrawn in the last reset cycle, bus held", 32'h0001_2345, 0, 1'b1);
    withdrawn_request("request withdrawn two cycles before the reset ends, bus held", 32'h0002_3456, 2, 1'b1);
    withdrawn_request("request withdrawn in the last reset cycle, bus idle", 32'h0003_4567, 0, 1'b0);
    held_request("request held through the reset end", 32'h0004_5678);
    finish_run();
  endtask

  // BAND CYLINDER
  // Zone 0 holds one track of 400 sectors on each head at cylinder 0 (bands 0 to 7), and
  // zone 1 head 0 (band 8) holds four tracks from cylinder 1000. Every other band is unused.
  // Any distance of 100 cylinders or more costs 1000 wedges of seek, shorter ones none.
  localparam int SPT = 400;
  localparam int FAR_CYLINDER = 1000;

  task automatic load_tables();
    label = "table load";
    reg_write(WEDGES, 32'd400);
    reg_write(CAPACITY, 32'd4800);
    reg_write(SLIP_COUNT, 32'd0);
    for (int k = 0; k < 16; k++) begin
      reg_write(SEEK_DIST + 2 * k, k == 0 ? 32'd0 : 32'd99 + k);
      reg_write(SEEK_TIME + 2 * k, k == 0 ? 32'd0 : 32'd1000);
    end
    for (int index = 0; index < 256; index++) begin
      int head = index / 32;
      int zone = index % 32;
      logic [31:0] start = 32'hffff_ffff;
      logic [31:0] upper = '0;
      if (zone == 0) begin
        start = SPT * head;
        upper = SPT << 20;
      end else if (zone == 1 && head == 0) begin
        start = 8 * SPT;
        upper = (SPT << 20) | FAR_CYLINDER;
      end
      reg_write(ZONE + 2 * index, start);
      reg_write(ZONE + 2 * index + 1, upper);
    end
    reg_write(SPLIT + 0, 32'h8000_0000);
    reg_write(SPLIT + 16, 32'h8000_0000);
    expect_read(STATUS, 32'h0000_0003, "STATUS");
    reg_write(CONTROL, 32'd0);
  endtask

  // Command 1 covers bands 0 to 7 in eight one-segment extents. With seg_ready low the
  // output fills and the merge engine stops inside it. Command 2 (band 0, wedge 200, no
  // seek) is queued, then command 3 (band 8, wedge 10, cylinder 1000). A one-cycle
  // seg_ready pulse lets the merge engine start its next extent, which reads the zone
  // table, "delay" cycles after command 3's transfer. The pulse is swept over command 3's
  // translation. Command 2 must follow command 1, since its access time is 200 wedges
  // and command 3's is 1000 + ((10 - 1000) mod 400) = 1210. That holds also where
  // command 3 has not yet joined when command 1 ends, because the translator takes the
  // commands in order.
  task automatic band_trial(input int delay);
    logic [63:0] expected[$];
    int waited;
    label = $sformatf("pulse %0d cycles after command 3", delay);
    seg_ready = 1'b0;
    segments.delete();

    send_command(5'd1, 48'd0, 16'd3200);
    waited = 0;
    while (seg_valid !== 1'b1 && waited < 4000) begin
      @(negedge core_clk);
      waited++;
    end
    if (seg_valid !== 1'b1) begin
      fail($sformatf("no segment of command 1 (%s)", label));
      finish_run();
    end
    repeat (100) @(negedge core_clk);

    send_command(5'd2, 48'd200, 16'd1);
    repeat (300) @(negedge core_clk);
    send_command(5'd3, 48'd3210, 16'd1);
    repeat (delay) @(negedge core_clk);
    seg_ready = 1'b1;
    @(negedge core_clk);
    seg_ready = 1'b0;

    // The wait lets command 3 join and be ranked against command 2 before the take.
    repeat (500) @(negedge core_clk);
    seg_ready = 1'b1;
    waited = 0;
    while (segments.size() < 10 && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end

    for (int head = 0; head < 8; head++) expected.push_back(segment(0, SPT, head, 0, 1, head == 0, head == 7));
    expected.push_back(segment(200, 1, 0, 0, 2, 1'b1, 1'b1));
    expected.push_back(segment(10, 1, 0, FAR_CYLINDER, 3, 1'b1, 1'b1));
    if (segments.size() != 10) fail($sformatf("%0d segments, expected 10 (%s)", segments.size(), label));
    foreach (segments[i]) begin
      if (i < 10 && segments[i] !== expected[i]) begin
        fail($sformatf("segment %0d is %s, expected %s (%s)", i, describe(segments[i]), describe(expected[i]), label));
        break;
      end
    end
    repeat (20) @(negedge core_clk);
  endtask

  task automatic band_cylinder_test();
    int first = 0;
    int last = 120;
    int failures_before;
    int failed = 0;
    void'($value$plusargs("first=%d", first));
    void'($value$plusargs("last=%d", last));
    $display("BAND-CYLINDER test_mode %b, scan_en %b, core_clk %0.3f ns", test_mode, scan_en, core_ns);
    power_up();
    load_tables();
    for (int delay = first; delay <= last; delay++) begin
      failures_before = failures;
      band_trial(delay);
      if (failures != failures_before) failed++;
    end
    $display("BAND-CYLINDER %0d pulses from %0d to %0d cycles, %0d failed", last - first + 1, first, last, failed);
    finish_run();
  endtask

  // RESULT
  task automatic finish_run();
    string name = test == "band_cylinder" ? "BAND-CYLINDER" : "PORT-REQUEST";
    if (failures == 0) begin
      $display("%s PASS", name);
      $display("BENCH PASS");
    end else begin
      $error("%s FAIL with %0d failures", name, failures);
    end
    $finish;
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("test=%s", test));
    if (test == "port_request") begin
      port_request_test();
    end else if (test == "band_cylinder") begin
      band_cylinder_test();
    end else begin
      $error("no test named '%s': give +test=port_request or +test=band_cylinder", test);
      $finish;
    end
  end

  initial begin
    #20_000_000;
    $error("FAIL, time limit reached");
    $finish;
  end

endmodule
