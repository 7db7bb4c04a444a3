Runs
====

Every run that decided something, in order. Timing is at the slow corner with
5% derates and 25 ps setup uncertainty, hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - 001 trial synthesis, W = 448
     - synthesis
     - -1 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 10,844
   * - 003 first layout
     - detailed route
     - +17.8
     - 0
     - +7.2
     - 0 after repair rounds of 2 to 3 edges
     - 0
     - 13,009
   * - 004 first whole sign-off
     - GDS, sign-off
     - +24.0
     - 0
     - +8.7
     - 0
     - 0 (router, DRC deck, LVS)
     - 13,009
   * - 005 meshed grid, W = 448
     - GDS, sign-off
     - +30.7
     - 0
     - +6.4
     - 0
     - 0 (router, DRC deck, LVS)
     - 13,023
   * - 006 partial-load power
     - trial layouts
     - +19.8 to +26.8 (flow)
     - n/a
     - +5.4 to +8.0 (flow)
     - 0
     - 0 (router)
     - n/a
   * - 007 whole runs, W = 512
     - GDS, sign-off
     - +36.8
     - 0
     - +3.7
     - 0
     - 0 (router, DRC deck, LVS)
     - 12,587
   * - 008 macro power model
     - power check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 009 static drop, grid below the mesh
     - GDS, ``--only ir``
     - n/a
     - n/a
     - n/a
     - 0
     - 0 (router)
     - n/a
   * - 010 partial-load power
     - GDS, power runs
     - n/a
     - n/a
     - n/a
     - 0
     - 0 (router)
     - n/a
   * - 011 electrical
     - GDS, ``--only slack,electrical``
     - +25.7
     - 0
     - +7.1
     - 0
     - 0 (router)
     - n/a
   * - 012 own checks
     - GDS, own checks
     - n/a
     - n/a
     - n/a
     - 0
     - 0 (router)
     - n/a
   * - 013 release 1.0, clean checkout
     - GDS, sign-off
     - +17.6
     - 0
     - +5.1
     - 0
     - 0 (router, DRC deck, LVS)
     - 12,813
   * - 014 DRC window coverage, seeds 1 to 10
     - GDS, ``--only drc``
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (DRC deck on 200 of 260 windows)
     - n/a
   * - 015 release 1.1, first release run (24eced4)
     - GDS, sign-off
     - +21.8
     - 0
     - +8.6
     - 0
     - 0 (router, DRC deck, LVS)
     - 12,255
   * - 016 release 1.1, root buffer on each clock pin, clean checkout
     - GDS, sign-off
     - +40.6
     - 0
     - +8.4
     - 0
     - 0 (router, DRC deck, LVS)
     - 12,263
   * - 017 release 1.2, retire hold as an ECO on the release 1.1 layout
     - GDS, sign-off of the ECO
     - +41.0
     - 0
     - +6.7
     - 0
     - 0 (router, DRC deck, LVS)
     - 12,265
   * - 018 release 2.0 first trial, release 1.2 scripts at 769.2 ps
     - detailed route (flow's timer)
     - -48.8
     - -193.6
     - +10.5
     - not kept
     - 0 (router)
     - not kept
   * - 018 release 2.0 second trial, tree drivers sized
     - detailed route (flow's timer)
     - -2.4
     - -2.4
     - +8.5
     - 12 gcell edges over the adjusted capacity, all with free tracks
     - 0 (router)
     - 12,437
   * - 018 release 2.0 third trial, a clock gate for each decode slot
     - detailed route (flow's timer)
     - +16.9
     - 0
     - +8.8
     - 7 gcell edges over the adjusted capacity, all with free tracks
     - 0 (router)
     - 12,276
   * - 018 release 2.0 sixth trial, pins of release 1.2
     - detailed route (flow's timer)
     - +8.8
     - 0
     - +12.1
     - 3 gcell edges over the adjusted capacity, all with free tracks
     - 0 (router)
     - 12,364
   * - 019 release 2.0, clean clone of 6ad608b (second call after a full disk)
     - GDS, sign-off, ``--release``
     - +31.3
     - 0
     - +8.4
     - 3 gcell edges over the adjusted capacity, all with free tracks
     - 0 (router, DRC deck on 204 of 260 windows, LVS)
     - 12,364
   * - 020 release 2.0, shift-mode ``scan_en`` timed, clean clone of ce812f5
     - GDS, sign-off, ``--release``
     - +31.3
     - 0
     - +6.1 (shift, ``scan_en``); +8.4 (func)
     - 3 gcell edges over the adjusted capacity, all with free tracks
     - 0 (router, DRC deck on 204 of 260 windows, LVS)
     - 12,364
