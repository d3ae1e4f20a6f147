// Eight-entry sample FIFO from clk_sample to clk_core with a fixed read cadence.
module sample_fifo (
  input  logic       clk_sample,
  input  logic       clk_core,
  input  logic       test_mode,
  input  logic       rst_core_n,       // raw port, for the sample-side synchronizer
  input  logic       sample_reset_n,
  input  logic       sample_stop_n,
  input  logic       core_reset_n,
  input  logic       core_stop_n,
  input  logic [3:0] sample_i,
  input  logic [3:0] sample_q,
  output logic       read_valid,
  output logic [3:0] read_i,
  output logic [3:0] read_q,
  output logic       read_restart,     // read side held clear by the write side
  output logic       read_running,     // reading on the four-cycle cadence
  output logic       overflow,
  output logic       underflow
);

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] value);
    from_gray[3] = value[3];
    from_gray[2] = value[3] ^ value[2];
    from_gray[1] = value[3] ^ value[2] ^ value[1];
    from_gray[0] = value[3] ^ value[2] ^ value[1] ^ value[0];
  endfunction

  // CROSS-DOMAIN RESETS
  logic core_seen_raw_n;
  logic core_seen_n;
  logic write_reset_n;
  logic write_running;
  logic write_running_sync;
  logic read_reset_n;

  sync_cell u_core_reset_seen (
    .clk   (clk_sample),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (core_seen_raw_n)
  );

  assign core_seen_n   = core_seen_raw_n | test_mode;
  assign write_reset_n = sample_reset_n & core_seen_n;

  // The read side stays clear until the write side runs again, so it never syncs a pointer that is about to jump to zero.
  always_ff @(posedge clk_sample or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_running <= 1'b0;
    end else begin
      write_running <= sample_stop_n;
    end
  end

  sync_cell u_write_running_sync (
    .clk   (clk_core),
    .rst_n (core_reset_n),
    .d     (write_running),
    .q     (write_running_sync)
  );

  assign read_reset_n = core_reset_n & (write_running_sync | test_mode);
  assign read_restart = ~write_running_sync;

  // SAMPLE CAPTURE
  logic       capture_valid;
  logic [3:0] capture_i;
  logic [3:0] capture_q;

  always_ff @(posedge clk_sample or negedge write_reset_n) begin
    if (!write_reset_n) begin
      capture_valid <= 1'b0;
      capture_i     <= '0;
      capture_q     <= '0;
    end else begin
      capture_valid <= sample_stop_n;
      capture_i     <= sample_i;
      capture_q     <= sample_q;
    end
  end

  // WRITE SIDE
  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] read_gray_sync;
  logic [3:0] read_sync_binary;
  logic [3:0] write_fill;
  logic       full;
  logic       write_enable;
  logic       overflow_toggle;
  logic [7:0] entry [8];

  assign read_sync_binary = from_gray(read_gray_sync);
  assign write_fill       = write_binary - read_sync_binary;
  assign full             = write_fill[3];
  assign write_enable     = capture_valid & sample_stop_n;

  always_ff @(posedge clk_sample or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_binary    <= '0;
      write_gray      <= '0;
      overflow_toggle <= 1'b0;
    end else if (write_enable) begin
      if (full) begin
        overflow_toggle <= ~overflow_toggle;
      end else begin
        write_binary <= write_binary + 4'd1;
        write_gray   <= to_gray(write_binary + 4'd1);
      end
    end
  end

  always_ff @(posedge clk_sample or negedge write_reset_n) begin
    if (!write_reset_n) begin
      for (int index = 0; index < 8; index++) begin
        entry[index] <= '0;
      end
    end else if (write_enable && !full) begin
      entry[write_binary[2:0]] <= {capture_q, capture_i};
    end
  end

  // POINTER SYNCHRONIZERS
  logic [3:0] write_gray_sync;
  logic [3:0] read_gray;
  logic       overflow_toggle_sync;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_pointer_sync
    sync_cell u_write_sync (
      .clk   (clk_core),
      .rst_n (read_reset_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_sync[bit_index])
    );

    sync_cell u_read_sync (
      .clk   (clk_sample),
      .rst_n (write_reset_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_sync[bit_index])
    );
  end

  sync_cell u_overflow_sync (
    .clk   (clk_core),
    .rst_n (read_reset_n),
    .d     (overflow_toggle),
    .q     (overflow_toggle_sync)
  );

  // READ SIDE
  logic [3:0] read_binary;
  logic [3:0] write_sync_binary;
  logic [3:0] occupancy;
  logic       running;
  logic [1:0] phase;
  logic       overflow_seen;
  logic       overflow_event;
  logic       read_due;
  logic       underflow_event;
  logic       take_entry;
  logic       discard_entry;
  logic       advance;

  assign write_sync_binary = from_gray(write_gray_sync);
  assign occupancy         = write_sync_binary - read_binary;
  assign overflow_event    = overflow_toggle_sync ^ overflow_seen;
  assign read_due          = running & (phase == 2'd0);
  assign underflow_event   = core_stop_n & ~overflow_event & read_due & (occupancy == 4'd0);
  assign take_entry        = core_stop_n & ~overflow_event & (running ? (read_due & (occupancy != 4'd0)) : (occupancy == 4'd4));
  assign discard_entry     = core_stop_n & ~overflow_event & ~running & (occupancy > 4'd4);
  assign advance           = take_entry | discard_entry;
  assign read_running      = running;

  always_ff @(posedge clk_core or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_binary   <= '0;
      read_gray     <= '0;
      running       <= 1'b0;
      phase         <= 2'd1;
      overflow_seen <= 1'b0;
    end else begin
      overflow_seen <= overflow_toggle_sync;

      if (advance) begin
        read_binary <= read_binary + 4'd1;
        read_gray   <= to_gray(read_binary + 4'd1);
      end

      if (!core_stop_n || overflow_event || underflow_event) begin
        running <= 1'b0;
      end else if (take_entry) begin
        running <= 1'b1;
      end

      if (running) begin
        phase <= phase + 2'd1;
      end else begin
        phase <= 2'd1;
      end
    end
  end

  // READ REGISTER
  always_ff @(posedge clk_core or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_valid <= 1'b0;
      read_i     <= '0;
      read_q     <= '0;
      overflow   <= 1'b0;
      underflow  <= 1'b0;
    end else begin
      read_valid <= take_entry;
      overflow   <= overflow_event;
      underflow  <= underflow_event;
      if (take_entry) begin
        read_i <= entry[read_binary[2:0]][3:0];
        read_q <= entry[read_binary[2:0]][7:4];
      end
    end
  end

endmodule
