set_thread_count $::env(THREADS)

# slow and fast corners, macros and hardened blocks with their own views; a view of one
# corner alone is written in a session that loads only that corner
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C slow}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C typ}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C fast}
}
set corners {slow fast}
if {[info exists ::env(CORNER)]} {
  set corners $::env(CORNER)
}
define_corners {*}$corners
foreach corner $corners {
  lassign [dict get $corner_files $corner] cells macro_suffix block_suffix
  read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/$cells.lib
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $::env(SRAM_DIR)/lib/${macro}_$macro_suffix.lib
  }
  foreach block $::env(BLOCKS) {
    read_liberty -corner $corner $::env(BLOCK_DIR)/${block}_$block_suffix.lib
  }
}
