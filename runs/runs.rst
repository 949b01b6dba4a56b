Runs
====

Every run that decided something, newest last. Slacks are at the slow corner
(setup) and the fast corner (hold). Before routing they are the flow's own
timer's, with the SDC's derates and uncertainty and estimated parasitics;
for a routed run they are the sign-off run's, on its own extraction. Area is
the core area. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - NUM_TAGGED
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Core (um2)
     - Record
   * - place-n6
     - 6
     - detailed placement
     - 2.7
     - 0
     - -8.8
     - \-
     - \-
     - 28,226
     - :doc:`place-n6`
   * - place-n7
     - 7
     - clock tree
     - -3.5
     - -73.9
     - 7.5
     - \-
     - \-
     - 32,070
     - :doc:`place-n7`
   * - route-n7
     - 7
     - GDS, sign-off
     - -3.0
     - -6.8
     - -1.8
     - 0
     - 256 (grid vias)
     - 32,070
     - :doc:`route-n7`
   * - route-n7-2
     - 7
     - GDS, sign-off
     - -38.0
     - -2,049
     - 4.5
     - 0
     - 34 (M7.S.2)
     - 32,070
     - :doc:`route-n7-2`
   * - route-n7-3
     - 7
     - GDS, sign-off
     - 6.1
     - 0
     - 7.5
     - 0
     - 0
     - 32,070
     - :doc:`route-n7-3`
   * - trunk-1
     - 7
     - clock trunk route
     - \-
     - \-
     - \-
     - 0
     - \-
     - 32,070
     - :doc:`trunk-1`
   * - route-n7-4
     - 7
     - GDS, sign-off, release 1.0
     - 20.0
     - 0
     - 7.1
     - 0
     - 0
     - 32,070
     - :doc:`route-n7-4`
   * - spares-1
     - 7
     - first detailed route
     - 20.1
     - 0
     - 4.9
     - 0
     - 2 (M2 spacing)
     - 32,070
     - :doc:`spares-1`
   * - hold-1
     - 7
     - global routing
     - 19.1
     - 0
     - 4.0
     - 0
     - \-
     - 32,070
     - :doc:`hold-1`
   * - release-1.0.1
     - 7
     - GDS, sign-off, release 1.0.1 (database of route-n7-4)
     - 20.0
     - 0
     - 7.1
     - 0
     - 0
     - 32,070
     - :doc:`release-1.0.1`
   * - shift-1
     - 7
     - shift mode timing of the release 1.0.1 database
     - 9,691.7 (shift)
     - 0
     - 7.8 (shift)
     - \-
     - \-
     - 32,070
     - :doc:`shift-1`
   * - hold-2
     - 7
     - global routing
     - 20.2
     - 0
     - 5.5
     - 0
     - \-
     - 32,070
     - :doc:`hold-2`
   * - route-n7-5
     - 7
     - GDS, sign-off (fails on 3 router violations)
     - 12.3
     - 0
     - 8.0
     - 0
     - 3
     - 32,070
     - :doc:`route-n7-5`
   * - route-n7-6
     - 7
     - GDS, sign-off (fails on one short and three trunk segments)
     - 18.4
     - 0
     - 5.8
     - 0
     - 1
     - 32,070
     - :doc:`route-n7-6`
   * - route-n7-7
     - 7
     - GDS, sign-off (passes)
     - 20.9
     - 0
     - 4.7
     - 0
     - 0
     - 32,070
     - :doc:`route-n7-7`
   * - release-1.1
     - 7
     - GDS, sign-off, release 1.1 (database of route-n7-7)
     - 20.9
     - 0
     - 4.7
     - 0
     - 0
     - 32,070
     - :doc:`release-1.1`
   * - eco-1
     - 7
     - metal-only ECO on the release 1.1 database, GDS, sign-off
     - 23.4
     - 0
     - 5.1
     - 0
     - 0
     - 32,070
     - :doc:`eco-1`
   * - release 1.2 (database of eco-1)
     - 7
     - metal-only ECO on the release 1.1 database, GDS, sign-off, release
     - 23.4
     - 0
     - 5.1
     - 0
     - 0
     - 32,070
     - :doc:`release-1.2`
   * - route-n7-8
     - 7
     - trunk route, stopped after its mend rounds
     - 19.5 (global route)
     - 0
     - 4.5 (global route)
     - 0
     - \-
     - 32,344
     - :doc:`route-n7-8`
   * - route-n7-9
     - 7
     - GDS, sign-off (fails on slack and die area)
     - -9.7
     - -44.2
     - -3.1
     - 0
     - 0
     - 32,344
     - :doc:`route-n7-9`
   * - route-n7-10
     - 7
     - GDS, sign-off (fails on clock-pin slew)
     - 28.2
     - 0
     - 5.6
     - 0
     - 0
     - 32,070
     - :doc:`route-n7-10`
   * - route-n7-11
     - 7
     - clock trunk (mend rounds did not converge)
     - 18.5 (global route)
     - 0
     - 5.4 (global route)
     - 0
     - \-
     - 32,070
     - :doc:`route-n7-11`
   * - route-n7-12
     - 7
     - clock trunk (mend rounds did not converge)
     - 13.4 (global route)
     - 0
     - 4.4 (global route)
     - 0
     - \-
     - 32,070
     - :doc:`route-n7-12`
   * - route-n7-13
     - 7
     - GDS, sign-off (SIGNOFF PASS)
     - 36.1
     - 0
     - 3.2
     - 0
     - 0
     - 32,070
     - :doc:`route-n7-13`
