r09: closure by class, routed block before the ECO
===================================================

This run took the r08 synthesis, floorplan and tap databases, whose inputs
had not changed (each stage's stamp keys on the content of its inputs), and
rebuilt the block from the power grid to detailed routing on commit e732882,
with 8 threads in every OpenROAD stage. The ECO stage then ran its two repair
sessions, and its route was stopped (see below), so the block was finished,
streamed and signed off from the detailed route itself, in a work tree on
commit 739ff66 (the same flow, with the hand-off views and the new hold
report). The own checks ran on that database.

``signoff run signoff/che_node.toml --record`` ended in SIGNOFF FAIL with 26
checks passed (r08: 24):

.. code-block:: text

   OPEN  electrical   6 of 13 items passed
           fail slew/func/SS: 70 pins over; worst _177140_/A 0.3737 ns (at most 0.32)
           fail slew/func/FF: 66 pins over; worst _177140_/A 0.3953 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk
   OPEN  slack        40 of 42 items passed
           fail hold/func/FF: -0.001411 ns (at least 0), ls_data[117]$_SDFFCE_PN1P_/QN to
                u_bank_arbiter.queue_data[0][117]$_DFFE_PP_/D; 2 of 41727 endpoints miss
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row che_node:ir: remove the row

.. image:: img/r09_clock.png
   :width: 480

The picture shows the macros, the placed cells and the clock nets' wires only.

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r09
   * - setup at SS, routed and extracted
     - -11.5 ps (1 endpoint)
     - +11.6 ps
   * - hold, worst corner
     - +0.34 ps
     - -1.41 ps at FF (2 endpoints)
   * - slew over 0.32 ns at SS
     - 191 pins
     - 70 pins (62 on one net)
   * - IR drop, VDD
     - 1.67% (11.7 mV)
     - 0.69% (4.86 mV)
   * - power at TT, workload
     - 92.4 mW
     - 92.5 mW
   * - clock-tree power
     - 21.5 mW
     - 21.4 mW
   * - cell area
     - 18,682 um2
     - 18,734 um2
   * - wire length
     - 742,246 um
     - 753,971 um
   * - detailed route
     - 1 h 32 min, 39.9 GB
     - 1 h 43 min, 41.0 GB

ECO stage after routing
-----------------------

In run r08 the repair after routing started the detailed router in the same
session as the extraction and three timing corners and was stopped at 49 GB.
Its log showed track assignment over every net of the block (513,372
vertical wires) although only 223 cells had changed. The router keeps the
nets that still have wires in its first three passes and routes only the
others, but it still builds every region of the block.

The stage was split: func repair, then shift repair, each in a session of its
own that leaves the edited nets without wires and with their guides, then one
route in a fresh session with no timing data. Func goes first so that setup
and func hold are repaired on a fully extracted block. Trials on the r08
routed database:

.. code-block:: text

   func repair   198 slew buffers in 111 nets; setup -11.45 -> +2.40 ps (2 buffers, 1 resize);
                 19 hold buffers, hold +0.34 -> +6.09 ps; about 10 minutes
   shift repair  4 slew violations (5 buffers, 1 resize), 1 hold buffer
   route, the router's incremental mode, 364 nets to route:
     glibc malloc          3.7 GB before the first pass, 18.8 GB at 10%, 36.5 GB at 20% (stopped)
     MALLOC_ARENA_MAX=2    pin access three times slower (stopped)
     jemalloc              18.0 GB at 10% (stopped)

The growth is the router's own, not the allocator's, and it does not fit in
this machine's 47 GB. flow/eco_route.tcl therefore removes every signal wire,
keeps the guides, and routes the block again as the first detailed route
does, within that route's known memory. With no cell added or resized the
database passes through unchanged. The stage is in the chain to GDS (drt,
eco_func, eco_shift, eco_route, finish).

On this run the two repair sessions found, on extracted wires:

.. code-block:: text

   eco_func   setup +11.59 ps, hold -1.41 ps at the start
              14 slew violations at a 10% margin (18 buffers), no setup violation,
              64 hold endpoints (58 buffers), hold +6.08 ps after
   eco_shift  10 hold buffers; 163 nets to route

The route would have taken about as long as the first one (1 h 43 min), and
the session had no time left for it and the sign-off after it, so it was
stopped at pin access. Its result on this block, the time and peak memory of
a full ECO route, and its DRC are therefore not measured. The global-route
hold margin is now 20 ps (below), so that a routed block normally leaves the
ECO with nothing to do and its route is skipped.

Router load
-----------

With a flat adjustment of 0.25, global routing of r08 used 39% of M2, 7.5% of
M5 and 1% of M7. Two sets of adjustments by layer were tried on the r08
placement (global route alone, 4 threads):

.. code-block:: text

   adjustment (M2 M3 M4 M5-M7)   M2 demand  M3 demand  M5 demand  M7 demand  wire      overflow
   r08: 0.25 flat                367,953    378,562    81,067     -          944,153   0
   A: 0.5 0.4 0.3 0.15           288,190    331,100    124,186    13,984     944,460   0
   B: 0.6 0.5 0.4 0.15           234,345    310,853    150,030    20,147     951,634   0

B went into the flow. Detailed route on r09:

.. code-block:: text

   markers after each pass   r08: 38,325  4,521  3,099  112  0
                             r09: 32,328  3,505  2,243   58  13  0
   wire (um)                 M2        M3        M4        M5       M6        M7
                  r08        173,952   231,652   185,426   42,676   104,186   4,352
                  r09        129,352   186,914   175,418   83,577   165,456   13,251

M2 wire fell by 26% and M3 by 19%, and M5 doubled, but the router took 11
minutes longer and 1.1 GB more at its peak. Three other OpenROAD sessions of
4 threads shared the machine during this route, which r08's did not, so the
times do not compare cleanly. The memory follows the router's passes over
the whole block and not the congestion, so the layer adjustments did not
free room for another job.

Setup
-----

The r08 miss was a clock-gate enable whose net reaches gate copies spread
over the gate's registers. Global route repair now keeps a 15 ps margin:
setup on global route wires was -46.30 ps (159 endpoints) before repair and
+15.07 ps after it (148 buffers, 204 resized), +10.70 ps after hold repair.
Routed and extracted, sign-off measured +11.6 ps at SS. The enable net was
not split by cluster of gate copies.

Electrical
----------

Repair before routing freed scan_mode as well as scan_en in shift (227 slew
and 5 capacitance violations, 493 buffers in 225 nets), and the global-route
slew repair now runs with both mode ports released (5 nets, 8 buffers).
Sign-off found 70 pins over the limit at SS against 191. 62 of them are the
loads of one 107-pin select net (net15078), driven by a BUFx10 that
placement repair inserted, at up to 0.374 ns at SS and 0.395 ns at FF; the
other 8 are between 0.321 and 0.331 ns. The scan_mode net, the SRAM read
registers and the clock-gate test enables of r08 no longer appear. Repair now
caps fanout at 40 (flow scripts only, not the constraints).

The sign-off's port_buffers item failed on scan_clk, whose port buffer this
run removed (below). The port gets its buffer back, as a BUFx6f of SLVT.

Static IR drop
--------------

In r08 the drop fell linearly along a dead-end M2 rail from a row start
beside a macro to the next M5 strap, with a pair of BUFx16f clock buffers at
its end:

.. code-block:: text

   x (um)     234.79  235.44  236.30  237.06  238.03  239.00  239.22
   drop (mV)  11.6    11.7    9.9     8.5     6.2     4.4     4.0

The second-worst spot, 10.3 mV at core_clk_top_3 (32.3, 41.3), is the same
case at the other end of a row. The core M5 straps went from a 5.4 um to a
2.7 um pitch; M5 carried 7.5% of global route demand in r08. The drop fell
from 1.67% to 0.69% (4.86 mV) at the same power. Power by class, at TT on
the workload (sign-off's power check):

.. code-block:: text

             total   clock tree  registers  logic   macros
   r08 (mW)  92.4    21.5        16.3       13.4    41.2
   r09 (mW)  92.5    21.4        16.2       13.7    41.2

Clock-tree power was not cut in this run: the drop passes with the grid alone,
and a change to the tree buffers would have moved the insertion and skew
figures below.

Clock trees
-----------

The scan_clk port buffer of r08 was a BUFx2 of LVT ahead of the three root
muxes (11 to 13 ps at FF). This run removed it. The core tree came out with a
mean of 296.8 ps and late arrivals of 298.2 to 346.7 ps at placement (r08:
302.7 and 303.1 to 352.2 ps).

The crossing skew of r08 (88.2 ps) was on a clock-gate enable captured at the
gate's own clock pin, which sits a branch above its registers by design. The
skew check now judges core-ctl pairs of flops, as the specification states
the limit, and reports the 43 clock-gate enable pairs on a row of their own;
sign-off times their setup and hold. On the r08 database the flop pairs came
to 54.6 ps at SS and the gate enable pairs to 88.2 ps.

Own checks on the routed database (before the ECO):

.. code-block:: text

   func   SS     core_clk             18522  278.1  331.5  53.4
   func   SS     core_ctl_crossing     1246      -      -  51.2
   func   SS     core_ctl_gate_enable    43      -      - 115.4  reported, not judged
   shift  SS     scan_clk             20217  278.4  331.9  53.4
   CHECK PASS clock skew within 80.0 ps, insertion within 350.0 ps
   CHECK PASS hold repair under the limit in every mode and corner: 8,221 cells, 839.04 um2, 4.48%
   scan class 692 to 693 um2 (3.70%, over budget against its 3% share)
   FIGURE gray_skew_ps 14.2
   FIGURE slvt_pct 9.76
   FIGURE utilization_pct 55.80
   SCAN PASS 16 chains, 22283 bits checked over 2654 cycles
   SCAN FAIL 700 of 22283 bits wrong (chain 5 broken on purpose): broken chain 5 caught
   FOURSTATE PASS (final netlist)
   floorplan and scan check: 0 failed, 174 of 174 clock gates open on scan_en
   CHECK PASS hand-off SDC of func and shift read without a warning, same worst paths as the report stage
   CHECK FAIL 2 differences between the views and the routed block
     ff w_link_up clock_to_output core_clk fall: view 388.76 ps, block 392.71 ps

scan_clk insertion fell from 363.1 to 331.9 ps and skew within every clock
from 69.3 to 53.4 ps. The gate enable pairs grew from 88.2 to 115.4 ps; they
are met in sign-off's setup and hold. The view check misses one arc at FF by
0.02 ps over its 1% tolerance (signoff/pending).

Hold
----

A sample of SI hold paths at FF in shift (r08 database) showed chain
neighbours under different groups or leaves, for example
u_bank3.port_wr_data[10] under core_clk_group_23 (clock at 177.5 ps) into
u_bank3.port_wr_data[8] under core_clk_group_22 (216.3 ps): 39 ps of skew
against a 40 ps clock-to-output. The scan re-order stage that follows from
this is recorded in r09_scan_order.rst; on this run's tree it took the shift
hold buffers from 7,655 to 1,772. It was not in this run.

The routed block lost 9.3 ps of hold between global route wires (+7.85 ps at
a 10 ps margin) and extraction (-1.41 ps at FF, 64 endpoints in the ECO's
func session at its 6 ps margin). The global-route hold margin is now 20 ps.

The hold report now passes or fails on the specification's 8% in every mode
and corner and marks a class over its plan share as over budget. On this run
it passed at 4.48% (r08: 4.62%). The scan class is over its 3% share at 3.70%
because this run still had the chains as stitched before the tree; the
re-order stage is the fix for it, measured at placement only.

Not checked
-----------

- The ECO route on this block, and so a routed block with the ECO's fixes.
- The scan re-order, the 20 ps global-route hold margin, the fanout cap and
  the SLVT scan_clk port buffer were not routed in this run.
- Splitting the clock-gate enable net by cluster of gate copies.

Trial r10, to global route
--------------------------

A trial from an empty build folder (commit d71be59 for placement, with the
scan re-order, the fanout cap of 40, the SLVT scan_clk port buffer and the
20 ps global-route hold margin) reached global route before the session
ended:

.. code-block:: text

   tree core_clk mean 299.7, late arrival 306.0 to 361.2 ps (spread 55.2)   (r09: 296.8, 298.2 to 346.7)
   repair shift   727 slew, 14 fanout, 5 cap violations: 768 buffers in 361 nets
                  1,915 hold endpoints, 1,879 hold buffers                  (r09: 7,655)
   repair func    setup -116.28 -> -0.57 ps, 32 hold buffers
   grt            overflow 0; setup -33.43 -> +15.16 ps after repair (132 buffers, 288 resized)
                  14,001 hold endpoints under the 20 ps margin; after 20 minutes the repair
                  had reached 3,610 of them with 2,275 hold buffers (+1.3% area), and the
                  session ended there

The re-order holds its gain through the flow's own repair. Two results need
reading before the closing run: the core tree's latest arrival at placement
rose by 14.5 ps with the new placement, which leaves little of the 350 ps
insertion limit once routed, and the 20 ps hold margin at global route
reaches about a third of all endpoints, against 522 at 10 ps in r09, and at
the pace above would add several thousand buffers. The margin needed is the
ECO's 6 ps plus the 9.3 ps that r09 lost, about 16 ps, or a smaller ECO
margin away from the port registers.
