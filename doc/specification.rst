Jinghu-AWG specification
========================

Jinghu-AWG is the digital core of the transmit ASIC in a research ultrasound
system. It plays an arbitrary waveform on each of 128 channels at 88.1 MS/s,
delays every channel by an integer and a fractional number of samples for beam
steering, predistorts each sample for the linear amplifier and hands eight
sample streams to the DAC SerDes. It is built in ASAP7 for a core clock of
1.41 GHz (709 ps), signed off at SS, 0.63 V, 100 C, with hold checked at FF.
Revision A0 carries two hooks, and revision A1 uses them in a metal-only
change. Both revisions are built.

You load waveforms and kernels through a 32-bit AXI4-Lite port, start a firing
with a trigger strobe and a 3-bit kernel-set index, and receive the samples on
eight streams without backpressure. The ports, registers and address map are
given in the Jinghu-AWG interface specification. The integration notes say what
the chip around the design must provide.

Both revisions are routed to GDS at both levels, A1 by ECO stages on the final
databases of A0, and all four layouts pass the sign-off command. The Jinghu-AWG
README, section Status, gives their verdicts and figures. The RTL is frozen
(see RTL freeze). Timing and power figures in this document are targets or
estimates unless they are given as measured.

Levels and units
----------------

The design has two levels. The partition ``awg_partition`` holds sixteen
channels and one lane. It is hardened once and placed eight times in the top
``awg_top`` as ``u_partition_0`` to ``u_partition_7``, in index order from west
to east. The top instantiates the partition without a parameter override. The
RTL uses no SystemVerilog packages, and every parameter has a default.

.. list-table:: Units of the top
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Clock
     - Function
   * - ``awg_axi_slave``
     - ``axi_clk``
     - AXI4-Lite slave with 32-bit data and a 20-bit byte address. Holds the
       AW, W and AR channels and passes every access to the core side through
       the toggle handshake, one at a time. Ends the accesses that a core
       reset cuts off with SLVERR.
   * - ``awg_registers``
     - ``clk``
     - Core side of the host path. Decodes the address map, answers register
       accesses and unmapped addresses (DECERR), issues memory accesses to the
       partitions and collects their answers. Holds the register file.
   * - ``awg_sequencer``
     - ``clk``
     - Trigger input registers, firing decision, fire command, ``busy``
       counter and fire counter.
   * - ``awg_distribution``
     - ``clk``
     - Two register stages of equal depth to every partition for the fire
       command, the load request, the channel enables and the reset. The
       first stage is shared and the second stands beside each partition. Two
       register stages back for the load answer, the first beside each
       partition.
   * - ``awg_output_stage``
     - ``clk``
     - One register stage for each partition's stream beside the south pins.

.. list-table:: Units of the partition
   :header-rows: 1
   :widths: 26 74

   * - Unit
     - Function
   * - ``awg_lane_control``
     - Slot counter, round counter ``n``, start and restart of a firing, the
       coefficient read, the valid and slot delay line to the output, and the
       enable of the clock gate.
   * - ``awg_coefficient_memory``
     - Two 64x256 SRAMs read in turn, the bank select register, and the host
       read-modify-write in the cycles that the lane leaves free.
   * - ``awg_address_generator``
     - Newest tap index ``m = n - D``, its word and 16-bit lane, and the range
       check against 0 to 1023. Carries ``F``, the kernels and the first-round
       flags beside the sample read.
   * - ``awg_sample_memory``
     - Eight 256x128 SRAMs, the lane read, the lane select register, and the
       host read-modify-write in free cycles.
   * - ``awg_farrow``
     - Per-channel tap history, cubic Lagrange interpolator in Horner form,
       saturation.
   * - ``awg_predistorter``
     - Basis terms, per-channel history, kernel products, sum tree with the
       rounding input, shift and saturation.
   * - ``awg_lane_output``
     - Channel enable and the partition output register.

SRAMs, the clock gate and the tie cell of the rounding input sit behind
wrappers (``awg_sram_256x128``, ``awg_sram_64x256``, ``awg_clock_gate`` and
``awg_round_tie``).

.. list-table:: Parameters
   :header-rows: 1
   :widths: 28 28 44

   * - Name
     - Where
     - Value
   * - ``PD_MEMORY_DEPTH``
     - ``awg_predistorter``, ``awg_partition``
     - Default 3, legal 2 to 3

The partition's ten scan chains are fixed by the width of its scan ports and
are not a parameter.

Firing
------

A trigger is a clock cycle in which ``trig_strobe`` is sampled high. An
accepted trigger starts a firing with the kernel set ``k = trig_set`` sampled
with it and the firing length ``L``, which is the value of ``FIRE_LAST`` that
the sequencer captures at its decision. During a firing every channel plays
output samples ``n = 0`` to ``L``. Start delays are included in that count, so
a channel with a large start delay plays its waveform partly or not at all
when ``L`` is small.

Each partition time-shares its lane over its sixteen channels. Slot ``s`` of a
sixteen-cycle round belongs to channel ``s``, and round ``n`` produces output
sample ``n`` of every channel. The lane therefore emits one sample per cycle
and each channel runs at 1/16 of the core clock, 88.1 MS/s. After slot 15 of
round ``L`` the lane stops, and its stream carries zeros until the next
firing. Channel ``16p + c`` of the system is tag ``c`` of partition ``p``. A
channel whose enable bit is clear sends zero samples with its normal tag,
frame flag and valid.

In revision A0 every trigger is accepted and restarts a firing in progress. The
lane then begins again at slot 0 and round 0 with the new set and length, and
the round in progress is cut short. Waiting for the end of the round would make
the latency depend on the trigger's arrival. The interface specification gives
what the stream carries in that case.

The sequencer's ``busy`` flag is set at the decision edge of an accepted
trigger and cleared at the edge after the last sample of the firing leaves the
pins. It is kept by a 17-bit down counter, which the decision loads with
``16L + 43``, and ``busy`` clears at the edge after the counter reaches zero.
A restart loads the counter again. ``busy`` is the ``playing`` bit of
``STATUS``, and revision A1 gates the trigger input register with it.

Pipeline and latency
--------------------

Edge ``T`` samples the trigger at the pins. The partition input registers
capture the fire command at edge ``E = T + 4``, and lane control issues slot 0
of round 0 at ``E + 1``. The sample that lane control issues at edge ``X``
reaches the partition output register at ``X + 23`` and the pins at
``X + 24``. The table follows slot 0 of round 0.

