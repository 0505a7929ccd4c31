Run p18: the register port at the west edge
===========================================

Every router marker, DRC marker and short of run n6 lies at x 1,900 to 1,980 um, y 1,010 to 1,335 um, in the street between columns 2 and 3 of the top row, where global placement put the register unit (1,910 cells, centroid x 1,912 um, y 1,298 um) and the register port's reg_clk logic (253 cells, x 1,921 um, y 1,274 um) beside the traverse and lane 2 (``n6-signoff.rst``). The plan puts the register port at the west edge, beside the register pins. Run p18 moved the register port's cells there after global placement (``REGPORT_WEST=1`` in ``flow/place.tcl``: a box of 119 um a side at 35% density, x 30 to 150 um, y 1,730 to 1,849 um) and built the stages to the clock tree from n6's power-grid database (commit 8645d8d's other stages, 4 threads). Both placements were compared with the global-route probe (``make groute-probe``: capacity kept back, three rip-up rounds), n6's from its own clock-tree database with the same settings (3 threads).

.. list-table::
   :header-rows: 1

   * - Placement
     - Setup after the tree's repair (placement parasitics)
     - Probe demand
     - Probe overflow
     - Overflow in the hot spot (x 1,850 to 2,030 um, y 980 to 1,380 um)
   * - n6 (default)
     - +0.027 ns
     - 643,328
     - 10,490
     - 158
   * - p18 (``REGPORT_WEST=1``)
     - +0.027 ns
     - 727,841
     - 14,838
     - 428

The hot spot's overflow was read from the probe's congestion report by a scratch script (not committed), which sums the overflow of the report's entries inside the box. Moving 253 cells away raised the demand by 13% and the overflow in the hot spot too: the register port's wires to the register unit are many, and global placement had put the two together for that reason. The knob stays off, and the hot spot's cause stays open: the register unit itself, packed with the traverse and lane 2 against bank 2's SRAM.
