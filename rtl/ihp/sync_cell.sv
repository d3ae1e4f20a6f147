// Two-flop synchronizer built from IHP SG13G2 reset flops.
module sync_cell (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first;

  sg13g2_dfrbpq_1 u_first (
    .CLK     (clk),
    .RESET_B (rst_n),
    .D       (d),
    .Q       (first)
  );

  sg13g2_dfrbpq_1 u_second (
    .CLK     (clk),
    .RESET_B (rst_n),
    .D       (first),
    .Q       (q)
  );

endmodule
