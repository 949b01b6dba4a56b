Release 1.1
===========

Release 1.1 of Mannheim-BPU is commit ``dfaea87``. Its layout is that of run
``route-n7-7``: spare cells, decaps, early SRAM clocks and padding around
the clock trunk's cells (the four flow settings, on by default), the trunk's
mend rounds and the route mend stage. The commit held its own records,
``runs/signoff.csv`` and the README's figures of ``route-n7-7`` and an empty
``signoff/pending``, and the runs below followed ``doc/release.rst``.

Runs
----

Every run of this section used one clean clone of ``dfaea87`` with an
empty build folder, on 8 threads.

#. ``make signoff NUM_THREADS=8`` (no ``--record``) built every stage from
   synthesis to the hand-off views, ran the sign-off command and then the
   own checks, and exited with 0, in 101 minutes in all. The route mend stage found
   no violation between nets after the second route (only the two markers
   against the trunk's guards that ``route-n7-7`` describes) and wrote the
   database unchanged. The command ended in ``SIGNOFF PASS``, and its record
   check compared every main figure with the committed ``runs/signoff.csv``::

     PASS  record       18 of 18 items passed, 0 s
     SIGNOFF PASS mannheim_bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   Every own check passed: four-state, start utilization 51.99%, SLVT share
   1.44% of 30,454 standard cells, scan shift through 8 chains of 542,
   conformance with ``reserved_tracks 0, trunk_off_layers 0,
   padding_lost 0``, scan timing at SS, TT and FF with 4,336 of 4,336 ``SI``
   pins and 16 of 16 scan ports, and the spare list (26 clusters, every
   logic cell within 26.5 um of one). The six model checks and the view
   check passed inside ``make views``.
#. ``signoff run signoff/mannheim_bpu.toml --release -j 8`` on the same build
   folder applied the release bars and planted the eight own-check faults.
   It ended in ``SIGNOFF PASS`` (30 passed; frozen, antenna, rebuilt and
   levels not applicable) in 10 minutes, and each fault made its own check
   fail::

     PASS  faults       8 of 8 items passed, 85 s
     PASS  record       18 of 18 items passed, 0 s
     SIGNOFF PASS mannheim_bpu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

#. ``make handoff`` collected the hand-off folder. Its 29 files
   include the shift views with every scan port's arcs (920 port arcs a
   corner, as in the functional views). The manifest names the clean commit
   and the database::

     Commit:      dfaea87
     Database:    build/flow/6_final.odb (157263825 bytes, sha256 7b27826a62ea0f78..., written 2026-12-25 13:51:35)
     Conformance: PASS (reserved_tracks 0, trunk_off_layers 0, padding_lost 0; each count must be zero)


A second clean clone, made at ``960832a``, whose flow files are those of
``dfaea87`` (the later commit adds only records), built every stage with
``make all NUM_THREADS=8`` from an empty folder in 101 minutes. It was then
moved to ``dfaea87``, where ``make signoff NUM_THREADS=8`` found every stage's
input hash unchanged, redid nothing and ended in ``SIGNOFF PASS`` with the
record check passed (18 of 18) and every own check passed. Its release run
passed too (30 passed, faults 8 of 8, record 18 of 18), and its
``make handoff`` named ``dfaea87`` without ``-dirty``. On that build ``make
model-case`` failed as it must on the SS functional views computed without
the derates (444 arcs, up to 26.4 ps optimistic, setup at ``redir_valid``),
``make views-case`` failed each of its eight damaged view sets as it must,
and ``make integration-figures`` passed and gave the figures of the
integration notes.

Database
--------

============== ==================================================================
File           sha256
============== ==================================================================
6_final.odb    ``7b27826a62ea0f78f81edc176fb016a214e73434264cf26c4c7660fb63b681be``
6_final.v      ``360de8f89e2942ef3dfc2daf40ba403495ea72a3d4e1eed31cfec6b278898f88``
6_final.gds    ``9f9dcb10434fb6a0e64609e92e89767357b771bc5c666d549382b5fe041c6048``
============== ==================================================================

The three files are byte for byte those of run ``route-n7-7`` and of the
second clone. The GDS has no time stamps, so its raw sha256 and the digest
of ``scripts/gds_digest.py`` agree. Every file differs from release 1.0.1
(``85d3b45b...``, ``8ef41dc4...``, ``c8256505...``), because the layout is
new: spare cells, decaps, early SRAM clocks, the padded trunk and a new
hold repair.

Before and after
----------------

The figures of release 1.0.1 are those of run ``route-n7-4`` (its release
run reproduced them), and those of 1.1 the sign-off run above. Slacks are
the sign-off's, in ps; the shift mode's setup has the 10,000 ps period.

