Release 2.0: respin with spare cells and release bars
=====================================================

Release 2.0 rebuilds both levels from an RTL that takes release 1.3's time-out fix (commit c8e6011, the
RTL freeze), with spare clusters at both levels and with setup and hold bars above sign-off's zero. It
also closes the rows that only a rebuild could close: the views' clock pin slews (FR-8), the shift mode's
reset paths (CR-11), two stale comments (CR-6, CR-10) and the top's long nets round the keep-out. The
review of the respin is in the Design review chapter (RS-1 to RS-6).

Outline
-------

Release 1.3's 316,127 um2 of partition cells with 2% of spares would fill 53.5% of the 990 um partition,
so the partition grows by five rows to 1,000 x 1,008.9 um, set with the RTL freeze. Its pins keep their
edges and order, since the north pins and the staging halves are placed from the core's top edge. The top
follows at 4,200 x 1,748.9 um (7,345,380 um2, against the locked 7,392,000 um2) with the same 680 um north
region. The top's floorplan stage at the new height keeps the TopMetal2 strap offset of 44 um::

    floorplan: TopMetal2 straps at least 7.00 um from each other and the keep-out, 54 straps
    floorplan: closest TopMetal2 pair VDD 2692.12 1610.34 4190.4 1620.34 and keep-out 1815.36 1348.82 2685.12 1688.82

Release bars
------------

Every build so far stopped at the first positive slack, because the flow listed only negative slack as a
miss and its ECO rounds stopped when that list was empty (partition hold +0.001 ns in release 1.2, setup
+0.106 ns in release 1.3). The flow now lists setup under +0.25 ns at the slow corner and hold under
+0.020 ns at the fast corner as misses (flow/parasitics.tcl), the ECO round repairs with margins of 0.35
and 0.04 ns, and the tree stage's setup margin is 0.3 ns. ``test_mode`` is left free with ``scan_en`` in
every flow session, so the resets' paths through the synchronizer bypass, which only the shift mode times,
are repaired with the rest, and the partition's resets get the shift mode's bounds in the flow as the top's
already did (CR-11). ``make flat-timing`` fails under the same bars.

Views from the top's tree
-------------------------

The views' clock pins were characterized at fixed slews from the build of bbbaff1, and pins of later
builds differed from them by up to 8.5 ps at the fast corner. The top is now synthesized and placed on
the plan's views, which keep those fixed slews. A first tree of the top (build/bbm_top/pintree/) gives the
slew at each partition's ``clk_core`` and ``clk_fl`` pin at each corner, each corner in a session of its
own, and the final views take the slowest pin of each port. The top is then built again from the tree
onward on the final views, and its tree and final stages record every pin against its view's slew and
fail on a gap over 5 ps (flow/pin_slews.tcl). On release 1.2's top, the tree stage's estimate and the
final extraction differed by at most 2.1 ps at any pin.

Detours round the keep-out
--------------------------

Release 1.2's top had 25 nets with wire over twice their half perimeter plus 300 um. All went round the
keep-out, because the global router's reserve of 0.35 on Metal3 filled the band below the keep-out's west
end (runs/detours.rst). The reserve exists for the partition's staging halves, which the top does not
route over, so the top's routing stage now reserves 0.2.

Spare clusters
--------------

A cluster is a ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_xnor2_1``, ``sg13g2_mux2_1``, two
``sg13g2_inv_1``, a ``sg13g2_buf_1`` and a ``sg13g2_sdfrbpq_1``, 128.82 um2, each a master that both
netlists already use. The place stage anchors the clusters on flops over a diamond lattice of 100 um and
adds a cluster for any flop left beyond 120 um, ties every input low through the shared tie cells, leaves
every output open, sets the gates dont_touch and leaves the flops free for the tree builder. Each spare
flop joins its anchor's clock net, so it is clocked and gated like its neighbours, and it is held in reset
and out of the scan chains. The Integration chapter (Spare cells) gives the plan and how a metal-only
change would use it. ``make measure-spares`` fails a flop beyond 150 um of a complete cluster.

Trials
------

The trials ran in development build folders, each level from its RTL freeze through the final stage. The
first partition trial had no spare cells (they were being written); the second had them, and its final
database is the one that the top's second trial reads. The top's first trial ran on the first partition
with the Metal3 reserve of 0.35 and was stopped in its second ECO round once the second partition was
ready.

.. list-table::
   :header-rows: 1

   * - Trial
     - Routing stage misses
     - ECO rounds
     - Final setup, hold (flow)
     - Notes
   * - partition 1, no spares, 6 threads
     - 90 (27 setup, 10 hold, 30 slew, 23 capacitance)
     - 6, 0
     - +0.36 ns, +0.04 ns
     - 50.8% utilization
   * - partition 2, spares, 6 threads
     - 151 (54 setup, 41 hold, 32 slew, 24 capacitance)
     - 9, 1, 0
     - +0.43 ns, +0.04 ns
     - 52.2%; 50 clusters, 1.99%, farthest flop 126.8 um
   * - top 1, partition 1, Metal3 0.35, 6 threads
     - 319 (132 setup, 11 hold, 95 slew, 81 capacitance)
     - 10, then stopped
     - 
     - 4 nets guided down the channels, 34 long nets after routing
   * - top 2, partition 2, Metal3 0.2, 8 threads
     - 188 (61 setup, 22 hold, 26 slew, 77 capacitance, 2 fanout)
     - 47, 24, 2, 3, 0
     - +0.47 ns, +0.02 ns
     - no net down the channels; 8, 19 and 14 long nets after routing, the first round and the final
       stage; 91 clusters, 2.58%, farthest flop 131.9 um

