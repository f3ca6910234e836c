Registers and clocks
====================

The configuration path of `bbm_top` consists of three units. ``apb_regs`` is the APB3 slave on PCLK
and carries each access into CLK_CORE through one request and acknowledge crossing. ``top_regs``
decodes the register map on the ungated CLK_CORE branch, holds the top registers and forwards map,
journal and channel accesses. ``clock_ctrl`` holds the five regional clock gates of CLK_CORE and their
enable registers. The registers themselves and the port rules are given in the Interface chapter.

APB slave
---------

The slave decodes the address regions of the Interface chapter's register map from ``apb_paddr`` in the
first cycle in which it sees ``apb_psel``, normally the setup phase. An address outside every region
completes at once. Any other access is launched into CLK_CORE at the end of that cycle, and the slave
inserts wait states until the answer has returned. ``apb_prdata``, ``apb_pready`` and ``apb_pslverr``
are driven from PCLK registers, and ``apb_pready`` is high for exactly one cycle per access.
``apb_prdata`` is valid only for a read that completes without ``apb_pslverr``.

The figures below count PCLK cycles from the setup phase to the cycle with ``apb_pready`` high, both
included, with PCLK at 40 ns and CLK_CORE at 10 ns. They hold at any phase between the two clocks.

.. list-table::
   :header-rows: 1

   * - Access
     - PCLK cycles
     - Wait states
   * - Address outside the register map
     - 2
     - 0
   * - While the CLK_CORE domain is in reset
     - 3
     - 1
   * - Top register, or a refused write
     - 6
     - 4
   * - Channel register, with ``cfg_ready`` in the fifth cycle of ``cfg_valid``
     - 7
     - 5
   * - Map or journal, with ``mem_ready`` in the fifth cycle of ``mem_valid``
     - 7
     - 5

A slower answer from an SRAM or a partition adds about one PCLK cycle for each further 4 CLK_CORE
cycles. Reads of the map and the journal wait while a lookup or the redirect
engine holds the SRAM.

The slave also starts an access that it first sees in its access phase. This happens to an access whose
setup phase falls in the two PCLK cycles in which the PCLK reset synchronizer still holds the slave
after ``presetn`` has risen, and such an access completes normally.

Crossing into CLK_CORE
----------------------

An access crosses as a toggle each way. The request toggle passes a three-stage ``sync_bit`` and the
acknowledge toggle a two-stage one. The PCLK side loads the address, write data and direction into hold
registers and inverts the request toggle. The CLK_CORE side sees the toggle differ from its acknowledge
toggle, copies the held request into ``reg_addr``, ``reg_wdata`` and ``reg_write`` and raises
``reg_valid``. When ``top_regs`` answers with a one-cycle ``reg_ready``, the CLK_CORE side lowers
``reg_valid``, stores ``reg_rdata`` and the inverse of ``reg_error`` in response registers and inverts
the acknowledge toggle. The PCLK side completes the access when the synchronized acknowledge equals its
request toggle, and reads the response registers. The held registers do not change while a toggle is
outstanding, so they need no synchronizer. ``apb_irq`` is ``irq_core`` through a two-stage ``sync_bit``
on PCLK.

.. list-table:: Crossings
   :header-rows: 1

   * - Signal
     - From, to
     - Scheme
   * - request toggle
     - PCLK to CLK_CORE
     - three-stage synchronizer
   * - address, data and direction held for the request
     - PCLK to CLK_CORE
     - qualified by the synchronized request toggle
   * - acknowledge toggle
     - CLK_CORE to PCLK
     - two-stage synchronizer
   * - read data and response held for the acknowledge
     - CLK_CORE to PCLK
     - qualified by the synchronized acknowledge toggle
   * - ``irq_core``
     - CLK_CORE to PCLK
     - two-stage synchronizer
   * - ``rst_core_n``, ``presetn``
     - port to PCLK and CLK_CORE
     - reset synchronizers, bypassed by ``test_mode``
   * - synchronized ``rst_core_n`` (``core_alive``)
     - CLK_CORE reset to PCLK
     - two-stage synchronizer without reset
   * - synchronized ``presetn`` (``pclk_side_reset``)
     - PCLK reset to CLK_CORE
     - two-stage synchronizer, used as a synchronous clear

