Area recovery
=============

Release 1.1 is to be a derivative of release 1.0 (513849e) with the same RTL and a smaller outline: a top
of at most 6,650,000 um2 and at most 92,000 placed cells on both levels without antenna diodes, with
every target of the requirements held as in release 1.0. This record holds the trials that decided the
partition's cells and outline and the top's outline. They ran in build folders of their own, four threads
a session (eight for the top's routing stage at 660 um), on the flow of this change's commits. The top's
trials read the partition's views from its tree stage (delay-mapped, 990 um), so their timing figures are
estimates. The release builds of 1.1 that followed, at a north region of 660 um and then of 680 um, are
recorded at the end (Release build, Release build at 680 um).

Cells by what made them
-----------------------

scripts/cell_census.py reads every stage database of a build folder and puts each placed cell of the
final database in one category: a tie cell or an antenna diode by its master, a register or a cell of the
synthesized netlist as synthesis, a clock buffer by its name or its net, a hold cell or a weak-driver
buffer by its name, and every other cell by the first stage whose database holds it. Macros and the
partitions at the top are left out, as in sign-off's placement figure. On the release build of 513849e
it gives sign-off's counts, 105,121 placed cells and 103,549 without diodes.

.. list-table:: Release 1.0 (build of 513849e), ``scripts/cell_census.py``
   :header-rows: 1

   * - Category
     - Partition
     - Top
     - Both levels
   * - synthesis
     - 14,401
     - 19,780
     - 77,384
   * - tie
     - 1,923
     - 242
     - 7,934
   * - placement repair
     - 2,143
     - 4,100
     - 12,672
   * - tree stage repair
     - 0
     - 2
     - 2
   * - routing repair
     - 1
     - 18
     - 22
   * - ECO rounds' repair
     - 56
     - 203
     - 427
   * - weak-driver buffering
     - 0
     - 130
     - 130
   * - clock tree and trunk
     - 653
     - 809
     - 3,421
   * - hold
     - 218
     - 685
     - 1,557
   * - antenna
     - 199
     - 776
     - 1,572
   * - placed cells
     - 19,591
     - 26,757
     - 105,121

Tie cells
---------

The partition's flops without a reset take a tie cell on their reset pin, since every scan flop has one.
``repair_tie_fanout -max_fanout 8`` placed one tie cell on every pin (``Inserted 1423 tie sg13g2_tiehi
instances`` for 1,423 pins). The tie outputs have no limits of their own in Liberty, so the library's
defaults bind them: a fanout of 8 and 0.3 pF. A constant net is timed by no path. The placement stage now
shares the ties once the pins are placed: pins are taken west to east in bands 50 um high, and a tie
serves up to eight of them within 100 um. Eight reset pins of 4.8 fF and a spine with a branch to each
come to 0.13 pF at most, and the net's metal stays under the kit's gate-only antenna ratio of 200 without
the tie's own diffusion.

::

   place: 1423 sg13g2_tiehi cells shared as 191, for 1423 pins
   place: 500 sg13g2_tielo cells shared as 63, for 500 pins

The partition loses 1,669 cells and 12,100 um2 of cell area.

Repair buffers
--------------

The placement repair is the largest category after synthesis. Timing-driven global placement keeps the
resizer's changes (``Found 378 fanout violations``, ``Inserted 2033 buffers in 389 nets`` in the
partition), and Liberty's fanout limit of 8 is what they repair. Over the partition's 379 nets of more
than eight loads of the synthesized netlist, with the scan enable that the scan insertion adds, at least
1,509 buffers are needed; the flow places 1,823. The scan enable (2,616 pins, 401 buffers) and the two
resets (755 and 471 pins, 198 buffers) take a third of them. The top's reset reaches 3,161 pins. These
buffers are what the kit's fanout limit needs and stay. Two settings were tried on the partition's
placement at 990 um (tree stage cell counts):

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells after the tree
     - Setup, hold (ns)
     - Kept
   * - flow as above
     - 17,482
     - +1.73, +0.04
     - 
   * - ``-keep_resize_below_overflow 0``, repair after placement only
     - 17,726
     - 
     - no, 244 more
   * - no output port buffers (``buffer_ports -inputs``)
     - 17,325
     - +1.73, +0.04
     - not taken, see below

The partition's 156 output buffers (``sg13g2_buf_1``) drive the top's nets from the partition's pins.
At the top, 128 of the 761 partition output nets of release 1.0 go to a buffer and the rest straight to
logic (``sg13g2_mux2_1``, ``sg13g2_nand2_1`` and flops), so without the port buffer a flop inside the
partition would drive the top's wire; the top was not built that way, and the buffers stay. The input
buffers keep the partition's input registers out of hold repair, since an input's minimum delay is 0.

What each step repaired in release 1.0, from its logs (the partition's, then the top's):

