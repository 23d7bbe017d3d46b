Jinghu-AWG design review
========================

The plan of Jinghu-AWG was reviewed against its requirements before any design
work, by working concrete cases through it and recomputing its budgets. Each
row below gives a failing case that the review showed, its severity, the fix in
the design and the test or run that covers it. A second review of the plan
gave the last two rows. Where the design's fix differs from the one that the
review suggested, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 6 27 9 31 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - Rounding half up in A1 needs a 17-bit incrementer, 33 gates against
       the limit of 30, whose carry ripples for 510 to 750 ps in a stage that
       already holds the saturation.
     - serious
     - The product tree has a rounding input at half the output LSB, tied low
       in A0 through ``awg_round_tie``. A1 moves it to a spare tie-high. The
       saturation is sized for the rounded sum.
     - ``awg_partition_tb +test=round_ties`` with tree sums of exactly +0.5,
       -0.5, 32767.5 and -32768.5 LSB on A0 and A1. A trial of the partition
       ECO on the first routed A0 database: cell count, equivalence with the
       A1 RTL, SS slack of the rounding stage.
   * - DR-2
     - The partition outline left out the 2 um macro halos. A 100 x 250 um
       core then runs at 93% utilization, and two rows of sample SRAMs leave
       a 23 um band for the arithmetic.
     - serious
     - The outline counts the halos (18,371 um2 of macros with halos) and is
       about 106 x 266 um. Rows and edge columns of SRAMs are compared.
     - The floorplan stage reports core, macro, halo and placeable areas, and
       the floorplan check computes utilization with halos. Both arrangements
       are compared at global route by overflow, wire length and slack.
   * - DR-3
     - A core reset with a read in flight hangs the one-transfer slave. An
       AXI reset shorter than the core round trip lets a new read take the
       old read's data.
     - serious
     - An access cut off by a core reset ends with SLVERR. After any reset
       the slave waits until the core side is out of reset and idle, then
       aligns its request toggle with the acknowledge toggle. The AXI reset
       therefore needs no length that covers the round trip, unlike the
       review's suggestion.
     - ``awg_top_tb +test=reset_core_mid_access`` and
       ``+test=reset_axi_mid_access``: each reset alone at its minimum length
       in each core cycle of a read and a write, then an access to another
       address in the first AXI cycle after it ends.
   * - DR-4
     - The partition leaves reset one or two cycles after the first fire
       command can reach it, so a trigger in the first cycle after reset is
       lost and A1 then waits on a firing that nobody plays. A host write
       there is lost with an OKAY response.
     - serious
     - The reset travels beside the fire and load pipeline, so every register
       leaves reset no later than the first data can reach it. The trigger
       input registers have no reset, so a trigger sampled at the first edge
       that sees ``rst_n`` high is accepted. The review suggested holding the
       top in reset longer instead.
     - ``awg_top_tb +test=reset_release``: from a random state, release
       ``rst_n`` after 8 cycles with a trigger and a write in the first cycle.
       The firing keeps its latency and the word reads back.
   * - DR-5
     - ``axi_clk`` rises on every second ``clk`` edge, so a one-cycle core
       pulse can fall between two AXI edges and a held AXI request is seen
       twice by the core.
     - moderate
     - Requests pass as a toggle and answers as levels held until the next
       request. The core side acts exactly once per toggle.
     - ``awg_top_tb +test=host_back_to_back``: reads of distinct data with
       random waits, answered in both phases, with an assertion of one core
       action per transfer.
   * - DR-6
     - With triggers at T and T+1, a ``playing`` flag set one cycle after the
       fire command lets the second trigger restart the firing in A1.
     - moderate
     - ``busy`` is set at the decision edge and cleared after the last sample
       leaves the pins. It is both ``STATUS.playing`` and the A1 gate.
     - ``awg_top_tb +test=a1_trigger_gate`` on A1: triggers at T, T+1, T+2,
       T+27 and at the edges just before and at the clearing of ``busy``.
   * - DR-7
     - At ``F = 2048`` the samples -32768, 32767, 32767, -32768 interpolate
       to 40959, which wraps to -24577.
     - moderate
     - The interpolator output saturates to 16 bits in its last stage.
     - ``awg_partition_tb +test=interp_overshoot`` with that pattern, and a
       full-scale alternating waveform at several fractions.
   * - DR-8
     - A top tree balanced to the partition clock pins clocks the
       distribution 100 to 150 ps early against the partitions' leaves, so
       about a thousand inputs need hold fixes and the outputs lose setup.
     - moderate
     - The top's tree balances to the partitions' leaf arrival, keeps its port
       registers within 30 ps of their mean and balances ``axi_clk`` to
       ``clk``.
     - Top clock-tree synthesis with arrival reports at SS and FF, and flat
       timing across both levels with hold at FF on the paths into the
       partitions.
   * - DR-9
     - An A0 restart cuts the round in progress, and the plan left the
       short frame that follows unstated.
     - minor
     - The interface specification states the stream at a restart. Waiting
       for the end of the round is not taken, because it would make the
       latency depend on the trigger's arrival.
     - ``awg_top_tb +test=restart_phase``: restarts at each of the sixteen
       slot phases, checking tags, frame flags and latency.
   * - DR-10
     - A cell limit of 76,000 lets a netlist of up to 114,000 cells pass,
       above the sign-off capacity of about 110,000.
     - moderate
     - The limit stays at twice the estimate, and a partition synthesis above
       100,000 cells counts as a fault of the RTL.
     - The cell count of the first synthesis, recorded in the run table.
   * - R2-1
     - With the firing length as a static setting, a write of ``FIRE_LAST``
       during a firing, or between the decision and the partitions' fire
       command, gives the sequencer and the partitions different lengths, and
       A1 then accepts a trigger while channels still play.
     - serious
     - ``FIRE_LAST`` is captured at the decision and travels with
       ``fire_start`` as ``fire_last`` through the equal-depth pipeline. It
       counts output samples, start delays included.
     - ``awg_top_tb +test=fire_last_write``: writes of ``FIRE_LAST`` during a
       firing and in the cycles around a decision, checking the stream's
       length against the edge that clears ``busy``.
   * - R2-2
     - A core reset just after a write's SRAM update leaves the new word while
       the slave answers SLVERR, against a rule that a cut-off access changes
       no memory.
     - moderate
     - After a SLVERR from a reset, the addressed 32 bits hold the old or the
       new value and must be written again. An SRAM is written only with a
       complete merged word, so no partial merge can appear.
     - ``awg_top_tb +test=reset_cut_write``: a core reset in each cycle of a
       write's round trip, then a read-back that accepts old or new and checks
       the rest of the SRAM word.
