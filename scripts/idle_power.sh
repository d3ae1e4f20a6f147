#!/bin/bash
set -euo pipefail

flow_build=${FLOW_BUILD:-build/flow}
stage=${POWER_NETLIST:-final}
power_dir=${POWER_DIR:-build/power/$stage}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
pdk_root=${PDK_ROOT:-/opt/pdk}
export FLOW_BUILD=$flow_build POWER_NETLIST=$stage POWER_DIR=$power_dir FLOW_HOME=$flow_home PDK_ROOT=$pdk_root
export POWER_WITHOUT_SPEF=${POWER_WITHOUT_SPEF:-}
export TMPDIR=/tmp

fail() {
  echo "FAIL $*"
  exit 1
}

for tool in yosys verilator sta timeout; do
  command -v $tool > /dev/null || fail "input: $tool is not installed"
done
mkdir -p $power_dir

case ${1:-} in

build)
  # CELL MODELS
  # Yosys writes a model of every cell from its Liberty function. It skips the two clock gates,
  # whose latch is written out here.
  library=$flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  [ -f $library ] || fail "input: $library is missing"
  yosys -q -l $power_dir/cells.log -p "read_liberty -ignore_miss_func $library; write_verilog -noattr $power_dir/cells.v" \
    > /dev/null || fail "yosys: no cell models, see $power_dir/cells.log"
  cat >> $power_dir/cells.v <<'EOF'
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
EOF

  # POWER WINDOW
  # The window opens a set time after the chosen epoch strobe, and the run stops when it closes
  # because Verilator ignores $dumpoff. The dump holds only the design, because tracing the bench
  # itself stops Verilator with an internal error in V3Localize.
  cat > $power_dir/power_window.sv <<'EOF'
