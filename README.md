# SNAKEFLY-BBM

SNAKEFLY-BBM is the save-path bad-block and wear remapper of an NVDIMM-N controller. On power loss it
takes the save stream of the DMA at one 32-bit word per core cycle, stripes the pages over four ONFI
NV-DDR flash channels of four dies each, translates each logical block through a 4,096-entry map, and
replaces a block whose program fails with the least-worn spare of its die, so that the failed page and
the later pages of the block are fetched again from DRAM into the spare. It is built in IHP SG13G2 at
100 MHz as one top level, `bbm_top`, and one hardened partition, `bbm_channel`, placed four times.

![bbm_top after routing](runs/bbm_top_final.png)

The design is described in doc/ (reStructuredText): the specification, the interface with every port
and register, the units of each level, the floorplan, the clock trunk with its measured arrivals, the
integration notes for the chip, the Murphi models, the verification plan and the design review. The routed partition of the release build is in runs/bbm_channel_final.png, and the runs that decided
the layout are in runs/layout_pass.rst, runs/second_pass.rst, runs/closure.rst and runs/release.rst.

The RTL is frozen at commit e4b43dd. Both outlines are fixed from it: the partition at 1,000 x 1,020 um
(1.020 mm2), for 52% utilization after the tree and repair, and the top at 4,200 x 1,760 um (7.392 mm2).

## Targets and results

Partition figures come from the release build of commit 1ab195e (runs/release.rst): one `make -j2
signoff` in a clean clone of that commit rebuilt the partition from its ECO stage on and ran its whole
sign-off run with `--record`. The top's figures, and the own measurements, still come from the closure
pass (runs/closure.rst): the top built with the flow of fb122a2 and the ECO round rule of 543fcc1 on the
partition of 1f2a4cd, signed off at 50208ae, measured at fb7dbcc. The release build's top stopped at
its ECO stage, which failed with 8 misses. Every routed stage of the flow extracts and times as
sign-off does, and `make correlate` found the flow's 20 worst slacks, loads and slews of each level
equal to sign-off's on the closure pass. Mutant figures come from `signoff run ... --only mutants` on
the bench of d79442a, which the release run repeats for the partition.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Save rate, accepted words over core cycles | 95% or more | 97.7% | bench run `workload` |
| Rate with one page a die in flight | shows that full rate needs two | 86.4% | bench run `nocache` |
| Placed cells of both levels | about 72,000 | 103,313: 4 x 19,394 partition and 25,737 top (below) | final databases, closure pass |
| Partition cells after synthesis, `PAGES_PER_DIE` = 4 | about 14,000 | 14,416 | `signoff run signoff/bbm_channel.toml` |
| Top cells after synthesis | about 16,000 | 19,817, 24% over, all in the 16 refetch records | runs/bench_records.rst |
| Partition utilization, cells over core less macros | 52% | 52.7% | `make measure-layout` |
| Channels between partitions | 40 um or less | 40.00 um | `make measure-layout` |
| CLK_CORE flops behind a regional gate | 75% or more | 87.6% (9,251 of 10,566) | `make clock-plan` |
| Partition setup and hold, both modes, three corners | not negative | setup +0.301 ns, hold +0.040 ns | `signoff run signoff/bbm_channel.toml`, release build 1ab195e |
| Top setup and hold, both modes, three corners | not negative | setup +0.018 ns; hold passes except 24 PHY inputs that sign-off counts from the ideal edge (-1.492 ns slow, -0.672 ns fast; signoff/pending, tool row: with the partitions' registers as reference in sign-off's session too, hold passed at +0.033 ns but its `sdc` check failed the same delays) | `signoff run signoff/bbm_top.toml`, closure pass |
| Flat timing across both levels | not negative | setup +0.018 ns, shift +4.770 ns; hold +0.107 ns slow, -0.029 ns fast at 11 and 13 top inputs (signoff/pending) | `make flat-timing` |
| CLK_CORE insertion, skew over both levels | 5.1 ns, 0.8 ns | 4.858 ns, 0.688 ns at the slow corner | `make clock-plan` |
| CLK_FL insertion, skew within a partition | 4.5 ns, 0.6 ns | 3.141 ns, 0.414 ns at the slow corner | `make clock-plan` |
| Trunk arrivals at the five regional gates | within 150 ps | 149 ps slow, 92 ps fast on the closure pass; the ECO rounds now trim an early gate (release build: gates 2 and 3 76 and 71 ps early after routing, within 50 ps after the first round; not yet measured by `make clock-plan`) | `make clock-plan`; doc/clock_trunk.rst |
| Gate enables, five CLK_CORE and four CLK_FL gates, both modes | not negative | every enable passes at both corners, the least setup 4.432 ns and hold 0.962 ns (functional) | `make clock-plan`; doc/clock_plan.inc |
| Status-to-redirect latency, uncontended | 14 core cycles | 11 cycles on every uncontended fail | `make -C sim latency` |
| Static IR drop | 1.5% in the partition, 1.5% from the top's feed points | partition 0.075% (release build); top 0.271% (3.2 mV, closure pass) | `signoff run`, check `ir` |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines over 50 um | no violation on either GDS | `make measure-tm2` |
| Slew, capacitance and fanout | Liberty's and the SDC's limits | partition passes (release build); top on the closure pass: one SRAM output at 64.75 fF against 64 fF (signoff/pending), which the ECO rounds of the release build buffer | `signoff run`, check `electrical` |
| Clock-pin slew at the typical corner | 150 ps | passes at both levels (partition 42.3 ps, release build; top 62.5 ps, closure pass) | `signoff run`, check `clocks` |
| DRC, LVS of the partition | clean | clean (DRC 1,180 s, release build) | `signoff run signoff/bbm_channel.toml` |
| DRC, LVS of the top | clean | clean (kit deck, 3,700 s, partitions as black boxes); LVS clean, the partitions checked in their own run | `signoff run signoff/bbm_top.toml` |
| Scan shift through every chain, final netlists | each chain its length | 16 partition and 80 top chains pass, with a random D at every crossing capture | `make -C sim scan-shift` |
| Control outputs after reset, four-state | none unknown | none unknown on the final netlists | `make -C sim reset-x-gates` |
| Coverage, lines and branches | 90% | partition and top pass (`coverage` check) | `signoff run`, check `coverage` |
| Mutants caught, all modules and control logic | 85% and 70% | top 76.7% and 80%; partition 73.3% and 90% (signoff/pending) | `signoff run --only mutants` |