The routing stage of both partition trials leaves its worst setup on ``u_stage_write.word_addr`` (-1.64
and -1.82 ns), behind drivers whose extracted slew misses by over 1 ns on the long wires to the staging
halves. The first ECO round buffers them. The top's first trial took 4 nets down the channels between the
partitions and 34 round the keep-out after its routing stage; with the top's Metal3 reserve at 0.2 the
second took none down the channels and left 8 long nets, the longest ``net10280`` at 2,821 um over a half
perimeter of 1,000 um. Its first ECO round took that to 19, so the rounds' incremental rerouting still
finds the band below the keep-out full.

The second partition went through a plain sign-off run (``signoff run signoff/bbm_channel.toml``, six
cores)::

    SIGNOFF FAIL bbm_channel (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check passed but the record, whose figures are release 1.3's (cell area 323,870 against 315,450 um2,
wire 1.196 against 1.135 m). Setup is +0.426 ns (``u_tracker.entry_state[46]`` to ``spare_block[11]``),
hold +0.044 ns at the fast corner in both modes, the shift mode's setup +5.785 ns, and the mutants 26 of
30 (one more proved equivalent) and 19 of 20, the survivors 6, 10, 12, 16 and 98 of release 1.3. LVS,
DRC, antennas, IR drop and the gate-level runs pass with the spares in.

In the top's second trial the views were characterized at the first tree's slowest pins (``clk_core``
0.0785, 0.0494 and 0.0324 ns, ``clk_fl`` 0.0622, 0.0400 and 0.0271 ns at the slow, typical and fast
corners), and the tree stage's pins then lay within 1.8 ps of them::

    pin slew: slow, largest gap to the view 0.0018 ns
    pin slew: typ, largest gap to the view 0.0014 ns
    pin slew: fast, largest gap to the view 0.0015 ns

and the final stage's extracted pins within 2.7 ps (slow), 2.6 ps (typical) and 2.4 ps (fast).

The top's rounds went 188, 47, 24, 2, 3 and 0. The second round's 24 misses were recovery checks at
+0.214 to +0.216 ns on registers of the top's reset tree, which the setup bar counts, and the fourth
round's 3 were removal checks of the reset synchronizers and partition scan inputs at +0.016 to +0.018 ns
against the hold bar. The fifth round was the last that the stage allowed, so the stage now allows eight
(flow/eco_rounds.py); a round that meets no miss ends the stage as before. Its final database holds 91
clusters, 11,723 um2 or 2.58% of its 453,990 um2 of standard cells, more than the partition's share,
since its flops lie in a band along the partitions' north edges and round the map SRAMs and the distance
rule sets the count (runs/bbm_top_spares_trial.png, clusters in red).

``make flat-timing`` on the two trials' final databases passed every bar::

    mode func,  corner slow: setup 0.426, hold 0.032
    mode func,  corner fast: setup 3.826, hold 0.021
    mode shift, corner slow: setup 5.590, hold 0.032
    mode shift, corner fast: setup 8.208, hold 0.021

The fast hold of +0.021 ns is 1 ps over its bar. The top's own sign-off run was not made on the trial.

.. list-table:: Trials against release 1.3's build
   :header-rows: 1

   * - Figure
     - Release 1.3 (d767188)
     - Release 2.0 trials
   * - Partition setup, hold (sign-off)
     - +0.106 ns, +0.032 ns
     - +0.426 ns, +0.044 ns
   * - Flat setup, shift setup
     - +0.106 ns, +1.724 ns
     - +0.426 ns, +5.590 ns
   * - Flat hold, slow and fast
     - +0.096 ns, +0.028 ns
     - +0.032 ns, +0.021 ns
   * - Partition utilization
     - 52.5%
     - 52.2%
   * - Partition mutants
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - Spare clusters, partition and top
     - none
     - 50 (1.99%) and 91 (2.58%), farthest flops 126.8 and 131.9 um
   * - Top long nets, final
     - 25
     - 14

Landing checks
--------------

scripts/ci.py runs the lock, the design descriptions and the case files first, then every other step side
by side within ``CI_THREADS`` (8 by default), each pinned to its own cores with its own log under
build/ci/: each level's mutants on half the cores, the proof and the flow on a quarter each, and the
function, coverage and early checks on one core each as cores come free. A clean clone of 5679eb3, run
alone on the machine (``env -i PATH HOME=<empty> bash .ci/run``)::

    14 passed, 0 failed, 1056 s on 8 cores

.. list-table::
   :header-rows: 1

   * - Step
     - Cores
     - Wall (s)
     - CPU (s)
   * - mutants, ``bbm_top``
     - 4
     - 946
     - 3,292
   * - mutants, ``bbm_channel``
     - 4
     - 671
     - 2,227
   * - ``make proof``
     - 2
     - 89
     - 167
   * - flow through global placement
     - 2
     - 148
     - 174
   * - coverage, ``bbm_channel`` and ``bbm_top``
     - 1 each
     - 288 and 167
     - 287 and 166
   * - lock, design and bench, ``bbm_channel`` and ``bbm_top``
     - 1 each
     - 129 and 138
     - 128 and 137
   * - synthesis of the top on the floorplan views, then its early check
     - 2, 1
     - 37 and 71
     - 41 and 70
   * - early check of the placed partition
     - 1
     - 61
     - 60

The top's mutants set the length. An earlier run at six cores beside the top's trial took 1,364 s, with
the proof at 202 s on one core, after which the proof was given the flow's share.

Release build
-------------

The release build from an empty build folder has not been run. It starts from the release commit in a
clean clone with ``make -j2 signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``.
