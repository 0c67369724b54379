  // REGISTER MAP
  localparam logic [15:0] CONTROL     = 16'h0000;
  localparam logic [15:0] STATUS      = 16'h0001;
  localparam logic [15:0] CAPABILITY  = 16'h0002;
  localparam logic [15:0] RANK_TIME   = 16'h0003;
  localparam logic [15:0] WEDGES      = 16'h0004;
  localparam logic [15:0] CAPACITY    = 16'h0005;
  localparam logic [15:0] SLIP_COUNT  = 16'h0006;
  localparam logic [15:0] TAGS_IN_USE = 16'h0007;
  localparam logic [15:0] SEEK_BASE   = 16'h0040;
  localparam logic [15:0] ZONE_BASE   = 16'h1000;
  localparam logic [15:0] SLIP_BASE   = 16'h2000;
  localparam logic [15:0] SPLIT_BASE  = 16'h3000;

  localparam int STATUS_EMPTY      = 0;
  localparam int STATUS_WRITABLE   = 1;
  localparam int STATUS_CMD_ERROR  = 2;
  localparam int STATUS_REFUSED    = 3;
  localparam int STATUS_ABORT      = 4;
  localparam int STATUS_PORT_RESET = 5;

  localparam int REG_TIMEOUT = 400;

  // FIRMWARE STATE
  bit        firmware_reset = 1'b0;
  bit        register_busy = 1'b0;
  int        request_id = 0;
  int        ack_rises [int];
  realtime   request_time = 0;
  realtime   ack_seen_time = 0;
  realtime   ack_low_time = 0;
  bit        ack_previous = 1'b0;
  logic [31:0] rdata_previous = '0;
  int        accesses = 0;
  logic [31:0] capability_value = '0;

  // Mirror of what the memories hold, so that a reload writes only what changed.
  logic [63:0] loaded_zone [256];
  logic [63:0] loaded_slip [512];
  logic [31:0] loaded_split [512];
  bit          split_written [512];
  bit          slip_written [512];
  bit          memories_loaded = 1'b0;

  // PORT VIEW OF THE CORE RESET
  // reg_ack is low from the third reg_clk edge after core_rst_n falls (the first in test mode) until the
  // port sees the core leave reset, at the third reg_clk edge after the core's own release (the first
  // reg_clk edge after the pin rises in test mode). An access can still end normally in the three
  // reg_clk cycles before the port sees the reset.
  localparam real ACK_RESET_WINDOW = 3.0 * 40.0;
  longint    reg_cycle = 0;
  realtime   reg_rise_time = 0;
  realtime   core_rise_time = 0;
  int        core_fall_edges = 0;
  bit        port_waking = 1'b0;

  always @(posedge reg_clk) begin
    reg_cycle++;
    reg_rise_time = $realtime;
    if (!core_rst_n) core_fall_edges++;
  end

  always @(posedge core_clk) core_rise_time = $realtime;

  always @(negedge core_rst_n) core_fall_edges = 0;

  always @(posedge core_rst_n) begin
    port_waking = 1'b1;
    if (!test_mode) begin
      repeat (2) @(posedge core_clk);
      repeat (2) @(posedge reg_clk);
    end
    @(posedge reg_clk);
    port_waking = 1'b0;
  end

  function automatic int port_stop_edges();
    return test_mode ? 1 : 3;
  endfunction

  // HANDSHAKE MONITOR
  always begin
    @(negedge reg_clk);
    #(REG_HALF - 1.0);
    if (!reg_rst_n && reg_ack) fail("reg_ack high during register-port reset");
    if (reg_ack && !core_rst_n && core_fall_edges >= port_stop_edges())
      fail($sformatf("reg_ack high %0d reg_clk edges after core_rst_n fell", core_fall_edges));
    if (reg_ack && core_rst_n && port_waking) fail("reg_ack high before the port could see the core leave reset");
    if (reg_ack && !ack_previous) begin
      if (!reg_req) fail("reg_ack rose with no request");
      else begin
        if (!ack_rises.exists(request_id)) ack_rises[request_id] = 0;
        ack_rises[request_id]++;
        if (ack_rises[request_id] > 1) fail($sformatf("request %0d acknowledged %0d times", request_id, ack_rises[request_id]));
      end
    end
    if (reg_ack && ack_previous && reg_rdata != rdata_previous) fail("reg_rdata changed while reg_ack was high");
    ack_previous = reg_ack;
    rdata_previous = reg_rdata;
  end

  // ACCESS
  // Address and data are held until reg_ack rises. A firmware reset ends the access at once.
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit cut);
    int waited;
    cut = 1'b0;
    read_data = '0;
    @(posedge reg_clk);
    #1.0;
    while (firmware_reset || !reg_rst_n) begin
      @(posedge reg_clk);
      #1.0;
    end
    request_id++;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    request_time = $realtime;
    accesses++;
    ack_seen_time = 1.0e15;
    ack_low_time = 1.0e15;
    waited = 0;
    forever begin
      @(negedge reg_clk);
      #(REG_HALF - 1.0);
      if (firmware_reset) begin
        cut = 1'b1;
        return;
      end
      if (reg_ack) begin
        read_data = reg_rdata;
        ack_seen_time = $realtime;
        break;
      end
      if (++waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for access to %h", address));
        cut = 1'b1;
        reg_req = 1'b0;
        return;
      end
    end
    @(posedge reg_clk);
    #1.0;
    if (firmware_reset) begin
      cut = 1'b1;
      return;
    end
    reg_req = 1'b0;
    waited = 0;
    forever begin
      @(negedge reg_clk);
      #(REG_HALF - 1.0);
      if (firmware_reset) begin
        cut = 1'b1;
        return;
      end
      if (!reg_ack) break;
      if (++waited > REG_TIMEOUT) begin
        fail($sformatf("reg_ack stuck high after access to %h", address));
        return;
      end
    end
    ack_low_time = $realtime;
    if (!write) checks++;
    check(ack_rises.exists(request_id) && ack_rises[request_id] == 1, $sformatf("access to %h not acknowledged exactly once", address));
    if (write) check(read_data == 32'd0, $sformatf("reg_rdata %h during a write acknowledge", read_data));
  endtask

  task automatic lock_port();
    while (register_busy) #10;
    register_busy = 1'b1;
  endtask

  // ACCESS SERVER
  // Tests post accesses here, so that the handshake code exists once in the compiled bench. Callers
  // wait on one event, because the simulator builds and polls a trigger for every inlined wait on an
  // expression, which slowed every run several times over.
  bit          post_write [$];
  logic [15:0] post_address [$];
  logic [31:0] post_data [$];
  int          posted = 0;
  int          served = 0;
  logic [31:0] served_data [int];
  event        served_event;

  initial begin
    forever begin
      logic [31:0] data;
      bit cut;
      bit write;
      logic [15:0] address;
      logic [31:0] value;
      wait (post_write.size() > 0);
      write = post_write.pop_front();
      address = post_address.pop_front();
      value = post_data.pop_front();
      lock_port();
      if (write && address == CONTROL && !value[0]) halt_known = 1'b0;
      reg_access(write, address, value, data, cut);
      if (write && !cut && address == CONTROL && value[0]) halt_known = 1'b1;
      register_busy = 1'b0;
      served++;
      served_data[served] = data;
      ->served_event;
    end
  end

  task automatic post_access(input bit write, input logic [15:0] address, input logic [31:0] data);
    post_write.push_back(write);
    post_address.push_back(address);
    post_data.push_back(data);
    posted++;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    int ticket;
    post_access(1'b1, address, data);
    ticket = posted;
    while (served < ticket) @(served_event);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    int ticket;
    post_access(1'b0, address, '0);
    ticket = posted;
    while (served < ticket) @(served_event);
    data = served_data[ticket];
    served_data.delete(ticket);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value, input string name);
    logic [31:0] data;
    reg_read(address, data);
    check((data & mask) == (value & mask), $sformatf("%s (%h) read %h, expected %h under mask %h", name, address, data, value, mask));
  endtask

  // STATUS
  task automatic read_status(output logic [31:0] data);
    reg_read(STATUS, data);
  endtask

  task automatic clear_status(input logic [31:0] bits);
    reg_write(STATUS, bits);
  endtask

  // Waits for WRITABLE; HALT must already be set.
  task automatic wait_writable();
    logic [31:0] status;
    for (int i = 0; i < 2000; i++) begin
      read_status(status);
      if (status[STATUS_WRITABLE]) return;
      wait_cycles(20);
    end
    fail("STATUS.WRITABLE never rose with HALT set");
    dump_pending();
  endtask

  // RESETS
  // Resets are asserted and released in the middle of a core cycle.
  task automatic core_reset_flush();
    for (int t = 0; t < tag_total; t++) begin
      if (tag_state[t] != TAG_FREE) tag_set(t, TAG_FREE);
      holder[t] = null;
    end
    active = null;
    track_command = null;
    track_count = 0;
    servo_history.delete();
    take_history.delete();
    settle_marks.delete();
    servo_at_edge.delete();
    servo_at_word.delete();
    servo_queue.delete();
    model.reset_registers();
    halt_known = 1'b1;
    reuse_tag = -1;
  endtask

  task automatic reset_pulse(input bit core, input bit port, input realtime length, input bit keep_request);
    @(posedge core_clk);
    #(core_period * 0.45);
    if (port) begin
      reg_rst_n = 1'b0;
      if (!keep_request) begin
        firmware_reset = 1'b1;
        reg_req = 1'b0;
      end
    end
    if (core) begin
      core_rst_n = 1'b0;
      core_reset_flush();
    end
    #(length);
    if (core) begin
      core_rst_n = 1'b1;
      core_release_edge = cycle;
      add_virtual_servo(cycle);
    end
    if (port) begin
      reg_rst_n = 1'b1;
      firmware_reset = 1'b0;
    end
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    firmware_reset = 1'b1;
    #200.0;
    @(posedge core_clk);
    #(core_period * 0.45);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    firmware_reset = 1'b0;
    core_release_edge = cycle;
    add_virtual_servo(cycle);
    halt_known = 1'b1;
    wait_cycles(4);
    reg_read(CAPABILITY, capability_value);
    lanes = int'(capability_value[7:0]);
    passes = int'(capability_value[15:8]);
    check(lanes >= 4 && lanes <= 12, $sformatf("CAPABILITY.LANES %0d outside 4 to 12", lanes));
    check(passes == (32 + lanes - 1) / (lanes == 0 ? 1 : lanes), $sformatf("CAPABILITY.PASSES %0d for %0d lanes", passes, lanes));
    check(capability_value[23:16] == 8'd0, "CAPABILITY.REVISION not 0");
    if (passes < 1 || passes > 20) passes = 4;
  endtask

  // TABLES
  task automatic write_seek_curve();
    for (int k = 0; k < curve_points; k++) begin
      reg_write(SEEK_BASE + 16'(2 * k), model.seek_dist[k]);
      reg_write(SEEK_BASE + 16'(2 * k + 1), {model.seek_slope[k][15:0], 4'd0, model.seek_base[k][11:0]});
    end
  endtask

  task automatic write_registers();
    reg_write(WEDGES, model.wedges);
    reg_write(CAPACITY, 32'(model.capacity));
    reg_write(SLIP_COUNT, model.slip_count);
    write_seek_curve();
  endtask

  // Writes the model's tables into the block. HALT is set and left set.
  task automatic load_tables(input bit full);
    reg_write(CONTROL, 32'd1);
    wait_writable();
    write_registers();
    for (int i = 0; i < zone_words; i++) begin
      if (full || !memories_loaded || loaded_zone[i][31:0] != model.zone[i][31:0])
        reg_write(ZONE_BASE + 16'(2 * i), model.zone[i][31:0]);
      if (model.zone[i][31:0] != 32'hffff_ffff && (full || !memories_loaded || loaded_zone[i][63:32] != model.zone[i][63:32]))
        reg_write(ZONE_BASE + 16'(2 * i + 1), model.zone[i][63:32]);
      loaded_zone[i] = model.zone[i];
    end
    // only the zones that hold bands are read
    model.index_bands();
    for (int i = 0; i < 16 * ((int'(model.band_count) + 7) / 8); i++) begin
      if (split_written[i] && !full && loaded_split[i] == model.split[i]) continue;
      reg_write(SPLIT_BASE + 16'(i), model.split[i]);
      loaded_split[i] = model.split[i];
      split_written[i] = 1'b1;
    end
    // Each entry is written once before its mirror is trusted, since an entry beyond every
    // earlier SLIP_COUNT was never loaded.
    for (int i = 0; i < int'(model.slip_count); i++) begin
      if (full || !memories_loaded || !slip_written[i] || loaded_slip[i][31:0] != model.slip[i][31:0])
        reg_write(SLIP_BASE + 16'(2 * i), model.slip[i][31:0]);
      if (full || !memories_loaded || !slip_written[i] || loaded_slip[i][63:32] != model.slip[i][63:32])
        reg_write(SLIP_BASE + 16'(2 * i + 1), model.slip[i][63:32]);
      loaded_slip[i] = model.slip[i];
      slip_written[i] = 1'b1;
    end
    memories_loaded = 1'b1;
    model.index_bands();
  endtask

  // Registers lost in a core reset, restored afterwards
  int unsigned     saved_wedges = 400;
  longint unsigned saved_capacity = 0;
  int unsigned     saved_slip_count = 0;
  int unsigned     saved_seek [48];

  function automatic void save_registers();
    saved_wedges = model.wedges;
    saved_capacity = model.capacity;
    saved_slip_count = model.slip_count;
    for (int k = 0; k < curve_points; k++) begin
      saved_seek[k] = model.seek_dist[k];
      saved_seek[16 + k] = model.seek_base[k];
      saved_seek[32 + k] = model.seek_slope[k];
    end
  endfunction

  function automatic void restore_registers();
    model.wedges = saved_wedges;
    model.capacity = saved_capacity;
    model.slip_count = saved_slip_count;
    for (int k = 0; k < curve_points; k++) begin
      model.seek_dist[k] = saved_seek[k];
      model.seek_base[k] = saved_seek[16 + k];
      model.seek_slope[k] = saved_seek[32 + k];
    end
    model.index_bands();
  endfunction

  task automatic run_commands();
    reg_write(CONTROL, 32'd0);
  endtask
