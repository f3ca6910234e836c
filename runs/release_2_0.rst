Release 2.0: release build of 7b95d2a
======================================

The release build of release 2.0 runs in a clean clone of 7b95d2a (RTL freeze 62af4f9; the commits after
it change only documents and run records), from an empty build folder, by one command::

    make -j2 signoff THREADS=14 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record

It builds both levels to GDS, writes the views, runs and records each level's whole sign-off run, and then
runs the own measurements and the clock plan. Times are UTC of 2026-12-31; the build started at 11:36:03.
The landing checks ran beside it in a second clean clone of 7b95d2a (``env -i PATH=$PATH HOME=<empty>
CI_THREADS=6 bash .ci/run``, 12:02 to 12:52): 15 passed, 0 failed, 3,020 s on 6 cores.

An earlier try of the same command at ``THREADS=8 SIGNOFF_JOBS=6`` started at 06:30:55 on a machine that
was shut down at about 10:35, in the top's first ECO round; its logs went with the machine. Its figures
that it reached equal this build's, stage by stage: the partition's 61, 3, 1 and 0 misses, final setup
+0.39 ns and hold +0.05 ns and ``SIGNOFF PASS bbm_channel`` with the same 17 recorded figures, and at the
top 70,969 cells after synthesis, 86,676 placed, 89,133 after the tree stage, the same routing passes and
645 misses after extraction.

Partition
---------

The partition's RTL is that of 91b031f, and its layout repeats the builds of 8bcb2db, 18004af and 0a6a580:

.. list-table::
   :header-rows: 1

   * - Stage
     - Start
     - Result
   * - synthesis to placement
     - 11:36:03
     - 14,494 cells after synthesis
   * - routing
     - 11:38:30
     - no violation; 61 misses after extraction (7 setup, 20 hold, 24 slew, 10 capacitance)
   * - ECO rounds
     - 11:51:00
     - 3 misses (capacitance), then 1 (hold), then none
   * - final stage
     - 12:12:56
     - setup +0.39 ns, hold +0.05 ns on the flow's extraction

The recorded sign-off run (``signoff run signoff/bbm_channel.toml --record -j 7``, 12:49:06 to 13:43:26)
gives::

    SIGNOFF PASS bbm_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    figures: bench_save_rate_pct=97.7 bench_nocache_rate_pct=86.4 bench_remap_rate_pct=93.8
      bench_open_blocks=40 synth_cells=14494 die_area_um2=1.0089e+06 core_area_um2=9.6748e+05
      cell_area_um2=3.2225e+05 wire_length_um=1.1578e+06 power_mw=20.918 period_ns=10
      setup_slack_ns=0.38957 hold_slack_ns=0.045009 timed_endpoints=13637 exceptions=14
      excepted_endpoints=1010 max_delays_ns=10

Setup +0.390 ns and hold +0.045 ns over both modes and three corners, mutants 29 of 30 (two more proved
equivalent, one set aside) and 19 of 20, coverage 98.9% of lines and 97.9% of branches, static drop
0.039% (0.473 mV), clock-pin slew 103.7 ps at the typical corner, 18,318 placed cells, 20.918 mW and
14,348 nJ over the workload. The 17 recorded figures equal those of runs/signoff.csv, so the record left
the file unchanged.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Start
     - Result
   * - synthesis
     - 12:14:22
     - 70,969 cells (7,996 registers; 70,951 buffers and ties aside, ``signoff run --only size``)
   * - placement
     - 12:16:24
     - 86,676 cells, setup -0.273 ns with ideal clocks
   * - first tree, pin slews and final views
     - 12:31:26
     - the partition's views at the clock pin slews of this tree
   * - tree stage
     - 12:49:06
     - 89,133 cells, setup +0.33 ns, hold +0.05 ns
   * - routing
     - 13:06:02
     - global routing without overflow; detailed routing in 8 passes, 62,627, 29,366, 27,061, 731, 65,
       11, 11 and 0 violations, 8.50 m of wire and 742,250 vias
   * - extraction
     - 14:16:22
     - 645 misses: 434 setup (worst -1.767 ns at ``u_map_lookup.access_bank``, then -1.685 ns at the map
       SRAM's ``A_MEN``), 64 hold (worst -0.089 ns at ``u_chan0/scan_in[9]``), 40 slew and 107 capacitance
   * - ECO rounds
     - 14:19:57
     - round 1 (to 15:27): 496 weak drivers and 107 slew and capacitance drivers buffered; 106 misses (20
       setup, worst -1.293 ns at ``u_commit_order.create_slot[1]``; 2 hold; 33 slew; 51 capacitance).
       Round 2 (to 16:13): 10 misses, 4 slew and 6 capacitance (worst -0.323 pF at
       ``cfg_rdata[59]``), none of timing. Round 3 (to 16:55): 1 miss, capacitance -0.007 pF at
       ``place40917/X``. Round 4 started at 16:55

runs/bbm_top_62af4f9_route.png is this build's routed top (scripts/layout_picture.py at 1,200 pixels on
the DEF that OpenROAD's ``write_def`` wrote from the routing stage's database, with the partition's abstract
LEF); the same picture drawn from the earlier try's routing stage is byte for byte the same.

