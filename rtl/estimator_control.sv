// Channel order, dump reads and the iteration sequence of each channel fit.
module estimator_control #(
  parameter int CHANNELS = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // SETTINGS
  input  logic                  force_iter,
  input  logic [3:0]            iter_max,
  input  logic [15:0]           det_floor,
  input  logic [15:0]           amp_floor,
  input  logic [15:0]           min_sep,
  input  logic [15:0]           max_step,
  input  logic [15:0]           conv_step,
  input  logic [15:0]           search_offset,
  output logic [15:0]           fit_det_floor,
  output logic [15:0]           fit_amp_floor,
  output logic [15:0]           fit_min_sep,
  output logic [15:0]           fit_max_step,
  output logic [15:0]           fit_conv_step,

  // EPOCHS
  input  logic                  next_valid,
  input  logic [7:0]            next_slot,
  input  logic [4*CHANNELS-1:0] next_mask,
  output logic                  take,
  output logic                  drop,
  output logic [4*CHANNELS-1:0] drop_mask,

  // CHANNEL STATE
  output logic [4:0]            channel,
  input  logic                  state_words_valid,
  input  logic [31:0]           state_init,
  input  logic [31:0]           state_delay,
  input  logic                  state_unresolved,
  input  logic                  state_restart,
  output logic                  state_take,
  output logic                  state_give_back,
  output logic                  taken_restart,
  output logic                  state_store,

  // DUMP READS
  output logic [3:0]            mem_est_req,
  output logic [35:0]           mem_est_addr,
  input  logic [3:0]            mem_est_grant,
  input  logic [3:0]            mem_est_rvalid,
  input  logic [191:0]          mem_rdata,
  output logic                  word_load,
  output logic [47:0]           word,

  // ITERATION UNITS
  output logic [15:0]           delay1,
  output logic [15:0]           delay2,
  output logic                  pass_start,
  output logic                  pass_residual,
  input  logic                  pass_done,
  output logic                  normalize_start,
  input  logic                  normalize_done,
  output logic                  solve_start,
  input  logic                  solve_done,
  input  logic                  solve_main_only,
  input  logic                  solve_zero_divisor,
  output logic                  step_start,
  input  logic                  step_done,
  input  logic                  step_zero_divisor,
  output logic                  update_start,
  input  logic                  update_done,
  input  logic [15:0]           update_delay1,
  input  logic [15:0]           update_delay2,
  input  logic                  update_converged,
  input  logic                  units_busy,

  // RECORD
  output logic                  fit_valid,
  input  logic                  fit_ready,
  output logic [4:0]            fit_channel,
  output logic [1:0]            fit_slot,
  output logic [3:0]            fit_iterations,
  output logic                  fit_unresolved,
  output logic                  fit_zero_divisor,
  output logic                  fit_saturated,
  output logic                  fit_converged,
  output logic [15:0]           fit_delay1,
  output logic [15:0]           fit_delay2,
  output logic                  zero_divisor_pulse,
  output logic                  busy
);

  localparam int Total = 4 * CHANNELS;

  typedef enum logic [3:0] {
    Idle,
    Scan,
    Fetch,
    Load,
    Start,
    Run,
    Record,
    Drop
  } state_t;

  state_t state;

  // EPOCH AND CHANNEL
  logic [Total-1:0] work_mask;
  logic [7:0]       work_slot;
  logic [4:0]       index;
  logic [1:0]       partition;
  logic [2:0]       local_channel;
  logic             abort;
  logic             epoch_end;

  assign channel = index;
  assign abort = next_valid;
  assign epoch_end = (index == 5'(Total));
  assign take = (state == Idle) && next_valid;
  assign drop = (state == Drop) && (work_mask != '0);
  assign drop_mask = work_mask;

  // DUMP WORD ADDRESS
  function automatic logic [8:0] dump_address(input logic [3:0] tap, input logic [1:0] slot, input logic [2:0] local_index);
    logic [3:0] tap_in_bank;
    tap_in_bank = (tap >= 4'd6) ? tap - 4'd6 : tap;
    return {tap >= 4'd6, slot, local_index, tap_in_bank[2:0]};
  endfunction

  logic [1:0]  slot;
  logic [8:0]  read_address;     // one register drives the address of all four partitions
  logic [3:0]  granted;
  logic [3:0]  received;
  logic        requesting;
  logic        deciding;         // mem_est_req is low and the registered grant decides
  logic        grant;            // mem_est_grant of the last cycle
  logic        rvalid;
  logic [47:0] read_word;

  assign slot = work_slot[2*partition +: 2];
  assign mem_est_addr = {4{read_address}};
  assign word_load = rvalid;
  assign word = read_word;

  // READ CAPTURE
  // The grant, the read data and its valid cross the die from the partition, so each is registered
  // before any use. The grant decides in the cycle after the request, in which the request is low,
  // so a refused request is withdrawn for one cycle and then asked again. Each word is taken one
  // cycle after its mem_est_rvalid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant <= 1'b0;
      rvalid <= 1'b0;
      read_word <= '0;
    end else begin
      grant <= mem_est_grant[partition];
      rvalid <= mem_est_rvalid[partition] && (state == Fetch);
      read_word <= mem_rdata[48*partition +: 48];
    end
  end

  // START DELAYS
  function automatic logic [15:0] clamp_start(input logic [15:0] value);
    return value[15] ? 16'h7FFF : value;
  endfunction

  logic [31:0]        held_init;
  logic [31:0]        held_delay;
  logic               held_unresolved;
  logic               held_restart;
  logic [15:0]        resume1;
  logic [15:0]        start1;
  logic [15:0]        start2;
  logic signed [17:0] restart2;

  // The secondary restart sum is used only when the record is not a restart, so it adds the offset
  // to the resumed main delay, and held_restart only selects at the end of the paths into delay1
  // and delay2.
  assign resume1 = clamp_start(held_delay[15:0]);
  assign start1 = held_restart ? clamp_start(held_init[15:0]) : resume1;
  assign restart2 = 18'($signed({1'b0, resume1})) + 18'($signed(search_offset));

  always_comb begin
    if (held_restart) begin
      start2 = clamp_start(held_init[31:16]);
    end else if (held_unresolved) begin
      start2 = (restart2 < 18'sd0) ? 16'd0 : (restart2 > 18'sh7FFF) ? 16'h7FFF : restart2[15:0];
    end else begin
      start2 = clamp_start(held_delay[31:16]);
    end
  end

  // ITERATION CHAIN
  logic       kick;
  logic       residual_held;
  logic [3:0] iterations;
  logic [3:0] iteration_limit;
  logic       fit_force;
  logic       finished;
  logic       chain_end;

  assign finished = (iterations + 4'd1 == iteration_limit) || (update_converged && !fit_force);
  assign chain_end = pass_done || normalize_done || solve_done || step_done || update_done;

  assign pass_start = (state == Run) && !abort && (kick || solve_done || (update_done && !finished));
  assign pass_residual = (state == Run) && (solve_done || (residual_held && !kick && !update_done));
  // Only a new pass waits for the state. The later units start straight from the done register of the unit
  // before them, to keep the control decode out of the multiplier operand paths, and a stopped fit waits in
  // Drop until they have run out.
  assign normalize_start = pass_done && !residual_held;
  assign solve_start = normalize_done;
  assign step_start = pass_done && residual_held;
  assign update_start = step_done;

  assign state_take = (state == Load) && state_words_valid;
  assign state_give_back = (state == Drop) && taken_restart;

  // RECORD FIELDS
  // The delays, channel and iteration count of a record sit in the working registers, which hold
  // still in Record.
  assign fit_channel = index;
  assign fit_iterations = iterations;
  assign fit_delay1 = delay1;
  assign fit_delay2 = delay2;

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= Idle;
      work_mask <= '0;
      work_slot <= '0;
      index <= '0;
      partition <= '0;
      local_channel <= '0;
      requesting <= 1'b0;
      deciding <= 1'b0;
      granted <= '0;
      received <= '0;
      mem_est_req <= '0;
      read_address <= '0;
      kick <= 1'b0;
      residual_held <= 1'b0;
      iterations <= '0;
      iteration_limit <= 4'd1;
      fit_force <= 1'b0;
      fit_det_floor <= '0;
      fit_amp_floor <= '0;
      fit_min_sep <= '0;
      fit_max_step <= '0;
      fit_conv_step <= '0;
      taken_restart <= 1'b0;
      held_init <= '0;
      held_delay <= '0;
      held_unresolved <= 1'b0;
      held_restart <= 1'b0;
      delay1 <= '0;
      delay2 <= '0;
      fit_valid <= 1'b0;
      fit_slot <= '0;
      fit_unresolved <= 1'b0;
      fit_zero_divisor <= 1'b0;
      fit_saturated <= 1'b0;
      fit_converged <= 1'b0;
    end else begin
      kick <= 1'b0;
      if (pass_start) begin
        residual_held <= pass_residual;
      end

      case (state)
        Idle: begin
          if (next_valid) begin
            work_mask <= next_mask;
            work_slot <= next_slot;
            index <= '0;
            partition <= '0;
            local_channel <= '0;
            state <= Scan;
          end
        end

        Scan: begin
          if (abort) begin
            state <= Drop;
          end else if (epoch_end) begin
            state <= Idle;
          end else if (work_mask[index]) begin
            requesting <= 1'b1;
            granted <= '0;
            received <= '0;
            fit_saturated <= 1'b0;
            taken_restart <= 1'b0;
            mem_est_req <= 4'(1) << partition;
            read_address <= dump_address(4'd0, slot, local_channel);
            state <= Fetch;
          end else begin
            index <= index + 5'd1;
            if (local_channel == 3'(CHANNELS - 1)) begin
              local_channel <= '0;
              partition <= partition + 2'd1;
            end else begin
              local_channel <= local_channel + 3'd1;
            end
          end
        end

        Fetch: begin
          if (deciding) begin
            deciding <= 1'b0;
            if (grant) begin
              granted <= granted + 4'd1;
            end
            if ((grant && (granted == 4'd11)) || abort) begin
              requesting <= 1'b0;
            end else begin
              mem_est_req <= 4'(1) << partition;
              if (grant) begin
                read_address <= dump_address(granted + 4'd1, slot, local_channel);
              end
            end
          end else if (requesting) begin
            mem_est_req <= '0;
            deciding <= 1'b1;
          end
          if (rvalid) begin
            received <= received + 4'd1;
            fit_saturated <= fit_saturated || read_word[44] || read_word[45];
          end
          if (abort && !requesting && (received == granted)) begin
            state <= Drop;
          end else if (rvalid && (received == 4'd11)) begin
            state <= state_t'(abort ? Drop : Load);
          end
        end

        Load: begin
          if (state_words_valid) begin
            held_init <= state_init;
            held_delay <= state_delay;
            held_unresolved <= state_unresolved;
            held_restart <= state_restart;
            state <= Start;
          end
        end

        Start: begin
          delay1 <= start1;
          delay2 <= start2;
          taken_restart <= held_restart;
          iterations <= '0;
          iteration_limit <= (iter_max == 4'd0) ? 4'd1 : (iter_max > 4'd8) ? 4'd8 : iter_max;
          fit_force <= force_iter;
          fit_det_floor <= det_floor;
          fit_amp_floor <= amp_floor;
          fit_min_sep <= min_sep;
          fit_max_step <= max_step;
          fit_conv_step <= conv_step;
          fit_zero_divisor <= 1'b0;
          kick <= 1'b1;
          state <= Run;
        end

        Run: begin
          if ((solve_done && solve_zero_divisor) || (step_done && step_zero_divisor)) begin
            fit_zero_divisor <= 1'b1;
          end
          if (update_done) begin
            delay1 <= update_delay1;
            delay2 <= update_delay2;
            iterations <= iterations + 4'd1;
          end
          if (abort && (chain_end || kick)) begin
            state <= Drop;
          end else if (update_done && finished) begin
            fit_valid <= 1'b1;
            fit_slot <= slot;
            fit_unresolved <= solve_main_only;
            fit_converged <= update_converged;
            taken_restart <= 1'b0;
            state <= Record;
          end
        end

        Record: begin
          if (fit_ready) begin
            fit_valid <= 1'b0;
            work_mask[index] <= 1'b0;
            index <= index + 5'd1;
            if (local_channel == 3'(CHANNELS - 1)) begin
              local_channel <= '0;
              partition <= partition + 2'd1;
            end else begin
              local_channel <= local_channel + 3'd1;
            end
            state <= Scan;
          end
        end

        Drop: begin
          work_mask <= '0;
          taken_restart <= 1'b0;
          if (!units_busy) begin
            state <= Idle;
          end
        end

        default: begin
          state <= Idle;
        end
      endcase
    end
  end

  // The record is stored in the first cycle of Record, from a flop, because the store enables the
  // record gates of all channels. The delays and amplitudes hold still until the next channel starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_divisor_pulse <= 1'b0;
      state_store <= 1'b0;
    end else begin
      zero_divisor_pulse <= (state == Run) && ((solve_done && solve_zero_divisor) || (step_done && step_zero_divisor));
      state_store <= (state == Run) && update_done && !abort && finished;
    end
  end

  assign busy = (state != Idle) || zero_divisor_pulse;

endmodule
