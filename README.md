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
ASAP7 level at 1.2 GHz (833.3 ps at SS, 0.63 V, 100 C), with W = 448
reorder-buffer entries.

![Routed block: rename-record macros along the north edge, retire-record macros at the south corners, keep-out at the north-east corner](doc/layout.png)

The specification is in [doc/](doc/): the design plan (`doc/plan.rst`), the
interface description (`doc/interface.rst`), the integration notes
(`doc/integration.rst`) and the design review (`doc/design_review.rst`). Runs
are recorded in [runs/](runs/). The tools that run each step, and everything
specific to them, are in [tools/](tools/README.rst).

## Status

The block is **not signed off**. The first whole sign-off run (record
`runs/004-first-signoff.rst`, on the layout of commit 00d718d) passed 26
checks, timing among them in both modes at every corner, and failed three:
crossings (since listed, and passing on their own), static IR drop and the
record. The open items, with their figures, are in `signoff/pending`:

* static IR drop of 95.6% (VDD) and 73.9% (VSS) against 2.4%, cause not yet
  found, and the shifted-bump analysis not run;
* standard-cell power at quarter load 47.8% and at idle 18.9% of full load,
  against 40% and 15%;
* the record of sign-off figures, which needs a clean whole run.

The block is one flat level, so there is no flat timing across levels to
check.

## Targets and results

Figures from the whole sign-off run of `runs/004-first-signoff.rst` (layout
of commit 00d718d) unless another run is named. Power figures rest on the
macro power estimate of 1.8 mW a macro and are estimates.

| target | limit | measured | state |
|---|---|---|---|
| clock | 833.3 ps at SS, 0.63 V, 100 C | setup +24.0 ps (SS), hold +8.7 ps (FF) | met |
| shift mode | 10 ns | setup +235.9 ps, hold +8.7 ps | met |
| rename throughput | 7.95 micro-ops a cycle | 8.0 | met |
| retire throughput | 7.95 micro-ops a cycle | 8.0 | met |
| walk | 1 row a cycle, N + 8 cycles | 1.0 row a cycle, N + 6 | met |
| cells | about 85,000 (W nearest) | 82,107 at W = 448 (run 001) | W = 448 |
| utilization | 63% of the core outside the keep-out | 62.76% as synthesized | met |
| outline | 1.6:1 | core 196.56 x 122.85 um, die 200.88 x 127.17 um | met |
| clock-gated flops | 92% | 97.9% (run 001) | met |
| SLVT cells | 25% | 6.1% synthesized, 7.1% routed | met |
| static IR drop | 2.4% at full load | 95.6% VDD, 73.9% VSS | open |
| idle standard-cell power | 15% of full load | 18.9% (7.19 of 38.10 mW) | open |
| quarter-load standard-cell power | 40% of full load | 47.8% (18.20 of 38.10 mW) | open |
| DRC, LVS, routing | clean | clean | met |
| coverage | 90% lines and branches | 100% and 90.7% | met |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (run 002) | met |

## Building

The project needs the machine's installed tools: the `signoff` command (the
project's sign-off), the synthesis, place-and-route, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), the OpenROAD
flow scripts in `$FLOW_HOME` and the ASAP7 kit. `build/` is scratch space;
every result is rebuilt from the committed files.

| command | what it does |
|---|---|
| `make ci` | the test command: RTL checks, bench and mutants, synthesis, layout through detailed routing, early constraint checks, the floorplan check, the flow gate and equivalence |
| `make synth` | synthesis of the whole block into `build/synth/` |
| `make pnr-route` | floorplan, placement, clock tree and routing into `build/pnr/` |
| `make bench` | the testbench on the RTL through the sign-off command |
| `make signoff` | a clean rebuild to GDS and the whole sign-off run |

Only `SIGNOFF PASS` from `signoff run signoff/rename_retire.toml` signs the
block off. What is open stands in `signoff/pending`.
