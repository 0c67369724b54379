`timescale 1ns/1ps

module reset_x_tb;

  // PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        cmd_valid = 1'b0;
  logic [71:0] cmd_data = '0;
  wire         cmd_ready;
  wire         seg_valid;
  logic        seg_ready = 1'b1;
  wire  [63:0] seg_data;
  logic        srv_valid = 1'b0;
  logic [31:0] srv_pos = '0;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b1;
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
  localparam [15:0] CAPABILITY = 16'h0002;
  localparam int    TIMEOUT    = 64;       // reg_clk cycles for each handshake phase

  // SETTINGS
  real reset_ns = 160.0;
  int  idle_cycles = 200;
  bit  skip_reset = 1'b0;
  bit  toggle_ready = 1'b1;
  int  revision = -1;         // CAPABILITY.REVISION expected, or 0 or 1 when not given

  // CLOCKS
  // reg_clk starts 7.3 ns late so that the two clocks share no edge.
  initial begin
    forever begin
      #6.666 core_clk = 1'b1;
      #6.667 core_clk = 1'b0;
    end
  end

  initial begin
    #7.3;
    forever begin
      reg_clk = 1'b1;
      #20.0 reg_clk = 1'b0;
      #20.0;
    end
  end

  always @(negedge core_clk) begin
    if (toggle_ready) seg_ready <= ~seg_ready;
  end

  // CHECKS
  bit      in_reset = 1'b0;
  bit      idle = 1'b0;         // halted, no command and no request
  bit      checking = 1'b0;
  int      failures = 0;
  int      core_samples = 0;
  int      unknown_count[string];
  realtime unknown_first[string];

  function automatic void fail(string text);
    failures++;
    if (failures <= 20) $display("FAIL %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void unknown(string name);
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      unknown_first[name] = $realtime;
      fail($sformatf("%s is unknown", name));
    end
    unknown_count[name]++;
  endfunction

  // Outputs move only after rising edges, so they are sampled at falling edges.
  always @(negedge core_clk) begin
    if (checking) begin
      core_samples++;
      if ($isunknown(cmd_ready)) unknown("cmd_ready");
      if ($isunknown(seg_valid)) unknown("seg_valid");
      else if (seg_valid && $isunknown(seg_data)) unknown("seg_data");
      for (int i = 0; i < 8; i++) begin
        if ($isunknown(scan_out[i])) unknown($sformatf("scan_out[%0d]", i));
      end
    end
    if (in_reset || idle) begin
      if (cmd_ready !== 1'b0) fail($sformatf("cmd_ready is %b %s", cmd_ready, in_reset ? "in reset" : "while halted"));
      if (seg_valid !== 1'b0) fail($sformatf("seg_valid is %b %s", seg_valid, in_reset ? "in reset" : "with no command"));
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      if ($isunknown(reg_ack)) unknown("reg_ack");
      else if (reg_ack && $isunknown(reg_rdata)) unknown("reg_rdata");
    end
    if ((in_reset || idle) && reg_ack !== 1'b0) fail($sformatf("reg_ack is %b %s", reg_ack, in_reset ? "in reset" : "with no request"));
  end

  // RESULT
  task automatic finish_run();
    $display("CHECKED %0d core cycles", core_samples);
    foreach (unknown_count[name])
      $display("UNKNOWN %s in %0d samples, first at %0.3f ns", name, unknown_count[name], unknown_first[name]);
    if (failures == 0) begin
      $display("RESET-X PASS");
    end else begin
      $error("RESET-X FAIL with %0d failures", failures);
    end
    $finish;
  endtask

  // REGISTER ACCESS
  // A handshake that never completes ends the run, since nothing after it can be trusted.
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    read_data = 'x;
    @(negedge reg_clk);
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
      fail($sformatf("no reg_ack for address %h (reg_ack %b)", address, reg_ack));
      finish_run();
    end
    read_data = reg_rdata;
    $display("ACCESS %0.3f ns: %s %h, reg_ack high after %0d reg_clk cycles, reg_rdata %h",
             $realtime, write ? "write" : "read", address, waited, read_data);
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;

    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < TIMEOUT);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack did not fall after address %h (reg_ack %b)", address, reg_ack));
      finish_run();
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    reg_access(1'b0, address, '0, data);
    if (data !== value) fail($sformatf("%s read %h, expected %h", name, data, value));
  endtask

  // COMMAND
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
    while (cmd_ready !== 1'b1 && waited < 4 * TIMEOUT) begin
      @(negedge core_clk);
      waited++;
    end
    if (cmd_ready !== 1'b1) begin
      fail($sformatf("cmd_ready stayed %b", cmd_ready));
      finish_run();
    end
    $display("COMMAND %0.3f ns: tag %0d taken after %0d core cycles", $realtime, tag, waited);
    @(negedge core_clk);
    cmd_valid = 1'b0;
    cmd_data = '0;
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] data;

    void'($value$plusargs("reset_ns=%f", reset_ns));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    skip_reset = $test$plusargs("skip_reset");
    toggle_ready = !$test$plusargs("ready_high");
    void'($value$plusargs("revision=%d", revision));

    // Both resets assert away from any clock edge, once the X state has been clocked a while.
    #100.3;
    if (skip_reset) begin
      $display("RESET skipped");
      #(reset_ns);
    end else begin
      core_rst_n = 1'b0;
      reg_rst_n = 1'b0;
      #2.0 in_reset = 1'b1;
      #(reset_ns - 2.0);
      in_reset = 1'b0;
      core_rst_n = 1'b1;
      reg_rst_n = 1'b1;
      $display("RESET both pins low for %0.3f ns", reset_ns);
    end
    $display("CHECKS from %0.3f ns", $realtime);
    checking = 1'b1;

    // IDLE
    idle = 1'b1;
    repeat (idle_cycles) @(posedge core_clk);
    idle = 1'b0;

    // REGISTER READS
    expect_read(STATUS, 32'h0000_0003, "STATUS");
    reg_access(1'b0, CAPABILITY, '0, data);
    if (data[7:0] < 4 || data[7:0] > 12 || data[15:8] != (32 + data[7:0] - 1) / data[7:0] || data[31:24] != 0
        || (revision < 0 ? data[23:16] > 1 : data[23:16] != revision))
      fail($sformatf("CAPABILITY read %h", data));

    // One command is refused for RANGE, since CAPACITY is still 0 and no table is read.
    reg_access(1'b1, CONTROL, 32'h0, data);
    send_command(5'd5, 48'd0, 16'd1);
    repeat (20) @(posedge core_clk);
    expect_read(STATUS, 32'h0005_0405, "STATUS after the refused command");
    repeat (20) @(posedge core_clk);

    finish_run();
  end

  initial begin
    #20_000;
    $error("RESET-X FAIL, time limit reached");
    $finish;
  end

endmodule
