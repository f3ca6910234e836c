Detours round the keep-out
==========================

Release 1.1's top build, which release 1.2 repeats byte for byte, has 25 signal nets whose routed wire is
longer than twice their half perimeter plus 300 um. Every one of them goes round the north side of the
process monitor keep-out. It climbs the trunk corridor between the journal and the keep-out (x =
1,715 to 1,815 um), runs east above the keep-out (y = 1,670 to 1,730 um), comes down its east side (x =
2,686 to 2,729 um) and returns west under its south edge. ``net10573``, for example, joins
``ecobuf12988`` at (2,188, 1,064) to ``_19633_`` at (1,175, 1,068), 1,019 um of half perimeter, with
3,379 um of wire. No net is guided to the south strip. ``openroad -python scripts/net_detours.py`` on
the final database::

   final.odb: 26486 routed signal nets
     guides to the south strip from pins over 500 um above it: 0
     wire over twice the half perimeter plus 300 um: 25 nets, 38,427 um over their half perimeters
       net10573: 3379 um of wire, half perimeter 1019 um

Stages
------

.. list-table:: ``scripts/net_detours.py`` on each database of the build
   :header-rows: 1

   * - Database
     - Nets over the rule
     - Wire over their half perimeters (um)
   * - routing stage
     - 44
     - 74,405
   * - ECO round 1
     - 27
     - 41,048
   * - ECO round 2, chosen, and the final database
     - 25
     - 38,427

The routing stage makes 24 of the 25, and 21 of them keep the routing stage's guides to the end. Their
pins stand where placement put them. Of the 25, 23 exist in the placed database with the same half
perimeter within 8 um, so the excess is the router's. No net is a many-pin net whose tree is long by
nature. The largest has 10 pins, every spanning tree is within 1.14 times its half perimeter, and the
wire is over 2.3 times the tree. Every antenna diode stands beside a load, so no diode adds a hop.

The ECO rounds route a net again when a cell on it changes. The two rounds put a buffer at the driver
of 29 of the 44. Twenty of them came out straight through the band, 18 in round 1 and 2 in round 2
(``chan_cfg_wdata[17]`` from 3,713 to 1,680 um). The other 9 kept their way round, each now driven by
an ``sg13g2_buf_8``, and the ECO stage ended with no miss. Round 1 also took
``net10274``, straight after the routing stage (1,045 um), round the keep-out (2,302 um), once the
round's detailed placement had moved its load ``place10274`` 2.4 um east and one row down.

The rule counts only the longest detours. Wires that cross x = 2,250 um above the keep-out on nets with
every pin below y = 1,600 um belong to 84 nets after the routing stage and 63 in the final database.

Cause
-----

West of the keep-out's halo (x = 1,795 um) the map region's horizontal traffic has the whole north
region. East of it everything that crosses must pass in the 280 um band between the partitions' north
edge (y = 1,050 um) and the keep-out (y = 1,329.92 um), or in the 50 um above the keep-out, because the
keep-out obstructs every metal layer and the routing stage keeps signals on Metal2 to Metal5. The
routing stage's first global route needed 13 congestion iterations to end without overflow, and its
incremental route after the repair ended with one overflow, at the cut::

   [INFO GRT-0102] Start extra iteration 13/30
   Total          2388223        458150           19.18%             0 /  0 /  0
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   comment: capacity:22 usage:23 overflow:1
   bbox = (1872.0000, 1238.4000) - (1879.2000, 1245.6000) on Layer -

The routing stage reserves 35% of Metal3 and 15% of Metal5 in every gcell (flow/route.tcl), for the
vertical tracks beside the partition's staging halves. Each horizontal layer has 666 tracks across the
band. The overflowed gcell gives the global router 22 horizontal tracks where the two layers have 34,
which makes about 850 across the band's 39 gcells, and the negotiation moves the nets that do not fit
above the keep-out. The detailed router used well under the band's tracks. Nets crossing each cut in
the routing stage's database are counted below, guides once a net and layer (a guide that covers only a
pin's gcell at the cut counts too, so the guide counts run high), wires once a segment:

