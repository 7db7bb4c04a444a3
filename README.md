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
ASAP7 level, with W = 512 reorder-buffer entries. Release 1.2 runs
`core_clk` at 1.2 GHz and release 2.0, the speed grade that main builds, at
1.3 GHz (769.2 ps at SS, 0.63 V, 100 C).

![Routed block: rename-record macros along the north edge, retire-record macros at the south corners, keep-out at the north-east corner](doc/layout.png)

The picture shows the release 1.1 layout (commit 5e96325), with routing and the
power grid left out; the release 1.2 ECO adds 14 cells to it and moves none.
Release 2.0 keeps its outline, keep-out and pins. The specification is in [doc/](doc/): the design plan
(`doc/plan.rst`), the interface description (`doc/interface.rst`), the
integration notes (`doc/integration.rst`) and the design review
(`doc/design_review.rst`). Runs are recorded in [runs/](runs/). The tools
that run each step, and everything specific to them, are in
[tools/](tools/README.rst).

## Releases

| release | clock | state | rebuilt by |
|---|---|---|---|
| 2.0 | 1.3 GHz | in progress on main, not signed off | `make signoff` on main |
| 1.2 | 1.2 GHz | signed off (design commit e3c4213) | `make signoff` on a checkout of commit f8f8ff3 |
| 1.1 | 1.2 GHz | signed off, superseded by 1.2 | `make signoff` on a checkout of commit 5e96325 |

Release 2.0 folds the retire hold of release 1.2 (CONTROL bit 2,
`doc/interface.rst`, section Retire hold) into the RTL and implements the
block again at 1.3 GHz, inside the same outline and with the same pins. The
core-clock port budgets scale with the period: `dec_` 346 ps, `dis_` 309 ps,
`exe_` 420 ps and `cmt_` 388 ps. Its sign-off configuration is
`signoff/rename_retire_1300.toml`. Release 1.2, an ECO on the routed
database of release 1.1, remains the signed-off release; its records are in
`runs/017-release-1.2-retire-hold-eco.rst`.

## Status of release 2.0

Not signed off. The RTL with the retire hold passes the bench under the new
configuration; trial layouts at 1.3 GHz come next. What is open stands in
`signoff/pending`.

## Targets and results

Release 1.2 figures are from the clean run of commit d8f8ebf
(`runs/017-release-1.2-retire-hold-eco.rst`). (e) marks an estimate.

| target | release 2.0 limit | release 1.2 (1.2 GHz) | release 2.0 (1.3 GHz) |
|---|---|---|---|
| clock | 769.2 ps at SS, 0.63 V, 100 C (833.3 ps in 1.2) | setup +41.0 ps (SS), hold +6.7 ps (FF); shift setup +296.7 ps | not measured |
| full-load power | at most 79.0 mW (70.5 mW in 1.2) | 69.66 mW (e) | not measured |
| idle standard-cell power | 15% of full load | 9.7% (e) | not measured |
| quarter-load standard-cell power | 40% of full load | 37.0% (e) | not measured |
| rename, retire, walk throughput | 7.95, 7.95 micro-ops and 1 row a cycle | 8.0, 8.0, 1.0 | not measured |
| cells | about 85,000 (W nearest, range 192 to 512) | 78,475 at W = 512 | not measured |
| outline | die at most 25,003 um2 | core 194.40 x 121.50 um, die 198.72 x 125.82 um | the same (frozen) |
| abstract | equal to release 1.2 | n/a | not measured |
| clock-gated flops | 92% | 97.86% | not measured |
| SLVT cells | 25% | 9.12% | not measured |
| static IR drop | 2.4% at full load, each rail, nominal and shifted bumps | 1.81% VDD, 1.72% VSS; shifted 1.81%, 1.77% (e) | not measured |
| DRC | clean | 0 judged markers on 208 of 260 windows | not measured |
| LVS, routing, electrical | clean | clean | not measured |
| coverage | 90% lines and branches | 100% and 99.5% | not measured |
| mutants | 85% of 30, 70% of 20 | 93% and 95% | not measured |
| scan | 16 chains, chain 15 on ring_clk | 737 to 739 flops and 127 | not measured |
| reset | no register unknown after reset | RTL and routed netlist | not measured |
| view read-back | own check | passed | not measured |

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
| `make gds-compare GDS_FIRST=A GDS_SECOND=B` | two GDS streams compared record by record with their dates left out, for comparing two builds of one layout |

Only `SIGNOFF PASS` from `signoff run signoff/rename_retire_1300.toml` signs
release 2.0 off. What is open stands in `signoff/pending`.
