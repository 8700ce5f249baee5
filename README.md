# Petoskey-BRR, release 1.0

Petoskey-BRR is the blind-range resampler of a staggered-SAR digital beamforming
receiver, in IHP SG13G2 at 105 MHz. Four beam partitions (`brr_beam`) each place one
elevation beam's complex samples in range cells, keep the last eight pulses in four
two-port 1024x32 SRAMs, and interpolate each cell across three pulses with a
coefficient set chosen by which pulse was blinded by a transmit gap. The top
(`brr_top`) schedules the lines, merges the four beam segments into one 2,048-cell
line, and sends it out through a FIFO, with AXI4-Lite registers on a divided clock.

Release 1.0 is commit 811fd74. The figures in this README come from that commit, built
from a clean checkout with an empty build folder (record *Release 1.0*), except where a
row of the table names an earlier record:

- `make -k signoff` rebuilt both levels from synthesis to GDS and ran both whole
  sign-off runs and the project's own checks, with no failure, in 3 h 16 min (11,745 s).
- `make handoff` then wrote and checked the hand-off views, 65 of 65 items, in
  420 s (7.0 min).
- `signoff run --release` gave SIGNOFF PASS at both levels: the partition with 30
  checks in 19.0 min, the top with 31 checks in 61.5 min.
- CI passed 38 of 38 steps from a fresh clone of the commit in 1,612 s.

The clean build repeated the layouts of the record *Memory pins in the antenna check*
exactly: the netlists, DEF files and timing views are the same files, and the GDS files
and SPEF files differ only in their dates. Later commits change only documents and run
records.

![routed partition](runs/beam_layout.png)

The routed partition (GDS, ``make beam-layout-image``): the four buffer macros face the
central band, where the read and write registers line their pin edges and the
interpolator sits in the centre, under the Metal5 and TopMetal1 grid.

Both levels run the kit's DRC main rules without its extra rule sets, and the stricter
antenna deck of `signoff help closing` finds no marker in either GDS (run by hand on the
same layouts, record *Memory pins in the antenna check*). The top is routed with
scripted clock trunks, its clock balance chains are set on the routed and extracted top,
and it is repaired by scripted ECO sessions on its routed database and streamed to GDS.

![routed top](runs/top_layout.png)

The routed top (GDS, ``make top-layout-image``): the four partitions in a row along the
south edge, the scheduler, merge and output FIFO in the strip above them, and the top's
memories near the north edge, under the TopMetal2 grid.

## Targets and results

Figures come from the runs named in the last column, all on release commit 811fd74 built
from a clean checkout (record *Release 1.0*), unless the row names an earlier record; the
run records are in `runs/`. The whole sign-off runs and the own checks are those of
`make -k signoff`, the hand-off that of `make handoff`, and the release runs those of
`signoff run --release`. The layouts are the same as those of the record *Memory pins in
the antenna check*, whose runs gave the same figures.

