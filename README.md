# Petoskey-BRR

Petoskey-BRR is the blind-range resampler of a staggered-SAR digital beamforming
receiver, in IHP SG13G2 at 105 MHz. Four beam partitions (`brr_beam`) each place one
elevation beam's complex samples in range cells, keep the last eight pulses in four
two-port 1024x32 SRAMs, and interpolate each cell across three pulses with a
coefficient set chosen by which pulse was blinded by a transmit gap. The top
(`brr_top`) schedules the lines, merges the four beam segments into one 2,048-cell
line, and sends it out through a FIFO, with AXI4-Lite registers on a divided clock.

![routed partition](runs/beam_layout.png)

The routed partition (GDS, ``make beam-layout-image``): the four buffer macros face the
central band, where the read and write registers line their pin edges and the
interpolator sits in the centre, under the Metal5 and TopMetal1 grid.

Both levels pass a whole `signoff run` (SIGNOFF PASS, `signoff` 1.6d, 29 checks for the
partition and 30 for the top), on layouts whose routing counts each memory input pin's
own metal in the antenna repair (record *Memory pins in the antenna check*); both runs
renewed their recorded figures. Both levels run the kit's DRC main rules without its
extra rule sets, and the stricter antenna deck of `signoff help closing` finds no marker
in either GDS. The top is routed with scripted clock trunks, its clock balance chains
are set on the routed and extracted top, and it is repaired by scripted ECO sessions on
its routed database and streamed to GDS. Release 1.0, from a clean checkout, is not yet
built (see Open items); the release runs of record *Release runs* were on the earlier
layout.

![routed top](runs/top_layout.png)

The routed top (GDS, ``make top-layout-image``): the four partitions in a row along the
south edge, the scheduler, merge and output FIFO in the strip above them, and the top's
memories near the north edge, under the TopMetal2 grid.

## Targets and results

