Floorplan
=========

SNAKEFLY-BBM is laid out as a wide top, `bbm_top`, with the four copies of the partition `bbm_channel`
side by side along its south edge, channel 0 at the west. Each partition faces its flash PHY pins on the
south edge. The map region and the process monitor keep-out share the strip above the partitions, and the
save DMA and APB enter on the west edge. Every size below is a variable of the flow, set in the Makefile or
at the head of the floorplan script of its level, and the objects are found by master name or by their
connections, never by a fixed list of instance names.

Partition
---------

Outline
~~~~~~~

The partition is 1,000 um wide and 1,008.9 um tall (``CHANNEL_HEIGHT``). The width is fixed by the top,
which must hold four partitions and three 40 um channels in 4,200 um. The height is set so that the
standard-cell utilization, counted over the core less the macros, comes to about 52% on the final database
with the spare cells (Spare cells in the Integration chapter) counted. The core lies 9.6 um inside the die on
the east and west and on whole rows of 3.78 um at the south and north, which gives 980.64 x 986.58 um.

.. list-table:: Height of the partition, ``PAGES_PER_DIE`` = 4, release 2.0's partition trial
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Core area
     - 967,480 um2
     - 1,008.9 um outline
   * - Core less macros
     - 967,480 - 346,610 = 620,870 um2
     - two staging halves and the spare pool
   * - Standard cells after synthesis
     - 14,357 cells, the three SRAMs among them
     - delay-oriented mapping
   * - Standard cells after the clock tree and repair
     - 18,033 cells, 319,525 um2, 51.5%, of which 6,441 um2 are spare cells
     - tree stage (Respin record, Trials)
   * - Standard cells of the final database
     - 18,391 cells, 323,869 um2, 52.2%
     - final stage (Respin record, Trials)

Release 1.1 to 1.3 were 990 um tall, where release 1.3's 316,127 um2 of cells with 2% of spares would have
filled 53.5% and left one row for hold cells, so release 2.0 adds five rows. Release 1.0 was 1,020 um tall:
its tie cells, one on every pin (13,956 um2), and its clock trees' 60 um clusters took the difference (Area
recovery, Tie cells and Repair buffers). The routing channel west of the staging halves (Macros) has no rows
but stays in the core area of the measure.

Macros
~~~~~~

The macros are found by their masters. The two staging halves are stacked at the west edge, 19.2 um
inside the core (``WEST_CHANNEL``), and face each other across a register channel. The first half by
instance name goes north.

.. list-table::
   :header-rows: 1

   * - Macro
     - Master
     - Lower left (um)
     - Orientation
     - Pins face
   * - staging half, north
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 28.80, 759.25
     - R0
     - south, into the register channel
   * - staging half, south
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 28.80, 446.04
     - MX
     - north, into the register channel
   * - spare pool
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - 753.12, 11.34
     - MX
     - north, toward the CLK_CORE logic

The register channel is 93.4 um, the planned 90 um rounded down to the row grid at its south edge. It
holds the write port registers (CLK_CORE) and the read port registers (CLK_FL) of both halves, which sit
at the pins of both SRAMs. The placement has no fences, and the data flow places the logic in three
regions: the CLK_CORE logic (``stage_write``, ``tracker``, ``spare_pool``, ``chan_cfg``) east of the
staging halves under the top-facing pins, the register channel, and the CLK_FL logic (``sequencer`` and
the PHY registers) in the 435 um strip south of the stack, above the PHY pins. Rows are cut 9.6 um beside
and 7.56 um above and below every macro.

The spare pool stands in the south-east corner of the core, at the east end of that strip, with its pins
facing north to the CLK_CORE logic above it. At the east edge level with the south half it left only 58 um
of vertical tracks between the two SRAMs, which global routing overflowed.

The staging halves block Metal2 and Metal3 over their whole area and leave vertical Metal4 only between
their Metal4 columns, so the register channel's traffic to the south strip must pass the south half.
Without a way round its west end, global routing overflowed over the south half. The 19.2 um between the
core's west edge and the stack is therefore a routing channel of 40 vertical tracks on each of Metal2 and
Metal4. It has no rows, from the row cut below the south half to the core's north edge, because rows there
would need supply straps of their own, and it carries wires only. With it, global routing of the
partition ends without overflow (runs/layout_pass.rst).

Pins
~~~~

The PHY pins are on the south edge in the partition pin order below, on Metal2 at a pitch of 4.8 um. The
top places its ``phyN_`` ports straight below them, so the order holds at both levels.

.. list-table:: Partition pin order, south edge, west to east
   :header-rows: 1

   * - Pins
     - x of the first pin (um)
   * - ``phy_ce_n[0]`` to ``phy_ce_n[3]``
     - 96.0
   * - ``phy_cle``, ``phy_ale``, ``phy_we``, ``phy_re``
     - 115.2
   * - ``phy_dq_out[0]`` to ``phy_dq_out[7]``
     - 134.4
   * - ``phy_dq_in[0]`` to ``phy_dq_in[7]``
     - 172.8
   * - ``phy_dq_valid``, ``phy_phase``
     - 211.2
   * - ``clk_fl``
     - 500.16
   * - ``scan_en``, ``test_mode``, then ``scan_in[k]`` and ``scan_out[k]`` in pairs for k = 0 to 15
     - 560.0 to 718.4

