=========================================
Lublin-CFAR releases 1.3 to 1.5
=========================================

The figures of the current release stand in the README.

Releases 1.3, 1.4 and 1.5 lay out the same netlist, synthesized against
8.51 ns, in two outlines. Release 1.3 builds both speed grades,
117.5 MHz and 135 MHz, as two layouts in the release outline that was
fixed at RTL freeze, with the clock gates of the power recovery. Release
1.4 lays the 117.5 MHz grade out in the compact outline. Release 1.5 lays
the 135 MHz block out in the compact outline of release 1.4 and signs the
same routed database off at 7.407 ns and at 8.51 ns, so that one die
serves both grades (specification, section 11).

1 Releases
==========

Each release was built by one release run from a fresh clone of its
commit into an empty build folder. The table below names the run, the
commit and the routed DEF of every layout.

.. table:: Releases 1.3 to 1.5

   =======  ===  ===========  =======  =====================  ====================  ===============================
   Release  Run  Commit       Outline  Grades signed off      Routed DEF            Run record
   =======  ===  ===========  =======  =====================  ====================  ===============================
   1.3      12   ``f7ea015``  release  117.5 MHz              ``dc6fa4d88479bb57``  ``runs/12_power_recovery.rst``
   1.3      12   ``f7ea015``  release  135 MHz                ``968b9a0ee4c9f95d``  ``runs/12_power_recovery.rst``
   1.4      13   ``77d761a``  compact  117.5 MHz              ``f7f7437d8660f9f0``  ``runs/13_compact_outline.rst``
   1.5      14   ``52f99ae``  compact  135 MHz and 117.5 MHz  ``7cb9f66affeb9e66``  ``runs/14_one_die.rst``
   =======  ===  ===========  =======  =====================  ====================  ===============================

The routed layouts are pictured in ``runs/12_route.png`` and
``runs/12_route_135.png`` (release 1.3), ``runs/13_route_compact.png``
(release 1.4) and ``runs/14_route_compact_135.png`` (release 1.5).

2 Targets and figures
=====================

Setup is timed at the slow corner (1.08 V, 125 C) with 5% OCV and
0.26 ns of uncertainty, and hold at the fast corner with 0.05 ns of
uncertainty. The block is one flat level, and sign-off times all of it at
every corner. The table below gives the targets and the measured figures
of the five signed-off configurations, each column under its release,
grade, run and commit.

