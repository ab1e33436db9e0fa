M1 and M2: mutant draws with the cases age_pairs and entry_lanes
================================================================

The testbench of S6 gained two directed cases (doc/verification.rst): every
ordered pair of entries of every queue as the two oldest eligible entries
(``age_pairs``, in the sections run) and a producer with a waiting consumer in
every entry of every queue (``entry_lanes``, in the result_bus run). Both draws
of the sign-off's mutants were run again on the RTL of 10fc2bd with
``signoff run signoff/isu.toml --only design,bench,coverage,mutants``, M1 with
the default draw and M2 with ``--seed 3``. Both passed every check they ran.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (S6 and the earlier seed-3 run)
     - After
     - Survivors after
   * - default (M1)
     - 27 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - the reset term of a payload read-clock enable
   * - seed 3 (M2)
     - 26 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - the same reset term, the reset term of the issue registers' clock-gate
       enable, and bit 3 of ``select_epoch - kill_ckpt``

Caught now: bit 0 of row 17 of queue 2's age matrix and bit 6 (``broadcast``)
of entry 21 of queue 1 in the default draw, and the age-matrix bit of row 1 of
queue 0 in seed 3. The age_pairs case reported all 2,208 ordered pairs seen.
Coverage stayed at 100% of lines and branches. The twelve runs took 4.6 s in
Verilator; the sign-off's bench check took about 10 minutes, most of it the
compile of the larger bench under load.
