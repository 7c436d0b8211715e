// Samosa-DET top testbench

`timescale 1ns/1ps

module samosa_det_tb;

  localparam int MAX_RWORDS       = 4096;
  localparam int MAX_VECTORS      = 2048;
  localparam int MAX_WORDS        = 8 * MAX_VECTORS;
  localparam int CREDIT_WORDS     = 56;
  localparam int LATENCY_LIMIT    = 56;
  localparam real RATE_LIMIT      = 8.0;
  localparam int RESET_GRACE      = 6;
  localparam int REG_TIMEOUT      = 160;
  localparam int CASE_TIMEOUT     = 40000;
  localparam int WATCHDOG_CYCLES  = 250000;
  localparam int MAX_REPORTS      = 20;
  localparam int SLOT_WORDS       = 207;
  localparam int DIRECTED_TIMEOUT = 64;
  localparam int RELEASE_BOUND    = 32;

  // Register map
  localparam logic [11:0] ADDR_CONTROL    = 12'h000;
  localparam logic [11:0] ADDR_STATUS     = 12'h001;
  localparam logic [11:0] ADDR_LLR_FORMAT = 12'h002;
  localparam logic [11:0] ADDR_TILES      = 12'h003;
  localparam logic [11:0] ADDR_PATH       = 12'h010;
  localparam logic [11:0] ADDR_ACCEPTED   = 12'h020;
  localparam logic [11:0] ADDR_COMPLETED  = 12'h021;
  localparam logic [11:0] ADDR_LLR_WORDS  = 12'h022;
  localparam logic [11:0] ADDR_ERRORS     = 12'h030;

  localparam logic [31:0] FORMAT_MASK  = 32'h0000_7F0F;
  localparam logic [31:0] FORMAT_RESET = 32'h0000_7F00;
  localparam logic [31:0] PATH_MASK    = 32'h0000_FFFF;

  // llr_ready patterns
  localparam int READY_HIGH   = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_LOW    = 3;
  localparam int READY_COUNT  = 4;

  // Handshake phases at which a reset is applied
  localparam int PHASE_PENDING         = 0;
  localparam int PHASE_ACKNOWLEDGED    = 1;
  localparam int PHASE_RELEASED        = 2;
  localparam int PHASE_SAME_EDGE       = 3;

  logic         clk = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         vec_valid = 1'b0;
  logic [223:0] vec_data = '0;
  logic [6:0]   vec_group = '0;
  logic         vec_slot = 1'b0;
  logic         rmat_valid = 1'b0;
  logic [255:0] rmat_data = '0;
  logic         rmat_slot = 1'b0;
  logic         rmat_last = 1'b0;
  logic         llr_ready = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [47:0]  scan_in = '0;
  wire          vec_ready;
  wire          rmat_ready;
  wire          llr_valid;
  wire  [47:0]  llr_data;
  wire          llr_last;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [47:0]  scan_out;

  samosa_det dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .vec_valid  (vec_valid),
    .vec_ready  (vec_ready),
    .vec_data   (vec_data),
    .vec_group  (vec_group),
    .vec_slot   (vec_slot),
    .rmat_valid (rmat_valid),
    .rmat_ready (rmat_ready),
    .rmat_data  (rmat_data),
    .rmat_slot  (rmat_slot),
    .rmat_last  (rmat_last),
    .llr_valid  (llr_valid),
    .llr_ready  (llr_ready),
    .llr_data   (llr_data),
    .llr_last   (llr_last),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Case data
  logic [31:0]  case_config [0:17];
  logic [279:0] case_rmat   [0:MAX_RWORDS-1];
  logic [247:0] case_vec    [0:MAX_VECTORS-1];
  logic [55:0]  case_llr    [0:MAX_WORDS-1];
  logic [31:0]  case_count  [0:9];
  string        case_name;
  int           rword_total = 0;
  int           vector_total = 0;
  int           word_total = 0;
  int           accept_total = 0;
  int           error_total [6];
  int           tile_count = 0;

  // Run options
  string       test_name;
  string       case_list;
  int          seed = 0;
  real         period_ns = 0.0;
  real         reg_period_ns = 0.0;
  int unsigned prng_state = 0;
  int          errors = 0;

  // Stream controls, set by the test sequence
  bit rmat_run = 1'b0;
  bit vec_run = 1'b0;
  int vector_limit = 0;
  int vec_gap_max = 0;
  int rmat_gap_max = 0;
  int rmat_hold_index = 0;
  int rmat_hold_cycles = 0;
  int ready_mode = 0;
  int burst_max = 0;
  int ready_target = 0;
  bit enable_off = 1'b0;
  bit outputs_live = 1'b0;
  bit reg_outputs_live = 1'b0;

  // Stream state, kept by the core clock process
  int cycle = 0;
  int rwords_sent = 0;
  int vectors_accepted = 0;
  int words_received = 0;
  int rmat_gap_left = 0;
  int vec_gap_left = 0;
  int ready_left = 0;
  int vec_offer_age = 0;
  int vec_wait_run = 0;
  int vec_wait_longest = 0;
  int accept_edge     [0:MAX_VECTORS-1];
  int first_word_edge [0:MAX_VECTORS-1];
  int dirty_horizon = 0;
  int worst_latency = 0;
  int worst_latency_vector = 0;
  int latency_count = 0;
  int stalled_count = 0;
  int reset_low_edges = 0;
  int release_edges = 0;
  int last_low_run = 0;
  int total_vectors = 0;
  bit reset_acted = 1'b0;
  bit reg_reset_acted = 1'b0;
  int total_words = 0;

  // Register port state, kept by the register clock process
  int          reg_low_edges = 0;
  int          reg_release_edges = 0;
  int          reg_last_low = 0;
  bit          ack_seen = 1'b0;
  bit          rdata_cleared = 1'b0;
  logic [31:0] ack_data = '0;
  int          ack_core_cycle = 0;

  // Retire rule tests: the saved words of two detected vectors, the first slot's tag, and the
  // first vector of the second slot
  logic [55:0] retire_llr [0:15];
  bit          retire_tag = 1'b0;
  int          retire_detected = 0;

  // Report a mismatch
  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors == MAX_REPORTS) begin
      $display("BENCH FAIL stopping after %0d mismatches", errors);
      $finish;
    end
  endtask

  task automatic fatal(input string message);
    $display("BENCH FAIL %s", message);
    $finish;
  endtask

  function automatic int unsigned random_next();
    prng_state ^= prng_state << 13;
    prng_state ^= prng_state >> 17;
    prng_state ^= prng_state << 5;
    return prng_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    if (high <= low)
      return low;
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // Case field access
  function automatic int rmat_after(input int index);
    return int'(case_rmat[index][279:264]);
  endfunction

  function automatic int vec_after(input int index);
    return int'(case_vec[index][247:232]);
  endfunction

  function automatic logic [31:0] format_word();
    return {17'b0, case_config[1][6:0], 4'b0, case_config[0][3:0]};
  endfunction

  function automatic logic [31:0] path_word(input int tile);
    return {16'b0, case_config[2+tile][15:0]};
  endfunction

  // Clocks
  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Start the register clock out of phase with clk, because the domains are asynchronous
  initial begin
    if (!$value$plusargs("reg_period_ns=%f", reg_period_ns))
      reg_period_ns = 5.0;
    #(0.37);
    forever begin
      #(reg_period_ns / 2.0) clk_reg = 1'b1;
      #(reg_period_ns / 2.0) clk_reg = 1'b0;
    end
  end

  // Watchdog
  initial begin
    #1;
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fatal($sformatf("watchdog after %0d cycles: %0d R words, %0d vectors, %0d words of case %s",
                    WATCHDOG_CYCLES, rwords_sent, vectors_accepted, words_received, case_name));
  end

  // Core clock process: streams, scoreboard and port rules
  always @(posedge clk) begin
    bit          llr_fire;
    bit          vec_fire;
    bit          rmat_fire;
    bit          in_reset;
    int          grace;
    bit          cleared;
    bit          rmat_pending;
    bit          vec_pending;
    int          vector;
    int          latency;
    logic [55:0] observed;

    cycle++;
    llr_fire = llr_valid && llr_ready;
    vec_fire = vec_valid && vec_ready;
    rmat_fire = rmat_valid && rmat_ready;

    // Check for unknown outputs once reset has acted
    if (outputs_live) begin
      if ($isunknown({vec_ready, rmat_ready, llr_valid}))
        fail($sformatf("unknown control output: vec_ready %b rmat_ready %b llr_valid %b", vec_ready, rmat_ready, llr_valid));
      if (llr_valid === 1'b1 && $isunknown({llr_data, llr_last}))
        fail("llr_data or llr_last unknown while llr_valid is high");
      if ($isunknown(scan_out))
        fail("scan_out unknown");
    end

    // Track the core reset
    if (!rst_n) begin
      reset_low_edges++;
      release_edges = 0;
    end
    else begin
      if (reset_low_edges > 0)
        last_low_run = reset_low_edges;
      reset_low_edges = 0;
      release_edges++;
    end
    // With scan_mode set the synchronizers are bypassed, so the reset acts within two edges
    grace = scan_mode ? 2 : RESET_GRACE;
    in_reset = (!rst_n && reset_low_edges > grace) ||
               (rst_n && !scan_mode && release_edges <= 2 && last_low_run > grace);
    // Judge no output before the power-up reset has acted
    if (in_reset)
      reset_acted = 1'b1;
    if (in_reset) begin
      if (vec_ready !== 1'b0)
        fail("vec_ready high while the core is in reset");
      if (rmat_ready !== 1'b0)
        fail("rmat_ready high while the core is in reset");
      if (llr_valid !== 1'b0)
        fail("llr_valid high while the core is in reset");
    end

    // Start the case again on the first edge after a core reset
    cleared = 1'b0;
    if (rst_n && release_edges == 1) begin
      cleared = 1'b1;
      rwords_sent = 0;
      vectors_accepted = 0;
      words_received = 0;
      rmat_gap_left = 0;
      vec_gap_left = 0;
      vec_offer_age = 0;
      vec_wait_run = 0;
      dirty_horizon = 0;
      rmat_valid <= 1'b0;
      vec_valid <= 1'b0;
    end

    // LLR words
    if (!reset_acted)
      cleared = 1'b1;
    if (llr_fire && !cleared) begin
      observed = {7'b0, llr_last, llr_data};
      if (words_received >= 8 * vectors_accepted)
        fail($sformatf("LLR word %0d transferred with no accepted vector owing it", words_received));
      else if (words_received >= word_total)
        fail($sformatf("LLR word %0d beyond the %0d words of case %s", words_received, word_total, case_name));
      else if (observed !== case_llr[words_received])
        fail($sformatf("case %s vector %0d layer %0d: LLR word %012h last %b, expected %012h last %b",
                       case_name, words_received / 8, words_received % 8 + 1, llr_data, llr_last,
                       case_llr[words_received][47:0], case_llr[words_received][48]));
      vector = words_received / 8;
      if (words_received % 8 == 0 && vector < MAX_VECTORS)
        first_word_edge[vector] = cycle;
      if (words_received % 8 == 7 && vector < vectors_accepted) begin
        latency = cycle - accept_edge[vector];
        if (vector < dirty_horizon)
          stalled_count++;
        else begin
          latency_count++;
          if (latency > worst_latency) begin
            worst_latency = latency;
            worst_latency_vector = vector;
          end
          if (latency > LATENCY_LIMIT)
            fail($sformatf("case %s vector %0d: last word %0d cycles after acceptance without backpressure, limit %0d",
                           case_name, vector, latency, LATENCY_LIMIT));
        end
      end
      words_received++;
      total_words++;
    end
    else if (llr_valid === 1'b1 && !in_reset && !cleared && words_received >= 8 * vectors_accepted)
      fail($sformatf("llr_valid high with no accepted vector owing a word (%0d words, %0d vectors)",
                     words_received, vectors_accepted));

    // Preview rule and enable
    if (vec_ready === 1'b1 && !in_reset && !cleared) begin
      if (!vec_valid)
        fail("vec_ready high with no vector offered");
      else if (vec_offer_age < 2)
        fail($sformatf("vec_ready high %0d cycles into an offer, before the vector was registered and checked", vec_offer_age));
    end
    if (vec_valid && !vec_ready)
      vec_wait_run++;
    else
      vec_wait_run = 0;
    if (vec_wait_run > vec_wait_longest)
      vec_wait_longest = vec_wait_run;

    // Vector transfers
    if (vec_fire && !cleared) begin
      if (enable_off)
        fail("vector accepted while enable is clear");
      if (words_received / 8 < dirty_horizon)
        dirty_horizon = vectors_accepted + 1;
      if (vectors_accepted < MAX_VECTORS)
        accept_edge[vectors_accepted] = cycle;
      vectors_accepted++;
      total_vectors++;
      vec_gap_left = random_range(0, vec_gap_max);
    end

    // R word transfers
    if (rmat_fire && !cleared) begin
      if (rmat_last)
        $display("case %s: R word %0d (rmat_last) transferred in cycle %0d, %0d vectors accepted",
                 case_name, rwords_sent, cycle, vectors_accepted);
      rwords_sent++;
      rmat_gap_left = random_range(0, rmat_gap_max);
    end

    // Output credit
    if (8 * vectors_accepted - words_received > CREDIT_WORDS)
      fail($sformatf("%0d words owed by accepted vectors, more than the %0d-word buffer",
                     8 * vectors_accepted - words_received, CREDIT_WORDS));

    // Offer the next R word
    rmat_pending = rmat_valid && !rmat_fire && !cleared;
    if (!rmat_pending) begin
      rmat_valid <= 1'b0;
      if (rmat_run && rwords_sent < rword_total && vectors_accepted >= rmat_after(rwords_sent)) begin
        if (rmat_hold_cycles != 0 && rwords_sent == rmat_hold_index) begin
          if (rmat_hold_cycles > 0)
            rmat_hold_cycles--;
        end
        else if (rmat_gap_left > 0)
          rmat_gap_left--;
        else begin
          rmat_valid <= 1'b1;
          rmat_data <= case_rmat[rwords_sent][255:0];
          rmat_last <= case_rmat[rwords_sent][256];
          rmat_slot <= case_rmat[rwords_sent][257];
        end
      end
    end

    // Offer the next vector
    vec_pending = vec_valid && !vec_fire && !cleared;
    if (vec_pending)
      vec_offer_age++;
    else begin
      vec_valid <= 1'b0;
      if (vec_run && vectors_accepted < vector_total && vectors_accepted < vector_limit &&
          rwords_sent >= vec_after(vectors_accepted)) begin
        if (vec_gap_left > 0)
          vec_gap_left--;
        else begin
          vec_valid <= 1'b1;
          vec_data <= case_vec[vectors_accepted][223:0];
          vec_group <= case_vec[vectors_accepted][230:224];
          vec_slot <= case_vec[vectors_accepted][231];
          vec_offer_age = 0;
        end
      end
    end

    // Mark every vector that owes words while llr_ready is low, and those queued behind them
    if (!llr_ready)
      dirty_horizon = vectors_accepted;

    // Drive llr_ready
    case (ready_mode)
      READY_TOGGLE: llr_ready <= !llr_ready;
      READY_BURSTS: begin
        if (ready_left > 0)
          ready_left--;
        else begin
          llr_ready <= !llr_ready;
          ready_left = random_range(0, burst_max);
        end
      end
      READY_LOW: llr_ready <= 1'b0;
      READY_COUNT: llr_ready <= words_received < ready_target;
      default: llr_ready <= 1'b1;
    endcase
  end

  // Register clock process: handshake rules
  always @(posedge clk_reg) begin
    bit in_reset;
    int grace;

    if (!rst_reg_n) begin
      reg_low_edges++;
      reg_release_edges = 0;
    end
    else begin
      if (reg_low_edges > 0)
        reg_last_low = reg_low_edges;
      reg_low_edges = 0;
      reg_release_edges++;
    end
    grace = scan_mode ? 2 : RESET_GRACE;
    in_reset = (!rst_reg_n && reg_low_edges > grace) ||
               (rst_reg_n && !scan_mode && reg_release_edges <= 2 && reg_last_low > grace);

    if (reg_outputs_live) begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown");
      else if (reg_ack && $isunknown(reg_rdata))
        fail("reg_rdata unknown while reg_ack is high");
    end
    if (in_reset)
      reg_reset_acted = 1'b1;
    if (in_reset && reg_ack !== 1'b0)
      fail("reg_ack high while the register port is in reset");

    // Check reg_rdata from the register-port reset to the next acknowledge
    if (in_reset)
      rdata_cleared = 1'b1;
    else if (reg_ack === 1'b1)
      rdata_cleared = 1'b0;
    if (rdata_cleared && reg_reset_acted && reg_ack === 1'b0 && reg_rdata !== '0)
      fail($sformatf("reg_rdata reads %08h after a register-port reset, before any acknowledge", reg_rdata));

    // Acknowledge only a request, and hold the read data while acknowledged
    if (reg_ack === 1'b1 && !ack_seen) begin
      if (!reg_req && rst_reg_n && !in_reset && reg_reset_acted)
        fail($sformatf("reg_ack rose with no request (address %03h)", reg_addr));
      ack_data = reg_rdata;
      ack_core_cycle = cycle;
    end
    else if (reg_ack === 1'b1 && ack_seen && reg_rdata !== ack_data && reg_reset_acted)
      fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack is high", ack_data, reg_rdata));
    if (reg_ack === 1'b0 && ack_seen && reg_req && rst_reg_n && reg_release_edges > 2)
      fail("reg_ack fell while reg_req is still high");
    ack_seen = (reg_ack === 1'b1);
  end

  // Drive the request a fifth of a period after the edge, so that it never races the edge
  task automatic raise_request(input bit write, input logic [11:0] address, input logic [31:0] data);
    #(reg_period_ns * 0.2);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
  endtask

  task automatic drop_request();
    #(reg_period_ns * 0.2);
    reg_req = 1'b0;
  endtask

  // Register port access
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited;
    @(posedge clk_reg);
    raise_request(write, address, data);
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for the %0s of address %03h", write ? "write" : "read", address));
      drop_request();
      rdata = '0;
      return;
    end
    rdata = reg_rdata;
    if (write && rdata !== '0)
      fail($sformatf("reg_rdata reads %08h on the acknowledge of a write to address %03h", rdata, address));
    drop_request();
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && waited < REG_TIMEOUT);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stayed high after the request of address %03h ended", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string name);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s (address %03h) reads %08h, expected %08h", name, address, value & mask, expected & mask));
  endtask

  // Wait with a limit
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_vectors(input int count, input string reason);
    int waited = 0;
    while (vectors_accepted < count && waited < CASE_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (vectors_accepted < count)
      fatal($sformatf("%s: only %0d of %0d vectors accepted", reason, vectors_accepted, count));
  endtask

  task automatic wait_rwords(input int count, input string reason);
    int waited = 0;
    while (rwords_sent < count && waited < CASE_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (rwords_sent < count)
      fatal($sformatf("%s: only %0d of %0d R words transferred", reason, rwords_sent, count));
  endtask

  task automatic wait_drained(input string reason);
    int waited = 0;
    while (words_received < 8 * vectors_accepted && waited < CASE_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (words_received < 8 * vectors_accepted)
      fatal($sformatf("%s: %0d of %0d words arrived", reason, words_received, 8 * vectors_accepted));
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 40);
    if (status[0] !== 1'b1)
      fail($sformatf("STATUS idle never set (STATUS %08h)", status));
  endtask

  // Case files
  task automatic load_case(input string name);
    string directory;
    directory = {"tests/cases/", name, "/"};
    case_name = name;
    for (int i = 0; i < 10; i++)
      case_count[i] = '1;
    $readmemh({directory, "count.hex"}, case_count);
    if (case_count[9] === '1)
      fatal($sformatf("case %s: count.hex missing or short", name));
    rword_total = case_count[0];
    vector_total = case_count[1];
    word_total = case_count[2];
    accept_total = case_count[9];
    for (int k = 0; k < 6; k++)
      error_total[k] = case_count[3+k];
    if (rword_total > MAX_RWORDS || vector_total > MAX_VECTORS || word_total > MAX_WORDS ||
        accept_total > vector_total || word_total != 8 * accept_total)
      fatal($sformatf("case %s: counts out of range (%0d R words, %0d vectors, %0d words, %0d accepted)",
                      name, rword_total, vector_total, word_total, accept_total));

    // Mark the last entries so that a short or missing file is seen
    case_config[17] = '1;
    if (rword_total > 0)
      case_rmat[rword_total-1] = '1;
    if (vector_total > 0)
      case_vec[vector_total-1] = '1;
    if (word_total > 0)
      case_llr[word_total-1] = '1;
    $readmemh({directory, "config.hex"}, case_config);
    if (rword_total > 0)
      $readmemh({directory, "rmat.hex"}, case_rmat);
    if (vector_total > 0)
      $readmemh({directory, "vec.hex"}, case_vec);
    if (word_total > 0)
      $readmemh({directory, "llr.hex"}, case_llr);
    if (case_config[17][31:16] != 16'h0)
      fatal($sformatf("case %s: config.hex missing or short", name));
    if (rword_total > 0 && case_rmat[rword_total-1][263:258] != 6'h0)
      fatal($sformatf("case %s: rmat.hex missing or shorter than %0d words", name, rword_total));
    if (vector_total > 0 && case_vec[vector_total-1] == '1)
      fatal($sformatf("case %s: vec.hex missing or shorter than %0d vectors", name, vector_total));
    if (word_total > 0 && case_llr[word_total-1][55:49] != 7'h0)
      fatal($sformatf("case %s: llr.hex missing or shorter than %0d words", name, word_total));
    $display("case %s: %0d R words, %0d vectors, %0d LLR words, shift %0d, clip %0d, errors %0d %0d %0d %0d %0d %0d",
             name, rword_total, vector_total, word_total, case_config[0], case_config[1],
             error_total[0], error_total[1], error_total[2], error_total[3], error_total[4], error_total[5]);
  endtask

  // Configuration
  task automatic program_config(input bit verify);
    reg_write(ADDR_CONTROL, 32'h0);
    reg_write(ADDR_LLR_FORMAT, format_word());
    for (int t = 0; t < tile_count; t++)
      reg_write(ADDR_PATH + 12'(t), path_word(t));
    if (verify) begin
      reg_expect(ADDR_LLR_FORMAT, FORMAT_MASK, format_word(), "LLR_FORMAT");
      for (int t = 0; t < tile_count; t++)
        reg_expect(ADDR_PATH + 12'(t), PATH_MASK, path_word(t), $sformatf("PATH_%0d", t));
    end
    reg_write(ADDR_CONTROL, 32'h1);
    if (verify)
      reg_expect(ADDR_CONTROL, 32'h1, 32'h1, "CONTROL");
  endtask

  // Register contents after a core reset
  task automatic check_reset_values(input bit full);
    reg_expect(ADDR_CONTROL, 32'h1, 32'h0, "CONTROL after reset");
    reg_expect(ADDR_STATUS, rmat_run ? 32'h01 : 32'h37, 32'h01, "STATUS after reset");
    reg_expect(ADDR_ACCEPTED, '1, 32'h0, "VECTORS_ACCEPTED after reset");
    reg_expect(ADDR_ERRORS, '1, 32'h0, "ERRORS_0 after reset");
    if (full) begin
      reg_expect(ADDR_LLR_FORMAT, FORMAT_MASK, FORMAT_RESET, "LLR_FORMAT after reset");
      reg_expect(ADDR_PATH, PATH_MASK, 32'h0, "PATH_0 after reset");
      reg_expect(ADDR_PATH + 12'(tile_count - 1), PATH_MASK, 32'h0, "last PATH after reset");
      reg_expect(ADDR_COMPLETED, '1, 32'h0, "VECTORS_COMPLETED after reset");
      reg_expect(ADDR_LLR_WORDS, '1, 32'h0, "LLR_WORDS after reset");
      for (int k = 1; k < 6; k++)
        reg_expect(ADDR_ERRORS + 12'(k), '1, 32'h0, $sformatf("ERRORS_%0d after reset", k));
    end
  endtask

  // Counters against the case
  task automatic check_counters(input int refused_writes);
    reg_expect(ADDR_ACCEPTED, '1, accept_total, {case_name, ": VECTORS_ACCEPTED"});
    reg_expect(ADDR_COMPLETED, '1, accept_total, {case_name, ": VECTORS_COMPLETED"});
    reg_expect(ADDR_LLR_WORDS, '1, word_total, {case_name, ": LLR_WORDS"});
    for (int k = 0; k < 6; k++)
      reg_expect(ADDR_ERRORS + 12'(k), '1, error_total[k] + ((k == 5) ? refused_writes : 0),
                 $sformatf("%s: ERRORS_%0d", case_name, k));
  endtask

  // After a case without errors, the last slot's half is VALID and the other one FREE
  task automatic check_final_halves();
    logic [31:0] status;
    logic        tag;
    tag = case_rmat[rword_total-1][257];
    reg_read(ADDR_STATUS, status);
    if (!((status[2:1] == 2'd2 && status[3] == tag && status[5:4] == 2'd0) ||
          (status[5:4] == 2'd2 && status[6] == tag && status[2:1] == 2'd0)))
      fail($sformatf("STATUS %02h after case %s, expected one half VALID with tag %0d and the other FREE",
                     status[7:0], case_name, tag));
  endtask

  // Wait for the case to end and check its counters
  task automatic finish_case(input int refused_writes);
    int waited = 0;
    while ((words_received < word_total || vectors_accepted < accept_total || rwords_sent < rword_total) &&
           waited < CASE_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= CASE_TIMEOUT)
      fail($sformatf("case %s stalled: %0d of %0d R words, %0d of %0d vectors, %0d of %0d words",
                     case_name, rwords_sent, rword_total, vectors_accepted, accept_total, words_received, word_total));
    wait_cycles(60);
    if (vectors_accepted != accept_total)
      fail($sformatf("case %s: %0d vectors accepted, expected %0d", case_name, vectors_accepted, accept_total));
    wait_idle();
    check_counters(refused_writes);
    $display("case %s done: %0d vectors, %0d words, worst latency so far %0d cycles (vector %0d), %0d vectors under backpressure",
             case_name, vectors_accepted, words_received, worst_latency, worst_latency_vector, stalled_count);
  endtask

  // Core reset edges, placed inside the cycle because rst_n is asynchronous
  task automatic core_reset_assert();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(period_ns * 0.45);
    rst_n = 1'b1;
  endtask

  // Run one case from a core reset
  task automatic run_case_after_reset(input string name, input int ready, input int refused_writes);
    core_reset_assert();
    vec_run = 1'b0;
    rmat_run = 1'b0;
    wait_cycles(10);
    load_case(name);
    rmat_run = 1'b1;
    core_reset_release();
    check_reset_values(1'b0);
    program_config(1'b0);
    ready_mode = ready;
    vec_run = 1'b1;
    finish_case(refused_writes);
  endtask

  function automatic string next_case(inout string list);
    string name;
    int comma;
    comma = -1;
    for (int i = 0; i < list.len(); i++)
      if (comma < 0 && list.getc(i) == ",")
        comma = i;
    if (comma < 0) begin
      name = list;
      list = "";
    end
    else begin
      name = list.substr(0, comma - 1);
      list = list.substr(comma + 1, list.len() - 1);
    end
    return name;
  endfunction

  // First R word of the second slot in the case
  function automatic int second_slot_start();
    for (int i = 0; i < rword_total; i++)
      if (case_rmat[i][256])
        return i + 1;
    return rword_total;
  endfunction

  // Power-up reset of both domains
  task automatic power_up();
    logic [31:0] value;
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    vector_limit = MAX_VECTORS;
    ready_mode = READY_HIGH;

    // Hold both resets for eight register-clock cycles, so that both synchronizers see them
    wait_cycles(40);
    #(period_ns * 0.2);
    rst_reg_n = 1'b1;
    wait_cycles(3);
    #(period_ns * 0.6);
    rst_n = 1'b1;
    wait_cycles(8);
    outputs_live = 1'b1;
    reg_outputs_live = 1'b1;
    reg_read(ADDR_TILES, value);
    tile_count = int'(value[4:0]);
    $display("power-up: TILES reads %0d", tile_count);
    if (tile_count < 12 || tile_count > 16 || tile_count % 2 != 0) begin
      fail($sformatf("TILES reads %0d, expected an even count from 12 to 16", tile_count));
      tile_count = 16;
    end
    check_reset_values(1'b1);
  endtask

  // Sustained workload: vec_valid and llr_ready held high
  task automatic test_workload(input string name);
    int first;
    int last;
    int changes;
    real rate;
    load_case(name);
    program_config(1'b1);
    rmat_run = 1'b1;
    vec_run = 1'b1;
    finish_case(0);
    check_final_halves();

    changes = 0;
    for (int j = 1; j < vector_total; j++)
      if (case_vec[j][230:224] != case_vec[j-1][230:224])
        changes++;
    $display("workload: group changes on %0d of %0d vectors", changes, vector_total - 1);

    // Measure over whole periods of four starts, after the first four
    first = 4;
    last = first + 4 * ((accept_total - 1 - first) / 4);
    if (last - first < 8)
      fatal("workload case too short to measure the rate");
    rate = real'(accept_edge[last] - accept_edge[first]) / real'(last - first);
    $display("workload: vectors %0d to %0d accepted over %0d cycles, longest vec_valid wait %0d cycles",
             first, last, accept_edge[last] - accept_edge[first], vec_wait_longest);
    $display("FIGURE cycles_per_vector %0.2f", rate);
    $display("FIGURE latency_cycles %0d", worst_latency);
    if (rate > RATE_LIMIT)
      fail($sformatf("sustained rate %0.2f cycles per vector, limit %0.1f", rate, RATE_LIMIT));
    if (latency_count != accept_total)
      fail($sformatf("only %0d of %0d vectors ran without backpressure", latency_count, accept_total));
  endtask

  // llr_ready toggling every cycle, then in long random bursts
  task automatic test_backpressure(input string list);
    string name;
    bit first = 1'b1;
    while (list.len() > 0) begin
      name = next_case(list);
      if (!first) begin
        core_reset_assert();
        vec_run = 1'b0;
        rmat_run = 1'b0;
        wait_cycles(10);
        core_reset_release();
        check_reset_values(1'b0);
      end
      first = 1'b0;
      load_case(name);
      program_config(1'b0);
      ready_mode = READY_TOGGLE;
      rmat_run = 1'b1;
      vec_run = 1'b1;
      while (words_received < word_total / 2)
        @(posedge clk);
      $display("backpressure: %0d words checked with llr_ready toggling, now in bursts", words_received);
      burst_max = 96;
      ready_mode = READY_BURSTS;
      finish_case(0);
      ready_mode = READY_HIGH;
    end
  endtask

  // Random gaps on both input streams
  task automatic test_gaps(input string list);
    string name;
    bit first = 1'b1;
    vec_gap_max = 24;
    rmat_gap_max = 3;
    while (list.len() > 0) begin
      name = next_case(list);
      if (first) begin
        load_case(name);
        program_config(1'b0);
        rmat_run = 1'b1;
        vec_run = 1'b1;
        finish_case(0);
      end
      else
        run_case_after_reset(name, READY_HIGH, 0);
      first = 1'b0;
    end
    if (stalled_count != 0)
      fail("vectors met backpressure in a run that holds llr_ready high");
  endtask

  // Cases in turn, each from a core reset
  task automatic test_cases(input string list);
    string name;
    bit first = 1'b1;
    if (list.len() == 0)
      fatal("no cases given (+cases=NAME,NAME)");
    while (list.len() > 0) begin
      name = next_case(list);
      if (first) begin
        load_case(name);
        program_config(1'b1);
        rmat_run = 1'b1;
        vec_run = 1'b1;
        finish_case(0);
      end
      else
        run_case_after_reset(name, READY_HIGH, 0);
      if (name == "one_group" || name == "slots" || name == "random")
        check_final_halves();
      first = 1'b0;
    end
  endtask

  // Register access in traffic, refused writes, enable cleared and set
  task automatic test_registers(input string name);
    logic [31:0] value;
    logic [31:0] bench_count;
    int          refused = 0;
    int          limit;

    // Check the map while idle
    load_case(name);
    reg_expect(ADDR_TILES, 32'h1F, tile_count, "TILES");
    reg_expect(12'h004, '1, 32'h0, "unmapped 0x004");
    reg_expect(12'h00F, '1, 32'h0, "unmapped 0x00F");
    reg_expect(12'h023, '1, 32'h0, "unmapped 0x023");
    reg_expect(12'h036, '1, 32'h0, "unmapped 0x036");
    reg_expect(12'hFFF, '1, 32'h0, "unmapped 0xFFF");
    if (tile_count < 16)
      reg_expect(ADDR_PATH + 12'(tile_count), '1, 32'h0, "PATH beyond the tile count");
    reg_write(ADDR_TILES, 32'h0);
    reg_write(ADDR_ACCEPTED, 32'd1234);
    reg_write(ADDR_ERRORS, 32'd55);
    reg_write(12'h004, 32'hFFFF_FFFF);
    reg_expect(ADDR_TILES, 32'h1F, tile_count, "TILES after a write");
    reg_expect(ADDR_ACCEPTED, '1, 32'h0, "VECTORS_ACCEPTED after a write");
    reg_expect(ADDR_ERRORS, '1, 32'h0, "ERRORS_0 after a write");
    reg_expect(12'h004, '1, 32'h0, "unmapped 0x004 after a write");

    // Apply a configuration change while idle and disabled
    reg_write(ADDR_LLR_FORMAT, 32'h0000_2A05);
    reg_expect(ADDR_LLR_FORMAT, FORMAT_MASK, 32'h0000_2A05, "LLR_FORMAT written while idle");
    program_config(1'b1);
    reg_expect(ADDR_ERRORS + 12'd5, '1, 32'h0, "ERRORS_5 after writes while idle");
    rmat_run = 1'b1;
    vec_run = 1'b1;
    wait_vectors(8, "registers");

    // Read counters in traffic, bounded by what the bench has seen
    for (int i = 0; i < 6; i++) begin
      bench_count = vectors_accepted;
      reg_read(ADDR_ACCEPTED, value);
      if (value + 1 < bench_count || value > vectors_accepted)
        fail($sformatf("VECTORS_ACCEPTED reads %0d while the bench counted %0d to %0d", value, bench_count, vectors_accepted));
      bench_count = words_received;
      reg_read(ADDR_LLR_WORDS, value);
      if (value + 4 < bench_count || value > words_received)
        fail($sformatf("LLR_WORDS reads %0d while the bench counted %0d to %0d", value, bench_count, words_received));
      bench_count = 8 * vectors_accepted - words_received;
      reg_read(ADDR_STATUS, value);
      if (bench_count > 8 && 8 * vectors_accepted - words_received > 8 && value[0])
        fail("STATUS idle set while vectors are in flight");
    end

    // Refuse configuration writes while enabled
    reg_write(ADDR_PATH, ~path_word(0) & PATH_MASK);
    refused++;
    reg_write(ADDR_LLR_FORMAT, 32'h0000_0103);
    refused++;
    reg_expect(ADDR_PATH, PATH_MASK, path_word(0), "PATH_0 after a refused write");
    reg_expect(ADDR_LLR_FORMAT, FORMAT_MASK, format_word(), "LLR_FORMAT after a refused write");
    reg_expect(ADDR_ERRORS + 12'd5, '1, error_total[5] + refused, "ERRORS_5 after refused writes while enabled");
    $display("registers: %0d refused writes while enabled, %0d vectors accepted", refused, vectors_accepted);

    // Refuse a configuration write while disabled but busy
    limit = vectors_accepted + 2;
    vector_limit = limit;
    wait_vectors(limit, "registers before disable");
    ready_mode = READY_LOW;
    reg_write(ADDR_CONTROL, 32'h0);
    enable_off = 1'b1;
    if (words_received >= 8 * vectors_accepted)
      fail("bench lost the busy state before the refused write");
    reg_write(ADDR_PATH + 12'd1, ~path_word(1) & PATH_MASK);
    refused++;
    reg_expect(ADDR_PATH + 12'd1, PATH_MASK, path_word(1), "PATH_1 after a write while busy");
    reg_expect(ADDR_ERRORS + 12'd5, '1, error_total[5] + refused, "ERRORS_5 after a write while busy");
    $display("registers: write while disabled and busy refused, %0d words waiting", 8 * vectors_accepted - words_received);

    // Apply writes once idle, then offer vectors while disabled
    ready_mode = READY_HIGH;
    wait_drained("registers drain");
    wait_idle();
    reg_write(ADDR_PATH + 12'd1, ~path_word(1) & PATH_MASK);
    reg_expect(ADDR_PATH + 12'd1, PATH_MASK, ~path_word(1), "PATH_1 written while idle");
    reg_write(ADDR_PATH + 12'd1, path_word(1));
    reg_write(ADDR_LLR_FORMAT, format_word());
    reg_expect(ADDR_PATH + 12'd1, PATH_MASK, path_word(1), "PATH_1 restored while idle");
    reg_expect(ADDR_ERRORS + 12'd5, '1, error_total[5] + refused, "ERRORS_5 after writes while idle");
    vector_limit = MAX_VECTORS;
    wait_cycles(150);
    enable_off = 1'b0;
    $display("registers: %0d cycles with a vector offered and enable clear, setting enable", vec_wait_run);
    reg_write(ADDR_CONTROL, 32'h1);
    finish_case(refused);
  endtask

  // Core reset in one phase of a register access, during traffic
  task automatic core_reset_in_handshake(input bit write, input int phase);
    logic [31:0] value;
    int          accepted_at_reset;
    int          release_cycle;
    int          ack_cycle;
    int          waited;
    logic [11:0] address;

    address = write ? ADDR_CONTROL : ADDR_ACCEPTED;
    $display("core reset during a register %0s, phase %0d, %0d vectors accepted",
             write ? "write" : "read", phase, vectors_accepted);
    accepted_at_reset = vectors_accepted;

    // Raise the request and reach the phase
    if (phase == PHASE_PENDING) begin
      core_reset_assert();
      vec_run = 1'b0;
      wait_cycles(16);
    end
    @(posedge clk_reg);
    raise_request(write, address, 32'h1);
    if (phase == PHASE_SAME_EDGE) begin
      #(reg_period_ns * 0.1);
      rst_n = 1'b0;
      vec_run = 1'b0;
    end
    if (phase == PHASE_ACKNOWLEDGED || phase == PHASE_RELEASED) begin
      waited = 0;
      do begin
        @(posedge clk_reg);
        waited++;
      end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
      if (reg_ack !== 1'b1)
        fail("no reg_ack before the core reset");
      value = reg_rdata;
      if (phase == PHASE_RELEASED) begin
        drop_request();
        @(posedge clk_reg);
        if (reg_ack !== 1'b1)
          $display("note: reg_ack fell within one clk_reg cycle of the request ending");
      end
      #(reg_period_ns * 0.2);
      rst_n = 1'b0;
      vec_run = 1'b0;
      if (phase == PHASE_ACKNOWLEDGED) begin
        repeat (4) @(posedge clk_reg);
        drop_request();
      end

      // The acknowledged access must finish with the core still in reset
      waited = 0;
      do begin
        @(posedge clk_reg);
        waited++;
      end while (reg_ack !== 1'b0 && waited < REG_TIMEOUT);
      if (reg_ack !== 1'b0)
        fail("reg_ack did not fall while the core was in reset");
      if (!write && value == 0)
        fail("VECTORS_ACCEPTED read zero in traffic");
      wait_cycles(10);
      core_reset_release();
      release_cycle = cycle;
    end
    else begin
      // The request waits for the core to leave reset
      waited = 0;
      ack_cycle = -1;
      while (waited < 40) begin
        @(posedge clk);
        waited++;
        if (reg_ack === 1'b1 && ack_cycle < 0)
          ack_cycle = cycle;
      end
      core_reset_release();
      release_cycle = cycle;
      waited = 0;
      do begin
        @(posedge clk_reg);
        waited++;
      end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
      if (ack_cycle < 0)
        ack_cycle = cycle;
      if (reg_ack !== 1'b1)
        fail("no reg_ack after the core left reset");
      value = reg_rdata;
      if (phase == PHASE_PENDING && ack_cycle < release_cycle)
        fail($sformatf("request acknowledged in cycle %0d while the core was in reset until cycle %0d",
                       ack_cycle, release_cycle));
      drop_request();
      waited = 0;
      do begin
        @(posedge clk_reg);
        waited++;
      end while (reg_ack !== 1'b0 && waited < REG_TIMEOUT);
      if (reg_ack !== 1'b0)
        fail("reg_ack stayed high after the request ended");
      if (!write && phase == PHASE_PENDING && value != 0)
        fail($sformatf("VECTORS_ACCEPTED read %0d after a core reset", value));
      if (!write && phase == PHASE_SAME_EDGE && value != 0 && value > accepted_at_reset)
        fail($sformatf("VECTORS_ACCEPTED read %0d around a core reset after %0d vectors", value, accepted_at_reset));
    end

    // Access the port in the first clk_reg cycle after the reset ends
    if (write && phase == PHASE_PENDING)
      reg_expect(ADDR_CONTROL, 32'h1, 32'h1, "CONTROL written while the core was in reset");
    else
      reg_expect(ADDR_CONTROL, 32'h1, 32'h0, "CONTROL after a core reset");
    reg_expect(ADDR_ACCEPTED, '1, 32'h0, "VECTORS_ACCEPTED after a core reset");
  endtask

  // Each core reset alone, in traffic and in each handshake phase
  task automatic test_core_reset(input string name, input string cut_name);
    logic [31:0] value;
    int          release_cycle;
    int          slot_start;

    // Reset in the middle of the second slot's R, then send that slot's tail
    load_case(name);
    slot_start = second_slot_start();
    program_config(1'b1);
    rmat_run = 1'b1;
    vec_run = 1'b1;
    wait_rwords(slot_start + 60, "core reset");
    $display("core reset in traffic after %0d R words and %0d vectors", rwords_sent, vectors_accepted);
    core_reset_assert();
    vec_run = 1'b0;
    rmat_run = 1'b0;
    wait_cycles(16);
    release_cycle = 0;
    fork
      begin
        reg_read(ADDR_ACCEPTED, value);
        if (ack_core_cycle < release_cycle || release_cycle == 0)
          fail("register read acknowledged while the core was in reset");
        if (value != 0)
          fail($sformatf("VECTORS_ACCEPTED read %0d after a core reset", value));
      end
      begin
        wait_cycles(40);
        load_case(cut_name);
        rmat_run = 1'b1;
        core_reset_release();
        release_cycle = cycle;
      end
    join
    check_reset_values(1'b1);
    program_config(1'b0);
    vec_run = 1'b1;
    finish_case(0);

    // Core reset in each phase of a register access
    for (int write = 0; write < 2; write++)
      for (int phase = 0; phase < 4; phase++) begin
        if (write != 0 && phase == PHASE_SAME_EDGE)
          continue;
        core_reset_assert();
        vec_run = 1'b0;
        rmat_run = 1'b0;
        wait_cycles(10);
        load_case(name);
        rmat_run = 1'b1;
        core_reset_release();
        program_config(1'b0);
        vec_run = 1'b1;
        wait_vectors(6, "core reset traffic");
        core_reset_in_handshake(write[0], phase);
        rmat_run = 1'b1;
      end

    // Bypass the reset synchronizers with scan_mode and time the release
    scan_mode = 1'b1;
    wait_cycles(8);
    core_reset_assert();
    vec_run = 1'b0;
    wait_cycles(10);
    core_reset_release();
    release_cycle = cycle;
    while (rmat_ready !== 1'b1 && cycle < release_cycle + 20)
      @(posedge clk);
    $display("scan_mode: rmat_ready high %0d edges after the core reset ended", cycle - release_cycle);
    if (cycle - release_cycle > 3)
      fail($sformatf("with scan_mode set, rmat_ready rose %0d edges after the reset ended", cycle - release_cycle));
    wait_cycles(8);
    scan_mode = 1'b0;

    // Run the case to its end after the last reset
    program_config(1'b0);
    vec_run = 1'b1;
    finish_case(0);
  endtask

  // Register-port reset in one phase of an access, during traffic
  task automatic reg_reset_in_handshake(input bit write, input int phase);
    int waited;
    $display("register-port reset during a %0s, phase %0d, %0d vectors accepted",
             write ? "write" : "read", phase, vectors_accepted);
    @(posedge clk_reg);
    raise_request(write, write ? ADDR_CONTROL : ADDR_LLR_FORMAT, 32'h1);
    if (phase == PHASE_PENDING)
      @(posedge clk_reg);
    else begin
      waited = 0;
      do begin
        @(posedge clk_reg);
        waited++;
      end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
      if (reg_ack !== 1'b1)
        fail("no reg_ack before the register-port reset");
      if (phase == PHASE_RELEASED) begin
        drop_request();
        @(posedge clk_reg);
      end
    end

    // The host is reset with the port
    #(reg_period_ns * 0.3);
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    repeat (8) @(posedge clk_reg);
    #(reg_period_ns * 0.6);
    rst_reg_n = 1'b1;

    // Access the port in the first cycle after the reset ends
    reg_expect(ADDR_LLR_FORMAT, FORMAT_MASK, format_word(), "LLR_FORMAT after a register-port reset");
    reg_expect(ADDR_CONTROL, 32'h1, 32'h1, "CONTROL after a register-port reset");
  endtask

  // Register-port reset with scan_mode set, which must clear reg_ack within two edges
  task automatic scan_reg_reset();
    int waited;
    scan_mode = 1'b1;
    @(posedge clk_reg);
    raise_request(1'b0, ADDR_CONTROL, 32'h0);
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
    if (reg_ack !== 1'b1)
      fail("no reg_ack with scan_mode set");
    #(reg_period_ns * 0.3);
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    repeat (2) @(posedge clk_reg);
    #(reg_period_ns * 0.1);
    if (reg_ack !== 1'b0)
      fail("with scan_mode set, reg_ack still high two edges into a register-port reset");
    repeat (4) @(posedge clk_reg);
    #(reg_period_ns * 0.6);
    rst_reg_n = 1'b1;
    reg_expect(ADDR_CONTROL, 32'h1, 32'h1, "CONTROL after a register-port reset with scan_mode set");
    repeat (8) @(posedge clk_reg);
    scan_mode = 1'b0;
    reg_expect(ADDR_LLR_FORMAT, FORMAT_MASK, format_word(), "LLR_FORMAT after scan_mode cleared");
  endtask

  task automatic test_reg_reset(input string name);
    load_case(name);
    program_config(1'b1);
    rmat_run = 1'b1;
    vec_run = 1'b1;
    wait_vectors(10, "register-port reset traffic");
    for (int write = 0; write < 2; write++)
      for (int phase = 0; phase < 3; phase++) begin
        wait_vectors(vectors_accepted + 6, "register-port reset traffic");
        reg_reset_in_handshake(write[0], phase);
      end
    scan_reg_reset();
    if (vectors_accepted >= accept_total)
      fail("traffic ended before the register-port resets were done");
    finish_case(0);
  endtask

  // Core reset just after a leaf bank write, then a long llr_ready stall
  task automatic test_leaf_reset(input string name);
    int reference;
    load_case(name);
    program_config(1'b1);
    rmat_run = 1'b1;
    vec_run = 1'b1;
    for (int offset = 34; offset < 46; offset++) begin

      // Take the reference from a vector accepted with llr_ready high
      ready_mode = READY_HIGH;
      wait_cycles(60);
      wait_vectors(vectors_accepted + 1, "leaf reset reference");
      reference = accept_edge[vectors_accepted - 1];
      while (cycle < reference + offset)
        @(posedge clk);
      core_reset_assert();
      vec_run = 1'b0;
      ready_mode = READY_LOW;
      wait_cycles(8);
      core_reset_release();

      // Stall the output and fill the buffer from the credit alone
      program_config(1'b0);
      vec_run = 1'b1;
      wait_cycles(250);
      $display("leaf reset at reference +%0d: %0d vectors accepted while llr_ready was low, %0d words shown",
               offset, vectors_accepted, words_received);
      if (vectors_accepted * 8 != CREDIT_WORDS)
        fail($sformatf("%0d vectors accepted into an empty %0d-word buffer while llr_ready was low, expected %0d",
                       vectors_accepted, CREDIT_WORDS, CREDIT_WORDS / 8));
      ready_mode = READY_HIGH;
    end
    step_full_store(110);
    finish_case(0);
  endtask

  // Refill the full output store one vector at a time, so that it sits full for a few cycles with
  // its write position eight words on. Eight is prime to the 55 rows behind the output register,
  // so every 55 steps put that position on every row.
  task automatic step_full_store(input int steps);
    int waited;
    ready_mode = READY_LOW;
    waited = 0;
    while (8 * vectors_accepted - words_received < CREDIT_WORDS && waited < CASE_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (vectors_accepted + steps > accept_total)
      fatal($sformatf("case %s has %0d vectors left, too few for %0d store steps",
                      case_name, accept_total - vectors_accepted, steps));
    $display("store steps: %0d words owed, stepping the full store %0d times", 8 * vectors_accepted - words_received, steps);
    for (int step = 0; step < steps; step++) begin

      // Wait for the newest vector's words
      wait_cycles(LATENCY_LIMIT + 6);
      if (8 * vectors_accepted - words_received != CREDIT_WORDS)
        fail($sformatf("store step %0d: %0d words owed, expected a full store of %0d",
                       step, 8 * vectors_accepted - words_received, CREDIT_WORDS));

      // Send one vector's words and stall again
      ready_target = words_received + 8;
      ready_mode = READY_COUNT;
      waited = 0;
      while (words_received < ready_target && waited < CASE_TIMEOUT) begin
        @(posedge clk);
        waited++;
      end
      ready_mode = READY_LOW;
      if (words_received != ready_target)
        fail($sformatf("store step %0d: %0d words sent, expected %0d", step, words_received, ready_target));
      wait_vectors(vectors_accepted + 1, "store step");
      if (step % 11 == 10)
        $display("store steps: %0d done, %0d words checked", step + 1, words_received);
    end
    wait_cycles(LATENCY_LIMIT + 6);
    ready_mode = READY_HIGH;
  endtask

  // Bursts after idle, after a wait on a filling half, and after enable was clear
  task automatic test_burst(input string name);
    int slot_start;
    int slot_first;
    int burst_first;
    int length;
    int idle;
    string line;
    load_case(name);
    slot_start = second_slot_start();

    // Hold the second slot's R just past the first word its vectors need
    slot_first = vector_total;
    for (int j = vector_total - 1; j >= 0; j--)
      if (case_vec[j][231] == case_rmat[slot_start][257])
        slot_first = j;
    if (slot_start >= rword_total || slot_first >= vector_total)
      fatal($sformatf("case %s has no second slot for the burst test", name));
    rmat_hold_index = vec_after(slot_first) > slot_start + 1 ? vec_after(slot_first) : slot_start + 1;
    rmat_hold_cycles = -1;
    if (rmat_hold_index >= slot_start + 206)
      fatal($sformatf("case %s gates the second slot's vectors on its whole R", name));
    program_config(1'b1);
    rmat_run = 1'b1;
    vec_run = 1'b1;

    // Bursts after idle
    for (int burst = 0; burst < 6; burst++) begin
      burst_first = vectors_accepted;
      length = random_range(4, 9);
      if (burst_first + length > slot_first)
        break;
      vector_limit = burst_first + length;
      wait_vectors(vector_limit, "burst");
      wait_drained("burst");
      line = "";
      for (int j = burst_first; j < vector_limit; j++)
        line = {line, $sformatf(" %0d/%0d", accept_edge[j] - accept_edge[burst_first],
                                first_word_edge[j] + 7 - accept_edge[j])};
      $display("burst %0d after idle (accept offset/latency):%s", burst, line);
      idle = random_range(20, 90);
      wait_cycles(idle);
    end

    // Burst after vectors wait for a half that is still being written
    vector_limit = MAX_VECTORS;
    wait_cycles(vec_wait_run + 1);
    while (rmat_hold_cycles != 0 && vec_wait_run < 200 && rwords_sent <= rmat_hold_index)
      @(posedge clk);
    if (vec_wait_run < 200)
      fail($sformatf("no vector waited on the half held at R word %0d", rmat_hold_index));
    $display("burst: vector %0d waited %0d cycles on a filling half, releasing R at word %0d",
             vectors_accepted, vec_wait_run, rwords_sent);
    rmat_hold_cycles = 0;
    wait_rwords(slot_start + 207 < rword_total ? slot_start + 207 : rword_total, "burst after a filling half");

    // Burst after enable was clear
    wait_cycles(100);
    reg_write(ADDR_CONTROL, 32'h0);
    enable_off = 1'b1;
    wait_cycles(200);
    enable_off = 1'b0;
    reg_write(ADDR_CONTROL, 32'h1);
    finish_case(0);
    if (vec_wait_longest < 100)
      fail($sformatf("no long vec_ready low period with vec_valid high (longest %0d cycles)", vec_wait_longest));
    if (stalled_count != 0)
      fail("vectors met backpressure in a run that holds llr_ready high");
    $display("burst: worst latency %0d of %0d cycles over %0d vectors", worst_latency, LATENCY_LIMIT, latency_count);
  endtask

  // Drive and read the streams a fifth of a period after the edge, away from the clock process
  task automatic next_cycle();
    @(posedge clk);
    #(period_ns * 0.2);
  endtask

  task automatic offer_rword(input int index, input bit slot, input bit last);
    rmat_data = case_rmat[index][255:0];
    rmat_slot = slot;
    rmat_last = last;
    rmat_valid = 1'b1;
  endtask

  task automatic offer_vector(input int index, input logic [6:0] group, input bit slot);
    vec_data = case_vec[index][223:0];
    vec_group = group;
    vec_slot = slot;
    vec_offer_age = 0;
    vec_valid = 1'b1;
  endtask

  // Wait for the offered word to transfer, and withdraw it at the bound
  task automatic wait_rword(input int bound, output bit taken);
    int sent;
    int waited;
    sent = rwords_sent;
    waited = 0;
    while (rwords_sent == sent && waited < bound) begin
      next_cycle();
      waited++;
    end
    taken = rwords_sent != sent;
    if (!taken)
      rmat_valid = 1'b0;
  endtask

  task automatic wait_vector(input int bound, output bit taken);
    int accepted;
    int waited;
    accepted = vectors_accepted;
    waited = 0;
    while (vectors_accepted == accepted && waited < bound) begin
      next_cycle();
      waited++;
    end
    taken = vectors_accepted != accepted;
    if (!taken)
      vec_valid = 1'b0;
  endtask

  // Send case R words with their own tags and last flags
  task automatic send_rwords(input int first, input int count);
    bit taken;
    for (int i = first; i < first + count; i++) begin
      offer_rword(i, case_rmat[i][257], case_rmat[i][256]);
      wait_rword(DIRECTED_TIMEOUT, taken);
      if (!taken)
        fatal($sformatf("%s: R word %0d not taken within %0d cycles while filling the halves",
                        case_name, i, DIRECTED_TIMEOUT));
    end
  endtask

  // Queue a vector's eight expected words, saved ones or zeros for a negative index
  task automatic expect_vector(input int saved);
    for (int layer = 0; layer < 8; layer++)
      case_llr[word_total + layer] = saved < 0 ? {7'b0, layer == 7, 48'b0} : retire_llr[8 * saved + layer];
    word_total += 8;
    accept_total++;
  endtask

  // Expected STATUS bits of both halves, with the tag of a FREE half left open
  function automatic logic [31:0] halves_mask(input logic [1:0] state0, input logic [1:0] state1);
    return {25'b0, state1 != 2'd0, 2'b11, state0 != 2'd0, 2'b11, 1'b0};
  endfunction

  function automatic logic [31:0] halves_word(input logic [1:0] state0, input bit tag0,
                                              input logic [1:0] state1, input bit tag1);
    return {25'b0, tag1, state1, tag0, state0, 1'b0};
  endfunction

  // Core reset, configuration of the slots case and empty expectations
  task automatic retire_start(input string name);
    core_reset_assert();
    rmat_valid = 1'b0;
    vec_valid = 1'b0;
    wait_cycles(10);
    core_reset_release();
    check_reset_values(1'b0);
    program_config(1'b0);
    case_name = name;
    accept_total = 0;
    word_total = 0;
    for (int k = 0; k < 6; k++)
      error_total[k] = 0;
    $display("%s: core reset, configured", name);
    next_cycle();
  endtask

  // Offer the closing R word, and the vector in the first cycle in which that word can transfer
  task automatic close_with_vector(input int word, input bit word_slot, input bit word_last,
                                   input int vector, input logic [6:0] group, input bit vector_slot,
                                   output int accept);
    bit taken;
    int offer;
    int sent;
    int waited;
    sent = rwords_sent;
    offer_rword(word, word_slot, word_last);
    waited = 0;
    while (rmat_ready !== 1'b1 && waited < DIRECTED_TIMEOUT) begin
      next_cycle();
      waited++;
    end
    if (rmat_ready !== 1'b1)
      fatal($sformatf("%s: rmat_ready never rose for the closing R word", case_name));
    offer = cycle;
    offer_vector(vector, group, vector_slot);
    next_cycle();
    if (rwords_sent != sent + 1)
      fail($sformatf("%s: closing R word offered with rmat_ready high in cycle %0d did not transfer at the next edge",
                     case_name, offer));
    wait_vector(DIRECTED_TIMEOUT, taken);
    if (!taken)
      fatal($sformatf("%s: vector offered in cycle %0d not accepted within %0d cycles", case_name, offer, DIRECTED_TIMEOUT));
    accept = accept_edge[vectors_accepted - 1];
    $display("%s: closing R word and vector offered in cycle %0d, vector accepted at edge %0d", case_name, offer, accept);
    if (accept != offer + 3)
      fail($sformatf("%s: vector offered in cycle %0d accepted at edge %0d, expected edge %0d after a passing check",
                     case_name, offer, accept, offer + 3));
  endtask

  // Wait for the vectors' words, then check the counters and halves
  task automatic retire_finish(input logic [1:0] state0, input logic [1:0] state1, input bit tag1);
    wait_drained(case_name);
    wait_idle();
    check_counters(0);
    reg_expect(ADDR_STATUS, halves_mask(state0, state1), halves_word(state0, retire_tag, state1, tag1),
               {case_name, ": STATUS halves"});
    $display("%s: done, %0d vectors, %0d words", case_name, vectors_accepted, words_received);
  endtask

  // The newer half completes between a group-100 vector's check and its transfer
  task automatic retire_on_completion(input bit new_tag);
    bit          taken;
    bit          other;
    int          accept;
    int          next_word;
    logic [31:0] status;
    other = !retire_tag;
    retire_start(new_tag ? "retire rule (a), newer half closed by a new tag" :
                           "retire rule (a), newer half closed by rmat_last");

    // Fill half 0 with a whole slot and half 1 with 206 words of the next
    send_rwords(0, SLOT_WORDS);
    send_rwords(SLOT_WORDS, SLOT_WORDS - 1);
    reg_expect(ADDR_STATUS, halves_mask(2'd2, 2'd1), halves_word(2'd2, retire_tag, 2'd1, other),
               {case_name, ": STATUS with half 1 one word short"});

    // Close half 1 while the vector is checked
    expect_vector(-1);
    error_total[4] = 1;
    if (new_tag) begin
      error_total[0] = 1;
      error_total[1] = 1;
      close_with_vector(2 * SLOT_WORDS, retire_tag, 1'b0, 0, 7'd100, other, accept);
      next_word = 2 * SLOT_WORDS + 1;
    end
    else begin
      close_with_vector(2 * SLOT_WORDS - 1, other, 1'b1, 0, 7'd100, other, accept);
      next_word = 2 * SLOT_WORDS;
    end

    // Half 0 retires at the acceptance, so the next slot's word must be taken
    offer_rword(next_word, retire_tag, 1'b0);
    wait_rword(RELEASE_BOUND, taken);
    if (!taken) begin
      reg_read(ADDR_STATUS, status);
      fail($sformatf("%s: R word %0d of tag %0d not taken within %0d cycles of the vector accepted at edge %0d (STATUS %02h)",
                     case_name, next_word, retire_tag, RELEASE_BOUND, accept, status[7:0]));
    end
    else
      $display("%s: R word %0d of tag %0d taken at edge %0d", case_name, next_word, retire_tag, cycle);

    // Half 1 still serves its own slot
    if (!new_tag) begin
      expect_vector(1);
      offer_vector(retire_detected, case_vec[retire_detected][230:224], other);
      wait_vector(DIRECTED_TIMEOUT, taken);
      if (!taken)
        fail($sformatf("%s: vector of tag %0d not accepted on half 1", case_name, other));
    end
    retire_finish(2'd1, new_tag ? 2'd3 : 2'd2, other);
  endtask

  // A one-word slot opens and closes the free half between a vector's check and its transfer
  task automatic retire_on_one_word_slot();
    bit taken;
    int accept;
    retire_start("retire rule (a), one-word slot in the free half");
    send_rwords(0, SLOT_WORDS);
    reg_expect(ADDR_STATUS, halves_mask(2'd2, 2'd0), halves_word(2'd2, retire_tag, 2'd0, 1'b0),
               {case_name, ": STATUS with half 0 alone"});

    // Detect the first vector on half 0 while half 1 opens and completes BAD
    expect_vector(0);
    error_total[0] = 1;
    close_with_vector(SLOT_WORDS, retire_tag, 1'b1, 0, case_vec[0][230:224], retire_tag, accept);

    // Half 0 is retiring, so the next vector of its tag has no R
    expect_vector(-1);
    error_total[3] = 1;
    offer_vector(1, case_vec[1][230:224], retire_tag);
    wait_vector(DIRECTED_TIMEOUT, taken);
    if (!taken)
      fail($sformatf("%s: second vector not accepted", case_name));
    retire_finish(2'd0, 2'd3, retire_tag);
  endtask

  // Retire rule (a) from the ports, on the R and vectors of the slots case
  task automatic test_retire_rule();
    vec_run = 1'b0;
    rmat_run = 1'b0;
    load_case("slots");
    retire_tag = case_rmat[0][257];
    retire_detected = vector_total;
    for (int j = vector_total - 1; j >= 0; j--)
      if (case_vec[j][231] != retire_tag)
        retire_detected = j;
    if (accept_total != vector_total || retire_detected >= vector_total || rword_total < 2 * SLOT_WORDS + 2 ||
        !case_rmat[SLOT_WORDS - 1][256] || !case_rmat[2 * SLOT_WORDS - 1][256] ||
        case_rmat[2 * SLOT_WORDS][257] != retire_tag ||
        case_vec[0][231] != retire_tag || case_vec[1][231] != retire_tag ||
        case_vec[0][230:224] > 68 || case_vec[1][230:224] > 68)
      fatal("case slots does not fit the retire rule tests");

    // Save the words of the first vector of each of the first two slots
    for (int w = 0; w < 8; w++) begin
      retire_llr[w] = case_llr[w];
      retire_llr[8 + w] = case_llr[8 * retire_detected + w];
    end
    retire_on_completion(1'b0);
    retire_on_completion(1'b1);
    retire_on_one_word_slot();
  endtask

  // Test sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", case_list))
      case_list = "";
    prng_state = 32'h2545_F491 ^ seed;
    void'(random_next());
    $display("samosa_det bench: test %s, seed %0d, period %0.3f ns, register clock %0.3f ns",
             test_name, seed, period_ns, reg_period_ns);
    power_up();

    case (test_name)
      "workload":     test_workload(case_list == "" ? "workload" : case_list);
      "backpressure": test_backpressure(case_list == "" ? "random,workload" : case_list);
      "gaps":         test_gaps(case_list == "" ? "random,slots" : case_list);
      "one_group":    test_cases(case_list == "" ? "one_group" : case_list);
      "slots":        test_cases(case_list == "" ? "slots" : case_list);
      "errors": begin
        test_cases(case_list == "" ? {"errors_early_last,errors_missing_last,errors_double_last,",
                                      "errors_overflow,errors_no_half,errors_group_range,",
                                      "errors_tag_repeat,errors_wait_filling"} : case_list);
        test_retire_rule();
      end
      "numeric":      test_cases(case_list == "" ? "numeric,numeric_clip,numeric_shift5,numeric_shift15" : case_list);
      "registers":    test_registers(case_list == "" ? "random" : case_list);
      "core_reset":   test_core_reset("workload", "rload_cut");
      "reg_reset":    test_reg_reset(case_list == "" ? "workload" : case_list);
      "leaf_reset":   test_leaf_reset(case_list == "" ? "workload" : case_list);
      "burst":        test_burst(case_list == "" ? "workload" : case_list);
      default:        fatal($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(20);
    $display("samosa_det bench: %0d vectors and %0d LLR words checked, worst latency %0d cycles",
             total_vectors, total_words, worst_latency);
    if (total_words == 0)
      fail("no LLR word was checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches", errors);
    $finish;
  end

endmodule
