B0 top: timing study
====================

Revision B0 runs the core clock at 666 ps (1.50 GHz) and the AXI clock at
1,332 ps, with A0's uncertainty, derates, I/O budgets in picoseconds and
outlines. This study synthesized and placed the top's B0 starting RTL, which is
A0's RTL with A1's two changes as B0 modules (``make b0-files``), under
``constraints/awg_top_b0.func.sdc`` and ``.shift.sdc``, through A0's stage
scripts at four threads (``make b0-top-place``, build folder
``build/awg_top_b0``). The stages ran at commit ``543f843``; the group report
(``make b0-top-groups``, ``flow/top/timing_groups.tcl``) at ``c0fe8a4``.
A0's scripts needed one change for B0: the placement stage looks for the
trigger register to put a spare cluster beside it, and in B0 the register
takes ``trig_strobe`` through A1's gate, so the search now passes gates where
buffers alone reach no register (A0 finds its register as before).

B0's partition does not exist yet. The top is therefore placed and timed
against the views of release 1.1's routed partition, the A0 partition closed at
709 ps (``build/awg_top/views``, written from
``build/awg_partition/7_final.odb``). Its pin timing and its clock tree of
341 ps at SS are A0's, so every figure below that touches a partition pin or
the partitions' leaf arrival will move once B0's partition views replace them.
``make b0-top-views`` writes those views from B0's final partition database
once its constraints exist, and ``B0_TOP_VIEWS`` in ``flow/top/b0.mk`` then
points the top at them. Pointed at A0's partition, the same rules wrote views
identical byte for byte to release 1.1's (50 s for the three corners).

To see where the tree takes the margin, the same build was carried on through
the clock tree, routing, ECO and finish stages (``make b0-top-finish``), and
the group report was also run on the tree stage and the final database.

Placed timing by group
----------------------

The group report opens a stage in both modes at SS and FF and takes the worst
path of each register group and port group. At the placed stage the clocks are
ideal, so the slack holds uncertainty and the 5% derates but no skew and no
on-chip variation of the tree. Hold at FF is timed with the same ideal clocks.
The tree stage column is timed on a fresh global route before the routing
stage's repair, and the final column on the finish stage's extracted wires.

.. list-table:: Worst slack by group (ps)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Group
     - Placed, func SS setup
     - Placed, shift SS setup
     - Placed, func FF hold
     - Tree, func SS setup
     - Final, func SS setup
     - Final, func FF hold
   * - Sequencer
     - +86.7
     - +9,420.7
     - +11.8
     - +43.7
     - +95.0
     - +15.7
   * - Distribution
     - +28.5
     - +9,362.5
     - +9.4
     - -25.0
     - +83.6
     - +10.1
   * - Distribution to partition pins
     - +142.3
     - +9,476.3
     - +89.3
     - +83.6
     - +99.2
     - +48.6
   * - Output stage
     - +151.9
     - +9,485.9
     - +10.0
     - +7.4
     - +52.9
     - +9.9
   * - AXI slave (``axi_clk``)
     - +756.1
     - +9,424.1
     - +13.0
     - +699.9
     - +671.3
     - +12.9
   * - AXI registers (``clk``)
     - +142.2
     - +9,476.2
     - +9.8
     - +28.7
     - +60.3
     - +13.8
   * - Top's own registers
     - +127.2
     - +9,468.5
     - +12.2
     - +44.6
     - +110.5
     - +13.7
   * - ``axi_clk`` to ``clk``
     - +77.5
     - +9,411.5
     - +6.4
     - +11.7
     - +25.9
     - +49.7
   * - ``clk`` to ``axi_clk``
     - +153.6
     - +9,487.6
     - +28.8
     - +18.3
     - +32.0
     - +33.9
   * - Trigger inputs
     - +228.1
     - +9,562.4
     - +2.5
     - +46.5
     - +31.2
     - +37.7
   * - Sample outputs
     - +202.9
     - +9,536.9
     - +36.0
     - +70.4
     - +44.8
     - +59.3
   * - AXI inputs
     - +342.7
     - +9,010.7
     - +11.9
     - +139.8
     - +138.8
     - +10.8
   * - AXI outputs
     - +437.2
     - +9,105.2
     - +51.6
     - +444.4
     - +439.8
     - +51.6
   * - Reset inputs
     - +232.2
     - +9,195.4
     - +33.6
     - +35.2
     - +50.8
     - +7.7
   * - Scan inputs
     - +189.0
     - +7,590.0
     - +35.3
     - +125.2
     - +182.5
     - +19.0
   * - Scan outputs
     - +160.5
     - +7,561.5
     - +67.1
     - +121.1
     - +137.0
     - +77.4

No group fails at the placed stage, in either mode. Hold in the shift mode at
FF equals the functional figures, because the same scan paths are the worst
ones in both. The shift mode's setup holds more than 7.5 ns everywhere.

