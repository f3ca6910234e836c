Layout pass
===========

This pass took the partition from placement through detailed routing, the ECO stage and a first whole
sign-off run, and the top through global routing. Placement figures are at the slow corner (1.08 V, 125 C)
with ideal clocks. From the clock tree on, clocks are propagated, setup is at the slow corner and hold is
the worse of the slow and fast corners. Every run has 5% OCV derates and 300 ps of setup and 50 ps of hold
uncertainty. The flow times with placement parasitics up to the tree, with the global route's estimate
after global routing, and with its own extraction by nominal rules from the ECO stage on. A run is named
by the flow commit that it ran and by the settings that differ from the Makefile (``CHANNEL_HEIGHT``,
``WEST_CHANNEL``, ``NORTH_REGION``). Utilization is standard-cell area over the core area less the 346,610
um2 of the three SRAMs, without fill.

The top reads the partition through abstract views, so its figures are estimates. Detailed routing of
the top had not finished when this record was written. The only whole sign-off run judged the
partition's routed database of 177f48a, and neither level has had a sign-off run on a later database.

Runs
----

.. list-table::
   :header-rows: 1

   * - Level, outline
     - Flow
     - Stage
     - Cells
     - Utilization
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Overflow
   * - ``bbm_channel``, 1,065 um
     - 6e2df84
     - placement, no scan
     - 16,161
     - 35.9%
     - +0.896
     - -0.515
     - 
   * - ``bbm_channel``, 1,065 um
     - 8150830
     - placement
     - 16,690
     - 42.2%
     - +0.840
     - -0.398
     - 
   * - ``bbm_channel``, 1,065 um
     - 8150830
     - clock tree
     - 17,570
     - 47.2%
     - -0.10
     - +0.09
     - 
   * - ``bbm_channel``, 990 um
     - 8150830 with the tie cells and scan enable of 5847741
     - clock tree
     - 19,453
     - 55.1%
     - +0.72
     - +0.08
     - 
   * - ``bbm_channel``, 1,020 um
     - 5847741
     - global routing
     - 
     - 
     - +0.64 at the tree
     - +0.04 at the tree
     - 12,510
   * - ``bbm_channel``, 1,020 um
     - 7a74be2
     - placement
     - 18,530
     - 47.1%
     - +0.980
     - -0.478
     - 
   * - ``bbm_channel``, 1,020 um
     - 7a74be2
     - clock tree
     - 19,393
     - 52.4%
     - +0.85
     - +0.05
     - 
   * - ``bbm_channel``, 1,020 um
     - 7a74be2
     - global routing, stopped in antenna repair
     - 
     - 
     - 
     - 
     - 1,080
   * - ``bbm_channel``, 1,020 um, west channel 19.2 um
     - fcdbe47
     - global routing, trial
     - 
     - 
     - 
     - 
     - 0
   * - ``bbm_channel``, 1,020 um, 19.2 um
     - 177f48a
     - ECO
     - 
     - 
     - +0.29
     - 0.00
     - 
   * - ``bbm_channel``, 1,020 um, 19.2 um
     - 6621509
     - placement
     - 18,453
     - 47.1%
     - +1.474
     - -0.395
     - 
   * - ``bbm_channel``, 1,020 um, 19.2 um
     - 6621509
     - clock tree
     - 19,300
     - 52.2%
     - +1.38
     - +0.05
     - 
   * - ``bbm_channel``, 1,020 um, 19.2 um
     - 6621509
     - global routing
     - 
     - 
     - +0.30
     - -0.01
     - 0
   * - ``bbm_channel``, 1,020 um, 19.2 um
     - 6621509
     - ECO
     - 19,625
     - 52.7%
     - +0.52
     - +0.05
     - 
   * - ``bbm_channel``, 1,020 um, 19.2 um
     - a68bc5b
     - ECO
     - 19,621
     - 52.7%
     - +0.45
     - +0.04
     - 
   * - ``bbm_top``, 480 um north region, views from the partition's floorplan
     - 5847741
     - clock tree, stopped in setup repair
     - 
     - 
     - -23.54 before repair
     - 
     - 
   * - ``bbm_top``, 480 um, views from the partition's tree
     - 7a74be2
     - placement
     - 24,815
     - 
     - -0.98
     - -0.05
     - 
   * - ``bbm_top``, 680 um, views from the partition's tree
     - 6621509
     - placement
     - 24,161
     - 
     - +0.647
     - -0.026
     - 
   * - ``bbm_top``, 680 um, views from the partition's tree
     - 6621509
     - clock tree
     - 26,164
     - 
     - -0.54
     - +0.05
     - 
   * - ``bbm_top``, 680 um, views from the partition's tree
     - 6621509
     - global routing
     - 
     - 
     - -0.79
     - -0.35
     - 0

