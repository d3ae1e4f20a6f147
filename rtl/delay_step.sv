// Gauss-Newton step of both delays from the residual correlations, one peak after the other.
module delay_step (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic [15:0]        max_step,
  input  logic               main_only,
  input  logic signed [15:0] amp1_i,
  input  logic signed [15:0] amp1_q,
  input  logic signed [15:0] amp2_i,
  input  logic signed [15:0] amp2_q,
  input  logic signed [35:0] c1i,
  input  logic signed [35:0] c1q,
  input  logic signed [35:0] c2i,
  input  logic signed [35:0] c2q,
  input  logic signed [35:0] h1,
  input  logic signed [35:0] h2,
  output logic [1:0]         peak_shift,      // shift the sums of peak 1 or 2 right by one

  // MULTIPLIER POOL
  output logic signed [16:0] operand_a [3],
  output logic signed [16:0] operand_b [3],
  input  logic signed [33:0] product [3],

  // DIVIDER LANE 0
  output logic               divide_load,
  output logic [30:0]        divide_magnitude,
  output logic               divide_negative,
  output logic [29:0]        divide_divisor,
  input  logic signed [15:0] quotient,

  // STEPS
  output logic signed [16:0] step1,
  output logic signed [16:0] step2,
  output logic               zero_divisor,
  output logic               done,
  output logic               busy
);

  typedef enum logic [3:0] {
    Idle,
    Narrow,
    Correlate,
    Power,
    Numerator,
    Energy,
    Wait,
    Denominator,
    Scale,
    Divide,
    Finish
  } state_t;

  state_t     state;
  logic       second;           // working on the secondary peak
  logic [3:0] count;

  assign busy = (state != Idle) || done;

  // PEAK SELECT
  logic signed [35:0] corr_i;
  logic signed [35:0] corr_q;
  logic signed [35:0] energy;
  logic signed [15:0] amp_i;
  logic signed [15:0] amp_q;
  logic               wide;

  assign corr_i = second ? c2i : c1i;
  assign corr_q = second ? c2q : c1q;
  assign energy = second ? h2 : h1;
  assign amp_i = second ? amp2_i : amp1_i;
  assign amp_q = second ? amp2_q : amp1_q;

  // The sums are shifted in place one bit a cycle until all three fit 16 bits.
  assign wide = ((corr_i[35:15] ^ {21{corr_i[35]}}) | (corr_q[35:15] ^ {21{corr_q[35]}}) | energy[35:15]) != '0;
  assign peak_shift = {(state == Narrow) && wide && second, (state == Narrow) && wide && !second};

  // PRODUCTS
  logic signed [33:0] numerator;
  logic [31:0]        power;

  always_comb begin
    for (int unit = 0; unit < 3; unit++) begin
      operand_a[unit] = '0;
      operand_b[unit] = '0;
    end
    case (state)
      Narrow: begin
        operand_a[0] = 17'(amp_i);
        operand_b[0] = 17'($signed(corr_i[15:0]));
        operand_a[1] = 17'(amp_q);
        operand_b[1] = 17'($signed(corr_q[15:0]));
      end
      Correlate: begin
        operand_a[0] = 17'(amp_i);
        operand_b[0] = 17'(amp_i);
        operand_a[1] = 17'(amp_q);
        operand_b[1] = 17'(amp_q);
      end
      Energy: begin
        operand_a[0] = {1'b0, power[31:16]};
        operand_b[0] = 17'($signed(energy[15:0]));
        operand_a[1] = {1'b0, power[15:0]};
        operand_b[1] = 17'($signed(energy[15:0]));
      end
      default: begin
      end
    endcase
  end

  // SCALE
  // Numerator times 2^7 and the denominator are shifted right together, one bit a cycle, until both fit 30 bits.
  logic [38:0] scaled;
  logic [47:0] den;
  logic        den_zero;
  logic        negative;

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= Idle;
      second <= 1'b0;
      count <= '0;
      numerator <= '0;
      power <= '0;
      negative <= 1'b0;
      scaled <= '0;
      den <= '0;
      den_zero <= 1'b0;
      step1 <= '0;
      step2 <= '0;
      zero_divisor <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        Idle: begin
          if (start) begin
            second <= 1'b0;
            zero_divisor <= 1'b0;
            state <= Narrow;
          end
        end

        Narrow: begin
          if (!wide) begin
            state <= Correlate;
          end
        end

        Correlate: begin
          state <= Power;
        end

        Power: begin
          numerator <= product[0] + product[1];
          state <= Numerator;
        end

        Numerator: begin
          power <= 32'(product[0] + product[1]);
          negative <= numerator[33];
          scaled <= {numerator[33] ? 32'(-numerator) : 32'(numerator), 7'd0};
          state <= Energy;
        end

        Energy: begin
          state <= Wait;
        end

        Wait: begin
          state <= Denominator;
        end

        Denominator: begin
          den <= {32'(product[0][30:0]) + 32'(product[1][30:16]), product[1][15:0]};
          den_zero <= (product[0] == '0) && (product[1] == '0);
          state <= Scale;
        end

        Scale: begin
          if ((scaled[38:30] != '0) || (den[47:30] != '0)) begin
            scaled <= scaled >> 1;
            den <= den >> 1;
          end else begin
            count <= 4'd9;
            state <= Divide;
          end
        end

        Divide: begin
          count <= count - 4'd1;
          if (count == 4'd1) begin
            state <= Finish;
          end
        end

        Finish: begin
          if (!second) begin
            step1 <= clamp(quotient, max_step);
            zero_divisor <= den_zero;
            if (main_only) begin
              step2 <= '0;
              done <= 1'b1;
              state <= Idle;
            end else begin
              second <= 1'b1;
              state <= Narrow;
            end
          end else begin
            step2 <= clamp(quotient, max_step);
            zero_divisor <= zero_divisor || den_zero;
            done <= 1'b1;
            state <= Idle;
          end
        end

        default: begin
          state <= Idle;
        end
      endcase
    end
  end

  // DIVISION
  assign divide_load = (state == Divide) && (count == 4'd9);
  assign divide_magnitude = divide_load ? 31'(scaled[29:0]) : '0;
  assign divide_negative = divide_load && negative;
  assign divide_divisor = divide_load ? den[29:0] : '0;

  // CLAMPED STEPS
  function automatic logic signed [16:0] clamp(input logic signed [15:0] step, input logic [15:0] limit);
    logic [15:0] size;
    size = step[15] ? 16'(-step) : 16'(step);
    if (size > limit) begin
      return step[15] ? -$signed({1'b0, limit}) : $signed({1'b0, limit});
    end
    return 17'(step);
  endfunction

endmodule
