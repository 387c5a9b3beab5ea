r24 to r28: the queued correlator, ctl root pads, the ECO's SRAM clock pad and packed port registers
====================================================================================================

The correlator of ingress_corr used to hold the pilot FIFO's head for 6 core
cycles at each first beat, while it waited for pilot word 0. One-beat
occasions on consecutive rx_clk cycles come every 2.24 core cycles, so a run
of them filled the FIFO, and the full occasion after the run was dropped.
Commit 373a488 moves beats from the head into a four-entry queue, where the
first beats wait for their pilot word. The sop word leaves the head in the
enable check, so a start takes the head for two core cycles. Commit 0f8e3fb
adds two runs of 40 one-beat occasions to bench run fifo_absorb, one on
consecutive and one on every other rx_clk cycle, each followed by a full
occasion. On the RTL before 373a488 the run fails:

.. code-block:: text

   ERROR 40 one-beat occasions from occasion 6 on consecutive rx cycles, then occasion 14, with no readout pending: CUT_COUNT rose by 23, DROP_COUNT by 7, EVENTS.DROP 1, expected 40, 0 and 0, as the FIFO fills only while ingress is held back for a pending readout
   ERROR 40 one-beat occasions from occasion 15 on every other rx cycle, then occasion 7, with no readout pending: CUT_COUNT rose by 40, DROP_COUNT by 1, EVENTS.DROP 1, expected 40, 0 and 0, as the FIFO fills only while ingress is held back for a pending readout
   FAIL  bench        17 of 18 items passed

On 373a488 the bench passes 18 of 18, and so do coverage and mutants
(``signoff run --only lock,design,bench,coverage,mutants``). The queue adds
one core cycle to every beat after the first four, and the workload's
occasion time goes from 8,928 to 8,929 cycles. Synthesis gave 113,823 cells
and 15,190 um2 of standard cells, against 112,124 cells and 14,950 um2 before.

Run r24
-------

r24 ran ``make pnr views FLOW_THREADS=8`` from an empty build folder on
373a488. The tree stage measured the core-ctl pairs and took no pad off the
ctl root, because the crossing flops were already over the 28 ps that the
rule allowed them:

.. code-block:: text

   core-ctl pairs before: clock-gate enables 70.6 ps (cfg_role[0]$_SDFFE_PP0P_ to _200807_), crossing flops 35.6 ps
   ctl_clk: 0 pads taken off for the clock-gate enables: gate pairs 70.6 ps (cfg_role[0]$_SDFFE_PP0P_ to _200807_), crossing flops 35.6 ps, latest register 307.3 ps

Routed, the gate pairs have come out up to 28 ps worse than this estimate
(run r20: 65.2 ps here, 87.9 ps routed), so 70.6 ps would likely have broken
the 80 ps limit. The crossing flops moved at most 12 ps (run r22: 39.2 ps
here, 51.2 ps routed at FF). We stopped r24 in the shift repair after the
tree stage. Commit 2437427 gives the crossing flops their own allowance of
62 ps once a pad is off, which leaves 18 ps for the route as the SRAM floor
does. On r22's figures the new rule takes off the same one pad.

Run r25
-------

r25 continued r24's build on 2437427 from the tree stage on, with ``make pnr
views FLOW_THREADS=8``. The stages before the tree stage have the same inputs
on both commits. The tree stage took two pads off:

.. code-block:: text

   ctl_clk: 2 pads taken off for the clock-gate enables: gate pairs 33.0 ps (cfg_role[0]$_SDFFE_PP0P_ to _200807_), crossing flops 51.5 ps, latest register 269.7 ps

After the tree, repair left +4.71 ps of setup and +10.02 ps of hold (r22:
+0.09 and +10.00). The global route started at -31.61 ps and ended at
+15.25 ps of setup and +14.01 ps of hold, with no overflow and 968,536 um of
wire (r22: -45.88, +15.04, +14.01, 951,746 um). The detailed route ended with
no violation in 27 min 8 s (peak 19.8 GB).

Our clock check on the detailed route's database, with the SPEF that the ECO
stage extracts from it, passed, but with one SRAM well ahead of the core
registers:

.. code-block:: text

   func   SS     core_clk                  18802    224.3    301.6     77.4  registers_skew_47.5 SRAM_clock_pins_7_224.3..269.4
   func   SS     core_ctl_crossing          1234        -        -     48.7  worst_pair=ctl_rst$_DFF_P_->event_pulse[0]$_SDFFE_PP0P_
   func   SS     core_ctl_gate_enable         43        -        -     46.6  worst_pair=cfg_role[0]$_SDFFE_PP0P_->_200807_
   func   FF     core_ctl_crossing          1234        -        -     53.4  worst_pair=ctl_rst$_DFF_P_->event_pulse[0]$_SDFFE_PP0P_
   shift  SS     scan_clk                  20497    238.8    316.2     77.4  registers_skew_60.6 SRAM_clock_pins_7_238.8..283.9

The gate pairs came out 13.6 ps worse than the tree stage's estimate and the
crossing flops 1.9 ps, within the allowances. The early SRAM is u_bank3, in
the south-east corner, which the tree stage had estimated at 262.0 ps. The
ECO pads any SRAM clock more than 70 ps ahead of the latest register, and
gave u_bank3 three pads:

.. code-block:: text

   SRAM u_bank3.u_macro clock 232.8 ps with 3 pads, floor 231.6 ps (latest register 301.6 ps)

The ECO route took 27 min 1 s (peak 19.5 GB). Sign-off on ``make signoff
SIGNOFF_RECORD=1`` failed on hold, everywhere on the port registers of
u_bank3 into its macro:

.. code-block:: text

   FAIL  slack        36 of 42 items passed, 1562 s
           fail hold/func/FF: -0.06096 ns (at least 0), u_bank3.port_wr_data[47]$_DFF_P_/QN to u_bank3.u_macro/wd_in[47]; 138 of 42323 endpoints miss, by 5.584 ns in all

The three pads sat ahead of the repeater at the macro, at the far end of
about 217 um of M5 and M6 wire from the SRAM clock buffer near the root. The
session read 8.5 ps for them, because the split wire lost its extraction.
Sign-off put u_bank3's clock at 349.4 ps at SS, 125 ps after the 224.3 ps
that our clock check had read before the ECO, and the ECO's hold repair had
not seen that. The path at FF:

.. code-block:: text

     1   45.7736    0.0080    0.0130    0.0837 ^ sram_clock_buffer_318622/Y (BUFx16f_ASAP7_75t_SL)
     1    0.6499    0.0114    0.1091    0.1927 ^ sram_clock_eco_buffer22577/Y (BUFx2_ASAP7_75t_L)
     1    0.6772    0.0050    0.0119    0.2047 ^ sram_clock_eco_buffer22578/Y (BUFx2_ASAP7_75t_L)
     1    2.8514    0.0105    0.0135    0.2182 ^ sram_clock_eco_buffer22579/Y (BUFx2_ASAP7_75t_L)
     1   25.3606    0.0158    0.0151    0.2333 ^ sram_clock_repeater18629/Y (BUFx16f_ASAP7_75t_SL)
                    0.0136    0.0033    0.2365 ^ u_bank3.u_macro/clk (fakeram_256x128)
                                       -0.0610   slack (VIOLATED)

We stopped the sign-off there. Commit 7279494 puts the ECO's pads ahead of
the buffer that drives the long wire, on short nets near the root, so the
wire keeps its routing and its extraction, and the stage stops if that
buffer drives anything else.

Run r26
-------

r26 ran ``make signoff SIGNOFF_RECORD=1 FLOW_THREADS=8`` from an empty build
folder on 2437427 in a second work tree, beside r25. Its final database came
out byte for byte equal to r25's (its global-route databases differ in bytes,
with the same log), so we stopped it in its sign-off.

Run r27
-------

r27 continued r25's build on 7279494 from the ECO on, with ``make signoff
SIGNOFF_RECORD=1 FLOW_THREADS=8``. One pad now went ahead of u_bank3's SRAM
clock buffer, and the session read it as the routed block did:

.. code-block:: text

   SRAM u_bank3.u_macro clock 242.2 ps with 1 pads, floor 231.6 ps (latest register 301.6 ps)
   [INFO RSZ-0032] Inserted 132 hold buffers.
   worst slack min 10.03

