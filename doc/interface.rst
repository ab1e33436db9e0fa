ISU interface
=============

The ISU takes decode groups of up to four operations a cycle, renames their
register fields onto physical tags, and issues them from four issue queues to
the four execution pipes of the spine. This document gives what is seen at the
ports and in the configuration registers, cycle by cycle, fully enough to
verify the block from its ports. Every rule that a testbench needs is given
here once.

All ports are synchronous to the rising edge of ``clk_core``. "Cycle t" is the
clock period that ends with the t-th rising edge. A value given on an input in
cycle t is registered at the end of cycle t. N is the number of entries of
each issue queue (the parameter ``IQ_ENTRIES``, 24 unless stated otherwise).

Ports
-----

Slot s and queue q run from 0 to 3.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk_core``
     - in
     - 1
     - clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``dec{s}_valid``
     - in
     - 1
     - slot s of the decode group holds an entry
   * - ``dec{s}_op``
     - in
     - 112
     - the decode slot (see Decode slot)
   * - ``dec_ready``
     - out
     - 1
     - the decode group given in this cycle is accepted
   * - ``iss{q}_valid``
     - out
     - 1
     - an operation leaves on issue port q in this cycle
   * - ``iss{q}_op``
     - out
     - 88
     - the operation bits of that operation
   * - ``iss{q}_dst_valid``, ``iss{q}_dst``
     - out
     - 1, 7
     - destination present, destination tag
   * - ``iss{q}_src1``, ``iss{q}_src2``
     - out
     - 7, 7
     - source tags
   * - ``iss{q}_epoch``, ``iss{q}_spec``
     - out
     - 6, 1
     - checkpoint number and speculative bit (see Checkpoints)
   * - ``res{q}_valid``, ``res{q}_tag``
     - in
     - 1, 7
     - result tag of a multi-cycle operation of pipe q
   * - ``ret{s}_valid``, ``ret{s}_tag``
     - in
     - 1, 7
     - a tag returned to the free list at retirement
   * - ``br_valid``, ``br_mispredict``, ``br_ckpt``
     - in
     - 1, 1, 6
     - branch resolution
   * - ``rel_valid``, ``rel_ckpt``
     - out
     - 1, 6
     - checkpoint release (see Release)
   * - ``err_report``
     - out
     - 8
     - error classes, sticky (see Errors)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - scan shift; ``scan_en`` is 0 in functional operation

Every input is registered at the block edge. Every output comes from a
register, except ``iss{q}_op``, which comes from the read port of a payload
SRAM. In the RTL ``scan_out`` is tied low; the chains are stitched in the
layout.

Decode slot
-----------

.. list-table::
   :header-rows: 1

   * - Bits of ``dec{s}_op``
     - Field
     - Meaning
   * - 1:0
     - kind
     - 0 operation, 1 configuration packet, 2 and 3 reserved
   * - 3:2
     - queue
     - issue queue of an operation, or queue argument of a packet
   * - 4
     - single
     - the operation produces its result one cycle after it issues
   * - 5
     - branch
     - the operation is a conditional branch and takes a checkpoint
   * - 11:6
     - dst
     - bit 11 valid, bits 10:6 logical register
   * - 17:12
     - src1
     - bit 17 valid, bits 16:12 logical register
   * - 23:18
     - src2
     - bit 23 valid, bits 22:18 logical register
   * - 111:24
     - body
     - 88 operation bits, passed to ``iss{q}_op`` unchanged

A decode group is the set of slots with ``dec{s}_valid`` high in a cycle in
which ``dec_ready`` is high. That cycle is the acceptance cycle A of the group.
The slots need not be contiguous. Program order is slot order, and a group is
older than every group accepted after it.

A reserved kind is handled as an illegal configuration packet: it is dropped
and reported.

Decode handshake
^^^^^^^^^^^^^^^^

``dec_ready`` is a register. The block holds up to two accepted groups in its
input buffer, and ``dec_ready`` is high in cycle t+1 exactly when, at the end
of cycle t, the input buffer holds at most one group that has slots left to
rename and the reset is not active (see Reset). The spine may change or drop
the slots that it offers while ``dec_ready`` is low. With no stall downstream
the buffer holds one group at the end of each cycle, so ``dec_ready`` stays
high and one group is accepted every cycle.

