release-1.0: the release run, not reached
=========================================

Release 1.0 is not made. ``make signoff SIGNOFF_RELEASE=1`` started in a
fresh clone of commit ``929f61f`` with an empty build folder. The tile was
synthesized and laid out from the committed files (``make views-tile``, 6
minutes), and its whole run under the release bars failed one check,
``record``, since ``runs/signoff.csv`` still held the figures of the 1.92:1
tile (``signoff-tile-6``)::

   FAIL  record       21 of 22 items passed, 0 s
           fail power_mw: 7.3722, recorded as 7.1795 (within 0.144)
   SIGNOFF FAIL prs_tile (not signed off): 27 passed; failed: record

A release run compares each figure with the committed record, so it needs
a whole run without the bars on the same layout first, whose figures are
committed. The run was stopped before the top's whole run, and the
whole runs without the bars followed: ``signoff-tile-6`` (PASS, figures
recorded) and ``signoff-top-7`` (FAIL on a capture-mode hold item and the
stale bump points, and run without ``--record``, so the top's figures in
``runs/signoff.csv`` are still layout h's). The top's layout changed again after the
release commit (``route-top-4`` e8, commit ``9255798``), and its bump
points with it (commit ``3083e24``).

What a release run now needs: ``runs/signoff.csv`` with the figures of both
levels' whole runs on the layouts that the release builds, then ``make
signoff SIGNOFF_RELEASE=1`` in a fresh clone, about 4 hours on this machine
(tile 40 minutes, top about 2.5 hours, the top's layout and flat timing
beside the tile's run), then ``make handoff-only`` with
``HANDOFF_RUN=release-1.0``.
