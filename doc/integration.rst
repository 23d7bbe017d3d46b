Jinghu-AWG integration notes
============================

``awg_top`` is delivered as a hardened block of 888.138 x 293.220 um. Its
signals use M1 to M7, its power grid runs on M8 and M9, and it is fed by bumps
on M9. The AXI4-Lite port, the trigger, the clocks, the resets and the scan
ports sit on the north edge, and the eight sample streams on the south edge,
each below its partition. The chip around it provides the clocks, the resets,
the trigger, the host, the SerDes and the power feed described here. The ports
are listed in the Jinghu-AWG interface description, section Top ports.

The block contains eight copies of the partition ``awg_partition`` (105.786 x
266.220 um, routed up to M6, supply straps on M6), which is handed off as a
level of its own beside it. Both levels come in two revisions. A0 is the
routed design, and A1 is a metal-only respin of it that changes the rounding
in the partition and the trigger input at the top.

Both levels are routed to GDS, and the verdicts of their sign-off runs stand
in the Jinghu-AWG README, section Status. The port budgets below are the ones
that the constraints hold the block to, and the bump plan is an estimate.

Hand-off folders
----------------

``make handoff`` writes one folder for each revision and level:
``build/handoff/A0/awg_partition``, ``build/handoff/A0/awg_top``,
``build/handoff/A1/awg_partition`` and ``build/handoff/A1/awg_top``.
``make handoff-a0`` and ``make handoff-a1`` write one revision. Every file is
named after its level (``LEVEL`` below), and ``SHA256SUMS`` in each folder
lists the files with their checksums.

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - File
     - Contents
     - Corner or mode
   * - ``LEVEL.gds``
     - Layout, merged from the final DEF and the kit's cell layouts. The top's
       holds the partition's layout in all eight places.
     -
   * - ``LEVEL.lef``
     - Abstract: outline, signal pins on M5, supply pins on the top metal
       (M9 for the top, M6 for the partition), and every layer that the level
       uses closed as an obstruction over the whole outline
     -
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - Timing model on extracted wires, with the clock tree's insertion delay
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C); functional
       mode
   * - ``LEVEL.v``
     - Netlist without fillers, taps or supply pins. The top's instantiates
       ``awg_partition`` as ``u_partition_0`` to ``u_partition_7``.
     -
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - Extracted parasitics
     - One for each corner
   * - ``LEVEL.MODE.CORNER.sdc``
     - Constraints, written out from the final database (see Constraints by
       corner)
     - ``func`` and ``shift``, each at ``ss``, ``tt`` and ``ff``
   * - ``LEVEL.odb``, ``LEVEL.def``
     - Final database and its DEF
     -

Every view of a folder comes from the same final database: ``7_final`` of the
level build for A0, and the database of the ECO stage for A1. The A0 partition
views are the ones that the top was built and timed with.

Each Liberty file is written in a session of its own, because with several
corners loaded every view takes the slow clock-to-output, which hides hold
misses one level up. The models are written from the functional constraints
without their ``set_driving_cell`` lines, because the writer counts the clock
port's driving cell into every arc (about 25 ps), which would make hold at the
next level look better than flat timing shows. Time the shift mode from the
netlist, the SPEF and the shift constraints. The top's models time the
partitions by the partition view of the same corner.

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same parasitics. Each comes from the session of its corner, and they
differ at most in the last digit of a few hundred values.

The constraint files of the project count every port budget from the mean
clock arrival at the level's registers, which they find through a helper of
the sign-off command. The hand-off files name that register's clock pin
instead (``-reference_pin``) and need no helper.

Constraints by corner
~~~~~~~~~~~~~~~~~~~~~

