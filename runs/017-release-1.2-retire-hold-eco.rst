Release 1.2: the retire hold as an ECO on the release 1.1 layout
================================================================

Release 1.2 adds CONTROL bit 2, ``retire_hold``, which stops retirement at a
row boundary while renaming, completions and walks go on (interface
description, sections Control ring and Retire hold). It is the first
functional change after the netlist freeze of release 1.1, so it is made as
an ECO on the routed database of release 1.1: the RTL, constraints and flow
scripts of release 1.1 stay as they are, and make rebuilds that database
before it applies the patch.

Specification and review
------------------------

The interface description took the CONTROL bit, the rules of the hold
(rows already in the retire stages, clearing, redirects and walks,
exceptions, counters, each reset) and five rows of the collision table,
marked as from release 1.2. Before the RTL change was written, the text was
worked case by case through the existing retire pipeline by a review that
had no part in the change. It found ten faults (design review, section
Retire hold of release 1.2, DR17 to DR26): among them that every CONTROL
write now loads bit 2, that the row behind an exception in flight is
squashed rather than read again, that the first commit after a late
completion takes six cycles, that a free-list bank runs dry before the
reorder buffer fills, and that a CONTROL write after the shorter ring reset
can set the hold again. Each fix went into the interface, the plan or the
integration notes before the patch.

The patch
---------

``eco/rtl.patch`` adds the bit to the ring node (reset by the ring reset,
read back with bits 0 and 1), its own ``synchronizer`` into ``core_clk``
(``u_retire_hold_sync``, reset by the registered core reset like the other
configuration synchronizers), and the synchronized bit to the hold term of
retire stage A, beside the walk and the exception report. ``eco/tb.patch``
carries the model and testbench change, written from the interface alone by
a writer who did not write the RTL patch. The model tracks the window in
which the crossing can land, so the bench accepts every latency the
specification allows. The five hold tests run chained in one bench run, and
quarter and idle load in another, which keeps the patched design at the
sign-off command's twelve bench runs. Make applies both patches to a copy
under ``build/eco/src``; ``rtl/`` and ``tb/`` are not touched.

On the unpatched RTL the five hold tests fail (a commit while the hold is
seen, and CONTROL reading back 0x2 for 0x6), and the twelve older runs pass.
On the patched RTL all runs pass, 28.3 s together in the sign-off run.

The ECO stages
--------------

Each stage is a make target that saves its database (``eco/eco.mk``):

==========  ===================================================================
stage       what it does
==========  ===================================================================
synthesis   the patched copy through the same synthesis script
patch       ``scripts/eco_patch.py`` compares the routed netlist of release
            1.1 with the new netlist by simulated values over random register
            and port states (registers keep their names), then mends the end
            points that differ: where one AND or OR gate with a new
            register's value mends end points and breaks none, the routed
            net takes it; what stays wrong, or is new, gets the new netlist's
            cone, cut at nets the layout already holds. ``eco/1_patch.tcl``
            applies the edits, clocks each new flop from the net of the flop
            it copies (the ring flop as the CONTROL registers, the
            synchronizer as the rename hold synchronizer), and sweeps what
            is left without readers
place       new cells at the centre of the cells they join, legalized with
            every start cell locked; fill gives way and returns in the fill
            stage
scan        the ring flop behind a chain 15 flop, the synchronizer behind the
            nearest core flop on its own leaf clock, its second stage behind
            its first, so no chain ends on a first stage
route       incremental global route and detailed route of the changed nets
timing      both corners, against the start database; a path through a new
            cell that misses, or a worst slack below the start's, stops the
            ECO for repair (``scripts/eco_timing.py``)
fill        fill, then the flow's final report and stream-out as variant
            ``eco``
==========  ===================================================================

On the retire hold the patch stage reports::

    eco_patch: 3 new registers, 1 gates inserted, 4 end points rewired, 9 new cells in cones, 0 registers no longer in the netlist
    eco: _019137_ takes or_not of _011039_ through eco_insert0, 2 readers moved
    eco: 14 cells added, 2 removed, 39 nets touched

