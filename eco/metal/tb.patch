diff -ruN a/tb/tsg_tb.sv b/tb/tsg_tb.sv
--- a/tb/tsg_tb.sv
+++ b/tb/tsg_tb.sv
@@ -50,6 +50,12 @@
     longint      shown_edge;
   } take_log_t;
 
+  typedef struct {
+    longint      low;              // core edges that may have performed the read
+    longint      high;
+    bit          aged;             // STATUS.AGED as returned
+  } status_read_t;
+
 endpackage
 
 module tsg_tb;
diff -ruN a/tb/tsg_tb_firmware.svh b/tb/tsg_tb_firmware.svh
--- a/tb/tsg_tb_firmware.svh
+++ b/tb/tsg_tb_firmware.svh
@@ -21,6 +21,10 @@
   localparam int STATUS_REFUSED    = 3;
   localparam int STATUS_ABORT      = 4;
   localparam int STATUS_PORT_RESET = 5;
+  localparam int STATUS_AGED       = 6;
+  localparam logic [31:0] AGED_BIT = 32'h40;
+
+  localparam int REVISION = 2;
 
   localparam int REG_TIMEOUT = 400;
 
@@ -36,6 +40,10 @@
   logic [31:0] rdata_previous = '0;
   int        accesses = 0;
   logic [31:0] capability_value = '0;
+  longint    access_low = 0;          // core edges that may have performed the latest access
+  longint    access_high = 0;
+  longint    reg_edge_cycle = 0;      // core edges done at the latest rising edge of reg_clk
+  int        core_resets = 0;
 
   // Mirror of what the memories hold, so that a reload writes only what changed.
   logic [63:0] loaded_zone [256];
@@ -60,6 +68,7 @@
   always @(posedge reg_clk) begin
     reg_cycle++;
     reg_rise_time = $realtime;
+    reg_edge_cycle = cycle;
     if (!core_rst_n) core_fall_edges++;
   end
 
@@ -121,6 +130,8 @@
     reg_wdata = data;
     reg_req = 1'b1;
     request_time = $realtime;
+    access_low = cycle + 1;
+    access_high = cycle + 1;
     accesses++;
     ack_seen_time = 1.0e15;
     ack_low_time = 1.0e15;
@@ -135,6 +146,7 @@
       if (reg_ack) begin
         read_data = reg_rdata;
         ack_seen_time = $realtime;
+        access_high = reg_edge_cycle;
         break;
       end
       if (++waited > REG_TIMEOUT) begin
@@ -176,6 +188,23 @@
     register_busy = 1'b1;
   endtask
 
+  // STATUS.AGED BOOKKEEPING
+  // A read is queued for judgement. A clearing write cut by a reset may or may not have been performed,
+  // up to some cycles after the cut.
+  function automatic void aged_access(bit write, logic [15:0] address, logic [31:0] value, logic [31:0] data, bit disturbed);
+    status_read_t entry;
+    if (address != STATUS) return;
+    if (write) begin
+      if (value[STATUS_AGED]) model.aged_clear(access_low, disturbed ? cycle + 40 : access_high, disturbed ? UNKNOWN : KNOWN_YES);
+      return;
+    end
+    if (disturbed) return;
+    entry.low = access_low;
+    entry.high = access_high;
+    entry.aged = data[STATUS_AGED];
+    aged_reads.push_back(entry);
+  endfunction
+
   // ACCESS SERVER
   // Tests post accesses here, so that the handshake code exists once in the compiled bench. Callers
   // wait on one event, because the simulator builds and polls a trigger for every inlined wait on an
@@ -195,13 +224,16 @@
       bit write;
       logic [15:0] address;
       logic [31:0] value;
+      int resets_before;
       wait (post_write.size() > 0);
       write = post_write.pop_front();
       address = post_address.pop_front();
       value = post_data.pop_front();
       lock_port();
       if (write && address == CONTROL && !value[0]) halt_known = 1'b0;
