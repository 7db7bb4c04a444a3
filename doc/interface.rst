Interface of the rename and retire partition
============================================

The partition ``rename_retire`` renames one group of up to eight decoded
micro-ops per ``core_clk`` cycle and retires one reorder-buffer row per cycle.
This page gives everything that is seen at its ports and in its control
registers, in enough detail to build a checking model from it. The internal
organisation is in the design plan.

All sizes follow from the window W (reorder-buffer entries), which is 512 in
this implementation.

========================  ===============  ===========
quantity                  rule             W = 512
========================  ===============  ===========
reorder-buffer rows       W / 8            64
physical registers P      64 + 5W/8        384
free tags in each bank    5W/64            40
reorder-buffer index      row and slot     9 bits
physical tag                               9 bits
========================  ===============  ===========

A reorder-buffer index is ``{row[5:0], slot[2:0]}``. Slot s of a group always
lands in slot s of its row, and slot s takes its new tag from free-list bank s.

Clocks and resets
-----------------

============  =========  ========================================================
port          direction  description
============  =========  ========================================================
core_clk      in         rename, reorder buffer, retire and event counters, 1.3 GHz
ring_clk      in         control ring node, 100 MHz, asynchronous to core_clk
core_rst_n    in         synchronous to core_clk, active low
ring_rst_n    in         synchronous to ring_clk, active low
============  =========  ========================================================

In functional operation ``core_clk`` runs at four to sixteen times the
frequency of ``ring_clk`` (thirteen at 1.3 GHz and 100 MHz).

Both resets are synchronous. ``core_rst_n`` must be held low for at least 64
``core_clk`` cycles and ``ring_rst_n`` for at least 4 ``ring_clk`` cycles.
Either may be asserted alone, in any cycle. The minimum lengths are derived in
the design plan (section Resets).

A reset of the core domain alone returns every ``core_clk`` register to its
reset state. Architectural register r maps to tag r, free-list bank s holds
the tags 64 + s + 8k for k = 0 to 5W/64 - 1 in increasing order, every busy
bit is clear and every event counter is zero. The reorder buffer is empty, and
the first group after the reset takes row 0. The ring node keeps its
configuration. A counter snapshot that the ring requested when the reset
starts still completes. Its value was counted either before
the reset or after it, depending on whether the acknowledge had already been
raised.

A reset of the ring domain alone returns the ring registers and the
configuration to their reset values and abandons any snapshot request. Rename
and retire go on. The core domain sees the new configuration within three
``core_clk`` cycles of the ring registers changing.

``core_rst_n`` is registered at its pin, so it acts one cycle after it is
sampled. From the second ``core_clk`` edge at which ``core_rst_n`` is sampled
low until the second edge at which it is sampled high again, ``dec_ready``,
``dis_valid``, ``cmt_valid`` and ``cmt_exception`` are low, and ``exe_``
inputs and ``dis_ready`` are ignored. ``dec_ready`` first rises in the third
cycle in which ``core_rst_n`` is high, so a group presented in the first
cycle after reset is taken two cycles later.

From the first ``ring_clk`` edge at which ``ring_rst_n`` is sampled low until
it is sampled high again, ``ring_out_valid`` is low and ``ring_in_`` words are
ignored. The first ring word after reset is taken in the first
``ring_clk`` cycle in which ``ring_rst_n`` is high.

Port timing
-----------

Every port is captured by or driven from a register next to its pin, except
``dis_ready``, which selects between the output register and its skid buffer
in the same cycle. Budgets are in percent or picoseconds of the 769.2 ps
``core_clk`` period of release 2.0, counted from the mean clock arrival at the registers.

================================  =====  ==========  ===========================
interface                         edge   direction   budget outside the block
================================  =====  ==========  ===========================
decode group (``dec_``)           west   in, ready   346 ps
renamed group (``dis_``)          east   out, ready  309 ps
completions, redirect (``exe_``)  south  in          420 ps
commits (``cmt_``)                south  out         388 ps
control ring (``ring_``)          north  in and out  4 ns of 10 ns
scan (``scan_``)                  north  in and out  4 ns of 10 ns in shift mode
clocks and resets                 north  in          half the clock period
================================  =====  ==========  ===========================

