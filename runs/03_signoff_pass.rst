=========================================
Run 03: Metal1 keep-out, sign-off pass
=========================================

Run 03 repeats run 02 with Metal1 closed around the macros (commit
e779128, RTL of commit 7e352b2). The whole sign-off command ran on the
routed GDS with ``--record`` and ended in SIGNOFF PASS: 29 checks passed,
and frozen, rebuilt, levels and faults had nothing to judge. The record
check wrote ``runs/signoff.csv`` and compares later runs with it.

1 Figures
=========

The main figures of the run are listed below.

.. table:: Sign-off figures of run 03

   ====================================  ======================
   Figure                                Value
   ====================================  ======================
   Setup slack, func, slow               +1.075 ns
   Setup slack, func, typical            +2.896 ns
   Setup slack, shift, slow              +7.412 ns
   Hold slack, func and shift, fast      +0.002 ns
   Clock latency, mean at registers      1.546 ns
   Clock skew                            0.176 ns
   Port register skew                    0.072 ns
   Clock slew at typical                 55.6 ps
   Power, sustained workload             87.77 mW
   Static drop, worst rail               0.047% (0.56 mV)
   Placed cells, without fill            61,167
   Cell area                             1,070,171 um2
   Utilization                           58.3%
   Wire length                           3.54 m
   Global route overflow, edges          22 (18 on TopMetal1)
   DRC markers, router violations        0, 0
   Line and branch coverage              98.9%, 96.6%
   Mutants caught, all and control       96.7%, 90.0%
   ====================================  ======================

2 Worst paths
=============

.. code-block:: text

   setup, func, slow (clk)
   1.0747  u_solve.g_lane[0].u_lane.stage1_offset[1] -> stage2_product[26]
   1.0821  u_front.u_column_sums.window_sum2[2] -> u_front.u_window.window_next2[33]
   1.0920  gen_bank[1].u_sram.u_macro -> gen_bank[1].u_sram.read_data[48]

   hold, func and shift, fast (clk)
   0.0021  u_front.u_intake.beat_logs[11] -> gen_bank[1].u_sram.u_macro
   0.0775  u_front.u_intake.beat_logs[13] -> gen_bank[1].u_sram.u_macro

   recovery, func, slow (asynchronous)
   2.4030  u_core_reset.second_stage -> u_record_out.fifo_free[3]

The two tightest hold paths end at line store 1, whose clock arrives late
(section 3). The reset tree still holds long chains of small buffers, which
leave 2.4 ns of recovery slack.

3 Own checks
============

The project's own scripts were run on the routed netlist and database of
this run. All passed but the clock report.

.. table:: Own checks of run 03

   ================================  =========================================================
   Check                             Result
   ================================  =========================================================
   Floorplan and scan targets        23 of 23 items passed
   Shared RTL                        18 shared files, three wrappers a kit, 0 faults
   Scan shift, nine chains           1,345 bits a chain, 0 wrong; lengths 1,088 (1,089) and 659
   Four-state reset simulation       no unknown control output after reset, RTL and netlist
   Trace comparison                  43,008 records of the scenes run match, sky130 against
                                     SG13G2 routed
   Clock report, slow                clk 1.311 to 1.631 ns (0.320 ns), ring_clk 0.872 to
                                     0.992 ns (0.120 ns)
   Clock report, typical             clk 0.831 to 1.042 ns, ring_clk 0.559 to 0.638 ns
   Clock report, fast                clk 0.548 to 0.704 ns, ring_clk 0.369 to 0.424 ns
   SRAM clock order                  missed: line store 1's clock 0.113 ns after its earliest
                                     read-data register at slow (fixed in run 04)
   ================================  =========================================================

The clock report's spread runs from the earliest early arrival to the
latest late one, so it reads wider than the sign-off skew. The clock-tree
hook moves a late macro up its branch when a net of the same polarity with
room under the fanout limit of 8 lies within 150 um. For line store 1 none
does, and a second attempt with a reach of 400 um (not kept) found none
either. The read path of line store 1 still has +1.09 ns of setup.
