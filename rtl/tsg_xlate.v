// Translation of queued commands into extents and a target position.
module tsg_xlate (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         command_valid,
  input  [4:0]  command_tag,
  input  [47:0] command_lba,
  input  [15:0] command_count,
  input         command_write,
  output        command_pop,
  input  [31:0] capacity,
  input  [9:0]  slip_count,
  input  [9:0]  wedges,
  output        ext_write_enable,
  output [7:0]  ext_write_addr,
  output [63:0] ext_write_data,
  input         merge_zone_read_enable,
  input  [7:0]  merge_zone_read_index,
  input         merge_slip_read_enable,
  input  [8:0]  merge_slip_read_index,
  input         readback_zone,
  input         readback_slip,
  input  [8:0]  readback_index,
  output        zone_read_enable,
  output [7:0]  zone_read_addr,
  input  [63:0] zone_read_data,
  output        slip_read_enable,
  output [8:0]  slip_read_addr,
  input  [63:0] slip_read_data,
  output        insert_valid,
  output [4:0]  insert_tag,
  output [19:0] insert_cylinder,
  output [2:0]  insert_head,
  output [8:0]  insert_wedge,
  output        refuse_valid,
  output [2:0]  refuse_code,
  output [4:0]  refuse_tag,
  output        idle
);

  localparam [2:0] CODE_RANGE   = 3'd4;
  localparam [2:0] CODE_EXTENTS = 3'd5;
  localparam [2:0] CODE_TRACK   = 3'd6;

  localparam [3:0] S_IDLE        = 4'd0;
  localparam [3:0] S_RANGE_SUM   = 4'd1;
  localparam [3:0] S_RANGE_CHECK = 4'd2;
  localparam [3:0] S_PLAN        = 4'd3;
  localparam [3:0] S_ISSUE       = 4'd4;
  localparam [3:0] S_WAIT        = 4'd5;
  localparam [3:0] S_DATA        = 4'd6;
  localparam [3:0] S_PHYSICAL    = 4'd7;
  localparam [3:0] S_BAND_OFFSET = 4'd8;
  localparam [3:0] S_SLIPPED     = 4'd9;
  localparam [3:0] S_CAPACITY    = 4'd10;
  localparam [3:0] S_COUNT       = 4'd11;
  localparam [3:0] S_WRITE_WAIT  = 4'd12;
  localparam [3:0] S_WRITE       = 4'd13;
  localparam [3:0] S_INSERT      = 4'd14;
  localparam [3:0] S_REFUSE      = 4'd15;

  // Search kinds
  localparam [1:0] FIND_KEY  = 2'd0;
  localparam [1:0] FIND_BAND = 2'd1;
  localparam [1:0] FIND_END  = 2'd2;

  localparam [1:0] D_IDLE  = 2'd0;
  localparam [1:0] D_TRACK = 2'd1;
  localparam [1:0] D_WEDGE = 2'd2;

  // CONTROL
  reg  [3:0]  state;
  reg  [1:0]  search;
  reg  [3:0]  bit_index;
  reg         read_request;
  reg  [2:0]  extent;
  reg         track_fail;
  reg  [1:0]  divide_phase;
  reg         divide_start;
  reg         write_pulse;

  // DATAPATH
  reg  [4:0]  tag;
  reg         write;
  reg         lba_high;      // lba above 32 bits
  reg  [31:0] logical;       // first block of the extent
  reg  [15:0] remaining;
  reg  [32:0] range_end;
  reg  [9:0]  result;        // search result so far
  reg  [9:0]  probe;
  reg  [8:0]  read_address;
  reg  [20:0] slip_sum;      // slipped sectors before the extent
  reg  [20:0] end_sum;       // slipped sectors before the band end
  reg  [9:0]  first_slip;
  reg  [31:0] physical;
  reg  [31:0] band_start;
  reg  [19:0] band_cylinder;
  reg  [11:0] band_spt;
  reg  [32:0] band_end;
  reg  [7:0]  band;          // zone table index 32 * head + zone
  reg  [31:0] offset;
  reg  [32:0] span;
  reg  [20:0] slipped;
  reg  [32:0] room;          // good sectors from the extent start to the band end
  reg  [15:0] extent_count;
  reg         last;
  reg  [15:0] track;
  reg  [11:0] sector;
  reg  [19:0] target_cylinder;
  reg  [2:0]  target_head;
  reg  [8:0]  target_wedge;
  reg  [2:0]  code;

  wire        divide_busy;
  wire [15:0] divide_quotient;
  wire [11:0] divide_remainder;

  // READ PORTS
  // The merge engine reads first and never waits, then the translator, then the register read-back.
  wire        own_zone_read = read_request & (search == FIND_BAND);
  wire        own_slip_read = read_request & (search != FIND_BAND);
  wire        granted = (search == FIND_BAND) ? ~merge_zone_read_enable : ~merge_slip_read_enable;

  assign zone_read_enable = merge_zone_read_enable | own_zone_read | readback_zone;
  assign zone_read_addr = merge_zone_read_enable ? merge_zone_read_index : (own_zone_read ? read_address[7:0] : readback_index[7:0]);
  assign slip_read_enable = merge_slip_read_enable | own_slip_read | readback_slip;
  assign slip_read_addr = merge_slip_read_enable ? merge_slip_read_index : (own_slip_read ? read_address : readback_index);

  // SEARCH STEP
  wire [31:0] zone_start = zone_read_data[31:0];
  wire [31:0] slip_start = slip_read_data[31:0];
  wire [19:0] slip_before = slip_read_data[51:32];
  wire [7:0]  slip_length = slip_read_data[59:52];
  wire [20:0] slip_through = {1'b0, slip_before} + {13'd0, slip_length};

  // The key test start - before <= logical is summed carry-save, so that only one carry chain lies after the memory read.
  wire [33:0] key_a = {2'b00, logical};
  wire [33:0] key_b = {14'd0, slip_before};
  wire [33:0] key_c = ~{2'b00, slip_start};
  wire [33:0] key_sum = key_a ^ key_b ^ key_c;
  wire [33:0] key_carry = {(key_a[32:0] & key_b[32:0]) | (key_a[32:0] & key_c[32:0]) | (key_b[32:0] & key_c[32:0]), 1'b1};
  wire [33:0] key_margin = key_sum + key_carry;

  wire        band_used = (zone_start != 32'hffff_ffff);
  wire        band_fits = band_used & (zone_start <= physical);
  wire        end_fits = ({1'b0, slip_start} < band_end);
  wire        fits = (search == FIND_KEY) ? ~key_margin[33] : ((search == FIND_BAND) ? band_fits : end_fits);

  wire [9:0]  probe_next = result | (10'd1 << bit_index);
  wire        probe_listed = (probe_next <= slip_count);
  wire        probe_needed = (search == FIND_BAND) | probe_listed;
  wire [8:0]  probe_address = (search == FIND_BAND) ? {1'b0, probe_next[2:0], probe_next[7:3]} : probe_next[8:0] - 9'd1;
  wire [3:0]  search_done_state = (search == FIND_KEY) ? S_PHYSICAL : ((search == FIND_BAND) ? S_BAND_OFFSET : S_SLIPPED);

  // EXTENT SIZE
  wire        short = (room[32:16] == 17'd0) & (room[15:0] < remaining);

  // MAIN SEQUENCE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      search <= FIND_KEY;
      bit_index <= 4'd0;
      read_request <= 1'b0;
      extent <= 3'd0;
      write_pulse <= 1'b0;
    end else begin
      write_pulse <= 1'b0;
      case (state)
        S_IDLE: begin
          if (command_valid) begin
            state <= S_RANGE_SUM;
          end
        end
        S_RANGE_SUM: begin
          state <= S_RANGE_CHECK;
        end
        S_RANGE_CHECK: begin
          if (lba_high | (range_end > {1'b0, capacity})) begin
            state <= S_REFUSE;
          end else begin
            state <= S_PLAN;
            search <= FIND_KEY;
            bit_index <= 4'd9;
            extent <= 3'd0;
          end
        end
        S_PLAN: begin
          if (probe_needed) begin
            state <= S_ISSUE;
            read_request <= 1'b1;
          end else if (bit_index == 4'd0) begin
            state <= search_done_state;
          end else begin
            bit_index <= bit_index - 4'd1;
          end
        end
        S_ISSUE: begin
          if (granted) begin
            state <= S_WAIT;
            read_request <= 1'b0;
          end
        end
        S_WAIT: begin
          state <= S_DATA;
        end
        S_DATA: begin
          if (bit_index == 4'd0) begin
            state <= search_done_state;
          end else begin
            state <= S_PLAN;
            bit_index <= bit_index - 4'd1;
          end
        end
        S_PHYSICAL: begin
          state <= S_PLAN;
          search <= FIND_BAND;
          bit_index <= 4'd8;
        end
        S_BAND_OFFSET: begin
          state <= S_PLAN;
          search <= FIND_END;
          bit_index <= 4'd9;
        end
        S_SLIPPED: begin
          state <= S_CAPACITY;
        end
        S_CAPACITY: begin
          state <= S_COUNT;
        end
        S_COUNT: begin
          state <= S_WRITE_WAIT;
        end
        S_WRITE_WAIT: begin
          if (divide_phase == D_IDLE) begin
            state <= S_WRITE;
            write_pulse <= 1'b1;
          end
        end
        S_WRITE: begin
          if (last) begin
            state <= track_fail ? S_REFUSE : S_INSERT;
          end else if (extent == 3'd7) begin
            state <= S_REFUSE;
          end else begin
            state <= S_PLAN;
            search <= FIND_KEY;
            bit_index <= 4'd9;
            extent <= extent + 3'd1;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // DIVIDER SEQUENCE
  // The track division runs beside the band-end search, and on the first extent the wedge division follows it.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_phase <= D_IDLE;
      divide_start <= 1'b0;
      track_fail <= 1'b0;
    end else begin
      divide_start <= 1'b0;
      if (state == S_RANGE_CHECK) begin
        track_fail <= 1'b0;
      end
      case (divide_phase)
        D_IDLE: begin
          if (state == S_BAND_OFFSET) begin
            divide_phase <= D_TRACK;
            divide_start <= 1'b1;
          end
        end
        D_TRACK: begin
          if (~divide_start & ~divide_busy) begin
            divide_phase <= (extent == 3'd0) ? D_WEDGE : D_IDLE;
            divide_start <= (extent == 3'd0);
            if (offset[31:16] >= {4'd0, band_spt}) begin
              track_fail <= 1'b1;
            end
          end
        end
        default: begin
          if (~divide_start & ~divide_busy) begin
            divide_phase <= D_IDLE;
          end
        end
      endcase
    end
  end

  tsg_divider u_divider (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (divide_start),
    .remainder_start ((divide_phase == D_TRACK) ? offset[27:16] : 12'd0),
    .numerator_bits  ((divide_phase == D_TRACK) ? offset[15:0] : {6'd0, wedges}),
    .addend          ((divide_phase == D_WEDGE) ? sector : 12'd1),
    .divisor         (band_spt),
    .busy            (divide_busy),
    .quotient        (divide_quotient),
    .remainder       (divide_remainder)
  );

  // DATAPATH CLOCK
  wire        work_clk;

  tsg_clkgate u_gate (
    .clk         (clk),
    .enable      ((state != S_IDLE) | command_valid),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  // COMMAND
  always @(posedge work_clk) begin
    if (state == S_IDLE) begin
      tag <= command_tag;
      write <= command_write;
      lba_high <= (command_lba[47:32] != 16'd0);
      logical <= command_lba[31:0];
      remaining <= command_count;
    end else if (state == S_WRITE) begin
      logical <= logical + {16'd0, extent_count};
      remaining <= remaining - extent_count;
    end
  end

  always @(posedge work_clk) begin
    range_end <= {1'b0, logical} + {17'd0, remaining};
  end

  // SEARCH RESULTS
  always @(posedge work_clk) begin
    case (state)
      S_RANGE_CHECK, S_WRITE: begin
        result <= 10'd0;
        slip_sum <= 21'd0;
      end
      S_PHYSICAL: begin
        result <= 10'd0;
        first_slip <= result;
        physical <= logical + {11'd0, slip_sum};
        band_end <= 33'h1_0000_0000;
      end
      S_BAND_OFFSET: begin
        result <= 10'd0;
        end_sum <= 21'd0;
        band <= {result[2:0], result[7:3]};
        offset <= physical - band_start;
        span <= band_end - {1'b0, physical};
      end
      S_PLAN: begin
        probe <= probe_next;
        read_address <= probe_address;
      end
      S_DATA: begin
        if (fits) begin
          result <= probe;
        end
        if ((search == FIND_KEY) & fits) begin
          slip_sum <= slip_through;
        end
        if ((search == FIND_END) & fits) begin
          end_sum <= slip_through;
        end
        if ((search == FIND_BAND) & fits) begin
          band_start <= zone_start;
          band_cylinder <= zone_read_data[51:32];
          band_spt <= zone_read_data[63:52];
        end
        if ((search == FIND_BAND) & ~fits) begin
          band_end <= band_used ? {1'b0, zone_start} : 33'h1_0000_0000;
        end
      end
      default: begin
      end
    endcase
  end

  // EXTENT
  always @(posedge work_clk) begin
    if (state == S_SLIPPED) begin
      slipped <= end_sum - slip_sum;
    end
    if (state == S_CAPACITY) begin
      room <= span - {12'd0, slipped};
    end
    if (state == S_COUNT) begin
      extent_count <= short ? room[15:0] : remaining;
      last <= ~short;
    end
    if ((divide_phase == D_TRACK) & ~divide_start & ~divide_busy) begin
      track <= divide_quotient;
      sector <= divide_remainder;
    end
    if ((divide_phase == D_WEDGE) & ~divide_start & ~divide_busy) begin
      target_wedge <= divide_quotient[8:0];
    end
    if ((state == S_WRITE) & (extent == 3'd0)) begin
      target_cylinder <= band_cylinder + {4'd0, track};
      target_head <= band[7:5];
    end
  end

  // REFUSAL CODE
  always @(posedge work_clk) begin
    if (state == S_RANGE_CHECK) begin
      code <= CODE_RANGE;
    end else if (state == S_WRITE) begin
      code <= last ? CODE_TRACK : CODE_EXTENTS;
    end
  end

  // OUTPUTS
  assign command_pop = (state == S_IDLE) & command_valid;
  assign ext_write_enable = write_pulse;
  assign ext_write_addr = {tag, extent};
  assign ext_write_data = {write, last, first_slip, band, track, sector, extent_count};
  assign insert_valid = (state == S_INSERT);
  assign insert_tag = tag;
  assign insert_cylinder = target_cylinder;
  assign insert_head = target_head;
  assign insert_wedge = target_wedge;
  assign refuse_valid = (state == S_REFUSE);
  assign refuse_code = code;
  assign refuse_tag = tag;
  assign idle = (state == S_IDLE);

endmodule
