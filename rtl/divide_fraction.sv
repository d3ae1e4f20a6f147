// Four radix-4 divider lanes on one shared divisor, each giving a saturated signed 16-bit fraction.
module divide_fraction (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load,
  input  logic [29:0]        divisor,
  input  logic [30:0]        magnitude [4],
  input  logic               negative [4],
  output logic signed [15:0] quotient [4]
);

  // SHARED DIVISOR
  logic [29:0] divisor_1x;
  logic [31:0] divisor_3x;
  logic [3:0]  count;
  logic        first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor_1x <= '0;
      divisor_3x <= '0;
      count <= '0;
      first <= 1'b0;
    end else if (load) begin
      divisor_1x <= divisor;
      count <= 4'd8;
      first <= 1'b1;
    end else if (first) begin
      divisor_3x <= {2'b00, divisor_1x} + {1'b0, divisor_1x, 1'b0};
      count <= count - 4'd1;
      first <= 1'b0;
    end else if (count != 4'd0) begin
      count <= count - 4'd1;
    end
  end

  // LANES
  // A divisor is below 2^30 in every use, so after the first cycle the remainder fits 30 bits and the compares
  // need 32 bits. The lane register holds the shifted remainder (2N after the load, 4r after each digit), so the
  // same compares give the first quotient bit, and 2N >= 2D in that cycle is the saturation test.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [31:1] shifted_held;     // bit 0 is always zero
    logic [31:0] shifted;
    logic [14:0] bits;
    logic        saturated;
    logic        negative_held;

    // QUOTIENT DIGIT
    logic [32:0] minus_1x;
    logic [32:0] minus_2x;
    logic [32:0] minus_3x;
    logic [1:0]  digit;
    logic [29:0] remainder_next;

    assign shifted = {shifted_held, 1'b0};
    assign minus_1x = {1'b0, shifted} - {3'b000, divisor_1x};
    assign minus_2x = {1'b0, shifted} - {2'b00, divisor_1x, 1'b0};
    assign minus_3x = {1'b0, shifted} - {1'b0, divisor_3x};

    always_comb begin
      if (!minus_2x[32]) begin
        digit = minus_3x[32] ? 2'd2 : 2'd3;
        remainder_next = minus_3x[32] ? minus_2x[29:0] : minus_3x[29:0];
      end else begin
        digit = minus_1x[32] ? 2'd0 : 2'd1;
        remainder_next = minus_1x[32] ? shifted[29:0] : minus_1x[29:0];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shifted_held <= '0;
        bits <= '0;
        saturated <= 1'b0;
        negative_held <= 1'b0;
      end else if (load) begin
        shifted_held <= magnitude[lane];
        bits <= '0;
        negative_held <= negative[lane];
      end else if (count != 4'd0) begin
        shifted_held <= {remainder_next, 1'b0};
        bits <= {bits[12:0], digit};
        if (first) begin
          saturated <= !minus_2x[32];
        end
      end
    end

    // RESULT
    logic [14:0] magnitude_out;

    assign magnitude_out = saturated ? 15'h7FFF : bits;
    assign quotient[lane] = negative_held ? -$signed({1'b0, magnitude_out}) : $signed({1'b0, magnitude_out});
  end

endmodule
