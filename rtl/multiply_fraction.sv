// Unsigned 8-bit delay fraction times a signed 16-bit slope in two register stages.
module multiply_fraction (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [7:0]         fraction,
  input  logic signed [15:0] slope,
  output logic signed [15:0] product      // fraction * slope >> 8
);

  // PARTIAL PRODUCTS
  logic [23:0] rows [8];

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      rows[row] = fraction[row] ? 24'(24'(slope) << row) : 24'd0;
    end
  end

  // CARRY-SAVE TREE
  function automatic logic [47:0] compress(input logic [23:0] x, input logic [23:0] y, input logic [23:0] z);
    logic [23:0] sum;
    logic [23:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  logic [23:0] level1 [6];
  logic [23:0] level2 [4];
  logic [23:0] level3 [3];
  logic [23:0] level4 [2];

  always_comb begin
    {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
    {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
    level1[4] = rows[6];
    level1[5] = rows[7];
    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
  end

  // STAGE REGISTERS
  logic [23:0] rows_held [2];
  logic [23:0] total;

  assign total = rows_held[0] + rows_held[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_held[0] <= '0;
      rows_held[1] <= '0;
      product <= '0;
    end else begin
      rows_held[0] <= level4[0];
      rows_held[1] <= level4[1];
      product <= $signed(total[23:8]);
    end
  end

endmodule
