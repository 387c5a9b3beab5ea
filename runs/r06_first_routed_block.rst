r06: first routed block and whole sign-off run
==============================================

This run routed the global-route database of r05 (trees, scan and repair of
commit 8398b90) with the split routing stages and finished it without a
post-route hold round. The detailed route, fill, GDS and the whole
``signoff run`` are from commit bfc1c45. The build folder was build/che_node.
The global stage was not rerun: flow/grt.tcl is the first half of r05's
routing script with only its title line changed, so its stamp was written
by hand and the database kept.

.. image:: img/r06_routed.png
   :width: 480

Detailed routing
----------------

The router needed six threads, 1 h 53 min and 38.9 GB at its peak. It left
no violation. Most of the first pass's markers were on M2, which carries a
quarter of the wire while M5 and M7 are nearly empty.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 36997.     (first pass)
   [INFO DRT-0199]   Number of violations = 4384.
   [INFO DRT-0199]   Number of violations = 2790.
   [INFO DRT-0199]   Number of violations = 84.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 10:32:52, elapsed time = 01:52:39, memory = 35127.11 (MB), peak = 38896.52 (MB)

The post-route hold round in mode shift inserted 13 buffers, but its
incremental detailed route then took up the whole block again (1,283,394
markers at 30% of its first pass, 46.8 GB of 47) and was stopped. The hold
stages now stand outside the chain to finish, and the cause is open.

Sign-off
--------

``signoff run signoff/che_node.toml --record`` ran whole in 34 minutes and
ended in SIGNOFF FAIL. DRC found nothing, LVS traced every pin (ASAP7 has no
LVS deck, so no device was extracted), the bench passed on the final
netlist, and the drop was 1.12% of the supply, inside the block's 1.5% share.
Routing failed only because its pending row no longer had anything to hold.

.. code-block:: text

   FAIL  electrical   6 of 13 items passed
           fail slew/func/SS: 244 pins over; worst u_fft_engine.u_datapath_gate.u_icg_copy_13/SE 0.5774 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[1]
   OPEN  slack        35 of 42 items passed
           fail setup/func/SS: -0.069087 ns, s_est_ready to u_est_readout.in_flight[2]$_SDFF_PP0_/D; 84 of 41669 endpoints miss
           fail hold/func/FF: -0.015873 ns, eng_bank_rd_data[227]$_DFF_P_/QN to u_fft_engine...lower2[5][4]$_DFF_P_/SI
   OPEN  clocks       13 of 16 items passed
           fail port_skew/func/SS/core_clk: 0.047099 ns (at most 0.045455)
           fail slew/func/TT: 64.485 ps (at most 60), ls_data[154]$_DFFE_PP_/CLK; 3 of 20218 pins over
   FAIL  routing      5 of 6 items passed
           fail pending/*: nothing fails under the pending row che_node:routing: remove the row

.. list-table::
   :header-rows: 1

   * - figure
     - r05, global route
     - r06, routed and extracted
   * - setup at SS
     - -81.4 ps
     - -69.1 ps (84 endpoints)
   * - hold, worst corner
     - -17.9 ps (one SI pin)
     - -15.9 ps at FF (the same SI pin)
   * - wire length
     - 938,559 um (global route)
     - 738,599 um
   * - cell area
     - 
     - 18,176 um2, 121,203 placed cells
   * - power at TT, workload
     - 
     - 81.9 mW, 41.2 mW of it in the macros
   * - IR drop
     - 
     - 1.12% (7.9 mV)

Own checks on the routed database
---------------------------------

.. code-block:: text

   func   SS     core_clk                  18523    276.5    404.3    127.8  skew over 80.0 insertion over 350.0
   func   SS     core_ctl_crossing          1289        -        -    124.0  skew over 80.0
   shift  SS     scan_clk                  20218    298.7    426.5    127.8  skew over 80.0 insertion over 350.0
   FIGURE gray_skew_ps 56.1
   FIGURE slvt_pct 8.06
   FIGURE utilization_pct 55.76

Clock skew and insertion fail, as the r05 trees did at placement. Gray skew,
SLVT share and utilization pass.

Causes and next fixes
---------------------

- The clock-gate test enables sit at the leaves of the scan_en buffer tree
  with long wires. The gate copies multiplied those pins, so scan_en needs
  its own repair pass with a slew target after the trees.
- scan_in[1] drives its first flop without a port buffer, which the port
  buffering before scan stitching cannot see.
- The setup misses are on the s_est_ready input into the readout, whose
  budget counts from the mean clock arrival at its port registers. The
  core tree's spread leaves some of those registers early.
- The one hold miss is on an SI pin behind an SRAM read register, which hold
  repair before routing could not mend (RSZ reported it at every round).

The hold report on this database gave 9,634 cells and 983.2 um2, 5.41% of
the standard-cell area against 8%, but the scan class in mode func (684 to
690 um2) is over its 3% share. The scan shift simulation passed on the final
netlist for all 16 chains, though it compared only 2,075 bits.

Not run: the post-route hold round, and the scan shift simulation on a
broken chain.
