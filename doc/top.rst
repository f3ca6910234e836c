Top level
=========

The top level `bbm_top` takes pages from the save DMA, looks up each logical block in the map, sends
the page to its channel's partition and runs the redirect engine that remaps a failing block. It holds
six units of its own besides the configuration units of the Registers and clocks chapter.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``dma_intake``
     - CLK_CORE, ungated
     - Stages I0 and I1, the admission decision and ``dma_ready``, the room flags of the partitions
   * - ``map_lookup``
     - map gate
     - The two map SRAMs and their port, the read register, stages L1 and L2, lost and unmapped pages
   * - ``stripe_issue``
     - CLK_CORE, ungated
     - Stage S1, the ``page_`` ports and the issue sequence number of each channel
   * - ``redirect_engine``
     - map gate, port registers ungated
     - Fail reports, the stale check, spare take, map write, journal record and redirect broadcast
   * - ``commit_order``
     - map gate, port registers ungated
     - The refetch records, refetch requests on ``dma_rf_``, record commits
   * - ``journal``
     - map gate
     - The journal SRAM, its write pointer and record counts

Every signal between the top and a partition passes a register at the top end, because the wire to
channel 3 is up to 2.9 mm long. The four partitions ``u_chan0`` to ``u_chan3`` are instantiated
without parameter overrides, each on its own regional gate. ``scan_out`` bits 15:0, the top's chains,
are driven low in the RTL, and each partition's chains pass through its bits of ``scan_in`` and
``scan_out``.

Page pipeline
-------------

The first word of a page passes the registers below one cycle each, and the other 511 words follow
one cycle apart through the same registers. The pipeline never stalls, because a page is taken only
when its channel has room for it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Work in the cycle
   * - I0
     - ``dma_intake`` first-word register
     - Holds the LPN on offer. The admission decision for ``dma_ready`` is registered with it.
   * - I1
     - ``dma_intake`` accepted-word register
     - Addresses the map SRAM. The page is checked against the refetch records.
   * - Read
     - ``map_lookup`` read register
     - Holds the descriptor while the SRAM reads. The redirect is compared.
   * - L1
     - ``map_lookup`` map output register
     - The SRAM outputs are registered with no logic in front. The redirect is compared.
   * - L2
     - ``map_lookup`` descriptor register
     - Holds the physical die and block from the entry half, with lost and unmapped pages cancelled.
       The redirect is compared.
   * - S1
     - ``stripe_issue`` channel output register
     - Drives the ``page_`` ports of the page's channel with its sequence number.

The read register holds the page in the cycle in which the SRAM, having sampled its address at the end
of I1, drives its output. A page reaches the partition input register P1 six cycles after I0. The
pipeline model carries the same registers, and the latest cancelled page that it finds reaches P1 six
cycles after the partition's redirect cycle, which leaves nine of the 16 cycles of the collection
window (Models, Pipeline model).

Each channel has its own S1 register, loaded only with that channel's words, and its own sequence
counter, which counts every first word sent to the channel from 0 after ``rst_core_n``. Cancelled, lost
and unmapped pages are sent with ``page_cancel`` set and take a sequence number like any other page, so
the partition counts them in issue order.

Admission
---------

``dma_ready`` is a register. In a cycle in which a first word is on offer and not being taken, the
intake registers its LPN in I0, and with it the result of comparing the LPN with the logical block and
the next page of every refetch record. In the next cycle it decides from the LPN in I0, these matches
and copies of the records' taking and admitting flags registered with them whether to take the word,
and registers the decision in ``dma_ready``, so no path runs from a ``dma_`` input or from the records'
blocks to ``dma_ready``. The decision counts only while ``dma_valid`` has stayed high. It takes the
page when all of the following hold:

* ``CTRL.SAVE_EN`` is set,
* every channel has shown a free staging half at least once since ``rst_core_n``,
* the page's channel has a free staging half and a free entry in the group of the page's die, as
  registered from ``page_half_free`` and ``page_entry_free``,
* the page's logical block has no refetch record that is still taking pages, or the page is the next
  page that a record of the block has requested and not yet received,
* the page is a requested page, or ``refetch_pending`` is low, that is no record is in Range or
  Request,
* no record was written in the cycle before, since the matches were formed before that write.

A refused first word keeps ``dma_ready`` low, and the decision is made again every cycle while it is
offered. ``dma_ready`` falls in any cycle that follows one with ``dma_valid`` low, so a withdrawn first
word leaves no state. Once a first word is taken, ``dma_ready`` stays high until the 512th word has
been taken. A page taken as a requested page carries its record's index down the pipeline. The record
counts it as taken when it leaves I1.

