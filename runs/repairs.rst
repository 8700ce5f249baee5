Repairs of release 1.2
======================

Release 1.2 (commit 146ccb4) broke the interface specification and the specification in
eight cases: events taken before the priming event, a first line lost after a restart
whose crossing was still clearing, late windows left pending after a restart, releases
that freed a window stored after a clear, a stale slot that turned a dropped window into
an uncounted overrun, an smp reset that counted a good window as dropped, a cfg reset
that zeroed the settings of the line starting at that edge, and a reset at a memory write
that could write another word. This record gives each cause, its mend and the bench run
that shows it.

Bench runs
----------

The testbench run ``repairs`` joins one case for each fault, and the review's cases
below, each from a full reset of all four domains. ``scripts/bench_cases.sh`` builds the
bench on the RTL of a given revision and runs the named cases one by one. On release 1.2
every case of a fault fails with the symptom of that fault, at both TAPS settings. On
the repaired RTL (commit c897599) every case passes. ``late_completion`` guards the
release rule against the review's finding R1 and passes on release 1.2 as well.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Case
     - Fault
     - Failure on 146ccb4 at TAPS = 3 (TAPS = 4 differs only in data words and commands)
   * - ``events_before_priming``
     - 1
     - ``output word 24541c95 with no line expected (after 2 lines)``
   * - ``priming_after_reset``
     - 2a
     - ``line 2 cell 0: out_data 00000000, expected effb5081``
   * - ``smp_reset_after_restart``
     - 2b
     - ``line 2 cell 0: out_data e155e961, expected 00000000``
   * - ``late_window_release``
     - 3
     - ``beam0_ovf high for 1 clk_smp cycles, expected 0``
   * - ``release_enable_swap``
     - 4a
     - ``line 3 cell 480: out_data 00000000, expected fa16b1b3``
   * - ``release_reload``
     - 4b
     - ``line 2 cell 1000: out_data 00000000, expected c1ce62bc``
   * - ``release_smp_reset``
     - 4c
     - ``beam0_ovf high for 0 clk_smp cycles, expected 1``
   * - ``release_smp_reset_resumed``
     - 4
     - ``watchdog: command 3962 ... did not finish`` (a line whose slot a release freed never
       starts)
   * - ``drop_stale_slot``
     - 5
     - ``read 044: 00000000, expected 00000001 under mask 0000ffff``
   * - ``drop_smp_reset``
     - 6
     - ``read 044: 00000001, expected 00000000 under mask 0000ffff``
   * - ``cfg_reset_line_start``
     - 7
     - ``line 1 cell 0: out_data 00000000, expected 4e48c93e``
   * - ``late_completion``
     - review R1
     - passes

::

    scripts/bench_cases.sh 146ccb4 3 ... (twelve cases)   FAIL cases: 11 of 12 at TAPS = 3
    scripts/bench_cases.sh 146ccb4 4 ... (twelve cases)   FAIL cases: 11 of 12 at TAPS = 4
    scripts/bench_cases.sh c897599 3 ... (twelve cases)   PASS
    scripts/bench_cases.sh c897599 4 ... (twelve cases)   PASS

CI repeats the eleven failing cases on 146ccb4 as a bad input and runs ``repairs`` at
TAPS = 4. With the twelve runs the sign-off bench takes 15 to 20 s, against 10 s for
release 1.2's eleven.

Where two asynchronous events meet within a few cycles (an smp reset against a restart
descriptor, a cfg reset against a line start), the case sweeps a few fixed points across
the boundary and the bench takes the outcome from what it sees at the pins, for example
the ``beam_ovf`` of the window whose descriptor the reset may have cleared. In
``smp_reset_after_restart`` the reset at 3 ns after the event lands on the side where
release 1.2 was already right and stays in as a guard.

Causes and mends
----------------

**1. Events before the priming event.** The scheduler started every core reset with a
resynchronization that the first event of any kind took. It now takes an event only once
one has arrived with ``tx_first`` since the core reset, so neither the sequence index nor
a descriptor moves before the priming event.

