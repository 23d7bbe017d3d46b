Crosstalk bound of the routed tops
==================================

The sign-off command times the extracted top without coupling delay. This
record bounds what crosstalk could cost the release 1.2 tops of A0 (709 ps)
and B0 (666 ps). Their final databases are timed with the coupling
capacitance of the extraction counted twice on the late side and left out on
the early side. The builds were read and not rebuilt.

How it was run
--------------

``make top-coupling-bound`` and ``make b0-top-coupling-bound`` ran on the
working tree of commit ``2d227a8`` with this change, one after the other. Each
is one timing session at three threads and took about 50 s. The script
(``flow/top/coupling_bound.tcl``) opens the final database in both modes at SS
and FF with the partition views of each corner, as the finish stage does. It
extracts the routed wires again with every coupling kept as a capacitor
between its two nets and with a coupling threshold of 0, and writes that SPEF
to ``reports/coupling_bound.spef`` in the level's build folder. It then reads
the file four times with these factors on the coupling capacitance:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Reading
     - Data nets, late and early
     - Clock nets, late and early
   * - reference
     - 1 and 1
     - 1 and 1
   * - bound
     - 2 and 0
     - 2 and 0
   * - data nets only
     - 2 and 0
     - 1 and 1
   * - clock nets only
     - 1 and 1
     - 2 and 0

The late side (``read_spef -max``) times the data path and launch clock of a
setup check and the capture clock of a hold check. The early side
(``read_spef -min``) times the rest. Setup is taken at SS and hold at FF, in
the functional and the shift mode. The clock nets are those that the database
marks as clock nets (323 at A0, 366 at B0), and every register's clock pin
lies on one of them.

Before it times anything, the script counts the ``*CAP`` entries of the SPEF
that join two nets and stops if there are none. Each target first gives it
``tests/cases/coupling_grounded.spef``, one net of A0's top with its couplings
added to its ground capacitance, and requires it to be refused. Both targets
refused it:

.. code-block:: text

   coupling: tests/cases/coupling_grounded.spef holds no coupling capacitor between two nets, so it gives no bound

A target fails while any worst slack in its summary
(``reports/coupling_bound.txt``) is negative. Both failed, and a second
``make top-coupling-bound`` failed again on the summary it had left.

Extraction
----------

The flow's own extraction already lists part of the coupling between pairs of
nets and adds the rest to each net's ground capacitance. Two settings move the
rest out of the ground: the router's option that lists every coupling by its
pair of nets (Tools, section Hooks) and a coupling threshold of 0. Each net's
total capacitance is the same under all four settings, and with the couplings
counted once each gives the finish stage's slack. The table below shows A0's
top timed by the same script from each SPEF. Coupling is summed over the nets,
so each capacitor counts at both of its nets, and the wire capacitance is the
sum of the nets' totals, without pin loads (33.94 pF).

.. list-table:: A0's top, bound by extraction setting
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Extraction
     - Coupling
     - Share of the wire
     - Setup at SS, bound
     - Hold at FF, bound
   * - Finish stage's SPEF (the flow's settings)
     - 16.30 pF
     - 48.0%
     - -86.2 ps
     - -18.6 ps
   * - Threshold 0
     - 18.68 pF
     - 55.0%
     - -99.2 ps
     - -21.6 ps
   * - Pairs of nets
     - 20.52 pF
     - 60.5%
     - -126.9 ps
     - -40.6 ps
   * - Pairs of nets, threshold 0 (the targets)
     - 26.99 pF
     - 79.5%
     - -175.4 ps
     - -66.1 ps

The targets' extraction gives these totals:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - A0
     - B0
   * - Nets
     - 11,195
     - 12,022
   * - ``*CAP`` entries between two nets
     - 1,069,396
     - 1,148,640
   * - Wire capacitance
     - 33.935 pF
     - 34.278 pF
   * - Ground capacitance
     - 6.948 pF
     - 7.510 pF
   * - Coupling capacitance
     - 26.987 pF (79.5%)
     - 26.768 pF (78.1%)
   * - Coupling of the clock nets
     - 0.504 pF, 47.3% of their wire
     - 0.536 pF, 49.0% of their wire