The placement stage itself reports +63.5 ps of setup at SS (A0 +64.7 ps at
709 ps). The group report's +28.5 ps comes from a fresh global route of the
saved database, which runs the long distribution wires with more detour. A0's
placed database, timed the same way, gives +45.2 ps against its stage's
+64.7 ps, so the gap belongs to the flow and not to B0. The routing stage's
first global route agrees with the fresh one (-26.1 ps before repair).

Ten worst placed paths
----------------------

Setup at SS in the functional mode, on the fresh global route. The delay runs
from the start pin (a register's output) to the end, without clock to Q.

.. code-block:: text

    slack ps  delay ps  cells  path
        28.5     488.0      7  u_distribution.rdata_s1[239] -> u_distribution.load_rdata[15]
        44.5     467.2      6  u_distribution.rdata_s1[229] -> u_distribution.load_rdata[5]
        46.0     466.0      6  u_distribution.rdata_s1[255] -> u_distribution.load_rdata[31]
        50.4     458.7      7  u_distribution.rdata_s1[251] -> u_distribution.load_rdata[27]
        54.6     502.1      8  u_distribution.rdata_s1[240] -> u_distribution.load_rdata[16]
        54.9     445.3      6  u_distribution.fire_set_s1[0] -> u_distribution.partition_fire_set[0]
        56.3     444.9      7  u_distribution.rdata_s1[226] -> u_distribution.load_rdata[2]
        67.7     457.4      5  u_distribution.fire_set_s1[2] -> u_distribution.partition_fire_set[2]
        71.1     470.0      8  u_distribution.rdata_s1[44] -> u_distribution.load_rdata[12]
        76.5     430.5      8  u_distribution.rdata_s1[17] -> u_distribution.load_rdata[17]

Most of them cross half the row. ``rdata_s1`` is the return register held
above its partition (bits 224 to 255 above partition 7), and ``load_rdata``
sits in the middle of the north band. The worst path spends 116 ps in a buffer
that drives 27 fF of wire towards the middle and 103 ps in the AND2 behind it.
Its only other logic is the AND4 of the read multiplexer, and the rest are
repair buffers. The fire paths run the other way, from the first distribution
stage in the middle to the last one above partition 0.

Cells, area and flavours
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Stage
     - Cells
     - SLVT share
     - Setup WNS at SS
     - Hold WNS
     - Other
   * - Synthesis
     - 4,162 (1,730 registers)
     - 0.1%
     - +2 ps (estimate)
     -
     - A0: 4,147 cells, +4 ps at 709 ps
   * - Placement
     - 7,567 logic cells
     - 14.4%
     - +63.5 ps
     - +11.9 ps (SS, ideal)
     - 28 tracks of global-route overflow (A0: 1)
   * - Clock trees
     - 12,440 logic cells
     - 21.9%
     - +20.4 ps
     - +10.0 ps (FF)
     -
   * - Routing
     - 12,063 logic cells
     - 19.4%
     - +11.2 ps
     - +10.1 ps (FF)
     - 0 router violations, no gcell edge over capacity
   * - Finish
     - 12,075 logic cells
     - 19.3%
     - +25.9 ps
     - +7.7 ps (FF)
     - 1,903 hold cells (A0: 1,864)

The die is A0's, 888.138 by 293.220 um (260,420 um2, against the limit of
272,000 um2). The eight partitions take 225,299 um2. The top's own cells take
671 um2 after synthesis, 2.4% of the 28,427 um2 of rows in the bands and
channels, and 2,170 um2 (7.6% of the rows) in the final database. Counting the
partitions, the placed core is 88% used, as in A0. The spares are 75 clusters
and 128 small gates, 144.7 um2 or 12.8% of the placed cell area. The SLVT share
stays below 25% at every stage.

The tree
--------

With A0's partition views the clocks keep A0's insertion delay. The flow's
mean arrival at the top's registers at SS is 468.9 ps on ``clk`` and 483.4 ps
on ``axi_clk`` (release 1.1's build: 472.0 and 488.2 ps; its sign-off clock
check gives 485.6 ps). Of the ``clk`` figure about 170 ps is the trunk from the
pin to a partition's tap and 341 ps is the partition's own tree at SS. The top's
north groups are held to that sum by delay lines of about ten links of 20 to
22 ps.

From the tree on, the worst paths of the top are the crossings and the ports,
and each is limited by on-chip variation rather than by logic or wire:

- ``axi_clk`` to ``clk`` ends at +25.9 ps and ``clk`` to ``axi_clk`` at
  +32.0 ps. The two clocks share no path, so the 5% derates fall on both whole
  trees: the worst ``clk`` to ``axi_clk`` path launches at 501.9 ps and is
  captured at 453.7 ps, 48 ps apart. The same path carries four hold cells
  (206 ps at SS), put in at FF against 28 ps of hold uncertainty and about
  30 ps of derate.
