// Single-port 256x64 memory on a pair of sky130 OpenRAM 32x256 macros.
module mem_256x64 (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [31:0] unused_low;
  logic [31:0] unused_high;

  // LOW MACRO, BITS 31:0
  sky130_sram_1kbyte_1rw1r_32x256_8 u_low (
    .clk0   (clk),
    .csb0   (~en),
    .web0   (~we),
    .wmask0 (4'b1111),
    .addr0  (addr),
    .din0   (wdata[31:0]),
    .dout0  (rdata[31:0]),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  (unused_low)
  );

  // HIGH MACRO, BITS 63:32
  sky130_sram_1kbyte_1rw1r_32x256_8 u_high (
    .clk0   (clk),
    .csb0   (~en),
    .web0   (~we),
    .wmask0 (4'b1111),
    .addr0  (addr),
    .din0   (wdata[63:32]),
    .dout0  (rdata[63:32]),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  (unused_high)
  );

endmodule
