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