Cell counts are standard cells without fill. The clock tree report (``cts.rpt``) counts the three SRAMs
as well. The counts and utilization of the tree and ECO databases of 6621509 and a68bc5b were taken from
the databases with the definition that ``make measure-layout`` uses, which has not been run on them.

Scan insertion
--------------

Placement swaps every flop for its scan twin, ``sg13g2_sdfrbpq_1``, before global placement and joins
its SCE pin to ``scan_en``. The chains are stitched after global placement, when the flops have
locations. Each clock's flops are cut into vertical strips, one a chain, and a chain runs north up the
west half of its strip and back down the east half, so that both of its ends lie near the scan pins on
the south edge. Each level has sixteen chains. The partition's placement log (6621509)::

   scan: 2616 flops swapped to sg13g2_sdfrbpq_1
   scan: 16 chains over 2 clocks, 11 5 a clock

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Chains
     - Flops a chain
   * - ``bbm_channel``
     - CLK_CORE
     - 11
     - 161 to 168
   * - ``bbm_channel``
     - CLK_FL
     - 5
     - 155
   * - ``bbm_top``
     - CLK_CORE
     - 15
     - 206 to 214
   * - ``bbm_top``
     - PCLK
     - 1
     - 91

Up to 177f48a the chains were shared out among the clocks by flop count when they were stitched. Since
6621509 the share is a fixed plan of each level, because the constraints time every scan port against its
chain's clock (First sign-off run of the partition). The shares are the same as before.

.. list-table:: Partition at 1,065 um, placement
   :header-rows: 1

   * - Flow
     - Cells
     - Cell area (um2)
     - Utilization
     - Setup WNS (ns)
   * - 6e2df84, no scan
     - 16,161
     - 242,558
     - 35.9%
     - +0.896
   * - 8150830, scan
     - 16,690
     - 285,400
     - 42.2%
     - +0.840

The floorplan check on the 1,020 um placement (7a74be2) finds all 16 chains of 155 to 168 flops in the
chain list, every placed scan flop in one chain, and no chain ending on a synchronizer's first stage. That
last finding was wrong, as the sign-off run showed (First sign-off run of the partition).

Dummy loads in the tree builder
-------------------------------

The first clock tree run stopped before it built a tree::

   [ERROR CTS-0118] No phyiscal master cell found for dummy cell sg13g2_inv_4.

The tree builder balances light branches with dummy load cells and found no physical master for the
inverter that it picked. The tree is now built with ``-dont_use_dummy_load`` (8150830), so it is
balanced with buffers only. The partition's tree then built, with CLK_CORE paths of 9 to 10 buffers.

Tie cells
---------

Global routing of the 1,065 um tree database (8150830) warned::

   [WARNING GRT-0281] Net _11752_ has a large fanout of 1424 terminals.

Synthesis ties each constant with a single cell. One ``sg13g2_tiehi`` drove 1,423 pins across the whole
block: the RESET_B pins of the 1,334 flops that have no reset in the RTL, 85 bit-mask and delay pins of
the three SRAMs, and four flop inputs. One ``sg13g2_tielo`` drove 500 pins. Placement now runs
``repair_tie_fanout`` with ``-max_fanout 8`` for both before global placement (5847741), and the
warning is gone::

   [INFO RSZ-0042] Inserted 516 tie sg13g2_tielo instances.
   [INFO RSZ-0042] Inserted 1423 tie sg13g2_tiehi instances.

The fanout limit did not take effect. The tree database at 1,020 um (7a74be2) holds 1,423
``sg13g2_tiehi`` and 500 ``sg13g2_tielo``, each with exactly one load, instead of about 240 cells of
eight loads. The 1,923 cells of 7.26 um2 take 13,956 um2, which is 2.2 points of utilization at
1,020 um. Cells of eight loads would take about 1,750 um2. The placement of 6621509 inserts the same
counts.

Hold repair
-----------

