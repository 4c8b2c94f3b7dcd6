=========================================
Run 01: trial placement
=========================================

The first synthesized netlist of the full RTL (four lanes) was placed on
the floorplan of the plan, at the real 8.51 ns clock, with scan flops
swapped in and stitched, clock gates in, and ideal clocks.

1 Size
======

Synthesis gave 51,077 standard cells (845,182 um2), of which 9,366 are
registers and 3,365 buffers. The plan had assumed about 0.45 mm2 of cells.
The solver is 25,400 cells (four lanes of 5,613), so three lanes would come
to about 45,500 synthesized cells, estimated from the module breakdown.
Three lanes were not synthesized, because they miss the locked rate and
leave every fourth slot without a lane. LANES stays at 4. The cell ceiling
of the limits is 66,000 and the size check passed.

.. table:: Size at the first synthesis

   ==============================  ===========  ================
   Item                            Four lanes   Three lanes
   ==============================  ===========  ================
   Synthesized cells               51,077       about 45,500
   Cell area (um2)                 845,182      about 766,000
   Placed cells, scan and ties     about 63,000 about 57,000
   ==============================  ===========  ================

2 Floorplan
===========

At 53% utilization and 1.2 wide per 1 tall, the measured area gives a core
of 2,256.48 x 1,878.66 um and a die of 2,276.64 x 1,901.34 um, larger than
the plan's 2,050 x 1,710 um because the cells take almost twice the
planned area. The channels are 100 um, the north band 631 um.

3 Result
========

Placement reached a global placement overflow of 0.097, and setup was met
with WNS +0.65 ns and no negative slack at the slow corner with ideal
clocks. Hold at the fast corner, before repair, was -0.63 ns at the data
inputs of the guard column-sum macro. The worst setup paths are in the
solver lanes:

.. code-block:: text

   u_solve.g_lane[1].u_lane.stage4_product[39]   7.90  7.24  0.65 (MET)
   u_solve.g_lane[3].u_lane.stage3_step[22]      7.85  7.11  0.74 (MET)
   u_front.u_column_sums.guard_sub_square[24]    7.90  7.08  0.82 (MET)

Without a fence, the intake split between the two macro columns and its
paths reached -0.47 ns, so the intake was fenced under the pixel pins. The
column-sum unit is fenced in its channel, with only the logic that feeds
that unit alone. The floorplan check passed 23 of 23 items.

4 Not checked
=============

Hold repair, the clock tree, routing and the power grid's drop were not
run. The floorplan step added about 10,400 tie cells, one per constant
pin, which inflate the placed cell count.