``clk_fl`` enters at the middle of the south edge, under the CLK_FL logic that it clocks. The scan pins
are on the south edge too, because the top brings each partition's chains from its own ports straight
below the partition, over the 60 um south strip, instead of across the die. Each chain therefore starts
and ends at the south edge. The scan pins end west of the spare pool.

The top-facing pins and ``clk_core`` are on the north edge east of the staging halves, from x = 720.0 um
to the core's east edge, at a pitch of 0.96 um, alternately on Metal2 and Metal4. Their order, west to
east, is ``rst_core_n``, ``rst_fl_n``, the ``page_`` inputs (valid, sop, cancel, seq, lpn, die, block,
data), ``page_half_free``, ``page_entry_free``, ``clk_core`` (at 800.64 um), ``busy``, and the groups
``redir_``, ``fail_``, ``spare_``, ``rf_``, ``cmt_`` and ``cfg_``. The page words enter nearest the write
ports of the staging halves, and the configuration port at the east end. The resets come in beside them
because the top takes both from its west edge along the same channel.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Joined to
   * - Metal1
     - rails of 0.44 um on every row
     - TopMetal1 by via stacks
   * - TopMetal1
     - vertical straps of 3.2 um, VDD and VSS each at a pitch of 50.16 um, the partition's supply pins
     - Metal1 and Metal5
   * - Metal5
     - horizontal straps of 2.0 um, each net at a pitch of 24 um, over every SRAM only
     - the SRAMs' Metal4 columns ``VDD!``, ``VDDARRAY!`` and ``VSS!``

``VDDARRAY!`` joins VDD. The partition has no ring: the top's TopMetal2 straps cross its TopMetal1 pins.
The floorplan stage fails if a supply pin of any instance is on no net or if ``check_power_grid`` finds a
shape of VDD or VSS cut off.

Port budgets
~~~~~~~~~~~~

Every port toward the top is registered in the partition, and the top drives or samples it from a
register too, across up to 2.9 mm of wire (channel 3). The budget of such a path is divided at the
partition pin. The top's part for channel 3 is the register's clock-to-output (0.3 ns), the buffered wire
(1.8 ns, 1.9 ns with the 5% derate) and the CLK_CORE skew allowed across the levels (0.8 ns), about 3.0 ns,
so it is given 5.0 ns. The partition keeps 10 - 0.3 - 5.0 = 4.7 ns for its port buffer, up to 1 mm of wire
and the register, about 1 ns. A PHY path crosses only the top's 60 um south strip and a port buffer at the
top, about 0.3 ns, so the partition's PHY budgets are the top's plus 0.5 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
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
     - none

Every minimum delay is 0. In functional mode the resets are asynchronous inputs with a bound of 10 ns
(below).

Top
---

Outline
~~~~~~~

The top is 4,200 um wide (``TOP_WIDTH``) and 60 + 1,008.9 + 1,000 = 2,068.9 um tall, 8.689 mm2. It holds a
south strip of 60 um, the partitions, and a north region of 1,000 um (``NORTH_REGION``). The width is set
by the row of partitions and the height follows ``CHANNEL_HEIGHT``. The core lies 9.6 um inside the die on
the sides and on whole rows at the south and north.

The north region holds the keep-out with its halo and the trunk corridor above it, 340 + 2 x 20 + 40 =
420 um, and a band of 580 um below the halo that holds the map region's logic and through which its
traffic reaches the partitions east of it. Most of the top's logic is the 64 refetch records with their
request and commit picks, and their block, page and flag buses run to the intake, the lookup and the
engine across the whole region.

The height is set by the routing of those buses, not by the cells, which fill 28.7% of the core less
macros at placement. Global routing of the placed top on Metal2 to Metal5 without congestion rounds
overflows by 158,466 at 680 um, 39,356 at 850 um and 20,675 at 1,000 um, most of it in the band along the
partitions' north edges, where every top net to a partition ends, and round the keep-out. At 691 um, the
largest north region within the die area goal, it overflows by 161,783, by 135,037 with TopMetal1 open to
signals and by 125,927 with TopMetal2 as well. At 1,000 um the tree stage's database routes globally
without overflow after 11 congestion rounds and detailed routing ends without a violation (runs/mend.rst).
The outline is over the die area goal of 7,392,000 um2, which stands in signoff/pending.

Partitions
~~~~~~~~~~

The partitions are placed R0 at y = 60 um, from x = 39.84 um at a step of 1,040 um, so the channels between
them are 40 um. The first x is the centring offset rounded down to the 0.48 um track pitch, so the
partitions' pins stay on the top's tracks. A partition's channel number is read from the ``phyN_cle``
port on its ``phy_cle`` pin. The south strip holds the PHY port buffers and the CLK_FL distribution from
``clk_fl`` at the middle of the south edge to the four ``clk_fl`` pins.

