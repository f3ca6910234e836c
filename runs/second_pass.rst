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
to make room for the second round) read setup -0.906 ns on 17 endpoints, the worst of them address paths
of the map SRAMs and a commit-order register, and five pins over slew, the worst 6.22 ns on ``test_mode``,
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
three SRAM clock pins, 10 each, and lifted the case analysis on ``test_mode`` for the slew repair. On
the final database the skew over both levels no longer ends at an SRAM (below).

Final top
---------

After the second round the flow's final extraction read setup +0.11 ns and hold +0.04 ns. The trunk
plan from ``make clock-tree`` on that database, functional mode at the slow corner, with the gates'
arrivals and the stages to the map gate and to the gate of ``u_chan0`` (the other three paths differ
only in the last two stages)::

    region   gate                                      late_ns early_ns  sinks
    map      u_clock_ctrl.g_gate[4].u_gate.u_cell        1.842    1.636   1890
    u_chan0  u_clock_ctrl.g_gate[0].u_gate.u_cell        1.840    1.634   1844
    u_chan1  u_clock_ctrl.g_gate[1].u_gate.u_cell        1.850    1.643   1844
    u_chan2  u_clock_ctrl.g_gate[2].u_gate.u_cell        1.785    1.586   1844
    u_chan3  u_clock_ctrl.g_gate[3].u_gate.u_cell        1.797    1.596   1844
    spread of the arrivals 0.065 ns late, 0.056 ns early
    
    path to the map gate
      clk_core                                           port                0.000
      trunk_entry/X                                      sg13g2_buf_16       0.191
      trunk_0/X                                          sg13g2_buf_16       0.332
      trunk_1/X                                          sg13g2_buf_16       0.466
      trunk_2/X                                          sg13g2_buf_16       0.620
      trunk_3/X                                          sg13g2_buf_16       0.792
      trunk_4/X                                          sg13g2_buf_16       0.978
      trunk_west_0/X                                     sg13g2_buf_16       1.178
      trunk_west_1/X                                     sg13g2_buf_16       1.372
      trunk_west_2/X                                     sg13g2_buf_16       1.548
      trunk_gate4_0/X                                    sg13g2_buf_16       1.702
      trunk_gate4_1/X                                    sg13g2_buf_16       1.822
      u_clock_ctrl.g_gate[4].u_gate.u_cell/CLK           sg13g2_slgcp_1      1.842
    
    path to the u_chan0 gate
      clk_core                                           port                0.000
      trunk_entry/X                                      sg13g2_buf_16       0.191
      trunk_0/X                                          sg13g2_buf_16       0.332
      trunk_1/X                                          sg13g2_buf_16       0.466
      trunk_2/X                                          sg13g2_buf_16       0.620
      trunk_3/X                                          sg13g2_buf_16       0.792
      trunk_4/X                                          sg13g2_buf_16       0.978
      trunk_west_0/X                                     sg13g2_buf_16       1.178
      trunk_west_1/X                                     sg13g2_buf_16       1.372
      trunk_west_2/X                                     sg13g2_buf_16       1.548
      trunk_gate0_0/X                                    sg13g2_buf_16       1.722
      trunk_gate0_1/X                                    sg13g2_buf_16       1.840
      u_clock_ctrl.g_gate[0].u_gate.u_cell/CLK           sg13g2_slgcp_1      1.840

Over all sinks of both levels CLK_CORE insertion is 4.609 ns and skew 0.554 ns at the slow corner
(2.239 ns and 0.386 ns at the fast one), against 5.1 ns and 0.8 ns. CLK_FL insertion is 3.140 ns and
its skew within a partition 0.512 ns, against 4.5 ns and 0.6 ns. The gate inputs spread over 65 ps at
the slow corner and 50 ps at the fast one. Both modes give the same figures.

``make flat-timing`` on the same database passes the functional mode at both corners (setup +0.112 ns,
hold +0.039 ns at the fast corner) and misses hold in shift mode at 76 endpoints, by 1.341 ns at the
slow corner and 0.690 ns at the fast one. Each is the first stage of a partition's synchronizer on a
crossing from CLK_FL into CLK_CORE, which shift mode times as synchronous. At the tree stage CLK_CORE
reached the partitions' ``clk_core`` pins at 2.65 ns and CLK_FL their ``clk_fl`` pins at 1.16 ns, so
inside a partition the CLK_CORE registers are clocked about 1.5 ns after the CLK_FL registers, where the
partition's own sign-off run has their mean arrivals 0.22 ns apart.

Sign-off runs
-------------

``signoff run signoff/bbm_channel.toml --record`` at e4f6387 ends ``SIGNOFF OPEN bbm_channel (not
signed off): 26 passed; open: mutants, electrical``. Mutants are 21 of 30 over all modules and 18 of 20
in control logic, on the bench of 236724d.

``signoff run signoff/bbm_top.toml --record`` at ccf3f1a, on the second round's database, passes
clocks, macros, lvs, routing, antenna, grid, ir, crossings, equiv, sdc, exceptions and gatesim, and
every slack item but one: setup misses by 0.582 ns at the slow corner on four paths from
``u_commit_order.range_valid[0]`` into ``range_taken_block``, which the flow's nominal extraction reads
at +0.11 ns. Electrical misses on four buffers over 600 fF (632.7 fF at worst), and mutants are 23 of 30
and 15 of 20. The kit's DRC deck passes the top's merged GDS in 3,683 s
of the run, with the partitions taken as black boxes on the strength of their own run. The run ends
``SIGNOFF FAIL bbm_top (not signed off): 25 passed; failed: drc; open: mutants, slack, electrical,
levels``. drc fails only because the commit's open list still held a row for it, which has been
removed, and levels waits on a passing run of the partition.

An earlier whole run of the top at e4f6387, started while the partition's own run was rewriting its
report, found no report of the partition to lean on: its lvs check could not take the partition as
clean, and its drc checked the partitions' contents too. It was stopped after 70 minutes of drc, and a
run of ``--only lvs`` once the partition's report stood passed every lvs item.

DRC run time
------------

``signoff run signoff/bbm_top.toml --only drc`` on the first pass's top GDS took 4,350 s with six
cores, and found four spacing faults (``M2.b`` three times at x = 2070.88 um and ``M4.b`` at
x = 2124.32 um), where the top's wires met the partition's metal that the tree-stage abstract had not
shown.
