===================
Release 4.1 rebuilt
===================

Release 4.1 (level ``tmu_m6``, commit 7cc8c6c) is rebuilt from the release
commit's own files in a tree of its own under the build folder, as release
4.0 is, because release 4.2 keeps its routed database and writes new timing
models from it. ``make release-4-1`` took the sources from the history, ran
the tree's own ``make views`` (the routed database and the six models) on the
default eight threads in 6.5 minutes, and compared the routed DEF with the
release checksum and each model with the file of the same name committed at
7cc8c6c::

  release: make views took 392 s, exit 0
  release: build/release_4_1/src/build/tmu_m6/final/tmu.def has the release sha256 6de45b650b7d8f06be1b5743b98dff601a32fb4ef0297d126a2987a0d7908af2
  release: tmu_SS_late.lib equals the release's (d02e3e996f5cf19339cc2afa520ef1a5a44c86764beb5793857e8cf77ea53bec)
  release: tmu_SS_early.lib equals the release's (5f0abbf604d8035be982da238884f7aa6de5d42b023526f92301dd1bab1030d5)
  release: tmu_FF_late.lib equals the release's (8fe884e17d67c6fe52d860699148fa1f567739db1353a5e3b2c9c74821d9d7c2)
  release: tmu_FF_early.lib equals the release's (791cc0445f510007240fc84cc0db143024549133f4a32395820d9184a6b3c0ca)
  release: tmu_TT_late.lib equals the release's (58127de242848d5d395ce533cf648d9c1c66886e7fbb679279297be3b22fc423)
  release: tmu_TT_early.lib equals the release's (671b66eb41b70c9ee43eb8ad4cbd4769fb35e39b6f8efd8bdd02880379996989)

The six checksums are those of release 4.1's hand-off manifest, which is kept
as ``views/release_4_1/manifest.txt``. ``make release-4-1-bad`` moved one cell
by one site in a copy of the DEF and changed the first table value of a copy
of ``tmu_FF_early.lib``, and saw both comparisons fail::

  FAIL: release: build/release_4_1/bad/tmu.def has sha256 7b0736b2...59e2, the release has 6de45b65...8af2
  FAIL: release: differs: tmu_FF_early.lib
  release-4-1-bad: the changed database and the changed model were detected

No archive of release 4.1 is committed, for the reason given for release 4.0
(Release 4.0 rebuilt): the tree is built from the history alone. Its
sign-off was not run again in the tree, since release 4.2 signs off the same
database.
