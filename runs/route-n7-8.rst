route-n7-8: The release 1.3 sources, trunk mend rounds not converging
======================================================================

This run was the first layout of the release 1.3 sources: the RTL with the
fifth checkpoint buffer entry and the ring clear (commit ``87e63ed``) and
the trunk tracing that counts the nets into clock gates with their own
subtree (commit ``b0c0672``), in an empty build folder on 8 threads. It was
started as ``make cts`` and then ``make gds views``.

The floorplan gave a starting utilization of 52.1% (release 1.1: 51.99%),
with 4,051.6 um2 of cells against 12,791.9 um2 of macros. The stage
reports, with the flow's estimates::

  flow: 3_place setup WNS 30.3 ps TNS 0.0 ps, hold WNS -11.3 ps
  flow: 4_cts setup WNS -23.1 ps TNS -633.6 ps, hold WNS 9.5 ps
  flow: 5_1_global_route setup WNS -62.3 ps TNS -6204.5 ps, hold WNS -0.3 ps
  flow: 5_1_repaired setup WNS 19.5 ps TNS 0.0 ps, hold WNS 4.5 ps

Global routing had no overflow. The trunk tracing found 258 trunk nets, 12
more than the tracing before the change would find on the same clock tree
database (246). The 12 are the nets into clock gates with a subtree whose
other loads are clock gates or the tree's dummy inverters, which drive
nothing: nine short nets from a delay buffer, such as
``bank[0].u_bank/delaynet_25_clk``, one split net, and the leaf nets
``clknet_leaf_6_clk``, ``clknet_leaf_7_clk`` and ``clknet_leaf_9_clk``,
which feed the checkpoint buffer's entry gates, the update queue's arrival
gates and the tagged banks' compare and result gates.

Trunk stage
-----------

The walls pass left two violations of ``clknet_0_bank[3].u_bank/train_clock``
against ``VSS`` on M5 and M6. The mend rounds then moved the trouble to the
update queue's arrival clocks and did not clear it::

  clock trunk: round 1, 2 violations and 2 long segments, 15 trunk nets to route again
  clock trunk: round 2, 2 violations and 0 long segments, 4 trunk nets to route again
  clock trunk: clknet_0_u_update\/entry\[2\].arrival_clock 1.008 um on M4 left
  clock trunk: round 3, 0 violations and 1 long segments, 7 trunk nets to route again
  clock trunk: Metal Spacing: net:clknet_0_u_update\/entry\[3\].arrival_clock net:clknet_0_u_update\/entry\[1\].arrival_clock at (137.2690, 39.7760) - (137.3380, 39.8080) on Layer M6
  clock trunk: clknet_leaf_9_clk 0.648 um on M2 left
  clock trunk: clknet_0_u_update\/entry\[2\].arrival_clock 0.912 um on M4 left
  make: *** [Makefile:120: build/flow/5_2_clock_trunk.odb] Error 1

Three more rounds were run by hand on the round 2 database with the round
limit raised. Round 3 repeated the result above, and round 4 left no
violation but five long wires, all on
``clknet_0_u_update/entry[1].arrival_clock`` (0.543 to 0.812 um on M2, M4
and M5). Round 5 was stopped.

Diagnosis
---------

The four arrival gates ``u_update/entry[0..3].u_arrival_gate``, which
``clknet_leaf_9_clk`` now feeds as trunk, their root
buffers ``clkbuf_0_u_update/entry[k].arrival_clock`` and the inverter
``clkload11`` stand in one column at x = 160.9 to 162.5 um over rows
38.34 to 40.77 um, each cell in the row above the last at the same x. The
four subtrees clock interleaved queue entries, so the tree builder put
their second-level buffers together too, at x = 137.2 to 138.4 um in four
neighbouring rows. Every pin of these cells is on a trunk net and takes a
via stack to M6, and the stacks of different nets stood within 0.1 um of
each other across neighbouring rows, where the walls leave the router one
way down. The trunk padding spaces cells only within a row.

Counted on the clock tree database, 269 pairs of pins of different trunk
nets lay within 0.6 um of each other across neighbouring rows.

Fix
---

The clock tree stage now staggers the trunk cells (``TRUNK_STAGGER``, on by
default): after the long leaf nets are split, each pair closer than 0.6 um
moves the eastern cell east by the shortfall and two sites. The moved cells
are held while legalization moves the others, since they otherwise went
back into the gap that they had left, and a last legalization frees them.
Ten rounds left 26 of the 269 pairs. Run ``route-n7-9`` is the layout with
the fix. This run's databases were not signed off.
