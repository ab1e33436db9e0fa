ISU verification
================

The ISU is verified by one self-checking testbench, ``isu_tb`` in tb/, which
drives the block from a model of the spine and judges it in two independent
ways. The reference model ``isu_model`` runs beside the block on the same
inputs, and every output of the block is compared with it in every cycle
after the reset has acted. A scoreboard of the bench's own, written from the
interface document alone, checks the end-to-end properties that a reviewer
can trust without the model.

Each run ends with ``BENCH PASS`` or ``BENCH FAIL`` as its last line, and the
first failure ends the run with a message that names the cycle, the port and
both values. A watchdog ends a run that does not finish.

Structure
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - tb/isu_tb.sv
     - top module: clock, reset, the block as ``dut``, the model, the
       cycle-by-cycle comparison and every run
   * - tb/isu_spine.svh
     - class ``isu_spine``: decode groups, result tags, retirement and
       branch resolutions
   * - tb/isu_scoreboard.svh
     - class ``isu_scoreboard``: shadow rename, result buses and the checks
   * - tb/isu_op.svh
     - class ``isu_op``: one slot of a decode group and its history
   * - tb/isu_tb_pkg.sv
     - package that holds the three classes
   * - tb/isu_tb.f
     - file list of the bench, without the RTL
   * - mk/tb.mk
     - make targets ``sim`` and ``sim-4state``

The bench samples every output at the rising edge that ends a cycle and
drives the inputs of the next cycle at the falling edge. Stimulus comes from
a generator of its own (xorshift64*), so a seed gives the same run in every
simulator.

Comparison with the model
^^^^^^^^^^^^^^^^^^^^^^^^^

From the first cycle in which the logic is in reset, ``dec_ready`` and every
``iss{q}_valid`` are compared in every cycle. The other ``iss{q}`` fields are
compared once the model shows a selection on that port, and ``iss{q}_op``
once the model's value is defined and not x. ``err_report`` is compared from
the second cycle with ``rst_n`` high. ``scan_out`` is not compared, because
the gate-level netlist drives it from the scan chains.

The spine
^^^^^^^^^

The spine offers decode groups, holding a group while ``dec_ready`` is low.
It gives ``res{q}`` for each multi-cycle operation with a destination a set
number of cycles after it leaves on ``iss{q}``, at most one a cycle on each
bus, and never for a killed operation. It retires in program order: an
operation retires once it has left, its result has been given and every
older branch has been resolved, and then returns the tag that its
destination replaced. It resolves a branch after the branch has left,
correctly or with a mispredict, in the order that a run asks for. After a
mispredict in cycle M it drops the operations that leave in M + 1 whose
``iss{q}_spec`` is set and whose ``iss{q}_epoch`` is within 32 of the
checkpoint.

Checks of the scoreboard
^^^^^^^^^^^^^^^^^^^^^^^^

The scoreboard renames every accepted operation itself, in program order,
with its own map, free list and checkpoints, and restores them on a
mispredict. It then checks:

* every correct-path operation leaves exactly once, on the port of its queue,
  with the destination, source tags, epoch, speculative bit and operation bits
  of the shadow rename;
* no tag is given while it is in use;
* no operation is selected before its sources are ready, with a result bus
  model that follows the hold register (a single-cycle producer's tag wakes
  its consumers for the next cycle, a ``res`` tag of cycle t three cycles
  later, or four when it was held);
* no selection passes over an older eligible operation of the same queue;
* a killed operation never leaves after M + 1, the interface rule in M + 1
  agrees with the program for every operation that leaves then, and a
  selection in M + 1 shows on the ``iss{q}`` fields with ``iss{q}_valid`` low;
* the ``iss{q}`` fields hold while ``iss{q}_valid`` is low;
* ``dec_ready`` and ``iss{q}_valid`` are low in every cycle with the logic in
  reset, and no group offered then is ever renamed;
