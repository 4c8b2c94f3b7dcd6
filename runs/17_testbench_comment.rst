==========================================
Run 17: the testbench comment on the bound
==========================================

Commit ``593aa4f`` copied the locked files again. The only file that
changed is the testbench: the comment above ``whole_tile_rate`` now says
that its bound, the tile time of the specification, section 3.9, plus 52
cycles, is the count at the first beat's place in its frame in the
bench's runs, and that over the eight places a tile takes 47 to 54 cycles
more. The bound in code is unchanged. No RTL, constraint, flow, layout or
test code changed, so the release 1.6 figures of run 15 (commit
``8ce1c45``) stand, and no simulation, layout or sign-off run was made.

1 Runs
======

.. list-table::
   :header-rows: 1
   :widths: 8 12 50 30

   * - Run
     - Commit
     - What ran
     - Result
   * - 17L
     - 593aa4f
     - ``signoff lock`` in the working tree after the copy
     - LOCK PASS, 0 of 12 locked files missing or changed, 0 pending rows
       off the list
   * - 17
     - c559611
     - ``.ci/run`` on a fresh clone with an empty HOME: design, bench,
       coverage and mutants of the frozen design, design and bench of the
       decision ECO, the layout of every configuration through placement
       and the early sign-off
     - passed, exit 0, 934 s; the bench passed 16 of 16 items with the
       new comment; the lock check reports not applicable in a clone

2 Open
======

- The bound in code is unchanged. The weakness it leaves, at a first beat
  placed elsewhere in its frame, is in the README's open list.
