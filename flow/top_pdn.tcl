# rails on Metal1, upright Metal4 straps through the strip, and TopMetal2 across the whole
# top as its supply pins; the Metal4 straps stop at the partitions, whose outline they can't enter
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.6 -spacing 2.4 -pitch 80.0 -offset 20.0
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -spacing 5.0 -pitch 60.0 -offset 10.0
# the pattern's last pair ends 40 um below the core's north edge, so the band above the top
# memories gets a pair of its own, half a pitch on; without it the channel repair fills the
# band with short straps at offsets of their own, two of which came under TM2.b
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -spacing 5.0 -pitch 60.0 -offset 2680.0 \
  -number_of_straps 1
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 TopMetal2}

# partitions: their TopMetal1 supply pins meet the TopMetal2 straps
define_pdn_grid -name partition -macro -cells brr_beam -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# memories: Metal5 across their upright Metal4 supply pins, TopMetal1 up to TopMetal2
define_pdn_grid -name sram -macro -cells $::env(MACROS) -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.0 -offset 6.0
add_pdn_stripe -grid sram -layer TopMetal1 -width 3.2 -spacing 4.0 -pitch 60.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}
