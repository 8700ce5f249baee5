==========================
Petoskey-BRR specification
==========================

Petoskey-BRR is the blind-range resampler of a staggered-SAR digital beamforming
receiver, built in IHP SG13G2 for a 105 MHz core clock. It serves four scan-on-receive
elevation beams of 512 range cells each. For every transmit event it takes each beam's
receive window from the beamformer, places the complex samples (16-bit I and Q) in range
cells, keeps the last eight pulses, and interpolates each cell across three consecutive
pulses (``TAPS``) with a fractional-delay filter whose coefficient set depends on which
pulse, if any, was blinded by a transmit gap at that range. The four interpolated beam
segments are then weighted and joined into one merged line of 2,048 cells, which leaves
through an output FIFO to the downlink formatter.

The design has two levels. Four identical beam partitions (``brr_beam``, instances
``u_beam0`` to ``u_beam3``) each hold one beam's pulse buffer and interpolator. The top
(``brr_top``) holds the scheduler, the merge, the output FIFO, the AXI4-Lite registers
and the clock and reset logic. The partition is hardened once and placed four times.

The ports, registers and protocols seen from outside are specified in the interface
specification. This manual covers the design behind them. Where it settles a point that
the architecture left open, the rule is stated here as the design's own.


Partitions and top units
========================

