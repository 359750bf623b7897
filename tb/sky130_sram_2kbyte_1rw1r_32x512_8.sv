// Behavioural model of the line-buffer and cost-slice macro for simulation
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

  logic [31:0] memory [512];
  logic        select0;
  logic        write0;
  logic [3:0]  mask0;
  logic [8:0]  address0;
  logic [31:0] data0;
  logic        select1;
  logic [8:0]  address1;

  // inputs registered on the rising edge; read data is undefined until the falling edge
  always @(clk0)
    if (clk0) begin
      select0 <= !csb0;
      write0 <= !web0;
      mask0 <= wmask0;
      address0 <= addr0;
      data0 <= din0;
      dout0 <= 'x;
    end else begin
      if (select0 && write0)
        for (int b = 0; b < 4; b++)
          if (mask0[b])
            memory[address0][8 * b +: 8] <= data0[8 * b +: 8];
      if (select0 && !write0)
        dout0 <= memory[address0];
    end

  // a read on port 1 of the word that port 0 writes in the same cycle returns unknown data
  always @(clk1)
    if (clk1) begin
      select1 <= !csb1;
      address1 <= addr1;
      dout1 <= 'x;
    end else if (select1)
      dout1 <= (select0 && write0 && address0 == address1) ? 'x : memory[address1];

endmodule
