P2: spare islands in the 1.2 layout
===================================

flow/spares.tcl places 32 islands of 35 spare cells after global placement
and the first scan stitch (specification, "Spare cells"). The first run put
every island at its grid point, with two exceptions: the islands of columns
3 and 4 in the north row met the checkpoint SRAMs, between which no rows run,
and moved down to the rows just below them (y 84.78 to 85.86 um). Columns
2 and 5 of that row moved 1.08 um along it to clear a tap cell. Every stage
from global placement on wrote the state of the 1,120 spares and found it
unchanged: ``spares: 1120 spares unchanged at 8_eco``.

The tie nets were first named ``spare_c{c}_r{r}_low_{k}``, which is also the
name of the first tie cell of each island. The router wrote that netlist
without complaint, but the sign-off's netlist reader stopped on it ("Cannot
add cell ... a signal with the same name was already created"). The nets are
now ``..._zero_{k}``, and the specification names the rule.

A partial sign-off of isu_900 on the first spare layout, before the tree was
rebalanced (``--only structure,equiv,rtl,gatesim,placement,routing,antenna,
lvs,drc,slack,clocks,electrical``), passed every check that it ran: the
structure check takes the tied inputs and open outputs without an entry, the
equivalence and RTL checks find no reader of a spare, and DRC found nothing
new around the islands.

The layout was judged at placement and global route before routing, by the
router's own timing at 900 MHz. From the tree on, the 1.2 column also holds
the rebalanced tree and the new hold aim of run T1:

.. list-table::
   :header-rows: 1

   * - Stage
     - 1.1 (S9's build)
     - 1.2
   * - placement, worst setup slack
     - +55.6 ps
     - +62.7 ps
   * - global route, worst setup at SS, hold at FF
     - +17.7 ps, +10.5 ps
     - +29.8 ps, +10.5 ps
   * - routed hold ECO, worst setup at SS, hold at FF
     - +30.8 ps, +14.1 ps
     - +55.0 ps, +16.0 ps

Figures
-------

The 1.2 column is the final layout (commit e96d593), judged by the flow, by
``make check-floorplan`` and by the sign-off runs C1 that renewed the
recorded figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (S9)
     - 1.2
   * - placed cells (without filler and taps)
     - 56,696
     - 57,896, of which 1,120 spares
   * - cell area (sign-off)
     - 8,212.3 um2
     - 8,374.3 um2
   * - utilization placed
     - 49.2%
     - 50.0%
   * - farthest flip-flop from an island
     - no islands
     - 15.20 um (``u_freelist.g_entry[81].tag_q[1]``)
   * - farthest cell from an island
     - no islands
     - 16.36 um
   * - leakage at TT, all cells (sign-off power, 900 MHz)
     - not read
     - 75.6 uW
   * - power of the spares at TT (router's timer, vectorless)
     - none
     - 145 uW: 144 uW in the clock pins of the 128 flip-flops, 1.2 uW leakage
   * - workload power at TT, 900 MHz
     - 37.0 mW
     - 37.4 mW
   * - static drop, 900 MHz
     - 2.80% (VDD)
     - 2.84% (VDD)

The spares are 1.9% of the placed cells and 145 um2 of cell area by the
kit's cell sizes, 1.7% of the block's. Their leakage is 1.6% of the block's
by the router's timer at TT. The spare
flip-flops' clock pins cost 0.14 mW at 900 MHz, 0.4% of the workload power,
which is the price of keeping their clocks on the tree. The workload power
and the drop also carry the rebalanced tree and the hold buffers of run T1,
so the spares' share of the rise in power is estimated, not measured apart.

Not checked: the timing of a spare used on a real path, other than the
drill's buffer (run E1).
