============================
che_node integration notes
============================

che_node is one hard block, placed eight times on the chip in a chain from
west (head) to east (tail). Each copy takes pilots from the front end on its
north edge, trades statistics and relay words with its neighbours on its west
and east edges, and hands estimates to the MIMO detector on its south edge.
These notes give the owner of the chip top what is needed to place, power,
clock and time the block. What happens at the ports cycle by cycle is in
*che_node interfaces*, and the reasons behind the sizes are in *che_node plan*.

These notes describe the block of run r28, which is signed off but is not a
release. Releases 1.0 and 1.1 remain the released views in the history of the
repository, and their RTL is older than the block's. The hand-off views in
views/ are r28's. Every figure below names the run that made it, and a figure
that r28 does not give is marked with the older run it comes from (the runs
table of the repository gives each run's commit).

Outline and pins
================

The outline is a 3:2 rectangle, long west to east, fixed at RTL freeze. The
core sits 1.08 um inside the die on every side. Signal pins are on M4 on the
west and east edges and on M5 on the north and south edges, each placed within
a region that the floorplan derives from the macro positions.

.. list-table:: Outline and pin regions (run r28, from the abstract LEF)
   :header-rows: 1
   :widths: 24 12 10 54

   * - Item
     - Layer
     - Pins
     - Position (um, from the die's lower left corner)
   * - Die
     -
     -
     - 267.732 x 179.280 (core 265.572 x 177.120)
   * - West, w_* (chain)
     - M4
     - 134
     - y 112.9 to 151.9, above the west bank pair
   * - East, e_* (chain)
     - M4
     - 134
     - y 113.2 to 172.8, above the east bank pair
   * - South, s_* (readout)
     - M5
     - 141
     - x 60.9 to 156.3, between the bank pairs
   * - North, pil_* (pilot)
     - M5
     - 70
     - x 52.1 to 58.8, between the pilot table and u_work0
   * - North, clocks, resets, scan_mode, scan_out
     - M5
     - 24
     - x 118.7 to 120.9
   * - North, scan_in, scan_en
     - M5
     - 17
     - x 147.5 to 149.0
   * - North, axi_* (control)
     - M5
     - 107
     - x 184.3 to 266.6, east of u_work1

Note that the west and east pins of two neighbouring nodes do not line up
(the east region reaches about 20 um higher), so the chain wires between nodes
are not straight. The abstract obstructs M1 to M8 over the whole outline, and
on M9 it holds only the supply straps, so nothing of the top is routed over the
block below M9.

Run r28's abstract is identical to the abstract of releases 1.0 and 1.1,
because the floorplan places every signal pin at release 1.0's position.
Its outline and all 627 signal pins stand where they stood, so a top laid out
for either release connects to the block without new wiring. The footprint
check (``make check_footprint``) against the abstract of release 1.0 passes on
run r28.

Power
=====

The block's supply pins are its M9 straps, 13 for VDD and 13 for VSS, each
1.6 um wide and running north to south over the whole core height on a 21.6 um
pitch (VDD from x = 4.36 um, VSS 2.08 um west of each VDD strap). The chip's
grid lands on these straps. Below M9 the block has its own straps on M8 to M5
(M8 on the same 21.6 um pitch as M9) and M1 and M2 rails under the cell rows.

The static drop limit of 3% of each rail is shared between the chip grid and
the block, because their drops add. The block takes 1.5%, measured from its
M9 pins, and the chip grid has the other 1.5% down to those pins.

.. list-table:: Power and static IR drop (run r28, sign-off run, TT, workload)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Note
   * - Total power
     - 82.4 mW
     - of which the clock network's 1,585 cells take 11.5 mW
       (``make clock_power``)
   * - VDD drop from the M9 pins
     - 0.72% (5.03 mV)
     - within the block's 1.5% share
   * - VSS drop from the M9 pins
     - 0.68% (4.78 mV)
     - within the share

The drop was computed with ideal supplies at the M9 straps. The power comes
from the testbench's sustained workload without cell delays, so glitch power
is left out, and the macro figures rest on the kit's SRAM models and are
estimates.

Clocks
======

The block has four clock ports. Each functional clock drives its own tree
through a clock mux at the root, and in shift mode every mux selects scan_clk,
so scan_clk reaches every flop through the three functional trees.

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 56

   * - Clock
     - Period
     - Source
     - Relation
   * - core_clk
     - 909.09 ps
     - chip PLL
     - Synchronous to ctl_clk.
   * - ctl_clk
     - 1,818.18 ps
     - chip clock generator, PLL divided by 2
     - Its rising edges fall on core_clk rising edges. Paths between core_clk
       and ctl_clk are timed both ways with no exception.
   * - rx_clk
     - 2,034.5 ps
     - front end
     - Asynchronous to every other clock.
   * - scan_clk
     - 5,000 ps
     - test controller
     - Used in shift mode only.

Both core_clk and ctl_clk are defined at their ports with their rising edges
at time 0, so the block is timed as if the two clocks reach its two pins with
no offset. The top must deliver them that way. The core finds which core_clk
edge carries a ctl_clk edge from a toggle register in the ctl domain, so
either phase of the divider is accepted, but an offset between the two pins
adds straight to the skew of every core-ctl crossing. Inside the block that
skew is at most 48.9 ps between crossing flops (at FF, run r28, own clock
check, 1,234 pairs) against the specification's 80 ps. The report stage gives
the worst slack of the crossing paths each way on its lines "crossing slack"
(run r28). Core to ctl has 39.0 ps of hold (at FF, and 51.7 ps at SS and
44.0 ps at TT) and 280.2 ps of setup at SS. Ctl to core has 11.7 ps of hold at
FF and 137.8 ps of setup at SS. An offset between the two pins therefore must
stay under 39.0 ps with ctl_clk late and under 11.7 ps with ctl_clk early, and
the top should keep it well inside both. The AXI port runs on ctl_clk itself,
so the control processor's AXI manager must be clocked by the same ctl_clk.

For balancing, the top should take the mean arrival of each clock at the
block's registers as the block's insertion delay. The port budgets below
count from the same mean, so a top tree that gives a neighbour's registers the
same arrival as the block's mean leaves every budget as it stands.

.. list-table:: Clock arrival at the registers, in ps (run r28, routed and extracted)
   :header-rows: 1
   :widths: 16 10 24 24 24

   * - Clock
     - Mode
     - SS mean (earliest to latest)
     - TT mean (earliest to latest)
     - FF mean (earliest to latest)
   * - core_clk
     - func
     - 262.4 (259.4 to 299.7)
     - 209.7 (207.8 to 239.5)
     - 182.3 (180.3 to 210.6)
   * - ctl_clk
     - func
     - 252.8 (258.3 to 276.7)
     - 190.6 (192.7 to 208.2)
     - 156.3 (156.6 to 170.7)
   * - rx_clk
     - func
     - 226.7 (234.1 to 258.9)
     - 176.1 (180.0 to 200.9)
     - 148.9 (150.8 to 171.0)
   * - scan_clk
     - shift
     - 271.8 (248.6 to 314.2)
     - 215.5 (190.8 to 250.2)
     - 186.0 (159.2 to 219.1)

The means come from the flow's report stage (lines "mean insertion" of
reports/final_func.rpt and final_shift.rpt) and are taken midway between the
early and late arrival of each register. The earliest and latest arrivals are
those of the flops and latches (late arrival) in the block's own clock check.
For core_clk and scan_clk, whose SRAM clock pins the check counts as well, the
earliest is the latest less the window over the registers that the check
gives. The two come from different scripts, which is why a mean can lie below
its earliest arrival. The seven SRAM clock pins hang ahead of their port
registers on purpose. They see core_clk at 235.7 to 262.3 ps at SS, 181.1 to
206.4 ps at TT and 150.0 to 177.7 ps at FF, and scan_clk at 250.2 to
276.8 ps, 191.8 to 217.1 ps and 158.5 to 186.2 ps (run r28).

The clock check judges skew over every sink, the SRAM clock pins
included. Over every sink the window is at most 65.6 ps, and over the
registers alone also at most 65.6 ps, both on scan_clk at SS and within the
specification's 80 ps (run r28). scan_clk's latest arrival at SS is 314.2 ps
in run r28, within the specification's 350 ps insertion limit. That figure
includes the scan_clk port buffer (a BUFx6f of SLVT), which sits ahead of the
three root muxes.

Clock-gate enables from ctl_clk
-------------------------------

Some clock gates of the core tree take their enable from ctl_clk
configuration registers (cfg_role and cfg_enable among them), and no gate of
the ctl tree takes its enable from core_clk. Each clock gate (ICGx8DC) drives
the BUFx12f leaf buffers of its registers and captures its enable in its own
latch at its clock pin. That pin sees core_clk earlier than the registers do,
by the delay of the gate and of a leaf buffer, so the block's own clock check
finds up to 47.0 ps between a launching ctl_clk register and its gate (at SS,
run r28, row core_ctl_gate_enable, 43 pairs, worst from cfg_role[0]). The
check holds these pairs to the same 80 ps limit as crossing flops, and every
pair meets it. Sign-off times the slack of these paths like any other. The
tree stage keeps these pairs short by taking pads off the ctl root while its
estimate of the worst pair is over 48 ps and the crossing flops stay within
62 ps once a pad is off. In run r28 it took one pad off, so
ctl_clk's mean arrival at SS (252.8 ps) lies below core_clk's (262.4 ps).

If ctl_clk reaches its pin later than core_clk, the offset comes off the setup
slack of these paths, and if it arrives earlier, off their hold slack. The
crossing lines of the report stage cover every path from one clock to the
other, the gate enables included, so the limits given above (39.0 ps with
ctl_clk late and 11.7 ps with ctl_clk early, run r28) already hold for the
gates. The clock gates therefore add no limit of their own.

Interfaces and port budgets
===========================

Every input goes to a flop and every output leaves from a flop, so no
combinational path crosses the block. Each budget is the time outside the
block, counted from the mean clock arrival at the block's port registers. The
maximum input delay is the latest an input may reach its pin, and the maximum
output delay is the time the outside may take after the output leaves its pin.
The minimum delays are 0 ps, so an input must not change before the clock edge
reaches the port registers, and an output changes no earlier than that edge
plus the hold margin below.

.. list-table:: Budgets, from the specification
   :header-rows: 1
   :widths: 22 12 12 12 42

   * - Interface
     - Clock
     - Input (ps)
     - Output (ps)
     - Partner
   * - West chain, w_*
     - core_clk
     - 360
     - 360
     - the west neighbour (another che_node)
   * - East chain, e_*
     - core_clk
     - 360
     - 360
     - the east neighbour (another che_node)
   * - South readout, s_*
     - core_clk
     - 450
     - 450
     - the MIMO detector
   * - North pilot, pil_*
     - rx_clk
     - 815
     - (no outputs)
     - the front end
   * - North control, axi_*
     - ctl_clk
     - 820
     - 820
     - the control processor's AXI4-Lite manager
   * - Scan, scan_in and scan_out
     - scan_clk
     - 1,000
     - 1,000
     - the test controller, shift mode only

The slack inside the block against these budgets tells the top how much room
the block leaves. Setup is at SS with 5% OCV and hold is the worst of SS, TT
and FF, in mode func (shift for the scan ports).

.. list-table:: Worst slack at the port registers, in ps (run r28, report stage on the routed block)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Interface
     - Setup, inputs
     - Setup, outputs
     - Hold, inputs (FF)
     - Hold, outputs (FF)
   * - West chain
     - 243.5
     - 180.2
     - 23.2
     - 35.0
   * - East chain
     - 237.2
     - 170.0
     - 27.1
     - 43.5
   * - South readout
     - 24.7 (s_est_ready)
     - 271.4
     - 47.4
     - 36.2
   * - North pilot
     - 878.1
     -
     - 22.8
     -
   * - North control
     - 563.8
     - 727.8
     - 22.5
     - 42.6
   * - Scan
     - 3,561.0
     - 3,634.1
     - 28.5
     - 25.4

The report stage of the flow (``make pnr_report``) writes these figures for
every corner into reports/final_func.rpt and final_shift.rpt of the build,
on the lines that begin with "port slack". The flow repairs hold at the port
registers to 20 ps on global route wires, and its ECO on extracted wires to
22 ps (10 ps elsewhere in the block), so that the top, which times the block
from its views, keeps a margin for the few ps that its own timing may read
worse. The ECO's own detailed route follows that repair and can take a little
of it back. The smallest hold slack at a port register in run r28 is 22.5 ps
(the AXI inputs at FF).

What each partner must meet follows from these two tables.

* **Neighbour nodes.** Both ends of a chain link are che_node, so what the
  top controls is the wire between the pins and the clock offset between the
  two nodes. An east output leaves its pin at most 909.09 - 25 - 360 - 170.0 =
  354.1 ps after the edge, and a west input may arrive as late as 360 + 243.5
  = 603.5 ps, so the wire from an east pin to the next node's west pin may
  take about 249 ps at SS. West outputs leave by 909.09 - 25 - 360 - 180.2 =
  343.9 ps and east inputs are needed by 360 + 237.2 = 597.2 ps, so the wire
  back from a west pin to the east pin of the node before may take about
  253 ps (all from run r28). These figures count the setup uncertainty in
  both blocks and are therefore about 25 ps short. For hold, any offset
  between the core_clk arrivals of two neighbours must stay below the sum of
  the output margin of one and the input margin of the other (at least
  35.0 + 27.1 ps, west output to east input, at FF in run r28).
* **MIMO detector.** s_est_ready has 24.7 ps of setup slack left inside the
  block, so the detector must drive it to the pin within the 450 ps input
  budget with little to spare. The outputs leave their pins by
  909.09 - 25 - 450 - 271.4 = 162.7 ps after the edge. The detector's own hold
  requirement must fit within the 36.2 ps output margin.
* **Front end.** pil_* must reach the pins within 815 ps of the rx_clk edge
  at the block's port registers and must not change more than 22.8 ps before
  it. The front end's launching flops and the block therefore need the same
  rx_clk arrival, or the difference must come out of these figures.
* **AXI manager.** Its signals must reach the pins within 820 ps of the
  ctl_clk edge and must not change more than 22.5 ps before it, and it must
  capture the block's outputs within the 820 ps output budget.

The chain is level-based and needs no start-up order between nodes. A head
leaves its west inputs unused and a tail its east inputs, by CTRL.ROLE, and
the top ties those inputs to a constant level. A head's west receiver and a
tail's east receiver still return a credit for every word that reaches them,
so software may change ROLE any number of times while the chain is idle, and
every neighbour keeps a true credit count.

Modes and scan
==============

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Mode
     - scan_mode
     - scan_en
     - Use
   * - func
     - 0
     - 0
     - Normal operation. scan_out is held at 0.
   * - shift
     - 1
     - 1
     - scan_clk at every clock root, every clock gate open, every scan flop
       on SI.

The block has 16 scan chains, chain k from scan_in[k] to scan_out[k]. Every
scan_in enters through a port buffer, and every scan_out leaves through an AND
with scan_mode. The chains hold 20,470 scan flops and 10 lockup latches
(DLLx1), 1,279 to 1,280 flops a chain, stitched by location (run r28). Only
the ten flops of the reset synchronizers are left out of scan. scan_mode is
static within a test, and scan_en and the scan data are timed against scan_clk
at 200 MHz. The tester holds the functional inputs steady during shift. The
scan shift simulation of the block holds the functional clocks low and the
three resets high, and that is the state to give them.

Only the two modes above are timed. A capture cycle (scan_mode = 1,
scan_en = 0) has no constraints of its own and was not timed.

Resets
======

Each domain has an active-low reset port (core_rst_n, ctl_rst_n, rx_rst_n),
asserted asynchronously and released through a reset synchronizer in the
domain. The clocks must run during reset, because every flop outside the
synchronizers has a synchronous reset. At power-up the order is as follows.

1. Start core_clk, ctl_clk and rx_clk, and hold all three resets low together
   for at least three edges of the slowest clock. core_rst_n and ctl_rst_n
   must overlap, because CTRL.ROLE returns to head only when both domains are
   in reset at once.
2. Release the resets in any order. The ctl and rx domains leave reset four
   edges of their own clock after the port rises, and the core domain 20 core
   edges after it. STATUS.CORE_READY shows the core out of reset, and each
   node then raises w_link_up and e_link_up.
3. Write the pilot table over AXI4-Lite once CORE_READY is set (a pilot access
   gets SLVERR while the core is in reset), and write every word, since the
   table has no reset.
4. Set CTRL.ROLE while the chain is idle, write the configuration, and set
   ENABLE last.

Later, each domain can be reset alone, with the effects given in *che_node
interfaces*, section "Resets in mid-transfer". The AXI manager must be reset
with ctl_rst_n, because a transaction under way at a ctl reset is abandoned
without a response.

Views
=====

``make views`` builds the hand-off views in the views folder of the build
from the routed database, and ``make hold_view`` adds the hold report once
``make check_hold`` has passed on the same database.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - View
     - File
     - Made by
   * - GDS
     - che_node.gds
     - KLayout from the final DEF, with the kit's cell layouts. The fakerams
       have no layout in the kit and stay empty.
   * - Abstract
     - che_node.lef
     - OpenROAD's abstract writer on the final database
   * - Liberty
     - che_node_ss.lib, che_node_tt.lib, che_node_ff.lib
     - OpenROAD's timing model writer, one session a corner, from the final
       database and SPEF with the func constraints
   * - Netlist
     - che_node.v
     - the final netlist
   * - Parasitics
     - che_node.spef
     - OpenROAD's extraction with the kit's rules
   * - Constraints
     - che_node_func.sdc, che_node_shift.sdc
     - the block's constraints for the two modes
   * - Hold report
     - che_node_hold.rpt
     - the hold report by mode, corner and class (``make check_hold``)

.. list-table:: Run of the views
   :header-rows: 1
   :widths: 40 60

   * - View
     - Run
   * - GDS, abstract, Liberty, netlist, SPEF, constraints
     - run r28's routed database after its ECO (one SRAM clock pad on
       u_bank3, 66 hold buffers in func and 7 in shift) and the ECO's
       detailed route. Its sign-off ended in SIGNOFF PASS with 29 checks
       passed (setup +18.98 ps at SS, hold +6.08 ps at FF in shift and
       +9.36 ps at FF in func, no pin over the slew or capacitance limit).
   * - Hold report
     - run r28: 1.32% of standard-cell area (2,307 cells, 235.45 um2) in every
       mode and corner, under the 8% limit, every class within its plan share

