Closure pass
============

This pass takes both levels from the second layout pass (recorded in the second pass's run record) towards
a passing sign-off, one class of miss at a time. Figures are at the slow corner unless a corner is named.

Parasitics and timing views
---------------------------

The flow extracted each routed stage once with the kit's rules and timed both corners on that one file.
Sign-off extracts with the same rules and cut resistances, and writes each corner's SPEF with its
capacitance scaled (``*C_UNIT 1.12 PF`` at the slow corner, ``0.88 PF`` at the fast one). It also reads
the cells' timing views from the flow platform's copy, while the flow read the kit's own copy, a later
revision whose tables and pin capacitances differ slightly. On the top's worst path both mattered: with
sign-off's own SPEF and the kit's views the path read -0.716 ns, and with the platform's views -0.582 ns,
as sign-off reports it.

The flow now writes ``STAGE.slow.spef``, ``STAGE.typ.spef`` and ``STAGE.fast.spef`` from one extraction in
every stage that reads routed wires (``flow/parasitics.tcl``): the ECO's rounds, the final stage, the
partition's views, ``make flat-timing``, ``make clock-tree`` and the hand-off SPEF. Each session reads
the parasitics before the constraints and again after them, as sign-off does. The port budgets' reference
register is the one nearest the mean clock arrival at the moment the constraints are read. Read on wires
without parasitics that was another register, and one input path of the top
(``u_dma_intake.first_lpn[2]``) read 0.25 ns apart.

``make correlate`` times each level's final layout in one session per corner, once on the flow's
parasitics and once on sign-off's, and sets the flow's slacks beside sign-off's own (its ``sta.tsv``)
for the 20 worst setup endpoints at the slow corner and the 20 worst hold endpoints at the fast corner,
and the flow's loads and slews beside those on sign-off's SPEF for the 20 largest of each. It fails
unless slack agrees within 2% of the 10 ns period and load within 5%.

The table below compares the second pass's final layouts, unchanged, against the sign-off runs that
recorded them (partition at e4f6387, top at ccf3f1a). The first row is the flow as it was (nominal
extraction, kit views), the second the flow of 1f2a4cd on the same databases.

.. list-table:: Flow against sign-off on the second pass's final layouts (``scripts/correlate.py``)
   :header-rows: 1

   * - Level and flow
     - Worst slack difference (% of period)
     - Worst load difference (%)
     - Worst slew difference (%)
     - Verdict
   * - ``bbm_channel``, nominal extraction, kit views
     - 5.60 (``u_stage_write.page_writing``, +0.560 ns)
     - 10.51
     - 10.26
     - FAIL
   * - ``bbm_channel``, corner SPEFs, platform views
     - 0.00
     - 0.00
     - 0.00
     - PASS
   * - ``bbm_top``, nominal extraction, kit views
     - 7.43 (``u_commit_order.range_taken_last[4]``, +0.743 ns)
     - 10.71
     - 10.72
     - FAIL
   * - ``bbm_top``, corner SPEFs, platform views
     - 0.00
     - 0.00
     - 0.00
     - PASS

The worst rows of the top's table before the change::

    endpoint                                          sign-off   flow    difference
    u_commit_order.range_taken_block[4]$_DFF_PN0_/D    -0.582    0.112    +0.693
    u_commit_order.range_taken_last[4]$_DFF_PN0_/D     -0.072    0.671    +0.743
    u_map_lookup.u_map0.u_macro/A_ADDR[5]              -0.029    0.438    +0.466
    load wire12450/X                                   0.9819   0.8767 pF  -10.71%
    slew u_chan3/cfg_wdata[26]                         2.7953   2.5000 ns  -10.56%

With the flow now reading what sign-off reads, the ECO's blanket margins (0.6 ns of setup, 30% of slew
and capacitance) are gone. What is left is 0.1 ns of setup, 0.03 ns of hold and 5% of slew and
capacitance, for the nets that a round's own repair makes or moves, which it can judge only by their
placement estimates. The next round judges them on their extraction.

ECO stage as rounds
-------------------

