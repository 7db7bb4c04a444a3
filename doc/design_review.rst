Design review
=============

The plan was reviewed from the requirements and the plan alone, by working
concrete cases through it. Each row gives the failing case, its severity, the
fix now in the plan or the reason for none, and the test or run that covers
it. The state of each test is given in the last column as of the commit named
in the README.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR1
     - high
     - A redirect from slot 2 of row 20 restores slots 3 to 7, but the row
       stays allocated and the macro still marks them valid. Retire then
       waits for them forever, or pushes their old tags a second time.
     - Valid bits in flops for all W entries, set at rename and cleared by
       the walk and by retire. Retire's readiness, its pushes and the commit
       report use them.
     - bench run ``test=redirect``, with redirects from every slot position,
       checking commits and every bank's tags against the model
   * - DR2
     - high
     - A redirect arrives while the group in R1 has taken row 41, whose
       macros are written one cycle later. A walk that reads row 41 in that
       cycle restores stale tags.
     - Groups that left R1 finish their macro writes. The walk's first read
       is two cycles after the registered redirect, one after the last
       write. Recovery takes N + 6 cycles.
     - bench run ``test=redirect`` (redirect in the cycle after a group is
       accepted, naming the youngest row); recovery latency asserted in
       ``test=walk``
   * - DR3
     - high
     - A squashed load completes after its tag and row were reused, marks
       the new entry done and clears the busy bit of the reused tag.
     - Completions in the redirect cycle that are younger than the
       redirecting entry are dropped. From the next cycle the execution
       cluster presents none, and an RTL assertion fails if it does.
     - bench run ``test=busy``; the assertion in the completion logic
   * - DR4
     - high
     - An exception in slot 3 of the head row loses a slot-3 tag per
       exception if the walk leaves slot 3 mapped, and slots 0 to 2 never
       commit if retire works on whole rows.
     - Older slots of the head row commit by slot. The walk restores the
       excepting entry too, pushes its new tag and clears its valid and
       exception bits. The exception is reported on the commit interface.
     - bench run ``test=exception``, with exceptions in every slot and many
       in one slot, checking bank contents and commits
   * - DR5
     - high
     - A core reset alone in mid-traffic leaves the gates of idle tables
       closed, so their synchronous reset never acts.
     - Every clock gate's enable includes its domain's reset.
     - bench run ``test=reset``; the four-state reset simulation
   * - DR6
     - medium
     - A completion at the pins in cycle C is registered, so the group in R2
       in cycle C is presented in C + 1 with the source still busy. The same
       registers let a wrong-path group reach dispatch after a redirect.
     - The interface states that busy bits reflect completions up to t - 2
       and that dispatch drops groups taken in the redirect cycle and the
       next.
     - bench run ``test=busy``, with completions at every cycle offset
   * - DR7
     - medium
     - Event counters on ``ring_clk`` see one event per 10 ns against up to
       96 renamed micro-ops per ring cycle.
     - Counters count on ``core_clk`` behind leaf gates. The ring reads a
       snapshot held stable across a request and acknowledge crossing.
     - bench run ``test=counters``
   * - DR8
     - medium
     - The locked cell ceiling allows a netlist far above what sign-off fits
       on the machine in one level.
     - The locked limits now plan 85,000 cells, the requirements' estimate,
       and the size check allows 1.5 times that. W may go below its range
       if W = 192 still exceeds 110,000 cells.
     - the first synthesis, recorded in the run table with W; the size
       check of every whole sign-off run
   * - DR9
     - medium
     - One south row of eight macros always covers the middle of the south
       edge, so the completion and commit pins sit behind a macro.
     - Two groups of four at the south-west and south-east, with the
       ``exe_`` and ``cmt_`` pins, completion registers and retire in the
       gap between them.
     - the floorplan check in CI; the port paths of the placed timing report
   * - DR10
     - low
     - An outline that counts the keep-out as usable runs at 65.7% and not
       63%.
     - Core area = (cells + macros) / 0.63 + 900 um2.
     - the utilization check in CI
   * - DR11
     - none
     - The testbench's figures lack the ``bench_`` prefix of the goals.
     - No change: the sign-off command adds the prefix.
     - the goals check of the first full sign-off run

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR12
     - high
     - With bank 3 empty and a group needing a slot-3 tag stalled in R1, a
       redirect waits for that group to finish its writes, which needs a tag
       that only retire or the walk can free.
     - No group leaves R1 in the cycle in which a recovery is seen; groups
       still in R0 or R1 then are dropped. The walk waits only for groups
       that already left R1.
     - bench run ``test=redirect`` with an empty bank at the redirect
   * - DR13
     - high
     - The dispatch output register loads a wrong-path group in the redirect
       cycle itself, so it is on the port in the next cycle.
     - Dispatch drops groups taken in cycles c and c + 1; the partition
       presents no squashed group from c + 2.
     - bench run ``test=redirect``, checking every cycle after a redirect
   * - DR14
     - high
     - An older branch redirects while a walk for a younger one runs. Ending
       the first walk loses the second; restarting from the tail restores
       some entries twice.
     - A redirect older than the walk target extends the walk. Restore is
       decided by each entry's live valid bit at restore time, so no entry is
       restored twice, even when a row is read again. Younger redirects are
       ignored.
     - bench run ``test=redirect`` with older redirects during a walk
   * - DR15
     - medium
     - Nothing tells decode which groups after a redirect are on the
       corrected path, so a held wrong-path group can be accepted after the
       walk.
     - Groups accepted in cycles c and c + 1 are dropped; from c + 2 decode
       presents only corrected-path groups. For an exception the report's
       cycle counts as c.
     - bench runs ``test=redirect`` and ``test=exception``
   * - DR16
     - medium
     - A core reset alone clears the counter snapshot while the ring clock
       samples it.
     - The snapshot register has no reset and loads only on a new request.
       The minimum core reset of 64 cycles outlasts a pending ring capture.
     - bench run ``test=reset``, with a core reset in each cycle of a
       snapshot

