source $::env(FLOW_DIR)/libraries.tcl

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
foreach block $::env(BLOCKS) {
  read_lef $::env(BLOCK_DIR)/$block.lef
}
read_verilog $::env(LEVEL_DIR)/1_synth.v
link_design $::env(DESIGN)

# synthesis buffers go, and repair_design buffers again from placement; buffers that the
# RTL instantiates by name stay, since the SDC may name them (the clk_cfg source)
set named_buffers {}
foreach buffer [get_cells -filter "ref_name =~ sg13g2_buf_*"] {
  if {![string match _* [get_name $buffer]]} {
    lappend named_buffers $buffer
  }
}
set_dont_touch $named_buffers
remove_buffers
unset_dont_touch $named_buffers

# outline, rows on the site grid
set die $::env(DIE_AREA)
set margin 4.8
set core [list [expr {[lindex $die 0] + $margin}] [expr {[lindex $die 1] + 3.78}] \
  [expr {[lindex $die 2] - $margin}] [expr {[lindex $die 3] - 3.78}]]
initialize_floorplan -die_area $die -core_area $core -site CoreSite

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
source $::env(FLOW_DIR)/constraints.tcl

# scan flops go in before the grid, since swapping them after it crashes on this kit, and
# before any fence, since a swapped flop is a new instance
source $::env(FLOW_DIR)/scan_swap.tcl

source $::env(FLOW_DIR)/$::env(LEVEL)_macros.tcl

source $::env(FLOW_DIR)/$::env(LEVEL)_pins.tcl

report_design_area
write_db $::env(LEVEL_DIR)/2_floorplan.odb
