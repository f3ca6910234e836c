Clock trunk
===========

CLK_CORE enters `bbm_top` at the middle of the north edge and must reach five regional gates, one at
each partition's ``clk_core`` pin along the partitions' north edge and one for the map region. The
process monitor's keep-out lies across the straight way from the entry to the partitions, so the trunk
goes round it on its west side and then splits on an H whose four ends are the partition gates. Every
partition gate lies behind the same number of equal stages, and the map gate behind as many, so that
the five arrivals stay within 150 ps of each other. CLK_FL comes to the four partitions on an H of its
own along the south strip.

The trunk is not built by the tree builder. The tree stage (flow/cts.tcl) first moves each partition
gate to 12 um north of its partition's ``clk_core`` pin and then runs flow/bbm_top/trunk.tcl, which
places the trunk's buffers and connects them before the tree builder makes the trees below the gates.

Route
-----

The trunk runs in four legs, each a straight line:

1. From an entry buffer 10 um inside the core's north edge, straight below the ``clk_core`` port, west
   along the edge.
2. South in the trunk corridor, 40 um west of the west edge of the keep-out's halo, which is the middle
   of the 80 um corridor that the floorplan leaves between the journal and the halo.
3. Along the row 20 um above the partitions' north edge, east to the root of the H.
4. From the root, the H's arms run west and east along the same row to two branch points, and from each
   branch point a leg runs to each of the two partition gates on its side.

The root lies midway between the ``clk_core`` pins of ``u_chan1`` and ``u_chan2``, the west branch point
midway between those of ``u_chan0`` and ``u_chan1``, and the east branch point midway between those of
``u_chan2`` and ``u_chan3``. The map gate hangs on the west branch point: its leg runs 160 um north from
it, and the gate is placed 12 um north of the leg's last stage. The ungated branch leaves the root
through one buffer placed 12 um north of it.

Each leg carries ``sg13g2_buf_16`` stages at equal spacing, as many as its length divided by 400 um,
rounded up, with the last stage at the leg's end. The path from the entry to the root is counted as one
leg, so its stages may turn the corners of the corridor. Both arms have the same length, and so have the
four legs to the partition gates, so every partition gate is reached through the entry buffer, the same
number of stages to the root, to the branch point and to the gate. The map gate's leg is shorter than a
partition gate's, but it has as many stages.

On the final database of the second layout pass the path to the root holds five stages, each arm three
and each leg two, so every regional gate is reached through eleven buffers. The stage table below gives
their places and spacing. The map gate stands 490 um from the last stage of its leg instead of 12 um
north of it. It stood there already in that run's tree stage database, so a step of the tree stage after
the trunk script moved it. Its arrival still lies within those of the partition gates.

The gate comes in one size, ``sg13g2_slgcp_1``, and the partition's ``clk_core`` pin loads it with
0.15 pF, so a gate that drove the pin itself gave it about 0.96 ns of slew at the slow corner. The
partition's tree latency then lay about 0.2 ns from the figure of its timing view, which is measured at a
sharp edge and is the target of the ungated and map branches (Branches). The trunk script therefore puts
an ``sg13g2_buf_16`` 6 um north of each partition's pin, between the gate and the pin. On the release
build's tree stage this took the slew at the pins from 0.96 to 0.08 ns and their arrival at the slow
corner from 2.68 to 2.26 ns. The map gate drives an ``sg13g2_buf_16`` 6 um from it in the same way, and
the buffer drives the gate's net ``gclk_map``, whose two roots the tree builder places about 450 um away
on either side. The tree builder also moves that buffer to the root of the register tree, 1,100 um from
the gate at the 1,000 um north region, so the tree stage puts it back beside the gate before the branches
are balanced.

The script finds every object by query. The regional gates are the ``sg13g2_slgcp_1`` cells on the
``clk_core`` net, and each gate's index is read from its instance name (``g_gate[N]``), gate 4 being the
map gate. The end of a partition gate's leg is the ``bbm_channel`` pin that the gate's output net
reaches. The corridor is placed against the floorplan's placement blockage, which is the keep-out's
halo, and the entry against the ``clk_core`` port. Every other load of the ``clk_core`` net becomes a
load of the ungated branch. The script stops when it finds other than five regional gates, a gate that
drives no partition, or no halo.

CLK_FL
------

CLK_FL reaches the four partitions' ``clk_fl`` pins on an H of the same cells along the row 20 um below
the partitions, from a buffer at its entry on the south edge through a root midway between ``u_chan1``
and ``u_chan2``, with the same rule of stages on each arm and leg. The tree builder's own CLK_FL tree
had brought the edge to the pins at 2.05 ns at the slow corner, after a long last wire of 0.44 ns, and
the H brings it at 1.16 to 1.17 ns on the same placement (runs/second_pass.rst). In the second layout
pass the H has one stage from the entry to the root, three on each arm and two on each leg. Each
partition gates its CLK_FL behind its own ``sg13g2_slgcp_1`` inside the partition.

Branches
--------

