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

The model and the bench both take N = 24 entries a queue, the default of
``IQ_ENTRIES``. The bench overrides no parameter of the block.

The bench samples every output at the rising edge that ends a cycle and
drives the inputs of the next cycle at the falling edge. Stimulus comes from
a generator of its own (xorshift64*), so a seed gives the same run in every
simulator. Because simulators evaluate the arguments of a call in different
orders, an operation takes its random bits from its own number rather than
from the sequence, and every draw from the sequence stands in a statement of
its own.

Comparison with the model
^^^^^^^^^^^^^^^^^^^^^^^^^

From the first cycle in which the logic is in reset, ``dec_ready``,
``rel_valid`` and every ``iss{q}_valid`` are compared in every cycle.
``rel_ckpt`` is compared whenever ``rel_valid`` is high, the only cycles in
which the interface defines it. The other ``iss{q}`` fields are compared once
the model shows a selection on that port, and ``iss{q}_op`` once the model's
value is defined and not x. ``err_report`` is compared from the second cycle
with ``rst_n`` high. ``scan_out`` is not compared, because the gate-level
netlist drives it from the scan chains.

The spine
^^^^^^^^^

The spine offers decode groups, holding a group while ``dec_ready`` is low.
When it gives a mispredict in cycle M, it withdraws at the end of M every
group that it has not had accepted, so that from M + 1 it offers only groups
made after the mispredict. The assertion ``a_withdrawn`` checks that no
operation first offered up to M is offered again after M.

It gives ``res{q}`` for each multi-cycle operation with a destination a set
number of cycles after it leaves on ``iss{q}``, at most one a cycle on each
bus. It retires in program order: an operation retires once it has left, its
result has been given and every older branch has been resolved, and then
returns the tag that its destination replaced. It resolves a branch after the
branch has left, correctly or with a mispredict, in the order that a run asks
for, and always on checkpoint (``iss{q}_epoch`` + 1) mod 64.

The spine keeps the epoch and speculative bit with which each operation left,
and clears the bit of every operation that it holds whose epoch is given on
``rel_ckpt``. On a mispredict it drops, by the interface's kill rule, the
results and resolutions that it still owes and the operations that leave in
M + 1. A run fails when the rule drops an operation on the correct path, or
keeps one on the wrong path whose result or resolution the spine still
owes.

Checks of the scoreboard
^^^^^^^^^^^^^^^^^^^^^^^^

The scoreboard renames every accepted operation itself, in program order,
with its own map, free list and checkpoints, and restores them on a
mispredict. It then checks:

* every correct-path operation leaves exactly once, on the port of its queue,
  with the destination, source tags, epoch, speculative bit and operation bits
  of the shadow rename;
* no tag is given while it is in use;
* no operation is selected before its sources are ready, with a model of the
  two lanes of each bus (a single-cycle producer's tag wakes its consumers for
  the next cycle, a ``res`` tag of cycle t for cycle t + 2);
* no selection passes over an older eligible operation of the same queue;
* a killed operation never leaves after M + 1, the interface rule in M + 1
  agrees with the program for every operation that leaves then, and a
  selection in M + 1 shows on the ``iss{q}`` fields with ``iss{q}_valid`` low;
* the ``iss{q}`` fields hold while ``iss{q}_valid`` is low;
* ``rel_valid`` is high exactly in the cycle after each release of the
  scoreboard's own checkpoints, with that checkpoint on ``rel_ckpt``;
* ``dec_ready``, ``rel_valid`` and ``iss{q}_valid`` are low in every cycle with
  the logic in reset, and no group offered then is ever renamed;
* every bit of ``err_report`` is 0 unless a run injected its error, and then
  rises in exactly the cycle that the interface document gives;
* the slots that the model renames in a cycle are the rename group that the
  interface's rule (Rename groups) gives for the slots left.

Runs
----

