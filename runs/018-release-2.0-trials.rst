Release 2.0: trial layouts at 1.3 GHz
=====================================

Release 2.0 runs ``core_clk`` at 769.2 ps with the core-clock port budgets
scaled by 12/13. The retire hold of release 1.2 was folded into the RTL and
the bench, which then passed under the new configuration (16 of 16 bench
items, throughputs 8, 8 and 1), as did coverage and mutants (the same three
survivors as release 1.2, numbers 9, 14 and 101). Three trial layouts
followed, each through detailed routing with 8 threads, and each was read
by path class with ``make paths`` (``scripts/path_ends.tcl`` and
``scripts/path_classes.py``) on the routed, extracted database at SS, with
the constraints as signed off.

First trial: release 1.2 scripts
--------------------------------

Synthesis gave 79,115 cells (14,227.0 um2 with the macros). The layout
scripts, floorplan and pins were those of release 1.2. After routing the
flow's timer read 15 failing ends, -48.8 ps worst and -193.6 ps in total,
with hold +10.5 ps at FF and no router DRC marker.

=====================  =====  ========  =========================================================
class                  ends   worst     worst path
=====================  =====  ========  =========================================================
clock-gate enable      5      -48.8 ps  ``dec_valid`` to ``u_decode_input.u_skid_gate`` ENA
                                        (main gate -45.1, ``exe_cpl_valid[4]`` to its port's
                                        gate -32.7)
decode input           7      -13.4 ps  ``dec_valid`` to ``main_uop[236]`` through the bus mask
retire                 1      -11.6 ps  ``scan_in[8]`` to a flop's SI in the functional mode
map-table loop         1      -1.7 ps   map entry 55 to a rename record of bank 7
completion input       1      -1.4 ps   ``exe_redirect_valid`` to its input register
=====================  =====  ========  =========================================================

At the tree stage, on estimated wires, the walk loop (-8.5 ps) and the
completion tag to the busy bits of R3 (-22.3 ps) had failed as well. The
repair after global routing closed both.

The full path of the main gate's enable shows the cause::

    19   67.5  153.2   67.6   76.1 ^ clkbuf_0_core_clk/Y (BUFx6f_ASAP7_75t_L)
    ...
                 147.3   25.7  854.6 ^ u_rename.u_decode_input.u_main_gate.u_cell/CLK (ICGx5_ASAP7_75t_L)
                         -66.0  763.6   library setup time
                         -45.1   slack (VIOLATED)

The clock-tree hook had hung the 16 rename-record macro gates and both
decode gates on the root net, which then carried 19 loads at a slew of
153 ps. Every buffer below it slowed, and the reference register of the
port budgets stood at 394 ps, where the hook had taken the mean as 292 ps
before it hung the macro gates and had placed the input-register gates for
that figure. The decode gates, each driving 512 registers through three
tree levels, stood about 300 ps of clock ahead of the reference and paid a
setup time of 61 to 66 ps under the slow edge.

Second trial: tree drivers sized for their gates
------------------------------------------------

The hook now sizes the driver of each tree net that takes gates (BUFx12,
BUFx16f, BUFx24) until the net meets the tree's slew aim of 65 ps, and takes
the mean arrival again before it places the input-register gates. The root
buffer went to BUFx16f (136.5 to 61.2 ps) and one first-level buffer to
BUFx16f. The mean arrival at the tree stage was 336.5 ps, and both decode
gates moved from the root net to a first-level leaf net. After routing one
end failed, ``dec_valid`` to the skid gate, at -2.4 ps; the main gate met
with 8.3 ps. Hold at FF was +8.5 ps and the router left no marker.

Third trial: a clock gate for each decode slot
----------------------------------------------

The decode gates still sat at the top of their 512-register trees, so the
decode input and skid registers got a gate for each 64-bit slot, with the
same enable (design plan, section Timing at 1.3 GHz). Synthesis gave 78,695
cells (14,236.7 um2). At the tree stage the two first-level buffers were
sized to BUFx24, the macro clocks fell between 238.3 and 258.1 ps, the mean
arrival was 306.3 ps, and the 16 slot gates hung on leaf nets with their
registers between 290.1 and 313.0 ps. After routing no end failed: the
flow's timer read setup +16.9 ps at SS and hold +8.8 ps at FF, with no
router DRC marker (``make flow-gate`` passed). Ends within 60 ps, by class:

=====================  =====  ========  =========================================================
class                  ends   worst     worst path
=====================  =====  ========  =========================================================
busy-table read        32     +16.9 ps  completion tag of port 2 to ``out_busy[2]``
map-table loop         224    +20.7 ps  decode register to map entry 50
dispatch output        77     +26.2 ps  ``out_fields[61]`` to ``dis_uop[63]``
other                  152    +26.4 ps  decode register to a rename record of bank 4
walk loop              98     +31.7 ps  ``restore_live[2]`` to map entry 0
clock-gate enable      68     +32.0 ps  decode register to a busy-table group gate
retire                 19     +32.5 ps  reorder-buffer head to ``full``
decode input           108    +32.9 ps  ``dec_uop[470]`` to its input register
free list              13     +36.6 ps  decode register to the head tag of bank 3
commit output          7      +41.6 ps  ``cmt_redirect[1]``
ring and counters      5      +45.7 ps  counter 1's carry chain
completion fan-out     15     +52.5 ps  completion port 7 to the done bit of row 48
=====================  =====  ========  =========================================================

No port path to a clock gate is among them, and macro read paths have more
than 60 ps.

