Takes the fabric side's core-ready synchronizer (u_ahb_slave.u_ready_sync) out of the fabric reset, so that
the slave sees the core's ready flag only after it has crossed, and adds a sweep of a fabric reset overlapping
the core reset to the bench's resets run. On release 1.4's RTL the resets run fails in that sweep: with a core
reset of 8 cycles and the fabric reset starting 1.5 fabric cycles after it, a read of CTRL in the first or
second fabric cycle after the fabric reset, 0.75 or 1.75 fabric cycles after the flag rose, gets OKAY where
the interface's transfer outcomes give ERROR, because the synchronizer's reset value of 1 shows a flag that the
core has not raised.

--- a/rtl/lrb_ahb_slave.sv
+++ b/rtl/lrb_ahb_slave.sv
@@ -51,9 +51,10 @@
   logic launch;
   logic finish;
 
-  // Both synchronizers leave reset reading 1. A request is launched only
-  // after the acknowledge has been seen low, so a handshake left over from
-  // before hresetn settles first, and core_ready is checked again then.
+  // The acknowledge synchronizer leaves reset reading 1. A request is
+  // launched only after the acknowledge has been seen low, so a handshake
+  // left over from before hresetn settles first, and core_ready is checked
+  // again then.
   lrb_sync #(
     .RESET_VALUE(1'b1)
   ) u_acknowledge_sync (
@@ -63,11 +64,13 @@
     .q(acknowledge_sync)
   );
 