The tree stage of 8150830 repairs hold with ``-allow_setup_violations`` and a margin of 0.08 ns. In one
run with it, hold repair put two delay cells (``sg13g2_dlygate4sd3_1``, 0.64 ns) on an endpoint that also
ends a long setup path, and the tree stage closed at -0.42 ns of setup, at ``spare_block[5]``. The timing
report of that run was overwritten by the next one, so its path is not quoted here. In the 1,065 um run
the same flag put hold cells on the scan enable (next section).

Hold is now repaired without the flag and with a margin of 0.05 ns (5847741), so a delay cell goes in
only where setup has room for it. At 1,020 um the tree stage closed at +0.64 ns of setup and +0.04 ns
of hold. The run of 7a74be2 at the same outline::

   [INFO RSZ-0046] Found 958 endpoints with hold violations.
       final |       0 |     210 |            0 |    +0.5% |   0.051 |   0.000 | ...
   [INFO RSZ-0032] Inserted 210 hold buffers.

Its worst setup path ends at ``spare_block[10]`` with +0.85 ns.

.. list-table:: Tree stage, partition
   :header-rows: 1

   * - Hold repair
     - Run
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - ``-allow_setup_violations``, 0.08 ns
     - 8150830, one run
     - -0.42
     - 
   * - keeps setup, 0.05 ns
     - 5847741, 1,020 um
     - +0.64
     - +0.04
   * - keeps setup, 0.05 ns
     - 7a74be2, 1,020 um
     - +0.85
     - +0.05

Scan enable
-----------

The flow removes the case analysis on ``scan_en`` so that repair also sees the hold of the shift paths.
In 8150830 it then timed ``scan_en`` as a core input with 5 ns of input delay. The worst setup path of
the 1,065 um tree stage ran from ``scan_en`` through the hold cells of the previous section to the SCE
pins of CLK_FL flops, bounded by the 10 ns ``set_max_delay`` between the clocks::

    5.00    5.00 ^ input external delay
    0.59    5.60 ^ hold6237/X (sg13g2_dlygate4sd3_1)
    1.59    7.34 ^ hold6238/X (sg13g2_dlygate4sd3_1)
    0.00    9.66 ^ u_channel_flash.u_sequencer.elapsed[72]$_DFFE_PN0P_/SCE (sg13g2_sdfrbpq_1)
   10.00   10.00   max_delay
           -0.10   slack (VIOLATED)

The path exists in neither mode of sign-off. Functional mode holds ``scan_en`` at 0 and shift mode at 1,
and the tester sets it long before a shift edge. In 5847741 the flow gave ``scan_en`` 0 ns of input
delay, after which its setup no longer led in the partition. At the top the same setting made the
enable a hold problem. A trial of the top's tree stage on the placed top of 7a74be2 began hold repair
with::

   [INFO RSZ-0046] Found 3869 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -4.080 | -6099.642 | cfg_rdata[39]$_DFFE_PN0P_/SCE
   [INFO RSZ-0032] Inserted 1058 hold buffers.

An enable that arrives at 0 ns meets SCE pins whose clock arrives up to about 4 ns later on the top's
tree, and repair delays it at each SCE pin that misses. Since 8662323 the flow times no path from
``scan_en`` (``set_false_path -from [get_ports scan_en]`` in ``free_scan_enable``), because the tester
holds the enable steady around every capture edge. The exception is the flow's own. Sign-off reads only
the mode files, in which case analysis holds the enable, and the flow's own checks after placement put the
case analysis back (``hold_scan_enable``).

The top's tree stage of 6621509 still repairs hold at 556 endpoints with 1,216 delay buffers, led by the
scan inputs of the partitions' CLK_FL chains::

   [INFO RSZ-0046] Found 556 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -3.458 | -325.272 | u_chan3/scan_in[14]
   [INFO RSZ-0032] Inserted 1216 hold buffers.

The top has no CLK_FL register of its own, so a CLK_FL port budget counts from the ideal clock edge, and
the whole CLK_FL insertion of both levels lands in the hold check of these inputs. Whether the shift mode
needs these buffers has not been judged.

Partition outline
-----------------

The outline was chosen from utilization after the tree and repair, not after placement, since the tree
and timing repair add about 11% to the placed cell area. The core lies 9.6 um inside the die on the east
and west and on whole rows of 3.78 um at the south and north, and is 980.64 um wide. The free area is the
core area less the 346,610 um2 of the two staging halves and the spare pool.

