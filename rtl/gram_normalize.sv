// Sequence that shifts the Gram sums and right-hand sides down to 16 bits in place.
module gram_normalize (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [35:0] g11_sum,
  input  logic signed [35:0] g22_sum,
  input  logic signed [35:0] g12_sum,
  output logic               normalize_shift,
  output logic               side_shift,
  output logic               side_limit,
  output logic               done,
  output logic               busy
);

  typedef enum logic [1:0] {
    Idle,
    Scale,
    Limit
  } state_t;

  state_t state;
  logic   wide;

  // One common shift a cycle while any Gram entry needs more than 16 bits, then one more for the right-hand sides
  assign wide = (g11_sum[35:15] | g22_sum[35:15] | (g12_sum[35:15] ^ {21{g12_sum[35]}})) != '0;
  assign normalize_shift = (state == Scale) && wide;
  assign side_shift = (state == Scale) && !wide;
  assign side_limit = (state == Limit);
  assign busy = (state != Idle) || done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= Idle;
      done <= 1'b0;
    end else begin
      done <= side_limit;
      case (state)
        Idle: begin
          if (start) begin
            state <= Scale;
          end
        end

        Scale: begin
          if (!wide) begin
            state <= Limit;
          end
        end

        default: begin
          state <= Idle;
        end
      endcase
    end
  end

endmodule
