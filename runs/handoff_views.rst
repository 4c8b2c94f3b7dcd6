=========================================
Hand-off views of run 04
=========================================

The hand-off views were built and read back on a copy of the results of
run 04, the layout made by the layout scripts of commit ``d26bb4c`` on the
RTL frozen at commit ``7e352b2``. Its DEF (sha256 ``c246d202e1fc9563``) is
the one that the sign-off of run 04 passed. The copy in
``build/h_views/base/`` also holds the sky130 reference netlist, the trace
logs of the routed netlist and sign-off's record and parasitics of that
run, so that a later run of the flow does not change it.

1 Cause and fix
===============

The earlier hand-off scaled the capacitance unit of the one extracted SPEF
by 1.12 and 0.88 and handed the results over as slow and fast SPEF files,
which no extraction made. The kit's extraction rules have one RC corner,
so one SPEF is now handed over, and the slow, typical and fast models are
written on it, each in a session of its own cell corner. The constraints
of both modes are written in sessions of their own, and a netlist with
supply pins, the pin order, the sky130 reference netlist and its trace
report are added. ``make handoff-views`` builds the views from a given
results folder, and ``make handoff-check`` reads them back as the
integration notes, section 6.4, describe.

2 Result
========

``make handoff-check`` passed. The figures of this section are taken from
the ``check.txt`` that it wrote, except the trial at its end. The abstract
and the GDS gave the lines below.

.. code-block:: text

   Macro lublin_cfar, class BLOCK, size 2275.200 x 1901.340 um (die 2275.200 x 1901.340 um)
   Signal pins by edge: north 138, west 25, south 0, east 0
   Supply VDD: 30 straps on TopMetal1, width 4 um, pitch 75.6 um
   Obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
   Nothing on TopMetal2
   Top cell lublin_cfar, bounding box 2275.200 x 1901.340 um
   Shapes on TopMetal2: 0
   Port labels: 165 of 165

Each model was compared with the block's own port slacks at its corner,
314 setup and hold slacks of the 163 ports, with a margin of 0.010 ns.

.. table:: Timing models against the block

   ======  ==============================  ==============================
   Corner  Largest setup difference        Largest hold difference
   ======  ==============================  ==============================
   slow    -0.0023 ns (``scan_out[7]``)    -0.0017 ns (``rec_data[31]``)
   typ     -0.0010 ns (``pix_ready``)      +0.0008 ns (``scan_out[7]``)
   fast    -0.0016 ns (``scan_out[7]``)    +0.0007 ns (``scan_out[7]``)
   ======  ==============================  ==============================

The setup arcs of ``rst_n`` and ``ring_rst_n`` were not compared, because
the block bounds both without clock latency. The models give them 0.32 to
1.27 ns more slack than the block's bound (integration notes, section 6.3).

The netlist, the SPEF and the constraints were timed in a fresh session a
corner and mode. The handed SPEF holds 517.73 pF, 3.9% more than sign-off's
own extraction (498.20 pF), which sign-off scales to 557.98 pF at slow and
438.41 pF at fast. On sign-off's own parasitics the handed netlist and
constraints gave sign-off's slacks within 0.003 ns. The slacks on the
handed SPEF are compared with sign-off below.

.. table:: Worst slack against sign-off, ns

   =====  ======  =====  ========  ========  ==========  ===================
   Mode   Corner  Check  Handed    Sign-off  Difference  Sign-off spread
   =====  ======  =====  ========  ========  ==========  ===================
   func   slow    setup  +0.8806   +0.6987   +0.1819     +0.6987 to +1.1392
   func   slow    hold   +0.2216   +0.2640   -0.0424     +0.1458 to +0.2640
   func   fast    setup  +3.5692   +3.6072   -0.0380     +3.5493 to +3.6100
   func   fast    hold   +0.0973   +0.0751   +0.0222     +0.0751 to +0.1135
   shift  slow    setup  +7.4189   +7.4100   +0.0089     +7.4100 to +7.4401
   shift  slow    hold   +0.2218   +0.2640   -0.0422     +0.1457 to +0.2640
   shift  fast    setup  +8.0703   +8.0774   -0.0071     +8.0646 to +8.0774
   shift  fast    hold   +0.0973   +0.0751   +0.0222     +0.0751 to +0.1135
   =====  ======  =====  ========  ========  ==========  ===================

The largest difference, 0.18 ns of setup at slow, is sign-off's factor of
1.12 on the capacitance. On the handed SPEF scaled by the same factor the
slow setup slack was +0.647 ns, 0.05 ns below sign-off, in one trial that
the check does not repeat.

3 Checks seen to fail
=====================

Each check was run once on scratch copies of the views with a fault put
in, and failed as listed below.

.. table:: Faults put in and the lines of check.txt

   ===============================================  ==============================================================
   Fault                                            Line of check.txt
   ===============================================  ==============================================================
   ``pix_data[0]`` moved to the south edge (LEF)    FAIL pin pix_data[0] on edge south, pin order says north
   setup arc of ``pix_data[5]`` removed (slow)      FAIL slow: setup of pix_data[5] is 8.4598 in the block, - in
                                                    the model
   a square on TopMetal2, label ``rst_n`` removed   FAIL 1 shapes on TopMetal2, FAIL ports without a label in the
   (GDS)                                            GDS: rst_n
   one VSS pin joined to VDD (supply netlist)       FAIL 1 instances without VDD and VSS (ANTENNA_1)
   trace report of differing traces                 FAIL the trace report does not say TRACES MATCH
   SPEF capacitance halved                          FAIL the handed SPEF's capacitance lies outside sign-off's
                                                    spread, and eight slacks outside the spread
   clock period 9.0 ns in the constraints           FAIL func slow setup: +1.1887 ns on sign-off's parasitics
                                                    against sign-off's +0.6987 ns
   one loaded net taken out of the SPEF             FAIL func slow: 1 unannotated drivers have loads
   fast model missing                               FAIL lublin_cfar_fast.lib is missing or empty
   sign-off record of another DEF                   FAIL sign-off was run on another layout
   ===============================================  ==============================================================

4 Not checked
=============

- The GDS of the copy is dated after sign-off, and its sha256 differs from
  the one in sign-off's record. The two files were not compared shape by
  shape.
- The trace report is made from the trace logs of the last ``make
  compare-traces``. Those logs do not name the netlist they ran, and the
  check does not tie them to the handed netlist. Here the routed netlist
  simulated was byte for byte the handed one.
- The netlist leaves out the two antenna diodes, which the SPEF and the
  netlist with supply pins hold. Reading the SPEF with it gives six
  warnings and drops their pin loads.
- The LEF's obstructions cover the whole die on each layer from Metal1 to
  TopMetal1, the pins included. Pin access by the chip's router through
  them was not tried.
- The early copies of the clock-to-output arcs differ from the late ones by
  about 1.5 ps, so the loss of one of them is below the margin and was not
  shown to fail.
- No model of the shift mode is written.

The record is made again from the same copy by the commands below. For a
new layout, ``make handoff`` and ``make handoff-check`` use the base run,
``build/handoff/`` and sign-off's folder.

.. code-block:: text

   make handoff-views HANDOFF_FROM=build/h_views/base HANDOFF=build/h_views/handoff \
     HANDOFF_REFERENCE=build/h_views/base/lublin_cfar_sky130.v HANDOFF_TRACES=build/h_views/base/trace
   make handoff-check HANDOFF_FROM=build/h_views/base HANDOFF=build/h_views/handoff \
     HANDOFF_SIGNOFF=build/h_views/base/signoff
