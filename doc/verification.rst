=========================================
Lublin-CFAR verification
=========================================

:Level: ``lublin_cfar``

1 Testbench
===========

The top-level testbench ``lublin_cfar_tb`` (``tb/lublin_cfar_tb.sv``) holds
the block once, as ``dut``, and drives and judges it only at its ports. It was written
from the specification and the interface document, and its expected records
come from the bit-exact reference model ``model/cfar_model.py``. The model
implements the arithmetic of the specification, section 2, and the tile
framing of section 3.2 and of the interface document, sections 2 and 3.
``model/make_cases.py`` writes the input and expected files of every run
into ``tests/cases/``.

The testbench is built by Verilator with ``--binary --timing`` and runs from
the project root, one run per ``+test=`` plusarg. The core clock period is
taken from ``+period_ns`` (8.51 ns by default) and the ring clock runs at
50 ns. The ring clock starts 13.333 ns after the core clock, so no edge of
one clock meets an edge of the other, and every input changes at a falling
edge of its own clock.

Each run starts with both resets low from a random start state and judges
no output until the core reset has acted. It ends with ``BENCH PASS``, or
with ``BENCH FAIL`` after printing each miss as an ``ERROR`` line. A
watchdog ends a run that exceeds its cycle budget. With ``+trace`` every
transferred record is printed as ``TRACE <record> <first> <last>``, for the
comparison of two netlists.

Compiled with the macro ``WHITE_BOX``, the testbench also counts the edges
of the block's gated clocks by hierarchical reference (section 3). Sign-off
builds it without the macro, because its rules keep a testbench at the
ports and it runs the testbench on flattened netlists, where those names do
not exist. The simulator target of section 4.1 defines it.

2 Case files
============

Each run reads four files, listed below. Every file begins with a comment
line naming its generator. Files are regenerated with
``python3 model/make_cases.py``.

.. table:: Case files

   =========================  ==============================================================
   File                       Content, one line each
   =========================  ==============================================================
   ``configs.hex``            Ring frame, frame bit 0 in bit 325 (82 hex digits)
   ``RUN_pixels.hex``         Beat: bit 65 ``pix_last``, bit 64 ``pix_first``, bits 63:0 data
   ``RUN_records.hex``        Record: bit 65 ``rec_last``, bit 64 ``rec_first``, bits 63:0 data
   ``RUN_index.hex``          Entry: beat start, beat count, record start, record count
   =========================  ==============================================================

An index entry is one tile under one configuration. Entries that share
their beats are the alternative outcomes of one tile, and a tile passes when
every record matches one of them. The configurations are listed below.

.. table:: Configurations

   =====  ======  ===========  =====  ====================================================
   Name   ENABLE  EDGE_DECIDE  LOOKS  THRESHOLD
   =====  ======  ===========  =====  ====================================================
   A      1       0            1      1 look, false-alarm rate 10\ :sup:`-3`
   B      1       1            4      4 looks, 10\ :sup:`-4`
   C      1       0            0      16 looks, 10\ :sup:`-6`
   E      1       1            2      2 looks, 10\ :sup:`-2`
   OFF    0       1            7      7 looks, 10\ :sup:`-5`
   HIGH   1       1            3      Alternately 32767 and -32768, to saturate
   HELD   1       1            15     15 looks, 10\ :sup:`-3`, T[0] = -20
   X      1       0            9      9 looks, 10\ :sup:`-2`
   =====  ======  ===========  =====  ====================================================

Frame bits 0 to 16 of HELD are all 1, so every chain content seen during a
held ``ring_load`` still enables the detector.

3 Checks
========

The checks below run in every cycle of every run once the first reset has
acted. Transfers are judged at the falling edge from the values that stood
at the rising edge before.

.. table:: Continuous checks

   ======================================  ===================================================================
   Check                                   Rule
   ======================================  ===================================================================
   Record order and content                Each transferred record equals the next expected record, with
                                           ``rec_first`` and ``rec_last``. A record with none expected fails.
   Record held                             While ``rec_valid`` is high and ``rec_ready`` low, ``rec_valid``,
                                           ``rec_data``, ``rec_first`` and ``rec_last`` do not change.
   Beats a frame                           No three beats of a tile are accepted within 9 cycles.
   Flush                                   After a ``pix_last`` beat, no beat is accepted for
                                           8 (*z* + 1,538) cycles, *z* being the zero beats that complete
                                           the row.
   Core reset                              ``pix_ready`` and ``rec_valid`` are low from the second
                                           ``clk`` edge after ``rst_n`` falls to the second edge after it
                                           rises. Transfers at the first two edges are normal. The records
                                           still expected are dropped at the second edge.
   Core reset in test mode                 With ``test_mode`` at 1 the pin acts at once. ``pix_ready`` and
                                           ``rec_valid`` are low at the first falling edge after ``rst_n``
                                           falls and while it stays low, and no transfer takes place at
                                           the edge between.
   Ring chain                              The value sampled on ``ring_din`` at ring edge *k* is on
                                           ``ring_dout`` after edge *k* + 326, for samples from the third
                                           edge after the ring reset is released.
   Busy bit                                After edge *t* + 327 ``ring_dout`` carries the busy bit of the
                                           load sampled at edge *t* + 326. Each run states its value.
   ======================================  ===================================================================

Discarded beats while idle are not counted by the beats-a-frame check, as
they never reach the intake holding register. While ``scan_en`` is high the
record-held check rests, and the scan_clock run offers no beat and takes no
record, because a stitched netlist shifts its registers then.

