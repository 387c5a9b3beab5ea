r18: chain credits after a role change, the pilot FIFO at each first beat, and skew over every sink
===================================================================================================

Two RTL faults and one narrowed check went into one change of the design, so
that the block is laid out once. Run r18 is that layout: one ``make signoff
SIGNOFF_RECORD=1 FLOW_THREADS=8`` from an empty build folder on commit
dbd4fa6.

The two faults
--------------

**Credits after a role change.** chain_stats drove its west receiver's ``up``
with ``w_up & ~is_head``, and chain_relay its east receiver's with
``e_up & ~is_tail``. A receiver held down that way owed a full set of credits
again and paid it when the role let it up, while the neighbour, whose link had
never gone down, still held the first set. The new part of bench run
roles_middle changes ROLE head, middle, tail, middle, head, middle on an idle
chain and keeps each neighbour's credit count. On 72cce65 it failed:

.. code-block:: text

   ERROR roles head, middle, tail, middle with the chain idle: the west neighbour holds 8 credits
   (at most 8) and the east neighbour 8 (at most 8), expected never more than the 8 and 4 buffer
   entries and exactly 8 and 4 at a middle node
   %Error: link_rx_buffer.sv:109: Assertion failed in che_node_tb.dut.u_chain_stats.u_west_buffer:
   chain word arrives at a full buffer

The receivers now follow the link alone and take and drop every word while
the role has no use for it, returning its credit (commit 5aa6ef4). A head
therefore pays its west neighbour the full set at link-up like any node, and
a role change pays nothing. w_link_up and e_link_up are unchanged.

**The pilot FIFO at each first beat.** After the core popped a first beat,
three start steps loaded the shadow copy and checked ENABLE, and only then
was pilot table word 0 requested, so the next pop came 9 core cycles later.
Bench run fifo_absorb (new) sends five one-beat occasions on every other
rx_clk cycle and then a full occasion, and holds a readout ahead of its last
beat while the next occasion's pilots arrive. On 72cce65 it failed:

.. code-block:: text

   ERROR one-beat occasions 0 to 4 on every other rx cycle, then occasion 5, with no readout
   pending: CUT_COUNT 5, DROP_COUNT 1, EVENTS.DROP 1, expected 5, 0 and 0
   ERROR occasion 7 dropped with 12 beats sampled before s_est_ready rose (the last estimate beat
   of occasion 6 taken 27 core cycles after the first beat of 7), expected it to run

The shadow copy now loads as the sop word leaves the FIFO, the enable check
follows a cycle later, and word 0 is requested in the first start cycle with
the sequence that the copy takes. The gap falls from 9 to 6 core cycles.
Both bench runs pass on 5aa6ef4, as do lock, design, bench (18 of 18),
coverage and mutants.

The absorption behind a held readout is 12 beats at the bench's own phase
(13 dropped) and, over 20 clock phases in a scratch simulation, the next
occasion runs while the held beat is taken within 27.8 core cycles of its
first beat. Most of the rest of the 16 beats goes to the read pointer's two
rx_clk synchronizer stages and the cycles from the held beat to ingress being
allowed again, which the start does not touch. A run of first beats under
three rx_clk cycles apart still fills the FIFO, 6 core cycles a first beat:
a full occasion after 16 one-beat occasions on every other rx_clk cycle runs,
and after 17 it is dropped. *che_node interfaces* states both.

Skew over every sink
--------------------

The clock check had narrowed the requirement twice. It left the clock-gate
enable pairs out of its verdict, and it measured skew within a clock over
registers only, while the tree stage hangs every SRAM clock pin about 40 ps
ahead of its port registers. Commit d439ad0 judges both. On the flow of
72cce65 (build of this session, detailed route database, extracted by the
check) the restored check fails:

.. code-block:: text

   func   SS     core_clk                  18531    225.9    309.8     83.9  registers_skew_48.3 SRAM_clock_pins_7_225.9..261.3 skew over 80.0
   func   SS     core_ctl_gate_enable         60        -        -     64.9  worst_pair=cfg_enable$_SDFFE_PP0P_->_196616_
   shift  SS     scan_clk                  20226    239.8    323.7     83.9  registers_skew_48.3 SRAM_clock_pins_7_239.8..275.2 skew over 80.0

The pilot table's port registers and the working buffers' sit early in the
core tree, so their SRAM clocks, 40 ps ahead of them, came 90.2 ps ahead of
the latest register in the tree stage's estimate (u_pilot at 243.4 ps,
registers to 333.6 ps). The routed block read 6.3 ps less than that
estimate. The tree stage now pads any SRAM clock that lies more than 62 ps
ahead of the latest register of any tree, ahead of the buffer that drives the
macro pin (a small pad at the pin itself added 68 to 77 ps at once). The
working buffers' inputs had at least 12 ps of hold slack at FF in the tree
stage's estimate, so they pay almost nothing, and the pilot table and bank
inputs take hold buffers.

