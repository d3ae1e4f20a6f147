`timescale 1ns/1ps

module corr_partition_tb;

  localparam int CHANNELS = 5;
  localparam int TAPS = 12;
  localparam int PAIRS = 6;
  localparam int DUMP_CYCLES = 6 * CHANNELS;
  localparam int MARKER_GAP = 6 * CHANNELS + 5;   // shortest distance between markers, in cycles

  // RUN SETTINGS
  string       test_name = "registers";
  int unsigned seed = 1;
  real         period_ns = 7.35;
  int          max_errors = 3;
  real         drive_skew_ns = 1.0;               // inputs change this long after the clock edge
  longint      watchdog_cycles = 1_500_000;

  // PORTS
  logic                clk_core = 1'b0;
  logic                rst_core_n = 1'b1;             // falls at the first edge, so every flop sees the reset
  logic                test_mode = 1'b0;
  logic                scan_en = 1'b0;
  logic [7:0]          scan_in = '0;
  logic [7:0]          scan_out;
  logic                sample_valid = 1'b0;
  logic [3:0]          sample_i = '0;
  logic [3:0]          sample_q = '0;
  logic                sample_epoch = 1'b0;
  logic [1:0]          sample_slot = '0;
  logic [1:0]          sample_tag = '0;
  logic                cfg_req = 1'b0;
  logic                cfg_we = 1'b0;
  logic [5:0]          cfg_addr = '0;
  logic [31:0]         cfg_wdata = '0;
  logic                cfg_ack;
  logic [31:0]         cfg_rdata;
  logic                mem_est_req = 1'b0;
  logic                mem_reg_req = 1'b0;
  logic [8:0]          mem_est_addr = '0;
  logic [8:0]          mem_reg_addr = '0;
  logic                mem_est_grant;
  logic                mem_reg_grant;
  logic                mem_est_rvalid;
  logic                mem_reg_rvalid;
  logic [47:0]         mem_rdata;
  logic                dump_done;
  logic [1:0]          dump_slot;
  logic [CHANNELS-1:0] dump_mask;

  corr_partition dut (.*);

  // ERRORS
  int     error_count = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL [cycle %0d] %s", cycle, message);
    if (error_count >= max_errors) begin
      $display("BENCH FAIL stopping after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  // CLOCK
  // The cycle count steps just before the rising edge, so cycle n is the one that starts at edge n.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      cycle++;
      clk_core = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk_core);
    #(drive_skew_ns);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target)
      @(posedge clk_core);
    #(drive_skew_ns);
  endtask

  // WATCHDOG
  initial begin
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
    $finish;
  end

  // BENCH RANDOM NUMBERS
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // CHANNEL REFERENCE
  localparam int ACC_MAX = (1 << 21) - 1;
  localparam int ACC_MIN = -(1 << 21);

  localparam int CTRL      = 0;
  localparam int CARR_FREQ = 1;
  localparam int CODE_FREQ = 2;
  localparam int CARR_INIT = 3;
  localparam int CODE_INIT = 4;

  typedef struct packed {
    logic        enable;
    logic [31:0] carr_freq;
    logic [31:0] code_freq;
    logic [31:0] carr_init;
    logic [27:0] code_init;
  } setting_t;

  typedef struct {
    bit          active;
    logic [31:0] carrier;
    logic [31:0] carrier_step;
    logic [31:0] fraction;
    logic [31:0] code_step;
    logic [9:0]  g1;
    logic [9:0]  g2;
    logic [3:0]  tap_first;
    logic [3:0]  tap_second;
    logic [87:0] history;                       // bit d holds the chip of d+1 samples ago
    int          sum_i [TAPS];
    int          sum_q [TAPS];
    bit          saturated_i [TAPS];
    bit          saturated_q [TAPS];
  } channel_t;

  setting_t            written [CHANNELS];
  channel_t            reference [CHANNELS];
  logic [CHANNELS-1:0] active_after [4];         // active bits after each of the last four cycles

  logic signed [2:0] cos_table [8] = '{3'sd2, 3'sd1, -3'sd1, -3'sd2, -3'sd2, -3'sd1, 3'sd1, 3'sd2};
  logic signed [2:0] sin_table [8] = '{3'sd1, 3'sd2, 3'sd2, 3'sd1, -3'sd1, -3'sd2, -3'sd2, -3'sd1};

  function automatic logic chip_bit(logic [9:0] g1, logic [9:0] g2, logic [3:0] tap_first, logic [3:0] tap_second);
    logic out = g1[9];
    if (tap_first >= 1 && tap_first <= 10)
      out ^= g2[tap_first - 1];
    if (tap_second >= 1 && tap_second <= 10)
      out ^= g2[tap_second - 1];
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

  function automatic void integrate(int channel, logic [3:0] in_i, logic [3:0] in_q);
    channel_t state = reference[channel];
    int in_phase = int'($signed(in_i));
    int quadrature = int'($signed(in_q));
    int cosine = int'(cos_table[state.carrier[31:29]]);
    int sine = int'(sin_table[state.carrier[31:29]]);
    int baseband_i = in_phase * cosine + quadrature * sine;
    int baseband_q = quadrature * cosine - in_phase * sine;
    logic prompt = chip_bit(state.g1, state.g2, state.tap_first, state.tap_second);
    logic [32:0] fraction;
    for (int tap = 0; tap < TAPS; tap++) begin
      logic chip = tap == 0 ? prompt : state.history[8 * tap - 1];
      bit saturated_i = state.saturated_i[tap];
      bit saturated_q = state.saturated_q[tap];
      state.sum_i[tap] = saturate(chip ? state.sum_i[tap] - baseband_i : state.sum_i[tap] + baseband_i, saturated_i);
      state.sum_q[tap] = saturate(chip ? state.sum_q[tap] - baseband_q : state.sum_q[tap] + baseband_q, saturated_q);
      state.saturated_i[tap] = saturated_i;
      state.saturated_q[tap] = saturated_q;
    end
    state.carrier += state.carrier_step;
    fraction = {1'b0, state.fraction} + {1'b0, state.code_step};
    state.fraction = fraction[31:0];
    if (fraction[32]) begin
      state.g1 = {state.g1[8:0], state.g1[2] ^ state.g1[9]};
      state.g2 = {state.g2[8:0], state.g2[1] ^ state.g2[2] ^ state.g2[5] ^ state.g2[7] ^ state.g2[8] ^ state.g2[9]};
    end
    state.history = {state.history[86:0], prompt};
    reference[channel] = state;
  endfunction

  function automatic logic [47:0] dump_word(int channel, int tap, logic [1:0] tag);
    channel_t state = reference[channel];
    return {tag, state.saturated_q[tap], state.saturated_i[tap], 22'(state.sum_q[tap]), 22'(state.sum_i[tap])};
  endfunction

  function automatic void clear_sums(int channel);
    for (int tap = 0; tap < TAPS; tap++) begin
      reference[channel].sum_i[tap] = 0;
      reference[channel].sum_q[tap] = 0;
      reference[channel].saturated_i[tap] = 1'b0;
      reference[channel].saturated_q[tap] = 1'b0;
    end
  endfunction

  // Marker: dump, then start, continue or stop with the registers as written
  function automatic void apply_marker(int channel);
    setting_t setting = written[channel];
    if (reference[channel].active || setting.enable) begin
      reference[channel].carrier_step = setting.carr_freq;
      reference[channel].code_step = setting.code_freq;
    end
    if (setting.enable && !reference[channel].active) begin
      reference[channel].carrier = setting.carr_init;
      reference[channel].fraction = '0;
      reference[channel].g1 = setting.code_init[9:0];
      reference[channel].g2 = setting.code_init[19:10];
      reference[channel].tap_first = setting.code_init[23:20];
      reference[channel].tap_second = setting.code_init[27:24];
      reference[channel].history = '0;
    end
    reference[channel].active = setting.enable;
    clear_sums(channel);
  endfunction

  function automatic void reference_clear();
    channel_t idle;
    idle.active = 1'b0;
    idle.carrier = '0;
    idle.carrier_step = '0;
    idle.fraction = '0;
    idle.code_step = '0;
    idle.g1 = '0;
    idle.g2 = '0;
    idle.tap_first = '0;
    idle.tap_second = '0;
    idle.history = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      written[channel] = '0;
      reference[channel] = idle;
      clear_sums(channel);
    end
    for (int index = 0; index < 4; index++)
      active_after[index] = '0;
  endfunction

  function automatic logic [CHANNELS-1:0] active_bits();
    logic [CHANNELS-1:0] bits;
    for (int channel = 0; channel < CHANNELS; channel++)
      bits[channel] = reference[channel].active;
    return bits;
  endfunction

  // Register value as a read sees it: writes of earlier requests, and markers up to two cycles back
  function automatic logic [31:0] register_value(int channel, int index, longint request_cycle);
    setting_t setting;
    logic [CHANNELS-1:0] active = active_after[int'((request_cycle - 2) % 4)];
    if (channel >= CHANNELS)
      return '0;
    setting = written[channel];
    case (index)
      CTRL:      return {30'd0, active[channel], setting.enable};
      CARR_FREQ: return setting.carr_freq;
      CODE_FREQ: return setting.code_freq;
      CARR_INIT: return setting.carr_init;
      CODE_INIT: return {4'd0, setting.code_init};
      default:   return '0;
    endcase
  endfunction

  function automatic void register_write(int channel, int index, logic [31:0] data);
    if (channel >= CHANNELS)
      return;
    case (index)
      CTRL:      written[channel].enable = data[0];
      CARR_FREQ: written[channel].carr_freq = data;
      CODE_FREQ: written[channel].code_freq = data;
      CARR_INIT: written[channel].carr_init = data;
      CODE_INIT: written[channel].code_init = data[27:0];
      default:   ;
    endcase
  endfunction

  // DUMP MEMORY REFERENCE
  typedef struct packed {
    longint                               marker_cycle;
    logic [1:0]                           slot;
    logic [1:0]                           tag;
    logic [CHANNELS-1:0]                  mask;
    logic [CHANNELS-1:0][TAPS-1:0][47:0]  words;
  } dump_job_t;

  dump_job_t   jobs[$];
  logic [47:0] memory [2][256];
  bit          memory_known [2][256];
  int          markers_seen = 0;
  int          dumps_done = 0;
  int          words_written = 0;
  longint      last_done_cycle = -1;

  // Addresses of freshly dumped words, for the readers to check
  logic [8:0]  fresh_words [2][$];
  int          fresh_turn = 0;
  bit          follow_dumps = 1'b0;

  // REQUESTS IN FLIGHT
  typedef struct {
    longint      due;
    bit          estimator;
    logic [8:0]  address;
    logic [47:0] data;
    bit          known;
  } read_t;

  typedef struct {
    longint      due;
    logic [31:0] data;
  } ack_t;

  read_t  reads_pending[$];
  ack_t   acks_pending[$];
  int     reads_checked = 0;
  int     reads_unknown = 0;
  int     grants_seen [2] = '{0, 0};
  int     both_requesting = 0;
  int     refused_requests = 0;
  int     acks_checked = 0;
  bit     estimator_taken = 1'b0;
  bit     register_taken = 1'b0;
  int     reset_cycles = 0;
  int     quiet_cycles = 0;                       // cycles without a request, read or access
  int     cold_requests = 0;                      // estimator requests that find the root gate closed

  // MONITOR
  // Every port is judged at the falling edge, against the reference of all inputs seen so far.
  always @(negedge clk_core) begin
    estimator_taken = 1'b0;
    register_taken = 1'b0;
    if (!rst_core_n)
      reset_cycle();
    else
      normal_cycle();
  end

  function automatic void reset_cycle();
    reset_cycles++;

    // The write due in this cycle may or may not reach the memory
    foreach (jobs[index]) begin
      int offset = int'(cycle - jobs[index].marker_cycle) - 7;
      if (offset >= 0 && offset < DUMP_CYCLES && jobs[index].mask[offset / 6]) begin
        int address = {jobs[index].slot, 3'(offset / 6), 3'(offset % 6)};
        memory_known[0][address] = 1'b0;
        memory_known[1][address] = 1'b0;
      end
    end
    jobs.delete();
    reads_pending.delete();
    acks_pending.delete();
    reference_clear();

    check(!cfg_ack && cfg_rdata == 0, $sformatf("cfg_ack %b cfg_rdata 0x%08h in reset", cfg_ack, cfg_rdata));
    check(!mem_est_rvalid && !mem_reg_rvalid, "read valid in reset");
    check(!dump_done, "dump_done in reset");
  endfunction

  function automatic void normal_cycle();
    bit          refused = 1'b0;
    bit          done_expected = 1'b0;
    dump_job_t   finished;
    bit          due_estimator = 1'b0;
    bit          due_register = 1'b0;
    read_t       due_read;
    int          channel;
    int          index;

    // Register port
    if (cfg_req) begin
      channel = int'(cfg_addr[5:3]);
      index = int'(cfg_addr[2:0]);
      if (cfg_we) begin
        acks_pending.push_back('{cycle + 2, 32'd0});
        register_write(channel, index, cfg_wdata);
      end else
        acks_pending.push_back('{cycle + 2, register_value(channel, index, cycle)});
    end

    // Samples and markers
    if (sample_valid) begin
      if (sample_epoch) begin
        dump_job_t job;
        job.marker_cycle = cycle;
        job.slot = sample_slot;
        job.tag = sample_tag;
        job.mask = active_bits();
        job.words = '0;
        for (int c = 0; c < CHANNELS; c++)
          if (job.mask[c])
            for (int tap = 0; tap < TAPS; tap++)
              job.words[c][tap] = dump_word(c, tap, sample_tag);
        jobs.push_back(job);
        markers_seen++;
        for (int c = 0; c < CHANNELS; c++)
          apply_marker(c);
      end
      for (int c = 0; c < CHANNELS; c++)
        if (reference[c].active)
          integrate(c, sample_i, sample_q);
    end
    active_after[int'(cycle % 4)] = active_bits();

    // Writes of this cycle, refused reads and the dump report
    for (int job_index = 0; job_index < jobs.size(); job_index++) begin
      int offset = int'(cycle - jobs[job_index].marker_cycle);
      int step = offset - 7;
      if (step >= 0 && step < DUMP_CYCLES && jobs[job_index].mask[step / 6]) begin
        int address = {jobs[job_index].slot, 3'(step / 6), 3'(step % 6)};
        memory[0][address] = jobs[job_index].words[step / 6][step % 6];
        memory[1][address] = jobs[job_index].words[step / 6][step % 6 + 6];
        memory_known[0][address] = 1'b1;
        memory_known[1][address] = 1'b1;
        words_written += 2;
      end
      if (step + 1 >= 0 && step + 1 < DUMP_CYCLES && jobs[job_index].mask[(step + 1) / 6])
        refused = 1'b1;
      if (step == DUMP_CYCLES) begin
        done_expected = 1'b1;
        finished = jobs[job_index];
      end
    end
    if (done_expected) begin
      check(dump_done === 1'b1, $sformatf("no dump_done for the marker of cycle %0d", finished.marker_cycle));
      check(dump_slot === finished.slot && dump_mask === finished.mask,
            $sformatf("dump_done with slot %0d mask %b, expected slot %0d mask %b", dump_slot, dump_mask,
                      finished.slot, finished.mask));
      void'(jobs.pop_front());
      dumps_done++;
      last_done_cycle = cycle;
      if (follow_dumps)
        for (int c = 0; c < CHANNELS; c++)
          if (finished.mask[c])
            for (int pair = 0; pair < PAIRS; pair++)
              for (int bank = 0; bank < 2; bank++) begin
                fresh_words[fresh_turn].push_back({1'(bank), finished.slot, 3'(c), 3'(pair)});
                fresh_turn ^= 1;
              end
    end else
      check(dump_done === 1'b0, "dump_done with no marker due");

    // Grants
    check(mem_est_grant === (mem_est_req && !refused),
          $sformatf("mem_est_grant %b with request %b, refused %b", mem_est_grant, mem_est_req, refused));
    check(mem_reg_grant === (mem_reg_req && !mem_est_req && !refused),
          $sformatf("mem_reg_grant %b with requests %b %b, refused %b", mem_reg_grant, mem_est_req, mem_reg_req, refused));
    if (mem_est_req && mem_reg_req)
      both_requesting++;
    if ((mem_est_req || mem_reg_req) && refused)
      refused_requests++;
    if (mem_est_req && mem_est_grant) begin
      estimator_taken = 1'b1;
      grants_seen[0]++;
      reads_pending.push_back('{cycle + 3, 1'b1, mem_est_addr, memory[mem_est_addr[8]][mem_est_addr[7:0]],
                                memory_known[mem_est_addr[8]][mem_est_addr[7:0]]});
    end
    if (mem_reg_req && mem_reg_grant) begin
      register_taken = 1'b1;
      grants_seen[1]++;
      reads_pending.push_back('{cycle + 3, 1'b0, mem_reg_addr, memory[mem_reg_addr[8]][mem_reg_addr[7:0]],
                                memory_known[mem_reg_addr[8]][mem_reg_addr[7:0]]});
    end

    // The root gate is closed after three quiet cycles with every channel off and no dump
    if (mem_est_req && quiet_cycles >= 3 && active_bits() == '0 && jobs.size() == 0)
      cold_requests++;
    if (mem_est_req || mem_reg_req || mem_est_rvalid || mem_reg_rvalid || cfg_req || cfg_ack)
      quiet_cycles = 0;
    else
      quiet_cycles++;

    // Read data
    while (reads_pending.size() != 0 && reads_pending[0].due == cycle) begin
      due_read = reads_pending.pop_front();
      if (due_read.estimator)
        due_estimator = 1'b1;
      else
        due_register = 1'b1;
      if (due_read.known) begin
        check(mem_rdata === due_read.data,
              $sformatf("%s read of 0x%03h: 0x%012h, expected 0x%012h", due_read.estimator ? "estimator" : "register",
                        due_read.address, mem_rdata, due_read.data));
        reads_checked++;
      end else
        reads_unknown++;
    end
    check(mem_est_rvalid === due_estimator, $sformatf("mem_est_rvalid %b, expected %b", mem_est_rvalid, due_estimator));
    check(mem_reg_rvalid === due_register, $sformatf("mem_reg_rvalid %b, expected %b", mem_reg_rvalid, due_register));

    // Register answers
    if (acks_pending.size() != 0 && acks_pending[0].due == cycle) begin
      ack_t ack = acks_pending.pop_front();
      check(cfg_ack === 1'b1 && cfg_rdata === ack.data,
            $sformatf("cfg answer: ack %b data 0x%08h, expected 0x%08h", cfg_ack, cfg_rdata, ack.data));
      acks_checked++;
    end else
      check(cfg_ack === 1'b0 && cfg_rdata === 32'd0,
            $sformatf("cfg_ack %b cfg_rdata 0x%08h with no access due", cfg_ack, cfg_rdata));
  endfunction

  // SAMPLE SOURCE
  localparam int NOISE = 0;
  localparam int CONSTANT = 1;

  bit         streaming = 1'b0;
  int         spacing_low = 4;
  int         spacing_high = 4;
  int         epoch_samples = 0;                  // a marker every so many samples, 0 for markers on request
  int         samples_in_epoch = 0;
  longint     next_sample_cycle = 0;
  longint     marker_cycle = -1;                  // a marker on the sample of this cycle
  bit         marker_request = 1'b0;              // a marker on the next sample
  int         next_slot = 0;
  int         next_tag = 0;
  int         markers_sent = 0;
  longint     last_marker_cycle = -1000;
  longint     samples_sent = 0;
  int         sample_pattern = NOISE;
  logic [3:0] constant_i = '0;
  logic [3:0] constant_q = '0;
  bit         stray_epoch = 1'b0;                 // sample_epoch without sample_valid, which is no marker
  bit         marker;

  always @(posedge clk_core) begin
    #(drive_skew_ns);
    sample_valid = 1'b0;
    sample_epoch = stray_epoch && random_range(0, 7) == 0;
    {sample_i, sample_q} = 8'(random_next());
    {sample_slot, sample_tag} = 4'(random_next());
    if (streaming && rst_core_n && cycle >= next_sample_cycle) begin
      marker = marker_request || marker_cycle == cycle || (epoch_samples > 0 && samples_in_epoch >= epoch_samples);
      sample_valid = 1'b1;
      if (sample_pattern == CONSTANT)
        {sample_i, sample_q} = {constant_i, constant_q};
      sample_epoch = marker;
      if (marker) begin
        check(cycle - last_marker_cycle >= MARKER_GAP,
              $sformatf("bench: marker %0d cycles after the last one", cycle - last_marker_cycle));
        sample_slot = 2'(next_slot);
        sample_tag = 2'(next_tag);
        next_slot = (next_slot + 1) % 3;
        next_tag = (next_tag + 1) % 4;
        marker_request = 1'b0;
        markers_sent++;
        samples_in_epoch = 0;
        last_marker_cycle = cycle;
      end
      samples_in_epoch++;
      samples_sent++;
      next_sample_cycle = cycle + random_range(spacing_low, spacing_high);
    end
  end

  task automatic send_marker();
    int target = markers_sent + 1;
    marker_request = 1'b1;
    wait (markers_sent >= target);
    wait_cycles(1);
  endtask

  // Waits for the dump report of every marker sent so far
  task automatic wait_dumps();
    wait_until(last_marker_cycle + 8 + DUMP_CYCLES);
  endtask

  // REGISTER PORT DRIVER
  typedef struct {
    bit          write;
    logic [5:0]  address;
    logic [31:0] data;
    longint      at;                              // the request goes out in this cycle or later
  } cfg_request_t;

  cfg_request_t cfg_queue[$];
  bit           cfg_in_reset = 1'b0;              // also request while the reset is low

  always @(posedge clk_core) begin
    #(drive_skew_ns);
    cfg_req = 1'b0;
    cfg_we = 1'(random_next());
    cfg_addr = 6'(random_next());
    cfg_wdata = random_next();
    if (!rst_core_n && cfg_in_reset)
      cfg_req = 1'b1;
    else if (rst_core_n && cfg_queue.size() != 0 && cycle >= cfg_queue[0].at) begin
      cfg_req = 1'b1;
      cfg_we = cfg_queue[0].write;
      cfg_addr = cfg_queue[0].address;
      cfg_wdata = cfg_queue[0].data;
      void'(cfg_queue.pop_front());
    end
  end

  function automatic logic [5:0] register_address(int channel, int index);
    return {3'(channel), 3'(index)};
  endfunction

  function automatic void cfg_post(bit write, int channel, int index, logic [31:0] data = '0, longint at = 0);
    cfg_queue.push_back('{write, register_address(channel, index), data, at});
  endfunction

  task automatic cfg_drain();
    while (cfg_queue.size() != 0)
      @(posedge clk_core);
    wait_cycles(3);
  endtask

  // DUMP MEMORY READERS
  // Each reader holds its request until granted, then waits a random gap. Reads follow the
  // fresh dumps when asked to, and otherwise pick any address, written or not. With one_cycle
  // set, the estimator port asks as the estimator does: a refused request is dropped for one
  // cycle and then asked again with the same address.
  logic [8:0] read_queue [2][$];
  bit         reader_on [2] = '{1'b0, 1'b0};
  int         gap_low [2] = '{0, 0};
  int         gap_high [2] = '{3, 3};
  int         gap_left [2] = '{0, 0};
  bit         requesting [2] = '{1'b0, 1'b0};
  logic [8:0] request_address [2];
  bit         one_cycle = 1'b0;
  bit         ask_again = 1'b0;
  int         withdrawn = 0;

  function automatic logic [8:0] any_address();
    return {1'(random_next()), 2'(random_range(0, 2)), 3'(random_next()), 3'(random_range(0, 5))};
  endfunction

  function automatic void reader_step(int reader, bit taken);
    if (taken) begin
      requesting[reader] = 1'b0;
      gap_left[reader] = random_range(gap_low[reader], gap_high[reader]);
    end
    if (reader == 0 && one_cycle && requesting[0]) begin
      requesting[0] = 1'b0;
      ask_again = 1'b1;
      withdrawn++;
      return;
    end
    if (requesting[reader])
      return;
    if (reader == 0 && ask_again) begin
      ask_again = 1'b0;
      requesting[0] = 1'b1;
      return;
    end
    if (gap_left[reader] > 0) begin
      gap_left[reader]--;
      return;
    end
    if (read_queue[reader].size() != 0)
      request_address[reader] = read_queue[reader].pop_front();
    else if (follow_dumps && fresh_words[reader].size() != 0)
      request_address[reader] = fresh_words[reader].pop_front();
    else if (reader_on[reader])
      request_address[reader] = any_address();
    else
      return;
    requesting[reader] = 1'b1;
  endfunction

  always @(posedge clk_core) begin
    #(drive_skew_ns);
    reader_step(0, estimator_taken);
    reader_step(1, register_taken);
    mem_est_req = requesting[0];
    mem_reg_req = requesting[1];
    mem_est_addr = requesting[0] ? request_address[0] : 9'(random_next());
    mem_reg_addr = requesting[1] ? request_address[1] : 9'(random_next());
  end

  task automatic readers_idle();
    reader_on = '{1'b0, 1'b0};
    while (read_queue[0].size() != 0 || read_queue[1].size() != 0 || fresh_words[0].size() != 0
           || fresh_words[1].size() != 0 || requesting[0] || requesting[1] || ask_again)
      @(posedge clk_core);
    wait_cycles(4);
  endtask

  // Reads every word of one slot and channel through both ports
  task automatic read_channel(int slot, int channel);
    for (int pair = 0; pair < PAIRS; pair++)
      for (int bank = 0; bank < 2; bank++)
        read_queue[(pair + bank) % 2].push_back({1'(bank), 2'(slot), 3'(channel), 3'(pair)});
  endtask

  // RESET
  // The reset changes half a skew after the edge, so the drivers already see it in that cycle.
  task automatic reset_low();
    @(posedge clk_core);
    #(drive_skew_ns / 2.0);
    rst_core_n = 1'b0;
  endtask

  task automatic reset_high(int cycles);
    repeat (cycles) @(posedge clk_core);
    #(drive_skew_ns / 2.0);
    rst_core_n = 1'b1;
    #(drive_skew_ns / 2.0);
  endtask

  task automatic reset_for(int cycles);
    reset_low();
    reset_high(cycles);
  endtask

  // CHANNEL SETUP
  // G2 taps of PRN 1 to 12 (IS-GPS-200, Table 3-Ia)
  int prn_taps [12][2] = '{'{2, 6}, '{3, 7}, '{4, 8}, '{5, 9}, '{1, 9}, '{2, 10}, '{1, 8}, '{2, 9}, '{3, 10}, '{2, 3},
                          '{3, 4}, '{5, 6}};

  localparam logic [31:0] NOMINAL_CODE_FREQ = 32'd129_227_987;   // 1.023 Mchip/s at 34 MS/s

  // Random settings, with code steps from stopped to four chips a sample so that the taps differ quickly
  function automatic void setup_random(int channel, bit enable);
    int prn = random_range(0, 11);
    logic [31:0] code_step;
    logic [31:0] carrier_step = random_next();
    logic [31:0] carrier_start = random_next();

    // A slow carrier that crosses a sector boundary a few samples after its start, so the low phase bits decide the sums
    if (random_range(0, 3) == 0) begin
      carrier_step = 32'(random_range(1, 15));
      carrier_start = {3'(random_next()), 29'h1FFF_FFFF} - 32'(random_range(0, 60));
    end
    case (random_range(0, 3))
      0: code_step = NOMINAL_CODE_FREQ + 32'(random_range(-5000, 5000));
      1: code_step = random_next();
      2: code_step = 32'h0;
      default: code_step = 32'hFFFF_FFFF;
    endcase
    cfg_post(1'b1, channel, CARR_FREQ, carrier_step);
    cfg_post(1'b1, channel, CODE_FREQ, code_step);
    cfg_post(1'b1, channel, CARR_INIT, carrier_start);
    cfg_post(1'b1, channel, CODE_INIT, {4'(random_next()), 4'(prn_taps[prn][1]), 4'(prn_taps[prn][0]),
                                        10'(random_next()), 10'(random_next())});
    cfg_post(1'b1, channel, CTRL, {31'(random_next()), enable});
  endfunction

  // TEST: REGISTER PORT
  task automatic test_registers();
    // First accesses after reset, with every clock gate closed
    cfg_post(1'b0, 0, CTRL);
    cfg_post(1'b1, 0, CTRL, 32'h1);
    cfg_post(1'b0, 0, CTRL);
    cfg_drain();
    cfg_post(1'b1, 0, CTRL, 32'h0);
    cfg_drain();

    // Every channel number and register, written back to back and read back to back
    for (int round = 0; round < 2; round++) begin
      for (int channel = 0; channel < 8; channel++)
        for (int index = 0; index < 8; index++)
          cfg_post(1'b1, channel, index, index == CTRL ? random_next() & 32'hFFFF_FFFE : random_next());
      for (int channel = 0; channel < 8; channel++)
        for (int index = 0; index < 8; index++)
          cfg_post(1'b0, channel, index);
      cfg_drain();
    end

    // Read one cycle after the write, and a write between two reads
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int index = 1; index <= CODE_INIT; index++) begin
        cfg_post(1'b0, channel, index);
        cfg_post(1'b1, channel, index, random_next());
        cfg_post(1'b0, channel, index);
      end
    cfg_drain();

    // Markers with every channel off report a zero mask in every slot
    streaming = 1'b1;
    epoch_samples = 12;
    wait (markers_sent >= 4);
    epoch_samples = 0;
    wait_dumps();
    check(dumps_done == 4, $sformatf("%0d dump reports for 4 markers with every channel off", dumps_done));

    // Enable writes placed from two cycles before a marker to two after, each read around it
    for (int lead = -2; lead <= 2; lead++) begin
      longint marker;
      int channel = lead + 2;
      wait_cycles(random_range(0, 3));
      marker = next_sample_cycle + 4 * 4;
      marker_cycle = marker;
      cfg_post(1'b1, channel, CARR_INIT, random_next(), marker - 8);
      cfg_post(1'b1, channel, CTRL, 32'(!written[channel].enable), marker + lead);
      for (int offset = 0; offset <= 3; offset++)
        cfg_post(1'b0, channel, CTRL, '0, marker + offset);
      wait_until(marker + 40);
      cfg_drain();
      for (int c = 0; c < CHANNELS; c++)
        cfg_post(1'b0, c, CTRL);
      wait_until(marker + 60);
    end
    marker_cycle = -1;
    stop_all();

    // Registers change the sums from the next marker
    for (int channel = 0; channel < CHANNELS; channel++)
      setup_random(channel, 1'b1);
    cfg_drain();
    follow_dumps = 1'b1;
    epoch_samples = 40;
    for (int change = 0; change < 12; change++) begin
      wait_cycles(random_range(50, 200));
      setup_random(random_range(0, CHANNELS - 1), 1'b1);
    end
    epoch_samples = 0;
    wait_dumps();
    readers_idle();
  endtask

  // The dump that stops every channel is written while no channel, read or access asks for the clock,
  // so only the writer keeps the root gate open, and its words are read back afterwards.
  task automatic stop_all();
    int stopped_slot = next_slot;
    for (int channel = 0; channel < CHANNELS; channel++)
      cfg_post(1'b1, channel, CTRL, 32'h0);
    cfg_drain();
    send_marker();
    wait_cycles(MARKER_GAP);
    send_marker();
    wait_dumps();
    for (int channel = 0; channel < CHANNELS; channel++)
      read_channel(stopped_slot, channel);
    readers_idle();
  endtask

  // TEST: SUSTAINED WORKLOAD
  // Every channel tracks at the nominal code rate on noise, one sample every four cycles, and the
  // estimator port fetches every dumped word while the register port reads now and then.
  task automatic test_workload();
    streaming = 1'b1;
    spacing_low = 4;
    spacing_high = 4;
    follow_dumps = 1'b1;
    gap_high = '{0, 0};
    for (int channel = 0; channel < CHANNELS; channel++) begin
      int prn = random_range(0, 11);
      cfg_post(1'b1, channel, CARR_FREQ, random_next());
      cfg_post(1'b1, channel, CODE_FREQ, NOMINAL_CODE_FREQ + 32'(random_range(-5000, 5000)));
      cfg_post(1'b1, channel, CARR_INIT, random_next());
      cfg_post(1'b1, channel, CODE_INIT, {4'h0, 4'(prn_taps[prn][1]), 4'(prn_taps[prn][0]), 10'h3FF, 10'h3FF});
      cfg_post(1'b1, channel, CTRL, 32'h1);
    end
    cfg_drain();
    epoch_samples = 4000;
    while (markers_sent < 6) begin
      wait_cycles(random_range(200, 2000));
      cfg_post(1'b0, random_range(0, CHANNELS - 1), random_range(0, 4));
      read_queue[1].push_back(any_address());
    end
    epoch_samples = 0;
    wait_dumps();
    readers_idle();
  endtask

  // TEST: DUMPS UNDER RANDOM TRAFFIC
  task automatic test_dumps(int epochs);
    streaming = 1'b1;
    stray_epoch = 1'b1;
    spacing_low = 4;
    spacing_high = 6;
    follow_dumps = 1'b1;
    reader_on = '{1'b1, 1'b1};
    for (int channel = 0; channel < CHANNELS; channel++)
      setup_random(channel, random_range(0, 3) != 0);
    cfg_drain();
    for (int epoch_number = 0; epoch_number < epochs; epoch_number++) begin
      int length = random_range(0, 3) == 0 ? random_range(9, 14) : random_range(40, 400);
      int changes = random_range(0, 3);
      gap_high[0] = random_range(0, 6);
      gap_high[1] = random_range(0, 6);
      send_marker();
      for (int change = 0; change < changes; change++) begin
        int channel = random_range(0, CHANNELS - 1);
        if (random_range(0, 1) == 0)
          cfg_post(1'b1, channel, CTRL, 32'(random_range(0, 1)));
        else
          setup_random(channel, random_range(0, 1));
        cfg_post(1'b0, random_range(0, 7), random_range(0, 7));
      end
      while (samples_in_epoch < length)
        wait_cycles(1);
    end
    send_marker();
    wait_dumps();
    stray_epoch = 1'b0;
    readers_idle();
  endtask

  // TEST: ARBITER
  // Both readers run without gaps against dumps of chosen masks, so reads meet the
  // refused cycles, each other and the fresh words in every order.
  task automatic test_arbiter();
    int masks [6] = '{5'b11111, 5'b10101, 5'b01010, 5'b00001, 5'b10000, 5'b00000};
    streaming = 1'b1;
    spacing_low = 4;
    spacing_high = 4;
    for (int channel = 0; channel < CHANNELS; channel++)
      setup_random(channel, 1'b1);
    cfg_drain();
    send_marker();
    wait_cycles(MARKER_GAP);
    follow_dumps = 1'b1;
    for (int phase = 0; phase < 4; phase++) begin
      reader_on = '{phase != 2, phase != 1};
      gap_low = '{0, 0};
      gap_high[0] = phase == 3 ? 2 : 0;
      gap_high[1] = phase == 3 ? 2 : 0;
      foreach (masks[index]) begin
        for (int channel = 0; channel < CHANNELS; channel++)
          cfg_post(1'b1, channel, CTRL, 32'(masks[index][channel]));
        cfg_drain();
        wait_cycles(random_range(0, 3));
        send_marker();
        wait_cycles(MARKER_GAP + random_range(0, 12));
      end
    end
    send_marker();
    wait_dumps();
    readers_idle();
    $display("arbiter: %0d cycles with both requests, %0d requests refused", both_requesting, refused_requests);
    check(both_requesting > 100 && refused_requests > 100, "bench: too few contended or refused requests");
  endtask

  // TEST: WITHDRAWN REQUESTS
  // The estimator port requests in one cycle and stays low in the next, against dumps of changing
  // masks, so requests are refused in the cycle before a write and withdrawn. The monitor then
  // expects no grant and no rvalid for them, and the word asked again must read correctly. With
  // every channel off, one-cycle requests after quiet cycles must open the root gate themselves.
  task automatic test_withdraw();
    int masks [4] = '{5'b11111, 5'b01101, 5'b10010, 5'b00001};
    streaming = 1'b1;
    spacing_low = 4;
    spacing_high = 4;
    one_cycle = 1'b1;
    for (int channel = 0; channel < CHANNELS; channel++)
      setup_random(channel, 1'b1);
    cfg_drain();
    send_marker();
    wait_cycles(MARKER_GAP);
    follow_dumps = 1'b1;
    gap_low = '{1, 0};
    for (int round = 0; round < 16; round++) begin
      reader_on = '{1'b1, round % 2 == 1};
      gap_high = '{random_range(1, 2), random_range(0, 3)};
      for (int channel = 0; channel < CHANNELS; channel++)
        cfg_post(1'b1, channel, CTRL, 32'(masks[round % 4][channel]));
      cfg_drain();
      wait_cycles(random_range(0, 3));
      send_marker();
      wait_cycles(MARKER_GAP + random_range(0, 12));
    end
    stop_all();

    // Root gate closed between requests
    follow_dumps = 1'b0;
    reader_on = '{1'b1, 1'b0};
    gap_high = '{10, 0};
    wait_cycles(2000);
    readers_idle();
    $display("withdraw: %0d requests withdrawn, %0d requests with the root gate closed", withdrawn, cold_requests);
    check(withdrawn > 50 && cold_requests > 50, "bench: too few withdrawn requests or requests with the root gate closed");
  endtask

  // TEST: SATURATION
  // Constant full-scale samples with both NCOs stopped clamp every tap in 87,382 samples.
  // In carrier sector 0 the first pattern clamps I, the second clamps Q while I comes back
  // into range, and the third brings Q back, so both flags must hold for the rest of the epoch.
  task automatic test_saturation();
    logic [2:0] sectors [CHANNELS] = '{3'd3, 3'd0, 3'd1, 3'd7, 3'd4};
    streaming = 1'b1;
    spacing_low = 4;
    spacing_high = 4;
    sample_pattern = CONSTANT;
    constant_i = 4'sd0;
    constant_q = 4'sd0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      cfg_post(1'b1, channel, CARR_FREQ, 32'h0);
      cfg_post(1'b1, channel, CODE_FREQ, 32'h0);
      cfg_post(1'b1, channel, CARR_INIT, {sectors[channel], 29'h0ABC_DEF});
      cfg_post(1'b1, channel, CODE_INIT, {4'h0, 4'(prn_taps[channel][1]), 4'(prn_taps[channel][0]), 10'h3FF, 10'h3FF});
      cfg_post(1'b1, channel, CTRL, 32'h1);
    end
    cfg_drain();
    send_marker();
    constant_i = -4'sd8;
    constant_q = -4'sd8;
    wait (samples_in_epoch >= 87_700);
    constant_i = 4'sd7;
    constant_q = -4'sd8;
    wait (samples_in_epoch >= 87_700 + 61_000);
    constant_i = -4'sd8;
    constant_q = 4'sd7;
    wait (samples_in_epoch >= 87_700 + 61_000 + 1_000);
    check_saturation(1);
    send_marker();

    // The next epoch starts from zero with clear flags
    sample_pattern = NOISE;
    wait (samples_in_epoch >= 50);
    send_marker();
    wait_dumps();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      read_channel((next_slot + 1) % 3, channel);
      read_channel((next_slot + 2) % 3, channel);
    end
    readers_idle();
  endtask

  // Channel 1 must end the epoch with both flags set and both sums back in range
  function automatic void check_saturation(int channel);
    for (int tap = 0; tap < TAPS; tap++)
      check(reference[channel].saturated_i[tap] && reference[channel].saturated_q[tap]
            && reference[channel].sum_i[tap] > ACC_MIN && reference[channel].sum_i[tap] < ACC_MAX
            && reference[channel].sum_q[tap] > ACC_MIN && reference[channel].sum_q[tap] < ACC_MAX,
            $sformatf("bench: channel %0d tap %0d does not clamp and come back into range (I %0d, Q %0d)", channel, tap,
                      reference[channel].sum_i[tap], reference[channel].sum_q[tap]));
  endfunction

  // TEST: RESET IN MID-ACTIVITY
  // The reset is applied at every offset from a marker through its dump, with reads and
  // register accesses in flight and held through the reset. Memory words outlive it.
  task automatic test_reset();
    streaming = 1'b1;
    spacing_low = 4;
    spacing_high = 4;
    follow_dumps = 1'b1;
    for (int offset = 0; offset <= DUMP_CYCLES + 10; offset++) begin
      longint marker;
      int length = random_range(1, 4);
      reader_on = '{1'b1, 1'b1};
      gap_high = '{random_range(0, 2), random_range(0, 2)};
      for (int channel = 0; channel < CHANNELS; channel++)
        setup_random(channel, random_range(0, 4) != 0);
      cfg_drain();
      send_marker();
      wait_cycles(MARKER_GAP + random_range(0, 40));
      wait_cycles(random_range(0, 3));
      marker = next_sample_cycle;
      marker_cycle = marker;
      for (int step = 0; step < 8; step++)
        cfg_post(1'b0, random_range(0, CHANNELS - 1), random_range(0, 4), '0, marker + offset - 4 + step);
      wait_until(marker + offset - 1);
      reset_low();
      marker_cycle = -1;
      cfg_in_reset = offset % 2 == 1;

      // Registers read zero from the first cycle after the reset, and the reads held through it are served
      cfg_queue.delete();
      for (int channel = 0; channel < CHANNELS; channel++)
        cfg_post(1'b0, channel, offset % 5);
      reset_high(length);
      cfg_in_reset = 1'b0;
      cfg_drain();

      // Idle markers report a zero mask, then the words of the last dumps are read back
      wait_cycles(MARKER_GAP);
      send_marker();
      wait_dumps();
      reader_on = '{1'b0, 1'b0};
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int slot = 0; slot < 3; slot++)
          if (random_range(0, 2) == 0)
            read_channel(slot, channel);
      readers_idle();
    end
    $display("reset: %0d cycles in reset", reset_cycles);
  endtask

  // TEST SELECTION
  task automatic run_test(string name);
    random_state ^= seed * 32'h9E37_79B9;
    if (random_state == 0)
      random_state = 1;
    reference_clear();
    reset_for(4);
    wait_cycles(2);
    case (name)
      "registers": test_registers();
      "workload": test_workload();
      "dumps": test_dumps(60);
      "arbiter": test_arbiter();
      "withdraw": test_withdraw();
      "saturation": test_saturation();
      "reset": test_reset();
      default: fail($sformatf("unknown test %s", name));
    endcase
    streaming = 1'b0;
    wait_cycles(50);
    $display("markers %0d, dump reports %0d, words written %0d, reads checked %0d (%0d of unwritten words), grants %0d/%0d, register answers %0d",
             markers_seen, dumps_done, words_written, reads_checked, reads_unknown, grants_seen[0], grants_seen[1],
             acks_checked);
    check(jobs.size() == 0 && reads_pending.size() == 0 && acks_pending.size() == 0, "bench: requests still in flight");
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    $display("test %s seed %0d period %.3f ns", test_name, seed, period_ns);
    run_test(test_name);
    if (error_count != 0)
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
