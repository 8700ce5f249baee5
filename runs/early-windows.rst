Windows before their descriptor
===============================

The releases by pulse (commit fd5ee05, record *Releases by pulse*) mended three cases, and
broke one that commit 5c388c0 handled as the interface specification says: after a
crossing clear, a window whose sof comes before its own descriptor has crossed. That
commit also narrowed the interface specification to rule such windows out. This record
gives the case, its cause, the mend and the runs that show it.

Case
----

The configuration is one stagger entry without a gap, all four partitions enabled,
``RUN`` = 1, events 22 us apart and full windows on every beam.

- After an smp reset: ``rst_smp_n`` is held low 9 us after event t - 2, which takes the
  descriptor of window t - 1. ``clk_smp`` runs 2 to 3 us, so the crossing reopens, and
  stops. Events t - 1 (the descriptor of window t) and t come while it is stopped, and it
  runs again 0.2 to 1.2 us after event t. Window t's sof comes on the first or second
  edge, or on the second after window t - 1's sof, cut, on the first.
- After a restart of all partitions: event E restarts every partition, ``clk_smp`` stops
  9 us later over events E + 1 and E + 2, and runs again after E + 2. Window E + 1, whose
  restart descriptor crossed before the stop, is cut after its sof on the first edge, and
  window E + 2's sof comes on the next.
- After a core reset: the same after the priming event.

Window t (E + 2) is dropped with ``beam_ovf``, which is right. On commit 3cbea9e its slot
was then freed before the lines that use it: after the smp reset a later window overran
(window t + 9 in the first variant), and after the restart or the core reset line E + 3
(TAPS = 3) came out as 2,048 zero words without the partitions.

Cause
-----

The writer took every window that came without a descriptor, and was the first of its tag
since the last clear, for the window whose descriptor the clear took, and marked its pulse
unknown. The scheduler frees such a slot at once when its tag has no counted release left,
and otherwise with the counted release of that older pulse. A window whose own descriptor
was sent after the clear, but had not crossed when its sof came, holds the new pulse. The
time at which the drop reaches the core side cannot tell the two apart (case B of
*Releases by pulse*); the order of the sof and of the event that sends the descriptor can.

Mend
----

The core side of each partition keeps, per tag, whether a descriptor reached it since the
clear (``posted``), cleared with its descriptor queue. The writer reads it through a
two-flop synchronizer whose first stage samples it at the edge that takes the sof, and
decides one cycle after the window's start (commit 7052ba8):

- no descriptor of the tag by the sof: the window holds the pulse that the clear took,
  unknown, as before;
- one reached the core side: the window holds that descriptor's pulse. Its slot stays busy
  until the descriptor crosses, then completes with that pulse and good = 0. The
  descriptor serves that window alone.

Every other window is judged as before. The partition's ports are unchanged; the top's RTL
is unchanged.

Bench runs
----------

Three cases, appended to three sign-off runs after their earlier cases (commit 7cc5b81).
Each is a sweep of how the sofs come once ``clk_smp`` runs again.

.. list-table::
   :header-rows: 1
   :widths: 16 48 36

   * - Run
     - Appended case
     - Variants
   * - ``reset_each``
     - ``early_window_smp``, after an smp reset, on each of the eight tags
     - sof at the first edge, at the second, at the second after a cut sof, in turn
   * - ``overrun``
     - ``early_window_restart``, after a restart of all partitions
     - cut sof at the first edge and own sof at the second, or one edge later
   * - ``reset_all``
     - ``early_window_core``, after a core reset and the priming event
     - as ``early_window_restart``
   * - ``overrun``
     - ``early_window_overrun``, after an smp reset, on each of the eight tags
     - on beam 0, window t's sof at the first edge, window t - 1's at the second and a
       new sof of tag t at the third: an overrun, since window t's slot is busy while it
       waits; on the other beams window t's sof alone

The bench gained two stream options for these: a window led by one or two samples with
another tag's sof, and a first sample driven at once, so that a window started while
``clk_smp`` is stopped is taken at the first edge. Its ``beam_ovf`` check now times a pulse
from any sof 2 to 4 cycles before it, not only from the last, since windows dropped on
consecutive cycles give pulses one or more cycles after a later sof. On a copy of the RTL
whose ``beam_ovf`` comes three cycles late, the ``overrun`` run fails on that check
(``beam0_ovf 5 clk_smp cycles after the last sof``).

