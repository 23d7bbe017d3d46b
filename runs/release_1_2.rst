Release 1.2: A0 laid out again, and revision B0
===============================================

Release 1.2 lays A0 out again under the exact spare rule (``spare_coverage_exact.rst``)
with the channel mouths of the partition kept free of logic at placement
(``partition_congestion.rst``), rebuilds A1 on it by the same ECO stages, and
adds revision B0, the 1.5 GHz speed grade, whose RTL is A1's
(``b0_partition_study.rst``, ``b0_top_study.rst``, ``b0_top_closure.rst``).

The release is commit ``6b827b6``. One ``make signoff`` and one
``make signoff-b0`` ran from clean clones of it, each with an empty build
folder, on this machine on 25 December 2026, and both ended with exit 0:

.. code-block:: text

   make signoff SIGNOFF_CORES=14      06:14 to 08:22 UTC (128 minutes)   exit 0
   make signoff-b0 SIGNOFF_CORES=14   07:58 to 09:00 UTC (62 minutes)    exit 0

``SIGNOFF_CORES`` sets only the cores of the sign-off command (seven by
default); the flow's own thread counts are fixed in its stamps. ``make
signoff`` rebuilt A0 at both levels from the RTL to GDS, ran the sign-off
command whole on ``awg_partition`` and then on ``awg_top``, built A1 by its
ECO stages on A0's final databases, ran it on ``awg_partition_a1`` and then
on ``awg_top_a1``, one run at a time with ``--record``, and then A0's and A1's
own checks. ``make signoff-b0`` was started by a script once ``make signoff``
had reached its own checks, so that no two whole sign-off runs overlapped; it
built B0 at both levels from the RTL to GDS, ran the sign-off command whole on
``awg_partition_b0`` and then on ``awg_top_b0`` with ``--record``, and then
B0's own checks. While B0's flow and partition sign-off ran, ``make signoff``
ran A0's and A1's own checks, which call the sign-off command only with
``--only``.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS awg_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS awg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS awg_partition_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS awg_top_a1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS awg_partition_b0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS awg_top_b0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The runs took 10 minutes (``awg_partition``, 06:22 to 06:32), 38 minutes
(``awg_top``, 06:33 to 07:10), 10 minutes (``awg_partition_a1``, 07:13 to
07:22), 35 minutes (``awg_top_a1``, 07:23 to 07:58), 9 minutes
(``awg_partition_b0``, 08:06 to 08:15) and 33 minutes (``awg_top_b0``, 08:15
to 08:48). The design rule check, at 14 cores, is
most of a top run (2,267 s of ``awg_top``'s, 1,971 s of ``awg_top_b0``'s). ``signoff.csv`` holds the
figures that the six runs recorded, and ``xor/`` the A0-to-A1 comparison
reports that ``make signoff`` wrote.

The final layouts of this run are byte for byte those of the earlier sign-off
runs of this release (listed at the end) and of CI's clean build of
``9fa1944``:

.. code-block:: text

   awg_partition/7_final.gds      b10c94f4aad26d1f
   awg_top/7_final.def            dd1a4936c8f39af0
   awg_top/7_final.gds            5f4bb0d2eacee48c
   awg_partition_a1/8_a1.gds      789395a92758bb59
   awg_top_a1/8_a1.def            873fdeeb48265078
   awg_top_a1/8_a1.gds            af29e23e78c5a86b
   awg_partition_b0/7_final.gds   d2faf26cadf47584
   awg_top_b0/7_final.def         b60de64cc0f8225d
   awg_top_b0/7_final.gds         e1be88d059ed6f32

and every figure of the earlier runs' reports came out the same, except the
RTL simulation's run time.

The committed pictures were drawn from this run's GDS by ``make top-picture
partition-picture`` in the checkout of ``make signoff`` after it ended:

.. code-block:: text

   032aee40d994635b83d89c18cf72836666670a09f97fb09b41b9794b366d3bcb  doc/images/awg_top.png
   277152876cd29cb49469c4e212dab5d24e32b951c6f7b7f6fc778fed6f1708e7  doc/images/awg_partition.png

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
A0's partition, 0.0, 15.7, 23.2, 21.8 and 21.8% in A0's top, 2.2, 12.8, 14.4,
18.6 and 18.6% in B0's partition and 0.0, 13.8, 19.5, 19.1 and 19.1% in B0's
top, read from the flow's stage logs of the clean builds. Hold repair
inserted 2,449 cells in the partition's clock tree and routing stages and 258
in its ECO stage, and 1,360 in the top's clock tree and routing stages; in B0,
1,889 in the partition and 2,154 in the top (stage logs of the clean builds).

A1: ``awg_partition_a1`` has A0's +23.4 ps setup at SS and +9.9 ps hold at
FF; its change takes one spare tie-high, counted as one added cell (goal at
most 1), and reroutes 4 nets (at most 4). ``awg_top_a1`` has +32.6 ps setup
at SS (``trig_set[1]``, as in A0) and +6.8 ps hold at FF (6.787 against A0's
6.772 ps); its change takes three spare gates and reroutes 8 nets (at most 9).
At both levels the frozen placement, clock tree, base layers, pins, pin order,
outline and V0 have 0 changes, and no cell was moved, resized or removed.

Own checks
----------

Every own check that ``make signoff`` runs passed, on the layouts above; the
FAIL lines in its log are the bad inputs that each check must reject, and each
was rejected:

- Flat timing of A0: +19.3 ps setup at SS, +7.1 ps hold at FF, both modes; of
  A1 the same.
- Clock across both levels: ``clk`` -8.5 ps and ``axi_clk`` +10.9 ps from the
  partitions' leaves at SS, port registers from -3.8 to +10.9 ps of the top's
  mean, skew 82.4 ps at SS and 53.4 ps at FF.
- Spare coverage of every square: partition 1.77% and top 10.56% of the cell
  area, no bare square.
- Equivalence of both levels' final netlists to the RTL (EQUIVALENT), scan
  shift through all 10 and 83 chains, four-state simulation, flow results,
  the top's floorplan, the A1 trials, DR-5 and its bad input, the bump plan
  against the top's grid with its shifted grid rejected.
- A1: both stage netlists EQUIVALENT to the A1 RTL and NOT-EQUIVALENT with the
  change undone; XOR with A0 nothing below M1, 41 (partition) and 632 (top)
  differences on M1 and above, the moved cell, stray layer and cut file
  rejected; every A1 bench run and its bad inputs; hand-off folders of both
  revisions, and their constraints at SS, TT and FF (24 files at their own
  corner, 15 bad files rejected).

Every own check that ``make signoff-b0`` runs passed as well, with its bad
inputs rejected:

- Equivalence of B0's final netlists to B0's RTL at both levels (EQUIVALENT),
  NOT-EQUIVALENT against the bad inputs; scan shift and four-state simulation
  of both levels.
- Flat timing: +21.0 ps setup at SS, +8.5 ps hold at FF, both modes.
- Clock across both levels: ``clk`` -8.6 ps and ``axi_clk`` +9.4 ps from the
  partitions' leaves at SS, -0.3 and +3.6 ps at FF; port registers from -8.9
  to +11.6 ps of the top's mean; skew 56.8 ps at SS and 32.7 ps at FF over
  61,384 registers.
- Spare coverage: partition 1.78% and top 10.20% of the cell area, no bare
  square.
- Flow results of both levels against ``signoff/pending``, the top's
  floorplan (11 of 11), the hand-off constraints of both levels at SS, TT and
  FF (12 files at their own corner, 12 bad files rejected), the bump plan on
  B0's own grid with the shifted grid rejected, and every A1 bench run at
  0.666 ns (93.844 MS/s, latency 44 cycles, spread 0) with the tie-low bad
  input failing.