The build was stopped at about 17:20 in the top's fourth ECO round, so that its results could be written
down; the top's final stage, GDS, views, sign-off run, flat timing, clock plan and own measurements did not
run. The partition's run and the landing checks are complete.

Duration: the partition took 38 minutes from synthesis to its views at 14 threads (the earlier try at
eight: 61 minutes), the top 2 h 2 min from synthesis to the end of its routing stage (eight threads:
2 h 34 min), and the top's first three ECO rounds 2 h 35 min. From an empty build folder the whole build
needs about seven hours, an estimate that takes the fourth round and the top's sign-off run from
the development build of c581294 and release 1.3's build, since neither has run on this layout.

Build of 17ae8f2
----------------

17ae8f2 changes the ECO stage of both levels and the top's ECO rounds, and nothing before them:

- Misses left after the rounds no longer stop the build. The round with the fewest becomes ``eco.odb``
  with its list, ``eco.misses``, and the final stage, the views and sign-off go on; the own check
  ``eco_misses`` (``make measure-eco``, 5715798), which ``make signoff`` runs, fails on each miss that
  signoff/pending does not list. Until then the stage stopped the build on any miss left after its
  rounds (``make`` exit 2), and neither the final stage nor the sign-off run came after it.
- A top round whose input misses are all of slew or capacitance mends those alone: it buffers their
  drivers or far loads, keeps the clock steps, and leaves out ``repair_design``, the weak-driver
  buffering and the setup and hold repair. In the build of 7b95d2a round 2 left 10 such misses and no
  miss of timing, and round 3, which ran the whole repair, mended all ten and left a new one
  (``place40917/X``, -0.007 pF).

