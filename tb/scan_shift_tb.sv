`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 40;
`else
  localparam int CHAINS = 8;
`endif
  localparam real PERIOD_NS = 40.0;       // shift mode, 25 MHz on every clock
  localparam int  MAX_CYCLES = 4096;

  // PORTS
  logic              clk = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Every other input is held at 0 and the resets inactive, so nothing but the shift moves a flop.
`ifdef SCAN_TOP
  corr_top dut (
    .clk_core      (clk),
    .clk_axi       (clk),
    .clk_sample    (clk),
    .rst_core_n    (1'b1),
    .rst_axi_n     (1'b1),
    .rst_sample_n  (1'b1),
    .sample_i      (4'd0),
    .sample_q      (4'd0),
    .s_axi_awaddr  (16'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (16'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .epoch_strobe  (1'b0),
    .irq           (),
    .result_data   (),
    .result_valid  (),
    .result_last   (),
    .result_ready  (1'b0),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  corr_partition dut (
    .clk_core       (clk),
    .rst_core_n     (1'b1),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .sample_valid   (1'b0),
    .sample_i       (4'd0),
    .sample_q       (4'd0),
    .sample_epoch   (1'b0),
    .sample_slot    (2'd0),
    .sample_tag     (2'd0),
    .cfg_req        (1'b0),
    .cfg_we         (1'b0),
    .cfg_addr       (6'd0),
    .cfg_wdata      (32'd0),
    .cfg_ack        (),
    .cfg_rdata      (),
    .mem_est_req    (1'b0),
    .mem_est_addr   (9'd0),
    .mem_est_grant  (),
    .mem_est_rvalid (),
    .mem_reg_req    (1'b0),
    .mem_reg_addr   (9'd0),
    .mem_reg_grant  (),
    .mem_reg_rvalid (),
    .mem_rdata      (),
    .dump_done      (),
    .dump_slot      (),
    .dump_mask      ()
  );
`endif

  always #(PERIOD_NS / 2) clk = ~clk;

  // PATTERN
  // A 16-bit marker with the chain number, then a xorshift sequence of its own for each chain.
  // Chains fed from one LFSR would carry shifted copies of each other.
  logic [CHAINS-1:0] sent     [MAX_CYCLES];
  logic [CHAINS-1:0] received [MAX_CYCLES];
  logic [31:0]       state    [CHAINS];

  function automatic logic next_bit(int chain, int cycle);
    logic [15:0] marker;
    marker = {8'hb4, 8'(chain)};
    if (cycle < 16) begin
      return marker[15 - cycle];
    end
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  // SHIFT
  // scan_out is read at the falling edge before the next bit is driven, so the bit driven at
  // falling edge k appears at falling edge k + length.
  int cycles = 1800;

  initial begin
    if ($value$plusargs("cycles=%d", cycles) && (cycles > MAX_CYCLES)) begin
      $display("SCAN ERROR cycles above %0d", MAX_CYCLES);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 * (chain + 1);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      received[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[cycle][chain] = next_bit(chain, cycle);
      end
      scan_in = sent[cycle];
    end

    // REPORT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $write("CHAIN %0d IN ", chain);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        $write("%b", sent[cycle][chain]);
      end
      $write("\nCHAIN %0d OUT ", chain);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        $write("%b", received[cycle][chain]);
      end
      $write("\n");
    end
    $display("SCAN DONE %0d cycles", cycles);
    $finish;
  end

endmodule
