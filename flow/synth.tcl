yosys -import

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set cell_lib $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}

# cells and macros as black boxes, slow corner
read_liberty -lib $cell_lib
foreach macro $::env(MACROS) {
  read_liberty -lib $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
}

# hardened blocks stay black boxes, with the ports of their RTL
set blocks {}
foreach block $::env(BLOCKS) {
  lappend blocks --blackboxed-module $block
}
read_slang --top $design {*}$blocks {*}$::env(RTL_FILES)
hierarchy -check -top $design
chformal -remove

# a hardened block is built once from its own defaults, and a netlist reader can't take a
# parameter on a black box, so any parameter on its instances is dropped here, with a line in the log
foreach block $::env(BLOCKS) {
  set text [tee -q -s result.string dump t:$block]
  foreach {line name value} [regexp -all -inline {parameter \\(\S+) (\S+)} $text] {
    log "dropping parameter $name = $value on the instances of hardened block $block"
    setparam -unset $name t:$block
  }
}

# registers that must stay one per instance: flat synthesis would merge copies with the same
# inputs (such as the retiming registers of the coefficient broadcast), leaving one register
# to drive every partition from one place
foreach pattern $::env(KEEP_REGISTERS) {
  setattr -set keep 1 w:$pattern %ci1 {t:$aldff} {t:$adff} {t:$dff} %u %u %i
}

# generic synthesis, flat
synth -top $design -flatten -booth -noabc -run :fine
synth -top $design -flatten -booth -noabc -run fine:check
delete t:\$print
opt -purge

# clock gates on the kit's scan gate, opened by the scan enable during shift; gates that the
# RTL instantiates already have their test enable
set rtl_gates [tee -q -s result.string select -list t:sg13g2_slgcp_1]
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
foreach gate [tee -q -s result.string select -list t:sg13g2_slgcp_1] {
  if {$gate ni $rtl_gates} {
    connect -port [lindex [split $gate /] 1] SCE $::env(SCAN_ENABLE)
  }
}

# flops named after their registers
splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt_clean -purge

dfflibmap -liberty $cell_lib {*}$dont_use
opt

abc -script $::env(FLOW_DIR)/abc_delay.script -liberty $cell_lib {*}$dont_use -D $::env(ABC_PERIOD_PS)
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# counts, with and without buffers
tee -o $out_dir/synth_check.txt check
tee -o $out_dir/synth_stat.txt stat -liberty $cell_lib
tee -a $out_dir/synth_stat.txt stat -liberty $cell_lib t:* t:sg13g2_buf_* t:sg13g2_tie* %d %d

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
