# TIMING VIEWS BY CORNER
# Stages that repair hold load the fast corner beside the slow one. With one corner, no corner
# is defined, so the views behave as in the earlier stages.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set corners $::env(CORNERS)
set cell_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set corner_option {}
  if {[llength $corners] > 1} {
    set corner_option [list -corner $corner]
  }
  read_liberty {*}$corner_option $platform/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib
  foreach macro $::env(MACROS) {
    read_liberty {*}$corner_option $sram_dir/lib/${macro}_[dict get $sram_views $corner].lib
  }
  foreach view $::env(BLOCK_LIBS) {
    read_liberty {*}$corner_option [string map [list _slow.lib _$corner.lib] $view]
  }
}
