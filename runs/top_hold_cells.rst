Hold cells of the top by path group
===================================

The top's clock tree, route and ECO stages insert hold cells, which the repair
names ``hold*``. This record sorts every hold cell of the release 1.2 tops of
A0 (``build/awg_top/7_final.odb``) and B0 (``build/awg_top_b0/7_final.odb``)
into the path group of its worst hold path, and gives each group's cause in
figures from the same builds. The layouts were read as they stand and nothing
was built again.

How it was run
--------------

You run ``make top-hold-cells`` for A0 and ``make b0-top-hold-cells`` for B0.
The script (``flow/top/hold_cells.tcl``) opens the stage database in both modes
at SS and FF with the level's constraints and partition views, as the other
top reports do, and reads the extracted wires of the stage. For every hold
cell it finds the worst hold path through the cell's output in each of
``func_ff``, ``shift_ff``, ``func_ss`` and ``shift_ss``, and counts the cell
once, in the group of the path with the least slack. A cell that serves paths
of several groups is therefore counted once. Every worst path of both tops
came from an FF scene.

The groups are tried in the order of the table below, and the first that
matches takes the path.

.. list-table:: Path groups
   :header-rows: 1
   :widths: 26 74

   * - Group
     - Path
   * - scan
     - Any pin on the path is a ``scan_in`` or ``scan_out`` port or partition
       pin, or the path ends at a flop's scan input (``SI``)
   * - host inputs
     - Starts at an AXI input other than ``s_axi_aresetn``
   * - trigger and reset inputs
     - Starts at ``trig_strobe``, ``trig_set``, ``rst_n`` or
       ``s_axi_aresetn``
   * - ``clk`` to ``axi_clk``, ``axi_clk`` to ``clk``
     - Launch and capture clocks differ
   * - partition ports
     - Starts or ends at a partition pin, that is through a view's arc
   * - output ports
     - Ends at an output port (all of them ``tx_*`` in both tops)
   * - other
     - Top register to top register on one clock
   * - unclassified
     - Anything else, and a cell with no hold path through it

The output ports are a group of their own because 252 of A0's cells and 283
of B0's sit on paths to the ``tx_*`` pins, which no other group takes. The
script stops with an error when the unclassified group is not empty and when
the database holds no hold cell. Each target first shows both failures, on
the placed database (``holds no hold cell``) and on a copy of the ECO
database in ``build/hold_scratch`` with the first hold cell cut from its
loads by ``tests/cases/hold_cell_cut.tcl``. In A0's copy that left three cells
without a hold path, the cut one and the two behind it, and in B0's one.

The stage that inserted a cell is the first of ``5_cts.odb``,
``6_2_route.odb`` and ``6_3_eco.odb`` whose database holds a cell of that
name. A cell is counted as unneeded when the worst path through it keeps
hold in every scene with the delays of all the hold cells on that path taken
off. That figure leaves out other paths through the cell and the change of
wires and loads. ``HOLD_CELLS_STAGE=5_cts`` times the clock tree stage's
database on a fresh global route instead, and ``HOLD_CELLS_MARGIN=10`` holds
the unneeded count to that stage's 10 ps margin. The reports are
``reports/hold_cells_7_final.rpt`` (counts and the path figures),
``_cells.txt`` (every cell with its group, stage and worst path) and
``_paths.rpt`` (the paths below with their clocks expanded) in each level's
build folder. Each run of a target took about 40 s at three threads.

Inserted and kept by stage
--------------------------

The stage logs give the cells inserted, and the stage databases the cells
kept.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - A0 inserted
     - A0 kept at finish
     - B0 inserted
     - B0 kept at finish
   * - Clock tree (10 ps margin, global routes)
     - 1,162
     - 1,099
     - 1,905
     - 1,905
   * - Route (5 ps margin, global routes)
     - 198
     - 198
     - 243
     - 243
   * - ECO (2 ps margin, extracted)
     - 0
     - 0
     - 6
     - 6
   * - Total
     - 1,360
     - 1,297
     - 2,154
     - 2,154

In A0's clock tree stage 3 cells came from the setup repair and 1,159 from the
hold repair, for 440 ends below the margin. The route stage took 63 of them
out again (its setup repair reports 1,294 buffers removed), so A0's final top
holds 1,297 hold cells, not the 1,360 that were inserted. B0's clock tree
stage inserted 6 and 1,899 cells, for 488 ends. A0's route stage inserted 3
cells in its setup repair and 195 in its hold repair, B0's route 243 and B0's
ECO 6 in theirs. No end was below the margin when these three hold repairs
began, and the repair padded ends that met it narrowly instead (242 in A0's
route, 345 in B0's route and 19 in B0's ECO).