.. table:: Targets and figures of releases 1.3, 1.4 and 1.5

   =============================  ======================  =====================  =====================  =====================  =====================  =====================
   Figure                         Target                  Release 1.3,           Release 1.3,           Release 1.4,           Release 1.5,           Release 1.5,
                                                          117.5 MHz, run 12,     135 MHz, run 12,       117.5 MHz, run 13,     135 MHz, run 14,       117.5 MHz, run 14,
                                                          ``f7ea015``            ``f7ea015``            ``77d761a``            ``52f99ae``            ``52f99ae``
   =============================  ======================  =====================  =====================  =====================  =====================  =====================
   Die, um2                       at most 4,326,000       4,325,929              4,325,929              3,697,076              3,697,076              the same die
                                  (release outline) or
                                  3,700,000 (compact)
   Setup, func, slow              met at 8.51 ns and      +1.096 ns              +0.364 ns              +0.733 ns              +0.358 ns at 7.407 ns  +1.461 ns at 8.51 ns
                                  at 7.407 ns
   Hold, fast, both modes         met                     +0.047 ns              +0.038 ns              +0.027 ns              +0.020 ns              +0.020 ns
   Scan shift setup, slow         met at 40 ns            +7.565 ns              +7.552 ns              +7.479 ns              +7.509 ns              +7.509 ns
   Power, workload, typical       at most 78.0 mW         52.86 mW               59.45 mW               52.28 mW               61.61 mW               53.83 mW
                                  (117.5 MHz) and
                                  89.5 mW (135 MHz),
                                  10% below release 1.2
   Power, idle, typical           reported                8.09 mW                8.06 mW                7.84 mW                9.39 mW                8.26 mW
   Static drop, worst rail        at most 2.5%            0.057% (0.68 mV)       0.047% (0.56 mV)       0.047%                 0.052% (0.62 mV, VSS)  0.045% (0.54 mV, VSS)
   Electromigration, grid / nets  within the 105 C limit  0.119 / 0.089          0.106 / 0.105          0.093 / 0.099          0.125 / 0.123          0.109 / 0.107
   Global-route overflow, edges   none at any route       0                      0                      0                      0 at all three routes  the same layout
   Placed cells                   reported, synthesized   49,670                 50,187                 49,089                 53,692                 the same layout
                                  at most 66,000
   Cell area after routing, um2   reported                981,765                983,802                971,149                1,018,160              the same layout
   Utilization after routing      reported                56.3%                  --                     65.6%                  66.9%                  the same layout
   Clock skew, clk, slow          reported                0.119 ns               0.134 ns               0.171 ns               0.166 ns               the same tree
   Port register skew, clk, slow  at most 0.5 ns          0.035 ns               0.059 ns               0.093 ns               0.077 ns               the same tree
   Least SRAM clock lead, ns      positive at slow /      0.324 / 0.206 / 0.137  0.361 / 0.226 / 0.148  0.323 / 0.205 / 0.138  0.288 / 0.176 / 0.091  the same tree
                                  typical / fast
   Gate enable setup, slow        met                     +3.667 ns              +2.528 ns              +3.874 ns              +2.338 ns              +3.441 ns
   Gate enable hold, fast         met                     +0.260 ns              +0.270 ns              +0.278 ns              +0.251 ns              +0.251 ns
   Furthest read register         at most 100 um          141 um (no target)     161 um (no target)     97 um                  84 um                  the same layout
                                  (compact outline)
   DRC main rules, LVS            clean                   0 markers, 11 of 11    0 markers, 11 of 11    0 markers, 11 of 11    0 markers, 11 of 11    the same layout
   DRC extra rules                clean                   0 markers              0 markers              0 markers              0 markers              the same layout
   DRC density                    clean                   2 rules pending        2 rules pending        2 rules pending        2 rules pending        the same layout
                                                                                                                               (Activ 33.45%,
                                                                                                                               TopMetal2 0%),
                                                                                                                               Metal2 at 36.54%
   Traces against sky130          identical               43,008 records match   43,008 records match   43,008 records match   43,008 records match   the same netlist
   Traces, earlier release        identical in every      13 runs equal to 1.2,  13 runs equal to 1.2,  13 runs equal to 1.3   13 runs equal to 1.3,  the same netlist
                                  bench run               RTL and routed         routed netlist         (run 13S, the same     RTL and routed
                                                          netlist                                       routed netlist)        netlist
   Equivalence, routed netlist    proved                  --                     --                     equivalent (working    equivalent (in the     the same netlist
                                                                                                        tree of run 13S)       release run)
   Hand-off read-back             every held row within   pass                   pass                   pass                   pass                   pass
                                  sign-off's spread
   =============================  ======================  =====================  =====================  =====================  =====================  =====================

Clock skew is sign-off's figure. The SRAM clock lead and the enable
slacks of the 124 clock gates come from the clock report, and the SRAM
clock must lead its read registers (specification, sections 4.1 and 8.4).
The furthest read-data register is measured from its macro pin by the
floorplan check, which judges it in the compact outline only.
Utilization counts cells and macros over the core. Idle power is that of
the configured block with the stream stopped. Electromigration gives the
worst grid element and the worst clock or signal net, each as a share of
its limit at 105 C. The record traces of every bench run were compared by
``make release-traces``, for release 1.3 with release 1.2 (``2287ea9``)
and for releases 1.4 and 1.5 with release 1.3. A dash marks a figure that
was not taken for that configuration.

3 Further targets of release 1.3
================================

Release 1.3 was judged on the further targets of the specification that
are listed below, with its figures from run 12.

.. table:: Further targets and figures of release 1.3 (run 12)

   =============================  ========================  ========================  ======================
   Figure                         Target                    117.5 MHz, run 12,        135 MHz, run 12,
                                                            ``f7ea015``               ``f7ea015``
   =============================  ========================  ========================  ======================
   Ring clock                     50 ns, asynchronous       met (slack check passes)  met
   Pixel and record ports         3.4 ns in, 3.8 ns out     met                       met
   Throughput in a tile           at most 2,000 cycles per  2,000 (58.75 Mpixel/s)    2,000 (67.5 Mpixel/s)
                                  1,000 records
   Whole tile, 100 rows           stated, not bounded       2,241 cycles per          2,241
                                                            1,000 records
   Whole tile, 512 rows           stated, not bounded       2,047 cycles per          2,047
                                                            1,000 records
   Die outline                    fixed at RTL freeze       2,275.20 x 1,901.34 um    the same
   Clock insertion, clk, slow     reported                  1.41 to 1.68 ns           1.44 to 1.74 ns
   Power, workload, release 1.2   basis of the target       86.76 mW (run 11)         99.42 mW (run 11)
   Power, idle, release 1.2       reported                  41.02 mW (run 11R)        46.97 mW (run 11R)
   Line and branch coverage       90% each                  98.9% / 96.5%             the same bench and RTL
   Mutants caught, all / control  85% / 70%                 100% / 95%                the same bench and RTL
   =============================  ========================  ========================  ======================

