=========================================
Run 15: decision ECO, release 1.6
=========================================

Release 1.6 takes the decision from the record's own fields
(specification, sections 2.7 and 12), made as a functional ECO on the
routed database of release 1.5. This record covers the plan and the
equivalence of the new netlist (section 1), the trials of the ECO stage on
the working tree's database (section 2), the new path and hold (section
3), the release run from one commit (section 4), and what failed or was
not run (section 5).

1 Plan and equivalence
======================

``scripts/eco_cone.py`` read release 1.5's routed netlist (run 14, netlist
``d499188a25b62298``). Of the 136 cells in the fan-in of the decision and
log_threshold registers, it found by value a net of its own for lt bits 6
to 20 and 23 outside the old comparator, and the saturation's select
``_03642_`` for bits 21 and 22. The old decision net matched the old rule
on all 5,120 random states, and the old comparator is 38 cells and 37
nets. The new comparator, synthesized alone with the block's script, is
34 cells (nine ``o21ai_1``, five each of ``or2_1``, ``a22oi_1`` and
``a21oi_1``, and eight others).

The first synthesis of the patched copy restructured logic far from the
change. With it as the reference, the sign-off's equivalence check left
seven registers undecided, all in the cumulant's mean:

::

   ERROR equiv        5 of 6 items passed, 498 s
           error registers: 7 of 9364 registers' next states are undecided:
           u_solve.u_cumulant.mean_k1[1], u_solve.u_cumulant.mean_k1[2], ...

The copy is now synthesized like the frozen run: synthesis writes its
operator choices, and the copy's run reads the frozen run's
(``SYNTH_LIKE``). 90 of 95 operators were built as before, and the same
check passed in 175 s. The frozen netlist is unchanged byte for byte by
the added report. The patched RTL leaves bits 4 and 5 of the collected
scale and the lane results behind them unread, so the copy's synthesis
drops ten registers (39,109 cells against 39,003). The ECO keeps them, and
equivalence passes with them unread.

2 Trials of the ECO stage
=========================

Each trial ran ``make eco-decision OUTLINE=compact GRADE=135`` on the
working tree's copy of release 1.5's routed database, which equals run
14's (DEF ``7cb9f66affeb9e66``). The stage takes about a minute, and the
fill, final report and GDS another.

.. table:: Trials of the ECO stage

   =====  ==============================================  ===============================================
   Trial  Change                                          Result
   =====  ==============================================  ===============================================
   15A    fill cells out, edits, locked legalization,     global route passed; detailed route stopped:
          wires destroyed, incremental route              40 pins of the new cells without an access point
   15B    all metal fill removed as well, and put back    routed with no violation, antennas clean; all
          by the flow's fill stage                        97,673 fill cells placed again
   15C    only the fill cells around the old comparator   kept: 1,037 fill cells out, 1,026 in
          taken out
   =====  ==============================================  ===============================================

In 15A the router counted the metal fill of release 1.5 as fixed metal
over the free sites, and every new cell's pins were shut in:

::

   [ERROR DRT-0073] No access point for eco_decision_047/A2 (sg13g2_o21ai_1).
   40 pins have none ... Fixed metal, fill, blockages, neighbours or the die's
   edge shut them in.

From 15B on, the detailed route of the touched nets ended with no
violation after four iterations (10, 2, 2 and 0 violations), and the
antenna check found no net over its ratio, so no round of antenna repair
and no diode was needed. The kept stage gives the ECO's figures below,
with the plan's estimate beside them.

.. table:: Size of the ECO, sign-off's frozen check

   ==============  ========  ==============================================
   Figure          Result    Estimate (specification, section 12.3)
   ==============  ========  ==============================================
   cells_added     34        at most 40 (34 and up to six diodes)
   cells_removed   38        38
   cells_resized   0         0
   cells_moved     0         0
   nets_rerouted   112       at most 120 (109 of the plan and neighbours)
   ==============  ========  ==============================================

A comparison of the routed nets of both DEFs gives 37 nets swept, 33 new
and 41 of release 1.5 with new wiring: the 39 that lost or gained a pin
and two neighbours that the router moved, ``scan_enable_1_1085`` and
``res_data[43]``. The other nets were not held as special wiring in a
scratch session (section 5).

3 New path and hold
===================

The decision path runs from the collected scale through the adder to
record bit 63. The table gives its setup slack at the slow corner. Run
15T is the recording sign-off of the working tree's ECO database (DEF
``356df03bd814f818``), with the checks that give the recorded figures.

