# Lublin-CFAR

Lublin-CFAR is the G0 constant-false-alarm-rate ship detector of a
spaceborne SAR onboard processor, ported here to IHP SG13G2 at 117.5 MHz. It
takes detected intensity as a 64-bit stream of four 16-bit pixels a beat,
estimates the G0 clutter of a 544-cell ring around each cell from its first
two log-cumulants, solves for roughness and scale in four solver lanes, and
sends a 64-bit detection record for every pixel. Ten SRAM macros hold the
line store, the column sums and the column delay. A synthesized sky130 build
of the same RTL is kept as the reference for the record traces.

![Placed layout, run 01](runs/01_trial_place.png)

**Status: not signed off.** The layout has been taken through detailed
placement. The clock tree, routing, GDS and the full sign-off run are open.
Figures below come from commit `eb01ff1` (run 01) and the bench at commit
`baca528`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at slow, 1.08 V, 125 C, 5% OCV | 8.51 ns, 0.26 ns uncertainty | WNS +0.65 ns, ideal clocks at placement | run 01 |
| Hold at fast | 0.05 ns uncertainty | -0.63 ns before repair | run 01 |
| Throughput in a tile | at most 2,000 cycles per 1,000 records | 2,000 | bench workload |
| Whole-tile rate, two 2-row tiles | stated, not bounded | 14,050 | bench workload |
| Synthesized cells | at most 66,000 (limit) | 51,077 | synthesis |
| Utilization at the floorplan | 53% | 53.0% | floorplan check |
| Outline | 1.2 wide per 1 tall | core 2,256.48 x 1,878.66 um | run 01 |
| Static IR drop | 2.5% per rail | not run | open |
| Routing layers | Metal1 to TopMetal1 | not routed | open |
| Record traces, sky130 netlist against SG13G2 routed | identical | not run | open |
| Shared RTL outside wrappers | checked by script | 18 shared files, 0 faults | check-shared-rtl |

## Closed and open

Closed: the specification, the bit-exact model, the full-size RTL with four
lanes, the bench (eleven runs, `signoff run --only lock,design,bench`
passes), coverage and mutants at their bars, equivalence of the synthesized
and placed netlists with the RTL, and placement on the designed floorplan
with setup met.

Open: hold repair, the clock tree, routing, GDS, the hand-off views, the
full sign-off run in both modes, the static drop, the trace comparison, the
scan shift and four-state reset simulations, and RTL freeze.

## Building

The project needs the `signoff` command, the IHP SG13G2 and sky130 kits in
`$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Python 3 and
the synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst).

| Command | Result |
|---|---|
| `make synth` | SG13G2 netlist in `build/synth/` |
| `make synth-sky130` | sky130 reference netlist in `build/synth_sky130/` |
| `make place` | layout through detailed placement in `build/flow/` |
| `make floorplan-check` | floorplan and scan targets held to the placed design |
| `make eqcheck`, `make eqcheck-layout` | equivalence of the netlists with the RTL |
| `make check-shared-rtl` | shared-RTL check of the two builds |
| `make ci` | the CI set, as `.ci/run` runs it |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |
| `python3 model/cfar_tables.py` | regenerates the ROM tables and `doc/tables.rst` |

## Documents

- [doc/specification.rst](doc/specification.rst): arithmetic, pipeline, clocks
- [doc/interface.rst](doc/interface.rst): ports, streams, ring and resets
- [doc/verification.rst](doc/verification.rst): testbench and runs
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests
- [runs/runs.rst](runs/runs.rst): layout runs