Retire hold of release 1.2
--------------------------

The retire hold of release 1.2 (CONTROL bit 2) was reviewed before its RTL
change, from its text in the interface against the existing retire pipeline
and the design plan (sections Retire, Exceptions, Recovery walk and Resets).
The cases were worked cycle by cycle on the intended implementation, in which
the bit is a CONTROL bit of the ring node, crosses into ``core_clk`` through a
two-stage synchronizer reset by the registered core reset, and is ORed into
the hold term of retire stage A. Each row gives the failing case, its
severity, the change to the interface or the plan that removes it, and the
bench run that is to cover it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR17
     - high
     - Every CONTROL write now loads bit 2, and the text does not say so.
       Before release 1.2 only reads of bits 31:2 were specified, and the
       testbench fills those bits of its CONTROL writes at random. Half of
       its writes would now set the hold and stop retirement, and the
       read-back of CONTROL would no longer match.
     - The interface says that every CONTROL write loads all three bits, so
       a write that changes bit 0 or 1 carries the current bit 2, that a
       rewrite of bit 2 with its own value changes nothing, and that bits
       31:3 are ignored on write. The testbench's CONTROL writes take bit 2
       from its model of the register.
     - bench run ``test=hold``, with writes that change bits 0 and 1 while
       the hold is set and while it is clear, each read back, and every
       existing run
   * - DR18
     - medium
     - Retire hold, rule 1, says that the row dropped behind a row that
       reports an exception in cycle h + 1 is read again after the recovery
       and the hold. Every entry of that row is younger than the excepting
       entry, so the recovery squashes it and it never commits.
     - Rule 1 and its row in Where requests meet say that the dropped row is
       squashed by the recovery.
     - bench run ``test=hold_exception``, with the hold first seen while the
       excepting row is in its last retire stage
   * - DR19
     - medium
     - Retire hold, rule 3, decides the first commit after the hold by
       whether the head row is ready in cycle u + 1, which is not seen at the
       ports. Its other branch, as soon as the Retire rule allows, gives five
       cycles after the last completion, but the pipeline takes six because
       the ready bit trails the flags by a cycle. A last completion in cycle
       u - 1 therefore gives a commit in u + 5, not u + 4. A redirect
       presented in cycle u also stops the head row in u + 1, and the rule
       does not count it as a walk that runs in cycle u.
     - Rule 3 is stated by the cycle of the head row's last completion. If
       it was presented by cycle u - 2, the row commits in u + 4, and if
       later, as without a hold. A walk that has not ended by cycle u + 1,
       including one for a redirect presented in cycle u, delays the
       resumption as after any walk.
     - bench run ``test=hold``, with the head row's last completion in each
       cycle from u - 3 to u + 1, and ``test=hold_walk`` with a redirect in
       cycle u
   * - DR20
     - medium
     - Retire hold, rule 5, promises the rename latency of Redirects, rule 5,
       during a hold. A redirect from the youngest allocated row of a full
       reorder buffer walks one row and frees none. The first group on the
       corrected path then waits in R1 for a row until the hold clears, and
       counter 7 counts on after the walk.
     - Redirects, rule 5, lists a free row after the walk among its
       conditions. Retire hold, rule 5, says that a walk that frees no row
       leaves renaming stalled until the hold clears.
     - bench run ``test=hold_full``, with a redirect from the youngest row
       once renaming has stalled
   * - DR21
     - medium
     - Retire hold, rule 4, says that renaming goes on until the reorder
       buffer is full and that counter 7 then counts. No tag returns to a
       bank during a hold, and a bank holds 40 tags against 64 rows. With a
       register written in one slot of every group, that slot's bank runs
       out after 40 rows, the group in R1 waits for a tag and counter 6
       counts instead. Neither counter counts while rename_hold, a walk or
       dispatch also stops the group.
     - Rule 4 says that renaming goes on until the buffer is full or a bank
       that the group in R1 draws from is empty, and that counters 6 and 7
       count as their definitions give, so neither counts while rename_hold
       is also seen.
     - bench run ``test=hold_full``, once with groups that write in every
       slot and once with groups that fill the buffer, each also with
       rename_hold set
   * - DR22
     - medium
     - Retire hold, rule 10, says that no hold is seen after both resets.
       Started together at their minimum lengths, the ring reset (40 ns)
       ends before the core reset (53.3 ns at 1.2 GHz, 49.2 ns at
       1.3 GHz), and a CONTROL write in the first ring cycle after it is
       taken. The hold is then set again and is
       seen once the core reset ends. Rule 9 speaks only of a bit that is
       still set, and not of one written during the core reset.
     - Rule 10 says that a write after the ring reset sets the hold again.
       Rule 9 covers a bit that is set when the core reset ends, whether it
       stayed set or was written during the reset.
     - bench run ``test=hold_reset``, both resets at their minimum lengths
       with a write that sets the hold in the first ring cycle after the
       ring reset
   * - DR23
     - low
     - Retire hold, rule 5, says that nothing commits during a walk in a
       hold, and its row in Where requests meet repeats it. A redirect
       presented in cycle h or h + 1 starts a walk while the rows of rule 1
       still commit in cycles h + 1 and h + 2.
     - Rule 5 and the table row except the rows of rule 1.
     - bench run ``test=hold_walk``, with the redirect in cycle h
   * - DR24
     - low
     - Retire hold, rule 9, says that the first group after a core reset is
       taken in the cycle in which the hold is first seen. ``dec_ready``
       rises one cycle earlier, so the group is taken in the third cycle
       with ``core_rst_n`` high and takes its row in the fourth, in which
       the hold is first seen. The conclusion holds with one cycle to spare,
       because a row with no valid slot is ready in the cycle after it is
       allocated.
     - Rule 9 gives the accept and the row allocation in their own cycles.
       The synchronizer has exactly two stages and is reset by the
       registered core reset, since one more cycle of delay would let a row
       with no valid slot retire under the hold.
     - bench run ``test=hold_reset``, core reset alone with groups of no
       valid slot presented from the first cycle after it
   * - DR25
     - low
     - Retire hold, rule 7, says that counters 1 and 4 count only the rows
       of rule 1 during a hold. Counters count one cycle after the event, so
       the row that commits in cycle h is counted in h + 1, within the hold.
       With count_enable cleared by the same write, the rows of rule 1 are
       not counted at all.
     - Rule 7 says that the two counters count the port's commits and
       reports one cycle after them while count_enable is seen set, that
       neither counts from cycle h + 4 until the cycle after the first commit
       or report after u, and which snapshot returns the exact total.
     - bench runs ``test=hold`` and ``test=hold_reset``, with counters 1 and
       4 read by snapshot while the hold is set and after it
   * - DR26
     - low
     - The design plan still has two configuration bits crossing into
       ``core_clk`` (section Clocks) and no hold term in the readiness of
       retire stage A (section Retire).
     - The plan names three configuration bits and adds retire_hold to the
       terms that stop stage A, with the RTL change. The interface needs no
       change.
     - no bench run, the plan is corrected with the RTL change

