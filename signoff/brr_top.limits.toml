# Petoskey-BRR top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 26000                      # twice the top's own estimate of 13,000

[limits]
ir_drop_pct = 1.0                  # the top's share of 3% per rail; the partition holds 2%

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 9.523                  # 105 MHz
uncertainty_ns = [0.05, 0.286]     # 50 ps hold, 3% of the period setup

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 19.047                 # 52.5 MHz, clk_core divided by two
uncertainty_ns = [0.05, 0.572]

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 12.5                   # 80 MHz
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "clk_fmt"
modes = ["func"]
period_ns = 10.0                   # 100 MHz
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["func"]
uncertainty_ns = [0.05, 0.286]

# scan shift mode
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0                   # 20 MHz
uncertainty_ns = [0.05, 1.5]

[[timing.port]]
name = "beam*"
modes = ["func"]
input_ns = [0.0, 8.1]              # of the 12.5 ns clk_smp period
output_ns = [0.0, 8.1]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.6]
output_ns = [0.0, 7.6]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_line_cycles"       # FIGURE line_cycles from the workload run
max = 2300

# outline at RTL freeze: four partitions in a row with 30 um channels, about 2.2:1, 5,970 x 2,714 um
[[goal]]
figure = "die_area_um2"
max = 16202580

# clock-power recovery (release 1.2), from release 1.1's whole run on the workload at the
# typical corner: 81.15 mW for the whole block (each partition at its own run's power),
# 10.53 mW in the top's own clock network
[[goal]]
figure = "power_mw"
max = 64.0                         # about a fifth below 81.15 mW

[[goal]]
figure = "clock_power_mw"
max = 9.0                          # about 15% below 10.53 mW
