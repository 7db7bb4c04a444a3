Bench, mutants and coverage on the RTL
======================================

The twelve bench runs pass on the RTL at W = 448 through the sign-off
command's own Verilator build (``--only lock,design,bench,mutants``), in about
10 s of simulation together. The figures of the sustained workload and of the
full walk are 8.0 renamed and 8.0 retired micro-ops per cycle and 1.0 walk row
per cycle (limits 7.95, 7.95 and 1.0).

The first mutant run passed its bars (28 of 30 and 18 of 20 caught) with four
survivors. One got a better test, and three cannot be seen at any port:

=========  ==============================================  =========================================
mutant     change                                          outcome
=========  ==============================================  =========================================
90         ``!acknowledge_seen`` stuck at 1 in the ring    caught by a new chain of snapshot requests,
           node's request                                  one ring cycle apart, in ``test=counters``
                                                           with the core clock slowed to 6 ns
9          test enable inverted at one busy-table gate     not observable: the registers keep their
                                                           own load enable, so an open gate changes
                                                           nothing
14         wrap bit inverted in the exception age          not observable: in the report's cycle
           compare of completion port 3                    every entry older than the excepting one
                                                           is committed, so only squashed entries
                                                           are affected
104        push enable stuck at 1 for entry 16 of bank 6   not observable: the entry is written only
                                                           while the tail points at it, when it is
                                                           free or already copied into the head
                                                           register
=========  ==============================================  =========================================

The last mutant run caught 28 of 30 and 19 of 20. Coverage is 100% of lines
and 90.73% of branches. The 23 branches not reached are the hold arms of
gate-clocked registers, which run only while ``scan_en`` holds the gates open.

Planted faults at the ports of a scratch copy (33 of them, from stuck busy
bits to a late core reset) were each caught by at least one run. Two checks
were never seen to fail, because no port wrapper can make the design faster
than it is: a group presented before t + 3, and a commit sooner than five
cycles after its completion.

Known weakness: the completion assertion in the reorder-buffer state is not
qualified by a completed reset, so an RTL run that starts with every register
at one stops on it before reset acts. The sign-off runs start RTL from zero
and netlists carry no assertions.
