route-n7-4: clock trunk on M6 and M7, one make signoff from an empty build
============================================================================

This is the release run. It was built by one ``make signoff
SIGNOFF_ARGS=--record`` started on an empty build folder at commit
``ec71756``, on 8 threads (make's default), and everything below comes from
that run unless a line says otherwise. The RTL is that of ``ff23185``; the
floorplan, placement and clock tree are those of ``route-n7-3``, which the
8-thread build reproduces exactly. What changed is routing: the clock trunk
is routed first and alone between walls on M2 to M5 and then held while the
other nets are routed (``runs/trunk-1.rst`` gives the cause and the passes
tried).

.. image:: route-n7-4.png

Flow
----

{{FLOW}}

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

{{SIGNOFF}}

Own checks
----------

{{OWN}}

What is still open
------------------

{{OPEN}}
