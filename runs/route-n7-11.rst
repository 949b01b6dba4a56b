route-n7-11: Long leaf nets with a dummy load split, and the repair after global routing in rounds
==================================================================================================

This run is the layout of the release 1.3 sources with the split of long
leaf nets that carry a dummy load (commit ``f733496``) and the repair after
global routing in two rounds (commit ``bfdef6f``), in the build folder of
``route-n7-10`` on 8 threads, started as ``make signoff
SIGNOFF_ARGS=--record NUM_THREADS=8``. Synthesis, the floorplan and
placement kept their input hash, so the build started at the clock tree.

Clock tree
----------

The tree builder had hung a dummy load (a ``clkload`` buffer whose output
drives nothing) on 234 leaf nets. Taken for leaves, 49 long leaf nets had
their far sinks split, in place of 15 in ``route-n7-10``, among them the 12
nets behind that run's clock-pin slew miss. Each of those now carries its
dummy load and one split buffer, 57 to 74 um away, and so became trunk::

  cts: split 49 long leaf nets, of 234 leaf nets with a dummy load
  cts: 392 pairs of trunk pins within 0.6 um in neighbouring rows, 94 after staggering
  cts: 270 trunk nets and 443 leaf nets
  flow: 4_cts setup WNS -28.4 ps TNS -1392.1 ps, hold WNS 10.0 ps

Global routing
--------------

The first attempt stopped in the repair after global routing, in incremental
global routing::

  [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (254, 35) usage=65535 limit=3200

Two trials on the same clock tree database, each on 4 threads, stopped after
the repair. With the tree's 98 non-default rules cleared before global
routing the crash did not come, and the repair ended at -80.4 ps before it.
With the repair on the global routes' parasitics and a new global route of
the whole design after it, one round left 6.6 ps of setup and 3.6 ps of
hold (the figure in the stage's comment; at 8 threads the same round left
-0.7 ps, below). Clearing the rules would change the trunk's spacing, so
the stage now repairs in two rounds of the second kind::

  flow: 5_1_global_route setup WNS -93.2 ps TNS -16183.0 ps, hold WNS -6.4 ps
  flow: 5_1_repair_round_1 setup WNS -0.7 ps TNS -0.8 ps, hold WNS 5.2 ps
  flow: 5_1_repair_round_2 setup WNS 18.5 ps TNS 0.0 ps, hold WNS 5.4 ps

Neither round's global route had overflow. The decaps number 4,180.

Trunk stage
-----------

The tracing found 282 trunk nets, 34 more than in ``route-n7-10``. The
walls pass left four violations, and the three mend rounds did not
converge. They ended on two long segments of the update queue's accept gate
of entry 3, where the gates of entries 0, 2 and 3 and their subtree roots
stand within 4 um of each other near (86, 12) um::

  clock trunk: round 1 left 2 violations and 0 long segments
  clock trunk: round 2 left 0 violations and 2 long segments
  clock trunk: u_update/entry\[3\].accept_clock 0.591 um on M4 left
  clock trunk: clknet_0_u_update\/entry\[3\].accept_clock 0.882 um on M3 left

The stage failed, and the run stopped there.

A trial of the clock tree stage on 8 threads, stopped after the split,
showed where the long leaf nets come from: 33 of the 49 had all of their
sinks far, 32 of them in the update engine's subtrees ``flight_clock`` and
``entry[0..3].arrival_clock`` and one in bank 6's ``result_clock``. Those
buffers stood at x = 127 to 175 um, while their registers stand at x = 80
to 130 um or near 210 um. The next commit therefore moves such a leaf
buffer, with the net's dummy loads, to its sinks' centroid, and splits only
nets with near and far sinks, which adds no buffer level and no trunk net
for those subtrees. Run ``route-n7-12`` is its layout.