.. list-table::
   :header-rows: 1

   * - Cut at x (um)
     - Guides in the band, Metal3 + Metal5
     - Guides above the keep-out
     - Wires in the band, Metal3 + Metal5 of 666 + 666 tracks
     - Wires above the keep-out
   * - 1,700
     - 407 + 407
     - 2
     - 359 + 400
     - 2
   * - 1,860
     - 456 + 499
     - 154
     - 412 + 470
     - 152
   * - 2,000
     - 388 + 427
     - 115
     - 380 + 419
     - 109
   * - 2,300
     - 284 + 380
     - 105
     - 271 + 379
     - 104
   * - 2,600
     - 398 + 398
     - 105
     - 372 + 395
     - 105

The band is fullest at the keep-out's west end, where partition 1's top-facing pins lie under the halo.
The nets that go round join logic west of x = 1,800 um (the map region and the lookup and engine logic
above partition 1) to logic under the keep-out between x = 2,120 and 2,900 um. Which of them the
negotiation sends round is its own choice. A replay of the first global route on the tree stage's
database gave 75 nets over the rule, only 10 of them among the 25.

Three of the 25 have pins on both sides of the keep-out, so their half perimeter understates the
shortest legal wire:

- ``net12751`` and ``net12760`` are driven by ``wire12769`` and ``wire12778`` (``sg13g2_buf_8``), which
  the routing stage's repair placed above the keep-out at (2,277, 1,695) and (2,211, 1,718). Their parent
  nets (``net9995`` from ``place9996`` at (1,779, 1,355), ``net10832`` from ``commit_request``'s buffers at
  (1,697, 1,472)) had been taken round the keep-out by the first global route, and the repair buffered
  them along that route. Each half now crosses the keep-out's width. The parents' wires come to 2,079 and
  2,358 um, for half perimeters of 641 and 811 um.
- ``u_commit_order.journal_index[57]`` is a scan flop above the keep-out at (1,978, 1,714). Its chain
  goes on to ``u_commit_order.older_slot[53]`` below it at (2,126, 1,303), since each chain runs down the
  east half of its strip of flops (flow/scan.tcl). Twenty-three scan flops stand above the keep-out, and
  their chains cross it three times. The way round the west end is about 930 um, and the router took the
  east one (1,705 um), because the west one passes the full band.

Fix
---

The Metal3 reservation serves the partition. At the top the staging halves are inside the partition
blocks, over which the top does not route, and the top's band holds standard cells only. In the replays
below, Metal3 at 0.2 at the top (Metal2, Metal4 and Metal5 as they are) removes the detours. The replays
ran outside the flow, on a
copy of the build's tree-stage database. Each ran the routing stage's first global route with its
layers and settings, at two or four threads (the build ran eight), and the detailed router ran on the two
main cases:

.. list-table::
   :header-rows: 1

   * - Metal3 reservation
     - Congestion iterations
     - Global route wire (um)
     - Nets over the rule by their guides
     - Detailed routing
   * - 0.35, the flow's
     - 14
     - 3,912,940
     - 75
     - 14,680 to 0 violations in 5 iterations, 37 min at four threads, 3,342,312 um, 209,021 vias
   * - 0.30
     - 12
     - 3,805,826
     - 37
     - not run
   * - 0.25
     - 13
     - 3,710,923
     - 6
     - not run
   * - 0.20
     - 12
     - 3,680,366
     - 1
     - 16,737 to 0 violations in 5 iterations, 45 min at four threads, 3,136,545 um, 209,524 vias
   * - 0.10
     - 8
     - 3,622,168
     - 0
     - not run

