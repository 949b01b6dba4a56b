Release procedure
=================

A release of Mannheim-BPU is one commit of the repository. Its layout,
netlists and hand-off views are rebuilt from that commit alone, and the
commit already holds the records that its sign-off run compares against.
You need the machine's ``signoff`` command, the tools named in the README
and 8 free cores.

Steps
-----

#. Commit the records first. ``runs/signoff.csv`` holds the figures of the
   run that the release reproduces, ``signoff/pending`` lists every open item
   (or is empty), and the README's targets table and status name that run.
   The working tree must be clean, since the hand-off manifest names the
   commit as ``git describe --dirty`` gives it.
#. Clone that commit into a new folder with an empty build folder::

     git clone <repository> release && cd release && git checkout <commit>

#. Build and sign off without ``--record``, so that the record check of the
   command compares the new figures with the committed ones::

     make signoff NUM_THREADS=8

   This builds the database from the sources, runs the sign-off
   configuration ``signoff/mannheim_bpu.toml`` and the own checks. The run
   must end in ``SIGNOFF PASS`` with every own check passed, and make must
   exit with 0.
#. Run the release bars and the planted faults on the same build folder::

     signoff run signoff/mannheim_bpu.toml --release -j 8

#. Collect the hand-off folder::

     make handoff

   ``build/handoff/MANIFEST.txt`` must name the commit without ``-dirty``
   and give the database digest.
#. Compare the build with the previous release: the sha256 of
   ``build/flow/6_final.odb`` and ``build/flow/6_final.v``, and of the GDS
   without its time stamps (``scripts/gds_digest.py build/flow/6_final.gds``).
   Where a digest differs, the record says what differs and why.
#. Record the runs in ``runs/release-<version>.rst`` in a following commit,
   and name the release commit in the README, with the previous release and
   its caveats.

A release is named by its commit. The repository carries no tags, so the
README and the records never name one.

Sign-off figures are judged at 8 threads, at which the flow repeats exactly.
A build at another thread count routes differently and is not the release.
