Release 1.0
===========

Release 1.0 is commit 513849e. Its run is one ``make -j2 signoff THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record`` in a clean clone of that commit, with ``build/`` a link to a folder that held
the stages of the first release build (of 1ab195e, below). The command remakes every stage whose
inputs' content changed, writes the hand-off views (``make views``), runs ``signoff run`` on each level
with ``--record``, and runs the own measurements (scripts/own_checks.py) beside the top's sign-off run.
Here it remade the partition from its ECO stage on, since flow/eco.tcl changed, and the top from
synthesis on the partition's views. ``signoff run --release`` was run on each level of the same checkout
and databases, each into a folder of its own, and ``make clock-plan`` after the own measurements.

The run completed: make exited 0. Neither level gives ``SIGNOFF PASS``, so nothing is signed
off. What stands open is listed in signoff/pending with its figure and cause.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict line
   * - ``signoff run signoff/bbm_channel.toml --record``
     - ``SIGNOFF OPEN bbm_channel (not signed off): 28 passed; open: mutants; not applicable: frozen,
       rebuilt, levels, faults, record``
   * - ``signoff run signoff/bbm_channel.toml --release``
     - ``SIGNOFF FAIL bbm_channel (not signed off): 29 passed; failed: mutants; not applicable: frozen,
       rebuilt, levels, faults``
   * - ``signoff run signoff/bbm_top.toml --record``
     - ``SIGNOFF OPEN bbm_top (not signed off): 27 passed; open: mutants, slack, levels; not
       applicable: frozen, rebuilt, faults, record``
   * - ``signoff run signoff/bbm_top.toml --release``
     - ``SIGNOFF FAIL bbm_top (not signed off): 27 passed; failed: mutants, slack, levels, record; not
       applicable: frozen, rebuilt, faults``
   * - own measurements (scripts/own_checks.py)
     - utilization, tm2_spacing, clock_tree, redirect_latency, reset_x, scan_shift_bbm_channel and
       scan_shift_bbm_top PASS; flat_timing OPEN (listed in signoff/pending)

The release bars fail every open item. The top's ``--release`` run failed ``record`` too: it started
beside the recorded run and compared its figures with the row that runs/signoff.csv held then, that of
the closure pass (setup +0.018 ns against +0.278 ns now, 374 excepted endpoints against 378), since the
recorded run wrote its own row only at its end. The ``levels`` check of both top runs read the
partition's ``--release`` report (FAIL, on mutants alone), the last partition run to finish; it is open
under the recorded bars and failed under the release bars. The top's recorded DRC ran the kit's extra
rules too and took 5,220 s; the ``--release`` run left them out, as sign-off does for a release of over
10,000 cells, and took 1,513 s.

Partition
---------

The partition's ECO rounds repeated those of the first release build exactly (55, 5, 2 and 0 misses), and
every figure of its runs equals that build's.

.. list-table:: Partition figures of the recorded run
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells (antenna diodes included), cell area, utilization of the core
     - 19,591, 332,690 um2, 69.4% with macros
   * - setup and hold slack, both modes, three corners
     - +0.301 ns (functional, slow), +0.040 ns (shift, fast)
   * - CLK_CORE and CLK_FL register arrival at the slow corner, skew, clock-pin slew at typical
     - 1.827 ns and 2.022 ns, 0.401 ns, 42.3 ps
   * - power on the workload, static IR drop
     - 23.03 mW, 0.075% (0.90 mV)
   * - DRC, LVS, routing, antenna
     - clean (DRC 1,150 s)
   * - mutants
     - 22 of 30 over all modules (73.3%, bar 85%), 18 of 20 in control logic (90%, bar 70%)

Top
---

The top was rebuilt from synthesis on the partition's views and routed with the same 319 misses as in
the first release build. Its ECO rounds now buffer weak drivers on near-critical paths before the setup
repair (flow/bbm_top/eco.tcl, below):

