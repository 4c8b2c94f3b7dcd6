=========================================
Run 16: documents of release 1.6
=========================================

Commit ``692bed9`` corrected six statements of the interface, the
integration notes, the specification and the verification document, and
one comment in the model. No RTL, constraint, layout or test changed, so
the release 1.6 figures of run 15 (commit ``8ce1c45``) stand, and no
layout or sign-off run was made.

1 Runs
======

.. list-table::
   :header-rows: 1
   :widths: 8 12 50 30

   * - Run
     - Commit
     - What ran
     - Result
   * - 16
     - 692bed9
     - ``.ci/run`` on a fresh clone with an empty HOME: design, bench,
       coverage and mutants of the frozen design, design and bench of the
       decision ECO, the layout of every configuration through placement
       and the early sign-off
     - passed, exit 0, 12.5 min; the sign-off's lock check reports not
       applicable in a clone without the locked files
   * - 16L
     - 692bed9
     - ``signoff lock`` in the working tree
     - LOCK FAIL: 3 of 12 locked files missing or changed: the testbench,
       whose comment above ``whole_tile_rate`` had been edited, and the two
       spare-cell limits files, not yet copied
   * - 16M
     - 5c4a4ec
     - ``signoff lock`` after the locked files were copied again (the
       testbench back to its locked text)
     - LOCK PASS, 0 of 12 files changed, 0 pending rows off the list

2 Checks beside the runs
========================

- The table generator in the model was run on a copy with its edited
  comment. The three ROMs and the table listing came out byte-equal to the
  committed ones.
- The continuous root of the piecewise-linear trigamma at each of the 24
  bin centres, rounded down, equals the listed seed in all 24 bins;
  rounded to nearest, 10 differ. This was the basis for the SEED row of
  the specification, section 2.8.
- The decision ECO's patches of the RTL, model and testbench applied to a
  copy with a dry run, without offset or fuzz.
- The four changed documents were parsed with docutils, without a warning.

3 Not run and open
==================

- No simulation was made for the six statements. The figures in them
  (47 to 54 cycles, the ring_clk stop, the idle acceptance, the disabling
  load) are the block's behaviour as measured at its ports. They are not
  figures of this run. The bench's whole-tile runs measure +52 cycles, as
  in verification, section 4.2.
- The testbench is locked, so its comment above ``whole_tile_rate``
  still explains the 52-cycle bound as an upper bound on every tile.
  Specification, section 3.9, and verification, section 4.2, give 47 to 54
  cycles over the first beat's eight places. A tile whose first beat falls
  at another place could fail the bench's bound while meeting the
  specification.
- Release 1.7, spare cells for metal-only fixes, has its two locked
  limits files copied. No configuration, stage or check reads them yet.
