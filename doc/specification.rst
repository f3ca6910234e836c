Specification
=============

SNAKEFLY-BBM is the save-path bad-block and wear remapper of an NVDIMM-N controller. On power loss the
save DMA streams DRAM contents into the block at one 32-bit word per core cycle (400 MB/s). The block
stripes the pages over four ONFI NV-DDR channels of four dies each, translates each logical block through
a mapping table, and replaces a block whose program fails with a spare from the channel's pool, so that
the failed page and the later pages of its block are written again from DRAM into the spare.

The design has one top level, `bbm_top`, and one hardened partition, `bbm_channel`, placed four times
(``u_chan0`` to ``u_chan3``, channel 0 at the west). It is built in IHP SG13G2 at 100 MHz. The ports and
registers are given in the Interface chapter; this chapter gives the function behind them.

Addresses
---------

A page holds 2,048 data bytes (512 words) and an 8-byte trailer with its CRC-32 and LPN. The LPN is
20 bits.

.. list-table::
   :header-rows: 1

   * - LPN bits
     - Field
   * - 1:0
     - Channel
   * - 3:2
     - Die within the channel
   * - 11:4
     - Page within the block (256 pages)
   * - 19:12
     - Stripe

The logical block is ``{stripe, die, channel}``, LPN bits 19:12 and 3:0, 12 bits, which index the 4,096
map entries. Consecutive pages rotate over the channels and then over the dies, so a channel receives
one page in four and each die one page in sixteen. Every page of a logical block is on one channel.

A map entry is ``{valid, remapped, die, block}``. A valid entry gives the physical die and block of the
logical block. An entry with valid clear and remapped clear was never loaded, and its pages are dropped
and counted in ``UNMAPPED_COUNT``. An entry with valid clear and remapped set belongs to a lost block,
and its pages are dropped and counted in ``LOST_COUNT``. A remap stays within its channel, because each
channel owns its pool, and moves to another die only when the failing die has no spare.

Data flow
---------

The pipeline of a page's first word is fixed and never stalls, because a channel is offered a page only
when it has room for it. The stages are named below, and each holds the page's descriptor (LPN,
physical address, sequence number, cancel mark) for one cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Unit
     - Work in the cycle
   * - I0
     - first-word register
     - ``dma_intake``
     - Holds the LPN of the first word on offer and the admission decision for ``dma_ready``.
   * - I1
     - accepted-word register
     - ``dma_intake``
     - Holds the accepted first word. Its logical block drives the map SRAM address. A page taken as
       new is checked against the refetch records.
   * - R
     - read register
     - ``map_lookup``
     - Holds the descriptor while the SRAM drives its output.
   * - L1
     - map output register
     - ``map_lookup``
     - Registers the SRAM output with no logic in front of it.
   * - L2
     - descriptor register
     - ``map_lookup``
     - Selects the entry half, forms the physical address, cancels lost and unmapped pages.
   * - S1
     - channel output register
     - ``stripe_issue``
     - Drives the ``page_`` ports of the channel, with the issue sequence number.
   * - P1
     - partition input register
     - ``bbm_channel``
     - Samples the ``page_`` ports.
   * - P2
     - tracker entry
     - ``tracker``
     - The entry allocated at the first word holds the page until its status is known.

The words after the first follow the same registers one cycle apart. ``stage_write`` writes them into
the free staging half on CLK_CORE and runs the page CRC-32 over them. When the 512th word is written, it
hands the half and its descriptor to CLK_FL by a toggle and its synchronizer, so the SRAM data needs no
synchronizer. The sequencer takes the oldest handed-over half whose die can take a page, programs it
into the die, and frees the half once the 15h cycle is sent. Statuses return to CLK_CORE through a
Gray-coded FIFO, each carrying its entry index.

Ordering and replay rules
-------------------------

The rules below were settled before the tracker, engine and intake RTL, and are checked by the two
Murphi models described under Models.

1. The link is valid/ready. A first word is never taken in the cycle in which it first appears. The
   intake registers its LPN and decides from registered copies of each channel's free-half and
   free-entry flags and of the refetch records. A DMA that withdraws a first word leaves ``dma_valid``
   low for at least one cycle.
2. A first word is taken when the page's channel has a free staging half and a free tracker entry, and
   either its logical block has no refetch outstanding or the page is the next one requested for that
   block. The DMA must withdraw a waiting new page within 16 cycles once it has taken a request
   (Interface, Save DMA link).
