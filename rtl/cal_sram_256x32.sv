module cal_sram_256x32 (
  input  logic        clock,
  input  logic        write_select_n,
  input  logic        write_enable_n,
  input  logic [3:0]  write_mask,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_select_n,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] macro_read_data;
  logic [31:0] unused_write_port_data;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clock),
    .csb0   (write_select_n),
    .web0   (write_enable_n),
    .wmask0 (write_mask),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (unused_write_port_data),
    .clk1   (clock),
    .csb1   (read_select_n),
    .addr1  (read_address),
    .dout1  (macro_read_data)
  );

  // read data arrives after the falling edge
  always_ff @(posedge clock) begin
    read_data <= macro_read_data;
  end

endmodule
