=================
Integration notes
=================

Petoskey-BRR is delivered as one hard block, ``brr_top``, with its four ``brr_beam``
partitions inside. The receiver uses four copies, one per quarter of the swath. Each copy
needs three clocks, four resets, one transmit-event source on ``clk_core``, four beam buses
from the beamformer, one output stream to the downlink formatter and an AXI4-Lite master on
``clk_core``. The ports and their rules are given in the interface specification. These
notes give the sequences and the timing that the chip and the payload controller must
provide.


What the integrator provides
============================

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Requirement
   * - ``clk_core``
     - 105 MHz, running continuously in functional mode. The block divides it by two
       for its register port.
   * - ``clk_smp``
     - 80 MHz from the beamformer, asynchronous to ``clk_core``. It may stop at any phase
       for any time. Every high and low phase, including the first after a restart, at
       least 5.0 ns.
   * - ``clk_fmt``
     - 100 MHz from the downlink formatter, asynchronous. It may stop under the same rule.
   * - Resets
     - One active-low reset per domain, asserted at any time, held for at least its
       minimum length (interface specification, section Resets).
   * - Transmit events
     - ``tx_event`` with consecutive ``tx_tag`` values, at least 32 ``clk_core`` cycles
       apart, and a mean pulse interval of at least about 21 us.
   * - AXI4-Lite master
     - On ``clk_core``, clock-enabled by ``cfg_phase`` (below).
   * - Test controls
     - ``test_mode`` and ``scan_en`` low in functional mode.
   * - Supply
     - Connection to the block's TopMetal2 supply pins with a drop outside the block that
       the chip budget allows. The block's own 3% (2.0% in the partitions, 1.0% in the top)
       is counted from those pins.

AXI master on ``clk_core``
--------------------------

``clk_cfg`` never leaves the block. The AXI master runs on ``clk_core`` and uses
``cfg_phase`` as the clock enable of every register that drives or samples ``s_axi_*``.
``cfg_phase`` is high in the ``clk_core`` cycle that ends on a rising edge of ``clk_cfg``,
so the enabled registers change and sample exactly at ``clk_cfg`` edges and the AXI
signals behave as if clocked by ``clk_cfg``. The master must not depend on ``cfg_phase``
while ``rst_cfg_n`` is low, since it is then held low.

The chip SDC times the paths between the master and ``s_axi_*`` on ``clk_core`` as
multicycle paths of two cycles for setup and one for hold, which the ``cfg_phase`` enable
makes true. The block allows 7.6 ns outside its ``s_axi_*`` ports of the 19.047 ns
``clk_cfg`` period, and 40% of the ``clk_core`` period (3.81 ns) outside ``cfg_phase``.


Power-up
========

#. Hold ``test_mode`` and ``scan_en`` low, and hold all four resets low.
#. Start ``clk_core``, ``clk_smp`` and ``clk_fmt``.
#. Keep each reset low for at least its minimum length with its clock running
   (``rst_core_n`` 38.1 ns, ``rst_cfg_n`` 76.2 ns, ``rst_smp_n`` 50.0 ns, ``rst_fmt_n``
   40.0 ns).
#. Release the resets in any order. Each domain is out of reset within three of its own
   cycles. ``cfg_phase`` starts toggling once the cfg domain is released.
#. Over AXI, write ``SEQ_LAST``, the stagger entries 0 to ``SEQ_LAST``, the coefficient
   words in use (two 32-bit halves each), ``SEG_START<b>`` and ``WEIGHT<b>``. The memories
   hold no defined value until written.
#. Write ``CTRL`` with ``RUN`` = 1 and the wanted ``BEAM_EN`` bits. ``STATUS[3:0]`` shows
   the partitions enabled. The beam buses are still ignored.
#. Send the priming event, the first ``tx_event``, with ``tx_first`` and the current
   ``tx_tag``. Its window is not stored. It may raise one ``beam_ovf`` pulse per partition
   and one count in ``DROP_COUNT`` each.
#. Send every later event with consecutive tags. The windows from the event after the
   priming event on are stored, and the first line leaves once TAPS of them have completed.

Windows that arrive before the priming event are ignored without ``beam_ovf``.


Running
=======

``tx_first`` goes with the event before the first event of a new stagger sequence, at any
position. Without it the sequence wraps from ``SEQ_LAST`` to 0 by itself.

``beam<b>_ovf`` pulses mark dropped windows. ``DROP_COUNT`` counts those that completed as
dropped, and ``ZERO_COUNT`` counts cells output as zero because two pulses were blind.

Stopping and restarting ``clk_smp``
-----------------------------------

The beamformer stops ``clk_smp`` for each transmit event, at any phase and for any time,
and restarts it when it has samples again. No register access or other action is needed.
A window split by a transmit gap is sent as two segments, each starting with
``beam<b>_sof`` and the window's tag, with the stop between them.

Disabling and enabling a partition
----------------------------------

#. To disable partition b, clear ``BEAM_EN[b]``. At the next line boundary the partition
   leaves the lines, its writer abandons its window in progress and stops storing and
   flagging, and its ``clk_core`` is stopped 32 cycles later. Poll ``STATUS[b]`` until it
   reads 0, within one line time (about 21 us) while lines run.