With ``WHITE_BOX`` defined, the scan_clock run also counts, over 512 cycles
of ``clk``, the rising edges of the four lane clocks and of the threshold
table clock against ``clk``, and those of the ring update clock against
``ring_clk``. While the block is idle in functional mode every gated clock
must pass no edge, and with ``scan_en`` at 1 every gated clock must pass
every edge of its clock.

The RTL holds two assertions, which the simulator checks at every rising
``clk`` edge of every run. Each is disabled while the ``rst_n`` pin or the
synchronized core reset is low, so it is active from the first edge after
the core reset is released, and a random start value of the reset
synchronizer cannot arm it. The assertions are listed below with the
sign-off fault that makes each of them fire.

.. table:: RTL assertions

   ====================  ============================================  ==================================================
   Module                Rule                                          Fault in ``tests/faults/``
   ====================  ============================================  ==================================================
   ``cfar_threshold``    At most one lane hands a result to the        ``lane_results_collide.patch``. Lanes 0 and 2, and
                         threshold unit in a cycle                     lanes 1 and 3, take the cells of both their slots
   ``cfar_solver_lane``  A cell entering a lane never meets a cell     ``lane_entry_meets_return.patch``. The cells of
                         returning to stage 0                          slot 3 go to lane 0
   ====================  ============================================  ==================================================

Each fault stops every run of the testbench with its own assertion and no
other message, and the sign-off fault check catches both. While the
assertions waited for the synchronized reset alone, 22 of 55 runs from
random start states (Verilator with ``+verilator+rand+reset+2``, eleven
runs, seeds 1 to 5) failed the lane assertion at the first ``clk`` edge.
With the reset pin added, all 120 runs from random start states pass
(twelve runs, seeds 1 to 10).

4 Runs
======

The runs are listed below in the order of the sign-off list, which holds
the first twelve (``design.json``). The square_tile run is left out of it,
because sign-off allows twelve runs and repeats each of them on netlists
and mutants. Times are for Verilator on the RTL, in seconds of wall time,
taken from the sign-off bench check of the working tree at 8.51 ns.

.. list-table:: Runs
   :header-rows: 1
   :widths: 14 40 40 6

   * - Plusargs
     - Drives
     - Checks
     - Time
   * - +test=scenes
     - Five tiles under A, C, HIGH, B and A: a bright target in the guard ring of row 12 (25 rows), clutter bands and ships (28 rows), extreme values (4 rows), one beat with ``pix_first`` and ``pix_last``, targets in columns 9 to 11 and 497 to 499 of the two interior rows (26 rows)
     - Every record against the model. The targets exceed their thresholds, so their decisions show the edge flag of each column at full rate
     - 0.5
   * - +test=workload
     - Input always valid and output always ready. A 100-row tile with saturated and zero rows, then two 2-row tiles back to back
     - Every record. ``FIGURE cycles_per_kpixel`` over rows 20 to 27, at most 2,000. Whole-tile rate of the long tile (section 4.2). Time between the first beats of the short tiles at most (*H* + 12) x 1,024 + 24 cycles, plus 7 because a beat is accepted up to 8 cycles before it issues. ``FIGURE tile_cycles_per_kpixel`` over both short tiles
     - 0.5
   * - +test=stalls
     - Bursty random ``pix_valid`` and ``rec_ready`` (0 to 100%, held 20 to 400 cycles), ``rec_ready`` low for 6,000 cycles from the last beat of a tile and at 1% for 2,000 more, a last tile with nothing after it
     - Every record once and in order, records held while not ready, no beat during the flush, every record of the last tile out
     - 0.2
   * - +test=stream
     - Beats while idle, ``pix_first`` inside a tile, ``pix_last`` in mid-row and on the first beat of a row, detector disabled while idle and inside a tile
     - Idle beats taken and discarded, tiles as the model splits the stream, no beat taken for 3,000 cycles while disabled
     - 0.2
   * - +test=config
     - Calibration tile. Load of B 30 cycles before the last record of a tile under A, load of C inside the next tile and of X while C waits. Load swept in steps of 6 cycles from 132 cycles before to 6 cycles after the first record, over 24 one-row tiles
     - Tile before the change all A and the tile after it all B, busy bit 1 for X, next tile under C. Each sweep tile wholly under the new or wholly under the previous configuration, the first step new, the last previous, no new one after a previous one
     - 0.9
   * - +test=ring
     - Random shifting, ``ring_load`` held for 17 cycles after a frame, ring reset with ``ring_load`` high, a frame shifted from the first allowed cycle after a ring reset
     - Chain echo, first busy bit 0 and a 1 after every 0, tile under the chain content of the last taken load, detector still enabled after the reset, tile under C
     - 0.1
   * - +test=core_reset
     - Core reset after 1,000 records of a tile while B waits, during intake, and during a flush stalled by ``rec_ready``. A beat offered from the first cycle after each release
     - Outcomes of the interface document, section 5: B copied after the reset, reset values without an open transfer, no stale record
     - 0.2
   * - +test=ring_reset
     - Ring reset while B waits for the end of a tile, then a ring reset followed by a frame from the first allowed cycle
     - That tile and the next under A, busy bit 0 after the reset, the following tile under C
     - 0.1
   * - +test=sweep_core
     - Core reset of 4 cycles at each cycle from 8 before to 56 after the load edge of B, a beat offered from the first cycle after the release
     - B or reset values, B at the first step and reset values at the last, no B after reset values, busy bit 0 at every load, sampled tiles under B
     - 0.4
   * - +test=sweep_ring
     - Core reset and load of B, ring reset of 4 ring cycles at each ring cycle from 4 before to 10 after the load edge
     - Reset values at the first step and B at the last, no reset values after B, sampled tiles under B
     - 0.1
   * - +test=sweep_both
     - First reset and every step at the minimum length of both resets, both pins falling together, from 4 ring cycles before to 10 after the load edge
     - Reset values at the first and last steps, tiles under B, busy bit 0
     - 0.1
   * - +test=scan_clock
     - Load of A, then ``test_mode`` at 1: a core reset while a record of a tile waits, a tile, 512 idle cycles and 512 cycles with ``scan_en`` at 1 and both resets high. Both resets then fall, ``scan_en`` and ``test_mode`` return to 0, and a tile and 512 idle cycles follow
     - Record withdrawn before the next edge, every record of the tiles in test mode and after scan mode. With ``WHITE_BOX``, the gated clock counts of section 3
     - 0.1
   * - +test=square_tile
     - One 512-row tile under C, input always valid and output always ready
     - Every record, whole-tile rate (section 4.2)
     - 1.9

