# Petoskey-BRR

Petoskey-BRR is the blind-range resampler of a staggered-SAR digital beamforming
receiver, in IHP SG13G2 at 105 MHz. Four beam partitions (`brr_beam`) each place one
elevation beam's complex samples in range cells, keep the last eight pulses in four
two-port 1024x32 SRAMs, and interpolate each cell across three pulses with a
coefficient set chosen by which pulse was blinded by a transmit gap. The top
(`brr_top`) schedules the lines, merges the four beam segments into one 2,048-cell
line, and sends it out through a FIFO, with AXI4-Lite registers on a divided clock.

![placed partition](runs/beam_place.png)

The placed partition: the four buffer macros face the central band, where the read
and write registers line their pin edges and the interpolator sits in the centre
(run record *Partition placement and global route, TAPS = 3*).

The design is **not signed off**. The partition is routed to GDS and has had a whole
`signoff run`, with electrical (four slew pins), gatesim (since fixed in the bench,
not yet re-run) and DRC (incomplete) open. The top reaches placement and a
global-route judgement; its clock trunks, routing and sign-off are the next work.

## Targets and results

Figures come from the runs named: the placed partition on commit 426199f, the routed
partition and the top's third run on the flow of commit 3b9a397, and the bench,
coverage and mutants in CI on commit 3b9a397. The run records are in `runs/`.
Top-level timing rests on views of the placed, unrouted partition with ideal clocks,
so it is an estimate.

| Target | Limit | Result | Run |
|---|---|---|---|
| line time, output always ready | at most 2,300 core cycles | 2,185 | bench run `workload` |
| random-phase clk_smp stops | 20 in one run, nothing lost | about 30, no word wrong | bench run `smp_stops` |
| partition cells (first synthesis) | estimate 16,000 | 15,332 (TAPS = 3; 19,005 at TAPS = 4) | `beam-place` |
| top cells, partitions as blocks | estimate 13,000 | 20,161 | `top-place`, run 3 |
| partition clk_core setup, slow corner | WNS >= 0 (>= -0.48 ns at placement) | +0.604 ns at global route; +0.476 ns routed, sign-off | `beam-place`, `beam-route` |
| partition clk_smp setup, slow corner | WNS >= 0 | +0.705 ns at global route | `beam-place` |
| top setup, slow corner (estimate) | WNS >= 0 | clk_core +0.914, clk_smp +3.114, clk_fmt +2.949, clk_cfg +3.882 ns at global route | `top-place`, run 3 |
| partition hold | >= 0 at every corner | +0.050 ns (fast), routed, sign-off | `beam-route` |
| partition insertion delay and skew, slow | 5.1 ns, 0.7 ns (across partitions) | clk_core 1.42 to 1.78 ns (0.36), clk_smp 1.40 to 1.57 ns (0.17), one partition | `beam-route` |
| partition utilization | 54% | 51.3% | `beam-place` |
| global-route overflow | 0 | 0 at both levels | `beam-place`, `top-place` |
| mutants caught, top | 26 of 30, 14 of 20 control | 28, 17 | record *Testbench, coverage and mutant runs* |
| mutants caught, partition | 26 of 30, 14 of 20 control | 28, 15 | record *Testbench, coverage and mutant runs* |
| coverage, lines and branches | 90% | 99.1%, 96.2% | signoff `coverage` on the top |
| insertion delay and skew across partitions | 5.1 ns, 0.7 ns | not measured (no top clock tree) | |
| static IR drop | 2.0% partition, 1.0% top | partition 0.06%; top not run | `beam-route` |
| reset release per domain | 3 own cycles | 2 to 3 edges, 300 deassertions per reset | `scripts/check_reset_release.sh` |
| no unknown control output after reset | none | none, idle and under register traffic | `scripts/check_fourstate.sh` |

The partition outline (1,460 x 1,780 um) and the top outline (5,970 x 2,714 um) are
still the plan's first cut; they are set again from the measured cell area at RTL
freeze.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/brr_tb.sv` | self-checking top-level testbench, 11 runs |
| `model/` | bit-exact reference model, the case generator and its pytest checks |
| `tests/cases/` | generated test inputs and expected lines |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | yosys and OpenROAD Tcl, one script per stage |
| `designs/`, `signoff/` | sign-off configurations, the specification's limits, open items |
| `scripts/` | the project's own floorplan and flow checks, and the CI sequence |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run records and pictures |

## Building and testing

Tools: yosys (with read_slang), OpenROAD, Verilator, KLayout, Python 3 with pytest, and
`signoff`, the installed sign-off command, which the project needs for every check it
makes. The kit is IHP SG13G2 with its SRAMs (`$PDK_ROOT`, `$FLOW_HOME`).

The test command is `bash .ci/run`. It runs `scripts/ci.sh`: the model's checks, the
lock, design, bench and mutant checks of both levels, the partition's flow through
placement, the project's floorplan and flow checks with a bad input each, and
`signoff run --early` on both levels. It ends with a line `N passed, N failed`.

Flow stages: `make beam-synth beam-floorplan beam-pdn beam-place beam-route-estimate`,
then `beam-cts beam-grt beam-route beam-gds beam-signoff`, `make beam-abstract`, and the
`top-*` targets through `top-route-estimate`. A stage is redone when the content
of its inputs changes. `THREADS` sets the thread count (default 4).

## Open items

Every check that `signoff` has not passed stands in `signoff/pending` with its figure
or reason. The main ones:

- No clock trunks or tree at the top, no routing or GDS of the top, no abstracts of
  the routed partition and no whole `signoff run` of the top yet, and none of the
  project's own scripts for flat timing, insertion delay and skew across partitions,
  the channels between partitions and the scan shift simulation.
- The routed partition misses the slow-corner slew limit on four pins (2.763 ns
  against 2.507); the fix is in the flow but not yet routed.
- The top's cell count is 55% over its estimate, most of it the merge's eight 16x16
  weight products, which four possibly overlapping beams need.
- The partitions' chain outputs are timed at the top in shift mode only; the reason
  is that the interface defines `scan_out` only while shifting, and no simulation
  shows it yet (the scan shift simulation is still to be written).
- Survivors of the top's mutant draw with no port-visible test: see the record
  *Testbench, coverage and mutant runs*.

## Known weaknesses

Found by probes, reviews of the RTL or reasoning, and not yet settled:

- In RTL and zero-delay simulation the clk_cfg flops see the new value of a clk_core
  register at a shared edge, because clk_cfg comes from a clk_core flop; balanced
  hardware captures the old one. The register handshakes are built to work either
  way, but the bench only exercises the simulator's order.
- A restart that arrives while an earlier clear is in flight opens the sample side
  briefly between the two clears. A sof in that gap would raise `beam_ovf` without a
  DROP_COUNT count (read from the RTL, not simulated).
- Events may run at most seven ahead of the next line; beyond that the stagger table
  is overwritten (only with RUN = 0 or with no partition joined).
- The first stage of the descriptor arithmetic is about 24 cells deep (ripple adders),
  with 5.7 ns of slack before wires.
- The four-state check simulates a yosys-elaborated copy of the RTL, because Icarus
  crashes on two casts in the RTL.
- `sch_enable` is the one partition input not registered at the partition edge,
  since the partition's clk_core is gated while it is disabled.
- The cases for TAPS = 4 are generated and kept, but the design is built with
  TAPS = 3, so they are not run by the bench.

