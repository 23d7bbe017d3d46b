Release 1.3: B0's top with its crosstalk buffering, hold cells at their cause
===========================================================================

Release 1.3 closes B0's top with the route repair's crosstalk buffering on, as
A0's top has it, repairs B0's hold without padding, derives the partition's
output hold budget once for every revision, extends the spare sweep and the
spare placement to the whole die, adds bad inputs to the hand-off constraint
check, and moves each release's history out of the README.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Effect
   * - Spare placement over the die (``flow/common/spares.tcl``)
     - Every square on the die that holds logic holds a spare gate. Every
       level was laid out again (``spare_coverage_exact.rst``).
   * - Partition ECO keeps 10 ps of setup (``ECO_SETUP_TARGET``, A0)
     - A0's partition, laid out again, missed setup at sign-off by 2.4 ps on
       ``load_valid`` with the ECO's target at 0 ps.
   * - B0's SRAM clock buffers 3 um into the row (``SRAM_BUFFER_INSET``)
     - B0's partition, laid out again, dropped 1.03% of VDD at one SRAM clock
       buffer at the end of a rail.
   * - B0's return merge beside the host side, crosstalk buffering on
     - ``b0_top_closure.rst``, section Release 1.3
   * - B0's hold repair without padding, clock tree margin 5 ps, ECO target
       15 ps, outputs asked for 35 ps more hold in the layout stages
     - ``top_hold_cells.rst``, section Release 1.3
   * - Flat timing and flow results read the constraints again on the
       extracted wires
     - The port budgets' reference pin comes from the extracted clock
       arrivals, as at sign-off.
   * - One output hold budget, -20 ps, at A0, A1 and B0
     - The specification derives the 11 ps of the edge buffer once.
   * - Hand-off constraint check with B0's bad inputs at every corner
     - ``handoff_sdc_check.rst``
   * - Crosstalk reports at the top
     - ``top_coupling_bound.rst``. They fail and are not in the sign-off
       makes.

How it was run
--------------

The release is commit ``f646c80``. One ``make signoff`` and one ``make
signoff-b0`` ran from clean clones of it, each with an empty build folder, on
this machine on 25 December 2026:

.. code-block:: text

   make signoff SIGNOFF_CORES=14      17:25:41 to 18:58:46 UTC (93 minutes)   exit 0
   make signoff-b0 SIGNOFF_CORES=14   18:40:43 to 19:19:46 UTC (39 minutes)   exit 0

``SIGNOFF_CORES`` sets only the cores of the sign-off command; the flow's own
thread counts are fixed in its stamps. ``make signoff-b0`` was started by a
script once ``make signoff`` had reached its own checks, so that no two whole
sign-off runs overlapped. While ``make signoff`` built A0 and ran its first
two sign-off runs, CI's steps (``.ci/run`` with an empty home folder and two
steps at a time) ran on a third clean clone of the same commit: 32 steps
passed and none failed, in 1,955 s on the shared cores. After the release
runs, CI ran again on a clean clone of commit ``b6268d9``, which adds only
records, documents and trial targets to the release commit, on the otherwise
idle machine at its default of four steps at a time: 32 steps passed and none
failed, in 772 s (20:30:20 to 20:43:30 UTC).

The stage outputs' times of the clean builds:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage output
     - ``make signoff`` (A0)
     - ``make signoff-b0``
   * - Make started
     - 17:25:41
     - 18:40:43
   * - Partition netlist (``1_synth.v``)
     - 17:26:21
     - 18:41:29
   * - Partition GDS
     - 17:29:09
     - 18:43:47
   * - Top GDS
     - 17:31:54
     - 18:46:12
   * - First sign-off run started
     - 17:32:06
     - 18:46:39

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS awg_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS awg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS awg_partition_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS awg_top_a1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS awg_partition_b0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS awg_top_b0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The runs took 11.5 minutes (``awg_partition``, 17:32:06 to 17:43:36), 27
minutes (``awg_top``, 17:43:45 to 18:10:26), 6 minutes (``awg_partition_a1``,
18:12:08 to 18:18:21), 22 minutes (``awg_top_a1``, 18:18:28 to 18:40:19), 6
minutes (``awg_partition_b0``, 18:46:39 to 18:52:17) and 19 minutes
(``awg_top_b0``, 18:52:23 to 19:11:42), by the times of each run's first and last
files. ``signoff.csv`` holds the figures that the six runs recorded, and
``xor/`` the A0-to-A1 comparison reports that ``make signoff`` wrote.