Two ways of computing the patch were tried first on a trial change of the
same kind (a CONTROL bit through a synchronizer into the rename stage), and
neither was taken. The router's own netlist update undid the scan swap,
removed 743 buffers, resized every register and moved 3,913 cells. Copying
each changed register's cone from the new netlist, cut at nets the layout
holds, needed about 1,000 cells, because synthesis had folded the new signal
into different gates than before, so no net between it and the registers
was left in common. Mending the end points through one gate at a held net,
as above, took that trial change to one inserted gate and nine cone cells,
and the retire hold to the figures below.

The inserted gate ORs the synchronized bit into the existing hold net of
retire stage A. The nine cone cells build the next state of the new CONTROL
register, its read-back into ``ring_out_data[2]`` and the synchronizer's
reset gating. The two removed cells were the old next-state logic of
``ring_out_data[2]``.

The timing stage failed twice before it passed, and both times the fix went
into the stages, not into a repair. The first cone read ``ring_rst_n`` at
the port instead of behind its port buffer (-4.45 ps hold through the new
flop at FF); the patch now prefers a gate's own net, then a buffered copy,
and a bare port last. The first scan stitch put the synchronizer behind a
flop on a later leaf clock (-3.46 ps hold on the scan link at FF); the
stitch now follows a flop of the same leaf clock. The passing run::

    fast hold: worst -31.08 ps against -31.08 ps at the start, met
    fast hold: 7.97 ps through the new cells, met
    ECO TIMING PASS

(The flow's own timer reads the input-port hold paths of the whole block
below zero at both corners, in the start database as well; sign-off reads
them with its port budgets and passes them.) No repair was needed, so
``cells_resized`` is 0.

Sign-off of the ECO
-------------------

``signoff/rename_retire_eco.toml`` includes the locked limits and the
settings shared with release 1.1, adds the crossing of ``u_ring.retire_hold``,
takes the resynthesized netlist and the patched copy, and compares the final
layout with the release 1.1 layout in its ``[frozen]`` table. The two swept
cells are listed under ``except`` with their reason. The goals ``cells_added``
at most 40 and ``cells_moved`` at most 0 stand on the frozen check's figures,
which count the targets as given: fill is not counted.

The whole run (``make eco-signoff-run SIGNOFF_FLAGS=--record``, on the
release 1.1 layout that the clean release 1.1 run had built, commit
438bd0b)::

    PASS  frozen       5 of 5 items passed, 911 s
            note: placement: frozen.except allows 2 changes
    PASS  equiv        6 of 6 items passed, 600 s
    PASS  rtl          6 of 6 items passed, 1123 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS rename_retire_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

===========================  ==================  ==================
figure                       release 1.1         release 1.2 (ECO)
===========================  ==================  ==================
setup slack, SS              +40.6 ps            +41.0 ps
hold slack, FF               +8.4 ps             +6.7 ps
cell area                    12,262.9 um2        12,264.7 um2
full-load power              69.65 mW (e)        69.66 mW (e)
clock power                  6.14 mW (e)         6.15 mW (e)
static drop VDD / VSS        1.81% / 1.72%       1.81% / 1.72%
placed cells                 91,449              91,461
synthesized cells            78,460              78,475
coverage lines / branches    100% / 99.5%        100% / 99.5%
mutants all / control        93% / 95%           93% / 95%
cells added / removed        n/a                 14 / 2
cells resized / moved        n/a                 0 / 0
nets rerouted                n/a                 47
===========================  ==================  ==================

The worst hold path at FF runs from ``dec_uop[172]`` to
``u_rename.u_decode_input.skid_uop[172]``, an input path on no changed net.
It lost 1.7 ps because its input delay counts from another register: the
port budgets count from the register whose clock arrives nearest the mean
arrival of all registers (timing constraints, port budgets), and the three
new flops moved that mean, so the reference pin at FF moved from
``u_rename.u_rename_output.skid_fields[530]`` (141.9 ps) to
``u_retire.g_bank[3].u_bank.read_pc[7]`` (140.2 ps). Both registers' own
clock arrivals are unchanged to 0.02 ps (flow timer with sign-off's FF
parasitics, both layouts), and the path's data and capture clock are the
same to 0.3 ps, so every input-port hold path at FF moves by the same 1.7
ps. The mutant survivors are those of release 1.1 (clock gate test pin, the
exception age compare, a free-list push); none lies in a file the patch
changes, and every mutant drawn in those files was killed.