``scripts/net_detours.py`` on the two routed replays::

   replay_gr.routed.odb: 25898 routed signal nets
     wire over twice the half perimeter plus 300 um: 75 nets, 123,327 um over their half perimeters
   adj_m3_020.routed.odb: 25898 routed signal nets
     wire over twice the half perimeter plus 300 um: 1 nets, 1,247 um over their half perimeters
       net10165: 2032 um of wire, half perimeter 785 um

At 0.2 the nets that cross x = 2,250 um above the keep-out with every pin below y = 1,600 um fall from
120 to 14, and the detailed wire from 3.342 m to 3.137 m (Metal3 1.257 to 1.370 m, Metal4 0.393 to
0.261 m, Metal5 1.146 to 0.969 m). At x = 1,860 um the band's wires then take 475 of the 666 Metal3
tracks and 486 of the 666 Metal5 tracks. The one net left, ``net10165``, has a load at (1,814, 1,200)
and its driver and seven loads near (2,560, 1,204), and goes round the same way. The 23 of the 25 nets
that exist in the tree-stage database and both parents of the repeaters route under the rule at 0.2
(table below). ``u_commit_order.journal_index[57]`` takes the west way in both replays (937 and 943 um).

The change is the top's own reservation of Metal3 in the routing stage, 0.2 in place of 0.35, with the
partition's left at 0.35. The router keeps the layer reservations in the database (route.odb reads 0.3,
0.35, 0 and 0.15 on Metal2 to Metal5, the tree stage's database 0), and an incremental route on the
routed database starts with the same 1,920,022 resources whether or not the settings are given again.
So the ECO rounds' incremental routes take the new value with no change to flow/eco.tcl.

Routing the detoured nets again is not a fix while the band stays full. An incremental route after the
replay of the first global route, with one load of each of the 75 moved by one site, rerouted 16 nets
and left 70 over the rule. Of the 9 nets that kept their way round in the ECO rounds with a new driver,
6 kept the routing stage's guides exactly.

The scan hops across the keep-out are recorded as they are. A chain that serves the 23 flops above the
keep-out must cross it, and each crossing is about 450 to 950 um by the shorter way.

Nets
----

The cause ``band`` is the routing stage's global route round the full band, ``ECO round 1`` the round's
incremental route, ``repeater`` a buffer of the routing stage's repair above the keep-out on a net that
the global route had taken round it, and ``scan hop`` the chain's crossing. The way round gives the x of
the climb west of the keep-out, the y of the run above it and the x of the descent east of it. The last
column is the net's wire in the routed replay at 0.2, which has no repair or ECO buffers. For the two
repeaters' nets it is the parent net's.