Results
-------

.. list-table:: Worst slack of the final tops
   :header-rows: 1
   :widths: 46 27 27

   * - Check
     - A0 (709 ps)
     - B0 (666 ps)
   * - Setup at SS, functional, sign-off
     - +32.6 ps
     - +22.7 ps
   * - Setup at SS, functional, finish stage
     - +31.6 ps
     - +25.6 ps
   * - Setup at SS, functional, factor 1
     - +31.6 ps
     - +25.6 ps
   * - Setup at SS, functional, factor 2
     - -175.4 ps
     - -190.7 ps
   * - Setup at SS, shift, factor 1 and 2
     - +7,483.6 and +7,352.0 ps
     - +7,548.4 and +7,352.3 ps
   * - Hold at FF, functional, sign-off
     - +6.8 ps
     - +8.7 ps
   * - Hold at FF, functional, finish stage
     - +7.1 ps
     - +9.6 ps
   * - Hold at FF, functional, factor 1
     - +7.1 ps
     - +9.6 ps
   * - Hold at FF, functional, factor 0
     - -66.1 ps
     - -71.0 ps
   * - Hold at FF, shift, factor 1 and 0
     - +7.1 and -66.1 ps
     - +9.6 and -71.0 ps

With factor 1 the script gives the finish stage's figures to 0.1 ps at both
tops, because each net keeps its total capacitance and only its split between
ground and coupling differs. Under the bound the setup TNS at SS is
-24,738.5 ps at A0 and -53,984.7 ps at B0.

The split readings show where the bound comes from:

.. list-table:: Worst slack by the nets that take the factors
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Reading
     - A0 setup at SS
     - A0 hold at FF
     - B0 setup at SS
     - B0 hold at FF
   * - reference
     - +31.6 ps
     - +7.1 ps
     - +25.6 ps
     - +9.6 ps
   * - data nets only
     - -112.1 ps
     - -2.4 ps
     - -78.2 ps
     - -1.5 ps
   * - clock nets only
     - -97.6 ps
     - -57.1 ps
     - -115.0 ps
     - -58.3 ps
   * - bound
     - -175.4 ps
     - -66.1 ps
     - -190.7 ps
     - -71.0 ps

The worst ends at both tops are the distribution registers. The worst setup
path of A0 runs from ``u_distribution.rdata_s1[3]`` through nine buffers, an
AND5 and an inverter to ``load_rdata[3]``. It has +103.4 ps with factor 1 and
-175.4 ps under the bound. Its launch clock arrives at 554.3 ps and its
capture clock at 372.1 ps, against a mean register arrival of 469.3 ps at SS
in the finish stage, and the reconvergence credit is only 16.0 ps. The launch
register is clocked from the north delay line of partition 0 and the capture
register from that of partition 4, and the two clock paths share only the
first trunk buffer. The bound therefore lets one branch carry twice its
coupling while the other carries none. Hold fails the same way. The worst hold
end of A0 (``load_wdata_s1[2]`` to ``partition_load_wdata[98]``) sees its
launch clock at 242.2 ps and its capture clock at 359.9 ps. With the clock
nets at factor 1, hold misses by 2.4 ps at A0 and 1.5 ps at B0.

The functional mode's five worst paths at A0's top, from its summary:

.. code-block:: text

   Five worst paths of each check under the bound, with the reference slack at the same end
     scene    check  bound ps    ref ps  path
     func_ss  setup    -175.4     103.4  u_distribution.rdata_s1[3]$_DFF_P_/QN -> u_distribution.load_rdata[3]$_DFF_P_/D
     func_ss  setup    -173.0      81.6  u_distribution.rdata_s1[24]$_DFF_P_/QN -> u_distribution.load_rdata[24]$_DFF_P_/D
     func_ss  setup    -165.4     132.8  u_distribution.load_wdata_s1[23]$_DFF_P_/QN -> u_distribution.partition_load_wdata[247]$_DFF_P_/D
     func_ss  setup    -159.9     124.8  u_distribution.fire_last_s1[5]$_DFF_P_/QN -> u_distribution.partition_fire_last[5]$_DFF_P_/D
     func_ss  setup    -157.2     139.0  u_distribution.load_wdata_s1[17]$_DFF_P_/QN -> u_distribution.partition_load_wdata[241]$_DFF_P_/D
     func_ff  hold      -66.1      46.1  u_distribution.load_wdata_s1[2]$_DFF_P_/QN -> u_distribution.partition_load_wdata[98]$_DFF_P_/D
     func_ff  hold      -64.5      36.7  u_distribution.load_wdata_s1[0]$_DFF_P_/QN -> u_distribution.partition_load_wdata[96]$_DFF_P_/D
     func_ff  hold      -60.6      47.7  u_distribution.fire_set_s1[1]$_DFF_P_/QN -> u_distribution.partition_fire_set[10]$_DFF_P_/D
     func_ff  hold      -59.8      49.3  u_distribution.fire_last_s1[8]$_DFF_P_/QN -> u_distribution.partition_fire_last[44]$_DFF_P_/D
     func_ff  hold      -58.7      17.8  scan_in[23] -> u_partition_2/scan_in[3]

The same at B0's top:

.. code-block:: text

   Five worst paths of each check under the bound, with the reference slack at the same end
     scene    check  bound ps    ref ps  path
     func_ss  setup    -190.7      86.7  u_distribution.rdata_s1[13]$_DFF_P_/QN -> u_distribution.load_rdata[13]$_DFF_P_/D
     func_ss  setup    -184.7     102.6  u_distribution.load_wdata_s1[25]$_DFF_P_/QN -> u_distribution.partition_load_wdata[249]$_DFF_P_/D
     func_ss  setup    -177.8      90.2  u_distribution.rdata_s1[255]$_DFF_P_/QN -> u_distribution.load_rdata[31]$_DFF_P_/D
     func_ss  setup    -167.4     104.8  u_distribution.rdata_s1[32]$_DFF_P_/QN -> u_distribution.load_rdata[0]$_DFF_P_/D
     func_ss  setup    -167.2     111.0  u_distribution.load_wdata_s1[5]$_DFF_P_/QN -> u_distribution.partition_load_wdata[5]$_DFF_P_/D
     func_ff  hold      -71.0      51.4  u_distribution.fire_last_s1[0]$_DFF_P_/QN -> u_distribution.partition_fire_last[36]$_DFF_P_/D
     func_ff  hold      -65.1      52.9  u_distribution.fire_set_s1[2]$_DFF_P_/QN -> u_distribution.partition_fire_set[11]$_DFF_P_/D
     func_ff  hold      -63.8      56.7  u_distribution.load_wdata_s1[3]$_DFF_P_/QN -> u_distribution.partition_load_wdata[99]$_DFF_P_/D
     func_ff  hold      -63.8      58.2  u_distribution.reset_s1$_DFF_P_/QN -> u_distribution.partition_rst_n[4]$_DFF_P_/D
     func_ff  hold      -61.5      54.5  u_distribution.load_wdata_s1[2]$_DFF_P_/QN -> u_distribution.partition_load_wdata[98]$_DFF_P_/D

The shift mode's worst hold paths are the same as the functional mode's. The
nets with the most coupling are the clock trunks and the distribution wires.
At A0, ``clk_trunk_1_net`` has 24.0 of its 28.8 fF in couplings, and at B0
``net347`` has 30.1 of 33.4 fF. Among the tenth of the nets with the most
capacitance, the highest coupling shares are 97 to 100%. The full lists and
path reports are in the levels' ``reports/coupling_bound*`` files.

Note that the bound also reaches hold at SS, which is not signed off there.
Under the bound it reads -90.6 ps at A0 and -90.4 ps at B0 in the session
log, below the FF figures.

What the bound leaves out
-------------------------

Both tops fail the bound by far more than their sign-off margins. This does
not show that crosstalk breaks them, because the bound is pessimistic in ways
that only a timing with crosstalk can settle. It does show that the margins
do not cover crosstalk at its worst, so the exposure stays unchecked.

