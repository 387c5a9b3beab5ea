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