Decode group
------------

================  =========  =====  ==================================================
port              direction  width  description
================  =========  =====  ==================================================
dec_valid         in         1      a group is presented
dec_uop           in         512    eight slots of 64 bits, slot s in bits 64s+63:64s
dec_ready         out        1      the partition takes a presented group in this cycle
================  =========  =====  ==================================================

A group is accepted in each cycle in which ``dec_valid`` and ``dec_ready`` are
both high. ``dec_ready`` comes from a register and does not depend on
``dec_valid`` in the same cycle. A group may have any set of valid slots,
including none. An accepted group with no valid slot still takes a
reorder-buffer row, which retires with no commit.

Each 64-bit slot:

=======  ==========  =====================================================
bits     field       description
=======  ==========  =====================================================
0        valid       the slot holds a micro-op
1        src1_valid  the first source is a register
7:2      src1        first source, architectural register 0 to 63
8        src2_valid  the second source is a register
14:9     src2        second source
15       dst_valid   the micro-op writes a register
21:16    dst         destination, architectural register
25:22    class       micro-op class, passed through to dispatch and commit
31:26    lq          load-queue index
37:32    sq          store-queue index
42:38    branch      branch tag
63:43    pc          low bits of the program counter
=======  ==========  =====================================================

Bits 63:26 are the payload. Source, destination and payload fields of a slot
whose valid bit is clear are ignored, as are the register numbers of sources
and destinations whose own valid bit is clear.

Renamed group
-------------

================  =========  =====  ==================================================
port              direction  width  description
================  =========  =====  ==================================================
dis_valid         out        1      a renamed group is presented
dis_uop           out        600    eight slots of 75 bits, slot s in bits 75s+74:75s
dis_row           out        6      reorder-buffer row of the group
dis_ready         in         1      dispatch takes the presented group in this cycle
================  =========  =====  ==================================================

A group is transferred in each cycle in which ``dis_valid`` and ``dis_ready``
are both high. Once presented, a group stays on the port until it is
transferred, unless it is squashed by a redirect or an exception (see the
rules below). Groups leave in the order in which they were accepted.

Each 75-bit slot:

=======  ==========  =====================================================
bits     field       description
=======  ==========  =====================================================
0        valid       copy of the decode slot's valid bit
1        src1_valid  copy of the decode field
10:2     src1_tag    physical tag of the first source
11       src1_busy   the first source is not yet written (see busy rule)
12       src2_valid  copy of the decode field
21:13    src2_tag    physical tag of the second source
22       src2_busy   the second source is not yet written
23       dst_valid   copy of the decode field
32:24    dst_tag     new physical tag of the destination
36:33    class       copy of the decode field
74:37    payload     copy of decode bits 63:26
=======  ==========  =====================================================

Every output bit is defined in every cycle. In a presented group, every field
of an invalid slot is zero, and the tag and busy bit of a source or destination
whose valid bit is clear are zero. While ``dis_valid`` is low, ``dis_uop`` and
``dis_row`` keep exactly the values that they had in the last cycle in which
``dis_valid`` was high, also when a redirect or an exception squashed that
group. They are zero from reset until the first group is presented. The busy
bits of a group that waits on ``dis_ready`` clear as completions arrive (see
Timing rules), but the held copy of a group that has been taken no longer
changes.

A source tag is the mapping of its architectural register after every older
micro-op has been renamed: the destination tag of the latest earlier slot in
the same group that writes that register, else the map as left by the groups
before. The destination tag of slot s is the tag at the head of free-list
bank s, taken only if ``dst_valid`` is set.

Completions and redirect
------------------------

