module cal_dither (
  input  logic         clock,
  input  logic         reset_n,
  output logic [8:0]   cycle_count,
  output logic [125:0] dither_chip
);

  logic [8:0]   count_q;
  logic [125:0] chip_q;
  logic [6:0]   chip_index;
  logic [125:0] chip_next;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + 9'd1;
    end
  end

  assign chip_index = count_q[8:2];

  // walsh code k + 1 for current trims, 65 + j for delay trims
  always_comb begin
    for (int k = 0; k < 63; k++) begin
      chip_next[k] = ~^(7'(k + 1) & chip_index);
      chip_next[63 + k] = ~^(7'(k + 65) & chip_index);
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

endmodule
