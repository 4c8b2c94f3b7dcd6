# Lublin-CFAR

Lublin-CFAR is the G0 constant-false-alarm-rate ship detector of a
spaceborne SAR onboard processor, ported here to IHP SG13G2 at 117.5 MHz. It
takes detected intensity as a 64-bit stream of four 16-bit pixels a beat,
estimates the G0 clutter of a 544-cell ring around each cell from its first
two log-cumulants, solves for roughness and scale in four solver lanes, and
sends a 64-bit detection record for every pixel. Ten SRAM macros hold the
line store, the column sums and the column delay. A synthesized sky130 build
of the same RTL is kept as the reference for the record traces.

![Routed layout, run 09](runs/08_route.png)

**Status: release 1.1, signed off at the owner's targets.** The release run (run 09) rebuilt the block from an empty build
folder at commit `b24d068` with `make signoff SIGNOFF_ARGS=--release`. The
sign-off command gave SIGNOFF PASS under the release bars, with 31 checks
passed in both modes at the slow, typical and fast corners (frozen, rebuilt
and levels not applicable). The same make call ran the deck configuration
(extra rules clean, two density rules open as listed below) and every own
check, which passed, and built the hand-off views, whose read-back failed
one row (below) and ended the make call with an error. The
figures come from run 09, and its record is `runs/09_release.rst`. Its
layout is the same as that of run 08 (equal DEF), whose record
`runs/08_zero_overflow.rst` gives the global-route work behind it.

| Target | Specification | Measured (run 09) |
|---|---|---|
| Core clock, setup at slow, 1.08 V, 125 C, 5% OCV | 8.51 ns, 0.26 ns uncertainty | +1.223 ns |
| Hold at fast, both modes | 0.05 ns uncertainty | +0.034 ns |
| Scan shift, setup at slow | 40 ns | +7.557 ns |
| Ring clock | 50 ns, asynchronous | met (slack check passes) |
| Pixel and record port budgets | 3.4 ns in, 3.8 ns out | met, port register skew 0.127 ns |
| Throughput in a tile | at most 2,000 cycles per 1,000 records | 2,000 |
| Whole-tile rate, 100-row tile (workload run) | stated, not bounded | 2,241 cycles per 1,000 records, measured on the RTL in simulation (verification plan, section 4.2; RTL of `87d11da`, unchanged since) |
| Whole-tile rate, 512-row tile (square_tile run) | stated, not bounded | 2,047 cycles per 1,000 records, measured on the RTL in simulation (same section and RTL) |
| Static IR drop, each rail | 2.5% | 0.055% (0.65 mV) |
| Outline, fixed at RTL freeze | die at most 4,326,000 um2 | core 2,255.04 x 1,878.66 um, die 2,275.20 x 1,901.34 um (4,325,929 um2) |
| Utilization | 53% at freeze | 53.0% synthesized, 58.1% routed |
| Routing layers | Metal1 to TopMetal1, TopMetal2 free | signal wires on Metal2 to TopMetal1, met |
| DRC, main rules, and LVS | clean | 0 markers, LVS 11 of 11 |
| DRC, extra rules and density | clean | extra rules 0 markers, density 2 rules failing, listed as pending |
| Global route overflow | none | 0 edges at every global route (run 08 record) |
| Pin sides and order | streams north, ring and scan west | met (floorplan check) |
| Record traces, sky130 netlist against SG13G2 routed | identical | 43,008 records match (run 09 own checks) |
| SRAM clock no later than its read registers | specification, section 4.1 | least lead +0.135 ns slow, +0.068 ns fast |
| Clock skew, clk at slow | reported | 0.278 ns (sign-off), insertion 1.54 to 1.97 ns |
| Synthesized cells | at most 66,000 (limit) | 50,662 synthesized, 60,420 placed |
| Coverage and mutants | 90% of lines and branches, 85% and 70% of mutants | 98.9% and 96.8% covered, 96.7% and 90.0% caught |

Every other figure in the table comes from run 09 (release build of commit
`b24d068`): the sign-off report, the clock report of its own checks and
its placed design. Run 08 (layout scripts of `510cbde`) gave the same
layout.

