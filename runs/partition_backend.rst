Partition clock tree, routing and sign-off
==========================================

The partition goes from its placed database (``4_place.odb``) to a signed-off
layout in five stages. Each stage reads the database of the one before, times
both modes (``func`` and ``shift``) at SS for setup and at FF for hold in one
session, and writes its own database under ``build/awg_partition``.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Make target
     - Database
     - What the stage does
   * - ``partition-cts``
     - ``5_cts.odb``
     - One tree for ``clk`` with a 25 ps skew bound, SRAM clocks hung on the
       register tree, port registers brought to the mean arrival, setup and
       hold repair (10 ps hold margin at FF, shift mode included)
   * - ``partition-route``
     - ``6_1_global.odb``, ``6_2_route.odb``
     - Global route with derived layer adjustments, repair on global routes,
       a stop while any gcell edge is over capacity, detailed route up to M6
   * - ``partition-eco``
     - ``6_3_eco.odb``
     - Extraction of the routed wires, and a repair with rerouting of the
       touched nets only when setup, hold under 5 ps, slew or load fail
   * - ``partition-finish``
     - ``7_final.odb``, ``.def``, ``.v``
     - Fillers, final database, DEF and netlist, final timing on extracted wires
   * - ``partition-gds``
     - ``7_final.gds``
     - Merge of the DEF with the kit's cell layouts in KLayout

The ECO stage sits between routing and finish, so that fill and the final
views always come after the last edit. On the final layout it found nothing
to mend. A run with its hold target raised to 12 ps showed that the repair
path works: 77 ends were mended, 2,300 nets routed again with no router
violation left, and hold at FF rose from 9.9 to 14.0 ps.

The whole chain from ``4_place.odb`` to the GDS takes about 1.5 minutes at
eight threads, and a whole sign-off run about 6 minutes. Runs repeat exactly:
two builds of the final scripts gave the same DEF, byte for byte.

Runs are named below as they appear in ``runs.csv``. Route-1 ran the scripts
of commit ``2649280``, and the later runs ran the stage scripts of the working
tree on top of ``1a4d375`` (``after 1a4d375`` in the table). Slack is at SS for
setup and at FF for hold. The SRAMs have a typical-only view with a 10%
derate, so every figure that rests on them is an estimate.

SRAM clocks (cts-1 to cts-3)
----------------------------

The SRAM clock pins are taken off ``clk`` before the tree is built and hung on
the register tree after it, through a buffer of their own beside each pin.
In cts-1 that buffer copied the nearest free-running leaf buffer and was fed
from the same net. The SRAM clock pin is a 25 fF load at the end of a long
branch, so the SRAMs were clocked 20 to 25 ps after the registers' mean
arrival, and every input of an SRAM, which needs about 50 ps of hold, missed
hold at FF.

In cts-2 each buffer was sized from BUFx4 to BUFx16f for the arrival nearest
the mean. Every SRAM took BUFx16f and still lay 9 to 23 ps late. In cts-3 the
net one level up the tree was offered as the feed too, and every SRAM then
came within 7.4 ps of the mean with a buffer between BUFx4 and BUFx12.

.. list-table::
   :header-rows: 1
   :widths: 30 22 24 24

   * - Run
     - SRAM clock from the mean
     - Hold TNS at FF before repair
     - Hold buffers at the stage
   * - cts-1, copy of the leaf buffer
     - +20 to +25 ps
     - -2,519 ps
     - 1,099
   * - cts-2, sized, leaf feed
     - +9 to +23 ps
     - -2,849 ps
     - 1,177
   * - cts-3, sized, leaf or upper feed
     - -7.4 to +7.0 ps
     - -259 ps
     - 932

A mistimed trial that clocked the SRAMs about 40 ps late read -6,735 ps of
hold TNS before repair, which confirms that the SRAM inputs carry most of the
hold work when their clock is late.

Layer adjustments (route-1)
---------------------------

The flat adjustment of 0.25 that the placement stage used left 142 gcell
edges over capacity on the clock tree database, 120 of them on M6. The report
places them at x = 70 to 72 um and x = 30 to 35 um, y = 110 to 170 um, which
is over the inner sample SRAMs next to their pin edges:

.. code-block:: text

   violation type: Horizontal congestion
   	comment: capacity:6 usage:7 congestion:1
   	bbox = (70.6800, 131.1000) - (71.2500, 131.6700) on Layer -

The nets through these edges are the read data of sample SRAMs 2, 3, 6 and 7,
each with loads in both channels (``rd_out[20]`` of SRAM 2 goes to x = 30.6 and
x = 73.8 um, for example). They cross the SRAM rows on M6, which is the one
horizontal layer over an SRAM, and its straps already take 17% of it. The
layout picture shows the same crossing as a band of M6 over the middle rows.
No cell pin lies under M6 and none under M5, so their reserve was cut first,
then M3 and M4 were set by what was left.

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - Adjustments (M2, M3, M4, M5, M6)
     - Edges over, before repair
     - Edges over, after repair
     - Where
   * - 0.25 on all
     - 142
     - not run
     - M6 over SRAMs 1 and 2
   * - 0.25, 0.25, 0.25, 0.25, 0.10
     - 5
     - not run
     - M6 at the pin edge of SRAM 2
   * - 0.25, 0.25, 0.20, 0.20, 0.0
     - 1
     - 8
     - M3 and M5 in the channels
   * - 0.25, 0.25, 0.20, 0.10, 0.0
     - 0
     - 1
     - east channel
   * - 0.25, 0.20, 0.20, 0.10, 0.0 (route-1)
     - 0
     - 0
     -
   * - 0.25, 0.20, 0.20, 0.05, 0.0 (route-2)
     - 0
     - 0
     -

