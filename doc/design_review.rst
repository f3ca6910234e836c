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
