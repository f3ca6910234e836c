Second layout pass
==================

This pass built the planned CLK_CORE trunk and a placed CLK_FL H at the top, changed the ECO stage so
that it repairs against the extracted wires, and laid the top out on the partition's final views.
Figures are at the slow corner unless a corner is named. Flow figures after routing rest on the flow's
nominal extraction and are estimates; sign-off extracts its own and scales capacitance by 1.12 at the
slow corner.

Partition
---------

The partition was taken again from its routed database of the first pass (flow ff0c1e1 through
routing) through the ECO stage, the final stage and its views, with the flow of 3e9b0c5.

The first pass's sign-off run had found the south staging half's ``B_ADDR`` pins at 1.862 ns of slew
against the SRAM's 0.595 ns. The ECO stage had read the extracted wires alone, so its repair estimated
every net that it made by wire load::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

On the final database ``B_ADDR[1]`` hung on ``fanout8099``, an ``sg13g2_buf_1`` 300 um from the SRAM
that the repair had added. Placement estimates are now made first and the extracted wires read over
them. In the other order, after ``global_route -start_incremental``, the repair stopped with
``[ERROR EST-0104] inconsistent parasitics state``.

.. list-table:: Partition ECO stage
   :header-rows: 1

   * - Run
     - Change
     - Slew misses, flow
     - Hold WNS, flow (ns)
     - Result
   * - first pass, ff0c1e1
     - 
     - 15 (``B_ADDR[1]`` 1.69 ns)
     - 
     - sign-off: ``B_ADDR[1]`` 1.862 ns, one clock pin at 190.7 ps
   * - this pass, first try
     - a buffer beside each driver of an extracted miss after the repair; a clock buffer for each
       register clock pin over 150 ps
     - 4 (``B_ADDR[1]`` 2.22 ns)
     - -0.13
     - the repair's new ``sg13g2_buf_1`` nets kept their misses; the clock buffers also took two
       SRAM ``A_CLK`` pins and delayed them by 0.20 ns, so the SRAMs' data inputs missed hold
   * - this pass, second try
     - placement estimates under the extracted wires; SRAM clock pins left alone
     - 2 (``B_ADDR[3]`` 0.70 ns)
     - -0.15 on the same SRAM inputs, from the clock buffers being added after hold repair
     - 
   * - 3e9b0c5
     - the buffer pass also before the repair, the clock buffers before setup and hold repair
     - 2 (``B_ADDR[3]`` 0.70 ns)
     - +0.04
     - the database of this pass

``signoff run signoff/bbm_channel.toml`` on that database (commit 3e9b0c5, not recorded) passed 23
checks. The worst setup over both modes and every corner is +0.861 ns and the worst hold +0.057 ns, the
clock pins reach 69.2 ps at most at the typical corner, and IR drop is 0.037%. The shift-mode hold and clock-slew rows of
the first pass pass now. Electrical misses remain on three nets: ``B_ADDR[3]`` of both staging halves
at 0.764 ns against 0.595 ns, and two gates at 2.61 and 2.55 ns against 2.507 ns. All three nets were
made or rerouted by the ECO stage after the extraction that it read. The buffer pass of this run looked
nets up by the timer's unescaped names and passed over any net with brackets in its name; c13a0bf
corrects that. The second ECO round of 406056b was not run on the partition in this pass.

Top clock trunk
---------------

The trunk was first tried on the first pass's top placement, on the first pass's final partition views,
with the tree stage run by hand.

.. list-table:: Trunk trials, first-pass placement
   :header-rows: 1

   * - Stage spacing
     - Stages to a partition gate
     - Gate CLK arrivals (ns)
     - Partition register target (ns)
     - Tree-stage setup WNS (ns)
   * - tree builder's own tree, 6621509
     - 
     - 1.452 to 2.225 after routing (0.591 spread)
     - 
     - -0.54
   * - 260 um
     - 15
     - 2.077 to 2.097
     - 4.713
     - -0.03
   * - 400 um
     - 11
     - 1.832 to 1.859
     - 4.473
     - -0.03

The 400 um spacing was kept, since it brings the partitions' registers 0.24 ns earlier. On this pass's
placement the tree stage put the five gate inputs at 1.837 to 1.865 ns, the ungated branch behind 11
delay buffers at a mean of 4.398 ns and the map registers, with no delay, at 4.443 ns, against a target
of 4.415 ns. The PCLK root, at a fanout of 16, was split in two.

CLK_FL
------

On the same placement the tree builder's CLK_FL tree reached ``u_chan3/clk_fl`` at 2.05 ns, the last
0.63 ns and 0.44 ns in one buffer (``wire12463``) and its long wire, and the PHY output ``phy3_ce_n[3]``,
whose budget counts from the ideal edge, missed setup by 0.03 ns. The placed H brought CLK_FL to the four
pins at 1.157 to 1.172 ns, the output to +0.85 ns and the tree stage's setup WNS to +0.35 ns. The
routing that had started on the first tree was stopped for it.

Top ECO stage
-------------

The first ECO run stopped in the new buffer pass on a violating port::

    [ERROR STA-0100] unsupported object type Port.

c13a0bf looks the net up through the database. The first round then buffered 46 drivers of extracted
misses, added 873 cells and left no antenna violation, and the flow's final extraction read setup
-0.45 ns and hold -0.02 ns. A sign-off run started on that database (stopped after its timing checks,
to make room for the second round) read setup -0.906 ns on 17 endpoints, all of them address paths of
the map SRAMs and a commit-order register, and five pins over slew, the worst 6.22 ns on ``test_mode``,
and six over capacitance, the worst 628.1 fF against 600. Shift-mode hold, which the first pass missed
at ``scan_out[15]``, passed. The map SRAMs and the journal were clocked 1.18 ns before the map
registers: the tree builder had put them on a tree of their own behind the map gate. ``test_mode``
reaches all four partitions from its port unbuffered, and its case analysis had kept it out of every
repair.

The flat measurements on that database (``make flat-timing``, ``make clock-tree``) put the five gate
inputs within 62 ps at the slow corner and 49 ps at the fast one, against 150 ps, CLK_CORE insertion at
4.609 ns and CLK_FL insertion at 3.139 ns. CLK_CORE skew was 1.458 ns at the slow corner, from the
journal's ``A_CLK`` to a redirect engine register, the same early SRAM clocks.

The second ECO round of 406056b was run on that database by hand: it put 30 buffers in front of the
three SRAM clock pins, bringing them to 4.16 to 4.19 ns against a register mean of 4.35 ns, and lifted
the case analysis on ``test_mode`` for the slew repair.

DRC run time
------------

``signoff run signoff/bbm_top.toml --only drc`` on the first pass's top GDS took 4,350 s with six
cores, and found four spacing faults (``M2.b`` three times at x = 2070.88 um and ``M4.b`` at
x = 2124.32 um), where the top's wires met the partition's metal that the tree-stage abstract had not
shown.
