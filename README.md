# Lublin-CFAR

Lublin-CFAR is the G0 constant-false-alarm-rate ship detector of a
spaceborne SAR onboard processor, ported to IHP SG13G2. It takes detected
intensity as a 64-bit stream of four 16-bit pixels a beat, estimates the G0
clutter of a 544-cell ring around each cell from its first two
log-cumulants, solves for roughness and scale in four solver lanes, and
sends a 64-bit detection record for every pixel. Ten SRAM macros hold the
line store, the column sums and the column delay. One compact die serves
both speed grades, 135 MHz and 117.5 MHz. A synthesized sky130 build of
the same RTL is kept as the reference for the record traces.

![Routed layout of release 1.6, run 15](runs/15_route_eco.png)

![The decision ECO's 34 cells, outlined in red, in the old comparator's region](runs/15_route_eco_inset.png)

Release 1.6 takes the decision bit from the record's own fields, so that
every decision can be recomputed as log_intensity > 4 · log_threshold
(specification, sections 2.7 and 12). It is a functional ECO on the routed
database of release 1.5: 38 cells of the old comparator out, 34 new cells
in their region, no other cell moved or resized. The pictures show the
routed ECO database (DEF `356df03bd814f818`) and, zoomed, its new cells.

**Status: release 1.6 signed off at both grades, 135 MHz and 117.5 MHz,
at the owner's targets.** Run 15 cloned commit `8ce1c45` into an empty
build folder and ran `make eco-signoff SIGNOFF_ARGS=--release`, which
rebuilt release 1.5's routed database (equal to run 14), ran the ECO and
gave SIGNOFF PASS under the release bars in both configurations,
`lublin_cfar_eco_decision` and `lublin_cfar_eco_decision_at_117`, 32
checks each, then the decks and every own check. It stopped at the
hand-off read-back, whose script took the ECO's start DEF for the signed
one. After the fix (`e4faebc`, no built file changes), the read-back of
both grades and the power steps passed in the same clone; the one-call
release was not repeated. Its record is `runs/15_decision_eco.rst`. The
other commits after `8ce1c45` hold documents, run records and the locked
files. After `e4faebc`, no RTL, constraint or layout script changed:
the ECO's equivalence call moved into `tools/` (run alone on the same
netlist: equivalent), and the commits of run 16 (`692bed9`, `5c4a4ec`)
corrected documents and one comment in the model, and copied the locked
files again. CI passed at `692bed9`, and `signoff lock` passes at `5c4a4ec`
(`runs/16_documents.rst`). The locked files were copied once more for run
17, which brought the corrected comment above the bench's `whole_tile_rate`;
its code is unchanged. `signoff lock` passes at `593aa4f`, and CI passed
at `c559611` (`runs/17_testbench_comment.rst`).
Releases 1.3, 1.4 and 1.5 rebuild unchanged from `8ce1c45` (runs 15Y and
15).

The table gives the targets of the one die at both grades and the
figures of release 1.6 from run 15, the release run at commit
`8ce1c45`. The figures of releases 1.3 to 1.5 are in
[runs/releases.rst](runs/releases.rst).

