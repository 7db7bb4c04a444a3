Release 1.1: area and power taken back from repair and the clock tree
=====================================================================

Release 1.0 (commit d6234f9) spent a quarter of its netlist on repair: of
98,344 placed cells, 9,289 were setup repair buffers, 7,077 hold cells and
1,013 clock tree buffers. The locked limits of release 1.1 ask for at most
12,400 um2 of cells (12,813.1 in release 1.0) and at most 70.5 mW at full
load with the macro estimate (72.16 mW). Function, outline, port budgets and
every target of release 1.0 stay as they were.

The cell census below is ``scripts/repair_census.py`` (``make census``) on
the routed netlist. It sorts the cells by instance name and master, and
follows each chain of hold cells from its first cell to the pins that it
finally drives.

Trial layouts
-------------

Each change was judged on a whole layout from the same synthesized netlist,
with the flow gate (the flow's timer on extracted wires) and, for the last
ones, the sign-off timing and power checks (``--only``). E10 on 4 threads
and the same settings on 8 (v1) gave the same cell census, and v3 and the
release run the same routed netlist. The trials were:

====  ==============================================================  ===========  ==========  ==============
run   change over the previous one                                    cells (um2)  hold cells  flow gate (ps)
====  ==============================================================  ===========  ==========  ==============
1.0   release 1.0 layout                                              12,813.1     7,077       +0.5 / +1.4
E1    chains stitched again after the tree, constraints read again    12,542.0     3,086       +21.9 / +6.2
      after each estimate, hold margin 5 ps
E3    E1 with clock gates sized for their registers                   12,528.7     2,479       +30.3 / +4.3
E4    E3 with a 50 ps slew aim and no buffers kept from placement     12,424.3     3,420       +3.3 / +8.9
E5    E4 with a 2 ps hold margin (1 ps on the routed wires)           12,424.2     3,301       +6.9 / +8.9
E7    E5 with hold mended only below the margin                       12,277.8     1,328       -9.2 / +1.1
E9    E7 with a 6 ps hold margin                                      12,342.4     1,652       +5.6 / +6.2
E10   E9 with the decode and completion gates hung higher             12,308.3     1,578       +8.6 / +6.2
E13   E10 with BUFx4f to BUFx12 in the tree, 65 ps slew aim, 9 ps     12,246.6     1,911       +15.9 / +7.2
      hold margin
v3    E13 with a 12 ps hold margin on the routed wires                12,255.0     2,056       +15.9 / +7.3
====  ==============================================================  ===========  ==========  ==============

Cells exclude taps and fillers. The flow gate gives setup at SS and hold at
FF. Sign-off read E4 at +9.7 / +8.2 ps, v1 (E10 on 8 threads) at
+20.5 / +2.8 ps, a trial between E10 and E13 (v2) at +32.8 / +0.5 ps, and v3
at +21.8 / +8.6 ps. The full-load power check read 70.90 mW on E7,
70.97 mW on E10 with power recovery after global routing, 70.44 mW on E10
with BUFx6f to BUFx12 in the tree, and 69.42 mW on E13. Power recovery
(``repair_timing -recover_power``) saved no area and no power, and was
dropped.

1. Scan-path hold
-----------------

In release 1.0 the chains were stitched after global placement, by location
alone, before the tree existed. 4,836 hold chains ended at a scan input
(4,384 at SI alone, 424 at SI and the INVx1 that gives the flop its true
output, 28 at SI and other logic), most of them one HB1xp67 on the QN net of
the launching flop, so that the cell also loads the functional path. The
census on the release 1.0 netlist:

=================================================  ======  =====
hold chain ends at                                 chains  cells
=================================================  ======  =====
scan input (SI) of a flop                          4,384   4,833
D of another flop                                  479     511
SI and an INVx1 input                              424     430
D of the decode input registers (main_uop)         289     353
INVx1 input and other logic                        219     220
other logic                                        190     196
register file input                                121     126
D of other decode input registers                  99      104
output port                                        79      80
port output buffer                                 77      78
INVx1 input                                        54      65
D of decode input registers and other logic        50      53
other logic and SI                                 28      28
all                                                6,493   7,077
=================================================  ======  =====

The chains are now stitched a second time after the tree
(``restitch_scan_chains`` in the clock-tree hook): flops on the same leaf
clock net follow one another, nearest first, the groups follow a snake
through their centres in bands of 10.8 um, and the core order is cut into
15 chains of equal length; chain 15 keeps the ring_clk flops. A link then
crosses leaf clocks only between groups (835 groups on the first trial).
Every link stays inside one clock, and the crossings that still need hold
took one or two delay cells each, which is less area than a lock-up latch,
so no lock-up element was added. On the first trial the chains into SI fell
from 4,836 to 373.

2. Decode input hold
--------------------

917 chains of release 1.0 led from ``dec_uop`` into the decode input
registers (by the census above, 289 + 99 + 50 ending at their D pins, the
rest through the INVx1 and logic classes). The worst such path at sign-off
(FF) was::

    dec_uop[402] -> input1866 (HB1xp67) -> hold18191 (HB1xp67) -> AND2x2
        -> skid_uop[402]/D               arrival 220.6 ps
    reference register g_row[18].done[5]/CLK           177.9 ps
    skid_uop[402]/CLK through u_skid_gate and 4 levels  201.5 ps
    slack                                                +5.1 ps

The port budgets count from the register nearest the mean arrival, with the
minimum input delay 0. The decode registers sit behind the two largest
clock gates of the block (512 registers each), whose subtrees end after
those of the smaller gates, so their clock came 11 to 15 ps after the mean
at FF on the trial layouts (``main_uop`` 186.0 ps and ``skid_uop`` 189.2 ps
against 174.5 ps on E5). The early and late 5% derates on the two clock
paths take another 0.1 times the latency (about 17 ps at FF) from every
port hold path, so an input path of an input buffer and one or two gates
missed hold by a few ps at each bit. Their placement near the west-edge
pins was not the cause: their wires are short either way.

After the tree, each clock gate whose registers take ``dec_uop``,
``dec_valid`` or ``exe_*`` is now hung one or two levels higher where that
brings its registers nearer the mean. The two decode gates moved to the
first tree net, at 278.6 and 283.5 ps against a mean of 289.1 ps at the tree
stage. Hold chains before decode registers fell from 588 cells (E9) to 165
(E10). The registers now launch earlier into ``r2_fields`` and the rename
output registers, and those paths took 214 more hold cells, so the total fell
by 74. The completion gates found no higher net nearer the mean.

3. The INVx1 class and the rest
-------------------------------

Each of the 697 chains into INVx1 inputs began at a flop's QN, where the
INVx1 gives the functional Q. 424 of them also drove the next scan input,
and were scan links (section 1). The other 273 lay on short functional
paths from flops (r2_fields, decode and rename output registers) to the next
register, and padded ends that met hold narrowly. The rest were outputs
(79 to ports, 77 to port output buffers), short register-to-register paths
(479) and the register files' inputs (121).

Three causes were found in the repairs themselves. The repair of release
1.0 aimed at 15 ps of hold everywhere. The repairer also pads every end
that meets its margin narrowly, unless told to mend only the ends under it.
On E5 the global-route stage found 4 ends under its margin and inserted
1,135 hold cells, and the routed stage found 3 and inserted 585. E7, the
same with only the ends under the margin mended, had 1,328 hold cells
against 3,301. Each repair now mends only the ends under its margin
(``-hold_missed_only``). What remains on the release 1.1 layout:

=================================================  ======  =====
hold chain ends at                                 chains  cells
=================================================  ======  =====
D of another flop                                  589     669
scan input (SI) of a flop                          425     450
register file input                                392     425
D of the decode input registers (main_uop)         210     210
D of other decode input registers                  145     145
other logic                                        94      96
D of decode input registers and other logic        47      47
INVx1 input                                        10      13
other logic and SI                                 1       1
all                                                1,913   2,056
=================================================  ======  =====

These need their hold cells. The register-to-register chains lie on paths of
a flop and one or two gates between registers behind different clock gates
(225 into ``skid_fields`` of the rename output from ``r2_fields``, whose
gated subtrees ended 29 ps apart at FF on trial v1, 65 into the completion
tags), and the
scan chains cross leaf clocks between groups. The register files need 50 ps
of hold at their inputs, and their clock gates hang from coarse tree levels
(macro clocks at 211 to 300 ps at the tree stage against a target of
234 ps). The decode chains that remain come from the 12 ps margin on the
routed wires, which the flow's rough pricing there needed (section 4).

4. The flow's timer against sign-off
------------------------------------

On the release 1.0 layout the flow gate read setup +0.5 ps and hold +1.4 ps,
and sign-off +17.6 ps and +5.1 ps. Both time the same netlist with the same
constraints and libraries (sign-off's copy of the sequential libraries
differs only in the clock gates' enable conditions). They differ in two
places:

* The constraints. The port budgets count from the register nearest the
  mean clock arrival, which the constraints find from the timing at hand.
  The flow gate read them before extraction, the layout stages read them
  once at the tree stage and kept that register through global and
  detailed routing. Before extraction the flow gate took
  ``g_row[28].ready`` (173.7 ps at FF) where sign-off took
  ``g_row[18].done[5]`` (177.9 ps), which moved every port path by 4.2 ps.
* The parasitics. With the constraints read after extraction, the flow gate
  read setup +9.3 ps and hold +6.2 ps. With sign-off's own SS parasitics
  (``read_spef``) in place of the flow's extraction, the flow's timer read
  setup +17.0 ps, 0.6 ps from sign-off. The flow's extraction engine is
  not sign-off's, and reads setup about 8 ps worse on this layout.

=========================================================  =========  ========
flow gate on the release 1.0 layout                        setup, SS  hold, FF
=========================================================  =========  ========
constraints read before extraction (release 1.0)           +0.5       +1.4
constraints read after extraction                          +9.3       +6.2
sign-off's parasitics, constraints after them              +17.0      n/a
sign-off                                                   +17.6      +5.1
=========================================================  =========  ========

The constraints are now read again after every estimate and extraction: in
the clock-tree hook, after the global-route estimate (the flow's own repair
of that stage is skipped for one in the hook), after extraction on the
routed wires and in the flow gate. On the trial layouts the flow gate then
read hold 1.3 ps worse to 3.4 ps better than sign-off, and setup 3.4 to
12 ps worse. The repair on the routed wires prices most nets roughly between
its rounds and read hold 2.2 to 6.5 ps better than the flow gate. The margins
follow: hold 9 ps in the tree and global-route repairs, 12 ps on the routed
wires, so that sign-off keeps the 5 ps of release 1.0; setup stays at 0 and
3 ps, since the flow's timer reads setup worse than sign-off.

Timing-driven placement also kept the buffers of its own repair, made
against ideal clocks: 808 um2 on the release 1.0 netlist, of which the
repair behind the tree removed 1,118 buffers again. The placement now keeps
none (``GPL_KEEP_OVERFLOW = 0``), and the slew repair after placement then
adds about 2,400 buffers on long and high-fanout nets.

5. The clock tree
-----------------

``core_clk`` enters at the middle of the north edge, 93 to 100 um from the
west corner, over a register field that fills the core. 10,841 of the
11,066 core_clk registers are behind 564 clock gates: 435 gates have fewer
than ten registers, 115 have 10 to 49, eight have 73 (the retire banks'
write gates) and six have 212 to 590. The six set the depth. Their subtrees
took three or four levels, and the tree builder placed the other gates
deeper in the tree to match.

In release 1.0 the builder aimed at the libraries' 33 ps slew at the
registers (its message LPN-0154), so each ICGx1 drove one BUFx12 and each
leaf about a dozen registers: 932 BUFx12, with most registers seven cells
from the clock pin. The gates are now
sized for their registers before the tree is built (ICGx1 to 8 registers,
ICGx2 to 16, ICGx3 to 24, ICGx4 to 32, ICGx5 above), the slew aim is 65 ps at
SS (about 35 ps at TT, against sign-off's 60 ps limit), and the buffer list
holds BUFx4f, BUFx6f, BUFx8 and BUFx12, so that the builder sizes each level
for its load. A first trial with smaller buffers and a 32-register cluster
limit (E2) built a tree 12 levels deep with 1,579 buffers and was dropped.

Release 1.0 against release 1.1, from the clock report at the tree stage
(``make pnr-clock``) and from the whole sign-off run (latency, skew, slew,
power):

===========================================  ====================  ==========================================
core_clk tree                                release 1.0           release 1.1
===========================================  ====================  ==========================================
tree buffers                                 932 BUFx12            444 BUFx4f, 192 BUFx6f, 44 BUFx8, 46 BUFx12
register clock gates                         564 ICGx1             49 ICGx1, 391 ICGx2, 8 ICGx3, 92 ICGx4,
                                                                   24 ICGx5
cells from the clock pin to most registers   7 (10,330 registers)  5 (7,206) and 6 (3,306)
clock cells (um2)                            236.3                 98.2
mean latency at SS, sign-off                 328.9 ps              275.5 ps
skew at SS, sign-off                         40.7 ps               52.3 ps
port skew at SS (limit 41.7 ps)              19.9 ps               26.3 ps
clock slew at TT (limit 60 ps)               29.2 ps               44.8 ps
clock power, full load (e)                   8.11 mW               6.13 mW
===========================================  ====================  ==========================================

The skew rose by 11.6 ps with the smaller buffers and the longer slews, and
sign-off hold at FF stays at +8.6 ps against +5.1 ps in release 1.0.

6. Power by workload
--------------------

The integration notes now give each macro's power from its access rate in
each workload, between the specification's 0.1 mW deselected and 1.8 mW
accessed in every cycle, beside the sign-off check's figure.

7. Static drop by layer
-----------------------

The split of the static drop by layer in the record of run 009 came from a
solver session whose inputs are not in the repository, and its figures were
taken out of that record.

8. What the checks ran on
-------------------------

The sign-off DRC check runs the kit deck on 52 of the die's 260 windows of
10 um in each run. Ten more draws on the release 1.0 layout (run 014) took
the windows checked to 200 (76.9%), with no judged marker. LVS traces the
GDS's metal and vias to the cells' pins with no device extracted, since the
kit has no LVS deck, and takes the register files as black boxes by their
LEF pins.

Result
------

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
24eced4 with an empty build folder, on 8 threads. Its layout is the same as
that of trial v3 (the routed netlists are equal). The whole sign-off run
ended::

    SIGNOFF PASS rename_retire: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check passed in this clone, which sits beside the locked copy. The
record check wrote ``runs/signoff.csv``.

=================================  ==================  ==================
figure                             release 1.0         release 1.1
=================================  ==================  ==================
cell area (goal 12,400 um2)        12,813.1 um2        12,255.0 um2
full-load power (goal 70.5 mW)     72.16 mW (e)        69.44 mW (e)
standard-cell power, full load     41.02 mW            38.28 mW
placed cells                       98,344              91,318
setup repair buffers               9,289 (652.8 um2)   5,155 (326.0 um2)
slew and other repair buffers      45 (4.5 um2)        2,332 (233.2 um2)
hold cells                         7,077 (473.7 um2)   2,056 (141.1 um2)
clock tree cells                   1,013 (236.3 um2)   726 (98.2 um2)
clock gates                        596 (156.9 um2)     596 (168.2 um2)
port buffers                       1,598 (107.7 um2)   1,524 (101.0 um2)
logic from synthesis               67,534 (7,101.0)    67,737 (7,107.1)
setup slack, func, SS              +17.6 ps            +21.8 ps
hold slack, func, FF               +5.1 ps             +8.6 ps
setup slack, shift, SS             +290.8 ps           +287.3 ps
static drop, VDD (e)               1.89%               1.83%
utilization, routed (own check)    72.88%              70.43%
mutants, all / control             90% / 95%           93% / 95%
=================================  ==================  ==================

(e): estimate, because it rests on the macro power estimate. Standard-cell
power is the total less the check's macro figure (31.13 and 31.16 mW).
``signoff run signoff/rename_retire.toml --release`` on the same layout in
the same clone, after the record was written, ended::

    SIGNOFF PASS rename_retire: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the record check passing (18 of 18). ``make signoff`` itself ended with
9 of its 10 checks passed and status 2, because the view read-back failed:

=================  ========================================================
check              result
=================  ========================================================
signoff-run        SIGNOFF PASS, 28 passed
netlist-synth      97.88% of flops gated, SLVT within 25%
netlist-routed     97.88% gated, 7.06% SLVT of 91,318 cells
utilization        1.600:1, 62.58% at the start, 70.43% routed
scan-sim           16 chains, 737 or 738 flops on chains 0 to 14, 126 on
                   chain 15, no wrong bit
reset-sim          no register unknown after reset (RTL)
reset-sim-netlist  the same on the routed netlist
views-read-back    **failed**: the bare ring_clk period rows read the model
                   15.01 ps (SS) and 7.52 ps (FF) below the block, outside
                   the band of -7 to +2 ps; every other row within its band
ir-shifted         1.83% VDD, 1.75% VSS with the array shifted (e)
power-ratios       36.8% at quarter load, 9.4% at idle (standard cells
                   14.08 and 3.61 of 38.28 mW, e)
=================  ========================================================

The read-back miss::

    slow   bare      ring_clk    period   9357.18   9342.17  -15.01  registers  minimum_period  MISS
    fast   bare      ring_clk    period   9671.69   9664.17   -7.52  registers  minimum_period  MISS

The model is the pessimistic side, on a clock with 9.3 ns of slack, and the
same rows with the budgets' driver lie within 3 ps. In release 1.0 they read
-2.4 and -1.6 ps. The read-back's block sessions show where they part: at SS
the ring_clk registers arrive at 72.9 ps on average without a driver and at
107.9 ps behind the budgets' BUFx2, and the block's internal ring_clk slack is
9357.18 ps and 9345.17 ps. The ring_clk pin now drives the ring's clock gates,
sized up to ICGx5, directly, so its edge and the derated latency behind it
depend on the driver far more than before, and the model, at 9342.17 ps,
follows the driven block. A buffer at the ring_clk pin or smaller ring gates
would take the dependence out. Neither was tried in this round, and the
check stays failed.
This first release run therefore met both goals and passed sign-off, but not
every own check. The second release run gave each clock pin a root buffer and
passed every own check (run record Release 1.1, second release run: a root
buffer on each clock pin).

The test command (``.ci/run``, which calls ``make ci``) ran from a fresh
clone of commit c8ba472, which changes documents only against 24eced4, with
an empty HOME: 10 passed, 0 failed, in 23.8 minutes.

Not checked
-----------

The trials were judged on one synthesized netlist and one placement seed.
The clocks, sdc and exceptions checks ran only in the whole runs, not on the
trials. The power recovery trial and the smaller-buffer trial each changed
one thing against E10, and the other trial rows change more than one thing
each, as the table says.
