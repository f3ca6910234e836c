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
integration notes for the chip, the Murphi models, the verification plan and the design review. The routed partition is in runs/bbm_channel_final.png, and the runs that decided the
layout are in runs/layout_pass.rst and runs/second_pass.rst.

The RTL is frozen at commit e4b43dd. Both outlines are fixed from it: the partition at 1,000 x 1,020 um
(1.020 mm2), for 52% utilization after the tree and repair, and the top at 4,200 x 1,760 um (7.392 mm2).

## Targets and results

Layout figures come from the second layout pass. The partition was routed with the flow of ff0c1e1
and taken through the ECO, final and view stages with the flow of 3e9b0c5. The top was placed and
routed on those final views with the flow of 9d8b6a5, repaired by the first ECO round of c13a0bf and
by the second round of 406056b, which was run by hand on that database. The partition's sign-off run and the own
measurements were run at commit e4f6387 and the top's sign-off run at ccf3f1a, whose constraints, RTL
and bench are those of e4f6387, on those databases, and both sign-off runs are recorded in
runs/signoff.csv. Bench, coverage and mutant figures come from the same sign-off runs. Figures marked
"flow" rest on the flow's own extraction with one set of nominal rules at both corners and are
estimates; sign-off extracts its own and scales capacitance by 1.12 at the slow corner.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Save rate, accepted words over core cycles | 95% or more | 97.7% | bench run `workload` |
| Rate with one page a die in flight | shows that full rate needs two | 86.4% | bench run `nocache` |
| Partition cells after synthesis, `PAGES_PER_DIE` = 4 | about 14,000 | 14,416; 19,654 placed after scan, tree and repair | `signoff run signoff/bbm_channel.toml` |
| Top cells after synthesis | about 16,000 | 19,810, 24% over, all in the 16 refetch records | `signoff run signoff/bbm_top.toml`; runs/bench_records.rst |
| Partition utilization, cells over core less macros | 52% | 52.8% | `make measure-layout` |
| Channels between partitions | 40 um or less | 40.00 um | `make measure-layout` |
| CLK_CORE flops behind a regional gate | 75% or more | 87.6% (9,251 of 10,566) | `make measure-layout` |
| Partition setup and hold | not negative | setup +0.861 ns, hold +0.057 ns | `signoff run signoff/bbm_channel.toml` |
| Top setup and hold | not negative | setup -0.582 ns at 4 endpoints (signoff/pending); hold passes | `signoff run signoff/bbm_top.toml` |
| Flat timing across both levels | not negative | both modes pass: functional setup +0.112 ns, shift setup +4.182 ns, hold +0.039 ns in each; shift mode with the crossing captures' D pins excepted (run record Crossings in scan shift) | `make flat-timing`, flow |
| CLK_CORE insertion, skew over both levels | 5.1 ns, 0.8 ns | 4.609 ns, 0.554 ns at the slow corner | `make clock-tree`, flow |
| CLK_FL insertion, skew within a partition | 4.5 ns, 0.6 ns | 3.140 ns, 0.512 ns at the slow corner | `make clock-tree`, flow |
| Trunk arrivals at the five regional gates | within 150 ps | 65 ps slow, 50 ps fast | `make clock-tree`, flow; trunk plan in doc/clock_trunk.rst |
| Status-to-redirect latency, uncontended | 14 core cycles | 11 cycles on every uncontended fail | `make -C sim latency` |
| Static IR drop | 1.5% inside the partition, 1.5% from the top's feed points | 0.037% partition; the top's check passes its 1.5% limit | `signoff run`, check `ir` |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines over 50 um | no violation on either GDS | `make measure-tm2` |
| Slew, capacitance and fanout | Liberty's and the SDC's limits | partition: 3 nets over slew; top: 4 pins over capacitance (signoff/pending) | `signoff run`, check `electrical` |
| Clock-pin slew at the typical corner | 150 ps | passes at both levels (partition 69.2 ps) | `signoff run`, check `clocks` |
| DRC, LVS of the partition | clean | clean | `signoff run signoff/bbm_channel.toml` |
| DRC, LVS of the top | clean | clean, the partitions checked in their own run | `signoff run signoff/bbm_top.toml` |
| Scan shift through every chain, final netlists | each chain its length | 16 partition and 80 top chains pass, with a random D at the 248 and 1,075 crossing captures | `make -C sim scan-shift` |
| Control outputs after reset, four-state | none unknown | none unknown on the final netlists | `make -C sim reset-x-gates` |
| Coverage, lines and branches | 90% | top 98.9% and 96.9%, partition 98.9% and 96.5% | `signoff run`, check `coverage` |
| Mutants caught, all modules and control logic | 85% and 70% | top 76.7% and 75%; partition 70% and 90% (signoff/pending) | `signoff run`, check `mutants` |

