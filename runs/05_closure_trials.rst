=========================================
Run 05: closure trials at global route
=========================================

Run 04 passed sign-off, but global routing ended with 28 overflowed gcell
edges, the hold margin of 0.15 ns applied to every endpoint, and line store
1 hung on a clock net of 1,268 um that a search had found. The trials below
were judged at global route, each from the stage that it changed, and the
layout scripts of commit ``ec5a954`` keep what they decided. Trials A to D
ran on the netlist of run 04, E onwards on the netlist of the RTL change
after freeze (specification, section 7.1).

1 Overflow on TopMetal1
=======================

Of the 28 edges of run 04, 23 lay on TopMetal1 over the east column, at
x 2,074 to 2,095 um between the column delay and the column-sum macros,
where only TopMetal1 crosses a column upright. Four nets caused them: a
tie cell, two repair inverter pairs and a scan-enable buffer, each placed
in the channel south of the column delay while its loads stood in the
column-sum channel north of it.

.. code-block:: text

   shared_sg13g2_tiehi_837      at (2089.9, 570.8)  loads at y 861 to 926
   rebuffer11892 -> 11891       at y 570.8 and 846.7
   scan_enable_1_1169_buffer    at (2068.3, 895.9)  loads at y 495 to 563

The column-sum unit was held in its channel by a region until the clock
tree. Cells born later in it, ties, port buffers and repair buffers, belong
to no region group, so the legalizer pushed them out of the region, to the
nearest free row across the macro. With the regions dropped once global
placement has put the units in place, before the first new cell, no net
crossed the column on TopMetal1 (trial A).

2 Trials
========

Each trial is listed below with the overflow of the first global route and
of the last one after the repairs, the share of the tightest area that
detailed routing could fill, and the hold cells that the repairs added.

.. table:: Trials at global route

   =====  ======================================================  =====  =====  ========  ====  ====
   Trial  Change against the trial before                         First  Final  Tightest  Hold  Kept
   =====  ======================================================  =====  =====  ========  ====  ====
   04     run 04, for reference                                   28     28     107%      727   --
   A      fixed outline, regions dropped before placement repair  6      2      99%       687   yes
   B      SRAM latency target 0.5 ns, hold margin 0.05 ns         26     10     99%       243   yes
   C2     no reserve on Metal5 and TopMetal1 (was 0.15)           2      5      110%      236   yes
   C3     Metal3 reserve 0.4 (was 0.5)                            14     5      123%      245   no
   C4     C2 and a full global route of the repaired netlist      2      3      117%      236   no
   D      C2 and channels of 140 um (were 100)                    17     22     111%      249   no
   E      C2, new netlist, cells held to 40% at channel mouths    10     7      112%      304   yes
   F      E and placement density 0.50 (was 0.60)                 66     19     110%      375   no
   G      E and a full global route of the repaired netlist       10     6      113%      304   no
   H      E and signal routing from Metal2 (was Metal1)           13     5      123%      306   no
   I      E and 10 um of keep-out in front of the macro pins      37     13     114%      323   no
   =====  ======================================================  =====  =====  ========  ====  ====

Trial B moved the SRAM clocks onto branches of their own, whose nets
crossed the columns on TopMetal1 (11 of its edges). TopMetal1 and Metal5
reach no cell pin, and a reserve of 0.15 left a gcell beside a power strap
one track, so trial C2 gives them none. Wider channels (D) and a lower
placement density (F) drew more logic into the channels and their mouths,
and were worse.

3 What is left
==============

Trial E, with metal fill added after routing, is the layout of run 06. Its
last global route leaves 7 edges one track over the adjusted capacity, with
free tracks on each, and 0.2% of the die above 100%. Five lie in the spine
beside the lower channels, in dense clusters of the line-store read
multiplexer (``a22oi``, ``a221oi`` and ``nand4`` cells at x 920 to 1,045
um), and two on the gcell row in front of the pins of line store 6 and of
the window column-sum macro. Detailed routing ends with no violation. The
picture below shows them in red, each drawn 30 um wide, over the placed
cells (blue) and macros (grey).

.. image:: 05_congestion.png

The overflow target of zero at global route is not met. Neither a full
route of the repaired netlist (C4, G) nor more room in front of the pins
(I) removed these edges, and the trials that moved logic moved the
overflow with it.

4 Hold margin and the SRAM clocks
=================================

The latency target was chosen in four clock-tree trials on the placement
of trial A, each with the target on all ten macro pins and the lead
measured at placement over both corners. The lead follows the target at
about 0.4 of its value, and 0.5 ns was kept.

.. table:: SRAM latency target trials

   ======  ==================  ==================  ========
   Target  Least lead          Greatest lead       Kept
   ======  ==================  ==================  ========
   0.2 ns  0.020 ns            0.080 ns            no
   0.3 ns  0.097 ns            0.153 ns            no
   0.5 ns  0.160 ns            0.270 ns            yes
   0.8 ns  0.293 ns            0.370 ns            no
   ======  ==================  ==================  ========

With the latency target, every macro led its read registers by 0.195 to
0.214 ns at placement, and the hold margin fell to 0.05 ns. The hold
repair added 304 cells (3,781 um2) in place of 727 (6,699 um2). The sign-off
hold slack of run 06 is in its own record.
