// Line buffer of two views, address {row parity bank, view bit, word}
module epi_linebuf (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        even_request,
  input  logic [7:0]  even_address,
  input  logic        odd_request,
  input  logic [7:0]  odd_address,
  output logic [31:0] read_data
);

  logic [8:0] read_address;

  // The even and odd windows read in alternate cycles, so at most one request is present.
  assign read_address = odd_request ? {odd_address[7], 1'b1, odd_address[6:0]}
                                    : {even_address[7], 1'b0, even_address[6:0]};

  epi_sram_512x32 u_sram (
    .clk              (clk),
    .port0_enable     (write_enable),
    .port0_write      (write_enable),
    .port0_mask       (4'hf),
    .port0_address    (write_address),
    .port0_write_data (write_data),
    .port0_read_data  (),
    .port1_enable     (even_request | odd_request),
    .port1_address    (read_address),
    .port1_read_data  (read_data)
  );

endmodule
