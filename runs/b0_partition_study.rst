Partition timing study of revision B0
=====================================

Revision B0 runs the partition at 666 ps (1.50 GHz) with A1's function. Its
starting RTL is A0's with A1's rounding tie-high as a B0 module of its own
(``rtl/b0/awg_round_tie.sv``); the other A1 module, the sequencer, lies in the
top. That RTL was synthesized and placed with B0's constraints
(``constraints/awg_partition_b0.func.sdc`` and ``.shift.sdc``): setup
uncertainty 21 ps, hold 8 ps, 5% cell and wire derates, 10% on the SRAMs, scan
flops swapped in and the clock gate kept, in A0's outline of 105.786 x
266.220 um. The placed database meets the core clock at SS with +14.5 ps, so
no RTL change was called for, and B0's partition RTL stays A1's.

What was run
------------

``make b0-partition-place b0-partition-stages`` ran at commit ``ebda7c3``
(synthesis and placement inputs as at ``17ba2c7``) at six threads. The stage
report (``flow/partition/stages.tcl``) times the placed database in both modes
at SS with ideal clocks and placement wires, and gives each setup end to the
register stage of the latency table that captures it. The stage report of
iteration 0 is kept in ``runs/b0_partition/4_place_stages_0.rpt``, with the
ten worst paths cell by cell. For comparison the same report was run on A0's
placed database of release 1.1 with A0's constraints at 709 ps.

Beyond placement, ``make b0-partition-finish`` ran the clock tree and the
route stage of A0's scripts on the same database. The clock tree stage passed
and is reported below (``runs/b0_partition/5_cts_stages_0.rpt``). The route
stage stopped after its global route, as it must while a gcell edge is over
capacity, so detailed routing, the ECO and the finish stage were not reached.

Slack by register stage
-----------------------

Slack is the worst setup slack of the group's ends, in ps, at SS. Shift mode
has 10 ns and no group comes within 9.3 ns of failing. ``E`` is the edge at
which the partition input registers capture the fire command.