The placed cells exceed the estimate of 72,000 by about 31,000. Synthesis gives 57,664 partition cells
and 19,817 top cells, 3,900 more than the estimate at the top (the refetch records) and 1,700 in the
partitions. The rest are cells that synthesis does not count: tie cells for the flops without a reset,
since every scan flop has a reset pin (7,934), buffers of the placement and ECO repairs (13,082), clock
tree and trunk buffers (3,271) and hold delay (1,492). Antenna diodes, fillers and decaps are not counted.

## State

Release 1.0 is commit 1ab195e, and its run stopped at the top's ECO stage (runs/release.rst). Its
`make -j2 signoff` in a clean clone rebuilt the partition and ran its sign-off: `SIGNOFF OPEN bbm_channel`, 28 passed,
open on mutants alone, recorded in runs/signoff.csv; under `signoff run --release` the same partition
gives `SIGNOFF FAIL`, failed on mutants alone, since the release bars allow nothing open. The top was
rebuilt on the new partition views, and its ECO stage ended after five rounds with 8 misses and failed,
as it must with misses left (319 misses after routing; 25, 16, 8, 19 and 12 after the rounds, round 3
kept). Six are setup misses on one path from `record_create` through weak repair buffers at 0.23 to
0.39 pF (-0.642 ns at worst in round 3, -2.464 ns in round 2). So `make signoff` stopped there, and the
top's sign-off runs, the hand-off views and the own measurements of the release have not been made.
Nothing is signed off: neither level has given `SIGNOFF PASS`.

The top's last whole sign-off run is that of the closure pass (50208ae), which ended FAIL on two rows
of signoff/pending that were wrong when it started; both are corrected. Every miss stands in
signoff/pending with its figure and cause. The project's own measurements run from `make signoff`
through scripts/own_checks.py, and their misses stand in signoff/pending under keys without a colon.

Closed:

- Specification, interface, unit chapters and review table (doc/), the integration notes
  (doc/integration.rst) and the clock trunk chapter with its generated tables (doc/clock_trunk.rst).
- Murphi models of the ordering and replay rules (`make model`, outside CI).
- RTL of both levels at full size, frozen at e4b43dd.
- Self-checking testbench with a Python reference model, twelve runs, coverage above 90% at both levels.
- Scan at both levels, one clock a chain, at most 168 flops a chain, none ending on a synchronizer's
  first stage; the shift mode times the crossing captures' D pins as crossings, proved by a scan shift
  simulation with a random D at each of them.
- The planned CLK_CORE trunk and the CLK_FL H; on the closure pass, insertion, skew, trunk spread and
  every gate enable meet their targets over both levels.
- The flow extracts and times every routed stage as sign-off does, and its ECO stage runs from make in
  rounds until no miss is left, SRAM bus loads and early regional gates included, failing with the list
  otherwise.
