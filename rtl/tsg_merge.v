// Merge engine: walks the extents of the taken command and cuts one segment per cycle.
module tsg_merge (
  input         clk,
  input         rst_n,
  input         scan_en,

  input         choice_valid,
  input  [4:0]  choice_tag,
  input  [7:0]  choice_stamp,
  output        take,

  output        ext_read_enable,
  output [7:0]  ext_read_addr,
  input  [63:0] ext_read_data,
  output        zone_read_enable,
  output [7:0]  zone_read_index,
  input  [63:0] zone_read_data,
  output        slip_read_enable,
  output [8:0]  slip_read_index,
  input  [63:0] slip_read_data,
  output        split_read_enable,
  output [8:0]  split_read_index,
  input  [31:0] split_read_data,
  input  [9:0]  slip_count,

  output        push_valid,
  output [63:0] push_word,
  input  [2:0]  free_count,
  output        merge_idle
);

  // All 16 split points of a zone can lie before the extent's first sector. Their reads
  // start at edge T + 4 and the last one is in its register at T + 22, so the first
  // segment goes out at T + 24 in every case.
  localparam FIRST_PUSH = 5'd24;

  // COMMAND
  reg         busy;
  reg  [7:0]  command_stamp;
  reg         first_pending;
  reg  [4:0]  first_wait;

  // EXTENT READ
  reg         ext_issue;
  reg  [7:0]  ext_address;      // {tag, extent index}
  reg         ext_in_macro;
  reg         ext_in_capture;
  reg         ext_loaded;
  reg  [63:0] extent;

  // ZONE READ
  reg         zone_issue;
  reg         zone_in_macro;
  reg         zone_in_capture;
  reg         zone_loaded;
  reg  [63:0] band;

  // TRACK SETUP
  reg         partial_valid;
  reg         product_valid;
  reg         base_loaded;
  reg  [19:0] partial_low;
  reg  [19:0] partial_mid;
  reg  [19:0] partial_high;
  reg  [27:0] product;
  reg  [31:0] track_base;
  reg  [31:0] next_base;
  reg  [19:0] cylinder;

  // LOOP
  reg  [11:0] position;
  reg  [16:0] end_position;     // extent end; moves with every slipped run
  reg         track_active;
  reg         new_track;
  reg         stream_flush;
  reg  [9:0]  slip_consumed;    // slip index of the oldest run not yet passed

  // extent word fields
  wire [15:0] extent_count = extent[15:0];
  wire [11:0] extent_first = extent[27:16];
  wire [15:0] extent_track = extent[43:28];
  wire [7:0]  extent_band = extent[51:44];
  wire [4:0]  extent_zone = extent[48:44];
  wire [2:0]  extent_head = extent[51:49];
  wire [9:0]  extent_slip = extent[61:52];
  wire        extent_last = extent[62];
  wire        extent_write = extent[63];

  // zone entry fields
  wire [31:0] band_start = band[31:0];
  wire [19:0] band_cylinder = band[51:32];
  wire [11:0] sectors = band[63:52];

  // split list
  reg         split_issue;
  reg  [8:0]  split_address;    // {zone, point}
  reg         split_in_macro;
  reg         split_in_capture;
  reg         split_ended;      // the zone's list is complete
  reg  [4:0]  split_count;      // points loaded
  reg  [1:0]  split_ahead;      // points loaded past the extent's first sector, up to 3
  reg  [4:0]  split_index;      // list index of split0
  reg  [11:0] split0;           // next split point after the position
  reg  [11:0] split1;
  reg  [11:0] split2;
  reg         split0_valid;
  reg         split1_valid;
  reg         split2_valid;

  wire        slip_start;
  wire [9:0]  slip_first;
  wire [39:0] slip_fetch;
  wire        slip_beyond;
  wire [11:0] slip_local_start;
  wire [11:0] slip_local_end;
  wire        slip_valid;
  wire [23:0] slip_head;
  wire        slip_done;
  wire        slip_pop;

  // COMMAND AND EXTENT SEQUENCE
  wire        cut;
  wire        extent_end;
  wire        last_push;
  wire        next_extent;

  assign take = choice_valid & (~busy | last_push);
  assign next_extent = cut & extent_end & ~extent_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      first_pending <= 1'b0;
      first_wait <= 5'd0;
    end else begin
      if (take) begin
        busy <= 1'b1;
      end else if (last_push) begin
        busy <= 1'b0;
      end
      if (take) begin
        first_pending <= 1'b1;
      end else if (push_valid) begin
        first_pending <= 1'b0;
      end
      if (take) begin
        first_wait <= FIRST_PUSH - 5'd1;
      end else if (first_wait != 5'd0) begin
        first_wait <= first_wait - 5'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (take) begin
      command_stamp <= choice_stamp;
    end
  end

  // EXTENT READ
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ext_issue <= 1'b0;
      ext_in_macro <= 1'b0;
      ext_in_capture <= 1'b0;
      ext_loaded <= 1'b0;
    end else begin
      ext_issue <= take | next_extent;
      ext_in_macro <= ext_issue;
      ext_in_capture <= ext_in_macro;
      ext_loaded <= ext_in_capture;
    end
  end

  always @(posedge clk) begin
    if (take) begin
      ext_address <= {choice_tag, 3'd0};
    end else if (next_extent) begin
      ext_address <= ext_address + 8'd1;
    end
    if (ext_in_capture) begin
      extent <= ext_read_data;
    end
  end

  // ZONE READ
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zone_issue <= 1'b0;
      zone_in_macro <= 1'b0;
      zone_in_capture <= 1'b0;
      zone_loaded <= 1'b0;
    end else begin
      zone_issue <= ext_loaded;
      zone_in_macro <= zone_issue;
      zone_in_capture <= zone_in_macro;
      zone_loaded <= zone_in_capture;
    end
  end

  always @(posedge clk) begin
    if (zone_in_capture) begin
      band <= zone_read_data;
    end
  end

  // TRACK SETUP
  // The first sector of track k is start + k * SPT. The multiply is split into three
  // 16 x 4 products so that each stage stays a short adder tree.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      base_loaded <= 1'b0;
    end else begin
      partial_valid <= zone_loaded;
      product_valid <= partial_valid;
      base_loaded <= product_valid;
    end
  end

  always @(posedge clk) begin
    if (zone_loaded) begin
      partial_low <= extent_track * band[55:52];
      partial_mid <= extent_track * band[59:56];
      partial_high <= extent_track * band[63:60];
    end
    if (partial_valid) begin
      product <= {8'd0, partial_low} + {4'd0, partial_mid, 4'd0} + {partial_high, 8'd0};
    end
    if (product_valid) begin
      track_base <= band_start + {4'd0, product};
    end else if (new_track) begin
      track_base <= next_base;
    end
    next_base <= track_base + {20'd0, sectors};
    if (zone_loaded) begin
      cylinder <= band_cylinder + {4'd0, extent_track};
    end else if (new_track) begin
      cylinder <= cylinder + 20'd1;
    end
  end

  // SPLIT LIST
  // The zone's points are read once per extent into registers, because every track of
  // the zone has the same points. The read stops at the end bit or after index 15.
  // The loop waits for the whole list, since a few runs can consume points faster than
  // the reads bring them and it must never wait inside a track.
  wire        split_arrival = split_in_capture & ~split_ended;
  wire        split_arrival_end = split_read_data[31];
  wire [11:0] split_arrival_sector = split_read_data[11:0];
  wire        split_write = split_arrival & ~split_arrival_end;
  wire        split_behind = split_arrival_sector <= extent_first;
  wire        split_skip = split_write & split_behind;
  wire        split_fill = split_write & ~split_behind & (split_ahead != 2'd3);
  wire        split_stop = (split_address[3:0] == 4'd15) | split_ended | (split_arrival & split_arrival_end);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_issue <= 1'b0;
      split_in_macro <= 1'b0;
      split_in_capture <= 1'b0;
      split_ended <= 1'b0;
      split_count <= 5'd0;
      split_ahead <= 2'd0;
    end else if (ext_loaded) begin
      split_issue <= 1'b1;
      split_in_macro <= 1'b0;
      split_in_capture <= 1'b0;
      split_ended <= 1'b0;
      split_count <= 5'd0;
      split_ahead <= 2'd0;
    end else if (stream_flush) begin
      split_issue <= 1'b0;
      split_in_macro <= 1'b0;
      split_in_capture <= 1'b0;
    end else begin
      split_issue <= split_issue & ~split_stop;
      split_in_macro <= split_issue;
      split_in_capture <= split_in_macro;
      if (split_arrival & (split_arrival_end | (split_count == 5'd15))) begin
        split_ended <= 1'b1;
      end
      if (split_write) begin
        split_count <= split_count + 5'd1;
      end
      if (split_fill) begin
        split_ahead <= split_ahead + 2'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (ext_loaded) begin
      split_address <= {extent_zone, 4'd0};
    end else if (split_issue & ~split_stop) begin
      split_address <= split_address + 9'd1;
    end
  end

  // point registers
  wire [191:0] split_table;
  wire [15:0]  split_clock;

  genvar point;
  generate
    for (point = 0; point < 16; point = point + 1) begin : gen_split
      localparam [4:0] SLOT = point;
      reg [11:0] sector;

      tsg_clkgate u_gate (
        .clk         (clk),
        .enable      (split_write & (split_count == SLOT)),
        .test_enable (scan_en),
        .gated_clk   (split_clock[point])
      );

      always @(posedge split_clock[point]) begin
        sector <= split_arrival_sector;
      end

      assign split_table[point * 12 +: 12] = sector;
    end
  endgenerate

  // The points three to five beyond split0 are selected from the registered index,
  // so the loop itself only picks among six candidates.
  wire [4:0]  split_index3 = split_index + 5'd3;
  wire [4:0]  split_index4 = split_index + 5'd4;
  wire [4:0]  split_index5 = split_index + 5'd5;
  wire [11:0] split3 = split_table[split_index3[3:0] * 12 +: 12];
  wire [11:0] split4 = split_table[split_index4[3:0] * 12 +: 12];
  wire [11:0] split5 = split_table[split_index5[3:0] * 12 +: 12];
  wire        split3_valid = split_index3 < split_count;
  wire        split4_valid = split_index4 < split_count;
  wire        split5_valid = split_index5 < split_count;


  // SLIP STREAM
  // Runs are kept as track-local start and end (first good sector after the run).
  // The first run past the track ends the stream and is read again for the next track.
  assign slip_start = base_loaded | new_track;
  assign slip_first = new_track ? slip_consumed : extent_slip;
  assign slip_beyond = slip_fetch[31:0] >= next_base;
  assign slip_local_start = slip_fetch[11:0] - track_base[11:0];
  assign slip_local_end = slip_fetch[11:0] - track_base[11:0] + {4'd0, slip_fetch[39:32]};

  tsg_prefetch #(
    .DATA_WIDTH  (40),
    .ENTRY_WIDTH (24)
  ) u_slip_fetch (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (slip_start),
    .start_index  (slip_first),
    .stop_index   (slip_count),
    .flush        (stream_flush),
    .read_enable  (slip_read_enable),
    .read_index   (slip_read_index),
    .read_data    ({slip_read_data[59:52], slip_read_data[31:0]}),
    .fetch_data   (slip_fetch),
    .fetch_keep   (~slip_beyond),
    .fetch_finish (slip_beyond),
    .fetch_entry  ({slip_local_end, slip_local_start}),
    .pop          (slip_pop),
    .head_valid   (slip_valid),
    .head         (slip_head),
    .done         (slip_done)
  );

  always @(posedge clk) begin
    if (slip_start) begin
      slip_consumed <= slip_first;
    end else if (slip_pop) begin
      slip_consumed <= slip_consumed + 10'd1;
    end
  end

  // CUT LOOP
  // Boundaries are compared as track positions. Split points and runs always lie
  // inside the track, so the track end is the nearest only when neither is left.
  wire [11:0] slip_at = slip_head[11:0];
  wire [11:0] slip_end = slip_head[23:12];

  wire        end_in_track = end_position[16:12] == 5'd0;
  wire        end_le_track = end_in_track & (end_position[11:0] <= sectors);
  wire        end_le_split = end_in_track & (end_position[11:0] <= split0);
  wire        end_le_slip = end_in_track & (end_position[11:0] <= slip_at);
  wire        track_le_end = ~end_in_track | (sectors <= end_position[11:0]);
  wire        split_le_end = ~end_in_track | (split0 <= end_position[11:0]);
  wire        slip_le_end = ~end_in_track | (slip_at <= end_position[11:0]);
  wire        split_le_slip = split0 <= slip_at;
  wire        slip_le_split = slip_at <= split0;

  wire        split_hit = split0_valid & split_le_end & (~slip_valid | split_le_slip);
  wire        slip_hit = slip_valid & slip_le_end & (~split0_valid | slip_le_split);
  wire        track_hit = ~split0_valid & ~slip_valid & track_le_end;
  wire        slip_to_track_end = slip_end == sectors;
  wire        track_change = ~extent_end & (track_hit | (slip_hit & slip_to_track_end));

  // A run at the current sector only happens at sector 0 of a track. It is skipped
  // without a segment.
  wire        slip_at_position = slip_valid & (slip_at == position);

  // split points passed by a cut
  wire        run_covers0 = split0_valid & (split0 <= slip_end);
  wire        run_covers1 = split1_valid & (split1 <= slip_end);
  wire        run_covers2 = split2_valid & (split2 <= slip_end);
  wire [1:0]  run_taken = {run_covers1, (run_covers0 & ~run_covers1) | run_covers2};
  wire [1:0]  cut_taken = slip_hit ? run_taken : {1'b0, split_hit};

  // A run that holds more points than are visible leaves some behind the position.
  // They are dropped, three per cycle, before the next cut.
  wire        stale0 = split0_valid & (split0 <= position);
  wire        stale1 = split1_valid & (split1 <= position);
  wire        stale2 = split2_valid & (split2 <= position);
  wire [1:0]  stale_taken = {stale1, (stale0 & ~stale1) | stale2};

  wire        step;
  wire [1:0]  split_taken;

  assign extent_end = end_le_track & (~split0_valid | end_le_split) & (~slip_valid | end_le_slip);
  assign step = track_active & split_ended & (slip_valid | slip_done) & (free_count != 3'd0) & (first_wait == 5'd0);
  assign cut = step & ~stale0;
  assign last_push = cut & extent_end & extent_last;
  assign slip_pop = cut & slip_hit;
  assign split_taken = step ? (stale0 ? stale_taken : cut_taken) : 2'd0;

  wire [11:0] to_end = end_position[11:0] - position;
  wire [11:0] to_track = sectors - position;
  wire [11:0] to_split = split0 - position;
  wire [11:0] to_slip = slip_at - position;
  wire [11:0] length = extent_end ? to_end : (track_hit ? to_track : (slip_hit ? to_slip : to_split));

  wire [11:0] position_after = track_change ? 12'd0 : (slip_hit ? slip_end : split0);
  // a skipped run moves the extent end by its length; a run that reaches the track
  // end leaves end - start sectors for the next track
  wire [16:0] end_skipped = end_position + {5'd0, slip_end} - {5'd0, slip_at};
  wire [16:0] end_wrapped = end_position - {5'd0, sectors};
  wire [16:0] end_skipped_wrapped = end_position - {5'd0, slip_at};
  wire [16:0] end_after = track_change ? (slip_hit ? end_skipped_wrapped : end_wrapped) : (slip_hit ? end_skipped : end_position);

  // VISIBLE SPLIT POINTS
  // A new track starts again at the first point, since sector 0 is never one.
  wire        track_cut = cut & track_change;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_index <= 5'd0;
      split0_valid <= 1'b0;
      split1_valid <= 1'b0;
      split2_valid <= 1'b0;
    end else if (ext_loaded) begin
      split_index <= 5'd0;
      split0_valid <= 1'b0;
      split1_valid <= 1'b0;
      split2_valid <= 1'b0;
    end else if (track_cut) begin
      split_index <= 5'd0;
      split0_valid <= split_count != 5'd0;
      split1_valid <= split_count > 5'd1;
      split2_valid <= split_count > 5'd2;
    end else if (split_skip) begin
      split_index <= split_index + 5'd1;
    end else if (split_fill) begin
      if (split_ahead == 2'd0) begin
        split0_valid <= 1'b1;
      end
      if (split_ahead == 2'd1) begin
        split1_valid <= 1'b1;
      end
      if (split_ahead == 2'd2) begin
        split2_valid <= 1'b1;
      end
    end else begin
      split_index <= split_index + {3'd0, split_taken};
      case (split_taken)
        2'd1: begin
          split0_valid <= split1_valid;
          split1_valid <= split2_valid;
          split2_valid <= split3_valid;
        end
        2'd2: begin
          split0_valid <= split2_valid;
          split1_valid <= split3_valid;
          split2_valid <= split4_valid;
        end
        2'd3: begin
          split0_valid <= split3_valid;
          split1_valid <= split4_valid;
          split2_valid <= split5_valid;
        end
        default: begin
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (track_cut) begin
      split0 <= split_table[11:0];
      split1 <= split_table[23:12];
      split2 <= split_table[35:24];
    end else if (split_fill) begin
      if (split_ahead == 2'd0) begin
        split0 <= split_arrival_sector;
      end
      if (split_ahead == 2'd1) begin
        split1 <= split_arrival_sector;
      end
      if (split_ahead == 2'd2) begin
        split2 <= split_arrival_sector;
      end
    end else begin
      case (split_taken)
        2'd1: begin
          split0 <= split1;
          split1 <= split2;
          split2 <= split3;
        end
        2'd2: begin
          split0 <= split2;
          split1 <= split3;
          split2 <= split4;
        end
        2'd3: begin
          split0 <= split3;
          split1 <= split4;
          split2 <= split5;
        end
        default: begin
        end
      endcase
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_active <= 1'b0;
      new_track <= 1'b0;
      stream_flush <= 1'b0;
    end else begin
      if (cut & (extent_end | track_change)) begin
        track_active <= 1'b0;
      end else if (slip_start) begin
        track_active <= 1'b1;
      end
      new_track <= cut & track_change;
      stream_flush <= cut & extent_end;
    end
  end

  always @(posedge clk) begin
    if (ext_loaded) begin
      position <= extent_first;
      end_position <= {5'd0, extent_first} + {1'd0, extent_count};
    end else if (cut & ~extent_end) begin
      position <= position_after;
      end_position <= end_after;
    end
  end

  // OUTPUTS
  assign ext_read_enable = ext_issue;
  assign ext_read_addr = ext_address;
  assign zone_read_enable = zone_issue;
  assign zone_read_index = extent_band;
  assign split_read_enable = split_issue;
  assign split_read_index = split_address;

  assign push_valid = cut & ~slip_at_position;
  assign push_word[11:0] = position;
  assign push_word[23:12] = length;
  assign push_word[26:24] = extent_head;
  assign push_word[46:27] = cylinder;
  assign push_word[51:47] = ext_address[7:3];
  assign push_word[52] = extent_write;
  assign push_word[53] = first_pending;
  assign push_word[54] = extent_end & extent_last;
  assign push_word[62:55] = first_pending ? command_stamp : 8'd0;
  assign push_word[63] = 1'b0;

  assign merge_idle = ~busy;

endmodule
