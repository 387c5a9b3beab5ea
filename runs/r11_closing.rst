r11: closing run from an empty build folder
===========================================

``make signoff`` started on an empty build folder at commit 17a32fa, with 8
threads in every OpenROAD stage. It built the block from synthesis to the
detailed route, and the ECO stage's first session then crashed in OpenROAD
(below). The ECO script was mended in commit a2e60b7, and ``make signoff`` was
started again on the same build folder: each stage's stamp keys on the content
of its inputs, so only the ECO stage and the stages after it ran again.

Stage times (wall clock, 15 cores; a global-route trial and a CI run shared
the machine during the stages up to global route):

.. code-block:: text

   synthesis to scan, floorplan, taps, grid   3 min
   global and detailed placement, scan stitch  9 min
   trees, scan re-order, repair (shift, func)  9 min
   global route and its repair                27 min
   detailed route                             1 h 43 min, peak 40.8 GB
   ECO repair, func and shift                 13 min (extraction included)
   ECO route                                  1 h 47 min (router), peak 40.7 GB
   finish, GDS, report stage and views        10 min

The databases up to the func repair are byte for byte those of trial r10 (same SHA-256 from 1_2_yosys.v to 4_3_repair.odb), so the
flow repeats exactly at a fixed thread count.

The report stage and the views were then built with ``make pnr views`` in a
work tree on commit 1bfba2d (the same flow, with the port and crossing
slack lines in the report stage), the views were committed (7904193), and
``signoff run signoff/che_node.toml --record`` on commit 7904193 ended in
SIGNOFF PASS:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   figures: cell_area_um2=18160 wire_length_um=7.5812e+05 power_mw=92.423
            setup_slack_ns=0.016134 hold_slack_ns=0.006283
   SIGNOFF PASS che_node: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. image:: img/r11_clock.png
   :width: 480

The picture shows the macros, the placed cells and the clock nets' wires only.

.. list-table::
   :header-rows: 1

   * - figure
     - r09 (before its ECO)
     - r11 (after the ECO)
   * - setup at SS, routed and extracted
     - +11.6 ps
     - +16.1 ps
   * - hold, worst corner
     - -1.41 ps at FF (2 endpoints)
     - +6.3 ps
   * - slew over 0.32 ns
     - 70 pins at SS, 66 at FF
     - none
   * - IR drop, VDD
     - 0.69% (4.86 mV)
     - 0.76% (5.31 mV)
   * - power at TT, workload
     - 92.5 mW
     - 92.4 mW
   * - cell area
     - 18,734 um2
     - 18,160 um2
   * - hold-repair cells
     - 4.48% (8,221 cells)
     - 1.84% (3,272 cells)
   * - wire length
     - 753,971 um
     - 758,118 um

Global route: hold margins by place
-----------------------------------

Run r09 lost 9.3 ps of hold between global route wires and extraction, and
the ECO at its 6 ps margin found 64 endpoints, so its route would have rerun
the whole detailed route. The r10 trial's 20 ps margin reached 14,001
endpoints. The margins now differ by place:

- global route repairs hold to 14 ps, and the port registers to 20 ps: the
  repair session takes the minimum port budgets 6 ps below 0 through the
  variable ``::che_port_hold_margin``, which the constraints read only when a
  flow session sets it;
- the ECO repairs hold to 0 inside the block and to 6 ps at the port
  registers (the same variable), and slew only where a pin is over the limit;
- slew repair runs again at global route after setup and hold repair.

Two trials of the global route stage on the r10 databases (commit b1c33cf,
then 17a32fa):

.. code-block:: text

                                    trial 1 (b1c33cf)   trial 2 (17a32fa)
   setup before repair              -33.43 ps           -33.43 ps
   setup after setup repair         +15.16 ps           +15.16 ps
   hold endpoints under margin      1,438               1,438
   hold buffers                     1,167               1,168
   setup after hold repair          -1.65 ps            +7.71 ps
   hold (ports 6 ps tighter)        +10.78 ps           +10.78 ps
   slew repair after hold repair    nothing to repair   nothing to repair

In trial 1 the hold repair spent setup slack down to 0 and the incremental
route took it below. Trial 2 lets hold buffers spend setup only down to 10 ps
(``-setup_margin 10``); that went into the flow. Against r10's 20 ps margin,
14 ps reached a tenth of the endpoints (1,438 against 14,001).

Global route of the closing run: overflow 0, 967,345 um, usage M2 52.1%,
M3 38.8%, M4 37.9%, M5 13.8%, M6 31.0%, M7 3.3%.

Detailed route
--------------