==================================== ============== ==============
Figure                               1.0.1          1.1
==================================== ============== ==============
Setup, func, SS / TT / FF            +20.0 / +161.8 +20.9 / +164.9
                                     / +237.2       / +236.8
Hold, func, SS / TT / FF             +16.3 / +13.4  +14.4 / +8.3
                                     / +7.1         / +4.7
Setup, shift, SS / TT / FF           +5,187.5 /     +5,177.0 /
                                     +5,426.2 /     +5,416.4 /
                                     +5,545.8       +5,535.4
Hold, shift, SS / TT / FF            +16.3 / +13.4  +14.4 / +8.3
                                     / +7.1         / +4.7
Shift, worst chain link hold (FF)    +7.8           +8.5
Shift, worst ``scan_out`` hold (FF)  +89.7          +82.4
Clock latency at SS                  299.7          302.8
Clock skew at SS                     83.6           64.3
Skew over the flops at FF            52.5           40.4
Clock-pin slew at TT                 53.8           56.1
Data slew at SS                      285.1          280.7
Port skew at SS                      37.6           35.4
Bank 3 SRAM input setup at SS        97.4           94.2
``u_base`` SRAM read hold at SS      193.4          47.2
Static IR drop                       1.27%          1.05%
Power on the workload (mW)           50.4           50.2
Leakage power (mW)                   1.34           1.34
Clock power (mW)                     2.60           2.50
Cell area (um2)                      4,601.6        4,406.1
==================================== ============== ==============

In both releases the worst hold is the same in both modes, because the
flow's sessions and the sign-off's functional mode time the scan flops'
``SI`` pins too. In 1.1 it is the path from ``scan_in[6]`` to the first flop
of chain 6 (``bank[6].u_bank/compare_tag[1]``). The shift rows of chain
links and ``scan_out`` are ``make scan-timing``'s; for 1.0.1 they are those
of run ``shift-1`` on its database.

Hold buffers by class (``make hold-classes``; a buffer counts once, in the
first class that it serves of SRAM input, scan, port, SRAM read and
register, and one that serves more than one is also counted as shared):

================== ======= ==== ==== ========= ======== ===== ======
Release            SRAM in scan port SRAM read register total shared
================== ======= ==== ==== ========= ======== ===== ======
1.0.1 (route-n7-4) 3,038   152  477  0         13       3,680 36
1.1 (route-n7-7)   2       181  418  0         6        607   2
================== ======= ==== ==== ========= ======== ===== ======

In 1.1 the clock tree stage added 591, global routing none and the repair
after the first route 16. The target was at most 1,700.

Cells by kind in the final database (``make report STAGE=6_final``):

=========================== ============ ============
Kind                        1.0.1        1.1
=========================== ============ ============
Logic cells                 33,542       30,454
of them SLVT                280 (0.8%)   438 (1.4%)
Spare cells, tie cells      0, 0         260, 26
Decaps                      0            4,218
Well taps                   4,372        4,372
Fill cells                  368,057      353,580
Placed cells (sign-off)     33,542       30,740
=========================== ============ ============

The sign-off counts the logic cells with the spares and their tie cells,
and neither decaps, taps nor fill. The decaps sit on 42,786 of 714,096 free
sites (6.0%), 1,687 near clock tree cells and 2,531 in front of SRAM pin
edges. The kit gives its decap cells no capacitance, so the decoupling
that they add is not stated.

What was not run or is still open
---------------------------------

* The hold margin at FF is 4.7 ps (7.1 ps in 1.0.1), on the path from
  ``scan_in[6]`` to the first flop of chain 6, and the clock-pin slew at TT
  is 56.1 ps against a limit of 60 (53.8 ps in 1.0.1).
* The ``u_base`` SRAM read hold at SS is 47.2 ps (193.4 ps in 1.0.1),
  because its clock now comes earlier. It is met.
* The trunk stage's mend rounds are not known to converge on every layout:
  on the walls database of ``route-n7-6`` the second round left one
  violation and five long wires (``runs/route-n7-7.rst``). This layout
  needed one round.
* The route mend stage had nothing to do in this build. It was exercised
  only on the trunk padding trial's second route, which it left with two
  guard markers, and that database was not signed off.
* The kit gives its decap cells no capacitance, so the decoupling is not
  stated.
* The setup and hold arcs of the views are single values at the slew that
  the constraints' driver gives each input, as in 1.0.1.
* The DRC, LVS and antenna limits of release 1.0 stand as recorded in
  ``runs/release-1.0.rst``.