Fourth trial: port reference on the routed wires
-------------------------------------------------

The hooks and report scripts were brought to OpenROAD's own commands, with
the layout tool's own calls behind procedures of the tool layer. The tree
and global-route databases of the third trial's netlist came out byte-equal
(MD5) to the third trial's. The last repair, after detailed routing, had
read the constraints after an extraction that the timer does not see until
the parasitics are read back, so it had chosen the reference register of
the port budgets without wires (a register-file read register). Read on the
extracted wires, it chose a decode input register, as sign-off chooses one
near the mean as routed. Hold at FF went from +8.8 to +12.0 ps in the flow's
timer, setup stayed at +16.9 ps.

Fifth and sixth trials: the pins of release 1.2
-----------------------------------------------

The abstract of the third trial differed from release 1.2's in 1,593 of its
1,652 pins: the pin placer had placed the pins anew within their sides for
the new placement. The core's floorplan keeps the pins, so the pin script
now gives every signal pin the shape of release 1.2's abstract, fixed, and
the pin placer has none left (``flow/pins_release_1.2.txt``, written by
``scripts/frozen_pins.py`` from the abstract's table). The fifth trial
placed the pins with the placer's own pin command, which snapped 479 west
and east pins to 70 nm where release 1.2 has 69 nm; the sixth creates each
pin's rectangle in the database.

Figures
-------

All figures are the flow's timer after routing, at SS for setup and FF for
hold. Sign-off read setup 2 to 11 ps better on the same ends (section Flow
timer and sign-off).

=====================  ===========  ===========  ===========  ===========  ===========  ===========
figure                 first        second       third        fourth       fifth        sixth
=====================  ===========  ===========  ===========  ===========  ===========  ===========
synthesized cells      79,115       79,115       78,695       78,695       78,695       78,695
setup WNS at SS        -48.8 ps     -2.4 ps      +16.9 ps     +16.9 ps     +18.4 ps     +8.8 ps
setup TNS at SS        -193.6 ps    -2.4 ps      0            0            0            0
failing ends           15           1            0            0            0            0
hold WNS at FF         +10.5 ps     +8.5 ps      +8.8 ps      +12.0 ps     +11.9 ps     +12.1 ps
router DRC markers     0            0            0            0            0            0
pins against 1.2       not read     not read     1,593 differ not read     479 differ   all equal
=====================  ===========  ===========  ===========  ===========  ===========  ===========

Cell area was not kept for the first trial, whose databases the second
overwrote from the tree stage on. The census of the routed netlists gave
12,437.4 um2 of standard cells for the second trial, 12,276.4 um2 for the
third and 12,363.7 um2 for the sixth.

The third trial passed a whole sign-off run, all but its record check,
which had no rows for the configuration yet: setup +28.3 ps at SS, hold
+8.6 ps at FF, 74.40 mW at full load (estimate), static drop 2.03%, clock
skew 40.8 ps, port skew 22.6 ps, register clock-pin slew at most 43.5 ps at
TT, router and DRC deck clean on the default windows, LVS clean. The sixth
trial is the layout that the release run builds from the same commit.

Worst ends of the sixth trial by class (``make paths`` with
``PATHS_SLACK_MAX=40``):

=====================  =====  ========  =========================================================
class                  ends   worst     worst path
=====================  =====  ========  =========================================================
other                  43     +8.8 ps   decode register to an R2 field register
map-table loop         75     +16.5 ps  map entry 19 to an R2 field register
completion fan-out     2      +22.6 ps  redirect row to ``full``
clock-gate enable      17     +23.6 ps  free-list head tag to a busy-table group gate
walk loop              11     +23.7 ps  reorder-buffer head to ``walk_reading``
retire                 5      +26.5 ps  retire read pointer to its exception slot
busy-table read        26     +27.6 ps  completion tag of port 4 to ``out_busy[12]``
decode input           8      +36.0 ps  ``dec_uop[437]`` to its input register
ring and counters      2      +39.2 ps  counter 5's carry chain
=====================  =====  ========  =========================================================

Flow timer and sign-off
-----------------------

``make timer-table`` takes the paths that sign-off reports at SS and FF
and reads the slack at the same end pins in the flow's timer, on the
routed database with its own extraction and the same constraints, read
once the extraction is visible to the timer. On the third trial:

=====================================  ================  ================
ends                                   setup, SS         hold, FF
=====================================  ================  ================
core register paths                    -3.8 to -11.4 ps  -0.3 to +3.7 ps
input ports (``dec_uop``, ``exe_``)    not reported      +0.1 to +1.7 ps
ring and crossing paths                -3.9 to -8.3 ps   +0.0 to +1.2 ps
=====================================  ================  ================

The columns give the flow's slack less sign-off's. The flow's extraction
reads setup a few picoseconds pessimistic, so its repair leaves that much
in hand, and hold agrees within 4 ps. The two timers choose different
reference registers for the port budgets (at SS a free-list entry in the
flow and an exception bit of row 32 in sign-off), each the register nearest
its own mean arrival, and the input-port hold paths still agree within
2 ps. The same table on the release 1.2 layout with its sign-off reports
gives setup 5.0 to 14.1 ps pessimistic at SS and hold within -0.4 to
+3.3 ps, with every decode input hold path within 1 ps. The -31 ps on
input-port hold paths that release 1.2's flow had read is therefore not a
difference between the timers. That flow's last hook read the constraints
before the extraction was visible to its timer, so the reference register
was chosen from arrivals without wires; the fourth trial above removed
that.
