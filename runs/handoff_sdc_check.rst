Hand-off constraints at every corner
====================================

The hand-off folders hold one constraint file for each mode at SS, TT and FF,
and each names as ``-reference_pin`` the clock pin of the register nearest the
mean clock arrival at its corner. The check of release 1.1 timed A0 at FF
alone and compared port slack only. An SS file with a wrong reference pin, or
one without the 41 ps and 28 ps of uncertainty between ``clk`` and
``axi_clk``, would have passed it, because no SS file was ever timed at SS and
no port path crosses between the two clocks.

``make handoff-sdc-check`` now times each level of A0 and A1 at SS, TT and FF,
a session for each corner and constraint file, with that corner's cell
libraries, SRAM or partition views and extracted wires. In each session the
project's constraints of a mode give the reference, and the hand-off file of
that mode and corner must then match it in all of these:

- the setup and hold slack of every port, within 0.5 ps
- the worst setup and hold slack of each ordered pair of clocks, within
  0.5 ps, which carries the uncertainty and derates of the internal paths
- the uncertainty of each pair of clocks, setup and hold, and every
  ``set_timing_derate``, as the project's constraints give them in the session
- every port delay, with its value, clock and reference pin
- every other line (clocks, case analysis, driving cells, loads)

The bad inputs run first, on A0 in the functional mode, and each must fail for
its own reason: at each corner the files of both other corners, an SS file
whose ``smp_valid`` (partition) or ``tx_valid[0]`` (top) counts from the
register that the TT file names, and an SS file of the top with the uncertainty
between the two clocks dropped.

Run
---

The check was run with ``make handoff-sdc-check`` at commit ``0345bba`` on the
hand-off folders of the clean release 1.1 run, both revisions. It passed in
2 min 19 s, with the sessions three at a time at one thread each. About 40 s
of that is make reading the build's content stamps, once for the check and
once for its sessions.

::

   PASS  A0 awg_top ss awg_top.func.sdc against awg_top.func.ss.sdc: 471 ports and 4 clock pairs, setup and hold within 0.5 ps (largest difference 0.000 ps); 940 port delays, 8 uncertainties and 2 derates as the project's
   PASS  A1 awg_partition tt awg_partition.shift.sdc against awg_partition.shift.tt.sdc: 161 ports and 1 clock pairs, setup and hold within 0.5 ps (largest difference 0.000 ps); 320 port delays, 2 uncertainties and 6 derates as the project's
   handoff sdc: PASS, 24 files at their own corner, 15 bad files rejected

Every file gives exactly the slack of the project's constraints at its own
corner.

.. list-table:: Largest slack difference of each file at its own corner (both modes, A0 and A1)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - SS
     - TT
     - FF
   * - ``awg_partition``
     - 0.000 ps
     - 0.000 ps
     - 0.000 ps
   * - ``awg_top``
     - 0.000 ps
     - 0.000 ps
     - 0.000 ps

Read at another corner, every file names other reference pins for all of its
port delays (320 at the partition, 940 at the top) and moves port slack as
below, in A0's functional mode.

.. list-table:: Largest port slack difference of another corner's file
   :header-rows: 1
   :widths: 16 16 34 34

   * - Timed at
     - File of
     - ``awg_partition``
     - ``awg_top``
   * - SS
     - TT
     - 24.7 ps (hold, ``smp_tag[3]``)
     - 18.9 ps (setup, ``tx_data[113]``)
   * - SS
     - FF
     - 30.9 ps (hold, ``smp_frame``)
     - 12.2 ps (hold, ``scan_out[75]``)
   * - TT
     - SS
     - 19.8 ps (setup, ``smp_tag[1]``)
     - 15.5 ps (hold, ``scan_out[36]``)
   * - TT
     - FF
     - 18.3 ps (hold, ``scan_out[4]``)
     - 15.9 ps (hold, ``scan_out[38]``)
   * - FF
     - SS
     - 20.0 ps (setup, ``smp_frame``)
     - 7.6 ps (setup, ``scan_out[73]``)
   * - FF
     - TT
     - 14.6 ps (hold, ``scan_out[4]``)
     - 13.8 ps (setup, ``scan_out[30]``)

