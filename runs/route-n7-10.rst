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

The first detailed route of the other nets took 58 minutes and ended at 8
violations. The buffer head's path to the checkpoint macro no longer leads
the setup report::

  report: 5_route setup WNS 7.3 ps, TNS 0.0 ps (slow); hold WNS -8.6 ps (fast), -5.2 ps (slow)
  report:   u_history/history[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L) u_history/table_fold[141]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)    7.3
  route: 46 cells added, resized or moved, 32236 nets unrouted, 248 clock trunk nets kept

In ``route-n7-9`` the same report read 0.1 ps of setup and 1.7 ps of hold.
The second route was running when the work of this commit was committed,
and the views and the sign-off had not run. The stages up to
``5_4_repaired`` are saved, so the build goes on from there.
