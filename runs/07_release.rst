=========================================
Run 07: release 1.0
=========================================

Release 1.0 was built from a fresh clone of commit ``c52390e`` with an
empty build folder, by ``make signoff SIGNOFF_ARGS=--release``. The make
call synthesized the RTL, laid out the block to GDS, ran the sign-off
command with the release bars, the deck configuration, every own check,
and built and read back the hand-off views. Its layout is the layout of
run 06: the routed DEF has the same sha256 (``d049572b12aced08``).

1 Sign-off
==========

The verdict and the report lines that matter are listed below.

.. code-block:: text

   SIGNOFF PASS lublin_cfar: 31 passed; not applicable: frozen, rebuilt, levels
   (release bars; record within 2% of runs/signoff.csv, 17 of 17 figures)

   setup/func/slow    0.70037 ns  u_front.u_line_store.select_second[4]/Q
                                  -> u_front.u_column_sums.read_guard_leaving[11]/D
   hold/func/fast     0.046258 ns u_front.u_intake.beat_logs[22]/Q
                                  -> u_front.u_line_store.gen_bank[3].u_sram.u_macro/A_DIN[22]
   setup/shift/slow   7.5915 ns   u_ring.held_frame[1]/Q -> u_config.cfg_edge_decide/D
   hold/shift/fast    0.046281 ns u_front.u_intake.beat_logs[22]/Q
                                  -> u_front.u_line_store.gen_bank[3].u_sram.u_macro/A_DIN[22]
   drop/VDD           0.05525 % (at most 2.5), 0.663 mV
   drop/VSS           0.044833 % (at most 2.5), 0.538 mV
   drc                590 KLayout rules, 0 markers; the GDS holds every shape of the database
   lvs                201,948 instances, 61,450 nets and 165 ports compared;
                      0 opens, 0 shorts, 0 port faults, 0 device faults

2 Decks, own checks and views
=============================

The deck configuration ran the kit's main, extra and density rules on the
same GDS (2,354 s at eight threads). Its extra rules found no marker, and
its three failing density rules are the pending rows of
``signoff/pending``, so it ended SIGNOFF OPEN.

.. code-block:: text

   OPEN  drc  3 of 6 items passed, 2354 s
         fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' [open]
         fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.' [open]
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open]

Every own check and the read-back of the hand-off views passed. The
whole make call took 66 minutes.

.. table:: Own checks and read-back of run 07

   ================================  ==========================================================
   Check                             Result
   ================================  ==========================================================
   Floorplan and scan targets        25 of 25 items passed
   Shared RTL                        18 shared files, three wrappers a kit, 0 faults
   Scan shift, nine chains           pass
   Four-state reset simulation       pass, RTL and routed netlist
   Clock report                      pass at slow, typical and fast
   Utilization                       60,728 cells, 1,064,469 um2, 26.1% over synthesis
   Trace comparison                  43,008 records of the scenes run match
   Hand-off read-back                pass, models within 1.4 ps of the block at every corner
   ================================  ==========================================================

The handed netlist, SPEF and constraints gave the slacks below. Setup at
the fast corner and hold at the slow one are listed but not held to
sign-off (integration notes, section 6.4).

.. code-block:: text

   Mode   Corner  Check  Handed, ns  Sign-off, ns  Sign-off spread, ns  Result
   func   slow    setup  +1.0168     +0.7004       +0.7004 to +1.4348   pass
   func   fast    hold   +0.0560     +0.0463       +0.0463 to +0.0519   pass
   shift  slow    setup  +7.5892     +7.5915       +7.5915 to +7.6076   pass
   shift  fast    hold   +0.0560     +0.0463       +0.0463 to +0.0519   pass
   func   slow    hold   +0.1938     +0.1813       +0.0801 to +0.1813   noted
   func   fast    setup  +3.5377     +3.5763       +3.5060 to +3.5698   noted

3 Not checked
=============

The kit's extra rules are not part of a release of over 10,000 cells,
and ran in the deck configuration of section 2. Electromigration was not
analyzed, and the global route of the layout ends with seven overflowed
edges (run 05 record).