The twelve runs of the sign-off list take 3.5 s of processor time together.
Each tile checked under B in the sweeps is a full one-row tile. The other
sweep steps read the detector state from whether a beat without
``pix_first`` is taken within 300 cycles.

4.1 Simulator runs
------------------

``make simulation`` runs every run of the testbench in the simulator, in
four states from unknown values and with ``WHITE_BOX`` defined. The runs
are those of the sign-off list in ``design.json`` followed by square_tile,
one after the other. Each writes its log to
``build/verif/simulation/RUN.log``. A run passes on exit code 0 with a
``BENCH PASS`` line and no ``BENCH FAIL``, and the target fails when any run
does, after trying every run and naming those that failed. The settings
are listed below.

.. table:: Simulator target settings

   ==================  ==========================================  ==========================================
   Variable            Default                                     Use
   ==================  ==========================================  ==========================================
   ``SIM_RUNS``        the sign-off list, then ``square_tile``     Runs, by their ``+test=`` name
   ``SIM_BENCH_ARGS``  ``-DWHITE_BOX``                             Further arguments of every run
   ``SIM_THREADS``     4                                           Simulator threads
   ``SIM_SEED``        1                                           Seed of every run
   ``SIM_DIR``         ``build/verif``                             Folder of the logs
   ==================  ==========================================  ==========================================

The target was seen to fail in a scratch copy of the project with one
expected record of the scenes run changed, with an unknown run name and
with a testbench that does not compile. Its results on the working tree
are given below, in seconds of wall time at four threads.

.. table:: Results of make simulation

   ===========  ====  ===========  ====  ===========  ====
   Run          Time  Run          Time  Run          Time
   ===========  ====  ===========  ====  ===========  ====
   scenes       4     config       9     sweep_core   3
   workload     4     ring         1     sweep_ring   1
   stalls       2     core_reset   2     sweep_both   1
   stream       2     ring_reset   1     scan_clock   1
   square_tile  15
   ===========  ====  ===========  ====  ===========  ====

All thirteen runs pass, in 46 s together.

4.2 Whole-tile rate
-------------------

The whole-tile rate is the time from the first accepted beat of a tile to
the transfer of its last record, per 1,000 records, with ``pix_valid`` and
``rec_ready`` always high. The workload and square_tile runs print it as a
``NOTE whole-tile rate`` line, and fail a tile that takes longer than the
tile time of the specification, section 3.9, plus 52 cycles, the count at
the first beat's place in its frame in these runs. The first beat waits for
the next frame start to issue, and over its eight places a tile takes 47 to
54 cycles more (specification, section 3.9). The figures below were measured
in both Verilator and the simulator, which agree to the cycle.

.. table:: Whole-tile rate

   ======================  ===========  ==================  =================
   Tile                    Run          Cycles, first beat  Cycles per 1,000
                                        to last record      records
   ======================  ===========  ==================  =================
   100 rows                workload     114,764             2,241
   512 rows                square_tile  536,652             2,047
   ======================  ===========  ==================  =================

Both tiles take exactly (*H* + 12) x 1,024 + 76 cycles, which meets the
bound without margin. Each row adds 1,024 cycles, and each tile 12,364
more, 12,312 of them for the flush. The two 2-row tiles of the workload run
give 14,050 cycles per 1,000 records (``FIGURE tile_cycles_per_kpixel``),
which the flush dominates.

5 Coverage of the design review
===============================

The design review rows are covered by the runs below.

.. table:: Design review rows

   ======  =================================================================  ==================================
   Row     Case                                                               Runs
   ======  =================================================================  ==================================
   R1      ``rec_ready`` reaching the output register late                    stalls, core_reset, scenes
   R2      Last records of a tile waiting for the next tile                   config, stalls, every run
   R3      Credits too small, ``rec_ready`` low through a flush               workload, stalls, core_reset
   R4      Lane collisions with irregular beats                               stalls, sweep runs
   R5      Guard sum off the cell under test                                  scenes
   R6      Squares of the leaving rows, sum widths                            workload, scenes
   R7      Whole-tile rate                                                    workload
   R8      Reset of one side in each phase of a transfer                      sweep_core, sweep_ring, sweep_both,
                                                                              core_reset, ring_reset
   R9      Loads during a transfer and right after ring reset                 ring, config, ring_reset
   ======  =================================================================  ==================================

