// Single-port 256x48 memory on a pair of sky130 OpenRAM 32x256 macros.
module mem_256x48 (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [47:0] wdata,
  output logic [47:0] rdata
);

  logic [31:0] low_dout;
  logic [31:0] high_dout;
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
    .dout0  (low_dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  (unused_low)
  );

  // HIGH MACRO, BITS 47:32
  // Only the two low byte lanes are written, so bits 31:16 of this macro stay unused.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_high (
    .clk0   (clk),
    .csb0   (~en),
    .web0   (~we),
    .wmask0 (4'b0011),
    .addr0  (addr),
    .din0   ({16'd0, wdata[47:32]}),
    .dout0  (high_dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  (unused_high)
  );

  assign rdata = {high_dout[15:0], low_dout};

endmodule
