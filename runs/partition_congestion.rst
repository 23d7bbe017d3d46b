Partition congestion at the channel mouths
==========================================

The partition's route stage stops after its global route while any gcell edge
is over capacity, and detailed routing starts only from a global route with
none. Release 1.1's A0 routed with none. In release 1.2 two layouts stopped
there: A0 placed with the exact spare placement, and B0. This record gives
the cause, the change to the placement stage that removes it at both, and the
runs of both partitions from placement to GDS.

What stopped
------------

A0 was built by a clean ``make signoff`` at commit ``0b74514``, which stopped
at the route stage. The global route left no edge over capacity before the
route stage's repair and one after it, over by one track that the layer
reserve still held free:

.. code-block:: text

   route: 0 gcell edges over capacity before repair
   route: 1 gcell edges over capacity after repair
   violation type: Vertical congestion
   	comment: capacity:12 usage:13 congestion:1
   	bbox = (77.5200, 119.7000) - (78.0900, 120.2700) on Layer -

B0 placed with the lattice spare placement stopped with five edges before
repair and six after (section Clock tree and global route of the B0 timing
study). The shared placement stage now places the exact spares, so B0 was
placed and given its clock tree again with the scripts of ``0b74514`` at its
six threads. Its route stage, run on a copy of that clock tree database in a
scratch folder, still stopped:

.. code-block:: text

   route: 4 gcell edges over capacity before repair
   route: 1 gcell edges over capacity after repair
   violation type: Vertical congestion
   	comment: capacity:13 usage:13 congestion:1
   	bbox = (71.2500, 127.6800) - (71.8200, 128.2500) on Layer -

Cause
-----

In the rows arrangement each channel between two facing sample SRAMs is
14.33 um wide, of which 10.3 um hold rows, and the gap between the two rows
of SRAMs (y = 124.32 to 128.35 um) holds no rows. The channel rows run on
across the gap, and that stretch is called the mouth below. Every edge that
overflowed in A0 and B0 lies in a channel, and most lie within 4 um of the
gap.

The route guides show that each channel is full in the vertical direction
over its whole width. About 360 to 390 nets cross every horizontal cut of a
channel, and M3 carries 11 or 12 of its 12 adjusted tracks in nearly every
gcell across the channel, with M5 at 8 to 11 of 11. Of the 370 nets across
y = 100 um in A0's east channel, 179 are read data of sample SRAMs 6 and 7,
which run along the pin edges to the select logic. The edges that fail are
the weakest of the channel: the gcell columns under an M5 strap pair
(x = 72.48 and 77.88 um), whose vias down to the rails also take M3 tracks,
and the column at SRAM 2's pin edge (x = 71.638 um), 68% of whose width the
SRAM covers.

The gap carries the select logic's wires from one channel to the other on M2
and M4, 90 to 120 nets over its seven gcell rows, and they turn north or
south at the mouths. The nets through the B0 edge above are of this kind:
``rd_out[0]`` and ``rd_out[3]`` of SRAM 2, whose pins lie at its foot, run to
AO332 cells in the west channel, and OR4 cells of the last select stage in
the east mouth take AO332 outputs from the west channel. The placer filled
the mouth rows as densely as the rest of the channel (31% to 44% of the rows
in logic), and the route stage's repair rebuilt select cones there: it added
43 cells in A0's east mouth and 60 in its west mouth, 28 and 38 for each
100 um2 of rows, against 3 to 6 elsewhere in the channels and the south band.

