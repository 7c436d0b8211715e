// Vector input and issue schedule

module vec_input (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         port_reset,
  input  logic         vec_valid,
  output logic         vec_ready,
  input  logic [223:0] vec_data,
  input  logic [6:0]   vec_group,
  input  logic         vec_slot,
  input  logic         cfg_enable,
  input  logic         credit_return,
  input  logic [3:0]   half_state,
  input  logic [1:0]   half_tag,
  input  logic [1:0]   half_retiring,
  input  logic         half1_older,
  output logic         accept,
  output logic         dec_run,
  output logic         dec_half,
  output logic [7:0]   dec_address,
  output logic [1:0]   dec_delay,
  output logic [1:0]   dec_context,
  output logic [1:0]   retire_request,
  output logic [1:0]   phase,
  output logic         start,
  output logic         start_run,
  output logic [1:0]   start_wait,
  output logic [223:0] vector,
  output logic         ev_accepted,
  output logic         ev_without_r,
  output logic         ev_group_range,
  output logic         idle
);

  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] VALID   = 2'd2;

  localparam logic [6:0] LAST_GROUP = 7'd68;
  localparam logic [5:0] CREDITS    = 6'd56;

  // Preview registers beside the pins

  logic       preview_valid;
  logic [6:0] preview_group;
  logic       preview_slot;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      preview_valid <= 1'b0;
    end else begin
      preview_valid <= vec_valid && !vec_ready;
    end
  end

  always_ff @(posedge clk) begin
    preview_group <= vec_group;
    preview_slot  <= vec_slot;
  end

  // The data register loads on vec_ready alone, which keeps vec_valid off its 224 enables. The
  // next vector can transfer no earlier than two edges after the start of this one, so the
  // register holds every vector until the broadcast has taken it.
  always_ff @(posedge clk) begin
    if (vec_ready) begin
      vector <= vec_data;
    end
  end

  assign accept = vec_valid && vec_ready;

  // Outcome of the previewed vector

  logic [1:0] state [2];
  logic [1:0] fill_match;
  logic [1:0] valid_match;
  logic [1:0] complete;
  logic       older;
  logic       newer;
  logic       out_of_range;
  logic       waiting;
  logic       run;
  logic       run_half;

  assign older = half1_older;
  assign newer = !half1_older;

  for (genvar h = 0; h < 2; h++) begin : g_match
    assign state[h]       = half_state[2*h +: 2];
    assign fill_match[h]  = state[h] == FILLING && half_tag[h] == preview_slot;
    assign valid_match[h] = state[h] == VALID && !half_retiring[h] && half_tag[h] == preview_slot;
    assign complete[h]    = state[h][1];
  end

  assign out_of_range = preview_group > LAST_GROUP;
  assign waiting      = !out_of_range && fill_match != 2'b00;
  assign run          = !out_of_range && valid_match != 2'b00;
  assign run_half     = valid_match == 2'b11 ? newer : valid_match[1];

  // Start reservation

  // Countdowns to the cycle at which each context may start again and to the earliest next
  // serializer start, both counted from the current cycle.
  logic [5:0] context_wait [4];
  logic [5:0] serial_wait;
  logic [5:0] credit;

  // A vector previewed in cycle t is accepted at edge t+2 and starts at edge t+5+d, in the
  // context of that cycle. Its context must be free by then.
  logic [3:0] start_free;
  logic [1:0] delay;
  logic       start_found;

  for (genvar d = 0; d < 4; d++) begin : g_delay
    logic [1:0] context_index;

    assign context_index = phase + 2'(1 + d);
    assign start_free[d] = context_wait[context_index] <= 6'(5 + d);
  end

  always_comb begin
    delay = 2'd3;
    for (int d = 2; d >= 0; d--) begin
      if (start_free[d]) begin
        delay = 2'(d);
      end
    end
  end

  assign start_found = start_free != 4'b0000;

  // The serializer wait of a start at delay d is serial_wait - 42 - d when positive, so the
  // two waits add to at most three for every d exactly when serial_wait is at most 45.
  logic serial_ok;
  logic credit_ok;

  assign serial_ok = serial_wait <= 6'd45;

  // The word returned in this cycle is counted at once. The credit loop is then exactly 56
  // cycles long at the full rate, and one cycle more would cost one start in nine.
  assign credit_ok = credit >= 6'd8 || (credit == 6'd7 && credit_return);

  // Ready register

  logic ready_next;

  assign ready_next = !core_reset && cfg_enable && preview_valid && !vec_ready && !waiting
                      && start_found && serial_ok && credit_ok;

  // The ready register takes the reset one edge before the rest of the core, so that no vector
  // transfers at the edge at which the core enters reset.
  always_ff @(posedge clk) begin
    if (port_reset) begin
      vec_ready <= 1'b0;
    end else begin
      vec_ready <= ready_next;
    end
  end

  // Decision held for the transfer

  logic dec_slot;
  logic dec_range;

  always_ff @(posedge clk) begin
    if (ready_next) begin
      dec_run         <= run;
      dec_half        <= run_half;
      dec_address     <= 8'({preview_group, 1'b0} + preview_group);
      dec_delay       <= delay;
      dec_context     <= phase + 2'(1) + delay;
      dec_slot        <= preview_slot;
      dec_range       <= out_of_range;
    end
  end

  // Commit in the cycle after the transfer

  logic commit;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      commit <= 1'b0;
    end else begin
      commit <= accept;
    end
  end

  // Retire rule (a) is decided at the acceptance, on the half states of the commit cycle A and with
  // the tag of the vector's check, so that a half completed between the check and the transfer counts.
  logic retire;

  assign retire = commit && complete == 2'b11 && !half_retiring[older] && half_tag[newer] == dec_slot;

  assign retire_request[0] = retire && !older;
  assign retire_request[1] = retire && older;

  assign ev_accepted    = commit;
  assign ev_without_r   = commit && !dec_range && !dec_run;
  assign ev_group_range = commit && dec_range;

  // Schedule counters

  // In the commit cycle A the start is A+3+d and the serializer start is
  // A + max(40+d, serial_wait). The registers below take their values for cycle A+1.
  logic [5:0] serial_latest;
  logic [1:0] serial_lag;

  assign serial_latest = serial_wait > 6'(40 + dec_delay) ? serial_wait : 6'(40 + dec_delay);
  assign serial_lag    = 2'(serial_latest - 6'(40 + dec_delay));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      phase       <= 2'd0;
      serial_wait <= 6'd0;
      credit      <= CREDITS;
      for (int c = 0; c < 4; c++) begin
        context_wait[c] <= 6'd0;
      end
    end else begin
      phase <= phase + 2'd1;

      // count down the waits
      for (int c = 0; c < 4; c++) begin
        if (commit && dec_context == 2'(c)) begin
          context_wait[c] <= 6'(34 + dec_delay);
        end else if (context_wait[c] != 6'd0) begin
          context_wait[c] <= context_wait[c] - 6'd1;
        end
      end

      if (commit) begin
        serial_wait <= serial_latest + 6'd7;
      end else if (serial_wait != 6'd0) begin
        serial_wait <= serial_wait - 6'd1;
      end

      // take eight words per vector and return one per transferred word
      credit <= credit + 6'(credit_return) - (commit ? 6'd8 : 6'd0);
    end
  end

  // Start pulse to the issue controller

  // The pulse comes in cycle S-2, two edges before the layer-8 step reaches the broadcast register.
  logic [3:0] start_plan;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      start_plan <= 4'b0000;
    end else if (commit) begin
      start_plan <= 4'b0001 << dec_delay;
    end else begin
      start_plan <= start_plan >> 1;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      start_run  <= dec_run;
      start_wait <= serial_lag;
    end
  end

  assign start = start_plan[0];

  // Idle when every credit is back and no transfer is pending
  assign idle = credit == CREDITS && !vec_ready && !commit;

endmodule