The frozen check counts 47 nets rerouted against the 41 that the route
stage destroyed and routed again. A comparison of the two final DEF files'
routes gives 47 nets with other wires: 39 of the 41 destroyed nets (two came
back on the same tracks), the output nets of the two swept gates, and six
nets that the route stage did not destroy (``_011326_``, ``_017780_``,
``_041277_``, ``_045689_``, ``_052412_`` and ``dis_uop[112]``). Each of the
six changed in 3 to 14 segments: jogs moved by one to a few tracks where a
rerouted wire passes, which is the detailed router's repair of its own
spacing violations around new wires. Sign-off's timing, routing and
equivalence checks passed with them.

Own checks on the ECO layout
----------------------------

``make eco-own-checks`` runs the own checks with the ECO layout, its
netlist, views and sign-off configuration in place of release 1.1's. In its
first run the power-ratio check failed: the power check takes a workload
only as one of the bench's runs or as plusargs, and the patched bench runs
quarter and idle load chained in one run. The check now gives the ECO's
three workloads as plusargs (``POWER_RATIO_FLAGS=--plusargs``) and was run
again alone.

============================  ===============================================
check                         result
============================  ===============================================
scan shift                    16 chains; chain 7 holds 739 flops (the
                              synchronizer pair), chain 15 127; every flop on
                              a chain; SCAN PASS
reset from unknown            RTL and routed netlist, RESET PASS
gating and SLVT shares        passed, synthesized and routed
utilization                   70.47% of the core in the layout
view read-back                passed
shifted-bump static drop      1.81% VDD, 1.77% VSS, passed
idle and quarter-load power   idle 9.7% (3.74 of 38.49 mW), quarter 37.0%
                              (14.23 of 38.49 mW) of full-load standard-cell
                              power (e), passed
abstract against release 1.1  outline and all 1,652 pins equal; obstruction
                              rectangles 86,999 and 86,995 (not compared)
============================  ===============================================

Clock tree and hold cells
-------------------------

The tree was not redesigned. Sign-off's clock check on the ECO layout gives
a whole-tree skew of 52.2 ps at SS (52.3 ps in release 1.1), a mean latency
of 274.9 ps and a port skew of 26.3 ps. The clock report on the routed,
extracted layout with the flow's timer (``make pnr-clock`` with
``PNR_CLOCK_STAGE=6_final`` and the extraction rules) gives, at SS:

===========================  =======  =========  =========  =========  ========
sinks                        count    least      mean       most       spread
===========================  =======  =========  =========  =========  ========
core registers, all          11,068   135.6 ps   171.0 ps   209.1 ps   73.5 ps
register-file clock pins     16       128.3 ps   163.8 ps   171.7 ps   43.4 ps
ring registers               127      100.6 ps   101.8 ps   103.0 ps   2.4 ps
===========================  =======  =========  =========  =========  ========

The release 1.1 layout reads the same to 0.1 ps. This timer's latencies lie
about 100 ps below sign-off's, which counts the clock port's driver and
input slew, so only the spreads compare with sign-off's skew. The
register-file spread of 43.4 ps on the routed layout is narrower than the
211 to 300 ps range read at the tree stage on estimated wires.

Hold cells by the pin their chain ends at (``make census`` on the routed
netlist): 2,053 cells in 1,860 chains, the same as release 1.1. 762 cells
end at a flop's D, 447 at a scan input, 426 at a register-file pin, 219 at
the decode input registers, 120 at other logic and 79 on chains with several
kinds of end.

DRC windows of the ECO
----------------------

The ECO's cells and the wires of its rerouted nets lie in 34 of the die's
260 windows (``scripts/eco_windows.py``)::

    7,3 8,3 9,3 10,3 10,7 10,8 10,9 10,10 10,12 11,3 11,6 11,7 11,8 11,9 11,10
    11,11 11,12 12,3 12,4 12,5 12,6 12,7 12,8 12,9 12,11 12,12 13,6 13,7 13,8
    13,9 13,10 13,11 13,12 14,7

