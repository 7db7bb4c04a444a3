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
power grid left out; the release 1.2 ECO adds 14 cells to it and moves none. The specification is in [doc/](doc/): the design plan
(`doc/plan.rst`), the interface description (`doc/interface.rst`), the
integration notes (`doc/integration.rst`) and the design review
(`doc/design_review.rst`). Runs are recorded in [runs/](runs/). The tools
that run each step, and everything specific to them, are in
[tools/](tools/README.rst).

## Status: release 1.2 signed off

Release 1.2 adds the retire hold, CONTROL bit 2 (`retire_hold`): while the
core domain sees it set, no reorder-buffer row starts to retire, and
completions, redirects, walks and renaming go on
(`doc/interface.rst`, section Retire hold). No port changes. The ring node
gains one register (`u_ring.retire_hold`) and the core domain its two-stage
synchronizer (`u_retire_hold_sync`). The change is an ECO on the routed
database of release 1.1: `rtl/`, `tb/`, `constraints/` and `flow/` stay as
release 1.1 left them, `eco/` holds the RTL and testbench patches and the ECO
stages, and `make` rebuilds release 1.1 before it applies them
(`runs/017-release-1.2-retire-hold-eco.rst`).

Release 1.2 is commit e3c4213 (its design; later commits add records, one
own check and a GDS comparison, and take two rows out of `signoff/pending`;
no file that synthesis, the layout or the sign-off configurations read
changes).
`make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit d8f8ebf,
with an empty build folder and nothing else running on the machine, rebuilt
release 1.1, applied the ECO and ended with exit status 0 after 3 h 43 min:
**SIGNOFF PASS** on both configurations, `signoff/rename_retire.toml` on the
rebuilt release 1.1 layout (28 passed) and `signoff/rename_retire_eco.toml`
on the ECO layout (29 passed: frozen, equiv, rtl and the goals among them),
both records equal to the committed `runs/signoff.csv`, and all 14 steps
passed, every own check on both layouts among them (run record, section The
clean run). The rebuilt databases and DEF files equal those of the earlier
builds byte for byte, and their GDS streams record for record with the
dates left out (`make gds-compare`). `--release` gave **SIGNOFF PASS** on
both configurations on that same layout, built by an earlier clean run of
e3c4213: base 29 passed, record among them, which shows the frozen design
unchanged; ECO 30 passed, record 18 of 18. Both were run again on the
rebuild of d8f8ebf and passed: base 29 passed, ECO 30 passed, each with its
record check. Release 1.1 (commit 5e96325)
stays signed off as the previous release. The frozen check counts 14 cells
added (goal at most 40), 2 removed (the old read-back logic, excepted with its reason), 0 resized, 0
moved (goal 0) and 47 nets rerouted; placement, pins, pin order and outline
are unchanged, and the abstract equals release 1.1's.

DRC: the whole ECO run and ten seeded draws, each with its own `--out`, drew
all 34 windows that hold an ECO cell or a rerouted wire, and 208 of the die's
260 windows, with no judged marker (seeds chosen by the windows they cut;
run record, section DRC windows of the ECO). The router's own DRC report of
the ECO route lists no violation on the whole die (`make eco-route-drc`).
The one row in `signoff/pending` notes that the locked limits plan 170,000
cells, twice the requirements' estimate of about 85,000, so the size check
would pass a netlist far larger than the specification intends. Power and
static-drop figures rest on the specification's macro power estimate and are
estimates (`runs/008-macro-power-model.rst`).

Open: 52 of the die's 260 windows, none of them holding an ECO cell or wire,
were drawn by no DRC run on the ECO layout; the mutants check's three
survivors (numbers 9, 14 and 101, all in release 1.1 lines) have no better
test, and were judged unobservable at the ports by reading, not by a proof
(`runs/013-release-1.0.rst`); the cell-count row above.

Release 1.1 is commit 5e96325 (`runs/015-release-1.1.rst`,
`runs/016-release-1.1-clock-root.rst`): `make signoff SIGNOFF_FLAGS=--record`
on a clean checkout gave **SIGNOFF PASS** and passed every own check, and
`--release` passed on the same layout. Release 1.0 is commit d6234f9
(`runs/013-release-1.0.rst`).

## Targets and results

Release 1.1 figures are from its release run on commit 5e96325
(`runs/016-release-1.1-clock-root.rst`), release 1.2 figures from the clean
run of commit d8f8ebf: its whole sign-off run and own checks of the ECO
layout, whose figures equal those of the earlier ECO runs at commits 1ab774e
and e3c4213
(`runs/017-release-1.2-retire-hold-eco.rst`). (e) marks an estimate.

| target | limit | release 1.1 | release 1.2 | state (1.2) |
|---|---|---|---|---|
| clock | 833.3 ps at SS, 0.63 V, 100 C | setup +40.6 ps (SS), hold +8.4 ps (FF); shift setup +292.6 ps | setup +41.0 ps (SS), hold +6.7 ps (FF); shift setup +296.7 ps | met |
| cell area | at most 12,400 um2 (goal of release 1.1) | 12,262.9 um2 | 12,264.7 um2 | met |
| full-load power | at most 70.5 mW (goal of release 1.1) | 69.65 mW (e) | 69.66 mW (e) | met |
| idle standard-cell power | 15% of full load | 9.7% | 9.7% (3.74 of 38.49 mW) (e) | met |
| quarter-load standard-cell power | 40% of full load | 37.0% | 37.0% (14.23 of 38.49 mW) (e) | met |
| ECO size | at most 40 cells added apart from fill, no start cell moved | n/a | 14 added, 2 removed, 0 resized, 0 moved, 47 nets rerouted | met |
| abstract | unchanged from release 1.1 | n/a | outline and all 1,652 pins equal | met |
| rename, retire, walk throughput | 7.95, 7.95 micro-ops and 1 row a cycle | 8.0, 8.0, 1.0 | 8.0, 8.0, 1.0 | met |
| cells | about 85,000 (W nearest, range 192 to 512) | 78,460 at W = 512 (91,449 placed) | 78,475 (91,461 placed) | W = 512 |
| outline | 1.6:1, 63% at RTL freeze, die at most 25,003 um2 | core 194.40 x 121.50 um, die 198.72 x 125.82 um | unchanged | met |
| clock tree | none | 727 cells, latency 275 ps, skew 52.3 ps, port skew 26.3 ps (SS), 6.14 mW (e) | unchanged tree; latency 274.9 ps, skew 52.2 ps, port skew 26.3 ps (SS), 6.15 mW (e) | n/a |
| clock-gated flops | 92% | 97.88% | passed (own check) | met |
| SLVT cells | 25% | 9.12% routed | passed (own check) | met |
| static IR drop | 2.4% at full load, each rail | 1.81% VDD, 1.72% VSS; shifted 1.81%, 1.77% (e) | 1.81% VDD, 1.72% VSS; shifted 1.81%, 1.77% (e) | met |
| DRC | clean | 0 judged markers on 52 of 260 windows | 0 judged markers in 11 runs on 208 of 260 windows, all 34 ECO windows among them; router's DRC of the ECO route clean | met |
| LVS, routing, electrical | clean | clean | clean | met |
| coverage | 90% lines and branches | 100% and 99.5% | 100% and 99.5% | met |
| mutants | 85% of 30, 70% of 20 | 93% and 95% | 93% and 95% | met |
| scan | 16 chains, chain 15 on ring_clk | 737 to 738 flops and 126 | 737 to 739 and 127, shifted on the routed netlist | met |
| reset | no register unknown after reset | RTL and routed netlist | RTL and routed netlist | met |
| view read-back | own check | passed | passed | met |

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
| `make eco-layout` | the release 1.2 ECO on the routed release 1.1 database: patched copy, its synthesis, patch, placement, scan, route, timing, fill and stream-out into `build/eco/` and the flow's `eco` variant |
| `make signoff` | synthesis, layout to GDS, views, the whole sign-off run and every own check of release 1.1, then the ECO, its views, its whole sign-off run, its own checks, the abstract comparison and the router's DRC report of the ECO route; fails unless both sign-off runs say SIGNOFF PASS and every own check passes; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make gds-compare GDS_FIRST=A GDS_SECOND=B` | two GDS streams compared record by record with their dates left out, for comparing two builds of one layout |

Only `SIGNOFF PASS` from `signoff run signoff/rename_retire.toml` (release
1.1) and `signoff run signoff/rename_retire_eco.toml` (release 1.2) signs the
block off. What is open stands in `signoff/pending`.
