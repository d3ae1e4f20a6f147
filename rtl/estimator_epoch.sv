// Collects the dumps of the four partitions into epochs and counts dropped records.
module estimator_epoch #(
  parameter int CHANNELS = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  est_enable,
  input  logic [3:0]            dump_done,
  input  logic [7:0]            dump_slot,
  input  logic [4*CHANNELS-1:0] dump_mask,

  // NEXT EPOCH
  output logic                  next_valid,
  output logic [7:0]            next_slot,
  output logic [4*CHANNELS-1:0] next_mask,
  input  logic                  take,

  // DROPS
  input  logic                  drop,
  input  logic [4*CHANNELS-1:0] drop_mask,
  output logic                  drop_pulse,
  output logic                  busy
);

  localparam int Total = 4 * CHANNELS;

  function automatic logic [5:0] count_ones(input logic [Total-1:0] mask);
    logic [5:0] ones;
    ones = '0;
    for (int index = 0; index < Total; index++) begin
      ones = ones + 6'(mask[index]);
    end
    return ones;
  endfunction

  // PARTITION DUMPS
  logic [3:0]       pending;
  logic [7:0]       pending_slot;
  logic [Total-1:0] pending_mask;
  logic             complete;

  assign complete = &pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      pending_slot <= '0;
      pending_mask <= '0;
    end else begin
      for (int partition = 0; partition < 4; partition++) begin
        if (dump_done[partition]) begin
          pending[partition] <= 1'b1;
          pending_slot[2*partition +: 2] <= dump_slot[2*partition +: 2];
          pending_mask[CHANNELS*partition +: CHANNELS] <= dump_mask[CHANNELS*partition +: CHANNELS];
        end else if (complete) begin
          pending[partition] <= 1'b0;
        end
      end
    end
  end

  // NEXT EPOCH
  logic accept;
  logic replace;

  // Every complete epoch is accepted, with no channels while est_enable is clear, so that it ends
  // the older epoch before its slot is written again.
  assign accept = complete;
  assign replace = accept && next_valid && !take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_slot <= '0;
      next_mask <= '0;
    end else if (accept) begin
      next_valid <= 1'b1;
      next_slot <= pending_slot;
      next_mask <= est_enable ? pending_mask : '0;
    end else if (take) begin
      next_valid <= 1'b0;
    end
  end

  // DROP COUNT
  logic [6:0] backlog;
  logic [6:0] added;

  assign added = 7'(replace ? count_ones(next_mask) : 6'd0) + 7'(drop ? count_ones(drop_mask) : 6'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backlog <= '0;
      drop_pulse <= 1'b0;
    end else begin
      drop_pulse <= backlog != 7'd0;
      backlog <= backlog + added - 7'(backlog != 7'd0);
    end
  end

  assign busy = (pending != 4'd0) || next_valid || (backlog != 7'd0) || drop_pulse;

endmodule
