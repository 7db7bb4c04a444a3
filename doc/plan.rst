Rename and retire partition: design plan
========================================

``rename_retire`` is the rename and retire partition of an eight-wide
out-of-order server core. It renames one group of up to eight micro-ops per
cycle through a map table of 64 architectural registers, allocates their
physical tags from eight free-list banks, tracks which tags are still being
written, records every group in one row of a reorder buffer, and retires one
finished row per cycle. On a branch redirect or an exception it walks the
reorder buffer backwards and restores the map. A control ring on its own
clock reads the event counters and sets the configuration.

The block is one flat level on ASAP7 at 1.3 GHz at the slow corner (SS,
0.63 V, 100 C) from release 2.0; releases 1.0 to 1.2 ran at 1.2 GHz. Its ports, formats and the rules at its boundary are in the
interface description; this page specifies how the block meets them.

Sizing
------

The window W is the number of reorder-buffer entries. It is a parameter of
the top module, accepted from 192 to 512 in steps of 64, and 512 here (see Size).

=============================  =============  ===========
quantity                       rule           W = 512
=============================  =============  ===========
reorder-buffer rows            W / 8          64
physical registers P           64 + 5W/8      384
tags in each free-list bank    5W/64          40
completion entries             W              512
full walk                      W / 8 cycles   64 cycles
macros                         16             fakeregfile_64x64
=============================  =============  ===========

Every row of the macros is addressed at W = 512.

Clocks
------

============  ==========  ======================================================
clock         period      registers
============  ==========  ======================================================
core_clk      769.2 ps    rename, reorder buffer, retire, event counters
ring_clk      10 ns       ring node and configuration, asynchronous to core_clk
============  ==========  ======================================================

The two clocks cross in three places only: the configuration bits (ring to
core, a two-stage synchronizer each, three bits from release 1.2), the snapshot request (ring to core)
and the snapshot acknowledge (core to ring), each through the synchronizer
wrapper. The snapshot data is held stable by the handshake and captured in
the ring domain only after the synchronized acknowledge is seen.

In the shift mode both clocks run at 10 ns and ``scan_en`` is 1 while the
chains shift. Its constraints leave ``scan_en`` free, so that its own paths
into the scan flops and clock gates are timed, against ``core_clk`` for the
core's registers and against ``ring_clk`` for the ring node's. They bound
the crossings by the functional ``core_clk`` period, which both modes take
from one file (``constraints/periods.tcl``). Setup uncertainty is 25 ps and
hold uncertainty 8 ps in both modes.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are synchronous and active low. Each acts
only on its own domain. ``core_rst_n`` is registered at its pin and the
registered copy resets the core registers, so the pin keeps its budget of
half a cycle and the reset tree has a whole cycle.

The minimum lengths are derived over the supported clock ratio, in which
``core_clk`` runs at four to sixteen times the frequency of ``ring_clk``.
Each synchronizer is allowed one cycle more than its two stages, for a first
stage that samples its input as it changes.

The core reset must be at least 64 ``core_clk`` cycles (49.2 ns at 1.3 GHz)
long. One cycle clears every core register, but a reset must also let a
pending ring capture finish before the snapshot register can be reloaded.
The snapshot data register has no reset and is loaded only when a new
request is seen. After the acknowledge rises, the ring side captures the
data within four ``ring_clk`` cycles (three for the acknowledge synchronizer
and one for the capture edge). A core reset that starts in that window drops
the acknowledge, and when it ends the core side may see the still-high
request as new and reload the register. The reload comes three cycles after
the reset ends at the earliest (the registered pin and the two stages of the
request synchronizer), so a reset of L cycles that starts as the acknowledge
rises keeps the register unchanged for L + 3 cycles. At sixteen times the
ring clock the window is 64 ``core_clk`` cycles, which needs L of at least
62. With 64 cycles the reload comes three cycles after the last capture at
that ratio, and 15 cycles after it at 1.3 GHz, where the window is 52
cycles.