3. A page is in flight from the acceptance of its first word to its status. Its tracker entry is
   allocated at the first word. A redirect is compared with every register from I0 to P2 that holds a
   page, so a page accepted or looked up before the map was written is cancelled wherever it is. The
   ``page_`` ports are driven from the S1 register, so a page in S1 is caught one cycle later in P1.
   The engine chooses its map write and redirect cycle one cycle ahead, as a cycle in which I1 will be
   empty, so the top compares R, L1 and L2, and a page in I0 reaches I1 after the record exists. A
   first word accepted as a new page is also checked at the map read (stage I1) against the refetch
   records, and cancelled if its block has a record that is still taking requested pages. This closes
   the window in which a page is accepted from a decision made before the record existed and then reads
   the new map entry.
4. A fail report is checked against the map. If the map entry of its logical block no longer holds the
   failed page's physical block, the fail is stale and only answered. Otherwise the engine takes the
   offered spare (the least-worn on the failing die, another die only when that die has none), writes
   the new map entry, writes the journal record (logical block, old and new physical block, failed
   page), creates a refetch record, and broadcasts the redirect. The map entry is written in the cycle
   in which the redirect is driven, so every later lookup reads the new entry.
5. A redirect only marks pages cancelled. The sequencer drops a cancelled page that it has not started,
   and reports it as dropped. A page already sent to the die is programmed whatever the core side does,
   and its status is reported as usual. A cancelled entry is released and counted only when its status
   arrives. An entry with an unanswered fail report is released only at ``fail_done``. Statuses are
   taken at any time, but entries are released only in issue order, so a page of a failing block that
   passes while the fail report waits is still held when the redirect arrives, and is cancelled and
   requested with the others. The cancel mark reaches the sequencer through its own synchronizer. A
   page started before the mark arrives is programmed into the retired block and requested again.
6. The channel that owns a redirected block collects the cancelled pages of the block for 16 cycles,
   which exceeds the 7 stages from I0 to P2, and offers one range from the failed page to the highest
   cancelled page. The top turns the range into one request a page, in page order, on ``dma_rf_``. The
   requested pages return as ordinary pages, which the new map entry sends to the spare at the same
   page index. Pages below the failed page stay in the old block.
7. If a requested page fails again, the redirect engine remaps the block again. The requested pages of
   the first record that have not arrived are taken when they arrive and cancelled, and the new range
   runs from the newly failed page to the higher of the channel's range and the first record's last
   page. The new record's pages are taken only after the first record's. Pages of a block are therefore
   programmed in ascending page order. The first record's outstanding requests are still sent to the
   DMA and its pages dropped on arrival. A record whose block is remapped again before it commits is
   committed right after the later record, because its count can be reached while its failed page is
   still on its way to the second spare.
8. Each channel counts its released pages in issue order: a program pass, a cancelled or dropped page,
   and a failed page once its report is answered (redirected, stale or lost). A journal record is
   committed when its channel's count reaches the sequence number of the record's last requested page
   plus one. Counts are compared modulo 256, which exceeds twice the most pages that a channel can hold
   in flight (16 entries and 7 pipeline stages).
9. An empty spare pool or a full journal (128 records) sets an error status and an interrupt. The block
   is then marked lost in the map, its pages in flight are cancelled without a request, and its later
   pages are taken, dropped and counted. The top holds 64 refetch records, one for each tracker entry
   of every channel, because every record that waits on a channel count belongs to a block with a page
   in that channel's tracker or to a block whose requested pages will take the entry that its fail
   freed. From a record's write until every record has taken its requested pages, the top takes only
   requested pages, so no new block takes that entry. The bound is ``CHANNELS`` x ``ENTRIES`` for every
   ``PAGES_PER_DIE`` from 1 to 4. A remap takes the slot of its block's older record once that record has
   taken all of its requested pages, and otherwise a free record. A remap that finds neither waits for
   a record to commit. When every record waits on a channel count that only an unanswered fail report
   can advance, no record can free, so the block is lost in the same way without the pool or journal
   status. A record of a block that is lost before the record commits is freed without a commit once
   its requested pages have been taken, and its journal record keeps ``C`` clear. A lost page is
   counted in issue order once its loss is known, so records of other blocks still commit. A lost
   redirect counts only the pages that it cancels itself, so a page already cancelled by an earlier
   redirect of the block is not counted twice. A poll time-out marks the die dead, so the pool offers
   no spare on it, and later pages for the dead die are reported failed at once. The save goes on for
   other blocks.
