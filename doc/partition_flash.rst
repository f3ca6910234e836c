Flash side of the partition
===========================

The flash side of `bbm_channel` is the module ``channel_flash``. It takes written staging halves
from the CLK_CORE side, programs them into the dies of the channel over the PHY port, and returns
one status for each page. It contains the staging FIFO (``stage_fifo``), the program and poll
sequencer (``sequencer``), the status return FIFO (``status_fifo``), the CLK_FL regional clock gate,
the reset synchronizers of both clocks and the synchronizers of every signal that crosses between
CLK_CORE and CLK_FL. The sequencer and the CLK_FL half of each crossing run on the gated CLK_FL.
The reset synchronizers, the gate enable register and the synchronizer of the core work flag run
on the ungated CLK_FL branch.

Ports
-----

The ``phy_`` ports are those of the partition and follow the Interface chapter, Flash PHY ports.
Every other port is on CLK_CORE.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``, ``clk_fl``
     - in
     - 1, 1
     - CLK_CORE from the top's regional gate, and the ungated CLK_FL.
   * - ``rst_core_n``, ``rst_fl_n``
     - in
     - 1, 1
     - The partition's asynchronous reset ports, synchronized inside.
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - Test enable of the CLK_FL gate, and the bypass of the reset synchronizers.
   * - ``chan_ready``
     - out
     - 1
     - The flash side is out of reset and every die has finished its reset or is dead.
   * - ``fl_side_reset``
     - out
     - 1
     - The CLK_CORE side of the crossings is held in reset by ``rst_fl_n``. Asserts at the second
       CLK_CORE edge after ``rst_fl_n`` falls and releases at the fourth after it rises.
   * - ``half_free``
     - out
     - 2
     - Half h has been returned by the flash side and not handed over since.
   * - ``wr_en``, ``wr_half``, ``wr_addr``, ``wr_data``
     - in
     - 1, 1, 9, 32
     - Staging write, one word a cycle.
   * - ``hand_valid``
     - in
     - 1
     - One-cycle pulse after the 512th word of a half is written. The descriptor below is valid with it.
   * - ``hand_half``, ``hand_entry``, ``hand_lpn``, ``hand_die``, ``hand_block``, ``hand_cancel``, ``hand_crc``
     - in
     - 1, 4, 20, 2, 12, 1, 32
     - Half, tracker entry, LPN, physical die and block, cancel mark and page CRC-32.
   * - ``cancel_vec``
     - in
     - ENTRIES
     - Cancel mark of each tracker entry. Must be driven from registers.
   * - ``poll_interval``, ``timeout``
     - in
     - 16, 24
     - ``CH_POLL`` and ``CH_TIMEOUT``. Static while the channel is idle.
   * - ``core_work``
     - in
     - 1
     - The core side is writing a half or has handed one over.
   * - ``status_valid``
     - out
     - 1
     - One-cycle pulse with a page status. It is never held back, so it must always be taken.
   * - ``status_entry``, ``status_code``
     - out
     - 4, 2
     - Tracker entry of the page, and 0 pass, 1 fail, 2 dropped.
   * - ``die_dead``
     - out
     - 4
     - Dies found dead since the last reset.
   * - ``fl_busy``
     - out
     - 1
     - The flash side has a handed half that is not returned, a page without a status, or a status
       not yet read.

Staging halves
--------------

Each half is one RM_IHPSG13_2P_512x32 macro, written on port A at CLK_CORE and read on port B at
CLK_FL. On ``hand_valid`` the core side toggles the half's hand flag and loads the descriptor into
registers of its own for that half. The flash side synchronizes the flag in two stages. When the
synchronized flag changes, it copies the descriptor into flash side registers, and the half counts
as full from the next cycle. The copy is made only after the flag has crossed, so the descriptor
needs no synchronizer. The same holds for the SRAM words, which were written before the hand-over.

The flash side frees a half by toggling its return flag, which the core side synchronizes in three
stages. ``half_free`` falls in the cycle after ``hand_valid`` and rises four or five CLK_CORE
cycles after the return. Of two full halves, the one handed over first is the older.

Port B output is registered at the macro without an enable, because the macro holds its output
between reads. The sequencer therefore reads each word two cycles before its first byte is sent.

Sequencer
---------