The whole-tile rates were measured on the workload run (100 rows) and on
the square_tile run (512 rows), in simulation of the RTL of ``f7ea015``
and of the routed netlist of run 12 (``make release-traces``). The clock
insertion comes from the clock report. The workload power of release 1.2
is that of run 11 (``2287ea9``). Its idle power was measured on its
layouts rebuilt from the same commit (run 11R), at the end of the stalls
run, in the same way as for release 1.3.

4 Builds and checks
===================

The release runs and the later rebuilds are listed below.

.. table:: Release runs and rebuilds

   ===  ===========  ================================  =================================================
   Run  Commit       Build                             Result
   ===  ===========  ================================  =================================================
   12   ``f7ea015``  release 1.3, both grades          SIGNOFF PASS with release bars, 31 checks each
   13   ``77d761a``  release 1.4                       SIGNOFF PASS with release bars, 31 checks
   14   ``52f99ae``  release 1.5, both configurations  SIGNOFF PASS with release bars, 31 checks each
   14X  ``fe42e46``  releases 1.3 and 1.4 rebuilt      DEFs and netlists equal runs 12 and 13,
                                                       SIGNOFF PASS with release bars on all three
   14Y  ``52f99ae``  releases 1.3 and 1.4 rebuilt      stage inputs, DEFs and netlists equal
                                                       runs 12 and 13, sign-off not run
   14Z  ``b136cb4``  release call of 1.5 repeated      routed DEF, netlist and every figure equal run 14
   ===  ===========  ================================  =================================================

Release 1.3 was built by ``make signoff SIGNOFF_ARGS=--release`` and
then ``make signoff GRADE=135 SIGNOFF_ARGS=--release``. Each call laid out
its grade to GDS, ran the sign-off command with the release bars, the
deck configuration and every own check, built and read back the hand-off
views, and ended with the power breakdown and the idle power. Release 1.4
was built by ``make signoff OUTLINE=compact SIGNOFF_ARGS=--release``, which
also ran the deck configuration, every own check, the hand-off views with
their read-back and the idle power.

Run 14 built release 1.5 by ``make signoff OUTLINE=compact GRADE=135
SIGNOFF_ARGS=--release``. The sign-off command passed under the release
bars in both configurations, ``lublin_cfar_compact_135`` and
``lublin_cfar_compact_135_at_117``, with 31 checks each in both modes at
the slow, typical and fast corners. The checks frozen, rebuilt and levels
do not apply. The same make call ran the deck configuration, whose extra
rules found no marker and whose density was open only on the two pending
rules (global Activ at 33.45% and TopMetal2 at 0%). It then ran every own
check at both grades, the equivalence of the routed netlist, the record
traces against release 1.3, the hand-off views with their read-back
against both configurations, the power breakdown and the idle power. The
commits of release 1.5 after ``52f99ae`` hold documents, the run record
and table, the layout listing, the README, the one die's density figure
in the reason of the pending Activ row, and the hold path trace
(``make hold-trace``). None of them changes a built result. The locked
limits pass ``signoff lock``.

A fresh clone of ``b136cb4`` repeated the release call into an empty
build folder (run 14Z) and gave the routed DEF and netlist of run 14 and
every one of its figures again. Release 1.3 at 135 MHz and release 1.4
were rebuilt at the same commit, equal to runs 12 and 13, for the traces
of hold, SRAM clock lead and placed cells (run record 14, section 7). The
one die's 3,505 extra placed cells against release 1.3 at 135 MHz are
logic rebuilt and buffers added by the setup repair against 7.407 ns
(run record 14, section 7.3).

The three layouts of releases 1.3 and 1.4 were rebuilt twice during
release 1.5. At ``fe42e46`` (run 14X) their routed DEFs and netlists
equalled those of runs 12 and 13, and the sign-off command with
``--release`` passed on all three. At the release commit ``52f99ae``
(run 14Y) every stage input, routed DEF and routed netlist again equalled
those of runs 12 and 13.

5 Open and not checked
======================

5.1 Every release
-----------------

- Two density rules of the deck configurations fail and stand in
  ``signoff/pending`` with their cause. Global Activ reached 32.60% of the
  35% minimum in run 12, 33.23% in the compact outline and 33.45% in the
  one die, and is filled at chip level. TopMetal2 is at 0%, left empty for
  the chip grid. The compact layouts do not bring Activ up to 35%, so the
  Activ row still covers every configuration.
