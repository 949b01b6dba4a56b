route-n7-10: The frozen outline and the one-hot buffer head
===========================================================

This run is the first layout of the release 1.3 sources on the outline
fixed at RTL freeze (commit ``29a1be0``) with the one-hot copy of the
checkpoint buffer head (commit ``25135eb``), in the build folder of
``route-n7-8`` on 8 threads, started as ``make gds views NUM_THREADS=8``.
Every stage ran again, because the RTL and the flow's settings changed.

Floorplan and placement
-----------------------

The one-hot head's AND-OR selection synthesized smaller than the binary
multiplexer, so the cells take 4,009.0 um2 in place of 4,051.6 um2, and the
frozen core of 253.26 x 126.63 um starts at 52.39% utilization (the own
check's target is 52% within half a point). The flops number 4,584, in 8
chains of 573. The stage reports, with the flow's estimates::

  cts: 277 pairs of trunk pins within 0.6 um in neighbouring rows, 44 after staggering
  flow: 4_cts setup WNS -27.5 ps TNS -1287.0 ps, hold WNS 10.0 ps
  flow: 5_1_global_route setup WNS -72.0 ps TNS -8006.7 ps, hold WNS -6.5 ps
  flow: 5_1_repaired setup WNS 19.4 ps TNS 0.0 ps, hold WNS 5.0 ps

Global routing had no overflow. Against ``route-n7-9`` the repaired setup
estimate rose from 2.6 to 19.4 ps.

Trunk stage
-----------

The tracing found 248 trunk nets. The walls pass left five violations,
four of them of trunk wires against ``VDD`` or ``VSS`` on M2, M5 and M6,
and two mend rounds cleared them::

  clock trunk: round 1, 5 violations and 0 long segments, 4 trunk nets to route again
  clock trunk: round 1 left 2 violations and 0 long segments
  clock trunk: round 2, 2 violations and 0 long segments, 1 trunk nets to route again
  clock trunk: routed with no violation besides the walls and no segment off M6, M7 longer than 0.50 um

Routes
------

The first detailed route of the other nets was running when the work of
this commit was committed, and the repair, the second route, the views and
the sign-off had not run. The stages up to ``5_2_clock_trunk`` are saved,
so the build goes on from there.
