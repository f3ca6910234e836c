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
(a status for an entry that is not open, a drop for a page that was not cancelled, a fail report for an
entry that did not fail, a requested page out of order) stops the run with an error.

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
at any time after the redirect, so a page can be programmed into a block that the map has left.

The tracker follows the entry states of the partition (Partition core side, Tracker entries). It takes every
status as it arrives. A pass or a drop makes the entry Done. A fail of a cancelled page makes it Done
without a report. A fail of any other page is reported at once when no report is presented and none
waits, and otherwise waits as Failed. Waiting fails are reported oldest first in issue order. A
reported entry becomes Done at ``fail_done``. Done entries are freed and counted strictly in issue
order, one step each. The engine checks for a stale fail, takes a spare or marks the block lost, writes
the map and the journal record, and cancels every entry of the block at or above the failed page that
is not free, Done entries included. It also sets the range, all in one step.

Lost pages are counted as ``LOST_COUNT`` defines them (Interface, Register map). The engine counts the
failed page of a lost block, and the intake counts every later page of the block that it takes and
drops, requested copies included. A page that is in the partition when its block is lost is cancelled
there and not counted, and it is not requested again.

The model checks the following.

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Each page is programmed with pass exactly once in the block that the map and the journal give
       for its index, or is counted lost exactly once, or was in the partition when its block was lost
     - Invariant at the end of every save
   * - No lost page is counted twice
     - Invariant on every state
   * - Pages are programmed in ascending page order within every physical block
     - Assertion when the sequencer loads a page
   * - An uncancelled page that is open, or has passed and waits to be counted, is headed for its final
       block
     - Invariant on every entry
   * - A page that passed in a block that the map no longer gives was cancelled
     - Assertion when the tracker frees the entry
   * - No journal record commits before every page of its range has passed in its final block or has
       been lost
     - Assertion at each commit
   * - Every save completes, with every record committed and every entry released
     - Liveness (from every state the end of the save is reachable) and a deadlock check

The variant in which the DMA never withdraws a first word must deadlock. A fail of page 0 on die 1 while
the DMA holds page 1 of the same block leaves the DMA waiting for a page that the block refuses and the
block waiting for the requested page behind it. This is why the withdrawal is an obligation of the DMA
(Interface, Save DMA link).

The pages that a lost block leaves in the partition are the one gap between ``LOST_COUNT`` and the
property that every page is written or counted. The model marks each such page and checks that it is
neither written in place nor counted, so the gap is exactly those pages. A host that needs the full
count must add the pages in flight of the lost block, which are at most the entries of its die group.

The message model leaves out the poll time-out and dead dies, a full journal, every reset, the other
three channels and the engine's round robin, unmapped map entries, configuration access and the
modulo-256 wrap of the counts. It does not model time, so the lookup is part of the intake's step, the
collection window is part of the engine's step, and the 512 words of a page are not modelled. The
stages between the map read and the partition are therefore not modelled either, and the counting of
lost pages cancelled in R, L1 and L2 is not checked. A stale fail never occurs in the model, because a
cancelled page's fail is not reported and waiting fails go oldest first. The pipeline model covers the
timing that this leaves out.

Pipeline model
--------------

``model/pipeline.m`` has one rule, the core clock, whose parameters are the inputs of the cycle: the
DMA's action (hold, offer, withdraw), whether the channel has room, a fail of a page in a tracker entry,
and whether the DMA takes a refetch request. Every register is updated from the values of the previous
cycle. The stages are those of the Top level chapter (Page pipeline).

.. list-table::
   :header-rows: 1

   * - Register
     - Contents in the model
   * - I0
     - The LPN on offer and the registered admission decision, which is ``dma_ready``. The decision is
       taken from the refetch record as it stands in the decision cycle
   * - I1
     - The accepted first word with the LPN registered in I0. It addresses the map, and a page taken as
       new is checked against the refetch record
   * - R
     - The read register, which carries the map entry read in the I1 cycle
   * - L1, L2
     - The map output and descriptor registers
   * - S1
     - The page on the ``page_`` ports
   * - P1
     - The partition input register
   * - P2
     - The tracker entry that the page enters
   * - Engine
     - Pick in a cycle in which I1 holds no first word, a wait cycle, the stale check, and a hold while
       ``dma_ready`` is high. The cycle after the check is the write cycle, with the map write, the
       record and the redirect
   * - Refetch record
     - Created at the end of the write cycle, so visible to I1 and to the admission decision from the
       next cycle
   * - Redirect compare
     - R, L1 and L2 in the write cycle, P1 and the tracker entries in the cycle after it
   * - Collection window
     - 16 cycles from the partition's redirect cycle, then the range and the requests

