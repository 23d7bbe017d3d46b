Sign-off of revision A0
=======================

Revision A0 was signed off by ``make signoff`` from a clean checkout, with an
empty build folder: both levels were built to GDS, the sign-off command ran
whole on the partition and then on the top on seven cores, and the project's
own checks followed. The first such run, at commit ``c822414``, gave SIGNOFF
PASS at both levels. Its top GDS still held the DEF's placement regions on a
layer that the kit does not name, which the A0-to-A1 comparison then refused,
so the GDS writer left them out from commit ``36102c3`` on and the whole run
was made again at commit ``49c0540``.

.. list-table:: Whole runs
   :header-rows: 1
   :widths: 16 16 18 50

   * - Commit
     - Level
     - Verdict
     - Run time and notes
   * - ``c822414``
     - ``awg_partition``
     - SIGNOFF PASS
     - 28 checks pass, about 9 minutes
   * - ``c822414``
     - ``awg_top``
     - SIGNOFF PASS
     - 29 checks pass, about 31 minutes, 19 of them in the design-rule deck
   * - ``49c0540``
     - ``awg_partition``
     - SIGNOFF PASS
     - 28 checks pass, about 10 minutes, the same figures
   * - ``49c0540``
     - ``awg_top``
     - SIGNOFF PASS
     - 29 checks pass, about 32 minutes, the same figures

The verdict lines of both runs were the same:

.. code-block:: text

   SIGNOFF PASS awg_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS awg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, ``c822414`` and ``49c0540``
     - ``awg_partition``
     - ``awg_top``
   * - Setup WNS, functional mode at SS
     - +20.9 ps
     - +11.6 ps, ``trig_set[0]`` to ``u_sequencer.trig_set_q[0]``
   * - Hold WNS, functional mode at FF
     - +9.6 ps
     - +9.4 ps, inside the distribution's scan chain
   * - Output setup and hold at SS and FF
     - met
     - +151.0 ps setup on ``tx_frame[3]``, +54.9 ps hold on ``s_axi_rdata[25]``
   * - Port-register skew
     - 
     - 7.8 ps at TT (at most 35.5 ps on ``clk``), 0.8 ps on ``axi_clk``
   * - Clock slew at TT
     - 29.6 ps
     - 28.0 ps (at most 60 ps)
   * - Static IR drop
     - 0.67% at 102.3 mW
     - 1.86% at 824.9 mW (at most 2.0%), at the channel clock repeater
       ``clk_south_3_branch_1``
   * - Die area
     - 28,162 um2 (at most 28,170)
     - 260,420 um2 (at most 272,000)
   * - Legal placement
     - clean
     - clean, taps within 12.42 um of every cell (at most 30 um)
   * - Design rules, 258 rules
     - pass on 60 of 297 windows; 24,867 markers in 11 rules that stock
       blocks break too, not judged
     - pass on 534 of 2,670 windows; 139,969 markers in 14 rules that stock
       blocks break too, not judged

The top's IR drop has most of its limit in use. Its worst point is a channel
clock repeater half way down a channel, whose rows reach the grid only through
the channel's M5 supply pair.

Project's own checks
--------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - Flat timing (``make flat-timing``)
     - setup +14.1 ps at SS, hold +9.9 ps at FF in the functional mode, both
       inside the partition; shift mode setup +7,494 ps and hold +9.9 ps
   * - Clock across levels (``make clock-levels``)
     - pass: ``clk`` +2.4 ps and ``axi_clk`` +17.7 ps from the partitions'
       leaves at SS, +6.0 and +6.5 ps at FF; skew 39.7 ps at SS and 23.7 ps
       at FF over 61,580 registers; latest clock pin 526.7 ps at SS
   * - Spare coverage (``make spare-coverage``)
     - pass: partition 1,798 squares of logic, top 32, none without a spare
       gate
   * - Top floorplan (``make top-check``)
     - 11 of 11 pass; the DEF with one inverter moved into a channel fails
   * - DR-5 (``make dr5-bench dr5-bad``)
     - twelve top runs pass with the assertion; the forced second action
       fails on it
   * - A1 trials (``make a1-trial``)
     - pass: rounding 1 spare tie-high, +83.9 ps setup at SS and +88.3 ps
       hold at FF; busy gate 3 spares, +30.6 ps and +31.6 ps; no cell moved,
       no router violation
   * - Equivalence, scan shift and four-state simulation of each level
     - EQUIVALENT at both levels; every chain of both levels shifts; no
       control output unknown after reset

