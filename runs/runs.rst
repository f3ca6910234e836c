Runs
====

Each run that decided something, in order. Placement figures are at the slow corner with ideal
clocks. From the clock tree on, clocks are propagated and hold is the worse of the slow and fast
corners. The ECO stage is timed on the flow's own nominal extraction, and a sign-off run on sign-off's
extraction at its corners. Overflow is the global router's total. DRC is the detailed router's count
after its last iteration, or for a sign-off run the verdict of the kit's DRC deck. Cell area is that of
the standard cells without fill. A trial ran one stage by hand on a database of the flow and read no
constraints. The whole sign-off runs of the first full pass and the own measurements after them are in
signoff_pass.rst, and those of the second layout pass in second_pass.rst.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - size sweep, ``PAGES_PER_DIE`` 1 to 4
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - trial_synthesis.rst
   * - bench on the first integrated RTL
     - simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - bench_records.rst
   * - bbm_channel, 860 um, 2 pages a die
     - global placement
     - +1.774
     - 0
     - -0.512
     - not routed
     - not routed
     - 184,035
     - placement.rst
   * - bbm_channel, 1,065 um, 4 pages a die, 69ad535
     - global placement
     - +0.005
     - 0
     - -0.517
     - not routed
     - not routed
     - 254,535
     - placement.rst
   * - bbm_top, 69ad535
     - global placement
     - -1.30
     - 
     - -0.18
     - not routed
     - not routed
     - 
     - placement.rst
   * - bbm_top, 24229d0
     - global placement
     - -0.412
     - -18.77
     - 
     - not routed
     - not routed
     - 
     - placement.rst
   * - bbm_channel, 6e2df84
     - global placement
     - +0.896
     - 0
     - -0.515
     - not routed
     - not routed
     - 242,558
     - placement.rst
   * - bbm_top, 6e2df84
     - global placement
     - +0.488
     - 0
     - -0.220
     - not routed
     - not routed
     - 343,700
     - placement.rst
   * - bbm_channel, 1,065 um, scan, 8150830
     - global placement
     - +0.840
     - 0
     - -0.398
     - not routed
     - not routed
     - 285,400
     - layout_pass.rst
   * - bbm_channel, 1,065 um, 8150830
     - clock tree
     - -0.10
     - -1.04
     - +0.09
     - not routed
     - not routed
     - 319,247
     - layout_pass.rst
   * - bbm_channel, 990 um, tie cells beside their pins
     - clock tree
     - +0.72
     - 0
     - +0.08
     - not routed
     - not routed
     - 332,153
     - layout_pass.rst
   * - bbm_channel, 1,020 um, 5847741
     - global routing
     - +0.64 at the tree
     - 
     - +0.04 at the tree
     - 12,510
     - not routed
     - 
     - layout_pass.rst
   * - bbm_channel, 1,020 um, 7a74be2
     - global placement
     - +0.980
     - 0
     - -0.478
     - not routed
     - not routed
     - 297,941
     - layout_pass.rst
   * - bbm_channel, 1,020 um, 7a74be2
     - clock tree
     - +0.85
     - 0
     - +0.05
     - not routed
     - not routed
     - 330,928
     - layout_pass.rst
   * - bbm_channel, 1,020 um, 7a74be2
     - global routing, stopped in antenna repair (GRT-0232)
     - 
     - 
     - 
     - 1,080
     - not routed
     - 
     - layout_pass.rst
   * - bbm_top, 1,020 um, views from the partition's floorplan, 5847741
     - clock tree, stopped in setup repair
     - -23.54 before repair
     - 
     - 
     - not routed
     - not routed
     - 
     - layout_pass.rst
   * - bbm_top, 1,020 um, views from the partition's tree, 7a74be2
     - global placement
     - -0.98
     - -4.01
     - -0.05
     - not routed
     - not routed
     - 401,971
     - layout_pass.rst
   * - bbm_top, 1,020 um, views from the partition's tree, 7a74be2
     - clock tree
     - -0.53
     - -3.12
     - +0.03
     - not routed
     - not routed
     - 460,507
     - layout_pass.rst
   * - bbm_channel, 1,020 um, west channel 19.2 um, fcdbe47, trial
     - global routing
     - 
     - 
     - 
     - 0
     - not routed
     - 
     - layout_pass.rst
   * - bbm_channel, 1,020 um, 19.2 um, 177f48a
     - ECO
     - +0.29
     - 
     - 0.00
     - 
     - 0
     - 
     - layout_pass.rst
   * - bbm_channel, 1,020 um, 19.2 um, 177f48a
     - sign-off, FAIL
     - -0.470
     - -1.016
     - -0.290 in shift mode
     - 
     - pass
     - 332,040
     - layout_pass.rst
   * - bbm_channel, 1,020 um, 19.2 um, 6621509
     - global placement
     - +1.474
     - 0
     - -0.395
     - not routed
     - not routed
     - 297,422
     - layout_pass.rst
   * - bbm_channel, 1,020 um, 19.2 um, 6621509
     - clock tree
     - +1.38
     - 0
     - +0.05
     - not routed
     - not routed
     - 330,152
     - layout_pass.rst
   * - bbm_channel, 1,020 um, 19.2 um, 6621509
     - global routing
     - +0.30
     - 
     - -0.01
     - 0
     - 
     - 
     - layout_pass.rst
   * - bbm_channel, 1,020 um, 19.2 um, 6621509
     - detailed routing
     - 
     - 
     - 
     - 
     - 0, 6 antenna nets
     - 
     - layout_pass.rst
   * - bbm_channel, 1,020 um, 19.2 um, 6621509
     - ECO
     - +0.52
     - 0
     - +0.05
     - 
     - 0, 2 antenna nets
     - 333,225
     - layout_pass.rst
   * - bbm_channel, 1,020 um, 19.2 um, a68bc5b on the routed database of 6621509
     - ECO
     - +0.45
     - 0
     - +0.04
     - 
     - 0, no antenna net
     - 333,175
     - layout_pass.rst
   * - bbm_top, 480 um north region, tree of 7a74be2, trial
     - global routing, no congestion iterations
     - 
     - 
     - 
     - 107,852
     - not routed
     - 
     - layout_pass.rst
   * - bbm_top, 680 um north region, trial, Metal2 to Metal5
     - global routing
     - 
     - 
     - 
     - 0
     - not routed
     - 
     - layout_pass.rst
   * - bbm_top, 480 um, placement of 7a74be2, scan enable at 0 ns, trial
     - clock tree
     - -0.53
     - -3.44
     - +0.05
     - not routed
     - not routed
     - 
     - layout_pass.rst
   * - bbm_top, 680 um, views from the partition's tree, 6621509
     - global placement
     - +0.647
     - 0
     - -0.026
     - not routed
     - not routed
     - 392,422
     - layout_pass.rst
   * - bbm_top, 680 um, views from the partition's tree, 6621509
     - clock tree
     - -0.54
     - -2.23
     - +0.05
     - not routed
     - not routed
     - 447,981
     - layout_pass.rst
   * - bbm_top, 680 um, views from the partition's tree, 6621509
     - global routing
     - -0.79
     - 
     - -0.35
     - 0
     - not finished
     - 
     - layout_pass.rst
   * - bbm_channel, 1,020 um, ECO of 3e9b0c5 on the route of ff0c1e1
     - ECO and final stage
     - +1.14
     - 0
     - +0.04
     - 
     - 0
     - 333,893
     - second_pass.rst
   * - bbm_channel, sign-off run at e4f6387
     - sign-off
     - +0.861
     - 
     - +0.057
     - 
     - clean
     - 333,893
     - signoff.csv
   * - bbm_top, first pass's placement, trunk at 400 um, trial
     - clock tree
     - -0.03
     - -0.05
     - +0.05
     - not routed
     - not routed
     - 
     - second_pass.rst
   * - bbm_top, 680 um, final views, 3e9b0c5
     - global placement
     - +0.629
     - 0
     - +0.002
     - not routed
     - not routed
     - 392,429
     - second_pass.rst
   * - bbm_top, 680 um, final views, 3e9b0c5, tree builder's CLK_FL tree
     - clock tree
     - -0.03
     - -0.05
     - +0.05
     - not routed
     - not routed
     - 
     - second_pass.rst
   * - bbm_top, 680 um, final views, 9d8b6a5, CLK_FL on a placed H
     - clock tree
     - +0.35
     - 0
     - +0.05
     - not routed
     - not routed
     - 
     - second_pass.rst
   * - bbm_top, 680 um, final views, 9d8b6a5
     - global routing
     - -0.45
     - 
     - +0.04
     - 0
     - 
     - 
     - second_pass.rst
   * - bbm_top, 680 um, final views, ECO round 1 of c13a0bf
     - ECO and final stage
     - -0.45
     - -1.23
     - -0.02
     - 
     - 0
     - 
     - second_pass.rst
   * - bbm_top, ECO round 1, sign-off run stopped after timing
     - sign-off
     - -0.906
     - 
     - 
     - 
     - not run
     - 
     - second_pass.rst
   * - bbm_top, 680 um, final views, ECO round 2 of 406056b
     - ECO and final stage
     - +0.11
     - 0
     - +0.04
     - 
     - 0
     - 
     - second_pass.rst
   * - flat shift timing, second pass's final netlists, crossings timed as synchronous
     - flat timing
     - +17.694
     - 0
     - -1.341
     - 
     - 
     - 
     - shift_crossings.rst
   * - flat shift timing, the same netlists, crossing captures' D pins excepted, d34a3c0
     - flat timing
     - +4.182
     - 0
     - +0.039
     - 
     - 
     - 
     - shift_crossings.rst
   * - bbm_channel, 1f2a4cd, corner extraction and platform views, rebuilt from synthesis
     - ECO rounds and final stage
     - +0.27
     - 0
     - +0.04
     - 
     - 0
     - 332,748
     - closure.rst
   * - bbm_channel, the same database, sign-off at 97f4112
     - sign-off
     - +0.268
     - 0
     - +0.043
     - 
     - 0
     - 332,748
     - closure.rst
   * - bbm_top, fb122a2, PHY ports on the partitions' registers, ECO round rule of 543fcc1
     - ECO rounds and final stage
     - +0.02
     - 0
     - +0.03
     - 
     - 0
     - 
     - closure.rst
   * - flat timing, this pass's final netlists
     - flat timing
     - +0.018
     - 0
     - -0.029
     - 
     - 
     - 
     - closure.rst
   * - sign-off of the partition, release build of 1ab195e
     - sign-off
     - +0.301
     - 0
     - +0.040
     - 
     - clean
     - 332,690
     - release.rst
   * - bbm_top, first release build of 1ab195e, ECO rounds
     - ECO stage failed (8 misses, round 3 kept)
     - -0.642
     - 
     - 
     - 
     - 
     - 
     - release.rst
   * - bbm_top, release build of 513849e, ECO rounds with weak drivers buffered
     - ECO rounds and final stage
     - +0.28
     - 0
     - +0.03
     - 
     - 0
     - 
     - release.rst
   * - sign-off of both levels, release build of 513849e
     - sign-off
     - +0.278
     - 0
     - +0.040 (partition); top as the PHY tool row
     - 
     - clean
     - 332,690 and 450,338
     - release.rst
   * - flat timing, release build of 513849e
     - flat timing
     - +0.278
     - 0
     - -0.041
     - 
     - 
     - 
     - release.rst
   * - bbm_top, first start of the build at cedf604
     - routing (stopped there)
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_reference.rst
   * - bbm_top, tree stage trial of ab89413, map gate buffered and partitions delayed
     - tree stage
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_reference.rst
   * - bbm_top, build of bbbaff1, ECO rounds (330, 21, 2, 1, 0 misses)
     - ECO rounds and final stage
     - 
     - 
     - 
     - 
     - 
     - 
     - closure.rst
   * - sign-off of both levels, build of bbbaff1
     - sign-off
     - +0.218
     - 0
     - +0.040 (partition); top as the PHY tool row
     - 
     - clean
     - 332,690 and 451,214
     - closure.rst
   * - flat timing, build of bbbaff1
     - flat timing
     - +0.218
     - 0
     - +0.002
     - 
     - 
     - 
     - clock_reference.rst
   * - bbm_channel, 1,020 um, shared ties and 100 um tree clusters (area trials)
     - tree stage
     - +1.55
     - 0
     - +0.05
     - 
     - 
     - 312,380
     - area_recovery.rst
   * - bbm_channel, 980 um, area-oriented mapping
     - ECO round 2 of 4 (45, 28, 15 misses), set aside
     - -0.858
     - 
     - 
     - 
     - 
     - 306,866 (tree stage)
     - area_recovery.rst
   * - bbm_channel, 990 um, flow of the area recovery (66, 12, 0 misses)
     - final stage
     - +0.62 (routing stage)
     - 0
     - +0.03 (routing stage)
     - 0
     - 0
     - 311,705 (tree stage)
     - area_recovery.rst
   * - bbm_top, north region 533 um, three trials (plain, density 0.75, map SRAMs east)
     - global routing trial
     - -0.133, -, -1.444
     - 
     - 
     - 58,207, 59,849, 11,288
     - 
     - 
     - area_recovery.rst
   * - bbm_top, north region 600, 620, 640, 680 um
     - global routing trial
     - -13.31, -, -19.03, +0.048 (680 after repair)
     - 
     - 
     - 25, not ended, 0, 0
     - 
     - 
     - area_recovery.rst
   * - bbm_top, north region 660 um, routing stage and ECO rounds (966, 61, 12, 2, 1, 0 misses)
     - ECO round 5
     - -0.20 (routing stage)
     - 
     - +0.02 (routing stage)
     - 0
     - 
     - 
     - area_recovery.rst
   * - bbm_channel, release build of 1.1 (d03a0d4), ECO rounds 66, 12, 0 misses
     - sign-off, recorded (OPEN, mutants)
     - +0.338
     - 0
     - +0.001
     - 0
     - 0
     - 315,450
     - area_recovery.rst
   * - bbm_top, release build of 1.1, starts at d03a0d4, 599baad and fd250e4 (1,138 misses after routing)
     - first ECO round (GRT-0703 twice, DRT-0352)
     - -5.229 (routing stage, extracted)
     - 
     - 
     - 0
     - 
     - 
     - area_recovery.rst
   * - bbm_top, release build of 1.1, fourth start (2d19c22), ECO rounds 1,907, 36, 11, 2, 2 misses, stage failed with two left
     - ECO round 4 (kept), no final
     - -0.086
     - 
     - -0.001
     - 0 (routing stage)
     - 
     - 
     - area_recovery.rst
   * - bbm_top, north region 680 um on the release build's partition views, routing stage (430 misses after routing)
     - routing stage, extracted
     - -1.951
     - 
     - 
     - 0
     - 
     - 
     - area_recovery.rst
   * - bbm_top, 660 um release build, two more ECO rounds on its fifth outside make (four threads): 2 and 1 misses
     - ECO round 7
     - -0.024
     - 
     - 
     - 
     - 
     - 
     - area_recovery.rst
   * - bbm_top, build of 1cfaecc (north region 680 um), ECO rounds 44 and 0 misses; SIGNOFF FAIL on electrical (300.44 fF), own TM2.bR measurement failed (4.66 um)
     - final, recorded sign-off run
     - +0.102
     - 
     - -1.507 (PHY inputs, tool row; flat +0.021)
     - 0
     - clean
     - 440,204
     - area_recovery.rst
   * - bbm_top, build of 633092b (680 um, the stricter list of misses), ECO rounds 44, 1, 2, 1 misses, stage failed on place10418/X (-0.00044 pF)
     - ECO round 4, no final
     - 
     - 
     - 
     - 0 (routing stage)
     - 
     - 
     - area_recovery.rst
   * - bbm_top, one ECO round of 3692759's flow on the fourth round of 633092b (outside make): place10418/X buffered, fanout13324/X -0.024 pF left
     - ECO round 5
     - 
     - 
     - 
     - 
     - 
     - 
     - area_recovery.rst
   * - bbm_top, build of 7e967cd, routing stage (653 misses, worst setup -1.801 ns); stopped in its ECO stage
     - routing stage, extracted
     - -1.801
     - 
     - 
     - 0
     - 
     - 
     - area_recovery.rst
   * - bbm_top, the same round with a 20% capacitance margin (085079b, taken back): fanout13326/X -0.028 pF left
     - ECO round 5
     - 
     - 
     - 
     - 
     - 
     - 
     - area_recovery.rst
   * - bbm_top, the same round with 16004c1's flow (nets over the fanout limit only by antenna diodes held from repair_design): 0 misses
     - ECO round 5
     - 
     - 
     - 
     - 
     - 
     - 
     - area_recovery.rst
   * - bbm_channel, release 1.1's build of 16004c1 (ECO rounds 66, 12, 0; SIGNOFF OPEN on mutants)
     - final, recorded sign-off
     - +0.338
     - 0
     - +0.001
     - 
     - clean
     - 315,450
     - area_recovery.rst
   * - bbm_top, release 1.1's build of 16004c1 (routing 655 misses; ECO rounds 11, 0; SIGNOFF OPEN on mutants, PHY tool row, levels)
     - final, recorded sign-off
     - +0.350
     - 0
     - -1.507 (PHY inputs, tool row)
     - 
     - clean
     - 440,945
     - area_recovery.rst
   * - bbm_channel, release 1.2's build of ca03739 from an empty build folder (ECO rounds 66, 12, 0; SIGNOFF OPEN on mutants, 24 of 30 with the partition's own bench)
     - final, recorded sign-off
     - +0.338
     - 0
     - +0.001
     - 
     - clean
     - 315,450
     - partition_bench.rst
   * - bbm_top, release 1.2's build of ca03739 (routing 655 misses; ECO rounds 11, 0; layout byte for byte release 1.1's; SIGNOFF OPEN on mutants, PHY tool row, levels)
     - final, recorded sign-off
     - +0.350
     - 0
     - -1.507 (PHY inputs, tool row)
     - 
     - clean
     - 440,945
     - partition_bench.rst
   * - bbm_channel, ECO trial of bf06f79 on a copy of release 1.2's build (six threads; patch 13 misses, rounds 1 and 0; sign-off of the layout and logic checks passed)
     - ECO final, sign-off without bench, coverage, mutants, gatesim, power and IR drop
     - +0.106
     - 0
     - +0.032
     - 
     - clean
     - 316,127
     - eco_timeout.rst
   * - bbm_channel, release 1.3's ECO in the build of 290daab (patch 13 misses, rounds 1 and 0; 447 cells added, 348 removed; SIGNOFF PASS)
     - ECO final, recorded sign-off
     - +0.106
     - 0
     - +0.032
     - 
     - clean
     - 316,127
     - eco_timeout.rst
   * - bbm_top, release 1.3's build of 290daab (release 1.2's layout with the ECO's partition; frozen against release 1.2's DEF, nothing changed; SIGNOFF FAIL on mutants and the PHY tool row, whose pending rows were keyed for another name)
     - final, recorded sign-off
     - +0.350
     - 0
     - -1.509 (PHY inputs, tool row)
     - 
     - clean
     - 440,945
     - eco_timeout.rst
   * - bbm_top, release 1.3's recorded run again at d767188 (the pending rows keyed for its file; SIGNOFF OPEN on mutants, 24 of 30, and the PHY tool row; levels passes)
     - final, recorded sign-off
     - +0.350
     - 0
     - -1.509 (PHY inputs, tool row)
     - 
     - clean
     - 440,945
     - eco_timeout.rst
   * - bbm_channel, release 2.0 trial 2 (RTL c8e6011, 1,008.9 um, spares, release bars; 6 threads)
     - final; ECO rounds 151, 9, 1, 0
     - +0.43
     - 0
     - +0.04
     - 0
     - 
     - 323,869
     - respin.rst
   * - bbm_channel, release 2.0 trial 2, plain sign-off run (SIGNOFF FAIL on record alone; mutants 26 of 30, 19 of 20)
     - final, sign-off
     - +0.426
     - 0
     - +0.044
     - 
     - clean
     - 323,869
     - respin.rst
   * - bbm_top, release 2.0 trial 2 (partition trial 2, Metal3 reserve 0.2; 8 threads)
     - final; ECO rounds 188, 47, 24, 2, 3, 0
     - +0.47
     - 0
     - +0.02
     - 0
     - 
     - 453,990
     - respin.rst
   * - flat timing of the two release 2.0 trials, both modes
     - final
     - +0.426
     - 0
     - +0.021 (fast)
     - 
     - 
     - 
     - respin.rst
   * - bbm_channel, mended RTL of 8bcb2db, empty build folder, 8 threads
     - final; ECO rounds 61, 3, 1, 0
     - +0.39
     - 0
     - +0.05
     - 
     - 0
     - 322,252
     - mend.rst
   * - bbm_channel, recorded sign-off run at 784b0da (SIGNOFF PASS, 29 passed; mutants 29 of 30, 19 of 20)
     - final, sign-off
     - +0.390
     - 0
     - +0.045
     - 
     - clean
     - 322,252
     - mend.rst
   * - bbm_top, mended RTL of 8bcb2db (64 records), on the partition above
     - placement; stopped in the first tree stage
     - -12.12
     - -989.9
     - +0.038
     - 
     - 
     - 1,186,901
     - mend.rst
   * - bbm_top, record picks as balanced trees (edd48c4), on the same partition
     - placement
     - -3.42
     - -165.4
     - -0.111
     - 
     - 
     - 1,185,901
     - mend.rst
   * - bbm_top, one-hot slot registers and registered compares (5783642), on the partition of 8bcb2db
     - placement; its tree stage lost with its build folder
     - -5.32
     - -236
     - +0.018
     - 
     - 
     - 
     - mend.rst
   * - bbm_top, request step taken last, trial on place-stage views, 4 threads
     - first tree
     - -1.25
     - -531.2
     - +0.05
     - 
     - 
     - 
     - mend.rst
   * - the same placement with the SRAM clocks delayed to the registers (``delay_macros``)
     - first tree
     - -0.63
     - -4.11
     - +0.05
     - 
     - 
     - 
     - mend.rst
   * - bbm_top, block compare registered a cycle ahead (dropped), trial on place-stage views
     - first tree
     - -2.24
     - -1,623.8
     - -1.06
     - 
     - 
     - 
     - mend.rst
   * - bbm_channel, empty build folder at 18004af, 8 threads
     - final; ECO rounds 61, 3, 1, 0
     - +0.39
     - 0
     - +0.05
     - 
     - 0
     - 322,252
     - mend.rst
   * - bbm_channel, recorded sign-off run at 18004af (SIGNOFF PASS, 29 passed; mutants 30 of 30, 19 of 20; --release SIGNOFF PASS, 30 passed)
     - final, sign-off
     - +0.390
     - 0
     - +0.045
     - 
     - clean
     - 322,252
     - mend.rst
   * - bbm_top, fe1ee5c on the partition above, 8 threads
     - tree stage; routing stopped in global routing
     - +0.06
     - 0
     - +0.05
     - 137,666 after two congestion rounds
     - 
     - 1,234,752 at placement
     - mend.rst
   * - bbm_top, fe1ee5c placed with a north region of 850 um, global routing without congestion rounds
     - placement
     - -0.643
     - -6.00
     - +0.034
     - 39,356
     - 
     - 1,205,997
     - mend.rst
   * - bbm_top, fe1ee5c placed with a north region of 1,000 um, global routing without congestion rounds
     - placement
     - -1.404
     - -8.93
     - +0.173
     - 20,675
     - 
     - 1,201,630
     - mend.rst
   * - bbm_top, fe1ee5c at 850 um with a 30 um placement blockage along the partitions' north edges, global routing without congestion rounds
     - placement
     - -1.297
     - -10.90
     - +0.062
     - 35,511
     - 
     - 1,209,261
     - mend.rst
   * - bbm_top, fe1ee5c placed with a north region of 1,000 um, global routing with 30 congestion rounds
     - placement
     - -1.404
     - -8.93
     - +0.173
     - 0 after 12 rounds
     - 
     - 1,201,630
     - mend.rst
   * - bbm_top, fe1ee5c placed with a north region of 850 um, global routing with 30 congestion rounds
     - placement
     - -0.643
     - -6.00
     - +0.034
     - 161 after 30 rounds
     - 
     - 1,205,997
     - mend.rst
   * - bbm_top, fe1ee5c at a north region of 1,000 um (83f2064), 8 threads
     - placement
     - -1.404
     - -8.93
     - +0.173
     - 
     - 
     - 1,201,630
     - mend.rst
   * - bbm_top, the same, routing stage and first ECO round
     - first ECO round; second stopped in its detailed routing
     - -7.125
     - 
     - -1.523
     - 0 after 11 rounds
     - 0
     - 
     - mend.rst
   * - bbm_top, fe1ee5c at 691 um (trial folder), 4 threads
     - placement; global routing without congestion rounds on Metal2 to Metal5, TopMetal1 and TopMetal2
     - -3.009
     - -221.9
     - -0.105
     - 161,783; 135,037; 125,927
     - 
     - 1,234,835
     - mend.rst
   * - bbm_top, c581294 at 1,000 um (map gate's drive beside the gate), 8 threads
     - routing stage, extracted
     - -1.988
     - 
     - -0.104
     - 0 after 10 rounds
     - 0
     - 
     - mend.rst
   * - bbm_top, c581294 at 1,000 um, first ECO round
     - ECO round 1, extracted; 468 misses (267 setup, 150 slew, 50 capacitance, 1 hold)
     - -2.295
     - 
     - +0.010
     - 
     - 0
     - 
     - mend.rst
   * - bbm_top, c581294 at 1,000 um, second ECO round
     - ECO round 2, extracted; 29 misses (6 setup, 13 slew, 10 capacitance)
     - -1.512
     - 
     - 
     - 
     - 0
     - 
     - mend.rst
   * - bbm_top, c581294 at 1,000 um, third ECO round
     - ECO round 3, extracted; 3 misses (1 setup, 1 slew, 1 capacitance)
     - +0.226
     - 
     - 
     - 
     - 0
     - 
     - mend.rst
   * - bbm_top, c581294 at 1,000 um, fourth ECO round and final stage
     - final stage, extracted; no miss
     - +0.393
     - 0
     - +0.037
     - 
     - 0
     - 
     - mend.rst
   * - bbm_channel, clean clone at 0a6a580 (partition RTL of 8bcb2db), 8 threads
     - final stage; recorded sign-off at b90d70e, SIGNOFF PASS, 28 passed
     - 
     - 
     - 
     - 
     - 0
     - 
     - refetch_window.rst
   * - bbm_top, clean clone at 0a6a580, 8 threads
     - detailed routing, stopped in its second pass (59,522 violations after the first)
     - 
     - 
     - 
     - 
     - 
     - 
     - refetch_window.rst
   * - bbm_channel, release build of 7b95d2a (clean clone, 14 threads)
     - final stage (61 misses after routing, then 3, 1 and 0 in the ECO rounds); recorded sign-off,
       SIGNOFF PASS, 28 passed
     - +0.390
     - 
     - +0.045
     - 
     - 0
     - 322,252
     - release_2_0.rst
   * - bbm_top, release build of 7b95d2a (RTL of 62af4f9), routing stage
     - detailed routing, 8 passes to no violation; extracted, 645 misses (434 setup, 64 hold, 40 slew,
       107 capacitance)
     - -1.767
     - 
     - -0.089
     - 0
     - 0
     - 
     - release_2_0.rst
   * - bbm_top, release build of 7b95d2a, first ECO round
     - ECO round 1, extracted; 106 misses (20 setup, 2 hold, 33 slew, 51 capacitance)
     - -1.293
     - 
     - 
     - 
     - 0
     - 
     - release_2_0.rst
   * - bbm_top, release build of 7b95d2a, second and third ECO rounds
     - ECO round 3, extracted; 1 miss (capacitance, -0.007 pF); round 2 left 10 (4 slew, 6 capacitance);
       the build was stopped in round 4
     - 
     - 
     - 
     - 
     - 0
     - 
     - release_2_0.rst
   * - ECO round of slew and capacitance alone, trial on the partition's routed database of the build of 17ae8f2 (outside make, four threads)
     - ECO round, extracted; the 34 slew and capacitance misses of its input mended, 3 new capacitance misses (-0.005 to -0.008 pF)
     - 
     - 
     - 
     - 
     - 0
     - 
     - release_2_0.rst
   * - bbm_top, build of 17ae8f2 (clean clone, 14 threads), ECO rounds 1 to 3
     - ECO round 3, of slew and capacitance alone, extracted; 3 misses (capacitance -0.013 pF at place40917/X, hold +0.016 and +0.018 ns); rounds 1 and 2 as in the build of 7b95d2a; stopped in round 4
     - 
     - 
     - +0.016
     - 
     - 0
     - 
     - release_2_0.rst
   * - bbm_top, mend trial on round 3 of the build of 17ae8f2 (outside make, eight threads)
     - mend, extracted; place40917 to sg13g2_buf_4 (0.6095 pF against 1.2 pF), 2 misses left (hold +0.01639 and +0.01809 ns, the round's own)
     - 
     - 
     - +0.016
     - 
     - 0
     - 
     - release_2_0.rst
   * - bbm_top, trial sign-off run on round 3 of the build of 17ae8f2 (final stage by hand, signoff -j 4)
     - sign-off, stopped before DRC ended; electrical open (place40917/X 613.1 fF), slack open on the PHY inputs' tool row (hold -1.4959 ns slow), no setup item failed
     - 
     - 
     - -1.496
     - 
     - 
     - 
     - release_2_0.rst
   * - bbm_top, build of e83a72e (clone of the build of 17ae8f2, 14 threads), ECO rounds 1 to 3
     - ECO round 3, extracted; 1 miss (capacitance -0.007 pF at place40917/X), as in the build of 7b95d2a; rounds 1 and 2 with 106 and 10
     - 
     - 
     - 
     - 
     - 0
     - 
     - release_2_0.rst
   * - bbm_top, mend trial on round 3 of the build of e83a72e (outside make, four threads)
     - mend, extracted; place40917 to sg13g2_buf_4, no miss left
     - 
     - 
     - 
     - 
     - 0
     - 
     - release_2_0.rst
   * - bbm_top, build of e83a72e, ECO round 4
     - ECO round 4, extracted; 1 miss (hold +0.00335 ns at u_journal A_DIN[28]); stopped in round 5
     - 
     - 
     - +0.003
     - 
     - 0
     - 
     - release_2_0.rst
