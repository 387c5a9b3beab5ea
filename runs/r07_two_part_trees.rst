r07: clock trees in two parts, to global route
==============================================

This run restarted from the r05 placement (the synthesis, floorplan and
placement databases and their stamps were copied into build/r07) with the
tree script of commit ca398df, and stopped after global routing. Detailed
routing was not started, because r06 needed the machine's memory.

Cause
-----

In r05 the tree builder put the 89 clock gates on a macro tree whose two
leaf nets each covered about 84 x 106 um with 13 cluster buffers. The gates'
clock pins arrived 192 to 330 ps after the root, while each gate's own
branch was within a few ps. The 3,110 ungated registers were then delayed
through 11 or 12 buffers to match the late gates.

.. code-block:: text

   u_fft_engine.u_datapath_gate.u_icg_copy_4   n=294 root_at=203.1 min=298.1 max=304.6
   u_fft_engine.u_datapath_gate.u_icg_copy_10  n=294 root_at=329.9 min=418.1 max=420.2
   u_core_clk_mux.u_mux                        n=3110 levels 11-12 min=316.4 max=392.4

Neither -balance_levels nor automatic clustering changed this (trials on
the r05 placement gave a spread of 129 and 133 ps).

Fix
---

Each clock now has group drivers: its gates, copied to at most 150
registers, and buffers over at most 150 ungated registers. A top tree of
fanout four with its buffers at the centroids of their group drivers
reaches every driver through the same number of buffers. The tree builder
builds only the branches below the drivers, and early groups are padded at
their drivers up to the median group.

.. code-block:: text

   core_clk: 3110 ungated registers in 21 groups, 154 group drivers under a top tree of depth 2 (21 buffers)
   core_clk: 154 groups, mean arrivals 256.9 to 319.0 ps before balance and 270.8 to 319.0 after
   tree core_clk mean 292.2, late arrival 289.5 to 354.1 ps (spread 64.6) over 18523 registers
   tree ctl_clk mean 301.9, late arrival 312.5 to 367.1 ps (spread 54.6) over 457 registers
   tree rx_clk mean 305.4, late arrival 315.0 to 347.3 ps (spread 32.3) over 1238 registers

Results
-------

.. list-table::
   :header-rows: 1

   * - figure, SS with placement wires unless noted
     - r05
     - r07
   * - core_clk mean insertion at the tree
     - 325.0 ps
     - 292.2 ps
   * - core_clk late-arrival spread at the tree
     - 132.8 ps
     - 64.6 ps
   * - hold buffers, mode shift, before routing
     - 8,880
     - 7,602
   * - hold buffers, mode func, before routing
     - 21
     - 92
   * - setup after repair
     - -0.84 ps
     - +0.53 ps
   * - global route overflow
     - 0
     - 0
   * - setup, global route wires
     - -81.4 ps (TNS -3.83 ns)
     - -97.4 ps (TNS -2.83 ns)
   * - hold after repair at global route
     - -17.9 ps
     - +9.6 ps

The spread halved and the mean came within 2 ps of the 290 ps budget, but
the groups later than the median still set a spread near the 80 ps limit,
and the ctl tree is wider than before. The spread is measured with placement
wires here and grew by about a third from placement to extraction in r06.
Setup at global route is worse by 16 ps, with less total negative slack.

Not run: detailed routing, extraction, the own checks and sign-off on this
database. Hanging late groups one level higher was tried on the r05
placement and dropped: it loaded the upper nets and made the latest group
later (336 ps against 319 ps).
