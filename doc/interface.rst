Jinghu-AWG interface
====================

The host sees Jinghu-AWG as a 32-bit AXI4-Lite slave with a 20-bit byte
address, the system timing generator as a trigger strobe with a kernel-set
index, and the SerDes as eight sample streams without backpressure. Inside the
top, each partition has a load port, a fire command and one sample stream. The
arithmetic that produces each sample is in the Jinghu-AWG specification
(sections Coefficient word, Interpolator and Predistorter).

Every port is sampled or launched at a rising edge of its clock. All AXI
outputs, all ``tx_*`` outputs and all partition outputs come straight from
flops. Every functional partition input is registered at the partition
boundary, while ``scan_en`` and ``scan_in`` go straight to the clock gate and
the scan flops.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 12 8 38

   * - Port
     - Bits
     - Dir
     - Clock
     - Edge
     - Description
   * - ``clk``
     - 1
     - in
     -
     - north
     - Core clock, 709 ps
   * - ``s_axi_aclk``
     - 1
     - in
     -
     - north
     - AXI clock ``axi_clk``, 1418 ps, rising with every second rising edge
       of ``clk``
   * - ``rst_n``
     - 1
     - in
     - ``clk``
     - north
     - Core reset, active low
   * - ``s_axi_aresetn``
     - 1
     - in
     - ``axi_clk``
     - north
     - AXI reset, active low
   * - ``s_axi_awvalid``
     - 1
     - in
     - ``axi_clk``
     - north
     - Write address valid
   * - ``s_axi_awready``
     - 1
     - out
     - ``axi_clk``
     - north
     - Write address ready
   * - ``s_axi_awaddr``
     - 20
     - in
     - ``axi_clk``
     - north
     - Write byte address
   * - ``s_axi_wvalid``
     - 1
     - in
     - ``axi_clk``
     - north
     - Write data valid
   * - ``s_axi_wready``
     - 1
     - out
     - ``axi_clk``
     - north
     - Write data ready
   * - ``s_axi_wdata``
     - 32
     - in
     - ``axi_clk``
     - north
     - Write data
   * - ``s_axi_wstrb``
     - 4
     - in
     - ``axi_clk``
     - north
     - Byte strobes, bit ``b`` for ``wdata[8b+7:8b]``
   * - ``s_axi_bvalid``
     - 1
     - out
     - ``axi_clk``
     - north
     - Write response valid
   * - ``s_axi_bready``
     - 1
     - in
     - ``axi_clk``
     - north
     - Write response ready
   * - ``s_axi_bresp``
     - 2
     - out
     - ``axi_clk``
     - north
     - Write response
   * - ``s_axi_arvalid``
     - 1
     - in
     - ``axi_clk``
     - north
     - Read address valid
   * - ``s_axi_arready``
     - 1
     - out
     - ``axi_clk``
     - north
     - Read address ready
   * - ``s_axi_araddr``
     - 20
     - in
     - ``axi_clk``
     - north
     - Read byte address
   * - ``s_axi_rvalid``
     - 1
     - out
     - ``axi_clk``
     - north
     - Read data valid
   * - ``s_axi_rready``
     - 1
     - in
     - ``axi_clk``
     - north
     - Read data ready
   * - ``s_axi_rdata``
     - 32
     - out
     - ``axi_clk``
     - north
     - Read data
   * - ``s_axi_rresp``
     - 2
     - out
     - ``axi_clk``
     - north
     - Read response
   * - ``trig_strobe``
     - 1
     - in
     - ``clk``
     - north
     - Trigger, one per cycle sampled high
   * - ``trig_set``
     - 3
     - in
     - ``clk``
     - north
     - Kernel set of the trigger
   * - ``tx_data``
     - 128
     - out
     - ``clk``
     - south
     - ``tx_data[16p+15:16p]``: sample of stream ``p``
   * - ``tx_tag``
     - 32
     - out
     - ``clk``
     - south
     - ``tx_tag[4p+3:4p]``: channel tag of stream ``p``
   * - ``tx_frame``
     - 8
     - out
     - ``clk``
     - south
     - ``tx_frame[p]``: first sample of a frame on stream ``p``
   * - ``tx_valid``
     - 8
     - out
     - ``clk``
     - south
     - ``tx_valid[p]``: stream ``p`` carries a sample
   * - ``scan_en``
     - 1
     - in
     -
     - north
     - Scan shift enable, low in the functional mode
   * - ``scan_in``
     - 83
     - in
     -
     - north
     - Scan chain inputs
   * - ``scan_out``
     - 83
     - out
     -
     - north
     - Scan chain outputs

