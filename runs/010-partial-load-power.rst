Partial-load power at the interface and the macro clocks
========================================================

Run 006 left standard-cell power at quarter load at 42.1% of full load,
against 40%. Two causes were named there: the ``dis_`` and ``cmt_`` fields
returned to zero after every group, so output registers, their clock
branches and the port loads toggled twice a group, and the clock buffers of
the macros ran in every cycle whether a macro was accessed or not.

Changes
-------

* The interface now holds the dispatch and commit fields while their valid
  bits are low (the interface document, sections on the renamed group and on
  commits). The model and the testbench compare the held values in every
  cycle, and the bench failed on the old RTL at the first cycle after a
  group in 11 of its 12 runs before the RTL changed. The output registers
  load only with a group or a commit; the commit valid bits still return to
  zero.
* Each register-file clock pin has a clock gate of its own, enabled by the
  macro's registered read or write enable, so a macro is clocked only when
  it is accessed. The gates replace the macro clock buffers and hang from the
  tree level that brings the macro clock nearest 50 ps ahead of the
  registers.

Result
------

From ``scripts/power_ratios.py`` (three sign-off power runs at the typical
corner, activity from 100 ns, estimates):

::

    run          total mW    macro mW  cells mW  clock mW leakage mW  share %  limit %
    workload      71.27 e     31.12 e     40.15      7.69      2.192
    quarter       45.98 e     30.93 e     15.05      3.94      2.194     37.5     40.0
    idle          35.06 e     30.86 e      4.20      2.30      2.256     10.5     15.0

==========================  ===================  ===================
standard-cell power         run 006 (final)      layout of c69c542
==========================  ===================  ===================
full load                   39.65 mW             40.15 mW
quarter load                16.68 mW (42.1%)     15.05 mW (37.5%)
idle                        4.46 mW (11.2%)      4.20 mW (10.5%)
==========================  ===================  ===================

Both changes went in together, so their shares of the 1.6 mW saved at
quarter load were not measured apart.

Clock tree
----------

The tree of ``core_clk`` as built (``make pnr-clock`` on the tree stage):
seven cells from the port to 10,330 of the 11,066 registers, the leaf
clock gate among them, 932 BUFx12 buffers and 564
leaf gates, mean arrival 338 ps with 34 ps between the earliest and latest
register. Two trials sought a lighter tree in a copy of the flow; the flow's
own timer priced the clock network with its default activity:

=============================  ==========  ===========  ==========  =============
tree                           clock (mW)  mean (ps)    spread      hold buffers
=============================  ==========  ===========  ==========  =============
BUFx12 only (kept)             7.66        338          34 ps       4,207
BUFx4f to BUFx12               6.60        368          65 ps       4,538
BUFx12, BUFx6f at the leaves   7.25        371          62 ps       5,137
=============================  ==========  ===========  ==========  =============

Smaller cells saved up to 1.1 mW of clock power but made the tree deeper and
later, with twice the spread and more hold buffers, so neither was taken. The
tree was not made shallower; its 338 ps are left as found. With the
quarter-load share at 37.5% the limit is met without it.