Each port budget counts from the mean clock arrival at the level's registers,
and both that arrival and the register nearest it change from corner to
corner. Every hand-off constraint file is therefore written for one mode at one
corner, from the final database with that corner's cell libraries, macro views
and extracted wires, and each budget names the clock pin of the register
nearest the mean at that corner (``-reference_pin``). You must time each corner
with its own file, together with the Liberty and SPEF files of the same corner.
A file read at another corner counts every budget from another register and
moves the port slack by up to 30.9 ps, for better or worse, as ``make
handoff-sdc-check`` measured it on the hand-off folders of release 1.1. Within
its own corner every file of both revisions gives every port and every pair of
clocks the setup and hold slack of the project's constraints, in both modes.
The files keep the clock uncertainty, driving cells, loads and derates of the
constraints, and give times in picoseconds.

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - Corner
     - Timing view and parasitics
     - Functional mode
     - Scan shift mode
   * - SS (0.63 V, 100 C)
     - ``LEVEL_ss.lib``, ``LEVEL_ss.spef``
     - ``LEVEL.func.ss.sdc``
     - ``LEVEL.shift.ss.sdc``
   * - TT (0.70 V, 25 C)
     - ``LEVEL_tt.lib``, ``LEVEL_tt.spef``
     - ``LEVEL.func.tt.sdc``
     - ``LEVEL.shift.tt.sdc``
   * - FF (0.77 V, 0 C)
     - ``LEVEL_ff.lib``, ``LEVEL_ff.spef``
     - ``LEVEL.func.ff.sdc``
     - ``LEVEL.shift.ff.sdc``

``make handoff-sdc-check`` times each level of both revisions at SS, TT and
FF, in a session for each corner and constraint file with that corner's cell
libraries, macro views and extracted wires. Under the project's constraints of
a mode and under the file of that mode and corner, every port and every pair of
clocks must get the same setup and hold slack within 0.5 ps. The file must also
hold the clock uncertainty, the derates and the port delays, with their clocks
and reference pins, that the project's constraints give at that corner. The
check first requires bad files to be rejected: at each corner the files of both
other corners, an SS file with a wrong reference pin at each level, and an SS
file of the top without the uncertainty between its two clocks.

The ``.odb`` file is in the place-and-route tool's own format. Other tools read
the DEF with the kit's technology and cell LEF files, the SRAMs' LEF files and,
for the top, the partition's LEF.

The SRAMs (``fakeram_256x128`` and ``fakeram7_64x256``) have no layout in the
kit, so their cells are empty in both GDS files. They have a typical timing
view only, which the partition's constraints derate by 10%, so every partition
view at SS and FF rests on an estimate for the SRAM paths.

Clocks
------

Both clocks must come from one PLL output. ``clk`` runs at 709 ps and
``s_axi_aclk`` is that clock divided by two, so that its rising edges coincide
with every second rising edge of ``clk`` at the top's pins. Which of the two
``clk`` phases the divider picks does not matter, because the design finds the
phase through its own handshake. The constraints time the two clocks as one
synchronous pair without exceptions. Every register uses the rising edge.

The top tolerates up to 20 ps of skew between the two pins, with
``s_axi_aclk`` early or late against ``clk``, at SS, TT and FF. The constraints
of both modes add these 20 ps to the uncertainty of every path between the two
clocks (41 ps for setup and 28 ps for hold, against 21 ps and 8 ps within one
clock), so the crossings are closed with the skew in. Keep the divider and the
branches of your clock tree within that at every corner, or close the
crossings again for your figure.

The pins see the insertion delays below, from each clock pin to the mean
arrival at the top's registers, as the sign-off's clock check of the release
1.1 build gives them. The partitions'
registers are clocked at the same arrival as the top's ``clk`` registers, to
within the limits of the specification, section Clock trees.

.. list-table:: Insertion delay from each clock pin to the top's registers (release 1.1 sign-off)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 485.6 ps
     - 377.6 ps
     - 318.9 ps
   * - ``s_axi_aclk``
     - 487.8 ps
     - 371.9 ps
     - 307.3 ps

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
     - Sequencer, registers, core side of the host path, the AXI slave's
       readies, distribution, partitions and output stage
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

Delays count from the mean arrival of each clock at the top's registers. The
same budgets hold in the scan shift mode, except for the scan data ports.

.. list-table::
   :header-rows: 1
   :widths: 28 12 24 20 16

   * - Ports
     - Clock
     - Delay (min to max)
     - Driving cell
     - Load
   * - ``s_axi_*`` inputs, ``s_axi_aresetn``
     - ``axi_clk``
     - 0 to 640 ps input
     - ``BUFx2_ASAP7_75t_R``
     -
   * - ``s_axi_*`` outputs
     - ``axi_clk``
     - 0 to 640 ps output
     -
     - 10 fF
   * - ``trig_strobe``, ``trig_set``
     - ``clk``
     - 0 to 285 ps input
     - ``BUFx2_ASAP7_75t_R``
     -
   * - ``rst_n``
     - ``clk``
     - 0 to 285 ps input
     - ``BUFx2_ASAP7_75t_R``
     -
   * - ``tx_*``
     - ``clk``
     - 0 to 250 ps output
     -
     - 4 fF
   * - ``scan_in[81:0]``, ``scan_out[81:0]``
     - ``clk``
     - 0 to 71 ps, 0 to 2 ns in shift
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF
   * - ``scan_in[82]``, ``scan_out[82]``
     - ``axi_clk``
     - 0 to 71 ps, 0 to 2 ns in shift
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF
   * - ``scan_en``
     -
     - Static: 0 in the functional mode, 1 in shift
     - ``BUFx2_ASAP7_75t_R``
     -
   * - ``clk``, ``s_axi_aclk``
     -
     -
     - ``BUFx4_ASAP7_75t_R``
     -

