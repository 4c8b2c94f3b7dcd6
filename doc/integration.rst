=========================================
Lublin-CFAR integration notes
=========================================

:Level: ``lublin_cfar``

1 Block
=======

``lublin_cfar`` is a hard block on IHP SG13G2 with one core clock, one
configuration ring clock and nine scan chains. It holds ten SRAM macros in
two columns along its west and east edges, and its logic in the centre
spine and the north band. Signal wires use Metal2 to TopMetal1, and
Metal1 holds the rails and the cell pins. TopMetal2 is free for the chip
grid. The outline is derived in the specification from
the measured cell and macro area at 53% utilization, 1.2 wide per 1 tall.

The figures of these notes come from run 12, the release build of both
speed grades at commit ``f7ea015`` (release 1.3, with the clock gates of
the power recovery), and its sign-off, where no other run is named. Figures
named for runs 09 and 11 belong to release 1.2 and are kept where the
change does not touch them. Section 9 gives what differs in the compact
outline of release 1.4, with figures from run 13, and section 10 the one
compact die of release 1.5, with figures from run 14. The
layout listing (``doc/layout_listing.rst``) gives every pin, supply strap,
scan chain and tied macro pin of that layout. It is generated from the
routed DEF by ``scripts/layout_listing.py``, which refuses a layout whose
pins, straps or chains differ from the pin order and the stitch report.
The compact outline has a listing of its own
(``doc/layout_listing_compact.rst``).

2 Pins
======

Signal pins lie on the north and west edges only, in the order of the
stream switch, which is kept in ``flow/pin_order.txt`` and read by the pin
script. The outline and the pin positions are set by script, so they do
not change between runs. Every pin is a shape 0.30 um wide and 1.50 um
deep that touches the die edge, on Metal2 at the north edge and on Metal3
at the west edge. Pins of a group are 6.72 um apart, two steps of a
3.36 um grid that is on track for both the 0.42 um and the 0.48 um pitch.
The centre of every pin is listed in the layout listing, section 1.

2.1 North edge
--------------

The stream groups are centred on the first and the third quarter of the
core width, and the core clock and reset on its middle.

.. table:: North edge, west to east

   =========  ===================================================================
   Group      Pins, west to east
   =========  ===================================================================
   pixel      ``pix_data[63]`` down to ``pix_data[0]``, ``pix_first``, ``pix_last``,
              ``pix_valid``, ``pix_ready``
   core       ``clk``, ``rst_n``, in the middle of the edge
   record     ``rec_ready``, ``rec_valid``, ``rec_first``, ``rec_last``,
              ``rec_data[0]`` up to ``rec_data[63]``
   =========  ===================================================================

2.2 West edge
-------------

The ring and scan pins are placed on the west edge, north to south, near
the ring unit at the west end of the north band. The ring group starts
about 20 um below the top of the core, and the scan group follows about
20 um below the ring group.

.. table:: West edge, north to south

   =======  ==================================================================================
   Group    Pins, north to south
   =======  ==================================================================================
   ring     ``ring_clk``, ``ring_rst_n``, ``ring_din``, ``ring_load``, ``ring_dout``,
            ``scan_in[8]``, ``scan_out[8]``
   scan     ``test_mode``, ``scan_en``, then ``scan_in[n]``, ``scan_out[n]`` for n = 0 to 7
   =======  ==================================================================================

3 Clocks and resets
===================

3.1 Clocks
----------

``clk`` and ``ring_clk`` are asynchronous in every mode. The chip must
deliver them at the frequencies below. The port budgets of section 3.2 are
counted from the mean arrival of each clock at the block's registers, so
the chip's clock tree should balance to the insertion delays listed, which
are the mean arrivals in the sign-off of run 12, one row for each grade.
The port registers of ``clk`` lie within 0.035 ns (117.5 MHz) and
0.059 ns (135 MHz) of that mean at the slow corner.

.. table:: Clocks

   ============  ==========  ==========  ====================================
   Clock         Functional  Scan shift  Insertion delay, slow / typ / fast
   ============  ==========  ==========  ====================================
   ``clk``       117.5 MHz   25 MHz      1.529 / 0.968 / 0.654 ns
   ``clk``       135 MHz     25 MHz      1.591 / 1.002 / 0.664 ns
   ``ring_clk``  20 MHz      25 MHz      1.130 / 0.719 / 0.483 ns (117.5 MHz layout)
   ``ring_clk``  20 MHz      25 MHz      0.927 / 0.598 / 0.416 ns (135 MHz layout)
   ============  ==========  ==========  ====================================

``ring_clk`` may stop between any two of its edges after power-up. An open
transfer completes once it runs again. A reset acts only while its clock
runs (section 3.3).

3.2 Port budgets
----------------