6 Coverage of the interface cases
=================================

The cases of the interface document are covered as listed below.

.. table:: Interface cases

   ===============================================  ======================================
   Case                                             Runs
   ===============================================  ======================================
   Beat without ``pix_first`` while idle            stream, sweep runs
   ``pix_first`` inside a tile                      stream
   ``pix_first`` and ``pix_last`` on one beat       scenes
   ``pix_last`` before the last beat of a row       stream
   Beat during a flush                              every run (flush check)
   Detector disabled while idle                     stream, core_reset, sweep runs
   Detector disabled inside a tile                  stream
   Pixel of value 0                                 scenes, workload
   ``ring_load`` while a transfer is open           config, ring
   ``ring_load`` held high for several cycles       ring
   Load while the detector is idle                  every run
   Load during a tile                               config, ring_reset, core_reset
   Ring input before the ring reset releases        ring, ring_reset
   Core reset alone                                 core_reset, sweep_core
   Ring reset alone                                 ring_reset, sweep_ring
   Both resets at their minimum length              sweep_both
   Transfers just after ``rst_n`` falls             core_reset
   Core reset with ``test_mode`` at 1               scan_clock
   ===============================================  ======================================

7 Readings of the documents
===========================

The model and the testbench take the readings below where the documents
leave room.

- A pixel of value 0 or 1 has log-intensity 102 (LC[0]), as the formula of
  the specification, section 2.1, gives. Pixels outside the tile, in rows
  at or beyond *H* and in columns outside the row, count as log-intensity 0.
  The zero pixels that complete a row are inside the tile.
- A load is copied whenever no tile is in the solver section
  (specification, section 3.7), also while a tile is still in its first
  1,539 beats. A load in that part of a tile therefore applies to that
  tile.
- The first ring bit of a frame may be sampled at the third ring edge after
  ``ring_rst_n`` rises.
- Beats discarded while idle may be accepted more often than once a frame.

8 Not covered
=============

The cases below are not exercised by the runs.

- A tile of 4,095 rows without ``pix_last``, which takes about 4.2 million
  cycles.
- Scan shift, because the RTL has no chains and ties ``scan_out`` low. The
  chains are shifted by the scan shift simulation of section 9.3. The
  scan_clock run covers the reset bypass of ``test_mode``, and with
  ``WHITE_BOX`` the test enable of every clock gate.
- The ring reset with ``test_mode`` at 1.
- The time from a load to the copy while idle is not measured against the
  interface, section 4.2 (2 to 3 core cycles after the request rises). The
  runs allow 10 ring cycles.

9 Simulations of netlists and resets
====================================

Three scripts run short simulations beside the testbench. They run the
simulator in four states, from unknown register and memory contents, with
the kit's cell and memory models and without timing. Their command lines
are in the simulator's make include in ``tools/``. Each run writes its log
and exit status under ``build/verif/``, and a script passes only when the
exit status is 0, the run's pass line is printed and no line begins with
``ERROR``.

9.1 Known outputs after reset
-----------------------------

``scripts/reset_sim.sh [--rtl DIR] [+PLUSARG ...] [NETLIST]`` runs the
testbench ``reset_xcheck_tb`` (``tb/reset_xcheck_tb.sv``) on the RTL of
``design.json`` and on a netlist, by default the synthesized
``build/synth/lublin_cfar.v``. A missing netlist fails. ``--rtl`` puts
another folder in place of ``rtl/``, and plusargs go to the testbench.

The core outputs ``pix_ready``, ``rec_valid``, ``rec_first``, ``rec_last``
and ``scan_out[7:0]`` are judged at every falling ``clk`` edge from the
second rising edge at which ``rst_n`` is low. ``ring_dout`` and
``scan_out[8]`` are judged at every falling ``ring_clk`` edge from the
second rising edge at which ``ring_rst_n`` is low. An unknown or
high-impedance bit is an error, and the run ends at the twentieth error,
because a netlist run slows down badly once unknown values spread. The
testbench drives the steps below.

.. table:: Steps of the reset simulation

   ==========================  =====================================================================
   Step                        Drives
   ==========================  =====================================================================
   Power-up                    Both pins low from time 0. ``rst_n`` rises after 4 ``clk`` cycles
                               (``+core_low=N`` sets another count), ``ring_rst_n`` after 4 ring
                               cycles
   Idle                        200 cycles
   Traffic                     Frame A and its load, then a one-row tile of random pixels. Records
                               are taken whenever offered
   Core reset alone            4 cycles, after 200 records of the tile
   Ring reset alone            4 ring cycles, in the middle of a frame
   ==========================  =====================================================================

Every clock gate's latch starts unknown in this run, which stands for
either state, so the outputs judged in the first cycles after each reset
are known whatever state the gates hold. Each gate's enable is a
register that its domain's reset clears, or a term ANDed with one, so the
latch takes a known 0 in the first low phase of its clock after the reset
is asserted, well inside the reset's 4 cycles. Sign-off's gate-level runs of the full testbench start
from three random states and from all ones, with the latches among them.

9.2 Record traces of the two builds
-----------------------------------

