# Lublin-CFAR

Lublin-CFAR is the G0 constant-false-alarm-rate ship detector of a
spaceborne SAR onboard processor, ported here to IHP SG13G2 in two speed
grades, 117.5 MHz and 135 MHz, which since release 1.5 share one compact
die. It
takes detected intensity as a 64-bit stream of four 16-bit pixels a beat,
estimates the G0 clutter of a 544-cell ring around each cell from its first
two log-cumulants, solves for roughness and scale in four solver lanes, and
sends a 64-bit detection record for every pixel. Ten SRAM macros hold the
line store, the column sums and the column delay. A synthesized sky130 build
of the same RTL is kept as the reference for the record traces.

![Routed layout, one compact die of both grades, run 14](runs/14_route_compact_135.png)

The picture shows release 1.5, the one compact die (routed DEF
`7cb9f66affeb9e66`, run 14). The layouts of releases 1.3 and 1.4 are in
`runs/12_route.png`, `runs/12_route_135.png` and
`runs/13_route_compact.png`.

**Status: release 1.5, one compact die signed off at both grades, 135 MHz
and 117.5 MHz, at the owner's targets; releases 1.3 and 1.4 unchanged.**
Release 1.5 lays the 135 MHz block, from the synthesized netlist of
releases 1.3 and 1.4, out in the compact outline of release 1.4
(3,697,076 um2) and signs the same routed database off at 7.407 ns and at
8.51 ns (specification, section 11). The release run (run 14) cloned
commit `52f99ae` into an empty build folder and ran `make signoff
OUTLINE=compact GRADE=135 SIGNOFF_ARGS=--release`. The sign-off command
gave SIGNOFF PASS under the release bars in both configurations,
`lublin_cfar_compact_135` and `lublin_cfar_compact_135_at_117`, with 31
checks passed each in both modes at the slow, typical and fast corners
(frozen, rebuilt and levels not applicable). The same make call ran the
deck configuration (no marker of the extra rules, and density open only
on the two pending rules, global Activ at 33.45% and TopMetal2 at 0%),
every own check at both grades, the equivalence of the routed netlist, the record traces against release 1.3,
the hand-off views and their read-back against both configurations, the
power breakdown and the idle power. Its record is `runs/14_one_die.rst`.
The commits after `52f99ae` hold documents, the run record and table, the
layout listing, the README, the one die's density figure in the reason
of the pending Activ row, and the hold path trace (`make hold-trace`),
and none of them changes a built result. A fresh clone of `b136cb4`
repeated the release call into an empty build folder (run 14Z), with the
same routed DEF and netlist and every figure of run 14 again.
A fresh clone of `52f99ae` also rebuilt the three layouts of releases 1.3
and 1.4 (run 14Y): every stage input, routed DEF and routed netlist equals
those of runs 12 and 13, and the sign-off command with `--release` passed
on the same three layouts rebuilt at `fe42e46` (run 14X). `signoff lock`
passes.

The one die's figures at both grades stand below beside those of release
1.3 (run 12, commit `f7ea015`, release outline) and release 1.4 (run 13,
commit `77d761a`, compact outline). The one die's figures come from run 14
(commit `52f99ae`).

