Release 1.3
===========

Release 1.3 of Mannheim-BPU is commit ``d126db6``. Its layout is that of run
``route-n7-13``: the release 1.3 sources (base override disable in the RTL,
a checkpoint write buffer of five entries, a restore of the reset history
that clears the ring, and a dropped update's read that leaves the
checkpoint port to the buffer), laid out in the outline, pins, macro places
and power grid of release 1.1, with the far sinks of long leaf nets split
off beside their leaf buffer and the timing ECO in up to three rounds. The
commit held its own records, ``runs/signoff.csv`` and the README's figures
of ``route-n7-13`` and an empty ``signoff/pending``, and the runs below
followed ``doc/release.rst``.

Runs
----

Every run of this section used one clean clone of ``d126db6`` with an
empty build folder, on 8 threads.

#. ``make signoff NUM_THREADS=8`` (no ``--record``) built every stage from
   synthesis to the hand-off views, ran the sign-off command and then the
   own checks, and exited with 0, in 132 minutes in all. The trunk
   converged in two mend rounds, and the timing ECO buffered 52 endpoints
   in its first round and 8 in its second, as in ``route-n7-13``. The
   command ended in ``SIGNOFF PASS``, and its record check compared every
   main figure with the committed ``runs/signoff.csv``::

     PASS  record       19 of 19 items passed, 0 s
     SIGNOFF PASS mannheim_bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   Every own check passed: four-state, start utilization 52.36%, SLVT share
   2.91% of 30,942 standard cells, scan shift through 8 chains of 573,
   conformance with ``reserved_tracks 0, trunk_off_layers 0,
   padding_lost 0``, scan timing at SS, TT and FF with 4,584 of 4,584 ``SI``
   pins and 16 of 16 scan ports, and the spare list (26 clusters, every
   logic cell within 27.6 um of one). The six model checks and the view
   check passed inside ``make views``.
#. ``signoff run signoff/mannheim_bpu.toml --release -j 8`` on the same build
   folder applied the release bars and planted the nine own-check faults. It
ended in ``SIGNOFF PASS`` (30 passed; frozen, antenna, rebuilt and levels
not applicable) in 12 minutes, and each fault made its own check fail::

     PASS  faults       9 of 9 items passed, 88 s
     PASS  record       19 of 19 items passed, 0 s
     SIGNOFF PASS mannheim_bpu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

#. ``make handoff`` collected the hand-off folder, 29 files. The manifest
   names the clean commit and the database::

     Commit:      d126db6
     Database:    build/flow/6_final.odb (162967252 bytes, sha256 b5f6ce03e7b70cdd..., written 2026-12-27 02:47:00)
     Conformance: PASS (reserved_tracks 0, trunk_off_layers 0, padding_lost 0; each count must be zero)

   ``make integration-figures`` on that build passed and gave the figures of
   the integration notes.

Database
--------

============== ==================================================================
File           sha256
============== ==================================================================
6_final.odb    ``b5f6ce03e7b70cdd151975f416b7a2a8c93867abb3e392a9004639ddee1d68e0``
6_final.v      ``455a314a52583440741b5f70162cbbc9b6a876a641d43fb531aa6210a9efd9d4``
6_final.gds    ``ffd79c5257dac9f5a980cc929cd56d9f3c3a7feb9bb2c2f1506082cc1ba58efe``
============== ==================================================================

The GDS digest is that of ``scripts/gds_digest.py``, with the 149 time stamps
cleared. The three files are byte for byte those of run ``route-n7-13`` in the
development build folder. Every stage differs from release 1.2, whose
sources and flow are older, so no digest is shared with it.

Figures
-------

The sign-off figures are those of ``route-n7-13`` (README): setup +36.1 ps
at SS, hold +3.2 ps at FF (+7.1 ps at SS, +6.7 ps at TT), clock-pin slew
53.8 ps at TT, port skew 42.2 ps, IR drop 1.05%, power 50.5 mW, die
33,730.1 um2, 30,942 logic cells, 521 hold buffers, and 3 as the fewest
lookups in 4 cycles, counted in every window from the first update of each
stream.

After the hand-off, on the same build, ``make model-case`` failed as it must
on the SS functional views computed without the derates (423 arcs, up to
25.4 ps optimistic, setup at ``redir_valid``), and ``make views-case``
failed each of its eight damaged view sets as it must. The hand-off was not
read back into a top-level design.