.. list-table:: Latency of the first sample
   :header-rows: 1
   :widths: 16 14 44 26

   * - Edge
     - From E
     - Register or memory clocked
     - Unit
   * - T
     -
     - Trigger input registers (``trig_q``, ``trig_set_q``)
     - ``awg_sequencer``
   * - T+1
     -
     - Decision: fire command ``{fire_start, fire_set, fire_last}``,
       ``busy`` counter, ``FIRE_COUNT``
     - ``awg_sequencer``
   * - T+2
     -
     - Distribution stage 1
     - ``awg_distribution``
   * - T+3
     -
     - Distribution stage 2, beside each partition
     - ``awg_distribution``
   * - T+4
     - E
     - Partition input registers
     - ``awg_partition``
   * - T+5
     - E+1
     - Lane control registers (slot 0, round 0, set, length) and the
       coefficient SRAM read at address ``{set, s[3:1]}`` in bank ``s[0]``
     - ``awg_lane_control``, ``awg_coefficient_memory``
   * - T+6
     - E+2
     - Bank select register (``D``, ``F``, kernels), the first register on
       the gated clock
     - ``awg_coefficient_memory``
   * - T+7
     - E+3
     - Sample address register: word, lane and in-range flag of
       ``m = n - D``
     - ``awg_address_generator``
   * - T+8
     - E+4
     - Sample SRAM
     - ``awg_sample_memory``
   * - T+9
     - E+5
     - Lane select register (16-bit tap ``a``), with the ``tap_zero`` flags,
       ``F`` and the kernels beside it
     - ``awg_sample_memory``, ``awg_address_generator``
   * - T+10 to T+18
     - E+6 to E+14
     - Interpolator, 9 registers: coefficients, then a tree and a
       carry-propagate add for each of ``t2``, ``t1`` and ``t0``, the tree of
       ``t0 * 174763``, and the add with saturation (``u``)
     - ``awg_farrow``
   * - T+19 to T+27
     - E+15 to E+23
     - Predistorter, 9 registers: square tree, ``x2`` add, cube tree, ``x3``
       add, the nine kernel product trees, the sum tree with the rounding
       input, the carry out of the low 16 bits, ``z``, saturation
     - ``awg_predistorter``
   * - T+28
     - E+24
     - Partition output register, channel enable applied
     - ``awg_lane_output``
   * - T+29
     - E+25
     - Top output stage: first sample on the ``tx_*`` pins
     - ``awg_output_stage``
   * - T+44
     -
     - Slot 15 of round 0 on the pins: the last sample of the first frame
     -

The latency from the trigger to the last sample of the first frame is 44
cycles, against a limit of 46, and it is the same on every firing because the
slot counter restarts on every fire command. Revision A1 keeps it. The last
sample of a firing of length ``L`` is launched at ``T + 44 + 16L``, and
``busy`` clears at ``T + 45 + 16L``.

Lane control drives the coefficient SRAM's address, bank and read enable from
its next-state logic, so the SRAM's input latch captures them at the same edge
as the slot register and there is no coefficient address register. The units
may move a register between them, but the distance from lane control to the
partition output register stays exactly 23 edges. Both SRAM outputs end in a
select register (E+2 and E+5) with no arithmetic in front of it. The SRAMs
have a typical-only timing view with a 10% derate, so the slack of these paths
is an estimate, at sign-off too.

Host accesses never delay a lane read, so no firing waits on the bus.

Memories
--------

.. list-table:: Macros of one partition
   :header-rows: 1
   :widths: 20 8 16 22 34

   * - Macro
     - Count
     - Size (um)
     - Wrapper
     - Contents
   * - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0
     - ``awg_sram_256x128``
     - Waveform samples, two channels each
   * - ``fakeram7_64x256``
     - 2
     - 33.25 x 46.8
     - ``awg_sram_64x256``
     - Coefficient words, even channels in bank 0, odd in bank 1

Both wrappers have the pins ``clk``, ``ce``, ``we``, ``addr``, ``wdata`` and
``rdata``. The kit's 256x128 model ORs a write into the old word and its
64x256 model is an empty stub, so ``rtl/macros/`` holds behavioural models of
both for simulation only, under the macro names. A write replaces the word, a
read in the cycle of a write returns the old word, and ``rd_out`` holds while
``ce_in`` is low. Both macros have a typical-only Liberty view, so their
timing carries a 10% derate and every figure that rests on them is an
estimate. All macro pins lie on the left edge on M4, and every input needs
about 50 ps of hold.

SRAM ``k`` of the sample memory holds channels ``2k`` and ``2k + 1``, 128 words
each, eight samples in a word. Sample ``i`` of channel ``c`` sits in SRAM
``c >> 1`` at word ``{c[0], i[9:3]}``, bits ``[16l + 15 : 16l]`` with
``l = i[2:0]``. The coefficient word of channel ``c`` and set ``k`` sits in
bank ``c[0]`` at address ``{k, c[3:1]}``.

.. list-table:: Read and write schedule
   :header-rows: 1
   :widths: 22 40 38

   * - Memory
     - Lane
     - Host
   * - Coefficient bank ``b``
     - Read at the edge at which lane control issues a slot with
       ``s[0] = b``, so every second cycle of a firing
     - Read of the 256-bit word in a free cycle, write of the merged word in
       a later free cycle
   * - Sample SRAM ``k``
     - Read three edges after lane control issues slot ``2k`` or ``2k + 1``,
       two cycles of sixteen
     - Read of the 128-bit word and write of the merged word in two
       consecutive free cycles
   * - Every SRAM, lane idle
     - Not clocked
     - Every cycle free

A lane read never waits. A host write reads the whole word in a free cycle,
merges the addressed 32 bits under ``WSTRB`` and writes the complete word. The
coefficient memory holds the merged word in a register and writes it in the
next free cycle. The sample memory merges straight from the SRAM output, so
it starts a write only when the SRAM is free in that cycle and the next. A
host read takes one free cycle. The lane never writes, and each partition has
at most one host access outstanding, so nothing else can write a word between
the read and the write of a read-modify-write. The interface specification
gives the resulting latency of the load port.

Every restart issues slots 0 and 1 again, which read sample SRAM 0, so
closely spaced restarts can hold off a host write to that SRAM. With triggers
1 or 2 cycles apart a host read of channel 0 or 1 waits too, and with triggers
in consecutive cycles so does every host access to a coefficient word of an
even channel, because slot 0 then reads coefficient bank 0 in every cycle.
This is a known limitation of A0, which the interface specification states
in its section Known limitation of A0. It has no fix while lane reads never
wait, and A1 does not restart.

The memory units write an SRAM only with a complete merged word in a single
SRAM cycle, and never while the partition is in reset. A core reset therefore
leaves the addressed 32 bits with either their old or their new value, and the
rest of the SRAM word unchanged. SRAM contents are not reset.

Coefficient word
----------------

.. list-table:: Coefficient word of one channel and set (256 bits)
   :header-rows: 1
   :widths: 24 26 50

   * - Bits
     - Field
     - Format
   * - ``[18j + 17 : 18j]``, ``j = 0`` to 8
     - Kernel ``h[o][l]``, ``j = 3(o - 1) + l``
     - 18-bit two's complement, Q2.16
   * - ``[173:162]``
     - ``F``, fractional delay
     - 12-bit unsigned, ``mu = F / 4096``
   * - ``[184:174]``
     - ``D``, integer start delay
     - 11-bit unsigned, 0 to 2047 samples
   * - ``[255:185]``
     - Reserved
     - Stored and read back as written, unused by the lane

The kernel index runs over order ``o = 1`` to 3 and lag ``l = 0`` to 2, so
``h[1][0]`` sits in bits ``[17:0]``, ``h[2][0]`` in ``[71:54]`` and ``h[3][2]``
in ``[161:144]``.

Number formats
--------------

Every shift is arithmetic (``>>>``), so it divides by a power of two with the
result rounded toward minus infinity. ``sat16(v)`` clips ``v`` to -32768 and
32767. The interpolator's intermediate values are integers at six times the
sample scale.

