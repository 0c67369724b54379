`timescale 1ns/1ps

package tsg_tb_pkg;
  import tsg_model_pkg::*;

  class command_record;
    int unsigned order;
    int unsigned tag;
    logic [47:0] lba;
    int unsigned count;
    bit          write;
    int          code;
    segment_t    segments[$];
    target_t     target;
    longint      transfer_edge;
    longint      shown_edge;       // port edge of the first segment
    int          next;
    bit          started;
    bit          done;
  endclass

  typedef struct {
    longint      edge_number;
    int unsigned cylinder;
    int unsigned head;
    int unsigned wedge;
    bit          virtual_word;     // position after a core reset, before any servo word
  } servo_t;

  typedef struct {
    longint      shown_edge;
    int unsigned order_max;        // highest transfer order taken up to this entry
  } take_t;

  typedef struct {
    longint      edge_number;
    int unsigned order_limit;      // every command below this order was translated by edge_number
  } settle_t;

  typedef struct {
    int unsigned tag;
    int unsigned stamp;
    longint      shown_edge;
  } take_log_t;

endpackage

module tsg_tb;
  import tsg_model_pkg::*;
  import tsg_tb_pkg::*;

  // PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        cmd_valid = 1'b0;
  logic [71:0] cmd_data = '0;
  wire         cmd_ready;
  wire         seg_valid;
  logic        seg_ready = 1'b0;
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

  // CLOCKS
  // reg_clk starts 7.3 ns late so that its edges drift across the core cycle.
  real core_period = 13.333;
  real core_high = 6.667;
  real core_low = 6.666;
  localparam real REG_PERIOD = 40.0;
  localparam real REG_HALF = 20.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 13.333;
    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    core_low = core_period - core_high;
    forever begin
      #(core_low) core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
  end

  initial begin
    #7.3;
    forever begin
      reg_clk = 1'b1;
      #(REG_HALF) reg_clk = 1'b0;
      #(REG_HALF);
    end
  end

  `include "tsg_tb_port.svh"
  `include "tsg_tb_firmware.svh"
  `include "tsg_tb_tests.svh"

endmodule
