module cal_sequencer #(
  parameter int LANES = 21
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [8:0]  cycle_count,
  input  logic        cal_enable,
  input  logic        update_enable,
  input  logic [9:0]  chip_phase,
  input  logic [125:0] sign_current,
  input  logic [125:0] sign_previous,
  input  logic        ref_primed,
  input  logic        capture_done,
  input  logic        capture_abort,
  input  logic        update_busy,
  input  logic        update_done,
  input  logic [29:0] drain_data,
  output logic        capture_start,
  output logic        capture_bank,
  output logic        replay_valid,
  output logic        replay_first,
  output logic        replay_bank,
  output logic [8:0]  replay_word,
  output logic [9:0]  replay_phase,
  output logic [LANES-1:0][10:0] lane_setup,
  output logic        bank_a_read_select_n,
  output logic [8:0]  bank_a_read_address,
  output logic        bank_b_read_select_n,
  output logic [8:0]  bank_b_read_address,
  output logic        drain_shift,
  output logic        gradient_write_select_n,
  output logic [7:0]  gradient_write_address,
  output logic [31:0] gradient_write_data,
  output logic        lane_clock_enable,
  output logic        update_start,
  output logic        update_half,
  output logic        init_active,
  output logic [6:0]  init_address,
  output logic        init_done,
  output logic        busy
);

  localparam int PASSES = (63 + LANES - 1) / LANES;
  localparam int PASS_OFFSET = 8;
  localparam int DRAIN_WORDS = 2 * LANES;

  localparam logic [8:0] BOUNDARY_TICK = 9'd511;
  localparam logic [8:0] PASS_TICK = 9'(PASS_OFFSET - 1);
  localparam logic [8:0] DRAIN_TICK = 9'(PASS_OFFSET + 4);
  localparam logic [8:0] SETUP_TICK = 9'(PASS_OFFSET + 1);
  localparam logic [2:0] LAST_PASS = 3'(PASSES - 1);
  localparam logic [2:0] LAST_BUT_ONE_PASS = 3'(PASSES - 2);
  localparam logic [5:0] LANE_STEP = 6'(LANES);
  localparam logic [5:0] LAST_DRAIN_INDEX = 6'(DRAIN_WORDS - 1);

  // trim-state initialization
  logic [6:0] init_count_q;
  logic       init_done_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      init_count_q <= '0;
      init_done_q <= 1'b0;
    end else if (!init_done_q) begin
      init_count_q <= init_count_q + 7'd1;
      if (init_count_q == 7'd127) begin
        init_done_q <= 1'b1;
      end
    end
  end

  // block state
  logic       boundary_tick;
  logic       pass_tick;
  logic       drain_tick;
  logic [1:0] bank_full_q;
  logic [9:0] bank_phase_q [2];
  logic       capture_active_q;
  logic       capture_bank_q;
  logic       capture_start_q;
  logic       replay_active_q;
  logic       replay_first_q;
  logic       replay_bank_q;
  logic [2:0] pass_q;
  logic [5:0] base_q;
  logic [9:0] phase_q;
  logic       replay_half_q;
  logic       next_half_q;
  logic [8:0] word_q;
  logic       bank_a_select_n_q;
  logic       bank_b_select_n_q;
  logic [8:0] bank_a_address_q;
  logic [8:0] bank_b_address_q;
  logic       update_pending_q;
  logic       pending_half_q;
  logic       update_start_q;
  logic       update_half_q;
  logic [8:0] quiet_count_q;
  logic [3:0] activity_tail_q;

  assign boundary_tick = cycle_count == BOUNDARY_TICK;
  assign pass_tick = cycle_count == PASS_TICK;
  assign drain_tick = cycle_count == DRAIN_TICK;

  // pass boundary decisions
  logic last_pass_ending;
  logic pass_continues;
  logic replay_starts;
  logic full_bank;
  logic next_active;
  logic next_bank;

  assign last_pass_ending = replay_active_q && pass_q == LAST_PASS;
  assign pass_continues = replay_active_q && !last_pass_ending;
  assign full_bank = bank_full_q[1];
  assign replay_starts = (!replay_active_q || last_pass_ending) && bank_full_q != 2'b00;
  assign next_active = pass_tick ? (pass_continues || replay_starts) : replay_active_q;
  assign next_bank = (pass_tick && replay_starts) ? full_bank : replay_bank_q;

  // capture decision at the code boundary
  logic capture_allowed;
  logic capture_target;

  assign capture_target = !replay_bank_q;
  assign capture_allowed = init_done_q && ref_primed && cal_enable && !capture_active_q && bank_full_q == 2'b00
                           && !update_pending_q && !update_start_q && !update_busy && quiet_count_q[8]
                           && (!replay_active_q || pass_q == LAST_BUT_ONE_PASS);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bank_full_q <= '0;
      bank_phase_q[0] <= '0;
      bank_phase_q[1] <= '0;
      capture_active_q <= 1'b0;
      capture_bank_q <= 1'b0;
      capture_start_q <= 1'b0;
    end else begin
      capture_start_q <= 1'b0;
      if (boundary_tick && capture_allowed) begin
        capture_start_q <= 1'b1;
        capture_active_q <= 1'b1;
        capture_bank_q <= capture_target;
        bank_phase_q[capture_target] <= chip_phase;
      end else if (capture_done || capture_abort) begin
        capture_active_q <= 1'b0;
      end
      if (capture_done && capture_active_q) begin
        bank_full_q[capture_bank_q] <= 1'b1;
      end
      if (pass_tick && replay_starts) begin
        bank_full_q[full_bank] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      replay_active_q <= 1'b0;
      replay_first_q <= 1'b0;
      replay_bank_q <= 1'b1;
      pass_q <= '0;
      base_q <= '0;
      phase_q <= '0;
      replay_half_q <= 1'b0;
      next_half_q <= 1'b0;
      word_q <= '0;
      bank_a_select_n_q <= 1'b1;
      bank_b_select_n_q <= 1'b1;
      bank_a_address_q <= '0;
      bank_b_address_q <= '0;
    end else begin
      replay_first_q <= pass_tick && replay_active_q;
      replay_active_q <= next_active;
      replay_bank_q <= next_bank;
      word_q <= cycle_count - PASS_TICK;
      bank_a_address_q <= cycle_count - PASS_TICK;
      bank_b_address_q <= cycle_count - PASS_TICK;
      bank_a_select_n_q <= !(next_active && !next_bank);
      bank_b_select_n_q <= !(next_active && next_bank);
      if (pass_tick) begin
        if (pass_continues) begin
          pass_q <= pass_q + 3'd1;
          base_q <= base_q + LANE_STEP;
        end else if (replay_starts) begin
          pass_q <= '0;
          base_q <= '0;
          phase_q <= bank_phase_q[full_bank];
          replay_half_q <= next_half_q;
          next_half_q <= !next_half_q;
        end
      end
    end
  end

  // code signs of each bank, taken in the first cycle of its capture window
  logic [125:0] bank_sign_before_q [2];
  logic [125:0] bank_sign_after_q [2];
  logic [LANES-1:0][10:0] lane_setup_q;
  logic [LANES-1:0][10:0] lane_setup_next;

  always_ff @(posedge clock) begin
    if (capture_start_q) begin
      bank_sign_before_q[capture_bank_q] <= sign_previous;
      bank_sign_after_q[capture_bank_q] <= sign_current;
    end
  end

  // lane setup: active, code of the current trim (segment + 1) and four signs.
  // Each lane registers it once more, so the first word of a pass meets the new setup.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_setup_next[l] = '0;
      for (int q = 0; q < PASSES; q++) begin
        if (q * LANES + l <= 62 && pass_q == 3'(q)) begin
          lane_setup_next[l] = {bank_sign_after_q[replay_bank_q][63 + q * LANES + l],
                                bank_sign_before_q[replay_bank_q][63 + q * LANES + l],
                                bank_sign_after_q[replay_bank_q][q * LANES + l],
                                bank_sign_before_q[replay_bank_q][q * LANES + l],
                                1'b1,
                                6'(q * LANES + l + 1)};
        end
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lane_setup_q <= '0;
    end else if (cycle_count == SETUP_TICK) begin
      lane_setup_q <= lane_setup_next;
    end
  end

  // drain of the pass that just ended
  logic       drain_pending_q;
  logic       drain_active_q;
  logic [5:0] drain_index_q;
  logic [5:0] drain_base_q;
  logic       drain_half_q;
  logic [6:0] drain_segment;
  logic       gradient_select_n_q;
  logic [7:0] gradient_address_q;
  logic [31:0] gradient_data_q;

  assign drain_segment = {1'b0, drain_base_q} + {2'b00, drain_index_q[5:1]};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      drain_pending_q <= 1'b0;
      drain_active_q <= 1'b0;
      drain_index_q <= '0;
      drain_base_q <= '0;
      drain_half_q <= 1'b0;
      gradient_select_n_q <= 1'b1;
      gradient_address_q <= '0;
    end else begin
      if (pass_tick && replay_active_q) begin
        drain_pending_q <= 1'b1;
        drain_base_q <= base_q;
        drain_half_q <= replay_half_q;
      end else if (drain_tick && drain_pending_q) begin
        drain_pending_q <= 1'b0;
        drain_active_q <= 1'b1;
        drain_index_q <= '0;
      end else if (drain_active_q) begin
        drain_index_q <= drain_index_q + 6'd1;
        if (drain_index_q == LAST_DRAIN_INDEX) begin
          drain_active_q <= 1'b0;
        end
      end
      gradient_select_n_q <= !(drain_active_q && drain_segment <= 7'd62);
      gradient_address_q <= {drain_half_q, drain_index_q[0], drain_segment[5:0]};
    end
  end

  always_ff @(posedge clock) begin
    gradient_data_q <= 32'(signed'(drain_data));
  end

  // update after the last pass
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      update_pending_q <= 1'b0;
      pending_half_q <= 1'b0;
      update_start_q <= 1'b0;
      update_half_q <= 1'b0;
      quiet_count_q <= 9'd256;
    end else begin
      update_start_q <= 1'b0;
      if (pass_tick && last_pass_ending) begin
        update_pending_q <= 1'b1;
        pending_half_q <= replay_half_q;
      end else if (update_pending_q && !update_busy && !update_start_q) begin
        update_pending_q <= 1'b0;
        update_start_q <= update_enable;
        update_half_q <= pending_half_q;
      end
      if (update_done) begin
        quiet_count_q <= '0;
      end else if (!quiet_count_q[8]) begin
        quiet_count_q <= quiet_count_q + 9'd1;
      end
    end
  end

  // lane clocks run from the first read to the end of the drain
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      activity_tail_q <= '0;
    end else if (replay_active_q || replay_first_q) begin
      activity_tail_q <= 4'd8;
    end else if (activity_tail_q != 4'd0) begin
      activity_tail_q <= activity_tail_q - 4'd1;
    end
  end

  assign capture_start = capture_start_q;
  assign capture_bank = capture_bank_q;
  assign replay_valid = replay_active_q;
  assign replay_first = replay_first_q;
  assign replay_bank = replay_bank_q;
  assign replay_word = word_q;
  assign replay_phase = phase_q;
  assign lane_setup = lane_setup_q;
  assign bank_a_read_select_n = bank_a_select_n_q;
  assign bank_a_read_address = bank_a_address_q;
  assign bank_b_read_select_n = bank_b_select_n_q;
  assign bank_b_read_address = bank_b_address_q;
  assign drain_shift = drain_active_q;
  assign gradient_write_select_n = gradient_select_n_q;
  assign gradient_write_address = gradient_address_q;
  assign gradient_write_data = gradient_data_q;
  assign lane_clock_enable = replay_active_q || replay_first_q || activity_tail_q != 4'd0 || drain_pending_q || drain_active_q;
  assign update_start = update_start_q;
  assign update_half = update_half_q;
  assign init_active = !init_done_q;
  assign init_address = init_count_q;
  assign init_done = init_done_q;
  assign busy = capture_active_q || replay_active_q || bank_full_q != 2'b00 || update_pending_q || update_start_q || update_busy;

  // a drain stays inside its own gradient half
  property drain_inside_half;
    @(posedge clock) disable iff (!reset_n)
      !gradient_select_n_q |-> gradient_address_q[7] == drain_half_q && gradient_address_q[5:0] != 6'd63;
  endproperty

  assert property (drain_inside_half);

  // a replay never drains into a half whose update is unfinished
  property replay_after_update;
    @(posedge clock) disable iff (!reset_n)
      pass_tick && replay_starts |-> !((update_busy || update_start_q) && update_half_q == next_half_q);
  endproperty

  assert property (replay_after_update);

endmodule