.. table:: Setup slack of the decision path at 7.407 ns, slow corner (ns)

   =====================================  ========================  =====================
   View                                   Release 1.5 (old cone)    Release 1.6 (ECO)
   =====================================  ========================  =====================
   ECO stage, placement estimate          +1.867                    +1.867
   ECO stage, after global route          --                        +1.243
   Sign-off at 7.407 ns                   +2.065 (run 14)           +1.904 (run 15T)
   Sign-off at 8.51 ns                    +3.168 (run 14)           +3.007 (run 15T)
   =====================================  ========================  =====================

The timing of run 15T was compared endpoint by endpoint with run 14's at
both corners and in both modes. No endpoint
appeared or vanished. Setup moved by -0.161 ns at most, on the decision
path itself. Hold at the fast corner moved by -0.028 ns at most
(``res_data[31]``, +0.402 to +0.374 ns), and the moved neighbour
``res_data[43]`` holds +0.247 ns against +0.245 ns. The block's worst hold,
+0.020 ns on the path from ``scan_in[5]``, is unchanged, so no repair was
needed on a path whose wiring moved.

4 Release run
=============

Run 15 cloned commit ``8ce1c45`` into an empty build folder and ran one
make call, ``make eco-signoff SIGNOFF_ARGS=--release``. It rebuilt release
1.5's routed database (DEF ``7cb9f66affeb9e66`` and netlist
``d499188a25b62298``, equal to run 14), synthesized the patched copy like
the frozen run, ran the ECO stage (DEF ``356df03bd814f818`` and netlist
``f588387ab63abbac``, equal to run 15T) and signed the ECO database off at
both grades under the release bars:

::

   SIGNOFF PASS lublin_cfar_eco_decision: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS lublin_cfar_eco_decision_at_117: 32 passed; not applicable: rebuilt, levels

The table sets the figures of both sign-offs beside those of release 1.5
(run 14).

.. table:: Release 1.6 (run 15) against release 1.5 (run 14)

   ==================================  ==============  ==============  ==============  ==============
   Figure                              1.6, 135 MHz    1.5, 135 MHz    1.6, 117.5 MHz  1.5, 117.5 MHz
   ==================================  ==============  ==============  ==============  ==============
   Setup, func, slow                   +0.358 ns       +0.358 ns       +1.461 ns       +1.461 ns
   Decision path, setup, slow          +1.904 ns       +2.065 ns       +3.007 ns       +3.168 ns
   Hold, fast, both modes              +0.020 ns       +0.020 ns       +0.020 ns       +0.020 ns
   Setup, shift, slow                  +7.509 ns       +7.509 ns       +7.509 ns       +7.509 ns
   Workload power, typical             61.61 mW        61.61 mW        53.83 mW        53.83 mW
   Static drop, worst rail             0.052%          0.052%          0.045%          0.045%
   Placed cells                        53,688          53,692          53,688          53,692
   Cell area, um2                      1,018,131       1,018,160       1,018,131       1,018,160
   Wire length, um                     3,303,666       3,303,161       3,303,666       3,303,161
   Clock skew, clk, slow               0.166 ns        0.166 ns        0.166 ns        0.166 ns
   Mutants caught, all / control       29/30, 19/20    30/30, 19/20    30/30, 19/20    30/30, 19/20
   ==================================  ==============  ==============  ==============  ==============