.. list-table::
   :header-rows: 1
   :widths: 30 11 11 11 11 26

   * - Register stage
     - B0 placed, func
     - B0 placed, shift
     - B0 clock tree, func
     - A0 placed at 709 ps
     - B0 worst placed end
   * - E input registers
     - 155.9
     - 9,489.9
     - 117.1
     - 98.5
     - ``load_valid_q``
   * - E+1 lane control
     - 42.9
     - 9,376.9
     - 87.9
     - 89.3
     - ``last_round``
   * - E+1 coefficient SRAM inputs
     - 153.4
     - 9,487.4
     - 85.1
     - 124.3
     - bank 0 ``addr_in[2]``
   * - E+2 bank select
     - 226.0
     - 9,560.9
     - 123.3
     - 127.5
     - ``lane_word[39]``
   * - E+3 sample address
     - 57.6
     - 9,391.6
     - 25.3
     - 62.9
     - ``in_range_s3``
   * - E+4 sample SRAM inputs
     - 83.7
     - 9,417.7
     - 54.5
     - 48.0
     - SRAM 7 ``ce_in``
   * - E+5 lane select
     - 41.9
     - 9,375.9
     - 44.8
     - 41.2
     - ``sample[9]``
   * - E+6 interpolator, coefficients
     - 20.6
     - 9,354.6
     - 18.7
     - 30.9
     - ``linear_s1[15]``
   * - E+7 interpolator, ``t2`` tree
     - 21.9
     - 9,355.9
     - 23.3
     - 31.1
     - ``sum_s2[14]``
   * - E+8 interpolator, ``t2`` add
     - 53.8
     - 9,394.6
     - 28.6
     - 76.8
     - ``t2_s3[18]``
   * - E+9 interpolator, ``t1`` tree
     - 19.5
     - 9,353.5
     - 22.1
     - 28.1
     - ``sum_s4[10]``
   * - E+10 interpolator, ``t1`` add
     - 53.8
     - 9,388.1
     - 27.2
     - 73.5
     - ``t1_s5[19]``
   * - E+11 interpolator, ``t0`` tree
     - 17.7
     - 9,351.7
     - 17.0
     - 33.0
     - ``sum_s6[22]``
   * - E+12 interpolator, ``t0`` add
     - 94.2
     - 9,435.4
     - 50.0
     - 96.5
     - ``t0_s7[15]``
   * - E+13 interpolator, division tree
     - 41.4
     - 9,376.9
     - 16.4
     - 28.7
     - ``sum_s8[19]``
   * - E+14 interpolator, add and saturation
     - 49.9
     - 9,383.9
     - 34.6
     - 86.1
     - ``sample_out[11]``
   * - E+15 predistorter, square tree
     - 22.6
     - 9,356.6
     - 22.5
     - 31.9
     - ``square_sum_p1[13]``
   * - E+16 predistorter, ``x2`` add
     - 41.4
     - 9,398.5
     - 22.5
     - 86.4
     - ``x2_p2[12]``
   * - E+17 predistorter, cube tree
     - 18.0
     - 9,352.0
     - 17.9
     - 26.8
     - ``cube_sum_p3[15]``
   * - E+18 predistorter, ``x3`` add
     - 47.6
     - 9,385.7
     - 30.0
     - 83.5
     - ``x3_p4[15]``
   * - E+19 predistorter, kernel products
     - 14.5
     - 9,348.5
     - 15.6
     - 17.0
     - ``g_product[7]`` ``sum_p5[19]``
   * - E+20 predistorter, sum tree
     - 17.7
     - 9,352.1
     - 15.3
     - 23.9
     - ``total_sum_p6[4]``
   * - E+21 predistorter, low carry
     - 108.7
     - 9,448.4
     - 122.8
     - 74.4
     - ``low_carry_p7``
   * - E+22 predistorter, ``z``
     - 59.6
     - 9,393.6
     - 31.5
     - 76.3
     - ``z_p8[20]``
   * - E+23 predistorter, saturation
     - 261.4
     - 9,595.4
     - 242.6
     - 284.5
     - ``sample_out[6]``
   * - E+24 partition output register
     - 98.7
     - 9,432.7
     - 53.1
     - 135.0
     - ``smp_data[15]``
   * - Valid and slot line, E+1 to E+23
     - 139.5
     - 9,473.5
     - 110.7
     - 74.7
     - ``slot_delay[10]``
   * - Clock gate enable
     - 349.9
     - 9,683.9
     - 52.2
     - 354.9
     - ``u_icg/ENA``
   * - Kernel and tap sidebands
     - 85.6
     - 9,419.6
     - 52.8
     - 80.4
     - ``basis_line[705]`` (SI)
   * - Host path
     - 42.5
     - 9,376.5
     - 35.6
     - 57.3
     - ``load_rdata[24]`` from the SRAM
   * - Inputs from the top
     - 74.2
     - 9,408.2
     - 52.8
     - 72.1
     - ``load_valid`` to ``load_addr_q[0]``
   * - Outputs to the top
     - 58.9
     - 9,392.9
     - 48.6
     - 96.9
     - ``smp_valid``

Every group is positive in both modes. The stages that carry a carry-save tree
(E+6, E+7, E+9, E+11, E+15, E+17, E+19, E+20) are the tight ones, all within
23 ps, while the carry-propagate adds and the saturation stages behind them
keep 40 to 260 ps. Against A0 at 709 ps the tree stages lost only 3 to 15 ps
of the 43 ps by which the period shrank, because synthesis and the placement
repair spent more fast cells on them.

Ten worst paths
---------------

All ten are in the arithmetic. The clock-to-output of the launching flop, the
logic after it and the setup time of the capturing flop make up the arrival
against the 645 ps that uncertainty leaves.

