Partition core side
===================

The CLK_CORE side of `bbm_channel` takes the pages of its channel from the top, writes them into the
staging halves, keeps one tracker entry for every page in flight, reports fails to the redirect
engine with a spare from the channel's pool, and serves the channel registers. It consists of the
partition's boundary registers and four units, all on the partition's ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``stage_write``
     - Writes the 512 words of a page into a free staging half, runs the page CRC-32 (``page_crc``) and
       hands the half with its descriptor to ``channel_flash``.
   * - ``tracker``
     - Holds the entries, applies redirects, counts released pages in issue order, presents fail
       reports one at a time and collects refetch ranges.
   * - ``spare_pool``
     - Keeps the spare pool SRAM and the next unused spare of each die, and offers a spare with each
       fail report.
   * - ``chan_cfg``
     - Decodes ``cfg_`` accesses, holds the channel registers and counters, and refuses writes that
       the Interface chapter forbids.

Boundary registers
------------------

Every input from the top is sampled into a register before any logic uses it, and every output toward
the top comes straight from a register, because the wires to the top run up to 2.9 mm. The page input
register is stage P1 of the first-word pipeline, and the tracker entry is P2. The register adds one
cycle to each handshake as seen from the top.

.. list-table::
   :header-rows: 1

   * - Handshake
     - Behaviour at the partition ports
   * - ``fail_valid`` and ``fail_done``
     - ``fail_valid`` falls in the second cycle after the cycle in which ``fail_done`` is high. It is
       then low for at least one cycle before the next report.
   * - ``rf_valid`` and ``rf_ready``
     - ``rf_ready`` is a one-cycle take pulse. ``rf_valid`` falls in the second cycle after it, and a
       second range is offered only after a cycle with ``rf_valid`` low.
   * - ``cfg_valid`` and ``cfg_ready``
     - The request is held until ``cfg_ready``. The channel takes no new access until it has seen
       ``cfg_valid`` low after its ``cfg_ready``, so one access is never served twice.
   * - ``spare_take``, ``redir_valid``
     - Acted on in the cycle after the port pulse.

The redirect engine drives ``fail_done``, ``spare_take`` and ``redir_valid`` for one report in the same
cycle. The tracker needs the redirect that answers a report to arrive before its next report is
presented, and the engine's service of one report at a time gives that.

Staging writes
--------------

At the first word of a page ``stage_write`` claims a staging half that ``channel_flash`` shows free and
that it is not already writing or waiting to give up. Half 0 is taken when both are free. The
sequencer may free the halves in any order, so no alternation is enforced. Word N of the page is written
at address N of the half, one cycle after it is in P1. The descriptor (LPN, physical die and block,
and the tracker entry allocated for the page) is kept from the first word.

The CRC runs over the words as they pass P1, 32 bits a cycle, with byte 0 (bits 7:0) first as the
reflected IEEE 802.3 code requires. In the cycle after the 512th word is written, ``hand_valid`` is
pulsed with the half, the descriptor, the final CRC and the entry's current cancel mark. A handed half
is treated as busy until ``half_free`` for it has been seen low once, so a flag that has not yet
caught up with the hand-over cannot release it. ``page_half_free`` is high when a half is usable, the
channel is enabled and ready, and the crossing is out of reset.

Cancelled pages are written and handed like any other. ``channel_flash`` drops them and answers
``dropped``.

Tracker entries
---------------

The tracker has ``DIES`` x ``PAGES_PER_DIE`` entries. The entries of die group G (LPN bits 3:2) are
``G * PAGES_PER_DIE`` to ``G * PAGES_PER_DIE + PAGES_PER_DIE - 1``. A first word in P1 takes the lowest
free entry of its group, and the entry holds the LPN, the physical die and block, the sequence number,
a cancel mark and its state. ``page_entry_free`` bit G is high when the group has a free entry and the
channel takes pages.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - Free
     - Holds no page.
   * - Open
     - The page is being written or is with the flash side.
   * - Failed
     - A fail status or a CLK_FL reset has ended the page, and its report has not been presented yet.
   * - Reported
     - The page's fail report is on the ``fail_`` ports.
   * - Done
     - The page is released and waits to be counted in issue order.

