Release 2.0: the mend of four RTL faults and two sign-off items
================================================================

The RTL frozen at c8e6011 had four faults, each found by a case at the block's ports, and two sign-off
items of the top were weaker than the project claimed. The RTL freeze 91b031f mends all four at their
cause, adds a check for each that fails on c8e6011, and the top's feed points and hold row are brought
to what sign-off reads. The partition has been laid out and signed off again from that freeze. The top's
record logic has been restructured until it times through the tree stage, but the top does not route in
its outline at 64 records (Top, below).

Faults and their checks
-----------------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
     - Check, and what it gives on c8e6011
   * - ``STATUS.BUSY`` set with no page in flight, refusing SRAM writes after a pool write and during
       die resets
     - ``status_busy`` took in the partitions' ``busy``, the clock-wake flag, which also covers pool
       scans, configuration accesses and die resets
     - the top's pipeline, engine and records, and a register of each channel's ``next_seq`` against
       its ``cmt_count``
     - ``workload``: ``STATUS reads 00000010 while the channels reset their dies``
   * - a ``CH_POOL_LEN`` write during a save restarts the pool and gives a used spare to a second block
     - ``top_regs`` locked only the map, journal and pool regions
     - ``CH_POOL_LEN`` writes locked like pool writes
     - ``double_fail``: ``APB write of 00000001 to 700c was not refused``
   * - blocks lost with spares and journal left when more than 16 blocks need a record at once
     - 16 refetch records, one a die, while the DMA may interleave pages so that every tracker entry
       holds a different block
     - ``RECORDS`` = ``CHANNELS`` x ``ENTRIES`` = 64
     - ``reset_fl``, saves 3 to 5 (26 blocks open at ``rst_fl_n``, 32 fails, 40 blocks open at
       ``rst_fl_n``): a lost block in each, for example ``map entry of logical block 030 reads 4013``
   * - ``rst_fl_n`` clears CLK_CORE registers that logic of the ``rst_core_n`` domain samples
     - the CLK_CORE side of the status return and staging crossings was reset asynchronously by
       either port
     - that side reset by ``rst_core_n`` alone and cleared by ``rst_fl_n`` synchronously, with the
       write pointer and return flag synchronizers one stage longer than the clear; the same in the APB
       slave for ``presetn`` and ``rst_core_n``
     - ``make measure-resets``: 55 faults in the partition, 244 at the top (24 of its own)

The mend of the reset crossings adds a cycle to the status return and to the return of a staging half on
CLK_CORE, because their synchronizers have three stages. The APB request synchronizer gains a stage in
the same way, and the access lengths in PCLK cycles are unchanged at every phase between the two clocks.
First words can now be taken at up to the sixth CLK_CORE edge after ``rst_fl_n`` falls (the third
before), and are failed and refetched as before.

``make measure-resets`` reads both levels' RTL with Yosys, traces every asynchronous reset to its ports
through the reset synchronizers, and reports a flop whose source flop on the same clock can be reset
while it is not. It fails on its bad input (tests/cases/reset_crossing.sv) and on c8e6011::

    bbm_channel: 55 faults (status FIFO read side, fl_busy, ready, busy and dead synchronizers,
    half_free, each reset by either port and read by logic of rst_core_n alone)
    bbm_top: 244 faults, 4 x 55 of the partitions and 24 of the APB slave

and passes on 91b031f at both levels.

Feed points and the hold row
----------------------------

The top's floorplan stage now writes the feed points of its TopMetal2 straps and fails when the
``[power]`` table of signoff/bbm_top.common.toml differs. On the table written for the 1,730 um outline
it failed with 4 stale and 6 missing points (two VSS points between straps, the VDD strap at
1,695.34 um fed only at the die edges, the VSS strap at 1,335.34 um no longer cut). The new table holds
56 VDD and 52 VSS points. The hold pending row of the top now names the 24 PHY inputs, and
``make measure-hold`` (scripts/hold_misses.py) fails the recorded run when any other hold endpoint
misses. It has been seen to fail on tests/cases/hold_register_miss, and has not yet read a top run of
this design.

