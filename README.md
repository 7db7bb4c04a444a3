# rename_retire

`rename_retire` is the rename and retire partition of an eight-wide
out-of-order server core. Each cycle it renames one group of up to eight
micro-ops through a 64-entry map table with 24 read ports, draws their
physical tags from eight free-list banks, tracks unwritten tags in a busy
table, records the group in one row of a reorder buffer held in 16
`fakeregfile_64x64` macros, and retires one finished row. On a branch
redirect or an exception it walks the reorder buffer back from the tail, one
row a cycle, and restores the map. A control ring on its own 100 MHz clock
sets the configuration and reads the event counters. The block is one flat
ASAP7 level at 1.2 GHz (833.3 ps at SS, 0.63 V, 100 C), with W = 512
reorder-buffer entries.

![Routed block: rename-record macros along the north edge, retire-record macros at the south corners, keep-out at the north-east corner](doc/layout.png)

The picture shows the release 1.1 layout (commit 5e96325), with routing and the
power grid left out. The specification is in [doc/](doc/): the design plan
(`doc/plan.rst`), the interface description (`doc/interface.rst`), the
integration notes (`doc/integration.rst`) and the design review
(`doc/design_review.rst`). Runs are recorded in [runs/](runs/). The tools
that run each step, and everything specific to them, are in
[tools/](tools/README.rst).

## Status: release 1.1

Release 1.1 is commit 5e96325. It takes back area and power that repair and
the clock tree spent in release 1.0, with the function, outline, port budgets
and targets unchanged (`runs/015-release-1.1.rst`, `runs/016-release-1.1-clock-root.rst`).
`make signoff SIGNOFF_FLAGS=--record` on a clean checkout of that commit,
with an empty build folder, gave **SIGNOFF PASS** (28 checks passed, lock
among them, the rest not applicable), met both goals of the locked limits and
passed every own check; its figures are in `runs/signoff.csv`.
`signoff run signoff/rename_retire.toml --release` on the same layout, in the
same clone, gave **SIGNOFF PASS** (29 passed, record among them, 18 of 18).

A first release run of release 1.1 (commit 24eced4) had passed sign-off but
failed the view read-back: the ring_clk pin drove the ring's clock gates
directly, so the block's ring timing followed the driver outside and the
model's minimum period lay 15.0 ps below the block without drivers. Each
clock pin now drives a single root buffer, and the read-back passes, with
the bare ring_clk periods within 0.8 ps of the block (`runs/016-release-1.1-clock-root.rst`). Release 1.0 (commit d6234f9,
`runs/013-release-1.0.rst`) stays buildable from its own commit. Later
commits change documents only.

The one project row in `signoff/pending` notes that the locked limits plan
170,000 cells, twice the requirements' estimate of about 85,000, so the size
check would pass a netlist far larger than the specification intends. Power
and static-drop figures rest on the specification's macro power estimate and
are estimates (`runs/008-macro-power-model.rst`).

## Targets and results

Release 1.0 figures are from the release run on commit d6234f9
(`runs/013-release-1.0.rst`), release 1.1 figures from the release run on
commit 5e96325 (`runs/016-release-1.1-clock-root.rst`). (e) marks an estimate.

