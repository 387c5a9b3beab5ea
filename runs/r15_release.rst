r15: second clean build and release 1.1
=======================================

Run r15 rebuilt the block from a fresh clone of commit 5d02ece, at another
path and on another machine of the same kind as run r14's (15 cores, 47 GB;
r14's machine was replaced between the two runs). The build folder was new
and empty, HOME was empty, and ``make signoff FLOW_THREADS=8`` ran once,
without SIGNOFF_RECORD, so that the sign-off compared the rebuilt views
with those that commit c063abe holds. The flow of 5d02ece is r14's (commit
aacccb5) plus commit e5bad8d, which only dates the ECO route's passed-through
database.

Result: SIGNOFF PASS, 29 checks passed, rebuilt included, and every own
check passed. Every figure that r14 recorded came out the same.
``signoff run signoff/che_node.toml --release`` then ran on r15's build and
ended in SIGNOFF PASS with 30 checks passed, the lock check included.

r15 against r14
---------------

Read from r15's logs and reports and from runs/r14_closing.rst:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage, figure
     - r14
     - r15
   * - synthesis, 1_2_yosys.v
     - 111,603 cells
     - 111,603 cells, SHA-256 86ae617f...4501b01 (release 1.0's rebuild had the same)
   * - global route: overflow, wire
     - 0, 954,445 um
     - 0, 954,445 um
   * - global route usage M2 to M7
     - 51.6, 38.5, 38.1, 13.1, 29.1, 2.9%
     - 51.56, 38.50, 38.05, 13.13, 29.14, 2.88%
   * - global-route repair: slew buffers, setup, hold
     - 666 in 333 nets, +12.91 ps, +14.00 ps
     - 666 in 333 nets, +12.91 ps, +14.00 ps
   * - detailed route markers after each pass
     - 29,639, 3,490, 2,307, 82, 16, 9, 9, 0
     - 29,639, 3,490, 2,307, 82, 16, 9, 9, 0
   * - ECO sessions
     - setup +2.62 ps, hold +0.14 ps, no cell changed
     - setup +2.62 ps, hold +0.14 ps, no cell changed (both .changes files 0)
   * - sign-off figures
     - cell 17,647 um2, wire 749,317 um, 82.723 mW, setup +2.615 ps, hold +0.144 ps
     - cell 17,647 um2, wire 749,317 um, 82.723 mW, setup +2.615 ps, hold +0.144 ps
   * - hold repair cells
     - 1.54% (2,659 cells)
     - 1.54% (2,659 cells, 271.38 um2)
   * - clock check at SS
     - core_clk 260.4 to 320.9 ps, scan_clk 274.4 to 334.9 ps, skew 63.7 ps (scan_clk FF)
     - the same to the tenth of a ps, every mode and corner
   * - Gray pointer skew, SLVT, utilization
     - 65.1 ps, 8.45%, 55.54%
     - 65.1 ps, 8.45%, 55.54%
   * - view check, largest difference
     - 3.045 ps, w_link_up at FF
     - 3.045 ps, w_link_up at FF
   * - scan shift
     - 16 chains, 22,283 bits; chain 5 broken: 700 bits wrong
     - the same; 20,197 scan flops, 12 lockup latches
   * - layout picture (``make snapshot SNAPSHOT_CLOCK=1``)
     - runs/img/r14_clock.png
     - runs/img/r15_clock.png, byte for byte r14's

The spread between r14 and
r15 is therefore none in every figure that either run recorded, across two
machines and two paths. The spread that release 1.0's flow showed (21 ps in
core_clk's latest arrival, 12.4 ps in setup, 4.2 ps in hold) came from the
SRAM clock order that commit c48b754 fixed (runs/r12_rebuild_and_trees.rst).

Stage times
-----------

Wall clock from the stage logs' dates, 8 threads, nothing else on the
machine:

.. code-block:: text

   synthesis                                   4 min
   scan, floorplan, taps, grid                 under 1 min
   global and detailed placement, scan stitch  7 min
   trees, scan re-order, repair (shift, func) 10 min
   global route and its repair                37 min
   shift hold repair on global-route wires    12 min
   detailed route                             46 min (router 36 min 30 s), peak 19.7 GB
   ECO repair, func and shift                  8 min, nothing to repair, no ECO route
   finish, GDS, report stage and views        17 min
   sign-off run                               37 min (its longest check, routing, 2,185 s)
   own checks                                 40 min
   whole make signoff                          3 h 39 min

The router took 36 min 30 s against r14's 27 min 53 s for the same result;
the two machines were not compared further.

Sign-off of r15
---------------

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  drc          3 of 3 items passed, 983 s
   PASS  lvs          7 of 7 items passed, 624 s
   PASS  slack        42 of 42 items passed, 1147 s
   PASS  ir           2 of 2 items passed, 2102 s
   PASS  routing      5 of 5 items passed, 2185 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_occasion_cycles=8928 synth_cells=1.116e+05 die_area_um2=47999
            core_area_um2=47038 cell_area_um2=17647 wire_length_um=7.4932e+05
            power_mw=82.723 period_ns=0.90909 setup_slack_ns=0.002615
            hold_slack_ns=0.000144 timed_endpoints=84290 exceptions=26
            excepted_endpoints=226 max_delays_ns=1.3091
   SIGNOFF PASS che_node: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The lock check reads the locked limits from a folder beside the checkout,
which the fresh clone did not have; it passed in the release run below.

Own checks of r15 (``make checks``):

.. code-block:: text

   SCAN PASS 16 chains, 22283 bits checked over 2654 cycles
   SCAN FAIL 700 of 22283 bits wrong        (chain 5 broken, as it must)
   FOURSTATE PASS
   CHECK PASS hold repair under the limit in every mode and corner
   CHECK PASS clock skew within 80.0 ps, insertion within 350.0 ps
   CHECK PASS Gray pointer skew within 400.0 ps
   CHECK PASS SLVT on 8.45% of cells, limit 28%
   CHECK PASS utilization 55.54%, floorplan target 56% +/- 1
   CHECK PASS LEF and Liberty at SS, TT, FF match the routed block within 1 ps or 1%
   CHECK PASS hand-off SDC of func and shift read without a warning, same worst paths as the report stage
   CHECK PASS footprint: outline and every pin's direction, use, layer and shapes equal
   CHECK PASS no V1 cut pair under 23 nm corner to corner

Release run
-----------

``signoff run signoff/che_node.toml --release`` ran on r15's build folder
from the main checkout at the same commit (5d02ece), with an empty HOME. It
took 26 minutes and ended:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  routing      5 of 5 items passed, 1571 s
   PASS  record       16 of 16 items passed, 0 s
   figures: (as r15's sign-off above)
   SIGNOFF PASS che_node: 30 passed; not applicable: frozen, antenna, levels, faults

.. image:: img/r15_clock.png
   :width: 480

The picture shows the macros, the placed cells and the clock nets' wires
only.
