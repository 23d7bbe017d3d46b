Jinghu-AWG specification
========================

Jinghu-AWG is the digital core of the transmit ASIC in a research ultrasound
system. It plays an arbitrary waveform on each of 128 channels at 88.1 MS/s,
delays every channel by an integer and a fractional number of samples for beam
steering, predistorts each sample for the linear amplifier and hands eight
sample streams to the DAC SerDes. It is built in ASAP7 for a core clock of
1.41 GHz (709 ps) and signed off at SS, 0.63 V, 100 C, with hold also checked
at FF. Revision A0 carries two hooks, and revision A1 uses them in a metal-only
change.

You load waveforms and kernels through a 32-bit AXI4-Lite port, start a firing
with a trigger strobe and a 3-bit kernel-set index, and receive the samples on
eight streams without backpressure. The ports, registers and address map are
given in the Jinghu-AWG interface specification. The integration notes say what
the chip around the design must provide.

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
     - AXI4-Lite slave with 32-bit data and a 20-bit byte address. Decodes the
       map, answers unmapped addresses itself and passes every other access to
       the core side through the toggle handshake, one at a time.
   * - ``awg_registers``
     - ``clk``
     - Core side of the host path and the register file. Issues memory
       accesses to the partitions and collects their answers.
   * - ``awg_sequencer``
     - ``clk``
     - Trigger input registers, firing decision, fire command, ``busy`` flag
       and fire counter.
   * - ``awg_distribution``
     - ``clk``
     - Two register stages of equal depth to every partition for the fire
       command, the load request, the channel enables and the reset. Two
       register stages back for the load answer.
   * - ``awg_output_stage``
     - ``clk``
     - One register stage for each partition's stream beside the south pins.

.. list-table:: Units of the partition
   :header-rows: 1
   :widths: 26 74

   * - Unit
     - Function
   * - ``awg_lane_control``
     - Slot counter, round counter ``n``, start and restart of a firing,
       coefficient address.
   * - ``awg_coefficient_memory``
     - Two 64x256 SRAMs read in turn, and the host read-modify-write in the
       cycles that the lane leaves free.
   * - ``awg_address_generator``
     - Newest tap index ``m = n - D``, its SRAM, word and 16-bit lane, and the
       range check against 0 to 1023.
   * - ``awg_sample_memory``
     - Eight 256x128 SRAMs, the lane read, and the host read-modify-write in
       free cycles.
   * - ``awg_farrow``
     - Lane select, per-channel tap history, cubic Lagrange interpolator in
       Horner form, saturation.
   * - ``awg_predistorter``
     - Basis terms, per-channel history, kernel products, product tree with the
       rounding input, shift and saturation.
   * - ``awg_lane_output``
     - Channel enable and the partition output register.

