Jinghu-AWG design review
========================

The plan of Jinghu-AWG was reviewed against its requirements before any design
work, by working concrete cases through it and recomputing its budgets. Each
row below gives a failing case that the review showed, its severity, the fix in
the design and the testbench run or flow check that covers it. A second review
of the plan gave the last two rows. Where the design's fix differs from the one
that the review suggested, the row says so. Rows INT-1 to INT-6 come from a read of
release 1.0 as a chip integrator would read it, and were fixed in release 1.1.
Rows INT-7 to INT-11 come from the same kind of read of release 1.1, rows
INT-12 to INT-17 from one of release 1.2, and rows INT-18 to INT-20 from one
of release 1.3.

Runs are named by testbench and ``+test=`` argument. Both testbenches run
revision A0, and with ``+revision=A1`` the RTL of revision A1 that ``make
a1-rtl`` writes (``make a1-bench``). The flow runs both levels to GDS. The A1
changes are tried on the routed A0 databases by ``make a1-trial``, and the ECO
stages (``make partition-a1 top-a1``) build A1 on them the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 25 9 30 30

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
     - The sum tree has a rounding input at half the output LSB, tied low in
       A0 through ``awg_round_tie``. A1 moves it to a spare tie-high, which
       stands 1.03 um from the tie. The saturation is sized for the rounded
       sum.
     - ``awg_partition_tb +test=rounding``: tree sums of exactly +0.5, -0.5,
       32767.5 and -32768.5 LSB and other ties, on A0.
       ``+test=saturation`` adds the widest tree sums. ``make a1-trial``
       moves all three loads of the tie to ``spare_0``'s tie-high on the
       routed partition: no cell added or moved, no router violation,
       +65.9 ps of setup at SS through the rounding stage. ``+test=ties``
       runs 64 tree sums on and beside the ties on A0 and on A1 (``make
       a0-cases``, ``make a1-bench``). ``make partition-a1-equiv`` proves the
       A1 stage netlist equal to the A1 RTL.
   * - DR-2
     - The partition outline left out the 2 um macro halos. A 100 x 250 um
       core then runs at 93% utilization, and two rows of sample SRAMs leave
       a 23 um band for the arithmetic.
     - serious
     - The outline counts the halos (18,371 um2 of macros with halos) and is
       sized from the netlist, 103.6 x 264.1 um of core. Rows and edge
       columns of SRAMs were compared, and rows are built.
     - The floorplan stage reports core, macro, halo and free areas, and the
       floorplan check (``make partition-check``) gives 61.6% utilization
       with halos on the placed partition. Both arrangements were compared on
       a global route of the placed design (run record Partition macro
       arrangement). The sign-off of both revisions holds the routed die to
       at most 28,170 um2 and measures 28,162 um2.
   * - DR-3
     - A core reset with a read in flight hangs the one-transfer slave. An
       AXI reset shorter than the core round trip lets a new read take the
       old read's data.
     - serious
     - Every access that the slave has accepted and not answered when it
       first sees the core side in reset ends with SLVERR. After any reset
       the slave waits until the core side is out of reset and idle, then
       aligns its request toggle with the acknowledge toggle. The AXI reset
       therefore needs no length that covers the round trip, unlike the
       review's suggestion.
     - ``awg_top_tb +test=reset_core``, ``+test=reset_axi`` and
       ``+test=reset_both``: a reset of minimum length at each edge from
       before a read or a write to samples, coefficients or registers is
       accepted until after its response, then an access to another address
       in the first cycle after it. Resets of random length in mid-traffic
       follow, and ``reset_core`` adds writes whose W arrives after the
       reset.
   * - DR-4
     - The partition leaves reset one or two cycles after the first fire
       command can reach it, so a trigger in the first cycle after reset is
       lost and A1 then waits on a firing that nobody plays. A host write
       there is lost with an OKAY response.
     - serious
     - The reset travels beside the fire and load pipeline, so every
       partition register leaves reset at R+4, when the first data can reach
       it. The trigger input registers have no reset, so a trigger sampled at
       the first edge that sees ``rst_n`` high is accepted. The review
       suggested holding the top in reset longer instead.
     - ``awg_top_tb +test=reset_start``: power-up from a random state, then
       twelve minimum resets, each with a trigger at the release edge (some
       also at the edge before) and a write in the first cycle after it. The
       firing keeps its latency and the word reads back.
       ``awg_partition_tb +test=reset_traffic`` sends a fire command and a
       load on the first edge after a partition reset.
   * - DR-5
     - ``axi_clk`` rises on every second ``clk`` edge, so a one-cycle core
       pulse can fall between two AXI edges and a held AXI request is seen
       twice by the core.
     - moderate
     - Requests pass as a toggle and answers as levels held until the next
       request. The core side acts exactly once per toggle.
     - ``awg_top_tb +test=reads``: reads of distinct data back to back with
       random ``RREADY``, on an idle lane and while a firing plays, so that
       core-side answers fall in both phases. The AXI monitor flags a
       response without a waiting request. The DR-5 assertion counts the
       core-side actions of every host transfer in the twelve sign-off runs
       of the top bench, built with ``CORE_PROBES`` (``make dr5-bench``), and
       fails on a forced second action (``make dr5-bad``). The sign-off's own
       bench runs leave it out, because its design check refuses a bench
       that reaches inside the design.
   * - DR-6
     - With triggers at T and T+1, a ``playing`` flag set one cycle after the
       fire command lets the second trigger restart the firing in A1.
     - moderate
     - ``busy`` is set at the decision edge and cleared after the last sample
       leaves the pins. It is ``STATUS.playing``, and in A1 it gates the
       trigger input register together with the register's own output, so
       that the trigger at T+1 is ignored too.
     - ``awg_top_tb +test=status`` on A0: ``busy`` rises at the decision
       edge and clears exactly 44 + 16 ``FIRE_LAST`` edges later, with
       triggers around the clear. ``+test=gate`` on A1: 126 scenarios with
       triggers at T+1 to T+4, T+26 to T+29, every edge from T+42+16L to
       T+47+16L and around the core reset, against the model (``make
       a1-bench``), and failing on the gate at ``accept`` (``make a1-bad``).
       ``make a1-trial`` builds the gate from a NAND2, an inverter and an
       AND2 of the spares beside ``u_sequencer.trig_q`` on the routed top:
       no cell added or moved, no router violation, +30.6 ps of setup at SS
       and +31.6 ps of hold at FF on the changed paths, and ``make
       top-a1-equiv`` proves the A1 stage netlist equal to the A1 RTL.
   * - DR-7
     - At ``F = 2048`` the samples -32768, 32767, 32767, -32768 interpolate
       to 40959, which wraps to -24577.
     - moderate
     - The interpolator output saturates to 16 bits in its last stage.
     - ``awg_partition_tb +test=saturation``: that pattern in both signs,
       a full-scale alternating waveform at six fractions, and the same
       waveforms at random fractions.
   * - DR-8
     - A top tree balanced to the partition clock pins clocks the
       distribution 100 to 150 ps early against the partitions' leaves, so
       about a thousand inputs need hold fixes and the outputs lose setup.
     - moderate
     - The top's clock runs on a trunk to a tap above each partition's clock
       pin, and each tap drives its partition and delay lines to the top's
       registers beside it, calibrated to the partition's leaf arrival. Port
       registers stay within 30 ps of their mean, and ``axi_clk`` is
       calibrated to the same leaves.
     - ``make clock-levels`` holds the arrivals of both levels to the
       specification's limits: on the final top ``clk`` lies +2.4 ps and
       ``axi_clk`` +17.7 ps from the partitions' leaves at SS, with 39.7 ps
       of skew over both levels. Flat timing of both final netlists
       (``make flat-timing``) gives +14.1 ps of setup at SS and +9.9 ps of
       hold at FF in the functional mode (``runs/signoff_a0.rst``).
   * - DR-9
     - An A0 restart cuts the round in progress, and the plan left the
       short frame that follows unstated.
     - minor
     - The interface specification states the stream at a restart. Waiting
       for the end of the round is not taken, because it would make the
       latency depend on the trigger's arrival.
     - ``awg_top_tb +test=restart``: restarts at each of the sixteen slot
       phases after zero to two whole rounds, a strobe held high for several
       cycles and restarts around the end of a firing, with tags, frame flags
       and timing checked on the pins. ``awg_partition_tb +test=restart``
       checks restarts at every slot phase, on consecutive edges and around
       the end of a firing at the partition ports.
   * - DR-10
     - A cell limit of 76,000 lets a netlist of up to 114,000 cells pass,
       above the sign-off capacity of about 110,000.
     - moderate
     - The limit stays at twice the estimate, and a partition synthesis above
       100,000 cells counts as a fault of the RTL.
     - The cell count of each synthesis (31,221 at the first, 31,808 at
       release 1.0), which the sign-off configuration holds to the
       76,000-cell limit. A count above 100,000 already fails that limit.
   * - R2-1
     - With the firing length as a static setting, a write of ``FIRE_LAST``
       during a firing, or between the decision and the partitions' fire
       command, gives the sequencer and the partitions different lengths, and
       A1 then accepts a trigger while channels still play.
     - serious
     - ``FIRE_LAST`` is captured at the decision and travels with
       ``fire_start`` as ``fire_last`` through the equal-depth pipeline. It
       counts output samples, start delays included.
     - ``awg_top_tb +test=status``: writes of ``FIRE_LAST`` during six
       firings, with the stream's length and the clearing of ``busy``
       checked. ``+test=firing`` writes it just before random triggers, and
       the checker accepts either length while the write is open. Not
       covered yet: a write swept over each cycle around a decision.
   * - R2-2
     - A core reset just after a write's SRAM update leaves the new word while
       the slave answers SLVERR, against a rule that a cut-off access changes
       no memory.
     - moderate
     - After a SLVERR from a reset, the addressed 32 bits hold the old or the
       new value and must be written again. An SRAM is written only with a
       complete merged word, so no partial merge can appear.
     - ``awg_partition_tb +test=reset_access``: writes cut by a reset at
       every cycle offset, a read-back that accepts old or new, and reads of
       the other words of the same SRAM word. ``awg_top_tb
       +test=reset_core`` and ``+test=reset_both`` cut writes at every edge
       of their round trip and accept old or new.
   * - INT-1
     - The top's static drop was measured with every M9 strap as an ideal
       supply. Fed at its bumps, the release 1.0 top drops 3.55% on VDD and
       3.80% on VSS, against its 2.0% share: the grid had no M8 straps over
       the partitions, and each channel's M5 pair was fed only at its ends.
     - serious
     - One bump plan file feeds both top sign-off configurations and the
       integration notes' bump table through a generator. M8 straps run
       across the whole core in the partitions' gaps and join M9 and every
       band and channel M5 strap that they cross.
     - The sign-off's ``ir`` check with the bump feed points (run record Top
       power grid fed at its bumps). ``make bump-plan-check`` fails when the
       feed points or the table no longer match the plan, and was seen to
       fail on a plan with one bump moved.
   * - INT-2
     - No skew between the ``clk`` and ``s_axi_aclk`` pins was budgeted. With
       ``s_axi_aclk`` 15 ps after ``clk`` at FF, every crossing path with less
       than 15 ps of hold would fail.
     - serious
     - The specification states 20 ps each way at SS, TT and FF. Both modes
       add it to the uncertainty of the crossings, and the top is closed with
       it.
     - The sign-off's ``timing`` checks of both modes, and the crossing
       figures that the top's finish stage reports (run record Skew between
       the clock pins).
   * - INT-3
     - The top's spare coverage counted a square as logic only where cells
       covered a fifth of it, so only 32 squares of the top were checked. A
       square half way down a channel held repeaters and no spare gate.
     - moderate
     - A square holds logic when it holds any logic cell, at both levels, and
       spares are placed so that every square with room for a cell holds a
       spare gate, channels included.
     - ``make spare-coverage`` on both final layouts. Its bad cases include
       the top's final layout with the spare gates of one channel stretch
       removed around a repeater.
   * - INT-4
     - The design rule check ran on a sample of windows of each layout, and
       the release records did not say so.
     - moderate
     - The README, the release record and the integration notes give the
       windows run and the total for each of the four layouts.
     - None. This is a record of what the sign-off's check covers.
   * - INT-5
     - The specification still said that only A0 was built and that no clock
       tree existed, and a grid comment described a grid that was not built.
     - minor
     - Passages that a built result contradicts are corrected from the
       release records.
     - None. The documents were read against the release records.
   * - INT-6
     - The hand-off constraints were written at SS alone, so at TT and FF
       their port budgets moved against the signed-off constraints (up to
       30.9 ps at the partition and 18.9 ps at the top, run record Hand-off
       constraints at every corner), and at FF the ``tx_*`` hold slack read
       from 7.6 ps worse to 5.1 ps better.
     - serious
     - Each mode's hand-off constraints are written for each corner, in a
       session with that corner's cells, macro views and wires.
     - ``make handoff-sdc-check`` (extended under INT-10): each corner's
       file gives the project's port and clock-pair slack at that corner
       within 0.5 ps, and every other corner's file is rejected.
   * - INT-7
     - Spare coverage was checked on squares at 2 um steps only. A spare at
       g+0.1 to g+0.4 um, a logic cell at g+30.5 to g+30.9 um and a spare at
       g+31.2 to g+31.6 um in one band leave the square from g+1 to g+31
       with logic and no spare gate, while the squares at g and g+2 both
       pass. Checked exactly, release 1.1's final layouts have bare squares
       at both levels (run record Exact spare coverage).
     - moderate
     - The check sweeps every square that can hold each cell, its corners
       between the cell's far edge less 30 um and its near edge, on a 0.5 nm
       grid, flush squares included. The spare placement adds a small gate to each run of squares
       that the lattice pass leaves bare, and stops the flow where a square has
       no free site. A0 and A1 are laid out again and signed off again in
       release 1.2 (README, Release 1.2). A spare that a metal change takes
       into use counts as logic from then on.
     - ``make spare-coverage`` on both final layouts, ``make
       a1-spare-coverage`` on A1's. Its bad cases include
       ``tests/cases/spare_between.def``, the case above, which the lattice
       check passed, and ``tests/cases/spare_used.def``, two spare gates in
       use beside logic.
   * - INT-8
     - The bump plan check took the M9 strap centres, pitch and width from
       numbers typed into the Makefile, while the grid derives them from the
       partition's M6 pitch and the core origin. A moved grid would leave the
       feed points between straps or on the other net, and the check would
       still pass.
     - moderate
     - The plan's bumps land on the M9 straps that a script reads from the
       top's grid stage database, and the check fails when any feed point
       lies on no strap of its own net.
     - ``make bump-plan-check``. Its bad input is the grid stage run again
       with the M9 straps shifted by half their pitch, on which every feed
       point is rejected. ``make b0-bump-plan-check`` does the same on B0's
       own grid.
   * - INT-9
     - The top's IR pass rested on a bump pitch of about 45 um (126 bumps,
       a checkerboard of 49.3 x 41.9 um) that only the project chose, while a
       usual flip-chip pitch is 130 to 180 um. The integration notes also
       gave 17 mA a bump, where 821.4 mW at 0.7 V over 63 bumps is 18.6 mA.
     - serious
     - The same generator writes coarser plans, and the sign-off's power
       and IR checks ran on the signed-off top with each (run record Bump
       pitch of the top). The integration notes state the requirement on the
       chip: at least 51 bumps a rail at 52 um or less with 20 um pads, or 15
       a rail at 90 um or less with pads of 55 um or more that join every M9
       strap under them. A usual 130 to 180 um map fails (2.6% at 150 um even
       with 90 um pads), and the notes say what the grid would need.
     - ``make bump-pitch-study`` (nine runs of the sign-off's ``power`` and
       ``ir`` checks). The figures rest on ideal feed points, without pad,
       bump or package resistance.
   * - INT-10
     - The hand-off constraint check ran at FF only. An SS file with a wrong
       ``-reference_pin``, or without the 41/28 ps crossing uncertainty, gave
       the same port slack and passed.
     - moderate
     - Every hand-off file of both revisions is timed at its own corner, SS,
       TT and FF, a session each, and held to the project's constraints in
       port slack, clock-pair slack, inter-clock uncertainty, derates, port
       delays and their reference pins.
     - ``make handoff-sdc-check`` (run record Hand-off constraints at every
       corner). At each corner both other corners' files fail, and so do an
       SS file with one wrong reference pin and one without the crossing
       uncertainty.
   * - INT-11
     - Records that no run supported or that disagreed: ``runs.csv`` stopped
       at release 1.0, the README's CI times and byte-identical pictures had
       no record, the integration notes gave 10 and 16 ps for another
       corner's file where the release record measured 20.0 and 7.6 ps, and
       the partition's output hold budget added up to 21 ps but set 20 ps.
     - minor
     - ``runs.csv`` has the release 1.1 runs. The CI times and the redrawn
       pictures have their run record (CI run times and the pictures of
       release 1.1). The integration notes give one figure from the every
       corner check. The output hold budget now counts 11 ps of the edge
       buffer, whose FF delay is at least 17 ps, so 20 ps as set.
     - None for the records. The pictures were drawn again and compared byte
       for byte.
   * - INT-12
     - B0's top routed without the crosstalk buffering that A0's keeps: 210
       pins over the partitions saw edges slower than 71 ps, the worst
       126 ps, on the chains of B0's worst paths, such as
       ``rdata_s1[250]`` to ``load_rdata[26]`` through 14 BUFx12f across half
       the row at +22.7 ps. Sign-off times no coupling, and nothing bounded
       the exposure.
     - serious
     - One merge register had been placed 230 um from the others. B0's
       floorplan holds the 33 merge registers beside the host side, and the
       route repair's crosstalk buffering is on again: 74 inputs over
       71.3 ps at SS, the worst 89.7 ps, SLVT at most 24.0% at any stage.
       The top's coupling is timed counted twice late and left out early,
       and with the router's estimate with timing windows. Both miss at both
       revisions (B0 -237.1 and -235.0 ps setup), which stays open. Twice
       the spacing on the long nets or the clock nets, and setup repair
       against the estimate (best -159.7 ps, SLVT at its limit), did not
       close them on B0, and the integration notes ask the chip team for a
       crosstalk analysis.
     - ``make b0-top-slow-edges``, ``make top-coupling-bound``,
       ``make top-crosstalk-window`` and their B0 targets (run records B0
       top closed on B0's partition views and Crosstalk bound of the routed
       tops, with its section Trials on B0's final top for ``make
       b0-top-spacing-trial-long``, ``make b0-top-spacing-trial-clock`` and
       ``make b0-top-estimate-trial``). The coupling targets fail and are not
       in the sign-off makes.
   * - INT-13
     - The top's hold cells were counted, not fixed at their cause: 2,154 in
       B0 against 4,152 synthesized cells, 1,360 in A0, with a breakdown from
       an older build.
     - moderate
     - A table of hold cells by path group at both revisions gives each
       group's cause in figures. Most cells padded ends that already met the
       repair's margin. B0's hold repairs mend only the ends below their
       margin, at 5 ps in the clock tree stage, with 35 ps more asked of the
       sample outputs for flat timing and 15 ps kept in the ECO for
       sign-off's extraction: 760 cells where the same build with A0's
       settings had 2,365. The crossings, host inputs, outputs and scan keep
       theirs, for the reasons the record gives.
     - ``make top-hold-cells``, ``make b0-top-hold-cells`` (run record Hold
       cells of the top by path group, section Release 1.3), with B0's sign-off hold and
       ``make b0-flat-timing`` non-negative at FF.
   * - INT-14
     - The partition's output hold budget was derived twice: A0 counted 11 ps
       of the edge BUFx4 and set -20 ps, B0 10 ps and -21 ps. An A0 output
       with +0.5 ps of hold slack passed A0's budget and failed B0's.
     - minor
     - The specification derives the 11 ps once from the FF library, and A0,
       A1 and B0 all set -20 ps. A0's file changed only in its comment.
     - ``make handoff-sdc-check`` and ``make b0-handoff-sdc-check`` hold the
       hand-off files to the constraints, and the release's sign-off times
       both partitions with them.
   * - INT-15
     - The spare sweep took only squares inside the core, while the die
       reaches about 1.08 um beyond it, and counted a spare flop in use as a
       spare.
     - moderate
     - The sweep takes every square on the die, and a flop that a change took
       into use counts as logic. The placement lays its squares out over the
       die, and every level was laid out again.
     - ``make spare-coverage``, ``make a1-spare-coverage``, ``make
       b0-spare-coverage``, each first rejecting ``spare_corner.def`` and
       ``spare_flop_used.def`` (run record Exact spare coverage, section Release
       1.3 layouts).
   * - INT-16
     - Release figures without a report line: B0's partition port skew of
       32.7 ps and the build times. B0's hand-off constraint check had only
       other corners' files as bad inputs.
     - minor
     - The release 1.2 record quotes the sign-off's port skew line and the
       stage outputs' times. B0's check also rejects a wrong reference pin, a
       dropped crossing uncertainty and a dropped derate at every corner, and
       A0's a dropped derate.
     - ``make b0-handoff-sdc-check`` (27 bad files), ``make
       handoff-sdc-check`` (21 bad files), run record Hand-off constraints at
       every corner, section Bad inputs at every corner.
   * - INT-17
     - The README ran to 480 lines with three release histories.
     - minor
     - The README is a short page with one table of targets and results. Each
       release's history is in its run record.
     - None. Its figures agree with the specification and integration notes.
   * - INT-18
     - The AXI slave took a channel two ``axi_clk`` edges after ``rst_n`` was
       sampled low, with the core side already in reset, because its readies
       followed ``core_ready``, which falls only at A+1.
     - serious
     - The slave also clears its readies at every ``axi_clk`` edge that
       samples ``rst_n`` low at the pin. A0, A1 and B0 share the slave, and
       every level of the three was laid out and signed off again.
     - ``awg_top_tb +test=reset_core``, phase "accesses offered as a core
       reset begins", with the handshake check on every edge, on A0 and A1
       RTL and, through the sign-off's gate-level runs, on their netlists
       (run record Release 1.4).
   * - INT-19
     - CI routed B0's partition and top but proved neither netlist equal to
       B0's RTL, and ran none of B0's simulations or layout checks.
     - moderate
     - CI runs every check of ``make signoff-b0`` that follows the flow.
     - ``make ci`` steps "B0 partition equivalence" to "B0 benches".
   * - INT-20
     - B0's partition shift constraints and its sign-off port budget kept an
       output hold budget of -21 ps after the functional constraints had
       moved to -20 ps.
     - minor
     - Both hold -20 ps, and B0's partition was signed off again.
     - B0's partition sign-off with the budget of -20 ps (run record
       Release 1.4).
