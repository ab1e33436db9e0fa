Q2: the pending tool rows tried again, and the drill tied to its layout
========================================================================

Commit 42ec3d3 with the two changes below, in a new build folder on a new
machine (signoff 1.6d, the same version as in Q1).

Release 1.3 rebuilt
-------------------

``make metal-eco RELEASE=1.3`` built release 1.2 from the base sources that
``make base-source`` derives and applied eco/error_mask to its DEF. Both
DEFs equal their releases', before and after the change to the ECO script:

.. code-block:: none

   a00afa28fe8190b178cb820441ddb0b2  build/flow_1.2/final/isu.def          (release 1.2, S10)
   3f246d81d4e6896f958433168863897c  build/eco_error_mask/final/isu.def    (release 1.3, S11)

The tool rows
-------------

signoff/pending holds two rows with a reason that starts with ``tool:``,
both for release 1.3's equivalence check. Each was run again on the rebuilt
layout, at 4 jobs, side by side:

.. code-block:: none

   signoff run -j 4 signoff/isu_eco.toml --only equiv --out build/signoff/q2_eco_equiv \
       -D flow=build/eco_error_mask -D release=build/flow_1.2
   OPEN  equiv        5 of 6 items passed, 195 s
           error registers: 8 of 7462 registers' next states are undecided: u_error.err_report[2],
           u_freelist.signature[0], u_freelist.signature[1], u_freelist.signature[2],
           u_freelist.signature[3] and 3 more

   signoff run -j 4 signoff/isu_900_eco.toml --only equiv --out build/signoff/q2_eco900_equiv \
       -D flow=build/eco_error_mask -D release=build/flow_1.2
   OPEN  equiv        5 of 6 items passed, 197 s
           (the same 8 registers)

The same 8 register next states stay undecided, so both rows stay in
signoff/pending, with this run named in their reasons. The check that stands
in for them was run again on the same layout:

.. code-block:: none

   make eco-cones RELEASE=1.3
   eco cones: u_freelist.signature[6]$_SDFF_PP0_: 3354 gates as in the release
   eco cones: u_error.err_report[2]$_SDFF_PP0_: 566 gates as in the release, moved pins _087312_/B2
   eco cones: PASS, 8 of 8 cones

   make test-eco-cones RELEASE=1.3
   eco cones bad copy: A and B swapped on the gate that drives _048406_
   eco cones: FAIL, 7 of 8 cones
   eco cones bad copy: PASS, the check failed as it must

Release 1.3 stays not signed off; release 1.5 carries the same function in
its base layers, and its own equivalence check proves all 7,462 register
next states (S14).

The drill on release 1.5's layout
---------------------------------

``make eco-cones`` without ``RELEASE=1.3`` takes the default ECO, the drill
(eco/drill.eco), onto the current release's layout. The drill names nets and
instances of release 1.2's netlist (run E1). In release 1.5's netlist,
``remap11716`` and ``remap11729`` do not exist and ``_030924_`` is another
net. The ECO script stopped, but only where it computed the group's centre,
with ``invalid command name "NULL"``.

Two changes:

* mk/flow.mk ties the drill to the layout that ``RELEASE=1.2`` starts from,
  as eco/error_mask is tied to ``RELEASE=1.3``. ``make metal-eco`` at the
  default release now stops before any build:

  .. code-block:: none

     eco/drill names nets of the layout that RELEASE=1.2 starts from: run it with RELEASE=1.2, not 1.5

* flow/metal_eco.tcl checks every moved pin of the change list against the
  layout before it computes anything. With the make guard emptied
  (``make metal-eco ECO_RELEASE_drill=``), the drill on release 1.5's layout
  stops with:

  .. code-block:: none

     eco: no pin remap11716/B in this layout; the change list names another netlist's instances

``make metal-eco RELEASE=1.2`` then ran the drill on release 1.2's layout as
in E1. Its summary:

.. code-block:: none

   eco: 1 gates on spares, 3 pins moved, 3 nets to route: _030924_ spare_c4_r1_zero_0 drill_east
   hold: 58822 nets held as special wiring, 3 left to route
   splice: 3 nets spliced, unrouted: none
   stage time 34 s

No sign-off was run on the drill here.

A new net or gate name in a change list that happens to exist in another
netlist is not caught by this check. Only the make guard, which binds each
change list to one release, covers that.