The top has no ``AxPROT`` ports. Stream ``p`` carries partition ``p``, and its
pins lie directly below ``u_partition_p``. The scan chain order is given in
the specification, section Scan.

Partition ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 54

   * - Port
     - Bits
     - Dir
     - Edge
     - Description
   * - ``clk``
     - 1
     - in
     - north
     - Core clock
   * - ``rst_n``
     - 1
     - in
     - north
     - Reset from the distribution, active low
   * - ``scan_en``
     - 1
     - in
     - north
     - Scan shift enable
   * - ``scan_in``
     - 10
     - in
     - north
     - Scan chain inputs
   * - ``scan_out``
     - 10
     - out
     - north
     - Scan chain outputs
   * - ``load_valid``
     - 1
     - in
     - north
     - One-cycle strobe of a host access
   * - ``load_write``
     - 1
     - in
     - north
     - 1 for a write, 0 for a read
   * - ``load_addr``
     - 14
     - in
     - north
     - 32-bit word address inside the partition
   * - ``load_wdata``
     - 32
     - in
     - north
     - Write data
   * - ``load_wstrb``
     - 4
     - in
     - north
     - Byte strobes
   * - ``load_done``
     - 1
     - out
     - north
     - One-cycle strobe: write committed to the SRAM, or read data valid
   * - ``load_rdata``
     - 32
     - out
     - north
     - Read data with the ``load_done`` of a read, 0 otherwise and in reset
   * - ``ctrl_enable``
     - 16
     - in
     - north
     - Channel enables, bit ``c`` for tag ``c``. A value sampled by the
       edge of the fire command applies to the whole firing, and a later
       change applies from some sample on.
   * - ``fire_start``
     - 1
     - in
     - north
     - One-cycle strobe of a fire command
   * - ``fire_set``
     - 3
     - in
     - north
     - Kernel set of the firing
   * - ``fire_last``
     - 12
     - in
     - north
     - Index ``L`` of the last output sample of the firing
   * - ``smp_data``
     - 16
     - out
     - south
     - Sample
   * - ``smp_tag``
     - 4
     - out
     - south
     - Channel tag, equal to the slot
   * - ``smp_frame``
     - 1
     - out
     - south
     - 1 on slot 0
   * - ``smp_valid``
     - 1
     - out
     - south
     - 1 for every issued sample

``load_addr[13]`` selects the memory. With ``load_addr[13] = 0`` the bits
``[12:0]`` are the sample offset ``o[14:2]`` of the memory window below. With
``load_addr[13] = 1`` the bits ``[9:0]`` are ``{set, c, j}`` of a coefficient
access and ``[12:10]`` are 0. The top sends only these legal addresses and
keeps at most one access in flight over all partitions, so a partition sees no
new ``load_valid`` before it has raised ``load_done``. The partition captures
``load_write``, ``load_addr``, ``load_wdata`` and ``load_wstrb`` at the edge
that samples ``load_valid``, so they need to be valid only in that cycle.

A partition reset holds ``smp_*`` at 0 from the edge after ``rst_n`` is
sampled low until the next firing, and it ends the access in flight without
``load_done``.

A partition must raise ``load_done`` at most 15 cycles after the edge that
samples ``load_valid``. The latency is 2 to 5 cycles while no fire command
arrives during the access or in the cycle before it, and each such fire
command adds up to 3 cycles. The testbenches measured up to 8. The bound
therefore holds with up to three such fire commands, and section Known
limitation of A0 gives the case in which it does not.

Address map
-----------

Byte addresses are 20 bits. Address bits ``[1:0]`` are ignored, so every
access covers one aligned 32-bit word.

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - Byte address
     - Contents
     - Response
   * - ``0x10000 p + 0x0000`` to ``+ 0x7FFF``
     - Samples of partition ``p`` (``p = addr[18:16]``)
     - OKAY
   * - ``0x10000 p + 0x8000`` to ``+ 0x8FFF``
     - Coefficient words of partition ``p``
     - OKAY
   * - ``0x10000 p + 0x9000`` to ``+ 0xFFFF``
     - Unmapped
     - DECERR
   * - ``0x80000`` to ``0x8001F``
     - Registers
     - OKAY
   * - ``0x80020`` to ``0xFFFFF``
     - Unmapped
     - DECERR

