`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_NS = 7.35;
  localparam real SKEW_NS = 1.0;          // inputs change this long after their clock edge
  localparam int  RESET_CYCLES = 40;      // core cycles, five times the longest minimum reset
  localparam int  EPOCH_CYCLES = 2400;    // core cycles between strobes
  localparam int  TIMEOUT_CYCLES = 2000;  // AXI cycles to wait for one handshake

  // PORTS
  logic        clk_core = 1'b0;
  logic        clk_axi = 1'b0;
  logic        clk_sample = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_axi_n = 1'b0;
  logic        rst_sample_n = 1'b0;
  logic [3:0]  sample_i = '0;
  logic [3:0]  sample_q = '0;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = 4'hf;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic        epoch_strobe = 1'b0;
  logic        irq;
  logic [63:0] result_data;
  logic        result_valid;
  logic        result_last;
  logic        result_ready = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  corr_top dut (.*);

  // CLOCKS
  // clk_axi is clk_core divided by two with aligned rising edges, and clk_sample runs on its own phase.
  always #(CORE_NS / 2) clk_core = ~clk_core;
  always @(posedge clk_core) clk_axi <= ~clk_axi;

  initial begin
    #3.1;
    forever #14.705 clk_sample = ~clk_sample;
  end

  always @(posedge clk_sample) begin
    sample_i <= #(SKEW_NS) 4'($urandom);
    sample_q <= #(SKEW_NS) 4'($urandom);
  end

  // CONTROL OUTPUTS
  // Every one is sampled at each falling clk_core edge once the resets are released.
  logic        checking = 1'b0;
  int          checked_cycles = 0;
  int          unknown_cycles = 0;
  int          errors = 0;
  int          records = 0;

  wire [51:0] control = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                         s_axi_rresp, irq, result_valid, result_last, scan_out};

  function automatic string unknown_names();
    string names = "";
    if ($isunknown(s_axi_awready)) names = {names, " s_axi_awready"};
    if ($isunknown(s_axi_wready))  names = {names, " s_axi_wready"};
    if ($isunknown(s_axi_bvalid))  names = {names, " s_axi_bvalid"};
    if ($isunknown(s_axi_bresp))   names = {names, " s_axi_bresp"};
    if ($isunknown(s_axi_arready)) names = {names, " s_axi_arready"};
    if ($isunknown(s_axi_rvalid))  names = {names, " s_axi_rvalid"};
    if ($isunknown(s_axi_rresp))   names = {names, " s_axi_rresp"};
    if ($isunknown(irq))           names = {names, " irq"};
    if ($isunknown(result_valid))  names = {names, " result_valid"};
    if ($isunknown(result_last))   names = {names, " result_last"};
    if ($isunknown(scan_out))      names = {names, $sformatf(" scan_out=%b", scan_out)};
    return names;
  endfunction

  always @(negedge clk_core) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown(control)) begin
        unknown_cycles++;
        if (unknown_cycles <= 10) begin
          $display("FOURSTATE UNKNOWN %0d ns:%s", $time, unknown_names());
        end
      end
    end
  end

  always @(posedge clk_core) begin
    if (checking && result_valid === 1'b1 && result_ready && result_last === 1'b1) begin
      records++;
    end
    result_ready <= #(SKEW_NS) 1'($urandom);
  end

  function automatic void fail(string message);
    errors++;
    $display("FOURSTATE ERROR %0d ns: %s", $time, message);
  endfunction

  // AXI MASTER
  // One access at a time. Address and data are offered together, and the response is taken at once.
  task automatic axi_wait(int cycles);
    repeat (cycles) @(posedge clk_axi);
    #(SKEW_NS);
  endtask

  task automatic wait_high(string name, string what);
    int waited = 0;
    while (!((name == "bvalid" && s_axi_bvalid === 1'b1) || (name == "arready" && s_axi_arready === 1'b1) ||
             (name == "rvalid" && s_axi_rvalid === 1'b1))) begin
      axi_wait(1);
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        fail({what, " never rose"});
        return;
      end
    end
  endtask

  task automatic axi_write(logic [15:0] address, logic [31:0] data, logic [1:0] expected = 2'd0);
    bit address_taken = 1'b0;
    bit data_taken = 1'b0;
    int waited = 0;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    while (!(address_taken && data_taken)) begin
      @(posedge clk_axi);
      address_taken |= s_axi_awvalid && (s_axi_awready === 1'b1);
      data_taken |= s_axi_wvalid && (s_axi_wready === 1'b1);
      #(SKEW_NS);
      s_axi_awvalid = !address_taken;
      s_axi_wvalid = !data_taken;
      if (++waited > TIMEOUT_CYCLES) begin
        fail($sformatf("write 0x%04h not accepted", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
    end
    s_axi_bready = 1'b1;
    wait_high("bvalid", $sformatf("BVALID of write 0x%04h", address));
    @(posedge clk_axi);
    if (s_axi_bresp !== expected) begin
      fail($sformatf("write 0x%04h: BRESP %b, expected %b", address, s_axi_bresp, expected));
    end
    #(SKEW_NS);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(logic [15:0] address, output logic [31:0] data, input logic [1:0] expected = 2'd0);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    wait_high("arready", $sformatf("ARREADY of read 0x%04h", address));
    axi_wait(1);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    wait_high("rvalid", $sformatf("RVALID of read 0x%04h", address));
    @(posedge clk_axi);
    data = s_axi_rdata;
    if (s_axi_rresp !== expected) begin
      fail($sformatf("read 0x%04h: RRESP %b, expected %b", address, s_axi_rresp, expected));
    end
    #(SKEW_NS);
    s_axi_rready = 1'b0;
  endtask

  task automatic axi_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    axi_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("read 0x%04h: 0x%08h, expected 0x%08h", address, data, expected));
    end
  endtask

  task automatic strobe();
    epoch_strobe = 1'b1;
    axi_wait(1);
    epoch_strobe = 1'b0;
  endtask

  // SEQUENCE
  localparam logic [15:0] CHANNEL_BASE = 16'h1000 + 16'(4 * ((1 << 6) | (2 << 3)));   // partition 1, channel 2

  // Tap 0 of that channel in slot 1, written at the second marker. An unwritten word reads as X,
  // which a flop at the end of a scan chain would carry to scan_out.
  localparam logic [15:0] DUMP_WORD = 16'h4000 + 16'(8 * ((1 << 9) | (1 << 6) | (2 << 3)));
  logic [31:0] data;
  int          entry;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    #(SKEW_NS);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    rst_sample_n = 1'b1;
    checking = 1'b1;
    axi_wait(8);

    // registers and windows
    axi_expect(16'h0000, 32'h4843_0004, 32'hffff_00ff);
    axi_write(16'h000c, 32'h0000_001f);
    axi_expect(16'h000c, 32'h0000_001f);
    axi_read(16'h0008, data);
    axi_read(16'h0800, data, 2'd2);
    axi_write(CHANNEL_BASE + 16'h4, 32'h0123_4567);
    axi_expect(CHANNEL_BASE + 16'h4, 32'h0123_4567);
    axi_write(CHANNEL_BASE + 16'h8, 32'h4000_0000);
    axi_write(CHANNEL_BASE + 16'h10, 32'h062f_ffff);

    // A known shape table keeps the fit free of unwritten SRAM words.
    for (entry = 0; entry < 256; entry++) begin
      axi_write(16'h2000 + 16'(8 * entry), {16'(entry * 7 - 900), 16'(2000 - (entry - 128) * (entry - 128) / 8)});
      axi_write(16'h2004 + 16'(8 * entry), 32'd0);
    end
    axi_expect(16'h2000 + 16'(8 * 37), {16'(37 * 7 - 900), 16'(2000 - (37 - 128) * (37 - 128) / 8)});

    // one channel fitted over a few epochs
    axi_write(16'h0018, 32'd1);
    axi_write(16'h0004, 32'h0000_0007);
    axi_write(CHANNEL_BASE, 32'd1);
    repeat (4) begin
      strobe();
      repeat (EPOCH_CYCLES / 2) @(posedge clk_axi);
      #(SKEW_NS);
      axi_read(16'h0014, data);
    end
    axi_read(DUMP_WORD, data);
    axi_expect(CHANNEL_BASE, 32'h0000_0003);
    repeat (500) @(posedge clk_core);

    if (records == 0) begin
      fail("no result record came out");
    end
    if (unknown_cycles > 0 || errors > 0) begin
      $display("FOURSTATE FAIL %0d of %0d cycles with an unknown control output, %0d errors",
               unknown_cycles, checked_cycles, errors);
    end else begin
      $display("FOURSTATE PASS %0d cycles checked, %0d records", checked_cycles, records);
    end
    $finish;
  end

endmodule
