======================
Petoskey-BRR interface
======================

From outside, Petoskey-BRR has four beam buses on the south edge, each delivering one
complex sample per ``clk_smp`` cycle, a transmit-event input and a 32-bit output stream on
the north edge, and an AXI4-Lite register port on the west edge together with the clocks,
resets and test controls. Every rule that a testbench needs at these ports is given here.
The arithmetic of a merged cell and the placement of a window are given in the
specification, sections Data flow and Merge.


Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 30 6 7 10 8 39

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``beam<b>_data`` (b = 0 to 3)
     - in
     - 32
     - clk_smp
     - south
     - Complex sample, I in 31:16, Q in 15:0, two's complement.
   * - ``beam<b>_valid``
     - in
     - 1
     - clk_smp
     - south
     - Sample present in this cycle.
   * - ``beam<b>_sof``
     - in
     - 1
     - clk_smp
     - south
     - First sample of a segment, valid with ``beam<b>_valid``.
   * - ``beam<b>_tag``
     - in
     - 3
     - clk_smp
     - south
     - Transmit-event count mod 8 of the window, valid with ``beam<b>_sof``.
   * - ``beam<b>_ovf``
     - out
     - 1
     - clk_smp
     - south
     - One cycle high per dropped window.
   * - ``tx_event``
     - in
     - 1
     - clk_core
     - north
     - One-cycle strobe per transmit event.
   * - ``tx_tag``
     - in
     - 3
     - clk_core
     - north
     - Beamformer's event count mod 8, valid with ``tx_event``.
   * - ``tx_first``
     - in
     - 1
     - clk_core
     - north
     - With ``tx_event``. The next event is entry 0 of the stagger sequence.
   * - ``out_data``
     - out
     - 32
     - clk_fmt
     - north
     - Merged cell, I in 31:16, Q in 15:0.
   * - ``out_valid``
     - out
     - 1
     - clk_fmt
     - north
     - Word present.
   * - ``out_last``
     - out
     - 1
     - clk_fmt
     - north
     - High with the word of cell 2047.
   * - ``out_ready``
     - in
     - 1
     - clk_fmt
     - north
     - Formatter takes the word.
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 12
     - clk_cfg
     - west
     - Byte addresses.
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_bready``, ``s_axi_arvalid``,
       ``s_axi_rready``
     - in
     - 1
     - clk_cfg
     - west
     - AXI4-Lite handshakes.
   * - ``s_axi_wdata``
     - in
     - 32
     - clk_cfg
     - west
     -
   * - ``s_axi_wstrb``
     - in
     - 4
     - clk_cfg
     - west
     - Byte strobes.
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``,
       ``s_axi_rvalid``
     - out
     - 1
     - clk_cfg
     - west
     - AXI4-Lite handshakes.
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - out
     - 2
     - clk_cfg
     - west
     - Always OKAY (0).
   * - ``s_axi_rdata``
     - out
     - 32
     - clk_cfg
     - west
     -
   * - ``cfg_phase``
     - out
     - 1
     - clk_core
     - west
     - High in the ``clk_core`` cycle that ends on a rising edge of ``clk_cfg``. Low while
       the divider is held.
   * - ``clk_core``, ``clk_smp``, ``clk_fmt``
     - in
     - 1
     -
     - west
     - 105 MHz, 80 MHz and 100 MHz clocks.
   * - ``rst_core_n``, ``rst_cfg_n``, ``rst_smp_n``, ``rst_fmt_n``
     - in
     - 1
     -
     - west
     - Active-low resets, one per domain.
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - west
     - Low in functional mode.
   * - ``scan_in``
     - in
     - 10
     - shift
     - west
     - Chain inputs.
   * - ``scan_out``
     - out
     - 10
     - shift
     - west
     - Chain outputs: bits 2 to 9 carry the partitions' chains (2b + 2 on clk_core,
       2b + 3 on clk_smp for partition b), bits 0 and 1 the top's. Defined only while
       shifting (``test_mode`` and ``scan_en`` high); in functional mode they follow
       the chains' last flops and carry no meaning.