The sequencer is one state machine that runs one bus operation at a time. It decides in
``S_PICK`` from choices registered in the ``S_IDLE`` cycle before it, so every decision sees the
effect of the previous one.

.. list-table:: States
   :header-rows: 1

   * - State
     - Work
   * - ``S_IDLE``
     - Registers the next choice of die reset, flush, half and poll.
   * - ``S_PICK``
     - Starts an operation, or drops or fails a half without bus activity, or returns to ``S_IDLE``.
   * - ``S_HEAD``
     - Sends the command and address cycles of the operation, one per bus clock.
   * - ``S_DATA``
     - Sends the 2,056 data bytes of a program.
   * - ``S_TAIL``
     - Sends 15h and frees the half.
   * - ``S_READ``, ``S_READ_END``
     - Raises ``phy_re`` for one bus clock.
   * - ``S_WAIT``
     - Waits for the status byte.
   * - ``S_END``
     - Deselects the die at the next bus clock.

``S_PICK`` takes the first of these that applies:

1. A die that has not had FFh since the last reset gets it, lowest die first.
2. A dead die that still holds a page fails that page, the array page first.
3. The chosen half is dropped if it is cancelled, or failed if its die is dead.
4. A due poll is sent, unless a half can be programmed and a poll was already sent since the last
   program.
5. The chosen half is programmed.

The chosen half is the older full half if it can go, else the younger one if it can go and is for
another die, so the pages of one die keep their order. A half can go when the channel is ready and
the half is cancelled, or its die is dead, or its die's cache register is free (RDY seen since the
last 15h, no FFh outstanding). A half is cancelled by its ``hand_cancel`` bit or by the synchronized
``cancel_vec`` bit of its entry, read when the half is chosen. A page that has started is programmed
whatever the cancel marks do later.

Bus use
~~~~~~~

Every output to the PHY comes from a register. The sequencer registers ``phy_phase`` and, since the
phase alternates, loads the outputs of a new bus clock in each cycle whose phase is high, so that
they appear from the next cycle with the phase low. ``phy_ce_n`` of the die falls with the first
command cycle and rises at the first bus clock after the last cycle of the operation, and at most
one die is selected.

.. list-table:: Operations
   :header-rows: 1

   * - Operation
     - Bus clocks
   * - Program
     - 80h, 00h, 00h, page, block bits 7:0, block bits 11:8, 1,028 clocks of data, 15h, then one
       clock with the die deselected
   * - Poll
     - 78h, R1, R2 and R3 of the die's last program (zero after a reset), one read clock, then the
       wait for the answer
   * - Die reset
     - FFh

The page address R1 is LPN bits 11:4. The data are the 512 words of the half, byte 0 of word 0
first, then the CRC-32 and the LPN, each as a 32-bit word with bits 7:0 first. The half is freed
in the cycle in which 15h is loaded.

The returned status byte is registered before use. The sequencer waits up to 17 cycles after
``phy_re`` falls for a registered ``phy_dq_valid``, which covers the 16 cycles of the Interface
chapter and the input register. A read with no answer counts as a status with every bit low. A
``phy_dq_valid`` outside this window is ignored.

Status of each page
~~~~~~~~~~~~~~~~~~~

The sequencer keeps, for each die, the entry of the page in the array and of the page in the cache
register, and a flag that RDY has not been seen since the last 15h. A 15h to a die with an idle
array puts the page in the array. A 15h to a die whose array page has no status yet puts the page
in the cache register. A poll of a die is answered as below, and each status carries the entry it
belongs to.

.. list-table::
   :header-rows: 1

   * - Die state at the poll
     - Status byte
     - Action
   * - FFh outstanding
     - RDY and ARDY
     - The die is ready.
   * - RDY not seen, cache page held
     - RDY
     - The array page is reported with FAILC, and the cache page becomes the array page.
   * - RDY not seen, no cache page
     - RDY and ARDY
     - The array page is reported with FAIL.
   * - RDY not seen, no cache page
     - RDY without ARDY
     - The cache register is free. The array page waits for ARDY.
   * - RDY seen, array page held
     - ARDY
     - The array page is reported with FAIL.
   * - any of the above
     - not finished
     - The die is dead if its time-out has passed, else nothing changes.

