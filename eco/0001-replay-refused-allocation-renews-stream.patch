Replay engine: an allocation refused because it lies in a live stream's range
renews that stream's recency, as an allocation does. A stream that fell behind
at a line end was otherwise replaced as least recently used while misses still
passed through its range, and the next trigger there issued its entries again
(+test=streams +seed=63, an address prefetched twice).

diff --git a/rtl/tpf_replay_engine.sv b/rtl/tpf_replay_engine.sv
index 1038877..8dec00c 100644
--- a/rtl/tpf_replay_engine.sv
+++ b/rtl/tpf_replay_engine.sv
@@ -816,18 +816,26 @@ module tpf_replay_engine
   assign read_data = forward_valid ? forward_data : buffer_data[40:0];
 
   // recency
-  logic       touch_confirm;
-  logic [3:0] touch_allocate_age;
-  logic [3:0] touch_confirm_age;
-
-  assign stream_touch_confirm = stream_confirm & ~stream_allocate;
+  // A refused allocation renews the lowest stream whose range holds it, as an
+  // allocation would. A stream that fell behind then keeps its issued entries
+  // while misses pass through them, instead of being replaced and having them
+  // issued again by the next trigger there.
+  logic               touch_confirm;
+  logic [3:0]         touch_allocate_age;
+  logic [3:0]         touch_confirm_age;
+  logic [STREAMS-1:0] stream_refresh;
+  logic [STREAMS-1:0] stream_touch_first;
+
+  assign stream_refresh = stream_covered & ~(stream_covered - STREAMS'(1));
+  assign stream_touch_first = stream_allocate | stream_refresh;
+  assign stream_touch_confirm = stream_confirm & ~stream_touch_first;
   assign touch_confirm = |stream_touch_confirm;
 
   always_comb begin
     touch_allocate_age = 4'd0;
     touch_confirm_age = 4'd0;
     for (int s = 0; s < STREAMS; s++) begin
-      touch_allocate_age = touch_allocate_age | ({4{stream_chosen[s]}} & stream_age[s]);
+      touch_allocate_age = touch_allocate_age | ({4{stream_touch_first[s]}} & stream_age[s]);
       touch_confirm_age = touch_confirm_age | ({4{stream_touch_confirm[s]}} & stream_age[s]);
     end
   end
@@ -896,7 +904,8 @@ module tpf_replay_engine
       .owns_register        (stream_owns[s]),
       .live                 (stream_live[s]),
       .release_registers    (stream_release[s]),
-      .touch_allocate       (allocation_accept),
+      .refresh              (stream_refresh[s]),
+      .touch_allocate       (|stream_touch_first),
       .touch_allocate_age   (touch_allocate_age),
       .touch_confirm        (touch_confirm),
       .touch_confirm_age    (touch_confirm_age),
diff --git a/rtl/tpf_replay_stream.sv b/rtl/tpf_replay_stream.sv
index b2193eb..d4b19aa 100644
--- a/rtl/tpf_replay_stream.sv
+++ b/rtl/tpf_replay_stream.sv
@@ -64,6 +64,7 @@ module tpf_replay_stream #(
   output logic        live,
   output logic        release_registers,
 
+  input  logic        refresh,
   input  logic        touch_allocate,
   input  logic [3:0]  touch_allocate_age,
   input  logic        touch_confirm,
@@ -406,7 +407,7 @@ module tpf_replay_stream #(
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       age <= 4'(INDEX);
-    end else if (allocate) begin
+    end else if (allocate | refresh) begin
       age <= 4'd0;
     end else if (confirm & touch_confirm) begin
       age <= {3'd0, touch_allocate};