.. list-table::
   :header-rows: 1

   * - Outline
     - Core (um)
     - Core less macros (um2)
     - Cell area after placement (um2)
     - Cell area after the tree (um2)
     - Utilization after the tree
   * - 1,065 um, 8150830
     - 980.64 x 1,043.28
     - 676,472
     - 285,400
     - 319,247
     - 47.2%, without the tie cells
   * - 990 um
     - 980.64 x 967.68
     - 602,336
     - 298,374
     - 332,153
     - 55.1%
   * - 1,020 um, 7a74be2
     - 980.64 x 997.92
     - 631,990
     - 297,941
     - 330,928
     - 52.4%
   * - 1,020 um, west channel, 6621509
     - 980.64 x 997.92
     - 631,990
     - 297,422
     - 330,152
     - 52.2%

At 990 um the partition is 3.1 points over the 52% target. The committed height is 1,020 um
(``CHANNEL_HEIGHT``), which gives 47.1% after placement and 52.4% after the tree at 7a74be2. The west
routing channel takes no core area from the measure, only rows, and the run of 6621509 comes to 52.2%
after the tree and 52.7% after the ECO stage of a68bc5b, inside the measurement's band of 47 to 57%. The
top is 45 um lower than at 1,065 um.

Global routing of the partition
-------------------------------

The staging halves block Metal2 and Metal3 over their whole area and leave vertical Metal4 only in the
gaps between their Metal4 columns. With the spare pool at the east edge level with the south half
(x = 753.12 um), 58 um of vertical tracks remained between the two. Global routing of the 1,020 um tree
database (5847741) ended with an overflow of 12,510, of which 4,985 on Metal2 and 7,508 on Metal4, in
the rows from y = 500 to 700 um.

The pool now sits in the south-east corner with its pins north (7a74be2), and the vertical layers keep
more of their capacity in global routing. The runs below marked as trials routed the tree database
globally and nothing else. They read no constraints, so none of their nets was routed as a clock net,
where the flow's own run finds 654.

.. list-table::
   :header-rows: 1

   * - Run
     - Adjustment Metal2, Metal3, Metal4, Metal5
     - Congestion iterations
     - Overflow
     - Metal2
     - Metal4
   * - 5847741, pool beside the south half
     - 0.65, 0.5, 0.15, 0.15
     - 50
     - 12,510
     - 4,985
     - 7,508
   * - trial, pool in the corner
     - 0.5, 0.35, 0.15, 0.15
     - 0
     - 4,098
     - 2,495
     - 1,595
   * - pool in the corner
     - 0.5, 0.35, 0.15, 0.15
     - 30
     - 1,290
     - 
     - 
   * - trial, pool in the corner
     - 0.3, 0.35, 0, 0.15
     - 10
     - 720
     - 300
     - 420
   * - 7a74be2, flow
     - 0.3, 0.35, 0, 0.15
     - 30
     - 1,080
     - 540
     - 540

The flow's own run of 7a74be2::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          111272         55515           49.89%             0 /  1 / 540
   Metal4          168022         24241           14.43%             0 /  1 / 540
   Total           595326        161990           27.21%             0 /  2 / 1080

The overflow that was left lay over the south staging half, from x = 223 to 662 um and y = 475 to 684 um,
where vertical wires have only the gaps between its Metal4 columns. Its nets join the register channel to
the logic south of the stack (``page_data_q``, ``half_crc`` and ``half_word`` in the 720 trial). The
register channel holds both ports' registers of both halves, and all of its traffic to the CLK_FL logic
in the south strip had to pass the south half, over it or around its east end.

In fcdbe47 the staging halves moved 19.2 um east of the core's west edge (``WEST_CHANNEL``), and the rows
were cut from the strip between them and the edge, from the row cut below the south half to the core's
north edge. The strip holds 40 vertical tracks on each of Metal2 and Metal4 beside the whole stack, so the
register channel's traffic can also pass the south half at its west end. A first try left rows in the
strip, which the floorplan stage refused at PDN-0179, since rows there need supply straps of their own.
The strip therefore carries wires only. Global routing then ended without overflow, in the trial of
fcdbe47 and in the flow's run of 6621509::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          111371         55684           50.00%             0 /  0 /  0
   Metal4          168092         24494           14.57%             0 /  0 /  0
   Total           596029        156779           26.30%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:00:11