The directed cases of the second review can be run alone with
``+case=NAME`` added to their run's plusargs, and ``+case=none`` leaves them
out.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Plusargs
     - What the run checks
     - Review findings
   * - ``+test=workload``
     - Sustained load: groups of four operations, one a queue, a branch in
       any slot of every second group, multi-cycle operations on queue 3,
       sources ready or from single-cycle producers. Rename and issue rates over 1,000 steady
       cycles, then 300 cycles with mispredicts. It gives the activity for
       power.
     - R5
   * - ``+test=result_bus``
     - A single-cycle selection and a ``res`` tag on the two lanes of one bus
       in one cycle, and eight ``res`` tags on one bus in a row beside
       single-cycle operations of its queue, with exact cycles for every
       operation (a lone add of the queue leaves three cycles after its
       rename). Twice on each bus, each lane wakes readers by either source
       in every queue in exact cycles. Every entry of every queue then waits
       by both sources for one tag on each lane of each bus, with the tags
       127, 64 and 33 taken in turn from the free list after a reset, so that
       each bit of every compare is seen at 1 and at 0. Case
       ``held_tag_gap``: a ``res0`` tag on the result lane in the cycle in
       which queue 0 selects a single-cycle producer, whose consumer must
       leave one cycle after it. Case ``entry_lanes``: on each queue in turn,
       every entry holds a producer behind one gate with its consumer waiting
       in the next queue, once with single-cycle producers, whose consumers
       must leave one cycle after them, and once with multi-cycle producers,
       whose consumers must wait for their result tags. Then 400 groups with
       multi-cycle operations on every queue.
     - R1, R16
   * - ``+test=sections``
     - On every queue, twice: a long waiter dispatched into a full queue
       between blocked operations, ready operations that take the entries
       freed below it and still leave after every older one, and younger
       waiters on the same tag that leave after it, all in exact cycles. On
       every queue, three times: the queue filled, partly drained and filled
       again, so that age and entry number disagree, and its waiters released
       in groups by eight producers a few cycles apart. All queues filled in
       age order with entry i waiting for producer i mod m, for m = 1 to 23,
       and the producers released one at a time, so that every pair of
       entries is once the two oldest eligible entries of its queue, the
       lower-numbered one older. On every queue the entry last read is
       written again while its port is idle. Case ``section_stall``: X and Y
       wait 40 cycles in queue 0 for a load while groups on all four queues
       stream behind them, and rename must keep four a cycle throughout. Case
       ``age_pairs``: every queue is filled with placeholders, entry i waiting
       for producer i, and the producers are released one every second cycle
       in the order of a path through the entries (k, k + 1, k - 1, k + 2 and
       so on up to k + 12, mod 24). Each freed entry is taken by the next of
       24 operations that wait for one gate, so their age order is the path.
       The twelve paths, each taken forward and backward, hold every ordered
       pair of entries once as neighbours, so each of the 552 ordered pairs of
       each queue (2,208 in all) is once the two oldest eligible entries, the
       first of the pair older. When the gate opens, the operations must leave
       one a cycle in age order, and the case fails if the model's entries
       show a pair that was never the oldest two. Then random load that
       crowds each queue in turn. Every selection is checked for a
       passed-over older eligible entry.
     - R2, R15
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
       epoch, and random load at the checkpoint limit of 32. Case
       ``branch_link``: a speculative branch that writes r5 is mispredicted
       with its result outstanding (single-cycle and multi-cycle), and a
       correct-path reader of r5 must get the result. Case ``epoch_alias``: a
       load leaves speculative on checkpoint c, c and 32 more checkpoints are
       released during its miss, and a mispredict on c + 33 must not drop its
       result.
     - R4, R12, R13
   * - ``+test=decode_groups``
     - A group of four branches and four ready operations on one queue, each
       leaving by A + 7, ``res`` to ``iss`` in exactly t + 3 on every bus, a tag
       popped in each slot that stays busy for a later group, a tag broadcast
       on each bus that is ready for a later group, and 150 groups with two
       branches each. Case ``branch_pairs``: for each of the six pairs of
       branch slots, a group of four whose slots before the second branch are
       renamed in A + 1 and the rest in A + 2. Case ``restore_after_branch``:
       a group with its branch in slot 0, 1 or 2, renamed in one cycle, whose
       slots after the branch write r20 (written before them in the group)
       and r21 and r22; they must leave speculative on the branch's
       checkpoint, and after a mispredict of the branch the correct path must
       read r20 to r22 and take tags as they stood just after the branch's
       slot. Case ``packet_after_branch``: a watermark packet after the
       branch of its group, in three positions; the slots before the packet
       are renamed in A + 1, and the packet and the slots after it wait for
       the branch's release and are renamed three cycles after its
       resolution. Case ``branch_rate``: after a reset, a group of four
       single-cycle operations with destinations every cycle, one a queue in
       a random order, a branch in slot 0, 1 or 2, and sources written by the
       group before; branches are resolved correctly one to three cycles
       after they leave. Over 1,000 steady cycles both rates must be 400 per
       100 cycles.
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
       waiting, selected in M + 1 and leaving in M + 1. The branch of
       mispredict d (0 to 9) is in slot d mod 4, the slots after it in its
       rename group are on the wrong path, and the correct path reads the
       registers that its group writes. Twice a killed
       operation selected in M + 1 on every queue. Case ``wrong_path``: a
       wrong-path group W is offered while ``dec_ready`` is low in the
       mispredict cycle and withdrawn in M + 1; W must never be accepted and
       the first correct-path group is renamed in M + 3.
     - R4, R14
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
       reset. The run fails unless branches were renamed in each of the four
       slots and some operation renamed after the branch of its rename group
       was killed.
     - all