The first start of the run, r18a on ebd2393, showed one more cause in the tree
stage's log: with the new RTL the rx tree got 45 group drivers against 50,
so a top tree of one level, and once its pads were legalized its latest
register came 9.3 ps after the core tree's (346.6 against 337.3 ps). That
would have set scan_clk's window and its insertion, so the start was stopped
during repair. The legalized estimate now decides: pads come off the ctl and
rx roots while a tree's latest register is later than 5 ps before the core
tree's (dbd4fa6). In r18 one rx pad came off (latest register 326.2 ps, about
20 ps a pad):

.. code-block:: text

   rx_clk: 1 pads taken off, latest register 326.2 ps against the cap of 332.3 ps
   SRAM u_bank2.u_macro late arrival 269.3 ps with 0 floor pads, floor 275.3 ps
   SRAM u_pilot.u_macro late arrival 270.2 ps with 1 floor pads, floor 275.3 ps
   tree core_clk mean 279.8, late arrival 277.1 to 337.3 ps (spread 60.1) over 18522 registers

That is 68.0 ps over every sink in the tree stage's estimate.

Run r18
-------

r18 ran ``make signoff SIGNOFF_RECORD=1 FLOW_THREADS=8`` with an empty HOME
from an empty build folder on dbd4fa6, started at 03:14. Synthesis gave
112,124 cells (24,382.7 um2 with the macros). The global-route repair ended
at +11.1 ps of setup and +14.0 ps of hold, the detailed route took 24 min 21 s
with a peak of 19.2 GB (749,909 um, no violation), and the ECO placed 33 hold
buffers in func and 2 in shift (setup +21.0 ps on the extracted route). The
ECO route took 27 min 28 s with a peak of 19.7 GB, beside another run.

Our clock check on r18's detailed route, which we ran while its ECO route
was going, read:

.. code-block:: text

   func   SS     core_clk                  18529    231.2    312.2     81.0  registers_skew_50.1 SRAM_clock_pins_7_231.2..288.6 skew over 80.0
   shift  SS     scan_clk                  20224    245.8    326.8     81.0  registers_skew_50.1 SRAM_clock_pins_7_245.8..303.2 skew over 80.0

u_bank0's clock had come 43.6 ps earlier than the tree stage's estimate
(231.2 against 274.8 ps), against 15 to 30 ps for the other banks and 2 to
9 ps for the pilot table and the working buffers. u_bank0 hangs near the
root, and a repeater at the macro drives the last stretch of about 180 um of
wire; the estimate of that wire was the one far off. The registers moved
25.1 ps (337.3 to 312.2 ps).

Run r19
-------

r19 continues r18's build from its detailed route on 20168e2, whose ECO
measures every SRAM clock on its own extraction at SS and pads any that lies
more than 70 ps ahead of the latest register of any tree, ahead of the
repeater at the macro pin. r18's build folder was copied to a new folder
under a second work tree, and ``make signoff SIGNOFF_RECORD=1
FLOW_THREADS=8`` ran there with an empty HOME from 05:07. The stamps key on
content, so the ECO and every stage after it ran again.

.. code-block:: text

   SRAM u_bank0.u_macro clock 249.3 ps with 1 pads, floor 242.2 ps (latest register 312.2 ps)
   [INFO RSZ-0032] Inserted 62 hold buffers.
   worst slack min 10.17

The pad cost 29 more hold buffers in func than r18's session placed. The
shift session placed 2. The ECO route took 28 min 12 s with a peak of
19.7 GB (750,177 um, no violation), beside r18's sign-off.

Both runs ended in SIGNOFF PASS with 29 checks passed, lock, rebuilt, drc
and slack included. r19's lines:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 686 s
   PASS  slack        42 of 42 items passed, 1657 s
   PASS  ir           2 of 2 items passed, 2965 s
   figures: [...] cell_area_um2=17698 wire_length_um=7.5018e+05 power_mw=82.393 [...] setup_slack_ns=0.024287 hold_slack_ns=0.00792 [...]
   SIGNOFF PASS che_node: 29 passed; not applicable: frozen, antenna, levels, faults, record

The layout picture of r19's final database (``make snapshot`` with the
clock nets' wires):

.. image:: img/r19_clock.png
   :width: 480

Skew on r19's final database, from our clock check with its SPEF, in ps
(window over every sink, registers alone in brackets):

.. list-table::
   :header-rows: 1

   * - Clock or pairs
     - SS
     - TT
     - FF
   * - core_clk
     - 60.5 (50.7)
     - 61.1 (44.2)
     - 64.8 (42.7)
   * - scan_clk, shift
     - 60.5 (50.7)
     - 61.1 (44.2)
     - 64.8 (53.0)
   * - ctl_clk, rx_clk (no SRAM)
     - 23.7, 24.1
     - 20.4, 20.1
     - 18.5, 18.6
   * - core-ctl crossing flops
     - 35.0
     - 40.3
     - 49.8
   * - core-ctl clock-gate enables (57 pairs)
     - 71.5
     - 41.8
     - 23.4

