Models
======

The ordering and replay rules of the specification are checked by two Murphi models in ``model/``.
The message model follows pages, statuses, fail reports, redirects and refetch requests between the
units of one channel and the top, in any order that the units allow. The pipeline model follows the
first-word registers from I0 to P2 cycle by cycle, with the map write and the redirect broadcast of the
redirect engine. ``make model`` builds both with rumur, compiles the verifiers with ``cc -O2 -mcx16``
and runs them on 4 threads in ``build/model/``. It fails on any error, deadlock, liveness failure,
uncovered ``cover`` statement, or a run that exceeds five minutes.

Message model
-------------

``model/message.m`` holds one channel with the top's intake, map, redirect engine, refetch records,
journal and commit order, and the save DMA. Every step of a unit is one rule, so the model explores
every order in which messages can meet. A unit that receives a message that its state does not expect
(a status for a free entry, a drop for a page that was not cancelled, a fail report for an entry that
did not fail, a requested page out of order) stops the run with an error.

.. list-table::
   :header-rows: 1

   * - Item
     - Size in the model
   * - Dies
     - 2, each with its array and its cache register
   * - Tracker entries
     - 2 in the group of each die
   * - Staging halves
     - 2
   * - Logical blocks
     - 2, one on each die, 3 pages each, sent by the DMA in LPN order
   * - Spare pool
     - 1 or 2 spares, chosen at the start. The first spare is on die 1 and the second on die 0, so a
       fail on die 0 takes a spare on another die when the pool holds one spare
   * - Program fails
     - Up to 3 in a run, on any program
   * - Journal records
     - Up to 3

The DMA offers requested pages in request order ahead of new ones, and withdraws a new first word that
is waiting when it holds a request. The intake takes a page by the admission rule and looks it up in
the same step. The sequencer takes the oldest staged page whose die can take one, drops a page whose
cancel mark it has seen, and otherwise loads the die's cache register. A die finishes the page in its
array with pass or fail and moves the cached page into the array. The cancel mark reaches the sequencer
at any time after the redirect, so a page can be programmed into a block that the map has left. The
tracker releases entries and counts them in issue order. The engine checks for a stale fail, takes a
spare or marks the block lost, writes the map and the journal record, cancels the pages of the block in
the entries and sets the range, all in one step.

The model checks the following.

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Each page is programmed with pass exactly once in the block that the map and the journal give
       for its index, or is counted lost exactly once
     - Invariant at the end of every save
   * - Pages are programmed in ascending page order within every physical block
     - Assertion when the sequencer loads a page
   * - An uncancelled page in flight is always headed for its final block
     - Invariant on every open entry
   * - A released page that passed in a block the map no longer gives was cancelled
     - Assertion when the tracker takes a pass status
   * - No journal record commits before every page of its range has passed in its final block or been
       counted lost
     - Assertion at each commit
   * - Every save completes, with every record committed and every entry released
     - Liveness (from every state the end of the save is reachable) and a deadlock check

The variant in which the DMA never withdraws a first word must deadlock. A fail of page 0 on die 1 while
the DMA holds page 1 of the same block leaves the DMA waiting for a page that the block refuses and the
block waiting for the requested page behind it. This is why the withdrawal is an obligation of the DMA
(Interface, Save DMA link).

The message model leaves out the poll time-out and dead dies, a full journal, every reset, the other
three channels and the engine's round robin, unmapped map entries, configuration access and the
modulo-256 wrap of the counts. It does not model time, so the lookup is part of the intake's step, the
collection window is part of the engine's step, and the 512 words of a page are not modelled. The
pipeline model covers the timing that this leaves out.

Pipeline model
--------------

``model/pipeline.m`` has one rule, the core clock, whose parameters are the inputs of the cycle: the
DMA's action (hold, offer, withdraw), whether the channel has room, a fail of a page in a tracker entry,
and whether the DMA takes a refetch request. Every register is updated from the values of the previous
cycle.

.. list-table::
   :header-rows: 1

   * - Register
     - Contents in the model
   * - I0
     - The first word on offer and the registered admission decision, taken from the registered copy of
       the refetch record
   * - I1
     - The accepted first word, which addresses the map, and the re-check against the refetch record
   * - L1, L2
     - The map entry read in the I1 cycle
   * - S1
     - The page on the ``page_`` ports
   * - P1
     - The partition input register
   * - P2
     - The tracker entry that the page enters
   * - Engine
     - Stale-check read and map write, each in a cycle with I1 empty, the redirect in the write cycle
   * - Refetch record and its copy
     - Created in the redirect cycle, visible to I1 a cycle later and to the admission decision two
       cycles later
   * - Collection window
     - 16 cycles from the partition's redirect cycle, then the range and the requests

The model carries the pages of one logical block (pages 0 to 3) and two pages of other blocks, which
can occupy I1 and delay the engine. A page of the block that has entered a tracker entry can fail once.

The model checks that no page of the block enters a tracker entry uncancelled with the old physical
block after the partition has applied the redirect, that every cancelled page reaches the partition
within its collection window, that the pages of the block enter the spare in page order starting at the
failed page, that at the end of the save every page is in exactly one of the old block (below the
failed page) and the spare, and that the save always completes. ``cover`` statements show that a page
is cancelled in each register and in a tracker entry, that a page taken in the redirect cycle and a new
page cancelled at the map read both occur, and that the engine waits for the map port.

