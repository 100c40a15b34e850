module cal_ref_delay (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        ref_valid,
  input  logic [39:0] ref_data,
  input  logic [8:0]  delay,
  output logic [19:0] pair_early,
  output logic [19:0] pair_late,
  output logic        pair_early_valid,
  output logic        pair_late_valid,
  output logic        primed
);

  logic        ref_valid_q;
  logic [39:0] ref_data_q;
  logic        write_select_n_q;
  logic [7:0]  write_address_q;
  logic        read_select_n_q;
  logic [7:0]  read_even_address_q;
  logic [7:0]  read_odd_address_q;
  logic [8:0]  delay_q;
  logic [7:0]  even_words;
  logic [7:0]  odd_words;
  logic [2:0]  swap_q;
  logic        primed_q;
  logic [31:0] even_read_data;
  logic [31:0] odd_read_data;
  logic [20:0] early_q;
  logic [20:0] late_q;

  // input and write side
  always_ff @(posedge clock) begin
    ref_data_q <= ref_data;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ref_valid_q <= 1'b0;
      write_select_n_q <= 1'b1;
      write_address_q <= 8'hFF;
      primed_q <= 1'b0;
    end else begin
      ref_valid_q <= ref_valid;
      write_select_n_q <= 1'b0;
      write_address_q <= write_address_q + 8'd1;
      if (write_address_q == 8'hFE) begin
        primed_q <= 1'b1;
      end
    end
  end

  // read side: floor and ceiling of half the delay, in words
  assign even_words = delay_q[8:1];
  assign odd_words = delay_q[8:1] + {7'd0, delay_q[0]};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      delay_q <= 9'd4;
      read_select_n_q <= 1'b1;
      read_even_address_q <= '0;
      read_odd_address_q <= '0;
      swap_q <= '0;
    end else begin
      delay_q <= delay;
      read_select_n_q <= 1'b0;
      read_even_address_q <= write_address_q + 8'd2 - even_words;
      read_odd_address_q <= write_address_q + 8'd2 - odd_words;
      swap_q <= {swap_q[1:0], delay_q[0]};
    end
  end

  cal_sram_256x32 u_ref_even (
    .clock          (clock),
    .write_select_n (write_select_n_q),
    .write_enable_n (1'b0),
    .write_mask     (4'hF),
    .write_address  (write_address_q),
    .write_data     ({11'd0, ref_valid_q, ref_data_q[19:0]}),
    .read_select_n  (read_select_n_q),
    .read_address   (read_even_address_q),
    .read_data      (even_read_data)
  );

  cal_sram_256x32 u_ref_odd (
    .clock          (clock),
    .write_select_n (write_select_n_q),
    .write_enable_n (1'b0),
    .write_mask     (4'hF),
    .write_address  (write_address_q),
    .write_data     ({11'd0, ref_valid_q, ref_data_q[39:20]}),
    .read_select_n  (read_select_n_q),
    .read_address   (read_odd_address_q),
    .read_data      (odd_read_data)
  );

  // an odd delay pairs across a word boundary
  always_ff @(posedge clock) begin
    if (swap_q[2]) begin
      early_q <= odd_read_data[20:0];
      late_q <= even_read_data[20:0];
    end else begin
      early_q <= even_read_data[20:0];
      late_q <= odd_read_data[20:0];
    end
  end

  assign pair_early = early_q[19:0];
  assign pair_late = late_q[19:0];
  assign pair_early_valid = early_q[20];
  assign pair_late_valid = late_q[20];
  assign primed = primed_q;

  property no_read_of_written_word;
    @(posedge clock) disable iff (!reset_n)
      !write_select_n_q && !read_select_n_q |-> read_even_address_q != write_address_q && read_odd_address_q != write_address_q;
  endproperty

  assert property (no_read_of_written_word);

endmodule
