Crossings in scan shift
=======================

``make flat-timing`` on the final netlists of the second layout pass passed the functional mode and
failed the shift mode at both corners. Both corners read the flow's nominal extraction, which the final
stage writes to both SPEF files, so the wire delays are estimates::

    flat timing of bbm_top with u_chan0 to u_chan3 linked in, mode shift, corner slow
    check      wns_ns     tns_ns    failing
    setup      17.694      0.000          0
    hold       -1.341    -79.184         76
    FAIL: negative hold slack, wns -1.341 ns over 76 endpoints
    u_chan0/u_channel_flash.u_status_fifo.u_write_sync.g_bit[3].u_sync.stage[0]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    4.05    2.71   -1.34 (VIOLATED)

Cause
-----

Every failing endpoint is a D pin of a CLK_CORE register that captures from CLK_FL inside a partition,
19 in each. Thirteen are first stages of ``sync_bit`` synchronizers (five bits of the status FIFO's
write pointer, two return flags, ready, busy and four dead-die flags). The other six are
``status_entry[3:0]`` and ``status_code[1:0]``, which read the status FIFO's slots once the synchronized
pointer shows them filled. In shift mode every clock comes from the one tester source, so these paths
were timed as synchronous. CLK_CORE reaches the partitions about 1.5 ns after CLK_FL, and a CLK_FL launch
arrives at these D pins before the late CLK_CORE edge's hold window closes. Delaying CLK_FL by 1.5 ns
would take its insertion of 3.140 ns past the specification's 4.5 ns.

With ``scan_en`` high every scan flop loads SCD, so no capture register loads its D input in shift, and
the hold check at those D pins guards nothing. The paths into the SCD pins are the chains and are timed.

Fix
---

The shift constraints of both levels, and the flat session in shift mode, give the D pins of every
crossing capture the functional form: ``set_max_delay 10.0 -ignore_clock_latency`` with
``set_false_path -hold``, each from the registers of the other clock. The captures are the
``sync_bit`` first stages among each clock's registers (``*sync*.stage?0?*``), and the registers of the
qualified and static crossings by name, both ways: in the partition ``status_entry`` and ``status_code``
on CLK_CORE and the half descriptor, ``poll_wait`` and ``expired`` on CLK_FL, at the top the APB
request and response registers. Each exception has its reason above it.

Two tries failed first. With ``-from [get_clocks CLK_CORE]`` the bound also took in ``rst_core_n``,
which shift mode times as an input on CLK_CORE with 10 ns, and its path into ``apb_prdata`` failed::

    setup      -8.352   -264.938         33
    Startpoint: rst_core_n (input port clocked by CLK_CORE)

