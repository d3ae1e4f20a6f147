// Two-peak least-squares fit of every dumped channel against the shape table.
module estimator #(
  parameter int CHANNELS = 5
) (
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  test_mode,

  // SETTINGS
  input  logic                  est_enable,
  input  logic                  force_iter,
  input  logic [3:0]            iter_max,
  input  logic [15:0]           det_floor,
  input  logic [15:0]           amp_floor,
  input  logic [15:0]           min_sep,
  input  logic [15:0]           max_step,
  input  logic [15:0]           conv_step,
  input  logic [15:0]           search_offset,

  // WINDOWS
  input  logic                  wake,             // a window request follows in the next cycle
  input  logic                  state_req,
  input  logic                  state_we,
  input  logic [6:0]            state_addr,       // {channel[4:0], word[1:0]}
  input  logic [31:0]           state_wdata,
  output logic                  state_ack,
  output logic [31:0]           state_rdata,

  input  logic                  shape_req,
  input  logic                  shape_we,
  input  logic [7:0]            shape_addr,
  input  logic [63:0]           shape_wdata,
  output logic                  shape_ack,
  output logic [63:0]           shape_rdata,

  // PARTITION DUMPS
  input  logic [3:0]            dump_done,
  input  logic [7:0]            dump_slot,        // 2 bits per partition
  input  logic [4*CHANNELS-1:0] dump_mask,
  output logic [3:0]            mem_est_req,
  output logic [35:0]           mem_est_addr,     // 9 bits per partition
  input  logic [3:0]            mem_est_grant,
  input  logic [3:0]            mem_est_rvalid,
  input  logic [191:0]          mem_rdata,        // 48 bits per partition

  // FIT RESULTS
  output logic                  fit_valid,
  input  logic                  fit_ready,
  output logic [4:0]            fit_channel,      // CHANNELS*partition + channel
  output logic [1:0]            fit_slot,
  output logic [3:0]            fit_iterations,
  output logic                  fit_unresolved,
  output logic                  fit_zero_divisor,
  output logic                  fit_saturated,
  output logic                  fit_converged,
  output logic [15:0]           fit_amp1_i,
  output logic [15:0]           fit_amp1_q,
  output logic [15:0]           fit_delay1,
  output logic [15:0]           fit_amp2_i,
  output logic [15:0]           fit_amp2_q,
  output logic [15:0]           fit_delay2,
  output logic                  drop_pulse,
  output logic                  zero_divisor_pulse
);

  localparam int Total = 4 * CHANNELS;

  // ROOT CLOCK GATE
  // The enable is a flop on the ungated clock next to the gate, and it passes edge k only for work that
  // was known before edge k-1. Each cause of busy state also sets the flop, which passes the edge after
  // the one that sets the busy state. A window request is announced by wake one cycle ahead, and a dump
  // is registered below before the gated logic sees it. The flop is set during reset, so that the gated
  // flops see a clock edge while the reset is low.
  logic clk;
  logic rst_n;
  logic control_busy;
  logic epoch_busy;
  logic shape_busy;
  logic window_busy;
  logic gate_next;
  logic gate_open;

  logic [3:0]       dump_seen;
  logic [7:0]       dump_seen_slot;
  logic [Total-1:0] dump_seen_mask;

  assign rst_n = rst_core_n;
  assign gate_next = control_busy || epoch_busy || shape_busy || window_busy || wake || state_req || shape_req ||
                     (dump_done != 4'd0) || (dump_seen != 4'd0);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      gate_open <= 1'b1;
    end else begin
      gate_open <= gate_next;
    end
  end

  clock_gate u_clock_gate (
    .clk         (clk_core),
    .enable      (gate_open),
    .test_enable (test_mode),
    .gclk        (clk)
  );

  // DUMP REGISTER
  // On the ungated clock, because dump_done is a pulse that comes unannounced.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      dump_seen <= '0;
      dump_seen_slot <= '0;
      dump_seen_mask <= '0;
    end else begin
      dump_seen <= dump_done;
      dump_seen_slot <= dump_slot;
      dump_seen_mask <= dump_mask;
    end
  end

  // EPOCHS
  logic             next_valid;
  logic [7:0]       next_slot;
  logic [Total-1:0] next_mask;
  logic             take;
  logic             drop;
  logic [Total-1:0] drop_mask;

  estimator_epoch #(
    .CHANNELS (CHANNELS)
  ) u_epoch (
    .clk        (clk),
    .rst_n      (rst_n),
    .est_enable (est_enable),
    .dump_done  (dump_seen),
    .dump_slot  (dump_seen_slot),
    .dump_mask  (dump_seen_mask),
    .next_valid (next_valid),
    .next_slot  (next_slot),
    .next_mask  (next_mask),
    .take       (take),
    .drop       (drop),
    .drop_mask  (drop_mask),
    .drop_pulse (drop_pulse),
    .busy       (epoch_busy)
  );

  // CHANNEL STATE
  logic [4:0]  channel;
  logic        state_words_valid;
  logic [31:0] state_init;
  logic [31:0] state_delay;
  logic        state_unresolved;
  logic        state_restart;
  logic        state_take;
  logic        state_give_back;
  logic        taken_restart;
  logic        state_store;
  logic [15:0] update_delay1;
  logic [15:0] update_delay2;

  logic signed [15:0] amp1_i;
  logic signed [15:0] amp1_q;
  logic signed [15:0] amp2_i;
  logic signed [15:0] amp2_q;
  logic               main_only;

  estimator_state #(
    .CHANNELS (CHANNELS)
  ) u_state (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .state_req        (state_req),
    .state_we         (state_we),
    .state_addr       (state_addr),
    .state_wdata      (state_wdata),
    .state_ack        (state_ack),
    .state_rdata      (state_rdata),
    .window_busy      (window_busy),
    .dump_done        (dump_seen),
    .dump_mask        (dump_seen_mask),
    .channel          (channel),
    .fit_words_valid  (state_words_valid),
    .fit_init         (state_init),
    .fit_delay        (state_delay),
    .unresolved       (state_unresolved),
    .restart          (state_restart),
    .take             (state_take),
    .give_back        (state_give_back),
    .taken_restart    (taken_restart),
    .store            (state_store),
    .store_delay1     (update_delay1),
    .store_delay2     (update_delay2),
    .store_amp_main   ({amp1_q, amp1_i}),
    .store_amp_sec    ({amp2_q, amp2_i}),
    .store_unresolved (main_only)
  );

  // CONTROL
  logic [15:0] fit_det_floor;
  logic [15:0] fit_amp_floor;
  logic [15:0] fit_min_sep;
  logic [15:0] fit_max_step;
  logic [15:0] fit_conv_step;
  logic        word_load;
  logic [47:0] word;
  logic [15:0] delay1;
  logic [15:0] delay2;
  logic        pass_start;
  logic        pass_residual;
  logic        pass_done;
  logic        normalize_start;
  logic        normalize_done;
  logic        solve_start;
  logic        solve_done;
  logic        solve_zero_divisor;
  logic        step_start;
  logic        step_done;
  logic        step_zero_divisor;
  logic        update_start;
  logic        update_done;
  logic        update_converged;
  logic        pass_busy;
  logic        normalize_busy;
  logic        solve_busy;
  logic        step_busy;
  logic        update_busy;

  estimator_control #(
    .CHANNELS (CHANNELS)
  ) u_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .force_iter         (force_iter),
    .iter_max           (iter_max),
    .det_floor          (det_floor),
    .amp_floor          (amp_floor),
    .min_sep            (min_sep),
    .max_step           (max_step),
    .conv_step          (conv_step),
    .search_offset      (search_offset),
    .fit_det_floor      (fit_det_floor),
    .fit_amp_floor      (fit_amp_floor),
    .fit_min_sep        (fit_min_sep),
    .fit_max_step       (fit_max_step),
    .fit_conv_step      (fit_conv_step),
    .next_valid         (next_valid),
    .next_slot          (next_slot),
    .next_mask          (next_mask),
    .take               (take),
    .drop               (drop),
    .drop_mask          (drop_mask),
    .channel            (channel),
    .state_words_valid  (state_words_valid),
    .state_init         (state_init),
    .state_delay        (state_delay),
    .state_unresolved   (state_unresolved),
    .state_restart      (state_restart),
    .state_take         (state_take),
    .state_give_back    (state_give_back),
    .taken_restart      (taken_restart),
    .state_store        (state_store),
    .mem_est_req        (mem_est_req),
    .mem_est_addr       (mem_est_addr),
    .mem_est_grant      (mem_est_grant),
    .mem_est_rvalid     (mem_est_rvalid),
    .mem_rdata          (mem_rdata),
    .word_load          (word_load),
    .word               (word),
    .delay1             (delay1),
    .delay2             (delay2),
    .pass_start         (pass_start),
    .pass_residual      (pass_residual),
    .pass_done          (pass_done),
    .normalize_start    (normalize_start),
    .normalize_done     (normalize_done),
    .solve_start        (solve_start),
    .solve_done         (solve_done),
    .solve_main_only    (main_only),
    .solve_zero_divisor (solve_zero_divisor),
    .step_start         (step_start),
    .step_done          (step_done),
    .step_zero_divisor  (step_zero_divisor),
    .update_start       (update_start),
    .update_done        (update_done),
    .update_delay1      (update_delay1),
    .update_delay2      (update_delay2),
    .update_converged   (update_converged),
    .units_busy         (pass_busy || normalize_busy || solve_busy || step_busy || update_busy),
    .fit_valid          (fit_valid),
    .fit_ready          (fit_ready),
    .fit_channel        (fit_channel),
    .fit_slot           (fit_slot),
    .fit_iterations     (fit_iterations),
    .fit_unresolved     (fit_unresolved),
    .fit_zero_divisor   (fit_zero_divisor),
    .fit_saturated      (fit_saturated),
    .fit_converged      (fit_converged),
    .fit_delay1         (fit_delay1),
    .fit_delay2         (fit_delay2),
    .zero_divisor_pulse (zero_divisor_pulse),
    .busy               (control_busy)
  );

  assign fit_amp1_i = amp1_i;
  assign fit_amp1_q = amp1_q;
  assign fit_amp2_i = amp2_i;
  assign fit_amp2_q = amp2_q;

  // SHAPE TABLE
  logic               table_read;
  logic [7:0]         table_addr;
  logic signed [15:0] table_value;
  logic signed [15:0] table_slope;

  shape_table u_shape_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .fit_read    (table_read),
    .fit_addr    (table_addr),
    .value       (table_value),
    .slope       (table_slope),
    .shape_req   (shape_req),
    .shape_we    (shape_we),
    .shape_addr  (shape_addr),
    .shape_wdata (shape_wdata),
    .shape_ack   (shape_ack),
    .shape_rdata (shape_rdata),
    .busy        (shape_busy)
  );

  // MULTIPLIER POOL
  // Each unit drives zero operands when it is not issuing, so the pool inputs are a plain OR.
  logic signed [16:0] pass_a [3];
  logic signed [16:0] pass_b [3];
  logic signed [16:0] solve_a [3];
  logic signed [16:0] solve_b [3];
  logic signed [16:0] step_a [3];
  logic signed [16:0] step_b [3];
  logic signed [33:0] product [3];

  for (genvar unit = 0; unit < 3; unit++) begin : g_pool
    multiply_pipe u_multiply (
      .clk     (clk),
      .rst_n   (rst_n),
      .a       (pass_a[unit] | solve_a[unit] | step_a[unit]),
      .b       (pass_b[unit] | solve_b[unit] | step_b[unit]),
      .product (product[unit])
    );
  end

  // DIVIDERS
  logic               solve_load;
  logic [29:0]        solve_divisor;
  logic [30:0]        solve_magnitude [4];
  logic               solve_negative [4];
  logic               step_load;
  logic [29:0]        step_divisor;
  logic [30:0]        step_magnitude;
  logic               step_negative;
  logic [30:0]        divide_magnitude [4];
  logic               divide_negative [4];
  logic signed [15:0] quotient [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      divide_magnitude[lane] = solve_magnitude[lane];
      divide_negative[lane] = solve_negative[lane];
    end
    divide_magnitude[0] = solve_magnitude[0] | step_magnitude;
    divide_negative[0] = solve_negative[0] || step_negative;
  end

  divide_fraction u_divide (
    .clk       (clk),
    .rst_n     (rst_n),
    .load      (solve_load || step_load),
    .divisor   (solve_divisor | step_divisor),
    .magnitude (divide_magnitude),
    .negative  (divide_negative),
    .quotient  (quotient)
  );

  // GRAM AND RESIDUAL PASSES
  logic signed [35:0] g11_sum;
  logic signed [35:0] g22_sum;
  logic signed [35:0] g12_sum;
  logic signed [35:0] b1i_sum;
  logic signed [35:0] b1q_sum;
  logic signed [35:0] b2i_sum;
  logic signed [35:0] b2q_sum;
  logic signed [35:0] h1_sum;
  logic signed [35:0] h2_sum;
  logic signed [35:0] c1i_sum;
  logic signed [35:0] c1q_sum;
  logic signed [35:0] c2i_sum;
  logic signed [35:0] c2q_sum;
  logic               normalize_shift;
  logic               side_shift;
  logic               side_limit;
  logic [1:0]         peak_shift;

  gram_pass u_pass (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (pass_start),
    .residual  (pass_residual),
    .delay1    (delay1),
    .delay2    (delay2),
    .amp1_i    (amp1_i),
    .amp1_q    (amp1_q),
    .amp2_i    (amp2_i),
    .amp2_q    (amp2_q),
    .done      (pass_done),
    .busy      (pass_busy),
    .normalize_shift (normalize_shift),
    .side_shift      (side_shift),
    .side_limit      (side_limit),
    .peak_shift      (peak_shift),
    .word_load (word_load),
    .word      (word),
    .read      (table_read),
    .read_addr (table_addr),
    .value     (table_value),
    .slope     (table_slope),
    .operand_a (pass_a),
    .operand_b (pass_b),
    .product   (product),
    .g11       (g11_sum),
    .g22       (g22_sum),
    .g12       (g12_sum),
    .b1i       (b1i_sum),
    .b1q       (b1q_sum),
    .b2i       (b2i_sum),
    .b2q       (b2q_sum),
    .h1        (h1_sum),
    .h2        (h2_sum),
    .c1i       (c1i_sum),
    .c1q       (c1q_sum),
    .c2i       (c2i_sum),
    .c2q       (c2q_sum)
  );

  // NORMALIZATION
  logic signed [15:0] g11;
  logic signed [15:0] g22;
  logic signed [15:0] g12;
  logic signed [15:0] b1i;
  logic signed [15:0] b1q;
  logic signed [15:0] b2i;
  logic signed [15:0] b2q;

  gram_normalize u_normalize (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (normalize_start),
    .g11_sum         (g11_sum),
    .g22_sum         (g22_sum),
    .g12_sum         (g12_sum),
    .normalize_shift (normalize_shift),
    .side_shift      (side_shift),
    .side_limit      (side_limit),
    .done            (normalize_done),
    .busy            (normalize_busy)
  );

  assign g11 = g11_sum[15:0];
  assign g22 = g22_sum[15:0];
  assign g12 = g12_sum[15:0];
  assign b1i = b1i_sum[15:0];
  assign b1q = b1q_sum[15:0];
  assign b2i = b2i_sum[15:0];
  assign b2q = b2q_sum[15:0];

  // SOLVE
  solve_2x2 u_solve (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (solve_start),
    .det_floor        (fit_det_floor),
    .amp_floor        (fit_amp_floor),
    .g11              (g11),
    .g22              (g22),
    .g12              (g12),
    .b1i              (b1i),
    .b1q              (b1q),
    .b2i              (b2i),
    .b2q              (b2q),
    .operand_a        (solve_a),
    .operand_b        (solve_b),
    .product          (product),
    .divide_load      (solve_load),
    .divide_divisor   (solve_divisor),
    .divide_magnitude (solve_magnitude),
    .divide_negative  (solve_negative),
    .quotient         (quotient),
    .amp1_i           (amp1_i),
    .amp1_q           (amp1_q),
    .amp2_i           (amp2_i),
    .amp2_q           (amp2_q),
    .main_only        (main_only),
    .zero_divisor     (solve_zero_divisor),
    .done             (solve_done),
    .busy             (solve_busy)
  );

  // DELAY STEP AND UPDATE
  logic signed [16:0] step1;
  logic signed [16:0] step2;

  delay_step u_step (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (step_start),
    .max_step         (fit_max_step),
    .main_only        (main_only),
    .amp1_i           (amp1_i),
    .amp1_q           (amp1_q),
    .amp2_i           (amp2_i),
    .amp2_q           (amp2_q),
    .c1i              (c1i_sum),
    .c1q              (c1q_sum),
    .c2i              (c2i_sum),
    .c2q              (c2q_sum),
    .h1               (h1_sum),
    .h2               (h2_sum),
    .peak_shift       (peak_shift),
    .operand_a        (step_a),
    .operand_b        (step_b),
    .product          (product),
    .divide_load      (step_load),
    .divide_magnitude (step_magnitude),
    .divide_negative  (step_negative),
    .divide_divisor   (step_divisor),
    .quotient         (quotient[0]),
    .step1            (step1),
    .step2            (step2),
    .zero_divisor     (step_zero_divisor),
    .done             (step_done),
    .busy             (step_busy)
  );

  delay_update u_update (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (update_start),
    .delay1     (delay1),
    .delay2     (delay2),
    .step1      (step1),
    .step2      (step2),
    .min_sep    (fit_min_sep),
    .conv_step  (fit_conv_step),
    .new_delay1 (update_delay1),
    .new_delay2 (update_delay2),
    .converged  (update_converged),
    .done       (update_done),
    .busy       (update_busy)
  );

  // SOLVE LATENCY
  // From the edge that registers the normalized Gram entries to the edge that registers the amplitudes.
  // The check is armed once the core reset has been seen low. Before that the registers hold their
  // power-up values, and the reset synchronizer of a netlist may still read released. The arming flag
  // exists in simulation only, because the SystemVerilog frontend of Yosys defines SYNTHESIS.
`ifndef SYNTHESIS
  bit solve_latency_armed = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      solve_latency_armed <= 1'b1;
    end
  end
  always_ff @(posedge clk) begin
    if (rst_n && solve_latency_armed && solve_done) begin
      assert ($past(normalize_done, 17));
    end
  end
`endif

endmodule