Release 2.0 timing plan
-----------------------

The timing plan for 1.3 GHz (design plan, section Timing at 1.3 GHz), the
clock-tree hook that sizes tree drivers, and the slot clock gates of the
decode input and skid registers were reviewed from the requirements, the
plan and the change alone. The review ran the old and the new decode input
side by side for 200,000 random cycles with reset, flush, ``scan_en``,
``advance`` and ``dec_valid`` toggling, with no mismatch, and timed the
third trial layout with sign-off's parasitics.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR27
     - medium
     - The hook sizes a tree driver until the slew at its own output meets
       65 ps, but the loads hang at the far end of long wires. On the third
       trial ``clkbuf_1_1__f_core_clk`` (BUFx24) reads 61.2 ps at its output
       and 105.5 to 110.8 ps at the rename-record read and write gates of
       banks 5 to 7 (SS), and 104.5 ps at TT, against sign-off's 60 ps
       clock-pin slew at typical if gate clock pins count.
     - The plan says that a driver is sized by the slew at its own output
       and gives the far-end slews. The layout is kept: the gates' slower
       edges are timed in every path through them, which meet, and
       sign-off's clock check judges the register clock pins, at most
       43.5 ps at TT. Sizing by the slowest load pin is left open.
     - sign-off's clocks, slack and electrical checks on the release
       layout
   * - DR28
     - medium
     - The plan gave the slot gates' port enables as met with over 60 ps. 12
       of the 16 lie under 60.5 ps: ``dec_valid`` to the skid gate of slot 7
       has 52.4 ps at SS with sign-off's parasitics, since the gate's clock
       pin stands 163.5 ps ahead of the reference register of the budgets.
     - The plan gives the measured figure and the gates' position against
       the mean arrival. The margin is kept, since it exceeds the difference
       between the flow's timer and sign-off on these paths.
     - the timing plan's deciding figure; sign-off's slack check on the
       release layout
   * - DR29
     - low
     - The plan gave the decode input path 423 ps less uncertainty. The path
       to ``main_uop[446]`` gets 329.0 ps: the reference register arrives
       late (307.6 ps) and the capturing register early (261.5 ps) under the
       derates, and the setup time is 23.1 ps.
     - The plan derives the budget with setup and the derated arrivals.
     - the path report in the run record of the trials
   * - DR30
     - low
     - The plan said that paths within 64 ps of critical would fail at
       769.2 ps. With 41.0 ps of slack at 833.3 ps, those that fail are the
       paths within 23.1 ps of the critical one.
     - Sentence corrected.
     - no run, a correction of the text

Release 2.0 constraints
-----------------------

The delivered constraints were read against the specification's port
budgets and the integration notes.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR31
     - high
     - Both modes held ``scan_en`` by case analysis (0 in functional
       operation, 1 in shift), so its input delays timed nothing. No setup
       or hold check reached the scan enables of the scan flops or the test
       enables of the clock gates at any corner, and the delivered
       shift-mode constraints would leave the net untimed at the top too.
     - The shift-mode constraints leave ``scan_en`` free with the shift
       budget against each clock. A register takes it against its own
       domain's clock, and a launch against the other clock is bounded by
       one shift period. The flow's constraints still hold it at 0, so its
       hold paths rely on the buffer tree that repair builds for its load.
     - sign-off's slack and constrained checks in shift mode;
       ``make scan-enable-slacks`` for the figures in the integration notes
   * - DR32
     - low
     - The shift-mode constraints bounded the crossings by 833.3 ps, release
       1.2's period, and called it one functional period. The functional
       mode's tighter bound covered the same paths, so none escaped.
     - Both modes take the functional period from one file.
     - sign-off's sdc and slack checks in shift mode
