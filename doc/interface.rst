Interface
=========

SNAKEFLY-BBM receives the save stream of the controller on a 32-bit valid/ready link, looks up each
logical block in the mapping table and writes the pages to four ONFI NV-DDR channels. This chapter
gives what is seen at the ports of `bbm_top` and of the partition `bbm_channel`, and at the registers.
Every rule here is one that the testbench checks.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Description
   * - ``clk_core``
     - CLK_CORE
     - 100 MHz core clock. Intake, lookup, redirect engine, journal and the core side of each partition.
   * - ``clk_fl``
     - CLK_FL
     - 100 MHz flash clock from the PHY, twice its 50 MHz bus clock, asynchronous to CLK_CORE.
   * - ``pclk``
     - PCLK
     - 25 MHz APB clock, asynchronous to both.
   * - ``rst_core_n``
     - async
     - Active-low reset of the CLK_CORE domain, asserted asynchronously, released through synchronizers.
   * - ``rst_fl_n``
     - async
     - Active-low reset of the CLK_FL domain.
   * - ``presetn``
     - async
     - Active-low reset of the PCLK domain.

Each reset must be held low for at least 16 cycles of each of CLK_CORE, CLK_FL and PCLK (640 ns with
PCLK at 25 MHz). The length is set by the longest chain that a reset must clear: the other domain's
reset synchronizer (2 stages), the opening of the regional clock gate (enable register and gate latch,
2 cycles) and the partition's own reset synchronizer behind that gate (2 stages), 6 cycles of the
slower clock, with a margin of more than two.

Save DMA link
-------------

All ``dma_`` ports are on CLK_CORE. Inputs are sampled 4.0 ns after the clock and ``dma_ready`` is
driven from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``dma_valid``
     - in
     - 1
     - A word is offered.
   * - ``dma_ready``
     - out
     - 1
     - The offered word is taken in this cycle if ``dma_valid`` is high.
   * - ``dma_sop``
     - in
     - 1
     - The offered word is the first of a page.
   * - ``dma_lpn``
     - in
     - 20
     - Logical page number, valid with ``dma_sop``.
   * - ``dma_data``
     - in
     - 32
     - Page word. Byte 0 of the word is bits 7:0.
   * - ``dma_rf_valid``
     - out
     - 1
     - A refetch request is offered.
   * - ``dma_rf_lpn``
     - out
     - 20
     - Logical page number of the requested page.
   * - ``dma_rf_ready``
     - in
     - 1
     - The DMA takes the request in this cycle if ``dma_rf_valid`` is high.

A page is exactly 512 words. ``dma_sop`` is high on the first word only, and ``dma_lpn`` is read only
with it. The DMA may leave ``dma_valid`` low between words of a page. Once the first word of a page has
been taken, ``dma_ready`` stays high until the 512th word has been taken.

A first word is never taken in the cycle in which it first appears. The block registers its LPN and
decides in the next cycle, from the registered LPN and registered state, whether to take it.
``dma_ready`` therefore rises no earlier than the second cycle after the first word appears, and the link
carries two idle cycles per page at full rate (512 of 514 cycles, 99.6%).

A first word is taken when all of the following hold: ``CTRL.SAVE_EN`` is set, the page's channel
(LPN bits 1:0) has a free staging half and a free tracker entry in the group of the page's die (LPN
bits 3:2), and either the page's logical block has no refetch outstanding or the page is the next one
requested for that block. A page that is not requested is also refused from a remap until every
requested page has been taken, because the entry that the remap frees is kept for the requested pages. A first word that is refused keeps ``dma_ready`` low.

The DMA may withdraw a first word that has not been taken only to send a requested page in its place.
It must then leave ``dma_valid`` low for at least one cycle before it offers another first word.
Once the DMA has taken a refetch request and holds a first word that has not been taken and is not the
requested page, it must withdraw that word within 16 cycles. This is an obligation of the DMA, not an
option. A source that holds ``dma_valid`` until ready would wait for a page of a block that the block
refuses until its requested pages arrive, and both sides would stop.