| Figure | Target | One die, 135 MHz, run 14 | One die, 117.5 MHz, run 14 | Release 1.3, 135 MHz, run 12 | Release 1.3, 117.5 MHz, run 12 | Release 1.4, 117.5 MHz, run 13 |
|---|---|---|---|---|---|---|
| Die | at most 3,700,000 um2 (one die) | 3,697,076 um2 | the same die | 4,325,929 um2 | 4,325,929 um2 | 3,697,076 um2 |
| Setup at slow, func (0.26 ns uncertainty, 5% OCV) | met at 7.407 ns and 8.51 ns | +0.358 ns at 7.407 ns | +1.461 ns at 8.51 ns | +0.364 ns | +1.096 ns | +0.733 ns |
| Hold at fast, both modes | met (0.05 ns uncertainty) | +0.020 ns | +0.020 ns | +0.038 ns | +0.047 ns | +0.027 ns |
| Scan shift, setup at slow | 40 ns | +7.509 ns | +7.509 ns | +7.552 ns | +7.565 ns | +7.479 ns |
| Power, workload, typical corner | at most 89.5 mW / 78.0 mW | 61.61 mW (target 89.5) | 53.83 mW (target 78.0) | 59.45 mW | 52.86 mW | 52.28 mW |
| Power, idle (configured, stream stopped) | reported | 9.39 mW | 8.26 mW | 8.06 mW | 8.09 mW | 7.84 mW |
| Static drop, worst rail | at most 2.5% | 0.052% (0.62 mV, VSS) | 0.045% (0.54 mV, VSS) | 0.047% | 0.057% | 0.047% |
| Electromigration, worst grid element / clock or signal net, against the 105 C limit | within limit | 0.125 / 0.123 | 0.109 / 0.107 | 0.106 / 0.105 | 0.119 / 0.089 | 0.093 / 0.099 |
| Global-route overflow | none at every route | 0 edges at all three routes | the same layout | 0 | 0 | 0 |
| Placed cells, cell area after routing | reported | 53,692, 1,018,160 um2 | the same | 50,187, 983,802 um2 | 49,670, 981,765 um2 | 49,089, 971,149 um2 |
| Utilization after routing, cells and macros over the core | reported | 66.9% | the same | -- | 56.3% | 65.6% |
| Clock skew, clk at slow (sign-off) | reported | 0.166 ns | the same tree | 0.134 ns | 0.119 ns | 0.171 ns |
| Port register skew, clk at slow | at most 0.5 ns | 0.077 ns | the same | 0.059 ns | 0.035 ns | 0.093 ns |
| Least SRAM clock lead, slow/typ/fast (clock report) | positive | 0.288 / 0.176 / 0.091 ns | the same tree | 0.361 / 0.226 / 0.148 ns | 0.324 / 0.206 / 0.137 ns | 0.323 / 0.205 / 0.138 ns |
| Clock gates: least enable setup at slow, hold at fast (124 gates) | met | +2.338 / +0.251 ns | +3.441 / +0.251 ns | +2.528 / +0.270 ns | +3.667 / +0.260 ns | +3.874 / +0.278 ns |
| Furthest read-data register from its macro pin (floorplan check) | at most 100 um (compact) | 84 um | the same | 161 um (no target) | 141 um (no target) | 97 um |
| DRC main rules, LVS | clean | 0 markers, 11 of 11 | the same layout | 0, 11 of 11 | 0, 11 of 11 | 0, 11 of 11 |
| DRC extra rules and density | clean | 0, density 2 rules pending (Activ 33.45%, Metal2 36.54%) | the same layout | 0, density 2 rules pending | 0, density 2 rules pending | 0, density 2 rules pending |
| Record traces, sky130 netlist against SG13G2 routed | identical | 43,008 records match | the same netlist | 43,008 match | 43,008 match | 43,008 match |
| Record traces against release 1.3, every bench run | identical | 13 runs equal on the RTL and on the routed netlist | the same netlist | -- (equal to release 1.2) | -- (equal to release 1.2) | 13 runs equal (run 13S, the same routed netlist) |
| Equivalence of the routed netlist with the RTL | proved | equivalent (in the release run) | the same netlist | -- | -- | equivalent (working tree of run 13S) |
| Hand-off read-back | every held row within sign-off's spread | pass | pass | pass | pass | pass |

The targets of release 1.3, both grades and every mode, stand below with
its figures, from run 12 (commit `f7ea015`).

