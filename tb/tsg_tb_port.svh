  // RESULTS
  int     errors = 0;
  int     checks = 0;
  int     printed_errors = 0;
  string  test_name = "";
  int     seed = 1;

  function automatic void fail(string message);
    errors++;
    if (errors == 1000) begin
      $display("BENCH FAIL: stopped after 1000 mismatches");
      $finish;
    end
    if (printed_errors < 200) $display("MISMATCH at %0t ns, cycle %0d: %s", $realtime, cycle, message);
    if (printed_errors == 200) $display("further mismatches are counted only");
    printed_errors++;
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) fail(message);
  endfunction

  // LOOP COUNTS
  // Loops around timed or long code take their counts from variables, so that the simulator does not unroll them.
  int tag_total = 32;
  int curve_points = 16;
  int zone_words = 256;
  int table_words = 512;
  int sweep_steps = 40;
  int directed_count = 60;
  int random_rounds = 5;
  int window_words = 24;
  int reuse_cases = 2;

  // RANDOM NUMBERS
  // An own generator keeps every run repeatable whatever the simulator's seed.
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic longint unsigned random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0) return 0;
    return 32'(random64() % 64'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random_below(32'(high - low + 1)));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < 32'(percent);
  endfunction

  // SHARED STATE
  localparam int TAKE_TO_PORT = 25;   // take edge to the first segment on the port
  localparam int TAKE_TO_WRITE = 24;  // take edge to its write into the output FIFO
  localparam int TAG_FREE = 0;
  localparam int TAG_BUSY = 1;
  localparam int TAG_REFUSING = 2;

  tsg_model      model;
  longint        cycle = 0;
  int            lanes = 8;
  int            passes = 4;

  command_record holder [32];
  int            tag_state [32];
  int unsigned   tag_changes [32];
  command_record active;
  command_record accepted_list [$];
  int unsigned   order_counter = 0;
  servo_t        servo_history [$];
  take_t         take_history [$];
  settle_t       settle_marks [$];
  take_log_t     take_log [$];

  int            commands_sent = 0;
  int            commands_accepted = 0;
  int            commands_refused [7];
  int            commands_completed = 0;
  int            segments_checked = 0;
  int            takes_checked = 0;
  int            order_checks = 0;
  int            last_refused_code = 0;
  int            last_refused_tag = 0;

  // core reset bookkeeping
  longint        core_release_edge = -100;
  bit            halt_known = 1'b0;

  // port word on seg_data
  bit            seg_shown = 1'b0;
  logic [63:0]   seg_shown_data = '0;
  longint        seg_shown_edge = 0;
  int            shown_ready_run = 0;
  int            ready_run = 0;

  // rerank measurement
  int            offset_takes [64];
  int            offset_stale [64];
  int            stale_offset_max = -1;
  int            exact_takes = 0;
  int            handover_gaps [64];
  longint        last_segment_shown = -1;
  longint        previous_last_shown = -1;   // last segment of the command before the current one

  // track timing
  command_record track_command;
  int unsigned   track_cylinder = 0;
  int unsigned   track_head = 0;
  longint        track_first_edge = 0;
  longint        track_last_edge = 0;
  int            track_count = 0;
  bit            track_ready = 1'b0;
  bit            track_exempt = 1'b0;
  longint        track_segments = 0;
  longint        track_cycles = 0;
  int            track_gaps = 0;
  int            tracks_timed = 0;
  string         track_detail = "";

  // DRIVER SETTINGS
  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;

  logic [71:0]   command_queue [$];
  int            command_gap_percent = 0;
  bit            command_taken = 1'b0;
  int            ready_mode = READY_LOW;
  int            ready_percent = 50;
  longint        ready_release_edge = -1;
  int            servo_period = 0;
  longint        servo_next_edge = 0;
  bit            servo_follow = 1'b1;
  int            servo_cylinder_limit = 0;
  int unsigned   servo_wedge = 0;
  int unsigned   servo_last_cylinder = 0;
  logic [31:0]   servo_queue [$];
  longint        servo_at_edge [$];
  logic [31:0]   servo_at_word [$];
  bit            servo_in_reset = 1'b0;

  // exact tag reuse: hold the last segment of reuse_tag and send reuse_word at its transfer edge plus reuse_offset
  int            reuse_tag = -1;
  int            reuse_offset = 0;
  logic [71:0]   reuse_word = '0;
  int            reuse_state = 0;

  // COMMAND INTAKE
  function automatic void tag_set(int unsigned tag, int state);
    tag_state[tag] = state;
    tag_changes[tag]++;
  endfunction

  function automatic void on_command(longint edge_number);
    command_record record;
    int code;
    record = new();
    record.order = order_counter++;
    record.tag = 32'(cmd_data[4:0]);
    record.lba = cmd_data[52:5];
    record.count = 32'(cmd_data[68:53]);
    record.write = cmd_data[69];
    record.transfer_edge = edge_number;
    record.next = 0;
    commands_sent++;

    if (!command_parity_ok(cmd_data)) code = REFUSE_PARITY;
    else if (tag_state[record.tag] == TAG_REFUSING) begin
      fail($sformatf("bench sent tag %0d while its refusal was not yet seen", record.tag));
      code = REFUSE_TAG;
    end
    else if (tag_state[record.tag] == TAG_BUSY) code = REFUSE_TAG;
    else if (record.count == 0) code = REFUSE_COUNT;
    else code = model.translate(record.lba, 16'(record.count), record.segments, record.target);
    record.code = code;

    if (code == REFUSE_NONE) begin
      holder[record.tag] = record;
      tag_set(record.tag, TAG_BUSY);
      accepted_list.push_back(record);
      commands_accepted++;
    end else begin
      commands_refused[code]++;
      last_refused_code = code;
      last_refused_tag = int'(record.tag);
      if (code >= REFUSE_RANGE) tag_set(record.tag, TAG_REFUSING);
    end
  endfunction

  // SERVO WORDS
  function automatic void on_servo(longint edge_number, logic [31:0] word);
    servo_t entry;
    entry.edge_number = edge_number;
    entry.cylinder = 32'(word[31:12]);
    entry.head = 32'(word[11:9]);
    entry.wedge = 32'(word[8:0]);
    entry.virtual_word = 1'b0;
    servo_history.push_back(entry);
    if (servo_history.size() > 700) void'(servo_history.pop_front());
  endfunction

  function automatic void add_virtual_servo(longint edge_number);
    servo_t entry;
    entry.edge_number = edge_number;
    entry.cylinder = 0;
    entry.head = 0;
    entry.wedge = 0;
    entry.virtual_word = 1'b1;
    servo_history.push_back(entry);
  endfunction

  // The servo word whose rank could have chosen a command taken at or before latest_take.
  function automatic int resolve_stamp(int unsigned stamp, longint latest_take);
    for (int i = servo_history.size() - 1; i >= 0; i--) begin
      if (servo_history[i].wedge[7:0] != stamp[7:0]) continue;
      if (servo_history[i].virtual_word) return i;
      if (servo_history[i].edge_number + 64'(8 + passes) <= latest_take) return i;
    end
    return -1;
  endfunction

  // Every command below the returned order was surely in the queue when a rank after edge_number began.
  function automatic int unsigned settled_order(longint edge_number);
    int unsigned limit;
    limit = 0;
    for (int i = take_history.size() - 1; i >= 0; i--)
      if (take_history[i].shown_edge - TAKE_TO_PORT <= edge_number) begin
        limit = take_history[i].order_max + 1;
        break;
      end
    foreach (settle_marks[i])
      if (settle_marks[i].edge_number <= edge_number && settle_marks[i].order_limit > limit)
        limit = settle_marks[i].order_limit;
    return limit;
  endfunction

  function automatic void settle_mark();
    settle_t mark;
    mark.edge_number = cycle;
    mark.order_limit = order_counter;
    settle_marks.push_back(mark);
  endfunction

  // TAKES
  function automatic void check_take(command_record record, int unsigned stamp);
    longint latest_take;
    int     ranked_by;
    int     latest_servo;
    int unsigned limit;
    int unsigned cost;
    servo_t position;
    take_t  entry;
    take_log_t log_entry;

    takes_checked++;
    latest_take = record.shown_edge - TAKE_TO_PORT;
    ranked_by = resolve_stamp(stamp, latest_take);
    check(ranked_by >= 0, $sformatf("tag %0d first segment stamp %0d matches no servo word that could have ranked it", record.tag, stamp));

    // exact take edge when seg_ready was high long enough to empty the output FIFO
    if (shown_ready_run >= TAKE_TO_PORT && ranked_by >= 0) begin
      latest_servo = -1;
      for (int i = servo_history.size() - 1; i >= 0; i--)
        if (!servo_history[i].virtual_word && servo_history[i].edge_number <= latest_take) begin
          latest_servo = i;
          break;
        end
      exact_takes++;
      if (latest_servo >= 0 && latest_take - servo_history[latest_servo].edge_number < 64) begin
        int offset;
        bit fresh;
        offset = int'(latest_take - servo_history[latest_servo].edge_number);
        fresh = (ranked_by == latest_servo);
        offset_takes[offset]++;
        if (!fresh) begin
          offset_stale[offset]++;
          if (offset > stale_offset_max) stale_offset_max = offset;
        end
        if (offset >= 8 + passes)
          check(fresh, $sformatf("take %0d cycles after a servo word (tag %0d) carries stamp %0d, not that word's %0d",
                                 offset, record.tag, stamp, servo_history[latest_servo].wedge[7:0]));
        else
          check(!fresh, $sformatf("take %0d cycles after a servo word (tag %0d) already carries that word's stamp", offset, record.tag));
      end
    end

    // the choice must beat every command that the rank surely evaluated
    if (ranked_by >= 0) begin
      position = servo_history[ranked_by];
      limit = settled_order(position.edge_number);
      cost = model.access_time(record.target, position.cylinder, position.wedge);
      for (int t = 0; t < tag_total; t++) begin
        command_record other;
        int unsigned other_cost;
        if (tag_state[t] != TAG_BUSY || holder[t] == null) continue;
        other = holder[t];
        if (other == record || other.started || other.order >= limit) continue;
        other_cost = model.access_time(other.target, position.cylinder, position.wedge);
        order_checks++;
        check(model.ranks_ahead(cost, record.tag, other_cost, other.tag),
              $sformatf("tag %0d (access %0d) taken ahead of tag %0d (access %0d) from cylinder %0d wedge %0d",
                        record.tag, cost, other.tag, other_cost, position.cylinder, position.wedge));
      end
    end

    entry.shown_edge = record.shown_edge;
    entry.order_max = record.order;
    if (take_history.size() > 0 && take_history[take_history.size() - 1].order_max > entry.order_max)
      entry.order_max = take_history[take_history.size() - 1].order_max;
    take_history.push_back(entry);
    if (take_history.size() > 4000) void'(take_history.pop_front());
    log_entry.tag = record.tag;
    log_entry.stamp = stamp;
    log_entry.shown_edge = record.shown_edge;
    take_log.push_back(log_entry);
  endfunction

  // TRACK TIMING
  function automatic void close_track();
    if (track_command != null && track_count >= 2 && track_ready) begin
      tracks_timed++;
      track_segments += track_count;
      track_cycles += track_last_edge - track_first_edge + 1;
      if (!track_exempt && track_last_edge - track_first_edge + 1 != 64'(track_count)) begin
        track_gaps++;
        fail($sformatf("tag %0d track cylinder %0d head %0d: %0d segments took %0d cycles with seg_ready high (sector+length@edge:%s)",
                       track_command.tag, track_cylinder, track_head, track_count, track_last_edge - track_first_edge + 1, track_detail));
      end
    end
    track_command = null;
    track_count = 0;
  endfunction

  // A slipped run holding two or more split sectors may pause the engine.
  function automatic bit exempt_gap(segment_t earlier, segment_t later);
    int splits;
    splits = 0;
    for (int unsigned s = earlier.sector + earlier.length; s < later.sector; s++)
      if (model.is_split(earlier.band / 8, s)) splits++;
    return splits >= 2;
  endfunction

  function automatic void track_segment(command_record record, int index, longint edge_number);
    segment_t segment;
    segment = record.segments[index];
    if (track_command == record && segment.cylinder == track_cylinder && segment.head == track_head) begin
      track_count++;
      track_last_edge = edge_number;
      track_detail = {track_detail, $sformatf(" %0d+%0d@%0d", segment.sector, segment.length, edge_number - track_first_edge)};
      if (ready_run < int'(edge_number - track_first_edge)) track_ready = 1'b0;
      if (exempt_gap(record.segments[index - 1], segment)) track_exempt = 1'b1;
    end else begin
      close_track();
      track_command = record;
      track_cylinder = segment.cylinder;
      track_head = segment.head;
      track_first_edge = edge_number;
      track_last_edge = edge_number;
      track_count = 1;
      track_detail = $sformatf(" %0d+%0d@0", segment.sector, segment.length);
      track_ready = 1'b1;
      track_exempt = 1'b0;
    end
    if (segment.length != 0 && index == record.segments.size() - 1) close_track();
  endfunction

  // SEGMENTS
  function automatic void on_segment(longint edge_number);
    logic [63:0] word;
    int unsigned tag;
    bit first;
    bit last;
    segment_t expected;
    logic [63:0] expected_word;

    word = seg_data;
    tag = 32'(word[51:47]);
    first = word[53];
    last = word[54];
    segments_checked++;
    check(word[63] == 1'b0, $sformatf("segment reserved bit set: %h", word));
    check(word[23:12] != 12'd0, $sformatf("segment of length 0: %h", word));

    if (active == null) begin
      if (!first) begin
        fail($sformatf("segment %h of tag %0d without a first segment before it", word, tag));
        return;
      end
      if (tag_state[tag] != TAG_BUSY || holder[tag] == null || holder[tag].started) begin
        fail($sformatf("first segment %h for tag %0d, which holds no waiting command", word, tag));
        return;
      end
      active = holder[tag];
      active.started = 1'b1;
      active.shown_edge = seg_shown_edge;
      previous_last_shown = last_segment_shown;
      if (last_segment_shown >= 0 && shown_ready_run >= 40 && seg_shown_edge - last_segment_shown < 64)
        handover_gaps[seg_shown_edge - last_segment_shown]++;
      check_take(active, 32'(word[62:55]));
    end else begin
      if (first || tag != active.tag) begin
        fail($sformatf("segment %h interleaves with tag %0d (segment %0d of %0d)", word, active.tag, active.next, active.segments.size()));
        return;
      end
    end

    if (active.next >= active.segments.size()) begin
      fail($sformatf("tag %0d sent more segments than the %0d expected: %h", active.tag, active.segments.size(), word));
      return;
    end
    expected = active.segments[active.next];
    expected_word = segment_word(expected, active.tag, active.write, active.next == 0,
                                 active.next == active.segments.size() - 1, 32'(word[62:55]));
    if (word != expected_word && !active.done) begin
      active.done = 1'b1;
      $display("first mismatch of tag %0d: lba %0d count %0d, %0d segments expected; band %0d starts at sector %0d, cylinder %0d, %0d sectors per track, %0d slip entries",
               active.tag, active.lba, active.count, active.segments.size(), expected.band, model.band_start[expected.band],
               model.band_cylinder[expected.band], model.band_sectors[expected.band], model.slip_count);
      for (int i = 0; i < int'(model.slip_count); i++)
        if (model.slip_start(i) + 64'd4096 > model.band_start[expected.band] + 64'(expected.cylinder - model.band_cylinder[expected.band]) * 64'(model.band_sectors[expected.band])
            && model.slip_start(i) < model.band_start[expected.band] + 64'(expected.cylinder - model.band_cylinder[expected.band] + 2) * 64'(model.band_sectors[expected.band]))
          $display("  slip %0d: start %0d length %0d before %0d", i, model.slip_start(i), model.slip_length(i), model.slip_before(i));
      for (int k = 0; k < 16; k++) if (!model.split[16 * (expected.band / 8) + k][31]) $display("  split %0d: sector %0d", k, model.split[16 * (expected.band / 8) + k][11:0]);
    end
    check(word == expected_word, $sformatf("tag %0d segment %0d: got %h (sector %0d length %0d head %0d cylinder %0d first %0d last %0d), expected %h (sector %0d length %0d head %0d cylinder %0d)",
                                          active.tag, active.next, word, word[11:0], word[23:12], word[26:24], word[46:27], word[53], word[54],
                                          expected_word, expected.sector, expected.length, expected.head, expected.cylinder));
    track_segment(active, active.next, edge_number);
    if (servo_follow) servo_last_cylinder = expected.cylinder;
    active.next++;

    if (last || active.next == active.segments.size()) begin
      if (!last) fail($sformatf("tag %0d final segment without the last flag", active.tag));
      if (active.next != active.segments.size())
        fail($sformatf("tag %0d ended after %0d of %0d segments", active.tag, active.next, active.segments.size()));
      active.done = 1'b1;
      last_segment_shown = seg_shown_edge;
      commands_completed++;
      holder[active.tag] = null;
      tag_set(active.tag, TAG_FREE);
      active = null;
    end
  endfunction

  // PER-CYCLE SAMPLING
  // Outputs are read 1 ns before each core edge and inputs change 1 ns after it.
  function automatic void core_sample(longint edge_number);
    command_taken = 1'b0;
    if (!core_rst_n) begin
      check(!cmd_ready, "cmd_ready high during core reset");
      check(!seg_valid, "seg_valid high during core reset");
      seg_shown = 1'b0;
      ready_run = 0;
      return;
    end
    if (edge_number <= core_release_edge + 2) check(!cmd_ready, "cmd_ready high within two cycles of the core reset release");
    if (halt_known && cmd_ready) fail("cmd_ready high while CONTROL.HALT is 1");

    if (seg_valid) begin
      if (!seg_shown) begin
        seg_shown = 1'b1;
        seg_shown_data = seg_data;
        seg_shown_edge = edge_number - 1;
        shown_ready_run = ready_run;
      end else if (seg_data != seg_shown_data) begin
        fail($sformatf("seg_data changed from %h to %h before its transfer", seg_shown_data, seg_data));
        seg_shown_data = seg_data;
      end
    end else if (seg_shown) begin
      fail("seg_valid fell before its transfer");
      seg_shown = 1'b0;
    end

    if (cmd_valid && cmd_ready) begin
      on_command(edge_number);
      command_taken = 1'b1;
    end
    if (seg_valid && seg_ready) begin
      on_segment(edge_number);
      seg_shown = 1'b0;
    end
    if (srv_valid && edge_number > core_release_edge + 2) on_servo(edge_number, srv_pos);
    ready_run = seg_ready ? ready_run + 1 : 0;
  endfunction

  // PER-CYCLE DRIVING
  function automatic void drive_commands();
    if (reuse_tag >= 0) begin
      drive_reuse();
      return;
    end
    if (command_taken) cmd_valid = 1'b0;
    if (!cmd_valid && command_queue.size() > 0 && !chance(command_gap_percent)) begin
      cmd_data = command_queue.pop_front();
      cmd_valid = 1'b1;
    end
  endfunction

  // The values seen here are the ones that the next edge will sample.
  function automatic void drive_reuse();
    if (command_taken) begin
      cmd_valid = 1'b0;
      if (reuse_state == 2) begin
        reuse_tag = -1;
        reuse_state = 0;
        seg_ready = 1'b0;
        return;
      end
    end
    case (reuse_state)
      0: begin
        seg_ready = 1'b0;
        if (seg_valid && seg_data[54] && 32'(seg_data[51:47]) == 32'(reuse_tag) && cmd_ready) begin
          seg_ready = 1'b1;
          if (reuse_offset == 0) begin
            cmd_data = reuse_word;
            cmd_valid = 1'b1;
            reuse_state = 2;
          end else begin
            reuse_state = 1;
          end
        end else if (seg_valid && !(seg_data[54] && 32'(seg_data[51:47]) == 32'(reuse_tag))) begin
          seg_ready = 1'b1;
        end
      end
      1: begin
        seg_ready = 1'b0;
        cmd_data = reuse_word;
        cmd_valid = 1'b1;
        reuse_state = 2;
      end
      default: seg_ready = 1'b0;
    endcase
  endfunction

  function automatic void drive_ready();
    if (reuse_tag >= 0) return;
    if (ready_release_edge >= 0 && cycle + 1 >= ready_release_edge) begin
      ready_mode = READY_HIGH;
      ready_release_edge = -1;
    end
    case (ready_mode)
      READY_HIGH: seg_ready = 1'b1;
      READY_RANDOM: seg_ready = chance(ready_percent);
      default: seg_ready = 1'b0;
    endcase
  endfunction

  function automatic logic [31:0] servo_word(int unsigned cylinder, int unsigned head, int unsigned wedge);
    return {cylinder[19:0], head[2:0], wedge[8:0]};
  endfunction

  function automatic void drive_servo();
    srv_valid = 1'b0;
    if (!core_rst_n) begin
      if (servo_in_reset) begin
        srv_valid = 1'b1;
        srv_pos = servo_word(12345, 5, 90);
      end
      return;
    end
    if (servo_at_edge.size() > 0 && servo_at_edge[0] <= cycle + 1) begin
      void'(servo_at_edge.pop_front());
      srv_pos = servo_at_word.pop_front();
      srv_valid = 1'b1;
      return;
    end
    if (servo_queue.size() > 0) begin
      srv_pos = servo_queue.pop_front();
      srv_valid = 1'b1;
      return;
    end
    if (servo_period > 0 && cycle + 1 >= servo_next_edge) begin
      int unsigned cylinder;
      servo_wedge = (servo_wedge + 1) % model.wedges;
      cylinder = servo_follow ? servo_last_cylinder : random_below(32'(servo_cylinder_limit) + 1);
      srv_pos = servo_word(cylinder, 0, servo_wedge);
      srv_valid = 1'b1;
      servo_next_edge = cycle + 1 + 64'(servo_period);
    end
  endfunction

  always begin
    @(negedge core_clk);
    #(core_high - 1.0);
    core_sample(cycle + 1);
    @(posedge core_clk);
    cycle++;
    #1.0;
    drive_commands();
    drive_ready();
    drive_servo();
  end

  // WAITS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
    #1.5;
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target) @(posedge core_clk);
    #1.5;
  endtask

  function automatic int busy_tags();
    int count;
    count = 0;
    for (int t = 0; t < tag_total; t++) if (tag_state[t] == TAG_BUSY) count++;
    return count;
  endfunction

  function automatic int refusing_tags();
    int count;
    count = 0;
    for (int t = 0; t < tag_total; t++) if (tag_state[t] == TAG_REFUSING) count++;
    return count;
  endfunction

  function automatic int free_tag_count();
    int count;
    count = 0;
    for (int t = 0; t < tag_total; t++) if (tag_state[t] == TAG_FREE && !tag_queued(t)) count++;
    return count;
  endfunction

  function automatic bit tag_queued(int tag);
    foreach (command_queue[i]) if (32'(command_queue[i][4:0]) == 32'(tag)) return 1'b1;
    if (cmd_valid && 32'(cmd_data[4:0]) == 32'(tag)) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int pick_free_tag();
    int start;
    start = int'(random_below(32));
    for (int i = 0; i < tag_total; i++) begin
      int t;
      t = (start + i) % 32;
      if (tag_state[t] == TAG_FREE && !tag_queued(t)) return t;
    end
    return -1;
  endfunction

  function automatic void send(int unsigned tag, longint unsigned lba, int unsigned count, bit write);
    command_queue.push_back(command_word(tag, 48'(lba), 16'(count), write));
  endfunction

  function automatic void dump_pending();
    for (int t = 0; t < tag_total; t++)
      if (tag_state[t] != TAG_FREE)
        $display("  tag %0d state %0d%s", t, tag_state[t],
                 holder[t] != null ? $sformatf(" lba %0d count %0d segments %0d/%0d started %0d", holder[t].lba,
                                               holder[t].count, holder[t].next, holder[t].segments.size(), holder[t].started) : "");
  endfunction