Eight completion ports, p = 0 to 7, each with these fields. Port p's field of
width n lies in bits n*p+n-1 : n*p of its bus.

======================  =========  =====  ==============================================
port                    direction  width  description
======================  =========  =====  ==============================================
exe_cpl_valid           in         8      port p completes a micro-op
exe_cpl_rob             in         72     its reorder-buffer index
exe_cpl_dst_valid       in         8      it wrote a register
exe_cpl_tag             in         72     the physical tag that it wrote
exe_cpl_exception       in         8      it raised an exception
exe_cpl_redirect        in         8      it is a branch that redirected
exe_redirect_valid      in         1      a redirect is presented
exe_redirect_rob        in         9      reorder-buffer index of the redirecting entry
======================  =========  =====  ==============================================

A completion marks its entry done, records the exception and redirect flags,
and, with ``exe_cpl_dst_valid``, clears the busy bit of its tag. A completion
names a live entry that has not completed before; the tag is the entry's own
destination tag. The redirect port has no ready and is taken in every cycle.
``exe_cpl_redirect`` is only recorded and reported at commit. The redirect
itself is ``exe_redirect_valid``, presented in the same cycle as the branch's
own completion on one of the completion ports. At most one redirect comes in
a cycle; where several branches resolve together, the execution cluster
presents the oldest.

Commits and exception report
----------------------------

======================  =========  =====  ==============================================
port                    direction  width  description
======================  =========  =====  ==============================================
cmt_valid               out        8      slot s of row ``cmt_row`` commits
cmt_row                 out        6      the committing row
cmt_class               out        32     class of each slot, 4 bits a slot
cmt_lq                  out        48     load-queue index, 6 bits a slot
cmt_sq                  out        48     store-queue index, 6 bits a slot
cmt_branch              out        40     branch tag, 5 bits a slot
cmt_redirect            out        8      the committing micro-op redirected
cmt_exception           out        1      the entry at ``cmt_exception_rob`` raised an exception
cmt_exception_rob       out        9      reorder-buffer index of the excepting entry
cmt_exception_pc        out        21     its program counter
======================  =========  =====  ==============================================

One row commits in a cycle at most. Slots commit in the same cycle as each
other, the older row before the younger. In a cycle with a commit or an
exception report, ``cmt_row`` is the row that commits or reports, the fields
of a slot whose ``cmt_valid`` bit is clear are zero, and the
``cmt_exception_`` fields are zero while ``cmt_exception`` is low. In a cycle
with neither, ``cmt_valid`` is zero and ``cmt_exception`` is low, and every
other ``cmt_`` field keeps the value of the last cycle that had a commit or an
exception report. These fields are zero from reset until the first such
cycle. The exception report tells the core to flush; the partition itself
recovers its state (see Exceptions).

A row commits when every live entry in it is done. A committed entry's old tag
is returned to the free-list bank of its slot. An entry that completed with
an exception does not commit. Each bank is a first-in first-out queue: pops take the
head and pushes, from retire and from the walk, go to the tail.

Retire hold (from release 1.2)
------------------------------

CONTROL bit 2, ``retire_hold``, stops retirement without stopping anything
else. It is written and read back through the ring like bits 0 and 1. Every
CONTROL write loads all three bits, so a write that changes bit 0 or 1 must
carry the current value of bit 2, and a writer of release 1.1 must write bit
2 as 0. A write that leaves bit 2 at its value has no effect on retirement.
The bit reaches the core domain through its own two-stage synchronizer within
three ``core_clk`` cycles of the CONTROL register changing. Below, cycle h is the
first ``core_clk`` cycle in which the core domain sees the bit set, and
cycle u the first in which it sees it clear again. A setting that lasts at
least two ``core_clk`` cycles is always seen; at the specified 100 MHz ring
clock every setting lasts at least one ``ring_clk`` cycle (thirteen
``core_clk`` cycles at 1.3 GHz).

A row starts to retire when retire takes it as ready (the first of its three
retire stages in the design plan) and reads it for commit.