Resets of the crossing
----------------------

``apb_regs`` synchronizes ``presetn`` and ``rst_core_n`` in each of its two clocks with its own reset
synchronizers. Each side of the crossing is reset asynchronously by the reset of its own domain only,
and sees the other reset through a two-stage ``sync_bit`` behind that reset's synchronizer in its own
clock. No register therefore samples a register that the other reset can clear asynchronously.

The PCLK side is reset by ``presetn``. It takes the synchronized ``rst_core_n`` through that
``sync_bit`` as ``core_alive``, a condition and not a reset, because the slave must keep answering while
CLK_CORE is in reset. That synchronizer has no reset, so that ``presetn`` never puts a guessed core
state in place of the real one. While ``core_alive`` is low, the request toggle is held at its reset
value, an access that is out completes with ``apb_pslverr``, and every new access is refused after one
wait state.

The CLK_CORE side is reset by ``rst_core_n``. The synchronized ``presetn`` passes a two-stage
``sync_bit`` and clears the side synchronously as ``pclk_side_reset``: ``reg_valid`` falls, no new
request is taken, and the acknowledge toggle and the response registers return to their reset values.
The request toggle is returned by the same ``presetn`` at the same time, and its synchronizer has one
stage more than the clear. The returned toggle therefore reaches the request logic no earlier than the
first cycle of the clear, which takes priority, so it is never seen as a new request.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect on the configuration path
   * - ``rst_core_n``
     - Clears ``top_regs`` and the CLK_CORE side of the crossing, whose response registers then read as
       refused. An access that is out completes with ``apb_pslverr``, and later accesses are refused
       until four PCLK edges after ``rst_core_n`` has risen. An access started in that window is refused
       even though the core may already be running.
   * - ``presetn``
     - Clears the slave and the PCLK side at once. The CLK_CORE side of the crossing is cleared on
       every CLK_CORE edge from the third after ``presetn`` falls to the fourth after it rises, one or
       two edges later when a synchronizer resolves late. An access that ``top_regs`` has already taken
       runs to completion with the address and data that it took, and its ``reg_ready`` is ignored. An
       access that had not yet been taken is dropped.
   * - both
     - Every register of the configuration path is cleared, except the synchronizer of ``core_alive``,
       which has no reset and follows ``rst_core_n``.

The CLK_CORE copies of the request, ``reg_addr``, ``reg_wdata`` and ``reg_write``, are loaded only when
a request is taken and are reset only by ``rst_core_n``, so that an access that ``top_regs`` has taken
keeps a stable request through a ``presetn`` reset. Because ``reg_valid`` falls only on a clock edge,
an access that ``top_regs`` has sampled is carried out and one that it has not sampled is not, without
a metastable sample between the two.

The minimum reset length of the Interface chapter covers this path. The PCLK side needs ``rst_core_n``
low for three PCLK cycles, two to see it through ``core_alive`` and one to return its request toggle,
before the CLK_CORE side leaves reset. The clear of the CLK_CORE side outlasts ``presetn`` by four
CLK_CORE cycles, which covers the three stages of the returned request toggle at any reset length. An
access started while ``presetn`` is low is never taken.

Top register decoding
---------------------

``top_regs`` takes a request when ``reg_valid`` is high and it is idle, and answers with ``reg_ready``
one cycle later for a top register or a refusal. A map or journal access raises ``mem_valid`` and a
channel access raises the channel's bit of ``cfg_valid``. Each is held until its one-cycle ready, which
returns its read data and, for a channel, its ``cfg_error``. ``reg_ready`` follows one cycle after
that. The address, data and direction toward the SRAMs and the partitions come straight from the held
request. ``mem_addr`` is the word address within the map (0 to 2,047) or the journal (0 to 255), and
``cfg_addr`` the word address within the channel window.

