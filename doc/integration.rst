Integration notes
=================

``rename_retire`` is delivered as one flat hardened block on ASAP7. The core
places it as a macro, joins its power pins to the core's M9 bumps, drives its
ports within the budgets below and balances its clock tree against the
block's clock arrival. Release 2.0 runs ``core_clk`` at 769.2 ps (1.3 GHz)
inside the outline and with the pins of release 1.2.

The figures of the layout come from the release run of release 2.0 at commit
ce812f5, in which ``make signoff SIGNOFF_FLAGS=--record`` built synthesis,
the layout and the views from a clean clone and passed the whole sign-off
run (SIGNOFF PASS, 28 checks passed, ``build/checks/signoff.log``). Nine of
the ten own checks passed. The view read-back failed on one row (section
Timing model read-back), so ``make signoff`` ended with a non-zero status.
Each measured figure below names the output of that run that it comes from.

Changes from release 1.2
------------------------

Release 2.0 implements the block again from the RTL at 1.3 GHz. Release 1.2
remains the signed-off 1.2 GHz release. It is rebuilt from commit f8f8ff3,
which also keeps its ECO stages. For an integrator, release 2.0 differs from
release 1.2 as follows:

* The abstract is release 1.2's. The layout gives every signal pin the shape
  that it has in release 1.2's abstract, and the own check ``make abstract``
  compares the built abstract with a table of release 1.2's. In the release
  run the outline and all 1,652 pins were equal. Only the obstructions inside
  the block differ (88,267 rectangles against 86,995), and they are not
  compared.
* The ports, directions, drivers and loads are unchanged. The functional
  budgets of the core-clock ports scale with the period, and the ring and
  shift-mode budgets stay as they were (section Port budgets and loads).
* ``core_clk`` runs at 769.2 ps, so the shortest core reset of 64 cycles is
  now 49.2 ns.
* The netlist, parasitics, timing models, constraints and GDS are new. The
  views of release 1.2 must not be used with release 2.0.
* The retire hold, CONTROL bit 2, is part of the RTL instead of an ECO, and
  behaves as in release 1.2 (interface description, sections Control ring
  and Retire hold). Every CONTROL write loads bit 2, so software written for
  release 1.1 must write it as 0.

The decode input and skid registers now have a clock gate for each 64-bit
slot, eight of each, all with the enable that the single gate had (design
plan, section Timing at 1.3 GHz). Ports, function and latencies are
unchanged.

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
the read-back below compares every minimum period with the block's own.

Outline and pins
----------------

The outline and every pin are those of release 1.2. The die is
198.72 x 125.82 um and the core 194.40 x 121.50 um, centred in it. The pins
below are written by ``scripts/pin_table.py`` from the final DEF of the
release run. Positions run along the edge from the lower-left die corner, x
on the north and south edges and y on the east and west edges. Buses on the
east and west edges are split between M4 and M6.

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
to M5, and the abstract leaves those layers open over it. The block's M6 to
M9 power straps cross the keep-out.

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
nominal    1.87% (13.1 mV) (e)    1.84% (12.9 mV) (e)
shifted    1.86% (13.0 mV) (e)    1.87% (13.1 mV) (e)
=========  =====================  =====================

Power
-----

The power figures come from the sign-off power check on the routed netlist
with extracted parasitics, at the functional period, at the typical corner
(TT, 0.7 V, 25 C) and over the testbench's three workloads from 100 ns on.
The check counts 1.95 mW for each register file, the estimate for a macro
accessed in every cycle at 1.3 GHz. It is the specification's 1.8 mW at
1.2 GHz, scaled with the access rate. The kit's Liberty view of the macro
carries a placeholder clock-pin energy, so a copy without the pins' internal
power is used and the 1.95 mW stands alone. The check's macro figures also
hold the macros' leakage in that view and the switching of their pins.
Standard-cell power is the check's total less its macro figure.

The check counts the 1.95 mW at every workload, so it overstates the macros
at idle and quarter load. The specification gives a deselected register file
0.1 mW at 1.2 GHz, and the estimate takes the same figure at 1.3 GHz. A
deselected register file's clock is stopped by its own clock gate, and what
remains is leakage, which does not scale with the clock. The estimate by
access rate sets each macro between the two figures in proportion to the
share of the workload's window in which it is accessed:

    macro power = 0.1 mW + access rate x 1.85 mW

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
write in a cycle of its own would add at most 0.48 mW (quarter load).

The specification's figures are the whole draw of a macro, so the estimate by
access rate leaves out the leakage and pin switching of the Liberty view. The
total by access rate is the standard-cell power plus that estimate. Every
macro and total figure is an estimate (e). The rows are written by
``scripts/power_table.py`` from the three power runs of the release run
(``make power-ratios``), with the estimate by access rate taken at 1.95 mW,
and the full-load run gives the same total as the power check of the whole
sign-off run (75.33 mW). The own check holds standard-cell power to 15% of
full load at idle and 40% at quarter load, and found 11.8% and 38.9%
(``build/checks/own/power-ratios.log``).

