r13 and r14: closing runs of release 1.1
=========================================

Run r13 was the first closing run of the leaf-buffer trees: ``make signoff``
from an empty build folder, in one invocation, at commit 9fd9495 and 8
threads. It ended in SIGNOFF FAIL. Run r14 is the same closing run at commit
158f1de, which mends the cause.

r13: the router's patches
-------------------------

r13's sign-off failed routing, drc and lvs, and rebuilt and record, since no
views of the new trees were committed yet. The routing check found corner
spacing markers on M2 to M6 (749 on M2, 5,640 on M3, 1,643 on M4, 163 on M5
and 2 on M6) and end-of-line keep-out markers on M2 to M4, while trial r12's
detailed route of the same trees had ended with none. Its own checks passed
on the routed database: hold, clock skew 63.7 ps and insertion 334.9 ps,
Gray skew, SLVT share 8.45%, utilization 55.54%, views and SDC views.

r13's build folder was lost with its machine. The flow repeats at a fixed
thread count, so the same commit's flow was built again through the ECO
sessions on this machine (global route: 666 slew buffers in 333 nets, setup
+12.91 ps and hold +14.00 ps, as in r12's trial t2). Its detailed route
ended with no marker (26 min, peak 19.2 GB), and the ECO sessions found
nothing to repair:

.. code-block:: text

   eco_func   setup +2.62 ps, hold +0.19 ps, 0 slew and capacitance violations
              No setup violations found, No hold violations found
              0 cells added or resized, wires removed from 0 nets

The sign-off's routing check, run alone (``--only routing``) on each
database of that build, tells where the markers come from:

.. code-block:: text

   5_2_route.odb      PASS  routing  5 of 5 items passed, 582 s
   5_3_eco_func.odb   run stopped after 9 tile reports, which hold 11,633 to
                      12,520 markers each, exactly 10,000 of them Min Area;
                      summed over the 9: Corner Spacing 18,273,
                      Lef58EolKeepOut 133, Lef58SpacingEndOfLine 21, Metal Spacing 33

The ECO sessions extract the routed block before they repair it, and
OpenROAD's extraction drops the router's patches (the small metal pieces
that the router adds for minimum area and corner spacing). With no cell
changed, the ECO route stage passed the last session's database through,
so the final block lacked every patch. In release 1.0 the ECO route rerouted
the whole block and made the patches again, which hid the fault.

The ECO route now passes the router's own database (5_2_route.odb) through
when neither session added or resized a cell, which each session writes to a
file of its own (``5_3_eco_func.changes``, ``5_3_eco_shift.changes``). A
count that cannot be read stops the stage, and so does a changed cell with
no net left to route.
