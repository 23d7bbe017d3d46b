Top clock trees, routing and GDS
================================

The top goes from its placed database (``4_place.odb``) to a merged GDS in six
make targets. Each stage times both modes at SS for setup and at FF for hold
with the partition views of the same corner, and writes its own database under
``build/awg_top``. The figures below come from the flow's own timing of the
build at commit ``7e75f08``, on global routes up to the route stage and on
extracted wires from the ECO on.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Make target
     - Database
     - What the stage does
   * - ``top-cts``
     - ``5_cts.odb``
     - Trees for ``clk`` and ``axi_clk``, the partitions as sinks of ``clk``
       with their own latency from the views; balance on global routes by
       chains of delay buffers; port registers brought to their clock's mean;
       setup and hold repair on global routes (10 ps hold margin)
   * - ``top-route``
     - ``6_1_global.odb``, ``6_2_route.odb``
     - Global route, repair on it (5 ps hold margin), a stop while any gcell
       edge is used past its tracks, detailed route up to M7
   * - ``top-eco``
     - ``6_3_eco.odb``
     - Extraction, balance of both trees again on the extracted wires, then
       setup (5 ps margin), hold (2 ps), slew and load repair, with only the
       touched nets routed again
   * - ``top-finish``
     - ``7_final.odb``, ``.def``, ``.v``
     - Fillers, check of the placement, final database, DEF and netlist
   * - ``top-gds``
     - ``7_final.gds``
     - Merge of the DEF with the kit's cell layouts and the partition's GDS
   * - ``top-handoff``
     - ``handoff/``
     - LEF, Liberty at SS, TT and FF (a session each, from the constraints
       without their driving cells), netlist, SPEF and SDC of the top

Clock balance
-------------

The partitions' own trees take 297 to 346 ps at SS from their clock pin to
their registers (182 to 213 ps at FF). A top tree that stopped at the
partitions' pins would clock the top's registers some 330 ps before the
registers they exchange data with, so the top's registers are balanced to the
partitions' leaf arrival instead: the pin's arrival plus the middle of the
view's shortest and longest clock tree path. The tree builder counts the views'
latency into its balance, and on global routes its registers' mean lay 17 to
38 ps from the partitions' leaves, but the branch that crosses the partition row to
the output stage in the south band arrived about 115 ps early (an earlier
build), and extraction then read the clk
registers up to 130 ps earlier than the global routes. Both are mended the same
way: a balance walks each tree from its root and puts BUFx4 links ahead of a
branch that lies 0.6 of a link (15 ps) early, or takes links out of one that
lies a whole link late.

.. list-table:: Mean clock arrival at SS, picoseconds
   :header-rows: 1
   :widths: 34 22 22 22

   * - Point of the run
     - ``clk`` registers
     - ``axi_clk`` registers
     - Partition leaves
   * - Tree built, global routes
     - 684.1
     - 160.4
     - 646.5
   * - Balanced in the clock tree stage
     - 687.0
     - 649.5
     - 662.7
   * - Routed, extracted
     - 548.7
     - 628.7
     - 592.7
   * - Balanced again in the ECO
     - 596.0
     - 603.1
     - 621.1
   * - Final, extracted
     - 596.1
     - 603.1
     - not reported by the finish stage

At FF the final means are 353.2 ps on ``clk`` and 348.2 ps on ``axi_clk``,
against 379.4 ps at the partitions' leaves. The port registers of ``clk`` lie
from -9.2 to +6.5 ps of their mean after the ECO's balance, and those of
``axi_clk`` from -4.3 to +0.6 ps. The AXI tree has 19 links and the clk tree
14. The balance can only add delay, or take out links it added, so the
partitions' leaves, which arrive 25 ps after the top's registers at SS once
the registers' branches are mended, stay there.

Hold and the derate
-------------------

Trees of over 600 ps carry a 5% derate on every branch that a path does not
share, which is 30 to 70 ps between the two clocks, which share nothing,
between a partition and the top, and from an input port, whose budget counts
from the mean arrival. Hold repair therefore placed 3,024 hold cells, most of
them HB delay cells, which the top's repair may use: the partitions' registered
outputs into the output stage, the host inputs and the crossings between the
two clocks took most of them. Before the HB cells were freed, the same repair
took over 3,000 plain buffers and still missed by 56 ps.

Global route and detailed route
-------------------------------

With the host pins in a 120 um window and a placement density of 0.60, one
gcell edge at the middle of the north edge, among the AXI slave's read-data
multiplexer, the input buffers and their hold cells, stayed over capacity.
The window was widened to 240 um and the density lowered to 0.50. The router
also keeps the markers of its first route in the database and writes them
again when a later route finds none, so earlier counts after repair were stale
until the route stage cleared them. The final run has no gcell edge over
capacity before or after repair, and the detailed route leaves 0 violations.

.. list-table:: Stage figures of the final build
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Setup WNS, SS
     - Hold WNS, FF
     - Cells
     - SLVT
   * - Clock trees, repaired on global routes
     - +38.7 ps
     - -36.2 ps
     - 11,227
     - 10.5%
   * - Route, repaired on global routes
     - +32.0 ps
     - +7.4 ps
     - 12,228
     - 10.6%
   * - Routed, extracted
     - -71.2 ps
     - -36.6 ps
     -
     -
   * - ECO, after balance and repair
     - +4.0 ps
     - +7.7 ps
     - 12,476
     - 10.2%
   * - Final, extracted
     - +4.0 ps
     - +7.7 ps
     - 12,476
     - 10.2%

The top's own cells take 1,431 um2, 7.1% of its rows; the rest of the core is
the partitions. Extraction read setup 103 ps worse than the global routes in
this build, the reverse of the partition, because the paths that
cross the partition row run on single long M7 wires.

Weaknesses seen
---------------

- The clock net that crosses the partition row to the south band is one M7
  wire of about 270 um with no place for a repeater, and its far end has edges
  of about 190 ps (the tree builder warns of it). No register pin sees that
  slew, since a buffer in the south band takes it up.
- The tx outputs meet their budget by a few picoseconds after the hold cells
  that their FF hold needed; an earlier build missed them by 17.2 ps in flat
  timing, and the final one meets them with 2.9 ps.
- The partitions' leaves arrive 25 ps after the top's registers at SS.
- The A1 busy gate misses setup by 100.0 ps in its trial (signoff/pending).
