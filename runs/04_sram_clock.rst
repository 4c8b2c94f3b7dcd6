=========================================
Run 04: SRAM clocks on their whole branch
=========================================

Run 03 passed the sign-off command, but the clock report found line store
1's clock 0.113 ns after its earliest read-data register at the slow
corner (0.02 to 0.05 ns at the other corners), against the rule of the
specification, section 5.3. The tightest hold paths of run 03, 2 ps at the
fast corner, also ended at that macro's inputs.

1 Cause and fix
===============

The clock-tree hook moves a macro that leads its read registers by less
than 0.1 ns up its own branch, to a net of the same polarity with room
under the fanout limit of 8, driven from within a reach. Line store 1
lies at the west edge, and its branch climbs towards the spine, so at a
reach of 150 um, and again at 400 um in a trial, no net served. At a reach
of 2,000 um (commit d26bb4c) the macro hangs on ``clknet_4_2_0_clk``, four
levels up, with no new cell. Only the clock tree and later stages were run
again, on the placement of run 03.

2 Result
========

The whole sign-off command, run with ``--record``, gave SIGNOFF PASS with
29 checks passed. Every own check passed on the same layout.

.. table:: Run 03 against run 04

   ====================================  ==============  ==============
   Figure                                Run 03          Run 04
   ====================================  ==============  ==============
   Setup slack, func, slow               +1.075 ns       +0.699 ns
   Setup slack, shift, slow              +7.412 ns       +7.410 ns
   Hold slack, fast                      +0.002 ns       +0.075 ns
   Clock skew (sign-off)                 0.176 ns        0.252 ns
   Port register skew                    0.072 ns        0.095 ns
   Line store 1 lead, slow               -0.113 ns       +0.383 ns
   Least macro lead, slow / fast         -0.113 / -0.05  +0.141 / +0.056
   Power, workload                       87.77 mW        87.78 mW
   Static drop, worst rail               0.047%          0.064%
   Placed cells                          61,167          61,187
   Global route overflow, edges          22              28
   DRC markers                           0               0
   ====================================  ==============  ==============

Setup slack fell because the clock tree's spread grew, while the worst
path moved to the window's sums:

.. code-block:: text

   setup, func, slow (clk)
   0.6987  u_front.u_column_sums.window_sum2[2] -> u_front.u_window.window_next2[31]

   hold, func, fast (clk)
   0.0751  u_front.u_intake.beat_logs[16] -> gen_bank[2].u_sram.u_macro

3 Own checks
============

.. table:: Own checks of run 04

   ================================  =========================================================
   Check                             Result
   ================================  =========================================================
   Floorplan and scan targets        23 of 23 items passed
   Shared RTL                        18 shared files, three wrappers a kit, 0 faults
   Scan shift, nine chains           pass, 0 wrong bits
   Four-state reset simulation       pass, RTL and routed netlist
   Trace comparison                  43,008 records of the scenes run match
   Clock report, slow                clk 1.317 to 1.709 ns, ring_clk 0.871 to 0.991 ns, pass
   Clock report, typical             clk 0.840 to 1.080 ns, ring_clk 0.559 to 0.637 ns, pass
   Clock report, fast                clk 0.562 to 0.717 ns, ring_clk 0.369 to 0.424 ns, pass
   ================================  =========================================================

The long macro clock wire was not checked for electromigration; the
sign-off electrical check holds its slew and capacitance.
