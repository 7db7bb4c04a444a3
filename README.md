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

The picture shows the final layout (commit d6234f9), with routing and the
power grid left out. The specification is in [doc/](doc/): the design plan
(`doc/plan.rst`), the interface description (`doc/interface.rst`), the
integration notes (`doc/integration.rst`) and the design review
(`doc/design_review.rst`). Runs are recorded in [runs/](runs/). The tools
that run each step, and everything specific to them, are in
[tools/](tools/README.rst).

## Status: release 1.0

Release 1.0 is commit d6234f9. `make signoff SIGNOFF_FLAGS=--record` on a
clean checkout of that commit, with an empty build folder, gave **SIGNOFF
PASS** (27 checks passed, the rest not applicable) and passed every own
check; the run is recorded in `runs/013-release-1.0.rst` and its figures in
`runs/signoff.csv`. `signoff run signoff/rename_retire.toml --release` on the same layout at
commit 5d18f71, which adds the test for a surviving mutant, gave **SIGNOFF
PASS** (29 checks passed, lock and record among them; mutants 28 of 30 and
19 of 20). Later commits change documents only.

Nothing is open in `signoff/pending`. One project row there notes that the
locked limits plan 170,000 cells, twice the requirements' estimate of about
85,000, so the size check would pass a netlist far larger than the
specification intends. Power and static-drop figures rest on the
specification's macro power estimate and are estimates (`runs/008-macro-power-model.rst`).

## Targets and results

All figures are from the release run on commit d6234f9 (`runs/013-release-1.0.rst`).
(e) marks an estimate.

| target | limit | measured | state |
|---|---|---|---|
| clock | 833.3 ps at SS, 0.63 V, 100 C | setup +17.6 ps (SS), hold +5.1 ps (FF); shift setup +290.8 ps | met |
| rename throughput | 7.95 micro-ops a cycle | 8.0 | met |
| retire throughput | 7.95 micro-ops a cycle | 8.0 | met |
| walk | 1 row a cycle | 1.0 | met |
| cells | about 85,000 (W nearest, range 192 to 512) | 78,460 at W = 512 | W = 512 |
| outline | 1.6:1, 63% at RTL freeze, die at most 25,003 um2 | core 194.40 x 121.50 um, die 198.72 x 125.82 um (25,003 um2), 62.58% of the final netlist | met |
| clock-gated flops | 92% | 97.88% synthesized and routed | met |
| SLVT cells | 25% | 10.15% synthesized, 6.01% routed | met |
| static IR drop | 2.4% at full load, each rail | 1.89% VDD, 1.81% VSS (e); shifted bumps 1.90% and 1.86% (e) | met |
| full-load power | none | 72.2 mW, of which 31.1 mW macros (e) | n/a |
| idle standard-cell power | 15% of full load | 10.7% (4.38 of 41.02 mW) (e) | met |
| quarter-load standard-cell power | 40% of full load | 37.5% (15.40 of 41.02 mW) (e) | met |
| DRC, LVS, routing, electrical | clean | clean | met |
| coverage | 90% lines and branches | 100% and 99.5% | met |
| mutants | 85% of 30, 70% of 20 | 90% and 95%; 93% (28 of 30) in the `--release` run with the added test | met |
| scan | 16 chains, chain 15 on ring_clk | 16 chains of 737 to 738 flops and 126, shifted on the routed netlist | met |
| reset | no register unknown after reset | RTL and routed netlist | met |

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
| `make views` | hand-off views into `build/views/`; `make views-check` reads them back |
| `make signoff` | synthesis, layout to GDS, views, the whole sign-off run and every own check; fails unless sign-off says SIGNOFF PASS and every own check passes; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |

Only `SIGNOFF PASS` from `signoff run signoff/rename_retire.toml` signs the
block off. What is open stands in `signoff/pending`.
