=========================================
Run 02: first routed layout and sign-off
=========================================

The frozen RTL (commit 7e352b2) was taken from synthesis to GDS with the
layout scripts of commit e1a399d, and the whole sign-off command was run on
the routed GDS in both modes at the slow, typical and fast corners.

1 Layout
========

The clock tree, timing repair with the port budgets re-read after the
tree, global and detailed routing, fill and the GDS merge took under three
minutes. The global router ended with 24 overflowed edges, 19 of them on
TopMetal1, and the detailed router with no violation. The block has 60,780
placed cells besides fill.

2 Sign-off
==========

Twenty-eight checks passed, among them slack in both modes at every
corner, gate-level simulation, equivalence with the synthesized netlist
and the RTL, crossings, LVS and the static drop. Two failed:

.. code-block:: text

   FAIL  drc     fail rule/M1.e: 1 of '5.16. M1.e Min. space of Metal1 lines if, at least
                 one line is wider than 0.15 um and the parallel run is more than 1.0 um
                 is 0.22 um' at (787.95, 967.51) in lublin_cfar
   ERROR record  runs/signoff.csv has no row for lublin_cfar: run once with --record

.. table:: Main figures of run 02

   ===========================  ===============
   Figure                       Value
   ===========================  ===============
   Setup slack, slow            +0.929 ns
   Hold slack, fast             +0.055 ns
   Clock skew                   0.184 ns
   Power, workload              87.07 mW
   Static drop                  0.06% (0.76 mV)
   DRC markers                  1
   ===========================  ===============

3 Cause and fix
===============

The marker lies on the top edge of line store 3 (MX, pins north). The
macro's Metal1 edge shape, 2.07 um wide, reaches past its obstruction in
the LEF, and the router ran a Metal1 wire 0.18 um above it, where M1.e
wants 0.22 um beside a wide line. The router's own check does not see the
macro's GDS, so it reported no violation. The macro script now closes
Metal1 for 0.5 um around each free macro edge. The rows already end 5 um
away, so no cell pin loses access. The record check needs a first run with
``--record``, which run 03 made.

4 Before the run
================

A snapshot of an earlier routed database had failed the structure,
equivalence and gate-level checks: the port buffers moved each port to a
new net and left an inside net with the port's name, which the written
netlist merged with the port at the scan ports, and the ring chain lost a
bit in simulation. The port buffer script now keeps the port on its own
net and moves the cells to a new inside net. The scan stitch also ends each
chain on a flip-flop with a reset, so that the four-state reset simulation
finds no unknown scan output.
