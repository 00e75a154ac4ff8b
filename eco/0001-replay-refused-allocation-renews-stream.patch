Replay engine: an allocation refused because it lies in a live stream's range
renews that stream's recency, as an allocation does. A stream that fell behind
at a line end was otherwise replaced as least recently used while misses still
passed through its range, and the next trigger there issued its entries again
(+test=streams +seed=63, an address prefetched twice). The renewed stream is
registered at the commit and renewed in the next cycle, so that the range
compare does not reach the ages in one cycle. An allocation accepted in that
cycle takes the renewal's place, and the renewal is dropped. A confirmation
of the renewed stream in that cycle adds no second touch, so the renewal does
not wait on the confirmation compare.

diff --git a/rtl/tpf_replay_engine.sv b/rtl/tpf_replay_engine.sv
index 1038877..bf7b0de 100644
--- a/rtl/tpf_replay_engine.sv
+++ b/rtl/tpf_replay_engine.sv
@@ -820,7 +820,49 @@ module tpf_replay_engine
   logic [3:0] touch_allocate_age;
   logic [3:0] touch_confirm_age;
 
-  assign stream_touch_confirm = stream_confirm & ~stream_allocate;
+  // A refused allocation renews the lowest stream whose range holds it, as an
+  // allocation would, but in the cycle after the commit to keep the range
+  // compare off the ages. An allocation accepted in that cycle takes its place.
+  // A confirmation of the renewed stream in that cycle adds no second touch,
+  // which keeps the confirmation compare off the renewal's select.
+  localparam int STREAM_BITS = $clog2(STREAMS);
+
+  logic                   refresh_valid;
+  logic [STREAM_BITS-1:0] refresh_stream;
+  logic [STREAM_BITS-1:0] covered_index;
+  logic                   refresh_on;
+  logic [3:0]             refresh_age;
+  logic [STREAMS-1:0]     stream_refresh;
+
+  always_comb begin
+    covered_index = '0;
+    for (int s = STREAMS - 1; s >= 0; s--) begin
+      if (stream_covered[s]) begin
+        covered_index = STREAM_BITS'(s);
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      refresh_valid <= 1'b0;
+    end else begin
+      refresh_valid <= |stream_covered;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    refresh_stream <= covered_index;
+  end
+
+  for (genvar s = 0; s < STREAMS; s++) begin : g_refresh
+    assign stream_refresh[s] = (refresh_stream == STREAM_BITS'(s));
+  end
+
+  assign refresh_on = refresh_valid;
+  assign refresh_age = stream_age[refresh_stream];
+  assign stream_touch_confirm = stream_confirm & ~stream_allocate
+                              & ~(stream_refresh & {STREAMS{refresh_valid & !allocation_accept}});
   assign touch_confirm = |stream_touch_confirm;
 
   always_comb begin
@@ -898,6 +940,9 @@ module tpf_replay_engine
       .release_registers    (stream_release[s]),
       .touch_allocate       (allocation_accept),
       .touch_allocate_age   (touch_allocate_age),
+      .refresh              (stream_refresh[s]),
+      .touch_refresh        (refresh_on),
+      .touch_refresh_age    (refresh_age),
       .touch_confirm        (touch_confirm),
       .touch_confirm_age    (touch_confirm_age),
       .age                  (stream_age[s]),
diff --git a/rtl/tpf_replay_stream.sv b/rtl/tpf_replay_stream.sv
index b2193eb..e38302e 100644
--- a/rtl/tpf_replay_stream.sv
+++ b/rtl/tpf_replay_stream.sv
@@ -66,6 +66,9 @@ module tpf_replay_stream #(
 
   input  logic        touch_allocate,
   input  logic [3:0]  touch_allocate_age,
+  input  logic        refresh,
+  input  logic        touch_refresh,
+  input  logic [3:0]  touch_refresh_age,
   input  logic        touch_confirm,
   input  logic [3:0]  touch_confirm_age,
   output logic [3:0]  age,
@@ -399,17 +402,22 @@ module tpf_replay_stream #(
 
   // least recently used order, a permutation of 0 to STREAMS-1
   logic [3:0] age_step;
+  logic       touch_first;
+  logic       first_step;
 
-  assign age_step = {3'd0, touch_allocate & (age < touch_allocate_age)}
+  // touch_allocate settles late, so it selects after both compares
+  assign touch_first = touch_allocate | touch_refresh;
+  assign first_step = touch_allocate ? (age < touch_allocate_age) : (touch_refresh & (age < touch_refresh_age));
+  assign age_step = {3'd0, first_step}
                   + {3'd0, touch_confirm & (age < touch_confirm_age)};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       age <= 4'(INDEX);
-    end else if (allocate) begin
+    end else if (allocate | (refresh & touch_refresh & !touch_allocate)) begin
       age <= 4'd0;
     end else if (confirm & touch_confirm) begin
-      age <= {3'd0, touch_allocate};
+      age <= {3'd0, touch_first};
     end else begin
       age <= age + age_step;
     end