Every run also checks at its end that each correct-path operation left
exactly once.

Release 1.3 (error mask)
~~~~~~~~~~~~~~~~~~~~~~~~

The bench of release 1.3 is release 1.2's with the patch
eco/error_mask/bench.patch, written from the interface text alone, which
``make eco-source`` applies to a copy in build/eco_error_mask/src. The model
holds the mask and judges each event by the mask held in the cycle at whose
end it would set its bit. ``+test=config`` also applies a command 7 that must
not be reported and finds commands 8 to 15 illegal, and the random runs issue
command 7 in two of every ten packets, so their traffic differs from release
1.2's. The design allows 12 runs, so the directed cases below run inside
``+test=errors`` after its own cases and a reset; ``+test=error_mask`` runs
them alone.

.. list-table::
   :header-rows: 1

   * - Case (``+case=``)
     - What it does
   * - ``bits``
     - each mask bit alone and all but one, with an event of every class
   * - ``sticky``
     - set bits stay when masked; masked events change nothing, also after a
       clear; unmasking reports nothing until a new event
   * - ``edges``
     - for classes 0 and 2 to 7, the event's bit set at the end of Rm - 1 to
       Rm + 2, the mask bit going 0 to 1 and 1 to 0, with and without a clear
       in the command 7's group (112 cases)
   * - ``restore_edges``
     - class 1 with the command 7 renamed at M + 3, M + 4 and in the branch's
       own group
   * - ``illegal``
     - a command 7 and an illegal packet in one group: old mask bit 5, slot
       order and the written bit 5 in all eight combinations
   * - ``two_masks``
     - two command 7 packets in one group, three slot layouts
   * - ``reset``
     - a reset in mid-traffic with the mask at 0xFF, then an event of every
       class
   * - ``first_after_reset``
     - a command 7 offered during a reset, taken in the first group after it

The run fails on release 1.2's RTL (the first command 7 is reported), with the
mask taken out of the RTL, with the mask taken out of both RTL and model
(the expected values alone catch it), and with the mask applied one cycle
early (``edges`` and ``illegal`` fail). The class-1 boundary that the
interface table gives cannot be reached, since a packet waits while a
checkpoint is in use, so early masking passes ``restore_edges``.

Release 1.4
~~~~~~~~~~~

From release 1.4 the bench in tb/ is release 1.3's (release 1.2's with
eco/error_mask/bench.patch), and it runs on the RTL in rtl/, which holds the
mask. The cases and runs above are unchanged, so every run of the sign-off and
of CI checks the mask. The bench of releases 1.0 to 1.2, which the rebuilds of
those releases need, is derived by ``make base-source`` and checked against
the sums of release 1.2's files. ``make test-base-source`` shows that the
check fails with one RTL line changed and with a bench file missing.

Runs on the design before the fix
---------------------------------