Rename
------

Rename groups
^^^^^^^^^^^^^

The oldest accepted group with slots left is renamed in rename groups. A
branch is an operation (kind 0) with the branch flag; the branch flag of a
packet or a reserved kind is ignored. A rename group is the remaining slots of
that decode group up to, not including, the first remaining slot that follows
a remaining branch and is itself a branch, a configuration packet or a
reserved kind; it is all remaining slots when there is no such slot. A rename
group therefore holds at most one branch, and no packet or reserved kind after
its branch. A decode group of operations with k branches is renamed as one
rename group when k is 0 or 1 and as k rename groups otherwise. The rename
groups of a decode group are renamed in consecutive cycles when nothing
stalls. A rename group is renamed in one cycle R, at the earliest the cycle
after its decode group was accepted (R = A + 1).

A rename group is renamed in cycle R only if all of these hold at the start of
cycle R:

* the number of free tags is at least the number of operations in the rename
  group with a valid destination;
* when it holds a branch, the number of checkpoints in use is below the
  checkpoint limit (a release in cycle R does not count);
* when it holds a configuration packet (or a reserved kind), no checkpoint is
  in use;
* the dispatch register is empty or every operation left in it is dispatched
  in cycle R;
* cycle R is not one of the two cycles after a mispredict (see Mispredict);
* the reset is not active.

Otherwise the rename group waits and is tried again in the next cycle.

Map and group bypass
^^^^^^^^^^^^^^^^^^^^

The rename map holds a 7-bit physical tag and a parity bit for each of the 32
logical registers. Each source field of each operation of a rename group is
renamed to the tag of the youngest earlier slot of the same rename group that
has a valid destination with the same logical register, else to the map entry
of that register. This holds whether or not the source is valid, so
``iss{q}_src1`` and ``iss{q}_src2`` are always defined. Each operation with a
valid destination takes the next tag from the free list, in slot order, and
the map entry of its register is written with the new tag at the end of cycle
R. When two slots of a group write the same register, the younger one's tag is
stored. An operation without a valid destination takes no tag and its
``iss{q}_dst`` is 0.

The parity bit of a map entry is the XOR of its seven tag bits. It is checked
for every valid source field that reads the map (not for one that takes a
bypassed tag), see Errors.

At reset, map entry r holds tag r (r = 0 to 31).

Free list
^^^^^^^^^

The free list is a circular list of 96 tags with a head index and a tail index
(0 to 95), each with a lap bit that toggles when the index wraps from 95 to 0.
The number of free tags is (tail - head) modulo 192, with each pointer read as
96 x lap + index. At reset the list holds tags 32 to 127 in positions 0 to 95,
the head is 0 with lap 0 and the tail is 0 with lap 1, so 96 tags are free.

Rename pops one tag from the head for each destination of the rename group.
Retirement pushes tags at the tail: each valid ``ret{s}`` of cycle t is pushed
at the end of cycle t + 1, in slot order, and the tag can be popped from cycle
t + 2. A push that would make the list hold more than 96 tags at the end of
the cycle (the tags free at the start of the cycle, less the cycle's pops,
plus the earlier pushes of the cycle) is dropped and reported as a free-list
overflow. The block always accepts ``ret{s}``. The
spine returns a tag only when the operation that replaced it retires, and it
never returns a tag of a killed operation.

A pop and a push in one cycle both take effect at the end of the cycle. The
pop is judged against the number of free tags at the start of the cycle, so a
tag pushed in cycle t + 1 cannot be popped in cycle t + 1.

The free list is guarded by a signature S, the XOR of every tag in the list,
updated with each tag pushed and popped, and by P, the XOR of every tag popped
since reset. In every cycle S is compared with the XOR of the stored tags from
the head up to the tail (see Errors).

Busy table
^^^^^^^^^^

The busy table holds one ready bit for each of the 128 tags. A tag popped in
cycle R is marked busy at the end of cycle R. A tag on either lane of a
result-tag bus in cycle t is marked ready at the end of cycle t. When a tag is popped and
broadcast in the same cycle, it ends the cycle busy. At reset every tag is
ready.