The chip's path to an input may take the input budget below, counted from
the launching clock edge at the block's mean arrival. The path from an
output to the chip's capturing register, setup included, may take the
output budget. Minimum delays are 0 ns, so an input must hold until the
mean arrival of the clock that samples it. In scan shift every port has a
budget of 10 ns, a quarter of the 40 ns period.

.. table:: Functional port budgets

   ============================================================  ============  =======  =======
   Ports                                                         Clock         Input    Output
   ============================================================  ============  =======  =======
   ``pix_valid``, ``pix_data``, ``pix_first``, ``pix_last``      ``clk``       3.4 ns   --
   ``rec_ready``                                                 ``clk``       3.4 ns   --
   ``pix_ready``                                                 ``clk``       --       3.8 ns
   ``rec_valid``, ``rec_data``, ``rec_first``, ``rec_last``      ``clk``       --       3.8 ns
   ``scan_in[7:0]``, ``scan_en``, ``test_mode``                  ``clk``       2.13 ns  --
   ``scan_out[7:0]``                                             ``clk``       --       2.13 ns
   ``ring_din``, ``ring_load``                                   ``ring_clk``  20 ns    --
   ``ring_dout``                                                 ``ring_clk``  --       20 ns
   ``scan_in[8]``                                                ``ring_clk``  12.5 ns  --
   ``scan_out[8]``                                               ``ring_clk``  --       12.5 ns
   ============================================================  ============  =======  =======

The scan ports' functional budgets of 2.13 ns are a quarter of the
8.51 ns period; at 135 MHz they are a quarter of 7.407 ns, 1.85 ns.

``rec_ready`` is the one stream input without a pin flip-flop. It loads
the output register directly, and its path is timed with the 3.4 ns
budget above. The reset pins are asynchronous and have no budget.

3.3 Resets and power-up
-----------------------

Both resets are asynchronous pins that the block asserts and releases
through two-flip-flop synchronizers on their own clocks. Assertion is
synchronized as well, so a reset acts only while its clock runs, at the
second rising edge after the pin falls. At power-up the outputs of a
domain are unknown until then. Each reset must be low for at least 4
cycles of its own clock, as the interface document, section 5, states. At
power-up the chip must keep the order below.

1. Start both clocks with both reset pins low.
2. Hold ``ring_rst_n`` low for at least 4 ``ring_clk`` cycles (200 ns at
   20 MHz). Hold ``rst_n`` low for at least 4 ``clk`` cycles, and until
   ``ring_rst_n`` has been low for those 4 ``ring_clk`` cycles. The
   releases may then come in either order.
3. Shift a configuration frame into the ring and load it (interface
   document, section 4), because the detector is disabled after a core
   reset.

The ring's update registers have no reset. A core that leaves its reset
before the ring reset has cleared the ring's request can copy unknown
update registers, which the four-state reset simulation of the
synthesized netlist shows (Lublin-CFAR verification, section 9.4).

4 Power
=======

The supplies are VDD and VSS, both at 1.2 V nominal. The block's supply
pins are its vertical TopMetal1 straps, 4 um wide, one pair every 75.6 um,
which run over almost the whole height of the die. Their positions are
listed in the layout listing, section 2. Nothing of the block lies on
TopMetal2.

The chip grid is expected to run horizontal TopMetal2 straps over the
block and to join each TopMetal1 strap of its net where it crosses. The
static drop limit of 2.5% per rail is the block's own share, measured with
ideal supplies at those crossings for the chip grid below.
``scripts/power_sources.py`` writes these feed points for the sign-off
configuration, from the pitch and offsets set at its head.

.. table:: Chip grid assumed by the drop analysis

   ===========  ==========  ==================================  ===========
   Net          Layer       Straps, y from the south die edge   Feed points
   ===========  ==========  ==================================  ===========
   VDD          TopMetal2   25 um plus multiples of 100 um      570
   VSS          TopMetal2   75 um plus multiples of 100 um      570
   ===========  ==========  ==================================  ===========

The drop of run 09 was found on the activity of the workload run at the
typical corner, where the block draws 86.8 mW. The results are listed
below.

.. table:: Static drop of run 09

   ====  ================  ==================
   Net   Worst drop        Limit
   ====  ================  ==================
   VDD   0.631 mV, 0.053%  30 mV, 2.5%
   VSS   0.654 mV, 0.055%  30 mV, 2.5%
   ====  ================  ==================

The chip grid's own drop comes on top of these figures and is the chip's
to budget. A chip grid with another pitch or fewer crossings needs the
analysis repeated with its own feed points.

5 Scan
======

5.1 Chains
----------

