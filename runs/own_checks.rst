Own checks seen to fail
=======================

Each check that the project writes was run once on a bad input and failed. The bad inputs were made in
a copy of the tree or undone at once, and none is committed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``make ci-flow``, unconstrained endpoint
     - the partition's top-facing output delays removed
     - placement failed with 123 unconstrained endpoints
   * - ``make ci-flow``, constraint that matches nothing
     - ``get_ports page_spare_nothing`` added to the partition SDC
     - the floorplan stage failed on STA-0366
   * - ``make ci-flow``, illegal macro
     - the south staging half placed R0 instead of MX
     - "is R0, planned MX"
   * - ``make top-floorplan``, macro in the keep-out
     - the trunk corridor set to -300 um
     - the journal reported "in the keep-out"
   * - ``make ci-flow``, unconnected supply
     - the VDDARRAY! connection dropped, then the SRAM Metal4 to Metal5 connection dropped
     - "3 supply pins are unconnected", then PSM-0069 from ``check_power_grid``
   * - ``scripts/check_floorplan.py``
     - edited layout reports: the pool turned R0 with its pins east, a pin on Metal7, a pin moved off its
       edge, a TopMetal2 strap too close, a truncated report
     - a FAIL line for each, and exit 1
   * - ``scripts/gen_designs.py --check``
     - a blank line appended to designs/bbm_top.json
     - "designs/bbm_top.json is out of date", exit 1
   * - ``scripts/ci.py``, reading a verdict
     - a report.json with a failed check, and a missing report.json
     - "failed bench=fail" and "report.json is missing", each a FAIL
   * - ``make -C tb check-cases``
     - an edited case file
     - the differing file named, exit 1
   * - the testbench
     - a top with ports only, and an edited expected journal word
     - a watchdog failure, and the exact journal mismatch
   * - ``make -C model counterexamples``
     - each model with one rule switched off (``IN_ORDER``, ``CHAIN_COMMIT``, ``LOST_ONCE``,
       ``OLDEST_FAIL``, ``RECHECK``, ``GAP``) and the DMA without withdrawal
     - the expected invariant failure or deadlock for each
   * - ``scripts/check_floorplan.py``, scan chains
     - the chain list of the placed partition edited three ways: every length set to 400, one flop
       dropped from chain 0, and chain 0's last flop swapped with a synchronizer's first stage
     - "chain 0 has 400 flops, over 300", "1 placed scan flops in no chain", and "chain 0 ends on the
       synchronizer stage", each a FAIL
   * - ``scripts/own_checks.py``
     - ``measure-tm2`` run before the top's GDS existed, with no row for it in signoff/pending
     - "tm2_spacing: FAIL", exit 1
   * - ``make views``, a missing view
     - a build folder holding the final files of the second layout pass without ``final.typ.spef`` at
       either level
     - "FAIL: missing or empty" with both files named, and no hand-off folder written
   * - scripts/measure_layout.tcl, TopMetal2 margins
     - the top's final database of the second layout pass with every TopMetal2 supply wire removed
     - "bbm_top has no TopMetal2 supply wire", exit 1
   * - ``make timing-selftest``, the cases ``clock_gated_share``, ``clock_enable_setup`` and
       ``clock_enable_hold``
     - run one by one on the final netlists of the second layout pass, since the target's other cases
       need the placed netlists
     - each failed on its own line, such as "enable hold slack of u_chan0/u_channel_flash.u_fl_gate.u_cell
       is -7.154 ns"
   * - ``make measure-selftest``, ``make timing-selftest``, ``make -C sim selftest``
     - the bad inputs that each target writes or names (a moved partition, straps 4 um apart, a netlist
       without a tree, a missing SPEF, a broken chain, a synchronizer first stage that loads D in shift, a
       reset synchronizer without reset, a 10-cycle latency bar and others)
     - each case fails with its own message, and the target passes only then

The gated-share and clock-tree traces were seen to stop, as written, on a cell they do not know: on the
final databases they named the antenna diodes on the clock nets. Those diodes are now passed over, and
the traces still stop on any other cell.