1. Rows already started. A row that started to retire before cycle h
   finishes as without a hold: it commits, or commits its older entries and
   reports its exception, in cycle h + 1 or h + 2. At most two rows do so,
   in order. Their old tags return to their banks and the head passes them
   as usual. The one exception is a row behind a row that reports an
   exception in cycle h + 1. It is dropped from retire as without a hold,
   and because every entry of it is younger than the excepting entry, the
   recovery squashes it and it never commits.
2. While the hold is seen. From cycle h + 3 until cycle u + 3, ``cmt_valid``
   is zero and ``cmt_exception`` is low, no old tag returns to a free-list
   bank, and the head does not move. The ``cmt_`` fields keep the values of
   the last cycle with a commit or a report, as in any cycle without one.
3. Clearing. Retirement resumes at the head row, in order, with no row lost
   or repeated. If the last completion that the head row needs was presented
   in cycle u - 2 or earlier, the row commits (or reports its exception) in
   cycle u + 4. If it was presented later, the row commits as it would
   without a hold. The rows behind it follow one a cycle as the Retire rule
   gives. If a walk has not ended by cycle u + 1, including the walk of a
   redirect presented in cycle u and that of an exception recovery, retire
   resumes when it ends, at the same latency as after a walk without a hold
   (Redirects, rule 7).
4. What goes on. Completions are taken and recorded, and redirects are taken
   and walk as in Redirects. Renaming goes on until the reorder buffer is full
   or a free-list bank that the group in R1 draws from is empty. No tag
   returns to a bank during a hold, and a bank holds 5W/64 tags against W/8
   rows, so the buffer fills only if no such bank runs out first. The group
   in R1 then waits, and counters 6 and 7 count as their definitions give.
   ``rename_hold`` and ``retire_hold`` are independent, and while
   ``rename_hold`` is also seen no group leaves R1 and neither counter counts.
5. Redirects and walks. A redirect during a hold squashes, walks and
   restores as in Redirects, rules 1 to 5, and a second redirect extends or is
   ignored as there. A walk that frees no row, such as one from the youngest
   allocated row of a full reorder buffer, leaves the group in R1 waiting for
   a row until the hold clears. Under rule 6 only the rows of rule 1 commit,
   since no other row starts to retire. A redirect
   that names an entry of the head row walks every allocated row back to the
   head row (a full walk); R and the older entries of the head row stay, and
   retire at the head once the hold clears.
6. Exceptions. An entry that completes with an exception during a hold is
   recorded. If its row is the head row (or becomes it), the row does not
   start to retire, so no exception is reported and no recovery starts while
   the hold is seen; the report, with the commit of the row's older live
   entries, leaves in cycle u + 4 at the earliest, and recovery follows as in
   Exceptions, with x the report's cycle. A redirect older than the excepting
   entry squashes it as without a hold. An exception reported by a row that
   started before h (rule 1) recovers as usual; its walk runs during the hold.
7. Counters. Counter 1 (retired_uops) counts the bits of ``cmt_valid`` and
   counter 4 (exceptions) the cycles with ``cmt_exception`` set. Like every
   counter they count one cycle after the event and only while count_enable
   is seen set. No commit or report leaves from cycle h + 3 to u + 3, so
   neither counts from cycle h + 4 until the cycle after the first commit or
   report after u. A snapshot of either, requested after the CONTROL write
   that set the hold and done before the write that clears it, returns
   exactly the count of the port's commits or reports up to the hold, the
   rows of rule 1 included. The other counters count as without a hold, and
   snapshots work during a hold.
8. Ring reset. A ring reset returns retire_hold to 0 with the rest of
   CONTROL. The core domain sees the bit clear within three ``core_clk``
   cycles of the ring registers changing, and retirement resumes as in rule
   3, with u that cycle. A ring word presented while ``ring_rst_n`` is sampled
   low is ignored, so a write of CONTROL then sets nothing; a write in the
   first ``ring_clk`` cycle in which ``ring_rst_n`` is high is taken.
