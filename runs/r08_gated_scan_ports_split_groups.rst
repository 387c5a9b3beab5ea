r08: rebuilt from a clean build folder, split clock groups, scan ports fixed
=============================================================================

This run rebuilt the block from an empty build folder on commit 082dd86:
synthesis, floorplan, placement, scan stitching, clock trees, repair in both
modes, global and detailed routing, fill, GDS, the whole sign-off run and the
own checks. The detailed router ran with 8 threads; every other stage with 8.

Changes against r06 and r07
---------------------------

- Every scan_in reaches its chain through a port buffer. In r06 scan_in[1]
  had none; the scan ports are unused before stitching, so the port buffering
  of placement never saw them.
- Each chain reaches scan_out through an AND with scan_mode. The four-state
  simulation on the first stitched netlist of this run found scan_out unknown
  after reset (800 samples): chains end on flops without reset, and the RTL
  holds scan_out at 0 in func.
- repair_design runs after the tree in mode shift, where scan_en is not held
  constant. It found 43 slew and 1 capacitance violations and inserted 99
  buffers in 43 nets, most of them on the scan_en pins of the clock-gate
  copies (0.58 ns in r06).
- Setup is repaired on global route wires, before hold repair there.
- Clock groups wider than 60 um are halved, and groups are padded to the
  upper quartile of their clock's group means instead of the median.

Clock trees
-----------

Trials on this run's placement, each the tree script alone with placement
parasitics at SS (the scan stitch of the trials had no scan_out gates yet):

.. code-block:: text

   trial                          core_clk late arrival   ctl_clk          rx_clk
   r07 script (median, no span)   289.5-354.1 (64.6)      312.5-367.1      315.0-347.3
   span 60 um, median             285.5-352.0 (66.5)      310.8-330.5      315.0-347.3
   span 60 um, upper quartile     298.5-347.7 (49.1)      312.6-346.4      315.0-347.3
   span 45 um, upper quartile     307.7-358.6 (50.9)      308.2-341.8      316.6-341.0
   span 45 um, quartile, 16/leaf  294.9-368.9 (73.9)      300.8-334.6      316.6-341.0
   span 50 um, quartile, 16/leaf  301.5-350.1 (48.6)      300.3-332.3      317.6-342.0

A span of 45 um gave 232 group drivers and a top tree three levels deep. The
run took span 60 um and the upper quartile:

.. code-block:: text

   core_clk: 3110 ungated registers in 35 groups, 179 group drivers under a top tree of depth 2 (21 buffers)
   core_clk: 179 groups, mean arrivals 238.6 to 314.6 ps before balance and 283.3 to 312.7 after
   group pad buffers: 133
   tree core_clk mean 302.7, late arrival 303.1 to 352.2 ps (spread 49.1) over 18523 registers
   tree ctl_clk mean 303.1, late arrival 318.4 to 352.2 ps (spread 33.8) over 457 registers
   tree rx_clk mean 308.4, late arrival 321.1 to 353.4 ps (spread 32.3) over 1238 registers

Over all three trees, which scan_clk reaches in shift, the window of late
arrivals fell from 77.6 ps (r07 script) to 50.3 ps, and the latest arrival
from 367.1 to 353.4 ps. The core mean rose from 292 to 303 ps, over its
290 ps budget.

Further trials of the tree script on this placement (finer pad cells, repeat
passes, group span 45 um with 16 drivers a leaf, no root buffer, top fanout
5) did not bring the latest arrival under 353 ps. Finer pads narrowed the
ctl tree to 16.6 ps. The latest registers sit under unpadded groups: wide
gate copies (48 x 22 um, branch 72.5 ps) and the south-west top leaves,
which come out 10 to 20 ps after the others with longer wires and heavier
loads. A top tree split by wire load rather than by driver count was not
tried.

Repair and global route
-----------------------

.. code-block:: text

   repair shift   repair_design: 99 buffers in 43 nets; hold: 7,912 buffers, worst hold 9.70 ps
   repair func    setup -66.37 -> -0.77 ps (TNS -1.21 ns), 52 hold buffers, worst hold 9.91 ps
   grt            overflow 0, wire 944,153 um
                  setup on global route wires -96.96 ps, 104 endpoints; after repair +0.25 ps
                  487 hold buffers; final setup -8.24 ps (1 endpoint), hold +9.95 ps

Detailed route and sign-off
---------------------------

The detailed router needed 8 threads, 1 h 32 min and 39.9 GB at its peak,
and left no violation (markers after each pass: 38,325, 4,521, 3,099, 112,
0). Wire by layer: M2 173,952, M3 231,652, M4 185,426, M5 42,676, M6 104,186
and M7 4,352 um. Global routing had M5 at 7.5% and M7 at 1% of their
capacity while M2 was at 39%.

.. image:: img/r08_routed.png
   :width: 480

``signoff run signoff/che_node.toml --record`` ran whole in about 31 minutes
and ended in SIGNOFF FAIL with 24 checks passed:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 191 pins over; worst scan_out_gate_15/B 0.4657 ns (at most 0.32)
           fail slew/func/FF: 25 pins over; worst _196588_/SE 0.3349 ns (at most 0.32)
   OPEN  slack        41 of 42 items passed
           fail setup/func/SS: -0.011451 ns, u_chain_stats.u_west_buffer.held$_SDFF_PP0_/QN to _196647_/ENA; 1 of 41724 endpoints miss
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 1.6711 % (at most 1.5), 11.7 mV at clkbuf_4_10_0_core_clk_group_27_net (235.44, 38.61)
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row che_node:clocks: remove the row

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r08
   * - setup at SS, routed and extracted
     - -69.1 ps (84 endpoints)
     - -11.5 ps (1 endpoint)
   * - hold, worst corner
     - -15.9 ps
     - +0.34 ps
   * - slew over 0.32 ns at SS
     - 244 pins
     - 191 pins
   * - port buffers
     - scan_in[1] without one
     - every port buffered
   * - clock port skew and clock slew (sign-off clocks check)
     - 47.1 ps, 64.5 ps
     - pass
   * - power at TT, workload
     - 81.9 mW
     - 92.4 mW
   * - IR drop, VDD
     - 1.12%
     - 1.67% (limit 1.5%)
   * - cell area
     - 18,176 um2
     - 18,682 um2
   * - wire length
     - 738,599 um
     - 742,246 um

