package tsg_model_pkg;

  // REFUSAL CODES
  localparam int REFUSE_NONE    = 0;
  localparam int REFUSE_PARITY  = 1;
  localparam int REFUSE_TAG     = 2;
  localparam int REFUSE_COUNT   = 3;
  localparam int REFUSE_RANGE   = 4;
  localparam int REFUSE_EXTENTS = 5;
  localparam int REFUSE_TRACK   = 6;

  localparam int MAX_EXTENTS = 8;
  localparam int MAX_TRACK   = 65536;
  localparam int SEEK_LIMIT  = 4095;

  typedef struct {
    int unsigned sector;
    int unsigned length;
    int unsigned head;
    int unsigned cylinder;
    int unsigned band;
  } segment_t;

  typedef struct {
    int unsigned cylinder;
    int unsigned head;
    int unsigned sector;
    int unsigned wedge;
  } target_t;

  // WORD FORMATS
  function automatic logic [71:0] command_word(input int unsigned tag, input logic [47:0] lba,
                                               input logic [15:0] count, input bit write);
    logic [71:0] word;
    word = '0;
    word[4:0]   = tag[4:0];
    word[52:5]  = lba;
    word[68:53] = count;
    word[69]    = write;
    word[70]    = ^word[34:0];
    word[71]    = ^word[69:35];
    return word;
  endfunction

  function automatic bit command_parity_ok(input logic [71:0] word);
    return (^word[34:0] == word[70]) && (^word[69:35] == word[71]);
  endfunction

  function automatic logic [63:0] segment_word(input segment_t segment, input int unsigned tag,
                                               input bit write, input bit first, input bit last,
                                               input int unsigned stamp);
    logic [63:0] word;
    word = '0;
    word[11:0]  = segment.sector[11:0];
    word[23:12] = segment.length[11:0];
    word[26:24] = segment.head[2:0];
    word[46:27] = segment.cylinder[19:0];
    word[51:47] = tag[4:0];
    word[52]    = write;
    word[53]    = first;
    word[54]    = last;
    word[62:55] = first ? stamp[7:0] : 8'd0;
    return word;
  endfunction

  function automatic logic [63:0] zone_entry(input longint unsigned start, input int unsigned cylinder,
                                             input int unsigned sectors);
    return {sectors[11:0], cylinder[19:0], start[31:0]};
  endfunction

  function automatic logic [63:0] slip_entry(input longint unsigned start, input int unsigned earlier,
                                             input int unsigned length);
    return {4'd0, length[7:0], earlier[19:0], start[31:0]};
  endfunction

  class tsg_model;

    // TABLES AS FIRMWARE WRITES THEM
    logic [63:0] zone [256];
    logic [63:0] slip [512];
    logic [31:0] split [512];
    int unsigned slip_count;
    int unsigned wedges;
    longint unsigned capacity;
    int unsigned seek_dist [16];
    int unsigned seek_base [16];
    int unsigned seek_slope [16];

    // BANDS IN DISK ORDER
    int unsigned     band_count;
    longint unsigned band_start [256];
    int unsigned     band_cylinder [256];
    int unsigned     band_sectors [256];

    function new();
      for (int i = 0; i < 256; i++) zone[i] = '1;
      for (int i = 0; i < 512; i++) slip[i] = '0;
      for (int i = 0; i < 512; i++) split[i] = 32'h8000_0000;
      reset_registers();
    endfunction

    function void reset_registers();
      slip_count = 0;
      wedges = 400;
      capacity = 0;
      for (int k = 0; k < 16; k++) begin
        seek_dist[k] = 0;
        seek_base[k] = 0;
        seek_slope[k] = 0;
      end
      index_bands();
    endfunction

    static function int unsigned zone_index(int unsigned band);
      return 32 * (band % 8) + band / 8;
    endfunction

    // Call after every table change.
    function void index_bands();
      band_count = 0;
      for (int b = 0; b < 256; b++) begin
        logic [63:0] entry;
        entry = zone[zone_index(b)];
        if (entry[31:0] == 32'hffff_ffff) break;
        band_start[b] = 64'(entry[31:0]);
        band_cylinder[b] = 32'(entry[51:32]);
        band_sectors[b] = 32'(entry[63:52]);
        band_count = b + 1;
      end
    endfunction

    function longint unsigned slip_start(int i);
      return 64'(slip[i][31:0]);
    endfunction

    function longint unsigned slip_before(int i);
      return 64'(slip[i][51:32]);
    endfunction

    function longint unsigned slip_length(int i);
      return 64'(slip[i][59:52]);
    endfunction

    // LOGICAL TO PHYSICAL
    // The entry found is the last run whose start, less the slips ahead of it, is not above the block.
    function longint unsigned physical(longint unsigned block, output int next_slip);
      int found;
      found = -1;
      for (int i = 0; i < int'(slip_count); i++)
        if (slip_start(i) - slip_before(i) <= block) found = i;
      next_slip = found + 1;
      if (found < 0) return block;
      return block + slip_before(found) + slip_length(found);
    endfunction

    function int band_of(longint unsigned sector);
      int band;
      band = 0;
      for (int b = 0; b < int'(band_count); b++)
        if (band_start[b] <= sector) band = b;
      return band;
    endfunction

    function bit is_split(int unsigned zone_number, int unsigned sector);
      for (int k = 0; k < 16; k++) begin
        logic [31:0] entry;
        entry = split[16 * zone_number + k];
        if (entry[31]) return 0;
        if (32'(entry[11:0]) == sector) return 1;
      end
      return 0;
    endfunction

    // TRANSLATION AND SEGMENTS
    // Blocks are walked one at a time and grouped into the longest runs that the segment rules allow.
    function int translate(input logic [47:0] lba, input logic [15:0] count,
                           ref segment_t segments[$], output target_t target);
      longint unsigned block;
      longint unsigned sector;
      longint unsigned previous_sector;
      longint unsigned offset;
      longint unsigned track;
      longint unsigned previous_track;
      int unsigned track_sector;
      int next_slip;
      int band;
      int extents;
      bit track_refused;
      bit new_segment;
      segment_t current;

      segments.delete();
      target = '{default: 0};
      if (count == 0) return REFUSE_COUNT;
      if (longint'(lba) + longint'(count) > capacity) return REFUSE_RANGE;
      if (band_count == 0) return REFUSE_RANGE;

      block = 64'(lba);
      sector = physical(block, next_slip);
      band = band_of(sector);
      extents = 1;
      track_refused = 0;
      previous_sector = 0;
      previous_track = 0;
      current = '{default: 0};

      for (int unsigned i = 0; i < count; i++) begin
        bit new_extent;
        new_extent = (i == 0);
        if (i > 0) begin
          sector = sector + 1;
          // Runs that end and start on neighbouring tracks are skipped together.
          while (next_slip < int'(slip_count) && sector == slip_start(next_slip)) begin
            sector = sector + slip_length(next_slip);
            next_slip++;
          end
          while (band + 1 < int'(band_count) && sector >= band_start[band + 1]) begin
            band++;
            new_extent = 1;
          end
          if (new_extent) begin
            extents++;
            if (extents > MAX_EXTENTS) return REFUSE_EXTENTS;
          end
        end

        offset = sector - band_start[band];
        track = offset / 64'(band_sectors[band]);
        track_sector = 32'(offset % 64'(band_sectors[band]));
        if (new_extent && track >= 64'(MAX_TRACK)) track_refused = 1;

        new_segment = new_extent || track != previous_track || sector != previous_sector + 1
                      || is_split(band / 8, track_sector);
        if (new_segment) begin
          if (i > 0) segments.push_back(current);
          current.sector = track_sector;
          current.length = 1;
          current.head = band % 8;
          current.cylinder = 32'(longint'(band_cylinder[band]) + track) & 32'hf_ffff;
          current.band = band;
        end else begin
          current.length++;
        end

        if (i == 0) begin
          target.cylinder = current.cylinder;
          target.head = current.head;
          target.sector = track_sector;
          target.wedge = 32'((longint'(track_sector) * longint'(wedges)) / longint'(band_sectors[band]));
        end
        previous_sector = sector;
        previous_track = track;
      end
      segments.push_back(current);

      if (track_refused) begin
        segments.delete();
        return REFUSE_TRACK;
      end
      return REFUSE_NONE;
    endfunction

    // SEEK CURVE AND ACCESS TIME
    function int unsigned seek_time(int unsigned distance);
      int point;
      longint unsigned span;
      longint unsigned time_value;
      point = -1;
      for (int k = 0; k < 16; k++)
        if (seek_dist[k] <= distance) point = k;
      if (point < 0) begin
        point = 0;
        span = 0;
      end else begin
        span = 64'(distance - seek_dist[point]);
      end
      time_value = 64'(seek_base[point]) + ((64'(seek_slope[point]) * span) >> 16);
      if (time_value > 64'(SEEK_LIMIT)) time_value = 64'(SEEK_LIMIT);
      return 32'(time_value);
    endfunction

    function int unsigned access_time(target_t target, int unsigned cylinder, int unsigned wedge);
      int unsigned distance;
      int unsigned seek;
      int rotation;
      int remaining;
      distance = target.cylinder > cylinder ? target.cylinder - cylinder : cylinder - target.cylinder;
      seek = seek_time(distance);
      rotation = (int'(target.wedge) - int'(wedge)) % int'(wedges);
      if (rotation < 0) rotation += wedges;
      remaining = (rotation - int'(seek)) % int'(wedges);
      if (remaining < 0) remaining += wedges;
      return seek + remaining;
    endfunction

    // Returns true when tag_a ranks ahead of tag_b.
    function bit ranks_ahead(int unsigned cost_a, int unsigned tag_a, int unsigned cost_b, int unsigned tag_b);
      return cost_a < cost_b || (cost_a == cost_b && tag_a < tag_b);
    endfunction

  endclass

endpackage