+      resets_before = core_resets;
       reg_access(write, address, value, data, cut);
+      aged_access(write, address, value, data, cut || core_resets != resets_before);
       if (write && !cut && address == CONTROL && value[0]) halt_known = 1'b1;
       register_busy = 1'b0;
       served++;
@@ -263,6 +295,8 @@
   // RESETS
   // Resets are asserted and released in the middle of a core cycle.
   task automatic core_reset_flush();
+    judge_aged_reads(1'b1);
+    core_resets++;
     for (int t = 0; t < tag_total; t++) begin
       if (tag_state[t] != TAG_FREE) tag_set(t, TAG_FREE);
       holder[t] = null;
@@ -329,7 +363,7 @@
     passes = int'(capability_value[15:8]);
     check(lanes >= 4 && lanes <= 12, $sformatf("CAPABILITY.LANES %0d outside 4 to 12", lanes));
     check(passes == (32 + lanes - 1) / (lanes == 0 ? 1 : lanes), $sformatf("CAPABILITY.PASSES %0d for %0d lanes", passes, lanes));
-    check(capability_value[23:16] == 8'd1, "CAPABILITY.REVISION not 1");
+    check(capability_value[23:16] == 8'(REVISION), $sformatf("CAPABILITY.REVISION %0d, expected %0d", capability_value[23:16], REVISION));
     if (passes < 1 || passes > 20) passes = 4;
   endtask
 
diff -ruN a/tb/tsg_tb_port.svh b/tb/tsg_tb_port.svh
--- a/tb/tsg_tb_port.svh
+++ b/tb/tsg_tb_port.svh
@@ -102,6 +102,12 @@
   longint        last_transfer_edge = -1000;
   longint        transfer_edges [$];
 
+  // STATUS.AGED reads wait for every take before them
+  status_read_t  aged_reads [$];
+  longint        take_horizon = -1;     // every take at or before this edge is known
+  int            aged_judged [3];       // reads judged against each model value
+  int            aged_take_facts [3];   // takes by whether their rank found them aged
+
   // core reset bookkeeping
   longint        core_release_edge = -100;
   bit            halt_known = 1'b0;
@@ -272,6 +278,36 @@
     settle_marks.push_back(mark);
   endfunction
 
+  // AGED READS
+  // A read is judged once every take before its last possible edge is known. At a core reset the takes
+  // not yet seen are lost with the queue, so a read still waiting then may have seen one of them.
+  function automatic void judge_aged_reads(bit takes_lost);
+    while (aged_reads.size() > 0) begin
+      status_read_t entry;
+      int expected;
+      entry = aged_reads[0];
+      if (!takes_lost && take_horizon < entry.high - 1) break;
+      void'(aged_reads.pop_front());
+      expected = model.aged_status(entry.low, entry.high);
+      if (take_horizon < entry.high - 1 && expected == KNOWN_NO) expected = UNKNOWN;
+      aged_judged[expected]++;
+      if (expected == UNKNOWN) checks++;
+      else check(entry.aged == (expected == KNOWN_YES),
+                 $sformatf("STATUS read at core edges %0d to %0d returned AGED %0d, the model gives %0d",
+                           entry.low, entry.high, entry.aged, expected == KNOWN_YES));
+      if (expected == UNKNOWN && entry.aged) model.aged_seen(entry.low, entry.high);
+    end
+  endfunction
+
+  // No take is unseen while every command in use has shown its first segment.
+  function automatic bit takes_all_seen();
+    for (int t = 0; t < tag_total; t++) begin
+      if (tag_state[t] != TAG_BUSY || holder[t] == null) continue;
+      if (!holder[t].started) return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
   // TAKES
   function automatic bit servo_rank_possible(longint take_low, longint take_high);
     for (int i = servo_history.size() - 1; i >= 0; i--) begin
@@ -353,6 +389,7 @@
     int     ranked_by;
     int     latest_servo;
     int     chosen_aged;
+    int     offered_aged;
     int unsigned limit;
     int unsigned cost;
     servo_t position;
@@ -433,6 +470,12 @@
     if (forced) forced_takes++;
     if (servo_possible) servo_rank_takes++;
 
+    // The offering rank saw the counts after the previous take, or in a servo rank perhaps before it.
+    offered_aged = model.aged(record.tag, KNOWN_YES, servo_possible);
+    aged_take_facts[offered_aged]++;
+    model.aged_take(earliest_take, latest_take, offered_aged);
+    if (earliest_take > take_horizon) take_horizon = earliest_take;
+
     check_pass_overs(record);
     count_take(record, earliest_take, latest_take, servo_possible);
 
@@ -446,6 +489,7 @@
     log_entry.stamp = stamp;
     log_entry.shown_edge = record.shown_edge;
     take_log.push_back(log_entry);
+    judge_aged_reads(1'b0);
   endfunction
 
   // TRACK TIMING
@@ -629,6 +673,12 @@
     end
     if (srv_valid && edge_number > core_release_edge + 2) on_servo(edge_number, srv_pos);
     ready_run = seg_ready ? ready_run + 1 : 0;
+    if (aged_reads.size() > 0) begin
+      if (takes_all_seen()) begin
+        take_horizon = edge_number - 1;
+        judge_aged_reads(1'b0);
+      end
+    end
   endfunction
 
   // PER-CYCLE DRIVING
diff -ruN a/tb/tsg_tb_tests.svh b/tb/tsg_tb_tests.svh
--- a/tb/tsg_tb_tests.svh
+++ b/tb/tsg_tb_tests.svh
@@ -1538,6 +1538,7 @@
   localparam int CASE_HEAD = 0;        // the new word changes the head
   localparam int CASE_AGED_OFFER = 1;  // tag 0 and tag 3 aged, tag 2 better than tag 3
   localparam int CASE_AGED_PASS = 2;   // the take of tag 0 makes tag variant aged
+  localparam int CASE_AGED_ALONE = 3;  // as CASE_AGED_PASS with tag variant alone after tag 0, AGED cleared
 
   longint placement_latency = -1;
 
@@ -1549,7 +1550,7 @@
       round_add(0, cylinder, 60, 1'b0, 1'b1);
       round_add(3, cylinder, 90, 1'b0, 1'b1);
     end
-    if (kind == CASE_AGED_PASS) round_add(variant, cylinder, 120, 1'b0, 1'b1);
+    if (kind == CASE_AGED_PASS || kind == CASE_AGED_ALONE) round_add(variant, cylinder, 120, 1'b0, 1'b1);
     hold_blocker_early(5);
     case (kind)
       CASE_HEAD: begin
@@ -1558,6 +1559,7 @@
         send(3, rank_lba(head_track(4, 0), 80), 1, 1'b0);
       end
       CASE_AGED_OFFER: send(2, rank_lba(cylinder, 70), 1, 1'b0);
+      CASE_AGED_ALONE: send(0, rank_lba(cylinder, 60), 1, 1'b0);
       default: begin
         send(0, rank_lba(cylinder, 60), 1, 1'b0);
         send(2, rank_lba(cylinder, 70), 1, 1'b0);
@@ -1566,6 +1568,7 @@
     translation_barrier(9);
     servo_queue.push_back(servo_word(32'(cylinder), 0, 50));
     wait_cycles(60);
+    if (kind == CASE_AGED_ALONE) clear_status(AGED_BIT);
     round_clear();
   endtask
 
@@ -2013,6 +2016,415 @@
              forced_takes, aged_order_checks, most_passed, most_aged_passed);
   endtask
 
+  // AGED STATUS
+  longint aged_latency = -1;      // seg_ready release to the take of the aged command
+  int     write_outcomes [2];     // takes inside a clearing write's window, by the AGED left after it
+  int     read_outcomes [2];      // takes inside a STATUS read's window, by the AGED that it returned
+  int     cut_outcomes [2];       // AGED after a clearing write cut by a register-port reset
+  bit     firmware_on = 1'b0;
+
+  task automatic expect_aged(bit expected, string name);
+    logic [31:0] status;
+    read_status(status);
+    check(status[STATUS_AGED] == expected, $sformatf("%s: STATUS %h, expected AGED %0d", name, status, expected));
+  endtask
+
+  // The blocker's take passes over far command 4, sent with it, so at AGE_LIMIT 1 the far command waits
+  // aged behind the held blocker. Near command 1 is sent after that take and is better placed.
+  task automatic aged_setup(bit near, bit barrier);
+    round_clear();
+    round_add(4, 20000, 100, 1'b0, 1'b1);
+    hold_blocker_early(30);
+    round_clear();
+    if (near) send(1, rank_lba(10, 40), 1, 1'b0);
+    if (barrier) translation_barrier(31);
+    else wait_cycles(400);
+    servo_queue.push_back(servo_word(0, 0, 0));
+    wait_cycles(RANK_STAGES + passes + 60);
+  endtask
+
+  // Takes the queue with seg_ready high and checks the order of the takes after the blocker's.
+  task automatic aged_release(int expected[$], string name);
+    int first;
+    int index;
+    string got;
+    first = take_log.size();
+    ready_mode = READY_HIGH;
+    wait_done(20000);
+    got = "";
+    index = 0;
+    for (int i = first; i < take_log.size(); i++) begin
+      if (take_log[i].tag == 30) continue;
+      got = {got, $sformatf(" %0d", take_log[i].tag)};
+      check(index < expected.size() && take_log[i].tag == 32'(expected[index]), $sformatf("%s: takes%s", name, got));
+      index++;
+    end
+    check(index == expected.size(), $sformatf("%s: %0d takes after the blocker (%s), expected %0d", name, index, got, expected.size()));
+  endtask
+
+  task automatic wait_take(int tag, int first);
+    for (int i = 0; i < 3000; i++) begin
+      for (int k = first; k < take_log.size(); k++) if (take_log[k].tag == 32'(tag)) return;
+      wait_cycles(1);
+    end
+    fail($sformatf("tag %0d was never taken", tag));
+  endtask
+
+  // AGED at 1 from the take of the far command alone.
+  task automatic aged_set();
+    aged_setup(1'b0, 1'b1);
+    aged_release('{4}, "aged command alone");
+  endtask
+
+  // Places the take of the aged command offset core edges after the request of a STATUS access rises.
+  // The access is a clearing write or a read. The take edge is exact, since seg_ready stays high.
+  task automatic place_take(bit write, int offset, output longint take_edge, output logic [31:0] data,
+                            output longint low, output longint high);
+    longint request_edge;
+    realtime request_at;
+    int lead;
+    int first;
+    @(posedge reg_clk);
+    #1.5;
+    lead = int'(aged_latency + 12) / 3 + 2;
+    request_at = reg_rise_time + real'(lead) * REG_PERIOD + 1.0;
+    request_edge = cycle;
+    for (realtime moment = core_rise_time + core_period; moment <= request_at; moment += core_period) request_edge++;
+    ready_release_edge = request_edge + 64'(offset) - aged_latency;
+    first = take_log.size();
+    repeat (lead - 1) @(posedge reg_clk);
+    #1.5;
+    data = '0;
+    if (write) reg_write(STATUS, AGED_BIT);
+    else reg_read(STATUS, data);
+    low = access_low;
+    high = access_high;
+    wait_done(20000);
+    take_edge = -1;
+    for (int i = first; i < take_log.size(); i++) if (take_log[i].tag == 4) take_edge = take_log[i].shown_edge - TAKE_TO_PORT;
+    check(take_edge >= 0, "aged command not taken");
+  endtask
+
+  // Reads CAPABILITY and cuts the access with a core reset, which ends it with ABORT.
+  task automatic abort_access();
+    longint start_edge;
+    longint edge_number;
+    longint wake_edge;
+    lock_port();
+    raise_request(CAPABILITY, start_edge);
+    do begin
+      @(posedge reg_clk);
+      #1.0;
+    end while (reg_cycle < start_edge);
+    core_reset_down();
+    core_reset_up(wake_edge);
+    await_ack(1'b1, edge_number);
+    check(reg_rdata == 32'd0, $sformatf("access cut by a core reset returned %h", reg_rdata));
+    drop_request();
+    await_ack(1'b0, edge_number);
+    register_busy = 1'b0;
+  endtask
+
+  // After a core reset every register is back at its reset value, so the tables' registers are written
+  // again.
+  task automatic core_reset_restart();
+    restore_registers();
+    write_registers();
+    run_commands();
+  endtask
+
+  // A clearing write cut by a register-port reset that asserts delay_cycles core cycles after the
+  // start, and a STATUS read as the first access after it.
+  task automatic cut_clear(int delay_cycles, output logic [31:0] status);
+    logic [31:0] data;
+    bit cut;
+    @(posedge reg_clk);
+    #2.0;
+    fork
+      begin
+        lock_port();
+        reg_access(1'b1, STATUS, AGED_BIT, data, cut);
+        aged_access(1'b1, STATUS, AGED_BIT, data, cut);
+        register_busy = 1'b0;
+      end
+      begin
+        #(real'(delay_cycles) * core_period + 0.5);
+        reg_rst_n = 1'b0;
+        firmware_reset = 1'b1;
+        reg_req = 1'b0;
+        #160.0;
+        reg_rst_n = 1'b1;
+        firmware_reset = 1'b0;
+      end
+    join
+    read_status(status);
+    check(!status[STATUS_ABORT], $sformatf("STATUS %h after a register-port reset alone", status));
+    if (status[STATUS_PORT_RESET]) clear_status(32'h20);
+  endtask
+
+  task automatic aged_firmware();
+    logic [31:0] status;
+    while (firmware_on) begin
+      wait_cycles(random_range(30, 300));
+      if (!firmware_on) break;
+      case (random_below(8))
+        0: clear_status(AGED_BIT);
+        1: clear_status(32'hffff_ffbf);
+        default: read_status(status);
+      endcase
+    end
+  endtask
+
+  // Random traffic at AGE_LIMIT 1 with seg_ready toggling and servo words, until count segments have
+  // been checked.
+  task automatic aged_traffic(int count);
+    int earlier;
+    earlier = segments_checked;
+    traffic_on = 1'b1;
+    fork
+      background_traffic();
+    join_none
+    ready_mode = READY_RANDOM;
+    ready_percent = 70;
+    servo_follow = 1'b0;
+    servo_cylinder_limit = 29000;
+    servo_period = 120;
+    servo_next_edge = cycle + 10;
+    while (segments_checked < earlier + count) wait_cycles(5);
+  endtask
+
+  task automatic aged_traffic_stop();
+    traffic_on = 1'b0;
+    servo_period = 0;
+    command_queue.delete();
+    while (cmd_valid) wait_cycles(1);
+  endtask
+
+  task automatic test_aged();
+    logic [31:0] status;
+    longint take_edge;
+    longint target;
+    longint low;
+    longint high;
+    int index;
+    int offset;
+    int tag;
+    real shifts [4];
+    int pass_list [2];
+    string name;
+
+    power_up();
+    expect_register(STATUS, '1, 32'h3, "STATUS reset");
+    ranking_disk();
+    linear_seek_curve(100, 6);
+    load_tables(1'b1);
+    run_commands();
+    ready_mode = READY_HIGH;
+
+    // aging off: the far command comes last, and a clearing write finds the bit at 0
+    clear_status(AGED_BIT);
+    expect_register(STATUS, 32'h7f, 32'h1, "STATUS after a clearing write with AGED at 0");
+    aged_setup(1'b1, 1'b1);
+    aged_release('{1, 4}, "AGE_LIMIT 0");
+    expect_aged(1'b0, "takes at AGE_LIMIT 0");
+
+    // first aged take, seen by a read requested after its first segment appeared
+    set_penalties(0, 0, 1);
+    aged_setup(1'b1, 1'b1);
+    expect_aged(1'b0, "aged command queued behind the held blocker");
+    index = take_log.size();
+    fork
+      aged_release('{4, 1}, "AGE_LIMIT 1");
+      begin
+        wait_take(4, index);
+        expect_aged(1'b1, "read requested after the aged command's first segment appeared");
+      end
+    join
+    expect_aged(1'b1, "second read");
+    clear_status(32'hffff_ffbf);
+    expect_aged(1'b1, "after a STATUS write with bit 6 at 0");
+    reg_write(CONTROL, 32'd1);
+    expect_aged(1'b1, "after HALT was set");
+    run_commands();
+    expect_aged(1'b1, "after HALT was cleared");
+    clear_status(AGED_BIT);
+    expect_aged(1'b0, "after a clearing write");
+    expect_aged(1'b0, "second read after a clearing write");
+
+    // takes while HALT is 1
+    aged_setup(1'b1, 1'b1);
+    reg_write(CONTROL, 32'd1);
+    aged_release('{4, 1}, "takes while HALT is 1");
+    expect_aged(1'b1, "takes while HALT is 1");
+    run_commands();
+    expect_aged(1'b1, "HALT cleared after takes while HALT was 1");
+
+    // AGE_LIMIT back at 0 keeps the bit until it is cleared
+    set_penalties(0, 0, 0);
+    expect_aged(1'b1, "after AGE_LIMIT was written to 0");
+    aged_setup(1'b1, 1'b1);
+    aged_release('{1, 4}, "AGE_LIMIT 0 after aging");
+    expect_aged(1'b1, "takes at AGE_LIMIT 0 with AGED set before");
+    clear_status(AGED_BIT);
+    expect_aged(1'b0, "cleared at AGE_LIMIT 0");
+
+    // Takes at every edge around a clearing write and around a read. Inside the access's window the
+    // port does not show which edge performed it, so either outcome is allowed there.
+    set_penalties(0, 0, 1);
+    aged_setup(1'b0, 1'b1);
+    release_edge = cycle + 20;
+    release_and_measure(4, take_edge);
+    aged_latency = take_edge - release_edge;
+    for (offset = -2; offset <= 20; offset++) begin
+      aged_setup(1'b0, 1'b1);
+      place_take(1'b1, offset, take_edge, status, low, high);
+      read_status(status);
+      if (take_edge < low)
+        check(!status[STATUS_AGED], $sformatf("take at edge %0d, before a clearing write at %0d to %0d: STATUS %h", take_edge, low, high, status));
+      else if (take_edge >= high)
+        check(status[STATUS_AGED], $sformatf("take at edge %0d, after a clearing write at %0d to %0d: STATUS %h", take_edge, low, high, status));
+      else write_outcomes[status[STATUS_AGED]]++;
+    end
+    for (offset = -2; offset <= 20; offset++) begin
+      aged_setup(1'b0, 1'b1);
+      clear_status(AGED_BIT);
+      place_take(1'b0, offset, take_edge, status, low, high);
+      if (take_edge < low)
+        check(status[STATUS_AGED], $sformatf("take at edge %0d, before a read at %0d to %0d: STATUS %h", take_edge, low, high, status));
+      else if (take_edge >= high)
+        check(!status[STATUS_AGED], $sformatf("take at edge %0d, after a read at %0d to %0d: STATUS %h", take_edge, low, high, status));
+      else read_outcomes[status[STATUS_AGED]]++;
+      expect_aged(1'b1, "read after a read that met a take");
+    end
+    $display("takes inside a clearing write's window: %0d left AGED at 0, %0d at 1", write_outcomes[0], write_outcomes[1]);
+    $display("takes inside a read's window: %0d read AGED as 0, %0d as 1", read_outcomes[0], read_outcomes[1]);
+    check(write_outcomes[0] + write_outcomes[1] > 10 && read_outcomes[0] + read_outcomes[1] > 10, "too few takes placed inside an access");
+
+    // A command that becomes aged by a take in a servo rank after its pass read it is offered and
+    // taken as not aged. Pass p reads in the cycle after edge S + 7 + p.
+    set_penalties(0, 0, 2);
+    pass_list = '{1, passes - 1};
+    foreach (pass_list[k]) begin
+      int pass;
+      pass = pass_list[k];
+      tag = pass * lanes + lanes - 1;
+      if (tag > 31) tag = 31;
+      if (tag == 5 || tag == 9) tag--;
+      for (int seen = 1; seen >= 0; seen--) begin
+        offset = pass + 7 - seen;
+        name = $sformatf("tag %0d in pass %0d, aged by a take %0d cycles into a servo rank", tag, pass, offset);
+        servo_rank_case(CASE_AGED_ALONE, tag, offset, servo_word(3000, 0, 51), index);
+        expect_after(index, offset, tag, name);
+        expect_aged(seen[0], name);
+      end
+    end
+
+    // ABORT is returned and cleared as before, and AGED returned and kept
+    set_penalties(0, 0, 1);
+    aged_set();
+    save_registers();
+    abort_access();
+    core_reset_restart();
+    aged_setup(1'b0, 1'b0);
+    aged_release('{4}, "aged command after a core reset");
+    read_status(status);
+    check(status[STATUS_ABORT] && status[STATUS_AGED], $sformatf("STATUS %h, expected ABORT and AGED", status));
+    read_status(status);
+    check(!status[STATUS_ABORT] && status[STATUS_AGED], $sformatf("STATUS %h, expected AGED without ABORT", status));
+
+    // register-port reset alone: a request raised before the port leaves reset, and one in its first cycle
+    for (int edges = 0; edges < 2; edges++) begin
+      reset_pulse(1'b0, 1'b1, 160.0, 1'b0);
+      repeat (edges) @(posedge reg_clk);
+      read_status(status);
+      check(status[6:4] == 3'b100 && status[STATUS_EMPTY], $sformatf("STATUS %h after a register-port reset alone, expected AGED kept", status));
+    end
+
+    // Core reset alone and with a register-port reset, with AGED at 1: a request raised during the
+    // reset, and one at the edge where the port sees the core leave reset.
+    for (int variant = 0; variant < 3; variant++) begin
+      aged_set();
+      save_registers();
+      reset_pulse(1'b1, variant == 2, 160.0, 1'b0);
+      if (variant == 1) begin
+        repeat (2) @(posedge core_clk);
+        repeat (2) @(posedge reg_clk);
+      end
+      read_status(status);
+      check(status == 32'h3, $sformatf("STATUS %h in the first access after a core reset%s", status, variant == 2 ? " with a register-port reset" : ""));
+      core_reset_restart();
+    end
+
+    // take at the edge at which core_rst_n falls, and just before and after it
+    shifts = '{-0.3, 0.0, 0.3, core_period + 0.3};
+    foreach (shifts[i]) begin
+      aged_setup(1'b0, 1'b1);
+      save_registers();
+      target = cycle + 30 + aged_latency;
+      ready_release_edge = target - aged_latency;
+      wait_until_cycle(target - 1);
+      #(core_period - 1.5 + shifts[i]);
+      core_rst_n = 1'b0;
+      core_reset_flush();
+      #160.0;
+      core_rst_n = 1'b1;
+      core_release_edge = cycle;
+      add_virtual_servo(cycle);
+      read_status(status);
+      check(status == 32'h3, $sformatf("STATUS %h after a core reset %0.1f ns from an aged take", status, shifts[i]));
+      core_reset_restart();
+    end
+
+    // Clearing writes cut by a register-port reset are performed once or not at all, and never set AGED.
+    clear_status(AGED_BIT);
+    for (int delay = 0; delay < 34; delay += 3) begin
+      cut_clear(delay, status);
+      check(!status[STATUS_AGED], $sformatf("clearing write cut by a register-port reset %0d cycles in set AGED", delay));
+    end
+    for (int delay = 4; delay < 34; delay += 6) begin
+      aged_set();
+      cut_clear(delay, status);
+      cut_outcomes[status[STATUS_AGED]]++;
+    end
+    $display("clearing writes cut by a register-port reset: %0d left AGED at 0, %0d at 1", cut_outcomes[0], cut_outcomes[1]);
+
+    // Resets in mid-traffic. AGED is set before, so the port reset must keep it.
+    aged_set();
+    aged_traffic(60);
+    reset_pulse(1'b0, 1'b1, 160.0, 1'b0);
+    read_status(status);
+    check(status[STATUS_AGED] && !status[STATUS_ABORT] && !status[STATUS_PORT_RESET],
+          $sformatf("STATUS %h in the first access after a register-port reset in traffic", status));
+    firmware_on = 1'b1;
+    fork
+      aged_firmware();
+    join_none
+    aged_traffic(300);
+    firmware_on = 1'b0;
+    while (register_busy || post_write.size() > 0) wait_cycles(5);
+    aged_traffic_stop();
+    save_registers();
+    reset_pulse(1'b1, 1'b0, 160.0, 1'b0);
+    read_status(status);
+    check(status == 32'h3, $sformatf("STATUS %h in the first access after a core reset in traffic", status));
+    core_reset_restart();
+
+    // traffic again after the resets, with firmware polling and clearing
+    firmware_on = 1'b1;
+    fork
+      aged_firmware();
+    join_none
+    aged_traffic(300);
+    firmware_on = 1'b0;
+    aged_traffic_stop();
+    ready_mode = READY_HIGH;
+    wait_done(60000);
+    while (register_busy || post_write.size() > 0) wait_cycles(5);
+    expect_idle();
+    check(aged_judged[KNOWN_YES] > 20 && aged_judged[KNOWN_NO] > 20,
+          $sformatf("STATUS.AGED judged exactly too seldom: %0d reads at 1, %0d at 0", aged_judged[KNOWN_YES], aged_judged[KNOWN_NO]));
+  endtask
+
   // SEGMENTS
   task automatic run_directed(longint unsigned lba, int count);
     send(32'(pick_free_tag()), lba, 32'(count), chance(50));
@@ -2570,6 +2982,10 @@
       split_written[i] = 1'b0;
       slip_written[i] = 1'b0;
     end
+    for (int k = 0; k < 3; k++) begin
+      aged_judged[k] = 0;
+      aged_take_facts[k] = 0;
+    end
     for (int o = 0; o < 64; o++) begin
       handover_gaps[o] = 0;
       offset_takes[o] = 0;
@@ -2592,10 +3008,16 @@
       "corners": test_corners();
       "penalties": test_penalties();
       "aging": test_aging();
+      "aged": test_aged();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
     for (int o = 0; o < 64; o++) if (handover_gaps[o] > 0) $display("handover gap %0d cycles: %0d", o, handover_gaps[o]);
+    if (takes_all_seen()) take_horizon = cycle;
+    judge_aged_reads(1'b1);
+    $display("STATUS.AGED: %0d reads returned 1 as the model gives, %0d returned 0, %0d allowed either; takes found aged %0d, not aged %0d, either %0d",
+             aged_judged[KNOWN_YES], aged_judged[KNOWN_NO], aged_judged[UNKNOWN],
+             aged_take_facts[KNOWN_YES], aged_take_facts[KNOWN_NO], aged_take_facts[UNKNOWN]);
     $display("%s: %0d checks, %0d segments, %0d commands accepted, %0d completed, %0d takes (%0d timed exactly), %0d order comparisons, %0d register accesses, %0d cycles",
              test_name, checks, segments_checked, commands_accepted, commands_completed, takes_checked, exact_takes, order_checks, accesses, cycle);
     if (checks < 50 || segments_checked == 0) fail("the run checked too little");