.. list-table:: Formats
   :header-rows: 1
   :widths: 24 10 26 40

   * - Quantity
     - Bits
     - Format
     - Range
   * - Sample ``x[i]``
     - 16
     - Two's complement Q1.15
     - -32768 to 32767
   * - Kernel ``h[o][l]``
     - 18
     - Two's complement Q2.16 (65536 is 1.0)
     - -131072 to 131071
   * - ``F``
     - 12
     - Unsigned Q0.12
     - 0 to 4095
   * - ``D``
     - 11
     - Unsigned integer
     - 0 to 2047
   * - ``C3``
     - 19
     - Integer, six times sample scale
     - -262140 to 262140
   * - ``C2``, ``C1``, ``t2``
     - 20
     - Integer, six times sample scale
     - -393210 to 393210
   * - ``t1``
     - 20
     - Integer, six times sample scale
     - -442362 to 442361
   * - ``t0``
     - 19
     - Integer, six times sample scale
     - -245760 to 245753
   * - ``y``
     - 17
     - Two's complement, sample scale
     - -40960 to 40959
   * - ``u``, ``x1``
     - 16
     - Q1.15
     - -32768 to 32767
   * - ``x2``
     - 16
     - Unsigned, 32768 is 1.0
     - 0 to 32768
   * - ``x3``
     - 16
     - Q1.15
     - -32768 to 32767
   * - ``S``
     - 37
     - Two's complement, LSB 2^-31
     - ``|S| < 9 * 2^32``
   * - ``z``
     - 21
     - Two's complement Q6.15
     - ``|z| < 9 * 2^16``
   * - Output sample
     - 16
     - Q1.15
     - -32768 to 32767

Interpolator
------------

For channel ``c`` in round ``n`` the newest tap index is ``m = n - D``
(signed). The four taps are ``a = x[m]``, ``b = x[m-1]``, ``c' = x[m-2]`` and
``d = x[m-3]``, where ``x`` is zero outside 0 to 1023. Only ``a`` is read from
the sample SRAM in each round. The other three come from a history of three
samples per channel, held in delay lines of sixteen stages for each past
sample, which avoids sixteen-way multiplexers. The history is forced to zero
for a tap of age ``k`` in rounds ``n < k``, so a firing starts from a zero
history and never sees samples fetched before it began. Because ``D >= 0``
these taps would be zero anyway, so the result equals ``x`` taken with zero
outside 0 to 1023.

The interpolator is the cubic Lagrange polynomial through the four taps,
evaluated at index ``m - 1 - mu``. It is computed in Horner form:

.. code-block:: text

   C3 = -a + 3b - 3c' + d
   C2 = 3a - 6b + 3c'
   C1 = -2a - 3b + 6c' - d
   t2 = C2 + ((C3 * F) >>> 12)
   t1 = C1 + ((t2 * F) >>> 12)
   t0 = 6b + ((t1 * F) >>> 12)
   y  = (t0 * 174763 + 2^19) >>> 20
   u  = sat16(y)

The constant 174763 is 2^20 / 6 rounded up, so the last step divides ``t0`` by
six with rounding. A fractional delay of zero gives ``u = b`` exactly, that is
``x[n - D - 1]``. The delay of a channel is therefore ``D + 1 + F/4096``
samples. At ``mu = 0.5`` the taps weigh -1/16, 9/16, 9/16 and -1/16, a gain
of 1.25, so the full-scale pattern -32768, 32767, 32767, -32768 gives
``y = 40959``. The saturation in the last stage keeps that from wrapping.
Each Horner step is a carry-save tree followed by a carry-propagate add, and
the division by six is a carry-save tree of its own.

Predistorter
------------

Let ``u_n`` be the interpolator output of the channel in round ``n``, with
``u_j = 0`` for ``j < 0`` in every firing. For each ``u`` the basis terms are
``x1 = u``, ``x2 = (u * u) >>> 15`` and ``x3 = (x2 * u) >>> 15``, with the
square and the cube computed in series. The kernel product trees and the sum
tree form

.. code-block:: text

   S   = sum over o = 1..3, l = 0..PD_MEMORY_DEPTH-1 of h[o][l] * x_o(u[n-l])
         + round_bit * 2^15
   z   = S >>> 16
   out = sat16(z)

With ``PD_MEMORY_DEPTH = 2`` the lag-2 kernels are stored but ignored. The
past basis terms are kept per channel in delay lines of sixteen stages, like
the interpolator taps, and are zero for the first rounds of every firing.

The shift truncates toward minus infinity. ``round_bit`` adds half an output
LSB ahead of the shift. It comes from ``awg_round_tie``, a wrapper around the
kit cell ``TIELOx1_ASAP7_75t_R`` that synthesis keeps, so it is 0 in A0 and
the output truncates. The saturation is sized for ``S`` including the rounding
term. The output sample is ``out`` when the channel's enable bit is set and 0
otherwise. The enable acts only on the output, so the history of a disabled
channel runs on.

Revision A1
-----------

Revision A1 changes two things, each built from spare cells with at most 30
gates, with the placement of existing cells, the clock tree and every layer
below M1 unchanged. The latency stays as in A0. A1 is built by the ECO stages
on the routed A0 databases (see A1 trials) and is signed off at both levels.
Its RTL is A0's with the patches in ``eco/`` applied, which ``make a1-rtl``
writes to ``build/a1/rtl``.

.. list-table:: A1 changes and their A0 hooks
   :header-rows: 1
   :widths: 18 41 41

   * - Change
     - A0 hook
     - A1 behaviour
   * - Rounding
     - The sum tree has a one-bit input at half the output LSB, driven by the
       kept tie-low cell ``u_predistorter.u_round_tie.u_tie_low``. The
       saturation covers the rounded sum. The tie-high of a spare cluster
       stands 1.03 um from the tie-low cell.
     - The net moves to the spare ``TIEHIx1_ASAP7_75t_R``. The output rounds
       half up ahead of the existing saturation.
   * - Busy gate
     - The trigger input register ``u_sequencer.trig_q`` takes
       ``trig_strobe`` from the pin, and every reader of the trigger goes
       through it, as ``accept = trig_q``. A spare cluster stands at the
       register, and ``busy``'s register output is available beside it. The
       path from the pin must leave timing room at SS for the gates.
     - Spare gates make the register's D input
       ``trig_strobe & !busy & !trig_q``, and ``accept`` stays ``trig_q``. A
       trigger is taken only when ``busy`` and ``trig_q`` were both low in
       the cycle before its edge.

The gate sits in front of the trigger input register and not on ``accept``,
because ``accept`` feeds the load of the busy counter, the fire count and
``fire_start`` in the same cycle and has no room for a gate, while the path
from the pin and from ``busy``'s register ends at one flop.

An ignored trigger issues no fire command, leaves ``busy``, ``FIRE_COUNT`` and
the firing in progress unchanged, and does not capture ``FIRE_LAST``. For a
trigger accepted at edge ``T`` with length ``L``, ``busy`` is high from
``T + 1`` until ``T + 45 + 16L`` clears it. A trigger sampled at ``T + 1``
meets ``trig_q`` high, and one sampled at ``T + 2`` to ``T + 45 + 16L``
meets ``busy`` high, so all of them are ignored. The first trigger that A1
accepts again is sampled at ``T + 46 + 16L``, one edge after ``busy``
clears. A strobe held high therefore fires every ``16L + 46`` cycles. A1 never
restarts a firing, so its streams carry no short frames.

