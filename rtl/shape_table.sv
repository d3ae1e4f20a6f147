// Shape table memory with its registered read data and the register window port.
module shape_table (
  input  logic        clk,
  input  logic        rst_n,

  // FIT READS
  input  logic        fit_read,
  input  logic [7:0]  fit_addr,
  output logic [15:0] value,
  output logic [15:0] slope,

  // WINDOW
  input  logic        shape_req,
  input  logic        shape_we,
  input  logic [7:0]  shape_addr,
  input  logic [63:0] shape_wdata,
  output logic        shape_ack,
  output logic [63:0] shape_rdata,
  output logic        busy
);

  logic        window_pending;
  logic        window_we;
  logic [7:0]  window_addr;
  logic [63:0] window_wdata;
  logic        window_serve;
  logic        window_read;        // window read data arrives this cycle
  logic        read_flag;
  logic [63:0] read_data;
  logic        memory_en;
  logic        memory_we;
  logic [7:0]  memory_addr;
  logic [63:0] memory_rdata;

  // WINDOW REQUEST
  assign window_serve = window_pending && !fit_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pending <= 1'b0;
      window_we <= 1'b0;
      window_addr <= '0;
      window_wdata <= '0;
    end else if (shape_req) begin
      window_pending <= 1'b1;
      window_we <= shape_we;
      window_addr <= shape_addr;
      window_wdata <= shape_wdata;
    end else if (window_serve) begin
      window_pending <= 1'b0;
    end
  end

  // MEMORY
  assign memory_en = fit_read || window_serve;
  assign memory_we = !fit_read && window_we;
  assign memory_addr = fit_read ? fit_addr : window_addr;

  mem_256x64 u_memory (
    .clk   (clk),
    .en    (memory_en),
    .we    (memory_we),
    .addr  (memory_addr),
    .wdata (window_wdata),
    .rdata (memory_rdata)
  );

  // READ REGISTER
  // Loaded only in the cycle after a read, because the sky130 macros drive X between reads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_flag <= 1'b0;
      window_read <= 1'b0;
    end else begin
      read_flag <= memory_en && !memory_we;
      window_read <= window_serve && !window_we;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (read_flag) begin
      read_data <= memory_rdata;
    end
  end

  assign value = read_data[15:0];
  assign slope = read_data[31:16];
  assign shape_rdata = read_data;

  // ACKNOWLEDGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shape_ack <= 1'b0;
    end else begin
      shape_ack <= (window_serve && window_we) || window_read;
    end
  end

  assign busy = window_pending || window_read || read_flag || shape_ack;

endmodule
