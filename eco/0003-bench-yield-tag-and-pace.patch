Bench, +test=yield: the controller model judges a read's tag at the first edge
at which the read could have been presented, since a read chosen before a yield
keeps its tag through it (+test=yield +seed=2). The history around the triggers
is recorded at one miss every three cycles, since random gaps could fill the
update queue and drop a trigger's sample (+test=yield +seed=24).

diff --git a/tb/tpf_tb.sv b/tb/tpf_tb.sv
index 74d6476..97bc42c 100644
--- a/tb/tpf_tb.sv
+++ b/tb/tpf_tb.sv
@@ -1459,21 +1459,15 @@ module tpf_tb
     second = make_group(71, 24);
     filler = make_group(72, HELD_REGION * ENTRIES_PER_LINE - 48, 0);
 
-    // slowly enough that every sample reaches the index
-    u_mesh.idle_percent = 75;
+    // Every miss is sampled, and a sample holds its update queue entry until
+    // the index port is free for its write, so random gaps can fill the queue
+    // and drop a trigger's sample. One miss per three cycles keeps it short.
+    u_mesh.idle_percent = 0;
     u_mesh.enable = 1;
-    for (int position = 0; position < 12; position++) begin
-      send(filler[position]);
-    end
-    foreach (first[position]) begin
-      send(first[position]);
-    end
-    for (int position = 12; position < 36; position++) begin
-      send(filler[position]);
-    end
-    foreach (second[position]) begin
-      send(second[position]);
-    end
+    send_paced(filler, 0, 11, 3);
+    send_paced(first, 0, first.size() - 1, 3);
+    send_paced(filler, 12, 35, 3);
+    send_paced(second, 0, second.size() - 1, 3);
     drain();
     u_mesh.idle_percent = 0;
     u_mesh.enable = 1;
diff --git a/tb/tpf_tb_controller.sv b/tb/tpf_tb_controller.sv
index eed7751..ea33dc0 100644
--- a/tb/tpf_tb_controller.sv
+++ b/tb/tpf_tb_controller.sv
@@ -79,6 +79,10 @@ module tpf_tb_controller
   logic [511:0] last_wdata = '0;
   bit wrote_since_reset = 0;
 
+  // run of edges at which the yield kept mc_md_valid low
+  bit yield_held = 0;
+  longint yield_start = 0;
+
   initial begin
     mc_pf_ready = 1'b0;
     mc_md_ready = 1'b0;
@@ -255,6 +259,13 @@ module tpf_tb_controller
         fail($sformatf("metadata command to %h presented after mc_dq_level %0d above threshold %0d", mc_md_addr, dq_sample[2], dq_threshold));
       end
       if (md_new && !mc_md_write) begin
+        longint presentable;
+        // A read chosen before a yield keeps its tag through it, so tags are
+        // judged at the first edge at which the read could have been presented.
+        presentable = cycle;
+        if (yield_held) begin
+          presentable = (yield_start > md_last_transfer + 4) ? yield_start : md_last_transfer + 4;
+        end
         if (read_busy[mc_md_tag]) begin
           fail($sformatf("read of %h on tag %0d, which has a read outstanding", mc_md_addr, mc_md_tag));
         end
@@ -264,7 +275,7 @@ module tpf_tb_controller
           end
         end
         for (int tag = 0; tag < int'(mc_md_tag); tag++) begin
-          if (!read_busy[tag] && read_returned[tag] < cycle - 6) begin
+          if (!read_busy[tag] && read_returned[tag] < presentable - 6) begin
             fail($sformatf("read of %h on tag %0d while tag %0d is free", mc_md_addr, mc_md_tag, tag));
             break;
           end
@@ -359,6 +370,11 @@ module tpf_tb_controller
       tpf_tb.u_model.prefetch(mc_pf_addr);
     end
 
+    if (dq_sample[2] > 6'(dq_threshold) && !yield_held) begin
+      yield_start = cycle;
+    end
+    yield_held = dq_sample[2] > 6'(dq_threshold);
+
     md_valid_before = mc_md_valid;
     md_transfer_before = md_transfer;
     md_write_before = mc_md_write;
