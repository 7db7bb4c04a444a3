Integration notes
=================

``rename_retire`` is delivered as one flat hardened block on ASAP7. The core
places it as a macro, joins its power pins to the core's M9 bumps, drives its
ports within the budgets below and balances its clock tree against the
block's clock arrival.

The figures of the layout come from the release run at commit 5e96325
(release 1.1), in which ``make signoff`` built synthesis, the layout and the
views from a clean clone, passed the whole sign-off run and ran the project's
own checks. Each measured figure below names the output of that run that it
comes from.

Release 1.2
-----------

Release 1.2 adds the retire hold, CONTROL bit 2 (interface description,
sections Control ring and Retire hold). It is an ECO on the routed database
of release 1.1, and an integrator sees:

* no change at the ports: the same names, directions, budgets and loads;
* the same abstract: the outline and all 1,652 pin shapes of
  ``rename_retire.lef`` equal release 1.1's (``make eco-abstract``); only
  obstructions inside the block differ;
* a new configuration bit. Every CONTROL write now loads bit 2, so software
  written for release 1.1 must write it as 0 (it was undefined before);
* a renewed netlist, parasitics, timing models and GDS, written from the ECO
  database into ``build/eco/views/`` by ``make eco-views`` and read back by
  the own check, which passed on them. Take the models of release 1.2, not
  release 1.1's.

Fourteen cells were added and two removed; no cell of release 1.1 moved or
changed size. Setup slack, power and static drop are within a few tenths of
a picosecond, milliwatt and per cent of release 1.1's. Hold slack at the fast
corner is 1.7 ps lower on the input ports (+6.7 ps worst): the port budgets
count from the register whose clock arrives nearest the mean of all
registers, and the three new flops moved that mean enough to pick another
register, 1.7 ps earlier at the fast corner; the worst path's own delays
are unchanged to 0.1 ps (run record Release 1.2: the retire hold as an ECO on the release
1.1 layout). The figures in the
sections below are release 1.1's unless a section says otherwise.

Views
-----

``make views`` writes the views from the routed database into
``build/views/``, and ``make views-check`` reads them back. No view is kept
under version control.

==================================  ======================================================
file                                content
==================================  ======================================================
``rename_retire.gds``               layout, with empty ``fakeregfile_64x64`` cells
``rename_retire.lef``               abstract, open below M6 over the keep-out
``rename_retire.v``                 netlist without fill, tap and decap cells
``rename_retire_slow.lib``          timing model at SS, 0.63 V, 100 C
``rename_retire_fast.lib``          timing model at FF, 0.77 V, 0 C
``rename_retire_slow.spef``         parasitics of the netlist, extracted for the slow view
``rename_retire_fast.spef``         parasitics of the netlist, extracted for the fast view
``rename_retire_func.sdc``          functional constraints, reference registers resolved
``rename_retire_shift.sdc``         shift-mode constraints, reference registers resolved
==================================  ======================================================

The kit has no layout for the register file, so the GDS holds the 16
register files as instances of an empty cell, and the core's own copy of the
macro layout must be merged in.
ASAP7 has one set of extraction rules, so both parasitic files describe the
same wires.

Each timing model is written in a session with its own corner alone, from the
functional constraints without ``set_driving_cell``, so that no arc carries
the delay of a driver. The models' delay arcs carry no derate, and the top
must apply its own (5% early and late on cells, as the block does). Their
check arcs and minimum periods already hold the block's internal clock, data
and macro derates. The tool that writes the models leaves out the crossing
bounds between ``core_clk`` and ``ring_clk``. These lie inside the block, and
the read-back below finds every minimum period within 1.6 ps of the block's
own.

Outline and pins
----------------

The outline is frozen. The die is 198.72 x 125.82 um and the core
194.40 x 121.50 um, centred in it. The pins below are written by
``scripts/pin_table.py`` from the final DEF of the release run. Positions run
along the edge from the lower-left die corner, x on the north and south edges
and y on the east and west edges. Buses on the east and west edges are split
between M4 and M6.

