=========================================
Run 14: one compact die, release 1.5
=========================================

Release 1.5 lays the 135 MHz block out in the compact outline of release
1.4 and signs the same routed database off at 135 MHz (7.407 ns) and at
117.5 MHz (8.51 ns), so that one die serves both grades (specification,
section 11). The synthesized netlist is that of runs 12 and 13 (39,003
cells). This record covers the loss of the compact layout against release
1.3 (section 1), the placement and global-route trials 14A to 14G
(section 2), the working-tree sign-off of the kept layout, 14R
(section 3), the rebuild of releases 1.3 and 1.4 (section 4), the
release of the one die from one commit (section 5), and the repeat of the
release run with the traces of hold, SRAM clock lead and placed cells
(run 14Z, section 7).

1 Loss of the compact layout
============================

Both routed 117.5 MHz databases were timed at 7.407 ns with the 135 MHz
constraints, without any repair against the faster clock, by
``make class-slack``: the routed DEF at the slow corner on sign-off's slow
extraction, with the 3,000 worst paths sorted into classes by their
endpoint and start point (``scripts/class_paths.tcl`` and
``scripts/class_slack.py``). The databases are those of a fresh clone of
``fe42e46`` (section 4), which equal runs 12 and 13: run 12, routed DEF
``dc6fa4d88479bb57`` of release 1.3 at 117.5 MHz, and run 13, routed DEF
``f7f7437d8660f9f0`` of release 1.4, each after detailed routing and
fill (stage 6, final), with the slow SPEF of the ``--release`` sign-off
run of that clone.

.. table:: Worst path of each class at 7.407 ns, routed 117.5 MHz databases, slow corner (ns)

   ==============  ========  ========  ==========  ==================================================
   Class           Run 12    Run 13    Run 13      Largest parts of the deficit (run 13 minus run 12)
                                       minus 12
   ==============  ========  ========  ==========  ==================================================
   column_sums     -0.007    -0.370    -0.363      cell +0.183, wire +0.071, setup time +0.101
   window          +0.325    -0.258    -0.583      cell +0.584
   solver          +0.187    -0.308    -0.496      cell +0.646, capture 0.050 later than launch
   cumulant        +0.235    -0.187    -0.421      cell +0.372, capture 0.088 earlier than launch
   configuration   +3.816    +3.514    -0.302      capture 0.129 earlier than launch, cell +0.153
   sram_inputs     +1.832    +1.593    -0.239      another endpoint (write enable against data in)
   record_output   +0.877    +0.791    -0.086      cell +0.048
   stream_inputs   +0.388    +0.316    -0.073      cell +0.336, capture 0.236 later
   intake          +0.455    +0.403    -0.052      cell +0.070
   sram_read       +0.391    +0.449    +0.058      capture 0.033 later than launch
   stream_outputs  +2.309    +2.398    +0.089      cell -0.114
   line_store      +1.325    +1.544    +0.219      cell -0.128
   ==============  ========  ========  ==========  ==================================================

The slack is capture clock minus launch clock minus cell delay minus wire
delay minus setup time plus the pessimism removal, plus the period. The
worst class of both databases is the column-sum class, at -0.007 and
-0.370 ns, the figures the plan expected.

The compact layout loses most in the classes of logic inside the block:
window, solver, cumulant and column sums, 0.36 to 0.58 ns each, nearly all
of it cell delay. The same cells drive longer wires in the compact
layout: the
worst column-sum path runs over 3.5 mm of wire against 3.1 mm, and the
worst window path over 1.57 mm against 1.2 mm. The layout was repaired
only as far as 8.51 ns needed, so these cells stayed small and the wire
load shows as cell delay, not as wire delay, which counts only the
resistive part. The clock tree is about 0.3 ns longer at launch and
capture alike in the compact layout (1.91 to 1.97 ns against 1.58 to
1.66 ns for the launch of these paths), so skew moved by no more than
0.13 ns in any class, and by less than 0.1 ns in the four classes that
lose most. Three classes gained: the SRAM read paths by 0.058 ns, from
the clock alone (capture 0.033 ns later against launch and 0.024 ns more
pessimism removed), and the line-store and stream-output classes by 0.219
and 0.089 ns, from cell delay.