``clk_cfg`` never leaves the block. The AXI master runs on ``clk_core`` and uses
``cfg_phase`` as its clock enable (see the integration notes). There are no AWPROT or
ARPROT ports.


Beam bus
========

Each beam bus delivers at most one sample per ``clk_smp`` cycle, taken on the rising edge
where ``beam<b>_valid`` is high. A receive window is one or two segments. Each segment
starts with a sample that has ``beam<b>_sof`` high and carries the window's tag on
``beam<b>_tag``. Both segments of a window carry the same tag. A sof with a tag different
from the window in progress starts a new window. ``beam<b>_sof`` and ``beam<b>_tag`` are
ignored when ``beam<b>_valid`` is low.

Sample n of a segment (n counted over valid samples from its sof, the sof sample being 0)
is stored at beam-local cell offset + n, where the offset comes from the window's
descriptor (specification, section Descriptors). Cycles with ``beam<b>_valid`` low and
periods with ``clk_smp`` stopped do not advance n. For a descriptor with two segments the
beamformer sends segment 0 over cells off0 to g0 - 1 and segment 1 over off1 to end, with
the gap's ``clk_smp`` stop between them. For one segment it sends off0 to end.

The window of event t has tag t mod 8. Its descriptor is made at event t - 1, so a window
is written only if that event was processed with the partition enabled and the crossing
open. Windows may lag their events. The first sof of the window of event t must come
before event t + 7, and so must the sof of its second segment, because the descriptor of
window t + 8, sent at event t + 7, has the same tag and replaces that of window t. The
outcomes at a window's first sof are:

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Case
     - Outcome at the ports
   * - Descriptor valid, slot free
     - Window stored. No ``beam_ovf``.
   * - Slot still in use by an unfinished line (overrun)
     - Dropped without completion, one ``beam_ovf`` pulse, not counted in
       ``DROP_COUNT``. The block restarts all enabled partitions after the current line
       (see Overrun).
   * - No valid descriptor for the tag
     - Dropped, one ``beam_ovf`` pulse, counted in ``DROP_COUNT``, and every line using
       the pulse treats it as blind over the whole line. A slot still held from before
       the partition was disabled is in use by no line, so such a window is dropped and
       counted, not overrun.
   * - Previous window still incomplete
     - Previous window dropped with one ``beam_ovf`` pulse and counted. The new window is
       then judged as above.
   * - Partition disabled, smp domain in reset, or crossing closed
     - Samples ignored. No ``beam_ovf``, nothing counted. Disabling a partition abandons
       its window in progress without a completion.
   * - Sof between two crossing clears (a restart or core reset that comes while an
       earlier clear ends, while the sample side is already open)
     - Dropped, one ``beam_ovf`` pulse, not counted in ``DROP_COUNT``, since the second
       clear removes the completion before the core side sees it.

``beam<b>_ovf`` is high for one ``clk_smp`` cycle per dropped window, 2 to 4 cycles after
the sof that caused it. When one sof drops two windows, ``beam<b>_ovf`` is high 2 and 4
cycles after it, with a low cycle between. A sof with the window's tag
beyond the descriptor's segment count is ignored together with the samples after it. The
writer remembers the tag of the last window it decided (stored, dropped, overrun,
completed or abandoned by a clear): a later sof with that tag, and its samples, are ignored
without ``beam_ovf`` until a descriptor for that tag arrives or the partition is disabled.
Samples that belong to no window are ignored without ``beam_ovf``.

The descriptor of window t reaches the partition's sample side about 10 ``clk_core`` and
6 ``clk_smp`` cycles after event t - 1. A window whose first sof comes earlier, because
``clk_smp`` stopped across event t - 1, is dropped as having no descriptor.


Transmit events
===============

