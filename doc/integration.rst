ISU integration notes
=====================

One ISU sits in each of the eight cores, between the decoder and the
execution spine. The block is delivered as a routed, flat hard macro on the
M1 to M7 stack with its own views. This note gives what the core and the chip
need to place, connect and time it.

Hand-off views
--------------

``make handoff`` writes the views of the final layout into build/handoff/,
each timing view and its parasitics in a session with one corner loaded.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``isu.gds``
   * - abstract
     - ``isu.lef``
   * - timing, slow and fast
     - ``isu_SS.lib``, ``isu_FF.lib``, written without the input drivers,
       which the model would otherwise count into every arc
   * - netlist
     - ``isu.v``
   * - parasitics
     - ``isu_SS.spef``, ``isu_FF.spef``
   * - constraints
     - ``func.sdc``, ``shift.sdc`` and ``environment.sdc`` from constraints/
   * - technology
     - the trimmed M7 technology LEF (build/kit/asap7_tech_m7.lef), built by
       ``make setup`` from the installed kit

Outline and pins
----------------

The outline is a rectangle twice as wide as it is tall, with its long edge to
the south, facing the execution spine. Every signal pin is on the south edge,
on M3 and M5, in the spine's order from west to east: slot 0, slot 1,
``clk_core``, ``rst_n`` and ``dec_ready``, slot 2, slot 3, then ``br*``,
``rel*``, ``err_report`` and the scan ports. Within a slot the decode, issue,
result-tag and retire pins of that slot stay together, so the spine's lane for
slot s needs no crossing over other lanes. There are no signal pins on the
other edges.

VDD and VSS are M7 pins at both ends of each vertical M7 strap, on the north
and south edges. The chip's vertical M7 grid must land on them at the same
pitch and offset. Nothing else of the chip may route over the block on M1 to
M7.

Clock and reset
---------------

``clk_core`` is one clock at 800 MHz, taken in a fixed ratio to the memory
fabric. The block's own tree drives every register and all fourteen SRAM
clock pins. The timing views give the insertion delay from the pin, which the
core's tree must balance against the spine's registers.

``rst_n`` is synchronous and active low, registered at the edge. The block
holds ``dec_ready``, every ``iss{q}_valid`` and ``rel_valid`` low while its
logic is in reset and ignores ``res*``, ``ret*`` and ``br*`` given while ``rst_n`` is low.
The spine can therefore be reset in the same cycles without a handshake.

Port budgets
------------

The block meets the budgets of the specification's limits at its pins,
counted from the mean clock arrival at its registers. The spine must use the
other part of each cycle.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget left to the spine
   * - ``dec*``, ``br*`` inputs
     - 560 ps after the clock
   * - ``res*`` inputs
     - 625 ps
   * - ``ret*`` inputs
     - 500 ps
   * - ``dec_ready``
     - 560 ps before the next clock
   * - ``iss*``
     - 625 ps
   * - ``err_report``
     - 440 ps
   * - ``rel*``
     - 625 ps

Spine and decoder duties
------------------------

Three rules of the interface document bind the logic outside the block and
are easy to miss:

* A branch is resolved on ``br_ckpt`` = (``iss{q}_epoch`` + 1) mod 64, the
  checkpoint one above the epoch that the branch left with.
* The spine keeps the epoch and speculative bit of each operation it holds,
  and clears the bit of every operation of epoch c when ``rel_valid`` is high
  with ``rel_ckpt`` = c. It applies the kill rule of a mispredict to those
  bits.
* After a mispredict in cycle M the decoder withdraws or replaces in M + 1 any
  group that it offered and the block did not accept, since the block keeps
  every group that it accepts from M + 1.

Scan
----

Every flip-flop is on one of 16 chains from ``scan_in[i]`` to
``scan_out[i]``. The shift clock is ``clk_core`` at 100 MHz with ``scan_en``
high, which also opens every clock gate. The kit's scan flip-flop has only an
inverted output, so the data of a chain are inverted at each flip-flop: the
chain order and the number of inversions of each chain are in
build/flow/scan_chains.txt, from which the test program is written.

Errors
------

``err_report`` is sticky. The core's error logic should read it, log the
classes, and clear it with a configuration packet (command 2). The classes
and the injection commands are in the interface document.