#. To enable it, set ``BEAM_EN[b]``. ``STATUS[b]`` rises at the next line boundary, or at
   once when no line is active. The window of the next event is not stored, and may raise
   one ``beam_ovf`` pulse. The partition joins the first line whose oldest pulse is the
   window of the event after that, TAPS lines later.
#. To stop the lines, write ``RUN`` = 0. The line in progress finishes and no new line
   starts. The partitions keep their enables and go on storing windows, so to stop
   everything write ``BEAM_EN`` = 0 as well, after which ``STATUS`` reads 0. Writing
   ``RUN`` = 1 and the wanted ``BEAM_EN`` bits enables the partitions as in the step above.
   Change ``SEG_START<b>`` only while ``RUN`` = 0.

Recovering from overrun
-----------------------

An output stall longer than the stored headroom (four windows with TAPS = 4, five with
TAPS = 3) makes a window find its slot still in use. The block recovers by itself. It
raises ``beam_ovf``, finishes the current line, and restarts every enabled partition at the
next ``tx_event``. ``OVERRUN_COUNT`` increments. The window of that event is not stored,
the lines whose pulses span the stall are skipped, and output resumes TAPS lines after the
restart. No ``tx_first`` and no register write is needed. An overrun is avoided by
keeping every stall of ``out_ready`` or ``clk_fmt`` shorter than that headroom.


Each reset alone
================

A reset can be applied to any domain alone, at any time, including while its own clock or
another clock is stopped. A reset applied while its own clock is stopped takes effect at
once and is released two cycles after the clock restarts.

``rst_core_n``
   Hold for at least 38.1 ns. The lines, the partitions' read sides, the counters and the
   output FIFO are cleared. ``out_valid`` can fall in mid-line. The formatter must
   discard a line that ends without ``out_last``, since the next word is cell 0 of a new
   line. The registers keep their values and AXI keeps working. After release, send a
   priming event (``tx_first`` with the first ``tx_event``). Output resumes TAPS lines
   after it.

``rst_cfg_n``
   Hold for at least 76.2 ns with ``clk_core`` running. All registers return to 0, so
   after the line in progress every partition is disabled. The memories and the counters
   keep their contents. After release, write the registers again and then ``CTRL``. No
   priming event is needed.

``rst_smp_n``
   Hold for at least 50.0 ns with ``clk_smp`` running. Every partition's stored windows
   and descriptors are cleared, the line in progress goes on without them, and windows are
   stored again from the second event after the crossing reopens. The lines before the one
   whose oldest pulse is that window are output as zero lines. No ``tx_first`` is needed.

``rst_fmt_n``
   Hold for at least 40.0 ns with ``clk_fmt`` running. The FIFO is emptied and the line in
   progress is abandoned. The formatter discards the partial line. The next line starts at
   cell 0 once the crossing reopens.


Clocks and constraints
======================

Each mode has its own SDC, arranged by clock and then by interface, for the top and for
the partition.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Mode
     - Content
   * - ``func``
     - ``clk_core`` 9.523 ns, ``clk_smp`` 12.5 ns and ``clk_fmt`` 10.0 ns on their ports,
       ``clk_cfg`` generated by division by two on the divider's gate output. Setup
       uncertainty 3% of each period, hold 50 ps. Port delays from the budgets of the
       specification, counted from the mean clock arrival at the port registers. Crossings
       between asynchronous clocks bounded by a maximum delay of one period of the faster
       clock, without clock latency and without a hold check. ``test_mode`` and
       ``scan_en`` held at 0. Setup from ``scan_in`` and to ``scan_out`` is a false
       path, because with ``scan_en`` low every scan flop takes its functional input and
       ``scan_out`` is defined only while shifting.
   * - ``shift``
     - Every clock at 50 ns. ``test_mode`` and ``scan_en`` held at 1, so ``clk_cfg`` is
       ``clk_core`` and the partition clock gates are open. Setup uncertainty 1.5 ns, hold
       50 ps.

Timing is signed off at slow (1.08 V, 125 C) and fast (1.32 V, -40 C) with 5% OCV derates
and extracted parasitics. The chip must add its own constraints only for the AXI master
(above) and for the delays outside the block's port budgets.


Hand-off views
==============

``make handoff`` builds every view from the final databases of both levels into
``build/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - View
     - Level
     - Notes
   * - GDS
     - ``brr_top``
     - Whole block with the four partitions and 19 SRAMs in place. The kit's SRAM and cell
       layouts are referenced, not copied. It carries filler cells but no metal or active
       fill, so the kit's density rules are met by the chip's fill.
   * - LEF
     - ``brr_top``, ``brr_beam``
     - Abstracts with pins, obstructions and TopMetal2 (top) or TopMetal1 (partition)
       supply pins.
   * - Liberty
     - ``brr_top``, ``brr_beam``
     - Timing models at slow, typical and fast, each written in a session with one
       corner. ``s_axi_*`` arcs refer to ``clk_core``.
   * - Netlist
     - ``brr_top``, ``brr_beam``
     - Final Verilog after routing and ECO, with scan stitched.
   * - SPEF
     - ``brr_top``, ``brr_beam``
     - One file per level, extracted with the kit's nominal rules. For flat timing the
       partition's SPEF is read for each instance ``u_beam0`` to ``u_beam3``.
   * - SDC
     - ``brr_top``, ``brr_beam``
     - ``func`` and ``shift``, as above.