- Timing windows are not used. Every neighbour of every net is taken to
  switch against it (factor 2) or with it (factor 0) at the same moment, on
  both branches of the clock at once, whatever its logic and its arrival.
- A factor of 2 is not a strict limit. A neighbour with a faster edge than
  the victim can slow it by more, and glitches on quiet nets are not looked
  at.
- The partitions' own nets are inside their views, which were timed from the
  partition's own extraction, and are not part of this bound. The top's
  extraction sees the partitions only as their abstract, so couplings
  between the top's wires and the partitions' inner wires are not counted as
  couplings.
- Couplings to the supply nets count as ground.
- The bound rests on the flow's extraction rules and their split between
  ground and coupling, which was not compared with a field solver. Some long
  nets come out with no ground capacitance at all. Sign-off's own extraction
  reads setup at SS +1.0 ps (A0) and -2.9 ps (B0) off the flow's figure, and
  its coupling was not read.

Not run
-------

A1's top, the TT corner and the partitions were not bounded. The passing end
of the script was not reached on either top. It was run once by hand on A0's
top in the scratch folder, with a copy of the targets' SPEF whose couplings
were cut to 1% and the rest moved to ground, where it wrote ``result: pass``
and ended without error, with the bound 1.3 ps below the reference at SS.

Estimate with timing windows
----------------------------

The bound lets every neighbour switch against every net at the same moment.
The router has a crosstalk estimate of its own that delays a late edge only by
the neighbours whose timing windows meet it, and the bound's script now times
that estimate beside the bound (Tools, section Hooks). The estimate is the
router's forecast and not a sign-off crosstalk analysis, and it is no bound.

How the estimate was run
~~~~~~~~~~~~~~~~~~~~~~~~

The layouts were the final databases of the working tree of commit
``1367f41``. The working tree held uncommitted changes to stage scripts,
constraints and make files besides this change, so these layouts are not
those of release 1.2 and their figures do not compare with the sections above
(A0's top now has 12,505 nets where it had 11,195, and B0's 11,196).

.. list-table::
   :header-rows: 1
   :widths: 14 40 20 26

   * - Top
     - Database
     - Written
     - MD5, first 16 digits
   * - A0
     - ``build/awg_top/7_final.odb``
     - 13:50:14
     - ``b6c6ea562c656687``
   * - B0
     - ``build/awg_top_b0/7_final.odb``
     - 14:15:11
     - ``8c18362b76c506b0``

A0's database was written again at 14:15:57 with the same content. B0's top
was being built during this work. An earlier B0 database (13:37:50,
``2019d06169e5a296``) was read first and then replaced, so none of its figures
are given here.

Each database was copied with its partition views to
``build/xtalk_scratch/``, and both the bound and the estimate were read from
that copy. You run the targets the same way on a copy by setting the level's
folder and marking the database and views old, so that nothing is rebuilt::

   S=build/xtalk_scratch/awg_top
   make top-crosstalk-window TOP_DIR=$S -o $S/7_final.odb \
     -o $S/views/awg_partition_ss.lib -o $S/views/awg_partition_ff.lib

``top-crosstalk-window``, ``top-coupling-bound``,
``b0-top-crosstalk-window`` and ``b0-top-coupling-bound`` ran in turn this
way (``B0_TOP_DIR`` for B0), each session at three threads and about 25 s.
After the bound's readings the script reads the couplings once as extracted
and times three more readings:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Reading
     - Requirement
   * - estimate without crosstalk
     - equal to the reference at every worst slack, to 0.05 ps
   * - estimate
     - differs from the reference at some worst slack or path
   * - reference, with the estimate cleared
     - equal to the reference at every worst slack, to 0.05 ps

The estimate's five worst paths of each check are then timed again in the
reference at the same end. Each estimate target first runs the script with
``CROSSTALK_FACTOR=1``, which counts no crosstalk, and requires it to be
refused. It was refused at both tops:

.. code-block:: text

   coupling: the crosstalk estimate equals the reference at every worst slack and path, so it estimates nothing