An access is refused with ``reg_error`` in these cases:

* Offsets 20h to FFh of the top region, which hold no register.
* A write to the map, the journal, a spare pool or ``CH_POOL_LEN`` (offset 0Ch of a channel window)
  while ``CTRL.SAVE_EN`` or ``STATUS.BUSY`` is set.
  Both are sampled in the cycle in which the request is taken.
* A channel access that the partition answers with ``cfg_error``.

A write to a read-only top register completes without an error and changes nothing.

.. list-table:: Top register behaviour
   :header-rows: 1

   * - Register
     - Reset
     - Behaviour
   * - ``CTRL``
     - 0
     - ``SAVE_EN`` drives ``save_en`` and ``GATE_FORCE`` drives ``gate_force``, from the cycle after
       the write.
   * - ``STATUS``
     - 0
     - Bits 3:0 are set by their events and cleared only by ``rst_core_n``. ``BUSY`` is
       ``status_busy`` at the time of the read.
   * - ``IRQ_STATUS``
     - 0
     - An event sets its bit in the following cycle. An event in the same cycle as a write of 1 to its
       bit leaves the bit set.
   * - ``IRQ_MASK``
     - 0
     - ``irq_core`` is registered from the bits of ``IRQ_STATUS`` that ``IRQ_MASK`` enables, one
       cycle after either register changes. ``apb_irq`` follows after two or three PCLK edges.
   * - ``LOST_COUNT``, ``UNMAPPED_COUNT``
     - 0
     - Count their events modulo 65,536.
   * - ``LOST_LPN``
     - 0
     - Takes ``lost_lpn`` with each lost event.
   * - ``JOURNAL_COUNT``
     - none
     - Reads ``journal_written`` and ``journal_committed``.

A read of ``IRQ_STATUS`` or a count in the cycle of an event returns the value before the event.

Regional clock gates
--------------------

``clock_ctrl`` drives ``gclk_chan`` (gates 0 to 3) and ``gclk_map`` (gate 4) from five
``sg13g2_slgcp_1`` cells through ``clock_gate``. Each gate has one enable register beside it on the
ungated CLK_CORE branch, loaded every cycle with ``wake`` or ``force_on`` of its region. ``wake`` is
computed a cycle ahead from registered signals, and the register reaches the gate latch through one
inverter, so the enable path keeps nearly the whole period for the insertion delay that it loses.

A ``wake`` bit that is high at the CLK_CORE edge k gives the region a clock edge at k + 1. A bit that
is low at edge k removes the edge at k + 1. The registers store the inverted enable, because the kit's
flip-flops reset only to 0. Every gate is therefore open while ``rst_n`` is low, and the first edge
after ``rst_n`` rises always reaches every region. In scan shift every gate is transparent through its test enable, which is ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``wake``
     - in
     - 5
     - The region needs its clock in the next cycle. Bit N is channel N, bit 4 the map region.
   * - ``force_on``
     - in
     - 5
     - Keeps the region's gate open, from ``CTRL.GATE_FORCE``.
   * - ``gclk_chan``
     - out
     - 4
     - Gated CLK_CORE of each partition's ``clk_core`` pin.
   * - ``gclk_map``
     - out
     - 1
     - Gated CLK_CORE of the map region.

Other crossings of the top
--------------------------

Besides the APB crossing, the top level has the crossings below. The partitions' own crossings
between CLK_CORE and CLK_FL are given in the chapter Flash side of the partition.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Scheme
   * - ``rst_fl_n`` as a level
     - port to CLK_CORE
     - two-stage ``sync_bit``, whose output holds the channel gates open
   * - ``rst_core_n``, ``rst_fl_n`` at each partition
     - port to both clocks of the partition
     - reset synchronizers inside the partition
   * - ``cfg_rdata`` bits 31:24 of each partition
     - partition to CLK_CORE
     - static

The partition ties ``cfg_rdata`` bits 31:24 low, because no channel register is wider than 24 bits.
Its Liberty therefore gives these pins no arc from either clock, and sign-off takes them as static.

