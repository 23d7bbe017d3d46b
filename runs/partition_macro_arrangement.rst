Partition macro arrangement
===========================

The partition holds eight sample SRAMs (``fakeram_256x128``) and two
coefficient SRAMs (``fakeram7_64x256``), which cover two thirds of its core.
The plan named two arrangements, and both were run on one netlist through
the floorplan, power grid, placement and a global route. Rows of sample
SRAMs with a south logic band gave 17% less wire, a fifth of the overflow
and less negative slack on global routes on every seed, so rows is the default
(``MACRO_ARRANGEMENT = rows``).

Arrangements
------------

Both use the same outline, 103.6 x 264.1 um of core at 1:2.55, sized for 62%
utilization with 2 um halos and at least as tall as a column of three sample
SRAMs, so that either arrangement fits without changing the top.

``rows``
   The coefficient banks sit in the north corners with their pin edges facing
   a 27 um channel between them, under the load, control and fire pins. Two
   rows of four sample SRAMs follow, each row as two facing pairs (MY, R0),
   so that two vertical channels of about 10 um run through both rows. The
   south band of 37 um is left to the interpolator and predistorter.

``columns``
   Three sample SRAMs stand in each of the west (MY) and east (R0) columns,
   pins facing the centre. The coefficient banks stand one above the other in
   the middle of the north, and the last two sample SRAMs stand back to back
   under them, which leaves the south centre (60 x 75 um) whole.

What was run
------------

The netlist was one synthesis of the full partition RTL (31,818 cells, 7,410
registers). For each arrangement the floorplan, power grid and placement
stages ran as committed, with ``MACRO_ARRANGEMENT`` set, and then a global
route of the placed design (``make partition-congestion``). Placement ran
with three placer seeds, because the placed slack before repair moved by up
to 100 ps from seed to seed. Seed 1 is the stage's default, and seeds 2 and 3
came from a copy of the placement stage with ``-random_seed`` given to the
global placement. Slack is at SS with uncertainty,
derates and ideal clocks. The pictures that were looked at are the flow's
two views of each placed DEF (``placed_cells.png`` without and
``placed_grid.png`` with the supply straps), drawn by the script behind
``make partition-images``.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 14 8 16 16 16 14 16

   * - Arrangement
     - Seed
     - WNS before setup repair (ps)
     - Placed WNS / TNS (ps)
     - Global route WNS / TNS (ps)
     - Overflow (tracks / edges)
     - Wire length (um)
   * - rows
     - 1
     - -121.2
     - +21.5 / 0
     - -32.3 / -183
     - 121 / 119
     - 402,699
   * - rows
     - 2
     - -20.1
     - +18.9 / 0
     - -87.9 / -573
     - 149 / 148
     - 396,993
   * - rows
     - 3
     - -81.8
     - +17.9 / 0
     - -24.0 / -83
     - 168 / 166
     - 396,214
   * - columns
     - 1
     - -35.0
     - +19.8 / 0
     - -77.1 / -487
     - 1,012 / 962
     - 476,596
   * - columns
     - 2
     - -78.1
     - +21.5 / 0
     - -76.8 / -669
     - 915 / 871
     - 482,868
   * - columns
     - 3
     - -45.4
     - +18.4 / 0
     - -66.3 / -653
     - 336 / 336
     - 486,823

Track usage at global route for seed 1 shows where the difference lies:

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 24

   * - Arrangement
     - M2
     - M3
     - M5
     - M6
     - All
     - Die above capacity
   * - rows
     - 17.7%
     - 36.0%
     - 24.7%
     - 22.0%
     - 25.9%
     - 1.2%
   * - columns
     - 19.4%
     - 40.8%
     - 32.1%
     - 30.2%
     - 30.9%
     - 4.5%

Diagnosis
---------

In the columns arrangement the hot spots (up to 114% of the routing
capacity) sit at x = 60 to 82 um and y = 140 to 200 um. That is over and
beside the pin edges of the lower coefficient bank (521 pins on 46.8 um) and
of the east SRAM of the centre pair, which face an 8 um channel that the
east column's pins share. Above the SRAMs only M5 and M6 are free, and both
carry the supply straps. The pictures show the centre logic split into two
narrow channels and the south block, so the kernel pipeline and the sample
read data make long vertical runs on both sides of the centre macros. In the
rows arrangement the coefficient pins face a channel of their own, each
sample channel takes two SRAMs, and the channels lead straight into the
south band, where the arithmetic lies. Its tightest spots (108 to 110%) are
in the two sample channels.

The rows band is too small for all of the arithmetic: 42% of the
predistorter's registers and half of the interpolator's lie in the two
channels above it (in columns, 34% and 51% lie above the south block). Paths
between the band and a channel, or between the two channels, are where the
worst paths before repair come from (FAx1 outputs over 40 um of wire), and
why rows reads worse than columns before the setup repair on two of the three
seeds. The repair buffers and sizes these paths, and after it both
arrangements meet timing at placement with 18 to 22 ps to spare.

Not checked
-----------

The comparison stops at global route: neither arrangement was taken through
clock tree synthesis or detailed routing. The SRAM timing rests on a
typical-only view with a 10% derate, so every slack above is an estimate.