.. list-table::
   :header-rows: 1

   * - Step
     - Partition
     - Top
     - Cause
   * - placement (timing-driven global placement keeps the resizer's changes)
     - 378 fanout and 52 slew violations, 2,033 buffers, 1,718 after the rebuffering pass
     - 491 fanout, 360 slew, 56 capacitance, 247 long wires; 3,712 buffers, 143 cells resized
     - Liberty's fanout limit of 8 on the synthesized nets; at the top also nets across 2 to 3 mm
   * - port buffers
     - 162 input and 156 output (``sg13g2_buf_1``)
     - 407
     - every switching port, by the flow
   * - tree stage
     - 200 hold buffers for 237 endpoints
     - 518 hold buffers for 234 endpoints, 2 slew buffers
     - hold at the fast corner with a 0.05 ns margin after the tree
   * - routing
     - 1 slew buffer, no hold
     - 18 slew and capacitance buffers, 99 hold buffers for 101 endpoints
     - the routed estimate
   * - ECO rounds
     - 21 at drivers and 7 at far loads (extracted slew and capacitance), 25 fanout, 18 hold
     - 127 at drivers and 6 at far loads, 63 fanout, 68 hold, 130 weak drivers, 30 SRAM clock, 2 trunk trim
     - the extracted wires, which the estimates before them miss
   * - antenna repair
     - 149 diodes after routing, 50 in the rounds
     - 638 after routing, 138 in the rounds
     - the kit's antenna ratios on long wires

The clock tree builder clustered leaves within 60 um. At the partition's density eight flops take about
60 um across, so clusters held 6.4 sinks on average (``Total number of sinks after clustering: 289`` of
1,841). At 100 um they fill, and with wire buffers every 200 um in the partition and every 400 um at the
top the trees are three levels shallower:

.. list-table::
   :header-rows: 1

   * - Partition tree, 1,020 um outline
     - CLK_CORE buffers
     - CLK_FL buffers
     - Cells after the tree
     - Cell area (um2)
   * - 60 um clusters, buffers every 100 um
     - 415
     - 187
     - 17,651
     - 318,287
   * - 100 um, every 100 um
     - 371
     - 132
     - 17,545
     - 313,595
   * - 100 um, every 200 um
     - 349
     - 126
     - 17,531
     - 312,380

At the top, on the outline of 533 um below, buffers every 400 um instead of 200 um brought the map
branch from 4.223 to 3.900 ns, the partitions' delay from eight buffers each to five and the tree stage
from 25,923 to 25,710 cells, with setup +0.22 ns against +0.08 ns.

Area-oriented mapping
---------------------

Synthesis maps for delay (``map -B 0.9`` with sizing), and an area-oriented mapping (``map -a``) was tried
on the partition: 13,644 cells after synthesis against 14,419, and 16,752 after the tree at 980 um against
17,479 at 990 um, with setup at +1.00 ns there against +1.73 ns. The worst paths are internal, from
``page_sop_q`` into the staging writer and its CRC. The two partitions were then taken through routing and
the ECO rounds with four threads each:

.. list-table::
   :header-rows: 1

   * - Partition
     - Setup after global routing and repair (ns)
     - Misses after routing, then after each ECO round
   * - area-mapped, 980 um
     - +0.04
     - 45, 28, 15 (all setup, worst -0.858 ns at ``u_stage_write.word_addr[8]``), third round not ended
   * - delay-mapped, 990 um
     - +0.62
     - 66, 12, 0

After the first round the area-mapped partition missed setup at 21 endpoints, worst -1.742 ns, on paths
through ``page_sop_q`` (``sg13g2_sdfrbpq_1`` at 0.211 pF and 1.32 ns of slew) and ``sg13g2_buf_1`` repair
buffers at 0.3 pF. The partition keeps the delay-oriented mapping, since the closure margins stay until a
sign-off run shows them unneeded (review finding FR-2), and the 730 cells a partition stay with it.

Partition outline
-----------------

The floorplan chapter's rule takes the partition's height from its cell area after the tree at 52%
utilization of the core less the macros, at the fixed width of 1,000 um. With the shared ties and the new
tree the partition's tree stage holds 311,705 um2 of cells at 990 um, 51.7% of 602,336 um2; at 980 um the
same cells would fill 52.7%. The partition is 1,000 x 990 um, with the same macros, pins and pin order.
Its routing and ECO stages closed (66, 12 and 0 misses), and it places 17,634 cells without its 186
diodes (19,392 in release 1.0). Sign-off takes the shared ties (``signoff run signoff/bbm_channel.toml
--only electrical,antenna,lvs,equiv`` on that build)::

   PASS  antenna      1 of 1 items passed, 26 s
   PASS  equiv        6 of 6 items passed, 32 s
   PASS  electrical   19 of 19 items passed, 93 s
   PASS  lvs          11 of 11 items passed, 224 s

Top outline
-----------

At a partition height of 990 um, 6.65 mm2 and 4,200 um leave a top of 1,583 um: the south strip of 60 um,
the partitions and a north region of 533 um. The keep-out stays the 869.76 x 340 um site given to the
chip, 150 um east of the die centre, with its 20 um halo and the 40 um trunk corridor above it, so the
band between the halo and the partitions is 113 um. The map SRAMs (336.46 um tall) stand against the north
edge and leave 187 um below them.

Why 480 um overflowed
~~~~~~~~~~~~~~~~~~~~~

The 480 um trial of the first layout pass (runs/layout_pass.rst) had a 60 um band and overflowed in it,
with ``chan_cfg_rdata``, ``page_data`` and ``cfg_rdata`` among its nets. Everything that runs between the
map region and the partitions east of it crosses the keep-out's width, in the band, in the corridor above
the keep-out, or over the partitions on TopMetal2. Partition 1's top-facing pins (x = 1,800 to 2,070 um)
lie under the keep-out's west end too, so its own traffic enters the same band.

Demand and capacity
~~~~~~~~~~~~~~~~~~~

On the placed and tree databases, the nets whose pins lie on both sides of x = 2,250 um (the keep-out's
middle) were counted and traced back through buffers to their source. On the band's horizontal layers,
Metal3 and Metal5 give about 3.7 tracks a micron after the routing stage's adjustments, so a band of 113
um holds about 420 tracks and the corridor above the keep-out about 150. The routing stage routes signals
on Metal2 to Metal5 only, so nothing crosses over the partitions.

.. list-table:: Nets across x = 2,250 um
   :header-rows: 1

   * - Database
     - Nets
     - Top logic (unnamed nets)
     - Largest named groups
   * - build of bbbaff1, final, 680 um
     - 774
     - 
     - 
   * - 533 um, placement as the flow stands
     - 984
     - 532
     - ``chan_cfg_rdata`` 48, ``record_block`` 43, ``chan_cfg_wdata`` 32, ``fail_lpn`` 22
   * - 533 um, placement density 0.75
     - 842
     - 383
     - ``record_block`` 55, ``chan_cfg_rdata`` 48
   * - 533 um, map SRAMs east of the keep-out
     - 679
     - 330
     - ``chan_cfg_wdata`` 32, ``cfg_wdata`` 30

At 533 um the top's cells (398,000 um2 at placement) no longer fit west of the keep-out at the
placement's density of 0.6, since the map SRAMs take 336 of the 523 um there. The placer spreads them
over both sides, and half the nets across the keep-out are the top's own logic split by it:
``u_commit_order`` has 35,000 um2 of named cells east of the keep-out and 25,000 um2 west of it.

Trials
~~~~~~

Each trial ran floorplan, placement and the tree stage of the flow, then flow/route_trial.tcl: global
routing with the routing stage's layers and adjustments, and a routing heatmap drawn by
scripts/heatmap_picture.py (usage of the most used layer in each routing cell: yellow from 50%, orange
from 70% and 85%, red from 100%, dark red over it).

.. list-table::
   :header-rows: 1

   * - Trial
     - Top (um)
     - Die (mm2)
     - Congestion iterations
     - Overflow
     - Setup after global routing (ns)
     - Map
   * - 1: north region 533 um
     - 4,200 x 1,583
     - 6.649
     - 1 (30 did not converge in 40 min)
     - 58,207
     - -0.133
     - area_trial_533.png
   * - 2: 533 um, placement density 0.75, to hold the top's logic west of the keep-out
     - 4,200 x 1,583
     - 6.649
     - 5
     - 59,849
     - 
     - area_trial_533_dense.png
   * - 3: 533 um, map SRAMs and journal east of the keep-out
     - 4,200 x 1,583
     - 6.649
     - 5
     - 11,288
     - -1.444
     - area_trial_533_east.png
   * - north region 600 um
     - 4,200 x 1,650
     - 6.930
     - 30
     - 25
     - -13.310
     - area_trial_600.png
   * - north region 620 um
     - 4,200 x 1,670
     - 7.014
     - 30, then the router's non-default-rule pass
     - not ended
     - 
     - 
   * - north region 640 um
     - 4,200 x 1,690
     - 7.098
     - 30
     - 0
     - -19.034
     - area_trial_640.png
   * - north region 660 um
     - 4,200 x 1,710
     - 7.182
     - 12
     - 0
     - -4.306, +0.039 after repair
     - area_trial_660.png
   * - north region 680 um
     - 4,200 x 1,730
     - 7.266
     - 11
     - 0
     - -1.252, +0.048 after repair
     - area_trial_680.png

Trial 1 overflowed over the whole band under the keep-out and the map SRAMs::

   Metal3          438338        194263           44.32%            11 /  1 / 31985
   Metal5          594330        198611           33.42%            12 /  2 / 19940
   Total          2088742        535787           25.65%            30 / 21 / 58207

After 30 congestion iterations the router began to drop the clock nets' non-default rules one by one
(``Disabled NDR (to reduce congestion) for net: clknet_2_2_0_gclk_map_regs``) and started its iterations
again; the run was stopped after 40 minutes. Trial 2 let the placer pack the top's logic more densely
west of the keep-out. It cut the nets across the keep-out to 842, but the denser region under the map
SRAMs overflowed instead (Metal3 29,590, Metal2 15,172). Trial 3 moved the map SRAMs and the journal east
of the keep-out, so the top's logic kept the room west of it: 679 nets across, but the SRAMs' own buses
now cross, the map branch's tree spans the die (4.50 ns, eleven delay buffers in front of each
partition), and setup after global routing was -1.444 ns with 11,288 overflows after five iterations.
Each of the three stops at the same cause: at 533 um the band and the corridor hold about 566 tracks on
the routing stage's layers and 680 to 980 nets cross them, so the outline of 6.65 mm2 cannot be routed
with the traffic that the top's logic makes across the keep-out.