Sample ``i`` of channel ``c`` in partition ``p`` sits at byte address
``0x10000 p + 0x800 c + 2i``. The 32-bit word at an even ``i`` holds sample
``i`` in bits ``[15:0]`` and sample ``i + 1`` in bits ``[31:16]``, both 16-bit
two's complement. In the offset ``o = addr[15:0]``, the channel is
``o[14:11]`` and the pair index ``i/2`` is ``o[10:2]``.

Word ``j`` (0 to 7) of the coefficient word of channel ``c`` and set ``k`` in
partition ``p`` sits at ``0x10000 p + 0x8000 + 0x200 k + 0x20 c + 4j`` and holds
bits ``[32j + 31 : 32j]`` of the 256-bit word. In the offset, ``k = o[11:9]``,
``c = o[8:5]`` and ``j = o[4:2]``. Words 6 and 7 and the top bits of word 5 are
the reserved field, which reads back as written.

Registers
---------

Offsets are from ``0x80000``. Bits not listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 22 6 14 50

   * - Offset
     - Name
     - Type
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 0x4A484157
     - Design identifier
   * - 0x04
     - ``STATUS``
     - RO
     - 0
     - Bit 0 ``playing``: the sequencer's ``busy`` flag
   * - 0x08
     - ``FIRE_LAST``
     - RW
     - 0x3FF
     - Bits ``[11:0]``: index ``L`` of the last output sample of a firing.
       Every channel plays ``n = 0`` to ``L``, start delays included.
   * - 0x0C
     - ``FIRE_COUNT``
     - RO
     - 0
     - Bits ``[15:0]``: accepted triggers since the core reset, wrapping
   * - 0x10
     - ``CHANNEL_ENABLE0``
     - RW
     - 0xFFFFFFFF
     - Bit ``b`` enables system channel ``b``
   * - 0x14
     - ``CHANNEL_ENABLE1``
     - RW
     - 0xFFFFFFFF
     - Bit ``b`` enables system channel ``32 + b``
   * - 0x18
     - ``CHANNEL_ENABLE2``
     - RW
     - 0xFFFFFFFF
     - Bit ``b`` enables system channel ``64 + b``
   * - 0x1C
     - ``CHANNEL_ENABLE3``
     - RW
     - 0xFFFFFFFF
     - Bit ``b`` enables system channel ``96 + b``

Register offsets 0x20 to 0xFC answer DECERR. System channel ``q`` is tag
``q % 16`` of stream ``q / 16``, so
``CHANNEL_ENABLEr[15:0]`` drives ``ctrl_enable`` of partition ``2r`` and
``[31:16]`` that of partition ``2r + 1``. A write to an RO register is ignored
and answered with OKAY. A read returns the register as it stands in the core
cycle in which the core side acts on the read.

Host port
---------

The slave follows AXI4-Lite. The AW and W channels are accepted independently
into holding registers, and a write proceeds once both are held. The core side
carries out one transfer at a time. When it becomes free while a complete
write and a read are both held, the write goes first, so a read can return data
of a write issued after it. ``AWREADY``, ``WREADY`` and ``ARREADY`` can stay low
for any number of cycles, and a testbench must not assume when they rise.
``BVALID`` and ``RVALID`` stay high until their ready is sampled high.

``WSTRB`` is honoured per byte in the registers and in both memories. A write
with ``WSTRB = 0`` changes nothing and is answered with OKAY.

A slave with no other access waiting to be passed or in progress on the core
side passes an access to the core side at the ``axi_clk`` edge after the one
that took its last channel. Let A be that edge. The table counts ``clk`` edges
from it, and ``L`` is the load latency of the partition.

.. list-table:: Host access timing
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Event
   * - A
     - The slave registers the request fields and flips ``request_toggle``
   * - A+1
     - The core side acts. It answers a register access or an unmapped
       address here, and sends a memory access toward the partition
   * - A+2
     - ``BVALID`` or ``RVALID`` of a register access or an unmapped address
       rises
   * - A+3
     - The memory access reaches the partition input registers
   * - A+3+L
     - The partition raises ``load_done``
   * - A+6+L
     - The core side acknowledges the memory access
   * - A+7+L or A+8+L
     - ``BVALID`` or ``RVALID`` of the memory access rises, at the next
       ``axi_clk`` edge

The slave passes the next access two ``clk`` edges after it answers one, at the
earliest.

.. list-table:: Responses
   :header-rows: 1
   :widths: 14 10 76

   * - Response
     - Code
     - When
   * - OKAY
     - 0
     - Normal completion
   * - SLVERR
     - 2
     - A core reset cut off the access. Every access that the slave has
       accepted and not answered when it first sees the core side in reset
       ends so, including one that the core side never saw. A write of which
       only AW or only W was taken gets SLVERR once the other arrives. After a
       SLVERR on a write, the addressed 32 bits hold either the old or the
       new value, never a merge of the two, and you must write them again.
   * - DECERR
     - 3
     - Unmapped address, decided on the core side with the timing of a
       register access. The access has no side effect.