The one die answers the rows of this table in turn: repair against
7.407 ns with the grade's setup margin for the cell delay of the four
logic classes, the read-register boxes of release 1.4 and the SRAM clock
lead of the 135 MHz grade for the read class, and the tree of release 1.4
for skew, which this table does not blame. A netlist synthesized against
7.407 ns was held back until a class showed synthesis structure as its
cause, and none did (section 2). The table of the one die itself is in
section 3.

2 Trials
========

Each trial was judged at global route first: overflow by layer at each of
the stage's three routes (after the tree, after the timing repair, after
the power recovery), the router's tightest area, the slack after global
route at the slow corner, and the furthest read register. Trials 14A and
14B were routed and timed by sign-off with ``--only`` in trial folders, to
compare the flow's slack with sign-off's.

.. table:: Placement and global-route trials of the one die

   =====  ============================================  =======================  ==========  ========  ========  ==========
   Trial  Change                                        Overflow                 Tightest    Setup     Setup     Kept
                                                                                 area        (flow)    (sign-
                                                                                                       off)
   =====  ============================================  =======================  ==========  ========  ========  ==========
   14A    compact floorplan, 135 MHz settings,          0                        --          +0.45     +0.139    no
          Metal2 reserve 0.65
   14B    14A with wire estimates at sign-off's         18 (Metal2), 1 after     --          +0.40     +0.395    estimates
          capacitance scale                             repair
   14C    14B with Metal2 reserve 0.60                  0, then 2 after the      131%, 2.3%  +0.29     --        no
                                                        repair, 1 after power
                                                        recovery
   14D    14B with channel-mouth blockage 60 um deep    28 (east channel)        --          --        --        no
   14E    14D with Metal2 reserve 0.60                  26 (east channel)        --          --        --        no
   14F    14B with Metal2 reserve 0.55                  0 at all three routes    131%, 2.1%  +0.30     +0.358    yes
   14G    14B with Metal2 reserve 0.50                  11 (Metal2 and others)   123%, 1.9%  --        --        no
   =====  ============================================  =======================  ==========  ========  ========  ==========

The flow's setup slack is that after global route, except for 14A and 14B,
whose figure is the flow's final one. Sign-off's is at 7.407 ns on the
routed trial. A dash is a figure that the trial did not reach or that was
not written down.

14A, the compact floorplan with the settings of the 135 MHz grade, routed
with no overflow, but sign-off read +0.139 ns where the flow read
+0.45 ns. The paths that lost most start at line-store read registers and
run through nets with slews over 1 ns, which lost 0.33 ns from the flow's
estimate to sign-off: sign-off times the slow corner on its extraction
scaled by 1.12 in capacitance, the flow estimated nominal wires. With the
estimates scaled per corner (14B, ``flow/layer_rc.tcl``) the repair saw
those slews, and sign-off read +0.395 ns against the flow's +0.40 ns. The
larger repair filled the spine more, and the first global route left 18
Metal2 edges over capacity, at the corner of the west channel 2 mouth
(x 790 to 950 um, y 576 to 612 um) and in the south band (x 806 to 828 um,
y 115 to 129 um); the router's repair brought that to one.

A Metal2 reserve of 0.60 (14C) routed the first pass with no overflow,
but after the timing repair two edges, and after the power recovery one,
stood over capacity above the same channel mouth, at x 871 to 885 um and
y 597 to 612 um, on nets of solver lane 2. A first run of 14C left three
edges after the repair; the difference between the two runs was not
traced. A deeper density blockage at the channel mouths (14D and 14E,
60 um against 30 um) pushed cells into the east channel, where 26 to 28
edges stood over. A reserve of 0.55 (14F) left no edge over at any of the
three routes, and detailed routing ended with no violation; a reserve of
0.50 (14G) left 11 edges on Metal2 and the layers above, as the router
then moved more wire upward. 14F was kept and repeated in the main build
folder at eight threads, with the same routed DEF (``7cb9f66affeb9e66``).

