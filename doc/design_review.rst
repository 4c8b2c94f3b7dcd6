=========================================
Lublin-CFAR design review
=========================================

:Level: ``lublin_cfar``

1 Result
========

The architecture plan was reviewed before design work by reviewers who had
no part in it and read only the requirements and the plan. Each finding
below comes with the case that fails, and the plan was fixed before the
RTL was written. A second review of the plan and the requirements gave
rows S1 to S3, which were settled in the specification and the RTL. Rows
L1 to L10 are findings on the signed-off layout of run 04 and on its
hand-off, settled in the layout scripts, the RTL change after freeze
(specification, section 7.1) and the views. Rows G1 to G3 are findings on
the plan of the 135 MHz grade, with its budgets recomputed from the
reports of run 09, settled in the grade's budget (specification, section
8), the final extraction and the electromigration checks. Rows P1 to P3
are findings on the plan of the power recovery, settled in the clock gates
of the specification, section 9. Rows C1 to C4 are findings on the plan of
the compact outline, settled in the specification, section 10, the
floorplan check and the layout scripts of that outline. Rows D1 to D5 are
findings on the plan of the one compact die, settled in its sign-off
configurations, the specification, section 11, and the run record of run
14. Rows E1 to E5 are findings on the plan of the decision ECO of release
1.6, reviewed by a reviewer who read the requirements, the plan, the
locked limits and the sign-off command's help and recomputed the band and
the saturation argument, settled in the ECO stage, its sign-off
configurations and the specification, section 12. Run names are the testbench
runs of the verification plan, section 4, and layout runs are those of
``runs/runs.rst``.

