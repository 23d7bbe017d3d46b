Release 1.0: sign-off of both revisions
=======================================

One ``make signoff`` ran from a clean checkout of commit ``9a98841`` with an
empty build folder, on this machine, from 05:56 to 07:45 UTC on 2026-12-24
(110 minutes). It rebuilt both levels of A0 from the RTL to GDS, ran the
sign-off command whole on ``awg_partition`` and then on ``awg_top``, built A1
by the ECO stages on A0's final databases, ran the sign-off command whole on
``awg_partition_a1`` and then on ``awg_top_a1``, one run at a time with
``--record``, and then the project's own checks of A0 and of A1. Every step
passed and make ended with exit 0. The recorded figures equalled those in
``signoff.csv``, which the run left unchanged.

A first run of ``make signoff`` from a clean checkout of the commit before it
(``d00b1fe``) passed A0 at both levels and then failed ``awg_partition_a1`` on
the design, bench, coverage, mutant, gate-level, RTL, macro, power, IR and
goal checks: the A1 design descriptions read the A1 copy of the RTL, which
only ``make a1-rtl`` writes, and ``make signoff`` did not run it. Commit
``9a98841`` adds it, and changes nothing else that the run reads.

The final GDS of both A0 levels is byte for byte the one of the A0 sign-off
run at ``49c0540`` (``signoff_a0.rst``).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS awg_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS awg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS awg_partition_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS awg_top_a1: 30 passed; not applicable: antenna, rebuilt, faults, record

Figures of the sign-off runs
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``awg_partition``
     - ``awg_top``
     - ``awg_partition_a1``
     - ``awg_top_a1``
   * - Setup WNS at SS
     - +20.9 ps
     - +11.6 ps
     - +20.9 ps
     - +11.6 ps
   * - Hold WNS at FF
     - +9.6 ps
     - +9.4 ps
     - +9.6 ps
     - +9.4 ps
   * - Port skew
     - 24.7 ps
     - 7.8 ps
     - 24.7 ps
     - 7.8 ps
   * - Clock slew at TT
     - 29.6 ps
     - 28.0 ps
     - 29.6 ps
     - 28.0 ps
   * - Static IR drop
     - 0.67%
     - 1.86%
     - 0.67%
     - 1.86%
   * - Power
     - 102.3 mW
     - 824.9 mW
     - 102.3 mW
     - 824.9 mW
   * - Die area
     - 28,162 um2
     - 260,420 um2
     - 28,162 um2
     - 260,420 um2
   * - Router and DRC violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - Bench: lines, branches
     - 100%, 97.7%
     - 100%, 98.9%
     - 100%, 97.7%
     - 100%, 98.9%
   * - Mutants caught, all and control
     - 96.7%, 90%
     - 96.7%, 80%
     - 96.7%, 90%
     - 96.7%, 80%
   * - Channel rate; trigger to first frame
     - 88.152 MS/s
     - 88.152 MS/s; 44 cycles, spread 0
     - 88.152 MS/s
     - 88.152 MS/s; 44 cycles, spread 0
   * - Cells added, removed, moved, resized
     -
     -
     - 1, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets routed again
     -
     -
     - 4
     - 9

The one cell counted as added at ``awg_partition_a1`` is the spare tie-high,
whose output had no net in A0; its configuration allows that one with the
reason (``signoff_a1.rst``). The frozen check of both A1 runs found placement,
clock tree, base layers, pins, pin order, outline and V0 unchanged.

Own checks in the same run
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - Flat timing, A0 (``make flat-timing``)
     - pass: func setup +14.1 ps at SS, hold +9.9 ps at FF; shift hold +9.9 ps
       at FF; the bad input fails
   * - Flat timing, A1 (``make flat-timing-a1``)
     - pass, every figure equal to A0's
   * - A1 trials (``make a1-trial``)
     - pass: rounding 1 spare, +83.9 ps setup at SS, +88.3 ps hold at FF;
       busy gate 3 spares, +30.6 and +31.6 ps; 0 cells moved, 0 clock nets
       changed, 0 router violations; the bad report fails
   * - Equivalence of A0 (``make partition-equiv top-equiv``)
     - EQUIVALENT at both levels
   * - Scan shift and four-state (``make *-scan-sim *-xcheck``)
     - pass: 10 chains of at most 749 flops in the partition, 83 chains of at
       most 830 at the top
   * - Flow results (``make flow-results``)
     - pass at both levels' final stage; the bad case fails
   * - Top floorplan (``make top-check``)
     - 11 of 11 pass; the misplaced cell fails
   * - Spare coverage (``make spare-coverage``)
     - pass: partition 1,798 squares of logic and top 32, none bare; spares
       2.45% and 5.75% of the cell area; the bare case fails
   * - Clock across levels (``make clock-levels``)
     - pass: ``clk`` +2.4 ps and ``axi_clk`` +17.7 ps at SS, +6.0 and
       +6.5 ps at FF; skew 39.7 ps at SS and 23.7 ps at FF over 61,580
       registers; both bad inputs fail
   * - DR-5 (``make dr5-bench dr5-bad``)
     - the twelve top runs with the core probes pass; the forced second
       action fails on the DR-5 assertion
   * - A0-to-A1 layout comparison (``make xor-a1``)
     - pass: nothing below M1 differs at either level; 55 differences on M1
       and above at the partition and 860 at the top (reports in ``xor/``);
       the moved cell, the stray layer and the cut file are rejected
   * - Equivalence of A1 (``make partition-a1-equiv top-a1-equiv``)
     - EQUIVALENT at both levels; each stage netlist with the change undone
       ends NOT-EQUIVALENT. The summary lines are in ``tools/logs/equiv_a1.txt``
   * - A1 benches (``make a1-bench a1-bad``)
     - 24 of 24 runs pass on the A1 RTL, the top's with the core probes; the
       trigger scenarios fail on the old gate and the ties on A0's rounding
   * - Hand-off (``make handoff``)
     - four folders, ``build/handoff/{A0,A1}/{awg_partition,awg_top}``, of 13
       views each with ``SHA256SUMS``

Release bars
------------

After that run, the sign-off command ran once more at each level with
``--release`` (the release bars, under which nothing may be open), on the same
build in the same checkout of ``9a98841``, one whole run at a time, each with
its own output folder and without ``--record``, from 08:14 to 09:42 UTC:

.. code-block:: text

   SIGNOFF PASS awg_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS awg_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS awg_partition_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS awg_top_a1: 31 passed; not applicable: antenna, rebuilt, faults

Under the release bars the record check compares the figures with
``signoff.csv`` and passes, so each level counts one check more. ``make
signoff`` does not run the release bars.

Not run here: any run on another machine.