The ECO route ended with no violation. Sign-off, in the same invocation,
ended in SIGNOFF PASS:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1702 s
   PASS  ir           2 of 2 items passed, 2310 s
   figures: bench_occasion_cycles=8929 [...] cell_area_um2=17857 wire_length_um=7.5831e+05 power_mw=82.493 [...] setup_slack_ns=0.027919 hold_slack_ns=0.010005 [...]
   SIGNOFF PASS che_node: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every own check passed but one, the floorplan check on the routed block:

.. code-block:: text

   FAIL  1081 macro port registers within 10.0 um of their pins, 7 further ['u_fft_engine.work_rd_data\\[498\\]$_DFF_P_', 'u_fft_engine.work_rd_data\\[501\\]$_DFF_P_', 'u_fft_engine.work_rd_data\\[502\\]$_DFF_P_']
   CHECK PASS clock skew within 80.0 ps, insertion within 350.0 ps
   CHECK PASS hold repair under the limit in every mode and corner
   CHECK PASS LEF and Liberty at SS, TT, FF match the routed block within 1 ps or 1%
   CHECK PASS footprint: outline and every pin's direction, use, layer and shapes equal
   SCAN PASS 16 chains, 22554 bits checked over 2688 cycles
   SCAN FAIL 693 of 22554 bits wrong

The last line is the copy with chain 5 broken, which must fail. The clock
check over every sink, in ps (window over every sink, registers alone in
brackets):

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - core_clk
     - 57.2 (47.2)
     - 48.3 (37.6)
     - 48.2 (33.4)
   * - scan_clk
     - 59.6 (59.6)
     - 57.9 (57.9)
     - 59.1 (59.1)
   * - core-ctl crossing flops
     - 48.7
     - 50.4
     - 53.6
   * - core-ctl clock-gate enables (43 pairs)
     - 46.2
     - 26.0
     - 13.6

.. list-table:: r22 against r27
   :header-rows: 1

   * - figure
     - r22
     - r27
   * - setup at SS (sign-off)
     - +21.2 ps
     - +27.9 ps
   * - hold at FF (sign-off)
     - +7.32 ps
     - +10.01 ps
   * - power at TT, workload
     - 82.1 mW
     - 82.5 mW
   * - cell area, routed
     - 17,718 um2
     - 17,857 um2
   * - wire
     - 745,700 um
     - 758,307 um
   * - hold-repair cells
     - 1.63%
     - 1.39%
   * - worst skew over every sink
     - 65.3 ps
     - 59.6 ps
   * - SLVT share
     - 6.69%
     - 8.36%
   * - IR drop VDD, VSS
     - 0.89%, 0.70%
     - 0.73%, 0.68%

The layout picture of r27's final database (``make snapshot`` with the clock
nets' wires):

.. image:: img/r27_clock.png
   :width: 480


Run r28
-------

Local CI on 7279494 failed in the floorplan check, on the placed
block of the new RTL:

.. code-block:: text

   FAIL  1086 macro port registers within 10.0 um of their pins, 2 further ['u_fft_engine.work_rd_data\\[508\\]$_DFF_P_', 'u_fft_engine.work_rd_data\\[509\\]$_DFF_P_']

r24 to r27 share that placement. The two read-data registers of u_work1 sat
about 8 um above their pins (rd_out[252] and [253] at y = 143.5 um, the
registers at 151.5 and 150.1 um). Global placement stacked each port
register at one spot beside its pin, about six to a row height on the
working buffers' edges, and the legalizer spread them among the other cells.
Commit e098d01 packs the registers into the free sites nearest their pins,
outward from the macro edge, tap cells avoided, and holds them FIRM until
detailed placement has legalized the rest. Its placement of r24's power-grid
database passed the check, with the same placed timing at SS, and local CI on
e098d01 passed with an empty HOME in 12 min.

r28 is one ``make signoff SIGNOFF_RECORD=1 FLOW_THREADS=8`` from an empty
build folder on e098d01. Its placement passed the floorplan check (1,088
registers within 10 um). The tree stage took one pad off the ctl root (clock-gate enable pairs 66.6 ps
before, 47.6 ps after, crossing flops 35.5 ps). After the tree, repair left
+5.25 ps of setup and +9.75 ps of hold. The global route ended at +14.77 ps
of setup and +14.00 ps of hold, with no overflow and 964,502 um of wire.
The detailed route ended with no violation in 25 min 34 s. The ECO gave
u_bank3 one pad ahead of its clock buffer, as in r27, and 66 hold buffers in
func (setup +21.09 ps and hold +10.01 ps on extracted wires). The ECO route
ended with no violation, and the report stage read +18.98 ps of setup at SS.
Our floorplan check and our clock check on r28's final database, with its
SPEF, both passed:

