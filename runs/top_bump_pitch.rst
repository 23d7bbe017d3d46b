Bump pitch of the top
=====================

The top of release 1.1 was signed off fed at the 126 bumps of its bump plan, a
checkerboard of 18 columns and 7 rows at 49.3 x 41.9 um with 20 um pads, 63 on
each rail. The chip's package sets the bump map, and a usual flip-chip pitch is
130 to 180 um, so the pitch at which the top still meets its 2.0% share of the
static drop is a requirement on the chip. These runs fed the signed-off top
from coarser plans and measured its drop with the sign-off's own checks.

How the runs were made
----------------------

``make bump-pitch-study BUMP_STUDY_PITCHES="..." BUMP_STUDY_PAD=...`` writes
a plan for each pitch with the bump plan generator of commit ``dcf2ace``. The
die is cut into the whole number of columns and rows nearest to the pitch, a
bump stands in the middle of each cell, VDD takes the south-west corner and the
nets alternate both ways, as in the committed plan. Each bump lands on the M9
straps of its net under its pad, read from the grid stage's database, with feed
points 2 um apart along each strap. Each run has a configuration of its own,
the top's with the study's feed points in place of the plan's, and runs only
the ``power`` and ``ir`` checks at 4 cores with its own output folder
(``build/bump_study/pitch_P_pad_D/signoff``). The signed-off configurations were
not changed.

The layout is the signed-off top of the clean release run (``release_1_1.rst``),
copied into the build folder. Each partition counts with the 101.8 mW of its
own release sign-off run, which ``BUMP_STUDY_PARTITION_REPORT`` named. Every run
measured 821.4 mW at TT, as the release sign-off did, so the runs differ only in
their feed points. Each took about 6 minutes of power and 19 to 26 minutes of IR
analysis.

Results
-------

The first row is the release 1.1 sign-off on the committed plan. "Current" is
the typical current of one bump of the rail with fewer bumps.

.. list-table::
   :header-rows: 1
   :widths: 13 9 10 8 13 13 22 12

   * - Pitch x, y (um)
     - Pad (um)
     - Bumps per rail, VDD / VSS
     - Current (mA)
     - VDD drop
     - VSS drop
     - Worst places
     - Run
   * - 49.3, 41.9
     - 20
     - 63 / 63
     - 18.6
     - 1.55% (10.8 mV)
     - 1.45% (10.1 mV)
     - north band clock trunk at x = 397 um (VDD), middle of
       ``u_partition_3`` (VSS)
     - release 1.1 sign-off
   * - 52.2, 48.9
     - 20
     - 51 / 51
     - 23.0
     - 1.59% (11.1 mV)
     - 1.63% (11.4 mV)
     - middle of ``u_partition_7`` (VDD) and ``u_partition_0`` (VSS)
     - ``pitch_52_pad_20``
   * - 55.5, 58.6
     - 20
     - 40 / 40
     - 29.3
     - 2.08% (14.6 mV)
     - 2.01% (14.0 mV)
     - north band clock trunk at x = 397 um (VDD), middle of
       ``u_partition_0`` (VSS)
     - ``pitch_55_pad_20``
   * - 59.2, 58.6
     - 20
     - 38 / 37
     - 31.7
     - 1.99% (13.9 mV)
     - 2.03% (14.2 mV)
     - middle of ``u_partition_0`` (both)
     - ``pitch_60_pad_20``
   * - 88.8, 97.7
     - 20
     - 15 / 15
     - 78.2
     - 4.74% (33.2 mV)
     - 4.45% (31.1 mV)
     - north band clock link at x = 838 um (VDD), south band clock driver at
       x = 10 um (VSS)
     - ``pitch_90_pad_20``
   * - 88.8, 97.7
     - 55
     - 15 / 15
     - 78.2
     - 1.92% (13.4 mV)
     - 1.95% (13.6 mV)
     - north band clock trunk at x = 502 um (VDD) and 397 um (VSS)
     - ``pitch_90_pad_55``
   * - 126.9, 146.6
     - 80
     - 7 / 7
     - 167.6
     - 2.30% (16.1 mV)
     - 2.32% (16.3 mV)
     - north band clock trunk at x = 556 um (VDD), AXI clock leaf at
       x = 436 um (VSS)
     - ``pitch_130_pad_80``
   * - 148.0, 146.6
     - 20
     - 6 / 6
     - 195.6
     - 9.87% (69.1 mV)
     - 9.26% (64.8 mV)
     - north band clock trunk at x = 397 um (VDD) and 473 um (VSS)
     - ``pitch_150_pad_20``
   * - 148.0, 146.6
     - 90
     - 6 / 6
     - 195.6
     - 2.63% (18.4 mV)
     - 2.34% (16.4 mV)
     - north band clock trunk at x = 397 um (VDD) and 507 um (VSS)
     - ``pitch_150_pad_90``