Checked after the release
-------------------------

Two checks were added after ``6b827b6`` and run on this clean build; they are
not part of the release's ``make signoff``:

- ``make a1-spare-coverage`` (commit ``76dec38``), which counts the spares
  that A1's change took into use as logic: partition 1 spare in use (the
  tie-high), 1.77%; top 3 spares in use, 10.55%; no bare square at either
  level. The bad input of two spare gates in use, one found through the other,
  was rejected.
- The bump pitch study on B0's top (``top_bump_pitch.rst``, section Revision
  B0), run on the earlier B0 top, whose layout is the same.

Earlier runs of this release
----------------------------

Before the clean runs, the sign-off command ran whole on layouts built in one
checkout at commits ``a2b6686`` to ``9fa1944``: ``awg_partition_b0``,
``awg_partition`` and ``awg_top`` at ``ee8a301`` (the top's run moved to
``9fa1944`` five minutes in), ``awg_top_b0`` at ``9fa1944``, and
``awg_partition_a1`` at ``9fa1944`` after A1 was rebuilt, each SIGNOFF PASS
with the figures above, at seven cores (the top runs took 74 and 76 minutes
beside CI runs). ``make signoff-b0-checks`` passed on those B0 layouts.

Release bars
------------

After both makes, the sign-off command ran with ``--release`` (the release
bars, under which nothing may be open) on the same clean builds, one whole run
at a time at 14 cores, each with its own ``--out`` folder
(``build/signoff_release/NAME``) and without ``--record``:

.. code-block:: text

   SIGNOFF PASS awg_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS awg_partition_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS awg_partition_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS awg_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS awg_top_a1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS awg_top_b0: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The runs took 9, 12, 10, 44, 46 and 51 minutes (09:15 to 11:16 UTC, and
``awg_top_b0`` from 11:16 to 12:07).
Under the release bars the ``record`` check compares each run's figures with
``signoff.csv``, which the clean runs had written, and passed at every level.

Not run
-------

- Any run on another machine.

Corrections
-----------

This section was added with release 1.3 and corrects two figures above.

The port skew of ``awg_partition_b0`` (32.7 ps against 33.3 ps) is the clocks
check's own item in the clean run's ``report.json``:

.. code-block:: text

   port_skew/func/SS/clk 0.032721 ns (at most 0.0333), load_wstrb_q[0]$_DFFE_PP_/CLK at 0.378, mean 0.3452; 0 of 156 port registers over

The same item gave 24.5 ps at TT and 20.3 ps at FF. It measures the spread of
the partition's 156 port registers about their mean arrival. The skew of
32.7 ps at FF that ``make b0-clock-levels`` gives across both levels is a
different measure over 61,384 registers, and the two figures are equal only
by chance.

The release timeline above gave about 8 minutes from the start of each make to
its first sign-off run. The stage times below are the modification times of
the stage outputs in the two clean build folders, read before the folders were
removed. The stage logs themselves were not kept.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage output
     - ``make signoff`` (A0)
     - ``make signoff-b0``
   * - Make started
     - 06:14:15
     - 07:58:26
   * - Partition netlist (``1_synth.v``)
     - 06:15:08
     -
   * - Partition GDS
     - 06:18:31
     - 08:02:20
   * - Top GDS
     - 06:22:16
     - 08:05:23
   * - Hand-off folder
     - 06:22:31
     - 08:05:34
   * - First sign-off run started
     - 06:22
     - 08:06

So A0 took 8.3 minutes and B0 7.1 minutes from the start to the hand-off
folder. CI's figures of about 10 and 11.5 minutes for the same flows
(``ci_timing.rst``) come from steps that run up to four at a time, with each
flow's stages at the same thread counts, so the flows share the cores there. In a
rebuild on 25 December, B0's partition went from its netlist to GDS in
2 minutes 9 seconds (13:25:55 to 13:28:04 UTC, outputs' times) beside A0's
partition flow.