The record matches are formed from the ``dma_lpn`` input, which arrives 4.0 ns after the clock, and
the records sit in the map region, so the compare has the rest of the cycle for the wire to them. A
record's block and next page change only when the record is written or takes a page, and no page is
taken while a first word is decided. Its taking flag rises only when it is written, and its admitting
flag falls only when it is written or takes a page. A copy that lags therefore only refuses a page
that the current flags would admit, and the refusal after a write covers the rest. A refusal delays
an admission by one cycle.

``refetch_pending`` is set by ``commit_order`` while any record is in Range or Request, and for the
cycle after a record write. It is joined in groups of eight, registered beside the records and
registered again in the intake, so it is set in the intake from the third cycle after the engine's
decision. It stays set until the last requested page has been taken, because the DMA may go on
offering a new first word for 16 cycles after it has taken a request. The freed
tracker entry is first seen in the intake's copy of ``page_entry_free`` in the seventh, after the
``fail_done`` register, the partition's input register, the tracker's step from Reported to Done, the
scan that clears the entry's collection mark, the step to Free and the two flag registers.

Redirects in the pipeline
-------------------------

A redirect cancels a page of block ``redir_block`` with a page index of at least ``redir_page``. The
top compares the broadcast with the read register, L1 and L2 in the cycle in which it drives
``redir_valid``, and sets the page's cancel mark as it moves on. The other registers need no compare.
The block and page compares are made one cycle earlier, against the report that the engine decides
on, which is the one that the broadcast carries, and each result is registered with its stage. Only
``redir_valid`` is read in the redirect cycle itself.

* The map is written in the redirect cycle, and the engine chooses that cycle so that I1 is empty in
  it. It holds back whenever ``dma_ready`` is high for a first word, which covers every first word
  that can be taken in the cycle before. A page in I1 later reads the new entry.
* A page taken as a new page in the redirect cycle or after it is caught in I1 by the record check
  below, since the record is created in the redirect cycle. A page of a lost block reads the lost entry.
* A page in S1 is caught by the partition in P1 one cycle later.

The record check in I1 cancels a page taken as a new page when a record of its block is still waiting
for its range or taking requested pages, and the page index is not below the record's failed page. It
also cancels a page taken for a record that a later remap or loss of the block has replaced, since the
replacing record requests it again or the block is lost. Each record's compare is registered with the page as it
leaves I1, and the results are joined in the read stage.

Map port
--------

Logical block bit 11 selects one of the two 1024x32 map SRAMs, bits 10:1 the word and bit 0 the half.
A configuration address selects the SRAM with bit 10 and the word with bits 9:0. The port serves one
access a cycle in fixed priority.

.. list-table::
   :header-rows: 1

   * - Priority
     - Requester
     - Access
   * - 1
     - Lookup
     - Read of the page's entry when I1 holds a first word
   * - 2
     - Redirect engine
     - Stale-check read, and the write of the new entry with the half's bit mask
   * - 3
     - Configuration
     - Read or write of a whole word, one at a time, answered on ``mem_ready``

A configuration read is answered three cycles after it wins the port and a write one cycle after.
Configuration writes are refused by ``top_regs`` while a save is enabled or the block is busy, so they
never meet an engine write. The block is busy (``STATUS.BUSY``) while a page is between the link and S1,
while a channel's ``next_seq`` differs from its registered ``cmt_count``, while a fail report is
registered, while the engine is not idle and while a refetch record is in use. The partitions' ``busy``
outputs only open the regional gates.

Redirect engine
---------------

The top registers each partition's ``fail_`` and ``spare_`` ports. The engine serves one report at a
time, round robin from the channel after the one served last, in the sequence below.

.. list-table::
   :header-rows: 1

   * - State
     - Cycle
     - Work
   * - Idle
     - 1
     - Picks a report and addresses the map SRAM with its logical block from the port registers. A
       lookup in I1 takes the port first and the pick is made again.
   * - Wait
     - 2
     - The SRAM output is registered in L1.
   * - Check
     - 3
     - The entry is compared with the failed page's die and block. A fail whose entry is not valid or
       holds another block is stale and is answered with ``fail_done`` only. Otherwise the engine
       registers ``fail_done``, ``spare_take`` (when a spare is used) and the redirect, and goes on.
   * - Hold
     - any
     - Replaces Check while a lookup may take the port in the next cycle, while the block had a record
       waiting for its range in the cycle before, or while a remap finds no record to take. The checked
       entry is held.
   * - Write
     - 4
     - ``redir_`` is driven. The map entry is written, the record created, word 2R of the journal
       record written, and the pool empty, journal full or lost event raised.
   * - Record
     - 5
     - Word 2R+1 of the journal record is written with ``V`` set, and the journal pointer advances.

