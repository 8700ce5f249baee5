Releases by pulse
=================

The repaired release 1.2 (commit 5c388c0) still broke the specification in three cases of
the same two causes: a line's release that freed a later window of the same tag, and a
window without a descriptor that met a slot left from before a disable. This record gives
each case, its cause, the mend and the bench runs that show it.

Cases
-----

**A. A late line frees a window 32 pulses younger.** With every partition disabled, line
L stalls on ``out_ready`` while events run on to L + 32 - TAPS. The enable then applies at
the end of line L, line L + 1 starts as a zero line, and the next event E = L + 33 - TAPS
restarts every partition. Window E + 1 completes while line L + 1 is still being output,
and line L + 1's release of pulse L + 2 - TAPS freed it, since both carry the same tag and
the same number modulo 32. Line E + TAPS came out as 2,048 zero words. The scheduler told
pulses apart by their age against the descriptors sent since the last clear, counted
modulo 32.

**B. A window that lost its descriptor to an smp reset stays pending.** An smp reset after
event t - 1 takes window t's descriptor, and window t is dropped at its sof. ``clk_smp``
stops right after that sof and runs again only after event t + 7, which sends the
descriptor of window t + 8 on the same tag. The drop then reaches the core side, and the
release of pulse t was not sent, because the scheduler took a slot that turned pending
after a descriptor of its tag for the newer window. Window t + 8 overran.

**C. A window without a descriptor overruns on a slot from before a disable.** Partition 0
finishes window w with ``clk_smp`` stopping before the completion crosses, and is disabled
and later enabled with no line in progress. Window w + 8, whose event came while the
partition was disabled, meets the slot of window w before the stale release has crossed
back. The writer judged the busy slot before the missing descriptor, so the window was an
overrun with one ``beam_ovf`` pulse and no count, and the scheduler ignores the overrun
flag of a partition that has not restarted.

Mends
-----

