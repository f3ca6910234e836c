Integration
===========

SNAKEFLY-BBM is handed to chip integration as one hard block, `bbm_top`, with the four copies of the
partition `bbm_channel` merged into its layout. The chip places it as a rectangle of 4,200 x 1,730 um,
feeds its TopMetal2 straps, drives its three clocks and three resets, and places the process monitor in
the keep-out that the block leaves in its north half. Port behaviour is given in the Interface chapter.

Figures that come from a layout are those of release 1.1's build of 16004c1 (runs/area_recovery.rst,
Release build of 16004c1), whose top layout releases 1.2 and 1.3 repeat, unless a figure names another
run. The partition's figures of release 1.3 are the ECO's (runs/eco_timeout.rst). The partition is signed
off in release 1.3, and the top is not (Open items).

Release 2.0 (not yet released; its trials are in runs/respin.rst and runs/mend.rst, and its release build,
which signs off the partition and has not yet signed off the top, in runs/release_2_0.rst) changes for the chip:
the block is 338.9 um taller (4,200 x 2,068.9 um against 4,200 x 1,730 um), because its north region grows
from 680 to 1,000 um to route the 64 refetch records (Floorplan, Outline) and the partitions are five rows
taller (1,000 x 1,008.9 um). The north edge's pins move up by 338.9 um with the north edge and the keep-out
by 338.94 um, the west edge's pins move up by 18.9 um with the partitions' top edge, and the south edge's pins and
every x position stay. The TopMetal2
straps keep their 44 um offset. Both levels hold spare cells for metal-only changes (Spare cells), and the
partition's views are characterized at the clock pin slews of the same build's top tree. The top holds 64
refetch records instead of 16, which roughly triples its cells (Top level, Refetch records). Firmware sees
``STATUS.BUSY`` only for pages in flight and uncommitted records, so pool and map loads are no longer
refused after a pool write or during die resets, and a ``CH_POOL_LEN`` write is refused during a save like
a pool write. ``rst_fl_n`` clears the partitions' CLK_CORE side and ``presetn`` the APB slave's CLK_CORE
side only through synchronizers, and APB accesses are refused until the fourth PCLK edge after
``rst_core_n`` rises (the second before). The save DMA sees ``dma_ready`` low for new pages from a remap until
every requested page of the open refetch records has been taken, so the entry that a remap frees goes to
its requested pages (Interface, Save DMA link).

Release 1.3 changes nothing of the block's outline, pins or top layout. Its partition is release 1.2's with
the time-out ECO (runs/eco_timeout.rst), so the partition's netlist, GDS, parasitics and timing views are
the ECO's, and its abstract has release 1.2's pins and obstructions (``make eco-lef-compare``). Firmware may
write ``CH_TIMEOUT`` up to FFFFFFh, which release 1.2 did not allow (Design review, TO-1).

Release 1.1 changes for the chip: the block is 30 um lower (4,200 x 1,730 um against 4,200 x 1,760 um),
the keep-out keeps its size and x position and moves down by 30.24 um with the north edge, the west edge's
pins move down by 29.82 um, the partitions are 30 um shorter, and the north and south pins keep their x
positions. The TopMetal2 straps start 44 um above the core's south edge instead of 40 um, and keep 5 um
from the keep-out. Release 1.0 (513849e) is still built by its own commit (runs/release.rst).

Hand-off views
--------------

