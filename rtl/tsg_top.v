// Transfer segmenter with rotational position ordering: unit instances and wiring.
module tsg_top #(
  parameter LANES = 6
) (
  input         core_clk,
  input         core_rst_n,
  input         cmd_valid,
  output        cmd_ready,
  input  [71:0] cmd_data,
  output        seg_valid,
  input         seg_ready,
  output [63:0] seg_data,
  input         srv_valid,
  input  [31:0] srv_pos,
  input         reg_clk,
  input         reg_rst_n,
  input         reg_req,
  input         reg_we,
  input  [15:0] reg_addr,
  input  [31:0] reg_wdata,
  output        reg_ack,
  output [31:0] reg_rdata,
  input         scan_en,
  input         test_mode,
  input  [7:0]  scan_in,
  output [7:0]  scan_out
);

  localparam PASSES = (32 + LANES - 1) / LANES;

  // RESETS
  wire        core_reset_n;
  wire        reg_reset_n;

  // COMMAND PATH
  wire        command_valid;
  wire [4:0]  command_tag;
  wire [47:0] command_lba;
  wire [15:0] command_count;
  wire        command_write;
  wire        command_pop;
  wire [31:0] tags_in_use;
  wire        intake_refuse_valid;
  wire [2:0]  intake_refuse_code;
  wire [4:0]  intake_refuse_tag;
  wire        intake_idle;
  wire        xlate_refuse_valid;
  wire [2:0]  xlate_refuse_code;
  wire [4:0]  xlate_refuse_tag;
  wire        xlate_idle;

  // CONFIGURATION
  wire        halt;
  wire [9:0]  wedges;
  wire [31:0] capacity;
  wire [9:0]  slip_count;

  // ORDERING
  wire        pos_valid;
  wire [19:0] pos_cylinder;
  wire [2:0]  pos_head;
  wire [8:0]  pos_wedge;
  wire        insert_valid;
  wire [4:0]  insert_tag;
  wire [19:0] insert_cylinder;
  wire [2:0]  insert_head;
  wire [8:0]  insert_wedge;
  wire        choice_valid;
  wire [4:0]  choice_tag;
  wire [7:0]  choice_stamp;
  wire        take;
  wire        curve_write;
  wire [4:0]  curve_index;
  wire [31:0] curve_wdata;
  wire [31:0] curve_rdata;
  wire [7:0]  rank_time_max;
  wire        rank_time_clear;
  wire        queue_empty;

  // MERGE AND OUTPUT
  wire        merge_ext_read_enable;
  wire [7:0]  merge_ext_read_addr;
  wire        merge_zone_read_enable;
  wire [7:0]  merge_zone_read_index;
  wire        merge_slip_read_enable;
  wire [8:0]  merge_slip_read_index;
  wire        merge_split_read_enable;
  wire [8:0]  merge_split_read_index;
  wire        push_valid;
  wire [63:0] push_word;
  wire [2:0]  free_count;
  wire        merge_idle;
  wire        release_valid;
  wire [4:0]  release_tag;
  wire        segout_empty;

  // REGISTER ACCESS
  wire        access_valid;
  wire        access_write;
  wire [15:0] access_addr;
  wire [31:0] access_wdata;
  wire        access_done;
  wire [31:0] access_rdata;
  wire        port_reset_seen;

  // MEMORY PORTS
  wire        ext_write_enable;
  wire [7:0]  ext_write_addr;
  wire [63:0] ext_write_data;
  wire [63:0] ext_read_data;
  wire        zone_write_low;
  wire        zone_write_high;
  wire        slip_write_low;
  wire        slip_write_high;
  wire        split_write;
  wire [8:0]  table_index;
  wire [31:0] table_write_data;
  wire        readback_zone;
  wire        readback_slip;
  wire        zone_read_enable;
  wire [7:0]  zone_read_addr;
  wire [63:0] zone_read_data;
  wire        slip_read_enable;
  wire [8:0]  slip_read_addr;
  wire [63:0] slip_read_data;
  wire        split_read_enable;
  wire [8:0]  split_read_addr;
  wire [31:0] split_read_data;

  // Scan chains are stitched by the layout flow.
  assign scan_out = 8'b0;

  tsg_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  tsg_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_reset_n)
  );

  // COMMAND INTAKE AND TRANSLATION
  tsg_intake u_intake (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .halt          (halt),
    .command_valid (command_valid),
    .command_tag   (command_tag),
    .command_lba   (command_lba),
    .command_count (command_count),
    .command_write (command_write),
    .command_pop   (command_pop),
    .release_valid (release_valid),
    .release_tag   (release_tag),
    .free_valid    (xlate_refuse_valid),
    .free_tag      (xlate_refuse_tag),
    .tags_in_use   (tags_in_use),
    .refuse_valid  (intake_refuse_valid),
    .refuse_code   (intake_refuse_code),
    .refuse_tag    (intake_refuse_tag),
    .idle          (intake_idle)
  );

  tsg_xlate u_xlate (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .scan_en                (scan_en),
    .command_valid          (command_valid),
    .command_tag            (command_tag),
    .command_lba            (command_lba),
    .command_count          (command_count),
    .command_write          (command_write),
    .command_pop            (command_pop),
    .capacity               (capacity),
    .slip_count             (slip_count),
    .wedges                 (wedges),
    .ext_write_enable       (ext_write_enable),
    .ext_write_addr         (ext_write_addr),
    .ext_write_data         (ext_write_data),
    .merge_zone_read_enable (merge_zone_read_enable),
    .merge_zone_read_index  (merge_zone_read_index),
    .merge_slip_read_enable (merge_slip_read_enable),
    .merge_slip_read_index  (merge_slip_read_index),
    .readback_zone          (readback_zone),
    .readback_slip          (readback_slip),
    .readback_index         (table_index),
    .zone_read_enable       (zone_read_enable),
    .zone_read_addr         (zone_read_addr),
    .zone_read_data         (zone_read_data),
    .slip_read_enable       (slip_read_enable),
    .slip_read_addr         (slip_read_addr),
    .slip_read_data         (slip_read_data),
    .insert_valid           (insert_valid),
    .insert_tag             (insert_tag),
    .insert_cylinder        (insert_cylinder),
    .insert_head            (insert_head),
    .insert_wedge           (insert_wedge),
    .refuse_valid           (xlate_refuse_valid),
    .refuse_code            (xlate_refuse_code),
    .refuse_tag             (xlate_refuse_tag),
    .idle                   (xlate_idle)
  );

  // SERVO AND ORDERING
  tsg_servo u_servo (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .srv_valid    (srv_valid),
    .srv_pos      (srv_pos),
    .pos_valid    (pos_valid),
    .pos_cylinder (pos_cylinder),
    .pos_head     (pos_head),
    .pos_wedge    (pos_wedge)
  );

  tsg_order #(
    .LANES (LANES)
  ) u_order (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .pos_valid       (pos_valid),
    .pos_cylinder    (pos_cylinder),
    .pos_head        (pos_head),
    .pos_wedge       (pos_wedge),
    .insert_valid    (insert_valid),
    .insert_tag      (insert_tag),
    .insert_cylinder (insert_cylinder),
    .insert_head     (insert_head),
    .insert_wedge    (insert_wedge),
    .choice_valid    (choice_valid),
    .choice_tag      (choice_tag),
    .choice_stamp    (choice_stamp),
    .take            (take),
    .wedges          (wedges),
    .curve_write     (curve_write),
    .curve_index     (curve_index),
    .curve_wdata     (curve_wdata),
    .curve_rdata     (curve_rdata),
    .rank_time_max   (rank_time_max),
    .rank_time_clear (rank_time_clear),
    .queue_empty     (queue_empty)
  );

  // MERGE ENGINE AND SEGMENT PORT
  tsg_merge u_merge (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .choice_valid      (choice_valid),
    .choice_tag        (choice_tag),
    .choice_stamp      (choice_stamp),
    .take              (take),
    .ext_read_enable   (merge_ext_read_enable),
    .ext_read_addr     (merge_ext_read_addr),
    .ext_read_data     (ext_read_data),
    .zone_read_enable  (merge_zone_read_enable),
    .zone_read_index   (merge_zone_read_index),
    .zone_read_data    (zone_read_data),
    .slip_read_enable  (merge_slip_read_enable),
    .slip_read_index   (merge_slip_read_index),
    .slip_read_data    (slip_read_data),
    .split_read_enable (merge_split_read_enable),
    .split_read_index  (merge_split_read_index),
    .split_read_data   (split_read_data),
    .slip_count        (slip_count),
    .push_valid        (push_valid),
    .push_word         (push_word),
    .free_count        (free_count),
    .merge_idle        (merge_idle)
  );

  tsg_segout u_segout (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .push_valid    (push_valid),
    .push_word     (push_word),
    .free_count    (free_count),
    .seg_valid     (seg_valid),
    .seg_data      (seg_data),
    .seg_ready     (seg_ready),
    .release_valid (release_valid),
    .release_tag   (release_tag),
    .segout_empty  (segout_empty)
  );

  // REGISTERS
  tsg_regport u_regport (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_reset_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .test_mode       (test_mode),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .port_reset_seen (port_reset_seen)
  );

  tsg_regs #(
    .LANES  (LANES),
    .PASSES (PASSES)
  ) u_regs (
    .clk                     (core_clk),
    .rst_n                   (core_reset_n),
    .access_valid            (access_valid),
    .access_write            (access_write),
    .access_addr             (access_addr),
    .access_wdata            (access_wdata),
    .access_done             (access_done),
    .access_rdata            (access_rdata),
    .port_reset_seen         (port_reset_seen),
    .halt                    (halt),
    .wedges                  (wedges),
    .capacity                (capacity),
    .slip_count              (slip_count),
    .tags_in_use             (tags_in_use),
    .intake_idle             (intake_idle),
    .xlate_idle              (xlate_idle),
    .queue_empty             (queue_empty),
    .merge_idle              (merge_idle),
    .segout_empty            (segout_empty),
    .intake_refuse_valid     (intake_refuse_valid),
    .intake_refuse_code      (intake_refuse_code),
    .intake_refuse_tag       (intake_refuse_tag),
    .xlate_refuse_valid      (xlate_refuse_valid),
    .xlate_refuse_code       (xlate_refuse_code),
    .xlate_refuse_tag        (xlate_refuse_tag),
    .curve_write             (curve_write),
    .curve_index             (curve_index),
    .curve_wdata             (curve_wdata),
    .curve_rdata             (curve_rdata),
    .rank_time_max           (rank_time_max),
    .rank_time_clear         (rank_time_clear),
    .zone_write_low          (zone_write_low),
    .zone_write_high         (zone_write_high),
    .slip_write_low          (slip_write_low),
    .slip_write_high         (slip_write_high),
    .split_write             (split_write),
    .table_index             (table_index),
    .table_write_data        (table_write_data),
    .readback_zone           (readback_zone),
    .readback_slip           (readback_slip),
    .zone_read_data          (zone_read_data),
    .slip_read_data          (slip_read_data),
    .merge_split_read_enable (merge_split_read_enable),
    .merge_split_read_index  (merge_split_read_index),
    .split_read_enable       (split_read_enable),
    .split_read_addr         (split_read_addr),
    .split_read_data         (split_read_data)
  );

  // EXTENT STORE
  tsg_sram_256x32 u_ext_lo (
    .clk          (core_clk),
    .write_enable (ext_write_enable),
    .write_addr   (ext_write_addr),
    .write_data   (ext_write_data[31:0]),
    .read_enable  (merge_ext_read_enable),
    .read_addr    (merge_ext_read_addr),
    .read_data    (ext_read_data[31:0])
  );

  tsg_sram_256x32 u_ext_hi (
    .clk          (core_clk),
    .write_enable (ext_write_enable),
    .write_addr   (ext_write_addr),
    .write_data   (ext_write_data[63:32]),
    .read_enable  (merge_ext_read_enable),
    .read_addr    (merge_ext_read_addr),
    .read_data    (ext_read_data[63:32])
  );

  // ZONE TABLE
  tsg_sram_256x32 u_zone_lo (
    .clk          (core_clk),
    .write_enable (zone_write_low),
    .write_addr   (table_index[7:0]),
    .write_data   (table_write_data),
    .read_enable  (zone_read_enable),
    .read_addr    (zone_read_addr),
    .read_data    (zone_read_data[31:0])
  );

  tsg_sram_256x32 u_zone_hi (
    .clk          (core_clk),
    .write_enable (zone_write_high),
    .write_addr   (table_index[7:0]),
    .write_data   (table_write_data),
    .read_enable  (zone_read_enable),
    .read_addr    (zone_read_addr),
    .read_data    (zone_read_data[63:32])
  );

  // SLIP LIST
  tsg_sram_512x32 u_slip_lo (
    .clk          (core_clk),
    .write_enable (slip_write_low),
    .write_addr   (table_index),
    .write_data   (table_write_data),
    .read_enable  (slip_read_enable),
    .read_addr    (slip_read_addr),
    .read_data    (slip_read_data[31:0])
  );

  tsg_sram_512x32 u_slip_hi (
    .clk          (core_clk),
    .write_enable (slip_write_high),
    .write_addr   (table_index),
    .write_data   (table_write_data),
    .read_enable  (slip_read_enable),
    .read_addr    (slip_read_addr),
    .read_data    (slip_read_data[63:32])
  );

  // SPLIT PATTERNS
  tsg_sram_512x32 u_split (
    .clk          (core_clk),
    .write_enable (split_write),
    .write_addr   (table_index),
    .write_data   (table_write_data),
    .read_enable  (split_read_enable),
    .read_addr    (split_read_addr),
    .read_data    (split_read_data)
  );

endmodule