| Target | Specification | 117.5 MHz | 135 MHz |
|---|---|---|---|
| Core clock, setup at slow, 1.08 V, 125 C, 5% OCV, 0.26 ns uncertainty | 8.51 ns / 7.407 ns | +1.096 ns | +0.364 ns |
| Hold at fast, both modes | 0.05 ns uncertainty | +0.047 ns | +0.038 ns |
| Scan shift, setup at slow | 40 ns | +7.565 ns | +7.552 ns |
| Ring clock | 50 ns, asynchronous | met (slack check passes) | met |
| Pixel and record port budgets | 3.4 ns in, 3.8 ns out | met, port register skew 0.035 ns | met, port register skew 0.059 ns |
| Throughput in a tile | at most 2,000 cycles per 1,000 records | 2,000 (58.75 Mpixel/s) | 2,000 (67.5 Mpixel/s) |
| Whole-tile rate, 100-row tile (workload run) | stated, not bounded | 2,241 cycles per 1,000 records, in simulation of the RTL of `f7ea015` and of the routed netlist of run 12 (`make release-traces`) | 2,241, the same RTL and the routed netlist of run 12 |
| Whole-tile rate, 512-row tile (square_tile run) | stated, not bounded | 2,047 cycles per 1,000 records (same runs) | 2,047 (same runs) |
| Power, workload run, typical corner | at most 78.0 mW / 89.5 mW (10% below release 1.2) | 52.86 mW (release 1.2: 86.76 mW, run 11, `2287ea9`) | 59.45 mW (release 1.2: 99.42 mW, run 11, `2287ea9`) |
| Power, idle: configured, stream stopped (end of the stalls run, same method) | reported | 8.09 mW (release 1.2: 41.02 mW, run 11R, its layouts rebuilt from `2287ea9`) | 8.06 mW (release 1.2: 46.97 mW, run 11R) |
| Static IR drop, each rail | 2.5% | 0.057% (0.68 mV) | 0.047% (0.56 mV) |
| Electromigration, worst element against its average limit | within limit (process specification, 105 C) | grid 0.119, nets 0.089 | grid 0.106, nets 0.105 |
| Outline, fixed at RTL freeze | die at most 4,326,000 um2 | die 2,275.20 x 1,901.34 um (4,325,929 um2) | the same |
| Placed cells, cell area | synthesized at most 66,000 (limit) | 49,670 placed, 981,765 um2 | 50,187 placed, 983,802 um2 |
| DRC, main rules, and LVS | clean | 0 markers, LVS 11 of 11 | 0 markers, LVS 11 of 11 |
| DRC, extra rules and density | clean | extra rules 0, density 2 rules pending | extra rules 0, density 2 rules pending |
| Global route overflow | none | 0 edges at every global route | 0 edges at every global route |
| Record traces, sky130 netlist against SG13G2 routed | identical | 43,008 records match | 43,008 records match |
| Record traces against release 1.2 (`2287ea9`), every bench run | identical | 13 runs equal on the RTL of `f7ea015` and on the routed netlist of run 12 (`make release-traces`) | 13 runs equal on the routed netlist of run 12 |
| SRAM clock no later than its read registers | specification, sections 4.1 and 8.4 | least lead +0.324 ns slow, +0.206 ns typical, +0.137 ns fast (clock report) | least lead +0.361 ns slow, +0.226 ns typical, +0.148 ns fast (clock report) |
| Clock skew, clk at slow | reported | 0.119 ns (sign-off), insertion 1.41 to 1.68 ns (clock report) | 0.134 ns (sign-off), insertion 1.44 to 1.74 ns (clock report) |
| Clock gates: enable setup at slow, hold at fast | met | least +3.667 ns setup, +0.260 ns hold over 124 gates (clock report) | least +2.528 ns setup, +0.270 ns hold over 124 gates (clock report) |
| Hand-off read-back | every held row within sign-off's spread | pass | pass |
| Coverage and mutants | 90% of lines and branches, 85% and 70% of mutants | 98.9% and 96.5% covered, 100% and 95% caught | the same bench and RTL |

The block is one flat level, so there is no flat timing across a
hierarchy to run. Sign-off times the whole block at every corner.

## Closed and open

Closed: the specification and review table (rows R1 to R10, S1 to S3, L1
to L10, G1 to G3, P1 to P3, C1 to C4 and D1 to D5), the bit-exact model,
the full-size RTL with four lanes (frozen, with two changes after freeze:
one for equivalence and live assertions, one for the power recovery), the
bench with twelve sign-off runs and a 512-row run, synthesis, the fixed
release floorplan and the compact floorplan with its own targets, the
placed area budget, grid, scan, the planned SRAM clock branch, the
read-data registers held to their pins in the compact outline, the 124
clock gates and their placement, metal fill, the sign-off command's pass
on both grades of release 1.3, on the compact outline of release 1.4 and
on the one compact die at both grades, the loss of the compact layout
traced class by class (`runs/14_one_die.rst`, section 1), equivalence with
the RTL's unknown values free, the scan shift and four-state reset
simulations, the trace comparisons with the sky130 build and with releases
1.2 and 1.3, the side-by-side bench of survivor 103 (`make side-by-side`,
outside CI), the clock report with its gate rows, the power breakdown and
load duties, the utilization breakdown, the shared-RTL check,
electromigration of the grid and the clock and signal nets, and the
hand-off views and their read-back of all four layouts, and the one
die's 3,505 extra placed cells split by kind against release 1.3 at
135 MHz (run 14Z at `b136cb4` and release 1.3 rebuilt there, `runs/14_one_die.rst`, section 7.3: rebuilt logic and buffers of
the setup repair against 7.407 ns). Every
configuration routes with no global-route overflow at any route.

