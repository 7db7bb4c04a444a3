Macro power model
=================

The kit's view of ``fakeregfile_64x64`` carries a clock-pin energy of
1.345 pJ on each edge of ``rclk`` and ``wclk``. At 1.2 GHz that is about
6.5 mW a macro, and the power check adds the limits' 1.8 mW to it, so every
macro counted 8.4 mW where the requirements estimate 1.8 mW in all. In the
last whole run before this change, 134.4 of the 172.8 mW at full load were
macro power. The check refuses a macro power of zero, so the difference
cannot be taken off in the limits.

The kit's figure is a placeholder, not a characterised one. The sign-off
configuration now names a copy of the view for every corner, written at run
time by ``scripts/macro_liberty.py`` into ``build/macros``. The copy leaves
out the nine ``internal_power`` groups of the pins and keeps every timing
group, which the script counts against the kit's file. The copy is never
committed. The layout flow still reads the kit's view, whose timing is the
same.

The power check reads the copy without complaint::

    note: the power of fakeregfile_64x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

==================================  ==================  ==================
full-load power (estimate)          kit view            copy without pin
                                                        internal power
==================================  ==================  ==================
layout                              commit 2a7b818      commit c69c542
macros                              134.4 mW            31.1 mW
standard cells                      38.4 mW             40.2 mW
total                               172.8 mW            71.3 mW
==================================  ==================  ==================

The macro figure after the change is 16 times the limits' 1.8 mW plus the
macros' leakage and pin switching in the view, about 2.3 mW. The check adds
the 1.8 mW to every macro in every workload, also at idle, where the
specification's estimate for a deselected macro is 0.1 mW, so idle and
quarter-load totals overstate macro power. The standard-cell figures, and so
the partial-load ratios, do not depend on the macro model.

The two columns come from different layouts, because no layout was run with
both models. The difference in macro power is the clock-pin energy that was
left out (16 macros at about 6.5 mW).