9. Core reset. A core reset alone leaves retire_hold as it is, like the rest
   of the configuration, and empties the reorder buffer, so a hold in
   progress has nothing left to hold. The core domain's synchronizer is
   cleared by the reset. If the bit is set when the core reset ends, whether
   it stayed set or was written during the reset, the core domain sees it
   from the cycle after the third ``core_clk`` edge at which ``core_rst_n``
   is sampled high. No row can start to retire by then, because the first
   group is taken at the decode port one cycle earlier and takes its
   reorder-buffer row in that cycle at the earliest. The rows renamed after
   the reset therefore stay unretired until the bit is cleared. While the
   core domain is in reset, no port accepts a transfer: ``dec_ready`` is low
   and ``exe_`` inputs and ``dis_ready`` are ignored, as Clocks and resets
   gives. The ring port goes on taking words, so CONTROL can be written
   during a core reset.
10. Both resets. Together they return the bit to 0 and empty the reorder
    buffer. The ring reset may end first (at their minimum lengths and
    1.3 GHz it lasts 40 ns against 49.2 ns), and a CONTROL write taken after
    it sets the bit again. The hold is then seen as rule 9 gives, or within
    three ``core_clk`` cycles of the write if that is later, and rows that
    started to retire before it finish as in rule 1. Without such a write no
    hold is seen after them.

Collisions with the hold are in the table below (Where requests meet).

Control ring
------------

=================  =========  =====  =================================================
port               direction  width  description
=================  =========  =====  =================================================
ring_in_valid      in         1      a ring word is presented
ring_in_write      in         1      the word writes (1) or reads (0)
ring_in_addr       in         8      register address
ring_in_data       in         32     write data, or the data that a read carries
ring_out_valid     out        1      the word, one ``ring_clk`` cycle later
ring_out_write     out        1
ring_out_addr      out        8
ring_out_data      out        32
=================  =========  =====  =================================================

A word presented at the ``ring_in_`` ports in cycle k appears at the
``ring_out_`` ports in cycle k + 2, because it is registered at the input and
at the output. A word whose
``ring_in_addr[7:4]`` is 5 is addressed to this node. A write to one of the
node's registers updates it and is passed on unchanged. A read of a register
of the node is passed on with its data replaced by the register's value; a
read of an unused address of the node returns zero. A write to SNAP_DATA or to
an unused address changes nothing and is passed on unchanged. Words for other
nodes are
passed on unchanged. While ``ring_out_valid`` is low, the other ``ring_out_``
fields are zero. There is no flow control: the node accepts a word in every
cycle.

Registers of the node, by ``ring_in_addr[3:0]``:

=======  ==========  ======  ===============================================================
address  name        access  fields
=======  ==========  ======  ===============================================================
0        CONTROL     RW      [0] rename_hold, reset 0: no group leaves R1 while set;
                             [1] count_enable, reset 1: the event counters count while set;
                             [2] retire_hold, reset 0, from release 1.2: no row starts to
                             retire while the core domain sees it set (see Retire hold);
                             other bits read zero and are ignored on write
1        SNAP_CTRL   RW      write: [2:0] counter number; starts a snapshot if none is pending,
                             else the write is ignored. read: [2:0] counter number of the last
                             accepted request, [30] pending, [31] done; other bits zero
2        SNAP_DATA   RO      the counter value of the last completed snapshot
=======  ==========  ======  ===============================================================

A snapshot copies one ``core_clk`` counter into SNAP_DATA through a request
and acknowledge handshake. ``pending`` is set by an accepted request and
cleared when the value has arrived; ``done`` is set then, and cleared by the
next accepted request. A snapshot completes within 12 ``ring_clk`` cycles of
the cycle in which the write is presented while the core domain is out of
reset, and stays pending while it is in reset. The value is the counter's
content in one ``core_clk`` cycle between the write and the setting of
``done``; which cycle is not specified.
Reset values: SNAP_CTRL zero and SNAP_DATA zero after a ring reset.