The make target ``compare-traces`` runs one testbench run with ``+trace``
on the sky130 synthesized netlist (``make synth-sky130``) and on an SG13G2
netlist, and compares the two traces with ``scripts/compare_traces.py``. Its
settings are listed below.

.. table:: Trace comparison settings

   =================  ================================  ===============================================
   Variable           Default                           Use
   =================  ================================  ===============================================
   ``TRACE_NETLIST``  ``build/synth/lublin_cfar.v``     SG13G2 netlist, the routed one once it exists
   ``TRACE_RUN``      ``scenes``                        Testbench run
   ``SIM_SEED``       1                                 Seed of both runs
   =================  ================================  ===============================================

The scenes run is the shorter of the two runs whose tiles have 25 rows or
more, so its records include cells whose window lies wholly inside the
tile. The sky130 SRAM model prints every access unless its ``VERBOSE``
parameter is 0, so a copy under ``build/verif/models/`` is edited for the
run.

The comparison fails on a missing or nonzero exit status, a missing
``BENCH PASS``, any ``BENCH FAIL`` or ``ERROR`` line, an empty trace, a
trace whose length differs from the testbench's count of checked records
or whose last record is not the last of a tile, and on any record that
differs. It prints the first ten differences with their tile and position.

9.3 Scan shift
--------------

``scripts/scan_shift_sim.sh [NETLIST [CHAIN_REPORT]]`` runs the testbench
``scan_shift_tb`` (``tb/scan_shift_tb.sv``) on a stitched netlist. By
default the netlist is written by the router from the placed database
(``build/verif/scan/3_place.v``), and the report is the stitch's own
``scan_chains.rpt`` in the flow's reports. The report must list chains 0 to
8, and their lengths are passed to the testbench.

With ``scan_en`` and ``test_mode`` at 1 and both reset pins high, both
clocks run at the shift period of 40 ns. Chains 0 to 7 shift on ``clk`` and
chain 8 on ``ring_clk``, all side by side. Each chain is first filled with
zeros for the longest length plus 16 shifts. A pattern of the longest length
plus 256 bits follows, a one and then random bits. At shift *k* of the
pattern, ``scan_out`` must be 0 for *k* below the chain's length *L* and
bit *k* - *L* of the pattern from then on. The measured length is the shift
at which the first one appears, and it must equal the report's.

9.4 Results
-----------

The results below were taken on the netlists of run 09 (release build of
commit ``b24d068``), at four threads. Run 06 gave the same outcomes.

.. table:: Results of the scripts, run 09

   ========================================  =======================================================
   Script and input                          Outcome
   ========================================  =======================================================
   Reset simulation, RTL                     Pass, 17,391 core and 2,958 ring cycles checked
   Reset simulation, synthesized netlist     Pass
   Reset simulation, placed and routed       Pass
   Traces, sky130 and routed SG13G2          Match, 43,008 records in 5 tiles
   Scan shift, placed and routed netlists    Pass, chains of 1,088 (chains 2 and 6 1,089) and 659
   ========================================  =======================================================

Earlier netlists failed the reset simulation at the minimum reset lengths,
while the power-up order of the interface document was not yet written.
The core reset was then released about 40 ns before the ring reset acted,
so the core's request synchronizer sampled the ring's request before it
was reset, and the core copied the update registers, which no reset
clears. The configuration and ``pix_ready`` stayed unknown until the first
load. The RTL hides this, because an unknown copy enable keeps the reset
values there. Released after 8 ``clk`` cycles, the core samples a request
that is already reset. Chains that ended on registers without a reset also
left ``scan_out`` unknown after the core reset. The stitch now ends every
chain on a register with a reset (integration notes, section 5.1).

10 Mutants that reach no output
===============================

Four survivors of the sign-off mutant check can change no output, for the
reasons below, which rest on reading the RTL and not on a formal proof. Each
was applied by hand to a copy of the RTL and simulated in every run of the
testbench, and every record trace equalled that of the RTL. The scenes,
core_reset and sweep_both runs were also repeated from four random start
states with the same result. A fifth survivor, the inverted load enable of
the edge flag in the window unit, gives the flags of the next beat to the
last three columns of a beat, and the last tile of the scenes run catches
it with 12 wrong decisions.

.. table:: Survivors without effect at the ports

   ===========================================  =============================================================
   Mutant                                       Reason
   ===========================================  =============================================================
   ``output_valid`` of the window unit without  During reset it takes ``accumulate_valid``, which is reset, at
   reset                                        the first clock edge. Until then it only enables the loads of
                                                ``cell_s1``, ``cell_s2`` and ``cell_l``, and every cell that
                                                reaches a lane loads them again. Its flags are reset
   ``beat_guard_active`` of the intake held at  It differs only in the 8 beats of groups 0 and 1 of
   1 (survivor 103)                             processing row 0. Those beats skip the line-store reads of
                                                the guard rows, which then return 0, and the guard update
                                                writes back the word it read, so columns 504 to 511 keep
                                                every bit that is read. The changed guard sums reach only
                                                the accumulator of the row before the tile, which the
                                                takeover at group 3 replaces, and the window cells of those
                                                beats, which carry no valid bit
   ``stage3_valid`` of a solver lane held at 1  The lane clock then never stops. A stopped lane holds no valid
   in the clock gate enable                     bit, its context entries are written only on entry, and the
                                                threshold unit takes lane results only with their valid bit,
                                                so the extra edges change nothing that is read. The idle
                                                counts of the scan_clock run with ``WHITE_BOX`` catch it
   Test enable of a lane clock gate inverted    In functional mode the gate is open all the time, which is
                                                the case above. With ``scan_en`` at 1 the gate follows the
                                                lane, which no port of the RTL shows, because its scan
                                                outputs are tied low. The scan_clock run with ``WHITE_BOX``
                                                catches it, in the simulator target of section 4.1
   ===========================================  =============================================================