Every flip-flop outside the macros is a scan flip-flop, and the chains are
stitched by location after placement. Chains never mix clock domains, so
no lockup latch is needed. Chains 0 to 7 run on ``clk`` and chain 8 on
``ring_clk``. No chain ends on the first stage of a synchronizer, and each
ends on a flip-flop with a reset, so its output is known after reset. No
chain output is inverted. The chain lengths of the layout of run 09 are
listed below, from the stitch report (``scan_chains.rpt``). The layout
listing, section 3, gives the first and the last register of each chain
as traced in the routed DEF, where every length equals the report's.

.. table:: Scan chains

   =====  ==========  ======
   Chain  Clock       Length
   =====  ==========  ======
   0      clk         1,088
   1      clk         1,088
   2      clk         1,089
   3      clk         1,088
   4      clk         1,088
   5      clk         1,088
   6      clk         1,089
   7      clk         1,088
   8      ring_clk    659
   =====  ==========  ======

The scan structure follows the full-scan approach of the survey of design
for diagnosability (Zech, "Über Möglichkeiten diagnosefreundlichen
Schaltungsentwurfs", 1982, section 3.5), with edge-triggered mux-scan
flip-flops in place of level-sensitive latches. The macros are not in the
chains, and their BIST ports are tied inactive.

5.2 Test mode and scan enable
-----------------------------

``test_mode`` and ``scan_en`` select the modes below. Only the functional
and the shift mode have constraints and are signed off.

.. table:: Modes

   ==========  =============  ===========  ===========================  ==================  ===================
   Mode        ``test_mode``  ``scan_en``  Clocks                       Resets              Clock gates
   ==========  =============  ===========  ===========================  ==================  ===================
   Functional  0              0            117.5 MHz and 20 MHz         through the         follow their
                                                                        synchronizers       enables
   Shift       1              1            both 25 MHz                  straight from the   held open
                                                                        pins, held high
   Capture     1              0            pulses from the tester       straight from the   follow their
                                                                        pins                enables
   ==========  =============  ===========  ===========================  ==================  ===================

A test starts with ``test_mode`` at 1, and ``test_mode`` stays at 1 through
every shift and capture. With ``test_mode`` at 1 the reset pins drive the
asynchronous resets of the flip-flops directly, so both must be held high
while the chains shift, or every flip-flop with a reset is cleared.
``scan_en`` at 1 selects the scan input of every flip-flop and holds every
clock gate open, so each flip-flop of a chain takes every shift edge. All
nine chains shift side by side, chains 0 to 7 on ``clk`` and chain 8 on
``ring_clk``, and the first bit of a pattern appears on ``scan_out[n]``
after as many shifts as chain *n* is long. For a capture ``scan_en`` falls
to 0 and the clocks are pulsed, then ``scan_en`` returns to 1 for the next
shift.

The reset synchronizers are in the chains, so their content after a test is
arbitrary. To leave test mode, the chip must hold both reset pins low with
``scan_en`` at 0 and ``test_mode`` still at 1 for at least 4 cycles of each
clock, so that the synchronizers fill with the reset, then set
``test_mode`` to 0 and release the resets as at power-up (section 3.3).
Switching ``test_mode`` while a reset pin is high hands that reset to the
arbitrary content of its synchronizer. The macros
are clocked by ``clk`` through every shift, and their enables and addresses
come from scan flip-flops, so the memories are read and written at random
while the chains shift. Their contents are lost, and the read-data
registers behind them capture values that test generation must treat as
unknown.

5.3 Macro BIST pins
-------------------

Each SRAM macro has a BIST port beside its functional port. The block does
not use it, and none of its pins reaches the block's boundary. The
wrappers tie the macro inputs as listed below, and every tied pin is driven
by a tie cell of its own. The layout listing, section 4, counts them.

.. table:: Tied macro inputs

   ==================================================  ========  ===========================================
   Pins                                                Value     Effect
   ==================================================  ========  ===========================================
   ``A_BIST_EN``                                       0         the macro takes its functional port
   every other ``A_BIST_*`` input                      0         BIST port idle
   ``A_BM``                                            all 1     every bit of a word is written
   ``A_DLY``                                           1         internal timing as the kit recommends
   ``A_DIN`` bits above each sum field                 0         the column sums and the column delay store
                                                                 fields narrower than 32 bits
   ==================================================  ========  ===========================================

The memories can therefore be tested only through the functional port,
by the functional logic, and no memory test is part of this block.

6 Hand-off views
================

The hand-off views are built into ``build/handoff/``. ``make handoff`` runs
the layout flow through GDS and then builds them, and ``make
handoff-views`` builds them from a results folder that is already there,
named by ``HANDOFF_FROM`` (the base run by default), into the folder named
by ``HANDOFF``. ``make handoff-check`` reads every view back as the chip
would and writes ``check.txt`` beside them. Its results for the layout of
run 09 are given in the run record ``runs/09_release.rst``, those of run
06 in ``runs/06_signoff.rst``, and those of
run 04 in ``runs/handoff_views.rst``.

6.1 Views
---------

Every view belongs to one routed layout. The files and the corner of
each are listed below.

.. table:: Hand-off views

   =============================  =====================================================  ====================================
   File                           Content                                                Corner
   =============================  =====================================================  ====================================
   ``lublin_cfar.gds``            layout with the SRAM macros merged                     --
   ``lublin_cfar.lef``            abstract with pins, obstructions on Metal1 to          --
                                  TopMetal1, nothing on TopMetal2
   ``lublin_cfar.v``              routed netlist                                         --
   ``lublin_cfar_pg.v``           routed netlist with VDD and VSS, fill cells and        --
                                  antenna diodes
   ``lublin_cfar.spef``           parasitics of the routed layout                        the one RC corner of the kit's
                                                                                         extraction rules
   ``lublin_cfar_func.sdc``       functional constraints                                 --
   ``lublin_cfar_shift.sdc``      scan shift constraints                                 --
   ``lublin_cfar_slow.lib``       timing model, functional mode                          slow cells, 1.08 V, 125 C
   ``lublin_cfar_typ.lib``        timing model, functional mode                          typical cells, 1.20 V, 25 C
   ``lublin_cfar_fast.lib``       timing model, functional mode                          fast cells, 1.32 V, -40 C
   ``lublin_cfar_sky130.v``       sky130 reference netlist of the same RTL               --
   ``lublin_cfar_traces.txt``     record traces of the reference against the routed      --
                                  netlist
   ``pin_order.txt``              pin order of section 2                                 --
   =============================  =====================================================  ====================================

The constraints are those of ``flow/constraints/``, with the port budgets
resolved against the clock arrival of this layout. Each port delay
therefore names a reference register near the mean arrival, as section 3.2
describes. The port drive (``sg13g2_buf_4``) is kept without a library
name, so that the constraints read at every corner. At the fast corner
the SRAM macros are timed at -55 C, the fast corner of their own views.

6.2 Corners
-----------

The kit's extraction rules have one RC corner, so one SPEF is handed over.
The three models differ only in their cell corner. Each was written in a
session that loaded only that corner's cell and SRAM libraries, on the
handed SPEF and the functional constraints without the port drive, which
would otherwise add the clock port's driver to every arc. A model of the
shift mode is not written. Scan shift is timed from the netlist, the SPEF
and ``lublin_cfar_shift.sdc``. The use of each model is given below.

.. table:: Use of the timing models

   ========================  =============================================
   Model                     Use
   ========================  =============================================
   ``lublin_cfar_slow.lib``  setup of the ports, both clocks
   ``lublin_cfar_fast.lib``  hold of the ports, both clocks
   ``lublin_cfar_typ.lib``   power and typical timing
   ========================  =============================================

Sign-off extracts the layout itself, with the same rules, and scales
every capacitance by 1.12 at the slow corner and by 0.88 at the fast one.
It leaves out the metal fill, whose coupling the handed SPEF carries. The
handed SPEF is one nominal extraction with the technology LEF's via
resistance and the extraction engine that agrees with sign-off's
(tools/README.rst, section 6), and carries no scaling factor. In run 11
its total capacitance (512.1 pF at 117.5 MHz, 501.4 pF at 135 MHz) lies
within sign-off's spread, and the slacks it gives lie within sign-off's
spread on every held row: at the slow corner +1.259 against +1.223 ns of
setup (117.5 MHz) and +0.294 against +0.283 ns (135 MHz), at the fast one
+0.050 against +0.034 ns and +0.054 against +0.029 ns of hold. Fill costs
the worst path 38 ps and 29 ps of setup (runs/10_speed_grade.rst, section
3). A chip that wants sign-off's guard band must add it itself.

6.3 Timing with the models
--------------------------

The setup and hold constraints of the inputs already hold the block's own
on-chip variation, 0.95 early and 1.05 late. The clock-to-output arcs hold
none. The block's instance must therefore be timed with the same derates
on cell and net delays as the block's constraints set, and with no derate
on timing checks (``-cell_check``). Timed so, the models gave the block's
own port slacks within 3 ps at all three corners (runs 04 and 06). Clock
uncertainty is not in the models, so the chip's own applies. Every arc is
referred to the block's clock pin and includes the block's clock tree,
whose earliest and latest register arrivals the models give as clock tree
paths.

``rst_n`` and ``ring_rst_n`` are bounded in the block by one period of
their clock (8.51 ns and 50 ns) without clock latency. The models turn
these bounds into setup checks against the clock pin, which credit the
pin's path with the block's clock tree latency, and are looser than the
block's own bound by 0.3 to 1.3 ns. The chip must not time these two pins by the
models. Their path to the first synchronizer stage takes at most 0.47 ns
at the slow corner, setup included (run 04), and the chip's own bound must
leave that time to it.

6.4 Read-back check
-------------------

``make handoff-check`` fails on a missing or unreadable view and on any
comparison outside its margin. The comparisons are listed below.

.. table:: Read-back of the views

   =============================  ==========================================  ===================================
   View                           Compared with                               Margin
   =============================  ==========================================  ===================================
   GDS                            die outline, port labels, TopMetal2 empty   0.001 um
   LEF                            die outline, ``pin_order.txt`` (edge and    0.001 um
                                  order), supply straps, obstruction layers
   netlist with supply pins       netlist, supply pins of every instance      exact
   sky130 reference               ports of the routed netlist                 exact
   timing models                  port slacks of the block at the same        0.010 ns
                                  corner
   netlist, SPEF and constraints  sign-off, on sign-off's own parasitics      0.005 ns
   netlist, SPEF and constraints  sign-off's spread of parasitics             0.005 ns outside it
   =============================  ==========================================  ===================================

The models are compared port by port. Each port gets a delay of 0 from
the edge of its own clock at the pin and the 10 fF load of the
constraints, in a session of the block (netlist, SPEF, constraints) and in
a session of the model in a wrapper. A model is exact at its table points
and linear between them. Its load axis starts at the pin's own
capacitance (1 to 67 fF), and the 10 fF of the constraints falls in the
first step, up to 23 to 180 fF, over which a port's delay rises by up to
0.68 ns at the slow corner. The largest difference found was 2.3 ps in
run 04, 1.4 ps in run 06 and 1.8 ps in run 09. The margin of 0.010 ns is four times that, and less than a third
of the 0.034 ns by which a 5% derate moves the shortest clock-to-output
arc (0.67 ns at the fast corner), the smallest fault that the comparison
must show.

The netlist, SPEF and constraints are timed at the slow and fast corners
in both modes, one corner a session. On sign-off's own parasitics they
must give sign-off's worst slacks within 0.005 ns, which leaves room only
for the reference register of the port budgets, chosen afresh by each
timing session among registers that arrive within a few ps of each other.
On the handed SPEF the slacks must lie between those that sign-off's own
extraction gives at its two ends (scaled by 0.88 and by 1.12) at the same
cell corner, within 0.005 ns, so the handed parasitics stay inside the
spread that sign-off allows for its extraction. Both comparisons hold for
setup at the slow corner and hold at the fast one, where the block closes.
Setup at the fast corner and hold at the slow one are listed but not held
to them, because one reference register serves the input budgets at every
corner and the handed SPEF carries the metal fill. In run 06 these rows
differed by up to 6.5 ps on sign-off's parasitics (fast setup, an input
path) and lay up to 12.5 ps outside the spread (slow hold).