The configuration reaches the core domain through synchronizers, within three
``core_clk`` cycles. Each of the three CONTROL bits has a two-stage
synchronizer of its own (retire_hold from release 1.2). The handshake and
the synchronizers give the timing on this page while ``core_clk`` runs at
four to sixteen times the frequency of ``ring_clk`` (Clocks and resets).

Event counters, 32 bits each, wrapping, cleared by the core reset, counting on
``core_clk`` while count_enable is set. An event is counted one cycle after it
happens; once traffic stops, a snapshot returns the exact total.

======  ===================  ====================================================
number  name                 increment in each cycle
======  ===================  ====================================================
0       renamed_uops         valid slots of the group leaving R1
1       retired_uops         bits set in ``cmt_valid``
2       renamed_groups       1 when a group leaves R1
3       redirects            1 when a redirect at ``exe_redirect_valid`` is taken
                             (starts or extends a walk); exception recoveries
                             are not counted
4       exceptions           1 when ``cmt_exception`` is set
5       walk_rows            1 for each row that the walk reads and restores,
                             a row read again after an extension included.
                             R's row is read again when the extending redirect
                             is presented in cycle c + N or later, with c and
                             N those of the walk that it extends
6       free_list_stalls     1 when a group in R1 waits for an empty bank
7       rob_full_stalls      1 when a group in R1 waits for a free row
======  ===================  ====================================================

A group waits for a resource when every other condition for leaving R1 is
met and that resource is missing, whether or not the other one of the two is
also missing. Counters 6 and 7 can therefore count in the same cycle.

Scan
----

==========  =========  =====  ================================================
port        direction  width  description
==========  =========  =====  ================================================
scan_en     in         1      shift mode, and test enable of every clock gate
scan_in     in         16     chain inputs
scan_out    out        16     chain outputs, zero in the RTL
==========  =========  =====  ================================================

Chains 0 to 14 hold the ``core_clk`` registers and chain 15 the ``ring_clk``
registers. The chains are stitched in the layout. ``scan_en`` is held low in
functional operation.

Timing rules
------------

Rename latency
  A group accepted in cycle t is presented at ``dis_valid`` in cycle t + 3 if
  no earlier group blocks it, and never later than t + 5 when dispatch is
  ready, a row is free, every bank that it draws from has a tag and no walk
  or rename_hold stops it.

Map update
  A group sees the destinations of every group accepted before it. Group N + 1
  leaves R1 one cycle after group N at the earliest, and sees N's writes.

Busy bits
  The busy bit of a source in a group presented in cycle t reflects every
  completion presented at the ``exe_`` ports up to cycle t - 2. It is clear
  if the source's tag was not the destination of a live entry that had yet
  to complete with ``exe_cpl_dst_valid`` at that point. Completions presented
  in cycles t - 1 and t are not reflected; dispatch applies them itself.
  This holds in every cycle in which the group is presented, so a group that
  waits on ``dis_ready`` has its busy bits cleared as completions arrive. A
  source that reads a tag written by an earlier slot of its own group is
  busy.

Retire
  Rows commit in order, one a cycle at most, with ``cmt_valid`` high for their
  live entries. A row commits six cycles after the completion that finished
  it was presented, or in the cycle after the row ahead of it if that is
  later, except while a walk, an exception report or a retire hold stops
  retire. While no walk runs, no retire hold is seen and the rows finish in
  order, one row commits in every cycle. A row with no live entry passes
  through retire in one cycle without a commit. From release 1.2 a retire
  hold stops retirement at a row boundary (see Retire hold).

Redirects
---------

A redirect in cycle c names the entry R. Every live entry younger than R is
squashed; R and the entries older than it are kept.

1. Dispatch drops any group transferred in cycles c and c + 1. From cycle
   c + 2 the partition presents no squashed group.