module power_window (input logic epoch_strobe);
  initial begin
    int strobes = 2;
    real delay_ns = 10000.0;
    real length_ns = 10000.0;
    string activity;
    void'($value$plusargs("power_strobes=%d", strobes));
    void'($value$plusargs("power_delay_ns=%f", delay_ns));
    void'($value$plusargs("power_length_ns=%f", length_ns));
    if ($value$plusargs("power_vcd=%s", activity)) begin
      repeat (strobes) @(posedge epoch_strobe);
      #(delay_ns);
      $display("POWER window_start_ns %0d", longint'($realtime));
      $dumpfile(activity);
      $dumpvars(0, corr_top_tb.dut);
      #(length_ns);
      $display("POWER window_end_ns %0d strobes %0d result_words %0d errors %0d", longint'($realtime),
               corr_top_tb.strobe_count, corr_top_tb.words_taken, corr_top_tb.error_count);
      $finish;
    end
  end
endmodule

bind corr_top_tb power_window window (.epoch_strobe(epoch_strobe));
EOF
  printf '`verilator_config\ntracing_off -scope "corr_top_tb" -levels 1\n' > $power_dir/trace.vlt

  # GATE-LEVEL BENCH
  # The whole top is simulated: the top netlist with the partition netlist linked into its four
  # instances, and the kit's memory models.
  memories=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
  netlists="$flow_build/corr_partition/$stage.v $flow_build/corr_top/$stage.v"
  for file in $netlists $memories/RM_IHPSG13_1P_256x48_c2_bm_bist.v $memories/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
      $memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v tb/corr_top_tb.sv; do
    [ -f $file ] || fail "input: $file is missing"
  done
  rm -rf $power_dir/sim
  SECONDS=0
  # Cell and net names from Yosys start with an underscore, which Verilator leaves out of a dump
  # unless told otherwise.
  timeout ${POWER_BUILD_SECONDS:-5400} verilator --cc --exe --main --timing --trace --trace-underscore -j 2 --threads 1 \
    -Wno-fatal -Wno-lint -Wno-style --top-module corr_top_tb -Mdir $power_dir/sim \
    $power_dir/trace.vlt $power_dir/cells.v \
    $memories/RM_IHPSG13_1P_256x48_c2_bm_bist.v $memories/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $netlists tb/corr_top_tb.sv $power_dir/power_window.sv > $power_dir/build.log 2>&1 \
    || { grep -E '%Error' $power_dir/build.log | head -n 20; fail "verilator: no gate-level bench, see $power_dir/build.log"; }

  # The bench's main process becomes one coroutine of about 190,000 lines, which gcc takes over
  # 15 minutes to compile at -Os and half a minute at -O0. It does little work per clock, so its
  # own object is built without optimization and without the precompiled header, which is built
  # first with the usual flags.
  timeout ${POWER_BUILD_SECONDS:-5400} make -C $power_dir/sim -f Vcorr_top_tb.mk Vcorr_top_tb__pch.h.fast.gch >> $power_dir/build.log 2>&1 \
    || fail "c++: no precompiled header, see $power_dir/build.log"
  for source in $(grep -l VlCoroutine $power_dir/sim/Vcorr_top_tb___024root__*.cpp); do
    object=$(basename $source .cpp)
    if grep -q "^  $object \\\\$" $power_dir/sim/Vcorr_top_tb_classes.mk; then
      timeout ${POWER_BUILD_SECONDS:-5400} make -C $power_dir/sim -f Vcorr_top_tb.mk OPT_FAST=-O0 VK_PCH_I_FAST= $object.o \
        >> $power_dir/build.log 2>&1 || fail "c++: $object.o not built, see $power_dir/build.log"
    fi
  done
  timeout ${POWER_BUILD_SECONDS:-5400} make -C $power_dir/sim -f Vcorr_top_tb.mk -j 2 >> $power_dir/build.log 2>&1 \
    || { grep -E 'error' $power_dir/build.log | head -n 20; fail "c++: no gate-level bench, see $power_dir/build.log"; }
  [ -x $power_dir/sim/Vcorr_top_tb ] || fail "c++: $power_dir/sim/Vcorr_top_tb was not linked"
  echo "gate-level bench built from the $stage netlists in $SECONDS s"
  ;;

simulate)
  run=${2:-}
  # The idle run keeps every channel off while samples and 58.8 us epoch strobes arrive. The
  # workload window falls inside the estimator's refit of the first full epoch, with every
  # channel integrating.
  case $run in
    idle) window="+power_strobes=2 +power_delay_ns=10000" ;;
    workload) window="+power_strobes=2 +power_delay_ns=20000" ;;
    *) fail "usage: $0 simulate idle|workload" ;;
  esac
  bench=$power_dir/sim/Vcorr_top_tb
  [ -x $bench ] || fail "input: $bench is missing"
  rm -f $power_dir/$run.vcd $power_dir/$run.partial.vcd $power_dir/$run.log $power_dir/$run.window.log
  SECONDS=0

  # WHOLE RUN
  # The run must pass on this netlist before its activity counts.
  status=0
  timeout ${POWER_SIM_SECONDS:-1800} $bench +test=$run > $power_dir/$run.log 2>&1 || status=$?
  [ $status -eq 0 ] || fail "$run: bench exited with status $status after $SECONDS s, see $power_dir/$run.log"
  [ "$(grep -E '^BENCH (PASS|FAIL)' $power_dir/$run.log | tail -n 1)" = "BENCH PASS" ] \
    || fail "$run: no BENCH PASS on the $stage netlist, see $power_dir/$run.log"
  sdc_period=$(sed -n 's/^create_clock -name clk_core -period \([0-9.]*\) .*/\1/p' flow/corr_top_func.sdc)
  bench_period=$(sed -n 's/^test .* core period \([0-9.]*\) ns .*/\1/p' $power_dir/$run.log)
  [ -n "$sdc_period" ] && [ -n "$bench_period" ] || fail "$run: no clk_core period in the SDC or in the bench log"
  awk -v sdc=$sdc_period -v bench=$bench_period 'BEGIN { exit !(bench > 0.99 * sdc && bench < 1.01 * sdc) }' \
    || fail "$run: the bench ran clk_core at $bench_period ns, the SDC at $sdc_period ns"

  # POWER WINDOW RUN
  status=0
  timeout ${POWER_SIM_SECONDS:-1800} $bench +test=$run +power_vcd=$power_dir/$run.partial.vcd $window \
    +power_length_ns=${POWER_WINDOW_NS:-10000} > $power_dir/$run.window.log 2>&1 || status=$?
  [ $status -eq 0 ] || fail "$run: bench exited with status $status in the power window, see $power_dir/$run.window.log"
  if grep -E 'BENCH FAIL|%Error|Assertion failed' $power_dir/$run.window.log; then
    fail "$run: the bench reported an error, see $power_dir/$run.window.log"
  fi
  grep -q '^POWER window_start_ns [0-9]*$' $power_dir/$run.window.log || fail "$run: the power window did not open"
  closing=$(grep -E '^POWER window_end_ns [0-9]+ strobes [0-9]+ result_words [0-9]+ errors 0$' $power_dir/$run.window.log) \
    || fail "$run: the power window did not close, see $power_dir/$run.window.log"
  window_end=$(echo $closing | cut -d' ' -f3)
  if [ $run = idle ]; then
    # The bench marks the end of its idle stretch with the figure idle_end_ns.
    idle_end=$(sed -n 's/^FIGURE idle_end_ns \([0-9]*\)$/\1/p' $power_dir/$run.log)
    [ -n "$idle_end" ] || fail "idle: no FIGURE idle_end_ns in $power_dir/$run.log"
    [ $window_end -le $idle_end ] || fail "idle: the window ends at $window_end ns, after idle_end_ns $idle_end"
    [ "$(echo $closing | cut -d' ' -f7)" = 0 ] || fail "idle: result words came out during the idle window ($closing)"
  fi
  [ -s $power_dir/$run.partial.vcd ] || fail "$run: no change dump in $power_dir/$run.partial.vcd"
  mv $power_dir/$run.partial.vcd $power_dir/$run.vcd
  grep -h '^FIGURE' $power_dir/$run.log || true
  grep -h '^POWER' $power_dir/$run.window.log
  echo "$run: BENCH PASS and window simulated in $SECONDS s, dump of $(du -h $power_dir/$run.vcd | cut -f1)"
  ;;

compare)
  status=0
  timeout ${POWER_STA_SECONDS:-3600} sta -no_init -no_splash -exit scripts/idle_power.tcl > $power_dir/compare.log 2>&1 \
    || status=$?
  cat $power_dir/compare.log
  grep -q '^CHECK \(PASSED\|FAILED\)' $power_dir/compare.log || fail "sta: no verdict, see $power_dir/compare.log"
  exit $status
  ;;

*)
  fail "usage: $0 build | simulate idle|workload | compare"
  ;;
esac