Release bars
------------

After both makes, the sign-off command ran with ``--release`` (the release
bars, under which nothing may be open) on the same clean builds, one whole run
at a time at 14 cores, each with its own ``--out`` folder
(``build/signoff_release/NAME``) and without ``--record``, started by the same
script once ``awg_top_b0``'s sign-off run had ended:

.. code-block:: text

   SIGNOFF PASS awg_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS awg_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS awg_partition_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS awg_top_a1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS awg_partition_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS awg_top_b0: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The runs took 5.5, 18, 6, 21.5, 4.5 and 19.5 minutes (19:12:06 to 20:27:17
UTC, from the script's log). Under the release bars the ``record`` check
compares each run's figures with ``signoff.csv``, which the clean runs had
written, and passed at every level. A0's and A1's release runs started while
``make signoff-b0`` still ran B0's own checks, which call the sign-off command
only with ``--only``.

The committed pictures (``doc/images``) were drawn again from this run's GDS
of A0 with the commands of ``make top-picture`` and ``make partition-picture``
and came out byte for byte the same:

.. code-block:: text

   48715961deda9580e355b34286f9325dd499f292cfcff58655d399a5b9b0cf5e  doc/images/awg_top.png
   714bb38f15acb19945275f09753e1948e536bc17ccdc4701bacd2657149d6945  doc/images/awg_partition.png

Figures against release 1.2
---------------------------

Release 1.2's figures are those of its record (``release_1_2.rst``, with its
corrections). Both releases' figures come from the clean sign-off runs unless
the row names another target.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - A0 and A1, 1.2
     - A0 and A1, 1.3
     - B0, 1.2
     - B0, 1.3
   * - Partition setup at SS
     - +23.4 ps
     - +6.3 ps (``load_valid`` into ``load_wdata_q[11]``)
     - +25.4 ps
     - +22.4 ps (``u_farrow.fraction[10]`` into ``sum_s2``)
   * - Partition hold at FF
     - +9.9 ps
     - +9.4 ps
     - +8.7 ps
     - +9.4 ps
   * - Partition port skew at SS
     - 29.0 ps of 35.5
     - 25.7 ps of 35.5
     - 32.7 ps of 33.3
     - 27.9 ps of 33.3
   * - Partition static drop
     - 0.85%
     - VDD 0.85%, VSS 0.91%
     - 0.86%
     - VDD 0.71%, VSS 0.67%
   * - Partition power at TT
     - 102.0 mW
     - 102.1 mW
     - 109.1 mW
     - 109.1 mW
   * - Top setup at SS
     - +32.6 ps
     - +17.4 ps (``ack_toggle`` into ``s_axi_rdata[6]``)
     - +22.7 ps
     - +23.7 ps (``request_toggle`` into ``response_data[28]``)
   * - Top hold at FF
     - +6.8 ps
     - +8.0 ps
     - +8.7 ps
     - +7.5 ps
   * - Top port skew at SS (``clk``)
     - 10.4 ps
     - 17.9 ps
     - 12.2 ps
     - 14.6 ps
   * - Top static drop
     - VDD 1.42%, VSS 1.45%
     - VDD 1.45%, VSS 1.45%
     - VDD 1.52%, VSS 1.55%
     - VDD 1.52%, VSS 1.55%
   * - Top power at TT
     - 822.9 mW
     - 823.6 mW
     - 880.0 mW
     - 880.4 mW
   * - Flat timing, setup at SS and hold at FF
     - +19.3, +7.1 ps
     - +14.7, +8.0 ps
     - +21.0, +8.5 ps
     - +2.8, +9.6 ps
   * - Clock skew across both levels, SS and FF
     - 82.4, 53.4 ps
     - 92.0, 57.3 ps
     - 56.8, 32.7 ps
     - 58.3, 33.8 ps
   * - Spares, partition and top
     - 1.77%, 10.56%
     - 1.77%, 10.39%
     - 1.78%, 10.20%
     - 1.78%, 10.73%
   * - Hold cells at the top (``make top-hold-cells``)
     - 1,360 inserted
     - 1,650 at finish
     - 2,154 inserted
     - 760 at finish
   * - SLVT, highest stage, partition and top
     - 13.7%, 23.2%
     - 14.3%, 21.2%
     - 18.6%, 19.5%
     - 20.6%, 24.0%
   * - Crosstalk bound, setup at SS (``make top-coupling-bound``)
     - -175.4 ps
     - -200.2 ps
     - -190.7 ps
     - -237.1 ps
   * - A1: XOR with A0 on M1 and above, partition and top
     - 41, 632
     - 41, 476
     - 
     - 
   * - Channel rate, bench
     - 88.152 MS/s
     - 88.152 MS/s
     - 93.844 MS/s
     - 93.844 MS/s