The ring reset must be at least 4 ``ring_clk`` cycles (40 ns). Its first
cycle clears the request, the counter number and the acknowledge
synchronizer. The ring raises a new request two cycles after the reset ends
at the earliest, and only once its synchronizer, which restarts at the edge
that ends the reset, shows the acknowledge low. The core side must therefore
have dropped the acknowledge of the old request by that edge, or a late
acknowledge would be taken for the new request with the value loaded for the
old one. The core sees the request fall within three ``core_clk`` cycles and
drops the acknowledge in the next, four ``core_clk`` cycles in all. At four
times the ring clock that is one ``ring_clk`` cycle, so 4 cycles of reset
leave three to spare, and at 1.3 GHz it is 3.1 ns.

The same range keeps the counters of a retire hold exact (Interface of the
rename and retire partition, section Retire hold, rule 7). CONTROL changes
one edge after the input register takes the write. A SNAP_CTRL write
presented in the next ring cycle at the earliest reaches the input register
on that same edge, sets ``pending`` on the next and raises the request on
the one after, so the request rises at least two ``ring_clk`` cycles after
CONTROL changes. The core sees the hold within three ``core_clk`` cycles of
the change (cycle h), the rows of rule 1 commit by cycle h + 2, and the
counter takes their last commit at the end of h + 3, at most seven
``core_clk`` cycles after the change. The core loads the snapshot register
on the third ``core_clk`` edge after the request rises, with the count as
left by the second, which comes more than two ``ring_clk`` cycles and one
``core_clk`` cycle after the change. The rule therefore needs a ratio of at
least three, and at four times the ring clock it has two ``core_clk`` cycles
to spare.

Every clock gate's enable includes its domain's reset (``enable |
!rst_n``), so registers behind a closed gate still take their reset.
A register behind a gate takes its data on every edge that the gate passes,
so the gate's enable is its only load condition and no hold multiplexer is
built in front of it. A load enable that changes from cycle to cycle then
drives one gate rather than a buffer tree across the whole register, which
matters at partial load. The snapshot value is the exception: it keeps its
load condition, so that a core reset cannot change it (DR16).

Rename pipeline
---------------

=======  ===============================================================
stage    work
=======  ===============================================================
R0       input register and skid buffer; a group is accepted when
         ``dec_valid`` and ``dec_ready`` are high
R1       map-table read with intra-group bypass, free-list pops, map
         writes (the latest slot wins), busy bits set for the new tags,
         row allocated, entry valid bits set
R2       busy-table read for the sources, registered completions applied;
         rename and retire records written into the macros
R3       output register and skid buffer towards dispatch
=======  ===============================================================

A group accepted in cycle t is in R0 in t + 1, leaves R1 at the end of t + 1,
is in R2 in t + 2 and on the ``dis_`` port in t + 3.

A group leaves R1 (``advance``) when it is valid and

* for every slot with ``dst_valid``, the slot's free-list bank is not empty,
* a reorder-buffer row is free,
* R2 is empty or moves on in this cycle (the output skid buffer is empty),
* no walk is pending or running and no recovery was seen in this cycle,
* ``rename_hold`` is clear.

