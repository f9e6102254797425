diff --git a/designs/zeb_column.json b/designs/zeb_column.json
index c56768c..32c1de3 100644
--- a/designs/zeb_column.json
+++ b/designs/zeb_column.json
@@ -68,7 +68,7 @@
       "+test=random +seed=1",
       "+test=backpressure",
       "+test=reset_core",
-      "+test=reset_fabric",
+      "+test=reset_fabric +then=reset_overlap",
       "+test=r1 +then=r2",
       "+test=r3 +then=r5",
       "+test=r10",
diff --git a/flow/sims.mk b/flow/sims.mk
index 00b2bd7..6140fec 100644
--- a/flow/sims.mk
+++ b/flow/sims.mk
@@ -5,7 +5,8 @@ SIMS_ROOT := $(abspath $(SIMS_DIR)/..)
 
 include $(TOOLS_DIR)/sim.mk
 
-.PHONY: scan-sim-tile scan-sim-column reset-xcheck flat-timing clock-skew test-sims bench-compat bench-run-cycles
+.PHONY: scan-sim-tile scan-sim-column reset-xcheck flat-timing clock-skew test-sims bench-compat bench-run-cycles \
+  bench-reset-overlap
 
 SIMS_BUILD ?= $(SIMS_ROOT)/build/sims
 SIMS_TILE_BUILD ?= $(or $(TILE_BUILD),$(SIMS_ROOT)/build/zeb_tile)
@@ -155,3 +156,24 @@ bench-run-cycles:
 	    || { echo "bench_run_cycles: the probe is not bound in $$log"; echo "BENCH RUN CYCLES FAIL"; exit 1; }; \
 	  echo "bench_run_cycles: $$(grep -c 'status beat: run number' $$log) status beats checked exactly in $$(basename $$log)"; \
 	done; echo "BENCH RUN CYCLES PASS"
