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

r14: closing run
----------------

``make signoff FLOW_THREADS=8`` started on an empty build folder at commit
158f1de. While it was in the global route, trial r14a's sign-off showed the
V1 fault, so the run was stopped at the start of its detailed route, and
``make signoff FLOW_THREADS=8 SIGNOFF_RECORD=1`` was started again on the
same folder at commit aacccb5, which holds the V1 keep-out. Each stage's
stamp keys on the content of its inputs, so every stage up to the shift hold
repair on global-route wires was kept and the rest ran once. The first
stages' outputs match trial r14a's (global route: 666 slew buffers in 333
nets, setup +12.91 ps, hold +14.00 ps).

Stage times (wall clock, 15 cores; trial r14a's sign-off run shared the
machine up to the detailed route):

.. code-block:: text

   synthesis                                   4 min
   scan, floorplan, taps, grid                 1 min
   global and detailed placement, scan stitch  8 min
   trees, scan re-order, repair (shift, func)  9 min
   global route and its repair                39 min
   shift hold repair on global-route wires    13 min
   detailed route                             36 min (router 27 min 53 s), peak 19.4 GB
   ECO repair, func and shift                  7 min, nothing to repair, no ECO route
   finish, GDS, report stage and views        14 min
   sign-off run                               33 min (its longest check 1,682 s)

Global route: overflow 0, 954,445 um, usage M2 51.6%, M3 38.5%, M4 38.1%,
M5 13.1%, M6 29.1%, M7 2.9%. The detailed route's markers after each pass
were 29,639, 3,490, 2,307, 82, 16, 9, 9 and 0 (trial r14a without the
keep-outs: 29,634, 3,486, 2,306, 83, 16, 9, 9, 0). The ECO sessions read
setup +2.62 ps and hold +0.14 ps on extracted wires and changed no cell, so
the router's database went to the finish stage as it was.

The views were copied to views/ and ``signoff run signoff/che_node.toml
--record`` ended in SIGNOFF PASS:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      5 of 5 items passed
   figures: cell_area_um2=17647 wire_length_um=7.4932e+05 power_mw=82.723
            setup_slack_ns=0.002615 hold_slack_ns=0.000144
   SIGNOFF PASS che_node: 29 passed; not applicable: frozen, antenna, levels, faults, record

``make check_v1_corner`` on its final DEF: ``CHECK PASS no V1 cut pair
under 23 nm corner to corner`` (4,441,850 cuts).

.. image:: img/r14_clock.png
   :width: 480

The picture shows the macros, the placed cells and the clock nets' wires
only.

.. list-table::
   :header-rows: 1

   * - figure
     - r11 (release 1.0)
     - r14
   * - setup at SS, routed and extracted
     - +16.1 ps
     - +2.6 ps (u_power_sums.tap_sum[3024] to tap_sum[1549])
   * - hold, worst corner
     - +6.3 ps
     - +0.14 ps at FF (ls_data[242] to u_bank_arbiter.queue_data[1][114])
   * - slew over 0.32 ns
     - none
     - none (worst 0.270 ns at SS)
   * - IR drop, VDD
     - 0.76% (5.31 mV)
     - 0.91% (6.37 mV)
   * - power at TT, workload
     - 92.4 mW
     - 82.7 mW
   * - clock network power at TT, workload (make clock_power)
     - 21.51 mW
     - 11.88 mW (-44.7%)
   * - cell area
     - 18,160 um2
     - 17,647 um2
   * - wire length
     - 758,118 um
     - 749,317 um
   * - detailed routes, time and peak
     - two, 1 h 37 min and 1 h 47 min, 40.8 GB
     - one, 27 min 53 s (router), 19.4 GB

Setup and hold are thinner than release 1.0's. The global route repairs to
15 ps of setup and 14 ps of hold, and the ECO repairs only below 0 inside the
block (6 ps at the port registers), so the detailed route's own loss sets
the final figure: 10.3 ps of setup and 13.9 ps of hold between the global
route and extraction in this run. The flow repeats exactly at a fixed thread
count (trial r14a and r14 agree on every figure up to the route), so no
spread between builds has to be covered; the top-level margin for hold is
kept at the port registers.

Clock power by kind, TT, workload (``make clock_power`` on the final
database with the sign-off's power file):

.. code-block:: text

   kind                                  cells    total_uW   share
   root muxes, root and port buffers         6        49.6    0.1%
   top-tree buffers                        111      2391.8    2.9%
   group drivers                            87      1309.5    1.6%
   clock gates and copies (ICG)            248      1006.4    1.2%
   leaf buffers                           1194      6798.3    8.2%
   pad buffers                              11         9.1    0.0%
   SRAM clock buffers                       23       318.7    0.4%
   clock network                          1680     11883.4   14.4%
   sign-off clock power 11.883 mW, this table 11.883 mW

Own checks
----------

``make -k checks`` on r14's routed database, in the same invocation:

.. code-block:: text

   SCAN PASS 16 chains, 22283 bits checked over 2654 cycles
   SCAN FAIL 700 of 22283 bits wrong (chain 5 broken on purpose): caught
   FOURSTATE PASS (final netlist)
   func   FF     total       2659     271.38     1.54     8.00  under the limit
   shift  FF     scan         663      67.67     0.38     3.00
   CHECK PASS hold repair under the limit in every mode and corner
   func   SS     core_clk             18524    260.4    320.9     60.5
   func   FF     core_ctl_crossing     1246        -        -     52.2
   func   SS     core_ctl_gate_enable    60        -        -     69.8  reported, not judged
   shift  SS     scan_clk             20219    274.4    334.9     60.5
   shift  FF     scan_clk             20219    174.3    237.9     63.7
   CHECK PASS clock skew within 80.0 ps, insertion within 350.0 ps
   CHECK PASS Gray pointer skew within 400.0 ps (65.1 ps)
   CHECK PASS SLVT on 8.45% of cells, limit 28%
   CHECK PASS utilization 55.54%, floorplan target 56% +/- 1
   clock_to_output  core_clk  548  3.045  w_link_up fall (view 369.63, block 372.68) at FF
   CHECK PASS LEF and Liberty at SS, TT, FF match the routed block within 1 ps or 1%
   CHECK PASS hand-off SDC of func and shift read without a warning, same worst paths as the report stage
   reference 220eaf6:views/che_node.lef: SIZE 267.732 BY 179.28, 629 pins, 653 shapes
   CHECK PASS footprint: outline and every pin's direction, use, layer and shapes equal
   CHECK PASS no V1 cut pair under 23 nm corner to corner

``make signoff`` exited 0: the sign-off and every own check passed. The
abstract LEF is byte for byte release 1.0's, so the footprint diff of the PIN
sections is empty.

The clock check passes for the first time since the scan port buffer came
in (r11: scan_clk 354.2 ps), so its row leaves signoff/pending. The figures
equal trial r14a's to the tenth of a ps: the V1 keep-out moved no clock wire
that the check can see.