At 600 um (band 180 um) global routing ended with 25 overflows after 30 iterations, but only by taking
nets down the channels between the partitions and along the south strip (the orange columns of
area_trial_600.png), which lengthened the wire from 4.50 to 5.28 m and left setup at -13.3 ns before
repair.

At 620 um the 30 iterations did not remove the overflow and the router began its pass over the
non-default rules; the run was stopped. At 640 um global routing ended without overflow only after all 30
iterations, with the wire at 5.17 m and the same detours through the partitions' channels; setup read
-19.0 ns on a ``sg13g2_nor4_1`` driving a detoured net (12.97 ns), and the routing stage's repair on it had
not ended after 50 minutes. At 660 um it ended without overflow after 12 iterations, with 4.01 m of wire
and the traffic in the band (area_trial_660.png), and the routing stage's repair brought setup to +0.039
ns and hold to +0.052 ns with 25,282 cells; the five regional gates' clock inputs lay within 57 ps. At
680 um it needed 11 iterations and 3.78 m, and the repair left +0.048 ns. These trials ran with the partition of 990 um.

These trials let the top's signals onto TopMetal1 and TopMetal2, while the routing stage routes them on
Metal2 to Metal5 only (review finding FR-3), so they read more capacity than the flow has: about 566
tracks in the band and the corridor at 533 um, against the 679 to 984 nets across. The misses above
stand a fortiori. The 660 um tree database was then taken through the routing stage itself
(flow/route.tcl, Metal2 to Metal5)::

   [INFO GRT-0102] Start extra iteration 20/30
   Total          2350780        486744           20.71%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 4162478 um
   worst slack max -0.20
   worst slack min 0.02