The second pass ran the ECO twice, the second time by hand on the top, and each round's repair judged
the nets that it made by placement estimates alone. Their routed wires were first judged by sign-off,
which found the partition's staging ``B_ADDR[3]`` pins at 0.764 ns of slew against the SRAM's 0.595 ns
and the top's buffers at up to 632.7 fF against 600 fF. Each of those nets had been made or rerouted by
the ECO after the extraction that it read.

The stage is now a loop from make (flow/eco_rounds.py): a round repairs the last result on its own
extraction, routes the changed nets, and its result is extracted at the sign-off corners and its misses
listed (setup at the slow corner, hold at the fast one, slew, capacitance and fanout, antenna diodes
left out of a fanout). Rounds go on while the misses fall, up to four; the round with the fewest misses
becomes ``eco.odb``, and the stage fails with their list unless it is empty. A net whose driver passes
but whose far loads miss now gets its buffer beside the loads: the ``B_ADDR[3]`` net is driven from
about 300 um away, and a stronger driver at the near end left its far end over the limit.

The partition of 1f2a4cd (rebuilt from synthesis with the platform's timing views, routed at 8 threads)
went through the stage as follows.

.. list-table:: Partition ECO rounds (``make channel-final``, 1f2a4cd)
   :header-rows: 1

   * - Stage
     - Misses
     - Cells added, resized or moved
     - Minutes
   * - route
     - 52 (35 slew, 8 fanout, 4 capacitance, 4 hold, 1 setup at -1.026 ns)
     -
     -
   * - round 1
     - 11 (7 slew, 2 fanout, 2 capacitance), ``B_ADDR[3]`` at -0.233 ns
     - 188
     - 8
   * - round 2
     - 2 (one ``fanout`` buffer of the repair with 23 loads)
     - 31
     - 8
   * - round 3
     - 0
     - 9
     - 8

The final stage then read setup +0.27 ns and hold +0.04 ns with ``scan_en`` free, on its own
extraction at the sign-off corners.

Setup at the top
----------------

Sign-off of the second pass missed setup by 0.582 ns on four endpoints, the worst from
``u_commit_order.range_valid[0]`` to ``range_taken_block[4]``. Its own report of the path::

    264.5128    1.6634    1.4561    5.9161 ^ u_commit_order.range_valid[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     87.1135    1.7472    2.1250    8.0410 v _18404_/Y (sg13g2_nand4_1)
    120.4305    1.0679    1.4645    9.5055 ^ _18407_/Y (sg13g2_nand2_1)
    ...
    221.0435    0.7068    0.8511   13.6790 ^ place8897/X (sg13g2_buf_2)
                                   -0.5816   slack (VIOLATED)

The path has eleven cells and 9.6 ns of data delay, almost all of it in wire: size-1 gates drive 90 to
265 fF each, with slews of 1 to 1.7 ns. Its cells sit along the partitions' north edge between x = 1,680
and 3,172 um and the path runs back and forth over about 2.5 mm, because each gate also serves a
channel's interface further along the strip. The logic depth was not the cause. The ECO's repair had
stopped on the flow's own reading of +0.11 ns (0.628 ns on the estimates of the nets that it changed),
which was 0.69 ns better than sign-off's on the same wires: nominal capacitance, and the kit's later
timing views. The cause was therefore the flow's model and not the placement or the RTL, and the fix is
the one in Parasitics and timing views above. No RTL changed.

On the rebuilt top the same logic came out of routing at -1.794 ns (``commit_index[1]``), with a
placement buffer ``sg13g2_buf_1`` driving 497 fF at 3.13 ns of slew on the path. The first ECO round's
buffer pass took that driver, and its repair sized 14 cells up on the commit paths; the round's
extraction read the worst at -0.139 ns, which the next rounds took on.

The top of 1f2a4cd went through the stage as below. The second round's repair of fanout and capacitance
put ``sg13g2_buf_1`` fanout buffers on the enable tree of ``record_create`` (``fanout13284``, 1.15 ns on
the path), and the routed result missed setup at 22 endpoints by up to 0.535 ns, which the repair had
judged on placement estimates. The stage at first stopped there, since the misses had not fallen, and
failed with the first round's 13. It now goes on past one round without a new fewest (two in a row stop
it), and takes a round whose inputs' content is unchanged from its earlier run, so rounds 1 and 2 were
taken as run and the third repaired the second's result on its own extraction.

.. list-table:: Top ECO rounds (``make top-final``, 1f2a4cd with the round rule of the commit after)
   :header-rows: 1

   * - Stage
     - Misses
     - Cells added, resized or moved
     - Minutes
   * - route
     - 228 (65 capacitance, 63 setup at -1.794 ns, 46 hold, 38 slew, 16 fanout)
     -
     -
   * - round 1
     - 13 (6 capacitance, 4 fanout, 3 setup at -0.139 ns)
     - 608
     - 25
   * - round 2
     - 22 setup, at -0.535 ns
     - 47
     - 13
   * - round 3
     - 0
     - 5
     - 21

The final stage then read setup +0.02 ns and hold +0.03 ns with ``scan_en`` free, on its own extraction
at the sign-off corners.

Hold delay on the top's ports
-----------------------------

The top clocks no CLK_FL register, so sign-off's mean-arrival procedure counts its CLK_FL ports from the ideal
edge, and each PHY and CLK_FL scan input carried the partitions' whole CLK_FL insertion as hold delay.
The second pass's tree stage repaired hold at 419 endpoints (worst ``u_chan3/scan_in[14]`` at
-2.484 ns) and its final database held 963 ``hold`` cells.