The loads stand for about 20 um of wire and one flop input at the SerDes and
the test multiplexer, and about 50 um of wire and one gate input at the AXI
interconnect. The scan data pins carry nothing in the functional mode, so they
get a tenth of the cycle there.

Partition boundary
------------------

The partition is timed as the top drives it. The top's distribution registers
launch every partition input, and its output stage and return registers
capture every output. The budgets count from the mean arrival of ``clk`` at
the partition's own registers, and the same budgets, wires and cells hold in
the shift mode with the 10 ns shift clock.

.. list-table::
   :header-rows: 1
   :widths: 34 30 18 18

   * - Ports
     - Delay (min to max)
     - Driving cell
     - Load
   * - Inputs except ``clk`` and ``scan_en``
     - 30 to 330 ps input
     - ``BUFx4_ASAP7_75t_R``
     -
   * - ``clk``
     -
     - ``BUFx4_ASAP7_75t_R``
     -
   * - North and south outputs
     - -20 to 300 ps output
     -
     - 4 fF

``scan_en`` is held at 0 in the functional mode and at 1 in the shift mode,
as at the top. The partition's constraints derive the split of each boundary
cycle between the two levels.

Pin windows
-----------

Every pin is on M5. Positions are x from the die's west edge, with partition
``p`` standing at ``x = 5.616 + 110.16p`` um.

.. list-table::
   :header-rows: 1
   :widths: 44 10 46

   * - Pins
     - Edge
     - x (um)
   * - ``s_axi_*``, ``s_axi_aclk``, ``s_axi_aresetn``, ``clk``, ``rst_n``,
       ``trig_*``, ``scan_en``, ``scan_in[82:80]``, ``scan_out[82:80]``
     - north
     - Window of 324.1 to 564.1, the middle 240 um. ``clk`` at 446.652 and
       ``s_axi_aclk`` at 448.620, above the middle of the top's clock trunk.
       As placed in A0, AW, W and B at 425.6 to 437.7, the resets at 440.6
       to 440.8, AR and R at 441.6 to 452.5, the trigger at 547.5 to 548.1
       and scan at 551.8 to 552.9. B0's pins stand within 0.6 um of these.
   * - ``scan_in[10p + i]``, ``scan_out[10p + i]``
     - north
     - ``21.5 + 110.16p`` to ``25.2 + 110.16p``, straight above the scan
       pins of ``u_partition_p``
   * - ``tx_data``, ``tx_tag``, ``tx_frame``, ``tx_valid`` of stream ``p``
     - south
     - ``61.8 + 110.16p`` to ``65.9 + 110.16p``, straight below the sample
       pins of ``u_partition_p``, bit for bit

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
       progress, and triggers less than 4 cycles apart hold off host writes
       to channels 0 and 1 of every partition while they last. With triggers
       1 or 2 cycles apart sample reads of channels 0 and 1 wait too, and
       with triggers in consecutive cycles so does every access to a
       coefficient word of an even channel. In A1 a trigger is ignored while
       ``STATUS.playing`` is set, at the edge that clears it, and in the
       cycle after an accepted trigger.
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
     - VDD and VSS bumps on the top's M9 at the positions below, or at least
       51 on each rail at a pitch of at most 52 um, or 15 with large pads
       at a pitch of at most 90 um (see Bump pitch)

Revision A1
-----------

