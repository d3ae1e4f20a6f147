// Carrier phase accumulator and the mixer that brings each sample to baseband.
module carrier_nco (
  input  logic              clk_core,          // sample clock of the channel
  input  logic              rst_core_n,

  input  logic              marker,
  input  logic              start,
  input  logic signed [3:0] sample_i,
  input  logic signed [3:0] sample_q,
  input  logic [31:0]       carrier_frequency,
  input  logic [31:0]       carrier_init,

  output logic signed [6:0] baseband_i,
  output logic signed [6:0] baseband_q
);

  logic [31:0] phase;
  logic [31:0] frequency;

  // PHASE AND STEP OF THIS SAMPLE
  logic [31:0] phase_now;
  logic [31:0] step;

  assign phase_now = start ? carrier_init : phase;
  assign step = marker ? carrier_frequency : frequency;

  // MIXER
  // Every table entry is 1 or 2 in magnitude, so each product is the sample, possibly
  // doubled, possibly negated. Cosine is doubled in octants 0, 3, 4 and 7, and sine in the others.
  logic [2:0] octant;
  logic       cosine_double;
  logic       cosine_negative;
  logic       sine_negative;

  assign octant = phase_now[31:29];
  assign cosine_double = octant[1] ~^ octant[0];
  assign cosine_negative = octant[2] ^ octant[1];
  assign sine_negative = octant[2];

  function automatic logic signed [6:0] term(input logic signed [3:0] value, input logic double, input logic negative);
    logic signed [6:0] scaled;
    scaled = double ? 7'(value) <<< 1 : 7'(value);
    term = negative ? -scaled : scaled;
  endfunction

  logic signed [6:0] mixed_i;
  logic signed [6:0] mixed_q;

  assign mixed_i = term(sample_i, cosine_double, cosine_negative) + term(sample_q, ~cosine_double, sine_negative);
  assign mixed_q = term(sample_q, cosine_double, cosine_negative) + term(sample_i, ~cosine_double, ~sine_negative);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phase <= '0;
      frequency <= '0;
      baseband_i <= '0;
      baseband_q <= '0;
    end else begin
      phase <= phase_now + step;
      frequency <= step;
      baseband_i <= mixed_i;
      baseband_q <= mixed_q;
    end
  end

endmodule
