module cal_lane (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [61:0] sample,
  input  logic [17:0] control,
  input  logic [10:0] setup,
  input  logic        drain_shift,
  input  logic [29:0] drain_in,
  output logic [29:0] drain_out
);

  logic        valid;
  logic        first;
  logic [6:0]  chip_index [2];
  logic        upper [2];
  logic [18:0] magnitude [2];
  logic [5:0]  code [2];
  logic [5:0]  prior_code [2];

  assign valid = control[0];
  assign first = control[1];
  assign chip_index[0] = control[8:2];
  assign upper[0] = control[9];
  assign chip_index[1] = control[16:10];
  assign upper[1] = control[17];
  assign magnitude[0] = sample[18:0];
  assign code[0] = sample[24:19];
  assign prior_code[0] = sample[30:25];
  assign magnitude[1] = sample[49:31];
  assign code[1] = sample[55:50];
  assign prior_code[1] = sample[61:56];

  // setup of this lane's pass, one register from the sequencer
  logic [10:0] setup_q;
  logic [5:0]  trim_code;
  logic        active;
  logic [3:0]  signs;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      setup_q <= '0;
    end else begin
      setup_q <= setup;
    end
  end

  assign trim_code = setup_q[5:0];
  assign active = setup_q[6] && valid;
  assign signs = setup_q[10:7];

  // gated, chip-signed terms; a segment is on when its code is at least segment + 1
  logic        segment_on [2];
  logic        transition [2];
  logic        current_negative [2];
  logic        delay_negative [2];
  logic [20:0] current_part [2];
  logic [20:0] delay_part [2];
  logic [1:0]  current_carry;
  logic [1:0]  delay_carry;
  logic [20:0] current_term;
  logic [20:0] delay_term;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      segment_on[i] = active && code[i] >= trim_code;
      transition[i] = active && ((code[i] >= trim_code) != (prior_code[i] >= trim_code));
      current_negative[i] = ^({1'b0, trim_code} & chip_index[i]) ^ (upper[i] ? signs[1] : signs[0]);
      delay_negative[i] = ^({1'b1, trim_code} & chip_index[i]) ^ (upper[i] ? signs[3] : signs[2]);
      current_part[i] = segment_on[i] ? ({2'b00, magnitude[i]} ^ {21{current_negative[i]}}) : 21'd0;
      delay_part[i] = transition[i] ? ({2'b00, magnitude[i]} ^ {21{delay_negative[i]}}) : 21'd0;
    end
  end

  // minus m is the inverted m plus one, so the two carries finish both negations
  assign current_carry = {1'b0, segment_on[0] && current_negative[0]} + {1'b0, segment_on[1] && current_negative[1]};
  assign delay_carry = {1'b0, transition[0] && delay_negative[0]} + {1'b0, transition[1] && delay_negative[1]};
  assign current_term = current_part[0] + current_part[1] + 21'(current_carry);
  assign delay_term = delay_part[0] + delay_part[1] + 21'(delay_carry);

  logic [20:0] current_term_q;
  logic [20:0] delay_term_q;
  logic        current_first_q;
  logic        delay_first_q;
  logic        drain_load_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      current_term_q <= '0;
      delay_term_q <= '0;
      current_first_q <= 1'b0;
      delay_first_q <= 1'b0;
      drain_load_q <= 1'b0;
    end else begin
      current_term_q <= current_term;
      delay_term_q <= delay_term;
      current_first_q <= first;
      delay_first_q <= first;
      drain_load_q <= first;
    end
  end

  // accumulate, a one-cycle loop
  logic [29:0] current_sum_q;
  logic [29:0] delay_sum_q;
  logic [29:0] current_start;
  logic [29:0] delay_start;

  assign current_start = current_first_q ? 30'd0 : current_sum_q;
  assign delay_start = delay_first_q ? 30'd0 : delay_sum_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      current_sum_q <= '0;
      delay_sum_q <= '0;
    end else begin
      current_sum_q <= current_start + {{9{current_term_q[20]}}, current_term_q};
      delay_sum_q <= delay_start + {{9{delay_term_q[20]}}, delay_term_q};
    end
  end

  // drain chain, current before delay
  logic [29:0] drain_current_q;
  logic [29:0] drain_delay_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      drain_current_q <= '0;
      drain_delay_q <= '0;
    end else if (drain_load_q) begin
      drain_current_q <= current_sum_q;
      drain_delay_q <= delay_sum_q;
    end else if (drain_shift) begin
      drain_current_q <= drain_delay_q;
      drain_delay_q <= drain_in;
    end
  end

  assign drain_out = drain_current_q;

endmodule
