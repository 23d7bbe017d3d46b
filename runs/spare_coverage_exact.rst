Exact spare coverage
====================

The spare rule holds every 30 um square inside the core, wherever it stands.
Release 1.1 checked and placed the spares on squares whose corners lie on a
2 um lattice from the core's lower left corner. What a square holds changes
wherever one of its edges crosses a cell edge, and the rows are 0.27 um
apart, so a square whose south edge falls just above a row's bottom holds
110 whole rows instead of 111, and one whose west edge falls between two
lattice points loses the cells next to it. Such a square can hold logic and
no spare gate while both lattice squares beside it pass.

``make spare-coverage`` now sweeps the bands of rows. For each cell, the
corners of the squares that hold it fill a rectangle, and in each band the
union of the logic cells' rectangles is held against the union of the spare
gates'. Coordinates are doubled, so that a corner half way between two cell
edges stands for the squares between them, and the squares are counted on a
0.5 nm grid of corners. The spare placement uses the same sweep on the free
row pieces (specification, section Spare cells). Everything below ran on the
build copy of release 1.1 (commit ``4942088``) with the code of commits
``3d2e7a8`` and ``d72ce44``, at 4 threads unless stated.

Release 1.1 layouts
-------------------

Both A0 final layouts fail. A1's final databases give the same figures,
because the ECO stages move no cell. The run time is the whole check,
reading the database included.

.. list-table:: Exact check of the release 1.1 final layouts
   :header-rows: 1

   * - Layout
     - Bands
     - Squares
     - Squares of logic
     - Bare squares
     - Bare runs
     - Time
   * - ``awg_partition``, ``awg_partition_a1``
     - 1,733
     - 68,932,221,613
     - 60,540,858,120
     - 1,174,080,016 (1.94%)
     - 43
     - 1.0 s
   * - ``awg_top``, ``awg_top_a1``
     - 141
     - 893,848,700,797
     - 183,963,118,657
     - 1,790,224,196 (0.97%)
     - 58
     - 1.4 s

The lattice check of release 1.1 passes the same databases in 0.6 s and
1.2 s. The first bare runs of each level::

   awg_partition
   spares: no spare gate in the squares with corners from x 1.080 to 2.9935 um, y 37.5305 to 37.7695 um
   spares: no spare gate in the squares with corners from x 31.1585 to 31.860 um, y 46.410 to 67.230 um
   spares: 3030 logic cells stand in bare squares of the first 200 bare bands
   awg_top
   spares: no spare gate in the squares with corners from x 4.8065 to 82.2655 um, y 12.4205 to 12.690 um
   spares: no spare gate in the squares with corners from x 113.1305 to 192.3715 um, y 12.4205 to 12.690 um
   spares: 355 logic cells stand in bare squares

A count of the cells in single squares, read from the final DEFs apart from
the check, confirms them. In the partition the square from (2.000, 37.600) um
holds 1,449 logic cells and no spare gate, while those from (2.000, 37.080)
and (2.000, 39.080) um hold 14 and 2 spare gates. In the top the square from
(10.000, 12.500) um holds two clock buffers and no spare gate, while the
lattice square from (9.080, 11.080) um holds 22 spare gates. Two kinds of
runs are bare. Thin runs 0.24 um tall recur about every 30 um in y, where
the spare gates of a column sit in the rows just outside a band of 110 rows.
Narrow runs in x stand where a square's west edge falls between two lattice
points, for example from x 31.10 to 31.86 um over most of the partition's
height.

Bad inputs
----------

Each bad case is rejected for bare squares:

