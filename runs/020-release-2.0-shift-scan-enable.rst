Release 2.0: shift-mode scan enable and the limits as locked
============================================================

Release 2.0 was signed off at commit 6ad608b with ``scan_en`` held by case
analysis in both modes, so no check reached the scan enables of the scan
flops or the test enables of the clock gates. The shift-mode constraints
also bounded the crossings by release 1.2's period of 833.3 ps, and the
locked limits planned 170,000 cells. This run record covers the change of
the constraints and limits and the release run of commit ce812f5.

Changes
-------

* ``constraints/shift.sdc`` leaves ``scan_en`` free. It takes the shift
  budget (4 ns, hold 0) against ``core_clk`` and, with ``-add_delay``,
  against ``ring_clk``. A launch against the other domain's clock is bounded
  by one shift period with ``set_max_delay -ignore_clock_latency`` through
  the port.
* ``constraints/periods.tcl`` states the functional ``core_clk`` period.
  The functional constraints clock ``core_clk`` at it, both modes bound the
  crossings by it, and the view read-back's top session reads it. The tool
  makefiles copy it beside every copy of the constraints (the flow's
  ``1_2_yosys.sdc`` and the views' ``timing_model.sdc``).
* ``signoff/rename_retire_1300.limits.toml`` equals the lock, with
  ``cells = 85000``. The size check now allows 127,500 cells.
* ``make scan-enable-slacks`` (``scripts/port_slacks.tcl``) reports the
  worst setup and hold from ``scan_en`` to each clock on a sign-off run's
  parasitics. With the functional constraints, where the port is held, it
  stops with "no setup path from scan_en to core_clk" and status 1.

The flow's constraints are unchanged in effect, so the layout was not run
again for a new result. ``scan_en`` stays held at 0 there, so the flow
repairs no hold path from it.

First trial: false paths through the port
-----------------------------------------

The first version gave each domain its own launch and removed the other
with ``set_false_path -from CLOCK -through [get_ports scan_en] -to CLOCK``.
A sign-off run with ``--only timing`` on the layout of this machine's build
passed electrical, parasitics, slack, corners, exceptions, clocks and sdc,
and failed the constrained check::

    FAIL  constrained  18 of 19 items passed, 2082 s
          fail crossings/shift: core_clk to ring_clk: no bound on the paths to u_ring.count_enable$_DFFE_PP_/SE, ... and 128 more;
          ring_clk to core_clk: no bound on the paths to core_reset_n$_DFF_P_/SE, ... and 11673 more

Sign-off wants every crossing bounded, a port's launch included, so the
false paths became bounded maximum delays of one shift period. OpenSTA on
the same netlist and parasitics read the bounded paths with 3,960.4 ps
(core registers) and 4,245.3 ps (ring registers) of slack at SS, and no
hold path from the core launch to the ring registers. The same run showed the worst ``scan_en`` hold at
+6.1 ps (FF), with no repair.

The clean run
-------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
13d2e0a with an empty build folder. Synthesis and the layout were built
from the committed files, and the slow view's session stopped:
``timing_model.sdc``, the views' copy of the constraints without drivers,
sources the period file beside it, which was not copied. Commit a1252ae
copied it, but the build folder's ``timing_model.sdc`` was up to date and
the second call stopped the same way. Commit ce812f5 made the copy a target
of its own, and the third call, in the same clone, kept synthesis and the
layout (their inputs are equal at the three commits) but for the flow's GDS
merge, wrote the views, and ran the whole sign-off run and the own checks.
ce812f5 differs from 13d2e0a only in ``tools/views.mk``.

The routed database and DEF have the same MD5 as those of a rebuild of
commit 6ad608b on the same machine, and ``make gds-compare`` found the
first call's GDS stream equal to that rebuild's, and the third call's equal
to the working build's of the same DEF::

    GDS EQUAL: 17,319,296 records with dates left out (304 BGNSTR, 214,975 BOUNDARY, 1,083,651 PATH, 1,410,911 SREF, 3,861 TEXT)

The layout is therefore release 2.0's, and the DRC runs of the release 2.0
record on that GDS (run record Release 2.0: the release run at 1.3 GHz,
section DRC windows) count for it.

Sign-off
--------

::

    SIGNOFF PASS rename_retire_1300: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with ``--record`` writing the configuration's 16 rows into
``runs/signoff.csv``, in 2,519 s for the sign-off run.

==============================  ====================  ====================
figure                          6ad608b               ce812f5
==============================  ====================  ====================
setup, func, SS                 +31.3 ps              +31.3 ps
hold, func, FF                  +8.4 ps               +8.4 ps
setup, shift, SS                +294.9 ps             +230.8 ps
hold, shift, FF                 not recorded          +6.1 ps (``scan_en``)
timed endpoints                 49,294                61,099
exceptions, excepted endpoints  10, 276               11, 35,691
port skew at SS, shift          not recorded          26.7 ps (11,068
                                                      port registers)
cells planned, size check       170,000, 255,000      85,000, 127,500
==============================  ====================  ====================

Every other figure of the record equals release 2.0's: power 75.33 mW,
drop 1.874% VDD and 1.839% VSS, clock latency 286.0 ps, skew 38.7 ps,
functional port skew 21.2 ps, clock-pin slew 46.2 ps at TT, 78,679 cells
synthesized and 91,135 placed, 12,363.7 um2. Shift setup now ends on the
crossings, whose bound fell by 64.1 ps to 769.2 ps. The hold figure of the
run is now the shift mode's, on the path from ``scan_en`` to
``rename_record[19]`` of bank 7. The 11,805 endpoints timed in addition equal
the scan enables of the 11,195 flops and the test enables of the 610 clock
gates.

``make scan-enable-slacks`` on the release run's netlist and parasitics,
with the script of commit 09723cd (it had taken the first path group only,
which gave the bounded launches' 3,960.4 ps at SS for 3,859.4 ps)::

    SS  scan_en  core_clk  setup  3859.4  u_retire.g_bank[0].u_bank.u_rename.u_read_gate.u_cell/SE
    SS  scan_en  core_clk  hold   17.5    u_retire.g_bank[5].u_bank.rename_record[6]$_SDFF_PP0_/SE
    SS  scan_en  ring_clk  setup  4245.3  u_ring.ring_out_addr[0]$_DFF_P_/SE
    SS  scan_en  ring_clk  hold   312.9   u_ring.snapshot_data[10]$_DFF_P_/SE
    FF  scan_en  core_clk  setup  4909.5  u_retire.g_bank[0].u_bank.u_rename.u_read_gate.u_cell/SE
    FF  scan_en  core_clk  hold   6.2     u_retire.g_bank[7].u_bank.rename_record[19]$_SDFF_PP0_/SE
    FF  scan_en  ring_clk  setup  5120.8  u_ring.word_data[2]$_DFF_P_/SE
    FF  scan_en  ring_clk  hold   164.3   u_ring.u_acknowledge_sync.first_stage$_SDFF_PP0_/SE

OpenSTA on the written netlist reads the FF hold 0.05 ps above sign-off's
6.13 ps.

Own checks
----------

Nine of ten passed, with release 2.0's figures: netlist shares (97.86%
gated, 12.56% SLVT), utilization (63.00% at the start), scan shift through
all 16 chains, reset from unknown on RTL and routed netlist, the abstract
(1,652 pins equal), the shifted-bump drop (1.864% VDD, 1.873% VSS) and the
power ratios (idle 11.8%, quarter load 38.9% of full-load standard-cell
power, estimates). The view read-back failed on the same row as
before::

    error: slow bare: core_clk period model 8.86 ps against block 17.34 ps, outside -7 to +2 ps

Release bars
------------

``signoff run signoff/rename_retire_1300.toml --release --out
build/signoff/release`` ran in the same clone on the same layout, with the
rows that the record run had written, from 05:25 UTC, beside the last own
checks::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rename_retire_1300: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    exit 0 in 2672.48 s

Test command
------------

``.ci/run`` on a fresh clone of commit 09723cd, with an empty home folder
and an empty build folder, passed all ten steps in 860 s: function (lock,
design, bench, coverage, mutants), synthesis, netlist shares, layout
through detailed routing, early checks, the floorplan check, the flow gate,
equivalence of the routed netlist, reset from unknown and scan shift.
Later commits change documents and records only.

Not done
--------

* No hold repair for ``scan_en`` in the flow. Its worst path has 6.1 ps at
  FF in the block; a top that times the block flat may read a few
  picoseconds less.
* The six dead leaf buffers and the view read-back row stay open
  (``signoff/pending``).
* No DRC window beyond release 2.0's 204 was drawn.