.. list-table:: Top ECO rounds of the release build (build/bbm_top/eco.log and eco1.log to eco4.log)
   :header-rows: 1

   * - Stage
     - Misses
     - The round's own steps
   * - route
     - 319 (101 capacitance, 84 slew, 72 setup, 47 hold, 15 fanout)
     -
   * - round 1
     - 38 (15 slew, 14 capacitance, 5 fanout, 4 setup), worst setup -0.217 ns at ``probe_index[4]``
     - 112 drivers or far loads buffered, a ``sg13g2_buf_16`` in front of regional gates 2 and 3 (76
       and 71 ps early), 101 weak drivers buffered; 1,058 cells added, resized or moved
   * - round 2
     - 7 (4 capacitance, 2 slew, 1 fanout)
     - 18 drivers buffered, 19 weak drivers buffered; 167 cells
   * - round 3
     - 1 (fanout, below)
     - 3 drivers buffered, 5 weak drivers buffered; 29 cells
   * - round 4
     - 0, kept
     - 5 weak drivers buffered; 10 cells

The flow's extraction of the final stage reads setup +0.28 ns and hold +0.03 ns (build/bbm_top/final.rpt).
``make correlate`` after the recorded runs found the flow's 20 worst slacks, loads and slews of each
level equal to sign-off's (0.00% at both levels, aims 2% and 5%).

.. list-table:: Top figures of the sign-off runs
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells (antenna diodes included), cell area, utilization of the core
     - 26,757, 450,338 um2, 66.9% with the partitions and SRAMs
   * - setup slack, both modes, three corners
     - +0.278 ns (functional, slow)
   * - hold slack
     - passes but at the 24 ``phyN_`` inputs, which sign-off counts from the ideal CLK_FL edge: -1.492 ns
       slow, -0.977 ns typical, -0.672 ns fast (tool row in signoff/pending)
   * - CLK_CORE register arrival at the slow corner, skew, clock-pin slew at typical
     - 4.375 ns, 0.351 ns, 56.0 ps
   * - slew, capacitance and fanout
     - pass, the SRAM output buses' own limits included
   * - power on the workload, static IR drop
     - 124.41 mW (the partitions and SRAMs 92.30 mW of it), 0.270% (3.24 mV)
   * - DRC, LVS, routing, antenna
     - clean (DRC with the partitions as black boxes, checked in their own run)
   * - mutants
     - 23 of 30 over all modules (76.7%, bar 85%), 16 of 20 in control logic (80%, bar 70%)

Weak drivers before the setup repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first release build, of 1ab195e, rebuilt and signed off the partition with the figures above, and
its top's ECO stage failed after five rounds (25, 16, 8, 19 and 12 misses; round 3 kept with 8). Six of
the 8 were setup misses on one path from ``record_create`` into ``u_commit_order.journal_index``, at
-1.035, -2.464 and -0.642 ns after rounds 1 to 3. Read on round 3's database with its extraction at the
slow corner, the path runs from ``record_create`` (an ``sg13g2_sdfrbpq_1`` driving 233 fF at 1.465 ns of
slew) through an ``sg13g2_inv_4`` at 296 fF and six ``sg13g2_buf_1`` and ``sg13g2_buf_2`` cells of the
placement repair and the ECO's fanout repair, four of them at 0.23 to 0.39 pF and 1.2 to 2.0 ns of slew.
Those slews lie inside the kit's limit of 2.507 ns, so that no slew or capacitance repair took them, and
each weak stage's delay (1.0 to 1.5 ns) hangs on the load that the next routing gives it: round 3's setup
repair estimated the path at +0.193 ns, and its extraction read -0.642 ns.

On the same database, 1,592 driver outputs of the top are over 0.75 ns of slew and 844 over 1.0 ns, most
of them off the critical paths. So the step is bounded to the paths within 1 ns of their required time:
in each round, before the setup repair, each driver output there over 0.75 ns of slew at the slow corner
gets an ``sg13g2_buf_8`` beside it that takes over its net (``ecodrive``). Tried on round 3's database of
the first build, the step buffered 91 drivers and the estimate of the worst setup went from -0.642 to
+0.375 ns; on its routed database, 156 drivers and -3.860 to -0.482 ns before the setup repair. A resize
in place of the buffer was tried first, and the estimator stops on it (EST-0104), since the resized
cell's net loses its extracted parasitics in the middle of the step.