Route-2 cut M5 to 0.05 after a trial in which setup repair without SLVT left
three single-track edges in the channels at 0.10. At 0.05 each gcell of the
channels gets one more M5 track.

Detailed routing of route-1 ended with no violation after five iterations,
and the routed wires read setup +12.7 ps and hold +9.9 ps in the flow's own
extraction. The layout group of sign-off passed with setup +17.1 ps and hold
+9.8 ps.

SLVT share and spares (route-1)
-------------------------------

Two faults showed in route-1 after its sign-off run. Setup repair on the
global routes had swapped about 5,000 cells to SLVT, which took the share
from 12.5% to 24.8%, just under the specification's 25%. Every repairing stage
now counts the flavours and stops above 25%. The final layout holds 19.2%.
Legalization had also moved 121 dont_touch spare gates by one site. The
spares and the rounding tie are now locked in place from the clock tree on,
and the final layout has all 1,280 spare cells and
``u_predistorter.u_round_tie.u_tie_low`` with the master, place and
orientation that placement gave them.

Port registers (cts-4)
----------------------

Locking the spares changed the tree, and the layout group of sign-off then
failed on the clock check:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.052886 ns (at most 0.03545), load_addr_q[0]$_DFFE_PP_/CLK
        at 0.3907, mean 0.3379; 27 of 158 port registers over

The tree splits in the middle of the core (y = 131 um), so the branches that
go back up to the load registers at the north edge were about
30 ps late at the clock tree stage, and routing added 20 ps more. The tree
builder's own skew figure was 6.4 ps. A step was added after the SRAMs are
hung, because their buffers load the upper nets of the same branches: every
leaf buffer whose port registers lie over 10 ps from the mean is fed one level
up or sized again, whichever brings them nearest. It tuned 27 of the 278 leaf
buffers, and the worst port register came to 24.7 ps from the mean.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure
     - route-2 (before)
     - final
   * - Port registers from the mean at SS
     - 52.9 ps, 27 over
     - 24.7 ps, none over
   * - Clock skew
     - not recorded
     - 35.9 ps
   * - Setup slack at SS
     - +23.2 ps
     - +20.9 ps
   * - Hold slack at FF
     - +9.4 ps
     - +9.6 ps

Overflow stop (route-3)
-----------------------

With the tuned tree, the global route stopped before detailed routing as it
should:

.. code-block:: text

   route: 1 gcell edges over capacity after repair
   Error: route.tcl, 74 route: global route leaves 1 gcell edges over capacity

The edge lay at (61.6, 243.0) um, beside the pin edge of coefficient bank 1,
whose 524 pins lie 0.09 um apart on M4. Those wires end on M4 itself, so M4
needs little reserve, and its adjustment went from 0.20 to 0.10. Global
routing then left no edge over capacity, before or after repair.

Final layout
------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Flow (route-4)
     - Sign-off
   * - Setup WNS at SS (func)
     - +1.7 ps global, +14.1 ps extracted
     - +20.9 ps
   * - Hold WNS at FF (func and shift)
     - +10.1 ps global, +9.9 ps extracted
     - +9.6 ps
   * - Hold WNS at SS
     - +16.3 ps
     - +16.1 ps
   * - Gcell edges over capacity
     - 0
     -
   * - Router violations
     - 0
     - 0 (drc 0 beyond stock markers)
   * - Cells, cell area
     - 40,784 with taps, 5,756 um2
     - 37,153 placed, 5,650 um2
   * - Utilization
     - 64.5% of the rows
     - 73.5% with taps and SRAMs over the core
   * - SLVT share
     - 19.2%
     -
   * - Clock latency, mean at SS, TT, FF
     - 341 ps at SS, 202 ps at FF
     - 341, 253, 204 ps
   * - Clock slew at TT
     -
     - 29.6 ps (at most 60)
   * - Power, IR drop
     -
     - 102.3 mW, 0.67% (at most 1.0%)

The whole sign-off run passed:

.. code-block:: text

   PASS  clocks       10 of 10 items passed, 257 s
   PASS  drc          3 of 3 items passed, 320 s
   PASS  ir           2 of 2 items passed, 333 s
   SIGNOFF PASS awg_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Views for the top
-----------------

``flow/top/partition_views.tcl`` writes the abstract, the netlist and one
Liberty view a corner from the latest stage database, which is now
``7_final.odb``. A routed stage is extracted and read back through SPEF, and
each corner keeps its own copy of the constraints without
``set_driving_cell``, so corners can run side by side. The clock tree delay in
the views, from the ``clk`` pin to the registers with a sharp edge at the pin:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - min_clock_tree_path (rise)
     - max_clock_tree_path (rise)
   * - SS
     - 297 ps
     - 346 ps
   * - FF
     - 182 ps
     - 213 ps

These carry the 5% derates. Sign-off's mean arrival (341 ps at SS, 204 ps at
FF) also counts the BUFx4 that drives ``clk`` in the partition's constraints.

Not checked
-----------

Flat timing of the top with this partition was not run, so the 4 to 6 ps by
which it has read hold worse inside a block is only left as margin (9.6 ps at
FF). The ECO stage was exercised once with a raised hold target, not on a
real miss. The global route's zero overflow rests on single tracks in the
channels and beside the coefficient pins, and a change upstream can bring one
edge back, which stops the route stage. SRAM timing rests on the typical-only
view.
