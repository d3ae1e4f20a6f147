// Core-side registers and windows behind the AXI4-Lite slave.
module register_block #(
  parameter int CHANNELS = 5
) (
  input  logic                  clk_core,
  input  logic                  reset_n,
  input  logic                  stop_n,
  input  logic                  axi_live,

  // FORWARDED ACCESS
  input  logic                  forward_req,
  input  logic                  forward_we,
  input  logic [13:0]           forward_addr,
  input  logic [31:0]           forward_wdata,
  output logic                  done,
  output logic                  done_error,
  output logic [31:0]           done_rdata,

  // EVENTS AND STATUS
  input  logic                  overflow,
  input  logic                  underflow,
  input  logic                  drop_pulse,
  input  logic                  distortion_set,
  input  logic                  zero_divisor_pulse,
  input  logic [15:0]           epoch_number,
  input  logic                  marker_block,
  input  logic [4*CHANNELS-1:0] trk_flags,
  output logic                  flag_clear,
  output logic                  irq_core,

  // SETTINGS
  output logic                  est_enable,
  output logic                  force_iter,
  output logic                  trk_enable,
  output logic [3:0]            iter_max,
  output logic [15:0]           det_floor,
  output logic [15:0]           amp_floor,
  output logic [15:0]           min_sep,
  output logic [15:0]           max_step,
  output logic [15:0]           conv_step,
  output logic [15:0]           search_offset,
  output logic [15:0]           trk_thresh,
  output logic [3:0]            trk_persist,

  // CHANNEL WINDOW
  output logic [3:0]            cfg_req,
  output logic                  cfg_we,
  output logic [5:0]            cfg_addr,
  output logic [31:0]           cfg_wdata,
  input  logic [3:0]            cfg_ack,
  input  logic [127:0]          cfg_rdata,        // 32 bits per partition

  // ESTIMATOR WINDOWS
  output logic                  estimator_wake,   // state_req or shape_req in the next cycle
  output logic                  state_req,
  output logic                  state_we,
  output logic [6:0]            state_addr,
  output logic [31:0]           state_wdata,
  input  logic                  state_ack,
  input  logic [31:0]           state_rdata,
  output logic                  shape_req,
  output logic                  shape_we,
  output logic [7:0]            shape_addr,
  output logic [63:0]           shape_wdata,
  input  logic                  shape_ack,
  input  logic [63:0]           shape_rdata,

  // HISTORY WINDOW
  output logic                  tracker_wake,     // history_req or flag_clear in the next cycle
  output logic                  history_req,
  output logic [7:0]            history_addr,
  input  logic                  history_ack,
  input  logic [63:0]           history_rdata,

  // DUMP WINDOW
  output logic [3:0]            mem_reg_req,
  output logic [8:0]            mem_reg_addr,
  input  logic [3:0]            mem_reg_grant,
  input  logic [3:0]            mem_reg_rvalid,
  input  logic [191:0]          mem_rdata         // 48 bits per partition
);

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT,
    RESPOND
  } access_state_t;

  // ACCESS COPY
  access_state_t access_state;
  logic          taken;
  logic          take;
  logic          abandoned;

  assign take = (access_state == IDLE) & forward_req & ~taken & axi_live & stop_n;

  // DECODE
  // The access is decoded from the forwarded copy while the block is idle and held from the take on,
  // so every select below comes straight from a flop and the stop level does not reach the load enables.
  logic       decode_control;
  logic       decode_state;
  logic       decode_channel;
  logic       decode_shape;
  logic       decode_history;
  logic       decode_dump;
  logic [1:0] decode_partition;
  logic       decode_error;

  assign decode_control   = (forward_addr[13:4] == 10'd0);
  assign decode_state     = (forward_addr[13:7] == 7'b0000_010);
  assign decode_channel   = (forward_addr[13:8] == 6'b00_0100);
  assign decode_shape     = (forward_addr[13:9] == 5'b0_0100);
  assign decode_history   = (forward_addr[13:9] == 5'b0_0110);
  assign decode_dump      = (forward_addr[13:12] == 2'b01);
  assign decode_partition = decode_dump ? forward_addr[11:10] : forward_addr[7:6];

  always_comb begin
    decode_error = 1'b0;
    if (decode_state) begin
      decode_error = (int'(forward_addr[6:2]) >= 4 * CHANNELS) | (forward_we & (forward_addr[1:0] != 2'd0));
    end else if (decode_channel) begin
      decode_error = (int'(forward_addr[5:3]) >= CHANNELS);
    end else if (decode_history || decode_dump) begin
      decode_error = forward_we;
    end else if (!decode_control && !decode_shape) begin
      decode_error = 1'b1;
    end
  end

  logic        region_control;
  logic        region_state;
  logic        region_channel;
  logic        region_shape;
  logic        region_history;
  logic        region_dump;
  logic        access_error;
  logic        shape_stage;
  logic [3:0]  partition_select;
  logic [15:0] write_select;        // one control register
  logic [15:0] read_select;
  logic [3:0]  cfg_target;          // channel access to this partition without an error
  // Read data sources, one hot. Each select has a copy for either half of the data word.
  logic [1:0]  cfg_select [4];
  logic [1:0]  state_select;
  logic [1:0]  shape_low_select;
  logic [1:0]  shape_high_select;
  logic [1:0]  history_low_select;
  logic [1:0]  history_high_select;
  logic [1:0]  dump_low_select [4];
  logic        dump_high_select [4];
  logic        load_decode;         // copies of "idle next cycle", one for each group of loads
  logic        load_partition;
  logic        load_estimator;
  logic        load_local;

  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      region_control   <= 1'b0;
      region_state     <= 1'b0;
      region_channel   <= 1'b0;
      region_shape     <= 1'b0;
      region_history   <= 1'b0;
      region_dump      <= 1'b0;
      access_error     <= 1'b0;
      shape_stage      <= 1'b0;
      partition_select <= '0;
      read_select      <= '0;
      cfg_target       <= '0;
      state_select        <= '0;
      shape_low_select    <= '0;
      shape_high_select   <= '0;
      history_low_select  <= '0;
      history_high_select <= '0;
      for (int index = 0; index < 4; index++) begin
        cfg_select[index]       <= '0;
        dump_low_select[index]  <= '0;
        dump_high_select[index] <= 1'b0;
      end
    end else if (load_decode) begin
      region_control   <= decode_control;
      region_state     <= decode_state;
      region_channel   <= decode_channel;
      region_shape     <= decode_shape;
      region_history   <= decode_history;
      region_dump      <= decode_dump;
      access_error     <= decode_error;
      shape_stage      <= decode_shape & forward_we & ~forward_addr[0];
      state_select        <= {2{decode_state & ~forward_we}};
      shape_low_select    <= {2{decode_shape & ~forward_we & ~forward_addr[0]}};
      shape_high_select   <= {2{decode_shape & ~forward_we & forward_addr[0]}};
      history_low_select  <= {2{decode_history & ~forward_we & ~forward_addr[0]}};
      history_high_select <= {2{decode_history & ~forward_we & forward_addr[0]}};
      for (int index = 0; index < 4; index++) begin
        partition_select[index] <= (int'(decode_partition) == index);
        cfg_target[index]       <= decode_channel & ~decode_error & (int'(decode_partition) == index);
        cfg_select[index]       <= {2{decode_channel & ~forward_we & (int'(decode_partition) == index)}};
        dump_low_select[index]  <= {2{decode_dump & ~forward_addr[0] & (int'(decode_partition) == index)}};
        dump_high_select[index] <= decode_dump & forward_addr[0] & (int'(decode_partition) == index);
      end
      for (int index = 0; index < 16; index++) begin
        read_select[index] <= decode_control & ~forward_we & (int'(forward_addr[3:0]) == index);
      end
    end
  end

  // Only the writable control registers get a write select flop.
  localparam logic [15:0] WRITABLE = 16'h7FCE;

  for (genvar index = 0; index < 16; index++) begin : g_write_select
    if (WRITABLE[index]) begin : g_flop
      always_ff @(posedge clk_core or negedge reset_n) begin
        if (!reset_n) begin
          write_select[index] <= 1'b0;
        end else if (load_decode) begin
          write_select[index] <= decode_control & forward_we & (forward_addr[3:0] == 4'(index));
        end
      end
    end else begin : g_none
      assign write_select[index] = 1'b0;
    end
  end

  // TARGET COPIES
  // Each target gets its own copy of the address and data, loaded with the access.
  logic [31:0] estimator_wdata;
  logic [15:0] control_wdata;

  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      cfg_we       <= 1'b0;
      cfg_addr     <= '0;
      cfg_wdata    <= '0;
      mem_reg_addr <= '0;
    end else if (load_partition) begin
      cfg_we       <= forward_we;
      cfg_addr     <= forward_addr[5:0];
      cfg_wdata    <= forward_wdata;
      mem_reg_addr <= forward_addr[9:1];
    end
  end

  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      state_we        <= 1'b0;
      state_addr      <= '0;
      shape_we        <= 1'b0;
      shape_addr      <= '0;
      estimator_wdata <= '0;
      history_addr    <= '0;
    end else if (load_estimator) begin
      state_we        <= forward_we;
      state_addr      <= forward_addr[6:0];
      shape_we        <= forward_we;
      shape_addr      <= forward_addr[8:1];
      estimator_wdata <= forward_wdata;
      history_addr    <= forward_addr[8:1];
    end
  end

  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      control_wdata <= '0;
    end else if (load_local) begin
      control_wdata <= forward_wdata[15:0];
    end
  end

  assign state_wdata = estimator_wdata;

  // WINDOW REQUESTS
  logic issue;
  logic issue_window;
  logic dump_pending;

  logic cfg_issue;                  // copy of the issue state for the channel requests

  assign issue        = (access_state == ISSUE) & axi_live & ~access_error;
  assign issue_window = issue & ~(region_channel & marker_block);
  assign cfg_req      = {4{cfg_issue & axi_live & ~marker_block}} & cfg_target;
  assign mem_reg_req  = {4{dump_pending}} & partition_select;

  // The estimator and tracker windows take their requests from flops, one cycle after the issue,
  // because their read multiplexers are long. cfg_req stays in the issue cycle, where the order
  // against a marker is decided.
  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      state_req   <= 1'b0;
      shape_req   <= 1'b0;
      history_req <= 1'b0;
    end else begin
      state_req   <= issue & region_state;
      shape_req   <= issue & region_shape & ~shape_stage;
      history_req <= issue & region_history;
    end
  end

  // WINDOW ANSWERS
  // The answer is registered and the read data is loaded in the same cycle, so the acks reach a
  // single flop and the data multiplexer is selected by flops alone.
  logic        answer;
  logic        answer_seen;
  logic [31:0] answer_data;
  logic        dump_answer;         // a dump-window answer, one cycle after mem_reg_rvalid
  logic [31:0] dump_capture;        // its read data, registered with it

  logic [31:0] cfg_word [4];
  logic [31:0] dump_word [4];
  logic [31:0] state_word;
  logic [31:0] shape_word;
  logic [31:0] history_word;

  function automatic logic [31:0] pick(input logic [1:0] select, input logic [31:0] data);
    pick = {{16{select[1]}} & data[31:16], {16{select[0]}} & data[15:0]};
  endfunction

  always_comb begin
    answer = (region_state & state_ack) | (region_shape & shape_ack) | (region_history & history_ack) |
             dump_answer;
    for (int index = 0; index < 4; index++) begin
      answer = answer | (region_channel & partition_select[index] & cfg_ack[index]);
      cfg_word[index]  = pick(cfg_select[index], cfg_rdata[32*index +: 32]);
      dump_word[index] = pick(dump_low_select[index], mem_rdata[48*index +: 32]) |
                         {16'd0, {16{dump_high_select[index]}} & mem_rdata[48*index+32 +: 16]};
    end
    state_word   = pick(state_select, state_rdata);
    shape_word   = pick(shape_low_select, shape_rdata[31:0]) | pick(shape_high_select, shape_rdata[63:32]);
    history_word = pick(history_low_select, history_rdata[31:0]) | pick(history_high_select, history_rdata[63:32]);
  end

  // DUMP READ CAPTURE
  // The dump memories answer from the partitions' SRAM outputs, up to 1 mm away, so the selected
  // word and its valid are registered here first and join the answer one cycle later. The selects
  // are zero outside a dump-window read, so the capture register holds zero then.
  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      dump_answer  <= 1'b0;
      dump_capture <= '0;
    end else begin
      dump_answer  <= region_dump & |(partition_select & mem_reg_rvalid);
      dump_capture <= (dump_word[0] | dump_word[1]) | (dump_word[2] | dump_word[3]);
    end
  end

  // Written as a balanced tree, so that no source passes a long OR chain.
  assign answer_data = ((cfg_word[0] | cfg_word[1]) | (cfg_word[2] | cfg_word[3])) |
                       (dump_capture | (state_word | (shape_word | history_word)));

  // CONTROL REGISTERS
  logic [15:0] control_write;
  logic [4:0]  status;
  logic [4:0]  irq_enable;
  logic [4:0]  status_clear;
  logic [4:0]  status_event;
  logic [15:0] drop_count;
  logic [31:0] control_rdata;
  logic [2:0]  control_bits;

  assign control_write = {16{(access_state == ISSUE) & axi_live}} & write_select;
  assign status_clear  = control_write[2] ? control_wdata[4:0] : 5'd0;
  assign status_event  = {zero_divisor_pulse, distortion_set, drop_pulse, underflow, overflow};
  // The flag clear is registered because the tracker flags sit apart from this block.
  assign irq_core      = |(status & irq_enable);
  assign est_enable    = control_bits[0];
  assign force_iter    = control_bits[1];
  assign trk_enable    = control_bits[2];

  // WAKE-UP
  // The estimator and the tracker gate their clocks from registered enables, so they are told of a
  // window request or a flag clear one cycle before it arrives.
  assign estimator_wake = issue & (region_state | region_shape);
  assign tracker_wake   = (issue & region_history) | status_clear[3];

  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      flag_clear <= 1'b0;
    end else begin
      flag_clear <= status_clear[3];
    end
  end

  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      status     <= '0;
      drop_count <= '0;
    end else begin
      status <= (status & ~status_clear) | status_event;
      if (status_clear[2]) begin
        drop_count <= {15'd0, drop_pulse};
      end else if (drop_pulse && drop_count != 16'hFFFF) begin
        drop_count <= drop_count + 16'd1;
      end
    end
  end

  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      control_bits  <= '0;
      irq_enable    <= '0;
      iter_max      <= '0;
      det_floor     <= '0;
      amp_floor     <= '0;
      min_sep       <= '0;
      max_step      <= '0;
      conv_step     <= '0;
      search_offset <= '0;
      trk_thresh    <= '0;
      trk_persist   <= '0;
    end else begin
      if (control_write[4'h1]) begin
        control_bits <= control_wdata[2:0];
      end
      if (control_write[4'h3]) begin
        irq_enable <= control_wdata[4:0];
      end
      if (control_write[4'h6]) begin
        iter_max <= control_wdata[3:0];
      end
      if (control_write[4'h7]) begin
        det_floor <= control_wdata[15:0];
      end
      if (control_write[4'h8]) begin
        amp_floor <= control_wdata[15:0];
      end
      if (control_write[4'h9]) begin
        min_sep <= control_wdata[15:0];
      end
      if (control_write[4'hA]) begin
        max_step <= control_wdata[15:0];
      end
      if (control_write[4'hB]) begin
        conv_step <= control_wdata[15:0];
      end
      if (control_write[4'hC]) begin
        search_offset <= control_wdata[15:0];
      end
      if (control_write[4'hD]) begin
        trk_thresh <= control_wdata[15:0];
      end
      if (control_write[4'hE]) begin
        trk_persist <= control_wdata[3:0];
      end
    end
  end

  // CONTROL READ
  logic [31:0] control_word [16];

  assign control_word[4'h0] = {16'h4843, 8'(CHANNELS), 8'd4};
  assign control_word[4'h1] = {29'd0, control_bits};
  assign control_word[4'h2] = {27'd0, status};
  assign control_word[4'h3] = {27'd0, irq_enable};
  assign control_word[4'h4] = {16'd0, drop_count};
  assign control_word[4'h5] = {16'd0, epoch_number};
  assign control_word[4'h6] = {28'd0, iter_max};
  assign control_word[4'h7] = {16'd0, det_floor};
  assign control_word[4'h8] = {16'd0, amp_floor};
  assign control_word[4'h9] = {16'd0, min_sep};
  assign control_word[4'hA] = {16'd0, max_step};
  assign control_word[4'hB] = {16'd0, conv_step};
  assign control_word[4'hC] = {16'd0, search_offset};
  assign control_word[4'hD] = {16'd0, trk_thresh};
  assign control_word[4'hE] = {28'd0, trk_persist};
  assign control_word[4'hF] = 32'(trk_flags);

  always_comb begin
    control_rdata = '0;
    for (int index = 0; index < 16; index++) begin
      if (read_select[index]) begin
        control_rdata = control_rdata | control_word[index];
      end
    end
  end

  // SHAPE STAGING REGISTER
  logic [31:0] shape_low;

  assign shape_wdata = {estimator_wdata, shape_low};

  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      shape_low <= '0;
    end else if (issue && shape_stage) begin
      shape_low <= estimator_wdata;
    end
  end

  // READ DATA
  // A window answer passes one more register on its way from the targets to the response.
  logic [31:0] answer_word;
  logic        answer_load;
  logic        done_load;

  assign answer_load = (access_state == WAIT) & ~answer_seen;
  assign done_load   = (access_state == ISSUE) | ((access_state == WAIT) & answer_seen);

  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      answer_word <= '0;
    end else if (answer_load) begin
      answer_word <= answer_data;
    end
  end

  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      done_rdata <= '0;
    end else if (done_load) begin
      done_rdata <= (access_state == ISSUE) ? control_rdata : answer_word;
    end
  end

  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      answer_seen <= 1'b0;
    end else begin
      answer_seen <= (access_state == WAIT) & ~answer_seen & answer & ~dump_pending;
    end
  end

  // ACCESS SEQUENCE
  logic idle_next;

  always_comb begin
    case (access_state)
      IDLE:    idle_next = ~take;
      ISSUE:   idle_next = ~axi_live;
      WAIT:    idle_next = answer_seen & (abandoned | ~axi_live);
      default: idle_next = ~axi_live | ~forward_req;
    endcase
  end

  logic issue_next;

  assign issue_next = ((access_state == IDLE) & take) |
                      ((access_state == ISSUE) & axi_live & ~access_error & ~region_control & ~shape_stage & ~issue_window);

  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      cfg_issue <= 1'b0;
    end else begin
      cfg_issue <= issue_next;
    end
  end

  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      load_decode    <= 1'b1;
      load_partition <= 1'b1;
      load_estimator <= 1'b1;
      load_local     <= 1'b1;
    end else begin
      load_decode    <= idle_next;
      load_partition <= idle_next;
      load_estimator <= idle_next;
      load_local     <= idle_next;
    end
  end

  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      access_state <= IDLE;
      taken        <= 1'b0;
      abandoned    <= 1'b0;
      dump_pending <= 1'b0;
      done_error   <= 1'b0;
    end else begin
      taken <= forward_req & (taken | take);

      if (dump_pending && |(mem_reg_grant & partition_select)) begin
        dump_pending <= 1'b0;
      end

      case (access_state)
        IDLE: begin
          abandoned <= 1'b0;
          if (take) begin
            access_state <= ISSUE;
          end
        end

        ISSUE: begin
          if (!axi_live) begin
            access_state <= IDLE;
          end else if (access_error) begin
            access_state <= RESPOND;
            done_error   <= 1'b1;
          end else if (region_control || shape_stage) begin
            access_state <= RESPOND;
            done_error   <= 1'b0;
          end else if (issue_window) begin
            access_state <= WAIT;
            dump_pending <= region_dump;
          end
        end

        WAIT: begin
          if (!axi_live) begin
            abandoned <= 1'b1;
          end
          if (answer_seen) begin
            if (abandoned || !axi_live) begin
              access_state <= IDLE;
            end else begin
              access_state <= RESPOND;
              done_error   <= 1'b0;
            end
          end
        end

        default: begin
          if (!axi_live || !forward_req) begin
            access_state <= IDLE;
          end
        end
      endcase
    end
  end

  assign done = (access_state == RESPOND);

endmodule