``RDATA`` is 0 with SLVERR and DECERR.

Firing and sample streams
-------------------------

Let edge ``T`` sample ``trig_strobe`` high with ``trig_set = k``, and let the
trigger be accepted. ``FIRE_LAST`` is captured at edge ``T + 1`` with the value
that it held before that edge, here ``L``. For ``n = 0`` to ``L`` and
``s = 0`` to 15, every stream ``p`` then launches at edge ``T + 29 + 16n + s``:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Pin
     - Value
   * - ``tx_valid[p]``
     - 1
   * - ``tx_tag[4p+3:4p]``
     - ``s``
   * - ``tx_frame[p]``
     - 1 for ``s = 0``, else 0
   * - ``tx_data[16p+15:16p]``
     - Output sample ``n`` of system channel ``16p + s`` with the coefficient
       word of set ``k``, or 0 when the channel is disabled

The last sample of the first frame, which carries every channel's first
sample, is launched at ``T + 44``. The latency is 44 cycles on every firing.
Outside a firing every ``tx_*`` pin is 0. ``STATUS.playing`` is 1 from edge
``T + 1`` until edge ``T + 45 + 16L``, which clears it, and ``FIRE_COUNT``
increments at ``T + 1``.

In revision A0 every trigger is accepted. In revision A1 a trigger sampled at
edge ``T'`` is accepted only when ``playing`` is 0 in the cycle before ``T'``
and the trigger input register did not take a trigger at ``T' - 1``. Outside a
reset the register takes only the triggers that are accepted. An ignored
trigger changes nothing that you can see. The table gives the boundary after a
trigger accepted at ``T`` with length ``L``.

.. list-table:: Triggers after a trigger accepted at T
   :header-rows: 1
   :widths: 28 36 36

   * - Trigger sampled at
     - A0
     - A1
   * - ``T + 1``
     - Accepted, restarts the firing with a one-sample frame
     - Ignored, because the register holds the trigger of ``T``
   * - ``T + 2`` to ``T + 44 + 16L``
     - Accepted, restarts the firing
     - Ignored, because ``playing`` is 1
   * - ``T + 45 + 16L``, the edge that clears ``playing``
     - Accepted, the firing from ``T`` has ended
     - Ignored, because ``playing`` is still 1 in the cycle before
   * - ``T + 46 + 16L`` and later
     - Accepted
     - Accepted

In A1 a strobe held high therefore fires every ``16L + 46`` cycles.

Restart in A0
-------------