=====  =====  =============================================================  ====  ==================  ==========
edge   layer  ports                                                          pins  span (um)           shape
=====  =====  =============================================================  ====  ==================  ==========
north  M5     ``core_clk``, ``core_rst_n``                                   2     93.228 to 99.564    24 x 84 nm
north  M5     every ``ring_`` port                                           86    121.356 to 130.956  24 x 84 nm
north  M5     ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``             33    2.700 to 164.556    24 x 84 nm
east   M4     ``dis_ready``, ``dis_row`` (4 of 6), ``dis_uop`` (344 of 600)  349   34.188 to 91.596    84 x 24 nm
east   M6     ``dis_row`` (2 of 6), ``dis_uop`` (256 of 600), ``dis_valid``  259   34.192 to 91.536    69 x 32 nm
south  M5     every ``cmt_`` port                                            221   59.820 to 138.828   24 x 84 nm
south  M5     every ``exe_`` port                                            186   107.916 to 125.676  24 x 84 nm
west   M4     ``dec_uop`` (294 of 512)                                       294   34.188 to 72.300    84 x 24 nm
west   M6     ``dec_ready``, ``dec_uop`` (218 of 512), ``dec_valid``         220   34.192 to 72.208    69 x 32 nm
=====  =====  =============================================================  ====  ==================  ==========

Keep-out and layers
-------------------

The block holds no cell, macro, pin or wire below M6 in a square at the
north-east corner, from (166.560, 93.660) um to the die corner in the final
DEF. It is 30 um on a side inside the core and reaches the die edge. The
core's droop detector and thermal sensor can be placed and wired there on M1
to M5, and the abstract leaves those layers open over it. The block's M6 to M9
power straps cross the keep-out.

The block routes signals on M2 to M7 (clock nets on M4 to M7), and M8 and M9
carry only its power meshes. The abstract blocks most of every layer over the
rest of the block, so the core routes no wire across it.

Power grid and bumps
--------------------

Both supplies come out as pins on the block's M9 straps, which the core's
bumps feed directly. The straps below are read from the same DEF.

===  =====  ========  =====  ==========  ==========  ================  ================
net  layer  straps    count  width (um)  pitch (um)  centres (um)      extent (um)
===  =====  ========  =====  ==========  ==========  ================  ================
VDD  M9     vertical  32     2           6           5.500 to 191.500  2.151 to 123.669
VSS  M9     vertical  32     2           6           8.500 to 194.500  2.151 to 123.669
===  =====  ========  =====  ==========  ==========  ================  ================

The grid below M9 is a mesh on M8 (2 um straps, 6 um pitch for each net)
above straps on M7, M6, M5 and the M1 and M2 rails, with denser straps over
the macros. It is derived in the design plan (Rename and retire partition:
design plan, section Power grid).

The static drop is analysed with the bump array that the core is expected to
have over the block. Each bump is a 16 um pad on a 50 um checkerboard of VDD
and VSS, and feeds the M9 straps of its own net under the pad. Every pad that
overlaps the core feeds it, those across its edges included. The source
points are written by ``scripts/bump_sources.py``.

=======  ==============================================  =====================================
array    a VDD bump at (from the lower-left die corner)  shift
=======  ==============================================  =====================================
nominal  (25, 25) um                                     none
shifted  (50, 50) um                                     half a pitch (25 um) in x and in y
=======  ==============================================  =====================================

The core's budget of 3% drop at 1.25 times full-load power gives the block
2.4% on each rail at its full-load power, because static drop is linear in the
current. Both arrays are held to that limit. The nominal drops are those of
the ir check in the release run's whole sign-off run, and the shifted ones
those of its shifted-bump run (``make ir-shifted``). Both rest on the macro
power estimate (e) at full load (``test=workload``).

=========  =====================  =====================
array      VDD drop               VSS drop
=========  =====================  =====================
nominal    1.81% (12.7 mV) (e)    1.72% (12.0 mV) (e)
shifted    1.81% (12.6 mV) (e)    1.77% (12.4 mV) (e)
=========  =====================  =====================