Results
-------

The worst path of a group below is the path that would miss hold by most
without its hold cells. Its slack is given with and without the delays of the
hold cells on it, and "needed" is the delay that the path must have from its
start pin (a register output, an input pin or a partition output) against its
own logic. The report also lists the least slack path of each group.

.. list-table:: A0 top, release 1.2 (1,297 hold cells)
   :header-rows: 1
   :widths: 16 12 10 14 14 34

   * - Group
     - Cells (tree, route)
     - Unneeded
     - Worst path, cells and delay
     - Slack with, without
     - Cause in figures, at FF
   * - ``clk`` to ``axi_clk``
     - 109 (97, 12)
     - 47
     - 3, 60.5 ps
     - +43.2, -17.3 ps
     - Launch 285.5 ps, capture 324.0 ps. Derate 30.5 ps, reconvergence
       credit 0, uncertainty 28.0 ps, hold 5.5 ps. Needed 38.2 ps after
       clock to output, logic 21.0 ps
   * - ``axi_clk`` to ``clk``
     - 271 (250, 21)
     - 129
     - 5, 97.2 ps
     - +73.8, -23.3 ps
     - Derate 30.6 ps, credit 0, uncertainty 28.0 ps, hold 6.2 ps. Needed
       31.2 ps, logic 7.8 ps
   * - host inputs
     - 84 (84, 0)
     - 0
     - 2, 57.3 ps
     - +27.3, -30.0 ps
     - Input pin at 291.5 ps, capture 326.2 ps, of which 30.9 ps derate.
       Uncertainty 8.0 ps, hold 6.5 ps. Needed 49.2 ps, logic 19.1 ps
   * - trigger and reset inputs
     - 14 (13, 1)
     - 1
     - 3, 87.6 ps
     - +56.2, -31.5 ps
     - Input pin at 284.7 ps, capture 322.2 ps (derate 30.3 ps).
       Uncertainty 8.0 ps, hold -4.7 ps. Needed 40.8 ps, logic 9.2 ps
   * - output ports
     - 252 (248, 4)
     - 252
     - 2, 44.4 ps
     - +56.2, +11.8 ps
     - Reference 321.3 ps, credit 2.6 ps, uncertainty 8.0 ps. Needed 8.0 ps,
       logic 19.8 ps
   * - partition ports
     - 36 (31, 5)
     - 36
     - 1, 32.5 ps
     - +89.3, +56.9 ps
     - Partition clock pin 113.4 ps, view's clock to output 263.0 ps,
       capture 322.2 ps, credit 15.5 ps. Needed -56.4 ps
   * - scan
     - 222 (202, 20)
     - 167
     - 4, 76.5 ps
     - +61.0, -15.5 ps
     - Chain hop from ``u_registers`` to ``u_distribution`` in the shift
       mode. Capture clock 0.2 ps after the register output, credit 2.6 ps,
       uncertainty 8.0 ps, hold 10.1 ps. Needed 15.7 ps, logic 0.3 ps
   * - other
     - 309 (174, 135)
     - 309
     - 4, 56.0 ps
     - +57.6, +1.6 ps
     - Derate 30.2 ps, credit 2.6 ps, uncertainty 8.0 ps, hold 7.4 ps.
       Needed 26.3 ps, logic 28.1 ps

