`timescale 1ns / 1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  localparam int WORDS = 512;

  logic [31:0] memory [WORDS];

  logic        select0_q;
  logic        write0_q;
  logic [3:0]  mask0_q;
  logic [8:0]  address0_q;
  logic [31:0] data0_q;
  logic        select1_q;
  logic [8:0]  address1_q;

  // inputs taken at the rising edge
  always @(posedge clk0) begin
    select0_q <= !csb0;
    write0_q <= !web0;
    mask0_q <= wmask0;
    address0_q <= addr0;
    data0_q <= din0;
  end

  always @(posedge clk1) begin
    select1_q <= !csb1;
    address1_q <= addr1;
  end

  // write and port 0 read in the low phase
  always @(negedge clk0) begin
    if (select0_q && write0_q) begin
      for (int b = 0; b < 4; b++) begin
        if (mask0_q[b]) begin
          memory[address0_q][8*b +: 8] <= data0_q[8*b +: 8];
        end
      end
    end
    if (select0_q && !write0_q) begin
      dout0 <= #1 memory[address0_q];
    end
  end

  // a read of the word being written is undefined
  always @(negedge clk1) begin
    if (select1_q) begin
      if (select0_q && write0_q && address0_q == address1_q) begin
        dout1 <= #1 'x;
      end else begin
        dout1 <= #1 memory[address1_q];
      end
    end
  end

endmodule