A clean clone of 17ae8f2 ran ``make -j2 signoff THREADS=14 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` from an
empty build folder, started at 06:06 UTC on 2027-01-01 at 1a74af2 and started again on 17ae8f2 at
06:11:59, in the partition's routing stage, whose earlier stages it took by their stamps. The landing
checks ran beside it in a second clean clone, of 9f3d732 (``env -i PATH=$PATH HOME=<empty> CI_THREADS=4
bash .ci/run``, 06:59 to 08:04): 16 passed, 0 failed, 3,862 s on 4 cores; the top's mutant step is open
on its pending row, as before.

The partition repeats the build of 7b95d2a: 61 misses after routing, then 3, 1 and 0 in the ECO rounds,
and its recorded sign-off run (07:18:56 to 08:17) gives ``SIGNOFF PASS bbm_channel: 28 passed`` with setup
+0.390 ns, hold +0.045 ns, 29 of 30 and 19 of 20 mutants and 20.918 mW; the record left runs/signoff.csv
unchanged.

The top repeats it up to its ECO stage: 86,676 cells placed (setup -0.273 ns with ideal clocks), 89,133
after the tree stage (setup +0.33 ns, hold +0.05 ns), detailed routing in 8 passes to no violation (8.50 m,
742,250 vias; started 07:38:52, 75 minutes beside the partition's sign-off run and the landing checks),
and 645 misses after extraction (08:53:49), the same 434 setup, 64 hold, 40 slew and 107 capacitance.
Its ECO stage started at 08:57:51:

.. list-table::
   :header-rows: 1

   * - Round
     - End
     - Misses after extraction
   * - 1
     - 10:12
     - 106: 20 setup, 2 hold, 33 slew, 51 capacitance, as in the build of 7b95d2a
   * - 2
     - 11:02
     - 10: 4 slew and 6 capacitance (worst -0.323 pF at ``cfg_rdata[59]``), none of timing, as in the
       build of 7b95d2a
   * - 3, the first with slew and capacitance alone in its input
     - 11:35
     - 3: capacitance -0.013 pF at ``place40917/X``, the net that round 3 of the build of 7b95d2a
       left at -0.007 pF, and hold +0.016 ns and +0.018 ns at ``u_chan1/page_data[28]`` and ``[27]``, under
       the +0.020 ns bar

Round 3 buffered the drivers of the six nets of its input (``eco: 6 drivers or far loads ... buffered``),
put one ``sg13g2_buf_16`` in front of a regional gate that arrived 0.088 ns before the latest (the kept
clock steps), left out ``repair_design``, the weak-driver buffering and the setup and hold repair, and
added, resized or moved 113 cells, whose nets were routed again; its antenna repair took one more pass
(2 violations, then none).

Round 4, a whole round since its input holds hold misses, started at 11:35 and was running when the build
was stopped so that its results could be written down; the top's final stage, views, sign-off run and
own checks did not run. The round that mends slew and capacitance alone did not keep ``place40917/X``
under its limit, and it left two hold endpoints under the bar that the whole round's hold repair had
kept above it (3 misses against 1), so d0f8275 takes it back: the head's rounds are those of 1a74af2,
whose misses left after the rounds now pass on to the final stage.

Trial on the partition
~~~~~~~~~~~~~~~~~~~~~~

Before the build reached the top's ECO stage, one round of the same steps ran on the partition's routed
database of this build, outside make (a scratch clone whose partition file sourced the top's ECO file
with the regional-gate step left empty, four threads), with the routed stage's 24 slew and 10
capacitance misses as its input list. It buffered 19 drivers or far loads, added, resized or moved 53
cells, and its extraction had none of the 34 misses left and 3 new ones, all capacitance:

.. list-table::
   :header-rows: 1

   * - Driver
     - Load before the round (pF)
     - After (pF)
     - Limit (pF)
   * - ``_17169_/Y`` (``sg13g2_inv_1``)
     - 0.290
     - 0.308
     - 0.300
   * - ``place6338/X`` (``sg13g2_buf_1``)
     - 0.180
     - 0.308
     - 0.300
   * - ``page_valid_q`` flop, ``Q``
     - 0.296
     - 0.305
     - 0.300

Two were within 5% of their limit before the round, and their wire capacitance grew from 0.270 to 0.288 pF
and from 0.286 to 0.295 pF; the third's wire nearly doubled (0.165 to 0.293 pF) with the same loads. Which
of these nets the round routed again and which gained only coupling was not read. The same
round with ``repair_design`` kept gave the same three misses: the repair found 2 slew and 2 capacitance
violations and changed no cell. So a round that mends slew and capacitance alone can still leave a new
miss (Open items in the README).

Mend of the top's last misses
-----------------------------

e83a72e adds a mend after the top's ECO rounds (``flow/eco_mend.py``, ``flow/eco_mend.tcl``; Floorplan
chapter, ECO stage). Where the chosen round leaves slew or capacitance misses, each such net is mended at
its driver alone, only the changed cells' nets are routed again, and the result is extracted and taken
where it has fewer misses. The rounds' own stamps do not cover the mend, so the rounds already run are
taken again; the partition's stage is without it and unchanged.

``place40917`` is a ``sg13g2_buf_2`` from the placement repair, at (1,956, 1,081) um, that drives
``cfg_addr[3]`` to ``u_chan1``, ``u_chan2`` and ``u_chan3`` over 2.1 mm. On the third round's input (round
2 of the build of 17ae8f2) its net read 0.5579 pF (0.5441 pF of wire) against the cell's 0.6 pF, within
7% and outside the rounds' 5% margin, with the same cell and place; after round 3 it read 0.6131 pF
(0.5993 pF of wire). Which of round 3's changes added the 55 fF of wire capacitance was not read.

The mend ran by hand on round 3 of the build of 17ae8f2 (3 misses), outside make, in a scratch folder with
a copy of the head's scripts, at eight threads beside the build below and a trial sign-off run (14:27 to
14:52, extraction to 14:58 UTC of 2027-01-01). It replaced ``place40917`` by a ``sg13g2_buf_4``, which
legalization moved 1.44 um west, moved three antenna diodes, and routed their nets again (detailed routing
in 4 iterations to no violation, no antenna violation). Its extraction lists 2 misses, the two hold
endpoints of its input (``u_chan1/page_data[28]`` +0.01639 ns, ``[27]`` +0.01809 ns, under the +0.020 ns
bar); ``place40917/X`` reads 0.6095 pF against 1.2 pF and 0.852 ns of slew. A first try at four threads
was lost when its script was edited while it ran, since the tool reads its script as it goes.

Trial sign-off run of the top
-----------------------------

No sign-off run has judged a layout of release 2.0's top. To learn which of its checks fail before a
build reaches them, round 3 of the build of 17ae8f2 (3 misses) was taken through the top's final stage,
its pin slews and GDS by hand in a scratch clone of 36a0fa3 whose build folder held copies of that build's
partition and of the round, and ``signoff run signoff/bbm_top.toml -j 4`` ran on it (signoff 1.6d, 13:35
UTC of 2027-01-01). It was stopped at 15:20 in its DRC jobs, since it shared the machine with the build
below and, with the top's round 2 and three DRC jobs of 7 to 11 GB running together, the kernel killed
that round for want of memory at 15:11. The checks that ended:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - What it read
   * - design, structure, placement, grid, crossings, antenna, equiv, coverage, parasitics, corners
     - PASS
     - every item
   * - size
     - OPEN
     - 70,951 cells, buffers and ties aside, against 48,000 (``bbm_top:size``)
   * - electrical
     - OPEN, 17 of 19
     - ``capacitance/func/slow_1p08V_125C`` and ``capacitance/shift/slow_1p08V_125C``: ``place40917/X``
       613.1 fF against 600 fF, as the flow's extraction read it (``bbm_top:electrical:capacitance/*``)
   * - slack
     - OPEN, 36 of 42
     - the hold items of both modes at all three corners, 24 PHY input endpoints each, worst
       ``phy2_dq_in[1]`` to ``u_chan2/phy_dq_in[1]`` at -1.4959, -0.9978 and -0.7055 ns, the tool row
       ``bbm_top:slack:hold/*``; no setup item failed, and the two hold endpoints under the flow's
       +0.020 ns bar are not misses of sign-off
   * - lvs
     - ERROR, 12 of 13
     - ``inside/bbm_channel``: nothing showed the partition clean, since the scratch folder held no
       sign-off run of it; ``make signoff`` runs the partition's first

The checks not listed here, DRC among them, did not end. The flow's two hold misses and the capacitance
miss are that round's own; the head's rounds left only the capacitance miss in the build of 7b95d2a.

Build of e83a72e
----------------

The clone of the build of 17ae8f2, with its build folder, was moved to 36a0fa3 at 12:42 UTC of
2027-01-01 and ran ``make build/bbm_top/eco.odb THREADS=14`` from 13:12, which took every stage before
the top's ECO stage by its stamps. The round stamps of 17ae8f2's top rounds differ from the head's, since
its top ECO file did, so the rounds ran again. The clone was moved to e83a72e at 15:00, while round 2 ran;
that commit changes no input of a running step. Round 2 was killed by the kernel for want of memory at
15:11, beside the trial sign-off run above, and ``make -j2 signoff THREADS=14 SIGNOFF_JOBS=7
SIGNOFF_FLAGS=--record`` then ran in the same clone from 15:11, beside the landing checks of 47bfbbe.

- The partition's stages were taken by their stamps, and its recorded sign-off run (15:11 to 16:25) gave
  ``SIGNOFF PASS bbm_channel: 28 passed`` again, leaving runs/signoff.csv unchanged.
- The top's rounds, beside the partition's sign-off run, the landing checks and the trials:

.. list-table::
   :header-rows: 1

   * - Round
     - Ran
     - Misses after extraction
   * - 1
     - 13:18 to 14:46
     - 106, as in both earlier builds
   * - 2
     - 15:16 to 16:29 (the first try killed at 15:11)
     - 10: the same 4 slew and 6 capacitance misses as in both earlier builds
   * - 3
     - 16:29 to 17:18
     - 1: capacitance -0.007 pF at ``place40917/X``, as in the build of 7b95d2a

- Round 4 (17:18 to 17:55) left 1 miss, hold +0.00335 ns at ``u_journal.u_journal.u_macro/A_DIN[28]``,
  no fewer than round 3's, and round 5 was running when the session's results were written down and the
  build was stopped; the stage's mend, final stage, views and the top's sign-off run did not run. The round
  stamps of rounds 1 to 4 stand in the build folder.
- The mend ran by hand on this build's round 3 as soon as it was extracted, outside make and at four
  threads (the stage runs it at 14, so its routing may differ), in the scratch folder's copy of the head's
  scripts (17:18 to 17:58, extraction to 18:02). It replaced ``place40917`` (0.6065 pF) by a
  ``sg13g2_buf_4``, moved three antenna diodes, routed their nets to no violation and no antenna
  violation, and its extraction lists no miss. Should round 5 leave no fewer than 1 miss, round 3 is the
  one that the stage mends.
- The landing checks of 47bfbbe ran in a clean clone (``env -i PATH=$PATH HOME=<empty> CI_THREADS=4 bash
  .ci/run``, 15:18 to 16:33): 16 passed, 0 failed, 4,512 s on 4 cores.
