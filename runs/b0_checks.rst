Own checks of revision B0
=========================

Revision B0 is signed off by ``make signoff-b0`` (``flow/b0_signoff.mk``). It
builds both B0 levels to GDS and hand-off folders, runs the sign-off command
whole on ``signoff/awg_partition_b0.toml`` and then on
``signoff/awg_top_b0.toml``, one run at a time, and then runs B0's own checks
and ``make b0-bench``. Each own check is A0's check with B0's folders, sources
and constraints given as settings, and each first runs a bad input that must
fail. ``make signoff`` still signs off A0 and A1 of the release and is
unchanged.

B0's top now takes the views of B0's own partition by default
(``build/awg_top_b0/views``, written by ``make b0-top-views`` from
``build/awg_partition_b0/7_final.odb``). For a study, set
``B0_TOP_VIEWS=$(B0_TOP_STUDY_VIEWS)``, which are release 1.1's partition
views in ``build/awg_top/views``. The top's GDS then merges release 1.1's
partition GDS as well, so that abstract and layout always come from the same
partition.

Checks and their bad inputs
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Check
     - Target
     - Bad input, which must fail
   * - Equivalence with B0's RTL
     - ``b0-partition-equiv``, ``b0-top-equiv``
     - the same netlist against B0's list with A0's tie-low (partition) or
       A0's frozen ``rtl/awg_sequencer.sv`` (top), which must end
       NOT-EQUIVALENT (exit 1)
   * - Scan shift
     - ``b0-partition-scan-sim``, ``b0-top-scan-sim``
     - the final netlist with the clock pin of one output register
       (``smp_valid``, ``tx_valid[0]``) tied low, which must fail in the
       shift and not in the chain trace
   * - Four-state simulation
     - ``b0-partition-xcheck``, ``b0-top-xcheck``
     - the same register with its data pin unknown, which must fail in the
       netlist run
   * - Flat timing, both modes at SS and FF
     - ``b0-flat-timing``
     - A0's bad result file. B0's figures are held to an empty pending list,
       so that no row can excuse a negative slack.
   * - Clock across both levels
     - ``b0-clock-levels``
     - A0's skew, port register and cut cases
   * - Spare coverage, exact rule
     - ``b0-spare-coverage``
     - A0's bare and between-lattice cases, and B0's final top DEF with the
       spare gates round a channel repeater removed
   * - Flow results against ``signoff/pending``
     - ``b0-flow-results``
     - A0's bad result file. Rows are named by level, for example
       ``flow_setup_awg_partition_b0``.
   * - Top floorplan
     - ``b0-top-check``
     - the placed DEF with one logic cell moved into a channel
   * - Hand-off constraints at SS, TT and FF
     - ``b0-handoff-sdc-check``
     - at each corner the functional files of the other two corners, which
       must fail on their reference pins
   * - Bump plan
     - ``b0-bump-plan-check`` (from commit ``00cce76``; ``bump-plan-check``
       against A0's grid before it)
     - the committed feed points on B0's grid built again with its M9 straps
       shifted by half their pitch

The hand-off folders are ``build/handoff/B0/awg_partition`` and
``build/handoff/B0/awg_top`` (``make b0-handoff``), each corner's constraints
written in a session of its own.

What was run
------------

B0's partition has no final database yet: its route stage stops on
global-route overflow (the partition timing study of B0, section Clock tree
and global route), so every check that reads the partition's final layout,
netlist or views waits for it. The top checks were run on B0's top built with
release 1.1's partition views. The copy of the study's top in the build folder
was placed before the exact spare placement, so the top was first rebuilt from
synthesis with the current flow::

   make b0-top-check b0-top-gds b0-top-handoff B0_TOP_VIEWS=build/awg_top/views

at commit ``eefbbe4``, with ``-o`` on release 1.1's partition views and GDS so
that they were taken as they stand. It took 4 min 49 s at four threads. The
finish stage gave +23.7 ps of setup at SS and +9.6 ps of hold at FF, with no
router violation. The checks ran at commits ``eefbbe4`` to ``a46cc0f`` on that
build, each with the study views.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Check
     - Result
     - Bad input
   * - Top GDS (``b0-top-gds``)
     - written, 145 MB, release 1.1's partition GDS merged, 820 pin shapes
       copied
     - none
   * - Top equivalence
     - EQUIVALENT, 217 outputs and 776 partition pins compared, proof 3 s
     - NOT-EQUIVALENT at ``u_partition_0.fire_start``, proof 8 s
   * - Partition equivalence
     - EQUIVALENT on ``6_1_global``, proof 16 s
     - NOT-EQUIVALENT
   * - Top scan shift
     - pass in 4.0 s, release 1.1's partition netlist inside
     - fails in the shift
   * - Top four-state
     - pass, RTL and netlist from X
     - ``tx_valid`` never known
   * - Partition scan shift and four-state
     - pass, on release 1.1's final partition netlist with B0's sources, to
       try the targets only
     - fail in the shift, ``smp_valid`` never known
   * - Flat timing
     - FAIL: functional setup at SS -28.1 ps over 1,896 ends, all five worst
       inside partition copies; hold at FF +7.1 ps; every other figure
       positive
     - rejected
   * - Clock across levels
     - pass: ``clk`` -6.4 ps and ``axi_clk`` +1.2 ps from the partitions'
       leaves at SS, -0.2 and -10.6 ps at FF; port registers within 15.3 ps;
       skew 83.3 ps at SS and 36.1 ps at FF over 61,376 registers
     - all three rejected
   * - Spare coverage
     - top PASS, 11,629 logic cells, spares 9.82% of the cell area; the
       study's partition at ``6_1_global`` FAIL, 1,397,724,967 of
       60,531,876,624 squares of logic bare
     - all three rejected
   * - Flow results
     - top at ``7_final`` pass (+23.7 ps setup, 0 unrouted nets, 0 router
       violations); partition at ``6_1_global`` FAIL, setup -11.9 ps on the
       check's global route, not routed
     - rejected
   * - Top floorplan
     - 11 of 11 pass
     - keep-outs fail
   * - Top hand-off folder and constraints
     - 17 files with ``SHA256SUMS``; 6 of 6 files pass at their own corner,
       largest difference 0.000 ps
     - 6 of 6 rejected on their reference pins
   * - Early sign-off
     - SIGNOFF PARTIAL with 5 of 5 checks passed at both levels, the
       partition on the study's placed DEF (2 min 25 s with the DEF written)
     - none
   * - Bump plan
     - pass
     - rejected
   * - Lock, design and bench (CI steps)
     - partition 15 of 15 bench items in 51 s, top 16 of 16 in 173 s; channel
       rate 93.844 MS/s, trigger latency 44 cycles, spread 0
     - ``b0-bench-bad`` was not run here

B0's partition was then placed again with the current placement stage and
carried to its route stage (``make b0-partition-route`` at commit
``1455200``, placement, clock tree and global route in 3 min 52 s at six
threads). The route stage still stops, now with one gcell edge over capacity
instead of six, after its repair gave +1.8 ps of setup at SS and +10.1 ps of
hold at FF. The partition checks were run on that ``6_1_global`` database,
the simulations on its netlist (``B0_SIM_PARTITION_NETLIST``):

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Check
     - Result on B0's partition at ``6_1_global``
     - Bad input
   * - Equivalence
     - EQUIVALENT, proof 17 s
     - NOT-EQUIVALENT, proof 53 s
   * - Scan shift and four-state
     - pass, 1.3 s and 0.5 s
     - fail in the shift, ``smp_valid`` never known
   * - Spare coverage
     - PASS, 36,852 logic cells, spares 1.78% of the cell area
     - not run again
   * - Flow results
     - FAIL, setup -26.8 ps on the check's own global route, not routed
     - rejected
   * - B0 bench (``make b0-bench``)
     - pass, 15 partition and 16 top items, 5 min 15 s with the bad input
     - the ties fail on the stream with A0's tie-low

The flat timing failure is expected on these views. Release 1.1's partition
was closed at 709 ps with +14.9 ps, and at 666 ps its own paths lose the 43 ps
of period, which gives -28.1 ps. The same check on B0's own partition is the
one that counts.

The spare coverage of the study's partition failed because that partition was
placed at ``17ba2c7``, before the spare placement was held to every 30 um
square. Placed again by the current stage it passes. Before its rebuild the
study's top failed the same way (335 logic cells in bare squares), and the
rebuilt top passes.

B0's partition is close at the route stage. Its repair leaves +1.8 ps of
setup at SS, and the flow results check, which routes the saved database
globally again, finds -26.8 ps. The partition's sign-off slack is therefore
not known until detailed routing and the finish stage run.

Not run
-------

- ``make signoff-b0`` as a whole, and both B0 sign-off runs, which wait for B0's
  partition to route and are run one at a time elsewhere.
- ``b0-partition-gds``, the partition's hand-off folder, the partition half of
  the hand-off constraint check, the top's views of B0's partition
  (``b0-top-views``), and every top check on those views.
- Spare coverage, scan shift and four-state simulation of B0's final
  partition (they ran on ``6_1_global``), and flat timing and the clock check
  on B0's partition.
- ``make ci`` as a whole. The B0 steps were tried one at a time where their
  inputs exist (``B0 partition function``, ``B0 top function``) and wired with
  ``make -n``. The B0 partition flow step will fail at the route stage until
  the congestion fix lands, and the steps that read it fail with it.

CI
--

``make ci`` adds eight steps: ``B0 partition placement``, ``B0 partition
flow`` (clock tree, routing, finish and GDS), ``B0 top flow`` (B0's partition
views, the placed top's floorplan check and the top through GDS), the lock,
design and bench checks of each level, the early sign-off of each placed DEF,
and the flow results of B0's last stages. The B0 partition starts with A0's,
its early sign-off follows its placement, and B0's top follows B0's partition.
Their run time is estimated, not measured. Here the top flow took 4 min 49 s,
the partition from placement to global route 3 min 52 s, the early sign-off
runs about 2 minutes each and the bench steps 1 and 3 minutes. With the
partition's synthesis, detailed routing and finish added, B0's longest chain
should come to about 17 minutes against A0's 21. The added steps come to about
22 minutes of step time over four runners, which puts the whole run near 27
minutes, within the 40 that are allowed. A whole run must confirm this once
B0's partition routes.