Open or not checked:
- Two density rules of the deck configurations fail and are listed in
  `signoff/pending` with their cause: global Activ (32.60% of 35% in run
  12, 33.23% in the compact outline, 33.45% in the one die, filled at
  chip level) and TopMetal2 (0%, left empty for the chip grid). The
  compact layouts do not raise Activ to the 35% minimum, so the Activ row
  still covers every configuration.
- Survivor 103 of the sign-off mutant check (one of 20 control mutants,
  within the bar): `beat_guard_active` in the intake held at 1. It
  changes the guard update of the 8 beats of groups 0 and 1 of row 0
  only, which writes back the word it read, and the changed sums reach
  only values that are discarded or carry no valid bit (verification,
  section 10). The side-by-side bench, kept in the repository, ran the
  clean and the mutated RTL at commit `348a80c` over 12 seeds, 9,599,988
  cycles and 2,126,830 records with no port difference. No directed run
  can catch it, so no extra bench was added, and the mutant check still
  counts it as a survivor.
- The one die hands off sign-off's nominal extraction, which leaves out
  the metal fill, because the layout flow's own extraction with fill read
  back 0.022 ns above sign-off's spread at slow setup. Why the flow's
  extraction puts a gated read register's clock 0.016 ns later was not
  traced (integration notes, section 10.1).
- The one die's hold slack is +0.020 ns at the fast corner in both modes,
  the least of the four layouts (release 1.3: +0.047 and +0.038 ns,
  release 1.4: +0.027 ns), on the scan path from `scan_in[5]` into a
  line-store read register. That path got no hold buffer: the flow saw
  +0.083 ns after global route, above its 0.05 ns margin, and one long
  clock net on the capture side extracted a third heavier than its
  estimate (`make hold-trace` on run 14Z at `b136cb4` and on release 1.4
  rebuilt there, `runs/14_one_die.rst`, section 7.1). The
  flow's hold margin is thus smaller than its estimate's error there.
- The layout flow's wire estimates give TopMetal1 no resistance and no
  capacitance, since the platform's layer settings name none: in the one
  die, 210 mm of wire on 662 nets, that clock net's 909 um among them,
  count nothing in the timing repairs (run 14Z, section 7.1). The release layouts
  take the same settings. A TopMetal1 value would change every layout and
  was not tried for release 1.5.
- The one die's SRAM clock lead is the least of the four layouts (0.288 ns
  at slow, 0.091 ns at fast): its read registers came 0.08 to 0.17 ns
  earlier with a shorter register tree than run 13's, while the macro
  clock pins of the window sums, the column delay and line stores 0 to 2
  came only 0.03 to 0.06 ns earlier (clock reports of run 14Z and of
  release 1.4 rebuilt at `b136cb4`, section 7.2). Why the tree builder kept those
  macro pins late was not traced.
- The power targets of the one die (89.5 mW and 78.0 mW) are not in the
  locked limits, so sign-off does not judge them; its figures (61.61 and
  53.83 mW) stand beside them here.
- Trial 14C left three global-route edges over after the repair in one
  run and two in its repeat; the difference was not traced, and 14C was
  not kept.
- The read-data registers of release 1.3 stand up to 141 um (117.5 MHz)
  and 161 um (135 MHz) from the column delay's pins, over the about
  100 um of the plan. Their timing passes, and release 1.3 stays as it is.
  The floorplan check reports the figure for the release outline without a
  target.
- The process specification gives its electromigration limits at 105 C
  only. The checks keep them, and the margin at 125 C rests on an estimate
  with an assumed activation energy (integration notes, section 7).
- Electromigration was checked against average limits only, with the
  power of the typical corner. Contacts inside the cells were not checked.
- The front end saved 1.0 mW less than its expected saving at 117.5 MHz,
  and the difference was not traced (specification, section 9.4).
- The global Activ area fell from 1.41 to 1.23 mm2 in the compact
  outline, so its density rose less than the architecture expected, and
  the cause was not traced.
- The hand-off read-back holds the handed netlist, SPEF and constraints to
  sign-off for setup at the slow corner and hold at the fast one only
  (integration notes, section 6.4).
- The load duty after the change was counted on the RTL only
  (`make load-duty`), not on the netlists.
- `make utilization` and the other own-check targets on a routed database
  build no layout of their own: on an empty build folder they stop until
  `make finish` has run (`runs/14_one_die.rst`, section 7.4). `make
  signoff` builds the layout first and is not affected.
