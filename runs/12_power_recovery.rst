=========================================
Run 12: power recovery, release 1.3
=========================================

Release 1.2 drew 86.76 mW at 117.5 MHz and 99.42 mW at 135 MHz in the
workload, against targets of 78.0 and 89.5 mW for this release. The
breakdown of both release layouts (specification, section 9.1) put 31.0
and 35.6 mW in the register clock pins, a third of it in the output FIFO
storage, and the RTL gained 118 clock gates on its low-duty banks
(section 9.3). This record covers the rebuild of release 1.2 that the breakdown was
made on (run 11R), the first gated build (12T), the layout trials and
fixes that followed (12A, 12B), the record builds (12C) and the release of
both grades from one commit (12).

1 First gated build
===================

The gated RTL (commit ``bc51179``) was laid out with the flow of release
1.2 at both grades and given a partial sign-off (power, slack, clocks,
electrical). Both targets were met at once.

.. table:: First gated build against release 1.2

   ========================  ================  ================  ================  ================
   Figure                    117.5 MHz, 1.2    117.5 MHz, gated  135 MHz, 1.2      135 MHz, gated
   ========================  ================  ================  ================  ================
   Power, workload           86.76 mW          51.77 mW          99.42 mW          60.52 mW
   Setup, func, slow         +1.223 ns         +1.259 ns         +0.283 ns         +0.377 ns
   Hold, func, fast          +0.034 ns         +0.023 ns         +0.029 ns         +0.043 ns
   Sign-off skew, clk        0.278 ns          0.124 ns          0.210 ns          0.137 ns
   ========================  ================  ================  ================  ================

Two faults were found in it. The first global route of the 117.5 MHz grade
ended with one Metal4 edge over its adjusted capacity, and the routes after
repair with one more in the spine:

.. code-block:: text

   comment: capacity:18 usage:18 congestion:1   bbox = (2268.0000, 468.0000) - (2275.2000, 475.2000)
   comment: capacity:19 usage:19 congestion:1   bbox = (835.2000, 1094.4000) - (842.4000, 1101.6000)
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

The first edge lies in the 10 um margin between the east macro column and
the die edge, a gcell narrower than the rest, and its nets are the read
data of line store 5 on their way past the column. The 135 MHz grade
routed with no overflow. The clock report of the new gate rows showed the
gates placed by their enable logic, not by their registers: the window's
cut gate stood 356 um from the centre of its 64 registers, and the read
gates of the line store 230 to 260 um.

2 Fixes
=======

The east and south die margins hold no pin, so global routing now closes
Metal2 to Metal4 over them (``flow/global_route.tcl``, trial 12A). On the
same placement every global route of the 117.5 MHz grade then ended with no
overflow, and so did the 135 MHz grade. A trial that gave Metal4 10%
instead of 15% of reserve everywhere (12B) left one edge in the spine at
every route (capacity 7, usage 8) and was not kept.

