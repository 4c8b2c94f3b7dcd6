=========================================
Run 13: compact outline, release 1.4
=========================================

Release 1.4 lays the 117.5 MHz block of release 1.3 out in a die of at
most 3.70 mm2 (specification, section 10). The synthesized netlist is
unchanged (39,003 cells, the same file as run 12's), and it fills 59.41%
of the compact core against 50.69% of the release core. This record covers
the placement and global-route trials (13A to 13F), the working-tree
sign-off of the kept floorplan (13R and 13S), the rebuild of both release
1.3 layouts (12R) and the release of the compact outline from one commit
(13).

1 Trials
========

Every trial was judged at global route first: overflow by layer, the
router's tightest area, and the slack after the tree at the slow corner.
The table below lists them.

.. table:: Placement and global-route trials of the compact outline

   =====  ============================================  ==================  ==========  ========  ==========  ===========
   Trial  Change                                        Overflow            Tightest    Setup     Furthest    Kept
                                                                            area        (flow)    read reg.
   =====  ============================================  ==================  ==========  ========  ==========  ===========
   13A    release floorplan in the compact outline      1 (Metal2)          125%, 0.9%  +0.875    --          no
   13B    west die margin closed to Metal2 to Metal4    0                   131%, 1.7%  +0.839    218 um      yes
   13C    read registers moved in front of their pins   0                   131%, 1.7%  +0.868    109 um      yes
   13D    read-register box 30 um clear of the mouth    2 (Metal2, Metal4)  125%, 1.8%  +0.888    96 um       no
   13E    read-register box 15 um clear of the mouth    0                   129%, 1.8%  +0.911    97 um       yes
   13F    box 40 um deep, 30 um clear of the mouth      1 (Metal4)          136%, 2.0%  +0.891    --          no
   =====  ============================================  ==================  ==========  ========  ==========  ===========

The tightest area is the router's estimate of the fullest gcell window
against what detailed routing can fill, with the share of the die above
100%. The setup slack is the flow's figure after the repair at global
route, and the furthest read register is the floorplan check's measure
along x and y.

The release floorplan (13A) left one Metal2 edge over its adjusted
capacity in the west die margin beside line store 0, whose read data took
the 10 um margin as a channel past the column, as line store 5 did on the
east side in run 12T:

.. code-block:: text

   comment: capacity:9 usage:10 congestion:1
   bbox = (7.2000, 280.8000) - (14.4000, 288.0000) on Layer -
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

The west pins start at 1,552.32 um, above the columns, so Metal2 to Metal4
are closed over the west margin up to the top of the columns
(``flow/global_route_compact.tcl``). Trial 13B then routed with no
overflow, no detailed-route violation and +0.569 ns of sign-off setup
slack, but its floorplan check measured read-data registers up to 218 um
from their pins, over the 100 um that the SRAM read path was planned with:

.. code-block:: text

   FAIL  read registers         column delay 127, column sums guard 95, column sums window 161, ls0 218,
         ls1 87, ls2 91, ls3 67, ls4 119, ls5 155, ls6 155 um, at most 100 um,
         furthest u_front.u_line_store.gen_bank[0].u_sram.read_data[58]$_DFF_P_

The registers of line store 0 stood in the spine above the south band,
pulled toward the window, and the lane 3 logic that the band could no
longer hold took their place in the south band. The flow now moves each
read-data register, with the repair buffers on its net, into a box in
front of its pin before legalization (``flow/read_registers.tcl``). A
first form that moved registers alone left those behind repair buffers of
line stores 5 and 6 up to 177 um away. With the buffers moved too (13C),
one register of line store 4 stayed at 109 um, because its box reached
into the channel mouth, where the legalizer found no room and moved it
into the spine. Keeping the box 30 um clear of the mouth (13D) held every
register within 96 um, but left two edges over capacity at macro corners,
where the buses of the moved registers turn into the spine. A box 15 um
clear of the mouth (13E) routed with no overflow and held every register
within 97 um. A deeper box of 40 um with the full 30 um margin (13F) left
one edge and was not kept. Trials 13E and 13F ran at four threads. 13E was
repeated at the release's eight threads and gave the same placement and
the same global route (422,251 tracks of demand), so the layout does not
depend on the thread count here.

2 Sign-off of the kept floorplan
================================

The kept floorplan passed the sign-off command with ``--record`` in the
working tree (13R, commit ``59ad894``): SIGNOFF PASS with 30 checks, setup
+0.733 ns, hold +0.027 ns, 52.28 mW. Its deck configuration failed on
three density rules, two of them the pending rows of release 1.3 and one
new:

.. code-block:: text

   Activ      Density % = 33.23%  [Min = 35.00%,  Max = 55.00%]
   Metal2     Density % = 33.45%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 35.58%  [Min = 35.00%,  Max = 60.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

Release 1.3 reached 38.30% of Metal2, most of it fill in the empty parts of
its spine and north band. The compact core holds the same wires in less
area and had room for 115,741 Metal2 fill shapes against 156,783. The fill
of the compact outline on Metal2 to Metal5 now stands 0.6 um from other
metal instead of 1 um (rule MFil.c allows 0.42 um), and its Metal1 fill
and all release fill rules are unchanged (specification, section 10.6).
With that fill (13S, commit ``f3ec5a0``) the deck measured Metal2 at
37.30% and Metal3 at 39.65%, and the deck configuration was open on the
two pending rows only. The main sign-off gave the same figures as 13R,
since its extraction leaves metal fill out, and passed with 30 checks.
Every own check then passed on the working tree, the hand-off views were
built and read back (pass), and ``make release-traces`` with the compact
routed netlist added found all 13 bench runs equal to release 1.3 on the
current RTL and on that netlist.

Global Activ rose only from 32.60% to 33.23%. The architecture expected
about 38% for an unchanged Activ area, but the Activ area itself fell
from 1.41 to 1.23 mm2 with the smaller die, and the cause was not traced.
Its pending row stays for every configuration and now gives the compact
figure too.

3 Release 1.3 layouts
=====================

Release 1.3 must keep building the layouts of run 12. The compact outline
adds sections, hooks and options that only ``OUTLINE=compact`` reads, and
the stage input stamps of a release build hash the same text as before.
A fresh clone of ``59ad894`` rebuilt both release layouts from an empty
build folder (12R). Every stage's input stamp, the routed DEF and the
routed netlist equal those of run 12:

.. code-block:: text

   117.5 MHz  6_final.def dc6fa4d88479bb57  6_final.v bc0d4b83e169f07b  (run 12: the same)
   135 MHz    6_final.def 968b9a0ee4c9f95d  6_final.v ca318b612b903493  (run 12: the same)

Only the GDS differs, by the date that the merge writes into it. The
sign-off command then ran on both rebuilt layouts in that clone with
``--release`` and gave the figures of run 12 again:

.. code-block:: text

   SIGNOFF PASS lublin_cfar: 31 passed; not applicable: frozen, rebuilt, levels
     power_mw=52.855 setup_slack_ns=1.0961 hold_slack_ns=0.046601
   SIGNOFF PASS lublin_cfar_135: 31 passed; not applicable: frozen, rebuilt, levels
     power_mw=59.452 setup_slack_ns=0.36433 hold_slack_ns=0.037804

The deck configurations and the own checks were not run again on them,
since their layouts equal those of run 12. The
release fill rules are written unchanged by the new fill script. The
floorplan check's new targets file keeps the release outline's rows, and
its read-register row reports 141 um (117.5 MHz) and 161 um (135 MHz) for
the release layouts without judging them, as that outline has no target
for it.

4 Release
=========

Run 13 cloned commit ``77d761a`` into an empty build folder and ran
``make signoff OUTLINE=compact SIGNOFF_ARGS=--release`` (63 minutes). The
sign-off command passed under the release bars:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lublin_cfar_compact: 31 passed; not applicable: frozen, rebuilt, levels
   figures: ... die_area_um2=3.6971e+06 core_area_um2=3.6144e+06 cell_area_um2=9.7115e+05
            power_mw=52.284 period_ns=8.51 setup_slack_ns=0.73278 hold_slack_ns=0.027354

The deck configuration was open on the two pending rows only, and the
same make call then passed every own check, built the hand-off views and
read them back:

.. code-block:: text

   OPEN  drc          3 of 5 items passed, 1724 s
         fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' [open: ...]
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: ...]
   28 passed, 0 failed                                   (floorplan check)
   18 shared files, 3 SG13G2 and 3 sky130 wrappers, 0 faults
   SCAN SIM PASS
   RESET SIM PASS
   CLOCK REPORT PASS                                     (slow, typical, fast)
   EM GRID PASS
   EM SIGNAL PASS
   NOTE 43008 records in 5 tiles compared
   TRACES MATCH
   HANDOFF CHECK PASS
   figures: power_mw=7.8391                              (idle power)

The clock report gives every macro clock ahead of its read registers, by
at least 0.323 ns at the slow corner, 0.205 ns at the typical and
0.138 ns at the fast one. The least enable setup slack of the 124 gates is
+3.874 ns at the slow corner and their least hold slack +0.278 ns at the
fast one.

The routed DEF (``f7f7437d8660f9f0``) and netlist equal those of 13S. The
table below sets the compact outline beside release 1.3 at 117.5 MHz.

.. table:: Release 1.3 (run 12) and release 1.4 (run 13) at 117.5 MHz

   =========================================  ====================  ====================
   Figure                                     Run 12, ``f7ea015``   Run 13, ``77d761a``
   =========================================  ====================  ====================
   Die                                        4,325,929 um2         3,697,076 um2
   Synthesized cells and macros over core     50.69%                59.41%
   Placed cells and macros over core          56.3%                 65.6%
   Placed cells                               49,670                49,089
   Cell area after routing                    981,765 um2           971,149 um2
   Setup, func, slow                          +1.096 ns             +0.733 ns
   Hold, fast, both modes                     +0.047 ns             +0.027 ns
   Shift setup, slow                          +7.565 ns             +7.479 ns
   Clock skew, clk, slow (sign-off)           0.119 ns              0.171 ns
   Port register skew                         0.035 ns              0.093 ns
   Workload power                             52.86 mW              52.28 mW
   Idle power                                 8.09 mW               7.84 mW
   Static drop                                0.057%                0.047%
   Global-route overflow                      0                     0
   Furthest read register from its pin        141 um                97 um
   Electromigration, grid / nets              0.119 / 0.089         0.093 / 0.099
   =========================================  ====================  ====================

The hold slack is 20 ps lower and the sign-off skew 52 ps higher than in
release 1.3. Both pass, and their cause was not traced. The workload power
is 0.58 mW lower, and the wire length of the routed block fell from
3.09 m to 3.07 m.

5 Checks seen to fail
=====================

The changed own checks were each given a bad input once:

.. code-block:: text

   compact targets on the run 12 placement:
   FAIL  die / core / die area 4325929 um2, at most 3700000 um2
   FAIL  utilization  50.69% synthesized ..., 58.4% to 60.4%        23 passed, 4 failed
   release targets on the compact placement:
   FAIL  die / core, utilization 59.41% synthesized ..., 0.0% to 54.0%  24 passed, 3 failed
   compact targets on the placement of 13B:
   FAIL  read registers ... ls0 218 ... at most 100 um               27 passed, 1 failed
   hand-off read-back, release 1.3 views, one chain-order name altered:
   FAIL 1 registers of the chain order are not in the netlist        HANDOFF CHECK FAIL
   hand-off read-back, release 1.3 views against the compact outline:
   FAIL GDS box 2275.200 x 1901.340 um against the die 2103.360 x 1757.700 um
   FAIL LEF size differs from the die                                HANDOFF CHECK FAIL, 2 faults

The same read-back passed on the unchanged release 1.3 views with the
chain order added. CI passed on fresh clones of ``77d761a``, ``8417c6e``
and ``d9b94e6`` with an empty home folder, with the compact outline's
floorplan check in it.

6 Open, not run or not checked
==============================

- ``make eco``: nothing was left to mend after routing.
- The strict antenna deck of the machine's notes, as for release 1.3.
- The deck configurations and own checks on the rebuilt layouts of 12R,
  whose DEFs equal run 12's. Only the sign-off command ran on them.
- A trace of why the global Activ area fell with the die. Global Activ
  and TopMetal2 density stay in ``signoff/pending`` for all three
  configurations.
- A trace of why hold slack fell by 20 ps and skew rose by 52 ps.
- A directed run for survivor 103: no input sequence can show it
  (verification, section 10), so no extra bench was added, and the mutant
  check still lists it. The side-by-side simulation behind that was a
  scratch copy and is not kept.
- The read-data registers of release 1.3 stand up to 141 um and 161 um
  from their pins. That release is left as it is.
- The 135 MHz grade in the compact outline, which the plan leaves out.
