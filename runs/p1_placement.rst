P1: first placement of the full RTL
===================================

The whole RTL at N = 32 was taken through synthesis, floorplan, power grid,
scan swap, global placement, scan stitching and placement with repair, from a
clean worktree of commit 37fb669 (``make setup place``, 58 s wall on eight
threads). Clocks are ideal at this stage. This run decided that the RTL goes
on to the clock tree without a change for timing, and it froze the die.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells (with 14 macros)
     - 41,936
   * - flip-flops
     - 7,437
   * - synthesized cell area
     - 6,193 um2, plus 1,030 um2 of SRAM (Liberty areas)
   * - die
     - 194.40 x 97.20 um, sized for 46% at the first synthesis
   * - placed instances
     - 48,315: 46,095 standard cells, 2,206 taps, 14 macros
   * - utilization after repair
     - 47%
   * - flavours of placed cells
     - LVT 99.5%, SLVT 0.5%, RVT 0
   * - worst setup slack, ideal clocks
     - +62.1 ps (TNS 0)
   * - worst setup slack with global-route parasitics
     - +40.5 ps
   * - global route
     - 15 gcell edges at capacity, all with free tracks after adjustment

The worst path runs from the dispatch register's valid bit through the
steering of queue 0 and the parity tree of the high payload word to the
SRAM's write-data pin:

.. code-block:: text

   Startpoint: u_dispatch.valid[0]$_SDFF_PP0_
   Endpoint: g_queue[0].u_queue.u_payload_hi.u_sram
     46   29.4  100.2   85.2  390.6 ^ rebuffer612/Y (BUFx4_ASAP7_75t_L)
      1    6.4  226.0  197.9 1101.2 v _46713_/SN (FAx1_ASAP7_75t_L)
               169.5    1.7 1102.9 v g_queue[0].u_queue.u_payload_hi.u_sram/wdata_in[45] (fakeregfile_32x46)
                               62.1   slack (MET)

It is logic depth, not wire: fifteen cells after the steering select, with
the parity XOR mapped onto a chain of full adders whose last stage drives the
SRAM pin with a 226 ps slew. The next paths run from the watermark and
occupancy registers into the map write (+75 ps). The wakeup loop is not among
the worst paths at this stage. The parity of each payload word depends only
on the operation, so it can be computed a cycle earlier and carried in the
dispatch register, which would take the tree off this path. With 62 ps left
that change waits for the timing after the clock tree.

Not run at this stage: hold, the clock tree, routing, DRC and the sign-off's
slack, electrical and layout checks.