**2. Start points across two clears.** The scheduler inferred a partition's clears from
``st_open`` and masked those that fell inside a restart. A restart sent while the core
reset's clear was still closing the crossing took that clear as its own, and a following
clear counted as an smp reset. The partition now reports each clear from the sample side
as it begins on its core side (new output ``st_smp_clear``), and only that report moves a
start point. A restart descriptor that reached the core side before that clear began is
lost with it, so the start point becomes the first descriptor sent while the crossing is
open again. One that reached it later is kept. The scheduler tells the two apart by the
fixed latency of four cycles between sending a descriptor and seeing a report of a clear
that began when the descriptor arrived.

**3. Late windows after a restart.** The stale release watched only the tag before the
restart's own. Each partition now has a stale bit per tag, set at a restart for every
tag but the restart descriptor's and cleared by the tag's next descriptor. A pending
stale slot is released at once, the tags taken in turn, one a cycle.

**4. Releases across a clear.** A release named only a tag, so a line older than a clear
freed the window of the same tag stored after it. The scheduler now numbers pulses
modulo 32 and counts the descriptors sent to each partition since its last clear. A
line's release goes to a partition where its oldest pulse's descriptor came after that
clear, or where it came within the eight before it and the slot turned pending before
the next descriptor for its tag, so that the slot holds a window that missed its
descriptor. A first form took, for every slot, the number of the latest descriptor of
its tag as the slot turned pending. The review below found that a long window completing
after seven quick events then took the number of the window eight later, and overran.

**5. A stale slot from before a disable.** A disabled partition got no releases, so its
last pulses stayed pending, and a window without a descriptor that met one was judged an
overrun, which the scheduler ignored as the partition was not synchronized. Every slot of
a partition is now stale while it is disabled and until its restart, and is released
during the 32 cycles before its clock gate closes and after the gate opens again. The
window then meets a free slot and is dropped and counted. The writer still judges a busy
slot before the descriptor, since a dropped window completes into its slot and can only
do so into a free one.

**6. An smp reset after a completion.** The reset cleared the slot's good bit while its
done toggle was still crossing, so the core side saw the completion with good = 0. The
good bit now has no reset or clear. It is written only when its slot completes and read
only while the slot is pending.

**7. A cfg reset at a line start.** The scheduler latched the line's placement and
weights one edge after the start, from registers that the cfg reset clears at any moment.
The scheduler now works from a copy in ``clk_core`` (``brr_settings``) that takes each
register write three edges after the register block performs it and returns to the
reset values two to three edges after the reset asserts, ``RUN`` and the enables one edge
ahead of the settings. No ``clk_core`` register samples a register that the cfg reset
clears, so one edge can no longer split between ``applied``, ``drain`` and the other
registers that read ``RUN`` and ``BEAM_EN``.

**8. A reset at a memory write.** Zero-delay simulation cannot show this fault: there a
reset lands between two edges, never inside a macro's setup window, so no run can fail
on it. The structure shows it. In release 1.2 the scheduler memories' enable, write,
address, data and mask pins were driven through logic from the register block's request
fields, which the cfg reset cleared asynchronously, and from the scheduler's read
requests, which the core reset cleared asynchronously and which steered the address mux.
A reset just before an edge could let the macro write with part of the address, data or
mask already changed. Now the enable, write and address pins are outputs of registers
without reset, loaded only at ``clk_core`` edges one cycle ahead of the access. The data
and mask pins come from the request fields, which no longer have a reset and are held
from the request until its completion. The address select depends only on the
``tx_event`` pin and a turn register for coefficient accesses, so a reset can change only
the enable and write bits, and a write is done whole at the addressed word or not at all.

Review
------

A fresh reviewer worked cases through the changed plan and RTL (design review, section
*Repairs of release 1.2*). It found three faults, which were mended before the top was
laid out, and four statements of the documents that the RTL did not bear out:

- R1, the late-completion case of fault 4 above (``overrun`` on all four beams at the
  window eight events after a window that completed after seven events 40 cycles apart).
- R2, a cfg reset 2 ns after the fifth edge after the last sample: the copy cleared the
  line settings with ``RUN``, so a line starting on that edge came out as 2,048 zero
  words. The settings now clear one edge later.
- R3, the coefficient memory's turn register, which a reset could catch in its setup
  window while it drove both the address select and the write enable. It now sits two
  registers without reset after the request, and one before the select.

