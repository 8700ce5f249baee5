# Constraints of the top's ECO sessions: the functional constraints, with the clk_cfg clock
# mux held on its divided input.
#
# The flow leaves test_mode free, so that shift paths get hold repair. On the select of
# u_clkrst.u_cfg_mux that lets clk_core through to every clk_cfg register as well, and
# repair then works on paths that launch on clk_cfg and capture on the clk_core copy at the
# same register, or the reverse. No mode has them: with test_mode low the mux passes the
# divider's clock, and with test_mode high it passes clk_core alone. On the routed top they
# read 0.574 ns of setup and 0.419 ns of hold at the slow corner, and the setup repair
# crashed on them. Sign-off holds test_mode in every mode, so it reads neither.
read_sdc constraints/brr_top_func.sdc
set_case_analysis 0 [get_pins u_clkrst.u_cfg_mux/S]