FAILC is taken as the result of the page that was in the array when 15h was sent, also when the
array had already finished before 15h. This follows the ONFI cache program, and the die model of
the testbench must do the same.

Polls and time-out
~~~~~~~~~~~~~~~~~~

A die is polled while it has FFh outstanding, while RDY has not been seen since its last 15h, and
while it holds an array page and no full half is waiting for it. A die is due when
``poll_interval`` cycles have passed since its last poll, 15h, FFh or reported progress, so it is
never polled twice within ``poll_interval`` cycles. A due die that blocks a waiting half is polled
first, the others in turn.

Polls go only between operations, and while a half can be programmed only one poll is sent between
two programs. At full rate a page then takes one program and one poll of about 22 cycles, more when
several dies are due at once.

The wait of a due die is bounded by the lengths of the operations, counted from the decision in
``S_PICK`` to the next decision.

.. list-table:: Decision to decision
   :header-rows: 1

   * - Decision
     - CLK_FL cycles, at most
   * - Program
     - 2,074
   * - Poll
     - 34
   * - FFh
     - 6
   * - Drop, fail or flush without bus activity
     - 2

Once a die is due, the operation under way is finished, a program follows if the last operation was
a poll and a half can go, and the due dies are then polled in turn from the die after the last one
polled, with at most one program after each poll. The poll of the die is therefore decided at most
8,431 cycles after it became due, which covers the rest of a poll, a program, and three other dies
with a program each. Two polls of a die that needs polling all the time, or a poll and the die's
previous 15h, FFh or reported progress, are decided at most ``poll_interval`` + 8,432 cycles apart.
The 78h follows each decision by 2 or 3 cycles.

Other decisions lengthen the wait. Each FFh adds 6 cycles, and each half dropped or failed and each
page of a dead die failed adds 2. A due die that blocks a waiting half is polled ahead of a due die
that blocks none, and each such poll adds up to 6,324 cycles, because a program follows it and the
turn moves on to the blocking die, so that up to two more dies come first. A die that blocks no half
can therefore wait for as long as blocking dies are due at each decision. With ``poll_interval``
below the length of a program, a blocking die is due again at every decision after a program.

Each die counts CLK_FL cycles while it has FFh outstanding, RDY not seen or an array page. The
count and the time-out rule are those of the Interface chapter (Flash PHY ports), with ``timeout`` as
``CH_TIMEOUT``. A die is therefore declared dead only by a poll, and a die that answers no read is marked
dead by its first poll that ends after the time-out.

Dead die
~~~~~~~~

A dead die is no longer polled. Its array and cache pages are reported as fail, one at a time and
before any other work. A later half for the die is reported as fail at once, and freed, without bus
activity. A die that does not finish its FFh counts as ready for ``chan_ready``, so the channel
still works with its other dies. The dead state is cleared only by a reset, after which the die
gets FFh again.

Cancelled pages
~~~~~~~~~~~~~~~

A cancelled half that has not started is reported as dropped and freed without bus activity. A
cancelled half waits behind an older half of the same die like any other. A set ``cancel_vec`` bit
stays set until its entry is released, and an entry is reused only after its status has been read,
so a mark can never reach the next page of the entry. The marks are synchronized on the gated
CLK_FL, which runs from before the half is handed over.

Status return
-------------

Statuses are written by the sequencer's status register into ``status_fifo`` on CLK_FL. The write
pointer crosses to CLK_CORE Gray-coded through a three-stage synchronizer per bit, and the read side
pops one status a cycle into the ``status_`` output registers. A status reaches ``status_valid``
five cycles after the sequencer's status register, one CLK_FL cycle for the write and four
CLK_CORE cycles for the synchronizer and the compare.

The FIFO holds the next power of two at or above ``ENTRIES`` (8 for two pages per die) and the
write side never checks for space. Each page has exactly one status, and a tracker entry takes a
new page only after its last status has been read, so no more than ``ENTRIES`` statuses can be
waiting. The write side therefore keeps no copy of the read pointer.

Clock gate
----------