Its trial cases joined ``repairs``. The survivors of the top's mutant draw on the
repaired RTL then got a case each: the kept-descriptor boundary swept in 5 ns steps (a
limit of five cycles in place of four fails there), a read-back and byte merge of
``CTRL``, a cfg reset just after a register write, and a window that missed its
descriptor in an smp reset and must still be released by its own line after the next
descriptor of its tag went out during a stall. The draw on the final RTL
(``signoff run --only lock,design,bench,coverage,mutants``) leaves one survivor, the test
enable of the ``clk_cfg`` gate inverted, which acts only in scan mode.

``reset_sweep`` failed at TAPS = 4 on release 1.2 and on the repair alike: the case placed
two sofs with the same tag in reopening gaps, and by the specification the second, with
the partition's last decided tag, is ignored. The case now draws another tag and passes
at both TAPS.

Layout
------

Both levels were built from a fresh checkout of commit 2bd5167 into an empty build
folder, with 8 threads, by ``make -k -j2 signoff`` (04:36 to 09:32, no failure). The
commits after 2bd5167 change the hand-off check, documents and records only.

- The partition changes in two places, the good bit without reset and the new output
  ``st_smp_clear``. It went from synthesis to its views in 57 minutes. After its ECO the
  stricter antenna deck (``scripts/check_antenna_strict.sh``, none may stand) flagged two
  nets at 200.14 and 200.66 at Metal4, a buffer input and inputs of a scan flop beside a
  buffer memory, which the kit's checker in OpenROAD passes, since it credits the
  driver's diffusion to every layer of the net. The flow's pass
  (``flow/antenna_strict.tcl``) put a diode at each of the 10 input pins under their
  gate shapes, and the deck's second round found no marker; the own check on the final
  GDS finds none either. Its whole sign-off run gave SIGNOFF PASS with 30 checks in
  789 s (8 jobs): power 7.755 mW, of which 4.109 mW is clock network, setup +0.090 ns,
  hold +0.063 ns at fast, mutants 29 of 30 and 16 of 20 control. Its release run gave
  SIGNOFF PASS with 30 checks in 1,191 s (6 jobs).
- The top went from its floorplan to its routed database in 33 minutes and through its
  ECO sessions in 133 minutes. The finish stage, which puts a buffer beside each of the
  231 data input ports and three at early register clock pins, ended its incremental
  global route with congestion (GRT-0115), which its detailed routing cleared: 158
  violations after the first iteration, one through most of the later ones, and none
  at the end.
  The hold rounds then added one buffer at fast and ended in their second round.

The top's whole run (``signoff run signoff/brr_top.toml``, 3,440 s at 8 jobs, beside its
release run) gave SIGNOFF PASS with 31 checks: power 50.096 mW against the goal of 64.0,
the top's own clock network 8.655 mW against 9.0, setup +1.086 ns, hold +0.060 ns at
fast, mutants 29 of 30 and 20 of 20, ``record`` within 2% of ``runs/signoff.csv``. The
top's release run ended after 1,838 s with its ``macros`` check, without a verdict or a
report; the cause was not examined, and the top has no release run on this build. The
own checks pass (README table); the top's stricter antenna run leaves one top net at
200.12 within the 220 that may stand (3,174 s, one thread). ``make handoff`` passed 317
of 317 items in 15 minutes. The hold check at ``scan_in[0]`` in functional mode, which
the top's netlist has and its views lack, starts at a ``clk_cfg`` register of the
register interface (``u_regs.w_data[16]_reg``), while the port is timed on ``clk_core``;
the views carry no arc for a clock generated inside the block, and the check now lists
it apart, as it lists the register interface's ports.

An earlier build of the same RTL, in a cached folder and without the stricter antenna
pass, had left the two partition nets standing, and its top's ``record`` check had
failed against release 1.2's figures, which were then renewed.

Not settled
-----------
- After a clear, a window that missed its descriptor and whose drop reaches the core side
  only after the next descriptor for its tag was sent (a sof just before the bound of the
  interface specification, or ``clk_smp`` stopped between the sof and the drop) is not
  released by its own line, and the window eight events later overruns, which the
  restart recovers.
- A window that meets a slot left from before a disable within about 150 ns of the enable,
  before the stale release has crossed, is still judged an overrun and not counted. It
  needs the slot's completion to have reached the core side only after the gate closed,
  that is ``clk_smp`` stopped through the 32 cycles of the drain.
