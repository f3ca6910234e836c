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