Refetch requests are offered in the order in which the pages must come back. ``dma_rf_valid`` and
``dma_rf_lpn`` keep their values until ``dma_rf_ready`` takes the request. The DMA must take
requests without waiting for the link, because the save can only finish once they are taken. The DMA sends requested
pages in request order, ahead of every new page that it has not started, and each requested page comes
back as an ordinary page with its own LPN.

APB configuration port
----------------------

All ``apb_`` ports are on PCLK with 18 ns budgets each way. The slave follows APB3 and inserts wait
states while an access crosses into CLK_CORE.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``apb_psel``
     - in
     - 1
     - Select.
   * - ``apb_penable``
     - in
     - 1
     - Access phase.
   * - ``apb_pwrite``
     - in
     - 1
     - Write access.
   * - ``apb_paddr``
     - in
     - 16
     - Byte address. Bits 1:0 are ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - Read data, valid with ``apb_pready``.
   * - ``apb_pready``
     - out
     - 1
     - The access completes in this cycle.
   * - ``apb_pslverr``
     - out
     - 1
     - The access was refused. A refused write changes nothing.
   * - ``apb_irq``
     - out
     - 1
     - Interrupt, high while any bit of ``IRQ_STATUS`` is set with its ``IRQ_MASK`` bit. Driven from a
       PCLK register.

An access completes with ``apb_pslverr`` high, and without reaching CLK_CORE, when the CLK_CORE domain
is in reset, or when the address is not in the map below. Every other access crosses into CLK_CORE
through one request and acknowledge pair. A top register access takes 6 PCLK cycles (4 wait states), and an SRAM or channel access a few more.

Flash PHY ports
---------------

Each channel N has a group of ``phyN_`` ports on CLK_FL. Outputs are driven from registers with a
4.5 ns budget, and inputs have a 4.0 ns budget. Both count from the mean arrival of CLK_FL at the
channel's registers inside its partition, so the PHY's own registers must be clocked with the same
insertion (Floorplan, Constraints). The PHY turns the byte stream
into NV-DDR pin timing.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``phyN_ce_n``
     - out
     - 4
     - Chip enable of each die, active low.
   * - ``phyN_cle``
     - out
     - 1
     - The byte on ``phyN_dq_out`` is a command.
   * - ``phyN_ale``
     - out
     - 1
     - The byte on ``phyN_dq_out`` is an address.
   * - ``phyN_we``
     - out
     - 1
     - Write strobe. The byte on ``phyN_dq_out`` is sent in this cycle.
   * - ``phyN_re``
     - out
     - 1
     - Read request of one status byte.
   * - ``phyN_dq_out``
     - out
     - 8
     - Command, address or data byte.
   * - ``phyN_dq_in``
     - in
     - 8
     - Byte read from the die.
   * - ``phyN_dq_valid``
     - in
     - 1
     - ``phyN_dq_in`` holds a byte read from the die.
   * - ``phyN_phase``
     - in
     - 1
     - Phase of the 50 MHz bus clock, low in the first CLK_FL cycle of each bus clock.

The bus clock phase is an input because the PHY owns the bus clock. The sequencer keeps no divider of
its own, so a reset released in either phase leaves it aligned.

A command or address cycle lasts one bus clock, two CLK_FL cycles starting in a cycle with
``phyN_phase`` low, with ``phyN_cle`` or ``phyN_ale`` and ``phyN_we`` high and the byte held in both.
Data bytes follow one a CLK_FL cycle, two a bus clock, the first of each pair in a cycle with
``phyN_phase`` low. A status read is one bus clock with ``phyN_re`` high in both of its cycles. The PHY
returns the byte with ``phyN_dq_valid`` high for one cycle, 2 to 8 cycles after ``phyN_re`` falls. A
read with no answer within 16 cycles counts as a poll that found the die busy. ``phyN_ce_n`` of the
die is low from the first command cycle of an operation to its last cycle, and at most one die of a
channel is selected at a time.

