# SNAKEFLY-BBM

SNAKEFLY-BBM is the save-path bad-block and wear remapper of an NVDIMM-N controller. On power loss it
takes the save stream of the DMA at one 32-bit word per core cycle, stripes the pages over four ONFI
NV-DDR flash channels of four dies each, translates each logical block through a 4,096-entry map, and
replaces a block whose program fails with the least-worn spare of its die, so that the failed page and
the later pages of the block are fetched again from DRAM into the spare. It is built in IHP SG13G2 at
100 MHz as one top level, `bbm_top`, and one hardened partition, `bbm_channel`, placed four times.

![bbm_top after routing, release 1.2](runs/bbm_top_final.png)

The design is described in doc/ (reStructuredText): the specification, the interface with every port
and register, the units of each level, the floorplan, the clock trunk with its measured arrivals, the
integration notes for the chip, the Murphi models, the verification plan and the design review. The routed partition is in runs/bbm_channel_final.png, and the runs that decided the layout are in
runs/layout_pass.rst, runs/second_pass.rst, runs/closure.rst, runs/release.rst,
runs/clock_reference.rst and runs/area_recovery.rst, release 1.2's bench and build in runs/partition_bench.rst,
release 2.0's refetch window mend in runs/refetch_window.rst, release 2.0's release build in runs/release_2_0.rst with its routed top in runs/bbm_top_62af4f9_route.png, and release 1.3's ECO in runs/eco_timeout.rst, with its routed partition and the new cells marked in
runs/bbm_channel_eco.png.

Releases 1.0 to 1.3 are built from the RTL of e4b43dd. Release 1.0 (513849e) fixed both outlines from it: the partition at
1,000 x 1,020 um (1.020 mm2), for 52% utilization after the tree and repair, and the top at 4,200 x 1,760 um
(7.392 mm2). Release 1.1 (16004c1) is a derivative of the same RTL with a smaller outline: the partition
at 1,000 x 990 um and the top at 4,200 x 1,730 um (7.266 mm2), with shared tie cells, shallower clock trees
and the ECO rounds' fixes of this release. Its release build went through recorded sign-off at both levels
and held every target of the requirements outside signoff/pending; its two area goals are not met and
stand there as own measurements (Release 1.1 below). Release 1.2 (ca03739) keeps release 1.1's RTL,
constraints, flow and outlines, and adds a testbench that checks the partition at its own ports (Release 1.2
below). Release 1.2 has a fault: with `CH_TIMEOUT` at FFFFFFh a die that never answers is never marked dead.
Release 1.3 (d767188) fixes it by a functional ECO on release 1.2's routed partition, with the fix as a patch
applied to a copy of rtl/ and the top's layout kept (Release 1.3 below).

Release 2.0 is being built from the RTL freeze 62af4f9, which takes release 1.3's time-out fix into rtl/
and mends five faults of the earlier RTL (Release 2.0 below). Its top holds 64 refetch records, both
levels hold spare cell clusters for metal-only changes, the partition is 1,000 x 1,008.9 um and the top
4,200 x 2,068.9 um, over the die area goal, the flow's setup and hold bars are +0.25 ns and +0.020 ns, the
views are characterized at the clock pin slews of the same build's top tree, and the top's routing
reserve keeps its long nets off the keep-out. In its release build the partition is signed off; the top
is routed and not signed off, so release 2.0 is not built (State, below). Each earlier release is built
from its own commit (Releases and how they are built, below).

## Targets and results

The release 2.0 column gives release 2.0's release build in a clean clone of 7b95d2a (runs/release_2_0.rst):
the partition's recorded sign-off run (`signoff run signoff/bbm_channel.toml --record`), the top's
flow stages and `signoff run signoff/bbm_top.toml --only size` on its synthesized netlist, the top's
mutants in the landing checks at 7b95d2a, and `make -C sim latency` at 7b95d2a. The top has not finished
its ECO stage and has not been through sign-off, so its rows are open.