The budgets now count from what the chip provides (Floorplan, Constraints). The PHY's registers are
clocked through the chip's balanced tree, so the ``phyN_`` ports count from the partitions' CLK_FL
registers: the partition's ``clk_fl`` pin plus the mean register latency inside it that the view stage
writes (2.022 ns slow and 0.863 ns fast on the partition of 1f2a4cd). The tester drives the scan ports
from the clock at the port, so they keep the ideal edge and their hold delay. Sign-off cannot count a
top port from a register inside a partition's timing view; that is the ``tool:`` row of the top's hold,
and the flat timing, which sees those registers, stands in for it.

.. list-table:: Hold delay at the top
   :header-rows: 1

   * - Layout
     - Tree stage
     - ``hold`` cells in the final database
     - Their area (um2)
   * - second pass
     - 419 endpoints, 828 cells
     - 963
     - 15,725
   * - this pass
     - 224 endpoints, 509 cells (worst ``u_chan3/scan_in[15]``)
     - 620
     - 10,124

The two layouts differ in more than the reference, so the difference is not the reference's alone. In
sign-off's power run the top's own cells draw 32.09 mW against 32.27 mW before, and the ``hold`` cells
0.026 mW against 0.121 mW. Sign-off of the top now misses hold at 24 PHY inputs, by 1.492 ns at the slow
corner and 0.672 ns at the fast one, because it counts them from the ideal edge (the ``tool:`` row); the
scan inputs, which kept the ideal edge, pass.

Flat timing in shift mode
-------------------------

The shift constraints timed the crossings between CLK_CORE and CLK_FL as synchronous, since every clock
comes from one tester source, and at the top CLK_CORE reaches the partitions about 1.5 ns after CLK_FL:
hold missed by 1.341 ns (slow) and 0.690 ns (fast) at 76 captures, the first stages of the
synchronizers and the status FIFO's output registers. With ``scan_en`` high every scan flop loads its
scan input, so no capture loads D in shift. Their D pins now keep the functional form in shift at both
levels (``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``, from the other clock's
registers), and their scan inputs keep their hold check. The scan shift simulation of the final
netlists forces a random value into the D of every such capture each cycle and every chain must still
shift exactly; it fails on a chain whose first stage takes D. The run, its two failed tries and the
counts are in the shift crossings record. A capture cycle that pulses both clocks is not covered by any
mode; the integration notes require the two clocks to be pulsed in separate capture cycles or the
crossing captures to be masked (design review, CR-4).

