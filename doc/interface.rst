=========================================
Lublin-CFAR interface
=========================================

:Level: ``lublin_cfar``

1 Ports
=======

The block has one core clock domain (``clk``), one configuration ring domain
(``ring_clk``) and the scan ports. The table below lists every port. Inputs
other than ``rec_ready``, ``rst_n``, ``ring_rst_n``, ``scan_en`` and
``test_mode`` are captured by a flip-flop next to the pin, and every output is
driven from a flip-flop.

.. table:: Ports of ``lublin_cfar``

   ===============  =====  ======  ==========  ================================================
   Port             Dir    Width   Clock       Function
   ===============  =====  ======  ==========  ================================================
   ``clk``          in     1       --          Core clock, 117.5 MHz
   ``rst_n``        in     1       async       Core reset, active low
   ``pix_valid``    in     1       clk         Pixel beat valid
   ``pix_ready``    out    1       clk         Pixel beat accepted when high with ``pix_valid``
   ``pix_data``     in     64      clk         Four 16-bit pixels, pixel 0 in bits 15:0
   ``pix_first``    in     1       clk         First beat of a tile
   ``pix_last``     in     1       clk         Last beat of a tile
   ``rec_valid``    out    1       clk         Record valid
   ``rec_ready``    in     1       clk         Record accepted when high with ``rec_valid``
   ``rec_data``     out    64      clk         Detection record
   ``rec_first``    out    1       clk         First record of a tile
   ``rec_last``     out    1       clk         Last record of a tile
   ``ring_clk``     in     1       --          Configuration ring clock, 20 MHz
   ``ring_rst_n``   in     1       async       Ring reset, active low
   ``ring_din``     in     1       ring_clk    Ring serial data in
   ``ring_load``    in     1       ring_clk    Load request, one cycle after the last bit
   ``ring_dout``    out    1       ring_clk    Ring serial data out
   ``scan_en``      in     1       --          Scan shift enable, 0 in functional mode
   ``test_mode``    in     1       --          Test mode, 0 in functional mode
   ``scan_in``      in     9       clk/ring    Scan chain inputs, chain 8 on ``ring_clk``
   ``scan_out``     out    9       clk/ring    Scan chain outputs, tied low in the RTL
   ===============  =====  ======  ==========  ================================================

Every transfer on a stream takes place at a rising edge of ``clk`` at which
both valid and ready are high. A source must hold valid and its data until
the transfer. The block holds ``rec_valid``, ``rec_data``, ``rec_first`` and
``rec_last`` stable while ``rec_valid`` is high and ``rec_ready`` is low.

2 Pixel stream
==============

2.1 Tiles
---------

A tile is a sequence of rows of 512 pixels, sent in raster order as beats of
four pixels. A row takes 128 beats. Pixel *i* of a beat occupies bits
``16*i+15`` to ``16*i`` of ``pix_data`` and lies in column ``4*b+i`` of the
row, where *b* is the beat's index in the row. Pixels are unsigned 16-bit
intensities.

The first beat of a tile carries ``pix_first``. The last beat carries
``pix_last``. A tile holds 1 to 4,095 rows. A tile that reaches 4,095 rows
without ``pix_last`` is ended as if its 524,160th beat carried ``pix_last``.

2.2 Acceptance
--------------

Inside a tile, ``pix_ready`` is high in every second cycle while the
intake's holding register is free, no flush is running, and the output FIFO
has room for every record that can still arrive. It is never high in two
cycles in a row, because the input is registered at the pin. The intake passes at most one beat to the pipeline
every eight cycles, so inside a tile ``pix_ready`` is high in at most one
cycle of eight while the input is always valid. While idle and enabled, the
intake accepts a beat every second cycle under the same holding-register and
FIFO conditions, and discards it unless it carries ``pix_first``.

2.3 Outcomes at the pixel port
------------------------------

The table below gives the outcome of each case in which the stream does not
follow the tile format.

.. table:: Pixel stream cases

   ==============================================  ===============================================================
   Case                                            Outcome
   ==============================================  ===============================================================
   Beat without ``pix_first`` while idle           Accepted and discarded.
   ``pix_first`` inside a tile                     Ignored. The beat is an ordinary beat of the current tile.
   ``pix_first`` and ``pix_last`` on one beat      A tile of one row. The beat is column 0 to 3, and the row is
                                                   completed with pixels of value 0.
   ``pix_last`` before a row's last beat           The row is completed with pixels of value 0, which give records
                                                   as received pixels do. The tile holds that row.
   Beat during a flush                             Not accepted. ``pix_ready`` is low until the flush ends.
   Detector disabled while idle                    No tile starts. ``pix_ready`` is low.
   Detector disabled inside a tile                 The tile and its flush finish. The detector is disabled from
                                                   the core's copy (section 4.2), so a tile that starts before the
                                                   copy runs under the new frame. No later tile starts.
   Pixel of value 0                                Taken as 1. Its log-intensity is LC[0] = 102, as for 1.
   ==============================================  ===============================================================

