# Petoskey-BRR beam partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                      # twice the partition's estimate of 16,000

[limits]
ir_drop_pct = 2.0                  # the partition's share of 3% per rail; the top holds 1%

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 9.523                  # 105 MHz
uncertainty_ns = [0.05, 0.286]     # 50 ps hold, 3% of the period setup

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 12.5                   # 80 MHz
uncertainty_ns = [0.05, 0.375]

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

# outline at RTL freeze: 54% utilization (cells and macros over core) gives 1,460 x 1,780 um
[[goal]]
figure = "die_area_um2"
max = 2598800

# clock-power recovery (release 1.2), from release 1.1's whole run on the workload at the
# typical corner: 14.74 mW in all, 8.32 mW in the clock network
[[goal]]
figure = "power_mw"
max = 11.0                         # a quarter below 14.74 mW

[[goal]]
figure = "clock_power_mw"
max = 5.8                          # 30% below 8.32 mW