.. list-table::
   :header-rows: 1

   * - Run
     - West channel
     - Extra iterations run
     - Overflow
     - Runtime
   * - 7a74be2, flow
     - none
     - 30
     - 1,080
     - 58 s
   * - fcdbe47, trial
     - 19.2 um
     - 5
     - 0
     - 11 s
   * - 6621509, flow
     - 19.2 um
     - 5
     - 0
     - 11 s

The demand on Metal2 and Metal4 is nearly what it was, and the overflow is gone because the new tracks lie
beside the congested area. After the repair at this stage, the incremental global routing still ends with
``[WARNING GRT-0115] Global routing finished with congestion``, which gives no figure. Detailed routing
of the same run ended without a violation (next section).

Antenna repair
--------------

Up to 7a74be2 the route stage repaired antennas after global routing with the default repair, which adds
jumpers first and then diodes. On the 7a74be2 database it stopped the stage::

   [INFO GRT-0012] Found 45 antenna violations.
   [INFO GRT-0302] Inserted 40 jumpers for 32 nets.
   [INFO GRT-0012] Found 14 antenna violations.
   [INFO GRT-0015] Inserted 29 diodes.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

On the database with the west channel (fcdbe47) it stopped in the same way, after 42 jumpers for 38 nets
and 58 diodes. A jumper lifts part of a wire to a higher layer, and above the staging halves those layers
have little room, so the incremental global routing after the repair could not place the lifted wires.
Since 8662323 the repair adds diodes only and accepts congestion (``-diode_only -allow_congestion``). In
the run of 6621509 it took three rounds::

   [INFO GRT-0012] Found 60 antenna violations.
   [INFO GRT-0015] Inserted 173 diodes.
   [INFO GRT-0012] Found 2 antenna violations.
   [INFO GRT-0015] Inserted 3 diodes.
   [INFO GRT-0012] Found 0 antenna violations.

Detailed routing then ended without a violation, and the antenna check on its wires found a few nets::

   [INFO DRT-0199]   Number of violations = 9198.
   [INFO DRT-0199]   Number of violations = 3618.
   [INFO DRT-0199]   Number of violations = 3491.
   [INFO DRT-0199]   Number of violations = 123.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 6 net violations.

The run of 8662323 left 3 such nets and that of 6621509 left 6, where the check after global routing had
found none. They are mended on the routed wires by the ECO stage.

ECO stage
---------

The ECO stage (flow/eco.tcl) works on the routed database, so that the last repairs see real wires. The
wires are extracted with the nominal rules of IHP_rcx_patterns.rules, and the stage reads the result at
both corners. It repairs slew, capacitance and fanout, then setup with a margin of 0.3 ns and hold with a
margin of 0.05 ns. Every cell that the repair adds, resizes or moves loses the wires of its nets, and only
those nets are routed again, globally and in detail. Antenna rounds follow, at most three, each with
diodes on the routed wires and a detailed routing pass.

A first version locked every cell that the repair had not touched, so that legalization could move only
the new ones. Detailed placement then stopped at DPL-0036 (detailed placement failed). The stage now lets
detailed placement move cells and finds the nets to reroute by comparing each cell's master, location and
orientation before and after the repair.

.. list-table:: Partition after the ECO stage, nominal extraction at both corners
   :header-rows: 1

   * - Flow
     - Order in the stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Antenna nets left
   * - 177f48a
     - antenna rounds, then setup (0.05 ns margin) and hold (0.03 ns)
     - +0.29
     - 0.00
     - 0
   * - 6621509
     - antenna rounds, then slew and capacitance, setup (0.3 ns) and hold (0.05 ns)
     - +0.52
     - +0.05
     - 2
   * - a68bc5b
     - slew and capacitance, setup (0.3 ns) and hold (0.05 ns), then antenna rounds
     - +0.45
     - +0.04
     - 0

The worst setup path of 6621509 after the stage is the one that failed in sign-off, from ``read_half`` to
``phy_dq_out[7]``. The two antenna nets left by 6621509 (``net7037`` and ``net8076``) were routed again
after the timing repair, behind the last antenna round. Since 4fd1f62 the stage repairs timing first and
runs the antenna rounds last. In a68bc5b the extraction moved into an OpenROAD session of its own
(flow/extract.tcl), since extraction drops the router's patches from the wires in memory, and the
stage's detailed routing then read those wires (DRT-1010). The run of a68bc5b, on the routed database of
6621509, changed 198 cells for timing and ended without an antenna violation::

   eco: 198 cells added, resized or moved for timing
   eco: round 0, 7 antenna violations
   eco: round 1, 1 antenna violations
   eco: 0 antenna violations left