3 Record stream
===============

Every pixel of a tile leaves as exactly one 64-bit record, in raster order.
The first record of a tile carries ``rec_first`` and its last record
``rec_last``. A tile of *H* rows gives 512 *H* records. The fields of
``rec_data`` are listed below. The number formats are given in the
specification.

.. table:: Record fields

   ======  ==================  ===========  =============================================
   Bits    Field               Format       Content
   ======  ==================  ===========  =============================================
   63      decision            1 bit        1 when the cell exceeds its threshold
   62:47   log_intensity       u4.12        log2 of the cell under test
   46:31   log_threshold       s6.10        log2 of the threshold, saturated
   30:16   roughness           u5.10        roughness a = -alpha, 1.0 to 31.999
   15:0    log_scale           s6.10        log2 of the scale gamma, saturated
   ======  ==================  ===========  =============================================

From release 1.6 the decision is taken from the record's own fields: it
is 1 exactly when log_intensity > 4 · log_threshold, read as unsigned and
signed integers, unless the edge rule below clears it. Releases 1.0 to 1.5
compared log_intensity with the unrounded threshold, and decided 0 where
64 · floor(lt / 64) < 16 · log_intensity <= lt (specification, section
2.7).

A record whose window reaches outside the tile (row below 12 or above
*H* - 13, column below 12 or above 499) is an edge record. Its decision is 0
unless ``EDGE_DECIDE`` is set. Its other fields are computed with every pixel
outside the tile taken as log-intensity 0.

4 Configuration ring
====================

4.1 Frame
---------

The ring is a shift chain of 326 bits on ``ring_clk`` behind the
``ring_din`` pin flip-flop. The master sets up bit *i* of the frame on
``ring_din`` for rising edge *t* + *i*, for *i* = 0 to 325, and sets up
``ring_load`` high for edge *t* + 326 alone. The chain shifts at every
edge, and the value that edge *k* samples on ``ring_din`` is driven on
``ring_dout`` from edge *k* + 326 to edge *k* + 327.

The frame holds the fields below, in the order in which they are sent.
Multi-bit fields are sent most significant bit first.

.. table:: Ring frame

   ===========  ===========  ==============  ==========================================================
   Frame bits   Field        Reset value     Function
   ===========  ===========  ==============  ==========================================================
   0            ENABLE       0               1 lets new tiles start
   1            EDGE_DECIDE  0               1 keeps the computed decision of edge records
   2 to 5       LOOKS        1               Number of looks, 1 to 15, 0 for 16
   6 to 325     THRESHOLD    all 0           Twenty s6.10 entries T[0] to T[19], T[0] sent first
   ===========  ===========  ==============  ==========================================================

The reset values are those of the core's copy after a core reset. The ring's
own update registers are not reset.

4.2 Load and transfer
---------------------

A load copies the chain into the ring's update registers and opens a
transfer to the core, unless a transfer is already open. The transfer stays
open until the core has copied the registers and the four-phase handshake
has returned to idle. In the ring cycle after ``ring_load`` is sampled, the
last bit of the chain (the bit on ``ring_dout``) is replaced by the busy
bit: 0 when the load was taken, 1 when it was ignored because a transfer was
open. ``ring_dout`` shows the busy bit from edge *t* + 327 to edge
*t* + 328, in place of frame bit 1.

The core copies the configuration only while no tile is in the solver
section, which runs from the unit that forms the cumulants to the threshold
unit. A tile enters that section with its first cell at the cumulant unit and
leaves it with its last record at the threshold unit. Every record of a tile
therefore uses one configuration. A transfer opened while a tile is in the
solver section completes after the tile's last record has left the
threshold unit. One that completes before the tile's first cell reaches
the cumulant unit applies to the whole tile.

