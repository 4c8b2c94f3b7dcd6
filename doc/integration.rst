=========================================
Lublin-CFAR integration notes
=========================================

:Level: ``lublin_cfar``

1 Block
=======

``lublin_cfar`` is a hard block on IHP SG13G2 with one core clock, one
configuration ring clock and nine scan chains. It holds ten SRAM macros in
two columns along its west and east edges, and its logic in the centre
spine and the north band. Signals use Metal1 to TopMetal1. TopMetal2 is
free for the chip grid. The outline is derived in the specification from
the measured cell and macro area at 53% utilization, 1.2 wide per 1 tall.

2 Pins
======

2.1 North edge
--------------

The stream pins are placed along the north edge in the order of the
stream switch, west to east, on a 6.72 um pitch (two steps of a 3.36 um
grid that is on track for both the 0.42 um and the 0.48 um pitch). The
order is kept in ``flow/pin_order.txt``, which the pin script reads.

.. table:: North edge, west to east

   =========  ===================================================================
   Group      Pins, west to east
   =========  ===================================================================
   pixel      ``pix_data[63]`` down to ``pix_data[0]``, ``pix_first``, ``pix_last``,
              ``pix_valid``, ``pix_ready``
   core       ``clk``, ``rst_n``, in the middle of the edge
   record     ``rec_ready``, ``rec_valid``, ``rec_first``, ``rec_last``,
              ``rec_data[0]`` up to ``rec_data[63]``
   =========  ===================================================================

2.2 West edge
-------------

The ring and scan pins are placed on the west edge, north to south, near
the ring unit at the west end of the north band.

.. table:: West edge, north to south

   =======  ==================================================================================
   Group    Pins, north to south
   =======  ==================================================================================
   ring     ``ring_clk``, ``ring_rst_n``, ``ring_din``, ``ring_load``, ``ring_dout``,
            ``scan_in[8]``, ``scan_out[8]``
   scan     ``test_mode``, ``scan_en``, then ``scan_in[n]``, ``scan_out[n]`` for n = 0 to 7
   =======  ==================================================================================

3 Clocks and resets
===================

``clk`` and ``ring_clk`` are asynchronous. The chip must deliver ``clk``
at 117.5 MHz and ``ring_clk`` at 20 MHz in functional mode, and both at
25 MHz in scan shift. The port budgets are counted from the mean arrival
of the clock at the block's registers, so the chip's clock tree should
balance to that arrival. Both resets are asynchronous pins that the block
synchronizes on both edges. Their minimum lengths are given in the
interface document, section 5.

4 Power
=======

The supplies are VDD and VSS, both at 1.2 V nominal. The block's supply
pins are its vertical TopMetal1 straps, 4 um wide, one pair every 75.6 um.
The chip grid is expected to run horizontal TopMetal2 straps over the
block and to join each TopMetal1 strap of its net where it crosses. The
static drop limit of 2.5% per rail is the block's own share, measured from
those crossings with one TopMetal2 strap per net every 100 um (VDD at
25 um plus multiples of 100 um from the south edge, VSS at 75 um plus
multiples of 100 um). The chip grid's own drop comes on top of it and is
the chip's to budget. ``scripts/power_sources.py`` writes these feed points
for the sign-off configuration.

5 Scan
======

Every flip-flop outside the macros is a scan flip-flop. Chains never mix
clock domains, so no lockup latch is needed. Chains 0 to 7 run on ``clk``
and chain 8 on ``ring_clk``. With ``test_mode`` at 1 the reset
synchronizers are bypassed, so both resets are controlled from their pins.
No chain ends on the first stage of a synchronizer, and each ends on a
flip-flop with a reset, so its output is known after reset. The chain
lengths of the layout of run 04 are listed below.

.. table:: Scan chains

   =====  ==========  ======
   Chain  Clock       Length
   =====  ==========  ======
   0      clk         1,088
   1      clk         1,088
   2      clk         1,088
   3      clk         1,088
   4      clk         1,089
   5      clk         1,088
   6      clk         1,088
   7      clk         1,088
   8      ring_clk    659
   =====  ==========  ======

The scan structure follows the full-scan approach of the survey of design
for diagnosability (Zech, "Über Möglichkeiten diagnosefreundlichen
Schaltungsentwurfs", 1982, section 3.5), with edge-triggered mux-scan
flip-flops in place of level-sensitive latches. The macros are not in the
chains, and their BIST ports are tied inactive.

6 Hand-off views
================

The hand-off views are built by ``make`` into ``build/handoff/``: the GDS,
the LEF abstract, Liberty views at the slow, typical and fast corners, the
routed netlist, SPEF and the constraints of both modes.