Flat timing, five worst ends
----------------------------

Both final netlists were linked with their extracted wires, each partition
copy reading its own, in a session for each corner (``make flat-timing`` on
the build of commit ``90d3023``'s flow, which the whole run rebuilt without a
change). A path of the eight partition copies counts once.

.. code-block:: text

   Setup, functional mode, SS
      14.1  u_partition_1/u_farrow.sample_out[6]$_DFF_P_/QN -> u_partition_1/u_predistorter.square_sum_p1[18]$_DFF_P_/D
      18.2  trig_set[0] -> u_sequencer.trig_set_q[0]$_DFF_P_/D
      19.5  u_partition_1/u_farrow.sample_out[0]$_DFF_P_/QN -> u_partition_1/u_predistorter.square_sum_p1[17]$_DFF_P_/D
      21.5  u_partition_3/u_predistorter.side[655]$_DFF_P_/QN -> u_partition_3/u_predistorter.g_product[2].g_used.sum_p5[18]$_DFF_P_/D
      26.0  u_partition_7/u_predistorter.side[655]$_DFF_P_/QN -> u_partition_7/u_predistorter.g_product[2].g_used.sum_p5[12]$_DFF_P_/D

   Hold, functional mode, FF
       9.9  u_distribution.rdata_s1[151]$_DFF_P_/QN -> u_distribution.rdata_s1[156]$_DFF_P_/SI
       9.9  u_partition_0/u_predistorter.x3_p4[11]$_DFF_P_/QN -> u_partition_0/u_predistorter.basis_line[183]$_DFF_P_/SI
      10.0  u_distribution.rdata_s1[20]$_DFF_P_/QN -> u_distribution.rdata_s1[12]$_DFF_P_/SI
      10.0  u_partition_0/u_farrow.t0_s7[9]$_DFF_P_/QN -> u_partition_0/u_farrow.carry_s8[14]$_DFF_P_/SI
      10.2  u_partition_1/u_farrow.fraction[10]$_DFF_P_/QN -> u_partition_1/u_farrow.sum_s2[11]$_DFF_P_/SI

   Hold, functional mode, SS
      21.6  u_distribution.load_addr_s1[6]$_DFF_P_/QN -> u_distribution.load_valid_s1[4]$_SDFF_PP0_/SI
      24.4  u_distribution.load_wdata_s1[19]$_DFF_P_/QN -> u_distribution.load_rdata[20]$_DFF_P_/SI
      24.9  u_partition_6/u_predistorter.basis_line[724]$_DFF_P_/QN -> u_partition_6/u_predistorter.basis_line[592]$_DFF_P_/SI
      26.1  u_partition_6/u_farrow.sample_out[10]$_DFF_P_/QN -> u_partition_6/u_farrow.carry_s6[5]$_DFF_P_/SI
      26.4  u_distribution.rdata_s1[151]$_DFF_P_/QN -> u_distribution.rdata_s1[156]$_DFF_P_/SI

   Setup, functional mode, FF
     177.2  u_partition_6/u_sample_memory.g_sram[4].u_sram.u_macro/rd_out[6] -> u_partition_6/load_rdata[6]$_DFF_P_/D
     185.7  u_partition_2/u_sample_memory.g_sram[7].u_sram.u_macro/rd_out[93] -> u_partition_2/load_rdata[29]$_DFF_P_/D
     189.9  u_partition_4/u_sample_memory.g_sram[4].u_sram.u_macro/rd_out[6] -> u_partition_4/u_sample_memory.sample[6]$_DFF_P_/D
     206.4  u_partition_6/u_sample_memory.g_sram[2].u_sram.u_macro/rd_out[26] -> u_partition_6/load_rdata[26]$_DFF_P_/D
     206.6  u_partition_2/u_sample_memory.g_sram[7].u_sram.u_macro/rd_out[125] -> u_partition_2/u_sample_memory.sample[13]$_DFF_P_/D

The worst hold ends lie on scan inputs, whose functional data path is the
previous flop of the chain, and the worst setup ends inside the partition's
interpolator-to-predistorter stage, which flat timing reads as the partition
alone does.

Not checked
-----------

The sign-off command ran the design-rule deck on a sample of a fifth of each
die's windows, as it does by default, and traced LVS to the cells' pins, since
the kit has no LVS deck. The SRAMs are timed by typical views only. Flat timing uses
the flow's own extraction, not the sign-off command's.