========  =================  ==========  =============  =============  ===========  ===========  ===========
workload  testbench          standard    macros,        total,         macros by    total by     window (ns)
                             cells (mW)  sign-off (mW)  sign-off (mW)  access (mW)  access (mW)
========  =================  ==========  =============  =============  ===========  ===========  ===========
idle      ``test=idle``      4.92        33.26 (e)      38.18 (e)      1.60 (e)     6.52 (e)     573.75
quarter   ``test=quarter``   16.25       33.34 (e)      49.60 (e)      30.72 (e)    46.97 (e)    1210.54
full      ``test=workload``  41.73       33.59 (e)      75.33 (e)      30.89 (e)    72.63 (e)    1875.82
========  =================  ==========  =============  =============  ===========  ===========  ===========

At quarter load a row is allocated in almost every cycle. The macros are
then read in 98.4% of the cycles and draw nearly their full-load power.
The eight macros of a group have the same rates in each workload. The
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

``core_clk`` and ``ring_clk`` are asynchronous to each other, and the block
crosses between them only through its own synchronizers. In functional
operation ``core_clk`` must run at four to sixteen times the frequency of
``ring_clk`` (thirteen at 1.3 GHz and 100 MHz). The minimum reset lengths
and the exact counts under a retire hold are derived over that range (Rename
and retire partition: design plan, section Resets). The 800 MHz fabric clock
does not enter the block.

==========  =================  ============  =================  ================
clock       functional period  shift period  setup uncertainty  hold uncertainty
==========  =================  ============  =================  ================
core_clk    769.2 ps           10 ns         25 ps              8 ps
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
mean its own way and finds it up to 1.7 ps lower.

==========  ======  ============  ==================  ============================
clock       corner  mean (ps)     least to most (ps)  reference early, late (ps)
==========  ======  ============  ==================  ============================
core_clk    SS      287.7         275.0 to 313.4      265.6, 309.8
core_clk    FF      168.2         156.8 to 187.0      155.8, 180.5
ring_clk    SS      116.1         113.0 to 117.8      106.7, 125.5
ring_clk    FF      67.4          65.8 to 69.3        62.1, 72.7
==========  ======  ============  ==================  ============================

The macros' clock pins are not counted as registers. Each macro clock gate
hangs from the tree level that brings the macro clock nearest 50 ps ahead of
the mean register arrival. The levels are coarse, so at the tree stage of the
release run the macro clocks arrive 200.0 to 258.6 ps against a target of
235.8 ps (``build/pnr/logs/asap7/rename_retire/base/4_1_cts.log``), and hold
repair covers the macro inputs that the lead does not.

Resets
------

Both resets are synchronous and active low, and each acts on its own domain
only.

==============  ==========  ========================  =============================
reset           clock       shortest assertion        acts
==============  ==========  ========================  =============================
``core_rst_n``  core_clk    64 cycles (49.2 ns)       one cycle after it is sampled
``ring_rst_n``  ring_clk    4 cycles (40 ns)          at the edge that samples it
==============  ==========  ========================  =============================

At power-up both resets must be applied with both clocks running. The ring
registers must hold their reset values before ``core_rst_n`` is released,
because the core domain takes ``rename_hold``, ``count_enable`` and
``retire_hold`` from them through synchronizers. Asserting both together for
their minimum lengths meets this. After that, either reset may be asserted
alone in any cycle. The behaviour of each domain through a reset of the other
is given in the interface description (Interface of the rename and retire
partition, section Clocks and resets). The minimum lengths are derived in the
design plan (Rename and retire partition: design plan, section Resets).

Port budgets and loads
----------------------

Every port is timed from the mean clock arrival at the block's registers.
The budget is the time that the core may take outside the block. The
functional budgets of the core-clock ports are 12/13 of release 1.2's, so
that each side of an interface keeps its share of the shorter cycle. Each
input is driven by ``BUFx2_ASAP7_75t_L`` and each output carries 5 fF.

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
     - 346 ps
     - 4 ns
   * - ``dec_ready``
     - west
     - out
     - 346 ps
     - 4 ns
   * - ``dis_valid``, ``dis_uop``, ``dis_row``
     - east
     - out
     - 309 ps
     - 4 ns
   * - ``dis_ready``
     - east
     - in
     - 309 ps
     - 4 ns
   * - ``exe_``
     - south
     - in
     - 420 ps
     - 4 ns
   * - ``cmt_``
     - south
     - out
     - 388 ps
     - 4 ns
   * - ``ring_in_``, ``ring_out_``
     - north
     - in, out
     - 4 ns
     - 4 ns
   * - ``core_rst_n``, chains 0 to 14
     - north
     - in, out
     - 384.6 ps (half of core_clk)
     - 4 ns
   * - ``scan_en``
     - north
     - in
     - held at 0
     - 4 ns against each clock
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
two differ by 44.2 ps for ``core_clk``. A top that counts output budgets from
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
3      core_clk  738    true
4      core_clk  738    true
5      core_clk  738    true
6      core_clk  738    true
7      core_clk  737    inverted
8      core_clk  738    true
9      core_clk  738    true
10     core_clk  738    true
11     core_clk  738    true
12     core_clk  738    true
13     core_clk  738    true
14     core_clk  738    true
15     ring_clk  127    inverted
=====  ========  =====  ===============