Power
-----

The power figures come from the sign-off power check on the routed netlist
with extracted parasitics, at the functional period, at the typical corner
(TT, 0.7 V, 25 C) and over the testbench's three workloads from 100 ns on.
The check counts 1.8 mW for each register file, the specification's estimate
for a macro accessed in every cycle. The kit's Liberty view of the macro
carries a placeholder clock-pin energy, so a copy without the pins' internal
power is used and the 1.8 mW stands alone. The check's macro figures also
hold the macros' leakage in that view (2.06 mW in all) and the switching of
their pins. Standard-cell power is the check's total less its macro figure.

The check counts the 1.8 mW at every workload, so it overstates the macros at
idle and quarter load. The specification gives a deselected register file
0.1 mW, and the estimate by access rate sets each macro between the two
figures in proportion to the share of the workload's window in which it is
accessed:

    macro power = 0.1 mW + access rate x 1.7 mW

A macro is accessed in a cycle when its read enable (``ren_in``) or its write
enable (``wen_in``) is high at the clock edge. The rates are read from the
activity of the power run's own simulation. Both enables come straight from
registers, and the time for which an enable is high therefore counts whole
cycles. The table script checks each enable against the edges of the macro's
gated clock (``rclk`` or ``wclk``) and fails where they differ by more than
two cycles. The activity gives each enable on its own and cannot show whether
a read and a write fall in the same cycle. The larger of the two shares is
taken as the access rate, which counts such a cycle once. It is exact as long
as every write cycle also reads. Outside a walk and an exception report the
RTL ensures this, because the write enable is loaded in the cycle in which
its row is allocated, and retire loads its read enable in every cycle in
which a row is allocated or being allocated, ready or not. Counting every
write in a cycle of its own would add at most 0.44 mW (quarter load).

The specification's figures are the whole draw of a macro, so the estimate by
access rate leaves out the leakage and pin switching of the Liberty view. The
total by access rate is the standard-cell power plus that estimate. Every
macro and total figure is an estimate (e). The rows are written by
``scripts/power_table.py`` from the three power runs of the release run
(``make power-ratios`` on the release layout of commit 5e96325), and the
full-load run gives the same total as the power check of the whole sign-off
run.

========  =================  ==========  =============  =============  ===========  ===========  ===========
workload  testbench          standard    macros,        total,         macros by    total by     window (ns)
                             cells (mW)  sign-off (mW)  sign-off (mW)  access (mW)  access (mW)
========  =================  ==========  =============  =============  ===========  ===========  ===========
idle      ``test=idle``      3.73        30.86 (e)      34.60 (e)      1.60 (e)     5.33 (e)     629.75
quarter   ``test=quarter``   14.22       30.94 (e)      45.16 (e)      28.36 (e)    42.58 (e)    1319.47
full      ``test=workload``  38.48       31.17 (e)      69.65 (e)      28.52 (e)    67.00 (e)    2040.04
========  =================  ==========  =============  =============  ===========  ===========  ===========

At quarter load a row is allocated in almost every cycle. The macros are
then read in 98.4% of the cycles and draw nearly their full-load power. The
eight macros of a group have the same rates in each workload. The
rename-record macros are also read by the walk, which does not run in these
workloads, and both groups read alike.

========  ==================  =====  =====  ===========
workload  macros              read   write  access rate
========  ==================  =====  =====  ===========
idle      rename records (8)  0.0%   0.0%   0.0%
idle      retire records (8)  0.0%   0.0%   0.0%
quarter   rename records (8)  98.4%  24.5%  98.4%
quarter   retire records (8)  98.4%  24.5%  98.4%
full      rename records (8)  99.0%  98.7%  99.0%
full      retire records (8)  99.0%  98.7%  99.0%
========  ==================  =====  =====  ===========

Clocks
------

``core_clk`` and ``ring_clk`` are asynchronous to each other. The block
crosses between them only through its own synchronizers, so the core needs no
relation between them. The 800 MHz fabric clock does not enter the block.