- The partition: routed to GDS, its views for each corner, and a whole recorded sign-off run at the
  release commit with every check passing but mutants.
- The top: routed to GDS with the partitions merged, and a whole recorded sign-off run, on the closure
  pass.
- Hand-off views from `make views`, with a manifest (made on the closure pass's layouts).

Open:

- Release 1.0: the top's layout, its sign-off runs (recorded and `--release`), the hand-off views and
  the own measurements at 1ab195e. The top's ECO stage of that build failed with 8 misses: setup on one
  path from `record_create` (-0.642 ns in the kept round), driven by `sg13g2_buf_1` and `sg13g2_buf_2`
  repair buffers at 0.23 to 0.39 pF that no repair resized (runs/release.rst).
- Mutants under the all-modules bar at both levels; the survivors are in doc/verification.rst, Mutants.
- The top's PHY inputs: sign-off counts them from the ideal CLK_FL edge, since it cannot see the
  partitions' registers, and reports hold misses that the flat timing does not (tool row). Given the
  partitions' registers as reference, its `sdc` check fails the same delays (runs/closure.rst).
- One SRAM output of the closure pass's top at 64.75 fF against its bus's 64 fF, which the flow's timer
  did not see; the ECO rounds now buffer such pins, and the release build's top is not yet signed off.
- Flat hold at the fast corner misses by 0.029 ns at 11 and 13 top inputs on the closure pass, counted
  from another mean clock arrival than the top's own.
- The top's levels check waits on the partition's mutants.
- The trunk spread was 149 ps against 150 ps at the slow corner on the closure pass; the ECO rounds now
  trim early gates, and the release build's spread is not yet measured.
- The top is 24% over its cell estimate, because a CLK_FL reset in mid-traffic needs sixteen refetch
  records at once (runs/bench_records.rst).
- The Murphi models do not count refetch records, and do not model slot reuse or the admission's
  extra cycle.
- The chip's feed points are not given by the requirements, so the top's sign-off feeds its grid at the
  points of scripts/feed_points.tcl.
- A capture cycle that pulses CLK_CORE and CLK_FL together is timed by no mode; the integration notes
  require separate capture cycles or masked crossing captures.

## Release 1.0

Commit 1ab195e. What it signs off: nothing, since neither level gives `SIGNOFF PASS`. Its run stopped
at the top's ECO stage, which failed with 8 misses. What it gives: the partition at `SIGNOFF OPEN`
(28 passed, mutants open) and, under the release bars,
`SIGNOFF FAIL` on mutants alone. What it does not give yet: any verdict of the top at this commit, the
hand-off views of this commit, and the own measurements on its layouts. runs/release.rst holds the
verdict lines and what stays open.

## Use

The tools are those installed on the machine: Yosys with read_slang, OpenROAD, Verilator, KLayout's
Python module, rumur (Debian's package, for `make model` only) and the `signoff` command, which is the
project's sign-off and which the checks need.

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks: lock, design, bench and coverage at both levels, the top's mutants, the flow of `bbm_channel` through global placement, the floorplan check and `signoff run --early` at both levels; it ends with a line of passed and failed checks |
| `make -j2 signoff` | both levels to GDS, the hand-off views, a whole `signoff run` of each level (the partition's beside the top's layout) and the own measurements (scripts/own_checks.py) beside the top's run; `SIGNOFF_FLAGS=--record` records both runs; about four hours on 8 threads |
| `make views` | the hand-off views in build/handoff/: GDS of both levels, the partition's LEF and Liberty, netlists, parasitics at each corner and the constraints of both modes, with a MANIFEST of sizes, checksums, commit and stage stamps |
| `make channel-final`, `make top-final` | a level through synthesis, floorplan, placement with scan, tree, routing, ECO, extraction and GDS |
| `make measure-layout`, `make measure-tm2`, `make flat-timing`, `make clock-tree`, `make clock-plan` | the own layout and timing measurements on the final databases, and the clock trunk chapter's tables |
| `make correlate` | the flow's slacks, loads and slews of each level against sign-off's, after a sign-off run |
| `make -C sim latency`, `make -C sim reset-x-gates`, `make -C sim scan-shift DESIGN=...` | the own simulations |
| `make bench` | the testbench's runs in Verilator |
| `make model` | the Murphi models |
| `make channel-place`, `make top-place` | synthesis, floorplan and global placement of a level |
| `make channel-check`, `make top-check` | the placed design against the floorplan targets |
| `scripts/size_sweep.sh` | trial synthesis of both levels for each `PAGES_PER_DIE` |

`build/` holds every output and is not committed; it may be a link to a folder elsewhere.