.. list-table::
   :header-rows: 1

   * - From
     - Event
     - To
   * - Free
     - First word in P1, crossing out of reset
     - Open
   * - Free
     - First word in P1 while ``fl_side_reset`` is high
     - Failed
   * - Open
     - Status pass or dropped
     - Done
   * - Open
     - Status fail, report presented in the same cycle
     - Reported
   * - Open
     - Status fail, or ``fl_side_reset`` high
     - Failed
   * - Failed
     - Report presented
     - Reported
   * - Failed
     - Cancel mark set
     - Done
   * - Reported
     - ``fail_done``
     - Done
   * - Done
     - Its sequence number equals ``cmt_count`` and no range collection holds it
     - Free

A cancelled page that ends with a fail is released without a report, because its block has already
been redirected or lost. A pass status on a cancelled page is counted in ``CH_PROGRAMS`` like any
other pass, since the die programmed it. ``cancel_vec`` carries the cancel marks to the flash side, and
a mark stays set until the entry is free.

Commit count
------------

``cmt_count`` counts released pages in issue order. A Done entry whose sequence number equals
``cmt_count`` is freed and the count advances by one, one page a cycle. Because an entry is kept until
it is counted, the pages between ``cmt_count`` and the newest issued page never exceed the entries
plus the pipeline stages, which keeps the modulo-256 comparison of the specification valid. An old
page that waits long for its status therefore holds the later entries of every die group, and the
channel takes no new page of a full group until that status arrives.

Fail reports
------------

One report is presented at a time. A new report is loaded when no report is on the ports, no range
collection or range is in progress, and the spare pool is settled. Waiting fails go oldest first, by
issue sequence number. Entries are allocated in issue order, so the tracker keeps the allocation order
of every pair of entries in a register, set when either entry of the pair is allocated, and loads the
Failed entry that no other waiting entry precedes. The selection then reads no sequence number or
count. Two failed pages of one block are therefore reported in page order, and the block is
remapped from the earlier page. When none waits, a fail status goes straight into the report register
in the cycle after ``status_valid``, which is the single tracker cycle of the redirect loop budget
(Specification, Redirect latency). Every report loaded counts in ``CH_FAILS``.

``fail_blocking`` is registered high while the entry whose sequence number equals ``cmt_count`` is
Failed without a cancel mark or Reported. The count then waits for the redirect engine, which uses the
flag to tell a refetch record that will free from one that waits for the engine itself.

After a CLK_FL reset every Open entry becomes Failed while ``fl_side_reset`` is high, and the entries
are reported one by one. An entry that a redirect cancels while it waits is released without a
report. ``cmt_count`` stays at the oldest of these entries until its report is answered, so the
channel's refetch records commit only after the redirect engine has remapped every block that the
reset failed. The top holds a record for every tracker entry of every channel for this reason (Top level,
Refetch records).

Redirects
---------

A redirect is compared in the cycle in which it sits in the partition's input register, against the
first word in P1 and against every entry that is not Free, Done entries included. A page matches when
its logical block is ``redir_block`` and its page index is at least ``redir_page``. The cancel marks are
set at the end of that cycle, so P1 and the entries are updated one cycle after the top applies the
redirect. Done entries are included because a page above the failed one may have passed in the old
block before the redirect arrived, and it must be requested again.

Range collection
----------------

A redirect opens a collection window when it is not lost and its block is the logical block of the
last fail report of this channel. Every page of a logical block is on one channel, so no other
partition can own it. The window lasts 16 cycles counted from the comparison cycle. The pages
collected are the entries that the redirect cancelled and every first word that arrives during the
window cancelled, of the same block and at or above the redirect's page.

