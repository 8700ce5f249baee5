# Petoskey-BRR

Petoskey-BRR is the blind-range resampler of a staggered-SAR digital beamforming
receiver, in IHP SG13G2 at 105 MHz. Four beam partitions (`brr_beam`) under a top
(`brr_top`) each place one elevation beam's complex samples in range cells, keep the
last eight pulses in four two-port 1024x32 SRAMs, and interpolate each cell across three
pulses with a coefficient set chosen by which pulse was blinded by a transmit gap. The
top schedules the lines, merges the four beam segments into one 2,048-cell line, and
sends it out through a FIFO, with AXI4-Lite registers on a divided clock. The flow is
Yosys and OpenROAD Tcl, one script per stage, driven by make.

This is release 1.2 with the repairs of eight faults that release 1.2 (commit 146ccb4)
had against the interface specification and the specification: events taken before the
priming event, a start point lost between two clears, late windows left pending, releases
that freed a window stored after a clear, a stale slot after a disable, a good window
counted as dropped, a cfg reset at a line start, and a reset at a memory write (record
*Repairs of release 1.2*). Three more cases of two of those causes are mended since: a
line that ended 32 or more events after its oldest pulse and freed a younger window, a
window that lost its descriptor to an smp reset and was never released, and a window
without a descriptor that overran on a slot left from before a disable (record *Releases
by pulse*). One more case of that cause is mended since: after a clear, a window whose
sof came before its own descriptor had crossed was taken for the window whose descriptor
the clear took, and its slot was freed before its lines (record *Windows before their
descriptor*). The RTL is commit 7052ba8. Its partition is laid out again and signed off;
its top is not yet laid out on it, so the table below gives the partition of this RTL
and, where a row says so, the top and the levels together from the build of commit
2bd5167, the design before both mends (see Status).

![routed top by unit](runs/top_units.png)

The routed top of the build of commit 2bd5167 (`make top-unit-image`, supply grid left out) has the four
partitions, each with its four buffer memories, in a row along the south edge. The
scheduler (blue) and merge (orange) sit at the centre of the strip above them, the
output FIFO (purple) at the north edge beside the top's three memories, the retiming
registers at each partition's north pins (green), and the register block and clock and
reset logic at the west end. The clock trees of both levels are pictured in the record
*Clock power profile*, section *After*.

## Power, releases 1.1 and 1.2, the repaired and the mended design