A trigger accepted at ``T'`` while the firing from ``T`` is in progress
restarts it. The streams carry the old firing's samples up to edge
``T' + 28`` and the new firing's samples, starting with slot 0 and
``tx_frame = 1``, from edge ``T' + 29``. The old firing's last frame is then
cut to ``q = (T' - T) mod 16`` samples with tags 0 to ``q - 1``, when the old
firing still had samples to issue.

.. list-table:: Restart by slot phase
   :header-rows: 1
   :widths: 22 78

   * - ``q``
     - What the stream carries before the new frame
   * - 0
     - A complete last frame of the old firing (tags 0 to 15)
   * - 1 to 15
     - A short frame of ``q`` samples, tags 0 to ``q - 1``, with
       ``tx_frame = 1`` on tag 0
   * - Old firing finished issuing (``T' - T >= 16(L + 1)``)
     - The whole old firing, then zeros, if any, until ``T' + 29``

For example, a trigger at edge 0 and a restart at edge 100 give old tags 0 to
3 at edges 125 to 128 and the new frame from edge 129. Triggers at ``T`` and
``T + 1`` give a one-sample frame at ``T + 29``. ``busy`` is loaded again and
clears at ``T' + 45 + 16L'``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Host write and a lane read of one SRAM word
     - The lane read never waits. It returns the old word before the host's
       write cycle and the new word after it. Which lane read is the first to
       return the new word is free.
   * - Memory write during a firing
     - A write whose response is launched before edge ``T`` is seen by the
       whole firing. A later write, up to the edge that clears ``busy``,
       takes effect at some lane read after it commits, and which read that
       is is free. Check such a channel only in later firings. A write to a
       coefficient word of a set other than the firing's does not affect it.
   * - Host read during a firing
     - Returns the word as last written. The firing is not affected.
   * - Register write during a firing
     - ``FIRE_LAST`` applies to the next firing. A ``CHANNEL_ENABLE`` write
       whose response is launched before edge ``T`` applies to the whole
       firing. A later change takes effect from some sample of the firing
       on, and which sample is free. Check such a channel only in later
       firings.
   * - ``FIRE_LAST`` write in the cycle of a decision
     - The decision uses the value before its edge. A write that updates the
       register at the decision edge applies to the next firing. At the
       ports, a write whose response is launched by edge ``T`` applies to this
       firing, a write whose AW and W are both accepted after ``T + 1``
       applies to the next, and one between can apply to either.
   * - Trigger and an access in the same cycle
     - Neither waits for the other. A read of ``STATUS`` or ``FIRE_COUNT``
       that the core side takes at the decision edge returns the values before
       the decision.
   * - Read and write held together
     - The write goes first.
   * - Triggers in consecutive cycles
     - A0 restarts at the second one (one-sample frame). A1 ignores the
       second and every later one up to ``T + 45 + 16L``.
   * - Trigger around the end of a firing
     - A0 accepts a trigger sampled at ``T + 45 + 16L`` or ``T + 46 + 16L``.
       A1 ignores one sampled at ``T + 45 + 16L``, the edge that clears
       ``playing``, or earlier, and accepts one sampled at ``T + 46 + 16L``.
   * - Core reset in mid-transfer
     - SLVERR for every accepted access not yet answered. A write leaves its
       32 bits old or new and the rest of the SRAM word unchanged. ``RDATA``
       of a read is 0.
   * - Triggers less than 4 cycles apart in A0
     - A sample write to channel 0 or 1 of a partition can wait as long as
       they continue. With triggers 1 or 2 cycles apart a sample read of
       channel 0 or 1 waits too, and with triggers in consecutive cycles so
       does every access to a coefficient word of an even channel. See
       section Known limitation of A0.
   * - AXI reset with an access in flight
     - The response is dropped. An access already passed to the core side
       completes there, so a write leaves its 32 bits old or new. The slave
       accepts nothing until the core side is idle.
   * - Access while either reset is asserted
     - Not accepted: every AXI ready is low.
   * - Trigger while the core reset is asserted
     - Ignored. A trigger sampled at the first edge that samples ``rst_n``
       high (``R``) is accepted with the normal latency. In A1 the trigger
       register has no reset and goes on taking a trigger at every edge
       after one at which it took none, so a trigger at ``R`` is ignored
       when the register took one at ``R - 1``. A strobe held high across
       ``R`` is then accepted at ``R + 1``.

Known limitation of A0
----------------------

Every restart issues slots 0 and 1 again, and both read sample SRAM 0 of each
partition, which holds channels 0 and 1. While triggers, and so fire commands,
come less than 4 cycles apart, that SRAM never has the two free cycles in a
row that a host write needs, and the write waits for as long as they continue.
While they come 1 or 2 cycles apart, slots 0 and 1 read that SRAM in every
cycle, so a host read of channel 0 or 1 waits too. While they come in
consecutive cycles, slot 0 also reads coefficient bank 0 in every cycle, so
every host access to the coefficient word of an even channel waits as well.
Each of these accesses completes once the triggers stop. The host bus stalls
meanwhile, because the top keeps one access in flight, and the 15-cycle bound
of the load port does not hold. There is no fix while lane reads never wait.
A1 ignores triggers during a firing and is not affected.

Resets at the ports
-------------------

The minimum lengths are 8 ``clk`` cycles for ``rst_n`` and 4 ``axi_clk`` cycles
for ``s_axi_aresetn``, counted in sampling edges with the reset low. The
specification, section Resets, derives them.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Ports
     - Core reset alone
     - AXI reset alone
   * - AXI
     - Every accepted access not yet answered ends with SLVERR. Readies low
       from the first ``axi_clk`` edge that samples ``rst_n`` low until the
       core side is out of reset and idle.
     - Every output low. Nothing accepted until the core side is idle.
   * - ``trig_*``
     - Ignored
     - Accepted as usual
   * - ``tx_*``
     - 0 from the first edge after ``rst_n`` is sampled low
     - Unaffected
   * - Registers
     - Reset values
     - Unaffected
   * - Memories
     - Kept, apart from a cut-off write (old or new)
     - Kept, apart from a cut-off write (old or new)

After either reset the first access is accepted once the readies rise, and a
word written by it reads back. The first trigger after a core reset keeps the
latency of 44 cycles.