The trigger input register has no reset, and the sequencer's reset clears
``busy`` from edge A+1 on (see Resets). In reset the register therefore takes
a trigger at every edge after one at which it took none, and a strobe held
high is taken at every second edge. As in A0, a trigger sampled at R-1 or
earlier is ignored. A trigger sampled at R is accepted with the normal
latency, unless the register took one at R-1. The interface specification
gives the boundary edge by edge beside A0's.

A rounding incrementer made of spares would take at least 33 gates and ripple
for longer than a cycle, which is why A0 carries the tie. Sums of exactly
+0.5, -0.5, 32767.5 and -32768.5 output LSB show the difference between the
revisions: A0 gives 0, -1, 32767 and -32768, A1 gives 1, 0, 32767 and -32768.

A1 trials
---------

``make a1-trial`` finds each hook by name in the final A0 database, joins the
nearest spare cells, routes the touched nets again in place and times the
change on extracted wires. The trial's database is kept apart and never
replaces A0. The same script is A1's ECO stage (``make partition-a1`` and
``make top-a1``), which keeps its database. Before it connects a gate, the
busy gate's trial works out from the cell library's functions which register
output carries ``busy`` or its complement. The scan flops have only a QN
output, so both ``trig_q`` and ``busy`` are read from nets that carry their
complement. After the edit it evaluates the register's new D input over all
eight rows of ``trig_strobe``, ``busy`` and ``trig_q``.

Placement repair gives the rounding tie's three loads tie cells of their own,
so the rounding change takes the tie's loads from the synthesized netlist and
moves each of them, whether it hangs on the tie or on a copy named after it,
to the spare tie-high. An earlier trial moved only the one load left on the
tie's own net, which the equivalence of the stage netlist with the A1 RTL
showed.

.. list-table:: A1 changes on the final A0 databases
   :header-rows: 1
   :widths: 16 42 42

   * - Change
     - Spares and wiring
     - Timing at SS and FF
   * - Rounding
     - The tie-high of ``spare_0``, 1.03 um from the tie-low cell, drives all
       three loads; 4 nets routed again; no cell added, moved or resized; no
       router violation
     - Setup +65.9 ps through the rounding stage at SS (A0 +67.3 ps), hold
       +103.4 ps at FF (A0 +102.9 ps); the level keeps its +14.9 ps and
       +7.1 ps
   * - Busy gate
     - A NAND2, an inverter and an AND2 of ``spare_0``, 1.05, 0.94 and
       1.43 um from ``u_sequencer.trig_q``; ``trig_strobe`` taken behind
       all three delay cells; 7 nets routed again; no cell added, removed,
       moved or resized; clock nets unchanged; no router violation
     - Setup +34.0 ps into ``trig_q`` at SS (A0 +64.0 ps), hold +32.3 ps
       through the changed pins at FF (A0 +27.8 ps); the level keeps its
       +32.8 ps and +8.8 ps

Hold repair leaves delay cells between the pin's buffer and ``trig_q``,
because the pin's hold budget is 0 ps. The trial takes ``trig_strobe`` at the
delay cell nearest the register whose estimate keeps 20 ps of setup and 10 ps
of hold, so the gates replace the delay cells after it, which stay in place
unconnected at their outputs. In the layout of release 1.1 the gates keep
that much behind all three delay cells, so none is passed by. Both stage netlists are proved equal to
the A1 RTL (``make partition-a1-equiv top-a1-equiv``), and the A0-to-A1
comparison (``make xor-a1``) finds no difference below M1 and 29 (partition)
and 347 (top) differences on M1 and above in release 1.1.

Revision B0
-----------

Revision B0 is a full-mask speed grade of the same block. The core clock runs
at 666 ps (1.50 GHz) and the AXI clock at 1,332 ps, divided by two from it and
synchronous, as in A0. The uncertainty (21 ps for setup, 8 ps for hold), the
5% on-chip variation, the 20 ps budget between the two clock pins, the I/O
delays in picoseconds, the outlines, the layers, the floorplan, the grid and
the bump plan are A0's. B0's function is A1's: the predistorter rounds half up
and a trigger that arrives while any channel plays is ignored. Its pins,
registers, resets and cycle behaviour at the pins are A1's, so the latency
table above holds cycle for cycle, and the channel rate is 1/16 of the core
clock, 93.75 MS/s.

B0's RTL is A0's with the modules that B0 changes taken from ``rtl/b0/``, each
under its own module and file name. These are the two modules that A1 patches,
``awg_round_tie`` (a tie-high) and ``awg_sequencer`` (the gate in front of the
trigger register). Placed with B0's constraints, this RTL met 666 ps in every
register stage of both levels, so no stage boundary or arithmetic differs from
A0. The constraints are ``constraints/awg_partition_b0.*.sdc`` and
``constraints/awg_top_b0.*.sdc``; the partition's port budgets keep A0's
ratios (inputs 315 ps, outputs 288 ps of the cycle) and A0's output hold
budget of -20 ps.

RTL freeze
----------

The RTL is frozen at commit ``720f745``, the last commit that changed
``rtl/``. Later changes to the layout, the constraints and the benches keep the
RTL as it is; an RTL change from here on needs its reason from a report, a
review or a failing test, and is a revision of its own.

Clocks and the host handshake
-----------------------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 18 20 46

   * - SDC clock
     - Port
     - Period
     - Reaches
   * - ``clk``
     - ``clk``
     - 709 ps
     - Every unit except ``awg_axi_slave``, all partitions
   * - ``axi_clk``
     - ``s_axi_aclk``
     - 1418 ps
     - ``awg_axi_slave``
   * - shift clock
     - both clock ports
     - 10 ns
     - Every scan flop, in the ``shift`` mode

``axi_clk`` rises on every second rising edge of ``clk``. They are timed
together as synchronous clocks, so no crossing has a synchronizer and none
needs a timing exception. A path in either direction is checked against
709 ps, the shortest distance between an edge of one clock and the next edge of
the other. Partitions have ``clk`` only. Every register uses the rising edge.

The chip derives both clocks from one PLL output and brings them to the top
over branches of its own, so the two pins are not exactly aligned. The top
tolerates the skew below between the pins, with ``s_axi_aclk`` either early
or late against ``clk``. Both modes' constraints add it to the clock
uncertainty of every path between the two clocks, in both directions, so
setup and hold see it at every corner.

.. list-table:: Tolerated skew between the clock pins
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - ``s_axi_aclk`` late
     - ``s_axi_aclk`` early
     - Crossing uncertainty (setup / hold)
   * - SS
     - 20 ps
     - 20 ps
     - 41 ps / 28 ps
   * - TT
     - 20 ps
     - 20 ps
     - 41 ps / 28 ps
   * - FF
     - 20 ps
     - 20 ps
     - 41 ps / 28 ps

The budget covers a divider flop and its branch at the chip level, which move
by some picoseconds between SS and FF. A chip whose pins differ by more than
20 ps at any corner must close the crossings again.

Each partition has one clock gate, ``u_clock_gate.u_icg``
(``ICGx1_ASAP7_75t_R`` in ``awg_clock_gate``). Its enable is high when
``rst_n_q`` holds reset, when ``fire_start_q`` is set, while lane control is
active, and while a sample is valid in any of pipeline stages 2 to 22. The
gated clock drives the bank select register, the address generator, the lane
select register, the interpolator and the predistorter. The SRAMs, lane
control, the host access logic, the input registers and the partition output
register (stage 23) run on the free clock. The tap and basis delay lines move
one stage per slot, so they hold the right history only because the gate stays
open in every slot of a firing. ``scan_en`` drives the gate's test enable, so
the gated clock runs while the chains shift.