``top-coupling-bound`` still decides on the bound alone, and reports the
estimate in a line of its own (``estimate result``). The estimate targets
decide on the estimate alone (``COUPLING_VERDICT=estimate``) and fail while
one of its worst slacks is negative. Both summaries of each top hold the same
figures, and all four targets failed.

Estimate results
~~~~~~~~~~~~~~~~

.. list-table:: Worst slack in ps of the final tops, from the scratch copies
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Check
     - A0 reference
     - A0 bound
     - A0 estimate
     - B0 reference
     - B0 bound
     - B0 estimate
   * - Setup at SS, functional
     - +25.3
     - -211.5
     - -167.2
     - +25.8
     - -223.3
     - -180.0
   * - Setup at SS, shift
     - +7,479.7
     - +7,284.7
     - +7,418.5
     - +7,496.7
     - +7,435.8
     - +7,453.1
   * - Hold at FF, functional
     - +6.0
     - -74.5
     - +2.8
     - +5.9
     - -105.3
     - -7.6
   * - Hold at FF, shift
     - +6.0
     - -74.5
     - +2.8
     - +5.9
     - -105.3
     - -7.6

The functional setup TNS at SS is -37,895.2 ps under the estimate and
-56,919.5 ps under the bound at A0, and -49,295.5 ps and -59,133.0 ps at B0.
The split readings of the bound on the same copies were these:

.. list-table:: Worst slack in ps of the bound's split readings
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Reading
     - A0 setup at SS
     - A0 hold at FF
     - B0 setup at SS
     - B0 hold at FF
   * - data nets only
     - -94.2
     - +3.1
     - -94.8
     - -9.4
   * - clock nets only
     - -127.1
     - -72.7
     - -95.1
     - -86.5

Setup misses under the estimate at both tops, by 167.2 ps at A0 and 180.0 ps
at B0, against 211.5 and 223.3 ps under the bound. Hold is met at A0 and
misses by 7.6 ps at B0, against 74.5 and 105.3 ps under the bound. The worst
setup ends are again the distribution registers. The worst hold ends are AXI
inputs and short scan hops at A0, and at B0 also paths between the AXI slave
and the register file and within the distribution. From A0's summary:

.. code-block:: text

   Five worst paths of each check under the estimate, with the reference slack at the same end
     scene    check    est ps    ref ps   diff ps  path
     func_ss  setup    -167.2     110.2    -277.4  u_distribution.load_addr_s1[9]$_DFF_P_/QN -> u_distribution.partition_load_addr[9]$_DFF_P_/D
     func_ss  setup    -160.3     107.1    -267.4  u_distribution.load_addr_s1[8]$_DFF_P_/QN -> u_distribution.partition_load_addr[8]$_DFF_P_/D
     func_ss  setup    -158.2     110.8    -268.9  u_distribution.load_wdata_s1[21]$_DFF_P_/QN -> u_distribution.partition_load_wdata[21]$_DFF_P_/D
     func_ss  setup    -157.0     107.6    -264.6  u_distribution.load_wdata_s1[24]$_DFF_P_/QN -> u_distribution.partition_load_wdata[24]$_DFF_P_/D
     func_ss  setup    -156.2     105.2    -261.5  u_distribution.load_wdata_s1[30]$_DFF_P_/QN -> u_distribution.partition_load_wdata[30]$_DFF_P_/D
     func_ff  hold        2.8      21.2     -18.4  s_axi_aresetn -> u_axi_slave.aresetn_q$_DFF_P_/D
     func_ff  hold        3.2      19.7     -16.5  scan_in[82] -> u_axi_slave.request_address[8]$_DFFE_PP_/SI
     func_ff  hold        5.4       6.0      -0.6  u_distribution.rdata_s1[241]$_DFF_P_/QN -> u_distribution.rdata_s1[235]$_DFF_P_/SI
     func_ff  hold        5.6      16.0     -10.5  s_axi_araddr[14] -> u_axi_slave.ar_address[14]$_DFFE_PP_/D
     func_ff  hold        6.5      10.8      -4.3  u_distribution.rdata_s1[139]$_DFF_P_/QN -> u_distribution.rdata_s1[144]$_DFF_P_/SI

