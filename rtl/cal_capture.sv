module cal_capture (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        capture_start,
  input  logic        capture_bank,
  input  logic        cal_enable,
  input  logic [15:0] gain,
  input  logic [15:0] offset,
  input  logic        word_valid,
  input  logic        word_obs_valid,
  input  logic [23:0] word_data,
  input  logic [19:0] pair_early,
  input  logic [19:0] pair_late,
  input  logic        pair_early_valid,
  input  logic        pair_late_valid,
  output logic        bank_a_select_n,
  output logic [8:0]  bank_a_address,
  output logic [31:0] bank_a_data_even,
  output logic [31:0] bank_a_data_odd,
  output logic        bank_b_select_n,
  output logic [8:0]  bank_b_address,
  output logic [31:0] bank_b_data_even,
  output logic [31:0] bank_b_data_odd,
  output logic        capture_done,
  output logic        capture_abort,
  output logic        capture_error,
  output logic [31:0] residual_sum,
  output logic        residual_sum_load,
  output logic        clock_enable
);

  localparam logic [19:0] MAGNITUDE_MAX = 20'h7FFFF;

  // window control
  logic [2:0]  start_q;
  logic        window_active_q;
  logic [8:0]  window_index_q;
  logic        window_bank_q;
  logic [15:0] gain_q;
  logic [15:0] offset_q;
  logic        in_window;
  logic [8:0]  pair_index;
  logic        pair_ok;
  logic        done_q;
  logic        abort_q;
  logic        error_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      start_q <= '0;
      window_bank_q <= 1'b0;
      gain_q <= 16'h8000;
      offset_q <= '0;
    end else begin
      start_q <= {start_q[1:0], capture_start};
      if (capture_start) begin
        window_bank_q <= capture_bank;
        gain_q <= gain;
        offset_q <= offset;
      end
    end
  end

  assign in_window = start_q[2] || window_active_q;
  assign pair_index = start_q[2] ? 9'd0 : window_index_q;
  assign pair_ok = word_valid && word_obs_valid && pair_early_valid && pair_late_valid;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      window_active_q <= 1'b0;
      window_index_q <= '0;
      done_q <= 1'b0;
      abort_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      done_q <= 1'b0;
      abort_q <= 1'b0;
      error_q <= 1'b0;
      if (in_window) begin
        if (!cal_enable || !pair_ok) begin
          window_active_q <= 1'b0;
          abort_q <= 1'b1;
          error_q <= cal_enable;
        end else if (pair_index == 9'd511) begin
          window_active_q <= 1'b0;
          done_q <= 1'b1;
        end else begin
          window_active_q <= 1'b1;
          window_index_q <= pair_index + 9'd1;
        end
      end
    end
  end

  // stage 1: partial products, one per nibble of the gain
  logic               stage1_valid_q;
  logic               stage1_first_q;
  logic               stage1_last_q;
  logic               stage1_bank_q;
  logic [8:0]         stage1_index_q;
  logic signed [18:0] product_q [2][4];
  logic signed [20:0] base_q [2];
  logic [11:0]        codes_stage1_q [2];
  logic [19:0]        instant [2];
  logic [11:0]        sample [2];
  logic signed [13:0] reference_signed [2];

  assign instant[0] = pair_early;
  assign instant[1] = pair_late;
  assign sample[0] = word_data[11:0];
  assign sample[1] = word_data[23:12];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      reference_signed[i] = {~instant[i][13], instant[i][12:0]};
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage1_valid_q <= 1'b0;
      stage1_first_q <= 1'b0;
      stage1_last_q <= 1'b0;
      stage1_bank_q <= 1'b0;
      stage1_index_q <= '0;
    end else begin
      stage1_valid_q <= in_window && cal_enable && pair_ok;
      stage1_first_q <= pair_index == 9'd0;
      stage1_last_q <= pair_index == 9'd511;
      stage1_bank_q <= window_bank_q;
      stage1_index_q <= pair_index;
    end
  end

  always_ff @(posedge clock) begin
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 4; j++) begin
        product_q[i][j] <= reference_signed[i] * $signed({1'b0, gain_q[4*j +: 4]});
      end
      base_q[i] <= 21'(signed'({sample[i], 8'd0})) - 21'(signed'(offset_q));
      codes_stage1_q[i] <= {instant[i][19:14], instant[i][13:8]};
    end
  end

  // stage 2: final product add of the four nibble products
  logic               stage2_valid_q;
  logic               stage2_first_q;
  logic               stage2_last_q;
  logic               stage2_bank_q;
  logic [8:0]         stage2_index_q;
  logic signed [21:0] term_q [2];
  logic signed [20:0] base_stage2_q [2];
  logic [11:0]        codes_stage2_q [2];
  logic signed [30:0] product [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      product[i] = 31'(product_q[i][0]) + (31'(product_q[i][1]) <<< 4) + (31'(product_q[i][2]) <<< 8) + (31'(product_q[i][3]) <<< 12);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage2_valid_q <= 1'b0;
      stage2_first_q <= 1'b0;
      stage2_last_q <= 1'b0;
      stage2_bank_q <= 1'b0;
      stage2_index_q <= '0;
    end else begin
      stage2_valid_q <= stage1_valid_q;
      stage2_first_q <= stage1_first_q;
      stage2_last_q <= stage1_last_q;
      stage2_bank_q <= stage1_bank_q;
      stage2_index_q <= stage1_index_q;
    end
  end

  always_ff @(posedge clock) begin
    for (int i = 0; i < 2; i++) begin
      term_q[i] <= product[i][30:9];
      base_stage2_q[i] <= base_q[i];
      codes_stage2_q[i] <= codes_stage1_q[i];
    end
  end

  // stage 3: offset and saturation
  logic               stage3_valid_q;
  logic               stage3_first_q;
  logic               stage3_last_q;
  logic               stage3_bank_q;
  logic [8:0]         stage3_index_q;
  logic [31:0]        word_stage3_q [2];
  logic signed [22:0] full [2];
  logic [19:0]        residual [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      full[i] = 23'(base_stage2_q[i]) - 23'(term_q[i]);
      if (full[i] > 23'sd524287) begin
        residual[i] = 20'h7FFFF;
      end else if (full[i] < -23'sd524288) begin
        residual[i] = 20'h80000;
      end else begin
        residual[i] = full[i][19:0];
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage3_valid_q <= 1'b0;
      stage3_first_q <= 1'b0;
      stage3_last_q <= 1'b0;
      stage3_bank_q <= 1'b0;
      stage3_index_q <= '0;
    end else begin
      stage3_valid_q <= stage2_valid_q;
      stage3_first_q <= stage2_first_q;
      stage3_last_q <= stage2_last_q;
      stage3_bank_q <= stage2_bank_q;
      stage3_index_q <= stage2_index_q;
    end
  end

  always_ff @(posedge clock) begin
    for (int i = 0; i < 2; i++) begin
      word_stage3_q[i] <= {codes_stage2_q[i], residual[i]};
    end
  end

  // bank writes, bank b one register further up the channel
  logic        bank_a_select_n_q;
  logic [8:0]  bank_a_address_q;
  logic [31:0] bank_a_data_even_q;
  logic [31:0] bank_a_data_odd_q;
  logic        bank_b_stage_valid_q;
  logic [8:0]  bank_b_stage_address_q;
  logic [31:0] bank_b_stage_even_q;
  logic [31:0] bank_b_stage_odd_q;
  logic        bank_b_select_n_q;
  logic [8:0]  bank_b_address_q;
  logic [31:0] bank_b_data_even_q;
  logic [31:0] bank_b_data_odd_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bank_a_select_n_q <= 1'b1;
      bank_b_stage_valid_q <= 1'b0;
      bank_b_select_n_q <= 1'b1;
    end else begin
      bank_a_select_n_q <= !(stage3_valid_q && !stage3_bank_q);
      bank_b_stage_valid_q <= stage3_valid_q && stage3_bank_q;
      bank_b_select_n_q <= !bank_b_stage_valid_q;
    end
  end

  always_ff @(posedge clock) begin
    bank_a_address_q <= stage3_index_q;
    bank_a_data_even_q <= word_stage3_q[0];
    bank_a_data_odd_q <= word_stage3_q[1];
    bank_b_stage_address_q <= stage3_index_q;
    bank_b_stage_even_q <= word_stage3_q[0];
    bank_b_stage_odd_q <= word_stage3_q[1];
    bank_b_address_q <= bank_b_stage_address_q;
    bank_b_data_even_q <= bank_b_stage_even_q;
    bank_b_data_odd_q <= bank_b_stage_odd_q;
  end

  // residual magnitude sum
  logic        magnitude_valid_q;
  logic        magnitude_first_q;
  logic        magnitude_last_q;
  logic [18:0] magnitude_q [2];
  logic [18:0] magnitude [2];
  logic [31:0] sum_q;
  logic [31:0] sum_next;
  logic [31:0] residual_sum_q;
  logic        residual_sum_load_q;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      if (!word_stage3_q[i][19]) begin
        magnitude[i] = word_stage3_q[i][18:0];
      end else if (word_stage3_q[i][19:0] == 20'h80000) begin
        magnitude[i] = MAGNITUDE_MAX[18:0];
      end else begin
        magnitude[i] = 19'(-word_stage3_q[i][19:0]);
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      magnitude_valid_q <= 1'b0;
      magnitude_first_q <= 1'b0;
      magnitude_last_q <= 1'b0;
    end else begin
      magnitude_valid_q <= stage3_valid_q;
      magnitude_first_q <= stage3_first_q;
      magnitude_last_q <= stage3_last_q;
    end
  end

  always_ff @(posedge clock) begin
    for (int i = 0; i < 2; i++) begin
      magnitude_q[i] <= magnitude[i];
    end
  end

  assign sum_next = (magnitude_first_q ? 32'd0 : sum_q) + 32'(magnitude_q[0]) + 32'(magnitude_q[1]);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sum_q <= '0;
      residual_sum_q <= '0;
      residual_sum_load_q <= 1'b0;
    end else begin
      residual_sum_load_q <= 1'b0;
      if (magnitude_valid_q) begin
        sum_q <= sum_next;
        if (magnitude_last_q) begin
          residual_sum_q <= sum_next;
          residual_sum_load_q <= 1'b1;
        end
      end
    end
  end

  assign bank_a_select_n = bank_a_select_n_q;
  assign bank_a_address = bank_a_address_q;
  assign bank_a_data_even = bank_a_data_even_q;
  assign bank_a_data_odd = bank_a_data_odd_q;
  assign bank_b_select_n = bank_b_select_n_q;
  assign bank_b_address = bank_b_address_q;
  assign bank_b_data_even = bank_b_data_even_q;
  assign bank_b_data_odd = bank_b_data_odd_q;
  assign capture_done = done_q;
  assign capture_abort = abort_q;
  assign capture_error = error_q;
  assign residual_sum = residual_sum_q;
  assign residual_sum_load = residual_sum_load_q;

  // keep the gated clock running until every stage has emptied
  assign clock_enable = capture_start || (start_q != 3'd0) || window_active_q || done_q || abort_q
                        || stage1_valid_q || stage2_valid_q || stage3_valid_q || !bank_a_select_n_q
                        || bank_b_stage_valid_q || !bank_b_select_n_q || magnitude_valid_q || residual_sum_load_q;

endmodule
