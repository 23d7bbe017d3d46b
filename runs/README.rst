Runs
====

``runs.csv`` holds one row for each run that reached a stage worth comparing:
the stage reached, setup WNS and TNS at SS, hold WNS, global-route overflow in
tracks, router violations and area. Hold is at SS with ideal clocks before the
clock tree and at FF from the routed stage on. An empty field was not
measured in that run. The records beside it describe the runs that decided
something:

- ``partition_macro_arrangement.rst``: rows against columns of sample SRAMs
- ``partition_backend.rst``: the partition's clock tree, routing and sign-off
- ``top_backend.rst``: the top's first clock trees, routing and GDS
- ``top_clock.rst``: the top's clock built from the floorplan, and the channel
  rows
- ``signoff_a0.rst``: the whole sign-off runs of revision A0 and the project's
  own checks
- ``signoff_a1.rst``: the whole sign-off runs of revision A1, its equivalence
  and the A0-to-A1 layout comparison
- ``release_1_0.rst``: the clean ``make signoff`` of release 1.0, both
  revisions at both levels, and every own check that it ran
- ``top_power_grid.rst``: the top's static drop fed at its bumps, before and
  after the M8 straps across the partitions
- ``clock_pin_skew.rst``: the crossings between the two clocks with the skew
  budget between their pins
- ``release_1_1.rst``: the clean ``make signoff`` of release 1.1
- ``release_1_2.rst``: the clean sign-off of release 1.2, the new A0 and
  revision B0
- ``ci_timing.rst``: the run times of ``make ci`` one step after another and
  side by side, and the pictures drawn again from the release 1.1 GDS
- ``handoff_sdc_check.rst``: the hand-off constraints of both revisions
  checked at SS, TT and FF, with their uncertainty, derates and reference pins
- ``top_bump_pitch.rst``: the top's static drop fed from coarser bump plans,
  and the largest pitch that keeps it within its share
- ``mutant_survivors.rst``: the mutants that the benches do not catch, and why
- ``spare_coverage_exact.rst``: the spare coverage of every 30 um square on
  release 1.1's layouts, and the spare placement that meets it
- ``b0_partition_study.rst``: the partition of revision B0 placed at 666 ps,
  slack by register stage and the RTL iterations, with its stage reports in
  ``b0_partition/``
- ``b0_top_study.rst``: revision B0's top at 666 ps, placed and carried to
  the finish stage on release 1.1's partition views, by register and port group
- ``partition_congestion.rst``: the global route overflow at the channel mouths
  of A0 and B0, the placement blockage that clears it, and both partitions
  routed to GDS
- ``b0_checks.rst``: B0's own checks and their bad inputs, what ran on the
  top built with release 1.1's partition views and what waits for B0's
  partition
- ``b0_top_closure.rst``: revision B0's top on B0's own partition views, the
  route stage's crosstalk buffering that stopped it, the checks on the closed
  top, and for release 1.3 the return merge held beside the host side with
  the buffering on again
- ``top_coupling_bound.rst``: the tops timed with their coupling counted twice
  late and left out early, and with the router's crosstalk estimate with
  timing windows, and three trials on B0's final top that did not close them
- ``top_hold_cells.rst``: the tops' hold cells by path group with each group's
  cause, and B0's count after each fix of release 1.3
- ``release_1_3.rst``: the clean sign-off of release 1.3 against release
  1.2's figures
- ``release_1_4.rst``: the clean sign-off of release 1.4, the AXI slave's
  fix at every level of A0, A1 and B0, against release 1.3's figures

``signoff.csv`` holds the figures that each recorded sign-off run wrote, and
``xor/`` the reports of the A0-to-A1 layout comparison that ``make signoff``
copies there (``make xor-record``).
