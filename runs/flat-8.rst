flat-8: flat timing of the top on layout e9, not complete
=========================================================

Flat timing in OpenSTA (``scripts/flat_timing.tcl``): the top's final
netlist with its eight tiles' netlists, each SPEF read for each copy, one
session a mode and corner, on layout e9 (``route-top-5``) and the tile of
``signoff-tile-6``. Each session reports, in order, the design, the port
budgets' reference, the parasitics, setup and hold over all paths, the
worst paths through the tiles' pins (crossings) and the paths between
registers; a session passes only once every section is written.

No session ended, so flat timing on these layouts is **open**:

- ``func_slow`` and ``func_fast`` ran inside the release run
  (``release-1.0``, fresh clone of ``6dce06f``) beside the top's whole run,
  two sessions side by side. After 86 minutes both were still in the
  crossings section, and the step was stopped so that the top's shift-mode
  drop could start and the release end in the session's time. make removed
  their unfinished reports; their logs were kept.
- ``shift_fast`` and ``capture_fast`` ran afterwards in the project's build
  folder, whose top netlist and SPEF have the same checksums as the
  release clone's, and were stopped at the session's end in the crossings
  section too.
- ``shift_slow`` and ``capture_slow`` were not run.

What the sessions reached (ps):

.. code-block:: text

   session        loaded nets without parasitics   setup worst   hold worst
   func_slow      0 (0 partly annotated)           +7.7          +32.7
   func_fast      0 (0 partly annotated)           +175.4        +8.3
   shift_fast     0 (0 partly annotated)           +448.7        +10.2
   capture_fast   0 (0 partly annotated)           +2260.0       +10.2

Every loaded net carries extracted parasitics in each session. Setup and
hold over all paths are met where they were reached; the sections through
the tile pins and between registers, which on layout h took most of each
session's 15 to 50 minutes (``flat-7``), did not end in 86 minutes beside
the top's whole run. The sessions need a run of their own, three side by
side with nothing else on the machine, as ``flat-7`` had.
