// C/A code generator with the G1 and G2 shift registers and a PRN tap pair.
module ca_generator (
  input  logic        clk_core,            // sample clock of the channel
  input  logic        rst_core_n,

  input  logic        start,
  input  logic        advance,
  input  logic [27:0] code_init,
  output logic        chip                 // chip of the current sample, 1 means -1
);

  // Stage n of a register is bit n-1, as in CODE_INIT.
  logic [9:0] g1;
  logic [9:0] g2;
  logic [3:0] tap_first;
  logic [3:0] tap_second;

  // STATE OF THIS SAMPLE
  logic [9:0] g1_now;
  logic [9:0] g2_now;
  logic [3:0] tap_first_now;
  logic [3:0] tap_second_now;

  assign g1_now = start ? code_init[9:0] : g1;
  assign g2_now = start ? code_init[19:10] : g2;
  assign tap_first_now = start ? code_init[23:20] : tap_first;
  assign tap_second_now = start ? code_init[27:24] : tap_second;

  // Tap values outside 1 to 10 read as zero.
  logic [15:0] g2_stages;

  assign g2_stages = {5'd0, g2_now, 1'b0};
  assign chip = g1_now[9] ^ g2_stages[tap_first_now] ^ g2_stages[tap_second_now];

  // NEXT STATE
  logic g1_feedback;
  logic g2_feedback;

  assign g1_feedback = g1_now[2] ^ g1_now[9];
  assign g2_feedback = g2_now[1] ^ g2_now[2] ^ g2_now[5] ^ g2_now[7] ^ g2_now[8] ^ g2_now[9];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      g1 <= '0;
      g2 <= '0;
      tap_first <= '0;
      tap_second <= '0;
    end else begin
      g1 <= advance ? {g1_now[8:0], g1_feedback} : g1_now;
      g2 <= advance ? {g2_now[8:0], g2_feedback} : g2_now;
      tap_first <= tap_first_now;
      tap_second <= tap_second_now;
    end
  end

endmodule