``tx_event`` is high for one ``clk_core`` cycle per transmit event, with ``tx_tag`` and
``tx_first`` valid in the same cycle. Consecutive events must carry consecutive tags, and
events must be at least 32 ``clk_core`` cycles apart. The block does not check either
rule. For lines to keep pace, the mean pulse interval must be at least the line time of
about 21 us.

The stagger index of the event after event t is 0 if ``tx_first`` came with event t,
otherwise idx(t) + 1, wrapping from ``SEQ_LAST`` to 0. ``tx_first`` is therefore given with
the event before the first event of a new sequence, and may come at any position in a
sequence. An index above ``SEQ_LAST`` (after ``SEQ_LAST`` is lowered, or cleared by a cfg
reset) counts on to 255 and wraps to 0.

After a core reset the block ignores every ``tx_event`` until one arrives with
``tx_first``. That event is the priming event. It takes its tag as the block's numbering,
sends the descriptors for the next window (from stagger entry 0) and has no descriptor of
its own. Its window is never stored. If it arrives it is either ignored, when its sof
reaches a partition while that partition's crossing is still being cleared, dropped with
``beam_ovf`` and counted, or, when its sof falls between two clears, dropped with
``beam_ovf`` and not counted. Each outcome is correct, and the order is free. The
first window stored is that of the event after the priming event, and the first line
output is the one whose oldest pulse is that window.

After an smp reset alone, or a restart, no ``tx_first`` is needed. The sequence goes on,
and the window of the first event processed after the crossing reopens is lost in the
same two ways.

``tx_event`` is ignored while the core domain is in reset.


Output stream
=============

``out_data``, ``out_valid``, ``out_last`` and ``out_ready`` follow the AXI4-Stream rules.
A word is transferred on a ``clk_fmt`` edge where ``out_valid`` and ``out_ready`` are both
high, and ``out_data`` and ``out_last`` are held while ``out_valid`` is high and
``out_ready`` is low. Each line is exactly 2,048 words, cells m = 0 to 2047 in order, and
``out_last`` is high with the word of cell 2047 and only then.

Lines leave in pulse order. A skipped line (one that the scheduler did not start, see
specification, section Lines) leaves no words. A line that no partition joins, for example
while the partitions wait to rejoin after an smp reset, is output as 2,048 zero words.
``out_ready`` may be low for any time. The block then holds back lines and, past four
stored windows of headroom (five with TAPS = 3), drops windows with an overrun.

The only breaks in these rules are resets. A core or fmt reset may take ``out_valid`` low
while it is high and not accepted, and the interrupted line never gets its ``out_last``.
The first word after the output resumes is cell 0 of a line.