==========  =================  ============  =================  ================
clock       functional period  shift period  setup uncertainty  hold uncertainty
==========  =================  ============  =================  ================
core_clk    833.3 ps           10 ns         25 ps              8 ps
ring_clk    10 ns              10 ns         25 ps              8 ps
==========  =================  ============  =================  ================

The clock arrival at the block's registers is counted from its clock pin,
with the budgets' driver on that pin, in the routed timing with extracted
parasitics. Each register's arrival is the mean of its early and late
arrival. The budgets count from the mean over all registers, so the core's
tree must reach the block's clock pin that much earlier than the registers of
its neighbours. The reference register is the register nearest the mean, from
which the block's own timing counts the budgets. The figures below are those
of the read-back's block sessions with the budgets' driver
(``make views-check``). The sign-off clock check of the same run counts the
mean its own way and finds it up to 3.2 ps lower.

==========  ======  ============  ==================  ============================
clock       corner  mean (ps)     least to most (ps)  reference early, late (ps)
==========  ======  ============  ==================  ============================
core_clk    SS      278.1         258.2 to 310.6      253.6, 302.7
core_clk    FF      154.2         141.7 to 176.0      142.0, 166.5
ring_clk    SS      111.3         109.3 to 112.9      102.6, 120.0
ring_clk    FF      64.6          63.2 to 65.9        60.0, 69.2
==========  ======  ============  ==================  ============================

The macros' clock pins are not counted as registers. Each macro clock gate
hangs from the tree level that brings the macro clock nearest 50 ps ahead of
the mean register arrival. The levels are coarse, so at the tree stage the
macro clocks arrive 211 to 300 ps against a target of 234 ps, and hold repair
covers the macro inputs that the lead does not.

Resets
------

Both resets are synchronous and active low, and each acts on its own domain
only.

==============  ==========  ========================  =============================
reset           clock       shortest assertion        acts
==============  ==========  ========================  =============================
``core_rst_n``  core_clk    64 cycles (53 ns)         one cycle after it is sampled
``ring_rst_n``  ring_clk    4 cycles (40 ns)          at the edge that samples it
==============  ==========  ========================  =============================

At power-up both resets must be applied with both clocks running. The ring
registers must hold their reset values before ``core_rst_n`` is released,
because the core domain takes ``rename_hold``, ``count_enable`` and (from
release 1.2) ``retire_hold`` from them through synchronizers. Asserting both together for their minimum lengths
meets this. After that, either reset may be asserted alone in any cycle. The
behaviour of each domain through a reset of the other is given in the
interface description (Interface of the rename and retire partition, section
Clocks and resets). The minimum lengths are derived in the design plan
(Rename and retire partition: design plan, section Resets).

Port budgets and loads
----------------------

Every port is timed from the mean clock arrival at the block's registers.
The budget is the time that the core may take outside the block. Each input
is driven by ``BUFx2_ASAP7_75t_L`` and each output carries 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 10 12 26 12

   * - ports
     - edge
     - direction
     - functional budget outside
     - shift mode
   * - ``dec_valid``, ``dec_uop``
     - west
     - in
     - 375 ps
     - 4 ns
   * - ``dec_ready``
     - west
     - out
     - 375 ps
     - 4 ns
   * - ``dis_valid``, ``dis_uop``, ``dis_row``
     - east
     - out
     - 335 ps
     - 4 ns
   * - ``dis_ready``
     - east
     - in
     - 335 ps
     - 4 ns
   * - ``exe_``
     - south
     - in
     - 455 ps
     - 4 ns
   * - ``cmt_``
     - south
     - out
     - 420 ps
     - 4 ns
   * - ``ring_in_``, ``ring_out_``
     - north
     - in, out
     - 4 ns
     - 4 ns
   * - ``core_rst_n``, ``scan_en``, chains 0 to 14
     - north
     - in, out
     - 416.65 ps (half of core_clk)
     - 4 ns
   * - ``ring_rst_n``, chain 15
     - north
     - in, out
     - 5 ns (half of ring_clk)
     - 4 ns

