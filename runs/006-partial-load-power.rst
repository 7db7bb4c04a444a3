Power at partial load, and W = 512
==================================

Standard-cell power at quarter load was 47.8% and at idle 18.9% of full load
on the first layout, against 40% and 15%. The power reports of the three
workloads (``scripts/power_ratios.py``) were compared instance by instance.

Causes and changes
------------------

* The run window began at time zero, so the 75 reset cycles, in which every
  clock gate is open, counted as idle. The power check now starts at 100 ns.
* The slot clearing and the bypass compares of the decode input worked on
  the pins, and the testbench drives random data on ``dec_uop`` while no
  group is offered. Their repair buffers toggled in every cycle at every
  load. First the slot valid bits were taken with ``dec_valid``, then the
  input register was moved ahead of that logic, which now sits in R1 next to
  the map-table read, as the plan's pipeline table has it.
* Every register behind a clock gate also had a hold multiplexer, built from
  the load condition inside the gated process. A load enable that changes
  from group to group then drove a buffer tree across its register, which is
  quiet at full load, where the enables stay high. The gate's enable is the
  load condition, so the conditions were taken out of the gated processes
  (all but the snapshot value, which must hold through a core reset). This
  took about 9,000 cells off and moved W to 512.
* With the multiplexers gone, the decode register inputs followed the bus
  at idle, which put idle at 15.2%. The bus is now taken with ``dec_valid``
  in front of the register.

Figures
-------

Standard-cell power is total power less the macros' share. Figures marked
(e) rest on the macro power estimate.

==========================================  =========  =======  ========
layout                                      full (mW)  quarter  idle
==========================================  =========  =======  ========
first layout, W = 448                       38.10      47.8%    18.9%
meshed grid, window from 100 ns             38.77      46.0%    13.1%
decode register ahead of its logic          39.33      44.0%    n/a
no hold multiplexers, W = 448               38.16      42.7%    n/a
no hold multiplexers, W = 512               38.45      44.0%    15.2%
decode bus held at zero, W = 512 (final)    39.65      42.1%    11.2%
==========================================  =========  =======  ========

The middle rows were measured on trial layouts; "n/a" marks a workload that
was not run there. The second row is the first RTL with the new grid and the
new window. The last row is the layout of the final whole run, from
``scripts/power_ratios.py``:

::

    quarter      150.98 e    134.30 e     16.68      4.25      2.199     42.1     40.0
    idle         138.59 e    134.13 e      4.46      2.82      2.215     11.2     15.0
    error: quarter: standard-cell power is 42.1% of full load, above 40%

Idle now meets its limit. Quarter load misses it after three changes, each
aimed at a cause that the reports showed.

What remains at quarter load
----------------------------

The interface specifies that ``dis_`` and ``cmt_`` fields are zero while
their valid bits are low. At quarter load every group therefore toggles the
output registers, their clock branches and the output buffers twice, once to
the group and once back to zero, where at full load consecutive groups
toggle about half of the bits once. Those parts run at about half of their
full-load power at quarter load (output buffers 0.53 of 1.04 mW and the rename
output registers 0.97 of 1.94 mW on the W = 512 layout before the last
change). The clock tree above the leaf gates and
the macro clock buffers, about 2.5 mW, run in every cycle. Holding the
outputs while their valid bits are low would be an interface change, and
gating the macro clocks a change of the clock-tree scripts; neither has been
made.
