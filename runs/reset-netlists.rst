Reset checks on the routed netlists
===================================

``scripts/check_reset_release.sh`` and ``scripts/check_fourstate.sh`` now also run on each
level's routed netlist (``7_eco.v``). The partition runs alone (``brr_beam``). The top runs
with the partition's netlist inside it (``brr_top``). Filler, decap and antenna cells are
left out of the simulated copies, since they have no logic. The RTL forms are unchanged.
The figures below come from ``make beam-reset-release top-reset-release beam-fourstate
top-fourstate bad-netlist-resets`` on the layouts of record *Repairs on sign-off's
extraction*. The release 1.0 netlists gave the same figures, apart from one reset net
fewer at the top (1,327 against 1,328 in the core domain).

Method
------

The reset-release form traces every flop reset pin in the netlist back through logic and
through the reset pins of the flops that drive it, across the partition boundary, to
exactly one reset port. The pins of each domain are then watched in a Verilator run of
``scripts/reset_release_tb.sv``, which is the RTL testbench with the watched nets and the
DUT taken from a generated file. Registers keep their names in the flow's netlists, but
the reset nets do not, so the RTL's module-port nets are replaced by the nets at the flop
pins themselves. The trials, the release criterion and the assertion check are those of
the RTL. A flop whose reset pin is tied high has no reset in the RTL either and is counted
but not watched.

The partition's reset ports are already synchronized in the top. It may therefore add no
register stage, and its limit is one own edge: every flop must leave reset on the first
edge of its clock after its port rises.

The four-state form runs Icarus with the kit's cell models and the SRAMs' functional
models. The kit's flops and latches change Q with no delay, so a register behind a longer
clock buffer chain could take the new value of the register before it. A copy of the cell
models written at run time gives Q 100 ps. The top runs ``scripts/fourstate_tb.sv``
unchanged, with the same 13 control outputs and the same stimulus as the RTL. The
partition runs ``scripts/fourstate_beam_tb.sv``. It checks the 20 control outputs that
the top reads (``beam_ovf``, ``ip_valid``, ``st_overrun``, ``st_open``, ``st_pend``,
``st_good``) and ``ip_data`` whenever ``ip_valid`` is high. Its ``clk_core`` stands still
while the partition is disabled, as behind the top's clock gate, and runs once it is
enabled. Three windows are then received, two with descriptors and one without, and one
slot is released.

Results
-------

.. list-table:: Reset release, own edges from the pin to the release of every flop
   :header-rows: 1

   * - Domain
     - Limit
     - RTL
     - Top netlist
     - Reset pins (nets), top netlist
     - Partition netlist
     - Reset pins (nets), partition netlist
   * - core
     - 3 (partition 1)
     - 2 to 3
     - 2 to 3
     - 7,865 (1,327)
     - 1 to 1
     - 1,244 (211)
   * - cfg
     - 3
     - 2 to 3, first clk_cfg edge at most 2.00 cycles
     - 2 to 3, first clk_cfg edge at most 2.00 cycles
     - 303 (52)
     - no such domain
     -
   * - smp
     - 3 (partition 1)
     - 2 to 3
     - 2 to 3
     - 1,878 (321)
     - 1 to 1
     - 469 (80)
   * - fmt
     - 3
     - 2 to 3
     - 2 to 3
     - 134 (24)
     - no such domain
     -

Every row counts 300 deassertions (60 on an edge, 120 1 ps from one). The partition
netlist has 256 flops with a tied reset pin, the data registers at the macro pins, and
the top netlist 1,024, the same registers in the four partitions.

.. list-table:: Four-state simulation
   :header-rows: 1

   * - Phase
     - RTL
     - Top netlist
     - Partition netlist
   * - before reset
     - 12 of 13 unknown
     - 12 of 13 unknown
     - 20 of 20 unknown
   * - idle after reset
     - 13 known at 3,253 edges
     - 13 known at 3,253 edges
     - 20 known at 2,112 edges (disabled)
   * - traffic
     - 13 known at 2,714 edges, register port errors 0
     - 13 known at 2,714 edges, register port errors 0
     - 20 known at 3,418 edges (enabled, windows and descriptors)

Run times with 4 threads, on the release 1.0 netlists: reset release 26 s (partition)
and 81 s (top), four-state 6 s and 30 s. The top's four-state run also passed there with
the unmodified cell models, with the same figures.

Bad inputs
----------

``scripts/bad_reset_netlist.py`` writes each faulty copy from a routed netlist.

.. list-table::
   :header-rows: 1

   * - Copy
     - Check
     - Result
   * - partition, ``rst_smp_n`` released through an added flop
     - reset release
     - FAIL smp: 1 to 2 edges, limit 1, 240 over the limit
   * - top, ``u_clkrst.smp_sync_n`` released through an added flop
     - reset release
     - FAIL smp: 3 to 4 edges, 240 over the limit (the RTL's extra stage gives the same)
   * - top, reset pin of ``u_clkrst.smp_sync_n_reg`` tied high
     - reset release
     - FAIL smp: 300 errors, a reset net still high 1 ps after the pin fell
   * - partition, ``st_open_reg`` without reset
     - four-state
     - FAIL idle after reset, disabled: 2,112 unknown values
   * - top, ``u_regs.s_axi_bvalid_reg`` without reset
     - four-state
     - FAIL idle after reset: 9,681 unknown values (the RTL's copy without reset gives the same)
   * - top, reset pin of ``u_clkrst.u_smp_sync.stage1_reg`` tied high
     - reset release
     - PASS smp: 1 to 2 edges, a miss of the check

A first synchronizer stage without its reset lets the domain out of reset one edge early,
so the release is no longer synchronized. The check has only an upper limit and passes
it, on the RTL as on the netlist. A lower limit of two own edges at the top would catch it
(the design gives 2 to 3).

Not checked
-----------

- The netlists are simulated without delays, so the edge counts are logical. Recovery
  and removal on the reset tree are left to the timing checks.
- A flop's domain is taken from the reset port that its reset reaches, not from its
  clock. A flop reset from another domain's synchronizer would be counted in that domain.
- The partition is checked without read commands, because unwritten buffer words are
  unknown. The top, as on the RTL, leaves out the scheduler memory windows and runs with
  every partition disabled.