Every term comes from a register, so ``advance`` is a short function of
registered state. R0 and its skid buffer keep ``dec_ready`` a register
(``dec_ready`` is the complement of the skid buffer's valid bit).

Map table
  64 entries of 9 bits, reset to tag r for register r. 24 read ports (two
  sources and the old destination of each slot) read the registered table.
  Intra-group bypass: a source or old destination of slot s takes the new tag
  of the latest slot j < s with ``dst_valid`` and the same destination
  register, else the table. Write ports: one per slot; in rename the latest
  slot to a register wins, in the walk the oldest. Entry a is behind a clock
  gate enabled by its write enable.

Free list
  Eight banks, each a circular buffer of 5W/64 tags with a count, one pop at
  R1 and one push (retire or walk) per cycle. Bank s resets to the tags
  64 + s + 8k for k = 0 to 5W/64 - 1, with the smallest at the head. A bank
  never overflows, because its count is its reset count less the slot-s
  destinations in flight.

Busy table
  One bit per physical register, reset clear. Eight set ports from R1 (new
  tags), eight clear ports from the registered completions; a set wins over a
  clear. 16 read ports in R2, whose results are updated by the completions
  registered in the same cycle. The table is gated in groups of eight bits.

Output stage
  R3 and a skid buffer. Each cycle the sources' busy bits in R2, R3 and the
  skid buffer are cleared where their tag equals the tag of a completion
  registered at the pins in the previous cycle, which gives the busy rule of
  the interface (completions up to t - 2). ``dis_ready`` picks between R3 and
  the skid buffer in the same cycle; R2 moves on only while the skid buffer
  is empty.

Reorder buffer
--------------

Eight banks, one for each slot. Each bank has two ``fakeregfile_64x64``
macros behind the memory wrapper:

=================  ========================================================
record             fields (bits)
=================  ========================================================
rename record      dst_valid (1), dst (6), new tag (9), old tag (9)
retire record      class (4), lq (6), sq (6), branch (5), pc (21)
=================  ========================================================

Every macro write is made at rename, in the cycle that the group spends in
R2, from write registers loaded when the group leaves R1; the write happens
once even if R2 then waits. The macros are read at the head row by retire and
at the walk row by the walk; both use the read port, so retire stops while a
walk runs. Each macro's read data is registered before use.

In flops, for every entry: valid, done, exception and redirect. Valid is set
when the group leaves R1 (for its valid slots) and cleared by retire and by
the walk; done, exception and redirect are cleared at allocation and set by
completions. The head and tail row pointers have one extra bit to tell a full
buffer from an empty one.

Completion
  The eight ports are registered at the pins. In the next cycle each sets
  done, exception and redirect of its entry and clears the busy bit of its
  tag, except a completion that is younger than a redirect registered in the
  same cycle, which is dropped. An assertion fails on a completion of an
  entry that is not live or that is younger than the target of a running
  walk.

Retire
  Three stages. A: the read row is the next row to retire; it is ready when
  it is allocated and every live entry is done, or when the first live entry
  that raised an exception has only done live entries ahead of it in the row.
  A ready row is read from both macros of every bank. No row is taken as
  ready while a walk runs, while an exception is reported, or (from release
  1.2) while the synchronized retire_hold is set. B: the read data is
  registered. C: the row's live entries older than any exception and any
  walk target commit; their old tags are pushed into their banks and their
  valid bits cleared, and the commit port registers are loaded. The head
  advances when no live entry is left behind. A, B and C overlap, so one row
  retires every cycle.

Exceptions
  Stage C that finds an exception reports it with the commit of the older
  entries and stops retire. The request is delayed by one register so that
  recovery starts exactly as for a redirect presented in the report's cycle,
  with the excepting entry included in the walk.

Recovery walk
  A redirect (or an exception request) sets the walk target: the entry and
  whether it is itself restored. A request for an entry older than the
  current target replaces it, and any other is ignored. In the cycle after
  the request is registered, no group leaves R1, and R0, its skid buffer, R2,
  R3 and the output skid buffer are emptied. The group that left R1 in the
  request's own cycle writes its macros in the next, so the walk's first
  read is issued two cycles after the request is registered.

  The walk reads the rows from the tail back to the target's row, one row
  per cycle. In the cycle after the read data is registered, each entry of
  the row that is still valid and younger than the target (or the target
  itself, for an exception) is restored: its old tag is written into the map
  (the oldest slot wins within a row, and older rows are restored later, so
  the oldest write wins overall), its new tag is pushed into its bank, and
  its valid bit is cleared. Because restore uses the live valid bits, an
  entry is never restored twice, even when an older request makes the walk
  read a row again. When the last row is done, the tail is set to the row
  after the target's row (or to the target's row, if the walk emptied it),
  and rename resumes.

  With a redirect at the pins in cycle c: c + 1 the request is seen, c + 2
  the first read, c + 3 data registered, c + 4 first restore; row N is
  restored in c + N + 3, the first group leaves R1 in c + N + 4 and is on the
  port in c + N + 6, within the limit of N + 8.

Floorplan
---------

The outline is fixed from the synthesized area at a utilization of 63% of the
core outside the keep-out:

    core area = (cell area + macro area) / 0.63 + 900 um2

============================  ==========================================
quantity                      value (synthesized netlist at W = 512)
============================  ==========================================
standard cells                79,447 cells, 10,536.7 um2
macros                        16 x 8.36 x 28.0 um, 3,745.3 um2
core target                   23,569.8 um2
core                          194.40 x 121.50 um (1.600:1), 23,619.6 um2
die                           198.72 x 125.82 um (2.16 um margin)
utilization                   62.86% of the core outside the keep-out
============================  ==========================================

