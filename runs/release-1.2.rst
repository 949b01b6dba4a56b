Release 1.2
===========

Release 1.2 of Mannheim-BPU is commit ``f1afd26``. It is release 1.1 plus
a metal-only ECO: base override disable, bit 2 of the configuration
register, built from twelve spare cells of the release 1.1 layout by the
stage ``flow/eco_metal.tcl`` with the edits
``eco/base_override_disable/edits.tcl`` (run ``eco-1``,
``runs/eco-1.rst``). No cell was added, removed, moved or resized, and
only signal wiring and vias on M2 to M7 changed. The commit held its own
records, ``runs/signoff.csv`` with the rows of both configurations, and an
empty ``signoff/pending``, and the runs below followed ``doc/release.rst``.

.. image:: eco-1.svg

Runs
----

Every run of this section used one clean clone with an empty build folder,
on 8 threads.

#. ``make signoff NUM_THREADS=8`` was started at commit ``a88473e``. After
   11 minutes, in global routing, it was stopped, because the Makefile did
   not yet make the ECO's design file, and the clone was moved to
   ``90f1826``, which adds it. The second start kept every stage up to
   global routing by its input hash and built the rest of release 1.1, its
   views, the ECO in two rounds and the ECO's views in 94 minutes, and then
   stopped before the sign-off runs: its new prerequisite read as
   ``/design.json`` (``make: *** No rule to make target '/design.json'``).
   The clone was moved to ``f1afd26``, which names the file literally, and a
   third start redid no stage, ran both sign-off configurations without
   ``--record`` and both sets of own checks, and exited with 0 in 20
   minutes. Between the three commits only the Makefile's ``signoff``
   prerequisites and the README changed::

     SIGNOFF PASS mannheim_bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     PASS  record       18 of 18 items passed, 0 s
     SIGNOFF PASS mannheim_bpu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   Every own check of release 1.1 passed as in its release (four-state,
   start utilization 51.99%, SLVT 1.44%, scan shift, conformance
   ``reserved_tracks 0, trunk_off_layers 0, padding_lost 0``, scan timing
   with 4,336 of 4,336 ``SI`` pins at SS, TT and FF, and the spare list
   with every logic cell within 26.5 um of a complete cluster). Every own
   check of the ECO database passed: four-state on the patched RTL, SLVT
   1.44%, conformance ``reserved_tracks 0, trunk_off_layers 0,
   padding_lost 0``, the chain trace (``4337 chain flops in 8 chains of
   542, 542, 543, 542, 542, 542, 542, 542``), scan shift (2,055 bits back,
   0 wrong), scan timing with 4,337 of 4,337 ``SI`` pins and 16 of 16 scan
   ports at SS, TT and FF, and the spare list in its ECO mode (12 used, 0
   unplaced, 0 without dont_touch).
#. ``signoff run signoff/mannheim_bpu_eco.toml --release -j 8`` on the same
   build folder ended in ``SIGNOFF PASS`` in 9 minutes, and each of the
   three planted faults (a free spare without dont_touch, and the used flop
   left off the chain report for the scan shift and for the scan timing)
   made its check fail::

     PASS  faults       3 of 3 items passed, 68 s
     PASS  record       18 of 18 items passed, 0 s
     SIGNOFF PASS mannheim_bpu_eco: 31 passed; not applicable: antenna, rebuilt, levels

#. ``make handoff`` collected 29 files from the ECO database and its views
   (both modes at SS, TT and FF, netlist, SPEF, GDS, LEF, SDC, pin order
   and conformance)::

     Commit:      f1afd26
     Database:    build/eco/flow/7_eco.odb (158766052 bytes, sha256 803035fa8a4395c7..., written 2026-12-25 20:48:10)
     Conformance: PASS (reserved_tracks 0, trunk_off_layers 0, padding_lost 0; each count must be zero)

Databases
---------

============== ==================================================================
File           sha256
============== ==================================================================
6_final.odb    ``7b27826a62ea0f78f81edc176fb016a214e73434264cf26c4c7660fb63b681be``
6_final.v      ``360de8f89e2942ef3dfc2daf40ba403495ea72a3d4e1eed31cfec6b278898f88``
6_final.gds    ``9f9dcb10434fb6a0e64609e92e89767357b771bc5c666d549382b5fe041c6048``
7_eco.odb      ``803035fa8a4395c74f80e88d0c7e88415ac5e6893757a49e1697d4bf4b2c3230``
7_eco.v        ``f9cd1d7eb4e88dd0739ab6052651284622136a4b7b3b243e18a922c37d9f6f3d``
7_eco.gds      ``3ea132f583d4a10761ac9f0ccbc2f2fb57a98c2d8150f7bc0e9163ad08fbf2c8``
============== ==================================================================

