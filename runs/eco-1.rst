eco-1: Base override disable as a metal-only ECO on release 1.1
=================================================================

This run made bit 2 of the configuration register, base override disable,
from twelve spare cells of the release 1.1 layout. It started from the
release 1.1 database as make rebuilds it (sha256 ``7b27826a...``), with the
stage ``flow/eco_metal.tcl`` and the edits
``eco/base_override_disable/edits.tcl``, on 8 threads (``make eco``, commit
``a88473e``). The sign-off ran on ``signoff/mannheim_bpu_eco.toml``.

.. image:: eco-1.svg

Logic
-----

The edits build the bit from the release 1.1 netlist's own nets, found by
query: the queue head in both polarities, bit 2 of each queue entry's
address (the inverted register outputs), the config decision and its inverse
at the override enable register, ``logic_reset`` and the ORs of the table
hits that the provider select already forms.

=================== ================ =========================================
Spare               Place (um)       Function
=================== ================ =========================================
``spare_02_aoi22``  (94.3, 14.7)     address bit 2 of entries 0 and 1 by
                                     ``queue_head[0]``
``spare_10_aoi22``  (126.7, 52.1)    address bit 2 of entries 2 and 3
``spare_08_aoi22``  (47.6, 40.9)     the head entry's bit 2, inverted, by
                                     ``queue_head[1]``
``spare_15_aoi22``  (85.5, 80.7)     next state: the head's bit on a config
                                     decision, else the register
``spare_16_inv1``   (129.7, 83.2)    its inverse
``spare_16_nor2_0`` (129.5, 81.5)    the logic reset
``spare_16_flop``   (128.4, 82.4)    the register, on ``clknet_leaf_0_clk_regs``,
                                     in chain 2 between
                                     ``u_update/train_provider[5]`` and
                                     ``u_base/result_direction[11]``
``spare_09_nor2_0`` (85.8, 50.5)     no hit in tables 1 to 3
``spare_11_nor2_0`` (162.2, 51.0)    no hit in tables 4 to 7
``spare_10_nand2_0`` (129.4, 50.5)   some table hits
``spare_10_nor2_0`` (129.1, 50.8)    the bit is set and the base table
                                     provides
``spare_03_nor2_0`` (130.2, 17.7)    override enable and not that, into
                                     ``u_provider/_529_/A``
=================== ================ =========================================

The gate acts on the override enable input of the provider's redirect gate
(``u_provider/_529_``), which joins the compare late in the path, so the
compare path itself keeps its depth. The hit term comes from the result
registers of the tables.

Choice of spares
----------------

The and-or-inverts, the flop and the inverters come one to a cluster, so
each one taken opens a gap in the coverage of its kind. Four placements
were timed on the unrouted edits with estimated parasitics at SS and FF
(not committed as runs):

================================ ============ ================= ===========
And-or-inverts, register         New register AOI coverage      Outcome
                                 setup (ps)   (um, estimate)
================================ ============ ================= ===========
07, 12, 23, 16; flop at 16       -458.1       29.7              the queue
                                                                head's
                                                                nets at
                                                                754 ps slew
02, 10, 09, 16; flop at 16       +337.2       41.8              met
02, 10, 15, 08; flop at 08       +354.2       36.3              scan link
                                                                hold -19.1
                                                                ps at FF,
                                                                leaf buffer
                                                                36.4 um off
02, 10, 08, 15; flop at 16       +226.4       36.3              taken
================================ ============ ================= ===========

The clusters that keep every kind within 30 um lie 100 to 160 um from the
queue, and the taps of ``queue_head[0]``, whose nets already drive 14 and
19 loads, broke its timing there. The first mux stage therefore takes
cluster 02 beside the queue, whose loss alone leaves a cell 36.3 um from an
and-or-invert, and the others come from clusters whose loss costs no more.
The register sits at cluster 16, 10 um from a leaf buffer of the register
tree. No two clusters that are each other's nearest both lose a kind.

Routing
-------

The detailed router keeps the untouched wires and routes the 40 nets whose
pins changed, with the clock trunk held and guarded and the reserved tracks
blocked as in the routes of release 1.1. Four manual runs found the way:

#. With the access points of the first route and the fill in place, it
   stopped after 9.8 minutes in its third iteration: ``[ERROR DRT-1231] Pin
   u_history/buffer\[2\].entry_tag\[2\]$_DFF_P_/SI does not have access
   point``, on a net that the edits left alone.
#. With ``pin_access`` run again first, it stopped after 16.3 minutes on
   ``u_lookup/cycle2_valid$_SDFF_PP0_/D``. Both pins had a preferred access
   point in the database before and after ``pin_access``.
#. With the fill taken out for the route (the routes of release 1.1 ran
   before the fill), it stopped on the first pin again.
#. With the nets of both pins routed again too, it finished in 14.6
   minutes with the two guard markers of release 1.1 at bank 0, (24.44,
   70.87) um on M2.

The stage now runs in rounds: a round that stops on DRT-1231 names the pin
for the next one. ``make eco`` needed two rounds, the second with the net of
the first pin only, and left the same two markers. The fill goes back cell
by cell with its names, masters and places.

Result
------

``signoff run signoff/mannheim_bpu_eco.toml -j 8 --record`` ended in
``SIGNOFF PASS`` (29 passed; antenna, rebuilt, levels, faults and record not
applicable)::

  PASS  equiv        6 of 6 items passed, 69 s
  PASS  frozen       8 of 8 items passed, 102 s
  PASS  lvs          7 of 7 items passed, 165 s
  SIGNOFF PASS mannheim_bpu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The first run failed only ``frozen``, because its ``except`` named the
flop of cluster 10, and ``record``, for want of rows.

============================= ============ ============
Figure                        Release 1.1  ECO
============================= ============ ============
Cells added, removed, moved,  \-           0, 0, 0, 0
resized
Nets rerouted                 \-           146
Setup at SS                   +20.9 ps     +23.4 ps
Hold at FF                    +4.7 ps      +5.1 ps
Clock-pin slew at TT          56.1 ps      56.0 ps
Skew                          64.3 ps      64.3 ps
Latency                       302.8 ps     304.4 ps
Port skew                     35.4 ps      35.3 ps
IR drop                       1.05%        1.05%
Power                         50.2 mW      50.2 mW
============================= ============ ============

``make eco-paths`` read the changed paths on both databases:

================================= ======== ======== ======== ========
Path                              Setup SS Hold SS  Setup FF Hold FF
================================= ======== ======== ======== ========
``tage_redirect`` D, release 1.1  178.1    73.0     353.0    15.8
``tage_redirect`` D, ECO          180.7    72.1     353.7    15.3
new register D                    351.7    160.4    737.2    70.2
new register SI (functional mode) 1004.2   82.6     1068.7   36.8
================================= ======== ======== ======== ========

The new register's clock pin slew is 34.0 ps at SS. Every own check of the
ECO database passed: the four-state check of the patched RTL, SLVT 1.44%,
conformance ``reserved_tracks 0, trunk_off_layers 0, padding_lost 0``, the
chain trace with 4,337 flops in chains of 542 and one of 543, the scan shift
(2,055 bits back, 0 wrong), scan timing at SS, TT and FF with 4,337 of 4,337
``SI`` pins and 16 of 16 scan ports, and the spare list in its ECO mode.
``make eco-checks-cases`` showed the chain trace, both scan checks and the
spare list failing on their bad inputs.

The spare coverage left, by kind (``build/eco/flow/reports/spare_list.txt``):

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

Not done in this run: the release run's planted faults, which run with
``--release``, and the clean build of both databases from one clone.
