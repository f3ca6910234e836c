# SNAKEFLY-BBM

SNAKEFLY-BBM is the save-path bad-block and wear remapper of an NVDIMM-N controller. On power loss it
takes the save stream of the DMA at one 32-bit word per core cycle, stripes the pages over four ONFI
NV-DDR flash channels of four dies each, translates each logical block through a 4,096-entry map, and
replaces a block whose program fails with the least-worn spare of its die, so that the failed page and
the later pages of the block are fetched again from DRAM into the spare. It is built in IHP SG13G2 at
100 MHz as one top level, `bbm_top`, and one hardened partition, `bbm_channel`, placed four times.

![bbm_top after global placement](runs/bbm_top_place.png)

The design is described in doc/ (reStructuredText): the specification, the interface with every port
and register, the units of each level, the floorplan, the Murphi models, the verification plan and the
design review.

## Targets and results

Figures come from commit 59f7886, checked from a clean checkout with `bash .ci/run`, unless a row names
another commit. Placement figures are at the slow corner (1.08 V, 125 C) with ideal clocks, 5% OCV and 300 ps of uncertainty, before scan, clock
trees and repair. The top's figures rest on partition views written from the partition's floorplan, so
they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Save rate, accepted words over core cycles | 95% or more | 97.7% | bench run `workload` |
| Rate with one page a die in flight | shows that full rate needs two | 86.4% | bench run `nocache` |
| Partition cells after synthesis, `PAGES_PER_DIE` = 4 | about 14,000 | 14,470 | `make channel-synth`; sweep in runs/trial_synthesis.rst |
| Top cells after synthesis | about 16,000 | 19,817, 24% over, all in the 16 refetch records | `make top-synth`; runs/bench_records.rst |
| Partition setup WNS after placement | -0.5 ns or better | +0.896 ns | `make ci-flow`; runs/placement.rst |
| Top setup WNS after placement | -0.5 ns or better | +0.488 ns (commit 6e2df84), estimate | `make top-place`; runs/placement.rst |
| Partition utilization, cells over core less macros | 52% final | 35.9% placed, 1,000 x 1,065 um outline | `make channel-check`; doc/floorplan.rst |
| Status-to-redirect latency | 14 core cycles | 11 cycles by the RTL's cycle table | doc/top.rst (not yet measured in simulation) |
| CLK_CORE insertion and skew, CLK_FL insertion and skew | 5.1 / 0.8 ns, 4.5 / 0.6 ns | not built yet | |
| Trunk arrivals at the regional gates | within 150 ps | not built yet | |
| CLK_CORE flops behind a regional gate | 75% or more | not measured yet | |
| Port budgets (DMA 4.0 ns, PHY 4.0 / 4.5 ns, APB 18 ns) | as specified | constrained, `signoff run --early` passes sdc at both levels | `bash .ci/run` |
| Static IR drop | 3% per rail | not run yet | |
| Channels between partitions | 40 um or less | 40 um | `make top-check` |
| Mutants caught, all modules and control logic | 85% and 70% | 66.7% and 70% | `bash .ci/run`, listed in tb/pending |

## State

Closed:

- Specification, interface, unit chapters and review table (doc/).
- Murphi models of the ordering and replay rules (`make model`, outside CI): the message model and the
  pipeline model pass, and each counterexample they found is a testbench case.
- RTL of both levels at full size, with `PAGES_PER_DIE` = 4 set from trial synthesis.
- Self-checking testbench with a Python reference model: twelve runs, all passing, about 32 to 40 s
  together depending on machine load.
- Constraints of both levels in both modes, and our own Yosys and OpenROAD flow through global placement
  of both levels.

Open:

- Mutants: 20 of 30 caught over all modules, under the bar of 26 (tb/pending). The survivors and the
  cases still missing are in doc/verification.rst, Mutants.
- The top is 24% over its cell estimate, because a CLK_FL reset in mid-traffic needs sixteen refetch
  records at once (runs/bench_records.rst).
- The Murphi models do not count refetch records, and do not model slot reuse or the admission's
  extra cycle.
- Scan, clock trees, routing, GDS, views and a full `signoff run` of either level are not done, so
  nothing is signed off. The outline is not frozen.
- Coverage is not yet measured in CI, and no gate-level simulation has been run.

## Use

The tools are those installed on the machine: Yosys with read_slang, OpenROAD, Verilator, KLayout's
Python module, rumur (Debian's package, for `make model` only) and the `signoff` command, which is the
project's sign-off and which the checks need.

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks: lock, design and bench at both levels, the flow of `bbm_channel` through global placement, the floorplan check and `signoff run --early` at both levels; it ends with a line of passed and failed checks |
| `make bench` | the testbench's runs in Verilator |
| `make model` | the Murphi models |
| `make channel-place`, `make top-place` | synthesis, floorplan and global placement of a level |
| `make channel-check`, `make top-check` | the placed design against the floorplan targets |
| `scripts/size_sweep.sh` | trial synthesis of both levels for each `PAGES_PER_DIE` |

`build/` holds every output and is not committed; it may be a link to a folder elsewhere.