Scan chains
-----------

Each level has sixteen chains of its own, stitched after global placement. A chain holds the flops of
one clock and shifts on that clock. The number of chains of each clock is a fixed plan of the level, not
a share worked out from flop counts at stitching. The functional constraints of both levels time every
scan port against the clock of its chain, so they must know which index belongs to which clock before
the chains exist. A port timed on another clock than its chain's would make each chain end a clock
crossing. The stitching stops when the level's flops are not on exactly the clocks of the plan, or when
the plan does not account for every free scan output.

.. list-table::
   :header-rows: 1

   * - Level
     - Chain indices
     - Clock
     - Flops a chain
   * - ``bbm_channel``
     - 0 to 10
     - CLK_CORE
     - 161 to 168
   * - ``bbm_channel``
     - 11 to 15
     - CLK_FL
     - 155
   * - ``bbm_top``
     - 0 to 14
     - CLK_CORE
     - 206 to 214
   * - ``bbm_top``
     - 15
     - PCLK
     - 91
   * - ``bbm_top``, through ``u_chanN``
     - 16N + 16 to 16N + 26
     - CLK_CORE
     - the partition's chains 0 to 10
   * - ``bbm_top``, through ``u_chanN``
     - 16N + 27 to 16N + 31
     - CLK_FL
     - the partition's chains 11 to 15

The flop counts are those of the placement at flow commit 6621509. In functional mode a scan port has
5.0 ns of budget at the partition and 4.0 ns at the top, each way, against its chain's clock. In shift
mode every clock comes from one tester source in phase, and each scan port is again timed against its
chain's clock, with 12.0 ns at the partition and 10.0 ns at the top. Timed on CLK_CORE instead, the
output of the top's PCLK chain missed hold by 1.701 ns in sign-off, since PCLK reaches its registers
about 3 ns before CLK_CORE does. In the partition's views written after the chains are
stitched, each ``scan_out`` pin has an arc from the clock of its chain.

No chain ends on the first stage of a synchronizer, because the scan output would then read a flop that
can be metastable in functional mode. Where the last flop of a chain is such a stage, the nearest earlier
flop that is not one is moved to the end. First stages are found by name (``stage[0]``, ``sync.d`` and
``_sync_n``), with or without the escaped brackets of the database.

Clock tree measurements
-----------------------

The clock targets span both levels, so they are measured on the flat design. The final netlists of
``bbm_top`` and ``bbm_channel`` are linked in OpenSTA with the partition in place as ``u_chan0`` to
``u_chan3``, and each level's extracted parasitics are read, the partition's once for each instance.
The top's parasitics must be read first. In the other order the timer keeps only the top's part of each
net that crosses a partition pin, so the partition's part of that net is lost and the loads inside get
no wire delay. Each session reads one mode and one corner and propagates the clocks through the built
tree. The slow corner uses the cells and SRAMs at 1.08 V and 125 C, and the fast corner the cells at
1.32 V and -40 C with the SRAMs at 1.32 V and -55 C, the nearest view that the SRAMs have.

.. list-table:: Clock targets
   :header-rows: 1

   * - Figure
     - Limit
     - Sinks
   * - CLK_CORE insertion
     - 5.1 ns at any sink
     - every CLK_CORE register and macro clock pin of the top and the four partitions
   * - CLK_CORE skew
     - 0.8 ns
     - the same sinks, all together
   * - CLK_FL insertion
     - 4.5 ns at any sink
     - every CLK_FL register and macro clock pin
   * - CLK_FL skew
     - 0.6 ns
     - the CLK_FL sinks of one partition
   * - Trunk arrivals
     - 150 ps between the earliest and the latest
     - the CLK inputs of the five regional gates
   * - Gate enables
     - setup and hold slack not negative
     - the ``GATE`` pin of the five regional gates and of the four partitions' CLK_FL gates
   * - Gated share
     - at least 75%
     - CLK_CORE registers of both levels behind a regional gate, SRAM clock pins not counted