A and B are one cause: the scheduler inferred which window a slot holds. Each descriptor
now carries bits 4:3 of its pulse number (``sch_desc_lap``), the writer keeps them with
the descriptor and records with each completed slot the pulse that the window holds, and
the partition reports it on ``st_known`` and ``st_lap``. A window without a descriptor
holds the pulse eight after the last descriptor of its tag, or, with no descriptor of its
tag since the last clear, the pulse that the clear took, which is reported as unknown.
(Commit 7052ba8 narrows that last case to windows whose tag had no descriptor at the
partition's core side when the sof came: record *Windows before their descriptor*.)

In place of the modular ages the scheduler counts, for each partition, the line releases
still to come whose pulse had its descriptor before the partition's last clear: at a
restart the line in progress and the lines before the restart window, at a clear from the
sample side the same up to the first kept descriptor. The count is kept in lines, so no
lag of the events aliases it; it is taken from the line credit, which stops at 15 events
ahead, a lead that only zero lines reach. A counted release frees only a slot of unknown pulse,
and only the last counted release of its tag does so. Any other release frees only the
slot that reports its pulse. A slot of unknown pulse whose tag has no counted release left
is released at once, one tag a cycle, with the stale slots.

For C the writer now marks every slot that is busy while the partition is disabled. A
window without a descriptor that meets such a slot is dropped with its ``beam_ovf`` pulse
and leaves the slot alone. Its count reaches ``DROP_COUNT`` through a two-bit Gray count
and the partition output ``st_drop``, since a second completion on a pending slot would
cancel the pending one. A window that meets any other busy slot is an overrun as before.

Bench runs
----------

The sign-off bench holds twelve runs at most, so the cases are appended to six of its
runs, each after that run's earlier part, which stays byte for byte as it was. The lines
stored per run stay within the bench's 192.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Run
     - Appended case
     - Lines, TAPS = 3
     - Lines, TAPS = 4
   * - ``overrun``
     - ``release_lap_later`` (A, at E and one event earlier)
     - 15 to 25
     - 17 to 29
   * - ``reset_each``
     - ``release_late_drop`` (B, ``clk_smp`` stopping at the third or fourth edge of the
       window's start command; the second or third before commit 7cc5b81)
     - 15 to 39
     - 15 to 39
   * - ``reset_all``
     - ``release_late_drop_tags`` (B on each of the eight tags)
     - 5 to 101
     - 5 to 101
   * - ``beam_gate``
     - ``drop_busy_slot`` (C on partition 0, sof 2 to 12 cycles after ``BVALID``)
     - 10 to 136
     - 10 to 148
   * - ``smp_stops``
     - ``drop_busy_slot_beams`` (C on partitions 1 to 3)
     - 17 to 80
     - 24 to 93
   * - ``reset_sweep``
     - ``smp_reset_restart_overrun`` (an smp reset around a restart descriptor's report)
     - 11 to 46
     - 11 to 46

On commit 5c388c0, ``scripts/bench_cases.sh 5c388c0 3`` fails five of the six runs, each
after its appended case begins, and CI repeats this as a bad input::

   FAIL smp_stops: read 044: 00000000, expected 00000001 under mask 0000ffff (command 475, 822963416)
   FAIL beam_gate: read 044: 00000000, expected 00000001 under mask 0000ffff (command 721, 1108807228)
   FAIL reset_each: beam0_ovf high for 1 clk_smp cycles, expected 0 (command 623, 1388109467)
   FAIL reset_all: beam0_ovf high for 1 clk_smp cycles, expected 0 (command 331, 512581539)
   FAIL overrun: line 3 cell 0: out_data 00000000, expected 3c0b0b28 (command 792, 950086700)
   FAIL cases: 5 of 5 at TAPS = 3

``reset_sweep``'s case passes there as well. It holds the line of the window lost at a
restart until window E + 8 arrives, so that a kept-descriptor bound of five cycles
instead of four, which frees that slot early, is seen. On the mended RTL (commit fd5ee05)
every run passes at TAPS = 3 and 4. A sof up to about five ``clk_smp`` cycles after
``BVALID`` can precede the enable at the sample side and is then ignored, which case C
accepts as the other outcome, so only its later sofs (6 to 12 cycles) tell the two RTLs
apart. The bench's RTL simulation time rose from 13.9 s to 24.9 s.

Mutants
-------

The function runs of both levels (``signoff run --only lock,design,bench,coverage,mutants``)
on the mended RTL first left four new survivors: the kept-descriptor bound (top 21), the
slot marking (top 22), the pulse record of a starting window (top 28) and the overrun
term of a window with a descriptor (partition 92). Each of the cases above was checked
against a copy of the RTL with that one mutation, and each copy fails its run. With the
cases the top catches 29 of 30 and 20 of 20 (survivor 3, scan mode) and the partition 28
of 30 and 16 of 20 (survivors 10, 11, 97, 100, 101, 110). Partition survivor 11 changes
``st_lap`` only while its slot is not pending. The scheduler reads ``st_lap`` only where
``st_pend`` of the same slot, registered on the same edge from the same condition, is
set, so no bench at the top can see it, as with survivor 10.

Layout
------

The mended RTL was built into an empty build folder with 8 threads. The partition's
global route ended with no overflow, and detailed routing with no violation. Its first
whole run (``signoff run signoff/brr_beam.toml``) failed two checks:

::

   fail recovery/func/slow_1p08V_125C: -0.1211 ns (at least 0), rst_core_n to tap_data[78]_reg/RESET_B; 20 of 1821 endpoints miss, by 1.659 ns in all
   fail unlisted/func: 28 crossings with no [[crossing]] entry: drop_count[1]_reg (clk_smp) to u_rd.u_drop.stage1[1]_reg (clk_core), ...

The crossings are the new Gray count, lap bits and slot records, now listed with the
kinds of their neighbours. The recovery path runs from the port through seven buffers of
the reset fan-out, five of them ``sg13g2_buf_1``. The mend adds about 100 reset flops to
the partition, and the ECO, which repaired hold alone, read the same path at +0.099 ns in
its own timing of its result. A trial ECO with setup repair on sign-off's extraction of
``6_final`` started at -0.061 ns, so sign-off read the ECO's result 0.06 ns worse than
the ECO read its input. The ECO now repairs setup before hold, to a margin of 0.15 ns
(``BEAM_SETUP_MARGIN``); it upsized 9 cells and reached +0.153 ns in its own timing.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Partition, whole run
     - Repaired (2bd5167)
     - Mended
   * - Verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 29 checks, ``record`` written
   * - Setup, slow
     - +0.090 ns
     - +0.111 ns (recovery, ``rst_core_n`` into ``u_rd.queue_offset1[39]_reg``)
   * - Hold, fast
     - +0.063 ns
     - +0.055 ns (removal, ``rst_core_n`` into ``u_rd.descriptor_end[4]_reg``)
   * - Power, typical
     - 7.755 mW (clock 4.109)
     - 7.983 mW (clock 4.101)
   * - Cells, synthesis and placed
     - 15,490 and 20,408
     - 15,749 and 20,840
   * - Registers
     - 1,970
     - 2,109
   * - Utilization (sign-off)
     - 53.11%
     - 53.58%
   * - Wire length
     - 1.029 m
     - 1.114 m
   * - Mutants, all and control
     - 29 of 30, 16 of 20
     - 28 of 30, 16 of 20

.. image:: beam_layout.png

The routed partition of the mended design (``make beam-layout-image``) keeps the
floorplan of the repaired one: the four buffer memories in two rows with their pins
facing the central band, the column channel between them, and the port bands at the
north and south edges.

The partition's figures moved beyond the record's 2% with the mend (cells, power, wire
length, endpoints), so its whole run was repeated with ``--record``: SIGNOFF PASS with 29 checks, the
``record`` check not applicable in the run that writes it. The release run
(``signoff run signoff/brr_beam.toml --release``, 6 jobs) then gave SIGNOFF PASS with 30
checks, its ``record`` within 2%. The top's global
route ended with no overflow, slack +0.209 ns setup and +0.081 ns hold at slow before its
repairs. After its ECO sessions its own timing on sign-off's extraction reads setup
+0.772 ns at slow and hold +0.061 ns at fast, and scan shift, reset release and
four-state pass on its routed netlist. Its whole run and the checks across the levels
were not run when this record was written.