.. list-table:: Operations
   :header-rows: 1

   * - Operation
     - Bus cycles
   * - Program
     - 80h, address C1 = 00h, C2 = 00h, R1 = page, R2 = block bits 7:0, R3 = block bits 11:8, then
       2,056 data bytes, then 15h
   * - Status poll
     - 78h, address R1, R2, R3 of the die's last program, then one status read
   * - Die reset
     - FFh

The 2,056 data bytes are the 512 words of the page, byte 0 of word 0 first, and an 8-byte trailer:
the page CRC-32 (bytes 7:0 first) and the LPN as a 32-bit word with bits 31:20 zero (bytes 7:0 first).
The CRC-32 is the IEEE 802.3 code (reflected polynomial EDB88320h, initial value FFFFFFFFh, final
inversion) over the 2,048 data bytes.

The status byte has RDY in bit 6, ARDY in bit 5, FAILC in bit 1 and FAIL in bit 0. A die holds at most
two pages of a channel's programs, one in its array and one in its cache register. After 15h the page
moves to the array at once if the array is idle, and RDY returns high. If the array is busy, RDY stays
low until the array has finished the previous page, the new page has moved into the array, and FAILC
holds the previous page's result. When the array finishes with no page waiting, ARDY rises and FAIL
holds that page's result. After FFh the die is busy until RDY and ARDY are both high.

A die that has not finished within ``CH_TIMEOUT`` CLK_FL cycles is dead. While a die is busy it owes
the bits below, and only an answer on ``phyN_dq_in`` that shows them counts as progress.

.. list-table:: Awaited bits
   :header-rows: 1

   * - Die state
     - Awaited
   * - FFh sent, RDY and ARDY not yet seen together
     - RDY and ARDY
   * - 15h sent, RDY not yet seen
     - RDY
   * - RDY seen after 15h, a page still in the array
     - ARDY

The count is zero in the first cycle of each FFh and 15h to the die, and again in the second cycle
after an answer that shows the awaited bits. The answer of a poll is the first byte that its status read
returns. A poll ends in the cycle of its answer (``phyN_dq_valid`` high), or in the 17th cycle after
``phyN_re`` falls when no answer comes. The die is dead when a poll ends with the count at
``CH_TIMEOUT`` or more and without the awaited bits. One of the two bits alone after FFh, ARDY without
RDY after 15h and RDY without ARDY for an array page are no progress. A die whose array hangs on its
last page behind a free cache register, for example, answers RDY high and ARDY low for ever and is
marked dead by its first poll that ends after the time-out. From the cycle in which ``phyN_ce_n`` of the
die rises after that poll, the die's dead flag is set on CLK_FL, and it reaches ``CH_STATUS`` through a
two-stage synchronizer into CLK_CORE. The die stays dead until a reset. This holds for every
``CH_TIMEOUT`` up to FFFFFFh. A die that is not finished is polled again once ``CH_POLL`` cycles have
passed and the bus is free, in the order and within the bound of the Partition flash chapter (Polls and
time-out), so with one silent die and no other die waited for, the poll comes within ``CH_POLL`` cycles
and one program.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Also the test enable of every clock gate.
   * - ``test_mode``
     - in
     - 1
     - Test mode. Bypasses the reset synchronizers so that the resets are controlled from the ports.
   * - ``scan_in``
     - in
     - 80
     - Scan chain inputs. Bits 15:0 are the top's chains, bits 16N+31:16N+16 those of channel N.
   * - ``scan_out``
     - out
     - 80
     - Scan chain outputs, in the same order.

In the RTL the scan outputs are driven low. The chains are stitched after placement.

Register map
------------

Every register is on CLK_CORE and is cleared by ``rst_core_n``. SRAM contents are kept through every
reset. Reserved bits read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Region
   * - 0000h to 00FFh
     - Top registers
   * - 0800h to 0BFFh
     - Journal, 256 words
   * - 2000h to 3FFFh
     - Map, 2,048 words of two entries each
   * - 4000h + 1000h x N
     - Channel N registers, 000h to 0FFh
   * - 4800h + 1000h x N
     - Channel N spare pool, 512 words

