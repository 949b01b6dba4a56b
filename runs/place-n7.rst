place-n7: placement and clock tree at seven tagged tables
=========================================================

With ``NUM_TAGGED`` = 7 the design was taken through synthesis, scan
replacement, floorplan, power grid, global and detailed placement and the
clock tree at 850 MHz, from the tree of commit ``eb52ec9`` (``make cts``).

.. image:: place-n7.png

Floorplan
---------

Scan replacement swapped all 4,336 flops for ``SDFHx1`` and its sizes. The
floorplan then read 3,882.7 um2 of cells and 12,791.9 um2 of macros, and
sized the core at 253.26 um by 126.63 um (52.0%)::

  scan: replaced 4336 flops with SDFHx1_ASAP7_75t_L and its sizes
  floorplan: cells 3882.7 um2, macros 12791.9 um2, core 253.260 x 126.630 um, utilization 52.0%
  pins: pitch 0.672 um, clk at x = 128.790 um of 257.580

The seventh table does not pair. In this run it stood alone east of the
third pair with its own channel, and the fast and base tables shared the
column between the second and third pairs. That arrangement was replaced in
the next run (``route-n7``), whose floorplan is the one now in the flow. Every floorplan and scan target of
``make check-floorplan`` passed on the placed database, including the pin
order, the keep-outs and 8 chains of 542 flops.

Timing
------

================ ========== ========== ============= ==============
Stage            WNS (ps)   TNS (ps)   Hold WNS (ps) Cells (no taps)
================ ========== ========== ============= ==============
global placement -11.7      -420.7     -9.7          \-
placement        +0.6       0          -10.6 (fast)  28,198
clock tree       -3.5       -73.9      +7.5 (fast)   32,046
================ ========== ========== ============= ==============

The worst paths at placement and after the tree run from ``req_flush_tag``,
whose budget leaves 521 ps, through the flush compare and the squash of the
history insertion into the fold registers::

  report:   req_flush_tag[2] (input)   u_history/fold[0].aligned[211]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)    0.6
  report:   req_flush_tag[1] (input)   u_history/table_fold[57]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)   -3.5

Placed timing is inside the 5% target (-59 ps) of the period, and only 3 of
28,198 cells are SLVT. The placed cells by unit are: history 11,732, update
3,558, tagged banks 1,432 to 1,510 each, fast 609, base 589, lookup 493,
provider 337, top level 581.

Size
----

The placed design holds 32,046 cells without taps after the clock tree,
about a third below the planned 48,000 instances, at the largest accepted
table count. Seven tables come nearest the plan, and nothing was added to
reach a size.

Not checked in this run: routing, extracted parasitics, the sign-off timing,
and hold after routing.