The deck draws 52 windows in each run, and not uniformly: windows over the
register files come up seldom (12,12, a rerouted wire over a north-edge
register file, was cut by one of 73 seeds). So seeds were screened first:
each screen started ``signoff run signoff/rename_retire_eco.toml --only drc
--seed N -j 1`` and stopped it once its 52 window files were written (about
three minutes, before the deck ran), and the windows were read from those
files as ``scripts/drc_coverage.py`` reads them. Screens of seeds 2 to 64,
77, 78 and 100 to 107 gave the set of full draws below, each run to the end
with its own ``--out`` (``... --seed N -j 2 --out
build/signoff/eco-drc-seed-N``, 34 to 78 minutes each on a loaded machine).
The screens checked nothing. All runs are on the ECO layout whose database
the clean run rebuilt unchanged::

    build/eco/signoff/rename_retire_eco: drc pass, 52 windows (52 new), 0 violations, 101563 stock markers
    build/signoff/eco-drc-seed-1: drc pass, 52 windows (42 new), 0 violations, 100696 stock markers
    build/signoff/eco-drc-seed-5: drc pass, 52 windows (27 new), 0 violations, 102570 stock markers
    build/signoff/eco-drc-seed-6: drc pass, 52 windows (27 new), 0 violations, 100359 stock markers
    build/signoff/eco-drc-seed-33: drc pass, 52 windows (21 new), 0 violations, 100587 stock markers
    build/signoff/eco-drc-seed-29: drc pass, 52 windows (12 new), 0 violations, 101379 stock markers
    build/signoff/eco-drc-seed-18: drc pass, 52 windows (10 new), 0 violations, 101050 stock markers
    build/signoff/eco-drc-seed-40: drc pass, 52 windows (7 new), 0 violations, 101979 stock markers
    build/signoff/eco-drc-seed-38: drc pass, 52 windows (5 new), 0 violations, 99760 stock markers
    build/signoff/eco-drc-seed-62: drc pass, 52 windows (3 new), 0 violations, 104269 stock markers
    build/signoff/eco-drc-seed-106: drc pass, 52 windows (2 new), 0 violations, 100548 stock markers
    union: 208 of 260 windows (80.0%), grid 20 x 13 of 9.936 x 9.678 um
    not covered: 1,0 2,0 3,0 4,0 5,0 15,0 17,0 18,0 1,1 2,1 3,1 4,1 17,1 1,2 2,2 3,2 16,2 17,2 18,2 0,3
        13,3 0,4 14,6 19,6 0,7 1,8 4,10 7,10 9,10 12,10 17,10 18,10 19,10 0,11 4,11 6,11 7,11 8,11 9,11
        10,11 17,11 18,11 19,11 3,12 4,12 5,12 6,12 7,12 9,12 17,12 18,12 19,12
    needed: 34 of 34 drawn; not drawn: none

Every run passed: no judged marker in any of the 11 runs, and the markers
of the 13 rules that stock blocks break too (99,760 to 104,269 a run) are
not judged by the deck. All 34 ECO windows are drawn, and 208 of the die's
260 windows (80.0%); the 52 never drawn lie mostly over the register files
and along the die's edge. Beside the deck, ``make eco-route-drc`` reads the
router's own DRC report of the ECO route stage, which covers the whole die:
it lists no violation.

The clean run
-------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
d8f8ebf with an empty build folder, from 08:44 UTC, with no other run on
the machine. Commit d8f8ebf holds the design of e3c4213; the commits between
add the route DRC check to the make call and records, and take two rows out
of ``signoff/pending``. It rebuilt synthesis and the release 1.1 layout (GDS
at 08:51), ran the ECO stages (ECO GDS at 08:55), wrote both sets of views,
and then ran every step of the call in order:

==================================  =========================================
step                                result
==================================  =========================================
sign-off, release 1.1 layout        SIGNOFF PASS rename_retire: 28 passed
                                    (record written: 16 figures, equal to
                                    the committed rows), 3,037 s
own checks, release 1.1 layout      all passed: netlists, utilization
                                    70.46%, scan shift (chain 15 126 flops),
                                    reset (RTL and netlist), views read-back
                                    (354 s), shifted-bump drop 1.81% /
                                    1.77% (1,528 s), idle 9.7% and quarter
                                    37.0% (1,142 s)
