--- a/tb/rpb_tb.sv
+++ b/tb/rpb_tb.sv
@@ -257,6 +257,7 @@
   int knob_unc_count;
   int knob_corr_first;
   int knob_corr_max;
+  int knob_corr_multi;
   int knob_unc_retry;
   int knob_corr_retry;
   int knob_mismatch;
@@ -309,6 +310,9 @@
   int           burst_tag_alloc [CH][BURSTS];
   int           burst_accept    [CH][BURSTS];
   plan_t        burst_plan      [CH][BURSTS];
+  int           burst_replays   [CH][BURSTS];
+  int           burst_end_lane  [CH][BURSTS];
+  bit           burst_end_fail  [CH][BURSTS];
 
   // Entries as the block holds them
   entry_state_e ent_state [CH][TAGS];
@@ -420,6 +424,8 @@
   int     measure_from;
   int     measure_to;
   longint measured_bursts;
+  longint measured_multi;
+  longint measured_replays;
   int     timeout_outcome [CH];
 
   // ==========================================================================
@@ -469,6 +475,8 @@
     plan = '0;
     if (chance(knob_unc_first)) begin
       plan.syndromes[0] = uncorrectable_syndromes(urange(1, knob_unc_count));
+    end else if (knob_corr_multi > 0 && chance(knob_corr_multi)) begin
+      plan.syndromes[0] = corrected_syndromes(urange(2, 8));
     end else if (chance(knob_corr_first)) begin
       plan.syndromes[0] = corrected_syndromes(urange(1, knob_corr_max));
     end
@@ -603,6 +611,9 @@
         burst_tag_alloc[c][b] = -1;
         burst_accept[c][b]    = 0;
         burst_plan[c][b]      = '0;
+        burst_replays[c][b]   = 0;
+        burst_end_lane[c][b]  = -1;
+        burst_end_fail[c][b]  = 1'b0;
       end
       for (int a = 0; a < ADDRS; a++) begin
         dram[c][a]         = '0;
@@ -647,6 +658,7 @@
     knob_unc_count     = 1;
     knob_corr_first    = 0;
     knob_corr_max      = 1;
+    knob_corr_multi    = 0;
     knob_unc_retry     = 0;
     knob_corr_retry    = 0;
     knob_mismatch      = 0;
@@ -680,6 +692,8 @@
     measure_from       = 1 << 30;
     measure_to         = 1 << 30;
     measured_bursts    = 0;
+    measured_multi     = 0;
+    measured_replays   = 0;
   endfunction
 
   // ==========================================================================
@@ -1009,6 +1023,8 @@
       fail($sformatf("ch%0d: %s done for tag %0d has fail %0d, expected %0d", c,
                      lane == 0 ? "syndrome" : "verify", tag, failed, expected.failed));
     end
+    burst_end_lane[c][expected.id] = lane;
+    burst_end_fail[c][expected.id] = failed;
     release_burst(c, tag, expected.id, failed);
   endfunction
 
@@ -1123,6 +1139,8 @@
       active[c]         = tag;
       replay_start[c][tag] = cycle;
       replays[c]++;