.. list-table::
   :header-rows: 1
   :widths: 4 30 30 7 7 8 8 6

   * - #
     - Start
     - End
     - Clock to Q
     - Cells
     - Logic
     - Setup
     - Slack
   * - 1
     - ``u_predistorter.side[654]``
     - ``g_product[7].g_used.sum_p5[19]``
     - 54
     - 18
     - 551
     - 26
     - 14.5
   * - 2
     - ``u_predistorter.side[611]``
     - ``g_product[6].g_used.sum_p5[25]``
     - 46
     - 15
     - 553
     - 29
     - 16.8
   * - 3
     - ``u_farrow.t1_s5[11]``
     - ``u_farrow.sum_s6[22]``
     - 48
     - 11
     - 539
     - 40
     - 17.7
   * - 4
     - ``g_product[8].g_used.sum_p5[4]``
     - ``u_predistorter.total_sum_p6[4]``
     - 58
     - 14
     - 527
     - 42
     - 17.7
   * - 5
     - ``u_predistorter.side[609]``
     - ``g_product[6].g_used.sum_p5[17]``
     - 49
     - 14
     - 542
     - 37
     - 17.7
   * - 6
     - ``u_predistorter.x2_p2[10]``
     - ``u_predistorter.cube_sum_p3[15]``
     - 76
     - 14
     - 509
     - 42
     - 18.0
   * - 7
     - ``u_farrow.t2_s3[9]``
     - ``u_farrow.sum_s4[10]``
     - 68
     - 11
     - 530
     - 28
     - 19.5
   * - 8
     - ``g_product[0].g_used.carry_p5[35]``
     - ``u_predistorter.total_sum_p6[35]``
     - 94
     - 10
     - 490
     - 42
     - 19.5
   * - 9
     - ``g_product[7].g_used.sum_p5[3]``
     - ``u_predistorter.total_sum_p6[3]``
     - 103
     - 16
     - 477
     - 45
     - 19.6
   * - 10
     - ``u_predistorter.x2_p2[2]``
     - ``u_predistorter.cube_sum_p3[10]``
     - 64
     - 11
     - 538
     - 23
     - 19.7

``side[654]`` is ``history_zero_p4[0]``, the flag that zeros the lag-1 basis
terms in front of three product trees, and ``side[611]`` and ``side[609]`` are
bits of kernel 6, each feeding the sixteen partial products of its tree. Paths
2 to 10 hold four to eleven ``FAx1`` cells, which make 280 to 440 ps of their
logic. Path 1 spends about 130 ps on the flag's fan-out (an 18-load
``AND2x2`` behind an ``INVx1``) before its adder cells:

.. code-block:: text

     2   11.7   38.4   53.6   53.6 v u_predistorter.side[654]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
     6   11.2   26.4   17.2   70.8 ^ _46251_/Y (INVx8_ASAP7_75t_SL)
     2   10.4   85.7   42.2  113.0 v _42266_/Y (INVx1_ASAP7_75t_SL)
    18   14.1   62.0   69.2  182.2 v _43724_/Y (AND2x2_ASAP7_75t_SL)
     ...
     1    0.6   20.2   25.8  604.9 ^ _45825_/Y (XNOR2x1_ASAP7_75t_L)
                             619.4   data required time
                              14.5   slack (MET)

Before the placement's setup repair the worst ends were the ``load_rdata``
outputs (-73.2 ps), the lane select (-30.7 ps), the predistorter (-24.3 ps,
37 ends) and the interpolator (-17.9 ps, 4 ends). The repair closed all of
them by sizing and flavour swaps.

Size
----

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - B0 synthesis
     - B0 placed
     - B0 clock tree
     - A0 placed
   * - Cells (taps left out)
     - 32,610
     - 35,802
     - 37,175
     - 34,781
   * - Registers
     - 7,410
     - 7,410
     - 7,410
     - 7,410
   * - Standard-cell area (um2)
     - 4,659.8
     - 5,504.1
     - 5,638.8
     - 5,350.6
   * - Utilization of the rows
     -
     - 61.6%
     - 63.1%
     - 59.9%
   * - SLVT share of the cells
     - 2.2%
     - 13.1%
     - 15.2%
     - 12.4%