``make views`` builds both levels to GDS if they are not up to date and copies the views into
``build/handoff/``. The folder is emptied first, and the target fails when any view is missing.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``bbm_top.gds``
     - the top's layout with the four partitions merged in (release 1.3: release 1.2's top with the ECO's
       partition, build/bbm_top_timeout/)
   * - ``bbm_channel.gds``
     - the partition's layout (release 1.3: the ECO's, build/bbm_channel_timeout/)
   * - ``bbm_channel.lef``
     - the partition's abstract, for tools that read the top with the partition as a macro
   * - ``bbm_channel_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - the partition's timing views at the kit's corners of 1.08 V and 125 C, 1.20 V and 25 C, and
       1.32 V and -40 C (the SRAMs' fast view is at -55 C)
   * - ``bbm_top.v``, ``bbm_channel.v``
     - the final netlists, without filler cells; the top instantiates ``bbm_channel`` four times
   * - ``bbm_top.CORNER.spef``, ``bbm_channel.CORNER.spef``
     - parasitics of each level at the slow, typical and fast corners; a flat analysis reads the
       top's first and the partition's once for each instance
   * - ``bbm_top.MODE.sdc``, ``bbm_channel.MODE.sdc``
     - the constraints of the functional (``func``) and scan shift (``shift``) modes
   * - ``MANIFEST``
     - size and SHA-256 of each file, the commit and whether the working tree was clean, and the stamp
       of the flow stage that made each view

The constraint files source the sign-off command's ``sdc.tcl`` for ``at_mean_arrival``, which sets every
port budget against the mean clock arrival at the level's registers (Port budgets). A tool that reads
them needs that file or the same reference.

The MANIFEST notes a view that is older than its stage's stamp, which means that it was not made from
the checkout's scripts and inputs, and parasitic files of two corners that have the same content. The
MANIFEST of release 1.3's build names commit 290daab with a clean working tree and no such note, and so
did release 1.1's for 16004c1; each
corner's SPEF is that corner's own extraction.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Placement
   * - ``bbm_top``
     - 4,200 x 1,730
     - by the chip
   * - ``bbm_channel``
     - 1,000 x 990
     - R0 inside the top at y = 60 um, from x = 39.84 um at a step of 1,040 um, channel 0 at the west

Every signal pin of the top is 0.2 um wide and reaches 1.0 um into the die from its edge. The east edge
has no pins. Positions are the pin centres in the final database of the second layout pass.

.. list-table:: Pin sides of ``bbm_top``
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Placement
   * - west, south to north
     - ``dma_valid``, ``dma_sop``, ``dma_lpn``, ``dma_data``, ``dma_ready``, ``dma_rf_lpn``,
       ``dma_rf_ready``, ``dma_rf_valid``, ``rst_core_n``, ``rst_fl_n``, ``presetn``, the ``apb_``
       ports, then ``scan_in[k]`` and ``scan_out[k]`` in pairs for k = 0 to 15
     - y = 1,110.06 to 1,358.28 um, 1.26 um apart, alternately on Metal3 and Metal5, buses bit 0 first
   * - north
     - ``clk_core``, ``pclk``
     - x = 2,100.00 and 2,109.60 um, Metal2
   * - south
     - ``clk_fl``, ``scan_en``, ``test_mode``
     - x = 2,100.00, 2,109.60 and 2,119.20 um, Metal2
   * - south
     - ``phyN_`` and the chain ports of partition N, ``scan_in[16N+16+k]`` and ``scan_out[16N+16+k]``
     - straight below the partition pin that each drives or reads, Metal2

The PHY ports of each channel lie below their partition, west to east, in the partition pin order:
``phyN_ce_n[0]`` to ``[3]``, ``phyN_cle``, ``phyN_ale``, ``phyN_we``, ``phyN_re``, ``phyN_dq_out[0]`` to
``[7]``, ``phyN_dq_in[0]`` to ``[7]``, ``phyN_dq_valid`` and ``phyN_phase``, 4.8 um apart. The chain ports
of channel N follow further east in pairs, ``scan_in[16N+16]`` first, 4.8 um apart.

.. list-table:: First pin of each group on the south edge, x in um
   :header-rows: 1

   * - Group
     - Partition pin
     - Channel 0
     - Channel 1
     - Channel 2
     - Channel 3
   * - ``ce_n[0]``
     - 96.00
     - 135.84
     - 1,176.00
     - 2,215.68
     - 3,255.84
   * - ``cle``
     - 115.20
     - 155.04
     - 1,195.20
     - 2,234.88
     - 3,275.04
   * - ``dq_out[0]``
     - 134.40
     - 174.24
     - 1,214.40
     - 2,254.08
     - 3,294.24
   * - ``dq_in[0]``
     - 172.80
     - 212.64
     - 1,252.80
     - 2,292.48
     - 3,332.64
   * - ``phase``
     - 216.00
     - 255.84
     - 1,296.00
     - 2,335.68
     - 3,375.84
   * - ``scan_in[16N+16]``
     - 569.60
     - 609.60
     - 1,649.28
     - 2,689.44
     - 3,729.60

The top's pins are snapped to its 0.48 um track grid, so a pin of channels 1 to 3 may lie up to 0.24 um
from the partition pin above it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Enters
     - Period
     - Inside the block
   * - CLK_CORE
     - ``clk_core``
     - middle of the north edge
     - 10 ns
     - placed trunk round the keep-out to five regional gates, then trees
   * - PCLK
     - ``pclk``
     - middle of the north edge, beside ``clk_core``
     - 40 ns
     - tree to the APB slave's registers
   * - CLK_FL
     - ``clk_fl``
     - middle of the south edge
     - 10 ns
     - placed H along the south strip to the four partitions' ``clk_fl`` pins, then each partition's
       CLK_FL gate and trees

The three clocks are asynchronous to one another in the functional mode. The chip clock unit drives
each port and balances the block against the mean latency of the block's registers of that clock,
which the chapter Clock trunk gives for both corners in its latency table, measured over both levels
from the port. The same mean is the reference of the port budgets. The earliest and latest arrivals in
that table bound the skew that a chip path to or from the block's registers sees.

``phyN_phase`` carries the phase of the PHY's 50 MHz bus clock into channel N on CLK_FL. It is low in
the first CLK_FL cycle of each bus clock and is timed as a PHY input (Port budgets). The sequencer keeps
no divider of its own and starts every bus cycle on ``phyN_phase``, so a CLK_FL reset may be released in
either phase.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Resets
     - Minimum length
   * - ``rst_core_n``
     - the CLK_CORE domain of both levels, and through synchronizers the CLK_FL side of every crossing
     - 16 cycles of each of CLK_CORE, CLK_FL and PCLK, 640 ns with PCLK at 25 MHz
   * - ``rst_fl_n``
     - the CLK_FL domain, and through a synchronizer, on a CLK_CORE edge, the CLK_CORE side of every
       staging crossing and status return
     - the same
   * - ``presetn``
     - the APB slave and the PCLK side of its crossing, and through a synchronizer, on a CLK_CORE edge,
       the CLK_CORE side of that crossing
     - the same

Each reset is active low, asserted asynchronously and released through two-stage synchronizers in
every clock that it resets. The length counts cycles of the clocks, so they must run while a reset is
held. No order of release is required. The Interface chapter specifies each reset alone, and the
testbench releases them alone and together at this length (``reset_mix``). The block takes no transfer
while the logic behind a port is in reset. ``dma_ready`` and ``dma_rf_valid`` stay low while CLK_CORE is
in reset and until every channel reports ready, and a channel is ready only once both of its sides are
out of reset and its sequencer has reset every die. First words taken just after ``rst_fl_n`` falls are
failed and refetched (Interface, Resets). APB accesses complete with ``apb_pslverr`` while
CLK_CORE is in reset.

In the functional mode only the wire from each reset port to its synchronizers and partition pins is
timed, within 10 ns. In scan shift ``test_mode`` bypasses the synchronizers, and the resets are then
timed as inputs on CLK_CORE (Port budgets).

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Use
   * - ``scan_en``
     - 1
     - shift enable of every scan flop and test enable of every clock gate
   * - ``test_mode``
     - 1
     - bypasses every reset synchronizer, so that the reset ports drive the flops directly
   * - ``scan_in``, ``scan_out``
     - 80, 80
     - chains 0 to 15 of the top, and 16N + 16 to 16N + 31 of partition N

.. list-table:: Chains
   :header-rows: 1

   * - Chains
     - Clock
     - Flops a chain
   * - 0 to 14
     - CLK_CORE
     - 206 to 214
   * - 15
     - PCLK
     - 91
   * - 16N + 16 to 16N + 26
     - CLK_CORE
     - 161 to 168
   * - 16N + 27 to 16N + 31
     - CLK_FL
     - 155

Each chain holds the flops of one clock and shifts on that clock. The flop counts are those of the
placement at flow commit 6621509 (Registers and clocks, Scan chains), and no chain ends on the first
stage of a synchronizer. In scan shift ``scan_en`` and ``test_mode`` are both high, every regional and
CLK_FL gate is transparent, and all three clocks come from one tester source at 40 ns (25 MHz) in phase.
In the functional mode both are low. The shift simulation of ``make -C sim scan-shift`` passed every
chain of the final netlists of both levels in the own measurements of release 1.1's build of 16004c1.

A capture cycle must pulse CLK_CORE and CLK_FL in separate cycles, or the patterns must mask the
registers that capture a crossing (the first stages of the synchronizers and the status FIFO's output
registers). Pulsed together, CLK_CORE reaches the partitions' registers about 1.2 ns after CLK_FL at the
slow corner, so such a register could take the value launched by the same pulse. The shift constraints
time these captures' D pins as crossings, without a hold check, because no scan flop loads D while
``scan_en`` is high (Floorplan, Constraints). The scan ports count from the mean arrival of their
chain's clock, like the other ports of that clock, and at the top the CLK_FL chains from the ideal edge.

Keep-out
--------

The process monitor goes in a keep-out of 869.76 x 340 um, 4.1% of the outline, with a halo of 20 um.

.. list-table::
   :header-rows: 1

   * - Item
     - x (um)
     - y (um)
   * - keep-out
     - 1,815.36 to 2,685.12
     - 1,329.92 to 1,669.92
   * - halo
     - 1,795.36 to 2,705.12
     - 1,309.92 to 1,689.92

The block has no cell in the keep-out or its halo, and no wire or strap of any layer from Metal1 to
TopMetal2 in the keep-out. Its TopMetal2 keeps 5 um from the keep-out, so the monitor may draw TopMetal2 up
to the keep-out's edge under TM2.bR. Wires of the block may cross the halo. The CLK_CORE trunk runs in the corridor
west of the halo and along the 40 um between the halo and the north edge, and the block's TopMetal2
straps stop at the keep-out. The block leaves no channel for the monitor's own supply and signal
wires (Open items).

Power
-----

The block has one supply, VDD with VSS, and no ring. The top's supply pins are horizontal TopMetal2
straps of 10 um over the whole die, each net at a pitch of 80 um with 30 um between a VDD and a VSS
strap, cut at the keep-out. They join the top's vertical TopMetal1 straps and the partitions' TopMetal1
supply pins where they cross. The partition carries its grid on TopMetal1 and routes signals only up to
Metal5. The grid is derived in the Floorplan chapter (Power grid).

The sign-off run of the top feeds its grid at both ends of every TopMetal2 strap, 2 um inside the end:
64 points on VDD and 60 on VSS on the 2,068.9 um outline. The top's floorplan stage writes them from its
straps (scripts/feed_points.tcl) and stops when the top's sign-off configuration holds another table, and
``make top-feed-points`` copies the stage's table into it. Of these, 52 on each net lie at the west and east
ends of the straps, near the die edges, 10 on VDD and 8 on VSS at the ends beside the keep-out, and 2 on
VDD at the ends of the strap in the corridor above the keep-out. The chip must feed the straps
where sign-off assumed, or the drop must be measured again for its own feed points. A partition is fed
over its TopMetal1 pins.

The static IR drop limit of 3% a rail is shared between the levels, because their drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Fed at
     - Measured
     - Run
   * - ``bbm_channel``
     - 1.5%
     - its TopMetal1 pins
     - 0.054% (0.65 mV)
     - ``signoff run signoff/bbm_channel.toml --record``, release 1.1's build of 16004c1
   * - ``bbm_top``
     - 1.5%
     - both ends of every TopMetal2 strap
     - 0.258% (3.09 mV)
     - ``signoff run signoff/bbm_top.toml --record``, release 1.1's build of 16004c1

TopMetal2 must keep 5 um from a TopMetal2 line wider than 5 um that runs beside it for over 50 um (the
kit's TM2.bR). ``make measure-layout`` on the top's final database of release 1.1's build of 16004c1
puts the block's TopMetal2 9.60 um inside the west and east edges, 25.00 um inside the south edge and
29.66 um inside the north edge (release 1.0: 9.60, 21.00 and 23.66 um; the straps now start 44 um above
the core's south edge). The outermost straps run along the north and south edges over the whole
width, so a chip line along those edges keeps more than the rule from them. At the west and east edges
only the 10 um ends of the straps face the boundary. ``make measure-tm2`` on the GDS of that build,
partitions merged, finds no pair against the rule, and 5.840 um as the closest space beside a wide
part (release 1.0: 7.340 um).

Port budgets
------------

Every budget is the delay outside the block, with a minimum of 0 ns, and the constraints drive every
input from an ``sg13g2_buf_2`` and load every output with 10 fF. Each budget counts from the mean
arrival of the clock at the registers of the block, so the chip's part of a path is its budget, counted
from the same mean (Clocks). At the partition these are its own registers, and at the top the PCLK
registers are all the top's. The top's CLK_CORE budgets count from the mean of every CLK_CORE register
of both levels, which the latency table of the Clock trunk chapter gives (3.565 ns slow and 1.592 ns
fast on release 1.1's build of 16004c1). A session that reads the partitions as timing views, sign-off's among
them and the hand-off constraints with the hand-off Liberty, sees only the top's own registers, about a
third of them, and counts from their mean. The flow therefore closes every CLK_CORE check against
whichever of the two means is worse for it: the later for input setup and output hold, the earlier for
input hold and output setup. The flat timing checks the budgets against the mean of both levels. The
top clocks no CLK_FL register of its own, so its ``phyN_`` ports count from the mean arrival of the
partitions' CLK_FL registers, and the PHY's registers must be clocked with the same insertion. Sign-off
cannot see registers inside a partition's timing view and counts the ``phyN_`` ports from the ideal
edge, which is listed as open. The scan ports count from the mean arrival of their chain's clock, like
the other ports of that clock, and at the top the CLK_FL chains from the ideal edge, since the top has
no CLK_FL register. The tester must therefore change a scan input no earlier than that arrival, which
the latency table gives for each corner, and no later than the budget after it.

.. list-table:: ``bbm_top``
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ns)
     - Output (ns)
   * - ``dma_``
     - CLK_CORE
     - 4.0
     - 4.0
   * - ``phyN_``
     - CLK_FL
     - 4.0
     - 4.5
   * - ``apb_``
     - PCLK
     - 18.0
     - 18.0
   * - ``scan_in``, ``scan_out``, functional mode
     - the chain's clock
     - 4.0
     - 4.0
   * - ``scan_in``, ``scan_out``, shift mode
     - the chain's clock
     - 10.0
     - 10.0
   * - ``rst_core_n``, ``rst_fl_n``, ``presetn``, shift mode
     - CLK_CORE
     - 10.0
     - 
   * - ``rst_core_n``, ``rst_fl_n``, ``presetn``, functional mode
     - none
     - 10 ns to the synchronizers, no hold check
     - 

The shift mode keeps the functional budgets of the ``dma_``, ``phyN_`` and ``apb_`` ports against the
40 ns clocks. ``scan_en`` and ``test_mode`` are held constant in each mode by case analysis.

The partition's budgets are the top's share of each path that crosses a partition pin. They are derived
in the Floorplan chapter (Port budgets) and count from the mean arrival of the partition's own registers
of the clock.

.. list-table:: ``bbm_channel``
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ns)
     - Output (ns)
   * - ``page_``, ``fail_``, ``spare_``, ``redir_``, ``rf_``, ``cmt_``, ``cfg_``, ``busy``
     - CLK_CORE
     - 5.0
     - 5.0
   * - ``phy_``
     - CLK_FL
     - 4.5
     - 5.0
   * - ``scan_in``, ``scan_out``, functional mode
     - the chain's clock
     - 5.0
     - 5.0
   * - ``scan_in``, ``scan_out``, shift mode
     - the chain's clock
     - 12.0
     - 12.0
   * - ``rst_core_n``, ``rst_fl_n``, shift mode
     - CLK_CORE
     - 10.0
     - 

Save DMA
--------

The save DMA must follow the link rules of the Interface chapter (Save DMA link), and one of them is an
obligation that a plain valid/ready source does not meet. Once the DMA has taken a refetch request and
holds a first word that has not been taken and is not the requested page, it must withdraw that word
within 16 cycles, leave ``dma_valid`` low for at least one cycle and send the requested page. Without
the withdrawal the block refuses the held page until the requested pages arrive, and both sides stop.
The DMA must also take refetch requests without waiting for the link and send requested pages in
request order ahead of every new page that it has not started.

Spare cells
-----------

Both levels contain clusters of spare cells, so that a fault found after the base masks can be mended by a
change of the metal layers alone. A cluster can build any two-input function, a 2:1 mux, an inverter pair, a
buffer or a register with reset and scan, and every master in it is one that the level's own netlist uses.
Each cell is named ``spare_cell_K_KIND``, where K numbers the clusters of the level from south to north. A
cluster takes 128.82 um2 of the kit's cell sizes.

.. list-table:: Cluster contents and counts, from release 2.0's routed trials (runs/respin.rst)
   :header-rows: 1

   * - Kind
     - Master
     - Area (um2)
     - ``bbm_channel``, each copy
     - ``bbm_top``
   * - ``nand2``
     - ``sg13g2_nand2_1``
     - 7.26
     - 50
     - 91
   * - ``nor2``
     - ``sg13g2_nor2_1``
     - 7.26
     - 50
     - 91
   * - ``xnor2``
     - ``sg13g2_xnor2_1``
     - 14.52
     - 50
     - 91
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 18.14
     - 50
     - 91
   * - ``inv_a``, ``inv_b``
     - ``sg13g2_inv_1``
     - 5.44 each
     - 100
     - 182
   * - ``buf``
     - ``sg13g2_buf_1``
     - 7.26
     - 50
     - 91
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - 63.50
     - 50
     - 91

The place stage inserts the clusters after global placement and scan stitching, and before the tie cells
are shared. Their anchors start on a diamond lattice of Manhattan radius 100 um, whose points stand 200 um
apart along each axis with alternate columns offset by 100 um, so that every point of the core lies within
100 um of one. A lattice point with no flop within 100 um is dropped, and a kept point moves to the flop
nearest the median of those flops, which takes it off macros, the keep-out and empty rows. A flop still
farther than 120 um from every anchor then gets a cluster of its own, placed on the flop that takes in the
most such flops. The gates of a cluster start in the row above its anchor and the flop in the row below,
and the legalizer moves them to free sites there. The farthest cell of a cluster lies about 12 um from its
anchor, so the 120 um leaves room for that and for legalization below 140 um at placement, and another
10 um for the later stages' moves.

Every flop of a level must lie within 150 um, Manhattan distance, of the farthest cell of a complete
cluster on the final database. A complete cluster holds every kind on its own master, with each output
unconnected and each input on a net. ``scripts/spare_distance.py`` measures this on a level's DEF, and it
also gives the clusters' count and area and their share of the level's standard-cell area (fill and decap
aside). The radius of 100 um sets the partition's clusters near 2% of its cell area. The top keeps the
same radius, but its flops lie in narrow bands across a 4.2 mm die, so its count follows from the distance
rule and its share is higher.

.. list-table:: Final databases of release 2.0's routed trials (runs/respin.rst)
   :header-rows: 1

   * - Level
     - Clusters
     - Spare area (um2)
     - Share of standard-cell area
     - Farthest flop (um)
   * - ``bbm_channel``
     - 50
     - 6,441
     - 1.99% of 323,869 um2
     - 126.8
   * - ``bbm_top``
     - 91
     - 11,723
     - 2.58% of 453,990 um2
     - 131.9

Every input of a spare cell except the flop's clock is tied low through the level's shared tie cells,
which serve up to eight pins each, and every output is left unconnected. The 16 inputs of a cluster take
about two tie cells; in a trial on release 1.2's floorplan the partition had 165 tie-low cells where release 1.2 has 63. The gates
are set dont_touch once the tie cells are shared and their supplies are connected, so that no repair
resizes or removes them. Note that ``global_connect`` passes over a dont_touch cell (ODB-0383), so a
later change that adds or replaces a spare's supply connection must clear the flag first. The flops
cannot be held in the same way, because the tree builder moves every register's clock pin onto its own
nets, which the database refuses for a dont_touch cell. They have no timing path, since their inputs are
constant and their output is open, so no timing repair touches them.

A spare flop's clock pin joins the clock net of its anchor flop before the tree is built. It therefore sits
in the local clock domain, behind the same regional or CLK_FL gate as its neighbours, and the tree builder
balances it with them. Its D, scan input, scan enable and reset are tied low, so it is held in reset and
reads a known 0 in a four-state simulation, and it belongs to no scan chain, because its output drives
nothing. The clock figures of the Clock trunk chapter count the spare flops as registers of their clock
in insertion, skew, latency and the gated share. In a trial on release 1.2's floorplans, 36 of the partition's spare flops are on
CLK_CORE behind the partition's regional gate and 13 behind its CLK_FL gate. At the top, 37 are on the
ungated CLK_CORE branch, which the trunk takes with the other ungated registers, 48 are behind the map
gate and 2 are on PCLK. After the tree stage the spare flops arrive within the spread of their clock's
registers (partition CLK_CORE 1.692 to 1.820 ns against 1.577 to 1.823 ns, slow corner, placement
parasitics).

A metal-only change uses the spares as follows:

#. It starts from the final database of the released build and keeps every cell where it is.
#. For each new gate or register it takes the nearest free cell of the right kind, clears that cell's
   dont_touch, disconnects the inputs that it needs from their tie net and connects them and the output to
   the changed logic. The database refuses to reconnect a pin of a dont_touch cell.
#. A spare flop that becomes a register gets its D input and its reset from the changed logic, and its
   clock pin may move to another leaf net of the same clock. Its scan input and enable stay tied, so it
   stays out of the chains.
#. The changed nets are routed with ``global_route -start_incremental``, ``odb::dbWire_destroy`` on each
   touched net, ``global_route -end_incremental`` and ``detailed_route``, and the result is extracted and
   signed off with the change's own configuration, whose ``[frozen]`` table keeps the base layers.

The procedure has not been run on this design.

Open items
----------

Every open item of both levels, the testbench's among them, stands in signoff/pending with its figure.
They are summarized here with the figures of those rows, and with the items that concern integration and
stand elsewhere. Release 2.0's release build of 7b95d2a signs off the partition (``SIGNOFF PASS
bbm_channel``, mutants 29 of 30 and 19 of 20; runs/release_2_0.rst), so the partition has no row. The top
has not been through sign-off in that build, so the top's sign-off figures below still give the recorded
runs of release 1.2's build of ca03739. Since the
build of bbbaff1 the flat timing passes, which the release build of 513849e missed by 0.038 ns at the fast
corner (runs/clock_reference.rst); on release 1.3's build its hold is +0.028 ns at the fast corner.

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - ``bbm_top:mutants``
     - 23 of 30 and 16 of 20 caught in the top, against 85% and 70% (the recorded run of release 1.2's
       build of ca03739); release 1.3's recorded top run caught 24 of 30 on its own draw
   * - ``bbm_top:slack:hold/*``
     - sign-off counts the ``phyN_`` inputs from the ideal CLK_FL edge, since it cannot see the
       partitions' registers, and reads their hold at -1.507 ns slow and -0.714 ns fast (the recorded run
       of release 1.2's build of ca03739); the reference that this chapter states is the partitions' CLK_FL
       registers (Port budgets), and the flat timing on that reference passes them
   * - ``bbm_top:size``
     - release 2.0's top has 70,951 cells after synthesis, buffers and ties aside (release build of 7b95d2a), against the 48,000
       that sign-off's ``size`` check allows for the 32,000 planned, since it holds 64 refetch records
       (Top level, Refetch records); the chip's placement and power estimates should take the top's
       figures, not the plan's
   * - ``bbm_top:goals:die_area_um2``
     - release 2.0's outline of 4,200 x 2,068.9 um (8,689,380 um2) is over the goal of 7,392,000 um2, and
       the monitor's site is 3.4% of it against about 4% (Floorplan, Outline and Keep-out)
   * - feed points
     - the requirements give none; sign-off fed both ends of every strap, and the ends beside the
       keep-out lie inside the block, where the chip must still bring its supply
   * - monitor connections
     - the keep-out is closed on every layer and lies 60.04 um inside the north edge (release 1.1: 60.08 um), and no route for the
       monitor's supply and signals across the block's north strip has been planned
