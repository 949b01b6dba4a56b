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

The repair added 36 hold buffers and 8 slew buffers, and the second route
(restarted from ``5_4_repaired`` with the same commands) ended at 7
violations. Its report::

  report: 5_route_repair setup WNS 25.0 ps, TNS 0.0 ps (slow); hold WNS 7.2 ps (fast), 13.1 ps (slow)

Timing ECO and mend
-------------------

The timing ECO stage of ``flow/timing_eco.tcl`` was added while the second
route ran, and this build took it from ``5_route_repair`` on. Timed one
corner a session with the constraints as written, the routed database met
every target, so the stage wrote it unchanged::

  eco: SS setup worst 28.3 ps, 0 endpoints under 3.0 ps
  eco: SS hold worst 8.1 ps, 0 endpoints under 3.0 ps
  eco: TT setup worst 168.2 ps, 0 endpoints under 3.0 ps
  eco: TT hold worst 8.6 ps, 0 endpoints under 3.0 ps
  eco: FF setup worst 242.0 ps, 0 endpoints under 3.0 ps
  eco: FF hold worst 6.2 ps, 0 endpoints under 3.0 ps
  eco: no hold endpoint under 3.0 ps at SS, TT or FF, wrote build/flow/5_route_eco.odb unchanged

The mend stage found one short between signal nets (``u_update/train_stage[1]``
against ``net4671`` on M2) and six markers against the trunk's guards. It
routed 75 signal nets again, and 7 markers were left, all against
obstructions alone.

The ECO's edit was tried on ``route-n7-9``'s routed database (its
``5_route_mend`` stage), with the script of this commit and the sign-off
run's parasitics of that layout. Its timing steps gave the sign-off's
figures to 0.1 ps (hold -3.1 ps at FF, -0.8 ps at SS, -0.7 ps at TT, setup
-9.7 ps at SS). It put 15 buffers in front of 20 hold endpoints on 10 nets
and routed 25 nets again in 25 minutes, with 5 markers left against the
guards. Timed again, hold rose to +1.9 ps at FF, +4.5 ps at SS and +7.9 ps
at TT. Setup stayed at -9.7 ps, because the stage does not mend setup.

Result
------

``make signoff SIGNOFF_ARGS=--record NUM_THREADS=8`` ended in
``SIGNOFF FAIL`` on the clocks check alone, with 27 checks passed (slack,
routing, DRC, LVS, equivalence, IR drop, gate simulation and the bench
among them)::

  FAIL  clocks       8 of 10 items passed, 335 s
  SIGNOFF FAIL mannheim_bpu (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================== ============================== =================
Figure                      Measured                       Limit
=========================== ============================== =================
Die area                    33,730.1 um2                   33,725 to 33,735
Setup (SS)                  +28.2 ps                       >= 0
Hold (FF)                   +5.6 ps                        >= 0
Hold (SS, TT)               +8.1 ps, +8.6 ps               >= 0
Clock-pin slew (TT)         87.0 ps, 75 of 4,584 pins over <= 60 ps
Port skew (SS)              36.3 ps                        <= 58.8 ps
Power on the workload (TT)  50.4 mW                        reported
Static IR drop              1.26% (VDD), 1.12% (VSS)       <= 3%
Cell area                   4,532.3 um2                    recorded
=========================== ============================== =================

The pins over the slew limit are the update engine's training and
arrival registers on 12 leaf nets of the gated subtrees ``flight_clock``
and ``entry[0..3].arrival_clock``. Each of those nets reaches its far sinks
68 to 91 um from its buffer (``clknet_4_15_0_u_update/flight_clock``: 16
loads, 13.8 fF of wire, 12.6 ps at the buffer and 87.0 ps at
``u_update/train_tag[80]``). The clock tree stage splits the far sinks of
long leaf nets, but it took a net for a leaf only when every load was a
clock pin, and the tree builder had hung a dummy load (a ``clkload`` buffer
whose output drives nothing) on each of these nets. The split now leaves
such a cell on its net and still takes the net for a leaf, as the trunk
tracing already did. The own checks all passed: the four-state reset check,
start utilization 52.39%,
SLVT 1.52% of 31,350 cells, 8 chains of 573 shifting, conformance 0, 0, 0,
scan timing with 4,584 of 4,584 ``SI`` pins at SS, TT and FF, and spares
within 25.6 um. The record written by this run was not kept.

.. image:: route-n7-10.png
