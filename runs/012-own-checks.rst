Own checks on the final netlist
===============================

``make signoff`` now runs the whole sign-off run and then every check of the
project's own, each after the other even when one fails, and ends with a
count and a non-zero status if any failed. The sign-off run counts as passed
only on SIGNOFF PASS. ``make checks`` runs the quick ones alone. The
measures are defined in the plan (Test, own checks).

First results, layout of commit c69c542:

=================  ==========================================================  ======
check              result                                                      time
=================  ==========================================================  ======
netlist-synth      97.88% of flops gated, 8.84% SLVT of 78,633 cells           2 s
netlist-routed     97.88% gated, 6.88% SLVT of 97,120 cells                    2 s
utilization        1.600:1, 62.91% at the start, 69.93% placed, 72.67% routed  3 s
scan-sim           16 chains, 737 or 738 flops on chains 0 to 14, 126 on 15    10 s
reset-sim          failed: ``u_rename.u_rename_output.skid_busy`` unknown      3 s
reset-sim-netlist  failed: the same 16 flops                                   9 s
ir-shifted         failed: 2.81% / 3.72% (grid and sources before run 009)     23 min
power-ratios       37.5% quarter, 10.5% idle                                   54 min
=================  ==========================================================  ======

The routed SLVT share is below the synthesized one because repair and hold
buffering add RVT and LVT cells. The run times were taken with other sign-off
runs on the machine.

Reset from unknown
------------------

The reset benches now record how long each net is unknown from 60 ns, after
both resets have ended, and fail on any register left unknown, with two
exceptions: the macros' read data before their first read, and the snapshot
data register, which has no reset and is loaded only on a request. The RTL
run found the skid buffer's busy bits unknown: their clock gate opens during
reset, but the register had no reset branch, so it kept its unknown value.
The register now resets (commit 1ab1fd3), and both runs pass::

    60383 signals over 206.9 ns after reset, 2144 unknown at some time
      allowed    2048  macro read data, unknown until the first read
      allowed      96  snapshot data register, loaded only on a new request
    no register is unknown after reset

In a fresh-clone CI run the RTL reset simulation was reported at 0 s. It had
run: about 320 cycles of both clocks (267 ns) in 0.35 to 0.55 s, with its
"RESET PASS" line, and the CI script rounds to whole seconds. With the
unknown-register step it now takes about 3 s.

Each check failing on a bad input
---------------------------------

Every check was run on doctored copies outside the repository: flops clocked
straight from ``core_clk`` (65% gated) and cells moved to SLVT (31%) for the
netlist checks, a cell in the keep-out and a shortened core for utilization,
a broken scan link and a scan enable tied low for the scan shift (129 wrong
bits), resets taken out of the event counters and of ``out_valid`` and an
unknown driven into a map-table flop for the reset checks, and failing,
missing or cut ``report.json`` files for the shifted-bump and power readers.
A missing file, a truncated netlist or DEF, an unknown cell and a time-out
failed each check that reads them.

The routed scan simulation also failed before these changes, because the
layout now sizes clock gates up to ICGx2 and no model existed for that size;
every size of the kit's clock gate now has a model.

Weaknesses: the allowed unknowns are matched by signal name; the 60 ns start
follows the reset bench's timing; the reset bench starts from all unknown
with idle inputs only.
