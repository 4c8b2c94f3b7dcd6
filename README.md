# Lublin-CFAR

Lublin-CFAR is the G0 constant-false-alarm-rate ship detector of a
spaceborne SAR onboard processor, ported here to IHP SG13G2 in two speed grades, 117.5 MHz and 135 MHz. It
takes detected intensity as a 64-bit stream of four 16-bit pixels a beat,
estimates the G0 clutter of a 544-cell ring around each cell from its first
two log-cumulants, solves for roughness and scale in four solver lanes, and
sends a 64-bit detection record for every pixel. Ten SRAM macros hold the
line store, the column sums and the column delay. A synthesized sky130 build
of the same RTL is kept as the reference for the record traces.

![Routed layout, 117.5 MHz, runs 08 to 11 (same DEF)](runs/08_route.png)
![Routed layout, 135 MHz, run 10](runs/10_route_135.png)

**Status: release 1.2, both speed grades signed off at the owner's targets.**
The release run (run 11) cloned commit `2287ea9` into an empty build folder
and ran `make signoff SIGNOFF_ARGS=--release` for the 117.5 MHz grade and
`make signoff GRADE=135 SIGNOFF_ARGS=--release` for the 135 MHz grade. Each
gave SIGNOFF PASS under the release bars, with 31 checks passed in both
modes at the slow, typical and fast corners (frozen, rebuilt and levels not
applicable). The same make calls ran the deck configuration of each grade
(extra rules clean, two density rules open as listed below), every own
check including electromigration, which passed, and built the hand-off
views, whose read-back passed. Its record is `runs/11_release.rst`. The
117.5 MHz layout equals that of runs 08 and 09 (same DEF). The 135 MHz
grade is recorded in `runs/10_speed_grade.rst` and its budget in the
specification, section 8. `signoff lock` passes.

Every measured figure below comes from run 11 (commit `2287ea9`) unless the
row says otherwise. The later commits hold the run records and documents,
the 135 MHz sign-off record renewed from the layout of run 11, and one
settings change (`f788a15`): the repair margin of the 135 MHz grade moved
to the floorplan section, so that an incremental build restarts at the
floorplan step, which repairs first. A build from an empty folder, such as
run 11, is the same with it.

| Target | Specification | 117.5 MHz | 135 MHz |
|---|---|---|---|
| Core clock, setup at slow, 1.08 V, 125 C, 5% OCV, 0.26 ns uncertainty | 8.51 ns / 7.407 ns | +1.223 ns | +0.283 ns |
| Hold at fast, both modes | 0.05 ns uncertainty | +0.034 ns | +0.029 ns |
| Scan shift, setup at slow | 40 ns | +7.557 ns | +7.035 ns |
| Ring clock | 50 ns, asynchronous | met (slack check passes) | met |
| Pixel and record port budgets | 3.4 ns in, 3.8 ns out | met, port register skew 0.127 ns | met, port register skew 0.080 ns |
| Throughput in a tile | at most 2,000 cycles per 1,000 records | 2,000 (58.75 Mpixel/s) | 2,000 (67.5 Mpixel/s) |
| Whole-tile rate, 100-row tile (workload run) | stated, not bounded | 2,241 cycles per 1,000 records, measured on the RTL in simulation (verification plan, section 4.2; RTL of `87d11da`, unchanged since) | the same RTL and cycles |
| Whole-tile rate, 512-row tile (square_tile run) | stated, not bounded | 2,047 cycles per 1,000 records (same section and RTL) | the same |
| Power, workload run, typical corner | reported | 86.76 mW | 99.42 mW |
| Static IR drop, each rail | 2.5% | 0.055% (0.65 mV) | 0.064% (0.76 mV) |
| Electromigration, worst element against its average limit | within limit (process specification, 105 C) | grid 0.139, nets 0.110 | grid 0.133, nets 0.095 |
| Outline, fixed at RTL freeze | die at most 4,326,000 um2 | die 2,275.20 x 1,901.34 um (4,325,929 um2) | the same |
| Placed cells, cell area | synthesized at most 66,000 (limit) | 60,420 placed, 1,060,464 um2 | 60,618 placed, 1,062,729 um2 |
| DRC, main rules, and LVS | clean | 0 markers, LVS 11 of 11 | 0 markers, LVS 11 of 11 |
| DRC, extra rules and density | clean | extra rules 0, density 2 rules pending | extra rules 0, density 2 rules pending |
| Global route overflow | none | 0 edges at every global route | 3 edges at the first route, 0 after repair (listed below) |
| Record traces, sky130 netlist against SG13G2 routed | identical | 43,008 records match | 43,008 records match |
| SRAM clock no later than its read registers | specification, sections 4.1 and 8.4 | least lead +0.138 ns slow, +0.072 ns fast (clock report) | least lead +0.272 ns slow, +0.128 ns fast (clock report) |
| Clock skew, clk at slow | reported | 0.278 ns (sign-off), insertion 1.57 to 2.00 ns (clock report) | 0.210 ns (sign-off), insertion 1.47 to 1.81 ns (clock report) |
| Hand-off read-back | every held row within sign-off's spread | pass | pass |
| Coverage and mutants | 90% of lines and branches, 85% and 70% of mutants | 98.9% and 96.8% covered, 96.7% and 90.0% caught | the same bench and RTL |

