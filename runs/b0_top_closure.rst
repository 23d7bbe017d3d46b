B0 top closed on B0's partition views
=====================================

Revision B0's top runs the core clock at 666 ps and the AXI clock at
1,332 ps. The B0 top study closed it at finish on release 1.1's partition
views. This record covers the same top placed and routed against the views of
B0's own routed partition (``make b0-top-views``, from
``build/awg_partition_b0/7_final.odb``), which was read and not rebuilt. Every
stage runs at B0's four threads.

What stopped
------------

The placement and clock tree stages passed. The route stage stopped on the
SLVT limit after its repair on the global routes:

.. code-block:: text

   route: global: func_ss  setup WNS     10.5 ps, TNS      0.0 ps, hold WNS   21.2 ps, TNS     0.0 ps
   route: repaired: func_ss  setup WNS     21.4 ps, TNS      0.0 ps, hold WNS   20.7 ps, TNS     0.0 ps
   route: cells RVT 8571 LVT 1340 SLVT 3981, SLVT 28.7%

Between the two timing lines the design repair reported 992 nets into or over
the partitions that it buffered against crosstalk, and inserted 1,106 buffers
in 1,072 nets. The functional mode then missed setup by 92.4 ps at SS, at
distribution registers such as ``u_distribution.load_rdata[26]``,
``partition_load_wdata`` and ``partition_fire_last``. The setup repair won
that back by resizing 3,956 cells, 1,035 of them to a faster flavour.

Cause
-----

Besides the slew, load and fan-out limits, the router's design repair buffers
three kinds of net against crosstalk so that switching neighbours cannot slow
their edges. These are the resets, the nets into hardened blocks and the wires
that run over them. No sign-off limit asks for this. Sign-off times the
extracted layout without coupling delay and holds slews to the Liberty and SDC
limits (about 320 ps here). With the crosstalk buffering switched off, the
same repair on the same global routes inserts no buffer and resizes nothing, and
the electrical report stays empty. All 1,106 buffers were therefore the
crosstalk buffering.

At the top these nets are the distribution wires, which cross half the row
in the north band and partly over the partitions. The clock tree stage's
setup repair had already buffered them for delay. On the worst end,
``u_distribution.rdata_s1[250]`` to ``load_rdata[26]``, that chain held 14
buffers, mostly BUFx12f. The crosstalk buffering added eight more, and the
arrival grew from 1,093.7 to 1,236.2 ps. The slack fell from +50.1 to
-92.4 ps. Because the slew and hold buffers are kept out of SLVT, the new
buffers are LVT, and the setup repair recovered the 92 ps mainly by swapping
about 1,000 cells to a faster flavour.

The views themselves are not the cause. The pin capacitances of B0's
partition differ from release 1.1's by -2.5 to +3.0 fF (median +0.13 fF). The
transition limits differ by 4.4 ps at most, around 319 ps. Clock to output is
41 ps later (median), and the setup arcs are 11 ps easier (median), both
following the partition's longer tree. The top's route stage, run on release
1.1's views with the current flow in a scratch folder, reported 1,023 such
nets and 1,088 buffers, and its design repair cost 447 ps there. Its setup
repair then removed 1,130 buffers and ended at +3.5 ps with 20.7% SLVT. On
B0's views it sized cells instead and crossed 25%.

Fix
---

B0's top leaves the crosstalk buffering out from the route stage on
(``B0_TOP_CROSSTALK_BUFFERS := 0`` in ``flow/top/b0.mk``). The route stage
passes the setting to the hook that holds its repair options
(``tools/route_options.tcl``), and the database keeps it for the ECO and
finish stages. A0's top does not set it, so its route stage behaves as
before. Its route stamp now also covers the hook.

The partition's longer tree (+37 ps at SS) did not need a lower trunk. The
top's registers follow the partitions' leaves, and the crossings and ports
keep more than 20 ps at finish, so the trunk was left as it is.

Results
-------

The route, ECO, finish and GDS stages ran at commit ``9fbf8fe`` (``make
b0-top-finish b0-top-gds``, 1 min 17 s for the route stage and 1 min 29 s for
ECO and finish).