Figures come from the runs named in the last column; the run records are in `runs/`.
Both levels' layouts, their whole sign-off runs, the own checks and the hand-off come
from the flow of commit 01c03ec (record *Memory pins in the antenna check*): the
partition from its global route on, and the top from its floorplan on, with the
partition's new views. CI passed 38 of 38 steps from a fresh clone of commit 2b85988 in
1,524 s (three jobs, beside the top's build); later commits change documents and
records.

| Target | Limit | Result | Run |
|---|---|---|---|
| line time, output always ready | at most 2,300 core cycles | 2,185 | bench run `workload` |
| random-phase clk_smp stops | 20 in one run, nothing lost | about 30, no word wrong | bench run `smp_stops` |
| read-to-FIFO latency | at most 14 core cycles | 12 for every cell, 189,427 cells in the 11 bench runs (RTL) | `scripts/check_latency.sh`, record *Read-to-FIFO latency* |
| partition cells by unit, synthesis | plan 15,340 (first plan 16,000) | 15,328: interpolator 12,251, read side 1,674, write side 834, macro-side registers 317, input 38, crossing clear 18, shared 196 | record *Cell counts by unit* |
| top cells by unit, synthesis | plan 20,075 (first plan 13,000) | 20,069 at commit 829c60a: merge 12,722, scheduler 5,097, registers 826, FIFO 564, four port sets 561, clkrst 25, shared 274; 20,168 with the gated clk_cfg | record *Cell counts by unit*, sign-off `size` |
| whole design cells | plan 81,435 (first plan 77,000) | 81,381 at synthesis; 108,558 routed on the layout of that record, filler aside | record *Cell counts by unit* |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, DRC main rules without the extra sets; figures recorded by the run (`--record`) | `beam-signoff`, record *Memory pins in the antenna check* |
| partition setup, slow corner | WNS >= 0 | +0.461 ns, routed, sign-off | `beam-signoff` |
| partition hold | >= 0 at every corner | +0.008 ns (fast, `B_ADDR[8]` of `u_buf3.u_ram`), routed, sign-off | `beam-signoff` |
| partition insertion delay and skew, slow | 5.1 ns, 0.7 ns (across partitions) | clk_core 1.40 to 1.74 ns (0.33), clk_smp 1.38 to 1.56 ns (0.18), one partition, flow extraction | `beam-eco` |
| partition utilization | 54% | 53.1% routed, filler left out | `scripts/check_channels.tcl` |
| channels between partitions | at most 30 um | 30.0 um | `scripts/check_channels.tcl` |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, DRC main rules without the extra sets; figures recorded by the run (`--record`) | `top-signoff`, record *Memory pins in the antenna check* |
| release run, both levels | SIGNOFF PASS | SIGNOFF PASS at both levels on the earlier layout, at commit f126e89 (partition 30 checks, 25.0 min; top 31 checks, 84.1 min); not run on this layout, nor from a clean checkout | `signoff run --release`, record *Release runs* |
| top setup, sign-off | WNS >= 0 | +1.455 ns (func, slow, `beam2_data[23]` into `u_beam2`) | same run |
| top hold, sign-off | >= 0 at every corner and mode | +0.062 ns (fast, shift, `s_axi_wdata[29]` into `u_regs.w_data[29]_reg`; func +0.063 ns, `mem_rdata[31]_reg` into `s_axi_rdata[31]_reg`); output hold +0.164 ns (fast, `out_data[16]`) | same run |
| top clocks, electrical, crossings, structure, LVS | pass | pass | same run |
| gate-level simulation | every bench run on both netlists | both levels pass | `beam-signoff`, same run |
| antenna | no net over the rule | none at either level; the stricter deck of `signoff help closing` finds no marker in either GDS | `beam-signoff`, same run; record *Memory pins in the antenna check* |
| DRC, kit's main rules | no marker | none at either level | `beam-signoff`, same run |
| global-route overflow | 0 | 0 at both levels | `beam-grt`, `top-grt` |
| mutants caught, top | 26 of 30, 14 of 20 control | 29, 17 | `top-signoff`, same run |
| mutants caught, partition | 26 of 30, 14 of 20 control | 29, 16 | `beam-signoff` |
| coverage, lines and branches | 90% | 99.1%, 96.2% | signoff `coverage`, in CI |
| insertion delay and skew across partitions, slow | 5.1 ns, 0.7 ns | clk_core 3.066 to 3.519 ns (0.453), clk_smp 2.823 to 3.054 ns (0.231), flat, sign-off's slow extraction | `scripts/clock_skew.tcl` |
| static IR drop | 2.0% partition, 1.0% top | 0.057% partition, 0.135% top (VDD; the top with the partitions' power from their own run) | `beam-signoff`, `top-signoff` |
| static IR drop across the levels | 3% per rail | 0.135% (VDD, top cells); 0.072% VDD and 0.063% VSS inside the partitions | `scripts/ir_levels.py`, record *Static IR drop across the levels* |
| hand-off views agree | ports and worst slacks within 1% | 65 of 65 items; slacks of both levels, both modes, three corners, one SDC for each mode and corner | `make handoff`, records *Hand-off views and their check* and *Memory pins in the antenna check* |
| scan shift through every chain | every chain | top 10 of 10 chains and partition 2 of 2, routed | `scripts/check_scan_shift.sh` |
| flat timing across the hierarchy | slack >= 0, both modes and corners | passes: setup +1.015 ns (slow, both modes), hold +0.215 ns (func, slow), +0.098 ns (shift, slow), +0.063 ns (fast, both modes) | `scripts/flat_timing.tcl`, sign-off's corner extractions of the same run |
| reset release per domain | 3 own cycles | 2 to 3 edges, 300 deassertions per reset (RTL) | `scripts/check_reset_release.sh` |
| no unknown control output after reset | none | none, idle and under register traffic | `scripts/check_fourstate.sh` |

The RTL is frozen. The partition outline (1,460 x 1,780 um) and the top outline
(5,970 x 2,714 um, 2.2:1) stand, since the routed partition measures 53.1% against 54%
(specification, section Sizing). After the freeze an RTL change needs a reason from a
report, a review or a failing test. One has followed, in the register block's read data,
for a failing gate-level simulation (record *Top rebuilt with the register-block change*).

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
| `scripts/` | the project's own checks (floorplan, flow, scan shift, flat timing, clock skew, channels, four-state, reset release, read-to-FIFO latency, hand-off views), their bad inputs and the CI sequence |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run records and pictures |

## Building and testing

Tools: yosys (with read_slang), OpenROAD, Verilator, KLayout, Python 3 with pytest, and
`signoff`, the installed sign-off command, which the project needs for every check it
makes. The kit is IHP SG13G2 with its SRAMs (`$PDK_ROOT`, `$FLOW_HOME`).

The test command is `bash .ci/run`. It runs `scripts/ci.sh`: the model's checks, the
read-to-FIFO latency check with its bad input, the lock, design, bench, coverage and
mutant checks of both levels, the partition's flow
through placement, the project's floorplan, flow and scan shift checks with a bad input
each, and `signoff run --early` on both levels. It ends with a line `N passed, N failed`.

Flow stages: `make beam-synth beam-floorplan beam-pdn beam-place beam-route-estimate`,
then `beam-cts beam-grt beam-route beam-eco beam-gds beam-signoff` and `beam-abstract`,
and the same `top-*` targets through `top-eco top-gds top-signoff`. `make -k signoff`
runs `signoff` on both levels and the project's own checks (scan shift, flat timing and
insertion delay and skew across partitions on each corner's sign-off extraction,
channels and utilization, static IR drop across the levels, read-to-FIFO latency, their
bad-input runs, four-state and reset release). `make handoff`, after it, writes the
hand-off views to `build/handoff` with a manifest and checks them against each other and
against sign-off's slacks; `make handoff-bad` shows that check failing on two bad
inputs. The whole sign-off runs go to `build/signoff/NAME`,
where the top's `levels` check and the IR-drop script read the partition's. The SDCs set
no slew limit on clock paths, so no clock-slew script of the project's own is needed.
A stage is redone when the content of its inputs changes. `THREADS` sets the thread
count (default 8, the count at which the recorded layouts were built); runs repeat
exactly only at the same count.

## Open items

`signoff/pending` is empty: both levels pass their whole runs with nothing open.

Open beyond the sign-off checks:

- Release 1.0 is not built. `make -k signoff` and `make handoff` from a clean checkout
  with an empty build folder, and `signoff run --release` of both levels on that commit,
  have not been run on this layout. The release runs of record *Release runs* passed on
  the earlier layout, before the antenna change.
- Survivors of both levels' mutant draws with no port-visible test: see the record
  *Testbench, coverage and mutant runs*.
- The kit's density rules are not run at either level, and its extra DRC rule sets are
  left out as a release run of over 10,000 cells leaves them out. The GDS carries no
  metal or active fill, which is left to the chip.

## Known weaknesses

Found by probes, reviews of the RTL or reasoning, and not yet settled:

- clk_cfg and clk_core share edges in the hardware order only in zero-delay and
  back-annotated simulation. With unit or default cell delays the two clock paths, of
  different cell counts, order them arbitrarily.
- `cfg_phase` clears asynchronously when the cfg reset asserts, so the AXI master must
  not use it while it asserts `rst_cfg_n` (interface specification and integration
  notes).
- The top's repair adds shift mode's minimum port delays, read from the shift
  constraints, to the functional constraints for one hold pass. Shift mode's removal
  checks from the reset pins stay under the functional constraints' hold false path
  there; the delay cells ahead of the reset synchronizers cover them, and sign-off
  times them in shift mode.
- The top's sign-off times the beam inputs from the mean arrival of the top's own two
  clk_smp flops. Set on the routed top, they arrive at 2.851 ns at slow, inside the
  partitions' 2.823 to 3.054 ns (flat), where they stood 1.0 ns later before (record *Beam
  inputs, hierarchical against flat*). The partition's views are written at zero input
  transition and without the derates, about 70 ps optimistic at the beam inputs. Flat
  timing covers both.