SRAMs, clock gates and the tie cell of the rounding input sit behind wrappers
(``awg_sram_256x128``, ``awg_sram_64x256``, ``awg_clock_gate`` and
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
   * - ``PARTITION_SCAN_CHAINS``
     - ``awg_partition``
     - 10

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
firing. Channel ``16p + c``
of the system is tag ``c`` of partition ``p``. A channel whose enable bit is
clear sends zero samples with its normal tag, frame flag and valid.

In revision A0 every trigger is accepted and restarts a firing in progress. The
lane then begins again at slot 0 and round 0 with the new set and length, and
the round in progress is cut short. Waiting for the end of the round would make
the latency depend on the trigger's arrival. The interface specification gives
what the stream carries in that case.

The sequencer's ``busy`` flag is set at the decision edge of an accepted
trigger and cleared at the edge after the last sample of the firing leaves the
pins. A restart loads it again. ``busy`` is the ``playing`` bit of ``STATUS``
and the gate that revision A1 adds.

Pipeline and latency
--------------------

Edge ``T`` samples the trigger at the pins. The partition input registers
capture the fire command at edge ``E = T + 4``. The sample that lane control
issues at edge ``X`` reaches the partition output register at ``X + 23`` and
the pins at ``X + 24``. The table follows slot 0 of round 0.

.. list-table:: Latency of the first sample
   :header-rows: 1
   :widths: 16 14 44 26

   * - Edge
     - From E
     - Register or memory clocked
     - Unit
   * - T
     -
     - Trigger input registers (``trig_strobe``, ``trig_set``)
     - ``awg_sequencer``
   * - T+1
     -
     - Decision: fire command ``{fire_start, fire_set, fire_last}``,
       ``busy``, ``FIRE_COUNT``
     - ``awg_sequencer``
   * - T+2
     -
     - Distribution stage 1
     - ``awg_distribution``
   * - T+3
     -
     - Distribution stage 2
     - ``awg_distribution``
   * - T+4
     - E
     - Partition input registers
     - ``awg_partition``
   * - T+5
     - E+1
     - Lane control: slot 0, round 0, coefficient address ``{set, s[3:1]}``
       and bank ``s[0]``
     - ``awg_lane_control``
   * - T+6
     - E+2
     - Coefficient SRAM
     - ``awg_coefficient_memory``
   * - T+7
     - E+3
     - Bank select register (256-bit word)
     - ``awg_coefficient_memory``
   * - T+8
     - E+4
     - Sample address register: SRAM, word, lane, in-range flag
     - ``awg_address_generator``
   * - T+9
     - E+5
     - Sample SRAM
     - ``awg_sample_memory``
   * - T+10
     - E+6
     - Lane select and interpolator coefficients ``C3``, ``C2``, ``C1``,
       ``6b``
     - ``awg_farrow``
   * - T+11 to T+18
     - E+7 to E+14
     - Horner steps, constant multiply, saturation (8 registers, the last is
       the saturated output ``u``)
     - ``awg_farrow``
   * - T+19 to T+27
     - E+15 to E+23
     - Square, cube, kernel products, product tree, shift, saturation
       (9 registers)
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

The units may move a register between them, but the distance from lane control
to the partition output register stays exactly 23 edges. Edge E+6 holds the
8-to-1 lane select behind the SRAM output together with the first adders of the
interpolator. The SRAM clock-to-output of 218 ps in the typical-only view,
derated by 10%, leaves about 400 ps for that logic at SS, so this estimate must
be confirmed at the first placed timing.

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
both for simulation only, under the macro names. A write replaces the word, a read
in the cycle of a write returns the old word, and ``rd_out`` holds while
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
     - Read at the edge after lane control issues a slot with ``s[0] = b``, so
       at most every second cycle
     - Read-modify-write of the 256-bit word in the cycles that the lane
       leaves free
   * - Sample SRAM ``k``
     - Read four edges after lane control issues slot ``2k`` or ``2k + 1``,
       two cycles of sixteen
     - Read-modify-write of the 128-bit word in the other fourteen
   * - Every SRAM, lane idle
     - Not clocked
     - Every cycle free

A lane read never waits. A host write reads the whole word in one free cycle,
merges the addressed 32 bits under ``WSTRB`` and writes the complete word in a
later free cycle. A host read takes one free cycle. The lane never writes, and
each partition has at most one host access outstanding, so nothing else can
write a word between the read and the write of a read-modify-write. The
coefficient and sample memory units each state their bound on the load latency,
which must keep ``load_done`` within 15 cycles of ``load_valid`` at the
partition ports.

The memory units write an SRAM only with a complete merged word in a single SRAM
cycle, and never while the partition is in reset. A core reset therefore leaves
the addressed 32 bits with either their old or their new value, and the rest
of the SRAM word unchanged. SRAM contents are not reset.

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
     - 17
     - Unsigned, Q2.15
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

Predistorter
------------

Let ``u_n`` be the interpolator output of the channel in round ``n``, with
``u_j = 0`` for ``j < 0`` in every firing. For each ``u`` the basis terms are
``x1 = u``, ``x2 = (u * u) >>> 15`` and ``x3 = (x2 * u) >>> 15``, with the
square and the cube computed in series. The product tree forms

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
below M1 unchanged. The latency stays as in A0.

.. list-table:: A1 changes and their A0 hooks
   :header-rows: 1
   :widths: 18 41 41

   * - Change
     - A0 hook
     - A1 behaviour
   * - Rounding
     - The product tree has a one-bit input at half the output LSB, driven by
       the kept tie-low cell in ``awg_round_tie``. The saturation covers the
       rounded sum.
     - The net moves to a spare ``TIEHIx1_ASAP7_75t_R``. The output rounds
       half up ahead of the existing saturation.
   * - Busy gate
     - The path from the trigger input register to the decision leaves timing
       room at SS for one more gate, and ``busy`` is available beside it.
     - One spare gate combines the registered strobe with ``busy``. A trigger
       is accepted only when ``busy`` is low in the cycle after edge T, so a
       trigger sampled while any channel is still playing is ignored.

An ignored trigger issues no fire command, leaves ``busy``, ``FIRE_COUNT`` and
the firing in progress unchanged, and does not capture ``FIRE_LAST``. Because
``busy`` rises at the decision edge, a trigger one cycle after an accepted one
is ignored. A trigger sampled at the edge that clears ``busy`` is accepted. A1
never restarts a firing, so its streams carry no short frames.

A rounding incrementer made of spares would take at least 33 gates and ripple
for longer than a cycle, which is why A0 carries the tie. Sums of exactly
+0.5, -0.5, 32767.5 and -32768.5 output LSB show the difference between the
revisions: A0 gives 0, -1, 32767 and -32768, A1 gives 1, 0, 32767 and -32768.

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

``axi_clk`` rises on every second rising edge of ``clk``, and the two are
aligned at the top ports. They are timed together as synchronous clocks, so no
crossing has a synchronizer and none needs a timing exception. A path in
either direction is checked against 709 ps, the shortest distance between an
edge of one clock and the next edge of the other. Partitions have ``clk``
only. Every register uses the rising edge.

Each level has one balanced tree per clock. A partition's own tree adds its
insertion delay behind its clock pin, so the top's tree balances its registers
to the partitions' leaf arrival, which the partition's timing views give, and
not to the partition clock pins. The top's port registers stay within 30 ps of
their clock's mean arrival, and the ``axi_clk`` tree is balanced to the same
mean arrival as ``clk``. Flat timing across both levels shows whether the
balance holds. Clock gates are ``awg_clock_gate`` instances.

The core side cannot tell the phase of ``axi_clk`` from its own clock, and a
signal that lasts one core cycle can fall between two AXI edges. The host path
therefore passes requests as toggles and answers as held levels:

1. The AXI side loads the request fields (write flag, address, data and
   strobes) into registers and flips ``req_toggle`` at one ``axi_clk`` edge.
2. The core side acts exactly once, at the first ``clk`` edge at which it sees
   ``req_toggle`` differ from its own seen copy while ``req_enable`` is high.
   At that edge it copies ``req_toggle`` into the seen copy and raises
   ``core_busy``.
3. When the access is done, the core side sets the response data, the
   response code and ``ack_toggle`` (equal to the seen copy) at one edge and
   lowers ``core_busy``. A register access can finish at the edge at which it
   was taken. These levels hold until the next request.
4. The AXI side ends the transfer at the first ``axi_clk`` edge at which
   ``ack_toggle`` equals ``req_toggle``.

The core side exports ``core_ready``, which is low while it is in reset. If
the AXI side sees ``core_ready`` low at one of its edges while a request is
outstanding, it ends the request with SLVERR and lowers ``req_enable``. A
request whose acknowledge it sees at that edge ends normally.

``req_enable`` is an AXI-side register, low in reset, that keeps the core side
from taking a difference of the toggles that a reset caused as a request.
After either reset the AXI side waits for an edge at which ``core_ready`` is
high and ``core_busy`` is low, copies ``ack_toggle`` into ``req_toggle`` and
raises ``req_enable``. Only then does it accept transfers. An answer that
arrives for a request that no longer waits is thus dropped, and a stale answer
cannot be taken for a new request.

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
   * - Sequencer, ``awg_registers``, distribution and return data, output
       stage
     - ``rst_core``
     - A+1 to R
   * - Two reset stages beside the fire and load pipeline
     - carry ``rst_core``
     -
   * - Partition reset register ``p1``
     - partition ``rst_n`` port
     -
   * - Every other partition register
     - ``p1``
     - A+4 to R+3
   * - Trigger input registers
     - none
     -

The reset travels beside the fire and load pipeline, so every partition
register leaves reset at R+4, the edge at which the first fire command or load
request can reach the partition input registers. The trigger input registers
have no reset, so a trigger sampled at R is accepted with the normal latency. A
trigger sampled at R-1 or earlier meets a sequencer in reset at its decision
edge and is ignored. Synthesis and placement buffer the fanout of ``p1``.

A core reset alone clears every firing and every register of the core side to
its reset value. The ``tx_*`` pins carry zeros from edge A+1 until the next
firing. SRAM contents are kept, apart from a write that the reset cuts off,
which leaves its 32 bits old or new. The AXI slave stays out of reset. It ends
an outstanding access with SLVERR, accepts nothing while ``core_ready`` is low,
and then aligns the toggles.

An AXI reset alone clears the AXI slave. Its outputs go low, an access held in
its registers is discarded, and a response that it owes is dropped. An access
already passed to the core side completes there, so a write that it cut off
leaves its 32 bits old or new. The core side, the firings and the streams are
not affected. After the reset the slave accepts nothing until the core side is
idle. When both resets are asserted, each behaves as above and the slave waits
for the later of the two.

The minimum core reset is ``rst_n`` low at 8 consecutive ``clk`` edges.

.. list-table:: Minimum core reset length
   :header-rows: 1
   :widths: 36 46 18

   * - Pipeline or handshake cleared
     - Condition
     - clk cycles
   * - Reset reaches every partition register
     - ``rst_core``, two distribution stages and ``p1`` put the partition in
       reset at A+4
     - 4
   * - No stale ``load_done`` reaches the core side
     - Partition outputs are zero from A+4. The two return stages hold only
       those zeros from A+6, counted without their own reset, so the core
       side must still be in reset at A+6.
     - 6
   * - AXI slave sees ``core_ready`` low
     - ``core_ready`` is low for as many ``clk`` cycles as the reset, which
       include an ``axi_clk`` edge from 2 cycles on
     - 2
   * - ``req_enable`` is low before the core side leaves reset
     - The slave sees ``core_ready`` low by A+3, and the core side first
       samples ``req_enable`` at R+1
     - 3
   * - Fire and lane pipelines, sequencer, output stage
     - Every register has a reset and clears in one edge
     - 1
   * - Minimum length
     - The largest need, 6, plus one ``axi_clk`` cycle of margin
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
     - One register beside the pin, then the slave's registers
     - 2
   * - Access in flight on the core side
     - The slave waits for ``core_ready`` high and ``core_busy`` low and
       aligns the toggles, so the length need not cover the round trip
     - 0
   * - Minimum length
     - Set to the 8 ``clk`` cycles of the core reset, so that one reset pulse
       of the system meets both
     - 4

Scan
----

Every flop is a scan flop, and the flow stitches the chains after synthesis. A
chain holds at most 1,000 flops of its own level and never changes clock
domain. ``scan_en`` is an input at both levels. In the RTL it drives only the
test enable of ``awg_clock_gate``, the wrapper of ``ICGx1_ASAP7_75t_R``.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Clock
     - Ports
   * - Partition 0 to 9
     - ``clk``
     - ``scan_in[9:0]``, ``scan_out[9:0]`` of the partition
   * - Top 0 to 79
     - ``clk``
     - ``scan_in[10p + i]`` to ``u_partition_p.scan_in[i]``, and
       ``u_partition_p.scan_out[i]`` to ``scan_out[10p + i]``
   * - Top 80 and 81
     - ``clk``
     - The top's own flops on ``clk``
   * - Top 82
     - ``axi_clk``
     - The AXI slave's flops

In the RTL the top's own ``scan_out[82:80]`` are tied to 0 and
``scan_in[82:80]`` are unread, because the flow connects them. The 1,000-flop
limit caps the top's own ``clk`` flops, spare flops included, at 2,000 and the
partition's at 10,000.

Spare cells
-----------

Spare cells, flops included, take at least 1.5% of the standard-cell area in
each partition and in the top. They stand in small clusters on a lattice with
a spacing of at most 25 um over the placeable area, so that no 30 um square of
logic lacks a spare gate. Each cluster holds two-input gates of both
polarities, an inverter, a tie-high and a tie-low cell, and a scan flop on the
local clock leaf and on a scan chain. Clusters stand next to the product tree's
rounding input in every partition and next to the sequencer's decision
register in the top, because the A1 changes use them. The floorplan check
confirms the lattice on the placed design.

Power grid
----------

The static drop limit is 3% per rail. It is shared out as 1.0% inside the
partition and 2.0% in the top, because the drops of the two levels add. At
0.7 V that is 7 mV and 14 mV. The IR analysis counts 3 mW for each 256x128 and
8 mW for each 64x256.

The partition's grid runs on M1 to M6. Follow-pin rails on M1 and M2 feed the
rows, straps on M5 and M6 cover the partition, and straps over each SRAM reach
the macro's supply pins. The supply pins are M6 straps over the whole
partition, in VDD and VSS pairs at a pitch of 5.12 um.

The top's grid runs on M8 and M9, which carry no signals. The M8 straps of
each rail are 2.0 um wide at the same 5.12 um pitch and lie over the
partitions' M6 supply straps, so that stacked vias through M7 join them along
the overlap. The partitions are placed so that their straps fall under the M8
straps. The M9 straps have the same width and pitch, and the bumps land on
M9 at the positions that the integration notes derive. In the north and south
bands, follow-pin rails on M1 and M2 feed the top's own rows and join M8
through stacked vias. The top's drop figures
rest on about 0.75 W on 0.29 mm2 at the typical corner, which includes the
SRAMs' typical-only power, so they are estimates until the static IR analysis
of the routed top replaces them.

Floorplan
---------

The partition is a tall rectangle of about 1:2.5 at 62% utilization.
Utilization is the standard-cell area, taps and spares included and fill
excluded, over the core area less the macros and their 2 um halos.

.. list-table:: Partition size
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

The macros with their halos take two thirds of the core, so their arrangement
decides where the arithmetic goes. The data flow runs from north to south. The
load, control and fire ports and the coefficient SRAMs sit at the north,
because the coefficient word is read first. The sample SRAMs follow, with
their pin edges facing channels wide enough for their 267 signal pins and the
local read select and write merge logic. The interpolator and predistorter sit
toward the south, beside the sample ports, and the kernels travel south in the
pipeline registers that the latency needs anyway. Macros are placed unrotated
or mirrored about the Y axis, so that the pin edge faces the logic that uses
it. Signals and supplies use M1 to M6.

Two arrangements are compared at placement and global route, and the one with
the least overflow and wire length at met timing is kept:

* Rows. Two rows of four sample SRAMs (82.9 x 88.0 um each row with halos)
  below the two coefficient SRAMs side by side (74.5 x 50.8 um). This leaves a
  south band of about 39 um for the arithmetic.
* Columns. Three sample SRAMs in a column along each of the west and east
  edges (20.7 x 264 um each with halos), pins facing inward, so the west column
  is mirrored. The centre, about 64.6 um wide, holds the coefficient SRAMs one
  above the other at the north, the two remaining sample SRAMs below them and
  one contiguous area for the logic.

The top places the eight partitions in one row, with channels of 10 um between
them and at the west and east ends, so that every partition has the same
surroundings. The AXI slave, registers, sequencer and distribution sit in a
north band with the AXI and trigger pins, and the output stage in a south band
with each stream's pins directly below its partition. The top's own 22,000
cells take about 3,520 um2, which would fill a strip only 6 um high at 62%.
The bands are wider than that, because the distribution's second stage must
sit above each partition and the bands carry the buses and the top's clock
tree to the partitions' leaves. Signals use M1 to M7, and M8 and M9 carry
power.

.. list-table:: Top size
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

Sizes
-----

.. list-table:: Cell estimates
   :header-rows: 1
   :widths: 30 24 22 24

   * - Level
     - Cells (estimate)
     - Limit ``cells``
     - SRAMs
   * - ``awg_partition``
     - 38,000
     - 76,000
     - 10
   * - ``awg_top``, own cells
     - 22,000
     - 44,000
     - 80 in the partitions

The cell counts are first estimates, and the first synthesis corrects them.
``PD_MEMORY_DEPTH`` is then set within 2 to 3 to come nearest the partition
estimate, and a remaining difference corrects the outline above. The limit is
twice the estimate, because synthesis settings alone move the count by about
half. A partition synthesis above 100,000 cells is a fault of the RTL, because
the sign-off command handles about 110,000 cells in one level on this kit.
