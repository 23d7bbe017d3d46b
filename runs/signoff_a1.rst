Sign-off of revision A1
=======================

Revision A1 is built by the ECO stages ``make partition-a1`` and ``make
top-a1`` on the final A0 databases of the build that was signed off at commit
``49c0540`` (the same content as ``build/awg_*`` at ``9cadf46``). Each whole
run below used its own configuration (``signoff/awg_partition_a1.toml`` and
``signoff/awg_top_a1.toml``) with the same locked limits as A0, a ``[frozen]``
table on A0's final database and A1's own goals, one run at a time, with
``--record``. These runs were made from the working tree, not from a clean
checkout; the section Later runs gives the clean run.

.. list-table:: Whole runs
   :header-rows: 1
   :widths: 20 18 62

   * - Level
     - Verdict
     - Notes
   * - ``awg_partition_a1``
     - SIGNOFF PASS
     - 29 checks pass. A run before it failed only the record check, because
       ``runs/signoff.csv`` had no row for A1 yet.
   * - ``awg_top_a1``
     - SIGNOFF PASS
     - 30 checks pass, about 32 minutes. A run before it, whose bench configuration
       held the core probes, failed the design, gatesim, mutants, power and
       IR checks on them, and levels on the partition's failed record.

.. code-block:: text

   SIGNOFF PASS awg_partition_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS awg_top_a1: 30 passed; not applicable: antenna, rebuilt, faults, record

Frozen layout and goals
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``awg_partition_a1``
     - ``awg_top_a1``
   * - Placement, clock tree, base layers, pins, pin order, outline, V0
     - 0 changes
     - 0 changes
   * - Cells added, removed, moved, resized
     - 1, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets routed again
     - 4
     - 9
   * - Setup WNS at SS, hold WNS at FF
     - +20.9 ps, +9.6 ps
     - +11.6 ps, +9.4 ps

The one cell counted as added at the partition is the spare tie-high, whose
output had no net in A0; the base-layer check finds it in its A0 place, and the
goal allows that one cell with its reason in the configuration. The sign-off
command has no figure for the gate count of a change, so the ECO stage's own
check holds it (1 gate at the partition, 3 at the top, at most 30).

Checks of the project
---------------------

* Equivalence of each stage netlist with the A1 RTL (``make
  partition-a1-equiv top-a1-equiv``): EQUIVALENT, exit 0, at both levels. A
  netlist with the change undone ends NOT-EQUIVALENT, exit 1.
* A0-to-A1 layout comparison (``make xor-a1``): no difference below M1 at
  either level; 55 differences on M1 and above at the partition (M2 22, M3 15,
  M4 3, V1 6, V2 7, V3 2) and 860 at the top (M2 to M7, V1 to V6).
* Both testbenches on the A1 RTL (``make a1-bench``): 24 of 24 runs pass,
  with DR-5 checked at the top; ``make a1-bad`` fails them on the old gate and
  on A0's rounding.

Later runs
----------

The runs above came from the working tree. ``make signoff`` now runs A1 after
A0, and one run of it from a clean checkout of commit ``9a98841`` is recorded
in ``release_1_0.rst``, with flat timing of A1 and the hand-off folders.