| target | limit | release 1.0 | release 1.1 | state (1.1) |
|---|---|---|---|---|
| clock | 833.3 ps at SS, 0.63 V, 100 C | setup +17.6 ps (SS), hold +5.1 ps (FF); shift setup +290.8 ps | setup +40.6 ps (SS), hold +8.4 ps (FF); shift setup +292.6 ps | met |
| cell area | at most 12,400 um2 (goal of release 1.1) | 12,813.1 um2 | 12,262.9 um2 | met |
| full-load power | at most 70.5 mW (goal of release 1.1) | 72.16 mW, of which 31.13 mW macros (e); 69.5 mW with macros by access rate (e) | 69.65 mW, of which 31.17 mW macros (e); 67.0 mW with macros by access rate (e) | met |
| idle standard-cell power | 15% of full load | 10.7% (4.38 of 41.02 mW) (e) | 9.7% (3.73 of 38.48 mW) | met |
| quarter-load standard-cell power | 40% of full load | 37.5% (15.40 of 41.02 mW) (e) | 37.0% (14.22 of 38.48 mW) | met |
| rename throughput | 7.95 micro-ops a cycle | 8.0 | 8.0 | met |
| retire throughput | 7.95 micro-ops a cycle | 8.0 | 8.0 | met |
| walk | 1 row a cycle | 1.0 | 1.0 | met |
| cells | about 85,000 (W nearest, range 192 to 512) | 78,460 at W = 512 | 78,460 at W = 512 (91,449 placed) | W = 512 |
| outline | 1.6:1, 63% at RTL freeze, die at most 25,003 um2 | core 194.40 x 121.50 um, die 198.72 x 125.82 um (25,003 um2), 62.58% of the final netlist | unchanged | met |
| clock tree | none | 932 BUFx12, latency 329 ps, skew 40.7 ps (SS), 8.11 mW (e) | 727 BUFx4f to BUFx12 (one a root buffer at the ring_clk pin), latency 275 ps, port skew 26.3 ps (SS), 6.14 mW (e) | n/a |
| clock-gated flops | 92% | 97.88% synthesized and routed | 97.88% | met |
| SLVT cells | 25% | 10.15% synthesized, 6.01% routed | 10.15% synthesized, 9.12% routed | met |
| static IR drop | 2.4% at full load, each rail | 1.89% VDD, 1.81% VSS (e); shifted bumps 1.90% and 1.86% (e) | 1.81% VDD, 1.72% VSS (e); shifted bumps 1.81% and 1.77% (e) | met |
| DRC | clean | 0 judged markers; the kit deck ran on 52 of the die's 260 windows of 10 um, and ten seeded draws took it to 200 windows (76.9%, `runs/014-drc-coverage.rst`) | 0 judged markers on 52 windows | met |
| LVS | clean | clean; the GDS's metal and vias traced to the cells' pins, no device extracted (the kit has no LVS deck), register files as black boxes by their LEF pins | the same | met |
| routing, electrical | clean | 0 router violations, no slew, capacitance or fanout miss | the same | met |
| coverage | 90% lines and branches | 100% and 99.5% | 100% and 99.5% | met |
| mutants | 85% of 30, 70% of 20 | 90% and 95%; 93% (28 of 30) in the `--release` run with the added test | 93% and 95% | met |
| scan | 16 chains, chain 15 on ring_clk | 16 chains of 737 to 738 flops and 126, shifted on the routed netlist | the same, chains ordered by leaf clock | met |
| reset | no register unknown after reset | RTL and routed netlist | RTL and routed netlist | met |
| view read-back | own check: models within their band of the block | passed | passed; every bare row within 1.6 ps of the block | met |

## Building

The project needs the machine's installed tools: the `signoff` command (the
project's sign-off), the synthesis, place-and-route, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), the OpenROAD
flow scripts in `$FLOW_HOME` and the ASAP7 kit. `build/` is scratch space;
every result is rebuilt from the committed files.

| command | what it does |
|---|---|
| `make ci` | the test command: RTL checks, bench and mutants, synthesis, layout through detailed routing, early constraint checks, the floorplan check, the flow gate, equivalence, reset from unknown and scan shift |
| `make synth` | synthesis of the whole block into `build/synth/` |
| `make pnr-route` | floorplan, placement, clock tree and routing into `build/pnr/` |
| `make bench` | the testbench on the RTL through the sign-off command |
| `make checks` | the quick own checks (netlist shares, utilization, scan shift, reset from unknown) |
| `make census` | cells and area of the routed netlist by origin (synthesis, repair, hold, tree, ports) and hold chains by the pin they end at |
| `make views` | hand-off views into `build/views/`; `make views-check` reads them back |
| `make signoff` | synthesis, layout to GDS, views, the whole sign-off run and every own check; fails unless sign-off says SIGNOFF PASS and every own check passes; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |

Only `SIGNOFF PASS` from `signoff run signoff/rename_retire.toml` signs the
block off. What is open stands in `signoff/pending`.