sign-off, ECO layout                SIGNOFF PASS rename_retire_eco: 29 passed
                                    (record written: 16 figures, equal to
                                    the committed rows; frozen, equiv, rtl,
                                    goals among them), 3,565 s
own checks, ECO layout              9 passed, 0 failed, 3,050 s: netlists
                                    (97.86% of 11,195 flops gated, 9.12%
                                    SLVT routed), utilization 70.47%, scan
                                    shift (16 chains, chain 7 739 flops,
                                    chain 15 127, SCAN PASS), reset (RTL and
                                    netlist), views read-back (VIEWS CHECK
                                    PASS), shifted-bump drop 1.81% VDD /
                                    1.77% VSS, full load 69.66 mW (e),
                                    quarter 37.0% (14.23 of 38.49 mW), idle
                                    9.7% (3.74 of 38.49 mW)
abstract against release 1.1        ABSTRACTS EQUAL: outline and all 1,652
                                    pins
router's DRC of the ECO route       ROUTE DRC PASS: no violation
==================================  =========================================

The call printed ``14 passed, 0 failed`` and ended with ``make signoff exit
0 after 13389 s`` at 12:27:57 UTC. ``runs/signoff.csv`` was left unchanged
by both records. The rebuilt databases and DEF files of both layouts have
the same MD5 sums as the builds that the figures above come from and as the
earlier clean run. The GDS streams carry their time of writing, so they were
compared with ``scripts/gds_compare.py`` (``make gds-compare``), which reads
both streams record by record with the dates blanked: the ECO stream equals
the earlier build's in all 17,756,959 records, the release 1.1 stream in all
17,753,907. That script was seen to fail on the release 1.1 stream against
the ECO stream, on a copy with one coordinate byte changed, on a cut file,
on garbage and on a missing file.

``--release`` on the ECO configuration was then run again on this rebuild
(``signoff run signoff/rename_retire_eco.toml --release -j 7 --out
build/signoff/eco-release``)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rename_retire_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