.. list-table:: Route stage and finish on B0's partition views
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Buffering on (before)
     - Buffering off (after)
     - Study views, buffering on
   * - Buffers from the design repair
     - 1,106
     - 0
     - 1,088
   * - Setup at SS after the design repair
     - -92.4 ps
     - +10.5 ps
     - -446.7 ps
   * - Cells resized by the setup repair
     - 3,956 (1,035 in flavour)
     - 24 (9 in flavour)
     - 3,583 (718 in flavour)
   * - Hold buffers in the route stage
     - 436
     - 243
     - 548
   * - Route stage, setup SS and hold FF
     - +21.4 ps, +7.7 ps (stopped)
     - +21.7 ps, +9.5 ps
     - +3.5 ps, +10.0 ps
   * - Route stage SLVT
     - 28.7%
     - 19.1%
     - 20.7%
   * - Router violations
     - not routed
     - 0 (route and ECO)
     - 0
   * - Finish, setup SS and hold FF
     - 
     - +25.6 ps, +9.6 ps
     - 

The ECO found 8 setup ends (-2.2 ps) and one hold end at FF (-1.2 ps) on the
extracted routes. It resized 14 cells, inserted 6 hold buffers, rerouted 51
nets with no violation, and left nothing failing.

.. list-table:: SLVT share by stage
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - SLVT
     - Cells (RVT, LVT, SLVT)
   * - Placement
     - 13.8%
     - 5,863, 1,123, 1,118
   * - Clock trees
     - 19.5%
     - 8,715, 1,331, 2,439
   * - Routing
     - 19.1%
     - 9,008, 1,287, 2,433
   * - ECO
     - 19.1%
     - 9,007, 1,295, 2,431
   * - Finish
     - 19.1%
     - 9,007, 1,295, 2,431

At finish the mean register arrival at SS is 505.8 ps on ``clk`` and 523.8 ps
on ``axi_clk``. On the study views it was 468.9 and 483.4 ps. At FF it is
327.5 and 331.5 ps. The worst crossings at SS are +25.6 ps (``axi_clk`` to
``clk``) and +28.0 ps (``clk`` to ``axi_clk``). On the study views they were
+25.9 and +32.0 ps.

Checks
------

Each check ran on this build at commit ``9fbf8fe``, and each first rejected
its bad inputs as written in the record of B0's own checks.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Check
     - Result
   * - ``b0-top-gds``
     - written, B0's partition GDS merged, 820 pin shapes copied
   * - ``b0-top-handoff``
     - SS, TT and FF views of the final top
   * - ``b0-flat-timing``
     - pass. Func setup +21.0 ps at SS (``trig_set[2]`` to
       ``u_sequencer.trig_set_q[2]``) and +175.4 ps at FF. Func hold +19.6 ps
       at SS and +8.5 ps at FF (inside ``u_partition_0``, ``u_farrow.history``
       scan path). Shift setup +7,548.5 ps at SS, shift hold +19.6 ps at SS
       and +8.5 ps at FF.
   * - ``b0-clock-levels``
     - pass. ``clk`` top registers -8.6 ps from the partitions' leaves at SS
       and -0.3 ps at FF, ``axi_clk`` +9.4 and +3.6 ps. Port registers within
       11.6 ps, skew 56.8 ps at SS and 32.7 ps at FF over 61,384 registers.
       Latest clock pin at 552.4 ps at SS.
   * - ``b0-spare-coverage``
     - pass at both levels. The top's spares are 10.20% of its cell area, the
       partition's 1.78%.
   * - ``b0-top-check``
     - 11 of 11 pass
   * - ``b0-flow-results``
     - pass at ``7_final`` for both levels. The top has +25.6 ps setup,
       +19.6 ps hold, no unrouted net and no router violation.
   * - ``b0-top-equiv``
     - EQUIVALENT, 217 outputs and 776 partition pins, proof 3 s
   * - sign-off, ``--only slack,electrical,clocks``
     - 3 of 3 pass, setup +22.7 ps, hold +8.7 ps (out folder
       ``build/signoff_only/b0_top``)

Not run: the whole sign-off, the hand-off folders and their constraint
check, the scan and four-state simulations and the bench on this build.

Open points
-----------

