`timescale 1ns/1ps

module result_monitor (
  input logic        clk_core,
  input logic        rst_core_n,
  input logic        result_valid,
  input logic        result_ready,
  input logic        result_last,
  input logic [63:0] result_data,
  input logic        s_axi_rvalid,
  input logic        s_axi_rready,
  input logic [1:0]  s_axi_rresp,
  input logic [31:0] s_axi_rdata
);

  int     trace_file = 0;
  longint cycle = 0;
  string  trace_path;

  initial begin
    if ($value$plusargs("trace=%s", trace_path)) begin
      trace_file = $fopen(trace_path, "w");
      if (trace_file == 0)
        $fatal(1, "result_monitor: cannot write %s", trace_path);
    end
  end

  always @(posedge clk_core)
    cycle++;

  // The ports are read on the falling edge, when the bench inputs driven after the rising edge have settled.
  // Tracing starts when the first core reset is released, because the outputs are random until reset acts.
  bit released = 1'b0;

  always @(negedge clk_core) begin
    released |= rst_core_n;
    if (trace_file != 0 && released)
      $fwrite(trace_file, "%0d %b %b %b %h %b %b %h %h\n", cycle, result_valid, result_ready, result_last, result_data,
              s_axi_rvalid, s_axi_rready, s_axi_rresp, s_axi_rdata);
  end

  final
    if (trace_file != 0) begin
      $fwrite(trace_file, "end %0d\n", cycle);
      $fclose(trace_file);
    end

endmodule

bind corr_top_tb result_monitor u_result_monitor (.*);