The top reads an abstract of the partition: a LEF written by ``write_abstract_lef`` from the partition's
database of the stage that ``ABSTRACT_STAGE`` names, and a Liberty view of each corner written by
``write_timing_model``, each in an OpenROAD session of its own. By default the views come from the
partition's final database, so the top is built on the partition as it is handed off. Two edits are made
to the views. The checks on the reset pins become recovery checks, as on the flops behind them, because a
setup check leaves the reset's asserting edge an unconstrained endpoint at the top. From the clock tree
stage on, the views are written with propagated clocks and keep the partition's tree as clock tree path
arcs (1.73 ns on ``clk_core`` at the slow corner). Views from an earlier stage have the clock tree latency
arcs of an unbuffered net of about 2,600 clock pins, which are removed, so the top times the partition
with ideal clocks.

The top's clock tree must be built on views of the partition's tree (``ABSTRACT_STAGE = cts`` or later). An
earlier view gives each clock pin the load of the whole unbuffered net (5.46 pF on ``clk_core``, against
0.16 pF after the tree), and the top's tree then balances its registers against the late arrival at the
partitions' pins. Top figures that rest on these views are estimates.

Keep-out
~~~~~~~~

The process monitor keep-out is the 869.76 x 340 um site given to the chip (295,718 um2), 4% of release
1.0's outline and 3.4% of this one, since it does not grow with the block. Its centre is 150 um east of
the die centre. It lies in the north region with a 40 um corridor between its halo and the die's north
edge for the clock trunk, and a band of 580 um between its halo and the partitions.

.. list-table::
   :header-rows: 1

   * - Item
     - x (um)
     - y (um)
   * - keep-out
     - 1,815.36 to 2,685.12
     - 1,668.86 to 2,008.86
   * - halo, 20 um
     - 1,795.36 to 2,705.12
     - 1,648.86 to 2,028.86

The halo and the keep-out are a hard placement blockage, and no row reaches into them. The keep-out
itself is a routing obstruction on every metal and via layer from Metal1 to TopMetal2, so no signal wire
and no power strap crosses it. The power grid generator cuts its straps at the obstruction.

Map region
~~~~~~~~~~

The two map SRAMs (``RM_IHPSG13_1P_1024x32_c2_bm_bist``, in instance name order from the west) and the
journal (``RM_IHPSG13_1P_256x32_c2_bm_bist``) stand in a row against the north edge of the core, R0 so
that their pins face south, 40 um apart. The journal is nearest the keep-out, and an 80 um trunk corridor
separates it from the keep-out's halo.

.. list-table::
   :header-rows: 1

   * - Macro
     - x (um)
     - y (um)
   * - ``u_map_lookup.u_map0``
     - 384.48 to 801.12
     - 1,719.86 to 2,056.32
   * - ``u_map_lookup.u_map1``
     - 841.44 to 1,258.08
     - 1,719.86 to 2,056.32
   * - ``u_journal.u_journal``
     - 1,298.40 to 1,715.04
     - 1,937.54 to 2,056.32

The lookup, the engine and the refetch records sit in the 651 um between the map SRAMs and the
partitions' north edge at y = 1,068.9 um, and east of them below the keep-out.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Placement
   * - west
     - ``dma_`` (valid, sop, lpn, data, ready, ``dma_rf_``), ``rst_core_n``, ``rst_fl_n``, ``presetn``,
       ``apb_``, then the top's own chains ``scan_in[k]``, ``scan_out[k]`` for k = 0 to 15
     - from y = 1,128.96 um north, 1.26 um apart, alternately on Metal3 and Metal5
   * - north
     - ``clk_core``, ``pclk``
     - at the middle, x = 2,100.0 and 2,109.6 um
   * - south
     - ``clk_fl``, ``scan_en``, ``test_mode``
     - at the middle, x = 2,100.0 um onward, 9.6 um apart
   * - south
     - ``phyN_`` and the chains of partition N, ``scan_in[16N+16+k]`` and ``scan_out[16N+16+k]``
     - straight below the partition pin that each drives or reads

Power grid
~~~~~~~~~~