Dispatch
--------

The operations of a rename group renamed in cycle R are in the dispatch
register from cycle R + 1. Each operation goes to the issue queue named by its
queue field. In each cycle each queue takes at most one operation, the oldest
in the dispatch register that names it, and takes it only if the number of
valid entries of the queue at the start of the cycle is below its watermark.

The other operations wait in the dispatch register, in order, and the dispatch
register takes no new rename group until all of its operations have left,
except in the cycle in which the last of them leaves. So operations of one
rename group may be dispatched in different cycles and out of slot order
across queues, but never out of order within a queue.

Each source is ready at dispatch when it is not valid, or when its tag is ready
in the busy table at the start of the dispatch cycle, or when its tag is on
either lane of a result-tag bus in the dispatch cycle.

Issue queues
------------

Each queue has N entries. An entry holds the operation's source tags with
their ready bits, the destination tag and its valid bit, the single flag, the
epoch and the speculative bit. The 88 body bits, the branch and single flags
and a parity bit for each of two 46-bit words are written into the payload
SRAMs of the queue at the entry's index.

Allocation and age
^^^^^^^^^^^^^^^^^^

A dispatch takes the lowest-numbered free entry of its queue. An entry freed
by select or by a kill at the end of cycle t can be taken from cycle t + 1. A
valid entry is never written. Since the watermark is at most N, a queue below
its watermark always has a free entry.

The age of the entries is kept in dispatch order: an entry written in cycle t
is younger than every entry that is valid at the end of cycle t. Which entry
an operation takes is not seen at the ports.

Wakeup
^^^^^^

Each queue q owns result-tag bus q, which has two lanes and so carries up to
two tags a cycle. In cycle t:

* the select lane carries the destination tag of the operation that queue q
  selects in cycle t, if that operation has the single flag and a valid
  destination;
* the result lane carries the tag given on ``res{q}`` in cycle t - 1, if
  ``res{q}_valid`` was high.

Every source of every valid entry whose tag equals a tag on any lane of the
four buses in cycle t is ready from cycle t + 1. A tag given on ``res{q}`` in
cycle t therefore makes a waiting consumer eligible in cycle t + 2, and the
consumer leaves on ``iss*`` in cycle t + 3 when nothing older is eligible in
its queue.

Select
^^^^^^

An entry is eligible in a cycle when it is valid and both of its sources are
ready at the start of the cycle. In each cycle each queue selects its oldest
eligible entry, if it has one. The selected entry is freed at the end of the
cycle.

An operation selected in cycle S leaves on issue port q in cycle S + 1, with
``iss{q}_valid`` high, unless a mispredict kills it (see Mispredict). The other
``iss{q}`` fields show the operation last selected by queue q, and hold their
value while ``iss{q}_valid`` is low. They are undefined until the first
selection after reset. A killed single-cycle operation selected in M + 1 still
drives its destination tag on its select lane in M + 1.

Latencies
^^^^^^^^^

With nothing stalled, an operation of a group accepted in cycle A is renamed
in A + 1, dispatched in A + 2, selected in A + 3 at the earliest and leaves on
``iss*`` in A + 4. A consumer of a single-cycle producer selected in cycle S
(with nothing older eligible in its queue) is selected in S + 1, so the two
leave one cycle apart, whatever the ``res*`` traffic.

Checkpoints
-----------

A rename group that holds a branch allocates one checkpoint. Checkpoint
numbers are 6 bits: the low 5 bits are the checkpoint index (the SRAM address)
and bit 5 is a lap bit. Checkpoints are allocated in increasing number modulo
64, starting at 0 after reset. The checkpoint holds the map (each entry's tag
and parity bit) as it stands after the branch's slot (the writes of the slots
up to and including the branch, not of the slots after it), the free-list head
and its lap bit after the pops of the slots up to and including the branch,
and P after those pops. It is written at the end of cycle R + 1. Up to 32
checkpoints can be in use, and the configured limit (1 to 32, 32 after reset)
bounds the number in use.

Epoch and speculative bit
^^^^^^^^^^^^^^^^^^^^^^^^^

