route-n7-12: Leaf buffers moved to their sinks
==============================================

This run is the layout of the release 1.3 sources at commit ``4fc708b``,
whose clock tree stage moves a leaf buffer to its sinks' centroid where all
of them lie more than 35 um away, and splits only leaf nets with near and
far sinks. It ran in the build folder of ``route-n7-11`` on 8 threads,
started as ``make signoff SIGNOFF_ARGS=--record NUM_THREADS=8``, from the
clock tree stage on.

Clock tree
----------

::

  cts: split 16 long leaf nets and moved 33 leaf buffers to their sinks, of 234 leaf nets with a dummy load
  cts: 325 pairs of trunk pins within 0.6 um in neighbouring rows, 77 after staggering
  cts: 237 trunk nets and 443 leaf nets
  flow: 4_cts setup WNS -27.5 ps TNS -1282.7 ps, hold WNS 10.0 ps

No register now stands more than 48.3 um from its leaf buffer
(``clknet_leaf_58_clk_regs``, whose single far register is not split). The
ten leaf nets of registers behind ``route-n7-10``'s slew miss reach their
registers within 9.6 to 27.4 um. In ``route-n7-10`` the stage reported 247
trunk nets and 44 stacked pairs after staggering.

Global routing
--------------

The two repair rounds, each followed by a global route of the whole
design, with no overflow::

  flow: 5_1_global_route setup WNS -79.1 ps TNS -10791.4 ps, hold WNS 2.3 ps
  flow: 5_1_repair_round_1 setup WNS 19.1 ps TNS 0.0 ps, hold WNS -32.2 ps
  flow: 5_1_repair_round_2 setup WNS 13.4 ps TNS 0.0 ps, hold WNS 4.4 ps

The first round's hold repair read estimates for the nets that the setup
repair had changed, so its hold figure fell once those nets were routed;
the second round repaired it.

Trunk stage
-----------

The tracing found 249 trunk nets. The walls pass left nine violations, and
the three mend rounds did not converge::

  clock trunk: round 1, 9 violations and 0 long segments, 7 trunk nets to route again
  clock trunk: round 1 left 3 violations and 3 long segments
  clock trunk: round 2, 3 violations and 3 long segments, 13 trunk nets to route again
  clock trunk: round 2 left 0 violations and 10 long segments
  clock trunk: round 3, 0 violations and 10 long segments, 16 trunk nets to route again
  Error: route_trunk.tcl, 194 clock trunk: 1 violations and 9 long segments after 3 rounds

From round 2 on, every long segment lies within 2 x 2 um at (179.4 to
181.4, 37.9 to 39.5) um. Within 8 x 6 um of that spot stand 15 clock
buffers: the second and fourth levels of the ``flight_clock`` subtree and
a fourth-level buffer of ``entry[3].arrival_clock``, the subtree roots of
the history buffer's entries 0, 2 and 3 and of bank 6's ``result_clock``,
the leaf buffer ``clkbuf_leaf_7_clk`` with two of bank 6's delay buffers,
and two third-level buffers of the register tree. None of the moved leaf
buffers stands there. Each round routed more nets again and left long
segments on other nets of the same spot (3, then 10, then 9). The runs
``route-n7-8``, ``route-n7-11`` and this one each stopped at a different
cluster of trunk cells, so the trunk stage is not yet robust to where the
tree builder stacks its buffers.

The clusters of this run and of ``route-n7-11`` both stand against supply
via stacks. The power grid joins the M1 and M2 rails to the straps above M7
by via stacks through M3 to M7, one on each rail of the column's net (every
0.54 um), in 71 columns across the die (read from this run's
``5_2_trunk_walls`` database). A VSS column runs at x = 180.16 um, through
the middle of this run's long segments, with a VDD column at 183.37 um. In
``route-n7-11`` the long segments lay at x = 85.8 to 86.3 um between a VSS
column at 84.16 um and a VDD column at 87.37 um, and its third mend round
named VSS shapes on M5 and M6 at x = 84.1 um against the accept gates' trunk
nets. Keeping trunk pins clear of those columns, as the trunk stagger keeps
them clear of each other, is the next step. It has not been tried.

The run stopped there. The stages up to ``5_2_trunk_walls`` are saved in
the build folder.
