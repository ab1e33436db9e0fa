S1: first whole sign-off of the routed block
============================================

``make signoff`` at commit a3c8fae rebuilt the layout through the clock tree,
global and detailed routing, fill, the final DEF and the GDS, and then ran the
whole sign-off with four jobs (49 minutes wall). Every layout, timing and
electrical check passed. The run failed on three items that the layout does
not decide: branch coverage, mutants and the run record.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's own)
     - SS
     - TT
     - FF
   * - setup slack, func
     - +64.4 ps
     - +263.7 ps
     - +310.1 ps
   * - hold slack, func and shift
     - +21.7 ps
     - +13.7 ps
     - +9.1 ps
   * - setup slack, shift
     - +5.41 ns
     - +5.57 ns
     - +5.67 ns
   * - mean clock arrival at the registers
     - 200 ps
     - 146 ps
     - 117 ps

Skew at the registers was 17.5 ps, the worst port register lay 7.8 ps from the
mean, and the worst clock-pin slew was 22.7 ps. The router's checker and the
DRC deck found no violation (23,016 markers of the rules that stock blocks
break too are not judged). Global routing left no overflow. The block has
52,297 placed cells, 41,691 of them logic, at 50.8% utilization and a wire
length of 434 mm. Power was 31.2 mW and the static drop 2.97% of the supply.

The worst setup path is logic depth from the decode head pointer into the
rename map:

.. code-block:: text

   Startpoint: u_decode.head$_SDFFE_PP0P_
   Endpoint: u_rename.map[39]$_SDFFE_PP1P_
                    0.0212    0.0001    1.3187 v u_rename.map[39]$_SDFFE_PP1P_/D (SDFHx1_ASAP7_75t_L)
                                        1.3831   data required time

The worst hold path is a shift path between neighbouring queue entries,
``g_entry[8].entry_q[0]`` to ``g_entry[9].entry_q[1]`` of queue 0, at +9.1 ps
at FF.

Causes and fixes
----------------

The floorplan check failed on one item, because queue 3's high payload SRAM
sat at the east edge over the ``br*``, ``err_report`` and scan pins. The high
SRAM of each queue now ends at the column's east edge or at the west end of
the east pin group, whichever comes first, and all nine floorplan items pass
at placement and on the routed DEF.

The flow reads the func constraints with ``SCAN_EN_FREE`` set, so repair also
sees the shift paths. Placement had reached the 7,691 loads of ``scan_en``
through 415 buffers and inverters in chains up to ten deep. These are removed
after the port buffers, and a tree by location of three levels takes their
place. The latest ``SE`` pin is reached 314 ps after the pin at placement,
against 373 ps at global placement, where the chains still stand.

The SRAM clock pins were first taken off the clock net for the tree build and
put back on their gates afterwards. That left each gate driving its SRAM
unbuffered, 80 to 100 ps after the registers, so the pins stay on for the
build. The tree builder then balances each gated branch into the one register
tree.

.. list-table::
   :header-rows: 1

   * - After the clock tree, estimated wires
     - SRAM pins off for the build
     - SRAM pins kept on
   * - register latency at SS
     - 197 to 211 ps
     - 200 to 217 ps
   * - SRAM clock latency at SS
     - 282 to 304 ps
     - 211 to 218 ps
   * - worst clock-pin slew at TT
     - 100 ps
     - 26 ps
   * - hold buffers from repair
     - 7,059
     - 4,225
   * - worst setup at SS
     - +1.6 ps
     - +46.5 ps

Hold repair ran at the slow and fast corners with a margin of 10 ps. It added
4,225 buffers behind the tree and 1,635 more at global routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1 (placement, ideal clocks)
     - S1 (routed, sign-off)
   * - worst setup at SS
     - +62 ps
     - +64 ps
   * - worst hold at FF
     - not timed
     - +9 ps
   * - placed instances
     - 48,315
     - 52,297 cells, without taps and fill
   * - utilization
     - 47%
     - 50.8%

Open items
----------

Branch coverage was 82.4% against at least 90%, with 21 of 119 branches
uncovered, most of them in ``rtl/isu_error_report.sv``. Mutants were 70%
caught against at least 85%, with 9 of 30 surviving. These come from the
testbench as it stood in the working tree at the time of the run. The record
item fails until a run with ``--record`` is committed to runs/signoff.csv.

The DRC deck ran on 40 of the die's 200 windows. Paths through the SRAMs are
estimates, since their views are typical only. Hold at FF and the drop leave
little margin: +9.1 ps and 2.97% against a limit of 3%.