A remap writes ``{valid, remapped, die, block}`` of the spare that the partition offered. When the
partition offers no spare or the journal holds 128 records, the block is lost instead. It is also lost
when no record can be taken and none can free without the engine: each record's channel shows
``fail_blocking``, and the record is not a Done record that is replaced or whose stamp its count has
reached. Holding then would never end, because those counts wait for the fail that the engine holds.
``commit_order`` registers this condition once a cycle. The entry is written with valid clear and
remapped set and the old die and block, the redirect carries
``redir_lost``, and neither a journal record nor a refetch record is made. ``POOL_EMPTY`` and
``JOURNAL_FULL`` are raised by the fail that finds the pool empty or the journal full.

The partition keeps a report on its ports until it sees ``fail_done``, and the registers at both ends
make it visible to the engine for a few cycles more. The engine skips a channel for four cycles after
its ``fail_done``, so the partition must present its next report, or lower ``fail_valid``, no later
than two cycles after its input register has taken ``fail_done``. The same holds for ``rf_valid`` after
``rf_ready``.

Redirect loop
-------------

The table counts the loop from the partition's fail status in cycles of CLK_CORE, with no contention
and the map gate open, which it is throughout a save.

.. list-table::
   :header-rows: 1

   * - Register loaded at the end of the cycle
     - Cycle
   * - Partition status FIFO write, synchronizer and compare, fail register and ``fail_`` outputs
     - 1 to 6
   * - Top ``fail_`` port register
     - 7
   * - Map SRAM address, from the round robin pick
     - 8
   * - Map output register
     - 9
   * - ``redir_``, ``fail_done`` and ``spare_take`` registers
     - 10
   * - Partition input register, while the top writes the map and word 2R
     - 11
   * - Tracker update
     - 12

The loop takes 12 cycles of the 14 allowed, 13 when the synchronizer resolves a cycle late. When no
save is running the map gate opens one cycle after the report is registered, which adds one. A lookup
in the pick cycle or in the check cycle adds one cycle each.

Refetch records
---------------

``commit_order`` holds 64 records (``RECORDS`` in the package, ``CHANNELS`` x ``ENTRIES``), one for
each tracker entry of the four partitions. A record commits only once its channel's count reaches its
stamp, and the count waits for every older page of the channel, failed pages whose reports are not yet
answered included. A record that waits like this belongs to a block with a page in its channel's
tracker, open, failed or released and not yet counted. The DMA may send LPNs in any order and requested
pages interleave with new ones, so the entries of a die group can hold pages of as many blocks as the
group has entries, and a channel holds pages of at most ``ENTRIES`` blocks. A page between the link and
the tracker was taken on a free entry of its group and adds no block. The answer to a fail frees the
failed page's entry before the record's first request reaches the DMA. From the record's write until
every record has taken its requested pages the intake admits only requested pages
(``refetch_pending``, Admission). A page that the DMA had started goes on, but it was taken on an entry
that was free before the fail was answered. The freed entry therefore goes to a requested page, and no new block
enters a tracker while a record's block waits for its requested pages. This holds for each
``PAGES_PER_DIE`` from 1 to 4, so the records never number more than ``CHANNELS`` x ``ENTRIES``. When
every entry of every channel holds a page of a different block and all of these blocks fail, no count
moves until every fail of its channel is answered, and the engine serves the channels in turn, so all
64 records are in use at once. A record is created
by each remap and holds the logical block, the failed page, the last page of its range, the next page
to request, the next page to take, the commit stamp, its journal record index and the journal record
index of the first record of its chain.

.. list-table::
   :header-rows: 1

   * - State
     - Entered when
     - Left when
   * - Range
     - The engine writes the remap. The range starts as the failed page, or the range of the block's
       older record if that is higher.
     - The cycle after the owning channel's ``rf_`` range is taken. The range's last page is the higher
       of the two.
   * - Request
     - The range has arrived.
     - Every page of the range has been taken.
   * - Done
     - Every page has been taken.
     - The record commits.

While a record is in Range or Request, new pages of its block are refused at the link. A record in
Request sends one refetch request a page, in page order, and admits exactly the pages that it has
requested and not yet received. Requests are sent by the lowest numbered record that has any left. The
pick is registered, and the request is loaded into a buffer beside the records and from there into the
``dma_rf_`` output register at the port. The buffer is loaded only while it is empty, so the records
send at most one request every two cycles, far more than the DMA can use at one page per 512 cycles.

