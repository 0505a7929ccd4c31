// 512 x 32 SRAM, port 0 write, port 1 read
module dlp_sram_512x32 (
  input  logic        clk,
  input  logic        write,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data
);

  // Read data changes after the falling edge, so capture it on the next rising edge
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~write),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_addr),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (~read),
    .addr1  (read_addr),
    .dout1  (read_data)
  );

endmodule
