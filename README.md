# Lublin-CFAR

Lublin-CFAR is the G0 constant-false-alarm-rate ship detector of a
spaceborne SAR onboard processor, ported here to IHP SG13G2 in two speed
grades, 117.5 MHz and 135 MHz. It
takes detected intensity as a 64-bit stream of four 16-bit pixels a beat,
estimates the G0 clutter of a 544-cell ring around each cell from its first
two log-cumulants, solves for roughness and scale in four solver lanes, and
sends a 64-bit detection record for every pixel. Ten SRAM macros hold the
line store, the column sums and the column delay. A synthesized sky130 build
of the same RTL is kept as the reference for the record traces.

![Routed layout, compact outline, 117.5 MHz, run 13](runs/13_route_compact.png)

The picture shows release 1.4, the 117.5 MHz block in the compact outline.
The release 1.3 layouts are in `runs/12_route.png` and
`runs/12_route_135.png`.

**Status: release 1.4, the compact outline, signed off at the owner's
targets with the die goal met; release 1.3 unchanged.** Release 1.4 lays
the 117.5 MHz block of release 1.3, from the same synthesized netlist, out
in a die of 3,697,076 um2, 14.5% smaller (specification, section 10). The
release run (run 13) cloned commit `77d761a` into an empty build folder
and ran `make signoff OUTLINE=compact SIGNOFF_ARGS=--release`, which gave
SIGNOFF PASS under the release bars, with 31 checks passed in both modes at
the slow, typical and fast corners (frozen, rebuilt and levels not
applicable). The same make call ran the deck configuration of the outline
(extra rules clean, the two pending density rules open), every own check,
the hand-off views and their read-back, the power breakdown and the idle
power. Its record is `runs/13_compact_outline.rst`. The commits after
`77d761a` hold documents, the run record, the layout listing and picture
of the compact outline, and none of them changes a built result. The release 1.3
configurations (`make signoff`, `GRADE=135`) were rebuilt from a fresh
clone of `59ad894` after the compact outline's files went in, and every
stage input, the routed DEF and the routed netlist of both equal those of
run 12 (run 12R). The sign-off command with `--release` passed again on
both (31 checks each, the figures of run 12). `signoff lock` passes.

The compact outline's figures stand beside those of release 1.3 at
117.5 MHz below. Release 1.4 figures come from run 13 (`77d761a`) and
release 1.3 figures from run 12 (`f7ea015`).

| Figure | Target | Release 1.3, run 12, `f7ea015` | Release 1.4, compact, run 13, `77d761a` |
|---|---|---|---|
| Die | at most 4,326,000 / 3,700,000 um2 | 2,275.20 x 1,901.34 um, 4,325,929 um2 | 2,103.36 x 1,757.70 um, 3,697,076 um2 |
| Utilization, synthesized cells and macros over the core (floorplan check) | 53% start / 59.4% | 50.69% | 59.41% |
| Utilization after routing, cells and macros over the core | reported | 56.3% | 65.6% |
| Setup at slow, func | 8.51 ns, 0.26 ns uncertainty, 5% OCV | +1.096 ns | +0.733 ns |
| Hold at fast, both modes | 0.05 ns uncertainty | +0.047 ns | +0.027 ns |
| Scan shift, setup at slow | 40 ns | +7.565 ns | +7.479 ns |
| Power, workload, typical corner | at most 78.0 mW | 52.86 mW | 52.28 mW |
| Power, idle (configured, stream stopped) | reported | 8.09 mW | 7.84 mW |
| Static IR drop, each rail | 2.5% | 0.057% | 0.047% (0.56 mV) |
| Global-route overflow | none | 0 edges at every route | 0 edges at every route |
| Placed cells, cell area | synthesized at most 66,000 | 49,670, 981,765 um2 | 49,089, 971,149 um2 |
| Clock skew, clk at slow (sign-off) | reported | 0.119 ns | 0.171 ns |
| Furthest read-data register from its macro pin (floorplan check) | about 100 um / at most 100 um | 141 um (floorplan check of `59ad894` on run 12's placement, no target) | 97 um |
| Least SRAM clock lead, slow/typ/fast (clock report) | positive | 0.324 / 0.206 / 0.137 ns | 0.323 / 0.205 / 0.138 ns |
| Electromigration, worst element of grid and nets | within the 105 C limit | 0.119, 0.089 | 0.093, 0.099 |
| DRC main rules, LVS | clean | 0 markers, 11 of 11 | 0 markers, 11 of 11 |
| DRC extra rules and density | clean | 0, density 2 rules pending | 0, density 2 rules pending (Metal2 37.30%) |
| Record traces, sky130 netlist against SG13G2 routed | identical | 43,008 records match | 43,008 records match |
| Record traces against release 1.3 (`f7ea015`), every bench run | identical | -- | 13 runs equal on the RTL and on the compact routed netlist (`make release-traces`, run 13S, `f3ec5a0`; the same routed netlist as run 13) |
| Hand-off read-back | every held row within sign-off's spread | pass | pass, with the chain order checked against the netlist |

The targets of both releases, both grades and every mode stand below.
Release 1.3 figures come from run 12 (commit `f7ea015`).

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
to L10, G1 to G3, P1 to P3 and C1 to C4), the bit-exact model, the
full-size RTL with four lanes (frozen, with two changes after freeze: one
for equivalence and live assertions, one for the power recovery), the
bench with twelve sign-off runs and a 512-row run, synthesis, the fixed
release floorplan and the compact floorplan with its own targets, the
placed area budget, grid, scan, the planned SRAM clock branch, the read-data
registers held to their pins in the compact outline, the 124 clock gates
and their placement, metal fill, the sign-off command's pass on both grades
and on the compact outline, equivalence with the RTL's unknown values free,
the scan shift and four-state reset simulations, the trace comparisons with
the sky130 build and with releases 1.2 and 1.3, the clock report with its
gate rows, the power breakdown and load duties, the utilization breakdown,
the shared-RTL check, electromigration of the grid and the clock and
signal nets, and the hand-off views and their read-back of all three
configurations. Every configuration routes with no global-route overflow
at any route.

