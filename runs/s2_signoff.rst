S2: whole sign-off with the sized grid and the full testbench
=============================================================

``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` at commit fc13256
rebuilt the layout with the grid of run G3 (runs/grid.rst) and ran the whole
sign-off and then the project's own checks. The verdict was
``SIGNOFF PASS isu: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record``, and every own check passed. The run took 47 minutes
for the sign-off and 3 minutes for the own checks. Its figures are in
runs/signoff.csv, which the sign-off wrote.

What changed since S1: the grid (M5 straps every 2.7 um and M7 straps every
8.64 um, from 5.4 and 10.8), the twelve runs of the finished testbench in
design.json, and coverage in CI.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - SS
     - TT
     - FF
   * - setup slack, func
     - +91.6 ps
     - +266.4 ps
     - +311.8 ps
   * - hold slack, func
     - +16.0 ps
     - +11.8 ps
     - +7.6 ps
   * - setup slack, shift
     - +5.41 ns
     -
     - +5.67 ns
   * - hold slack, shift
     - +16.0 ps
     - +11.8 ps
     - +7.6 ps

.. code-block:: text

   Startpoint: u_decode.head$_SDFFE_PP0P_
   Endpoint: u_rename.map[103]$_SDFFE_PP0P_
                                           0.0916   slack (MET)        (func, SS, setup)
   Startpoint: dec3_op[70] (input port clocked by clk_core)
   Endpoint: u_decode.g_entry[1].op_q[406]$_DFF_P_
                                           0.0076   slack (MET)        (func, FF, hold)
   drop/VDD 2.2646 % (at most 3), 15.9 mV at g_queue[2].u_queue.u_payload_lo.u_sram (100.24, 25.824)
   drop/VSS 2.1499 % (at most 3), 15 mV at _57846_ (94.986, 38.34)

.. list-table::
   :header-rows: 1

   * - Figure
     - S1
     - S2
   * - worst setup, func SS
     - +64.4 ps
     - +91.6 ps
   * - worst hold, FF
     - +9.1 ps
     - +7.6 ps
   * - placed cells (no fill or taps)
     - 52,297
     - 51,546
   * - utilization
     - 50.8%
     - 50.4%
   * - power at TT on the workload
     - 31.2 mW
     - 30.9 mW (14.2 mW SRAMs, 2.7 mW clock, 0.07 mW leakage)
   * - static drop VDD, VSS
     - 2.97%, 2.82%
     - 2.26%, 2.15%
   * - clock latency, skew, port skew, clock slew
     - 200 ps, 17.5 ps, 7.8 ps, 22.7 ps
     - 198 ps, 19.0 ps, 8.6 ps, 24.9 ps
   * - DRC, router violations
     - 0, 0
     - 0, 0 (32,566 markers of rules that stock blocks break, not judged)
   * - coverage, lines and branches
     - 93.3%, 82.4%
     - 100%, 100%
   * - mutants, all and control
     - 70%, 85%
     - 96.7%, 100%

The project's own checks after the sign-off, on the final DEF and netlist:
the floorplan and scan targets (10 of 10, SLVT 0.7% of 51,546 cells,
utilization 45.5% at the floorplan), the scan shift (16 chains, 7,437
flip-flops, 5,123 cycles at 10 ns), the four-state reset simulation (no x on
``dec_ready``, ``iss{q}_valid`` or ``err_report`` after the reset) and the
clock report (insertion 188 to 208 ps at SS and 112 to 126 ps at FF, skew 19.5
and 13.8 ps, worst port register 8.6 ps from the mean).

Hold at FF is the thinnest margin. Its worst paths run from decode input pins
into the input buffer, whose 0 ps minimum input delay leaves the path to the
hold buffers alone. The DRC deck ran on 40 of the die's 200 windows, as the
sign-off samples a die of this size, so the other windows were not checked.
The SRAM power and drop rest on the power-free views and the 1 mW of the
limits, so the sign-off marks them as estimates.