Each gate is now moved to the centre of its registers before legalization
(``flow/clock_gates.tcl``). After it the farthest gate stood 99.6 um from
that centre (the window's cut gate, whose registers span 580 um), and the
gated registers arrived on average 5 ps after the free ones at the slow
corner.

With both fixes (commit ``f7ea015``) the layouts were built at the
release's thread count (12C) and given a partial sign-off with ``--record``,
which renewed ``runs/signoff.csv``: 52.86 and 59.45 mW, setup +1.096 and
+0.364 ns, hold +0.047 and +0.038 ns, and no overflow at any global route
of either grade.

3 Release
=========

Release 1.3 was built from a fresh clone of commit ``f7ea015`` with an
empty build folder. ``make signoff SIGNOFF_ARGS=--release`` built the
117.5 MHz grade (67 minutes), and ``make signoff GRADE=135
SIGNOFF_ARGS=--release`` then the 135 MHz grade (66 minutes), one
after the other. Each make call laid out its grade to GDS, ran the
sign-off command with the release bars, the deck configuration and every
own check, built and read back the hand-off views, and ended with the
power breakdown and the idle power. Both ended without error. The routed
DEF of each grade equals that of the record build of section 2 (sha256
``dc6fa4d88479bb57`` and ``968b9a0ee4c9f95d``). CI (``.ci/run``) passed on a fresh
clone of ``f7ea015`` in 10 min 30 s, with HOME unset, while the release ran.

.. code-block:: text

   SIGNOFF PASS lublin_cfar: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS lublin_cfar_135: 31 passed; not applicable: frozen, rebuilt, levels
   (release bars; record within 2% of runs/signoff.csv)

.. table:: Sign-off figures of run 12

   ========================  ==============================  ==============================
   Figure                    117.5 MHz                       135 MHz
   ========================  ==============================  ==============================
   Setup, func, slow         +1.0961 ns                      +0.364 ns
   Hold, func, fast          +0.0466 ns                      +0.038 ns
   Setup, shift, slow        +7.5648 ns                      +7.552 ns
   Sign-off skew, clk        0.119 ns                        0.134 ns (sign-off), insertion 1.44 to 1.74 ns (clock report)
   Port register skew, clk   0.035 ns                        0.059 ns
   Drop, worst rail          0.057% (0.68 mV)                0.047% (0.56 mV)
   Power, workload, typical  52.86 mW                        59.45 mW
   Power, idle, typical      8.09 mW                         8.06 mW
   Placed cells, area        49,670, 981,765 um2             50,187 placed, 983,802 um2
   DRC, main rules / LVS     0 markers / 11 of 11            0 markers, LVS 11 of 11
   Coverage, lines/branches  98.9% / 96.5%                   the same
   Mutants, all/control      100% / 95% caught               the same
   ========================  ==============================  ==============================

The deck configuration of each grade ran the kit's main, extra and density
rules on its GDS. The extra rules found no marker, and the two failing
density rules are the pending rows (global Activ and TopMetal2), so both
ended SIGNOFF OPEN. The mutant check drew one survivor of 20 control
mutants, the load enable of ``beat_guard_active`` in the intake stuck at 1:

.. code-block:: text

   note: survivor 103 (control): rtl/common/cfar_intake.v:360: the value after
         'if (issue) begin' stuck at 1, in the logic of u_front.u_intake.beat_guard_active

.. table:: Own checks of run 12

   ================================  ==============================  ==============================
   Check                             117.5 MHz                       135 MHz
   ================================  ==============================  ==============================
   Floorplan and scan targets        25 of 25, utilization 50.7%     25 of 25, utilization 50.7%
   Shared RTL                        pass                            pass
   Scan shift, 9 chains              pass                            pass
   Reset, four states                pass                            pass
   Clock report, three corners       pass                            pass
   Electromigration, grid / nets     0.119 / 0.089 of the limit      grid 0.106, nets 0.105
   Traces, sky130 against routed     43,008 records equal            43,008 records match
   Traces against release 1.2        13 runs equal, RTL and routed   13 runs equal, routed
   Hand-off read-back                pass                            pass
   ================================  ==============================  ==============================

4 Clock gates and tree
======================

The clock report of each grade lists the 124 gates. At 117.5 MHz every
gate's enable keeps at least +3.667 ns of setup at the slow corner (the
lane 3 gate, whose enable ORs the lane's valid bits) and +0.260 ns of hold
at the fast corner, and at 135 MHz +2.528 ns (an output FIFO entry's
write decode) and +0.270 ns. The gate farthest from the centre of its
registers stands 99.6 um from it at 117.5 MHz and 25.8 um at 135 MHz. The
gated registers arrive on average 5 to 7 ps after the free ones at
117.5 MHz and 18 to 24 ps after them at 135 MHz, at every corner. The
117.5 MHz report reads:

.. code-block:: text

   clock     corner    gates free_regs  free_ns gated_regs gated_ns worst_far
   clk       slow        124      403    1.600     8313    1.605    631.4
   clk       typ         124      403    1.040     8313    1.047    631.4
   clk       fast        124      403    0.721     8313    0.728    631.4

.. table:: Clock figures of run 12 (clock report)

   =======================================  ==============================  ==============================
   Figure                                   117.5 MHz                       135 MHz
   =======================================  ==============================  ==============================
   Insertion, clk, slow                     1.408 to 1.676 ns               1.441 to 1.735 ns
   Least SRAM lead, slow / typ / fast       0.324 / 0.206 / 0.137 ns        0.361 / 0.226 / 0.148 ns
   Gate enable setup, slow (least)          +3.667 ns                       +2.528 ns
   Gate enable hold, fast (least)           +0.260 ns                       +0.270 ns
   Gate to centre of registers (most)       99.6 um                         25.8 um
   =======================================  ==============================  ==============================

5 Power
=======

The power breakdown before and after is in the specification, sections 9.1
and 9.4, made with ``make power-breakdown`` from run 11's layouts rebuilt
from ``2287ea9`` and from run 12's. The clock network fell from 46.3 to
15.3 mW at 117.5 MHz, and from 53.1 to 16.5 mW at 135 MHz. The idle
power of release 1.2 was measured on its layouts rebuilt from
``2287ea9`` (run 11R, whose workload power equals run 11's), with ``signoff/lublin_cfar_idle.toml`` and its 135 MHz twin
applied to them.

.. table:: Power of run 12 against release 1.2 (mW, typical corner)

   ====================  ==========  ==========  ==========  ==========
   Group                 117.5, 1.2  117.5, 1.3  135, 1.2    135, 1.3
   ====================  ==========  ==========  ==========  ==========
   Macros                23.09       23.09       26.47       26.47
   Clock network         46.29       15.34       53.14       16.49
   Register data         7.53        8.03        8.58        9.13
   Logic                 9.84        6.38        11.22       7.34
   Leakage               0.02        0.02        0.02        0.02
   Total                 86.76       52.86       99.42       59.45
   Idle                  41.02       8.09        46.97       8.06
   ====================  ==========  ==========  ==========  ==========

Register data and logic by unit at 117.5 MHz are listed below (the
135 MHz figures are in ``build/power/breakdown_135.txt`` of each run).
Logic fell in every unit, most in the window and the record output, whose
hold multiplexers went. Register data rose in the record output, the
window and the column sums, where the gated flip-flops' conditional clock
tables are now counted as data.

.. table:: Register data and logic by unit, 117.5 MHz (mW)

   ==========================  ==========  ==========  ==========  ==========
   Unit                        Data, 1.2   Data, 1.3   Logic, 1.2  Logic, 1.3
   ==========================  ==========  ==========  ==========  ==========
   Intake                      0.34        0.32        0.31        0.22
   Line store and wrappers     0.21        0.21        0.42        0.39
   Column sums                 1.05        1.29        1.44        1.18
   Window                      1.51        1.70        2.22        1.19
   Cumulant with dispatch      0.59        0.55        0.46        0.36
   Lane 0                      0.69        0.59        0.97        0.63
   Lane 1                      0.68        0.58        0.95        0.63
   Lane 2                      0.67        0.58        0.97        0.62
   Lane 3                      0.68        0.58        0.95        0.63
   Threshold                   0.33        0.16        0.14        0.09
   Record output               0.39        1.09        0.98        0.39
   Ring and configuration      0.38        0.39        0.00        0.00
   ==========================  ==========  ==========  ==========  ==========

6 Not done or open
==================

- Survivor 103 of the mutant check was analysed but not given a better
  test, because the testbench is locked (README, open items).
- The front end saved 1.0 mW less than expected, and the difference was
  not traced to its banks.
- The electromigration margin at 125 C rests on an estimated derating,
  since the process specification gives none.
- ``make eco`` did not run: neither grade had a violation after routing.
- The load duty after the change was counted on the RTL only
  (``make load-duty``), not on the netlists.
