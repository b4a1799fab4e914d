--- a/tb/geneva_tb.sv
+++ b/tb/geneva_tb.sv
@@ -218,6 +218,14 @@
   int boundaries_seen = 0;
   int earliest_strobes = 0;
 
+  // the last clip event of the model, and whether a boundary took the same edge
+  int clip_edge = -1;
+  real clip_time = 0.0;
+  bit clip_with_boundary = 0;
+  event clip_happened;
+  logic [39:0] last_status = '0;
+  int checked_clip_flags = 0;
+
   // directed DAC cases: the sample driven with a tag, and the tag of each sample captured since the core reset
   typedef struct {
     string name_i;
@@ -306,6 +314,12 @@
       if (model.boundaries != boundaries_before && !model.last_boundary_overrun && load_kind_before == LOAD_RAMP &&
           load_edges_before == S + 4)
         earliest_strobes++;
+      if (model.clip_now) begin
+        clip_edge = core_edges;
+        clip_time = $realtime;
+        clip_with_boundary = model.boundaries != boundaries_before;
+        -> clip_happened;
+      end
       if (model.samples_computed != computed) begin
         note_corners();
         if (trace && model.boundaries != boundaries_seen)
@@ -505,7 +519,7 @@
         slot.accepted = slot.out_valid === 1'b1 && slot.out[44:40] === {KIND_REPLY, REPLY_ACCEPTED};
       end
       default: begin
-        if (slot.out_valid !== 1'b1 || slot.out[47:40] !== {3'd0, KIND_REPLY, REPLY_STATUS} || slot.out[39:25] !== '0 ||
+        if (slot.out_valid !== 1'b1 || slot.out[47:40] !== {3'd0, KIND_REPLY, REPLY_STATUS} || slot.out[39:26] !== '0 ||
             (!slot.relaxed && slot.out[STATUS_CORE_RESET] !== slot.core_flag))
           fail($sformatf("ring slot %0d: status reply %b %h (core reset seen %b)", slot.edge_number, slot.out_valid,
                          slot.out, slot.core_flag));
@@ -691,6 +705,7 @@
     wait_until(last_ring_release + RECOVERY_NS);
     wait_until(last_core_release + RECOVERY_NS);
     status_read(status);
+    last_status = status;
     expected = model.status_levels();
     mask = model.status_level_mask();
     checked_status++;
@@ -704,6 +719,11 @@
       fail($sformatf("%s: play refused flag %b, expected %b", where, status[STATUS_PLAY_REFUSED], model.event_play_refused));
     if (!(model.event_overrun_maybe && !model.event_overrun) && status[STATUS_OVERRUN] !== model.event_overrun)
       fail($sformatf("%s: overrun flag %b, expected %b", where, status[STATUS_OVERRUN], model.event_overrun));