Open or not checked:
- Two density rules of the deck configurations fail and are listed in
  `signoff/pending` with their cause: global Activ (32.60% of 35% in run
  12, 33.23% in the compact outline, filled at chip level) and TopMetal2
  (0%, left empty for the chip grid). The compact outline does not raise
  Activ to the 35% minimum, so the Activ row still covers all three
  configurations.
- Survivor 103 of the sign-off mutant check (one of 20 control mutants,
  within the bar): `beat_guard_active` in the intake held at 1. It
  changes the guard update of the 8 beats of groups 0 and 1 of row 0
  only, which writes back the word it read, and the changed sums reach
  only values that are discarded or carry no valid bit (verification,
  section 10). A side-by-side simulation of the clean and mutated RTL over
  about 4.5 million records found no port difference. No directed run can
  catch it, so no extra bench was added, and the mutant check still
  counts it as a survivor. The simulation was a scratch copy and is not in
  the repository.
- The read-data registers of release 1.3 stand up to 141 um (117.5 MHz)
  and 161 um (135 MHz) from the column delay's pins, over the about
  100 um of the plan. Their timing passes, and release 1.3 stays as it is.
  The floorplan check reports the figure for the release outline without a
  target.
- The hold slack of the compact outline is +0.027 ns at the fast corner
  in both modes, against +0.047 ns in release 1.3.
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
- The ECO stage (`make eco`) has not run on a signed-off layout. No
  configuration had violations left to mend after routing.
- The strict antenna deck of the machine's notes was not run on any
  configuration.
- The deck configurations and own checks were not run again on the
  rebuilt release 1.3 layouts of run 12R, whose DEFs equal run 12's; only
  the sign-off command was.
- No compact layout of the 135 MHz grade was made, as the plan keeps that
  grade on the release outline.
- Both grades and the compact outline share the netlist synthesized
  against 8.51 ns.

## Building

The project needs the `signoff` command, the IHP SG13G2 and sky130 kits in
`$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout,
Verilator, Python 3 and the synthesis, layout, simulation and equivalence
tools listed in [tools/README.rst](tools/README.rst). `build/` is made by
hand as a link to a scratch folder, or left to be made as a plain folder.

| Command | Result |
|---|---|
| `make synth`, `make synth-sky130` | SG13G2 netlist, sky130 reference netlist |
| `make place`, `make finish` | layout through placement, through GDS, in `build/flow/` (`GRADE=135`: `build/flow_135/`, `OUTLINE=compact`: `build/flow_compact/`) |
| `make eco` | a repair and reroute round on the routed database |
| `make handoff` | GDS, LEF, Liberty at three corners, netlists, SPEF, SDC of both modes in `build/handoff/` |
| `make handoff-check` | every hand-off view read back and compared |
| `make signoff` | layout, sign-off command, extra-rule and density DRC, own checks, hand-off views and their read-back |
| `make signoff SIGNOFF_ARGS=--release` | the same with the release bars; every target takes `GRADE=135` for the 135 MHz grade and `OUTLINE=compact` for the compact outline |
| `make own-checks` | floorplan, shared RTL, scan shift, reset, traces, clock report, utilization, electromigration |
| `make fill-cost` | slack lost to metal fill by path class |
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
- [doc/verification.rst](doc/verification.rst): testbench, runs and own checks
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests
- [runs/runs.rst](runs/runs.rst): layout and sign-off runs