The view check (``make check_views``) compares the LEF with the database and
each Liberty's setup, hold and clock-to-output arcs with timing of the routed
block, within 1 ps or 1%. On run r28 every arc met that tolerance, and the
largest difference is the clock-to-output of e_stat_data[25] at FF, 2.38 ps
(view 350.37 ps, block 352.74 ps, 0.67%). The port drives some of its own wire,
which the Liberty table takes as a lumped load. Such an arc missed the
tolerance on run r09 (w_link_up, by 0.02 ps) and on run r17 (e_stat_data[50]
at FF, 3.13 ps or 1.19%). On run r28 the hand-off SDC of each mode is written
out resolved and reads in a plain OpenSTA session without a warning, with the
same worst paths as the block's own report stage.

Shift timing behind the clock gates
===================================

With scan_en held at 1 on its port, as the shift constraints have it, OpenSTA
disables the rising clock arc of the kit's clock gates, so the flow's own
shift sessions move the constant to the scan flops' SE pins. The sign-off run
times those registers in shift as it stands. On run r28 it clocked all 16,783
registers behind the 224 gates by scan_clk at every corner, and timed 33,560
hold endpoints on them, 16,777 of them SI pins. Its worst shift hold path at
FF between gated registers runs from u_power_sums.high_square2[15][7] to the
SI pin of u_power_sums.byte_sum4[3][18] (9.36 ps), with the clock edge through
both gates, and func timing at FF gives that path the same slack. The worst
shift hold path at FF of all (6.08 ps) runs from the rx tree to the core tree,
from stray_toggle to the D pin of u_ingress_corr.u_stray_sync.sync_q1. In
func that path is a clock-domain crossing into a synchronizer, and in shift
the flop takes SI, so the D path carries no data in either mode. Sign-off
times it in shift all the same.

What was not checked
====================

* The ECO repairs hold on extracted wires to 10 ps inside the block and to
  22 ps at the port registers, for a top that times the block flat (the tool
  notes on closing record hold 4 to 6 ps worse there). Its own detailed route
  comes after the repair. Sign-off's worst hold in run r28 is 6.08 ps, at FF
  in shift, on the D path into u_ingress_corr.u_stray_sync.sync_q1 named
  above. The ECO's shift session repairs only scan paths and leaves it as it
  is, and every other hold endpoint has at least 9.36 ps. A top that reads
  that path 4 to 6 ps worse keeps 0.1 to 2.1 ps on it. No top was timed
  flat, and a flat top timing must be run before tape-out.
* The abstract was not tried in a top placement, and the GDS holds no SRAM
  layout.
* The wire budgets between nodes above are derived from the block's slacks,
  not from an analysis of two placed nodes.
* The offset allowed between the core_clk and ctl_clk pins is derived from
  the block's crossing slacks, not timed with a top's clock tree.
* Capture cycles in test were not constrained or timed.
* Timing through the SRAMs rests on typical-only models with a 10% derate,
  and the IR drop on estimated SRAM power, so both are estimates.