Landing checks
--------------

``env -i PATH HOME=<empty> bash .ci/run`` in clean clones: 784b0da passed 15 of 15 in 2,122 s at six
cores (the top's mutants 2,079 s, 20 of 30). edd48c4 failed on the design descriptions, which lacked
``first_set.sv``; its top mutant run could not read the RTL, and the pending mutant row turned that
error into OPEN. 9e64e9a, with the descriptions regenerated, passed 15 of 15 in 1,393 s at eight cores
(the top's mutants 1,263 s, 21 of 30). e3864c4, with the top's RTL of fe1ee5c and the bench of the new double_fail
and reset_fl cases, passed 15 of 15 in 1,518 s at eight cores (the top's mutants 1,481 s, 19 of 30).

Stops on the way
----------------

The checks were first written as five new runs, which took the bench to 17, and sign-off's design check
allows twelve::

    FAIL  design       13 of 14 items passed, 2 s
            fail bench/runs: 17 runs (at most 12)

The runs were folded into their hosts (639f988): ``double_fail`` writes ``CH_POOL_LEN`` after each
fail, ``workload`` checks ``STATUS.BUSY`` around its save, and ``reset_fl`` runs the three record cases
as its third to fifth saves. Each host fails on c8e6011 at the folded check, and the twelve runs take
about 48 s together, over sign-off's 40 s (a note, not a failure).

The top's place stage stopped on its first run of 91b031f::

    FAIL: chain 0 has 487 flops, over 300

The 64 records put about 7,300 CLK_CORE flops on the top's 15 CLK_CORE chains, whose ports the
interface fixes, so the top's chains may hold 512 flops (20.5 us a load at the 40 ns shift period) and
the partition keeps 300 (8bcb2db). The partition was built again from its place stage because the chain
limits share a file with it; its second build repeats the first (61 misses after routing, then 3, 1 and
0 in its ECO rounds).

The top's first placement of the mended RTL (8bcb2db, 62,437 cells after synthesis against 19,810, and
82,877 placed with placement repair) showed that the record logic does not time at 64 records::

    utilization_pct 41.5 (cells over core less macros)
    setup_wns_ns -12.123
    setup_tns_ns -989.891
    hold_wns_ns 0.038

351 endpoints were below -1 ns. The worst are the record picks of ``commit_order`` (free slot, older
record, request and commit slot), written as loops in which a lower record overrides a higher one, which
synthesis builds as one mux a record: at 16 records they were a quarter as deep. The run was stopped in
the first tree stage, since no repair can take 12 ns out of such a chain.

.. list-table:: Worst placement paths of the top on 8bcb2db
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - Worst slack (ns)
   * - ``engine_lost_lpn``
     - ``u_commit_order.older_seen_last``
     - 5
     - -12.12
   * - ``record_block``
     - ``commit_index``
     - 7
     - -11.80
   * - ``record_block``
     - ``u_commit_order.older_seen_index``
     - 2
     - -10.25
   * - ``record_block``
     - ``u_commit_order.commit_slot_q``
     - 1
     - -7.61
   * - ``u_commit_order.committed``
     - ``u_commit_order.commit_slot_q``
     - 2
     - -5.44
   * - ``u_commit_order.next_request``
     - ``u_commit_order.older_issuing``
     - 4
     - -5.38
   * - ``u_commit_order.state``
     - ``u_commit_order.older_issuing``
     - 38
     - -3.89
   * - ``redir_page``
     - ``lost_lpn``
     - 19
     - -3.55
   * - ``l2_lpn``
     - ``page_data``
     - 20
     - -3.28
   * - ``u_commit_order.create_older``
     - ``u_commit_order.chain_first``
     - 124
     - -1.96

Partition
---------

The partition was built from 8bcb2db in an empty build folder at eight threads (place 18:23, final 19:17
UTC): 61 misses after routing (10 capacitance, 20 hold, 7 setup, 24 slew), then 3, 1 and 0 in the ECO
rounds. Its final database holds 18,318 placed cells (18,191 without antenna diodes) against release
1.3's 17,917, and 14,494 after synthesis against 14,357, the difference being the three-stage
synchronizers and the synchronous clears. The spare clusters are 2.00% of its cell area and the farthest
flop is 128.6 um from a cluster (``spare_distance``). The flow's final timing reads setup +0.39 ns and
hold +0.05 ns. runs/bbm_channel_mend.png shows the routed partition with its spare cells in red
(scripts/mark_picture.py on the final DEF).

The recorded run (``signoff run signoff/bbm_channel.toml --record`` at 784b0da, four cores) passed every
check::

    SIGNOFF PASS bbm_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.390 ns, hold +0.045 ns, mutants 29 of 30 (one more set aside, two proved equivalent) and
19 of 20, 90% and 85% by the design bench alone, coverage 98.9% of lines and 96.8% of branches by the
design bench alone, and 20.92 mW. Under the release bars (``--release``, same commit) it gave
``SIGNOFF PASS bbm_channel: 30 passed``. A first recorded run at 639f988 had failed on coverage and
mutants, since the partition's own bench failed a run with no mutant on (below).

The partition's own bench needed two changes for the mended crossings (784b0da). Its checker took the
free flags as falling in the cycle in which ``rst_fl_n`` falls, which only the asynchronous clear did,
and now allows 50 ns for the synchronizer; seven of its ten runs had failed on it. The small pool's
workload run no longer met its collection-window case, because its random fails had used every spare
first; the case now comes first in that run and is repeated until a page meets the window.

Top
---

The top's first placement of the mended RTL (8bcb2db, 62,437 cells after synthesis against 19,810, and
82,877 placed with placement repair) showed that the record logic did not time at 64 records::

    utilization_pct 41.5 (cells over core less macros)
    setup_wns_ns -12.123
    setup_tns_ns -989.891
    hold_wns_ns 0.038

351 endpoints were below -1 ns. The worst were the record picks of ``commit_order`` (free slot, older
record, request and commit slot), written as loops in which a lower record overrides a higher one, which
synthesis builds as one mux a record: at 16 records they were a quarter as deep. The run was stopped in
the first tree stage, since no repair can take 12 ns out of such a chain.

edd48c4 picks the lowest request by a balanced tree (``first_set``), registers the commit pick's journal
index and chain start and the request flags, and makes the redirect compares of the lookup pipeline a
cycle ahead against the report that the broadcast carries. No cycle is added at the ports. A placement
of it on the same partition read::

    cells 83453
    setup_wns_ns -3.416
    setup_tns_ns -165.401
    hold_wns_ns -0.111

with 57 endpoints below -1 ns, now set by the wires from the records, whose flops spread over 2.4 mm of
the north region, to their picks (``create_slot`` to ``has_older`` -3.42 ns, ``range_taken_last`` to
``issuing`` -3.16 ns, ``older_seen`` to ``commit_first`` and ``commit_index`` -3.06 ns).

5783642 registers the picks' one-hot slot selects, the records' stamp compares and the joins of their
flags, and loads the engine's report registers in every idle cycle. Its placement on the partition's final
views read setup -5.32 ns and -236 ns in total at 85,665 cells, with the request pick to ``issuing`` the
worst path. Its tree stage was lost with that build folder before it ended.

Trials at fe1ee5c
~~~~~~~~~~~~~~~~~

The trials below ran in development build folders at four threads on the partition's place-stage views,
which place the top differently from the final views. On 5783642 with the request step taken last
(fe1ee5c's ``commit_order``) the first tree stage, after its repair, read::

    worst slack max -1.25
    worst slack min 0.05
    tns max -531.24

The worst endpoints were the map SRAMs' inputs from the engine's pick (82 endpoints, -1.25 ns), then
``range_taken_last`` to ``issuing`` (-1.07 ns) and the request buffer's record mux (-0.92 ns). The map
and journal SRAMs' clock pins arrived at 4.20 ns against 5.28 ns for the map branch's registers, since
the tree builder hangs the SRAMs near its roots, and every path into an SRAM lost that time. With the
tree stage putting ten ``sg13g2_buf_8`` in front of each SRAM's clock pin (``delay_macros``), the same
placement read -0.63 ns and -4.11 ns in total, with 89 endpoints below zero. The SRAMs' outputs kept
+1.09 ns and more.

A variant that registers each record's block compare a cycle ahead against the engine's next block, so
that the older-record pick starts from a register, added 1,223 cells after synthesis (70,916 against
69,693) and read -2.24 ns and -1,624 ns after its tree stage, with a hold miss of -1.08 ns on the APB
request synchronizer that hold repair left. It was dropped.

Build of fe1ee5c
~~~~~~~~~~~~~~~~

The development build of fe1ee5c on the final partition of 18004af (eight threads; place 17:44, tree
stage 18:07 UTC) read:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - placement (43.2% of the core less macros)
     - 87,089
     - -1.947
     - -67.65
     - -0.031
   * - first tree, plan views
     - 90,130
     - +0.06
     - 0
     - +0.05
   * - tree stage, final views
     - 90,131
     - +0.06
     - 0
     - +0.05

The three SRAMs took ten delay buffers each and reached 5.215 to 5.238 ns against 5.259 ns. The routing
stage then ran its global router for 58 minutes in congestion rounds without clearing the overflow, and
was stopped. On the tree stage's database, the global router with the routing stage's layer reserves
gave::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          446743        326993           73.19%             1 /  8 / 53480
    Metal3          667806        553347           82.86%            10 /  2 / 54700
    Metal4          673129        225963           33.57%             1 /  6 / 14261
    Metal5          700711        396401           56.57%             7 /  0 / 15225
    Total          2488389       1502704           60.39%            19 / 16 / 137666

after two congestion rounds, and 164,813 with none. The placed top holds 11.9 m of global route against
3.27 m routed in release 1.3, because the records' blocks, pages and flags run to the intake, the lookup,
the engine and the request and commit picks across the north region. runs/bbm_top_fe1ee5c_cts.png shows
the tree stage's database, whose north region is full but for the SRAMs and the keep-out.

Taller north regions
~~~~~~~~~~~~~~~~~~~~

The same RTL was placed with a north region of 850 and 1,000 um (the floorplan stage's feed points were
written again for each in its trial folder), and global routing ran on the placed databases without
congestion rounds:

.. list-table::
   :header-rows: 1

   * - North region (um)
     - Placement setup WNS / TNS (ns)
     - Utilization
     - Global route overflow
     - Metal3 overflow
     - Wire (m)
   * - 680
     - -1.947 / -67.65
     - 43.2%
     - 158,466
     - 44,595
     - 11.9
   * - 850
     - -0.643 / -6.00
     - 33.8%
     - 39,356
     - 26,137
     - 10.2
   * - 1,000
     - -1.404 / -8.93
     - 28.7%
     - 20,675
     - 17,051
     - 9.8

At 1,000 um about 14,000 of the overflow lies in a band from 900 to 1,100 um, along the partitions' north
edges, and most of the rest beside the keep-out, so a taller north region alone does not remove it. Each
partition's 344 pins all lie on its north edge, and its abstract blocks Metal1 to TopMetal1 over its
whole outline, so every top net to a partition ends in that band. At 680 um the top's cells fill 40 to 79%
of the area in the 100 um above the partitions at the tree stage (150 x 50 um bins). A placement at 850 um with
a hard placement blockage 30 um deep along the partitions' north edges left 35,511 (Metal3 22,407)
against 39,356. In its band from 900 to 1,100 um the nets named most often in the overflowed cells were
the configuration write data that runs east to west along all four partitions (``chan_cfg_wdata``), the
fail reports (``fail_lpn``, ``fail_block``) and the lookup's data, and most of the rest lay round the
keep-out.

With the routing stage's 30 congestion rounds, global routing of the placed databases ended with no
overflow at 1,000 um after 12 rounds (2 min 28 s, 9.86 m of wire), and with 161 at 850 um after all 30
(22 min 28 s, 12.2 m). Neither was taken through the tree stage or detailed routing. The
top has not been routed on the mended RTL, and neither level's release build nor the top's sign-off has
been run.

Partition again
---------------

The partition was built again from an empty build folder at 18004af, whose flow changes only a comment
of its inputs, and repeated the build of 8bcb2db: 61 misses after routing, then 3, 1 and 0, setup
+0.39 ns and hold +0.05 ns. Its configuration's crossing reasons now give the three-stage synchronizers
of the status return and the staging return flags. The recorded run at 18004af (four cores) gave::

    SIGNOFF PASS bbm_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.390 ns, hold +0.045 ns, mutants 30 of 30 (three more proved equivalent, one set aside)
and 19 of 20, 93.3% and 85% by the design bench alone, coverage 98.9% of lines and 97.9% of branches
(96.8% by the design bench alone), IR drop 0.039% and 20.92 mW; its figures in runs/signoff.csv are
unchanged. Under the release bars (``--release``, same commit) it gave ``SIGNOFF PASS bbm_channel: 30
passed``.

North region of 1,000 um
------------------------

The top's north region went to 1,000 um at 83f2064 (4,200 x 2,068.9 um), and the floorplan stage wrote
its feed points again (64 on VDD, 60 on VSS; the closest TopMetal2 pair stays 7.00 um apart). The top was
built on the partition above in the development folder at eight threads, from the floorplan on:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Routing
   * - placement (28.7% of the core less macros)
     - 85,158
     - -1.404 (TNS -8.93)
     - +0.173
     - 
   * - first tree and tree stage
     - 87,566
     - +0.20
     - +0.05
     - 
   * - global routing and repair
     - 88,249
     - +0.08
     - +0.02
     - no overflow after 11 congestion rounds (1 min 21 s), 10.10 m
   * - detailed routing, extracted
     - 
     - -2.522
     - -0.178
     - 0 violations after five passes (49 min 42 s), 8.38 m; 2,519 misses
   * - first ECO round, extracted
     - 
     - -7.125
     - -1.523
     - 0 violations; 18,426 misses (8,797 setup, 9,387 hold)

The second ECO round was stopped in its detailed routing, with 31,038 violations at 70%. The worst path
after routing runs from a record's state register, clocked by the map branch, to ``redir_page``, clocked
by the ungated branch::

     1    0.008    0.026    0.105    1.839 ^ trunk_gate4_1/X (sg13g2_buf_16)
     1    0.290    1.820    1.364    3.203 ^ u_clock_ctrl.g_gate[4].u_gate.u_cell/GCLK (sg13g2_slgcp_1)
     2    0.221    0.162    0.676    3.879 ^ gate_drive4/X (sg13g2_buf_16)
     ...
                   0.065    0.011    5.534 ^ u_commit_order.state[116]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
     ...
     1    0.145    2.680    2.101   13.724 v _061760_/Y (sg13g2_nand4_1)
     ...
                   0.038    0.001   14.400 ^ redir_page[2]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
                                    -2.522   slack (VIOLATED)

The tree stage places the map gate's drive (``gate_drive4``) beside the gate, at 1,360 x 1,256 um, but
the tree builder moved it to the root of the map branch's register tree at 2,154 x 1,561 um, so the gate
cell itself drives about 1,100 um of wire. After extraction the map
branch's registers arrive at up to 5.53 ns, while the ungated branch, which took 23 delay buffers to meet
the map branch's estimated 5.06 ns, arrives at 4.40 ns. The same path also holds gates of the records'
logic that drive long wires with slews up to 2.7 ns. The ECO round's repair buffered the worst of these
drivers but did not restore the clock, and its misses grew.

flow/bbm_top/trunk.tcl now puts ``gate_drive4`` back beside the gate before any branch is balanced
(``place_map_drive``). The first tree of the build with it logs::

    clock: gate_drive4 at 1363.68 1254.96 beside the map gate

Area goal trials
----------------

At the die area goal of 7,392,000 um2 the north region can be at most 691.1 um. The top of fe1ee5c was
floorplanned at 691 um in a trial folder (feed points written again there only, 108 points, TopMetal2
straps 7.00 um apart at the closest pair) and placed at four threads: 87,162 cells, 42.5% of the core
less macros, setup -3.009 ns (TNS -221.9 ns), hold -0.105 ns. Global routing of the placed database
without congestion rounds, with the routing stage's reserves, was tried on three layer stacks, aimed at
the band along the partitions' north edges where most of the overflow lies:

.. list-table::
   :header-rows: 1

   * - North region, signal layers
     - Overflow
     - Metal3 overflow
     - Wire (m)
   * - 691 um, Metal2 to Metal5
     - 161,783
     - 47,604
     - 12.29
   * - 691 um, Metal2 to TopMetal1
     - 135,037
     - 39,488
     - 12.29
   * - 691 um, Metal2 to TopMetal2
     - 125,927
     - 
     - 12.29
   * - 1,000 um, Metal2 to Metal5 (above)
     - 20,675
     - 17,051
     - 9.8

With the routing stage's 30 congestion rounds, the runs on Metal2 to Metal5 and on Metal2 to TopMetal1
(two threads each) both stopped in their third round, after about 15 minutes, with::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (580, 98) usage=65535 limit=3400
    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (478, 6) usage=65534 limit=3100

so the rip-up rounds piled the demand onto single edges until the router's count overflowed.

TopMetal1 took 11,365 of its 145,541 tracks and TopMetal2 26,550 of 68,311, since their pitches of 2.28
and 4 um give few tracks and their vias block the layers below. The overflow within the goal stays six
to eight times that at 1,000 um, so the outline stays at 1,000 um and the die area goal stands in
signoff/pending. TopMetal2 is kept free of signals in any case, because the technology LEF lacks the
kit's wide-wire spacing (Floorplan, Signal layers).

Build of c581294 at 1,000 um
----------------------------

With the map gate's drive beside the gate, the build was run again from the first tree on the same
placement (eight threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Routing
   * - first tree and tree stage
     - 87,525
     - +0.03
     - +0.05
     - 
   * - global routing and repair
     - 88,923
     - +0.09
     - -0.03
     - no overflow after 10 congestion rounds (1 min 35 s), 10.10 m
   * - detailed routing, extracted
     - 
     - -1.988
     - -0.104
     - 0 violations (42 min 54 s), 8.37 m; 1,023 misses (796 setup, 88 hold, 108 capacitance, 31 slew)

The map branch's registers now arrive at 4.33 ns mean in the tree stage, against 5.04 ns before, so the
partitions take 8 delay buffers each instead of 15 and the ungated branch 16 instead of 23. The worst
path after routing still runs from a record's state register to ``redir_page``, but its clocks now differ
by 0.37 ns (4.10 ns launch, 3.73 ns capture). Its data take 10.1 ns through drivers that the global
routing estimate had judged strong enough, among them two ``sg13g2_buf_1`` placement buffers on 0.20 and
0.21 pF (1.03 and 1.06 ns) and a ``sg13g2_nand4_1`` on 0.16 pF (2.26 ns, 2.9 ns slew)::

     1    0.201    1.268    1.033    7.602 ^ place31243/X (sg13g2_buf_1)
     1    0.214    1.348    1.055    9.306 ^ place30866/X (sg13g2_buf_1)
     1    0.158    2.913    2.262   12.402 v _061760_/Y (sg13g2_nand4_1)
                                    -1.988   slack (VIOLATED)

The ECO stage's rounds repair such drivers on the extracted parasitics. runs/bbm_top_c581294_route.png
shows the routed database.

Its first ECO round (45 minutes) buffered 510 weak drivers on paths within 1 ns of their required time,
added 98 hold buffers and rerouted to no violation. After extraction it left 468 misses (267 setup, 150
slew, 50 capacitance, 1 hold), against 1,023, with 250 negative setup endpoints and the worst at
-2.295 ns. Two faults stand out in the round's database::

    hold43862/X (sg13g2_dlygate4sd3_1) drives 0.84 pF of wire to wire42829/A, 560 um away (slew 3.2 ns over)
     3    1.085    3.321    1.718   11.074 ^ place30496/X (sg13g2_buf_2)
     1    0.010    0.639    2.533   13.607 v _065094_/Y (sg13g2_nor2_1)
                                    -2.295   slack (VIOLATED)

A hold delay cell was placed beside its driver and drives the whole wire to its load, and a placement
buffer of the records' logic drives 1.09 pF. The second round (36 minutes) left 29 misses (6 setup, 13
slew, 10 capacitance, no hold), the worst setup -1.512 ns at ``u_map_lookup.u_map0.u_macro/A_ADDR[1]``
and the worst slew 1.652 ns over its limit at ``ecofarbuf44637/A``. The third round was stopped with the
machine and run again from the same inputs with the stage's own command (``make -j2
build/bbm_top/final.odb THREADS=8``), which took the first two rounds from their earlier run by their
stamps.

The third round (20 minutes) buffered 14 drivers or far loads of the extracted misses and 40 weak drivers,
trimmed three regional gates and left 3 misses, none of them negative in setup (``u_dma_intake.block_match[33]``
at +0.226 ns under the +0.25 ns bar, a slew 0.163 ns over at ``ecofarbuf44794/A`` and a capacitance
4 fF over at ``place38675/X``). The fourth (11 minutes) left none, and became ``eco.odb``:

.. list-table::
   :header-rows: 1

   * - Round
     - Misses after extraction
     - Cells added, resized or moved
   * - routing stage
     - 1,023 (796 setup, 88 hold, 108 capacitance, 31 slew)
     - 
   * - 1
     - 468 (267 setup, 150 slew, 50 capacitance, 1 hold)
     - 
   * - 2
     - 29 (6 setup, 13 slew, 10 capacitance)
     - 
   * - 3
     - 3 (1 setup, 1 slew, 1 capacitance)
     - 229
   * - 4
     - 0
     - 58

The final stage reads setup +0.39 ns and hold +0.04 ns on its own extraction::

    u_commit_order.commit_first[6]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   13.56110   13.16851    0.39259 (MET)
    u_journal.u_journal.u_macro/A_DIN[20] (RM_IHPSG13_1P_256x32_c2_bm_bist)    2.26630    2.30356    0.03726 (MET)

runs/bbm_top_c581294_final.png shows the final database.

The rounds' incremental global routing ends with congestion (GRT-0115) and takes some of the nets that a
round routes again round the keep-out or down the channels to the south strip. ``scripts/net_detours.py``
counted 8 nets with over twice their half perimeter plus 300 um of wire after the routing stage, 103 after
the first round, 69 after the second and 64 in the final database (136,643 um over their half
perimeters, 25 of them through the south strip). The worst path of the second round ran through one of them,
``net29904``, whose one load stood 1,012 um from its ``sg13g2_buf_8`` driver and which had 4,984 um of wire
and 1.0 pF (2.2 ns of wire delay). A trial step that puts ``sg13g2_buf_8`` repeaters every 400 um on the
straight line of such a net was written and read on the second round's database, where it gave 22 nets 45
repeaters and took the estimated slack of that path from -1.512 to +1.017 ns; since the third and fourth
rounds closed without it, it was not taken into the flow, and the detours stay in the layout.