.. list-table:: The 25 nets of the final database
   :header-rows: 1

   * - Net
     - Driver, place (um)
     - Loads, place (um)
     - Half perimeter (um)
     - Wire (um)
     - Up, over, down (um)
     - Cause
     - Action
     - Wire, Metal3 at 0.2 (um)
   * - ``net10573``
     - ``ecobuf12988`` (2,188, 1,064)
     - ``_19633_`` (1,175, 1,068)
     - 1,019
     - 3,379
     - 1,746 / 1,710 / 2,725
     - band
     - Metal3 at 0.2
     - 1,206
   * - ``net10617``
     - ``ecobuf12989`` (884, 1,064)
     - ``u_commit_order.blocked[0]`` (2,151, 1,132)
     - 1,335
     - 3,554
     - 1,717 / 1,674 / 2,689
     - band
     - Metal3 at 0.2
     - 1,697
   * - ``net10430``
     - ``place10431`` (2,173, 1,136)
     - 3 at x = 1,108 to 2,165, y = 1,136 to 1,162
     - 1,091
     - 3,252
     - 1,760 / 1,696 / 2,704
     - band
     - Metal3 at 0.2
     - 1,107
   * - ``net8734``
     - ``ecobuf13043`` (1,331, 1,215)
     - 8 at x = 2,131 to 2,237, y = 1,155 to 1,260
     - 1,012
     - 3,122
     - 1,811 / 1,725 / 2,689
     - band
     - Metal3 at 0.2
     - 1,172
   * - ``net10693``
     - ``place10694`` (2,484, 1,223)
     - 8 at x = 1,731 to 2,534, y = 1,215 to 1,230
     - 818
     - 2,888
     - 1,732 / 1,688 / 2,704
     - band
     - Metal3 at 0.2
     - 1,068
   * - ``net8592``
     - ``place8593`` (1,176, 1,283)
     - 8 at x = 2,128 to 2,243, y = 1,151 to 1,268
     - 1,199
     - 3,196
     - 1,789 / 1,696 / 2,704
     - band
     - Metal3 at 0.2
     - 1,419
   * - ``net8896``
     - ``place8897`` (2,218, 1,245)
     - 4 at x = 1,051 to 2,213, y = 1,238 to 1,321
     - 1,250
     - 3,127
     - 1,760 / 1,703 / 2,704
     - band
     - Metal3 at 0.2
     - 1,271
   * - ``net8402``
     - ``ecobuf13035`` (2,367, 1,140)
     - ``_31221_`` (1,385, 1,139)
     - 986
     - 2,763
     - 1,739 / 1,681 / 2,711
     - band
     - Metal3 at 0.2
     - 1,128
   * - ``net8438``
     - ``ecobuf13040`` (2,533, 1,109)
     - 2 at x = 1,384 to 2,358, y = 1,129 to 1,151
     - 1,192
     - 2,817
     - 1,811 / 1,674 / 2,718
     - band
     - Metal3 at 0.2
     - 1,536
   * - ``net10195``
     - ``place10196`` (1,511, 1,068)
     - ``_21688_`` (2,538, 1,079)
     - 1,039
     - 2,617
     - 1,760 / 1,688 / 2,711
     - band
     - Metal3 at 0.2
     - 1,222
   * - ``_08408_``
     - ``ecobuf12956`` (1,549, 1,212)
     - 2 at x = 1,529 to 2,394, y = 1,208 to 1,208
     - 870
     - 2,444
     - 1,724 / 1,674 / 2,718
     - band
     - Metal3 at 0.2
     - 1,113
   * - ``net10274``
     - ``place10275`` (1,757, 1,094)
     - ``place10274`` (2,636, 1,090)
     - 882
     - 2,302
     - 1,768 / 1,703 / 2,696
     - ECO round 1
     - Metal3 at 0.2, not tested through the ECO
     - 1,036
   * - ``net10533``
     - ``place10534`` (2,670, 1,061)
     - ``u_dma_intake.half_free_q[3]`` (1,649, 1,064)
     - 1,026
     - 2,427
     - 1,746 / 1,703 / 2,711
     - band
     - Metal3 at 0.2
     - 1,217
   * - ``net10154``
     - ``place10155`` (1,788, 1,333)
     - 8 at x = 1,783 to 2,401, y = 1,276 to 1,328
     - 675
     - 2,066
     - 1,789 / 1,681 / 2,689
     - band
     - Metal3 at 0.2
     - 719
   * - ``net10081``
     - ``place10082`` (1,876, 1,098)
     - 2 at x = 1,879 to 2,892, y = 1,098 to 1,098
     - 1,021
     - 2,389
     - 1,811 / 1,717 / 2,891
     - band
     - Metal3 at 0.2
     - 1,088
   * - ``net8873``
     - ``ecobuf13048`` (2,317, 1,223)
     - 2 at x = 1,763 to 1,767, y = 1,442 to 1,450
     - 781
     - 2,128
     - 1,768 / 1,725 / 2,718
     - band
     - Metal3 at 0.2
     - 792
   * - ``net8488``
     - ``place8489`` (2,457, 1,306)
     - 2 at x = 1,748 to 1,750, y = 1,348 to 1,351
     - 754
     - 2,016
     - 1,746 / 1,717 / 2,718
     - band
     - Metal3 at 0.2
     - 775
   * - ``net10727``
     - ``place10728`` (1,687, 1,499)
     - 8 at x = 1,692 to 2,279, y = 1,291 to 1,529
     - 831
     - 2,062
     - 1,782 / 1,688 / 2,704
     - band
     - Metal3 at 0.2
     - 885
   * - ``net8407``
     - ``place8408`` (2,463, 1,303)
     - 2 at x = 1,764 to 1,770, y = 1,348 to 1,348
     - 744
     - 1,958
     - 1,768 / 1,703 / 2,711
     - band
     - Metal3 at 0.2
     - 776
   * - ``net8872``
     - ``ecobuf13047`` (2,362, 1,181)
     - 2 at x = 1,777 to 1,785, y = 1,450 to 1,454
     - 858
     - 2,070
     - 1,796 / 1,688 / 2,725
     - band
     - Metal3 at 0.2
     - 860
   * - ``net8409``
     - ``place8410`` (2,461, 1,306)
     - 2 at x = 1,745 to 1,776, y = 1,363 to 1,363
     - 773
     - 1,977
     - 1,804 / 1,717 / 2,711
     - band
     - Metal3 at 0.2
     - 774
   * - ``u_commit_order.journal_index[57]``
     - ``u_commit_order.journal_index[57]`` (1,978, 1,714)
     - 2 at x = 1,973 to 2,126, y = 1,303 to 1,711
     - 569
     - 1,705
     - none / 1,710 / 2,696
     - scan hop
     - recorded
     - 943
   * - ``net8408``
     - ``ecodrive13101`` (2,483, 1,306)
     - 2 at x = 1,766 to 1,774, y = 1,325 to 1,328
     - 744
     - 1,875
     - 1,789 / 1,681 / 2,696
     - band
     - Metal3 at 0.2
     - 742
   * - ``net12760``
     - ``wire12778`` (2,211, 1,718)
     - ``_18584_`` (2,192, 1,177)
     - 561
     - 1,569
     - none / 1,717 / 2,711
     - repeater
     - Metal3 at 0.2
     - 817 (``net10832``)
   * - ``net12751``
     - ``wire12769`` (2,277, 1,695)
     - 2 at x = 2,314 to 2,319, y = 1,287 to 1,299
     - 453
     - 1,207
     - none / 1,696 / 2,696
     - repeater
     - Metal3 at 0.2
     - 648 (``net9995``)

