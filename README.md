# Lublin-CFAR

Lublin-CFAR is the G0 constant-false-alarm-rate ship detector of a
spaceborne SAR onboard processor, ported here to IHP SG13G2 at 117.5 MHz. It
takes detected intensity as a 64-bit stream of four 16-bit pixels a beat,
estimates the G0 clutter of a 544-cell ring around each cell from its first
two log-cumulants, solves for roughness and scale in four solver lanes, and
sends a 64-bit detection record for every pixel. Ten SRAM macros hold the
line store, the column sums and the column delay. A synthesized sky130 build
of the same RTL is kept as the reference for the record traces.

![Routed layout, run 04](runs/04_route.png)

**Status: signed off at the owner's targets.** The sign-off command gives
SIGNOFF PASS on the routed SG13G2 GDS in both modes at the slow, typical
and fast corners (run 04), and every own check of the project passes on
the same layout. The figures below come from run 04, made with the layout
scripts of commit `d26bb4c` on the RTL frozen at commit `7e352b2`.

| Target | Specification | Measured (run 04) |
|---|---|---|
| Core clock, setup at slow, 1.08 V, 125 C, 5% OCV | 8.51 ns, 0.26 ns uncertainty | +0.699 ns |
| Hold at fast, both modes | 0.05 ns uncertainty | +0.075 ns |
| Scan shift, setup at slow | 40 ns | +7.410 ns |
| Ring clock | 50 ns, asynchronous | met (slack check passes) |
| Pixel and record port budgets | 3.4 ns in, 3.8 ns out | met, port register skew 0.095 ns |
| Throughput in a tile | at most 2,000 cycles per 1,000 records | 2,000 |
| Whole-tile rate, two 2-row tiles | stated, not bounded | 14,050 |
| Static IR drop, each rail | 2.5% | 0.064% (0.77 mV) |
| Utilization at the floorplan | 53% | 53.0% (58.3% after placement) |
| Outline, 1.2 wide per 1 tall | fixed at RTL freeze | core 2,255.04 x 1,878.66 um, die 2,275.20 x 1,901.34 um |
| Routing layers | Metal1 to TopMetal1, TopMetal2 free | met |
| DRC and LVS | clean | 0 markers, LVS 11 of 11 |
| Pin sides and order | streams north, ring and scan west | met (floorplan check) |
| Record traces, sky130 netlist against SG13G2 routed | identical | 43,008 records match |
| Shared RTL outside the wrappers | checked by script | 18 shared files, 0 faults |
| SRAM clock no later than its read registers | specification, section 5.3 | least lead +0.141 ns slow, +0.056 ns fast |
| Clock insertion delay and skew, clk at slow | reported | 1.317 to 1.709 ns (sign-off skew 0.252 ns) |
| Synthesized cells | at most 66,000 (limit) | 50,876; 61,187 placed |

The block is one flat level, so there is no flat timing across a
hierarchy to run; sign-off times the whole block at every corner.

## Closed and open

Closed: the specification and review table, the bit-exact model, the
full-size RTL with four lanes (frozen), the bench with eleven runs,
coverage (98.9% lines, 96.6% branches) and mutants (96.7%, control 90.0%),
synthesis, the floorplan, grid, scan, clock tree and routing, the sign-off
command's pass, the scan shift and four-state reset simulations, the trace
comparison, the clock report and the shared-RTL check.

Open or not checked:
- The sign-off DRC leaves out the kit's extra rules, as a release of over
  10,000 cells does. Density and electromigration were not checked.
- The block has 61,187 placed cells against the plan's 33,000, because the
  cells take almost twice the area the plan assumed. About 2,000 tie cells
  hold the macros' BIST pins one each.
- Four mutant survivors are shown unable to reach an output, and survivor
  8, the lane clock gate's test enable, can only be seen through a shift of
  the stitched chains; the verification plan lists them.
- The equivalence job treats the RTL's unknown values as free, because the
  output FIFO can be indexed past its 36 entries in the RTL's own terms.
- The RTL's two assertions are disabled by the synchronized reset, which is
  itself random in the first two cycles of a run from a random start.
- The ECO stage (`make eco`) runs on the routed database but was not needed
  for the signed-off layout.

## Building

The project needs the `signoff` command, the IHP SG13G2 and sky130 kits in
`$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout,
Verilator, Python 3 and the synthesis, layout, simulation and equivalence
tools listed in [tools/README.rst](tools/README.rst).

| Command | Result |
|---|---|
| `make synth`, `make synth-sky130` | SG13G2 netlist, sky130 reference netlist |
| `make place`, `make finish` | layout through placement, through GDS, in `build/flow/` |
| `make eco` | a repair and reroute round on the routed database |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF, SDC in `build/handoff/` |
| `make signoff` | the whole build, the sign-off command and the own checks |
| `make own-checks` | floorplan, shared RTL, scan shift, reset, traces, clock report |
| `make ci` | the CI set, as `.ci/run` runs it |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |
| `python3 model/cfar_tables.py` | regenerates the ROM tables and `doc/tables.rst` |

## Documents

- [doc/specification.rst](doc/specification.rst): arithmetic, pipeline, clocks, floorplan, power
- [doc/interface.rst](doc/interface.rst): ports, streams, ring and resets
- [doc/integration.rst](doc/integration.rst): pin order, supply pins, scan chains
- [doc/verification.rst](doc/verification.rst): testbench, runs and own checks
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests
- [runs/runs.rst](runs/runs.rst): layout and sign-off runs
