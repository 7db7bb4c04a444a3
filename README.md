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

The picture shows the routed layout of commit 2a7b818, without the M8 and M9
meshes. The specification is in [doc/](doc/): the design plan (`doc/plan.rst`), the
interface description (`doc/interface.rst`), the integration notes
(`doc/integration.rst`) and the design review (`doc/design_review.rst`). Runs
are recorded in [runs/](runs/). The tools that run each step, and everything
specific to them, are in [tools/](tools/README.rst).

## Status

The block is **not signed off**. The last whole sign-off runs are recorded in
`runs/007-whole-runs-w512.rst`: the run on the layout of commit 2a7b818 ended
SIGNOFF OPEN (27 checks passed, only the static IR drop open), and the run on
the layout of commit abca637 failed the electrical check on 60 scan-enable
pins (slew) and 3 unbuffered input ports. The flow now repairs slew with a
margin and restores port buffers before routing. On that layout (commit
cb37dba) `--only slack,electrical` gave slack 36 of 36 and electrical 12 of
13: the slew misses are gone, but `dis_ready` meets logic with no buffer,
because the repair after global routing took its buffer off again. A whole
run has not been made since. Open items, with their figures, are in `signoff/pending`:

* static IR drop 5.7% (VDD) and 5.7% (VSS) against 2.4%, and 5.8% and 8.4%
  with the bump array shifted by half a pitch; 134 of the 174 mW are macro
  power, because the power check adds the specification's 1.8 mW a macro to
  the kit Liberty's clock-pin energy (see the limits note in
  `runs/005-meshed-grid.rst`);
* standard-cell power at quarter load 42.1% of full load, against 40%;
* the `dis_ready` port buffer (electrical) and the record of a whole run on
  the current layout.

The block is one flat level, so there is no flat timing across levels to
check. The outline is that of W = 512: core 194.40 x 121.50 um, die
198.72 x 125.82 um.

## Targets and results

Timing, coverage and mutants are from the whole sign-off run on the layout
of commit 2a7b818, IR drop from the run on commit abca637 (both in
`runs/007-whole-runs-w512.rst`), power ratios from `scripts/power_ratios.py`
on the commit abca637 layout, and synthesis figures from the current commit. Power figures
rest on the macro power estimate and are estimates.

| target | limit | measured | state |
|---|---|---|---|
| clock | 833.3 ps at SS, 0.63 V, 100 C | setup +36.8 ps (SS), hold +3.7 ps (FF) | met |
| rename throughput | 7.95 micro-ops a cycle | 8.0 | met |
| retire throughput | 7.95 micro-ops a cycle | 8.0 | met |
| walk | 1 row a cycle | 1.0 | met |
| cells | about 85,000 (W nearest, range 192 to 512) | 79,463 at W = 512, planned size corrected | W = 512 |
| utilization | 63% of the core outside the keep-out | 62.86% as synthesized | met |
| outline | 1.6:1 | core 194.40 x 121.50 um, die 198.72 x 125.82 um | met |
| clock-gated flops | 92% | 97.9% (scripts/netlist_stats.py) | met |
| SLVT cells | 25% | 10.0% synthesized | met |
| static IR drop | 2.4% at full load | 5.67% VDD, 5.74% VSS; shifted bumps 5.75% and 8.40% | open |
| idle standard-cell power | 15% of full load | 11.2% (4.46 of 39.65 mW) | met |
| quarter-load standard-cell power | 40% of full load | 42.1% (16.68 of 39.65 mW) | open |
| DRC, LVS, routing | clean | clean | met |
| electrical (slew, ports) | clean | 60 slew pins, 3 ports in that run; 1 port (`dis_ready`) on the current layout (`--only`) | open |
| coverage | 90% lines and branches | 100% and 99.5% | met |
| mutants | 26 of 30, 14 of 20 | 93.3% of all, 95% of control | met |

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
