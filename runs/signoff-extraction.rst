Repairs on sign-off's extraction
================================

Every repair round on a routed database now times it with sign-off's own extraction of
that database. Before each round the Makefile runs ``signoff run --only parasitics`` with
``-D database=NAME`` on the database that the round repairs (its own ``--out`` folder,
``eco_parasitics``), and the round reads that run's SPEF of each corner that it loads
(``flow/eco_round.tcl``, ``read_signoff_parasitics``). The partition's ECO is one such
round, and the top's six sessions (balance, two ECO and three repair sessions) are six.
An extraction takes 75 s on the partition and about 2 min on the top. The rounds share
their other steps in ``flow/eco_round.tcl``: locking the placed cells, freeing each cell
whose master changed before legalisation, the list of nets whose pins changed, rounds of
antenna diodes, and routing the changed nets again.

Both levels were built with the flow of commit 9e07a15, at 8 threads, in a build folder
that earlier commits had filled. Later commits change checks, records and documents only.

Partition
---------

The partition's ECO (``make beam-eco``, on ``6_final.odb`` of the last record, which this
change left as it was) repairs hold at both corners to the margin of 0.06 ns. On the
flow's nominal extraction it had found two endpoints under the margin, the worst at
+0.015 ns, and sign-off then read +0.008 ns at fast. On sign-off's extraction it finds
five, the worst at -0.006 ns (``u_buf2.u_ram/B_ADDR[6]``), and inserts three hold
buffers.

The three buffers, on the memories' address nets, broke the antenna rule on two of them
once routed (ratios 241 and 268 against 200, at ``hold6670/A`` and ``hold6671/A``). The
ECO had no antenna step, so it now runs up to three rounds of diodes and routing, as the
top's sessions do: four diodes in the first round, one in the second, and none left in
the third.

.. list-table::
   :header-rows: 1

   * - Partition, whole sign-off run
     - ECO on the flow's extraction (release 1.0)
     - ECO on sign-off's extraction
   * - hold, fast
     - +0.008 ns
     - +0.077 ns (``macro_read_address[3]_reg`` into ``u_buf3.u_ram``)
   * - hold, slow
     - +0.074 ns
     - +0.206 ns
   * - setup, slow
     - +0.461 ns
     - +0.466 ns
   * - hold buffers, diodes added by the ECO
     - 2, 0
     - 3, 5
   * - verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks (18.1 min at 4 jobs)

The worst hold at fast in sign-off, +0.077 ns, is above the ECO's margin of 0.06 ns. The
rerouted address nets moved it by +0.014 ns against the ECO's own last figure (+0.063 ns).

Top
---

The partition's new views changed the top's floorplan inputs, so the top was built again
from its floorplan (``make top-gds``, 8 threads, 140.6 min, of which about 12 min are the
six extractions). Its balance session now measures on sign-off's slow extraction of the
routed top:

.. list-table::
   :header-rows: 1

   * - ``clk_core`` mean arrival of the top's registers, slow
     - Release 1.0
     - This build
   * - balance target (partitions' clock pins and the view's insertion)
     - 3.239 ns
     - 3.521 ns
   * - reached by the session
     - 3.283 ns
     - 3.550 ns
   * - read by the top's whole sign-off run (``clocks``, port skew mean)
     - 3.386 ns
     - 3.519 ns

Sign-off now reads the top's ``clk_core`` registers 2 ps from the target, where it read
them 147 ps late. ``clk_smp``'s two flops were set to 3.062 ns against 3.070 ns, and flat
timing reads them at 3.035 ns, inside the partitions' 2.847 to 3.115 ns.

The ECO and repair sessions added 40 hold buffers and 29 antenna diodes, and the slow
repair session resized six cells, which ``flow/eco_round.tcl`` freed before legalising.
With each session on sign-off's extraction, the antenna rounds now follow the hold
buffers in the ECO sessions as well (nine nets over the ratio after routing were mended
in the slow ECO session, with 15 diodes).

.. list-table::
   :header-rows: 1

   * - Top, whole sign-off run
     - Release 1.0
     - This build
   * - setup, slow
     - +1.455 ns (``beam2_data[23]`` into ``u_beam2``)
     - +1.214 ns (``beam2_valid`` into ``u_beam2``)
   * - hold (worst corner)
     - +0.062 ns (fast, shift)
     - +0.051 ns (slow, func, ``u_merge.write_data[2]_reg`` into ``u_ofifo.u_ram``)
   * - verdict
     - SIGNOFF PASS, 31 checks
     - all checks pass but ``record``, which compared the figures with those of release
       1.0 (setup 1.214 against 1.455 ns, 148 excepted endpoints against 152); with
       ``runs/signoff.csv`` written from this run, a second whole run (6 jobs, 59.7 min,
       its own ``--out``) gave SIGNOFF PASS, 31 checks, with the same figures

The worst setup path is still a beam input into a partition's view, which now carries
the derates and the driver's transition in its check arcs, against the top's clk_smp
reference flop (``u_clkrst.smp_sync_n_reg``, 3.187 ns at slow after the new balance).
The worst hold, +0.051 ns at slow, lies 9 ps under the ECO's margin of 0.06 ns. The slow
ECO session repaired it on sign-off's extraction, and the repair sessions after it routed
73, 58 and 9 changed nets again, which moved it. Flat timing reads the same path at
+0.051 ns.
