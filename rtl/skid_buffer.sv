// Two-entry output buffer whose upstream ready is a flop.
module skid_buffer #(
  parameter int WIDTH = 65
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_mode,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic             busy
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             out_free;

  assign in_ready = ~skid_valid;
  assign in_fire  = in_valid & ~skid_valid;
  assign out_free = out_ready | ~out_valid;
  assign busy     = out_valid | skid_valid;

  // OUTPUT ENTRY
  // out_ready arrives late from the east edge, so it enables a clock gate for the output entry
  // instead of a load multiplexer on every bit. The entry may load a stale word while it is empty.
  logic out_clock;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_free),
    .test_enable (test_mode),
    .gclk        (out_clock)
  );

  always_ff @(posedge out_clock or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else begin
      out_valid <= skid_valid | in_fire;
      out_data  <= skid_valid ? skid_data : in_data;
    end
  end

  // SKID ENTRY
  // The entry follows the input while it is empty, so its load enable does not wait for out_ready.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      skid_valid <= 1'b0;
    end else if (out_free) begin
      skid_valid <= 1'b0;
    end else if (in_fire) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      skid_data <= '0;
    end else if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