.. list-table:: B0 top, release 1.2 (2,154 hold cells)
   :header-rows: 1
   :widths: 16 12 10 14 14 34

   * - Group
     - Cells (tree, route, ECO)
     - Unneeded
     - Worst path, cells and delay
     - Slack with, without
     - Cause in figures, at FF
   * - ``clk`` to ``axi_clk``
     - 131 (120, 6, 5)
     - 38
     - 4, 71.0 ps
     - +48.6, -22.4 ps
     - Launch 306.6 ps, capture 349.7 ps. Derate 32.8 ps, credit 0,
       uncertainty 28.0 ps, hold 7.5 ps. Needed 37.8 ps, logic 15.4 ps
   * - ``axi_clk`` to ``clk``
     - 374 (306, 68, 0)
     - 229
     - 4, 95.7 ps
     - +68.5, -27.1 ps
     - Derate 33.0 ps, credit 0, uncertainty 28.0 ps, hold 6.8 ps. Needed
       34.6 ps, logic 7.5 ps
   * - host inputs
     - 84 (76, 8, 0)
     - 9
     - 2, 56.3 ps
     - +23.5, -32.8 ps
     - Input pin at 314.5 ps, capture 350.9 ps (derate 33.3 ps).
       Uncertainty 8.0 ps, hold 7.8 ps. Needed 52.2 ps, logic 19.4 ps
   * - trigger and reset inputs
     - 8 (8, 0, 0)
     - 0
     - 2, 69.6 ps
     - +35.6, -34.1 ps
     - Input pin at 305.1 ps, capture 348.7 ps (derate 32.7 ps).
       Uncertainty 8.0 ps, hold -4.1 ps. Needed 47.5 ps, logic 13.4 ps
   * - output ports
     - 283 (258, 25, 0)
     - 283
     - 2, 44.7 ps
     - +57.9, +13.2 ps
     - Reference 343.8 ps, credit 2.6 ps, uncertainty 8.0 ps. Needed 7.2 ps,
       logic 20.4 ps
   * - partition ports
     - 466 (446, 20, 0)
     - 466
     - 3, 54.6 ps
     - +82.5, +27.9 ps
     - Partition clock pin 110.9 ps, view's clock to output 262.0 ps,
       capture 358.9 ps, credit 15.4 ps. Needed -16.5 ps
   * - scan
     - 359 (324, 35, 0)
     - 275
     - 4, 91.3 ps
     - +67.9, -23.4 ps
     - Chain hop from ``u_distribution`` to ``u_registers`` in the
       functional mode, whose scan inputs keep their checks. Capture clock
       10.0 ps after the register output, credit 2.6 ps, uncertainty 8.0 ps,
       hold 9.3 ps. Needed 24.7 ps, logic 1.3 ps
   * - other
     - 449 (367, 81, 1)
     - 449
     - 3, 62.4 ps
     - +68.4, +6.1 ps
     - Derate 32.8 ps, credit 2.6 ps, uncertainty 8.0 ps, hold 5.6 ps.
       Needed 13.7 ps, logic 19.8 ps

The derate is what the 5% early and late derates take from the launch clock
and add to the capture clock, about 0.10 of the insertion at FF (about 305 ps
in A0 and 330 ps in B0). The crossings get no reconvergence credit against
it, because ``clk`` and ``s_axi_aclk`` enter at separate pins, and they carry
the 20 ps pin skew on top of the 8 ps uncertainty. On the other group's worst path in A0,
from the north group of partition 3 to that of partition 4, the two clock
paths share only the trunk's first buffer, which gives 2.6 ps of credit. The
scan and output groups' worst paths get the same 2.6 ps. An input or output budget counts
from the mean clock arrival with 0 ps, so the input groups carry the whole
derate and the lateness of the capturing register, and get no credit.

On the least slack path of each group the hold cells hold the A0 crossing from
``clk`` to ``axi_clk`` at +42.4 ps (-15.5 ps without them), the host inputs at
+12.8 ps (-19.4 ps) and the trigger and reset inputs at +11.2 ps (-4.1 ps).
The excerpt below is A0's worst ``axi_clk`` to ``clk`` path, on which five
hold cells add 97.2 ps.

