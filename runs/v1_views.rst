V1: timing views against the flat timing of release 1.0
=======================================================

The views of release 1.0 (views/isu_SS.lib, views/isu_FF.lib) are written by
``make handoff`` from the layout that S7 signed off, and ``make view-check``
times them alone beside S7's flat port slacks. They were optimistic by 35 ps
at SS setup on the issue outputs and 32 ps on the branch inputs, and by up to
18 ps at FF hold on the inputs. Rebuilt from S7's final layout with the flow
of release 1.0, both views were equal to the committed ones before any change.

Causes
------

The writer leaves the derates of environment.sdc off its clock-to-output arcs
and its clock tree path arcs, and keeps them in the inputs' setup and hold
arcs. From the clock port, ``iss2_op[41]`` is reached at 477.1 ps with the
derates and at 444.0 ps without, and the view read about 443.5 ps. Timed in
the same session as flat timing, this cost the outputs 18 to 33 ps of setup
at SS and 9 to 11 ps of hold at FF.

The writer follows no arc from one output pin of a cell to another. FAx1 has
one from CON to SN, and the three worst paths from ``br_ckpt[0]`` take it. The
view's setup constraint of ``br_ckpt[0]`` was 288.7 ps against a flat margin of
299.0 ps, which is the margin of the fourth path, the first without that arc.
Only ``br_ckpt[0]`` to ``br_ckpt[4]`` were short, by 2 to 13 ps at SS.

The views were written on the router's extraction, and S7 times the block on
OpenROAD's. The router's nets carry 96.2 pF against 83.0 pF, a median of 1.19
times the capacitance of a net, with resistance within 2%. Exchanging only
the SPEF moved ``err_report`` by 25 ps and ``dec_ready`` by 16 ps at SS setup,
and both by about 7 ps at FF hold.

The check itself timed the views in another boundary than the sign-off's. It
gave the clock and the inputs no driver, and it moved every port delay by the
mean clock arrival (216.1 ps at SS, 125.3 ps at FF). The flat timer counts
the maximum delays from the late arrival at the reference register and the
minimum delays from its early one (236.1 and 196.1 ps at SS, 134.7 and
116.0 ps at FF), after the BUFx4 and BUFx2 drivers. The input hold at FF and
22 ps of the ``br*`` setup came from this. In the flat boundary the views'
input hold arcs agree with flat timing to 0.1 ps. Clock uncertainty is no
cause, since the check adds 35 and 8 ps as the sign-off does.

Fix
---

``make handoff`` extracts the final DEF with OpenROAD's extractor, the kit's
rules and the cut resistance of the kit's RC file (flow/handoff_parasitics.tcl),
and the result equals S7's parasitics in all but the date. Each corner's
session writes the model and then times the layout flat where the tables
start, with no slew at the clock and the inputs and no load on the outputs.
scripts/view_arcs.py scales every clock-to-output table by the ratio of the
derated to the underated arrival (0.92 to 1.08), and raises an input's table
where the flat margin exceeds the writer's, which only ``br_ckpt[0]`` to
``br_ckpt[4]`` setup needed. It stops if the writer and flat timing part by
more than 1 ps elsewhere; the largest gap was 0.72 ps. ``make view-check``
now drives the ports with the sign-off session's drivers, moves each port
delay by the reference register's late or early arrival, and takes the clock
period from the sign-off session.

.. list-table:: Worst slack of each port group in ps: flat (S7), and the views before the fix with the old and the new check, and after it
   :header-rows: 1

   * - Group
     - Setup SS, flat
     - before, old check
     - before, new check
     - after
     - Hold FF, flat
     - before, old check
     - before, new check
     - after
   * - dec_ready
     - +417.7
     - +428.5
     - +423.6
     - +417.2
     - +92.4
     - +92.6
     - +111.6
     - +93.3
   * - dec
     - +272.2
     - +272.9
     - +270.5
     - +273.6
     - +15.9
     - +31.9
     - +14.3
     - +15.5
   * - iss
     - +326.5
     - +361.1
     - +356.2
     - +325.0
     - +52.3
     - +45.6
     - +64.7
     - +53.2
   * - res
     - +337.1
     - +328.2
     - +324.6
     - +338.6
     - +16.0
     - +33.5
     - +15.9
     - +15.6
   * - ret
     - +490.8
     - +484.0
     - +481.2
     - +492.2
     - +15.0
     - +32.5
     - +14.9
     - +14.6
   * - br
     - +118.2
     - +150.2
     - +124.8
     - +114.3
     - +28.5
     - +40.0
     - +26.2
     - +28.1
   * - rel
     - +431.7
     - +446.2
     - +441.3
     - +431.4
     - +54.6
     - +47.9
     - +67.0
     - +55.4
   * - err
     - +430.4
     - +437.6
     - +432.8
     - +430.1
     - +80.2
     - +80.1
     - +99.1
     - +81.0
   * - rst_n
     - +154.3
     - +156.1
     - +152.9
     - +155.6
     - +20.9
     - +35.2
     - +17.9
     - +20.6
   * - scan_in
     - +372.6
     - +367.2
     - +363.3
     - +373.8
     - +15.3
     - +30.9
     - +13.9
     - +15.0
   * - scan_out
     - +278.7
     - +296.6
     - +291.7
     - +278.3
     - +60.7
     - +53.9
     - +73.0
     - +61.6

After the fix, FF setup and SS hold also agree with S7 within 1.5 ps. The
largest optimism left is 1.4 ps (``dec*``, setup at SS). It comes from the
clock driver's delay at the view's pin, 15.2 ps in the check against 16.6 ps
flat.

Not checked
-----------

The run used S7's final layout and S7's reports, not a new sign-off. The
clock tree path arcs stay underated, and no timer of the flow reads them. The
ratio puts a path's mean derate on the tables' slopes too, which is
pessimistic on the SRAM outputs by about 2.5% of the slope (some 6 ps at
92 fF). Raised tables keep the writer's slew dependence. The shift mode and
the typical corner have no views. The views of release 1.1 are compared
with their own sign-off in the release record.
