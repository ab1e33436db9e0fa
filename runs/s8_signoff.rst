S8: both levels on the 900 MHz layout, figures recorded
=======================================================

A clean clone of commit 3cbf4b7 ran ``make signoff SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record``. It rebuilt the kit views, synthesis and the whole
flow at 1111 ps to the GDS, the hand-off views, then ran the sign-off of
``isu`` (800 MHz) and of ``isu_900`` (900 MHz) on the same layout, and the
project's own checks. The run took 80.5 minutes on 8 cores, with other
report runs beside it part of the time.

::

    SIGNOFF PASS isu: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS isu_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` wrote runs/signoff.csv, now with rows for both levels. ``isu_900``
has no ``[[rebuilt]]`` views and no ``[[fault]]`` patches, since they are
judged once, in the ``isu`` run on the same layout and RTL. The own checks
passed: floorplan 0 of 11 failed, SLVT 0.8% of 56,696 cells (457), the scan
shift through all 16 chains (5,123 cycles at 10 ns), the four-state reset
run, and the clock report.

.. list-table::
   :header-rows: 1

   * - Figure
     - S7, release 1.0 (isu)
     - S8, isu
     - S8, isu_900
   * - setup at SS, func
     - +116.2 ps
     - +159.3 ps
     - +41.5 ps
   * - hold at SS, TT and FF (func and shift)
     - +25.0, +20.1, +12.0 ps
     - +16.1, +14.7, +10.9 ps
     - +16.1, +14.7, +10.9 ps
   * - setup at SS, shift
     - +5.43 ns
     - +5.47 ns
     - +5.47 ns
   * - clock skew at SS, registers
     - 25.3 ps
     - 50.8 ps
     - 50.8 ps
   * - worst port register from the mean arrival (func, shift)
     - 16.6 ps
     - 26.7 ps, 34.5 ps (limit 62.5 ps)
     - 26.7 ps, 34.5 ps (limit 55.6 ps)
   * - workload power at TT
     - 32.9 mW
     - 32.9 mW
     - 37.0 mW
   * - static drop, VDD
     - 2.49%
     - 2.49%
     - 2.80%
   * - synthesized cells, placed cells
     - 47,864, 55,914
     - 48,527, 56,696
     - same layout
   * - cell area, utilization placed
     - 8,158 um2, 48.9%
     - 8,212 um2, 49.2%
     - same layout
   * - wire length
     - 511,007 um
     - 522,154 um
     - same layout
   * - DRC, router violations
     - 0, 0 (35,720 stock markers)
     - 0, 0 (35,072 stock markers)
     - same layout
   * - mutants, control mutants
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - faults
     - 8 of 8
     - 8 of 8
     - not run (judged at isu)

The hand-off views were rebuilt in the clean clone equal to the committed
ones (rebuilt 3 of 3). ``make view-check`` on the ``isu_900`` sign-off
folder gives the views within 1.4 ps of flat timing in every port group at
SS setup and within 0.8 ps at FF hold, or pessimistic:

::

    group       view setup SS  sign-off setup SS  view hold FF  sign-off hold FF
    dec_ready          +333.3             +333.6         +96.8             +96.2
    dec                +172.6             +171.9         +10.7             +10.9
    iss                +240.9             +242.2         +50.4             +49.6
    res                +265.7             +264.4         +13.2             +13.4
    ret                +392.8             +391.6         +17.3             +17.6
    br                  +78.0              +82.6         +36.8             +37.1
    rel                +331.1             +331.3         +56.4             +55.7
    err                +356.6             +356.8         +78.2             +77.5
    rst_n               +97.3              +96.0         +31.4             +31.6
    scan_in            +222.8             +221.4         +16.2             +16.5
    scan_out           +216.2             +216.5         +66.4             +65.7

Clock skew
----------

The register skew at SS doubled against release 1.0, from 25.3 to 50.8 ps,
and the SRAM clock pins now spread from 161 to 192 ps against 184 to 191 ps.
The latest registers (about 268 ps with the derates) are the entry fields of
queue 2 behind their allocation clock gates, and the earliest SRAM clock
gates are those of the payload SRAMs of queues 0, 2 and 3. The tree builder balances the gated branches
against the free ones coarsely, and the new netlist and placement left
these branches further apart. Every clock check passes with room (port
registers within 34.5 ps of the mean against 55.6 ps at 900 MHz), and the
hold margin at FF moved from 12.0 to 10.9 ps, so the tree was not rebuilt
for this release. It stays an open point.

Not checked
-----------

The DRC deck ran on 47 of the die's 231 windows, as the sign-off draws them.
The SRAM timing and power rest on typical-only views, so those figures are
estimates.
