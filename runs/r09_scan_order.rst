r09 tree: scan chains re-ordered by clock leaf
==============================================

The shift repair of run r08 placed 7,912 hold buffers, and the scan class came
to 3.7% of cell area against its 3% share. We took the clock-tree database of
run r09 (4_1_cts.odb, commit e732882, the same placement and tree as that
run) and measured why, then re-ordered the chains on it with the new stage
flow/scan_order.tcl. Nothing here was routed. Unless a figure says otherwise,
it is in mode shift with placement parasitics and the corners, constraints and
10 ps hold margin of the shift repair (flow/repair.tcl).

Cause
-----

The chains are stitched by location before the tree exists. Neighbours then
fall under different clock groups as often as not. In shift, data moves from
one flop to the next within one clock-to-output, so the skew between their
clocks comes straight off the hold slack, and so does the 5% derate on the
part of their clock paths that they do not share. For two flops in different
groups that part starts at the top tree. The worst such pair at FF, from
report_checks on the database that flow/scan_hold.tcl loads:

.. code-block:: text

   launch   im_term4[7]     under u_icg_copy_11, clock 179.72 ps, QN 28.23 ps later
   capture  forward_op[6]   under core_clk_group_9, clock 234.50 ps
            paths part after core_clk_top_1, pessimism removed -11.93 ps
            uncertainty 8.00, library hold 4.90
            slack -27.49 ps

Counting the neighbour pairs of the stitched chains by how far their clock
paths run together, and the SI endpoints within the margin by the same
classes, showed where the buffers go:

.. code-block:: text

   pairs           one leaf  one group  one tree  across trees (lockup)
   stitched           7,211      4,481     8,479     10
   FF, slack < 10 ps      0         89     6,435      0     (and 11 from scan_in ports)

No pair on one leaf was within the margin at any corner.

Fix
---

flow/scan_order.tcl runs after the tree as stage scan_order (4_1_cts.odb to
4_1b_scan_order.odb), and the shift repair now reads its output. It reads
each chain back from the netlist and keeps its flops, its scan ports, its
scan_out AND gate and the order of its trees. Within each tree, groups go out
from the port edge on the west half of the strip and come back on the east
half, and within each group every leaf is walked whole, nearest leaf and
nearest flop first. A synchronizer's two stages move as one unit, so no chain
ends on a first stage, and lockup latches are placed again wherever the tree
changes. The procs it shares with scan_stitch.tcl now live in
flow/scan_common.tcl. Rerun on the r09 placement, scan_stitch.tcl wrote the
same scan_chains.tsv and chain table as before the move.

.. list-table:: SI endpoints in mode shift, hold slack below 0 and below the 10 ps margin
   :header-rows: 1

   * - corner
     - stitched, < 0
     - stitched, < 10 ps
     - stitched, worst
     - re-ordered, < 0
     - re-ordered, < 10 ps
     - re-ordered, worst
   * - SS
     - 169
     - 534
     - -39.35 (-15.17 from a flop)
     - 14
     - 36
     - -39.72 (-15.17 from a flop)
   * - TT
     - 554
     - 2,464
     - -38.09 (-23.45)
     - 34
     - 129
     - -36.93 (-22.34)
   * - FF
     - 1,316
     - 6,535
     - -39.91 (-27.49)
     - 76
     - 410
     - -33.82 (-26.79)

.. list-table:: Shift repair (flow/repair.tcl, CHE_MODE=shift) and chains
   :header-rows: 1

   * - figure
     - stitched
     - re-ordered
   * - hold endpoints found by the repair
     - 7,833
     - 1,701
   * - hold buffers inserted
     - 7,655 (781.3 um2)
     - 1,772 (180.9 um2)
   * - design area after the shift repair
     - 28,262 um2
     - 27,664 um2
   * - neighbour pairs on one leaf, one group, one tree
     - 7,211, 4,481, 8,479
     - 17,055, 2,563, 553
   * - SI wire, flop to flop from port to port
     - 38,550 um
     - 51,638 um
   * - lockup latches
     - 10
     - 10
   * - chain lengths
     - 1,262 to 1,263
     - 1,262 to 1,263, same flops

