Whole sign-off runs at W = 512
==============================

Two whole runs of ``signoff run signoff/rename_retire.toml --record`` were
made at W = 512 on 8 cores, about 56 minutes each.

Layout of commit 2a7b818 (registers behind clock gates without hold
multiplexers): SIGNOFF OPEN, 27 checks passed, only the static drop open.

::

    OPEN  ir           0 of 2 items passed, 1940 s
            fail drop/VDD: 5.4964 % (at most 2.4), 38.5 mV at u_retire.u_retire_control.cmt_lq[46]$_SDFF_PP0_ (195.291, 5.13)
            fail drop/VSS: 5.7366 % (at most 2.4), 40.2 mV at u_retire.g_bank[0].u_bank.u_retire.u_macro (14.44, 16.08)
    SIGNOFF OPEN rename_retire (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  =============================
figure                                 value
=====================================  =============================
setup slack, func, SS                  +36.8 ps
hold slack, func, FF                   +3.7 ps
setup slack, shift, SS                 +169.6 ps
clock skew / latency                   21.4 ps / 354.0 ps
lines / branches                       100% / 99.5%
mutants, all / control                 93.3% / 95%
synthesized cells                      78,918
total power, full load                 172.8 mW (estimate)
=====================================  =============================

Layout of commit abca637 (decode bus held at zero without a group): the
electrical check failed, which it had passed on the layout before.

::

    FAIL  electrical   10 of 13 items passed, 666 s
            fail slew/func/SS: 60 pins over; worst u_retire.g_bank[1].u_bank.read_address[3]$_SDFF_PP0_/SE 0.3627 ns (at most 0.32)
            fail port_buffers: 3 ports meet logic with no buffer or pad between: dec_uop[301], dec_uop[320], dec_uop[463]
    OPEN  ir           0 of 2 items passed, 2139 s
            fail drop/VDD: 5.6671 % (at most 2.4), 39.7 mV at output2969 (196.317, 8.91)
            fail drop/VSS: 5.738 % (at most 2.4), 40.2 mV at u_retire.g_bank[0].u_bank.u_retire.u_macro (14.44, 16.08)

The slew misses are on a branch of the scan-enable tree, 13% over the limit
after routing; timing repair had taken the input buffers off three decode
ports, which now feed the AND gates that hold the bus at zero. The flow now
repairs slew with a 20% margin after global routing and gives every input
port that meets logic a buffer again before routing. On the new layout only
slack and electrical were checked (``--only slack,electrical``)::

    FAIL  electrical   12 of 13 items passed, 596 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: dis_ready
    PASS  slack        36 of 36 items passed, 598 s

The slew misses are gone. The port buffer of ``dis_ready`` was restored
before global routing and taken off again by the repair that follows it, so
the restoration must move after that repair. A whole run has not been made
on this layout.

The same layout with the bump array shifted by half a pitch
(``signoff/rename_retire_shifted.toml``, ``--only ir``):

::

    fail drop/VDD: 5.753 % (at most 2.4), 40.3 mV at output2969 (196.317, 8.91)
    fail drop/VSS: 8.3986 % (at most 2.4), 58.8 mV at u_retire.g_bank[0].u_bank.u_retire.u_macro (14.44, 16.08)

The VSS worst point stays at the south-west retire macros, which the shift
moves further from the nearest VSS bump.

Not run: a whole run on the current layout, and the record of its figures.