No netlist was synthesized against 7.407 ns: the kept layout met the
period with the synthesized netlist of runs 12 and 13, and no class showed
synthesis structure as its cause. No ECO was needed after routing.

3 Sign-off of the kept layout
=============================

The layout of commit ``6f51323`` (14R, the routed DEF of 14F) was timed by
the sign-off command with ``--record`` in both configurations, with the
checks bench, size, placement, routing, power, slack, constraints,
electrical, clocks and goals. The figures went into the record rows
``lublin_cfar_compact_135`` and ``lublin_cfar_compact_135_at_117``
(commit ``3858a41``):

.. code-block:: text

   lublin_cfar_compact_135         period 7.407 ns  setup +0.358 ns  hold +0.020 ns  power 61.61 mW
   lublin_cfar_compact_135_at_117  period 8.51 ns   setup +1.461 ns  hold +0.020 ns  power 53.83 mW

The worst setup path at 7.407 ns runs from line store 0's macro output
``A_DOUT[27]`` into its read register, an SRAM read path. Timed by class
at 7.407 ns on the slow extraction of a sign-off run with parasitics
(``make class-slack``), the one die stands against run 13 as follows:

.. code-block:: text

   class            one die    minus run 13   of which cell delay
   sram_read        +0.357     -0.092         +0.006   (capture 0.062 earlier than launch)
   column_sums      +0.728     +1.098         -1.115
   window           +0.822     +1.080         -1.356
   solver           +0.939     +1.247         -1.339
   cumulant         +1.230     +1.417         -1.357
   line_store       +1.016     -0.528         +0.295
   configuration    +3.214     -0.300         -0.043   (clock gate enable, capture 0.495 earlier)

The repair against 7.407 ns took back the cell delay of the four logic
classes, and the read class is now the worst: on its worst path the
macro clock leads the read register's clock by 0.062 ns less than in
run 13 (least lead at the slow corner 0.288 ns, run 13: 0.323 ns); why
the tree gave less lead was not traced. The line-store class lost 0.528 ns, most of it
setup time and cell delay at the port enable registers, and still has
+1.016 ns. The clock skew of ``clk`` by sign-off is 0.166 ns (run 13:
0.171 ns).

Every own check passed on the working tree: floorplan check (28 passed,
furthest read register 84 um), shared RTL (0 faults), scan shift through
all nine chains of the routed netlist, the four-state reset simulation,
utilization (66.9% of the core, 36.5% growth over synthesis), the clock
report at both grades, both electromigration checks at both frequencies,
equivalence of the routed netlist to the RTL, traces against sky130
(43,008 records) and ``make release-traces`` against release 1.3 with the
routed netlist added.

The first read-back of the hand-off views failed on one row:

.. code-block:: text

   Total capacitance: handed SPEF 509.80 pF on 54,376 nets, sign-off slow 527.95 pF, typ 471.38 pF, fast 414.82 pF
   FAIL func slow setup: +0.3794 ns outside sign-off's spread +0.3575 to +0.3589 ns

The handed SPEF was the layout flow's own extraction, which charges about
8% more capacitance than sign-off's nominal one and carries the metal
fill. On the worst path it put the capture clock of the gated read
register 0.016 ns later than sign-off's, so a chip timed on it would see
0.022 ns more slack than was signed off. The one die now hands off
sign-off's nominal extraction, the SPEF that its sign-off timed
(``tools/layout.mk``); its read-back then passed on the working tree,
with slow setup at +0.3578 ns against sign-off's +0.3575 ns. Releases 1.3
and 1.4 still hand off the layout's own SPEF, on which their read-back
passed.

4 Releases 1.3 and 1.4
======================

A fresh clone of ``fe42e46``, with the one die's configuration in,
rebuilt the three release layouts from an empty build folder (14X). Each
routed DEF and netlist equals that of its run:

.. code-block:: text

   release 1.3, 117.5 MHz  6_final.def dc6fa4d88479bb57  6_final.v bc0d4b83e169f07b  (run 12)
   release 1.3, 135 MHz    6_final.def 968b9a0ee4c9f95d  6_final.v ca318b612b903493  (run 12)
   release 1.4, compact    6_final.def f7f7437d8660f9f0  6_final.v f7a7632d9529f39b  (run 13)

Every stage input stamp equals that of the release 1.4 commit
``77d761a``, except the compact layout's floorplan stamp at ``fe42e46``,
whose configuration section moved; commit ``6f51323`` put the one die's
section before the compact outline's, and the stamps are equal again.
The sign-off command passed on all three with ``--release``:

.. code-block:: text

   SIGNOFF PASS lublin_cfar: 31 passed; not applicable: frozen, rebuilt, levels
     power_mw=52.855 setup_slack_ns=1.0961 hold_slack_ns=0.046601
   SIGNOFF PASS lublin_cfar_135: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS lublin_cfar_compact: 31 passed; not applicable: frozen, rebuilt, levels
     power_mw=52.284 setup_slack_ns=0.73278 hold_slack_ns=0.027354

At the release commit ``52f99ae`` a second fresh clone rebuilt the three
layouts again from an empty build folder (14Y). The routed DEFs and netlists are
the same three pairs as above, and all 30 stage input stamps of the three
layouts equal those of ``77d761a``. The sign-off command was not run
again on them at this commit.

5 Release
=========

Run 14 cloned commit ``52f99ae`` into an empty build folder and ran
``make signoff OUTLINE=compact GRADE=135 SIGNOFF_ARGS=--release``
(153 minutes). The layout flow rebuilt the one die with the routed DEF of
14R (``7cb9f66affeb9e66``) and netlist ``d499188a25b62298``. The sign-off
command passed under the release bars in both configurations, on the same
files:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lublin_cfar_compact_135: 31 passed; not applicable: frozen, rebuilt, levels
   figures: ... die_area_um2=3.6971e+06 cell_area_um2=1.0182e+06 wire_length_um=3.3032e+06
            power_mw=61.607 period_ns=7.407 setup_slack_ns=0.35754 hold_slack_ns=0.019886
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lublin_cfar_compact_135_at_117: 31 passed; not applicable: frozen, rebuilt, levels
   figures: ... power_mw=53.827 period_ns=8.51 setup_slack_ns=1.4605 hold_slack_ns=0.019886

The worst setup path at 7.407 ns is the read path of line store 0
(``A_DOUT[27]`` to ``read_data[27]``), and at 8.51 ns the same database
keeps +1.461 ns. Hold at the fast corner is +0.020 ns in both modes, from
``scan_in[5]`` into the scan input of a read register of line store 3.
The static drop is 0.618 mV (0.052%, VSS) at 135 MHz and 0.538 mV (0.045%,
VSS) at 117.5 MHz, the clock skew of ``clk`` 0.166 ns and the port
register skew 0.077 ns at the slow corner.

The deck configuration was open on the two pending rows only (the kit's
extra rules found no marker, 862 rules in 3,285 s), and the same make call
then passed every own check at both grades, proved the routed netlist,
compared its traces with release 1.3, built the hand-off views and read
them back against both configurations:

.. code-block:: text

   OPEN  drc          3 of 5 items passed, 3285 s
         fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'  [open]
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'  [open]
         Activ 33.45%, Metal1 36.15%, Metal2 36.54%, Metal3 38.81%, TopMetal2 0.00%
   28 passed, 0 failed                                   (floorplan check)
   18 shared files, 3 SG13G2 and 3 sky130 wrappers, 0 faults
   SCAN SIM PASS                                         (chains 1089/1090 x 8, 659)
   RESET SIM PASS
   CLOCK REPORT PASS                                     (135 MHz and 117.5 MHz, three corners)
   utilization of the core          66.9%
   EM GRID PASS    worst ratio 0.12486 (135 MHz), 0.10886 (117.5 MHz)
   EM SIGNAL PASS  worst ratio 0.12255 (135 MHz), 0.10667 (117.5 MHz), clknet_7_7__f_clk Via4, 1 cut
   TRACES MATCH                                          (sky130, 43,008 records)
   equivalent, exit code 0                               (routed netlist against the RTL)
   RELEASE TRACES MATCH                                  (13 runs, RTL and routed netlist)
   HANDOFF CHECK PASS                                    (135 MHz: func slow setup +0.3578 against +0.3575 ns)
   HANDOFF CHECK PASS                                    (117.5 MHz: func slow setup +1.4608 against +1.4605 ns)
   figures: power_mw=9.3945                              (idle, 135 MHz)
   figures: power_mw=8.2637                              (idle, 117.5 MHz)