The spare cells are not the cause. The exact pass added 36 small gates and
34 tie cells to A0, ten of them in the mouths, and each is a 0.1 um2 cell on
a tie net of its own. With all 16 spare cells in A0's mouths deleted from its
clock tree database, the route stage still left two edges over capacity,
both in the upper channels at y = 161 and 167 um. The new cells only changed
the clock tree and repair enough to bring out an overflow that the channels
had been one track away from since release 1.1 (section Not checked of the
record of the partition's clock tree, routing and sign-off).

Layer adjustments did not clear both layouts. Each was tried on the same
clock tree databases and judged at the global route after repair. B0's trials
ran mostly on its clock tree database of the B0 timing study, which was placed
with the lattice spares:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Adjustment
     - A0 edges over
     - B0 (lattice spares) edges over
     - B0 (exact spares) edges over
   * - As released (M3 0.20, M5 0.05)
     - 1
     - 6
     - 1
   * - M3 0.15
     - 0
     - 1
     - not run
   * - M5 0.0
     - 1
     - 2
     - not run
   * - M3 0.10 outside the north and south bands
     - 0
     - 1
     - 1
   * - M2 and M4 halved in the gap over the SRAMs
     - 4
     - 1
     - not run

The edge at SRAM 2's foot stayed over in three of the B0 trials. The region
adjustment only cuts capacity: at a share of 0 over both channels it left five
edges over at A0 and at B0. It cannot give the channels more tracks than the
layer reserve leaves.

Fix
---

The placement stage (``flow/partition/place.tcl``) puts a hard placement
blockage over the rows of each mouth before global placement and removes it
after legalization. Each blockage spans the channel rows between their end
taps and reaches 4 um beyond the gap on either side, which takes in the rows
where the overflowing edges lay (about 10 x 12 um in each channel). The select
logic then stands in the channel above and below the mouth, and its wires
between the channels cross where they are needed. The blockage is hard,
because the placer takes a soft one for free room, and the spare clusters
keep out of it as they do of any hard blockage. Setup repair and the small
spare gates come after its removal, so they may still use the mouth sites.

In the mouth rows the logic fell from 31% to 44% of the rows to 1% to 6% at
placement, and 3% to 11% after the route stage's repair. Averaged over the
gcell rows from y = 120 to 133 um, the vertical tracks in use across the east
channel fell from 479 to 436 in A0 and from 461 to 408 in B0. At SRAM 2's
foot the columns kept one to three more tracks free. The spare cells in the
mouths rose from 16 to 24 in A0 and from 19 to 20 in B0, since the small
gates fill free sites after the blockage is removed.

A stricter global route of the repaired databases, with M3 at 0.25 and M5 at
0.10, left one edge over on the fixed A0 layout and none on the layout before
the fix. The global route moves by single tracks from run to run, so this
check cannot rank the two, and the margin that the fix gives is not
measured in tracks.

Hold at the ECO
---------------

On A0's new layout the routed wires read hold +3.8 ps at FF, on the port
registers ``load_wdata_q`` and ``load_wstrb_q`` and the scan input of
``u_farrow.side[976]``. The ECO stage repaired hold to its 5 ps target on the
global routes of the wires it changed, and ``load_wdata_q[9]`` then read
+4.7 ps once routed and extracted:

.. code-block:: text

   eco: mended: func_ff  setup WNS    180.4 ps, TNS      0.0 ps, hold WNS    4.7 ps, TNS     0.0 ps
   eco: left hold in func_ff, hold in shift_ff

The ECO now repairs hold to 1 ps above its target
(``flow/partition/eco.tcl``), and A0 ends at +6.2 ps at FF with nothing left.
B0's ECO had nothing to mend and passed its routed database on unchanged.

Runs
----

``make partition-gds`` and ``make b0-partition-gds`` ran from the placement
stage with the fix of commit ``b9c9ed4`` and the ECO of ``a2b6686``, A0 at
eight threads and B0 at six. A0's synthesis, floorplan, power grid,
placement and clock tree ran again first with the scripts of ``0b74514``, and
its clock tree database came out byte for byte the same as that of the
stopped build. The route stage's global route left no edge over capacity at
either partition, before and after repair:

.. code-block:: text

   place: 2 channel mouths held free of logic
   route: 0 gcell edges over capacity before repair
   route: 0 gcell edges over capacity after repair
   route: 0 router violations left

Slack is the flow's own: at SS for setup and at FF for hold in the
functional mode. The shift mode reads the same hold at FF. The routed and
final figures are on extracted wires.

.. list-table:: Before and after the fix
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - A0 before
     - A0 after
     - B0 before (scratch)
     - B0 after
   * - Setup WNS, placed
     - +17.0 ps
     - +21.2 ps
     - +14.5 ps
     - +19.2 ps
   * - Edges over capacity, before and after repair
     - 0, 1
     - 0, 0
     - 4, 1
     - 0, 0
   * - Setup WNS at the global route
     - +8.8 ps
     - +12.6 ps
     - +1.8 ps
     - +15.3 ps
   * - Hold WNS at the global route
     - +10.1 ps
     - +10.0 ps
     - +10.1 ps
     - +10.0 ps
   * - Router violations
     - not routed
     - 0, 0 after the ECO
     - not routed
     - 0
   * - Setup WNS, routed
     - not routed
     - +14.4 ps
     - not routed
     - +21.5 ps
   * - Hold WNS, routed
     - not routed
     - +3.8 ps
     - not routed
     - +8.5 ps
   * - Setup WNS, final
     - not routed
     - +14.4 ps
     - not routed
     - +21.5 ps
   * - Hold WNS, final
     - not routed
     - +6.2 ps
     - not routed
     - +8.5 ps

.. list-table:: Final layouts
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - A0
     - B0
   * - Cells with taps, cell area
     - 41,681, 5,778.5 um2
     - 41,578, 5,836.3 um2
   * - Rows in use
     - 64.7%
     - 65.4%
   * - SLVT share at placement, clock tree, route, ECO, finish
     - 8.4%, 12.0%, 13.7%, 13.6%, 13.6%
     - 12.8%, 14.4%, 18.6%, 18.6%, 18.6%
   * - Spares at placement
     - 54 clusters, 55 small gates, 1.88%
     - 55 clusters, 58 small gates, 1.86%
   * - Exact spare check of ``7_final.odb``
     - PASS, 757 spare gates, 215 spare flops and ties, 1.77%, no bare
       square
     - PASS, 773 spare gates, 211 spare flops and ties, 1.78%, no bare
       square
   * - Flow results check
     - pass
     - pass

The spare check is ``scripts/spare_coverage.tcl``, run on each final
database as ``make spare-coverage`` runs it on A0's, B0's at six threads. The
flow results check read setup +19.3 ps for A0 at SS with its own single-mode
timing, where the finish stage reads +14.4 ps; for B0 both read +21.5 ps.

The sign-off command ran on A0's final layout with ``--only
slack,electrical`` in a folder of its own, and both groups passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 204 s
   PASS  slack        36 of 36 items passed, 205 s
   figures: period_ns=0.709 setup_slack_ns=0.023425 hold_slack_ns=0.009907

Sign-off thus reads setup +23.4 ps and hold +9.9 ps at A0, where the flow
reads +14.4 and +6.2 ps.

Not checked
-----------

No other sign-off group ran on A0, and none on B0, whose sign-off
configuration is not written yet. B0's timing here is the flow's extraction
alone, and at both the SRAM figures rest on their typical view. The
bad cases of ``make spare-coverage`` were not run, because they need the top's
final layout, which was not built. The top, A1 and the hand-off views were
not built again on the new A0. B0's figures before the fix come from a
scratch run of the route stage, not from its make target, and the trial
adjustments and the spare deletion were scratch runs as well. A0's hold at FF
(+6.2 ps in the flow, +9.9 ps at sign-off) is what is left for the 4 to 6 ps
by which flat timing of the top has read hold worse inside the partition, and
flat timing was not run.