.. list-table:: Top registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 00h
     - ``CTRL``
     - RW
     - bit 0 ``SAVE_EN``: the intake may take pages. Bits 8:4 ``GATE_FORCE``: keep regional gate 0 to 3
       (channels) and 4 (map) open.
   * - 04h
     - ``STATUS``
     - RO
     - bit 0 ``POOL_EMPTY``, bit 1 ``JOURNAL_FULL``, bit 2 ``UNMAPPED``, bit 3 ``LOST``, bit 4 ``BUSY``
       (a page in flight or a record not committed). Bits 3:0 stay set until ``rst_core_n``.
   * - 08h
     - ``IRQ_STATUS``
     - RW1C
     - bit 0 pool empty, bit 1 journal full, bit 2 unmapped page, bit 3 page lost, bit 4 record
       committed. A bit is set by its event and cleared by writing 1.
   * - 0Ch
     - ``IRQ_MASK``
     - RW
     - Same bits as ``IRQ_STATUS``.
   * - 10h
     - ``JOURNAL_COUNT``
     - RO
     - bits 7:0 records written, bits 15:8 records committed.
   * - 14h
     - ``LOST_COUNT``
     - RO
     - bits 15:0 pages reported lost: the failed page of each lost block and every later page of it
       that the lookup drops. Pages of the block that were already in a partition when it was lost are
       cancelled there and not counted.
   * - 18h
     - ``LOST_LPN``
     - RO
     - bits 19:0 the LPN of the last lost page.
   * - 1Ch
     - ``UNMAPPED_COUNT``
     - RO
     - bits 15:0 pages dropped because their map entry was never valid.

.. list-table:: Channel registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 00h
     - ``CH_CTRL``
     - RW
     - bit 0 ``ENABLE``: the channel takes pages.
   * - 04h
     - ``CH_POLL``
     - RW
     - bits 15:0 CLK_FL cycles between status polls of one die. Reset value 256.
   * - 08h
     - ``CH_TIMEOUT``
     - RW
     - bits 23:0 CLK_FL cycles after which a die that has not finished a program or reset is dead.
       Reset value 00FFFFh.
   * - 0Ch
     - ``CH_POOL_LEN``
     - RW
     - bits 9:0 number of valid entries in the spare pool.
   * - 10h
     - ``CH_STATUS``
     - RO
     - bits 3:0 dead dies, bit 4 pool empty on every live die, bit 8 channel ready.
   * - 14h
     - ``CH_PROGRAMS``
     - RO
     - bits 23:0 pages programmed with pass status.
   * - 18h
     - ``CH_FAILS``
     - RO
     - bits 15:0 fail reports sent to the redirect engine.

``CH_POLL`` and ``CH_TIMEOUT`` are used on CLK_FL and may only be written while ``CH_CTRL.ENABLE`` is
clear and the channel is idle. A write to them at another time is refused.

A map word holds logical block 2W in bits 15:0 and block 2W+1 in bits 31:16. A map entry is
``{valid, remapped, die[1:0], block[11:0]}`` with valid in bit 15. A spare pool word holds
``{die[1:0], block[11:0]}`` in bits 13:0, and firmware loads each pool as one list in ascending erase
count. A journal record R is words 2R and 2R+1.

.. list-table:: Journal record
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 2R
     - 11:0
     - Logical block
   * - 2R
     - 13:12
     - Old die
   * - 2R
     - 25:14
     - Old block
   * - 2R+1
     - 11:0
     - New block
   * - 2R+1
     - 13:12
     - New die
   * - 2R+1
     - 21:14
     - Failed page
   * - 2R+1
     - 30
     - ``C``: committed
   * - 2R+1
     - 31
     - ``V``: valid

The engine writes the other bits of both words as zero. Records at and above ``JOURNAL_COUNT`` bits 7:0
hold what earlier saves left.