Partition ``brr_beam``
----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Unit
     - Clock
     - Function
   * - ``beam_in``
     - smp
     - Input register bank at the south pins (37 inputs), and the ``beam_ovf`` output
       register.
   * - ``beam_wr``
     - smp
     - Descriptor table (8 entries, by tag), segment and cell counting, slot status,
       overrun detection, write data and address registers at the macro pins.
   * - ``beam_buf``
     - smp / core
     - Four ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` behind one wrapper each (``u_buf0`` to
       ``u_buf3``). Port A writes on ``clk_smp``, port B reads on ``clk_core``.
   * - ``beam_rd``
     - core
     - Read commands, read data registers beside the macro pins, rotation of the words
       into tap order, core side of the slot status and releases.
   * - ``beam_interp``
     - core
     - ``TAPS``-tap interpolator with 2 x ``TAPS`` 16 x 16 multipliers, rounding and
       saturation to 16-bit I and Q, output register.
   * - ``beam_xclr``
     - smp / core
     - Crossing-clear handshake between the partition's two domains.

Every partition port except clocks, resets, scan control and ``sch_enable`` is registered
inside the partition at its edge. The partition's ``clk_core`` is gated while it is
disabled, so ``sch_enable`` cannot pass a ``clk_core`` register there and goes straight
into its ``clk_smp`` synchronizer. The beam bus enters on the south edge. Every other port
is on the north edge.

Top ``brr_top``
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Unit
     - Clock
     - Function
   * - ``brr_clkrst``
     - core
     - ``clk_cfg`` clock gate and the divider that enables it, four partition clock
       gates, one reset synchronizer per domain, ``cfg_phase``.
   * - ``brr_regs``
     - cfg
     - AXI4-Lite slave, register file, access windows onto the two scheduler memories.
   * - ``brr_settings``
     - core
     - The scheduler's copy of ``CTRL``, ``SEQ_LAST``, ``SEG_START<b>`` and ``WEIGHT<b>``
       (see Reset of one domain alone).
   * - ``brr_sched``
     - core
     - Transmit events and tags, stagger sequence memory (``u_stagger``), coefficient
       memory (``u_coef``), descriptors one event ahead, line start, line registers,
       read commands, blind-set selection, coefficient broadcast, releases, FIFO credit,
       partition enables and status counters.
   * - ``brr_merge``
     - core
     - Weights and joins the beam segments, rounds and saturates, writes the FIFO.
   * - ``brr_ofifo``
     - core / fmt
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (``u_ram``), Gray pointers, fmt word count
       for ``out_last``, skid register to ``out_*``, core side of the crossing clear.


Data flow
=========

The merged line has cells m = 0 to 2047. Beam b covers m = start_b to start_b + 511, where
start_b is register ``SEG_START<b>`` (0 to 1536). Its beam-local range cell is
c = m - start_b (0 to 511).

Transmit events and tags
------------------------

Each transmit event t arrives as a one-cycle ``tx_event`` on ``clk_core`` with
``tx_tag`` = t mod 8. The scheduler numbers descriptors, slots and lines by that tag and
takes the tag of the first event after a core reset as given. Tags of consecutive events
must be consecutive. The design does not check this.

Each event has a stagger index idx(t) into the stagger sequence of ``SEQ_LAST`` + 1
entries. The index of the next event is 0 if ``tx_first`` came with event t, and
otherwise idx(t) + 1, wrapping from ``SEQ_LAST`` to 0. So ``tx_first`` is given with the
event before the first event of a new sequence. An index above ``SEQ_LAST`` (after
``SEQ_LAST`` is lowered, or cleared by a cfg reset) counts on to 255 and wraps to 0.
After a core reset the scheduler ignores every ``tx_event`` until one arrives with
``tx_first``. That event, the priming event, has no index of its own.

Stagger entry
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - 10:0
     - gap_lo
     - First merged cell m blinded by a transmit gap in this pulse's window.
   * - 17:11
     - gap_len
     - Number of blinded cells, 0 to 127 (0 = no gap).
   * - 22:18
     - phase
     - Fractional-delay index of the line whose newest pulse is this one.
   * - 31:23
     - reserved
     - Stored and read back as written, otherwise ignored.

The blind cells of pulse p are gap_lo <= m < gap_lo + gap_len in merged coordinates. The
sum is formed with 12 bits, so a gap that runs past cell 2047 is simply cut there.

Descriptors
-----------

At event t the scheduler reads stagger entry idx(t + 1) and sends every enabled partition
the descriptor of window t + 1. The descriptor goes out one event ahead because
``clk_smp`` is stopped during the event itself. A descriptor sent at event t + 1 could not
cross into the sample domain until the clock restarts, and the window's first sample may
arrive on the first edge after the restart. Sent at event t, it has a whole pulse
interval (at least about 21 us, or 1,680 ``clk_smp`` cycles) to cross, against a crossing
of about six ``clk_core`` and three ``clk_smp`` cycles once the clock runs.

The entry read at event t is also kept in an 8-entry register table by the tag of its
window, so the lines later take their stagger entries from registers and the stagger
memory is read only once per event.

While the next line to start still reads a tag, an entry that events running ahead
would write over it is held back in one of TAPS hold registers and written once that
line has started. The table therefore serves the lines as long as the next line to
start lags the latest event by at most seven events. Beyond that (only possible with RUN = 0, or with an output stall while
no partition is joined, since otherwise the window overruns first) a further entry is
dropped and later tags are written over. The lines concerned are zero lines, because no
partition is joined to them, and only their ZERO_COUNT contribution can differ from
what their own entries would give.

For partition b, with g0 = gap_lo - start_b and g1 = gap_lo + gap_len - start_b (signed):

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Condition
     - Segments
     - Descriptor
   * - gap_len = 0, or g1 <= 0, or g0 >= 512
     - one
     - off0 = 0, end = 511
   * - g0 <= 0 < g1
     - one
     - off0 = g1, end = 511
   * - 0 < g0 and g1 < 512
     - two
     - off0 = 0, off1 = g1, end = 511
   * - 0 < g0 < 512 <= g1
     - one
     - off0 = 0, end = g0 - 1

The rows are tried in order. Fields not named are 0. The descriptor sent to the partition
is {tag[2:0], lap[1:0], off0[8:0], off1[8:0], end[8:0], two, restart}, where lap is
bits 4:3 of the window's pulse number modulo 32. The restart bit is set on the first
descriptor sent to a partition after it is enabled, and on the descriptor sent to every
enabled partition after an overrun (see Lines).

Windows and segments
--------------------

A receive window is one or two segments, each starting with ``beam<b>_sof``, both carrying
the window's tag. The ``clk_smp`` stop for a transmit gap falls between them. Within a
segment, sample n (n counts valid samples from the segment's sof, the sof sample being
n = 0) goes to cell c = offset + n, where the offset is off0 for the first segment and off1
for the second. Cycles with ``beam<b>_valid`` low and stopped clocks do not advance n.
Samples with c > end are not written. A window completes when its last segment (the
second if two = 1, else the first) writes cell end.

The writer decides each window at its first sof:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Case at the sof
     - Outcome
   * - Valid descriptor for the tag, slot free
     - Window is written and completes with good = 1.
   * - Slot of the tag still busy (not released), unless the next row applies
     - Overrun. Dropped without a completion, ``beam_ovf`` pulse, overrun flag set.
   * - No valid descriptor for the tag, slot busy since before the partition was last
       disabled
     - Dropped at once, ``beam_ovf`` pulse. The slot is left as it is, and the drop is
       reported on ``st_drop`` for ``DROP_COUNT``.
   * - No valid descriptor for the tag, slot free
     - Dropped at once, ``beam_ovf`` pulse. Completes with good = 0 at once, or, where
       the window waits for its descriptor (see Buffer placement), when that descriptor
       crosses.
   * - Another window still incomplete
     - The old window completes as dropped (good = 0) with a ``beam_ovf`` pulse. The new
       window is then decided as above.

A sof carrying the window's own tag starts its second segment. A sof with the window's tag
beyond the descriptor's segment count is ignored together with the samples after it. The
writer remembers the tag of the last window it decided, whether stored, dropped, overrun,
completed or abandoned by a clear. A later sof with that tag is ignored with its samples,
so the second segment of a dropped window raises no second ``beam_ovf``. The tag is
forgotten when a descriptor for it arrives or the partition is disabled. Samples that
arrive with no window in progress are ignored. A partition
that is disabled, in reset or whose crossing is closed ignores the beam bus completely and
raises no ``beam_ovf``. The sample side counts as closed only while it sees a clear
request or acknowledge. Between two clears that follow each other closely it is open for
a few cycles with an empty descriptor table, and a sof there is dropped with a
``beam_ovf`` pulse that ``DROP_COUNT`` never counts (see Crossing-clear handshake).

Each dropped window gives one ``beam_ovf`` pulse. When one sof drops two windows (the old
one incomplete and the new one without a descriptor or with a busy slot), the pulses come
2 and 4 ``clk_smp`` cycles after the sof with a low cycle between them.

Buffer placement
----------------

The pulse with tag t is stored in macro t mod 4 (``u_buf0`` to ``u_buf3``), half t[2], at
address {t[2], c[8:0]}. The write data is the beam word as received (I in 31:16, Q in
15:0). Any four consecutive tags fall in four different macros, so the TAPS reads of one
cell happen in one cycle. The eight tags fill exactly the eight halves of the four macros.

Each slot (one per tag) is free, busy (being written or pending) or released. A completed
window stays pending until the scheduler releases it. The slot records the pulse that the
window holds, as bits 4:3 of its number (the descriptor's ``lap``) and a known bit:

* A window decided with a descriptor holds that descriptor's pulse.
* A window without a descriptor holds the pulse eight after the last descriptor of its tag
  that crossed.
* A window without a descriptor, with none of its tag crossed since the partition's last
  clear, holds the pulse of the descriptor of its tag that reached the partition's core
  side after that clear and before the window's sof. Its slot stays busy until that
  descriptor crosses, and then completes with that pulse. The descriptor serves this window
  alone.
* A window without a descriptor, with no descriptor of its tag at the partition since its
  last clear when its sof came, holds the pulse whose descriptor that clear took. Its pulse
  is unknown.

The core side keeps the tags with a descriptor since the clear, and the sample side reads
them through a two-flop synchronizer whose first stage samples them at the edge that takes
the sof. The writer reads them as they leave it, one cycle after the window's start. A
descriptor that reaches the core side within about a ``clk_core`` cycle of that edge may
be counted either way. Since the sample is taken at the sof, a stop of ``clk_smp`` after
it changes nothing.

The partition reports the pulse of each pending slot on ``st_known`` and ``st_lap``.

A slot is written only when free, and read only while pending, so port A and port B of a
macro never address the same word in the same cycle. The RTL carries an assertion on
this.

Lines
-----

There is one line per pulse. Line k uses pulses k - TAPS + 1 to k, and tap j (j = 0 oldest)
is pulse k - TAPS + 1 + j. Line k may start when ``RUN`` = 1, event k has been seen, every
partition required for line k reports slot k pending, and the FIFO credit allows issue.
Lines start in tag order. ``RUN`` = 0 stops new lines, and the line in progress finishes.

Each partition has a start point, which is its last restart or, after its crossing was
cleared on its own (an smp reset), the first descriptor sent to it after the crossing
reopened. The partition reports each clear from the sample side as it begins on the core
side (``st_smp_clear``). A restart descriptor that reached the core side before that clear
began is lost with it, and one that reached it later is kept and restarts the crossing
again, so the start point follows whichever clear came last. A descriptor reaches the
core side two cycles after the scheduler sends it, and the report reaches the scheduler
two cycles after the clear began, so a restart descriptor sent at most four cycles before
the report is taken as kept. An enabled partition is required for line k once window k's descriptor was sent
at or after that point. It is joined to line k once the oldest pulse of line k has a
descriptor sent at or after that point and it reports all TAPS pulses of the line pending.
A partition that is not joined is treated as disabled for the line. Its reads are not
issued and the merge ignores its beam. With no partition required, lines start on their
events alone, and a line with no partition joined is output as 2,048 zero words.

A restart of all partitions is an event at which every enabled partition restarts, that
is an overrun restart, or the first event after an enable that is applied while no
partition stays enabled. After a core reset, or after a restart of all partitions, the
first line is the one whose oldest pulse is the window of the first descriptor sent
afterwards. Earlier lines are skipped and not counted. A pulse that completes while every
line that would use it is skipped is released at once, since no line end releases it.
This covers the window of a priming or restart event, and the window of any earlier event
that completes after the restart. In a partition, a slot is stale when no descriptor for
its tag has been sent to the partition since its last restart, and every slot is stale
while the partition is disabled or waits for its restart. No line uses a stale slot, and
the scheduler releases it once it is pending, taking the tags in turn, one a cycle.

The good bit of tap j is the AND of good[pulse j] over the joined partitions. When line k
has issued its last read, the scheduler releases pulse k - TAPS + 1 in every enabled
partition where that slot is pending and holds that pulse. The scheduler numbers pulses
modulo 32 by tag and two lap bits, sends the number with each descriptor and reads back
the pulse of each pending slot (see Buffer placement). A clear empties the slots, and the
lines still to end may then release pulses whose descriptors came before it. The
scheduler counts these releases for each partition when the clear happens (a restart,
or a clear from the sample side, which keeps a descriptor sent at most four cycles
before its report):

* At a restart, the line in progress and every line still to start whose oldest pulse
  comes before the restart descriptor's window.
* At a clear from the sample side, the line in progress and every line still to start
  whose oldest pulse comes before the first descriptor that the clear keeps.

A counted release goes only to a slot of unknown pulse, and only if no counted release of
the same tag follows it, since such a slot holds the last pulse of its tag whose
descriptor the clear took. Every other release goes only to the slot that holds its
pulse. A slot of unknown pulse whose tag has no counted release left is released at once,
like a stale slot. The count is kept in lines, so a line that ends any number of events
after its oldest pulse frees only its own slot. It is taken from the line credit, which
stops at 15 events ahead of the next line, a lead that only zero lines reach (see
Descriptors).

With TAPS = 4, line k holds slots k - 3 to k, so windows k + 1 to k + 4 can be written
while it runs and window k + 5 needs line k to have finished. This gives four windows of
headroom against a stalled output (five with TAPS = 3).

When a partition reports overrun, the scheduler finishes the current line and starts no
new line until the restart. At the first ``tx_event`` after the current line has issued
its last read it sends every enabled partition a descriptor with restart = 1. The window
of that descriptor is the first of the new regime. ``OVERRUN_COUNT`` counts these
restarts.

A descriptor with restart = 1 makes the partition clear its crossing state on both sides
(see Resets) before it stores the descriptor. A window in progress at that time is
abandoned. Descriptors that reach the partition while its crossing is closed are kept by
tag and passed to the sample side once it reopens. Releases that arrive then are discarded.
A restart that arrives while the partition's previous clear is still in flight waits for
that clear to finish and then clears the crossing again.

Blind-set selection
-------------------

The scheduler walks m = 0 to 2047, one cell per issued cycle. Tap j is blind at m if m is
in pulse j's gap (see Stagger entry) or if the tap's good bit is 0. Then:

* no blind tap: set = 0,
* only tap j blind: set = j + 1,
* two or more blind taps: every coefficient is forced to zero and ``ZERO_COUNT`` is
  incremented once for that cell.

The coefficient word address is {phase[4:0] of the line's newest pulse, set[2:0]}. The
64-bit word holds tap 0 in bits 15:0, tap 1 in 31:16, tap 2 in 47:32 and tap 3 in 63:48,
each signed with 1.0 = 16384. With TAPS = 3 only taps 0 to 2 and sets 0 to 3 are used.
At line start the scheduler copies the line's TAPS + 1 coefficient words and its TAPS
stagger entries into line registers, so neither memory is read during a line. It latches
``SEG_START<b>`` and ``WEIGHT<b>`` at the same time, and the line uses those values to its
end.

For every m the scheduler sends a read command to each joined partition with
start_b <= m < start_b + 512, carrying cell c = m - start_b, the newest tag of the line
and the cell's TAPS coefficients. The coefficient set is broadcast once, and the same
value goes to all four partitions.

Interpolation
-------------

In partition b, tap j's pulse tag is p = rd_tag - (TAPS - 1) + j (mod 8), read from macro
p[1:0] at {p[2], c}. With TAPS = 3 the unused macro is not enabled for reads. For I and Q
separately, with x_j the signed 16-bit sample of tap j at cell c:

.. code-block:: text

   acc = sum over j of coef_j * x_j           (products and sum exact)
   y   = saturate16((acc + 8192) >>> 14)      (arithmetic shift, round half up,
                                               saturate to -32768 .. 32767)

With all coefficients zero, y = 0.

Merge
-----

At cell m, B is the set of joined partitions with start_b <= m < start_b + 512. The weight
is w = 16384 when B has one member and w_b = ``WEIGHT<b>`` (signed 16 bit) when it has two
or more. For I and Q separately:

.. code-block:: text

   acc = sum over b in B of w_b * y_b
   z   = saturate16((acc + 8192) >>> 14)

With B empty, z = 0. With one member, z = y exactly. The output word is {z_I, z_Q}. Every
cell m = 0 to 2047 is output, in order, and the word of cell 2047 carries ``out_last``.
The merge takes B from the scheduler's issue mask, delayed to meet the data.

Output FIFO and credit
----------------------

The FIFO (256 x 32) is written on ``clk_core`` and read on ``clk_fmt`` with 9-bit Gray
pointers, each crossing through a two-flop synchronizer. The scheduler counts the cells it
has issued and issues a cell only while issued cells minus the synchronized read pointer
is below 252. That difference covers the words in the FIFO and the cells in flight (at
most 15, edges -3 to 12). A stale read pointer only overstates it, so the FIFO never
holds more than 252 words and never overflows. The read side reads only behind the
synchronized write pointer, so both ports never address one word in the same cycle.

With ``out_ready`` always high, issue runs at 105 MHz and the drain at 100 MHz. Over the
2,048 issue cycles of a line (19.50 us) the formatter takes 1,950 words, so at most 98
words plus 15 in flight are counted. This is well under the limit of 252, so a line is
never throttled in steady operation, and the FIFO never runs empty once the line's first
word arrives.


Pipeline
========

Edge 0 is the ``clk_core`` edge at which the macros sample the read. The limit is 14
edges from the read to the FIFO write. The design uses 12 and keeps two spare.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Stage
     - Place
   * - -3
     - Scheduler command register
     - top, scheduler
   * - -2
     - Top retiming register at the partition
     - top, above the partition
   * - -1
     - Partition input register
     - partition north band
   * - 0
     - Read edge of the macros
     - partition
   * - 1
     - Read data registers beside the macro pins
     - partition central band
   * - 2
     - Rotated words at the interpolator input
     - partition
   * - 3, 4
     - Products (two stages)
     - partition
   * - 5
     - Tap sum
     - partition
   * - 6
     - Round, saturate, partition output register
     - partition north band
   * - 7
     - Top retiming register at the partition
     - top, above the partition
   * - 8
     - Merge input register
     - top
   * - 9, 10
     - Weight products, weighted sum
     - top
   * - 11
     - Round and saturate
     - top
   * - 12
     - FIFO write edge
     - top

``ip_valid`` and ``ip_data`` leave the partition 7 ``clk_core`` edges after the edge that
samples ``sch_rd_valid`` at the partition (edge -1), through 8 register stages counting
the macro. ``ip_data`` holds its last value while ``ip_valid`` is low.
The coefficients travel with the command and are delayed by three registers inside the
partition to meet the rotated words at edge 2.

The read data register stands beside the macro pins because the read leaves little of the
period. At the slow corner the kit's view gives 7.41 to 7.49 ns from ``B_CLK`` to
``B_DOUT`` over the loads of interest. With the 5% late derate that is about 7.8 ns.
Of the 9.523 ns period, 0.286 ns goes to setup uncertainty, which leaves about 1.4 ns for
the wire, the register's setup time and the skew between the macro clock pin and the
register. No logic fits in that, and the rotation therefore takes the next stage.

Line time
---------

A merged line is 2,048 words at one word per ``clk_fmt`` cycle, 20.48 us, which is
20.48 us x 105 MHz = 2,151 ``clk_core`` cycles. The specification's limit is 2,300 cycles
from the last sample of window k to the acceptance of line k's last word. The planned
latency around the output time is:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - ``clk_core`` cycles
   * - Last sample at the pin to slot pending on the sample side (input register, write
       register, write edge, status)
     - about 6
   * - Completion through the synchronizer, ``st_pend`` register, top retiming register
     - about 5
   * - Line start decision and copy of TAPS + 1 coefficient words
     - about 8
   * - First command to FIFO write (edges -3 to 12)
     - 15
   * - FIFO write to first ``out_valid`` (Gray register, synchronizer, RAM read, skid)
     - about 6
   * - 2,048 words at 100 MHz
     - 2,151
   * - Total
     - about 2,191

This leaves about 109 cycles (4.7%) of the limit. The issue side is not the bottleneck,
since 2,048 issue cycles are fewer than 2,151. A pulse interval shorter than the line time
makes pending slots accumulate until an overrun, so the beamformer's pulse interval must
be at least the line time, about 21 us.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 34 18 26

   * - Instance
     - Macro
     - Size (um)
     - Clocks
   * - ``u_beam<b>/u_buf0..3`` (16)
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - 685.49 x 385.37
     - A ``clk_smp``, B ``clk_core``
   * - ``u_sched/u_stagger``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - ``clk_core``
   * - ``u_sched/u_coef``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - ``clk_core``
   * - ``u_ofifo/u_ram``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - A ``clk_core``, B ``clk_fmt``

The design holds 19 macros. Every macro has ``A_DLY`` and ``B_DLY`` tied to 1 and its BIST
inputs tied to 0, and its ``MEN`` is high only in a cycle with an access. The scheduler
memories' enable, write and address pins are driven by registers without reset, loaded
one cycle ahead of the access, and their data and mask pins by the register block's
memory request fields, which have no reset either. No reset can then change a pin in the
macro's setup window, and a reset can drop an AXI write but never move it to another word
or mask. No memory is
cleared by a reset. The write data register and the read data registers at the buffer
macro pins have no reset either. They carry data only, and every use of them is qualified
by a valid flag that is reset.

The pulse buffers and the FIFO write whole words, so their bit masks are tied to ones. The
scheduler memories take 32-bit AXI writes. The stagger memory's mask is driven by byte
from ``WSTRB`` (mask bits 8i + 7 to 8i from strobe bit i). The coefficient memory's write
data is the AXI word on both halves, and its mask enables only the half chosen by address
bit 2, by byte from ``WSTRB`` within that half. A write of one half then leaves the other
half intact.

Each memory port is used by one agent at a time. The stagger memory is read once per
``tx_event`` and otherwise serves AXI. The coefficient memory is read for TAPS + 1
consecutive cycles at line start and otherwise serves AXI. The scheduler's reads have
priority, and an AXI access waits for them (see the interface specification, section
Shared resources). The stagger memory's read follows the ``tx_event`` pin, and an AXI
access to it takes a cycle without one. An AXI access to the coefficient memory takes a
turn, set in a cycle with no coefficient read due next and from a request that has passed
two registers without reset. The turn passes one more such register before it selects
the address and enables the write, so a turn that a core reset catches in its setup
window has settled before it acts. The turn holds off a line start for two cycles.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 16 18 52

   * - Clock
     - Frequency
     - Period (ns)
     - Source and reach
   * - ``clk_core``
     - 105 MHz
     - 9.523
     - Top input, west. Scheduler, merge, FIFO write side, each partition's read side
       through its clock gate.
   * - ``clk_cfg``
     - 52.5 MHz
     - 19.047
     - ``clk_core`` through a clock gate in ``brr_clkrst`` that opens on alternate
       cycles. Register file only. Never leaves the block.
   * - ``clk_smp``
     - 80 MHz
     - 12.5
     - Top input, west, asynchronous. Beam inputs and each partition's write side.
       Stopped by the beamformer at any phase for each transmit event.
   * - ``clk_fmt``
     - 100 MHz
     - 10.0
     - Top input, west, asynchronous. FIFO read side and ``out_*``.
   * - all, shift mode
     - 20 MHz
     - 50.0
     - Scan shift, every clock.

``clk_cfg`` is ``clk_core`` through a clock gate (``sg13g2_slgcp_1`` behind
``brr_clkgate``, as for the partitions) whose enable is ``cfg_phase``. ``cfg_phase`` is a
``clk_core`` register that is high in the ``clk_core`` cycle that ends on a rising edge of
``clk_cfg``, and low while the divider is held. Each ``clk_cfg`` rising edge is therefore
a ``clk_core`` rising edge, and ``clk_cfg`` is high for half a ``clk_core`` period and
low for one and a half. The generated clock is defined on the gate's output with edges 1,
2 and 5 of ``clk_core``, and its minimum pulse width is checked as for any clock. In
``test_mode`` the gate's test enable opens it, so ``clk_cfg`` is ``clk_core``, and
``cfg_phase`` goes on alternating without meaning for the tester. The divider
is held only by the cfg reset, so ``clk_cfg`` keeps running through a core reset.

Because the clock is gated and not made by a register, a ``clk_cfg`` register and a
``clk_core`` register that share an edge are ordered as balanced hardware orders them in
zero-delay RTL and gate-level simulation and with back-annotated delays: each captures the
value from before the edge. A simulation with unit or default cell delays does not have
this property, since the two clock paths have different cell counts. An earlier build
took ``clk_cfg`` from the divider's output, so RTL and zero-delay gate simulation showed
every ``clk_cfg`` register the value that a ``clk_core`` register took at the same edge,
an order that silicon never has. A register-interface handshake that depended on that
order passed simulation there and fails now (see the run records).

The crossings between asynchronous domains are the slot status, releases and
descriptors of each partition (smp and core), the FIFO pointers (core and fmt), the
crossing-clear handshakes, ``sch_enable`` into the sample side and the reset
synchronizers. Each carries a two-flop synchronizer (``brr_sync2``) on flags that change
once per transfer, or Gray code on the FIFO pointers. Data words that cross with a flag
are held stable from before the flag changes until it is acknowledged. No reset changes
such a word while its flag is in flight: the good bit of a completed slot has no reset and
is written only when the slot completes, since an smp reset that cleared it could
otherwise reach the core side behind its done toggle. Every such path is
bounded by a maximum delay of one period of the faster of its two clocks, ignoring clock
latency, and has no hold check. ``clk_cfg`` is synchronous to ``clk_core`` and its paths
are timed normally.


Clock tree plan
===============

The caps are 5.1 ns insertion delay and 0.7 ns skew for ``clk_core`` and ``clk_smp`` at
the slow corner, counted flat over every register and macro clock pin of the clock in all
four partitions. Both trees are designed, not left to the tree builder alone.

``clk_core``, ``clk_smp`` and ``clk_fmt`` enter on the west edge and run in trunks along
the top's strip, on Metal5 (horizontal) and TopMetal1 (vertical), with ``sg13g2_buf_16``
repeaters every 1 to 1.5 mm. The four partition clock gates (``sg13g2_slgcp_1`` behind
``brr_clkgate``, test enable from ``test_mode``) stand at the trunk's split point near the
strip's centre (x of about 2,985 um). Each gate drives one ``sg13g2_buf_16`` and then its
own post-gate trunk to one partition's ``clk_core`` port. The partition ports lie 745 um
(inner) and 2,235 um (outer) from the split in x. The four post-gate trunks are placed by
script and matched in length to the outer ones, about 2.3 mm, with the inner two padded,
and the tree builder is given them as fixed nets. ``clk_smp`` is split and matched to the
four partitions the same way, with a buffer in place of the gate. ``clk_fmt`` reaches only
the FIFO read side and the ``out_*`` registers at the north edge.

Inside a partition both trees start at the north-edge port, come down the central channel
and reach every macro's middle (the clock pins of both ports) and the bit-slice registers
along the whole pin edge. Macro clock pins are balanced with the registers. The macros'
input hold times (about 1.0 ns at slow and 0.4 ns at fast) are met with delay cells on the
launching side, not by skewing the macro clock.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Insertion delay, slow corner
     - Planned (ns)
     - Cap (ns)
   * - Top trunk, about 5.5 mm at 0.2 ns/mm
     - 1.1
     -
   * - Partition clock gate and ``buf_16``
     - 0.3
     -
   * - Partition tree, port to register and macro pins
     - 2.0
     -
   * - Total
     - 3.4
     - 5.1

The 1.7 ns left covers the 5% late derate (0.17 ns on 3.4 ns) and the repeaters the
trunk may need beyond the plan. Because all four partitions are the same hardened block,
their inner trees are identical, and skew across partitions comes from the post-gate
trunks. The skew budget of 0.7 ns is planned as 0.4 ns inside a partition (registers and
macro pins), 0.1 ns of mismatch between the matched trunks, and 0.2 ns held in reserve.
Without the matched trunks, a gate driving its port directly gives 0.53 to 1.22 ns for
that stage at slow, a spread of 0.7 ns on its own.

As built
--------

``flow/top_clock.tcl`` builds the trunks after placement. Each clock leaves its west pin
through ``sg13g2_buf_16`` repeaters 1.0 to 1.5 mm apart to the split point, which lies
midway between the inner partitions' clock pins (x = 3,022 um), 50 um above the
partitions. The four partition clock gates, the ``clk_cfg`` gate with the divider that
enables it, and the cfg and smp reset synchronizers with their bypass muxes are moved
there. Each gate, or for ``clk_smp`` a ``buf_16``, is followed by three
``buf_16`` and four legs of half a partition pitch (745 um), 2.98 mm in all. The inner
two trunks run out one pitch and back, so all four see the same wire and the same cells.
The top's clocks route on Metal4 to TopMetal1.

The top's own registers hang on trees that the tree builder makes below small taps at the
split. After the tree a chain of ``sg13g2_buf_2`` is added ahead of each tap until the top's
registers arrive at the partitions' mean arrival on that clock, which is the pin's
arrival plus the insertion delay of the partition's view. The ``clk_cfg`` gate has its
own tap and chain, so that ``clk_cfg``'s registers arrive with the top's ``clk_core``
registers. The chains are measured on the placement's
wire estimates, which put the trunks slower than routing does.


Resets
======

Each domain has one active-low reset pin (``rst_core_n``, ``rst_cfg_n``, ``rst_smp_n``,
``rst_fmt_n``). A reset asserts asynchronously and is released by one two-flop
synchronizer per domain in ``brr_clkrst``. The synchronizer for cfg runs on
``clk_core`` and also holds the divider. Each synchronizer output is buffered as a reset
tree through the hierarchy, so every flop of a domain leaves reset on the same edge, and
recovery and removal are timed flat at both corners. The partitions receive
``rst_core_n`` and ``rst_smp_n`` already synchronized.

The release takes at most three of the domain's own cycles from the pin. The pin can rise
at any phase, so the first stage captures it within one cycle and the second stage one
cycle later. The third cycle covers a first stage that goes metastable and resolves late.
For cfg the two stages run on ``clk_core``, so the cfg flops leave reset at most three
``clk_core`` cycles (1.5 ``clk_cfg`` cycles) after the pin. The divider is released on the
same edge R. ``cfg_phase`` rises at R + 1 and the first ``clk_cfg`` rising edge comes at
R + 2, so the cfg domain's first active edge is at most five ``clk_core`` cycles after the
pin. The release of the cfg flops is a synchronous recovery path from ``clk_core`` to
``clk_cfg`` with a whole ``clk_core`` period, which is pessimistic, since no ``clk_cfg``
edge falls on R or R + 1.

``cfg_phase`` and the divider are cleared asynchronously when the cfg reset asserts. A
``clk_cfg`` pulse cut short then reaches only flops that are already in reset, but the
``cfg_phase`` output can fall at any phase, so the AXI master must not start or complete a
transfer on ``cfg_phase`` while it asserts ``rst_cfg_n``.

A reset needs no other domain's clock to assert, and a reset applied while its own clock
is stopped takes effect at once and is released two own cycles after the clock restarts.

Crossing-clear handshake
------------------------

State on both sides of a crossing is never cleared asynchronously by the foreign reset.
Each crossing has a four-phase handshake with a two-flop synchronizer in each direction:

#. A domain's own reset clears its own side asynchronously and sets its clear request,
   also asynchronously. The request stays set after the reset is released.
#. The other domain, still running, sees the synchronized request, clears its own side
   synchronously and raises its acknowledge.
#. The requesting side sees the acknowledge and drops its request. The other side sees the
   request drop and drops its acknowledge.
#. The crossing reopens when both sides have cleared and each sees the other's signal low.
   No transfer is started across the crossing while it is closed.

A restart descriptor starts the same handshake from the partition's core side. A stopped
clock only delays the handshake, and nothing is lost or duplicated once it reopens.

A restart that reaches the core side while the previous core-side request of that crossing
is still up, or before its acknowledge has been seen to drop, is held until the acknowledge
has dropped, since a request raised earlier could be taken as acknowledged by the old
acknowledge. By then the sample side has reopened, and it stays open until the new request
has crossed, which takes up to three ``clk_core`` and two ``clk_smp`` cycles. The core side
stays closed throughout. A core reset that asserts after the sample side has reopened and
before the core side has done so leaves the same gap. In the gap the sample side decides
sofs as usual with an empty descriptor table:

* A sof there drops its window with one ``beam_ovf`` pulse, 2 to 4 ``clk_smp`` cycles
  after it, and its tag becomes the last decided tag.
* The second clear wipes the window's completion on both sides before the core side has
  seen it, so ``DROP_COUNT`` does not count it and no slot is marked pending.

The window concerned has always lost its descriptor to the restart or the reset, so only
the ``beam_ovf`` pulse without a count distinguishes this outcome from a window that is
ignored while the crossing is closed or dropped and counted after it reopens. The bench
run ``beam_gate`` places a sof in this gap after two restarts of one partition, and
``reset_sweep`` after two core resets.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Crossing
     - State
     - Cleared means
   * - Partition smp and core (per partition)
     - Descriptor table, slot status (busy, done, good), release toggles, overrun flag
     - All slots empty, no descriptor valid, a window in progress abandoned (its remaining
       samples ignored, no completion).
   * - Top core and fmt
     - FIFO pointers (both sides), fmt word count, skid register
     - FIFO empty, word count 0, ``out_valid`` low.

Reset of one domain alone
-------------------------

``rst_smp_n`` clears every partition's writer, descriptor table and slot status, and the
core side through the handshake. A partition whose crossing clears during a line leaves
that line. Its reads are no longer issued and the merge treats its beam as not joined for
the rest of the line, which keeps its 2,048 words and its ``out_last``. Lines go on in
sequence. A partition rejoins at the first line whose oldest pulse has a descriptor sent
after its crossing reopened (see Lines), and the lines between the clear and the rejoin
are output as zero lines. The window of the event in progress has lost its descriptor and
is dropped.

``rst_core_n`` resets the scheduler, the merge, every partition's core side, the FIFO write
side and the partition clock-gate state. The FIFO and the fmt word count are cleared
through the handshake, and ``out_valid`` stays low until the FIFO has data again. The
first word written afterwards is cell 0 of a new line. The first ``tx_event`` after the
reset must carry ``tx_first`` (the priming event). The status counters live in the
scheduler and are cleared by this reset only. A core reset that meets the end of an earlier
clear can leave a sof dropped with ``beam_ovf`` and not counted (see Crossing-clear
handshake).

``rst_fmt_n`` clears the FIFO, the fmt word count and the skid register. The core side
abandons the line in progress. No more of its words are written, cells in flight are
discarded, its oldest pulse is released as if the line had finished, and the next line
starts normally once the crossing reopens. The first word written afterwards is therefore
cell 0 of a line, and ``out_last`` always marks cell 2047.

``rst_cfg_n`` returns ``brr_regs`` to its reset values (``RUN`` = 0, every partition
disabled). The scheduler finishes the line in progress with the settings it latched at line
start and then applies the disabled state between lines. AXI accepts nothing while cfg is
in reset.

The cfg reset clears ``brr_regs`` at any moment against ``clk_core``, so no ``clk_core``
register samples those registers. The scheduler works from a copy in ``clk_core``
(``brr_settings``), which has no reset of its own and keeps its values through a core
reset. The copy takes each register write into holding registers on the ``clk_core`` edge
before the register block performs it and applies it three edges later. A two-flop
synchronizer sees the cfg reset assert within two edges, which blocks a write taken in
the meantime and returns ``RUN`` and the enables to 0, and ``SEG_START<b>``,
``WEIGHT<b>`` and ``SEQ_LAST`` one edge later. A line that starts on the edge where
``RUN`` falls therefore still latches the settings that stood before the reset.

Minimum length
--------------

The minimum pulse on each reset pin is four cycles of its own clock while that clock runs,
and for cfg four ``clk_cfg`` cycles (the slower of ``clk_cfg`` and ``clk_core``). Assertion
clears every flop of the domain and sets the clear request at once, so nothing after the
assertion needs the pin to stay low. The pulse must outlast the reset tree's insertion
delay and the flops' minimum reset pulse width by a safe margin, and four cycles cover the
two synchronizer stages twice over. The interface specification lists each length in
nanoseconds.


Clock stops and restarts
========================

``clk_smp`` is stopped by the beamformer at any phase for each transmit event, and for as
long as it likes. The block never gates ``clk_smp``. Nothing in the sample domain depends
on elapsed time. The cell count advances only on valid samples, so a stop inside a window
moves nothing, and a stop during a gap falls between two segments. Every crossing out of
the sample domain is a held flag or Gray pointer, so while the clock is stopped the core
side sees stable values and simply waits. Crossings into the sample domain (descriptors,
releases, enable, clear requests) are held until the sample side has taken them, so a
restart finds them in place and nothing is lost or taken twice. The macros' port A sees a
clean stopped clock, and the write register holds its word until the next edge.

Partition clock gating
----------------------

The top stops an idle partition's ``clk_core`` under register control. ``BEAM_EN[b]`` in
``CTRL`` is a request. The scheduler applies ``BEAM_EN[b]`` only between lines, that is,
after a line has issued its last read and before the next line starts, or at once when no
line is active. Partition clock gates are ``sg13g2_slgcp_1`` cells, whose
latch holds the enable while the clock is low, so the gated clock has no glitch. The gate
enable is driven by a ``clk_core`` register in the top, and its path to the gate is timed
as a clock-gating check.

To disable partition b the scheduler stops issuing reads to it (the next line does not
join it), drives ``sch_enable[b]`` low and clears ``STATUS[b]``, and closes the gate 32
``clk_core`` cycles later, after the partition's last command has left its pipeline. Once
``sch_enable[b]`` low reaches the sample side, the writer abandons its window in progress
without a completion and stores and flags nothing more. Descriptors and releases that
reach the partition are still taken, and in the 32 cycles before the gate closes the
scheduler releases every slot of the partition that is pending, since no line uses them. A partition disabled at the end of a line may or may
not get that line's release, and the order is free, since only its next enable, which
restarts it, could see the difference.

To enable partition b the scheduler opens the gate between lines and raises
``sch_enable[b]`` and ``STATUS[b]``. At the next ``tx_event`` it sends the partition its
first descriptor, which carries restart = 1. Until then it releases every slot of the
partition that turns pending. A window that comes before the restart has no descriptor,
so it is dropped and counted, also where it meets a slot left from before the disable
that the release has not yet reached. The partition clears its crossing and stores the
descriptor. It joins the first line whose oldest pulse is that descriptor's window,
TAPS lines later. Until then the merge treats its beam as disabled.

``RUN`` gates only the start of lines and leaves the partition enables as they are.


Clock power
===========

Power is given at the typical corner (1.20 V, 25 C) on the testbench's sustained workload,
with each partition counted at the power of its own sign-off run. Release 1.1 spent
81.15 mW in all and 43.8 mW of it in the clock networks (run record *Power by kind*).
This release sets the following targets.

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - Figure
     - Target (mW)
     - Release 1.1 (mW)
     - Level
   * - Power, one partition
     - 11.0
     - 14.74
     - ``brr_beam``
   * - Clock network, one partition
     - 5.8
     - 8.32
     - ``brr_beam``
   * - Power, whole block
     - 64.0
     - 81.15
     - ``brr_top``
   * - Clock network, the top's own cells
     - 9.0
     - 10.53
     - ``brr_top``

The clock network is every cell whose output carries a clock (root, trunk, gates and tree
buffers) with the wires and clock pins that it drives. A register's own clock-pin power
counts with the registers. Power is recovered by the tree's cells and by gating idle
registers, never by slowing a clock, changing the workload or narrowing a margin.

Where the power goes
--------------------

The profile of release 1.1 (run record *Clock power profile*) gives two causes:

* The tree builder took ``sg13g2_buf_16`` for 541 of the partition's 690 clock cells and
  for 760 of the top's 914, leaves included. A leaf cluster of at most eight flops and
  60 um of wire is about 35 fF, which ``sg13g2_buf_4`` drives within the clock slew
  limit. ``buf_16`` has 4.6 times its input capacitance and about four times its internal
  energy per edge, so these cells alone burn 8.1 of the partition's 8.32 mW.
* About 900 of the partition's 1,376 ``clk_core`` flops (the read pipeline, the read
  data registers and the interpolator) load every cycle, but hold a cell of their own
  segment in only 14.5% of the cycles on the workload (the valid bits' duty). The merge's
  data registers load every cycle and hold a cell in 57%, and the top's retiming
  registers of commands and descriptors to each partition in 14% or less.

Clock gates
-----------

Synthesis turns every register enable that covers at least four flops into one
``sg13g2_slgcp_1`` (Yosys ``clockgate``), whose latch holds the enable while the clock
is low, so the gated clock never glitches. The gate's test enable is ``scan_en``, so every
such gate is open while the chains shift. The RTL gives an enable to each group below,
always a valid bit that travels with the data, so the registers hold their last word
between cells instead of loading words that nothing reads. Flop counts are those of the
synthesized netlists (``TAPS`` = 3).

.. list-table::
   :header-rows: 1
   :widths: 18 34 14 34

   * - Unit
     - Registers
     - Flops
     - Enable
   * - ``beam_rd``
     - Read and data stages of tag and coefficients
     - 100
     - ``command_valid``, ``read_valid``
   * - ``beam_buf``
     - Read data registers beside the macro pins
     - 128
     - ``read_valid``
   * - ``beam_rd``
     - Tap data and coefficients
     - 144
     - ``data_valid``
   * - ``beam_interp``
     - Product halves, products, tap sum
     - 526
     - ``tap_valid``, ``high_valid``, ``product_valid``
   * - ``brr_port``
     - Retiming of read commands and descriptors to each partition
     - 4 x 94
     - ``rd_valid``, ``desc_valid``
   * - ``brr_merge``
     - Input, product, sum and write registers
     - 684
     - ``command_valid``, ``input_valid``, ``product_valid``, ``sum_valid``

Valid bits, counters, pointers, handshakes, synchronizers and status stay ungated or keep
the enables that they already had. The write side (descriptor table, write address and
data registers) already had its enables, and its gates are unchanged.

A gate takes its enable only from a register on its own clock, behind the same partition
gate, one whole cycle ahead of the edge that it gates. A register behind a partition gate
and one on the top's free ``clk_core`` share an edge in silicon, but in a simulation
without delays the gated clock comes a step later, so a gate could see its enable change
on the edge that it should still pass. That rule leaves three groups ungated although they
idle as much: the partition's input registers of commands and descriptors (their valid
bits come from the top), and the top's retiming registers of each partition's samples
(their valid bit comes from the partition). The enable paths are timed as clock-gating
setup and hold checks in every mode at both corners with the derates of any other path.

Gates and the tree
------------------

Synthesis makes one gate for each enable, however far its registers spread, and the tree
builder then hangs them below the gate on a tree of their own. A gate of 178 registers
along the four macro pin edges (``read_valid``) got five levels there, and its registers
arrived up to 0.5 ns after the free ones. Ahead of the tree, therefore, each gate is
copied once for every cluster of at most 16 of its registers that spans at most 100 um
each way, and each copy is placed at its cluster (``flow/clone_gates.tcl``). A copy drives
its cluster through one leaf buffer, like a free cluster, so a gated register is later
than a free one only by the gate itself.

The tree builder treats each gate's clock pin as a sink of the parent tree and builds the
tree below the gate's output, in clusters of at most eight sinks within 60 um. Gates and
memories, which it clusters apart from registers, take clusters of at most four within
the same 60 um, since with its defaults a leaf at the top drove gate copies 700 um away.
It is offered only ``sg13g2_buf_4`` and ``sg13g2_buf_8``, with ``sg13g2_buf_8`` at the
roots (the clock port and each gate) and on the trunk and branches. A leaf cluster of
eight flops and 60 um of wire is about 35 fF, which ``sg13g2_buf_4`` drives with a slew
of about 0.1 ns at the slow corner. The tree builder still sized every leaf of the
partition at ``sg13g2_buf_8``, and the worst slew at a register's clock pin is 111 ps,
within sign-off's limit of 150 ps at the typical corner. The partition's spread is
checked after the tree and on the routed layout as before.

Stops, resets and gates
-----------------------

A gated group holds data only, never a pointer, count or handshake, and every consumer
reads it under the valid bit that travelled with it. Holding a word instead of loading an
unread one is therefore invisible at the ports, and the following cases lose or repeat
nothing:

* ``clk_smp`` stopped at any phase: no new gate is on ``clk_smp``.
* A partition clock gate closing: the scheduler closes it 32 cycles after the partition's
  last command, when every valid bit of the read pipeline is low and every gated group is
  already closed. On opening, the first command reloads each group in turn.
* A reset asserting while a gate is closed: the gated flops with a reset clear at once,
  since their reset is asynchronous and needs no clock. The valid bits clear too, so every
  enable falls, and each gate closes at the next low phase of its clock. The read data
  registers have no reset and are qualified by ``read_valid`` as before.
* A reset releasing while a gate is closed: the enable stays low until the first valid
  word after the release, so each gate opens on the edge that loads that word.
* A reset asserting while the partition's clock is stopped: as above, at once. The
  gated groups reload on the first commands after the clock restarts.

A change to an enable that stops a clock while a word is due corrupts that word at the
merge, which the testbench compares. A change that holds an enable high only loads words
that nothing reads, so no output changes in any cycle, and sign-off's proof replaces it
as equivalent. A change to a valid bit itself is not of that kind: a valid bit stuck high
drives ``ip_valid`` at the partition's port in cycles where the merge ignores it, so only
a test of ``ip_valid`` at the port can catch it (see the known weaknesses).

The top's clock plan
--------------------

The trunks, the partition gates at the split and the balance chains stay as the clock tree
plan places them. Below the ``clk_core``, ``clk_cfg`` and ``clk_fmt`` taps the tree builder
makes the top's own trees in the same buffers as the partition's. The top's own gates
reach registers across the strip (the scheduler's descriptor gate clocks registers at all
four partitions' ports), so a gate's copies there take clusters that also span at most
100 um, and each copy stands among its registers.

The top's own registers of each clock are held to a spread of 0.7 ns at the slow corner,
the figure that the requirements set across partitions. The spread is counted over the
register clock pins of the top's own cells, one clock at a time (``clk_core``, ``clk_cfg``
and ``clk_fmt``), without the memories' clock pins, whose hold times are met on the
launching side, and without the partitions' pins. It is measured flat on sign-off's slow
extraction in the func mode by the skew script, which fails above the limit.

The tree builder balances the gated and free branches only coarsely, and after the
top's repair sessions a few lone registers arrive early. The last session at the slow corner,
on sign-off's extraction and before the final hold rounds, therefore gives each of the
top's own registers that arrives more than 0.65 ns ahead of its clock's latest top
register a buffer at its clock pin. It uses the first of ``sg13g2_buf_4``, ``buf_2`` and
``buf_1`` and the shortest delay cell that brings the register within 0.65 ns without
passing the latest. The 50 ps left under the limit covers the routing after it. A buffer
that would leave the register's launch paths short of setup is taken out again, and the
register is listed. Hold into the delayed registers is left to the final hold rounds. The
session changes nothing where no register is early.


Floorplan
=========

Utilization is placed standard-cell area plus macro area over core area, 54% per
partition. The first cut assumes 0.33 mm2 of cells per partition. The four buffer macros
take 4 x 685.49 x 385.37 um = 1.057 mm2, so 54% needs a core of
(0.33 + 1.057) / 0.54 = 2.57 mm2.

The height follows from the bands. From south to north there are a 200 um band, a macro
row (385.37 um), a 610 um central band, a macro row and a 200 um band, 1,780 um in all.
The width is then at least 2.57 mm2 / 1.78 mm = 1,443 um, and two macro columns with a
60 um channel between them and a 14 um margin each side need 1,460 um. The first-cut
outline is 1,460 x 1,780 um (2.60 mm2), which gives 53.4%. It stands after RTL freeze,
when the routed partition measured 53.1% (section Sizing).

Both outlines are now the specification's limits. The cells and macros of the routed
partition leave 1.20 mm2 of its 2.565 mm2 core free, and the floorplan decides where that
space lies:

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Free area
     - mm2
     - Reason
   * - South and north bands
     - 0.52
     - Held for the port registers, and blocked to other logic, whose wires would cross
       the macros (see Partition floorplan).
   * - Row cuts
     - 0.13
     - Keep-outs around the macros and the column channel, which is left to wires.
   * - Central band
     - 0.56
     - Rows filled to 34%. The band's height makes up the core that 54% needs, since the
       macro columns fix the width.

A lower partition would not make the top smaller. The top's width is set by the four
partitions and their channels, its height by the 2.2:1 ratio, and the area saved would
move into the top's strip. The figures come from the routed partition of the signed-off
run (run record *Cell counts by unit*).

Partition floorplan
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - Band (y, um)
     - Contents
     - Notes
   * - 0 to 200
     - South band
     - Beam input registers at the south pins, ``beam_ovf`` register.
   * - 200 to 585
     - Bottom macro row
     - ``u_buf0`` MX at x = 14, ``u_buf1`` R180 at x = 760, y = 200. Pins face up.
   * - 585 to 1,195
     - Central band
     - Bit-slice registers of both ports along the four pin edges, the writer's control
       and both ports' address registers near the macros' middles, the interpolator in the
       centre.
   * - 1,195 to 1,580
     - Top macro row
     - ``u_buf2`` R0 at x = 14, ``u_buf3`` MY at x = 760, y = 1,195. Pins face down.
   * - 1,580 to 1,780
     - North band
     - Port registers for ``sch_*``, ``ip_*`` and ``st_*``, the crossing-clear logic.

Every signal pin of the 1024x32 macro lies on one long edge, which in R0 is the bottom
edge. The two ports' data pins are interleaved bit by bit along it (bit 0 at x = 2 to
19 um, bit 31 at 666 to 683 um), and both ports' address, enable and clock pins sit in the
middle (B at 307 to 339 um, A at 347 to 378 um). The orientations turn every pin edge into
the central band. Mirroring the right column (R180 and MY) reverses its bit order, so
both columns have bit 0 at the outer edge and their control pins at their own middle. The
band is shared by both clock domains across its full width. Each macro's read and write
data registers stand in bit slices along its whole pin edge, and the address and control
registers of both ports at its middle.

A 60 um channel between the columns (x = 699 to 760 um), under a placement blockage, joins
the bands. Below the central band it carries the 38 beam signals up (37 inputs and
``beam_ovf``). Above it, it carries the ``sch_*`` signals down (115 with TAPS = 4, 99 with
TAPS = 3), the 51 ``ip_*`` and ``st_*`` signals up, both clock trunks, both resets and the
scan signals. Metal2 and Metal4 give 125 vertical tracks each in 60 um (0.48 um pitch), so
the 166 signals of TAPS = 4 use about two thirds of the 250 tracks, leaving room for the
clock trunks' wider spacing.

The south and north bands are covered by soft placement blockages, apart from a window
50 um deep over each band's row of pins that reaches 40 um beyond its outermost pins
(x = 654 to 805 um in the south band, 537 to 922 um in the north band). Without them the
placer put logic in the north band above the top macro row, and its wires to the central
band crossed the macros on Metal2 and Metal4 (run record *Partition global-route
congestion, TAPS = 4*). The bands therefore hold the beam input registers and the port
registers, and all other logic is placed in the central band. In the routed partition 558
of the 585 cells in the bands stand in the windows. A soft blockage binds only the global
placer, and the other 27 are clock-tree cells, hold delay cells and antenna diodes that
later steps put in, and one port register. Rows are also cut 8 um above and below each
macro and 31 um at its sides, which empties the column channel of cells and rail vias.

Top floorplan
-------------

The top is 5,970 x 2,714 um (2.2:1). The partitions stand in a row along the south edge at
x = 20, 1,510, 3,000 and 4,490 um and y = 20 um, with 30 um channels between them. The
width is 20 + 4 x 1,460 + 3 x 30 + 20 = 5,970 um, and the height is 5,970 / 2.2 =
2,714 um, which leaves a strip 914 um high above the partitions for the top units.

The merge and the scheduler sit at the strip's centre, above the partitions' north ports.
The scheduler memories sit above them with their pins facing down. The FIFO sits on the
north edge between the ``out_*`` pins and the merge, its pins facing down towards the
merge. ``brr_regs`` and ``brr_clkrst`` sit at the strip's west end next to their pins. The
clock trunks run along the strip, and the four partition clock gates stand at the split
point at its centre. Beam pins lie on the south edge directly below each partition's own
beam pins, so the top's part of a beam path is a straight wire across the 20 um margin.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Ports
     - Edge
     - Placement
   * - ``beam*``
     - south
     - Below each partition's own beam pins.
   * - ``out_*``
     - north
     - Above the FIFO.
   * - ``tx_*``
     - north
     - Above the scheduler.
   * - ``s_axi_*``, ``cfg_phase``
     - west
     - Next to ``brr_regs``.
   * - clocks, resets, ``test_mode``, ``scan_*``
     - west
     - Next to ``brr_clkrst``.

Rows are cut 6 um around every partition and memory, and the top sets no other placement
blockage, so its bands are open to the placer. The 20 um margin below the partitions holds
the beam inputs' buffers, hold delay cells and partition antenna diodes (503 cells in the
routed top). The memories stand 48 um below the north edge and leave a 40 um channel
above them, because with the memories 8 um from the edge the ``out_*`` and ``tx_*`` pins
could be reached only across their Metal4 supply pins and grid, and detailed routing
stalled at 58 markers (run record *Top routing, first attempts*). Most of the output and
skid registers stand in that channel, below their pins.

The strip's rows cover 5.09 mm2 and hold the top's 0.53 mm2 of routed cells, about 10%.
The strip is what the 2.2:1 ratio leaves above a partition row whose width the four
partitions and their 30 um channels fix, so it cannot shrink while the ratio and the
partition outline stand.


Layer plan and power grid
=========================

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Level
     - Signals
     - Power
   * - ``brr_beam``
     - Metal1 to Metal5
     - Metal1 rails, Metal5 straps (horizontal, crossing the SRAMs' Metal4 supply pins),
       TopMetal1 straps (vertical), which form the partition's supply pins.
   * - ``brr_top``
     - Metal1 to TopMetal1. Clock trunks on Metal5 and TopMetal1.
     - TopMetal2 grid feeding the partitions' TopMetal1 pins. Vertical straps on Metal4 or
       TopMetal1 in the strip, clear of the signal routes, and Metal5 straps over the three
       top SRAMs.

TopMetal2 runs horizontal like the Metal1 rails, so on its own it reaches neither the
strip's cells nor the SRAMs' Metal4 supply pins. The vertical straps close that gap.

The static IR-drop limit is 3% per rail, shared between the levels because their drops
add: 2.0% inside a partition (24 mV of 1.2 V) and 1.0% in the top (12 mV). The
partition's drop is measured from its TopMetal1 pins, and the top's from its TopMetal2
pins to the partition pins and its own cells. The top's analysis draws each partition's
current from its TopMetal1 pins, where the TopMetal2 grid crosses them, and the top's drop
there plus the partition's own worst drop must stay within 3% (``make ir-levels``).


Scan
====

Scan flops replace every flop except synchronizer stages, and no chain ends on a
synchronizer's first stage. Chains stay within one clock domain.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - ``scan_in`` / ``scan_out`` bit
     - Level
     - Chain
   * - 0
     - top
     - ``clk_core``, with the ``clk_cfg`` flops
   * - 1
     - top
     - ``clk_fmt``
   * - 2 + 2b
     - partition b
     - ``clk_core``
   * - 3 + 2b
     - partition b
     - ``clk_smp``

With ``test_mode`` high, every reset synchronizer passes its pin straight through, the
``clk_cfg`` mux selects ``clk_core`` (so the cfg flops shift with the core chain), and the
partition clock gates are forced on through their test enable. In shift mode every clock
runs at 20 MHz (50 ns). The macros are not isolated during shift, so their contents are
undefined after a scan test. In functional mode ``test_mode`` and ``scan_en`` are held low.


Budgets
=======

Port budgets count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 26 14 18 42

   * - Path
     - Period (ns)
     - Outside (ns)
     - Inside (ns)
   * - ``beam*`` inputs and ``beam<b>_ovf``
     - 12.5
     - 8.1
     - 4.4, of which 0.4 for the top's wire and 4.0 for the partition (pin to the input
       register at the south edge)
   * - ``out_*``
     - 10.0
     - 4.5
     - 5.5
   * - ``tx_*``
     - 9.523
     - 3.8
     - 5.7
   * - ``s_axi_*``
     - 19.047
     - 7.6
     - 11.4
   * - ``cfg_phase``, other top ports
     - own clock
     - 40%
     - 60%
   * - Partition north ports
     - own clock
     - 60% (5.71 ns on ``clk_core``)
     - at least 40% (3.81 ns), register to port

The beam path keeps only 4.4 ns of its 12.5 ns period because the beamformer's adder
trees end across a shared channel. The partition's input register therefore sits at its
south edge, and the top pin directly below it. Every partition port is registered at its
edge, so the inside of a north port is a clock-to-output and a short wire, well inside
its 40%.

Partition input transitions
---------------------------

The top drives each partition input (clocks aside) with a transition of at most 0.30 ns at
the slow corner, 0.20 ns at typical and 0.15 ns at fast. A routed top of release 1.1 gave
at most 0.26 ns at slow and 0.12 ns at fast, and a single driving cell at a bare pin about
0.04 ns. The partition's timing views are written with that bound on the late side, so a
setup check at a partition input is never easier in the view than in the flat design,
and with the driving cell's own transition on the early side, which is never slower than
the top's. Each view carries the bound as the input pins' ``max_transition``, so the top's
repairs hold its nets within it and sign-off's slew check at the top fails where one is
over.

The top's input ports
---------------------

A timing view gives each input a lumped pin capacitance, which the chip's driving cell
drives in one step, while in the netlist the same cell drives the port's routed wire. The
longer that wire, the more the two differ, and the hand-off check allows the view 20 ps
of optimism. The top therefore puts a ``sg13g2_buf_4`` beside each input port other than
the clocks, in its last repair session at the slow corner, so that every port wire is a
stub in the view and the netlist alike. A buffer that would leave the port's paths short
of setup is taken out again and listed.


Timing margins
==============

Setup is checked at the slow corner (1.08 V, 125 C), hold at the slow and fast corners
(1.32 V, -40 C, where the kit's fast SRAM views are at -55 C), with extracted
parasitics and 5% early and late derates on cells and nets.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Clock
     - Period (ns)
     - Setup uncertainty (3%, ns)
     - Hold uncertainty (ns)
   * - ``clk_core``
     - 9.523
     - 0.286
     - 0.050
   * - ``clk_cfg``
     - 19.047
     - 0.571
     - 0.050
   * - ``clk_smp``
     - 12.5
     - 0.375
     - 0.050
   * - ``clk_fmt``
     - 10.0
     - 0.300
     - 0.050
   * - shift mode
     - 50.0
     - 1.500
     - 0.050


Sizing
======

``TAPS`` sets the interpolator's taps and moves the partition's size most, through its
2 x ``TAPS`` multipliers, the ``sch_coef`` width (16 x ``TAPS``) and the line registers.
Four taps are planned and three are accepted. ``TAPS`` is set at the first synthesis to
the value whose partition cell count comes nearest 16,000. Function is neither padded
nor cut to reach a count. ``TAPS`` is the default of both ``brr_beam`` and ``brr_top``,
which must be equal, since the top passes no parameter to the hardened partition.

The first synthesis gave 14,692 cells at ``TAPS`` = 3 and 19,005 at ``TAPS`` = 4 (run
record *Partition placement and global route, TAPS = 3*), so three taps were taken. The
first plan gave only the three level figures below. The plan is now set per unit from the
standard cells of the flow's synthesized netlists, macros and partitions aside. The
layouts were built from these netlists (run record *Cell counts by unit*).

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Level
     - First plan
     - Plan
     - Measured (standard cells)
   * - ``brr_beam`` (each)
     - 16,000
     - 15,340
     - 15,328 (``make beam-synth`` on commit 75a988a, the signed-off partition's netlist)
   * - ``brr_top`` (own cells)
     - 13,000
     - 20,075
     - 20,168 (``make top-synth`` on commit a21a30b, the release top's netlist).
       Commit 829c60a, before ``clk_cfg`` was gated, gave 20,069.
   * - Whole design
     - 77,000
     - 81,435
     - 81,480 (4 x 15,328 + 20,168)

The unit plans were set from an earlier attribution of the partition's netlist and the
top's of commit 829c60a, rounded to tens, and the level plans are their sums. The
measured figures come from ``scripts/unit_cells.py`` (``make unit-cells``) on the release
netlists. A cell of the flat netlist is counted in the unit whose registers, memory pins
or partition inputs it drives, and a clock gate with its enable logic in the unit whose
registers it clocks. A register named after a port that it feeds counts for the unit that
drives the port. Logic that feeds the registers of several units, or only resets, clocks,
outputs and tied-off memory pins, is listed as shared. These rules moved about 330 cells
into the scheduler against its plan, mostly from the shared row (run record *Cell counts
by unit*).

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 50

   * - Unit
     - Plan
     - Measured
     - Registers
     - Reason for the size
   * - ``beam_interp``
     - 12,250
     - 12,251
     - 562
     - Six 16 x 16 multipliers (2 x ``TAPS``) and the tap sums, 80% of the partition.
       The first plan's 16,000 lay between three and four taps.
   * - ``beam_rd``
     - 1,680
     - 1,685
     - 675
     - Read commands, word rotation, the descriptor queue by tag, slot status and the
       counts across the crossing.
   * - ``beam_wr``
     - 830
     - 837
     - 381
     - Descriptor table (8 entries), segment and cell counting, slot status, overrun
       detection.
   * - ``beam_buf``
     - 320
     - 308
     - 300
     - Write registers beside each macro (4 x 43) and the 128 read data registers.
   * - ``beam_in``
     - 40
     - 38
     - 38
     - Input registers and ``beam_ovf``.
   * - ``beam_xclr``
     - 20
     - 18
     - 13
     - Crossing-clear handshake.
   * - Partition, shared
     - 200
     - 191
     -
     - Write-side logic that also reaches the macro pins, and reset logic.
   * - ``brr_merge``
     - 12,720
     - 12,806
     - 793
     - Eight 16 x 16 weight products (I and Q of four beams, since up to four segments can
       overlap at one cell), each split at sample bit 8 into two, and two eight-term
       34-bit sums. The merge alone nearly fills the first plan's 13,000.
   * - ``brr_sched``
     - 5,100
     - 5,437
     - 1,549
     - Register copies: the 8-entry stagger table (184 bits) and its hold registers (78),
       which let the stagger memory be read once per event, and the line's stagger
       entries (54), coefficient sets (192) and segment starts (44), which keep both
       memories idle during a line. Then the descriptor arithmetic and registers (208),
       the command registers ahead of the four port sets (225) and the slot bitmaps (96).
   * - ``brr_port`` (4)
     - 560
     - 528
     - 528
     - Retiming registers at edges -2 and 7, one set per partition (132 cells each). The
       first plan did not count them.
   * - ``brr_regs``
     - 830
     - 792
     - 264
     - AXI4-Lite slave, weights, segment starts, memory access registers.
   * - ``brr_ofifo``
     - 560
     - 567
     - 183
     - Gray pointers and their synchronizers, fmt word count, skid and output registers.
   * - ``brr_clkrst``
     - 25
     - 18
     - 11
     - Divider, reset synchronizers and clock gates.
   * - Top, shared
     - 280
     - 20
     -
     - Reset tree and output logic, and logic that feeds both the scheduler and the
       register block.

The flow adds buffers, tie cells, hold delay cells and antenna diodes after synthesis.
The routed partition (``build/beam/7_eco.odb`` of release 1.0) holds 19,732 cells
(2,310 buffers, 1,288 tie cells, 608 delay cells, 93 diodes) and the routed top
(``build/top/7_eco.odb`` of release 1.0) 29,302 (6,721 buffers, 917 delay cells,
843 diodes, 485 tie cells), filler and decoupling cells aside, 108,230 in the whole
design. The partition outline was sized from the first plan's 0.33 mm2 of cells, and the
top outline follows from the partition row and the 2.2:1 ratio, so no outline depends on
the measured counts.

The RTL is frozen at the commit that first added the measured counts. After the freeze an
RTL change needs a reason from a report, a review or a failing test. One change has
followed: the register block loads ``s_axi_rdata`` through the whole memory read and only
``s_axi_rvalid`` waits for ``mem_done``, since the top's gate-level simulation failed on
a clock gate that synthesis put on the read data (run record *Top rebuilt with the
register-block change*). The figures below come from the routed partition after its ECO
(``build/beam/7_eco.odb``, ``scripts/check_channels.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - RTL freeze
     - Measured value
   * - Partition cell area
     - 0.306 mm2 routed, filler cells left out (0.33 mm2 planned)
   * - Partition macro area
     - 1.057 mm2
   * - Partition outline at 54%
     - (0.306 + 1.057) / 0.54 = 2.52 mm2 of core. The first-cut outline of
       1,460 x 1,780 um has a core of 2.565 mm2 and gives 53.1%, so it stands.
   * - Top outline at about 2.2:1
     - 5,970 x 2,714 um (2.20:1), the four partitions with 30 um channels and 20 um
       margins, and a 914 um strip above them for the top's own cells, which stands with
       the partition outline