Its worst setup path is a CLK_CORE path into the page CRC, from ``page_sop_q`` to
``u_stage_write.u_crc.remainder[24]``, with +0.45 ns. The path that failed in sign-off has +0.59 ns.

The repair commands of the stage warn ``[WARNING EST-0027] no estimated parasitics. Using wire load
models.`` The nets that existed before the repair are timed on the extracted parasitics, but a net that
the repair creates has no parasitics until the next extraction, which the final stage makes.

First sign-off run of the partition
-----------------------------------

The routed database of 177f48a was judged by a whole sign-off run of the partition
(``signoff run signoff/bbm_channel.toml``, 31 minutes)::

   SIGNOFF FAIL bbm_channel (not signed off): 21 passed; failed: mutants, crossings, slack, clocks,
   electrical, sdc, exceptions, record; not applicable: frozen, rebuilt, levels, goals, faults

Lock, size, structure, grid, placement, antenna, equiv, design, lvs, routing, parasitics, corners,
macros, constrained, coverage, power, bench, ir, rtl, drc and gatesim passed. Among their figures, the
static IR drop is 0.037% on VDD and 0.034% on VSS against the partition's 1.5%, with ideal supplies at the
TopMetal1 pins, and the power is 22.86 mW on the workload at the typical corner. DRC ran 862 rules of the
kit's KLayout deck, with the SRAMs as black boxes and density not checked.

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Fix
   * - crossings
     - Five chain ends on CLK_FL flops at scan outputs that the SDC timed on CLK_CORE, and chain 1 ending
       on ``u_status_fifo.u_write_sync.g_bit[2].u_sync.stage[0]``
     - fixed chain plan with each scan port timed on its chain's clock, and the first-stage pattern
       mended (6621509)
   * - slack
     - setup -0.470 ns at the slow corner, ``read_half`` to ``phy_dq_out[7]``, 6 endpoints. Shift hold
       -0.290 ns at the slow corner, ``u_work_sync.d`` to ``u_work_sync.stage[0]``
     - slew and capacitance repair and a 0.3 ns setup margin in the ECO stage, and the crossings' hold
       repaired by the flow (6621509)
   * - electrical
     - slew of 3.622 ns at ``_22079_/B1`` against 2.507 ns, 20 pins. ``B_DOUT[29]`` of the south half at
       87.99 fF against 64 fF, 7 pins
     - slew and capacitance repair in the ECO stage (6621509)
   * - clocks
     - clock pin slew of 181.03 ps at the typical corner on ``half_word[62]`` against 150 ps, 1 of 2,616
       pins
     - none yet
   * - sdc
     - no input budget for ``scan_in`` in the sign-off configuration
     - ``scan_in*`` port entry with 0 to 5.0 ns (6621509)
   * - exceptions
     - 2 of 15 exceptions without a reason of their own. 5 of 17 exceptions match no path in any mode
     - a reason for every exception (6621509). The exceptions that match no path were not examined
   * - mutants
     - 60%, 18 of 30 caught, against at least 85%
     - not in this pass
   * - record
     - ``runs/signoff.csv`` has no row for the partition
     - not in this pass

The sign-off run named the two chain faults as crossings::

   fail unlisted/func: 5 crossings with no [[crossing]] entry: phy_ce_n[3] (CLK_FL) to scan_out[11]
   (CLK_CORE), ...
   fail synchroniser/u_channel_flash.u_status_fifo.u_write_sync.g_bit[*].u_sync.d: ... stage 1 of 2
   (u_channel_flash.u_status_fifo.u_write_sync.g_bit[2].u_sync.stage[0]) must feed one flip-flop of its
   own clock and nothing else, and feeds scan_out[1], ...

Chains 11 to 15 hold CLK_FL flops, but the functional constraints timed every scan port on CLK_CORE, so
each of their ends was a crossing into CLK_CORE at its scan output. Since the shares were computed at
stitching, the constraints could not know which index belongs to which clock. The chain plan of 6621509
fixes them, and the constraints of both levels time each scan port against its chain's clock. The flop
name in the database carries escaped brackets (``g_bit\[2\].u_sync.stage\[0\]``), which the flow's
first-stage pattern did not match, so the chain was allowed to end there. The pattern now accepts both
forms.

