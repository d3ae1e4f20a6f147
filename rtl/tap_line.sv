// Shift register of past chips from which the twelve correlator taps are taken.
module tap_line (
  input  logic        clk_core,            // sample clock of the channel
  input  logic        rst_core_n,

  input  logic        start,
  input  logic        chip,
  output logic [11:0] taps                 // tap k is the chip of 8k samples earlier
);

  localparam int LENGTH = 89;

  logic [LENGTH-1:0] line;

  // The line is cleared at the start marker, and a cleared chip counts as +1.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      line <= '0;
    end else if (start) begin
      line <= {{(LENGTH-1){1'b0}}, chip};
    end else begin
      line <= {line[LENGTH-2:0], chip};
    end
  end

  for (genvar index = 0; index < 12; index++) begin : gen_tap
    assign taps[index] = line[8*index];
  end

endmodule
