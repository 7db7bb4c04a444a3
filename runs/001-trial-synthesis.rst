Trial synthesis and the choice of W
===================================

The whole block was synthesized with the project's script and the functional
constraints at three window sizes, 16 macros included, to set W by the cell
count (plan, section Size).

=====  =======  =========  ===========  ===============================
W      cells    registers  area (um2)   estimated setup miss
=====  =======  =========  ===========  ===============================
384    78,889   10,006     13,957       13 ps
448    85,382   10,694     14,745       72 ps
512    90,036   11,358     15,410       21 ps
=====  =======  =========  ===========  ===============================

The estimated miss at every size came from one path, ``ring_rst_n`` to the
first stage of the acknowledge synchronizer, which the static timer passes
with 4.9 ns to spare. The real worst paths were two, both within 15 ps:

* ``core_rst_n`` to a rename-record write register, where synthesis had
  folded the synchronous reset into the map-table read multiplexer.
* a completion tag register to the busy bits of the output skid buffer,
  through the age compare that drops completions younger than a redirect.

Fix
---

The core reset is now registered at its pin, so the reset tree gets a whole
cycle and synthesis keeps the reset out of the read multiplexers and the
counter carry chains. Dropped completions still clear their busy bit, which
takes the age compare off the busy path (the interface description explains
why that is unobservable). The row-free flag became a register.

=====  =======  =========  ===========  ===============================
W      cells    registers  area (um2)   note
=====  =======  =========  ===========  ===============================
448    81,940   10,696     14,450       taken: 3,060 below 85,000
512    88,422   11,360     15,242       3,422 above 85,000
=====  =======  =========  ===========  ===============================

W = 448 comes nearest to the planned 85,000 cells and was taken. A rerun after
the flag vectors were padded for rows past W/8 gave 82,123 cells, 10,696
flip-flops, 97.9% of them behind a clock gate with a live enable, and 6.1%
SLVT cells (``scripts/netlist_stats.py``). That script was seen to fail on a
copy of the netlist with every gate's enable tied high (0% gated).

The equivalence checker proved the first W = 512 netlist equal to the RTL in
39 s, with ``scan_en`` held at 0.