The core edge stays on the macro grid of eight rows (2.16 um), so macros that
sit flush with an edge keep their pins on track. Data flows from west to east
through the middle band: the decode pins and R0 at the west edge, then the map
table, free list and busy table, then R3 and the dispatch pins on the east
edge below the keep-out. The eight rename-record macros stand along the north
edge west of the keep-out, because their data goes to the map table and the
free list. The eight retire-record macros stand along the south edge in two
groups of four at the south-west and south-east corners, because their data
goes to the commit pins. Each group is built of back-to-back pairs in R0 and
MY, abutting exactly, so that every pin edge faces a channel that holds the
macro's write and read-data registers. The gap between the south groups
(81 um) holds the ``exe_`` and ``cmt_`` pins, the completion registers, the
entry flags and retire. The ring node sits at the north-west corner with the
ring, scan, clock and reset pins on the north edge.

The core's floorplan keeps the outline and the pins of release 1.2, so from
release 2.0 every signal pin is placed on the layer and at the position that
release 1.2's abstract gives it, before the pin placer runs
(``flow/pins_release_1.2.tcl``, written by ``scripts/frozen_pins.py`` from the
table of that abstract in ``tests/cases/``). The abstract of each build is
compared with the same table.

The 30 x 30 um keep-out at the north-east corner is a placement blockage and a
routing blockage on M1 to M5, and the power grid leaves out every strap below
M6 there. Signals route on M2 to M7, and M8 and M9 carry power only.

Clock tree
----------

The tree is built with a skew bound of 30 ps from BUFx4f to BUFx12 buffers,
with clock wires estimated on M5 and a slew aim of 65 ps at SS. Each
register-file clock pin has a clock gate of its own in the RTL, enabled by
the macro's registered read or write enable, so a macro is clocked only in a
cycle in which it is read or written. These gates are taken off the clock
before the tree is built, because the tree builder would give the macros a
tree of their own. After it, each gate is hung from the tree net, at the
level of the tree that brings its macro clock nearest 50 ps ahead of the mean
register arrival, which would cover the macros' 50 ps hold on their inputs.
The levels are coarse, so some macro clocks come later than that, and hold
repair covers their inputs.

The gates hung in this way load the nets that take them. The driving buffer
of each such net is then sized up (BUFx12, BUFx16f, BUFx24) until the slew
at its output meets the aim again, and the mean register arrival is taken
afresh. The
clock gates of the decode and completion input registers are then hung at
the level that brings their registers nearest that mean, because the port
budgets count from it. The constraints are read again with the tree built
and timing is repaired, with the kit's delay cells allowed for hold repair
only.

Timing at 1.3 GHz
-----------------

Release 2.0 runs ``core_clk`` at 769.2 ps, 64.1 ps less than release 1.2.
The core-clock port budgets scale with the period, so each port path keeps
its share of the cycle, and every register path loses 64.1 ps. Release 1.2
closed at 833.3 ps with 41.0 ps of setup slack at sign-off, so without
change every path with less than 64.1 ps of slack there, those within
23.1 ps of the critical one, would fail.

The first trial took the release 1.2 RTL with the retire hold, its
constraints at 769.2 ps and its layout scripts unchanged. Its worst paths
after routing, by class, at SS with the flow's extraction, 5% derates and
25 ps of uncertainty:

=====================  ========  ========================================  ==============================================
class                  worst     path                                      closed by
=====================  ========  ========================================  ==============================================
clock-gate enables     -48.8 ps  ``dec_valid`` to the decode skid and      clock tree (root drive) and RTL (a gate for
from ports                       input register gates; ``exe_cpl_valid``   each decode slot)
                                 to the completion port gates (-32.7 ps)
decode input           -13.4 ps  ``dec_valid`` through the bus mask to     clock tree (input registers at the new mean)
                                 the input register
