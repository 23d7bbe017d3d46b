Release 1.3: B0's top with its crosstalk buffering, hold cells at their cause
===========================================================================

Release 1.3 closes B0's top with the route repair's crosstalk buffering on, as
A0's top has it, repairs B0's hold without padding, derives the partition's
output hold budget once for every revision, extends the spare sweep and the
spare placement to the whole die, adds bad inputs to the hand-off constraint
check, and moves each release's history out of the README.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Effect
   * - Spare placement over the die (``flow/common/spares.tcl``)
     - Every square on the die that holds logic holds a spare gate. Every
       level was laid out again (``spare_coverage_exact.rst``).
   * - Partition ECO keeps 10 ps of setup (``ECO_SETUP_TARGET``, A0)
     - A0's partition, laid out again, missed setup at sign-off by 2.4 ps on
       ``load_valid`` with the ECO's target at 0 ps.
   * - B0's SRAM clock buffers 3 um into the row (``SRAM_BUFFER_INSET``)
     - B0's partition, laid out again, dropped 1.03% of VDD at one SRAM clock
       buffer at the end of a rail.
   * - B0's return merge beside the host side, crosstalk buffering on
     - ``b0_top_closure.rst``, section Release 1.3
   * - B0's hold repair without padding, clock tree margin 5 ps, ECO target
       15 ps, outputs asked for 35 ps more hold in the layout stages
     - ``top_hold_cells.rst``, section Release 1.3
   * - Flat timing and flow results read the constraints again on the
       extracted wires
     - The port budgets' reference pin comes from the extracted clock
       arrivals, as at sign-off.
   * - One output hold budget, -20 ps, at A0, A1 and B0
     - The specification derives the 11 ps of the edge buffer once.
   * - Hand-off constraint check with B0's bad inputs at every corner
     - ``handoff_sdc_check.rst``
   * - Crosstalk reports at the top
     - ``top_coupling_bound.rst``. They fail and are not in the sign-off
       makes.

VERDICTS
