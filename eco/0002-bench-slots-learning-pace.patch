Bench, +test=slots: the sequence is learnt at one miss every two to four
cycles, and samples_dropped must not move while it is learnt. In random bursts
the fifth miss found the sampler's update queue full, its sample was dropped as
the plan allows, and its trigger later started no stream
(+test=slots +seed=35, +test=streams +seed=49).

diff --git a/tb/tpf_tb.sv b/tb/tpf_tb.sv
index 978fc09..74d6476 100644
--- a/tb/tpf_tb.sv
+++ b/tb/tpf_tb.sv
@@ -1797,6 +1797,7 @@ module tpf_tb
     int prefetch_count;
     logic [31:0] allocations;
     logic [31:0] dropped;
+    logic [31:0] samples_dropped;
     watchdog_us += 20.0;
     sequence_a = make_group(40, 48);
     wait_mc(300);
@@ -1808,14 +1809,19 @@ module tpf_tb
     u_model.repeat_window = 0;
 
     // learn four whole lines after the open line of the last pass
-    u_mesh.idle_percent = 75;
+    // Every miss must reach the index, so the misses are spaced at least two
+    // cycles apart. A burst of five samples would find the update queue full.
+    read_counter(COUNT_SAMPLES_DROPPED, samples_dropped);
+    u_mesh.idle_percent = 0;
     u_mesh.enable = 1;
     foreach (sequence_a[index]) begin
       send(sequence_a[index]);
+      wait_mc($urandom_range(2, 4));
     end
     wait_mc(300);
     drain();
     wait_md_idle();
+    expect_counter_unchanged(COUNT_SAMPLES_DROPPED, "samples_dropped", samples_dropped);
     set_ctrl(CTRL_REPLAY);
     u_model.recording = 0;
 
