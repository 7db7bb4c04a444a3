Release 1.1, second release run: a root buffer on each clock pin
=================================================================

The first release run of release 1.1 (commit 24eced4, run record Release
1.1: area and power taken back from repair and the clock tree, section
Result) passed sign-off and met both goals, but its view read-back failed:
the timing model's ``ring_clk`` minimum period lay 15.01 ps (SS) and 7.52 ps
(FF) below the block without drivers, outside the band of -7 to +2 ps.

Cause
-----

In that layout the ``ring_clk`` pin drove four cells: two tree buffers
(``clkbuf_1_0_0_ring_clk``, BUFx8, and ``clkbuf_leaf_0_ring_clk``, BUFx12)
and the ring's input and output clock gates, sized up to ICGx5 for their
registers. The release 1.0 tree had one BUFx12 at the pin. With the pin
meeting the gates directly, the ring's register timing depended on the slew
that arrives from outside: the read-back's block sessions put the ring
registers at 72.9 ps on average (SS) without a driver and 107.9 ps behind
the budgets' BUFx2, and the block's worst register path inside ``ring_clk``
at 9357.18 ps and 9345.17 ps of slack. The model's minimum period is one
figure (657.83 ps at SS), which cannot follow the input slew, and came out
near the driven block's.

Change
------

The clock-tree hook (``flow/cts_post.tcl``, first step) now checks each
clock pin after the tree is built. A pin that drives more than one cell, or
one cell that is not a buffer, gets a BUFx12 at the pin, which takes over
every load; the buffer is legalised at once, before the macro clock gates,
the scan order and the repair that follow. In this layout ``core_clk``
already drove one BUFx12 and kept it, and ``ring_clk`` got
``clkbuf_root_ring_clk``. Every ring register is now four cells from the
pin.

Trial
-----

