Testbench runs on the first RTL and the record table
=====================================================

The first full run of the testbench on the integrated RTL (``signoff run signoff/bbm_top.toml --only
bench``) passed nine of eleven runs. Two failed, and the fixes that followed changed the record table of
``commit_order`` three times. The Murphi message model found a third fault in the same area.

.. code-block:: text

   fail run/test=stages,seed=5,fl_ps=9930: BENCH FAIL 358729.9 ns: LPN 00028 programmed into channel 0
        die 2 block 010 5402 ns after the block failed
   fail run/test=reset_fl,seed=10,fl_ps=9950: BENCH FAIL 1550000.0 ns: watchdog: no page taken,
        requested or programmed for 400 us

Diagnosis
---------

``stages``. Channel 0's commit count stood at the sequence number of LPN 00018, whose fail had been
reported while all eight records were in use. The redirect engine held the report until a record would
free, but every record waited for the channel counts, and the counts waited for the held report. While
the engine held, LPN 00028 of the same block was programmed into the failed block. Nothing on the page
path from the intake to the tracker was at fault.

``reset_fl``. A CLK_FL reset fails every open tracker entry at once, about one block for each die, so
sixteen remaps over the four channels. The tracker reported waiting fails lowest entry first, so a
block could be remapped from a later page than its first failed one (the model's counterexample
``OLDEST_FAIL``), and the eight records ran out in the same circular wait as above. Repeated resets, each
about 110 us after the last, fail the refetched pages again before they program, so one block built a
chain of up to seven records.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Effect
   * - 7b0ef49
     - Waiting fails are reported oldest first by sequence number. The engine loses a block instead of
       holding when no record can free.
     - ``stages`` passes; ``reset_fl`` stops by losing blocks with spares left
   * - 69ad535
     - Twelve records in place of eight.
     - ``fail_burst`` (twelve held fails) passes; top 16,086 cells
   * - 24229d0
     - Sixteen records, one block per die on every channel. A new remap reuses its block's own record
       slot once that record has taken its pages, and replaced records are committed by a walk down the
       journal after the newest commits.
     - every run passes; top 19,642 cells

.. list-table:: Runs before and after
   :header-rows: 1

   * - Run
     - First RTL
     - Commit 24229d0
   * - ``stages``
     - fail, record never committed
     - pass
   * - ``reset_fl``
     - fail, watchdog
     - pass, 113 records written, 97 in a reused slot
   * - other runs
     - pass
     - pass, also at seeds 21 and 22

What is left
------------

Sixteen records cover one block per die for each reset. A die that holds pages of two blocks at a reset,
across a stripe boundary, can still need more, and the engine then loses a block as rule 9 of the
specification states. The Murphi models do not count records and do not model slot reuse. The top grew
to 19,642 cells, 23% over its estimate of 16,000, all of it in the record table that these cases need.
