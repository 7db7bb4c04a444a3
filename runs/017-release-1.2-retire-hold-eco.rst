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
``u_rename.u_decode_input.skid_uop[172]``, an input path on no changed net;
why it lost 1.7 ps against release 1.1 was not looked into. The mutant
survivors are those of release 1.1 (clock gate test pin, the exception age
compare, a free-list push); none lies in a file the patch changes, and every
mutant drawn in those files was killed. The frozen check counts 47 nets
rerouted against the 41 that the route stage destroyed and routed again;
the difference was not looked into.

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

The deck draws 52 windows at random in each run, so a seeded run reaches
about a fifth of these, and covering all 34 takes some twenty draws of 30 to
40 minutes each. In this session the whole run and one seeded draw ran
(``signoff run signoff/rename_retire_eco.toml --only drc --seed 1 -j 2 --out
build/signoff/eco-drc-seed-1``; a second and third draw were stopped when
the machine ran short of memory)::

    build/eco/signoff/rename_retire_eco: drc pass, 52 windows (52 new), 0 violations, 101563 stock markers
    build/signoff/eco-drc-seed-1: drc pass, 52 windows (42 new), 0 violations, 100696 stock markers
    union: 94 of 260 windows (36.2%), grid 20 x 13 of 9.936 x 9.678 um
    needed: 7 of 34 drawn; not drawn: 7,3 8,3 9,3 10,7 10,9 10,10 10,12 11,3 11,6 11,7 11,8 11,9 11,10 11,11 11,12 12,3 12,5 12,7 12,8 12,11 12,12 13,6 13,7 13,8 13,10 13,12 14,7

No judged marker was found in any window. The markers of the 13 rules that
stock blocks break too (101,563 and 100,696) are not judged by the deck. The
target of drawing every ECO window is missed: 7 of 34 are drawn. Of the nine
windows that hold a new cell, two (12,9 and 13,11) are drawn and seven are
not.

What failed or went unchecked
-----------------------------

* The single ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
  (commit 438bd0b, build folder empty), which rebuilds release 1.1, applies
  the ECO and signs off both configurations, did not complete. It rebuilt
  synthesis and the release 1.1 layout (6.5 minutes to the final database)
  and its views, but its release 1.1 sign-off run was killed by the kernel's
  out-of-memory killer after 927 s (bench, coverage, equivalence and the
  structural checks had passed), while the ECO's ``--release`` run, a DRC
  draw and three power runs shared the machine. That run was stopped and not
  repeated in this session. So this session does not show the base
  configuration passing on a rebuilt release 1.1 database with its record
  check; release 1.1's own clean release run (commit 5e96325) shows it for
  the same RTL, constraints and flow, and the base configuration differs
  from that commit's only in naming its files itself.
* The ECO's figures above come from ECO stages that make ran on the release
  1.1 layout of that clean release run, copied into this build folder, not
  from a layout rebuilt in the same make call.
* ``signoff run signoff/rename_retire_eco.toml --release --out
  build/signoff/eco-release`` on the ECO layout (its first start was killed
  with the clean run) passed: ``SIGNOFF PASS rename_retire_eco: 30 passed``,
  record 18 of 18. It is the only release run of this session.
* ``signoff run signoff/rename_retire.toml --release --out
  build/signoff/base-release``, on the release 1.1 layout of this build
  folder (copied from release 1.1's clean release run, not rebuilt), passed
  after the above: ``SIGNOFF PASS rename_retire: 29 passed``, record among
  them.
* DRC: 7 of the 34 windows that hold an ECO cell or a rerouted wire were
  drawn (94 of the die's 260 in all), with no judged marker; the 27 others
  are unchecked (project row ``eco_drc_windows`` in ``signoff/pending``).
* The test command was changed to run the patched design's bench; that step
  passed locally (2 min 52 s under load), and the whole test command was not
  run again from a fresh clone.
* The worst hold path at FF lost 1.7 ps on a path the ECO did not touch, and
  the frozen check counts six more rerouted nets than the route stage
  destroyed; neither was looked into.
* The patch script is a generator, not a check: its result rests on the
  sign-off equivalence checks (equiv and rtl both passed). The checks that
  this run added were seen to fail on bad input: the ECO timing gate on the
  first two patches (hold through the new cells at FF), the abstract
  comparison on a copy with one pin moved, and the window list on a cell
  list naming a cell that the layout lacks.
