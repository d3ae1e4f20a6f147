set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)

# PHYSICAL VIEWS
# Only a new database needs the LEFs, because later stages carry them in their checkpoint.
if {[ord::get_db_block] eq "NULL"} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $::env(MACROS) {
    read_lef $sram_dir/lef/$macro.lef
  }
  foreach view $::env(BLOCK_LEFS) {
    read_lef $view
  }
}

# TIMING VIEWS, SLOW CORNER
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
  read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}
foreach view $::env(BLOCK_LIBS) {
  read_liberty $view
}
set_thread_count $::env(THREADS)
