Release 2.0: the release run at 1.3 GHz
=======================================

Release 2.0 is commit 6ad608b: the RTL with the retire hold and the slot
clock gates of the decode input, the constraints at 769.2 ps, the tree
drivers sized for their hung gates, the port reference read on routed wires
and the pins of release 1.2 (run record Release 2.0: trial layouts at
1.3 GHz). Later commits change records and documents only.

The clean run
-------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
6ad608b with an empty build folder from 16:46 UTC. Synthesis, the layout
and the views were built from the committed files. The routed database and
its DEF had the same MD5 as the sixth trial's, and ``make gds-compare``
found the GDS streams equal in all 17,319,296 records with their dates left
out, so the DRC runs of that trial's GDS below count for this layout.

The run ended after 3,445 s with exit status 2. The sign-off run had passed
23 of its checks when the machine's disk filled, written full by DRC window
screens beside it, and its sdc and exceptions checks ended with::

    ERROR sdc          0 of 1 items passed, 2919 s
            error run: openroad exited with 1: Error: error writing "file4": no space left on device

Every own check after it failed at once for the same cause. The screens'
folders and older build folders were removed (75 GB free), and the same
``make signoff SIGNOFF_FLAGS=--record`` ran again in the same clone from
18:03 UTC. Synthesis, the layout and the views were up to date and were not
built again, except the GDS merge of the flow, which the flow redid with
the same content (GDS compare equal again).

Sign-off
--------

The second sign-off run ended::

    SIGNOFF PASS rename_retire_1300: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with ``--record`` writing the configuration's 16 rows into
``runs/signoff.csv``. Its main figures:

==============================  ======================================================
figure                          release 2.0 (limit)
==============================  ======================================================
setup, func, SS                 +31.3 ps, ``head_tag[0]`` of free-list bank 2 to the
                                gate of busy-table group 1
hold, func, FF                  +8.4 ps, ``dec_uop[325]`` to ``skid_uop[325]``
setup, shift, SS                +294.9 ps
clock latency, skew, port skew  286.0 ps, 38.7 ps, 21.2 ps at SS (port skew at most
                                38.5 ps)
clock-pin slew at TT            46.2 ps (at most 60 ps)
full-load power                 75.33 mW (at most 79.0 mW), 33.59 mW of it macros,
                                7.43 mW clock (estimates)
static drop, nominal bumps      1.874% VDD, 1.839% VSS (at most 2.4%) (estimates)
cells                           78,679 synthesized, 91,135 placed, 12,363.7 um2
DRC, LVS, routing, electrical   clean; 98,385 markers in the 13 rules that stock
                                blocks break too, not judged
coverage, mutants               100% lines, 99.5% branches; 93% and 95%
throughput                      8, 8 and 1
==============================  ======================================================

The mutants check left the same three survivors as release 1.2 (numbers 9,
14 and 101). None lies in a line that release 2.0 changed, and they have no
better test: the bench is locked.

Own checks
----------

================  ======  ====================================================
check             result  figures
================  ======  ====================================================
netlist-synth,    passed  97.86% of flops gated, 12.56% SLVT cells (at most
netlist-routed            25%)
utilization       passed  63.00% at the start, 70.90% as routed
scan-sim          passed  chains 0 to 14 of 737 or 738 flops, chain 15 of 127,
                          every bit out as it went in
reset-sim,        passed  no register unknown after reset, RTL and routed
reset-sim-netl.           netlist
views-read-back   failed  see below
abstract          passed  outline and all 1,652 pins equal to release 1.2's
ir-shifted        passed  1.864% VDD, 1.873% VSS (estimates)
power-ratios      passed  idle 11.8%, quarter load 38.9% of full-load
                          standard-cell power (estimates)
================  ======  ====================================================

The read-back failed first on every core-clock setup row and both minimum
periods, 23 to 64 ps optimistic: its top session still timed the models
at release 1.2's 833.3 ps with release 1.2's budgets. Commit 9f37150 brought
it to 769.2 ps and the scaled budgets, and the read-back of the same views
was run again in the clone with that script. One row then stays outside its
band::

    slow   bare      core_clk    period     17.34      8.86   -8.48  registers  minimum_period  MISS

The timing model's ``core_clk`` minimum period at SS, without drivers,
leaves 8.5 ps less slack than the block's worst register path, where the
band allows 7 ps. The model is pessimistic, so a top would see a shorter
period margin than the block has, not a longer one. Every other row lies in
its band. The row stands in ``signoff/pending`` as ``views_read_back``; its
cause was not found in this release.

DRC windows
-----------

