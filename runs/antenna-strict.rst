Stricter antenna check
======================

The kit's antenna deck credits a diode, or any source or drain over 0.16 um2, to every
layer of a net once some metal joins it. A gate on a long lower-metal wire whose driver
is joined only by a higher metal therefore passes, and nets into a memory or a hardened
partition can pass so. ``scripts/check_antenna_strict.sh GDS TOPCELL MAX_RATIO
OUT_DIR`` runs the stricter copy of the deck that ``signoff help closing`` gives, in
which a layer's ratio is zeroed only where the diode is joined at or below that layer.
The copy is derived at run time from the kit's deck by four edits (the three of the
help and the rule-value folder), and each edit must change exactly one line, so that a
changed kit deck stops the check rather than run as the plain deck. The deck derived
from the installed kit equals, line for line, the copy run by hand for record *Memory
pins in the antenna check*.

The script reads the KLayout report itself. Every marker of the cumulative metal rule
(Ant.b) carries the net's per-layer ratios, so the markers of one net at its successive
layers are taken together and the net is reported once, with its worst cumulative ratio,
the first layer at which it is flagged and its gate shapes (in the coordinates of the
cell that holds the net). A net stands when that ratio is at most MAX_RATIO, which is
220 at the top and 0 in the partition, where no marker may stand. A marker of any other
rule fails whatever its ratio, the via rule (limit 20) included. The check also fails on
a KLayout exit or time-out (3 h unless ``ANTENNA_TIMEOUT`` is set), a missing report or
report section, a top cell other than the one given, an unparsed value or shape, and a
marker that counts a diode, which the stricter deck never does.

Bad inputs
----------

``tests/cases/antenna_gds.py`` builds a small GDS at run time (``klayout -b -r
tests/cases/antenna_gds.py -rd variant=VARIANT -rd output=GDS``, top cell
``antenna_case``). It holds a gate of 0.13 um2 whose poly is joined through Metal1 and
Via1 to a Metal2 wire 150 um long and 0.4 um wide, a ratio of 461.85. The variants add a
1 um2 driver drain near the wire's far end, joined only through Metal3 (``metal3``) or
by Via1 onto the wire (``metal2``). Each run took 3 s with one thread:

.. code-block:: text

   $ scripts/check_antenna_strict.sh .../bare.gds antenna_case 220 .../bare
   ...
   PASS report: 6 items in 31 sections, top cell antenna_case
   FAIL net: Ant.b ratio 461.85 at Metal2 (flagged from Metal2) in antenna_case, 1 gate shape at (0.50, 0.50), over 220
   FAIL antenna: 1 net and 0 markers of other rules fail, 0 nets within 220 against the limit of 200
   FAIL

