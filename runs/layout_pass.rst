First layout pass
=================

This pass took the partition beyond placement for the first time: scan flops and chains in placement,
the clock tree with timing repair, and global routing. The top was taken through placement and one
clock tree run. Placement figures are at the slow corner (1.08 V, 125 C) with ideal clocks. From the
clock tree on, clocks are propagated, setup is at the slow corner and hold is the worse of the slow and
fast corners. Every run has 5% OCV derates and 300 ps of setup and 50 ps of hold uncertainty, with
placement parasitics. A run is named by the flow commit that it ran and its ``CHANNEL_HEIGHT``.
Utilization is standard-cell area over the core area less the 346,610 um2 of the three SRAMs.

Detailed routing, extraction and sign-off had not finished on any database when this record was
written. The top reads the partition through abstract views, so its figures are estimates.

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
     - global routing
     - 
     - 
     - 
     - 
     - 1,080
   * - ``bbm_top``, 1,020 um, views from the partition's floorplan
     - 5847741
     - clock tree, stopped in setup repair
     - 
     - 
     - -23.54 before repair
     - 
     - 
   * - ``bbm_top``, 1,020 um, views from the partition's tree
     - 7a74be2
     - placement
     - 24,815
     - 
     - -0.98
     - -0.05
     - 

Cell counts are standard cells. The clock tree report (``cts.rpt``) counts the three SRAMs as well.

Scan insertion
--------------

Placement swaps every flop for its scan twin, ``sg13g2_sdfrbpq_1``, before global placement and joins
its SCE pin to ``scan_en``. The chains are stitched after global placement, when the flops have
locations. Each clock's flops are cut into vertical strips, one a chain, and a chain runs north up the
west half of its strip and back down the east half, so that both of its ends lie near the scan pins on
the south edge. Each level has sixteen chains, shared out among its clocks by flop count. The
partition's placement log (8150830)::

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
chain list, every placed scan flop in one chain, and no chain ending on a synchronizer's first stage.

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
1,020 um. Cells of eight loads would take about 1,750 um2.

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
and the tester sets it long before a shift edge. The flow now gives ``scan_en`` 0 ns of input delay
(5847741), so its hold is still repaired and its setup no longer leads. At 1,020 um (7a74be2) the least
slack of the path delay group is +1.81 ns, on a ``scan_in`` path, and the worst setup path is a CLK_CORE
path.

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

At 990 um the partition is 3.1 points over the 52% target. The committed height is 1,020 um
(``CHANNEL_HEIGHT``), which gives 47.1% after placement and 52.4% after the tree, 0.4 points over the
target and inside the measurement's band of 47 to 57%. Routing repair adds a few cells (15 buffers, 29
diodes in the 7a74be2 run), and the final figure is measured on the final database. The top is 45 um
lower than at 1,065 um.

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
behind that load. A view written after the partition's tree gives
``clk_core`` 0.16 pF and a clock tree path of 1.73 ns. Since 7a74be2 the views can be written from any
stage with the clocks propagated, and the top's tree is built on views of the partition's tree
(``ABSTRACT_STAGE = cts``) while the partition routes. The top's placement on those views misses setup
by 0.98 ns from ``engine_lost_lpn`` to ``older_seen_last`` in ``commit_order``, before any timing repair.
The top's tree on these views (7a74be2)::

   5.16 source latency u_clock_ctrl.enable_off[4]$_DFF_PN0_/CLK ^
   -1.18 target latency u_clock_ctrl.g_gate[4].u_gate.u_cell/CLK ^

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 1055 hold buffers.

.. list-table:: Top, tree stage, 1,020 um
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

The latest register clock, at an enable register on the ungated branch, is still above the 5.1 ns
insertion target. The worst setup path is the output ``phy3_ce_n[3]``, whose clock reaches
``u_chan3/clk_fl`` at 2.09 ns and leaves the partition 3.48 ns later, against 4.5 ns of output delay. The
top has no CLK_FL register of its own, so the output delay counts from the ideal clock edge and the whole
CLK_FL insertion of both levels falls into the path. The next path runs from ``reg_addr[13]`` to
``reg_error`` with -0.34 ns. Insertion and skew over the sinks of both levels were not measured.

Global routing overflow
-----------------------

The staging halves block Metal2 and Metal3 over their whole area and leave vertical Metal4 only in the
gaps between their Metal4 columns. With the spare pool at the east edge level with the south half
(x = 753.12 um), 58 um of vertical tracks remained between the two. Global routing of the 1,020 um tree
database (5847741) ended with an overflow of 12,510, of which 4,985 on Metal2 and 7,508 on Metal4, in
the rows from y = 500 to 700 um.

The pool now sits in the south-east corner with its pins north (7a74be2), and the vertical layers keep
more of their capacity in global routing. The runs below marked as trials routed the 7a74be2 tree
database globally and nothing else. They read no constraints, so none of their nets was routed as a
clock net, where the flow's own run finds 654.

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

The flow's own run::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          111272         55515           49.89%             0 /  1 / 540
   Metal4          168022         24241           14.43%             0 /  1 / 540
   Total           595326        161990           27.21%             0 /  2 / 1080

The overflow that is left lies over the south staging half, from x = 223 to 662 um and y = 475 to 684 um,
where vertical wires have only the gaps between its Metal4 columns. Its nets join the register channel to
the logic south of the stack (``page_data_q``, ``half_crc`` and ``half_word`` in the 720 trial). The
register channel holds both ports' registers of both halves, and all of its traffic to the CLK_FL logic
in the south strip must pass the south half, over it or around its east end.

This overflow is the open item of the pass. Global routing is allowed to end with congestion
(``-allow_congestion``), and the route goes on to detailed routing to show what the overflow leaves
there. Its outcome is not in this record.