+
+# Overlapping resets over the whole sweep of the offset of rst_core_n
+# Every fill count from 2 to 15, longer pulses of each reset, and random rounds at two seeds. The
+# sign-off bench runs a short part of the sweep.
+RESET_OVERLAP_DIR = $(abspath $(BUILD))/bench/reset_overlap
+reset_overlap_sweep = +test=reset_overlap,+overlap_from_ps=-20000,+overlap_to_ps=40000,+error_limit=100000,+watchdog_us=2000
+RESET_OVERLAP_RUNS ?= $(reset_overlap_sweep),+overlap_counts=2:3:4:5:6:7:8 \
+  $(reset_overlap_sweep),+overlap_counts=9:10:11:12:13:14:15 \
+  $(reset_overlap_sweep),+overlap_counts=11:12:13:14:15,+overlap_fabric_ps=24000 \
+  $(reset_overlap_sweep),+overlap_counts=11:12:13:14:15,+overlap_core_ps=19000 \
+  $(reset_overlap_sweep),+overlap_random=400,+seed=2 \
+  $(reset_overlap_sweep),+overlap_random=400,+seed=3
+
+bench-reset-overlap:
+	@$(MAKE) --no-print-directory bench-verilator BENCH_DIR=$(RESET_OVERLAP_DIR) BENCH_RUNS="$(RESET_OVERLAP_RUNS)" \
+	  || { echo "BENCH RESET OVERLAP FAIL"; exit 1; }
+	@for log in $(RESET_OVERLAP_DIR)/verilator/*.log; do \
+	  [ "$$(basename $$log)" = build.log ] && continue; \
+	  grep -h "overlap trials failed" $$log | sed "s/.*reset_overlap: /bench_reset_overlap: $$(basename $$log .log): /" | grep . \
+	    || { echo "bench_reset_overlap: no trial count in $$log"; echo "BENCH RESET OVERLAP FAIL"; exit 1; }; \
+	done; echo "BENCH RESET OVERLAP PASS"
diff --git a/rtl/top/zeb_reset_ctrl.sv b/rtl/top/zeb_reset_ctrl.sv
index 6271179..c54fc44 100644
--- a/rtl/top/zeb_reset_ctrl.sv
+++ b/rtl/top/zeb_reset_ctrl.sv
@@ -28,6 +28,9 @@ module zeb_reset_ctrl (
   logic core_closed;
   logic core_closed_seen;
   logic fabric_reset_seen;
+  logic fabric_fifo_cleared;
+  logic fabric_cleared_seen;
+  logic fabric_cleared;
 
   // Synchronize each reset pin into its own domain
   zeb_reset_sync u_fabric_reset_sync (
@@ -64,18 +67,29 @@ module zeb_reset_ctrl (
     core_closed <= core_pin_reset_seen;
   end
 
-  // Clear the fabric pointers once the core has agreed
-  assign fabric_fifo_clear = fabric_reset & fifo_clear_seen;
+  // Clear the fabric pointers while the core side asks
+  assign fabric_fifo_clear = fifo_clear_seen;
+
+  // Acknowledge the clear from the edge that clears the pointers
+  always_ff @(posedge clk_fabric) begin
+    fabric_fifo_cleared <= fifo_clear_seen;
+  end
 
   // Pass the fabric state to the core domain
   zeb_sync #(
-    .WIDTH (2)
+    .WIDTH (3)
   ) u_fabric_to_core (
     .clk      (clk_core),
-    .data_in  ({core_closed, fabric_reset}),
-    .data_out ({core_closed_seen, fabric_reset_seen})
+    .data_in  ({fabric_fifo_cleared, core_closed, fabric_reset}),
+    .data_out ({fabric_cleared_seen, core_closed_seen, fabric_reset_seen})
   );
 
+  // Wait one more cycle for the pointers beside the acknowledgement
+  // They left the fabric side on the same edge but may cross one clk_core cycle later.
+  always_ff @(posedge clk_core) begin
+    fabric_cleared <= fabric_cleared_seen;
+  end
+
   // Reset the core logic only behind closed ports
   // The acknowledgement names the core reset alone, as ports closed by a fabric reset may be
   // about to open again.
@@ -83,19 +97,21 @@ module zeb_reset_ctrl (
     core_logic_reset <= core_pin_reset & (core_logic_reset | core_closed_seen);
   end
 
-  // Keep the ports closed until the acknowledgement has gone
+  // Keep the ports closed until the acknowledgement and the pointer clear have gone
   // A core reset that starts again while an old acknowledgement is still on its way then
   // finds the ports closed throughout.
   always_ff @(posedge clk_core) begin
-    core_busy <= core_reset | core_closed_seen;
+    core_busy <= core_reset | core_closed_seen | core_fifo_clear;
   end
 
-  // Hold the FIFO pointer clear until the fabric reset has ended
-  // The core side stays cleared while the fabric side may still be clearing, so neither
-  // side ever samples a pointer of the other that jumps outside a reset. Starting from the
-  // column reset keeps the collector idle on the first cycle, before the ready flag falls.
+  // Clear the FIFO pointers when the two resets overlap
+  // The clear starts when the compute reset meets the synchronized fabric reset and ends only
+  // after the fabric reset has ended and the fabric side has acknowledged its own clear, so both
+  // sides clear however the overlap ends, and neither samples a jumping pointer while the other is
+  // open. Starting from the column reset keeps the collector idle on the first cycle, before the
+  // ready flag falls.
   always_ff @(posedge clk_core) begin
-    core_fifo_clear <= fabric_reset_seen & (core_fifo_clear | core_reset);
+    core_fifo_clear <= (core_reset & fabric_reset_seen) | (core_fifo_clear & (fabric_reset_seen | !fabric_cleared));
   end
 
   // Register the reset once per tile row
diff --git a/scripts/write_designs.py b/scripts/write_designs.py
index 7207faf..91483b9 100644
--- a/scripts/write_designs.py
+++ b/scripts/write_designs.py
@@ -14,7 +14,7 @@ bench_runs = ["+test=workload", "+test=dense", "+test=random +seed=1", "+test=ba
 # The run status beat is logic of the column alone, so the tile's bench leaves these out
 # Some runs go two tests at a time (+then), which keeps the column within sign-off's twelve runs.
 column_runs = ["+test=workload", "+test=dense", "+test=random +seed=1", "+test=backpressure",
-               "+test=reset_core", "+test=reset_fabric", "+test=r1 +then=r2", "+test=r3 +then=r5",
+               "+test=reset_core", "+test=reset_fabric +then=reset_overlap", "+test=r1 +then=r2", "+test=r3 +then=r5",
                "+test=r10", "+test=order", "+test=status", "+test=status_errors +then=status_reset"]
 
 
diff --git a/tb/zeb_column_tb.sv b/tb/zeb_column_tb.sv
index 167c2a7..4641c09 100644
--- a/tb/zeb_column_tb.sv
+++ b/tb/zeb_column_tb.sv
@@ -58,6 +58,7 @@ module zeb_column_tb;
   real         core_period_ns;
   longint      core_cycles;
   int          bench_errors;
+  int          error_limit;
   bit          checks_armed;
 
   bit          fill_hold;
@@ -102,6 +103,7 @@ module zeb_column_tb;
       "status":       test_status();
       "status_errors": test_status_errors();
       "status_reset": test_status_reset();
+      "reset_overlap": test_reset_overlap();
       default:        bench_error($sformatf("no test named %s", name));
     endcase
   endtask
@@ -122,7 +124,7 @@ module zeb_column_tb;
   function automatic void bench_error(string message);
     bench_errors++;
     $display("ERROR at %0.3f ns: %s", $realtime, message);
-    if (bench_errors >= 12) begin
+    if (bench_errors >= error_limit) begin
       end_bench();
     end
   endfunction
@@ -1454,12 +1456,30 @@ module zeb_column_tb;
   endtask
 
   // Run the T0 run with status on an idle design
-  task automatic status_t0_run(fiber_t activation, fiber_t weight, longint expected);
-    activation = source.place(activation);
-    weight = source.place(weight);
-    source.send_descriptor(0, 0, activation);
-    for (int t = 0; t < TILES; t++) begin
-      source.send_descriptor(t + 1, 0, weight);
+  task automatic status_t0_run(fiber_t activation, fiber_t weight, longint expected, bit shared = 1'b0);
+    int    base;
+    string layout;
+
+    // Place the groups
+    // Shared, each tile reads a copy of the weight group on a bank pair of its own, so u_tile0's read
+    // meets the activation read on one pair.
+    if (shared) begin
+      base = (source.next_free + 7) / 8 * 8;
+      activation = source.place_at(activation, base);
+      source.send_descriptor(0, 0, activation);
+      for (int t = 0; t < TILES; t++) begin
+        source.send_descriptor(t + 1, 0, source.place_at(weight, base + 8 + t));
+      end
+      source.next_free = base + 16;
+      layout = " on a shared bank pair";
+    end else begin
+      activation = source.place(activation);
+      weight = source.place(weight);
+      source.send_descriptor(0, 0, activation);
+      for (int t = 0; t < TILES; t++) begin
+        source.send_descriptor(t + 1, 0, weight);
+      end
+      layout = "";
     end
     source.send_context(8'hFF, 0, 0, 1'b1);
     wait_idle();
@@ -1467,10 +1487,10 @@ module zeb_column_tb;
     source.send_run(1, 16'h0001, 1'b1);
     wait_results();
     if (last_status_cycles != expected) begin
-      bench_error($sformatf("T0 run with lane 15 coordinates %0d and %0d gave %0d run cycles, not %0d",
+      bench_error($sformatf("T0 run%s with lane 15 coordinates %0d and %0d gave %0d run cycles, not %0d", layout,
                             activation.group[0][127:120], weight.group[0][127:120], last_status_cycles, expected));
     end else begin
-      progress($sformatf("T0 run with lane 15 coordinates %0d and %0d gave %0d run cycles",
+      progress($sformatf("T0 run%s with lane 15 coordinates %0d and %0d gave %0d run cycles", layout,
                          activation.group[0][127:120], weight.group[0][127:120], last_status_cycles));
     end
   endtask
@@ -1488,6 +1508,8 @@ module zeb_column_tb;
     status_t0_run(generator.sparse(1, 0, 254, -128, 127, 15), generator.sparse(1, 0, 254, -128, 127, 15), T0_RUN_CYCLES);
     status_t0_run(generator.span(100, 115), generator.sparse(1, 0, 254, -128, 127, 15), T0_RUN_CYCLES + 1);
     status_t0_run(generator.span(100, 115), generator.span(100, 115), T0_RUN_CYCLES);
+    status_t0_run(generator.sparse(1, 0, 254, -128, 127, 15), generator.sparse(1, 0, 254, -128, 127, 15), T0_RUN_CYCLES + 1, 1'b1);
+    status_t0_run(generator.span(100, 115), generator.sparse(1, 0, 254, -128, 127, 15), T0_RUN_CYCLES + 2, 1'b1);
 
     // Runs of none, one and sixteen drained passes, mixed with runs without status
     source.make_pool(1, 1'b1);
@@ -1806,6 +1828,157 @@ module zeb_column_tb;
     wait_results();
   endtask
 
+  // Pulse both resets together
+  // Both FIFOs start empty with their pointers at zero after this.
+  task automatic both_resets();
+    @(posedge clk_fabric);
+    #0.27;
+    rst_core_n = 1'b0;
+    rst_fabric_n = 1'b0;
+    wait_fabric(24);
+    #0.19;
+    rst_fabric_n = 1'b1;
+    rst_core_n = 1'b1;
+  endtask
+
+  // One trial of overlapping resets
+  // The fill FIFO has taken count beats since its pointers were last cleared: a bank write of one
+  // group to group 0, then runs of one pass with status set and nothing drained. rst_core_n falls
+  // offset_ps after rst_fabric_n, or before it where the offset is negative.
+  task automatic overlap_trial(int count, int offset_ps, int fabric_ps, int core_ps, output bit failed);
+    int taken_before;
+    int fill_before;
+    int errors_before;
+
+    errors_before = bench_errors + model.errors;
+    both_resets();
+    fill_before = fill_beats_taken;
+    void'(source.place_at(generator.sparse(1, 0, 254, -128, 127), 0));
+    for (int i = 0; i < count - 2; i++) begin
+      source.send_run(1, 16'h0000, 1'b1);
+    end
+    wait_results();
+    if (fill_beats_taken - fill_before != count) begin
+      bench_error($sformatf("overlap trial took %0d fill beats, not %0d", fill_beats_taken - fill_before, count));
+    end
+
+    // Both resets, one falling inside the other or near it
+    @(posedge clk_fabric);
+    #0.31;
+    fork
+      begin
+        #(real'(offset_ps < 0 ? -offset_ps : 0) / 1000.0);
+        rst_fabric_n = 1'b0;
+        #(real'(fabric_ps) / 1000.0);
+        rst_fabric_n = 1'b1;
+      end
+      begin
+        #(real'(offset_ps > 0 ? offset_ps : 0) / 1000.0);
+        rst_core_n = 1'b0;
+        #(real'(core_ps) / 1000.0);
+        rst_core_n = 1'b1;
+      end
+    join
+
+    // Nothing may come out, and the next run counts from one on the cleared tables
+    taken_before = results_taken;
+    wait_fabric(120);
+    if (results_taken != taken_before) begin
+      bench_error($sformatf("%0d result beats after overlapping resets at count %0d, offset %0d ps",
+                            results_taken - taken_before, count, offset_ps));
+    end
+    source.send_run(1, 16'h0001, 1'b1);
+    wait_results();
+
+    // Report a failing trial
+    failed = (bench_errors + model.errors != errors_before);
+    if (failed) begin
+      progress($sformatf("overlap trial failed: count %0d, offset %0d ps, rst_fabric_n %0d ps, rst_core_n %0d ps",
+                         count, offset_ps, fabric_ps, core_ps));
+    end
+  endtask
+
+  // Overlapping compute and fabric resets
+  // rst_core_n falls at each offset from the fall of rst_fabric_n in turn, once for each count of
+  // fill beats written since the FIFO pointers were cleared. Plusargs widen the sweep, or draw
+  // counts, offsets and pulse lengths at random instead.
+  task automatic test_reset_overlap();
+    int    from_ps;
+    int    to_ps;
+    int    step_ps;
+    int    fabric_ps;
+    int    core_ps;
+    int    rounds;
+    int    count;
+    int    offset;
+    int    counts [$];
+    string count_list;
+    int    value;
+    int    trials;
+    int    failed;
+    bit    trial_failed;
+
+    from_ps = 7500;
+    to_ps = 10500;
+    step_ps = 250;
+    fabric_ps = 16000;
+    core_ps = 16000;
+    rounds = 0;
+    count_list = "15:13";
+    void'($value$plusargs("overlap_from_ps=%d", from_ps));
+    void'($value$plusargs("overlap_to_ps=%d", to_ps));
+    void'($value$plusargs("overlap_step_ps=%d", step_ps));
+    void'($value$plusargs("overlap_fabric_ps=%d", fabric_ps));
+    void'($value$plusargs("overlap_core_ps=%d", core_ps));
+    void'($value$plusargs("overlap_counts=%s", count_list));
+    void'($value$plusargs("overlap_random=%d", rounds));
+
+    // Read the counts, separated by colons
+    value = 0;
+    for (int i = 0; i <= count_list.len(); i++) begin
+      if (i == count_list.len() || count_list[i] == ":") begin
+        if (value < 2 || value > 15) begin
+          bench_error($sformatf("fill beat count %0d outside 2 to 15", value));
+          end_bench();
+        end
+        counts.push_back(value);
+        value = 0;
+      end else begin
+        value = value * 10 + (count_list[i] - "0");
+      end
+    end
+    trials = 0;
+    failed = 0;
+
+    // Random rounds
+    if (rounds > 0) begin
+      progress($sformatf("overlapping resets, %0d random rounds", rounds));
+      for (int r = 0; r < rounds; r++) begin
+        count = generator.range(2, 15);
+        offset = 250 * generator.range(from_ps / 250, to_ps / 250);
+        fabric_ps = 250 * generator.range(64, 96);
+        core_ps = 250 * generator.range(64, 96);
+        overlap_trial(count, offset, fabric_ps, core_ps, trial_failed);
+        trials++;
+        failed += trial_failed;
+      end
+      progress($sformatf("%0d of %0d overlap trials failed", failed, trials));
+      return;
+    end
+
+    // Sweep
+    progress($sformatf("overlapping resets, offsets %0d to %0d ps in steps of %0d ps, rst_fabric_n %0d ps, rst_core_n %0d ps, counts %s",
+                       from_ps, to_ps, step_ps, fabric_ps, core_ps, count_list));
+    foreach (counts[c]) begin
+      for (offset = from_ps; offset <= to_ps; offset += step_ps) begin
+        overlap_trial(counts[c], offset, fabric_ps, core_ps, trial_failed);
+        trials++;
+        failed += trial_failed;
+      end
+    end
+    progress($sformatf("%0d of %0d overlap trials failed", failed, trials));
+  endtask
+
   // Main sequence
   initial begin
     int    watchdog_us;
@@ -1819,6 +1992,8 @@ module zeb_column_tb;
     rst_core_n = 1'b0;
     rst_fabric_n = 1'b0;
     bench_errors = 0;
+    error_limit = 12;
+    void'($value$plusargs("error_limit=%d", error_limit));
     checks_armed = 1'b0;
     fill_hold = 1'b0;
     fill_gap_percent = 0;
@@ -1856,6 +2031,7 @@ module zeb_column_tb;
 
     // Watchdog
     watchdog_us = 30;
+    void'($value$plusargs("watchdog_us=%d", watchdog_us));
     fork
       begin
         #(watchdog_us * 1000.0);