The trial layout (same synthesized netlist, 8 threads) and the release run
below gave the same routed netlist (the views' netlists compare equal). The
read-back of the trial's views:

=====================================  ===========================  ====================
row                                    first release run (24eced4)  with the root buffer
=====================================  ===========================  ====================
ring_clk period, SS, bare              model -15.01 ps              model -0.75 ps
ring_clk period, FF, bare              model -7.52 ps               model -0.33 ps
ring_clk period, SS, budgets' driver   model -3.00 ps               model -0.74 ps
ring latency, SS, bare                 72.9 ps                      98.3 ps
ring latency, SS, budgets' driver      107.9 ps                     111.3 ps
=====================================  ===========================  ====================

The block's worst ring register path is now 9363.56 ps without a driver and
9363.55 ps with it, so it no longer depends on the driver.

Result
------

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
5e96325 with an empty build folder, on 8 threads. The whole sign-off run
ended::

    SIGNOFF PASS rename_retire: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check wrote ``runs/signoff.csv``. Figures of the three runs
(census by ``make census`` on the routed netlist; the other rows from the
sign-off reports and the own checks):

=================================  ==================  ==================  ==================
figure                             release 1.0         1.1, first run      release 1.1
                                   (d6234f9)           (24eced4)           (5e96325)
=================================  ==================  ==================  ==================
cell area (goal 12,400 um2)        12,813.1 um2        12,255.0 um2        12,262.9 um2
full-load power (goal 70.5 mW)     72.16 mW (e)        69.44 mW (e)        69.65 mW (e)
standard-cell power, full load     41.02 mW            38.28 mW            38.48 mW
clock power, full load (e)         8.11 mW             6.13 mW             6.14 mW
placed cells                       98,344              91,318              91,449
setup repair buffers               9,289 (652.8 um2)   5,155 (326.0 um2)   5,244 (330.6 um2)
slew and other repair buffers      45 (4.5 um2)        2,332 (233.2 um2)   2,343 (235.4 um2)
hold cells                         7,077 (473.7 um2)   2,056 (141.1 um2)   2,053 (141.9 um2)
clock tree cells                   1,013 (236.3 um2)   726 (98.2 um2)      727 (98.4 um2)
clock gates                        596 (156.9 um2)     596 (168.2 um2)     596 (168.2 um2)
port buffers                       1,598 (107.7 um2)   1,524 (101.0 um2)   1,530 (101.3 um2)
logic from synthesis               67,534 (7,101.0)    67,737 (7,107.1)    67,764 (7,106.8)
setup slack, func, SS              +17.6 ps            +21.8 ps            +40.6 ps
hold slack, func, FF               +5.1 ps             +8.6 ps             +8.4 ps
setup slack, shift, SS             +290.8 ps           +287.3 ps           +292.6 ps
mean core_clk latency, SS          328.9 ps            275.5 ps            274.9 ps
port skew, core_clk, SS            19.9 ps             26.3 ps             26.3 ps
(limit 41.7)
clock slew, TT (limit 60 ps)       29.2 ps             44.8 ps             44.8 ps
static drop, VDD / VSS (e)         1.89% / 1.81%       1.83% / 1.70%       1.81% / 1.72%
SLVT cells, routed                 6.01%               7.06%               9.12%
utilization, routed (own check)    72.88%              70.43%              70.46%
=================================  ==================  ==================  ==================

(e): estimate, because it rests on the macro power estimate. The worst
setup path moved from a counter register (24eced4) to a completion tag into
the rename output's skid buffer. The latency, port skew and slew rows are
the sign-off clock check's; the mean latency is its mean over the port
registers.

Hold chains by the pin that they end at, on the release 1.1 layout:

=================================================  ======  =====
hold chain ends at                                 chains  cells
=================================================  ======  =====
D of another flop                                  645     762
scan input (SI) of a flop                          426     447
register file input                                392     426
D of other decode input registers                  153     153
other logic                                        109     120
D of the decode input registers (main_uop)         66      66
D of other decode input registers and other logic  46      46
INVx1 input                                        19      28
other mixed ends                                   4       5
all                                                1,860   2,053
=================================================  ======  =====

The clock tree at the tree stage (``make pnr-clock``): 444 BUFx4f, 192
BUFx6f, 44 BUFx8 and 47 BUFx12 (one of them the ring root), 49 ICGx1, 391
ICGx2, 8 ICGx3, 92 ICGx4 and 24 ICGx5; core_clk registers are 5 (7,206),
6 (3,306) or 7 (554) cells from the pin.

Own checks of the same ``make signoff``:

=================  ========================================================
check              result
=================  ========================================================
signoff-run        SIGNOFF PASS, 28 passed
netlist-synth      97.88% of flops gated, 10.15% SLVT
netlist-routed     97.88% gated, 9.12% SLVT of 91,449 cells
utilization        1.600:1, 62.58% at the start, 70.46% routed
scan-sim           16 chains, 737 or 738 flops on chains 0 to 14, 126 on
                   chain 15, no wrong bit
reset-sim          no register unknown after reset (RTL)
reset-sim-netlist  the same on the routed netlist
views-read-back    passed; every row within its band, the bare minimum
                   periods 0.3 to 1.6 ps below the block
ir-shifted         1.81% VDD, 1.77% VSS with the array shifted (e)
power-ratios       37.0% at quarter load, 9.7% at idle (standard cells
                   14.22 and 3.73 of 38.48 mW; clock 6.14 mW at full load, e)
=================  ========================================================

``make signoff`` ended with 10 passed, 0 failed, in 126 minutes.

Release run
-----------

``signoff run signoff/rename_retire.toml --release`` on the same layout in
the same clone, after the record was written, ended::

    SIGNOFF PASS rename_retire: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the record check passing (18 of 18). The mutant survivors are those of
the first run: 9 and 14 of all mutants, 101 of the control mutants
(28 of 30 and 19 of 20 killed).

The test command (``.ci/run``, which calls ``make ci``) ran from a fresh
clone of commit 5e96325 with an empty HOME and no other environment than the
path: 10 passed, 0 failed, in 25.5 minutes.

Not checked
-----------

The root buffer was judged on one trial, which is the release layout. The
skew of the whole tree was not measured again for this run; the clock
check's port skew and slew above were, and the clock power is the power
check's (6.14 mW at full load, e).
