=========================================
Lublin-CFAR runs
=========================================

Each run of the layout flow that decided something is listed below, with
the commit whose files made it. Slacks are at the slow corner (setup) and
the fast corner (hold), in ns. Overflow is the global router's count of
overflowed edges, DRC the router's count of violations, or for the deck
rows the markers of the kit's decks.

.. list-table:: Runs of the layout flow
   :header-rows: 1
   :widths: 6 12 14 8 8 8 8 6 14 14

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 01
     - eb01ff1
     - detailed placement
     - +0.65
     - 0
     - -0.63
     - 0 (trial)
     - --
     - 845,182
     - 01_trial_place.rst
   * - 02
     - e1a399d
     - GDS, full sign-off
     - +0.929
     - 0
     - +0.055
     - 24
     - 1
     - 1,065,176
     - 02_first_signoff.rst
   * - 03
     - e779128
     - GDS, full sign-off, PASS
     - +1.075
     - 0
     - +0.002
     - 22
     - 0
     - 1,070,171
     - 03_signoff_pass.rst
   * - 04
     - d26bb4c
     - GDS, full sign-off, PASS
     - +0.699
     - 0
     - +0.075
     - 28
     - 0
     - 1,069,943
     - 04_sram_clock.rst
   * - 05
     - ec5a954
     - global route, trials A to I
     - --
     - --
     - --
     - 2 to 22
     - 0
     - --
     - 05_closure_trials.rst
   * - 05D
     - ec5a954
     - DRC decks with extra rules and density, no fill (decks05)
     - --
     - --
     - --
     - --
     - 0 extra, 79 density
     - --
     - 06_signoff.rst, section 3
   * - 05F1
     - ec5a954
     - platform fill rules, main DRC, LVS and density trial
     - +0.700
     - 0
     - +0.046
     - 7
     - 0 main, 9 density rules
     - --
     - 06_signoff.rst, section 3
   * - 05F2
     - ec5a954
     - gap-filling shapes 0.6 um apart, same trial
     - +0.700
     - 0
     - +0.046
     - 7
     - 0 main, 5 density rules
     - --
     - 06_signoff.rst, section 3
   * - 06
     - 9ed3597
     - GDS with fill, full sign-off, PASS; decks: 3 density rules pending
     - +0.700
     - 0
     - +0.046
     - 7
     - 0
     - 1,064,469
     - 06_signoff.rst
   * - 07
     - c52390e
     - release 1.0 from a clean checkout, PASS with release bars
     - +0.700
     - 0
     - +0.046
     - 7
     - 0
     - 1,064,469
     - 07_release.rst
   * - 08T
     - 510cbde
     - global route, probes and flow trials, placer seeds 1 to 3
     - --
     - --
     - --
     - 0 to 62
     - --
     - --
     - 08_zero_overflow.rst, section 2
   * - 08F
     - 510cbde
     - metal fill trial, Metal1 fill 0.42 um from other metal; stopped before its density result
     - --
     - --
     - --
     - 0
     - --
     - --
     - 08_zero_overflow.rst, section 5
   * - 08
     - 510cbde
     - GDS with fill; partial sign-off with --record; decks: 2 density rules pending
     - +1.223
     - 0
     - +0.034
     - 0
     - 0
     - 1,060,464
     - 08_zero_overflow.rst
   * - 09
     - b24d068
     - release 1.1 from a clean checkout, PASS with release bars; decks: 2 density rules pending; hand-off read-back fails one row
     - +1.223
     - 0
     - +0.034
     - 0
     - 0
     - 1,060,464
     - 09_release.rst
   * - 10
     - e2dd35a
     - 135 MHz grade: flow to GDS at placer seeds 0, 2, 3, partial sign-offs; extraction fix at 48445eb
     - +0.238
     - 0
     - +0.031
     - 1
     - 0
     - 1,059,260
     - 10_speed_grade.rst
   * - 10T
     - 452d00f
     - 135 MHz trial, not kept: no Metal4 reserve in the first gcell beside each macro; overflow at seeds 0, 2, 3 went from 1, 0, 1 edges to 0, 1, 1
     - +0.220 (flow)
     - 0
     - +0.042 (flow)
     - 0
     - 0
     - n/a
     - 10_speed_grade.rst
   * - 11
     - 2287ea9
     - release 1.2 from a clean checkout, both grades PASS with release bars; decks: 2 density rules pending; hand-off read-back passes
     - +1.223 / +0.283
     - 0
     - +0.034 / +0.029
     - 0 / 3
     - 0
     - 1,060,464 / 1,062,700
     - 11_release.rst

   * - 11R
     - 2287ea9
     - release 1.2 layouts rebuilt from an empty folder for the power breakdown and the idle power; partial sign-off (power): 86.76 / 99.42 mW, equal to run 11; idle 41.02 / 46.97 mW
     - --
     - --
     - --
     - --
     - --
     - n/a
     - 12_power_recovery.rst
   * - 12T
     - bc51179
     - first gated build, both grades, partial sign-off (power, slack, clocks): 51.77 / 60.52 mW; one Metal4 edge over at each 117.5 MHz route; gates up to 356 um from their registers
     - +1.259 / +0.377
     - 0
     - +0.023 / +0.043
     - 1 / 0
     - 0
     - n/a
     - 12_power_recovery.rst
   * - 12A
     - bc51179
     - trial on the placement of 12T: Metal2 to Metal4 closed over the east and south die margins; kept (5f279f2)
     - --
     - --
     - --
     - 0 / 0
     - --
     - n/a
     - 12_power_recovery.rst
   * - 12B
     - bc51179
     - trial on the placement of 12T, not kept: Metal4 reserve 0.10 instead of 0.15; one Metal4 edge over in the spine at every route
     - --
     - --
     - --
     - 1
     - --
     - n/a
     - 12_power_recovery.rst
   * - 12C
     - f7ea015
     - record builds of both grades, with the margins closed and the gates placed; partial sign-off with --record: 52.86 / 59.45 mW; DEFs equal to run 12
     - +1.096 / +0.364
     - 0
     - +0.047 / +0.038
     - 0 / 0
     - 0
     - 981,765 / 983,802
     - 12_power_recovery.rst
   * - 12
     - f7ea015
     - release 1.3 from a clean checkout, both grades PASS with release bars; 52.86 / 59.45 mW; decks: 2 density rules pending; hand-off read-back passes on both
     - +1.096 / +0.364
     - 0
     - +0.047 / +0.038
     - 0 / 0
     - 0
     - 981,765 / 983,802
     - 12_power_recovery.rst
   * - 12R
     - 59ad894
     - release 1.3 layouts of both grades rebuilt from a fresh clone after the compact outline's files: every stage's input stamp, the routed DEF and the routed netlist equal to run 12; sign-off with release bars PASS on both (52.86 / 59.45 mW)
     - +1.096 / +0.364
     - 0
     - +0.047 / +0.038
     - 0 / 0
     - 0
     - 981,765 / 983,802
     - 13_compact_outline.rst
   * - 13A
     - b89c48e
     - compact outline, release floorplan, global route, without the west-margin hook of this commit: one Metal2 edge over in the west die margin
     - +0.875 (flow)
     - --
     - --
     - 1
     - --
     - n/a
     - 13_compact_outline.rst
   * - 13B
     - b89c48e
     - west die margin closed; routed, partial sign-off (power, slack, clocks, electrical, ir): 51.46 mW; read registers up to 218 um from their pins
     - +0.569
     - 0
     - +0.040
     - 0
     - 0
     - 997,310
     - 13_compact_outline.rst
   * - 13C
     - 92d323a
     - trial: read registers and their repair buffers moved in front of their pins (a first form, at global route only, moved registers alone and left those behind repair buffers at up to 177 um); partial sign-off: 51.85 mW; one register at 109 um
     - +0.711
     - 0
     - +0.036
     - 0
     - 0
     - 998,690
     - 13_compact_outline.rst
   * - 13D
     - 92d323a
     - trial: read-register box 30 um clear of the channel mouth; routed: two edges over at macro corners; not kept
     - +0.77 (flow)
     - --
     - --
     - 2
     - 0
     - n/a
     - 13_compact_outline.rst
   * - 13E
     - 59ad894
     - read-register box 15 um clear of the mouth, at four and at eight threads (the same route); partial sign-off with --record: 52.28 mW; furthest register 97 um
     - +0.733
     - 0
     - +0.027
     - 0
     - 0
     - 971,149
     - 13_compact_outline.rst
   * - 13F
     - 92d323a
     - trial at four threads: read-register box 40 um deep and 30 um clear of the mouth; one edge over; not kept
     - --
     - --
     - --
     - 1
     - --
     - n/a
     - 13_compact_outline.rst
   * - 13R
     - 59ad894
     - working-tree sign-off with --record: SIGNOFF PASS (30 checks); decks: global Metal2 density 33.45% against 35%, besides the two pending rows
     - +0.733
     - 0
     - +0.027
     - 0
     - 0
     - 971,149
     - 13_compact_outline.rst
   * - 13S
     - f3ec5a0
     - working tree, compact fill 0.6 um from other metal: sign-off with --record PASS (30 checks, figures equal to 13R); decks open on the two pending rows only (Metal2 37.30%); every own check, hand-off read-back and release traces pass
     - +0.733
     - 0
     - +0.027
     - 0
     - 0
     - 971,149
     - 13_compact_outline.rst
   * - 13
     - 77d761a
     - release 1.4, the compact outline, from a clean checkout: SIGNOFF PASS with release bars (31 checks), 52.28 mW, die 3,697,076 um2; decks: 2 density rules pending; every own check and the hand-off read-back pass; idle 7.84 mW
     - +0.733
     - 0
     - +0.027
     - 0
     - 0
     - 971,149
     - 13_compact_outline.rst
   * - 14A
     - c96ed63, working tree
     - trial of the one die: compact floorplan with the 135 MHz settings, Metal2 reserve 0.65; routed; sign-off --only at 7.407 ns
     - +0.139
     - --
     - +0.050
     - 0
     - --
     - n/a
     - 14_one_die.rst
   * - 14B
     - c96ed63, working tree
     - trial: 14A with wire estimates at sign-off's capacitance scale (kept, 4fa3d05); routed; sign-off --only
     - +0.395
     - --
     - +0.037
     - 18, 1 after repair
     - --
     - n/a
     - 14_one_die.rst
   * - 14C
     - c96ed63, working tree
     - trial: 14B with Metal2 reserve 0.60; 1 edge over after power recovery; not kept
     - --
     - --
     - --
     - 0, 2, 1
     - --
     - n/a
     - 14_one_die.rst
   * - 14D
     - c96ed63, working tree
     - trial: 14B with the channel-mouth blockage 60 um deep; not kept
     - --
     - --
     - --
     - 28
     - --
     - n/a
     - 14_one_die.rst
   * - 14E
     - c96ed63, working tree
     - trial: 14D with Metal2 reserve 0.60; not kept
     - --
     - --
     - --
     - 26
     - --
     - n/a
     - 14_one_die.rst
   * - 14F
     - c96ed63, working tree
     - trial: 14B with Metal2 reserve 0.55 (kept, 6f51323); routed, 0 router violations; sign-off --only
     - +0.358
     - --
     - +0.020
     - 0
     - 0
     - n/a
     - 14_one_die.rst
   * - 14G
     - c96ed63, working tree
     - trial: 14B with Metal2 reserve 0.50; not kept
     - --
     - --
     - --
     - 11
     - --
     - n/a
     - 14_one_die.rst
   * - 14R
     - 6f51323
     - working-tree sign-off with --record in both configurations (7.407 ns and 8.51 ns, checks bench to goals); every own check passes; hand-off read-back fails on the router's SPEF (+0.022 ns above sign-off's spread) and passes on sign-off's (2ec5ca9)
     - +0.358
     - 0
     - +0.020
     - 0
     - 0
     - 1,018,160
     - 14_one_die.rst
   * - 14X
     - fe42e46
     - fresh clone: the three layouts of releases 1.3 and 1.4 rebuilt, DEFs and netlists equal runs 12 and 13; sign-off with --release PASS on all three (31 checks each, figures of runs 12 and 13)
     - +1.096 / +0.364 / +0.733
     - 0
     - +0.047 / +0.038 / +0.027
     - 0
     - 0
     - 981,765 / 983,802 / 971,149
     - 14_one_die.rst
   * - 14Y
     - 52f99ae
     - fresh clone at the release commit of 1.5: the three layouts rebuilt, DEFs and netlists equal runs 12 and 13, all 30 stage input stamps equal 77d761a; sign-off not run again
     - --
     - --
     - --
     - 0
     - --
     - equal to 14X
     - 14_one_die.rst
   * - 14
     - 52f99ae
     - release 1.5, the one compact die, from a clean checkout: SIGNOFF PASS with release bars in both configurations (31 checks each; 7.407 ns and 8.51 ns), 61.61 mW and 53.83 mW, die 3,697,076 um2; decks: 2 density rules pending (Activ 33.45%); every own check at both grades, equivalence of the routed netlist, release traces and the hand-off read-back against both grades pass; idle 9.39 mW and 8.26 mW
     - +0.358 (+1.461 at 8.51 ns)
     - 0
     - +0.020
     - 0
     - 0
     - 1,018,160
     - 14_one_die.rst
   * - 14Z
     - b136cb4
     - release call repeated from a fresh clone into an empty build folder: routed DEF and netlist equal run 14, SIGNOFF PASS with release bars in both configurations, decks, own checks, equivalence, release traces and read-back as in run 14; release 1.3 at 135 MHz and release 1.4 rebuilt equal to runs 12 and 13 for the traces of hold (make hold-trace), SRAM clock lead and placed cells (make utilization)
     - +0.358 (+1.461 at 8.51 ns)
     - 0
     - +0.020
     - 0
     - 0
     - 1,018,160
     - 14_one_die.rst
   * - 14Z1
     - b136cb4
     - release 1.3 at 135 MHz rebuilt in a fresh clone, DEF and netlist equal run 12; make utilization for the cell split of section 7.3 (the first call, on an empty build folder, stopped with no rule for the routed database, and ran after make finish); clock report
     - --
     - --
     - --
     - 0
     - --
     - 983,802
     - 14_one_die.rst
   * - 14Z2
     - b136cb4
     - release 1.4 rebuilt in the same clone, DEF equal run 13; sign-off --only timing (own folder) gives setup +0.733 and hold +0.027 ns as run 13; clock report and make hold-trace in three views for sections 7.1 and 7.2
     - +0.733
     - --
     - +0.027
     - 0
     - --
     - 971,149
     - 14_one_die.rst
   * - 15A
     - 3a0ce5f
     - decision ECO stage, trial on release 1.5's routed database: edits, locked legalization and incremental global route done; detailed route stopped, 40 new pins shut in by metal fill (DRT-0073)
     - --
     - --
     - --
     - 0
     - --
     - --
     - 15_decision_eco.rst
   * - 15B
     - 3a0ce5f
     - trial with all metal fill removed and put back by the flow's fill stage: routed with no violation, antennas clean, all fill cells placed again
     - --
     - --
     - --
     - 0
     - 0
     - --
     - 15_decision_eco.rst
   * - 15C
     - 3a0ce5f
     - kept stage: fill cells out only around the old comparator (1,037 out, 1,026 in); frozen check 34 cells added, 38 removed, 0 moved, 112 nets rerouted; equivalence failed with the first synthesis of the patched copy (7 registers undecided) and passed with the copy synthesized like the frozen run
     - --
     - --
     - --
     - 0
     - 0
     - 1,018,131
     - 15_decision_eco.rst
   * - 15T
     - 8ce1c45
     - working tree, ECO DEF 356df03bd814f818: recording sign-off of both configurations (checks of the recorded figures); full sign-off of the 135 MHz configuration on the previous ECO DEF passed 30 checks, faults and record failed (section 5)
     - +0.358 (+1.461 at 8.51 ns)
     - 0
     - +0.020
     - 0
     - 0
     - 1,018,131
     - 15_decision_eco.rst
   * - 15Y
     - 8ce1c45
     - fresh clone (the CI run's build folder, then make finish): the three layouts of releases 1.3 and 1.4 rebuilt, DEFs dc6fa4d88479bb57, 968b9a0ee4c9f95d, f7f7437d8660f9f0 and netlists equal runs 12 and 13; sign-off not run again
     - --
     - --
     - --
     - 0
     - --
     - equal to 14X
     - 15_decision_eco.rst
   * - 15
     - 8ce1c45, e4faebc
     - release 1.6 from a clean checkout: release 1.5 rebuilt equal to run 14, ECO DEF 356df03bd814f818; SIGNOFF PASS with release bars in both ECO configurations (32 checks each, frozen included; 34 cells added, 38 removed, 0 moved, 112 nets rerouted); decks: 2 density rules pending; every own check, equivalence and both trace comparisons pass; the call stopped at the hand-off read-back (script took the start DEF), which passed at both grades in the same clone after the fix, with the power steps
     - +0.358 (+1.461 at 8.51 ns)
     - 0
     - +0.020
     - 0
     - 0
     - 1,018,131
     - 15_decision_eco.rst
   * - 16
     - 692bed9
     - fresh clone, ``.ci/run`` with an empty HOME after the document corrections: design, bench, coverage, mutants, layout of every configuration through placement, early sign-off; passed in 12.5 min
     - --
     - --
     - --
     - --
     - --
     - --
     - 16_documents.rst
   * - 16L
     - 692bed9, 5c4a4ec
     - ``signoff lock``: failed at 692bed9 (testbench comment edited, spare-cell limits not copied), passed at 5c4a4ec after the locked files were copied again
     - --
     - --
     - --
     - --
     - --
     - --
     - 16_documents.rst
   * - 17L
     - 593aa4f
     - ``signoff lock`` after the locked files were copied again (testbench comment above ``whole_tile_rate`` corrected, code unchanged)
     - --
     - --
     - --
     - --
     - --
     - --
     - 17_testbench_comment.rst
   * - 17
     - c559611
     - fresh clone, ``.ci/run`` with an empty HOME after the testbench comment was copied: design, bench, coverage, mutants, layout of every configuration through placement, early sign-off; passed in 934 s
     - --
     - --
     - --
     - --
     - --
     - --
     - 17_testbench_comment.rst
