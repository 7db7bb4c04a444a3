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
     - The ceiling stays. W may go below its range if W = 192 still exceeds
       110,000 cells.
     - the first synthesis, recorded in the run table with W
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