+    if (!(model.event_clip_maybe && !model.event_clip)) begin
+      checked_clip_flags++;
+      if (status[STATUS_CLIP] !== model.event_clip)
+        fail($sformatf("%s: clip flag %b, expected %b", where, status[STATUS_CLIP], model.event_clip));
+    end
     if (status[STATUS_CORE_RESET] !== 1'b0) fail($sformatf("%s: core reset flag set at rest", where));
   endtask
 
@@ -713,7 +733,8 @@
     wait_ns(SETTLE_NS);
     status_clear(status);
     model.clear_events();
-    if (status[22:20] !== 3'b000) fail($sformatf("status clear replied with flags %b", status[22:20]));
+    if ({status[STATUS_CLIP], status[22:20]} !== 4'b0000)
+      fail($sformatf("status clear replied with flags %b", {status[STATUS_CLIP], status[22:20]}));
   endtask
 
   // bist tasks
@@ -1211,9 +1232,11 @@
     for (int k = 1; k < distance; k++) items.push_back(ring_item(0, '0));
     items.push_back(ring_item(1, control_word(OP_STATUS_READ, '0)));
     ring_burst(items, slots);
-    if (slots[0].out[22:20] !== 3'b000) fail($sformatf("clear replied with flags %b", slots[0].out[22:20]));
-    if (slots[distance].out[22:20] !== 3'b000)
-      fail($sformatf("read %0d ring cycles after a clear shows flags %b", distance, slots[distance].out[22:20]));
+    if ({slots[0].out[STATUS_CLIP], slots[0].out[22:20]} !== 4'b0000)
+      fail($sformatf("clear replied with flags %b", {slots[0].out[STATUS_CLIP], slots[0].out[22:20]}));
+    if ({slots[distance].out[STATUS_CLIP], slots[distance].out[22:20]} !== 4'b0000)
+      fail($sformatf("read %0d ring cycles after a clear shows flags %b", distance,
+                     {slots[distance].out[STATUS_CLIP], slots[distance].out[22:20]}));
     checked_status++;
     model.clear_events();
   endtask
@@ -1321,7 +1344,8 @@
     for (int k = 0; k < 6; k++) items.push_back(ring_item(1, control_word(OP_STATUS_READ, '0)));
     ring_burst(items, slots);
     foreach (slots[k])
-      if (slots[k].out[22:20] !== 3'b000) fail($sformatf("flags %b in read %0d after a clear", slots[k].out[22:20], k));
+      if ({slots[k].out[STATUS_CLIP], slots[k].out[22:20]} !== 4'b0000)
+        fail($sformatf("flags %b in read %0d after a clear", {slots[k].out[STATUS_CLIP], slots[k].out[22:20]}, k));
     model.clear_events();
 
     // overrun events racing a clear; the ramp index tells when the snapshot arrived
@@ -2522,6 +2546,557 @@
       fail("prepared: the boundaries at the earliest edge after a load are not those planned");
   endtask
 
+  // the banks of the clip tests hold every scatterer at phase 0, where its cosine is 8191 and its sine 0, so that
+  // z in I follows x_i alone, z in Q follows x_q alone and a zero sample gives zero in both
+  localparam int SNAPSHOT_CYCLES = 32;
+  localparam int RACE_SLOTS = 20;
+
+  task automatic clip_bank(int bank, int ramps, int gain);
+    bist_enable(1);
+    for (int r = 0; r < ramps; r++)
+      for (int n = 0; n < SCATTERERS; n++)
+        bist_access(1, model.sram_index(n / S, bank), r * S + n % S, make_entry('0, gain, '0, 1), '1);
+    bist_enable(0);
+    core_flush();
+  endtask
+
+  task automatic push_zeros(int count, bit start = 0);
+    for (int k = 0; k < count; k++) push_sample(start && k == 0, 0, 0);
+  endtask
+
+  // plays a bank from rest on zero samples, so that nothing clips on the way
+  task automatic start_quiet(int bank, int length);
+    core_flush();
+    command(play_word(bank, length));
+    push_zeros(S + 6, 1);
+    push_zeros(S + 6, 1);
+    core_flush();
+    if (!model.plays || model.play_bank != bank || model.pending)
+      fail($sformatf("model does not play bank %0d after two boundaries", bank));
+  endtask
+
+  // the flag at rest, against the model and against what the case plans
+  task automatic check_clip(string where, bit expected);
+    check_status(where);
+    checked_clip_flags++;
+    if (last_status[STATUS_CLIP] !== expected)
+      fail($sformatf("%s: clip flag %b, expected %b", where, last_status[STATUS_CLIP], expected));
+    if (!model.event_clip_maybe && model.event_clip != expected)
+      fail($sformatf("%s: the model gives clip flag %b, the case plans %b", where, model.event_clip, expected));
+  endtask
+
+  // a large sample of either sign, which clips at full gain on every scatterer
+  function automatic int clipping_sample();
+    return rng.chance(50) ? rng.range(1024, SAMPLE_MAX) : -rng.range(1024, -SAMPLE_MIN);
+  endfunction
+
+  task automatic test_clip_channels();
+    int clips_i;
+    int clips_q;
+    int x;
+    int y;
+    string name;
+    clip_bank(BANK_A, 1, 16383);
+    start_quiet(BANK_A, 1);
+    quiet_clear();
+    check_clip("clip flag after reset", 0);
+
+    // a run that saturates in one channel, while the other stays small
+    for (int c = 0; c < 4; c++) begin
+      name = $sformatf("saturation in %s %s", c < 2 ? "I" : "Q", c % 2 ? "below" : "above");
+      clips_i = model.clips_i;
+      clips_q = model.clips_q;
+      for (int k = 0; k < 6; k++) begin
+        x = rng.range(1024, SAMPLE_MAX);
+        if (c % 2) x = -x - 1;
+        y = rng.range(-400, 400);
+        if (c < 2) push_sample(0, x, y);
+        else push_sample(0, y, x);
+      end
+      push_zeros(8);
+      core_flush();
+      if (model.clips_i - clips_i != (c < 2 ? 6 : 0) || model.clips_q - clips_q != (c < 2 ? 0 : 6))
+        fail($sformatf("%s: the model gives %0d clips in I and %0d in Q", name, model.clips_i - clips_i,
+                       model.clips_q - clips_q));
+      check_clip(name, 1);
+
+      // the flag stays through results that do not clip, until a clear
+      for (int k = 0; k < 40; k++) begin
+        x = rng.range(-400, 400);
+        y = rng.range(-400, 400);
+        push_sample(0, x, y);
+      end
+      core_flush();
+      wait_ns(1000.0);
+      check_clip({name, ", later"}, 1);
+      quiet_clear();
+      check_clip({name, ", cleared"}, 0);
+    end
+
+    // both channels at once, and a single clipping sample among quiet ones
+    push_sample(0, SAMPLE_MAX, SAMPLE_MIN);
+    push_zeros(8);
+    check_clip("saturation in I and Q", 1);
+    quiet_clear();
+    for (int k = 0; k < 20; k++) begin
+      x = rng.range(-400, 400);
+      push_sample(0, k == 9 ? SAMPLE_MIN : x, 0);
+    end
+    check_clip("one clipping sample", 1);
+    quiet_clear();
+    check_clip("clip channels end", 0);
+  endtask
+
+  // the sample whose z is the lowest or the highest that rounds to r, searched over the bank B ramps of the DAC range
+  // cases; of the values tested only -8193, -8192 and 8192 clip
+  typedef struct {
+    string name;
+    int r;
+    bit lowest;
+    int ramp;
+    int x;
+    int z;
+  } clip_code_t;
+
+  function automatic clip_code_t clip_code(int r, bit lowest);
+    clip_code_t c;
+    int lo;
+    int hi;
+    int mid;
+    int z;
+    c.r = r;
+    c.lowest = lowest;
+    if (lowest) c.name = $sformatf("r = %0d, lowest z", r);
+    else c.name = $sformatf("r = %0d, highest z", r);
+    c.ramp = -1;
+    for (int ramp = 0; ramp < RANGE_FAR; ramp++) begin
+      lo = SAMPLE_MIN;
+      hi = SAMPLE_MAX;
+      while (lo < hi) begin
+        if (lowest) begin
+          mid = lo + (hi - lo) / 2;
+          if (rounded(range_z(ramp, mid)) < r) lo = mid + 1;
+          else hi = mid;
+        end else begin
+          mid = lo + (hi - lo + 1) / 2;
+          if (rounded(range_z(ramp, mid)) > r) hi = mid - 1;
+          else lo = mid;
+        end
+      end
+      z = range_z(ramp, lo);
+      if (rounded(z) == r && (c.ramp < 0 || (lowest ? z < c.z : z > c.z))) begin
+        c.ramp = ramp;
+        c.x = lo;
+        c.z = z;
+      end
+    end
+    return c;
+  endfunction
+
+  task automatic test_clip_codes();
+    clip_code_t codes [$];
+    clip_code_t c;
+    dac_case_t d;
+    int clips;
+    bit expected;
+    int cases;
+    cases = dac_cases.size();
+    codes.push_back(clip_code(-8193, 0));
+    codes.push_back(clip_code(-8192, 1));
+    codes.push_back(clip_code(-8192, 0));
+    codes.push_back(clip_code(-8191, 1));
+    codes.push_back(clip_code(-8191, 0));
+    codes.push_back(clip_code(8191, 1));
+    codes.push_back(clip_code(8191, 0));
+    codes.push_back(clip_code(8192, 1));
+    codes.push_back(clip_code(8192, 0));
+    foreach (codes[k]) begin
+      if (codes[k].ramp < 0) begin
+        fail($sformatf("clip codes: no range ramp gives %s", codes[k].name));
+        return;
+      end
+      $display("clip code: %s, z %0d in range ramp %0d, sample %0d", codes[k].name, codes[k].z, codes[k].ramp,
+               codes[k].x);
+    end
+
+    bist_enable(1);
+    for (int r = 0; r < RANGE_RAMPS; r++)
+      for (int n = 0; n < SCATTERERS; n++)
+        bist_access(1, model.sram_index(n / S, BANK_B), r * S + n % S, make_entry('0, range_gain(r, n), '0, 1), '1);
+    bist_enable(0);
+    core_flush();
+    start_quiet(BANK_B, RANGE_RAMPS);
+    quiet_clear();
+
+    // each value in I, then in Q, in a ramp of its own
+    for (int k = 0; k < 2 * codes.size(); k++) begin
+      c = codes[k / 2];
+      expected = c.r < DAC_MIN || c.r > DAC_MAX;
+      while ((model.ramp_index + 1) % RANGE_RAMPS != c.ramp) begin
+        push_zeros(S + 6, 1);
+        core_flush();
+      end
+      d.name_i = k % 2 ? "zero" : c.name;
+      d.z_i = k % 2 ? 0 : c.z;
+      d.expected_i = k % 2 ? 0 : round_saturate(c.z);
+      d.name_q = k % 2 ? c.name : "zero";
+      d.z_q = k % 2 ? c.z : 0;
+      d.expected_q = k % 2 ? round_saturate(c.z) : 0;
+      dac_cases.push_back(d);
+      clips = model.clips;
+      push_sample(1, 0, 0);
+      push_case(0, k % 2 ? 0 : c.x, k % 2 ? c.x : 0, dac_cases.size() - 1);
+      push_zeros(S + 4);
+      core_flush();
+      if (model.clips - clips != int'(expected))
+        fail($sformatf("clip codes: %s gives %0d clips in the model", c.name, model.clips - clips));
+      check_clip($sformatf("%s in %s", c.name, k % 2 ? "Q" : "I"), expected);
+      if (expected) begin
+        quiet_clear();
+        check_clip($sformatf("%s in %s, cleared", c.name, k % 2 ? "Q" : "I"), 0);
+      end
+    end
+    $display("clip codes: %0d of %0d dac words checked", checked_dac_cases, dac_cases.size() - cases);
+    if (checked_dac_cases != dac_cases.size() - cases) fail("clip codes: not every dac word was checked");
+  endtask
+
+  // One clip race. The clipping sample starts a short ramp and waits in stage 10 while the ring reads, and the next
+  // boundary sample, which overruns, takes it into the dac register, so that the clip, the overrun and the new ramp
+  // index share one core edge and one snapshot. The boundary sample follows delay core cycles after the first ring
+  // slot, or at the first later edge whose clip falls on the given residue of the snapshot period. The burst clears
+  // in one slot, in every slot or in none.
+  typedef struct {
+    int edge_number;
+    real edge_time;
+    real arrival;
+  } clip_arrival_t;
+
+  clip_arrival_t clip_arrivals [$];
+  int clip_lead = 3;
+  int clip_races_before = 0;
+  int clip_races_with = 0;
+  int clip_races_after = 0;
+  int clip_index_lead [2] = '{0, 0};
+
+  task automatic clip_race(int clear_slot, bit clear_all, int delay, int residue = -1);
+    ring_slot_t items [$];
+    ring_slot_t slots [$];
+    clip_arrival_t arrival;
+    int old_index;
+    int clips;
+    int pushed;
+    int first_clip;
+    int first_index;
+    int cleared_at;
+    bit expected;
+    bit clears [RACE_SLOTS];
+    real bound;
+    string what;
+
+    foreach (clears[k]) clears[k] = clear_all || k == clear_slot;
+
+    if (rng.chance(50)) push_sample(1, clipping_sample(), 0);
+    else push_sample(1, 0, clipping_sample());
+    push_zeros(7);
+    quiet_clear();
+    old_index = model.ramp_index;
+    clips = model.clips;
+    for (int k = 0; k < RACE_SLOTS; k++)
+      items.push_back(ring_item(1, control_word(clears[k] ? OP_STATUS_CLEAR : OP_STATUS_READ, '0)));
+    fork
+      ring_burst(items, slots);
+      begin
+        @(negedge clk_ring);
+        repeat (delay) @(negedge clk_core);
+        if (residue >= 0)
+          while ((core_edges + clip_lead) % SNAPSHOT_CYCLES != residue) @(negedge clk_core);
+        pushed = core_edges;
+        push_sample(1, 0, 0);
+      end
+    join
+    core_flush();
+    checked_status += slots.size();
+    checked_clip_flags += slots.size();
+    what = $sformatf("clip race at core edge %0d", clip_edge);
+    if (model.clips != clips + 1 || !clip_with_boundary || !model.last_boundary_overrun || model.ramp_index == old_index)
+    begin
+      fail($sformatf("%s: the model gives %0d clips, boundary %b, overrun %b", what, model.clips - clips,
+                     clip_with_boundary, model.last_boundary_overrun));
+      return;
+    end
+    clip_lead = clip_edge - pushed;
+
+    first_clip = -1;
+    first_index = -1;
+    foreach (slots[k]) begin
+      if (first_clip < 0 && slots[k].out[STATUS_CLIP] === 1'b1) first_clip = k;
+      if (first_index < 0 && slots[k].out[7:0] !== 8'(old_index)) first_index = k;
+    end
+    if (first_clip < 0 || first_index < 0) begin
+      fail($sformatf("%s: clip flag seen in slot %0d, new ramp index in slot %0d of %0d", what, first_clip,
+                     first_index, RACE_SLOTS));
+      return;
+    end
+
+    // the flag arrives with the snapshot that carries the new ramp index, and then follows the clears
+    if (first_clip != first_index && first_clip != first_index - 1)
+      fail($sformatf("%s: clip flag first in slot %0d, new ramp index in slot %0d", what, first_clip, first_index));
+    else clip_index_lead[first_index - first_clip]++;
+    cleared_at = -1;
+    foreach (slots[k]) begin
+      if (k > first_clip && clears[k] && cleared_at < 0) cleared_at = k;
+      expected = k >= first_clip && cleared_at < 0;
+      if (slots[k].out[STATUS_CLIP] !== expected)
+        fail($sformatf("%s: slot %0d (%s) shows clip %b, expected %b, arrival in slot %0d", what, k,
+                       clears[k] ? "clear" : "read", slots[k].out[STATUS_CLIP], expected, first_clip));
+      if (slots[k].out[STATUS_OVERRUN] !== slots[k].out[STATUS_CLIP])
+        fail($sformatf("%s: slot %0d shows clip %b and overrun %b from the same boundary", what, k,
+                       slots[k].out[STATUS_CLIP], slots[k].out[STATUS_OVERRUN]));
+    end
+
+    // the age bound of the sticky flags
+    bound = SNAPSHOT_CYCLES * 2 * core_half + 4 * 2 * ring_half;
+    if (slots[first_clip].edge_time - clip_time > bound)
+      fail($sformatf("%s: clip flag arrived %0.1f ns after the event, bound %0.1f ns", what,
+                     slots[first_clip].edge_time - clip_time, bound));
+    arrival.edge_number = clip_edge;
+    arrival.edge_time = clip_time;
+    arrival.arrival = slots[first_clip].edge_time;
+    clip_arrivals.push_back(arrival);
+
+    if (!clear_all && clear_slot >= 0) begin
+      if (first_clip < clear_slot) clip_races_before++;
+      else if (first_clip == clear_slot) clip_races_with++;
+      else clip_races_after++;
+    end
+    if (!expected) model.clear_events();
+  endtask
+
+  // the snapshot schedule that fits the arrivals best: a copy on every core edge of one residue of the period,
+  // and an event on that edge carried by the next copy
+  task automatic fit_snapshots(output int take, output real spread, output real earliest);
+    real low;
+    real high;
+    real delay;
+    int cycles;
+    take = -1;
+    spread = 1.0e9;
+    earliest = 0.0;
+    for (int t = 0; t < SNAPSHOT_CYCLES; t++) begin
+      low = 1.0e9;
+      high = -1.0e9;
+      foreach (clip_arrivals[k]) begin
+        cycles = ((t - clip_arrivals[k].edge_number) % SNAPSHOT_CYCLES + SNAPSHOT_CYCLES) % SNAPSHOT_CYCLES;
+        if (cycles == 0) cycles = SNAPSHOT_CYCLES;
+        delay = clip_arrivals[k].arrival - clip_arrivals[k].edge_time - cycles * 2 * core_half;
+        if (delay < low) low = delay;
+        if (delay > high) high = delay;
+      end
+      if (high - low < spread) begin
+        take = t;
+        spread = high - low;
+        earliest = low;
+      end
+    end
+  endtask
+
+  task automatic test_clip_take();
+    bit [SNAPSHOT_CYCLES-1:0] covered;
+    int take;
+    int on_take;
+    real spread;
+    real earliest;
+    clip_bank(BANK_A, 2, 16383);
+    start_quiet(BANK_A, 2);
+
+    // clips on every residue of the snapshot period, twice over for those that the first pass missed
+    covered = '0;
+    for (int j = 0; j < 2 * SNAPSHOT_CYCLES && covered != '1; j++) begin
+      if (covered[j % SNAPSHOT_CYCLES]) continue;
+      clip_race(-1, 0, 6, j % SNAPSHOT_CYCLES);
+      covered[clip_edge % SNAPSHOT_CYCLES] = 1;
+    end
+    if (covered != '1) fail($sformatf("clip take: clips fell on residues %b of the snapshot period only", covered));
+
+    fit_snapshots(take, spread, earliest);
+    on_take = 0;
+    foreach (clip_arrivals[k])
+      if (clip_arrivals[k].edge_number % SNAPSHOT_CYCLES == take) begin
+        on_take++;
+        $display("clip take: the clip at core edge %0d, on a snapshot copy, reached the ring %0.1f ns later",
+                 clip_arrivals[k].edge_number, clip_arrivals[k].arrival - clip_arrivals[k].edge_time);
+      end
+    $display("clip take: %0d races, copies on core edges %0d modulo %0d, flags %0.1f to %0.1f ns after the copy",
+             clip_arrivals.size(), take, SNAPSHOT_CYCLES, earliest, earliest + spread);
+    $display("clip take: the flag came %0d times with the new ramp index and %0d times one slot ahead of it",
+             clip_index_lead[0], clip_index_lead[1]);
+    if (spread > 2 * ring_half + 0.1)
+      fail($sformatf("clip take: no copy every %0d core cycles fits the arrivals (spread %0.1f ns)", SNAPSHOT_CYCLES,
+                     spread));
+    if (on_take == 0) fail("clip take: no clip fell on a snapshot copy");
+    push_zeros(S + 6, 1);
+    quiet_clear();
+    check_clip("clip take end", 0);
+  endtask
+
+  task automatic test_clip_clear();
+    int slot;
+    clip_bank(BANK_A, 2, 16383);
+    start_quiet(BANK_A, 2);
+
+    // every slot clears, so the snapshot always arrives with a clear
+    for (int j = 0; j < 8; j++) clip_race(-1, 1, rng.range(0, 40));
+
+    // one clear among reads, close to the arrival
+    for (int j = 0; j < 40; j++) begin
+      slot = 6 + j % 6;
+      clip_race(slot, 0, rng.range(6 * (slot - 7) > 0 ? 6 * (slot - 7) : 0, 6 * (slot - 5)));
+    end
+    $display("clip clears: flag arrived before the clear %0d, with it %0d, after it %0d", clip_races_before,
+             clip_races_with, clip_races_after);
+    $display("clip clears: the flag came %0d times with the new ramp index and %0d times one slot ahead of it",
+             clip_index_lead[0], clip_index_lead[1]);
+    if (clip_races_before == 0 || clip_races_with == 0 || clip_races_after == 0)
+      fail("clip clears: the races did not cover every order of clip and clear");
+    push_zeros(S + 6, 1);
+    quiet_clear();
+    check_clip("clip clear end", 0);
+  endtask
+
+  // back-to-back reads after a reset that ended at rise: the flag is clear up to zero_until, set from set_from on
+  // and never falls in between
+  task automatic clip_reads(int count, string where, real rise, real zero_until, real set_from);
+    ring_slot_t items [$];
+    ring_slot_t slots [$];
+    bit seen;
+    for (int k = 0; k < count; k++) items.push_back(ring_item(1, control_word(OP_STATUS_READ, '0)));
+    ring_burst(items, slots);
+    seen = 0;
+    foreach (slots[k]) begin
+      if (slots[k].held || slots[k].wiped) continue;
+      checked_status++;
+      checked_clip_flags++;
+      if (slots[k].edge_time <= zero_until && slots[k].out[STATUS_CLIP] !== 1'b0)
+        fail($sformatf("%s: clip flag set %0.1f ns after the reset ended, before it can arrive", where,
+                       slots[k].edge_time - rise));
+      if ((slots[k].edge_time >= set_from || seen) && slots[k].out[STATUS_CLIP] !== 1'b1)
+        fail($sformatf("%s: clip flag clear %0.1f ns after the reset ended", where, slots[k].edge_time - rise));
+      if (!seen && slots[k].out[STATUS_CLIP] === 1'b1)
+        $display("%s: clip flag first read %0.1f ns after the reset ended", where, slots[k].edge_time - rise);
+      seen = seen || slots[k].out[STATUS_CLIP] === 1'b1;
+    end
+  endtask
+
+  // one clipping sample, taken into the dac register by the samples behind it
+  task automatic push_clip();
+    push_sample(0, SAMPLE_MAX, 0);
+    push_zeros(8);
+  endtask
+
+  task automatic test_clip_resets();
+    ring_slot_t items [$];
+    ring_slot_t slots [$];
+    real fall;
+    real rise;
+    real earliest;
+    real latest;
+    int clips;
+    clip_bank(BANK_A, 1, 16383);
+    start_quiet(BANK_A, 1);
+    quiet_clear();
+
+    // a core reset leaves the ring side's flag set, in every reply during and after it
+    push_clip();
+    check_clip("clip before a core reset", 1);
+    for (int k = 0; k < 24; k++) items.push_back(ring_item(1, control_word(OP_STATUS_READ, '0)));
+    fork
+      ring_burst(items, slots);
+      begin
+        repeat (3) @(negedge clk_ring);
+        core_reset_pulse(RESET_NS);
+      end
+    join
+    foreach (slots[k]) begin
+      checked_status++;
+      checked_clip_flags++;
+      if (slots[k].out[STATUS_CLIP] !== 1'b1)
+        fail($sformatf("core reset: clip flag %b in slot %0d (core reset seen %b)", slots[k].out[STATUS_CLIP],
+                       slots[k].edge_number, slots[k].core_flag));
+    end
+    check_clip("clip flag after a core reset", 1);
+    quiet_clear();
+    check_clip("clip flag cleared after a core reset", 0);
+
+    // a core reset that falls just after a clip loses it with the accumulator
+    start_quiet(BANK_A, 1);
+    quiet_clear();
+    clips = model.clips;
+    fork
+      push_clip();
+      begin
+        @(clip_happened);
+        wait_until(safe_time($realtime + 1.0));
+        if ($realtime - clip_time > 2 * core_half - 0.7) fail("clip lost at a core reset: the reset fell too late");
+        core_reset_pulse(RESET_NS);
+      end
+    join
+    if (model.clips != clips + 1) fail("clip lost at a core reset: the model gives no clip");
+    check_clip("clip just before a core reset", 0);
+
+    // a clipping result that waits in stage 10 at a core reset never reaches the dac register
+    start_quiet(BANK_A, 1);
+    quiet_clear();
+    clips = model.clips;
+    push_sample(0, SAMPLE_MIN, SAMPLE_MAX);
+    push_zeros(7);
+    core_flush();
+    core_reset_pulse(RESET_NS);
+    repeat (6) @(negedge clk_ring);
+    start_quiet(BANK_A, 1);
+    if (model.clips != clips) fail("clip in stage 10 at a core reset: the model gives a clip");
+    check_clip("clip in stage 10 at a core reset", 0);
+
+    // a ring reset clears the flag
+    quiet_clear();
+    push_clip();
+    check_clip("clip before a ring reset", 1);
+    ring_reset_pulse(RESET_NS);
+    rise = $realtime;
+    clip_reads(24, "ring reset", rise, 1.0e12, 1.0e12);
+    check_clip("clip flag after a ring reset", 0);
+
+    // a clip in the core while the ring side is in reset, and one while the core waits for the first snapshot
+    for (int j = 0; j < 2; j++) begin
+      core_flush();
+      wait_ns(SETTLE_NS);
+      wait_until(safe_time($realtime));
+      ring_reset_fall();
+      fall = $realtime;
+      if (j == 0) begin
+        push_clip();
+        core_flush();
+      end
+      wait_until(safe_time(fall + RESET_NS));
+      rst_ring_n = 1;
+      rise = $realtime;
+      if (j == 1) push_clip();
+      earliest = rise + 67 * 2 * core_half + 3 * 2 * ring_half;
+      latest = rise + 68 * 2 * core_half + 4 * 2 * ring_half;
+      fork
+        clip_reads(26, j ? "clip after a ring reset" : "clip during a ring reset", rise, earliest, latest);
+        begin
+          core_flush();
+          if (clip_time < (j ? rise : fall) || clip_time > (j ? rise + 64 * 2 * core_half : rise))
+            fail($sformatf("clip %0.1f ns after the ring reset fell, which ended at %0.1f ns", clip_time - fall,
+                           rise - fall));
+        end
+      join
+      check_clip(j ? "clip flag, clip after a ring reset" : "clip flag, clip during a ring reset", 1);
+      quiet_clear();
+    end
+    check_clip("clip resets end", 0);
+  endtask
+
   // watchdog
   initial begin
     if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = 300.0;
@@ -2569,6 +3144,11 @@
       "races": test_races();
       "power_up": test_power_up();
       "prepared": test_prepared();
+      "clip_channels": test_clip_channels();
+      "clip_codes": test_clip_codes();
+      "clip_take": test_clip_take();
+      "clip_clear": test_clip_clear();
+      "clip_resets": test_clip_resets();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     core_flush();
@@ -2579,6 +3159,8 @@
              checked_status, checked_bist, checked_words, model.boundaries, model.overruns);
     if (uncertain_commands > 0)
       $display("commands in flight at a reset: %0d executed, %0d lost", executed_commands, lost_commands);
+    $display("clip events: %0d (%0d in I, %0d in Q), clip flags checked %0d", model.clips, model.clips_i,
+             model.clips_q, checked_clip_flags);
     if (checked_results == 0) fail("no output was checked");
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL: %0d errors", errors);