The FF row of the SS files repeats the 20.0 ps and 7.6 ps of the release 1.1
run. At FF the SS file reports hold on the top's ``tx_*`` outputs from 7.6 ps
worse to 5.1 ps better than the project's constraints, port by port. The
faulty files failed as required:

::

   FAIL  A0 awg_top ss awg_top.func.sdc against awg_top.func.reference.sdc: 2 port delays name another reference pin, first the output delay -max of tx_valid[0] (u_distribution.load_valid_s1[3]$_SDFF_PP0_/CLK against u_distribution.partition_ctrl_enable[112]$_DFF_P_/CLK)
   FAIL  A0 awg_top ss awg_top.func.sdc against awg_top.func.crossing.sdc: 4 clock pair checks differ by more than 0.5 ps, largest 20.000 ps (setup at axi_clk to clk)
   FAIL  A0 awg_top ss awg_top.func.sdc against awg_top.func.crossing.sdc: 4 clock uncertainties differ: hold axi_clk to clk 8.0 against 28.0 ps, setup axi_clk to clk 21.0 against 41.0 ps, hold clk to axi_clk 8.0 against 28.0 ps, setup clk to axi_clk 21.0 against 41.0 ps

The file without the crossing uncertainty gives every port the project's
slack, so the old check could not have seen it.

.. list-table:: The check before and after
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Release 1.1
     - Now
   * - Corners
     - FF
     - SS, TT and FF, a session each
   * - Revisions
     - A0
     - A0 and A1
   * - Compared
     - port slack
     - port slack, clock pair slack, uncertainty of each clock pair,
       derates, port delays with their clocks and reference pins, other lines
   * - Bad inputs
     - SS files at FF, a cut slack file
     - both other corners' files at each corner, a wrong reference pin at SS
       at each level, the crossing uncertainty dropped at SS, a cut slack
       file
   * - Sessions
     - 12 at four threads
     - 63 at one thread, three at a time
   * - Run time
     - about 30 s, without make's reading
     - 2 min 19 s, about 1 min 40 s without make's reading

Bad inputs at every corner
--------------------------

For release 1.3 the bad inputs cover B0 as well, and each must fail for its
own reason, which the check greps from its report:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Bad input
     - Where
     - Must fail with
   * - Each other corner's functional file
     - A0 and B0, both levels, each corner
     - port delays naming another reference pin
   * - A file without one derate (the partition's late SRAM derate, the
       top's late derate)
     - A0 and B0, both levels, each corner
     - the derate missing against the project's session, and against the
       project's constraint file
   * - A wrong reference pin on one port (``smp_valid``, ``tx_valid[0]``)
     - A0 at SS, B0 at each corner, both levels
     - port delays naming another reference pin
   * - The top's file without the uncertainty between its clocks
     - A0 at SS, B0 at each corner
     - the clock uncertainties and the clock pair checks differing
   * - The partition's SS file without its SRAM derate on both sides
     - A0
     - only against the project's constraint file

The wrong reference pin is the one that the next corner's file names for the
port. B0's top names the same pin for ``tx_valid[0]`` at SS and TT, so at SS
the fault takes the FF file's pin. The derate is also compared with the
project's own constraint file, so that a derate that the writer lost on both
sides still fails.

On the release 1.3 builds in a working checkout at ``1367f41`` with the
release's changes not yet committed, ``make handoff-sdc-check`` passed 24
files of A0 and A1 at their own corners with 21 bad files rejected, and ``make
b0-handoff-sdc-check`` passed B0's 12 files with 27 bad files rejected. Two
lines of B0's bad-input log:

.. code-block:: text

   handoff sdc: 27 bad files rejected, each for its own reason
   handoff sdc: B0 PASS, 12 files at their own corner, 27 bad files rejected

Not checked
-----------

The bad inputs are A0's and B0's functional files. A1's files and the shift
files are checked at their own corners only, because they come from the same writer and
session script. The uncertainty, derates and port delays are compared as the
router's timer writes the project's constraints back out, which is also how
the hand-off files were written. A fault of that writer shared by both sides
would not show there, but the clock pair slack, which is timed, would show a
lost uncertainty or derate. The files were read by the router's timer only,
not by another timing tool. The SRAMs still have a typical view only at every
corner.
