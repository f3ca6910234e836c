Partition testbench and release 1.2
===================================

Release 1.2 keeps the layout of release 1.1: RTL (frozen at e4b43dd), constraints, flow and outlines. It adds
a bench whose design under test is ``bbm_channel`` (Verification, Partition testbench), sign-off's extra
bench of the partition, so that the partition's draw of mutants is judged at its own ports as well as where
it stands in the top's bench.

Trace of the survivors
----------------------

Release 1.1's recorded runs left seven survivors in the partition's all-modules draw (0, 6, 10, 12, 16, 17
and 21) and five of interest in the top's (13, 15, 25, 28 and 31). Each was traced at the ports of its
level on sign-off's mutated netlist of those runs, against the same run with no mutant (Verification,
Survivors at the ports). Three of the partition's seven show at its ports, and one of the top's, in a cycle
that the Interface chapter does not state.

=========  =======================  ===============================================================
Mutant     Shown at the ports       Stimulus
=========  =======================  ===============================================================
0          yes                      ``rst_core_n`` asserted while ``fail_blocking`` is high
17         yes                      a redirect against a page that is still being written
21         yes, after 168 ms        silent die 0 with ``CH_TIMEOUT`` at FFFFFEh
6, 10, 12  no                       each reset alone, together and at its minimum length, also in
                                    test mode
16         no                       redirects against pages in flight, with resets
=========  =======================  ===============================================================

The long run of mutant 21 took 97.4 s on the RTL at a load of about ten, about 2.4 times the 40 s that
every run of a bench shares, so it is run outside sign-off (``make -C tb channel-long``). The same run with
``CH_TIMEOUT`` at FFFFFFh fails on the design with no mutant::

    FAIL  test=silent_wrap,seed=12,wrap_timeout=FFFFFF: BENCH FAIL 176475546.0 ns: die 0 is not marked dead with CH_TIMEOUT ffffff

The sequencer's time-out count stops one above ``CH_TIMEOUT``, so at the register's maximum it wraps, and
the expired flag is high for one cycle in 2\ :sup:`24`. The RTL is frozen, so the fault stands in signoff/pending (``timeout_max``)
and in the integration notes, which keep ``CH_TIMEOUT`` at FFFFFEh or below.

The partition's bench
---------------------

The first version (854324b) caught mutant 0 in ``reset_blocking`` and ``sweep_status``::

    BENCH FAIL 179037.1 ns: core outputs not cleared 1 ns after rst_core_n fell: ... blocking 1

and mutant 17 in ``workload +seed=1``, where a page cancelled while it was written was programmed into the
failed block::

    BENCH FAIL 713058.7 ns: LPN 0a03c programmed into channel 0 die 1 block 018 21233 ns after its redirect was requested

Later changes of the stimulus moved that case. A fresh review of e659baf against the Interface chapter found
sixteen rows (Design review, BR-1 to BR-16), among them that no cancelled page reached the partition
inside a redirect's collection window, that no access came in the first cycle after ``rst_fl_n``, and that a
redirected page could be programmed 600 ns after the redirect. Commits f655419, 58085de and ca03739 close
BR-1, BR-5, BR-6 and BR-8. The workload runs now force a redirect against a half-written page of the block,
but mutant 17 passes them, and why was not traced.

.. list-table:: The partition's draw (release 1.1's RTL)
   :header-rows: 1

   * - Run
     - All modules
     - Control
     - Survivors
   * - release 1.1, recorded run, top's bench alone
     - 23 of 30 (76.7%)
     - 18 of 20 (90%)
     - 0, 6, 10, 12, 16, 17, 21; 98, 99
   * - ``--only mutants`` on the working tree of 12:10 UTC, both benches
     - 24 of 30 (80.0%)
     - 19 of 20 (95%)
     - 6, 10, 12, 16, 17, 21; 98
   * - release 1.2, recorded run, both benches
     - 24 of 30 (80.0%)
     - 19 of 20 (95%)
     - 6, 10, 12, 16, 17, 21; 98
   * - release 1.2, recorded run, top's bench alone (sign-off's note)
     - 23 of 30 (76.7%)
     - 18 of 20 (90%)
     -

The partition's bench catches 0 and 99 (``busy`` at the port). With 21 outside the budget and 6, 10, 12
and 16 at no port, at most 25 of 30 can be caught on this RTL within the budget, so the mutant row stays in
signoff/pending. The ten runs took 13.1 s on the RTL at ca03739; sign-off's partition mutant run with both
benches took 1,399 s at six jobs (recorded run) and 703 s at four (landing checks).

Release build
-------------

The release build started from an empty build folder in a clean clone. ``make -j2 views THREADS=8`` at
89adf31 built both levels to GDS and wrote the views (10:49 to 13:12 UTC). The clone was then moved to the
release commit, ca03739, whose changes after 89adf31 touch only the benches, sign-off's configuration of the
partition and the landing checks, and ``make -j2 signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``
took every stage by its stamp, wrote the views again with a MANIFEST of ca03739 and a clean tree, and ran
the recorded sign-off runs and the own measurements (from 14:37 UTC).

The layout repeats release 1.1's. The partition's and the top's synthesized, placed and final netlists,
the final DEF and each ECO round's list of misses are byte for byte those of release 1.1's build of
16004c1. The GDS files differ only in the time stamps of their library and structure records, and the
SPEF files only in their ``*DATE`` line. ``make clock-plan`` gave the same tables.

.. list-table:: Verdicts of release 1.2's build
   :header-rows: 1

   * - Level
     - Recorded run (both benches)
     - ``--release`` (design bench alone)
   * - ``bbm_channel``
     - ``SIGNOFF OPEN``, 28 passed, open on mutants (24 of 30, 19 of 20)
     - ``SIGNOFF FAIL``, 29 passed, failed on mutants (23 of 30)
   * - ``bbm_top``
     - ``SIGNOFF OPEN``, 27 passed, open on mutants (23 of 30 with two proved equivalent, 16 of 20), slack
       and levels
     - ``SIGNOFF FAIL``, 28 passed, failed on mutants, slack and levels

The top's figures equal release 1.1's: setup +0.350 ns, the PHY inputs' tool row at -1.507 ns slow and
-0.714 ns fast (tried again in this run, with the same result), 112.65 mW and 75,792 nJ, IR drop 0.258%,
clock-pin slew 88.7 ps, cell area 440,945 um2 and DRC clean (4,556 s). The partition's: setup +0.338 ns,
hold +0.001 ns, 20.85 mW and 14,026 nJ, IR drop 0.054%. The top's mutant survivors are those of release
1.1 (9, 13, 15, 17, 25, 28, 31; 90, 95, 105, 108). The own measurements gave ``own checks: 8 passed, 2 open,
0 failed`` with release 1.1's figures, the open two being the area goals. runs/signoff.csv, which the
recorded runs write, came out unchanged. The ``--release`` runs ran beside the recorded ones, three jobs
each, in folders of their own.

Not run on this build: ``make correlate``, ``make -C sim gates`` (run on the working tree of the bench's
first version, where it passed with the moved bind), and the review of the layout, which is unchanged.

