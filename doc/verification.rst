Verification
============

The design is verified at the top level by one self-checking testbench, ``bbm_tb``, written from the
Interface and Specification chapters. The partition is tested where it stands, as the four instances
inside ``bbm_top``, and also by a bench of its own at its ports (Partition testbench). Expected results
of the top's bench come from a transaction-level reference model in Python, which also writes the input
of each run. The testbench runs in Verilator (``--binary --timing``) on the RTL
with the IHP SRAM models (``-DFUNCTIONAL``) and the kit's clock gate cell.

Testbench
---------

The bench is made of a save DMA model, four PHY models with four dies each, an APB master and the
checks. All of them share one package, ``bbm_tb_pkg``, which holds the case read from the case file
and the logs of pages taken, refetch requests and programs.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Phase
   * - CLK_CORE
     - ``+period_ns`` (10 ns)
     - 0
   * - CLK_FL
     - 10 ns, or ``+fl_ps`` in runs that drift it
     - 3.7 ns
   * - PCLK
     - 40 ns
     - 1.3 ns

Every reset is held for 640 ns, the minimum of the Interface chapter. The first reset of a run is held
for 800 ns.

Save DMA model
~~~~~~~~~~~~~~

The DMA sends the pages of the case in order. Word ``i`` of LPN ``n`` is a hash of ``{n, i}``, so that
every byte programmed into a die can be checked against its LPN. Requests taken on ``dma_rf_`` are
queued and sent, in request order, ahead of every new page that has not been started. When a request
arrives while a new first word waits, the DMA withdraws that word within 16 cycles (a random delay of
0 to 15 cycles) and then leaves ``dma_valid`` low for one to three cycles. Within a page, ``dma_valid``
may drop for a cycle with the case's bubble rate, and ``dma_rf_ready`` is high with the case's rate.
A case may also name one request after which ``dma_rf_ready`` stays low for a number of cycles, as a
slow DMA would, so that a block's second record is written while the first still has a request at the
port.

A DMA that ignores the 16-cycle obligation and holds a new page of a block with a refetch outstanding
is not tested. The block refuses that page until the block's requested pages have come, and the DMA
sends no requested page while it holds the refused one, so the link stops for good.

PHY and die model
~~~~~~~~~~~~~~~~~

Each PHY drives ``phyN_phase``, low in the first CLK_FL cycle of each bus clock, and parses the byte
stream into operations. A status read is answered 2 to 8 cycles after ``phyN_re`` falls. Each die
has an array and a cache register with the status bits of the Interface chapter. When a page enters
the array, FAILC takes the result of the page that was there before, also when that page had
finished before the 15h.

.. list-table:: Die timing
   :header-rows: 1

   * - Item
     - CLK_FL cycles
   * - Program of a page
     - 7,000
   * - Program of a page whose fail is timed against the stream
     - 300, then held until the next page of its block is offered
   * - Program of a page in ``single_entry``
     - 3,000 to 7,000, drawn for each program
   * - Die reset after FFh
     - 200

The program time is chosen so that one page a die is not enough for full rate. A die takes a page every 16 pages of the link, which is 8,208 core cycles. Without its
cache register the die needs the transfer of about 2,070 cycles, the program and a poll for each
page, about 9,100 cycles, and the link falls to about 88%. The ``nocache`` run shows this with the
cache register disabled and checks that ``nocache_rate_pct`` is below 95. The die reset time is scaled
down.

A fail is injected by physical address. The model resolves each fail of the case, given as the n-th
program of an LPN, to the die, block and page where that program lands. A silent die answers no
status read from the start of the save, so its first page times out.

APB master
~~~~~~~~~~

The master waits for ``CH_STATUS`` bit 8 on every channel, checks the reset values of ``CTRL``,
``IRQ_MASK``, ``JOURNAL_COUNT``, ``CH_CTRL``, ``CH_POLL`` and ``CH_TIMEOUT``, loads the map with an
identity-like map (logical block ``{s, d, c}`` at die ``d``, block 010h + ``s``), loads each pool with
its list in ascending erase count, writes ``CH_POLL``, ``CH_TIMEOUT`` and ``CH_CTRL.ENABLE``, sets
``IRQ_MASK`` to the commit bit and finally ``CTRL.SAVE_EN``. During the save a monitor answers every
commit interrupt, clears it and reads the journal.

Throughput
~~~~~~~~~~

``save_rate_pct`` is the number of words taken over the core cycles of the workload's steady window.
The flash side of a channel takes a page in about 2,097 CLK_FL cycles (2,075 for the program and one
poll), while the link offers one every 2,052 core cycles, so the link is held back by only about 1%. In
stream order the staging halves would absorb the difference for about the first 150 pages. The
workload therefore opens with pages 0 to 2 of die 0 on every channel, so the third page waits for the
die's array and the staging halves are full from about page 24 on. The steady window starts after
that, and its rate is the flash side's, about 97.7%.

Checks
------

A check that fails prints ``BENCH FAIL`` with the time and the cause. A run ends with ``BENCH PASS``
only when no check failed.

.. list-table::
   :header-rows: 1

   * - Where
     - Check
   * - Link
     - ``dma_ready`` and ``dma_rf_valid`` are low in reset. A first word is never taken in the cycle in
       which it appears, nor before ``CTRL.SAVE_EN`` is written, nor before every die has finished the
       FFh that follows the last reset. ``dma_ready`` stays high from a taken first word to the 512th
       word. A new page of a block with a request outstanding at the DMA is not taken.
   * - Requests
     - Each request is for a page taken before in the same save. Requests of one block follow in page
       order, one page apart. A new range of the block may start only after a fail of the block was read
       or a reset came since the range before it started, because the older record's outstanding
       requests are sent first (Specification, rule 7).
   * - Bus
     - At most one ``ce_n`` is low, and none during a reset. Command, address and read cycles last one
       bus clock and start with ``phyN_phase`` low, data pairs start with it low. The operation
       sequences are those of the Interface chapter, ``ce_n`` of the die stays low through each
       operation, and a poll carries the address of the die's last program. Two polls of one die start
       at least ``CH_POLL`` CLK_FL cycles apart, taking the value that the channel held at the first of
       them, which is 256 after ``rst_core_n``.
   * - Polls
     - A die that waits for RDY or for its FFh, is due by more than 12 CLK_FL cycles and blocks a full
       half is polled before a die that waits only for ARDY. The bench sees no half, so such a poll of
       another die is judged at the waiting die's next program, whose last word must have been taken
       at least 400 ns before the poll for its half to have been full. A polled die that itself waits
       for RDY or FFh is never judged, since it may block the other half.
   * - Dies
     - The first command after a reset is FFh. No program starts while the die is busy. Every page
       carries the data of its trailer's LPN and the CRC-32 of that data, at the page index of the LPN,
       into the LPN's loaded block or a spare of its channel. Pages of a block are programmed in
       ascending order. No program into a failed block starts more than 600 ns after the first
       request of its redirect, nor into a silent die after its time-out.
   * - Commit
     - A record seen committed has every page that was requested for it programmed with pass status
       into its spare. Every record written is committed at the end and raised the commit interrupt.
   * - Journal
     - Each record's old block is the block that the map gave, and its new block is the first unused
       live spare of the failing die, or else of another die, in the pool's order.
   * - Placement
     - Every page taken is programmed with pass status into the block that the journal gives for its
       page index, and the map holds the last block of each remapped logical block.
   * - Model
     - Map entries, records (in order within each channel), ``STATUS``, ``IRQ_STATUS``,
       ``JOURNAL_COUNT``, ``LOST_LPN``, ``UNMAPPED_COUNT``, ``CH_STATUS`` and ``CH_FAILS`` equal the
       model's. ``LOST_COUNT`` lies between the lost pages that passed the lookup after the fail was
       read and the model's count of every later page. ``CH_PROGRAMS`` equals the passes that the dies
       reported. An unmapped page is never programmed.
   * - Interrupt
     - ``apb_irq`` is high exactly while ``IRQ_STATUS`` has a bit under ``IRQ_MASK``, and falls after
       the bits are cleared. ``apb_pready`` and ``apb_irq`` are low while ``presetn`` is low.
   * - Registers
     - After each release of ``rst_core_n`` a ``CH_POLL`` write to every channel is refused unless the
       channel already reports ready, because a channel that still resets its dies is not idle. In
       ``double_fail`` an access outside the map is refused, writes to the map, the journal, a pool
       and ``CH_POLL`` are refused and change nothing, and a map word of the second map SRAM and every
       pool word read back as loaded. Unlisted channel offsets read zero after a write of ones, and
       writes to them and to ``CH_STATUS`` leave ``CH_CTRL`` as it was. In ``double_fail`` the pools also
       hold a marker word at each power of two from the end of the list up to word 256, written before
       the list, and every marker reads back as loaded. In the runs without a reset, each fail read
       from a die is followed by a write of ones to its channel's ``CH_STATUS``, after which the next
       spare of the channel must still be the first unused one, which the journal check sees. In the
       last save of ``reset_core`` a ``CH_POLL`` write with ``CH_CTRL.ENABLE`` clear is refused while a
       fail waits for its report, although the channel's flash side is idle.
   * - Report order
     - In ``reset_fl``, the records that a channel writes after a ``rst_fl_n`` pulse follow the order
       in which the link took their failed pages, because the reset fails every open page at once and
       waiting fails are reported oldest first. This holds for every pulse of the first two saves and
       for the pulses of the third and fifth saves with 26 and 40 blocks open.

