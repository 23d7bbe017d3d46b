Release 1.2: A0 laid out again, and revision B0
===============================================

Release 1.2 lays A0 out again under the exact spare rule (``spare_coverage_exact.rst``)
with the channel mouths of the partition kept free of logic at placement
(``partition_congestion.rst``), and adds revision B0, the 1.5 GHz speed grade,
whose RTL is A1's (``b0_partition_study.rst``, ``b0_top_study.rst``,
``b0_top_closure.rst``). This record holds the sign-off runs made so far. The
release's clean ``make signoff`` and ``make signoff-b0`` have not run yet.

How the runs were made
----------------------

The runs are not one clean ``make signoff``. The two partitions were built by
the flow at commit ``a2b6686`` and B0's top at ``9fbf8fe`` on B0's partition views; A0's top was built
from A0's partition at ``ee8a301``. The sign-off command then ran whole, one
run at a time with ``--record`` and seven cores, in one checkout: at
``ee8a301`` for both partitions, and for A0's top, whose run began there while
the checkout moved to ``9fa1944`` about five minutes into it (the commits
between change only B0's top, the route stage's hook and records), and at
``9fa1944`` for B0's top. A clean clone of
``9fa1944`` built every level again in CI (``ci_timing.rst``), and its final
layouts are byte for byte the same as those signed off here:

.. code-block:: text

   awg_partition/7_final.gds     b10c94f4aad26d1f  (CI)  b10c94f4aad26d1f  (sign-off)
   awg_partition_b0/7_final.gds  d2faf26cadf47584        d2faf26cadf47584
   awg_top/7_final.def           dd1a4936c8f39af0        dd1a4936c8f39af0
   awg_top_b0/7_final.def        b60de64cc0f8225d        b60de64cc0f8225d

A1 was built by its ECO stages on the new A0 (``make partition-a1 top-a1``) and
checked in CI. Its partition was signed off again from 05:13 to 05:36 UTC in
the same checkout: +23.4 ps setup at SS and +9.9 ps hold at FF as in A0, the
frozen placement, clock tree, base layers, pins and outline with 0 changes, one
spare tie-high counted as added and 4 nets routed again. ``awg_top_a1`` has not
been signed off again.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS awg_partition_b0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS awg_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS awg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS awg_top_b0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS awg_partition_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The runs took 19 minutes (``awg_partition_b0``, 01:51 to 02:10 UTC on
25 December 2026), 16 minutes (``awg_partition``, 02:10 to 02:26) and 76
minutes (``awg_top``, 02:26 to 03:42, 75 of them in the design rule check)
and 74 minutes (``awg_top_b0``, 03:42 to 04:56, 74 in the design rule check),
with CI runs and a study of the top's static drop sharing the machine. The
records of all four runs are in ``signoff.csv``; its ``awg_top_a1`` rows are
still those of release 1.1.

Figures of the sign-off runs
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``awg_partition``
     - ``awg_top``
     - ``awg_partition_b0``
     - ``awg_top_b0``
   * - Period
     - 709 ps
     - 709 ps
     - 666 ps
     - 666 ps
   * - Setup at SS
     - +23.4 ps (``u_farrow.fraction`` into ``sum_s4``)
     - +32.6 ps (``trig_set[1]``)
     - +25.4 ps (``load_valid`` into ``load_addr_q``)
     - +22.7 ps (``ack_toggle`` into ``s_axi_rdata``)
   * - Hold at FF
     - +9.9 ps
     - +6.8 ps (``fire_last_s1`` into the sequencer's scan input)
     - +8.7 ps
     - +8.7 ps
   * - Port skew at SS
     - 29.0 ps (limit 35.5)
     - 10.4 ps
     - 32.7 ps (limit 33.3)
     - 12.2 ps (limit 33.3)
   * - Static drop
     - 0.85% (5.9 mV)
     - VDD 1.42% (9.9 mV), VSS 1.45% (10.1 mV)
     - 0.86% (6.0 mV)
     - VDD 1.52% (10.6 mV), VSS 1.55% (10.8 mV)
   * - Power at TT
     - 102.0 mW
     - 822.9 mW
     - 109.1 mW
     - 880.0 mW
   * - Clock slew
     - 26.5 ps
     - 27.8 ps
     - 27.6 ps
     - 26.6 ps
   * - Row utilization
     - 73.6%
     - 88.2% with the partitions
     - 73.8%
     - 88.2% with the partitions
   * - Channel rate (bench)
     - 88.152 MS/s
     - 88.152 MS/s
     - 93.844 MS/s
     - 93.844 MS/s

Both partitions keep A0's die of 28,162 um2 and the top 260,420 um2. Router
and design rule violations are 0 at every level. SLVT by stage (synthesis,
placement, clock tree, routing, finish) is 1.8, 8.4, 12.0, 13.7 and 13.6% in
A0's partition, 0.0, 15.7, 23.2, 21.8 and 21.8% in A0's top, 12.8 (placement),
14.4, 18.6 and 18.6% in B0's partition and 13.8, 19.5, 19.1 and 19.1% in B0's
top.

Own checks
----------

CI at ``9fa1944`` ran A0's own checks on the same layouts: flat timing
+19.3 ps setup at SS and +7.1 ps hold at FF in both modes; the clock check
across both levels (``clk`` -8.5 ps and ``axi_clk`` +10.9 ps from the
partitions' leaves at SS, port registers within 11.6 ps, skew 82.4 ps at SS
and 53.4 ps at FF); spare coverage of every square (partition 1.77% and top
10.56% of the cell area, none bare); equivalence, scan shift and four-state
simulation of both levels; the A1 stages with their equivalence and the
A0-to-A1 comparison (nothing below M1, 41 and 632 differences on M1 and above);
the hand-off constraints at every corner; and the bump plan check, which
passed again against the grid's straps in the CI of ``033745b``.
``make signoff-b0-checks`` ran on the signed-off B0 layouts in the same checkout
(03:51 to 04:03 UTC) and passed: both levels EQUIVALENT to B0's RTL with their
bad inputs NOT-EQUIVALENT, scan shift and four-state simulation of both levels,
flat timing +21.0 ps setup at SS and +8.5 ps hold at FF in both modes, the
clock check (``clk`` -8.6 ps, ``axi_clk`` +9.4 ps from the partitions' leaves
at SS, skew 56.8 and 32.7 ps), spare coverage, flow results, the top's
floorplan, the hand-off constraints of both levels at SS, TT and FF (largest
difference 0.000 ps), the bump plan and every A1 bench run at 0.666 ns.

What was not run
----------------

The sign-off of ``awg_top_a1`` on the new A0, the
release's clean ``make signoff`` and ``make signoff-b0``, the release bars, and
A0's own checks as ``make signoff`` runs them (CI ran them on equal layouts).