The hold budget is zero at every port. ``dis_ready`` is the only input that
meets logic before its register, because it selects between the output
register and its skid buffer in the same cycle.

The block's own timing counts the budgets from the reference register in the
sign-off timer, which takes that register's late arrival on setup paths and
its early arrival on hold paths, at inputs and at outputs alike. At SS the
two differ by 49.1 ps for ``core_clk``. A top that counts output budgets from
the early arrival for setup, as on-chip variation asks, sees up to that much
less slack on the ``dec_ready``, ``dis_`` and ``cmt_`` outputs than the
block's own report.

Interfaces
----------

The cycle rules of each interface are given in the interface description
(Interface of the rename and retire partition). The rules below concern the
core's neighbours most, and the block relies on them.

.. list-table::
   :header-rows: 1
   :widths: 16 8 50 26

   * - neighbour
     - edge
     - rule
     - section
   * - decode
     - west
     - A group offered in the cycle of a redirect or exception report, or in the next, is dropped, and only corrected-path groups are offered from the cycle after that.
     - Decode group, Redirects
   * - dispatch
     - east
     - A group is held on the port until it is taken. Groups taken in the cycle of a redirect or exception report, and in the next, are dropped by dispatch, which also applies the completions of the current and the previous cycle to the busy bits itself.
     - Renamed group, Timing rules, Redirects
   * - execution cluster
     - south
     - Each entry completes once. A redirect comes with the branch's own completion, the oldest first. No completion of a squashed entry comes after the redirect cycle, and none at all after an exception report until new groups are dispatched.
     - Completions and redirect, Redirects, Exceptions
   * - load and store queues
     - south
     - Commits come in order, one row a cycle, and the exception report starts the core's flush.
     - Commits and exception report
   * - control ring
     - north
     - Words are 42 bits with no flow control, and the node answers to address 5.
     - Control ring

Scan
----

The block has 16 chains, stitched in the layout. They shift with
``scan_en`` at 1 and both clocks at 10 ns (100 MHz), and every port then has
4 ns outside the block. ``scan_en`` must be held at 0 in functional operation.
No chain mixes clocks, so the chains hold no lockup latch. Each scan flop
passes its inverted output to the next one, so a chain delivers
``scan_in`` at ``scan_out`` after as many shift cycles as it has flops,
inverted where the table says so. Lengths and polarity are written by
``scripts/scan_chains.py`` from the routed netlist of the release run, whose
shift simulation through that netlist delivered every chain as listed.

=====  ========  =====  ===============
chain  clock     flops  at ``scan_out``
=====  ========  =====  ===============
0      core_clk  737    inverted
1      core_clk  738    true
2      core_clk  738    true
3      core_clk  737    inverted
4      core_clk  738    true
5      core_clk  738    true
6      core_clk  738    true
7      core_clk  737    inverted
8      core_clk  738    true
9      core_clk  738    true
10     core_clk  738    true
11     core_clk  737    inverted
12     core_clk  738    true
13     core_clk  738    true
14     core_clk  738    true
15     ring_clk  126    true
=====  ========  =====  ===============

Timing model read-back
----------------------

Sign-off does not compare the timing models with the layout, so
``make views-check`` does. One session reads the netlist with its parasitics
and times the block with its own functional constraints at one corner.
Another places the abstract and the timing model of that corner in a top of
one instance, and times the same ports against the same budgets, with the
same loads and derates, counted from the reference register's arrivals that
the first session found. Each port group's worst setup and hold slack is
compared, and each clock's minimum period in the model with the block's worst
register path inside that clock, clock-gate enables included. The comparison
is made twice, with the budgets' driver on every input and bare, without
drivers, as the models were written. The check also fails on a driver without
parasitics that has a load, on pins that differ between the abstract and the
model, on an abstract whose size is not the die, and on any shape of the
abstract below M6 over the keep-out.