Release 1.3's figures come from its release build (runs/eco_timeout.rst): the recorded sign-off
runs of both ECO configurations (signoff/bbm_channel_timeout.toml and signoff/bbm_top_timeout.toml at d767188), the own
measurements on the ECO's databases and `make clock-plan` on the same databases, all in one `make -j2
signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record` after the clone had built release 1.2's layout and
the ECO stage (Release 1.3). The top's layout figures are release 1.2's, since its layout is release 1.2's;
where a cell gives one figure for the top, it is that build's. Release 1.1's layout is release 1.2's, so
its column is left out (Release 1.1 below).

Release 1.2's figures come from its release build of ca03739 (runs/partition_bench.rst): a clean clone
with an empty build folder, built to GDS and views by `make -j2 views THREADS=8` at 89adf31, then moved to
ca03739, whose changes touch no stage's input, where one `make -j2 signoff THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record` took every stage by its stamp, wrote the views with a MANIFEST of ca03739 and a clean
tree, ran and recorded the whole sign-off run of each level, and ran the own measurements; `make clock-plan`
ran on the same databases. Its layout is byte for byte release 1.1's (netlists, DEF, ECO rounds; GDS and
SPEF differ only in time stamps), so every layout figure equals release 1.1's. Release 1.1's figures come
from its build of 16004c1 (runs/area_recovery.rst, Release build of 16004c1), one `make -j2 signoff THREADS=8
SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record` in a clone of that commit whose build folder was a copy of a stopped
build's; `make correlate` there found the flow's worst slacks, loads and slews of each level equal to
sign-off's. Release 1.0's figures are those of its release build (runs/release.rst). Mutant figures come
from the recorded runs: release 1.2's on the benches of ca03739, the others on the bench of a4002cc.

| Target | Limit | Release 2.0, in progress (release build of 7b95d2a) | Release 1.3 (d767188) | Release 1.2 (ca03739) | Release 1.0 (513849e) | Run |
|---|---|---|---|---|---|---|
| Save rate, accepted words over core cycles | 95% or more | 97.7% | 97.7% | 97.7% | 97.7% | bench run `workload` |
| Rate with one page a die in flight | shows that full rate needs two | 86.4% | 86.4% | 86.4% | 86.4% | bench run `nocache` |
| Placed cells of both levels | about 72,000 | partition 18,318; the top is not finished (89,133 placed after its tree stage) | 97,959: 4 x 17,917 partition and 26,291 top, antenna diodes included; 96,483 without (below) | 97,571: 4 x 17,820 partition and 26,291 top, antenna diodes included; 96,087 without (below) | 105,121: 4 x 19,591 and 26,757; 103,549 without | `signoff run`, check `placement`; `scripts/cell_census.py` |
| Partition cells after synthesis, `PAGES_PER_DIE` = 4 | about 14,000 | 14,494 | 14,357 (synthesis of the patched copy) | 14,416 | 14,416 | `signoff run signoff/bbm_channel.toml` |
| Top cells after synthesis | about 16,000; sign-off's `size` check allows 48,000 (1.5 times the 32,000 planned), buffers and ties aside | 70,969 at 62af4f9, with 64 refetch records; `size` fails: 70,951 buffers and ties aside (signoff/pending, `bbm_top:size`) | 19,810, release 1.2's netlist | 19,810, 24% over, all in the 16 refetch records | 19,810 | `signoff run signoff/bbm_top.toml`; runs/bench_records.rst |
| Partition utilization, cells over core less macros | 52% | not measured on this build | 52.5% | 52.4% (51.7% after the tree) | 52.6% | `make measure-layout` |
| Channels between partitions | 40 um or less | outline unchanged, not measured | 40.00 um | 40.00 um | 40.00 um | `make measure-layout` |
| CLK_CORE flops behind a regional gate | 75% or more | top not finished | 87.6% (9,251 of 10,566) | 87.6% (9,251 of 10,566) | 87.6% | `make clock-plan` |
| Partition setup and hold, both modes, three corners | not negative | setup +0.390 ns, hold +0.045 ns | setup +0.106 ns, hold +0.032 ns (runs/eco_timeout.rst) | setup +0.338 ns, hold +0.001 ns | setup +0.301 ns, hold +0.040 ns | `signoff run signoff/bbm_channel.toml` |
| Top setup and hold, both modes, three corners | not negative | top not signed off; tree stage setup +0.33 ns, hold +0.05 ns; after routing 645 misses (setup -1.767 ns); its ECO rounds left 106 (setup -1.293 ns) and then 10 (slew and capacitance alone); the third left `place40917/X` over its capacitance limit (-0.007 pF; -0.013 pF in the build of 17ae8f2), and neither build finished the fourth | setup +0.350 ns; hold passes except the same 24 PHY inputs (-1.509 ns slow, -0.716 ns fast; signoff/pending, tool row) | setup +0.350 ns; hold passes except 24 PHY inputs that sign-off counts from the ideal edge (-1.507 ns slow, -0.714 ns fast; signoff/pending, tool row) | setup +0.278 ns; the same 24 inputs at -1.492 and -0.672 ns | `signoff run signoff/bbm_top.toml` |
| Flat timing across both levels | not negative | top not finished | setup +0.106 ns, shift +1.724 ns; hold +0.096 ns slow and +0.028 ns fast in both modes | setup +0.338 ns, shift +5.577 ns; hold +0.096 ns slow and +0.019 ns fast in both modes | setup +0.278 ns; hold +0.094 ns slow and -0.038 ns fast (passes since bbbaff1, runs/clock_reference.rst) | `make flat-timing` |
| CLK_CORE insertion, skew over both levels | 5.1 ns, 0.8 ns | top not finished | 4.156 ns, 0.613 ns at the slow corner | 4.149 ns, 0.614 ns at the slow corner | 4.774 ns, 0.530 ns (bbbaff1: 4.908 ns, 0.737 ns) | `make clock-plan` |
| CLK_FL insertion, skew within a partition | 4.5 ns, 0.6 ns | top not finished | 2.843 ns, 0.474 ns at the slow corner | 2.843 ns, 0.474 ns at the slow corner | 3.141 ns, 0.414 ns | `make clock-plan` |
| Trunk arrivals at the five regional gates | within 150 ps | top not finished | 47 ps slow, 33 ps fast | 47 ps slow, 33 ps fast | 49 ps slow, 13 ps fast | `make clock-plan`; doc/clock_trunk.rst |
| Gate enables, five CLK_CORE and four CLK_FL gates, both modes | not negative | top not finished | every enable passes at both corners, the least setup 6.196 ns and hold 0.862 ns (functional) | every enable passes at both corners, the least setup 6.196 ns and hold 0.862 ns (functional) | every enable passes, the least setup 5.427 ns and hold 0.962 ns | `make clock-plan`; doc/clock_plan.inc |
| Status-to-redirect latency, uncontended | 14 core cycles | 12 cycles on every uncontended fail, 13 when the status write meets a CLK_CORE edge (RTL of 62af4f9) | 11 cycles on every uncontended fail | 11 cycles on every uncontended fail | 11 cycles | `make -C sim latency` |
| Static IR drop | 1.5% in the partition, 1.5% from the top's feed points | partition 0.039% (0.47 mV); top not finished | partition 0.054% (0.65 mV); top 0.258% (3.09 mV) | partition 0.054% (0.65 mV); top 0.258% (3.09 mV) | 0.075% (0.90 mV); 0.270% (3.24 mV) | `signoff run`, check `ir` |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines over 50 um | top not finished | no violation on either GDS; closest space beside a wide part 5.840 um | no violation on either GDS; closest space beside a wide part 5.840 um | no violation; 7.340 um | `make measure-tm2` |
| Slew, capacitance and fanout | Liberty's and the SDC's limits | partition passes | both levels pass | both levels pass | both levels pass | `signoff run`, check `electrical` |
| Clock-pin slew at the typical corner | 150 ps | partition 103.7 ps | partition 72.8 ps, top 88.7 ps | partition 72.8 ps, top 88.7 ps | 42.3 ps, 56.0 ps | `signoff run`, check `clocks` |
| DRC, LVS of the partition | clean | clean | clean | clean | clean | `signoff run signoff/bbm_channel.toml` |
| DRC, LVS of the top | clean | top not finished | DRC clean (kit deck, partitions as black boxes, checked in their own run); LVS clean | DRC clean (kit deck, partitions as black boxes, checked in their own run); LVS clean | clean | `signoff run signoff/bbm_top.toml` |
| Scan shift through every chain, final netlists | each chain its length | top not finished | 16 partition and 80 top chains pass | 16 partition and 80 top chains pass, with a random D at every crossing capture | pass | `make -C sim scan-shift` |
| Control outputs after reset, four-state | none unknown | top not finished | none unknown on the final netlists | none unknown on the final netlists | none unknown | `make -C sim reset-x-gates` |
| Coverage, lines and branches | 90% | partition 98.9% and 97.9% (96.8% of branches by its own bench alone) | partition and top pass (`coverage` check; partition 98.9% of lines and 96.5% of branches by the top's bench alone) | partition and top pass (`coverage` check) | pass | `signoff run`, check `coverage` |
| Mutants caught, all modules and control logic | 85% and 70% | partition 29 of 30 (two more proved equivalent) and 19 of 20, 90.0% and 85.0% by its own bench alone; top 19 of 30 and 17 of 20 in the landing checks at 7b95d2a (signoff/pending) | partition 86.7% and 95% (26 of 30, one more proved equivalent, and 19 of 20; 76.7% and 90% by the top's bench alone); top 80.0% and 80% (24 of 30, two more proved equivalent, and 16 of 20; signoff/pending) | top 76.7% and 80%; partition 80.0% and 95% with its own bench (76.7% and 90% by the top's bench alone; signoff/pending) | top 76.7% and 80%; partition 73.3% and 90% | `signoff run --only mutants`, recorded runs |
| Die area of the top (specification goal) | 7,392,000 um2 | 8,689,380 um2, 4,200 x 2,068.9 um (signoff/pending, `bbm_top:goals:die_area_um2`) | 7,266,000 um2 | 7,266,000 um2 | 7,392,000 um2 | `signoff run`, check `goals` |
| Keep-out share of the outline | about 4% | 3.40% (signoff/pending, `keepout_share`) | 4.07% | 4.07% | 4.00% | `make top-check` |
| Die area of the top (release 1.1 goal) | 6,650,000 um2 | 8,689,380 um2 (signoff/pending, `die_area`) | 7,266,000 um2 (signoff/pending, `die_area`) | 7,266,000 um2 (signoff/pending, `die_area`) | 7,392,000 um2 | `make measure-die` |
| Placed cells without antenna diodes (release 1.1 goal) | 92,000 | top not finished | 96,483: release 1.2's 96,087 and 99 more in each partition (signoff/pending, `placed_cells`) | 96,087 (signoff/pending, `placed_cells`) | 103,549 | `make measure-cells` |
| Power, workload energy: partition | stated, before and after | 20.92 mW, 14,348 nJ | 20.86 mW, 14,034 nJ | 20.85 mW, 14,026 nJ | 23.03 mW, 15,498 nJ | sign-off `power` |
| Power, workload energy: top with the four partitions | stated, before and after | top not finished | 112.70 mW, 75,826 nJ | 112.65 mW, 75,792 nJ | 124.41 mW, 83,704 nJ | sign-off `power` |

Sign-off's placed cells count antenna diodes. scripts/cell_census.py puts every placed cell of the final databases in one category by its master, its name or the first stage database that holds it. On release 1.1's build: synthesis 77,384, tie cells 1,063 (shared, one for up to eight pins), placement repair 12,576, tree stage repair 2, routing repair 54, the ECO rounds' repair 402, weak-driver buffering 133, clock tree and trunk 2,744, hold 1,729 and antenna diodes 1,484; 96,087 without diodes. Release 1.0 had 7,934 tie cells, 12,672 placement repair buffers and 3,421 clock cells, 103,549 without diodes. Macros, the partitions at the top, fillers and decaps are not counted (runs/area_recovery.rst, Cells by what made them).

## State

Release 1.3 went through recorded sign-off on its release build. The partition gives `SIGNOFF
PASS bbm_channel-timeout`, 30 passed, and is signed off: its ECO configuration passes every check, the
mutants among them (26 of 30 and 19 of 20), and its own targets on the ECO's cells. Under the release bars
(`signoff run --release`, which counts the design bench alone for coverage and mutants) it gives
`SIGNOFF FAIL bbm_channel-timeout`, 30 passed, failed on mutants (23 of 30 by the top's bench alone). The top gives `SIGNOFF OPEN bbm_top-timeout`, 29 passed, open on mutants (24 of 30 with two proved equivalent, 16 of 20) and slack (the PHY inputs' tool row); levels passes on the partition's `SIGNOFF PASS`, and under the release bars `SIGNOFF FAIL bbm_top-timeout`, 29 passed, failed on mutants (23 of 30), slack (the PHY inputs' tool row) and record (the top's recorded figures were not yet in runs/signoff.csv when it ended). The top is
not signed off. The own measurements give `own checks: 9 passed, 2 open, 0 failed`; the open two are release
1.1's area goals (`die_area`, `placed_cells`). Every miss stands in signoff/pending with its figure and
cause. The landing checks of release 1.3 (`bash .ci/run`) passed at 4ac507a in a clean clone, 15 passed and 0 failed, in 2,393 s at four threads beside the release build.

Release 2.0 is built from the RTL freeze 62af4f9, which mends five faults of the earlier RTL, each with a
check that fails before its mend (Release 2.0, below; runs/mend.rst, runs/refetch_window.rst). Its release
build ran in a clean clone of 7b95d2a from an empty build folder (`make -j2 signoff THREADS=14
SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`; runs/release_2_0.rst), and the same command ran again in a clean
clone of 17ae8f2, whose top ECO rounds differ from the head's in one step (runs/release_2_0.rst, Build of
17ae8f2), and again in that clone moved to e83a72e, which adds the top's mend (Build of e83a72e). An
earlier try at eight threads reached the same figures at every stage that it finished. The ECO stage
passes the misses left after its rounds, and at the top after its mend, on to the final stage and
sign-off, and the own check `eco_misses` (`make measure-eco`) fails on each one that signoff/pending does
not list.

- The partition is signed off. Its layout repeats the builds of 8bcb2db and 18004af (61 misses after
  routing, then 3, 1 and 0 in the ECO rounds), and its recorded sign-off run gives `SIGNOFF PASS
  bbm_channel`, 28 passed, with setup +0.390 ns, hold +0.045 ns, mutants 29 of 30 and 19 of 20 (90.0% and
  85.0% by the design bench alone), coverage 98.9% of lines and 97.9% of branches, 14,494 cells after
  synthesis and 20.92 mW, in all three builds.
- The top is not signed off. It routes without a violation in eight detailed routing passes (8.50 m of
  wire, 742,250 vias) and leaves 645 misses after extraction (434 setup, worst -1.767 ns at the map
  lookup's bank register and the map SRAM's `A_MEN`). Its first ECO round left 106 misses (20 setup, worst
  -1.293 ns at `u_commit_order.create_slot[1]`), its second 10 (4 slew, 6 capacitance, none of timing), in
  all three builds. The head's third round left 1 (capacitance, -0.007 pF at `place40917/X`, a
  `sg13g2_buf_2` that drives `cfg_addr[3]` to three partitions) in the builds of 7b95d2a and e83a72e. In
  the build of 17ae8f2 the third round mended slew and capacitance alone and left 3 misses:
  `place40917/X` again, at -0.013 pF, and two hold endpoints under the +0.020 ns bar
  (`u_chan1/page_data[28]` +0.016 ns, `[27]` +0.018 ns). A trial of the mend on that round took
  `place40917` to `sg13g2_buf_4` with no new miss (Mend of the top's last misses), and a trial of it on
  round 3 of e83a72e, by hand at four threads, left no miss at all. Round 4 of e83a72e left 1 (hold
  +0.00335 ns at the journal SRAM's `A_DIN[28]`), and the build was stopped in round 5. No build has yet
  run the head's rounds to their end and its mend, so the list that the head's stage passes on is not yet
  known (signoff/pending, `eco_misses`).
- A trial sign-off run on round 3 of 17ae8f2, taken through the final stage by hand, passed design,
  structure, placement, grid, crossings, antenna, equiv, coverage, parasitics and corners, and left size,
  electrical (`place40917/X` at 613.1 fF against 600 fF) and slack (the PHY inputs' tool row) open on
  their pending rows; it was stopped before DRC and the other checks ended (runs/release_2_0.rst, Trial
  sign-off run of the top). It is no sign-off of the head's layout.
- The top's sign-off run, the flat timing, the clock plan, the hand-off views and the own measurements
  have not run on a layout of 62af4f9, so release 2.0 is not built. From an empty build folder the build
  needs about seven hours to the end of the top's sign-off run (an estimate, since the top's run has not
  been timed on this layout), more than a working session leaves once its results are written down. The
  last finished layout of the top is the development build of c581294 (runs/mend.rst), which lacks the
  mend of 62af4f9 and was not signed off.
- runs/signoff.csv holds the recorded figures of the partition alone, from its recorded runs of
  release 2.0. The top has no recorded run of release 2.0; the rows of release 1.3's configurations
  (`bbm_top`, `bbm_top-timeout`, `bbm_channel-timeout`), which the head does not build, stand in the file
  at d767188 and in runs/eco_timeout.rst.
- The top's outline is 4,200 x 2,068.9 um, over the die area goal, since at 64 refetch records it routes
  in no outline within the goal (runs/mend.rst, Area goal trials; signoff/pending). The records also take
  it over sign-off's `size` check: 70,951 cells after synthesis, buffers and ties aside, against at most
  48,000 (`bbm_top:size`). Its mutants are 19 of 30 and 17 of 20 (`bbm_top:mutants`).
- Release 1.3's time-out ECO machinery is kept in eco/timeout/, outside the build and CI; it runs at
  d767188.

The landing checks passed at 47bfbbe in a clean clone (`env -i PATH HOME=<empty> CI_THREADS=4 bash
.ci/run`, beside the build of e83a72e): 16 passed and 0 failed in 4,512 s on four cores. The commits after
it change only documents and run records.

Closed:

- Specification, interface, unit chapters and review table (doc/), the integration notes
  (doc/integration.rst) and the clock trunk chapter with its generated tables from release 1.3's build
  (doc/clock_trunk.rst).
- Murphi models of the ordering and replay rules (`make model`, outside CI).
- RTL of both levels at full size. Release 2.0's RTL takes the time-out fix (c8e6011) and the mend of
  four faults (91b031f), and the top's record picks were restructured for timing at edd48c4, which is not
  yet a freeze of the top (releases 1.0 to 1.3: e4b43dd, with release 1.3's fix as an ECO patch; fault
  TO-1, doc/design_review.rst).
- Reset-domain crossings of both levels' RTL checked by `make measure-resets` (in CI): no asynchronous
  reset clears a flop whose output a flop of another reset domain samples on the same clock.
- The time-out rule of the Interface chapter proved at the sequencer's ports for every `CH_TIMEOUT` in the
  form of a poll that starts after the time-out (not its threshold at the poll's end), with
  the awaited bits alone as progress, and a bound on the poll arbiter's decisions (`make proof`, in CI);
  release 1.2's sequencer fails it at the wrap. Both long runs pass on rtl/, and in release 1.3 the
  FFFFFFh run passed on the ECO's final partition netlist (1,655 s with the Verilator cell models).
- Self-checking testbench with a Python reference model, twelve runs at the default size and one
  (`single_entry`) in a second build with `PAGES_PER_DIE` = 1, coverage above 90% at both levels.
- The partition's own bench at its ports (tb/channel/), ten runs in about 11 s, which sign-off counts for
  the partition's coverage and mutants; it catches mutant 17 since release 1.3.
- The partition signed off: `SIGNOFF PASS` of its ECO configuration in the recorded run of release 1.3,
  with 26 of 30 and 19 of 20 mutants, and `SIGNOFF PASS bbm_channel` of release 2.0's mended partition
  in its recorded runs at 784b0da (29 of 30 and 19 of 20) and 18004af (30 of 30 and 19 of 20).
- In release 1.3 (d767188), the ECO as a scripted stage on release 1.2's routed partition, with every
  start cell locked, its own sign-off configuration with a `[frozen]` table and targets, and the base's
  repeat of release 1.2 byte for byte (scripts/compare_builds.py).
- Release 2.0's flow: spare clusters at both levels with their reach check, the release bars as the
  flow's misses, `test_mode` free in the flow's repair (CR-11), views from the same build's top tree with
  a 5 ps check (FR-8), the CR-6 and CR-10 comments, and the top's Metal3 reserve that removes the long
  nets round the keep-out, each shown on the routed trials of runs/respin.rst.
- Scan at both levels, one clock a chain, at most 168 flops a chain up to release 1.3 (release 2.0 allows
  300 in the partition and 600 at the top, whose 64 records put about 7,700 flops on 15 chains), none ending on a synchronizer's
  first stage; the shift mode times the crossing captures' D pins as crossings, proved by a scan shift
  simulation with a random D at each of them.
- The planned CLK_CORE trunk and the CLK_FL H; insertion (4.156 ns), skew (0.613 ns), trunk spread
  (47 ps) and every gate enable meet their targets over both levels. The map branch's tree runs through
  five buffers on every path, against 11 to 12 in release 1.0.
- Flat timing of both levels linked together, both modes and both corners.
- The flow extracts and times every routed stage as sign-off does, reads its misses at five digits, and
  its ECO stages run from make in rounds until no miss is left or the misses stop falling; the misses
  left pass on to the final stage and sign-off, and the own check `eco_misses` (`make measure-eco`) fails on
  each.
- Both levels routed to GDS from an empty build folder (release 1.3's build, whose base is release 1.2's
  layout), the partition's views for each corner, and a whole recorded sign-off run of each level in which
  every check passes but those listed below.
- Hand-off views from `make views` at the release commit, with a MANIFEST of a clean tree.
- Release 1.1's partition outline (1,000 x 990 um, 51.7% after the tree), its top outline from the
  north region's contents (680 um), shared tie cells, and the review of the new floorplan
  (doc/design_review.rst, FR and NR rows).

Open:

- Release 1.3's top mutants: 23 of 30 under the all-modules bar of 26 (signoff/pending, `bbm_top:mutants`);
  the survivors and their trace are in doc/verification.rst, Mutants. Under the release bars, which count
  the design bench alone, the partition's mutants (23 of 30) fail too.
- The top's PHY inputs: sign-off counts them from the ideal CLK_FL edge, since it cannot see the
  partitions' registers, and reports hold misses (-1.509 ns slow; -1.496 ns in a trial run of signoff
  1.6d on release 2.0's top after the third ECO round of 17ae8f2) that the flat timing does not (tool
  row, `bbm_top:slack:hold/*`). Given the partitions' registers as reference, its `sdc` check fails
  the same delays (runs/closure.rst).
- Release 1.1's area goals: the top is 7,266,000 um2 against 6,650,000 (the 6.65 mm2 outline does not
  route, and 660 um's ECO rounds do not close), and the cells come to 96,483 without diodes in release
  1.3 against 92,000 (signoff/pending, runs/area_recovery.rst). The census (`make measure-cells`) reads
  release 1.2's stages and gives 96,087; the ECO adds 99 cells in each partition.
- The ECO lowers the partition's setup slack from +0.338 to +0.106 ns (a CLK_CORE path beside the new
  cells, whose nets gained coupling), and the static crossing from `CH_TIMEOUT` to the expired flags
  from +5.950 to +1.724 ns of its 10 ns bound (runs/eco_timeout.rst). Both are positive.
- Release 2.0's release build: the end of the top's ECO stage (its fifth round and its mend), its final stage, its recorded sign-off run, the flat timing, the clock
  plan, the views, the own measurements and the pictures of the final top (runs/release_2_0.rst).
- The poll bound holds for a due die that blocks a waiting half, or with no such die due; a die that
  blocks no half can wait as long as blocking dies stay due, which the proof does not bound (doc/verification.rst,
  Time-out proof). Reset is checked by a 24-cycle run alone.
- The partition bench's review rows BR-2 to BR-4, BR-7 and BR-9 to BR-16 (doc/design_review.rst), among them
  status answers late in their 16-cycle limit, the dead bit's timing, and rules that the Interface chapter
  would have to state first (when `busy` falls, the partition's crossing latencies). The bench's window
  case is repeated until a cancelled page meets the window and, in the small pool's run, comes before the
  random fails; on other seeds of the full pool's run it is not known to meet the window.
- The ECO rounds' limit reading adds only the worst slew and capacitance pin of each kind, so several
  misses within the timer's 1 fF tolerance take several rounds. The nets that the rounds hold from
  `repair_design` for their antenna diodes get no margin repair in that round.
- The top's ECO rounds do not keep `place40917/X` under its capacitance limit: each third round so far
  leaves it over, and each round's rerouting can put a net that lay within a few percent of its limit over
  it. A round that mends slew and capacitance alone did no better, on the top (3 misses against the whole
  round's 1) or on the partition's routed database in a trial (34 mended, 3 new), and the head does not
  use it (runs/release_2_0.rst, Build of 17ae8f2). The mend that follows the top's rounds since e83a72e
  took `place40917` from `sg13g2_buf_2` to `sg13g2_buf_4` with no new miss in a trial on the third round
  of 17ae8f2, but no build has yet run it on the head's rounds (runs/release_2_0.rst, Mend of the top's
  last misses). Its steps that route the changed nets again and mend antennas repeat those of
  `flow/eco.tcl`, since moving them into a shared file would change an input of both levels' rounds.
- The ECO rounds' rerouting can still take a net round the keep-out: release 2.0's top trial had 8 long
  nets after its routing stage and 19 after its first ECO round (runs/respin.rst); release 1.1's 25 were
  traced to the routing stage's Metal3 reserve (runs/detours.rst).
- The top of 62af4f9 is routed without a violation in the release build, with 645 misses after
  extraction (setup -1.767 ns); its first two ECO rounds leave 106 and 10 misses, and the third leaves
  `place40917/X` over its capacitance limit in all three builds (-0.007 pF in the whole rounds of 7b95d2a
  and e83a72e, -0.013 pF in the slew and capacitance round of 17ae8f2); the later rounds and the mend
  have not run to their end in a build (runs/release_2_0.rst; signoff/pending, `eco_misses`). The last finished layout of the top is the development build
  of c581294, whose fourth ECO round left no miss (setup +0.39 ns, hold +0.04 ns at its final stage) and
  which lacks the mend of 62af4f9 and was not signed off.
- `single_entry` is the only run at `PAGES_PER_DIE` = 1, sign-off's bench check and CI do not run it, and
  `PAGES_PER_DIE` 2 and 3 have no run. At 1, `refetch`, `reset_fl` and `fail_burst` fail for reasons of
  their own cases (runs/refetch_window.rst). The record bound is argued in the Specification and not
  model-checked.
- The die area goal (8,689,380 um2 against 7,392,000) and the keep-out's share (3.40% against about 4%):
  the top does not route within the goal at 64 records (signoff/pending, `bbm_top:goals:die_area_um2`,
  `keepout_share`; Design review, OL-1).
- The top is about four times its cell estimate of 16,000 (70,969 cells after synthesis at 62af4f9),
  because the blocks that legal input can hold open at once need 64 refetch records, and it fails
  sign-off's `size` check: 70,951 cells, buffers and ties aside, against at most 48,000 (`signoff run
  signoff/bbm_top.toml --only size` on the synthesized top of the release build of 7b95d2a;
  signoff/pending, `bbm_top:size`). Each record keeps its fields in flops, about 1,070 cells a record;
  holding them in an SRAM would be new RTL and a new top layout, which release 2.0 does not take.
- The top's mutants at 7b95d2a (RTL of 62af4f9): 19 of 30 over all modules (two more proved equivalent)
  and 17 of 20 in control logic, in the landing checks' run (signoff/pending, `bbm_top:mutants`;
  Verification, Top survivors on release 2.0's RTL). No run opens more than 40 records, so slots 40 to 63
  are not exercised.
- The bench's twelve runs take 37 to 52 s on their own and 59 s in sign-off, over its 40 s.
- `make measure-resets` does not check flops without a reset as destinations, nor release order, scan
  mode or crossings between clocks; it finds reset synchronizers by module name.
- The Murphi models do not count refetch records, and do not model slot reuse, the admission's extra
  cycle or its flag.
- The chip's feed points are not given by the requirements, so the top's sign-off feeds its grid at the
  points of scripts/feed_points.tcl.
- A capture cycle that pulses CLK_CORE and CLK_FL together is timed by no mode; the integration notes
  require separate capture cycles or masked crossing captures.

## Release 2.0

Release 2.0 rebuilds both levels from the RTL freeze 62af4f9. It takes release 1.3's time-out fix into
rtl/ (Design review, TO-1) and mends five faults of the earlier RTL, each at its cause and each with a test
that fails before its mend (runs/mend.rst, runs/refetch_window.rst):

- More than sixteen blocks open at once lost blocks while spares and journal space remained: the top
  holds `CHANNELS` x `ENTRIES` = 64 refetch records (Specification, rule 9; Top level, Refetch records). The bench runs `workload`,
  `double_fail` and `reset_fl` fail without it.
- With `PAGES_PER_DIE` = 1 a save hung at a stripe-boundary mass fail: the intake takes only requested
  pages while any record is in Range or Request, so the entry that a fail answer frees goes to the
  refetch (Specification, rule 9; Top level, Admission). The run `single_entry` in the second bench build
  fails without it.
- A `CH_POOL_LEN` write during a save restarted the pool pointers: it is refused while `SAVE_EN` or
  `BUSY` is set, like a pool write.
- `rst_fl_n` reached CLK_CORE logic of the `rst_core_n` domain without a synchronizer: `rst_fl_n` and
  `presetn` reach the other reset domain's logic only through synchronizers, with one more stage on the
  data synchronizers (Specification, rule 10; `make measure-resets`, in CI).
- `STATUS.BUSY` was set with no page in flight and no record: it counts only pages in flight and records
  not committed, so map, journal and pool writes are taken after a pool write and during die resets.

Its layout and flow:

- Outline: the partition is 1,000 x 1,008.9 um and the top 4,200 x 2,068.9 um (8,689,380 um2, a north
  region of 1,000 um), whose TopMetal2 strap offset of 44 um leaves 7.00 um between the closest pair.
- Spare clusters at both levels (flow/spares.tcl; Integration, Spare cells): each holds a nand2, nor2,
  xnor2, mux2, two inverters, a buffer and a scan flop with reset, 128.82 um2. Inputs are tied low through
  the shared tie cells, outputs open, gates dont_touch, and each spare flop is on its neighbour's clock net,
  held in reset and out of the chains. `make measure-spares` fails a flop beyond 150 um of a complete
  cluster.
- Release bars: the flow counts setup under +0.25 ns (slow corner) and hold under +0.020 ns (fast corner)
  as misses, with `test_mode` free in its sessions so that the shift mode's reset paths are repaired too
  (CR-11); `make flat-timing` fails under the same bars.
- Views: the top is placed on the plan's views, its first tree gives the partitions' clock pin slews, and
  the final views are characterized at them, one corner a session; the tree and final stages fail a pin
  more than 5 ps from its view (FR-8).
- The top's tree stage delays the clock pins of its three SRAMs by chains of `sg13g2_buf_8` to the map
  branch's registers, and keeps the map gate's drive beside the gate.
- The top's routing stage reserves 0.2 of Metal3, which keeps its long nets off the keep-out
  (runs/detours.rst).
- The top's floorplan stage writes its feed points and fails when signoff/bbm_top.common.toml differs
  (`make top-feed-points`, `make top-feed-check`); the table holds 64 VDD and 60 VSS points. The hold
  pending row names the 24 PHY inputs, and `make measure-hold`, which `make signoff` runs after the top's
  run, fails when another hold endpoint misses.
- The three-stage synchronizers add a CLK_CORE cycle to the status return and the redirect loop: `make -C
  sim latency` at 7b95d2a gives 12 cycles on every uncontended fail and 13 when the status write meets a
  CLK_CORE edge (`FIGURE redirect_latency_cycles 13`, against 14 allowed).
- `make proof` proves the sequencer's time-out rule on rtl/ with the awaited bits alone as progress (both
  bits after FFh, RDY after 15h, ARDY for an array page), with a case for each bit alone, and a bound on
  the time between two decisions of the poll arbiter (Partition flash, Polls and time-out). Release 1.2's
  sequencer is kept as a reverse patch (formal/timeout/release_1_2.patch) that the runner applies to a
  copy and must fail at the wrap.

Its release build is described in State, above, and runs/release_2_0.rst; its routed trials and the
changes behind them are in runs/respin.rst, runs/mend.rst and the Design review chapter (RS-1 to RS-6, RW-1
to RW-3).

## Releases and how they are built

Each release is built in a clean clone of its release commit from an empty build folder. Release 1.0 is
513849e, 1.1 is 16004c1, 1.2 is ca03739 and 1.3 is d767188, each by `make -j2 signoff THREADS=8
SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`; at d767188 that target builds release 1.2's layout and the time-out
ECO on it, and `make signoff-base` there runs release 1.2's own configurations. The head builds release 2.0
by the same command; its release build runs it at `THREADS=14 SIGNOFF_JOBS=7` (runs/release_2_0.rst).
From an empty build folder that build takes about seven hours on the machine's 15 cores: the
partition about 40 minutes to its views, the top about two hours to its routing stage's end and
more than two and a half hours in its ECO rounds, and the top's sign-off run after it (an estimate: the
build was stopped in the top's fourth ECO round).

## Release 1.3

Release 1.3 is release 1.2 with the partition's time-out count fixed by an ECO on release 1.2's routed
partition (runs/eco_timeout.rst). Its release commit is d767188.

- The fault: each die's count stopped one above `CH_TIMEOUT`, so at FFFFFFh it wrapped to 0 and the
  expired flag was high for one cycle in 2^24 (Design review, TO-1). The patch
  (eco/timeout/sequencer.patch at d767188) holds the flag until the count restarts. `make -C tb channel-long
  ECO=timeout` passes both long runs, and the FFFFFFh run still fails on rtl/.
- `make proof` proves the Interface chapter's time-out rule at the sequencer's ports by k-induction, for
  every `CH_TIMEOUT` (about 20 s), and shows it failing on rtl/ with a counterexample through the wrap
  (Verification, Time-out proof). CI runs it.
- The ECO stage (flow/patch.mk at d767188) copies the four changed flags' fan-in cones from the patched RTL's
  synthesis into release 1.2's final partition: 427 gates added and 348 gates and 6 diodes of the old
  cones swept, with every start cell locked, then routing and two repair rounds (13, 1 and 0 misses).
  Release 1.2's final partition and views keep their names, and the top's stages read those views, so the
  top is not rebuilt.
- Sign-off's `frozen` check against release 1.2's partition: 447 cells added, 348 removed, none resized or
  moved, 1,288 nets rerouted. Of the 496 nets whose wiring changed, 289 were not touched by the patch,
  and each lies within 4.4 um of a new cell or wire. The top's `frozen` check against release 1.2's top
  DEF keeps netlist, placement, clock tree, pins, outline and every layer.
- The partition's bench now redirects a page in each die group's last free entry, which catches mutant 17.
  With the patched RTL's draw the partition's recorded run catches 26 of 30 and 19 of 20 mutants.

Its release build started from an empty build folder in a clean clone. `make -j2 views THREADS=8` at
2a07b0a built release 1.2's layout (17:04 to 19:32 UTC), `make eco-abstract THREADS=8` at bf06f79 ran the
ECO stage beside the top's stages (18:21 to 18:55), and one `make -j2 signoff THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record` at 290daab took every stage by its stamp, merged the top's GDS, wrote the views and
ran the recorded sign-off of both ECO configurations and the own measurements (19:33 to 21:11 UTC: the
partition's run 29 min, the top's 69 min). The commits between touch no stage's input. At 290daab the
ECO top's open rows in signoff/pending were keyed `bbm_top:`, which sign-off does not match to
signoff/bbm_top_timeout.toml, so that top run ended `SIGNOFF FAIL` on mutants and slack with every other
check passing, and the make command failed. The rows are keyed `bbm_top_timeout:` since 4ac507a. At
d767188, whose stage inputs, configurations and benches equal 290daab's, `make views` wrote the MANIFEST of
d767188 with a clean tree and rebuilt nothing, and the top's recorded run was made again with the recipe's
command line (21:14 to 22:27 UTC), which gave `SIGNOFF OPEN`. The base repeats release 1.2 byte for byte: `scripts/compare_builds.py` found
the synthesized, placed and final netlists, the final DEF, the scan chains, the views and each ECO round's
misses of both levels equal to release 1.2's build of ca03739, and the GDS and SPEF files equal with their
time stamps aside. The release build leaves out release 1.2's own sign-off runs (`make signoff-base`),
since its layout is release 1.2's. The ECO's partition view has release 1.2's pins and obstructions
(`make eco-lef-compare`), and its LEF is byte for byte release 1.2's.

| Level | Recorded run (`--record`) | Release bars (`--release`) |
|---|---|---|
| `bbm_channel` (ECO) | `SIGNOFF PASS`, 30 passed (at 290daab) | `SIGNOFF FAIL`, 30 passed, failed on mutants: 23 of 30 by the top's bench alone |
| `bbm_top` (ECO) | `SIGNOFF OPEN`, 29 passed, open on mutants (24 of 30, 16 of 20) and slack (the PHY inputs' tool row), levels passes (at d767188; at 290daab `SIGNOFF FAIL` on the same two, whose pending rows were keyed for another name) | `SIGNOFF FAIL`, 29 passed, failed on mutants (23 of 30), slack (the PHY inputs' tool row) and record (at 4ac507a) |

Release 1.0 is built by 513849e, release 1.1 by 16004c1 and release 1.2 by ca03739, each by `make -j2
signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record` in a clean clone of its commit.

## Release 1.2

Release 1.2 keeps release 1.1's RTL, constraints, flow and outlines, and adds the partition's own bench,
which checks `bbm_channel` at its ports (doc/verification.rst, Partition testbench). Its release commit is
ca03739. Its release build started from an empty build folder in a clean clone: `make -j2 views THREADS=8`
at 89adf31 built both levels, and after the clone was moved to ca03739, whose changes touch only the
benches, the partition's sign-off configuration and the landing checks, one `make -j2 signoff THREADS=8
SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record` took every stage by its stamp and ran the recorded sign-off runs and
the own measurements (runs/partition_bench.rst).

- The layout repeats release 1.1's byte for byte: netlists, DEF and each ECO round's misses; the GDS and
  SPEF files differ only in their time stamps.
- Every survivor of release 1.1 was first traced at its level's ports. Of the partition's seven, three show
  at its ports: 0 at a reset's assertion, 17 in a page that a redirect cancels while it is written, and 21
  only after a 168 ms run, which is too long for sign-off's bench and runs in `make -C tb channel-long`. Of
  the top's five, only 15 shows, in a cycle that the Interface chapter does not state, so the top's bench
  is unchanged.
- The partition's bench catches mutants 0 and 99, so the partition's recorded run caught 24 of 30 and 19 of
  20 (the top's bench alone 23 and 18). Its row stays in signoff/pending, since at most 25 of 30 can be caught
  within the budget on this RTL.
- The long run found a fault of the frozen RTL: with `CH_TIMEOUT` at FFFFFFh a silent die is never marked
  dead (signoff/pending, `timeout_max`). The integration notes keep the register at FFFFFEh or below.
- A fresh review of the bench gave sixteen rows (doc/design_review.rst, BR-1 to BR-16), of which BR-1, BR-5,
  BR-6 and BR-8 are closed.

| Level | Recorded run (`--record`, both benches) | Release bars (`--release`, design bench alone) |
|---|---|---|
| `bbm_channel` | `SIGNOFF OPEN`, 28 passed, open on mutants: 24 of 30 and 19 of 20 | `SIGNOFF FAIL`, 29 passed, failed on mutants: 23 of 30 |
| `bbm_top` | `SIGNOFF OPEN`, 27 passed, open on mutants (23 of 30 with two proved equivalent, 16 of 20), slack (the PHY inputs' tool row) and levels | `SIGNOFF FAIL`, 28 passed, failed on mutants (23 of 30), slack (the PHY inputs' tool row) and levels |


## Release 1.1

Release 1.1 asks for a top of at most 6,650,000 um2 and at most 92,000 placed cells on both levels without
antenna diodes, with every target above held as in release 1.0. Its trials and builds are recorded in
runs/area_recovery.rst. Its release commit is 16004c1, and its release build is one `make -j2 signoff
THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record` in a clean clone of that commit (the recorded build took
its early stages by their stamps, Targets and results).

- At a north region of 660 um the routing stage took 30 nets down the partitions' channels and the top's
  ECO stage ended with two misses after five rounds; two more rounds outside make left one (setup
  -0.024 ns). So the north region went to 680 um (1cfaecc), the smallest tried whose routing takes no
  net down a channel.
- The build of 1cfaecc held every target outside signoff/pending but two: sign-off's electrical check
  failed one driver at 300.44 fF against 300 fF, which the flow's list of misses left out within the
  timer's 1 fF tolerance, and the own TM2.bR measurement found a TopMetal2 strap of the grid generator's
  channel repair 4.66 um from its neighbour.
- 633092b and 3692759 read and buffer the misses at five digits; 7e967cd and 5323307 give the TopMetal2
  straps an offset of 44 um and 5 um of clearance from the keep-out, and the floorplan stage fails on
  TopMetal2 shapes under 5 um apart.
- Trial rounds then left a fanout buffer of the round's own repair over its capacitance limit. Its net had
  8 loads and antenna diodes of earlier rounds, which the timer counts in a fanout and sign-off does not.
  16004c1 holds such nets from the top's `repair_design`, and the same trial round left no miss.
- Release build of 16004c1: ECO rounds 655, 11 and 0 at the top (66, 12, 0 in the partition); both levels
  `SIGNOFF OPEN` on the rows of release 1.0 alone, and every other target held.

| Item | Release 1.0 (build of 513849e) | Release 1.1 (build of 16004c1) | Run |
|---|---|---|---|
| Top outline | 4,200 x 1,760 um, 7.392 mm2 | 4,200 x 1,730 um, 7.266 mm2 | floorplan |
| Partition outline, utilization of the core less macros | 1,000 x 1,020 um, 52.6% final | 1,000 x 990 um, 51.7% after the tree and 52.4% final | `make measure-layout` |
| Placed cells of both levels without diodes | 103,549 | 96,087: 4 x 17,634 and 25,551 | `scripts/cell_census.py` |
| Partition ECO rounds | 55, 5, 2, 0 misses | 66, 12, 0 | build/bbm_channel/eco.rounds |
| Top after routing, ECO rounds | 319 misses; 38, 7, 1, 0 | 655 misses (377 setup), no net down a channel; 11, 0 | build/bbm_top/eco.rounds; `scripts/net_detours.py` |
| Partition sign-off | `SIGNOFF OPEN`, 28 passed, open on mutants | `SIGNOFF OPEN`, 28 passed, open on mutants | `signoff run signoff/bbm_channel.toml --record` |
| Top sign-off | `SIGNOFF OPEN`, open on mutants, slack (PHY inputs, tool row), levels | `SIGNOFF OPEN`, 27 passed, open on mutants, slack (PHY inputs, tool row), levels | `signoff run signoff/bbm_top.toml --record` |
| Partition setup, hold | +0.301 ns, +0.040 ns | +0.338 ns, +0.001 ns (fast corner) | partition sign-off |
| Top setup; flat setup and hold | +0.278 ns; flat setup +0.278 ns, hold +0.094 ns slow and -0.038 ns fast | +0.350 ns; flat setup +0.338 ns, hold +0.096 ns slow and +0.019 ns fast | top sign-off; `make flat-timing` |
| CLK_CORE insertion and skew over both levels | 4.774 ns, 0.530 ns | 4.149 ns, 0.614 ns | `make clock-tree`, slow corner |
| CLK_FL insertion and skew; trunk spread | 3.141 ns, 0.414 ns; 49 ps | 2.843 ns, 0.474 ns; 47 ps | `make clock-tree` |
| Power, workload energy: partition | 23.03 mW, 15,498 nJ | 20.92 mW, 14,348 nJ | 20.85 mW, 14,026 nJ | sign-off `power` |
| Power, workload energy: top with the four partitions | 124.41 mW, 83,704 nJ | top not finished | 112.65 mW, 75,792 nJ | sign-off `power` |
| IR drop, partition and top | 0.075%, 0.270% | 0.054%, 0.258% | sign-off `ir` |
| TopMetal2 spacing | no violation | no violation (closest 5.840 um) | `make measure-tm2` |
| Mutants, partition and top | 22 of 30, 23 of 30 | 23 of 30 (76.7%), 23 of 30 (76.7%) | recorded runs, each run's own figure |

The full table, with the power parts and the cells of each category at each level, is
runs/area_recovery_16004c1.inc (scripts/release_compare.py).

The 6.65 mm2 outline (north region 533 um) was tried three ways and overflowed global routing each time:
about 700 to 1,000 nets cross the keep-out's width, and the band below it with the corridor holds about
566 tracks on Metal2 to Metal5. 600 and 640 um routed only through the partitions' channels, and 660 um's
ECO rounds did not close. Synthesis alone places about 77,000 cells, and Liberty's fanout limit of 8 needs
most of the placement repair. An area-oriented mapping of the partition would save about 730 cells a
partition, but it left the partition's routed setup at +0.04 ns and its ECO rounds unconverged, so it was
set aside. Both goals stand in signoff/pending as own measurements (`die_area`, `placed_cells`) with the
release build's figures.

## Release 1.0

Commit 513849e, built and put through sign-off by one `make -j2 signoff THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record` in a clean clone of that commit, which still builds it (runs/release.rst; its rows in runs/signoff.csv have since been
replaced by those of release 1.1's build of 16004c1, and runs/release.rst keeps its figures). What it signs off:
nothing, since neither level gives `SIGNOFF PASS`. What it gives: the partition at `SIGNOFF OPEN`
(mutants) and the top at `SIGNOFF OPEN` (mutants, the PHY inputs' hold, levels); under the release
bars both `SIGNOFF FAIL`. Every other check of both levels passes, the own measurements pass but the flat timing's fast hold, and the hand-off views of
the release commit come from `make views` in the same run.

## Use

The tools are those installed on the machine: Yosys with read_slang, OpenROAD, Verilator, KLayout's
Python module, SymbiYosys with Yices (for `make proof`), `patch`, rumur (Debian's package, for `make model`
only) and the `signoff` command, which is the project's sign-off and which the checks need.

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks: the lock, the design descriptions, the case files, the reset-domain crossings and the ECO misses check's cases, then within `CI_THREADS` cores (8 by default) the mutant checks of both levels, each on half the cores, beside design, bench and coverage of both levels, `make proof`, the flow of `bbm_channel` through global placement with the floorplan check, and `signoff run --early` on the placed partition and on the top's netlist synthesized on the partition's floorplan views; each step is pinned to its own cores and writes its log to build/ci/, and the run ends with a line for each step and a count |
| `make -j2 signoff` | release 2.0: both levels to GDS with the top's second view pass, the hand-off views, a whole `signoff run` of each level, the own measurements (scripts/own_checks.py) beside the top's run and `make clock-plan`; `SIGNOFF_FLAGS=--record` records both runs; each stage prints its start time |
| `make views` | the hand-off views in build/handoff/: GDS of both levels, the partition's LEF and Liberty, netlists, parasitics at each corner and the constraints of both modes, with a MANIFEST of sizes, checksums, commit and stage stamps |
| `make channel-final`, `make top-final` | a level through synthesis, floorplan, placement with scan, tree, routing, ECO, extraction and GDS |
| `make measure-layout`, `make measure-tm2`, `make measure-spares`, `make flat-timing`, `make clock-tree`, `make clock-plan` | the own layout and timing measurements on the final databases, the spare clusters' reach, and the clock trunk chapter's tables |
| `make measure-resets` | the reset-domain crossings of both levels' RTL (scripts/reset_domains.py), after its bad input is seen to fail |
| `make measure-eco` | the misses that each level's ECO stage left after its rounds and passed on to the final stage, one line each with its figure, from eco.misses (scripts/eco_misses.py); fails on any, after its cases (`make measure-eco-cases`, in the landing checks) are seen to fail on one miss, an unparsed line and a missing list; own check `eco_misses` |
| `make measure-hold` | every failing hold endpoint of the top's recorded sign-off run must start at one of the 24 PHY inputs of the pending tool row (scripts/hold_misses.py) |
| `make top-feed-points`, `make top-feed-check` | the top's feed points from its floorplan stage copied into, or compared with, signoff/bbm_top.common.toml |
| `make correlate` | the flow's slacks, loads and slews of each level against sign-off's, after a sign-off run |
| `make -C sim latency`, `make -C sim reset-x-gates`, `make -C sim scan-shift DESIGN=...` | the own simulations |
| `make bench` | the testbench's runs in Verilator, and those of tb/runs_pages_1.txt in a second build with `PAGES_PER_DIE` = 1 |
| `make -C tb channel` | the partition's own bench, the runs that sign-off adds to the partition's coverage and mutants |
| `make -C tb channel-long` | two runs of 168 ms outside sign-off's budget, with `CH_TIMEOUT` at FFFFFEh and FFFFFFh (fault TO-1); both pass on rtl/ |
| `make proof` | the sequencer's time-out rule and poll bound proved on rtl/, and release 1.2's sequencer, made from a reverse patch, shown failing at the wrap (formal/timeout/, SymbiYosys) |
| `make model` | the Murphi models |
| `make channel-place`, `make top-place` | synthesis, floorplan and global placement of a level |
| `make channel-check`, `make top-check` | the placed design against the floorplan targets |
| `scripts/size_sweep.sh` | trial synthesis of both levels for each `PAGES_PER_DIE` |

`build/` holds every output and is not committed; it may be a link to a folder elsewhere.
