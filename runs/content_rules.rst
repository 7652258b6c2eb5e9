Content rules
=============

The make rules used to compare dates, and most stages named ``tools/tools.mk``,
``flow/platform.mk`` or ``flow/layout.mk`` among their inputs. An edit of
``tools/tools.mk`` that changed no rule therefore resynthesized and laid out
every level again, and so did a touch of any script or RTL file. The rules now
name content stamps from ``flow/content.mk`` instead. ``$(call content,FILES)``
gives a stamp per file that is rewritten only when the file's hash changes,
and ``$(call content_command,TARGET,COMMAND)`` gives a stamp of the stage's
command without its thread counts. Make reads a stamp's date again after its
recipe, so an unchanged stamp stops the rebuild of what follows it.

Full build
----------

The rules, written on top of commit 2277594, built ``make
ldpc_top_reduced-route LAYOUT_THREADS=4 SYNTH_THREADS=4`` from an empty build
folder in 7 min 8 s, with exit code 0. Both bump files came out identical to
the committed ones. Dry runs (``make -n``) with the old and the new rules printed the same tool commands for this target and for
``equivalence``, ``equivalence-placed-LEVEL``, ``snapshot-synth``,
``handoff``, ``checks`` and ``checks-test``. They differed only in the folder
of the checkout and in one repeated ``BUILD_DIR`` of the same value in the
routed top's picture.

Touched and changed inputs
--------------------------

Each case below was followed by ``make --trace ldpc_top_reduced-route`` with
the same thread counts. The date rules were asked with ``make -n --trace`` in
a scratch clone of commit 2277594 that held a copy of the same build. Its two
bump files were touched first, since their checkout dates lay before the build,
and the clone was then up to date (``make -q`` exit code 0) before each touch.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Change
     - Date rules, targets rebuilt
     - Content rules, stages run
   * - None
     - 0
     - 0, in 1.3 s
   * - ``touch rtl/engine/ldpc_engine_lane.sv``
     - 28
     - 0
   * - ``touch flow/layout.mk``
     - 37
     - 0
   * - ``touch tools/tools.mk``
     - 40
     - 0
   * - ``touch flow/stages/grt.tcl``
     - 31
     - 0
   * - A comment and an unused variable appended to ``tools/tools.mk``
     - not asked
     - 0
   * - A comment line in ``tools/synth.tcl``
     - not asked
     - 3 syntheses, netlists identical, nothing after
   * - A comment line in ``flow/stages/views.tcl``
     - not asked
     - 6 view sessions, views identical, nothing after
   * - ``GDS_ALLOW_EMPTY`` changed in ``flow/layout.mk``
     - not asked
     - 4: both partitions' GDS, the reduced top's GDS and its band check

With the date rules, a touch of ``tools/tools.mk`` started with::

    tools/tools.mk:42: update target 'build/ldpc_top/synth/ldpc_top.v' due to: tools/tools.mk
    tools/tools.mk:42: update target 'build/ldpc_engine/synth/ldpc_engine.v' due to: tools/tools.mk
    flow/layout.mk:84: update target 'build/ldpc_engine/floorplan/ldpc_engine.odb' due to: build/ldpc_engine/synth/ldpc_engine.v

and ended 40 targets later with the reduced top's band check. With the content
rules the same touch hashed the 92 committed inputs and ran no stage. A comment
in the synthesis script reran the three syntheses in 12.8 s::

    tools/tools.mk:47: update target 'build/ldpc_top/synth/ldpc_top.v' due to: build/content/tools/synth.tcl.md5
    content: tools/synth.tcl changed

and the three netlists kept their MD5 sums, so no layout stage ran. A comment
in the views script reran the six view sessions in 23 s, and every ``.lib``,
``.lef`` and ``.latency`` file kept its sum, so the top's floorplan did not
run. A new ``GDS_ALLOW_EMPTY`` changed only the GDS commands, and the merged
partitions' GDS were not byte-identical to the ones before, so the reduced
top's merge and band check followed. Each script and setting was then
reverted, which reran the same stages once more, and a last run ran nothing.
None of these edits was committed.

Snapshot ECO
------------

The branch was then moved onto the snapshot ECO's rules of release 1.1, and
their stages were given the same stamps. A run of ``make
ldpc_top_reduced-route`` on the moved branch ran nothing, and ``make -n``
printed the same tool commands as the release 1.1 rules for both revisions'
routes, their placed-netlist equivalence, ``checks``, ``checks-test`` and
``handoff``. ``make ldpc_top_snapshot-route ldpc_top_reduced_snapshot-route``
then built the patched copy, its synthesis and both revisions in 5 min 7 s,
with exit code 0 (1,071 cells added to the base revision, 0 M7 shapes in the
reserved bands of either). A touch of an RTL file, ``eco/snapshot.mk``,
``eco/snapshot/route.tcl``, ``eco/snapshot/rtl.patch``,
``eco/functional_patch.py``, ``tools/tools.mk`` and ``flow/layout.mk`` together
ran nothing on all three targets. A comment line in ``eco/snapshot/changes.py``
reran the two change counts alone, and so did its revert.

The branch was moved once more onto a fix of ``eco/functional_patch.py``, a real
change of content. The next run of the three targets reran the eight stages of
each revision from its patch onwards, since each stage's output changed, and
ran nothing of the base or reduced tops. The run after it ran nothing.

Costs and limits
----------------

A run with nothing to do hashes every committed input of the target (92 files
for ``ldpc_top_reduced-route``) and takes about 1.3 s. A built file that a
stage rewrote with the same bytes stays newer than its stamp, so later runs
hash it again (11 files after the cases above, the netlists and views).

``make -q`` now always exits with 1, because the stamps of committed inputs
hang on ``FORCE``. Use ``make --trace`` and read the lines outside
``build/content``, or ``make -n``. A dry run (``make -n`` or ``-q``) leaves a
changed command stamp alone and names ``FORCE`` instead, so that it shows the
rerun without making the next real run repeat it. That rule came after the
cases above and was checked with two runs that ran nothing, one of them after
a dry run with another ``GDS_ALLOW_EMPTY``. ``.NOTINTERMEDIATE`` keeps the built files that only a stamp names, and needs
GNU make 4.4 (4.4.1 is installed).

Test
----

A test that ran a chain of two stages with ``flow/content.mk`` was written
while the rules were made, and then taken out of the repository, since the
project does not keep tests of its build scripts. It passed 14 of 14 checks: touched inputs, scripts
and make file, a comment in the make file and another thread count ran nothing.
A comment in the input reran the first stage alone, and a changed input, a
changed command and a changed input dated back an hour reran both. A dry run
with another command left the next build with nothing to do. The same chain
with plain prerequisites is run as the bad input, and it went wrong at five
steps (the touched input first). Given that plain file in place of
``flow/content.mk``, the test failed with 9 passed and 5 failed.

Not checked
-----------

- ``make signoff``, any sign-off run and the check targets that read sign-off
  results were not run. They were only compared in a dry run, as above.
- ``make handoff``, the equivalence checks, the drop estimates and the
  pictures were not run.
- The stamps were not tried on a change that alters a stage's output in the
  middle of the layout chain, which would rerun the stages after it.
- No parallel build (``make -j``) was tried.
- A file that changes while make runs was not tried.
