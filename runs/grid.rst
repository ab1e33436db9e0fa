Power grid runs
===============

The grid was sized in three runs of the whole flow, from synthesis to the
final DEF, at commit a3c8fae with only the grid settings changed. Each run has
its own build folder under ``build/grid``. Power and drop at placement come
from ``make ir-workload``, which simulates the testbench's workload run on the
placed netlist and solves each rail at the typical corner with its M7 pins as
the only sources. Power and drop of the routed block come from the sign-off's
own power and ir checks, run with ``--only power,ir`` on the final DEF through
a scratch configuration that includes the locked limits.

.. list-table::
   :header-rows: 1

   * - Run
     - M7 straps
     - M6 straps
     - M5 straps
   * - G1
     - 0.544 um every 10.8 um
     - 0.288 um every 5.4 um
     - 0.12 um every 5.4 um
   * - G2
     - 0.544 um every 7.56 um
     - 0.288 um every 5.4 um
     - 0.12 um every 2.7 um
   * - G3 (committed)
     - 0.544 um every 8.64 um
     - 0.288 um every 5.4 um
     - 0.12 um every 2.7 um

The sign-off refused a placed DEF for both checks, on the first grid and again
on G3:

.. code-block:: text

   ERROR power        0 of 1 items passed, 254 s
           error run: extraction found no routed net; see .../parasitics/SS.log

Cause
-----

The first estimate of 11.2% drop used a flat input activity of 0.1 and 76 mW.
The workload draws far less. At placement, G1 drew 28.1 mW, of which 14.0 mW
were the fourteen SRAMs at 1 mW each, 0.55 mW the ideal clock nets and
0.06 mW leakage, and it dropped 3.49% on VDD and 3.41% on VSS. The worst
point at placement was the dispatch unit's clock gate, which drives its whole
gated net before the tree is built (93 uW in one cell). It lies at the middle
of the die just above the payload band, where the logic is densest and the
payload SRAMs below cut a quarter of the M5 straps. After the tree the same
grid dropped 3.04% in the estimate. On the routed block the sign-off measured
31.2 mW and 2.97% on VDD, which passes the 3% limit with nothing to spare.

.. code-block:: text

   power: total 31.22 mW on the run test=workload, mode func, corner TT
   drop/VDD 2.9737 % (at most 3), 20.8 mV at clkbuf_0__07983_ (90.234, 35.37)
   drop/VSS 2.8239 % (at most 3), 19.8 mV at rebuffer3808 (82.728, 38.88)

Fix
---

The grid of G1 was rebuilt on its own placement and clock tree with other
straps, and the drop solved again with the workload's activity. M7 is already
at the widest width of the kit's width table, so only its pitch can change.
M5 and M7 carry the current north and south, and both move the drop. M6 only
spreads it, but a narrower or sparser M6 still raised the drop.

.. list-table::
   :header-rows: 1

   * - Straps changed from G1
     - VDD and VSS at placement
     - VDD and VSS after the tree
   * - none (G1)
     - 3.49%, 3.41%
     - 3.04%, 2.87%
   * - M7 every 8.64 um
     - 3.07%, 3.04%
     -
   * - M7 every 5.4 um
     - 2.37%, 2.38%
     -
   * - M5 every 2.7 um
     - 2.84%, 2.76%
     -
   * - M6 every 10.8 um
     - 3.91%, 3.81%
     -
   * - M6 0.16 um wide
     - 3.62%, 3.54%
     -
   * - M7 every 7.56 um, M5 every 2.7 um (G2)
     - 2.32%, 2.30%
     - 2.17%, 2.03%
   * - M7 every 8.64 um, M5 every 2.7 um (G3)
     - 2.49%, 2.47%
     - 2.35%, 2.22%
   * - the same with M6 0.16 um wide
     -
     - 2.66%, 2.44%

G2 and G3 were then taken through the whole flow. Both leave margin at
sign-off. G3 was kept because it takes two points fewer of the M7 tracks and
its routed timing came out clean at both corners. G2 ended detailed routing
with a hold slack of -3.1 ps at SS, from ``scan_in[5]`` to the SI pin of a
decode register, which G1 and G3 did not show.

.. code-block:: text

   drop/VDD 2.2646 % (at most 3), 15.9 mV at g_queue[2].u_queue.u_payload_lo.u_sram (100.24, 25.824)
   drop/VSS 2.1499 % (at most 3), 15 mV at _57846_ (94.986, 38.34)

.. list-table::
   :header-rows: 1

   * - Figure
     - G1
     - G2
     - G3
   * - tracks taken on M5, M6 and M7
     - 7.1%, 14.2%, 11.9%
     - 14.2%, 14.2%, 16.9%
     - 14.2%, 14.2%, 14.8%
   * - workload power at placement
     - 28.1 mW
     - 28.2 mW
     - 28.1 mW
   * - drop at placement, VDD and VSS
     - 3.49%, 3.41%
     - 2.32%, 2.26%
     - 2.48%, 2.44%
   * - worst setup at placement, ideal clocks
     - +62.1 ps
     - +65.8 ps
     - +70.9 ps
   * - the same with global-route parasitics
     - +40.5 ps
     - +52.8 ps
     - +63.3 ps
   * - gcell edges over capacity at placement
     - 15, all with free tracks
     - 20, all with free tracks
     - 23, all with free tracks
   * - the same after repair at global routing
     - 9
     - 13
     - 15
   * - routed setup at SS, hold at SS and FF
     - +44.2, +19.4, +8.4 ps
     - +65.8, -3.1, +4.9 ps
     - +73.6, +24.7, +9.7 ps
   * - router violations
     - 0
     - 0
     - 0
   * - signal wire on M6 and M7
     - 63.5 mm, 24.1 mm
     - 66.0 mm, 25.1 mm
     - 65.8 mm, 26.0 mm
   * - workload power at sign-off
     - 31.2 mW
     - 31.2 mW
     - 30.9 mW
   * - of which SRAMs, clock and leakage
     - 14.16, 2.74, 0.070 mW
     - 14.16, 2.92, 0.071 mW
     - 14.17, 2.73, 0.071 mW
   * - drop at sign-off, VDD and VSS
     - 2.97%, 2.82%
     - 2.07%, 1.94%
     - 2.26%, 2.15%

Run G1 matches the whole sign-off S1 of the same commit (31.2 mW, 2.97%).
The placement of G3 was repeated with the committed settings in
``build/grid`` and gave the same slack, overflow and drop.

Open items
----------

The sign-off's power and ir checks cannot judge a placed DEF, so every drop at
placement is the router's estimate. It reads the pre-tree netlist, in which
each clock gate drives its net alone, and it was pessimistic by 0.2 to 0.5
points against the routed sign-off. Only the one workload run was measured. A
run with more activity raises the drop in proportion, and G3 stays under 3%
up to 1.32 times this power. Current density is not judged, and the files of
each segment's current that the sign-off writes were not checked. The hold
miss of G2 comes from the router's hold repair on a scan port path, not from
the grid, and it was not followed up here.
