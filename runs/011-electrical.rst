Electrical: port buffers and the scan-enable slew
=================================================

Run 007 left one port, ``dis_ready``, without its buffer: the flow put the
buffers of bare input ports back before global routing, and the repair that
follows global routing took one off again. The restoration now runs a
second time after that repair (``flow/post_global_route.tcl``), with the
changed nets routed incrementally and the guides written anew. On the next
layout 27 ports were buffered again there, and the check passed::

    pass port_buffers 0 ports meet logic with no buffer or pad between

The same layout broke the slew limit on a branch of the scan-enable tree::

    fail slew/func/SS: 56 pins over; worst u_rename.u_rename_output.u_skid_gate.u_cell/SE 0.4157 ns (at most 0.32)

A repair of slew in the same hook left 37 pins over. The flow's timer gave
the pin 161 ps on the routed database, with the sign-off parasitics as well;
OpenSTA gave 405 ps with the same libraries, parasitics and constraints. The
difference lies in the constraints: ``scan_en`` is held low by case
analysis in the functional mode, and the flow's timer then carries no slew
along the constant net, so its repair saw nothing to mend. With the case
analysis lifted the flow's timer read 425 ps for the pin. The last repair of
design rules after global routing now runs with ``scan_en`` free and sets
the case analysis again afterwards.

On the layout of commit c69c542 (``--only slack,electrical``)::

    FAIL  electrical   13 of 14 items passed, 1071 s
            fail pending/*: nothing fails under the pending row rename_retire:electrical: remove the row
    PASS  slack        36 of 36 items passed, 1073 s

Every slew, capacitance and port item passed, and the pending row was taken
off.

=============================  ==============  ==============  ==============
electrical                     commit abca637  port buffers    scan_en free
                                               restored late   in the repair
=============================  ==============  ==============  ==============
slew pins over, SS             60              56              0
bare input ports               3               0               0
=============================  ==============  ==============  ==============

The flow's constraints hold no other net constant. A net that a later
change holds so would have the same blind spot in the flow; the sign-off
check of every mode and corner still sees it.