``scripts/bench_cases.sh 3cbea9e 3 OUT early_window_smp early_window_restart
early_window_core``, which CI repeats as a bad input::

   FAIL early_window_smp: beam0_ovf high for 1 clk_smp cycles, expected 0 (command 1024, 353763114)
   FAIL early_window_restart: line 3 cell 0: out_data 00000000, expected b605cf9c (command 1091, 203986700)
   FAIL early_window_core: line 3 cell 0: out_data 00000000, expected e1b53230 (command 1824, 200726700)
   FAIL cases: 3 of 3 at TAPS = 3

The same three cases pass on commit 5c388c0 and on the mended RTL, where all twelve runs
pass at TAPS = 3 and 4. ``early_window_overrun`` passes on 3cbea9e as well, where window t
is freed at once and its slot is busy too; it is there for the mutants below.

Mutants
-------

The function runs of both levels on the mended RTL with the first form of the cases (tag
5 only in ``early_window_smp``) left two survivors in the new logic, each acting on one
slot of the eight: partition 28 (the posted bit ignored in a slot's decision) and top 27
(a slot not marked busy while its window waits, in ``u_beam0``). ``early_window_smp`` now
runs on every tag, which catches partition 28 in the partition's mutant run. For top 27 a
copy of the RTL with the mutation on every slot passes every run but fails
``early_window_overrun``, added for it; the three original cases do not see it, since
only a new sof of the waiting window's tag reads the busy bit during the wait. With that
sequence on every beam, the top's draw still left 27 alive, since the other partitions'
overruns restart the block as partition 0's would. The sequence now comes on beam 0
alone, and a copy with the mutation in partition 0's slot 3 only fails the case.

``release_late_drop`` (case B of *Releases by pulse*) stopped ``clk_smp`` after the second
or third edge from its window's start command. After the second, the bench's sof was in
fact taken at the first edge after the stop, so after event t + 7 had sent the next
descriptor of its tag: by the rule above such a window holds pulse t + 8, and the mended
RTL then overruns window t + 8, as the rule says. The case describes a sof before the
stop, so its points are now the third and fourth edges, where the sof is taken before the
stop; the runs with it still fail on commit 5c388c0 at that case.

Layout
------

The RTL of commit 7052ba8 was built into an empty build folder with 8 threads (``make
-j2 beam-gds beam-abstract``). The partition synthesized to 15,954 cells (15,749 before
the mend; sign-off's ``size``), and its global route ended with no overflow and setup
+0.124 ns (``clk_core``, slow) in the flow's timing. After its ECO the stricter antenna
deck found no marker in its first round. Its first whole run (``make beam-signoff``, 6
jobs) failed two checks::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_buf3.u_ram/B_ADDR[3] 0.603 ns (at most 0.5952)
   fail excepted_endpoints: 397, recorded as 365 (within 0.02)
   fail wire_length_um: 1.1375e+06, recorded as 1.1141e+06 (within 2.23e+04)

The address pin is driven by an ``sg13g2_buf_2`` repair buffer over 0.13 pF of wire; the
flow's own estimate had passed it. A second ECO with ``repair_design`` on a 10% margin
(commit 2d4c633) inserted 4 buffers on other nets and left that pin at 0.603 ns in a
whole run with ``--record``, since the repair times the nets on the router's estimate.
The ECO now also gives each memory input over 0.54 ns on sign-off's extraction a driver
one size up: ``B_ADDR[3]`` (0.603 ns) and ``B_ADDR[9]`` (0.547 ns) of ``u_buf3``, both
``sg13g2_buf_2`` to ``sg13g2_buf_4``, with their nets routed again. Its antenna rounds
then ended clean in the fourth.

The whole run ``signoff run signoff/brr_beam.toml --record`` (9 jobs, beside the top's
flow) then gave SIGNOFF PASS with 29 checks, the ``record`` check not applicable in the run
that writes runs/signoff.csv:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Partition, whole run
     - RTL of fd5ee05 (build of 25b6587)
     - RTL of 7052ba8 (flow of 72b7542)
   * - Setup, slow
     - +0.111 ns
     - +0.216 ns (``u_buf3.u_ram/B_DOUT[15]`` into ``read_data[111]_reg``)
   * - Hold, fast
     - +0.055 ns
     - +0.047 ns (``beam_data[24]`` into ``sample_data[24]_reg``)
   * - Power, typical
     - 7.983 mW (clock 4.101)
     - 7.950 mW (clock 3.912)
   * - Cells, synthesis and placed
     - 15,749 and 20,840
     - 15,954 and 21,133
   * - Registers
     - 2,109
     - 2,149
   * - Utilization (sign-off)
     - 53.58%
     - 53.74%
   * - Mutants, all and control
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20 (survivors 12, 13; 97, 100, 101, 110)
   * - Coverage, lines and branches
     - 100%, 98.6%
     - 100%, 98.7%

Reset release and four-state pass on its routed netlist (``make beam-reset-release
beam-fourstate``).

The same commit's tree (935c2c1, whose later commits change the case generator's code and
the documents only) was then built again into an empty build folder on a new machine, with
7 threads (``make -j2 THREADS=7 top-gds beam-gds``): the partition reached its GDS and
views in 35 minutes, with the same figures as above. Its whole run (``signoff run
signoff/brr_beam.toml --record``, 4 jobs, beside the top's flow) gave SIGNOFF PASS with 29
checks in 2,764 s and left runs/signoff.csv unchanged. Its release run (``signoff run
signoff/brr_beam.toml --release``, 4 jobs, beside the top's flow) gave SIGNOFF PASS with
30 checks in 3,052 s. In both, the mutant draw over all modules read 27 of 30, not 28:
mutant 18 (the constant of ``release_seen`` under ``smp_clear`` in ``beam_wr``, bit 0
set) survived every run of the bench, where the earlier run had counted it caught. Set at
a clear, that bit makes one release of slot 0 when the writer opens again, provided the
core side's release toggles are back at zero by then, as the clear handshake is built to
ensure. At that cycle the clear has left slot 0 idle, nothing can have set it since (no
sample is accepted before the opening), and a set in that cycle wins over the release,
so the release changes nothing but the bit itself. By this reasoning, which is not a
proof (sign-off's own proof did not decide it), no test can catch it, and none was added. Why the
earlier run caught it was not found; its bench runs with the mutant build take up to
39 s here, close to a hang, so a load-dependent hang is the likely cause, not a
confirmed one.

.. image:: beam_layout.png

The top of this RTL was built on the partition's first views: its ECO sessions ended with
two endpoints at +0.0546 ns in the final hold rounds (fast, both modes,
``u_sched.stagger_address[7]_reg`` into ``u_sched.sequence_index[7]_reg``), under the
flow's 0.06 ns margin, so that stage stopped. The partition's views changed with its ECO,
and the top, started again on them, did not reach its GDS in that stop.

Top
~~~

In the clean build of commit 935c2c1 the top went on the partition's final views from its
floorplan to its routed database in about 30 minutes, and through its ECO sessions up to
the finish stage and the first final hold rounds in about 110. Those rounds added no cell
(hold at or above 0.0601 ns at fast, both modes), but the check after them failed setup::

   hold_final: slow   func         0.2091      -0.9725
   FAIL hold_final: slow func: worst setup -0.973 ns

Five beam data inputs missed setup, up to -0.973 ns at ``beam1_data[21]``. The finish
stage had put its ``sg13g2_buf_4`` port buffers into the 20 um strip between the die's
lower edge and the partitions, which is full, so legalisation set some of them 150 um
from their ports, and their output nets, routed after the stage, went round a whole
partition (``port_buffer_net8525``: 0.79 pF, from y = 0.8 to 1,952 um, for loads 80 um
apart). The buffer then drove 0.89 ns of slew into a hold delay cell, which took 2.6 ns.
The finish stage had timed each buffer with the port's extracted wire still on the port's
net and none on the buffer's, so it had read +1.43 ns there.

Two sessions now follow the first final hold rounds (commit b0cb117):

- ``port_drive`` sized each port buffer over the flow's 0.6 ns slew limit, or whose port
  missed setup, up to ``sg13g2_buf_16`` (six of them), and routed their nets again. The
  new routes went round the partitions as well, the input nets too, and the ports then
  missed setup by up to 3.6 ns.
- ``port_stub`` took out each such buffer whose loads lie within 20 um of its port (all
  five left, loads within 3.4 to 7.2 um), so that the port drives its hold cell over a
  stub, and routed the ports' nets again. A port without a buffer that still misses setup
  loses the antenna diodes on its net beyond 20 um of the port; in its second round none
  missed setup, so it ended there.

The final hold rounds then added no cell, and the check passed: setup +0.643 ns at slow,
hold at or above 0.06 ns at both corners in both modes, on sign-off's extraction. Two of
the ports whose buffer was taken out, ``beam1_data[12]`` and ``beam0_data[17]``, still
drive wires that run round their partition (antenna diodes placed beside the old buffer
keep the net long), and meet setup with the port's driving cell. In this build the
sessions after the first final hold rounds were run from a make file that includes the
project's and repeats the recipe's lines from ``port_drive`` on, in three steps, since the
stage was written while the build ran: ``port_drive`` and one round of ``port_stub`` ran
in the form of their first version, whose outcome the final form gives too (the diode
rule applies only to ports that had no buffer at the start of a round, and none missed
setup in the first round), and a round of the final form then found nothing. Between
``port_drive`` and ``port_stub`` a round of final hold checks ran and added no cell, so the
database was the one that the recipe hands on; the first attempt at ``port_stub`` stopped
with a segmentation fault before writing, since a cell that it destroyed stayed on the
list of locked cells that legalisation reads, which the stage now prevents.

The top's whole run (``signoff run signoff/brr_top.toml --record``, 12 jobs, alone,
2,507 s) gave SIGNOFF FAIL with 29 checks passed and ``rtl`` failed::

   fail registers: 156 of 3679 registers' next states differ from the RTL: sch_desc_lap[0], ...
   fail macros: 2 of 1336 macro inputs differ from the RTL: u_ofifo.u_ram.u_ram/B_MEN, u_ofifo.u_ram.u_ram/B_REN
   note: 15 registers of the RTL have no partner: command_desc_lap[1], u_ofifo.write_pointer[8], u_sched.entry_last[4], ...
   note: 4 registers of the final netlist have no partner: command_desc_lap[0], command_desc_lap[1], u_sched.next_lap[0], u_sched.next_lap[1]

``equiv`` (the RTL against the synthesized netlist) passed in the same run. The
registers without a partner include the lap registers that the mend added, the output
FIFO's write pointer and the scheduler's ``entry_last`` and ``gap_start``, and the
differing next states follow from them (``sch_desc_lap``, ``drop_count``, the output
FIFO's read side); that synthesis merged or renamed them is the likely cause, not a
confirmed one, and it was not examined further in this stop. Figures of the run:
setup +0.643 ns (slow), hold +0.060 ns (fast), 51.471 mW (top's own clock network
8.904 mW), 22,334 cells at synthesis, 34,051 placed, wire 2.844 m, IR drop 0.091%,
mutants 29 of 30 (survivor 3) and 20 of 20, coverage 99.695% and 97.546%. A first whole
run beside the release run was killed by the kernel for want of memory (a 12 GB sign-off
process, 45 GB in use) after 23 checks had passed.

The top's release run (``signoff run signoff/brr_top.toml --release``, 12 jobs, alone)
then reached its verdict: SIGNOFF FAIL, 30 checks passed, ``record`` among them, and
``rtl`` failed as in the whole run. Run alone, neither run ran out of memory.

The own checks on this build pass (``make -k check-scan-shift check-channels
top-reset-release top-fourstate bad-netlist-resets flat-timing clock-skew
partition-insertion ir-levels``, and ``build/antenna/brr_top.txt``): flat setup +0.643 ns
and hold +0.052 ns (fast); clk_core 3.485 to 3.867 ns across partitions (0.382 ns) and
clk_smp 2.965 to 3.477 ns (0.511 ns); the top's own registers within 0.615 ns (clk_core);
IR drop across the levels 0.0911% at worst; channels 30.0 um; 10 of 10 chains shift;
reset release 2 to 3 edges; the stricter antenna deck leaves one top net at 201.93.

.. image:: top_layout.png