| Target | Limit | Result | Run |
|---|---|---|---|
| line time, output always ready | at most 2,300 core cycles | 2,185 | bench run `workload` |
| random-phase clk_smp stops | 20 in one run, nothing lost | about 30, no word wrong | bench run `smp_stops` |
| read-to-FIFO latency | at most 14 core cycles | 12 for every cell, 194,483 cells in the 11 bench runs (RTL) | `scripts/check_latency.sh`; record *Read-to-FIFO latency* for the method |
| partition cells by unit, synthesis | plan 15,340 (first plan 16,000) | 15,328: interpolator 12,251, read side 1,674, write side 834, macro-side registers 317, input 38, crossing clear 18, shared 196 | record *Cell counts by unit* |
| top cells by unit, synthesis | plan 20,075 (first plan 13,000) | 20,069 at commit 829c60a: merge 12,722, scheduler 5,097, registers 826, FIFO 564, four port sets 561, clkrst 25, shared 274; 20,168 with the gated clk_cfg | record *Cell counts by unit*, sign-off `size` |
| whole design cells | plan 81,435 (first plan 77,000) | 81,381 at synthesis; 108,558 routed on the layout of that record, filler aside | record *Cell counts by unit* |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, DRC main rules without the extra sets; release run the same | `beam-signoff` (12.4 min, 8 jobs), `signoff run --release` |
| partition setup, slow corner | WNS >= 0 | +0.461 ns, routed, sign-off | `beam-signoff` |
| partition hold | >= 0 at every corner | +0.008 ns (fast, `B_ADDR[8]` of `u_buf3.u_ram`), routed, sign-off | `beam-signoff` |
| partition insertion delay and skew, slow | 5.1 ns, 0.7 ns (across partitions) | clk_core 1.40 to 1.74 ns (0.33), clk_smp 1.38 to 1.56 ns (0.18), one partition, flow extraction | `beam-eco` |
| partition utilization | 54% | 53.1% routed, filler left out | `scripts/check_channels.tcl` |
| channels between partitions | at most 30 um | 30.0 um | `scripts/check_channels.tcl` |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks, DRC main rules without the extra sets; release run the same | `top-signoff` (61.5 min, 8 jobs), `signoff run --release` |
| release run, both levels | SIGNOFF PASS | SIGNOFF PASS at both levels (partition 30 checks, 19.0 min, 4 jobs; top 31 checks, 61.5 min, 6 jobs); figures equal the whole runs' | `signoff run --release`, record *Release 1.0* |
| top setup, sign-off | WNS >= 0 | +1.455 ns (func, slow, `beam2_data[23]` into `u_beam2`) | `top-signoff`, release run |
| top hold, sign-off | >= 0 at every corner and mode | +0.062 ns (fast, shift, `s_axi_wdata[29]` into `u_regs.w_data[29]_reg`; func +0.063 ns, `mem_rdata[31]_reg` into `s_axi_rdata[31]_reg`); output hold +0.164 ns (fast, `out_data[16]`) | `top-signoff`, release run |
| top clocks, electrical, crossings, structure, LVS | pass | pass | `top-signoff`, release run |
| gate-level simulation | every bench run on both netlists | both levels pass | `beam-signoff`, `top-signoff`, release runs |
| antenna | no net over the rule | none at either level; the stricter deck of `signoff help closing` finds no marker in either GDS | `beam-signoff`, `top-signoff`; record *Memory pins in the antenna check* |
| DRC, kit's main rules | no marker | none at either level | `beam-signoff`, `top-signoff`, release runs |
| global-route overflow | 0 | 0 at both levels | `beam-grt`, `top-grt` |
| mutants caught, top | 26 of 30, 14 of 20 control | 29, 17 | `top-signoff`, release run |
| mutants caught, partition | 26 of 30, 14 of 20 control | 29, 16 | `beam-signoff`, release run |
| coverage, lines and branches | 90% | top 99.1%, 96.4%; partition 100%, 98.3% | signoff `coverage` in the whole and release runs and in CI |
| insertion delay and skew across partitions, slow | 5.1 ns, 0.7 ns | clk_core 3.066 to 3.519 ns (0.453), clk_smp 2.823 to 3.054 ns (0.231), flat, sign-off's slow extraction | `scripts/clock_skew.tcl` |
| static IR drop | 2.0% partition, 1.0% top | 0.057% partition, 0.135% top (VDD; the top with the partitions' power from their own run) | `beam-signoff`, `top-signoff` |
| static IR drop across the levels | 3% per rail | 0.135% (VDD, top cells); 0.072% VDD and 0.063% VSS inside the partitions | `scripts/ir_levels.py`, record *Static IR drop across the levels* |
| hand-off views agree | ports and worst slacks within 1% | 65 of 65 items; slacks of both levels, both modes, three corners, one SDC for each mode and corner | `make handoff` (7.0 min); record *Hand-off views and their check* for the method |
| scan shift through every chain | every chain | top 10 of 10 chains and partition 2 of 2, routed | `scripts/check_scan_shift.sh` |
| flat timing across the hierarchy | slack >= 0, both modes and corners | passes: setup +1.015 ns (slow, both modes), hold +0.215 ns (func, slow), +0.098 ns (shift, slow), +0.063 ns (fast, both modes) | `scripts/flat_timing.tcl`, sign-off's corner extractions of the whole runs |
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

`signoff/pending` is empty: both levels pass their whole runs and their release runs
with nothing open.

Closed in release 1.0: both levels' layouts and sign-off, the project's own checks, the
hand-off views with their check, and the integration notes.

Open beyond the sign-off checks:

- Survivors of both levels' mutant draws with no port-visible test: see the record
  *Testbench, coverage and mutant runs*.
- The kit's density rules are not run at either level, and its extra DRC rule sets are
  left out as a release run of over 10,000 cells leaves them out. The GDS carries no
  metal or active fill, which is left to the chip.

## Known weaknesses

Found by probes, reviews of the RTL or reasoning, and not yet settled:

- The released layouts are known to repeat only at 8 threads, the default. A build at
  another thread count may place and route differently, and no such layout has been
  through sign-off; the partition's hold margin at fast (+0.008 ns) leaves little room for it.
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
  `make` or CI; it was not run again on the release build, whose GDS files equal those
  that it read except for their dates.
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