The clock report gives every macro clock ahead of its read registers by at
least 0.288 ns at the slow corner, 0.176 ns at the typical and 0.091 ns at
the fast one. The 124 clock gates keep at least +2.338 ns of enable setup
at 135 MHz and +3.441 ns at 117.5 MHz at the slow corner, and +0.251 ns of
enable hold at the fast one. The power of the workload stays under the
targets that the locked limits do not hold: 61.61 mW against 89.5 mW at
135 MHz, and 53.83 mW against 78.0 mW at 117.5 MHz.

The routed DEF (``7cb9f66affeb9e66``) and netlist (``d499188a25b62298``)
equal those of 14R. The layout listing of the one die
(``doc/layout_listing_compact_135.rst``) is generated from that DEF and
its chain report; its pins and straps equal those of the compact outline.

.. table:: The one die (run 14) beside release 1.3 at 135 MHz (run 12) and release 1.4 (run 13)

   =========================================  ==================  ==================  ==================  ==================
   Figure                                     Run 14, 135 MHz     Run 14, 117.5 MHz   Run 12, 135 MHz     Run 13, 117.5 MHz
   =========================================  ==================  ==================  ==================  ==================
   Die, um2                                   3,697,076           3,697,076           4,325,929           3,697,076
   Setup, func, slow                          +0.358 ns           +1.461 ns           +0.364 ns           +0.733 ns
   Hold, fast, both modes                     +0.020 ns           +0.020 ns           +0.038 ns           +0.027 ns
   Shift setup, slow                          +7.509 ns           +7.509 ns           +7.552 ns           +7.479 ns
   Clock skew, clk, slow (sign-off)           0.166 ns            0.166 ns            0.134 ns            0.171 ns
   Port register skew                         0.077 ns            0.077 ns            0.059 ns            0.093 ns
   Workload power                             61.61 mW            53.83 mW            59.45 mW            52.28 mW
   Idle power                                 9.39 mW             8.26 mW             8.06 mW             7.84 mW
   Static drop                                0.052%              0.045%              0.047%              0.047%
   Placed cells                               53,692              53,692              50,187              49,089
   Cell area after routing, um2               1,018,160           1,018,160           983,802             971,149
   Global-route overflow                      0                   0                   0                   0
   Furthest read register from its pin        84 um               84 um               161 um              97 um
   Electromigration, grid / nets              0.125 / 0.123       0.109 / 0.107       0.106 / 0.105       0.093 / 0.099
   =========================================  ==================  ==================  ==================  ==================

6 Checks seen to fail
=====================

The own checks that changed for the one die were each seen to fail:

.. code-block:: text

   hand-off read-back of 14R with the layout flow's SPEF:
   FAIL func slow setup: +0.3794 ns outside sign-off's spread +0.3575 to +0.3589 ns
   HANDOFF CHECK FAIL, 1 faults
   read-back at 117.5 MHz against a sign-off folder without parasitics (a --record run of 14R):
   FAIL no sign-off comparison: 'wire_capacitance_slow_1p08V_125C_pf'
   HANDOFF CHECK FAIL, 1 faults
   make AT=117 on any layout but the one die:
   Makefile:52: *** AT=117 is given only with OUTLINE=compact GRADE=135.  Stop.
   hold trace from a port that does not exist, and on a sign-off folder that is missing (14Z):
   Error: hold_trace.tcl, 96 no hold path from no_such_port
   Error: hold_trace.tcl, 72 missing file: build/signoff/none/parasitics/fast_1p32V_m40C.spef

