Release 1.4: the AXI slave's readies in a core reset, B0's checks in CI
========================================================================

Release 1.4 stops the AXI slave from taking a channel while the core side is
in reset, runs every B0 check of the sign-off make in CI, and gives B0's
partition one output hold budget of -20 ps in all its files. The slave is the
same in A0, A1 and B0, so every top was laid out and signed off again, and A1
was built again on the new A0.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Effect
   * - The slave clears AWREADY, WREADY and ARREADY at every ``axi_clk`` edge
       that samples ``rst_n`` low at the pin
     - ``core_ready`` falls only at A+1, so readies launched at A and A+1 were
       still high and a channel offered after them was taken at A+2 or A+3.
       No channel is now taken from A+2 until ``core_ready`` is high again.
   * - The reset pins stand between the AW and AR pin groups
     - With ``rst_n`` read by the slave, the pin stood about 100 um east of
       it, and A0's sign-off read -1.0 ps of setup from ``rst_n`` into
       ``s_axi_arready``. The pins now stand above the slave.
   * - B0's top ECO keeps 20 ps of hold, not 15
     - B0's top, laid out again, missed hold at FF by 1.6 ps at sign-off on
       the crossing from ``request_address[4]`` into ``response_data[14]``,
       where the flow read +13.9 ps.
   * - B0's partition shift constraints and sign-off port budget at -20 ps
     - They held -21 ps while the functional constraints held -20 ps.
   * - CI runs B0's equivalence, scan shift, four-state, flat timing, clock,
       spare, hand-off constraint and bench checks
     - 43 steps, up from 32.

The partitions' RTL and flow did not change, and A0's partition came out the
same as in release 1.3 (the same sign-off figures).

The locked top testbench
------------------------

The top testbench is the locked copy. Its handshake check fails on a channel
taken two edges after a low sample of ``rst_n``, and ``+test=reset_core`` has
the phase "accesses offered as a core reset begins", which offers reads and
writes to registers, both memories and unmapped addresses 0 to 2 ``clk``
edges after a core reset starts, at both ``axi_clk`` phases. It ran through
the sign-off's bench check (``--only bench``) on the RTL of release 1.3 and
on this release's:

.. code-block:: text

   release 1.3 RTL, A0  +test=reset_core +seed=8               BENCH FAIL
     ERROR edge 22006 (resets in mid-traffic): AXI request accepted while the core reset is asserted
     ERROR edge 23492 (accesses offered as a core reset begins): AXI request accepted while the core reset is asserted
   release 1.3 RTL, A1  +test=reset_core +seed=8 +revision=A1  BENCH FAIL
     ERROR edge 21706 (resets in mid-traffic): AXI request accepted while the core reset is asserted
   release 1.4 RTL, A0  +test=reset_core +seed=8               pass
   release 1.4 RTL, A1  +test=reset_core +seed=8 +revision=A1  pass

Both runs are among the design's bench runs, so the sign-off's bench and
gate-level checks ran them again at A0 and A1, on the RTL and on the
synthesized and final netlists from three random starts and from all ones.

How it was run
--------------

The release is commit ``071f42a``. One ``make signoff`` and one ``make
signoff-b0`` ran from clean clones of it, each with an empty build folder, on
this machine on 26 December 2026:

.. code-block:: text

   make signoff SIGNOFF_CORES=14      04:31:05 to 05:45:13 UTC (74 minutes)   exit 0
   make signoff-b0 SIGNOFF_CORES=14   05:27:45 to 06:05:42 UTC (38 minutes)   exit 0

A script started ``make signoff-b0`` once ``make signoff`` had reached its own
checks, so that no two whole sign-off runs overlapped. Nothing else ran on the
machine meanwhile but the crosstalk and hold cell reports below, on the
working checkout's builds.

A first ``make signoff`` of commit ``7e06fb2``, which had the slave's fix but
the reset pins at x = 541 um, ran from 03:25:59 and stopped at 04:00:47:
``awg_partition`` passed and ``awg_top`` failed on one path.

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 281 s
           fail setup/func/SS: -0.000966 ns (at least 0), rst_n to u_axi_slave.s_axi_arready$_SDFF_PP0_/D;
           1 of 4295 endpoints miss, by 0.000966 ns in all

The path ran 120 um from the pin through two slew buffers, the AND gate and
four hold buffers, and sign-off's reference arrival on ``clk`` stood 18.5 ps
later than the flow's, which read +21.9 ps on it. With the reset pins above
the slave, A0's top read +28.6 ps. B0's top with the new pins first missed
hold at FF by 1.6 ps on ``request_address[4]`` into ``response_data[14]``
(flow +13.9 ps, capture clock 13.7 ps later at sign-off), and passed with the
ECO's hold target at 20 ps. Both were read with ``signoff run --only
slack,clocks,electrical`` on the working checkout's builds, whose final DEFs
equal the release runs' (MD5 ``c5023271ef4d7c8b`` A0, ``6f5ada31e391fd07``
B0, first 16 digits).