Without the crosstalk buffering some edges over the partitions are slower.
At finish at SS, 210 of 20,619 input pins see a slew over 71.3 ps (the
repair's own threshold), 13 over 100 ps and none over 150 ps. The worst is
125.8 ps at ``load_slew5143/A``. Release 1.1's A0 top has 102 such pins, and
its worst is 77.6 ps. Sign-off does not time coupling, so the effect of
crosstalk on these nets is unchecked at both revisions.

Release 1.3
-----------

Release 1.3 closes B0's top with the route repair's crosstalk buffering on,
as A0's top has it.

Cause of the long chains
~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.2 B0's worst path ran from ``u_distribution.rdata_s1[250]``
(x = 778 um, at partition 7) to ``u_distribution.load_rdata[26]``. The other
32 registers of the return merge (``load_rdata`` and ``load_done``) stood at
x = 385 to 452 um beside the host registers, as all 33 do in A0, but the
placer had put ``load_rdata[26]`` at x = 215 um. Its chain ran 560 um, mostly
on M6, through 14 BUFx12f. Nothing in the floorplan held the merge registers
to the host side, since in A0 their placement had kept them there unaided.

B0's floorplan now puts the 33 registers into a region 80 um wide, centred on
the clock trunk, in the four rows above the north band's port registers
(``MERGE_REGION``, ``flow/top/floorplan.tcl``). In the released top they
stand at x = 408.4 to 452.5 um.

Crosstalk buffering back on
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the region, the route stage's repair inserted 1,110 buffers in 1,065
nets, and the top closed without the setup repair that took release 1.2's
trial over the SLVT limit. Hold was repaired without padding
(``top_hold_cells.rst``, section Release 1.3). The stage logs of a build of
the release commit ``f646c80`` in a working checkout give:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage
     - Cells (RVT, LVT, SLVT)
     - SLVT
   * - Placement
     - 5,995, 1,204, 1,497
     - 17.2%
   * - Clock trees
     - 7,335, 1,457, 2,359
     - 21.2%
   * - Routing
     - 7,400, 1,770, 2,893
     - 24.0%
   * - ECO and finish
     - 7,590, 1,734, 2,890
     - 23.7%

The first build on B0's final partition views, with the SRAM clock buffers
3.5 um into the row, missed setup by 28 ps at the clock tree stage and
stopped there at 29.8% SLVT. The partition was then built again with the
buffers 2, 3 and 4 um into the row, and the top on each closed. 3 um is
released (``release_1_3.rst``).

``make b0-top-slow-edges`` counts the cell inputs whose edge at SS is slower
than the repair's own threshold of 71.3 ps. A0's count is from a copy of the
release's clean top:

.. code-block:: text

   slow edges: build/awg_top_b0, 21088 cell inputs at SS: 74 over 71.3 ps, 0 over 100 ps, 0 over 150 ps, worst 89.7 ps at load_slew3453/A
   slow edges: build/rel_a0_top, 22114 cell inputs at SS: 50 over 71.3 ps, 0 over 100 ps, 0 over 150 ps, worst 77.1 ps at output1493/A

Release 1.2's figures above (210 pins, worst 125.8 ps) were counted by another
script on that layout, which was not kept, so the comparison is by figure
only.

Checks on the build
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Flow, finish
     - setup +2.8 ps at SS, hold +15.1 ps at FF. The flow's extraction reads
       the band wires slower than sign-off's.
   * - Sign-off, ``--only slack,electrical,clocks``
     - 3 of 3 pass. Setup +23.7 ps at SS, from ``request_toggle`` to
       ``response_data[28]``. Hold +7.5 ps at FF, ``request_address[3]`` to
       ``load_addr_s1[1]``. Output hold +51.2 ps at FF. Port skew 14.6 ps of
       33.3 ps at SS (out folder ``build/signoff_only/b0_top``)
   * - ``b0-flat-timing``
     - pass with the constraints read on the extracted wires. Setup +2.8 ps
       at SS, hold +24.5 ps at SS and +9.6 ps at FF
   * - ``b0-flow-results``
     - pass at both levels

The whole sign-off of B0 and its other own checks belong to the release's
``make signoff-b0`` (``release_1_3.rst``).