A remap of a block that already has an uncommitted record replaces the older record and joins its chain,
whose first record it keeps. When the older record is Done and none of its pages is between I1 and L2 in
the engine's deciding cycle, the new record is written into the older record's slot. A block that fails
again at every CLK_FL reset therefore keeps one slot however many times it is remapped. Otherwise the
new record takes a free slot, and the older record still sends its remaining requests and takes its
pages, which are cancelled in I1 because the new record requests them again. The new record sends its
first request only after the older one has sent its last, and the older record is freed without a commit
once it is Done and none of its pages is between I1 and L2. While the engine serves a fail, the record
of its block does not start a commit, so that the slot offered for the new record stays as it was
checked.

Commit
------

Every record holds a stamp, first the next sequence number of its channel when it is created, and then
one more than the sequence number of each of its pages as the page leaves L2. A record in Done commits
once none of its pages is between I1 and L2 and its channel's ``cmt_count`` has reached the stamp, that
is when ``cmt_count`` minus the stamp, modulo 256, is below 128. The compare is registered ahead of the commit pick,
so a commit starts a cycle after the count reaches the stamp. The count only rises, so the registered
compare can only be late, and a stamp written in the cycle before is not used until its own compare
has been registered. A replaced record commits only after
the record that replaced it, because its count can be reached while its failed page is still on the way
to the second spare.

A record whose chain starts at an earlier journal record commits its chain after itself. It reads its
own word 2R back for the logical block, then reads word 2R of every journal record below its own down
to the first of its chain, and commits each record of the same logical block. Every such record was
replaced before it committed, so none is committed twice. A walk takes three cycles a record read and
one more for each commit, and no other record starts a commit until it ends.

A record whose block is lost before it commits is never committed, since its pages do not all reach
the spare. It still takes its requested pages, which are dropped, and is freed without a journal write
once it is Done and none of its pages is between I1 and L2. Its journal record keeps ``C`` clear, and
so do the records of its chain.

A commit rewrites journal word 2R+1 with only bit 30 (``C``) enabled in the bit mask, so the rest of
the word is left as written. It frees the record, raises the record committed event and counts in
``JOURNAL_COUNT``.

Journal
-------

The journal is one 256x32 SRAM of 128 two-word records, with its output registered with no logic in
front. Record writes of the engine go first, then commit writes, then the chain reads of a commit,
then configuration reads and writes.
The write pointer counts written records from 0 after ``rst_core_n`` and stops the engine from writing
a 129th record.

Lost and unmapped pages
-----------------------

L2 cancels a page whose map entry is not valid. It counts the page as unmapped when remapped is clear
and as lost when remapped is set. A lost redirect counts the failed page and every page that it
cancels in the read register, L1 or L2 itself, but not a page that an earlier redirect had already
cancelled. Pages that a lost redirect cancels inside a partition are not counted, because no partition
port reports them. The lost events are sent to ``top_regs`` one at a time with their LPN.

Clock gates
-----------

Each wake-up condition below is formed from registers in the cycle before the gated edge that needs
it, and ``clock_ctrl`` registers it beside the gate. ``CTRL.GATE_FORCE`` holds a gate open as well.

.. list-table::
   :header-rows: 1

   * - Gate
     - Open while
   * - Channel N
     - The partition's registered ``busy`` is high (reset value high). The CLK_FL reset, seen through a
       synchronizer on CLK_CORE, is asserted. A first word on offer, a page being taken, or a word in
       I1 to L2 is for channel N. The engine is between its check and its write. A configuration access
       for channel N is pending.
   * - Map
     - ``CTRL.SAVE_EN`` is set. A page is anywhere from I0 to L2. A fail report is registered at the
       top. The engine is not idle. A record exists, a range is registered or a refetch request is
       pending. A commit is pending or a chain is being committed. A map or journal configuration
       access is pending or in progress.

``CTRL.SAVE_EN`` keeps the map region clocked in a save, because a page taken in the cycle after its
decision updates its record on the map clock in that cycle.

Resets
------

Every register of the top is cleared by the synchronized ``rst_core_n``, which ``test_mode`` bypasses.
The SRAM contents are kept. After a reset the intake takes no page until every partition has shown a
free staging half, which a partition shows only once both of its sides are out of reset.

.. list-table::
   :header-rows: 1

   * - Register
     - After reset
   * - ``dma_ready``, ``dma_rf_valid``
     - Low
   * - Room flags of the partitions
     - No room
   * - Registered ``busy`` of the partitions
     - High, until each partition drives it low
   * - Sequence counters, journal pointer and record counts
     - 0
   * - Refetch records
     - All free
   * - Redirect engine
     - Idle, round robin starting at channel 1
