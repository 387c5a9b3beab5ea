r13 and r14: closing runs of release 1.1
=========================================

Run r13 was the first closing run of the leaf-buffer trees: ``make signoff``
from an empty build folder, in one invocation, at commit 9fd9495 and 8
threads. It ended in SIGNOFF FAIL. Trial r14a rebuilt the same flow to find
the cause, and then carried the mended ECO route (commit 158f1de) through a
whole sign-off run, which found one more fault, in the detailed route. Run
r14 is the closing run with both mended.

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
thread count, so trial r14a built the same flow again from an empty folder
through the ECO sessions (commit bf7bbfb, whose stages up to the ECO are
those of 9fd9495) (global route: 666 slew buffers in 333 nets, setup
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

Trial r14a: V1 corner spacing
-----------------------------

With the ECO route mended (commit 158f1de), trial r14a's build went on
through the finish, GDS, report and view stages (``make pnr views``), and
``signoff run signoff/che_node.toml --record`` ran on it. The routing check
passed. drc failed on one marker, in one of the 98 windows of the die's 486
that the deck draws:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 915 s
         fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1
         instances, both with a 5 nm M2 end-cap : 23nm' at (133.38, 37.63)

The technology LEF gives V1 cuts 18 nm of spacing, so the router does not
know the deck's 23 nm corner rule. At that place it had dropped a V1 of
core_clk_top_16_net onto the CLK pin of the clock gate
u_fft_engine.u_datapath_gate.u_icg_copy_18 (ICGx8DC, whose pins carry V1
cuts of their own), 18.4 nm diagonally from one of the gate's cuts. Since
the deck samples windows, a new own check (``make check_v1_corner``) reads
every V1 cut of the final DEF, routed, rail and cell cuts alike, and it
found one more pair, at 20.6 nm, on core_clk_top_12_net and another ICGx8DC
gate:

.. code-block:: text

   4441852 V1 cuts read from .../final/che_node.def
     18.4 nm  u_fft_engine.u_datapath_gate.u_icg_copy_18 (ICGx8DC_ASAP7_75t_SL)
              at (133.358, 37.638)  core_clk_top_16_net at (133.380, 37.602)
     20.6 nm  _196584__copy_1 (ICGx8DC_ASAP7_75t_SL) at (62.704, 64.944)
              core_clk_top_12_net at (62.676, 64.980)
   CHECK FAIL 2 V1 cut pairs under 23 nm corner to corner

Both pairs sit on clock gates, which the leaf-buffer trees of release 1.1
made ICGx8DC, and on top-tree nets, which reach the gates through a via
stack from M4. No flop pin had such a pair. The detailed route now places a
V1 obstruction over each of the gates' own V1 cuts, 6 nm larger on every
side (4,712 of them on 248 gates), for the route only, and removes them
before the database is written (commit c3f5875).