Release 1.2's hold cell counts are the cells that the stage logs say were
inserted; release 1.3's are the cells present at finish, by ``make
top-hold-cells`` and ``make b0-top-hold-cells`` (``top_hold_cells.rst``).
A0's ran on a copy of this run's top, and B0's on a build of the same commit
in a working checkout whose final DEF equals this run's (MD5
``dacffeb49144a0b0``, first 16 digits). Release 1.2's crosstalk figures are
from its own builds (``top_coupling_bound.rst``); release 1.3's ran the same
way, A0's on a copy of this run's top and B0's on that working build. Every
level was laid out again for the spares over the die, so each figure of 1.3
is a new layout's. The cause of each change was not traced, apart from those
that the change table gives.

SLVT by stage (synthesis, placement, clock tree, ECO, routing, finish, from the
stage logs of the clean builds): A0's partition 1.8, 8.3, 14.2, 14.2, 14.3 and
14.2%; A0's top 0.0, 11.3, 21.1, 21.2, 21.2 and 21.2%; B0's partition 2.2,
12.8, 18.1, 20.6 (routing) and 20.6%; B0's top 0.0, 17.2, 21.2, 23.7, 24.0 and
23.7%.

Own checks
----------

Every own check that ``make signoff`` runs passed on the layouts above, and
each bad input that a check must reject was rejected (the FAIL lines in its
log):

- Flat timing of A0 and of A1: +14.7 ps setup at SS, +8.0 ps hold at FF, both
  modes.
- Clock across both levels: ``clk`` -6.5 ps and ``axi_clk`` -1.9 ps from the
  partitions' leaves at SS, port registers from -16.2 to +12.2 ps of the
  top's mean, skew 92.0 ps at SS and 57.3 ps at FF over 61,376 registers.
- Spare coverage of every square on the die: partition 1.77%, top 10.39% of
  the cell area, no bare square; the five bad layouts, among them a square
  past the core edge and a spare flop in use, rejected.
- Equivalence of both levels' final netlists to the RTL (EQUIVALENT), scan
  shift through every chain, four-state simulation, flow results, the top's
  floorplan, the A1 trials, DR-5 and its bad input, the bump plan against the
  top's grid with its shifted grid rejected.
- A1: both stage netlists EQUIVALENT to the A1 RTL and NOT-EQUIVALENT with the
  change undone; XOR with A0 nothing below M1, 41 (partition) and 476 (top)
  differences on M1 and above, the moved cell, stray layer and cut file
  rejected; spares in use 1 (partition) and 3 (top); every A1 bench run and
  its bad inputs; hand-off folders of both revisions and their constraints at
  SS, TT and FF (24 files at their own corner, 21 bad files rejected).

Every own check that ``make signoff-b0`` runs passed as well, with its bad
inputs rejected:

- Equivalence of B0's final netlists to B0's RTL at both levels (EQUIVALENT),
  scan shift through all 10 and 83 chains, four-state simulation of both
  levels with a netlist fault rejected at each.
- Flat timing: +2.8 ps setup at SS, +9.6 ps hold at FF.
- Clock across both levels: ``clk`` -11.6 ps and ``axi_clk`` +9.8 ps from
  the partitions' leaves at SS; port registers from -12.0 to +7.4 ps of the
  top's mean; skew 58.3 ps at SS and 33.8 ps at FF over 61,384 registers.
- Spare coverage: partition 1.78% and top 10.73% of the cell area, no bare
  square.
- Flow results of both levels, the top's floorplan, the hand-off constraints
  of both levels at SS, TT and FF (12 files at their own corner, 27 bad files
  rejected), the bump plan on B0's own grid with the shifted grid rejected,
  and every A1 bench run at 0.666 ns (93.844 MS/s, latency 44 cycles, spread
  0) with the tie-low bad input failing.

Not run
-------

- The crosstalk targets (``make top-coupling-bound``, ``make
  top-crosstalk-window`` and their B0 targets) are not in either make. They
  fail at both tops (``top_coupling_bound.rst``), and the trials after the
  release did not close them.
- A1's top, the TT corner and the partitions were not bounded for crosstalk.
- Any run on another machine.

