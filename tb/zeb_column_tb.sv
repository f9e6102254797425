// Zeballos-CGRA column testbench

`timescale 1ns / 1ps

module zeb_column_tb;

  import zeb_model_pkg::*;
  import zeb_stimulus_pkg::*;

  // Pins
  logic         clk_core;
  logic         clk_fabric;
  logic         rst_core_n;
  logic         rst_fabric_n;
  logic         fill_valid;
  logic [255:0] fill_data;
  wire          fill_ready;
  wire          result_valid;
  wire  [127:0] result_data;
  logic         result_ready;
  logic         scan_en;
  logic [8:0]   scan_in;
  wire  [8:0]   scan_out;

  zeb_column dut (
    .clk_core     (clk_core),
    .clk_fabric   (clk_fabric),
    .rst_core_n   (rst_core_n),
    .rst_fabric_n (rst_fabric_n),
    .fill_valid   (fill_valid),
    .fill_data    (fill_data),
    .fill_ready   (fill_ready),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_ready (result_ready),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Edges after a reset pin falls on which the ports may still transfer
  localparam int CORE_RESET_OPEN_EDGES = 7;
  localparam int FABRIC_RESET_OPEN_EDGES = 2;

  // Bench state
  zeb_model    model;
  zeb_random   generator;
  zeb_random   port_generator;
  zeb_source   source;

  string       test_name;
  int unsigned seed;
  real         core_period_ns;
  longint      core_cycles;
  int          bench_errors;
  bit          checks_armed;

  bit          fill_hold;
  int          fill_gap_percent;
  int          fill_beats_taken;

  int          ready_percent;
  bit          ready_low;
  int          ready_allow;
  int          results_taken;
  bit          resync_pending;
  bit          result_pending;
  beat_t       result_pending_data;
  bit          resets_high_before;

  int          core_reset_edges;
  int          fabric_reset_edges;
  int          window_fill_beats;
  int          window_result_beats;
  longint      run_start_cycle [int];
  longint      run_end_cycle [int];

  // Stop with the verdict
  function automatic void end_bench();
    int failures;
    failures = bench_errors + model.errors + source.errors;
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: test %s, %0d errors", test_name, failures);
      $fatal(1, "test %s failed", test_name);
    end
  endfunction

  function automatic void bench_error(string message);
    bench_errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (bench_errors >= 12) begin
      end_bench();
    end
  endfunction

  function automatic void progress(string message);
    $display("[%0.1f ns, cycle %0d] %s: %s", $realtime, core_cycles, test_name, message);
  endfunction

  // Clocks
  // clk_core starts at 100 ps and clk_fabric at 437 ps, so the edges drift past each other.
  initial begin
    int period_ps;
    int high_ps;

    core_period_ns = 0.709;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    period_ps = int'(core_period_ns * 1000.0);
    high_ps = period_ps / 2;
    clk_core = 1'b0;
    #0.1;
    forever begin
      clk_core = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk_core = 1'b0;
      #(real'(period_ps - high_ps) / 1000.0);
    end
  end

  initial begin
    clk_fabric = 1'b0;
    #0.437;
    forever begin
      clk_fabric = 1'b1;
      #0.5;
      clk_fabric = 1'b0;
      #0.5;
    end
  end

  initial begin
    core_cycles = 0;
  end

  always @(posedge clk_core) begin
    core_cycles <= core_cycles + 1;
  end

  // Compare one taken result beat
  function automatic void check_result(beat_t data);
    expected_t entry;
    int        found;
    string     lanes;

    // Resume after a fabric reset on the first beat of a pair
    if (resync_pending) begin
      found = -1;
      resync_pending = 1'b0;
      for (int i = 0; i < model.expected.size(); i++) begin
        if (!model.expected[i].second && model.expected[i].data === data) begin
          found = i;
          break;
        end
        if (!model.expected[i].droppable) begin
          break;
        end
      end
      foreach (model.expected[i]) begin
        model.expected[i].droppable = 1'b0;
      end
      if (found < 0) begin
        bench_error($sformatf("after the fabric reset the stream resumed with %h, which is no first beat of a waiting pair", data));
        if (model.expected.size() > 0) begin
          void'(model.expected.pop_front());
        end
        return;
      end
      progress($sformatf("result stream resumed at run %0d pass %0d after dropping %0d beats",
                         model.expected[found].run, model.expected[found].pass, found));
      repeat (found) begin
        void'(model.expected.pop_front());
      end
    end

    if (model.expected.size() == 0) begin
      bench_error($sformatf("result beat %h arrived with none expected", data));
      return;
    end
    entry = model.expected.pop_front();
    results_taken++;
    if (data !== entry.data) begin
      lanes = "";
      for (int lane = 0; lane < 4; lane++) begin
        lanes = {lanes, $sformatf(" tile%0d %h/%h", lane + 4 * int'(entry.second), data[32 * lane +: 32], entry.data[32 * lane +: 32])};
      end
      bench_error($sformatf("run %0d pass %0d beat %0d, got/expected:%s", entry.run, entry.pass, int'(entry.second), lanes));
    end
    if (entry.last_of_run) begin
      run_end_cycle[entry.run] = core_cycles;
    end
  endfunction

  // Fill source, result sink and port checks
  always @(posedge clk_fabric) begin
    bit          fill_taken;
    bit          result_taken;
    bit          ports_closed;
    bit          resets_high;
    fill_entry_t entry;
    int          runs_before;

    if (rst_core_n === 1'b0) begin
      core_reset_edges = core_reset_edges + 1;
    end else begin
      core_reset_edges = 0;
    end
    if (rst_fabric_n === 1'b0) begin
      fabric_reset_edges = fabric_reset_edges + 1;
    end else begin
      fabric_reset_edges = 0;
    end
    ports_closed = (fabric_reset_edges > FABRIC_RESET_OPEN_EDGES) || (core_reset_edges > CORE_RESET_OPEN_EDGES);
    resets_high = (rst_core_n === 1'b1) && (rst_fabric_n === 1'b1);

    // Drop the compute state once the ports are closed
    if (core_reset_edges == CORE_RESET_OPEN_EDGES + 1) begin
      model.core_reset();
      resync_pending = 1'b0;
    end

    // End the cut packet once the fabric logic is in reset
    // Beats taken before this edge are executed. Waiting results may be lost, so the stream is searched for the next first beat.
    if (fabric_reset_edges == FABRIC_RESET_OPEN_EDGES + 1 && rst_core_n === 1'b1) begin
      model.fabric_reset();
      resync_pending = (model.expected.size() > 0);
      while (source.queue.size() > 0 && !source.queue[0].header) begin
        void'(source.queue.pop_front());
      end
    end

    // Check the ports in reset
    if (checks_armed) begin
      if ($isunknown(fill_ready) || $isunknown(result_valid)) begin
        bench_error($sformatf("fill_ready %b, result_valid %b", fill_ready, result_valid));
      end
      if (ports_closed && (fill_ready !== 1'b0 || result_valid !== 1'b0)) begin
        bench_error($sformatf("port open in reset: fill_ready %b, result_valid %b, clk_fabric edge %0d after rst_core_n fell, edge %0d after rst_fabric_n fell",
                              fill_ready, result_valid, core_reset_edges, fabric_reset_edges));
      end
    end

    // Take a fill transfer
    fill_taken = (fill_valid === 1'b1) && (fill_ready === 1'b1);
    if (fill_taken) begin
      if (source.queue.size() == 0) begin
        bench_error("fill beat taken while the source had none");
      end else begin
        entry = source.queue.pop_front();
        fill_beats_taken++;
        if (core_reset_edges > 0 || fabric_reset_edges > 0) begin
          window_fill_beats++;
        end
        if (core_reset_edges > 0) begin
          // A beat taken after the fall is dropped unless it ran before the reset acted, so only its bank writes are in doubt.
          model.fill_beat_doubtful(entry.data, entry.header);
        end else begin
          runs_before = model.runs_executed;
          model.fill_beat(entry.data, entry.header);
          if (model.runs_executed != runs_before) begin
            run_start_cycle[runs_before] = core_cycles;
          end
        end
      end
    end

    // Take a result transfer
    result_taken = (result_valid === 1'b1) && (result_ready === 1'b1);
    if (result_taken) begin
      if (core_reset_edges > 0 || fabric_reset_edges > 0) begin
        window_result_beats++;
      end
      check_result(result_data);
      if (ready_allow > 0) begin
        ready_allow--;
      end
    end

    // Hold a beat that waits
    if (checks_armed && result_pending && resets_high && resets_high_before) begin
      if (result_valid !== 1'b1) begin
        bench_error("result_valid fell before the beat was taken");
      end else if (result_data !== result_pending_data) begin
        bench_error($sformatf("result_data changed from %h to %h before the beat was taken", result_pending_data, result_data));
      end
    end
    result_pending = (result_valid === 1'b1) && (result_ready !== 1'b1);
    result_pending_data = result_data;
    resets_high_before = resets_high;

    // Drive the next fill beat
    if (source.queue.size() == 0 || fill_hold) begin
      fill_valid <= 1'b0;
    end else if (fill_valid === 1'b1 && !fill_taken) begin
      fill_data <= source.queue[0].data;
    end else if (fill_gap_percent > 0 && port_generator.percent(fill_gap_percent)) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= 1'b1;
      fill_data <= source.queue[0].data;
    end

    // Drive result_ready
    if (ready_low) begin
      result_ready <= (ready_allow > 0);
    end else if (ready_percent >= 100) begin
      result_ready <= 1'b1;
    end else begin
      result_ready <= port_generator.percent(ready_percent);
    end
  end

  // Wait for the source to send every queued beat
  task automatic wait_fill_sent(int limit = 20000);
    int cycles;
    cycles = 0;
    while (source.queue.size() > 0 || fill_valid === 1'b1) begin
      @(posedge clk_fabric);
      cycles++;
      if (cycles > limit) begin
        bench_error($sformatf("fill beats still waiting after %0d fabric cycles, %0d queued", limit, source.queue.size()));
        end_bench();
      end
    end
  endtask

  // Wait for every expected result beat
  task automatic wait_results(int limit = 4000);
    int cycles;
    int seen;
    cycles = 0;
    seen = results_taken + fill_beats_taken;
    while (source.queue.size() > 0 || fill_valid === 1'b1 || model.expected.size() > 0) begin
      @(posedge clk_fabric);
      cycles++;
      if (results_taken + fill_beats_taken != seen) begin
        seen = results_taken + fill_beats_taken;
        cycles = 0;
      end
      if (cycles > limit) begin
        bench_error($sformatf("no transfer for %0d fabric cycles with %0d result beats and %0d fill beats waiting",
                              limit, model.expected.size(), source.queue.size()));
        end_bench();
      end
    end
  endtask

  task automatic wait_fabric(int cycles);
    repeat (cycles) begin
      @(posedge clk_fabric);
    end
  endtask

  // Wait until the design is idle
  // The last packets need not be runs, so no port shows when they are done. 64 fabric cycles are ample.
  task automatic wait_idle();
    wait_results();
    wait_fabric(64);
  endtask

  // Power-up reset
  // Both pins fall together at time 0 and rise apart, away from either clock edge.
  task automatic power_up();
    $assertoff;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    wait_fabric(8);
    checks_armed = 1'b1;
    wait_fabric(16);
    #0.21;
    rst_fabric_n = 1'b1;
    wait_fabric(3);
    #0.33;
    rst_core_n = 1'b1;

    // Enable assertions once the fill port opens, as a unit holds random state until its reset has acted
    fork
      begin
        do begin
          @(posedge clk_fabric);
        end while (fill_ready !== 1'b1);
        $asserton;
        progress("assertions on");
      end
    join_none
  endtask

  // Pulse the compute reset
  // Results not taken by the eighth clk_fabric edge after the fall are lost, and the model drops them there.
  task automatic core_reset(int cycles = 24);
    #0.29;
    rst_core_n = 1'b0;
    wait_fabric(cycles);
    #0.17;
    rst_core_n = 1'b1;
  endtask

  // Pulse the fabric reset
  // The source drops the rest of the packet that it was sending once the ports have closed.
  task automatic fabric_reset(int cycles = 24);
    #0.31;
    rst_fabric_n = 1'b0;
    wait_fabric(cycles);
    #0.23;
    rst_fabric_n = 1'b1;
  endtask

  // Clocks of one run packet, from acceptance to its last result beat
  function automatic longint run_cycles(int run);
    if (!run_start_cycle.exists(run) || !run_end_cycle.exists(run)) begin
      bench_error($sformatf("run %0d has no measured start or end", run));
      return 0;
    end
    return run_end_cycle[run] - run_start_cycle[run];
  endfunction

  // Fixed latency on the idle design
  // One drained pass with one group on each side, so every tile reads the same fiber pair.
  task automatic measure_t0(output longint t0);
    fiber_t activation;
    fiber_t weight;

    activation = source.place(generator.sparse(1, 0, 254, -128, 127));
    weight = source.place(generator.sparse(1, 0, 254, -128, 127));
    source.send_descriptor(0, 0, activation);
    for (int t = 0; t < TILES; t++) begin
      source.send_descriptor(t + 1, 0, weight);
    end
    source.send_context(8'hFF, 0, 0, 1'b1);
    wait_idle();
    source.send_run(1, 16'h0001);
    wait_results();
    t0 = run_cycles(model.last_run);
    progress($sformatf("T0 is %0d clk_core cycles", t0));
  endtask

  // Sustained workload
  // Every output adds up four passes before it is drained.
  task automatic test_workload(bit dense);
    fiber_t dense_weight [4];
    longint t0;
    longint measured;
    real    bound;
    real    percent;
    int     runs;
    int     first_run;

    measure_t0(t0);
    source.make_pool(3, 1'b0);
    if (dense) begin
      for (int i = 0; i < 4; i++) begin
        dense_weight[i] = source.place(generator.dense(-128, 127));
      end
    end
    for (int p = 0; p < SLOTS; p++) begin
      source.send_context(8'hFF, p, p / 4, (p % 4) == 0);
    end
    progress($sformatf("pool of %0d fibers in %0d groups", source.pool.size(), source.next_free));

    runs = 4;
    first_run = model.runs_executed;
    for (int r = 0; r < runs; r++) begin
      for (int p = 0; p < SLOTS; p++) begin
        source.send_descriptor(0, p, source.pick(generator.range(1, 16)));
        for (int t = 0; t < TILES; t++) begin
          if (dense) begin
            source.send_descriptor(t + 1, p, dense_weight[generator.range(0, 3)]);
          end else begin
            source.send_descriptor(t + 1, p, source.pick(generator.range(1, 16)));
          end
        end
      end
      source.send_run(16, 16'h8888);
    end
    wait_results();

    measured = 0;
    bound = 0.0;
    for (int r = first_run; r < first_run + runs; r++) begin
      measured += run_cycles(r) - t0;
      bound += model.run_bound[r];
      progress($sformatf("run %0d took %0d cycles against a bound of %0.1f", r, run_cycles(r), model.run_bound[r]));
    end
    percent = 100.0 * real'(measured) / bound;
    if (dense) begin
      $display("FIGURE dense_bound_pct %0.1f", percent);
    end else begin
      $display("FIGURE bound_pct %0.1f", percent);
    end
  endtask

  // Random fibers, contexts and drains
  task automatic test_random();
    int          runs;
    int          passes;
    int          victim;
    logic [15:0] drain;

    fill_gap_percent = 20;
    ready_percent = 70;

    // Fibers, one of them across the end of the address space
    source.next_free = 8;
    source.make_pool(2, 1'b1);
    source.pool.push_back(source.place_at(generator.windowed(16, -128, 127), GROUPS - 8));
    progress($sformatf("pool of %0d fibers", source.pool.size()));

    runs = 6;
    for (int r = 0; r < runs; r++) begin
      passes = generator.range(1, 16);
      drain = 16'(generator.word());

      // Rewrite the first activation fiber of the run ahead, which must not see the new groups
      if (r > 0) begin
        source.pool[victim] = source.place_at(generator.windowed(source.pool[victim].groups, -128, 127), source.pool[victim].first);
      end

      // Descriptors, some to feeders that do not exist
      repeat (generator.range(16, 64)) begin
        source.send_descriptor(generator.range(0, 15), generator.range(0, 15), source.any());
      end
      victim = generator.range(0, source.pool.size() - 1);
      source.send_descriptor(0, 0, source.pool[victim]);

      // Contexts that share accumulators
      repeat (generator.range(4, 16)) begin
        source.send_context(8'(generator.word()), generator.range(0, 15), generator.range(0, 3), generator.percent(50));
      end

      progress($sformatf("run of %0d passes, drain mask %h", passes, drain));
      source.send_run(passes, drain);
    end
    wait_results();
  endtask

  // Long stretches of result_ready low
  task automatic test_backpressure();
    int runs;
    int hold;
    int accepted;
    int cycles;

    source.make_pool(2, 1'b1);
    for (int p = 0; p < SLOTS; p++) begin
      source.send_context(8'hFF, p, generator.range(0, 3), generator.percent(30));
    end
    runs = 3;
    for (int r = 0; r < runs; r++) begin
      for (int p = 0; p < SLOTS; p++) begin
        for (int f = 0; f < FEEDERS; f++) begin
          source.send_descriptor(f, p, source.pick(generator.range(1, 6)));
        end
      end
      source.send_run(16, 16'hFFFF);
    end

    // Toggle result_ready until every beat is in
    ready_low = 1'b1;
    ready_allow = 0;
    while (model.runs_executed == 0) begin
      @(posedge clk_fabric);
    end
    while (model.expected.size() > 0 || source.queue.size() > 0) begin
      hold = generator.range(100, 400);
      progress($sformatf("result_ready low for %0d cycles, %0d beats waiting", hold, model.expected.size()));
      wait_fabric(hold);
      ready_low = 1'b0;
      ready_percent = generator.range(20, 60);
      wait_fabric(generator.range(40, 120));
      ready_percent = 100;
      wait_fabric(generator.range(10, 40));
      ready_low = 1'b1;
    end
    ready_low = 1'b0;
    wait_results();

    // A run ends with its drained sums held
    // Eight drained passes fit in the tile queues and the result FIFO, so the run must end with result_ready low.
    progress("run of eight drained passes ends while result_ready is low");
    for (int p = 0; p < SLOTS; p++) begin
      for (int f = 0; f < FEEDERS; f++) begin
        source.send_descriptor(f, p, source.pick(generator.range(1, 4)));
      end
    end
    wait_idle();
    ready_low = 1'b1;
    ready_allow = 0;
    accepted = fill_beats_taken;
    source.send_run(16, 16'h00FF);
    for (int i = 0; i < 9; i++) begin
      source.send_descriptor(0, i, source.pick(generator.range(1, 4)));
    end
    cycles = 0;
    while (fill_beats_taken < accepted + 10 && cycles <= 2000) begin
      @(posedge clk_fabric);
      cycles++;
    end
    if (fill_beats_taken < accepted + 10) begin
      bench_error($sformatf("the run has not ended %0d fabric cycles after it, with result_ready low and %0d result beats waiting",
                            cycles, model.expected.size()));
    end else begin
      progress($sformatf("the ninth beat behind the run was taken after %0d fabric cycles", cycles));
    end
    ready_low = 1'b0;
    wait_results();

    test_undrained_behind_full_queue();
  endtask

  // Undrained passes behind a full queue
  // With result_ready low from an empty column, u_tile0 holds the sums of 11 drained passes. Seven sit in the first
  // beats of the 13 that the port register, the result FIFO and the collector hold, and 4 in its queue. u_tile2
  // holds 4 more, whose beats wait in the receive buffers of u_tile0 and u_tile1. A run of 11 drained passes
  // therefore fills the queue of u_tile0, and 4 drained passes that open the next run fill the queue of u_tile2.
  // Keep these counts exact, because one drained pass more stalls u_tile2 on a drained pass, which proves nothing.
  task automatic test_undrained_behind_full_queue();
    localparam int LONG_PASSES = 12;

    fiber_t long_weight;
    fiber_t short_weight [SLOTS];
    longint rise_cycle;
    longint elapsed;

    progress("undrained passes run while a finished-sum queue is full");
    long_weight = source.place(generator.dense(-128, 127));
    for (int p = 0; p < SLOTS; p++) begin
      short_weight[p] = source.pick(1);
      for (int f = 0; f < FEEDERS; f++) begin
        source.send_descriptor(f, p, (f == 1) ? long_weight : short_weight[p]);
      end
    end
    wait_idle();

    // Fill u_tile0, then run undrained passes that are long in u_tile0
    ready_low = 1'b1;
    ready_allow = 0;
    source.send_run(11, 16'h07FF);
    source.send_run(16, 16'h0000);
    send_fillers();
    wait_fill_taken(0, 4000, "the run of undrained passes behind a full queue in u_tile0 has not ended with result_ready low");
    if (source.queue.size() > 0) begin
      ready_low = 1'b0;
      wait_results();
      return;
    end
    progress("the run of undrained passes ended with result_ready low");

    // Fill u_tile2, then run undrained passes that are long in u_tile2
    for (int p = 0; p < SLOTS; p++) begin
      source.send_descriptor(1, p, short_weight[p]);
    end
    for (int p = SLOTS - LONG_PASSES; p < SLOTS; p++) begin
      source.send_descriptor(3, p, long_weight);
    end
    source.send_run(16, 16'h000F);
    send_fillers();
    wait_fill_taken(1, 2000, "the run behind the full queue in u_tile2 has not started");
    if (source.queue.size() > 1) begin
      ready_low = 1'b0;
      wait_results();
      return;
    end

    // Give u_tile2 ample time for its long passes, then release the results
    wait_fabric(400);
    if (source.queue.size() == 0) begin
      bench_error("the run ended with result_ready low, so the queues were not as full as this check needs");
    end
    ready_low = 1'b0;
    ready_percent = 100;
    do begin
      @(posedge clk_fabric);
    end while (result_ready !== 1'b1);
    rise_cycle = core_cycles;

    // Time the end of the run from the rise of result_ready
    // Each long pass retires 16 weight windows, at most one a cycle, so a run that ends sooner ran them in the hold.
    wait_fill_taken(0, 2000, "the run behind the full queue in u_tile2 has not ended after result_ready rose");
    elapsed = core_cycles - rise_cycle;
    if (elapsed >= 16 * LONG_PASSES) begin
      bench_error($sformatf("the run ended %0d clk_core cycles after result_ready rose, so u_tile2 held its undrained passes until its queue had room",
                            elapsed));
    end else begin
      progress($sformatf("the run ended %0d clk_core cycles after result_ready rose, under the %0d that its long passes need",
                         elapsed, 16 * LONG_PASSES));
    end
    wait_results();
  endtask

  // Send the nine beats that show the end of the run ahead
  // They write a feeder that does not exist.
  function automatic void send_fillers();
    for (int i = 0; i < 9; i++) begin
      source.send_descriptor(15, i, source.pool[0]);
    end
  endfunction

  // Wait until only some fill beats are left
  task automatic wait_fill_taken(int left, int limit, string failure);
    int cycles;
    cycles = 0;
    while (source.queue.size() > left && cycles <= limit) begin
      @(posedge clk_fabric);
      cycles++;
    end
    if (source.queue.size() > left) begin
      bench_error($sformatf("%s after %0d fabric cycles", failure, cycles));
    end
  endtask

  // Compute reset in mid-packet and in mid-run
  task automatic test_reset_core();
    fiber_t zero_group;
    fiber_t cut [4];
    fiber_t replacement [2];
    fiber_t long_fiber;
    fiber_t rewrite;
    int     cut_first;
    int     taken_before;
    int     accepted;
    int     window_before;

    // Group 0, which the cleared descriptors name
    zero_group = source.place(generator.sparse(1, 0, 40, -128, 127));
    source.make_pool(1, 1'b1);
    cut_first = source.next_free;
    for (int i = 0; i < 4; i++) begin
      cut[i] = source.place(generator.sparse(1, 0, 60, -128, 127));
    end

    // State that the reset must clear
    for (int p = 0; p < SLOTS; p++) begin
      source.send_context(8'hFF, p, generator.range(0, 15), generator.percent(50));
      for (int f = 0; f < FEEDERS; f++) begin
        source.send_descriptor(f, p, source.any());
      end
    end
    source.send_run(16, 16'h8421);
    wait_idle();

    // Cut a bank write after two of four data beats
    progress("compute reset after two of four data beats");
    for (int i = 0; i < 2; i++) begin
      replacement[i] = generator.sparse(1, 0, 60, -128, 127);
    end
    source.push_beat(header_bank_write(cut_first, 4), 1'b1);
    source.push_beat(replacement[0].group[0], 1'b0);
    source.push_beat(replacement[1].group[0], 1'b0);
    wait_fill_sent();
    wait_fabric(64);
    fork
      core_reset();
      begin
        // The rest of the cut packet would rewrite a context entry and a descriptor if it were taken as headers
        wait_fabric(CORE_RESET_OPEN_EDGES + 2);
        source.push_beat(header_context(8'hFF, 0, 7, 1'b1), 1'b0);
        source.push_beat(header_descriptor(0, 1, cut_first + 2, 2), 1'b0);
        source.send_run(16, 16'hFFFF);
      end
    join
    wait_results();
    progress("cleared descriptors and contexts give multiples of one sum");

    // Accumulators 1 to 15 start from zero
    for (int p = 0; p < SLOTS; p++) begin
      source.send_context(8'hFF, p, p, 1'b0);
    end
    source.send_run(16, 16'hFFFF);

    // Banks keep their contents, and two beats of the cut write landed
    for (int i = 0; i < 4; i++) begin
      source.send_descriptor(0, i, cut[i]);
      for (int t = 0; t < TILES; t++) begin
        source.send_descriptor(t + 1, i, source.any());
      end
      source.send_context(8'hFF, i, i, 1'b1);
    end
    source.send_descriptor(0, 4, zero_group);
    source.send_run(5, 16'h001F);
    wait_results();

    // Reset in mid-run with results waiting
    progress("compute reset in mid-run");
    for (int p = 0; p < SLOTS; p++) begin
      for (int f = 0; f < FEEDERS; f++) begin
        source.send_descriptor(f, p, source.pick(generator.range(4, 12)));
      end
    end
    ready_percent = 50;
    source.send_run(16, 16'hFFFF);
    wait_fill_sent();
    taken_before = results_taken;
    while (results_taken < taken_before + 6) begin
      @(posedge clk_fabric);
    end
    ready_low = 1'b1;
    ready_allow = 0;
    wait_fabric(20);
    if (model.expected.size() == 0) begin
      bench_error("the run ended before the compute reset");
    end
    fork
      core_reset();
      begin
        // Offer a run while the port is closed
        wait_fabric(CORE_RESET_OPEN_EDGES + 2);
        source.send_run(2, 16'h0003);
      end
    join
    ready_low = 1'b0;
    ready_percent = 100;
    wait_results();

    // Reset while result beats are being taken
    progress("compute reset while result beats stream out");
    for (int p = 0; p < SLOTS; p++) begin
      source.send_context(8'hFF, p, p % 4, p < 4);
      for (int f = 0; f < FEEDERS; f++) begin
        source.send_descriptor(f, p, source.pick(generator.range(1, 4)));
      end
    end
    wait_idle();
    source.send_run(16, 16'hFFFF);
    source.send_descriptor(0, 0, source.pick(2));
    source.send_run(1, 16'h0001);
    taken_before = results_taken;
    while (results_taken < taken_before + 10) begin
      @(posedge clk_fabric);
    end
    window_before = window_result_beats;
    core_reset();
    progress($sformatf("%0d result beats taken after rst_core_n fell", window_result_beats - window_before));
    wait_results();

    // Reset while a bank write streams in
    // The ports close within the first twelve data beats, which rewrite what the bank holds, so the bank is known whether or not they land. The last four differ and must be skipped.
    progress("compute reset in a streaming bank write");
    for (int p = 0; p < SLOTS; p++) begin
      source.send_context(8'hFF, p, generator.range(0, 15), generator.percent(50));
      for (int f = 0; f < FEEDERS; f++) begin
        source.send_descriptor(f, p, source.any());
      end
    end
    wait_idle();
    long_fiber = source.pick(16);
    rewrite = long_fiber;
    for (int g = 12; g < 16; g++) begin
      rewrite.group[g] = generator.windowed(1, -128, 127).group[0];
    end
    void'(source.place_at(rewrite, long_fiber.first));
    for (int p = 0; p < 4; p++) begin
      source.send_context(8'hFF, p, 8 + p, p != 2);
      source.send_descriptor(0, p, (p == 0) ? long_fiber : source.any());
      for (int t = 0; t < TILES; t++) begin
        source.send_descriptor(t + 1, p, source.any());
      end
    end
    source.send_run(16, 16'hFFFF);
    accepted = fill_beats_taken;
    while (fill_beats_taken < accepted + 4) begin
      @(posedge clk_fabric);
    end
    window_before = window_fill_beats;
    core_reset();
    progress($sformatf("%0d fill beats taken after rst_core_n fell", window_fill_beats - window_before));
    wait_results();

    // Normal traffic again
    for (int p = 0; p < 4; p++) begin
      source.send_context(8'hFF, p, 2, p == 0);
      for (int f = 0; f < FEEDERS; f++) begin
        source.send_descriptor(f, p, source.any());
      end
    end
    source.send_run(4, 16'h000A);
    wait_results();
  endtask

  // Fabric reset with fill words waiting and a result pair half taken
  // Sums rise from pass to pass, so every first beat is distinct and the resumption point is found.
  task automatic fabric_reset_case(int data_beats, int taken);
    fiber_t activation;
    fiber_t cut [10];
    int     cut_first;
    int     accepted;
    int     taken_before;
    int     passes;

    activation = source.place(generator.sparse(6, 0, 254, 1, 127));
    for (int p = 0; p < SLOTS; p++) begin
      source.send_context(8'hFF, p, 1, p == 0);
      source.send_descriptor(0, p, activation);
      for (int t = 0; t < TILES; t++) begin
        source.send_descriptor(t + 1, p, source.place(generator.sparse(generator.range(3, 8), 0, 254, 1, 127)));
      end
    end
    cut_first = source.next_free;
    for (int i = 0; i < 10; i++) begin
      cut[i] = generator.sparse(1, 0, 80, -128, 127);
      cut[i].first = (cut_first + i) % GROUPS;
    end
    source.next_free = (cut_first + 10) % GROUPS;
    wait_idle();

    // Start the run with result_ready low and a cut bank write behind it
    ready_low = 1'b1;
    ready_allow = taken;
    accepted = fill_beats_taken;
    taken_before = results_taken;
    source.send_run(16, 16'hFFFF);
    source.push_beat(header_bank_write(cut_first, 10), 1'b1);
    for (int i = 0; i < data_beats; i++) begin
      source.push_beat(cut[i].group[0], 1'b0);
    end
    wait_fabric(40);
    while (results_taken < taken_before + taken || result_valid !== 1'b1) begin
      @(posedge clk_fabric);
    end
    accepted = fill_beats_taken - accepted - 2;
    progress($sformatf("fabric reset with %0d of %0d data beats taken behind the run, fill_ready %b, %0d result beats taken",
                       accepted, data_beats, fill_ready, results_taken - taken_before));
    if (accepted < 1) begin
      bench_error("the fill FIFO took no data beat behind the run");
    end

    // Reset, with a header offered in the first cycle after it
    passes = (accepted < 1) ? 1 : accepted;
    fork
      fabric_reset();
      begin
        wait_fabric(4);
        for (int i = 0; i < passes; i++) begin
          source.send_descriptor(0, i, cut[i]);
        end
        source.send_run(passes, 16'hFFFF);
      end
    join
    ready_low = 1'b0;
    wait_results();
  endtask

  // Fabric reset while fill and result beats both stream
  // The rewrite keeps every coordinate and draws new values, so any mix of old and new groups is a valid fiber.
  task automatic fabric_reset_stream();
    fiber_t long_fiber;
    fiber_t rewrite;
    int     accepted;
    int     fill_before;
    int     result_before;

    progress("fabric reset while fill and result beats stream");
    for (int p = 0; p < SLOTS; p++) begin
      source.send_context(8'hFF, p, p % 4, p < 4);
      for (int f = 0; f < FEEDERS; f++) begin
        source.send_descriptor(f, p, source.pick(generator.range(1, 3)));
      end
    end
    long_fiber = source.pick(16);
    source.send_descriptor(0, 0, long_fiber);
    wait_idle();

    // Run, then the rewrite behind it
    rewrite = long_fiber;
    for (int g = 0; g < 16; g++) begin
      for (int j = 0; j < 16; j++) begin
        rewrite.group[g][128 + 8 * j +: 8] = 8'(generator.range(-128, 127));
      end
    end
    ready_percent = 50;
    accepted = fill_beats_taken;
    source.send_run(16, 16'hFFFF);
    void'(source.place_at(rewrite, long_fiber.first));
    source.send_run(1, 16'h0001);
    while (fill_beats_taken < accepted + 12) begin
      @(posedge clk_fabric);
    end
    fill_before = window_fill_beats;
    result_before = window_result_beats;
    fabric_reset();
    progress($sformatf("%0d fill beats and %0d result beats taken after rst_fabric_n fell",
                       window_fill_beats - fill_before, window_result_beats - result_before));
    ready_percent = 100;
    wait_results();
  endtask

  task automatic test_reset_fabric();
    source.make_pool(1, 1'b1);
    fabric_reset_case(3, 3);
    fabric_reset_case(10, 5);
    fabric_reset_stream();

    // Normal traffic again
    for (int p = 0; p < 4; p++) begin
      source.send_context(8'hFF, p, 3, p == 0);
      for (int f = 0; f < FEEDERS; f++) begin
        source.send_descriptor(f, p, source.any());
      end
    end
    source.send_run(4, 16'h000F);
    wait_results();
  endtask

  // One tile held 32 activation groups behind the others
  // Eight-group activation fibers meet sixteen-group weights in the slow tile and one group elsewhere.
  task automatic test_r1();
    fiber_t activation [4];
    fiber_t slow [2];
    fiber_t fast [4];
    int     slow_tile [4];

    slow_tile = '{3, 2, 0, 7};
    for (int i = 0; i < 4; i++) begin
      activation[i] = source.place(generator.sparse(8, 0, 254, -128, 127));
      fast[i] = source.place(generator.sparse(1, 0, 254, -128, 127));
    end
    for (int i = 0; i < 2; i++) begin
      slow[i] = source.place(generator.dense(-128, 127));
    end
    for (int p = 0; p < SLOTS; p++) begin
      source.send_context(8'hFF, p, 0, p == 0);
    end

    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < SLOTS; p++) begin
        source.send_descriptor(0, p, activation[generator.range(0, 3)]);
        for (int t = 0; t < TILES; t++) begin
          if (t == slow_tile[k]) begin
            source.send_descriptor(t + 1, p, slow[generator.range(0, 1)]);
          end else begin
            source.send_descriptor(t + 1, p, fast[generator.range(0, 3)]);
          end
        end
      end
      source.send_run(16, 16'h8080);
    end
    wait_results();
    for (int k = 0; k < 4; k++) begin
      progress($sformatf("u_tile%0d slow: run %0d took %0d cycles against a bound of %0.1f", slow_tile[k],
                         model.runs_executed - 4 + k, run_cycles(model.runs_executed - 4 + k), model.run_bound[model.runs_executed - 4 + k]));
    end
  endtask

  // Exhausted windows
  task automatic test_r2();
    fiber_t activation [4];
    fiber_t weight [4][TILES];
    int     coordinate [$];
    int     value [$];
    int     nonzeros;

    // Pass 0: a weight fiber that outlives its one-group activation in u_tile0, and other unequal lengths beside it
    activation[0] = generator.span(0, 15);
    coordinate.push_back(5);
    for (int c = 20; c <= 34; c++) begin
      coordinate.push_back(c);
    end
    coordinate.push_back(40);
    foreach (coordinate[i]) begin
      value.push_back(generator.range(-128, 127));
    end
    weight[0][0] = generator.from_list(coordinate, value);
    weight[0][1] = generator.sparse(1, 0, 0, 77, 77);
    weight[0][2] = generator.span(16, 63);
    weight[0][3] = generator.dense(-128, 127);
    weight[0][4] = generator.sparse(1, 15, 15, -99, -99);
    weight[0][5] = generator.span(16, 31);
    weight[0][6] = generator.span(0, 15);
    weight[0][7] = weight[0][0];
    weight[0][7].group[0][255:128] = generator.span(0, 15).group[0][255:128];

    // Pass 1 follows at once with the coordinates that pass 0 must not see
    activation[1] = weight[0][0];
    for (int t = 0; t < TILES; t++) begin
      weight[1][t] = generator.span(t, 40 + t);
    end

    // Passes 2 and 3: long activation against short weights, then the reverse
    activation[2] = generator.span(0, 47);
    activation[3] = generator.span(250, 254);
    for (int t = 0; t < TILES; t++) begin
      weight[2][t] = generator.sparse(1, 8 * t, 8 * t + 30, -128, 127);
      weight[3][t] = generator.sparse(t + 1, 254 - 16 * (t + 1) - 10, 254, -128, 127);
    end

    for (int p = 0; p < 4; p++) begin
      source.send_descriptor(0, p, source.place(activation[p]));
      for (int t = 0; t < TILES; t++) begin
        source.send_descriptor(t + 1, p, source.place(weight[p][t]));
      end
    end

    // Passes 4 to 15: random unequal lengths with padding
    for (int p = 4; p < SLOTS; p++) begin
      source.send_descriptor(0, p, source.place(generator.windowed(generator.range(1, 16), -128, 127)));
      for (int t = 0; t < TILES; t++) begin
        source.send_descriptor(t + 1, p, source.place(generator.windowed(generator.range(1, 16), -128, 127)));
      end
    end
    for (int p = 0; p < SLOTS; p++) begin
      source.send_context(8'hFF, p, p, 1'b1);
    end
    source.send_run(16, 16'hFFFF);

    // The same pair as the last pass of a run, then the following fiber at the head of the next run
    source.send_descriptor(0, 1, source.place(activation[0]));
    for (int t = 0; t < TILES; t++) begin
      source.send_descriptor(t + 1, 1, source.place(weight[0][0]));
    end
    source.send_run(2, 16'h0003);
    source.send_descriptor(0, 0, source.place(activation[1]));
    source.send_run(3, 16'h0007);
    wait_results();

    // Fibers with no nonzeros against padding in every lane of the other side
    progress("fibers with no nonzeros");
    for (int p = 0; p < 6; p++) begin
      source.send_context(8'hFF, p, p, 1'b1);
      source.send_descriptor(0, p, source.place((p == 4) ? generator.span(0, 9) : generator.empty()));
      for (int t = 0; t < TILES; t++) begin
        nonzeros = (t + 4 * p) % 15 + 1;
        source.send_descriptor(t + 1, p, source.place((p < 4) ? generator.span(0, nonzeros - 1) : generator.empty()));
      end
    end
    source.send_run(6, 16'h003F);
    wait_results();
  endtask

  // One-group fibers with every pass drained
  // The result port allows one drained pass in 2.82 clk_core cycles, which sets the pace here.
  task automatic test_r3();
    fiber_t activation [8];
    fiber_t weight [16];
    longint t0;
    longint measured;
    int     runs;
    int     first_run;

    measure_t0(t0);
    for (int i = 0; i < 8; i++) begin
      activation[i] = source.place(generator.sparse(1, 0, 40, -128, 127));
    end
    for (int i = 0; i < 16; i++) begin
      weight[i] = source.place(generator.sparse(1, 0, 40, -128, 127));
    end
    runs = 3;
    first_run = model.runs_executed;
    for (int r = 0; r < runs; r++) begin
      for (int p = 0; p < SLOTS; p++) begin
        source.send_context(8'hFF, p, generator.range(0, 15), generator.percent(50));
        source.send_descriptor(0, p, activation[generator.range(0, 7)]);
        for (int t = 0; t < TILES; t++) begin
          source.send_descriptor(t + 1, p, weight[generator.range(0, 15)]);
        end
      end
      source.send_run(16, 16'hFFFF);
    end
    wait_results();
    measured = 0;
    for (int r = first_run; r < first_run + runs; r++) begin
      measured += run_cycles(r) - t0;
    end
    $display("FIGURE r3_cycles_per_pass %0.2f", real'(measured) / real'(SLOTS * runs));
  endtask

  // Back-to-back passes on one accumulator
  task automatic test_r5();
    fiber_t activation [8];
    fiber_t weight [8];

    for (int i = 0; i < 8; i++) begin
      activation[i] = source.place(generator.sparse(1, 0, 30, -128, 127));
      weight[i] = source.place(generator.sparse(1, 0, 30, -128, 127));
    end

    // Clear then accumulate
    progress("two passes on accumulator 3");
    source.send_context(8'hFF, 0, 3, 1'b1);
    source.send_context(8'hFF, 1, 3, 1'b0);
    for (int p = 0; p < 2; p++) begin
      source.send_descriptor(0, p, activation[p]);
      for (int t = 0; t < TILES; t++) begin
        source.send_descriptor(t + 1, p, weight[(p + t) % 8]);
      end
    end
    source.send_run(2, 16'h0002);
    source.send_run(2, 16'h0003);

    // Sixteen passes on one accumulator, every step drained
    progress("sixteen passes on accumulator 3");
    for (int p = 0; p < SLOTS; p++) begin
      source.send_context(8'hFF, p, 3, p == 0);
      source.send_descriptor(0, p, activation[generator.range(0, 7)]);
      for (int t = 0; t < TILES; t++) begin
        source.send_descriptor(t + 1, p, weight[generator.range(0, 7)]);
      end
    end
    source.send_run(16, 16'hFFFF);
    source.send_run(16, 16'h8000);

    // A pattern of its own in each tile
    progress("mixed accumulator patterns");
    for (int p = 0; p < SLOTS; p++) begin
      source.send_context(8'h01, p, 3, p == 0);
      source.send_context(8'h02, p, 1 + p % 2, p < 2);
      source.send_context(8'h04, p, 5, p % 5 == 0);
      source.send_context(8'h08, p, p % 3, 1'b0);
      source.send_context(8'hF0, p, generator.range(0, 1), generator.percent(25));
    end
    source.send_run(16, 16'hFFFF);
    source.send_run(16, 16'(generator.word()) | 16'h8000);

    // Every accumulator carries its value into the next run
    progress("every accumulator across two runs");
    for (int p = 0; p < SLOTS; p++) begin
      source.send_context(8'hFF, p, p, 1'b1);
      source.send_descriptor(0, p, activation[p % 8]);
      for (int t = 0; t < TILES; t++) begin
        source.send_descriptor(t + 1, p, weight[(p + t) % 8]);
      end
    end
    source.send_run(16, 16'hFFFF);
    for (int p = 0; p < SLOTS; p++) begin
      source.send_context(8'hFF, p, SLOTS - 1 - p, 1'b0);
    end
    source.send_run(16, 16'hFFFF);
    wait_results();

    test_clear_behind_late_weight();
  endtask

  // Clear flags behind a late weight group
  // The one-group weight fibers all sit in bank pair 1, so the weight feeders queue there, while the activation
  // fibers in pair 4 run ahead. A split fiber has its first group in pair 0 and waits at pair 1 for its second, so
  // its pass starts with the activation group of the next pass already behind it.
  task automatic test_clear_behind_late_weight();
    fiber_t activation [4];
    fiber_t lone [8];
    fiber_t split [2];
    int     base;

    progress("clear flags of passes whose second weight group comes late");
    base = (source.next_free + 63) / 64 * 64;
    for (int i = 0; i < 4; i++) begin
      activation[i] = source.place_at(generator.span(3 * i, 3 * i + 9), base + 8 * i + 4);
    end
    for (int i = 0; i < 8; i++) begin
      lone[i] = source.place_at(generator.sparse(1, 0, 40, -128, 127), base + 64 + 8 * i + 1);
    end
    for (int i = 0; i < 2; i++) begin
      split[i] = source.place_at(generator.span(0, 20), base + 128 + 8 * i);
    end
    source.next_free = base + 192;

    // Alternate clear and accumulate on one accumulator, so a flag taken from the wrong pass changes the sum
    for (int p = 0; p < SLOTS; p++) begin
      source.send_context(8'hFF, p, 6, p % 2 == 0);
      source.send_descriptor(0, p, activation[p % 4]);
      for (int t = 0; t < TILES; t++) begin
        source.send_descriptor(t + 1, p, ((p + t) % 3 == 0 && p < SLOTS - 1) ? split[(p + t) % 2] : lone[(p + t) % 8]);
      end
    end
    source.send_run(16, 16'hFFFF);
    wait_results();
  endtask

  // Fixed latency limit
  task automatic test_r10();
    longint t0;
    int     cycles;

    // fill_ready rises with fill_valid low
    fill_hold = 1'b1;
    cycles = 0;
    while (fill_ready !== 1'b1) begin
      @(posedge clk_fabric);
      cycles++;
      if (cycles > 200) begin
        bench_error("fill_ready stayed low after reset with fill_valid low");
        end_bench();
      end
    end
    fill_hold = 1'b0;
    measure_t0(t0);
    $display("FIGURE t0_cycles %0d", t0);
    if (t0 > 80) begin
      bench_error($sformatf("T0 is %0d clk_core cycles, above 80", t0));
    end
  endtask

  // Packets behind a busy run and drains around a slow tile
  task automatic test_order();
    fiber_t activation [4];
    fiber_t weight [4];
    fiber_t slow;
    fiber_t other;

    for (int i = 0; i < 4; i++) begin
      activation[i] = source.place(generator.sparse(1, 0, 50, -128, 127));
      weight[i] = source.place(generator.sparse(1, 0, 50, -128, 127));
    end
    slow = source.place(generator.dense(-128, 127));
    other = source.place(generator.sparse(1, 0, 50, -128, 127));

    // Run whose last four passes are slow in u_tile0, with its context rewritten right behind
    progress("context writes behind a run that ends in u_tile0");
    for (int p = 0; p < SLOTS; p++) begin
      source.send_context(8'hFF, p, p % 4, p < 4);
      source.send_descriptor(0, p, activation[p % 4]);
      for (int t = 0; t < TILES; t++) begin
        source.send_descriptor(t + 1, p, (t == 0 && p >= 12) ? slow : weight[(p + t) % 4]);
      end
    end
    wait_idle();
    source.send_run(16, 16'hF000);
    for (int p = 12; p < SLOTS; p++) begin
      source.send_context(8'h01, p, 9, 1'b1);
    end
    source.send_run(16, 16'hF000);
    wait_results();

    // Run with u_tile5 slow in pass 0
    for (int p = 0; p < SLOTS; p++) begin
      source.send_context(8'hFF, p, p % 4, p < 4);
      source.send_descriptor(0, p, activation[p % 4]);
      for (int t = 0; t < TILES; t++) begin
        source.send_descriptor(t + 1, p, (t == 5 && p == 0) ? slow : weight[(p + t) % 4]);
      end
    end
    wait_idle();
    progress("context and descriptor writes right behind a busy run");
    source.send_run(16, 16'hFFFF);
    source.send_context(8'hFF, 15, 9, 1'b1);
    source.send_descriptor(0, 15, other);
    source.send_descriptor(6, 0, other);
    source.send_run(16, 16'hFFFF);
    wait_results();

    // u_tile2 slow in passes 3 to 5, drained every pass
    progress("short passes drained beside a slow tile");
    for (int p = 3; p <= 5; p++) begin
      source.send_descriptor(3, p, slow);
    end
    source.send_descriptor(6, 0, weight[0]);
    source.send_run(16, 16'hFFFF);
    source.send_run(8, 16'h00F0);
    wait_results();
  endtask

  // Main sequence
  initial begin
    int watchdog_us;

    fill_valid = 1'b0;
    fill_data = '0;
    result_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    bench_errors = 0;
    checks_armed = 1'b0;
    fill_hold = 1'b0;
    fill_gap_percent = 0;
    fill_beats_taken = 0;
    ready_percent = 100;
    ready_low = 1'b0;
    ready_allow = 0;
    results_taken = 0;
    resync_pending = 1'b0;
    result_pending = 1'b0;
    result_pending_data = '0;
    resets_high_before = 1'b0;
    core_reset_edges = 0;
    fabric_reset_edges = 0;
    window_fill_beats = 0;
    window_result_beats = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    generator = new(seed);
    port_generator = new(seed ^ 32'h5A5A_5A5A);
    source = new(generator);
    model = new();
    progress($sformatf("seed %0d, clk_core period %0.3f ns, W %0d", seed, core_period_ns, W));

    // Watchdog
    watchdog_us = 30;
    fork
      begin
        #(watchdog_us * 1000.0);
        bench_error($sformatf("watchdog: no verdict after %0d us", watchdog_us));
        end_bench();
      end
    join_none

    power_up();
    case (test_name)
      "workload":     test_workload(1'b0);
      "dense":        test_workload(1'b1);
      "random":       test_random();
      "backpressure": test_backpressure();
      "reset_core":   test_reset_core();
      "reset_fabric": test_reset_fabric();
      "r1":           test_r1();
      "r2":           test_r2();
      "r3":           test_r3();
      "r5":           test_r5();
      "r10":          test_r10();
      "order":        test_order();
      default:        bench_error($sformatf("no test named %s", test_name));
    endcase

    // Nothing more may arrive
    wait_idle();
    if (source.queue.size() > 0 || model.expected.size() > 0) begin
      bench_error($sformatf("%0d fill beats and %0d result beats left over", source.queue.size(), model.expected.size()));
    end
    progress($sformatf("%0d runs, %0d passes, %0d result beats checked", model.runs_executed, model.passes_executed, results_taken));
    $display("FIGURE cycles %0d", core_cycles);
    end_bench();
  end

endmodule