Survivor 103 is also simulated beside the unchanged RTL by the testbench
``tb/side_by_side_tb.sv``. It drives both copies with the same inputs and
compares every output port at every falling ``clk`` edge, and ``ring_dout``
also at every falling ``ring_clk`` edge, from the first edge after each
reset has acted. ``make -j 4 side-by-side``, which is not part of CI, writes
the mutant copy into ``build/side_by_side/`` with
``scripts/mutant_copy.py`` and then runs 12 seeds of 800,000 ``clk``
cycles, each on one thread. The script renames the modules of the copy and
stops unless the edited line is found exactly once. The stimulus holds random tiles of 1 to
48 rows, early ``pix_last``, bursty ``pix_valid`` and ``rec_ready``, idle
junk beats, back-to-back tiles, core resets in mid-tile and mid-flush, ring
resets, and frames of ``configs.hex`` or random frames. Seeds 1 to 6 start
every register and memory at 0 and seeds 7 to 12 at random values. Both
copies get the same memory words, and the registers of each copy are drawn
separately. A seed fails at the first port that differs, when no record
is transferred, and when the ``beat_guard_active`` registers of the two
copies never differ, because the stimulus then did not reach the mutant.

The run of ``make -j 4 side-by-side`` at commit ``348a80c``, whose RTL is
that of commit ``bc51179``, is summarized below (last line of its log:
``12 seeds, 9599988 cycles, 2126830 records``, ``SIDE BY SIDE PASS``). The
12 seeds took 19 min 24 s of wall time at four threads, 330 s to 469 s
each, beside layout runs on the other cores. An earlier run of the same
bench on a working tree at commit ``c96ed63`` gave the same figures.

.. table:: Side-by-side run of survivor 103

   ========  ======  =====  =========  =========  ======================  ==========
   Seeds     Start   Tiles  Cycles     Records    ``beat_guard_active``   Ports that
                                                  differing, cycles       differed
   ========  ======  =====  =========  =========  ======================  ==========
   1 to 6    0       108    4,799,994  1,073,401  2,304                   None
   7 to 12   Random  102    4,799,994  1,053,429  2,416                   None
   ========  ======  =====  =========  =========  ======================  ==========

Of the 210 tiles, 75 ended with an early ``pix_last`` and 66 followed the
tile before without a gap. Core resets cut 35 tiles during intake and 41
during the flush, and 17 ring resets and 366 frames took place. No port
differed once the reset had acted. With ``SIDE_BY_SIDE_MUTANT=guard_low``,
which holds ``beat_guard_active`` at 0, both seeds tried fail at the first
record of the first tile (seed 1 at cycle 14,438, ``rec_data``). The target
was also seen to fail with a simulator that cannot start and with runs too
short to reach the mutant or to transfer a record, and the copy script
stopped on an intake file with the edited line changed and with it doubled.
Because survivor 103 reaches no output, no directed run can catch it, and
none was added.

The last two mutants were applied by hand to a copy of the RTL and run in
the simulator with ``WHITE_BOX``. With the test enable of lane 0 inverted,
the scan_clock run failed, because lane 0 passed none of 512 ``clk``
edges with ``scan_en`` at 1 and all 512 while idle. With ``stage3_valid``
held at 1 in the enable of every lane, every lane clock passed all 512
edges while idle. Without ``WHITE_BOX`` the run passes with either mutant.