- ``trig_strobe`` ends at +31.2 ps. Its budget counts from a register at the
  mean arrival, launched late at 491.3 ps, and the trigger register is captured
  early at 438.4 ps. The path from the pin is the port buffer, the A1 gate and
  three hold cells (196 ps of its 256 ps at SS), which hold repair added for
  the 43 ps between the late reference and the early capture at FF. Its hold
  at FF ends at +48.1 ps.
- The sample outputs end at +44.8 ps, with two hold cells (129 ps) behind the
  port buffer.

The placed top passes A0's floorplan check (``make b0-top-check``: one row
with channels of 4.374 um, every port group on A0's edges, logic only in the
bands, scan chains of 832, 832 and 141 flops), after the check has rejected
the placed DEF with one cell moved into a channel.

The final netlist is proved equal to B0's RTL (``make b0-top-equiv``: 217
outputs and 776 partition pins compared, proof 3 s). The same target first
proves release 1.1's final top against B0's RTL, which must fail, and it ends
NOT-EQUIVALENT at ``u_partition_0.fire_start``, the fire command that A1's gate
holds back while a firing plays.

Not run: the sign-off command, the scan and four-state simulations and any
bench on this build. The top was not run against any B0 partition.

Conclusions
-----------

- The sequencer, distribution and output stage need no RTL change at the
  top. Their worst placed slack is +28.5 ps or better, and their worst paths
  are wires across half the row, which the routing stage's repair closes
  (+83.6 ps and better at finish).
- The trigger paths have time: +228.1 ps placed, +31.2 ps at finish, and their
  pins already stand beside the sequencer in the middle of the north edge.
  Moving the pins or the input registers would not shorten a path whose delay
  is hold cells.
- The crossings and the trigger end within 5% of the period (33 ps) at finish,
  and on-chip variation sets both. A lower insertion delay is the lever.

Changes at the top
------------------

The study's paths call for no change of the top's RTL, floorplan, pins or clock
structure, so B0's top runs A0's stage scripts with B0's constraints, and with
no change but the trigger register's search for the spare cluster. Each change that revision B0 foresees at the top was weighed as
follows.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Change
     - Finding
   * - RTL of the sequencer, distribution or output stage
     - Not made. Placed, the worst is +28.5 ps (distribution) on a fresh
       global route and +63.5 ps by the placement stage itself. The paths are
       wire across half the row, and a new register boundary would add a cycle
       to the read return or the fire command.
   * - Trigger pins next to the sequencer, or its input registers next to the
       pins
     - Not made. The pins already stand in the middle of the north edge beside
       the sequencer, and no net on the path to ``trig_q`` loads its driver
       with more than 6 fF, which is little wire. Its slack (+31.2 ps at
       finish) is set by on-chip variation and the hold cells that it forces.
   * - Lower clock insertion delay
     - Not made at the top. The crossings and ports are set by on-chip
       variation, but the top's registers must stay within 20 ps of the
       partitions' mean leaf arrival, which is the trunk (about 170 ps) plus
       the partition's own tree (341 ps at SS). The trunk is already SLVT
       BUFx16f nodes and BUFx12f repeaters no more than 110 um apart, whose
       wire delay sets its length. The lever is the partition's tree.

The hold cells on these paths hold more than their hold checks need: at
finish the crossings keep +33.9 and +49.7 ps of hold at FF, the trigger
+48.1 ps and the sample outputs +59.3 ps, while the tree stage repaired hold to
a margin of 10 ps on global routes. The mean register arrival falls by about
40 ps at SS and 27 ps at FF from the tree stage's global routes to the finish
stage's extracted wires (508.5 to 468.9 ps and 332.4 to 304.9 ps on ``clk``),
which shrinks the clock difference that the cells were sized for. Trimming
that surplus after routing would return setup on exactly the paths that set
the top's margin, but it is a change to A0's repair stages and was not tried.

Every 10 ps taken off the partition's tree at SS takes about 1 ps of derate
off each crossing and port path at SS, and about 0.6 ps of clock difference
off its hold check at FF, where hold cells cost about two and a half times
their FF delay at SS. The top's flow follows a shorter partition tree without a
change: its delay lines are calibrated to the leaf arrival of whatever views
``B0_TOP_VIEWS`` names. The top should therefore be placed and timed again on
B0's partition views, whose pin budgets and tree are not yet known, before this
conclusion is taken as final.

A second run of ``make b0-top-finish`` into an empty build folder took
4 minutes from synthesis to the finish stage at four threads, well inside the
40 minutes that continuous integration allows, and repeated the first exactly:
the same synthesis netlist, the same final DEF and the same group reports.