Insertion is the late arrival of the edge on which a sink launches or captures, counted from that edge
at the clock port, so it includes the 5% late derate. Skew is the spread of the late arrivals over the
group, or that of the early arrivals where it is wider. Both come from the arrival times at the sink
pins and not from ``report_clock_skew``. The trunk spread is taken the same way at the gates' CLK
inputs.

The regional gates are found by tracing CLK_CORE from ``clk_core`` through buffers and inverters to the
``sg13g2_slgcp_1`` cells of the top. Each gate is named by the sinks behind it: a partition gate drives
every CLK_CORE sink of one partition, and the map gate drives both 1024x32 map SRAMs. Any other
arrangement fails, as does a sink that the trace does not reach. The trunk plan lists each gate with
its arrivals and the buffers between the port and the gate. The CLK_FL gates are the clock gates that
CLK_FL passes inside each partition. Every clock gate is listed with the arrival at its CLK input, the
sinks behind it, the register that launches its enable and the setup and hold slack at its ``GATE``
pin. The check fails when an enable has no timed path or a negative slack, or when CLK_CORE does not
pass exactly five gates and CLK_FL four. The same sessions give the CLK_FL insertion of each partition
and, for the clock unit that drives each port, the earliest, mean and latest latency of the registers of
CLK_CORE, CLK_FL and PCLK. The mean takes each register midway between its early and late arrival, as
``at_mean_arrival`` does, and SRAM clock pins are left out of it.

The clock figures mean something only for a built tree. The check therefore fails when parasitics are
missing, and when any sink is driven straight from its clock port or from a clock gate instead of from
a buffer or an inverter. A gate that drives a sink directly, without even one buffer, is counted as a
missing tree.

Clock-path slew is judged only where the constraints limit it with ``set_max_transition -clock_path``,
searched in both levels' constraints of the mode and in every file that they source. Neither level sets
such a limit, so the check reports that it does not apply. The transition limits of the Liberty and of
sign-off still hold on the clock nets.

.. list-table:: Commands
   :header-rows: 1

   * - Command
     - What it does
     - Reports in ``build/flat/``
   * - ``make flat-timing``
     - setup and hold of the flat design in both modes at the slow and the fast corner, failing on any
       negative slack
     - ``timing.MODE.CORNER.rpt``, with the worst failing endpoints
   * - ``make clock-tree``
     - the clock targets above and the clock-path slew check in both modes at both corners
     - ``clock.MODE.CORNER.rpt``, the gates in ``gates.MODE.CORNER.rpt``, and the trunk plan in
       ``trunk.MODE.CORNER.rpt`` and ``trunk.rpt``
   * - ``make clock-plan``
     - ``make clock-tree``, then the tables of the Clock trunk chapter from its reports, written even
       when a session fails
     - doc/clock_plan.inc
   * - ``make timing-selftest``
     - feeds each check a bad input and passes only when the check fails on it for that reason
     - ``selftest/``

Each command fails when an input is missing, when a netlist, parasitic file or constraint holds a name
that the timer can't match, when a report comes back empty and when a line of the parasitic annotation
can't be read. In the flat session the port budgets count from the mean clock arrival over the sinks of
both levels, not over the top's sinks alone as in the top's sign-off run, so the flat run does not
replace the port checks of sign-off.

Before the final netlists exist, ``FLAT_STAGE=place`` runs the same commands on the placed netlists,
which are written from each level's ``place.odb`` into ``build/flat/place/``. They have no parasitics
and no tree. Flat timing then uses ideal clocks and ends as not judged even without negative slack,
and the clock checks fail. The self-test feeds the placed netlists to the tree check. Its shortened
bars fail for that reason alone only on netlists with a built tree, so it is run on the final netlists.

Size
----

A Yosys synthesis against the slow Liberty of the kit gives the following cell counts before scan,
buffering and the clock tree.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
   * - ``apb_regs``
     - 380
     - 179
   * - ``top_regs``
     - 579
     - 113
   * - ``clock_ctrl``
     - 20
     - 5
