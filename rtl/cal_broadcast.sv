module cal_broadcast #(
  parameter int GROUPS = 6
) (
  input  logic                    clock,
  input  logic                    reset_n,
  input  logic                    replay_valid,
  input  logic                    replay_first,
  input  logic                    replay_bank,
  input  logic [8:0]              replay_word,
  input  logic [9:0]              replay_phase,
  input  logic [31:0]             bank_a_even,
  input  logic [31:0]             bank_a_odd,
  input  logic [31:0]             bank_b_even,
  input  logic [31:0]             bank_b_odd,
  output logic [GROUPS-1:0][61:0] group_sample,
  output logic [GROUPS-1:0][17:0] group_control
);

  // control waits two cycles for the read data
  logic       valid_q [2];
  logic       first_q [2];
  logic       bank_q [2];
  logic [10:0] instant_q;
  logic [7:0]  chip_odd_next;
  logic [7:0]  chip_even_q;
  logic [7:0]  chip_odd_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < 2; i++) begin
        valid_q[i] <= 1'b0;
        first_q[i] <= 1'b0;
        bank_q[i] <= 1'b0;
      end
    end else begin
      valid_q[0] <= replay_valid;
      first_q[0] <= replay_first;
      bank_q[0] <= replay_bank;
      valid_q[1] <= valid_q[0];
      first_q[1] <= first_q[0];
      bank_q[1] <= bank_q[0];
    end
  end

  // chip index of both instants, and whether the phase carried them into the next period
  assign chip_odd_next = 8'((instant_q + 11'd1) >> 3);

  always_ff @(posedge clock) begin
    instant_q <= {1'b0, replay_word, 1'b0} + {1'b0, replay_phase};
    chip_even_q <= instant_q[10:3];
    chip_odd_q <= chip_odd_next;
  end

  // bank select and residual magnitude
  logic [31:0] word [2];
  logic [18:0] magnitude [2];

  assign word[0] = bank_q[1] ? bank_b_even : bank_a_even;
  assign word[1] = bank_q[1] ? bank_b_odd : bank_a_odd;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      if (!word[i][19]) begin
        magnitude[i] = word[i][18:0];
      end else if (word[i][19:0] == 20'h80000) begin
        magnitude[i] = 19'h7FFFF;
      end else begin
        magnitude[i] = 19'(-word[i][19:0]);
      end
    end
  end

  // one registered copy per lane group, kept apart in synthesis
  (* keep *) logic [61:0] group_sample_q [GROUPS];
  (* keep *) logic [17:0] group_control_q [GROUPS];

  always_ff @(posedge clock) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_sample_q[g] <= {word[1][31:20], magnitude[1], word[0][31:20], magnitude[0]};
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_control_q[g] <= '0;
      end
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_control_q[g] <= {chip_odd_q, chip_even_q, first_q[1], valid_q[1]};
      end
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_sample[g] = group_sample_q[g];
      group_control[g] = group_control_q[g];
    end
  end

endmodule
