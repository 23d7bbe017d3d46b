Surviving mutants
=================

The mutant check of the sign-off command draws mutants from the partition
RTL and from the top RTL and runs the twelve bench runs of each level against
every one. Both levels passed their bars, but ten mutants survived: three at
the partition level and seven at the top level. Each of them was read against
the RTL and the specification to decide whether a legal stimulus can make an
output differ from what the specification requires. Where it can, the bench
was strengthened until the mutant fails. Where it cannot, the reason is given
below.

Verdicts
--------

The number is the mutant's number in the ``mutants.csv`` of its level.

.. list-table::
   :header-rows: 1
   :widths: 8 34 14 44

   * - Number
     - Change
     - Verdict
     - Reason or killing run
   * - P15
     - Sample memory, ``write_now`` stuck at 1 in the chip enable of SRAM 1
     - Not observable
     - SRAM 1 is read at the host word whenever the host address points at it.
       The read of a read-modify-write is repeated at the same address, and no
       register takes SRAM 1 data at the edges where the extra read lands.
   * - P94
     - Coefficient memory, ``read_grant`` stuck at 1 in the bank chip enable
     - Not observable
     - The host bank is read at the host word in every cycle the lane leaves
       free. The lane register and the host merge sample the bank output one
       edge after their own read, before an extra read can change it.
   * - P97
     - Coefficient memory, ``state == IDLE`` stuck at 0 in ``read_grant``
     - Not observable
     - Every coefficient access passes through ``READ`` and takes one cycle
       more. The specification only bounds ``load_done`` to 15 cycles after
       ``load_valid``, and the longer access stays well inside the bound.
   * - T15
     - Partition 1, sample SRAM 7, ``addr[7]`` stuck at 1
     - Killed
     - ``+test=host +seed=1``, phase "one word in every channel". It writes one
       word at the same index of all 128 channels and reads them back, so
       channel 14 of partition 1 returns the word of channel 15.
   * - T24
     - Partition 4, predistorter, majority bit 25 of the order-2 lag-0
       product tree stuck at 0 for ``x & z``
     - Not observable
     - The multiplier of that tree is the square basis ``(u * u) >>> 15``,
       which never exceeds 0x8000. A bit-level model of the tree found no
       operand pair that reaches the fault in 600,000 random legal pairs and
       in every legal multiplier with six extreme kernels. Over 40,000 random
       pairs with any 16-bit multiplier, every hit had a multiplier of 0xD389
       or more.
   * - T90
     - Partition 4, lane control, reset of ``round`` removed
     - Not observable
     - ``round`` is only used while the lane is active, and every firing
       starts with ``fire_start``, which loads 0 into ``round`` at the same
       edge as it sets ``active``.
   * - T103
     - Partition 1, lane control, ``!rst_n || fire_start`` stuck at 0 in the
       datapath clock enable
     - Not observable
     - The datapath clock skips the edge at which ``active`` rises and runs
       on the reset. None of the gated registers has a reset, and the edge
       that is skipped would only move stale data that the history flags and
       the output valid mask.
   * - T104
     - Partition 7, lane control, ``!rst_n`` stuck at 0 in the datapath clock
       enable
     - Not observable
     - The gated registers have no reset, so stopping their clock during a
       core reset leaves only stale data that no valid output uses.
   * - T105
     - AXI slave, ``write_cut`` not set when the link to the core is lost
     - Killed
     - ``+test=reset_core +seed=8``, phase "writes split by a core reset". A
       write whose address is accepted before a core reset and whose data
       follows after it must end with SLVERR, and the mutant answers OKAY.
   * - T106
     - Partition 6, coefficient memory, ``state == IDLE`` stuck at 1 in
       ``read_grant``
     - Not observable
     - ``read_grant`` is then also raised in ``CAPTURE`` and ``WRITE`` while
       the host request is held. That only repeats the read of the host word,
       and the state machine ignores ``read_grant`` outside ``IDLE`` and
       ``READ``.

Bench changes
-------------

The top testbench was changed in two places:

* The host test writes a distinct word at one index in every channel of
  every partition and reads all of them back, so that two channels sharing an
  SRAM are told apart in every partition.
* The core reset test ends with six writes whose ``WVALID`` is held back until
  a core reset has passed. The response check now requires SLVERR for every
  write that a whole core reset separates into its address and data
  handshakes, where it accepted OKAY before.

The partition testbench and the case generators are unchanged. A change of
the top case generator to full-range random kernels in all eight partitions
was tried against mutant T24 and dropped, because no run failed with it.

Checks
------

Each new phase was run with the mutant check's own mutated netlist, in a
Verilator build of the changed testbench, against the mutant it targets, all
other surviving top mutants and the unmutated netlist. Mutants T15 and T105
then fail in exactly the run named above, and all twelve runs pass on the
unmutated netlist. Both changed runs (``host`` and ``reset_core``) also pass
on the RTL in the simulator.

The mutant check was then repeated at both levels with
``signoff run signoff/awg_partition.toml --only bench,mutants,coverage`` and
the same for ``signoff/awg_top.toml``:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Level
     - Draw
     - Before
     - After
   * - Partition
     - all
     - 29 of 30 caught (96.667 %)
     - 29 of 30 caught (96.667 %)
   * - Partition
     - control
     - 18 of 20 caught (90 %)
     - 18 of 20 caught (90 %)
   * - Top
     - all
     - 28 of 30 caught (93.333 %)
     - 29 of 30 caught (96.667 %)
   * - Top
     - control
     - 15 of 20 caught (75 %)
     - 16 of 20 caught (80 %)

The verdict lines of the final runs were::

   PASS  bench        15 of 15 items passed, 22 s
   PASS  coverage     3 of 3 items passed, 23 s
   PASS  mutants      2 of 2 items passed, 62 s
   SIGNOFF PARTIAL awg_partition (not signed off): 3 passed

   PASS  bench        16 of 16 items passed, 71 s
   PASS  coverage     3 of 3 items passed, 87 s
   PASS  mutants      2 of 2 items passed, 357 s
   SIGNOFF PARTIAL awg_top (not signed off): 3 passed

After these runs the declaration of ``w_hold`` was moved above the comment of
``axi_write``, and the top bench check passed again (16 of 16 items).

The twelve partition runs take 0.54 s together in Verilator and the twelve top
runs 5.2 s, of which ``status`` takes 1.6 s.

What is left
------------

Eight survivors stay, and none of them can be seen at the ports with legal
stimulus. Their verdicts rest on reading the RTL and on the bench runs that
pass with them, and the verdict on T24 also on a model of the tree. None of
them was proved formally. The other ten top runs were not repeated
in the simulator, because their stimulus did not change.
