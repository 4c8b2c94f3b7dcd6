=========================================
Run 09: release 1.1
=========================================

Release 1.1 was built from a fresh clone of commit ``b24d068`` with an
empty build folder, by ``make signoff SIGNOFF_ARGS=--release`` (56
minutes). The make call synthesized the RTL, laid out the block to GDS, ran
the sign-off command with the release bars, the deck configuration and
every own check, and built and read back the hand-off views. Its layout is
the layout of run 08: the routed DEF has the same sha256
(``760553d145df52a9``), and so do the route guides. Every global route of
the flow ended with no overflow, and detailed routing with no violation.

1 Sign-off
==========

.. code-block:: text

   SIGNOFF PASS lublin_cfar: 31 passed; not applicable: frozen, rebuilt, levels
   (release bars; record within 2% of runs/signoff.csv, 17 of 17 figures)

   setup/func/slow    1.2233 ns   u_front.u_column_sums.window_sum2[0]/Q
                                  -> u_front.u_window.window_next2[34]/D
   hold/func/fast     0.033621 ns u_front.u_column_sums.guard_sum1[11]/Q
                                  -> u_front.u_column_sums.u_guard_sums.u_macro/A_DIN[11]
   setup/shift/slow   7.5565 ns   u_ring.held_frame[4]/Q -> u_config.cfg_looks[1]/D
   hold/shift/fast    0.033648 ns (the same path as in func)
   recovery/func/slow 1.7275 ns   u_core_reset.second_stage/Q -> u_front.u_line_store.select_second[5]/RESET_B
   drop/VDD           0.052583 % (at most 2.5), 0.631 mV
   drop/VSS           0.0545 % (at most 2.5), 0.654 mV
   drc                590 KLayout rules, 0 markers; the GDS holds every shape of the database
   lvs                11 of 11 items
   clocks             skew 0.278 ns, port register skew 0.127 ns (at most 0.5), slew 62.7 ps
   power              86.76 mW on the workload run, typical corner

2 Decks and own checks
======================

The deck configuration ran the kit's main, extra and density rules on the
same GDS (1,944 s at eight threads). Its extra rules found no marker, and
its two failing density rules are the pending rows, so it ended SIGNOFF
OPEN.

.. code-block:: text

   OPEN  drc  3 of 5 items passed, 1944 s
         fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' [open]
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open]

.. table:: Own checks of run 09

   ================================  ==========================================================
   Check                             Result
   ================================  ==========================================================
   Floorplan and scan targets        25 of 25 items passed
   Shared RTL                        18 shared files, three wrappers a kit, 0 faults
   Scan shift, nine chains           pass
   Four-state reset simulation       pass, RTL and routed netlist (17,391 core, 2,958 ring cycles)
   Clock report                      pass at slow, typical and fast
   Utilization                       60,420 cells, 1,060,464 um2, 25.6% over synthesis
   Trace comparison                  43,008 records of the scenes run match
   ================================  ==========================================================

3 Hand-off read-back: one failure
=================================

The hand-off views were built, and ``make handoff-check`` read them back.
The models gave the block's own port slacks within 1.8 ps at every corner.
The handed netlist, SPEF and constraints failed one row, and the make call
ended with an error there.

.. code-block:: text

   Mode   Corner  Check  Handed, ns  Sign-off, ns  Sign-off spread, ns  Result
   func   slow    setup  +1.1924     +1.2233       +1.2233 to +1.3069   FAIL
   func   fast    hold   +0.0506     +0.0336       +0.0336 to +0.0600   pass
   shift  slow    setup  +7.5567     +7.5565       +7.5565 to +7.5776   pass
   shift  fast    hold   +0.0507     +0.0336       +0.0336 to +0.0600   pass
   func   slow    hold   +0.1204     +0.1371       +0.0630 to +0.1371   noted
   func   fast    setup  +3.6376     +3.6743       +3.6232 to +3.6724   noted

On the handed SPEF the worst setup path at the slow corner is another one
than sign-off's: ``u_front.u_window.guard2[0]`` to
``u_front.u_window.cell_s2[34]``, +1.1924 ns, 31 ps below the pessimistic
end of sign-off's spread, against a margin of 5 ps. The handed SPEF is the
flow's extraction of the final database, with the metal fill. Extracted
the same way from the database before the metal fill, it gives +1.2135 ns
for the same session, so the fill takes about 21 ps of the 31, and the
rest is the difference between the flow's extraction and sign-off's on
that path. Sign-off leaves the fill out of its own extraction. The row is
a listed miss: the check was not changed, and the handed SPEF stays the
one with the fill, as the more complete view for the chip. In runs 06 and
07 the same row passed, with the handed slack 0.316 ns above sign-off's.

4 Not checked
=============

The kit's extra rules are not part of a release of over 10,000 cells and
ran in the deck configuration of section 2. Electromigration was not
analyzed.
