Jinghu-AWG integration notes
============================

``awg_top`` is delivered as a hardened block of 938 x 306 um. Its signals use
M1 to M7, its power grid runs on M8 and M9, and it is fed by bumps on M9. The
AXI4-Lite port, the trigger, the clocks, the resets and the scan ports sit on
the north edge, and the eight sample streams on the south edge, each below its
partition. The chip around it provides the clocks, the resets, the trigger,
the host, the SerDes and the power feed described here. The ports are listed
in the Jinghu-AWG interface specification.

Clocks
------

Both clocks must come from one PLL output. ``clk`` runs at 709 ps and
``s_axi_aclk`` is that clock divided by two, so that its rising edges coincide
with every second rising edge of ``clk`` at the top's pins. Which of the two
``clk`` phases the divider picks does not matter, because the design finds the
phase through its own handshake. The constraints time the two clocks as one
synchronous pair without exceptions, so the skew between the two pins must
stay within the figure that the constraints assume. Every register uses the
rising edge.

In the scan shift mode the tester drives both clock ports with the 10 ns shift
clock, in phase.

Resets
------

``rst_n`` and ``s_axi_aresetn`` are synchronous and active low. Drive
``rst_n`` from a flop on ``clk`` and ``s_axi_aresetn`` from a flop on
``s_axi_aclk``, and keep both clocks running while a reset is low, because
every register in the design resets on a clock edge.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Reset
     - Minimum
     - Clears
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Sequencer, registers, core side of the host path, distribution,
       partitions and output stage
   * - ``s_axi_aresetn``
     - 4 ``axi_clk`` cycles
     - AXI slave

Each reset can be asserted alone, or both together in any order. A pulse of
8 ``clk`` cycles meets both minimum lengths. The specification, section
Resets, states what each one does and derives its length. The SRAMs are not
reset, so after power-up you must load every sample and coefficient word that a
firing will read before the first trigger.

Port timing
-----------

The constraints derive the input and output delays from the budgets below and
set the driving cells and loads of the ports. Rows that say "see constraints"
take their figures from the constraints once those are written.

.. list-table::
   :header-rows: 1
   :widths: 26 12 22 20 20

   * - Ports
     - Clock
     - Delay (min to max)
     - Driving cell
     - Load
   * - ``s_axi_*`` inputs
     - ``axi_clk``
     - 0 to 640 ps input
     - see constraints
     -
   * - ``s_axi_*`` outputs
     - ``axi_clk``
     - 0 to 640 ps output
     -
     - see constraints
   * - ``trig_strobe``, ``trig_set``
     - ``clk``
     - 0 to 285 ps input
     - see constraints
     -
   * - ``tx_*``
     - ``clk``
     - 0 to 250 ps output
     -
     - see constraints
   * - ``rst_n``
     - ``clk``
     - see constraints
     - see constraints
     -
   * - ``s_axi_aresetn``
     - ``axi_clk``
     - see constraints
     - see constraints
     -
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - shift clock
     - see constraints
     - see constraints
     - see constraints
   * - Skew of ``s_axi_aclk`` to ``clk``
     -
     - see constraints
     -
     -

What the chip must provide
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Requirement
   * - PLL
     - ``clk`` at 709 ps and ``s_axi_aclk`` divided by two from the same
       output, aligned at the top's pins
   * - Trigger source
     - ``trig_strobe`` and ``trig_set`` from the system timing generator,
       synchronous to ``clk``. Every cycle sampled high is one trigger. The
       last sample of the first frame leaves the pins 44 cycles after the
       edge that samples the trigger. In A0 a trigger restarts a firing in
       progress, in A1 it is ignored while ``STATUS.playing`` is set.
   * - SerDes
     - Captures every stream at every rising edge of ``clk`` without
       backpressure, within the 250 ps output budget. It sits next to the
       south edge, each lane below the stream's pins.
   * - Host
     - An AXI4-Lite master on ``s_axi_aclk``. After a SLVERR on a write the
       host must write the word again.
   * - Reset controller
     - The two resets at their minimum lengths, with the clocks running
   * - Scan tester
     - 83 chains at 10 ns on both clock ports, ``scan_en`` high while
       shifting
   * - Power feed
     - VDD and VSS bumps on the top's M9 at the positions below

Bump plan
---------

The top's share of the static drop is 2.0% per rail, 14 mV at 0.7 V. Of that,
10 mV is given to the spread through the M8 and M9 mesh, and 4 mV is kept for
the stacked vias down to the partitions' M6 straps and for the bump contact.
The figures below rest on about 0.75 W on 0.29 mm2 at the typical corner,
which includes the SRAMs' typical-only power, so they are estimates.

.. list-table:: Derivation
   :header-rows: 1
   :widths: 44 56

   * - Item
     - Value
   * - Current per rail
     - 0.75 W / 0.7 V = 1.07 A
   * - Current density, whole die
     - 3.7 uA/um2
   * - Current density over the partitions (8 x 106 x 266 um), which draw
       nearly all of it
     - 4.75 uA/um2
   * - Sheet resistance of M8 and M9
     - About 0.40 ohm/sq, taken from the kit's M7 figure (12.5 ohm/um at
       0.032 um width), because the kit gives none for M8 and M9
   * - Mesh of one rail
     - Straps of 2.0 um at a 5.12 um pitch cover 39% of each layer, so the
       rail acts as a sheet of about 1.03 ohm/sq
   * - Drop of one bump's area ``A``
     - A disc of radius ``r = sqrt(A / pi)`` fed at its centre through a
       contact of radius ``r0 = 5 um``:
       ``dV = (J Rs / 2) (r^2 ln(r / r0) - (r^2 - r0^2) / 2)``
   * - Largest area per bump at 10 mV
     - 8,870 um2 at the die's density (a same-rail pitch of 94 um), 7,280 um2
       over the partitions (85 um)

The bumps stand on a checkerboard of 16 columns and 6 rows, with VDD and VSS
alternating in both directions. Each rail has 48 bumps, each serving about
5,980 um2 and carrying about 22 mA. This gives an estimated mesh drop of
7.8 mV over the partitions, within the 10 mV given to it.

.. list-table:: Bump positions (um from the die's south-west corner)
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Columns
     - ``x = 58.625 (i + 0.5)``, ``i = 0`` to 15
   * - Rows
     - ``y = 51 (r + 0.5)``, ``r = 0`` to 5
   * - Rail
     - VDD where ``i + r`` is even, VSS where it is odd
   * - Nearest neighbours
     - 51 um vertically, 58.6 um horizontally

The static IR analysis of the routed top gives the actual drop and confirms or
replaces this plan.