The model carries the pages of one logical block (pages 0 to 3) and two pages of other blocks, which
can occupy I1 and delay the engine. A page of the block that has entered a tracker entry can fail once.

The model checks that the map is never written in a cycle in which I1 holds a first word, that a first
word is taken under the LPN that was on offer when it was decided, that no page of the block enters a
tracker entry uncancelled with the old physical block after the partition has applied the redirect,
that every cancelled page reaches the partition within its collection window, that the pages of the
block enter the spare in page order starting at the failed page, that at the end of the save every
page is in exactly one of the old block (below the failed page) and the spare, and that the save always
completes. ``cover`` statements show that a page is cancelled in R, L1, L2, P1 and a tracker entry,
that a page is taken in the redirect cycle, that a new page is cancelled at the map read, and that the
engine waits for the map port and holds for ``dma_ready``.

The top needs no compare in I0 or I1. The engine's hold keeps every first word out of I1 in the write
cycle, and a page that reaches I1 later reads the new entry and meets the record.

The latest cancelled page reaches P1 six cycles after the partition's redirect cycle, which is the
first of the 16 cycles of the window, so the window has nine cycles of margin. It is a new page of the
block taken in the cycle after the write cycle, from a decision made in the write cycle before the
record existed, and cancelled by the re-check in I1. The model asserts that no cancelled page arrives
later and covers the six-cycle arrival. The admission decision in the RTL compares the LPN with the
records a cycle before it decides and refuses in the cycle after a record write, so it takes no page
that the model's decision, which reads the records as they stand, would refuse, and the R stage does
not delay this arrival.

The pipeline model leaves out a second fail and lost blocks, which the message model covers, and the
release of tracker entries. It does not model the counting of lost pages in R, L1 and L2. It lets the
DMA offer a new first word in the cycle after one is taken, so the pipeline holds more pages of one
block than the link, with 512 words a page, can deliver. The room flags are free inputs, the fail
report's path to the engine and the ``rf_`` handshake take no cycles, and the engine's hold for a
record waiting for its range or for a free record is not modelled.

Results
-------

The runs below used 4 threads. Every counterexample run is a copy of a model with one rule turned off,
made under ``build/model/`` by ``make -C model counterexamples`` from the switch named in the table.
Most of the message model's time is the liveness proof after the search.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States
     - Rules fired
     - Time
   * - Message model
     - No error
     - 7,241,767
     - 24,438,194
     - 175 to 196 s
   * - Pipeline model
     - No error
     - 71,685
     - 257,041
     - 6 to 8 s
   * - Message model without withdrawal (``WITHDRAW``)
     - Deadlock, trace of 15 steps
     - 4,492
     - 10,230
     - below 1 s
   * - Message model, entries freed at their status (``IN_ORDER``)
     - Page neither in its final block nor counted lost, trace of 37 steps
     - 125,367
     - 360,804
     - below 1 s
   * - Message model, waiting fails reported from the lowest entry (``OLDEST_FAIL``)
     - Page neither in its final block nor counted lost, trace of 56 steps
     - 538,994
     - 1,656,321
     - 2 s
   * - Message model, records committed alone (``CHAIN_COMMIT``)
     - Record committed early, trace of 16 steps
     - 13,317
     - 33,074
     - below 1 s
   * - Message model, lost redirect counts pages already cancelled (``LOST_ONCE``)
     - Lost page counted twice, trace of 13 steps
     - 2,342
     - 5,185
     - below 1 s
   * - Pipeline model without the re-check in I1 (``RECHECK``)
     - Page sent to the spare out of order, trace of 24 cycles
     - 9,342
     - 24,677
     - 1 s
   * - Pipeline model without the idle cycle after a withdrawal (``GAP``)
     - First word taken under another page's LPN, trace of 33 cycles
     - 28,480
     - 89,671
     - below 1 s