.. list-table::
   :header-rows: 1

   * - Case
     - Exact check
     - Lattice check of release 1.1
   * - Patch of logic with only a spare flop and ties beside it
     - FAIL, 660,499,537 of 660,499,537 squares of logic bare
     - FAIL, 55 of 55 squares
   * - Logic cell at 41.580 to 41.904 um between spare gates at 11.178 to
       11.502 um and 42.282 to 42.606 um in one row
     - FAIL, 3,792,204 of 160,312,453 squares bare, corners from x 11.904 to
       12.6055 um, ``u_logic`` named
     - PASS, 15 squares of logic, none bare
   * - Top's final DEF without the four spare gates round ``load_slew7062``
     - FAIL, ``load_slew7062`` named among 355 cells in bare squares
     - FAIL (release 1.1)

The check was also compared with a direct count on 672 small random layouts
(2 to 40 cells, cores of 30.0 to 34.6 um on a side), which takes one square
in every face of the arrangement of the corner rectangles' edges and tests
each cell against it. The counts of squares of logic
and of bare squares agreed in every layout: 587 had no bare square, 54 were
wholly bare and 31 partly. That comparison script is not part of the
repository.

Spare placement
---------------

The partition's placement stage ran twice at its pinned 8 threads from
release 1.1's ``3_pdn.odb``, in a folder of its own (31 s each). With the
code of ``ef313a1`` it wrote a ``4_place.odb`` byte-identical to release
1.1's. With ``d72ce44`` the database differs: the lattice pass places the
same 23 small gates, and the new pass adds 36 more (25 INVxp33, 7 NAND2xp33,
4 NOR2xp33) with 34 tie-low cells. The other two gates join a nearby tie-low
net. No cell of release 1.1 moved or changed, and every timing figure of the
stage is unchanged::

   spares: 23 small gates so far
   spares: 36 small gates for squares off the lattice
   spares: 0 runs of squares with free rows without a spare gate
   spares: 54 clusters, 59 small gates, 100.6 um2, 1.88% of 5353.8 um2 of cells

The top's placement stage ran once at its pinned 4 threads (31 s). The new
pass adds 226 small gates and 226 tie-low cells on free sites after the
channel rows are back, and moves no cell. The final global route sees the
new cells, so the stage's timing report moves a little.

.. list-table:: Placed databases
   :header-rows: 1

   * - Level
     - Small gates
     - Share at placement
     - Setup WNS at SS
     - Exact check of ``4_place.odb``
   * - ``awg_partition``, release 1.1
     - 23
     - 1.82%
     - +17.0 ps
     - FAIL, 1,172,148,868 squares bare
   * - ``awg_partition``, ``d72ce44``
     - 59
     - 1.88%
     - +17.0 ps
     - PASS
   * - ``awg_top``, release 1.1
     - 128
     - 12.21%
     - +64.7 ps
     - FAIL, 377,479,764 squares bare
   * - ``awg_top``, ``d72ce44``
     - 354
     - 13.70%
     - +68.8 ps
     - PASS

The stop was tried on the partition's release 1.1 placement, with every
free site of the square from (31.159, 37.801) um taken by 1,136 fill cells
before the new pass. The pass found no site there, and the final check of
the placement stopped with an error::

   spares: 1 bare squares have no free site for a small gate
   spares: no spare gate in the squares with corners from x 31.1585 to 31.8600 um, y 37.8005 to 66.9295 um
   spares: 1 runs of squares with free rows hold no spare gate

What was not run
----------------

The clock tree, routing, finish, ECO and sign-off stages did not run on the
new placements, so no final layout yet passes the exact check, and
``make spare-coverage`` fails on the release 1.1 layouts. A0's spares must
grow at both levels, so A0 and A1 must be laid out and signed off again. In
A1 the spare cells that the ECO uses keep their ``spare_*`` names, so the
check still counts them as spare gates.

Squares past the core edge and spare flops in use
-------------------------------------------------

The sweep took only the squares whose corners keep them inside the core. The
die reaches 1.08 um beyond the core on every side at both levels, so a square
on the die may stand up to 1.08 um past the core's edge, and there it holds
less of the core than the square flush with the edge. Spare flops also always
counted as spares, and use spread only through gates, so a spare gate joined
by a change only to spare flops still counted as cover.