- The top's own clk_core tree spreads 1.04 ns at slow in sign-off (3.116 to 4.156 ns over
  2,928 registers, mean 3.386 ns); flat, the divider's registers at the split start at
  2.732 ns. The specification limits skew across partitions only; setup and hold pass
  flat and in sign-off.
- The balance session measures on the flow's nominal extraction at slow (target 3.239 ns
  for clk_core, reached at 3.283 ns). Sign-off's slow extraction then reads the top's
  clk_core registers at a mean of 3.386 ns, and flat timing the partitions' registers at
  3.066 to 3.519 ns.
- Sign-off's corner extractions, which flat timing and the hand-off read, scale the
  nominal extraction's capacitance by 1.12 (slow) and 0.88 (fast) and leave resistance
  as it is. The flat check ties each file to its layout by design name, net count and
  date only.
- The top's timing views in the hand-off are written from the flow's nominal
  extraction, and its LEF obstructs every layer, so the chip routes nothing over it.
- The unit-by-unit cell counts in the specification come from a one-off attribution
  of the flat netlists (record *Cell counts by unit*) whose script is not kept.
- The flow counts a memory input pin's own metal in its antenna repair by lowering the
  pin's gate area in the database (`flow/macro_antenna.tcl`); the memories' cut-layer
  figures are carried over but not counted. The stricter antenna deck that shows such
  gates is run by hand on the GDS (record *Memory pins in the antenna check*), not by
  `make` or CI.
