B1: releases 1.0 and 1.1 rebuilt from the 1.2 flow
===================================================

The flow of release 1.2 places spare islands and rebuilds the clock tree,
and ``RELEASE`` selects the layout: 1.2 by default, while ``RELEASE=1.1``
and ``RELEASE=1.0`` leave both out (flow/release_1.1.tcl and
flow/release_1.0.tcl) and build at 1111 ps and 1250 ps in build/flow_1.1
and build/flow_1.0. Both were built from scratch, synthesis included, in a
clean work tree, first at commit e206790 and again at 80d4eaa, after the
clock tree's rebalancing and the new hold aim had landed behind the same
switch, and compared with the builds of the release runs S9 (release 1.1)
and S7 (release 1.0). Both builds gave the same results at both commits.

.. list-table::
   :header-rows: 1

   * - Layout
     - Command
     - Time on 8 threads
     - Synthesis netlist
     - Final DEF
     - GDS
   * - release 1.1
     - ``make final RELEASE=1.1``
     - 1 min 35 s at e206790
     - equal to S9's
     - equal to S9's (md5 aa45d143...)
     - equal to S9's record by record, apart from the dates in the library
       and structure headers
   * - release 1.0
     - ``make final RELEASE=1.0``
     - 1 min 51 s at e206790
     - equal to S7's
     - equal to S7's (md5 1784d59d...)
     - the same

The GDS files differ in 1,170 bytes, the creation and modification dates of
the library and its 195 structures, which the stream writer takes from the
clock. Every other record is equal.

Not checked: the sign-off was not run again on the rebuilt layouts, since
their DEF and GDS are those that S7 and S9 signed off.
