// Shares the two bank memories between the dump writer, the estimator and register reads.
module memory_arbiter (
  input  logic        clk_core,
  input  logic        root_clock,
  input  logic        rst_core_n,

  // DUMP WRITER
  input  logic        write_enable,
  input  logic        write_next,
  input  logic [7:0]  write_address,
  input  logic [47:0] write_low,
  input  logic [47:0] write_high,

  // PARTITION PORTS
  input  logic        mem_est_req,
  input  logic [8:0]  mem_est_addr,
  output logic        mem_est_grant,
  output logic        mem_est_rvalid,
  input  logic        mem_reg_req,
  input  logic [8:0]  mem_reg_addr,
  output logic        mem_reg_grant,
  output logic        mem_reg_rvalid,
  output logic [47:0] mem_rdata,

  // MEMORIES
  output logic [1:0]  memory_enable,
  output logic        memory_write,
  output logic [7:0]  memory_address,
  output logic [47:0] memory_wdata_low,
  output logic [47:0] memory_wdata_high,
  input  logic [47:0] memory_rdata_low,
  input  logic [47:0] memory_rdata_high,

  output logic        busy
);

  // GRANT
  // The writer holds the memories on a fixed schedule, so a read is refused in the cycle
  // before each write, when the read would need the memory.
  assign mem_est_grant = mem_est_req & ~write_next;
  assign mem_reg_grant = mem_reg_req & ~write_next & ~mem_est_req;

  // ADDRESS STAGE
  logic       read_valid;
  logic       read_estimator;
  logic [8:0] read_address;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_valid <= 1'b0;
      read_estimator <= 1'b0;
      read_address <= '0;
    end else begin
      read_valid <= mem_est_grant | mem_reg_grant;
      read_estimator <= mem_est_grant;
      read_address <= mem_est_grant ? mem_est_addr : mem_reg_addr;
    end
  end

  // MEMORY PINS
  assign memory_enable[0] = write_enable | (read_valid & ~read_address[8]);
  assign memory_enable[1] = write_enable | (read_valid & read_address[8]);
  assign memory_write = write_enable;
  assign memory_address = write_enable ? write_address : read_address[7:0];
  assign memory_wdata_low = write_low;
  assign memory_wdata_high = write_high;

  // READ FLAGS
  logic [1:0] fetched;
  logic       fetched_estimator;
  logic       fetched_register;

  always_ff @(posedge root_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fetched <= '0;
      fetched_estimator <= 1'b0;
      fetched_register <= 1'b0;
    end else begin
      fetched[0] <= read_valid & ~read_address[8];
      fetched[1] <= read_valid & read_address[8];
      fetched_estimator <= read_valid & read_estimator;
      fetched_register <= read_valid & ~read_estimator;
    end
  end

  // READ DATA
  // Read data is valid only in the cycle after the read, so each register loads on its
  // read flag alone, with no logic between the memory and the flop.
  logic [47:0] data_low;
  logic [47:0] data_high;
  logic        data_bank;

  always_ff @(posedge root_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      data_low <= '0;
      data_high <= '0;
      data_bank <= 1'b0;
      mem_est_rvalid <= 1'b0;
      mem_reg_rvalid <= 1'b0;
    end else begin
      if (fetched[0]) begin
        data_low <= memory_rdata_low;
      end
      if (fetched[1]) begin
        data_high <= memory_rdata_high;
      end
      data_bank <= fetched[1];
      mem_est_rvalid <= fetched_estimator;
      mem_reg_rvalid <= fetched_register;
    end
  end

  assign mem_rdata = data_bank ? data_high : data_low;
  assign busy = read_valid | (|fetched) | mem_est_rvalid | mem_reg_rvalid;

endmodule
