# Petoskey-BRR

Petoskey-BRR is the blind-range resampler of a staggered-SAR digital beamforming
receiver, in IHP SG13G2 at 105 MHz. Four beam partitions (`brr_beam`) under a top
(`brr_top`) each place one elevation beam's complex samples in range cells, keep the
last eight pulses in four two-port 1024x32 SRAMs, and interpolate each cell across three
pulses with a coefficient set chosen by which pulse was blinded by a transmit gap. The
top schedules the lines, merges the four beam segments into one 2,048-cell line, and
sends it out through a FIFO, with AXI4-Lite registers on a divided clock. The flow is
Yosys and OpenROAD Tcl, one script per stage, driven by make.

This is release 1.1, commit 00f851f. Every figure in the table below comes from that
commit, built from a clean checkout with an empty build folder (record *Release 1.1*).

![routed top by unit](runs/top_units_release11.png)

The routed top of release 1.1 (`make top-unit-image`, supply grid left out) has the four
partitions, each with its four buffer memories, in a row along the south edge. The
scheduler (blue), merge (orange) and output FIFO (purple) sit in the strip above them,
with the retiming registers at each partition's north pins (green), the register block
and clock and reset logic at the west end, and the top's three memories near the north
edge. The top is routed with scripted clock trunks, its clock balance chains are set on
the routed and extracted top, and it is repaired by scripted ECO sessions on its routed
database and streamed to GDS.

## Targets and results

Figures come from the runs named in the last column, in the build of release 1.1 from a
clean checkout, unless the row names a record. The whole sign-off runs are those of
`make beam-signoff` and `make top-signoff` within its `make -k signoff`, the own checks
those of the targets that `make signoff` runs, and the hand-off that of `make handoff`.
That build repeated the layouts of the record *Repairs on sign-off's extraction* file for
file, so that record's figures and those of the records written on the same layouts hold
for the release. The run records are in `runs/`.

