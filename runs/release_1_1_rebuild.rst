Rebuild of release 1.1
======================

Release 1.1 is the patched layout of run 23, built from e10faac. Since the fix of review
row P17 is now folded into ``rtl/`` and ``tb/``, release 1.1 can no longer be built from
the main tree's sources, so ``make release-1.1`` rebuilds it from its own commit, 4e920ff,
named in ``eco/release-1.1.commit``. That commit is the last of release 1.1. It differs
from e10faac only in documents and in one line of its make rules that names an output of
the ECO stage.

The target extracts the commit's tree with ``git archive`` into ``build/release-1.1/src``
and runs that tree's own ``make release-1.1`` there. In that tree ``build/release-1.0`` is
a link to the main tree's ``build/release-1.0``, so release 1.0 is rebuilt once, by
``make release-1.0``, and the 1.1 tree's own ``release-1.0`` step finds it built and
does nothing. The 1.1 tree looks up the 1.0 commit with git, so it is given this clone's
repository. ``build/eco`` is then linked to the 1.1 tree's ``build/eco``, where the
checks and ``signoff/awaji_chip_eco.toml`` read the patched layout, its netlist and its
sources.

The rebuild
-----------

Run 24 is ``SIGNOFF_FLAGS=--release SIGNOFF_CORES=8 make signoff`` from a clean clone of
8fa5bd2, in which ``rtl/`` and ``tb/`` already carry the fix. Release 1.0 took 863 s and
release 1.1 122 s. ``scripts/compare_builds.py`` then compared the results with run 23's
build:

.. code-block:: text

   $ python3 scripts/compare_builds.py RUN23/build RUN24/build eco/synth/awaji_chip.v \
       eco/flow/12_eco.def eco/flow/final.def eco/flow/final.gds \
       release-1.0/src/build/synth/awaji_chip.v release-1.0/src/build/flow/final.def \
       release-1.0/src/build/flow/final.gds
   PASS eco/synth/awaji_chip.v: 7,942,953 bytes, identical
   PASS eco/flow/12_eco.def: 171,912,544 bytes, identical
   PASS eco/flow/final.def: 171,912,544 bytes, identical
   PASS eco/flow/final.gds: 19,195,331 records equal, 547 dated records masked
   PASS release-1.0/src/build/synth/awaji_chip.v: 7,945,405 bytes, identical
   PASS release-1.0/src/build/flow/final.def: 171,916,174 bytes, identical
   PASS release-1.0/src/build/flow/final.gds: 19,193,752 records equal, 547 dated records masked
   compare-builds: 7 of 7 equal

A plain ``cmp`` of the two patched GDS files finds 3,282 bytes apart, all in the dates of
the BGNLIB and BGNSTR records. The compare was seen to fail on a copy of the patched GDS
with one byte of an XY record changed ("record 9585074 differs"), on a DEF with one
character changed and on a missing netlist.

Of the 149 files in run 23's ``build/eco/src``, ``synth`` and ``flow``, 137 are
byte-identical, the patched sources, ``design.json``, the ECO's change and timing reports,
``spares_in_use.txt``, the scan report and every SPEF among them. The twelve others are
the synthesis log and report (run time, memory, and the output folder in a checksum
line), the ECO, extraction and timing logs (run times and memory) and the two GDS files
(dates). The patched database ``12_eco.odb`` is byte-identical too.

A second ``make release-1.1`` took 1.6 s and rewrote no file. With a commit file naming a
commit that the clone lacks, the target stops with

.. code-block:: text

   release-1.1: commit 0123456789abcdef0123456789abcdef01234567 is not in this clone (shallow?); clone the repository in full

and in a clone made with ``git clone --depth 1`` it stops one step earlier, at release
1.0's commit, with the same message.

Sign-off
--------

The same run then went on as ``make signoff`` does, on the rebuilt layout: the floorplan,
finish, clock tree, scan shift, reset, SFD latency, IR at MBIST, MBIST and self-test steps,
``signoff run --release`` on ``signoff/awaji_chip_eco.toml`` with 8 cores, the port
comparison and ``make handoff``. All 14 steps passed in 87 minutes:

.. code-block:: text

   PASS release-1.0 (863 s)
   PASS release-1.1 (122 s)
   ...
   PASS signoff (3900 s)
   SIGNOFF PASS awaji_chip_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS ports (38 s)
   PASS handoff (41 s)
   14 passed, 0 failed

Of sign-off's 118 figures, 117 equal run 23's, and the other is the bench's run time
(``rtl_simulation_s``, 38.4 s against 43.3 s). Among them are setup +0.197 ns, hold +0.072 ns, 0 cells
added or moved, 57 nets rerouted, and the record check passed 22 of 22. The port
comparison passed 204 of 204, and the hand-off views were built and read back.

Not checked
-----------

* The rebuild is exact with the tool versions in ``tools/README.rst``. Other versions
  were not tried.
* The stamp holds only the commit, so a file edited in ``build/release-1.1/src`` after
  the extraction is not noticed by the target; the 1.1 tree's own stamps rerun the stages
  that read it.
