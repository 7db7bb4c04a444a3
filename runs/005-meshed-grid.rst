Power grid fed from the bumps
=============================

The first whole run read a static drop of 95.6% on VDD and 73.9% on VSS. The
grid was connected at every level, so the cause had to be resistance. Three
faults added up:

* Each bump fed one 1.6 x 1.6 um point of a 1.6 um M9 strap. At 0.4 ohm a
  square such a strap has 0.25 ohm for every micron, and each VDD bump carries
  about 40 mA.
* M8 and M9 straps stood 25 and 50 um apart, so the upper layers had a sheet
  resistance of 6 to 12 ohm a square for each net.
* The M6 straps over the macros had been cut back to the channels to free
  signal tracks. Each macro, which draws about 12 mA in the power check, was
  then fed through one or two 0.12 um M5 straps with single-cut vias.

Exploration
-----------

Grid variants were solved on the routed database of the first whole run, with
that run's instance power and the same solver and layer resistances as the
sign-off check. This was design exploration, not a sign-off figure.

=================================================================  ==========  ===========
grid (VDD unless named)                                            worst (mV)  average (mV)
=================================================================  ==========  ===========
first grid, one point a bump                                       667         220
first grid, fed over each 16 um pad                                513         65
M8 and M9 meshes of 2 um straps, M6 cut back over the macros       440         18
meshes, M6 over the macros kept                                    65          8.5
meshes, macro grid of M5, M6 and M7 straps                         33          7.1
meshes at the legal 1 um spacing (6 um pitch), macro grid           35          8.5
the same, VSS                                                      34          8.0
the same with M6 and M7 core straps at 5.4 um                      31          6.6
the same with the bump array shifted by half a pitch               37          14
the same with each macro at 1.8 mW in total                        19          4.9
=================================================================  ==========  ===========

The mesh at 0.5 um spacing broke the technology's spacing table (2 um wide
wires need 1 um), so the grid uses the 6 um pitch. Doubling the density of the
M6 and M7 core straps gained 4.7 mV and was not taken, because those layers
carry most of the signal wiring. With every 16 um bump pad feeding its net's
straps, the worst points are no longer near the bumps but at the south-east
(VDD) and south-west (VSS) corners, about 70 um from the nearest bump of the
rail, where the retire macros stand.

Whole run on the meshed grid
----------------------------

The whole run on the W = 448 layout with this grid passed 27 checks. The record
check failed only because its pending row was still listed, and the static
drop stayed open:

::

    OPEN  ir           0 of 2 items passed, 2021 s
            fail drop/VDD: 5.0679 % (at most 2.4), 35.5 mV at _095875_ (192.942, 6.21)
            fail drop/VSS: 5.6516 % (at most 2.4), 39.6 mV at u_retire.g_bank[0].u_bank.u_retire.u_macro (14.44, 16.08)
            note: static, with ideal supplies: VDD at the 92 points of power.sources; VSS at the 92 points of power.sources

========  ===================  ==================
rail      first whole run      meshed grid
========  ===================  ==================
VDD       95.6% (669 mV)       5.07% (35.5 mV)
VSS       73.9% (517 mV)       5.65% (39.6 mV)
========  ===================  ==================

Of the 173 mW of that run, 134 mW are macro power. The power check adds the
specification's 1.8 mW a macro to the 1.345 pJ that the kit's Liberty gives
each clock edge of each macro clock pin, so each macro counts 8.4 mW where the
requirements estimate 1.8 mW in total. The exploration above puts the drop
with 1.8 mW macros at about 2.7%, which is still above 2.4%. The remaining
cause is the distance from the corners to the nearest bump of each rail;
moving the south macro groups inwards, towards both rails' bumps, is the next
step and has not been tried.

Not run here: the analysis with the bump array shifted by half a pitch (see
the next record).