On the layouts of this pass the flat timing passes at the slow corner in both modes (setup +0.018 ns
functional and +4.770 ns shift, hold +0.107 ns) and misses hold at the fast corner by 0.029 ns at 11
(functional) and 13 (shift) endpoints of the top. These are ``dma_data`` inputs and one scan input, which
the flat run counts from the mean of every CLK_CORE register of both levels and the top from its own;
sign-off of the top reads the same paths at +0.054 and +0.078 ns. They stand in signoff/pending.

Mutants
-------

The bench gained a second save in ``reset_fl`` (partition mutant 15 caught, top mutant 29 still caught in
the first save) and a last save in ``reset_core`` (top mutant 99 caught). The specification now states when
each regional CLK_CORE gate and each CLK_FL gate must pass and stop, and the edge rules of a partition's
``busy``. A checker of those rules, bound into the gate cells and the partitions' ports, catches top 9
and 17 and partition 99, but sign-off's bench may not reach inside the design, so it runs outside it
(``make -C sim gates``) and its catches are not counted. A run with ``test_mode`` high did not show
partition 10 at any port. Cases for top 95 and 108 were not built; the verification chapter says why
they are hard to reach.

.. list-table:: Mutants caught (``signoff run ... --only mutants``)
   :header-rows: 1

   * - Level
     - Second pass
     - This pass (bench of d79442a)
     - Bar
   * - ``bbm_top``, all modules
     - 23 of 30
     - 23 of 30
     - 26
   * - ``bbm_top``, control
     - 15 of 20
     - 16 of 20
     - 14
   * - ``bbm_channel``, all modules
     - 21 of 30
     - 22 of 30
     - 26
   * - ``bbm_channel``, control
     - 18 of 20
     - 18 of 20
     - 14

Sign-off of this pass
---------------------

Both runs were made in clean worktrees of their commits on this pass's databases and recorded with
``--record``.