A1 is built from A0's final databases. Spare cells already placed in A0 take
each change, and only the nets that a change touches are routed again, so the
placement, the clock trees, the fill and every layer below M1 stay as in A0.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Change
     - A0
     - A1
   * - Rounding, in the partition
     - The bits below the output LSB are dropped: sums of +0.5 and -0.5
       output LSB give 0 and -1
     - The sum rounds half up ahead of the saturation: the same sums give 1
       and 0
   * - Trigger, at the top
     - A trigger restarts a firing in progress
     - A trigger is ignored while ``STATUS.playing`` is set, at the edge that
       clears it, and in the cycle after an accepted trigger
   * - Abstracts (``LEVEL.lef``)
     -
     - Equal to A0's at both levels, so pins, outline and obstructions do not
       change
   * - Other views
     -
     - Written again from the A1 databases in the same way as A0's

The specification, section Revision A1, gives both changes, and its section
A1 trials gives their timing.

``make xor-a1`` compares the GDS of each level of A1 with A0's, layer by layer,
with the partitions merged into the top. It names each layer from the
platform's KLayout technology and layer properties, and takes the stack from
M1 up from the technology's connections. Every other layer, V0 and the front
end included, must not differ, and a layer without a name fails the
comparison. The comparison of the builds of release 1.1 gave the following.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Level
     - Below M1
     - M1 and above (XOR polygons)
   * - ``awg_partition``
     - No difference
     - 29: M2 16, V1 8, V2 2, M3 3
   * - ``awg_top``
     - No difference
     - 347: M2 176, V1 89, V2 30, M3 47, V3 2, M4 3, which include the eight
       partition copies

Both comparisons pass. The GDS merge leaves the DEF's placement regions out,
so no layer without a name reaches either GDS.

Revision B0
-----------

B0 is the 1.50 GHz speed grade: the core clock is 666 ps and the AXI clock
1,332 ps, divided by two from it as in A0. Its pins, port groups, edges,
outline, bump plan and reset behaviour are A1's, and so is its function.
``make signoff-b0`` writes its hand-off folders to ``build/handoff/B0/`` with
the same files as A0's and A1's, constraints for each mode and corner
included, and checks those constraints at SS, TT and FF against
``constraints/awg_partition_b0.*.sdc`` and ``constraints/awg_top_b0.*.sdc``.
The partition's port budgets at 666 ps are 315 ps for inputs and 288 ps for
outputs, with A0's hold budget of -20 ps (specification, section Clocks and
the host handshake). The top draws 880.0 mW at TT in B0's
workload, against 822.9 mW for A0 (sign-off, run record Release 1.2), so each
bump of the committed plan carries 880.0 mW / 0.7 V / 63, about 20.0 mA. B0
drops 1.52% (VDD) and 1.55% (VSS) on the committed plan, and its bump map
needs larger pads than A0's at 90 um (section Bump pitch).

Long nets and crosstalk
-----------------------

