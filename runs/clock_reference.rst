Clock reference of the top's CLK_CORE ports
============================================

On the release build of 513849e ``make flat-timing`` missed hold at the fast corner in both modes,
while sign-off of the top read the same paths as met::

    flat timing of bbm_top with u_chan0 to u_chan3 linked in, mode func, corner fast
    hold       -0.038     -0.344         14
    i1_data[10]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    2.00    1.97   -0.04 (VIOLATED)

    flat timing of bbm_top with u_chan0 to u_chan3 linked in, mode shift, corner fast
    hold       -0.041     -0.424         16
    u_apb_regs.u_reset_pclk_in_core.stage[0]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    2.00    1.95   -0.04 (VIOLATED)

The DMA inputs count from the mean CLK_CORE arrival at the registers. The flat session sees every
register of both levels and sign-off only the top's own, since the partitions are timing views there.

Cause
-----

Read on the release build's final netlists and extraction, the two means were 79 ps apart at the fast
corner and 88 ps at the slow one, because the partitions' registers arrived before the top's:

.. list-table::
   :header-rows: 1

   * - CLK_CORE registers
     - Count
     - Mean arrival, slow (ns)
     - Mean arrival, fast (ns)
   * - top
     - 3,205
     - 4.375
     - 1.936
   * - partitions
     - 7,376
     - 4.250
     - 1.823
   * - both levels
     - 10,581
     - 4.288
     - 1.857

The top balances its ungated and map branches to the partitions' mean, computed as the arrival at each
``clk_core`` pin plus the mean register latency that the view stage writes. That latency was wrong in
two ways. The view stage read the partition's constraints, whose ``set_driving_cell`` puts an
``sg13g2_buf_2`` on every input, and its ``set_drive 0`` does not take the cell off: in a session of the
partition's final database the mean stayed at 0.787 ns (fast) with and without it, and the clock path
showed 0.14 ns at ``clk_core (in)``. The buf_2 drives the partition's clock root net, so the view's
latency was 1.827 ns (slow) and 0.787 ns (fast). Without the driver it is 1.374 and 0.656 ns. At the top,
on the other hand, the regional gate (``sg13g2_slgcp_1``, the only size) drove the 0.15 pF pin with
0.96 ns of slew at the slow corner and 0.34 ns at the fast one, so the real latency in the flat run was
1.59 ns (slow) and 0.69 ns (fast), between the two figures. Neither view figure was the partitions'
real arrival, and the top's registers were balanced 0.11 to 0.13 ns late against them.

Fixes
-----

The first attempt, in the closure pass and the release build, repaired hold in the layout to the top's
own reference with a margin of 0.03 ns, which the flat run's difference of about 0.08 ns exceeded.

The second attempt takes the error out of the clock plan (flow/abstract.tcl, flow/bbm_top/trunk.tcl):

- The view stage reads the partition's constraints without their ``set_driving_cell`` lines, so every
  arc and the latency file count from a sharp edge at the port, and it writes the register count beside
  the mean latency.
- An ``sg13g2_buf_16`` 6 um from each partition's ``clk_core`` pin drives it instead of the gate. On the
  release build's tree stage this took the pin's slew from 0.96 to 0.08 ns and its arrival at the slow
  corner from 2.68 to 2.26 ns, so the view's sharp-edge latency holds at the pin.
- The partitions then came in at 3.62 ns at the slow corner and the map branch, whose gate drove two
  tree roots 490 and 440 um away and whose tree has twelve levels, at 4.42 ns. A buf_16 beside the map
  gate brought it to 4.29 ns, and equal chains of seven ``sg13g2_buf_8`` in front of each partition's
  pin driver brought the partitions to 4.288 ns; the ungated branch followed at 4.321 ns.