Each operation carries an epoch and a speculative bit from rename to issue.
Every operation renamed in cycle R up to and including the branch of its
rename group (every operation of a rename group without a branch) takes as
its epoch the number one below the next number to be allocated at the start
of cycle R (63 after reset), which is the youngest checkpoint in use whenever
one is. It is speculative exactly when a checkpoint that was in use at the
start of cycle R is still in use after the release of cycle R; the checkpoint
that the rename group allocates in cycle R does not count for these
operations. Every operation of the rename group after its branch takes the
branch's checkpoint, the number allocated in cycle R, as its epoch, and is
speculative. The operations of the next rename group take the branch's
checkpoint as their epoch too.

A branch does not count its own checkpoint, so a mispredict on it does not kill
it, and a branch that writes a register (a branch-and-link) still delivers its
result. Since checkpoints are allocated in sequence, the checkpoint of a
branch is always (``iss{q}_epoch`` + 1) mod 64, and the spine resolves the
branch with that number on ``br_ckpt``.

Release
^^^^^^^

A correct resolution is ``br_valid`` high with ``br_mispredict`` low and
``br_ckpt`` the number of a checkpoint in use. A resolution given in cycle t
is judged against the checkpoints in use at the start of cycle t + 1. Resolutions may come in any
order. The oldest checkpoint in use is released in the first cycle, from the
cycle after its resolution was registered (its resolution's cycle + 2), in
which it is resolved, at most one a cycle. When checkpoint c is released in
cycle t, the speculative bit of every operation with epoch c is cleared at the
end of cycle t wherever it is held: in the dispatch register, in the issue
queues, and in the operations written into a queue or loaded into an issue
register in cycle t. An operation renamed in cycle t already sees the release
of cycle t. The issue registers are not changed after they are loaded, so
every operation that leaves on ``iss*`` from cycle t + 1 on carries the
cleared bit.

The release of cycle t is given on ``rel_valid`` and ``rel_ckpt`` in cycle
t + 1. ``rel_valid`` is low in a cycle that follows no release, and
``rel_ckpt`` is defined only while ``rel_valid`` is high. In that cycle
the spine clears the speculative bit of every operation with epoch c that it
holds, before it applies the kill rule of a mispredict. Without this an
operation that waits long in the spine (a load that misses) keeps a stale bit,
and once 32 more checkpoints have been allocated its epoch number looks young
to the kill rule.

A correct resolution of a checkpoint that is not in use, or already resolved,
is reported (error class 7) and otherwise ignored.

Mispredict
^^^^^^^^^^

A mispredict is ``br_valid`` and ``br_mispredict`` high with ``br_ckpt`` = k,
the number of a checkpoint in use, in cycle M. A mispredict on a checkpoint
that is not in use is reported (error class 6) and otherwise ignored. For a
mispredict on checkpoint k:

* In cycle M + 1 every operation whose speculative bit is set and whose epoch
  e satisfies (e - k) mod 64 < 32 is killed: it is not dispatched in M + 1,
  it is removed from the dispatch register and the issue queues at the end of
  M + 1, and, when queue q selects it in M + 1, ``iss{q}_valid`` is low in
  M + 2 (the other ``iss{q}`` fields still show it). Every group accepted up to
  cycle M is removed from the input buffer at the end of M + 1. Checkpoint k is
  read in M + 1.
* Checkpoint k and every younger one are freed at the end of M + 1, so the
  next checkpoint allocated is number k.
* In cycle M + 2 the map, the free-list head with its lap bit and P are
  restored from checkpoint k, and S is set again to agree with the restored
  list.
* Rename resumes in cycle M + 3. No rename group is renamed in M + 1 or
  M + 2.

Groups given on ``dec*`` up to cycle M are on the wrong path. A group accepted
in M + 1 or later is kept, and ``dec_ready`` is high in M + 2. The first
correct-path group, given from M + 1, is therefore renamed in M + 3 at the
earliest.

Decode must withdraw or replace in cycle M + 1 a group that it offered up to
cycle M and that was not accepted, and offer only correct-path groups from
M + 1 on. This is an exception to holding an offer until it is accepted: the
block can remove only groups that it has accepted, and it keeps every group
accepted from M + 1, so a wrong-path group still offered then would be renamed
and issued as correct-path work. A second mispredict in M + 1 on an older checkpoint k' repeats the
sequence from M + 1, and rename resumes in M + 4.

Only operations that leave on ``iss*`` in M + 1 can be killed ones. The spine
drops those, and the operations in its own pipes, by the rule above, using
the epoch and speculative bit that each operation left with and the releases
given on ``rel*`` since. From M + 1 on, the spine gives no resolution of a
checkpoint freed by the mispredict until its number is allocated again, since
the branches that held them were killed. It drives no ``res*`` tag of a killed
operation from M + 1 on, and returns no tag on ``ret*`` before every operation
that may still read it has issued.

Configuration packets
---------------------

A slot of kind 1 is a configuration packet. It takes no tag and no queue
entry, and it is not counted as a renamed operation. It is applied at the end
of its rename cycle R, in slot order with the other packets of its group, so a
later packet wins. Since a rename group with a packet waits until no
checkpoint is in use, and no packet follows the branch in its rename group,
a packet is never applied on a wrong path.

.. list-table::
   :header-rows: 1

   * - Command (``dec{s}_op[27:24]``)
     - Action
     - Value (``dec{s}_op[35:28]``)
   * - 0
     - set the watermark of queue ``dec{s}_op[3:2]``, in effect from R + 1
     - 1 to N
   * - 1
     - set the checkpoint limit, in effect from R + 1
     - 1 to 32
   * - 2
     - clear the error report
     - ignored
   * - 3
     - invert the stored parity bit of map entry ``value``
     - 0 to 31
   * - 4
     - invert one parity bit of the next checkpoint written
     - ignored
   * - 5
     - invert the parity bit of the low payload word of the next operation
       written into queue ``dec{s}_op[3:2]`` from R + 1
     - ignored
   * - 6
     - invert bit 0 of the free-list signature S
     - ignored
   * - 7
     - set the error mask (from release 1.3; illegal before), held from R + 1
       (see Error mask)
     - any, bit i masks class i
   * - 8 to 15
     - illegal
     -

A packet with an illegal command or an out-of-range value is ignored and
reported as error class 5. Every value of command 7 is legal, so from release
1.3 a packet (kind 1) with command 7 is never reported. A reserved kind whose
command field holds 7 is still class 5 and writes no mask. Commands 3 and 6 invert, so two of them on the same
bit in one group cancel. Commands 4 and 5 arm an injection, and a second one
before it is used changes nothing. A checkpoint write dropped by a restore
does not use up a pending command 4. When the group of a command 3 also writes that map
entry, the written value is stored with its parity inverted. A packet's own
register fields read nothing from the map. Lowering the checkpoint limit below the number in
use stops allocation until enough checkpoints are released. Lowering a
watermark below the occupancy stops dispatch to that queue until entries
leave. The watermark of every queue is N after reset.

Errors
------

``err_report`` is a register with one sticky bit for each class. A bit is set
by its event and cleared by reset or by a packet with command 2. When an event
and the clear fall on the same end of cycle, the bit is set, unless the class
is masked (from release 1.3, see Error mask).

.. list-table::
   :header-rows: 1

   * - Bit
     - Class
     - Event
     - Bit high from
   * - 0
     - map parity
     - a valid source field reads a map entry with wrong parity in rename
       cycle R
     - R + 1
   * - 1
     - checkpoint parity
     - a word of checkpoint k has wrong parity at its restore in M + 2
     - M + 3
   * - 2
     - free-list signature
     - S differs from the XOR of the stored tags at the start of cycle t
     - t + 1
   * - 3
     - free-list overflow
     - a push of cycle t + 1 is dropped (``ret*`` given in t)
     - t + 2
   * - 4
     - payload parity
     - an operation leaving on ``iss*`` in cycle I (``iss{q}_valid`` high,
       so not a squashed one) has a payload word with wrong parity
     - I + 1
   * - 5
     - illegal packet
     - a packet of rename cycle R has a reserved kind, an illegal command or
       an out-of-range value
     - R + 1
   * - 6
     - mispredict not in use
     - ``br*`` of cycle t is a mispredict on a checkpoint not in use
     - t + 2
   * - 7
     - resolution not in use
     - ``br*`` of cycle t is a correct resolution on a checkpoint not in use
       or already resolved
     - t + 2

Parity is even: each parity bit is the XOR of the bits it covers. An error
never changes what the block does with the data. A restore with a checkpoint
parity error still restores, and an operation with a payload parity error
still issues. After a signature mismatch S is loaded from the stored tags, so
one fault is reported once.

A packet with command 6 applied at the end of cycle R makes S differ in cycle
R + 1, so bit 2 is high from R + 2, also when a mismatch reloads S at the end
of R.

Error mask
^^^^^^^^^^

From release 1.3 the block holds an 8-bit error mask, written by command 7 and
0 after reset. Release 1.3 added it as a metal-only ECO of release 1.2, and
from release 1.4 it is part of the RTL, with the same behaviour at the ports
and nothing else changed. Bit i of the mask stops class i from setting ``err_report`` bit
i. An event is judged against the mask held in the cycle at whose end it
would set its bit, which is one cycle before its "bit high from" cycle. A
command 7 of rename cycle Rm writes the mask at the end of Rm, so the new mask
is held from Rm + 1 and judges the events that would make a bit high from Rm +
2 on. An event that would make its bit high in Rm + 1 or earlier is judged by
the old mask.

.. list-table:: Events judged by the mask written in Rm
   :header-rows: 1

   * - Bit
     - Class
     - Old mask
     - New mask
   * - 0
     - map parity
     - rename cycle R up to Rm, including the group of the command 7
     - R from Rm + 1
   * - 1
     - checkpoint parity
     - restore in M + 2 up to Rm (a packet waits while a checkpoint is in
       use, so Rm is never M + 1 or M + 2)
     - M + 2 from Rm + 1
   * - 2
     - free-list signature
     - mismatch at the start of cycle t up to Rm
     - t from Rm + 1
   * - 3
     - free-list overflow
     - ``ret*`` given in t up to Rm - 1 (push dropped in t + 1 up to Rm)
     - ``ret*`` given from Rm
   * - 4
     - payload parity
     - issue cycle I up to Rm
     - I from Rm + 1
   * - 5
     - illegal packet
     - rename cycle R up to Rm, including the other packets of the group of
       the command 7
     - R from Rm + 1
   * - 6
     - mispredict not in use
     - ``br*`` of cycle t up to Rm - 1
     - ``br*`` from Rm
   * - 7
     - resolution not in use
     - ``br*`` of cycle t up to Rm - 1
     - ``br*`` from Rm

The mask changes only what is reported. A masked event has every other effect
that it has without the mask (a signature mismatch still reloads S, an
operation with a payload parity error still issues), and it is not kept: a bit
that is unmasked later is set only by a later event. A bit that is already set
stays set when its class is masked, until a clear or a reset. The mask cannot
be read at the ports.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A write and a read of one payload entry
     - An entry is written at the end of its dispatch cycle and read at the
       end of its select cycle, which is later. A freed entry can be written
       again from the cycle after its select cycle, and the read data of the
       earlier select are kept on ``iss{q}_op`` through the write.
   * - A checkpoint restore and a checkpoint write in one cycle
     - The restore read wins. The write belongs to a rename group of cycle M,
       which is on the wrong path, and it is dropped.
   * - A retire push and a pop in one cycle
     - Both take effect at the end of the cycle. The pop is limited by the
       count at the start of the cycle and never takes a tag pushed in that
       cycle.
   * - An allocation and a wakeup of one tag in one cycle
     - The tag ends the cycle busy. (The spine broadcasts no tag that is
       free, so this arises only from a faulty spine.)
   * - A mispredict and a correct resolution
     - Only one resolution can be given a cycle. A correct resolution of a
       checkpoint freed by a mispredict is reported as class 7.
   * - A release and a mispredict on a younger checkpoint in one cycle
     - Both take effect. The release clears the speculative bit of its epoch
       at the end of the cycle.
   * - A release of c in cycle t and an operation of epoch c leaving on
       ``iss*``
     - An operation leaving in cycle t or earlier carries the set bit, which
       the spine clears on ``rel*`` in t + 1. One leaving from t + 1 on
       carries the cleared bit.
   * - A select-lane tag and a result-lane tag on one source in one cycle
     - The source is ready from the next cycle. Both lanes of all four buses
       are compared with every source, so no tag waits for a lane.
   * - A mispredict while ``dec_ready`` is low and a wrong-path group is
       offered
     - Decode withdraws or replaces the group in M + 1 (see Mispredict). A
       group accepted from M + 1 is kept as correct-path work.
   * - A configuration packet in a group with operations and a branch
     - A packet before the branch is in the branch's rename group, which
       waits until no checkpoint is in use and is then renamed in one cycle.
       The packet takes effect at the end of that cycle, so the operations of
       the group are dispatched under the new setting. A packet that follows
       the branch of its rename group starts the next rename group, which
       waits until no checkpoint is in use, the branch's included.
   * - Two packets of one group that set the same register
     - The higher slot wins.
   * - An error event and a clear of the error report in one cycle
     - The bit is set, unless the event's class is masked in that cycle, in
       which case the bit is cleared.
   * - A command 7 and an error event that would set its bit at the same end
       of cycle
     - The event is judged by the mask held in that cycle, the old one. The
       new mask judges events from the next cycle on.
   * - A command 7, a clear and an error event at the same end of cycle
     - The clear and the mask write both take effect. With the event's class
       low in the old mask the bit is set, and with it high the bit is
       cleared.
   * - A command 7 and an illegal packet in one rename group
     - The command 7 is not reported. The illegal packet is reported as class
       5 when bit 5 of the old mask is low and not reported when it is high,
       whichever slot holds the command 7 and whatever value it writes.
   * - Two command 7 packets in one group
     - The higher slot's value is written.
   * - A reset while the mask is set
     - The mask is 0 at the end of the first cycle in reset, like
       ``err_report``, so every class is reported from the first event after
       the reset. A command 7 in the first group accepted after the reset
       writes the mask like any other.
   * - Several ``ret*`` tags that overflow the list
     - Pushes are taken in slot order and each one that would pass 96 is
       dropped.
   * - A mispredict of a checkpoint in the cycle of its release (resolved
       correctly before, a fault of the spine)
     - The mispredict wins, and the checkpoint is not released.
   * - A mispredict on a checkpoint whose write is still pending
     - Not possible: the branch of a checkpoint is renamed at least two cycles
       before it can issue.

Reset
-----

``rst_n`` is sampled at each rising edge. The logic is in reset in cycle t + 1
when ``rst_n`` was low in cycle t, so a reset of n cycles on ``rst_n`` (cycles
t to t + n - 1) holds the logic in reset in cycles t + 1 to t + n.

* ``dec_ready`` is low in every cycle in which the logic is in reset.
  ``iss{q}_valid`` and ``rel_valid`` are low in those cycles and in the cycle
  after the last of them, so nothing selected or released while the logic is
  in reset is given out. A group
  accepted in cycle t, in which ``rst_n`` is first low, is discarded and never
  renamed.
* ``res*``, ``ret*`` and ``br*`` given in a cycle in which ``rst_n`` is low
  are ignored.
* In the first cycle with ``rst_n`` high again (t + n) inputs are taken
  normally, and ``dec_ready`` is high from t + n + 1.
* The reset returns every register of the Reset values table to its value
  at the end of the first cycle in reset (t + 1), whatever was in flight, so
  ``err_report`` reads 0 from t + 2.

.. list-table:: Reset values
   :header-rows: 1

   * - State
     - After reset
   * - map
     - entry r holds tag r with its parity
   * - free list
     - tags 32 to 127, head 0 lap 0, tail 0 lap 1, S = 0, P = 0
   * - busy table
     - every tag ready
   * - checkpoints
     - none in use, next number 0, limit 32
   * - watermarks
     - N for every queue
   * - issue queues
     - empty
   * - input buffer and dispatch register
     - empty
   * - ``err_report``
     - 0
   * - error mask (from release 1.3)
     - 0
   * - injections
     - none pending

The other data registers (tags and payload bits of entries, the fields of the
issue registers) are not reset.
