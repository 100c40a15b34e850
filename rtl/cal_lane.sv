module cal_lane #(
  parameter int LANE_INDEX = 0
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [61:0] sample,
  input  logic [23:0] control,
  input  logic [3:0]  signs,
  input  logic        drain_shift,
  input  logic [29:0] drain_in,
  output logic [29:0] drain_out
);

  logic        valid;
  logic        first;
  logic [5:0]  base;
  logic [6:0]  chip_index [2];
  logic        upper [2];
  logic [18:0] magnitude [2];
  logic [5:0]  code [2];
  logic [5:0]  prior_code [2];

  assign valid = control[0];
  assign first = control[1];
  assign base = control[7:2];
  assign chip_index[0] = control[14:8];
  assign upper[0] = control[15];
  assign chip_index[1] = control[22:16];
  assign upper[1] = control[23];
  assign magnitude[0] = sample[18:0];
  assign code[0] = sample[24:19];
  assign prior_code[0] = sample[30:25];
  assign magnitude[1] = sample[49:31];
  assign code[1] = sample[55:50];
  assign prior_code[1] = sample[61:56];

  // segment of this lane in the current pass
  logic [6:0] segment;
  logic       active;
  logic [6:0] current_code;
  logic [6:0] delay_code;

  assign segment = {1'b0, base} + 7'(LANE_INDEX);
  assign active = valid && (segment <= 7'd62);
  assign current_code = segment + 7'd1;
  assign delay_code = segment + 7'd65;

  // gated, chip-signed terms
  logic               segment_on [2];
  logic               transition [2];
  logic               current_plus [2];
  logic               delay_plus [2];
  logic signed [20:0] current_part [2];
  logic signed [20:0] delay_part [2];
  logic signed [20:0] current_term;
  logic signed [20:0] delay_term;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      segment_on[i] = {1'b0, code[i]} > segment;
      transition[i] = segment_on[i] != ({1'b0, prior_code[i]} > segment);
      current_plus[i] = ~^(current_code & chip_index[i]) ^ (upper[i] ? signs[1] : signs[0]);
      delay_plus[i] = ~^(delay_code & chip_index[i]) ^ (upper[i] ? signs[3] : signs[2]);
      if (!active || !segment_on[i]) begin
        current_part[i] = '0;
      end else if (current_plus[i]) begin
        current_part[i] = 21'(magnitude[i]);
      end else begin
        current_part[i] = -21'(magnitude[i]);
      end
      if (!active || !transition[i]) begin
        delay_part[i] = '0;
      end else if (delay_plus[i]) begin
        delay_part[i] = 21'(magnitude[i]);
      end else begin
        delay_part[i] = -21'(magnitude[i]);
      end
    end
  end

  assign current_term = current_part[0] + current_part[1];
  assign delay_term = delay_part[0] + delay_part[1];

  logic signed [20:0] current_term_q;
  logic signed [20:0] delay_term_q;
  logic               first_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      current_term_q <= '0;
      delay_term_q <= '0;
      first_q <= 1'b0;
    end else begin
      current_term_q <= current_term;
      delay_term_q <= delay_term;
      first_q <= first;
    end
  end

  // accumulate, a one-cycle loop
  logic signed [29:0] current_sum_q;
  logic signed [29:0] delay_sum_q;
  logic signed [29:0] current_start;
  logic signed [29:0] delay_start;

  assign current_start = first_q ? 30'sd0 : current_sum_q;
  assign delay_start = first_q ? 30'sd0 : delay_sum_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      current_sum_q <= '0;
      delay_sum_q <= '0;
    end else begin
      current_sum_q <= current_start + 30'(current_term_q);
      delay_sum_q <= delay_start + 30'(delay_term_q);
    end
  end

  // drain chain, current before delay
  logic [29:0] drain_current_q;
  logic [29:0] drain_delay_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      drain_current_q <= '0;
      drain_delay_q <= '0;
    end else if (first_q) begin
      drain_current_q <= current_sum_q;
      drain_delay_q <= delay_sum_q;
    end else if (drain_shift) begin
      drain_current_q <= drain_delay_q;
      drain_delay_q <= drain_in;
    end
  end

  assign drain_out = drain_current_q;

endmodule
