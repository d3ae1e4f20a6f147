// Reset synchronizer of one clock domain, with a stop stage ahead of the clear.
module reset_control #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              reset_in_n,
  input  logic              test_mode,
  output logic              stop_n,     // readies low, crossings ignored
  output logic [COPIES-1:0] reset_n,    // register reset, one copy for each unit
  output logic [COPIES-1:0] live
);

  logic request_n;

  // The reset enters on D and the cell reset pins are tied off, so that assertion stays on a clock edge.
  sync_cell u_request (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (reset_in_n),
    .q     (request_n)
  );

  // HOLD STAGES
  // Each unit has its own hold stage on the request level, so every copy releases on the same edge
  // and no single flop drives the reset tree of the whole domain.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_hold
    logic hold_n;

    sync_cell u_hold (
      .clk   (clk),
      .rst_n (1'b1),
      .d     (request_n),
      .q     (hold_n)
    );

    assign reset_n[copy] = hold_n | test_mode;
    assign live[copy]    = stop_n & reset_n[copy];
  end

  // TEST MODE BYPASS
  assign stop_n = request_n | test_mode;

endmodule
