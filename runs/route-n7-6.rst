route-n7-6: The flow settings of the next release, one make signoff
===================================================================

This run is one ``make signoff SPARE_CELLS=1 DECAP_CELLS=1
EARLY_SRAM_CLOCKS=1`` started on an empty build folder at commit
``a25c9fa``, on 8 threads. It carries the per-SRAM insertion delays of
``hold-2``. Its placed, tree and globally routed databases are byte for byte
those of the same settings on 6 threads. The final database's sha256 begins
``8d135846ca325107``.

.. image:: route-n7-6.png

Result
------

The sign-off ended in ``SIGNOFF FAIL`` with 26 checks passed and three
failed, and one own check failed:

* ``routing`` and ``lvs``: one short on M2 between two nets of bank 5::

    fail rules/Short/M2: 1 in .../routing/violations.txt: bank[5].u_bank/net3935 and
    bank[5].u_bank/net3982 at 158.562 100.017 um

  It is the spot where ``route-n7-4`` kept a marker against a trunk guard
  and ``route-n7-5`` left an end-of-line fault between the same two nets.
  The trunk's net ``clknet_3_6_0_bank[5].u_bank/train_clock`` leaves its
  buffer's pin on M2 eastwards over the neighbouring ``OA211x2`` and rises at
  x = 158.553 um, right above that cell's pins. Both detailed routes ran
  their 64 passes (46 and 43 minutes) without clearing it.
* ``record``: the cell area (4,404.4 um2 against 4,601.6) moved beyond the
  recorded figure's tolerance, as expected of a new layout.
* Conformance: three trunk segments off M6 and M7, of 0.555 to 0.609 um, on
  M2 and M3 at pins of ``clknet_leaf_7_clk`` and
  ``clknet_0_u_lookup/cycle2_clock`` (``make trunk-diagnosis``). They are
  where the trunk's walls pass left three violations, against ``VDD`` and
  between two trunk nets, and the mend pass routed them again with the walls
  opened around each. In ``route-n7-4`` the same pass stayed within the
  0.5 um of a pin's via stack.

Every other check passed: DRC, timing in both modes at every corner, the
clock tree, slew, IR drop and power, the own checks for utilization, SLVT
share, scan shift, scan timing, the four-state check and the spare list.

Figures
-------

=================================== ========== ========== ==========
Figure                              route-n7-4 route-n7-5 route-n7-6
=================================== ========== ========== ==========
Setup at SS (ps)                    +20.0      +12.3      +18.4
Hold at FF (ps)                     +7.1       +8.0       +5.8
Clock latency at SS (ps)            299.7      319.2      305.0
Clock skew (ps)                     83.6       80.5       62.9
Clock-pin slew at TT (ps)           53.8       55.4       52.7
Port skew at SS (ps)                37.6       35.9       35.8
Static IR drop                      1.27%      1.26%      1.15%
Power on the workload (mW)          50.4       50.3       50.2
Hold buffers, all repairs           3,680      723        589
Bank 3 SRAM input setup at SS (ps)  97.4       75.6       101.5
``u_base`` SRAM read hold at SS     193.4      15.4       49.0
(ps)
Logic cells                         33,542     30,580     30,433
Router violations at sign-off       0          3          1
=================================== ========== ========== ==========

The worst hold at FF, 5.8 ps, is the path from ``scan_in[5]`` to the first
flop of chain 5 (``u_history/table_fold[29]``), in both modes. In shift mode
``make scan-timing`` passes at SS, TT and FF with every link and port
timed. The worst chain link holds 8.0 ps at FF and the worst ``scan_out``
82.5 ps.

The hold buffers by class (``make hold-classes``) are 1 at SRAM inputs, 174
at scan inputs, 406 on port paths and 8 between registers: 580 at the clock
tree, none at global routing and 9 after routing, against 3,680 in
``route-n7-4``. The tree's SRAM clocks came 18.9 to 46.1 ps ahead of the
mean register latency at FF (bank 4 least, bank 2 most).

Spares and decaps: 260 spare cells and 26 tie cells in 26 clusters, every
logic cell within 26.5 um of one (``make spares``). Global routing placed
4,262 decaps on 43,304 of 714,164 free sites (6.1%, 631 um2), 1,694 near
clock tree cells and 2,568 in front of SRAM pin edges, and left 656,083
sites in gaps of five or more. The kit gives no capacitance for its decap
cells, so none is stated. The sign-off counts 30,719 placed cells, the
spares and their tie cells included. Power and IR drop rest on the SRAMs'
stated power and typical-only views, so both are estimates.

Trunk padding trial
-------------------

``TRUNK_PADDING=1`` pads every cell on a trunk net (675 at the clock tree,
678 at global routing) by three sites on each side, so that a trunk pin's
escape lies over free sites. Its first build, with the other three settings
on and on 6 threads from an empty folder with the flow of commit
``e347ef7``, reached the second detailed route before this record was
written. The placement is the
same as above, and the later figures are the flow's own:

=================================== ============== ==============
Figure                              route-n7-6     Trunk padding
=================================== ============== ==============
Tree, setup / hold (ps)             +12.6 / +9.8   +12.4 / +8.8
Global routing, setup / hold (ps)   +20.1 / +7.6   +21.2 / +5.6
Decaps                              4,262          4,218
First detailed route, markers       4              2
First detailed route, minutes       46             30
Routed, before repair, setup /      +34.4 / +2.7   +39.4 / -3.8
hold (ps)
=================================== ============== ==============

The first route ended with two markers of one wire
(``bank[0].u_bank/_0992_``) against a trunk guard at (24.44, 70.87) um on
M2, which go with the guards. Nothing was left at the bank 5 spot, so the
padding cleared the cause of the short there. The trunk's walls and mend
passes again left three violations to route again, and a count of the
trunk's own shapes off M6 and M7 on the trunk stage found two over 0.5 um
(0.567 um on M3 at a pin of ``clk_regs`` and 0.536 um on M5 at
``bank[1].u_bank/result_clock``). Conformance was not run on this build, so
whether they fail it, as three did in ``route-n7-6``, is not known. The second
route, sign-off and own checks were not reached.

What follows
------------

The short and the three trunk segments stop this layout from being
released. The trunk padding removes the short at its cause, as far as the
first route shows. The trunk segments need the walls and mend passes of the
trunk stage to keep every reroute within 0.5 um of a pin, which they did for
``route-n7-4`` but not here.
