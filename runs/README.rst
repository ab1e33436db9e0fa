Runs
====

Each row is one run of the flow from a committed state, in its own build
folder. Slack is the worst setup slack at SS in func mode; hold is the worst
hold slack at FF. Overflow counts global-route gcell edges over capacity.
Area is the placed standard-cell and macro area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P1
     - 37fb669
     - placement
     - +62 (ideal clocks), +40 (global-route parasitics)
     - 0
     - not timed
     - 15 edges at capacity, 0 over after adjustment
     - not run
     - 8,336
     - p1_placement.rst
   * - S1
     - a3c8fae
     - whole sign-off, failed on coverage, mutants and record
     - +64 (sign-off, func)
     - 0
     - +9 (func and shift)
     - 0 over capacity
     - 0 (23,016 stock markers not judged)
     - 8,909
     - s1_signoff.rst
