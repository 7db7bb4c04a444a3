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
already lose 3.7 mV on average and up to 8.9 mV. The sign-off check gives
the drop at the cell pins only, not the share of each layer.

An exploration outside the project, a solver session whose inputs are not in
the repository, pointed to the drop below M7. Its figures were removed from
this record because they cannot be remade from committed files. By that
exploration the spread in the M8 and M9 mesh from the bumps made up only part
of the drop at the south-east corner, and most of the rest lay between M7 and
M5. There the M6 straps, 0.16 um wide at a 10.8 um pitch, met the M5 and M7
straps at few crossings, each with one or two cuts. The mesh is already the
widest that M8 and M9 allow, so the fix went below it.

The shifted sources file also had a fault of its own. Its generator started
the array at the first bump inside the core, so the shifted array lost its
row and column along the south and west edges, whose pads overlap the core
by about 6 um, and one VSS source stood west of the first VSS strap. The
generator now takes every pad that overlaps the core and only straps that
the grid has. No sign-off run of the old grid with the corrected file is
recorded.

Fix
---

M5, M6 and M7 straps of the core grid now share one 5.4 um pitch, so that a
via stack stands at every crossing, and M5 and M6 are wider (0.216 and
0.288 um), which gives each junction several cuts. M7 stays at 0.544 um, its
widest. Signal routing kept M7 for about a sixth of its wire, and the layout
routed with no overflow and no router violation.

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