The side-by-side bench of survivor 103 was seen to fail on an observable
mutant of the same register and on runs too short to reach the mutant
(verification, section 10). CI passed on a fresh clone of ``28eeee4``
with an empty home folder (16 min 54 s), with the one die's early
sign-off on its placement in it.

7 Traces after the release (run 14Z)
====================================

Run 14Z cloned ``b136cb4``, whose built inputs equal those of the release
commit ``52f99ae``, into an empty build folder and ran the release call
again (``make signoff OUTLINE=compact GRADE=135 SIGNOFF_ARGS=--release``,
156 minutes). The routed DEF (``7cb9f66affeb9e66``) and netlist
(``d499188a25b62298``) equal those of run 14, and so do every figure of
section 5: SIGNOFF PASS in both configurations with 31 checks each and the
record 17 of 17, the decks open on the two pending density rows only,
every own check, the equivalence of the routed netlist, the release
traces and the hand-off read-back at both grades, idle power 9.39 and
8.26 mW. Its timing views of the hand-off were written one corner a
session: the first row of the rise-delay table of ``rec_valid`` from the
clock reads 0.94 to 1.48 ns in the fast view and 2.11 to 3.42 ns in the
slow view. A second fresh clone
rebuilt release 1.3 at 135 MHz (DEF ``968b9a0ee4c9f95d``, netlist
``ca318b612b903493``) and release 1.4 (DEF ``f7f7437d8660f9f0``), both
equal to runs 12 and 13, for the three traces below; sign-off timed the
rebuilt release 1.4 layout once more with ``--only timing`` (setup
+0.733 ns, hold +0.027 ns, as in run 13).

7.1 Hold at the fast corner
---------------------------

