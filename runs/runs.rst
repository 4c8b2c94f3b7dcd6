=========================================
Lublin-CFAR runs
=========================================

Each run of the layout flow that decided something is listed below, with
the commit whose files made it. Slacks are at the slow corner (setup) and
the fast corner (hold), in ns. Overflow is the global router's count of
overflowed edges, DRC the router's count of violations.

.. list-table:: Runs of the layout flow
   :header-rows: 1
   :widths: 6 12 14 8 8 8 8 6 14 14

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 01
     - eb01ff1
     - detailed placement
     - +0.65
     - 0
     - -0.63
     - 0 (trial)
     - --
     - 845,182
     - 01_trial_place.rst
