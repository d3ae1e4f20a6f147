// New delays from the clamped steps, kept inside the table and apart.
module delay_update (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic [15:0]        delay1,
  input  logic [15:0]        delay2,
  input  logic signed [16:0] step1,
  input  logic signed [16:0] step2,
  input  logic [15:0]        min_sep,
  input  logic [15:0]        conv_step,
  output logic [15:0]        new_delay1,
  output logic [15:0]        new_delay2,
  output logic               converged,
  output logic               done,
  output logic               busy
);

  localparam logic signed [18:0] DelayMax = 19'sh7FFF;

  function automatic logic signed [18:0] clamp_delay(input logic signed [18:0] x);
    if (x < 19'sd0) begin
      return 19'sd0;
    end else if (x > DelayMax) begin
      return DelayMax;
    end
    return x;
  endfunction

  function automatic logic [16:0] size(input logic signed [16:0] x);
    return x[16] ? 17'(-x) : 17'(x);
  endfunction

  // STEP
  logic signed [18:0] moved1;
  logic signed [18:0] moved2;
  logic               separating;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      moved1 <= '0;
      moved2 <= '0;
      converged <= 1'b0;
      separating <= 1'b0;
    end else begin
      separating <= start;
      if (start) begin
        moved1 <= clamp_delay(19'($signed({1'b0, delay1})) + 19'(step1));
        moved2 <= clamp_delay(19'($signed({1'b0, delay2})) + 19'(step2));
        converged <= (size(step1) <= {1'b0, conv_step}) && (size(step2) <= {1'b0, conv_step});
      end
    end
  end

  // SEPARATION
  logic signed [18:0] up;
  logic signed [18:0] down;
  logic               above;
  logic               close;
  logic               choosing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up <= '0;
      down <= '0;
      above <= 1'b0;
      choosing <= 1'b0;
    end else begin
      choosing <= separating;
      if (separating) begin
        up <= moved1 + 19'(min_sep);
        down <= moved1 - 19'(min_sep);
        above <= moved2 >= moved1;
      end
    end
  end

  logic signed [18:0] separated;

  // Closer than MIN_SEP means strictly between the main delay minus and plus MIN_SEP.
  assign close = (moved2 < up) && (moved2 > down);
  assign busy = separating || choosing || done;

  always_comb begin
    separated = moved2;
    if (close) begin
      if (above) begin
        separated = (up <= DelayMax) ? up : ((down >= 19'sd0) ? down : DelayMax);
      end else begin
        separated = (down >= 19'sd0) ? down : ((up <= DelayMax) ? up : 19'sd0);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_delay1 <= '0;
      new_delay2 <= '0;
      done <= 1'b0;
    end else begin
      done <= choosing;
      if (choosing) begin
        new_delay1 <= 16'(moved1);
        new_delay2 <= 16'(separated);
      end
    end
  end

endmodule