The block is one flat level, so there is no flat timing across a
hierarchy to run. Sign-off times the whole block at every corner.

## Closed and open

Closed: the specification and review table (rows R1 to R10, S1 to S3, L1
to L10 and G1 to G3), the bit-exact model, the full-size RTL with four
lanes (frozen, with one change after freeze for equivalence and live
assertions), the bench with twelve sign-off runs and a 512-row run,
synthesis, the fixed floorplan, grid, scan, the planned SRAM clock branch,
metal fill, the sign-off command's pass on both grades, equivalence with
the RTL's unknown values free, the scan shift and four-state reset
simulations, the trace comparison, the clock report, the utilization
breakdown, the shared-RTL check, electromigration of the grid and the
clock and signal nets, the cost of fill by path class, and the hand-off
views and their read-back on both grades. The 117.5 MHz grade routes with
no global-route overflow.

Open or not checked:
- Two density rules of the deck configurations fail and are listed in
  `signoff/pending` with their cause: global Activ (32.84% of 35% at
  117.5 MHz, filled at chip level) and TopMetal2 (0%, left empty for the
  chip grid).
- The first global route of the 135 MHz grade leaves three Metal4 edges
  one track over their adjusted capacity, with free tracks, beside the west
  macro column and in the spine. Every later route has none, and detailed
  routing has no violation. At other placer seeds one edge stays at the
  first route or at every route (`runs/10_speed_grade.rst`, section 4).
- The hand-off read-back holds the handed netlist, SPEF and constraints to
  sign-off for setup at the slow corner and hold at the fast one only. Hold
  at the slow corner and setup at the fast corner are listed but not held,
  because the handed SPEF carries the metal fill and one reference register
  serves the input budgets at every corner (integration notes, section 6.4).
- The sign-off mutant check still counts the inverted test enable of a lane
  clock gate as a survivor, since its simulation cannot see inside the
  block. The scan_clock run of the simulation target (`make simulation`)
  catches it with white-box clock counts.
- The 117.5 MHz layout keeps the looser clock figures of its placement:
  sign-off skew 0.278 ns against 0.123 ns in run 06, port register skew
  0.127 ns, and the least SRAM lead 0.072 ns at the fast corner (run 11
  clock report). All stay
  within their limits and the SRAM rule (`runs/08_zero_overflow.rst`,
  section 4).
- The macro pins keep one tie cell each (2,108), and the block has about
  60,000 placed cells against the plan's 33,000, because the cells take
  about twice the area the plan assumed.
- Electromigration was checked against average limits only, with the
  power of the typical corner. The specification gives no RMS or peak
  limit, and contacts inside the cells were not checked.
- The ECO stage (`make eco`) has not run on a signed-off layout. Neither
  grade had violations left to mend after routing.
- Both grades share the netlist synthesized against 8.51 ns. A synthesis
  at 7.407 ns was not tried, because the 135 MHz layout met timing without
  it.

## Building

The project needs the `signoff` command, the IHP SG13G2 and sky130 kits in
`$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout,
Verilator, Python 3 and the synthesis, layout, simulation and equivalence
tools listed in [tools/README.rst](tools/README.rst). `build/` is made by
hand as a link to a scratch folder, or left to be made as a plain folder.

| Command | Result |
|---|---|
| `make synth`, `make synth-sky130` | SG13G2 netlist, sky130 reference netlist |
| `make place`, `make finish` | layout through placement, through GDS, in `build/flow/` (`GRADE=135`: `build/flow_135/`) |
| `make eco` | a repair and reroute round on the routed database |
| `make handoff` | GDS, LEF, Liberty at three corners, netlists, SPEF, SDC of both modes in `build/handoff/` |
| `make handoff-check` | every hand-off view read back and compared |
| `make signoff` | layout, sign-off command, extra-rule and density DRC, own checks, hand-off views and their read-back |
| `make signoff SIGNOFF_ARGS=--release` | the same with the release bars; every target takes `GRADE=135` for the 135 MHz grade |
| `make own-checks` | floorplan, shared RTL, scan shift, reset, traces, clock report, utilization, electromigration |
| `make fill-cost` | slack lost to metal fill by path class |
| `make grade-files` | writes the 135 MHz constraints and design description from the 117.5 MHz ones |
| `make equivalence`, `make simulation` | proof of the synthesized netlist, every bench run in four states |
| `make release-traces` | record traces of every bench run compared with release 1.2 (`RELEASE_TRACE_NETLIST=` adds a netlist) |
| `make load-duty` | load duty of every register bank in the workload run, release 1.2 and current RTL, in `build/power/` |
| `make ci` | the CI set, as `.ci/run` runs it |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |
| `python3 model/cfar_tables.py` | regenerates the ROM tables and `doc/tables.rst` |

## Documents

- [doc/specification.rst](doc/specification.rst): arithmetic, pipeline, clocks, floorplan, power
- [doc/interface.rst](doc/interface.rst): ports, streams, ring, resets and the outcome where requests meet
- [doc/integration.rst](doc/integration.rst): pins, supplies, clocks, scan, tied macro pins, hand-off views
- [doc/layout_listing.rst](doc/layout_listing.rst): every pin, strap and chain of the layout (generated)
- [doc/verification.rst](doc/verification.rst): testbench, runs and own checks
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests
- [runs/runs.rst](runs/runs.rst): layout and sign-off runs