On the bench's workload at the typical corner, in mW, from the whole sign-off runs of
each (`make power-split`; release 1.1 from record *Release 1.1*'s build, release 1.2 from
its clean build, the repaired design from the build of commit 2bd5167, the mended
partition from its whole run on the RTL of commit 7052ba8, flow of commit 72b7542, and
the mended top from its whole run in the clean build of commit 935c2c1 with the ECO of
commit b0cb117 (a run that failed its `rtl` check, see Status), both from the reports'
figures, not from `make power-split`; the top's memories are the report's memory power
less the four partitions'):

| Level and kind | Release 1.1 | Release 1.2 | Repaired | Mended | Goal |
|---|---|---|---|---|---|
| partition, whole | 14.741 | 7.708 | 7.755 | 7.950 | at most 11.0 |
| partition, clock network | 8.322 | 4.099 | 4.109 | 3.912 | at most 5.8 |
| partition, registers | 5.148 | 2.369 | 2.397 | 2.806 | |
| partition, combinational | 0.926 | 0.898 | 0.912 | 0.894 | |
| partition, memories (4) | 0.345 | 0.342 | 0.338 | 0.338 | |
| partition, internal / switching / leakage | 11.288 / 3.446 / 0.007 | 5.404 / 2.297 / 0.007 | 5.365 / 2.384 / 0.007 | 5.585 / 2.358 / 0.007 | |
| top's own cells, clock network | 10.531 | 8.414 | 8.655 | 8.904 | at most 9.0 |
| top's own cells, registers | 7.833 | 5.302 | 6.402 | 6.469 | |
| top's own cells, combinational | 1.660 | 1.737 | 1.869 | 2.150 | |
| top's own memories (3) | 2.165 | 2.164 | 2.148 | 2.147 | |
| top's own cells, internal / switching / leakage | 16.616 / 5.564 / 0.009 | 12.450 / 5.158 / 0.009 | 13.625 / 5.440 / 0.009 | 13.772 / 5.889 / 0.009 | |
| four partitions | 58.965 | 30.831 | 31.022 | 31.800 | |
| whole block | 81.153 | 48.448 | 50.096 | 51.471 | at most 64.0 |
| whole block, clock networks | 43.82 | 24.81 | 25.09 | 24.55 | |

All four goals are met in the repaired design and in the mended one. The top's own clock network has the least to spare (0.345 mW in the repaired design, 0.096 mW in the mended one). The mend adds 139 registers to each partition (the slots' pulse records, the descriptors' lap bits and the status outputs), which cost 0.25 mW of register power there. The repairs add about 300 registers to the top (the scheduler's copy of the registers, the slot notes and the memory pin registers), which cost 1.1 mW of register power and 0.24 mW of clock network.
The partition's clock network fell by half: its trees use `sg13g2_buf_8` and
`sg13g2_buf_4` in place of `sg13g2_buf_16`, and 83% of its `clk_core` flops now sit under
a clock gate, where the read pipeline and interpolator load at their valid duty of 14.5%
(record *Clock power profile*).

## Targets and results

Rows on the partition alone, the bench and the RTL come from the RTL of commit 7052ba8,
its partition laid out with the flow of commit 72b7542 (record *Windows before their
descriptor*), unless they name the build of commit 25b6587 (the RTL of fd5ee05). Rows
marked (mended) come from the clean build of commit 935c2c1 with the top's ECO of commit
b0cb117, whose top's whole run failed its `rtl` check (see Status). Rows marked 2bd5167
come from the layouts of the repaired design before the mend (record *Repairs of release
1.2*, section *Layout*), where nothing was run on the mended design. A row that names a record or release 1.2
takes its figure from there. The whole sign-off runs are `signoff run
signoff/NAME.toml`, which `make beam-signoff` and `make top-signoff` run, and the own
checks those of the targets that `make signoff` runs.

