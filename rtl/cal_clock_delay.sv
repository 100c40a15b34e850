module cal_clock_delay #(
  parameter int STAGES = 2
) (
  input  logic clock_in,
  output logic clock_out
);

  logic [STAGES:0] chain;

  assign chain[0] = clock_in;

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    sky130_fd_sc_hd__clkdlybuf4s50_2 u_stage (
      .A (chain[i]),
      .X (chain[i+1])
    );
  end

  assign clock_out = chain[STAGES];

endmodule
