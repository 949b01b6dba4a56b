route-n7-7: The four flow settings on, with trunk rounds and the route mend
============================================================================

This run is the layout of release 1.1 before its release run: a clean clone
with an empty build folder, on 8 threads, with ``SPARE_CELLS``,
``EARLY_SRAM_CLOCKS``, ``TRUNK_PADDING`` and ``DECAP_CELLS`` all on by
default (commit ``b918b22``). It was started as ``make signoff NUM_THREADS=8
SIGNOFF_ARGS=--record``.

Its first detailed route ended with one short on M2 between two bank 0
nets, ``bank[0].u_bank/_0992_`` and ``_1093_``, at (24.47, 70.82) um. The
trunk padding trial of ``route-n7-6`` had ended its second route and its
sign-off with the same short. The build was stopped during the repair
stage, the clone was moved to commit ``960832a``, which adds the route mend
stage and changes nothing before it, and ``make signoff NUM_THREADS=8
SIGNOFF_ARGS=--record`` went on from there: every stage up to the first
route kept its input hash and was not redone. The final database's sha256
begins ``7b27826a62ea0f78``.

.. image:: route-n7-7.png

Result
------

The sign-off ended in ``SIGNOFF PASS`` (28 passed; frozen, antenna,
rebuilt, levels, faults and record not applicable, since ``--record``
rewrote ``runs/signoff.csv``)::

  PASS  routing      6 of 6 items passed, 352 s
  PASS  lvs          7 of 7 items passed, 147 s
  SIGNOFF PASS mannheim_bpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed: four-state, start utilization 51.99%, SLVT share
1.44% of 30,454 standard cells, scan shift through 8 chains of 542,
conformance ``reserved_tracks 0, trunk_off_layers 0, padding_lost 0``, scan
timing at SS, TT and FF with 4,336 of 4,336 ``SI`` pins and 16 of 16 scan
ports, the spare list, the six model checks and the view check.

Trunk stage
-----------

The walls pass left three violations (one between two bank 3 trunk nets on
M6, two of ``u_update/entry[2].accept_clock`` against ``VDD`` on M5 and M6),
and two trunk wires off M6 and M7 longer than 0.5 um: 0.549 um on M3 at the
root buffer's output ``clk_regs`` and 0.512 um on M5 at
``bank[1].u_bank/result_clock``. In ``route-n7-6`` the walls pass had left
wires like these, and conformance failed on them. The first mend round
routed 15 trunk nets again (the nets of the violations and of the long
wires, and the trunk nets within 0.5 um of the long wires), with the walls
opened around the violations and a bar across the middle of each long
wire, and left neither. The walls and trunk databases are byte for byte
those of the trunk padding trial on 6 threads (walls pass) and of the
mend round run by hand on that trial's walls database on 8 threads.

The rounds do not always converge. On the walls database of ``route-n7-6``
(three settings, no trunk padding), the first round left three long wires
where the walls had been opened, and the second left one violation and five
long wires, the longest 1.113 um on M4. The third was stopped. That layout
is not built any more, but the same can happen to another.

Routes
------

The first detailed route took 27 minutes and ended with the short above.
The repair added, resized or moved 19 cells, 16 of them new hold buffers. The
second route took 27 minutes and left only two markers of
``bank[0].u_bank/_0992_`` against the trunk's guards at (24.44, 70.87) um, so
the mend stage had nothing to route and wrote the database unchanged. The
wire there ends 18 nm below the trunk's M2 wire of
``clknet_0_bank[0].u_bank/train_clock``, whose guard stands 5 nm further
out. The sign-off's routing and LVS checks pass.

On the trunk padding trial's second route, which had the short, the mend
stage routed 105 signal nets again in 37 minutes on 4 threads and left only
the same two guard markers. That database was not signed off.

Figures
-------

Sign-off figures (``runs/signoff.csv`` is this run's record):

=================================== ========== ==========
Figure                              route-n7-4 route-n7-7
=================================== ========== ==========
Setup at SS, func (ps)              +20.0      +20.9
Setup at TT / FF, func (ps)         +161.8 /   +164.9 /
                                    +237.2     +236.8
Hold at FF / TT / SS, func (ps)     +7.1 /     +4.7 /
                                    +13.4 /    +8.3 /
                                    +16.3      +14.4
Shift mode, setup at SS (ps)        +5,187.5   +5,177.0
Shift mode, hold at FF (ps)         +7.1       +4.7
Clock latency at SS (ps)            299.7      302.8
Clock skew (ps)                     83.6       64.3
Clock-pin slew at TT (ps)           53.8       56.1
Data slew at SS (ps)                285.1      280.7
Port skew at SS (ps)                37.6       35.4
Static IR drop                      1.27%      1.05%
Power on the workload (mW)          50.4       50.2
Cell area (um2)                     4,601.6    4,406.1
Hold buffers, all repairs           3,680      607
Bank 3 SRAM input setup at SS (ps)  97.4       94.2
``u_base`` SRAM read hold at SS     193.4      47.2
(ps)
Router violations at sign-off       0          0
=================================== ========== ==========

The worst hold, 4.7 ps at FF, is the path from ``scan_in[6]`` to the first
flop of chain 6 (``bank[6].u_bank/compare_tag[1]``), in both modes, since the
flow's sessions and the sign-off's functional mode time ``SI`` too. In
``make scan-timing`` the worst chain link holds 8.5 ps at FF and the worst
``scan_out`` 82.4 ps.

The hold buffers by class (``make hold-classes``) are 2 at SRAM inputs, 181
at scan inputs, 418 on port paths and 6 between registers: 591 at the clock
tree, none at global routing and 16 after the first route. The tree's SRAM
clocks came 18.8 to 46.0 ps ahead of the mean register latency at FF
(bank 4 least, bank 2 most).

Cells in the final database (``make report STAGE=6_final``): 30,454 logic
cells (438 of them SLVT, 1.4%), 260 spare cells and 26 spare tie cells in 26
clusters, 4,218 decaps, 4,372 taps and 353,580 fill cells. Release 1.0.1 had
33,542 placed cells besides taps at its second route, all logic. The sign-off counts 30,740
placed cells, the spares and their tie cells included, and neither decaps,
taps nor fill.

Spares and decaps: every logic cell lies within 26.5 um of a complete spare
cluster (``make spares``; the list is ``route-n7-7.spares.txt``, written by
that target). Global routing placed 4,218 decaps (683 ``DECAPx4``, 833
``DECAPx10``, 1,686 ``DECAPx2``, 671 ``DECAPx1``, 345 ``DECAPx6``) on 42,786
of 714,096 free sites (6.0%), 1,687 near clock tree cells and 2,531 in front
of SRAM pin edges, and left 671,310 free sites (9,787.7 um2), 654,936 of them
in gaps of five or more. The kit gives no capacitance for its decap cells,
so none is stated. Power and IR drop rest on the SRAMs' stated power and
typical-only views, so both are estimates.

The conformance report is ``route-n7-7.conformance.txt``.

What was not run or is still open
---------------------------------

* The hold margin at FF is 4.7 ps, against 7.1 ps in ``route-n7-4``, and
  the clock-pin slew 56.1 ps against a limit of 60.
* The ``u_base`` SRAM read hold at SS is 47.2 ps, against 193.4 ps before,
  because its clock now comes earlier. It is met.
* The trunk's mend rounds are not known to converge on every layout (see
  above).