The rows hold 8,929.7 um2 in every column, since the die is A0's.
The synthesis area is before the scan swap, which adds 540.2 um2 at the
floorplan. The spares take 1.80% of the placed cell area (55
clusters and 21 small gates).

Clock tree and global route
---------------------------

The clock tree stage repaired setup to +15.3 ps at SS and hold to +10.1 ps at
FF in both modes, at 15.2% SLVT. The tree stages that were tight at placement
moved by less than 3 ps. The division tree (E+13) and the sample address
(E+3) lost 25 and 32 ps to clock skew and are at +16.4 and +25.3 ps.

The route stage's global route gave -49.5 ps before repair and +7.2 ps at SS
after it, with hold +10.1 ps at FF and SLVT at 18.5% (A0 went from -59.6 to
+9.9 ps at the same step, at 15.0%). It left six gcell edges over the adjusted
capacity, each by one track and all with free raw tracks, so the stage
stopped before detailed routing:

.. code-block:: text

   route: 6 gcell edges over capacity after repair
   Error: route.tcl, 75 route: global route leaves 6 gcell edges over capacity

Four of the six lie at y = 127.7 to 128.3 um between x = 71 and 76 um, at the
foot of sample SRAM 2's pin edge, where the channel between SRAMs 2 and 3
meets the gap between the two rows of sample SRAMs. The other two lie in the
channels at y = 146 um. They carry
vertical wires and the clock trunks, so this is a matter of the floorplan and
the route stage's layer reserves rather than of any path, and it is left to
the B0 floorplan work.

Iterations
----------

Each row is one RTL, synthesized and placed with B0's constraints. Slack is
the worst placed setup slack at SS in the functional mode, in ps.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 10 10 10 10 10 10 10

   * - Iteration
     - Change
     - Lane control, E+1
     - Memories, E+1 to E+5
     - Interpolator
     - Predistorter
     - Ports
     - Cells
     - Area (um2)
     - SLVT
   * - 0
     - None (A1's RTL)
     - 42.9
     - 41.9
     - 17.7
     - 14.5
     - 58.9
     - 35,802
     - 5,504.1
     - 13.1%

The stop rule (worst placed slack at SS no worse than about -33 ps, 5% of the
period) is met by iteration 0, so no register boundary was moved and no tree
was restructured.

The B0 bench (``make b0-bench`` at commit ``b39fe62``, every A1 run of both
benches with ``+period_ns=0.666``) passed on this RTL: the 12 partition runs
and the 12 top runs, with a channel rate of 93.844 MS/s, a trigger latency of
44 cycles and a spread of 0. Its bad input, the rounding ties with A0's
tie-low, failed on the stream as it must. ``make b0-partition-equiv`` (commit
``bbb3475``) proved the netlist of the latest stage database,
``6_1_global.odb``, equal to B0's RTL in 18 s (55 outputs and 1,642 SRAM pins
compared), after the same netlist against A0's tie-low had ended
NOT-EQUIVALENT.

Should a later stage need margin in the trees, the paths above point at two
changes. The lag-1 zeroing of the basis terms can be registered one stage
earlier, which takes the flag's fan-out off path 1. The last compression level
of each interpolator tree and of the square and cube trees can move into the
carry-propagate stage behind it, which keeps 30 to 90 ps (E+8, E+10, E+12,
E+16 and E+18). The product trees (E+19) cannot hand a level to the sum tree,
which is as tight (E+20), but the sum tree can hand its last level to the low
carry stage (E+21, 108 ps).

Not checked
-----------

Detailed routing, the ECO, the finish stage and sign-off were not reached, so
no B0 figure here comes from extracted wires, and hold is known only from the
clock tree and global route stages. The SRAM paths rest on the typical-only
views with a 10% derate and are estimates. The top level is not part of this
study.