Each level has one tree per clock. A partition's own tree adds its insertion
delay behind its clock pin, so the top's tree balances its registers to the
partitions' leaf arrival, which the partition's timing views give, and not to
the partition clock pins. The top's port registers stay within 30 ps of their
clock's mean arrival, and the ``axi_clk`` tree is balanced to the partitions'
leaf arrival as the ``clk`` tree is. The clock check across both levels
(``make clock-levels``) and flat timing show that the balance holds. The
Jinghu-AWG README, section Status, gives their figures.

The trees of both levels are held together to the limits below, on the final
netlists and extracted wires of both levels linked as one design. An arrival
is that of the rising edge at a register's clock pin, counted from the top's
clock port and taken midway between its early and late values. The partitions'
SRAM clock pins count only for the insertion delay.

.. list-table:: Clock limits across both levels
   :header-rows: 1
   :widths: 60 20 20

   * - Figure
     - At most at SS
     - At most at FF
   * - A port register of the top, from the mean of the top's registers of
       its clock
     - 30 ps
     - 30 ps
   * - The mean of the top's registers of each clock, from the mean of the
       partitions' registers
     - 20 ps
     - 20 ps
   * - Skew of each clock over the registers of both levels
     - 150 ps
     - 100 ps
   * - Largest insertion delay to a register or SRAM clock pin
     - 800 ps
     -

The partition boundary is budgeted from the mean arrival of ``clk`` at the
registers. The top's distribution registers launch every partition input, and
its output stage and return registers capture every output.

.. list-table:: Partition boundary budgets
   :header-rows: 1
   :widths: 34 30 18 18

   * - Ports
     - Delay (min to max)
     - Driving cell
     - Load
   * - Inputs except ``clk``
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

The output hold budget of -20 ps asks the data to arrive 20 ps after the mean
clock edge at FF. It is the top register's hold time (1 ps) plus 30 ps for the
top's registers that sit behind the mean arrival, less 11 ps for the top's edge
buffer. That 11 ps comes from the fastest BUFx4 that the top can place at the
edge, ``BUFx4_ASAP7_75t_SL``. Its least delay in the FF library is 14.3 ps (rising,
5 ps input slew, 2.88 fF load). Taken down to 1 fF, one input pin behind a
short wire, along the table's slope of 0.65 ps/fF, it is 13.1 ps, and 12.4 ps
with the 5% early derate. The budget counts 11 ps, 1.4 ps below that figure.
Revisions A0, A1 and B0 use the same 11 ps and the same -20 ps.

The core side cannot tell the phase of ``axi_clk`` from its own clock, and a
signal that lasts one core cycle can fall between two AXI edges. The host path
therefore passes requests as toggles and answers as held levels:

1. The AXI side loads the request fields (``request_write``,
   ``request_address``, ``request_wdata`` and ``request_wstrb``) into
   registers and flips ``request_toggle`` at one ``axi_clk`` edge.
2. The core side acts exactly once, at the first ``clk`` edge at which it sees
   ``request_toggle`` differ from its own seen copy while ``request_enable``
   is high. At that edge it copies ``request_toggle`` into the seen copy,
   which raises ``core_busy``.
3. When the access is done, the core side sets ``response_data``,
   ``response_code`` and ``ack_toggle`` (equal to the seen copy) at one edge,
   which lowers ``core_busy``. Register accesses and unmapped addresses finish
   at the edge at which they were taken, with OKAY or DECERR. A memory access
   finishes when the partition's answer returns. These levels hold until the
   next request.
4. The AXI side ends the transfer at the first ``axi_clk`` edge at which
   ``ack_toggle`` equals ``request_toggle`` while ``core_ready`` is high.

The core side exports ``core_ready``, a register that is low while the core
side is in reset. At the first ``axi_clk`` edge at which the AXI side sees
``core_ready`` low, it lowers ``request_enable`` and ends with SLVERR every
access that it has accepted and not yet answered, including one that the core
side never saw. A write of which only the AW or only the W channel was taken
waits for the other one and then gets SLVERR.

``request_enable`` is the AXI side's link-up level, low in reset. The core
side acts only while it is high, so a difference of the toggles that a reset
caused is never taken as a request. After either reset, and after the AXI side
has seen ``core_ready`` low, it waits for an edge at which ``core_ready`` is
high and ``core_busy`` is low, copies ``ack_toggle`` into ``request_toggle``
and raises ``request_enable``. Only then does it accept transfers. An answer
that arrives for a request that no longer waits is thus dropped, and a stale
answer cannot be taken for a new request. The core side takes a load answer
only while an access waits, so a late answer from before a core reset is
dropped as well. The interface specification gives the handshake's timing.

Resets
------

Both resets are synchronous and active low, because no ASAP7 scan flop has an
asynchronous reset. ``rst_n`` resets the core side and is synchronous to
``clk``. ``s_axi_aresetn`` resets the AXI slave and is synchronous to
``axi_clk``. In what follows, A is the first ``clk`` edge that samples
``rst_n`` low at the pin and R the first that samples it high again.

.. list-table:: Core reset tree
   :header-rows: 1
   :widths: 44 26 30

   * - Registers
     - Reset from
     - In reset at edges
   * - ``rst_core``, beside the pin
     - ``rst_n`` pin
     - (captures the pin)
   * - The AXI slave's ready flags
     - ``rst_n`` pin
     - ``axi_clk`` edges from A to R-1
   * - Sequencer, ``awg_registers``, the distribution's valid flags and
       ``load_done``, output stage
     - ``rst_core``
     - A+1 to R
   * - ``reset_s1`` in the distribution, then ``partition_rst_n[p]`` beside
       each partition
     - carry ``rst_core``
     -
   * - Partition reset register ``rst_n_q``
     - partition ``rst_n`` port
     -
   * - Every partition register with a reset
     - ``rst_n_q``
     - A+4 to R+3

The top's registers leave reset at R+1. The reset travels beside the fire and
load pipeline, so every partition register leaves reset at R+4, the edge at
which the first fire command or load request can reach the partition input
registers. The AXI slave registers ``s_axi_aresetn`` once, in ``aresetn_q``,
which resets every slave register that has a reset.

Some registers have no reset: the trigger input registers, the fire set and
length fields, the load request fields, the copies of ``ctrl_enable``, the
distribution's return data, the coefficient merge register, the AXI side's
holding registers and every register on the gated clock. Each of them is used
only together with a flag that has a reset. Synthesis and placement buffer
the fanout of ``rst_n_q``.

Because the trigger input registers have no reset, a trigger sampled at R is
accepted with the normal latency. A trigger sampled at R-1 or earlier meets a
sequencer in reset at its decision edge and is ignored.

A core reset alone clears every firing and every register of the core side to
its reset value. The ``tx_*`` pins carry zeros from edge A+1 until the next
firing. SRAM contents are kept, apart from a write that the reset cuts off,
which leaves its 32 bits old or new. The AXI slave stays out of reset. It ends
the accesses that the reset cuts off with SLVERR, accepts nothing while
``core_ready`` is low, and then aligns the toggles. Because ``core_ready`` falls
only at A+1, the slave also clears its readies at every ``axi_clk`` edge that
samples ``rst_n`` low at the pin. No channel is then taken at an ``axi_clk``
edge from A+2 to R+1, and one taken at A+1 or earlier ends with SLVERR.