The step and the regional gates' trim stand in flow/bbm_top/eco.tcl, which flow/eco.tcl reads for the
top alone, and which only the top's stamps and rounds read. The partition's ECO steps are unchanged.

Fanout misses and antenna diodes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Round 3 of this build ended on one fanout miss, ``fanout13494/X`` with 10 loads against 8. Two of them
are antenna diodes, which sign-off does not count in a fanout (``signoff help timing``, electrical). The
flow's list of misses meant to pass over them too, but the timer prints a fanout line with its slack or
without it, and a line with its slack matched the pattern for slew and capacitance first, which counts
every pin. Round 4 ended with no miss, so the stage and the release did not depend on it. Commit
1b31522 takes the fanout lines first; read again with it, round 3 lists no miss, and the routed stage's
15 fanout misses are none (``_22845_/Y``: 51 input pins, 45 of them diodes). That commit comes after the
release, and a build at it would keep round 3.

Detours of rerouted nets
~~~~~~~~~~~~~~~~~~~~~~~~

The 15 slew misses after round 1 are nets that the round rerouted because a cell on them moved. One of
them, ``_06159_`` from ``_24077_`` (an ``sg13g2_nand2_1`` at 1,780 by 1,351 um) to loads near 2,330 by
1,210 to 1,300 um, ran 715 um on the routed stage and 2,323 um after round 1, out to 2,720 by 1,738 um
round the north side of the keep-out, and its slew went from 1.66 to 4.20 ns. The global route of the
routed stage had no overflow and 19% usage; the direct way runs through the corridor between the
partitions and the keep-out, and the detour came with the round's rerouting, for a cause in the router
that was not found. Round 2 buffered 18 drivers of extracted misses, and its list held none of the 15.
Not changed here; listed as a weakness of the ECO rounds.

Own measurements
----------------

scripts/own_checks.py ran beside the top's recorded run (build/own_checks.log):

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict and figure
   * - utilization (``make measure-layout``)
     - PASS: partition 52.6%, channels 40.00 um, 87.6% of CLK_CORE flops behind a regional gate
   * - tm2_spacing (``make measure-tm2``)
     - PASS: no pair against TM2.bR on either GDS, closest space beside a wide part 7.340 um
   * - flat_timing (``make flat-timing``)
     - OPEN: setup +0.278 ns (functional), +4.842 ns (shift); hold +0.094 ns slow, -0.038 ns
       (functional, 14 endpoints) and -0.041 ns (shift, 16 endpoints) fast, at ``i1_data`` from the
       ``dma_data`` ports and in shift also at the removal of two reset synchronizer flops of
       ``u_apb_regs`` from ``presetn``; sign-off of the top reads the same paths at +0.036 and +0.034 ns
   * - clock_tree (``make clock-tree``)
     - PASS: CLK_CORE insertion 4.774 ns and skew 0.530 ns, CLK_FL insertion 3.141 ns and skew 0.414
       ns, trunk spread 49 ps at the slow corner and 13 ps at the fast one
   * - redirect_latency, reset_x, scan_shift_bbm_channel, scan_shift_bbm_top
     - PASS

What release 1.0 signs off and what it does not
-----------------------------------------------

Neither level is signed off: only ``SIGNOFF PASS`` is, and neither run gives it. The partition's
recorded run is open on its mutants alone. The top's recorded run is open on its mutants, on the hold of
the ``phyN_`` inputs, which sign-off counts from the ideal CLK_FL edge (a tool row), and on its levels
check, which waits on the partition. Every other check of both levels passes, and the hand-off views of
the release commit are in build/handoff/ with their MANIFEST (commit 513849e, clean working tree). The
open items are in signoff/pending and in the README's open list.