In the shift mode ``scan_en`` itself is timed, from the mean clock arrival
of each domain with a hold budget of zero, into the scan flops and the test
enables of the clock gates. The registers of each domain take it against
their own clock. Launched against the other clock, it is bounded by one
shift period (``set_max_delay -ignore_clock_latency`` through the port in
the delivered shift-mode constraints). The worst slacks on the release
run's routed netlist and parasitics (``make scan-enable-slacks``) are:

========  ======  ==========  ========
clock     corner  setup       hold
========  ======  ==========  ========
core_clk  SS      3,859.4 ps  17.5 ps
core_clk  FF      4,909.5 ps  6.2 ps
ring_clk  SS      4,245.3 ps  312.9 ps
ring_clk  FF      5,120.8 ps  164.3 ps
========  ======  ==========  ========

The shortest hold path ends at a rename-record flop of bank 7, whose clock
arrives 34 ps after the reference register's. Sign-off reads it as 6.1 ps.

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
  on a layout before release 1.1.
* The minimum periods are computed by the tool that writes the views and
  came out up to 3 ps below the block's worst register path on the layouts
  before release 1.1.
* With the drivers, a port's wire inside the block is a lumped pin
  capacitance in the model, where the block's own timing drives it as a
  resistive net. The driver's waveform then differs, and a port with a long
  wire before its first buffer reads pessimistic in the top. The bare
  comparison shows no such difference, so it comes from the driver alone.
  On a layout before release 1.1 a decode input with 22.8 fF of wire before
  its first buffer read 12.6 ps low.

The rows below are written by ``scripts/read_views.py --rst`` from the
read-back of the release run's views. The bare columns give the model's slack
less the block's without drivers.

One row lies outside its band: the model's ``core_clk`` minimum period at
SS without drivers leaves 8.5 ps less slack than the block's worst register
path, where the band allows 7 ps. The model is the pessimistic side there,
and every other row lies in its band.

==========  ======  =========  =========  =========  =========  =========  =========
group       check   SS block   SS model   SS bare    FF block   FF model   FF bare
==========  ======  =========  =========  =========  =========  =========  =========
dec\_       setup   36.5       24.7       -0.8       181.7      177.9      -0.1
dec\_       hold    49.0       47.7       +0.0       13.4       12.4       -0.1
dis\_       setup   47.0       45.0       -2.6       192.1      191.0      +0.0
dis\_       hold    54.0       52.8       -0.1       18.4       17.4       -0.1
exe\_       setup   45.4       46.1       +0.2       173.7      174.5      +0.0
exe\_       hold    33.6       32.5       -0.1       13.2       12.1       -0.1
cmt\_       setup   79.3       77.6       -0.7       224.0      222.6      -0.4
cmt\_       hold    132.2      132.8      -0.1       58.4       59.1       -0.1
ring\_      setup   4588.2     4588.2     -0.8       4782.3     4781.9     -0.4
ring\_      hold    44.7       44.6       +0.0       13.6       13.5       +0.0
scan\_      setup   68.5       68.5       -0.4       205.6      204.1      -0.5
scan\_      hold    35.6       34.4       +0.1       13.8       12.9       -0.0
core_rst_n  setup   160.7      161.2      +0.0       261.3      262.1      -0.0
core_rst_n  hold    62.0       61.1       +0.1       19.3       18.3       +0.0
core_clk    period  17.4       8.9        -8.5       323.8      323.6      -0.2
ring_clk    period  9332.5     9331.5     -1.0       9668.5     9668.1     -0.3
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
macro, 488 pins in all). With the outputs of six clock-tree leaf buffers that
drive no load, these are the 494 drivers without parasitics in the read-back.

Estimates and limits
--------------------

The block passed sign-off in the release run, with setup slack of +31.3 ps
at SS and hold slack of +8.4 ps at FF in functional operation and +6.1 ps
at FF in the shift mode (``build/signoff/rename_retire_1300/report.json``).
For integration the following still rest on estimates or on the project's
own checks alone:

* The macro power is the estimate of 1.95 mW a register file accessed in
  every cycle and 0.1 mW deselected, so every macro and total power figure
  and the static drop are estimates.
* The register file has a typical timing view only, which is derated by 10%
  at every corner.
* Sign-off does not judge the timing models against the layout. Only the
  read-back above does, within its tolerance, and in this run the slow
  model's ``core_clk`` minimum period without drivers lay 1.5 ps beyond the
  band, on the pessimistic side.
* The kit has no layout of the register file.
* Hold inside the block can be a few picoseconds worse under flat timing at
  the top than in the block's own timing.