-  lrb_sync #(
-    .RESET_VALUE(1'b1)
-  ) u_ready_sync (
+  // The ready synchronizer is left out of the fabric reset, so the core's
+  // flag keeps its own timing through hresetn. A reset value of 1 would show
+  // a flag that a core domain in reset has not raised. The flag settles here
+  // within hresetn's minimum of 3 cycles.
+  lrb_sync u_ready_sync (
     .clk(hclk),
-    .rst_n(rst_n),
+    .rst_n(1'b1),
     .d(core_ready),
     .q(core_ready_sync)
   );
--- a/tb/lrb_tb.sv
+++ b/tb/lrb_tb.sv
@@ -2494,10 +2494,104 @@
     model.set_tag_wait(32'h21);
   endtask
 
+  // One read of the overlap sweep. The fabric reset starts about fabric_offset fabric cycles after
+  // the core reset (half a cycle more at 400 MHz, and before it when negative), and the read's
+  // address phase is sampled read_delay cycles after the first fabric edge out of reset. The read
+  // is handed to the master at a rising edge, so that its address phase does not depend on how a
+  // simulator orders the falling-edge processes.
+  // The outcome comes from the interface's figures. The ready flag rises at the fifth clk edge
+  // after rst_n rises (2 to leave reset, 3 more), and the slave sees it 2 to 3 hclk cycles later,
+  // so a read sampled less than 2 cycles after the rise gets ERROR and one 3 or more cycles after
+  // it gets OKAY. Wait states are left free.
+  task automatic reset_overlap_case(int core_length, int fabric_offset, int read_delay, output bit fabric_late,
+                                    output bit must_error, output bit must_okay);
+    real fabric_period;
+    real core_start;
+    real fabric_start;
+    real flag_rise;
+    real address_phase;
+    real flag_age;
+    bit sampled;
+    string case_name;
+
+    fabric_period = 2.0 * hclk_half_ns;
+    sampled = 0;
+    @(negedge hclk);
+    fork
+      begin
+        if (fabric_offset < 0)
+          repeat (-fabric_offset) @(negedge hclk);
+        core_reset(core_length);
+      end
+
+      begin
+        if (fabric_offset > 0)
+          repeat (fabric_offset) @(negedge hclk);
+        fabric_reset(3);
+        repeat (read_delay) @(posedge hclk);
+        ahb_write_request = 0;
+        ahb_address = 8'h00;
+        ahb_size = 3'd2;
+        ahb_done = 0;
+        ahb_go = 1;
+        while (!ahb_done)
+          @(negedge hclk);
+      end
+
+      // reset and flag times
+      begin
+        @(negedge rst_n);
+        core_start = $realtime;
+        @(posedge rst_n);
+        repeat (5) @(posedge clk);
+        flag_rise = $realtime;
+      end
+
+      begin
+        @(negedge hresetn);
+        fabric_start = $realtime;
+      end
+
+      // address phase of the read
+      begin
+        @(posedge hresetn);
+        while (!sampled) begin
+          @(posedge hclk);
+          if (ahb_hsel && ahb_htrans == 2'b10 && ahb_hready) begin
+            address_phase = $realtime;
+            sampled = 1;
+          end
+        end
+      end
+    join
+
+    flag_age = (address_phase - flag_rise) / fabric_period;
+    fabric_late = fabric_start - flag_rise >= 3.0 * fabric_period;
+    must_error = flag_age < 2.0;
+    must_okay = flag_age >= 3.0;
+    case_name = $sformatf("core reset of %0d cycles, fabric reset starting %.2f fabric cycles after it, read in fabric cycle %0d after the fabric reset",
+                          core_length, (fabric_start - core_start) / fabric_period, read_delay + 1);
+    if (address_phase <= core_start)
+      fail($sformatf("overlap sweep: %s: read sampled before the core reset", case_name));
+    if (ahb_aborted)
+      fail($sformatf("overlap sweep: %s: read aborted", case_name));
+    else if (must_error && !ahb_error)
+      fail($sformatf("overlap sweep: %s, %.2f fabric cycles after the flag rose: OKAY, expected ERROR", case_name,
+                     flag_age));
+    else if (must_okay && ahb_error)
+      fail($sformatf("overlap sweep: %s, %.2f fabric cycles after the flag rose: ERROR, expected OKAY", case_name,
+                     flag_age));
+    else if (!ahb_error && ahb_rdata != 32'h0000_0005)
+      fail($sformatf("overlap sweep: %s: CTRL %08h, expected 00000005", case_name, ahb_rdata));
+  endtask
+
   task automatic run_resets();
     int data;
     bit error;
     bit aborted;
+    int overlap_error = 0;
+    int overlap_okay = 0;
+    int overlap_either = 0;
     set_control(1, 0);
     build_loop(0, 8'h91, 4, 3, 0, ALIGNED);
 
@@ -2614,6 +2708,39 @@
       expect_register(8'h00, 32'h5, "CTRL after both resets");
       expect_register(8'h0C, 32'h0000_0008, "STATUS after both resets");
     end
+
+    // A fabric reset overlapping the core reset, in both orders, from before the core reset to the
+    // first offset after the flag's window, with reads through that window. The second pass runs
+    // hclk at 1.26 ns a half cycle, so that the phase between the clocks moves from case to case.
+    for (int pass = 0; pass < 2; pass++) begin
+      hclk_half_ns = pass == 0 ? 1.25 : 1.26;
+      for (int core_length = 4; core_length <= 8; core_length += 4) begin
+        bit fabric_late;
+        fabric_late = 0;
+        for (int fabric_offset = -3; !fabric_late && fabric_offset < 24; fabric_offset++) begin
+          bit must_error;
+          bit must_okay;
+          must_okay = 0;
+          for (int read_delay = 0; !must_okay && read_delay < 16; read_delay++) begin
+            reset_overlap_case(core_length, fabric_offset, read_delay, fabric_late, must_error, must_okay);
+            if (must_error)
+              overlap_error++;
+            else if (must_okay)
+              overlap_okay++;
+            else
+              overlap_either++;
+          end
+          if (!must_okay)
+            fail($sformatf("overlap sweep: no read passed the flag's window (core %0d, offset %0d)", core_length,
+                           fabric_offset));
+        end
+        if (!fabric_late)
+          fail($sformatf("overlap sweep: no fabric reset after the flag's window (core %0d)", core_length));
+      end
+    end
+    hclk_half_ns = 1.25;
+    $display("reset overlap sweep: %0d reads, %0d must be ERROR, %0d must be OKAY, %0d either",
+             overlap_error + overlap_okay + overlap_either, overlap_error, overlap_okay, overlap_either);
     model.set_control(1, 2);
   endtask
 