Global routing ended without overflow after 20 iterations with 4.16 m of wire, and the stage's repair left
setup at -0.20 ns and hold at +0.02 ns, for the ECO rounds to close (the build of bbbaff1 read +0.06 ns
there, release 1.0 -2.86 ns).

Its ECO rounds then ran on the extracted wires: 966 misses after detailed routing (647 setup, worst
-3.093 ns at ``u_commit_order.next_request[96]``, where the build of bbbaff1 had 330, worst -1.939 ns),
then 61, 12, 2, 1 and 0 after five rounds (the fifth chosen). The smaller north region lengthens the
routes across the keep-out, and the rounds take them. After the fifth round the top places 25,856 cells
without its 790 diodes, so both levels come to about 96,400 (an estimate on the partition's tree-stage
views).

The outline is therefore 4,200 x 1,710 um with a north region of 660 um, 7.182 mm2, the smallest north
region of the trials that routes without overflow. It still takes 13 nets down the channels between the
partitions (Detours, below), where the 600 and 640 um trials filled whole columns of the channels. The goal of 6.65 mm2 is missed by
0.53 mm2, and the miss stands in signoff/pending.

Detours
~~~~~~~

In release 1.0, an ECO round rerouted net ``_06159_`` from 715 um to 2,323 um round the keep-out
(runs/release.rst) while its global routing read no overflow. scripts/net_detours.py (``openroad -python
scripts/net_detours.py DB``) counts such nets in a routed database: the signal nets whose guides reach the
south strip (within 100 um of the die's south edge) from pins more than 500 um above it, which at the top
means a route down a channel between the partitions, and the nets whose wire is longer than twice their
half perimeter plus 300 um.

.. list-table::
   :header-rows: 1

   * - Database
     - North region
     - To the south strip
     - Wire over twice the half perimeter plus 300 um
   * - release 1.0 (513849e), routing stage
     - 680 um
     - 0
     - 28 nets
   * - release 1.0 (513849e), final
     - 680 um
     - 0
     - 23 nets
   * - build of bbbaff1, routing stage
     - 680 um
     - 0
     - 44 nets
   * - build of bbbaff1, final
     - 680 um
     - 0
     - 34 nets
   * - 660 um trial, routing stage
     - 660 um
     - 13
     - 71 nets, 132,077 um over their half perimeters
   * - 660 um trial, after its first ECO round
     - 660 um
     - 31
     - 81 nets
   * - 660 um trial, after its fifth ECO round
     - 660 um
     - 21
     - 66 nets, 132,407 um
   * - release 1.1's build of 16004c1, routing stage
     - 680 um
     - 0
     - 44 nets, 74,405 um over their half perimeters
   * - release 1.1's build of 16004c1, final
     - 680 um
     - 0
     - 25 nets, 38,427 um

So the 660 um outline routes without overflow, but not without detours: its routing stage already takes
13 nets down the channels, such as ``net10343`` (three pins in the band west of the keep-out, 1,073 um of
half perimeter, 4,022 um of wire). The first ECO round, which changed the most cells, takes 18 more there.
``_15540_`` has six pins 50 to 80 um above partition 1, at x = 1,501 to 2,019 um. In that round only its
driver changed (``ecodrive``, a ``sg13g2_buf_8`` beside ``_18412_``), and its half perimeter stayed at
549 um. Its wire went from 586 to 4,146 um: the new guides run down the channel west of partition 1, along
the south strip and up the channel east of it.

The router's side was tried on the routing stage's database with global routing alone, in replays outside
the flow that start an incremental global route, change cells in the band and end it:

- With nothing changed, the incremental route starts with 1,848,972 routing resources on Metal2 to Metal5.
  The routing stage had 2,350,780, and its own demand of 486,744 left 1,864,036. So the incremental route
  reads the routed wires as blockages, and they hold somewhat more tracks than their global routes did.
- With one cell in four of those in the band (x = 1,200 to 2,600 um, y = 1,050 to 1,290 um) moved by
  one site, the router rerouted 600 nets and changed the guides of 62. No new net went down a channel, with
  the routing stage's layers and adjustments set before the start or without them, and with the moved
  cells' wires destroyed before or after the start.

The replays do not reproduce the first round's new detours, so the router's part in them is not settled.
The cause as read is the band's capacity: the routing stage at 660 um needed 20 congestion iterations and
13 detours to fit the traffic into it, and the ECO round adds drivers and nets there with the other wires
in place. The later rounds repair the slow paths that result, and the trial's rounds converged (61, 12, 2,
1, 0). This is not fixed in release 1.1. Two fixes are left open: a region adjustment over the band in the
routing stage, which would leave free tracks for the ECO rounds, and a check after the ECO's global route
that routes again any rerouted net whose guides go round a partition.

Release build
-------------

