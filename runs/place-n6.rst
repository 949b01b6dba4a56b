place-n6: first placement at six tagged tables
==============================================

The first full-size run took the design with ``NUM_TAGGED`` = 6 through
synthesis, scan replacement, floorplan, power grid and placement at 850 MHz.
Its purpose was to count the cells and to see whether the pipeline of the
plan meets the clock once placed.

Synthesis and scan replacement gave 3,310 um2 of cells against 11,387 um2 of
macros, so the core came out at 237.6 um by 118.8 um at 52.1%. The placed
design held 23,826 cells without taps, which is far below the planned 48,000
instances::

  report: 3_place setup WNS 2.7 ps, TNS 0.0 ps (slow); hold WNS -8.8 ps (fast), 27.9 ps (slow)
  report: 23826 placed cells without taps
  report:   u_history      9463
  report:   u_update       3204
  report:   bank[0]        1504

The history unit dominates. Its six 512:1 taps on the ring and the fold
registers account for most of it. Each tagged bank costs about 1,450 cells,
so seven tables come nearest the planned size, and the next run takes
``NUM_TAGGED`` = 7. The design is still about a third below the plan with
seven tables, because the plan's estimate counted hold buffers on every macro
input and wider per-table registers than the RTL needs.

Timing was met at placement. The worst paths start at ``req_flush_tag``
(590 ps input budget) and end at the fold registers of the history unit,
through the flush compare and the squash of the insertion. The clock tree
stage of the same run closed with a setup WNS of -4.5 ps (``redir_valid``
into the folds) and a hold WNS of 0.7 ps.

Not checked in this run: routing (started, not used), the sign-off timing
with extracted parasitics.