The whole run drew 52 of the die's 260 windows, as every run does. Nine
seeded runs with ``--only drc`` and their own ``--out`` drew more, on the
sixth trial's GDS, whose stream equals the release layout's record for
record. Seeds were chosen by screening: a screen started a seeded run,
stopped it once its 52 window files were written, and placed the windows
as ``scripts/drc_coverage.py`` does. The screens checked nothing. Seeds 1,
5 and 6 had been started before the screens, and 33, 29 and 18 were kept
from release 1.2's list; 8, 3 and 4 were taken from the screens. The
screens' folders filled the disk during the first clean run (section The
clean run)::

    python3 scripts/drc_coverage.py build/signoff/rename_retire_1300 build/signoff/drc-seed-{1,5,6,33,29,18,8,3,4}
    .../rename_retire_1300: drc pass, 52 windows (52 new), 0 violations, 98385 stock markers
    build/signoff/drc-seed-1: drc pass, 52 windows (41 new), 0 violations, 98229 stock markers
    build/signoff/drc-seed-5: drc pass, 52 windows (26 new), 0 violations, 100420 stock markers
    build/signoff/drc-seed-6: drc pass, 52 windows (27 new), 0 violations, 99289 stock markers
    build/signoff/drc-seed-33: drc pass, 52 windows (18 new), 0 violations, 98367 stock markers
    build/signoff/drc-seed-29: drc pass, 52 windows (11 new), 0 violations, 97785 stock markers
    build/signoff/drc-seed-18: drc pass, 52 windows (11 new), 0 violations, 99661 stock markers
    build/signoff/drc-seed-8: drc pass, 52 windows (8 new), 0 violations, 99414 stock markers
    build/signoff/drc-seed-3: drc pass, 52 windows (5 new), 0 violations, 100195 stock markers
    build/signoff/drc-seed-4: drc pass, 52 windows (5 new), 0 violations, 100111 stock markers
    union: 204 of 260 windows (78.5%), grid 20 x 13 of 9.936 x 9.678 um

No run has a judged marker. The 56 windows never drawn lie mostly along
the south and north edges and over the register files::

    1,0 2,0 3,0 4,0 5,0 12,0 13,0 15,0 17,0 1,1 2,1 4,1 14,1 17,1 19,1 1,2 2,2 4,2 14,2 16,2
    17,2 18,2 0,7 9,8 4,10 5,10 7,10 9,10 10,10 12,10 17,10 18,10 19,10 0,11 2,11 3,11 4,11
    6,11 7,11 8,11 9,11 10,11 12,11 18,11 19,11 4,12 5,12 6,12 7,12 8,12 9,12 10,12 12,12
    17,12 18,12 19,12

The router's own DRC report of the route stage lists no violation on the
whole die.

Power by workload
-----------------

From the three power runs of ``make power-ratios`` (estimates, with every
register file at the specification's 1.95 mW in the sign-off figure):

==========  ========  ========  ==============  ========  =========
workload    total     macros    standard cells  clock     share
==========  ========  ========  ==============  ========  =========
full load   75.33 mW  33.59 mW  41.74 mW        7.43 mW   100%
quarter     49.60 mW  33.34 mW  16.26 mW        4.54 mW   38.9%
idle        38.18 mW  33.26 mW  4.92 mW         3.24 mW   11.8%
==========  ========  ========  ==============  ========  =========

Standard-cell power at full load rose from 38.49 mW in release 1.2 to
41.74 mW, 8.4% for 8.3% more clock; the quarter-load share from 37.0% to
38.9% and the idle share from 9.7% to 11.8%. Six leaf buffers of the tree
drive no load (``signoff/pending``, row ``dead_clock_buffers``).

Clock tree and hold cells
-------------------------

=================================  ===================  ===================
measure                            release 1.2          release 2.0
=================================  ===================  ===================
whole-tree skew at SS (sign-off)   52.2 ps              38.7 ps
register-file clock spread, SS,    43.4 ps as recorded  58.9 ps
routed layout                      without wires;
                                   88.5 ps with them
hold cells                         2,053                1,127
at register-file pins              426                  39
at decode input registers          219                  500
=================================  ===================  ===================

The register-file spread is read by ``make pnr-clock`` on the routed,
extracted database. Its release 1.2 figure had been taken by a clock report
whose extraction the timer never saw, so it timed the tree without wires;
the report now reads the extraction back, and the release 1.2 layout read
that way gives 88.5 ps. Hold cells are counted by ``make census`` on the
routed netlist: 156 of the decode input cells end at ``main_uop`` and 344
at the skid buffer, whose registers the slot gates now clock near the mean
arrival. At the tree stage the macro clocks arrived 200.0 to 258.6 ps
against a target of 235.8 ps.

Release bars
------------

``signoff run signoff/rename_retire_1300.toml --release --out
build/signoff/release`` ran in the same clone on the same layout, with the
rows that the record run had written, from 19:07 UTC::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rename_retire_1300: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    exit 0 in 3311 s

Release 2.0 therefore passes sign-off and its release bars. Of the own
checks every one passed but the view read-back, which misses by one row on
the pessimistic side (section Own checks).

Test command
------------

``.ci/run`` on a fresh clone of commit cb82af5, with an empty home folder
and an empty build folder, passed all ten steps in 1,064 s: function (lock,
design, bench, coverage, mutants), synthesis, netlist shares, layout
through detailed routing, early checks, the floorplan check, the flow gate,
equivalence of the routed netlist, reset from unknown and scan shift.
