r16: hold margin for a flat top, and shift timing of gated registers
====================================================================

Release 1.1 ended with hold at +0.14 ps at FF and setup at +2.6 ps at SS.
A chip that times the eight nodes flat reads hold inside a block 4 to 6 ps
worse than the block alone (the sign-off tool's notes on closing, asap7 at
20,000 cells and more), so 1.1 would hand the top a set of hold paths to
repair. This record first reads where the slack went on run r15's block,
then gives the fix and the closing run r16 that carries it.

Where the slack went (run r15)
------------------------------

We read run r15's build with the hold study (flow/analysis, whose README
says how each table is made). Its tables came from
``flow/analysis/run.sh`` on r15's build folder and sign-off folder, at
commit 13ae85a's scripts; the database and reports are r15's.

Hold on extracted wires, from sign-off's own endpoint slacks, with the
endpoints under 6 ps counted by the hold report's classes:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Endpoints
     - Worst (ps)
     - core_ctl
     - sram
     - scan
     - other
     - Under 6 ps
   * - func
     - SS / TT / FF
     - 42,115
     - 28.45 / 13.90 / 0.14
     - 0 / 0 / 0
     - 0 / 0 / 2
     - 0 / 0 / 0
     - 0 / 0 / 40
     - 0 / 0 / 42
   * - shift
     - SS / TT / FF
     - 42,143
     - 28.45 / 13.90 / 0.14
     - 0 / 0 / 0
     - 0 / 0 / 2
     - 0 / 0 / 0
     - 0 / 0 / 40
     - 0 / 0 / 42

Only FF has endpoints under 6 ps. In shift, sign-off also times the D pins,
so the same 42 endpoints appear in both modes. The scan shift endpoints (SI)
start at 7.84 ps. The spread at FF is narrow at the bottom and wide above:

.. list-table::
   :header-rows: 1

   * - Mode, FF
     - < 6 ps
     - < 8
     - < 10
     - < 12
     - < 14
     - < 16
     - < 20
   * - func
     - 42
     - 66
     - 102
     - 144
     - 350
     - 5,071
     - 14,142
   * - shift
     - 42
     - 66
     - 102
     - 142
     - 341
     - 5,059
     - 14,140

The 20 worst at FF are the same in both modes. Sixteen of them run from the
ls_data registers to u_bank_arbiter.queue_data[1][*] (0.14 to 4.13 ps). The
others are u_fft_engine.inverse_op[7] to forward_op[7] (2.47 ps),
u_ingress_corr.s3_re[1][14] to ls_data[235] (2.58 ps) and
u_power_sums.tap_sum[2190] to tap_sum[2958] (2.68 ps).

Shift timing of gated registers
-------------------------------

16,536 of the 20,226 registers sit behind the 248 clock gates. In every
mode and corner, sign-off clocks all of them and gives each a clock arrival,
and it times 33,061 hold endpoints on them in func and 33,065 in shift,
16,529 of them SI pins. The func and shift endpoint counts are 42,115 and
42,143 for hold, and 42,137 and 42,153 for setup. The worst shift hold path
in sign-off's report at FF is between two gated registers, with the
scan_clk edge through both gates::

   Startpoint: ls_data[242]$_SDFFCE_PN1P_ (rising edge-triggered flip-flop clocked by scan_clk)
   Endpoint: u_bank_arbiter.queue_data[1][114]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by scan_clk)
   ...
        0.0109    0.1558 ^ _196638__copy_6/GCLK (ICGx8DC_ASAP7_75t_SL)
        0.0098    0.1656 ^ _196638__copy_6_leaf_2/Y (BUFx12f_ASAP7_75t_SL)
        0.0008    0.1664 ^ ls_data[242]$_SDFFCE_PN1P_/CLK (SDFHx1_ASAP7_75t_L)
   ...
        0.0238    0.2000 ^ _196584__copy_1/GCLK (ICGx8DC_ASAP7_75t_SL)
        0.0172    0.2172 ^ _196584__copy_1_leaf_6/Y (BUFx12f_ASAP7_75t_SL)
        0.0029    0.2201 ^ u_bank_arbiter.queue_data[1][114]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                        0.0001   slack (MET)

