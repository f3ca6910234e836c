Time-out ECO and release 1.3
============================

Release 1.3 is release 1.2 with one functional fix in the partition, made as an ECO on release 1.2's
routed partition. With ``CH_TIMEOUT`` at FFFFFFh a die that never answers was never marked dead (Design
review, TO-1). The frozen RTL and the flow that built release 1.2 are unchanged, so make still builds
release 1.2's layout, and the fix is a patch in eco/timeout/ that make applies to a copy of rtl/.

Cause and patch
---------------

Each die's count of CLK_FL cycles (``elapsed``) runs while the die has an operation outstanding and the
expired flag is clear, and the flag is loaded with ``elapsed >= timeout``. The count therefore stops one
above ``CH_TIMEOUT``. At FFFFFFh that is 0 after the wrap, so the flag is high for one cycle in 2\ :sup:`24`
and a poll almost never finds it. The run ``silent_wrap`` (seed 12, ``+wrap_timeout=FFFFFF``) of
``make -C tb channel-long`` fails on the frozen RTL::

    FAIL  test=silent_wrap,seed=12,wrap_timeout=FFFFFF: BENCH FAIL 176475546.0 ns: die 0 is not marked dead with CH_TIMEOUT ffffff

The patch (eco/timeout/sequencer.patch) holds the flag until the count restarts::

    -                expired[d] <= !restart && elapsed[d] >= timeout;
    +                expired[d] <= !restart && (expired[d] || elapsed[d] >= timeout);

Below FFFFFFh the flag behaves as before, since the count already stops at ``CH_TIMEOUT`` + 1. The changed
registers are the four ``expired`` flags (eco/timeout/registers).

The ECO stage
-------------

flow/patch.mk runs the stage after release 1.2's final partition, in a level folder of its own
(build/bbm_channel_timeout/), and never writes release 1.2's database:

1. Synthesis of the patched copy (build/eco/timeout/rtl/) by the flow's synthesis script. Its netlist is
   the ECO configuration's ``files.synth``.
2. scripts/eco_cone.py takes each changed register's fan-in cone from that netlist, back to register
   outputs, ports and ties: 427 gates with 142 register leaves, of which 96 are the four counts and 24 are
   ``CH_TIMEOUT``'s register.
3. flow/patch.tcl reads release 1.2's final partition, copies the cones in (register leaves by name up to
   the synthesis suffix), moves each flag's D pin to its new cone and sweeps the gates that nothing reads
   any more: 348 gates and 6 antenna diodes of the old cones. The new cells start at the mean of their
   neighbours and are legalized into free sites with every start cell LOCKED. The 631 nets whose pins
   changed (204 of them with wires) are routed again with incremental global routing and the detailed
   router, and antennas are repaired with the start cells held.
4. Extraction at the sign-off corners, then repair rounds (flow/patch_rounds.py), each the flow's ECO
   round with every start cell of unchanged size LOCKED in every detailed placement, the antenna rounds
   included, and no start buffer removed (flow/patch_lock.tcl). A held cell that moves fails the stage.
5. The final stage, GDS and the three timing views, as for release 1.2's partition.

The top's stages keep release 1.2's partition views, so the top is not rebuilt. Only the top's GDS
merge (build/bbm_top_timeout/final.gds), the top's ECO sign-off run and the flat timing read the patched
partition.

============================  ==========================================================
Stage of the release build    Misses
============================  ==========================================================
patch                         13 (12 fanout on the cones' register leaves, 1 capacitance)
round 1                       1 (capacitance, ``fanout8157/X`` at -0.007 pF)
round 2                       0, chosen
============================  ==========================================================

The flow's worst slack of the final partition is +0.11 ns for setup and +0.03 ns for hold (release 1.2:
+0.34 and +0.00).

Frozen figures
--------------

