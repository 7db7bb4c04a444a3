First layout of the whole block
===============================

The synthesized netlist at W = 448 (82,123 cells, commit 3f6eed8 RTL) was
taken through the layout flow on the designed floorplan: core 196.56 x 122.85
um (1.600:1), rename-record macros in four back-to-back pairs along the north
edge, retire-record macros in two groups of four at the south corners with an
81 um gap for the completion and commit pins, and the 30 x 30 um keep-out at
the north-east corner. Scan flops were swapped in after the floorplan and
stitched into 16 chains after global placement.

Getting there
-------------

The first global routes overflowed at the mouths of the macro channels and
along the pin edges of the south macro groups, where the stock 25% track
reserve on M4 to M7 left too little room. Abutting the mirrored macros of each
pair exactly (a 10 nm gap had given 24 spacing violations on M1 to M3) and
keeping back 10% of the tracks above M3 gave no overflow after the first pass
and at most three single-track edges after repair. Detailed routing then
closed with no violation. Hold repair at first inserted 7,553 buffers; freeing
the kit's delay cells, which the platform bars, brought that to about 3,800.

Figures
-------

Timing is at the slow corner with 5% derates and 25 ps setup uncertainty from
``constraints/func.sdc``; hold at the fast corner with 8 ps.

=========================================  ===============  ===============
stage                                      setup WNS / TNS  hold WNS
=========================================  ===============  ===============
placed, before timing repair (ideal clock)  -196.6 / -87,699 ps   n/a
placed, after the clock tree and repair     -5.0 / -14.3 ps  +26.4 ps
routed, parasitics extracted               +17.8 / 0 ps     +7.2 ps (fast)
=========================================  ===============  ===============

Worst routed setup endpoints are the bypass selects of the R0 register
(``u_rename.u_decode_input.main_bypass``), which are computed from
``dec_uop`` at the pin. Utilization by the plan's definition is 62.76% as
synthesized and 72.1% routed, with the scan flops, repair and hold buffers.
The floorplan check passed on the placed and the routed DEF and was seen to
fail on a copy with one macro turned to FS and a flop moved into the keep-out.

Open after this run
-------------------

* The macros' clock pins arrive between 146 and 316 ps against 357 to 389 ps
  at the registers, so the hold margin into the macros rests on repair rather
  than on a chosen arrival. The clock report shows 257 ps of hold skew from a
  macro's read clock to its read-data register.
* The 10% track reserve was needed for zero overflow; the global router still
  estimates 2.9% of the die above what detailed routing fills.
* The flow's own IR figure uses its default bump model and is not used.
