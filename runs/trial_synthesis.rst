Trial synthesis and the sizing parameter
========================================

Both levels were synthesized with each value of ``PAGES_PER_DIE`` by scripts/size_sweep.sh, which
runs the flow's own synthesis script (flow/synth.tcl, slow-corner Liberty, delay-oriented ABC script) on
a copy of the package. The counts are of mapped cells, SRAM macros included, before scan, clock trees
and repair. The top counts the four partitions as one cell each. Run on commit 61dcb15.

.. list-table::
   :header-rows: 1

   * - PAGES_PER_DIE
     - bbm_channel cells
     - bbm_top cells
   * - 1
     - 9,367
     - 12,616
   * - 2
     - 10,778
     - 12,616
   * - 3
     - 12,605
     - 12,616
   * - 4
     - 13,854
     - 12,616

The specification's estimates are about 14,000 cells per partition and 16,000 at the top. A value of 4
comes nearest at the partition, so the package sets ``PAGES_PER_DIE`` to 4. Full rate needs at least
2, so the value also leaves room for slower programs. The parameter does not reach the top, which stays
about 3,400 cells (21%) under its estimate with every value. The top's logic is all that its function
needs, and none was added to reach the estimate.

The placed partition at ``PAGES_PER_DIE`` = 2 held 11,951 cells with 184,035 um2 of standard-cell
area, 15.4 um2 a cell (placement run of the flow, before the sizing change).

The top's count above was taken with eight refetch records. The testbench later showed that a burst of
held fails and a CLK_FL reset in mid-traffic need sixteen (runs/bench_records.rst), which brings the top
to 19,642 cells at commit 24229d0, 23% over its estimate. The partition is unchanged by that.