The release build is one ``make -j2 signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` in a clean
clone, with the build folder empty at the start (19:00, commit d03a0d4). The top's first ECO round stopped
three times, and each stop was mended in the top's own ECO file (flow/bbm_top/eco.tcl), which only the
top's ECO stage reads. ``make`` was then started again in the same clone and folder from the new commit, and
it remade the top from its ECO stage, since no other stage's inputs had changed:

.. list-table::
   :header-rows: 1

   * - Start
     - Commit
     - Where it stopped
     - Cause, as read
     - Change
   * - 19:00
     - d03a0d4
     - top, first ECO round, the setup repair's first move: ``[ERROR GRT-0703] No segment was found in the
       routing that connects to the pin position``
     - taken at first for the weak-driver buffer at a partition output (``u_chan0/fail_valid``), the first
       that any build put at a partition pin
     - 599baad: partition outputs left out of the weak-driver buffering
   * - 21:37
     - 599baad
     - the same line at the same move, without that buffer
     - the setup repair's first move is buffer removal, and GRT-0703 comes from the global router's merge of
       the routes of the two nets that a removal joins
     - fd250e4: the top's ECO setup repair removes no buffer (``-skip_buffer_removal``); the partition pin is
       buffered again
   * - 21:54
     - fd250e4
     - after the first round's detailed routing (0 violations after 7 iterations), at the detailed routing
       that follows the antenna repair: ``[ERROR DRT-0352] Input route guides are congested``
     - the round's global route ended with congestion, which it allows (``GRT-0115``, the first ECO round of
       any build to do so); the antenna repair (54 violations, 92 diodes) routed its nets again without that
       allowance, so their guides were marked congested
     - 2d19c22: the top's ECO antenna repair passes ``-allow_congestion``, as the routing stage's does
   * - 22:30
     - 2d19c22
     - top, ECO stage: rounds of 1,907, 36, 11, 2 and 2 misses, two left (setup -0.086 ns, hold -0.001 ns)
     - 
     - 

The fourth start's ECO rounds ran. After routing the top had 1,138 misses (838 setup, worst -5.229 ns at
``u_commit_order.next_accept[134]``), where the 660 um trial on the partition's tree-stage views had 966
(worst -3.093 ns). The first round changed 1,453 cells, and its global route ended with congestion
(``GRT-0115``), which no ECO round of an earlier build had done. Its extraction read 1,907 misses (1,725
setup, worst -12.927 ns at ``u_commit_order.last_page[72]``, median -3.34 ns). scripts/net_detours.py counts
30 nets down the partitions' channels after the routing stage and 69 after the round, with 98 nets of wire
over twice their half perimeter plus 300 um and 397,040 um over their half perimeters (the routing stage: 72
and 147,958 um). Among them ``_14285_`` has a half perimeter of 687 um and 9,070 um of wire. The first
round's repair buffers filled the band below the keep-out further, and the nets routed again there went
round the partitions. The second round brought the misses to 36 (17 setup), the third to 11 (3 setup) and the fourth to 2,
and the fifth left 2 again, so the ECO stage ended as it is written to, after a round without a new fewest,
and failed with its list (round 4 kept)::

   eco: eco4 chosen, 2 misses (1 hold, 1 setup)
   setup u_commit_order.older_seen_last[0]$_DFF_PN0_/D -0.086
   hold u_map_lookup.u_map1.u_macro/A_DIN[3] -0.001

The fifth round read -0.016 ns and -0.004 ns at the same two endpoints. So the top of the release build has
no final database and no sign-off run. Its fourth round places 27,460 cells without its 973 diodes (counted
on that database as the census counts, which gives 25,856 on the 660 um trial's fifth round), so both
levels would come to 4 x 17,634 + 27,460 = 97,996 without diodes, against 103,549 in release 1.0 and the
goal of 92,000.

The 660 um north region holds the top's traffic at the routing stage only barely (22 congestion
iterations, 30 detours). To see what 20 um more would give on the same partition, the release build's
synthesized top was taken through floorplan, placement, the tree and the routing stage (flow/route.tcl,
six threads, outside make) at a north region of 680 um (4,200 x 1,730 um, 7.266 mm2):

.. list-table::
   :header-rows: 1

   * - North region, same partition views
     - Tree stage setup (ns)
     - Congestion iterations
     - Nets down the channels
     - Wire over twice the half perimeter plus 300 um
     - Misses after routing, extracted
   * - 660 um (release build)
     - +0.16
     - 22
     - 30
     - 72 nets, 147,958 um
     - 1,138: 838 setup, worst -5.229 ns
   * - 680 um (trial)
     - +0.70
     - 12
     - 0
     - 31 nets, 49,798 um
     - 430: 147 setup, worst -1.951 ns

At 680 um the routing stage leaves a third of the misses and no detour, as release 1.0's 680 um region
did. The 660 um top is kept for release 1.1 only if its ECO rounds close and its sign-off run holds every
target; otherwise the north region goes to 680 um, 84,000 um2 more.

The partition's stages were made once, by the first start, and its sign-off run was made again by each
start beside the top's layout (the first start's clone had no locked limits beside it, so that run's
``lock`` check read n/a; the later runs passed it). Its figures:

- ECO rounds 66, 12 and 0 misses (the second chosen), as in the partition build of the trials.
- ``signoff run signoff/bbm_channel.toml --record``: ``SIGNOFF OPEN bbm_channel (not signed off): 28
  passed; open: mutants``. Mutants 23 of 30 over all modules (76.7%, bar 85%) and 18 of 20 in control logic
  (90%).
- Die 1,000 x 990 um (990,000 um2, release 1.0 1,020,000), 17,820 placed cells (19,591) of which 186 are
  antenna diodes, cell area 315,450 um2 (332,690), wire 1.135 m (1.162 m).
- Setup +0.338 ns (release 1.0 +0.301) and hold +0.001 ns (+0.040) in both modes, the hold at the fast
  corner; +0.149 and +0.076 ns at the slow and typical corners.
- Power 20.85 mW (23.03) and workload energy 14,026 nJ (15,498): internal 16.91 mW, switching 3.94, clock
  10.54 (12.75), sequential 9.71, combinational 0.38, macros 0.22, leakage 0.0049.
- IR drop 0.055% (0.654 mV; 0.075%), clock-pin slew at the typical corner 72.8 ps (42.3), DRC, LVS,
  antenna, electrical and equivalence pass.

The partition's cells by category (scripts/cell_census.py on the release build, release 1.0 in brackets):
synthesis 14,398 (14,398), tie 257 (1,923), placement repair 2,129 (2,143), tree stage 0 (0), routing 3 (1),
ECO rounds 67 (56), clock tree 526 (653), hold 254 (218), antenna 186 (199); 17,634 without diodes (19,392).

More rounds at 660 um
~~~~~~~~~~~~~~~~~~~~~

The ECO stage allows five rounds, and the fifth is where the 660 um stage ended. Two more rounds were run on
the fifth round's database outside make (flow/eco.tcl and flow/extract.tcl, four threads, the release
build's partition views). They left 2 and then 1 miss, at the same setup endpoint each time::

   eco6: setup u_commit_order.older_seen_last[0]$_DFF_PN0_/D -0.025, hold u_map_lookup.u_map1.u_macro/A_DIN[3] -0.001
   eco7: setup u_commit_order.older_seen_last[0]$_DFF_PN0_/D -0.024

Each round's setup repair read the endpoint at +0.115 to +0.118 ns on its own estimate, and the routed
round's extraction read it at -0.016 to -0.086 ns again. So more rounds do not close the 660 um top, and
the north region went to 680 um (1cfaecc).

Release build at 680 um
~~~~~~~~~~~~~~~~~~~~~~~

1cfaecc sets ``NORTH_REGION`` to 680 and writes the top's feed points from its floorplan: only the VSS
strap nearest the north edge moves (1,670 to 1,706 um). A clone of 1cfaecc ran ``make -j2 signoff THREADS=8
SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` on a copy of the 660 um release build's folder, so the partition's
stages, views and the top's synthesis were taken from it by their stamps, and the top was made from its
floorplan. The floorplan report equals that of the 680 um trial, and the routing stage again left 430
misses (147 setup, worst -1.951 ns at ``gate_force[0]``) and took no net down a channel. The ECO rounds left
44 misses (13 capacitance, 3 hold, 28 slew, none of setup) and then none on the flow's list of then, and the final database has no net
down a channel (18 nets with wire over twice their half perimeter plus 300 um).