A gated SI endpoint of median slack, u_power_sums.cross2[3][5] from
low_square2[3][15] behind gate _196632__copy_2, has 17.89 ps of shift hold
at FF in sign-off's endpoint slacks, with its clock at 200.4 ps. So
sign-off's shift timing covers the registers behind clock gates, and the
integration notes now say so.

The loss from global route to extraction
----------------------------------------

We timed the sampled endpoints in three states, each in a session of its
own with one corner: A, the global route that flow/grt.tcl repaired on
(5_1_grt.odb); B, the route that the detailed router was given after the
shift repair (5_1b_grt_shift.odb); and the extracted block. A and B are
timed from the guides that the databases store, as the flow times them.
Worst slack in each state:

.. list-table::
   :header-rows: 1

   * - State
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - A, after flow/grt.tcl
     - +12.91
     - +14.00
   * - B, after flow/grt_shift.tcl
     - -0.41
     - +13.44
   * - extracted
     - +2.62
     - +0.14

Setup was lost in the shift session. flow/grt_shift.tcl routed the block
again from scratch before its hold repair, and the func setup repair of
flow/grt.tcl had been made on the other route. Setup then gained 3 ps from
B to extraction.

Hold was lost from B to extraction. Mean change of the samples from B to
the extracted block at FF (ps; a negative launch or data change and a
positive capture change cost hold):

.. list-table::
   :header-rows: 1

   * - Sample
     - Slack B to ext
     - Launch clock
     - Capture clock
     - Data path
     - of it clock to Q
     - Margin, CRPR
   * - func, 50 worst
     - 20.31 to 4.32 (-16.0, worst -20.5)
     - -7.09
     - +2.75
     - -6.40
     - -3.94
     - -0.02, -0.23
   * - func, 50 at random
     - 17.52 to 16.83 (-0.7)
     - -1.91
     - -2.45
     - -1.12
     - -1.04
     - -0.27, +0.38
   * - shift SI, 50 worst
     - 15.18 to 12.65 (-2.5, worst -9.6)
     - -4.05
     - -3.31
     - -1.45
     - -1.36
     - +0.03, +0.32
   * - shift SI, 50 at random
     - 17.58 to 16.96 (-0.6)
     - -2.79
     - -3.46
     - -1.00
     - -0.95
     - -0.26, +0.55

Most endpoints lose under a picosecond. The worst ones lose 16 ps, and
10 ps of that is skew: their launch clock arrives 7 ps earlier and their
capture clock 3 ps later than the estimate said. The worst endpoint shows
where. Both its clocks leave core_clk_top_1 on the same trunk net
(core_clk_top_1_net, 319 um in the global route, 310 um routed). The
estimate put that net's two sinks 0.6 ps apart; extracted, they are 7.6 ps
apart, the launch side 3.9 ps earlier and the capture side 3.7 ps later::

   wire core_clk_top_23/A   (launch)    estimate 20.71 ps, extracted 16.83 ps
   wire core_clk_top_2/A    (capture)   estimate 20.07 ps, extracted 23.78 ps
   wire core_clk_top_1/A    (both)      estimate 14.69 ps, extracted 19.10 ps

An error that changes sign between two sinks of one net is not a
per-length factor. It comes from the RC tree that the estimate builds from
the global route's gcell segments, which branches in other places than the
routed net.

Of the three causes that could be suspected:

* Clock wire model. ``set_wire_rc -clock -layer M5`` does not act here. It
  serves the placement estimates of the tree and repair stages, and with
  ``-global_routing`` every net, the clock nets too, is estimated from its
  global-route segments with the platform's layer values.
* Layer RC. Fitted to the routed lengths, the extracted capacitance is
  below the platform's layer values on M2 (0.83 of it) and M4 (0.87), and
  above on M5 (1.08) and M7 (1.29). Resistance is below on M2 (0.64), M3
  (0.86) and M4 (0.89). Over all signal wires the capacitance is 4% lower,
  and on the clock nets 10% lower, which is why clock to Q and the cells
  come out faster. This moves every path a little and the random samples
  by under a picosecond.