The worst SI slack at every corner, before and after, is on a path from a
scan_in port to the first flop of a chain (8 to 12 such endpoints within the
margin at each corner), timed against the tester's 0 ps minimum input delay.
The worst slack from a flop hardly moves, because the pairs that are left sit
where a chain passes from one group to the next. The SI wire grows by a third,
mostly in chains 0 to 3, where up to 16 clock-gate groups cover the same 25 um
of the strip and each is walked in turn. A nearest-group walk (a trial patch,
not kept) instead of the out-and-back order gave 52,226 um. About 1,300 of the
endpoints that the repair finds in shift are not scan inputs (D inputs timed
on scan_clk because scan_en is left free, and macro inputs), and scan order
does not touch them.

The functional repair (CHE_MODE=func) was also run on the re-ordered chains
after their shift repair. It started from a worst setup slack of -112.66 ps
(71 endpoints) against -73.27 ps (32) in run r09, ended at +1.77 ps against
-0.19 ps, and added 34 hold buffers against 48. The worst path before that
repair runs from u_chain_stats.u_west_buffer.held to clock-gate enables
(_196614_/ENA), and the chain neighbour on that flop's QN net moved from 3.5
um to 37.8 um away at a group boundary. Of the 20,181 flop-to-flop hops, the
re-ordered chains have 616 over 10 um and 152 over 20 um (longest 116.0 um),
against 114 and 15 (longest 101.7 um) in the stitched chains.

Ordering by clock arrival
-------------------------

Within a group we also tried ordering leaves by their mean clock arrival at
FF (CHE_SCAN_ORDER, for trials), and ordering every flop of a tree by arrival
alone, latest first:

.. code-block:: text

   order                                   SI wire   FF < 0  FF < 10 ps  worst from a flop at FF  hold buffers
   stitched                                 38,550    1,316       6,535          -27.49             7,655
   leaf, nearest first (flow)               51,638       76         410          -26.79             1,772
   leaves latest first (latest)             70,344       54         258          -17.52             1,590
   leaves earliest first (earliest)         70,108       52         254          -16.37
   nearest, in on earliest, out on latest   58,925       52         282          -16.37
   every flop latest first (arrival)        72,220      974       5,778          -22.35

Keeping the clock arrival from rising along the chain does not by itself
remove the buffers. Sorted by arrival alone, neighbours land in different
groups (7,695 of 20,181 pairs), and the derate on their separate paths takes
as much as the skew did. Within a group, latest first saved 182 buffers
(18.6 um2) against the leaf order in the shift repair, for 18.7 mm more scan
wire, and the other two orders by arrival left about as many endpoints (their
repair was not run). The flow keeps the leaf order. What is left after it
sits at group boundaries, where the next group's first leaf is as likely to
be late as early.

Scan shift
----------

The netlist of each database was written as flow/finish.tcl does (taps and
fillers removed) and run through flow/checks/scan_shift.py with its chain
file, with make check_scan_shift and check_scan_shift_broken:

.. code-block:: text

   stitched    SCAN PASS 16 chains, 22283 bits checked over 2654 cycles
               SCAN FAIL 700 of 22283 bits wrong: broken chain 5 caught
   re-ordered  SCAN PASS 16 chains, 22283 bits checked over 2654 cycles
               SCAN FAIL 700 of 22283 bits wrong: broken chain 5 caught

The stage stops with an error on a database whose chains it cannot trace. On
the unstitched placement it gave "scan_order: chain 0 forks or stops at net
scan_in[0] after 0 flops" and wrote nothing.

Not checked
-----------

The stage ran by itself on the r09 database, not through make. Global routing
and its repair, detailed routing and the hold report on the routed block were
not run on the re-ordered chains, so the effect of the longer SI wires on
congestion and on the routed scan class is not known.
