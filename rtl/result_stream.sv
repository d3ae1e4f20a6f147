// One-record buffer, word serializer and the result port.
module result_stream (
  input  logic        clk_core,
  input  logic        reset_n,
  input  logic        port_reset_n,     // own copy for the port buffer at the east edge
  input  logic        test_mode,

  // FIT RECORDS
  input  logic        fit_valid,
  output logic        fit_ready,
  input  logic [4:0]  fit_channel,
  input  logic [1:0]  fit_slot,
  input  logic [3:0]  fit_iterations,
  input  logic        fit_unresolved,
  input  logic        fit_zero_divisor,
  input  logic        fit_saturated,
  input  logic        fit_converged,
  input  logic [15:0] fit_amp1_i,
  input  logic [15:0] fit_amp1_q,
  input  logic [15:0] fit_delay1,
  input  logic [15:0] fit_amp2_i,
  input  logic [15:0] fit_amp2_q,
  input  logic [15:0] fit_delay2,

  // EPOCH TABLE
  output logic [1:0]  lookup_slot,
  input  logic [15:0] lookup_epoch,
  input  logic [15:0] lookup_start,
  input  logic        lookup_invalid,

  // TRACKER
  output logic        record_take_next,
  output logic        record_take,
  output logic        record_load,      // record and tracker capture registers follow the fit port
  output logic [2:0]  record_epoch,
  output logic        record_invalid,
  input  logic        word_ready,
  input  logic [15:0] word_magnitude,
  input  logic [3:0]  word_count,
  input  logic        word_flag,

  // RESULT PORT
  output logic [63:0] result_data,
  output logic        result_valid,
  output logic        result_last,
  input  logic        result_ready
);

  // CLOCK GATE
  // The enable is a flop on the ungated clock. fit_valid is held until the take, so the stream sees a
  // new offer at the second edge after it rises. The flop is set during reset.
  logic gclk;
  logic record_valid;
  logic word_valid;
  logic buffer_busy;
  logic offer_busy;
  logic gate_open;

  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      gate_open <= 1'b1;
    end else begin
      gate_open <= fit_valid | offer_busy | record_valid | word_valid | buffer_busy;
    end
  end

  clock_gate u_gate (
    .clk         (clk_core),
    .enable      (gate_open),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

  // EPOCH OF THE OFFERED RECORD
  // The table entry is copied when a record is first offered, because a record can wait on fit_valid
  // until its slot is reused. The slot is registered first and the entry one cycle later, and the
  // record is taken only after that, so no path runs from the estimator through the table.
  typedef enum logic [1:0] {
    OFFER_IDLE,
    OFFER_SLOT,
    OFFER_READY
  } offer_state_t;

  offer_state_t offer_state;
  offer_state_t offer_next;
  logic [1:0]   offer_slot;
  logic [15:0]  offer_epoch;
  logic [15:0]  offer_start;
  logic         offer_invalid;
  logic         record_valid_next;
  logic         push;
  logic         last_word;

  assign offer_busy     = (offer_state != OFFER_IDLE);
  assign lookup_slot    = offer_slot;
  assign record_take    = fit_valid & fit_ready;
  assign record_epoch   = offer_epoch[2:0];
  assign record_invalid = offer_invalid;

  always_comb begin
    offer_next = offer_state;
    case (offer_state)
      OFFER_IDLE: begin
        if (fit_valid) begin
          offer_next = OFFER_SLOT;
        end
      end
      OFFER_SLOT: begin
        offer_next = offer_state_t'(fit_valid ? OFFER_READY : OFFER_IDLE);
      end
      default: begin
        if (record_take || !fit_valid) begin
          offer_next = OFFER_IDLE;
        end
      end
    endcase
  end

  assign record_valid_next = record_take | (record_valid & ~(push & last_word));

  // fit_ready is high only while fit_valid is held, so its next value is the next take.
  assign record_take_next = (offer_next == OFFER_READY) & ~record_valid_next;

  always_ff @(posedge gclk or negedge reset_n) begin
    if (!reset_n) begin
      offer_state   <= OFFER_IDLE;
      offer_slot    <= '0;
      offer_epoch   <= '0;
      offer_start   <= '0;
      offer_invalid <= 1'b0;
      fit_ready     <= 1'b0;
      record_load   <= 1'b0;
    end else begin
      offer_state <= offer_next;
      fit_ready   <= record_take_next;
      record_load <= record_take_next;
      if (offer_state == OFFER_IDLE) begin
        offer_slot <= fit_slot;
      end
      if (offer_state == OFFER_SLOT) begin
        offer_epoch   <= lookup_epoch;
        offer_start   <= lookup_start;
        offer_invalid <= lookup_invalid;
      end
    end
  end

  // RECORD REGISTER
  // The record registers load whenever a take is possible, so fit_valid does not reach their enables.
  logic [63:0] header;
  logic [63:0] main_peak;
  logic [63:0] secondary_peak;

  always_ff @(posedge gclk or negedge reset_n) begin
    if (!reset_n) begin
      header         <= '0;
      main_peak      <= '0;
      secondary_peak <= '0;
    end else if (record_load) begin
      header         <= {offer_start, 15'd0, fit_converged, fit_saturated, fit_zero_divisor, fit_unresolved, offer_invalid, fit_iterations, offer_epoch, 3'd0, fit_channel};
      main_peak      <= {16'd0, fit_delay1, fit_amp1_q, fit_amp1_i};
      secondary_peak <= {16'd0, fit_delay2, fit_amp2_q, fit_amp2_i};
    end
  end

  // SERIALIZER
  logic [3:0]  word_select;       // one hot, header first
  logic [3:0]  low_select;        // copies for the low and high half of the word
  logic [3:0]  high_select;
  logic        push_ready;
  logic [63:0] word;

  assign last_word = word_select[3];
  assign push      = record_valid & push_ready & (~last_word | word_ready);

  logic [63:0] tracker_word;

  assign tracker_word = {43'd0, word_flag, word_count, word_magnitude};

  always_comb begin
    word = '0;
    for (int index = 0; index < 64; index++) begin
      logic [3:0] select;
      select = (index < 32) ? low_select : high_select;
      word[index] = (select[0] & header[index]) | (select[1] & main_peak[index]) |
                    (select[2] & secondary_peak[index]) | (select[3] & tracker_word[index]);
    end
  end

  always_ff @(posedge gclk or negedge reset_n) begin
    if (!reset_n) begin
      record_valid <= 1'b0;
      word_select  <= 4'b0001;
      low_select   <= 4'b0001;
      high_select  <= 4'b0001;
    end else begin
      record_valid <= record_valid_next;
      if (record_take) begin
        word_select <= 4'b0001;
        low_select  <= 4'b0001;
        high_select <= 4'b0001;
      end else if (push) begin
        word_select <= {word_select[2:0], word_select[3]};
        low_select  <= {low_select[2:0], low_select[3]};
        high_select <= {high_select[2:0], high_select[3]};
      end
    end
  end

  // WORD REGISTER
  // The word is registered before the port buffer, so that both inputs of the buffer's output
  // multiplexer are flops and only a wire runs from the spine to the east edge.
  logic [64:0] word_data;
  logic        buffer_ready;

  assign push_ready = ~word_valid | buffer_ready;

  always_ff @(posedge gclk or negedge reset_n) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
      word_data  <= '0;
    end else if (push) begin
      word_valid <= 1'b1;
      word_data  <= {last_word, word};
    end else if (buffer_ready) begin
      word_valid <= 1'b0;
    end
  end

  // PORT BUFFER
  skid_buffer #(
    .WIDTH (65)
  ) u_skid_buffer (
    .clk       (gclk),
    .reset_n   (port_reset_n),
    .in_valid  (word_valid),
    .in_ready  (buffer_ready),
    .in_data   (word_data),
    .out_valid (result_valid),
    .out_data  ({result_last, result_data}),
    .out_ready (result_ready),
    .busy      (buffer_busy)
  );

endmodule