The sign-off mutant check still counts the inverted test enable as a
survivor. It builds the testbench without ``WHITE_BOX``, and it could not
build it with the macro, because it simulates the RTL flattened, with every
internal net renamed. With the macro defined in a scratch copy, its build
stopped at the first reference (``Can't find definition of 'u_solve'``),
and the sign-off design check failed the testbench for reaching inside the
design. On the working tree the mutant check catches 29 of 30 mutants over
all modules and 18 of 20 in control logic, as before the scan_clock run was
added. Its survivors are the test enable of lane 0, the missing reset of
``output_valid`` and ``beat_guard_active`` set on every issue.

11 Clock report
===============

``scripts/clock_report.tcl`` reads the routed DEF and its parasitics at
one corner, propagates the clocks through the built tree and measures, for
each clock, the earliest, mean and latest arrival at the registers' clock
pins, macros and clock gates aside. The spread from the earliest early
arrival to the latest late one is given as the skew, so it reads wider
than the sign-off skew. For each SRAM it then checks that the macro's clock
arrives no later than the clock of its earliest read-data register, the
rule of the specification, section 5.3. The report fails when a clock has
no register, when no insertion delay is found, or when a macro's clock is
late. With each macro's lead it gives the routed length of the net at the
macro's clock pin and the slew there, and a clock net without a routed wire
fails it. ``make clock-report`` runs it at the slow, typical and fast
corners. On the layout of run 03 it fails for line store 1, whose clock is
0.113 ns late at the slow corner. Runs 06 and 09, with the planned SRAM
branch of the specification, section 4.1, pass at all three corners.

For each clock gate the report then follows the gated net through the
buffers and inverters of its branch to the register clock pins. It lists
the number of registers, the distance from the gate to their centre and to
the farthest of them, the clock arrival at the gate and the mean arrival
at its registers, and the setup and hold slack at the gate's enable pin
at that corner. A last line gives the mean arrival of the gated registers
against that of the registers on the free tree. A gate that drives no
register fails the report, as it did on a copy of a routed DEF with the
clock output of one FIFO entry's gate disconnected.

12 Equivalence
==============

``make equivalence`` proves the synthesized netlist equal to the RTL, and
``make equivalence-layout`` a netlist of the layout. The proof leaves the
unknown values of the RTL free, so a netlist must agree with every value
that they could take. The reference written from the RTL may therefore hold
no unknown value, undriven net, high impedance or full or parallel case,
and the make step fails before the proof when the reference findings
report one. The settings are listed in ``tools/README.rst``, section 4.

The frozen RTL gave three such places. The head read of the output FIFO
was unknown for a read index past its 36 entries, and the set-and-clear
flip-flops of the configuration request and acknowledge had an unknown
default. The change of the specification, section 7.1, removes them. The
proofs below were run against the changed RTL at four threads, and the
wall time covers the whole make step.

.. table:: Equivalence results

   ================================================  =========  ==========================================
   Netlist                                           Wall time  Outcome
   ================================================  =========  ==========================================
   Synthesized from the changed RTL                  13 s       Equivalent, exit code 0
   Synthesized from the frozen RTL                   12 s       Equivalent, exit code 0
   Routed netlist of run 04 (``6_final.v``)          13 s       Equivalent, exit code 0
   Synthesized from the RTL with the fault           88 s       No answer, exit code 2, so the step fails
   ``lane_results_collide.patch``
   ================================================  =========  ==========================================

The routed netlist of the compact outline, stitched and repaired by its
own layout, was proved equal to the RTL of release 1.3 in the same way
(``make OUTLINE=compact equivalence-layout`` with the routed netlist named
as the layout netlist, working tree of run 13S, exit code 0), besides the
equivalence check of its sign-off.

The routed netlist of the one compact die (release 1.5) is proved by its
own ``make signoff`` (``equivalence-layout``, which for
``OUTLINE=compact GRADE=135`` takes the routed netlist by default). In the
release run, run 14 at commit ``52f99ae``, it was proved equivalent (exit code 0)
with ``scan_en`` held at 0.

With the frozen RTL as the reference, the make step stops before the proof
and prints the findings ``x MemRead in lublin_cfar`` and ``x Const in
lublin_cfar``. The netlist with the planted fault shows that the proof can
fail. It ends with no answer rather than a difference, which sign-off and
this make step both count as a failure.

13 Record traces against earlier releases
=========================================

Every change after a release must leave the record traces of every
testbench run equal to those of the release (release 1.2: commit
``2287ea9``, release 1.3: commit ``f7ea015``). ``make
release-traces`` unpacks the RTL, the design description and the case files
of ``RELEASE_COMMIT`` with ``git archive`` into ``build/release/HASH`` and
runs each run of ``design.json`` and ``square_tile`` with ``+trace`` on that
RTL and on the current RTL. Where ``RELEASE_TRACE_NETLIST`` names a netlist,
such as a routed ``6_final.v`` of either grade, the runs are repeated on it
(with ``GRADE=135`` its logs go to ``build/verif/release/netlist_135``).
Both builds run the testbench of the working tree, and the target fails at
once when it or the case files differ from those of the release commit.

The release traces depend on the commit alone, so they are kept under
``build/release/HASH/traces`` and reused. A release run that fails is kept
as ``RUN.failed.log`` and stops the target. Each candidate is compared run
by run with ``scripts/compare_traces.py``, which applies the checks of
section 9.2 to both logs of a run and prints a table of run, record count
and verdict. The target fails if any run of any candidate differs.

The results below were taken with ``make -j3 SIM_THREADS=1``, one simulator
thread a run, on the RTL and on a synthesized netlist of the current RTL.

.. table:: Release trace results

   ===========================================  ==========  ===================================
   Call                                         Wall time   Outcome
   ===========================================  ==========  ===================================
   RTL, release traces made                     44 s        13 runs equal
   RTL, release traces reused                   25 s        13 runs equal
   RTL and synthesized netlist, traces made     134 s       13 runs equal on each candidate
   RTL copy storing record bit 0 inverted       --          scenes and ring differ, exit code 2
   ===========================================  ==========  ===================================

The gated RTL of release 1.3 and the routed netlists of both grades of
run 12 give traces equal to those of release 1.2 in all 13 runs (262,144
records in square_tile, 43,008 in scenes).

From release 1.4 on, ``RELEASE_COMMIT`` is release 1.3 (``f7ea015``) unless
another is named, and with ``OUTLINE=compact`` the netlist logs go to
``build/verif/release/netlist_compact``. The current RTL and the routed
netlist of the compact outline give traces equal to those of release 1.3
in all 13 runs (working tree of run 13S).

The one compact die's ``make signoff`` runs ``make -j 4 release-traces``
with its routed netlist, whose logs go to
``build/verif/release/netlist_compact_135``. In run 14 (commit
``52f99ae``) the current RTL and that netlist gave traces equal to those
of release 1.3 in all 13 runs (``RELEASE TRACES MATCH``).

14 Load duty of the register banks
==================================

``make load-duty`` gives every register bank the fraction of clock cycles in
which it takes a new value, in the workload run, for release 1.2
(``build/power/load_duty_release.txt``) and for the current RTL
(``build/power/load_duty_current.txt``). A bank is a register that a module
loads on a clock edge, in one instance. An array counts once an entry and
once as a whole.

The run is simulated with ``scripts/load_duty.sv`` as a second top module,
which dumps every value change of the detector, arrays included, and marks
the measured window of the workload run (rows 20 to 27 of the long tile).
``scripts/load_duty.py`` reads the clocked registers of each module from
the RTL, follows the instances through the dump and counts, for each bank,
the clock edges after which any bit has changed. Banks of the ring domain
count ring clock cycles. Both the whole run and the measured window are
given. A load of the value already held is not seen, so every duty is a
lower bound of the load duty. The dump takes about 0.8 GB and is deleted
once it has been read.

The release run gives 146,099 core clock cycles, 8,192 of them in the
window, and 535 banks with 9,454 flip-flops. The banks agree by name with
the registers of the synthesized netlist, which holds 9,365. The other 89
bits lie in 14 banks whose unread bits synthesis removes, such as SRAM
read-data and product bits. The largest banks are listed below.

.. table:: Load duty of the largest banks, release 1.2

   =========================================  ======================  =====  ==========  ===========
   Instance                                   Bank                    Bits   Whole run   Window
   =========================================  ======================  =====  ==========  ===========
   ``u_record_out``                           ``entry``, all 36       2,376  0.364       0.500
   ``u_record_out``                           ``entry[n]``, each      66     0.010       0.014
   ``u_front.u_window``                       ``guard_history``       441    0.407       0.500
   ``u_ring``                                 ``chain``               326    1.000 ring  --
   ``u_ring``                                 ``held_frame``          326    0.000 ring  --
   ``u_config``                               ``cfg_table``           320    0.000       0.000
   ``u_solve.g_lane[n].u_lane``               ``context_trigamma``    100    0.091       0.125
   ``u_solve.g_lane[n].u_lane``               ``context_base``        88     0.091       0.125
   ``u_front.u_column_sums``                  ``guard_entering``      64     0.083       0.125
   =========================================  ======================  =====  ==========  ===========

On the gated RTL of release 1.3 the banks behind the new gates change in
no more cycles than their gates open. The stage 4 product of a lane falls
from 0.729 to 0.273 of the run, the lane result from 0.729 to 0.091, the
threshold's record data from 0.729 to 0.364 and the intake's pin data
from 0.270 to 0.086, while the FIFO entries and the window's guard history
keep their duties, since they loaded only when needed before.

15 Decision ECO
===============

Release 1.6 is verified on a patched copy under ``build/eco_decision/src``
(specification, section 12), made by ``make eco-sources`` from the frozen
files and the patches in ``eco/``. The frozen testbench and cases stay
those of the one die. The patched testbench reads the patched model's own
case folder, ``build/eco_decision/src/tests/cases/``, and fails a run
whose index is empty, so a missing folder cannot pass unread. Its twelve
sign-off runs are those of section 4. The scenes run ends with two
directed entries of 25 rows, under configurations A (EDGE_DECIDE 0) and B
(EDGE_DECIDE 1), whose earlier entries are those of release 1.5. Each
holds four cells whose pixel is chosen for an exact end of the band, and
the patched model asserts every hit.

.. table:: Directed band cells of the scenes run

   =====  ======  ======  ============  ========  ==========  ========
   Entry  Config  Cell    Row, column   Band end  lt          Decision
   =====  ======  ======  ============  ========  ==========  ========
   5      A       edge    12, 6         high      1,007,216   0
   5      A       inner   12, 192       low       893,614     1
   5      A       inner   12, 320       high      895,136     1
   5      A       edge    2, 448        low       946,976     0
   6      B       edge    12, 6         low       998,581     1
   6      B       inner   12, 192       low       848,767     1
   6      B       inner   12, 320       high      850,928     1
   6      B       edge    2, 448        high      1,009,840   1
   =====  ======  ======  ============  ========  ==========  ========

The two edge cells under A keep decision 0 by the edge rule, so six
records of the bench lie in the band. None of the 401,685 records of
release 1.5's thirteen runs does. The ECO's sign-off lists three faults, each
planted in the copy: the old rule, which fails the scenes run at the six
band records, and the two lane schedule faults of the frozen design.

.. table:: Checks of the decision ECO

   ===================================  ==========================================================
   Check                                Target
   ===================================  ==========================================================
   ``make eco-simulation``              every run of the patched testbench on the patched RTL
   ``make eco-trace-compare``           traces of the patched sky130 netlist equal to those of the
                                        routed ECO netlist (``ECO_TRACE_NETLIST``), every run
   ``make eco-band-traces``             traces against release 1.5 (the frozen RTL, testbench and
                                        cases) differ exactly in the records that the patched
                                        model lists in ``RUN_band.txt``, from 0 to 1, and in no
                                        other; with ``ECO_BAND_CANDIDATE=routed``, on the routed
                                        ECO netlist
   ===================================  ==========================================================

The band comparison (``scripts/compare_band_traces.py``) was seen to fail
on a trace with one flipped record, a band list with one entry removed, a
trace with one line removed, a missing band file and a garbled band line.
It cannot see a band record dropped together with its check in a new
entry, which release 1.5 never ran, but the testbench checks every record
of the new entries against the model.