From B0's summary:

.. code-block:: text

   Five worst paths of each check under the estimate, with the reference slack at the same end
     scene    check    est ps    ref ps   diff ps  path
     func_ss  setup    -180.0      74.3    -254.3  u_distribution.load_wdata_s1[16]$_DFF_P_/QN -> u_distribution.partition_load_wdata[240]$_DFF_P_/D
     func_ss  setup    -175.5      78.5    -254.0  u_distribution.load_wdata_s1[17]$_DFF_P_/QN -> u_distribution.partition_load_wdata[241]$_DFF_P_/D
     func_ss  setup    -173.2      80.9    -254.1  u_distribution.load_wdata_s1[31]$_DFF_P_/QN -> u_distribution.partition_load_wdata[31]$_DFF_P_/D
     func_ss  setup    -169.0      81.8    -250.8  u_distribution.load_wdata_s1[2]$_DFF_P_/QN -> u_distribution.partition_load_wdata[226]$_DFF_P_/D
     func_ss  setup    -166.1      85.8    -251.9  u_distribution.load_wdata_s1[26]$_DFF_P_/QN -> u_distribution.partition_load_wdata[250]$_DFF_P_/D
     func_ff  hold       -7.6       5.9     -13.5  s_axi_aresetn -> u_axi_slave.aresetn_q$_DFF_P_/D
     func_ff  hold       -6.0      14.9     -20.8  u_registers.response_data[12]$_SDFFE_PP0P_/QN -> u_axi_slave.s_axi_rdata[12]$_DFFE_PP_/D
     func_ff  hold       -5.8       7.2     -13.0  u_distribution.fire_last_s1[3]$_DFF_P_/QN -> u_distribution.partition_fire_last[39]$_DFF_P_/D
     func_ff  hold       -5.1      20.0     -25.2  u_axi_slave.request_address[4]$_DFFE_PP_/QN -> u_registers.response_data[22]$_SDFFE_PP0P_/D
     func_ff  hold       -4.4      13.7     -18.1  u_distribution.load_wdata_s1[3]$_DFF_P_/QN -> u_distribution.partition_load_wdata[99]$_DFF_P_/D

The shift mode's worst hold paths are the same as the functional mode's. The
full path reports are the ``*_estimate_*.rpt`` files beside each summary.

How the estimate differs from the bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A separate session on A0's copy reported the worst end of the estimate in
full under all three readings (``report_checks -format full_clock_expanded``):

.. list-table:: A0, ``load_addr_s1[9]`` to ``partition_load_addr[9]``, setup at SS, in ps
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part of the path
     - Reference
     - Bound
     - Estimate
   * - Launch clock at the register
     - 498.0
     - 568.8
     - 498.0
   * - Clock to output
     - 53.8
     - 55.9
     - 101.7
   * - Output to the capture register
     - 445.5
     - 615.5
     - 675.0
   * - Required time
     - 1,107.5
     - 1,104.3
     - 1,107.5
   * - Slack
     - +110.2
     - -135.9
     - -167.2

The estimate leaves every load and slew of the path as in the reference and
lengthens the delay of each stage instead, by 89% at the register's output
and by 23 to 54% at each of the ten buffers. The last wire into the capture
register goes from 7.1 to 53.2 ps. On this data path the estimate therefore adds more than coupling
counted twice does. It leaves the clock alone. With and without it,
``report_clock_latency`` and ``report_clock_skew`` gave the same figures at
A0, and the path above keeps its clock arrivals and its 14.2 ps of
reconvergence credit. The estimate's hold figures are close to the bound's
"data nets only" reading (+2.8 against +3.1 ps at A0, -7.6 against -9.4 ps
at B0), and most of the bound's hold failure comes from its clock nets.

What the estimate leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Crosstalk on the clock nets is not estimated, although about half of
  their wire capacitance is coupling (0.548 pF at both tops).
- As the router describes it, early edges are hastened by each net's share
  of coupling and its input slew, and the timing windows of the neighbours
  decide only the late side.