* Detours. There are none to speak of. The routed nets are shorter than
  their global routes: the clock nets on the worst paths 7,878 um against
  9,741 um, and their data nets 955 um against 1,145 um.

For the 20 worst setup endpoints, B to extraction gained 14.2 ps on average
(the data path 18.2 ps faster, 17.4 ps of it in cells, since the routed
data nets are 228 um long on average against 291 um), and lost 3.7 ps of
skew (launch 5.4 ps earlier, capture 9.1 ps earlier). From A to B these
endpoints lost 3.9 ps on average and up to 16.9 ps.

So there are two causes: the shift session's new global route, which costs
setup, and the estimate's errors on the long clock trunk nets, which cost
hold at a few dozen endpoints. A better per-layer RC would not remove the
second, and a larger hold margin at global route would buy it with buffers
at thousands of endpoints (5,071 endpoints lie under 16 ps at FF).

The fix
-------

* flow/grt_shift.tcl no longer routes the block again. It reads the route of
  flow/grt.tcl back from the database's guides and continues it
  incrementally. In a trial session on r15's 5_1_grt.odb (at 4 threads),
  this left the func route as it was (setup +12.91 ps at SS and hold
  +14.00 ps at FF on its output, timed from the guides) and needed 16 shift
  hold buffers instead of r15's 79.
* The ECO on extracted wires repairs hold to 10 ps inside the block, and to
  22 ps at the port registers (a port margin of 12 ps on top). Of the 10 ps,
  6 ps are for the flat top and 4 ps cover the detailed route that follows
  any ECO, which routes every signal net again from its guides.
* The SDC keeps the 8 ps hold uncertainty, and the hand-off constraints are
  unchanged.

Trial of the ECO margin
-----------------------