.. code-block:: text

   1.33  290.74 ^ u_axi_slave.request_wstrb[3]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_R)
  34.18  324.92 ^ u_axi_slave.request_wstrb[3]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_R)
  27.75  352.67 ^ hold5873/Y (HB3xp67_ASAP7_75t_R)
  28.61  381.28 ^ hold5874/Y (HB3xp67_ASAP7_75t_R)
  16.80  398.08 ^ hold5875/Y (BUFx2_ASAP7_75t_R)
   7.46  405.54 v _06453_/Y (INVx1_ASAP7_75t_R)
  12.71  418.25 v hold6320/Y (BUFx2_ASAP7_75t_R)
  11.62  429.87 v hold6721/Y (BUFx2_ASAP7_75t_R)
   1.55  321.88 ^ u_distribution.load_wstrb_s1[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
  28.00  349.88   inter-clock uncertainty
   6.19  356.07   library hold time

Cells that the constraints do not explain
-----------------------------------------

The crossings, the inputs and the scan hops hold 700 of A0's cells and 956 of
B0's. Their worst paths would miss hold by 15 to 34 ps without hold cells, as
the figures above explain, although 344 (A0) and 551 (B0) of these cells sit
on worst paths that would not. The output ports, the partition ports and the
other group hold 597 cells in A0 and 1,198 in B0, and at the finish every one
of them sits on a worst path that would keep hold without any hold cell. On the clock tree stage's own database, timed on a
fresh global route with its 10 ps margin (``HOLD_CELLS_STAGE=5_cts
HOLD_CELLS_MARGIN=10``), the same holds for 494 of A0's 500 cells in these
groups and for 1,041 of B0's 1,060. Over all groups that run counts 638 of
A0's 1,162 and 1,310 of B0's 1,905 clock tree cells as unneeded at 10 ps. The
partition ports are the largest such group in B0 (466 cells). Their worst
path has 27.9 ps of slack without its hold cells, because the view's clock to
output (262.0 ps) holds the partition's own tree.

The cause is the hold repair's padding of ends that already meet the margin,
and not the margin itself. The clock tree stage of A0 was run again in
``build/hold_scratch`` from the release's placed database at three threads.
Unchanged, it inserted the same 1,162 cells and reached the same timing as
the release. With the repair set to keep nothing in hand at ends that meet the
margin, it inserted 364 cells for the same 440 ends and reached the same hold
WNS at FF (+10.0 ps against +10.1 ps), and setup at SS fell from +14.5 to
+11.1 ps. That trial then stopped on the SLVT limit, with 2,914 SLVT cells of
11,641 (25.0%). The release's 2,890 of 12,439 (23.2%) stay under 25% partly
because the extra hold cells count among the cells. The trial was not carried
further, and the route stage and B0 were not tried so.

The 10 ps margin against the route stage's 5 ps is seen in the count only
indirectly. The clock tree stage ran on global routes before the ECO
calibrated the delay lines again, which moved A0's ``clk`` registers from
333.0 ps to 304.4 ps mean arrival at FF, and the route stage's own repair
found no end below its 5 ps.

What was not done
-----------------

* The unneeded counts take off the hold cells' cell delays on one path per
  cell and scene. Other paths through the cell, the wires between the cells
  and the loads that they present were not timed again, and no hold cell was
  taken out of a release layout.
* The stage is told by cell name. A name that a stage removed and a later
  stage used again would be counted with the earlier stage. The counts agree
  with the stage logs at both tops.
* The group of a cell follows the order of the path group table, so a path
  from an input port to a partition pin counts as an input. No such path was
  worst for any cell.
* The partition's side of the partition ports was not timed, because the top
  sees the partitions through their views alone.
* A1's top has no target. The script was run once on
  ``build/awg_top_a1/8_a1.odb`` in ``build/hold_scratch`` and stopped, as
  it must, on one unclassified cell (``hold6233``), the delay cell before
  ``trig_q`` that A1's change leaves unconnected at its output (the
  specification, section A1 trials). Its other 1,296 cells fall into the
  same groups as A0's, one fewer among the trigger and reset inputs.
* Sign-off was not run on any of this.

Release 1.3
-----------

Both tops were built again for release 1.3, A0 with its settings unchanged and
B0 with the route repair's crosstalk buffering on and the return merge held
beside the host side (``b0_top_closure.rst``, section Release 1.3). The
tables below come from ``make top-hold-cells`` and ``make b0-top-hold-cells``
at ``f646c80``, the release commit. A0's ran on a copy of the top of the
release's clean ``make signoff``, and B0's on a build in a working checkout,
whose layout the same flow makes.

.. list-table:: Hold cells by group at finish, release 1.3 builds
   :header-rows: 1
   :widths: 28 18 18 18

   * - Group
     - A0
     - B0 before the fixes
     - B0 as released
   * - ``clk`` to ``axi_clk``
     - 95
     - 130
     - 45
   * - ``axi_clk`` to ``clk``
     - 314
     - 378
     - 125
   * - host inputs
     - 81
     - 100
     - 81
   * - trigger and reset inputs
     - 14
     - 10
     - 8
   * - output ports
     - 268
     - 354
     - 290
   * - partition ports
     - 283
     - 604
     - 0
   * - scan
     - 253
     - 392
     - 205
   * - other
     - 342
     - 397
     - 6
   * - Total
     - 1,650
     - 2,365
     - 760

"B0 before the fixes" is B0's top with A0's hold settings (clock tree margin
10 ps, ECO target 2 ps, padding on), built from the placement of an earlier
B0 partition in ``build/b0_trial_base``. The released B0 stands on B0's final
partition, whose SRAM clock buffers were moved afterwards, so its placement
differs too.

Fixes in B0
~~~~~~~~~~~