.. table:: Ring cases

   ===========================================  ===================================================
   Case                                         Outcome
   ===========================================  ===================================================
   ``ring_load`` while a transfer is open       Ignored. The busy bit reads 1.
   ``ring_load`` held high for several cycles   Each cycle is a separate load request.
   Load while no tile is in the solver section  Copied 2 to 3 core cycles after the request
                                                rises, one ``ring_clk`` cycle after the load edge.
   Load while a tile is in the solver section   Copied in the cycle after the tile's last record
                                                leaves the threshold unit.
   Ring input before the ring reset releases    Ignored (see section 5).
   ===========================================  ===================================================

5 Resets
========

Each reset is asserted and released through a two-flip-flop synchronizer on
its own clock, so both edges take effect at the second rising clock edge
after the pin changes. With ``test_mode`` at 1 the synchronizers are
bypassed.

The minimum lengths below cover the synchronizer and the clearing of every
pipeline and handshake of the domain.

.. table:: Reset lengths

   ================  ==================================  ==================================
   Reset             Minimum low time                    Ready after release
   ================  ==================================  ==================================
   ``rst_n``         4 cycles of ``clk``                 ``pix_ready`` low through the 2nd edge
   ``ring_rst_n``    4 cycles of ``ring_clk``            first frame bit at the 3rd edge
   ================  ==================================  ==================================

At power-up both resets must be low, and ``rst_n`` must stay low until
``ring_rst_n`` has been low for 4 cycles of ``ring_clk``. The ring's
request flip-flop is unknown until the ring reset acts, and a core that
left its reset first would copy an unknown configuration. The order in
which the two pins then rise is free.

A core reset alone:

- drops ``pix_ready`` and ``rec_valid`` at the second ``clk`` edge after
  ``rst_n`` falls, and keeps them low until after release;
- discards the tile in progress and every record not yet transferred;
- returns the core's configuration to its reset values (disabled), so the
  ring master must load again;
- returns the core side of the handshake to idle. A transfer that the ring
  holds open completes after the core reset ends.

A ring reset alone:

- clears the shift chain, the load flip-flop and the ring side of the
  handshake;
- leaves the update registers and the core's configuration unchanged;
- ends an open transfer. If the core has not yet copied, it does not copy,
  unless its tile lock ends within two ``clk`` cycles of the ring reset
  acting.

Ring input sampled at the first two ``ring_clk`` edges after ``ring_rst_n``
rises is ignored, and ``ring_dout`` reads 0 until the chain has been
refilled. When both resets are low together, the core's configuration
returns to its reset values. A load taken before the ring reset acts keeps
its request up for that reset's synchronizer delay, so the core can still
copy it once its own reset has ended.

A transfer accepted at either stream port in the two cycles between the fall
of ``rst_n`` and the assertion of the synchronized reset is a normal
transfer. Records accepted then are complete.

6 Scan
======

With ``test_mode`` and ``scan_en`` at 1, each chain shifts from
``scan_in[n]`` to ``scan_out[n]`` on its clock. Chains 0 to 7 are on ``clk``
and chain 8 on ``ring_clk``. The chain lengths and the test protocol are
given in the integration notes, sections 5.1 and 5.2.

7 Requests that meet
====================

Where two requests can meet on one resource, the block either keeps them
apart by its schedule or gives one of them priority. The outcomes below
are those of the RTL. The last column of each table names the testbench
runs (Lublin-CFAR verification, section 4) in which the case occurs, or
in which both requests are active where the schedule keeps them apart.
"None" marks a case that no run reaches.

7.1 Record stall
----------------

Records wait in an output FIFO of 36 entries ahead of the output register.
A beat issues to the pipeline only when the FIFO's free entries, less the
records still due from beats already issued, are at least 4. This credit
keeps an entry for every record due, so the FIFO never overflows.

While ``rec_ready`` is low, the output register holds its record and the
records that arrive collect in the FIFO. Beats are accepted as usual until
the credit falls below 4. No beat then issues, the holding register keeps
the last beat accepted, and ``pix_ready`` stays low. Once every record due
has arrived, the FIFO holds 33 to 36 records. At the full rate at least 22
records are due at any time, so the credit is at most 14, and at most
three beats are accepted after ``rec_ready`` falls, the last of them
waiting in the holding register. The first 1,539 processing beats of a tile yield
no records. They need a credit of 4 as well but take none, so they pass at
the full rate while at least four entries are free.

When ``rec_ready`` rises, each record transferred frees an entry. The beat
in the holding register issues at the first frame start after the credit
has reached 4, and ``pix_ready`` is high again in the cycle after that
issue.

The cases of the FIFO and of the stream ports are listed below.