.. list-table::
   :header-rows: 1

   * - Level and commit
     - Verdict
     - Passed
     - Open or failed
     - Setup / hold (ns)
   * - ``bbm_channel``, 97f4112
     - OPEN
     - 28 checks, among them DRC (1,332 s), LVS, slack, electrical, clocks (42.3 ps), ir (0.076%)
     - mutants
     - +0.268 / +0.043
   * - ``bbm_top``, 50208ae
     - FAIL
     - 26 checks, among them DRC (3,700 s, partitions as black boxes), LVS, clocks (62.5 ps), ir
       (0.271%), routing, antenna, crossings, equiv, gatesim, coverage
     - failed: electrical (u_journal ``A_DOUT[18]`` at 64.75 fF against 64 fF, listed after the run
       started), record (a stale row, removed); open: slack (the PHY inputs' hold, tool row), mutants,
       levels
     - +0.018 / -1.492 at the PHY inputs, every other endpoint passes

``make correlate`` on these layouts against these runs passes at both levels with no difference on any
of the 20 worst setup and hold endpoints, loads and slews.

The top's SRAM output miss was not seen by the flow: the SRAM views give ``A_DOUT``'s 64 fF limit on the
bus, and the timer does not pass a bus's limit to its pins. The list of misses now reads such pins
(it finds ``A_DOUT[18]`` at -0.0008 pF on the final database) and the ECO's buffer pass takes them.
A trial of the rounds with this change (e9d90ea) on the same routed database, not a recorded layout,
listed 237 misses after routing, nine more than before, and still had the pin 0.8 fF over after its
first round with no buffer on its net. The trial's log gives the cause: before the round the net read
63.7 fF, under the limit, so the buffer pass left it alone, and the round's routing of its neighbours
added 1.1 fF of coupling to its unchanged wire. The buffer pass now takes every SRAM output within 5%
of its bus's limit, the capacitance margin that the repair gives other pins (0736cfb).

Release build
-------------

Three changes went into the flow after the runs above, and the first release build, of 1ab195e, built
both levels with them; its top's ECO stage failed on one setup path through weak drivers, and the release
commit 513849e adds a step for those (runs/release.rst).

* SRAM outputs. The ECO's buffer pass takes every SRAM output within 5% of its bus's limit (0736cfb),
  as above.
* Trunk trim. On the closure pass's layout the tree stage had estimated the five regional gates'
  clock inputs within 37 ps, and the extracted wires of the routed database put the west arm's gates
  149 ps after the east arm's at the slow corner; the second pass's trunk, the same in stages and
  lengths, had 65 ps. The difference comes with the routed wires. The layers of the west arm's first
  two nets were read (the first runs on Metal2 to Metal5, the second mostly on Metal3 and Metal4), those
  of the east arm were not, since the listing stopped before them, so which property of the routes
  makes the difference is not shown.
  Each ECO round at the top now reads the five inputs on its extraction and puts a buffer of the
  nearest size in front of a gate more than 50 ps early (Clock trunk, Trim on the routed wires). The
  first rule kept only a size whose delay passed the gap by at most 20 ps, and stopped the round when
  none did: the release build's first start at 9daaec5 stopped so on gate 3, 71 ps early with the
  fastest buffer 97 ps. 1ab195e keeps the nearest size unless it leaves the gate within 10 ps of where
  it stood, and takes the buffer out then; both ways were tried on that build's routed database.
* ``make signoff`` runs the partition's sign-off beside the top's layout under ``make -j2`` and the
  own measurements beside the top's sign-off run.

On the release build's routed top, the first ECO round found gates 2 and 3 76 and 71 ps early and put
an ``sg13g2_buf_16`` in front of each; the same step tried on that routed database put the estimate
of the five within 34 ps, and the second round found every gate within 50 ps of the latest on the first
round's extraction. The release build of 513849e took the same trim in its first round, and
``make clock-plan`` on its final database reads the five within 49 ps at the slow corner and 13 ps at
the fast one.

Sign-off's reference for the PHY ports, tried again
---------------------------------------------------

signoff 1.6d was asked once more to take the ``phyN_`` ports from the partitions' registers. In a
scratch checkout of 1ab195e, the top's constraints were made to read the partitions' latency files in
sign-off's own session too, and ``signoff run signoff/bbm_top.toml --only slack,sdc,constrained`` ran
on the closure pass's top database. Every hold item then passed (+0.033 ns at the fast corner, +0.154
ns at the slow one), and ``slack`` noted that nothing fails under the pending row. ``sdc`` failed::

   fail input_delay/func: phy0_dq_in[0], phy0_dq_in[1], phy0_dq_in[2] and 37 more: [0.8634, 6.022] ns
        against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 4)
   fail output_delay/func: phy0_ale, phy0_ce_n[0], phy0_ce_n[1] and 61 more: [-0.8634, 2.478] ns
        against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 4.5)

The check reads the delays against its own mean arrival, which at the top is the ideal CLK_FL edge, so
it can't take a budget counted from registers inside a partition. Sign-off can therefore take the PHY
ports from neither reference, and the row stays a 'tool:' row with this trial in its reason. The
constraints were not changed.

Build of bbbaff1
----------------