.. code-block:: text

   0 failed
   shift  SS     scan_clk                  20497    248.6    314.2     65.6  registers_skew_65.6 SRAM_clock_pins_7_250.2..276.8
   func   SS     core_ctl_gate_enable         43        -        -     47.0  worst_pair=cfg_role[0]$_SDFFE_PP0P_->_200782_
   CHECK PASS clock skew within 80.0 ps, insertion within 350.0 ps

r28 was stopped as its sign-off began, after the lock, rebuilt and design
checks had passed. A second ``make signoff SIGNOFF_RECORD=1 FLOW_THREADS=8
-j4``, on a checkout of c367655 (the same RTL and flow files as e098d01) with
r28's build folder, found every stage current by its content stamps, copied
the views to views/ and ran the whole sign-off with --record and then our
checks. The sign-off took 50 min:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1344 s
   PASS  clocks       16 of 16 items passed, 2323 s
   PASS  routing      5 of 5 items passed, 2993 s
   SIGNOFF PASS che_node: 29 passed; not applicable: frozen, antenna, levels, faults, record

Our checks all passed (make exited 0), among them:

.. code-block:: text

   ok    1088 macro port registers within 10.0 um of their pins, 0 further []
   CHECK PASS clock skew within 80.0 ps, insertion within 350.0 ps
   SCAN PASS 16 chains, 22554 bits checked over 2688 cycles
   CHECK PASS footprint: outline and every pin's direction, use, layer and shapes equal
   CHECK PASS hold repair under the limit in every mode and corner
   CHECK PASS LEF and Liberty at SS, TT, FF match the routed block within 1 ps or 1%

Sign-off's worst hold is 6.08 ps, at FF in shift, from stray_toggle (rx tree)
to the D pin of u_ingress_corr.u_stray_sync.sync_q1 (core tree), through one
hold buffer that the flow placed before the ECO. The ECO's shift session
repairs only scan paths, and in func the path is a crossing into a
synchronizer, so no ECO session raised it to 10 ps. Every other hold endpoint
has at least 9.36 ps (func and shift at FF, an SI pin in u_power_sums).

.. list-table:: r27 against r28 (sign-off and own checks)
   :header-rows: 1

   * - figure
     - r27
     - r28
   * - setup at SS
     - +27.9 ps
     - +18.98 ps
   * - hold
     - +10.01 ps
     - +6.08 ps (shift), +9.36 ps (func)
   * - power at TT, workload
     - 82.5 mW
     - 82.4 mW
   * - cell area, routed
     - 17,857 um2
     - 17,840 um2
   * - wire
     - 758,307 um
     - 755,088 um
   * - hold-repair cells
     - 1.39%
     - 1.32%
   * - worst skew over every sink
     - 59.6 ps
     - 65.6 ps
   * - macro port registers further than 10 um
     - 7
     - 0
   * - IR drop VDD, VSS
     - 0.73%, 0.68%
     - 0.72%, 0.68%

The layout picture of r28's final database (``make snapshot`` with the clock
nets' wires):

.. image:: img/r28_clock.png
   :width: 480

What was not done
-----------------

* r28 ran in two make invocations on one build folder, since the first was
  stopped. No run went from an empty build folder through sign-off in one
  invocation on this flow.
* The D path into u_ingress_corr.u_stray_sync.sync_q1 keeps 6.08 ps of hold
  at FF in shift, under the ECO's 10 ps, because no ECO session repairs it.
  It carries no data in either mode, and it was left as it is.
* The tree stage's estimate of u_bank3's long clock wire was 38 ps off the
  extracted value (262.0 against 224.3 ps at SS), as u_bank0's was in r18.
  The ECO's pad covers it, and the estimate itself was not corrected.
* The ECO's SRAM clock pad now rests on short nets near the root. It was
  tried on one SRAM in two runs (r27 and r28, one pad each).
* r26's global-route databases differ in bytes from r25's, while their logs
  agree and the final databases are equal. The cause was not looked into.
