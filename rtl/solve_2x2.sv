// Guarded 2x2 solve for the two complex amplitudes on a fixed 17-cycle schedule.
module solve_2x2 (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic [15:0]        det_floor,
  input  logic [15:0]        amp_floor,
  input  logic signed [15:0] g11,
  input  logic signed [15:0] g22,
  input  logic signed [15:0] g12,
  input  logic signed [15:0] b1i,
  input  logic signed [15:0] b1q,
  input  logic signed [15:0] b2i,
  input  logic signed [15:0] b2q,

  // MULTIPLIER POOL
  output logic signed [16:0] operand_a [3],
  output logic signed [16:0] operand_b [3],
  input  logic signed [33:0] product [3],

  // DIVIDERS
  output logic               divide_load,
  output logic [29:0]        divide_divisor,
  output logic [30:0]        divide_magnitude [4],
  output logic               divide_negative [4],
  input  logic signed [15:0] quotient [4],

  // AMPLITUDES
  output logic signed [15:0] amp1_i,
  output logic signed [15:0] amp1_q,
  output logic signed [15:0] amp2_i,
  output logic signed [15:0] amp2_q,
  output logic               main_only,
  output logic               zero_divisor,
  output logic               done,
  output logic               busy
);

  logic [4:0] count;
  logic [4:0] cycle;

  // SCHEDULE COUNTER
  assign cycle = start ? 5'd0 : count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (start) begin
      count <= 5'd1;
    end else if (count == 5'd16) begin
      count <= '0;
    end else if (count != 5'd0) begin
      count <= count + 5'd1;
    end
  end

  logic active;

  assign active = start || (count != 5'd0);
  assign busy = active || done;

  // PRODUCTS
  logic signed [31:0] det;
  logic signed [31:0] n1i;
  logic signed [31:0] n1q;
  logic signed [31:0] n2i;
  logic signed [31:0] n2q;
  logic signed [31:0] held;      // first product of a numerator that arrives a cycle early

  always_comb begin
    for (int unit = 0; unit < 3; unit++) begin
      operand_a[unit] = '0;
      operand_b[unit] = '0;
    end
    if (active) begin
      case (cycle)
        5'd0: begin
          operand_a[0] = 17'(g11);
          operand_b[0] = 17'(g22);
          operand_a[1] = 17'(g12);
          operand_b[1] = 17'(g12);
          operand_a[2] = 17'(g11);
          operand_b[2] = 17'(b2i);
        end
        5'd1: begin
          operand_a[0] = 17'(g11);
          operand_b[0] = 17'(b2q);
          operand_a[1] = 17'(g12);
          operand_b[1] = 17'(b1q);
          operand_a[2] = 17'(g12);
          operand_b[2] = 17'(b1i);
        end
        5'd2: begin
          operand_a[0] = {1'b0, det_floor};
          operand_b[0] = {3'b000, product[0][29:16]};
          operand_a[1] = 17'(g22);
          operand_b[1] = 17'(b1i);
          operand_a[2] = 17'(g12);
          operand_b[2] = 17'(b2i);
        end
        5'd3: begin
          operand_a[0] = {1'b0, amp_floor};
          operand_b[0] = {2'b00, det[29:15]};
          operand_a[1] = {1'b0, amp_floor};
          operand_b[1] = {2'b00, det[14:0]};
          operand_a[2] = 17'(g22);
          operand_b[2] = 17'(b1q);
        end
        5'd4: begin
          operand_a[2] = 17'(g12);
          operand_b[2] = 17'(b2q);
        end
        default: begin
        end
      endcase
    end
  end

  // NUMERATORS AND GUARDS
  logic        n1i_negative;
  logic        n2i_negative;
  logic        n2q_negative;
  logic [32:0] magnitude;
  logic [31:0] floor_product;    // AMP_FLOOR * det / 2^15
  logic        det_low;
  logic        amp_low;

  // Each numerator register is replaced by its magnitude once its sign is kept.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det <= '0;
      n1i <= '0;
      n1q <= '0;
      n2i <= '0;
      n2q <= '0;
      held <= '0;
      n1i_negative <= 1'b0;
      n2i_negative <= 1'b0;
      n2q_negative <= 1'b0;
      magnitude <= '0;
      floor_product <= '0;
      det_low <= 1'b0;
      amp_low <= 1'b0;
    end else if (active) begin
      case (cycle)
        5'd2: begin
          det <= 32'(product[0] - product[1]);
          held <= 32'(product[2]);
        end
        5'd3: begin
          n2q <= 32'(product[0] - product[1]);
          n2i <= held - 32'(product[2]);
        end
        5'd4: begin
          det_low <= 34'(det) <= product[0];
          n1i <= 32'(product[1] - product[2]);
          n2i <= n2i[31] ? -n2i : n2i;
          n2q <= n2q[31] ? -n2q : n2q;
          n2i_negative <= n2i[31];
          n2q_negative <= n2q[31];
        end
        5'd5: begin
          if (n2i > n2q) begin
            magnitude <= 33'(n2i) + 33'(n2q >>> 1);
          end else begin
            magnitude <= 33'(n2q) + 33'(n2i >>> 1);
          end
          n1i <= n1i[31] ? -n1i : n1i;
          n1i_negative <= n1i[31];
          floor_product <= product[0][31:0] + 32'(product[1][30:15]);
          held <= 32'(product[2]);
        end
        5'd6: begin
          n1q <= held - 32'(product[2]);
          amp_low <= !det_low && (magnitude < {1'b0, floor_product});
        end
        default: begin
        end
      endcase
    end
  end

  // DIVIDER OPERANDS
  // In a main-peak solve the lanes of the secondary peak also divide by g11, and their quotients are dropped.
  logic single;

  assign single = det_low || amp_low;
  assign divide_load = active && (cycle == 5'd7);
  assign divide_divisor = divide_load ? (single ? 30'(g11) : det[29:0]) : '0;

  function automatic logic [30:0] absolute(input logic signed [31:0] x);
    return x[31] ? 31'(-x) : x[30:0];
  endfunction

  always_comb begin
    for (int unit = 0; unit < 4; unit++) begin
      divide_magnitude[unit] = '0;
      divide_negative[unit] = 1'b0;
    end
    if (divide_load) begin
      if (single) begin
        divide_magnitude[0] = absolute(32'(b1i));
        divide_negative[0] = b1i[15];
        divide_magnitude[1] = absolute(32'(b1q));
        divide_negative[1] = b1q[15];
      end else begin
        divide_magnitude[0] = n1i[30:0];
        divide_negative[0] = n1i_negative;
        divide_magnitude[1] = absolute(n1q);
        divide_negative[1] = n1q[31];
      end
      divide_magnitude[2] = n2i[30:0];
      divide_negative[2] = n2i_negative;
      divide_magnitude[3] = n2q[30:0];
      divide_negative[3] = n2q_negative;
    end
  end

  // RESULT
  logic single_held;
  logic zero_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      single_held <= 1'b0;
      zero_held <= 1'b0;
    end else if (divide_load) begin
      single_held <= single;
      zero_held <= single && (g11 == 16'sd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amp1_i <= '0;
      amp1_q <= '0;
      amp2_i <= '0;
      amp2_q <= '0;
      main_only <= 1'b0;
      zero_divisor <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= active && (cycle == 5'd16);
      if (active && (cycle == 5'd16)) begin
        amp1_i <= quotient[0];
        amp1_q <= quotient[1];
        amp2_i <= single_held ? 16'sd0 : quotient[2];
        amp2_q <= single_held ? 16'sd0 : quotient[3];
        main_only <= single_held;
        zero_divisor <= zero_held;
      end
    end
  end

endmodule
