=========================================
Run 08: global routing with no overflow
=========================================

Run 06 left 7 gcell edges one track over the adjusted capacity at the end
of global routing. Run 08 finds where they came from, removes the cause
and takes the block to GDS again. Each idea was judged at global route,
which takes about 6 s here (the whole flow to GDS about 2 minutes at eight
threads), from the stage that it changed. The flow's results are the same
at every repeat at a fixed thread count, so each trial below is one run.

1 Where the edges came from
===========================

The first global route of run 06 (``5_1_grt.log``) ends with 10 edges
over: 6 on Metal1, 3 on Metal3 and 1 on Metal4 (the router's final
congestion table). Its rounds show two more things (the log lines are in
``tools/README.rst``, section 5).

- Metal1 carries the rails and the cell pins, and keeps a reserve of 0.85,
  which leaves about two tracks a gcell edge. The router still put 3,949
  tracks of short hops between neighbouring cells on it (75,137 um of
  Metal1 wire after detailed routing), and three such hops over one edge
  are an overflow.
- After nine rounds at eight edges, with a warning, the router gave up
  the tracks: it counted the upper layers at the least pitch that their
  rules allow (Metal4 at 0.42 um in place of its 0.48 um tracks, for
  example), started again from scratch on that capacity and ended at 10
  edges after 30 more rounds. Its guides then assume wires that detailed
  routing has to draw off the track grid.

The remaining edges lay in different places from one placement to the
next. With the placer's seed changed (``-random_seed 2`` and ``3``) the
final count was 10 and 10, in other gcells of the spine and of the macro
pin rows. So they were not one crowded spot but the last few edges of a
route run on too little Metal1 and then on the wrong capacity.

2 Trials
========

Probes reran only the first global route on the clock-tree database of
run 06 (``4_cts.odb``), so that the placement stayed the same.

.. table:: Global route of run 06's placement, one setting changed

   ==================================================  ======  ================================
   Setting                                             Edges   Layers of the edges
   ==================================================  ======  ================================
   run 06 (Metal1 from 0.85, off-track fallback)       10      Metal1 6, Metal3 3, Metal4 1
   50, 100 or 200 rounds in place of 30                10      the same route
   Metal1 reserve 0.80                                 2       Metal3 1, Metal4 1
   signals from Metal2                                 13      Metal2 4, Metal3 4, Metal4 5
   kept on the tracks                                  1       Metal1 1
   kept on the tracks, Metal1 reserve 0.80             1       Metal2 1
   kept on the tracks, signals from Metal2             0       --
   ==================================================  ======  ================================

The flow trials below ran from the stage that each change touches, to the
end of global routing. First is the first global route, Final the route
after the placement and timing repairs of that stage.

.. table:: Flow trials to global route

   ==================================================  =====  =====  ========
   Change against run 06                               First  Final  Tightest
   ==================================================  =====  =====  ========
   none (run 06 again)                                 10     7      112%
   placer seed 2                                       11     10     107%
   placer seed 3                                       16     10     110%
   placer's routability target 0.9 (was 1.0)           11     7      115%
   placement ends at density overflow 0.05 (was 0.1)   18     9      115%
   one site of padding at global placement             62     60     110%
   one site of padding at detailed placement           21     11     123%
   Metal1 reserve 0.80                                 5      4      114%
   Metal1 reserve 0.80, placer seed 2                  14     7      105%
   kept on the tracks                                  1      1      111%
   kept on the tracks, signals from Metal2             0      0      108%
   the same, placer seed 2                             0      0      130%
   the same, placer seed 3                             0      0      120%
   ==================================================  =====  =====  ========

The placement trials moved the edges and did not remove them. Padding at
global placement raised the density everywhere, and Metal2 then overflowed
in a column of gcells along the east die edge. A lower Metal1 reserve helped but kept the
fallback, and it only widens a reserve that the cells themselves need.

3 What was kept
===============