That build's top sign-off run failed one check outside the pending list, in both modes::

   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place10418/X 300.4 fF (at most 300)
         fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst place10418/X 300.4 fF (at most 300)

The flow's list of misses had been read from the timer's violator reports, which leave out a slack within
the timer's comparison tolerance: on the same database and parasitics, ``report_check_types -violators``
lists nothing, and ``-verbose`` gives place10418/X at 0.30044 pF against 0.30000. 633092b reads the worst
endpoint of each side and the worst slew and capacitance pin again from the full reports at five digits.
On the last top round of that build it lists ``capacitance place10418/X -0.00044`` where the old list was
empty; on the partition's last round it lists nothing. Since the list is an input of every ECO stage, the
change remakes both levels from their ECO stages. The partition's rounds gave the same databases, byte for
byte, and the same views.

The rest of that build's recorded runs and own measurements (``make signoff`` exit 2):

- ``SIGNOFF OPEN bbm_channel (not signed off): 28 passed; open: mutants``, as in the 660 um build, from the
  same partition: 23 of 30 mutants caught (76.7%), 18 of 20 in control logic (90%).
- ``SIGNOFF FAIL bbm_top (not signed off): 26 passed; failed: electrical; open: mutants, slack, levels``.
  DRC (4,141 s), LVS, IR drop, clocks, routing, antenna, equivalence, crossings, gate-level simulation and
  coverage pass. The slack check is open on the PHY inputs' hold alone, the tool row of release 1.0:
  -1.507 ns slow, -1.007 typical and -0.714 fast, 24 endpoints. Mutants: 23 of 30 (76.7%), 16 of 20 in
  control logic (80%), with two proved equivalent.
- Top setup +0.102 ns at the slow corner. Power 113.15 mW and workload energy 76,127 nJ (release 1.0:
  124.41 mW and 83,704 nJ), of which the four partitions count 83.4 mW at their own run's 20.85 mW. IR drop
  0.256% (3.08 mV), clock-pin slew at the typical corner 56.0 ps, wire 3.279 m, cell area 440,204 um2.
- Own measurements: 7 passed, 2 open (``die_area`` at 7,266,000 um2, ``placed_cells`` at 96,026), 1
  failed: ``tm2_spacing``, ``TopMetal2 4.660 um from a wide part over 956.2 um at (2253.12, 1698.67)``.
  The flat timing passed in both modes at both corners: setup +0.102 ns, hold +0.052 ns slow and
  +0.021 ns fast (release 1.0 missed it by 0.038 ns at the fast corner; the build of bbbaff1 read
  +0.002 ns). ``make clock-tree``: CLK_CORE insertion 4.280 ns and skew 0.710 ns over both levels at the
  slow corner (limits 5.1 and 0.8 ns; bbbaff1 4.908 and 0.737 ns), CLK_FL insertion 2.843 ns and skew
  0.474 ns (4.5 and 0.6 ns), trunk spread 61 ps slow and 30 ps fast (150 ps), the gated share 87.6%, and
  every gate enable positive (least setup 6.095 ns, least hold 0.826 ns).