The block is one flat level, so there is no flat timing across a
hierarchy to run. Sign-off times the whole block at every corner.

## Closed and open

Closed: the specification and review table (rows R1 to R10, S1 to S3 and
L1 to L10), the bit-exact model, the full-size RTL with four lanes (frozen,
with one change after freeze for equivalence and live assertions), the
bench with twelve sign-off runs and a 512-row run, synthesis, the fixed
floorplan, grid, scan, the planned SRAM clock branch, routing with no
global-route overflow, metal fill, the sign-off command's pass,
equivalence with the RTL's unknown values free, the scan shift and
four-state reset simulations, the trace comparison, the clock report, the
utilization breakdown, the shared-RTL check, and the hand-off views.

Open or not checked:
- Two density rules of the deck configuration fail and are listed in
  `signoff/pending` with their cause: global Activ (32.84% of 35%, filled
  at chip level) and TopMetal2 (0%, left empty for the chip grid). Metal1
  now meets its rule (35.57%).
- The hand-off read-back of run 09 fails one row: on the handed SPEF,
  which carries the metal fill, setup at the slow corner reads +1.192 ns,
  31 ps below the pessimistic end of sign-off's extraction spread (+1.223
  ns), on a path that sign-off does not find worst. About 21 ps of it is
  fill coupling, which sign-off's extraction leaves out
  (`runs/09_release.rst`, section 3). The check is unchanged and the row
  is a listed miss.
- The hand-off read-back holds the handed netlist, SPEF and constraints to
  sign-off for setup at the slow corner and hold at the fast one only. Hold
  at the slow corner and setup at the fast corner are listed but not held,
  because the handed SPEF carries the metal fill and one reference register
  serves the input budgets at every corner (integration notes, section 6.4).
- The sign-off mutant check still counts the inverted test enable of a lane
  clock gate as a survivor, since its simulation cannot see inside the
  block. The scan_clock run of the simulation target (`make simulation`)
  catches it with white-box clock counts.
- With signals kept off Metal1 the placement changed, and on it the tree
  builder made 600 fewer clock buffers than in run 06: the sign-off skew
  rose from 0.123 to 0.278 ns, the port register skew from 0.051 to
  0.127 ns, and the least SRAM lead fell to 0.068 ns at the fast corner.
  All stay within their limits and the SRAM rule, but they are looser
  than before (`runs/08_zero_overflow.rst`, section 4).
- The macro pins keep one tie cell each (2,108), and the block has 60,420
  placed cells against the plan's 33,000, because the cells take about
  twice the area the plan assumed.
- Electromigration of the supply grid and the clock nets was not analyzed.
  The tightest hold path ends at an SRAM data input (+0.034 ns).
- The ECO stage (`make eco`) was not needed for the signed-off layout and
  was not run on it.

## Building

The project needs the `signoff` command, the IHP SG13G2 and sky130 kits in
`$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout,
Verilator, Python 3 and the synthesis, layout, simulation and equivalence
tools listed in [tools/README.rst](tools/README.rst). `build/` is made by
hand as a link to a scratch folder, or left to be made as a plain folder.

| Command | Result |
|---|---|
| `make synth`, `make synth-sky130` | SG13G2 netlist, sky130 reference netlist |
| `make place`, `make finish` | layout through placement, through GDS, in `build/flow/` |
| `make eco` | a repair and reroute round on the routed database |
| `make handoff` | GDS, LEF, Liberty at three corners, netlists, SPEF, SDC of both modes in `build/handoff/` |
| `make handoff-check` | every hand-off view read back and compared |
| `make signoff` | layout, sign-off command, extra-rule and density DRC, own checks, hand-off views and their read-back |
| `make signoff SIGNOFF_ARGS=--release` | the same with the release bars |
| `make own-checks` | floorplan, shared RTL, scan shift, reset, traces, clock report, utilization |
| `make equivalence`, `make simulation` | proof of the synthesized netlist, every bench run in four states |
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
