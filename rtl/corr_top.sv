// Highworth-CORR top level: four partitions, the estimator and the logic around them.
module corr_top (
  input  logic        clk_core,
  input  logic        clk_axi,
  input  logic        clk_sample,
  input  logic        rst_core_n,
  input  logic        rst_axi_n,
  input  logic        rst_sample_n,

  // SAMPLES
  input  logic [3:0]  sample_i,
  input  logic [3:0]  sample_q,

  // REGISTER BUS
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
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

  // EPOCH AND INTERRUPT
  input  logic        epoch_strobe,
  output logic        irq,

  // RESULT STREAM
  output logic [63:0] result_data,
  output logic        result_valid,
  output logic        result_last,
  input  logic        result_ready,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out
);

  localparam int CHANNELS = 5;            // channels per partition, from trial synthesis
  localparam int TOTAL = 4 * CHANNELS;

  // RESETS
  // Each unit has its own copy of its domain's register reset, so that no reset tree spans the die.
  localparam int CORE_FIFO      = 0;
  localparam int CORE_EPOCH     = 1;
  localparam int CORE_SLAVE     = 2;
  localparam int CORE_REGISTERS = 3;
  localparam int CORE_ESTIMATOR = 4;
  localparam int CORE_TRACKER   = 5;
  localparam int CORE_RESULT    = 6;
  localparam int CORE_PARTITION = 7;      // partitions 0 to 3 take copies 7 to 10
  localparam int CORE_PORT      = 11;     // result port buffer at the east edge
  localparam int AXI_SLAVE      = 0;
  localparam int AXI_EPOCH      = 1;
  localparam int AXI_REGISTERS  = 2;

  logic        sample_stop_n;
  logic        sample_reset_n;
  logic        core_stop_n;
  logic [11:0] core_reset_n;
  logic [11:0] core_live;
  logic        axi_stop_n;
  logic [2:0]  axi_reset_n;
  logic [2:0]  axi_live;

  reset_control #(
    .COPIES (1)
  ) u_reset_sample (
    .clk        (clk_sample),
    .reset_in_n (rst_sample_n),
    .test_mode  (test_mode),
    .stop_n     (sample_stop_n),
    .reset_n    (sample_reset_n),
    .live       ()
  );

  reset_control #(
    .COPIES (12)
  ) u_reset_core (
    .clk        (clk_core),
    .reset_in_n (rst_core_n),
    .test_mode  (test_mode),
    .stop_n     (core_stop_n),
    .reset_n    (core_reset_n),
    .live       (core_live)
  );

  reset_control #(
    .COPIES (3)
  ) u_reset_axi (
    .clk        (clk_axi),
    .reset_in_n (rst_axi_n),
    .test_mode  (test_mode),
    .stop_n     (axi_stop_n),
    .reset_n    (axi_reset_n),
    .live       (axi_live)
  );

  // SAMPLE CROSSING
  logic       read_valid;
  logic [3:0] read_i;
  logic [3:0] read_q;
  logic       read_restart;
  logic       read_running;
  logic       overflow;
  logic       underflow;

  sample_fifo u_sample_fifo (
    .clk_sample     (clk_sample),
    .clk_core       (clk_core),
    .test_mode      (test_mode),
    .rst_core_n     (rst_core_n),
    .sample_reset_n (sample_reset_n),
    .sample_stop_n  (sample_stop_n),
    .core_reset_n   (core_reset_n[CORE_FIFO]),
    .core_stop_n    (core_stop_n),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .read_valid     (read_valid),
    .read_i         (read_i),
    .read_q         (read_q),
    .read_restart   (read_restart),
    .read_running   (read_running),
    .overflow       (overflow),
    .underflow      (underflow)
  );

  // EPOCH PATH
  logic        part_sample_valid;
  logic [3:0]  part_sample_i;
  logic [3:0]  part_sample_q;
  logic        part_sample_epoch;
  logic [1:0]  part_sample_slot;
  logic [1:0]  part_sample_tag;
  logic        marker_block;
  logic [15:0] epoch_number;
  logic [1:0]  lookup_slot;
  logic [15:0] lookup_epoch;
  logic [15:0] lookup_start;
  logic        lookup_invalid;

  epoch_path u_epoch_path (
    .clk_axi        (clk_axi),
    .clk_core       (clk_core),
    .axi_reset_n    (axi_reset_n[AXI_EPOCH]),
    .axi_stop_n     (axi_stop_n),
    .axi_live       (axi_live[AXI_EPOCH]),
    .core_reset_n   (core_reset_n[CORE_EPOCH]),
    .core_stop_n    (core_stop_n),
    .epoch_strobe   (epoch_strobe),
    .read_valid     (read_valid),
    .read_i         (read_i),
    .read_q         (read_q),
    .read_restart   (read_restart),
    .read_running   (read_running),
    .overflow       (overflow),
    .underflow      (underflow),
    .sample_valid   (part_sample_valid),
    .sample_i       (part_sample_i),
    .sample_q       (part_sample_q),
    .sample_epoch   (part_sample_epoch),
    .sample_slot    (part_sample_slot),
    .sample_tag     (part_sample_tag),
    .marker_block   (marker_block),
    .epoch_number   (epoch_number),
    .lookup_slot    (lookup_slot),
    .lookup_epoch   (lookup_epoch),
    .lookup_start   (lookup_start),
    .lookup_invalid (lookup_invalid)
  );

  // REGISTER BUS
  logic        forward_req;
  logic        forward_we;
  logic [13:0] forward_addr;
  logic [31:0] forward_wdata;
  logic        done;
  logic        done_error;
  logic [31:0] done_rdata;
  logic        irq_core;

  axi_slave u_axi_slave (
    .clk_axi       (clk_axi),
    .reset_n       (axi_reset_n[AXI_SLAVE]),
    .stop_n        (axi_stop_n),
    .core_live     (core_live[CORE_SLAVE]),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .forward_req   (forward_req),
    .forward_we    (forward_we),
    .forward_addr  (forward_addr),
    .forward_wdata (forward_wdata),
    .done          (done),
    .done_error    (done_error),
    .done_rdata    (done_rdata),
    .irq_core      (irq_core),
    .irq           (irq)
  );

  logic              drop_pulse;
  logic              zero_divisor_pulse;
  logic              distortion_set;
  logic [TOTAL-1:0]  trk_flags;
  logic              flag_clear;
  logic              est_enable;
  logic              force_iter;
  logic              trk_enable;
  logic [3:0]        iter_max;
  logic [15:0]       det_floor;
  logic [15:0]       amp_floor;
  logic [15:0]       min_sep;
  logic [15:0]       max_step;
  logic [15:0]       conv_step;
  logic [15:0]       search_offset;
  logic [15:0]       trk_thresh;
  logic [3:0]        trk_persist;
  logic [3:0]        cfg_req;
  logic              cfg_we;
  logic [5:0]        cfg_addr;
  logic [31:0]       cfg_wdata;
  logic [3:0]        cfg_ack;
  logic [127:0]      cfg_rdata;
  logic              estimator_wake;
  logic              state_req;
  logic              state_we;
  logic [6:0]        state_addr;
  logic [31:0]       state_wdata;
  logic              state_ack;
  logic [31:0]       state_rdata;
  logic              shape_req;
  logic              shape_we;
  logic [7:0]        shape_addr;
  logic [63:0]       shape_wdata;
  logic              shape_ack;
  logic [63:0]       shape_rdata;
  logic              tracker_wake;
  logic              history_req;
  logic [7:0]        history_addr;
  logic              history_ack;
  logic [63:0]       history_rdata;
  logic [3:0]        mem_reg_req;
  logic [8:0]        mem_reg_addr;
  logic [3:0]        mem_reg_grant;
  logic [3:0]        mem_reg_rvalid;
  logic [191:0]      mem_rdata;

  register_block #(
    .CHANNELS (CHANNELS)
  ) u_register_block (
    .clk_core           (clk_core),
    .reset_n            (core_reset_n[CORE_REGISTERS]),
    .stop_n             (core_stop_n),
    .axi_live           (axi_live[AXI_REGISTERS]),
    .forward_req        (forward_req),
    .forward_we         (forward_we),
    .forward_addr       (forward_addr),
    .forward_wdata      (forward_wdata),
    .done               (done),
    .done_error         (done_error),
    .done_rdata         (done_rdata),
    .overflow           (overflow),
    .underflow          (underflow),
    .drop_pulse         (drop_pulse),
    .distortion_set     (distortion_set),
    .zero_divisor_pulse (zero_divisor_pulse),
    .epoch_number       (epoch_number),
    .marker_block       (marker_block),
    .trk_flags          (trk_flags),
    .flag_clear         (flag_clear),
    .irq_core           (irq_core),
    .est_enable         (est_enable),
    .force_iter         (force_iter),
    .trk_enable         (trk_enable),
    .iter_max           (iter_max),
    .det_floor          (det_floor),
    .amp_floor          (amp_floor),
    .min_sep            (min_sep),
    .max_step           (max_step),
    .conv_step          (conv_step),
    .search_offset      (search_offset),
    .trk_thresh         (trk_thresh),
    .trk_persist        (trk_persist),
    .cfg_req            (cfg_req),
    .cfg_we             (cfg_we),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .estimator_wake     (estimator_wake),
    .state_req          (state_req),
    .state_we           (state_we),
    .state_addr         (state_addr),
    .state_wdata        (state_wdata),
    .state_ack          (state_ack),
    .state_rdata        (state_rdata),
    .shape_req          (shape_req),
    .shape_we           (shape_we),
    .shape_addr         (shape_addr),
    .shape_wdata        (shape_wdata),
    .shape_ack          (shape_ack),
    .shape_rdata        (shape_rdata),
    .tracker_wake       (tracker_wake),
    .history_req        (history_req),
    .history_addr       (history_addr),
    .history_ack        (history_ack),
    .history_rdata      (history_rdata),
    .mem_reg_req        (mem_reg_req),
    .mem_reg_addr       (mem_reg_addr),
    .mem_reg_grant      (mem_reg_grant),
    .mem_reg_rvalid     (mem_reg_rvalid),
    .mem_rdata          (mem_rdata)
  );

  // ESTIMATOR
  logic [3:0]       dump_done;
  logic [7:0]       dump_slot;
  logic [TOTAL-1:0] dump_mask;
  logic [3:0]       mem_est_req;
  logic [35:0]      mem_est_addr;
  logic [3:0]       mem_est_grant;
  logic [3:0]       mem_est_rvalid;
  logic             fit_valid;
  logic             fit_ready;
  logic [4:0]       fit_channel;
  logic [1:0]       fit_slot;
  logic [3:0]       fit_iterations;
  logic             fit_unresolved;
  logic             fit_zero_divisor;
  logic             fit_saturated;
  logic             fit_converged;
  logic [15:0]      fit_amp1_i;
  logic [15:0]      fit_amp1_q;
  logic [15:0]      fit_delay1;
  logic [15:0]      fit_amp2_i;
  logic [15:0]      fit_amp2_q;
  logic [15:0]      fit_delay2;

  estimator #(
    .CHANNELS (CHANNELS)
  ) u_estimator (
    .clk_core           (clk_core),
    .rst_core_n         (core_reset_n[CORE_ESTIMATOR]),
    .test_mode          (test_mode),
    .est_enable         (est_enable),
    .force_iter         (force_iter),
    .iter_max           (iter_max),
    .det_floor          (det_floor),
    .amp_floor          (amp_floor),
    .min_sep            (min_sep),
    .max_step           (max_step),
    .conv_step          (conv_step),
    .search_offset      (search_offset),
    .wake               (estimator_wake),
    .state_req          (state_req),
    .state_we           (state_we),
    .state_addr         (state_addr),
    .state_wdata        (state_wdata),
    .state_ack          (state_ack),
    .state_rdata        (state_rdata),
    .shape_req          (shape_req),
    .shape_we           (shape_we),
    .shape_addr         (shape_addr),
    .shape_wdata        (shape_wdata),
    .shape_ack          (shape_ack),
    .shape_rdata        (shape_rdata),
    .dump_done          (dump_done),
    .dump_slot          (dump_slot),
    .dump_mask          (dump_mask),
    .mem_est_req        (mem_est_req),
    .mem_est_addr       (mem_est_addr),
    .mem_est_grant      (mem_est_grant),
    .mem_est_rvalid     (mem_est_rvalid),
    .mem_rdata          (mem_rdata),
    .fit_valid          (fit_valid),
    .fit_ready          (fit_ready),
    .fit_channel        (fit_channel),
    .fit_slot           (fit_slot),
    .fit_iterations     (fit_iterations),
    .fit_unresolved     (fit_unresolved),
    .fit_zero_divisor   (fit_zero_divisor),
    .fit_saturated      (fit_saturated),
    .fit_converged      (fit_converged),
    .fit_amp1_i         (fit_amp1_i),
    .fit_amp1_q         (fit_amp1_q),
    .fit_delay1         (fit_delay1),
    .fit_amp2_i         (fit_amp2_i),
    .fit_amp2_q         (fit_amp2_q),
    .fit_delay2         (fit_delay2),
    .drop_pulse         (drop_pulse),
    .zero_divisor_pulse (zero_divisor_pulse)
  );

  // TRACKER
  logic        record_take_next;
  logic        record_take;
  logic        record_load;
  logic [2:0]  record_epoch;
  logic        record_invalid;
  logic        word_ready;
  logic [15:0] word_magnitude;
  logic [3:0]  word_count;
  logic        word_flag;

  tracker #(
    .CHANNELS (CHANNELS)
  ) u_tracker (
    .clk_core               (clk_core),
    .reset_n                (core_reset_n[CORE_TRACKER]),
    .test_mode              (test_mode),
    .trk_enable             (trk_enable),
    .trk_thresh             (trk_thresh),
    .trk_persist            (trk_persist),
    .record_take_next       (record_take_next),
    .record_take            (record_take),
    .record_load            (record_load),
    .record_channel         (fit_channel),
    .record_epoch           (record_epoch),
    .record_invalid         (record_invalid),
    .record_unresolved      (fit_unresolved),
    .record_amp_i           (fit_amp2_i),
    .record_amp_q           (fit_amp2_q),
    .record_delay_main      (fit_delay1),
    .record_delay_secondary (fit_delay2),
    .word_ready             (word_ready),
    .word_magnitude         (word_magnitude),
    .word_count             (word_count),
    .word_flag              (word_flag),
    .flags                  (trk_flags),
    .distortion_set         (distortion_set),
    .flag_clear             (flag_clear),
    .wake                   (tracker_wake),
    .history_req            (history_req),
    .history_addr           (history_addr),
    .history_ack            (history_ack),
    .history_rdata          (history_rdata)
  );

  // RESULT STREAM
  result_stream u_result_stream (
    .clk_core         (clk_core),
    .reset_n          (core_reset_n[CORE_RESULT]),
    .port_reset_n     (core_reset_n[CORE_PORT]),
    .test_mode        (test_mode),
    .fit_valid        (fit_valid),
    .fit_ready        (fit_ready),
    .fit_channel      (fit_channel),
    .fit_slot         (fit_slot),
    .fit_iterations   (fit_iterations),
    .fit_unresolved   (fit_unresolved),
    .fit_zero_divisor (fit_zero_divisor),
    .fit_saturated    (fit_saturated),
    .fit_converged    (fit_converged),
    .fit_amp1_i       (fit_amp1_i),
    .fit_amp1_q       (fit_amp1_q),
    .fit_delay1       (fit_delay1),
    .fit_amp2_i       (fit_amp2_i),
    .fit_amp2_q       (fit_amp2_q),
    .fit_delay2       (fit_delay2),
    .lookup_slot      (lookup_slot),
    .lookup_epoch     (lookup_epoch),
    .lookup_start     (lookup_start),
    .lookup_invalid   (lookup_invalid),
    .record_take_next (record_take_next),
    .record_take      (record_take),
    .record_load      (record_load),
    .record_epoch     (record_epoch),
    .record_invalid   (record_invalid),
    .word_ready       (word_ready),
    .word_magnitude   (word_magnitude),
    .word_count       (word_count),
    .word_flag        (word_flag),
    .result_data      (result_data),
    .result_valid     (result_valid),
    .result_last      (result_last),
    .result_ready     (result_ready)
  );

  // PARTITIONS
  logic [31:0] partition_scan_out;

  corr_partition u_partition_0 (
    .clk_core       (clk_core),
    .rst_core_n     (core_reset_n[CORE_PARTITION + 0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:0]),
    .scan_out       (partition_scan_out[7:0]),
    .sample_valid   (part_sample_valid),
    .sample_i       (part_sample_i),
    .sample_q       (part_sample_q),
    .sample_epoch   (part_sample_epoch),
    .sample_slot    (part_sample_slot),
    .sample_tag     (part_sample_tag),
    .cfg_req        (cfg_req[0]),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack[0]),
    .cfg_rdata      (cfg_rdata[31:0]),
    .mem_est_req    (mem_est_req[0]),
    .mem_est_addr   (mem_est_addr[8:0]),
    .mem_est_grant  (mem_est_grant[0]),
    .mem_est_rvalid (mem_est_rvalid[0]),
    .mem_reg_req    (mem_reg_req[0]),
    .mem_reg_addr   (mem_reg_addr),
    .mem_reg_grant  (mem_reg_grant[0]),
    .mem_reg_rvalid (mem_reg_rvalid[0]),
    .mem_rdata      (mem_rdata[47:0]),
    .dump_done      (dump_done[0]),
    .dump_slot      (dump_slot[1:0]),
    .dump_mask      (dump_mask[CHANNELS-1:0])
  );

  corr_partition u_partition_1 (
    .clk_core       (clk_core),
    .rst_core_n     (core_reset_n[CORE_PARTITION + 1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:8]),
    .scan_out       (partition_scan_out[15:8]),
    .sample_valid   (part_sample_valid),
    .sample_i       (part_sample_i),
    .sample_q       (part_sample_q),
    .sample_epoch   (part_sample_epoch),
    .sample_slot    (part_sample_slot),
    .sample_tag     (part_sample_tag),
    .cfg_req        (cfg_req[1]),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack[1]),
    .cfg_rdata      (cfg_rdata[63:32]),
    .mem_est_req    (mem_est_req[1]),
    .mem_est_addr   (mem_est_addr[17:9]),
    .mem_est_grant  (mem_est_grant[1]),
    .mem_est_rvalid (mem_est_rvalid[1]),
    .mem_reg_req    (mem_reg_req[1]),
    .mem_reg_addr   (mem_reg_addr),
    .mem_reg_grant  (mem_reg_grant[1]),
    .mem_reg_rvalid (mem_reg_rvalid[1]),
    .mem_rdata      (mem_rdata[95:48]),
    .dump_done      (dump_done[1]),
    .dump_slot      (dump_slot[3:2]),
    .dump_mask      (dump_mask[2*CHANNELS-1:CHANNELS])
  );

  corr_partition u_partition_2 (
    .clk_core       (clk_core),
    .rst_core_n     (core_reset_n[CORE_PARTITION + 2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:16]),
    .scan_out       (partition_scan_out[23:16]),
    .sample_valid   (part_sample_valid),
    .sample_i       (part_sample_i),
    .sample_q       (part_sample_q),
    .sample_epoch   (part_sample_epoch),
    .sample_slot    (part_sample_slot),
    .sample_tag     (part_sample_tag),
    .cfg_req        (cfg_req[2]),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack[2]),
    .cfg_rdata      (cfg_rdata[95:64]),
    .mem_est_req    (mem_est_req[2]),
    .mem_est_addr   (mem_est_addr[26:18]),
    .mem_est_grant  (mem_est_grant[2]),
    .mem_est_rvalid (mem_est_rvalid[2]),
    .mem_reg_req    (mem_reg_req[2]),
    .mem_reg_addr   (mem_reg_addr),
    .mem_reg_grant  (mem_reg_grant[2]),
    .mem_reg_rvalid (mem_reg_rvalid[2]),
    .mem_rdata      (mem_rdata[143:96]),
    .dump_done      (dump_done[2]),
    .dump_slot      (dump_slot[5:4]),
    .dump_mask      (dump_mask[3*CHANNELS-1:2*CHANNELS])
  );

  corr_partition u_partition_3 (
    .clk_core       (clk_core),
    .rst_core_n     (core_reset_n[CORE_PARTITION + 3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:24]),
    .scan_out       (partition_scan_out[31:24]),
    .sample_valid   (part_sample_valid),
    .sample_i       (part_sample_i),
    .sample_q       (part_sample_q),
    .sample_epoch   (part_sample_epoch),
    .sample_slot    (part_sample_slot),
    .sample_tag     (part_sample_tag),
    .cfg_req        (cfg_req[3]),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack[3]),
    .cfg_rdata      (cfg_rdata[127:96]),
    .mem_est_req    (mem_est_req[3]),
    .mem_est_addr   (mem_est_addr[35:27]),
    .mem_est_grant  (mem_est_grant[3]),
    .mem_est_rvalid (mem_est_rvalid[3]),
    .mem_reg_req    (mem_reg_req[3]),
    .mem_reg_addr   (mem_reg_addr),
    .mem_reg_grant  (mem_reg_grant[3]),
    .mem_reg_rvalid (mem_reg_rvalid[3]),
    .mem_rdata      (mem_rdata[191:144]),
    .dump_done      (dump_done[3]),
    .dump_slot      (dump_slot[7:6]),
    .dump_mask      (dump_mask[4*CHANNELS-1:3*CHANNELS])
  );

  // SCAN
  // The chains are stitched after synthesis, so the top's own scan outputs are tied low here.
  assign scan_out = {8'd0, partition_scan_out};

endmodule
