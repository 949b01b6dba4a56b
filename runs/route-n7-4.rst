route-n7-4: clock trunk on M6 and M7, one make signoff from an empty build
============================================================================

This is the release run. It was built by one ``make signoff
SIGNOFF_ARGS=--record`` started on an empty build folder at commit
``9401934``, on 8 threads (make's default), and everything below comes from
that run unless a line says otherwise. The RTL is that of ``ff23185``; the
floorplan, placement and clock tree are those of ``route-n7-3``, which the
8-thread build reproduces exactly. What changed is routing: the clock trunk
is routed first and alone between walls on M2 to M5 and then held while the
other nets are routed (``runs/trunk-1.rst`` gives the cause and the passes
tried).

.. image:: route-n7-4.png

Flow
----

=================== ========== ========== ============= =================
Stage               WNS (ps)   TNS (ps)   Hold WNS (ps) Cells (no taps)
=================== ========== ========== ============= =================
placement           +33.8      0          -11.1         28,978
clock tree          +13.4      0          +7.5          33,290
global routing      -9.4       -77.3      -9.2
detailed routing    +36.8      0          -1.0          33,469
repair, rerouted    +23.0      0          +7.1          33,542
=================== ========== ========== ============= =================

These are the flow's own figures (slow corner for setup, fast for hold).
Global routing ended with no overflow (14.07% of the resources used). The
trunk passes gave the same result as in ``trunk-1``::

  clock trunk: 319674 walls on M2, M3, M4, M5 around 929 access sites, 269 cells longer than 0.50 um
  clock trunk: 6 violations besides the walls, left to the next pass
  clock trunk: 6 violations on 3 trunk nets to route again
  clock trunk: opened 90 walls around 6 violations
  clock trunk: routed with no violation besides the walls

The walls pass took 18 minutes and the mend pass 1. Both detailed routes of
the other nets (44 and 42 minutes) ended with 2 markers of one signal wire
against a trunk guard at (158.56, 100.06) um on M2, which go with the
guards; sign-off's routing check found nothing there. That marker kept each
route running to its 64th pass, about 20 minutes more than a clean one. The
repair added 69 hold buffers for 65 endpoints and changed 73 cells in all,
none of them on the trunk. The whole ``make signoff`` took 132 minutes.


Clock tree
----------

The tree is the one of ``route-n7-3``, built once. Its figures at sign-off
are in the table below. ``make hold-skew`` reads the tree before its repair
(``4_1_tree``) and asks how much of the hold repair the skew causes::

  hold_skew: 1394 endpoints under 10.0 ps of hold slack on 4_1_tree
  hold_skew: 350 of them start at a port, 899 end at a macro pin
  hold_skew: skew x 1.00 leaves 1044 of 1044 endpoints under the margin
  hold_skew: skew x 0.50 leaves 1030 of 1044 endpoints under the margin
  hold_skew: skew x 0.00 leaves 1026 of 1044 endpoints under the margin
  hold_skew: path skew from -38.6 to 38.3 ps, median -1.1 ps, 481 paths with the capture clock later

The tree's repair inserted 3,434 hold buffers for 1,391 endpoints. Most of
them sit on paths into the SRAM macros, whose views ask for 50 ps of hold,
and on input ports. Of the 1,044 endpoints launched by a register, even a
tree without skew would have cleared only 18, so a smaller skew would save
at most a few dozen of the 3,434 hold buffers. The tree's skew is not what
the hold repair pays for.


Sign-off
--------

The sign-off run of ``make signoff`` ended in ``SIGNOFF PASS`` (28 checks
passed; frozen, antenna, rebuilt, levels, faults and record not applicable,
the last because ``--record`` wrote ``runs/signoff.csv`` instead of comparing
with it). The figures against ``route-n7-3``:

============================== ============== ============== ============
Figure                         route-n7-3     route-n7-4     Limit
============================== ============== ============== ============
Setup at SS                    +6.1 ps        +20.0 ps       >= 0
Hold at FF                     +7.5 ps        +7.1 ps        >= 0
Clock-pin slew at TT           55.9 ps        53.8 ps        <= 60 ps
Port skew at SS                38.4 ps        37.6 ps        <= 58.8 ps
Clock skew at SS               84.4 ps        83.6 ps
Clock latency at SS            299 ps         300 ps
DRC markers (judged rules)     0              0              0
Placed cells                   33,524         33,542
Wire length                    301,880 um     302,371 um
Static IR drop                 1.29%          1.27%          <= 3%
Power on the workload          50.4 mW        50.4 mW
Trunk segments off M6, M7      280            0              0
============================== ============== ============== ============

The worst paths::

  setup SS  req_flush_tag[2] (input) -> u_history/fold[0].aligned[403]                 +20.0 ps
  hold FF   u_history/buffer[3].entry_data[175] -> u_history/u_checkpoint.u_macro/wd_in[175]  +7.1 ps
  hold SS   upd_op[0] (input) -> u_update/entry[0].op[0]                                +16.3 ps
  clock-pin slew TT  u_update/train_tag[73]/CLK                                        53.8 ps

Setup gained 14 ps over ``route-n7-3`` on the same path. The signal routing
differs throughout, and the gain was not traced to one net. Hold and the clock figures
moved by a picosecond or less, as the tree is the same. Power and IR drop
rest on the macros' stated power and typical-only timing views, so both are
estimates. The deck ran on 73 of the die's 364 windows, and its 20,478
markers of the rules that stock blocks also break are not judged.


Own checks
----------

``make signoff`` ran the own checks after the sign-off run, and each passed:

=========================== ===================================== =======
Check                       Figure                                Passed
=========================== ===================================== =======
Four-state simulation       no control output unknown after reset yes
Starting utilization        51.99%, core 253.26 x 126.63 um       yes
SLVT share                  0.83% of 33,542 cells                 yes
Scan shift                  8 chains of 542, 2,048 bits, 0 wrong  yes
Reserved-track shapes       0 of 83,276 shapes on M6, M7          yes
Trunk segments off M6, M7   0 (trunk wire: M2 33, M3 41, M4 69,   yes
                            M5 65, M6 3,302, M7 3,061 um)
Padding lost                0 of 9,587 padded cells               yes
=========================== ===================================== =======

The trunk's wire on M2 to M5 (207 um) is the via stacks at its pins and
their access jogs, none longer than 0.5 um. The conformance report is in
``runs/route-n7-4.conformance.txt``.


What is still open
------------------

Nothing that the sign-off command or the own checks judge. The clock-pin
slew has 6 ps of margin to its limit and hold at FF 7 ps. The SRAM views are
typical only, so every macro path, the power and the IR drop are estimates,
and the deck was run on a sample of the die's windows. The detailed routes
spend about 20 minutes each on the stubborn marker against a trunk guard.