2. Every group that has not left R1 by the end of cycle c is dropped. This
   includes every group accepted at the decode port in cycles c and c + 1,
   and may include earlier groups still held in R0 or its skid buffer.
   Decode presents only groups on the corrected path from cycle c + 2 on, and
   those are kept.
3. Completions presented in cycle c for entries younger than R are dropped.
   From cycle c + 1 the execution cluster presents no completion of a
   squashed entry. A completion that names an entry that is not live is an
   error that the RTL asserts against.
4. The partition walks the rows from the youngest back to R's row, one row a
   cycle, and restores the map so that each squashed destination returns to
   its old tag, the oldest squashed write to a register winning. Each
   squashed entry's new tag goes back to its bank, at the tail, the youngest
   entry first.
5. The first group accepted in cycle c + 2 or later that renames is presented
   at ``dis_valid`` no later than cycle c + N + 8, where N is the number of
   rows walked (R's row and every younger allocated row, including rows of
   groups with no valid slot), provided decode presents it by cycle c + N + 3, a row is free
   after the walk, and dispatch and the banks do not stop it. The implementation takes N + 6.
6. A row commits while a walk runs only for entries older than or equal to R.
7. After a walk, the head row, once finished, commits no later than cycle
   c + N + 8, with c and N as in rule 5 for the last redirect or exception
   report that started or extended the walk.

A second redirect while a walk runs:

* naming an entry older than the current R extends the walk to the new entry,
  and rules 1 to 3 and 5 apply again from its own cycle, with N counted from
  the new entry's row;
* naming R itself or a younger entry, live or squashed, is ignored.

Exceptions
----------

Let E be the first live entry of the oldest row that completed with an
exception. When every live entry of that row older than E is done, the row
commits those older entries and reports E on ``cmt_exception`` in the same
cycle. E and every younger entry are squashed: E's destination returns to its
old tag and E's new tag to its bank, like those of the younger entries. In
the report's cycle x, rules 1 to 3 of a redirect at cycle x apply to
dispatch, decode and completions, and rule 5 counts from x, with N counted
from E's row. After an
exception report the execution cluster presents no completion until new
groups are dispatched. A redirect presented while an exception recovery runs
is ignored.

Where requests meet
-------------------

======================================================  ====================================================
case                                                    outcome
======================================================  ====================================================
two completions for one entry in one cycle              not allowed; the entry is done, flags are ORed
completion of an entry and retire of its row            the completion is seen first; the row commits
                                                        six or more cycles after it was presented
busy set and clear of one tag in one cycle              the set wins; a clear of a tag that is being
                                                        allocated cannot occur for a live entry
rename write and walk write to one map entry            never in one cycle: no group leaves R1 while a
                                                        walk is pending or running
two slots of one group writing one register             the later slot's tag is mapped
two squashed entries of one register                    the oldest entry's old tag is restored
ring read of a counter while it counts                  the snapshot holds one cycle's value; which cycle
                                                        is free within the handshake
redirect during a walk, older than the current target   the walk is extended
redirect during a walk, same or younger                 ignored
redirect and exception at the head in one cycle         the older of the two entries decides; a younger
                                                        exception is squashed, an older one recovers
retire push and walk push to one bank                   never in one cycle: retire stops while a walk
                                                        runs, and the old tags of rows that commit
                                                        during a walk enter the bank ahead of the
                                                        walk's tags
retire hold (1.2) and a row in the retire stages        the row finishes, or is squashed behind an
                                                        exception report (Retire hold, rule 1)
retire hold (1.2) and an exception at the head          the report waits until the hold clears
retire hold (1.2) and a redirect or walk                the walk runs, and only the rows of rule 1
                                                        commit during it
retire hold (1.2) and a ring reset                      the hold ends as if cleared by a write
retire hold (1.2) and a core reset                      the bit stays; the emptied buffer stays held
======================================================  ====================================================
