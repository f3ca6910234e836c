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
       in the top's constraints still gives the old reason; it is left until the constraints change
       next, since any edit remakes the top.
     - sign-off and flat hold in shift against that reference; nothing covers the tester's own timing
   * - CR-7
     - moderate
     - Without port drivers the views give the partitions' CLK_CORE latency at a sharp edge, below what
       the buffered pin (about 0.08 ns of slew) delivers, so at the partitions' inputs they are now
       optimistic for hold. Sign-off of the top reads those endpoints at +0.030 ns or more at the fast
       corner and the flat run at +0.002 ns (``u_chan0/page_sop_q``).
     - Open. Characterize the views at the pin's slew for each corner, or repair hold at partition pins
       with a margin that covers the measured difference, in the next layout build.
     - flat timing at the fast corner only
   * - CR-8
     - minor
     - The tree stage adds the view's mean latency, midway between early and late, to the late arrival
       at each ``clk_core`` pin and compares it with late register arrivals elsewhere, which leaves the
       partitions about 5% of their inner latency late (71 ps on the build of bbbaff1). The balance also
       stops after six rounds without failing.
     - Open. Compare like with like and fail a balance that does not converge, in the next layout build.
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
       of bbbaff1. The comment is left until the view stage changes next, since an edit remakes the
       views and the top.
     - none; documents
   * - CR-11
     - minor
     - The flow's reset hold check runs with ``test_mode`` low, so it reaches only the top's reset
       synchronizers. The shift mode's reset paths through the bypass to every flop are repaired by no
       stage.
     - The Floorplan chapter now says which endpoints the flow covers. Freeing ``test_mode`` in the
       flow's repair, as is done for ``scan_en``, is open.
     - sign-off and flat hold in shift at both levels