The top's standard cells have Metal1 rails joined to vertical TopMetal1 straps (3.2 um, 50.16 um pitch
for each net), which stop at the partitions. Horizontal TopMetal2 straps of 10 um run over the whole die,
each net at a pitch of 80 um with 30 um between a VDD and a VSS strap. They are the top's supply pins and
join the partitions' TopMetal1 pins and the top's TopMetal1 straps where they cross. The map SRAMs have the
same Metal5 straps as the partition's SRAMs. A TopMetal2 strap of over 5 um width must keep 5 um from any
TopMetal2 shape that runs beside it for over 50 um (the kit's TM2.bR). The grid generator's channel repair
adds straps in the corridor above the keep-out and in the south strip, spaced by the technology LEF's 2 um,
and where they fall follows the straps' offset from the core's south edge. On the 1,730 um outline an offset
of 40 um put one 4.66 um from the VDD strap below it (the own TM2.bR measurement failed the build of 1cfaecc
on it), 50 um left the south strip's VSS strap too little overlap with the TopMetal1 straps for a via, and
60 um put two straps 2 um apart. The offset is 44 um, which on the 2,068.9 um outline leaves 7.00 um between
the closest pair, the VDD repair strap in the corridor and the keep-out. The keep-out also carries a TopMetal2 obstruction
5 um wider than itself on every side, since the monitor's own TopMetal2 may reach the keep-out's edge: without
it the straps that the keep-out cuts end 2 um from its sides, and at 44 um the repair strap above it lay
3.08 um from it. With both, every strap that the keep-out cuts ends 7.00 um from it on the 2,068.9 um outline. The floorplan stage measures every pair of TopMetal2
shapes, with the keep-out as one, and fails below 5 um or on a crossing that ``pdngen`` leaves without a
via (``PDN-0110``). The floorplan check (``make top-check``, run on demand and not by ``make signoff``)
measures the placed database against the rule as well.

Clock trunk
~~~~~~~~~~~

The CLK_CORE trunk, the CLK_FL H and the delays of the ungated and map branches are placed by the tree
stage. Their plan and their measured arrivals are given in the chapter Clock trunk.

Signal layers
~~~~~~~~~~~~~

Both levels route signals and clocks on Metal2 to Metal5, and TopMetal1 and TopMetal2 carry only the
grid. The top's floorplan still records Metal2 to TopMetal2 in its database, and the route stage narrows
that to Metal5. TopMetal2 is kept free of signals because the technology LEF that the flow reads gives it
only a minimum spacing of 2 um, without the spacing table for wide wires that the kit's own LEF carries
for TM2.bR. The router could therefore lay a signal 2 um from a 10 um strap over more than 50 um. At the
1,760 um outline the top routes globally without overflow on Metal2 to Metal5.

Constraints
-----------

Each level has one constraint file for each mode in constraints/. Every clock and every port has a
driver of ``sg13g2_buf_2``, a load of 10 fF on outputs, an uncertainty of 0.3 ns for setup and 0.05 ns
for hold, and 5% derates on cells and nets, early 0.95 and late 1.05. The port budgets are set against
the mean clock arrival at the registers with ``at_mean_arrival``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
   * - func
     - CLK_CORE on ``clk_core`` 10 ns, CLK_FL on ``clk_fl`` 10 ns, PCLK on ``pclk`` 40 ns (top only),
       asynchronous to one another
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - shift
     - every clock 40 ns, from one tester source in phase, so synchronous
     - ``scan_en`` = 1, ``test_mode`` = 1

At the top, the ``dma_`` ports have 4.0 ns each way on CLK_CORE, the ``phyN_`` inputs 4.0 ns and outputs
4.5 ns on CLK_FL, and the ``apb_`` ports 18 ns each way on PCLK. The scan ports have 4.0 ns in functional
mode and 10 ns in shift mode, each against the clock of its chain (Registers and clocks, Scan chains). The same budgets stand in shift mode, where the resets are also timed as inputs on CLK_CORE
with 10 ns, since the tester drives them while ``test_mode`` bypasses the synchronizers.

Every budget counts from the mean clock arrival at the registers that the port's paths reach, and the
chip's clock unit must give the outside register its clock at that time. At the partition, and for the
top's PCLK ports, these are the level's own registers. The top's CLK_CORE ports count from the mean of
the CLK_CORE registers of both levels. Sign-off and the top's sessions see the partitions as timing
views and take the mean of the top's own registers, so where the flow reads the views it times each
CLK_CORE check against whichever mean is worse for it: the later for input setup and output hold, the
earlier for input hold and output setup. The partitions' figure is the arrival at each ``clk_core`` pin
plus the mean register latency and the register count that the view stage writes. The flow repairs only
the functional mode, so it also gives the resets of both levels the shift mode's bounds, and it leaves
``test_mode`` free with ``scan_en``, so that the resets' paths through the synchronizer bypass to every flop
are timed and repaired within each level. The views have no removal arcs on the reset pins, so the path
from the top's reset ports into a partition's flops is checked by the flat timing in shift mode alone. The top's ``phyN_`` ports reach only
CLK_FL registers inside the partitions, which the top's sessions see as timing views. In the flow, in both
modes, they count from the partition's ``clk_fl`` pin plus the mean CLK_FL register latency inside the
partition that the view stage writes for each corner. A flow session holds both corners, so the late bound
takes the slow corner's latency and the early bound the fast corner's. This is exact for input setup at
the slow corner and input hold at the fast one; input hold at the slow corner reads about 0.9 ns
pessimistic, and output setup at the fast corner and output hold at the slow one read optimistic by as
much, which the flat timing checks, since it counts each corner from its own registers. Sign-off's mean-arrival procedure passes over registers
inside a timing view, so at the top it counts these ports from the ideal CLK_FL edge, which is listed as
open. The flat timing sees the partitions' registers and counts these ports from them, as the flow does.
The scan ports count from the mean arrival of their chain's clock like the other ports of that clock,
which at the top is the ideal edge for the CLK_FL chains, and their hold delay is kept.

A capture cycle in test mode must pulse CLK_CORE and CLK_FL in separate cycles, or the patterns must mask
the crossing captures. Pulsed together from one tester source, CLK_CORE reaches the partitions' registers
about 1.8 ns after CLK_FL at the slow corner (1.4 ns before the partitions' CLK_CORE was delayed to the
map branch), so a crossing capture could take the value launched by the
same pulse. No mode times capture; the shift mode's crossing exceptions below rest on no scan flop
loading D while ``scan_en`` is high. The flow still repairs hold on the top's PCLK and CLK_CORE crossing
(``::flow_hold_crossings``), which keeps the APB crossing captures safe in a capture cycle that pulses
both.

The modes have these exceptions, each with its reason beside it in the file.

.. list-table::
   :header-rows: 1

   * - Mode and level
     - Exception
     - Reason
   * - func, both
     - ``set_max_delay`` 10 ns ``-ignore_clock_latency`` and ``set_false_path -hold`` from the resets
     - asynchronous inputs released through synchronizers, only the wire is bounded
   * - func, partition
     - the same pair between CLK_CORE and CLK_FL, both ways
     - half toggles, Gray-coded descriptor and status FIFOs and the far-side resets end in synchronizers,
       and the configuration read on CLK_FL is static while the channel is stopped
   * - func, top
     - the same pair between PCLK and CLK_CORE, both ways
     - the APB request and acknowledge toggles end in synchronizers and hold the words that they carry
   * - shift, partition
     - the same pair from the registers of one clock to the D pins of the other clock's crossing
       captures, both ways
     - no scan flop loads D while ``scan_en`` is high
   * - shift, top
     - the same pair between the PCLK and CLK_CORE registers and the D pins of the APB crossing captures
     - as for the partition

The crossing captures are the first stage of each ``sync_bit`` and the registers that a synchronized
flag or pointer qualifies or that read static settings, the endpoints of the crossings that sign-off
lists for the level. They are found by query: the wrapper's ``stage[0]`` cells among each clock's
registers, and the qualified registers by name. Without these exceptions the shift mode times the
crossings as synchronous, and because CLK_CORE reaches the partitions about 1.5 ns after CLK_FL, flat
timing of the second layout pass missed hold at 76 CLK_CORE captures by up to 1.341 ns (run record
Crossings in scan shift). In shift mode the SCD pins of the captures, and paths from ports into their D
pins, keep their checks. The scan shift simulation puts random values on the D pin of every crossing
capture while it shifts (Verification, Scan shift). No path between clocks is cut outright.

The constraint files hold what sign-off reads and nothing else. The flow reads its own file for the level
and mode after them (flow/bbm_top/func.sdc.tcl, flow/bbm_top/shift.sdc.tcl, flow/bbm_channel/func.sdc.tcl),
which sets the port delays again with the offsets above wherever the partitions' views are read with a built
tree. The flow changes the functional constraints in two more ways of its own, which sign-off never sees. It
sets ``::flow_hold_crossings``, under which its own file takes back the hold false paths between the clocks
and from the top's resets, so the flow repairs the crossings' hold, although no mode of sign-off checks it. It also lifts the case
analysis on ``scan_en``, so that repair sees the hold of the shift paths, and times no path from
``scan_en``, because the tester holds the enable steady around every capture edge. An input delay of 0 ns instead made the enable miss hold at the SCE pins of the top's
tree by up to 4.08 ns. The checks of the flow after placement put the case analysis back.

Flow
----

The flow is one Yosys or OpenROAD script for each stage in flow/, driven by make, with a checkpoint
database and a short report for each stage in ``build/<level>/``. Every tool runs with 4 threads, except
routing and the ECO stage, which run with ``THREADS`` (8 by default) so that their runs repeat exactly.

.. list-table::
   :header-rows: 1

   * - Target
     - Work
   * - ``channel-synth``, ``top-synth``
     - Yosys: the level's file list (rtl/files_channel.f, rtl/files_top.f) through read_slang, flat
       synthesis, flops mapped to the slow corner, a delay-oriented ABC script with sizing; the RTL's clock
       gates kept as instantiated. The top reads the partition's RTL as a black box. Then the netlist is
       linked into ``synth.odb``.
   * - ``channel-floorplan``, ``top-floorplan``
     - outline, rows, tracks of 0.48 um (x) and 0.42 um (y) on Metal1 to Metal5, macros, pins, row cuts,
       power grid, and the checks of macros and supplies
   * - ``channel-place``, ``top-place``
     - every flop swapped for ``sg13g2_sdfrbpq_1``, tie cells beside their pins, timing-driven global
       placement, sixteen scan chains stitched by location, tie cells shared by up to eight pins within
       100 x 50 um, port buffers, repair of slew, capacitance and
       fanout, detailed placement, the endpoint check and a timing report at the slow corner
   * - ``channel-cts``, ``top-cts``
     - at the top, each partition's regional gate moved to 12 um north of its partition's ``clk_core``
       pin and the CLK_CORE trunk placed (chapter Clock trunk). Then clock trees of buffers, at the top
       the branch delays, and repair of slew, of setup at the slow corner and of hold at both corners
       without giving up setup
   * - ``channel-route``, ``top-route``
     - global routing on Metal2 to Metal5 with more capacity kept on the vertical layers, repair against
       its parasitics, antenna repair by diodes alone, filler and detailed routing
   * - ``channel-final``, ``top-final``
     - the ECO stage's rounds (flow/eco_rounds.py) on the routed database, then the final database, DEF,
       netlist, parasitics at each corner and GDS
   * - ``channel-abstract``
     - the partition's LEF and its slow, typical and fast views for the top, from the stage that
       ``ABSTRACT_STAGE`` names
   * - ``channel-modes``, ``top-modes``
     - the placed design read with each mode's constraints, checked and timed at the slow corner
   * - ``channel-check``, ``top-check``
     - scripts/check_floorplan.py on a report written from the placed database
   * - ``ci-flow``
     - the partition through placement, its modes and its floorplan check

A stage is redone when the content of its inputs changes, never for a date. make computes a SHA-256 stamp
for each stage from its scripts, constraints, settings, the RTL named in the file list and the stamp of
the stage before, and rewrites a stamp file only when its hash changes. Settings are hashed by their text
and files by their content alone, without their paths, so a build folder keeps its stages when it moves.

Every stage that reads routed wires extracts them as sign-off does (flow/parasitics.tcl): one
extraction by the kit's rules, written once for each corner with its capacitance scaled by 1.12 at the
slow corner, 1 at the typical corner and 0.88 at the fast one. The cells' timing views are the flow
platform's copy, which sign-off also reads. The parasitics are read before the constraints and again
after them, because the port budgets' reference register is chosen when the constraints are read. On
the final layouts the flow's slacks, loads and slews then equal sign-off's (runs/closure.rst,
Parasitics and timing views). The extraction runs in an OpenROAD session of its own (flow/extract.tcl),
which writes no database, because extraction drops the router's patches from the wires in memory, and
lists every miss at the two corners: setup endpoints at the slow corner, hold endpoints at the fast one,
and pins over a slew, capacitance or fanout limit (antenna diodes left out of a fanout, as sign-off
counts it).

The ECO stage runs in rounds on the routed database (flow/eco_rounds.py). Each round (flow/eco.tcl)
reads the last stage and its parasitics over placement estimates, so that a net which the repair
changes is estimated from its placement; without the estimates the repair took such a net by wire load
and left long nets on ``sg13g2_buf_1`` cells, 1.86 ns of slew at the partition's SRAM address pins
against 0.595 ns. A net whose extracted wire misses slew or capacitance at its driver gets an
``sg13g2_buf_8`` beside the driver (an ``sg13g2_buf_16`` behind a strong buffer), and a net whose driver
passes but whose far loads miss gets a buffer beside those loads. An SRAM clock pin that arrives more
than 0.3 ns before the mean of its clock's registers gets buffers in front of it, since the tree builder
puts a gate's SRAMs on a tree of their own and balances it against nothing; at the top the map SRAMs
and the journal were clocked 1.18 ns early. The round repairs slew, capacitance and fanout with the
case analysis on ``test_mode`` lifted for that repair alone, since the timer gives a constant net no
slew and the top's ``test_mode`` net, which reaches all four partitions, read 6.2 ns in sign-off. It
then gives a register whose clock pin reads over 150 ps at the slow corner a clock buffer of its own,
repairs setup and hold, and buffers the misses that are left once more. The margins (0.1 ns of setup
and 0.02 ns of hold over the release bars of +0.25 ns and +0.020 ns, 5% of slew and capacitance) are for
the nets that the round itself makes or moves,
which it can judge only by placement estimates. Only the nets of cells that the round adds, resizes or
moves are routed again, and up to three rounds of diodes on the routed wires then mend the antenna
violations that detailed routing leaves.

Each round's result is extracted and its misses listed. Rounds go on until no miss is left, and stop
after two rounds in a row without a new fewest or after eight. The round with the fewest misses becomes
the stage's database with its list. At the top a mend follows the rounds where that list holds slew or
capacitance misses (``flow/eco_mend.tcl``): each such net is mended at its driver alone, a buffer
replaced by the smallest buffer whose capacitance limit at the slow corner is at least 1.5 times the
net's load there, any other driver given a buffer beside it that takes over the routed wire. Nothing else
is repaired, so that only the mended cells' nets and those of the cells that legalization moves are
routed again; a whole round also repairs setup and hold to its margins and routes every changed cell's
nets again, and an untouched net beside those can gain enough coupling to miss in turn. The mend's result
is extracted and judged like a round's, and becomes the stage's database where it has fewer misses. The
partition's rounds leave none, and its stage is without the mend. Misses left on that list do not stop the build: the final stage,
the views and sign-off go on, and the own check ``eco_misses`` (``make measure-eco``), which ``make
signoff`` runs, fails on each one unless signoff/pending lists it.

The flow stops on any of these:

* a warning of the timer while it reads a constraint file, which is how a name that matches nothing shows
* an endpoint that no clock or ``set_max_delay`` constrains on both edges, except a scan output that no
  chain reaches yet, which is named in the report
* a macro off the core, off the manufacturing grid, not fixed, overlapping another, in the keep-out or in
  another orientation than planned
* a supply pin on no net, or a VDD or VSS shape that ``check_power_grid`` finds cut off
* an illegal placement after detailed placement

The floorplan check holds the placed design to the targets of this chapter: utilization, macro
positions, orientations and pin sides, the partition pin order at both levels, the edges of every pin
group, the keep-out and its halo, the partitions' channels, the trunk corridor, the TopMetal2 spacing, the
routing layers and supply pin layers against the locked limits. It also holds the scan chains of the
flow's chain list to the placed scan flops: at most 300 flops a chain in the partition and 600 at the top,
every scan flop in one chain, and
no chain ending on a synchronizer's first stage. Wire layers are reported as skipped until a net has
wires, and the check fails once one has.

Results
-------

.. list-table:: ``bbm_channel``, flow at commit 6621509 with CHANNEL_HEIGHT = 1020 and WEST_CHANNEL = 19.2
   :header-rows: 1

   * - Stage
     - Standard cells
     - Utilization
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Routing
   * - placement
     - 18,453
     - 47.1%
     - +1.474
     - -0.395
     - 
   * - clock tree and repair
     - 19,300
     - 52.2%
     - +1.38
     - +0.05
     - 
   * - global routing and repair
     - 
     - 
     - +0.30
     - -0.01
     - no overflow
   * - detailed routing
     - 
     - 
     - 
     - 
     - 0 violations, 6 antenna nets
   * - ECO stage, a68bc5b
     - 19,621
     - 52.7%
     - +0.45
     - +0.04
     - no antenna net
   * - ECO stage of 3e9b0c5 on the same routed database
     - 19,654
     - 52.8%
     - +1.14
     - +0.04
     - no antenna net

The partition has 14,419 cells after synthesis, the three SRAMs among them, and 2,616 flops in 16 scan
chains. Placement is timed with ideal clocks at the slow corner (1.08 V, 125 C) and repairs no timing,
and hold is not repaired before the clock tree. After the tree, clocks are propagated and hold is the
worse of the slow and fast corners. The ECO stage is timed on the flow's nominal extraction.

The recorded sign-off run of the database of 3e9b0c5 passes 26 checks, among them DRC, LVS, routing,
antenna, slack (setup +0.861 ns, hold +0.057 ns), clocks and static IR drop (0.037% on VDD against
1.5%). Slew on three nets and the mutant score are open.

.. list-table:: ``bbm_top``, NORTH_REGION = 680, on the partition's final views
   :header-rows: 1

   * - Stage
     - Flow
     - Standard cells
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Routing
   * - placement
     - 3e9b0c5
     - 24,174
     - +0.629
     - +0.002
     - 
   * - clock trunk, CLK_FL H, trees and repair
     - 9d8b6a5
     - 25,782
     - +0.35
     - +0.05
     - 
   * - global routing and repair
     - 9d8b6a5
     - 
     - -0.45
     - +0.04
     - no overflow
   * - first ECO round
     - c13a0bf
     - 
     - -0.45
     - -0.02
     - 0 violations, no antenna net
   * - second ECO round
     - 406056b
     - 
     - +0.11
     - +0.04
     - 0 violations, no antenna net

The top has 19,817 cells after synthesis with its three SRAMs and four partitions. Its figures rest on
the partition's views. Sign-off on the second round's database misses setup by 0.582 ns on four
commit-order paths, which the flow's nominal extraction reads at +0.11 ns. The runs behind these figures
are recorded in runs/second_pass.rst, the first pass in runs/layout_pass.rst and the earlier placements
in runs/placement.rst.

The closure pass rebuilt both levels with the corner extraction, the platform's timing views and the ECO
rounds. The partition's ECO stage ended with no miss in three rounds and its sign-off run passes every
check but mutants (setup +0.268 ns, hold +0.043 ns). The top's ended with no miss in three rounds; its
sign-off passes setup (+0.018 ns), DRC and LVS, and misses hold at the PHY inputs, which it counts from
the ideal edge, and the load of one SRAM output pin whose limit the flow's timer did not read. These runs
are recorded in runs/closure.rst.

Measurements
------------

The sign-off command does not measure the partition utilization, the channels between the partitions,
the TopMetal2 spacing or the share of gated CLK_CORE registers, so two scripts of the project do.
``make measure-layout`` runs scripts/measure_layout.tcl in OpenROAD on the final databases of both
levels, or on those of another stage with ``STAGE=place``. ``make measure-tm2`` runs
scripts/tm2_spacing.py in KLayout on the final GDS of both levels, the top's with the partition merged
in. Each script prints ``FIGURE`` lines, writes its report to build/measure/ and exits with 1 when a
figure is over its bar. It also fails when an input cannot be read: a missing or unreadable file, a top
without the four partitions, a clock that reaches a cell the trace does not know, or a GDS without
TopMetal2 shapes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Read from
     - Definition
     - Bar
   * - ``partition_utilization_pct``
     - ``bbm_channel`` database
     - Standard-cell area over the core area less the area of the SRAM macros. Fill and decap cells
       (LEF class CORE SPACER) are left out, and so are taps (CORE WELLTAP), of which the kit has
       none. Tie cells and antenna diodes count.
     - 47 to 57% on the final database, reported only on earlier stages
   * - ``partition_die_area_mm2``, ``top_die_area_mm2``
     - both databases
     - die outline
     - none
   * - ``partition_gap_max_um``
     - ``bbm_top`` database
     - widest gap between the boxes of neighbouring ``u_chanN`` instances, which must also overlap in y
     - at most 40 um
   * - ``<cell>_tm2_br_violations``
     - GDS of both levels
     - pairs of TopMetal2 shapes that break the kit's TM2.bR as the power grid section states it
     - none
   * - ``clk_core_gated_pct``
     - both databases
     - CLK_CORE registers behind a regional gate over all CLK_CORE registers, across both levels
     - at least 75%
   * - ``top_tm2_margin_<edge>_um``
     - ``bbm_top`` database
     - space between the die edge and the nearest TopMetal2 supply wire, for each edge, which the chip's
       own TopMetal2 outside the block sees
     - none

The clock trace starts at each level's ``clk_core`` port and follows the net through buffers and
inverters, as their Liberty functions name them, and through ``sg13g2_slgcp_1`` gates. A register is a
cell whose pin is a register clock in Liberty, so latches count with the flops. A register behind a gate
is gated. At the top each ``u_chanN/clk_core`` pin must be reached through a regional gate, and it adds
the partition's own CLK_CORE registers, counted on the partition's database, so the partitions count four
times. SRAM clock pins are listed in the report and not counted.

TopMetal2 is read as its drawing layer less the inductor layer, with straps, rings and signal wires
merged. The layer numbers are taken from the kit's layer properties (sg13g2.lyp) and named in the report,
TopMetal2 drawing being 134/0. A part is wide when it is more than 5 um wide, found by opening the layer
by 2.5 um, and a pair runs side by side when the projection of one edge onto the other exceeds 50 um.
TopMetal2 fill (134/22) is counted but not measured, as in the kit's own deck. The partition routes below
TopMetal2, so its GDS is accepted without TopMetal2 only if it holds TopMetal1 shapes, and no pair is
measured in it. The partition's shapes under the top's straps are measured in the merged top GDS.

``make measure-selftest`` writes bad inputs into build/measure/cases/ with the scripts in tests/cases/
and expects each run to exit with 1 and to name its fault. The layout cases are edited copies of the
placed databases.

.. list-table::
   :header-rows: 1

   * - Case
     - Bad input
     - Failure expected
   * - ``sparse``
     - every second standard cell of the partition removed, judged as final
     - utilization 17.9%, outside the band
   * - ``wide_channel``
     - ``u_chan2`` moved 20 um east
     - channel of 60 um between ``u_chan1`` and ``u_chan2``
   * - ``ungated``
     - ``u_chan1/clk_core`` joined to the clock ahead of its gate
     - the partition reached without a gate, and 70.1% gated
   * - ``missing_partition``
     - ``u_chan3`` removed
     - the top holds only three partitions
   * - ``missing_database``
     - a database path that does not exist
     - the database cannot be read
   * - ``tm2_4um``
     - two 10 um TopMetal2 straps 4 um apart over 60 um
     - one TM2.bR pair at 4 um
   * - ``tm2_none``
     - a GDS with TopMetal1 shapes only
     - no TopMetal2 shape
   * - ``tm2_missing``
     - a GDS path that does not exist
     - the GDS cannot be read

The same straps 5 um apart must pass, in a GDS that also holds two legal pairs at 4 um: a 2 um line
beside a strap over 40 um, and two 4 um lines over 60 um.

.. list-table:: ``make measure-layout STAGE=place`` at c621d1c, placed 1,065 um databases without scan
   :header-rows: 1

   * - Figure
     - Value
   * - partition standard cells
     - 16,161 cells, 242,558 um2
   * - partition core less macros
     - 1,023,082 - 346,610 = 676,472 um2
   * - partition utilization
     - 35.9%
   * - die area, partition and top
     - 1.0650 and 6.7410 mm2
   * - channels between the partitions
     - 40.00 um each
   * - CLK_CORE registers at the top
     - 3,202, of which 1,315 ungated
   * - CLK_CORE registers in a partition
     - 1,841, all behind the top's gate of that channel
   * - gated CLK_CORE registers
     - 9,251 of 10,566, 87.6%

The utilization at placement is not held to the band, because the final database adds clock trees, scan
flops and timing repair.

.. list-table:: ``make measure-layout`` and ``make measure-tm2`` at 8a913ae, final databases and GDS of the first full pass
   :header-rows: 1

   * - Figure
     - Value
   * - partition standard cells
     - 19,643 cells, 333,347 um2
   * - partition core less macros
     - 978,600 - 346,610 = 631,990 um2
   * - partition utilization
     - 52.7%
   * - die area, partition and top
     - 1.0200 and 7.3920 mm2
   * - channels between the partitions
     - 40.00 um each
   * - gated CLK_CORE registers
     - 9,251 of 10,566, 87.6%
   * - TopMetal2 pairs against TM2.bR
     - none on the top's merged GDS or the partition's