The TopMetal2 miss is the grid generator's: its channel repair put a VSS strap in the corridor above the
keep-out, 1,701 to 1,711 um, 4.66 um above the VDD strap at 1,686.34 to 1,696.34 um, since it spaces straps
by the technology LEF's 2 um (Floorplan, Power grid). At 660 um the same repair strap lay 11.34 um from it.
The straps' offset decides where the repair straps fall. On the release floorplan, 60 um put two straps in
the south strip 2 um apart, 50 um left the south strip's VSS strap 0.38 um over the TopMetal1 straps, too
little for a via (79 ``PDN-0110`` warnings), and 44 um leaves at least 7.34 um between TopMetal2 shapes with
every crossing via'd. These offsets were tried with the floorplan stage of 7e967cd's flow, run outside make
on the release build's synthesized top in folders of their own. 7e967cd takes 44 um, writes the feed points
again (each strap 4 um higher, and the repair strap above the keep-out from 1,706 to 1,678 um), and makes the
floorplan stage measure every pair of TopMetal2 shapes and fail below 5 um. With 40 um it fails::

   FAIL: TopMetal2 straps 4.66 um apart, under TM2.bR's 5 um: 4.66 VDD {9.6 1686.34 4190.4 1696.34} VSS {1775.0 1701.0 2731.24 1711.0}

runs/bbm_top_final_1cfaecc.png is that build's routed top (scripts/layout_picture.py on its final DEF).

The top's cells by category on the build of 1cfaecc (scripts/cell_census.py, final databases): synthesis
19,792, tie 34, placement repair 4,117, tree stage 1, routing 25, ECO rounds 197, weak-driver buffering 110,
clock tree and trunk 677, hold 537 and antenna 826; 25,490 without diodes. Both levels: 96,026 without
diodes (release 1.0: 103,549).

Release 1.0 beside the build of 1cfaecc, written by ``scripts/release_compare.py --before <release 1.0
build> --after <build of 1cfaecc>`` with the census of each (sign-off figures of each level, cells by
category, and the flat clock figures of ``make clock-tree`` at the slow corner):

.. include:: area_recovery_1cfaecc.inc

Build of 633092b
~~~~~~~~~~~~~~~~