func-mode scan input   -11.6 ps  ``scan_in[8]`` to its first flop          placement and repair once the tree is right
map-table loop         -1.7 ps   map entry to a rename record              sizing
completion input       -1.4 ps   ``exe_redirect_valid`` to its register    sizing
walk loop, busy-table  met       walk restore to the map table;            sizing (-8.5 and -22.3 ps before repair)
read, completion                 completion tag to the busy bits of R2
fan-out, macro reads,            and R3
dispatch and commit
outputs
=====================  ========  ========================================  ==============================================

Two causes lay behind the failing ports, neither of them in the logic. The
16 rename-record macro gates had been hung on the root net, whose slew rose
to 153 ps. Every buffer below it slowed, and the mean register arrival, from
which the port budgets count, moved from 292 ps to about 394 ps after the
input-register gates had already been placed for the earlier figure. The
clock gate of an input register checks its enable at its own clock pin, and
a gate that drives 512 registers sits about 190 ps of tree ahead of them, at
the top of the tree, with a setup time of 61 to 66 ps under the slow root
edge.

The plan for each class is therefore:

Clock-gate enables from ports
  Tree drivers sized for the gates that hang from them, and the mean taken
  again before the input-register gates are placed (flow). The decode input
  and skid registers get a gate for each 64-bit slot, in place of one for all
  512 registers (RTL), so that each gate drives a short tree and hangs
  lower in the clock tree. The enable is the same for all eight, so the
  function, the pipeline and every latency stay. A slot gate's clock pin
  still stands about 120 ps ahead of the mean register arrival (gates at 168
  to 228 ps against a mean of 284.8 ps, with sign-off's parasitics), because
  the gate and its short tree lie between them. Deciding figure: the second
  trial, with the tree fix alone, left ``dec_valid`` to the skid gate at
  -2.4 ps, with the decode gates still at the root; in the third, with the
  slot gates, the worst of the 16 slot-gate enables met with 52.4 ps at SS
  on sign-off's parasitics (``dec_valid`` to the skid gate of slot 7).

Decode input
  The input registers are clocked near the mean arrival. The path from the
  pin gets the period less the port budget, the uncertainty, the register's
  setup time and the difference between the reference register's late
  arrival and the capturing register's early arrival, which the derates
  open and no common path gives back: 769.2 - 346 - 25 - 23.1 - 46.1 =
  329.0 ps for the pin buffer, the bus mask and the input multiplexer of
  ``main_uop[446]``. Placement keeps the registers at the west pins.
  Deciding figure: +32.9 ps in the third trial with the flow's extraction,
  +41.3 ps with sign-off's.

Map-table loop, walk loop and busy-table reads
  Sizing and threshold voltage. These paths run from the decode register
  through the bypass compares into the map table, from the walk's restore
  registers into the map table, and from the completion registers into the
  busy bits of R2 and R3. They met in every trial once repaired, with
  +20.7, +31.7 and +16.9 ps in the third. No useful skew is applied: the
  loops begin and end in the same registers, so skew would only move the
  slack around the loop.

Completion fan-out, macro reads, dispatch and commit outputs
  Placement and sizing, as in release 1.2. +52.5, over 60, +26.2 and
  +41.6 ps in the third trial.

SLVT stays well under its cap of 25% of cells (9.12% in release 1.2), so
threshold voltage is left to the repair, which swaps cells on failing paths
only.

Hold, scan shift and the clock edges
  Hold is repaired at both corners to 9 ps, and to 12 ps on the routed
  wires, as in release 1.2. The shift mode runs both clocks at 10 ns, so
  its setup has hundreds of picoseconds in hand. Its hold paths are the
  scan links, which the same repair covers, and the paths from ``scan_en``,
  which the flow's constraints hold at 0 and so leave unrepaired. The
  buffer tree that repair builds for the net's load gives them their delay,
  and the shortest has 6.1 ps of hold at FF (integration notes, section
  Scan). The tree's slew aim of 65 ps at
  SS is met at the register clock pins. The gates hung from the first-level
  nets lie at the far end of long wires, and the rename-record macro gates
  of banks 5 to 7 see 105 to 111 ps at SS, because a driver is sized by the
  slew at its own output. Their slower edges are timed in every path through
  them. Deciding figures, from the third trial's whole sign-off run: setup
  +28.3 ps at SS, hold +8.6 ps at FF, shift setup +323.5 ps and hold
  +8.6 ps, register clock-pin slew at most 43.5 ps at TT (limit 60 ps),
  whole-tree skew 40.8 ps and port skew 22.6 ps at SS.

Power grid
----------

========  ==============================================  =================
layer     strap (VDD and VSS alike)                       pitch per net
========  ==============================================  =================
M1, M2    rails along the rows                            0.27 um rows
M5        0.216 um, vertical                              5.4 um
M6        0.288 um, horizontal                            5.4 um
M7        0.544 um, vertical                              5.4 um
M8        2.0 um, horizontal mesh                         6 um
M9        2.0 um, vertical mesh                           6 um
========  ==============================================  =================

M5, M6 and M7 share one pitch, so a via stack stands at every crossing, and
M5 and M6 are wide enough for several cuts a junction. With M6 at half the
density, most of the drop below the mesh lay in the vias between M7 and M5.

Over each register file and its 1 um halo a macro grid replaces the core
straps below M8: M5 at 0.216 um on a 2.16 um pitch, M6 at 0.16 um and M7 at
0.544 um on a 4.32 um pitch. A macro draws about five times the current
density of the logic and brings its supply out only on M4 bars, and with the
core straps alone one M5 strap served each macro.

M8 and M9 carry no signals, so they are meshes of the widest strap that the
technology allows (2 um, which needs 1 um of spacing). At a 6 um pitch every
bump pad lies over two or three straps of each net.

The bumps stand on a 50 um checkerboard of VDD and VSS from 25 um off the
lower-left die corner, with 16 um pads. Every pad that overlaps the core
feeds it, including those across its edges. The static drop is analysed with each
bump feeding its own net's M9 straps under the pad, and again with the array
shifted by half a pitch. The requirement of 3% at 1.25 times full-load power
is 2.4% at full-load power, because the static drop is linear in the current.

The register files carry the specification's estimate of 1.8 mW a macro. The
kit's view gives each clock pin a placeholder energy of 1.345 pJ an edge
(about 6.5 mW a macro at 1.2 GHz), which the power check would add to the
estimate. Sign-off therefore reads a run-time copy of the view without the
internal power of the pins and with the timing unchanged
(``scripts/macro_liberty.py``). Power and drop figures rest on that estimate
and are estimates.

Control ring node
-----------------

The ring word is registered at the input and at the output, so a word takes
two ``ring_clk`` cycles through the node. Configuration (CONTROL) and the
snapshot control sit on ``ring_clk``. The eight event counters sit on
``core_clk``, each behind a clock gate enabled by its increment. A snapshot
request is a four-phase handshake: the ring raises the request with the
counter number held stable, the core loads the snapshot register in the cycle
in which it sees the request rise and raises the acknowledge in the next, the
ring captures the snapshot on the edge at which it sees the acknowledge, drops
the request, and waits for the acknowledge to fall.

Clock gating
------------

Every register group with an enable is clocked through the clock-gate wrapper,
placed at the leaf beside its registers. The test enable is ``scan_en``, and
every enable includes the domain's reset. No gate stands between the root and
the map table, busy table or walk registers other than these leaf gates.
Registers that load in every cycle (pointers, stage valid bits) are not gated.
At least 92% of all flip-flops are behind a gate whose enable is not constant.

Test
----

Full scan with 16 chains. Chains 0 to 14 hold the ``core_clk`` registers,
balanced in length, and chain 15 the ``ring_clk`` registers. No chain mixes
clocks, so no lockup latch is needed, and no chain ends on a synchronizer's
first stage. The scan ports are declared in the RTL, with ``scan_out`` tied
low there.

Own checks
~~~~~~~~~~

The sign-off command leaves several targets of the specification
unmeasured. ``make own-checks`` measures them on the routed layout, and
``make signoff`` runs them after the whole sign-off run. Every check runs even
when an earlier one fails, and the run ends with the count of passed and
failed checks. A check that cannot run fails, whether for a missing file, a
crash, a time-out or a line that it cannot read. ``make checks`` runs all but
the two that start sign-off runs.

=======================  ============================================  ===========================
check                    measure                                       passes when
=======================  ============================================  ===========================
``netlist-synth``,       clock-gated flip-flops and SLVT cells of the  gated share as in Clock
``netlist-routed``       synthesized and of the routed netlist         gating, at most 25% SLVT
``utilization``          starting utilization on the routed and the    62.5% to 63%, core 1.6:1,
                         placed outline                                keep-out empty
``scan-sim``             16 chains traced and shifted in the routed    every bit leaves its chain
                         netlist                                       as it entered
``reset-sim``,           four-state reset of the RTL and of the        no output bit and no
``reset-sim-netlist``    routed netlist                                register unknown
``abstract``             outline and pins of the built abstract        equal to release 1.2's in
                         against the table of release 1.2's            outline and every pin
``ir-shifted``           static drop with the bump array shifted by    every item of the ir check
                         half a pitch                                  passes
``power-ratios``         standard-cell power at idle and at quarter    at most 15% and 40%
                         load against full load
=======================  ============================================  ===========================

A flip-flop is a kit cell of the DFF or SDF families. It is behind a clock
gate when its clock pin is reached from the output of an ICG cell through
buffers and inverters only, and that gate's enable is neither a constant nor
a tie cell. The SLVT share is taken over every standard-cell instance of the
netlist, clock gates, clock-tree buffers, hold buffers and tie cells
included. Macros and the physical-only cells (taps, fillers and decaps) are
not counted. Those cells have no function and no place in the synthesized
netlist, and the routed netlist is written without them.

Utilization is measured as the outline was derived:

    utilization = (cell area + macro area) / (core area - 900 um2)

The core is the extent of the placement rows. The starting utilization takes
the cell area of the netlist that entered layout and must lie at most half a
point below 63%, since the outline is rounded up to whole rows and sites. The
layout's own utilization counts the cells of the DEF without taps, fillers
and decaps. It grows with the scan flops, the buffers, the clock tree and the
hold repair, and it is reported with no limit.

The reset testbench holds both resets for exactly their minimum lengths
with idle inputs and then checks, for 256 ``core_clk`` cycles, that no
output bit is unknown, that no valid output is high, and that ``dec_ready``
rises on time. From 60 ns on, after both resets have ended, the simulator
records how long each signal is unknown. In the RTL every signal of the
block, and in the netlist every flip-flop output, must stay known. Only the
snapshot data register, which has no reset, and the macros' read data before
the first read are exempt. A register behind a clock gate whose enable
carries the reset, but which takes no reset value itself, keeps its unknown
start value. The valid bits mask such a register at the outputs, so only the
recorded activity shows it.

The shifted bump array is analysed with ``--only ir``. The pending list
opens the ir check of such a run, so the check passes only when each of its
items passes. Standard-cell power is the total power of a power run less its
macro power, at the full-load, quarter-load and idle workloads.

Size
----

W is set by the synthesized cell count, to the value in its range that comes
nearest to the planned 85,000 cells. The whole block was synthesized with the
same script and constraints at each size, 16 macros included:

=====  =======  =========  ===========  =====================================
W      cells    registers  area (um2)   note
=====  =======  =========  ===========  =====================================
384    78,889   10,006     13,957       first RTL
448    85,382   10,694     14,745       first RTL
512    90,036   11,358     15,410       first RTL, planned value
448    81,940   10,696     14,450       reset registered at the pin
512    88,422   11,360     15,242       reset registered at the pin
448    73,143   10,528     13,499       no hold multiplexers behind clock
                                        gates, decode register before the
                                        clearing and bypass logic
512    78,934   11,192     14,175       the same
512    79,463   11,192     14,206       decode bus held at zero without a
                                        group, taken
=====  =======  =========  ===========  =====================================

Registering the core reset at its pin, which lets synthesis keep the reset
out of the carry chains and read multiplexers, and taking the redirect age
compare off the busy-bit clears took about 3,500 cells off, and W = 448 was
then nearest to 85,000. The power work that followed (registers behind a
clock gate lost their hold multiplexers, and the decode input register moved
ahead of the slot clearing and bypass compares) took another 8,800 to 9,500
cells off without changing the function. W = 512, the planned value, is now
nearest (6,066 below, against 11,857 below at W = 448), so W is 512 and the
planned size of the block is corrected to about 79,500 cells.
