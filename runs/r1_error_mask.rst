R1: the error mask as a metal-only ECO of release 1.2
====================================================

Release 1.3 adds the error mask of configuration command 7 (interface,
"Error mask") to release 1.2 with spare cells alone. The RTL and bench
patches are in eco/error_mask/, and the change list changes.eco is written by
changes.py. The stage ran on build/flow, whose DEF is release 1.2's (md5
a00afa28...), at 8 threads.

Finding the nets to tap
-----------------------

The release's netlist is flat and its nets are unnamed, and synthesis had
merged most error events into the next state of ``err_report``. The nets
were found by simulating the whole netlist from random register states
(32,768 at once, with the decode registers biased towards packets and the
fire condition's registers towards firing) and matching every net against
functions computed from the RTL: the head-entry multiplexer outputs of every
slot's kind, command and value bits, the group-slot bits, ``fire``,
``packet_valid`` and the raw illegal decode of each slot, the clear, and the
old class-5 event. Events 2, 4, 5 and 6 exist as nets; 0, 1, 3 and 7 do not,
which is why the mask goes in front of each flip-flop's D rather than on the
events. The equivalence runs below check the taps in place.

Trials
------

Each trial is one run of ``make metal-eco ECO=error_mask`` (36 to 60 s); the
slack is the router's own extraction at 900 MHz, which read 26 ps worse than
the sign-off's on the same layout.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup / hold (router)
     - What failed
   * - 1
     - one group per multiplexer bit with its flip-flop, groups by shared new
       nets
     - none
     - the router left 3 end-of-line faults on M2 at ``spare_c3_r0_ao22_1``
       (B1, B2) in 20, then 30 rounds
   * - 2
     - that AO22 avoided
     - -88.3 / +11.0 ps
     - one x1 INV and NAND2 drove fire and fire-or-reset to eight islands
       (339 ps)
   * - 3
     - buffers on fire and on both polarities of each select
     - -31.7 / +11.1 ps
     - the hold term tapped the first clear net, ``_045268_``, on the
       block's slowest path to ``err_report[2]``
   * - 4
     - hold term from a buffered clear copy, bit 2 masked on its event
     - +1.8 / +11.1 ps
     - taps on x1 multiplexer outputs of the rename paths (``_024824_`` lost
       86 ps)
   * - 5
     - taps of the polarity or copy with more slack, slots 0 and 1 in a group
       of their own
     - +5.6 / +3.6 ps
     - sign-off: +31.4 / +4.2 ps and all checks run passed, but the chain
       file held no mask flip-flop (M1) and chain 9 grew by three (M2)
   * - 6
     - chain file fixed, each flip-flop on a shortest chain
     - -3.5 / +9.5 ps
     - sign-off electrical: 19 pins over the 0.32 ns slew limit on links of
       up to 117 um driven by x1 flip-flops
   * - 7
     - a spare BUFx4 at both ends of each link over 20 um, and one for each
       mask flip-flop's far loads
     - +1.1 / +8.9 ps
     - none: sign-off +31.6 / +7.6 ps, electrical and slack pass

Two trials placed the multiplexers first and by their decode pins alone;
they put a report gate 109 ps from its flip-flop (-57.3 ps) and were
dropped.

The final layout
----------------

The stage mapped 123 gates and 8 flip-flops onto spares and moved 9 pins,
and 10 more buffers went onto the scan links: 133 spares in all. It routed 274
nets while 58,687 were held, and took under a minute.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (S10)
     - R1
   * - setup at SS, 900 MHz (sign-off)
     - +67.0 ps
     - +31.6 ps
   * - hold at FF (sign-off)
     - +14.7 ps
     - +7.6 ps
   * - register skew at SS (``make eco-clock-report``)
     - 22.0 ps
     - 23.6 ps
   * - scan chains
     - 16 of 464 or 465
     - 16 of 465, shift passes (``make eco-scan``)
   * - spares taken
     - none
     - 133 (``make eco-check``: 12 of 12)
   * - mask set (``make eco-masks``)
     - none
     - M2 to M7, V1 to V6; M1 unchanged

The worst setup path at 900 MHz still runs from ``u_decode.head`` through the
slot multiplexers into ``u_rename.map``: the taps on those multiplexer outputs
cost it 35 ps. The worst hold path is a scan link into a mask flip-flop.

Sign-off
--------

Both levels ran whole with ``--record`` on the final layout (DEF md5
3f246d81...), against release 1.2's DEF, at 12 jobs.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``isu_eco`` (800 MHz)
     - ``isu_900_eco`` (900 MHz)
   * - verdict
     - ``SIGNOFF OPEN isu_eco: 29 passed; open: equiv; not applicable: antenna, levels, faults, record``
     - ``SIGNOFF FAIL isu_900_eco: 25 passed; failed: bench, coverage, mutants, gatesim, equiv``
   * - frozen, goals
     - 0 changes in placement, base layers, clock tree, pins, pin order and
       outline; 0 cells added, removed, resized or moved; 274 nets rerouted
     - the same
   * - setup at SS / hold at FF
     - +161.9 / +7.6 ps
     - +31.6 / +7.6 ps
   * - drop VDD / VSS
     - 2.53 / 2.27%
     - 2.85 / 2.55%
   * - workload power at TT
     - 33.33 mW
     - 37.47 mW
   * - coverage, mutants
     - 100% lines and branches; 28 of 30 and 20 of 20
     - not judged (bench fault)
   * - DRC, LVS
     - pass, pass
     - pass, pass

The 900 MHz level ran first, with the bench patch of 45a6e3a, and its
``+test=errors`` run failed in Verilator (bench, coverage, mutants and gatesim
on the synthesised and final netlists), while the four-state simulator had
passed it. The bench built each offered group in an automatic local array,
which Verilator keeps across calls, so a case that offered fewer slots than
the one before offered that case's operation again, and the block and the
model both issued it twice (review M8). With the array padded with nulls
(35015d0) the 800 MHz level's bench, coverage, mutants and gatesim passed.
The two surviving mutants are reset terms of the issue port and a payload
read gate, outside the new logic. Release run S11 (runs/s11_release.rst)
ran both levels again from a clean clone with the fixed bench on the same
layout: every check but equiv passed at both.

Equivalence
-----------

The sign-off's rtl check proved the ECO's netlist against the patched RTL,
with the same 31 points on random cycles as release 1.2 (the free-list
signature, the queue counts and SRAM data bit 45). Its equiv check, against the
netlist synthesised again from the patched RTL, left 8 of 7,462 register next
states undecided: ``u_freelist.signature[0..6]`` and ``u_error.err_report[2]``.
Synthesis of the patched RTL rebuilt the whole netlist differently (its cell
mix differs in nearly every kind), the signature's XOR trees among it, and
the checker's fixed effort does not reach them. Three attempts did not close it:

* ``patience = 8`` multiplies time-outs, but the checker's conflict limit
  stayed at 50,000, with the same 8 points.
* Synthesis with the error report's hierarchy kept left the same 8.
* The project's own equivalence run on the final netlist, with the spare
  flip-flops named after their registers, found no register relation within
  its 600 s budget (the final netlist holds the clock tree and every repair
  buffer, which the placed netlist of CI does not).

The check stands in signoff/pending with a reason that starts with
``tool:``. ``make eco-cones`` stands in: the fan-in cones of the 8 registers
in the ECO's netlist equal release 1.2's gate by gate, but for the one pin
that the ECO moved (``_087312_/B2``), and release 1.2's equivalence check
proved those cones. A copy with two inputs of one gate swapped fails it.
The masking logic of ``err_report[2]`` itself rests on the bench on the ECO's
netlist (gatesim) and the rtl check's random cycles.

Not done
--------

* A reconnected net loses its whole wire and is routed again, so the mask set
  is M2 to M7 and V1 to V6. Keeping the other branches of a net that only
  gains a load was not tried: the router session routes a net from its pins,
  and a net held as special wiring cannot take a new branch.
* The islands are chosen by distance, with the order of the groups and one
  avoided spare as the only steering, not by slack.
