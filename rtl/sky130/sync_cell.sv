// Two-flop synchronizer built from sky130 reset flops.
module sync_cell (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first;

  sky130_fd_sc_hd__dfrtp_1 u_first (
    .CLK     (clk),
    .RESET_B (rst_n),
    .D       (d),
    .Q       (first)
  );

  sky130_fd_sc_hd__dfrtp_1 u_second (
    .CLK     (clk),
    .RESET_B (rst_n),
    .D       (first),
    .Q       (q)
  );

endmodule