The release build still missed the flat timing's hold at the fast corner by 0.038 ns, and the cause
was the top's clock plan: the partitions' views carried the constraints' port driver in their clock
latency, and a weak gate drove each partition's clock pin (runs/clock_reference.rst). The changes of
cedf604 and ab89413 went into one build, at commit bbbaff1, whose only later changes are documents and
the bench's poll order check of a4002cc (merged before it). In a clean clone with its build folder
under /var/cache, `make -j2 signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record` rebuilt the
partition from its ECO stage (47, 3, 1 and 0 misses; the fanout count of 1b31522 takes the antenna
diodes out of the release build's 55) and the top from synthesis, and ran both sign-off runs and the
own measurements. A first start at cedf604 was stopped in the top's routing when the tree stage's log
showed the map branch 0.8 ns after the partitions, and a second at ab89413 in the top's second ECO
round to take in the bench.

.. list-table:: Top ECO rounds (build/bbm_top/eco.log)
   :header-rows: 1

   * - Stage
     - Misses
   * - route
     - 330 (103 capacitance, 21 hold, 99 setup, 107 slew)
   * - round 1
     - 21 (8 capacitance, 2 hold, 1 setup, 10 slew)
   * - round 2
     - 2 (capacitance)
   * - round 3
     - 1 (capacitance, ``fanout13407/X`` by 22 fF)
   * - round 4, kept
     - 0

The two hold misses of round 1 are reset synchronizer removals (``core_sync_n``, -0.007 ns), which the
flow now times as the shift mode does.

.. list-table:: Sign-off of the build of bbbaff1, recorded in runs/signoff.csv
   :header-rows: 1

   * - Level
     - Verdict
     - Passed
     - Open
     - Setup / hold (ns)
   * - ``bbm_channel``
     - OPEN
     - 28 checks, DRC clean (1,384 s), LVS, clocks (42.3 ps), ir (0.075%), power 23.03 mW
     - mutants (23 of 30, bar 26)
     - +0.301 / +0.040
   * - ``bbm_top``
     - OPEN
     - 27 checks, DRC clean (4,275 s, partitions as black boxes), LVS, electrical, clocks (99.9 ps), ir
       (0.270%), power 124.54 mW, placed cells 26,884
     - mutants (23 of 30), slack (the PHY inputs' hold, tool row), levels
     - +0.218 / -1.135 at the PHY inputs, every other endpoint passes

The own measurements of the run, scripts/own_checks.py beside the top's sign-off, passed seven of eight
and failed ``flat_timing`` only because signoff/pending still listed it: every flat session passed
(hold +0.020 ns slow and +0.002 ns fast in both modes). With the row taken out (f7ee57d) the same
script on the same databases passed all eight. ``make clock-plan`` on the build, at f7ee57d, gives
CLK_CORE insertion 4.908 ns and skew 0.737 ns at the slow corner (4.774 and 0.530 ns in the release
build), CLK_FL 3.141 and 0.414 ns, a trunk spread of 39 ps slow and 25 ps fast, and every gate enable
positive. Balancing every branch to the map branch took the insertion up by 0.13 ns and the skew by
0.21 ns, both still within their targets. ``make correlate`` on the build, at f7ee57d, finds the flow's
20 worst slacks, loads and slews equal to sign-off's at both levels (0.00%). The hand-off views of the
run's ``make views`` name bbbaff1 with a clean tree.

What is left
------------

Figures of the build of bbbaff1 (above) unless a row names another run.

.. list-table::
   :header-rows: 1

   * - Class
     - State
     - Best figure and run
   * - Parasitics
     - closed
     - flow equals sign-off at both levels (``make correlate`` on this pass, the release build and the
       build of bbbaff1)
   * - Setup at the top
     - closed
     - +0.218 ns, top sign-off of the build of bbbaff1 (+0.278 ns in the release build); the flow's model
       was the cause on this pass, weak drivers on one path in the first release build; no RTL changed
   * - Slew and capacitance
     - closed at both levels
     - ``electrical`` passes in both recorded runs, SRAM buses included
   * - Flat timing
     - closed, both modes and both corners
     - hold +0.020 ns slow and +0.002 ns fast (``make flat-timing``); the fast-corner miss of the
       release build (0.038 ns) was the top's clock reference, fixed in three attempts
       (runs/clock_reference.rst)
   * - Hold on the top's CLK_FL ports
     - the PHY ports count from the partitions' registers; sign-off's view is a tool row, tried again
       above
     - -1.135 ns slow as sign-off counts it; 620 ``hold`` cells against 963 on this pass
   * - Mutants
     - open at both levels, four attempts
     - top 23 of 30 and 16 of 20, partition 23 of 30 and 18 of 20 (bench of a4002cc)
   * - Levels and the final run
     - the final run is made; levels open
     - ``make -j2 signoff`` at bbbaff1 completed and recorded both levels; the top's levels check
       waits on the partition's mutants