The third attempt makes the flow time each budget against both references. Where the flow reads the
partitions' views, the top's constraints compute the mean over both levels (the top's own registers, and
for each partition its ``clk_core`` arrival plus the view's latency, weighted by its register count) and
time every CLK_CORE port against the later of the two means for setup and the earlier for hold. The
flow repairs only the functional mode, in which the resets have no hold check, so in the flow they get
the shift mode's early bound as well. Sign-off's and the flat run's sessions read neither branch. On
this build's tree stage the offsets were 0.000 ns early and +0.037 ns late, and on its final stage's
extraction 0.000 and +0.101 ns.

Result
------

The build that took all three is the one-command run of commit bbbaff1 (runs/closure.rst, Build of
bbbaff1): the partition from its ECO stage, the top from synthesis. Its tree stage printed::

    clock: partitions 7 delay buffers each, mean arrival 4.288 ns against the map branch's 4.286 ns
    clock: ungated branch 12 delay buffers, mean arrival 4.321 ns against 4.288 ns
    clock: map branch 0 delay buffers, mean arrival 4.286 ns against 4.288 ns

and its ECO stage went from 330 misses after routing to 21, 2, 1 and 0 in four rounds. The flat
figures below are from ``make flat-timing`` in that run's own measurements, the means from a scratch sta
session on the same netlists and extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release build, 513849e
     - Build of bbbaff1
   * - flat hold, functional, slow / fast (ns)
     - +0.094 / -0.038 (14 endpoints)
     - +0.020 / +0.002
   * - flat hold, shift, slow / fast (ns)
     - +0.094 / -0.041 (16 endpoints)
     - +0.020 / +0.002
   * - flat setup, functional, slow (ns)
     - +0.278
     - +0.218
   * - worst DMA input hold in the flat run, fast (ns)
     - -0.038 (``i1_data[10]``)
     - +0.18 (``i1_data[2]``)
   * - mean CLK_CORE arrival, top / partitions / both, slow (ns)
     - 4.375 / 4.250 / 4.288
     - 4.338 / 4.409 / 4.388
   * - mean CLK_CORE arrival, top / partitions / both, fast (ns)
     - 1.936 / 1.823 / 1.857
     - 1.878 / 1.986 / 1.954
   * - partition view latency of CLK_CORE, slow / fast (ns)
     - 1.827 / 0.787
     - 1.374 / 0.656
   * - slew at the partitions' ``clk_core`` pins, slow (ns)
     - 0.96
     - 0.08 (tree stage estimate)

After routing the partitions' registers arrive 70 to 110 ps after the top's, the other way from before,
so the DMA inputs gain hold at the fast corner and the flow's late offset covers their setup. The
worst flat hold is now at the partitions' input registers (``u_chan0/page_sop_q``, +0.002 ns at the fast
corner) and at the map SRAMs' ``A_DIN[23]``, both timed by the top's own repair through the views and
the SRAM models. The margin there is thin, and it is read on the flat run alone.

Sign-off of the top on this build reads setup +0.218 ns (+0.278 ns in the release build) and misses hold
only at the PHY inputs, which it counts from the ideal CLK_FL edge (-1.135 ns slow, -0.553 ns fast,
against -1.492 and -0.672 ns; the tool row of signoff/pending). The clock plan paid for the balance:
``make clock-plan`` reads CLK_CORE insertion 4.908 ns and skew 0.737 ns at the slow corner, against
4.774 and 0.530 ns, both within the specification's 5.1 and 0.8 ns, and the top's clock-pin slew at the
typical corner rose from 56.0 to 99.9 ps (limit 150 ps).

The views without the port driver also carry less CLK_FL latency (2.022 to 1.641 ns slow, 0.863 to
0.737 ns fast), which moves the flow's ``phyN_`` offsets by as much; sign-off's reading of those ports
(ideal edge) does not depend on it.

Not done: the map branch's tree was not made shallower, which would let every branch arrive earlier,
and the partitions' view latency is taken at a sharp edge, while the buffer gives the pin about 0.08 ns
of slew.
