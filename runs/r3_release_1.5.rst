R3: release 1.5, the rename cut before a second branch
=======================================================

Release 1.5 changes the rename cut. A decode group was cut into rename groups
after each branch, so a group whose branch sat in slot 0, 1 or 2 took two
rename cycles. The sustained workload drew its branch only in slot 3, where
the cut costs nothing, so the throughput figures could not see the loss. With
the workload's branch drawn from all four slots, release 1.4's RTL gave:

.. code-block:: none

   FIGURE renamed_per_100_cycles 290.2
   FIGURE issued_per_100_cycles 290.5
   FIGURE decode_to_issue_cycles 5

(four-state simulator, release 1.4's RTL and bench with the new workload, run
again here). A rename group now ends only before a second branch, or before a
packet or reserved kind that follows the branch of its rename group. The
checkpoint is staged from the map, the free-list head with its lap bit and P
as they stand after the branch's slot, and the slots after the branch take the
branch's checkpoint as their epoch with the speculative bit set.

Bench
-----

The reference model, scoreboard and bench were changed from the interface
document. On release 1.4's RTL, 11 of the 12 runs fail on the comparison with
the model (free_list passes), and each new case of decode_groups fails on its
own check when the model comparison is left out (``branch_rate``: 200.2
renamed and 200.0 issued per 100 cycles). Two checkpoint mutants (the map, or
the head and P, taken after the whole group) fail restore_after_branch,
mispredicts, epochs, workload and both random runs. On the mended RTL all 12
runs pass in four states and in Verilator:

.. code-block:: none

   workload       renamed_per_100_cycles 400.0, issued_per_100_cycles 400.0, decode_to_issue_cycles 4
   decode_groups  two_branch_renamed_per_100_cycles 200.0,
                  branch_group_renamed_per_100_cycles 400.0, branch_group_issued_per_100_cycles 400.0

Three faults were added for the sign-off (the old cut, a checkpoint of the
whole group, a packet inside the branch's rename group), and the fault whose
branch takes its own checkpoint was written again for the new epoch lines.

Layout
------

Each trial is one run of ``make final`` at 8 threads (about 6 minutes), at
900 MHz, on release 1.2's floorplan, judged with ``signoff run --only
slack,electrical`` on ``isu_900``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Router, setup SS / hold FF
     - Sign-off, setup SS / hold FF
     - What it showed
   * - R3
     - release 1.4's flow on the mended RTL (48,834 cells synthesized, 810
       more than 1.4)
     - +95.2 / +16.0 ps
     - +106.3 / +7.4 ps
     - every hold path under 12 ps was an input (23 under 14 ps); the worst,
       ret0_tag[5] to u_freelist.ret_tag_q[5], read +16.8 ps in the router
   * - H3
     - the routed ECO lowers the inputs' hold delay by 10 ps for its repair
     - +62.7 / +15.8 ps
     - +68.7 / +14.2 ps
     - the inputs' hold was mended (worst +18.0 ps), but the repair put a
       delay cell on br_ckpt[0]'s stem, ahead of the kill logic as well as
       its register
   * - H4
     - H3, and the repair's setup floor at 90 ps (50 before)
     - +94.9 / +15.9 ps
     - +106.0 / +14.2 ps
     - taken: 532 cells added by the ECO (280 in R3), worst input hold
       +18.1 ps, the binding hold path a scan link as in release 1.4

The router's session reads both corners with the outside drivers of
constraints/environment.sdc taken from the slow library, and picks its own
reference register for the port budgets. On ret0_tag[5] the input buffer was
5 ps slower in the router than in sign-off at FF, and the reference register's
clock 3.5 ps later, so every input's hold read about 9 ps better in the
router. The release overlays of 1.0 to 1.2 and 1.4 keep the old margins, and
``make final RELEASE=1.4`` and ``RELEASE=1.2`` still give 09fb945f and
a00afa28.

H4's DEF (md5 98f815a1) was built twice, in build/flow_h4 and build/flow,
with the same result. The own checks on it passed: the floorplan check (0 of
12 failed, SLVT 1.7% of 58,539 cells, 1,120 spares free, 16 chains of 465),
the scan shift through all 16 chains, the four-state reset simulation, and the
clock report:

.. code-block:: none

   corner        min     mean      max     skew port_worst   sram_min   sram_max   slew_max
   slow        187.1    200.1    213.3     26.1        9.9      132.5      172.2       40.5
   fast        107.0    115.7    124.6     17.6        8.9       72.7      103.5       21.1

The hand-off views were written again (``make update-views``). The abstract
is unchanged, and both timing views changed.

Flow check
----------

The flow's own check of unconstrained endpoints had run in func mode only,
for a reason that no longer held. In shift mode the constraints leave no
endpoint unconstrained on R3's global placement, and a copy of them without
output delays fails with 504, so the check now runs in both modes.
