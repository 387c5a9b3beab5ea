Own checks seen to fail
=======================

Every check that the project writes was run once on an input made bad on
purpose, and failed, before it was trusted to pass. The bad inputs were made
in the build folder and are not kept. This page lists what was run.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - check
     - bad input
     - result on the bad input
   * - model self-check (model/selftest.py)
     - a broken copy of each model part, built inside the script on every run:
       forward and inverse kernel signs flipped, pilot sign bits swapped,
       ``>`` for ``>=`` in the mask, tap index from the address, all four
       layers summed, I and Q swapped
     - each broken copy is caught, or the script exits 1; the model file with
       the old forward sign failed four transform checks and exited 1
   * - test-case currency (gen_cases.py --check)
     - committed cases older than the generator
     - lists the differing files and exits 1
   * - four-state check (tb/fourstate/run.sh)
     - a copy of the RTL with axi_irq left without reset
     - ``axi_irq unknown at a core_clk edge``, exit 1
   * - four-state check on a netlist (tb/fourstate/run.sh --netlist)
     - the scan-stitched netlist of run r08 with the D input of the axi_irq
       register fed from its own QN, so that it never leaves X
     - ``axi_irq unknown at a core_clk edge``, ``FOURSTATE FAIL``, exit 1.
       The first stitched netlist of r08, before scan_out was gated, also
       failed (scan_out unknown, 800 samples); the gated one passes
   * - scan shift simulation (flow/checks/scan_shift.py --break 5, make
       check_scan_shift_broken)
     - the scan-stitched netlist of run r08 with one flop of chain 5 bypassed
       (position 631 takes its SI from the flop ahead of the one it skips)
     - ``SCAN FAIL 700 of 22283 bits wrong``, every mismatch on chain 5, exit
       1; the unbroken netlist passes with 22,283 bits
   * - hold report (flow/checks/hold_report.tcl, make check_hold, make
       hold_view)
     - run r08's routed database, read by a copy of the script with the limit
       at 4% instead of 8%. Its six scenes were read back from the session
       logs of the passing run on the same database rather than timed again
       (each takes 13 to 18 minutes). The same logs with the shift TT
       session's status set to a crash were read once more
     - every mode and corner ``OVER THE LIMIT`` at 4.62%, ``CHECK FAIL func
       SS hold repair 4.62% of standard-cell area, limit 4.0%; ...`` (all six
       scenes), exit 1, and ``make hold_view`` refused the report (``did not
       pass, not copied``). The crashed scene gave ``CHECK FAIL shift TT
       session failed`` with no report written. The unchanged script passes
       on the same database (4.62% in every mode and corner, the scan class
       marked over budget)
   * - floorplan and scan check (flow/check_floorplan.py)
     - the placed che_node with u_bank0 turned R180, and a settings copy with
       MAX_ROUTING_LAYER = M8
     - four failures (orientation, macro outside the core, pair arrangement,
       port registers far from their pins), and ``FAIL MAX_ROUTING_LAYER is
       M8``, each exit 1
   * - chain protocol models (model/murphi/run.sh)
     - five variants, each without one fix: a 2-cycle reset, no gap rule, a
       disabled node that waits, relay words without a header, a timeout that
       passes the rest of the occasion
     - each variant reports its error (credit count off by one, relay from
       mixed contributions, deadlock, mask of another occasion); the script
       fails if any variant passes
   * - hand-off SDC in a plain OpenSTA session (flow/checks/sdc_views.tcl,
       make check_sdc_views)
     - the earlier hand-off SDC, plain copies of constraints/func.sdc and
       shift.sdc, with the routed r08 netlist and SPEF; and the written func
       SDC of r08 with one lockup latch renamed (scan_lockup_0_99)
     - the copies read without a warning but time ideal clocks, so all ten
       path groups of both modes differ (func core_clk setup +17.23 ps at
       u_power_sums.tap_sum[46] against -11.45 ps at _196647_/ENA), exit 1.
       The renamed latch gives ``Warning 349: ... instance 'scan_lockup_0_99'
       not found`` and rx_clk setup -196.17 ps against +873.88 ps, exit 1
   * - views against the routed block (flow/checks/view_check.py with
       view_block.tcl, make check_views)
     - views of r08 made by make views from two other databases: the LEF
       from a copy of the final database with w_stat_valid moved 10.8 um
       south, and the Liberty of each corner from the global-routed database
       (5_1_grt.odb) with wires estimated from placement
     - pin w_stat_valid mismatched (LEF at y = 108.048 um, block at
       118.848 um), and at SS the largest differences are 143.3 ps (setup, scan_in[13]),
       141.3 ps (hold) and 130.8 ps (clock-to-output, w_link_up); 5,273
       differences over the three corners, ``CHECK FAIL``, exit 1. The r08
       abstract written before the obstruction fix fails on its obstruction
       layers (LVTN LVTP M1 to M9 SLVTN SLVTP against M1 to M8)
   * - skew and insertion (flow/checks/clock_skew.tcl), with clock-gate
       enables on a row of their own
     - the routed database of run r08, whose scan_clk port buffer and trees
       gave 363.1 ps of insertion
     - ``shift SS scan_clk ... 363.1 insertion over 350.0``, flop crossings
       54.6 ps, gate enables 88.2 ps (reported, not judged), ``CHECK FAIL``,
       exit 1
   * - clock read report (flow/checks/clock_read.tcl, make clock_read)
     - a copy of the release 1.0 build's 4_1_cts.odb with the scan_clk port
       buffer's output taken off pin B1 of u_rx_clk_mux.u_mux
     - ``CHECK FAIL scan_clk reaches 2 root muxes, not 3`` in each shift
       session, then ``CHECK FAIL shift SS session failed``, exit 1. The
       unchanged 4_1_cts.odb, 5_1_grt.odb and 5_2_route.odb pass
   * - clock-tree power (flow/checks/clock_power.tcl, make clock_power)
     - a copy of the sign-off's power/instances.tsv for the release 1.0
       build's 5_2_route.odb without the row of core_clk_top_7
     - ``CHECK FAIL clock cell core_clk_top_7 is not in ...``, exit 1. The
       whole file passes, and its clock cells add up to the sign-off's
       clock_power_mw (21.507 mW)
   * - V1 corner-to-corner spacing over the whole block
       (flow/checks/v1_corner.py, make check_v1_corner)
     - the final DEF of trial r14a (commit 158f1de, before the V1
       keep-out), whose sampled sign-off deck found one V1.S.2 marker
     - ``CHECK FAIL 2 V1 cut pairs under 23 nm corner to corner``, exit 1:
       18.4 nm at (133.358, 37.638), the marker that the deck found, and
       20.6 nm at (62.704, 64.944), in a window that the deck did not draw
   * - footprint against release 1.0 (flow/checks/lef_footprint.py,
       make check_footprint)
     - release 1.0's views/che_node.lef with one shape of axi_arready moved
       by 0.088 um, and a copy with its SIZE made 180.0 um tall
     - ``CHECK FAIL footprint differs from the reference``, exit 1, with
       the moved RECT line of axi_arready and the SIZE line in the diff; a
       missing candidate gives ``CHECK FAIL candidate ...: missing or
       empty``. The unchanged file against 220eaf6 passes (629 pins, 653
       shapes)

The scan shift simulation, the first hold report (which failed on a class
over its share) and the skew, insertion, Gray skew, SLVT and utilization
scripts (flow/checks/) were brought up and shown to fail on bad inputs on a
small development design before che_node was placed (a moved SI connection,
hold repair at an 80 ps margin, delay cells on one pointer bit, half the LVT
cells swapped to SLVT). Those demonstrations are not che_node results. The
scripts ran on the routed che_node database from run r06 on; the scan shift
simulation, the four-state check on a netlist and the hold report that passes
on the 8% limit were shown to fail on che_node itself, on run r08's database,
as listed above. The verdict of the hold report was also tried on made-up
scene rows, where a missing scene and a hold cell on no timed path in any
mode each failed the check.
