// Chip-fraction accumulator that steps the C/A generator on each carry.
module code_nco (
  input  logic        clk_core,            // sample clock of the channel
  input  logic        rst_core_n,

  input  logic        marker,
  input  logic        start,
  input  logic [31:0] code_frequency,
  input  logic [27:0] code_init,
  output logic        chip
);

  logic [31:0] fraction;
  logic [31:0] frequency;

  logic [31:0] fraction_now;
  logic [31:0] step;
  logic [32:0] sum;

  assign fraction_now = start ? '0 : fraction;
  assign step = marker ? code_frequency : frequency;
  assign sum = {1'b0, fraction_now} + {1'b0, step};

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fraction <= '0;
      frequency <= '0;
    end else begin
      fraction <= sum[31:0];
      frequency <= step;
    end
  end

  ca_generator u_generator (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .start      (start),
    .advance    (sum[32]),
    .code_init  (code_init),
    .chip       (chip)
  );

endmodule