- The neighbours come from the routed wires of the database and not from the
  SPEF. The extraction settings of the bound (every coupling by its pair of
  nets, a threshold of 0) therefore do not reach the estimate.
- The router's sign-off forecast adds further terms that are fitted rather
  than taken from the wires, and these were left out. With them, a trial
  session on A0's copy read -187.3 ps of setup and -8.3 ps of hold.
- Glitches on quiet nets, the partitions' own nets and couplings to the
  supply nets are not looked at, as with the bound.
- The estimate was not compared with a sign-off crosstalk analysis, which the
  project does not have.

Checks of the estimate
~~~~~~~~~~~~~~~~~~~~~~

Besides the factor 1 run of each target, each check of the script was seen to
fail once, by hand in ``build/xtalk_scratch/checks/`` on A0's copy with a
changed copy of the hook:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Bad input
     - Stop
   * - Fitted terms left on
     - the hook, which found them on
   * - A late derate of 1.10 in the reading without crosstalk
     - shift_ss setup 7,436.6 ps against 7,479.7 ps in the reference
   * - Estimate not cleared
     - func_ss setup -167.2 ps in the reference again against +25.3 ps
   * - ``COUPLING_VERDICT=estimates``
     - the script, before it opens the database

The passing end was reached once by hand at ``CROSSTALK_FACTOR=1.1``, where
the estimate read +21.2 ps of setup and +6.0 ps of hold at A0, and the script
wrote ``estimate result: pass`` and ended without error. The grounded SPEF of
the bound's targets is no bad input for the estimate. The script refuses it
before any timing, and a SPEF with every coupling moved to ground gave the
same estimate as the targets' SPEF.

Not run for the estimate
~~~~~~~~~~~~~~~~~~~~~~~~

A1's top, the TT corner and the partitions were not estimated. The targets
were not run in the level folders, which were being rebuilt, and nothing
was built for this record. If either top is rebuilt, its figures here no
longer hold. The estimate was not run with the router's full sign-off
forecast, apart from the trial above, and no crosstalk repair was tried.

Release 1.3 builds
------------------

Both reports ran again on the release commit ``f646c80``: A0's on a copy of
the top of the release's clean ``make signoff`` (``build/rel_a0_top``), B0's
on a build of the same commit in a working checkout. Each ran ``make
top-coupling-bound`` and ``make top-crosstalk-window`` or their B0 targets,
and all four failed as before.

.. list-table:: Worst slack in ps, release 1.3
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Reading
     - A0 setup SS
     - A0 hold FF
     - B0 setup SS
     - B0 hold FF
   * - reference
     - +27.4
     - +8.0
     - +2.8
     - +15.1
   * - bound
     - -200.2
     - -72.7
     - -237.1
     - -97.2
   * - data nets only
     - -105.0
     - +2.4
     - -107.4
     - -6.5
   * - clock nets only
     - -117.1
     - -59.0
     - -119.4
     - -77.6
   * - estimate with timing windows
     - -181.5
     - -5.5
     - -235.0
     - -7.5

