yosys -import

set top $::env(DESIGN_TOP)
set out $::env(LEVEL_DIR)
set cell_lib $::env(CELL_LIB)
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}

# LIBRARIES
# Kit cells and macros that the wrappers instantiate are read as black boxes.
read_liberty -lib $cell_lib
foreach lib $::env(MACRO_LIBS) {
  read_liberty -lib $lib
}

# ELABORATION
set slang_args [list --top $top --ignore-assertions --keep-hierarchy]
foreach module $::env(BLACKBOX_MODULES) {
  lappend slang_args --blackboxed-module $module
}
if {[info exists ::env(CHANNELS)] && $::env(CHANNELS) ne ""} {
  lappend slang_args -G CHANNELS=$::env(CHANNELS)
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# GENERIC SYNTHESIS
# Equal registers are kept apart, because the RTL copies them on purpose to split a fan-out
# (samples and epoch markers to every channel), and flat synthesis would merge them back.
yosys proc
flatten
setattr -set keep 1 {t:$dff} {t:$adff} {t:$aldff} {t:$dffe} {t:$adffe}
synth -top $top -flatten -run coarse:fine
synth -top $top -flatten -run fine:check -noabc
opt_clean -purge

# RESET CHECK
# Every flop must have an asynchronous reset, because a reset-less flop costs a tie cell on sg13g2.
set resetless {t:$_DFF_?_ t:$_DFFE_??_ t:$_SDFF*_ t:$_SDFFE*_ t:$_SDFFCE*_ t:$_DLATCH*_}
tee -o $out/flops_without_reset.txt select -list {*}$resetless
select -assert-none {*}$resetless

# FLOP NAMES
# Flops take the names of the registers they drive, which keeps equivalence points matched.
splitnets
yosys rename -wire t:*DFF*

# MAPPING
dfflibmap -liberty $cell_lib {*}$dont_use
opt
abc -script $::env(FLOW_DIR)/abc.script -liberty $cell_lib {*}$dont_use -D $::env(CLOCK_PERIOD_PS)
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)

# REPORTS
check -assert -mapped
set stat_libs [list -liberty $cell_lib]
foreach lib $::env(MACRO_LIBS) {
  lappend stat_libs -liberty $lib
}
tee -o $out/synth_stat.txt stat {*}$stat_libs
tee -q -o $out/synth_stat.json stat -json {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

# BLACK-BOX INSTANCES
# The writer keeps the RTL parameters on a black-box instance, which OpenSTA cannot read and the
# partition's views do not have, so they are dropped from the netlist.
if {[llength $::env(BLACKBOX_MODULES)]} {
  set handle [open $out/synth.v]
  set lines [split [read $handle] \n]
  close $handle
  set kept {}
  set skipping 0
  foreach line $lines {
    if {[regexp {^(\s*)(\S+) #\($} $line -> indent module] && $module in $::env(BLACKBOX_MODULES)} {
      set skipping 1
    } elseif {$skipping && [regexp {^\s*\) (\S+) \($} $line -> name]} {
      lappend kept "$indent$module $name ("
      set skipping 0
    } elseif {!$skipping} {
      lappend kept $line
    }
  }
  set handle [open $out/synth.v w]
  puts -nonewline $handle [join $kept \n]
  close $handle
}