| Target | Limit | Result | Run |
|---|---|---|---|
| line time, output always ready | at most 2,300 core cycles | 2,185 | bench run `workload` |
| random-phase clk_smp stops | 20 in one run, nothing lost | about 30, no word wrong | bench run `smp_stops` |
| read-to-FIFO latency | at most 14 core cycles | 12 for every cell, 1,057,126 cells in the 12 bench runs (RTL) | `scripts/check_latency.sh`; record *Read-to-FIFO latency* for the method |
| partition power, typical, workload | at most 11.0 mW | 7.950 mW | partition's whole run |
| partition clock network power | at most 5.8 mW | 3.912 mW | partition's whole run |
| whole block power, typical, workload | at most 64.0 mW | 51.471 mW, each partition at its own run's power | top's whole run (mended, see Status) |
| top's own clock network power | at most 9.0 mW | 8.904 mW | top's whole run (mended) |
| power by kind | none | 50.10 mW: clock networks 25.09 (partitions 4 x 4.11, top 8.66), registers 15.99, combinational 5.52, memories 3.50 | `make power-split`, record *Power by kind*; 2bd5167 |
| partition cells by unit, synthesis | plan 15,340 (first plan 16,000) | 15,954 at synthesis (sign-off `size`), 2,149 registers; by unit not counted again (release 1.2: 15,376) | partition's whole run |
| top cells by unit, synthesis | plan 20,075 (first plan 13,000) | 22,334 at synthesis (sign-off `size`: 22,324 without buffers and ties); by unit not counted again (release 1.2: 20,234) | top's whole run (mended) |
| whole design cells | plan 81,435 (first plan 77,000) | 86,116 at synthesis (sign-off's count over all levels); 118,583 placed (partition 21,133, top 34,051), filler aside | the whole runs' `size` and `placement` (mended) |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, DRC main rules without the extra sets; `record` wrote this partition's figures to runs/signoff.csv | partition's whole run, `signoff run signoff/brr_beam.toml --record` (9 jobs, beside the top's flow) |
| partition setup, slow corner | WNS >= 0 | +0.216 ns (`u_buf3.u_ram/B_DOUT[15]` into `read_data[111]_reg`) | partition's whole run |
| partition hold | >= 0 at every corner | +0.047 ns (fast, `beam_data[24]` into `sample_data[24]_reg`) | partition's whole run |
| partition insertion delay and skew, slow | 5.1 ns, 0.7 ns (across partitions) | clk_core 1.707 to 2.266 ns (0.559, mean 1.906; memory clock pins 1.897 to 1.949), clk_smp 1.486 to 1.972 ns (0.486, mean 1.730), one partition from its clock pins, sign-off's slow extraction | `make partition-insertion` on the partition's whole run in the build of 25b6587 |
| partition utilization | 54% | 53.74% routed (sign-off `placement`); 53.11% by the own check | sign-off's `placement` in the partition's whole run; `scripts/check_channels.tcl` on 2bd5167 |
| channels between partitions | at most 30 um | 30.0 um | `scripts/check_channels.tcl` (mended) |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 29 checks passed, `rtl` failed (156 of 3,679 registers' next states and 2 memory inputs differ from the RTL; 15 RTL registers and 4 netlist registers without a partner, among them `sch_desc_lap` and `command_desc_lap`); `record` wrote the figures to runs/signoff.csv. On 2bd5167: SIGNOFF PASS, 31 checks | top's whole run, `signoff run signoff/brr_top.toml --record` (12 jobs, alone, 2,507 s) |
| release run, both levels | SIGNOFF PASS | partition SIGNOFF PASS, 30 checks (3,052 s, 4 jobs, clean build of commit 935c2c1); top SIGNOFF FAIL, 30 checks passed (`record` among them) and `rtl` failed as in its whole run (12 jobs, alone, about 2,600 s); on 2bd5167 the top's had no verdict (release 1.2: SIGNOFF PASS) | `signoff run --release` |
| top setup, sign-off | WNS >= 0 | +0.643 ns (func, slow) | top's whole run (mended) |
| top hold, sign-off | >= 0 at every corner and mode | +0.060 ns (func and shift, fast); +0.209 ns at slow | top's whole run (mended) |
| top clocks, electrical, crossings, structure, LVS | pass | pass | top's whole run (mended) |
| gate-level simulation | every bench run on both netlists | pass at both levels of the mended design | both whole runs |
| antenna | no net over the rule | none at either level of the mended design in sign-off; the stricter deck flags no partition net in the flow's first round, and at the top 1 net within the 220 that may stand there, at 201.93 | both whole runs, `scripts/check_antenna_strict.sh` (mended) |
| DRC, kit's main rules | no marker | none at either level of the mended design | both whole runs |
| global-route overflow | 0 | 0 at both levels of the mended design at their global route; the top's ECO sessions route with congestion left to detailed routing, which ended with no violation each time | `beam-grt`, `top-grt`, record *Windows before their descriptor* |
| mutants caught, top | 26 of 30, 14 of 20 control | 29, 20 (survivor 3) on this RTL and bench | `signoff run signoff/brr_top.toml --only lock,design,bench,coverage,mutants` |
| mutants caught, partition | 26 of 30, 14 of 20 control | 27, 16 (survivors 12, 13, 18; 97, 100, 101, 110) in the whole and release runs of the clean build of commit 935c2c1; 28, 16 in the earlier whole run, which counted 18 caught | partition's whole run and release run |
| coverage, lines and branches | 90% | partition 100%, 98.7%; top 99.7%, 97.5% (function run on this RTL) | signoff `coverage` in the whole runs and in CI |
| insertion delay and skew across partitions, slow | 5.1 ns, 0.7 ns | clk_core 3.485 to 3.867 ns (0.382), clk_smp 2.965 to 3.477 ns (0.511), flat, sign-off's slow extraction | `scripts/clock_skew.tcl` (mended) |
| spread of the top's own registers, slow | 0.7 ns per clock | clk_core 0.615 ns (3.478 to 4.093, 3,276 registers), clk_fmt 0.570 ns, clk_cfg 0.310 ns | `scripts/clock_skew.tcl` (mended) |
| static IR drop | 2.0% partition, 1.0% top | 0.033% partition; 0.091% top (the top with the partitions' power from their own run) | both whole runs (mended) |
| static IR drop across the levels | 3% per rail | 0.0911% worst (VSS, top cells); 0.041% VDD inside each partition | `scripts/ir_levels.py` (mended) |
| hand-off views agree | ports, worst slacks within 1%, each view no better than its netlist | 317 of 317 items; the top's register interface ports and the hold check at `scan_in[0]`, whose register is a `clk_cfg` one, have no arc in its views and are listed, not compared | `make handoff` (15 min); 2bd5167 |
| scan shift through every chain | every chain | top 10 of 10 chains (11,946 scan flops) and partition 2 of 2 (2,081), routed, on the mended layouts | `scripts/check_scan_shift.sh` |
| flat timing across the hierarchy | slack >= 0, both modes and corners | passes: setup +0.643 ns (func, slow), +0.970 ns (shift, slow); hold +0.143 ns (slow) and +0.052 ns (fast), both modes | `scripts/flat_timing.tcl`, sign-off's corner extractions of the whole runs (mended) |
| reset release per domain | 3 own cycles | 2 to 3 edges at the top, 300 deassertions per reset, on the mended RTL and routed netlist; the mended partition's netlist alone 1 edge from its pins | `scripts/check_reset_release.sh` |
| no unknown control output after reset | none | none, idle and under register traffic, on the mended RTL and both routed netlists (the partition's 46 control outputs) | `scripts/check_fourstate.sh` |

## Status

The RTL of commit 7052ba8 (the writer's wait for the pulse of a window before its
descriptor) was built into an empty build folder with the installed tools and 8 threads.
Its partition went through synthesis, layout, ECO, the stricter antenna pass and its views
in about 35 min. Its first whole run failed `electrical` (a memory address pin at 0.603 ns
of slew on sign-off's slow extraction, over the memory's 0.5952 ns) and `record`; the
partition's ECO now repairs slew and capacitance to a 10% margin and gives each memory
input over 0.54 ns on sign-off's extraction a driver one size up (two buffers). The
partition's whole run with `--record` then gave SIGNOFF PASS with 29 checks, `record` writing its figures to runs/signoff.csv (setup +0.216 ns, hold +0.047 ns, 7.950 mW) (record *Windows before their
descriptor*, section *Layout*). A clean build of commit 935c2c1 on a new machine, with 7
threads, gave the same partition: its whole run SIGNOFF PASS with 29 checks and
runs/signoff.csv unchanged, and its release run SIGNOFF PASS with 30 checks (3,052 s, 4
jobs). Both read 27 of 30 mutants over all modules, mutant 18 surviving (known
weaknesses).

The top of this RTL, in the same clean build of commit 935c2c1 on the partition's final
views, reached its GDS: its first final hold check failed setup at five beam data inputs
(-0.973 ns at slow), whose port buffers had been legalised far from their ports in the
full strip below the partitions and whose routed wires went round a partition. The top's
ECO now sizes such buffers up and then takes them out where their loads lie beside the
port (commit b0cb117), and its last check read setup +0.643 ns at slow and hold at or
above 0.06 ns at both corners in both modes (record *Windows before their descriptor*,
section *Top*).

**The mended design is not signed off.** The top's whole run on that GDS (`signoff run
signoff/brr_top.toml --record`, 12 jobs, alone) gave SIGNOFF FAIL: 29 checks passed
(among them slack, electrical, gatesim, power, ir, lvs, drc, mutants and goals) and
`rtl` failed, the final netlist's registers against the RTL: 156 of 3,679 registers'
next states and two memory inputs of the output FIFO differ, and 15 registers of the RTL
and 4 of the netlist (`command_desc_lap[0]`, `command_desc_lap[1]`,
`u_sched.next_lap[0]`, `u_sched.next_lap[1]`) have no partner. The registers that the
mend added (`sch_desc_lap`, `command_desc_lap`, the scheduler's `next_lap`) are among
them, so synthesis has most likely merged or renamed them; the cause was not found in
this stop, and `equiv` (RTL against the synthesized netlist) passes. The top's release
run, alone after it (12 jobs), reached its verdict: SIGNOFF FAIL, 30 checks passed and
`rtl` failed in the same way; a first try beside the first whole run had been stopped
when that run ran out of memory. `record` wrote the top's figures
to runs/signoff.csv. The own checks on this build pass: scan shift (10 of 10 chains at
the top, 2 of 2 in the partition), flat timing in both modes at slow and fast, insertion
delay and skew across partitions and the spread of the top's registers, channels and
utilization, IR drop across the levels, reset release and four-state on both routed
netlists with their bad inputs, and the stricter antenna deck (no partition net, one top
net at 201.93 within 220). `make handoff` was not run on it. The last finished layout at
both levels is this build's (RTL of commit 7052ba8); the last whose whole runs passed at
both levels is that of commit 2bd5167, and the last whose release runs passed at both
levels is release 1.2's.

The first whole run of this top, beside its release run, was killed by the kernel for
want of memory after 1,911 s, with 23 checks passed. The likely cause of the release run
without a verdict on commit 2bd5167, which also ran beside the whole run, is the same.
The top's function run passes on this RTL and bench. CI passed 46 of 46 steps from a
fresh clone of commit 935c2c1 (1,960 s of steps, 3 jobs, 33 minutes); the commits after
it change the top's ECO script, the Makefile's ECO recipe and the documents.
`signoff/pending` is empty. No limit of the specification was found to misstate the
requirements, and no `tool:` row is open.

The repaired design before the mend was built from a fresh checkout of commit 2bd5167
the same way, with both whole runs giving SIGNOFF PASS (the partition with 30 checks,
the top with 31), the partition's release run SIGNOFF PASS, every own check passing and
`make handoff` passing 317 of 317 items. Its top's release run ended after 1,838 s with
its `macros` check, without a verdict and without a report, and was not run again.

Changed since release 1.2 (commit 146ccb4), all in the record *Repairs of release 1.2*:

- The scheduler ignores events until one carries `tx_first` after a core reset.
- Each partition reports a clear from its sample side (`st_smp_clear`, a new partition
  output), and its start point follows the clear that came last, restart or smp reset.
- A slot that no line uses (no descriptor since the partition's restart, or the partition
  disabled or waiting for its restart) is released once pending, one tag a cycle.
- A line's release goes only where the slot holds its pulse: the scheduler numbers pulses
  modulo 32 and counts the descriptors sent to each partition since its last clear.
- A slot's good bit has no reset, so an smp reset cannot change it while its done toggle
  crosses.
- The scheduler works from a `clk_core` copy of the registers (`brr_settings`), which a
  cfg reset clears in step with `clk_core`, and the scheduler memories' pins come from
  registers without reset, so a reset can drop a memory write but never move it.
- The testbench has a twelfth run, `repairs`, with a case for each fault and for the
  review's findings; every case of a fault fails on 146ccb4. Survivors of the top's
  mutant draw got cases of their own, and `reset_sweep` at TAPS = 4 no longer places two
  sofs with the same tag in reopening gaps.
- A fresh review of the changes found three faults, mended before the top was laid out
  (design review, R1 to R4).
- The ECO's incremental global route may end with congestion and leave it to detailed
  routing, since the top's finish stage stopped on it (record, section *Layout*).
- After the partition's ECO, the stricter antenna deck runs on its layout, and each net
  that it flags gets a diode at its inputs, for up to two rounds (`flow/antenna_strict.tcl`).
- The hand-off check lists apart a port check whose register is clocked by a clock
  generated inside the block (the hold check at `scan_in[0]`, whose chain starts at a
  `clk_cfg` register), as it lists the register interface's ports; the views can carry
  no arc for either (integration notes).

Changed since commit 5c388c0, all in the record *Releases by pulse*:

- Each descriptor carries bits 4:3 of its pulse number (`sch_desc_lap`), and each
  partition reports the pulse that each pending slot holds (`st_known`, `st_lap`). A
  line's release frees only the slot that holds its pulse; the scheduler counts, in
  lines, the releases still to come whose pulse came before a partition's last clear,
  and these free only a window whose pulse the clear took. This replaces the count
  modulo 32 of the repairs above.
- A window without a descriptor on a slot held from before a disable is dropped and
  counted (`st_drop`, a new partition output), not overrun.
- The bench has six cases more, appended to six sign-off runs; five of those runs fail
  on 5c388c0, and the cases catch the mutants of the new logic that survived at first.
- The partition's ECO repairs setup before hold, to a 0.15 ns margin.
- No ECO script or metal patch belongs to the old layout alone, so none is left outside
  the build.

Changed since commit 3cbea9e, all in the record *Windows before their descriptor*:

- After a clear, a window without a crossed descriptor, the first of its tag, waits: the
  partition's core side keeps the tags with a descriptor since the clear (`posted`), the
  writer samples them through a synchronizer at the sof's edge, and a window whose tag had
  one holds that descriptor's pulse and completes when it crosses. Only a window whose tag
  had none holds the pulse that the clear took. The interface specification's rule that
  ruled such windows out is gone. The partition's ports are unchanged.
- The bench has four cases more, appended to `reset_each`, `overrun` and `reset_all`;
  three of them fail on 3cbea9e and pass on 5c388c0, and the fourth catches a mutant of
  the new logic. `release_late_drop` stops `clk_smp` one edge later, so that its sof comes
  before the stop, as the case describes.
- The partition's ECO repairs slew and capacitance to a 10% margin, and resizes the
  drivers of memory inputs over 0.54 ns of slew on sign-off's extraction.
- The top's ECO, after its first final hold rounds, sizes up each port buffer whose
  routed wire is over the slew limit or whose port misses setup (`port_drive`), then
  takes out each such buffer that still is, where its loads lie within 20 um of the port
  (`port_stub`, in rounds, which also takes far antenna diodes off such ports).
- No ECO script or metal patch belongs to an old layout alone, so none is left outside
  the build.

Open beyond the sign-off checks:

- The top of the RTL of commit 7052ba8 fails sign-off's `rtl` check in its whole and
  release runs (see Status); the hand-off was not run on it.
- Two beam data ports whose buffers the top's ECO took out, `beam1_data[12]` and
  `beam0_data[17]`, still drive wires that run round their partition, kept long by
  antenna diodes placed beside the old buffers; they meet setup, but their views and
  netlist differ there, which `make handoff` would have to show.
- Design review P3 stays open for hold, as in release 1.2: with the partition's views,
  hold at its inputs reads better in the top than flat timing (record *Timing views
  against their netlists*). Flat timing stays the measure at the partition pins.
- Survivors of the mutant draws on this RTL: partition 2 of 30 and 4 of 20 control (12, 13; 97, 100, 101, 110), top 1 of 30 (3, scan
  mode only). Partition survivors 12 and 13 change `st_good` and `st_lap` only where the
  slot is not pending or is being released, which the top never reads (as 10 and 11 did
  on commit fd5ee05, record *Releases by pulse*); the others are in the record
  *Testbench, coverage and mutant runs* and the known weaknesses.
- The kit's density rules are not run at either level, and its extra DRC rule sets are
  left out as a release run of over 10,000 cells leaves them out. The GDS carries no
  metal or active fill, which is left to the chip.
- Partition setup margin is +0.216 ns (a memory read) and hold +0.047 ns (fast, the
  `beam_data[24]` input into its sample register).

The weaknesses found by probes, reviews of the RTL or reasoning, and not yet settled,
are listed in [Known weaknesses](doc/weaknesses.rst).

## Release 1.2

Release 1.2 is the design before the repairs. Its figures are those of the record
*Release 1.2* and the power table above.

Release 1.2 changed, since release 1.1 (commit 00f851f):

- The clock power profile of release 1.1 (record *Clock power profile*, `make
  clock-profile`, `make register-duty`) found 8.1 of the partition's 8.32 mW of clock
  network in `sg13g2_buf_16` tree buffers, and about 900 of its 1,376 `clk_core` flops
  loading every cycle while holding a cell in 14.5% of them.
- The RTL gives the read pipeline, read data registers, interpolator, the top's retiming
  of commands and descriptors and the merge's data registers an enable from their valid
  bits (specification, *Clock power*; design review, G1 to G6). The locked bench passes
  all 11 runs on the RTL and on both routed netlists.
- The trees of both levels use `sg13g2_buf_8` and `sg13g2_buf_4` only. Each clock gate
  is copied once for every cluster of at most 16 of its registers within 100 um, and
  each copy is placed at its cluster; the tree builder clusters gates and memories apart
  from registers (specification, *Clock power*).
- The top's clock tree is planned (specification, *The top's clock plan*): the trunks,
  the partition gates at the split and the balance chains stay where the plan places
  them, the tree builder makes the top's own trees below the taps in the same buffers as
  the partition's, and the top's own registers of each clock are held to a spread of
  0.7 ns, measured by the skew script on sign-off's slow extraction.
- The partition's views are written at an input transition bound on the late side
  (0.30 ns slow, 0.20 ns typical, 0.15 ns fast; specification, *Partition input
  transitions*), each input pin carries it as its limit, and the top keeps its nets into
  the partitions within it. Hierarchical setup at the partition's inputs is no longer
  better than flat (release 1.1: up to 47 ps better).
- The top's ECO ends with a session at slow that delays the clock pin of any own register
  more than 0.65 ns ahead of the latest and puts a buffer beside each of the 231 data
  input ports (specification, *The top's input ports*), and then hold rounds on sign-off's
  extraction after the last routing change (+0.061 ns at fast, +0.216 ns at slow; review
  finding P2).
- Worst-path excerpts are written only from a run with SIGNOFF PASS (P1), the partition's
  insertion delay comes from sign-off's slow extraction (P4), and the README's picture
  shows the units, with the clock trees in a record (P5).
- Power fell from 81.15 to 48.45 mW for the whole block (table above). Setup is +0.078 ns
  in the partition (release 1.1: +0.466 ns; now a reset recovery path) and +1.121 ns at
  the top (+1.214 ns); hold +0.063 ns (+0.077 ns) and +0.061 ns (+0.051 ns).



Release 1.2 is commit 146ccb4, built from a fresh clone whose `build/` link pointed at an
empty folder, with the installed tools and the default of 8 threads (record *Release
1.2*):

- `make -k -j3 signoff` rebuilt both levels from synthesis to GDS (the partition to its
  views in 67 min, the top from its floorplan to its GDS in about 269 min), and the
  partition's whole run gave SIGNOFF PASS in 1,102 s. The build had to stop during the
  top's whole run. Started again in the same checkout and build folder, `make -k -j3
  signoff` kept every stage, ran both whole runs (SIGNOFF PASS, the partition in
  1,153 s and the top in 5,724 s) and the project's own checks, with no failure, in
  8,404 s.
- `make handoff` then wrote and checked the hand-off, 317 of 317 items, in 1,660 s.
- `signoff run --release` gave SIGNOFF PASS at both levels: the partition with 30 checks
  in 1,670 s (4 jobs) in the clean checkout, the top with 31 checks in 4,523 s (6 jobs)
  in a second checkout of 146ccb4 on the build of the record *Clock power profile*,
  whose layouts the clean build repeats; its figures line is the same as that of the
  clean checkout's whole run.
- CI passed 41 of 41 steps from a fresh clone of the commit in 1,880 s.

The clean build repeated the layouts of the record *Clock power profile*, section
*After*: every netlist, DEF file, timing view, LEF and routed or ECO database of both
levels is the same file, the SPEF files differ only in their date line, and
`scripts/compare_gds.py` reads both GDS files as the same apart from their dates. Only
the top's global-route database differs in its bytes, as for releases 1.0 and 1.1.
The commits after 146ccb4 change documents and records, and add the trial target
`make trial-bound-views` for the records; no stage, check or release target runs it.

## Earlier releases

Earlier releases are built from their own commits: check out the commit (`git checkout
00f851f` for release 1.1, `811fd74` for release 1.0), link `build/` to an empty folder
and run `make -k signoff` and then `make handoff`. Their figures are those of the records
*Release 1.1* and *Release 1.0*, not the table above. Their power is over this release's
goals: release 1.1 draws 81.15 mW for the whole block (goal 64.0), 14.74 mW in each
partition (11.0), 8.32 mW in the partition's clock network (5.8) and 10.53 mW in the top's
own (9.0); release 1.0 draws 81.08 mW and 14.74 mW, and its clock networks were not split
out (`make power-split` came with release 1.1). The specification's power goals are
those of release 1.2; releases 1.0 and 1.1 were signed off before those goals were
locked.

## Building and testing

Tools: yosys (with read_slang), OpenROAD, Verilator, KLayout, Python 3 with pytest, and
`signoff`, the installed sign-off command, which the project needs for every check it
makes. The kit is IHP SG13G2 with its SRAMs (`$PDK_ROOT`, `$FLOW_HOME`).

The test command is `bash .ci/run`. It runs `scripts/ci.sh`: the model's checks, the
four-state and reset release checks with a bad input each, the read-to-FIFO latency
check with its bad input, the lock, design, bench, coverage and mutant checks of both
levels, the run `repairs` at TAPS = 4 and its fault cases on release 1.2's RTL, where
each must fail, the partition's flow through placement, the project's floorplan, flow and scan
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
trial-views trial-bound-views`, after `make handoff`, the records' view comparisons.
`make register-duty clock-profile` write the register duty on the workload and the
clock and register power by stage and unit, `make partition-insertion` the partition's
insertion delay on sign-off's extraction, and `make top-unit-image clock-tree-images`
the pictures of the top by unit and of both levels' clock trees. The whole sign-off
runs go to `build/signoff/NAME`, where the top's `levels` check and the IR-drop script
read the partition's. Run the top's whole run and its release run one after the other:
side by side on this machine's 47 GB they ran out of memory, and the kernel killed the
whole run's sign-off process (12 GB resident, in its `drc` and `mutants` checks), which
then ended without a verdict. The SDCs set no slew limit on clock
paths, so no clock-slew script of the project's own is needed. A stage is redone when
the content of its inputs changes. `THREADS` sets the thread count (default 8, the count
at which the recorded layouts were built); runs repeat exactly only at the same count.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/brr_tb.sv` | self-checking top-level testbench, 12 runs |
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