7 Electromigration
==================

The limits are the average currents of the kit's process specification
(section 2.15), which hold for 11 years at 105 C. The specification gives
the via limits per via, so a cut carries 0.4 mA on Via1 to Via4, 1.4 mA
on TopVia1 and 10 mA on TopVia2. The technology LEF holds the same numbers
in a field that means mA per um2 of cut, which would allow a 0.19 um cut
only 14 uA, and the checks use the specification's reading. A wire may
carry 1 mA per um of width on Metal1, 2 mA on Metal2 to Metal5, 15 mA on
TopMetal1 and 16 mA on TopMetal2, with at least 0.36 mA on a narrow Metal1
and 0.6 mA on a narrow Metal2 to Metal5 line.

The supply grid was checked with the flow's grid analysis on each routed
layout, with the workload activity of the grade's sign-off at the typical
corner and the feed points of section 4. A signal net reverses its current
every cycle, and the specification gives no RMS or peak limit, so each
clock net and the 200 signal nets with the most switched charge were held
to the average limit with the current of one direction, C x V x f x
activity, through the narrowest wire and the via with the fewest cuts of
each layer that the net uses. ``make em-grid`` and ``make em-signal`` run
both checks, and the worst elements are listed in
``runs/12_power_recovery.rst`` (run 11's in ``runs/11_release.rst``).

.. table:: Electromigration of run 12, worst element against its limit

   ==========  =======================================  ======  ===================================  ======
   Grade       Supply grid                              Margin  Clock and signal nets                Margin
   ==========  =======================================  ======  ===================================  ======
   117.5 MHz   VDD Metal1, 0.26 um, 0.043 of 0.36 mA    8.4     clock net, one Via4 cut,             11.2
                                                                0.036 of 0.4 mA
   135 MHz     VDD Metal1, 0.44 um, 0.047 of 0.44 mA    9.4     clock net, one Via4 cut,             9.6
                                                                0.042 of 0.4 mA
   ==========  =======================================  ======  ===================================  ======

In run 11 the longest SRAM clock net of the 135 MHz layout (663 um)
carried 0.017 mA, 4% of one cut's limit. The power was taken at the typical corner and
1.2 V, and at 1.32 V the currents are about 10 to 20% higher, which the
margins cover. Contacts inside the cells were not checked.

The SG13G2 Process Specification (Rev. 1.2) states its limits for 11 years
at 105 C only, while the block is timed at 125 C. Neither section 2.15 nor
the note on how the limits were measured (Attachment A, item A.v) gives a
derating, an activation energy or limits for another temperature or
lifetime. The note names 125 C only for a different process (SG13RH,
20 years). The checks therefore keep the 105 C limits, and their margin
has to cover the difference.

That difference can only be estimated. Black's equation with an assumed
activation energy of 0.9 eV, a usual value for aluminium lines and not one
given by the specification, makes a line at its 105 C limit fail four
times sooner at 125 C (after about 2.7 years instead of 11). To keep
11 years at 125 C, the limits are scaled by 0.50 with a current exponent
of 2 and by 0.25 with an exponent of 1. The table below gives the worst
ratios of run 12 against the 105 C limits and against both estimates.

.. table:: Worst element against the 105 C limits and the estimated 125 C limits, 11 years

   ==========  =====================  ======  ===================  ===================
   Grade       Check                  105 C   125 C, n = 2 (0.50)  125 C, n = 1 (0.25)
   ==========  =====================  ======  ===================  ===================
   117.5 MHz   Supply grid            0.119   0.24                 0.47
   117.5 MHz   Clock and signal nets  0.089   0.18                 0.36
   135 MHz     Supply grid            0.106   0.21                 0.42
   135 MHz     Clock and signal nets  0.105   0.21                 0.42
   ==========  =====================  ======  ===================  ===================

On the harsher estimate and with 20% more current at 1.32 V, the worst
element is still at 0.57 of its limit.

8 Known limitations
===================

The limitations below concern the chip. Each was either left unchecked or
is a property of the block that the chip must allow for.

- Only the functional and the shift mode are constrained and signed off.
  A capture with ``test_mode`` at 1 and ``scan_en`` at 0 has no
  constraints of its own.
- The chains exist only in the netlists after placement. The RTL ties
  ``scan_out`` low, so an RTL model of the block cannot shift. The chain
  order and lengths change whenever the block is placed again, and the
  layout listing must then be generated again.
- The macros have no test access from the block's pins, lose their
  contents in scan shift, and give unknown values at capture (section 5.2).
- The ring's update registers have no reset. The configuration is known
  only after the first load, and the power-up order of section 3.3 must be
  kept.
- The outputs of each domain are unknown from power-up until the second
  rising edge of its clock with its reset pin low.
- The drop figures are static and assume the chip grid of section 4.
  Dynamic drop was not checked, and electromigration only against average
  limits (section 7). The block places no Activ fill and leaves TopMetal2
  empty, so the global Activ and TopMetal2 density rules are the chip's.

9 Compact outline
=================

Release 1.4 is the 117.5 MHz block in the compact outline of the
specification, section 10, built with ``OUTLINE=compact`` from the same
synthesized netlist. Everything in sections 2 to 8 holds for it except
what this section lists. Its figures come from run 13, the release build
of commit ``77d761a``, and its own layout listing is
``doc/layout_listing_compact.rst``.

9.1 Outline and pins
--------------------

The die is 2,103.36 x 1,757.70 um (3,697,076 um2) and the core 2,083.20 x
1,735.02 um, with the margins of release 1.3. The LEF abstract carries
this outline. The pins keep their edges, layers, shape, pitch and order,
and only their positions move with the shorter edges, as the table below
gives for the first and last pin of each group.

.. table:: Pin positions of the compact outline (pin centres, um)

   =========  ==========  ===================  ===================
   Group      Edge        First pin            Last pin
   =========  ==========  ===================  ===================
   pixel      north       305.76, 1,756.95     756.00, 1,756.95
   core       north       1,048.32, 1,756.95   1,055.04, 1,756.95
   record     north       1,347.36, 1,756.95   1,797.60, 1,756.95
   ring       west        0.75, 1,727.04       0.75, 1,686.72
   scan       west        0.75, 1,666.56       0.75, 1,552.32
   =========  ==========  ===================  ===================

9.2 Supplies
------------

The grid is that of section 4, with 27 VDD and 28 VSS TopMetal1 straps.
The drop analysis assumes the same chip grid, TopMetal2 straps 100 um
apart for each net, which here gives 486 VDD and 476 VSS feed points
(``signoff/lublin_cfar_compact.sources.toml``, written by
``scripts/power_sources.py`` from the compact placement). The static drop
of run 13 is 0.56 mV (0.047%) at 52.28 mW in the workload.

9.3 What differs from release 1.3
---------------------------------

The table below lists every view and figure that the chip must take from
the compact outline's own hand-off and not from release 1.3.

.. table:: Compact outline against release 1.3

   ====================================  ===============================  ===============================
   Item                                  Release 1.3, 117.5 MHz (run 12)  Compact outline (run 13)
   ====================================  ===============================  ===============================
   Die                                   2,275.20 x 1,901.34 um           2,103.36 x 1,757.70 um
   Netlist after layout                  49,670 cells                     49,089 cells
   Scan chains                           9, lengths as in section 5.1     9, the same lengths, another order
   Feed points, VDD and VSS              570 and 570                      486 and 476
   Insertion delay of clk at slow        1.41 to 1.68 ns                  1.67 to 1.99 ns
   Port register skew                    0.035 ns                         0.093 ns
   Furthest read register from its pin   141 um                           97 um
   Least SRAM clock lead, slow/typ/fast  0.324/0.206/0.137 ns             0.323/0.205/0.138 ns
   Workload power                        52.86 mW                         52.28 mW
   ====================================  ===============================  ===============================

The chain order of the compact netlist is handed off as
``lublin_cfar_scan_chains.txt``, and a pattern set made for release 1.3
does not apply to it. The timing models, SPEF and constraints are written
from the compact layout in the same way as section 6 describes. The
135 MHz grade of release 1.4 exists only in the release 1.3 outline;
release 1.5 adds it in the compact outline (section 10).

9.4 Electromigration
--------------------

The checks of section 7 were run on the compact layout with its own
workload activity and feed points. The worst supply-grid element stands at
0.093 of its 105 C limit (VSS Metal1) and the worst clock or signal net at
0.099 (a clock net's single Via4 cut), against 0.119 and 0.089 in run 12.
On the harsher 125 C estimate of section 7 the worst element is at 0.40 of
its limit, and at 0.48 with 20% more current at 1.32 V.

10 One compact die
==================

Release 1.5 is the 135 MHz block in the compact outline of section 9,
built with ``OUTLINE=compact GRADE=135`` from the same synthesized netlist
and signed off at both grades on one routed database (specification,
section 11). A chip of either grade takes the same GDS, LEF, netlists,
SPEF, models and chain order from ``build/handoff_compact_135/``; only the
functional constraints differ. Everything in sections 2 to 9 holds for it
except what this section lists. Its figures come from run 14, the release
build of the one die (``runs/14_one_die.rst``), and its own layout listing
is ``doc/layout_listing_compact_135.rst``; its pins and supply straps are
those of the compact outline, and only its chains differ.

10.1 Constraints of each grade
------------------------------

.. table:: Constraints handed off with the one die

   ============================  ==================================================  =========================================
   File                          Use                                                 Source in the repository
   ============================  ==================================================  =========================================
   ``lublin_cfar_func_135.sdc``  functional mode of the 135 MHz chip, 7.407 ns       ``flow/constraints/lublin_cfar_func_135.sdc``
   ``lublin_cfar_func.sdc``      functional mode of the 117.5 MHz chip, 8.51 ns      ``flow/constraints/lublin_cfar_func.sdc``
   ``lublin_cfar_shift.sdc``     scan shift of both chips, 40 ns                     ``flow/constraints/lublin_cfar_shift.sdc``
   ============================  ==================================================  =========================================

The pixel, record and ring budgets in ns, the uncertainty and the
derates are the same in both functional files. The functional budget of
``scan_in[7:0]``, ``scan_en``, ``test_mode`` and ``scan_out[7:0]`` is a
quarter of the core period, as in release 1.3: 2.13 ns at 117.5 MHz and
1.85 ns at 135 MHz (section 3.2). The
clock-to-output and setup and hold arcs of the timing models do not
depend on these budgets and serve both grades. The models are written from the
135 MHz constraints. Only the bounds of ``rst_n`` and ``ring_rst_n`` in
the models follow the period, and the chip does not time these pins by
the models (section 6.3). The read-back of section 6.4 runs once against
each grade's sign-off, with that grade's functional constraints and the
shift constraints.

The handed SPEF of the one die is sign-off's nominal extraction
(``typ_1p20V_25C.spef`` of the 135 MHz sign-off), the parasitics on which
the die was signed off, and not the layout flow's extraction that the
other releases hand off. It therefore carries no metal fill. The layout
flow's extraction gave a slow setup slack 0.022 ns above sign-off's
spread in the read-back of the working tree, because it charges about 8%
more capacitance (509.8 against 471.4 pF) and puts the clock of a gated
read register later.

10.2 What differs from releases 1.3 and 1.4
-------------------------------------------

.. table:: One die against releases 1.3 and 1.4

   =====================================  ========================  ========================  ========================
   Item                                   Release 1.3, 135 MHz      Release 1.4, 117.5 MHz    One die, both grades
                                          (run 12)                  (run 13)                  (run 14)
   =====================================  ========================  ========================  ========================
   Die                                    2,275.20 x 1,901.34 um    2,103.36 x 1,757.70 um    2,103.36 x 1,757.70 um
   Netlist after layout                   50,187 cells              49,089 cells              53,692 cells
   Scan chains                            9                         9, another order          9, the same lengths,
                                                                                              another order
   Feed points, VDD and VSS               570 and 570               486 and 476               486 and 476
   Insertion delay of clk, slow           1.44 to 1.74 ns           1.67 to 1.99 ns           1.546 to 1.880 ns
   Mean arrival of clk, slow/typ/fast     1.591/1.002/0.664 ns      --                        1.694/1.074/0.732 ns
   Mean ring_clk arrival, slow/typ/fast   0.927/0.598/0.416 ns      --                        1.001/0.642/0.440 ns
   Port register skew                     0.059 ns                  0.093 ns                  0.077 ns
   Furthest read register from its pin    161 um                    97 um                     84 um
   Least SRAM clock lead, slow/typ/fast   0.361/0.226/0.148 ns      0.323/0.205/0.138 ns      0.288/0.176/0.091 ns
   Handed SPEF                            layout flow's             layout flow's             sign-off's nominal
   =====================================  ========================  ========================  ========================

The mean arrivals are those of the sign-off of run 14, on the handed
extraction, and the chip's clock tree should balance to them as section
3.1 describes. The insertion delay range comes from the project's clock
report on the layout flow's extraction. Every SRAM macro's clock leads its read registers
at all three corners. The 124 clock gates keep at least 2.338 ns of enable
setup at 135 MHz and 3.441 ns at 117.5 MHz at the slow corner, and
0.251 ns of enable hold at the fast corner. A pattern set made for release
1.3 or 1.4 does not apply to the one die's chain order.

10.3 Power and electromigration
-------------------------------

.. table:: Power of the one die by sign-off (typical corner)

   ===========  ==============  ===========  ===========
   Grade        Workload power  Target       Idle power
   ===========  ==============  ===========  ===========
   135 MHz      61.61 mW        89.5 mW      9.39 mW
   117.5 MHz    53.83 mW        78.0 mW      8.26 mW
   ===========  ==============  ===========  ===========

The static drop, with the 486 VDD and 476 VSS feed points of section
9.2, is 0.618 mV (0.052%, VSS) at 135 MHz and 0.538 mV (0.045%, VSS) at
117.5 MHz. The checks of section 7 were run with the workload activity of
each grade's sign-off. The worst supply-grid element stands at 0.125 of its
105 C limit at 135 MHz and 0.109 at 117.5 MHz (VSS Metal1), and the worst
clock or signal net at 0.123 and 0.107 (single Via4 cuts of clock nets).

11 Decision on the record's fields
==================================

Release 1.6 is the one die of section 10 with one change of function:
record bit 63 is decided on the record's own fields, so that a chip or
its software can recompute every decision as log_intensity >
4 · log_threshold (specification, sections 2.7 and 12). Only records in a
band narrower than 2^-10 of a log2 unit change, from 0 to 1. The change
is an ECO on release 1.5's routed database: 38 cells of the old
comparator are removed and 34 new cells are placed in its region, and no
other cell moves or changes size. Pins, pin order, outline, supplies,
clock tree, scan chains and their order, constraints of both grades and
modes, latencies and the ring frame are those of release 1.5, and the
views come from ``build/handoff_eco_decision/``.

.. table:: Decision rule of each release

   ==============  ============================================  ===============================
   Release         Decision bit                                  Recomputable from the record
   ==============  ============================================  ===============================
   1.0 to 1.5      16 · log_intensity > lt, unrounded            no, within the band
   1.6             16 · log_intensity > 64 · log_threshold       yes
   ==============  ============================================  ===============================

A chip that moves from release 1.5 to 1.6 takes the new GDS, netlists,
SPEF and timing models. The LEF abstract, the chain order, the pin order
and the constraints of both grades and both modes are the same files as
release 1.5's. Values in the timing models moved by at most 0.55 ps at
the slow corner, 0.34 ps at the typical and 0.21 ps at the fast one
(run 15 against run 14), on fewer than 300 table rows each. The sign-off
figures at both grades are those of release 1.5 (section 10), and the
read-back of the views passed against both ECO configurations.
