CI run times and the pictures of release 1.1
============================================

CI steps side by side
---------------------

``make ci`` runs its steps through ``scripts/run_ci.py``. Two runs on this
machine were timed, each in a clone of the repository with an empty build
folder. The first ran the steps one after another (the runner before
``aa36140``) from 21:47 UTC on 24 December 2026 and was stopped in its 18th
step, the A1 trial. The second ran the runner of ``aa36140``, up to four
steps at once, each after the steps whose results it reads, with an empty
``HOME`` on a quiet machine, from 22:33 to 22:54 UTC.

.. list-table::
   :header-rows: 1

   * - Run
     - Steps passed
     - Wall time
   * - One step after another
     - 17 passed, stopped in the 18th (A1 trial)
     - 2,723 s (45 minutes) for the 17 steps
   * - Up to four at once, ``aa36140``
     - 23 of 23
     - 1,230 s (21 minutes)

The longest steps are the same in both runs:

.. list-table::
   :header-rows: 1

   * - Step
     - One after another
     - Side by side
   * - top function (lock, design, bench, mutants, coverage)
     - 664 s
     - 643 s
   * - A1 benches
     - 514 s
     - 494 s
   * - A1 stages
     - not reached
     - 482 s
   * - DR-5 assertion
     - 386 s
     - 415 s
   * - partition flow
     - 305 s
     - 307 s
   * - top flow
     - 300 s
     - 278 s

The end of the second run's log:

.. code-block:: text

   ci: top function: pass in 643 s, log build/ci/top_function.log
   23 passed, 0 failed in 1230 s
   real	20m50.840s

The total of one after another is the sum of the step times in the first
run's log, so the 45 minutes cover only the steps that it reached. The
runner's order was changed after that run, and the first run's commit is not
in its log. Neither run was repeated.

Release 1.2 steps
-----------------

With revision B0 the CI has 31 steps. A clean clone of commit ``9fa1944``
ran ``.ci/run`` with an empty ``HOME`` and an empty build folder from 02:43 to
03:16 UTC on 25 December 2026, at ``CI_JOBS`` 4, while a whole sign-off run of
the top and a study of the top's static drop ran on the same machine (a load of
about 18 on 15 cores):

.. code-block:: text

   ci: B0 partition flow: pass in 390 s
   ci: partition flow: pass in 543 s
   ci: B0 top flow: pass in 298 s
   ci: top flow: pass in 300 s
   ci: top function: pass in 810 s
   ci: A1 stages: pass in 603 s
   ci: hand-off constraints: pass in 210 s
   31 passed, 0 failed in 1940 s

The 32 minutes are within the 40 minutes allowed, though on a loaded machine.
The run was not repeated on a quiet one. Its final layouts of A0's partition
and B0's partition (GDS) and of both tops (DEF) are byte for byte the same as
those that the release 1.2 sign-off runs read (``release_1_2.rst``).

A second clean clone, of ``033745b`` (which adds the bump plan check against
the grid), ran from 04:02 to 04:34 UTC under the same load and passed 30 of 31
steps in 1,880 s. The A1 benches step failed although both benches failed on
their bad inputs as they must:

.. code-block:: text

   ERROR edge 6264 (trigger scenarios of tests/cases/top_gate.txt, A1 verdicts): stream 0 launched at edge 6263: ...
   a1-bad: FAIL, the trigger scenarios did not fail on a check
   ci: A1 benches: FAIL (exit 2) in 497 s, log build/ci/A1_benches.log
   30 passed, 1 failed in 1880 s

The bad run's log holds 40 error lines. The check pipes them through ``head
-3``, and with ``pipefail`` set for every recipe, ``grep`` cut off by
``head``'s exit failed the pipeline, depending on timing; the first run passed
with the same 40 lines. Commit ``3161e4a`` runs that recipe without
``pipefail`` (it has no other pipeline) and gives B0's bad input ``grep -m 3``
instead. ``make a1-bad`` and ``make b0-bench-bad`` then passed once each in the
same clone. A third clean clone, of ``2b19b70`` with the fix, ran from 04:42
to 05:12 UTC, with a whole top sign-off run sharing the machine for its first
14 minutes, and passed every step:

.. code-block:: text

   ci: A1 stages: pass in 498 s, log build/ci/A1_stages.log
   31 passed, 0 failed in 1804 s

After the release commit, a clean clone of ``76dec38`` (32 steps: B0's bump
plan check against B0's own grid, and the A1 stages step with the spare
coverage of A1's layouts) ran ``.ci/run`` with an empty ``HOME`` and an empty
build folder from 08:50 to 09:15 UTC on 25 December 2026, at ``CI_JOBS`` 4,
while ``make signoff-b0`` of the release ran its own checks on the same
machine for its first 10 minutes:

.. code-block:: text

   ci: top function: pass in 610 s, log build/ci/top_function.log
   ci: A1 stages: pass in 401 s, log build/ci/A1_stages.log
   ci: B0 bump plan: pass in 26 s, log build/ci/B0_bump_plan.log
   ci: hand-off constraints: pass in 149 s, log build/ci/hand-off_constraints.log
   32 passed, 0 failed in 1459 s

Its final layouts of both partitions (GDS), both tops and A1's top (DEF) are
byte for byte those of the release's clean ``make signoff`` and ``make
signoff-b0`` (``release_1_2.rst``).

Pictures
--------

The committed pictures of the routed partition and top were drawn again on
25 December 2026 from the GDS files of the clean ``make signoff`` of release
1.1 (commit ``4942088``), with the options of ``make partition-picture`` and
``make top-picture``, into a folder of their own:

.. code-block:: text

   picture: build/checks/pictures/awg_partition.png, 420 x 1056 pixels, 15 layers hidden
   picture: build/checks/pictures/awg_top.png, 1400 x 462 pixels, 20 layers hidden
   b7abe2d08b177e4eb82892993b09d44a71c1de40c6de1f2241fbdbf1b642a013  build/checks/pictures/awg_partition.png
   c46cbd359fb3a00d5f6495f9abe4de5bc8c826ff0bd728efbff491165591732f  build/checks/pictures/awg_top.png
   b7abe2d08b177e4eb82892993b09d44a71c1de40c6de1f2241fbdbf1b642a013  doc/images/awg_partition.png
   c46cbd359fb3a00d5f6495f9abe4de5bc8c826ff0bd728efbff491165591732f  doc/images/awg_top.png

Both pictures are byte for byte the same as the committed ones. The drawing
took 8 s for the partition and 26 s for the top.
