Partition global-route congestion, TAPS = 4
============================================

Four placement and global-route runs of ``brr_beam`` with TAPS = 4 (19,005 cells
at synthesis), slow corner, 6 threads. Each run's congestion map decided the next
change. The figures are from the global-route step (``make beam-route-estimate``).

Cause and fixes
---------------

The first run put logic in the north band straight above the top macro row, and its
wires to the central band crossed the macros on Metal2 and Metal4. Soft blockages over
both bands, with a 50 um window over each row of pins, moved the logic into the
central band but made the column channel the only way between the bands, and overflow
rose. Cutting the rows out of the channel (31 um side keep-out) and ordering the scan
chains in 40 um rows, so that each chain crosses a macro row once, lowered it. The
last step derated Metal2 and Metal3 by 0.3 instead of 0.65 and 0.5, which gave the
router back the channel's tracks.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
   * - 1
     - first layout
     - 1,190 (Metal4 704, Metal2 486)
   * - 2
     - soft blockages over both bands, 50 um windows over the pin rows
     - 2,226
   * - 3
     - rows cut from the column channel, scan chains ordered in 40 um rows
     - 1,635
   * - 4
     - Metal2 and Metal3 derated 0.3
     - 0

Run 4 met clk_core by +0.733 ns at placement and +0.240 ns at global route, and
clk_smp by +1.563 ns and +0.507 ns. About 176 north signals pass the 60 um channel
with TAPS = 4, which is close to its capacity; TAPS = 3 frees 16 of them.

Not checked
-----------

Runs 1 to 3 are recorded from their summaries only; their databases were replaced.
No detailed routing was run.
