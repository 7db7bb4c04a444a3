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
ASAP7 level with W = 512 reorder-buffer entries. Release 2.0, which main
builds, runs `core_clk` at 1.3 GHz (769.2 ps at SS, 0.63 V, 100 C);
release 1.2 ran it at 1.2 GHz.

![Routed block: rename-record macros along the north edge, retire-record macros at the south corners, keep-out at the north-east corner](doc/layout.png)

The picture shows the release 2.0 layout, with routing and the power grid
left out. The specification is in
[doc/](doc/): the design plan (`doc/plan.rst`), the interface description
(`doc/interface.rst`), the integration notes (`doc/integration.rst`) and the
design review (`doc/design_review.rst`). Runs are recorded in
[runs/](runs/). The tools that run each step, and everything specific to
them, are in [tools/](tools/README.rst).

## Releases

| release | clock | state | rebuilt by |
|---|---|---|---|
| 2.0 | 1.3 GHz | sign-off and release bars passed (commit ce812f5); one own check open | `make signoff` on main |
| 1.2 | 1.2 GHz | signed off (design commit e3c4213) | `make signoff` on a checkout of commit f8f8ff3 |
| 1.1 | 1.2 GHz | signed off, superseded by 1.2 | `make signoff` on a checkout of commit 5e96325 |

Release 2.0 holds the retire hold of release 1.2 (CONTROL bit 2, interface
description, section Retire hold) in its RTL and implements the block again
at 1.3 GHz inside the same outline, with the same pins. The core-clock port
budgets scale with the period: `dec_` 346 ps, `dis_` 309 ps, `exe_` 420 ps
and `cmt_` 388 ps. The decode input and skid registers have a clock gate for
each 64-bit slot, the clock-tree hook sizes the tree buffers that take hung
clock gates, and the pin script fixes every pin where release 1.2's
abstract has it (design plan, sections Clock tree, Timing at 1.3 GHz and
Floorplan; `runs/018-release-2.0-trials.rst`). Its sign-off configuration
is `signoff/rename_retire_1300.toml`. Release 1.2, an ECO on the routed
database of release 1.1, stays the signed-off 1.2 GHz release; its ECO
stages are at its own commit (`runs/017-release-1.2-retire-hold-eco.rst`).

## Status of release 2.0

Release 2.0 is commit ce812f5. Its layout is that of commit 6ad608b, the
first release 2.0 run: the routed database and DEF have the same MD5 and
the GDS streams are equal record for record. The shift-mode constraints now
time `scan_en` against both clocks and bound the crossings by the
functional period, and the locked limits plan 85,000 cells.

`make signoff SIGNOFF_FLAGS=--record` ran on a fresh clone and gave
**SIGNOFF PASS** for `rename_retire_1300` (28 passed) and recorded its rows
in `runs/signoff.csv`. `--release` on the same layout then gave
**SIGNOFF PASS** (29 passed, record 18 of 18). DRC ran on 204 of the die's
260 windows in ten runs on this layout with no judged marker
(`runs/020-release-2.0-shift-scan-enable.rst`, `runs/019-release-2.0.rst`).

Nine of the ten own checks passed: netlist shares, utilization, scan shift
through 16 chains, reset from unknown on RTL and netlist, the abstract
against release 1.2's, the shifted-bump drop and the idle and quarter-load
power. Open:

* The view read-back. One of its 64 rows lies outside its band: the slow
  timing model's `core_clk` minimum period without drivers leaves 8.5 ps
  less slack than the block, where 7 ps is allowed. The model errs on the
  pessimistic side.
* Six leaf buffers of the clock tree drive no load, left by the hook that
  re-hangs input-register gates.
* The mutants check's three survivors (numbers 9, 14 and 101) have no
  better test, and the bench is locked.
* 56 of the die's 260 windows were drawn by no DRC run.
* `scan_en` is timed only in sign-off. The flow's constraints hold it at 0,
  so its hold paths get no repair; the worst has 6.1 ps at FF.

The first two stand in `signoff/pending`. Power and static-drop figures
rest on the specification's macro estimate of 1.95 mW a register file and
are estimates.

## Targets and results

Release 2.0 figures are from the release run of commit ce812f5
(`runs/020-release-2.0-shift-scan-enable.rst`), release 1.2 figures from its clean run of
commit d8f8ebf (`runs/017-release-1.2-retire-hold-eco.rst`). (e) marks an
estimate that rests on the macro power estimate.