The ``ir`` items of the two 150 um runs::

   fail drop/VDD: 9.8664 % (at most 2), 69.1 mV at clk_north_3_link_10 (397.035, 284.85)
   fail drop/VSS: 9.2613 % (at most 2), 64.8 mV at clkbuf_leaf_7_clk_north_4_net (472.878, 289.98)

   fail drop/VDD: 2.6269 % (at most 2), 18.4 mV at clk_north_3_link_10 (397.035, 284.85)
   fail drop/VSS: 2.3406 % (at most 2), 16.4 mV at clk_north_4_link_9 (506.871, 284.58)

``make bump-pitch-study`` prints these figures for every run
(``build/bump_study/summary.txt`` holds them for all eight), with the mean
drop over all supply pins and the worst partition pin. The mean drop on VDD
rises from 3.3 mV on the committed plan to 22.0 mV at 90 um and 57.8 mV at
150 um with 20 um pads, so the coarse plans lower the whole core, not only a
few places.

What the figures show
---------------------

With 20 um pads the top stays within 2.0% on the 51 bumps per rail of the
52 um plan and on no plan with fewer. The 55 um plan (40 bumps per rail) fails
on both rails and the 60 um plan (37 and 38) on VSS, by at most 0.08%. The
55 um plan drops more on VDD than the 60 um plan although it has more bumps,
because at these pitches the worst point depends on where the bumps fall
against the north band's clock trunk and the middle of the end partitions.
With 20 um pads the largest pitch that kept the top within 2.0% is therefore
about 52 um, one bump of each rail in every 5,100 um2. From the
committed plan to 6 bumps per rail the current of a bump rises 10.5 times and
the drop 6.4 times.

The pad decides as much as the pitch. With the same 15 bumps per rail at
90 um, 55 um pads bring VDD from 4.74% to 1.92%, within the limit, and at
150 um 90 um pads bring it from 9.87% to 2.63%. With 20 um pads about three
quarters of the drop at 150 um is the crowding of 196 mA into the three or four
1.56 um M9 straps of its net under the pad. A large pad, taken here as one
piece of metal on every strap under it, spreads that current before it enters
the mesh, and what is left is the spread over the M8 and M9 mesh between the
bumps. With pads of about 60% of the pitch the top stays within 2.0% at 90 um
(15 bumps per rail) and fails at 130 um (7 per rail, 2.30% and 2.32%) and at
150 um (6 per rail).

A usual flip-chip pitch of 130 to 180 um therefore cannot feed the top as it
is built, even with pads of 80 to 90 um, which miss by 0.3 to 0.6%. Such pads
already take the current into M9 over most of their area, so the rest of the
drop lies in the M8 and M9 mesh between the bumps, and it must fall by 13% at
130 um and by 24% at 150 um. The sign-off's analysis takes M8, M9 and the
kit's Pad layer at 0.401 ohm per square, the same as M7, so the kit offers no
thick top metal. Each net's mesh covers 30% of the width on M9 (1.56 um every
5.12 um) and 20% of the height on M8 (2.0 um every 10.24 um). M8 is at its
2.0 um maximum width. M9 is as wide as the 1 um spacing of wide wires allows at
the partitions' 5.12 um strap pitch; at twice that pitch it could cover about
40% of the width, which lowers only the M9 share of the drop, by at most a
quarter. To take such a map the chip needs pads that join every M9 strap under
them and a thick redistribution layer of both nets above M9, with a sheet
resistance well below 0.4 ohm per square, that carries the current between the
bumps. These are reasoned from the figures above and were not run.

Revision B0
-----------

