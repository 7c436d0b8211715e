// Samosa-DET top

module samosa_det #(
  parameter int NUM_TILES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,

  input  logic         vec_valid,
  output logic         vec_ready,
  input  logic [223:0] vec_data,
  input  logic [6:0]   vec_group,
  input  logic         vec_slot,

  input  logic         rmat_valid,
  output logic         rmat_ready,
  input  logic [255:0] rmat_data,
  input  logic         rmat_slot,
  input  logic         rmat_last,

  output logic         llr_valid,
  input  logic         llr_ready,
  output logic [47:0]  llr_data,
  output logic         llr_last,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  // Chains are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [47:0]  scan_out
);

  // Resets and test enable

  logic core_reset;
  logic port_reset;
  logic reg_reset;
  logic reg_reset_core;
  logic test_enable;

  // The ready registers of the input ports take the core reset one edge early
  reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out   (core_reset),
    .reset_early (port_reset)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync u_reg_reset (
    .clk         (clk_reg),
    .reset_in_n  (rst_reg_n),
    .scan_mode   (scan_mode),
    .reset_out   (reg_reset),
    .reset_early ()
  );

  reset_sync u_reg_reset_core (
    .clk         (clk),
    .reset_in_n  (rst_reg_n),
    .scan_mode   (scan_mode),
    .reset_out   (reg_reset_core),
    .reset_early ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign test_enable = scan_en;

  assign scan_out = '0;

  // Tile reset, one register ahead of the tile inputs
  logic tile_reset_n;

  always_ff @(posedge clk) begin
    tile_reset_n <= !core_reset;
  end

  // Configuration, status and events

  logic                    cfg_enable;
  logic [3:0]              cfg_shift;
  logic [6:0]              cfg_clip;
  logic [16*NUM_TILES-1:0] cfg_path;

  logic [3:0] half_state;
  logic [1:0] half_tag;
  logic [1:0] half_retiring;
  logic       half1_older;

  logic       ev_accepted;
  logic       ev_completed;
  logic       ev_llr_word;
  logic [5:0] ev_err;
  logic       vec_idle;
  logic       out_empty;
  logic       core_idle;

  assign core_idle = vec_idle && out_empty;
  assign ev_err[5] = 1'b0;

  // Vector input and schedule

  logic         accept;
  logic         dec_run;
  logic         dec_half;
  logic [7:0]   dec_address;
  logic [1:0]   dec_delay;
  logic [1:0]   dec_context;
  logic [1:0]   retire_request;
  logic [1:0]   phase;
  logic         start;
  logic         start_run;
  logic [1:0]   start_wait;
  logic [223:0] vector;
  logic         credit_return;

  vec_input u_vec_input (
    .clk            (clk),
    .core_reset     (core_reset),
    .port_reset     (port_reset),
    .vec_valid      (vec_valid),
    .vec_ready      (vec_ready),
    .vec_data       (vec_data),
    .vec_group      (vec_group),
    .vec_slot       (vec_slot),
    .cfg_enable     (cfg_enable),
    .credit_return  (credit_return),
    .half_state     (half_state),
    .half_tag       (half_tag),
    .half_retiring  (half_retiring),
    .half1_older    (half1_older),
    .accept         (accept),
    .dec_run        (dec_run),
    .dec_half       (dec_half),
    .dec_address    (dec_address),
    .dec_delay      (dec_delay),
    .dec_context    (dec_context),
    .retire_request (retire_request),
    .phase          (phase),
    .start          (start),
    .start_run      (start_run),
    .start_wait     (start_wait),
    .vector         (vector),
    .ev_accepted    (ev_accepted),
    .ev_without_r   (ev_err[3]),
    .ev_group_range (ev_err[4]),
    .idle           (vec_idle)
  );

  // R input and store

  logic         wr_enable;
  logic         wr_half;
  logic [7:0]   wr_address;
  logic [255:0] wr_data;
  logic         rd_enable;
  logic         rd_half;
  logic [7:0]   rd_address;
  logic [255:0] rd_data;
  logic [2:0]   load_word;
  logic [1:0]   load_context;
  logic [1:0]   half_reading;

  rmat_input u_rmat_input (
    .clk             (clk),
    .core_reset      (core_reset),
    .port_reset      (port_reset),
    .rmat_valid      (rmat_valid),
    .rmat_ready      (rmat_ready),
    .rmat_data       (rmat_data),
    .rmat_slot       (rmat_slot),
    .rmat_last       (rmat_last),
    .retire_request  (retire_request),
    .half_reading    (half_reading),
    .half_state      (half_state),
    .half_tag        (half_tag),
    .half_retiring   (half_retiring),
    .half1_older     (half1_older),
    .wr_enable       (wr_enable),
    .wr_half         (wr_half),
    .wr_address      (wr_address),
    .wr_data         (wr_data),
    .ev_slot_length  (ev_err[0]),
    .ev_word_dropped (ev_err[1]),
    .ev_tag_repeated (ev_err[2])
  );

  rstore u_rstore (
    .clk        (clk),
    .wr_enable  (wr_enable),
    .wr_half    (wr_half),
    .wr_address (wr_address),
    .wr_data    (wr_data),
    .rd_enable  (rd_enable),
    .rd_half    (rd_half),
    .rd_address (rd_address),
    .rd_data    (rd_data)
  );

  rloader u_rloader (
    .clk          (clk),
    .core_reset   (core_reset),
    .vec_ready    (vec_ready),
    .accept       (accept),
    .dec_run      (dec_run),
    .dec_half     (dec_half),
    .dec_address  (dec_address),
    .dec_delay    (dec_delay),
    .dec_context  (dec_context),
    .rd_enable    (rd_enable),
    .rd_half      (rd_half),
    .rd_address   (rd_address),
    .load_word    (load_word),
    .load_context (load_context),
    .half_reading (half_reading)
  );

  // Issue controller and broadcast

  logic         bc_valid;
  logic [1:0]   bc_context;
  logic [2:0]   bc_layer;
  logic [139:0] bc_column;
  logic [11:0]  bc_recip;
  logic [9:0]   bc_rsq;
  logic [223:0] bc_vector;
  logic         lb_write;
  logic         lb_bank;
  logic         ser_start;
  logic         ser_bank;

  issue_ctrl u_issue_ctrl (
    .clk          (clk),
    .core_reset   (core_reset),
    .test_enable  (test_enable),
    .phase        (phase),
    .start        (start),
    .start_run    (start_run),
    .start_wait   (start_wait),
    .vector       (vector),
    .rd_data      (rd_data),
    .load_word    (load_word),
    .load_context (load_context),
    .bc_valid     (bc_valid),
    .bc_context   (bc_context),
    .bc_layer     (bc_layer),
    .bc_column    (bc_column),
    .bc_recip     (bc_recip),
    .bc_rsq       (bc_rsq),
    .bc_vector    (bc_vector),
    .lb_write     (lb_write),
    .lb_bank      (lb_bank),
    .ser_start    (ser_start),
    .ser_bank     (ser_bank)
  );

  // Path tiles

  logic [NUM_TILES-1:0]    leaf_valid;
  logic [18*NUM_TILES-1:0] leaf_metric;
  logic [48*NUM_TILES-1:0] leaf_bits;

  // Every tile takes the same broadcast register
  for (genvar t = 0; t < NUM_TILES; t++) begin : g_tile
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0] tile_scan_out;
    /* verilator lint_on UNUSEDSIGNAL */

    ssfe_tile u_tile (
      .clk         (clk),
      .rst_n       (tile_reset_n),
      .bc_valid    (bc_valid),
      .bc_context  (bc_context),
      .bc_layer    (bc_layer),
      .bc_column   (bc_column),
      .bc_recip    (bc_recip),
      .bc_rsq      (bc_rsq),
      .bc_vector   (bc_vector),
      .path_child  (cfg_path[16*t +: 16]),
      .leaf_valid  (leaf_valid[t]),
      .leaf_metric (leaf_metric[18*t +: 18]),
      .leaf_bits   (leaf_bits[48*t +: 48]),
      .scan_en     (scan_en),
      .scan_in     (4'b0000),
      .scan_out    (tile_scan_out)
    );
  end

  // Leaf banks to reduction
  logic [2*NUM_TILES-1:0]    bank_valid;
  logic [2*NUM_TILES*18-1:0] bank_metric;
  logic [2*NUM_TILES*48-1:0] bank_bits;

  // Reduction to output buffer
  logic        word_valid;
  logic [47:0] word_data;
  logic        word_last;
  logic        reduction_idle;

  leaf_bank #(
    .NUM_TILES (NUM_TILES)
  ) u_leaf_bank (
    .clk         (clk),
    .core_reset  (core_reset),
    .test_enable (test_enable),
    .lb_write    (lb_write),
    .lb_bank     (lb_bank),
    .leaf_valid  (leaf_valid),
    .leaf_metric (leaf_metric),
    .leaf_bits   (leaf_bits),
    .bank_valid  (bank_valid),
    .bank_metric (bank_metric),
    .bank_bits   (bank_bits)
  );

  reduction #(
    .NUM_TILES (NUM_TILES)
  ) u_reduction (
    .clk            (clk),
    .core_reset     (core_reset),
    .test_enable    (test_enable),
    .lb_write       (lb_write),
    .lb_bank        (lb_bank),
    .ser_start      (ser_start),
    .ser_bank       (ser_bank),
    .cfg_shift      (cfg_shift),
    .cfg_clip       (cfg_clip),
    .bank_valid     (bank_valid),
    .bank_metric    (bank_metric),
    .bank_bits      (bank_bits),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_last      (word_last),
    .reduction_idle (reduction_idle),
    .ev_completed   (ev_completed)
  );

  llr_output u_llr_output (
    .clk            (clk),
    .core_reset     (core_reset),
    .test_enable    (test_enable),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_last      (word_last),
    .reduction_idle (reduction_idle),
    .llr_valid      (llr_valid),
    .llr_ready      (llr_ready),
    .llr_data       (llr_data),
    .llr_last       (llr_last),
    .credit_return  (credit_return),
    .ev_llr_word    (ev_llr_word),
    .out_empty      (out_empty)
  );

  // Register block

  reg_block #(
    .NUM_TILES (NUM_TILES)
  ) u_reg_block (
    .clk            (clk),
    .clk_reg        (clk_reg),
    .core_reset     (core_reset),
    .reg_reset      (reg_reset),
    .reg_reset_core (reg_reset_core),
    .test_enable    (test_enable),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .core_idle      (core_idle),
    .half_state     (half_state),
    .half_tag       (half_tag),
    .half1_older    (half1_older),
    .ev_accepted    (ev_accepted),
    .ev_completed   (ev_completed),
    .ev_llr_word    (ev_llr_word),
    .ev_err         (ev_err),
    .cfg_enable     (cfg_enable),
    .cfg_shift      (cfg_shift),
    .cfg_clip       (cfg_clip),
    .cfg_path       (cfg_path)
  );

endmodule