10. Each crossing is reset as a unit: its CLK_FL side takes the synchronized ``rst_core_n`` at once,
    and its CLK_CORE side is cleared by ``rst_fl_n`` synchronously, on a CLK_CORE edge after a
    two-stage synchronizer, so that ``rst_fl_n`` never reaches CLK_CORE logic of the ``rst_core_n``
    domain asynchronously. The sequencer is reset by either reset, and then resets each die and waits
    for it before the channel reports ready. Apart from first words taken just after ``rst_fl_n``
    falls, which are failed and refetched (Interface, Resets), a channel accepts no page until both of
    its sides are out of reset and its dies are ready. After a CLK_FL reset the tracker reports
    its open entries as failed. The channel's count then waits until every one of these reports is
    answered, so a reset needs a record for every block with a page in the channel's tracker at once,
    up to one for each of its 16 entries. A block whose requested pages are still in flight at the next
    CLK_FL reset is remapped again, and its new record takes the older record's slot, so repeated resets
    need no more records. No block is lost while spares and journal space remain.

Redirect latency
----------------

The loop from a fail status registered in a partition to the redirect applied in every tracker is at
most 14 core cycles without contention.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Status FIFO write on CLK_FL
     - 1
   * - Synchronizer and pointer compare on CLK_CORE
     - 4
   * - Tracker fail register and ``fail_`` output register
     - 1
   * - Engine input register
     - 1
   * - Map read for the stale check (address and SRAM output registers)
     - 2
   * - Spare take, map write and journal write, redirect register
     - 1
   * - Partition input register
     - 1
   * - Tracker update
     - 1
   * - Total
     - 12, with 2 spare

The total is one cycle more when the status write meets a CLK_CORE edge and the synchronizer resolves a
cycle late.

The map gate is already open while pages flow, so waking it costs no cycle in a save. A lookup that
wants the map port in the same cycle as the engine delays the engine by one cycle, which counts as
contention.

Clocks and gating
-----------------

CLK_CORE enters at the middle of the north edge and runs on a planned trunk to five regional gates: one
beside each partition's ``clk_core`` pin and one beside the map SRAMs. The partitions and the map region
(``map_lookup``, ``redirect_engine``, ``commit_order``, ``journal``) are behind them. The intake, the
striping, the APB crossing, the enable registers and the reset synchronizers stay on the ungated
branch. Each gate's enable register sits beside it on the ungated branch and is computed a cycle ahead
from registered signals.

A partition gate is open while its channel has a page at the intake or in the pipeline, while its
``busy`` is high, while a redirect, a ``fail_done``, a spare take or a configuration access for it is on
its way, while ``CTRL.GATE_FORCE`` holds it, and during a reset and until the partition's reset
synchronizer has released. The map gate is open while a page is anywhere from I0 to S1, while any
channel presents a fail report, while the engine is busy, while a refetch record waits to commit and
while a map or journal access is in progress. All gates are transparent in scan shift through their
test enable, which is ``scan_en``.

Each partition gates CLK_FL behind its own enable, computed on the ungated CLK_FL branch from a
synchronized flag of work on the core side and the sequencer's own busy flag, and held on during reset.

The rules below give, as seen from the ports, the edges that each gate must pass and when it must
stop. A gate passes an edge when its enable was high in the clock's low phase before it. Edge k + 2
counts from an edge k at which the ports are sampled, and the CLK_FL rules count CLK_FL edges.

.. list-table:: Gate rules
   :header-rows: 1

   * - Gate
     - Passes every edge
   * - Channel N (CLK_CORE)
     - k + 2 for each edge k at which the link holds a first word with LPN bits 1:0 equal to N that
       has not been taken, or a page of channel N whose last word has not been taken before k.
       While ``rst_core_n`` is low and at the first two edges after it rises. From the fourth edge of
       a low ``rst_fl_n`` until it rises. While ``CTRL.GATE_FORCE`` bit N is set.
   * - Map (CLK_CORE)
     - While ``CTRL.SAVE_EN`` or ``CTRL.GATE_FORCE`` bit 4 is set. While ``rst_core_n`` is low and at
       the first two edges after it rises.
   * - Channel N (CLK_FL)
     - While ``rst_core_n`` or ``rst_fl_n`` is low and at the first two edges after both are high.
       While a die of the channel holds a page whose result the sequencer has not read, that is from
       the 15h of its program to the status read that returns its FAIL or FAILC bit.

A gate stops at the second edge after its last reason to pass ends. The block is idle while no first
word is on the link, every channel reports ready, ``STATUS.BUSY`` is clear and no spare pool is
scanning after a pool write, a ``CH_POOL_LEN`` write or a spare take. In an idle block with
``GATE_FORCE`` clear, every CLK_FL gate and every channel gate is stopped, except a channel's gate
during a configuration access to that channel, and the map gate is stopped unless ``SAVE_EN`` is set
or a map or journal access is in progress.

Models
------

Two Murphi models check the ordering and replay rules. ``make model`` runs them with Debian's rumur.
They are described, with what they leave out, in the Models chapter.