Writes to the map, the journal, a spare pool or a channel's ``CH_POOL_LEN`` are refused while
``CTRL.SAVE_EN`` is set or ``STATUS.BUSY`` is set. Reads are served at any time. ``BUSY`` is set from
the take of a page's first word until its channel has released the page, and while a fail report, the
redirect engine or a refetch record is active. Pool scans, configuration accesses and die resets do not
set it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two or more channels report a fail in one cycle
     - The redirect engine serves one report at a time, round robin from the channel after the one
       served last. Each gets its own spare, record and redirect.
   * - APB access to the map, journal, a pool or ``CH_POOL_LEN`` during a save
     - Writes are refused with ``apb_pslverr``. A read of the map or the journal returns the word before
       or after an engine write of the same cycle; the order is free. Lookups and the engine take the
       SRAM first, so a read may wait.
   * - A journal read while a record is written
     - Word 2R is written before word 2R+1, and ``V`` is in word 2R+1. A record read as word 2R+1 and
       then word 2R is whole once ``V`` is seen, if the journal was cleared after the last
       ``rst_core_n``.
   * - A pool load while a spare is taken
     - Cannot happen: pool and ``CH_POOL_LEN`` writes are refused while a page is in flight, and a spare
       is taken only for a page in flight.
   * - A requested page against a new page at the link
     - A new page of a block with no refetch outstanding is taken whenever its channel has room. A new
       page of a block with a refetch outstanding is refused until the block's last requested page has
       been taken. The DMA must send requested pages first.
   * - A withdrawal
     - A first word withdrawn before it was taken leaves no state. A first word cannot be taken in the
       cycle after a withdrawal, because ``dma_valid`` is low in it.
   * - A redirect against a page taken in the same cycle
     - The page is cancelled and requested after the pages of the redirect that precede it.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_core_n``
     - Clears every CLK_CORE register of both levels: intake, lookup pipeline, redirect engine, records,
       registers, trackers and staging writes. Through synchronizers it also resets the CLK_FL side of
       every crossing and each sequencer, which resets every die with FFh and waits for it before the
       channel is ready. Pages in flight are abandoned and the journal pointer restarts at record 0.
   * - ``rst_fl_n``
     - Clears every CLK_FL register. Through a synchronizer it also clears the CLK_CORE side of each
       staging crossing and status return, on a CLK_CORE edge, and aborts a page being written to
       staging; the rest of its words are taken and dropped. A first word for the channel can still be
       taken at the first six CLK_CORE edges after ``rst_fl_n`` falls. Its page is failed and refetched. Every open tracker entry is then reported as failed, so its block is
       remapped and refetched, and no block is lost while spares and journal space remain. A page
       status that has not reached CLK_CORE when ``rst_fl_n`` falls is lost, so its page is failed and
       refetched like any open page and is not counted in ``CH_PROGRAMS``. Each sequencer resets every
       die before it programs again.
   * - ``presetn``
     - Clears the APB slave and the PCLK side of its crossing. The CLK_CORE side of the crossing is
       cleared synchronously, on CLK_CORE, once the synchronized ``presetn`` reaches it. An access in
       progress is abandoned. A write that had already reached CLK_CORE takes effect.

No port takes a transfer while the logic behind it is in reset. ``dma_ready`` and ``dma_rf_valid``
stay low while CLK_CORE is in reset and until every channel reports ready. Each ``phyN_ce_n`` stays
high while its channel's CLK_FL side is in reset. APB accesses complete with ``apb_pslverr`` while
CLK_CORE is in reset, and no APB access is taken while ``presetn`` is low.

Partition ports
---------------