+      burst_replays[c][ent_burst[c][tag]]++;
+      if (cycle >= measure_from && cycle < measure_to) measured_replays++;
       if (replay_limit_tag[c] == tag) begin
         replay_checks++;
         note(c, $sformatf("replay of tag %0d %0d cycles after its syndromes", tag,
@@ -1295,7 +1313,10 @@
       end
       last_accept0[c]  = cycle;
       ctl_self_idle[c] = 1'b0;
-      if (cycle >= measure_from && cycle < measure_to) measured_bursts++;
+      if (cycle >= measure_from && cycle < measure_to) begin
+        measured_bursts++;
+        if (corrected_count(burst_plan[c][id].syndromes[0]) >= 2) measured_multi++;
+      end
       ctl_phase[c] = 1;
     end else begin
       unsent_q[c].push_back(id);
@@ -1398,6 +1419,9 @@
     burst_tag_alloc[c][id] = -1;
     burst_ended[c][id]     = 1'b0;
     burst_plan[c][id]      = make_plan(c, serial);
+    burst_replays[c][id]   = 0;
+    burst_end_lane[c][id]  = -1;
+    burst_end_fail[c][id]  = 1'b0;
     ctl_id[c]              = id;
     ctl_wvalid[c]            <= 1'b1;
     ctl_wlast[c]             <= 1'b0;
@@ -2147,7 +2171,8 @@
   // the beat-0 edge of a burst and the cycles its beat 1 is held back.
   task automatic replay_phase(input int c, input string name, input int first, input int bursts,
                               input bit again, input int latency, input int latency_again,
-                              input int pause_burst0 [2], input int pause_length [2]);
+                              input int pause_burst0 [2], input int pause_length [2],
+                              input int corrected = 0);
     plan_t plan;
     int    held;
     int    tag;
@@ -2166,7 +2191,8 @@
 
     tag    = burst_tag_dfi[c][id_of(held)];
     sample = cycle + 30;
-    at     = schedule_syndrome(c, tag, uncorrectable_syndromes(1), sample);
+    at     = schedule_syndrome(c, tag, corrected > 0 ? corrected_at(random_mask(corrected)) :
+                                             uncorrectable_syndromes(1), sample);
     if (at != sample) fail($sformatf("ch%0d: case %s has no syndrome slot at N", c, name));
     replay_expected[c].push_back(latency);
     if (again) replay_expected[c].push_back(latency_again);
@@ -2958,13 +2984,605 @@
     wait_quiet_end();
     full_rate(ADDRS);
     wait_cycles(800);
-    finish_test(1000);
+
+    // Revision B replays most of these bursts, one at a time in each slice,
+    // so the queue takes far longer to drain
+    finish_test(revision_b ? 30000 : 1000);
     for (int c = 0; c < CH; c++) begin
       if (!revision_b && replays[c] != 0) fail($sformatf("ch%0d: %0d replays of corrected bursts", c, replays[c]));
       if (revision_b && replays[c] == 0) fail($sformatf("ch%0d: no replay of a twice-corrected burst", c));
     end
   endtask
 
+  // ==========================================================================
+  // Revision B
+  // ==========================================================================
+
+  string only_case;
+  int    case_held   [CH];
+  int    case_queued [CH];
+  int    case_fresh  [CH];
+
+  function automatic logic [7:0] random_mask(input int count);
+    logic [7:0] mask;
+    int         position;
+    mask = 8'h00;
+    for (int placed = 0; placed < count && placed < 8; placed++) begin
+      do begin
+        position = urange(0, 7);
+      end while (mask[position]);
+      mask[position] = 1'b1;
+    end
+    return mask;
+  endfunction
+
+  // A corrected codeword at each set bit of the mask, the others clean
+  function automatic logic [63:0] corrected_at(input logic [7:0] mask);
+    logic [63:0] syndromes;
+    syndromes = 64'h0;
+    for (int j = 0; j < 8; j++) begin
+      if (mask[j]) syndromes[8*j +: 8] = random_column();
+    end
+    return syndromes;
+  endfunction
+
+  // As corrected_at, with one uncorrectable codeword outside the mask
+  function automatic logic [63:0] mixed_at(input logic [7:0] mask);
+    logic [63:0] syndromes;
+    int          position;
+    syndromes = corrected_at(mask);
+    do begin
+      position = urange(0, 7);
+    end while (mask[position]);
+    syndromes[8*position +: 8] = random_uncorrectable();
+    return syndromes;
+  endfunction
+
+  // First transmission with the given syndromes, clean replays and matching
+  // read-backs
+  function automatic plan_t first_plan(input logic [63:0] syndromes);
+    plan_t plan;
+    plan = '0;
+    plan.syndromes[0] = syndromes;
+    for (int t = 0; t <= TRIES; t++) begin
+      plan.syn_latency[t] = 8'd20;
+      plan.read_mode[t]   = READ_MATCH;
+      plan.read_delay[t]  = 10'd10;
+    end
+    return plan;
+  endfunction
+
+  // Replays, done lane and failure of a plan as the reference model decides
+  // them, one transmission at a time
+  function automatic void predict_burst(input plan_t plan, output int replays, output int lane,
+                                        output bit failed);
+    outcome_t       outcome;
+    verify_result_e result;
+    entry_state_e   state;
+    int             tries;
+    state   = ENTRY_SENT;
+    tries   = 0;
+    replays = 0;
+    lane    = -1;
+    failed  = 1'b0;
+    for (int step = 0; step <= TRIES && lane < 0; step++) begin
+      outcome = on_syndromes(state, tries, plan.syndromes[tries], revision_b);
+      if (outcome.verify_request) begin
+        case (plan.read_mode[tries])
+          READ_MATCH:    result = VERIFY_MATCH;
+          READ_MISMATCH: result = VERIFY_MISMATCH;
+          default:       result = VERIFY_TIMEOUT;
+        endcase
+        outcome = on_verify(ENTRY_VERIFY, tries, result);
+        if (outcome.done) lane = 1;
+      end else if (outcome.done) begin
+        lane = 0;
+      end
+      failed = outcome.failed;
+      if (outcome.requeue) begin
+        tries++;
+        replays++;
+        state = ENTRY_RESENT;
+      end
+    end
+  endfunction
+
+  function automatic string lane_name(input int lane);
+    if (lane == 0) return "syndrome";
+    if (lane == 1) return "verify";
+    return "no";
+  endfunction
+
+  task automatic check_burst(input int c, input int serial, input string what);
+    int id;
+    int replays;
+    int lane;
+    bit failed;
+    id = id_of(serial);
+    wait_ended(c, serial, 3000);
+    predict_burst(burst_plan[c][id], replays, lane, failed);
+    if (burst_replays[c][id] != replays || burst_end_lane[c][id] != lane ||
+        burst_end_fail[c][id] != failed) begin
+      fail($sformatf("ch%0d: %s, burst %0d replayed %0d times and ended on the %s lane with fail %0d, the model gives %0d replays, %s lane, fail %0d",
+                     c, what, serial, burst_replays[c][id], lane_name(burst_end_lane[c][id]),
+                     burst_end_fail[c][id], replays, lane_name(lane), failed));
+    end
+  endtask
+
+  task automatic send_checked(input int c, input plan_t plan, input string what);
+    int serial;
+    send_burst(c, plan, serial);
+    check_burst(c, serial, what);
+  endtask
+
+  task automatic deliver_first(input int c, input int serial, input int at);
+    syndrome_at(c, serial, burst_plan[c][id_of(serial)].syndromes[0], at);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Directed cases of one channel
+  // --------------------------------------------------------------------------
+
+  plan_t case_plans [CH][$];
+  string case_names [CH][$];
+
+  function automatic void add_plan(input int c, input plan_t plan, input string what);
+    case_plans[c].push_back(plan);
+    case_names[c].push_back(what);
+  endfunction
+
+  // Bursts that a case sends one at a time, each checked before the next
+  function automatic void plan_case(input int c, input string name);
+    plan_t plan;
+    int    pair;
+    case_plans[c].delete();
+    case_names[c].delete();
+    case (name)
+      "one_corrected": begin
+        for (int j = 0; j < 8; j++) add_plan(c, first_plan(corrected_at(8'(1 << j))), "one corrected codeword");
+      end
+
+      // Every pair of codewords, shared out over the channels
+      "two_corrected": begin
+        pair = 0;
+        for (int a = 0; a < 8; a++) begin
+          for (int b = a + 1; b < 8; b++) begin
+            if (pair % CH == c) begin
+              add_plan(c, first_plan(corrected_at(8'(1 << a) | 8'(1 << b))),
+                       $sformatf("two corrected codewords %0d and %0d", a, b));
+            end
+            pair++;
+          end
+        end
+      end
+
+      "eight_corrected": begin
+        add_plan(c, first_plan(corrected_at(8'hFF)), "eight corrected codewords");
+        plan = first_plan(corrected_at(8'hFF));
+        plan.read_mode[1] = READ_MISMATCH;
+        add_plan(c, plan, "eight corrected codewords, then a mismatch");
+        plan = first_plan(corrected_at(8'hFF));
+        plan.read_mode[1] = READ_NONE;
+        add_plan(c, plan, "eight corrected codewords, then a time-out");
+      end
+
+      "replay_corrected": begin
+        plan = first_plan(corrected_at(random_mask(2)));
+        plan.syndromes[1] = corrected_at(random_mask(2));
+        add_plan(c, plan, "two corrected on the first and on the replay");
+        plan = first_plan(uncorrectable_syndromes(1));
+        plan.syndromes[1] = corrected_at(8'hFF);
+        add_plan(c, plan, "uncorrectable, then eight corrected on the replay");
+        plan = first_plan(corrected_at(random_mask(3)));
+        plan.read_mode[1] = READ_MISMATCH;
+        plan.syndromes[2] = corrected_at(random_mask(4));
+        add_plan(c, plan, "corrected on the second replay after a mismatch");
+
+        // The replay's own syndromes right behind its last beat
+        plan = first_plan(corrected_at(random_mask(2)));
+        plan.syndromes[1]   = corrected_at(random_mask(urange(2, 8)));
+        plan.syn_latency[1] = 8'd2;
+        add_plan(c, plan, "corrected on the replay two cycles after its last beat");
+      end
+
+      "mixed": begin
+        add_plan(c, first_plan(mixed_at(random_mask(1))), "one corrected and one uncorrectable");
+        plan = first_plan(mixed_at(random_mask(2)));
+        plan.syndromes[1] = mixed_at(random_mask(2));
+        plan.syndromes[2] = corrected_at(random_mask(3));
+        add_plan(c, plan, "two corrected and one uncorrectable, twice");
+        plan = first_plan(mixed_at(random_mask(7)));
+        for (int t = 1; t <= TRIES; t++) plan.syndromes[t] = mixed_at(random_mask(urange(1, 6)));
+        add_plan(c, plan, "corrected and uncorrectable on every try");
+      end
+
+      // Review finding R8 and the other ways to end on the third replay
+      "tries": begin
+        plan = first_plan(64'h0);
+        for (int t = 0; t <= TRIES; t++) plan.syndromes[t] = corrected_at(random_mask(2));
+        add_plan(c, plan, "two corrected on every try");
+        plan = first_plan(corrected_at(random_mask(2)));
+        for (int t = 1; t <= TRIES; t++) plan.read_mode[t] = READ_MISMATCH;
+        add_plan(c, plan, "three mismatches");
+        plan = first_plan(corrected_at(random_mask(2)));
+        for (int t = 1; t <= TRIES; t++) plan.read_mode[t] = READ_NONE;
+        add_plan(c, plan, "three time-outs");
+        plan = first_plan(corrected_at(random_mask(3)));
+        for (int t = 1; t <= TRIES; t++) plan.syndromes[t] = uncorrectable_syndromes(1);
+        add_plan(c, plan, "three uncorrectable replays");
+        plan = first_plan(corrected_at(random_mask(2)));
+        plan.syndromes[1] = uncorrectable_syndromes(1);
+        plan.syndromes[2] = corrected_at(random_mask(2));
+        plan.read_mode[2] = READ_MISMATCH;
+        plan.syndromes[3] = corrected_at(8'hFF);
+        add_plan(c, plan, "retired by the verify-read of the third replay");
+      end
+      default: ;
+    endcase
+  endfunction
+
+  // Syndromes on consecutive cycles queue seven bursts behind the first
+  task automatic queued_corrected(input int c);
+    plan_t plan;
+    int    first;
+    int    serial;
+    int    at;
+    for (int k = 0; k < 8; k++) begin
+      plan = first_plan(corrected_at(random_mask(2)));
+      plan.syn_hold[0] = 1'b1;
+      promise_bursts(c, plan, 1, serial);
+      if (k == 0) first = serial;
+    end
+    wait_sent_all(c, first, 8);
+    at = cycle + 4;
+    for (int k = 0; k < 8; k++) deliver_first(c, first + k, at + k);
+    for (int k = 0; k < 8; k++) check_burst(c, first + k, "two corrected codewords, queued");
+  endtask
+
+  // Exact replay latency with ingress bursts at fixed edges, as in the
+  // replay run, each started by corrected codewords
+  task automatic replay_phases(input int c);
+    string names      [4];
+    int    first      [4];
+    int    bursts     [4];
+    bit    again      [4];
+    int    latency    [4];
+    int    corrected  [4];
+    int    pause_at   [4][2];
+    int    length     [4][2];
+    names     = '{"revision B spare edge", "revision B direct start", "revision B burst in window",
+                  "revision B open burst"};
+    first     = '{-11, -10, 0, -2};
+    bursts    = '{8, 8, 1, 4};
+    again     = '{1'b0, 1'b0, 1'b0, 1'b1};
+    latency   = '{7, 6, 6, 6};
+    corrected = '{2, 8, 2, 3};
+    pause_at  = '{'{0, 0}, '{0, 0}, '{0, 0}, '{4, 0}};
+    length    = '{'{0, 0}, '{0, 0}, '{0, 0}, '{16, 0}};
+    knob_lat_first_min = 40;
+    knob_lat_first_max = 40;
+    for (int p = 0; p < 4; p++) begin
+      replay_phase(c, names[p], first[p], bursts[p], again[p], latency[p], 6, pause_at[p], length[p],
+                   corrected[p]);
+    end
+  endtask
+
+  // A revision B replay and a second replay k cycles behind it under
+  // full-rate traffic
+  task automatic replay_pairs_rev_b(input int c);
+    plan_t plan;
+    int    first;
+    int    second;
+    int    at;
+    for (int k = 1; k <= 14; k++) begin
+      first  = next_serial[c] + 1;
+      second = next_serial[c] + 3;
+      plan = first_plan(corrected_at(random_mask(urange(2, 8))));
+      plan.syn_hold[0] = 1'b1;
+      directed_plan[plan_key(c, first)] = plan;
+      plan = first_plan(k % 2 == 0 ? uncorrectable_syndromes(1) : corrected_at(random_mask(2)));
+      plan.syn_hold[0] = 1'b1;
+      directed_plan[plan_key(c, second)] = plan;
+      wait_sent(c, second);
+      at = cycle + 20;
+      while (syn_slot_valid[c][at % SLOTS] || syn_slot_valid[c][(at + k) % SLOTS]) at++;
+      deliver_first(c, first, at);
+      deliver_first(c, second, at + k);
+      note(c, $sformatf("pair %0d apart: bursts %0d and %0d, tags %0d and %0d, syndromes at %0d", k,
+                        first, second, burst_tag_dfi[c][id_of(first)],
+                        burst_tag_dfi[c][id_of(second)], at));
+      for (int m = 0; m < 2; m++) begin
+        check_burst(c, m == 0 ? first : second, $sformatf("burst %0d of a pair %0d cycles apart", m, k));
+      end
+    end
+  endtask
+
+  // A burst held in VERIFY, with a revision B replay queued behind it
+  task automatic queue_behind_verify(input int c);
+    plan_t plan;
+    int    tag;
+    plan = first_plan(corrected_at(random_mask(2)));
+    plan.read_mode[1] = READ_HOLD;
+    case_held[c] = next_serial[c] + 1;
+    directed_plan[plan_key(c, case_held[c])] = plan;
+    plan = first_plan(corrected_at(random_mask(urange(2, 8))));
+    plan.syn_hold[0] = 1'b1;
+    case_queued[c] = next_serial[c] + 3;
+    directed_plan[plan_key(c, case_queued[c])] = plan;
+    wait_sent(c, case_queued[c]);
+    wait_verify(c, case_held[c], 1);
+    tag = burst_tag_dfi[c][id_of(case_queued[c])];
+    void'(schedule_syndrome(c, tag, burst_plan[c][id_of(case_queued[c])].syndromes[0], cycle + 3));
+    wait_cycles(12);
+    if (ent_state[c][tag] != ENTRY_QUEUED) begin
+      fail($sformatf("ch%0d: tag %0d in %s instead of waiting for its replay", c, tag,
+                     ent_state[c][tag].name()));
+    end
+  endtask
+
+  // The simulator build copies a task into every place that calls it. Each
+  // channel needs a copy of its own, which keeps the channels' variables
+  // apart, and every_channel is called from run_case alone, which keeps the
+  // build time down.
+  task automatic channel_step(input int c, input string name);
+    plan_case(c, name);
+    for (int i = 0; i < case_plans[c].size(); i++) send_checked(c, case_plans[c][i], case_names[c][i]);
+    case (name)
+      "two_corrected": queued_corrected(c);
+      "phases":        replay_phases(c);
+      "pairs":         replay_pairs_rev_b(c);
+      "queue":         queue_behind_verify(c);
+      default: ;
+    endcase
+  endtask
+
+  task automatic every_channel(input string name);
+    fork
+      channel_step(0, name);
+      channel_step(1, name);
+      channel_step(2, name);
+      channel_step(3, name);
+    join
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Steps of the whole block
+  // --------------------------------------------------------------------------
+
+  int stalls_before  [CH];
+  int replays_before [CH];
+  int checks_before;
+
+  task automatic full_rate_traffic();
+    knob_unc_first     = 5;
+    knob_corr_first    = 100;
+    knob_corr_max      = 1;
+    knob_corr_multi    = 10;
+    knob_unc_retry     = 50;
+    knob_mismatch      = 40;
+    knob_lat_first_min = 40;
+    knob_lat_first_max = SYNDROME_LIMIT;
+    knob_lat_retry_min = 10;
+    knob_lat_retry_max = 60;
+    knob_read_min      = 8;
+    knob_read_max      = 40;
+    knob_read_gap      = 2;
+    for (int c = 0; c < CH; c++) begin
+      stalls_before[c]  = stall_cycles[c];
+      replays_before[c] = replays[c];
+      max_gap[c]        = 0;
+    end
+    checks_before = replay_checks;
+    full_rate(ADDRS);
+    wait_cycles(1000);
+  endtask
+
+  task automatic full_rate_gaps();
+    wait_cycles(400);
+    for (int c = 0; c < CH; c++) begin
+      $display("ch%0d: %0d replays at full rate, %0d stall cycles, longest gap %0d", c,
+               replays[c] - replays_before[c], stall_cycles[c] - stalls_before[c], max_gap[c]);
+      if (stall_cycles[c] - stalls_before[c] > 4 * (replays[c] - replays_before[c])) begin
+        fail($sformatf("ch%0d: ingress lost %0d cycles over %0d replays", c,
+                       stall_cycles[c] - stalls_before[c], replays[c] - replays_before[c]));
+      end
+      if (max_gap[c] > 4) fail($sformatf("ch%0d: ingress gap of %0d cycles", c, max_gap[c]));
+    end
+    if (replay_checks - checks_before < 20) begin
+      fail($sformatf("only %0d replays started from idle at full rate", replay_checks - checks_before));
+    end
+    drain(3000);
+    knob_unc_first  = 0;
+    knob_corr_first = 0;
+    knob_corr_multi = 0;
+    knob_unc_retry  = 0;
+    knob_mismatch   = 0;
+  endtask
+
+  task automatic reset_traffic();
+    // The held verify-read must outlast the set-up of every channel
+    set_register(REG_VERIFY_TIMEOUT, 1000);
+    knob_unc_first     = 5;
+    knob_corr_first    = 100;
+    knob_corr_max      = 1;
+    knob_corr_multi    = 10;
+    knob_lat_first_min = 20;
+    knob_lat_first_max = 150;
+    knob_lat_retry_min = 6;
+    knob_lat_retry_max = 30;
+    knob_read_min      = 6;
+    knob_read_max      = 30;
+    full_rate(ADDRS);
+    wait_cycles(600);
+  endtask
+
+  task automatic reset_with_queue();
+    plan_t        plan;
+    int           tag;
+    int           lone [CH];
+    logic [511:0] data;
+    core_reset(20);
+
+    // Returns of the held and the queued burst inside the quiet period
+    for (int c = 0; c < CH; c++) begin
+      tag  = burst_tag_dfi[c][id_of(case_held[c])];
+      data = dram_of(c, case_held[c]);
+      schedule_readback(c, verify_tag(tag, 1), data, release_edge + 80, 0);
+      tag = burst_tag_dfi[c][id_of(case_queued[c])];
+      void'(schedule_syndrome(c, tag, corrected_at(random_mask(2)), release_edge + 60));
+    end
+
+    // The first new bursts replay on their corrected codewords
+    for (int c = 0; c < CH; c++) begin
+      case_fresh[c] = next_serial[c];
+      for (int s = 0; s < 4; s++) begin
+        directed_plan[plan_key(c, case_fresh[c] + s)] = first_plan(corrected_at(random_mask(urange(2, 8))));
+      end
+    end
+    wait_cycles(100);
+    if (sched_throttle != 4'hF) fail($sformatf("sched_throttle %b during the quiet period", sched_throttle));
+    while (first_accept_after_reset < 0) begin
+      @(posedge clk);
+      if (cycle > quiet_end + QUIET_SLACK) begin
+        fail($sformatf("no beat accepted %0d cycles after the core reset ended", cycle - release_edge));
+        break;
+      end
+    end
+    for (int c = 0; c < CH; c++) begin
+      for (int s = 0; s < 4; s++) check_burst(c, case_fresh[c] + s, "first bursts after a core reset");
+    end
+    wait_cycles(400);
+    drain(3000);
+
+    // A reset pulse at each edge around a lone revision B decision at N
+    knob_unc_first  = 0;
+    knob_corr_first = 0;
+    knob_corr_multi = 0;
+    set_register(REG_VERIFY_TIMEOUT, 64);
+    for (int offset = -2; offset <= 6; offset++) begin
+      int at;
+      plan = first_plan(64'h0);
+      plan.syn_hold[0] = 1'b1;
+      for (int c = 0; c < CH; c++) begin
+        plan.syndromes[0] = corrected_at(random_mask(urange(2, 8)));
+        send_burst(c, plan, lone[c]);
+      end
+      for (int c = 0; c < CH; c++) wait_sent(c, lone[c]);
+      at = cycle + 8;
+      for (int c = 0; c < CH; c++) deliver_first(c, lone[c], at);
+      while (cycle < at + offset) @(posedge clk);
+      core_reset(4);
+      wait_quiet_end();
+      for (int c = 0; c < CH; c++) send_burst(c, first_plan(corrected_at(random_mask(2))), lone[c]);
+      for (int c = 0; c < CH; c++) check_burst(c, lone[c], $sformatf("after a reset %0d edges from N", offset));
+    end
+  endtask
+
+  // A case is a list of steps. Steps of one channel run on every channel at
+  // once, the others on the whole block.
+  task automatic run_case(input string name);
+    string steps [$];
+    int    errors_before;
+    if (only_case != "" && only_case != name) return;
+    errors_before = errors;
+    case (name)
+      "full_rate":  steps = '{"phases", "full_rate_traffic", "pairs", "full_rate_gaps"};
+      "core_reset": steps = '{"reset_traffic", "queue", "reset_with_queue"};
+      default:      steps = '{name};
+    endcase
+    foreach (steps[i]) begin
+      case (steps[i])
+        "full_rate_traffic": full_rate_traffic();
+        "full_rate_gaps":    full_rate_gaps();
+        "reset_traffic":     reset_traffic();
+        "reset_with_queue":  reset_with_queue();
+        default:             every_channel(steps[i]);
+      endcase
+    end
+    drain(3000);
+    $display("CASE %s %s", name, errors == errors_before ? "PASS" : "FAIL");
+  endtask
+
+  // Directed cases of the revision B replay rule, one at a time with +case
+  task automatic test_rev_b();
+    localparam int TIMEOUT = 64;
+    string names [8];
+    bit    known;
+    names = '{"one_corrected", "two_corrected", "eight_corrected", "replay_corrected", "mixed",
+              "tries", "full_rate", "core_reset"};
+    if (!revision_b) begin
+      fail("the revision B cases need the revision B decision of the reference model");
+      return;
+    end
+    known = (only_case == "");
+    foreach (names[i]) if (names[i] == only_case) known = 1'b1;
+    if (!known) begin
+      fail($sformatf("unknown case %s", only_case));
+      return;
+    end
+    configure(0, cfg_entries);
+    set_register(REG_VERIFY_TIMEOUT, TIMEOUT);
+    knob_corr_first    = 0;
+    knob_corr_max      = 1;
+    knob_lat_first_min = 20;
+    knob_lat_first_max = 20;
+    wait_quiet_end();
+    foreach (names[i]) run_case(names[i]);
+    finish_test(3000);
+  endtask
+
+  // Sustained traffic in which a share of the bursts returns 2 to 8
+  // corrected codewords on its first transmission, 5 per mille unless
+  // +share_rev_b gives another. Every syndrome comes at the latency limit,
+  // replays included, and the window stays at ENTRIES so that only the
+  // replays' ingress gaps cost throughput.
+  //
+  // A slice replays one burst at a time, and each takes about 210 cycles to
+  // its verify result here, so shares above about 9 per mille build a queue
+  // without end. The entries then fill, and the bound below fails.
+  task automatic test_workload_rev_b();
+    localparam int LOOP = 192;
+    int     share_per_mille;
+    longint cycles;
+    longint bound;
+    real    gbps;
+    real    share;
+    if (!$value$plusargs("share_rev_b=%d", share_per_mille)) share_per_mille = 5;
+    configure(0, cfg_entries);
+    knob_idle_junk     = 1'b0;
+    knob_corr_first    = 150;
+    knob_corr_max      = 1;
+    knob_corr_multi    = share_per_mille;
+    knob_lat_first_min = SYNDROME_LIMIT;
+    knob_lat_first_max = SYNDROME_LIMIT;
+    knob_lat_retry_min = SYNDROME_LIMIT;
+    knob_lat_retry_max = SYNDROME_LIMIT;
+    measured_bursts  = 0;
+    measured_multi   = 0;
+    measured_replays = 0;
+    full_rate(ADDRS);
+    measure_from = cycle + 4 * LOOP;
+    measure_to   = measure_from + 32 * LOOP;
+    while (cycle < measure_to) @(posedge clk);
+    cycles = longint'(measure_to - measure_from);
+    gbps   = throughput_gbps(measured_bursts, cycles);
+    share  = 100.0 * real'(measured_multi) / real'(measured_bursts);
+    $display("revision B workload: %0.1f%% of bursts drawn with 2 to 8 corrected codewords, %0.2f%% measured (%0d of %0d), %0d replays",
+             share_per_mille / 10.0, share, measured_multi, measured_bursts, measured_replays);
+    $display("FIGURE share_rev_b_pct %0.2f", share);
+    $display("FIGURE gbps_rev_b %0.2f", gbps);
+
+    // Each replay costs its channel two bursts, and one more at each end of
+    // the window
+    bound = longint'(CH) * cycles / 2 - 2 * measured_replays - 2 * CH;
+    if (measured_bursts < bound) begin
+      fail($sformatf("revision B workload reaches %0.2f GB/s, below %0.2f for %0d replays", gbps,
+                     throughput_gbps(bound, cycles), measured_replays));
+    end
+    if (measured_multi == 0) fail("revision B workload measured no burst with two or more corrected codewords");
+    finish_test(3000);
+  endtask
+
   // WIN_MIN of 0 with bad periods at a window of 1
   task automatic test_win_min();
     logic [31:0] value;
@@ -3344,6 +3962,11 @@
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 12;
     if ($test$plusargs("revision_b")) revision_b = 1'b1;
+    if (!$value$plusargs("case=%s", only_case)) only_case = "";
+
+    // A model of revision B alone replays on two corrected codewords
+    // whatever the switch, so the bench follows its decision
+    revision_b = replay_needed(CLASS_CORRECTED, 2, 0, revision_b);
     trace = $test$plusargs("trace");
     void'($urandom(seed));
     $readmemh("tests/cases/hsiao_known_answers.hex", known_answer);
@@ -3352,14 +3975,20 @@
     power_up();
     learn_entries();
     case (test_name)
-      "workload":          test_workload();
+      "workload": begin
+        test_workload();
+        if (revision_b) test_workload_rev_b();
+      end
       "replay":            test_replay();
       "verify":            test_verify();
       "same_address":      test_same_address();
       "core_reset":        test_core_reset();
       "apb_reset":         test_apb_reset();
       "storm":             test_storm();
-      "corrected":         test_corrected();
+      "corrected": begin
+        if (only_case == "") test_corrected();
+        if (revision_b || only_case != "") test_rev_b();
+      end
       "win_min":           test_win_min();
       "registers":         test_registers();
       "retire_same_cycle": test_retire_same_cycle();