The latest cancelled page reaches the partition six cycles after the partition applies the redirect.
It is a new page offered in the redirect cycle, taken from a decision made with the old copy of the
refetch record and cancelled at the map read. The 16-cycle window leaves nine cycles of margin.

The pipeline model leaves out a second fail and lost blocks, which the message model covers, and the
release of tracker entries. It lets the DMA offer a new first word in the cycle after one is taken, so
the pipeline holds more pages of one block than the link, with 512 words a page, can deliver. The room
flags are free inputs, and the fail report's path to the engine input and the ``rf_`` handshake take
no cycles.

Results
-------

The runs below used 4 threads. Every counterexample run is a copy of a model with one rule turned off,
made under ``build/model/`` by ``make -C model counterexamples`` from the switch named in the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States
     - Rules fired
     - Time
   * - Message model
     - No error
     - 4,921,681
     - 15,671,804
     - 104 s
   * - Pipeline model
     - No error
     - 48,481
     - 176,011
     - 6 s
   * - Message model without withdrawal (``WITHDRAW``)
     - Deadlock, trace of 13 steps
     - 372
     - 639
     - below 1 s
   * - Message model, statuses taken during a fail report (``HOLD_STATUS``)
     - Page not in its final block, or record committed early
     - 63,918
     - 176,990
     - 1 s
   * - Message model, records committed alone (``CHAIN_COMMIT``)
     - Record committed early, trace of 14 steps
     - 4,345
     - 10,298
     - below 1 s
   * - Message model, every lost redirect counts its pages (``LOST_ONCE``)
     - Lost page counted twice, trace of 30 steps
     - 105,621
     - 289,283
     - below 1 s
   * - Pipeline model without the map-read re-check (``RECHECK``)
     - Page sent to the spare out of order, trace of 26 cycles
     - 5,665
     - 14,627
     - below 1 s
   * - Pipeline model without the idle cycle after a withdrawal (``GAP``)
     - Cancelled page outside its window, trace of 36 cycles
     - 14,795
     - 43,573
     - below 1 s

The state counts of the counterexample runs depend on the order in which the threads meet the error.

Decisions
---------

The models forced the rules below. Each has a testbench case.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Rule in the models
     - Testbench case
   * - Page 0 of a block fails on die 1 with page 1 in the cache register. Page 1 passes and its status
       is taken while the fail report waits, so the redirect finds no entry for it. With a spare, page
       1 stays only in the retired block. With an empty pool it is never counted lost.
     - The tracker takes no status from the status FIFO while its fail report is unanswered.
     - Fail under cache program, with the next page's pass status arriving while ``fail_valid`` is
       high. Page 1 must be requested and written to the spare.
   * - Page 0 fails and the block is remapped to spare A. The requested page 0 fails in A and the block
       is remapped to spare B. The first record's count is reached by the answered fail and the record
       commits while page 0 exists only on its way to B.
     - A record whose block is remapped again before it commits is committed together with the later
       record, not before.
     - Double fail of a requested page. The first record's ``C`` bit must not be set before the second
       record's.
   * - With one spare, page 0 fails with page 1 in the cache register, and the requested page 0 fails
       again with the pool empty. The old copy of page 1 is still open. The lost redirect counts it and
       its requested copy is counted again when it arrives.
     - A lost redirect counts only the pages that it cancels itself. A page that an earlier redirect
       cancelled is counted when its requested copy arrives.
     - The same sequence. ``LOST_COUNT`` must be 3 for the block's three pages, each counted once.
   * - The DMA keeps offering page 1 of a block whose page 0 failed.
     - None new. The DMA's withdrawal obligation stands.
     - A fail while the next page of the same block waits at the link, with a DMA that withdraws
       within 16 cycles. The save must finish.
   * - Page 1 is offered in the redirect cycle and taken from a decision made with the old copy of the
       refetch record. It reads the new map entry and reaches the spare ahead of the requested page 0.
     - None new. The re-check at the map read (Specification, Ordering and replay rules, rule 3) is
       needed and sufficient.
     - A new page of the failing block offered in each of the four cycles around the redirect.
   * - The DMA withdraws a page of another block that the intake has decided to take and offers the
       requested page in the next cycle without an idle cycle. The requested page is taken with that
       decision as a new page, cancelled at the map read, and reaches the partition after the window,
       so it is never requested again.
     - None new. The idle cycle after a withdrawal stands.
     - A DMA protocol checker in the testbench that flags a first word changed without an idle cycle,
       and a withdrawal run with the idle cycle.

The models also fix details that the rules leave open.

* The redirect engine writes the map only in a cycle in which I1 holds no page, and it chooses that
  cycle one cycle ahead, from the first word taken in the cycle before. The redirect is driven in the
  same cycle.
* The ``page_`` ports are driven from S1, so a page in S1 in the redirect cycle leaves uncancelled. The
  partition cancels it in P1 one cycle later, so the top's compare needs to cover I0 to L2 only.
* A page's cancel mark reaches the sequencer through its own crossing, some cycles after the redirect.
  A page that the sequencer starts before the mark arrives is programmed into the retired block and
  requested again like any other cancelled page.
* The requested pages of a record that a later remap replaced are still requested, and are taken and
  dropped when they arrive.
* The DMA must take refetch requests without waiting for the link, because the liveness of the save
  depends on it.
