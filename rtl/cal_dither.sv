module cal_dither (
  input  logic         clock,
  input  logic         reset_n,
  output logic [8:0]   cycle_count,
  output logic [125:0] dither_chip,
  output logic [125:0] sign_current,
  output logic [125:0] sign_previous
);

  localparam logic [30:0] SIGN_SEED = 31'h5A5A5A5A;

  logic [8:0]   count_q;
  logic [125:0] chip_q;
  logic [6:0]   chip_index;
  logic [125:0] chip_next;
  logic [30:0]  sequence_q;
  logic         term;
  logic [126:0] collected_q;
  logic [125:0] sign_q;
  logic [125:0] sign_previous_q;
  logic         chip_end;
  logic         period_end;

  assign chip_index = count_q[8:2];
  assign chip_end = count_q[1:0] == 2'd3;
  assign period_end = count_q == 9'd511;

  // one sign term per chip, x(i) = x(i-28) xor x(i-31)
  assign term = sequence_q[0] ^ sequence_q[3];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      count_q <= '0;
      sequence_q <= SIGN_SEED;
      collected_q <= '0;
      sign_q <= '0;
      sign_previous_q <= '0;
    end else begin
      count_q <= count_q + 9'd1;
      if (chip_end) begin
        sequence_q <= {term, sequence_q[30:1]};
        collected_q <= {term, collected_q[126:1]};
      end
      // chip k's term sits in bit k after 127 shifts, and trim 127 has no code
      if (period_end) begin
        sign_q <= {collected_q[126:64], collected_q[62:0]};
        sign_previous_q <= sign_q;
      end
    end
  end

  // walsh code k + 1 for current trims, 65 + j for delay trims, times the period sign
  always_comb begin
    for (int k = 0; k < 63; k++) begin
      chip_next[k] = ~^(7'(k + 1) & chip_index) ^ sign_q[k];
      chip_next[63 + k] = ~^(7'(k + 65) & chip_index) ^ sign_q[63 + k];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      chip_q <= '0;
    end else begin
      chip_q <= chip_next;
    end
  end

  assign cycle_count = count_q;
  assign dither_chip = chip_q;
  assign sign_current = sign_q;
  assign sign_previous = sign_previous_q;

endmodule
