===================
Release 4.0 rebuilt
===================

Release 4.0 (level ``tmu_m6``, commit 5903be2) is rebuilt from the release
commit's own files in a tree of its own under the build folder, as releases
1.2 to 3.1 are, because release 4.1 lays the same netlist out again with
buffers at the pins. ``make release-4-0`` took the sources from the history,
ran the tree's own ``make final`` on the default eight threads in 7.5
minutes and ended with the release checksum::

  release: make final took 447 s, exit 0
  release: build/release_4_0/src/build/tmu_m6/final/tmu.def has the release sha256 ed87d83aa2a104ce5370ec8eb6ec5331cb135224585617cc8a4aca325f8b805c

The records of release 4.0 gave the checksum by its ends alone
(ed87d83a...805c), and the rebuilt DEF has both. The full checksum now
stands in ``flow/releases.mk``. ``make release-4-0-bad`` moved one cell by
one site in a copy of the DEF and saw the checksum fail.

No archive of release 4.0 is committed. The tree of 5903be2 holds the
archives of releases 1.2 to 3.1, so ``git archive`` of it is 116 MB and would
more than double the repository. In a checkout without the history the
rebuild stops with a message that names the missing commit.

Sign-off of the rebuilt tree
============================

Release 4.1 records its figures under the same level, so the row that
release 4.0's release run committed is kept as ``runs/signoff_4_0.csv``.
``make release-4-0-signoff`` runs the tree's ``make signoff`` with
``SIGNOFF_FLAGS=--record`` and compares the tree's record with that row figure
for figure (``flow/record_compare.py``; a record with one figure changed fails
it, ``make release-4-0-record-bad``). It ran once, on eight threads, in 37.5
minutes, beside the first layouts of release 4.1, and kept the checksum::

  SIGNOFF PASS tmu_m6: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
  record: 21 figures of tmu_m6 in build/release_4_0/src/runs/signoff.csv equal those of runs/signoff_4_0.csv

The lock is not applicable in the tree, which has no locked limits beside
it, and the record is written rather than compared. The release's own checks
all passed: the reset X check, the Vt mix of the netlist and of the routed
DEF (SLVT 19.23%), the scan chains, the clock report, the rules report, the
placement check, the Vt mix by unit, the abstract check of the committed and
the rebuilt LEF, the power breakdown (135.298 mW) and its planted faults, and
the hand-off set. The release run (``--release``) was not repeated.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.0
     - Rebuilt
   * - routed DEF sha256
     - ed87d83a...805c
     - ed87d83a...805c
   * - sign-off verdict
     - PASS, 29 passed (lock passed, record written)
     - PASS, 28 passed (no lock, record written and equal to the committed
       row)
   * - make signoff, wall time
     - 42.5 minutes (fresh clone)
     - 37.5 minutes (sources already built)
   * - power, sign-off; standard cells
     - 135.298; 43.690 mW
     - 135.298; 43.690 mW
   * - setup at SS; hold
     - +19.076; +9.142 ps
     - +19.076; +9.142 ps
   * - skew and insertion delay at SS
     - 33.1, 354.0 ps
     - 33.1, 354.0 ps
   * - cells synthesized, placed; cell area
     - 76,747, 90,094; 13,668.5 um2
     - 76,747, 90,094; 13,668.5 um2
   * - wire length
     - 709,965 um
     - 709,965 um