Before the closing run we tried the new ECO on r15's routed block (trial
r16t: flow/eco.tcl and flow/eco_route.tcl of 13ae85a, 6 threads, outside
make). The func session found 116 endpoints under 10 ps and placed 48 hold
buffers, and the shift session 4. The ECO route took 37 min with a peak of
19.6 GB. Timed on the new extraction with one corner a session (our own
session with the hold report's loading, not sign-off):

.. list-table::
   :header-rows: 1

   * - Figure
     - r15
     - trial r16t
   * - hold at FF, func (shift)
     - +0.14 ps (+0.14 ps)
     - +6.87 ps (+7.90 ps)
   * - hold endpoints at FF under 6 / 8 / 10 ps, func
     - 42 / 66 / 102
     - 0 / 6 / 27
   * - setup at SS
     - +2.62 ps
     - +5.20 ps
   * - hold at TT, func
     - +13.90 ps
     - +19.34 ps

The second detailed route took 3.2 ps from the repaired 10.04 ps. The worst
endpoints afterwards are u_pilot.port_wr_data[*] (6.87 to 8.50 ps), which
were over 10 ps before the ECO and were not edited by it. So the 4 ps that
the ECO keeps for its own route were enough on this block, with 0.9 ps to
spare.

Closing run r16 (attempt 1)
---------------------------

Run r16 was ``make signoff SIGNOFF_RECORD=1 FLOW_THREADS=8`` at commit
13ae85a, in a new work tree with an empty build folder and an empty HOME,
started at 16:10. Up to the global route it repeated r15 (the same repair
counts, setup +12.91 ps and hold +14.00 ps, 954,445 um). The shift stage,
now on the stored route, placed 16 hold buffers and left func as it was.
The detailed route took 22 min 28 s with a peak of 19.2 GB and ended clean
(markers 29,420, 3,646, 2,202, 80, 6, 6, 0; 749,973 um).

On the extracted route, before any ECO, setup at SS was +16.76 ps and hold
+5.15 ps (the ECO session's own timing, three corners). The ECO's func
session found 47 endpoints under 10 ps and placed 12 hold buffers (41 cells
added or resized), the shift session 4. The ECO route took 25 min 31 s
(peak 19.5 GB) and ended clean.

Our own timing of r16's final block (one corner a session) gave hold
+9.17 ps at FF in func and +9.48 ps in shift, with no endpoint under 8 ps,
but setup at SS of -38.44 ps on u_est_readout.arrival_antenna[1] and four
more u_est_readout registers. The path starts at input s_est_ready, and the
shift session had put a hold buffer on it::

   before the ECO (5_2_route)            after the ECO (final)
   s_est_ready (in)        735.85        s_est_ready (in)            736.98
                                         hold23081/Y (HB4xp67)       819.82
   input305/Y (BUFx2)      771.70        input305/Y (BUFx2)          861.59
   ...                                   ...
   slack                   +50.88        slack                       -38.44

In shift this path has 875 ps of setup, so the shift session, which cannot
see func setup, repaired its shift hold to the new 22 ps port margin at the
cost of 82.9 ps at SS in func. r16's sign-off agreed, and found a second
fault::

   FAIL  drc          3 of 4 items passed, 1086 s
         fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances [...] : 23nm' at (133.38, 37.63) in che_node; stock blocks have none
   FAIL  slack        41 of 42 items passed, 1572 s
         fail setup/func/SS: -0.042178 ns (at least 0), s_est_ready to u_est_readout.arrival_antenna[1]$_SDFFE_PP0P_/D; 22 of 41813 endpoints miss, by 0.4606 ns in all

Every other check that had reported by then passed, rebuilt and lock
included. We stopped r16 after these lines to free the cores for r17, so its
remaining checks, its verdict line and the own checks did not run. The V1
marker lies beside the clock gate u_fft_engine.u_datapath_gate.u_icg_copy_18:
the ECO route was the first since release 1.1 to change cells, and it lacked
the V1 keep-out around the clock gates' cuts that flow/drt.tcl applies. The
first attempt at the hold target therefore broke setup, and r16 is not
signed off.

Two fixes followed. Commit 54eafa8 gives the ECO route the same keep-out,
as a proc in flow/v1_keepout.tcl; flow/drt.tcl keeps its own copy until the
next full build, so that r17 did not have to route the block again. Commit
76a3a29 confines the shift session's hold repair to the
scan paths (SI pins, lockup latches and scan outputs) with a hold false
path to every functional D pin and SRAM input that exists in that session
only. The functional pins are repaired by the func session, which times
setup while it does.

Run r17 (attempt 2)
-------------------

Run r17 continues r16's build from its detailed route: r16's build folder
was copied, without its checks and sign-off folders, to a new folder under a
work tree, and ``make signoff SIGNOFF_RECORD=1 FLOW_THREADS=8`` ran there
with an empty HOME. The stamps key on content, so only the ECO and the
stages after it ran again. It started at 18:26 on 76a3a29 and was stopped in
its ECO route when the V1 fault was found, then started again at 18:49 on
54eafa8, which reran the ECO route and everything after it (the ECO
sessions' databases were 76a3a29's, whose ECO script 54eafa8 does not
change). r17 therefore spans two flows (13ae85a up to the detailed route,
54eafa8 from the ECO on), and a single run of one commit from an empty
build folder is still to be made.

The ECO's func session was r16's (47 endpoints under 10 ps, 12 hold
buffers, setup +16.76 ps on the extracted route). The shift session left
21,358 functional pins out of its repair and placed one hold buffer, on a
scan path. The ECO route applied 4,712 V1 keep-outs, took 22 min 24 s with a
peak of 19.3 GB, and ended clean (markers 29,607, 3,393, 2,289, 81, 10, 10,
0; 750,048 um).

The sign-off ended in SIGNOFF PASS with 29 checks passed, lock, rebuilt,
drc and slack included::

   PASS  drc          3 of 3 items passed, 523 s
   PASS  slack        42 of 42 items passed, 1324 s
   SIGNOFF PASS che_node: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: [...] cell_area_um2=17645 wire_length_um=7.5005e+05 power_mw=82.733 [...] setup_slack_ns=0.018771 hold_slack_ns=0.00934 [...]

The layout picture of r17's final database (``make snapshot`` with the
clock nets' wires):

.. image:: img/r17_clock.png
   :width: 480

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r15 (release 1.1)
     - r17
   * - setup at SS, sign-off
     - +2.615 ps
     - +18.771 ps
   * - hold, sign-off (worst over corners and modes)
     - +0.144 ps
     - +9.34 ps
   * - hold at FF, func and shift, own timing
     - +0.14 ps, +0.14 ps
     - +9.34 ps, +9.34 ps
   * - hold endpoints at FF under 6 / 8 / 10 ps, func, own timing
     - 42 / 66 / 102
     - 0 / 0 / 6
   * - hold buffers: global route, shift stage, ECO
     - 901 + 17 + 79, none
     - 901 + 17 + 16, 12 + 1
   * - hold endpoints under 6 ps by class, every mode and corner, sign-off
     - 42 at FF in each mode (sram 2, other 40)
     - none in any class (worst 9.34 ps at FF, 19.05 at TT, 34.67 at SS)
   * - port registers under 19.2 ps of hold, sign-off
     - 1 (func), 2 (shift)
     - none
   * - power at TT, sign-off
     - 82.723 mW
     - 82.733 mW
   * - clock network power at TT, workload (make clock_power)
     - 11.88 mW
     - 11.89 mW
   * - cell area, wire
     - 17,647 um2, 749,317 um
     - 17,645 um2, 750,050 um
   * - detailed route, time and peak
     - 36 min 30 s, 19.7 GB (one route)
     - 22 min 28 s, 19.2 GB, then the ECO route 22 min 24 s, 19.3 GB

The class counts come from ``study.py endpoints`` on r17's sign-off
folder. The global-route repair counts are r16's log figures, which repeat r15's up
to the shift stage. Own timing is our session with one corner loaded and the
hold report's shift loading, on r15's and r17's final databases.

Own checks of r17
-----------------

``make -k checks`` on r17's routed database, in the same invocation.
Every check passed but the view check, so ``make signoff`` ended with exit
status 2:

.. code-block:: text

   SCAN PASS 16 chains, 22283 bits checked over 2654 cycles
   SCAN FAIL 700 of 22283 bits wrong            (the broken-chain copy, as it must)
   FOURSTATE PASS
   CHECK PASS hold repair under the limit in every mode and corner   (1.53%, 2,638 cells, 269.23 um2)
   CHECK PASS clock skew within 80.0 ps, insertion within 350.0 ps   (skew 53.9 ps, insertion 323.7 ps)
   CHECK PASS Gray pointer skew within 400.0 ps                      (64.7 ps)
   CHECK PASS SLVT on 8.45% of cells, limit 28%
   CHECK PASS utilization 55.54%, floorplan target 56% +/- 1
   CHECK PASS footprint: outline and every pin's direction, use, layer and shapes equal
   CHECK PASS no V1 cut pair under 23 nm corner to corner
   MISS     e_stat_data[50]        clock_to_output  core_clk  fall  view    260.05 block    263.18
   MISS     e_stat_data[50]        clock_to_output  core_clk  rise  view    261.14 block    264.19
   CHECK FAIL 2 differences between the views and the routed block

The view check's miss is the kind that run r09 had on w_link_up: a port
that drives part of its own wire, which the Liberty table takes as a lumped
load. Here it is e_stat_data[50] at FF, 3.13 ps (1.19%) against the 1 ps or
1% tolerance, on a net that the ECO route made again. It stands in
signoff/pending and is not yet worked on.

The hold margin added no area: 2,638 hold cells (269.23 um2) against r15's
2,659 (271.38 um2), since the shift stage on the stored route needed 16
buffers instead of 79 and the ECO placed 13. The clock check reads scan_clk
at 275.4 to 323.7 ps at SS and core_clk at 261.5 to 309.8 ps, about 11 ps
earlier than r15's reading of a tree that the ECO did not change. We did
not look into that difference. The core-ctl crossing skew is 27.2 ps at SS
and 49.5 ps at FF.