- Survivor 103 of the sign-off mutant check, one of 20 control mutants and
  within the bar, holds ``beat_guard_active`` in the intake at 1. It
  changes only the guard update of the 8 beats of groups 0 and 1 of row 0,
  which writes back the word it read, and the changed sums reach only
  values that are discarded or carry no valid bit (verification,
  section 10). The side-by-side bench (``make side-by-side``, outside CI)
  ran the clean and the mutated RTL at commit ``348a80c`` over 12 seeds,
  9,599,988 cycles and 2,126,830 records with no port difference. No
  directed run can catch it, so no bench was added, and the mutant check
  still counts it as a survivor.
- The process specification gives its electromigration limits at 105 C
  only. The checks keep them, and the margin at 125 C rests on an estimate
  with an assumed activation energy (integration notes, section 7).
- Electromigration was checked against average limits only, with the
  power of the typical corner. Contacts inside the cells were not checked.
- The hand-off read-back holds the handed netlist, SPEF and constraints to
  sign-off for setup at the slow corner and hold at the fast corner only
  (integration notes, section 6.4).
- ``make eco`` has not run on a signed-off layout, since no configuration
  had violations left to mend after routing.
- The strict antenna deck of the machine's notes was not run on any
  configuration.
- All layouts share the netlist synthesized against 8.51 ns. No netlist
  was synthesized against 7.407 ns, as no path class pointed at synthesis
  structure.

5.2 Release 1.3
---------------

- The read-data registers stand up to 141 um (117.5 MHz) and 161 um
  (135 MHz) from the column delay's pins, beyond the roughly 100 um of the plan.
  Their timing passes, and the release is left as it is. The floorplan
  check reports the distance for the release outline without a target.
- The front end saved 1.0 mW less than expected at 117.5 MHz, and the
  difference was not traced (specification, section 9.4).
- The load duty after the power recovery was counted on the RTL only
  (``make load-duty``), not on the netlists.

5.3 Release 1.4
---------------

- The global Activ area fell from 1.41 to 1.23 mm2 in the compact outline,
  so its density rose less than the architecture expected. The cause was
  not traced.
- The layouts of releases 1.3 and 1.4 rebuilt at ``52f99ae`` (run 14Y)
  were compared by stage inputs, routed DEF and netlist only. The sign-off
  command with ``--release`` passed on them at ``fe42e46`` (run 14X), and
  their deck configurations and own checks were not run again.

5.4 Release 1.5
---------------

- The one die hands off sign-off's nominal extraction, which leaves out
  the metal fill, because the layout flow's own extraction with fill read
  back 0.022 ns above sign-off's spread at slow setup. Why the flow's
  extraction puts the clock of a gated read register 0.016 ns later was
  not traced (integration notes, section 10.1).
- The one die's hold slack at the fast corner is the least of the four
  layouts, on the scan path from ``scan_in[5]`` into a line-store read
  register. The path got no hold buffer, because the flow saw +0.083 ns
  after global route, above its 0.05 ns margin. One long clock net on the
  capture side (``clknet_6_2_0_clk``) loads 177 fF in the flow's estimate
  and 265 fF on its extraction after routing (``make hold-trace`` on run
  14Z and on release 1.4 rebuilt at ``b136cb4``, run record 14,
  section 7.1). The flow's hold margin is smaller than the estimate's
  error on this path.
- The layout flow's wire estimates give TopMetal1 no resistance and no
  capacitance, since the platform's layer settings name none. In the one
  die, 210 mm of wire on 662 nets, 909 um of that clock net among them,
  count nothing in the timing repairs (run record 14, section 7.1). The
  release layouts take the same settings. A TopMetal1 value would change
  every layout and was not tried for release 1.5.
- The one die's SRAM clock lead is the least of the four layouts. Its read
  registers came 0.08 to 0.17 ns earlier with a shorter register tree than
  in run 13, while the macro clock pins of the window sums, the column
  delay and line stores 0 to 2 came only 0.03 to 0.06 ns earlier (clock
  reports of run 14Z and of release 1.4 rebuilt at ``b136cb4``, run
  record 14, section 7.2). Why the tree builder kept those pins late was
  not traced.
- The power targets of 89.5 mW and 78.0 mW are not in the locked limits,
  so sign-off does not judge them. The measured figures stand beside them
  in section 2.
- Trial 14C left three global-route edges over after the repair in one run
  and two in its repeat. The difference was not traced, and 14C was not
  kept.
- ``make utilization`` and the other own-check targets on a routed
  database build no layout of their own. On an empty build folder they
  stop until ``make finish`` has run (run record 14, section 7.4).
  ``make signoff`` builds the layout first and is not affected.
