Sign-off of the first full pass
===============================

Both levels were run whole with ``signoff run signoff/NAME.toml --record``, started at commits f5e1dc5
and c4e69bf, whose configurations, constraints, RTL and bench are those of 8a913ae, on the
partition routed with the flow of ff0c1e1 and the top routed with the flow of 6621509 and the ECO of
a68bc5b. The figures of both runs are in runs/signoff.csv. Every miss stands in signoff/pending.

Partition
---------

The run ends ``SIGNOFF FAIL bbm_channel (not signed off): 24 passed; failed: mutants, slack, clocks,
electrical``. Layout, decks and logic are clean: placement, grid, routing, antenna, drc, lvs, ir,
structure, crossings, equiv, rtl and gatesim pass. The misses are these lines of the run::

   fail hold/shift/fast_1p32V_m40C: -0.000692 ns (at least 0), scan_in[14] to
        u_channel_flash.u_status_fifo.slot[10][2]$_DFFE_PP_/SCD; 1 of 5363 endpoints miss
   fail slew/func/slow_1p08V_125C: 21 pins over; worst
        u_channel_flash.u_stage_fifo.g_half[1].u_sram.u_macro/B_ADDR[1] 1.862 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place6518/X 303.9 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 190.73 ps (at most 150), u_channel_flash.half_word[62]$_DFF_P_/CLK
   fail all: 60 % (at least 85), 18 of 30 caught

.. list-table:: Partition figures from the run
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells, cell area
     - 19,643, 333,347 um2
   * - setup slack, hold slack
     - +0.234 ns, -0.0007 ns
   * - clock latency, clock skew (signoff's, the partition's own registers)
     - 2.035 ns, 0.495 ns
   * - power on the workload, static IR drop
     - 22.85 mW, 0.037%
   * - lines and branches covered
     - 98.9%, 96.5%

The earlier whole run, on the database of flow 177f48a, had failed crossings, exceptions and sdc as
well, and setup by 0.470 ns. Its fixes are in runs/layout_pass.rst, Partition's first sign-off run. The
second ECO (ff0c1e1) added slew and capacitance margins and a 0.6 ns setup margin: setup went from
-0.139 ns to +0.234 ns, and the SRAM output pins left the capacitance list, but the south half's read
address pins are still over their slew limit.

Top
---

The top was placed and routed on the partition's views from its tree stage, written from the same
partition run, and the sign-off run reads the final views. Lock, design, size, structure, placement,
crossings, equiv, rtl, grid, routing, antenna, parasitics, corners, constrained, exceptions, sdc, power,
ir, bench, coverage and gatesim pass; mutants stays open at 23 of 30. The kit's DRC deck had run for
over 75 minutes on the merged GDS without a verdict when this pass ended, so drc is not judged and the
top has no row in runs/signoff.csv yet. Its misses are these lines::

   fail setup/func/slow_1p08V_125C: -2.0697 ns (at least 0), l2_lpn[0]$_DFFE_PN0P_/Q to
        u_clock_ctrl.enable_off[2]$_DFF_PN0_/D; 35 of 7458 endpoints miss
   fail output_hold/shift/slow_1p08V_125C: -1.7011 ns (at least 0), apb_prdata[3]$_DFFE_PN0P_/Q to scan_out[15]
   fail slew/func/slow_1p08V_125C: 51 pins over; worst place8903/A 8.251 ns (at most 2.507)
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_pclk/X 16 (at most 8)
   fail slew/func/typ_1p20V_25C: 423.85 ps (at most 150), u_commit_order.journal_index[57]$_DFFE_PN0P_/CLK
   fail lef/bbm_channel: 6 differences from the LEF that the layout was made with
   fail macro/bbm_channel: 4 faults at the macro's edge: a wire touches its inner Metal2 at (2070.64, 909.90)
   fail shorts: 1 shorts: page_data[42] with net11281 [u_chan1/cfg_write (1579.84, 570.00)]

The LVS faults sit at the partition's edge, where the final partition has metal that the tree-stage
abstract did not obstruct. The output hold in shift comes from the PCLK chain, whose scan output the
shift constraints time against CLK_CORE, and PCLK's tree is shorter than the balanced
CLK_CORE tree.

Own measurements
----------------

``python3 scripts/own_checks.py`` at 8a913ae, after the sign-off runs:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
   * - utilization and channels (``make measure-layout``)
     - pass
     - 52.7%, channels 40.00 um, gated share 87.6%
   * - TopMetal2 spacing (``make measure-tm2``)
     - pass
     - no pair under 5 um on either GDS
   * - flat timing (``make flat-timing``)
     - open
     - func slow setup -1.805 ns and hold -1.179 ns; func fast hold -0.501 ns; shift hold -1.653 ns slow, -0.813 ns fast
   * - clock tree (``make clock-tree``)
     - open
     - CLK_CORE insertion 4.976 ns, skew 0.994 ns; CLK_FL insertion 3.545 ns, skew 0.519 ns; trunk spread 0.591 ns (slow corner)
   * - redirect latency (``make -C sim latency``)
     - pass
     - 11 cycles
   * - four-state reset (``make -C sim reset-x-gates``)
     - pass
     - no control output unknown on the final netlists
   * - scan shift (``make -C sim scan-shift``)
     - pass
     - 16 chains of the partition, 80 of the top

The flat CLK_FL misses start at the top's PHY and scan ports and end in the partitions' registers. The
top has no CLK_FL register, so its CLK_FL port budgets count from the ideal edge while the partitions'
registers see about 2 ns of tree, and the top's hold repair put its buffers on those port paths. The
first run of the gated-share and clock-tree traces stopped at antenna diodes on clock nets; both now
pass over them, since a diode only loads the net.
