Release 1.0: make signoff from a clean checkout
===============================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
d6234f9 with an empty build folder, on 8 threads: synthesis, the layout flow
to GDS, the views, the whole sign-off run and every own check. ``make signoff`` ended with all ten checks passed and
status 0. The whole sign-off run took 52 minutes and ended::

    SIGNOFF PASS rename_retire: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check is not applicable in the clone, which has no copy of the
locked limits beside it; in the repository the same check passes (2 of 2).
The record check wrote ``runs/signoff.csv`` from this run.

Before it, the layout was rebuilt on the frozen outline. Every layout of
this round before commit 9375a50, those of runs 009 to 012 included, had
followed the new netlist and shrunk to a core of 193.97 x 121.23 um; its whole run (``--record``, not kept) had also
ended SIGNOFF PASS. On the frozen outline the flow's timer closed hold at
-0.1 ps, so hold is now repaired with 15 ps in hand and the last misses are
repaired on the routed wires after detailed routing (commit 361d2a4). The
flow gate then read setup +0.5 ps and hold +1.4 ps; sign-off reads both
better.

=====================================  ==============================================
figure                                 value
=====================================  ==============================================
setup slack, func, SS                  +17.6 ps
hold slack, func, FF                   +5.1 ps
setup slack, shift, SS                 +290.8 ps
clock latency / skew, SS               329 ps / 40.7 ps
synthesized cells                      78,460 (11,192 flops)
placed cells, cell area                98,344, 12,813 um2
die / core                             198.72 x 125.82 um / 194.40 x 121.50 um
lines / branches                       100% / 99.5%
mutants, all / control                 90% (27 of 30) / 95% (19 of 20)
static drop, VDD / VSS (e)             1.89% / 1.81%
total power, full load (e)             72.2 mW, of which macros 31.1 mW
DRC, LVS, router violations            0, clean, 0
=====================================  ==============================================

(e): estimate, because it rests on the macro power estimate.

Own checks of the same run:

=================  ========================================================
check              result
=================  ========================================================
netlist-synth      97.88% of flops gated, 10.15% SLVT of 78,460 cells
netlist-routed     97.88% gated, 6.01% SLVT of 98,344 cells
utilization        1.600:1, 62.58% at the start, 69.38% placed, 72.88% routed
scan-sim           16 chains, 737 or 738 flops on chains 0 to 14 (0, 3, 7
                   and 11 inverted), 126 on chain 15, no wrong bit
reset-sim          no register unknown after reset (RTL)
reset-sim-netlist  the same on the routed netlist
views-read-back    every port group of both timing models within its band
                   of the block's own timing (VIEWS CHECK PASS)
ir-shifted         1.90% VDD, 1.86% VSS with the array shifted by half a pitch (e)
power-ratios       37.5% at quarter load, 10.7% at idle (standard cells 15.40 and 4.38 of 41.02 mW, e)
=================  ========================================================

The three survivors of the mutants check other than number 29 cannot be
seen at the ports in functional mode: a leaf clock gate held open by its
test enable only costs clock power, a wrongly accepted completion in the
cycle of an exception report lands on an entry that the walk clears, and a
free-list entry written without a push at the tail is rewritten before it is
read. Survivor 29, a redirect flag lost when its row reloads, is caught by a
test added after this run (commit a178438): the walk run now redirects at
every row and slot. That commit was checked with ``--only
lock,design,bench,mutants`` and with the release bars below.

The release bars (``signoff run signoff/rename_retire.toml --release``) were
run in the repository on the same layout at commit 5d18f71, which includes
that test, and ended::

    SIGNOFF PASS rename_retire: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with lock and record passing (18 of 18 figures within their bands of
``runs/signoff.csv``) and mutants at 93% (28 of 30) and 95% (19 of 20).