Coupling is 78.3% of A0's wire capacitance and 77.9% of B0's. The reference
is the flow's own timing. B0's reads +2.8 ps of setup there and +23.7 ps at
sign-off, because the flow's extraction reads the band wires slower, so the
bound and the estimate are at least that pessimistic on B0's worst ends. No
fix was tried for the bound or the estimate in the release. The nets that
they name are the distribution chains into the partitions, which the route
repair already buffers against crosstalk. Three trials after the release
(section Trials on B0's final top) did not close either reading, and the
integration notes ask the chip team for a crosstalk analysis with timing
windows.

Trials on B0's final top
------------------------

Three fixes were tried on B0's final top after release 1.3 was committed.
None is part of the release, and none closed the bound or the estimate. Each
ran on a copy of the level's folder from a build of commit ``c6c969b`` in a
working checkout, whose flow and constraints are those of the release commit
``f646c80`` (its final DEF hashes ``dacffeb49144a0b0``, first 16 digits of
MD5). The baseline readings of that build were made again first with ``make
b0-top-coupling-bound b0-top-crosstalk-window`` and equal the release 1.3
figures above. Each trial is a make target of its own, which copies the folder
to ``build/spacing_trial/NETS`` or ``build/estimate_trial``, changes the copy
and runs both crosstalk targets on it. The targets failed in every trial, as
they do on the release, and their summaries were read.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Trial
     - What it changes
   * - ``make b0-top-spacing-trial-clock``
     - The 375 clock nets of the top get a non-default rule of twice each
       layer's spacing on M4 to M7, lose their wires and are routed again
       (``flow/top/spacing_trial.tcl``).
   * - ``make b0-top-spacing-trial-long``
     - The same for the 1,449 signal nets whose pins span 60 um or more, the
       distribution chains among them.
   * - ``make b0-top-estimate-trial``
     - The ECO database is timed with the router's crosstalk estimate on and
       repaired against it, setup and the electrical limits first, then hold
       with the ECO's 15 ps (``flow/top/estimate_repair_trial.tcl``).

.. list-table:: Worst slack in ps of B0's final top, trials after release 1.3
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Reading
     - Baseline
     - Clock nets spaced
     - Long nets spaced
     - Repair against the estimate
   * - reference, setup at SS
     - +2.8
     - +0.2
     - +1.0
     - not reached
   * - reference, hold at FF
     - +15.1
     - +13.0
     - +14.4
     - not reached
   * - bound, setup at SS
     - -237.1
     - -215.4
     - -235.5
     - not reached
   * - bound, hold at FF
     - -97.2
     - -81.7
     - -93.3
     - not reached
   * - data nets only, setup and hold
     - -107.4, -6.5
     - -107.2, -7.1
     - -110.8, -6.4
     - not reached
   * - clock nets only, setup and hold
     - -119.4, -77.6
     - -103.7, -64.1
     - -120.1, -74.5
     - not reached
   * - estimate, setup at SS
     - -235.0
     - -232.1
     - -235.4
     - -159.7 after repair, on global routes of the touched nets
   * - estimate, hold at FF
     - -7.5
     - -8.1
     - -7.5
     - -7.5 after repair
   * - coupling, share of the wire
     - 25.570 pF, 77.9%
     - 25.531 pF, 77.9%
     - 24.938 pF, 76.7%
     -
   * - clock nets' coupling
     - 0.528 pF, 48.3%
     - 0.489 pF, 45.4%
     - as baseline
     -

Both spacing trials routed with no router violation and left every chosen
net routed.

- **Spacing.** Twice the spacing took the clock nets' coupling from 48.3% to
  45.4% of their wire, and the long nets' total coupling fell by 0.6 pF. The
  nets with the most coupling kept 80 to 95% of their capacitance as
  coupling, for example ``net2453``, a ``load_wdata`` chain net in the north
  band, with 15.3 of 16.0 fF in both layouts. Most of the coupling of these
  nets is therefore not to a neighbour on the same layer at the minimum
  spacing, which the rule moves away, and the estimate, which goes by each
  net's coupling share and its neighbours' windows, hardly moved. Spacing the
  clock nets gained 14 to 16 ps in the bound's clock readings and lost 2.6 ps
  of reference setup.
- **Repair against the estimate.** The estimate read -235.0 ps of setup on
  the ECO database, with 843 failing ends. Repair took it to -159.7 ps with
  839 ends still failing, by resizing 782 cells, 218 of them to a faster
  threshold, and then added 139 hold buffers; hold under the estimate stayed
  at -7.5 ps. SLVT then reached 25.0% of the cells, above the specification's
  limit, so the trial stopped there, before routing, and its finish and
  readings did not run.

What limits a fix here: the chains carry about 80% of their capacitance as
coupling whatever their spacing, and the bus bits beside each other switch in
the same window, so the estimate adds 23 to 54% to each stage. Setup repair
against the estimate gains about 75 ps and uses up the SLVT share, while the
estimate misses by 235 ps. Closing it would need less wire per cycle on the
chains, such as a further register stage along the row, which would change
the cycle behaviour at the pins that B0 keeps from A1, and a sign-off
crosstalk analysis to decide whether the estimate holds. Shielding was not
tried, because the router has no shielding command.
