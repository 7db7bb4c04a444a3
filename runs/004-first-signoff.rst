First whole sign-off run
========================

The whole ``signoff run signoff/rename_retire.toml`` was made on the routed
block of commit 00d718d (6_final DEF and GDS) in both modes. It took 58
minutes with 8 cores and ended in SIGNOFF FAIL: 26 checks passed, and
crossings, ir and record failed.

Lines from the report::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
            note: 41251 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 132 crossings with no [[crossing]] entry
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 95.626 % (at most 2.4), 669 mV at u_retire.g_bank[7].u_bank.u_retire.u_macro (186.42, 16.08)
            fail drop/VSS: 73.883 % (at most 2.4), 517 mV at u_retire.g_bank[2].u_bank.u_rename.u_macro (68.818, 110.88)
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for rename_retire

=======================================  ===================  ===========
figure                                   value                limit
=======================================  ===================  ===========
setup slack, func, SS                    +24.0 ps             >= 0
hold slack, func, FF                     +8.7 ps              >= 0
setup slack, shift, SS                   +235.9 ps            >= 0
clock skew / latency                     32.2 ps / 334.9 ps
port skew                                17.1 ps
total power, full-load workload          172.3 mW (estimate)
macro power                              134.4 mW (estimate)
utilisation (the command's definition)   69.8%
synthesized cells                        82,107               255,000
=======================================  ===================  ===========

Diagnosis and fixes
-------------------

Crossings: the configuration listed none. The four single-bit signals
(configuration bits, snapshot request and acknowledge) are synchronizers; the
snapshot value and the counter number are qualified by the synchronized
acknowledge and request. With those entries ``--only crossings`` passes 5 of
5.

IR drop: the average drop of 0.22 V, at cells next to the feed points too,
says that the grid is broken between the M9 feed points and the rails rather
than short of straps. The cause has not been found in this session, and the
drop stays open. The flow's own grid check and the command's grid check both
pass, so every supply pin is on its net.

Record: the figures file is written by a whole run with ``--record``, which
needs a clean run first.

Not run: the analysis with the bump array shifted by half a pitch.