- The partition's worst hold at fast in sign-off is +0.008 ns, at a memory address
  input (`B_ADDR[8]` of `u_buf3.u_ram`), against the ECO's margin of 0.06 ns on the
  flow's extraction.
- The antenna repair at the top puts a diode beside every gate input of a net over the
  ratio, not only the one that the report names, so some diodes are not needed.
- The partition's configuration lists the register block among its bench's files, so
  a change there makes the partition's whole run stale for the top's `levels` check
  although the partition's layout is unchanged; its whole run was repeated.
- `flow/eco.tcl` keeps a cell that its repair resizes locked through legalisation, so a
  larger cell could overlap its neighbours. Neither level's ECO resized a cell;
  `flow/top_repair.tcl` unlocks resized cells.
- `flow/top_repair.tcl` repeats the locking, changed-net and re-routing steps of
  `flow/eco.tcl`; sharing them would change the partition's ECO script and so redo the
  partition's routing. The duplicates tool also lists repeated port lists in the RTL and
  benches, and small blocks among the own scripts.
- `scripts/flat_timing.tcl` leaves out a partition exception for an instance that has no
  register on the exception's clock, and says so in its log; the clock checks then fail
  that instance.
- A restart or core reset that reaches a partition while an earlier clear ends opens
  its sample side for up to three clk_core and two clk_smp cycles between the two
  clears. A sof there is dropped with one `beam_ovf` pulse and not counted in
  DROP_COUNT, as the specification now says; the bench places those sofs by fixed
  clk_smp edge counts, which a change of the handshake's synchronizer depth would move.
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
- At the top, functional-mode setup from `scan_in` and to `scan_out` is a false path.
  The reason is structural (with `scan_en` held low every scan flop takes its
  functional input) and the interface's definition of `scan_out`; the partitions'
  views keep their shift arcs, which the top would otherwise time at 105 MHz.
- With both corners loaded in one OpenROAD session, the latency of the generated clock
  `clk_cfg` mixes the corners. The top's flow therefore repairs in sessions of one
  corner, and the flow's final report, which loads both, misreads clk_cfg paths.
- OpenSTA's `read_spef -path` keeps only the driver's side of a net that crosses a
  partition edge, so `scripts/flat_timing.tcl` joins each partition's port nets onto
  the top's nets before reading them; nets that run straight through a partition
  would fail its boundary check.
- The reset-release and four-state checks run on the RTL, not on the routed netlists.
- The top's static analysis draws each partition's whole current on one line across its
  TopMetal1 pins, through its centre. `scripts/ir_levels.py` adds the top's drop there
  to the partition's own, an upper bound rather than a joint solution of both grids.