| Target | Limit | Result | Run |
|---|---|---|---|
| line time, output always ready | at most 2,300 core cycles | 2,185 | bench run `workload` |
| random-phase clk_smp stops | 20 in one run, nothing lost | about 30, no word wrong | bench run `smp_stops` |
| read-to-FIFO latency | at most 14 core cycles | 12 for every cell, 194,483 cells in the 11 bench runs (RTL) | `scripts/check_latency.sh`; record *Read-to-FIFO latency* for the method |
| partition cells by unit, synthesis | plan 15,340 (first plan 16,000) | 15,328: interpolator 12,251, read side 1,685, write side 837, macro-side registers 308, input 38, crossing clear 18, shared 191 | `make unit-cells`, record *Cell counts by unit* |
| top cells by unit, synthesis | plan 20,075 (first plan 13,000) | 20,168: merge 12,806, scheduler 5,437, registers 792, FIFO 567, four port sets 528, clkrst 18, shared 20 | `make unit-cells`, record *Cell counts by unit*, sign-off `size` |
| whole design cells | plan 81,435 (first plan 77,000) | 81,480 at synthesis; 108,242 routed (partition 19,738, top 29,290), filler aside | `make unit-cells` |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, DRC main rules without the extra sets | `beam-signoff` (721 s, 8 jobs) |
| partition setup, slow corner | WNS >= 0 | +0.466 ns (`u_buf2.u_ram` read data into `read_data[64]_reg`, the memory's 7.84 ns read), routed, sign-off | `beam-signoff`, record *Worst paths* |
| partition hold | >= 0 at every corner | +0.077 ns (fast, `macro_read_address[3]_reg` into `B_ADDR[3]` of `u_buf3.u_ram`), above the ECO's 0.06 ns margin | `beam-signoff`; record *Repairs on sign-off's extraction* for the path |
| partition insertion delay and skew, slow | 5.1 ns, 0.7 ns (across partitions) | clk_core 1.439 to 1.801 ns (0.361, mean 1.621; memory clock pins 1.609 to 1.722), clk_smp 1.426 to 1.616 ns (0.191, mean 1.526), one partition from its clock pins, sign-off's slow extraction | `make partition-insertion` on the partition's whole run |
| partition utilization | 54% | 53.1% routed, filler left out | `scripts/check_channels.tcl` |
| channels between partitions | at most 30 um | 30.0 um | `scripts/check_channels.tcl` |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks, DRC main rules without the extra sets | `top-signoff` (4,096 s, 8 jobs) |
| release run, both levels | SIGNOFF PASS | SIGNOFF PASS: partition 30 checks, top 31 checks, `record` 17 of 17 items at both | `signoff run --release` (partition 1,115 s at 4 jobs, top 4,131 s at 6 jobs) |
| top setup, sign-off | WNS >= 0 | +1.214 ns (func, slow, `beam2_valid` into `u_beam2`) | `top-signoff` |
| top hold, sign-off | >= 0 at every corner and mode | +0.051 ns (func, slow, `u_merge.write_data[2]_reg` into `u_ofifo.u_ram`); +0.053 ns at fast | `top-signoff` |
| top clocks, electrical, crossings, structure, LVS | pass | pass | `top-signoff` |
| gate-level simulation | every bench run on both netlists | both levels pass | `beam-signoff`, `top-signoff` |
| antenna | no net over the rule | none at either level in sign-off; the stricter deck finds none in the partition and three nets within the 220 that may stand at the top (worst 203.4) | `beam-signoff`, `top-signoff`, `make check-antenna-strict` |
| DRC, kit's main rules | no marker | none at either level | `beam-signoff`, `top-signoff` |
| global-route overflow | 0 | 0 at both levels | `beam-grt`, `top-grt` |
| mutants caught, top | 26 of 30, 14 of 20 control | 29, 17 | `top-signoff` |
| mutants caught, partition | 26 of 30, 14 of 20 control | 29, 16 | `beam-signoff` |
| coverage, lines and branches | 90% | top 99.1%, 96.4%; partition 100%, 98.3% | signoff `coverage` in the whole runs and in CI |
| insertion delay and skew across partitions, slow | 5.1 ns, 0.7 ns | clk_core 3.163 to 3.568 ns (0.405), clk_smp 2.847 to 3.115 ns (0.268), flat, sign-off's slow extraction | `scripts/clock_skew.tcl` |
| static IR drop | 2.0% partition, 1.0% top | 0.057% partition, 0.135% top (VDD; the top with the partitions' power from their own run) | `beam-signoff`, `top-signoff` |
| static IR drop across the levels | 3% per rail | 0.135% (VDD, top cells); 0.072% VDD and 0.063% VSS inside the partitions | `scripts/ir_levels.py`, record *Static IR drop across the levels* |
| power, typical, workload | none | 81.15 mW: clock networks 43.82 (partitions 4 x 8.32, top 10.53), registers 28.42, combinational 5.36, memories 3.55 | `make power-split`, record *Power by kind* |
| hand-off views agree | ports, worst slacks within 1%, each view no better than its netlist | 317 of 317 items: ports, the worst slacks of both levels in both modes at three corners within 1%, and each view against its netlist at its own corner (inputs within 3.1 ps but the top's `scan_in` hold, 14 ps, and the partition's `rst_smp_n` removal, 10 ps, both from the driving cell and within 0.1 ps when driven by a transition; outputs' early arrival up to 16 ps late; 20 ps allowed); the top's 106 register-interface ports, on `clk_cfg`, have no arc in its views and are not compared | `make handoff` (1,161 s), `make handoff-transitions`; records *Hand-off views and their check*, *Timing views against their netlists* |
| scan shift through every chain | every chain | top 10 of 10 chains and partition 2 of 2, routed | `scripts/check_scan_shift.sh` |
| flat timing across the hierarchy | slack >= 0, both modes and corners | passes: setup +1.015 ns (slow, both modes), hold +0.051 ns (slow, both modes, `u_merge.write_data[2]_reg` into `u_ofifo.u_ram`) and +0.053 ns (fast, both modes) | `scripts/flat_timing.tcl`, sign-off's corner extractions of the whole runs |
| reset release per domain | 3 own cycles | 2 to 3 edges at the top, 300 deassertions per reset, on the RTL and the routed netlist; the partition's netlist alone 1 edge from its pins | `scripts/check_reset_release.sh`, record *Reset checks on the routed netlists* |
| no unknown control output after reset | none | none, idle and under register traffic, on the RTL and both routed netlists | `scripts/check_fourstate.sh`, record *Reset checks on the routed netlists* |

## Status

Release 1.1 passes both whole sign-off runs and both release runs (SIGNOFF PASS, 30 and
31 checks), every own check of `make -k signoff` and the hand-off check. `signoff/pending`
is empty: no item is open against sign-off, and no limit of the specification was found
to misstate the requirements.

Changed since release 1.0:

- The timing views of both levels are written one corner a session from that corner's
  sign-off extraction, with the derates in their check arcs and each input at the
  transition that the constraints' driving cell gives there. The hand-off check compares
  every view with its netlist at its own corner.
- Every repair round reads sign-off's extraction of the database it repairs. The
  partition's hold at fast is +0.077 ns against the ECO's 0.06 ns margin (release 1.0:
  +0.008 ns), and the top's clock balance reads 3.519 ns in sign-off against its 3.521 ns
  target.
- The ECO rounds share one script, which frees resized cells before legalisation, and
  the partition's ECO repairs antennas as well.
- The stricter antenna deck, reset release and four-state simulation of both routed
  netlists run in `make signoff`. Unit cell counts, the GDS comparison, the worst-path
  excerpts and the power split are make targets.
- Top setup is +1.214 ns (release 1.0: +1.455 ns) and top hold +0.051 ns (+0.062 ns),
  since the top was built again on the new views. Power is 81.15 mW (81.08 mW).
- This short README, with the known weaknesses in their own document.

The RTL is frozen. The partition outline (1,460 x 1,780 um) and the top outline
(5,970 x 2,714 um, 2.2:1) stand, since the routed partition measures 53.1% against 54%
(specification, section Sizing). After the freeze an RTL change needs a reason from a
report, a review or a failing test. One has followed, in the register block's read data,
for a failing gate-level simulation (record *Top rebuilt with the register-block change*).

Open beyond the sign-off checks:

- Survivors of both levels' mutant draws with no port-visible test: see the record
  *Testbench, coverage and mutant runs*.
- The kit's density rules are not run at either level, and its extra DRC rule sets are
  left out as a release run of over 10,000 cells leaves them out. The GDS carries no
  metal or active fill, which is left to the chip.
- Release 1.1's partition views are scalar arcs written at the transition of the
  constraints' driving cell, and at slow the top drives 142 of their 144 inputs more
  slowly. Hierarchical timing in the top reads up to 47 ps more slack than flat timing,
  which passes (record *Timing views against their netlists*). The views of the work
  toward release 1.2 are written at a bound that the top must keep (specification,
  *Partition input transitions*). On the rebuilt top, hierarchical setup at the
  partition's inputs is no longer better than flat, but hold reads up to 35 ps better
  (`resets`), and 16 ps at the data inputs at fast. Both were measured: at `rst_core_n`
  the early transition taken from the constraints' driving cell and a long port wire
  timed from a ramp, at the data inputs the views' late clock transition at fast, which
  the top's leg wires double at the partition's clock pins. Flat timing passes (record
  *Timing views against their netlists*, sections *Port groups on the rebuilt top* and
  *Why hold reads better hierarchically*).

Work toward release 1.2, which recovers clock power at both levels against the power
goals that the specification now sets (partition at most 11.0 mW with its clock network
at most 5.8 mW, whole block at most 64.0 mW, the top's own clock network at most
9.0 mW), is under way on later commits:

- The profile of release 1.1 (record *Clock power profile*, `make clock-profile`) found
  8.1 of the partition's 8.32 mW of clock network in `sg13g2_buf_16` tree buffers, and
  about 900 of its 1,376 `clk_core` flops loading every cycle while holding a cell in
  14.5% of them.
- The RTL gives the read pipeline, read data registers, interpolator, the top's retiming
  of commands and descriptors and the merge's data registers an enable from their valid
  bits, and the plan and its review are in the specification (*Clock power*) and the
  design review (G1 to G6, P1 to P5). The bench passes all 16 runs on the RTL.
- The trees use `sg13g2_buf_8` and `sg13g2_buf_4` only, each clock gate is copied for
  every 16 of its registers, the partition's views are written at an input transition
  bound that the top must keep, and the top's ECO ends with hold rounds on sign-off's
  extraction.
- The partition, rebuilt on this, passes its whole sign-off run (SIGNOFF PASS, 29
  checks): power 7.71 mW and clock network 4.10 mW at the typical corner on the
  workload, setup +0.078 ns, hold +0.063 ns, mutants 29 of 30 and 16 of 20, `clk_core`
  1.736 to 1.999 ns and `clk_smp` 1.552 to 2.024 ns from its pins (record *Clock power
  profile*, section After).
- The top, rebuilt on the new partition views at commit 0ccde99, passes its whole
  sign-off run (SIGNOFF PASS, 30 checks, 3,425 s at 8 jobs) with the goals met: 48.45 mW
  for the whole block (goal 64.0, release 1.1 81.15) and 8.41 mW for the top's own clock
  network (goal 9.0, release 1.1 10.53); setup +1.121 ns, hold +0.061 ns at fast and
  +0.216 ns at slow, mutants 29 of 30 and 17 of 20, IR drop 0.098%. The skew script on
  that run's slow extraction gives `clk_core` 3.405 to 3.756 ns (0.351) and `clk_smp`
  2.880 to 3.453 ns (0.573) across partitions, and the top's own `clk_core` registers
  3.308 to 3.914 ns (0.606, specification 0.7) after a last session at slow delayed the
  one that arrived early (record *Clock power profile*, section After).
- That last session also puts a buffer beside each of the top's 231 data input ports:
  before it, the hand-off check failed 2 of 317 items, since `scan_in[8]` ran 0.153 pF of
  port wire to its first repeater and its view read hold 34 ps better than its netlist
  (record *Timing views against their netlists*, section *Port wires of the rebuilt
  top*).
- Every own check of `make -k signoff` passes on these layouts: flat timing in both
  modes at both corners (setup +0.892 ns, hold +0.216 ns at slow and +0.061 ns at fast),
  clock skew, channels and utilization, IR drop across the levels (0.098%), scan shift
  through every chain, reset release and four-state simulation on the RTL and both
  routed netlists, the stricter antenna deck (no marker at either level), latency, and
  every bad-input run. `make handoff` passes 317 of 317 items (1,070 s); each
  view of the top now agrees with its netlist within 3.7 ps at every input, and the
  partition's within 14.8 ps (`rst_core_n` hold, from the driving cell).
- The clean build of commit 146ccb4 for release 1.2 (record *Release 1.2*) repeated the
  partition's layout, views and GDS file for file, and the top's layout to its GDS
  (the top's ECO took 3 h 18 min); the partition's whole run and `signoff run --release` gave SIGNOFF PASS (30 checks, 1,102 s at 8 jobs
  and 1,670 s at 4 jobs), and CI from a fresh clone passed 41 of 41 steps in 1,880 s. The
  top's `signoff run --release` on the release commit, on the layouts that the clean
  build repeats, gave SIGNOFF PASS (31 checks, 4,523 s at 6 jobs).
- Open: the clean checkout's top whole run, the own checks that read it and `make
  handoff`. Until then the table above stays release 1.1's, and `make` at the current
  commit builds the new layouts, not release 1.1's.

The weaknesses found by probes, reviews of the RTL or reasoning, and not yet settled,
are listed in [Known weaknesses](doc/weaknesses.rst).

## Release 1.1

Release 1.1 is commit 00f851f, built from a fresh clone whose `build/` link pointed at an
empty folder, with the installed tools and the default of 8 threads (record *Release
1.1*):

- `make -k -j3 signoff` rebuilt both levels from synthesis to GDS and ran both whole
  sign-off runs and the project's own checks, with no failure, in 15,661 s (4 h 21 min).
- `make handoff` then wrote and checked the hand-off, 317 of 317 items, in 1,161 s.
- `signoff run --release` gave SIGNOFF PASS at both levels: the partition with 30 checks
  in 1,115 s (4 jobs), the top with 31 checks in 4,131 s (6 jobs), each started as soon
  as its level's whole run began.
- CI passed 39 of 39 steps from a fresh clone of the commit in 1,430 s.

The clean build repeated the layouts of the record *Repairs on sign-off's extraction*:
every netlist, DEF file, timing view, LEF and routed or ECO database of both levels is
the same file, the SPEF files differ only in their date line, and
`scripts/compare_gds.py` reads both GDS files as the same apart from their dates. Only
the global-route databases differ in their bytes, as for release 1.0.

To build a release, check out its commit (`git checkout 00f851f` for release 1.1, or
`811fd74` for release 1.0), link `build/` to an empty folder and run `make -k signoff`
and then `make handoff`. The figures of release 1.0 are those of the record *Release
1.0*, not the table above.

## Building and testing

Tools: yosys (with read_slang), OpenROAD, Verilator, KLayout, Python 3 with pytest, and
`signoff`, the installed sign-off command, which the project needs for every check it
makes. The kit is IHP SG13G2 with its SRAMs (`$PDK_ROOT`, `$FLOW_HOME`).

The test command is `bash .ci/run`. It runs `scripts/ci.sh`: the model's checks, the
four-state and reset release checks with a bad input each, the read-to-FIFO latency
check with its bad input, the lock, design, bench, coverage and mutant checks of both
levels, the partition's flow through placement, the project's floorplan, flow and scan
shift checks with a bad input each, and `signoff run --early` on both levels (the top's
on its synthesized netlist). It ends with a line `N passed, N failed`.

Flow stages: `make beam-synth beam-floorplan beam-pdn beam-place beam-route-estimate`,
then `beam-cts beam-grt beam-route beam-eco beam-gds beam-signoff` and `beam-abstract`,
and the same `top-*` targets through `top-eco top-gds top-signoff`. `make -k signoff`
runs `signoff` on both levels and the project's own checks (scan shift, flat timing and
insertion delay and skew across partitions on each corner's sign-off extraction,
channels and utilization, static IR drop across the levels, read-to-FIFO latency, their
bad-input runs, four-state and reset release on the RTL and both routed netlists, and
the stricter antenna deck). `make handoff`, after it, writes the hand-off views to
`build/handoff` with a manifest and checks them against each other, against sign-off's
slacks and each view against its netlist. `make handoff-bad` shows that check failing
on three bad inputs. `make path-excerpts power-split unit-cells` write the records' worst
paths, power split and cell counts, and `make handoff-transitions port-groups
trial-views`, after `make handoff`, the records' view comparisons. `make register-duty clock-profile` write the register duty on the workload and the
clock and register power by stage and unit, `make partition-insertion` the partition's
insertion delay on sign-off's extraction, and `make top-unit-image clock-tree-images`
the pictures of the top by unit and of both levels' clock trees. The whole sign-off runs go to `build/signoff/NAME`, where the top's `levels`
check and the IR-drop script read the partition's. The SDCs set no slew limit on clock
paths, so no clock-slew script of the project's own is needed. A stage is redone when
the content of its inputs changes. `THREADS` sets the thread count (default 8, the count
at which the recorded layouts were built); runs repeat exactly only at the same count.

## Repository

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
| `doc/` | specification, interface, design review, integration notes, known weaknesses |
| `runs/` | run records and pictures |

## Documents

- [Specification](doc/specification.rst)
- [Interface specification](doc/interface.rst)
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Known weaknesses](doc/weaknesses.rst)
- [Runs](runs/runs.rst), with a record of each run that decided something