Setup and hold of the block are those of release 1.5 to the picosecond:
only the decision path itself lost 0.161 ns, and it keeps 1.9 ns at
7.407 ns. The workload power rose by 0.001 mW at 135 MHz. Mutant 1 (the
intake's ``ready_delayed`` with its reset lost) survived at 135 MHz and
was set aside at 117.5 MHz on the same RTL (section 5).

The same make call then ran the deck configuration and the own checks.
The decks found no marker of the extra rules, and the density rules fail
only on the two pending rows, global Activ at 33.45% and TopMetal2 at
0%, as in release 1.5. Every own check passed:

.. table:: Own checks of run 15 on the ECO database

   ====================================  ==========================================================
   Check                                 Result
   ====================================  ==========================================================
   Floorplan and scan targets            28 passed, on release 1.5's floorplan and placement
   Shared RTL, frozen and patched copy   18 shared files, 3 wrappers of each kit, 0 faults
   Scan shift, every chain               SCAN SIM PASS on the routed ECO netlist
   Four-state reset                      RESET SIM PASS
   Utilization                           66.9%; 38 cells removed and 34 added by the ECO
   Clock report, both grades             PASS at three corners; clk insertion 1.546 to 1.880 ns
   Electromigration, grid / nets         0.125 / 0.123 (135 MHz), 0.109 / 0.107 (117.5 MHz)
   Equivalence, routed netlist to RTL    equivalent to the patched copy's RTL
   Traces, sky130 against routed ECO     13 runs, 427,285 records equal
   Traces against release 1.5            401,685 records unchanged; 6 band records in 25,600 new
   ====================================  ==========================================================

The call stopped at the hand-off read-back at 135 MHz:

::

   Layout .../eco_decision/6_final.def, sha256 356df03bd814f818; sign-off verdict PASS,
   its DEF 7cb9f66affeb9e66
   FAIL sign-off was run on another layout
   HANDOFF CHECK FAIL, 1 faults

The read-back script took the first DEF among the sign-off's inputs, and
an ECO's sign-off also reads its start DEF, release 1.5's. The script now
takes the signed DEF from the folder that it reads back (commit
``e4faebc``, which changes no built file). In the same clone, updated to
``e4faebc``, ``make eco-views eco-power`` then read the views back against
both grades and wrote the power figures. Both read-backs passed (setup at
slow +0.3579 ns handed against +0.3576 ns signed at 135 MHz, hold at fast
+0.0182 against +0.0199 ns), and the idle power is 9.39 mW at 135 MHz and
8.26 mW at 117.5 MHz, as in release 1.5. The strict antenna deck of the
machine's notes (``make antenna-strict``, 22 minutes) found no marker in
release 1.6's GDS. The release call was
not repeated from one commit, since a repeat takes about two and a half
hours.

5 Failed, stopped or not run
============================

- The other nets were not held as special wiring in a scratch session
  while the touched nets were rerouted (design review E2). That needs the
  wiring of every held net rewritten as special wiring, with explicit
  widths, end extensions and patches, and it was not built in this job.
  The rerouted-net goal takes the trial round's count instead, and the two
  moved neighbours were checked for hold above.
- The first full sign-off of the ECO configuration in the working tree
  failed its faults check: the lane faults that it took from
  ``signoff/lublin_cfar.block.toml`` patch the frozen RTL, which the ECO
  does not simulate. The ECO's configurations now take the macros, scan
  and crossings of that file and aim the lane faults at the copy.
- The first recording run failed the fault of the old rule: the project
  had grown past 3 GB, so the fault's copy left out the scenes run's case
  files, and the scenes run failed with and without the fault. The fault
  now names those files under ``needs``.
- A make call for the utilization breakdown rebuilt the ECO database
  once, because a synthesis file it depends on had a newer date. The
  rebuilt DEF (``356df03bd814f818``) was rebuilt again and came out equal,
  and the recorded sign-off rows were taken on it.
- The utilization breakdown first failed on the 34 new cells, which had no
  known kind. It now reads the cone plan and lists the removed and added
  cells of the ECO.
- Mutant 1 of the ECO configurations' draw counts as a survivor at
  135 MHz. It removes the reset of ``ready_delayed``, the registered
  ``pix_ready`` of the intake, whose only reader is ``accepted =
  pin_valid & ready_delayed``. ``pin_valid`` is reset in the same block
  and both load on the first edge after the reset, so by reading of the
  RTL no port should differ. The sign-off's verdicts on this mutant differ
  between runs of the same RTL: equivalent in release 1.5's draw, caught
  by the sweep_ring run in the first working-tree sign-off, set aside in
  the 117.5 MHz release sign-off, and survived in the 135 MHz one, which
  ran beside other jobs. Why sweep_ring failed with it once was not
  traced; a time-out under load is one possible cause. No test was added.
  Both configurations stay within the bars.
- The first CI try of ``8ce1c45`` ran with an emptied environment and
  stopped in the first layout for want of ``PDK_ROOT``, an error of the
  test set-up. With the environment kept and an empty HOME, CI passed at
  ``8ce1c45`` (18.6 minutes) and at ``1f454ca`` (18.4 minutes).
- The strict antenna deck ran twice: on the working tree's first ECO GDS,
  before the ECO database was rebuilt, and on run 15's GDS. Both found no
  marker. The deck is an edited copy of the kit's and was not tried on a
  bad input.
- After run 15, the ECO's equivalence call moved into the tool include
  (``make eco-equivalence``), so that the release call names no tool
  outside ``tools/``. Run again on the working tree's ECO netlist (DEF
  ``356df03bd814f818``), it gave the same verdict, equivalent. The release
  call was not run again with it.
