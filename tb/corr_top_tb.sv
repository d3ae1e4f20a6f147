`timescale 1ns/1ps

module corr_top_tb;

  // RUN SETTINGS
  string       test_name = "workload";
  int unsigned seed = 1;
  real         period_ns = 7.35;
  int          max_errors = 3;
  real         drive_skew_ns = 1.0;           // inputs change this long after their clock edge
  int          strobe_jitter = 0;             // periodic strobes come up to this many AXI cycles late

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
  logic [3:0]  s_axi_wstrb = '0;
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

  // ERRORS
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL [%0t] %s", $time, message);
    if (error_count >= max_errors) begin
      $display("BENCH FAIL stopping after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  // CLOCKS
  real sample_period_ns;
  int  sample_pause = 0;                      // sample clock periods to skip, for underflow
  bit  sample_hold = 1'b0;                    // sample clock stopped low while set
  longint core_cycle = 0;
  longint axi_cycle = 0;
  longint sample_edges = 0;
  longint sample_core [longint];              // core edges seen by each clk_sample edge

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    sample_period_ns = 4.0 * period_ns;
    #(period_ns / 2.0);
    forever begin
      clk_core = 1'b1;
      clk_axi = ~clk_axi;
      #(period_ns / 2.0);
      clk_core = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // The sample clock keeps a fixed phase of 0.3 core periods after a core edge, so every run is repeatable.
  initial begin
    #(period_ns / 2.0 + 0.3 * period_ns);
    forever begin
      clk_sample = 1'b1;
      #(sample_period_ns / 2.0);
      clk_sample = 1'b0;
      #(sample_period_ns / 2.0);
      while (sample_pause > 0 || sample_hold) begin
        if (sample_pause > 0)
          sample_pause--;
        #(sample_period_ns);
      end
    end
  end

  // Reset edges of each domain, counted in its own clock: t is the first edge that samples the input low and
  // u the first that samples it high again, -1 while not yet seen.
  longint core_reset_t = 1;
  longint core_reset_u = -1;
  longint axi_reset_t = 1;
  longint axi_reset_u = -1;
  longint sample_reset_t = 1;
  longint sample_reset_u = -1;
  bit     core_reset_seen_low = 1'b1;
  bit     axi_reset_seen_low = 1'b1;
  bit     sample_reset_seen_low = 1'b1;

  always @(posedge clk_core) begin
    core_cycle++;
    if (!rst_core_n && !core_reset_seen_low) begin
      core_reset_t = core_cycle;
      core_reset_u = -1;
    end
    if (rst_core_n && core_reset_seen_low)
      core_reset_u = core_cycle;
    core_reset_seen_low = !rst_core_n;
  end

  always @(posedge clk_axi) begin
    axi_cycle++;
    if (!rst_axi_n && !axi_reset_seen_low) begin
      axi_reset_t = axi_cycle;
      axi_reset_u = -1;
    end
    if (rst_axi_n && axi_reset_seen_low)
      axi_reset_u = axi_cycle;
    axi_reset_seen_low = !rst_axi_n;
  end

  always @(posedge clk_sample) begin
    sample_edges++;
    sample_core[sample_edges] = core_cycle;
    if (!rst_sample_n && !sample_reset_seen_low) begin
      sample_reset_t = sample_edges;
      sample_reset_u = -1;
    end
    if (rst_sample_n && sample_reset_seen_low)
      sample_reset_u = sample_edges;
    sample_reset_seen_low = !rst_sample_n;
  end

  // Domain states after edge `edge_number` of the domain clock
  function automatic bit in_window(longint edge_number, longint reset_t, longint reset_u, int from_t, int to_u);
    return edge_number >= reset_t + from_t && (reset_u < 0 || edge_number <= reset_u + to_u);
  endfunction

  function automatic bit core_stopped(longint edge_number = core_cycle);
    return in_window(edge_number, core_reset_t, core_reset_u, 2, 3);
  endfunction

  function automatic bit core_cleared(longint edge_number = core_cycle);
    return in_window(edge_number, core_reset_t, core_reset_u, 3, 3);
  endfunction

  function automatic bit axi_stopped(longint edge_number = axi_cycle);
    return in_window(edge_number, axi_reset_t, axi_reset_u, 2, 3);
  endfunction

  function automatic bit axi_cleared(longint edge_number = axi_cycle);
    return in_window(edge_number, axi_reset_t, axi_reset_u, 3, 3);
  endfunction

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge clk_core);
    #(drive_skew_ns);
  endtask

  task automatic axi_wait(int cycles);
    repeat (cycles) @(posedge clk_axi);
    #(drive_skew_ns);
  endtask

  task automatic sample_wait(int cycles);
    repeat (cycles) @(posedge clk_sample);
    #(drive_skew_ns);
  endtask

  // Sample point of the AXI side: the core falling edge just before a rising clk_axi edge.
  task automatic axi_sample_point();
    do @(negedge clk_core); while (clk_axi);
  endtask

  // WATCHDOG
  longint watchdog_core_cycles = 2_000_000;

  initial begin
    wait (core_cycle >= watchdog_core_cycles);
    fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, core_cycle));
    $finish;
  end

  // AXI MASTER

  localparam int OKAY = 0;
  localparam int SLVERR = 2;

  typedef struct {
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          aw_delay;                    // AXI cycles before AWVALID
    int          w_delay;                     // AXI cycles before WVALID
    int          id;
  } write_request_t;

  typedef struct {
    logic [15:0] address;
    int          delay;
    int          id;
  } read_request_t;

  localparam int ANY = -1;
  localparam int LOST = -2;                   // request cut off by a bus reset

  typedef struct {
    int          response;
    logic [31:0] data;
    longint      request_cycle;               // AXI edge of the address handshake
    longint      response_cycle;              // AXI edge of the response handshake
  } response_t;

  write_request_t aw_queue[$];
  write_request_t w_queue[$];
  read_request_t  ar_queue[$];
  int             write_ids_sent[$];
  int             read_ids_sent[$];
  response_t      write_done[int];
  response_t      read_done[int];
  longint         write_aw_cycle[int];         // AXI edge of each handshake
  longint         write_w_cycle[int];
  int             write_w_ids_sent[$];
  longint         read_ar_cycle[int];
  logic [4:0]     irq_enable_seen = '0;        // IRQ_ENABLE and STATUS as last written or read
  logic [4:0]     status_seen = '0;
  longint         irq_settle_edge = 0;
  logic [15:0]    write_address[int];
  logic [31:0]    write_data[int];
  logic [15:0]    read_address[int];
  int             next_write_id = 0;
  int             next_read_id = 0;
  int             aw_wait = 0;
  int             w_wait = 0;
  int             ar_wait = 0;
  int             bready_stall = 0;           // AXI cycles to hold BREADY low before each response
  int             rready_stall = 0;
  int             bready_count = 0;
  int             rready_count = 0;

  // Handshakes seen at the last sample point
  bit aw_fire, w_fire, b_fire, ar_fire, r_fire;
  int aw_handshakes = 0;
  int w_handshakes = 0;
  int b_handshakes = 0;
  int ar_handshakes = 0;
  int r_handshakes = 0;

  longint abandoned_reset = -1;

  initial begin : axi_master
    forever begin
      axi_sample_point();
      aw_fire = s_axi_awvalid && s_axi_awready;
      w_fire = s_axi_wvalid && s_axi_wready;
      b_fire = s_axi_bvalid && s_axi_bready;
      ar_fire = s_axi_arvalid && s_axi_arready;
      r_fire = s_axi_rvalid && s_axi_rready;

      if (aw_fire) begin
        aw_handshakes++;
        write_aw_cycle[write_ids_sent[aw_handshakes - 1]] = axi_cycle + 1;
      end
      if (w_fire) begin
        w_handshakes++;
        write_w_cycle[write_w_ids_sent[w_handshakes - 1]] = axi_cycle + 1;
      end
      if (ar_fire) begin
        ar_handshakes++;
        read_ar_cycle[read_ids_sent[ar_handshakes - 1]] = axi_cycle + 1;
      end
      if (b_fire) begin
        automatic int id = write_ids_sent[b_handshakes];
        write_done[id] = '{int'(s_axi_bresp), 32'd0, write_aw_cycle[id], axi_cycle + 1};
        if (s_axi_bresp == OKAY)
          note_register_write(write_address[id], write_data[id]);
        b_handshakes++;
      end
      if (r_fire) begin
        automatic int id = read_ids_sent[r_handshakes];
        read_done[id] = '{int'(s_axi_rresp), s_axi_rdata, read_ar_cycle[id], axi_cycle + 1};
        if (s_axi_rresp == OKAY && read_address[id] == 16'h0008)
          status_seen = s_axi_rdata[4:0];
        r_handshakes++;
      end

      @(posedge clk_axi);
      #(drive_skew_ns);
      // Held idle from the reset until the slave works again, so no handshake straddles the clear at edge t+3
      if (!rst_axi_n || in_window(axi_cycle, axi_reset_t, axi_reset_u, 0, 3)) begin
        if (abandoned_reset != axi_reset_t)
          axi_abandon();
        abandoned_reset = axi_reset_t;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
        continue;
      end

      // Write address
      if (aw_fire)
        s_axi_awvalid = 1'b0;
      if (!s_axi_awvalid && aw_queue.size() != 0) begin
        if (aw_wait < aw_queue[0].aw_delay)
          aw_wait++;
        else begin
          automatic write_request_t request = aw_queue.pop_front();
          aw_wait = 0;
          s_axi_awaddr = request.address;
          s_axi_awvalid = 1'b1;
          write_ids_sent.push_back(request.id);
        end
      end

      // Write data
      if (w_fire)
        s_axi_wvalid = 1'b0;
      if (!s_axi_wvalid && w_queue.size() != 0) begin
        if (w_wait < w_queue[0].w_delay)
          w_wait++;
        else begin
          automatic write_request_t request = w_queue.pop_front();
          w_wait = 0;
          s_axi_wdata = request.data;
          s_axi_wstrb = request.strobe;
          s_axi_wvalid = 1'b1;
          write_w_ids_sent.push_back(request.id);
        end
      end

      // Read address
      if (ar_fire)
        s_axi_arvalid = 1'b0;
      if (!s_axi_arvalid && ar_queue.size() != 0) begin
        if (ar_wait < ar_queue[0].delay)
          ar_wait++;
        else begin
          automatic read_request_t request = ar_queue.pop_front();
          ar_wait = 0;
          s_axi_araddr = request.address;
          s_axi_arvalid = 1'b1;
          read_ids_sent.push_back(request.id);
        end
      end

      // Response readies, with an optional stall in front of every response
      if (b_fire)
        bready_count = 0;
      else if (s_axi_bvalid && bready_count < bready_stall)
        bready_count++;
      s_axi_bready = bready_count >= bready_stall;
      if (r_fire)
        rready_count = 0;
      else if (s_axi_rvalid && rready_count < rready_stall)
        rready_count++;
      s_axi_rready = rready_count >= rready_stall;
    end
  end

  // A bus reset loses every request that was posted and not answered, and the waiting tasks see LOST.
  function automatic void axi_abandon();
    foreach (aw_queue[i])
      write_done[aw_queue[i].id] = '{LOST, 32'd0, 0, axi_cycle};
    foreach (ar_queue[i])
      read_done[ar_queue[i].id] = '{LOST, 32'd0, 0, axi_cycle};
    for (int i = b_handshakes; i < write_ids_sent.size(); i++)
      write_done[write_ids_sent[i]] = '{LOST, 32'd0, 0, axi_cycle};
    for (int i = r_handshakes; i < read_ids_sent.size(); i++)
      read_done[read_ids_sent[i]] = '{LOST, 32'd0, 0, axi_cycle};
    aw_queue.delete();
    w_queue.delete();
    ar_queue.delete();
    write_ids_sent.delete();
    write_w_ids_sent.delete();
    read_ids_sent.delete();
    aw_handshakes = 0;
    w_handshakes = 0;
    b_handshakes = 0;
    ar_handshakes = 0;
    r_handshakes = 0;
    aw_wait = 0;
    w_wait = 0;
    ar_wait = 0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endfunction

  // Requests
  function automatic int axi_write_post(logic [15:0] address, logic [31:0] data, int aw_delay = 0, int w_delay = 0,
                                        logic [3:0] strobe = 4'hF);
    write_request_t request;
    request = '{address, data, strobe, aw_delay, w_delay, next_write_id};
    write_address[next_write_id] = address;
    write_data[next_write_id] = data;
    if (address == 16'h0008)
      status_seen &= ~data[4:0];
    if (address == 16'h000C)
      irq_settle_edge = 64'h7FFF_FFFF_FFFF_FFFF;
    aw_queue.push_back(request);
    w_queue.push_back(request);
    next_write_id++;
    return request.id;
  endfunction

  function automatic int axi_read_post(logic [15:0] address, int delay = 0);
    read_request_t request;
    request = '{address, delay, next_read_id};
    read_address[next_read_id] = address;
    ar_queue.push_back(request);
    next_read_id++;
    return request.id;
  endfunction

  int axi_timeout_cycles = 4000;

  task automatic axi_write_wait(int id, output response_t done);
    int waited = 0;
    while (!write_done.exists(id)) begin
      axi_sample_point();
      waited++;
      if (waited > axi_timeout_cycles) begin
        fail($sformatf("write %0d got no BVALID within %0d AXI cycles", id, axi_timeout_cycles));
        done = '{LOST, 32'd0, 0, 0};
        return;
      end
    end
    done = write_done[id];
    write_done.delete(id);
  endtask

  task automatic axi_read_wait(int id, output response_t done);
    int waited = 0;
    while (!read_done.exists(id)) begin
      axi_sample_point();
      waited++;
      if (waited > axi_timeout_cycles) begin
        fail($sformatf("read %0d got no RVALID within %0d AXI cycles", id, axi_timeout_cycles));
        done = '{LOST, 32'd0, 0, 0};
        return;
      end
    end
    done = read_done[id];
    read_done.delete(id);
  endtask

  task automatic axi_write(logic [15:0] address, logic [31:0] data, int expected = OKAY);
    response_t done;
    axi_write_wait(axi_write_post(address, data), done);
    if (expected != ANY && done.response != expected)
      fail($sformatf("write 0x%04h = 0x%08h: BRESP %0d, expected %0d", address, data, done.response, expected));
  endtask

  task automatic axi_read(logic [15:0] address, output logic [31:0] data, input int expected = OKAY);
    response_t done;
    axi_read_wait(axi_read_post(address), done);
    if (expected != ANY && done.response != expected)
      fail($sformatf("read 0x%04h: RRESP %0d, expected %0d", address, done.response, expected));
    data = done.data;
  endtask

  task automatic axi_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = '1, string what = "");
    logic [31:0] data;
    axi_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read 0x%04h %s: 0x%08h, expected 0x%08h (mask 0x%08h)", address, what, data, expected, mask));
  endtask

  // INTERRUPT
  // irq must be low while IRQ_ENABLE is zero, and high while a sticky bit that a read has shown is enabled.

  function automatic void note_register_write(logic [15:0] address, logic [31:0] data);
    if (address == 16'h000C) begin
      irq_enable_seen = data[4:0];
      irq_settle_edge = axi_cycle + 3;
    end
  endfunction

  always begin
    axi_sample_point();
    if (core_cleared()) begin
      irq_enable_seen = '0;
      status_seen = '0;
    end
    if (power_on_done && axi_cycle >= irq_settle_edge && !axi_cleared()
        && !in_window(core_cycle, core_reset_t, core_reset_u, 0, 8)) begin
      if (irq_enable_seen == 0)
        check(!irq, "irq high with IRQ_ENABLE zero");
      if ((irq_enable_seen & status_seen) != 0)
        check(irq, $sformatf("irq low with STATUS 0x%02h and IRQ_ENABLE 0x%02h", status_seen, irq_enable_seen));
    end
  end

  // AXI PROTOCOL CHECKS
  // Response channels must hold valid and payload until the handshake, and may answer only an accepted request.
  logic        last_bvalid = 1'b0;
  logic        last_bready = 1'b0;
  logic [1:0]  last_bresp;
  logic        last_rvalid = 1'b0;
  logic        last_rready = 1'b0;
  logic [1:0]  last_rresp;
  logic [31:0] last_rdata;

  always begin
    axi_sample_point();

    // AXI reset, readies low from edge t+2 and outputs clear from t+3
    if (axi_stopped())
      check(!s_axi_awready && !s_axi_wready && !s_axi_arready, "AXI ready high while the AXI domain is stopped");
    if (axi_cleared())
      check(!s_axi_bvalid && !s_axi_rvalid && !irq, "BVALID, RVALID or irq high while the AXI domain is in reset");

    // Core reset as the slave sees it, one AXI edge after the core stops
    if (in_window(core_cycle, core_reset_t, core_reset_u, 4, 3)) begin
      check(!s_axi_awready && !s_axi_arready, "AWREADY or ARREADY high while the core domain is stopped");
      if (aw_handshakes <= w_handshakes && !in_window(axi_cycle, axi_reset_t, axi_reset_u, 0, 3))
        check(!s_axi_wready, "WREADY high with no write address while the core domain is stopped");
      if (s_axi_bvalid && !last_bvalid)
        check(s_axi_bresp == SLVERR, "write answered OKAY while the core domain is stopped");
      if (s_axi_rvalid && !last_rvalid)
        check(s_axi_rresp == SLVERR && s_axi_rdata == 32'h0000_0100,
              $sformatf("read answered 0x%08h resp %0d while the core domain is stopped", s_axi_rdata, s_axi_rresp));
    end
    if (in_window(core_cycle, core_reset_t, core_reset_u, 5, 3))
      check(!irq, "irq high while the core domain is in reset");

    if (power_on_done && !in_window(axi_cycle, axi_reset_t, axi_reset_u, 0, 3)) begin
      if (last_bvalid && !last_bready)
        check(s_axi_bvalid && s_axi_bresp === last_bresp, "BVALID or BRESP changed before BREADY");
      if (last_rvalid && !last_rready)
        check(s_axi_rvalid && s_axi_rresp === last_rresp && s_axi_rdata === last_rdata,
              "RVALID, RRESP or RDATA changed before RREADY");
      if (s_axi_bvalid)
        check(b_handshakes < aw_handshakes && b_handshakes < w_handshakes, "BVALID with no accepted write");
      if (s_axi_rvalid)
        check(r_handshakes < ar_handshakes, "RVALID with no accepted read");
      if (s_axi_bvalid)
        check(s_axi_bresp == OKAY || s_axi_bresp == SLVERR, $sformatf("BRESP %0d is neither OKAY nor SLVERR", s_axi_bresp));
      if (s_axi_rvalid)
        check(s_axi_rresp == OKAY || s_axi_rresp == SLVERR, $sformatf("RRESP %0d is neither OKAY nor SLVERR", s_axi_rresp));
    end
    last_bvalid = s_axi_bvalid && !axi_cleared();
    last_bready = s_axi_bready;
    last_bresp = s_axi_bresp;
    last_rvalid = s_axi_rvalid && !axi_cleared();
    last_rready = s_axi_rready;
    last_rresp = s_axi_rresp;
    last_rdata = s_axi_rdata;
  end

  // SAMPLE SOURCE
  localparam int SAMPLE_DEPTH = 1 << 18;

  logic [7:0] sample_vector [0:SAMPLE_DEPTH-1];   // {I, Q} per sample
  bit         use_sample_vector = 1'b0;
  longint     sample_origin = 0;                  // sample edge that captures vector entry 0

  function automatic logic [7:0] sample_noise(longint index);
    logic [31:0] mix;
    mix = 32'(index) * 32'h9E3779B1;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h85EBCA77;
    return mix[23:16] ^ mix[31:24];
  endfunction

  int sample_lines = SAMPLE_DEPTH;

  function automatic logic [7:0] sample_at(longint edge_number);
    longint index = edge_number - sample_origin;
    if (use_sample_vector && index >= 0)
      return sample_vector[int'(index % sample_lines)];
    return sample_noise(edge_number);
  endfunction

  // Each value is driven after one edge and captured by the next
  always @(posedge clk_sample) begin
    #(drive_skew_ns);
    {sample_i, sample_q} = sample_at(sample_edges + 1);
  end

  // EPOCH STROBE
  int     epoch_samples = 0;                      // strobe period in samples, 0 stops the timer
  int     epoch_countdown = 0;
  bit     epoch_request = 1'b0;                   // one strobe on the next AXI cycle
  longint strobe_cycles[$];                       // core cycle of the edge that captures each strobe
  longint strobe_sample_edges[$];                 // sample edges seen by then
  longint strobe_axi_edges[$];
  int     strobe_count = 0;

  longint strobe_schedule[$];                     // sample edges after which a strobe is raised

  always @(posedge clk_axi) begin
    #(drive_skew_ns);
    if (strobe_schedule.size() != 0 && sample_edges >= strobe_schedule[0]) begin
      epoch_strobe = 1'b1;
      void'(strobe_schedule.pop_front());
    end else if (epoch_request || (epoch_samples > 0 && epoch_countdown == 0)) begin
      epoch_strobe = 1'b1;
      epoch_request = 1'b0;
      epoch_countdown = 2 * epoch_samples - 1 + (strobe_jitter > 0 ? random_range(0, strobe_jitter) : 0);
    end else begin
      epoch_strobe = 1'b0;
      if (epoch_countdown > 0)
        epoch_countdown--;
    end
  end

  always begin
    axi_sample_point();
    if (epoch_strobe) begin
      strobe_cycles.push_back(core_cycle + 1);
      strobe_axi_edges.push_back(axi_cycle + 1);
      strobe_sample_edges.push_back(sample_edges);
      snapshot_channel_registers();
      strobe_count++;
    end
  end

  task automatic epoch_pulse();
    epoch_request = 1'b1;
    wait (!epoch_request);
    axi_sample_point();
  endtask

  task automatic start_epochs(int samples);
    epoch_countdown = 0;
    epoch_samples = samples;
  endtask

  task automatic stop_epochs();
    epoch_samples = 0;
    epoch_countdown = 0;
  endtask

  // RESULT STREAM
  typedef struct {
    logic [63:0] word [4];
    longint      cycle;                           // core cycle of the edge that took the last word
  } record_t;

  record_t     records[$];
  longint      words_taken = 0;
  int          word_index = 0;
  logic [63:0] partial_record [4];

  // Ready policy: high, except in [ready_low_from, ready_low_until) core cycles and when the random stall hits
  longint ready_low_from = 0;
  longint ready_low_until = 0;
  int     ready_stall_percent = 0;

  always @(posedge clk_core) begin
    #(drive_skew_ns);
    result_ready = !(core_cycle >= ready_low_from && core_cycle < ready_low_until)
                   && !(ready_stall_percent > 0 && random_range(0, 99) < ready_stall_percent);
  end

  logic        last_result_valid = 1'b0;
  logic        last_result_ready = 1'b0;
  logic        last_result_last;
  logic [63:0] last_result_data;

  always @(negedge clk_core) begin
    if (core_cleared()) begin
      check(!result_valid, "result_valid high while the core domain is in reset");
      word_index = 0;
    end else if (power_on_done) begin
      if (last_result_valid && !last_result_ready)
        check(result_valid && result_data === last_result_data && result_last === last_result_last,
              $sformatf("result word changed before it was accepted (valid %b data 0x%016h last %b, was 0x%016h last %b)",
                        result_valid, result_data, result_last, last_result_data, last_result_last));
      if (result_valid && result_ready) begin
        check(result_last === (word_index == 3),
              $sformatf("result_last %b on word %0d of a record", result_last, word_index));
        partial_record[word_index] = result_data;
        words_taken++;
        if (word_index == 3) begin
          record_t record;
          record.word = partial_record;
          record.cycle = core_cycle + 1;
          check_record_fields(record);
          records.push_back(record);
          word_index = 0;
        end else
          word_index++;
      end
    end
    last_result_valid = result_valid && !core_cleared();
    last_result_ready = result_ready;
    last_result_data = result_data;
    last_result_last = result_last;
  end

  // Record fields
  function automatic int record_channel(record_t record);
    return int'(record.word[0][7:0]);
  endfunction

  function automatic int record_epoch(record_t record);
    return int'(record.word[0][23:8]);
  endfunction

  function automatic int record_iterations(record_t record);
    return int'(record.word[0][27:24]);
  endfunction

  function automatic bit record_invalid(record_t record);
    return record.word[0][28];
  endfunction

  function automatic int record_start_count(record_t record);
    return int'(record.word[0][63:48]);
  endfunction

  int total_channels = 24;
  int last_record_channel = -1;
  int last_record_epoch = -1;

  function automatic void check_record_fields(record_t record);
    int channel = record_channel(record);
    int epoch = record_epoch(record);
    check(channel < total_channels, $sformatf("record for channel %0d of %0d", channel, total_channels));
    check(record.word[0][47:33] == 0, $sformatf("header reserved bits set: 0x%016h", record.word[0]));
    check(record.word[1][63:48] == 0, $sformatf("main peak reserved bits set: 0x%016h", record.word[1]));
    check(record.word[2][63:48] == 0, $sformatf("secondary peak reserved bits set: 0x%016h", record.word[2]));
    check(record.word[3][63:21] == 0, $sformatf("tracker word reserved bits set: 0x%016h", record.word[3]));
    check(record_iterations(record) >= 1 && record_iterations(record) <= 8,
          $sformatf("record channel %0d runs %0d iterations", channel, record_iterations(record)));
    if (epoch == last_record_epoch)
      check(channel > last_record_channel,
            $sformatf("epoch %0d: channel %0d follows channel %0d", epoch, channel, last_record_channel));
    last_record_channel = channel;
    last_record_epoch = epoch;
  endfunction

  // CHANNEL REFERENCE
  localparam int MAX_CHANNELS = 28;
  localparam int MAX_MARKERS = 48;
  localparam int TAPS = 12;
  localparam int TAP_SPACING = 8;
  localparam int ACC_MAX = (1 << 21) - 1;
  localparam int ACC_MIN = -(1 << 21);

  typedef struct packed {
    logic        enable;
    logic [31:0] carr_freq;
    logic [31:0] code_freq;
    logic [31:0] carr_init;
    logic [31:0] code_init;
  } channel_setting_t;

  typedef struct packed {
    logic             active;
    channel_setting_t setting;
    logic [31:0]      carrier;
    logic [31:0]      fraction;
    logic [9:0]       g1;
    logic [9:0]       g2;
    logic [87:0]      history;                // bit d holds the chip of d+1 samples ago, 1 for -1
  } channel_state_t;

  typedef logic [TAPS-1:0][47:0] dump_t;

  channel_setting_t channel_written [MAX_CHANNELS];
  channel_setting_t channel_at_marker [MAX_MARKERS][MAX_CHANNELS];
  channel_state_t   reference_state [MAX_CHANNELS];
  dump_t            expected_dump [MAX_MARKERS][MAX_CHANNELS];
  bit               expected_valid [MAX_MARKERS][MAX_CHANNELS];
  longint           marker_edge [MAX_MARKERS];
  int               markers_done = 0;            // markers the reference has applied
  int               marker_base = 0;             // strobe index of marker 0 since the last core reset
  longint           lag_low = 0;                 // core edges from a sample's clk_sample edge to its send,
  longint           lag_high = -1;               // as a range narrowed by matched dumps, empty until aligned

  logic signed [2:0] cos_table [8] = '{3'sd2, 3'sd1, -3'sd1, -3'sd2, -3'sd2, -3'sd1, 3'sd1, 3'sd2};
  logic signed [2:0] sin_table [8] = '{3'sd1, 3'sd2, 3'sd2, 3'sd1, -3'sd1, -3'sd2, -3'sd2, -3'sd1};

  function automatic void snapshot_channel_registers();
    int marker = strobe_count - marker_base;
    if (marker >= 0 && marker < MAX_MARKERS)
      channel_at_marker[marker] = channel_written;
  endfunction

  function automatic logic chip_bit(logic [9:0] g1, logic [9:0] g2, logic [3:0] tap1, logic [3:0] tap2);
    logic out = g1[9];
    if (tap1 >= 1 && tap1 <= 10)
      out ^= g2[tap1 - 1];
    if (tap2 >= 1 && tap2 <= 10)
      out ^= g2[tap2 - 1];
    return out;
  endfunction

  function automatic int saturate(int value, inout bit saturated);
    if (value > ACC_MAX) begin
      saturated = 1'b1;
      return ACC_MAX;
    end
    if (value < ACC_MIN) begin
      saturated = 1'b1;
      return ACC_MIN;
    end
    return value;
  endfunction

  // Integrates sample edges [first_edge, stop_edge) into twelve dump words, leaving out the edges
  // [gap_first, gap_stop) that the stream never sent
  function automatic dump_t integrate(inout channel_state_t state, input longint first_edge, input longint stop_edge,
                                      input logic [1:0] tag, input longint gap_first = 0, input longint gap_stop = 0);
    int sum_i [TAPS];
    int sum_q [TAPS];
    bit saturated_i [TAPS];
    bit saturated_q [TAPS];
    dump_t words;
    for (int tap = 0; tap < TAPS; tap++) begin
      sum_i[tap] = 0;
      sum_q[tap] = 0;
      saturated_i[tap] = 1'b0;
      saturated_q[tap] = 1'b0;
    end
    for (longint edge_number = first_edge; edge_number < stop_edge; edge_number++) begin
      logic [7:0] sample = sample_at(edge_number);
      int in_phase = int'($signed(sample[7:4]));
      int quadrature = int'($signed(sample[3:0]));
      int cosine = int'(cos_table[state.carrier[31:29]]);
      int sine = int'(sin_table[state.carrier[31:29]]);
      int baseband_i = in_phase * cosine + quadrature * sine;
      int baseband_q = quadrature * cosine - in_phase * sine;
      logic prompt = chip_bit(state.g1, state.g2, state.setting.code_init[23:20], state.setting.code_init[27:24]);
      logic [32:0] fraction;
      if (edge_number >= gap_first && edge_number < gap_stop)
        continue;
      for (int tap = 0; tap < TAPS; tap++) begin
        logic chip = tap == 0 ? prompt : state.history[TAP_SPACING * tap - 1];
        sum_i[tap] = saturate(chip ? sum_i[tap] - baseband_i : sum_i[tap] + baseband_i, saturated_i[tap]);
        sum_q[tap] = saturate(chip ? sum_q[tap] - baseband_q : sum_q[tap] + baseband_q, saturated_q[tap]);
      end
      state.carrier += state.setting.carr_freq;
      fraction = {1'b0, state.fraction} + {1'b0, state.setting.code_freq};
      state.fraction = fraction[31:0];
      if (fraction[32]) begin
        state.g1 = {state.g1[8:0], state.g1[2] ^ state.g1[9]};
        state.g2 = {state.g2[8:0], state.g2[1] ^ state.g2[2] ^ state.g2[5] ^ state.g2[7] ^ state.g2[8] ^ state.g2[9]};
      end
      state.history = {state.history[86:0], prompt};
    end
    for (int tap = 0; tap < TAPS; tap++)
      words[tap] = {tag, saturated_q[tap], saturated_i[tap], 22'(sum_q[tap]), 22'(sum_i[tap])};
    return words;
  endfunction

  // Applies marker number `marker` to every channel: dumps the epoch that ends there and starts or stops channels
  function automatic void reference_marker(int marker, int epoch_number);
    for (int channel = 0; channel < total_channels; channel++) begin
      channel_state_t state = reference_state[channel];
      expected_valid[marker][channel] = 1'b0;
      if (state.active && marker > 0) begin
        expected_dump[marker][channel] = integrate(state, marker_edge[marker - 1], marker_edge[marker], 2'(epoch_number));
        expected_valid[marker][channel] = 1'b1;
      end
      state.setting = channel_at_marker[marker][channel];
      if (state.setting.enable && !state.active) begin
        state.carrier = state.setting.carr_init;
        state.fraction = '0;
        state.g1 = state.setting.code_init[9:0];
        state.g2 = state.setting.code_init[19:10];
        state.history = '0;
      end
      state.active = state.setting.enable;
      reference_state[channel] = state;
    end
  endfunction

  function automatic void reference_reset();
    for (int channel = 0; channel < MAX_CHANNELS; channel++) begin
      reference_state[channel] = '0;
      channel_written[channel] = '0;
    end
    markers_done = 0;
    marker_base = strobe_count;
    lag_low = 0;
    lag_high = -1;
  endfunction

  // DUMP CHECKS
  int first_epoch = 1;                          // EPOCH after the first marker that follows a core reset

  function automatic int dumped_epoch(int marker);
    return first_epoch + marker - 1;
  endfunction

  function automatic int slot_of(int epoch_number);
    return ((epoch_number % 3) + 3) % 3;
  endfunction

  task automatic read_dump(int receiver_channel, int slot, output dump_t words);
    int partition = receiver_channel / channels;
    int channel = receiver_channel % channels;
    int id [2*TAPS];
    response_t done;
    for (int tap = 0; tap < TAPS; tap++) begin
      int address = slot * 64 + channel * 8 + tap % 6;
      id[2 * tap] = axi_read_post(dump_address(partition, tap / 6, address, 0));
      id[2 * tap + 1] = axi_read_post(dump_address(partition, tap / 6, address, 1));
    end
    for (int tap = 0; tap < TAPS; tap++) begin
      logic [31:0] low;
      axi_read_wait(id[2 * tap], done);
      check(done.response == OKAY, $sformatf("dump read channel %0d tap %0d: RRESP %0d", receiver_channel, tap, done.response));
      low = done.data;
      axi_read_wait(id[2 * tap + 1], done);
      check(done.response == OKAY && done.data[31:16] == 0,
            $sformatf("dump read channel %0d tap %0d high word: 0x%08h RRESP %0d", receiver_channel, tap, done.data, done.response));
      words[tap] = {done.data[15:0], low};
    end
  endtask

  // MARKER PLACEMENT
  // A strobe captured at core edge S puts its marker on the first sample sent at core edge S+2 or later. The
  // sample captured at clk_sample edge k is sent at core edge sample_core[k] + lag, where the lag is fixed from
  // one FIFO start to the next but not seen at the ports. Strobes at one phase against the sample clock all
  // agree on the marker for any lag of the range, and a strobe at a new phase may need a dump to decide.
  function automatic longint marker_sample(int strobe, longint lag);
    for (longint edge_number = strobe_sample_edges[strobe] - 20; edge_number <= strobe_sample_edges[strobe] + 20;
         edge_number++)
      if (sample_core.exists(edge_number) && sample_core[edge_number] + lag >= strobe_cycles[strobe] + 2)
        return edge_number;
    return -1;
  endfunction

  function automatic void narrow_lag(int strobe, longint edge_number);
    longint low = strobe_cycles[strobe] + 2 - sample_core[edge_number];
    longint high = strobe_cycles[strobe] + 1 - sample_core[edge_number - 1];
    lag_low = low > lag_low ? low : lag_low;
    lag_high = high < lag_high ? high : lag_high;
  endfunction

  // Finds the samples of markers `start` and `start` + 1 from the first dump of a channel that started at `start`
  task automatic align_reference(int start = 0, int delay_low = -16, int delay_high = 16);
    int probe = -1;
    int strobe = marker_base + start;
    longint first_edge = -1;
    longint last_edge = -1;
    longint low = 0;
    longint high = -1;
    bit matched = 1'b0;
    dump_t seen;
    for (int channel = 0; channel < total_channels; channel++)
      if (channel_at_marker[start][channel].enable && (start == 0 || !channel_at_marker[start - 1][channel].enable)
          && probe < 0)
        probe = channel;
    if (probe < 0 || strobe_count - marker_base < start + 2) begin
      fail($sformatf("bench: no channel started at marker %0d, or no marker after it, to align the reference on", start));
      return;
    end
    read_dump(probe, slot_of(dumped_epoch(start + 1)), seen);
    for (int delay = delay_low; delay <= delay_high; delay++) begin
      longint edge_number = strobe_sample_edges[strobe] + delay;
      if (!sample_core.exists(edge_number) || !sample_core.exists(edge_number - 1))
        continue;
      for (longint lag = strobe_cycles[strobe] + 2 - sample_core[edge_number];
           lag <= strobe_cycles[strobe] + 1 - sample_core[edge_number - 1]; lag++) begin
        longint next_edge = marker_sample(strobe + 1, lag);
        if (next_edge != last_edge || edge_number != first_edge) begin
          channel_state_t state = '0;
          state.setting = channel_at_marker[start][probe];
          state.active = 1'b1;
          state.carrier = state.setting.carr_init;
          state.g1 = state.setting.code_init[9:0];
          state.g2 = state.setting.code_init[19:10];
          first_edge = edge_number;
          last_edge = next_edge;
          matched = integrate(state, edge_number, next_edge, 2'(dumped_epoch(start + 1))) == seen;
          if (matched)
            $display("reference aligned: markers %0d and %0d on sample edges %0d and %0d after strobe capture (channel %0d)",
                     start, start + 1, edge_number - strobe_sample_edges[strobe],
                     next_edge - strobe_sample_edges[strobe + 1], probe);
        end
        if (matched) begin
          if (high < low)
            low = lag;
          high = lag;
        end
      end
    end
    lag_low = low;
    lag_high = high;
    if (high < low)
      fail($sformatf("dump of channel %0d matches no marker position from %0d to %0d samples after the strobe (tap 0 0x%012h)",
                     probe, delay_low, delay_high, seen[0]));
  endtask

  // Places marker `marker`, reading the dump of a channel that runs into it when the lag range leaves two samples
  task automatic place_marker(int marker, output longint edge_number);
    int strobe = marker_base + marker;
    longint early = marker_sample(strobe, lag_high);
    longint late = marker_sample(strobe, lag_low);
    int probe = -1;
    int started = 0;
    dump_t seen;
    edge_number = early;
    if (lag_high < lag_low || early < 0 || late < 0) begin
      fail($sformatf("bench: marker %0d placed before the reference is aligned", marker));
      return;
    end
    if (early == late)
      return;
    for (int channel = 0; channel < total_channels; channel++) begin
      if (reference_state[channel].active && probe < 0)
        probe = channel;
      started += channel_at_marker[marker][channel].enable;
    end
    if (probe < 0) begin
      if (started != 0)
        fail($sformatf("bench: marker %0d at a new phase starts channels with none running into it", marker));
      return;
    end
    if (strobe_count - marker_base > marker + 2) begin
      fail($sformatf("bench: marker %0d at a new phase placed after its dump slot was written again", marker));
      return;
    end
    while (core_cycle < strobe_cycles[strobe] + 100)
      @(posedge clk_core);
    read_dump(probe, slot_of(dumped_epoch(marker)), seen);
    for (longint candidate = early; candidate <= late; candidate++) begin
      channel_state_t state = reference_state[probe];
      if (integrate(state, marker_edge[marker - 1], candidate, 2'(dumped_epoch(marker))) == seen) begin
        edge_number = candidate;
        narrow_lag(strobe, candidate);
        $display("marker %0d placed on sample edge %0d after strobe capture (channel %0d)", marker,
                 candidate - strobe_sample_edges[strobe], probe);
        return;
      end
    end
    fail($sformatf("dump of channel %0d matches no position of marker %0d from sample edge %0d to %0d", probe, marker,
                   early, late));
  endtask

  // Applies every marker strobed so far
  task automatic reference_catch_up();
    while (markers_done < strobe_count - marker_base && markers_done < MAX_MARKERS) begin
      place_marker(markers_done, marker_edge[markers_done]);
      reference_marker(markers_done, dumped_epoch(markers_done));
      markers_done++;
    end
  endtask

  task automatic check_dumps(int marker, string what);
    dump_t seen;
    int checked = 0;
    reference_catch_up();
    for (int channel = 0; channel < total_channels; channel++) begin
      if (!expected_valid[marker][channel])
        continue;
      read_dump(channel, slot_of(dumped_epoch(marker)), seen);
      checked++;
      for (int tap = 0; tap < TAPS; tap++)
        check(seen[tap] === expected_dump[marker][channel][tap],
              $sformatf("%s: epoch %0d channel %0d tap %0d dump 0x%012h, expected 0x%012h", what, dumped_epoch(marker),
                        channel, tap, seen[tap], expected_dump[marker][channel][tap]));
    end
    $display("%s: epoch %0d dumps of %0d channels checked", what, dumped_epoch(marker), checked);
  endtask

  // CHANNEL SETUP
  task automatic channel_write(int receiver_channel, int register_index, logic [31:0] value);
    int partition = receiver_channel / channels;
    int channel = receiver_channel % channels;
    axi_write(channel_address(partition, channel, register_index), value);
    case (register_index)
      CH_CTRL: channel_written[receiver_channel].enable = value[0];
      CH_CARR_FREQ: channel_written[receiver_channel].carr_freq = value;
      CH_CODE_FREQ: channel_written[receiver_channel].code_freq = value;
      CH_CARR_INIT: channel_written[receiver_channel].carr_init = value;
      CH_CODE_INIT: channel_written[receiver_channel].code_init = value & 32'h0FFF_FFFF;
      default: ;
    endcase
  endtask

  // G2 taps of PRN 1 to 12 (IS-GPS-200, Table 3-Ia)
  int prn_taps [12][2] = '{'{2, 6}, '{3, 7}, '{4, 8}, '{5, 9}, '{1, 9}, '{2, 10}, '{1, 8}, '{2, 9}, '{3, 10}, '{2, 3},
                          '{3, 4}, '{5, 6}};

  localparam logic [31:0] NOMINAL_CODE_FREQ = 32'd129_227_987;   // 1.023 Mchip/s at 34 MS/s

  task automatic setup_channel(int receiver_channel, bit enable, int satellite = -1);
    int prn = satellite >= 0 ? satellite : receiver_channel % 12;
    channel_write(receiver_channel, CH_CARR_FREQ, 32'h0080_0000 * (receiver_channel + 1));
    channel_write(receiver_channel, CH_CODE_FREQ, NOMINAL_CODE_FREQ + 32'(receiver_channel * 997));
    channel_write(receiver_channel, CH_CARR_INIT, 32'h1357_9BDF * receiver_channel);
    channel_write(receiver_channel, CH_CODE_INIT, {4'h0, 4'(prn_taps[prn][1]), 4'(prn_taps[prn][0]),
                                                   10'(10'h3FF - receiver_channel), 10'h3FF});
    channel_write(receiver_channel, CH_CTRL, 32'(enable));
  endtask

  // REGISTER MAP
  localparam logic [15:0] ID            = 16'h0000;
  localparam logic [15:0] CTRL          = 16'h0004;
  localparam logic [15:0] STATUS        = 16'h0008;
  localparam logic [15:0] IRQ_ENABLE    = 16'h000C;
  localparam logic [15:0] DROP_COUNT    = 16'h0010;
  localparam logic [15:0] EPOCH         = 16'h0014;
  localparam logic [15:0] ITER_MAX      = 16'h0018;
  localparam logic [15:0] DET_FLOOR     = 16'h001C;
  localparam logic [15:0] AMP_FLOOR     = 16'h0020;
  localparam logic [15:0] MIN_SEP       = 16'h0024;
  localparam logic [15:0] MAX_STEP      = 16'h0028;
  localparam logic [15:0] CONV_STEP     = 16'h002C;
  localparam logic [15:0] SEARCH_OFFSET = 16'h0030;
  localparam logic [15:0] TRK_THRESH    = 16'h0034;
  localparam logic [15:0] TRK_PERSIST   = 16'h0038;
  localparam logic [15:0] TRK_FLAGS     = 16'h003C;

  localparam int CH_CTRL      = 0;
  localparam int CH_CARR_FREQ = 1;
  localparam int CH_CODE_FREQ = 2;
  localparam int CH_CARR_INIT = 3;
  localparam int CH_CODE_INIT = 4;

  localparam logic [31:0] CTRL_EST_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_FORCE_ITER = 32'h2;
  localparam logic [31:0] CTRL_TRK_ENABLE = 32'h4;

  int channels = 6;                               // per partition, read from ID

  function automatic logic [15:0] channel_address(int partition, int channel, int register_index);
    return 16'h1000 + 16'(4 * (partition * 64 + channel * 8 + register_index));
  endfunction

  function automatic logic [15:0] state_address(int receiver_channel, int word);
    return 16'h0400 + 16'(16 * receiver_channel + 4 * word);
  endfunction

  function automatic logic [15:0] shape_address(int entry, int high);
    return 16'h2000 + 16'(8 * entry + 4 * high);
  endfunction

  function automatic logic [15:0] history_address(int entry, int high);
    return 16'h3000 + 16'(8 * entry + 4 * high);
  endfunction

  function automatic logic [15:0] dump_address(int partition, int bank, int address, int high);
    return 16'h4000 + 16'(8 * (partition * 512 + bank * 256 + address) + 4 * high);
  endfunction

  // BENCH RANDOM NUMBERS
  // Kept apart from $urandom, which the gate-level runs reseed.
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // RESETS
  bit power_on_done = 1'b0;                       // no output is judged before the first reset has acted

  // Core and AXI leave reset first and the sample domain last, so that the first sample written is known
  task automatic reset_all_domains(int core_cycles = 16);
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    rst_sample_n = 1'b0;
    core_wait(core_cycles);
    axi_wait(1);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    core_wait(8);
    release_sample_reset();
    core_wait(8);
    power_on_done = 1'b1;
  endtask

  // Releases rst_sample_n after a sample edge, and the write side captures its first sample four edges later
  task automatic release_sample_reset();
    sample_wait(1);
    rst_sample_n = 1'b1;
    sample_origin = sample_edges + 5;
  endtask

  task automatic pulse_reset(bit core, bit axi, bit sample, int core_cycles);
    if (core)
      rst_core_n = 1'b0;
    if (axi)
      rst_axi_n = 1'b0;
    if (sample)
      rst_sample_n = 1'b0;
    core_wait(core_cycles);
    if (core)
      rst_core_n = 1'b1;
    if (axi)
      rst_axi_n = 1'b1;
    if (sample) begin
      rst_sample_n = 1'b1;
      sample_origin = sample_edges + 5;
    end
  endtask

  // TEST: REGISTER MAP
  typedef struct {
    logic [15:0] address;
    logic [31:0] mask;
  } field_t;

  field_t control_registers[] = '{
    '{CTRL, 32'h7}, '{IRQ_ENABLE, 32'h1F}, '{ITER_MAX, 32'hF}, '{DET_FLOOR, 32'hFFFF}, '{AMP_FLOOR, 32'hFFFF},
    '{MIN_SEP, 32'hFFFF}, '{MAX_STEP, 32'hFFFF}, '{CONV_STEP, 32'hFFFF}, '{SEARCH_OFFSET, 32'hFFFF},
    '{TRK_THRESH, 32'hFFFF}, '{TRK_PERSIST, 32'hF}};

  function automatic logic [31:0] pattern(int a, int b, int c);
    return 32'(a * 32'h01000193) ^ 32'(b * 32'h9E3779B1) ^ 32'(c * 32'h7FEB352D) ^ 32'hC3A5_5A3C;
  endfunction

  task automatic read_identity();
    logic [31:0] data;
    axi_read(ID, data);
    check(data[31:16] == 16'h4843 && data[7:0] == 8'd4, $sformatf("ID reads 0x%08h", data));
    check(data[15:8] >= 5 && data[15:8] <= 7, $sformatf("ID gives %0d channels a partition", data[15:8]));
    if (data[15:8] >= 5 && data[15:8] <= 7)
      channels = int'(data[15:8]);
    total_channels = 4 * channels;
  endtask

  task automatic test_registers();
    logic [31:0] data;
    int id[$];
    response_t done;

    read_identity();

    // Values after reset
    axi_expect(STATUS, 32'h0, '1, "after reset");
    axi_expect(DROP_COUNT, 32'h0, '1, "after reset");
    axi_expect(TRK_FLAGS, 32'h0, '1, "after reset");
    check(!irq, "irq high after reset");

    // Read and write of every control field
    foreach (control_registers[i]) begin
      axi_write(control_registers[i].address, 32'hFFFF_FFFF);
      axi_expect(control_registers[i].address, control_registers[i].mask, '1, "all ones written");
      axi_write(control_registers[i].address, 32'h0);
      axi_expect(control_registers[i].address, 32'h0, '1, "zero written");
    end

    // Distinct values, written back to back, to catch decode aliases
    foreach (control_registers[i])
      id.push_back(axi_write_post(control_registers[i].address, pattern(i, 1, 0)));
    foreach (id[i]) begin
      axi_write_wait(id[i], done);
      check(done.response == OKAY, $sformatf("back-to-back write %0d: BRESP %0d", i, done.response));
    end
    id.delete();
    foreach (control_registers[i])
      id.push_back(axi_read_post(control_registers[i].address));
    foreach (id[i]) begin
      axi_read_wait(id[i], done);
      check(done.response == OKAY && done.data == (pattern(i, 1, 0) & control_registers[i].mask),
            $sformatf("back-to-back read of 0x%04h: 0x%08h resp %0d, expected 0x%08h", control_registers[i].address,
                      done.data, done.response, pattern(i, 1, 0) & control_registers[i].mask));
    end
    id.delete();
    foreach (control_registers[i])
      axi_write(control_registers[i].address, 32'h0);

    // Sticky bits ignore a write of ones while nothing is set
    axi_write(STATUS, 32'hFFFF_FFFF);
    axi_expect(STATUS, 32'h0, '1, "ones written while clear");
    axi_write(IRQ_ENABLE, 32'h1F);
    core_wait(8);
    check(!irq, "irq high with STATUS clear and every source enabled");
    axi_write(IRQ_ENABLE, 32'h0);

    // Read-only registers ignore writes and answer OKAY
    axi_read(ID, data);
    axi_write(ID, 32'h0);
    axi_expect(ID, data, '1, "after a write");
    axi_write(EPOCH, 32'hFFFF);
    axi_expect(EPOCH, 32'h0, '1, "after a write, with no strobe yet");
    axi_write(DROP_COUNT, 32'hFFFF);
    axi_expect(DROP_COUNT, 32'h0, '1, "after a write");
    axi_write(TRK_FLAGS, 32'hFF_FFFF);
    axi_expect(TRK_FLAGS, 32'h0, '1, "after a write");

    // Byte strobes are ignored
    axi_write_wait(axi_write_post(MIN_SEP, 32'h0000_A5C3, 0, 0, 4'h0), done);
    check(done.response == OKAY, "write with no byte strobe refused");
    axi_expect(MIN_SEP, 32'h0000_A5C3, '1, "written with no byte strobe");
    axi_write_wait(axi_write_post(MIN_SEP, 32'h0000_3C5A, 0, 0, 4'h1), done);
    axi_expect(MIN_SEP, 32'h0000_3C5A, '1, "written with one byte strobe");
    axi_write(MIN_SEP, 32'h0);

    // Unused addresses
    foreach (unused_addresses[i]) begin
      axi_read(unused_addresses[i], data, SLVERR);
      check(data == 0, $sformatf("unused address 0x%04h reads 0x%08h", unused_addresses[i], data));
      axi_write(unused_addresses[i], 32'hFFFF_FFFF, SLVERR);
    end

    // Channel registers
    for (int partition = 0; partition < 4; partition++)
      for (int channel = 0; channel < channels; channel++) begin
        axi_write(channel_address(partition, channel, CH_CTRL), 32'h0);
        for (int register_index = CH_CARR_FREQ; register_index <= CH_CODE_INIT; register_index++)
          id.push_back(axi_write_post(channel_address(partition, channel, register_index),
                                      pattern(partition, channel, register_index)));
      end
    foreach (id[i]) begin
      axi_write_wait(id[i], done);
      check(done.response == OKAY, $sformatf("channel register write %0d: BRESP %0d", i, done.response));
    end
    id.delete();
    for (int partition = 0; partition < 4; partition++)
      for (int channel = 0; channel < channels; channel++) begin
        axi_expect(channel_address(partition, channel, CH_CTRL), 32'h0, '1, "channel CTRL");
        for (int register_index = CH_CARR_FREQ; register_index <= CH_CODE_INIT; register_index++)
          axi_expect(channel_address(partition, channel, register_index),
                     pattern(partition, channel, register_index) & (register_index == CH_CODE_INIT ? 32'h0FFF_FFFF : '1),
                     '1, $sformatf("partition %0d channel %0d register %0d", partition, channel, register_index));
        for (int register_index = 5; register_index < 8; register_index++) begin
          axi_read_wait(axi_read_post(channel_address(partition, channel, register_index)), done);
          check(done.data == 0, $sformatf("reserved channel register %0d reads 0x%08h", register_index, done.data));
        end
      end

    // Channel numbers past CHANNELS
    for (int partition = 0; partition < 4; partition++)
      for (int channel = channels; channel < 8; channel++) begin
        axi_write(channel_address(partition, channel, CH_CARR_FREQ), 32'h1234_5678, SLVERR);
        axi_read(channel_address(partition, channel, CH_CARR_FREQ), data, SLVERR);
        check(data == 0, $sformatf("missing channel %0d of partition %0d reads 0x%08h", channel, partition, data));
      end

    // Estimator state: read-only words and missing channels
    axi_write(state_address(0, 1), 32'h1, SLVERR);
    axi_write(state_address(total_channels - 1, 2), 32'h1, SLVERR);
    axi_write(state_address(3, 3), 32'h1, SLVERR);
    axi_read(state_address(total_channels, 0), data, SLVERR);
    check(data == 0, $sformatf("missing channel %0d state reads 0x%08h", total_channels, data));
    axi_write(state_address(total_channels, 0), 32'h1, SLVERR);
    axi_read(state_address(31, 3), data, SLVERR);

    // Estimator start delays
    for (int channel = 0; channel < total_channels; channel++)
      id.push_back(axi_write_post(state_address(channel, 0), pattern(channel, 7, 3)));
    foreach (id[i]) begin
      axi_write_wait(id[i], done);
      check(done.response == OKAY, $sformatf("DELAY_INIT write %0d: BRESP %0d", i, done.response));
    end
    id.delete();
    for (int channel = 0; channel < total_channels; channel++)
      axi_expect(state_address(channel, 0), pattern(channel, 7, 3), '1, $sformatf("DELAY_INIT of channel %0d", channel));

    // Shape table staging: the low word waits for the high word
    axi_write(shape_address(3, 0), 32'h1111_0003);
    axi_write(shape_address(3, 1), 32'hA000_0003);
    axi_write(shape_address(255, 0), 32'h2222_00FF);
    axi_write(shape_address(255, 1), 32'hB000_00FF);
    axi_expect(shape_address(3, 0), 32'h1111_0003, '1, "shape entry 3 low");
    axi_expect(shape_address(3, 1), 32'hA000_0003, '1, "shape entry 3 high");
    axi_expect(shape_address(255, 0), 32'h2222_00FF, '1, "shape entry 255 low");
    axi_expect(shape_address(255, 1), 32'hB000_00FF, '1, "shape entry 255 high");
    axi_write(shape_address(3, 0), 32'h3333_3333);
    axi_expect(shape_address(3, 0), 32'h1111_0003, '1, "shape entry 3 low, high word not yet written");
    axi_write(shape_address(255, 1), 32'hC000_00FF);
    axi_expect(shape_address(255, 0), 32'h3333_3333, '1, "shape entry 255 low, staged through entry 3");
    axi_expect(shape_address(255, 1), 32'hC000_00FF, '1, "shape entry 255 high");
    axi_expect(shape_address(3, 0), 32'h1111_0003, '1, "shape entry 3 low, unchanged");

    // Read-only windows
    axi_read(history_address(0, 0), data);
    axi_write(history_address(0, 0), 32'h0, SLVERR);
    axi_write(history_address(255, 1), 32'h0, SLVERR);
    axi_read(dump_address(0, 0, 0, 1), data);
    check(data[31:16] == 0, $sformatf("dump word high half reads 0x%08h", data));
    axi_write(dump_address(0, 0, 0, 0), 32'h0, SLVERR);
    axi_write(dump_address(3, 1, 255, 1), 32'h0, SLVERR);
  endtask

  logic [15:0] unused_addresses[] = '{16'h0040, 16'h0044, 16'h0080, 16'h00FC, 16'h0100, 16'h0200, 16'h03FC,
                                      16'h0600, 16'h0800, 16'h0FFC, 16'h1400, 16'h1FFC, 16'h2800, 16'h2FFC,
                                      16'h3800, 16'h3FFC, 16'h8000, 16'hC000, 16'hFFFC};

  // ESTIMATOR SETUP
  logic [63:0] shape_vector [0:255];
  bit          use_shape_vector = 1'b0;

  function automatic logic [63:0] shape_entry(int entry);
    int distance = entry < 128 ? 128 - entry : entry - 128;
    int value = distance >= 64 ? 0 : 16'h4000 - distance * 256;
    int slope = distance >= 64 ? 0 : (entry < 128 ? 256 : -256);
    if (use_shape_vector)
      return shape_vector[entry];
    return {32'h0, 16'(slope), 16'(value)};
  endfunction

  task automatic load_shape_table();
    int id[$];
    response_t done;
    for (int entry = 0; entry < 256; entry++) begin
      logic [63:0] value = shape_entry(entry);
      id.push_back(axi_write_post(shape_address(entry, 0), value[31:0]));
      id.push_back(axi_write_post(shape_address(entry, 1), value[63:32]));
    end
    foreach (id[i]) begin
      axi_write_wait(id[i], done);
      check(done.response == OKAY, $sformatf("shape table write %0d: BRESP %0d", i, done.response));
    end
  endtask

  task automatic check_shape_table(int step = 1);
    int id[$];
    response_t done;
    for (int entry = 0; entry < 256; entry += step) begin
      id.push_back(axi_read_post(shape_address(entry, 0)));
      id.push_back(axi_read_post(shape_address(entry, 1)));
    end
    for (int entry = 0, index = 0; entry < 256; entry += step, index += 2) begin
      logic [63:0] value;
      axi_read_wait(id[index], done);
      value[31:0] = done.data;
      axi_read_wait(id[index + 1], done);
      value[63:32] = done.data;
      check(value === shape_entry(entry), $sformatf("shape entry %0d reads 0x%016h, expected 0x%016h", entry, value,
                                                    shape_entry(entry)));
    end
  endtask

  task automatic setup_estimator(bit force_iterations, int iterations = 8);
    axi_write(ITER_MAX, 32'(iterations));
    axi_write(DET_FLOOR, 32'h0100);
    axi_write(AMP_FLOOR, 32'd50);
    axi_write(MIN_SEP, 32'h0400);
    axi_write(MAX_STEP, 32'h0800);
    axi_write(CONV_STEP, 32'h0010);
    axi_write(SEARCH_OFFSET, 32'h0800);
    axi_write(TRK_THRESH, 32'h0200);
    axi_write(TRK_PERSIST, 32'd3);
    axi_write(CTRL, CTRL_EST_ENABLE | CTRL_TRK_ENABLE | (force_iterations ? CTRL_FORCE_ITER : 32'h0));
  endtask

  // RECORD CHECKS
  task automatic wait_records(int count, int timeout_cycles, string what);
    longint limit = core_cycle + timeout_cycles;
    while (records.size() < count && core_cycle < limit)
      @(negedge clk_core);
    check(records.size() >= count, $sformatf("%s: %0d records after %0d core cycles, expected %0d", what, records.size(),
                                             timeout_cycles, count));
  endtask

  // Records of one epoch must cover exactly the channels set in `enabled`, in channel order
  function automatic void check_epoch_records(int epoch_number, logic [MAX_CHANNELS-1:0] enabled, string what,
                                              int iterations = 0);
    logic [MAX_CHANNELS-1:0] seen = '0;
    foreach (records[i]) begin
      if (record_epoch(records[i]) != (epoch_number & 16'hFFFF))
        continue;
      seen[record_channel(records[i])] = 1'b1;
      if (iterations > 0)
        check(record_iterations(records[i]) == iterations,
              $sformatf("%s: channel %0d ran %0d iterations, expected %0d", what, record_channel(records[i]),
                        record_iterations(records[i]), iterations));
    end
    check(seen == enabled, $sformatf("%s: epoch %0d records for channels 0x%07h, expected 0x%07h", what, epoch_number,
                                     seen, enabled));
  endfunction

  function automatic logic [MAX_CHANNELS-1:0] enabled_at(int marker);
    logic [MAX_CHANNELS-1:0] mask = '0;
    for (int channel = 0; channel < total_channels; channel++)
      mask[channel] = channel_at_marker[marker][channel].enable;
    return mask;
  endfunction

  // TEST: IDLE
  task automatic test_idle();
    read_identity();
    setup_estimator(1'b0, 8);
    axi_write(IRQ_ENABLE, 32'h1F);
    start_epochs(2000);
    for (int marker = 0; marker < 6; marker++) begin
      wait (strobe_count - marker_base == marker + 1);
      axi_wait(200);
      axi_expect(EPOCH, 32'(first_epoch + marker), 32'hFFFF, "with every channel off");
    end
    check(words_taken == 0, $sformatf("%0d result words with every channel off", words_taken));
    check(!irq, "irq with every channel off");
    axi_expect(STATUS, 32'h0, '1, "with every channel off");
    $display("FIGURE idle_end_ns %0d", longint'($realtime));

    // Partitions with every channel off still report each marker, so one channel is fitted alone
    setup_channel(channels + 1, 1'b1);
    wait (strobe_count - marker_base == 8);
    stop_epochs();
    wait_epoch_records(7, 1, 20000, "one channel after idle");
    check(records.size() == 1 && record_channel(records[0]) == channels + 1 && record_epoch(records[0]) == 7,
          $sformatf("one channel after idle: %0d records, first channel %0d epoch %0d", records.size(),
                    records.size() ? record_channel(records[0]) : -1, records.size() ? record_epoch(records[0]) : -1));
  endtask

  // VECTOR CASES
  localparam int CASE_LINES = 8192;

  logic [31:0] case_params [0:15];
  logic [63:0] case_setup [0:CASE_LINES-1];      // {sample line, address, data}
  logic [63:0] case_records [0:CASE_LINES-1];
  logic [63:0] case_dumps [0:CASE_LINES-1];
  int          case_sample_lines;
  int          case_setup_writes;
  int          case_first_strobe;
  int          case_strobe_period;
  int          case_strobes;
  int          case_align_first;
  int          case_align_sets;
  int          case_records_per_set;
  int          case_dump_words;
  int          case_channels;

  task automatic load_case(string name);
    string path = {"tests/cases/", name};
    $readmemh({path, "_params.hex"}, case_params);
    $readmemh({path, "_samples.hex"}, sample_vector);
    $readmemh({path, "_setup.hex"}, case_setup);
    $readmemh({path, "_records.hex"}, case_records);
    $readmemh({path, "_dumps.hex"}, case_dumps);
    case_sample_lines = int'(case_params[0]);
    case_setup_writes = int'(case_params[1]);
    case_first_strobe = int'(case_params[2]);
    case_strobe_period = int'(case_params[3]);
    case_strobes = int'(case_params[4]);
    case_align_first = int'($signed(case_params[5]));
    case_align_sets = int'(case_params[6]);
    case_records_per_set = int'(case_params[7]);
    case_dump_words = int'(case_params[8]);
    case_channels = int'(case_params[9]);
    $display("case %s: %0d samples, %0d setup writes, %0d strobes every %0d samples, %0d records, %0d dump words",
             name, case_sample_lines, case_setup_writes, case_strobes, case_strobe_period, case_records_per_set,
             case_dump_words);
    check(case_sample_lines > 0 && case_sample_lines <= SAMPLE_DEPTH && case_setup_writes <= CASE_LINES
          && 4 * case_records_per_set * case_align_sets <= CASE_LINES && case_dump_words * case_align_sets <= CASE_LINES,
          $sformatf("case %s: parameter file missing or out of range", name));
  endtask

  // Setup writes, with the bench's copies of the channel registers and shape table kept up to date
  logic [31:0] shape_staging = '0;

  function automatic void note_setup_write(logic [15:0] address, logic [31:0] data);
    if (address >= 16'h1000 && address < 16'h1400) begin
      int partition = int'(address[9:8]);
      int channel = int'(address[7:5]);
      int receiver_channel = channels * partition + channel;
      if (channel < channels)
        case (int'(address[4:2]))
          CH_CTRL: channel_written[receiver_channel].enable = data[0];
          CH_CARR_FREQ: channel_written[receiver_channel].carr_freq = data;
          CH_CODE_FREQ: channel_written[receiver_channel].code_freq = data;
          CH_CARR_INIT: channel_written[receiver_channel].carr_init = data;
          CH_CODE_INIT: channel_written[receiver_channel].code_init = data & 32'h0FFF_FFFF;
          default: ;
        endcase
    end
    if (address >= 16'h2000 && address < 16'h2800) begin
      if (address[2])
        shape_vector[address[10:3]] = {data, shape_staging};
      else
        shape_staging = data;
      use_shape_vector = 1'b1;
    end
  endfunction

  // Writes at sample line 0 go out at once, later ones when their line is presented
  task automatic play_setup();
    int id[$];
    response_t done;
    int later = 0;
    for (int line = 0; line < case_setup_writes; line++) begin
      if (case_setup[line][63:48] != 0) begin
        later++;
        continue;
      end
      id.push_back(axi_write_post(case_setup[line][47:32], case_setup[line][31:0]));
      note_setup_write(case_setup[line][47:32], case_setup[line][31:0]);
    end
    foreach (id[i]) begin
      axi_write_wait(id[i], done);
      check(done.response == OKAY, $sformatf("setup write %0d: BRESP %0d", i, done.response));
    end
    if (later != 0)
      fork
        play_later_setup();
      join_none
  endtask

  task automatic play_later_setup();
    response_t done;
    for (int line = 0; line < case_setup_writes; line++) begin
      logic [15:0] address = case_setup[line][47:32];
      logic [31:0] data = case_setup[line][31:0];
      longint due = longint'(case_setup[line][63:48]);
      if (due == 0)
        continue;
      wait (sample_edges - sample_origin >= due);
      axi_write_wait(axi_write_post(address, data), done);
      note_setup_write(address, data);
      check(done.response == OKAY, $sformatf("mid-run setup write to 0x%04h at line %0d: BRESP %0d", address, due,
                                             done.response));
    end
  endtask

  int max_mismatch_lines = 4;
  int case_iter_max = -1;                         // ITER_MAX written after the setup, -1 to keep the case's own

  task automatic run_case(string name, int ready_stall_percent_during = 0);
    int set = -1;
    int mismatches = 0;
    int first_record;
    longint last_strobe_cycle;

    load_case(name);
    reset_all_domains();
    reference_reset();
    use_sample_vector = 1'b1;
    sample_lines = case_sample_lines;
    records.delete();
    last_record_epoch = -1;
    read_identity();
    check(case_channels == channels, $sformatf("case %s written for %0d channels, ID gives %0d", name, case_channels,
                                               channels));

    play_setup();
    if (case_iter_max >= 0)
      axi_write(ITER_MAX, 32'(case_iter_max));
    check(sample_edges - sample_origin < case_first_strobe,
          $sformatf("case %s: setup finished at sample %0d, after the first strobe at %0d", name,
                    sample_edges - sample_origin, case_first_strobe));
    for (int strobe = 0; strobe < case_strobes; strobe++)
      strobe_schedule.push_back(sample_origin + case_first_strobe + strobe * case_strobe_period);

    ready_stall_percent = ready_stall_percent_during;
    wait (strobe_count - marker_base == case_strobes);
    last_strobe_cycle = strobe_cycles[marker_base + case_strobes - 1];
    wait_records(case_records_per_set, 200_000, name);
    ready_stall_percent = 0;
    if (records.size() < case_records_per_set)
      return;

    // ITER_MAX 0 acts as 1, so the records differ from the model's only in their fits
    if (case_iter_max == 0) begin
      foreach (records[index])
        check(record_iterations(records[index]) == 1,
              $sformatf("case %s with ITER_MAX 0: record %0d runs %0d iterations, expected 1", name, index,
                        record_iterations(records[index])));
      use_sample_vector = 1'b0;
      return;
    end

    // Alignment set from the first header
    for (int candidate = 0; candidate < case_align_sets; candidate++)
      if (case_records[4 * case_records_per_set * candidate][63:48] == records[0].word[0][63:48] && set < 0)
        set = candidate;
    if (set < 0) begin
      for (int candidate = 0; candidate < case_align_sets; candidate++)
        if (case_records[4 * case_records_per_set * candidate + 1] == records[0].word[1])
          $display("case %s: main peak of the first record matches alignment set %0d (marker offset %0d)", name,
                   candidate, case_align_first + candidate);
      fail($sformatf("case %s: first header 0x%016h matches no alignment set", name, records[0].word[0]));
      return;
    end
    $display("case %s: alignment set %0d, marker offset %0d samples", name, set, case_align_first + set);

    // Records, every word in all 64 bits
    first_record = 4 * case_records_per_set * set;
    for (int record = 0; record < case_records_per_set; record++)
      for (int word = 0; word < 4; word++) begin
        logic [63:0] expected = case_records[first_record + 4 * record + word];
        if (records[record].word[word] !== expected) begin
          mismatches++;
          if (mismatches <= max_mismatch_lines)
            $display("case %s: record %0d (channel %0d epoch %0d) word %0d is 0x%016h, expected 0x%016h", name,
                     record, record_channel(records[record]), record_epoch(records[record]), word,
                     records[record].word[word], expected);
        end
      end
    check(mismatches == 0, $sformatf("case %s: %0d result words differ from the model", name, mismatches));
    check(records.size() == case_records_per_set,
          $sformatf("case %s: %0d records, expected %0d", name, records.size(), case_records_per_set));
    if (name == "workload")
      $display("FIGURE refit_cycles %0d", records[case_records_per_set - 1].cycle - last_strobe_cycle);

    // Dump words of the last epochs
    mismatches = 0;
    for (int line = case_dump_words * set; line < case_dump_words * (set + 1); line++) begin
      logic [10:0] index = case_dumps[line][58:48];
      logic [31:0] low;
      logic [31:0] high;
      axi_read(16'h4000 + 16'(8 * index), low);
      axi_read(16'h4000 + 16'(8 * index) + 16'h4, high);
      if ({high, low} !== {16'h0, case_dumps[line][47:0]}) begin
        mismatches++;
        if (mismatches <= 4)
          $display("case %s: dump word %0d (index 0x%03h) is 0x%08h_%08h, expected 0x%012h", name,
                   line - case_dump_words * set, index, high, low, case_dumps[line][47:0]);
      end
    end
    check(mismatches == 0, $sformatf("case %s: %0d dump words differ from the model", name, mismatches));
    use_sample_vector = 1'b0;
  endtask

  // TEST: ITERATION LIMITS
  // ITER_MAX above 8 acts as 8, which the case itself writes, so the records must match the model exactly.
  task automatic test_iteration_limits();
    case_iter_max = 12;
    run_case("clean");
    case_iter_max = 0;
    run_case("clean");
    case_iter_max = -1;
  endtask

  // TEST: STALLS
  // Every read response is held for a few cycles before RREADY, and the result stream stalls at random, while a
  // model case runs and the windows are read back.
  task automatic test_stalls();
    rready_stall = 3;
    bready_stall = 2;
    fork
      run_case("amp2_zero", 30);
      stalled_window_reads();
    join
  endtask

  task automatic stalled_window_reads();
    wait (strobe_count - marker_base == 1);
    repeat (6) begin
      axi_wait(random_range(20, 200));
      for (int entry = 0; entry < 256; entry += 37)
        axi_expect(shape_address(entry, 0), shape_entry(entry) & '1, '1, "stalled shape read");
      for (int channel = 0; channel < total_channels; channel += 5)
        axi_expect(channel_address(channel / channels, channel % channels, CH_CARR_FREQ),
                   channel_written[channel].carr_freq, '1, "stalled read");
      axi_expect(ID, 32'h4843_0004 | (channels << 8), '1, "stalled read");
    end
  endtask

  // COMMON TRAFFIC
  // One channel at the start of each partition, fitted every epoch
  task automatic start_traffic(int epoch, int iterations = 4, int first_channel = 0, int per_partition = 1,
                               int partitions = 4);
    setup_estimator(1'b1, iterations);
    load_shape_table();
    for (int partition = 0; partition < partitions; partition++)
      for (int channel = first_channel; channel < first_channel + per_partition; channel++)
        setup_channel(channels * partition + channel, 1'b1);
    start_epochs(epoch);
  endtask

  // Waits for marker `marker` (counted from 0 since the last core reset) and for its dump to be written
  task automatic wait_marker(int marker);
    wait (strobe_count - marker_base >= marker + 1);
    core_wait(400);
  endtask

  task automatic wait_epoch_records(int epoch_number, int count, int timeout_cycles, string what);
    longint limit = core_cycle + timeout_cycles;
    int seen = 0;
    while (core_cycle < limit) begin
      seen = 0;
      foreach (records[i])
        if (record_epoch(records[i]) == epoch_number)
          seen++;
      if (seen >= count)
        break;
      core_wait(50);
    end
    check(seen >= count, $sformatf("%s: %0d records of epoch %0d, expected %0d", what, seen, epoch_number, count));
  endtask

  function automatic int count_epoch_records(int epoch_number);
    int seen = 0;
    foreach (records[i])
      if (record_epoch(records[i]) == epoch_number)
        seen++;
    return seen;
  endfunction

  // Invalid bit of every record of one epoch, and the start count of the epoch (-1 when it has no record)
  function automatic int epoch_start_count(int epoch_number, bit invalid, string what);
    int start = -1;
    foreach (records[i])
      if (record_epoch(records[i]) == epoch_number) begin
        check(record_invalid(records[i]) == invalid,
              $sformatf("%s: epoch %0d channel %0d invalid bit %b, expected %b", what, epoch_number,
                        record_channel(records[i]), record_invalid(records[i]), invalid));
        if (start >= 0)
          check(record_start_count(records[i]) == start,
                $sformatf("%s: epoch %0d records disagree on the start count", what, epoch_number));
        start = record_start_count(records[i]);
      end
    return start;
  endfunction

  function automatic void check_start_step(int epoch_number, int samples, string what);
    int first = epoch_start_count(epoch_number, 1'b0, what);
    int second = epoch_start_count(epoch_number + 1, 1'b0, what);
    if (first >= 0 && second >= 0)
      check(((second - first) & 16'hFFFF) == samples,
            $sformatf("%s: epochs %0d and %0d start %0d samples apart, expected %0d", what, epoch_number,
                      epoch_number + 1, (second - first) & 16'hFFFF, samples));
  endfunction

  // Every register as after reset
  task automatic check_reset_values(string what);
    axi_expect(STATUS, 32'h0, '1, what);
    axi_expect(EPOCH, 32'h0, '1, what);
    axi_expect(DROP_COUNT, 32'h0, '1, what);
    axi_expect(TRK_FLAGS, 32'h0, '1, what);
    foreach (control_registers[i])
      axi_expect(control_registers[i].address, 32'h0, '1, what);
    for (int channel = 0; channel < total_channels; channel++) begin
      for (int register_index = CH_CTRL; register_index <= CH_CODE_INIT; register_index++)
        axi_expect(channel_address(channel / channels, channel % channels, register_index), 32'h0, '1,
                   $sformatf("%s, channel %0d register %0d", what, channel, register_index));
      axi_expect(state_address(channel, channel % 4), 32'h0, '1, what);
    end
    check(!irq, $sformatf("%s: irq high", what));
    check(!result_valid, $sformatf("%s: result_valid high", what));
  endtask

  // State window against the last record of each channel
  task automatic check_channel_state(string what);
    for (int channel = 0; channel < total_channels; channel++) begin
      int last = -1;
      foreach (records[i])
        if (record_channel(records[i]) == channel)
          last = i;
      if (last < 0)
        continue;
      axi_expect(state_address(channel, 1), {records[last].word[2][47:32], records[last].word[1][47:32]}, '1,
                 $sformatf("%s: DELAY of channel %0d", what, channel));
      axi_expect(state_address(channel, 2), records[last].word[1][31:0], '1,
                 $sformatf("%s: AMP_MAIN of channel %0d", what, channel));
      axi_expect(state_address(channel, 3), records[last].word[2][31:0], '1,
                 $sformatf("%s: AMP_SEC of channel %0d", what, channel));
    end
  endtask

  function automatic longint axi_to_core_edge(longint axi_edge);
    return 2 * axi_edge - 1;
  endfunction

  // TEST: CORE RESET
  task automatic test_reset_core();
    response_t done;
    int write_id;
    int read_id;
    longint limit;

    read_identity();
    start_traffic(1500);
    wait_marker(2);
    align_reference();
    check_dumps(1, "before core reset");
    axi_write(shape_address(7, 0), 32'h5A5A_1234);

    // Settings in every idle channel, so that the reset has something to clear
    for (int partition = 0; partition < 4; partition++)
      for (int channel = 1; channel < channels; channel++)
        for (int register_index = CH_CARR_FREQ; register_index <= CH_CODE_INIT; register_index++)
          channel_write(channels * partition + channel, register_index, pattern(partition, channel, register_index) | 1);

    // Reset while a record is on the port and a write waits for its data
    ready_stall_percent = 60;
    limit = core_cycle + 20000;
    while (!(result_valid && !result_ready) && core_cycle < limit)
      @(negedge clk_core);
    check(result_valid, "core reset: no record on the port to reset under");
    stop_epochs();
    write_id = axi_write_post(DET_FLOOR, 32'h0000_1234, 0, 5);
    axi_wait(2);
    check(write_aw_cycle.exists(write_id), "core reset: write address not taken before the reset");
    pulse_reset(1'b1, 1'b0, 1'b0, 8);
    read_id = axi_read_post(ID);
    axi_write_wait(write_id, done);
    check(done.response == SLVERR, $sformatf("write with data during core reset: BRESP %0d, expected SLVERR",
                                             done.response));
    axi_read_wait(read_id, done);
    check(done.response == OKAY && done.data[31:16] == 16'h4843,
          $sformatf("first read after core reset: 0x%08h resp %0d", done.data, done.response));
    check(axi_to_core_edge(done.request_cycle) > core_reset_u + 4,
          $sformatf("read taken at core edge %0d, before the core domain works (u+4 = %0d)",
                    axi_to_core_edge(done.request_cycle), core_reset_u + 4));
    check(axi_to_core_edge(done.request_cycle) <= core_reset_u + 10,
          $sformatf("read pending since the reset taken only at core edge %0d (u = %0d)",
                    axi_to_core_edge(done.request_cycle), core_reset_u));
    ready_stall_percent = 0;

    // Registers cleared, memories kept
    reference_reset();
    check_reset_values("after core reset");
    check_shape_table(17);
    check_dumps(1, "dump memory after core reset");
    axi_write(shape_address(7, 1), 32'h0000_0007);
    axi_expect(shape_address(7, 0), 32'h0, '1, "staging register after core reset");
    axi_write(shape_address(7, 0), shape_entry(7) >> 0);
    axi_write(shape_address(7, 1), 32'(shape_entry(7) >> 32));

    // Traffic again from the reset state, on the last channel alone in each partition, so that its own clock
    // request must hold the partition's root gate open
    records.delete();
    last_record_epoch = -1;
    start_traffic(1500, 4, channels - 1);
    wait_marker(2);
    align_reference();
    check_dumps(1, "after core reset");
    check_dumps(2, "after core reset");
    wait_epoch_records(2, 4, 20000, "after core reset");
    stop_epochs();
    check_epoch_records(1, enabled_at(0), "after core reset", 4);
    check_epoch_records(2, enabled_at(1), "after core reset", 4);
    check_start_step(1, 1500, "after core reset");
    check_channel_state("after core reset");
  endtask

  // TEST: AXI RESET
  task automatic test_reset_axi();
    response_t done;
    int read_id;
    int write_id;
    int epoch_before;
    logic [31:0] data;
    logic [31:0] previous;
    int carried_count = 0;

    read_identity();
    start_traffic(1500);
    wait_marker(2);
    align_reference();
    core_wait(1000);

    // Bus reset while the core side holds a dump read
    read_id = axi_read_post(dump_address(1, 1, 9, 0));
    wait (read_ar_cycle.exists(read_id));
    axi_wait(1);
    pulse_reset(1'b0, 1'b1, 1'b0, 4);
    write_id = read_id;
    read_id = axi_read_post(EPOCH);
    axi_read_wait(write_id, done);
    check(done.response == LOST, $sformatf("dump read across the bus reset answered (resp %0d)", done.response));
    axi_read_wait(read_id, done);
    check(done.response == OKAY && done.data == 32'd3,
          $sformatf("first read after bus reset: 0x%08h resp %0d, expected EPOCH 3", done.data, done.response));
    check(done.request_cycle > axi_reset_u + 4 && done.request_cycle <= axi_reset_u + 7,
          $sformatf("read pending since the bus reset taken at AXI edge %0d (u = %0d)", done.request_cycle,
                    axi_reset_u));

    // Core side and stream carried on
    axi_expect(ITER_MAX, 32'd4, '1, "after bus reset");
    axi_expect(CTRL, CTRL_EST_ENABLE | CTRL_TRK_ENABLE | CTRL_FORCE_ITER, '1, "after bus reset");
    axi_expect(channel_address(1, 0, CH_CTRL), 32'h3, '1, "after bus reset");
    wait_marker(4);
    check_dumps(3, "after bus reset");
    check_dumps(4, "after bus reset");
    wait_epoch_records(4, 4, 20000, "after bus reset");
    check_epoch_records(2, enabled_at(1), "bus reset");
    check_epoch_records(3, enabled_at(2), "bus reset");
    void'(epoch_start_count(3, 1'b1, "epoch of the bus reset"));
    void'(epoch_start_count(2, 1'b0, "epoch before the bus reset"));
    void'(epoch_start_count(4, 1'b0, "epoch after the bus reset"));
    check_start_step(1, 1500, "bus reset");
    stop_epochs();
    core_wait(6000);

    // A write against the bus reset in every cycle of its transfer, carried out only if the reset is first
    // sampled after the edge that completes it
    for (int late_data = 0; late_data <= 2; late_data += 2)
      for (int offset = 0; offset < 7; offset++) begin
        logic [31:0] value = 32'h0100 + 32'(16 * late_data + offset);
        bit carried;
        axi_read(MIN_SEP, previous);
        axi_wait(1);
        write_id = axi_write_post(MIN_SEP, value, 0, late_data);
        axi_wait(offset);
        pulse_reset(1'b0, 1'b1, 1'b0, 4);
        axi_wait(6);
        carried = write_aw_cycle.exists(write_id) && write_w_cycle.exists(write_id)
                  && axi_reset_t > write_aw_cycle[write_id] && axi_reset_t > write_w_cycle[write_id];
        axi_write_wait(write_id, done);
        carried_count += carried;
        axi_read(MIN_SEP, data);
        check(data == (carried ? value : previous),
              $sformatf("write completed at AXI edges %0d/%0d, bus reset from edge %0d: MIN_SEP 0x%04h, expected 0x%04h",
                        write_aw_cycle.exists(write_id) ? write_aw_cycle[write_id] : -1,
                        write_w_cycle.exists(write_id) ? write_w_cycle[write_id] : -1, axi_reset_t, data,
                        carried ? value : previous));
      end

    check(carried_count > 0 && carried_count < 14,
          $sformatf("bench: bus reset sweep carried out %0d of 14 writes, so it misses an outcome", carried_count));

    // A read against the bus reset, after which the next read gets its own data
    for (int offset = 0; offset < 8; offset++) begin
      axi_wait(1);
      read_id = axi_read_post(dump_address(2, 0, 3, 0));
      axi_wait(offset);
      pulse_reset(1'b0, 1'b1, 1'b0, 4);
      axi_read_wait(read_id, done);
      axi_expect(ITER_MAX, 32'd4, '1, $sformatf("read after a bus reset %0d cycles into a dump read", offset));
    end

    // A strobe while the bus is stopped is ignored
    axi_read(EPOCH, data);
    rst_axi_n = 1'b0;
    axi_wait(2);
    epoch_pulse();
    axi_wait(2);
    rst_axi_n = 1'b1;
    axi_wait(10);
    core_wait(200);
    axi_expect(EPOCH, data, '1, "after a strobe during bus reset");
  endtask

  // TEST: SAMPLE RESET
  task automatic test_reset_sample();
    int start;
    channel_state_t running [4];
    longint sent_low;
    longint sent_high;
    longint stop_edge;

    read_identity();
    start_traffic(1500);
    wait_marker(2);
    align_reference();
    check_dumps(1, "before sample reset");
    core_wait(1500);

    // Reference of the first channel of each partition in epoch 3, and the lag before the reset
    check(markers_done == 3, $sformatf("bench: %0d markers placed before the sample reset, expected 3", markers_done));
    for (int partition = 0; partition < 4; partition++)
      running[partition] = reference_state[channels * partition];
    sent_low = lag_low;
    sent_high = lag_high;

    // Reset in mid-epoch 3, then a fresh set of channels for epoch 4
    pulse_reset(1'b0, 1'b0, 1'b1, 8);
    axi_expect(ID, 32'h4843_0004 | (channels << 8), '1, "during the sample restart");
    for (int partition = 0; partition < 4; partition++) begin
      channel_write(channels * partition, CH_CTRL, 32'h0);
      setup_channel(channels * partition + 1, 1'b1);
    end
    wait_marker(4);
    align_reference(3);
    check_dumps(4, "after sample reset");

    // The write side stops at clk_sample edge t+2 and the core side sees that through a two-stage synchronizer,
    // so the last sample sent before the restart leaves at core edge sample_core[t+2]+2 or earlier and the next
    // one would have left later. Epoch 3 of the first channels holds every sample up to it and from the restart.
    stop_edge = sample_core[sample_reset_t + 2] + 2;
    for (int partition = 0; partition < 4; partition++) begin
      int channel = channels * partition;
      longint last = -1;
      dump_t seen;
      read_dump(channel, slot_of(dumped_epoch(3)), seen);
      for (longint candidate = sample_reset_t - 12; candidate <= sample_reset_t + 3 && last < 0; candidate++) begin
        channel_state_t state = running[partition];
        if (integrate(state, marker_edge[2], marker_edge[3], 2'(dumped_epoch(3)), candidate + 1, sample_origin) == seen)
          last = candidate;
      end
      if (last < 0) begin
        fail($sformatf("sample reset: epoch 3 dump of channel %0d matches no last sample from edge t-12 to t+3",
                       channel));
        continue;
      end
      check(sample_core[last] + sent_low <= stop_edge,
            $sformatf("sample reset: channel %0d integrated the sample of edge %0d (t = %0d), sent after core edge %0d",
                      channel, last, sample_reset_t, stop_edge));
      check(sample_core[last + 1] + sent_high > stop_edge,
            $sformatf("sample reset: channel %0d integrated up to edge %0d (t = %0d), but the next was due by core edge %0d",
                      channel, last, sample_reset_t, stop_edge));
    end
    $display("sample reset: epoch 3 dumps checked up to the stop of the stream");

    wait_epoch_records(4, 4, 20000, "after sample reset");
    stop_epochs();
    check_epoch_records(1, enabled_at(0), "sample reset", 4);
    check_epoch_records(2, enabled_at(1), "sample reset", 4);
    check_epoch_records(3, enabled_at(2), "sample reset", 4);
    check_epoch_records(4, enabled_at(3), "sample reset", 4);
    void'(epoch_start_count(2, 1'b0, "epoch before the sample reset"));
    void'(epoch_start_count(3, 1'b1, "epoch of the sample reset"));
    void'(epoch_start_count(4, 1'b0, "second epoch after the sample reset"));

    // The count restarts at the first sample captured after the write side leaves reset
    start = epoch_start_count(4, 1'b0, "after sample reset");
    reference_catch_up();
    check(start == ((marker_edge[3] - sample_origin) & 16'hFFFF),
          $sformatf("epoch 4 starts at sample count %0d, expected %0d counted from the restart", start,
                    (marker_edge[3] - sample_origin) & 16'hFFFF));
    axi_expect(STATUS, 32'h0, '1, "after sample reset");

    stopped_stream_accesses(1'b1, "sample reset held");
  endtask

  // TEST: ACCESSES WITH THE STREAM STOPPED
  // A held sample reset or a stopped sample clock may last any time, and the register bus must keep answering.
  // The reads below follow a strobe whose marker cannot go out until the stream restarts.
  localparam int STOPPED_READ_EDGES = 150;        // 300 core cycles for both reads

  task automatic stopped_stream_accesses(bit hold_reset, string what);
    logic [MAX_CHANNELS-1:0] enabled = '0;
    logic [31:0] epoch_before;
    logic [31:0] frequency = 32'h0135_7000;
    int control_id;
    int status_id;
    int start;
    longint posted;
    bit answered;
    response_t done;

    for (int channel = 0; channel < total_channels; channel++)
      enabled[channel] = channel_written[channel].enable;
    records.delete();
    last_record_epoch = -1;
    axi_read(EPOCH, epoch_before);

    // Stream stopped, a channel write, then a strobe
    if (hold_reset)
      rst_sample_n = 1'b0;
    else
      sample_hold = 1'b1;
    core_wait(40);
    channel_write(1, CH_CARR_FREQ, frequency);
    epoch_pulse();
    axi_wait(10);

    // Both reads in bounded time, so that a stuck access fails here and not at the watchdog
    control_id = axi_read_post(channel_address(0, 1, CH_CTRL));
    status_id = axi_read_post(STATUS);
    posted = axi_cycle;
    while (!(read_done.exists(control_id) && read_done.exists(status_id)) && axi_cycle < posted + STOPPED_READ_EDGES)
      axi_sample_point();
    answered = read_done.exists(control_id) && read_done.exists(status_id);
    check(answered, $sformatf("%s: channel CTRL read %s and STATUS read %s after %0d AXI edges with a marker pending",
                              what, read_done.exists(control_id) ? "answered" : "not answered",
                              read_done.exists(status_id) ? "answered" : "not answered", STOPPED_READ_EDGES));
    if (answered) begin
      axi_read_wait(control_id, done);
      $display("%s: channel CTRL read answered %0d AXI edges after it was posted", what, done.response_cycle - posted);
      check(done.response == OKAY && done.data[0] == channel_written[1].enable,
            $sformatf("%s: channel CTRL reads 0x%08h resp %0d, expected enable %b", what, done.data, done.response,
                      channel_written[1].enable));
      axi_read_wait(status_id, done);
      check(done.response == OKAY && (done.data & 32'h103) == (hold_reset ? 32'h0 : 32'h2),
            $sformatf("%s: STATUS reads 0x%08h resp %0d", what, done.data, done.response));
      axi_expect(EPOCH, epoch_before, '1, $sformatf("%s, with the marker held back", what));
    end

    // Restart, and the held marker goes out
    if (hold_reset)
      release_sample_reset();
    else
      sample_hold = 1'b0;
    core_wait(200);
    axi_expect(EPOCH, epoch_before + 1, '1, $sformatf("%s, after the restart", what));
    axi_expect(channel_address(0, 1, CH_CARR_FREQ), frequency, '1, $sformatf("%s, channel write", what));

    // Records of the stopped epoch, then of the one after the restart
    wait_epoch_records(epoch_before, $countones(enabled), 20000, what);
    epoch_pulse();
    wait_epoch_records(epoch_before + 1, $countones(enabled), 20000, what);
    check_epoch_records(epoch_before, enabled, what);
    check_epoch_records(epoch_before + 1, enabled, what);
    void'(epoch_start_count(epoch_before, 1'b1, $sformatf("%s, stopped epoch", what)));
    start = epoch_start_count(epoch_before + 1, 1'b0, $sformatf("%s, epoch after the restart", what));

    // After a sample reset the count starts again, and the held marker goes out on sample 0
    if (hold_reset)
      check(start == 0, $sformatf("%s: epoch after the restart starts at sample count %0d, expected 0", what, start));
  endtask

  // TEST: ALL RESETS
  task automatic random_traffic(int accesses);
    logic [31:0] data;
    response_t done;
    for (int access = 0; access < accesses; access++) begin
      int pick = random_range(0, 5);
      case (pick)
        0: axi_write(control_registers[random_range(1, control_registers.size() - 1)].address, random_next());
        1: axi_read(control_registers[random_range(0, control_registers.size() - 1)].address, data);
        2: axi_read(shape_address(random_range(0, 255), random_range(0, 1)), data);
        3: axi_read(dump_address(random_range(0, 3), random_range(0, 1), random_range(0, 255), random_range(0, 1)),
                    data);
        4: axi_read(state_address(random_range(0, total_channels - 1), random_range(0, 3)), data);
        default: begin
          int channel = random_range(0, total_channels - 1);
          axi_write(channel_address(channel / channels, channel % channels, random_range(0, 4)), random_next());
        end
      endcase
      axi_wait(random_range(0, 20));
    end
  endtask

  task automatic test_reset_all();
    response_t done;
    int id;

    // Random start state
    read_identity();
    setup_estimator(random_range(0, 1) == 1, random_range(1, 8));
    for (int channel = 0; channel < total_channels; channel++)
      if (random_range(0, 3) == 0)
        setup_channel(channel, 1'b1);
    axi_write(IRQ_ENABLE, random_next() & 32'h1F);
    start_epochs(random_range(300, 1200));
    ready_stall_percent = random_range(0, 60);
    random_traffic(random_range(10, 60));
    core_wait(random_range(0, 3000));
    stop_epochs();
    pulse_reset(1'b1, 1'b1, 1'b1, 8);
    ready_stall_percent = 0;
    reference_reset();
    axi_wait(12);
    check_reset_values("after every reset from a random state");

    // Reset in every core cycle of a write and of a dump read
    for (int offset = 0; offset < 24; offset++) begin
      axi_wait(1);
      if (offset % 2 == 0)
        id = axi_write_post(CONV_STEP, 32'h0100 + 32'(offset), 0, offset % 4);
      else
        id = axi_read_post(dump_address(offset % 4, 1, 17, 1));
      core_wait(offset);
      pulse_reset(1'b1, 1'b1, 1'b1, 8);
      if (offset % 2 == 0)
        axi_write_wait(id, done);
      else
        axi_read_wait(id, done);
      check(done.response == LOST || done.response == SLVERR || done.response == OKAY,
            $sformatf("access cut by reset %0d cycles in: response %0d", offset, done.response));
      axi_expect(CONV_STEP, 32'h0, '1, $sformatf("after every reset %0d cycles into an access", offset));
      axi_expect(ID, 32'h4843_0004 | (channels << 8), '1, $sformatf("after every reset %0d cycles into an access",
                                                                    offset));
    end
    reference_reset();

    // Normal work from the reset state, on channel 3 alone in each partition
    records.delete();
    last_record_epoch = -1;
    start_traffic(1200, 4, 3);
    wait_marker(2);
    align_reference();
    check_dumps(1, "after every reset");
    check_dumps(2, "after every reset");
    wait_epoch_records(2, 4, 20000, "after every reset");
    stop_epochs();
    check_epoch_records(1, enabled_at(0), "after every reset", 4);
    void'(epoch_start_count(1, 1'b0, "after every reset"));
    check_start_step(1, 1200, "after every reset");
  endtask

  // TEST: REQUESTS THAT MEET
  task automatic test_collisions();
    response_t done;
    response_t read_done_early;
    int write_id;
    int read_id;
    int reads = 0;
    int slow_reads = 0;
    longint shortest = 1000;
    longint longest = 0;
    logic [31:0] data;

    // Read and write complete at the same edge, write first
    axi_write(AMP_FLOOR, 32'h0000_1111);
    axi_wait(1);
    write_id = axi_write_post(AMP_FLOOR, 32'h0000_2222);
    read_id = axi_read_post(AMP_FLOOR);
    axi_write_wait(write_id, done);
    axi_read_wait(read_id, read_done_early);
    check(done.request_cycle == read_done_early.request_cycle,
          $sformatf("bench: write taken at AXI edge %0d and read at %0d, not together", done.request_cycle,
                    read_done_early.request_cycle));
    check(read_done_early.data == 32'h0000_2222,
          $sformatf("read completed with a write to the same address returns 0x%08h, expected the new 0x2222",
                    read_done_early.data));

    // Read complete while the write waits for its data, read first
    axi_wait(1);
    write_id = axi_write_post(AMP_FLOOR, 32'h0000_3333, 0, 8);
    read_id = axi_read_post(AMP_FLOOR, 1);
    axi_read_wait(read_id, read_done_early);
    axi_write_wait(write_id, done);
    check(read_done_early.data == 32'h0000_2222 && read_done_early.response_cycle < done.response_cycle,
          $sformatf("read ahead of a write waiting for data returns 0x%08h, expected the old 0x2222",
                    read_done_early.data));
    axi_expect(AMP_FLOOR, 32'h0000_3333, '1, "after the late write data");

    // Control register timing: response two edges after forwarding, so at least three after the handshake
    axi_wait(1);
    read_id = axi_read_post(ITER_MAX);
    axi_read_wait(read_id, done);
    check(done.response_cycle - done.request_cycle >= 3,
          $sformatf("control read answered %0d AXI edges after its handshake", done.response_cycle - done.request_cycle));

    // Channel-state read timing: response four edges after forwarding, so handshake six after the address
    axi_wait(1);
    read_id = axi_read_post(state_address(0, 1));
    axi_read_wait(read_id, done);
    check(done.response == OKAY && done.response_cycle - done.request_cycle == 6,
          $sformatf("channel-state read answered %0d AXI edges after its handshake, expected 6",
                    done.response_cycle - done.request_cycle));

    // Window reads of variable latency while the design works, with responses in either core phase
    start_traffic(600, 1, 0, 1);
    wait_marker(3);
    align_reference();
    reference_catch_up();
    for (int round = 0; round < 12; round++) begin
      int epoch_number;
      int marker;
      int channel = channels * (round % 4);
      dump_t words;
      axi_read(EPOCH, data);
      epoch_number = int'(data);
      marker = epoch_number - 2;
      reference_catch_up();
      read_dump(channel, slot_of(epoch_number - 2), words);
      if (marker >= 1 && marker < markers_done && expected_valid[marker][channel])
        for (int tap = 0; tap < TAPS; tap++)
          check(words[tap] === expected_dump[marker][channel][tap],
                $sformatf("window read of epoch %0d channel %0d tap %0d during traffic: 0x%012h, expected 0x%012h",
                          epoch_number - 2, channel, tap, words[tap], expected_dump[marker][channel][tap]));
      for (int entry = round; entry < 256; entry += 29) begin
        read_id = axi_read_post(shape_address(entry, round % 2));
        axi_read_wait(read_id, done);
        check(done.response == OKAY && done.data == (round % 2 ? shape_entry(entry) >> 32 : shape_entry(entry) & '1),
              $sformatf("shape entry %0d read during a fit: 0x%08h", entry, done.data));
        reads++;
        if (done.response_cycle - done.request_cycle > 3)
          slow_reads++;
        if (done.response_cycle - done.request_cycle < shortest)
          shortest = done.response_cycle - done.request_cycle;
        if (done.response_cycle - done.request_cycle > longest)
          longest = done.response_cycle - done.request_cycle;
      end
      read_id = axi_read_post(history_address(8 * channel + round % 8, round % 2));
      axi_read_wait(read_id, done);
      check(done.response == OKAY, "history read during traffic refused");
      axi_expect(channel_address(round % 4, 0, CH_CARR_FREQ), channel_written[channel].carr_freq, '1,
                 "channel register during traffic");
      axi_wait(random_range(0, 300));
    end
    $display("window reads during traffic: %0d shape reads, %0d to %0d AXI edges", reads, shortest, longest);
    stop_epochs();
    check_channel_state("after window traffic");
  endtask

  // TEST: DUMP READS AGAINST THE WRITER
  // Channels 1 to 4 of every partition run for one epoch, and 3 and 4 then stop, so their words stay in the memory
  // while the other channels dump around them. The words are read back over and over across four dumps.
  task automatic test_dump_reads();
    int start;
    int stop;
    int reads = 0;
    dump_t words;

    axi_write(CTRL, 32'h0);
    core_wait(400);

    // Carrier words that cross a sector boundary within a few samples, so the low phase bits decide the sums
    for (int partition = 0; partition < 4; partition++)
      for (int channel = 1; channel < 5; channel++) begin
        int receiver_channel = channels * partition + channel;
        setup_channel(receiver_channel, 1'b0);
        channel_write(receiver_channel, CH_CARR_FREQ, 32'(2 * channel + partition % 2));
        channel_write(receiver_channel, CH_CARR_INIT, 32'h2000_0000 * (channel + partition) - 32'(16 * channel + 3));
        channel_write(receiver_channel, CH_CTRL, 32'h1);
      end
    start = strobe_count - marker_base;
    stop = start + 1;
    start_epochs(400);

    wait (strobe_count - marker_base == start + 1);
    for (int partition = 0; partition < 4; partition++)
      for (int channel = 3; channel < 5; channel++)
        channel_write(channels * partition + channel, CH_CTRL, 32'h0);
    check(strobe_count - marker_base == start + 1, "bench: stop writes not finished within the epoch");
    wait_marker(stop);
    reference_catch_up();

    // Channels 1 and 2 are read only until their slot comes round again
    while (strobe_count - marker_base < stop + 5) begin
      bit early = strobe_count - marker_base < stop + 2;
      int receiver_channel = channels * ((reads / 4) % 4) + (early ? 1 + reads % 4 : 3 + reads % 2);
      read_dump(receiver_channel, slot_of(dumped_epoch(stop)), words);
      for (int tap = 0; tap < TAPS; tap++)
        check(words[tap] === expected_dump[stop][receiver_channel][tap],
              $sformatf("epoch %0d channel %0d tap %0d read during later dumps: 0x%012h, expected 0x%012h",
                        dumped_epoch(stop), receiver_channel, tap, words[tap], expected_dump[stop][receiver_channel][tap]));
      reads++;
      axi_wait(reads % 3);
    end
    stop_epochs();
    core_wait(400);
    $display("first epoch of channels 1 to 4 read back %0d times across four dumps", reads);
    check_dumps(stop + 4, "channels 0 to 2 dumped around stopped channels");
  endtask

  // TEST: SAMPLE FIFO
  task automatic test_fifo();
    logic [31:0] data;
    logic [31:0] epoch_before;

    read_identity();
    axi_write(IRQ_ENABLE, 32'h3);
    start_traffic(1500, 2);
    wait_marker(1);
    check(!irq, "irq high before any FIFO event");

    // Overflow: the sample clock runs at 3.5 core periods for 64 samples in epoch 2
    core_wait(1000);
    @(negedge clk_sample);
    sample_period_ns = 3.5 * period_ns;
    repeat (64) @(posedge clk_sample);
    @(negedge clk_sample);
    sample_period_ns = 4.0 * period_ns;
    axi_wait(4);
    check(irq, "irq low after overflow with IRQ_ENABLE [0] set");
    axi_expect(STATUS, 32'h1, 32'h3, "after overflow");
    axi_write(STATUS, 32'h1);
    axi_wait(2);
    axi_expect(STATUS, 32'h0, 32'h3, "after clearing overflow");
    check(!irq, "irq high after clearing overflow");

    // Underflow: the sample clock stops for 8 periods in epoch 3
    wait_marker(2);
    core_wait(1000);
    sample_pause = 8;
    core_wait(200);
    axi_expect(STATUS, 32'h2, 32'h3, "after underflow");
    check(irq, "irq low after underflow with IRQ_ENABLE [1] set");
    axi_write(IRQ_ENABLE, 32'h1);
    axi_wait(2);
    check(!irq, "irq high with the underflow bit masked");
    axi_write(STATUS, 32'h2);
    axi_expect(STATUS, 32'h0, 32'h3, "after clearing underflow");

    // Epochs 4 and 5 are clean again
    wait_marker(5);
    wait_epoch_records(5, 4, 20000, "after the FIFO events");
    stop_epochs();
    void'(epoch_start_count(1, 1'b0, "epoch before the FIFO events"));
    void'(epoch_start_count(2, 1'b1, "epoch of the overflow"));
    void'(epoch_start_count(3, 1'b1, "epoch of the underflow"));
    void'(epoch_start_count(4, 1'b0, "epoch after the FIFO events"));
    check_start_step(4, 1500, "after the FIFO events");
    for (int epoch_number = 1; epoch_number <= 5; epoch_number++)
      check_epoch_records(epoch_number, enabled_at(epoch_number - 1), "FIFO events");

    // Two strobes while the stream is stopped give one marker
    core_wait(4000);
    axi_read(EPOCH, epoch_before);
    sample_pause = 300;
    core_wait(200);
    epoch_pulse();
    axi_wait(8);
    epoch_pulse();
    axi_wait(20);
    axi_expect(EPOCH, epoch_before, '1, "with a marker held back by the stopped stream");
    wait (sample_pause == 0);
    core_wait(400);
    axi_expect(EPOCH, epoch_before + 1, '1, "after two strobes merged into one marker");
    axi_expect(STATUS, 32'h2, 32'h3, "after the long stop");

    axi_write(STATUS, 32'h2);
    stopped_stream_accesses(1'b0, "sample clock stopped");
  endtask

  // TEST: BACK-PRESSURE
  // The result port holds off for 1.5 epochs and later for 3.5 epochs. Each fitted record must be
  // received whole or counted as dropped.
  task automatic test_backpressure();
    int EPOCH_SAMPLES = 1300;
    int fitted = 0;
    int dropped;
    logic [31:0] data;

    read_identity();
    axi_write(IRQ_ENABLE, 32'h4);

    // Partition 3 stays off, so the drop rule must go on with its empty dump reports
    start_traffic(EPOCH_SAMPLES, 2, 0, 3, 3);
    wait_marker(1);
    align_reference();

    wait (strobe_count - marker_base == 3);
    ready_low_from = core_cycle;
    ready_low_until = core_cycle + 6 * EPOCH_SAMPLES;
    wait (strobe_count - marker_base == 6);
    core_wait(EPOCH_SAMPLES);
    ready_low_from = core_cycle;
    ready_low_until = core_cycle + 14 * EPOCH_SAMPLES;
    wait (strobe_count - marker_base == 13);
    stop_epochs();
    wait_epoch_records(12, 9, 40000, "after back-pressure");
    core_wait(2000);

    // Conservation: every fitted record arrives or is counted
    for (int marker = 1; marker < strobe_count - marker_base; marker++)
      for (int channel = 0; channel < total_channels; channel++)
        if (channel_at_marker[marker - 1][channel].enable)
          fitted++;
    axi_read(DROP_COUNT, data);
    dropped = int'(data[15:0]);
    $display("back-pressure: %0d records fitted, %0d received, %0d dropped", fitted, records.size(), dropped);
    check(dropped > 0, "no record dropped under 3.5 epochs of back-pressure");
    check(records.size() + dropped == fitted,
          $sformatf("%0d records received and %0d dropped, but %0d were fitted", records.size(), dropped, fitted));
    axi_expect(STATUS, 32'h4, 32'h7, "after drops");
    check(irq, "irq low after drops with IRQ_ENABLE [2] set");

    // Epochs after the back-pressure come whole, and the dumps are intact
    check_epoch_records(11, enabled_at(10), "after back-pressure");
    check_epoch_records(12, enabled_at(11), "after back-pressure");
    for (int epoch_number = 1; epoch_number <= 12; epoch_number++)
      void'(epoch_start_count(epoch_number, 1'b0, "back-pressure"));
    check_start_step(11, EPOCH_SAMPLES, "after back-pressure");
    check_dumps(10, "after back-pressure");
    check_dumps(12, "after back-pressure");
    check_channel_state("after back-pressure");

    // Clearing the drop bit clears the count
    axi_write(STATUS, 32'h4);
    axi_expect(DROP_COUNT, 32'h0, '1, "after clearing the drop bit");
    axi_expect(STATUS, 32'h0, 32'h7, "after clearing the drop bit");
    axi_wait(2);
    check(!irq, "irq high after clearing the drop bit");

    test_held_epoch();
  endtask

  // TEST: EPOCH HELD PAST LATER MARKERS
  // Epoch 1 is fitted on every channel, and est_enable is cleared before the later epochs complete, so those
  // epochs are taken empty and only the drop rule can end epoch 1. First the result port is held off through five
  // more markers, then the port stays open with epochs so short that no fit ends before the drop.
  task automatic test_held_epoch();
    reset_all_domains();
    reference_reset();
    axi_write(ITER_MAX, 32'd8);
    axi_write(DET_FLOOR, 32'h0);
    axi_write(AMP_FLOOR, 32'h0);
    axi_write(MIN_SEP, 32'h0400);
    axi_write(MAX_STEP, 32'h0300);
    axi_write(CONV_STEP, 32'd6);
    axi_write(SEARCH_OFFSET, 32'h0800);
    axi_write(CTRL, CTRL_EST_ENABLE | CTRL_FORCE_ITER);
    for (int channel = 0; channel < total_channels; channel++)
      setup_channel(channel, 1'b1, channel % 2);

    // Port held off from marker 2 until 4,000 cycles after marker 7
    held_epoch_records(1000, 7, 3000, 1'b1, "port held off");

    // Epochs of 400 core cycles with the port open, est_enable set only for the epoch under test
    held_epoch_records(100, 8, 200, 1'b0, "short epochs");
  endtask

  // Opens an epoch at the first of `strobes` strobes, `epoch_samples` apart, and clears est_enable `clear_delay`
  // cycles after the marker that dumps it
  task automatic held_epoch_records(int epoch_samples, int strobes, int clear_delay, bit hold_ready, string what);
    int first = strobe_count;
    int epoch_number;
    int expected_start;
    int received;
    longint early;
    longint late;
    longint words_before = words_taken;
    logic [31:0] data;
    logic [15:0] drops_before;

    axi_read(EPOCH, data);
    epoch_number = int'(data[15:0]) + 1;
    axi_read(DROP_COUNT, data);
    drops_before = data[15:0];
    records.delete();
    last_record_epoch = -1;

    // Strobes scheduled on sample edges, so every one has the phase of the strobe that aligned the reference
    for (int strobe = 0; strobe < strobes; strobe++)
      strobe_schedule.push_back(sample_edges + 8 + strobe * epoch_samples);
    wait (strobe_count > first);
    if (hold_ready) begin
      ready_low_from = strobe_cycles[first] + 4 * epoch_samples - 8;
      ready_low_until = 64'h7FFF_FFFF_FFFF_FFFF;
    end else begin
      // The epoch before this one ends at the first marker and must not be fitted
      core_wait(150);
      axi_write(CTRL, CTRL_EST_ENABLE | CTRL_FORCE_ITER);
    end

    wait (strobe_count > first + 1);
    core_wait(clear_delay);
    axi_write(CTRL, CTRL_FORCE_ITER);

    // The reference is aligned on the first epoch after the reset, and the stream runs on unbroken after it
    if (lag_high < lag_low)
      align_reference();

    wait (strobe_count == first + strobes);
    if (hold_ready) begin
      ready_low_until = strobe_cycles[first + strobes - 1] + 4 * epoch_samples;
      wait (core_cycle >= ready_low_until);
    end
    core_wait(2000);

    // Start count of the epoch from the marker placement
    early = marker_sample(first, lag_high);
    late = marker_sample(first, lag_low);
    check(early == late && early >= 0, $sformatf("bench: %s, marker of strobe %0d not placed (%0d or %0d)", what, first,
                                                 early, late));
    expected_start = int'((early - sample_origin) & 16'hFFFF);

    // Whole records of this epoch only, and every other channel counted as dropped
    received = records.size();
    axi_read(DROP_COUNT, data);
    $display("%s: epoch %0d gave %0d records and %0d drops", what, epoch_number, received, data[15:0] - drops_before);
    check(word_index == 0 && words_taken - words_before == 4 * received,
          $sformatf("%s: %0d words taken for %0d records", what, words_taken - words_before, received));
    foreach (records[i])
      check(record_epoch(records[i]) == epoch_number && record_start_count(records[i]) == expected_start
            && !record_invalid(records[i]),
            $sformatf("%s: record of channel %0d carries epoch %0d, start count %0d, invalid %b, expected epoch %0d from %0d",
                      what, record_channel(records[i]), record_epoch(records[i]), record_start_count(records[i]),
                      record_invalid(records[i]), epoch_number, expected_start));
    if (hold_ready)
      check(received <= 3, $sformatf("%s: %0d records sent after the newer dump, at most 3 expected", what, received));
    check(received + int'(16'(data[15:0] - drops_before)) == total_channels,
          $sformatf("%s: %0d records and %0d drops for %0d channels", what, received, 16'(data[15:0] - drops_before),
                    total_channels));
  endtask

  // TEST: CHANNEL ENABLES
  task automatic test_enables();
    logic [31:0] data;
    logic [31:0] old_control;
    int write_id;
    int early_count = 0;
    response_t done;

    // The first write after reset is a channel enable, with every gate closed
    channel_write(0, CH_CTRL, 32'h1);
    read_identity();
    axi_expect(channel_address(0, 0, CH_CTRL), 32'h1, '1, "enable written first after reset");
    epoch_pulse();
    core_wait(400);
    axi_expect(channel_address(0, 0, CH_CTRL), 32'h3, '1, "active after the first marker");
    channel_write(0, CH_CTRL, 32'h0);
    axi_expect(channel_address(0, 0, CH_CTRL), 32'h2, '1, "switched off in mid-epoch, still active");
    core_wait(300);
    epoch_pulse();
    core_wait(400);
    axi_expect(channel_address(0, 0, CH_CTRL), 32'h0, '1, "after the marker that stops it");

    // Shape table loaded with every channel off
    load_shape_table();
    check_shape_table(3);

    // Enable writes around a strobe, taken by its marker when forwarded before the strobe edge
    for (int lag = 0; lag < 7; lag++) begin
      bit enable = lag % 2 == 0;
      longint forward_edge;
      longint strobe_edge;
      axi_read(channel_address(1, 2, CH_CTRL), old_control);
      core_wait(400);
      @(posedge clk_axi);
      #(drive_skew_ns);
      write_id = axi_write_post(channel_address(1, 2, CH_CTRL), 32'(enable), lag, lag);
      axi_wait(3);
      epoch_pulse();
      axi_write_wait(write_id, done);
      forward_edge = (write_aw_cycle[write_id] > write_w_cycle[write_id] ? write_aw_cycle[write_id]
                                                                     : write_w_cycle[write_id]) + 1;
      strobe_edge = strobe_axi_edges[strobe_axi_edges.size() - 1];
      core_wait(400);
      early_count += forward_edge < strobe_edge;
      axi_expect(channel_address(1, 2, CH_CTRL), {30'h0, forward_edge < strobe_edge ? enable : old_control[0], enable}, '1,
                 $sformatf("enable forwarded at AXI edge %0d against a strobe_edge at edge %0d", forward_edge, strobe_edge));
    end
    check(early_count > 0 && early_count < 7,
          $sformatf("bench: %0d of 7 enables forwarded before their strobe, so the sweep misses an outcome", early_count));
    channel_write(channels + 2, CH_CTRL, 32'h0);

    // Mid-epoch enables and an idle partition, against the model
    run_case("enable_toggle");
  endtask

  // TEST SELECTION
  task automatic run_test(string name);
    random_state ^= seed * 32'h9E37_79B9;
    if (random_state == 0)
      random_state = 1;
    reference_reset();
    reset_all_domains();
    case (name)
      "axi": begin
        test_registers();
        test_collisions();
        test_dump_reads();
      end
      "fifo": test_fifo();
      "backpressure": test_backpressure();
      "enables": test_enables();
      "workload": run_case("workload");
      "estimator": begin
        run_case("clean");
        run_case("equal_delays");
        run_case("late_counterfeit");
      end
      "idle": test_idle();
      "iterations": test_iteration_limits();
      "stalls": test_stalls();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "reset_sample": test_reset_sample();
      "reset_all": test_reset_all();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask


  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("mismatch_lines=%d", max_mismatch_lines));
    void'($value$plusargs("strobe_jitter=%d", strobe_jitter));
    void'($urandom(seed));
    #1;
    $display("test %s seed %0d core period %.3f ns sample period %.3f ns", test_name, seed, period_ns, sample_period_ns);
    run_test(test_name);
    core_wait(8);
    if (error_count != 0)
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