.. list-table::
   :header-rows: 1

   * - Case
     - MAX_RATIO
     - Result
     - Exit
   * - ``bare``
     - 220 and 0
     - FAIL, one net at 461.85 from Metal2
     - 1
   * - ``metal3``
     - 220
     - FAIL, one net at 461.85 from Metal2 (the kit's own deck reports no marker)
     - 1
   * - ``metal2``
     - 0
     - PASS, no marker
     - 0
   * - ``bare``
     - 500
     - PASS, the net stands at 461.85
     - 0
   * - ``bare``, top cell ``no_such_cell``
     - 0
     - FAIL klayout: exit 1
     - 1
   * - release partition GDS, ``ANTENNA_TIMEOUT=1``
     - 0
     - FAIL klayout: timed out after 1 s
     - 1
   * - kit deck whose diode line differs
     - 0
     - FAIL deck: the first edit changes 0 lines
     - 1
   * - missing GDS, or MAX_RATIO ``none``
     - 0, ``none``
     - FAIL input, FAIL usage
     - 1

The kit's own deck, run on the ``metal3`` case as ``klayout -b -r
$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc -rd
input=metal3.gds -rd topcell=antenna_case -rd report=kit_metal3.lyrdb -rd threads=1``,
writes a report without items, since it counts the drain that only Metal3 joins. The
report-reading part was also run alone on edited copies of the ``bare`` and ``metal2``
reports: a ratio of ``4x1.8``, an edge pair in place of the gate polygon, a marker with
``has_diode`` set, a report without its Ant.i section, one without its items section and
a report cut after 300 bytes each failed with its own line. ``make bad-antenna-strict``
builds the three variants and expects the first two to fail with ``FAIL net: Ant.b ratio
461.85 at Metal2`` and the third to pass.

Layouts on sign-off's extraction
--------------------------------

``make check-antenna-strict`` on the layouts of record *Repairs on sign-off's extraction*,
one thread each: the partition's GDS in 736 s with no marker, the top's in 3,437 s with
three nets over the rule's 200 and within the 220 that may stand. The partition's five
new diodes (on the memory address nets of its ECO buffers) leave it clean.

.. code-block:: text

   PASS report: 28 items in 31 sections, top cell brr_top
     stands: Ant.b ratio 203.38 at Metal3 (flagged from Metal3) in brr_top, 2 gate shapes at (107.72, 2541.18) (107.72, 2543.14)
     stands: Ant.b ratio 200.38 at Metal3 (flagged from Metal3) in brr_top, 2 gate shapes at (2213.71, 1966.74) (2213.71, 1968.37)
     stands: Ant.b ratio 200.22 at Metal4 (flagged from Metal4) in brr_top, 2 gate shapes at (2726.41, 1855.02) (2726.15, 1853.42)
   PASS antenna: 3 nets within 220 against the limit of 200, worst 203.38
   PASS

The first run on the partition wrote no report: the script passed klayout a relative
report path, which klayout reads from the input's folder. The check failed on the
missing report, and the script now passes absolute paths.

Release 1.0 layouts
-------------------

Both GDS files of the release build (commit 811fd74) were checked with one thread each,
side by side, with KLayout 0.30.8. Neither report holds a marker, as on the same layouts
in record *Memory pins in the antenna check*. The top's run peaked at about 5 GB. The
check for a report's items section was added after these runs, and the final script's
report reading gave the same lines on both reports.

.. code-block:: text

   PASS klayout: KLayout 0.30.8, 1 thread(s), 3565 s on .../build/top/7_eco.gds (brr_top)
   PASS report: 0 items in 31 sections, top cell brr_top
   PASS antenna: no marker
   PASS

The commands, run from the checkout on the release build's folder (``build/`` below):

.. code-block:: text

   scripts/check_antenna_strict.sh build/beam/7_eco.gds brr_beam 0 OUT/beam
   scripts/check_antenna_strict.sh build/top/7_eco.gds brr_top 220 OUT/top

.. list-table::
   :header-rows: 1

   * - Level
     - GDS
     - Time
     - Markers
     - Worst ratio
     - Verdict
   * - partition
     - ``build/beam/7_eco.gds`` (``brr_beam``)
     - 757 s
     - 0
     - none
     - PASS
   * - top
     - ``build/top/7_eco.gds`` (``brr_top``)
     - 3,565 s
     - 0
     - none
     - PASS

Not covered
-----------

- In deep mode the deck keeps one core busy whatever ``threads`` says. The top's run of
  record *Balance chains set on the routed top*, started with the deck's default of
  every core (15), used as much processor time as wall time. ``ANTENNA_THREADS`` is
  passed on to the deck, so it bounds the threads, but saves no time.
- The top's GDS holds the partition's cell once. A marker inside it is reported once, in
  the partition's coordinates, for all four instances.
- Gate shapes are taken as one net when all their per-layer ratios are equal. Gates that
  only a higher metal joins keep separate ratios below that metal and are reported
  apart, which is how their charge builds up.
- The allowance of 220 applies to the cumulative metal ratio only. A marker of the poly,
  contact, via or diode rules fails at either level.
- A diode is what the kit's deck takes as one: any source, drain or diode region over
  0.16 um2 on the net.
- ``make signoff`` runs the check on both levels, and CI runs its bad inputs. It adds
  about an hour and 5 GB at the top, beside the top's whole run.