The state counts and trace lengths of the counterexample runs depend on the order in which the threads
meet the error.

Decisions
---------

The models forced the rules below. Each has a testbench case.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Rule in the models
     - Testbench case
   * - Page 0 of a block fails on die 1 with page 1 in the cache register. Page 1 passes while the fail
       report waits and its entry is freed, so the redirect finds no entry for it. With a spare, page 1
       stays only in the retired block. With an empty pool it is neither written nor counted lost.
     - Statuses are taken at any time, but entries are freed only in issue order and a reported entry
       only at ``fail_done``. The redirect compare covers Done entries, so page 1 is still held,
       cancelled and requested again (Specification, Ordering and replay rules, rule 5).
     - Fail under cache program, with the next page's pass status arriving while ``fail_valid`` is
       high. Page 1 must be requested and written to the spare.
   * - While the channel's report for block 0 waits, pages 1 and 2 of block 1 fail on die 1, and page 2
       sits in the lower-numbered entry. Page 2 is reported first and its block is lost (or remapped)
       from page 2. Page 1's report is then stale and only answered, so page 1 is neither written nor
       counted.
     - Waiting fails are reported oldest first in issue order, by sequence number (Partition core
       side, Fail reports).
     - Two fails of one block under cache program while another block's report waits, with the later
       page in the lower entry. The earlier page must be redirected and requested.
   * - Page 0 fails and the block is remapped to spare A. The requested page 0 fails in A and the block
       is remapped to spare B. The first record's count is reached by the answered fail and the record
       commits while page 0 exists only on its way to B.
     - A record whose block is remapped again before it commits is committed together with the later
       record, not before.
     - Double fail of a requested page. The first record's ``C`` bit must not be set before the second
       record's.
   * - With one spare, page 0 fails and is remapped. Its entry, cancelled by its own redirect, still
       waits to be counted when the requested page 0 fails with the pool empty. The lost redirect
       finds the old entry, and counting it with the failed page counts page 0 twice.
     - A lost redirect counts no page that an earlier redirect cancelled. The top applies this in R,
       L1 and L2, and the partition counts no lost page at all.
     - The same sequence. ``LOST_COUNT`` must be 1 for the failed page and rise by one for each later
       page of the block that arrives.
   * - The DMA keeps offering page 1 of a block whose page 0 failed.
     - None new. The DMA's withdrawal obligation stands.
     - A fail while the next page of the same block waits at the link, with a DMA that withdraws
       within 16 cycles. The save must finish.
   * - Page 1 is offered in the check cycle and taken in the write cycle from a decision made before
       the record existed. It reads the new map entry and reaches the spare ahead of the requested
       page 0.
     - None new. The re-check in I1 (Specification, Ordering and replay rules, rule 3) is needed and
       sufficient.
     - A new page of the failing block offered in each of the four cycles around the redirect.
   * - The DMA withdraws a first word of another block that the intake has decided to take and offers
       the requested page in the next cycle without an idle cycle. The intake takes the requested
       page's words under the LPN registered in I0 for the withdrawn page.
     - None new. The idle cycle after a withdrawal stands.
     - A DMA protocol checker in the testbench that flags a first word changed without an idle cycle,
       and a withdrawal run with the idle cycle.

The models also fix details that the rules leave open.

* The redirect engine writes the map only in a cycle in which I1 holds no first word. It chooses that
  cycle one cycle ahead by holding in the check cycle while ``dma_ready`` is high, and drives the
  redirect in the write cycle.
* The ``page_`` ports are driven from S1, so a page in S1 in the redirect cycle leaves uncancelled. The
  partition cancels it in P1 one cycle later, so the top's compare needs to cover R, L1 and L2 only.
* A page's cancel mark reaches the sequencer through its own crossing, some cycles after the redirect.
  A page that the sequencer starts before the mark arrives is programmed into the retired block and
  requested again like any other cancelled page.
* A fail of a cancelled page is released without a report.
* The requested pages of a record that a later remap replaced are still requested, and are taken and
  dropped when they arrive.
* The DMA must take refetch requests without waiting for the link, because the liveness of the save
  depends on it.