.. list-table:: Output FIFO and stream cases
   :header-rows: 1
   :widths: 28 52 20

   * - Case
     - Outcome
     - Runs
   * - Push and pop of the FIFO in one cycle
     - Both take place, and the count is unchanged.
     - scenes, stalls, core_reset, ring_reset
   * - Push into an empty FIFO
     - No pop in the same cycle, so a record reaches the output register at the edge after its push at the earliest.
     - every run
   * - Empty output register while ``rec_ready`` is low
     - The next record is loaded into the register, and ``rec_valid`` rises.
     - scenes, stalls
   * - Push into a full FIFO
     - Cannot occur, because of the credit.
     - stalls (FIFO full)
   * - ``rec_ready`` low until the FIFO is full
     - ``pix_ready`` low, as above.
     - stalls
   * - Core reset during a transfer
     - A transfer at either port in the two cycles after ``rst_n`` falls is a normal transfer (section 5). A beat taken then is discarded with its tile. A record offered but not taken when the reset acts is lost.
     - core_reset for records, none for beats

7.2 Configuration
-----------------

The cases below add to those of sections 4.2 and 5.

.. list-table:: Configuration cases
   :header-rows: 1
   :widths: 28 52 20

   * - Case
     - Outcome
     - Runs
   * - ``ring_load`` while a transfer is open
     - Ignored, with busy bit 1. The update registers keep the frame of the open transfer.
     - config, ring
   * - ``ring_load`` held high
     - A load is taken in the first ring cycle after each transfer closes. With no tile holding the copy, a transfer takes six ring cycles at the rates of section 1, so every sixth cycle loads.
     - ring
   * - ``ring_load`` and the first bit of the next frame at one edge
     - Both are taken, so a frame may follow a load without a gap.
     - none
   * - Load while a tile is in the solver section
     - The copy waits for the tile's last record (section 4.2).
     - config, core_reset, ring_reset
   * - Copy and the first cell of a tile at the cumulant unit in one cycle
     - The tile locks first and runs under the previous configuration. The copy follows the tile's last record. A copy one cycle earlier applies to the whole tile.
     - config
   * - Last record of a tile and the first cell of the next tile
     - Never in one cycle, because the next tile's first cell comes with its processing beat 1,539. A waiting copy is made between the two.
     - config
   * - Copy that disables the detector while the first beat of a tile is offered
     - ``pix_ready`` in the cycle that follows the copy was set under the previous enable. A beat with ``pix_first`` taken at the end of that cycle still starts its tile, which runs to its end. No later tile starts.
     - none
   * - Load into the update registers while the core copies them
     - Never, because a load is taken only while no transfer is open, and the core copies only inside one.
     - every run

7.3 Memories and solver lanes
-----------------------------

Each memory wrapper drives the macro's read enable as the inverse of its
write enable, so a macro cycle is a read or a write, never both, and a
write leaves the macro's read data at the last read. The beat schedule of
the specification, section 3, gives every access its own cycle, and beats
issue only at frame starts, at least 8 cycles apart. The requests below
therefore never meet, and each row gives the order that keeps them apart.

.. list-table:: Memory and lane cases
   :header-rows: 1
   :widths: 24 58 18

   * - Resource
     - Order of the requests
     - Runs
   * - Line store macros
     - Reads of rows *r* - 25, *r'* - 8 and *r'* - 17 in cycles 1 to 3 after the issue, the write of row *r* in cycle 4, and the read of row *r''* - 12 in cycle 7, with the rows of the specification, section 3.3. The write of row *r* and the read of row *r* - 25 use one macro when *r* is a multiple of 4, at different addresses. No read of a beat addresses the row that the beat writes.
     - scenes, workload
   * - Column-sum macros, window and guard
     - Column *j* of a beat is read in an even cycle and written back three cycles later. In between the macro serves the read of the next column and the write-back of the one before. A column is read again only in the next processing row, 128 beats later.
     - every run
   * - Column delay macro
     - The read of column *k* - 25 falls on an even cycle and the write of column *k* on an odd one, at addresses modulo 64.
     - every run
   * - Solver lane, stage 0
     - Entries to a lane are a multiple of 8 cycles apart, and a cell returns after 7, 14 and 21 cycles. Were they to meet, the new cell would take the stage and the returning cell would be lost, which an assertion in the RTL reports.
     - every run, stalls
   * - Threshold unit input
     - One lane result a cycle, because the lanes leave in slot order two cycles apart. An assertion reports two.
     - every run
   * - Intake holding register
     - A beat reaches it only when it is empty, because ``pix_ready`` is never high in two cycles in a row.
     - every run