A model that is optimistic would hide a miss at the top, so its slack may lie
at most 2 ps above the block's in either comparison. Below the block's it may
lie by 7 ps bare and by 15 ps with the drivers, for these reasons:

* The arcs are tables over the input slew and the load, so the budgets'
  driver and the 5 fF load fall between table points. Most groups agree
  within 1 ps.
* A port that reaches many registers gets one hold arc for each edge, which
  is a little pessimistic. ``dis_ready``, which selects between the output
  register and its skid buffer, is the worst case and came out 6 ps low bare
  on one layout.
* The minimum periods are computed by the tool that writes the views and
  came out up to 3 ps below the block's worst register path.
* With the drivers, a port's wire inside the block is a lumped pin
  capacitance in the model, where the block's own timing drives it as a
  resistive net. The driver's waveform then differs, and a port with a long
  wire before its first buffer reads pessimistic in the top. The bare
  comparison shows no such difference, so it comes from the driver alone.
  On one layout a decode input with 22.8 fF of wire before its first buffer
  read 12.6 ps low.

The rows below are written by ``scripts/read_views.py --rst`` from the
read-back of the release run's views. The bare columns give the model's slack
less the block's without drivers.

==========  ======  =========  =========  =========  =========  =========  =========
group       check   SS block   SS model   SS bare    FF block   FF model   FF bare
==========  ======  =========  =========  =========  =========  =========  =========
dec\_       setup   40.1       34.3       +0.1       207.5      201.6      -0.0
dec\_       hold    34.6       33.9       +0.0       7.8        7.3        +0.0
dis\_       setup   50.9       51.8       -0.0       211.4      210.1      +0.0
dis\_       hold    51.9       50.6       -0.1       26.4       25.4       +0.1
exe\_       setup   57.4       58.3       -0.1       201.4      202.5      -0.0
exe\_       hold    34.2       33.1       +0.0       9.8        8.8        +0.1
cmt\_       setup   126.7      125.0      -0.4       253.8      252.1      -0.4
cmt\_       hold    118.6      119.6      -0.1       53.7       55.0       -0.1
ring\_      setup   4536.7     4536.8     +0.0       4754.9     4755.0     +0.1
ring\_      hold    39.1       39.4       -0.0       11.7       12.0       +0.0
scan\_      setup   72.5       71.7       -0.3       215.3      213.8      -0.2
scan\_      hold    34.5       33.4       +0.1       15.9       14.7       +0.0
core_rst_n  setup   150.2      151.1      -0.0       274.1      275.2      -0.1
core_rst_n  hold    91.5       90.5       +0.1       35.6       34.5       +0.1
core_clk    period  30.9       30.2       -0.7       357.9      356.4      -1.6
ring_clk    period  9363.5     9362.8     -0.8       9674.4     9674.1     -0.3
==========  ======  =========  =========  =========  =========  =========  =========

Slacks are in picoseconds.

Each clock pin drives a single root buffer, so the block's own register
timing does not depend on the driver in the top. Before that was so, the
``ring_clk`` pin drove the ring's clock gates directly, and the bare
``ring_clk`` period of the model lay 15.0 ps (SS) below the block (run
record Release 1.1: area and power taken back from repair and the clock
tree, section Result).

The netlist leaves the unused read-data bits of the register files
unconnected (39 of 64 on each rename-record macro and 22 on each retire-record
macro, 488 pins in all). These are the only drivers without parasitics.

Estimates and limits
--------------------

The block passed sign-off in the release run. For integration the following
still rest on estimates or on the project's own checks alone:

* The macro power is the estimate of 1.8 mW a register file, so every macro
  and total power figure and the static drop are estimates.
* The register file has a typical timing view only, which is derated by 10%
  at every corner.
* Sign-off does not judge the timing models against the layout. Only the
  read-back above does, within its tolerance, and in this run it failed on
  the ring_clk minimum period without drivers, where the model is the
  pessimistic side.
* The kit has no layout of the register file.
* Hold inside the block can be a few picoseconds worse under flat timing at
  the top than in the block's own timing.