.. list-table:: Findings of the design review
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``rec_ready`` through a pin flip-flop reaches the output register one edge late, so a record is lost or sent twice
     - high
     - ``rec_ready`` drives the output register's load enable directly
     - stalls, core_reset, scenes
   * - R2
     - Twelve flush rows leave the last twelve records of a tile waiting for the next tile
     - high
     - Flush of 12 rows and 3 beats (1,539 beats). The configuration stays locked until the tile's last record has left
     - config, stalls (last tile with nothing after it)
   * - R3
     - Credits sized from the window unit throttle an always-ready output, and flush beats overflow the FIFO when ``rec_ready`` is low
     - high
     - FIFO depth from the whole loop (*P* = 51, *D* = 36). Flush beats pass the same credit check
     - workload (2,000 cycles per 1,000 records), stalls, core_reset
   * - R4
     - Lanes collide when entries are not 8 *k* cycles apart
     - high
     - Slot *s* always belongs to lane *s* mod 4, L = 7, four lanes
     - stalls, sweep runs, assertion on the lane entry mux
   * - R5
     - Guard sum eight columns off the cell under test
     - medium
     - Guard update two beats behind the window update
     - scenes (bright target in the guard ring)
   * - R6
     - Squares of the leaving rows are formed nowhere, and 25 squares of 32 bits overflow 30 bits
     - medium
     - Squarers in the column-sum unit, squares rounded to 25 bits
     - workload (100-row tile), scenes
   * - R7
     - Flush rows cost 47 cycles per 1,000 records at *H* = 512
     - medium
     - The rate inside a tile is the goal, and the whole-tile rate is stated in the specification, section 3.9
     - workload (``tile_cycles_per_kpixel``)
   * - R8
     - A toggle handshake creates or hides a request when one side is reset
     - medium
     - Four-phase handshake, idle at reset on both sides
     - sweep_core, sweep_ring, sweep_both, core_reset, ring_reset
   * - R9
     - Ring bits before the reset synchronizer releases are lost, and a second load overwrites held data
     - medium
     - Ring input ignored until release. A load during an open transfer is ignored and reports a busy bit
     - ring, config, ring_reset
   * - R10
     - The block is held to the whole 2.5% drop that it shares with the chip grid
     - medium
     - None. 2.5% per rail is the block's limit, fed where the chip's TopMetal2 straps cross the block's TopMetal1 straps
     - sign-off ir check with the feed points of the integration notes
   * - S1
     - A configuration copied after the next tile's first cells entered the lanes mixes two looks values in one tile
     - high
     - The lock starts when the first cell of a tile enters the cumulant unit
     - config (load swept from 132 cycles before to 6 after the first record)
   * - S2
     - The LANES rule picks three lanes, which miss the locked rate and leave every fourth pixel without a lane
     - high
     - Four lanes fixed. The solver refuses any other value, and size is held by the cell ceiling of the limits
     - workload (2,000 cycles per 1,000 records)
   * - S3
     - Asynchronous assertion of the core reset changes outputs inside the stream switch's window
     - medium
     - Both edges of each reset are synchronized to its clock, with the scan bypass kept
     - core_reset (transfers at the two edges after ``rst_n`` falls)
   * - L1
     - The floorplan hook sized the die from each netlist, so a repair, an ECO or a synthesis option moved the outline fixed at freeze
     - medium
     - ``DIE_AREA`` and ``CORE_AREA`` are the frozen numbers, derived in the specification, section 5.1
     - floorplan check (die and core items), sign-off goal ``die_area_um2``
   * - L2
     - Global routing ended with 28 overflowed edges, 23 of them on TopMetal1 over the east column
     - medium
     - Unit regions dropped before the first new cell, no reserve on Metal5 and TopMetal1, cells held to 40% at the channel mouths (run 05). Signal wires from Metal2, leaving Metal1 to rails and pins, and global routing kept on the tracks: no overflow at any global route (run 08)
     - run 05 and run 08 records, run 09
   * - L3
     - Line store 1 hung on a 1,268 um clock net found by a search, with no buffer and no planned lead
     - medium
     - Latency target of 0.5 ns on the SRAM clock pins, built by the tree builder as a branch of their own (specification, section 4.1)
     - clock report at three corners: lead, net length and slew per macro
   * - L4
     - A hold margin of 0.15 ns on every endpoint, for one SRAM data input 8 ps short
     - low
     - The early macro clocks give the macro inputs their hold, and the margin is 0.05 ns
     - sign-off slack, utilization report (hold cells)
   * - L5
     - Sign-off DRC left out the kit's extra rules and density
     - medium
     - A deck configuration with both, run by ``make signoff``, and metal fill on Metal1 to TopMetal1
     - ``signoff/lublin_cfar_decks.toml``, run 06
   * - L6
     - The equivalence proof took the RTL's unknown values as don't-care, because the FIFO head could be read past its 36 entries
     - medium
     - FIFO head read as an AND-OR, handshake flip-flops with one load enable, unknown values free in the proof
     - equivalence of the synthesized and layout netlists
   * - L7
     - Both RTL assertions were disabled by a synchronized reset that is itself unknown for two cycles from a random start
     - low
     - Each is also disabled by the reset pin, and a planted fault shows each one fire
     - sign-off faults check (two faults)
   * - L8
     - Inverting a lane clock gate's test enable is invisible to the testbench
     - low
     - scan_clock run with ``scan_en`` and ``test_mode`` driven; with the white-box counts of the simulation target it fails on that mutant. The sign-off mutant check still counts it as a survivor
     - scan_clock (simulation target)
   * - L9
     - The whole-tile rate was stated only for 2-row tiles
     - low
     - Measured for the workload's 100-row tile and a 512-row tile
     - workload, square_tile
   * - L10
     - Slow and fast SPEF files were the one extraction with its capacitance scaled, handed over as corners
     - medium
     - One extracted SPEF for the kit's one RC corner, and the three timing models written on it
     - ``make handoff-check``
   * - G1
     - Budgeted from run 09 alone, the window class keeps 0.12 ns at 7.407 ns, while the layouts of runs 04 to 07 would miss by 0.40 ns
     - high
     - Each class budgeted from the worst of runs 04 to 09, and timing repair of the grade with a setup margin of 0.2 ns derived from the loss between repair and extraction with fill (specification, sections 8.2 and 8.3)
     - grade's sign-off slack at placer seeds 0, 2 and 3 (runs/10_speed_grade.rst), and its sign-off from a clean rebuild (run 11)
   * - G2
     - Without fill the read-back row of run 09 still fails by 4.8 ps, so removing fill coupling alone cannot pass it
     - medium
     - The flow's extraction took a tenth of the LEF's via resistance and a capacitance engine that charges 4% more than sign-off's. Both settled in the final report (tools/README.rst, section 6), and the fill's cost measured by class on both grades
     - ``make handoff-check`` on both grades and ``make fill-cost`` (run 11)
   * - G3
     - Read per um2 of cut, the LEF's via limit puts a single-cut via on a long clock net at about its limit at 135 MHz. Read per via, it is at 4%
     - medium
     - Limits and units taken from the process specification (mA per via, mA per um of width, 105 C) before the checks were written (integration notes, section 7)
     - ``make em-grid`` and ``make em-signal`` on both grades, each seen to fail on a bad input
   * - P1
     - Lane stage 4 gated on stage 3's valid bit alone: the pixel leaves stage 3, stage 4 gets no edge and its valid bit stays set, stages 5 and 6 load the pixel again, and the next lane entry meets a set stage 6 valid bit. A stuck column-sum valid bit turns macro reads into writes
     - high
     - Valid, pass and tag bits stay on the ungated clock or on the lane gate, whose enable holds every valid bit of the lane. Only data fields are gated (specification, section 9.3)
     - every run on the RTL and on both routed netlists, with the lane assertions live; record traces against release 1.2 (verification, section 13)
   * - P2
     - The record output register gated from a registered pop: ``rec_ready`` rises, the live pop moves past record B while the registered enable is still 0, so record A is sent twice and B is lost
     - medium
     - The 66 record output flip-flops stay on the ungated clock
     - stalls (random ``rec_ready``)
   * - P3
     - The estimate missed the lowest-duty banks and mis-stated the macros, and the banks it listed gave at most 7.2 mW of clock pins against 8.76 mW needed
     - medium
     - Gates per entry on the output FIFO storage and the lane context by their write decode. The breakdown of release 1.2 gives the expected saving of each change before the RTL change (specification, sections 9.1 and 9.3)
     - ``make power-breakdown`` before and after on both grades, and sign-off's power figure on both release layouts
   * - C1
     - The plan was budgeted from synthesized area (59.4%). Placed, the cells and macros fill 65.9% of the compact core and the placed cells 44.4% of the core outside the macros, and the north band loses 28% of its area. The four lanes and the output FIFO storage alone would fill much of it
     - high
     - A budget of placed area by unit against the band, the spine and the channels, from the placement of release 1.3, with the unit that moves into the spine named (specification, section 10.2). Judged at placement and global route before any detailed route, with the die goal met at the second floorplan
     - ``scripts/area_budget.py`` on runs 12 and 13, and the placement and global-route trials 13A to 13F (overflow by layer, tightest area, placed slack at the slow corner), runs/13_compact_outline.rst
   * - C2
     - The floorplan check holds the netlist to the 53% start of the release outline, so the compact outline at 59.4% fails it or has to skip it
     - medium
     - The check reads the targets of the outline that it checks (``flow/floorplan_targets.toml``). The release outline keeps its die, core and at most 54%, and the compact outline has its die, core, die goal, 58.4% to 60.4% and the 100 um reach of its read registers
     - ``make floorplan-check`` on both outlines, each seen to fail with the other outline's targets and the compact one on the placement of trial 13B
   * - C3
     - A chip team reusing the netlist or chain order of release 1.3 for the compact part would test the wrong chains, because the chains are stitched by location and the tree and repair are rebuilt
     - medium
     - The synthesized netlist is reused, and the stitched, routed netlist, its chain order (``lublin_cfar_scan_chains.txt``) and its SPEF are handed off as the compact outline's own
     - scan shift simulation and equivalence on the compact netlist, and the hand-off read-back of the compact views, which checks every register of the chain order against the netlist
   * - C4
     - The band of release 1.3 was given as 631.24 um against 638.80 um from the architecture's 1,156.70 um columns
     - low
     - The columns as placed are 1,164.26 um (five macros, two one-row gaps and two 100 um channels), so the release band is 631.24 um and the compact band 487.60 um (129 rows). Both bands and the spine are derived from the placed columns in the specification, section 10.1
     - none needed (plan arithmetic)
   * - D1
     - The 117.5 MHz configuration of the one die included the compact outline's limits under another name. The lock wants each configuration to include the locked limits of its own name, so the slower grade could never pass, and taking the name ``lublin_cfar_compact`` instead would share release 1.4's output folder and record row, whose setup slack lies 0.37 ns from the one die's
     - high
     - A locked ``signoff/lublin_cfar_compact_135_at_117.limits.toml`` (the compact outline's 117.5 MHz limits), included by the configuration of that name, which has its own output folder and record row. Release 1.4's configuration and row are unchanged
     - ``signoff lock``; both configurations with ``--release`` on the one database (run 14)
   * - D2
     - The power targets of the one die (89.5 mW at 135 MHz, 78.0 mW at 117.5 MHz) are in no locked limits file, so a layout over them would still pass sign-off
     - medium
     - The targets stay out of the locked limits, as targets of a later change. The README sets sign-off's power figure of each configuration beside its target, and a miss would be listed as open
     - sign-off's power figure in both configurations (run 14)
   * - D3
     - On three missed attempts the plan handed nothing off, where hand-off and release should go on from the best routed database with the miss stated
     - medium
     - On a miss, the best database is signed off in both configurations with the miss pending (best slack, path class, cause), handed off and released as 1.5, with the README saying that the 135 MHz grade is not signed off on it (specification, section 11). Run 14 met 7.407 ns, so this path was not taken
     - the release run of the one die (run 14); the miss path itself was not exercised
   * - D4
     - Electromigration of clock and signal nets was said to be a target that nothing can check, since sign-off judges no current density
     - medium
     - The project's own grid and signal-net checks of release 1.2, each seen to fail on a bad input, run on the one die at both frequencies, with the workload activity of each configuration's sign-off
     - ``make em-grid em-signal`` and ``make AT=117 em-grid em-signal`` on the one die (run 14)
   * - D5
     - The starting figures mixed runs: the -0.404 ns window deficit is of the run 04 to 07 layouts and the +0.283 ns of run 11, not of run 12
     - low
     - The routed 117.5 MHz databases of runs 12 and 13 were timed at 7.407 ns without repair on sign-off's extraction, and each class's deficit is given with its run, database and stage
     - ``make class-slack`` on both databases, the class table of runs/14_one_die.rst, section 1
   * - E1
     - The ECO stage repaired timing after the reroute, so a resized or inserted cell on the new path would have no wires when fill and GDS run, and sign-off would read opens. Rerouted nets could also break the antenna rule again, and the plan had no antenna step
     - high
     - The edits come first, then legalization with every unchanged cell locked, the wires destroyed on every net that lost or gained a pin, incremental global and detailed route, antenna repair and detailed route repeated until clean, and fill (specification, section 12.4). Diodes count in cells_added
     - routing, antenna and LVS in both ECO configurations; the antenna rounds of the ECO's run record
   * - E2
     - The router moves neighbouring wires and clock trunks on an incremental route, so a count of rerouted nets from the cone alone fails its goal, and a moved trunk can cost hold on unchanged registers
     - medium
     - The other nets were not held as special wiring in a scratch session. The rerouted-net goal takes the trial round's count, the plan's 109 nets and two neighbours, with margin (specification, section 12.3), and repair may reach a path whose wiring moved, moving no start cell
     - nets_rerouted goal; hold at the fast corner in both modes in both ECO configurations
   * - E3
     - The locked testbench reads ``tests/cases/`` and knows only its own runs, so band cases written there would break the frozen configurations' bench, and band cases written only into the copy would never be read
     - medium
     - The patched testbench copy reads its own case folder, which the patched model writes under ``build/eco_decision/src``. The frozen bench and cases are untouched
     - the bench of both ECO configurations and of the one die; the ECO's fault entry, which restores the old rule and must fail the bench
   * - E4
     - The resynthesized fan-in cone of record bit 63 runs back through the lt adder and the table read, so copying it would duplicate both and load every table-entry net
     - medium
     - The new comparator reads the adder's existing nets, found by value in release 1.5's routed netlist, and only the old comparator is swept. Cells and nets are written in the specification, section 12.2, before the ECO runs
     - equivalence against the patched copy's synthesis; cells_added and cells_removed goals
   * - E5
     - A miss at 7.407 ns had no path, because pending rows are keyed by configuration name and a miss would leave ``lublin_cfar_eco_decision`` failing
     - low
     - A miss after three attempts is listed under the ECO configuration's own name with its figure and cause, and release 1.6 goes on from the best ECO database with the README saying so
     - sign-off of both ECO configurations with ``--release``
