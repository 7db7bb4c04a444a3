Static drop at full load
========================

With the macro power model of run 008, the first layout with held outputs
and gated macro clocks still missed 2.4% on both rails
(``--only ir``)::

    fail drop/VDD: 2.7211 % (at most 2.4), 19 mV at output3036 (195.831, 21.87)
    fail drop/VSS: 2.5597 % (at most 2.4), 17.9 mV at clkbuf_leaf_0__012223_ (4.644, 4.86)

and, with the shifted bump array as the sources file then stood::

    fail drop/VDD: 2.8091 % (at most 2.4), 19.7 mV at output3036 (195.831, 21.87)
    fail drop/VSS: 3.7179 % (at most 2.4), 26 mV at clkbuf_leaf_0__012223_ (4.644, 4.86)

Where the drop lies
-------------------

``ir/VDD.voltage.csv`` holds the cell pins on M1 only. Binned by distance to
the nearest source of the rail, the drop rises from 4.2 mV (mean) under the
bumps to 16.8 mV at 70 to 80 um, and the cells right under the sources
already lose 3.7 mV on average and up to 8.9 mV. To split the drop by layer,
the solver was run again outside the project, in a scratch session with the
power, resistances and sources of the sign-off run, and its drop map was
written out layer by layer. Its total equalled the sign-off figure (2.72%).
The split at the worst VDD point and at two other points:

===================  =====  =====  =====  =====  =====  ==================
point (um)           M9     M8     M7     M5     M1     share below M8 
===================  =====  =====  =====  =====  =====  ==================
195, 21 (worst)      9.9    10.2   n/a    15.5   19.0   46%
189, 9               10.5   10.5   10.7   11.3   17.2   39%
29, 15 (channel)     0.1    1.5    1.7    6.6    7.1    79%
61, 109              5.8    5.8    5.9    11.2   11.9   51%
===================  =====  =====  =====  =====  =====  ==================

Figures are drop in mV on each layer's grid at that place. The spread in the
M9 and M8 mesh from the bumps is about half of the drop at the south-east
corner. The other half lies below M7, and most of that between M7 and M5:
M6 straps 0.16 um wide at a 10.8 um pitch meet the M5 and M7 straps at few
crossings, each with one or two cuts. The mesh is already the widest that
M8 and M9 allow, so the fix went below it.

The shifted sources file also had a fault of its own. Its generator started
the array at the first bump inside the core, so the shifted array lost its
row and column along the south and west edges, whose pads overlap the core
by about 6 um, and one VSS source stood west of the first VSS strap. The
generator now takes every pad that overlaps the core and only straps that
the grid has. With the corrected sources the old grid dropped 2.73% and
2.56% (the same scratch solver), about as much as with the nominal array.

Fix
---

M5, M6 and M7 straps of the core grid now share one 5.4 um pitch, so that a
via stack stands at every crossing, and M5 and M6 are wider (0.216 and
0.288 um), which gives each junction several cuts. M7 stays at 0.544 um, its
widest. Signal routing kept M7 for about a sixth of its wire, and the layout
routed with no overflow and no router violation. In the scratch solver the
new grid took the worst VDD point from 19.0 to 13.7 mV, of which 0.6 mV now
lies between M7 and M5.

Result
------

On the layout of commit c69c542 (``--only ir``, and the shifted
configuration)::

    pass drop/VDD: 1.8091 % (at most 2.4), 12.7 mV at u_retire.u_retire_control.cmt_lq[46]$_SDFF_PP0_ (195.183, 4.59)
    pass drop/VSS: 1.8437 % (at most 2.4), 12.9 mV at clkbuf_leaf_0__012223_ (4.482, 4.86)
    shifted:
    pass drop/VDD: 1.8253 % (at most 2.4), 12.8 mV at u_retire.u_retire_control.cmt_lq[46]$_SDFF_PP0_ (195.183, 4.59)
    pass drop/VSS: 1.8969 % (at most 2.4), 13.3 mV at clkbuf_leaf_0__012223_ (4.482, 4.86)

===========================  ==============  ==============
static drop, VDD / VSS       nominal bumps   shifted bumps
===========================  ==============  ==============
kit macro view, old grid     5.7 / 5.7 %     5.8 / 8.4 %
macro copy, old grid         2.72 / 2.56 %   2.81 / 3.72 % (sources file with the fault)
macro copy, new grid         1.81 / 1.84 %   1.83 / 1.90 %
===========================  ==============  ==============

All figures are estimates, because they rest on the macro power estimate.
The layer split and the 13.7 mV come from the scratch solver, not from a
project script, and were taken on the layout of the first row with the grid
rebuilt in place; they cannot be remade from committed files.