The five cases of the second review were first run on the design as it then
stood, the RTL and model of commit 9ca078a (two sections of 16 entries, one
lane a bus with a hold register, a branch on its own checkpoint's epoch). The
twelve runs took 2.34 s in Verilator.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Case
     - Finding
     - Result on 9ca078a
   * - ``branch_link``
     - R12
     - The single-cycle variant passed. The multi-cycle variant failed: the
       branch's result tag was cancelled by the kill rule of its own
       mispredict, and the reader of its register had not left when the
       case gave up at M + 64.
   * - ``epoch_alias``
     - R13
     - Failed. The load left with epoch 0 and its speculative bit set,
       checkpoint 0 was released in cycle 18 and checkpoints 1 to 32 by
       cycle 57, and the mispredict on checkpoint 33 in cycle 64 matched
       (0 - 33) mod 64 = 31 < 32, so the load's result was never given.
   * - ``wrong_path``
     - R14
     - The withdrawn variant passed, with the correct-path group renamed in
       M + 3. In the kept variant W was accepted in M + 2 and renamed and
       issued as correct-path work, a flaw of the contract and not of the
       RTL.
   * - ``section_stall``
     - R15
     - Failed. With X and Y in entries 15 and 16, 68 operations were renamed
       in the 40 cycles of the wait (1.70 a cycle against 4), and renaming
       stopped for 26 cycles with at least 61 free tags.
   * - ``held_tag_gap``
     - R16
     - Failed with a dependent gap of 2. Without the exclusion of held tags,
       the gap figure read 3, 4, 2 and 4 in result_bus, sections and the two
       random runs.

The kept variant of ``wrong_path`` lies outside the interface now, which
requires decode to withdraw or replace W in M + 1, so it has been dropped
from the stimulus. The spine withdraws such groups itself and
``a_withdrawn`` checks it.

Figures
-------

A line ``FIGURE name value`` gives a figure. The rates come from the workload
run, and the branch-group rates from ``branch_rate`` in decode_groups. The
latencies are the worst over the operations that meet their conditions.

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
       waiting (in A + 1 + k, with k rename groups before it in its decode
       group), with its sources ready when it is dispatched and no operation
       of an older group still waiting in its queue
   * - ``dependent_issue_gap_cycles``
     - issue cycle of a consumer minus that of its single-cycle producer, for
       a consumer dispatched by the producer's select cycle, whose other
       source is ready by then, with no older operation of its queue selected
       before it
   * - ``mispredict_to_rename_cycles``
     - rename cycle of the first group after a mispredict, offered from M + 1,
       minus M
   * - ``two_branch_renamed_per_100_cycles``
     - operations renamed per 100 cycles with two branches in every group
   * - ``branch_group_renamed_per_100_cycles``
     - operations renamed in the 1,000 steady cycles of ``branch_rate``,
       divided by 10
   * - ``branch_group_issued_per_100_cycles``
     - operations leaving on ``iss*`` in the same cycles, divided by 10

The rename and dispatch cycles are taken from the model. Every run prints
the dependent gap when it has a pair that meets the condition, and the gap
must read 1 in each. The figures of the last run on the RTL, the same in
Verilator and in the simulator:

.. list-table::
   :header-rows: 1

   * - Run
     - Figures
   * - workload
     - renamed 400.0, issued 400.0, decode to issue 4, dependent gap 1,
       mispredict to rename 3
   * - result_bus
     - decode to issue 7, dependent gap 1
   * - free_list, mispredicts
     - mispredict to rename 3 (and dependent gap 1 in mispredicts)
   * - decode_groups
     - two-branch renamed 200.0, branch-group renamed 400.0 and issued
       400.0, decode to issue 7, dependent gap 1
   * - sections, epochs, reset, errors, random (both seeds)
     - dependent gap 1

Every run passed in both, and each run's log was the same line for line in
the two. The random runs renamed 452, 452, 453 and 445 branches in slots 0
to 3 (seed 1) and 440, 447, 432 and 464 (seed 2), and killed 673 and 676
operations renamed after the branch of their rename group. The run times,
from ``make sim-4state`` in the simulator, each with its compile, and in
Verilator from a build of the same sources with the C++ optimization off
(``-O0``), since the build of ``make sim`` had not ended after 37 minutes:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Verilator (s)
     - Simulator, four states (s)
   * - workload
     - 1,425
     - 1.01
     - 0.71
   * - result_bus
     - 3,631
     - 1.47
     - 0.94
   * - sections
     - 10,221
     - 4.90
     - 1.26
   * - free_list
     - 786
     - 0.37
     - 0.47
   * - epochs
     - 2,355
     - 0.95
     - 0.79
   * - decode_groups
     - 2,591
     - 1.70
     - 0.82
   * - reset
     - 224
     - 0.13
     - 0.40
   * - mispredicts
     - 382
     - 0.17
     - 0.42
   * - config
     - 4,889
     - 2.98
     - 0.75
   * - errors
     - 11,440
     - 4.85
     - 1.34
   * - random, seed 1
     - 5,376
     - 2.69
     - 0.86
   * - random, seed 2
     - 5,309
     - 2.11
     - 0.89
   * - all twelve
     - 48,629
     - 23.33
     - 9.65

Running
-------

``make sim`` builds the bench with the RTL of design.json in Verilator and
runs every entry, printing each result, its time and its figures. It fails
when a run fails. Its build is slow: the main C++ file of the bench is
22 MB, its compile at ``-Os`` had not ended after 37 minutes, and a build at
``-O0`` takes about 12 minutes. ``make sim-4state`` runs the same entries in four states in
the simulator, through ``$(SIM_RUN)`` of tools/tools.mk with the plusargs at
the end of the file list. One run can be repeated with
``build/tb/verilator/isu_tb +test=NAME +seed=N``, and ``+trace`` prints every
branch resolution, every decode-to-issue sample above 4 and every dependent
gap above 1.

Mutants and coverage
--------------------

On the current RTL the twelve runs cover all 513 lines and all 118 branches
of the RTL in the sign-off's coverage check, and the sign-off's default draw
of mutants is caught 28 of 30 over all modules and 20 of 20 in control logic
(CI's function step at commit e09e50e). On the RTL before the rename cut
before a second branch, the cases ``age_pairs`` and ``entry_lanes`` took the
default draw from 27 to 29 of 30 and the draw with ``--seed 3`` to 27 of 30,
with 20 of 20 in control logic (runs M1 and M2 in runs/README.rst).

Two hand-made mutants of the checkpoint are caught in decode_groups (case
``restore_after_branch``), mispredicts, epochs, workload and both random
runs: one that takes the map after the whole rename group, so that the
correct path reads a wrong-path tag, and one that takes the free-list head
and P after all the group's pops, so that the correct path gets other
destination tags. The scoreboard alone, with the comparison with the model
left out, catches both in ``restore_after_branch`` and mispredicts.

The age-matrix bits (bit 0 of row 17 of queue 2 in the default draw, bit 7
of row 1 of queue 0 in seed 3) survived because the runs made every pair of
entries the two oldest eligible entries of a queue only with the
lower-numbered entry older. ``age_pairs`` gives every ordered pair, and both
are caught in the sections run. Bit 6 of entry 21 of queue 1 is the entry's
``broadcast`` bit, set for a single-cycle operation with a destination, whose
tag its select lane then carries. Entries are taken lowest first, so entry 21
is reached only in a nearly full queue. The cases that fill a queue put
single-cycle operations with destinations there, but none of their tags had
a reader, and the lost wakeup showed at no port. ``entry_lanes`` gives every
producer in every entry a waiting consumer, and the mutant is caught in the
result_bus run. In the seed 3 draw one more mutant, the test enable of an
age-matrix row's clock gate stuck at 1, was proved to change no output and
was replaced.

The survivors change nothing that doc/interface.rst defines:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw
     - Why it survives
   * - the reset term of a payload read-clock enable (rtl/isu_payload_ram.sv),
       stuck at 1 or inverted
     - both
     - it only adds or removes read clock edges of a payload SRAM while its
       read enable is low, when the SRAM does not read
   * - the registered reset in front of ``iss_valid`` (rtl/isu_issue_port.sv),
       stuck inactive
     - default, current RTL
     - the raw ``rst_n`` already holds ``iss_valid`` low in reset, and in the
       first cycle after it, when only the registered reset is still active,
       every queue is empty and selects nothing
   * - the reset term of the issue registers' clock-gate enable
       (rtl/isu_issue_port.sv), stuck at 0
     - seed 3
     - it changes only what the ``iss{q}`` fields show from a reset to the
       first selection after it, which the interface leaves undefined
   * - bit 3 of ``select_epoch - kill_ckpt`` inverted before the compare with
       32 (rtl/isu_issue_port.sv)
     - seed 3
     - the compare reads only bit 5 of the difference, so no input can show
       it. The sign-off's proof of that stopped at its time limit.