The ECO's configuration (signoff/bbm_channel_timeout.toml) keeps ports, pins, pin order, outline, clock
tree and placement against release 1.2's final partition. Its ``except`` list is the patch's 348 removed
gates (scripts/eco_frozen.py writes it from the stage's own list, and ``make signoff`` checks it first).
Sign-off's placement check passes over antenna diodes, so the six removed diodes are not listed.

Figures of the recorded sign-off run of the release build (``signoff run signoff/bbm_channel_timeout.toml
--record``), against the configuration's own bounds:

======================  ======  =========================================================
Figure                  Value   Bound
======================  ======  =========================================================
``cells_added``         447     530 (the cones' 427 gates and 20 cells of the repair)
``cells_removed``       348     348 (the old cones' gates under ``except``)
``cells_resized``       0
``cells_moved``         0       no start cell moved that the repair did not resize
``nets_rerouted``       1,288
======================  ======  =========================================================

The top's configuration (signoff/bbm_top_timeout.toml) keeps netlist, placement, clock tree, pins,
outline and every layer from Metal1 to TopMetal2 against release 1.2's top DEF. Its check passed all 18
items, with no cell added, removed, resized or moved and no net rerouted.

The placed cells went from 17,820 to 17,917, antenna diodes included. The patch adds no flop and keeps
every scan connection, so release 1.2's scan chains stand.

scripts/eco_nets.py compares the two DEFs net by net: 496 nets of the start have new wiring, 447 nets are
new and 348 are gone (sign-off's figure counts 1,288 in all). Of the 496, 204 are nets that the patch
touched and 3 are on pins of the repair rounds' cells. The other 289 were not touched: each has a wire point within
4.4 um of a new cell or of a new or patched net's wire, so they are the detailed router's neighbours, taken
up and routed again to clear its spacing conflicts with the new wires.

Timing and power beside release 1.2
-----------------------------------

Figures of the recorded sign-off runs, release 1.2's build of ca03739 against release 1.3's build (each
run's report.json; the top's from its run at 290daab, below):

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, 1.2
     - Partition, 1.3
     - Top, 1.2
     - Top, 1.3
   * - setup, functional, slow corner (ns)
     - +0.338
     - +0.106
     - +0.350
     - +0.350
   * - setup, shift, slow corner (ns)
     - +5.950
     - +1.724
     - 
     - 
   * - hold, functional, fast corner (ns)
     - +0.001
     - +0.032
     - -0.714 (PHY inputs, tool row)
     - -0.716 (PHY inputs, tool row)
   * - hold, functional, slow corner (ns)
     - +0.149
     - +0.149
     - -1.507 (PHY inputs, tool row)
     - -1.509 (PHY inputs, tool row)
   * - placed cells, diodes included
     - 17,820
     - 17,917
     - 26,291
     - 26,291
   * - cell area (um2)
     - 315,450
     - 316,127
     - 440,945
     - 440,945
   * - wire length (um)
     - 1,135,215
     - 1,193,753
     - 
     - 
   * - clock skew (ns), clock-pin slew at the typical corner (ps)
     - 0.460, 72.8
     - 0.460, 72.8
     - 0.402, 88.7
     - 0.402, 88.7
   * - power (mW), workload energy (nJ)
     - 20.85, 14,026
     - 20.86, 14,034
     - 112.65, 75,792
     - 112.70, 75,826
   * - static IR drop
     - 0.054%
     - 0.054%
     - 0.258%
     - 0.258%
   * - mutants, all modules and control
     - 24 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 23 of 30, 16 of 20
     - 24 of 30, 16 of 20

The flat timing of both levels (``make flat-timing``, own measurements) read setup +0.106 ns in the
functional mode and +1.724 ns in shift, and hold +0.096 ns slow and +0.028 ns fast in both modes (release
1.2: +0.338, +5.577, +0.096 and +0.019). ``make clock-tree`` read CLK_CORE insertion 4.156 ns and skew
0.613 ns, CLK_FL 2.843 ns and 0.474 ns, and the trunk's arrivals within 47 ps at the slow corner (release
1.2: 4.149, 0.614, 2.843, 0.474 and 47 ps).

The ECO lowers the partition's setup slack and raises its hold slack. The worst setup path, from
``u_tracker.entry_state[7]`` to ``fail_block[7]`` on CLK_CORE, is not in the ECO's logic: it passes the new
cells, and its nets gain load from them. ``_12530_/Y`` rose from 74 to 101 fF and ``_12529_/Y`` from 77 to
84 fF with the same routing, from coupling to the new wires beside them, and ``place6013/X`` (106 to
120 fF) and ``fanout8058/X`` were among the rerouted neighbours. The path went from +0.370 to +0.106 ns in
the flow's timing.

The shift mode's worst path is the static crossing from ``CH_TIMEOUT``'s register (CLK_CORE) into an
expired flag (CLK_FL), which both modes bound by 10 ns. Its copied comparator sits between the count's
registers and the ``CH_TIMEOUT`` register, so ``timeout[22]`` drives 200 fF and the first gates of the cone
drive 138 to 156 fF over long wires: 7.87 ns of arrival and +1.724 ns of slack, where release 1.2's worst
shift path left +5.950 ns. No slack became negative, and the hold slack rose at the fast corner.

Release build
-------------

The release build started in a clean clone with an empty build folder, at eight threads:

.. list-table::
   :header-rows: 1

   * - Command
     - Wall time (UTC)
     - What it ran
   * - ``make -j2 views THREADS=8`` at 2a07b0a
     - 17:04 to 19:32
     - release 1.2's layout: the partition (17:04 to 17:45) and the top (17:45 to 19:23)
   * - ``make eco-abstract THREADS=8`` at bf06f79
     - 18:21 to 18:55
     - the ECO stage beside the top's stages: synthesis and patch (19 min), two rounds (14 min), the
       final stage, GDS and views
   * - ``make -j2 signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` at 290daab
     - 19:33 to 21:11
     - every stage taken by its stamp; the top's GDS merge and the views (under a minute), the partition's
       recorded run (19:33 to 20:02), the top's (20:02 to 21:11) and the own measurements beside it
       (20:02 to 20:23); it failed, since the top's run ended ``SIGNOFF FAIL`` (below)
   * - ``make views``, then the recipe's ``signoff run signoff/bbm_top_timeout.toml --out
       build/signoff/bbm_top_timeout -j 6 --record``, at d767188
     - 21:14 to 22:27
     - the MANIFEST of d767188 with a clean tree (nothing rebuilt), and the top's recorded run again

The commits between touch no stage's input. The base repeats release 1.2's build of ca03739 byte for byte
(``scripts/compare_builds.py``, 32 files of both levels): the synthesized, placed and final netlists, the
final DEF, the scan chains, the views and each ECO round's misses; the GDS and SPEF files differ only in
their time stamps. The build left out release 1.2's own sign-off configurations (``make signoff-base``),
since their layout is release 1.2's. The ECO's LEF is byte for byte release 1.2's, and ``make
eco-lef-compare`` finds the same size, 344 pins and 6 obstruction shapes. The MANIFEST of the views names
290daab with a clean working tree.

At 290daab the ECO top's open rows in signoff/pending were keyed ``bbm_top:``, which sign-off does not
match to the configuration file signoff/bbm_top_timeout.toml. A landing check at 290daab showed it (the
top's mutants came out failed, not open), and 4ac507a keys them ``bbm_top_timeout:``. The clone was moved
to that commit while the top's run was under way, but the run had read the list at its start: it ended
``SIGNOFF FAIL bbm_top-timeout``, 29 passed, failed on mutants (24 of 30) and slack (the PHY inputs' tool
row), with every other check passing. Its figures are those of the tables above. The top's recorded run
was therefore made again at d767188, whose stage inputs, configurations and benches equal 290daab's and
whose pending list has the right keys. Release 1.3's release commit is d767188: its MANIFEST, its top run
and the partition's run of 290daab, with the same inputs, stand for it.

.. list-table::
   :header-rows: 1

   * - Level
     - Recorded run (``--record``)
     - Release bars (``--release``)
   * - ``bbm_channel``
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF FAIL``, 30 passed, failed on mutants: 23 of 30 by the design bench alone
   * - ``bbm_top``
     - ``SIGNOFF OPEN``, 29 passed, open on mutants (24 of 30, 16 of 20) and slack (the PHY inputs' tool row), at d767188; at 290daab ``SIGNOFF FAIL`` on the same two
     - ``SIGNOFF FAIL``, 29 passed, failed on mutants (23 of 30), slack (the PHY inputs' tool row) and record, since the top's recorded figures were not yet in runs/signoff.csv when it ended (run at 4ac507a, 20:36 to 21:10)

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make proof`` (formal/timeout/)
     - PASS on the patched copy (about 20 s), FAIL on rtl/ with the wrap (about 15 s)
   * - ``make -C tb channel-long ECO=timeout``
     - both runs pass, die 0 dead 167,867.1 us after its page was queued
   * - ``make -C tb channel-long`` on rtl/
     - FFFFFEh passes, FFFFFFh fails as listed
   * - ``make -C tb run ECO=timeout`` and ``make -C tb channel ECO=timeout``
     - 12 and 10 runs pass, 29.8 s and 10.5 s
   * - trial of bf06f79's ECO stage on a copy of release 1.2's build, six threads
     - 13, 1 and 0 misses; sign-off's 21 layout and logic checks pass; the same final netlist as the
       release build (MD5 753ab4ad85ab)
   * - sign-off of the release build's ECO partition: bench, coverage, mutants, gatesim, power and IR
       drop, at 8172480 before the recorded run
     - all pass; mutants 26 of 30 and 19 of 20
   * - recorded and ``--release`` sign-off of both ECO configurations
     - above
   * - ``env -i PATH=... HOME=<empty> CI_THREADS=4 bash .ci/run`` in a clean clone of 290daab, beside the
       release build
     - 14 passed, 1 failed: the top's mutants, whose pending row was keyed for another name
   * - the same at 4ac507a
     - 15 passed, 0 failed, in 2,393 s (20:25 to 21:05 UTC); the proof took 78 s and the two
       mutant checks 698 s and 965 s
   * - the FFFFFFh long run on the ECO's final partition netlist (MD5 753ab4ad85ab), outside CI:
       ``make -C tb channel NETLIST=... CELL_MODELS=verilator`` with that run alone
     - ``BENCH PASS``, die 0 dead 167,867.1 us after its page was queued; 1,655.5 s of simulation
       (19:23 to 19:51 UTC) after a build of 354 s