- The ECO stage (`make eco`) has not run on a signed-off layout. No
  configuration had violations left to mend after routing.
- The strict antenna deck of the machine's notes was not run on any
  configuration.
- The layouts of releases 1.3 and 1.4 rebuilt at `52f99ae` (run 14Y) were
  compared by stage inputs, routed DEF and netlist only; the sign-off
  command with `--release` passed on them at `fe42e46` (run 14X), and
  their deck configurations and own checks were not run again.
- All layouts share the netlist synthesized against 8.51 ns; no netlist
  was synthesized against 7.407 ns, as no path class pointed at synthesis
  structure.

## Building

The project needs the `signoff` command, the IHP SG13G2 and sky130 kits in
`$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout,
Verilator, Python 3 and the synthesis, layout, simulation and equivalence
tools listed in [tools/README.rst](tools/README.rst). `build/` is made by
hand as a link to a scratch folder, or left to be made as a plain folder.

| Command | Result |
|---|---|
| `make synth`, `make synth-sky130` | SG13G2 netlist, sky130 reference netlist |
| `make place`, `make finish` | layout through placement, through GDS, in `build/flow/` (`GRADE=135`: `build/flow_135/`, `OUTLINE=compact`: `build/flow_compact/`, `OUTLINE=compact GRADE=135`: the one die in `build/flow_compact_135/`) |
| `make eco` | a repair and reroute round on the routed database |
| `make handoff` | GDS, LEF, Liberty at three corners, netlists, SPEF, SDC of both modes in `build/handoff/` |
| `make handoff-check` | every hand-off view read back and compared |
| `make signoff` | layout, sign-off command, extra-rule and density DRC, own checks, hand-off views and their read-back |
| `make signoff SIGNOFF_ARGS=--release` | the same with the release bars; every target takes `GRADE=135` for the 135 MHz grade and `OUTLINE=compact` for the compact outline; with both, the one die's `make signoff` signs off both grades and also runs the equivalence of the routed netlist and `release-traces` |
| `make AT=117 ...` | for the one die, the sign-off, clock report, electromigration, power and read-back targets at 117.5 MHz on the same database |
| `make class-slack` | worst path of each class at a given period, split into clock, cell and wire delay (`CLASS_DEF`, `CLASS_SPEF`, `CLASS_PERIOD`, `CLASS_OTHER`) |
| `make -j 4 side-by-side` | survivor 103 simulated beside the unchanged RTL, 12 seeds, outside CI |
| `make own-checks` | floorplan, shared RTL, scan shift, reset, traces, clock report, utilization, electromigration |
| `make fill-cost` | slack lost to metal fill by path class |
| `make hold-trace` | one hold path at the fast corner with its clock buffers, after global route, after routing or on sign-off's extraction (`HOLD_TRACE_VIEW=grt`, `final`, `signoff`; `HOLD_TRACE_FROM`) |
| `make grade-files` | writes the 135 MHz constraints and design description from the 117.5 MHz ones |
| `make equivalence`, `make simulation` | proof of the synthesized netlist, every bench run in four states |
| `make release-traces` | record traces of every bench run compared with release 1.3 (`RELEASE_COMMIT=` names another, `RELEASE_TRACE_NETLIST=` adds a netlist) |
| `make load-duty` | load duty of every register bank in the workload run, the earlier release's and the current RTL, in `build/power/` |
| `make power-breakdown`, `make idle-power` | sign-off's power by group and unit, and the idle block's power, of the grade's last sign-off |
| `make ci` | the CI set, as `.ci/run` runs it |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |
| `python3 model/cfar_tables.py` | regenerates the ROM tables and `doc/tables.rst` |

## Documents

- [doc/specification.rst](doc/specification.rst): arithmetic, pipeline, clocks, floorplan, power
- [doc/interface.rst](doc/interface.rst): ports, streams, ring, resets and the outcome where requests meet
- [doc/integration.rst](doc/integration.rst): pins, supplies, clocks, scan, tied macro pins, hand-off views
- [doc/layout_listing.rst](doc/layout_listing.rst): every pin, strap and chain of the release 1.3 layout (generated)
- [doc/layout_listing_compact.rst](doc/layout_listing_compact.rst): the same for the compact outline (generated)
- [doc/layout_listing_compact_135.rst](doc/layout_listing_compact_135.rst): the same for the one compact die (generated)
- [doc/verification.rst](doc/verification.rst): testbench, runs and own checks
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests
- [runs/runs.rst](runs/runs.rst): layout and sign-off runs
