// AXI4-Lite slave that forwards one access at a time to the core-side register block.
module axi_slave (
  input  logic        clk_axi,
  input  logic        reset_n,
  input  logic        stop_n,
  input  logic        core_live,

  // AXI4-LITE
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // FORWARDED ACCESS
  output logic        forward_req,
  output logic        forward_we,
  output logic [13:0] forward_addr,     // word address, byte address bits 15:2
  output logic [31:0] forward_wdata,
  input  logic        done,
  input  logic        done_error,
  input  logic [31:0] done_rdata,

  // INTERRUPT
  input  logic        irq_core,
  output logic        irq
);

  localparam logic [1:0]  OKAY          = 2'b00;
  localparam logic [1:0]  SLVERR        = 2'b10;
  localparam logic [31:0] IN_RESET_DATA = 32'h0000_0100;

  // HANDSHAKES
  logic aw_fire;
  logic w_fire;
  logic ar_fire;
  logic b_fire;
  logic r_fire;

  assign aw_fire = s_axi_awvalid & s_axi_awready;
  assign w_fire  = s_axi_wvalid & s_axi_wready;
  assign ar_fire = s_axi_arvalid & s_axi_arready;
  assign b_fire  = s_axi_bvalid & s_axi_bready;
  assign r_fire  = s_axi_rvalid & s_axi_rready;

  // HOLDING REGISTERS
  logic        address_held;
  logic        data_held;
  logic        read_held;
  logic [13:0] write_address;
  logic [31:0] write_data;
  logic [13:0] read_address;
  logic        address_held_next;
  logic        data_held_next;
  logic        read_held_next;

  assign address_held_next = aw_fire | (address_held & ~b_fire);
  assign data_held_next    = w_fire | (data_held & ~b_fire);
  assign read_held_next    = ar_fire | (read_held & ~r_fire);

  always_ff @(posedge clk_axi or negedge reset_n) begin
    if (!reset_n) begin
      address_held  <= 1'b0;
      data_held     <= 1'b0;
      read_held     <= 1'b0;
      write_address <= '0;
      write_data    <= '0;
      read_address  <= '0;
    end else begin
      address_held <= address_held_next;
      data_held    <= data_held_next;
      read_held    <= read_held_next;
      if (aw_fire) begin
        write_address <= s_axi_awaddr[15:2];
      end
      if (w_fire) begin
        write_data <= s_axi_wdata;
      end
      if (ar_fire) begin
        read_address <= s_axi_araddr[15:2];
      end
    end
  end

  // READIES
  // Write data is still taken while the core is in reset if its address was accepted, so that the write can be answered.
  always_ff @(posedge clk_axi or negedge reset_n) begin
    if (!reset_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_awready <= stop_n & core_live & ~address_held_next;
      s_axi_wready  <= stop_n & (core_live | address_held_next) & ~data_held_next;
      s_axi_arready <= stop_n & core_live & ~read_held_next;
    end
  end

  // FORWARDING AND RESPONSE
  logic busy;
  logic busy_write;
  logic write_complete;
  logic start;
  logic start_write;
  logic respond;
  logic respond_error;
  logic [31:0] respond_data;

  assign write_complete = address_held & data_held;
  assign start          = stop_n & ~busy & (write_complete | read_held);
  assign start_write    = write_complete;

  always_comb begin
    respond       = 1'b0;
    respond_error = 1'b0;
    respond_data  = '0;
    if (start && !core_live) begin
      respond       = 1'b1;
      respond_error = 1'b1;
      respond_data  = IN_RESET_DATA;
    end else if (forward_req && !core_live) begin
      respond       = 1'b1;
      respond_error = 1'b1;
      respond_data  = IN_RESET_DATA;
    end else if (forward_req && done) begin
      respond       = 1'b1;
      respond_error = done_error;
      respond_data  = done_rdata;
    end
  end

  always_ff @(posedge clk_axi or negedge reset_n) begin
    if (!reset_n) begin
      busy          <= 1'b0;
      busy_write    <= 1'b0;
      forward_req   <= 1'b0;
      forward_we    <= 1'b0;
      forward_addr  <= '0;
      forward_wdata <= '0;
    end else begin
      if (start) begin
        busy       <= 1'b1;
        busy_write <= start_write;
      end else if (b_fire || r_fire) begin
        busy <= 1'b0;
      end

      if (start && core_live) begin
        forward_req   <= 1'b1;
        forward_we    <= start_write;
        forward_addr  <= start_write ? write_address : read_address;
        forward_wdata <= start_write ? write_data : '0;
      end else if (respond || !stop_n) begin
        forward_req <= 1'b0;
      end
    end
  end

  logic respond_write;

  assign respond_write = start ? start_write : busy_write;

  // A response is withdrawn when the bus stops, because the master is in reset by then and must not take it afterwards.
  always_ff @(posedge clk_axi or negedge reset_n) begin
    if (!reset_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp  <= OKAY;
      s_axi_rdata  <= '0;
    end else begin
      if (!stop_n) begin
        s_axi_bvalid <= 1'b0;
      end else if (respond && respond_write) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp  <= respond_error ? SLVERR : OKAY;
      end else if (b_fire) begin
        s_axi_bvalid <= 1'b0;
      end

      if (!stop_n) begin
        s_axi_rvalid <= 1'b0;
      end else if (respond && !respond_write) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp  <= respond_error ? SLVERR : OKAY;
        s_axi_rdata  <= respond_data;
      end else if (r_fire) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // INTERRUPT
  always_ff @(posedge clk_axi or negedge reset_n) begin
    if (!reset_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_core & core_live & stop_n;
    end
  end

endmodule