With ``out_ready`` always high, a line's last word is accepted at most 2,300 ``clk_core``
cycles after the ``clk_smp`` edge that delivers the last sample of window k (the
specification's limit, derived in the specification, section Line time).


Registers
=========

The register port is AXI4-Lite with 12-bit byte addresses and 32-bit data on ``clk_cfg``.
Address bits 1:0 are ignored. Every reset value is 0. Unmapped addresses read 0, and
writes to them or to read-only registers are ignored, all with response OKAY. Bits not
listed read 0 and ignore writes. Register writes honour ``WSTRB`` by byte.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 10 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - [0] ``RUN``. [7:4] ``BEAM_EN[3:0]``, partition enable requests.
   * - 0x004
     - ``SEQ_LAST``
     - RW
     - 0
     - [7:0] index of the stagger sequence's last entry.
   * - 0x010 + 4b
     - ``SEG_START<b>``
     - RW
     - 0
     - [10:0] start_b, first merged cell of beam b, 0 to 1536.
   * - 0x020 + 4b
     - ``WEIGHT<b>``
     - RW
     - 0
     - [15:0] overlap weight of beam b, signed, 1.0 = 16384.
   * - 0x040
     - ``STATUS``
     - RO
     - 0
     - [3:0] partitions enabled now (applied). [8] line active.
   * - 0x044
     - ``DROP_COUNT``
     - RO
     - 0
     - [15:0] windows completed with good = 0, counted once in each partition that
       drops them (a window dropped in four partitions counts 4). Wraps.
   * - 0x048
     - ``ZERO_COUNT``
     - RO
     - 0
     - [15:0] cells forced to zero by two or more blind pulses. Wraps.
   * - 0x04C
     - ``LINE_COUNT``
     - RO
     - 0
     - [15:0] lines that issued their last read. Wraps.
   * - 0x050
     - ``OVERRUN_COUNT``
     - RO
     - 0
     - [15:0] overrun restarts. Wraps.
   * - 0x400 to 0x7FC
     - ``STAGGER[i]``
     - RW
     - none
     - Stagger memory word i = addr[9:2], all 32 bits.
   * - 0x800 to 0xFFC
     - ``COEF[i]``
     - RW
     - none
     - Coefficient word i = addr[10:3]. addr[2] = 0 selects bits 31:0, 1 selects bits
       63:32.

``CTRL`` reads back as written. ``STATUS`` shows what the scheduler has applied.
``RUN`` takes effect at once. No line starts while it is 0, and a line in progress
finishes. ``RUN`` leaves the partition enables as they are. ``BEAM_EN`` takes effect at the
next line boundary, or at once when no line is active, and a partition is enabled when its
``BEAM_EN`` bit is 1. The counters and ``STATUS`` are held in the core domain, cleared by
``rst_core_n`` and not by ``rst_cfg_n``. A disabled partition adds nothing to
``DROP_COUNT``.

The memories are not cleared by any reset, and a word reads as unknown until written. A
memory write honours ``WSTRB`` by byte, and a coefficient write changes only the half that
addr[2] selects.

AXI behaviour
-------------

* The write address and write data channels are accepted independently, in either order
  or together. The write is performed once both are held, and ``BVALID`` follows. One
  write is outstanding at a time: ``AWREADY`` and ``WREADY`` stay low from the acceptance
  of a channel until the B handshake completes.
* One read is outstanding at a time. ``ARREADY`` stays low from the AR handshake until the
  R handshake completes. ``RDATA`` and ``RRESP`` are held while ``RVALID`` is high.
* If a read and a write are both ready to be performed in the same cycle, the write goes
  first, so a read of the same address returns the new value.
* Every access completes, with ``BVALID`` or ``RVALID`` offered, within 16 ``clk_cfg``
  cycles of being offered (``AWVALID`` and ``WVALID`` both asserted, or ``ARVALID``
  asserted). This holds while a line is stalled by ``out_ready`` or by ``rst_fmt_n``.
* While cfg is in reset, ``AWREADY``, ``WREADY``, ``ARREADY``, ``BVALID`` and ``RVALID``
  are low. An access cut by a cfg reset is lost. A memory write in flight at that moment
  may or may not have been performed.

The bound of 16 cycles has ample margin. A register access completes in two ``clk_cfg``
cycles. A memory access waits for at most the scheduler's own reads. These are one
stagger read per event or the TAPS + 1 coefficient reads of a line start, at most six
``clk_core`` cycles, and a coefficient access one cycle more for its turn. The access
takes two cycles, since the memory's pins are registered, and the read data register one
more, and the return is aligned to ``clk_cfg``. The worst case is about 16 ``clk_core``
cycles, or 8 ``clk_cfg`` cycles. The memories are never read during a line, so a stalled
line holds up no access.


Shared resources
================

The table gives the outcome wherever two requests can meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Meeting
     - Outcome
   * - AXI access to the stagger memory and the scheduler's read at a ``tx_event``
     - The event's read goes first and the AXI access waits. A write to the entry being
       read leaves the event with the old entry.
   * - AXI access to the coefficient memory and the copy at line start
     - The copy takes TAPS + 1 consecutive cycles and goes first. An access that has taken
       its turn holds off a line start for one cycle. Each line uses each word as it stood
       when the copy read it. A word written as two halves can be copied
       between them, with one half new.
   * - AXI write to a stagger entry after its event
     - Lines use the entry as read at the event of their pulse, kept in registers by tag.
       The new value reaches the event that next uses that index.
   * - AXI read and write in the same cycle
     - The write goes first.
   * - ``CTRL`` write during a line
     - ``RUN`` = 0 lets the line finish and starts no new one. ``BEAM_EN`` changes apply
       after the line's last read. Reading ``CTRL`` returns the written value at once.
   * - ``SEG_START<b>``, ``WEIGHT<b>``, ``SEQ_LAST`` write while running
     - Descriptors use ``SEG_START<b>`` as it stands at their event. A line uses
       ``SEG_START<b>`` and ``WEIGHT<b>`` as they stand at its start. ``SEQ_LAST`` applies
       from the next event. A change of ``SEG_START<b>`` while ``RUN`` = 1 therefore gives
       up to TAPS lines read with a start that differs from their windows' placement.
       Change it while ``RUN`` = 0. The scheduler sees a register write two
       ``clk_core`` cycles after ``BVALID`` rises.
   * - Counter read while it changes
     - Either the old or the new value. The order is free.
   * - Write and read at one buffer slot
     - Never in the same cycle. A slot is written only when free and read only while
       pending.
   * - Release of a slot and the sof of the window that reuses it
     - The window is stored if its sof reaches the writer after the release has crossed
       into ``clk_smp``, at most four ``clk_smp`` cycles after the release at the
       partition, and is an overrun otherwise.
   * - FIFO full
     - Never written when full. The scheduler holds back issue instead.
   * - FIFO empty
     - ``out_valid`` low. A word is never read before it is written.
   * - Overrun during a line
     - The line finishes normally, and all enabled partitions restart at the first
       ``tx_event`` after it has issued its last read.
   * - Enable of a partition and the window of the enabling event
     - The window is lost, ignored or dropped with ``beam_ovf``, as for the priming event.
       The order is free.


Overrun
=======

A window that finds its slot still in use is dropped without completion, and the
partition's overrun flag is set. The scheduler finishes the current line, starts no new
line until the restart, and at the first ``tx_event`` after the current line has issued
its last read restarts every enabled partition. ``OVERRUN_COUNT`` increments once per
restart. The window of that event is lost as for the priming event, and the first line
after the restart is the one whose oldest pulse is the window of the next event. Lines
whose pulses span the overrun are skipped. A pulse that completes while every line that
would use it is skipped is released at once, so its slot is free for the window eight
events later.


Resets
======

Each reset asserts asynchronously and releases synchronously, and each domain is out of
reset at most three of its own cycles after its pin deasserts. A reset applied while its
own clock is stopped takes effect at once and is released two own cycles after the clock
restarts. No reset needs another domain's clock to assert. No port accepts a transfer
while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 20 16 50

   * - Reset
     - Minimum length
     - Out of reset
     - Ports while in reset
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles, 38.1 ns
     - 3 cycles, 28.6 ns
     - ``tx_event`` ignored. ``cfg_phase`` keeps running.
   * - ``rst_cfg_n``
     - 4 ``clk_cfg`` cycles, 76.2 ns
     - 3 cycles, 57.1 ns
     - AXI ready and valid outputs low. ``cfg_phase`` low.
   * - ``rst_smp_n``
     - 4 ``clk_smp`` cycles, 50.0 ns
     - 3 cycles, 37.5 ns
     - Beam samples ignored, ``beam_ovf`` low.
   * - ``rst_fmt_n``
     - 4 ``clk_fmt`` cycles, 40.0 ns
     - 3 cycles, 30.0 ns
     - ``out_valid`` and ``out_last`` low.

The minimum lengths hold while the domain's clock runs. For cfg the length is counted in
``clk_cfg`` cycles with ``clk_core`` running, since ``clk_cfg`` is held during the reset.

Each reset alone
----------------

``rst_core_n`` alone resets the scheduler, the merge, every partition's read side, the FIFO
write side, the partition clock gates (all closed) and the counters. The FIFO and the word
count for ``out_last`` are cleared, so ``out_valid`` drops until a new line arrives and
the first word is cell 0. The registers keep their values, and the partitions that
``CTRL`` enables are enabled again as soon as the core domain leaves reset. The block then
waits for the priming event. AXI keeps working throughout, and ``clk_cfg`` and
``cfg_phase`` keep running.

``rst_cfg_n`` alone returns every register to 0 (``RUN`` = 0, no partition enabled). The
line in progress finishes with its settings, and then every partition is disabled. The
counters and the memories keep their contents. After release, the first AXI request is
accepted within two ``clk_cfg`` cycles of the domain leaving reset.

``rst_smp_n`` alone clears every partition's writer, descriptors and slot status, and
through the crossing-clear handshake also the core side of each. A partition that was
joined to the line in progress leaves it. The merge treats its beam as not joined for the
rest of that line, which still has 2,048 words and its ``out_last``. Beam samples are
ignored until the crossing reopens, at most 16 ``clk_smp`` cycles after the domain leaves
reset while ``clk_core`` runs (later if the partition's clock is gated). The window of the
event in progress is lost, and windows from the first descriptor sent after the crossing
reopened are stored.

Lines go on in sequence. A partition is required again for line k (line k waits for its
window k) once window k's descriptor was sent after the crossing reopened, and is joined
to line k once the oldest pulse of line k has such a descriptor. While no partition is
required, lines start on their events alone. Lines between the clear and the rejoin are
output as zero lines. If the first descriptor after the reopening goes out at event t, for
window t + 1, lines up to t + TAPS - 1 are zero lines and line t + TAPS is the first with
data again.

``rst_fmt_n`` alone clears the FIFO, the word count and the skid register. The line in
progress is abandoned. No more of its words are written, its oldest pulse is released,
and the next line starts once the crossing reopens, with cell 0 as its first word.
``out_valid`` stays low while the fmt domain is in reset or its crossing is closed.

Several resets together behave as the union of the above. With all four asserted, the
block starts as from power-up.


Clock stops
===========

``clk_smp`` may be stopped at any phase, high or low, for any time, and restarted without
notice to the block. Every high and low phase that the source produces, including the
first after a restart, must be at least 5.0 ns. No sample is lost, repeated or corrupted
by a stop. A stop normally falls in a transmit gap between the two segments of a window,
but one inside a segment is equally safe, since only valid samples advance the cell.

``clk_fmt`` may also be stopped under the same pulse-width rule. This has the effect of
``out_ready`` held low.

``clk_core`` must run continuously in functional mode. It also produces ``clk_cfg``.

The top stops a partition's ``clk_core`` itself, through ``BEAM_EN``. This is not visible
at a port beyond ``STATUS`` and the beam bus behaviour of a disabled partition. A
disabled partition stores nothing, raises no ``beam_ovf`` and adds no count. After its
enable is applied it loses the window of the next event and rejoins at the first line
whose oldest pulse is the window after that.

A stopped clock only delays a crossing-clear handshake, so a reset of one domain while the
other side's clock is stopped completes once that clock runs again.


Partition ports
===============

``brr_beam`` has parameter ``TAPS``. Every port except clocks, resets, scan control and
``sch_enable`` is registered at the partition's edge. The partition's ``clk_core`` is gated
while it is disabled, so ``sch_enable`` goes straight into its ``clk_smp`` synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 24 6 10 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - Gated partition clock from the top.
   * - ``clk_smp``
     - in
     - 1
     -
     - Sample clock.
   * - ``rst_core_n``, ``rst_smp_n``
     - in
     - 1
     -
     - Already synchronized in the top.
   * - ``beam_data``
     - in
     - 32
     - smp
     - South edge, as at the top.
   * - ``beam_valid``, ``beam_sof``
     - in
     - 1
     - smp
     - South edge.
   * - ``beam_tag``
     - in
     - 3
     - smp
     - South edge.
   * - ``beam_ovf``
     - out
     - 1
     - smp
     - South edge.
   * - ``sch_enable``
     - in
     - 1
     - core (top, ungated)
     - Level. Not registered at the edge, straight into its ``clk_smp`` synchronizer.
   * - ``sch_rd_valid``
     - in
     - 1
     - core
     - Read command for cell ``sch_rd_cell`` of the line whose newest tag is
       ``sch_rd_tag``.
   * - ``sch_rd_cell``
     - in
     - 9
     - core
     -
   * - ``sch_rd_tag``
     - in
     - 3
     - core
     -
   * - ``sch_coef``
     - in
     - 16 x TAPS
     - core
     - The cell's coefficients, tap j in [16j + 15:16j]. Travel with the command.
   * - ``sch_desc_valid``
     - in
     - 1
     - core
     - One-cycle strobe with a descriptor.
   * - ``sch_desc_tag``
     - in
     - 3
     - core
     -
   * - ``sch_desc_lap``
     - in
     - 2
     - core
     - Bits 4:3 of the window's pulse number, whose bits 2:0 are the tag.
   * - ``sch_desc_off0``, ``sch_desc_off1``, ``sch_desc_end``
     - in
     - 9
     - core
     -
   * - ``sch_desc_two``, ``sch_desc_restart``
     - in
     - 1
     - core
     -
   * - ``sch_rel_valid``
     - in
     - 1
     - core
     - Release the slot of ``sch_rel_tag``.
   * - ``sch_rel_tag``
     - in
     - 3
     - core
     -
   * - ``ip_valid``
     - out
     - 1
     - core
     - 7 ``clk_core`` edges after the edge that samples ``sch_rd_valid``.
   * - ``ip_data``
     - out
     - 32
     - core
     - Interpolated {I, Q}. Holds its last value while ``ip_valid`` is low.
   * - ``st_pend``
     - out
     - 8
     - core
     - Per tag: window completed and not yet released.
   * - ``st_good``
     - out
     - 8
     - core
     - Per tag: 1 written, 0 dropped. Valid where ``st_pend`` is 1.
   * - ``st_known``
     - out
     - 8
     - core
     - Per tag: the slot's pulse is known. Valid where ``st_pend`` is 1.
   * - ``st_lap``
     - out
     - 16
     - core
     - Per tag t, bits [2t + 1:2t]: bits 4:3 of the pulse that the slot holds. Valid where
       ``st_known`` is 1.
   * - ``st_overrun``
     - out
     - 1
     - core
     - Sticky until the next restart.
   * - ``st_drop``
     - out
     - 1
     - core
     - One-cycle pulse for each window dropped without a descriptor on a slot held from
       before a disable.
   * - ``st_open``
     - out
     - 1
     - core
     - Crossing open (clear handshake finished).
   * - ``st_smp_clear``
     - out
     - 1
     - core
     - One-cycle pulse as a clear requested by the sample side (an smp reset) begins on
       the core side, two ``clk_core`` edges before the scheduler sees it.
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - shift
     - [0] ``clk_core`` chain, [1] ``clk_smp`` chain. Outputs 0 until stitched.

A read command at the port is registered at edge -1, the macros read at edge 0, and
``ip_valid`` with ``ip_data`` appear after the output register at edge 6, 7 ``clk_core``
edges after the edge that samples ``sch_rd_valid``, through 8 register stages counting the
macro. The write and read data registers at the macro pins have no reset, since they carry
data only and every use is qualified by a valid flag. Tap j reads pulse tag p =
``sch_rd_tag`` - (TAPS - 1) + j (mod 8) from macro p[1:0] at address {p[2],
``sch_rd_cell``}. With TAPS = 3 the fourth macro is not enabled for reads. A descriptor
with ``sch_desc_restart`` = 1 closes the crossing and clears it before the descriptor is
stored. Descriptors that arrive while the crossing is closed are kept by tag and passed on
when it reopens. Releases that arrive while it is closed are discarded, since the clear
has emptied every slot.