The tree builder makes only the trees below the trunk, those of the ungated branch, of the map gate's
output and of PCLK, and it balances none of them against another. The map branch's tree, over 1,887
registers and the map region's three SRAMs, is the deepest, and no delay at its root can make it
earlier. In release 1.0 its paths ran through 11 to 12 buffers (the tree builder's ``Path depth 11 - 12``).
Release 1.1 clusters its leaves over 100 um and puts wire buffers every 400 um (runs/area_recovery.rst),
and the tree builder reports five buffers on every path (``Path depth 5 - 5``). The partitions are therefore delayed to it first: equal chains of
``sg13g2_buf_8`` go in front of each partition's pin driver, a few at a time, until the partitions' mean
arrival at the slow corner comes within 60 ps of the map branch's registers. The ungated and the map
branches are then delayed at their roots by ``sg13g2_buf_8`` cells in the same way until their registers
come within 60 ps of the partitions'. The tree builder hangs the map region's three SRAMs near the roots of the
map branch, about 1.1 ns before its registers, which takes that time from every path into an SRAM, so each
SRAM's clock pin then gets a chain of ``sg13g2_buf_8`` beside it until it too comes within 60 ps of the
partitions'. The partitions' figure is the arrival at each partition's
``clk_core`` pin plus the mean late register latency inside the partition, which the view stage writes
beside each timing view, characterized at the slew of the top's pin drivers and without the
constraints' port drivers. In the tree stage of release 1.1's build (16004c1) the partitions took three
buffers each and came to 3.713 ns, the map branch took none at 3.725 ns, and the ungated branch took
fourteen and came to 3.743 ns (the build of bbbaff1: seven buffers each and 4.288 ns, 4.286 ns, twelve
and 4.321 ns). A clock net that the tree builder leaves
with more than eight loads has its loads split between new buffers of eight. Each step prints the
arrivals that it reached in the tree stage's log.

Trim on the routed wires
------------------------

Equal stages and lengths balance the arms only as far as their wires are alike, and the router chooses
each trunk net's layers. In the closure pass the tree stage estimated the five gate inputs within 37 ps
of each other, and on the extracted wires of the routed database the west arm's three gates arrived up
to 149 ps after the east arm's two at the slow corner. In the second pass the same trunk had 65 ps.
The difference comes with the routes, which the tree stage does not see. Each round of the ECO stage (flow/eco.tcl) therefore
reads the five gate inputs' late arrivals at the slow corner on the extracted wires of the database it
starts from. A gate more than 50 ps before the latest of the five gets a buffer beside it in front of
its CLK input; of the sizes ``sg13g2_buf_1`` to ``sg13g2_buf_16``, the one whose own delay comes nearest
to the gap is kept, and a second is added where 50 ps or more is still left. A buffer that would leave
its gate within 10 ps of where it stood is taken out again. The buffers are named ``ecotrunktrim``,
and the round prints each gap with the size chosen. The next round measures the result on its own
extraction, and the stage table below lists the buffers as stages of their gates' paths.

On the final database of the closure pass, read in the same way, gates 2 and 3 were 149 and 143 ps
early; one ``sg13g2_buf_4`` in front of each brought the estimate of the five within 28 ps. That was a
trial on that database, not a built layout. In the release build's first ECO round the two were 76 and
71 ps early and got an ``sg13g2_buf_16`` each; the same step tried on that routed database put the
estimate of the five within 34 ps, and the second round found every gate within 50 ps of the latest
on the first round's extraction. On the final database of the release build of 513849e, which
took the same trim in its first round, ``make clock-plan`` reads the five within 49 ps at the slow
corner and 13 ps at the fast one. In the build of bbbaff1 the trim put eight buffers over its first
three rounds, and ``make clock-plan`` reads the five within 39 ps at the slow corner and 25 ps at the
fast one. In release 1.1's build of 16004c1 both ECO rounds found every gate within 50 ps of the latest
and put no buffer, and ``make clock-plan`` reads the five within 47 ps at the slow corner and 33 ps at the
fast one. Releases 1.2 and 1.3 keep that top layout. The tables below come from release 1.3's build, whose
partition is the time-out ECO's (runs/eco_timeout.rst): the trunk reads the same, and the insertion over
both levels 4.156 ns against 4.149 ns.

Measurements
------------

The tables below are measured by ``make clock-tree`` on the final netlists of both levels, linked flat
with their extracted parasitics, as the chapter Registers and clocks (Clock tree measurements) gives.
``make clock-plan`` runs it and writes the tables from its reports and from the top's final DEF, which
gives each stage's location. The location is the lower left corner of the cell, and the distance from
the stage before is measured between those corners along x and y. Arrivals are the late and early
arrival of the rising edge, counted from the edge at the clock port, with the derates of the
constraints.

The stage table follows the path to each gate in turn and names the gates that each stage serves. The
regional gates' arrivals and their spread, the enable slacks and the clock figures are given for both
modes and both corners. The latency table gives, for the clock unit that drives each port, the earliest
early arrival, the mean and the latest late arrival over the registers of both levels.

.. include:: clock_plan.inc