Each check of the last two rows, the poll spacing of the bus row and the poll order was seen to fail
once. The ``CH_POLL`` checks, the pool read-back, the pool markers, the ``CH_STATUS`` writes, the order
check, the poll spacing and the poll order failed on mutants of sign-off's draw (the ``CH_POLL`` write
with a fail waiting on the top's mutant 99, the poll order on the partition's mutant 4). The map
word, the unlisted offsets and ``CH_CTRL`` failed on copies of the RTL with the fault written in by
hand.

The bounds on ``LOST_COUNT`` follow from the register's definition, which leaves out the pages that a
lost redirect cancels inside a partition. The cancel marks of a redirect reach the sequencer before
the redirect's first request leaves the top, and the 600 ns cover the synchronizer of the mark and the
request handshake. The time from a fail to its redirect is not bounded here, because a fail may wait
for a free refetch record.

Reference model and cases
-------------------------

``model/reference.py`` applies the ordering and replay rules page by page in stream order: the map
lookup, the spare chosen for each fail, the journal record, the loss of a block without a spare and
the dead die. The final map, journal and placement do not depend on when a fail is reported, as long
as two remaps of one channel are reported in stream order, which every case keeps. The model writes
one case file per run into ``tests/cases``, which the bench reads with ``$readmemh``.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make -C tb cases``
     - Writes the case files.
   * - ``make -C tb check-cases``
     - Fails when a committed case file differs from what the model writes.
   * - ``make -C tb run``
     - Builds the bench into ``build/tb`` and runs every run of ``tb/runs.txt``, then builds it with one
       tracker entry a die into ``build/tb/pages_1`` and runs every run of ``tb/runs_pages_1.txt``.