* every bit of ``err_report`` is 0 unless a run injected its error, and then
  rises in exactly the cycle that the interface document gives.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Plusargs
     - What the run checks
     - Review findings
   * - ``+test=workload``
     - Sustained load: groups of four operations, one a queue, a branch in
       every second group, multi-cycle operations on queue 3, sources ready or
       from single-cycle producers. Rename and issue rates over 1,000 steady
       cycles, then 300 cycles with mispredicts. It gives the activity for
       power.
     - R5
   * - ``+test=result_bus``
     - A single-cycle selection and a ``res`` tag on one bus in one cycle,
       eight ``res`` tags on one bus while an add waits behind the hold
       register (exact cycles for every operation), then 400 groups with
       multi-cycle operations on every queue.
     - R1
   * - ``+test=sections``
     - An entry waiting in section 0 while section 1 fills, stalls dispatch and
       drains, on queues 0 and 1, then on every queue the entry last read is
       written again while its port is idle, then random load skewed to
       queue 0. Every selection is checked for a passed-over older eligible
       entry.
     - R2
   * - ``+test=free_list``
     - A branch checkpointed with head 0, lap 0 and P 0 whose wrong path pops
       all 96 tags, 96 tags popped before a branch without destination, and a
       wrong path of exactly 96 tags from heads away from 0 on both laps, some
       just before the head wraps. The correct path
       renames 24 groups from M + 3 without a returned tag, and a 25th waits.
     - R3
   * - ``+test=epochs``
     - Back-to-back mispredicts on a reused checkpoint number with an older
       checkpoint open, a second mispredict in M + 1 on an older checkpoint,
       a release while a consumer of a delayed tag waits in dispatch followed
       by 33 branches and a mispredict whose window takes in the consumer's
       epoch, and random load at the checkpoint limit of 32.
     - R4
   * - ``+test=decode_groups``
     - A group of four branches and four ready operations on one queue, each
       leaving by A + 7, ``res`` to ``iss`` in exactly t + 3 on every bus, a tag
       popped in each slot that stays busy for a later group, a tag broadcast
       on each bus that is ready for a later group, and 150 groups with two
       branches each.
     - R5, R6
   * - ``+test=reset``
     - Reset in the cycle an operation leaves on each port, reset in a
       saturating decode stream, inputs in the first cycle with
       ``rst_n`` high and in the cycle after it, inputs during reset, and a
       reset alone.
     - R7
   * - ``+test=mispredicts``
     - Ten mispredicts, each at a different distance from the branch's issue,
       so that killed operations are found in the input buffer, renamed and
       waiting, selected in M + 1 and leaving in M + 1.
     - R4
   * - ``+test=config``
     - Every command with legal and illegal values, both reserved kinds with
       every command, two packets of one group on one register, an illegal
       packet and a clear in one group, and a packet in a group with
       operations and a branch. Watermarks and the checkpoint
       limit are checked by the number of groups accepted before
       ``dec_ready`` stays low, which also shows that no reserved packet acts.
     - R2, R4
   * - ``+test=errors``
     - Each error class injected from the ports (map parity on every entry,
       with a read of every register after it, checkpoint parity,
       free-list signature, free-list overflow, payload parity on every queue,
       mispredict and resolution not in use) with the first cycle of its bit,
       and the clear after each.
     - R3, R7
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - 2,500 random groups at high load: any slots, kinds, queues and
       dependencies, results after 1 to 6 cycles, resolutions in any order
       with 15% mispredicts, packets including injections, and an occasional
       reset.
     - all

Every run also checks at its end that each correct-path operation left
exactly once.

Figures
-------

A line ``FIGURE name value`` gives a figure. The rates come from the workload
run. The latencies are the worst over the operations that meet their
conditions.

.. list-table::
   :header-rows: 1

   * - Figure
     - Condition
   * - ``renamed_per_100_cycles``
     - operations renamed in the 1,000 steady cycles, divided by 10
   * - ``issued_per_100_cycles``
     - operations leaving on ``iss*`` in the same cycles, divided by 10
   * - ``decode_to_issue_cycles``
     - issue cycle minus acceptance cycle, for an operation renamed without
       waiting, with its sources ready when it is dispatched, no operation of
       an older group still waiting in its queue and no held tag on its bus
   * - ``dependent_issue_gap_cycles``
     - issue cycle of a consumer minus that of its single-cycle producer,
       with nothing older waiting in the consumer's queue and no held tag on
       its bus
   * - ``mispredict_to_rename_cycles``
     - rename cycle of the first group after a mispredict, offered from M + 1,
       minus M
   * - ``two_branch_renamed_per_100_cycles``
     - operations renamed per 100 cycles with two branches in every group

The rename cycle is taken from the model's ``model_rename_valid`` and
``model_rename_packet`` outputs. The figures of the last run on the RTL, in
Verilator:

.. list-table::
   :header-rows: 1

   * - Run
     - Figures
   * - workload
     - renamed 400.0, issued 400.0, decode to issue 4, dependent gap 1,
       mispredict to rename 3
   * - result_bus
     - decode to issue 7, dependent gap 1
   * - free_list
     - mispredict to rename 3
   * - decode_groups
     - two-branch renamed 200.0, decode to issue 7
   * - mispredicts
     - mispredict to rename 3

The simulator gave the same figures in four states.

Running
-------

``make -f mk/tb.mk sim`` builds the bench with the RTL of design.json in
Verilator and runs every entry, printing each result, its time and its
figures. It fails when a run fails. ``make -f mk/tb.mk sim-4state`` runs the
same entries in the simulator named by ``SIM`` in tools/tools.mk. One run can
be repeated with ``build/tb/verilator/isu_tb +test=NAME +seed=N``, and
``+trace`` prints every branch resolution and every decode-to-issue sample above 4.

Mutants and coverage
--------------------

In sign-off runs S2 and S3 the twelve runs covered 100% of the RTL's lines
and branches, and caught 29 of the 30 mutants drawn over all modules and all
20 drawn in control logic. The survivor inverts the reset term of a payload
SRAM's read-clock enable (rtl/isu_payload_ram.sv), which changes only the
SRAM clock during reset.

A second draw with ``--seed 3`` on the finished bench caught 25 of 30, one
short of the bar. Its survivors are listed here as known weaknesses of the
bench:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - bit 3 of ``select_epoch - kill_ckpt`` inverted before the compare with
       32 (rtl/isu_issue_port.sv)
     - the compare reads only bit 5 of the difference, so no input can show
       it; the sign-off's proof of that did not finish in its time
   * - the reset term of a payload read-clock enable, and of the issue
       registers' clock-gate enable
     - both change only what those registers hold during reset, which the
       interface leaves undefined
   * - ``young_q`` stuck at 1 in the allocation of queue 1
       (rtl/isu_issue_queue.sv)
     - not explained from the ports; the sections run reaches the section
       change but did not fail
   * - one bit of the map-parity flip mask inverted
       (rtl/isu_error_report.sv)
     - not explained from the ports; the errors run flips every map entry in
       turn and reads all 32 registers
