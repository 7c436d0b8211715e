// Latency trace monitor

`timescale 1ns/1ps

// It is compiled as a second top beside the top testbench, which stays unchanged and keeps off the
// internal signals. Signals are sampled on the falling edge, where every register and handshake of
// the cycle is settled. Edges count rising clock edges from time zero, as the testbench's cycle does.
module latency_trace;

  // Ports and the issue schedule
  wire         clk           = samosa_det_tb.clk;
  wire         vec_valid     = samosa_det_tb.dut.vec_valid;
  wire         vec_ready     = samosa_det_tb.dut.vec_ready;
  wire [223:0] vec_data      = samosa_det_tb.dut.vec_data;
  wire [6:0]   vec_group     = samosa_det_tb.dut.vec_group;
  wire         dec_run       = samosa_det_tb.dut.u_vec_input.dec_run;
  wire         dec_half      = samosa_det_tb.dut.u_vec_input.dec_half;
  wire [1:0]   dec_delay     = samosa_det_tb.dut.u_vec_input.dec_delay;
  wire [1:0]   dec_context   = samosa_det_tb.dut.u_vec_input.dec_context;

  // R loader and issue controller
  wire         rd_enable     = samosa_det_tb.dut.u_rloader.rd_enable;
  wire         rd_half       = samosa_det_tb.dut.u_rloader.rd_half;
  wire [7:0]   rd_address    = samosa_det_tb.dut.u_rloader.rd_address;
  wire [2:0]   load_word     = samosa_det_tb.dut.u_rloader.load_word;
  wire [1:0]   load_context  = samosa_det_tb.dut.u_rloader.load_context;
  wire         select_first  = samosa_det_tb.dut.u_issue_ctrl.select_first;
  wire [1:0]   select_context = samosa_det_tb.dut.u_issue_ctrl.select_context;
  wire         bc_valid      = samosa_det_tb.dut.u_issue_ctrl.bc_valid;
  wire [1:0]   bc_context    = samosa_det_tb.dut.u_issue_ctrl.bc_context;
  wire [2:0]   bc_layer      = samosa_det_tb.dut.u_issue_ctrl.bc_layer;
  wire [223:0] bc_vector     = samosa_det_tb.dut.u_issue_ctrl.bc_vector;
  wire         lb_write      = samosa_det_tb.dut.u_issue_ctrl.lb_write;
  wire         lb_bank       = samosa_det_tb.dut.u_issue_ctrl.lb_bank;
  wire         ser_start     = samosa_det_tb.dut.u_issue_ctrl.ser_start;
  wire         ser_bank      = samosa_det_tb.dut.u_issue_ctrl.ser_bank;

  // Tile 0 stands for every tile, and the leaf valid bits of all tiles are compared
  wire         in_valid      = samosa_det_tb.dut.g_tile[0].u_tile.in_valid;
  wire [1:0]   in_context    = samosa_det_tb.dut.g_tile[0].u_tile.in_context;
  wire [2:0]   in_layer      = samosa_det_tb.dut.g_tile[0].u_tile.in_layer;
  wire         square_valid  = samosa_det_tb.dut.g_tile[0].u_tile.square_valid;
  wire [1:0]   square_context = samosa_det_tb.dut.g_tile[0].u_tile.square_context;
  wire         square_first  = samosa_det_tb.dut.g_tile[0].u_tile.square_first;
  wire         square_last   = samosa_det_tb.dut.g_tile[0].u_tile.square_last;
  wire         sum_valid     = samosa_det_tb.dut.g_tile[0].u_tile.sum_valid;
  wire [1:0]   sum_context   = samosa_det_tb.dut.g_tile[0].u_tile.sum_context;
  wire         sum_last      = samosa_det_tb.dut.g_tile[0].u_tile.sum_last;
  wire [15:0]  leaf_valid    = samosa_det_tb.dut.leaf_valid;

  // Reduction and output buffer
  wire         rank_pending  = samosa_det_tb.dut.u_reduction.rank_pending;
  wire         rank_bank     = samosa_det_tb.dut.u_reduction.rank_bank;
  wire         window_active = samosa_det_tb.dut.u_reduction.window_active;
  wire         choice_valid  = samosa_det_tb.dut.u_reduction.choice_valid;
  wire         difference_valid = samosa_det_tb.dut.u_reduction.difference_valid;
  wire         llr_valid     = samosa_det_tb.dut.llr_valid;
  wire         llr_ready     = samosa_det_tb.dut.llr_ready;
  wire         llr_last      = samosa_det_tb.dut.llr_last;

  int traced = -1;
  int now = 0;

  initial begin
    if (!$value$plusargs("trace_vector=%d", traced))
      traced = -1;
    if (traced >= 0)
      $display("latency_trace: following vector %0d", traced);
  end

  always @(posedge clk)
    now++;

  task automatic note(input int at, input string key, input string signal);
    $display("LATENCY_TRACE %0d %s %s", at, key, signal);
  endtask

  task automatic mismatch(input string message);
    $display("LATENCY_TRACE_ERROR edge %0d: %s", now, message);
  endtask

  // Vector state
  bit           live = 1'b0;
  int           accepted = 0;
  int           words = 0;
  int           accept_at = 0;
  logic [1:0]   vector_context;
  logic [6:0]   group;
  logic         half;
  logic [223:0] data;
  logic         bank;
  int           reads = 0;
  int           loads = 0;
  int           broadcasts = 0;
  int           inputs = 0;
  int           decisions = 0;
  int           sums = 0;
  int           input_at [8];
  int           decision_at [8];
  int           leaf_at = -1;
  int           bank_at = -1;
  int           select_at = -1;
  int           window_at = -1;
  int           choice_at = -1;
  int           difference_at = -1;
  bit           selected = 1'b0;
  bit           ranked = 1'b0;
  bit           loaded = 1'b0;

  always @(negedge clk) begin
    // record the acceptance, which transfers at the next edge
    if (vec_valid && vec_ready) begin
      if (accepted == traced) begin
        live = 1'b1;
        accept_at = now + 1;
        vector_context = dec_context;
        group = vec_group;
        half = dec_half;
        data = vec_data;
        note(accept_at, "accept",
             $sformatf("vec_valid, vec_ready (vec_group %0d, dec_context %0d, dec_delay %0d)",
                       vec_group, dec_context, dec_delay));
        if (!dec_run)
          mismatch("the traced vector has no valid R (dec_run low)");
      end
      accepted++;
    end

    if (live && now >= accept_at) begin
      // SRAM reads, each address captured by the macro at the next edge
      if (rd_enable && reads < 3) begin
        note(now + 1, $sformatf("sram_read_%0d", reads),
             $sformatf("u_rloader.rd_enable, rd_address %0d, rd_half %0d", rd_address, rd_half));
        if (rd_address != 8'(3 * group + reads) || rd_half != half)
          mismatch($sformatf("read %0d at address %0d of half %0d, expected %0d of half %0d",
                             reads, rd_address, rd_half, 3 * group + reads, half));
        reads++;
      end

      // R set words, loaded at the next edge
      if (load_word != 3'b000 && load_context == vector_context && loads < reads) begin
        note(now + 1, $sformatf("rset_load_%0d", loads),
             $sformatf("u_issue_ctrl.g_set[%0d].g_word[%0d].stored", vector_context, loads));
        if (load_word != 3'(1 << loads))
          mismatch($sformatf("R set load_word %03b, expected word %0d", load_word, loads));
        loads++;
      end

      // step select and broadcast register of each layer
      if (select_first && select_context == vector_context && !selected) begin
        note(now, "select", "u_issue_ctrl.select_first");
        selected = 1'b1;
      end
      if (bc_valid && bc_context == vector_context && broadcasts < 8 && bc_layer == 3'(7 - broadcasts)) begin
        note(now, $sformatf("broadcast_%0d", 8 - broadcasts),
             $sformatf("u_issue_ctrl.bc_valid, bc_layer %0d", bc_layer));
        if (broadcasts == 0 && bc_vector != data)
          mismatch("bc_vector differs from the accepted vec_data");
        broadcasts++;
      end

      // tile input registers, loop register and metric of each layer
      if (in_valid && in_context == vector_context && inputs < broadcasts && in_layer == 3'(7 - inputs)) begin
        note(now, $sformatf("tile_input_%0d", 8 - inputs),
             $sformatf("g_tile[0].u_tile.in_valid, in_layer %0d", in_layer));
        input_at[inputs] = now;
        inputs++;
      end
      // The previous vector of the context can still be in the tile when this one enters, so a
      // stage counts only after this vector's own step has passed the stage before.
      if (square_valid && square_context == vector_context && decisions < inputs && now > input_at[decisions]) begin
        note(now, $sformatf("decision_%0d", 8 - decisions), "g_tile[0].u_tile.symbol");
        if (square_first != (decisions == 0) || square_last != (decisions == 7))
          mismatch($sformatf("square_first %b square_last %b at layer %0d", square_first, square_last, 8 - decisions));
        decision_at[decisions] = now;
        decisions++;
      end
      if (sum_valid && sum_context == vector_context && sums < decisions && now > decision_at[sums]) begin
        note(now + 1, $sformatf("metric_%0d", 8 - sums),
             $sformatf("g_tile[0].u_tile.gen_context[%0d].store.metric", vector_context));
        if (sum_last != (sums == 7))
          mismatch($sformatf("sum_last %b at layer %0d", sum_last, 8 - sums));
        sums++;
      end

      // leaf result out of the tiles, then into a leaf bank at the next edge
      if (sums == 8 && leaf_at < 0 && leaf_valid != 16'h0) begin
        leaf_at = now;
        note(now, "leaf", $sformatf("leaf_valid %04h", leaf_valid));
        if (leaf_valid != 16'hffff)
          mismatch($sformatf("leaf_valid %04h, not every tile in the same cycle", leaf_valid));
      end
      if (leaf_at >= 0 && bank_at < 0 && lb_write) begin
        bank_at = now + 1;
        bank = lb_bank;
        note(bank_at, "leaf_bank", $sformatf("u_leaf_bank.g_bank[%0d].valid", lb_bank));
      end

      // reduction of the bank
      if (bank_at >= 0 && !ranked && rank_pending && rank_bank == bank) begin
        note(now + 1, "ranking", $sformatf("u_reduction.g_rank[%0d].order", bank));
        ranked = 1'b1;
      end
      if (bank_at >= 0 && select_at < 0 && ser_start && ser_bank == bank) begin
        select_at = now + 1;
        note(now + 1, "search_select", $sformatf("u_reduction.search_select (ser_bank %0d)", ser_bank));
      end
      if (select_at >= 0 && window_at < 0 && now > select_at && window_active) begin
        window_at = now;
        note(now, "window", "u_reduction.window_bits, window_valid");
      end
      if (window_at >= 0 && choice_at < 0 && now > window_at && choice_valid) begin
        choice_at = now;
        note(now, "choice", "u_reduction.choice_zero, choice_one");
      end
      if (choice_at >= 0 && difference_at < 0 && now > choice_at && difference_valid) begin
        difference_at = now;
        note(now, "difference", "u_reduction.difference_magnitude");
      end
    end

    // output register and transfers, counted over every vector
    if (live && !loaded && llr_valid && words == 8 * traced) begin
      note(now, "output_register", "u_llr_output.llr_valid, llr_data");
      loaded = 1'b1;
    end
    if (llr_valid && llr_ready) begin
      if (live && words >= 8 * traced && words < 8 * traced + 8) begin
        note(now + 1, $sformatf("word_%0d", words - 8 * traced + 1),
             $sformatf("llr_valid, llr_ready, llr_last %b", llr_last));
        if (llr_last != (words == 8 * traced + 7))
          mismatch($sformatf("llr_last %b on word %0d of the vector", llr_last, words - 8 * traced + 1));
      end
      words++;
    end
  end

  // report the testbench's own edges of the vector for comparison
  final begin
    if (traced >= 0)
      $display("LATENCY_TRACE_BENCH %0d %0d", samosa_det_tb.accept_edge[traced], samosa_det_tb.first_word_edge[traced]);
  end

endmodule
