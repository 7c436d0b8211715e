// Register block

module reg_block #(
  parameter int NUM_TILES = 16
) (
  input  logic                    clk,
  input  logic                    clk_reg,
  input  logic                    core_reset,
  input  logic                    reg_reset,
  input  logic                    reg_reset_core,
  input  logic                    test_enable,

  input  logic                    reg_req,
  input  logic                    reg_we,
  input  logic [11:0]             reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,

  input  logic                    core_idle,
  input  logic [3:0]              half_state,
  input  logic [1:0]              half_tag,
  input  logic                    half1_older,

  input  logic                    ev_accepted,
  input  logic                    ev_completed,
  input  logic                    ev_llr_word,
  input  logic [5:0]              ev_err,

  output logic                    cfg_enable,
  output logic [3:0]              cfg_shift,
  output logic [6:0]              cfg_clip,
  output logic [16*NUM_TILES-1:0] cfg_path
);

  // Register map
  localparam logic [11:0] ADDRESS_CONTROL    = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS     = 12'h001;
  localparam logic [11:0] ADDRESS_LLR_FORMAT = 12'h002;
  localparam logic [11:0] ADDRESS_TILES      = 12'h003;
  localparam logic [7:0]  PAGE_PATH          = 8'h01;
  localparam logic [7:0]  PAGE_TRAFFIC       = 8'h02;
  localparam logic [7:0]  PAGE_ERRORS        = 8'h03;

  // Counters: accepted, completed, LLR words, then error kinds 0 to 5
  localparam int NUM_COUNTERS = 9;
  localparam int FIRST_ERROR  = 3;

  localparam logic [6:0] CLIP_RESET = 7'd127;

  logic        request_seen;
  logic        request;
  logic        ack_seen;
  logic        start;
  logic        hold_write;
  logic [11:0] hold_address;
  logic [15:0] hold_data;

  logic        request_core;
  logic        capture;
  logic        access;
  logic        command_valid;
  logic        command_write;
  logic [11:0] command_address;
  logic [15:0] command_data;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic [31:0] read_value;

  logic        idle_seen;
  logic        config_free;
  logic        write_access;
  logic        select_control;
  logic        select_format;
  logic        select_path;
  logic [3:0]  path_index;
  logic        select_counter;
  logic [3:0]  counter_index;
  logic        refused;

  logic [31:0] counter [NUM_COUNTERS];
  logic [NUM_COUNTERS-1:0] event_pulse;

  // Register port side

  // sample the request pin
  always_ff @(posedge clk_reg) begin
    if (reg_reset) request_seen <= 1'b0;
    else           request_seen <= reg_req;
  end

  // start a request from idle
  assign start = request_seen & ~request & ~reg_ack;

  // Hold the command for the crossing. No field lies above bit 15, so the upper half of
  // reg_wdata is not stored.
  always_ff @(posedge clk_reg) begin
    if (start) begin
      hold_write   <= reg_we;
      hold_address <= reg_addr;
      hold_data    <= reg_wdata[15:0];
    end
  end

  // raise the request until the core answers
  always_ff @(posedge clk_reg) begin
    if (reg_reset)     request <= 1'b0;
    else if (start)    request <= 1'b1;
    else if (ack_seen) request <= 1'b0;
  end

  // answer the host
  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else if (request && ack_seen) begin
      reg_ack   <= 1'b1;
      reg_rdata <= core_rdata;
    end else if (!request_seen && !ack_seen) begin
      reg_ack   <= 1'b0;
    end
  end

  // Crossings

  // pass the request into clk
  sync_bit #(
    .STAGES (2)
  ) u_request_sync (
    .clk      (clk),
    .reset    (reg_reset_core),
    .data_in  (request),
    .data_out (request_core)
  );

  // return the acknowledge to clk_reg
  sync_bit #(
    .STAGES (2)
  ) u_ack_sync (
    .clk      (clk_reg),
    .reset    (reg_reset),
    .data_in  (core_ack),
    .data_out (ack_seen)
  );

  // Core side of the handshake

  // The handshake registers here are cleared by reg_reset_core alone, so a read that was
  // acknowledged before a core reset still returns its data. The core reset only holds off
  // the access, which then takes place once the reset is released.
  assign capture = request_core & ~core_ack & ~command_valid;
  assign access  = command_valid & ~core_reset;

  // mark the captured command
  always_ff @(posedge clk) begin
    if (reg_reset_core) command_valid <= 1'b0;
    else                command_valid <= capture;
  end

  // take the held command into clk
  always_ff @(posedge clk) begin
    if (capture) begin
      command_write   <= hold_write;
      command_address <= hold_address;
      command_data    <= hold_data;
    end
  end

  // acknowledge the access
  always_ff @(posedge clk) begin
    if (reg_reset_core)     core_ack <= 1'b0;
    else if (access)        core_ack <= 1'b1;
    else if (!request_core) core_ack <= 1'b0;
  end

  // load read data, zero for a write
  always_ff @(posedge clk) begin
    if (reg_reset_core) core_rdata <= '0;
    else if (access)    core_rdata <= command_write ? '0 : read_value;
  end

  // Decode

  assign write_access   = access & command_write;
  assign select_control = command_address == ADDRESS_CONTROL;
  assign select_format  = command_address == ADDRESS_LLR_FORMAT;
  assign path_index     = command_address[3:0];
  assign select_path    = command_address[11:4] == PAGE_PATH && 32'(path_index) < NUM_TILES;

  // find the counter
  always_comb begin
    select_counter = 1'b0;
    counter_index  = '0;
    if (command_address[11:4] == PAGE_TRAFFIC && command_address[3:0] < 4'(FIRST_ERROR)) begin
      select_counter = 1'b1;
      counter_index  = command_address[3:0];
    end else if (command_address[11:4] == PAGE_ERRORS && command_address[3:0] < 4'd6) begin
      select_counter = 1'b1;
      counter_index  = command_address[3:0] + 4'(FIRST_ERROR);
    end
  end

  // Idle is taken a cycle late, which is safe because no vector can be accepted while enable
  // is clear, so idle cannot fall while a configuration write is allowed.
  always_ff @(posedge clk) idle_seen <= core_idle;

  assign config_free = idle_seen & ~cfg_enable;
  assign refused     = write_access & (select_format | select_path) & ~config_free;

  // Configuration

  // write control
  always_ff @(posedge clk) begin
    if (core_reset)                          cfg_enable <= 1'b0;
    else if (write_access && select_control) cfg_enable <= command_data[0];
  end

  // Gate the static format and path registers. Each gate is open during the core reset so
  // that the reset reaches its registers.
  logic format_load;
  logic format_clock;

  assign format_load = core_reset | (write_access & select_format & config_free);

  clock_gate u_format_gate (
    .clk         (clk),
    .enable      (format_load),
    .test_enable (test_enable),
    .gated_clk   (format_clock)
  );

  // write the LLR format
  always_ff @(posedge format_clock) begin
    if (core_reset) begin
      cfg_shift <= '0;
      cfg_clip  <= CLIP_RESET;
    end else begin
      cfg_shift <= command_data[3:0];
      cfg_clip  <= command_data[14:8];
    end
  end

  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_path
    logic        path_load;
    logic        path_clock;
    logic [15:0] path;

    assign path_load = core_reset | (write_access & select_path & config_free & path_index == 4'(tile));

    clock_gate u_path_gate (
      .clk         (clk),
      .enable      (path_load),
      .test_enable (test_enable),
      .gated_clk   (path_clock)
    );

    // write the tile path
    always_ff @(posedge path_clock) begin
      if (core_reset) path <= '0;
      else            path <= command_data;
    end

    assign cfg_path[16*tile +: 16] = path;
  end

  // Counters

  assign event_pulse = {ev_err[5] | refused, ev_err[4:0], ev_llr_word, ev_completed, ev_accepted};

  // count events
  always_ff @(posedge clk) begin
    for (int index = 0; index < NUM_COUNTERS; index++) begin
      if (core_reset)              counter[index] <= '0;
      else if (event_pulse[index]) counter[index] <= counter[index] + 32'd1;
    end
  end

  // Read

  // select the read data
  always_comb begin
    read_value = '0;
    if (select_control) begin
      read_value[0] = cfg_enable;
    end else if (command_address == ADDRESS_STATUS) begin
      read_value[7:0] = {half1_older, half_tag[1], half_state[3:2], half_tag[0], half_state[1:0], idle_seen};
    end else if (select_format) begin
      read_value[3:0]  = cfg_shift;
      read_value[14:8] = cfg_clip;
    end else if (command_address == ADDRESS_TILES) begin
      read_value[4:0] = 5'(NUM_TILES);
    end else if (select_path) begin
      read_value[15:0] = cfg_path[16*path_index +: 16];
    end else if (select_counter) begin
      read_value = counter[counter_index];
    end
  end

endmodule
