r20 to r22: release 1.0's pin positions, setup after the last slew repair, and the clock-gate enable pairs
==========================================================================================================

Run r19 kept release 1.0's outline but moved 463 of its 627 signal pins,
because the pin placer ordered pins by a placement of the changed netlist.
Since commit 04b844c the floorplan places every pin at release 1.0's
position, from flow/pin_positions.tsv, which flow/pin_table.py writes from
release 1.0's abstract. Run r20 is the first run of the whole flow with it.

Run r20
-------

r20 ran ``make signoff SIGNOFF_RECORD=1 FLOW_THREADS=8`` from an empty build
folder on c7f6280 (the flow of 002a1d8), started at 07:33. Its stages
reached GDS and the views, and its sign-off and own checks ran in a second
invocation of the same command on 002a1d8, whose files differ from c7f6280
only in a run record. The sign-off failed on setup:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 2190 s
           fail setup/func/SS: -0.016381 ns (at least 0), u_fft_engine.cos1[8]$_DFF_P_/QN to
           u_fft_engine.g_stream[0].g_lane[1].u_lane.upper2[1][16]$_DFF_P_/D; 3 of 41780 endpoints miss, by 0.04358 ns in all
   SIGNOFF FAIL che_node (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, levels, faults, record

Our footprint check passed on r20's abstract, so the pin table does what it
was written for:

.. code-block:: text

   CHECK PASS footprint: outline and every pin's direction, use, layer and shapes equal

Our clock check failed on one figure, the core-ctl clock-gate enable pairs
at SS:

.. code-block:: text

   func   SS     core_clk                  18529    247.5    317.3     69.8  registers_skew_69.5 SRAM_clock_pins_7_247.5..277.2
   func   SS     core_ctl_crossing          1234        -        -     48.5  worst_pair=cfg_role[0]$_SDFFE_PP0P_->u_chain_stats.u_west_buffer.queued[0]$_SDFF_PP0_
   func   SS     core_ctl_gate_enable         41        -        -     87.9  worst_pair=cfg_role[0]$_SDFFE_PP0P_->_197683_ skew over 80.0
   CHECK FAIL clock skew or insertion over its limit

Every other own check passed (scan shift, the broken-chain copy failing as
it must, four-state, hold report 1.64%, Gray 78.7 ps, SLVT 6.66%,
utilization 55.70%, views, SDC views, V1 cut pairs).

**Setup.** The global-route stage ended at -78.4 ps of setup, against
+11.1 ps in r18. Its setup repair had reached +15.1 ps. The slew repair
after the hold repair then mended one fanout miss on a buffered net of the
FFT twiddle register cos1[8] with a BUFx2 on 40 loads, read on the stage's
database at SS on global-route wires:

.. code-block:: text

   40   45.6955  220.0574   97.6052  539.4557 v fanout23295/Y (BUFx2_ASAP7_75t_L)
   20   19.7760   64.9622  102.7011  642.1569 v place17366/Y (BUFx3_ASAP7_75t_SL)
   ...
                                      -78.3710   slack (VIOLATED)

Nothing after it repaired setup until the ECO, whose setup repair on
extracted wires took the block from -55.0 to +6.7 ps with new buffers on
that net (load_slew24074, wire24073). Routed, those buffers' wires were
worse than the ECO's estimate and sign-off read -16.4 ps. Commit 6dd8fd2
repairs setup again to the stage's 15 ps margin after that slew repair,
ahead of the last hold repair, which keeps 10 ps of it.

**Clock-gate enable pairs.** Each core_clk clock gate captures its enable,
launched by ctl_clk registers such as cfg_role, at the gate's clock pin, a
gate and a leaf buffer ahead of its registers. The tree stage pads the ctl
tree to the core tree's mean. In its estimate the worst gate pair was
65.2 ps. Routed, the gates' clock pins came up to 28.3 ps earlier than
estimated (_197683_ at 216.9 against 245.2 ps), the ctl registers only
2.5 ps (cfg_role[0] at 304.8 against 307.4 ps). Commit 44038a2 measures the
gate pairs and the crossing flop pairs in the tree stage as the clock check
does, and takes pads off the ctl root while the worst gate pair is over
48 ps, as long as the crossing flops stay under 28 ps (a pad moves every
ctl register by about 20 ps). On r20's placement that takes one pad off:

.. code-block:: text

   core-ctl pairs before: clock-gate enables 65.2 ps (cfg_role[0]$_SDFFE_PP0P_ to _197633_), crossing flops 22.5 ps
   ctl_clk: 1 pads taken off for the clock-gate enables: gate pairs 45.5 ps (cfg_role[0]$_SDFFE_PP0P_ to _197633_), crossing flops 39.2 ps, latest register 288.1 ps

The core registers spread over 69.5 ps routed in r20 against 50.7 ps in
r19, from u_power_sums.noise_sum at 247.8 ps to u_power_sums.tap_sum at
317.3 ps. The tree stage's estimate had 66.6 ps (60.1 ps in r18). This is
within the limit and was not changed.

Run r21
-------

r21 copied r20's build and ran the same command on 6dd8fd2, so that the
stages from the global route on ran again. It was stopped during the global
route's first hold repair, once r20's own checks had shown the gate pair
miss, which r21's clock trees would have kept.

Run r22
-------

r22 copied r20's build and ran ``make signoff SIGNOFF_RECORD=1
FLOW_THREADS=8`` with an empty HOME on 44038a2, so that the stages from the
tree stage on ran again with both fixes. The stages before it are r20's,
whose inputs are the same on both commits (the stamps key on content). The
tree stage took one pad off the ctl root, as above. The global route's
second setup pass found 24 endpoints under its margin and ended the stage
at +15.04 ps of setup and +14.01 ps of hold, against -78.4 and +14.0 ps in
r20:

.. code-block:: text

   [INFO RSZ-0094] Found 24 endpoints with setup violations.
   worst slack max 15.04
   worst slack min 14.01

The detailed route took 25 min 13 s (745,549 um), beside run r23's first
stages. Our clock check on the detailed route, run while the ECO went on,
passed with every figure:

.. code-block:: text

   func   SS     core_ctl_crossing          1234        -        -     38.2  worst_pair=ctl_rst$_DFF_P_->event_pulse[2]$_SDFFE_PP0P_
   func   SS     core_ctl_gate_enable         41        -        -     48.8  worst_pair=cfg_role[0]$_SDFFE_PP0P_->_197683_
   shift  FF     scan_clk                  20225    163.9    230.9     67.0  registers_skew_67.0 SRAM_clock_pins_7_168.9..195.7
   CHECK PASS clock skew within 80.0 ps, insertion within 350.0 ps

The ECO started at +20.2 ps of setup on extracted wires, so its setup repair
had nothing to do, and it needed no SRAM clock pad. It added 77 hold
buffers in func (the repair's own summary line reads 15, since its buffer
count restarts during the table) and 10 in shift. The ECO route took 25 min 28 s (745,695 um,
no violation) with a peak of 19.7 GB.

r22 ended in SIGNOFF PASS with 29 checks passed, and with --record it wrote
runs/signoff.csv. Its views are in views/.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 771 s
   PASS  slack        42 of 42 items passed, 1715 s
   PASS  ir           2 of 2 items passed, 3311 s
   figures: [...] cell_area_um2=17718 wire_length_um=7.457e+05 power_mw=82.149 [...] setup_slack_ns=0.021152 hold_slack_ns=0.007317 [...]
   SIGNOFF PASS che_node: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks ran inside the same ``make signoff``, after the sign-off, and
every one passed:

.. code-block:: text

   SCAN PASS 16 chains, 22284 bits checked over 2654 cycles
   SCAN FAIL 700 of 22284 bits wrong            (the broken-chain copy, as it must)
   FOURSTATE PASS
   CHECK PASS clock skew within 80.0 ps, insertion within 350.0 ps   (every sink 65.3 ps, insertion 325.9 ps)
   CHECK PASS Gray pointer skew within 400.0 ps                      (86.8 ps)
   CHECK PASS SLVT on 6.69% of cells, limit 28%
   CHECK PASS utilization 55.70%, floorplan target 56% +/- 1
   CHECK PASS footprint: outline and every pin's direction, use, layer and shapes equal
   CHECK PASS no V1 cut pair under 23 nm corner to corner
   CHECK PASS hand-off SDC of func and shift read without a warning, same worst paths as the report stage
   CHECK PASS hold repair under the limit in every mode and corner   (1.63%, 2,825 cells, 288.32 um2)
   CHECK PASS LEF and Liberty at SS, TT, FF match the routed block within 1 ps or 1%

The view check's largest difference is e_stat_data[25]'s clock-to-output at
SS, 2.11 ps (0.38%). The worst sign-off hold is +7.32 ps at FF, from
u_bank2.port_wr_data[67] to the macro's wd_in[67]. The worst setup is
+21.2 ps at SS on an FFT lane path.

The layout picture of r22's final database (``make snapshot`` with the
clock nets' wires):

.. image:: img/r22_clock.png
   :width: 480

Skew on r22's final database, from our clock check with its SPEF, in ps
(window over every sink, registers alone in brackets):

.. list-table::
   :header-rows: 1

   * - Clock or pairs
     - SS
     - TT
     - FF
   * - core_clk
     - 59.1 (51.8)
     - 54.1 (43.4)
     - 60.6 (40.3)
   * - scan_clk, shift
     - 59.1 (55.1)
     - 59.9 (59.9)
     - 65.3 (65.3)
   * - ctl_clk, rx_clk (no SRAM)
     - 22.4, 27.9
     - 19.4, 22.9
     - 17.6, 20.9
   * - core-ctl crossing flops
     - 37.9
     - 45.2
     - 51.2
   * - core-ctl clock-gate enables (41 pairs)
     - 50.8
     - 26.0
     - 10.7

With the ctl tree one pad earlier, scan_clk's window at FF is set by ctl
registers against late core registers, 65.3 ps against 64.8 ps in r19.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r19
     - r20
     - r22
   * - pins at release 1.0's positions (footprint check)
     - 164 of 627 (fail)
     - 627 (pass)
     - 627 (pass)
   * - setup at the end of the global route stage
     - +11.1 ps (r18)
     - -78.4 ps
     - +15.0 ps
   * - setup at SS, sign-off
     - +24.287 ps
     - -16.381 ps
     - +21.152 ps
   * - hold, sign-off (worst over corners and modes)
     - +7.92 ps
     - +8.129 ps
     - +7.317 ps
   * - clock-gate enable pairs, worst at SS
     - 71.5 ps
     - 87.9 ps
     - 50.8 ps
   * - skew over every sink, worst (registers alone)
     - 64.8 ps (53.0)
     - 69.8 ps (69.5)
     - 65.3 ps (65.3)
   * - cells added or resized by the ECO, func and shift
     - 63 and 2, one of them an SRAM clock pad
     - 99 and 4
     - 77 and 10
   * - hold repair cells (own check)
     - 1.50%
     - 1.64%
     - 1.63%
   * - power at TT, sign-off
     - 82.393 mW
     - 82.14 mW
     - 82.149 mW
   * - cell area, wire
     - 17,698 um2, 750,180 um
     - 17,724 um2, 745,240 um
     - 17,718 um2, 745,700 um

What failed or went unchecked
-----------------------------

* r22 spans two commits, c7f6280 up to detailed placement (r20's stages)
  and 44038a2 from the tree stage on, so it is not one run from a clean
  checkout. Run r23 is: one ``make signoff SIGNOFF_RECORD=1
  FLOW_THREADS=8`` from an empty build folder on ad4b44a, whose flow files
  are those of 44038a2 (ad4b44a only makes synthesis safe under make -j).
  Its final database and its six views are byte for byte r22's (the GDS
  differs only in its header's date), it ended in SIGNOFF PASS with 29
  checks passed (setup +21.2 ps, hold +7.32 ps, 82.149 mW), and every
  own check passed.
* The tree stage's estimate still misses the routed clock by up to 28 ps
  at the core clock gates and 20 ps at the core registers. The ctl pad
  allowance covers it, but the estimate itself was not corrected.
* The ECO's setup repair estimates its new buffers' wires by placement. In
  r20 it reached +6.7 ps and sign-off read -16.4 ps. r22 needed no setup
  repair there, so this was not looked into further.
* The tree stage measures the core-ctl pairs with a loop of its own that
  repeats the clock check's, so that the check stays independent of the
  flow.
* A run of first beats under three rx_clk cycles apart still fills the
  pilot FIFO, and no test covers that case (see the r18 record).