An AXI reset alone clears the AXI slave. Its outputs go low, an access held in
its registers is discarded, and a response that it owes is dropped. An access
already passed to the core side completes there, so a write that it cut off
leaves its 32 bits old or new. The core side, the firings and the streams are
not affected. After the reset the slave accepts nothing until the core side is
idle. When both resets are asserted, each behaves as above and the slave waits
for the later of the two.

The minimum core reset is ``rst_n`` low at 8 consecutive ``clk`` edges. The
RTL needs 4, and the rest is margin.

.. list-table:: Minimum core reset length
   :header-rows: 1
   :widths: 36 46 18

   * - Pipeline or handshake cleared
     - Condition
     - clk cycles
   * - Reset reaches every register
     - The tree passes the pulse on unchanged, so every register with a reset
       sees as many reset edges as ``rst_n`` was low
     - 1
   * - AXI slave sees ``core_ready`` low
     - ``core_ready`` is low for as many ``clk`` cycles as the reset, and an
       ``axi_clk`` edge falls in every two
     - 2
   * - ``request_enable`` is low before the core side leaves reset
     - ``core_ready`` is low from A+1, the slave sees it and lowers
       ``request_enable`` at A+2 or A+3, and the core side first samples
       ``request_enable`` at R+1
     - 3
   * - No stale load answer is taken
     - The return flags reset with ``rst_core``, and an answer that arrives
       while no access waits is dropped
     - 1
   * - Fire and lane pipelines, sequencer, output stage
     - Every valid flag has a reset and clears in one edge. The output stage
       must leave reset after the partitions' output registers have cleared
       at A+4, so that it takes no stale sample from them
     - 4
   * - Need of the RTL
     - The largest of the above
     - 4
   * - Minimum length
     - The need of the RTL with margin, and long enough that one pulse also
       meets the AXI minimum
     - 8

The minimum AXI reset is ``s_axi_aresetn`` low at 4 consecutive ``axi_clk``
edges.

.. list-table:: Minimum AXI reset length
   :header-rows: 1
   :widths: 36 46 18

   * - Pipeline or handshake cleared
     - Condition
     - axi_clk cycles
   * - Reset reaches the slave
     - ``aresetn_q`` resets every slave register with a reset at the next
       edge, so one edge low is enough
     - 1
   * - Access in flight on the core side
     - The slave waits for ``core_ready`` high and ``core_busy`` low and
       aligns the toggles, so the length need not cover the round trip
     - 0
   * - Minimum length
     - Set to the 8 ``clk`` cycles of the core reset, so that one reset pulse
       of the system meets both
     - 4

Clock trees
-----------

Each partition has one tree for ``clk`` with a 25 ps skew bound; its SRAMs
hang on the register tree and its port registers are held near the mean
arrival. Its registers see 297 to 346 ps from the partition's clock pin at SS
and 182 to 213 ps at FF.

The top's clocks are built from the floorplan rather than by the tree builder
alone. Every top register exchanges data with one partition, or with the
registers beside it, so each register group shares most of its clock path with
the partition that it talks to, and only the partition's own tree and the
group's delay stand apart. The 5% derate then falls on about 340 ps at SS
instead of on two whole trees of about 600 ps.

* A trunk runs along the north band from the ``clk`` pin to a tap above each
  partition's clock pin. The pins of partition ``p`` lie at
  ``x = 61.07 + 110.16p`` um, and the trunk is a binary tree over them. Its
  first node stands midway between the outer pins (``x = 446.6`` um) with the
  ``clk`` pin right above it, its next nodes midway in each half (220.3 um
  out), then in each quarter (110.2 um further) and then over each pin
  (55.1 um further). The tree is symmetric, so every tap sees the same cells
  and lengths of wire. Edges of 120 um or more get a repeater in their middle,
  so the longest wire between two buffers is 110 um and every edge stays
  under 100 ps at SS. The nodes are SLVT BUFx16f, and the taps and repeaters
  SLVT BUFx12f, because their delay counts into every register's insertion.
* Each tap drives its partition's ``clk`` pin over about 1 um, a north delay
  line, and a south branch. The north delay line is a row of SLVT BUFx4 links
  ending in a group driver, and the tree builder fans the driver's net out to
  every north-band register nearest that partition in x. The middle groups
  therefore also hold the registers and the sequencer.
* The south branch runs down the channel on the side of the partition that
  faces the middle of the row, through four repeaters at the north band, at
  two thirds and one third of the row's height, and at the south band (about
  90 um apart), and then through a south delay line of LVT BUFx4 links to
  the output stage below the partition.
* ``axi_clk`` enters next to ``clk`` and drives a delay line of SLVT links
  straight from its pin to the group driver of the AXI slave's registers.

A group is on time when its registers' mean arrival equals its partition's
leaf arrival, the arrival at the partition's clock pin plus the middle of the
shortest and longest clock path of its view. The AXI group is held to the mean
of the two middle partitions, whose groups hold the slave's core side. The
partition's own tree takes 341 ps at SS and 202 ps at FF, the group tree about
60 ps and the driver about 30 ps, so a north delay line starts with 12 links of
about 22 ps, and a south one, whose branch takes about 130 ps, with 7 links of
about 30 ps. The AXI line starts with 23, since it also stands for the trunk.
The lines are
calibrated on global routes in the clock tree stage and again on extracted
wires after routing. Each round adds or takes out whole links for the offset
taken midway between SS and FF, until no group lies more than 15 ps off.
A line should slow from FF to SS as its partition's tree does. Chains of LVT
cells slow more than the tree, which holds more wire, so the AXI group, with
LVT links and no trunk, lay 34 ps late at SS and 13 ps early at FF. SLVT links
slow less and bring the north and AXI groups within 10 ps at both corners on
the flow's extracted wires, while the clock check across both levels reads the
AXI group 17.7 ps late at SS. The
south lines keep LVT links, because their branch already holds about 270 um of
wire, and with SLVT links they lay up to 23 ps early at SS and 11 ps late at
FF. The midway offset splits what is left between the corners. In the clock tree stage each
group driver then takes the size, from BUFx4 to BUFx16f, that brings its group
nearest. The port registers are held within 30 ps of their clock's mean by
sizing their leaf buffers.

``scan_en`` gets a buffer tree at both levels.

Scan
----

Every flop is a scan flop. The flow swaps each ``DFFHQNxN`` for the
``SDFHxN`` of the same size after the floorplan and stitches the chains by
location after the first global placement. Both flops have only a QN output,
so the data inverts from one flop of a chain to the next, which the test
program allows for. A chain holds at most 1,000 flops of its own level and
never changes clock domain. ``scan_en`` is an input at both levels. In the RTL
it drives only the test enable of ``awg_clock_gate``, and the flow joins it
to the scan enable of every scan flop.

