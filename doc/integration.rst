Integration notes
=================

The partition is delivered as a hardened block with a routed GDS, its
abstract, a timing view for each corner, the final netlist, parasitics and the
constraints of both modes. This page lists what the core's integration must
provide and what it can rely on. The ports and the rules at each interface
are in the interface description.

Neighbours
----------

=====================  =====  =================================================
neighbour              edge   what it must do
=====================  =====  =================================================
decode                 west   present groups on ``dec_valid``/``dec_ready``;
                              after a redirect or exception report in cycle c,
                              present only corrected-path groups from c + 2
dispatch               east   take groups on ``dis_valid``/``dis_ready``; drop
                              groups taken in c and c + 1; apply the
                              completions of t - 1 and t to the busy bits
execution cluster      south  present a redirect with the branch's own
                              completion; present no completion of a squashed
                              entry after the redirect cycle, and none after an
                              exception report until new groups are dispatched
load and store queues  south  take ``cmt_`` commits and the exception report
control ring           north  pass 42-bit ring words; node address 5
=====================  =====  =================================================

Clocks and resets
-----------------

``core_clk`` (833.3 ps) and ``ring_clk`` (10 ns) are asynchronous to each
other. The 800 MHz fabric clock does not enter the block. Both resets are
synchronous and active low, with minimum lengths of 64 ``core_clk`` cycles and
4 ``ring_clk`` cycles. Either may be applied alone. The core reset is
registered at its pin and acts one cycle after it is sampled.

In the shift mode both clocks run at 10 ns with ``scan_en`` at 1. There are
16 chains: chains 0 to 14 on ``core_clk`` and chain 15 on ``ring_clk``. The
chains are stitched in the layout, and ``scan_in[i]`` and ``scan_out[i]`` are
the ends of chain i.

Port budgets
------------

Every port is timed against the mean clock arrival at its registers, with the
driver (BUFx2_ASAP7_75t_L) and load (5 fF) of the locked limits. The budgets
outside the block are: decode 375 ps, dispatch 335 ps, completions and
redirect 455 ps, commits 420 ps, ring 4 ns, resets and test ports half of
their clock in the functional mode, and every port 40% of 10 ns in the shift
mode.

Power
-----

The grid runs from M1 to M9. M8 and M9 carry power only, as meshes of 2 um
straps on a 6 um pitch for each net, so a bump of a 50 um checkerboard of VDD
and VSS (starting 25 um from the lower-left corner of the block, or shifted
from there) finds straps of its own net under its pad wherever it stands. The 30 x 30 um keep-out at the north-east
corner holds no cell, macro, pin or wire below M6, so the core's droop
detector and thermal sensor can be placed there. Power figures that count the
macros rest on the estimate of 1.8 mW for each macro accessed every cycle and
are marked as estimates.