The sweep now takes every square on the die: the corners run from the die's
lower left corner to its upper right corner less a square. A spare flop counts
as logic once its data input reaches a cell that is not a spare, a port, or a
spare in use, and it passes use on through its data input and output. Its
clock and scan pins are left out, because every spare flop sits on the clock
and a scan chain. Nets driven by a tie pass no use on either, so that a gate
left on its cluster's tie by a change does not make the other gates on that
tie count as used.

Two bad cases join ``make spare-coverage``, both written by
``scripts/spare_cases.py``. Each was run with the check of commit ``76dec38``
and with the changed one.

.. list-table:: New bad cases
   :header-rows: 1

   * - Case
     - Check of ``76dec38``
     - Changed check
   * - ``spare_corner``: logic 5.022 um from the core's west edge in the
       south row, the only spare gate at 29.322 to 29.538 um
     - PASS, none bare
     - FAIL, corners from x 0.000 to 0.6175 um and y 0.000 to 1.080 um bare,
       ``u_logic`` named
   * - ``spare_flop_used``: three logic cells between two spare gates that a
       change joined only to spare flops in use
     - PASS, none bare, no spare in use
     - FAIL, 4 spares in use (both gates and two flops), the third flop and
       the tie free

The lattice case ``spare_between`` now names its bare corners from y 0.000 um,
the die's edge, instead of 1.080 um, the core's.

The changed check ran on the release 1.2 builds, each layout in a session of
its own at one thread:

.. list-table:: Release 1.2 final layouts under the changed check
   :header-rows: 1

   * - Layout
     - Squares of logic
     - Bare squares
     - Verdict
   * - ``awg_partition``
     - 62,940,851,400
     - 360,610,320 (0.57%)
     - FAIL
   * - ``awg_partition_b0``
     - 62,951,005,344
     - 252,552,000 (0.40%)
     - FAIL
   * - ``awg_top``
     - 187,012,780,743
     - 0
     - PASS
   * - ``awg_top_b0``
     - 209,982,181,857
     - 0
     - PASS

No spare flop is in use at any level. Every bare square of the partitions
stands partly past the core's west or east edge, where a small gate that the
placement put at the far side of an in-core square drops out when the square
moves up to 1.08 um outward. The first runs of A0's partition::

   spares: no spare gate in the squares with corners from x 0.000 to 1.0495 um, y 67.5005 to 67.7395 um
   spares: no spare gate in the squares with corners from x 0.000 to 0.2395 um, y 67.740 to 97.200 um

The placement's own sweep clipped its squares to the core in the same way. It
now lays its squares out over the die (``flow/common/spares.tcl``), so A0, A1
and B0 are laid out and signed off again.

A stricter reading was also run, in which every square that holds a logic cell
counts even where most of it lies off the die. Then a square hanging past an
edge holds only the cells of the first rows or row ends, and every layout of
release 1.2 fails at both levels (12.7% of the partition's squares of logic
and 9.0% of the top's bare). Such a square covers a sliver of the edge rows
and mostly empty space beyond the die, not a square of logic, so the rule is
held for the squares on the die. The integration notes and the specification
state it so.

Release 1.3 layouts
-------------------

With the placement's squares laid out over the die, every level was built
again and swept over the die, each sweep after its bad layouts
(``spare_corner.def`` and ``spare_flop_used.def`` among them) had failed.
B0's sweeps ran on a build of the release commit ``f646c80`` in a working
checkout (``make b0-spare-coverage``). A0's and A1's are those of the
release's clean ``make signoff`` (``release_1_3.rst``).

.. list-table::
   :header-rows: 1
   :widths: 24 26 12 16 22

   * - Level
     - Squares of logic
     - Bare
     - Spares in use
     - Spare share of cell area
   * - ``awg_partition_b0``
     - 62,953,629,744
     - 0
     - 0
     - 1.78%
   * - ``awg_top_b0``
     - 206,818,047,243
     - 0
     - 0
     - 10.73%
