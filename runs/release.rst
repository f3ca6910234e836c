Release 1.0
===========

Release 1.0 is commit 1ab195e. Its run is one ``make -j2 signoff THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record`` in a clean clone of that commit, with ``build/`` a link to a folder that held
only the partition's stages up to routing from the closure pass. The command remakes every stage whose
inputs' content changed (here the partition from its ECO stage on, and the top from synthesis on the
partition's new views), then writes the hand-off views (``make views``), runs ``signoff run`` on each
level with ``--record``, and runs the own measurements (scripts/own_checks.py) beside the top's sign-off
run. ``signoff run --release`` was run on the partition of the same checkout and databases, into a
folder of its own.

The run did not finish. The partition's part is complete, both its runs are below, and its recorded
figures are in runs/signoff.csv. The top's ECO stage ended after its five rounds with 8 misses and
failed, as it must with misses left, so ``make signoff`` stopped there: the top's sign-off runs, the
hand-off views and the own measurements of release 1.0 have not been made, and release 1.0 is not
complete.

An earlier start of the same command at 9daaec5 rebuilt the partition and recorded its sign-off run
(the same figures as below), and then stopped in the top's first ECO round on the trunk trim's rule;
1ab195e changes that rule alone.

The pending list of 1ab195e leaves out the row of the top's SRAM output load, since its ECO rounds now
fail their stage on such a pin; until the top's run shows the check passing, the row stands again at the
head of main.

Partition
---------

``signoff run signoff/bbm_channel.toml --record`` ends::

   SIGNOFF OPEN bbm_channel (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/bbm_channel.toml --release`` ends::

   SIGNOFF FAIL bbm_channel (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The release bars fail an open item, and the mutants are open: 22 of 30 caught over all modules (73.3%,
bar 85%) and 18 of 20 in control logic (90%, bar 70%). Every other check passes under both.

.. list-table:: Partition figures of the recorded run
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells, cell area, utilization of the core
     - 19,591, 332,690 um2, 69.4% with macros
   * - setup and hold slack, both modes, three corners
     - +0.301 ns (functional, slow), +0.040 ns (shift, fast)
   * - CLK_CORE and CLK_FL register arrival at the slow corner, skew, clock-pin slew at typical
     - 1.827 ns and 2.022 ns, 0.401 ns, 42.3 ps
   * - power on the workload, static IR drop
     - 23.03 mW, 0.075% (0.90 mV)
   * - DRC, LVS, routing, antenna
     - clean (DRC 1,180 s)
   * - lines and branches covered
     - 98.9%, 96.5%

Top
---

The top was rebuilt from synthesis on the partition's new views, with results equal to those of the
first start at 9daaec5 up to routing: the extraction after routing listed the same 319 misses (101
capacitance, 84 slew, 72 setup, 47 hold, 15 fanout; the closure pass's routed top had 228). Its ECO
rounds (build/bbm_top/eco.log):

.. list-table:: Top ECO rounds of the release build
   :header-rows: 1

   * - Stage
     - Misses
   * - route
     - 319 (101 capacitance, 84 slew, 72 setup, 47 hold, 15 fanout)
   * - round 1
     - 25 (14 capacitance, 8 setup, 3 fanout), worst setup -1.035 ns at
       ``u_commit_order.journal_index[93]``
   * - round 2
     - 16 (11 setup, 3 capacitance, 1 fanout, 1 hold), worst setup -2.464 ns at the same endpoint
   * - round 3
     - 8 (6 setup, 1 capacitance, 1 fanout), worst setup -0.642 ns at the same endpoint
   * - round 4
     - 19 (16 setup, 2 capacitance, 1 fanout)
   * - round 5
     - 12 (11 setup, 1 capacitance)
   * - stage
     - round 3 kept, with 8 misses (six setup endpoints of ``journal_index`` from -0.642 to -0.008 ns,
       ``fanout13358`` 13 fF over its load limit, ``ecobuf13355`` 2 loads over its fanout); the stage
       failed with that list, and ``make signoff`` stopped there

The setup misses grew in the second round, fell in the third and grew again in the fourth, all on one
path. Read on round 2's database with its extraction at the slow corner, the path runs from ``record_create`` (an
``sg13g2_sdfrbpq_1`` driving 233 fF at 1.465 ns of slew) through six ``sg13g2_buf_1`` and
``sg13g2_buf_2`` cells of the placement repair and the ECO's fanout repair, four of them driving 0.23
to 0.39 pF at 1.2 to 2.0 ns of slew, into the ``journal_index`` and ``older_slot`` registers of
``u_commit_order``. The round's list of misses names none of those slews, and of those loads only
``fanout13347``'s (25 fF over its limit), so the repair of slew and capacitance passes the rest, and the
rounds' setup repair had not resized them by round 2. The closure pass's top closed its rounds at
+0.018 ns from its own routed stage. No fix is made here: the path calls for the drivers of that net to
be sized to their loads before the setup repair.

In the first round the trunk trim put an ``sg13g2_buf_16`` in front of gates 2 and 3, which were 76 and
71 ps early; the second round found all five within 50 ps of the latest (Clock trunk, Trim on the
routed wires). No sign-off run of the top was made on this build, which stops at its ECO stage.

Own measurements
----------------

Not run on release 1.0: ``make signoff`` runs them beside the top's sign-off run, which was not reached.
The last figures of each are those of the closure pass (runs/closure.rst, README).

What release 1.0 signs off and what it does not
-----------------------------------------------

Neither level is signed off: only ``SIGNOFF PASS`` is, and neither run gives it. What stands open is
listed in signoff/pending with its figure and cause, and in the README's open list.
