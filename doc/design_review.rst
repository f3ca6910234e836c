Design review
=============

The plan was reviewed against the requirements before design work started, and again later by a second
reading of the plan. Each finding below was worked through with a concrete case. The table gives the
failing case, its severity, the fix or the reason for none, and the testbench run, model property or
sign-off run that covers it. Testbench runs are named as in the Verification chapter. The state of
each run is given in the README and in signoff/pending.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 10 34 30 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - A die programs page k with page k+1 in its cache register, and page k fails. If the redirect
       freed both entries, a refetched page could take one and be completed by page k+1's status.
     - A redirect only marks entries cancelled. An entry is released when the sequencer reports on it,
       and every status carries its entry index. A stale fail is ignored.
     - message model (cache register); run ``cache_fail``
   * - DR-2
     - serious
     - A refetched page is refused because its own block has a refetch outstanding, and the link stops.
     - The next requested page of a block is admitted despite the block's record. The record stops
       refusing pages once its last requested page is taken.
     - message model (liveness); runs ``refetch`` and ``double_fail``
   * - DR-3
     - serious
     - A page read from the map two cycles before the remap's map write sits in a pipeline register when
       the redirect passes, and is programmed into the failed block.
     - The redirect is compared with every register from the intake to the tracker entry.
     - pipeline model; run ``stages``
   * - DR-4
     - serious
     - The least-worn spare is on another die, which then takes twice its share of the stripe and halves
       the link rate for the rest of the block.
     - The spare taken is the least-worn one on the failing die. Another die is used only when the
       failing die has none.
     - run ``refetch`` (a pool that lists another die's spare first, a die that uses up its own
       spares, and ``FIGURE remap_rate_pct``)
   * - DR-5
     - moderate
     - The throughput estimate left out the 8-byte trailer.
     - 2,106 CLK_FL cycles a page against 2,048 core cycles gives 97.2%. The goal is 95%.
     - run ``workload`` (``FIGURE save_rate_pct``)
   * - DR-6
     - serious
     - ``dma_ready`` computed from ``dma_lpn`` in one cycle leaves 1.7 ns. A registered decision then
       races a withdrawal.
     - ``dma_ready`` comes from a register, a first word is taken at the earliest in the cycle after it
       appears, and a withdrawal leaves ``dma_valid`` low for a cycle.
     - port timing in the sign-off runs; run ``withdraw``; pipeline model (idle cycle after a
       withdrawal)
   * - DR-7
     - serious
     - ``rst_fl_n`` alone clears one side of the staging toggles, so a half reads full for good and an
       old page is programmed again.
     - Each crossing resets as a unit. A channel takes no page until both sides are out of reset. Open
       entries are failed after a CLK_FL reset and the dies are reset. Minimum reset lengths cover the
       other domain's synchronizers and the gates.
     - runs ``reset_core``, ``reset_fl`` and ``reset_mix``
   * - DR-8
     - serious
     - A refetched page fails again in the spare while the next requested page waits at the link, which
       either deadlocks or reaches the second spare out of order.
     - The later requested pages of the first record are taken and dropped, and the block is requested
       again from the failed index.
     - message model (second fail); run ``double_fail``
   * - DR-9
     - serious
     - The stream ends just after a fail, the map gate closes, and the journal record never commits.
     - The map gate stays open while a record waits to commit and while fails and counts are on their
       way to the top.
     - run ``cache_fail`` (stream ends after its last fail; every record must commit)
   * - DR-10
     - moderate
     - A silent die times out on every block and fills the journal.
     - A poll time-out marks the die dead. The pool offers no spare on it, and later pages for it fail at
       once.
     - run ``silent_die``
   * - DR-11
     - moderate
     - The 1,000 x 800 um partition leaves too little room beside its macros for 14,000 cells at 52%.
     - The partition height is set from trial synthesis. The 52% is standard-cell area over the core
       less the macros.
     - trial synthesis counts in runs/; utilization script on the placed partition
   * - DR-12
     - moderate
     - Ungated sinks near the trunk arrive about 1.7 ns before partition flops, against a skew limit of
       0.8 ns.
     - The ungated branch is delayed at its root to match the gated branches and the partition trees.
     - skew script over every CLK_CORE sink: 0.994 ns at the slow corner in the first full pass, on the
       tree builder's own tree; 0.554 ns in the second layout pass, with the placed trunk, the ungated
       branch behind 11 delay buffers at its root and the map SRAMs' clocks delayed by the ECO stage