Each of the first four builds below was built from the same placed database
of B0's top, in a folder of its own, through the clock tree, route, ECO and
finish stages. The counts are the hold cells in the final DEF. Sign-off slack
is ``signoff run --only slack,electrical,clocks``, and flat timing is ``make
b0-flat-timing`` with the constraints read on the extracted wires (see below).

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Build
     - Hold cells
     - Flow finish, setup SS / hold FF
     - Sign-off, setup / hold
     - Flat timing, worst hold
   * - A0's settings (before)
     - 2,365
     - +24.1 / +8.9 ps
     - +27.8 / +8.8 ps
     - +8.9 ps FF
   * - Clock tree margin 5 ps
     - 2,343
     - +25.4 / +6.0 ps
     - not run
     - +6.0 ps FF, old script
   * - No padding
     - 529
     - +23.8 / +2.5 ps
     - not run
     - not run
   * - No padding, clock tree margin 5 ps
     - 356
     - +25.7 / +2.7 ps
     - +40.7 / +3.7 ps
     - +1.8 ps FF
   * - Same, ECO target 5 ps, final partition views
     - 624
     - +24.7 / +5.5 ps
     - +26.0 / -4.7 ps
     - +5.5 ps FF
   * - As released: ECO target 15 ps
     - 760
     - +2.8 / +15.1 ps
     - +23.7 / +7.5 ps
     - +9.6 ps FF

The padding is the cause of most cells. The repair pads ends that already meet
its margin to keep slack in hand, and at the clock tree stage of the build
before the fixes it took 1,963 cells for the ends below its margin and those
just above it, against 470 with the padding off. A margin of 5 ps at the
clock tree stage instead of 10 ps alone saved only 22 cells, because the
padding then filled the gap. Without padding the margin saved 173 more.

Two margins then had to be put back where the padding had covered for them.
On B0's final partition views the layout stages also read
``constraints/awg_top_b0.layout_hold.sdc``, which asks the sample outputs for
35 ps more hold, because flat timing had read them at -0.6 ps at FF
(``tx_valid[6]``). The outputs hold +35.9 ps at FF at the top's sign-off on
the fourth build and only +1.8 ps in flat timing. In flat timing their
reference pin is a partition register, whose clock path shares only the trunk
with the output registers, so the 5% derates act on nearly the whole insertion
(about 34 ps at FF). At the top the reference is a top register beside them,
and the common path takes the derates back. Sign-off then read the crossing
from ``u_axi_slave.request_address[2]`` into ``u_registers.response_data[21]``
at -4.7 ps of hold at FF, 9 ends, where the flow read at least +5.5 ps, so the
ECO keeps 15 ps. That costs setup in the flow's timing (+2.8 ps at SS) but not
at sign-off (+23.7 ps), whose extraction reads the band wires faster.

Flat timing first failed on every build, in a way that the fixes only moved.
With padding, B0's trigger inputs missed setup at SS by 18.9 ps (``trig_set[1]``,
two HB4xp67 cells of 216 ps at SS), and without it the output ports missed
hold at SS by 37.7 ps on 58 ends. The script had read the constraints before
the extracted wires, so the port budgets took their reference pin from clock
arrivals without wire delays. On B0 that chose an SRAM clock pin that the
extracted wires put 34 ps later at SS than the pin chosen on them, and every
input and output budget moved by as much. The script now reads the
constraints again after the wires (``scripts/flat_timing.tcl``). The flow
results check had the same fault and has the same fix
(``flow/common/flow_results.tcl``).

Groups that stay
~~~~~~~~~~~~~~~~

- The output ports (290 cells) hold the margin that flat timing needs, as
  above.
- The crossings (45 and 125 cells) need hold cells because the two clocks
  enter at separate pins with no common path, so the 5% derates act on the
  whole insertion (about 33 ps at FF), and the crossing uncertainty is 28 ps.
  A shorter insertion would cut the derate's share, but the row of eight
  partitions sets it (about 335 ps at FF), and the crossing uncertainty is
  the specification's pin skew budget. No exception was added, because the
  specification has no crossing that needs one.
- The host inputs (81 cells) count from the mean clock arrival with a
  minimum delay of 0 ps, so each input carries the whole derate and the
  lateness of its capturing register (needed 34.4 ps on the worst of the
  fourth build). A minimum input delay above 0 would remove most of them, but
  it would ask the chip's AXI interconnect for a hold time at the pins that no
  interface document fixes, so it was not set.
- Scan (205 cells, 132 of them from the ECO's 15 ps) holds the chain hops
  between the top's register groups at 10 ns shift with the same derates.
- The trigger and reset inputs (8 cells) have the same cause as the host
  inputs.

What was not done: the sign-off command was run whole on none of the trial
builds, and the hold cell tables of the trials other than the first and last
were not written. A0 keeps its settings and its 1,650 cells.