| Figure | Target (the one die) | 135 MHz | 117.5 MHz |
|---|---|---|---|
| Setup at slow, func (0.26 ns uncertainty, 5% OCV) | met at 7.407 ns and 8.51 ns | +0.358 ns | +1.461 ns |
| Decision path, setup at slow | met | +1.904 ns (release 1.5, run 14: +2.065 ns) | +3.007 ns |
| Hold at fast, both modes | met (0.05 ns uncertainty) | +0.020 ns | +0.020 ns |
| Scan shift, setup at slow | 40 ns | +7.509 ns | +7.509 ns |
| Die | at most 3,700,000 um2 | 3,697,076 um2 | the same die |
| Static drop, worst rail | at most 2.5% | 0.052% | 0.045% |
| Power, workload, typical corner (not in the locked limits) | at most 89.5 mW / 78.0 mW | 61.61 mW | 53.83 mW |
| Power, idle (configured, stream stopped) | reported | 9.39 mW | 8.26 mW |
| Electromigration, grid / clock or signal net, against the 105 C limit | within limit | 0.125 / 0.123 | 0.109 / 0.107 |
| Global-route overflow | none | 0 | the same layout |
| DRC main rules, LVS, antennas | clean | 0 markers, 11 of 11, clean | the same layout |
| DRC extra rules and density | clean | 0 extra-rule markers; density: global Activ 33.45% and TopMetal2 0% pending, Metal1 to Metal5 36 to 50%, TopMetal1 34% | the same layout |
| Strict antenna deck (machine's notes), on run 15's GDS | reported | 0 markers | the same GDS |
| ECO size: cells added, removed, moved, resized; nets rerouted | 40, 38, 0, 0; 120 at most | 34, 38, 0, 0; 112 | the same database |
| Kept from release 1.5: ports, pins, pin order, outline, clock tree, placement | unchanged | unchanged | unchanged |
| Equivalence with the patched copy's synthesis, and with its RTL | proved | passed (sign-off); the equivalence check proves the routed netlist equal to the patched RTL | passed |
| Record traces, patched sky130 netlist against routed ECO netlist | identical | 13 runs, 427,285 records match | the same netlist |
| Record traces against release 1.5 | differ exactly in the model's band records | 401,685 records of release 1.5 unchanged; 6 band records, all in the 25,600 new ones, as listed | the same netlist |
| Coverage; mutants caught, all / control | 90%; 26/30, 14/20 | 98.9% lines, 96.5% branches; 29/30, 19/20 | the same; 30/30, 19/20 |
| Hand-off read-back | within sign-off's spread | pass (after the fix above) | pass |

## Closed and open

Closed: the specification and review table (rows R1 to R10, S1 to S3, L1
to L10, G1 to G3, P1 to P3, C1 to C4, D1 to D5 and E1 to E5), the
bit-exact model, the full-size RTL with four lanes, the bench with twelve
sign-off runs, synthesis, floorplans, grid, scan, clock tree and clock
gates, the sign-off command's pass on releases 1.3, 1.4 and 1.5, and on
release 1.6 at both grades. For release 1.6: the patch of one expression
and the patched model and bench with directed cells at both ends of the
band, the cone plan found in release 1.5's netlist, the ECO stage on the
routed database, equivalence with the patched copy, the traces against the
sky130 build and against release 1.5, the hand-off views and their
read-back at both grades, and the strict antenna deck.

Open or not checked:
- Global Activ (33.45%) and TopMetal2 (0%) density fail in every deck
  configuration and stand in `signoff/pending` with their cause: the
  chip fills Activ and uses TopMetal2 for its grid.
- The other nets were not held as special wiring while the ECO's nets
  were rerouted (review row E2). The rerouted-net goal takes a trial
  round's count, and the two neighbours the router moved were checked for
  hold (`runs/15_decision_eco.rst`, sections 2 and 3).
- The ECO's make rules follow file dates, not content. In the working
  tree a newer synthesis file once rebuilt the ECO database; the rebuilt
  DEF came out equal.
- Mutant 1 (the intake's `ready_delayed` with its reset lost) survived
  at 135 MHz in the release run, was set aside at 117.5 MHz and caught
  once in the working tree; the difference was not traced. Survivor 103
  still counts, as in release 1.5.
- The floorplan check reads release 1.5's floorplan and placement, since
  it cannot read the chains of a routed DEF; the sign-off's frozen check
  holds the ECO database to them.
- Hold is +0.020 ns at the fast corner, on release 1.5's path from
  `scan_in[5]`, and the flow's wire estimates give TopMetal1 no
  resistance or capacitance; both are carried from release 1.5.
- The hand-off SPEF is sign-off's nominal extraction, without fill.
- The power targets are outside the locked limits, so sign-off does not
  judge them.
- The release call of run 15 was not repeated from one commit after the
  read-back fix, nor after the ECO's equivalence call moved into
  `tools/` (run again alone on the same netlist: equivalent).
- The bench's whole-tile bound is the tile time plus 52 cycles, the count
  at the first beat's place in its frame in the bench's runs, which
  measure +52. A tile takes 47 to 54 cycles more over the first beat's
  eight places (specification, section 3.9), so a tile at another place
  could fail the bound while meeting the specification (verification,
  section 4.2).
- Release 1.7, spare cells for metal-only fixes: not started. Its two
  locked limits files are in `signoff/`, and no configuration reads them.
- The open items of earlier releases are listed in `runs/releases.rst`.

## Building

The project needs the `signoff` command, the IHP SG13G2 and sky130 kits in
`$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout,
Verilator, Python 3 and the synthesis, layout, simulation and equivalence
tools listed in [tools/README.rst](tools/README.rst), which also says
which tool runs each step. `build/` is made by hand as a link to a scratch
folder, or left to be made as a plain folder.

| Command | Result |
|---|---|
| `make eco-signoff SIGNOFF_ARGS=--release` | release 1.6: rebuilds release 1.5's routed database, runs the decision ECO, signs it off at both grades with the decks, own checks, traces, hand-off views and their read-back |
| `make eco-sources`, `make eco-synth` | the patched copy in `build/eco_decision/src`, its SG13G2 and sky130 netlists |
| `make eco-decision OUTLINE=compact GRADE=135` | the ECO stage on the one die's routed database |
| `make eco-simulation`, `make eco-trace-compare`, `make eco-band-traces` | the patched bench, traces against the sky130 build, traces against release 1.5 |
| `make antenna-strict` | the strict antenna deck on the ECO's GDS |
| `make signoff OUTLINE=compact GRADE=135` | release 1.5, the one die, at both grades |
| `make signoff`, `make signoff GRADE=135`, `make signoff OUTLINE=compact` | releases 1.3 and 1.4 |
| `make synth`, `make place`, `make finish` | netlist, layout through placement, through GDS (`GRADE`, `OUTLINE` as above) |
| `make handoff-views`, `make handoff-check` | hand-off views and their read-back |
| `make own-checks`, `make release-traces`, `make -j 4 side-by-side` | own checks, traces against release 1.3, survivor 103 beside the unchanged RTL |
| `make class-slack`, `make hold-trace`, `make fill-cost` | slack by path class, one hold path by view, slack lost to fill |
| `make ci` | the CI set, as `.ci/run` runs it |

CI runs the lock, design, bench, coverage and mutant checks of the frozen
design, the lock, design and bench checks of the ECO configuration (the
lock check reports not applicable in a clone without the locked files), the
layout through placement of every configuration, the early sign-off and
the equivalence of the placed netlist. The ECO configurations' coverage
and mutants run in the release call only.

## Documents

- [doc/specification.rst](doc/specification.rst): arithmetic, pipeline, clocks, floorplan, power, the one die, the decision ECO
- [doc/interface.rst](doc/interface.rst): ports, streams, ring, resets
- [doc/integration.rst](doc/integration.rst): pins, supplies, clocks, scan, hand-off views, and what each release changes
- [doc/verification.rst](doc/verification.rst): testbench, runs and own checks
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests
- [runs/runs.rst](runs/runs.rst), [runs/releases.rst](runs/releases.rst): layout and sign-off runs, figures of earlier releases