.. list-table:: Scan chains as built
   :header-rows: 1
   :widths: 22 12 30 36

   * - Chains
     - Clock
     - Flops
     - Ports
   * - Partition 0 to 9
     - ``clk``
     - 749 each, the 7,410 registers and 80 spare flops
     - ``scan_in[9:0]``, ``scan_out[9:0]`` of the partition
   * - Top 0 to 79
     - ``clk``
     - Those of the partitions
     - ``scan_in[10p + i]`` to ``u_partition_p.scan_in[i]``, and
       ``u_partition_p.scan_out[i]`` to ``scan_out[10p + i]``
   * - Top 80 and 81
     - ``clk``
     - 830 each, the west and east halves of the top's own ``clk`` flops
     - ``scan_in[81:80]``, ``scan_out[81:80]``
   * - Top 82
     - ``axi_clk``
     - 141, every ``axi_clk`` flop
     - ``scan_in[82]``, ``scan_out[82]``

In a partition the flops are cut into ten strips of equal count from west to
east. Each chain runs south through the west half of its strip and back north
through the east half, so that it starts and ends at its pins on the north
edge. The top's own chains run through bands 10 um tall in alternating
directions and end near the middle of the north edge, where their pins are.

In the RTL the partition's ``scan_out`` and the top's own ``scan_out[82:80]``
are tied to 0 and the matching scan inputs are unread, because the flow
connects them. The 1,000-flop limit caps the
top's own ``clk`` flops, spare flops included, at 2,000 and the partition's at
10,000.

Spare cells
-----------

Spare gates must stay within reach of any logic that a later fix touches, at
both levels. The rule applies to every 30 um square on the die, wherever it
stands, the squares that reach up to 1.08 um past the core's edges into the
die's margin and those over the channels beside the partitions included. A
square holds a cell when the cell's bounding box lies wholly inside it.