The slew misses moved. Of the clock-gate test enables on scan_en, 3 pins
are still over at SS and 25 at FF (up to 0.335 ns), against 244 in r06. The
scan_mode net, which now also reaches the 16 AND gates at the
scan outputs, was held constant in every repair before routing and was never
buffered. The SRAM read registers drive long wires that read worse extracted
than estimated. The one setup miss is a clock-gate enable whose net reaches
the gate copies that the 60 um span now spreads further apart (130 ps in the
last NAND2, 80 ps of slew). The IR drop rose with the power; the power was
not broken down by net class in this run.

Own checks on the routed database
---------------------------------

.. code-block:: text

   func   SS     core_clk        18523  272.3  333.4   61.2
   func   SS     core_ctl_crossing 1289     -      -   88.2  skew over 80.0
   shift  SS     scan_clk        20218  293.9  363.1   69.3  insertion over 350.0
   hold-repair cells 8451, 862.51 um2 of 18681.95 um2 (4.62%), scan class 692-701 um2 in func, over its 3% share
   FIGURE gray_skew_ps 75.2
   FIGURE slvt_pct 9.71
   FIGURE utilization_pct 55.76
   SCAN PASS 16 chains, 22283 bits checked over 2654 cycles
   SCAN FAIL 700 of 22283 bits wrong (chain 5 broken on purpose): broken chain 5 caught
   FOURSTATE PASS (final netlist)

Skew within every clock now passes (core_clk 127.8 -> 61.2 ps, scan_clk
127.8 -> 69.3 ps at SS). The core-ctl crossing skew (124.0 -> 88.2 ps) and
the scan_clk insertion (426.5 -> 363.1 ps) still miss. Shift hold repair
before routing still placed 7,912 buffers, against 7,602 with the r07
trees, so the narrower trees did not shrink the scan class. Why the SI
paths between neighbouring flops need that much delay at this skew was not
read from the paths in this run.

The floorplan and scan check of the placed block (flow/check_floorplan.py)
was also run on the routed database. It first failed on the 11 lockup
latches, which it counted as flops left out of scan; it now counts latches
named scan_lockup_* apart, and passes on the routed database with 20,197
scan flops, all stitched, 11 lockup latches and 160 of 160 clock gates open
on scan_en. ``make checks`` runs it as check_floorplan_routed.

Hold report on the specification's limit
----------------------------------------

The hold report now passes or fails on the specification's limit alone
(under 8% of standard-cell area in every mode and corner) and marks a class
over its share of the plan as over budget. It was run again on this run's
routed database, one scene at a time, on commit 1ad8357:

.. code-block:: text

   mode   corner class      cells   area_um2  share_% budget_%  note
   func   SS     scan        6802     694.21     3.72     3.00  over budget
   func   SS     total       8451     862.51     4.62     8.00  under the limit
   shift  TT     scan        6864     700.54     3.75     3.00  over budget
   shift  FF     core_ctl     193      19.70     0.11     1.50
   shift  FF     sram         383      39.09     0.21     2.00
   shift  FF     other       1100     112.27     0.60     1.50
   CHECK PASS hold repair under the limit in every mode and corner

The scan class is over its 3% share in every mode and corner (3.70 to
3.75%), and the other three classes are well under theirs, so the total
stays at 4.62%. The scan class is the repair of shift: 7,912 buffers went in
before routing on SI paths between neighbouring flops, and why those paths
need that much delay was not read from the paths.

The first report left 7,155 hold cells in shift on no timed path. Held at 1
on the port, scan_en reaches the clock gates' SE pins, and OpenSTA then
disables the rising CLK to GCLK arc of the kit's gate as constant, so no flop
behind a gate has a timed capture edge in shift. The report now holds SE at 1
on the scan flops only, and every hold cell is on a timed path in shift (8 in
func are timed in shift only). The same constant is in constraints/shift.sdc,
which the timing reports of the flow read. Whether the shift hold reported
there covers the flops behind clock gates was not checked.

Repair after routing (make hold), tried
---------------------------------------

The post-route repair stage was run on this routed database. Its first try
stopped with an error in mode func (RSZ-0089, no wire resistance for the
buffers that setup repair would add) after the shift session had written a
database without routing its new hold buffers: the incremental global
route had already dropped the wires of the edited nets, so the count of
removed wires that decided whether to route read 0. Both faults are fixed
(the platform's wire RC is read, and the count is now of new and resized
cells). The second try, in mode shift, repaired 115 slew violations with
203 buffers and added 19 hold buffers (223 cells added or resized). Its
incremental detailed route then worked through the whole block, with 0
markers, and grew to 49 GB at 20% of its first pass, where the kernel
stopped it for lack of memory (the machine has 47 GB). The stage stays
outside the chain to GDS; why the router takes up every worker region for
223 edited cells was not found.

For the next run, the repair before routing frees scan_mode as well as
scan_en for its slew repair in shift, with a 20% margin, and the repair on
global route wires keeps a 15% slew margin. A trial of the new shift repair
on this run's tree (placement parasitics) found 225 slew and 5 capacitance
violations and inserted 489 buffers in 224 nets; the run through routing
was not made.