The top's longest signal nets are the distribution chains along the partition
row in the north and south bands, which reach about 450 um each way from the
host registers in the middle, and the clock links beside them. In both
revisions the route stage's repair buffers every net into or over a partition
against crosstalk, which shortens the unbuffered runs and sharpens their
edges. In B0 the merged read data and done flag (``load_rdata``,
``load_done``) are also placed within 40 um of the clock trunk, beside the
host registers, so the return from the far partitions takes the shortest
chain. At SS, 50 cell inputs of A0's top and 74 of B0's see an edge slower
than 71.3 ps (the repair's threshold), the slowest 77.1 and 89.7 ps
(``make top-slow-edges``, ``make b0-top-slow-edges``).

The sign-off times no coupling. The flow's extraction gives each coupling
capacitance apart from the ground capacitance, and about four fifths of the
top's wire capacitance is coupling. Two readings of it miss at both revisions
(run record Crosstalk bound of the routed tops):

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Reading
     - A0 setup SS
     - A0 hold FF
     - B0 setup SS
     - B0 hold FF
   * - Couplings as extracted (reference)
     - +27.4 ps
     - +8.0 ps
     - +2.8 ps
     - +15.1 ps
   * - Couplings counted twice late and left out early (bound)
     - -200.2 ps
     - -72.7 ps
     - -237.1 ps
     - -97.2 ps
   * - The router's estimate with timing windows
     - -181.5 ps
     - -5.5 ps
     - -235.0 ps
     - -7.5 ps

The reference is the flow's own timing of the final top, which reads B0's
band wires slower than sign-off does (+23.7 ps setup there).

Neither reading is a sign-off crosstalk analysis. The bound lets every
neighbour switch against every net at once, and the estimate is the router's
own forecast. Both miss on the distribution chains into the partitions
(``load_addr`` and ``load_wdata``) and, for hold, on the host inputs. The
chip team must therefore time the top with a crosstalk analysis that uses
timing windows, on the chip's own extraction with the partitions' parasitics,
and repair what it finds before tape-out, first on those chains, the clock
links and the AXI inputs. On B0's top, twice the spacing on the long nets or
on the clock nets, and setup repair against the router's estimate, were tried
and closed neither reading: the chains keep about 80% of their capacitance as
coupling at twice the spacing, and the repair left the estimate at -159.7 ps
with SLVT at its limit (run record Crosstalk bound of the routed tops, section
Trials on B0's final top).

Bump plan
---------

The top is fed only at its bumps. The bump plan of the repository lists each
bump with its position, its net and its landing layer (M9). ``make
bump-plan`` writes from it the feed points that the top's sign-off
configurations read and the table below. A bump lands on every M9 strap of its
net whose full width lies under its pad, and the sign-off analysis feeds each
of those straps at points 2 um apart along the pad. The straps are read from
the database of the top's grid stage, so the feed points follow the grid when
it moves. ``make bump-plan-check`` fails when a committed feed point does not
lie on an M9 strap of its own net in that database, or when the feed points or
the table no longer match the plan. Keep the bumps at these positions, or give
the plan your own and run the IR analysis again.

The bumps stand on a checkerboard of 18 columns and 7 rows, with VDD and VSS
alternating in both directions, 63 on each rail. Nearest neighbours stand
41.9 um apart vertically and 49.3 um horizontally, and bumps of one rail
64.7 um apart on the diagonal. The plan assumes round pads of 20 um, which
leaves 21.9 um between neighbouring pads. Copper-pillar micro-bumps at a pitch
of 40 to 50 um with pads of about 20 um are a usual fine-pitch flip-chip and
interposer assembly, so the plan can be built with them. It cannot be built
with standard solder bumps, whose pitch is several times larger. Each bump
serves about 4,130 um2 of its rail and carries about 18.6 mA at the typical
corner (821.4 mW at 0.7 V over 63 bumps).

The top's share of the static drop is 2.0% per rail, 14 mV at 0.7 V. Fed at
these bumps, the signed-off top of release 1.1 drops 1.55% on VDD and 1.45%
on VSS at 821 mW. The worst points are the clock trunk repeaters in the north
band and the partitions' pins in the middle of the row. Add the partition's
own drop (0.84%) and the total stays within the 3% of the requirements.

Bump pitch
~~~~~~~~~~

Your bump map must feed the block in one of the two ways below, with the bumps
spread evenly over it on a checkerboard and each pad landing on the M9 straps
of its net. The top was seen within its 2.0% on these maps and on the
committed plan, and on no coarser map.

- Micro-bumps with pads of at least 20 um: at least 51 bumps on each rail, at
  a pitch of at most 52 um (one bump of each rail in every 5,100 um2).
- Bumps with pads of at least 55 um whose metal joins every M9 strap of its
  net under the pad: at least 15 bumps on each rail, at a pitch of at most
  90 um.

The 90 um map passed with 0.05% to spare, and at these pitches the worst point
moves with where the bumps fall against the north band's clock trunk, so run
the IR analysis again on your own map.

Revision B0 draws 7% more current and fails the 90 um map with 55 um pads
(2.07% VDD, 2.09% VSS). For B0 the second way reads: at least 15 bumps on each
rail at a pitch of at most 90 um with pads of at least 70 um (1.67% and
1.63%), or at least 24 bumps on each rail at a pitch of at most 74 um with pads
of at least 55 um (1.38% on both rails). The first way holds for B0 as it
stands (1.70% and 1.75% at 52 um with 20 um pads). These B0 figures come from
the same checks on the signed-off B0 top (run record Bump pitch of the top,
section Revision B0).

The figures below come from the sign-off's power and IR checks of the
signed-off top of release 1.1, fed from checkerboards written by the same
generator (run record Bump pitch of the top).

.. list-table:: Static drop of the top against the bump pitch (821.4 mW at TT)
   :header-rows: 1
   :widths: 22 12 22 22 22

   * - Pitch x, y (um)
     - Pad (um)
     - Bumps per rail
     - VDD drop
     - VSS drop
   * - 49.3, 41.9 (the plan)
     - 20
     - 63
     - 1.55%
     - 1.45%
   * - 52.2, 48.9
     - 20
     - 51
     - 1.59%
     - 1.63%
   * - 55.5, 58.6
     - 20
     - 40
     - 2.08%
     - 2.01%
   * - 59.2, 58.6
     - 20
     - 37 to 38
     - 1.99%
     - 2.03%
   * - 88.8, 97.7
     - 20
     - 15
     - 4.74%
     - 4.45%
   * - 88.8, 97.7
     - 55
     - 15
     - 1.92%
     - 1.95%
   * - 126.9, 146.6
     - 80
     - 7
     - 2.30%
     - 2.32%
   * - 148.0, 146.6
     - 20
     - 6
     - 9.87%
     - 9.26%
   * - 148.0, 146.6
     - 90
     - 6
     - 2.63%
     - 2.34%

A usual flip-chip bump map at 130 to 180 um cannot feed this block. At 150 um
each bump carries 196 mA, and the top drops 9.9% on VDD with 20 um pads and
2.6% with 90 um pads; at 130 um with 80 um pads it drops 2.3%. With large pads
the rest of the drop lies in the M8 and M9 mesh between the bumps, which
cannot be made much wider (M8 is at its 2.0 um maximum width, and M9 is as wide
as the 1 um spacing of wide wires allows at the partitions' 5.12 um strap
pitch). To take such a map, the chip must add pads that join every M9 strap
under them and a thick redistribution layer of both nets above M9, with a sheet
resistance well below the 0.4 ohm per square of M8 and M9, that carries the
current between the bumps, and run the IR analysis again with them.

.. Bump table, generated from the bump plan by make bump-plan. Do not edit it by hand.

.. list-table:: Bump positions (um from the die's south-west corner)
   :header-rows: 1
   :widths: 12 44 44

   * - y
     - VDD at x
     - VSS at x
   * - 20.945
     - 24.671, 123.353, 222.035, 320.716, 419.399, 518.081, 616.763, 715.445, 814.126
     - 74.011, 172.694, 271.375, 370.058, 468.740, 567.422, 666.104, 764.786, 863.467
   * - 62.834
     - 74.011, 172.694, 271.375, 370.058, 468.740, 567.422, 666.104, 764.786, 863.467
     - 24.671, 123.353, 222.035, 320.716, 419.399, 518.081, 616.763, 715.445, 814.126
   * - 104.723
     - 24.671, 123.353, 222.035, 320.716, 419.399, 518.081, 616.763, 715.445, 814.126
     - 74.011, 172.694, 271.375, 370.058, 468.740, 567.422, 666.104, 764.786, 863.467
   * - 146.612
     - 74.011, 172.694, 271.375, 370.058, 468.740, 567.422, 666.104, 764.786, 863.467
     - 24.671, 123.353, 222.035, 320.716, 419.399, 518.081, 616.763, 715.445, 814.126
   * - 188.501
     - 24.671, 123.353, 222.035, 320.716, 419.399, 518.081, 616.763, 715.445, 814.126
     - 74.011, 172.694, 271.375, 370.058, 468.740, 567.422, 666.104, 764.786, 863.467
   * - 230.390
     - 74.011, 172.694, 271.375, 370.058, 468.740, 567.422, 666.104, 764.786, 863.467
     - 24.671, 123.353, 222.035, 320.716, 419.399, 518.081, 616.763, 715.445, 814.126
   * - 272.279
     - 24.671, 123.353, 222.035, 320.716, 419.399, 518.081, 616.763, 715.445, 814.126
     - 74.011, 172.694, 271.375, 370.058, 468.740, 567.422, 666.104, 764.786, 863.467

.. End of the generated bump table.


Open items
----------

- Crosstalk is not signed off. Both tops miss the coupling bound and the
  router's estimate with timing windows in setup and hold (see Long nets and
  crosstalk).
- The SRAMs have no layout and a typical timing view only (see Hand-off
  folders).
- The Liberty views cover the functional mode only.
- The sign-off's design rule check ran on a sample of windows of each layout,
  not on the whole die: 60 of 297 windows of the partition and 534 of 2,670 of
  the top, for both revisions of releases 1.0 and 1.1. A full-die run of the rule
  deck has not been made.
- The bump plan assumes 20 um pads on copper-pillar micro-bumps (see Bump
  plan); no package design has checked it. A usual flip-chip pitch of 130 to
  180 um exceeds the top's share of the drop (see Bump pitch).
