// Dual-port 256x32 memory: port 0 reads and writes with byte masks, port 1 reads.
module sdd_sram_256x32 (
  input  logic        clk,
  input  logic        wr_en,          // port 0 write
  input  logic [3:0]  wr_mask,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,          // port 1 read
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data         // valid one cycle after rd_en, launched on the falling edge
);

  logic [31:0] port0_data;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~wr_en),
    .web0   (~wr_en),
    .wmask0 (wr_mask),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (port0_data),
    .clk1   (clk),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (rd_data)
  );

endmodule
