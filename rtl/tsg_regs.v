// Core register file, status and table access.
module tsg_regs #(
  parameter LANES  = 8,
  parameter PASSES = 4
) (
  input         clk,
  input         rst_n,
  input         access_valid,
  input         access_write,
  input  [15:0] access_addr,
  input  [31:0] access_wdata,
  output        access_done,
  output [31:0] access_rdata,
  input         port_reset_seen,
  output        halt,
  output [9:0]  wedges,
  output [31:0] capacity,
  output [9:0]  slip_count,
  input  [31:0] tags_in_use,
  input         intake_idle,
  input         xlate_idle,
  input         queue_empty,
  input         merge_idle,
  input         segout_empty,
  input         intake_refuse_valid,
  input  [2:0]  intake_refuse_code,
  input  [4:0]  intake_refuse_tag,
  input         xlate_refuse_valid,
  input  [2:0]  xlate_refuse_code,
  input  [4:0]  xlate_refuse_tag,
  output        curve_write,
  output [4:0]  curve_index,
  output [31:0] curve_wdata,
  input  [31:0] curve_rdata,
  input  [7:0]  rank_time_max,
  output        rank_time_clear,
  output        zone_write_low,
  output        zone_write_high,
  output        slip_write_low,
  output        slip_write_high,
  output        split_write,
  output [8:0]  table_index,
  output [31:0] table_write_data,
  output        readback_zone,
  output        readback_slip,
  input  [63:0] zone_read_data,
  input  [63:0] slip_read_data,
  input         merge_split_read_enable,
  input  [8:0]  merge_split_read_index,
  output        split_read_enable,
  output [8:0]  split_read_addr,
  input  [31:0] split_read_data
);

  localparam [7:0] LANES_FIELD  = LANES;
  localparam [7:0] PASSES_FIELD = PASSES;

  // ACCESS CAPTURE
  // The access is copied at access_valid, so a register-port reset later in the access can change none of it.
  reg         performing;
  reg         write_q;
  reg  [15:0] address;
  reg  [31:0] wdata;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      performing <= 1'b0;
    end else begin
      performing <= access_valid;
    end
  end

  always @(posedge clk) begin
    if (access_valid) begin
      write_q <= access_write;
      address <= access_addr;
      wdata <= access_wdata;
    end
  end

  // DECODE
  wire        in_low = (address[15:3] == 13'd0);
  wire        at_control = in_low & (address[2:0] == 3'd0);
  wire        at_status = in_low & (address[2:0] == 3'd1);
  wire        at_rank_time = in_low & (address[2:0] == 3'd3);
  wire        at_wedges = in_low & (address[2:0] == 3'd4);
  wire        at_capacity = in_low & (address[2:0] == 3'd5);
  wire        at_slip_count = in_low & (address[2:0] == 3'd6);
  wire        at_seek = (address[15:5] == 11'h002);
  wire        at_zone = (address[15:9] == 7'h08);
  wire        at_slip = (address[15:10] == 6'h08);
  wire        at_split = (address[15:9] == 7'h18);
  wire        at_memory = at_zone | at_slip | at_split;
  wire        at_table = at_wedges | at_capacity | at_slip_count | at_seek;

  reg         empty;
  reg         halt_reg;
  wire        writable = halt_reg & empty;

  wire        do_write = performing & write_q;
  wire        table_write = do_write & (at_table | at_memory) & writable;
  wire        memory_read = performing & ~write_q & at_memory & writable;
  wire        refused = performing & ~writable & ((write_q & at_table) | at_memory);

  // A memory read waits three edges for the macro and a seek-curve read one edge for the ordering unit's register.
  // A memory or curve write is acknowledged at the edge that performs it.
  wire        wait_one = (at_seek & ~write_q) | (write_q & (at_memory | at_seek) & writable);
  wire [1:0]  latency = memory_read ? 2'd3 : (wait_one ? 2'd1 : 2'd0);

  // TABLE REGISTERS
  reg  [9:0]  wedges_reg;
  reg  [31:0] capacity_reg;
  reg  [9:0]  slip_count_reg;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halt_reg <= 1'b1;
      wedges_reg <= 10'd400;
      capacity_reg <= 32'd0;
      slip_count_reg <= 10'd0;
    end else begin
      if (do_write & at_control) begin
        halt_reg <= wdata[0];
      end
      if (table_write & at_wedges) begin
        wedges_reg <= wdata[9:0];
      end
      if (table_write & at_capacity) begin
        capacity_reg <= wdata;
      end
      if (table_write & at_slip_count) begin
        slip_count_reg <= wdata[9:0];
      end
    end
  end

  // STATUS
  reg         cmd_error;
  reg         refused_flag;
  reg         port_reset_flag;
  reg  [2:0]  error_code;
  reg  [4:0]  error_tag;
  reg  [5:0]  queue_count;

  wire        status_clear = do_write & at_status;
  wire        all_idle = (tags_in_use == 32'd0) & intake_idle & xlate_idle & queue_empty & merge_idle & segout_empty;

  integer     tag_index;
  reg  [5:0]  tags_counted;

  always @(*) begin
    tags_counted = 6'd0;
    for (tag_index = 0; tag_index < 32; tag_index = tag_index + 1) begin
      tags_counted = tags_counted + {5'd0, tags_in_use[tag_index]};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      empty <= 1'b1;
      queue_count <= 6'd0;
      cmd_error <= 1'b0;
      refused_flag <= 1'b0;
      port_reset_flag <= 1'b0;
      error_code <= 3'd0;
      error_tag <= 5'd0;
    end else begin
      empty <= all_idle;
      queue_count <= tags_counted;
      cmd_error <= (cmd_error & ~(status_clear & wdata[2])) | intake_refuse_valid | xlate_refuse_valid;
      refused_flag <= (refused_flag & ~(status_clear & wdata[3])) | refused;
      port_reset_flag <= (port_reset_flag & ~(status_clear & wdata[5])) | port_reset_seen;
      // The intake's refusal is of a later command than the translator's, so it wins a tie.
      if (intake_refuse_valid) begin
        error_code <= intake_refuse_code;
        error_tag <= intake_refuse_tag;
      end else if (xlate_refuse_valid) begin
        error_code <= xlate_refuse_code;
        error_tag <= xlate_refuse_tag;
      end
    end
  end

  wire [31:0] status_word = {2'b00, queue_count, 3'b000, error_tag, 5'b00000, error_code, 2'b00, port_reset_flag, 1'b0, refused_flag, cmd_error, writable, empty};

  // MEMORY AND CURVE STROBES
  reg         zone_low_strobe;
  reg         zone_high_strobe;
  reg         slip_low_strobe;
  reg         slip_high_strobe;
  reg         split_strobe;
  reg         curve_strobe;
  reg         rank_clear_strobe;
  reg         zone_read_strobe;
  reg         slip_read_strobe;
  reg         split_read_strobe;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zone_low_strobe <= 1'b0;
      zone_high_strobe <= 1'b0;
      slip_low_strobe <= 1'b0;
      slip_high_strobe <= 1'b0;
      split_strobe <= 1'b0;
      curve_strobe <= 1'b0;
      rank_clear_strobe <= 1'b0;
      zone_read_strobe <= 1'b0;
      slip_read_strobe <= 1'b0;
      split_read_strobe <= 1'b0;
    end else begin
      zone_low_strobe <= table_write & at_zone & ~address[0];
      zone_high_strobe <= table_write & at_zone & address[0];
      slip_low_strobe <= table_write & at_slip & ~address[0];
      slip_high_strobe <= table_write & at_slip & address[0];
      split_strobe <= table_write & at_split;
      curve_strobe <= table_write & at_seek;
      rank_clear_strobe <= do_write & at_rank_time;
      zone_read_strobe <= memory_read & at_zone;
      slip_read_strobe <= memory_read & at_slip;
      split_read_strobe <= memory_read & at_split;
    end
  end

  // COMPLETION
  reg  [1:0]  waiting;
  reg         done;
  reg  [31:0] rdata;

  wire        finish = (performing & (latency == 2'd0)) | (waiting == 2'd1);
  wire [31:0] memory_half = address[0] ? (at_zone ? zone_read_data[63:32] : slip_read_data[63:32]) : (at_zone ? zone_read_data[31:0] : slip_read_data[31:0]);

  reg  [31:0] read_value;

  always @(*) begin
    read_value = 32'd0;
    if (at_control) begin
      read_value = {31'd0, halt_reg};
    end
    if (at_status) begin
      read_value = status_word;
    end
    if (in_low & (address[2:0] == 3'd2)) begin
      read_value = {8'd0, 8'd0, PASSES_FIELD, LANES_FIELD};
    end
    if (at_rank_time) begin
      read_value = {24'd0, rank_time_max};
    end
    if (at_wedges) begin
      read_value = {22'd0, wedges_reg};
    end
    if (at_capacity) begin
      read_value = capacity_reg;
    end
    if (at_slip_count) begin
      read_value = {22'd0, slip_count_reg};
    end
    if (in_low & (address[2:0] == 3'd7)) begin
      read_value = tags_in_use;
    end
    if (at_seek) begin
      read_value = curve_rdata;
    end
    if (at_zone | at_slip) begin
      read_value = memory_half;
    end
    if (at_split) begin
      read_value = split_read_data;
    end
    if (write_q | refused) begin
      read_value = 32'd0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 2'd0;
      done <= 1'b0;
    end else begin
      if (performing) begin
        waiting <= latency;
      end else if (waiting != 2'd0) begin
        waiting <= waiting - 2'd1;
      end
      done <= finish;
    end
  end

  always @(posedge clk) begin
    if (finish) begin
      rdata <= read_value;
    end
  end

  // SPLIT READ PORT
  // The merge engine reads first and never waits. The read-back runs only while the merge engine is idle.
  assign split_read_enable = merge_split_read_enable | split_read_strobe;
  assign split_read_addr = merge_split_read_enable ? merge_split_read_index : table_index;

  // OUTPUTS
  assign access_done = done;
  assign access_rdata = rdata;
  assign halt = halt_reg;
  assign wedges = wedges_reg;
  assign capacity = capacity_reg;
  assign slip_count = slip_count_reg;
  assign curve_write = curve_strobe;
  assign curve_index = address[4:0];
  assign curve_wdata = wdata;
  assign rank_time_clear = rank_clear_strobe;
  assign zone_write_low = zone_low_strobe;
  assign zone_write_high = zone_high_strobe;
  assign slip_write_low = slip_low_strobe;
  assign slip_write_high = slip_high_strobe;
  assign split_write = split_strobe;
  assign table_index = at_split ? address[8:0] : (at_zone ? {1'b0, address[8:1]} : address[9:1]);
  assign table_write_data = wdata;
  assign readback_zone = zone_read_strobe;
  assign readback_slip = slip_read_strobe;

endmodule
