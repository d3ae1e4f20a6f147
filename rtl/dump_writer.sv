// Copies the dump registers of every channel into the two bank memories after each marker.
module dump_writer #(
  parameter int CHANNELS = 5
) (
  input  logic                      clk_core,
  input  logic                      rst_core_n,

  // MARKER
  input  logic                      marker,
  input  logic [1:0]                slot,
  input  logic [1:0]                tag,
  input  logic [CHANNELS-1:0]       channel_active,

  // CHANNEL READ-OUT
  output logic [1:0]                read_lane,
  output logic [CHANNELS-1:0]       read_shift,
  input  logic [CHANNELS-1:0][45:0] read_low,
  input  logic [CHANNELS-1:0][45:0] read_high,

  // MEMORY WRITE
  output logic                      write_enable,
  output logic                      write_next,      // a write follows in the next cycle
  output logic [7:0]                write_address,
  output logic [47:0]               write_low,
  output logic [47:0]               write_high,
  output logic                      busy,

  // PARTITION PORTS
  output logic                      dump_done,
  output logic [1:0]                dump_slot,
  output logic [CHANNELS-1:0]       dump_mask
);

  // SEQUENCE
  // Four cycles pass after the marker while the channels fill their dump registers,
  // then each channel takes six cycles, whether or not it was dumped.
  logic       waiting;
  logic [1:0] lead;
  logic       writing;
  logic [2:0] channel;
  logic [2:0] pair;
  logic       last_pair;
  logic       last_channel;

  assign last_pair = pair == 3'd5;
  assign last_channel = channel == 3'(CHANNELS - 1);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      waiting <= 1'b0;
      lead <= '0;
      writing <= 1'b0;
      channel <= '0;
      pair <= '0;
      dump_mask <= '0;
      dump_done <= 1'b0;
    end else begin
      dump_done <= writing & last_pair & last_channel;

      if (marker) begin
        waiting <= 1'b1;
        lead <= '0;
        dump_mask <= channel_active;
      end else if (waiting) begin
        lead <= lead + 2'd1;
        if (lead == 2'd3) begin
          waiting <= 1'b0;
          writing <= 1'b1;
          channel <= '0;
          pair <= '0;
        end
      end else if (writing) begin
        pair <= last_pair ? 3'd0 : pair + 3'd1;
        if (last_pair) begin
          channel <= channel + 3'd1;
          writing <= ~last_channel;
        end
      end
    end
  end

  // The memories need their clock only when some channel was dumped.
  assign busy = (waiting | writing) & (|dump_mask);
  assign dump_slot = slot;

  // READ-OUT
  // Pairs 0 to 2 are lanes of dump slots 0 and 2. The shift after pair 2 brings the
  // other two groups into those slots for pairs 3 to 5.
  assign read_lane = 2'(pair >= 3'd3 ? pair - 3'd3 : pair);

  always_comb begin
    for (int index = 0; index < CHANNELS; index++) begin
      read_shift[index] = writing & (pair == 3'd2) & (channel == 3'(index)) & dump_mask[index];
    end
  end

  // WRITE SCHEDULE
  logic [2:0] channel_next;

  assign channel_next = last_pair ? channel + 3'd1 : channel;
  assign write_enable = writing & dump_mask[channel];

  always_comb begin
    write_next = 1'b0;
    if (waiting && lead == 2'd3) begin
      write_next = dump_mask[0];
    end else if (writing && !(last_pair && last_channel)) begin
      write_next = dump_mask[channel_next];
    end
  end

  // WORD SELECTION
  logic [45:0] word_low;
  logic [45:0] word_high;

  always_comb begin
    word_low = '0;
    word_high = '0;
    for (int index = 0; index < CHANNELS; index++) begin
      if (channel == 3'(index)) begin
        word_low = read_low[index];
        word_high = read_high[index];
      end
    end
  end

  assign write_address = {slot, channel, pair};
  assign write_low = {tag, word_low};
  assign write_high = {tag, word_high};

endmodule