``make hold-trace`` (``scripts/hold_trace.tcl``) reports the hold path from
``scan_in[5]`` in three views: the flow after global route on its wire
estimates, the flow after routing on its own extraction, and sign-off's
fast extraction with its resolved constraints. Its sign-off view of the
one die gives +0.0200 ns against sign-off's +0.0199 ns (it reads the kit's
macro views, where sign-off reads its own copies). In both layouts the
path ends at the scan input of ``read_data[0]`` of line store 3, the first
register of chain 5, and its minimum input delay of 0 ns counts from the
clock of a register at the mean arrival (the reference, resolved in each
view's own session).

.. table:: Hold path from scan_in[5] at the fast corner (ns)

   ==========================  =========  =========  =======  =========  =======
   View                        Reference  Capture    Gap      Data path  Slack
                               clock      clock
   ==========================  =========  =========  =======  =========  =======
   Run 13, after global route  0.700      0.779      0.079    0.169      +0.131
   Run 13, after routing       0.777      0.915      0.138    0.169      +0.071
   Run 13, sign-off            0.730      0.852      0.122    0.152      +0.071
   Run 14, after global route  0.676      0.728      0.053    0.086      +0.083
   Run 14, after routing       0.734      0.844      0.110    0.080      +0.018
   Run 14, sign-off            0.695      0.795      0.100    0.073      +0.020
   ==========================  =========  =========  =======  =========  =======

In both layouts the capture clock moves 0.04 to 0.06 ns further behind
the reference from the global-route estimate to the extracted wires. Run
13's path carries two hold buffers that the flow's repair inserted
(``hold18378`` and ``hold18839``, 0.089 ns at sign-off), so it keeps
+0.071 ns. The one die's path has none: after global route the flow saw
+0.083 ns, above its hold margin of 0.05 ns, and the extracted wires then
took 0.063 ns. Most of it is one net of the tree on the capture side,
``clknet_6_2_0_clk``, a ``sg13g2_buf_16`` driving three tree buffers over
1,346 um of routed wire (909 um on TopMetal1, 428 um on Metal5, 5 um on
Metal4). Its load is 177 fF in the flow's estimate and 265 fF on the flow's
extraction, and the wire delay to its far sink, ``clkbuf_7_2__f_clk``,
grows from 0.016 to 0.051 ns, with the slew there from 0.048 to 0.106 ns.
The flow's hold margin of 0.05 ns is thus smaller than the estimate's
error on this path. The cause of the error is the layer values of the
estimate: the global-route view prints them (``report_layer_rc`` at the
fast corner), and TopMetal1 has neither resistance nor capacitance, since
the platform's layer settings name no value for it. The 909 um of the net
on TopMetal1 count nothing in the estimate, and the flow's extraction
adds 88 fF to the net (the estimate carries the fast corner's
capacitance scale of 0.88 on the other layers, so not all of the 88 fF is
TopMetal1's). The one die's routed DEF holds
210 mm of wire on TopMetal1 on 662 nets (12.8 mm of it on clock nets), all
of it estimated without load in every repair of the flow. The release
layouts take the same platform settings. A TopMetal1 value in the
estimates changes every layout, and was not tried for this release.

7.2 SRAM clock lead
-------------------

The clock report (the same script for both, at three corners) of the
rebuilt release 1.4 layout and of 14Z:

.. table:: Macro clock and earliest read register at the slow corner (ns)

   ==============  ==============  ==============  ==============  ==============  ========  ========
   Macro           Clock, run 13   Clock, run 14   Register,       Register,       Lead,     Lead,
                                                   run 13          run 14          run 13    run 14
   ==============  ==============  ==============  ==============  ==============  ========  ========
   guard sums      1.385           1.292           1.752           1.585           0.367     0.293
   window sums     1.323           1.296           1.743           1.588           0.420     0.292
   line store 0    1.361           1.308           1.751           1.629           0.390     0.321
   line store 1    1.347           1.290           1.793           1.681           0.445     0.391
   line store 2    1.347           1.289           1.762           1.680           0.415     0.391
   line store 3    1.440           1.343           1.774           1.638           0.334     0.295
   line store 4    1.447           1.342           1.769           1.641           0.323     0.299
   line store 5    1.388           1.205           1.723           1.560           0.334     0.355
   line store 6    1.393           1.215           1.753           1.594           0.360     0.379
   column delay    1.324           1.297           1.733           1.585           0.410     0.288
   ==============  ==============  ==============  ==============  ==============  ========  ========

The one die's register tree is shorter: its sinks of ``clk`` arrive at
1.546, 1.696 and 1.880 ns (least, mean, most) at the slow corner, against
1.666, 1.847 and 1.991 ns in run 13. The earliest read register of each
macro came 0.08 to 0.17 ns earlier with it. The macro clock pins came
earlier too, by 0.03 to 0.18 ns, but by less than their earliest read
register for eight of the ten macros, and by only 0.03 to 0.06 ns for the
window sums, the column delay and line stores 0 to 2; the column delay lost most
(0.410 to 0.288 ns: its clock 0.027 ns earlier, its read register
0.148 ns earlier). The least lead at the fast corner, 0.091 ns on line
store 0, shrank the same way (clock 0.642 to 0.634 ns, register 0.805 to
0.725 ns). The latency target of the macro pins is the same 0.5 ns in both
layouts. Why the tree builder kept these macro pins late when the
register tree came earlier was not traced.

7.3 Placed cells against release 1.3 at 135 MHz
-----------------------------------------------

``make utilization`` on the rebuilt release 1.3 layout at 135 MHz and on
14Z splits the one die's 3,505 extra cells by kind:

.. table:: Utilization breakdown, release 1.3 at 135 MHz (run 12, rebuilt) and the one die (14Z)

   ============================  ==========  ==========  ==========  ============  ============
   Kind                          Cells,      Cells,      Difference  Area um2,     Area um2,
                                 run 12      run 14                  run 12        run 14
   ============================  ==========  ==========  ==========  ============  ============
   removed by repair             -823        -2,817      -1,994      -5,993.0      -26,488.4
   scan enable buffers           1,066       1,057       -9          7,780.1       7,740.2
   ties, register pins           1,178       1,188       +10         8,549.5       8,622.0
   clock tree                    2,254       2,225       -29         34,052.7      34,453.6
   setup and slew repair         5,842       7,325       +1,483      44,500.0      56,729.0
   setup repair, rebuilt logic   283         4,294       +4,011      2,919.4       41,812.8
   resizing                      0           0           0           1,086.8       3,300.4
   hold repair                   301         336         +35         3,202.4       3,822.9
   antenna diodes                2           0           -2          10.9          0.0
   routed, without fill          50,187      53,692      +3,505      983,802.2     1,018,159.6
   ============================  ==========  ==========  ==========  ============  ============

The synthesized netlist, the removed synthesis buffers, the macro ties and
the port buffers are the same in both. The difference is the repair
against 7.407 ns on the compact outline's longer wires: logic rebuilt by
the setup repair (4,011 more new cells for 1,994 more removed ones,
+18,398 um2 net) and 1,483 more buffers and sized cells of the setup and
slew repair (+12,229 um2).

7.4 Failed and stopped runs
---------------------------

.. code-block:: text

   make utilization GRADE=135 on an empty build folder (14Z1, first call):
   make: *** No rule to make target '.../flow_135/.../135/6_final.odb', needed by '.../6_final.def'.  Stop.
   hold trace, sign-off view, first version (reading sign-off's own database):
   [ERROR ORD-0054] odb file .../layout/final.odb is invalid: the file has schema 0.129; ...

The utilization target builds no layout of its own: it ran after
``make finish GRADE=135`` in the same folder. The sign-off view of the
hold trace now reads the final DEF with the technology, cell and macro
LEFs, and matches sign-off's hold slack to 0.1 ps. A CI run on a fresh
clone of ``18b32e0`` was stopped after its bench check (16 of 16 passed),
as documents were committed after it, and gave no result, and so were
two CI runs on ``bd6f845`` and ``37e1c30`` within their first minutes.
CI passed on fresh clones of ``b136cb4`` and of ``aa5e2cd`` with an empty
home folder (about 17 minutes each).

8 Open, not run or not checked
==============================

- ``make eco``: nothing was left to mend after routing.
- ``make utilization`` and the other own-check targets on a routed
  database do not build the layout themselves; on an empty build folder
  they stop until ``make finish`` has run (section 7.4).
- The strict antenna deck of the machine's notes, as for releases 1.3 and
  1.4.
- Global Activ (33.45%) and TopMetal2 (0%) density stay in
  ``signoff/pending`` for every configuration, the one die's included.
- The one die hands off sign-off's nominal extraction, which leaves out
  metal fill. Why the layout flow's extraction put the gated read
  register's clock 0.016 ns later was not traced.
- The one die's SRAM clock lead is smaller than run 13's because its
  read registers came earlier with a shorter register tree while the
  macro clock pins did not (section 7.2); why the tree builder kept the
  macro pins late was not traced. Why 14C left three edges in one run and
  two in its repeat was not traced.
- The layouts of releases 1.3 and 1.4 rebuilt at ``52f99ae`` were compared
  by stage inputs, routed DEF and netlist; the sign-off command with
  ``--release`` passed on them at ``fe42e46`` (section 4), and their deck
  configurations and own checks were not run again.
- No netlist was synthesized against 7.407 ns, as no class asked for one.
- Hold is met at +0.020 ns at the fast corner, the least margin of the
  four layouts (release 1.3: +0.047 and +0.038 ns, release 1.4:
  +0.027 ns). Its path got no hold buffer, since the flow saw +0.083 ns
  after global route, and one long clock net of the capture side
  extracted a third heavier than its estimate (section 7.1): the flow's
  hold margin of 0.05 ns is smaller than the estimate's error there.
- The flow's wire estimates give TopMetal1 no resistance and no
  capacitance, as the platform's layer settings name none; 210 mm of the
  one die's wire on 662 nets count nothing in the repairs (section 7.1).
  A TopMetal1 value was not tried, as it changes every layout.
- The power targets (89.5 and 78.0 mW) are outside the locked limits, so
  sign-off does not judge them; the README sets its figures beside them.
- Survivor 103 still counts as a survivor of the mutant check; the
  side-by-side bench found no port difference (verification, section 10).

