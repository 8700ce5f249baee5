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

The design is **not signed off**. The partition is routed, repaired by a hold ECO and
passes every check of a whole `signoff run` that has finished; its DRC run had not
finished when this was written. The top is routed with scripted clock trunks, and its
antenna repair after routing, ECO and sign-off are the next work (see *Open items* and
`signoff/pending`).

## Targets and results

Figures come from the runs named in the last column; the run records are in `runs/`.
The partition figures come from the flow of commit 75a988a and the sign-off run on its
result; later commits change the partition's flow only by making the number of antenna
rounds after routing a setting, which the partition leaves at 3, so `make` redoes its
routing with the same commands. The bench, coverage and mutants come from CI, which
passed 36 of 36 steps from a fresh clone of commit 4fdbe83 in about 27 minutes on a
busy machine. Top-level figures rest on the partition's views
and the flow's own extraction, so they are estimates until the top's own sign-off run.

| Target | Limit | Result | Run |
|---|---|---|---|
| line time, output always ready | at most 2,300 core cycles | 2,185 | bench run `workload` |
| random-phase clk_smp stops | 20 in one run, nothing lost | about 30, no word wrong | bench run `smp_stops` |
| partition cells (first synthesis) | estimate 16,000 | 15,332 (TAPS = 3; 19,005 at TAPS = 4) | `beam-place` |
| top cells, partitions as blocks | estimate 13,000 | 20,161 | `top-synth` |
| partition setup, slow corner | WNS >= 0 | +0.461 ns, routed, sign-off | `beam-signoff` |
| partition hold | >= 0 at every corner | +0.016 ns (fast), routed, sign-off | `beam-signoff` |
| partition insertion delay and skew, slow | 5.1 ns, 0.7 ns (across partitions) | clk_core 1.40 to 1.74 ns (0.33), clk_smp 1.38 to 1.56 ns (0.18), one partition, flow extraction | `beam-eco` |
| partition utilization | 54% | 53.1% routed, filler left out | `scripts/check_channels.tcl` |
| channels between partitions | at most 30 um | 30.0 um, routed top | `scripts/check_channels.tcl` |
| top setup at global route, slow | WNS >= 0 | clk_core +0.974, clk_smp +0.373, clk_fmt +2.331, clk_cfg +3.190 ns | `top-grt` |
| top hold at global route, slow | >= 0 | +0.016 ns (clk_cfg) | `top-grt` |
| global-route overflow | 0 | 0 at both levels | `beam-grt`, `top-grt` |
| mutants caught, top | 26 of 30, 14 of 20 control | 28, 17 | record *Testbench, coverage and mutant runs* |
| mutants caught, partition | 26 of 30, 14 of 20 control | 28, 15 | `beam-signoff` |
| coverage, lines and branches | 90% | 99.1%, 96.2% | signoff `coverage`, in CI |
| insertion delay and skew across partitions, slow | 5.1 ns, 0.7 ns | clk_core 3.036 to 3.414 ns (0.378), clk_smp 2.706 to 2.993 ns (0.287), flat, routed top before its ECO | `scripts/clock_skew.tcl` |
| static IR drop | 2.0% partition, 1.0% top | partition passes; top not run | `beam-signoff` |
| scan shift through every chain | every chain | top 10 of 10 chains, routed before its ECO; partition 2 of 2, routed and placed | `scripts/check_scan_shift.sh` |
| flat timing across the hierarchy | slack >= 0, both modes and corners | fails, led by the partitions' inner crossings, which the script times with the top's SDC alone | `scripts/flat_timing.tcl` |
| reset release per domain | 3 own cycles | 2 to 3 edges, 300 deassertions per reset (RTL) | `scripts/check_reset_release.sh` |
| no unknown control output after reset | none | none, idle and under register traffic | `scripts/check_fourstate.sh` |

The RTL is frozen. The partition outline (1,460 x 1,780 um) and the top outline
(5,970 x 2,714 um, 2.2:1) stand, since the routed partition measures 53.1% against 54%
(specification, section Sizing). After the freeze an RTL change needs a reason from a
report, a review or a failing test.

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
| `scripts/` | the project's own checks (floorplan, flow, scan shift, flat timing, clock skew, channels, four-state, reset release), their bad inputs and the CI sequence |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run records and pictures |

## Building and testing

Tools: yosys (with read_slang), OpenROAD, Verilator, KLayout, Python 3 with pytest, and
`signoff`, the installed sign-off command, which the project needs for every check it
makes. The kit is IHP SG13G2 with its SRAMs (`$PDK_ROOT`, `$FLOW_HOME`).

The test command is `bash .ci/run`. It runs `scripts/ci.sh`: the model's checks, the
lock, design, bench, coverage and mutant checks of both levels, the partition's flow
through placement, the project's floorplan, flow and scan shift checks with a bad input
each, and `signoff run --early` on both levels. It ends with a line `N passed, N failed`.

Flow stages: `make beam-synth beam-floorplan beam-pdn beam-place beam-route-estimate`,
then `beam-cts beam-grt beam-route beam-eco beam-gds beam-signoff` and `beam-abstract`,
and the same `top-*` targets through `top-eco top-gds top-signoff`. `make handoff`
writes the hand-off views, and `make -k signoff` runs `signoff` on both levels and the
project's own checks (scan shift, flat timing, insertion delay and skew across
partitions, channels and utilization, their bad-input runs, four-state and reset
release). A stage is redone when the content of its inputs changes. `THREADS` sets the
thread count (default 6); runs repeat exactly only at the same count.

## Open items

Every check that `signoff` has not passed stands in `signoff/pending` with its figure
or reason. The main ones:

- The top is detailed-routed with no router markers. Its antenna repair round after
  routing had not finished after 45 minutes, so the top now routes without one and 12
  nets stay over the antenna rule. Its ECO and GDS were running when this was written,
  and it has no whole `signoff run` yet (record *Top routing, first attempts*);
  `make -k signoff` is the next run.
- Flat timing fails on the partitions' own clock-domain crossings, because
  `scripts/flat_timing.tcl` applies the top's SDC alone; it needs the partition's
  crossing exceptions for each instance before its figures mean anything.
- The partition's DRC run (the deck's extra rule sets) had not finished.
- The balance chains of the top's clocks are set on the placement's wire estimates. At
  global route the top's clk_core registers arrive about 0.9 ns after the partitions'
  registers, which the timing then meets, but the chains are not measured again.
- The partition's IR drop is not fed into the top's analysis at its TopMetal1 pins.
- The top's cell count is 55% over its estimate, most of it the merge's eight 16x16
  weight products, which four possibly overlapping beams need.
- Survivors of both levels' mutant draws with no port-visible test: see the record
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
- The flow's SPEF is one extraction with the kit's nominal rules; sign-off extracts
  each corner itself, and the flat timing script reads the flow's.
- The reset-release and four-state checks run on the RTL, not on the routed netlists.