Collected entries are marked and read one a cycle by a priority scan, and the highest page index seen
is kept. A marked entry is neither freed nor counted until the scan has read it, so its LPN cannot be
overwritten. When the window has ended and the scan is empty, one range is offered on ``rf_``: the LPN
of the redirect's page and the highest page index collected, which is at least ``redir_page``.

Spare pool
----------

The pool SRAM holds ``CH_POOL_LEN`` spares in ascending erase count, each as ``{die, block}``. Each die
has a scan pointer that starts at entry 0. A background scan reads the entry at a die's pointer and
either keeps it as that die's next spare or moves the pointer on. Dies are served round robin, one
read a cycle, and each SRAM read is registered at the macro's output before it is examined, so one
die advances by one entry every three cycles. A die is settled when it holds a spare, is dead, or its
pointer has reached the end of the pool. ``CH_POOL_LEN`` values above 512 act as 512.

The offer on ``spare_`` is the failing die's spare if it holds one and is alive. Otherwise it is the
spare of the live die whose pointer is lowest, which is the least-worn of the other dies, and
``spare_valid`` is low when no live die holds one. ``spare_take`` moves the offered die's pointer past
its spare and starts a new scan for that die. The pool reports itself settled only after the offer
registers have followed every take, pool write and newly dead die, and a report waits for that.
``CH_STATUS`` bit 4 is set when the pool is settled and no live die holds a spare.

A configuration access to the pool takes the SRAM port ahead of the scan. A pool write or a write of
``CH_POOL_LEN`` restarts every pointer at entry 0 and drops the scan reads in flight. The pointers also
restart at ``rst_core_n``, so after a core reset the pool offers again spares that an earlier save
used unless firmware reloads it. The top refuses both while ``CTRL.SAVE_EN`` or ``STATUS.BUSY`` is set,
so a restart never meets a spare take.

Channel registers
-----------------

The registers are those of the Interface chapter. ``CH_POLL`` and ``CH_TIMEOUT`` are written only
while ``CH_CTRL.ENABLE`` is clear and the channel is idle (no tracker entry in use, no staging write or
hand-over, flash side not busy). Any other write to them completes with ``cfg_error`` and changes
nothing, because the flash side reads them without a synchronizer. Writes to read-only or unlisted
offsets are ignored without an error, and reads of unlisted offsets return zero.

Resets and busy
---------------

``rst_core_n`` is synchronized by the partition's own two-stage reset synchronizer. In test mode the
port drives the reset directly.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect on the core side
   * - ``rst_core_n``
     - Clears every entry, the report, window and range, ``cmt_count``, the staging writer, the pool
       pointers and the channel registers (``CH_POLL`` to 256, ``CH_TIMEOUT`` to 00FFFFh, the rest to
       zero). The pool SRAM keeps its contents.
   * - ``rst_fl_n``
     - Seen as ``fl_side_reset``, which ``channel_flash`` passes through a two-stage synchronizer on
       CLK_CORE before any core-side register acts on it. The page being written is abandoned and its
       remaining words are dropped, a first word that arrives meanwhile takes an entry and is failed at
       once, every Open entry becomes Failed, and the staging halves return to ``channel_flash``'s flags.

The assertion of ``rst_fl_n`` reaches CLK_CORE logic only through a synchronizer. No register on
CLK_CORE is reset asynchronously by ``rst_fl_n``, so every register that the tracker, the staging
writer, the pool and the channel registers read changes only on a CLK_CORE edge. The core side of each
crossing is cleared synchronously by ``fl_side_reset`` (Partition flash, Resets and crossings).

``busy`` is high from the assertion of ``rst_core_n`` until the synchronizer has released. After that
it is high while any entry is in use, a report, collection, range or configuration access is in
progress, the pool is scanning, a staging write or hand-over is in progress, the flash side is busy or
its crossing is in reset, the channel is enabled but not ready, or an input register holds a word or a
pulse. The flash side is included because its statuses and readiness reach CLK_CORE through core-side
synchronizers behind the partition's clock gate.