The partition `bbm_channel` has the PHY group as ``phy_`` with the same rules as ``phyN_`` above, and
its own reset inputs, taken directly from the top's ports and synchronized inside. Its ``clk_core`` is
the output of the top's regional gate for the channel. Every port toward the top is on CLK_CORE and is
driven from a register or sampled into one, because the wire to the top's logic is up to 2.9 mm.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``page_valid``
     - in
     - 1
     - A page word.
   * - ``page_sop``
     - in
     - 1
     - First word of a page. The descriptor fields below are valid with it.
   * - ``page_data``
     - in
     - 32
     - Page word.
   * - ``page_lpn``
     - in
     - 20
     - LPN of the page.
   * - ``page_die``, ``page_block``
     - in
     - 2, 12
     - Physical die and block from the map.
   * - ``page_seq``
     - in
     - 8
     - Issue sequence number of the page on this channel, counted from 0 after ``rst_core_n``.
   * - ``page_cancel``
     - in
     - 1
     - The page is cancelled. It is tracked and reported but never programmed.
   * - ``page_half_free``
     - out
     - 1
     - A staging half is free for a new page.
   * - ``page_entry_free``
     - out
     - 4
     - A tracker entry of the group of each die (LPN bits 3:2) is free.
   * - ``fail_valid``
     - out
     - 1
     - A fail report is presented, held until ``fail_done``.
   * - ``fail_entry``
     - out
     - 4
     - Tracker entry of the failed page.
   * - ``fail_lpn``, ``fail_die``, ``fail_block``
     - out
     - 20, 2, 12
     - LPN and physical die and block of the failed page.
   * - ``fail_blocking``
     - out
     - 1
     - The oldest page not yet released (sequence number ``cmt_count``) has failed and waits for its
       report to be answered, so ``cmt_count`` cannot advance until the engine answers it.
   * - ``fail_done``
     - in
     - 1
     - One-cycle answer to the report. The entry is released and counted.
   * - ``spare_valid``, ``spare_die``, ``spare_block``
     - out
     - 1, 2, 12
     - Spare offered with the report: the least-worn on the failing die, else the least-worn on another
       live die. ``spare_valid`` is low when no live die has one.
   * - ``spare_take``
     - in
     - 1
     - One-cycle pulse, at most once for each report and no later than its ``fail_done``. The offered
       spare is used.
   * - ``redir_valid``
     - in
     - 1
     - One-cycle redirect broadcast to every channel.
   * - ``redir_block``, ``redir_page``
     - in
     - 12, 8
     - Logical block and first cancelled page.
   * - ``redir_lost``
     - in
     - 1
     - The block had no spare, no journal space or no refetch record. Its pages are cancelled and not
       requested.
   * - ``rf_valid``, ``rf_ready``
     - out, in
     - 1, 1
     - Refetch range handshake.
   * - ``rf_lpn``
     - out
     - 20
     - LPN of the first page to request.
   * - ``rf_last_page``
     - out
     - 8
     - Highest page index of the block to request.
   * - ``cmt_count``
     - out
     - 8
     - Pages of this channel released in issue order, modulo 256.
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 10, 32
     - Configuration access to a channel register (word address 000h to 03Fh) or the pool (200h to
       3FFh), held until ``cfg_ready``.
   * - ``cfg_ready``, ``cfg_error``, ``cfg_rdata``
     - out
     - 1, 1, 32
     - One-cycle completion. ``cfg_error`` marks a refused access.
   * - ``busy``
     - out
     - 1
     - The channel needs CLK_CORE. High while its reset synchronizer has not released, while an entry is
       open, and while a report, range or access is in progress.

``busy`` is a register on the partition's ``clk_core``, and its rules count the partition's own edges.
It is high after edge k + 1 when an input word or pulse (``page_valid``, ``redir_valid``,
``fail_done``, ``spare_take``, ``rf_ready`` or ``cfg_valid``) is sampled at edge k, and after edge
k + 2 as well for ``cfg_valid``. It is high after edge k + 1 when ``fail_valid`` or ``rf_valid`` is high
after edge k, and after edge k + 2 when a first word sampled at edge k or earlier is not yet counted in
``cmt_count`` after edge k + 1. It is high from the assertion of ``rst_core_n`` to the second edge after
its release, or to its release with ``test_mode`` high, and after each edge at which ``rst_fl_n`` is
sampled low for the third time in a row or later.

A redirect cancels every page of block ``redir_block`` with a page index of at least ``redir_page``
that is held in any register from the intake's first-word register to a tracker entry. The top applies
it in the cycle in which it drives ``redir_valid``, and each partition one cycle later to its input
register and its entries. A partition that owns the block and is not told ``redir_lost`` collects for
16 cycles the cancelled pages of the block that reach it, then offers one range on ``rf_``: from the
redirect's page to the highest cancelled page index seen.
