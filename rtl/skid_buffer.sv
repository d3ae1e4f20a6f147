// Two-entry output buffer whose upstream ready is a flop.
module skid_buffer #(
  parameter int WIDTH = 65
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic             busy
);

  localparam int SLICES = 4;
  localparam int SLICE  = (WIDTH + SLICES - 1) / SLICES;

  logic             skid_valid;
  logic [SLICES-1:0] skid_select;     // copies of skid_valid, one for each slice of the word
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             out_free;
  logic             held_valid;      // copy of out_valid for the logic here, so out_valid drives only the port

  assign in_fire  = in_valid & ~skid_valid;
  assign out_free = out_ready | ~held_valid;
  assign busy     = held_valid | skid_valid;

  // OUTPUT ENTRY
  // out_ready selects load or hold on every flop of the entry rather than enabling a clock gate.
  // A gate's clock arrives about 3 ns ahead of the flops' clock, from which the port budget counts,
  // so its enable check left no time for the wire from the east edge.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_valid  <= 1'b0;
      held_valid <= 1'b0;
      out_data   <= '0;
    end else if (out_free) begin
      out_valid  <= skid_valid | in_fire;
      held_valid <= skid_valid | in_fire;
      for (int index = 0; index < WIDTH; index++) begin
        out_data[index] <= skid_select[index / SLICE] ? skid_data[index] : in_data[index];
      end
    end
  end

  // SKID ENTRY
  // The entry follows the input while it is empty, so its load enable does not wait for out_ready.
  // in_ready is a separate copy of the empty flag, placed with the logic upstream.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      skid_valid  <= 1'b0;
      skid_select <= '0;
      in_ready    <= 1'b1;
    end else if (out_free) begin
      skid_valid  <= 1'b0;
      skid_select <= '0;
      in_ready    <= 1'b1;
    end else if (in_fire) begin
      skid_valid  <= 1'b1;
      skid_select <= '1;
      in_ready    <= 1'b0;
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
