// Epoch strobe to marker, sample registers to the partitions, and the epoch table.
module epoch_path (
  input  logic        clk_axi,
  input  logic        clk_core,
  input  logic        axi_reset_n,
  input  logic        axi_stop_n,
  input  logic        axi_live,
  input  logic        core_reset_n,
  input  logic        core_stop_n,
  input  logic        epoch_strobe,
  input  logic        read_valid,
  input  logic [3:0]  read_i,
  input  logic [3:0]  read_q,
  input  logic        read_restart,
  input  logic        read_running,
  input  logic        overflow,
  input  logic        underflow,
  output logic        sample_valid,
  output logic [3:0]  sample_i,
  output logic [3:0]  sample_q,
  output logic        sample_epoch,
  output logic [1:0]  sample_slot,
  output logic [1:0]  sample_tag,
  output logic        marker_block,     // no channel-register access in this cycle
  output logic [15:0] epoch_number,
  input  logic [1:0]  lookup_slot,
  output logic [15:0] lookup_epoch,
  output logic [15:0] lookup_start,
  output logic        lookup_invalid
);

  localparam int BLACKOUT = 16;

  // STROBE REGISTER
  logic strobe_q;

  always_ff @(posedge clk_axi or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      strobe_q <= 1'b0;
    end else begin
      strobe_q <= epoch_strobe & axi_stop_n;
    end
  end

  // STROBE PULSE AND PENDING MARKER
  logic strobe_seen;
  logic strobe_new;
  logic strobe_pulse;
  logic marker_pending;
  logic send_marker;

  assign strobe_new   = strobe_q & ~strobe_seen;
  assign strobe_pulse = strobe_new & core_stop_n;
  assign send_marker  = read_valid & marker_pending;

  // Resets high so that a strobe already high when the core leaves reset is not taken.
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      strobe_seen <= 1'b1;
    end else begin
      strobe_seen <= strobe_q;
    end
  end

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      marker_pending <= 1'b0;
    end else begin
      marker_pending <= strobe_pulse | (marker_pending & ~read_valid);
    end
  end

  // COUNTERS
  // The counters and the epoch table follow the sample one cycle later, from local copies of the
  // read strobe and the marker, because the FIFO read register sits at the far end of the spine.
  logic        sample_sent;
  logic        marker_sent;
  logic        restart_seen;
  logic [1:0]  slot_count;
  logic [1:0]  next_slot;
  logic [15:0] sample_count;
  logic [4:0]  blackout_count;

  assign next_slot = (slot_count == 2'd2) ? 2'd0 : slot_count + 2'd1;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      sample_sent  <= 1'b0;
      marker_sent  <= 1'b0;
      restart_seen <= 1'b1;
    end else begin
      sample_sent  <= read_valid;
      marker_sent  <= send_marker;
      restart_seen <= read_restart;
    end
  end

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      epoch_number <= '0;
      slot_count   <= '0;
    end else if (marker_sent) begin
      epoch_number <= epoch_number + 16'd1;
      slot_count   <= next_slot;
    end
  end

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      sample_count <= '0;
    end else if (restart_seen) begin
      sample_count <= '0;
    end else if (sample_sent) begin
      sample_count <= sample_count + 16'd1;
    end
  end

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      blackout_count <= '0;
    end else if (send_marker) begin
      blackout_count <= 5'(BLACKOUT);
    end else if (blackout_count != 5'd0) begin
      blackout_count <= blackout_count - 5'd1;
    end
  end

  // A strobe blocks channel accesses even while the core is stopped, which keeps the stop level
  // out of the path to the partitions' cfg_req pins. A pending marker blocks them only while the
  // FIFO reads, since no sample can carry it otherwise. An access let through then is ahead of the
  // marker, which leaves with a restart one cycle after the access at the earliest and reaches the
  // channels two cycles after the access's write.
  assign marker_block = strobe_new | (marker_pending & read_running) | (blackout_count != 5'd0);

  // SAMPLE REGISTERS TO THE PARTITIONS
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      sample_valid <= 1'b0;
      sample_epoch <= 1'b0;
      sample_i     <= '0;
      sample_q     <= '0;
      sample_slot  <= '0;
      sample_tag   <= '0;
    end else begin
      sample_valid <= read_valid;
      sample_epoch <= send_marker;
      if (read_valid) begin
        sample_i <= read_i;
        sample_q <= read_q;
      end
      if (send_marker) begin
        sample_slot <= slot_count;
        sample_tag  <= epoch_number[1:0];
      end
    end
  end

  // EPOCH TABLE
  logic        invalid_event;
  logic        invalid_seen;
  logic [15:0] table_epoch   [3];
  logic [15:0] table_start   [3];
  logic [2:0]  table_invalid;

  assign invalid_event = read_restart | overflow | underflow | ~axi_live;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      invalid_seen <= 1'b1;
    end else begin
      invalid_seen <= invalid_event;
    end
  end

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      for (int slot = 0; slot < 3; slot++) begin
        table_epoch[slot] <= '0;
        table_start[slot] <= '0;
      end
    end else if (marker_sent) begin
      table_epoch[next_slot] <= epoch_number + 16'd1;
      table_start[next_slot] <= sample_count;
    end
  end

  // Epoch 0 starts invalid because no marker has opened it.
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      table_invalid <= 3'b001;
    end else begin
      for (int slot = 0; slot < 3; slot++) begin
        if (marker_sent && slot == int'(next_slot)) begin
          table_invalid[slot] <= invalid_seen;
        end else if (slot == int'(slot_count)) begin
          table_invalid[slot] <= table_invalid[slot] | invalid_seen;
        end
      end
    end
  end

  always_comb begin
    case (lookup_slot)
      2'd0: begin
        lookup_epoch   = table_epoch[0];
        lookup_start   = table_start[0];
        lookup_invalid = table_invalid[0];
      end
      2'd1: begin
        lookup_epoch   = table_epoch[1];
        lookup_start   = table_start[1];
        lookup_invalid = table_invalid[1];
      end
      default: begin
        lookup_epoch   = table_epoch[2];
        lookup_start   = table_start[2];
        lookup_invalid = table_invalid[2];
      end
    endcase
  end

endmodule
