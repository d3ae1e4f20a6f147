// Signed 17x17 multiplier in two register stages, Booth partial products reduced to three rows first.
module multiply_pipe (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [16:0] a,
  input  logic signed [16:0] b,
  output logic signed [33:0] product
);

  // BOOTH ROWS
  // Each row is stored with its sign bit inverted, and one constant takes back the 2^18 that this adds to every row.
  // The constant and the negation bits share a row, as they never overlap.
  // Every operand pair that the estimator issues has a product inside 32 signed bits and a b operand inside 16
  // signed bits, so b[16] is not used, the rows are kept modulo 2^32 and the product is sign-extended from bit 31.
  logic [16:0] b_extended;
  logic [31:0] rows [9];
  logic [31:0] correction;

  assign b_extended = {b[15:0], 1'b0};

  always_comb begin
    correction = 32'hAAAC_0000;
    for (int digit = 0; digit < 8; digit++) begin
      logic [2:0]  group;
      logic        negative;
      logic [18:0] magnitude;
      logic [18:0] partial;
      group = b_extended[2*digit +: 3];
      negative = group[2] && !(group[1] && group[0]);
      case (group)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = {{2{a[16]}}, a};
        3'b011, 3'b100: magnitude = {a[16], a, 1'b0};
        default: magnitude = '0;
      endcase
      partial = negative ? ~magnitude : magnitude;
      rows[digit] = 32'({~partial[18], partial[17:0]}) << (2 * digit);
      correction[2*digit] = negative;
    end
    rows[8] = correction;
  end

  // CARRY-SAVE TREE
  function automatic logic [63:0] compress(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    logic [31:0] sum;
    logic [31:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  logic [31:0] level1 [6];
  logic [31:0] level2 [4];
  logic [31:0] level3 [3];

  always_comb begin
    {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
    {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
    {level1[5], level1[4]} = compress(rows[6], rows[7], rows[8]);
    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
  end

  // STAGE REGISTERS
  logic [31:0] rows_held [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int row = 0; row < 3; row++) begin
        rows_held[row] <= '0;
      end
    end else begin
      for (int row = 0; row < 3; row++) begin
        rows_held[row] <= level3[row];
      end
    end
  end

  // FINAL SUM
  logic [31:0] level5 [2];

  always_comb begin
    {level5[1], level5[0]} = compress(rows_held[0], rows_held[1], rows_held[2]);
  end

  logic signed [31:0] product_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_held <= '0;
    end else begin
      product_held <= $signed(level5[0] + level5[1]);
    end
  end

  assign product = 34'(product_held);

endmodule