in 3,357 s. The base configuration's release run, started beside it, was
stopped after 670 s by the out-of-memory killer (both runs together needed
more than the machine's 47 GB) and was started again alone once the ECO's
had ended (``signoff run signoff/rename_retire.toml --release -j 8 --out
build/signoff/base-release``): ``SIGNOFF PASS rename_retire: 29 passed``,
record 18 of 18 among them, in 2,604 s. So both configurations pass
``--release`` on the layout that the make call rebuilt.

An earlier clean run, with two own checks failed
------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
e3c4213 with an empty build folder, from 02:24 UTC. Seeded DRC draws and
window screens (section DRC windows of the ECO) shared the machine with it, and the
release runs below started as soon as each whole run had written its
record; the out-of-memory killer, which stopped the previous attempt, did
not act. It rebuilt
synthesis (41 s) and the release 1.1 layout (final database at 02:31:37,
GDS at 02:32:38), wrote the release 1.1 views, ran the ECO stages (patch to
fill in under two minutes, the ECO's final database and GDS by 02:36:58)
and wrote the ECO's views. The rebuilt ECO database and DEF are
byte-for-byte those that the figures above come from (same MD5 sums); the
GDS files differ in bytes, as a stream carries its time of writing, and
were compared record by record only later (section The clean run, both
equal). Then, in order:

==================================  =========================================
step                                result
==================================  =========================================
sign-off, release 1.1 layout        SIGNOFF PASS rename_retire: 28 passed
                                    (record written: 16 figures, equal to
                                    the committed rows), 3,663 s
own checks, release 1.1 layout      all passed: netlists, utilization
                                    70.46%, scan shift (chain 15 126 flops),
                                    reset (RTL and netlist), views read-back,
                                    shifted-bump drop 1.81% / 1.77%, idle
                                    9.7% and quarter 37.0%
sign-off, ECO layout                SIGNOFF PASS rename_retire_eco: 29 passed
                                    (record written: 16 figures, equal to
                                    the committed rows; frozen, equiv, rtl,
                                    goals among them), 4,523 s
own checks, ECO layout              netlists, utilization 70.47%, scan shift
                                    (chain 7 739 flops, chain 15 127), reset
                                    (RTL and netlist) and shifted-bump drop
                                    1.81% / 1.77% passed; view read-back
                                    failed (disk full, below); power ratios
                                    failed: none of its three power runs
                                    gave a result within the check's hour on
                                    the loaded machine (below)
abstract against release 1.1        ABSTRACTS EQUAL: outline and all 1,652
                                    pins
==================================  =========================================

The machine's disk filled for about a quarter of an hour near 06:05 UTC
(the window screens of the DRC section below wrote about 450 MB each into
another build folder). The ECO's view read-back ran in that time: its four
netlist sessions lost the second half of their logs, and the check failed
(``no annotation report``, ``no register arrivals``) rather than pass on
them. Once space was freed it was run again on the same views (``make
eco-own-checks OWN_CHECKS=views-read-back`` in the clone) and passed (720
s, VIEWS CHECK PASS).

The ECO's power-ratio check then started its three power runs together
while three DRC draws and the ECO's release run loaded the machine (load
average near 30 on 15 cores); none finished within the check's limit of an
hour, and the check failed (``no result after 3600 s``). It was run again
(``make eco-own-checks OWN_CHECKS=power-ratios`` in the clone). Its first rerun failed again: the idle run could not empty
its folder, which the power run left by the timed-out check still held.
With that folder removed, the second rerun passed (940 s): full load 69.66
mW (e), quarter 37.0% (14.23 of 38.49 mW), idle 9.7% (3.74 of 38.49 mW),
equal to the earlier ECO run's figures.

So the single make call ended with exit status 2 after 5 h 10 min, with
these two own checks failed and every other step passed.

Release runs on the clean run's layouts, each with its own ``--out``, after
the whole runs had written the record:

* ``signoff run signoff/rename_retire.toml --release -j 8 --out
  build/signoff/base-release``: ``SIGNOFF PASS rename_retire: 29 passed``,
  the record check among them, 4,651 s. The rebuilt release 1.1 database
  matches release 1.1's recorded figures, which shows the frozen design
  unchanged.
* ``signoff run signoff/rename_retire_eco.toml --release -j 8 --out
  build/signoff/eco-release``: its first start ran while the disk was
  full and broke off in several checks, and was stopped; started again once
  space was freed: ``SIGNOFF PASS rename_retire_eco: 30 passed``, record 18
  of 18 among them, 6,486 s.

The test command (``.ci/run``) ran on a fresh clone of e3c4213 with an empty
HOME and passed all 11 steps, the patched design's bench among them, in
2,231 s on a loaded machine.

What failed or went unchecked
-----------------------------

* The first clean run (commit e3c4213) ended with two failed own checks of
  the ECO layout: the view read-back, whose logs were cut short while the
  disk was full, and the power ratios, whose power runs did not finish
  within the check's hour on the overloaded machine. Both faults came from
  other runs on the machine (the DRC screens filled the disk), not from the
  design. The clean run of d8f8ebf, alone on the machine, passed every step
  of the same make call.
* An earlier attempt of the clean run (commit 438bd0b) was killed by the
  out-of-memory killer in its release 1.1 sign-off run while other runs
  shared the machine; the run above replaces it.
* DRC: the 52 windows that no run drew, none of them an ECO window, are
  unchecked by the deck on this layout.
* The seeded DRC draws were not drawn at random: seeds were screened by the
  windows they cut, and only seeds that reach undrawn ECO windows were run
  to the end. Every marker of every full draw is given above; screened
  seeds that were stopped checked nothing.
* The patch script is a generator, not a check: its result rests on the
  sign-off equivalence checks (equiv and rtl both passed). The checks that
  this release added were seen to fail on bad input: the ECO timing gate on
  the first two patches (hold through the new cells at FF), the abstract
  comparison on a copy with one pin moved, the window list on a cell list
  naming a cell that the layout lacks, and the route DRC check on a release
  1.1 intermediate report with 17 violations, on an unreadable line and on
  a missing file.
* The mutant survivors 9, 14 and 101 are release 1.1's; none lies in a line
  that the patch changes, and their tests were not improved in this release.
  That they cannot be seen at the ports (run record of release 1.0) rests on
  reading the RTL, not on a proof: sign-off's mutants check proved none of
  them equivalent.
