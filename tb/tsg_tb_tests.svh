  // DISK BUILDING
  longint unsigned disk_sectors = 0;
  int              band_total = 0;
  int              zone_sectors [32];
  int              zone_tracks [32];
  int              zone_cylinder [32];
  bit              clean_track_zero = 1'b1;

  function automatic void clear_tables();
    for (int i = 0; i < zone_words; i++) model.zone[i] = '1;
    for (int i = 0; i < table_words; i++) model.slip[i] = '0;
    for (int i = 0; i < table_words; i++) model.split[i] = 32'h8000_0000;
    model.slip_count = 0;
    band_total = 0;
    disk_sectors = 0;
  endfunction

  function automatic void set_splits(int zone, int sectors[$]);
    for (int k = 0; k < curve_points; k++) model.split[16 * zone + k] = 32'h8000_0000;
    foreach (sectors[k]) if (k < 16) model.split[16 * zone + k] = 32'(sectors[k]);
  endfunction

  function automatic void build_bands(int total);
    longint unsigned start;
    start = 0;
    band_total = total;
    for (int b = 0; b < total; b++) begin
      int z;
      z = b / 8;
      model.zone[tsg_model::zone_index(32'(b))] = zone_entry(start, 32'(zone_cylinder[z]), 32'(zone_sectors[z]));
      start += 64'(zone_tracks[z]) * 64'(zone_sectors[z]);
    end
    disk_sectors = start;
  endfunction

  function automatic longint unsigned band_start_of(int band);
    return 64'(model.zone[tsg_model::zone_index(32'(band))][31:0]);
  endfunction

  function automatic longint unsigned slipped_total();
    longint unsigned total;
    total = 0;
    for (int i = 0; i < int'(model.slip_count); i++) total += model.slip_length(i);
    return total;
  endfunction

  function automatic void add_slip(longint unsigned start, int length);
    int i;
    i = int'(model.slip_count);
    model.slip[i] = slip_entry(start, 32'(slipped_total()), 32'(length));
    model.slip_count++;
  endfunction

  // Logical block of a good physical sector.
  function automatic longint unsigned logical_of(longint unsigned sector);
    longint unsigned earlier;
    earlier = 0;
    for (int i = 0; i < int'(model.slip_count); i++)
      if (model.slip_start(i) < sector) earlier += model.slip_length(i);
    return sector - earlier;
  endfunction

  function automatic int split_count_in(int zone, int first, int length);
    int count;
    count = 0;
    for (int s = first; s < first + length; s++) if (model.is_split(32'(zone), 32'(s))) count++;
    return count;
  endfunction

  // Random slip runs on every track, in disk order. Track 0 of each band stays clean when asked.
  function automatic void random_slips(int runs_per_track, int longest, bit single_split, int limit);
    for (int b = 0; b < band_total; b++) begin
      int z;
      z = b / 8;
      for (int k = 0; k < zone_tracks[z]; k++) begin
        int position;
        int spt;
        spt = zone_sectors[z];
        if (clean_track_zero && k == 0) continue;
        position = 0;
        for (int r = 0; r < runs_per_track; r++) begin
          int first;
          int length;
          int choice;
          choice = int'(random_below(6));
          length = random_range(1, longest);
          if (choice == 0) first = position;
          else first = position + random_range(0, spt / runs_per_track);
          if (choice == 1 && r == runs_per_track - 1) first = spt - length;
          if (first < position) first = position;
          if (first + length > spt) continue;
          if (single_split && split_count_in(z, first, length) >= 2) continue;
          if (int'(model.slip_count) >= limit) return;
          add_slip(band_start_of(b) + 64'(k) * 64'(spt) + 64'(first), length);
          position = first + length + 1;
        end
      end
    end
  endfunction

  function automatic void finish_disk(longint unsigned extension);
    model.capacity = disk_sectors - slipped_total() + extension;
    model.index_bands();
  endfunction

  function automatic void linear_seek_curve(int step, int time_step);
    for (int k = 0; k < curve_points; k++) begin
      model.seek_dist[k] = 32'(k * step);
      model.seek_base[k] = 32'(k * time_step);
      model.seek_slope[k] = 32'((time_step * 65536) / step);
      if (model.seek_slope[k] > 65535) model.seek_slope[k] = 65535;
    end
  endfunction

  function automatic void random_seek_curve(int longest_time);
    int distance;
    int base;
    distance = 0;
    base = int'(random_below(4));
    for (int k = 0; k < curve_points; k++) begin
      model.seek_dist[k] = 32'(distance);
      model.seek_base[k] = 32'(base > 4095 ? 4095 : base);
      model.seek_slope[k] = random_below(65536);
      distance += random_range(1, 1 << random_range(1, 12));
      base += random_range(0, longest_time / 10);
    end
  endfunction

  // COMMAND HELPERS
  function automatic void fill_random(int percent_long, longint unsigned limit);
    int tag;
    longint unsigned lba;
    int count;
    tag = pick_free_tag();
    if (tag < 0) return;
    if (chance(percent_long)) count = random_range(100, 1200);
    else count = random_range(1, 60);
    if (64'(count) > limit) count = int'(limit);
    lba = random64() % (limit - 64'(count) + 1);
    send(32'(tag), lba, 32'(count), chance(50));
  endfunction

  function automatic bit single_segment(longint unsigned lba, int count);
    segment_t segments[$];
    target_t target;
    return model.translate(48'(lba), 16'(count), segments, target) == REFUSE_NONE && segments.size() == 1;
  endfunction

  task automatic poll_tags();
    int unsigned earlier [32];
    int state [32];
    logic [31:0] value;
    for (int t = 0; t < tag_total; t++) begin
      earlier[t] = tag_changes[t];
      state[t] = tag_state[t];
    end
    reg_read(TAGS_IN_USE, value);
    for (int t = 0; t < tag_total; t++) begin
      if (tag_changes[t] != earlier[t]) continue;
      if (state[t] == TAG_BUSY) check(value[t], $sformatf("TAGS_IN_USE bit %0d clear while its command is in use", t));
      if (state[t] == TAG_FREE) check(!value[t], $sformatf("TAGS_IN_USE bit %0d set while the tag is free", t));
      if (state[t] == TAG_REFUSING && !value[t]) tag_set(32'(t), TAG_FREE);
    end
  endtask

  task automatic poll_status();
    int unsigned earlier [32];
    int busy;
    bit steady;
    logic [31:0] status;
    busy = busy_tags();
    for (int t = 0; t < tag_total; t++) earlier[t] = tag_changes[t];
    read_status(status);
    steady = refusing_tags() == 0;
    for (int t = 0; t < tag_total; t++) if (tag_changes[t] != earlier[t]) steady = 1'b0;
    if (steady) begin
      check(int'(status[29:24]) == busy, $sformatf("STATUS.QUEUE_COUNT %0d with %0d tags in use", status[29:24], busy));
      if (busy > 0) check(!status[STATUS_EMPTY] && !status[STATUS_WRITABLE], $sformatf("STATUS %h shows EMPTY or WRITABLE with commands in use", status));
    end
  endtask

  task automatic wait_done(int limit);
    longint start;
    start = cycle;
    while ((command_queue.size() > 0 || cmd_valid || busy_tags() > 0 || active != null) && cycle - start < 64'(limit))
      wait_cycles(8);
    if (cycle - start >= 64'(limit)) begin
      fail($sformatf("commands still in use after %0d cycles", limit));
      dump_pending();
      command_queue.delete();
      cmd_valid = 1'b0;
    end
    for (int i = 0; i < 50 && refusing_tags() > 0; i++) begin
      poll_tags();
      if (refusing_tags() > 0) wait_cycles(50);
    end
    check(refusing_tags() == 0, "a refused tag stayed in TAGS_IN_USE");
  endtask

  // Status after the queue drained with HALT clear.
  task automatic expect_idle();
    logic [31:0] status;
    logic [31:0] tags;
    read_status(status);
    check(status[STATUS_EMPTY] && status[29:24] == 6'd0, $sformatf("STATUS %h not EMPTY with no command in use", status));
    reg_read(TAGS_IN_USE, tags);
    check(tags == 32'd0, $sformatf("TAGS_IN_USE %h with no command in use", tags));
  endtask

  // Sends a command past CAPACITY and waits until STATUS shows its refusal. Checks run in transfer order, so
  // every command sent earlier it has been translated by then.
  task automatic translation_barrier(int tag);
    logic [31:0] status;
    bit seen;
    clear_status(32'h4);
    send(32'(tag), model.capacity, 1, 1'b0);
    seen = 1'b0;
    for (int i = 0; i < 400 && !seen; i++) begin
      wait_cycles(10);
      read_status(status);
      seen = status[STATUS_CMD_ERROR] && int'(status[10:8]) == REFUSE_RANGE && int'(status[20:16]) == tag;
    end
    check(seen, $sformatf("refusal of barrier command tag %0d never shown", tag));
    wait_cycles(20);
    poll_tags();
    settle_mark();
  endtask

  task automatic wait_shown_first(int tag);
    for (int i = 0; i < 3000; i++) begin
      if (seg_shown && seg_shown_data[53] && int'(seg_shown_data[51:47]) == tag) return;
      wait_cycles(1);
    end
    fail($sformatf("first segment of tag %0d never shown", tag));
  endtask

  // WORKLOAD
  task automatic workload_disk();
    int spread [$];
    int dense [$];
    int third [$];
    int fourth [$];
    clear_tables();
    zone_sectors[0] = 320; zone_sectors[1] = 200; zone_sectors[2] = 256; zone_sectors[3] = 160;
    zone_tracks[0] = 4; zone_tracks[1] = 4; zone_tracks[2] = 4; zone_tracks[3] = 4;
    zone_cylinder[0] = 0; zone_cylinder[1] = 3000; zone_cylinder[2] = 9000; zone_cylinder[3] = 20000;
    for (int k = 1; k < curve_points; k++) spread.push_back(20 * k);
    spread.push_back(310);
    dense = '{1, 2, 3, 4, 5, 6, 7, 8, 100, 101, 102, 103, 150, 151, 152, 153};
    begin
      int s;
      s = 0;
      for (int k = 0; k < curve_points; k++) begin
        s += random_range(3, 14);
        third.push_back(s);
      end
    end
    for (int k = 1; k <= 8; k++) fourth.push_back(18 * k);
    set_splits(0, spread);
    set_splits(1, dense);
    set_splits(2, third);
    set_splits(3, fourth);
    build_bands(32);
    clean_track_zero = 1'b1;
    random_slips(4, 3, 1'b1, 480);
    finish_disk(0);
    model.wedges = 400;
    begin
      int distances [16] = '{0, 1, 2, 4, 8, 16, 32, 64, 128, 256, 512, 1024, 2048, 4096, 8192, 16384};
      int times [16] = '{0, 3, 4, 5, 7, 9, 12, 16, 22, 30, 42, 60, 90, 140, 240, 440};
      for (int k = 0; k < curve_points; k++) begin
        model.seek_dist[k] = 32'(distances[k]);
        model.seek_base[k] = 32'(times[k]);
        model.seek_slope[k] = k < 15 ? 32'(((times[k + 1] - times[k]) * 65536) / (distances[k + 1] - distances[k])) : 32'(((440 - 240) * 65536) / 8192);
      end
    end
  endtask

  // A command that covers a clean track from its first split point to the sector earlier its last.
  function automatic void split_track_command(int tag);
    int band;
    int z;
    int first;
    int last;
    band = random_range(0, band_total - 1);
    z = band / 8;
    first = int'(model.split[16 * z][11:0]);
    last = first;
    for (int k = 0; k < curve_points; k++) if (!model.split[16 * z + k][31]) last = int'(model.split[16 * z + k][11:0]);
    send(32'(tag), logical_of(band_start_of(band) + 64'(first)), 32'(last - first), chance(50));
  endfunction

  function automatic void refill_single();
    while (free_tag_count() > 0 && command_queue.size() < 4) begin
      int tag;
      longint unsigned lba;
      int count;
      tag = pick_free_tag();
      do begin
        count = random_range(1, 6);
        lba = random64() % (model.capacity - 64'(count));
      end while (!single_segment(lba, count));
      send(32'(tag), lba, 32'(count), chance(50));
    end
  endfunction

  int placements = 0;

  function automatic bit offsets_covered();
    for (int o = 0; o <= 11 + passes; o++) if (offset_takes[o] == 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int first_uncovered();
    for (int o = 0; o <= 11 + passes; o++) if (offset_takes[o] == 0) return o;
    return 0;
  endfunction

  task automatic test_workload();
    int phase;
    longint phase_start;
    bit covered;
    logic [31:0] rank_time;
    int figure;

    power_up();
    workload_disk();
    load_tables(1'b1);
    run_commands();
    ready_mode = READY_HIGH;
    servo_follow = 1'b1;
    servo_period = 293;
    servo_next_edge = cycle + 50;

    // long commands until enough segments are timed inside tracks
    phase_start = cycle;
    while (track_segments < 2300 && cycle - phase_start < 150000) begin
      while (free_tag_count() > 0 && command_queue.size() < 4) begin
        int tag;
        longint unsigned lba;
        int count;
        tag = pick_free_tag();
        if (chance(12)) split_track_command(tag);
        else begin
          count = random_range(150, 900);
          lba = random64() % (model.capacity - 64'(count));
          send(32'(tag), lba, 32'(count), chance(50));
        end
      end
      wait_cycles(4);
    end

    // a stream of one-segment commands
    phase_start = cycle;
    while (cycle - phase_start < 3000) begin
      refill_single();
      wait_cycles(4);
    end

    // Takes at every offset after a servo word, each placed behind a stalled blocker as in the
    // ranking run, on the ranking tables.
    servo_period = 0;
    wait_done(40000);
    ranking_disk();
    load_tables(1'b0);
    run_commands();
    take_offset_sweep();
    close_track();
    expect_idle();
    reg_read(RANK_TIME, rank_time);

    for (int o = 0; o < 40; o++)
      if (offset_takes[o] > 0) $display("offset %0d: takes %0d stale %0d", o, offset_takes[o], offset_stale[o]);
    for (int o = 0; o <= 11 + passes; o++)
      check(offset_takes[o] > 0, $sformatf("no take was seen %0d cycles after a servo word", o));
    // With gaps in the offsets seen, the figure is the first offset that showed a fresh stamp.
    figure = stale_offset_max + 1;
    while (figure < 63 && offset_takes[figure] == offset_stale[figure]) figure++;
    check(track_segments >= 2000, $sformatf("only %0d segments timed inside tracks", track_segments));
    check(figure == 8 + passes, $sformatf("rerank_cycles %0d, the specification gives %0d", figure, 8 + passes));
    check(int'(rank_time[7:0]) == figure, $sformatf("RANK_TIME %0d disagrees with the measured %0d", rank_time[7:0], figure));
    $display("FIGURE track_segment_rate %0.4f", track_cycles == 0 ? 0.0 : real'(track_segments) / real'(track_cycles));
    $display("FIGURE track_segments %0d", track_segments);
    $display("FIGURE rerank_cycles %0d", figure);
    $display("FIGURE rerank_passes %0d", passes);
    $display("FIGURE lanes %0d", lanes);
  endtask

  // RANDOM TRAFFIC
  task automatic random_disk(int variant);
    int zones;
    clear_tables();
    zones = random_range(1, 5);
    for (int z = 0; z < zones; z++) begin
      int splits [$];
      int s;
      zone_sectors[z] = variant == 1 ? random_range(16, 90) : random_range(16, 700);
      zone_tracks[z] = variant == 1 ? random_range(1, 2) : random_range(1, 5);
      zone_cylinder[z] = z == 0 ? random_range(0, 50) : zone_cylinder[z - 1] + zone_tracks[z - 1] + random_range(0, 4000);
      s = 0;
      for (int k = 0; k < curve_points; k++) begin
        s += random_range(1, zone_sectors[z] / 6 + 1);
        if (s >= zone_sectors[z] || chance(5)) break;
        splits.push_back(s);
      end
      set_splits(z, splits);
    end
    build_bands(random_range(8 * (zones - 1) + 1, 8 * zones));
    clean_track_zero = 1'b0;
    random_slips(random_range(0, 5), 4, 1'b0, 512);
    finish_disk(variant == 2 ? 64'(zone_sectors[(band_total - 1) / 8]) * 66000 : 64'(random_below(300)));
    model.wedges = 32'(random_range(128, 512));
    random_seek_curve(1500);
  endtask

  function automatic void random_command();
    int kind;
    int tag;
    int count;
    longint unsigned lba;
    logic [71:0] word;
    kind = int'(random_below(100));
    tag = pick_free_tag();
    if (kind < 5) begin
      int busy [$];
      for (int t = 0; t < tag_total; t++) if (tag_state[t] == TAG_BUSY && !tag_queued(t)) busy.push_back(t);
      if (busy.size() > 0) tag = busy[random_below(32'(busy.size()))];
    end
    if (tag < 0) return;
    case (random_below(10))
      0, 1, 2, 3, 4: count = random_range(1, 64);
      5, 6, 7: count = random_range(64, 1000);
      8: count = random_range(1000, 4000);
      default: count = random_range(1, 8);
    endcase
    if (64'(count) > model.capacity) count = int'(model.capacity);
    if (model.capacity > 5000000 && chance(50)) lba = 64'(random_below(32'(disk_sectors)));
    else lba = random64() % (model.capacity - 64'(count) + 1);
    if (kind >= 5 && kind < 7) count = 0;
    if (kind >= 7 && kind < 11) lba = model.capacity - 64'(count) + 1 + 64'(random_below(3)) + (chance(30) ? 64'h8000_0000_0000 : 64'd0);
    word = command_word(32'(tag), 48'(lba), 16'(count), chance(50));
    if (kind >= 11 && kind < 14) begin
      int bit_index;
      bit_index = int'(random_below(72));
      word[bit_index] = ~word[bit_index];
    end
    if (kind >= 11 && kind < 14 && tag_state[word[4:0]] == TAG_REFUSING) return;
    command_queue.push_back(word);
  endfunction

  bit traffic_on = 1'b0;

  task automatic random_traffic(int total, int cycle_limit);
    longint start;
    int sent;
    start = cycle;
    sent = 0;
    while (sent < total && cycle - start < 64'(cycle_limit)) begin
      if (command_queue.size() == 0 && !cmd_valid) begin
        random_command();
        sent++;
      end
      if (chance(3)) begin
        ready_mode = READY_RANDOM;
        ready_percent = random_range(10, 100);
      end
      if (chance(2)) command_gap_percent = random_range(0, 90);
      wait_cycles(random_range(1, 6));
    end
  endtask

  task automatic random_servo();
    while (traffic_on) begin
      if (chance(8)) begin
        repeat (random_range(1, 3)) begin
          servo_wedge = (servo_wedge + 1) % model.wedges;
          servo_queue.push_back(servo_word(random_below(32'(servo_cylinder_limit)), random_below(8), servo_wedge));
          wait_cycles(random_range(2, 12));
        end
      end else begin
        servo_wedge = (servo_wedge + 1) % model.wedges;
        servo_queue.push_back(servo_word(random_below(32'(servo_cylinder_limit)), random_below(8), servo_wedge));
      end
      wait_cycles(random_range(20, 700));
    end
  endtask

  task automatic random_firmware();
    while (traffic_on) begin
      logic [31:0] status;
      logic [31:0] data;
      wait_cycles(random_range(300, 2500));
      if (!traffic_on) break;
      case (random_below(6))
        0: poll_tags();
        1: poll_status();
        2: begin
          reg_write(CONTROL, 32'd1);
          wait_cycles(random_range(20, 400));
          reg_write(CONTROL, 32'd0);
        end
        3: begin
          // a table write while not writable
          clear_status(32'h8);
          case (random_below(4))
            0: reg_write(ZONE_BASE + 16'(2 * random_below(256)), random64());
            1: reg_write(SLIP_BASE + 16'(random_below(1024)), random64());
            2: reg_write(SPLIT_BASE + 16'(random_below(512)), random64());
            default: reg_write(CAPACITY, 32'(random64()));
          endcase
          read_status(status);
          check(status[STATUS_REFUSED], "table write while not WRITABLE did not set STATUS.REFUSED");
          clear_status(32'h8);
          read_status(status);
          check(!status[STATUS_REFUSED], "STATUS.REFUSED not cleared by writing 1");
        end
        4: begin
          reg_read(ZONE_BASE + 16'(random_below(512)), data);
          check(data == 32'd0, "memory window read while not WRITABLE returned data");
          read_status(status);
          check(status[STATUS_REFUSED], "memory read while not WRITABLE did not set STATUS.REFUSED");
          clear_status(32'h8);
        end
        default: begin
          reg_read(WEDGES, data);
          check(data[9:0] == model.wedges[9:0], "WEDGES changed under traffic");
          reg_read(CAPACITY, data);
          check(data == 32'(model.capacity), "CAPACITY changed under traffic");
        end
      endcase
    end
  endtask

  task automatic test_random();
    power_up();
    random_disk(seed % 3);
    load_tables(1'b1);
    run_commands();
    servo_follow = 1'b0;
    servo_cylinder_limit = zone_cylinder[(band_total - 1) / 8] + zone_tracks[(band_total - 1) / 8] + 100;
    ready_mode = READY_RANDOM;
    traffic_on = 1'b1;
    fork
      random_servo();
      random_firmware();
    join_none
    random_traffic(300, 150000);
    ready_mode = READY_HIGH;
    command_gap_percent = 0;
    wait_done(200000);
    traffic_on = 1'b0;
    wait_cycles(800);
    while (register_busy) wait_cycles(10);
    wait_done(20000);
    expect_idle();
    check(commands_completed > 200, $sformatf("only %0d commands completed", commands_completed));

    // second table set, reloaded under HALT
    reg_write(CONTROL, 32'd1);
    random_disk((seed + 1) % 3);
    load_tables(1'b0);
    run_commands();
    servo_cylinder_limit = zone_cylinder[(band_total - 1) / 8] + zone_tracks[(band_total - 1) / 8] + 100;
    traffic_on = 1'b1;
    fork
      random_servo();
    join_none
    ready_mode = READY_RANDOM;
    random_traffic(100, 80000);
    ready_mode = READY_HIGH;
    wait_done(200000);
    traffic_on = 1'b0;
    wait_cycles(800);
    expect_idle();
    $display("refusals: parity %0d tag %0d count %0d range %0d extents %0d track %0d",
             commands_refused[1], commands_refused[2], commands_refused[3], commands_refused[4], commands_refused[5], commands_refused[6]);
  endtask

  // RESETS
  task automatic reset_disk();
    int splits [$];
    clear_tables();
    zone_sectors[0] = 120; zone_sectors[1] = 90;
    zone_tracks[0] = 3; zone_tracks[1] = 3;
    zone_cylinder[0] = 10; zone_cylinder[1] = 500;
    splits = '{30, 60, 61, 90};
    set_splits(0, splits);
    splits = '{45};
    set_splits(1, splits);
    build_bands(16);
    clean_track_zero = 1'b0;
    random_slips(2, 2, 1'b0, 100);
    finish_disk(0);
    model.wedges = 400;
    linear_seek_curve(50, 7);
  endtask

  task automatic background_traffic();
    while (traffic_on) begin
      if (command_queue.size() == 0 && !cmd_valid && free_tag_count() > 4) fill_random(30, model.capacity);
      wait_cycles(random_range(1, 20));
    end
  endtask

  task automatic expect_core_reset_state();
    expect_register(CONTROL, 32'h1, 32'h1, "CONTROL after core reset");
    expect_register(STATUS, 32'h3f3f_073f, 32'h3, "STATUS after core reset");
    expect_register(TAGS_IN_USE, '1, 32'h0, "TAGS_IN_USE after core reset");
    expect_register(WEDGES, 32'h3ff, 32'd400, "WEDGES after core reset");
    expect_register(CAPACITY, '1, 32'h0, "CAPACITY after core reset");
    expect_register(SLIP_COUNT, 32'h3ff, 32'h0, "SLIP_COUNT after core reset");
    expect_register(RANK_TIME, 32'hff, 32'h0, "RANK_TIME after core reset");
    expect_register(SEEK_BASE + 16'd3, 32'hffff_0fff, 32'h0, "SEEK_TIME[1] after core reset");
    expect_register(ZONE_BASE, '1, loaded_zone[0][31:0], "ZONE[0] kept through core reset");
    expect_register(SPLIT_BASE, '1, loaded_split[0], "SPLIT[0] kept through core reset");
  endtask

  // A core reset in mid-traffic, with a servo word and a command offered during it.
  task automatic core_reset_in_traffic(bit with_port);
    int before_segments;
    logic [31:0] data;
    int take_count;
    traffic_on = 1'b1;
    fork
      background_traffic();
    join_none
    before_segments = segments_checked;
    while (segments_checked < before_segments + 40) wait_cycles(5);
    traffic_on = 1'b0;
    servo_period = 0;
    command_queue.delete();
    while (cmd_valid) wait_cycles(1);
    wait_cycles(int'(random_below(7)));
    save_registers();
    servo_in_reset = 1'b1;
    fork
      reset_pulse(1'b1, with_port, 160.0, 1'b0);
      begin
        wait_cycles(3);
        send(3, 17, 5, 1'b0);
      end
    join
    servo_in_reset = 1'b0;
    reg_read(CONTROL, data);
    check(data == 32'h1, $sformatf("CONTROL %h in the first access after the core reset", data));
    expect_core_reset_state();
    take_count = take_log.size();
    restore_registers();
    write_registers();
    run_commands();
    wait_done(20000);
    check(take_log.size() == take_count + 1 && take_log[take_log.size() - 1].tag == 3,
          "command offered during the core reset was not taken once after it");
    if (take_log.size() > 0)
      check(take_log[take_log.size() - 1].stamp == 0, "servo word during core reset was not ignored");
  endtask

  task automatic port_reset_in_traffic();
    int before_segments;
    logic [31:0] status;
    traffic_on = 1'b1;
    fork
      background_traffic();
    join_none
    before_segments = segments_checked;
    while (segments_checked < before_segments + 20) wait_cycles(5);
    before_segments = segments_checked;
    reset_pulse(1'b0, 1'b1, 160.0, 1'b0);
    poll_tags();
    wait_cycles(300);
    check(segments_checked > before_segments, "segments stopped after a register-port reset");
    read_status(status);
    check(!status[STATUS_PORT_RESET] && !status[STATUS_ABORT], $sformatf("STATUS %h after a register-port reset with no access", status));
    traffic_on = 1'b0;
    wait_done(60000);
    expect_idle();
  endtask

  // One access, cut by a reset asserted delay_cycles core cycles after the sweep starts.
  task automatic sweep_case(bit core, bit port, bit write, int delay_cycles);
    logic [15:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] after;
    realtime reset_time;
    realtime started;
    realtime requested;
    realtime seen;
    realtime completed;
    real offset;
    bit cut;
    bit aborted;
    bit performed;

    // memory words survive a core reset, registers do not
    address = core ? SPLIT_BASE + 16'(511 - delay_cycles % 4) : SEEK_BASE + 16'd14;
    old_value = core ? 32'h8000_0000 | 32'(delay_cycles) : 32'(1000 + delay_cycles);
    new_value = core ? 32'(100 + delay_cycles) : 32'(5000 + delay_cycles);
    if (write) reg_write(address, old_value);
    if (!write) address = CAPABILITY;
    @(posedge reg_clk);
    #2.0;
    started = $realtime;
    reset_time = 0;
    fork
      begin
        lock_port();
        reg_access(write, address, new_value, data, cut);
        requested = request_time;
        seen = ack_seen_time;
        completed = ack_low_time;
        register_busy = 1'b0;
      end
      begin
        // A reset that falls exactly on an edge of reg_clk has no order against that edge in the
        // simulation, so the port and the bench's monitor may count it differently. It falls 1 ps
        // after the edge instead, which happens at 12.5 ns only.
        offset = real'(delay_cycles) * core_period + 0.5;
        if (clearance(2.0 + offset, 0.0, REG_PERIOD) < 0.0005) offset += 0.001;
        #(offset);
        reset_time = $realtime;
        if (port) begin
          reg_rst_n = 1'b0;
          firmware_reset = 1'b1;
          reg_req = 1'b0;
        end
        if (core) begin
          core_rst_n = 1'b0;
          core_reset_flush();
        end
        #160.0;
        if (core) begin
          core_rst_n = 1'b1;
          core_release_edge = cycle;
          add_virtual_servo(cycle);
        end
        if (port) begin
          reg_rst_n = 1'b1;
          firmware_reset = 1'b0;
        end
      end
    join

    if (port) begin
      // the access in the first cycle after the reset
      reg_write(SEEK_BASE + 16'd16, 32'(77 + delay_cycles));
      expect_register(SEEK_BASE + 16'd16, 32'hfffff, 32'(77 + delay_cycles), "first access after a register-port reset");
    end
    read_status(status);
    aborted = status[STATUS_ABORT];

    if (core && !port) begin
      started = requested;
      if (write) begin
        reg_read(address, after);
        performed = after == new_value;
      end else begin
        performed = data == capability_value;
      end
      if (seen < reset_time || (reset_time < started && started - reset_time >= ACK_RESET_WINDOW)) begin
        check(!aborted && performed, $sformatf("core reset %0d cycles into a %s: ABORT %0d, performed %0d, expected a normal access",
                                               delay_cycles, write ? "write" : "read", aborted, performed));
      end else if (reset_time < started) begin
        // The port sees the reset through its synchronizer, so a request raised in the three reg_clk
        // cycles after the fall can start before it and end with ABORT.
        check(aborted ? data == 32'd0 : performed,
              $sformatf("core reset %0d cycles into a %s, %0.1f ns before the request: ABORT %0d, data %h, performed %0d",
                        delay_cycles, write ? "write" : "read", started - reset_time, aborted, data, performed));
      end else if (reset_time - started < 2.0 * REG_PERIOD || seen - reset_time < ACK_RESET_WINDOW) begin
        check(aborted ? data == 32'd0 : performed, $sformatf("core reset %0d cycles into a %s: ABORT %0d, data %h", delay_cycles,
                                                            write ? "write" : "read", aborted, data));
      end else begin
        check(aborted && data == 32'd0, $sformatf("core reset %0d cycles into a %s: ABORT %0d, data %h, expected an aborted access",
                                                  delay_cycles, write ? "write" : "read", aborted, data));
      end
      if (write && aborted) check(after == old_value || after == new_value, "aborted write left a partial word");
      check(status[5:0] == {1'b0, aborted, 4'b0011}, $sformatf("STATUS %h after a core reset", status));
      expect_register(STATUS, 32'h3f, 32'h3, "STATUS read after ABORT was returned");
    end

    if (port && !core) begin
      if (write) begin
        reg_read(address, after);
        performed = after == new_value;
        check(after == old_value || after == new_value, $sformatf("write cut by a register-port reset left %h", after));
        if (reset_time < requested) check(performed && !status[STATUS_PORT_RESET], "access requested after a register-port reset was not performed once");
        else if (completed < reset_time) check(performed && !status[STATUS_PORT_RESET], "completed write lost or flagged by a later register-port reset");
        else if (performed && seen > reset_time) check(status[STATUS_PORT_RESET], "write performed but cut by a register-port reset without PORT_RESET");
        clear_status(32'h20);
        expect_register(STATUS, 32'h30, 32'h0, "STATUS.PORT_RESET cleared by writing 1");
        wait_cycles(40);
        expect_register(address, '1, after, "register changed again after the register-port reset");
      end else begin
        check(!aborted, "register-port reset alone set ABORT");
        if (status[STATUS_PORT_RESET]) clear_status(32'h20);
      end
    end

    if (core && port) begin
      check(status[5:0] == 6'b000011, $sformatf("STATUS %h after both resets together", status));
      if (write) begin
        reg_read(address, after);
        check(after == old_value || after == new_value, $sformatf("write cut by both resets left %h", after));
      end
    end
  endtask

  task automatic request_through_reset(bit core, bit port);
    logic [31:0] data;
    bit cut;
    fork
      begin
        lock_port();
        reg_access(1'b1, SEEK_BASE + 16'd18, 32'd4242, data, cut);
        register_busy = 1'b0;
      end
      begin
        @(posedge reg_req);
        #(core_period * 0.3);
        if (port) reg_rst_n = 1'b0;
        if (core) begin
          core_rst_n = 1'b0;
          core_reset_flush();
        end
        #160.0;
        if (core) begin
          core_rst_n = 1'b1;
          core_release_edge = cycle;
          add_virtual_servo(cycle);
        end
        if (port) reg_rst_n = 1'b1;
      end
    join
    check(!cut, "request held through a reset was not acknowledged");
    if (port) expect_register(SEEK_BASE + 16'd18, 32'hfffff, 32'd4242, "request held through a register-port reset was not served");
  endtask

  task automatic phantom_check();
    logic [31:0] data;
    reg_write(SEEK_BASE + 16'd20, 32'd11);
    reg_we = 1'b1;
    reg_addr = SEEK_BASE + 16'd20;
    reg_wdata = 32'd999;
    reset_pulse(1'b0, 1'b1, 160.0, 1'b0);
    wait_cycles(30);
    expect_register(SEEK_BASE + 16'd20, 32'hfffff, 32'd11, "register-port reset with no request wrote a register");
    reset_pulse(1'b1, 1'b0, 160.0, 1'b0);
    wait_cycles(30);
    reg_read(STATUS, data);
    check(data[5:0] == 6'b000011, $sformatf("STATUS %h after a core reset with no access", data));
  endtask

  // PORT TIMING AROUND A CORE RESET
  function automatic real clearance(realtime moment, realtime edge_time, real period);
    real distance;
    distance = moment - edge_time;
    distance = distance - period * $floor(distance / period);
    return distance < period - distance ? distance : period - distance;
  endfunction

  // Pins change on a core_clk falling edge at least 3 ns from every reg_clk edge, so that each edge
  // count is unambiguous. A release in functional mode also keeps the core's own release edge clear.
  task automatic quiet_edge(bit releasing);
    bit clear;
    do begin
      @(negedge core_clk);
      clear = clearance($realtime, reg_rise_time, REG_PERIOD) >= 3.0;
      if (releasing && !test_mode && clearance(core_rise_time + 2.0 * core_period, reg_rise_time, REG_PERIOD) < 3.0)
        clear = 1'b0;
    end while (!clear);
  endtask

  // start_edge is the reg_clk edge that starts the access while the core runs.
  task automatic raise_request(input logic [15:0] address, output longint start_edge);
    @(posedge reg_clk);
    #1.0;
    request_id++;
    accesses++;
    reg_we = 1'b0;
    reg_addr = address;
    reg_req = 1'b1;
    start_edge = reg_cycle + 2;
  endtask

  task automatic drop_request();
    @(posedge reg_clk);
    #1.0;
    reg_req = 1'b0;
  endtask

  // Returns the reg_clk edge at which reg_ack reached level.
  task automatic await_ack(input bit level, output longint edge_number);
    int waited;
    waited = 0;
    do begin
      @(negedge reg_clk);
      #(REG_HALF - 1.0);
      waited++;
    end while (reg_ack != level && waited < REG_TIMEOUT);
    check(reg_ack == level, $sformatf("reg_ack never went to %0d", level));
    edge_number = reg_cycle;
  endtask

  realtime reset_down_time = 0;

  task automatic core_reset_down();
    quiet_edge(1'b0);
    core_rst_n = 1'b0;
    reset_down_time = $realtime;
    core_reset_flush();
  endtask

  // Returns the reg_clk edge at which the port sees the core leave reset.
  task automatic core_reset_up(output longint wake_edge);
    while ($realtime - reset_down_time < 160.0) @(negedge core_clk);
    quiet_edge(1'b1);
    core_rst_n = 1'b1;
    core_release_edge = cycle;
    add_virtual_servo(cycle);
    if (test_mode) begin
      wake_edge = reg_cycle + 1;
    end else begin
      repeat (2) @(posedge core_clk);
      wake_edge = reg_cycle + 3;
    end
  endtask

  // Exact reg_clk edges at which the port stops and resumes around a core reset. The pins are driven
  // here, with the access server held off.
  task automatic core_reset_port_timing(bit scan_capture);
    longint start_edge;
    longint edge_number;
    longint wake_edge;
    int handshake;

    test_mode = scan_capture;
    lock_port();

    // The handshake time is compared with a reference access, which holds while no core_clk edge comes
    // near the reg_clk edges. At the stated periods the clocks drift by 1 ps per reg_clk cycle.
    while (clearance(reg_rise_time + REG_PERIOD, core_rise_time, core_period) < 0.5) repeat (100) @(posedge reg_clk);
    raise_request(CAPABILITY, start_edge);
    await_ack(1'b1, edge_number);
    handshake = int'(edge_number - start_edge);
    check(reg_rdata == capability_value, $sformatf("CAPABILITY read %h before the core reset", reg_rdata));

    // reg_ack, held high by reg_req, falls a fixed number of edges after core_rst_n
    core_reset_down();
    start_edge = reg_cycle;
    await_ack(1'b0, edge_number);
    check(edge_number == start_edge + 64'(port_stop_edges()),
          $sformatf("test_mode %0d: reg_ack fell %0d reg_clk edges after core_rst_n, expected %0d",
                    scan_capture, edge_number - start_edge, port_stop_edges()));

    // a request raised during the reset starts at the edge where the port sees the core leave reset
    drop_request();
    repeat (2) @(posedge reg_clk);
    raise_request(CAPABILITY, start_edge);
    repeat (2) @(posedge reg_clk);
    core_reset_up(wake_edge);
    await_ack(1'b1, edge_number);
    check(clearance(reg_rise_time, core_rise_time, core_period) > 0.25, "clock phase moved too far to compare handshake times");
    check(edge_number == wake_edge + 64'(handshake) && reg_rdata == capability_value,
          $sformatf("test_mode %0d: read waiting in a core reset acknowledged %0d reg_clk edges after the release edge with %h, expected %0d",
                    scan_capture, edge_number - wake_edge, reg_rdata, handshake));
    drop_request();
    await_ack(1'b0, edge_number);

    // an access started before the reset ends with ABORT at the edge where the port sees the core again
    raise_request(CAPABILITY, start_edge);
    do begin
      @(posedge reg_clk);
      #1.0;
    end while (reg_cycle < start_edge);
    core_reset_down();
    core_reset_up(wake_edge);
    await_ack(1'b1, edge_number);
    check(edge_number == wake_edge && reg_rdata == 32'd0,
          $sformatf("test_mode %0d: access cut by a core reset acknowledged %0d reg_clk edges after the release edge with %h, expected 0 edges and 0",
                    scan_capture, edge_number - wake_edge, reg_rdata));
    drop_request();
    await_ack(1'b0, edge_number);
    register_busy = 1'b0;
    expect_register(STATUS, 32'h3f, 32'h13, "STATUS after an access cut by a core reset");
    expect_register(STATUS, 32'h3f, 32'h03, "STATUS read after ABORT was returned");
    test_mode = 1'b0;
  endtask

  // REQUESTS RAISED AFTER THE PORT SEES THE CORE RESET
  int wait_sweep_steps = 8;

  task automatic raise_access(bit write, logic [15:0] address, logic [31:0] data);
    request_id++;
    accesses++;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
  endtask

  // A request raised late_cycles after the three reg_clk cycles that follow the fall of core_rst_n,
  // with the core held in reset for hold_cycles more, must wait for the port to see the core leave
  // reset and then take as long as an access started at that clock phase while the core runs.
  task automatic sweep_wait_case(bit write, int delay_cycles, int late_cycles, int hold_cycles);
    logic [15:0] address;
    logic [15:0] reference_address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] wake_data;
    logic [31:0] reference_data;
    logic [31:0] status;
    logic [31:0] expected;
    realtime raised;
    realtime released;
    longint wake_edge;
    longint wake_ack;
    longint start_edge;
    longint edge_number;
    int handshake;

    address = write ? SPLIT_BASE + 16'(500 + delay_cycles % 4) : CAPABILITY;
    reference_address = write ? SPLIT_BASE + 16'(504 + delay_cycles % 4) : CAPABILITY;
    old_value = 32'h4000_0000 | 32'(delay_cycles);
    new_value = 32'(300 + delay_cycles);
    expected = write ? 32'd0 : capability_value;
    if (write) reg_write(address, old_value);
    lock_port();
    repeat (delay_cycles) @(posedge core_clk);

    core_reset_down();
    do begin
      @(posedge reg_clk);
      #1.0;
    end while ($realtime - reset_down_time < ACK_RESET_WINDOW + real'(late_cycles) * REG_PERIOD);
    raised = $realtime;
    raise_access(write, address, new_value);
    repeat (hold_cycles) @(posedge reg_clk);
    fork
      core_reset_up(wake_edge);
      begin
        @(posedge core_rst_n);
        released = $realtime;
      end
    join
    await_ack(1'b1, wake_ack);
    wake_data = reg_rdata;
    drop_request();
    await_ack(1'b0, edge_number);

    // The reference access starts at an edge with the wake edge's phase against core_clk, which
    // repeats every reg_clk cycle at 13.333 ns and every fifth at 12.5 ns.
    start_edge = reg_cycle + 3;
    while (clearance(real'(start_edge - wake_edge) * REG_PERIOD, 0.0, core_period) > 0.1) start_edge++;
    do begin
      @(posedge reg_clk);
      #1.0;
    end while (reg_cycle < start_edge - 2);
    raise_access(write, reference_address, new_value + 32'd1);
    await_ack(1'b1, edge_number);
    reference_data = reg_rdata;
    handshake = int'(edge_number - start_edge);
    drop_request();
    await_ack(1'b0, edge_number);
    register_busy = 1'b0;

    $display("reset wait step %0d: %s raised %0.1f ns after core_rst_n fell and %0.1f ns before it rose, acknowledged %0d reg_clk edges after the wake edge, reference %0d",
             delay_cycles, write ? "write" : "read", raised - reset_down_time, released - raised, wake_ack - wake_edge, handshake);
    check(reference_data == expected, $sformatf("reference %s after a core reset returned %h", write ? "write" : "read", reference_data));
    check(wake_ack == wake_edge + 64'(handshake) && wake_data == expected,
          $sformatf("%s raised %0.1f ns after core_rst_n fell: acknowledged %0d reg_clk edges after the release edge with %h, expected %0d edges and %h",
                    write ? "write" : "read", raised - reset_down_time, wake_ack - wake_edge, wake_data, handshake, expected));
    read_status(status);
    check(status[5:0] == 6'b000011, $sformatf("STATUS %h after a %s raised %0.1f ns after core_rst_n fell, expected no ABORT",
                                              status, write ? "write" : "read", raised - reset_down_time));
    if (write) begin
      expect_register(address, '1, new_value, "write raised in a core reset after the window was not performed");
      expect_register(reference_address, '1, new_value + 32'd1, "reference write after a core reset was not performed");
    end
  endtask

  task automatic test_resets();
    power_up();
    reset_disk();
    load_tables(1'b1);
    run_commands();
    servo_follow = 1'b0;
    servo_cylinder_limit = 600;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    servo_period = 120;
    servo_next_edge = cycle + 10;

    core_reset_in_traffic(1'b0);
    ready_mode = READY_RANDOM;
    servo_period = 120;
    servo_next_edge = cycle + 10;
    port_reset_in_traffic();
    ready_mode = READY_RANDOM;
    servo_period = 120;
    servo_next_edge = cycle + 10;
    core_reset_in_traffic(1'b1);
    servo_period = 0;

    // sweeps over the cycles of one access, with the queue idle and HALT set
    save_registers();
    reg_write(CONTROL, 32'd1);
    wait_writable();
    for (int d = 0; d < sweep_steps; d++) begin
      sweep_case(1'b1, 1'b0, 1'b0, d);
      sweep_case(1'b1, 1'b0, 1'b1, d);
    end
    for (int d = 0; d < sweep_steps; d++) sweep_case(1'b0, 1'b1, 1'b1, d);
    for (int d = 0; d < sweep_steps; d += 2) sweep_case(1'b0, 1'b1, 1'b0, d);
    for (int d = 0; d < sweep_steps; d += 2) sweep_case(1'b1, 1'b1, 1'b1, d);
    request_through_reset(1'b0, 1'b1);
    request_through_reset(1'b1, 1'b0);
    request_through_reset(1'b1, 1'b1);
    phantom_check();
    core_reset_port_timing(1'b0);
    for (int d = 0; d < wait_sweep_steps; d++) begin
      sweep_wait_case(1'b0, d, d % 3, 2 * (d % 2));
      sweep_wait_case(1'b1, d, d % 3, 2 * (d % 2));
    end

    // traffic again after all of it
    restore_registers();
    write_registers();
    run_commands();
    ready_mode = READY_HIGH;
    for (int i = 0; i < directed_count / 3; i++) fill_random(20, model.capacity);
    wait_done(60000);
    expect_idle();
  endtask

  // RANKING
  function automatic longint unsigned rank_lba(int cylinder, int sector);
    return 64'(cylinder) * 400 + 64'(sector);
  endfunction

  task automatic ranking_disk();
    clear_tables();
    zone_sectors[0] = 400;
    zone_tracks[0] = 30000;
    zone_cylinder[0] = 0;
    build_bands(1);
    finish_disk(0);
    model.wedges = 400;
  endtask

  task automatic set_tables_now();
    reg_write(CONTROL, 32'd1);
    wait_writable();
    write_registers();
    model.index_bands();
    run_commands();
  endtask

  task automatic hold_blocker(int tag);
    ready_mode = READY_LOW;
    send(32'(tag), rank_lba(29000, 0), 3200, 1'b0);
    wait_shown_first(tag);
    wait_cycles(60);
  endtask

  // Queues the given commands behind a stalled blocker, ranks them on one servo word and checks the order of takes.
  int round_handover = -1;

  task automatic rank_round(int tags[$], int cylinders[$], int sectors[$], int cylinder0, int wedge0);
    int first_take;
    int expected [$];
    int costs [$];
    target_t target;
    segment_t unused[$];
    hold_blocker(30);
    foreach (tags[i]) if (tags[i] != 31) send(32'(tags[i]), rank_lba(cylinders[i], sectors[i]), 1, 1'b0);
    translation_barrier(31);

    // A ranked tag 31 follows its own barrier, with time for one translation.
    foreach (tags[i]) if (tags[i] == 31) begin
      send(31, rank_lba(cylinders[i], sectors[i]), 1, 1'b0);
      wait_cycles(500);
      settle_mark();
    end
    servo_queue.push_back(servo_word(32'(cylinder0), 0, 32'(wedge0)));
    wait_cycles(8 + passes + 20);
    first_take = take_log.size();
    ready_mode = READY_HIGH;
    round_handover = -1;
    fork
      begin
        while (!(active != null && active.tag != 30 && active.started)) wait_cycles(1);
        round_handover = int'(active.shown_edge - previous_last_shown);
      end
    join_none
    wait_done(20000 + 200 * tags.size());
    foreach (tags[i]) begin
      void'(model.translate(48'(rank_lba(cylinders[i], sectors[i])), 16'd1, unused, target));
      costs.push_back(int'(model.access_time(target, 32'(cylinder0), 32'(wedge0))));
      expected.push_back(i);
    end
    expected.sort() with (costs[item] * 64 + tags[item]);
    while (first_take < take_log.size() && take_log[first_take].tag == 30) first_take++;
    // the blocker's handover: the choice was offered long before, so the take is at its last segment's write
    if (first_take < take_log.size()) check(round_handover <= TAKE_TO_WRITE,
        $sformatf("first segment of tag %0d on the port %0d cycles after the blocker's last segment, at most %0d when a choice is offered",
                  take_log[first_take].tag, round_handover, TAKE_TO_WRITE));
    check(take_log.size() == first_take + tags.size(), $sformatf("%0d takes for %0d ranked commands", take_log.size() - first_take, tags.size()));
    foreach (expected[i]) begin
      if (first_take + i >= take_log.size()) break;
      check(take_log[first_take + i].tag == 32'(tags[expected[i]]) && take_log[first_take + i].stamp == 32'(wedge0 % 256),
            $sformatf("take %0d of the round: tag %0d stamp %0d, expected tag %0d (access %0d) stamp %0d", i,
                      take_log[first_take + i].tag, take_log[first_take + i].stamp, tags[expected[i]], costs[expected[i]], wedge0 % 256));
    end
  endtask

  // Blocker stalled, then seg_ready released at a known edge; returns the take edge of the next command.
  longint release_edge = 0;

  task automatic release_and_measure(int tag_after, output longint take_edge);
    int first_take;
    first_take = take_log.size();
    ready_release_edge = release_edge;
    wait_done(20000);
    take_edge = -1;
    for (int i = first_take; i < take_log.size(); i++)
      if (take_log[i].tag == 32'(tag_after)) begin
        take_edge = take_log[i].shown_edge - TAKE_TO_PORT;
        break;
      end
  endtask

  // Tag 0 is offered by the rank at wedge 50. Once it is taken, the rank at wedge 51 must offer
  // tag best, ahead of tag 13 (a later pass) and tag decoy.
  task automatic take_setup(int best, int decoy);
    hold_blocker(5);
    send(0, rank_lba(0, 60), 1, 1'b0);
    send(32'(best), rank_lba(0, 70), 1, 1'b0);
    send(13, rank_lba(0, 75), 1, 1'b0);
    send(32'(decoy), rank_lba(0, 80), 1, 1'b0);
    send(31, rank_lba(5000, 100), 1, 1'b0);
    translation_barrier(9);
    servo_queue.push_back(servo_word(0, 0, 50));
    wait_cycles(60);
  endtask

  int take_offsets [$];

  task automatic take_during_rank();
    longint take_edge;
    longint latency;
    int first_take;
    // no seek near cylinder 0, 4000 wedges beyond cylinder 1000
    model.seek_dist[0] = 0;
    model.seek_base[0] = 0;
    model.seek_slope[0] = 0;
    model.seek_dist[1] = 1000;
    model.seek_base[1] = 4000;
    model.seek_slope[1] = 0;
    for (int k = 2; k < curve_points; k++) begin
      model.seek_dist[k] = 32'(1000 + k);
      model.seek_base[k] = 4000;
      model.seek_slope[k] = 0;
    end
    model.wedges = 400;
    set_tables_now();

    // calibration: the same stall without a servo word near the take
    take_setup(3, 2);
    release_edge = cycle + 20;
    release_and_measure(0, take_edge);
    latency = take_edge - release_edge;
    check(take_edge > 0, "calibration take not seen");

    // Takes before the passes reach the minimum, in the cycle before the first pass, at the
    // first pass, in the middle of the passes and at the publishing edge. Servo words every
    // 10 cycles from the publishing edge on restart every later rank before it ends, so the
    // command taken after tag 0 is the one chosen by the rank at wedge 51.
    take_offsets = '{3, 7, 8, 10, 7 + passes};
    foreach (take_offsets[i]) begin
      longint servo_edge;
      int best;
      int decoy;
      bit placed;
      best = (i % 2 == 0) ? 3 : 2;
      decoy = 5 - best;
      placed = 1'b0;
      for (int attempt = 0; attempt < 3 && !placed; attempt++) begin
        take_setup(best, decoy);
        release_edge = cycle + 40;
        servo_edge = release_edge + latency - 64'(take_offsets[i]);
        servo_at_edge.push_back(servo_edge);
        servo_at_word.push_back(servo_word(0, 0, 51));
        for (int k = 0; k < 4; k++) begin
          servo_at_edge.push_back(servo_edge + 64'(7 + passes + 10 * k));
          servo_at_word.push_back(servo_word(0, 0, 32'(52 + k)));
        end
        first_take = take_log.size();
        release_and_measure(0, take_edge);
        if (take_edge - servo_edge != 64'(take_offsets[i])) begin
          $display("take landed %0d cycles after the servo word, not %0d; placing again", take_edge - servo_edge, take_offsets[i]);
          latency = take_edge - release_edge;
          continue;
        end
        placed = 1'b1;
        check(take_log.size() == first_take + 6, $sformatf("take %0d cycles into a rank: %0d takes, expected 6", take_offsets[i], take_log.size() - first_take));
        if (take_log.size() >= first_take + 3) begin
          check(take_log[first_take + 1].tag == 0 && take_log[first_take + 1].stamp == 50,
                $sformatf("take %0d cycles into a rank: took tag %0d stamp %0d, expected tag 0 stamp 50 from the older rank",
                          take_offsets[i], take_log[first_take + 1].tag, take_log[first_take + 1].stamp));
          check(take_log[first_take + 2].tag == 32'(best) && take_log[first_take + 2].stamp == 51,
                $sformatf("take %0d cycles into a rank: after tag 0 came tag %0d stamp %0d, expected tag %0d stamp 51",
                          take_offsets[i], take_log[first_take + 2].tag, take_log[first_take + 2].stamp, best));
        end
      end
      check(placed, $sformatf("could not place a take %0d cycles after a servo word", take_offsets[i]));
    end
  endtask

  // Takes at every offset around a servo word while commands arrive in every cycle near it.
  task automatic take_offset_sweep();
    longint take_edge;
    longint latency;
    longint servo_edge;
    int wedge;
    linear_seek_curve(100, 3);
    set_tables_now();
    hold_blocker(5);
    send(0, rank_lba(100, 10), 1, 1'b0);
    translation_barrier(9);
    release_edge = cycle + 20;
    release_and_measure(0, take_edge);
    latency = take_edge - release_edge;
    wedge = 100;
    for (int offset = -2; offset <= 11 + passes; offset++) begin
      hold_blocker(5);
      for (int i = 0; i < 3; i++) send(32'(i), rank_lba(random_range(0, 2000), random_range(0, 399)), 1, 1'b0);
      translation_barrier(9);
      wedge++;
      servo_queue.push_back(servo_word(32'(random_range(0, 2000)), 0, 32'(wedge)));
      wait_cycles(60);
      release_edge = cycle + 60;
      servo_edge = release_edge + latency - 64'(offset);
      wedge++;
      servo_at_edge.push_back(servo_edge);
      servo_at_word.push_back(servo_word(32'(random_range(0, 2000)), 0, 32'(wedge)));
      fork
        begin
          wait_until_cycle(servo_edge - 6);
          for (int i = 10; i < 20; i++) send(32'(i), rank_lba(random_range(0, 2000), random_range(0, 399)), 1, 1'b0);
        end
      join_none
      release_and_measure(-1, take_edge);
      wait_done(20000);
    end
  endtask

  task automatic one_segment_stream();
    longint start;
    linear_seek_curve(300, 20);
    set_tables_now();
    ready_mode = READY_HIGH;
    servo_follow = 1'b0;
    servo_cylinder_limit = 3000;
    servo_period = 97;
    servo_next_edge = cycle + 5;
    start = cycle;
    while (cycle - start < 6000) begin
      while (free_tag_count() > 0 && command_queue.size() < 12) begin
        int tag;
        tag = pick_free_tag();
        send(32'(tag), rank_lba(random_range(0, 3000), random_range(0, 399)), 1, 1'b0);
      end
      wait_cycles(3);
    end
    servo_period = 0;
    wait_done(20000);
  endtask

  task automatic test_ranking();
    int tags [$];
    int cylinders [$];
    int sectors [$];
    logic [31:0] data;
    longint unsigned saved_random;   // put back after directed rounds, so the random rounds keep their queues
    power_up();
    ranking_disk();
    // R6 curve: 20 wedges at 10 cylinders, 60 at 100
    model.seek_dist[0] = 0;
    model.seek_base[0] = 0;
    model.seek_slope[0] = 0;
    model.seek_dist[1] = 10;
    model.seek_base[1] = 20;
    model.seek_dist[2] = 100;
    model.seek_base[2] = 60;
    for (int k = 3; k < curve_points; k++) begin
      model.seek_dist[k] = 32'(1000 + k);
      model.seek_base[k] = 4095;
      model.seek_slope[k] = 0;
    end
    load_tables(1'b1);
    run_commands();

    // review case R6: A (tag 3) costs 430, B (tag 7) 200
    tags = '{3, 7};
    cylinders = '{100, 10};
    sectors = '{130, 300};
    rank_round(tags, cylinders, sectors, 0, 100);

    // ties go to the lower tag
    tags = '{21, 6, 13, 2, 17};
    cylinders = '{5, 5, 5, 5, 10};
    sectors = '{250, 250, 250, 250, 250};
    rank_round(tags, cylinders, sectors, 0, 200);

    // close costs above 256 wedges inside passes 0 and 1, in both lane orders, and the
    // cheapest command in a later pass
    saved_random = random_state;
    tags = '{0, 2, 1, 8, 6, 15, 23};
    cylinders = '{0, 1, 2, 3, 4, 5, 0};
    sectors = '{300, 310, 350, 290, 295, 200, 270};
    rank_round(tags, cylinders, sectors, 0, 0);
    random_state = saved_random;

    // seeks longer than one revolution at 128 wedges
    model.wedges = 128;
    model.seek_dist[0] = 0;
    model.seek_base[0] = 0;
    model.seek_slope[0] = 16'd6000;
    for (int k = 1; k < curve_points; k++) begin
      model.seek_dist[k] = 32'(1000 * k);
      model.seek_base[k] = 32'(90 * k);
      model.seek_slope[k] = 32'(5000 + 300 * k);
    end
    set_tables_now();
    tags.delete();
    cylinders.delete();
    sectors.delete();
    for (int i = 0; i < 10; i++) begin
      tags.push_back(i * 3);
      cylinders.push_back(random_range(500, 15000));
      sectors.push_back(random_range(0, 399));
    end
    rank_round(tags, cylinders, sectors, 2000, 77);

    // same curve in every lane, with seeks shorter than the rotational offset, one seek that
    // just misses its sector (tag 4) and seeks of many revolutions (tags 5, 11, 14)
    saved_random = random_state;
    tags = '{2, 8, 20, 26, 0, 7, 9, 4, 14, 5, 11};
    cylinders = '{2003, 1990, 2050, 2100, 2000, 2001, 2004, 2090, 25000, 12000, 3000};
    sectors = '{300, 390, 100, 200, 280, 350, 50, 260, 0, 150, 100};
    rank_round(tags, cylinders, sectors, 2000, 77);
    random_state = saved_random;

    // random curves, queues and positions
    for (int round = 0; round < random_rounds; round++) begin
      model.wedges = 32'(random_range(128, 512));
      random_seek_curve(3000);
      set_tables_now();
      tags.delete();
      cylinders.delete();
      sectors.delete();
      for (int t = 0; t < 29; t++) if (chance(40)) begin
        tags.push_back(t);
        cylinders.push_back(random_range(0, 29000));
        sectors.push_back(random_range(0, 399));
      end
      rank_round(tags, cylinders, sectors, random_range(0, 29000), random_range(0, int'(model.wedges) - 1));
    end

    // full queue: 31 ranked commands and the blocker, then a 33rd command
    model.wedges = 400;
    linear_seek_curve(500, 9);
    set_tables_now();
    tags.delete();
    cylinders.delete();
    sectors.delete();
    for (int t = 0; t < tag_total; t++) if (t != 30) begin
      tags.push_back(t);
      cylinders.push_back(random_range(0, 20000));
      sectors.push_back(random_range(0, 399));
    end
    fork
      rank_round(tags, cylinders, sectors, 4000, 310);
      begin
        while (tag_state[31] != TAG_BUSY || command_queue.size() > 0 || cmd_valid) wait_cycles(1);
        wait_cycles(100);
        check(busy_tags() == 32, "full queue not reached");
        reg_read(TAGS_IN_USE, data);
        check(data == '1, $sformatf("TAGS_IN_USE %h with every tag in use", data));
        reg_read(STATUS, data);
        check(data[29:24] == 6'd32, $sformatf("QUEUE_COUNT %0d with every tag in use", data[29:24]));
        clear_status(32'h4);
        send(12, rank_lba(3, 3), 1, 1'b0);
        wait_cycles(30);
        reg_read(STATUS, data);
        check(data[STATUS_CMD_ERROR] && int'(data[10:8]) == REFUSE_TAG && data[20:16] == 5'd12, $sformatf("33rd command: STATUS %h", data));
      end
    join

    take_during_rank();
    take_offset_sweep();
    one_segment_stream();
    expect_idle();
    reg_read(RANK_TIME, data);
    check(int'(data[7:0]) == 8 + passes, $sformatf("RANK_TIME %0d, expected %0d", data[7:0], 8 + passes));
    reg_write(RANK_TIME, 32'd0);
    expect_register(RANK_TIME, 32'hff, 32'd0, "RANK_TIME after a write");
    for (int o = 0; o < 40; o++)
      if (offset_takes[o] > 0) $display("offset %0d: takes %0d stale %0d", o, offset_takes[o], offset_stale[o]);
    for (int o = 0; o <= 11 + passes; o++)
      check(offset_takes[o] > 0, $sformatf("ranking run saw no take %0d cycles after a servo word", o));
  endtask

  // SEGMENTS
  task automatic run_directed(longint unsigned lba, int count);
    send(32'(pick_free_tag()), lba, 32'(count), chance(50));
    wait_done(20000);
  endtask

  task automatic expect_pieces(longint unsigned lba, int count, int pieces[$]);
    segment_t segments[$];
    target_t target;
    void'(model.translate(48'(lba), 16'(count), segments, target));
    check(segments.size() * 2 == pieces.size(), $sformatf("model cut lba %0d count %0d into %0d segments", lba, count, segments.size()));
    foreach (segments[i]) if (2 * i + 1 < pieces.size())
      check(segments[i].sector == 32'(pieces[2 * i]) && segments[i].length == 32'(pieces[2 * i + 1]),
            $sformatf("model segment %0d of lba %0d: sector %0d length %0d", i, lba, segments[i].sector, segments[i].length));
    run_directed(lba, count);
  endtask

  task automatic test_segments();
    int pieces [$];
    int splits [$];
    power_up();
    ready_mode = READY_HIGH;

    // R13: slips at 1000 and 1001 put block 1000 on sector 1002
    clear_tables();
    zone_sectors[0] = 1000;
    zone_tracks[0] = 8;
    zone_cylinder[0] = 40;
    build_bands(1);
    add_slip(1000, 2);
    finish_disk(0);
    linear_seek_curve(10, 1);
    load_tables(1'b1);
    run_commands();
    pieces = '{2, 1};
    expect_pieces(1000, 1, pieces);
    pieces = '{998, 2, 2, 2};
    expect_pieces(998, 4, pieces);

    // R8, R12: slip inside an extent, slip on a track's last sector, extent end on a split point
    clear_tables();
    build_bands(1);
    add_slip(103, 1);
    add_slip(999, 1);
    add_slip(1049, 1);
    splits = '{50, 500};
    set_splits(0, splits);
    finish_disk(0);
    load_tables(1'b0);
    run_commands();
    pieces = '{100, 3, 104, 5};
    expect_pieces(100, 8, pieces);
    pieces = '{995, 4, 0, 6};
    expect_pieces(994, 10, pieces);
    pieces = '{490, 10};
    expect_pieces(489, 10, pieces);
    pieces = '{490, 10, 500, 1};
    expect_pieces(489, 11, pieces);
    pieces = '{500, 1};
    expect_pieces(499, 1, pieces);
    // split right after a slipped sector (1049 slipped, split at 1050)
    pieces = '{40, 9, 50, 20};
    expect_pieces(logical_of(1040), 29, pieces);

    // a 100-sector track: sector 90 for 20 blocks with sector 95 slipped
    clear_tables();
    zone_sectors[0] = 100;
    zone_tracks[0] = 6;
    zone_cylinder[0] = 7;
    build_bands(1);
    add_slip(295, 1);
    finish_disk(0);
    load_tables(1'b0);
    run_commands();
    pieces = '{90, 5, 96, 4, 0, 11};
    expect_pieces(290, 20, pieces);

    // extents over several bands and tracks, slips at splits and track ends, dense splits
    clear_tables();
    for (int z = 0; z < 4; z++) begin
      zone_sectors[z] = 40 + 20 * z;
      zone_tracks[z] = 3;
      zone_cylinder[z] = 100 * z;
    end
    splits = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16};
    set_splits(0, splits);
    splits = '{10, 20, 21, 30, 45};
    set_splits(1, splits);
    splits = '{};
    set_splits(2, splits);
    splits = '{5, 6, 50, 99};
    set_splits(3, splits);
    build_bands(32);
    clean_track_zero = 1'b0;
    random_slips(3, 3, 1'b0, 400);
    finish_disk(0);
    load_tables(1'b0);
    run_commands();
    for (int i = 0; i < directed_count; i++) begin
      int count;
      count = chance(30) ? random_range(200, 700) : random_range(1, 120);
      run_directed(random64() % (model.capacity - 64'(count)), count);
    end
    // the same with seg_ready toggling
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    for (int i = 0; i < directed_count / 2; i++) fill_random(40, model.capacity);
    wait_done(60000);
    ready_mode = READY_HIGH;

    // the longest segment: a whole 4095-sector track, and the shortest tracks
    clear_tables();
    zone_sectors[0] = 4095;
    zone_tracks[0] = 3;
    zone_cylinder[0] = 1000000;
    zone_sectors[1] = 16;
    zone_tracks[1] = 20;
    zone_cylinder[1] = 2000;
    splits = '{};
    set_splits(0, splits);
    splits = '{8};
    set_splits(1, splits);
    build_bands(9);
    finish_disk(0);
    load_tables(1'b0);
    run_commands();
    pieces = '{0, 4095, 0, 4095};
    expect_pieces(0, 8190, pieces);
    run_directed(8 * 3 * 4095 + 5, 200);
    // the last band beyond its written tracks, across the zone's last split point and on over track ends
    clear_tables();
    for (int z = 0; z < 5; z++) begin
      zone_sectors[z] = z == 4 ? 142 : 60;
      zone_tracks[z] = 2;
      zone_cylinder[z] = 2000 * z + 1140;
    end
    for (int z = 0; z < 4; z++) set_splits(z, '{});
    splits = '{20, 26, 50, 70, 87, 91, 112, 123, 129, 136};
    set_splits(4, splits);
    build_bands(36);
    add_slip(100, 2);
    add_slip(700, 1);
    finish_disk(6000);
    load_tables(1'b0);
    run_commands();
    begin
      longint unsigned first;
      segment_t segments[$];
      target_t target;
      first = logical_of(band_start_of(35) + 5 * 142 + 133);
      void'(model.translate(48'(first), 16'd400, segments, target));
      check(segments.size() > 4 && segments[1].sector == 136 && segments[1].length == 6 && segments[2].sector == 0,
            "model: last band case not cut at the track end");
      run_directed(first, 400);
      run_directed(logical_of(band_start_of(35) + 3 * 142), 300);
    end

    // a full slip list, with commands past its last entry
    for (int entries = table_words; entries >= table_words; entries--) begin
      clear_tables();
      zone_sectors[0] = 100;
      zone_tracks[0] = 30;
      zone_cylinder[0] = 300;
      build_bands(1);
      for (int k = 0; k < entries; k++) add_slip(64'(5 * k + 2), 1);
      splits = '{40};
      set_splits(0, splits);
      finish_disk(0);
      load_tables(1'b0);
      run_commands();
      pieces = '{50, 50, 0, 40, 40, 30};
      expect_pieces(logical_of(2850), 120, pieces);
      pieces = '{60, 40, 0, 40, 40, 60, 0, 10};
      expect_pieces(logical_of(2760), 150, pieces);
    end
    check(commands_completed >= 60, $sformatf("only %0d commands completed", commands_completed));
    expect_idle();
  endtask

  // CORNERS
  task automatic corner_disk();
    ranking_disk();
    for (int i = 0; i < 38; i++) add_slip(64'(29500 * 400 + 10 * i + 6), 2);
    finish_disk(0);
    model.wedges = 128;
    // a seek of 1 wedge per cylinder past 100, then long flat steps near 28 revolutions
    model.seek_dist[0] = 0;
    model.seek_base[0] = 0;
    model.seek_slope[0] = 0;
    model.seek_dist[1] = 100;
    model.seek_base[1] = 20;
    model.seek_slope[1] = 65535;
    model.seek_dist[2] = 1000;
    model.seek_base[2] = 3579;
    model.seek_slope[2] = 0;
    model.seek_dist[3] = 2000;
    model.seek_base[3] = 3608;
    model.seek_slope[3] = 0;
    for (int k = 4; k < curve_points; k++) begin
      model.seek_dist[k] = 32'(3000 + k);
      model.seek_base[k] = 4000;
      model.seek_slope[k] = 0;
    end
  endtask

  task automatic test_corners();
    int tags [$];
    int cylinders [$];
    int sectors [$];
    logic [31:0] status;
    power_up();

    // every seek-curve word read twice after writes elsewhere
    for (int k = 0; k < 2 * curve_points; k++) reg_write(SEEK_BASE + 16'(k), 32'h0123_0456 + 32'(k * 32'h0001_0011));
    reg_write(CONTROL, 32'd1);
    reg_write(CAPACITY, 32'h5a5a_5a5a);
    for (int k = 0; k < 2 * curve_points; k++) begin
      logic [31:0] mask;
      mask = k % 2 == 0 ? 32'hfffff : 32'hffff_0fff;
      expect_register(SEEK_BASE + 16'(k), mask, 32'h0123_0456 + 32'(k * 32'h0001_0011), "seek-curve word, first read");
      expect_register(SEEK_BASE + 16'(k), mask, 32'h0123_0456 + 32'(k * 32'h0001_0011), "seek-curve word, second read");
    end

    corner_disk();
    load_tables(1'b1);
    run_commands();
    ready_mode = READY_HIGH;

    // EMPTY stays 0 while a command is in the buffer or the translator
    for (int delay = 0; delay < 4; delay++) begin
      int tag;
      tag = pick_free_tag();
      send(32'(tag), rank_lba(100 + delay, 7), 2, 1'b0);
      while (command_queue.size() > 0 || cmd_valid) wait_cycles(1);
      wait_cycles(delay);
      read_status(status);
      if (tag_state[tag] == TAG_BUSY) check(!status[STATUS_EMPTY], $sformatf("STATUS %h shows EMPTY while tag %0d is in use", status, tag));
      wait_done(5000);
    end

    // test mode with the resets high: the block runs as in functional mode
    test_mode = 1'b1;
    expect_register(CONTROL, 32'h1, 32'h0, "CONTROL in test mode");
    expect_register(WEDGES, 32'h3ff, 32'd128, "WEDGES in test mode");
    send(32'(pick_free_tag()), rank_lba(300, 40), 30, 1'b1);
    wait_done(5000);
    test_mode = 1'b0;

    // many slip runs on one track with the port stalled, so the slip stream is far ahead of the cuts
    begin
      int tag;
      tag = pick_free_tag();
      ready_mode = READY_LOW;
      send(32'(tag), logical_of(64'(29500 * 400)), 300, 1'b0);
      wait_shown_first(tag);
      wait_cycles(150);
    end
    ready_mode = READY_HIGH;
    wait_done(5000);

    // Every lane gets a seek that ends exactly as its sector arrives, then long seeks near 28 revolutions
    for (int lane = 0; lane < lanes; lane++) begin
      tags.push_back(lane);
      sectors.push_back(25 * (3 + lane));
      cylinders.push_back(81 + 24 + 8 * lane);
    end
    tags.push_back(lanes + 2);
    cylinders.push_back(0);
    sectors.push_back(375);
    tags.push_back(2 * lanes + 2);
    cylinders.push_back(1500);
    sectors.push_back(175);
    tags.push_back(2 * lanes + 3);
    cylinders.push_back(2000);
    sectors.push_back(25);
    tags.push_back(2 * lanes + 4);
    cylinders.push_back(1000);
    sectors.push_back(150);
    rank_round(tags, cylinders, sectors, 0, 0);
    expect_idle();

    // test mode: the port sees the core reset straight from the pin
    core_reset_port_timing(1'b1);
  endtask

  // TABLES, REFUSALS AND REGISTERS
  task automatic refusal(logic [71:0] word, int code);
    logic [31:0] status;
    int earlier;
    earlier = commands_refused[code];
    clear_status(32'h4);
    command_queue.push_back(word);
    wait_cycles(4);
    for (int i = 0; i < 100; i++) begin
      read_status(status);
      if (status[STATUS_CMD_ERROR]) break;
      wait_cycles(20);
    end
    check(commands_refused[code] == earlier + 1, $sformatf("bench did not predict refusal code %0d", code));
    check(status[STATUS_CMD_ERROR] && int'(status[10:8]) == code && status[20:16] == word[4:0],
          $sformatf("refusal code %0d of tag %0d: STATUS %h", code, word[4:0], status));
    if (code >= REFUSE_RANGE) poll_tags();
    clear_status(32'h4);
    read_status(status);
    check(!status[STATUS_CMD_ERROR] && int'(status[10:8]) == code, $sformatf("STATUS %h after clearing CMD_ERROR", status));
  endtask

  task automatic test_tables_errors();
    logic [31:0] data;
    logic [71:0] word;
    int splits [$];
    int holder_tag;
    logic [15:0] unmapped [11] = '{16'h0008, 16'h003f, 16'h0060, 16'h0100, 16'h0fff, 16'h1200, 16'h2400, 16'h3200, 16'h4000, 16'h8004, 16'hffff};
    power_up();

    // reset values and the register map
    expect_register(CONTROL, '1, 32'h1, "CONTROL reset");
    expect_register(STATUS, '1, 32'h3, "STATUS reset");
    expect_register(RANK_TIME, '1, 32'h0, "RANK_TIME reset");
    expect_register(WEDGES, '1, 32'd400, "WEDGES reset");
    expect_register(CAPACITY, '1, 32'd0, "CAPACITY reset");
    expect_register(SLIP_COUNT, '1, 32'd0, "SLIP_COUNT reset");
    expect_register(TAGS_IN_USE, '1, 32'd0, "TAGS_IN_USE reset");
    for (int k = 0; k < tag_total; k++) expect_register(SEEK_BASE + 16'(k), '1, 32'd0, "seek curve reset");
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hffff_ffff);
      expect_register(unmapped[i], '1, 32'h0, "unmapped address");
    end
    expect_register(CONTROL, '1, 32'h1, "CONTROL after unmapped writes");
    expect_register(WEDGES, '1, 32'd400, "WEDGES after unmapped writes");
    expect_register(STATUS, '1, 32'h3, "STATUS after unmapped writes");

    reg_write(CAPABILITY, 32'h0);
    expect_register(CAPABILITY, '1, capability_value, "CAPABILITY after a write");
    reg_write(TAGS_IN_USE, '1);
    expect_register(TAGS_IN_USE, '1, 32'h0, "TAGS_IN_USE after a write");
    reg_write(WEDGES, 32'd317);
    expect_register(WEDGES, 32'h3ff, 32'd317, "WEDGES read-back");
    reg_write(CAPACITY, 32'hdead_beef);
    expect_register(CAPACITY, '1, 32'hdead_beef, "CAPACITY read-back");
    reg_write(SLIP_COUNT, 32'd512);
    expect_register(SLIP_COUNT, 32'h3ff, 32'd512, "SLIP_COUNT read-back");
    for (int k = 0; k < curve_points; k++) begin
      reg_write(SEEK_BASE + 16'(2 * k), 32'(random64()));
      reg_write(SEEK_BASE + 16'(2 * k + 1), 32'(random64()));
    end
    for (int k = 0; k < curve_points; k++) begin
      logic [31:0] distance;
      logic [31:0] timing;
      distance = 32'(random64());
      timing = 32'(random64());
      reg_write(SEEK_BASE + 16'(2 * k), distance);
      reg_write(SEEK_BASE + 16'(2 * k + 1), timing);
      expect_register(SEEK_BASE + 16'(2 * k), 32'hfffff, distance, "SEEK_DIST read-back");
      expect_register(SEEK_BASE + 16'(2 * k + 1), 32'hffff_0fff, timing, "SEEK_TIME read-back");
    end
    for (int i = 0; i < window_words; i++) begin
      logic [15:0] address;
      logic [31:0] value;
      case (i % 3)
        0: address = ZONE_BASE + 16'(random_below(512));
        1: address = SLIP_BASE + 16'(random_below(1024));
        default: address = SPLIT_BASE + 16'(random_below(512));
      endcase
      value = 32'(random64());
      reg_write(address, value);
      expect_register(address, '1, value, "memory window read-back");
    end
    reg_write(CONTROL, 32'd0);
    expect_register(CONTROL, '1, 32'h0, "CONTROL read-back");
    expect_register(STATUS, 32'h3, 32'h1, "STATUS with HALT clear: EMPTY without WRITABLE");
    reg_write(CONTROL, 32'd1);

    // working tables: eight small bands, then a last band whose tracks run past 65,535
    clear_tables();
    for (int z = 0; z < 2; z++) begin
      zone_sectors[z] = 32;
      zone_tracks[z] = 1;
      zone_cylinder[z] = 10 * z;
    end
    build_bands(9);
    model.zone[tsg_model::zone_index(9)] = zone_entry(disk_sectors, 5000, 16);
    band_total = 10;
    splits = '{16};
    set_splits(0, splits);
    splits = '{8};
    set_splits(1, splits);
    add_slip(40, 1);
    finish_disk(64'(16) * 65600);
    linear_seek_curve(100, 2);
    load_tables(1'b1);
    run_commands();
    ready_mode = READY_HIGH;

    // every refusal code, and the order of the checks
    word = command_word(4, 0, 3, 0);
    word[70] = ~word[70];
    refusal(word, REFUSE_PARITY);
    word = command_word(4, 0, 3, 0);
    word[71] = ~word[71];
    refusal(word, REFUSE_PARITY);
    expect_register(TAGS_IN_USE, '1, 32'h0, "tag marked after a PARITY refusal");
    refusal(command_word(6, 0, 0, 0), REFUSE_COUNT);
    refusal(command_word(7, model.capacity, 1, 0), REFUSE_RANGE);
    refusal(command_word(7, model.capacity - 9, 10, 1), REFUSE_RANGE);
    refusal(command_word(7, 48'h8000_0000_0000, 1, 1), REFUSE_RANGE);
    refusal(command_word(8, 0, 9 * 32, 0), REFUSE_EXTENTS);
    refusal(command_word(8, 0, 0, 0), REFUSE_COUNT);
    refusal(command_word(9, 9 * 32 - 1 + 65536 * 16, 4, 0), REFUSE_TRACK);
    refusal(command_word(10, 5, 9 * 32, 0), REFUSE_EXTENTS);
    wait_cycles(200);
    poll_tags();
    expect_register(TAGS_IN_USE, '1, 32'h0, "tags still in use after their refusals");
    // order: RANGE ahead of EXTENTS, COUNT ahead of RANGE
    refusal(command_word(11, model.capacity - 20, 9 * 32, 0), REFUSE_RANGE);
    refusal(command_word(11, 48'hffff_ffff_ffff, 0, 0), REFUSE_COUNT);
    // edges that pass: eight extents, the last block of the disk, a track 65,535 extent running onto track 65,536
    send(12, 0, 8 * 32 - 1, 0);
    send(13, model.capacity - 3, 3, 1);
    send(14, 9 * 32 - 1 + 65535 * 16 + 10, 20, 0);
    wait_done(20000);

    // TAG: holder stalled on the port, then the same tag again
    ready_mode = READY_LOW;
    holder_tag = 20;
    send(32'(holder_tag), 100, 40, 1);
    wait_shown_first(holder_tag);
    word = command_word(32'(holder_tag), 0, 1, 0);
    refusal(word, REFUSE_TAG);
    word = command_word(32'(holder_tag), 0, 0, 0);
    refusal(word, REFUSE_TAG);
    word = command_word(32'(holder_tag), 0, 1, 0);
    word[70] = ~word[70];
    refusal(word, REFUSE_PARITY);

    // R11: table writes with commands in use are refused and the queued command keeps the old tables
    send(21, 30, 60, 0);
    wait_cycles(300);
    reg_write(CONTROL, 32'd1);
    clear_status(32'h8);
    reg_write(SLIP_BASE, 32'd35);
    reg_write(SLIP_COUNT, 32'd2);
    reg_write(ZONE_BASE, 32'd3);
    reg_write(SPLIT_BASE, 32'd5);
    reg_write(WEDGES, 32'd200);
    reg_write(SEEK_BASE, 32'd7);
    read_status(data);
    check(data[STATUS_REFUSED] && !data[STATUS_WRITABLE] && !data[STATUS_EMPTY], $sformatf("STATUS %h after table writes with commands in use", data));
    expect_register(SLIP_COUNT, 32'h3ff, 32'd1, "SLIP_COUNT written while not WRITABLE");
    expect_register(WEDGES, 32'h3ff, 32'd400, "WEDGES written while not WRITABLE");
    clear_status(32'h8);
    expect_register(ZONE_BASE, '1, 32'h0, "memory read while not WRITABLE");
    expect_register(STATUS, 32'h8, 32'h8, "REFUSED after a memory read while not WRITABLE");
    clear_status(32'h8);
    expect_register(STATUS, 32'h8, 32'h0, "REFUSED cleared by writing 1");
    ready_mode = READY_HIGH;
    wait_done(20000);
    halt_known = 1'b1;
    wait_writable();
    expect_register(SLIP_BASE, '1, loaded_slip[0][31:0], "slip word after a refused write");
    expect_register(ZONE_BASE, '1, loaded_zone[0][31:0], "zone word after a refused write");
    expect_register(SPLIT_BASE, '1, loaded_split[0], "split word after a refused write");
    reg_write(CONTROL, 32'd0);

    // exact tag reuse: at the last segment's edge refused, one edge later accepted
    for (int offset = 0; offset < reuse_cases; offset++) begin
      int earlier;
      earlier = commands_accepted;
      send(25, 200, 40, 0);
      wait_cycles(5);
      reuse_word = command_word(25, 300, 5, 1);
      reuse_offset = offset;
      reuse_state = 0;
      reuse_tag = 25;
      for (int i = 0; i < 4000 && reuse_tag >= 0; i++) wait_cycles(1);
      check(reuse_tag < 0, "tag reuse case never reached its last segment");
      ready_mode = READY_HIGH;
      wait_done(20000);
      if (offset == 0) check(commands_accepted == earlier + 1 && last_refused_code == REFUSE_TAG, "command at its tag's last segment edge was not refused");
      else check(commands_accepted == earlier + 2, "command one edge after its tag's last segment was not accepted");
    end

    // W1C and HALT behaviour
    reg_write(STATUS, 32'hffff_ffff);
    expect_register(STATUS, 32'h3f, 32'h1, "STATUS after writing ones");
    reg_write(CONTROL, 32'd1);
    send(26, 10, 4, 0);
    wait_cycles(200);
    check(commands_accepted > 0 && tag_state[26] == TAG_FREE && cmd_valid, "command accepted while HALT was set");
    expect_register(STATUS, 32'h3, 32'h3, "STATUS with HALT set and the queue empty");
    reg_write(CONTROL, 32'd0);
    wait_done(20000);
    expect_idle();
  endtask

  // RUN CONTROL
  initial begin
    tag_total = 32;
    curve_points = 16;
    zone_words = 256;
    table_words = 512;
    sweep_steps = 34;
    directed_count = 30;
    random_rounds = 3;
    window_words = 24;
    reuse_cases = 2;
    model = new();
    for (int t = 0; t < tag_total; t++) begin
      holder[t] = null;
      tag_state[t] = TAG_FREE;
      tag_changes[t] = 0;
    end
    for (int c = 0; c < 7; c++) commands_refused[c] = 0;
    for (int i = 0; i < 512; i++) begin
      split_written[i] = 1'b0;
      slip_written[i] = 1'b0;
    end
    for (int o = 0; o < 64; o++) begin
      handover_gaps[o] = 0;
      offset_takes[o] = 0;
      offset_stale[o] = 0;
    end
    active = null;
    track_command = null;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h1000_0000_01b3);
    void'(random64());

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "resets": test_resets();
      "ranking": test_ranking();
      "segments": test_segments();
      "tables_errors": test_tables_errors();
      "corners": test_corners();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    for (int o = 0; o < 64; o++) if (handover_gaps[o] > 0) $display("handover gap %0d cycles: %0d", o, handover_gaps[o]);
    $display("%s: %0d checks, %0d segments, %0d commands accepted, %0d completed, %0d takes (%0d timed exactly), %0d order comparisons, %0d register accesses, %0d cycles",
             test_name, checks, segments_checked, commands_accepted, commands_completed, takes_checked, exact_takes, order_checks, accesses, cycle);
    if (checks < 50 || segments_checked == 0) fail("the run checked too little");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d mismatches", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(5.0e6);
    fail("watchdog: the run did not finish within 5 ms of simulated time");
    dump_pending();
    $display("BENCH FAIL: watchdog");
    $finish;
  end