A logic cell is any standard cell other than a tap, filler, decap or tie
cell, and other than the spare cells themselves (instances named
``spare_*``). Macros and hardened blocks, the SRAMs and the partitions, are
not cells. A spare gate is a combinational spare cell, so spare flops and
spare ties do not count. Every square that holds at least one logic cell must
hold at least one spare gate. The same rule applies in the partition and in
the top, and to each revision. A spare gate or tie that a metal change has
taken into use, one whose signal nets reach a port or a cell that is not a
spare, or a spare in use, counts as a logic cell from then on, so that a
later metal change still finds a free spare gate in every square
(``make a1-spare-coverage`` on A1's layouts). A spare flop counts so when its
data input is no longer tied, and its clock and scan pins do not count.

What a square holds changes only where one of its edges crosses a cell edge,
so no lattice of squares is enough. With spare gates at 0.1 to 0.4 um and
31.2 to 31.6 um and a logic cell at 30.5 to 30.9 um in one row, the square
from 1 um holds the logic cell alone, while the squares from 0 um and 2 um
pass. The corners of the squares that hold a cell fill a rectangle, from the
cell's far edges less 30 um to its near edges, so ``make spare-coverage``
sweeps the bands of rows and holds the union of the logic cells' rectangles
against that of the spare gates'. It counts squares on a grid of corners of
half a database unit (0.5 nm), which holds a square of every distinct
content.

Each cluster holds two NAND2, two NOR2, two inverters, an AND2, an OR2, an
AOI22, an OAI22, an XOR2, a MAJ, a buffer, a scan flop, a tie-high and a
tie-low cell. The gate inputs are tied low through the cluster's own tie cell,
and the flop sits on the ungated clock of the flops around it and on a scan
chain. A cluster stands next to the rounding tie in every partition and next
to the trigger input register ``u_sequencer.trig_q`` in the top, because the
A1 changes use them.

The flow places the spares so that the rule holds wherever logic may later
go. Every square, wherever it stands, that holds room for the smallest logic
cell (0.162 um) in a row, apart from taps and macros, must hold a spare gate,
and placement stops with an error when one does not. Spare cells, flops and
ties included, take at least 1.5% of the standard-cell area of the final
layout at each level.

In the partition, full clusters stand at the logic nearest each point of a
lattice of 24 um, and more go where the logic is densest until the spares
reach 1.8% of the logic area, which leaves room for the cells that the clock
tree and the repairs add later. The clusters keep to row pieces of 12 um or
more, out of the strips beside the SRAMs. They are placed before
legalization, which settles them among the logic, and they are held FIRM
once legal. After setup repair, small gates of the narrowest widths
(INVxp33, NAND2xp33 and NOR2xp33), each with its own tie-low cell, take free
sites in the squares that still lack a spare gate, mostly the strips beside
the SRAMs and the row ends. In the top, the clusters stand FIRM on the
lattice in the bands, small gates cover the band rows that face the
partitions, and once the channel rows are back, small gates take free sites
at both ends of every channel row stack. Note that a square whose edge cuts
a channel row can hold a cell in the last few sites before the tap, so the
small gate there stands next to the tap. No later stage moves a spare.

At both levels the small gates go first to the squares of a 2 um lattice from
the core's lower left corner, as in release 1.1, and then to the squares
that are still bare. Each of those takes a gate at the lowest corner of a run
of bare squares, on the free site nearest the square's north-east corner, so
that the gate also serves the squares north and east of it. A layout whose
lattice gates already cover every square gets no more gates.

.. list-table:: Spare coverage of the final layouts of release 1.1 on the 2 um lattice (release 1.1's ``make spare-coverage``)
   :header-rows: 1

   * - Level
     - Clusters
     - Small gates
     - Spare gates
     - Share of cell area
     - Squares
     - Squares of logic
     - Bare squares
   * - ``awg_partition``
     - 54
     - 23
     - 725
     - 1.75%
     - 4,522
     - 3,988
     - 0
   * - ``awg_top``
     - 75
     - 128
     - 1,103
     - 8.60%
     - 56,628
     - 12,118
     - 0

The top's share is high because its own logic is small. The check of every
square finds bare squares between the lattice points in both layouts, so the
spares of release 1.1 do not meet the rule (run record Exact spare coverage).

Power grid
----------

The static drop limit is 3% per rail. It is shared out as 1.0% inside the
partition and 2.0% in the top, because the drops of the two levels add. At
0.7 V that is 7 mV and 14 mV. The IR analysis counts 3 mW for each 256x128 and
8 mW for each 64x256, and the top counts each partition with the power of the
partition's own analysis. The partition is fed over its M6 supply pins, and
the top only at its bumps, whose feed points the top's sign-off configuration
takes from the bump plan (see the integration notes, section Bump plan). The
Jinghu-AWG README, section Status, gives the measured drops.

The partition's grid runs on M1 to M6. Follow-pin rails on M1 and M2 carry the
rows, and M5 straps of 0.12 um, each net every 5.4 um, take them up. M6 straps
of 0.288 um, each net every 5.12 um, run across the whole partition, SRAMs
included, and are its supply pins. From the partition's origin their centres
lie at ``y = 2.280 + 5.12k`` um (VSS) and ``y = 2.664 + 5.12k`` um (VDD). The
SRAMs bring their supplies as M4 rails across the macro, and vias from the M5
and M6 straps above reach them, so no macro strap cuts the core grid.

The top's grid runs on M8 and M9, which carry no signals. Each M8 strap lies in
a gap between two of the partitions' VDD and VSS pairs, centred in it, because
the stacked vias from M9 to the M6 straps would otherwise pass through it. The
M8 straps are 2.0 um wide and run across the whole core, and VDD and VSS
alternate from gap to gap, so each net repeats every 10.24 um. The M9 straps
are 1.56 um wide, each net every 5.12 um, with VDD centred at
``x = 3.080 + 5.12k`` um and VSS at ``x = 5.640 + 5.12k`` um from the die's
corner. Stacked vias join each M9 strap to every M8 strap of its net and to
every partition M6 strap of its net that it crosses, 2,106 vias into each
partition. In the north and south bands, follow-pin rails on M1 and M2 and M5
straps every 5.508 um feed the top's own rows. That pitch divides the
partitions' pitch, so every channel holds one VDD and VSS pair in its middle.
Stacked vias join every M5 strap, in the bands and in the channels, to each M8
strap of its net that crosses it, so a channel's rows are fed every 10.24 um
along its height.

Floorplan
---------

The partition is a tall rectangle of about 1:2.5 at 62% utilization.
Utilization is the standard-cell area, taps and spares included and fill
excluded, over the core area less the macros and their 2 um halos.

.. list-table:: Partition size as planned
   :header-rows: 1
   :widths: 52 48

   * - Item
     - Value
   * - Standard cells, 38,000 of about 0.16 um2
     - 6,080 um2
   * - Placeable area at 62%
     - 9,810 um2
   * - Sample SRAMs, 8 x 16.72 x 84.0 um
     - 11,236 um2 bare, 14,587 um2 with halos (20.72 x 88.0 um each)
   * - Coefficient SRAMs, 2 x 33.25 x 46.8 um
     - 3,112 um2 bare, 3,785 um2 with halos (37.25 x 50.8 um each)
   * - Core area
     - 28,180 um2
   * - Outline at 1:2.5
     - about 106 x 266 um

The flow sizes the outline from the synthesized netlist rather than from the
estimate. It takes the cell area, adds what the scan flops add, 2.5% for
spares and 5% for placement repair, divides the sum by 61% (62% less 1% for
taps) and adds the macros with their halos. The core is made at least as tall
as a column of three sample SRAMs with their halos (264 um), so that both
arrangements below fit one outline.

.. list-table:: Partition size as built
   :header-rows: 1
   :widths: 52 48

   * - Item
     - Value
   * - Standard cells, 31,808 synthesized
     - 4,551 um2, 5,091 um2 with scan flops, 5,539 um2 placed
   * - Macros with halos
     - 18,372 um2
   * - Core
     - 103.626 x 264.060 um (27,364 um2), 1:2.55
   * - Die
     - 105.786 x 266.220 um
   * - Utilization with halos, placed
     - 61.6%

The macros with their halos take two thirds of the core, so their arrangement
decides where the arithmetic goes. The data flow runs from north to south. The
load, control and fire ports and the coefficient SRAMs sit at the north,
because the coefficient word is read first. The sample SRAMs follow, with
their pin edges facing channels of logic. The interpolator and predistorter
sit toward the south, beside the sample ports, and the kernels travel south in
the pipeline registers that the latency needs anyway. Macros are placed
unrotated or mirrored about the Y axis, so that the pin edge faces the logic
that uses it. Signals and supplies use M1 to M6.

Rows of sample SRAMs and edge columns of them were compared through placement
and a global route, as the run record Partition macro arrangement describes.
Rows gave 17% less wire and a fifth of the overflow, and are built:

* The coefficient SRAMs sit in the north corners, their pin edges facing each
  other across a 27 um channel under the load, control and fire pins.
* Two rows of four sample SRAMs follow, each row as two facing pairs (MY, R0),
  so that two channels of about 10 um run through both rows.
* A south band of 37 um holds the interpolator and predistorter. It is too
  small for all of them, and part of the arithmetic lies in the two channels
  above it.

.. list-table:: Partition pins (M5, x from the west edge of the die)
   :header-rows: 1
   :widths: 52 14 34

   * - Pins
     - Edge
     - x (um)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - north
     - 15.7 to 19.5
   * - ``load_valid``, ``load_write``, ``load_addr``, ``load_wstrb``,
       ``load_wdata``
     - north
     - 45.1 to 54.9
   * - ``clk``, ``rst_n``
     - north
     - 55.5, 55.6
   * - ``load_done``, ``load_rdata``
     - north
     - 60.3 to 66.4
   * - ``fire_start``, ``fire_set``, ``fire_last``
     - north
     - 78.9 to 81.8
   * - ``ctrl_enable``
     - north
     - 89.6 to 92.5
   * - ``smp_data``, ``smp_tag``, ``smp_frame``, ``smp_valid``
     - south
     - 56.2 to 60.3

The plan placed the eight partitions in one row with channels of at most
10 um between them and at the west and east ends, so that every partition has
the same surroundings, and gave the top's own logic a north band and a south
band. Signals use M1 to M7, and M8 and M9 carry power.

.. list-table:: Top size as planned
   :header-rows: 1
   :widths: 52 48

   * - Item
     - Value
   * - Width: 8 x 106 um partitions, 9 x 10 um channels and ends
     - 938 um
   * - Height: north band, partitions, south band
     - 24 + 266 + 16 = 306 um
   * - Die area
     - 0.287 mm2

As built, the partitions stand unrotated at ``x = 5.616 + 110.16p`` um and
``y = 14.04`` um, with channels of 4.374 um. The top routes over the
partitions on M7 and their pins face north and south, so a channel carries only
the M5 supply pair that joins the bands' grids and rows of cells 0.54 um clear
of the partitions on either side, each row piece ending in a tap on both sides.
Placement keeps the bands' logic out of them. From the clock tree stage on
they hold the clock branches to the south band and two repeaters of every net
that has pins in both bands, at a third and two thirds of the row's height
(about 90 um apart), so that no such net runs over a partition on one wire of
about 270 um. The top's own logic
came to 4,144 cells of about 670 um2, so both bands have their least height of
10.8 um, at which an M8 strap of each supply still crosses them. The
distribution's second stage and first return stage of each partition are held
in the lowest 12 rows of the north band above it, and its output stage in the
south band below it, for the boundary budgets. The AXI slave, registers and
sequencer sit in the middle of the north band. The integration notes give the
pin windows.

.. list-table:: Top size as built
   :header-rows: 1
   :widths: 52 48

   * - Item
     - Value
   * - Width: 1.08 um edges, 4.536 um ends, 8 x 105.786 um partitions,
       7 x 4.374 um channels
     - 888.138 um
   * - Height: 1.08 um edges, 10.8 um south band, 2.16 um, 266.22 um
       partitions, 1.08 um, 10.8 um north band
     - 293.220 um
   * - Die area
     - 0.260 mm2

Sizes
-----

.. list-table:: Cell counts
   :header-rows: 1
   :widths: 20 14 24 16 14 12

   * - Level
     - Planned
     - Synthesized
     - Corrected plan
     - Limit ``cells``
     - SRAMs
   * - ``awg_partition``
     - 38,000
     - 31,808 (7,410 registers)
     - about 32,000
     - 76,000
     - 10
   * - ``awg_top``, own cells
     - 22,000
     - 4,144 (1,730 registers)
     - about 4,200
     - 44,000
     - 80 in the partitions

The planned counts were first estimates. The first synthesis of the partition
gave 31,221 cells, and the RTL as it stands gives 31,808. ``PD_MEMORY_DEPTH``
stays at 3, the legal value nearest the estimate, because depth 2 removes
about 4,900 cells of the predistorter. The corrected plan replaces the
estimates, and the outline follows the netlist as described under Floorplan.
The limits stay at twice the first estimates, because synthesis settings alone
move the count by about half. A partition synthesis above 100,000 cells is a
fault of the RTL, because the sign-off command handles about 110,000 cells in
one level on this kit.
