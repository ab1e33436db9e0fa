Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone. Each finding below gives the failing case that was shown, its
severity, the change to the plan or the reason for none, and the testbench
run, assertion or flow run that covers it. Runs are named by their plusargs
(``test=NAME``) and are listed in doc/verification.rst. Assertions are named
by their label in the RTL.

A serious finding whose fix is a rule of the RTL also names a fault, a patch
in tests/faults/ that takes the fix out of a copy of the RTL. The sign-off
applies each patch with ``patch -p1`` and requires the testbench to fail,
while the unchanged RTL passes. A serious finding without a fault gives the
reason.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Queue 0 selects a single-cycle producer while ``res1`` carries a load's
       tag, and queue 1 may not select the consumer in the next cycle. Eight
       load tags returning on one bus kept a lone ready add from issuing for
       eight cycles, 13 cycles from decode.
     - serious
     - The single-cycle tag has the bus. A displaced external tag waits one
       cycle in a hold register, and a queue is masked only while its hold
       register is full.
     - ``test=result_bus`` (a consumer whose bus also takes a ``res`` tag, and
       eight ``res`` tags on one bus with one ready add waiting), assertion
       ``a_hold_blocks``, gap and decode-to-issue figures printed from runs
       with ``res`` traffic. No fault, because the fix of R16 removed the
       hold register and mask, and the fault of R16 puts the mask back.
   * - R2
     - An entry waits in section 0 while section 1 fills and drains. Under
       the first rule the tail wrapped into section 0, selected a younger
       entry ahead of it and overwrote it.
     - serious
     - The tail enters the other section only when it is empty, else restarts
       its own section when that is empty, else stops. The young section is
       the one holding the last allocated entry.
     - ``test=sections`` (the sequence, with a check on every select that no
       older eligible entry was passed over), assertion ``a_write_free`` in
       the issue queue. No fault, because the sections were replaced by the
       fix of R15.
   * - R3
     - A branch checkpoints head 0 with P 0 and the wrong path pops all 96
       tags, which leaves the same words as 96 tags popped before a branch
       with no destination. One case must restore 96 free tags, the other 0.
     - serious
     - Head and tail carry lap bits, the checkpoint's head lap bit is kept in
       a flip-flop vector, and the count is restored as tail minus head.
     - ``test=free_list`` (both sequences, and a wrong path that pops exactly
       96 tags, checking the count, no signature error and rename by M+3),
       assertion ``a_count_range``, fault ``free_list_no_lap.patch``
   * - R4
     - An operation held in the dispatch register missed a release and was
       killed 32 branches later by a reused number. After a restore of k the
       correct path took epoch k and was killed by the next branch that
       reused k. A 5-bit epoch could not tell an old operation from a killed
       one.
     - serious
     - 6-bit checkpoint numbers with a lap bit, the epoch of the youngest
       checkpoint in use, the speculative bit taken after the cycle's release
       and cleared in every holder, the kill rule on the speculative bit and
       (e - k) mod 64 < 32, and killed operations squashed at the issue
       registers.
     - ``test=epochs`` (back-to-back mispredicts on a reused number with an
       older checkpoint open, and a release while a consumer waits in
       dispatch followed by 32 branches and a mispredict of the reused
       number), ``test=random`` runs (seeds 1 and 2) at the limit of 32 whose spine drops
       killed operations by the interface rule, the scoreboard's check
       that every correct-path operation issues exactly once, fault
       ``dispatch_keeps_spec.patch``
   * - R5
     - A group of four branches is renamed over four cycles, or four ready
       operations steer to one empty queue, and slot 3 left in A+8 with a
       five-cycle base.
     - serious
     - ``iss{q}_op`` comes straight from the payload SRAM's read port, so the
       base is four cycles and both cases leave by A+7.
     - ``test=decode_groups`` (both groups), ``test=result_bus`` (the ``res``
       to ``iss`` timing of t+3), the ``decode_to_issue_cycles`` figure of every run, the
       placed timing of the SRAM-to-pin path in the run records, fault
       ``issue_extra_stage.patch``
   * - R6
     - A decode group with one branch before its last slot, cut into rename
       groups at the branch, renames in two cycles, so groups with a branch
       in slot 0, 1 or 2 run at 200 renamed per 100 cycles against 400.
       Groups with two branches need two checkpoint writes, and the
       checkpoint SRAMs take one a cycle.
     - serious
     - A rename group ends only before a second branch, or before a packet or
       reserved kind that follows the branch of its rename group. The
       checkpoint holds the map, the free-list head with its lap bit and P as
       they stand after the branch's slot, and the slots after the branch take
       the new checkpoint as their epoch with the speculative bit set. A
       decode group of operations with one branch in any slot renames in one
       cycle. One with k branches renames in k cycles, since one checkpoint
       write a cycle stays, and the throughput target is stated for groups
       with at most one branch.
     - ``test=workload`` (a branch in half of the groups, in any slot, 400
       renamed and 400 issued per 100 cycles), ``test=decode_groups`` (a
       branch in slot 0, 1 or 2 of every group, recorded as
       ``branch_group_renamed_per_100_cycles`` and
       ``branch_group_issued_per_100_cycles``; two branches at each pair of
       slots in two rename cycles; ``two_branch_renamed_per_100_cycles``),
       faults ``rename_cut_after_branch.patch``,
       ``checkpoint_whole_group.patch`` and ``packet_after_branch.patch``
   * - R7
     - With a registered ``dec_ready`` a group accepted in the first cycle in
       which the registered reset acts was dropped by the reset.
     - serious
     - The raw ``rst_n`` feeds the D input of ``dec_ready`` and of every
       ``iss{q}_valid``, and gates the capture of ``res*``, ``ret*`` and
       ``br*``. A group accepted in the cycle in which ``rst_n`` first falls
       is discarded, as the interface document says.
     - ``test=reset`` (reset in a saturating decode stream, a reset alone,
       and ``dec``, ``ret`` and ``br`` in the first cycle after the reset
       ends), the project's four-state reset simulation (``make
       check-xprop``), fault ``dec_ready_late_reset.patch``
   * - R8
     - The kit's SRAM views carry 1.345 pJ a clock edge, so with the 1 mW of
       the limits added the fourteen SRAMs counted 63 mW instead of 14 mW.
     - serious
     - The flow and the sign-off read SRAM views built by script with their
       power groups removed and their timing unchanged. The SRAM clocks are
       gated to their access cycles.
     - ``make check-views`` (no power group left, every timing table equal to
       the kit's), the sign-off's power and ir checks on the layout. No
       fault, because the fix lies in the views and the flow, not in the RTL.
   * - R9
     - The wakeup loop was recomputed at about 1.05 ns at SS in LVT with
       derates and margins, and about 1.34 ns in RVT.
     - moderate
     - The queue band uses LVT with SLVT allowed, and nothing late gates
       select.
     - the placed timing of each run, with the loop's worst path recorded in
       runs/
   * - R10
     - Lesser cases: a checkpoint limit that let a 33rd checkpoint overwrite a
       live one, speculative configuration packets, state behind a closed
       clock gate during reset, an entry not freed in its select cycle, a
       dependent-issue figure without a minimum, and a retire model too slow
       for a 24-cycle free list.
     - minor
     - All fixed in the plan: the limit stalls at or above it, a packet waits
       until no checkpoint is in use, every gate enable is forced on during
       reset, an entry is freed when selected, the figure has a minimum of 1,
       and the spine model returns tags within a few cycles.
     - ``test=config``, ``test=random``, assertion ``a_one_select``, the
       ``bench_min_dependent_issue_gap_cycles`` goal, ``make check-xprop``
   * - R11
     - Three readings were raised and not taken: the cell ceiling of 100,000
       as a size target, supply pins on the north edge as a breach of the pin
       rule, and eight compares per source to remove the bus conflict of R1.
     - none
     - The ceiling is twice the planned size and the size is held by the
       sizing parameter. The pin rule is read as one for signal interfaces,
       since the chip's vertical M7 grid meets the block at its north and
       south edges. Eight compares per source would cost about 10,000 cells
       against the requirements' four result-tag buses.
     - the floorplan check (``make check-floorplan``: signal pins on the south
       edge only, supply pins on M7 at the north and south edges)

Second review
-------------

A second review of the plan, again by reading only, raised five cases after
the first layout. Each was given a directed test that was run on the design as
it then stood (RTL and model of commit 9ca078a) before anything was changed.
The outcomes of those runs are in doc/verification.rst. The fix of R15
replaces that of R2, and the fix of R16 replaces that of R1 and takes the
eight compares a source that R11 declined.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12
     - A branch-and-link writes a register and takes checkpoint k as its
       own epoch. Its mispredict kills it by its own rule, so the spine drops
       its result, while the restored map names its tag. The reader of r14 waited
       for ever (multi-cycle variant failed, single-cycle variant passed).
     - serious
     - A branch takes the epoch and speculative bit of the operations before
       it, and the spine resolves it on (epoch + 1) mod 64.
     - ``test=epochs`` (``case_branch_link``, single-cycle and multi-cycle
       result), fault ``branch_own_epoch.patch``
   * - R13
     - A load left with epoch 0 and its speculative bit set. Checkpoint 0 and
       32 more were released during its miss, and a mispredict on checkpoint
       33 matched (0 - 33) mod 64 = 31, so the spine dropped the load's
       result.
     - serious
     - Output ``rel_valid`` and ``rel_ckpt`` gives each release a cycle later,
       and the spine clears the speculative bits that it holds.
     - ``test=epochs`` (``case_epoch_alias``), every run's cycle compare of
       ``rel*`` with the model, fault ``no_release_port.patch``
   * - R14
     - A wrong-path group offered while ``dec_ready`` was low in the
       mispredict cycle and still offered afterwards was accepted in M + 2 and
       issued as correct-path work. The block behaved as specified, so the
       fault was in the contract.
     - serious
     - Decode must withdraw or replace such a group in M + 1, stated as an
       exception to holding an offer. No RTL change.
     - ``test=mispredicts`` (``case_wrong_path``, mispredict with
       ``dec_ready`` low), and the bench's check of its own driver. No
       fault, because the fix is a rule of the interface.
   * - R15
     - Two operations in entries 15 and 16 of one queue waited 40 cycles for
       a load. Allocation stopped with 30 entries free, and renaming ran at
       1.70 a cycle against 4, stopping for 26 cycles.
     - serious
     - The sections are replaced by allocation of the lowest free entry and
       an age matrix, from which the oldest eligible entry is selected. N is
       taken down to 24 for area.
     - ``test=sections`` (``case_section_stall``), assertions
       ``a_write_youngest`` and ``a_select_found`` in the issue queue, fault
       ``select_by_entry.patch``
   * - R16
     - One ``res0`` tag was displaced by a single-cycle producer's tag into
       the hold register, whose mask delayed the producer's single-cycle
       consumer. The dependent gap was 2, and the figure excluded held tags,
       so it had passed.
     - serious
     - Each result-tag bus has a select lane and a result lane, every source
       compares with all eight tags, and the hold register and mask are
       removed. The figure has no exclusion.
     - ``test=result_bus`` (``case_held_tag_gap``), the
       ``dependent_issue_gap_cycles`` figure of every run, fault
       ``result_lane_mask.patch``

Review of the changed plan
--------------------------

The plan with the fixes of R12 to R16 was reviewed again from the
requirements and the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17
     - The result lanes double the wakeup compares, and the age matrix adds
       N(N-1)/2 flip-flops a queue. Recomputed at N = 32 the block grows to
       about 70,000 placed cells and starts the frozen outline at about 57%.
       At N = 24 it is still about 59,000.
     - serious
     - N is set to 24, the bottom of its range. The planned size is
       corrected to the measured one, and the outline is sized again at 46%
       for the changed RTL, which is frozen again.
     - synthesis at N = 24, 28 and 32 (doc/spec.rst, Sizes),
       ``make check-floorplan``. No fault, because the fix is a size.
   * - R18
     - The wakeup-loop estimate was carried over from the plan with sections,
       four compares a source and a 30 um band.
     - moderate
     - The result lanes compare the ``res*`` input registers, so their
       matches start at the clock edge and only the select-lane compares lie
       in the loop. The loop is judged on the placed and routed timing.
     - the placed timing of each run, with the loop's worst path recorded in
       runs/
   * - R19
     - ``rel_valid`` and ``rel_ckpt`` add seven signal pins, 1,047 in all.
     - minor
     - Counted in the floorplan, with ``rel*`` between ``br*`` and
       ``err_report`` at the east end.
     - ``make check-floorplan`` (pin order)
   * - R20
     - The speculative bit of a rename group with a branch could be read as
       counting the group's own new checkpoint. A load before the first
       branch after reset would then be speculative on a checkpoint that
       never clears it.
     - minor
     - The interface states that the checkpoint allocated in the rename cycle
       does not count.
     - the cycle compare with the model in every run
   * - R21
     - "No resolution of checkpoint k from M + 1" forbids resolving the
       number when it is allocated again.
     - minor
     - Reworded: no resolution of a freed checkpoint until its number is
       allocated again.
     - ``test=epochs`` and the random runs, whose spine resolves reused
       numbers

Spare cells and metal-only ECOs
-------------------------------

The spare-cell plan and the ECO stage of release 1.2 (specification, "Spare
cells") were reviewed from the specification, the floorplan picture and the
plan, before the flow placed any spare. Each finding below is a case that
would stop a real metal-only fix.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - No rows run between the checkpoint SRAMs (x 66.1 to 137.0 um, y
       85.9 to 98.3 um). Sliding along the rows alone put two north islands
       on one place on each side of the SRAMs and left no island near the
       rename map, whose cells then lay up to 37.5 um from one.
     - serious
     - The island search moves over rows and sites together and treats
       placed islands as obstacles, and the two islands move just below the
       SRAMs. The worst distance is measured from flip-flops and from all
       cells.
     - the spare check of ``make check-floorplan`` (overlap, SRAM halo, pin
       band and both distances) on the final layout
   * - E2
     - A gate that touches only new nets, such as the inverter between two
       NAND2 cells that make a NAND3, has no pins to place it by, and a
       multiplexer's inverter would go near its select's driver, up to 40 um
       from its AO22.
     - serious
     - Gates that share a new net form a group, which takes the nearest island
       with room for all of it, measured from the group's existing pins. A
       group that no island can hold fails the stage instead of being split.
     - the stage's grouping, on the drill's one-gate group. A group of several
       gates has not been run.
   * - E3
     - The router loads the other wires but may move them to make way, so an
       ECO can change nets that it never touched, clock nets too. A first
       run of the drill moved one neighbouring net.
     - moderate
     - The router runs in a session of its own, with every other net held as
       special wiring of its exact shapes, and only the changed nets' routes
       are spliced into the release's DEF.
     - the drill's frozen check, whose rerouted nets equal the nets that the
       stage changed (runs/e1_eco_drill.rst)
   * - E4
     - Spare gates, ties and tie nets are don't-touch, and the database
       refuses to connect a pin of a don't-touch cell or net, so the first
       spare taken stops the stage.
     - moderate
     - The stage takes the mark off the spare that it uses and the tie nets
       that change, and sets it again on the tie nets afterwards.
     - the drill
   * - E5
     - A NAND2 meant as an inverter with only A named, or an OAI22 used as an
       OAI21, keeps its other inputs tied low and drives a constant.
     - moderate
     - Every input must be named, and ``0`` and ``1`` take the island's ties.
     - the stage refuses a gate line with an unnamed input
   * - E6
     - The chains are stitched again after the tree in the order of its
       leaves, and the spare flip-flops are leaves by then.
     - moderate
     - The second stitch skips every ``spare_*`` cell.
     - the spare check (no spare on a chain), and the flow's check at every
       stage that no spare's connections changed
   * - E7
     - A spare flip-flop taken by an ECO keeps its name, so a scan check that
       excuses every ``spare_*`` flip-flop would pass an unscanned register.
       The flip-flop has only QN, so one added to a chain inverts the rest.
     - moderate
     - The check excuses only free spares. A taken spare must be listed in the
       ECO's report of spares taken and is then held to the chain rules.
     - ``make test-check-floorplan``, whose bad copies include a spare taken
       without a report and a spare on a chain
   * - E8
     - Every connection reaches its M1 pin through a V1 via and its M1
       landing, so a frozen table that holds M1 fails on the first new
       connection. A net that is reconnected also loses its old wire on every
       layer it used, up to M7.
     - moderate
     - The ECO's frozen table holds placement, base layers, clock tree, pins,
       pin order and outline, and no wiring layer. The nets that changed are
       counted instead.
     - the drill's frozen check
   * - E9
     - After an ECO the spare checks fail on the spares that it took.
     - minor
     - The floorplan check takes the ECO's report of spares taken.
     - the floorplan check on the drill's layout

Error mask (release 1.3)
------------------------

The error mask of release 1.3 (interface, "Error mask"; specification,
"Error mask (release 1.3)") was reviewed from the interface text, the RTL
patch, the ECO plan and change list and the trial ECO's layout, by working
each class's event cycles, the tapped nets' cones and the stage's scan
stitching through. The testbench patch was written from the interface text
alone, and the points that it found unclear are listed too.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The stage compared the escaped instance names of the database
       (``u_dispatch.op\[494\]...``) with the plain names of the chain file,
       so the chain file that it wrote held none of the eight stitched mask
       flip-flops, with the old lengths and inversions. A shift of such a
       chain sees one more cycle and inverted data.
     - serious
     - Names are compared in plain form, and the stage fails if a stitched
       flip-flop is missing from the chain file that it writes.
     - ``make eco-scan`` (scan shift through every chain of the ECO's
       netlist), which fails with the release's chain file on the ECO's
       netlist (runs/r1_error_mask.rst)
   * - M2
     - The nearest chain link took three mask flip-flops into chain 9 (465 to
       468) and two into chain 11, so the chains were no longer within one
       flip-flop of each other. Taking the shortest chains instead gave links
       of up to 117 um, whose x1 drivers broke the slew limit (0.44 ns
       against 0.32 ns).
     - moderate
     - Each flip-flop goes ahead of the nearest flip-flop on one of the
       shortest chains, so the eight chains of 464 take one each and all 16
       hold 465, and a link longer than 20 um gets a spare BUFx4 beside each
       of its flip-flops.
     - the scan check of ``make eco-check`` (chain spread at most 1) and the
       sign-off's electrical check
   * - M3
     - Each tapped net gains a load and a wire to an island, and most of the
       decode nets lie on the rename paths. A value bit tapped 40 um away on
       an x1 driver (``_024935_``) broke the slew limit on the router's
       extraction, and the worst setup slack fell from +67 ps to +5.6 ps on
       the router's extraction.
     - serious
     - The taps take the polarity or buffered copy with the most slack, the
       select lines and the fire terms are buffered once for all eight
       multiplexers, the report gates go first to the islands nearest their
       flip-flops, bit 2 is masked on its event, off the clear path, and each
       mask flip-flop drives its far loads through a BUFx4.
     - the sign-off's slack and electrical checks of ``isu_900_eco``
       (runs/r1_error_mask.rst): +31.6 ps setup, +7.6 ps hold, no slew
       over the limit
   * - M4
     - The nearest island for the multiplexer of one mask bit (c3_r0) put
       two wires on adjacent pins of one AO22, and the router left an
       end-of-line fault on M2 there in every call.
     - moderate
     - The change list leaves that spare out (``avoid``), and the stage
       allows up to three router calls before it fails.
     - the stage's own check of the routed nets and the sign-off's DRC
   * - M5
     - A command 7 must not be taken from a slot outside the rename group or
       from a packet that has not fired (a group waiting for free
       checkpoints), and a second command 7 in the group must win.
     - none found
     - The select of each slot reads the rename group's slot bit, and the
       mask loads only when ``fire`` is high, through an OAI22 whose other
       term holds the mask, and 0 in reset. The chain of multiplexers runs
       from slot 0 to slot 3, so the highest slot wins.
     - the ``error_mask`` run (two command 7 packets, first group after a
       reset) on the ECO's netlist in gate simulation, and the equivalence
       runs
   * - M6
     - The old class-5 event gate (``_086127_``) is left driving a net with no
       load once its one load moves to the new event.
     - minor
     - Kept: removing it would change the base layers. The net is left
       unrouted and the structure check passes.
     - the sign-off's structure and routing checks
   * - M7
     - The interface said that an event and a clear at the same end of cycle
       set the bit, which a masked event does not. It also left open whether a
       reserved kind with command field 7 writes the mask, and the class-1
       boundary that the table gives cannot be reached, since a packet waits
       while a checkpoint is in use.
     - minor
     - The interface text now says so in each place.
     - the ``error_mask`` run, which makes each class's event before, at and
       after the mask write
   * - M8
     - The bench patch built each offered group in an automatic local array of
       four handles. Verilator keeps such an array across calls, so a case
       that offered fewer slots than the case before it offered the earlier
       case's operation again, and the block rightly issued it twice. The
       four-state simulator clears the array and passed.
     - serious
     - The list is padded with explicit nulls on every call.
     - the sign-off's bench, gatesim, coverage and mutants runs of
       ``+test=errors`` in Verilator, which failed on the first patch
   * - M9
     - The equivalence check of the sign-off compares the ECO's netlist with a
       netlist synthesised again from the patched RTL. Synthesis builds the
       free-list signature's XOR trees differently, and the checker leaves
       the next states of the signature and of ``err_report[2]`` undecided.
     - serious
     - None within the ECO, whose netlist keeps release 1.2's structure, and
       the checker's effort is fixed. The cones of the eight registers in the
       ECO's netlist are held gate by gate to release 1.2's, which release
       1.2's own equivalence check proved, apart from the one moved pin of
       ``err_report[2]``. The row stands in signoff/pending. The project's
       equivalence run on the final netlist found no register relation in
       its time budget and decides nothing.
     - ``make eco-cones`` (with a bad copy that fails), the sign-off's rtl
       check, and the bench on the ECO's netlist (gatesim)

Release 1.4
-----------

Release 1.4 (specification, "Error mask in the RTL (release 1.4)") was
reviewed from the interface, the specification and the plan for the
revision, the make file and the built layouts of releases 1.2 and 1.4, by
working cases that would break the chip's integration or the older releases.
The footprint, the chains and the spares were compared by script between the
final DEFs of 1.2 and 1.4: the PINS sections, the die, the rows, the tracks and
the power grid are identical, the abstract LEF equals release 1.2's byte for
byte, all 16 chains hold 465 flip-flops with every flip-flop on one chain and
the eight mask flip-flops among them, and all 1,120 spares have the name,
cell, place and orientation of release 1.2's and are free.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - ``make metal-eco ECO=error_mask``, as documented for release 1.3,
       took release 1.4's layout once 1.4 became the default release. The
       change list names nets of release 1.2's netlist: 77 of its 84 names
       exist in 1.4's as unrelated nets (``_046951_``, the D of
       ``err_report[1]`` in 1.2, is an age-matrix D in 1.4), and the stage
       creates the 7 missing ones as new nets, so it would have rewired 1.4
       without an error, into the folder of release 1.3's layout.
     - serious
     - An ECO that makes a release runs only with that release
       (``ECO_RELEASE_error_mask = 1.3``), and the documents give
       ``RELEASE=1.3``.
     - ``make eco-release-check ECO=error_mask`` fails with the default
       release and passes with ``RELEASE=1.3`` (CI step eco_source)
   * - N2
     - ``make signoff RELEASE=1.2`` passed no layout to the sign-off, so it
       judged release 1.4's layout and RTL; it built build/flow_1.2 twice at
       once and wrote 1.2's views into build/handoff, which 1.4's rebuilt
       check reads.
     - serious
     - ``make signoff`` refuses releases 1.0 to 1.2, which were signed off
       at their own commits, and an older release's views go to
       build/handoff_1.x.
     - ``make signoff RELEASE=1.2`` stops with a message (run record R2)
   * - N3
     - The frozen table compares with whatever build/flow_1.2 holds. With
       ``dec0_valid`` moved by one track in copies of both DEFs the frozen
       check passed, and it failed against the real release 1.2.
     - minor
     - ``make signoff`` first checks that build/flow_1.2/final/isu.def is
       release 1.2's (md5 a00afa28).
     - ``make check-base-layout``, which fails on release 1.4's DEF
   * - N4
     - Release 1.3's layout had not been rebuilt since the flow's settings
       and overlays changed.
     - minor
     - Rebuilt with ``make metal-eco RELEASE=1.3``.
     - run record R2
   * - N5
     - The README still gave release 1.3 as the current release, with no
       1.4 figures and a CI step that had been replaced.
     - serious
     - Rewritten for release 1.4.
     - none automatic
   * - N6
     - A make-file comment still called views/ release 1.2's.
     - minor
     - Corrected.
     - none

Terms without a function at the ports
-------------------------------------

The rule that every clock-gate enable is forced on during reset, so that no
state behind a closed gate keeps its power-up value, is also applied where it
has no effect, and the mutants that survive every draw (doc/verification.rst)
show it. Each payload SRAM's read gate takes ``read | reset``, but the SRAM
loads its read register only while its read enable, ``read`` alone, is high,
so the clock edges added in reset do nothing. The same holds for the payload
write gates (``write | reset``, write enable ``write``) and the checkpoint
SRAM gates (``write | read | reset``, chip enable ``write | read``). The issue
registers' gate takes ``select | reset`` and loads zeros into the ``iss{q}``
fields during reset, although the interface leaves those fields undefined
until the first selection after reset. These terms cost a few gates and some
clock edges in reset. The RTL stays frozen for them, and a later revision can
drop them or limit the rule to gates in front of state that is read as valid
after reset.
