Release 2.0: the refetch window at one page a die
=================================================

With ``PAGES_PER_DIE`` at 1 (one tracker entry a die, 16 refetch records) a save hung at a stripe-boundary
mass fail. The answer to a fail report frees the failed page's entry several cycles before the record's
first request reaches ``dma_rf_``. A new first word taken in that window is legal, since no request is
outstanding, and it took the entry that the refetch needed. Legal input could therefore hold more blocks
open than there are records. When every record waited behind a requested page that its die refused, the
engine held the next fail report, ``record_live`` stayed set, and the save never ended.

The case
--------

The bench run ``single_entry`` (tests/cases/single_entry.hex, written by model/reference.py) runs in a
second build of the bench with ``PAGES_PER_DIE`` = 1 (``make -C tb build-pages-1``, tb/runs_pages_1.txt).
The DMA sends B5FD0h to B602Fh at full rate, page 255 of every block of stripe B5h and page 0 of every
block of stripe B6h fail once, passing programs take 3,000 to 7,000 CLK_FL cycles and failing ones 7,000.
The save must end within 3,000 us of ``CTRL.SAVE_EN``, with 32 remaps and no block lost.

On 6067e02 the run stops at its limit (``BENCH FAIL 3079101.3 ns``, ``FIGURE remaps 16``,
``FIGURE lost_blocks 0``, 15 of seeds 1 to 16 hang)::

    link: 49 pages taken, 47 new and 16 requested waiting, first b5ff0
    JOURNAL_COUNT 00000010
    channel 0 CH_FAILS 5

Two mends
---------

The first mend (0a6a580) set ``refetch_pending`` from a record's write until the DMA had taken the
record's last request, and the intake took only requested pages while it was set. It did not close the
case. The Save DMA link lets the DMA go on offering a held new first word for 16 cycles after it takes a
request, and ``refetch_pending`` fell two cycles after the request was taken. On seed 13 the DMA took
B5FF0h's request at 364,975.0 ns and B6000h's held first word was taken at 365,015.0 ns on die 0's one
entry, and the run stopped as on 6067e02 (10 of seeds 1 to 16 hung). A directed case with 16 page-0
fails and a held page of the next stripe hung on 5 of 8 seeds in the same way, and at ``PAGES_PER_DIE`` =
4 the same window kept a requested page waiting for about 2,670 cycles behind a new page.

The second mend (62af4f9) sets ``refetch_pending`` while any record is in Range or Request, and for the
cycle after a record write, so the entry that a remap frees goes to a requested page. The flag reaches
the intake three cycles after the engine's decision, and the freed entry seven cycles after it.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``single_entry``, seed 13
     - Default runs (``make -C tb run``)
   * - 6067e02
     - hangs, 16 remaps, no block lost
     - 12 of 12 pass
   * - 0a6a580
     - hangs, 16 remaps, no block lost
     - 12 of 12 pass
   * - 62af4f9
     - passes, 32 remaps, no block lost
     - 12 of 12 pass; save 97.7%, nocache 86.4%, remap 93.8%, open blocks 26 and 40

``make -C tb run`` on 62af4f9 ran the 13 runs in 60.7 s; each Verilator build took about 15 minutes at
four jobs. The directed case and the ``PAGES_PER_DIE`` = 4 case above were run in a separate build folder
and are not in the bench. ``PAGES_PER_DIE`` 2 and 3, a CLK_FL reset during a refetch and the bench's
other runs at ``PAGES_PER_DIE`` = 1 were not run on the mend. Three of those runs fail at 1 for reasons of
their own: ``refetch`` measures a rate that needs two entries a die, ``reset_fl`` needs 20 open blocks, and
``fail_burst`` holds a die's one entry until a page is offered that the entry refuses. Sign-off's bench
check runs tb/runs.txt alone, and CI does not run ``single_entry``.

Layout
------

The partition's RTL is unchanged, so its layout repeats that of 8bcb2db. A clean clone at 0a6a580
(``make -j2 views THREADS=8``, from an empty build folder) built it again: 61 misses after routing (10
capacitance, 20 hold, 7 setup, 24 slew), then 3, 1 and 0 in the ECO rounds, final at 17:20 UTC. The
recorded run at b90d70e on that build (``signoff run signoff/bbm_channel.toml --record -j 6``, 56
minutes) gave ``SIGNOFF PASS bbm_channel``, 28 passed, with mutants at 90.0% and 85.0% by the design
bench alone and 20.918 mW. Its bench, coverage, mutant and gate-level checks ran the top's bench on the
RTL of 0a6a580, since the partition is checked through the top.

The top of 0a6a580 was placed, given its tree and started detailed routing in the same clone. Its
first detailed routing pass ended with 59,522 violations after 29.5 minutes, and the run was stopped
in the second pass when the first mend was found not to close the case, since its netlist is not that of
62af4f9. The top of 62af4f9 is laid out in release 2.0's release build of 7b95d2a (runs/release_2_0.rst).