A clone of 633092b ran ``make -j2 signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` on a copy of the
build folder of 1cfaecc. The new list of misses changed the stamps of both levels' ECO stages. The
partition's rounds read 66, 12 and 0 misses again, and its round 2 database, final netlist and views equal
those of 1cfaecc byte for byte, so the top was remade from its synthesis. Its floorplan, placement, tree and
routing stage gave 430 misses again, and its ECO rounds read::

   eco: round 1 (run), 44 misses (13 capacitance, 3 hold, 28 slew)
   eco: round 2 (run), 1 misses (1 capacitance)
   eco: round 3 (run), 2 misses (2 capacitance)
   eco: round 4 (run), 1 misses (1 capacitance)
   eco: 1 misses left after the rounds, listed in build/bbm_top/eco.misses

Rounds 2 and 4 left ``place10418/X`` at -0.00044 pF, and round 3 left ``fanout13282/X`` at -0.007 pF and
``place11232/X`` at -0.001 pF. The round buffers the drivers of the extracted misses before its repair, but it
read them from the same violator list that leaves a slack within 1 fF out, and ``repair_design`` judges a net
on its placement estimate, so ``place10418/X`` was never buffered ("0 drivers or far loads of extracted slew
or capacitance misses buffered"). 3692759 makes the round buffer what the five-digit reading finds as well,
and fails that reading when a section or a slack line is missing.

One round of 3692759's flow on that build's fourth round (outside make, eight threads) buffered
``place10418/X`` ("1 drivers or far loads ... buffered") and left one new miss: ``fanout13324/X`` at
-0.024 pF, a fanout buffer that the round's own repair had placed (``sg13g2_buf_1``, eight loads from
x = 1,453 to 2,539 um in the band below the keep-out, 0.324 pF routed). With a 5% margin the repair accepts a
new net whose estimate lies under 0.285 pF, and this one routed 14% or more above its estimate. 085079b gave
the top's ECO rounds a capacitance margin of 20% in the top's own ECO file. The same trial round with it
(four threads) repaired 77 nets that lay within the margin (``Found 77 capacitance violations``, ``Inserted
5 buffers in 80 nets``) and left the same miss again: ``fanout13326/X`` at -0.028 pF, a ``sg13g2_buf_1`` at
the same place (x = 2,168 um) driving the same seven loads from x = 1,453 to 2,539 um and one antenna diode
(0.328 pF routed). So the margin does not cure it, and 0bccf5d takes it back. The repair finds two fanout
violations in each round, and this net's eight pins count the diode that the round before placed, which
sign-off leaves out of a fanout. That the diode starts the split is not settled, and the top's ECO rounds are
not shown to close.

Antenna diodes and the fanout repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A session on the same fourth round (outside make, four threads) counted each signal net's pins. The timer's
fanout check, with the round's parasitics and constraints read, lists two drivers::

   ecobuf13293/X                             8     10     -2 (VIOLATED)
   ecodrive13303/X                           8     10     -2 (VIOLATED)

Both are buffers of earlier rounds that took over a routed wire: ``ecobuf13293`` drives 7 loads and 3
antenna diodes, ``ecodrive13303`` 6 loads and 4 diodes. The kit's Liberty gives ``sg13g2_antennanp`` pin A
the library's default fanout load of 1, so the timer and ``repair_design`` count a diode like any load, while
sign-off counts none (``signoff help timing``, electrical) and the flow's list of misses leaves them out too.
These are the two fanout violations of each round, and the split of one of them is the buffer that missed. Four
more nets (``redir_block[7]``, ``redir_block[9]``, ``redir_page[0]``, ``redir_valid``) have 8 loads and 1 or 2
diodes; among their loads are one or two partition pins, and the timer does not list these nets, so it gives
the partitions' pins no fanout load.

16004c1 marks a net do-not-touch for ``repair_design`` alone when its loads without diodes are within the
Liberty's ``default_max_fanout`` (read from the slow Liberty; the step fails without it, as it does on a copy
with that line taken out) but its pins with the diodes exceed it, and frees it before the setup repair. Its slew
and capacitance on the extracted wires are still buffered before and after the repair. The change is the
top's own (flow/bbm_top/eco.tcl); the partition's rounds never met it and are unchanged. The same trial round
with it (four threads, on the same fourth round) held six nets and read::

   eco: 6 nets over the fanout limit of 8 only by antenna diodes held
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0036] Found 15 capacitance violations.
   eco: 13 cells added, resized or moved for timing
   eco: 0 antenna violations left
   misses: 0 (0 setup, 0 hold, 0 slew, 0 capacitance, 0 fanout)

``repair_design`` found no fanout violation and inserted no buffer, and the round's extraction left no miss.

Release build of 16004c1
~~~~~~~~~~~~~~~~~~~~~~~~

A clone of 16004c1 with a clean tree ran ``make -j2 signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``
(06:55 to 09:00 UTC) on a copy of the build folder of a build of 085079b that had been stopped after the
top's routing stage. The stamps are content digests of each stage's inputs and the thread count, and the
flow reproduces a stage byte for byte at a fixed thread count (the partition's round 2 database, netlist and
views equalled those of 1cfaecc in the builds of 633092b and 085079b), so make took the partition through
its views and the top through its routing stage by their stamps. It ran the top's extraction of the routed
stage again, its ECO rounds, final stage and GDS, the hand-off views and the recorded sign-off run of each
level. The floorplan is that of 5323307 (TopMetal2 offset 44 um, 5 um of clearance from the keep-out).
The views' MANIFEST named a working tree with one changed file, the partition's rows of runs/signoff.csv
that its recorded run had written while the views were copied, so ``make views`` was run again in the clone
with that file set aside; it remade nothing and wrote a MANIFEST of commit 16004c1 with a clean tree.

The top's rounds read::

   eco: route, 655 misses (117 capacitance, 63 hold, 377 setup, 98 slew)
   eco: round 1 (run), 11 misses (9 capacitance, 2 hold)
   eco: round 2 (run), 0 misses
   eco: eco2 chosen, 0 misses

Round 1 held 27 nets from ``repair_design`` (up to 8 loads and 16 diodes), and its repair found no fanout
violation. Two of its nine capacitance misses were on held nets (``_22825_/Y``, ``place8983/X``, neither a
miss on the routed stage); round 2 buffered them at their drivers. The partition's rounds read 66, 12
and 0 as in the builds before. The final database has 25 nets with wire over twice their half perimeter
plus 300 um (``scripts/net_detours.py``; the longest, ``net10573``, 3,379 um over a half perimeter of
1,019 um) and none guided to the south strip from over 500 um above it.

Sign-off::

   SIGNOFF OPEN bbm_channel (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN bbm_top (not signed off): 27 passed; open: mutants, slack, levels; not applicable: frozen, rebuilt, faults, record

- ``bbm_channel``: setup +0.338 ns, hold +0.001 ns (fast corner), 20.85 mW, 14,026 nJ, IR drop 0.054%,
  mutants 23 of 30 (76.7%) and 18 of 20 in control logic; every other check passes.
- ``bbm_top``: electrical passes (19 of 19), as do DRC (3,739 s), LVS, IR drop (0.258%, 3.09 mV), clocks,
  routing, antenna, equivalence, crossings, gate-level simulation and coverage. Slack is open on the
  PHY inputs' tool row alone (hold -1.507 ns slow, -1.007 ns typical, -0.714 ns fast, 24 endpoints);
  setup +0.350 ns. Mutants 23 of 30 (76.7%, two more proved equivalent) and 16 of 20 (80%) in control
  logic. Power 112.65 mW and workload energy 75,792 nJ (release 1.0: 124.41 mW and 83,704 nJ).
- Own measurements: ``own checks: 8 passed, 2 open, 0 failed``. Open: ``die_area`` (7,266,000 um2) and
  ``placed_cells`` (96,087), as signoff/pending lists them. Flat timing passes in both modes: setup
  +0.338 ns, hold +0.096 ns slow and +0.019 ns fast. ``make clock-tree``: CLK_CORE insertion 4.149 ns and
  skew 0.614 ns over both levels at the slow corner, CLK_FL 2.843 ns and 0.474 ns, trunk spread 47 ps
  slow and 33 ps fast, gated share 87.6%. The TopMetal2 measurement finds 5.840 um as the closest space
  beside a wide part, and no pair against TM2.bR.
- ``make clock-plan`` at 16004c1 on the same databases wrote the Clock trunk chapter's tables; every gate
  enable passes in both modes, the least setup 6.196 ns and hold 0.862 ns (fast corner).
- ``make correlate`` at 16004c1 on the same databases: ``bbm_channel: slack within 0.00% of the period
  (aim 2.0%), loads within 0.00% (aim 5.0%), slews within 0.00%: PASS``, and the same line for ``bbm_top``.

The top's cells by category (``scripts/cell_census.py``, final databases): synthesis 19,792, tie 35,
placement repair 4,060, tree stage 2, routing 42, ECO rounds 134, weak-driver buffering 133, clock tree
and trunk 640, hold 713 and antenna 740; 25,551 without diodes. Both levels: 96,087 without diodes.
runs/bbm_top_final.png and runs/bbm_channel_final.png are this build's routed levels.

Release 1.0 beside release 1.1, written by ``scripts/release_compare.py --before <release 1.0 build>
--after <build of 16004c1>`` with the census of each:

.. include:: area_recovery_16004c1.inc

A build of 7e967cd (the TopMetal2 offset of 44 um, without the clearance of 5323307) was stopped in its top
ECO stage to take these changes. Its routing stage, on the new grid, read 653 misses (375 setup, worst
-1.801 ns at ``u_commit_order.next_request[93]``) and took no net down a channel (44 nets with wire over
twice their half perimeter plus 300 um).
