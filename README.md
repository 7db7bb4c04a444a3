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

LAYOUT_PICTURE

The specification is in [doc/](doc/): the design plan (`doc/plan.rst`), the
interface description (`doc/interface.rst`) and the design review
(`doc/design_review.rst`). Runs are recorded in [runs/](runs/).

## Status

STATUS

## Targets and results

RESULTS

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
