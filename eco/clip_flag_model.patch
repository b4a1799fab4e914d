--- a/tb/geneva_model.sv
+++ b/tb/geneva_model.sv
@@ -103,6 +103,15 @@
     return r;
   endfunction
 
+  // the rounded combiner result before saturation, and whether stage 11 saturates it
+  function automatic int rounded(int z);
+    return (z + 64 - ((z < 0) ? 1 : 0)) >>> 7;
+  endfunction
+
+  function automatic bit clipped(int z);
+    return rounded(z) > DAC_MAX || rounded(z) < DAC_MIN;
+  endfunction
+
   function automatic int to_sample(logic [13:0] bits);
     return int'($signed(bits));
   endfunction
@@ -215,6 +224,7 @@
   localparam int STATUS_PLAY_REFUSED = 22;
   localparam int STATUS_CORE_RESET = 23;
   localparam int STATUS_BIST = 24;
+  localparam int STATUS_CLIP = 25;
 
   // peer-in-reset flag: two flops set at once by the peer's reset port, then two more
   class peer_reset_flag;
@@ -370,6 +380,8 @@
     int fill;
     int pipe_i [$];
     int pipe_q [$];
+    bit pipe_clip_i [$];
+    bit pipe_clip_q [$];
     bit dac_valid;
     int dac_i;
     int dac_q;
@@ -381,6 +393,8 @@
     bit event_write_refused_maybe;
     bit event_play_refused;
     bit event_play_refused_maybe;
+    bit event_clip;
+    bit event_clip_maybe;
 
     // bookkeeping for the bench
     int samples_computed;
@@ -397,6 +411,12 @@
     int last_r_q;
     int last_x_i;
     int last_x_q;
+    bit last_clip_i;
+    bit last_clip_q;
+    bit clip_now;
+    int clips;
+    int clips_i;
+    int clips_q;
 
     function new();
       for (int m = 0; m < SRAMS; m++)
@@ -418,6 +438,11 @@
       last_r_q = 0;
       last_x_i = 0;
       last_x_q = 0;
+      last_clip_i = 0;
+      last_clip_q = 0;
+      clips = 0;
+      clips_i = 0;
+      clips_q = 0;
       reset();
       clear_events();
     endfunction
@@ -462,6 +487,9 @@
       fill = 0;
       pipe_i.delete();
       pipe_q.delete();
+      pipe_clip_i.delete();
+      pipe_clip_q.delete();
+      clip_now = 0;
       dac_valid = 0;
       dac_i = 0;
       dac_q = 0;
@@ -474,6 +502,8 @@
       event_write_refused_maybe = 0;
       event_play_refused = 0;
       event_play_refused_maybe = 0;
+      event_clip = 0;
+      event_clip_maybe = 0;
     endfunction
 
     // a reset of the ring side: events still on their way may or may not show afterwards
@@ -481,9 +511,11 @@
       event_overrun_maybe = event_overrun || event_overrun_maybe;
       event_write_refused_maybe = event_write_refused || event_write_refused_maybe;
       event_play_refused_maybe = event_play_refused || event_play_refused_maybe;
+      event_clip_maybe = event_clip || event_clip_maybe;
       event_overrun = 0;
       event_write_refused = 0;
       event_play_refused = 0;
+      event_clip = 0;
     endfunction
 
     // table access
@@ -565,7 +597,7 @@
     function logic [39:0] status_level_mask();
       logic [39:0] m;
       m = '0;
-      m[39:25] = '1;
+      m[39:26] = '1;
       m[STATUS_BIST] = 1;
       m[STATUS_PLAYS] = 1;
       m[STATUS_PENDING] = 1;
@@ -669,6 +701,8 @@
       combine(tone_i, tone_q, x_i, x_q, last_z_i, last_z_q, last_r_i, last_r_q);
       last_x_i = x_i;
       last_x_q = x_q;
+      last_clip_i = clipped(last_z_i);
+      last_clip_q = clipped(last_z_q);
       samples_computed++;
       if (retune) retunes++;
     endfunction
@@ -683,8 +717,11 @@
       bit ready_for_strobe;
       bit bist_now;
       bit boundary_now;
+      bit clip_i;
+      bit clip_q;
 
       bist_now = bist_level || bist_second;
+      clip_now = 0;
 
       // stage 2 from stage 1; load_ready is taken as it stands, so a boundary right behind another
       // still retunes with the shadows it has just applied. load_ready is cleared by every edge at
@@ -711,10 +748,23 @@
         else if (load_kind != LOAD_NONE) load_step();
         pipe_i.push_back(last_r_i);
         pipe_q.push_back(last_r_q);
+        pipe_clip_i.push_back(last_clip_i);
+        pipe_clip_q.push_back(last_clip_q);
         if (fill == 8) begin
           dac_i = pipe_i.pop_front();
           dac_q = pipe_q.pop_front();
           dac_valid = 1;
+
+          // a clip counts on the edge that takes the saturated result into the dac register
+          clip_i = pipe_clip_i.pop_front();
+          clip_q = pipe_clip_q.pop_front();
+          clip_now = clip_i || clip_q;
+          if (clip_now) begin
+            event_clip = 1;
+            clips++;
+          end
+          if (clip_i) clips_i++;
+          if (clip_q) clips_q++;
         end else begin
           dac_i = 0;
           dac_q = 0;
@@ -813,6 +863,16 @@
     if (round_saturate(-1048383) != -8190) failures++;
     if (round_saturate(-67108864) != -8191) failures++;
 
+    // clip events: exactly the results that saturate, -8192 among them
+    if (rounded(-1048512) != -8192 || !clipped(-1048512)) failures++;
+    if (rounded(-1048511) != -8191 || clipped(-1048511)) failures++;
+    if (rounded(-1048639) != -8192 || !clipped(-1048639)) failures++;
+    if (rounded(-1048640) != -8193 || !clipped(-1048640)) failures++;
+    if (rounded(1048511) != 8191 || clipped(1048511)) failures++;
+    if (rounded(1048512) != 8192 || !clipped(1048512)) failures++;
+    if (clipped(-1048384) || clipped(1048384) || clipped(0)) failures++;
+    if (!clipped(67108863) || !clipped(-67108864)) failures++;
+
     // a single scatterer at full gain and phase 0 on a sample of 8191
     for (int n = 0; n < SCATTERERS; n++) begin
       tones_i[n] = 0;