- Signals are routed on Metal2 to TopMetal1 (``MIN_ROUTING_LAYER =
  Metal2``, the kit platform's own lowest layer). Metal1 is left to the
  rails, the cell pins and pin access, and its reserve setting is gone.
  The requirement of Metal1 to TopMetal1 only still holds, and the
  floorplan check accepts Metal1 or Metal2 as the lowest signal layer.
- Global routing is kept on the tracks (an option of the router, set with
  its other options in ``tools/layout.mk``), so that the capacity it
  routes against is the one that detailed routing finds.

With both, every global route of the flow ends with no overflow: the first
route, and the incremental routes after the design repair and the timing
repair. The result holds for three placer seeds, and a full global route
of the repaired netlist from scratch also ends with none, where on the
settings of run 06 it ended with 6 (after the fallback). Detailed routing
ends with 0 violations.

The picture shows, for each gcell, the fullest of its edges: the route
guides crossing the edge on a layer, against that layer's tracks in the
gcell less the reserve of ``flow/config.mk`` (orange from 90%, yellow from
75%, green from 60%), over the routed cells (blue) and the macros (grey).
It does not take the power straps off the Metal5 and TopMetal1 tracks, so
on those layers it reads lower than the router's own count. The fullest
edges, 40 of them at 100%, lie on Metal3 along the row of the lower channel
mouths, where the buses of the lower macros enter the spine. The lines
over the macros are TopMetal1, the only layer besides Metal5 that crosses
them. ``make runs/08_congestion.png`` draws it.

.. image:: 08_congestion.png

Read on the same map, the guides of run 06 filled 106 edges over their
layer's tracks, most on Metal4 beside the west column (up to 118%), where
the fallback had counted Metal4 at the closer pitch.

4 Before and after
==================

The sign-off figures of run 08 come from ``signoff run ... --only
slack,power,placement,routing --record`` (which renewed those figures in
``runs/signoff.csv``) and from a partial run on the same layout (placement,
macros, grid, routing, antenna, power, ir, clocks, parasitics, structure,
electrical), which all passed. The clock leads come from ``make
clock-report``. The whole sign-off of this layout is run 09.

.. table:: Run 06 against run 08

   ================================  ==================  ==================
   Figure                            Run 06              Run 08
   ================================  ==================  ==================
   Overflow, first / final route     10 / 7 edges        0 / 0 edges
   Tightest area at global route     112%                108%
   Detailed-route violations         0                   0
   Metal1 signal wire                75,137 um           0 um
   Wire length                       3,373,884 um        3,397,585 um
   Vias                              451,709             461,435
   Setup slack, func, slow           +0.700 ns           +1.223 ns
   Hold slack, fast                  +0.046 ns           +0.034 ns
   Clock buffers built by the tree   2,023 + 129         1,423 + 131
   Clock latency at the tree, clk    1.14 to 1.68 ns     1.39 to 1.95 ns
   Clock skew (sign-off)             0.123 ns            0.278 ns
   Port register skew, clk slow      0.051 ns            0.127 ns
   Least SRAM lead, slow / fast      +0.277 / +0.119 ns  +0.135 / +0.068 ns
   Longest SRAM clock net            462 um              553 um
   Hold repair cells                 304                 448
   Placed cells                      60,728              60,420
   Cell area                         1,064,469 um2       1,060,464 um2
   Power, workload                   87.61 mW            86.76 mW
   Static drop, worst rail           0.055%              0.055%
   ================================  ==================  ==================

With signals kept off Metal1, the placer saw another routing map and
spread the logic somewhat differently. On that placement the tree builder
made 600 fewer clock buffers, with a later and wider arrival, so the skew
and the port register skew grew, and the SRAM leads narrowed. The SRAM
rule (no macro clock later than its read registers, at every corner) still
holds, and both skews stay within their limits. A tree built with Metal1
allowed on the same placement was the same tree, so the change came from
the placement, not from the tree builder's wire estimates. The hold repair
added 144 cells more than in run 06, most of them at the global-route
stage, where the address pins of line store 4 missed hold by up to
0.167 ns on the estimated wires. The repair after the tree rebuilt logic
on some paths for the first time (518 cells, listed as a kind of their
own by ``make utilization``).

5 Decks and density
===================

The deck configuration (``signoff run signoff/lublin_cfar_decks.toml
--only drc``, 2,367 s) ran on this layout. The extra rules found no marker.
Metal1 now meets its global density, since the fill can take the room that
the Metal1 signal wires and their 1 um keep-out held in run 06, so the
pending row of ``M1.j`` was removed (the command fails a row that nothing
fails under). Two density rules stay pending, as before.

.. code-block:: text

   Activ      Density % = 32.84%  [Min = 35.00%,  Max = 55.00%]
   Metal1     Density % = 35.57%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 36.33%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 37.84%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 43.99%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 46.02%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 33.83%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

   fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'  [open]
   fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'  [open]
   fail pending/rule/M1.j: nothing fails under the pending row ...: remove the row

The old row gave the wrong cause. The 1 um that Metal1 fill keeps from
other Metal1 is the platform's fill setting (``space_to_non_fill``), not
the kit's rule M1Fil.d, which keeps filler 1 um from the ``TRANS`` marker
layer. The kit's own filler keeps 0.42 um from drawn metal, and every
standard cell's Metal1 in the platform's GDS lies inside its LEF pins and
obstructions, so the fill would keep its space at 0.42 um too. A trial
with 0.42 um on Metal1 was stopped before its density result, once the
layout met the rule without it. The fill settings are unchanged.

6 Not checked
=============

The whole sign-off and the hand-off views of this layout were left to run
09. Electromigration was not analyzed.
