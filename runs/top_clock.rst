Top clock structure and channel rows
====================================

The first top was clocked by the tree builder with the partitions as sinks,
and balanced afterwards by chains of delay buffers. Its trees reached about
600 ps at SS and shared almost nothing with the partition branches that
exchange data with the top's registers, so the 5% derate fell on two whole
trees on every path between a partition and the top. The clock branch to the
south band crossed the partition row on one M7 wire of about 270 um with
190 ps edges, because the channels held no rows, and the partitions' leaves
lay 25 ps after the top's registers.

The top's clock is now built from the floorplan (the specification, section
Clock trees). A symmetric trunk of SLVT buffers runs along the north band to a
tap above each partition's clock pin, with the ``clk`` pin above its middle.
Each tap drives its partition, a delay line to the north-band registers
nearest the partition, and a branch down a channel to the output stage below
it. A delay line stands for the partition's own tree, so a register group
shares the trunk and the tap with the partition it talks to. ``axi_clk``
drives one delay line from its pin. The lines are calibrated in whole links on
global routes and again on extracted wires, and the group drivers are sized in
the clock tree stage.

The channels keep rows 0.54 um clear of the partitions, held free of logic
during placement. The clock branches and two repeaters of each of the 13 nets
with pins in both bands stand in them.

Results
-------

Both builds ran the same RTL and partition. "Before" is the flow at commit
``06217a7`` rebuilt on this machine; the record of commit ``7e75f08`` in
Top clock trees, routing and GDS gives 3,024 hold cells for the earlier
build of the same flow. "After" is the trial build of the flow at commit
``90d3023``, which the whole sign-off runs at ``c822414`` and ``49c0540``
rebuilt unchanged.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure, flow's own timing
     - Before
     - After
   * - Partitions' leaves, mean at SS, clock tree stage
     - 677.4 ps
     - 534.3 ps
   * - Top ``clk`` registers from the partitions' leaves, extracted, SS / FF
     - -9.3 / -16.2 ps
     - -8.5 / -1.4 ps
   * - Worst group from its partition's leaves, extracted, SS / FF
     - no groups
     - -15.4 / +7.3 ps
   * - ``axi_clk`` registers from the partitions' leaves, extracted, SS / FF
     - -17.1 / -25.5 ps
     - +5.7 / -1.8 ps
   * - Hold TNS before hold repair, clock tree stage, SS / FF
     - -5,961.6 / -5,347.6 ps
     - -2,525.5 / -3,050.7 ps
   * - Hold cells inserted, clock tree stage to ECO
     - 2,048
     - 1,831
   * - Setup WNS at SS / hold WNS at FF, extracted, final
     - +46.1 / +9.6 ps
     - +21.3 / +9.9 ps
   * - ECO edits after extraction
     - delay links, setup and hold repair
     - one AXI link taken out, no repair
   * - Worst clock edge at SS
     - about 190 ps (the crossing wire)
     - 65 ps
   * - SLVT share of the cells, taps left out
     - not counted so
     - 20.6% after routing

The cross-level check (``make clock-levels``) on the after build gives at SS
``clk`` registers +2.4 ps and ``axi_clk`` registers +17.7 ps from the
partitions' leaves, a skew of 39.7 ps over all 61,580 registers of both
levels, and the latest clock pin at 526.7 ps. At FF the two groups lie +6.0
and +6.5 ps from the leaves, with 23.7 ps of skew.

Hold repair
-----------

The structure halved the hold TNS at SS and cut it by 43% at FF, but the hold
cell count fell only by a tenth. On a trial build at commit ``2e0c71f``, 256
ends missed hold at FF before repair: 118 on the crossing from ``axi_clk`` to
``clk``, 79 from the host inputs to the AXI registers, 47 from input ports to
partition pins, 8 between north groups of different partitions and 4 from
input ports to ``clk`` registers. The two clocks enter at separate pins and
share nothing, and an input's budget counts from its clock's mean arrival, so
those ends carry the derate of about 500 ps of insertion whatever the top's
structure is. Hold repair with all four HB cells free used about 1,300 HB1
cells of some 15 ps for misses of 30 to 50 ps with margin, so only HB3 and
HB4 are freed now. The 10 ps hold margin of the clock tree stage pads many
ends that already meet hold, and it stays, because the extracted hold at FF is
9.9 ps.

Steps that failed on the way
----------------------------

* Rows in the channels drew the global placer over the partitions, and
  legalization pulled cells into the channels (setup -252 ps, 10,000 repair
  buffers). The channel rows are now taken out for the placement stage and put
  back before its check.
* A reset gate between a sample pin and its output register was placed in the
  north band, so the path crossed the row twice and missed setup by 12.9 ps.
  Such gates now join their register's region.
* The repairs chose SLVT slew and hold buffers, and a setup repair on global
  routes sized 3,486 cells at once, which took the SLVT share to 26.4 to
  31.1%. Slew and hold buffers are now kept out of SLVT, and setup repair on
  routes changes a few cells at a time.
* With LVT links the AXI group lay 34 ps late at SS and 13 ps early at FF,
  and with SLVT links the south groups lay up to 23 ps early at SS. The north
  and AXI lines now have SLVT links and the south lines LVT ones.
* The port-register tuning of the clock tree stage once fed a leaf buffer one
  level up and left a south group driver without loads. It now only sizes.

A shorter partition tree
------------------------

The partition's tree takes 341 ps at SS. A tree 100 ps shorter would shorten
each delay line by as much, so a path between a partition and its group would
carry about 200 ps less of unshared clock, some 10 ps less derate at SS and
6 ps at FF, and the crossings and inputs, whose clocks share nothing, about
5 ps less at FF. That reaches the 47 ends from input ports to partitions and
part of the crossing, not the bulk of the hold cells, and it would need the
partition closed again. This was estimated from the figures above, not built,
and the partition's tree is kept.

What is open
------------

* The AXI group lies +17.7 ps from the partitions' leaves at SS in the
  cross-level check, above the aim of 15 ps, and two south groups lie 14 to
  15 ps early at SS after extraction.
* 1,831 hold cells remain, most of them on the crossing between the two
  clocks and on the host inputs.
* The top's SLVT share rises to 23.6% in the clock tree stage, close to the
  25% cap.
