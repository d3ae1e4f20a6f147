// Per-channel delays and amplitudes with the register window onto them.
module estimator_state #(
  parameter int CHANNELS = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // WINDOW
  input  logic                  state_req,
  input  logic                  state_we,
  input  logic [6:0]            state_addr,
  input  logic [31:0]           state_wdata,
  output logic                  state_ack,
  output logic [31:0]           state_rdata,

  // ABSENT CHANNELS
  input  logic [3:0]            dump_done,
  input  logic [4*CHANNELS-1:0] dump_mask,

  // FIT
  input  logic [4:0]            channel,
  input  logic                  fit_select,    // 0 DELAY_INIT, 1 DELAY
  output logic [31:0]           fit_word,      // through the window mux, valid while state_req is low
  output logic                  unresolved,
  output logic                  restart,
  input  logic                  take,          // fit takes its start delays
  input  logic                  give_back,     // fit stopped before its record
  input  logic                  taken_restart,
  input  logic                  store,
  input  logic [15:0]           store_delay1,
  input  logic [15:0]           store_delay2,
  input  logic [31:0]           store_amp_main,
  input  logic [31:0]           store_amp_sec,
  input  logic                  store_unresolved
);

  localparam int Total = 4 * CHANNELS;

  logic [31:0]      init_word [Total];
  logic [31:0]      delay_word [Total];
  logic [31:0]      main_word [Total];
  logic [31:0]      sec_word [Total];
  logic [Total-1:0] unresolved_flag;
  logic [Total-1:0] restart_flag;
  logic [Total-1:0] absent;

  // ABSENCE
  always_comb begin
    for (int partition = 0; partition < 4; partition++) begin
      for (int local_channel = 0; local_channel < CHANNELS; local_channel++) begin
        absent[CHANNELS*partition+local_channel] = dump_done[partition] && !dump_mask[CHANNELS*partition+local_channel];
      end
    end
  end

  // STORAGE
  // Each channel's words sit behind two clock gates of their own, one for window writes and one for records,
  // instead of a load multiplexer in front of every flop.
  logic [4:0] window_channel;

  assign window_channel = state_addr[6:2];

  for (genvar index = 0; index < Total; index++) begin : g_channel
    logic init_write;
    logic record_write;
    logic init_clock;
    logic record_clock;

    assign init_write = state_req && state_we && (state_addr[1:0] == 2'd0) && (window_channel == 5'(index));
    assign record_write = store && (channel == 5'(index));

    clock_gate u_init_gate (
      .clk         (clk),
      .enable      (init_write),
      .test_enable (test_mode),
      .gclk        (init_clock)
    );

    clock_gate u_record_gate (
      .clk         (clk),
      .enable      (record_write),
      .test_enable (test_mode),
      .gclk        (record_clock)
    );

    logic [31:0] init_held;
    logic [29:0] delay_held;     // delays of a record never exceed 0x7FFF
    logic [31:0] main_held;
    logic [31:0] sec_held;
    logic        unresolved_held;

    always_ff @(posedge init_clock or negedge rst_n) begin
      if (!rst_n) begin
        init_held <= '0;
      end else begin
        init_held <= state_wdata;
      end
    end

    always_ff @(posedge record_clock or negedge rst_n) begin
      if (!rst_n) begin
        delay_held <= '0;
        main_held <= '0;
        sec_held <= '0;
        unresolved_held <= 1'b0;
      end else begin
        delay_held <= {store_delay2[14:0], store_delay1[14:0]};
        main_held <= store_amp_main;
        sec_held <= store_amp_sec;
        unresolved_held <= store_unresolved;
      end
    end

    assign init_word[index] = init_held;
    assign delay_word[index] = {1'b0, delay_held[29:15], 1'b0, delay_held[14:0]};
    assign main_word[index] = main_held;
    assign sec_word[index] = sec_held;
    assign unresolved_flag[index] = unresolved_held;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_flag <= '1;
    end else begin
      for (int index = 0; index < Total; index++) begin
        if (absent[index]) begin
          restart_flag[index] <= 1'b1;
        end else if (take && (channel == 5'(index))) begin
          restart_flag[index] <= 1'b0;
        end else if (give_back && (channel == 5'(index)) && taken_restart) begin
          restart_flag[index] <= 1'b1;
        end
      end
    end
  end

  // FIT READ
  always_comb begin
    unresolved = 1'b0;
    restart = 1'b0;
    for (int index = 0; index < Total; index++) begin
      if (channel == 5'(index)) begin
        unresolved = unresolved_flag[index];
        restart = restart_flag[index];
      end
    end
  end

  // WINDOW READ
  // The fit reads its start delays through the window multiplexer in cycles without a window access.
  logic [4:0]  read_channel;
  logic [1:0]  read_word;
  logic [31:0] window_word;

  assign read_channel = state_req ? window_channel : channel;
  assign read_word = state_req ? state_addr[1:0] : {1'b0, fit_select};
  assign fit_word = window_word;

  logic [31:0] words [4*Total];

  always_comb begin
    for (int index = 0; index < Total; index++) begin
      words[4*index] = init_word[index];
      words[4*index+1] = delay_word[index];
      words[4*index+2] = main_word[index];
      words[4*index+3] = sec_word[index];
    end
  end

  assign window_word = (read_channel < 5'(Total)) ? words[{read_channel, read_word}] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_ack <= 1'b0;
      state_rdata <= '0;
    end else begin
      state_ack <= state_req;
      if (state_req) begin
        state_rdata <= state_we ? 32'd0 : window_word;
      end
    end
  end

endmodule
