DRC window coverage on the release layout
=========================================

The DRC check of the sign-off command runs the kit's KLayout deck on windows
of about 10 um. The die of 198.72 x 125.82 um holds 260 of them, 20 columns
of 9.936 um by 13 rows of 9.678 um, and each run checks a fifth. The release
run (run 013) ended its DRC check with::

    PASS  drc          3 of 3 items passed, 1428 s
            note: the deck ran on 52 of the die's 260 windows; --seed draws others
            note: 99099 markers lie in 12 rules that stock blocks break too, and are not judged

To check more of the die, the same check ran ten times more on the release
1.0 layout of commit d6234f9, with seeds 1 to 10, two runs at a time on two
cores each::

    signoff run signoff/rename_retire.toml --only drc --seed N -j 2 --out build/signoff/drc-seed-N

Every report lists the same GDS and DEF hashes as the release run. Every run
passed with no judged violation. The first seeded run ended::

    PASS  drc          3 of 3 items passed, 2476 s
            note: the deck ran on 52 of the die's 260 windows; --seed draws others
            note: 99717 markers lie in 13 rules that stock blocks break too, and are not judged

Finding the windows
-------------------

The run folders do not name their windows. Each ``drc/windowN.gds`` holds the
shapes that touch one window, so ``scripts/drc_coverage.py`` places it by the
centre of the extent of its shapes up to 1 um across, and adds up the windows
of the runs it is given. It fails when that centre lies near a window edge,
when the number of windows differs from the report's note, when one window
comes up twice in a run, and when a folder, its report, the drc check or a
GDS file is missing or cut short. It was seen to fail on a missing folder, on
a report without the drc check, on a garbled report and on a window GDS cut
at 3 MB. Over the release run and the ten seeds it printed::

    python3 scripts/drc_coverage.py build/signoff/release build/signoff/drc-seed-{1..10}
    ...
    union: 200 of 260 windows (76.9%), grid 20 x 13 of 9.936 x 9.678 um

Results
-------

==========  =======  =====  =====  ==========  =============  =====================  ========
run         windows  new    union  violations  stock markers  rules beyond release   time (s)
==========  =======  =====  =====  ==========  =============  =====================  ========
release     52       52     52     0           99,099         none                   1,428
seed 1      52       44     96     0           99,717         GATE.S.1 (88)          2,476
seed 2      52       24     120    0           102,406        GATE.S.1 (33)          2,445
seed 3      52       16     136    0           100,740        GATE.S.1 (99)          2,785
seed 4      52       15     151    0           101,424        GATE.S.1 (22),         2,580
                                                              GATE.ACTIVE.S.4 (1)
seed 5      52       14     165    0           102,322        GATE.S.1 (99)          2,569
seed 6      52       11     176    0           100,553        GATE.S.1 (44)          2,603
seed 7      52       9      185    0           102,365        GATE.S.1 (143)         2,116
seed 8      52       6      191    0           100,485        GATE.S.1 (44)          2,060
seed 9      52       5      196    0           100,616        GATE.S.1 (33)          2,255
seed 10     52       4      200    0           100,746        GATE.S.1 (99)          2,119
==========  =======  =====  =====  ==========  =============  =====================  ========

The times are those of the check alone. The release run had 8 threads, and
each seeded run two cores beside other jobs.

The map gives the run that first drew each window (R for the release run,
1 to 10 for the seeds, a dot for a window that no run drew). Windows are
named by column and row, counted from 0 at the lower-left corner::

      12   .  6  3  3  .  .  .  .  .  .  .  .  .  5  7  R  7  .  .  .
      11   2  6  2  .  .  4  .  .  .  .  .  .  .  R  R  1  9  4  .  .
      10   1  1  R 10  2  .  .  .  R  .  .  . 10  .  1  5  1  .  .  .
       9   2  6  R  1  1  3  5  3  1  4  6  5  R  1  1  R  7  9  4  .
       8   8  8  1  1  1  R  6  5  R  7  R  3  2  6  1  4  2  R  3  R
       7   9  R  1  4  5  R  2  2  1  3  2  2  5  4  2  1  R  3  R  1
       6   4  3  R  R  1  1  6  R  R  2  R  .  1  5  8  R  R  5  1  3
       5   1  2  1  R  R  R  R  R  R  R  3  1  3  2  1  R  7  6  5  7
       4   2  R  2  R  2  R  R  R  5  4  1  2  1  3  1  .  R  1  7  R
       3   4  4  R  3  4  1  9  .  5  2  R 10  2  2  1  9  2  4  1  1
       2   2  .  .  1  .  5  1  1  R  1  8  R  R  1  .  .  .  .  .  7
       1   1  .  .  8  .  6  R  R  3  R  R  4  1  R  R  .  6  .  1  5
       0   6  .  .  .  .  .  1  7  3  2  4  R  . 10  8  .  1  .  .  R
           0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15 16 17 18 19

Each seed added fewer new windows, from 44 to 4, far fewer than draws of
equal chance would add. The draws take windows of standard cells much more
often than windows over the register files or the keep-out. Of the 160
windows that touch neither a register file nor the keep-out, 155 were
checked, against 38 of the 84 that overlap a register file and 7 of the 16
in the keep-out (macro places from the final DEF).

Stock markers
-------------

The seeded runs found markers of two rules that the release draw had not
seen. Both are among the rules that stock blocks break too, so they are not
judged. Every GATE.S.1 marker (exact horizontal gate pitch of 54 nm) lies in
one cell row, from y = 93.13 to 93.435 um, at 23 places from x = 37.0 to
167.2 um. The release run drew 3 windows of that row, none of which holds one
of them. The one GATE.ACTIVE.S.4 marker lies at (134.227, 67.932) um. The
other 12 rules are those of the release run.

Not covered
-----------

After eleven draws the deck has not run on 60 of the 260 windows (23.1%).
46 of them overlap a register file, which is a black box taken as its LEF
pins, and 9 lie in the north-east keep-out, where the block has only its M6
to M9 straps. Five hold standard cells only: (0, 12), (7, 3), (11, 6),
(12, 0) and (15, 4). The deck never ran on the whole die at once, and the
window of each GDS file rests on its shapes, not on a list from the sign-off
command.