## State

`signoff run` of both levels does not pass yet: every miss stands in signoff/pending
with its figure and cause. The project's own measurements run from `make signoff` through
scripts/own_checks.py, and their misses stand in signoff/pending under keys without a colon.

Closed:

- Specification, interface, unit chapters and review table (doc/).
- Murphi models of the ordering and replay rules (`make model`, outside CI).
- RTL of both levels at full size, frozen at e4b43dd.
- Self-checking testbench with a Python reference model, twelve runs, coverage above 90% at both
  levels in CI.
- Scan at both levels: every flop swapped for its scan twin, chains stitched by location, one clock a
  chain in a fixed plan, at most 168 flops a chain, none ending on a synchronizer's first stage.
- The planned CLK_CORE trunk: placed buffers from the north entry round the keep-out to an H that ends
  at the four partition gates, the map gate on the H's west branch point, the ungated and map branches
  delayed to the partitions' register latency. CLK_FL on a placed H from the south entry to the four
  partitions. Insertion, skew and the trunk spread meet their targets over both levels.
- The partition routed to GDS with no routing, antenna, DRC or LVS violation, its LEF and a Liberty view
  for each corner written in sessions of their own, and a whole recorded sign-off run (26 checks pass).
- The top placed and routed on the partition's final views, repaired by two ECO rounds on its
  extracted wires, streamed to GDS with the partitions merged in, its grid on TopMetal2 feeding the
  partitions' TopMetal1 pins and fed at both ends of every strap, and a whole recorded sign-off run.
- Own measurements: utilization and channel width, TopMetal2 spacing, gated share, clock insertion and
  skew, trunk arrivals, redirect latency, scan shift and the four-state reset simulation pass; flat
  timing passes in both modes. Each was seen failing once on a bad input (runs/own_checks.rst
  and the self-test targets).

Open:

- Sign-off misses of the partition: slew on three nets that the ECO stage made or rerouted after the
  extraction it read (the second ECO round of 406056b has not been run on the partition), and mutants.
- Sign-off misses of the top: setup -0.582 ns on four commit-order paths and four buffers over 600 fF,
  both read better on the flow's nominal extraction. The top's levels check waits on a passing run of the partition.
- The top's CLK_FL port budgets count from the ideal edge, since the top has no CLK_FL register, so its
  PHY and scan ports carry the partitions' whole CLK_FL insertion.
- Mutants under the bar at both levels (signoff/pending); the survivors are in doc/verification.rst, Mutants.
- The top is 24% over its cell estimate, because a CLK_FL reset in mid-traffic needs sixteen refetch
  records at once (runs/bench_records.rst).
- The Murphi models do not count refetch records, and do not model slot reuse or the admission's
  extra cycle.
- The chip's feed points are not given by the requirements, so the top's sign-off feeds its grid at both
  ends of every TopMetal2 strap (scripts/feed_points.tcl).
- The flow's extraction uses one set of nominal rules at both corners, so its slack and loads read better
  than sign-off's at the slow corner; the ECO keeps a 0.6 ns setup margin and 30% slew and capacitance
  margins for that.

## Use

The tools are those installed on the machine: Yosys with read_slang, OpenROAD, Verilator, KLayout's
Python module, rumur (Debian's package, for `make model` only) and the `signoff` command, which is the
project's sign-off and which the checks need.

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks: lock, design, bench and coverage at both levels, the top's mutants, the flow of `bbm_channel` through global placement, the floorplan check and `signoff run --early` at both levels; it ends with a line of passed and failed checks |
| `make signoff` | both levels to GDS, the hand-off views, a whole `signoff run` of each level, and the own measurements (scripts/own_checks.py), about three hours on 8 threads |
| `make views` | the hand-off views in build/handoff/: GDS of both levels, the partition's LEF and Liberty, netlists, parasitics at each corner and the constraints of both modes, with a MANIFEST of sizes, checksums, commit and stage stamps |
| `make channel-final`, `make top-final` | a level through synthesis, floorplan, placement with scan, tree, routing, ECO, extraction and GDS |
| `make measure-layout`, `make measure-tm2`, `make flat-timing`, `make clock-tree` | the own layout and timing measurements on the final databases |
| `make -C sim latency`, `make -C sim reset-x-gates`, `make -C sim scan-shift DESIGN=...` | the own simulations |
| `make bench` | the testbench's runs in Verilator |
| `make model` | the Murphi models |
| `make channel-place`, `make top-place` | synthesis, floorplan and global placement of a level |
| `make channel-check`, `make top-check` | the placed design against the floorplan targets |
| `scripts/size_sweep.sh` | trial synthesis of both levels for each `PAGES_PER_DIE` |

`build/` holds every output and is not committed; it may be a link to a folder elsewhere.