The flow had closed setup at +0.29 ns on its nominal extraction. Sign-off times the slow corner with its
maximum RC (``note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12
and 0.88``), and the ECO stage of 177f48a repaired no slew or capacitance. The stage now runs
``repair_design`` and keeps a setup margin of 0.3 ns for the maximum RC. The gap between the flow's worst
setup (+0.29 ns) and sign-off's (-0.470 ns) was 0.76 ns, more than the margin, and the share of it that
the slew repair removes is not known, since sign-off has not judged a later ECO database.

``u_work_sync.d`` to ``u_work_sync.stage[0]`` is a crossing from CLK_CORE to CLK_FL. Shift mode runs every
clock from one source, so it times the crossing as a synchronous path with a hold check, while the flow
times only the functional mode, in which the hold between the clocks is a false path. When the flow sets
``::flow_hold_crossings``, the functional constraints leave out those hold false paths, so the flow
repairs the crossings' hold as the shift mode times it. Sign-off does not set the variable.

Global routing of the top
-------------------------

With a north region of 480 um, the band between the keep-out's halo and the partitions was 60 um high, and
the horizontal traffic between the map region in the west and the partitions east of it had to pass under
the keep-out through that band. A trial on the tree database of 7a74be2 without congestion iterations
ended with::

   Metal3          400849        219556           54.77%            36 /  1 / 48817
   Metal5          503722        214647           42.61%            17 /  1 / 51689
   Total          1707302        553160           32.40%            55 / 15 / 107852

Among the named nets of its congestion report, ``chan_cfg_rdata``, ``page_data`` and ``cfg_rdata`` occur
most often. In 8662323 the north region grew to 680 um (``NORTH_REGION``), and the die to 4,200 x
1,760 um. The band under the halo is now 260 um high. The trials below read no constraints, and each
routed a tree database of the top once. The two heights had different tree databases, with 27,749 and
25,090 nets.

.. list-table::
   :header-rows: 1

   * - North region
     - Signal layers
     - Congestion iterations
     - Overflow
     - Metal3
     - Metal5
     - Runtime
   * - 480 um
     - Metal2 to Metal5
     - 0
     - 107,852
     - 48,817
     - 51,689
     - 6 s
   * - 480 um
     - Metal2 to TopMetal2
     - 0
     - 81,728
     - 39,185
     - 35,505
     - 7 s
   * - 680 um
     - Metal2 to TopMetal2
     - 0
     - 22,449
     - 18,539
     - 1,676
     - 4 s
   * - 680 um
     - Metal2 to TopMetal2
     - 30
     - 0
     - 0
     - 0
     - 1 min 46 s
   * - 680 um
     - Metal2 to TopMetal1
     - 30
     - 0
     - 0
     - 0
     - 2 min 13 s
   * - 680 um
     - Metal2 to Metal5
     - 30
     - 0
     - 0
     - 0
     - 1 min 50 s

The flow routes the top's signals on Metal2 to Metal5, and its own run of 6621509 ended without overflow
after 2 min 59 s, with 793 clock nets. TopMetal2 carries no signal because the technology LEF that the
flow reads gives TopMetal2 only its minimum spacing of 2 um, without the spacing table for wide wires that
the kit's own LEF carries for TM2.bR. The router could therefore lay a signal 2 um from a 10 um strap of
the grid over more than 50 um, where the kit asks for 5 um.

Top clock tree
--------------

The top's first tree (5847741, 1,020 um) was built on partition views written from the partition's
floorplan database. The report of the tree and its skew::

   [INFO CTS-0098] Clock net "clk_core_regs"
   [INFO CTS-0099]  Sinks 1315
   [INFO CTS-0102]  Path depth 17 - 18

   30.36 source latency u_clock_ctrl.enable_off[2]$_DFF_PN0_/CLK ^
   -1.20 target latency u_clock_ctrl.g_gate[2].u_gate.u_cell/CLK ^

The mean CLK_CORE arrival at the top's registers was 27.4 ns at the slow corner and 12.7 ns at the fast
corner (measured on a rerun of the same tree), far over the 5.1 ns insertion target. Setup repair began
at -23.538 ns over 1,865 endpoints, and the run ended there without writing a database.

