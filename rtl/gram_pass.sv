// Tap pass over the shape table that forms the Gram sums or the residual correlations.
module gram_pass (
  input  logic               clk,
  input  logic               rst_n,

  // CONTROL
  input  logic               start,
  input  logic               residual,        // 0 Gram pass, 1 residual pass
  input  logic [15:0]        delay1,
  input  logic [15:0]        delay2,
  input  logic signed [15:0] amp1_i,
  input  logic signed [15:0] amp1_q,
  input  logic signed [15:0] amp2_i,
  input  logic signed [15:0] amp2_q,
  output logic               done,
  output logic               busy,

  // IN-PLACE SHIFTS
  input  logic               normalize_shift,
  input  logic               side_shift,
  input  logic               side_limit,
  input  logic [1:0]         peak_shift,

  // DUMP WORDS
  input  logic               word_load,
  input  logic [47:0]        word,

  // SHAPE TABLE
  output logic               read,
  output logic [7:0]         read_addr,
  input  logic signed [15:0] value,
  input  logic signed [15:0] slope,

  // MULTIPLIER POOL
  output logic signed [16:0] operand_a [3],
  output logic signed [16:0] operand_b [3],
  input  logic signed [33:0] product [3],

  // SUMS
  output logic signed [35:0] g11,
  output logic signed [35:0] g22,
  output logic signed [35:0] g12,
  output logic signed [35:0] b1i,
  output logic signed [35:0] b1q,
  output logic signed [35:0] b2i,
  output logic signed [35:0] b2q,
  output logic signed [35:0] h1,
  output logic signed [35:0] h2,
  output logic signed [35:0] c1i,
  output logic signed [35:0] c1q,
  output logic signed [35:0] c2i,
  output logic signed [35:0] c2q
);

  // DATA REGISTERS
  // The dump words shift in at tap 11 in tap order, and each tap of a pass rotates the ring by one, so tap 0
  // is back in place after every pass and the current tap is always read from position 0.
  logic signed [15:0] data_i [12];
  logic signed [15:0] data_q [12];
  logic               data_rotate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int tap = 0; tap < 12; tap++) begin
        data_i[tap] <= '0;
        data_q[tap] <= '0;
      end
    end else if (word_load || data_rotate) begin
      for (int tap = 0; tap < 11; tap++) begin
        data_i[tap] <= data_i[tap+1];
        data_q[tap] <= data_q[tap+1];
      end
      data_i[11] <= word_load ? word[21:6] : data_i[0];
      data_q[11] <= word_load ? word[43:28] : data_q[0];
    end
  end

  // PASS MODE
  logic mode;                     // held copy of residual for the whole pass

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= 1'b0;
    end else if (start) begin
      mode <= residual;
    end
  end

  // READ ISSUE
  logic       issuing;
  logic [3:0] issue_tap;
  logic [1:0] issue_phase;
  logic       issue_last;
  logic [7:0] issue_delay;

  assign read = issuing && (issue_phase != 2'd2);
  assign issue_last = (issue_tap == 4'd11) && (issue_phase == 2'd1);
  assign issue_delay = (issue_phase == 2'd0) ? {1'b1, delay1[14:8]} : {1'b1, delay2[14:8]};
  assign read_addr = issue_delay - {1'b0, issue_tap, 3'b000};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_tap <= '0;
      issue_phase <= '0;
    end else if (start) begin
      issuing <= 1'b1;
      issue_tap <= '0;
      issue_phase <= '0;
    end else if (issuing) begin
      if (issue_last) begin
        issuing <= 1'b0;
      end
      if (issue_phase == 2'd2) begin
        issue_phase <= 2'd0;
        issue_tap <= issue_tap + 4'd1;
      end else begin
        issue_phase <= issue_phase + 2'd1;
      end
    end
  end

  // ELEMENT TAGS
  // Bit 0 valid, bit 1 secondary peak, bit 2 last tap, bit 3 first tap. Stage n is n cycles after the read.
  logic [3:0] tag [1:5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 5; stage++) begin
        tag[stage] <= '0;
      end
    end else begin
      tag[1] <= {issue_tap == 4'd0, issue_last, issue_phase == 2'd1, read};
      for (int stage = 2; stage <= 5; stage++) begin
        tag[stage] <= tag[stage-1];
      end
    end
  end

  // INTERPOLATION
  logic [7:0]         fraction;
  logic signed [15:0] interpolation;     // fraction * slope >> 8
  logic signed [15:0] value_held [2];
  logic signed [15:0] slope_held [2];
  logic signed [16:0] shape_sum;
  logic signed [15:0] shape_now;

  assign fraction = tag[2][1] ? delay2[7:0] : delay1[7:0];

  multiply_fraction u_interpolate (
    .clk      (clk),
    .rst_n    (rst_n),
    .fraction (fraction),
    .slope    (slope),
    .product  (interpolation)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_held[0] <= '0;
      value_held[1] <= '0;
      slope_held[0] <= '0;
      slope_held[1] <= '0;
    end else begin
      value_held[0] <= value;
      value_held[1] <= value_held[0];
      slope_held[0] <= slope;
      slope_held[1] <= slope_held[0];
    end
  end

  assign shape_sum = 17'(value_held[1]) + 17'(interpolation);
  assign shape_now = (shape_sum > 17'sd32767) ? 16'sh7FFF :
                     (shape_sum < -17'sd32768) ? 16'sh8000 : shape_sum[15:0];

  // SHAPE AND SLOPE OF THE TAP
  logic signed [15:0] s1;
  logic signed [15:0] s2;
  logic signed [15:0] p1;
  logic signed [15:0] p2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1 <= '0;
      s2 <= '0;
      p1 <= '0;
      p2 <= '0;
    end else if (tag[4][0]) begin
      if (tag[4][1]) begin
        s2 <= shape_now;
        p2 <= slope_held[1];
      end else begin
        s1 <= shape_now;
        p1 <= slope_held[1];
      end
    end
  end

  // PRODUCT PHASES
  // Phase 0 is the cycle after the secondary shape of a tap is registered.
  logic [7:1] phase;             // phase[n] is n cycles after phase 0
  logic [7:1] phase_last;
  logic [6:1] phase_first;
  logic       phase0;
  logic       phase0_last;
  logic       phase0_first;

  assign phase0 = tag[5][0] && tag[5][1];
  assign phase0_last = phase0 && tag[5][2];
  assign phase0_first = phase0 && tag[5][3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      phase_last <= '0;
      phase_first <= '0;
    end else begin
      phase <= {phase[6:1], phase0};
      phase_last <= {phase_last[6:1], phase0_last};
      phase_first <= {phase_first[5:1], phase0_first};
    end
  end

  // The data of a tap sits at the head of the ring from phase 0 to phase 3, the next tap's phase 0.
  logic signed [15:0] data_now_i;
  logic signed [15:0] data_now_q;

  assign data_rotate = phase[3];
  assign data_now_i = data_i[0];
  assign data_now_q = data_q[0];

  // RESIDUAL
  // The I model sum is registered in phase 2 and the Q sum in phase 3, in one register, and each residual
  // one cycle later.
  logic signed [15:0] residual_i;
  logic signed [15:0] residual_q;
  logic signed [15:0] data_late_q;
  logic signed [15:0] slope1_held;
  logic signed [15:0] slope1_late;
  logic signed [15:0] slope2_held;
  logic signed [20:0] model;       // model sum >> 14
  logic signed [15:0] data_error;
  logic signed [20:0] error;

  assign data_error = phase[3] ? data_now_i : data_late_q;
  assign error = 21'(data_error) - model;

  function automatic logic signed [15:0] saturate16(input logic signed [20:0] x);
    if (x > 21'sd32767) begin
      return 16'sh7FFF;
    end else if (x < -21'sd32768) begin
      return 16'sh8000;
    end
    return x[15:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      model <= '0;
      residual_i <= '0;
      residual_q <= '0;
      data_late_q <= '0;
      slope1_held <= '0;
      slope1_late <= '0;
      slope2_held <= '0;
    end else begin
      if (phase[1]) begin
        slope1_held <= p1;
      end
      if (phase[2]) begin
        slope2_held <= p2;
      end
      if (mode && (phase[2] || phase[3])) begin
        model <= 21'((35'(product[0]) + 35'(product[1])) >>> 14);
      end
      if (phase[3]) begin
        residual_i <= saturate16(error);
        data_late_q <= data_now_q;
      end
      if (phase[4]) begin
        residual_q <= saturate16(error);
        slope1_late <= slope1_held;
      end
    end
  end

  // OPERANDS
  // The operand selects are registered one cycle ahead, with one copy per multiplier, because each
  // drives 34 operand bits straight into the Booth encoders.
  logic [2:0] select_square;      // Gram phase 0
  logic [2:0] select_first;       // Gram phase 1
  logic [2:0] select_second;      // Gram phase 2
  logic [1:0] select_model_i;     // residual phase 0
  logic [1:0] select_model_q;     // residual phase 1
  logic       select_first_i;     // residual phase 4, the next tap's phase 1
  logic [2:0] select_rest;        // residual phase 5, the next tap's phase 2
  logic       next_phase0;

  assign next_phase0 = tag[4][0] && tag[4][1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_square <= '0;
      select_first <= '0;
      select_second <= '0;
      select_model_i <= '0;
      select_model_q <= '0;
      select_first_i <= 1'b0;
      select_rest <= '0;
    end else begin
      select_square <= {3{!mode && next_phase0}};
      select_first <= {3{!mode && phase0}};
      select_second <= {3{!mode && phase[1]}};
      select_model_i <= {2{mode && next_phase0}};
      select_model_q <= {2{mode && phase0}};
      select_first_i <= mode && phase[3];
      select_rest <= {3{mode && phase[4]}};
    end
  end

  always_comb begin
    for (int unit = 0; unit < 3; unit++) begin
      operand_a[unit] = '0;
      operand_b[unit] = '0;
    end
    if (select_square[0]) begin
      operand_a[0] = 17'(s1);
      operand_b[0] = 17'(s1);
    end else if (select_first[0]) begin
      operand_a[0] = 17'(s1);
      operand_b[0] = 17'(data_now_i);
    end else if (select_second[0]) begin
      operand_a[0] = 17'(s2);
      operand_b[0] = 17'(data_now_i);
    end else if (select_model_i[0]) begin
      operand_a[0] = 17'(amp1_i);
      operand_b[0] = 17'(s1);
    end else if (select_model_q[0]) begin
      operand_a[0] = 17'(amp1_q);
      operand_b[0] = 17'(s1);
    end else if (select_rest[0]) begin
      operand_a[0] = 17'(slope2_held);
      operand_b[0] = 17'(residual_i);
    end
    if (select_square[1]) begin
      operand_a[1] = 17'(s2);
      operand_b[1] = 17'(s2);
    end else if (select_first[1]) begin
      operand_a[1] = 17'(s1);
      operand_b[1] = 17'(data_now_q);
    end else if (select_second[1]) begin
      operand_a[1] = 17'(s2);
      operand_b[1] = 17'(data_now_q);
    end else if (select_model_i[1]) begin
      operand_a[1] = 17'(amp2_i);
      operand_b[1] = 17'(s2);
    end else if (select_model_q[1]) begin
      operand_a[1] = 17'(amp2_q);
      operand_b[1] = 17'(s2);
    end else if (select_rest[1]) begin
      operand_a[1] = 17'(slope1_late);
      operand_b[1] = 17'(residual_q);
    end
    if (select_square[2]) begin
      operand_a[2] = 17'(s1);
      operand_b[2] = 17'(s2);
    end else if (select_first[2]) begin
      operand_a[2] = 17'(p1);
      operand_b[2] = 17'(p1);
    end else if (select_second[2]) begin
      operand_a[2] = 17'(p2);
      operand_b[2] = 17'(p2);
    end else if (select_first_i) begin
      operand_a[2] = 17'(slope1_held);
      operand_b[2] = 17'(residual_i);
    end else if (select_rest[2]) begin
      operand_a[2] = 17'(slope2_held);
      operand_b[2] = 17'(residual_q);
    end
  end

  // ACCUMULATION
  // Three adders, one behind each pool multiplier, take turns over the sums of a phase.
  logic gram_add0;
  logic gram_add1;
  logic gram_add2;
  logic residual_add1;
  logic residual_add2;

  assign gram_add0 = !mode && phase[2];
  assign gram_add1 = !mode && phase[3];
  assign gram_add2 = !mode && phase[4];
  assign residual_add1 = mode && phase[6];
  assign residual_add2 = mode && phase[7];

  // The sum an adder will update is selected one cycle ahead, so that the adder starts from a register. The
  // first tap of a pass adds to zero instead, which clears every sum without a clear path on its register.
  logic               restart;
  logic signed [35:0] addend [3];
  logic signed [35:0] total [3];

  assign restart = mode ? (phase_first[5] || phase_first[6]) : (phase_first[1] || phase_first[2] || phase_first[3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int unit = 0; unit < 3; unit++) begin
        addend[unit] <= '0;
      end
    end else if (restart) begin
      for (int unit = 0; unit < 3; unit++) begin
        addend[unit] <= '0;
      end
    end else begin
      addend[0] <= mode ? b2i : phase[1] ? g11 : phase[2] ? b1i : b2i;
      addend[1] <= mode ? b1q : phase[1] ? g22 : phase[2] ? b1q : b2q;
      addend[2] <= mode ? (phase[5] ? b1i : b2q) : phase[1] ? g12 : phase[2] ? h1 : h2;
    end
  end

  always_comb begin
    for (int unit = 0; unit < 3; unit++) begin
      total[unit] = addend[unit] + 36'(product[unit]);
    end
  end

  // Only the low 16 bits of a saturated right-hand side are written, since the solve reads no more and the
  // residual pass starts its sums from zero.
  function automatic logic [15:0] saturate16_wide(input logic signed [35:0] x);
    if (x > 36'sd32767) begin
      return 16'h7FFF;
    end else if (x < -36'sd32768) begin
      return 16'h8000;
    end
    return x[15:0];
  endfunction

  // Gram entries and right-hand sides, normalized here in place, then the residual correlations
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g11 <= '0;
      g22 <= '0;
      g12 <= '0;
      b1i <= '0;
      b1q <= '0;
      b2i <= '0;
      b2q <= '0;
    end else if (normalize_shift) begin
      g11 <= g11 >>> 1;
      g22 <= g22 >>> 1;
      g12 <= g12 >>> 1;
      b1i <= b1i >>> 1;
      b1q <= b1q >>> 1;
      b2i <= b2i >>> 1;
      b2q <= b2q >>> 1;
    end else if (side_shift) begin
      b1i <= b1i >>> 1;
      b1q <= b1q >>> 1;
      b2i <= b2i >>> 1;
      b2q <= b2q >>> 1;
    end else if (side_limit) begin
      b1i[15:0] <= saturate16_wide(b1i);
      b1q[15:0] <= saturate16_wide(b1q);
      b2i[15:0] <= saturate16_wide(b2i);
      b2q[15:0] <= saturate16_wide(b2q);
    end else if (peak_shift[0]) begin
      b1i <= b1i >>> 1;
      b1q <= b1q >>> 1;
    end else if (peak_shift[1]) begin
      b2i <= b2i >>> 1;
      b2q <= b2q >>> 1;
    end else begin
      if (gram_add0) begin
        g11 <= total[0];
        g22 <= total[1];
        g12 <= total[2];
      end
      if (gram_add1) begin
        b1i <= total[0];
        b1q <= total[1];
      end
      if (gram_add2) begin
        b2i <= total[0];
        b2q <= total[1];
      end
      if (residual_add1) begin
        b1i <= total[2];
      end
      if (residual_add2) begin
        b2i <= total[0];
        b1q <= total[1];
        b2q <= total[2];
      end
    end
  end

  // Slope energies, shifted in place by the delay step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h1 <= '0;
      h2 <= '0;
    end else if (peak_shift[0]) begin
      h1 <= h1 >>> 1;
    end else if (peak_shift[1]) begin
      h2 <= h2 >>> 1;
    end else begin
      if (gram_add1) begin
        h1 <= total[2];
      end
      if (gram_add2) begin
        h2 <= total[2];
      end
    end
  end

  // The residual correlations reuse the right-hand side registers, which the solve no longer needs.
  assign c1i = b1i;
  assign c1q = b1q;
  assign c2i = b2i;
  assign c2q = b2q;

  // DONE
  assign busy = issuing || (tag[1][0] || tag[2][0] || tag[3][0] || tag[4][0] || tag[5][0]) || (phase != '0) || done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= mode ? phase_last[7] : phase_last[4];
    end
  end

endmodule
