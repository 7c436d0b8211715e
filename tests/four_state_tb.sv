// Four-state run after reset

`timescale 1ps/1ps

module four_state_tb;

  localparam int CLK_HIGH_PS   = 556;
  localparam int CLK_LOW_PS    = 555;
  localparam int REG_HALF_PS   = 2500;
  localparam int SLOT_WORDS    = 207;
  localparam int ACTED_EDGES   = 5;
  localparam int WAIT_CYCLES   = 1000;
  localparam int MAX_REPORTS   = 10;
  localparam int WATCHDOG_PS   = 40_000_000;

  localparam logic [11:0] ADDR_CONTROL  = 12'h000;
  localparam logic [11:0] ADDR_ACCEPTED = 12'h020;

  // Data inputs are X whenever their valid or request is low, so that no control output can depend on them.
  logic         clk = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         vec_valid = 1'b0;
  logic [223:0] vec_data = 'x;
  logic [6:0]   vec_group = 'x;
  logic         vec_slot = 1'bx;
  logic         rmat_valid = 1'b0;
  logic [255:0] rmat_data = 'x;
  logic         rmat_slot = 1'bx;
  logic         rmat_last = 1'bx;
  logic         llr_ready = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'bx;
  logic [11:0]  reg_addr = 'x;
  logic [31:0]  reg_wdata = 'x;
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

  // Clocks

  always begin
    #CLK_LOW_PS clk = 1'b1;
    #CLK_HIGH_PS clk = 1'b0;
  end

  always #REG_HALF_PS clk_reg = !clk_reg;

  // Output checks

  bit core_armed = 1'b0;
  bit reg_armed = 1'b0;
  int core_cycles = 0;
  int reg_cycles = 0;
  int faults = 0;
  int llr_words = 0;
  int llr_lasts = 0;

  task automatic fault(input string what);
    faults++;
    if (faults <= MAX_REPORTS)
      $display("four_state_tb: %s unknown at %0t ps", what, $time);
  endtask

  // Sample in the middle of each cycle, once the outputs have settled after the rising edge.
  always @(negedge clk) begin
    if (core_armed) begin
      core_cycles++;
      if ($isunknown(vec_ready))
        fault("vec_ready");
      if ($isunknown(rmat_ready))
        fault("rmat_ready");
      if ($isunknown(llr_valid))
        fault("llr_valid");
      else if (llr_valid && $isunknown(llr_last))
        fault("llr_last");
      if ($isunknown(scan_out))
        fault("scan_out");
    end
  end

  always @(negedge clk_reg) begin
    if (reg_armed) begin
      reg_cycles++;
      if ($isunknown(reg_ack))
        fault("reg_ack");
    end
  end

  always @(posedge clk) begin
    if (llr_valid === 1'b1 && llr_ready === 1'b1) begin
      llr_words++;
      if (llr_last === 1'b1)
        llr_lasts++;
    end
  end

  // Stimulus tasks

  task automatic stop(input string reason);
    $display("four_state_tb: %s", reason);
    $display("FOUR_STATE FAIL %s, %0d unknown control outputs before", reason, faults);
    $finish;
  endtask

  task automatic start_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
  endtask

  task automatic finish_access();
    int cycles;
    cycles = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge clk_reg);
      if (++cycles > WAIT_CYCLES)
        stop($sformatf("no reg_ack for address %h", reg_addr));
    end
    reg_req = 1'b0;
    cycles = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge clk_reg);
      if (++cycles > WAIT_CYCLES)
        stop($sformatf("reg_ack stays high for address %h", reg_addr));
    end
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
  endtask

  task automatic register_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(negedge clk_reg);
    start_access(write, address, data);
    finish_access();
  endtask

  task automatic send_vector(input logic slot, input logic [6:0] group);
    int cycles;
    @(negedge clk);
    vec_valid = 1'b1;
    vec_slot = slot;
    vec_group = group;
    for (int part = 0; part < 7; part++)
      vec_data[32*part +: 32] = $urandom;
    cycles = 0;
    do begin
      @(posedge clk);
      if (++cycles > WAIT_CYCLES)
        stop($sformatf("vector of group %0d never accepted", group));
    end while (vec_ready !== 1'b1);
    #1;
    vec_valid = 1'b0;
    vec_slot = 1'bx;
    vec_group = 'x;
    vec_data = 'x;
  endtask

  task automatic send_slot(input logic slot);
    int cycles;
    for (int word = 0; word < SLOT_WORDS; word++) begin
      @(negedge clk);
      rmat_valid = 1'b1;
      rmat_slot = slot;
      rmat_last = word == SLOT_WORDS - 1;
      for (int part = 0; part < 8; part++)
        rmat_data[32*part +: 32] = $urandom;
      cycles = 0;
      do begin
        @(posedge clk);
        if (++cycles > WAIT_CYCLES)
          stop($sformatf("R word %0d never accepted", word));
      end while (rmat_ready !== 1'b1);
      #1;
      rmat_valid = 1'b0;
      rmat_slot = 1'bx;
      rmat_last = 1'bx;
      rmat_data = 'x;
    end
  endtask

  task automatic wait_words(input int total);
    int cycles;
    cycles = 0;
    while (llr_words < total) begin
      @(posedge clk);
      if (++cycles > 4 * WAIT_CYCLES)
        stop($sformatf("%0d of %0d LLR words after %0d cycles", llr_words, total, cycles));
    end
  endtask

  // Sequence

  initial begin
    #WATCHDOG_PS stop("watchdog expired");
  end

  initial begin
    int expected;
    $display("four_state_tb: both resets asserted at power-up");

    // hold both resets until they have acted
    fork
      begin
        repeat (ACTED_EDGES) @(posedge clk);
        core_armed = 1'b1;
      end
      begin
        repeat (ACTED_EDGES) @(posedge clk_reg);
        reg_armed = 1'b1;
      end
    join
    repeat (3) @(posedge clk_reg);

    // release both resets
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    $display("four_state_tb: both resets released at %0t ps", $time);
    repeat (8) @(posedge clk_reg);

    // enable the core and run one slot of R with three vectors on it
    register_access(1'b1, ADDR_CONTROL, 32'd1);
    fork
      send_slot(1'b0);
      begin
        repeat (4) @(negedge clk);
        send_vector(1'b0, 7'd0);
        send_vector(1'b0, 7'd1);
        send_vector(1'b0, 7'd2);
      end
    join
    wait_words(24);
    $display("four_state_tb: %0d LLR words after the first slot", llr_words);

    // assert rst_n alone while R words and a vector are in transfer, then write in the first cycle after it
    expected = llr_words + 8;
    fork
      send_slot(1'b1);
      begin
        repeat (20) @(negedge clk);
        send_vector(1'b1, 7'd3);
      end
      begin
        repeat (30) @(negedge clk);
        rst_n = 1'b0;
        $display("four_state_tb: rst_n asserted alone at %0t ps", $time);
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        start_access(1'b1, ADDR_CONTROL, 32'd1);
        finish_access();
      end
    join
    wait_words(expected);
    $display("four_state_tb: %0d LLR words after the core reset", llr_words);

    // assert rst_reg_n alone in a read handshake, then request in the first cycle after it
    expected = llr_words + 8;
    fork
      send_vector(1'b1, 7'd4);
      begin
        @(negedge clk_reg);
        reg_we = 1'b0;
        reg_addr = ADDR_ACCEPTED;
        reg_req = 1'b1;
        repeat (2) @(negedge clk_reg);
        rst_reg_n = 1'b0;
        reg_req = 1'b0;
        $display("four_state_tb: rst_reg_n asserted alone at %0t ps", $time);
        repeat (6) @(negedge clk_reg);
        rst_reg_n = 1'b1;
        start_access(1'b0, ADDR_ACCEPTED, 32'd0);
        finish_access();
        register_access(1'b0, ADDR_CONTROL, 32'd0);
      end
    join
    wait_words(expected);

    $display("four_state_tb: %0d clk and %0d clk_reg cycles checked, %0d LLR words, %0d last, %0d unknown",
      core_cycles, reg_cycles, llr_words, llr_lasts, faults);
    if (faults)
      $display("FOUR_STATE FAIL %0d unknown control outputs", faults);
    else
      $display("FOUR_STATE PASS");
    $finish;
  end

endmodule