The model marks the scenario's silent die dead at its first page, whatever ``CH_TIMEOUT`` holds, which
is the behaviour of the RTL up to FFFFFFh since release 2.0 (and of release 1.2's RTL only up to FFFFFEh). It
fails a scenario in which an answering die could be busy for ``CH_TIMEOUT`` cycles, since it marks no
such die dead. A case file carries each setting in 20 bits, so no case can hold ``CH_TIMEOUT`` at
FFFFFEh or FFFFFFh, and the case writer fails on a wider setting; those values are run by the partition's
long runs alone.

The reset runs have no expected results from the model, because the pages open at a reset depend on
timing. They are judged by the journal, placement and commit checks on the pages of their last save,
and ``reset_fl`` also by the order of its records. The one exception is the fourth save of
``reset_fl``, which has no reset of its own and whose results the case file holds. A setting that one
save of a reset run needs (the pages taken before ``rst_fl_n``, the least number of open blocks then,
and the program time) is given for that save alone.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
     - Finding or rule
   * - ``+test=workload +seed=1``
     - A sustained stream of 96 pages with no fail. Prints ``FIGURE save_rate_pct`` over pages 48 to 88
       and gives the activity for power. Before the save ``STATUS`` must read 0 while the channels
       reset their dies, once they are ready, and after a ``CH_POOL_LEN`` write of 200h, and the map,
       journal and pool words written then are taken. Once the link has taken the last page
       ``SAVE_EN`` is cleared, ``BUSY`` must be set and pool, ``CH_POOL_LEN`` and map writes refused,
       and ``BUSY`` may clear only once every taken page has its status. After a closing
       ``rst_core_n`` ``STATUS`` must read 0 again during the die reset.
     - DR-5, Register map, ``STATUS.BUSY``
   * - ``+test=nocache +seed=2 +fl_ps=10080``
     - The stream with the dies' cache registers disabled. The rate must fall below 95%.
     - program time of the die model
   * - ``+test=cache_fail +seed=3``
     - A fail held long enough that the next page of the block waits in the cache register, a fail of
       that cached page after the redirect has cancelled it, a fail of a block's first page, and a fail
       of the stream's last page, after which the record must commit.
     - DR-1, DR-9, rules 4 and 5
   * - ``+test=refetch +seed=4``
     - Fails whose requested pages must come back and finish the save. A pool that lists another die's
       spare first, a die that uses up its own spares, and a die with none. Prints
       ``FIGURE remap_rate_pct`` over pages 72 to 96, after two remaps on the failing dies, which must
       be at least 90. A remap to another die brings it to about 58.
     - DR-2, DR-4, rule 6
   * - ``+test=stages +seed=5 +fl_ps=9930``
     - Sixteen fails. Page 2 of each failing block follows its page 1 on the link and is offered 0 to 15
       core cycles after page 1's fail status returns, so that the redirect meets it in each stage from
       I0 to P2. Then four channels fail in the same CLK_FL cycle.
     - DR-3, rule 3, requests that meet
   * - ``+test=withdraw +seed=6``
     - Eight fails as above, with page 2 offered 16 to 30 cycles after the fail status, after the
       redirect, so that it is refused and withdrawn when the request comes. Bubbles and a
       ``dma_rf_ready`` rate of 50%. At least four withdrawals.
     - DR-6, rule 2
   * - ``+test=fail_burst +seed=12``
     - Sixteen fails, one on every die of every channel, while page 1 of every block is held in its
       die until page 2 is offered, so that the commits wait behind the held pages while all sixteen
       refetch records are open. No block may be lost while spares and journal space are left.
     - rule 8
   * - ``+test=double_fail +seed=7``
     - A requested page that fails again in the spare, a later page that fails in the spare, a pool
       that runs out and loses a block while another channel's record must commit, an unmapped block,
       and the register access rules with reads of the map, the pools and unlisted offsets. The spares
       of channel 0 are blocks 7E0h to 7E5h, so that its fail in a spare sets block bits 10:5, which no
       data block sets. Each fail is followed by a write of the reporting channel's ``CH_POOL_LEN`` with
       its own value, which must be refused and read back unchanged, so that no spare is given to two
       blocks. The DMA takes no request for 20,000 cycles after the first request of LPN 00020, so that
       page 2 fails again in its spare while the first record's request for page 3 still waits at the
       port. The second record then takes slot 0, freed by the first commit of the save, below the
       first record, and its range must follow that request.
     - DR-8, rules 4, 7 and 9, requests that meet
   * - ``+test=silent_die +seed=8 +fl_ps=10050``
     - Die 3 of channel 3 answers no status read. Its own spares come first in the pool and must be
       skipped, and the next spares are on dies 1 and 2 ahead of die 0, so that the spare offered for the
       dead die is the least-worn of the live dies and not the lowest-numbered one.
     - DR-10
   * - ``+test=reset_core +seed=9``
     - ``rst_core_n`` alone in each of the 8 cycles after a page's last word, at a random time, and
       while a die programs a page that would fail, each followed by a DMA first word and an APB write
       in the first cycle after it. That save must make no record. A last save sends page 0 of dies 0
       and 1 of channel 2, which fail within a poll of each other. Their spares lead a pool of 160
       words, so that after the first spare is taken the pool scans for about 5 us while the second
       fail waits for its report, and ``CH_CTRL.ENABLE`` of the channel is cleared meanwhile.
     - DR-7, rule 10
   * - ``+test=reset_fl +seed=10 +fl_ps=9950``
     - The case opens with three pages on each of dies 1 and 2 of every channel. ``rst_fl_n`` alone
       once page 1 of die 1 of channel 1 has passed, so that page 2 of that die, taken with two pages of
       its die open, fails together with the younger page 1 of die 2. Then in mid-traffic, and in each
       of the 8 CLK_FL cycles after a status byte returns, released with ``phyN_phase`` low and high in
       turn. After ``rst_core_n`` a second save on stripe 1 opens channel 0 with three pages of die 2
       and four of die 3, and ``rst_fl_n`` comes once page 1 of die 2 has passed, so that page 2 of die
       2 in the third entry of its group fails together with the younger page 3 of die 3 in the fourth
       entry of its group. The stripe's map entries are loaded only for the second save. Three more
       saves follow, each after ``rst_core_n`` on stripes of its own with 40 spares a channel, and need
       more refetch records than the trackers have entries in a die group. The third and fourth run in
       LPN order from page 253 of one stripe to page 3 of the next. The third holds ``rst_fl_n`` low
       for its minimum length with at least 20 blocks open (26 in this run), and the fourth fails page 255 of each block of
       stripe 4 and page 0 of each block of stripe 5 (32 remaps) and is checked against the model. The
       fifth sends page 0 of stripes 6 to 9 to each die group in turn with a program time of 18,000
       cycles, stripe 8 to dies 2 and 3 first, and holds ``rst_fl_n`` low with 40 blocks open, when the
       staging halves hold the third pages of dies 2 and 3 and three entries of each of their groups
       fail together. After the third and fifth every open block must have a record, ``LOST_COUNT``
       must stay 0, ``STATUS`` bits 4:0 clear, and the records follow the report order.
     - DR-7, rules 9 and 10, Top level, Refetch records
   * - ``+test=reset_mix +seed=11 +fl_ps=10070``
     - ``presetn`` in each of 8 PCLK cycles of an APB write with an access in the first cycle after it,
       ``rst_core_n`` with ``rst_fl_n``, all three together, and each of ``rst_fl_n`` and
       ``rst_core_n`` alone, all at their minimum length from a random point of the save.
     - DR-7, rule 10

After ``rst_core_n`` the bench reloads the registers and pools and starts a new save on the next
stripe, because a programmed page cannot be programmed again without an erase. Each save has its own
slice of spares. After ``rst_fl_n`` the save goes on, and every page taken must still reach its block.

One tracker entry a die
~~~~~~~~~~~~~~~~~~~~~~~

The runs of ``tb/runs_pages_1.txt`` use a second build of the same bench and RTL with ``PAGES_PER_DIE``
at 1, so that each die group has one tracker entry, each channel 4 and the top 16 refetch records. The
build reads a copy of ``bbm_pkg`` and of both file lists in its own folder, so rtl/ keeps the default
size. Sign-off's bench check builds the default size alone and does not run these runs. No file of the
bench reads ``bbm_pkg``, and none of its checks counts entries or records.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
     - Finding or rule
   * - ``+test=single_entry +seed=13``
     - Pages B5FD0h to B602Fh in LPN order at full rate, which are pages 253 to 255 of stripe B5h and 0
       to 2 of stripe B6h. Page 255 of every block of stripe B5h and page 0 of every block of stripe B6h
       fail once. ``CH_POLL`` is 64, ``CH_TIMEOUT`` FFFFh, and each channel has 40 spares spread over its
       dies. The answer to a fail frees the die's one entry before the record's first request reaches
       ``dma_rf_``, and the new page 0 of stripe B6h waits at the link for that entry. The save must end
       within 3,000 us of ``CTRL.SAVE_EN``, and the run then prints ``FIGURE remaps`` (records written)
       and ``FIGURE lost_blocks`` (map entries with valid clear and remapped set) and is checked against
       the model: 32 remaps and no block lost. A save that has not ended by then fails the run with the
       same two figures, in place of the watchdog's 400 us without progress.
     - rules 9 and 10, Top level, Refetch records

Partition testbench
-------------------

The partition also has a bench of its own, ``chan_tb`` (tb/channel/), whose design under test is
``bbm_channel`` itself. It checks the partition at its ports as the Interface chapter, Partition ports,
states them, including the rules that the top's logic hides: what a reset clears at its assertion, a
redirect against a page that is still being written, and the ``busy`` rules. It is sign-off's
``[[extra_bench]]`` of ``bbm_channel``, so its runs count for the partition's coverage and mutants beside
the top's bench, which stays the partition's design bench and gives its power. At a release sign-off counts
the design bench alone. ``make -C tb channel`` builds it and runs the list in tb/channel/runs.txt.

The bench drives ``clk_core`` and ``clk_fl`` directly, CLK_CORE at 10 ns and CLK_FL at 10 ns or drifted by
up to 0.7%. Resets change at least 1 ns away from both clocks' edges, so that the RTL and zero-delay
netlists see the same order. ``test_mode`` is fixed for a run.

Driver
~~~~~~

The top's side is a driver written from the rules of the Partition ports section. It enables the
channel, loads the pool in ascending erase count, sets ``CH_POLL`` and ``CH_TIMEOUT``, issues pages to all
four dies, answers each fail report by taking the offered spare and sending the redirect that the top
would send, takes ranges and reads back the registers. Other channels' redirects are sent too, most of
them naming a block in flight on this channel with bits 1:0 changed. Each rule that the driver keeps has
an assertion in the checker, so that a failure points at the partition and not at the driver.

.. list-table::
   :header-rows: 1

   * - Rule the driver keeps
     - Assertion
   * - A page word only with ``page_half_free`` and the die group's ``page_entry_free`` set
     - no first word without both flags; 512 words a page
   * - ``page_seq`` counts from 0 after ``rst_core_n``
     - each first word carries the next number
   * - ``fail_done`` and ``spare_take`` are one-cycle pulses, ``spare_take`` at most once a report and no
       later than its ``fail_done``
     - checked at each edge against ``fail_valid``
   * - ``redir_valid`` and ``rf_ready`` are one-cycle pulses
     - checked at each edge
   * - ``cfg_*`` held until ``cfg_ready``, then dropped for a cycle
     - checked at each edge

The PHY side is the design bench's die model (``phy_model``) with its timing, protocol, poll-order and
page-content checks. The bench tells it which programs fail and which die is silent.

Checks
~~~~~~

Outputs are checked in every cycle in which the Interface chapter gives their value. Checks are exact
to the cycle within one clock. Where a value crosses between the clocks, the check allows a window.

.. list-table::
   :header-rows: 1

   * - Port
     - Check
   * - ``fail_*``
     - Held while ``fail_valid`` is high. Entry, LPN, die and block are those of an issued page of the entry's
       group that failed, the oldest waiting first, and never of a page sent with ``page_cancel``.
       ``fail_valid`` falls two edges after ``fail_done``.
   * - ``fail_blocking``
     - High while the page with sequence number ``cmt_count`` has failed and its report is not answered,
       low otherwise. Not judged until 300 ns after a status answer (below).
   * - ``spare_*``
     - The least-worn unused spare of the failing die in the pool's order, else of another live die, and
       ``spare_valid`` low when no live die has one.
   * - ``rf_*``
     - Held while ``rf_valid`` is high, not offered inside the 16-cycle collection window, and covering the
       redirect's page to the highest cancelled page index seen, including pages that arrive cancelled in
       the window. ``rf_valid`` falls two edges after ``rf_ready``.
   * - ``cmt_count``
     - Moves by one and passes only pages whose status has been seen (or that were cancelled).
   * - ``page_half_free``, ``page_entry_free``
     - Against the pages issued and released. A half must show free 25 to 80 ns after the 15h that ends its
       page.
   * - ``cfg_*``
     - Every read and every ``cfg_error`` against the bench's register model: ``CH_STATUS``,
       ``CH_PROGRAMS``, ``CH_FAILS``, refused ``CH_POLL`` writes, unlisted offsets and pool words, with marker
       words at each power of two beyond the list.
   * - ``busy``
     - The rules of the Partition ports section at every edge (the design bench's ``busy_check``, here on
       the dut's ports).
   * - ``phy_*``
     - Bus protocol, poll order and spacing, page content with CRC-32 and LPN trailer (``phy_model``). A
       program of a page sent with ``page_cancel`` is an error, and so is a program of a page of a
       redirected block, at or above the redirect's page, that starts more than one CLK_CORE and five
       CLK_FL cycles after the redirect was sampled.
   * - resets
     - 1 ns after ``rst_core_n`` falls every CLK_CORE output is at its cleared value and ``busy`` is high.
       1 ns after ``rst_fl_n`` falls ``phy_ce_n`` is high and ``phy_cle``, ``phy_ale``, ``phy_we`` and
       ``phy_re`` are low. The CLK_CORE outputs stay cleared until the partition's reset synchronizer
       releases (the third edge after the release, the first with ``test_mode`` high).

The 300 ns window for a status to reach the tracker covers about five CLK_FL and five CLK_CORE cycles
(status register, FIFO write, pointer synchronizer, compare and entry). The 25 to 80 ns window of a freed
half covers the two CLK_FL cycles from the 15h to the return flag and its 4 to 5 CLK_CORE cycles. The
allowance for a redirected page covers one CLK_CORE cycle to apply the redirect to the entries, one CLK_FL
cycle to the cancel mark's first capture, its two synchronizer stages, the sequencer's next decision and
the command cycle. These windows come from the partition's stated synchronizers, not from the Interface
chapter, which gives no latency across the partition's crossings (Design review, BR-7).

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``+test=workload +seed=1``
     - Sustained traffic on all dies with fails, spares, redirects, ranges and refetched pages, pages sent
       with ``page_cancel`` and other channels' redirects. Two forced fails: a redirect sampled while a later
       page of the block is half written, and a held report that lets a cancelled page reach the partition
       inside the collection window. Then, in each die group, a redirect sampled while a page that holds the
       group's last free entry is half written. The run fails if any of these cases did not happen.
   * - ``+test=workload +seed=2 +fl_ps=10070``
     - As above, with spares on other dies and lost blocks. The window case comes first, while the small
       pool still has spares, and is repeated on new blocks until a cancelled page meets the window.
   * - ``+test=reset_core +seed=3 +fl_ps=9950``
     - ``rst_core_n`` alone in mid-traffic, three times, with the flash side up. The channel is enabled by
       the first access after the synchronizer releases, and the pool is read back after each reset.
   * - ``+test=reset_fl +seed=4 +fl_ps=10040``
     - ``rst_fl_n`` alone in mid-traffic, four times. Every open page must be reported. A ``CH_POLL`` read
       in the first cycle after the release, and a first word at the first edge that the flags allow.
   * - ``+test=reset_min +seed=5 +fl_ps=10030``
     - Each reset alone and both together at their minimum length of 16 cycles, from random states, with a
       ``CH_CTRL`` read at the first edge after the release that must return 0 and a first word at the
       first edge that the flags allow.
   * - ``+test=sweep_hand +seed=6 +fl_ps=9970``
     - The assertion of ``rst_fl_n``, ``rst_core_n`` and both swept over 0 to 12 CLK_CORE cycles after a
       page's last word, through the hand-over of its half.
   * - ``+test=sweep_status +seed=7 +fl_ps=10060``
     - The same over 0 to 13 CLK_FL cycles after a die's status answer, through the status return.
   * - ``+test=reset_blocking +seed=8``
     - Each reset while ``fail_blocking`` is high, once with a die group's entries all open.
   * - ``+test=test_mode +seed=9 +fl_ps=9960``
     - ``test_mode`` high and ``scan_en`` low, with releases of both resets in test mode.
   * - ``+test=silent_die +seed=10 +fl_ps=10020``
     - Die 3 never answers. ``CH_TIMEOUT`` is 3,000, and the die's own spares come first in the pool.

The ten runs took 13.1 s on the RTL (``make -C tb channel`` at commit ca03739), and 10.7 s with release
1.3's redirects into each group's last free entry (commit 458eada, at a load of 10 to 12, against 9.6 s for
the bench of ca03739 at the same load). Each run has a watchdog of 4,000 us.

``make -C tb channel-long`` runs tb/channel/long_runs.txt with the same build: ``+test=silent_wrap``, a
silent die 0 with ``CH_TIMEOUT`` at FFFFFEh, which must be marked dead after 168 ms, and the same with
FFFFFFh. They take about 100 s each on the RTL, too long for sign-off's bench. The second failed on
release 1.2's RTL (fault TO-1 of the Design review chapter) with ``BENCH FAIL 176475546.0 ns: die 0 is not
marked dead with CH_TIMEOUT ffffff``. On release 2.0's RTL both runs pass (``make -C tb channel-long
JOBS=4`` on the tree of commit 175845d, 188.6 s for the two runs after a 260.7 s build, at a load of 15), and each
marks die 0 dead 167,867.1 us after its page was queued.

The FFFFFFh run also passed once on release 1.3's final partition netlist, the ECO's (``make -C tb channel
NETLIST=<that netlist> CELL_MODELS=verilator`` with that run alone, outside CI): 1,655.5
s of simulation for the 168 ms, with the same figures as on the RTL. The kit's cell models with 100 ps flop
outputs (sim/cell_models.py, the default) run this netlist at about 4.8 us of simulated time a second,
which would take about ten hours. ``--verilator`` writes a copy whose flops are nonblocking processes with
no specify blocks, which Verilator needs no delay for, and runs about 20 times faster. On five shorter runs
both copies gave the same bench output line for line, and the converted cells matched the kit's models over
200,000 random steps in Icarus after the first reset. The fast copy is two-state with no clock-to-output
delay, so a capture across the clocks within 100 ps of both edges could differ from the delayed copy; at
the run's clock offset the edges stay 1.3 ns apart.

Time-out proof
~~~~~~~~~~~~~~

``make proof`` proves two properties of the ``sequencer`` with SymbiYosys: that a poll which starts
``CH_TIMEOUT`` or more cycles after the count started and gets no awaited bits marks the die dead, for
every ``CH_TIMEOUT`` and every die, and the poll bound of the Partition flash chapter (Polls and
time-out). The Interface chapter (Flash PHY ports) judges a poll when it ends, so the first property
follows from its rule, but the threshold at the end of a poll, and that a die is never marked dead
earlier, are not proved. formal/timeout/timeout_proof.sv wraps the sequencer with a
monitor of one die, which is chosen freely and then held.

For the rule the monitor sees only the ports. A command to the die is FFh or 15h on ``phy_dq_out`` with
``phy_cle``, ``phy_we`` and the die's ``phy_ce_n`` low, counted once in the first cycle of its bus clock,
and a poll starts at the first cycle of its 78h. The answer of a status read is the first byte with
``phy_dq_valid`` high from the last cycle of ``phy_re`` to the 16th cycle after ``phy_re`` falls, the
window of the Partition flash chapter (Bus use). From the commands and the answers the monitor keeps what
the die owes (FFh outstanding, RDY not seen, the number of pages held), and progress is an answer that
shows the awaited bits of the Interface chapter's table. Each case (FFh, 15h and an array page) is
therefore checked on its own against every answer byte and against a missing answer. A saturating 25-bit
count gives the cycles since the last command or progress. The rule is asserted in two parts:

- A poll that starts ``CH_TIMEOUT`` or more cycles after the last command or progress, while the die
  owes an answer, and that gets no progress leaves ``die_dead`` of the die set in the first cycle in
  which the die is deselected again.
- Once ``die_dead`` is set it stays set while the reset is not asserted.

The proof is unbounded. It starts from any state that meets nine invariants, each assumed in the first
step and asserted in every cycle, so that k-induction (smtbmc with Yices, closed at k = 3) proves them
together with the rule: the bus outputs follow the state machine, a choice registered in ``S_IDLE`` still
holds in ``S_PICK``, a restart shows on the bus as FFh or 15h, the sequencer's record of the die equals
the monitor's, the sequencer takes the byte that the monitor takes, the die's count equals the monitor's
count (one more after a command, one less after an answer) until the time-out and holds after it, and an
armed poll is a poll of the die that keeps its margin. The first step also lies before the time-out and
before an armed poll, with a wait for FFh or 15h counted from that command, so that a counterexample
shows the count and the poll. The assumptions are that ``phy_phase`` alternates, that ``CH_TIMEOUT`` and
``CH_POLL`` stay fixed (Register map), and that the reset stays released. Every other input, the die's
answers and the staging halves among them, is free in every cycle.

For the bound the monitor reads the sequencer's own choices, since the bound is stated on them. The die
is due while ``poll_candidate`` is set, and its poll is decided in the ``S_PICK`` cycle that starts it.
Two counts are kept, the cycles for which the die has been due and the cycles since its last poll, FFh,
15h or progress while it needs a poll, and the allowances of the chapter are added up from the decisions
(6 for each FFh, 2 for each drop, fail or flush, 6,324 for each poll of another die when the due die is
not in the pool). The assertions are that the die is decided within 8,431 cycles of becoming due and that
two decisions are at most ``CH_POLL`` + 8,432 cycles apart, each plus the allowance. The induction
(closed at k = 2) rests on a ranking of the wait: the cycles already waited, plus the cycles to the next
decision from the present state, a program if a poll came since the last one, and 2,108 for each die
between the last one polled and the due die, never exceed the bound and its allowance. Its other
invariants are the first two above, that a program clears and a poll sets ``polled_since_program``, that
data bytes go in pairs, that a poll choice from a pool that holds the due die comes no later than it in
the round robin, and that ``poll_wait`` counts down with the gap and never exceeds ``CH_POLL``.

.. list-table:: ``python3 formal/timeout/run_proof.py --jobs 4`` on release 2.0's RTL (commit c8e6011)
   :header-rows: 1

   * - Task
     - Checks
     - Result
     - Seconds
   * - ``fixed``
     - The rule on rtl/, k-induction
     - 11 assertions proved
     - 10
   * - ``release_1_2``
     - The rule on release 1.2's sequencer
     - fails at the rule and at the held flag, as required
     - 58
   * - ``polls``
     - The bound on rtl/, k-induction
     - 9 assertions proved
     - 17
   * - ``reset``, ``reset_polls``
     - Both sets of invariants over 24 cycles from reset
     - pass
     - 6, 33
   * - ``cover``
     - A die marked dead by a late poll, from reset
     - reached at step 40
     - 33
   * - ``cases``
     - A late poll marking the die dead after ARDY alone after 15h, RDY alone after FFh, RDY without
       ARDY for an array page, and no answer after 15h, from states that meet the invariants
     - reached at steps 12, 12, 12 and 30
     - 33
   * - ``turns``
     - A decision for the due die after another die was polled first, and after 30 cycles of waiting,
       from states that meet the invariants
     - reached at steps 15 and 30
     - 33

The whole run took 59 s on 4 jobs and 79 s on 2, with the tasks running side by side. On release 1.2's
sequencer the rule fails with a counterexample through the wrap: die 2 waits for ARDY after its RDY
answer, ``CH_TIMEOUT`` is FFFFFFh, the die's count is FFFFFFh in the first 78h cycle (step 0) and 0 in
the next, the expired flag is clear again from step 2, the answer 00h is taken at step 10 without
progress, and ``die_dead`` is low when the die is deselected at step 12. formal/timeout/run_proof.py
makes that sequencer from rtl/ with formal/timeout/release_1_2.patch (``patch -p1`` with no fuzz and no
offset, in the output folder) and passes only on these outcomes. It reads the failing assertion and the
trace, allows besides the rule only the invariant of the held flag, which release 1.2 breaks in the same
trace, and fails on an undecided result, a missing report, trace, patch or sequencer, and a patch that
does not apply exactly or changes nothing. It was seen to fail once on each of these inputs: release
1.2's file given as rtl/ (the patch does not apply), the two files swapped with the fix as the patch
(rtl/ fails, the copy passes), a missing patch, a missing sequencer, a patch that changes only a comment
(the copy passes), a sequencer that takes ARDY alone after 15h as progress (the rule's invariants fail),
and one whose round robin never moves on (the bound's ranking fails). On the ARDY sequencer a bounded run
of 36 steps from the invariants also fails the rule itself: the die answers 20h to two polls after its
15h and is deselected alive at step 18.

The rule also holds when the poll starts 8 cycles before ``CH_TIMEOUT`` (``--margin 8``) and fails at 9:
a bounded run of 14 steps from the invariants finds a die that waits for ARDY after an answer, polled 9
cycles early, whose answer 00h is taken with the count at ``CH_TIMEOUT`` and the expired flag not yet
set.

The proof does not cover everything. The reset state is checked against the invariants only over 24
cycles. The bound is proved, not shown to be reached, because a wait of thousands of cycles is beyond a
bounded run; the covers reach only short waits. The bound is stated on the sequencer's decisions and its
own notion of due, and the 78h that follows a decision is covered only by the invariant that the bus
follows the state machine. A die that blocks no half has no bound while dies that block halves stay due,
and the proof counts those polls without limiting them. An allowance that reaches FFFFFFh counts as no
bound. The staging halves are free, so the allowances also count drops that the staging FIFO could not
present. The bench's ``silent_die`` and ``silent_wrap`` runs measure the time to a dead die in
simulation.

Each kind of check above was seen to fail once, most of them on mutants of sign-off's draw of release
1.1 built into the bench, the others on faults written by hand into copies of the RTL or the driver:
``page_entry_free`` and the entry allocation, the fall of ``rf_valid``, a changing ``rf_`` field, a range
inside the window, the PHY controls after each reset and a register read. Each driver assertion failed
on a copy of the driver with that rule broken. The checks of the report order, of a report of a
cancelled page, of the ``CH_FAILS`` read and of a program of a redirected page were not seen to fail,
and nor were the checks that the workload runs made their two forced cases.

The Verilator release on the machine (5.046) recomputes the partition's AND of its two reset ports only
at the next clock edge or delay when a bench changes a port from a delayed process, so the bench waits
1 ps after each reset change. The design bench and sign-off's runs drive the ports the same way.

Measurements in simulation
--------------------------

Four measurements are made outside the bench's own runs, from ``sim/Makefile``. Each prints its
result and fails on a miss, and ``make -C sim selftest`` shows each of them failing on a bad input.

.. list-table::
   :header-rows: 1

   * - Command
     - Simulates
     - Result
   * - ``make -C sim latency``
     - The bench with a latency monitor, every run of ``tb/runs.txt``, in Verilator
     - ``FIGURE redirect_latency_cycles``, the longest uncontended fail of all runs
   * - ``make -C sim gates``
     - The bench with the clock gate and partition ``busy`` checks, every run of ``tb/runs.txt``
     - the edges that each gate had to pass and to stop at, and that each ``busy`` had to be high
   * - ``make -C sim reset-x``
     - ``bbm_top`` RTL from an unknown state through each reset, in Icarus
     - ``RESET-X PASS`` when no control output is X or Z after the first reset
   * - ``make -C sim reset-x-gates``
     - The same on ``build/bbm_top/final.v`` with ``build/bbm_channel/final.v``
     - as above
   * - ``make -C sim scan-shift DESIGN=bbm_channel`` or ``DESIGN=bbm_top``
     - Every chain of the level's ``final.v`` against the flow's ``scan.chains``, in Icarus
     - ``SCAN-SHIFT PASS`` when each chain shifts with its listed length while the D inputs of the
       crossing captures take random values

The gate-level targets take ``STAGE=place`` to read the placed netlists while no final one exists.

Redirect latency
~~~~~~~~~~~~~~~~

The monitor ``latency_monitor`` is bound into ``bbm_top`` in a copy of the bench built under
``build/sim/latency``. It reads signals inside the partitions and the redirect engine, so it is kept out
of ``tb/files.f``, which the sign-off bench and its netlist runs read. A fail starts at the CLK_FL edge
at which a sequencer registers the fail status and ends at the CLK_CORE edge at which the last of the
four trackers takes the matching redirect from its partition input register. The latency is the
number of CLK_CORE edges after the start up to and including the end, so the phase between the two
clocks is counted. The limit is the 14 cycles of the Specification chapter, Redirect latency, and
the Top level chapter, Redirect loop, counts 12, or 13 when the synchronizer resolves a cycle late.

A fail is uncontended when all of the following hold:

- its status reaches the tracker while the fail register is free, no collection window is open, the
  spare pool is ready and no older fail waits, so the report starts in that cycle
- the engine is idle, picks the report and is granted the map port in the first map clock cycle in
  which the report is ready
- the engine does not hold the report for the map port, a refetch record or an open range.

The other fails are counted as contended with their cause and printed, but not held to the limit. A
fail of a cancelled entry, a stale fail and a fail in flight at a reset make no redirect and are not
measured. A monitor that loses the order of the statuses or finds another block in the engine stops
the run with an error.

``make -C sim latency`` on the RTL of commit fe1ee5c gives ``FIGURE redirect_latency_cycles 13``. Ten
of the twelve runs have fails with a status. ``workload`` and ``nocache`` have none.

.. list-table::
   :header-rows: 1

   * - Run
     - Uncontended fails
     - Cycles
     - Contended fails
   * - ``cache_fail``
     - 4
     - 12
     - none
   * - ``refetch``
     - 5
     - 12
     - none
   * - ``stages``
     - 18
     - 12
     - 2 of 13 cycles, one waiting for the map port and one held by the engine
   * - ``withdraw``
     - 8
     - 12
     - none
   * - ``fail_burst``
     - 16
     - 12
     - none
   * - ``double_fail``
     - 7
     - 12
     - none
   * - ``silent_die``
     - 2
     - 12 and 13
     - 1 of 13 cycles, held by the engine
   * - ``reset_core``
     - 1
     - 12
     - 1 of 470 cycles, waiting for the spare pool's scan as the last save intends
   * - ``reset_fl``
     - 32
     - 12, and 11 once
     - none
   * - ``reset_mix``
     - 1
     - 12
     - none

The monitor counts CLK_CORE edges from a CLK_FL edge, and several runs set the CLK_FL period slightly
off 10 ns (``+fl_ps``), so the CLK_FL cycle of the status write can cover one CLK_CORE edge more or one
less than usual. The 13-cycle fail of ``silent_die`` (LPN 0200f, CLK_FL at 10.05 ns) has its status
registered just ahead of a CLK_CORE edge, at 781145.0 ns, so its write falls on the next CLK_CORE edge
and the synchronizer takes it one edge later. The 11-cycle fail of ``reset_fl`` (LPN 05004, CLK_FL at
9.95 ns) has its status registered on a CLK_CORE edge, at 4012575.0 ns, so its write comes just before
the next edge, which takes it.

No run reports fails of two channels within a few cycles of each other, including the four-channel
fail of ``stages``, whose statuses return 5 to 22 us apart, so a wait in the engine behind another
channel's report is not measured.

Clock gates and partition busy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gate rules of the Specification chapter, Clocks and gating, and the ``busy`` rules of the
Interface chapter, Partition ports, are checked in a copy of the bench built under ``build/sim/gates``.
A probe bound into every ``sg13g2_slgcp_1`` reports the enable at the cell's GATE pin, a checker bound
at each partition's ports follows ``busy``, and a checker bound into the bench judges each gate at
every edge of its clock from the link, the resets, ``CTRL`` and the PHY models. Sign-off's design
check refuses a bench that binds into the design, so these files stay out of ``tb/files.f`` as the
latency monitor does, and sign-off's bench, gate-level and mutant runs do not include them.

The bench knows two idle windows. One opens at the ``STATUS`` read with ``BUSY`` clear that ends each
save, the other when every channel reports ready after a reset, and it closes at the first pool write.
A new first word or any reset closes both. The stop rules apply from 200 ns after a window opens, a
channel's or the map's gate may stay open until 300 ns after an access to its region completes, and a
``CTRL`` write is given 300 ns to take effect. ``gate_runs.py`` fails a run that does not pass, and it
fails when some gate over all runs had no edge that it had to pass or none that it had to stop at, or
some ``busy`` had none that had to be high, because the check would then not have run.

``make -C sim gates`` on the RTL of commit d79442a passes. Over the twelve runs each channel gate had
to pass at least 167,766 edges and to stop at 43,084, each CLK_FL gate to pass at least 755,684 and to
stop at 46,791, the map gate to pass 1,111,812 and to stop at 5,256, and each partition's ``busy`` to
be high at 874,186 edges or more. ``make -C sim selftest`` builds the bench with
``tests/cases/clock_gate_always_open.sv`` in place of the gate wrapper, and ``workload`` then fails
with every channel gate open while the block is idle. Built on the mutated designs of the Mutants
figures, ``workload`` and ``reset_mix`` fail the stop rule of a CLK_FL gate on the top's mutant 9, of a
channel gate on its mutants 20 and 106 and of the map gate on its mutants 12 and 92, and the link rule
on its mutant 17. On the partition's draw they fail the reset rule of the CLK_FL gate on mutant 14, its
held-page rule on mutant 103 and the ``busy`` rule of a configuration access on mutants 90 and 99. The
reset, ``GATE_FORCE`` and ``SAVE_EN`` rules of the CLK_CORE gates and the other ``busy`` rules have
not been seen to fail.

Reset in four states
~~~~~~~~~~~~~~~~~~~~

``sim/reset_x_tb.sv`` drives every input of ``bbm_top`` low except the clocks and resets, with
``test_mode`` and ``scan_en`` low. CLK_CORE runs at 10 ns, CLK_FL at 10.07 ns from 3.7 ns, so that its
edges move across CLK_CORE, and PCLK at 40 ns. The bench runs two core cycles without reset, in which
every control output is unknown, then holds all three resets together for 640 ns, the minimum of the
Interface chapter, and then each reset alone for 640 ns, with 3 us after each release. From the end
of the first reset on, each control output is sampled every nanosecond, and an X or Z fails the run.

.. list-table:: Control outputs
   :header-rows: 1

   * - Counted (37 bits)
     - Left out as data
   * - ``dma_ready``, ``dma_rf_valid``, ``apb_pready``, ``apb_pslverr``, ``apb_irq``, and for each
       channel ``phyN_ce_n[3:0]``, ``phyN_cle``, ``phyN_ale``, ``phyN_we``, ``phyN_re``
     - ``dma_rf_lpn``, ``apb_prdata``, ``phyN_dq_out``, ``scan_out``

Icarus reads neither the RTL's packed arrays of vectors under a variable index nor ``inside``. The
RTL run therefore simulates the design as Yosys elaborates it (``read_slang``, no optimization),
written out as Verilog. Its multiplexers give X for an unknown select where an RTL ``if`` takes the
else branch, so this run finds an X wherever the RTL would and possibly more. The netlist runs use
the kit's cell models with 100 ps added to every flip-flop output, in a copy under ``build/sim``,
because Icarus can otherwise let a flip-flop behind more clock buffers take its neighbour's new value
in the same time step. Both use the kit's SRAM models.

The RTL of commit 5847741 passes, and so do the synthesized and the placed netlists of both levels
that the flow of commit 8150830 wrote (``STAGE=synth`` and ``STAGE=place``). The final netlists have
not been simulated yet.

Scan shift
~~~~~~~~~~

``sim/scan_shift.py`` reads the chain list that the flow writes (``chain I clock PORT length N`` and
then the flops in shift order), and checks that each listed flop is in the netlist and that every
``scan_out`` bit belongs to a chain. Its bench holds ``test_mode`` and ``scan_en`` high and the resets
inactive, runs every clock of a chain at the 40 ns of the shift mode, drives a random pattern into
every ``scan_in`` bit after each falling edge and samples ``scan_out`` just before each rising edge. A
chain passes when its output repeats its input delayed by exactly its listed length over the 96 or
more cycles after it has filled. When it fails, the script names the length at which the output does
match, if any. At the top, chain ``j`` of partition ``u_chanC`` passes through as
``scan_in[16 + 16C + j]`` and is checked against the partition's list. Icarus is used because a cut
or undriven chain then shows as X at its output.

The shift constraints take the D pins of the crossing captures out of the hold check, because no scan
flop loads D while ``scan_en`` is high (Floorplan, Constraints). The simulation shows this on the
netlist. The script traces each flop's clock pin back through buffers and clock gates to a port of its
level, and each D input back through the logic to the flops and SRAMs that drive it. A flop with a driver
on another clock is a crossing capture, and it must be a scan flop in a listed chain. The bench gives
such a flop a new random D value after each falling edge, 1 ns before each rising edge and at the rising
edge itself, and every chain must still shift exactly. The value enters through an XOR that the
run-time copy of the scan flop models (``cell_models.py --noise``) puts behind the D pin. A force on the
net would also reach the next flop of the chain, since a launching flop's Q feeds that flop's SCD. On
the final netlists the search finds exactly the D pins that the shift constraints except, less the first
stage of ``u_fl_reset_sync``, which their query takes in although no other clock drives it. The list of
a run is in ``crossings.txt`` of its work folder. The bench has no delays, so it shows that D is not
loaded in shift, and the timing of the SCD paths is left to the shift constraints.

.. list-table:: Scan shift on the placed netlists of the flow of commit 8150830 (``STAGE=place``)
   :header-rows: 1

   * - Level
     - Chains
     - Result
   * - ``bbm_channel``
     - 11 on CLK_CORE (161 to 168 flops), 5 on CLK_FL (155 flops)
     - all pass
   * - ``bbm_top`` with the partition's netlist
     - 15 own on CLK_CORE (206 to 214 flops), 1 on PCLK (91 flops), 64 through the partitions
     - all pass

.. list-table:: Scan shift on the final netlists of the second layout pass (``STAGE=final``)
   :header-rows: 1

   * - Level
     - Chains
     - Crossing captures with a random D
     - Result
   * - ``bbm_channel``
     - 16
     - 248: 19 on CLK_CORE from CLK_FL, 229 on CLK_FL from CLK_CORE
     - all pass, 264 cycles, 8 s
   * - ``bbm_top`` with the partition's netlist
     - 80
     - 1,075: 76 on CLK_CORE from CLK_FL, 48 on CLK_CORE from PCLK, 916 on CLK_FL from CLK_CORE, 35 on
       PCLK from CLK_CORE
     - all pass, 310 cycles, 63 s

Bad inputs
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Seen
   * - Redirect latency
     - A limit of 10 cycles on ``cache_fail``
     - The monitor stops the run at the first fail, 12 cycles over 10
   * - Reset in four states
     - ``tests/cases/reset_sync_without_reset.sv`` in place of the reset synchronizer
     - All 37 control outputs X after the first reset
   * - Scan shift
     - ``tests/cases/scan_shift_tiny.v``, three chains behind clock buffers and a clock gate, listed
       one flop short in ``scan_shift_tiny_short.chains``
     - Chain 0 listed with length 2 shifts as a chain of 3
   * - Scan shift
     - ``tests/cases/scan_shift_tiny_broken.v``, chain 0 cut at its second flop
     - Chain 0 follows no chain length
   * - Scan shift
     - ``tests/cases/scan_shift_tiny_takes_d.v``, a synchronizer's first stage on ``clk_b`` whose
       ``SCE`` is tied low, and whose D and SCD are the same ``clk_a`` flop, so that the chain is
       unchanged unless D moves
     - Chain 0 follows no chain length (the check before the random D passed it)

The same small netlist with its correct list passes, with a random D at its three crossing captures.

Coverage
--------

``signoff run signoff/bbm_top.toml --only coverage``, and the same for ``bbm_channel``, runs every run
of the bench with line and branch coverage. The landing checks run both. Nothing is excluded.

.. list-table:: Coverage of commit 81421e2 (bar 90% of each)
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - ``bbm_top``
     - 98.9% (1,828 of 1,848)
     - 96.9% (681 of 703)
   * - ``bbm_channel``
     - 98.9% (933 of 943)
     - 96.5% (359 of 372)

The points not reached fall into these groups:

- The ``test_mode`` arm of every reset select, because every run holds ``test_mode`` low.
- The default arm of the sequencer's state and ``S_TAIL`` entered in a cycle without a bus slot. No
  input reaches them, since the state takes only its named codes and the trailer's last byte leaves in
  the second cycle of a bus clock.
- Time-outs of a die during its reset and after RDY, and the flush of a dead die's cache page alone,
  because the silent die falls silent only after its reset and before it holds two pages.
- The redirect engine's stale branch. The stale fail of ``cache_fail`` is for a page that the
  redirect has already cancelled, so the partition releases it without a report, and no run shows the
  engine ignoring a fail whose block has left the map.
- A first word that reaches a tracker while ``fl_side_reset`` is high, a collection window that waits
  for its scan to drain, a lost redirect that meets a page in L2, an engine loss in the cycle of a
  lookup loss, and an APB access under way when ``rst_core_n`` asserts.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic, and the runs must catch 26
and 14 of them. Each level has its own draw. The partition's mutants are simulated in all four
instances at once inside the top's bench, and in the partition's own bench, and a mutant counts as caught
when a run of either bench fails. At a release sign-off counts the design bench alone. The figures below
come from the recorded sign-off runs of release 1.3's build (runs/eco_timeout.rst), whose partition draw is
made on the ECO's patched copy, and of release 1.2's build of ca03739. The top's survivors of release 1.3
are among release 1.2's. Mutant 25, a write of the map SRAM's wrapper, was set aside by rule in the
recorded run and redrawn, while a run of CI kept it and caught 23 of 30, since which mutants sign-off sets
aside or redraws differs from run to run.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules (bar 26)
     - Control (bar 14)
     - Design bench alone
   * - ``bbm_channel``, release 2.0's partition trial (a plain run, not recorded)
     - 26 of 30 (86.7%), one more proved equivalent; survivors 6, 10, 12, 16
     - 19 of 20 (95%); survivor 98
     - 23 of 30 (76.7%) and 18 of 20 (90%)
   * - ``bbm_channel``, release 1.3 (ECO)
     - 26 of 30 (86.7%), one more proved equivalent; survivors 6, 10, 12, 16
     - 19 of 20 (95%); survivor 98
     - 23 of 30 (76.7%) and 18 of 20 (90%)
   * - ``bbm_channel``, release 1.2
     - 24 of 30 (80.0%)
     - 19 of 20 (95%)
     - 23 of 30 (76.7%) and 18 of 20 (90%)
   * - ``bbm_top``, release 2.0's RTL of fe1ee5c with the bench of commit fbc44d4 (a plain run, not
       recorded)
     - 19 of 30 (63.3%), two more proved equivalent; survivors 2, 9, 13, 15, 17, 19, 20, 26, 29, 30, 31
     - 17 of 20 (85%); survivors 90, 99, 107
     - the same
   * - ``bbm_top``, release 1.3
     - 24 of 30 (80.0%), two more proved equivalent; survivors 9, 13, 15, 17, 28, 31
     - 16 of 20 (80%); survivors 90, 95, 105, 108
     - the same
   * - ``bbm_top``, release 1.2
     - 23 of 30 (76.7%), two more proved equivalent
     - 16 of 20 (80%)
     - the same

In release 1.3 the partition's draw follows the patched copy's text, so most of release 1.2's draw stays.
Mutant 17 is caught by the workload runs' new redirects into each group's last free entry (Survivors at
the ports). Release 1.2's mutant 21, the count's enable with ``!expired[0]`` taken as 1, is proved equivalent
on the patched copy: the patched flag holds once set, so a count that runs on and wraps no longer changes
it (each run's ``mutants/mutants.csv``). The partition's four
survivors of the all-modules draw and mutant 98 are release 1.2's, with the reasons below.

The partition's bench catches the partition's mutants 0, a ``fail_blocking`` that keeps its value from
the assertion of ``rst_core_n`` to the next edge, and 99, a configuration access left out of ``busy``,
which the top's bench cannot see. Release 1.1's recorded runs, on the top's bench of commit a4002cc alone,
gave 23 of 30 and 18 of 20 for the partition and 23 of 30 and 16 of 20 for the top; there the top's
mutants 5 and 19 were proved equivalent and the partition's mutant 13 was set aside (each run's
``mutants/mutants.csv``).

Earlier benches caught fewer. On the bench of commit d79442a the partition's draw gave 22 of 30. The poll
order check of the PHY model catches the partition's mutant 4, a due die 0 that blocks a waiting half and
is not polled first. It fails ``refetch``, ``double_fail`` and ``reset_fl``, in each of which die 2 is
polled for its array page while die 0 of the same channel has been due for more than 1,500 cycles with
its next page staged for about 42 us::

    BENCH FAIL 331738.7 ns: channel 0: die 2 polled while die 0, due for 1582 cycles, blocked LPN 00020 taken 41843 ns before

With no mutant on, the check judged 77 polls over the twelve runs, and the closest of them had the
waiting die's next page taken 10 us after the poll, against the 400 ns that the check allows. The second
save of ``reset_fl`` catches the partition's mutant 15, tracker entry 15 taken as older than entry 10,
which then stops the channel's reports until the watchdog ends the run; the partition's bench does not
catch it. The ``CH_POLL`` write in the last save of ``reset_core`` catches the top's mutant 99, a tracker
whose ``open`` ignores some entries of ``u_chan2``.

Top survivors on release 2.0's RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/bbm_top.toml --only mutants -j 4`` on the RTL of fe1ee5c caught 19 of 30 and 17 of
20 with the bench of that commit (1,314 s) and the same with the bench of commit fbc44d4 (1,387 s).
The draw is the same in both runs. Outside sign-off, the mutants were read in sign-off's mutated netlist,
its mutated bench was rebuilt with the new bench to run single mutants, and the RTL bench was built with a
probe, kept out of the project, that printed every record write and every report that a tracker started
while its entries 9 and 10 both waited. A mutant that sign-off names by a slot or an entry acts on that
one slot or entry, which the table gives. Over the twelve runs the probe saw 236 record writes, the
highest in slot 39, and nine that chain to a live older record (one in ``double_fail``, eight in
``reset_fl``).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Shown at a port
     - Reason
   * - 2: ``entry_before[9][10]`` of ``u_chan2`` takes its inverted next value, so it toggles at every
       edge of the partition's ``clk_core`` between allocations
     - Only when entries 9 and 10 of channel 2 both wait for a report, and then only when the bit is
       wrong in the cycle in which the report starts
     - By the RTL, a wrong pick reports the younger page first. For two pages of one block the older
       page's report is then stale and the page is never placed, and for two blocks the report order check
       fails. ``reset_fl`` meets the case twice, at its first ``rst_fl_n`` and, since the fifth save
       sends stripe 8 to dies 2 and 3 first, at the pulse of the fifth save. Both picks fell in a
       cycle in which the toggling bit was right, so the mutant survives. A sixth save of the same kind
       took the run past its 6,000 us watchdog and was not kept.
   * - 9: CLK_FL gate enable of ``u_chan3`` held high
     - No
     - The sequencer's clock also runs while the channel is idle. ``make -C sim gates`` failed on the
       same mutant of release 1.3's draw (Remaining survivors) and was not run on this one.
   * - 13: a bit of the prefix OR in the older-record pick (``up_to[344]``) held low
     - No
     - The pick can only differ with two requests, and at most one record of a block is not stopped,
       since the engine stops every record of the block when it writes the new one.
   * - 15: ``i1_valid`` not reset
     - No
     - As release 1.3's 13 (Survivors at the ports).
   * - 17: first stage of channel 0's CLK_FL reset synchronizer held high
     - Yes, in a cycle that the Interface chapter does not state
     - As release 1.3's 15.
   * - 19: ``test_mode`` taken as low in ``fl_reset_now`` of ``u_chan1``
     - Only with ``test_mode`` high, which every run holds low
     - Shows only in test mode.
   * - 20: wake of a channel gate for a first word in I0 removed
     - No
     - As release 1.3's 17 (Remaining survivors).
   * - 26: read enable of map SRAM 0 high in a write
     - No
     - The written word passes to the SRAM output and its register, which every reader samples only
       two cycles after its own read, so it is replaced before it is read.
   * - 29: own and chain commits swapped in ``older_committing``
     - Not reached
     - As release 1.3's 28 (Remaining survivors).
   * - 30: a chain commit also frees slot 52 when the walk's own record was there
     - Not reached
     - It needs a record in slot 52 to commit with a chain, and a new record to take slot 52 during the
       walk, so 53 records at once. No run writes a record above slot 39, which the fifth save of
       ``reset_fl`` reaches with its 40 open blocks.
   * - 31: the first range-end compare in ``wants_same`` held high
     - No
     - It is read only when the range enters, and then the next request is the failed page, which the
       record's last page, set from the larger of the failed page and the older record's last page,
       never falls below.
   * - 90 (control): ``scan_valid`` of ``u_chan0``'s tracker not reset
     - No
     - As release 1.3's 90.
   * - 99 (control): ``older_slot`` of slot 47 never written
     - Not reached
     - It needs a record in slot 47 whose block's older record still requests pages, so 48 records at
       once, and no run writes a record above slot 39.
   * - 107 (control): a die reset in ``u_chan0`` also starts the flush of a dead die's page
     - No
     - As release 1.3's 105.

Since mutant 99 was first taken to act on every slot, ``double_fail`` now holds off the DMA's requests
after the first request of LPN 00020 (Runs). Block 000's page 2 then fails again in its spare while the
first record's request for page 3 waits at the port, and the second record takes slot 0 below the first.
The case showed that the bench's request rule was stricter than the Specification's rule 7, since the
older record's last request comes after the fail of its block was read, and the rule was mended (Checks,
Requests). The mended rule and the order check after the third and fifth saves of ``reset_fl`` were not
seen to fail. Neither change catches a mutant of this draw, and sign-off's run took 1,387 s against
1,314 s with the earlier bench.

The two subsections below cover the draws of releases 1.1 to 1.3, whose numbers differ from this one.

Survivors at the ports
~~~~~~~~~~~~~~~~~~~~~~

Before the partition's own bench was written, every survivor of the recorded runs of release 1.1 was traced
at the ports of its own level. The traces ran sign-off's mutated netlists of those runs, in which a run-time
argument selects one mutant, in a copy of each bench with a port monitor bound in. The monitor printed every
port at each change and sampled the outputs at both clock edges and 1 ns after each edge. Each mutant's trace
was compared with the trace of the same run with no mutant, from the same random start. The top's five
survivors were traced in its twelve runs, in the same runs with ``test_mode`` high, and in the three reset
runs with every assertion and release moved at least 1 ns from both clocks' edges (39 runs a mutant). The
partition's seven were traced in the ten runs of the partition's bench at commit 854324b, with and without
``test_mode`` forced high (20 runs a mutant), and mutant 21 also in one long run described below. The
harness is not part of the project.

.. list-table::
   :header-rows: 1

   * - Level and mutant
     - Shown at a port
     - Stated by the Interface chapter
     - Reason
   * - ``bbm_channel`` 0: ``fail_blocking`` not reset
     - Yes. ``fail_blocking`` stays high from the assertion of ``rst_core_n`` to the next edge of the
       partition's ``clk_core``, when the reset is asserted while a fail blocks.
     - Yes. ``rst_core_n`` is asserted asynchronously and clears every CLK_CORE register, and the port is
       driven from a register.
     - At the top the reader of the flag is itself in reset in that window, so the top's bench cannot see
       it.
   * - ``bbm_channel`` 17: a redirect's cancel mark lost
     - Yes. A page that a redirect cancels while its words are still being written is handed to the flash
       side uncancelled and programmed into the failed block. In ``workload +seed=1`` of the partition's
       bench its program starts 21 us after the redirect.
     - Yes. A cancelled page is never programmed.
     - The mutant holds the cancel mark of entry 15 for one cycle after it is set, so a cancelled page in
       that entry, the highest of die group 3, is handed over uncancelled. Entry 15 is taken only when all four
       entries of the group are in use, and in the bench of ca03739 no page in it was ever cancelled while
       open: the forced redirects used groups 0 and 1, and entry 15's pages were hit only after their
       reports. The bench of 854324b met the case by chance (LPN 0a03c in entry 15, hit 25 cycles into the
       page). Since release 1.3 each workload run redirects, in every group, a page that holds the group's last
       free entry while it is half written, holding that page at word 256 until the redirect is sampled (at
       most 5,000 cycles), and fails when a group misses its case. Both workload runs then catch the mutant
       (``BENCH FAIL 2910538.7 ns: LPN 1203c programmed into channel 0 die 3 block 01b 25413 ns after its
       redirect was requested`` with seed 1), on the mutated netlist and on a copy of the RTL mutated by hand.
       A page sent with ``page_cancel`` into entry 15 would show it as well, and no run sends one.
   * - ``bbm_channel`` 21: die 0's time-out count runs on after it expires
     - Yes, but only with ``CH_TIMEOUT`` within one poll interval of its maximum. With FFFFFEh and a silent
       die 0, the design marks the die dead after 167.87 ms and the mutant never does.
     - Yes. A die that has not finished within ``CH_TIMEOUT`` cycles is dead.
     - With a small ``CH_TIMEOUT`` the next poll still finds the count expired and marks the die dead, which
       stops the count long before it wraps. The run needs 2\ :sup:`24` CLK_FL cycles, below.
   * - ``bbm_channel`` 6, 10, 12 and 16
     - No. Every trace equals the one without the mutant, also with ``test_mode`` high and with each reset
       at its minimum length.
     - n/a
     - 6: both stages hold 1 at every release, their reset value, because either reset sets the sequencer's
       busy at once and a reset lasts 16 cycles. 10 and 12: the staging crossing's core side leaves reset
       two edges later or one edge earlier, but ``page_half_free`` also waits for the channel to be ready,
       which needs an FFh and a poll of every die after the same reset. 16: ``scan_page_q`` is read only
       where ``scan_valid`` is high, and both load at the same edge.
   * - ``bbm_top`` 15: first stage of channel 0's CLK_FL reset synchronizer held high
     - Yes. The first FFh on ``phy0_`` comes one bus clock (20 ns) early after a release in one half of the
       bus clock, in 10 of the 12 runs. Never with ``test_mode`` high.
     - No. The chapter gives no latency from a release to the first command, so no bench written from it can
       check that cycle.
     - The sequencer starts commands only with ``phyN_phase`` low, so one edge early moves the FFh by a bus
       clock or not at all.
   * - ``bbm_top`` 13, 25 and 31
     - No.
     - n/a
     - 13: ``i1_valid`` loads 0 at the first edge of the reset, and every reader is held in reset until
       then. 25: the written word reaches the map output register one cycle after the write and is replaced
       before any reader samples it. 31: in the one cycle in which the half is freed early ``half_free`` is
       already low, and the partition's ``busy`` also holds for the open tracker entry.
   * - ``bbm_top`` 28
     - Not reached.
     - A reached case would show in the journal's ``C`` bits, ``JOURNAL_COUNT`` and ``apb_irq``.
     - A probe in the RTL logged 1,340 engine decisions with a live older record over the twelve runs and
       124 more seeds. In none of them was the older record ready to commit. No directed case was built.

So three of the partition's seven survivors can be shown at its ports. Mutant 0 is caught by the
partition's bench, and mutant 17 by its workload runs since release 1.3 (above). Mutant 21 needs 168 ms of simulated time, which took 97.4 s on the RTL, about 2.4 times
the 40 s that all runs of a bench share, and the count is 24 bits wide in the RTL. It is therefore run outside
sign-off, by ``make -C tb channel-long``. Of the top's survivors only 15 shows at a port, in a cycle that the
Interface chapter does not state, so no case was added to the top's bench.

The long run also showed a fault of the design. With ``CH_TIMEOUT`` at FFFFFFh a silent die is never marked
dead: the count stops one above ``CH_TIMEOUT``, so at the register's maximum it wraps to 0, and the expired
flag is high for one cycle in 2\ :sup:`24`, which a poll almost never meets. ``make -C tb channel-long``
keeps that case, and it fails on the RTL (signoff/pending, ``timeout_max``).

Remaining survivors
~~~~~~~~~~~~~~~~~~~

The survivors below change no output that the Interface chapter states, or change one only in a case
that no run of sign-off's benches can make.

.. list-table::
   :header-rows: 1

   * - Level and mutant
     - Reason
   * - ``bbm_top`` 9: CLK_FL gate enable of ``u_chan3`` held high
     - The sequencer's clock then also runs while the channel is idle, which no port shows. It breaks
       the stop rule of the gate rules in the Specification chapter, and ``make -C sim gates`` fails on
       it in ``workload`` (CLK_FL gate of channel 3 open while the block is idle).
   * - ``bbm_top`` 17: wake of a channel gate for a first word in I0 removed
     - The page in I1 opens the gate five cycles before the page reaches P1, and the flags that the
       intake reads are registers that hold while the gate is closed. It breaks the link rule of the
       gate rules, and ``make -C sim gates`` fails on it in ``workload``.
   * - ``bbm_channel`` 17: a redirect's cancel mark lost
     - Shown at the ports by the trace, in a page that a redirect cancels while it is written. The
       partition's workload runs force a redirect while a later page of the block is half written, and
       the mutant still passes them. Why that case does not show it was not traced.
   * - ``bbm_channel`` 21: the time-out count of die 0 runs on after it expires
     - Shown only by a run of 168 ms (above), which is kept in ``make -C tb channel-long`` outside the
       budget of sign-off's bench.
   * - ``bbm_channel`` 6, 10, 12 and 16
     - No port differs for any input sequence that the Interface chapter allows (above).
   * - ``bbm_channel`` 98: the core copy of half 0's LPN loaded in every cycle
     - The copy then follows the hand-over register, which changes only at the next hand-over, at
       least 512 cycles later, while the flash side copies the descriptor within a few cycles of its
       own hand-over. It was not traced.
   * - ``bbm_top`` 13, 15, 25 and 31
     - 15 shows in a cycle that the Interface chapter does not state, and 13, 25 and 31 at no port
       (above).
   * - ``bbm_top`` 90: the tracker's ``scan_valid`` not reset
     - It loads a value that is low in reset at the first clock edge of the reset, and nothing that reads
       it acts in reset.
   * - ``bbm_top`` 105: a die reset in ``u_chan0`` also starts the flush of a dead die's page
     - The flush reports a fail for an entry just after a reset, when no entry is Open, so the tracker
       drops the status.

The gate rules of ``make -C sim gates`` read the gate enables inside the design. Sign-off's mutant runs use
only the benches, which its design check keeps from reaching inside the design, so the catches of 9 and
17 there are not counted. Sign-off's proof, which replaces a power-saving enable whose extra clock edges
change no output, did not decide mutants 9 and 17 on the top.

The others need cases that no run makes:

.. list-table::
   :header-rows: 1

   * - Level and mutant
     - Case needed
   * - ``bbm_top`` 95: a stopped record in slot 7 counts as a block's older record
     - A third remap of a block while its first record, in slot 7, is not yet empty. The second
       record requests its pages only after the first has requested all of its own, and the DMA sends
       requested pages in request order, so the first record has taken its last page before any page
       of the second reaches its spare. The third remap must then come from a page that no request
       brought, which only a CLK_FL reset in that window gives.
   * - ``bbm_top`` 108: ``has_older`` cleared at every record write
     - A remap of a block while its older record still sends requests, which needs a DMA that holds
       ``dma_rf_ready`` low for thousands of cycles, and a record write of another block meanwhile.
       Requests are picked from the lowest slot, so the order of requests changes only when the new
       record took a lower slot than the older one, freed by a third record's commit in between.
       A trial case in ``cache_fail`` (a second fail of page 5 in its spare while ``dma_rf_ready`` was
       held low for 25,000 cycles, and a fail on another channel between) reached a second remap while
       the older record still held three requests, but the mutant gave the same request order, and
       the full mutant run on that bench still listed 108; the case was not kept.
   * - ``bbm_top`` 28: own and chain commits swapped in ``older_committing``
     - A remap decided in the single cycle in which the commit request of its block's older record
       waits for the journal port. By the RTL, ``held`` keeps that record from raising a request once
       the engine has left ``WAIT``, so the record must become ready to commit in the ``WAIT`` cycle
       itself. Its commit waits for the channel's ``cmt_count``, which a failed older page of another
       block holds back until that page's report is answered. A ``rst_fl_n`` pulse that fails such a
       page together with the block's later page, with the pages between them timed to the engine's
       service of the first report, would give the case. Seeds 1 to 24 of ``double_fail``, 1 to 12
       of ``reset_fl`` and 1 to 16 of ``refetch``, ``cache_fail``, ``fail_burst``, ``stages``,
       ``withdraw``, ``reset_mix`` and ``reset_core`` did not reach it.

No module is listed under ``[mutants] keep``. A keep takes a whole module out of the draw, and every
module that holds one of these survivors also holds mutants that change outputs. Neither level meets
its bar over all modules, and the remaining survivors are not expected to fall to a short test, so
both stay in ``signoff/pending``.

Open items
----------

Runs that fail are listed in ``signoff/pending`` with their cause, and so is the mutant score while it is
under its bar. A full journal (``JOURNAL_FULL``) is not tested, because 128 records need about 256
pages on the link. The bench has its twelve runs, the most that sign-off takes, so every check added
for the mutants sits inside an existing run: the second save of ``reset_fl`` and the last save of
``reset_core`` add about 0.55 ms and 0.2 ms of simulated time to the 11 ms of the twelve runs. On the
bench of commit d79442a sign-off's bench check (``signoff run signoff/bbm_top.toml --only bench``)
measured 50 s for the twelve runs at a load of about two and noted that this is over its 40 s. Three
alternating passes of every run, one at a time, took 32.5 to 38.7 s (median 34.1 s) on the bench of
commit ddd321b and 39.8 to 44.2 s (median 42.8 s) on that of commit d79442a, at a load of two to
seven. The mutant runs took 885 s for the top and 512 s for the partition, against 838 s and 519 s
before. The poll order check of commit a4002cc adds no simulated time. Its three passes of ``make
bench`` took 31.1 to 34.7 s at a load of three to four, and the mutant builds of the partition with no
mutant on took 35.0 to 41.6 s for the twelve runs on that bench and 31.9 to 40.4 s on that of commit
d79442a, alternating at a load of five to eight. Its mutant runs took 1,076 s for the top and 666 s for
the partition, on a machine that was running other sign-off jobs.

Release 1.2 leaves the top's bench as it was at commit a4002cc. Sign-off's bench check measured its twelve
runs at 40 s in the partition's recorded run of release 1.2's build and at 45 s in the top's, at a load of
about 13 to 17, and noted that this is over its 40 s. ``make -C tb run`` took 35.2 s and 29.5 s on the same
bench at lower loads. Three passes of ``make -C tb run`` at commit ca03739 took 34.7 to 36.8 s at a load of eight to ten. The partition's ten runs took 13.1 s on the RTL, and sign-off's
mutant run of the partition, which runs both benches for every mutant, took 1,399 s at six jobs in the
recorded run and 703 s at four in the landing checks.

The bench of commit fbc44d4 (held requests in ``double_fail``, the reordered fifth save and the order
check in ``reset_fl``) leaves the simulated time of the runs as it was: 1.05 ms for ``double_fail`` and
5.40 ms for ``reset_fl``, as before. Three passes of ``make -C tb run`` on it took 46.1, 52.2 and 37.3 s
at a load of about one to four on a machine shared with other jobs, with ``reset_fl`` alone at 20.0 s in
the slowest and at 12.9 s in a probe build of the same bench at a load of about two.