| target | limit (release 2.0) | release 1.2 (1.2 GHz) | release 2.0 (1.3 GHz) | state (2.0) |
|---|---|---|---|---|
| clock | 769.2 ps at SS, 0.63 V, 100 C (833.3 ps in 1.2) | setup +41.0 ps (SS), hold +6.7 ps (FF); shift setup +296.7 ps | setup +31.3 ps (SS), hold +8.4 ps (FF); shift setup +230.8 ps, shift hold +6.1 ps (FF, `scan_en`) | met |
| port budgets | dec 346, dis 309, exe 420, cmt 388 ps | 375, 335, 455, 420 ps | met in the slack check | met |
| full-load power | at most 79.0 mW | 69.66 mW (e) | 75.33 mW (e) | met |
| idle standard-cell power | 15% of full load | 9.7% (e) | 11.8% (e) | met |
| quarter-load standard-cell power | 40% of full load | 37.0% (e) | 38.9% (e) | met |
| rename, retire, walk throughput | 7.95, 7.95 micro-ops and 1 row a cycle | 8.0, 8.0, 1.0 | 8.0, 8.0, 1.0 | met |
| cells | about 85,000 (W nearest, range 192 to 512); the size check allows 127,500 | 78,475 at W = 512 | 78,679 at W = 512 (91,135 placed, 12,363.7 um2) | W = 512 |
| outline | die at most 25,003 um2 | core 194.40 x 121.50 um, die 198.72 x 125.82 um | the same | met |
| abstract | equal to release 1.2 (outline and every pin) | n/a | outline and all 1,652 pins equal | met |
| clock tree | none | skew 52.2 ps, latency 274.9 ps, port skew 26.3 ps (SS) | skew 38.7 ps, latency 286.0 ps, port skew 21.2 ps (SS; 26.7 ps in shift with the `scan_en` registers), 7.43 mW (e) | n/a |
| clock-gated flops | 92% | 97.86% | 97.86% | met |
| SLVT cells | 25% | 9.12% | 12.56% | met |
| static IR drop | 2.4% at full load, each rail, nominal and shifted bumps | 1.81% VDD, 1.72% VSS; shifted 1.81%, 1.77% (e) | 1.87% VDD, 1.84% VSS; shifted 1.86%, 1.87% (e) | met |
| DRC | clean | 0 judged markers on 208 of 260 windows | 0 judged markers on 204 of 260 windows in 10 runs; router clean | met |
| LVS, routing, electrical | clean | clean | clean | met |
| coverage | 90% lines and branches | 100% and 99.5% | 100% and 99.5% | met |
| mutants | 85% of 30, 70% of 20 | 93% and 95% | 93% and 95% | met |
| scan | 16 chains, chain 15 on ring_clk; `scan_en` within 4 ns against each clock in shift | 737 to 739 flops and 127; `scan_en` untimed | 737 to 738 flops and 127, shifted on the routed netlist; `scan_en` setup +3,859.4 ps (SS), hold +6.1 ps (FF) | met |
| reset | no register unknown after reset | RTL and routed netlist | RTL and routed netlist | met |
| view read-back | own check | passed | one row of 64 outside its band (model 8.5 ps pessimistic on the core_clk minimum period, SS, no drivers) | open |

## Building

The project needs the machine's installed tools: the `signoff` command (the
project's sign-off), the synthesis, place-and-route, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), the OpenROAD
flow scripts in `$FLOW_HOME` and the ASAP7 kit. `build/` is scratch space;
every result is rebuilt from the committed files.

| command | what it does |
|---|---|
| `make ci` | the test command: RTL checks, bench, coverage and mutants, synthesis, layout through detailed routing, early constraint checks, the floorplan check, the flow gate, equivalence, reset from unknown and scan shift |
| `make synth` | synthesis of the whole block into `build/synth/` |
| `make pnr-route` | floorplan, placement, clock tree and routing into `build/pnr/` |
| `make bench` | the testbench on the RTL through the sign-off command |
| `make checks` | the quick own checks (netlist shares, utilization, scan shift, reset from unknown) |
| `make paths` | failing or near ends of a layout stage by path class |
| `make scan-enable-slacks` | the worst setup and hold from `scan_en` to each clock in shift mode, on a sign-off run's parasitics |
| `make timer-table` | sign-off's reported paths beside the flow timer's slack at the same ends |
| `make census` | cells and area of the routed netlist by origin (synthesis, repair, hold, tree, ports) and hold chains by the pin they end at |
| `make views` | hand-off views into `build/views/`; `make views-check` reads them back and `make abstract` compares the abstract with release 1.2's |
| `make signoff` | synthesis, layout to GDS, views, the whole sign-off run and every own check; fails unless sign-off says SIGNOFF PASS and every own check passes; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make gds-compare GDS_FIRST=A GDS_SECOND=B` | two GDS streams compared record by record with their dates left out, for comparing two builds of one layout |

Only `SIGNOFF PASS` from `signoff run signoff/rename_retire_1300.toml` signs
release 2.0 off. What is open stands in `signoff/pending`.