The release 1.1 files are byte for byte those of ``runs/release-1.1.rst``,
and the ECO database is byte for byte that of run ``eco-1``. The GDS
digests leave out the time stamps (``scripts/gds_digest.py``).

The ECO
-------

The spares used, their places and functions, and the placements timed
before the choice are in ``runs/eco-1.rst``. The nets whose pins changed
are listed in ``build/eco/flow/reports/changed_nets.txt``. Of the 40, 12
are new, 18 existing nets gained a load (among them the clock leaf
``clknet_leaf_0_clk_regs``, the scan enable net ``net1039`` and a copy of
``logic_reset``), the scan link ``net4936`` now ends at the new register,
``override_enable`` lost its load in the provider, and 8 are the tie nets
of the clusters used. The router also routed the net of
``u_history/buffer[2].entry_tag[2]/SI`` again, in the stage's second round,
and in all the frozen check counts 146 nets rerouted.

========================= ===============================================
Frozen item               Result
========================= ===============================================
ports, pins, pin order,   unchanged
outline
placement, base layers    unchanged, fill and decaps included
clock tree                one new sink, ``spare_16_flop``, listed under
                          ``except`` with its reason
cells added, removed,     0, 0, 0, 0
moved, resized
nets rerouted             146
========================= ===============================================

Timing
------

The changed paths, from ``make eco-paths`` on the two databases with their
own extractions, in ps:

================================= ======== ======== ======== ========
Path                              Setup SS Hold SS  Setup FF Hold FF
================================= ======== ======== ======== ========
``tage_redirect`` D, release 1.1  178.1    73.0     353.0    15.8
``tage_redirect`` D, release 1.2  180.7    72.1     353.7    15.3
new register D                    351.7    160.4    737.2    70.2
new register SI (functional mode) 1004.2   82.6     1068.7   36.8
================================= ======== ======== ======== ========

Worst slack by mode and corner from the two sign-off runs, in ps:

============= ============ =========== ============ ===========
Mode, corner  Setup 1.1    Hold 1.1    Setup 1.2    Hold 1.2
============= ============ =========== ============ ===========
func SS       20.9         14.4        23.4         16.5
func TT       164.9        8.3         165.1        8.6
func FF       236.8        4.7         237.0        5.1
shift SS      5,177.0      14.4        5,179.0      16.5
shift TT      5,416.4      8.3         5,417.1      8.6
shift FF      5,535.4      4.7         5,536.0      5.1
============= ============ =========== ============ ===========

=========================== ============ ============
Figure                      Release 1.1  Release 1.2
=========================== ============ ============
Clock-pin slew (limit 60)   56.0 ps      56.0 ps
Skew                        64.3 ps      64.3 ps
Latency                     302.8 ps     304.4 ps
Port skew                   35.4 ps      35.3 ps
Power on the workload       50.2 mW      50.2 mW
IR drop                     1.05%        1.05%
New register's clock pin    \-           34.0 ps at SS
slew
=========================== ============ ============

Spare coverage left
-------------------

The spare list of the ECO database names the 12 used spares and gives the
coverage left for each kind. The 30 um rule is judged on the release 1.1
database only, where every logic cell is within 26.5 um of a complete
cluster.

========== ================= ============
Kind       Clusters with one Farthest cell
========== ================= ============
nand2      26                26.5 um
nor2       26                26.5 um
aoi        22                36.2 um
inv_weak   25                28.9 um
inv_strong 26                26.5 um
buf_weak   26                26.5 um
buf_strong 26                26.5 um
flop       25                28.9 um
========== ================= ============

Open
----

The hold margin at FF stays thin (5.1 ps, on the scan input path of release
1.1), and the clock-pin slew is 56.0 ps against 60. The and-or-invert
coverage is 36.2 um, over the 30 um of release 1.1, because the first mux
stage had to take the and-or-invert of cluster 02 beside the queue. The
ECO's router rounds are not known to need only one extra net on every
layout. ``make model-case`` and ``make views-case`` were not run on the
ECO's views.