Before the partition's tree, each of its clock pins carries the whole unbuffered clock net. The slow
view written from the floorplan database of the 990 um run gives ``clk_core`` a pin capacitance of
5.46 pF. The tree builder balanced the top's registers to the late arrival at the partitions' pins
behind that load. A view written after the partition's tree gives ``clk_core`` 0.16 pF and a clock tree
path of 1.73 ns. Since 7a74be2 the views can be written from any stage with the clocks propagated, and
since fcdbe47 ``make`` builds the top on views of the partition's final database (``ABSTRACT_STAGE = final``).
The top of this pass was built with ``ABSTRACT_STAGE = cts``, on views of the same partition run's tree
stage, so that it could start while the partition was routed; its sign-off read the final views.
The top's tree on views of the partition's tree (7a74be2)::

   5.16 source latency u_clock_ctrl.enable_off[4]$_DFF_PN0_/CLK ^
   -1.18 target latency u_clock_ctrl.g_gate[4].u_gate.u_cell/CLK ^

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 1055 hold buffers.

In 8662323 the tree stage moves each partition's regional gate to 12 um north of the middle of that
partition's ``clk_core`` pin before it builds the tree, so that the gate drives a short net and not the
wire from the clock controller::

   clock: 4 partition gates placed at their partitions' clock pins

The gate cell (``sg13g2_slgcp_1``) still adds about 0.9 ns, since it drives the 0.16 pF of the
partition's clock pin.
The arrivals at the gates of the 6621509 tree, at the slow corner with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Gate
     - CLK (ns)
     - GCLK (ns)
   * - channel 0
     - 1.62
     - 2.55
   * - channel 1
     - 1.76
     - 2.62
   * - channel 2
     - 1.74
     - 2.60
   * - channel 3
     - 1.69
     - 2.65
   * - map region
     - 2.10
     - 2.42

The five gate inputs spread over 0.48 ns, against the 150 ps of the trunk target. The planned trunk of
placed buffers is not built yet, and the tree builder's own tree stands in for it. The skew report of
the same tree::

   4.65 source latency u_clock_ctrl.enable_off[0]$_DFF_PN0_/CLK ^
   -1.43 target latency u_clock_ctrl.g_gate[0].u_gate.u_cell/CLK ^

.. list-table:: Top, tree stage
   :header-rows: 1

   * - Partition views
     - Run
     - Latest CLK_CORE register clock (ns)
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - floorplan database
     - 5847741
     - 30.36
     - -23.54 before repair, stopped
     - 
     - 
   * - tree database
     - 7a74be2
     - 5.16
     - -0.53
     - -3.12
     - +0.03
   * - tree database, gates at the pins
     - 6621509
     - 4.65
     - -0.54
     - -2.23
     - +0.05

The worst setup path of both later runs is the output ``phy3_ce_n[3]``. The top has no CLK_FL register
of its own, so the output delay counts from the ideal clock edge and the whole CLK_FL insertion of both
levels falls into the path. After global routing and its repair (6621509) setup is -0.79 ns and hold
-0.35 ns. Insertion and skew over the sinks of both levels were not measured.

Build stamps
------------

A stamp hashed each input file's path together with its content. Each stamp names the stamp of the stage
before by its path in the build folder, so a build folder that moved lost every stage after synthesis. Since 4ac7e03 a stamp hashes settings by their text
and files by their content alone (flow/stamp.py), and a moved build folder keeps its stages.

Open items
----------

* The partition has had no sign-off run on a database after 177f48a. Whether the fixes of 6621509 and
  a68bc5b close the slack, electrical, crossings, sdc and exceptions checks is not known.
* The clock pin slew of 181 ps at the typical corner has no fix.
* Five exceptions matched no path in the sign-off run, and the cause was not examined.
* The mutant score is 60% against 85%, and ``runs/signoff.csv`` has no row for the partition.
* The top's detailed routing, ECO stage and sign-off had not finished. Its setup misses by 0.54 ns at
  the tree on ``phy3_ce_n[3]``.
* The trunk plan is not built, and the five gate inputs spread over 0.48 ns against 150 ps.
* TopMetal2 carries no signal at the top while the flow's technology LEF lacks the TM2.bR spacing.
* The ECO stage's repair sees no parasitics on the nets that it creates (EST-0027) until the final
  stage extracts them again.
* The top repairs hold at the partitions' CLK_FL scan inputs with delay buffers, because its CLK_FL
  budgets count from the ideal clock edge.
