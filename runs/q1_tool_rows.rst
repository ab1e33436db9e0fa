Q1: the pending tool rows tried again, and releases 1.0 to 1.3 rebuilt
======================================================================

Commit 6404580, in a new build folder on a new machine (signoff 1.6d, the
same version as in S11 and S12).

Releases rebuilt
----------------

``make metal-eco RELEASE=1.3`` built release 1.2 from the base sources that
``make base-source`` derives (the ECO's patches reversed, checked against
eco/error_mask/base_1.2.md5) and applied the metal-only ECO eco/error_mask
to its DEF; ``make final RELEASE=1.1`` and ``make final RELEASE=1.0`` built
the two older layouts. Each final DEF equals its release's:

.. code-block:: none

   a00afa28fe8190b178cb820441ddb0b2  build/flow_1.2/final/isu.def          (release 1.2, S10)
   3f246d81d4e6896f958433168863897c  build/eco_error_mask/final/isu.def    (release 1.3, S11)
   aa45d143ca0d3927c06b9fcf98122678  build/flow_1.1/final/isu.def          (release 1.1, S9)
   1784d59d0baeaed618558f072b74cb6d  build/flow_1.0/final/isu.def          (release 1.0, S7)

The tool rows
-------------

signoff/pending holds two rows, both with a reason that starts with
``tool:``, for release 1.3's levels. Each was run again on the rebuilt
release 1.3 layout, at 4 jobs:

.. code-block:: none

   signoff run -j 4 signoff/isu_eco.toml --only equiv --out build/signoff/retry_eco_equiv \
       -D flow=build/eco_error_mask -D release=build/flow_1.2
   OPEN  equiv        5 of 6 items passed, 298 s
           error registers: 8 of 7462 registers' next states are undecided: u_error.err_report[2],
           u_freelist.signature[0], u_freelist.signature[1], u_freelist.signature[2],
           u_freelist.signature[3] and 3 more

   signoff run -j 4 signoff/isu_900_eco.toml --only equiv --out build/signoff/retry_eco900_equiv \
       -D flow=build/eco_error_mask -D release=build/flow_1.2
   OPEN  equiv        5 of 6 items passed, 301 s
           (the same 8 registers)

The same 8 register next states stay undecided, so both rows stay in
signoff/pending with this run named in their reasons. Release 1.3 stays not
signed off; release 1.4 carries the same function in its base layers, and
its own equiv check proves all 7,462 register next states.
