route-n7-9: Staggered trunk cells, on a core sized afresh
=========================================================

This run took the sources of ``route-n7-8`` with the trunk stagger of
commit ``130242b``, on 8 threads in a build folder of its own that started
from the placed database of ``route-n7-8`` (the stages up to placement kept
their input hash). Its sign-off run was ``make signoff NUM_THREADS=8`` with
the testbench of commit ``b0304cc``, which changed only design.json's run
list ahead of the layout stages, so synthesis ran again and gave the same
netlist, and every later stage kept its input hash.

.. image:: route-n7-9.png

Clock tree and trunk
--------------------

The stagger moved the trunk cells apart before the tree's repair::

  cts: 269 pairs of trunk pins within 0.6 um in neighbouring rows, 26 after staggering
  flow: 4_cts setup WNS -31.1 ps TNS -2962.9 ps, hold WNS 10.0 ps
  flow: 5_1_repaired setup WNS 2.6 ps TNS 0.0 ps, hold WNS 4.9 ps

The walls pass left three violations, two of ``clknet_0_bank[3].u_bank/train_clock``
against ``VSS`` as in ``route-n7-8`` and a short on M6 between
``bank[0].u_bank/compare_clock`` and ``clknet_0_bank[0].u_bank/compare_clock``.
The first mend round cleared all three::

  clock trunk: round 1, 3 violations and 0 long segments, 3 trunk nets to route again
  clock trunk: routed with no violation besides the walls and no segment off M6, M7 longer than 0.50 um

The first route ended at 8 violations, the second at 5, all markers
against the trunk's guards, and the mend stage found no violation between
nets. Conformance passed with ``reserved_tracks 0, trunk_off_layers 0,
padding_lost 0``.

Result
------

The sign-off ended in ``SIGNOFF FAIL`` on slack and goals, with 26 checks
passed (routing, DRC, LVS, equivalence, IR drop and the bench among them)::

  FAIL  slack        29 of 36 items passed, 130 s
  FAIL  goals        5 of 6 items passed, 0 s
  SIGNOFF FAIL mannheim_bpu (not signed off): 26 passed; failed: slack, goals

=========================== ============================== =================
Figure                      Measured                       Limit
=========================== ============================== =================
Die area                    34,011 um2 (258.66 x 131.49)   33,725 to 33,735
Setup (SS)                  -9.7 ps, 7 endpoints           >= 0
Hold (FF)                   -3.1 ps, 3 endpoints           >= 0
Hold (SS, TT)               -0.8 ps, -0.7 ps, 1 endpoint   >= 0
Clock-pin slew (TT)         57.7 ps                        <= 60 ps
Port skew (SS)              37.8 ps                        <= 58.8 ps
Power on the workload (TT)  50.6 mW                        reported
Static IR drop              0.93%, 1.23%                   <= 3%
=========================== ============================== =================

The floorplan still sized the core from the cells at 52%, so the cells of
the fifth buffer entry grew the die by four rows and one column of sites
each way, out of the locked die area. Commit ``29a1be0`` keeps the 469 rows
of the outline fixed at RTL freeze.

Every setup miss runs from ``u_history/buffer_head[0]`` to the checkpoint
macro's ``wd_in`` pins. The binary head selects each of the 234 bits of the
five-way write data multiplexer, and repair hung its loads on a chain of
ten buffers (``fanout4897`` to ``fanout4286``), 740 ps from the register's
output to the last one. The hold misses are the input ``upd_addr[8]`` to
the update queue's ``address[8]`` registers. At FF the input's budget
counts from the budget reference's clock (189.1 ps, a checkpoint buffer
flop), while the queue entry's register is clocked at 222.0 ps through its
accept gate. The path through the input buffer ``input4009`` takes
40.0 ps, against the 43.0 ps that the later clock, the uncertainty and the
hold time ask for. The flow's own figures after
the repair were -11.1 ps of setup and -0.7 ps of hold at FF, so the repair
saw both and did not clear them.

Every own check passed: start utilization 52.08% of the resized core, SLVT
share 2.22% of 31,859 cells, scan shift through 8 chains (three of 573
flops and five of 572), conformance at zero, scan timing at SS, TT and FF
with 4,579 of 4,579 ``SI`` pins and 16 of 16 scan ports, the spare list
(worst distance 26.7 um) and the view check. The record written by this
run was not kept.