The SRAM clock pins of core_clk lie at 252.5 to 288.5 ps at SS, and the
registers at 262.2 to 312.9 ps. The worst figure is a clock-gate enable pair
at SS, cfg_role[0] to the gate _197685_, 8.5 ps inside the limit.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r17 (RTL of 72cce65)
     - r18
     - r19
   * - setup at SS, sign-off
     - +18.771 ps
     - +24.733 ps
     - +24.287 ps
   * - hold, sign-off (worst over corners and modes)
     - +9.34 ps
     - +7.473 ps
     - +7.92 ps
   * - skew over every sink of core_clk at SS (registers alone)
     - 83.9 ps (48.3) on a build of 72cce65 to its detailed route
     - 81.0 ps (50.1) on its detailed route
     - 60.5 ps (50.7)
   * - clock-gate enable pairs, worst
     - not judged
     - 71.3 ps on its detailed route
     - 71.5 ps
   * - hold buffers in the ECO, func and shift
     - 12 and 1
     - 33 and 2
     - 62 and 2, with one SRAM clock pad
   * - power at TT, sign-off
     - 82.733 mW
     - 82.387 mW
     - 82.393 mW
   * - clock network power at TT, workload (make clock_power)
     - 11.89 mW
     - not run
     - 11.59 mW
   * - cell area, wire
     - 17,645 um2, 750,050 um
     - 17,697 um2, 750,090 um
     - 17,698 um2, 750,180 um
   * - ECO route, time and peak
     - 22 min 24 s, 19.3 GB
     - 27 min 28 s, 19.7 GB
     - 28 min 12 s, 19.7 GB

The ECO routes of r18 and r19 each ran beside another run, which accounts
for part of their time against r17's.

Own checks of r19
-----------------

The own checks did not run inside r19's ``make signoff``: to stop r18's own
checks and give the cores to r19, we ended the make processes whose command
was that of both runs, and r19's make ended with them while its sign-off
command went on to its verdict. The checks then ran as ``make -k -j4
checks`` in r19's work tree on the same build folder, on the same final
database and views. Every check passed but the footprint:

.. code-block:: text

   SCAN PASS 16 chains, 22284 bits checked over 2654 cycles
   SCAN FAIL 700 of 22284 bits wrong            (the broken-chain copy, as it must)
   FOURSTATE PASS
   CHECK PASS hold repair under the limit in every mode and corner   (1.50%, 2,594 cells, 264.74 um2)
   CHECK PASS clock skew within 80.0 ps, insertion within 350.0 ps   (every sink 71.5 ps, registers 53.0 ps, insertion 327.6 ps)
   CHECK PASS Gray pointer skew within 400.0 ps                      (64.2 ps)
   CHECK PASS SLVT on 6.71% of cells, limit 28%
   CHECK PASS utilization 55.71%, floorplan target 56% +/- 1
   CHECK PASS LEF and Liberty at SS, TT, FF match the routed block within 1 ps or 1%
   CHECK PASS hand-off SDC of func and shift read without a warning, same worst paths as the report stage
   CHECK PASS no V1 cut pair under 23 nm corner to corner
   CHECK FAIL footprint differs from the reference

The view check's largest difference is e_link_up's clock-to-output at FF,
3.30 ps (0.82%), so the miss of run r17 on e_stat_data[50] is gone and its
pending row with it. The hold report's SRAM class is 0.39% against its 2%
share, so the pads on the SRAM clocks cost little area. The clock network
takes 11.59 mW at TT on the workload (``make clock_power`` on r19's
sign-off power file), against 11.89 mW in r17.

What failed or went unchecked
-----------------------------

* The footprint check fails. The outline (267.732 x 179.28 um) and the
  names, directions, layers and sizes of all 627 signal pins are release
  1.0's, but 463 pins sit elsewhere along their edges, up to 40.7 um
  (e_thr_data[40]). flow/pins.tcl gives each interface a region and the pin
  placer orders the pins inside it by a first placement of the netlist,
  which 5aa6ef4 changed. Commit 04b844c takes every pin's position from
  release 1.0's abstract instead (flow/pin_positions.tsv), and on r18's scan
  netlist its floorplan stage put all 627 pins there, but no run of the whole
  flow has used it yet. The miss stands in signoff/pending.
* r19 spans two flows (dbd4fa6 up to the detailed route, 20168e2 from the
  ECO on), its own checks ran in a second invocation, and no second clean
  build was made, so it is not a release.
* r18's own checks were stopped after its sign-off. Only our clock check on
  its detailed route was read.
* The ECO's SRAM clock pad is a repair on extracted wires. The tree stage's
  estimate of u_bank0's long clock wire is still 43.6 ps off, and the cause
  in the estimate was not looked into.
* The worst skew figure is a clock-gate enable pair at SS, 71.5 ps, with
  8.5 ps left.
* Hold at FF is +7.92 ps in sign-off against the ECO's 10 ps repair target,
  so the ECO route took 2.1 ps of it.
* A run of first beats under three rx_clk cycles apart still fills the
  pilot FIFO (6 core cycles a first beat), and *che_node interfaces* says
  so. No test covers that case.
