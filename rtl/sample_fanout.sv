// Two register stages that carry each sample and epoch marker to every channel with equal latency.
module sample_fanout #(
  parameter int CHANNELS = 5
) (
  input  logic                     clk_core,
  input  logic                     rst_core_n,

  // PARTITION PORTS
  input  logic                     sample_valid,
  input  logic [3:0]               sample_i,
  input  logic [3:0]               sample_q,
  input  logic                     sample_epoch,
  input  logic [1:0]               sample_slot,
  input  logic [1:0]               sample_tag,

  // CHANNEL COPIES
  output logic [CHANNELS-1:0]      channel_valid,
  output logic [CHANNELS-1:0][3:0] channel_i,
  output logic [CHANNELS-1:0][3:0] channel_q,
  output logic [CHANNELS-1:0]      channel_epoch,

  // DUMP WRITER COPY
  output logic                     writer_marker,
  output logic [1:0]               writer_slot,   // held from one marker to the next
  output logic [1:0]               writer_tag
);

  logic       input_valid;
  logic [3:0] input_i;
  logic [3:0] input_q;
  logic       input_epoch;
  logic [1:0] input_slot;
  logic [1:0] input_tag;

  // PORT STAGE
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      input_valid <= 1'b0;
      input_i <= '0;
      input_q <= '0;
      input_epoch <= 1'b0;
      input_slot <= '0;
      input_tag <= '0;
    end else begin
      input_valid <= sample_valid;
      input_i <= sample_i;
      input_q <= sample_q;
      input_epoch <= sample_valid & sample_epoch;
      input_slot <= sample_slot;
      input_tag <= sample_tag;
    end
  end

  // CHANNEL STAGE
  // Each channel has its own copy, placed in its own region. The keep attribute stops
  // synthesis from merging the copies, which have the same inputs.
  for (genvar index = 0; index < CHANNELS; index++) begin : gen_copy
    (* keep *)
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        channel_valid[index] <= 1'b0;
        channel_i[index] <= '0;
        channel_q[index] <= '0;
        channel_epoch[index] <= 1'b0;
      end else begin
        channel_valid[index] <= input_valid;
        channel_i[index] <= input_i;
        channel_q[index] <= input_q;
        channel_epoch[index] <= input_epoch;
      end
    end
  end

  // WRITER STAGE
  (* keep *)
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      writer_marker <= 1'b0;
      writer_slot <= '0;
      writer_tag <= '0;
    end else begin
      writer_marker <= input_epoch;
      if (input_epoch) begin
        writer_slot <= input_slot;
        writer_tag <= input_tag;
      end
    end
  end

endmodule