B0's top takes the same bump plan and draws 880.0 mW at TT in its sign-off run
of release 1.2, 7% more than A0's. Its grid is A0's: the M9 straps read from
B0's grid stage database are byte for byte those of A0's
(``make b0-bump-plan-check`` now reads B0's own). Four plans were run on the
signed-off B0 top with ``make bump-pitch-study
BUMP_STUDY_CONFIG=signoff/awg_top_b0.toml BUMP_STUDY_DIR=build/bump_study_b0
BUMP_STUDY_PARTITION_REPORT=build/signoff/awg_partition_b0/report.json`` and
the pitch and pad of each row, on the B0 top of the first B0 sign-off runs in
their checkout (``release_1_2.rst``), at commits ``21204fe`` (52 um and 90 um
with 55 um pads) and ``00cce76`` (the other two; the commits between change
only B0's bump plan check), from 06:09 to 07:37 UTC on 25 December 2026, at
the lowest priority beside the release sign-off. Each
partition counts with the 109.1 mW of B0's partition sign-off, and every run
measured 880.0 mW. The committed plan's row is B0's top sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 13 9 10 8 13 13 22 12

   * - Pitch x, y (um)
     - Pad (um)
     - Bumps per rail
     - Current (mA)
     - VDD drop
     - VSS drop
     - Worst places
     - Run
   * - 49.3, 41.9
     - 20
     - 63 / 63
     - 20.0
     - 1.52% (10.6 mV)
     - 1.55% (10.8 mV)
     - see ``release_1_2.rst``
     - B0 top sign-off
   * - 52.2, 48.9
     - 20
     - 51 / 51
     - 24.7
     - 1.70% (11.9 mV)
     - 1.75% (12.2 mV)
     - middle of ``u_partition_7`` (VDD) and ``u_partition_0`` (VSS)
     - ``pitch_52_pad_20``
   * - 74.0, 73.3
     - 55
     - 24 / 24
     - 52.4
     - 1.38% (9.6 mV)
     - 1.38% (9.6 mV)
     - north band clock trunk at x = 503 um (VDD) and 397 um (VSS)
     - ``pitch_75_pad_55``
   * - 88.8, 97.7
     - 55
     - 15 / 15
     - 83.8
     - 2.07% (14.5 mV)
     - 2.09% (14.6 mV)
     - north band clock trunk at x = 503 um (VDD) and 397 um (VSS)
     - ``pitch_90_pad_55``
   * - 88.8, 97.7
     - 70
     - 15 / 15
     - 83.8
     - 1.67% (11.7 mV)
     - 1.63% (11.4 mV)
     - north band clock trunk at x = 503 um (VDD) and 397 um (VSS)
     - ``pitch_90_pad_70``

The ``ir`` items of the failing run::

   fail drop/VDD: 2.0707 % (at most 2), 14.5 mV at clk_trunk_1_0_0 (502.74, 284.85)
   fail drop/VSS: 2.09 % (at most 2), 14.6 mV at clk_north_3_link_9 (397.143, 284.58)

B0 stays within 2.0% on the 52 um plan with 20 um pads, as A0 does, and fails
the 90 um plan with 55 um pads, which A0 passed with 0.05% to spare: the 7% of
extra current takes B0 0.15% over. At 90 um, pads of 70 um bring B0 back to
1.67%, and 55 um pads pass at 74 um (24 bumps per rail), with less drop than
the committed plan's 20 um pads. The requirement of the integration notes
therefore differs for B0 in its second way only: 15 bumps per rail at 90 um
need pads of at least 70 um, or 55 um pads need a pitch of at most 74 um.
Pitches between these were not run.

Not checked
-----------

- The feed points are ideal sources. The resistance of the bump, the pad, its
  vias and the package is left out, and a 90 um pad is taken as one piece of
  metal at the supply's voltage, which flatters the large pads.
- Every plan is aligned to the die. On a chip the block's bumps can fall
  anywhere in the package's map, and at 55 to 60 um the alignment alone moved
  the worst point between the north band and the end partitions.
- The drop is static, at the power of TT. Current density was not judged, and
  at 150 um one bump carries 196 mA.
- The committed plan's figure is that of the release sign-off run, not a run
  of this study.