CLK_FL is gated by one ``sg13g2_slgcp_1`` through the ``clock_gate`` wrapper, with ``scan_en`` as
its test enable. Its enable register is on the ungated branch and is set while the flash side is in
reset. Otherwise it follows the synchronized core work flag or the sequencer's busy flag of the
cycle before. The core work flag is a CLK_CORE register set while ``core_work`` is high or a half
is handed and not returned. The busy flag is set while a half is full, a die has a page or an FFh
outstanding, an operation is running, or a status was written in the last three cycles. The flash
side thus stops when its work is done and restarts within five CLK_FL cycles of a new page. The
ready, dead and status registers keep their values while it is stopped.

``fl_busy`` is the synchronized busy flag, ORed with the core side's handed halves and its unread
statuses. The busy flag is held three cycles after a status is written so that the status is seen
on CLK_CORE before the flag falls.

Resets and crossings
--------------------

Both reset ports are combined and synchronized on CLK_FL, so that the CLK_FL side of every crossing
is reset by either port. The CLK_CORE side is reset asynchronously by ``rst_core_n`` alone, through the
partition's core reset, and is cleared by ``rst_fl_n`` only synchronously: a synchronizer of ``rst_fl_n``
on CLK_CORE feeds a ``sync_bit`` whose output is ``fl_side_reset``, and ``fl_side_reset`` clears the
status FIFO read side, the hand and free flags of the staging halves, the core work flag and sets
``fl_busy``. The assertion of ``rst_fl_n`` therefore reaches CLK_CORE logic only through a synchronizer,
and never clears a register in the cycle in which the tracker or ``CH_PROGRAMS`` samples it. The write
pointer and return flag synchronizers on CLK_CORE have three stages, one more than ``fl_side_reset``,
so that a pointer or flag cleared by ``rst_fl_n`` is seen only while the synchronous clear holds. Each
reset synchronizer has two stages, asserts at once and releases on its clock. With ``test_mode`` high
the synchronizers are bypassed and the ports drive the resets directly.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Registers
   * - ``rst_core_n``, synchronized on CLK_CORE, and ``fl_side_reset`` as a synchronous clear
     - CLK_CORE
     - hand flags, ``half_free``, return flag synchronizers, status FIFO read side and ``status_``
       outputs, core work flag, ``fl_busy``
   * - ``rst_core_n``, synchronized on CLK_CORE
     - CLK_CORE
     - ready, busy and dead synchronizers, ``fl_side_reset`` synchronizer
   * - ``rst_fl_n``, synchronized on CLK_CORE
     - CLK_CORE
     - the first synchronizer of ``fl_side_reset`` only
   * - either port, synchronized on CLK_FL
     - CLK_FL
     - the whole sequencer, hand flag synchronizers, return flags, status FIFO write pointer, cancel
       synchronizers, work synchronizer, gate enable (set)
   * - none
     - both
     - descriptor registers on both sides, status FIFO slots, SRAM output registers

Registers without a reset are always written before they are read. The sequencer leaves reset with
every die marked for FFh, ``phy_ce_n`` high and ``chan_ready`` low, and raises its ready flag after
the last die has finished. A reset of either port therefore aborts the page on the bus, forgets
every page held by the dies, frees both halves and empties the status FIFO. The tracker fails its
open entries itself, and stage_write aborts the page that it is writing.

.. list-table:: Crossings
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - hand flag, one per half
     - CLK_CORE
     - CLK_FL
     - two-stage synchronizer
   * - half descriptor
     - CLK_CORE
     - CLK_FL
     - held, loaded after the hand flag has crossed
   * - staging SRAM words
     - CLK_CORE
     - CLK_FL
     - in the macro, read only while the half is full
   * - return flag, one per half
     - CLK_FL
     - CLK_CORE
     - three-stage synchronizer
   * - ``cancel_vec``, one per entry
     - CLK_CORE
     - CLK_FL
     - two-stage synchronizer
   * - core work flag
     - CLK_CORE
     - ungated CLK_FL
     - two-stage synchronizer
   * - status FIFO write pointer
     - CLK_FL
     - CLK_CORE
     - Gray code, three-stage synchronizer a bit
   * - status FIFO slots
     - CLK_FL
     - CLK_CORE
     - held, read after the pointer has crossed
   * - ready, busy, dead of each die
     - CLK_FL
     - CLK_CORE
     - two-stage synchronizer
   * - ``poll_interval``, ``timeout``
     - CLK_CORE
     - CLK_FL
     - static, written only while the channel is idle
