// SSFE path tile testbench

`timescale 1ns/1ps

module ssfe_tile_tb;

  localparam int MAX_VECTORS = 2048;
  localparam int LEAF_DELAY = 35;
  localparam int CONTEXT_CYCLES = 32;
  localparam int RESETS = 9;
  localparam int MAX_REPORTS = 20;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         bc_valid = 1'b0;
  logic [1:0]   bc_context = '0;
  logic [2:0]   bc_layer = '0;
  logic [139:0] bc_column = '0;
  logic [11:0]  bc_recip = '0;
  logic [9:0]   bc_rsq = '0;
  logic [223:0] bc_vector = '0;
  logic [15:0]  path_child = '0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  wire          leaf_valid;
  wire  [17:0]  leaf_metric;
  wire  [47:0]  leaf_bits;
  wire  [3:0]   scan_out;

  ssfe_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .bc_valid    (bc_valid),
    .bc_context  (bc_context),
    .bc_layer    (bc_layer),
    .bc_column   (bc_column),
    .bc_recip    (bc_recip),
    .bc_rsq      (bc_rsq),
    .bc_vector   (bc_vector),
    .path_child  (path_child),
    .leaf_valid  (leaf_valid),
    .leaf_metric (leaf_metric),
    .leaf_bits   (leaf_bits),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Case files
  logic [1011:0] case_vector [0:MAX_VECTORS-1];
  logic [67:0]   case_leaf   [0:MAX_VECTORS-1];
  logic [31:0]   case_count  [0:0];
  int            vector_total = 0;
  int            valid_total = 0;

  // Run options
  string       case_name;
  string       schedule;
  int          seed = 0;
  real         period_ns = 0.0;
  real         high_ns = 0.0;
  int unsigned prng_state = 0;

  // Schedule state
  int cycle = 0;
  int next_vector = 0;
  int last_start = 0;
  int path_loaded_cycle = 0;
  int context_vector [4] = '{default: -1};
  int context_start  [4] = '{default: -1000};
  int vector_start   [0:MAX_VECTORS-1];
  int start_gap = 0;
  int due_vector     [0:MAX_VECTORS*2-1];
  int due_cycle      [0:MAX_VECTORS*2-1];
  int due_head = 0;
  int optional_vector = -1;
  int optional_cycle = -1;
  bit leaf_seen      [0:MAX_VECTORS-1] = '{default: 1'b0};
  int due_tail = 0;
  int reset_at = -1;
  int reset_cycles [RESETS] = '{6, 1, 1, 1, 1, 1, 1, 1, 2};
  int reset_offset [RESETS] = '{-1, 0, 1, 2, 3, 4, 5, 6, -1};
  int reset_index = 0;
  int reset_until = -1;
  bit running = 1'b0;

  // Results
  int errors = 0;
  int leaves_checked = 0;
  int starts_on_phase [4] = '{default: 0};
  int context_reuses = 0;
  int vectors_restarted = 0;

  // Report one mismatch
  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors == MAX_REPORTS) begin
      $display("BENCH FAIL stopping after %0d mismatches", errors);
      $finish;
    end
  endtask

  function automatic int unsigned random_next();
    prng_state ^= prng_state << 13;
    prng_state ^= prng_state >> 17;
    prng_state ^= prng_state << 5;
    return prng_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic logic [767:0] group_words(input int v);
    return case_vector[v][991:224];
  endfunction

  // Start column of R(., c) among the off-diagonal terms (column 8 first)
  function automatic int column_base(input int column);
    return 28 - column * (column - 1) / 2;
  endfunction

  // Clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Load the case and set up the run
  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "tile_random";
    if (!$value$plusargs("schedule=%s", schedule))
      schedule = "dense";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    prng_state = 32'h9E37_79B9 ^ seed;
    void'(random_next());

    if (schedule != "dense" && schedule != "phases" && schedule != "reset") begin
      $display("BENCH FAIL unknown schedule %s", schedule);
      $finish;
    end

    case_count[0] = '1;
    $readmemh({"tests/cases/", case_name, "/count.hex"}, case_count);
    vector_total = case_count[0];
    if (case_count[0] === '1 || vector_total <= 0 || vector_total > MAX_VECTORS) begin
      $display("BENCH FAIL case %s: count.hex missing or out of range", case_name);
      $finish;
    end

    // Mark the last entries so that a short or missing file is seen
    case_vector[vector_total-1] = '1;
    case_leaf[vector_total-1] = '1;
    $readmemh({"tests/cases/", case_name, "/tile_vec.hex"}, case_vector);
    $readmemh({"tests/cases/", case_name, "/tile_leaf.hex"}, case_leaf);
    if (case_vector[vector_total-1][1011:1009] != 3'b000 || case_leaf[vector_total-1][67] != 1'b0) begin
      $display("BENCH FAIL case %s: tile_vec.hex or tile_leaf.hex shorter than %0d vectors", case_name, vector_total);
      $finish;
    end

    valid_total = 0;
    for (int v = 0; v < vector_total; v++) begin
      if (case_vector[v][1008])
        valid_total++;
      if (case_leaf[v][66] != case_vector[v][1008]) begin
        $display("BENCH FAIL case %s: vector %0d valid bit differs between tile_vec.hex and tile_leaf.hex", case_name, v);
        $finish;
      end
    end
    $display("tile bench: case %s, %0d vectors (%0d valid), schedule %s, seed %0d",
             case_name, vector_total, valid_total, schedule, seed);

    // Place the reset inside the longest run of one path, where all contexts can be busy
    if (schedule == "reset") begin
      int run_start;
      int run_best;
      int run_length;
      run_start = 0;
      run_best = 0;
      run_length = 0;
      for (int v = 1; v <= vector_total; v++)
        if (v == vector_total || case_vector[v][1007:992] != case_vector[v-1][1007:992]) begin
          if (v - run_start > run_length) begin
            run_length = v - run_start;
            run_best = run_start;
          end
          run_start = v;
        end
      reset_at = run_best + run_length / 3;
      $display("tile bench: first reset planned at vector %0d, inside a run of %0d vectors on one path", reset_at, run_length);
    end
  end

  // Watchdog
  initial begin
    #1;
    wait (vector_total > 0);
    repeat (vector_total * 80 + 4000) @(posedge clk);
    $display("BENCH FAIL watchdog: %0d of %0d vectors started, %0d leaves checked", next_vector, vector_total, leaves_checked);
    $finish;
  end

  // Drive steps and check leaves
  always @(posedge clk) begin
    int phase;
    int context_id;
    int v;
    int layer;
    int column;
    logic [767:0] words;
    logic [139:0] column_next;
    bit start_now;
    bit step_now;
    int busy_contexts;
    bit reset_now;

    cycle++;

    // Check the leaf outputs of the cycle that just ended
    if (cycle > 8) begin
      if ($isunknown(leaf_valid))
        fail("leaf_valid is unknown");
      if (due_head < due_tail && due_cycle[due_head] == cycle - 1) begin
        v = due_vector[due_head];
        due_head++;
        if (leaf_valid !== 1'b1)
          fail($sformatf("vector %0d: leaf_valid low in cycle %0d (layer-8 step in cycle %0d)", v, cycle - 1, vector_start[v]));
        else begin
          if (!leaf_seen[v])
            leaves_checked++;
          leaf_seen[v] = 1'b1;
          if ($isunknown({leaf_metric, leaf_bits}))
            fail($sformatf("vector %0d: leaf result unknown", v));
          else if (leaf_metric !== case_leaf[v][65:48] || leaf_bits !== case_leaf[v][47:0])
            fail($sformatf("vector %0d: leaf metric %0d bits %012h, expected metric %0d bits %012h",
                           v, leaf_metric, leaf_bits, case_leaf[v][65:48], case_leaf[v][47:0]));
        end
      end
      else if (leaf_valid === 1'b1 && optional_cycle == cycle - 1) begin
        v = optional_vector;
        if (!leaf_seen[v])
          leaves_checked++;
        leaf_seen[v] = 1'b1;
        if (leaf_metric !== case_leaf[v][65:48] || leaf_bits !== case_leaf[v][47:0])
          fail($sformatf("vector %0d: leaf in the cycle after reset with metric %0d bits %012h, expected metric %0d bits %012h",
                         v, leaf_metric, leaf_bits, case_leaf[v][65:48], case_leaf[v][47:0]));
      end
      else if (leaf_valid === 1'b1)
        fail($sformatf("leaf_valid high in cycle %0d with no leaf due", cycle - 1));
    end

    // Hold the initial reset for six cycles
    if (cycle <= 6) begin
      rst_n <= 1'b0;
      for (int c = 0; c < 4; c++)
        context_vector[c] = -1;
      last_start = -1000;
      path_loaded_cycle = -1000;
      start_gap = 0;
    end
    else if (cycle == 7) begin
      rst_n <= 1'b1;
      running = 1'b1;
    end

    // Reset the tile in mid-flight and restart the vectors it drops
    busy_contexts = 0;
    for (int c = 0; c < 4; c++)
      if (context_vector[c] >= 0 && cycle - context_start[c] < CONTEXT_CYCLES)
        busy_contexts++;
    // Time the one-cycle resets against a layer-1 step still in the pipeline, offset 0 to 6
    reset_now = 1'b0;
    if (running && reset_at >= 0 && reset_index < RESETS && cycle > reset_until + 40) begin
      if (reset_offset[reset_index] >= 0) begin
        for (int d = due_head; d < due_tail; d++)
          if (due_cycle[d] == cycle + 7 - reset_offset[reset_index])
            reset_now = 1'b1;
      end
      else if (next_vector >= reset_at)
        reset_now = busy_contexts >= 3 || next_vector >= reset_at + 40 || next_vector >= vector_total;
    end
    if (reset_now) begin
      int restart;
      reset_until = cycle + reset_cycles[reset_index];
      reset_index++;
      rst_n <= 1'b0;

      // The tile may register rst_n once, so the leaf due in the next cycle may still come
      optional_vector = -1;
      optional_cycle = -1;
      while (due_head < due_tail && due_cycle[due_tail-1] > cycle) begin
        if (due_cycle[due_tail-1] == cycle + 1) begin
          optional_vector = due_vector[due_tail-1];
          optional_cycle = cycle + 1;
        end
        due_tail--;
      end
      restart = next_vector;
      while (restart > 0 && vector_start[restart-1] + LEAF_DELAY > cycle)
        restart--;
      vectors_restarted += next_vector - restart;
      next_vector = restart;
      $display("tile bench: reset of %0d cycles in cycle %0d with %0d contexts busy, restarting from vector %0d",
               reset_until - cycle, cycle, busy_contexts, next_vector);
      if (reset_index == RESETS)
        reset_at = -1;
    end

    // Keep the dropped vectors' steps on the inputs until the reset ends, which the tile must ignore
    if (cycle == reset_until) begin
      rst_n <= 1'b1;
      for (int c = 0; c < 4; c++)
        context_vector[c] = -1;
    end

    // Pick this cycle's step
    phase = cycle % 4;
    context_id = phase;
    start_now = 1'b0;
    step_now = 1'b0;
    v = -1;
    layer = 0;
    if (context_vector[context_id] >= 0 && cycle - context_start[context_id] >= CONTEXT_CYCLES)
      context_vector[context_id] = -1;
    if (running && context_vector[context_id] >= 0) begin
      step_now = 1'b1;
      v = context_vector[context_id];
      layer = 8 - (cycle - context_start[context_id]) / 4;
    end
    else if (running && next_vector < vector_total && cycle > reset_until &&
             cycle >= last_start + start_gap) begin
      if (case_vector[next_vector][1007:992] != path_child) begin
        // Change the path only with the tile empty, because path_child must be static while vectors run
        if (cycle > last_start + LEAF_DELAY + 1 && path_loaded_cycle < cycle - 2) begin
          path_child <= case_vector[next_vector][1007:992];
          path_loaded_cycle = cycle;
        end
      end
      else if (cycle >= path_loaded_cycle + 2) begin
        start_now = 1'b1;
        step_now = 1'b1;
        v = next_vector;
        layer = 8;
      end
    end

    // Record a start
    if (start_now) begin
      if (context_start[context_id] == cycle - CONTEXT_CYCLES && cycle >= CONTEXT_CYCLES)
        context_reuses++;
      context_vector[context_id] = v;
      context_start[context_id] = cycle;
      vector_start[v] = cycle;
      last_start = cycle;
      starts_on_phase[phase]++;
      next_vector++;
      if (case_vector[v][1008]) begin
        due_vector[due_tail] = v;
        due_cycle[due_tail] = cycle + LEAF_DELAY;
        due_tail++;
      end
      start_gap = (schedule == "dense") ? 1 : random_range(1, 13);
    end

    // Build the broadcast step from the R words
    bc_context <= phase[1:0];
    if (step_now) begin
      words = group_words(v);
      column_next = '0;
      if (layer < 8) begin
        column = layer + 1;
        for (int row = 1; row <= layer; row++)
          column_next[20*(row-1) +: 20] = words[176 + 20*(column_base(column) + row - 1) +: 20];
      end
      bc_valid <= case_vector[v][1008];
      bc_layer <= 3'(layer - 1);
      bc_column <= column_next;
      bc_recip <= words[12*(layer-1) +: 12];
      bc_rsq <= words[96 + 10*(layer-1) +: 10];
      bc_vector <= (layer == 8) ? case_vector[v][223:0] : '0;
    end
    else begin
      bc_valid <= 1'b0;
      bc_layer <= '0;
      bc_column <= '0;
      bc_recip <= '0;
      bc_rsq <= '0;
      bc_vector <= '0;
    end

    // Finish once every leaf is out
    if (running && next_vector >= vector_total && due_head == due_tail && cycle > last_start + LEAF_DELAY + 4) begin
      $display("tile bench: %0d leaves checked, starts per phase %0d %0d %0d %0d, %0d contexts reused after exactly %0d cycles, %0d vectors restarted",
               leaves_checked, starts_on_phase[0], starts_on_phase[1], starts_on_phase[2], starts_on_phase[3],
               context_reuses, CONTEXT_CYCLES, vectors_restarted);
      if (leaves_checked < valid_total)
        fail($sformatf("only %0d of %0d valid vectors gave a leaf", leaves_checked, valid_total));
      if (schedule != "dense")
        for (int p = 0; p < 4; p++)
          if (starts_on_phase[p] == 0)
            fail($sformatf("no vector started on phase %0d", p));
      if (schedule == "reset" && reset_index < RESETS)
        fail($sformatf("only %0d of %0d resets were applied", reset_index, RESETS));
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d mismatches", errors);
      $finish;
    end
  end

endmodule