Findings of the second review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 10 34 30 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SR-1
     - serious
     - A page of block B is taken in the cycle in which the intake still sees no record for B, and looks
       up the new map entry. Since only looked-up pages were compared with the redirect, it reaches the
       spare ahead of the refetched pages.
     - The redirect is compared from the intake's first-word register on, and a page taken as new is
       checked again at the map read against the records. It is cancelled and requested after the
       earlier pages.
     - pipeline model (starting at the intake's decision); run ``stages``
   * - SR-2
     - serious
     - ``rst_core_n`` alone clears the tracker but not the sequencer, so an old program's status
       completes a new page held in the same entry.
     - ``rst_core_n`` also resets each sequencer through a synchronizer, which resets every die and waits
       for it before the channel reports ready.
     - run ``reset_core``
   * - SR-3
     - serious
     - A DMA that holds a waiting new page of a block with requested pages outstanding, as a plain
       valid/ready source does, waits for the block while the block waits for the requested pages.
     - Withdrawal within 16 cycles is an obligation of the DMA, stated in the Interface chapter. The
       model without it deadlocks.
     - message model (variant without withdrawal deadlocks); runs ``withdraw`` and ``refetch``
   * - SR-4
     - serious
     - A page of another block fails with an empty pool. It was neither passed nor a released cancelled
       entry, so the commit count stopped and other blocks' records never committed.
     - A lost page is counted in issue order once its fail is answered. Later pages of the lost block
       are taken, dropped and counted.
     - message model (every record commits); run ``double_fail`` (a pool that runs out while another
       channel's record must commit)
   * - SR-5
     - serious
     - The sequencer divided CLK_FL by two itself, so a CLK_FL reset released one cycle later put its
       commands in the opposite phase to the PHY's bus clock.
     - ``phyN_phase`` is an input of each PHY group. Every command, address cycle and byte pair is
       aligned to it.
     - runs ``reset_fl`` and ``reset_mix`` (release in both phases); PHY model's alignment check in every
       run

Findings of the review of the closure changes
---------------------------------------------

Two changes of the closure pass touch the plan: the top's PHY ports count their budgets from the
partitions' CLK_FL registers, and the shift mode times the crossing captures' D pins without a hold
check. A reader of the requirements and the plan who had no part in either reviewed them.

.. list-table::
   :header-rows: 1
   :widths: 8 10 34 30 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - CR-1
     - serious
     - Sign-off at the top cannot see the partitions' registers and counts the CLK_FL ports from the
       ideal edge, so without the hold delay that the old reference needed it reports hold misses of
       about 1 to 2 ns at every CLK_FL input port, in both modes. A scan port is driven by the tester
       from the clock at the port, where those misses are real.
     - The register reference is kept for the ``phyN_`` ports alone, whose registers are clocked through
       the chip's balanced tree; the Interface chapter states that the PHY's registers must be clocked
       with the partitions' insertion. The scan ports keep the ideal edge and their hold delay. The
       sign-off view of the ``phyN_`` ports stays open with a reason that starts with 'tool:'.
     - flat timing, which counts the ``phyN_`` ports from the partitions' registers; sign-off hold of
       the top (open row)
   * - CR-2
     - moderate
     - The shift constraints of the top kept the ideal edge for the ``phyN_`` ports while the
       functional ones counted from the registers, so the hand-off gave two contracts for one port.
     - Both modes use the same reference.
     - constraint files; flat timing in both modes
   * - CR-3
     - minor
     - One flow session holds both corners, so one latency stands for both: input hold reads about
       1.1 ns pessimistic at the slow corner, and output setup at the fast corner and output hold at
       the slow one read optimistic by as much.
     - Listed in the Floorplan chapter, Constraints. The flat timing counts each corner from its own
       registers and checks the optimistic cases exactly.
     - flat timing at both corners
   * - CR-4
     - moderate
     - In a capture cycle with CLK_CORE and CLK_FL pulsed together, CLK_CORE reaches the partitions'
       registers about 1.4 ns after CLK_FL, so a crossing capture can take the value launched by the
       same pulse. The shift-mode exceptions remove the only check that stood near this case.
     - The integration notes require a capture cycle to pulse the two clocks in separate cycles or the
       patterns to mask the crossing captures. No mode times capture.
     - none in the project; the chip's test patterns
   * - CR-5
     - minor
     - At the top, PCLK reaches its registers about 3 ns before CLK_CORE, so the APB crossing captures
       hold in a capture cycle only through the flow's own crossing hold repair.
     - The flow keeps ``::flow_hold_crossings``, for this reason.
     - flow hold repair; none in sign-off

Findings of the review of the clock reference change
----------------------------------------------------

The build of bbbaff1 counts the top's CLK_CORE budgets from the mean of both levels' registers, writes
the partition's views without port drivers, and balances every CLK_CORE branch to the map branch
(runs/clock_reference.rst). A reader of the requirements and the plan who had no part in the change
reviewed it against the constraints, the documents and that build's outputs. No fixed name, interface
or requirement changed, and no path fails in a mode or corner that the project times.

.. list-table::
   :header-rows: 1
   :widths: 8 10 34 30 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - CR-6
     - moderate
     - The documents said in places that the tester drives every scan port from the clock at the port,
       while the constraints count the CLK_CORE chains from the mean register arrival, which in shift at
       the fast corner lies 1.7 to 2.2 ns after the port edge. A tester set up from the port edge would
       change ``scan_in`` inside the first flop's hold window.
     - The Integration chapter now states the one reference and what the tester must do (change a scan
       input no earlier than the chain clock's mean arrival from the latency table). The CLK_FL comment
       in the top's flow constraints (flow/bbm_top/func.sdc.tcl) gave the old reason until release 2.0,
       which states the tester's reference there.
     - sign-off and flat hold in shift against that reference; nothing covers the tester's own timing
   * - CR-7
     - moderate
     - Without port drivers the views give the partitions' CLK_CORE latency at a sharp edge, below what
       the buffered pin (about 0.08 ns of slew) delivers, so at the partitions' inputs they are now
       optimistic for hold. Sign-off of the top reads those endpoints at +0.030 ns or more at the fast
       corner and the flat run at +0.002 ns (``u_chan0/page_sop_q``).
     - Fixed in 2487367. The view stage characterizes the clock pins at the slew of the top's pin drivers
       for each corner (the mean of the four partitions on the build of bbbaff1). The gap that is left
       between those slews and each build's pins is FR-8.
     - flat timing at the fast corner only
   * - CR-8
     - minor
     - The tree stage adds the view's mean latency, midway between early and late, to the late arrival
       at each ``clk_core`` pin and compares it with late register arrivals elsewhere, which leaves the
       partitions about 5% of their inner latency late (71 ps on the build of bbbaff1). The balance also
       stops after six rounds without failing.
     - Fixed in 2487367. The views give the mean late latency beside the mean, and the tree stage adds it
       to the late arrival at each ``clk_core`` pin; a branch balance that does not converge in six rounds
       fails the stage, and since FR-9 a branch left early or late by over 60 ps does too.
     - the tree stage's printed arrivals against ``make clock-plan``'s per-level means
   * - CR-9
     - minor
     - The documents said "the later mean for setup, the earlier for hold" for every CLK_CORE budget,
       while for outputs the constraints rightly do the opposite, and the Integration chapter still
       opened with "the level's own registers".
     - Both chapters now say that the flow closes each check against the worse mean and that a session
       over the views counts from the top's own registers.
     - reading the constraint files; flat timing
   * - CR-10
     - minor
     - The views without drivers also took 0.38 ns (slow) and 0.13 ns (fast) out of the CLK_FL latency,
       which changed the Floorplan chapter's 1.1 ns (now 0.9 ns) and, with the partitions' delay, the
       1.4 ns by which CLK_CORE follows CLK_FL at the partitions (now about 1.8 ns). The comment in
       flow/abstract.tcl gives 0.09 ns for the driver's share, where the record gives 0.45 and 0.13 ns.
     - The figures in the Floorplan and Integration chapters and in the record are brought to the build
       of bbbaff1, and the comment in flow/abstract.tcl gives the record's 0.45 and 0.13 ns since
       2487367.
     - none; documents
   * - CR-11
     - minor
     - The flow's reset hold check runs with ``test_mode`` low, so it reaches only the top's reset
       synchronizers. The shift mode's reset paths through the bypass to every flop are repaired by no
       stage.
     - The Floorplan chapter now says which endpoints the flow covers. Since release 2.0 the flow leaves
       ``test_mode`` free with ``scan_en`` in every session, and the partition's resets get the shift
       mode's bounds there as the top's do, so the reset paths through the bypass are repaired.
     - sign-off and flat hold in shift at both levels

Findings of the review of the area-recovery floorplan
-----------------------------------------------------

Release 1.1 keeps the RTL of release 1.0 and takes the partition from 1,000 x 1,020 um to 1,000 x 980 um
and the top from 4,200 x 1,760 um to 4,200 x 1,700 um, with a north region of 660 um and the keep-out
kept at the 869.76 x 340 um site. Tie cells are shared after placement, the clock trees cluster leaves
within 100 um and buffer their wires every 200 um (400 um at the top), the partition is mapped for area,
and its views carry the mean late latency that the top's tree stage balances against (Area recovery
record). The change from 50091cf to cf23aa6 was reviewed against the requirements, the plan, the
Floorplan, Integration and Clock trunk chapters and the databases of the record's trials. For the review
the tree database of the 660 um trial was timed at both corners and routed globally on Metal2 to Metal5,
and the tree and routed databases of the 980 um partition built for bf6fafd were timed and counted. No
layout was built, and TopMetal2 spacing, IR drop, LVS and equivalence were not run on the new outline.
Figures of the top rest on the partition's views and on placement or global routing parasitics, so they
are estimates.

.. list-table::
   :header-rows: 1
   :widths: 8 10 34 30 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - FR-1
     - serious
     - Release 1.1 is to have a top of at most 6,650,000 um2 and at most 92,000 placed cells without
       antenna diodes. The top of 4,200 x 1,700 um is 7,140,000 um2, which is 490,000 um2 (7.4%) over, and
       ``make measure-die``, which the own checks now run, fails on it. No release 1.1 build has been
       counted. The partition's 16,752 cells and the 660 um trial's 25,186 top cells after the tree, with
       what the build of bbbaff1 added after its tree stage (75 and 546), come to about 4 x 16,827 +
       25,732 = 93,000, also over. The record states neither result.
     - Done in part. The record (Top outline, Trials), the README and signoff/pending give both misses
       with their trial figures and causes (own measurements ``die_area`` and ``placed_cells``). On the
       final databases of release 1.1's build of 16004c1 (680 um) the census counts 96,087 cells without
       diodes and the die is 7,266,000 um2; both own measurements fail on them and stand open as pending
       rows with these figures.
     - ``make measure-die`` and ``make measure-cells`` on a full build
   * - FR-2
     - serious
     - The comment in flow/synth.tcl says that the delay-mapped cells served paths that the partition's
       port budgets limit, but its worst setup paths are internal. Area mapping takes ``page_sop_q`` to
       ``u_stage_write.u_crc.remainder`` from +1.53 ns on the tree stage of the build of bbbaff1 to +1.00
       ns at 980 um, and from +0.43 to +0.04 ns after global routing and its repair. The partition of
       bbbaff1 signed off at +0.30 ns. The routed 980 um database misses setup on its extraction at four
       endpoints (``fail_block[10]`` -0.948 ns, ``fail_block[11]`` -0.744 ns, ``phy_dq_out[1]`` -0.481 ns,
       ``phy_dq_out[7]`` -0.353 ns) where bbbaff1's missed at one (-1.026 ns), and its ECO stage and
       sign-off have not run to the end. The height does not need the mapping, because the delay-mapped
       cells (311,705 um2 at 990 um) fill 980 um to 52.7%.
     - Fixed. The partition is mapped for delay again, at 990 um (51.7% after the tree). Area mapping
       left its routed setup at +0.04 ns against +0.62 ns and its ECO rounds at 45, 28 and 15 misses,
       where delay mapping closed in two rounds (66, 12, 0) (Area recovery, Area-oriented mapping).
     - the partition's ECO misses and sign-off setup on a full build; none yet
   * - FR-3
     - moderate
     - flow/route_trial.tcl routes the top's signals on Metal2 to TopMetal2, while the routing stage keeps
       TopMetal1 and TopMetal2 free of signals because of TM2.bR (Floorplan, Signal layers). The 660 um
       trial that chose the outline put 9,300 units of demand on TopMetal2 and 2,610 on TopMetal1. It also
       ran the delay-mapped 990 um partition and its views in a 1,710 um top, so the committed 980 um
       partition in a 1,700 um top has never been placed. The same tree database routed globally on Metal2
       to Metal5 with the routing stage's adjustments ends without overflow after 20 congestion
       iterations, with 4.16 m of wire against 4.01 m, setup -1.759 ns and hold -0.115 ns before repair.
       The +0.039 ns after repair was read on the top layers only.
     - Fixed. The trial routes on Metal2 to Metal5. The partition stays at 990 um (FR-2), so the 660 um
       trial is the committed outline, 4,200 x 1,710 um, and its tree database went through the routing
       stage itself: no overflow after 20 iterations, 4.16 m, setup -0.20 ns and hold +0.02 ns after its
       repair, then ECO rounds of 966, 61, 12, 2, 1 and 0 misses (Area recovery, Trials). It read the
       partition's tree-stage views; the release build reads its final views. The outline has since gone
       to 4,200 x 1,730 um, since the 660 um release build's ECO rounds did not close (NR-1).
     - global routing and repair in the routing stage of a full build
   * - FR-4
     - moderate
     - The feed points in signoff/bbm_top.toml were written from the 1,760 um floorplan. VSS at y =
       1,731.34 um and VDD at 1,714.00 um lie above the new die edge, and VDD at 1,691.34 um above its
       core (1,689.66 um). The keep-out now spans y = 1,300.10 to 1,640.10 um, so the straps that it cuts
       are those from 1,331.34 to 1,611.34 um, while the file feeds the keep-out ends of the straps from
       1,371.34 to 1,691.34 um and none at 1,331.34 um. Sign-off's IR drop of the new top would be fed at
       points off its grid, and the Integration chapter's 56 and 52 points are those of 1,760 um (the
       1,710 um trial gives 52 and 54).
     - Fixed. The table is written from the 1,700 um floorplan (52 points on VDD, 50 on VSS), and the
       Integration chapter gives them.
     - sign-off IR drop of the top on a full build
   * - FR-5
     - moderate
     - The Integration chapter, the top part of the Floorplan chapter and the Clock trunk chapter give the
       chip release 1.0's layout. At 1,700 um the keep-out lies at y = 1,300.10 to 1,640.10 um (halo
       1,280.10 to 1,660.10 um), 60 um lower than stated, and 4.1% of the outline. A monitor placed at the
       stated y = 1,360.16 to 1,700.16 um would cover the trunk's first leg, about 25 um below the new
       north edge. The west pins start at y = 1,099.98 um instead of 1,139.88 um, the map SRAMs stand at y
       = 1,353.20 to 1,689.66 um, and the last full TopMetal2 strap ends about 43.66 um inside the north
       edge instead of 23.66 um (from the grid's 40 um step, not measured). The latency table's means
       (4.388 and 1.954 ns), which the tester's scan reference uses, change with the shallower trees. The
       partition's mean late CLK_CORE latency is 1.314 ns at the slow corner against 1.607 ns on the tree
       stage of bbbaff1.
     - Fixed in part. The Integration and Floorplan chapters give the keep-out, the west pins, the map
       SRAMs and the feed points of the 1,700 um outline. The Clock trunk chapter, the TopMetal2 margins
       and the latency table wait for the first full build of release 1.1.
     - none; documents
   * - FR-6
     - moderate
     - The Area recovery record ends at the 600 um trial. The 620 um trial (stopped), 640 um (no overflow
       but 5.17 m of wire, setup -2.769 ns after repair), 660 um (chosen, 4.01 m, setup -4.306 ns before
       and +0.039 ns after repair) and 680 um (3.78 m, +0.048 ns after repair) have no text, though three
       of their maps are committed. Its Partition outline section still takes 990 um at 311,705 um2, while
       the change takes 980 um on area mapping, which the record does not describe, and the Floorplan
       chapter cites the record for 980 and 990 um figures (306,866 and 306,839 um2) that it does not
       hold. The 600 um trial was judged before repair and the 660 um trial after it. Nothing is said of
       what was not run.
     - Fixed in part. The record holds the trials from 600 to 680 um, the routing stage and ECO rounds at
       660 um, the partition at 990 um and the set-aside mapping. The 640 um repair that did not end is
       stated. The release build and its sign-off runs are not run yet.
     - none; record
   * - FR-7
     - minor
     - The record weighs 420 tracks in the band against 680 to 980 crossing nets, while its own capacity
       includes about 150 tracks in the corridor and 180 of TopMetal2 over the partitions, which the
       routing stage does not use. Trials 1 to 3 also stopped after 1, 5 and 5 congestion iterations. On
       Metal2 to Metal5 the cut at x = 2,250 um north of the partitions holds about 418 + 148 = 566
       tracks, fewer than the 679 nets of the best 533 um placement, so the conclusion holds for routes
       that stay north of the partitions. It does not exclude a detour through the channels and the south
       strip (about 180 tracks more), which is how the 600 and 640 um trials routed.
     - Fixed. The record counts the band and corridor on Metal2 to Metal5 and rejects 600 and 640 um for
       their detours through the channels. The 660 um outline took 13 nets through them in its trial's
       routing stage and 30 in the release build's, whose ECO rounds did not close, so the north region
       went to 680 um, where the build of 1cfaecc took none (Area recovery, Release build at 680 um).
     - none; record
   * - FR-8
     - minor
     - The view stage characterizes the pins at fixed slews from the build of bbbaff1 (0.080 and 0.033 ns
       on ``clk_core``, 0.060 and 0.025 ns on ``clk_fl``, slow and fast). On the 660 um trial's tree
       database the pins read 0.080 to 0.082 and 0.037 to 0.039 ns on ``clk_core`` and 0.066 and 0.032 ns
       on ``clk_fl``. At the fast corner every pin is slower than its view, so the hold at the partitions'
       inputs again reads a few ps optimistic, where the flat margin was +0.002 ns (CR-7). A mean of four
       pins is also optimistic for the slowest.
     - Fixed in release 2.0 (RS-2): the final views take each corner's slowest pin from the top's first
       tree, and the tree and final stages fail on a pin more than 5 ps from its view. On the routing stage of
       release 1.1's build, which reads the partition's final views, the pins read 0.077 ns on
       ``clk_core`` and 0.062 ns on ``clk_fl`` at the slow corner, and 0.0305 to 0.0306 and 0.0253 to
       0.0255 ns at the fast one (rising edge, the slower), so they lie within 3 ps of the views' slews
       and ``clk_core`` is faster than its view at the fast corner. On the final database of the build of
       1cfaecc (680 um) ``clk_core`` reads 0.077 ns slow and 0.031 ns fast, and ``clk_fl`` 0.062 to 0.064
       and 0.025 to 0.028 ns (``u_chan1`` the slowest), up to 4 ps over its view's; the flat hold there is
       +0.021 ns at the fast corner.
     - flat timing at the fast corner
   * - FR-9
     - minor
     - The tree stage now fails a branch that stays over 60 ps before its target after six rounds, but a
       branch or the partitions that end after the target pass at any gap, although the comment in
       flow/bbm_top/trunk.tcl speaks of a window. A round adds max(1, int(gap / 0.14)) buffers, so the
       overshoot is up to about one buffer's delay. On the 660 um trial the partitions ended 28 ps after
       the map branch.
     - Fixed. A branch more than 60 ps early or late after six rounds fails the stage.
     - skew in ``make clock-tree``
   * - FR-10
     - minor
     - The partition part of the Floorplan chapter still places the CLK_FL logic in a 465 um strip south
       of the stack, which is now 423.36 um (434.70 - 11.34), and its Flow table still gives a
       delay-oriented ABC script and one tie cell beside each pin. The comment on the keep-out share in
       scripts/check_floorplan.py gives 4.4% of 6.65 mm2, against 4.1% of the new outline.
     - Fixed.
     - none; documents

Checked with no fault: the keep-out's size, share (4.14%), centre (150.24 um east of the die centre) and
place in the north half across the entry's straight path, the trunk's legs and the five gate inputs
within 59 ps on the 660 um trial's tree database, CLK_CORE insertion of about 4.0 ns and late skew of
about 0.39 ns slow and 0.32 ns fast, CLK_FL insertion of about 3.0 ns and skew of about 0.27 ns, the port
budgets (the wire from the map region to the partitions 20 um shorter), the partition's stack at 980 um
(register channel 93.44 um, detailed routing without a violation), the pin order and sides, and the
shared ties (at most eight loads within 97 x 53 um, the Liberty defaults of 8 and 0.3 pF, about 0.13 pF
a net, and eight RESET_B gates of 0.3276 um2 that allow 524 um2 of metal at the kit's ratio of 200).

Findings of the review of the 680 um north region
-------------------------------------------------

After the release build at 660 um, the north region went to 680 um (1cfaecc), the top's TopMetal2 straps to
an offset of 44 um with a spacing check in the floorplan stage (7e967cd), and the flow's list of misses
gained a reading of the worst slacks at five digits (633092b). The change from c5e7683 to 4cd2c39 was
reviewed against the requirements, the plan, the Floorplan and Integration chapters and the Area recovery
record. For the review the floorplan database of 7e967cd was read (outline, keep-out, macros, pins, every
TopMetal1 and TopMetal2 shape and via), its feed points were written again, the new spacing check was run
on it and on the 40 um offset's floorplan, and ``report_misses`` was run on a small netlist with real and
stubbed reports. No layout stage, sign-off run or GDS measurement was run for the review.

.. list-table::
   :header-rows: 1

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - NR-1
     - serious
     - The README, the ``die_area`` row and the record took 680 um as the smallest north region whose ECO
       rounds close (430, 44, 0), and called both misses of the build of 1cfaecc fixed. The 0 was counted by
       the old list. The build of 633092b, whose round 2 database equals that of 1cfaecc, read 430, 44, 1, 2
       and 1 misses and its ECO stage failed on ``place10418/X`` at 300.44 fF. The round's driver buffering
       read the same violator list that leaves the pin out, so it buffered nothing in rounds 3 and 4.
     - Fixed in 3692759: the round also buffers what the five-digit reading finds. On the fourth round of
       633092b's build one round with it buffered ``place10418/X`` and left a new fanout buffer 24 fF over
       its limit, and a capacitance margin of 20% (085079b, taken back in 0bccf5d) left it 28 fF over (Area
       recovery). That buffer was the split of a net that antenna diodes alone took over the fanout limit,
       and 16004c1 holds such nets from the round's ``repair_design``. The release build of 16004c1 read
       655, 11 and 0 misses on the strict list, and its sign-off's electrical check passes (Area recovery,
       Antenna diodes and the fanout repair; Release build of 16004c1).
     - the ECO stage of the build of 3692759
   * - NR-2
     - moderate
     - The new reading in ``report_misses`` passed silently when a report section was missing or its
       format changed: with the limit report empty or its slack line reworded, a 300.44 fF pin gave no
       miss, and with no clock both new worst-path reports printed "No paths found." and gave none. The
       new timing loop also dropped the failure on an unparsed ``(VIOLATED)`` line.
     - Fixed in 3692759. ``strict_limit_misses`` fails unless both the slew and capacitance sections give
       a pin and a slack (seen to fail with a stub that prints no slew section), each side's worst-path
       reading fails without an endpoint line, and an unparsed line marked VIOLATED or MET fails.
     - the next ECO round of any build
   * - NR-3
     - moderate
     - At the 44 um offset the grid generator's repair strap lay 3.08 um above the keep-out along its whole
       width, and the straps that the keep-out cuts end 2 um from its sides, so TopMetal2 that the monitor
       draws near its edge could break TM2.bR at the chip. Neither the chapters nor the checks said so.
     - Fixed in 5323307: a TopMetal2 obstruction 5 um wider than the keep-out on each side. The repair
       strap is then 5 um wide and 9.58 um above the keep-out, the cut straps end 7 um from it, and the
       closest pair of TopMetal2 shapes is 5.84 um apart. The floorplan's check counts the keep-out as a
       shape (without the clearance it fails at 2.00 um). The Integration chapter states the clearance.
     - the floorplan stage's TopMetal2 check
   * - NR-4
     - minor
     - The record said every strap moved 4 um with the new offset. The repair strap above the keep-out moved
       from 1,706 to 1,678 um. The Integration chapter's list of changes for the chip left out the straps'
       move, and its TopMetal2 margins are release 1.0's.
     - Fixed. The record's sentence is corrected and the Integration chapter gives the offset and the
       clearance, and its TopMetal2 margins and closest space are those of release 1.1's build of 16004c1
       (``make measure-layout``, ``make measure-tm2``).
     - none; documents
   * - NR-5
     - minor
     - The keep-out moves 30.24 um against release 1.0, not 30 um, and lies 60.08 um inside the north edge,
       not 59.82 um.
     - Fixed.
     - none; documents
   * - NR-6
     - minor
     - The worst-path reading adds at most one endpoint a path group and one pin a limit, so the count of
       misses that chooses a round can be low. For setup and hold the cause was the main list's three
       digits: an endpoint at -0.00015 to -0.00045 ns printed ``0.000 (VIOLATED)`` and the parser dropped
       it.
     - Fixed in 3692759: the main timing lists are read at five digits and count every line marked
       VIOLATED. The limit reading still adds only the worst pin of each kind.
     - none
   * - NR-7
     - minor
     - Figures without their run: the 7.34 um of the 44 um offset, the 50 and 60 um offsets, and the
       keep-out and map coordinates, which the Integration chapter would otherwise take as release 1.0's.
     - Fixed in part. The record names the floorplans that gave them (the floorplan stage of the flow of
       7e967cd and 5323307, run outside make on the release build's synthesized top). The coordinates are
       those of that floorplan.
     - none; documents
   * - NR-8
     - minor
     - The README said the build of 1cfaecc met every target but two, while the mutants, the cell estimates
       and the PHY inputs' hold stand in signoff/pending. The record quoted sign-off's electrical failure in
       the functional mode only; it failed in shift mode too.
     - Fixed.
     - none; documents
   * - NR-9
     - minor
     - The floorplan kept the comment that straps keep 30 um apart. The stage did not fail on ``PDN-0110``,
       so the 50 um offset would have passed with 79 crossings without a via. ``make top-check``, which
       would have failed the 4.66 um, is run by neither CI nor ``make signoff``.
     - Fixed in 3692759 and 5323307: the comment is gone, and the stage fails on ``PDN-0110`` (with a 50 um
       offset it fails). The chapter says that ``make top-check`` runs on demand.
     - the floorplan stage

Checked with no fault: the outline, core, keep-out, halo, map SRAMs, band (259.92 um), west, north and south
pins and feed points (52 on VDD and 54 on VSS, 44 and 42 of them at the die's ends) against the floorplan of
7e967cd; the keep-out's share (4.07%) and centre (150.24 um east of the die centre, in the north half); the
corridors of 40.08 um above the halo and 80.32 um beside the map SRAMs; the 40 um channels; a TopVia2 at each
of the 3,476 TopMetal1 and TopMetal2 crossings of that floorplan; the spacing check's result at 4.66 um on
the 40 um floorplan and at 4.99 and 5.00 um on an added box; and ``report_misses`` on OpenSTA's real output,
without duplicates.

Findings of the review of the partition's testbench
---------------------------------------------------

Release 1.2 adds a bench whose design under test is ``bbm_channel`` (Verification, Partition testbench). A
reader of the Interface chapter who had no part in the bench reviewed tb/channel/ at commit e659baf against
that chapter and sign-off's bench rules. The reader built the bench, ran its ten runs and built eleven faults
into copies of the bench's view of the design, each switched on at run time, to show which checks cannot
fail. Ten of them passed every run. The rows were then worked until commit ca03739.

.. list-table::
   :header-rows: 1
   :widths: 8 10 34 30 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - BR-1
     - high
     - A redirect's range must reach the highest cancelled page that arrives in the 16 collection cycles.
       Every run printed no first word inside the window, so the range was tested only with pages already
       inside, and a tracker that ignores arrivals passed.
     - Fixed in ca03739: a held report is answered only once a half and an entry of its group are free,
       and the workload runs fail without an arrival in the window. Arrivals now come in both workload
       runs, ``reset_core``, ``reset_fl`` and ``reset_min``.
     - ``workload`` runs
   * - BR-2
     - moderate
     - ``busy`` is checked only where the rules require it high. A ``busy`` tied high passed, so a regional
       gate that never closes goes unnoticed.
     - Open. The Interface chapter states only when ``busy`` is high; a check needs it to state when
       ``busy`` falls.
     - none
   * - BR-3
     - moderate
     - Every status answer comes 2 to 8 cycles after ``phy_re`` falls. A sequencer that gives up after
       11 cycles instead of 16 passed.
     - Open: answers at 9 to 16 cycles, and past 16, are not drawn.
     - none
   * - BR-4
     - moderate
     - A silent die must be marked dead within 600 us, against a 30 us time-out, and nothing checks that it
       is not marked too early. A die marked dead at four times ``CH_TIMEOUT`` passed.
     - Open: the dead bit is not bounded by ``CH_TIMEOUT`` and ``CH_POLL``.
     - none
   * - BR-5
     - moderate
     - Other channels' redirects had random block numbers, so none came near a block in flight here. A
       tracker that ignores bits 1:0 of ``redir_block`` passed.
     - Fixed in ca03739: most of them name a block in flight here with bits 1:0 changed, from page 0 or a
       page at or below the one in flight.
     - ``workload`` runs
   * - BR-6
     - moderate
     - A redirected page could be programmed up to 600 ns after the redirect, and only into the failed
       block. A cancel mark delayed by 30 cycles passed, and no run redirected a page while it was being
       written.
     - Fixed in 58085de: a program of a redirected page at or above the redirect's page is an error from
       one CLK_CORE and five CLK_FL cycles after the redirect, and the workload runs force a redirect while
       a later page of the block is half written. Since release 1.3 each workload run also redirects, in
       every die group, a page that holds the group's last free entry while it is half written. The check
       then fails on the partition's mutant 17, which keeps the highest entry's cancel mark for one cycle
       only.
     - ``workload`` runs
   * - BR-7
     - moderate
     - The windows across the partition's crossings (300 ns for a status, 25 to 80 ns for a freed half)
       come from its synchronizers, and the partition's share of the 14-cycle status-to-redirect loop is
       not measured by this bench.
     - Open. The Interface chapter gives no latency across the partition's crossings; ``make -C sim
       latency`` measures the loop at the top.
     - ``make -C sim latency``
   * - BR-8
     - moderate
     - The requirements ask for an access in the first cycle after each reset ends. Nothing was sent then
       after ``rst_fl_n`` alone, and no first word after any reset.
     - Fixed in f655419: the first access after ``rst_core_n`` comes at the first edge at which the core side
       is up, a ``CH_POLL`` read in the first cycle after ``rst_fl_n`` alone, and a first word at the first
       edge that the flags allow after every release; the runs fail otherwise.
     - ``reset_core``, ``reset_fl``, ``reset_min``
   * - BR-9
     - low
     - The release edge is checked one way only. Two extra stages on the core reset synchronizer passed.
     - Open. The chapter states no edge at which ``page_half_free`` or ``cfg_ready`` must come after a
       release.
     - none
   * - BR-10
     - low
     - A ``CH_POLL`` or ``CH_TIMEOUT`` write with ``ENABLE`` clear while the channel is busy is never made.
     - Open.
     - none
   * - BR-11
     - low
     - Reserved bits of the writable registers are never written with ones.
     - Open.
     - none
   * - BR-12
     - low
     - ``CH_POOL_LEN`` is rewritten before it is read after a reset, so a lost reset on it passed.
     - Open in part: ``reset_min`` reads ``CH_CTRL`` first after each release.
     - ``reset_min``
   * - BR-13
     - low
     - ``fail_entry`` is checked against the lowest free entry of the group, which the chapter does not
       state.
     - Open. The chapter would have to state the allocation order, or the check allow any free entry of
       the group.
     - none
   * - BR-14
     - low
     - ``phy_ce_n`` is checked 1 ns after each reset falls and later by the die model, but not in every
       cycle until the synchronizer releases, and combined resets always rise together.
     - Open.
     - none
   * - BR-15
     - low
     - No assertion guards the driver's inputs while ``rst_core_n`` is low, and back-to-back redirects are
       never driven.
     - Open.
     - none
   * - BR-16
     - low
     - The chapter says that a page sent with ``page_cancel`` is tracked and reported. The bench reads
       reported as released through ``cmt_count`` without a fail report.
     - Open. The chapter's wording is to be made exact.
     - none

Checked with no fault: no driver behaviour breaks a rule of the chapter, resets change at least 1.05 ns from
both clocks' edges, ``test_mode`` is fixed for a run, and the bench keeps sign-off's rules (ten runs, a
watchdog of 4,000 us in each, no reference into the design, no DPI or file writes).

The time-out fault of release 1.2
---------------------------------

Release 1.2 was handed off with the fault below, which a long run of the partition's bench found after
the RTL freeze. Release 1.3 fixes it by an ECO on release 1.2's routed partition (runs/eco_timeout.rst).

.. list-table::
   :header-rows: 1
   :widths: 8 10 34 30 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - TO-1
     - serious
     - With ``CH_TIMEOUT`` at FFFFFFh a die that never answers is never marked dead (run
       ``silent_wrap``, seed 12, ``+wrap_timeout=FFFFFF``, 168 ms). Each die's count stops one above
       ``CH_TIMEOUT``, which at the register's maximum is 0 after the wrap, so the expired flag is high
       for one cycle in 2^24 and a poll almost never meets it.
     - The expired flag holds until the count restarts, which release 1.3 applied to release 1.2's
       partition as a functional ECO and release 2.0 takes into rtl/ (c8e6011). The noticing bound is
       stated in the Interface chapter (Flash PHY ports).
     - ``make proof``: passes on rtl/ and fails on release 1.2's sequencer with a counterexample through
       the wrap; ``make -C tb channel-long``; in release 1.3 the FFFFFFh run on the ECO's partition
       netlist and the ECO's sign-off runs

Findings of the review of the time-out ECO
------------------------------------------

The statement of work for the ECO was read against the requirements, the flow, the sign-off rules and
the project before the ECO was written. The reading stopped at the five findings below.

.. list-table::
   :header-rows: 1
   :widths: 8 10 34 30 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - EC-1
     - serious
     - A patch that writes a new stage while sign-off still judges ``final`` leaves sign-off, the views,
       the top's merge, the flat timing and the netlist simulations on the unpatched partition, and
       ``equiv`` fails against the new synthesis. A patch that overwrites ``final`` loses the start of
       the ``[frozen]`` table.
     - Release 1.2's final partition keeps its name and is the ``[frozen]`` start. The ECO writes a
       level folder of its own (build/bbm_channel_timeout/), which the ECO's configuration, the views,
       the hand-off, the top's merge, ``make flat-timing``, the scan-shift and reset simulations and
       ``make clock-plan`` read.
     - the ECO's sign-off run (``frozen``, ``equiv``); the own checks
   * - EC-2
     - serious
     - New partition views or a changed partition RTL stamp the top's synthesis again, so one make
       rebuilds the whole top with shifted budgets and the top's ``[frozen]`` fails.
     - The top's stages keep release 1.2's views in build/bbm_channel/abstract/. The ECO's views are in
       build/bbm_channel_timeout/abstract/, and only the top's GDS merge (build/bbm_top_timeout/), the
       top's ECO sign-off run and the flat timing read them. The top's ``[frozen]`` table starts from
       release 1.2's top DEF.
     - the top's ECO sign-off run (``frozen``); build times in runs/eco_timeout.rst
   * - EC-3
     - serious
     - Editing rtl/ synthesizes the base again, which then cannot repeat release 1.2, and a shallow
       checkout cannot recover the old sequencer for the proof's failing run.
     - rtl/ stays as frozen at e4b43dd. scripts/eco_copy.py applies eco/timeout/sequencer.patch to a copy
       under the build folder whenever make reads its files, and ``.ci/run`` makes the copy first.
     - ``scripts/compare_builds.py`` on the base; ``.ci/run``
   * - EC-4
     - serious
     - With the partition's hold at +0.001 ns, rerouted neighbours can go negative while the patch has
       no repair step. Antenna rounds that place unlocked move start cells, and an added flop fails
       ``clock_tree``.
     - The stage extracts and repairs in rounds until no miss is left (flow/patch_rounds.py). Every start
       cell of unchanged size is LOCKED through every detailed placement, the antenna rounds included,
       and a held cell that moves fails the stage (flow/patch_lock.tcl). The patch adds no flop, and
       the removed gates stand under ``except``.
     - the ECO's sign-off run (``frozen``, ``slack``, ``goals``)
   * - EC-5
     - serious
     - A property on the internal expired flag passes a fix that lets a poll restart the count, so a
       silent die is still never marked dead, and a bounded proof from reset cannot reach 2^24 cycles.
     - The property is the Interface chapter's rule at the sequencer's ports, with only the die's
       answers as progress and the dead flag as the result. It is proved by k-induction from any state
       that meets its stated invariants, and it fails on rtl/ with a counterexample through the wrap.
     - ``make proof``, in CI, on both RTLs

Findings of the review of the respin
------------------------------------

Release 2.0 rebuilds both levels from an RTL that takes the time-out fix (commit c8e6011, the RTL freeze),
with spare clusters at both levels, release bars of +0.25 ns of setup and +0.020 ns of hold, and the open
rows that only a rebuild can close. Its statement of work was read against the budgets, the locked limits
and the builds of releases 1.0 to 1.3 before the layout was changed. The table keeps the findings and the
wording of the Interface chapter that the reading found looser than the sequencer.

.. list-table::
   :header-rows: 1
   :widths: 8 10 34 30 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RS-1
     - serious
     - No recorded build met setup +0.25 ns and hold +0.020 ns at both levels and in the flat timing
       together (513849e flat hold -0.038 ns, bbbaff1 top setup +0.218 ns, 1cfaecc setup +0.102 ns,
       ca03739 partition hold +0.001 ns, d767188 setup +0.106 ns). The flow listed only negative slack
       as misses, and its ECO rounds stopped when that list was empty.
     - The flow's misses are setup under +0.25 ns at the slow corner and hold under +0.020 ns at the fast
       one (flow/parasitics.tcl), with the ECO round's repair margins 0.1 and 0.02 ns above them and the
       tree stage's setup margin at 0.3 ns. ``test_mode`` and ``scan_en`` are free in the flow's
       sessions, so the shift mode's paths are repaired with the functional ones. The top's misses take
       the partitions' input pins on the views, and ``make flat-timing`` fails under the same bars.
     - routed trials of both levels and ``make flat-timing`` on them; the release build's recorded runs
   * - RS-2
     - serious
     - The views were written before the top's tree existed, and pin slews differ between builds by up to
       8.5 ps at the fast corner, so a view from an older build cannot sit within 5 ps of the new tree's
       pins.
     - The top is synthesized and placed on the plan's views, whose clock pins are characterized at
       estimated slews. Its first tree gives each pin's slew at each corner, the final views take the
       slowest pin of each port, and the top is built again from the tree onward on them
       (flow/flow.mk, flow/pin_slews.tcl). Its tree and final stages record every pin against its view
       at each corner and fail on a gap over 5 ps.
     - the top's tree and final stages (``*.pin_slews.*``); flat hold at the fast corner
   * - RS-3
     - moderate
     - 316,127 um2 of cells plus 2% of spares over 602,336 um2 is 53.5% at 990 um, so the partition must
       grow, and one row (3,707 um2) leaves little room for hold cells.
     - The partition is 1,008.9 um tall, five rows more, set with the RTL freeze. The top follows at
       4,200 x 1,748.9 um (7,345,380 um2), within the locked 7,392,000 um2. The top later
       went to 4,200 x 2,068.9 um, over it (OL-1).
     - ``make measure-layout``; the ``die_area_um2`` goals
   * - RS-4
     - moderate
     - Moving the keep-out's corridor by 20 um once put a TopMetal2 strap 4.66 um from its neighbour,
       under TM2.bR's 5 um. Five rows move it about 19 um.
     - The top's floorplan stage at 1,748.9 um keeps the offset of 44 um: its closest pair is a VDD strap
       in the corridor and the keep-out, 7.00 um apart, and the stage now prints that pair.
     - the floorplan stage's spacing check; ``make measure-tm2``
   * - RS-5
     - moderate
     - CI took 2,393 s against an aim of 20 minutes, its steps one after another and the two mutant
       checks alone 1,663 s.
     - The landing checks run the two mutant checks, the proof, the function and coverage checks and the
       flow side by side within ``CI_THREADS``, each step on its own cores (scripts/ci.py). A clean clone
       run alone took 1,056 s at eight cores, the top's mutants 946 s of it (Respin record, Landing checks).
     - CI log
   * - RS-6
     - moderate
     - The Interface chapter said that a time-out is noticed by a poll that gets no answer with RDY or ARDY
       set, while the sequencer marks a die dead at a poll without the bit that it awaits. A die whose
       array hangs on the last page behind a free cache register answers RDY high and ARDY low for ever,
       and the chapter said it is never marked dead.
     - The chapter gives the awaited bits and the rule as the RTL applies it, and ``make proof`` takes
       the awaited bits alone as progress, with a case for each bit alone.
     - ``make proof``, in CI

Findings of the review of the 1,000 um north region
---------------------------------------------------

The top's north region went from 680 to 1,000 um (4,200 x 2,068.9 um), because the top with 64 refetch
records did not route in the 1,748.9 um outline. The change was reviewed against the requirements, the
floorplan script, the Floorplan and Integration chapters, the feed points and the pending rows. Heights,
areas, the keep-out's share and position, pin moves, TopMetal2 straps and feed points were worked out
again from the script and compared with the floorplan database. The clock figures were read from the tree
logs of the first build at 1,000 um and of the build of fe1ee5c at 680 um.

.. list-table::
   :header-rows: 1
   :widths: 8 10 34 30 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - OL-1
     - serious
     - 4,200 x 2,068.9 um is 8,689,380 um2, over the die area goal of 7,392,000 um2, so the top's best
       verdict is SIGNOFF OPEN. Within the goal the north region can be at most 691.1 um, and at 64
       records only 680 um had been tried there, with the stock flow.
     - Three attempts within the goal were made on the placed top at 691 um, aimed at the layers that
       the band along the partitions' north edges lacks: Metal2 to Metal5 (161,783 overflow without
       congestion rounds), TopMetal1 open to signals (135,037) and TopMetal2 as well (125,927), against
       20,675 at 1,000 um. None comes near, so the goal row stands with its figure and the top cannot
       sign off at this outline (signoff/pending, ``bbm_top:goals:die_area_um2``).
     - the top's sign-off goals check; runs/mend.rst, Area goal trials
   * - OL-2
     - moderate
     - The monitor's site is 3.40% of the new outline against about 4%. scripts/check_floorplan.py took
       the TopMetal2 clearance box round the keep-out for a second keep-out and failed every top since it
       was added, so the share was never judged.
     - The check takes the keep-out as the box obstructed on every layer and fails any other
       obstruction but a TopMetal2 box round it (c581294). It now fails the share at 1,000 um, which
       stands in signoff/pending as ``keepout_share``. The chapters give 3.4%.
     - ``make top-check``
   * - OL-3
     - serious
     - CLK_CORE insertion goes over 5.1 ns: every branch is delayed to the map branch's registers at
       5.04 ns mean in the first tree at 1,000 um.
     - The tree builder had moved the map gate's drive 1,100 um from the gate, so the gate cell drove
       that wire. The drive goes back beside the gate (c581294), and the map branch's registers then
       arrive at 4.33 ns mean in the first tree.
     - ``make clock-plan`` on the routed top
   * - OL-4
     - moderate
     - The Outline section claimed the region to be sized for its wire from global routing of the placed
       database alone.
     - The section gives what was run at each height and that the height follows the routing, with the
       tree stage's global and detailed routing at 1,000 um.
     - the routing stage
   * - OL-5
     - moderate
     - The Keep-out, Map region, Pins and Power grid sections gave the positions of earlier outlines.
     - They give the positions of the 2,068.9 um floorplan. The floorplan script's comment on the strap
       offset still names the earlier outlines, where its statement holds, and is left until the script
       changes, since it is an input of the floorplan stage.
     - ``make top-check``
   * - OL-6
     - minor
     - The Integration chapter moved the north pins with the keep-out by 338.94 um, its open items lacked
       the die area row, and the README and RS-3 gave the earlier outline.
     - Corrected; the north pins move by 338.9 um.
     - none

Checked with no fault: the height and area, the keep-out's position (centre 150.24 um east of the die
centre, 60.04 um inside the north edge), the partitions at y = 60 um with 40 um channels, the pin sides,
clock entries and PHY pin order, the west pins 18.9 um higher, the 62 TopMetal2 straps (closest pair
7.00 um), the 64 and 60 feed points, and the trunk's arrivals at the five gates within 59 ps.

Findings of the review of the refetch window mend
-------------------------------------------------

The mend of 0a6a580 refused new pages at the link from a remap until the DMA had taken the record's last
request, so that the entry freed by the fail answer would go to the refetch. A reader of the requirements
who had no part in the change reviewed it against the Interface chapter's Save DMA link, the
Specification's rules 5 to 10 and the Top level chapter, with directed runs of the bench at
``PAGES_PER_DIE`` 1 and 4 in its own build folder.

.. list-table::
   :header-rows: 1

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RW-1
     - serious
     - The DMA may go on offering a held new first word for 16 cycles after it takes a request, and the
       flag fell two cycles after the last request was taken. At ``PAGES_PER_DIE`` = 1, 16 page-0 fails
       with a held page of the next stripe hung 5 of 8 seeds, and at 4 a requested page waited about 2,670
       cycles behind a new page.
     - Fixed in 62af4f9: new pages are refused while any record is in Range or Request.
     - run ``single_entry`` (fails on 6067e02 and 0a6a580, passes on 62af4f9)
   * - RW-2
     - minor
     - The Admission section gave the freed entry's arrival in the intake as the fifth cycle after the
       decision. It is the seventh, since the tracker clears the entry's collection mark before it frees it.
     - Corrected in 62af4f9.
     - none
   * - RW-3
     - moderate
     - The record bound rests on an argument alone. The Murphi models have no record count or admission
       flag, and no bench run covers ``PAGES_PER_DIE`` 2 or 3.
     - None in this release; listed as open in the README.
     - run ``single_entry`` at ``PAGES_PER_DIE`` = 1 only

Checked with no fault: the flag has no gap from the record write on, the map clock gate stays open while
it can be set, no new deadlock (requested pages pass the flag and neither the range nor the request waits
on the link), the flag cannot stay set, a requested page that fails again at one page a die reuses its
record's slot, and stale reports.
