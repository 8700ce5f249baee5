Testbench, coverage and mutant runs
===================================

All runs are ``signoff run`` checks of the top-level testbench (11 runs), which also
tests the partition where it stands.

First bench run against the RTL
-------------------------------

``signoff run signoff/brr_top.toml --only lock,design,bench`` on the first complete
RTL passed 6 of the 11 runs. The failures traced to six faults::

    fail run/test=beam_gate: ... mismatch: beam1_ovf high for 2 clk_smp cycles, expected 1
    fail run/test=reset_each: ... mismatch: line 5 cell 1614: out_data 00000000, expected e1ab2cb8
    fail run/test=backpressure: ... mismatch: line 9 cell 0: out_data 07a11b8c, expected fb1b1adb

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Fix
   * - false overrun
     - the second segment of a window dropped for lack of a descriptor was judged as a
       new window on a busy slot
     - the writer ignores later sofs of the last decided tag
   * - lost descriptor
     - one queue entry on the core side of the descriptor crossing
     - descriptors kept by tag and sent oldest first when the crossing reopens
   * - settings read live
     - the walk read SEG_START and the merge read WEIGHT from the registers, so a cfg
       reset changed a line in progress
     - both latched at line start
   * - smp clear mid-line
     - a partition whose crossing cleared stayed in the line
     - it leaves the line for the rest of it
   * - stale slot
     - the slot of a priming window was never released, and a line eight events later
       read it
     - pulses that only skipped lines would use are released at once
   * - rejoin rule
     - the model and the RTL rejoined a partition after an smp reset one line apart
     - settled in the specification on the first descriptor sent after the crossing
       reopens, and the model follows it

After the fixes all 11 runs passed, with ``FIGURE line_cycles 2185``.

Mutant check
------------

The first mutant run did not draw a mutant: with none on, every run failed on the RTL
as Yosys reads it::

    error run: with no mutant on, run test=workload of brr_tb does not pass on the RTL as
    Yosys reads it: BENCH FAIL workload: too many mismatches ... line 0 cell 0: out_data
    00000000, expected 9e9afa3e

The register write ``segment_start[11*write_slot +: 11]`` reached the netlist as a
shift by a negative amount, which Verilator reads as no shift, so slots 1 to 3 were
never written. Writing each slot through a constant select removed it.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
   * - brr_top
     - after the netlist fix
     - 25
     - 16
   * - brr_top
     - with tests for survivors 23, 26, 28 and 102
     - 28
     - 17
   * - brr_beam
     - first run in CI
     - passed
     - 13
   * - brr_beam
     - with queued descriptors behind a stopped clk_smp and a sof burst while a gated
       partition reopens
     - 28
     - 15
   * - brr_beam
     - whole run after the register-block change (record *Top rebuilt with the
       register-block change*)
     - 29
     - 15

Survivors at the top for which no port-visible test was found, none of them proved
equivalent:

- 3 and 109: a disabled partition's clock is left running. The scheduler sends a
  disabled partition nothing and the restart at re-enable clears its crossing state, so
  only the time to reopen after re-enable changes, well inside the pulse interval.
- 12: one acknowledge synchronizer stage without reset. It matters only if a core
  reset lands in the last two clk_core cycles of an acknowledge while clk_smp stops
  before the request is seen.
- 107: a memory access from AXI repeated once while the request is held, with the
  same address and data.
- 110: an old queued descriptor sent in a restart's own cycle, which the clear that the
  restart starts then wipes on both sides.

Survivors in the partition judged invisible at the ports: the interpolator's and the
reader's valid flags (96, 97, 102), since the merge weights a beam by its own command
mask; a descriptor staged one clk_smp edge early (93), since the mailbox fields are
held three stages before the capture; a restart arriving during an earlier clear (106),
which only reopens the crossing one handshake sooner; st_good held one cycle after
st_pend falls (10) and a spurious release of an already free slot (15).

Checks at the partition ports inside the top were tried against 3, 109, 96, 97 and 102:
the gated ``clk_core`` running while ``sch_enable`` is high and stopped from 34 cycles
after it falls, ``ip_valid`` seven gated edges after ``sch_rd_valid``, and ``ip_data``
held while ``ip_valid`` is low. They pass on the RTL bench, but the mutant check builds
the design flat, where the bench's references to ``dut.u_beam0`` and the others do not
resolve (Verilator: "Can't find definition of 'u_beam3' in dotted scope"), so they were
not kept.

Coverage
--------

``--only coverage`` passed (3 of 3 items: lines, branches and the exclusion list) on
each bench revision it was run on.