The exceptions therefore start at registers. Patterns with escaped brackets (``status_entry\[*/D``)
matched the Verilog netlist in sta but not the database that sign-off reads, whose names keep their
escapes::

    fail read/shift: constraints/bbm_channel.shift.sdc:71: pin 'status_entry\[*/D' not found

The patterns now end in ``*``. A pin pattern that matches nothing stops the flow's constraint check, sign-off's
sdc check and the flat session, so a renamed register can't leave a crossing timed as before unnoticed.

The query also takes in the first stage of ``u_fl_reset_sync``, which samples the CLK_FL reset level on
CLK_CORE. Its D comes from ``rst_fl_n`` in shift and from a CLK_CORE register otherwise, so no path to
it starts at a CLK_FL register and the exception leaves it as it was.

Proof in simulation
-------------------

``sim/scan_shift.py`` now finds every flop whose D input depends on a flop or SRAM of another clock and
puts a random value behind its D pin three times a cycle while all chains shift. On both final netlists
the flops that it finds are exactly those whose D pins the constraints except, apart from
``u_fl_reset_sync``::

    random D at   19 flops on clk_core from clk_fl
    random D at  229 flops on clk_fl from clk_core
    SCAN-SHIFT PASS 16 chains, 264 shift cycles, random D at 248 flops that capture from another clock

    random D at   76 flops on clk_core from clk_fl
    random D at   48 flops on clk_core from pclk
    random D at  916 flops on clk_fl from clk_core
    random D at   35 flops on pclk from clk_core
    SCAN-SHIFT PASS 80 chains, 310 shift cycles, random D at 1075 flops that capture from another clock

The check was seen to fail twice. On a copy of the partition's netlist with the ``SCE`` of
``u_ready_sync.stage[0]`` tied low it printed ``FAIL  chain 1 listed with length 168 follows no chain
length``, which the check before this change also found. ``tests/cases/scan_shift_tiny_takes_d.v``
holds a first stage whose ``SCE`` is tied low and whose D and SCD are the same flop of the other clock,
so that its chain shifts correctly unless D moves. The check before this change passed it, and the new
one prints ``FAIL  chain 0 listed with length 4 follows no chain length`` (``make -C sim selftest``).

Results
-------

.. list-table:: ``make flat-timing`` on the second pass's final netlists, worst slack in ns
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Hold before
     - Setup after
     - Hold after
   * - shift, slow
     - +17.694 (``u_apb_regs.request_wdata[27]``)
     - -1.341, 76 endpoints, TNS -79.184 (``u_chan0``, write pointer bit 3, first stage)
     - +4.182 (``cfg_write``, the APB bound)
     - +0.095
   * - shift, fast
     - +20.045 (``u_apb_regs.request_wdata[27]``)
     - -0.690, 76 endpoints, TNS -42.407 (the same)
     - +7.576 (``cfg_write``)
     - +0.039 (``u_dma_intake.entry_free_q[5]``)
   * - func, slow
     - +0.112
     - 
     - +0.112
     - +0.095
   * - func, fast
     - 
     - +0.039
     - +3.447
     - +0.039

The functional figures before are those of the second pass's record, and the functional constraints
did not change. The shift mode's setup slack falls because the crossings are now held to 10 ns of data
path instead of the 40 ns shift period. After the change the SCD pins of the CLK_CORE first stages hold
with +0.49 ns (slow) and +0.17 ns (fast), and ``status_entry`` keeps its hold check from CLK_CORE
(+1.12 ns slow).

``signoff run signoff/bbm_channel.toml --only sdc,exceptions,constrained,crossings`` and the same for
``bbm_top``, on the second pass's databases, pass all four checks at both levels::

    PASS  exceptions   3 of 3 items passed, 164 s
    PASS  sdc          21 of 21 items passed, 164 s
    figures: timed_endpoints=13605 exceptions=14 excepted_endpoints=1014 max_delays_ns=10

``--only slack`` passes at the partition, where the shift mode's worst setup is now +5.847 ns at the
slow corner (``timeout[22]`` to ``u_sequencer.expired[0]``, under the static crossing's 10 ns bound) and
its worst hold +0.057 ns at the fast corner, on an SRAM input. ``--only exceptions,record`` fails
``record``, as it should when what the exceptions cover widens::

    fail excepted_endpoints: 1014, recorded as 518 (within 0.02)
    fail exceptions: 14, recorded as 10 (within 0.02)

The top's figures move the same way (14 exceptions, 372 excepted endpoints, recorded as 10 and 206).
Both stand in signoff/pending until a whole run with ``--record`` takes them into runs/signoff.csv.

Not checked
-----------

The whole sign-off runs and ``make signoff`` were not repeated, nor the top's slack check on the new
constraints. The flat figures rest on the flow's nominal extraction at both corners, not on sign-off's.
The simulation has no delays, so it shows that D is not loaded in shift and leaves the timing of the SCD
paths to the constraints. The flow still sets
``::flow_hold_crossings`` and repairs the crossings' hold in the functional mode, which no sign-off mode
now requires. What that repair costs in buffers was not measured.