.. code-block:: text

   markers after each pass   r09: 32,328  3,505  2,243   58  13  0
                             r11: 33,051  3,730  2,407  127   9  0
   wire (um)       M2        M3        M4        M5       M6        M7      total
             r09   129,352   186,914   175,418   83,577   165,456   13,251  753,971
             r11   128,912   198,428   173,182   84,778   156,270   16,601  758,174
   time, peak      r09: 1 h 43 min, 41.0 GB      r11: 1 h 37 min (router), 40.8 GB

ECO stage
---------

On the routed, extracted block (OpenROAD's extraction with the kit's rules):

.. code-block:: text

   eco_func   setup +16.92 ps, hold +5.71 ps (ports 6 ps tighter) at the start
              6 slew and capacitance violations: 9 buffers in 7 nets at the 10% margin
              no setup violation, no hold violation
   eco_shift  hold -6.07 ps (ports 6 ps tighter) at the start, 1 endpoint:
              1 hold buffer, +5.70 ps after; no slew violation

The first start of eco_func crashed with a segmentation fault in
``sta::CheckFanouts::check``, called by ``sta::max_fanout_violation_count``,
which the stage used to decide whether to run the slew repair. The fanout
limit of 40 is the flow's own and not a sign-off limit, so the count now
leaves fanout out.

Ten new cells mean that the ECO route removes every signal wire and routes
again from the guides, as in the first detailed route.

.. code-block:: text

   ECO route  17 nets without wires after the two sessions; every signal wire removed
              markers after each pass: 33,241  3,823  2,421  92  12  12  0
              1 h 47 min, peak 40.7 GB (first route: 1 h 37 min, 40.8 GB)
              wire 758,117 um

The ECO therefore cost as much as the first detailed route, for 10 cells. A
global-route margin on slew as well as hold would be the way to leave it
with nothing to do; the 6 slew and capacitance misses were not read pin by
pin before the repair, so their cause is not recorded.

Own checks
----------

``make -k checks`` on the routed database, in the same work tree:

.. code-block:: text

   floorplan and scan check: 0 failed, 170 of 170 clock gates open on scan_en
   SCAN PASS 16 chains, 22283 bits checked over 2654 cycles
   SCAN FAIL 700 of 22283 bits wrong (chain 5 broken on purpose): caught
   FOURSTATE PASS (final netlist)
   func   FF     total       3272     333.94     1.84     8.00  under the limit
   shift  FF     scan        1162     118.59     0.65     3.00
   CHECK PASS hold repair under the limit in every mode and corner
   func   SS     core_clk             18524    268.3    331.7     63.3
   func   SS     core_ctl_crossing     1246        -        -     63.1
   func   SS     core_ctl_gate_enable    46        -        -    116.1  reported, not judged
   shift  SS     scan_clk             20219    282.3    354.2     71.9  insertion over 350.0
   CHECK FAIL clock skew or insertion over its limit
   CHECK PASS Gray pointer skew within 400.0 ps (74.6 ps)
   CHECK PASS SLVT on 10.22% of cells, limit 28%
   CHECK PASS utilization 55.54%, floorplan target 56% +/- 1
   clock_to_output  core_clk  548  2.916  w_link_up rise (view 366.71, block 369.63)
   CHECK PASS LEF and Liberty at SS, TT, FF match the routed block within 1 ps or 1%
   CHECK PASS hand-off SDC of func and shift read without a warning, same worst paths as the report stage

The clock check fails on scan_clk's insertion, 354.2 ps at SS against
350 ps; core_clk's latest arrival is 331.7 ps. scan_clk passes its port
buffer (a BUFx6f of SLVT, which sign-off's port_buffers item requires) and
then the three root muxes. The attempts on this figure:

.. code-block:: text

   r08  BUFx2 of LVT at the port                 363.1 ps
   r09  no port buffer                           331.9 ps, port_buffers failed in sign-off
   r11  BUFx6f of SLVT at the port               354.2 ps

The core tree's latest arrival at placement was 361.2 ps in r10 and r11,
against 346.7 ps in r09, from the new placement. It stays in signoff/pending.
The next step is the top-tree split by wire load, which has not been tried,
or a scan_clk path to the root muxes that bypasses one level of the core
tree's top.

Hold at the ports, from the report stage (worst of SS, TT, FF): west
inputs 21.1 ps, east 26.5 ps, south 23.1 ps, pilot 36.8 ps, control 21.6 ps,
scan 34.4 ps; outputs 30.8 to 57.7 ps. Every port register keeps more than
the ECO's 6 ps.

Not checked
-----------

- The 6 slew and capacitance misses that the ECO repaired were not read pin
  by pin.
- Gray pointer skew rose from 14.2 ps (r09) to 74.6 ps; it is within the
  400 ps limit, and its cause was not read.
- Clock power was not cut: the drop passes with the grid alone.
- The clock-gate enable net was not split by cluster of gate copies; setup
  passes with margin.
- Hold inside the block carries no margin beyond sign-off's (+6.3 ps worst),
  so a top timed flat may read a few ps less.