Stage outputs of the clean builds:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage output
     - ``make signoff`` (A0)
     - ``make signoff-b0``
   * - Make started
     - 04:31:05
     - 05:27:45
   * - Partition netlist (``1_synth.v``)
     - 04:31:30
     - 05:28:16
   * - Partition GDS
     - 04:33:31
     - 05:30:18
   * - Top GDS
     - 04:35:27
     - 05:32:19

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS awg_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS awg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS awg_partition_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS awg_top_a1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS awg_partition_b0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS awg_top_b0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

By the first and last files of each run: ``awg_partition`` 04:35:34 to
04:40:09, ``awg_top`` 04:40:13 to 04:59:22, ``awg_partition_a1`` 05:00:27 to
05:06:15, ``awg_top_a1`` 05:06:21 to 05:27:35, ``awg_partition_b0`` 05:32:41
to 05:38:42 and ``awg_top_b0`` 05:38:46 to 05:59:37. ``signoff.csv`` holds
the figures that the six runs recorded, and ``xor/`` the A0-to-A1 comparison
reports that ``make signoff`` wrote.

B0's partition budget: the sign-off read ``set_output_delay -min -20`` on all
65 outputs in both modes (``timing/MODE/SS/audit.tsv``), and its ``sdc``
check held them to the configuration's ``output_ns = [-0.020, 0.288]``:

.. code-block:: text

   sdc output_delay/func holds at 3 corners
   sdc output_delay/shift holds at 3 corners

Release 1.3's record does not show which of its two figures the check held
then.

Release bars
------------

After both makes, the sign-off command ran with ``--release`` (the release
bars, under which nothing may be open) on the same clean builds, one whole run
at a time at 14 cores, each with its own ``--out`` folder
(``build/signoff_release/NAME``) and without ``--record``, started by a script
once both makes had ended:

.. code-block:: text

   SIGNOFF PASS awg_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS awg_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS awg_partition_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS awg_top_a1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS awg_partition_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS awg_top_b0: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The runs took 5, 23, 7, 23.5, 6 and 21.5 minutes (06:06:06 to 07:31:54 UTC,
from the script's log), and the ``record`` check, which compares each run's
figures with ``signoff.csv`` as the clean runs wrote it, passed at every
level.

CI (``.ci/run`` with an empty home folder and two steps at a time) ran on a
clean clone of commit ``63f7208``, which adds only this record, the run
tables, the README and the picture to the release commit, beside the release
bar runs: 43 steps passed and none failed, in 3,155 s (06:07:46 to 07:00:42
UTC). It ran again on a clean clone of commit ``60e1d07``, which adds only
the release bars to this record, on the otherwise idle machine at its default
of four steps at a time: 43 steps passed and none failed, in 871 s (07:32:33
to 07:47:15 UTC).

The picture of the top (``doc/images/awg_top.png``) was drawn from this run's
GDS of A0 with ``make top-picture``. The partition's, drawn the same way with
``make partition-picture``, came out byte for byte the same as release 1.3's.

Figures against release 1.3
---------------------------

Release 1.3's figures are those of its record. Both releases' figures come
from the clean sign-off runs unless the row names another target.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - A0 and A1, 1.3
     - A0 and A1, 1.4
     - B0, 1.3
     - B0, 1.4
   * - Partition setup at SS
     - +6.3 ps
     - +6.3 ps (``load_valid`` into ``load_wdata_q[11]``)
     - +22.4 ps
     - +22.2 ps (``u_farrow.sample_out[8]`` into ``square_sum_p1[20]``)
   * - Partition hold at FF
     - +9.4 ps
     - +9.4 ps
     - +9.4 ps
     - +9.5 ps
   * - Partition port skew at SS
     - 25.7 ps of 35.5
     - 25.7 ps of 35.5
     - 27.9 ps of 33.3
     - 25.2 ps of 33.3
   * - Partition static drop
     - VDD 0.85%, VSS 0.91%
     - VDD 0.85%, VSS 0.91%
     - VDD 0.71%, VSS 0.67%
     - VDD 0.70%, VSS 0.65%
   * - Partition power at TT
     - 102.1 mW
     - 102.1 mW
     - 109.1 mW
     - 109.1 mW
   * - Top setup at SS
     - +17.4 ps
     - +28.6 ps (``rst_n`` into ``s_axi_awready``), A1 +23.3 ps
       (``trig_strobe`` into ``trig_q``)
     - +23.7 ps
     - +6.2 ps (``rst_n`` into ``s_axi_wready``)
   * - Top hold at FF
     - +8.0 ps
     - +9.5 ps
     - +7.5 ps
     - +7.3 ps
   * - Top port skew at SS (``clk``)
     - 17.9 ps
     - 11.3 ps
     - 14.6 ps
     - 8.7 ps
   * - Top static drop
     - VDD 1.45%, VSS 1.45%
     - VDD 1.42%, VSS 1.45%
     - VDD 1.52%, VSS 1.55%
     - VDD 1.52%, VSS 1.55%
   * - Top power at TT
     - 823.6 mW
     - 823.6 mW
     - 880.4 mW
     - 880.4 mW
   * - Flat timing, setup at SS and hold at FF
     - +14.7, +8.0 ps
     - +14.7, +9.6 ps (A1 +14.6, +9.6 ps)
     - +2.8, +9.6 ps
     - +7.8, +9.9 ps
   * - Clock skew across both levels, SS and FF
     - 92.0, 57.3 ps
     - 86.3, 55.3 ps
     - 58.3, 33.8 ps
     - 54.6, 34.4 ps
   * - Spares, partition and top
     - 1.77%, 10.39%
     - 1.77%, 10.03%
     - 1.78%, 10.73%
     - 1.78%, 10.78%
   * - Hold cells at the top (``make top-hold-cells``)
     - 1,650
     - 1,624
     - 760
     - 1,139
   * - SLVT, highest stage, partition and top
     - 14.3%, 21.2%
     - 14.3%, 18.2%
     - 20.6%, 24.0%
     - 21.1%, 22.5%
   * - Crosstalk bound, setup at SS (``make top-coupling-bound``)
     - -200.2 ps
     - -195.9 ps
     - -237.1 ps
     - -189.0 ps
   * - Crosstalk estimate, setup at SS (``make top-crosstalk-window``)
     - -181.5 ps
     - -167.0 ps
     - -235.0 ps
     - -173.6 ps, and -4.1 ps hold at FF
   * - A1: XOR with A0 on M1 and above, partition and top
     - 41, 476
     - 41, 447
     -
     -
   * - Channel rate, bench
     - 88.152 MS/s
     - 88.152 MS/s
     - 93.844 MS/s
     - 93.844 MS/s

The hold cell and crosstalk figures ran on the working checkout's builds of
the same content, whose final DEFs equal the release runs'. The coupling bound
also misses hold at FF (A0 -75.9 ps, B0 -98.1 ps), as it did at release 1.3.
B0's ECO, which now keeps 20 ps of hold, put in 425 of B0's 1,139 hold
cells (``make b0-top-hold-cells``). A0's partition did not change, and B0's changed only through its shift
constraints, which the flow reads. The other changes follow from the new tops
and were not traced one by one.

SLVT by stage (synthesis, placement, clock tree, routing, ECO, finish, from the
stage logs of the clean builds): A0's partition 1.8, 8.3, 14.2, 14.3, 14.2 and
14.2%; A0's top 0.0, 11.3, 18.2, 11.5, none (the ECO had nothing to mend) and
11.5%; B0's partition 2.2, 12.8, 18.0, 21.1, none and 21.1%; B0's top 0.1,
13.7, 21.8, 22.5, 22.0 and 22.0%.

Own checks
----------

Every own check that ``make signoff`` runs passed, and each bad input that a
check must reject was rejected:

- Flat timing of A0 (+14.7 ps setup at SS, +9.6 ps hold at FF) and of A1
  (+14.6, +9.6 ps), both modes.
- Clock across both levels: skew 86.3 ps at SS and 55.3 ps at FF over 61,376
  registers, port registers from -10.2 to +12.7 ps of the top's mean at SS.
- Spare coverage of every square on the die: partition 1.77%, top 10.03%,
  no bare square, the five bad layouts rejected.
- Equivalence of both levels' final netlists to the RTL (EQUIVALENT), scan
  shift through every chain, four-state simulation, flow results, the top's
  floorplan, the A1 trials, DR-5 and its bad input, the bump plan.
- A1: both stage netlists EQUIVALENT to the A1 RTL and NOT-EQUIVALENT with the
  change undone; XOR with A0 nothing below M1, 41 (partition) and 447 (top)
  differences on M1 and above, with the moved cell, stray layer and cut file
  rejected; spares in use 1 (partition) and 3 (top); every A1 bench run and
  its bad inputs; hand-off folders and their constraints at SS, TT and FF (24
  files at their own corner, 21 bad files rejected).

Every own check that ``make signoff-b0`` runs passed as well: equivalence of
both levels to B0's RTL with A0's sequencer rejected at the top, scan shift
and four-state simulation of both levels, flat timing +7.8 ps setup and
+9.9 ps hold, clock skew 54.6 ps at SS and 34.4 ps at FF over 61,384
registers, spares 1.78% and 10.78% with no bare square, flow results, the
top's floorplan, the hand-off constraints (12 files at their own corner, 27
bad files rejected), the bump plan, and every A1 bench run on B0's sources at
0.666 ns (93.844 MS/s) with the tie-low bad input failing.

Not run
-------

- The crosstalk targets are not in either make. They fail at both tops, and
  the three trials on B0's top (``top_coupling_bound.rst``) ran only on
  release 1.3's layout.
- A1's top, the TT corner and the partitions were not bounded for crosstalk.
- Any run on another machine.
