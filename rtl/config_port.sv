// Port logic of the channel register bus, answering every access two cycles after the request.
module config_port #(
  parameter int CHANNELS = 5
) (
  input  logic                      clk_core,
  input  logic                      rst_core_n,

  // PARTITION PORTS
  input  logic                      cfg_req,
  input  logic                      cfg_we,
  input  logic [5:0]                cfg_addr,
  input  logic [31:0]               cfg_wdata,
  output logic                      cfg_ack,
  output logic [31:0]               cfg_rdata,

  // CHANNEL SIDE
  output logic                      access_pending,    // opens the root clock gate
  output logic [CHANNELS-1:0]       write_channel,
  output logic [2:0]                register_select,
  output logic [31:0]               write_data,
  input  logic [CHANNELS-1:0][31:0] channel_rdata
);

  logic       request;
  logic       write;
  logic [2:0] channel;

  // REQUEST STAGE
  // The address and data registers load on every cycle, so they carry no enable.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request <= 1'b0;
      write <= 1'b0;
      channel <= '0;
      register_select <= '0;
      write_data <= '0;
    end else begin
      request <= cfg_req;
      write <= cfg_we;
      channel <= cfg_addr[5:3];
      register_select <= cfg_addr[2:0];
      write_data <= cfg_wdata;
    end
  end

  assign access_pending = request;

  always_comb begin
    for (int index = 0; index < CHANNELS; index++) begin
      write_channel[index] = request & write & (channel == 3'(index));
    end
  end

  // ANSWER STAGE
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    for (int index = 0; index < CHANNELS; index++) begin
      if (channel == 3'(index)) begin
        read_value = channel_rdata[index];
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= request;
      cfg_rdata <= (request & ~write) ? read_value : '0;
    end
  end

endmodule