Not checked
-----------

- The replays ran global and detailed routing only. The routing stage's repair, its antenna repair, the
  ECO rounds, extraction, timing and sign-off were not run at 0.2, so its effect on slack, on the ECO
  rounds' reroutes and on ``net10274`` is not measured.
- The replays ran at two or four threads and the build at eight. The replay of the flow's own settings
  took 14 congestion iterations and 3,912,940 um of global route wire, against 13 and 3,898,706 um in the
  build, so the replays are close to the build but not equal.
- Clock nets are routed with the same reservations. The CLK_CORE trunk shares the corridor above the
  keep-out with the detours, and neither the trunk's arrivals at 0.2 nor the detours' coupling onto the
  trunk in the build was measured.
- Detailed routing at 0.2 took 45 minutes against 37 at four threads. Only 0.35 and 0.2 were taken
  through detailed routing.
- The nets that go round the keep-out without breaking the rule are counted at the cut x = 2,250 um
  but not listed.
- The global router's congestion map could not be written in a session without the GUI (``GUI-0072``),
  so the band's use is read from guides and wires at the cuts above.
- Release 2.0 rebuilds the top on a new outline. These figures are release 1.2's top, 4,200 x 1,730 um,
  and release 2.0's routing stage must be counted again with ``scripts/net_detours.py``.
