p4 to p8: placement closes at the slow corner
=============================================

Runs p4 to p8 took the placed design from -2.593 ns (p3) to +0.556 ns. Each run is ``make place`` (synthesis to detailed placement, 4 threads) or the placement stages alone on the previous netlist, timed with placement parasitics at ss_100C_1v60 with maximum RC and ideal clocks. p8 is commit f2bc55c.

.. code-block:: text

   worst slack max 0.556
   tns max 0.000
   hub_report: 8 clock-gate enables, worst 2.334 ns (limit 3.0)
   hub_report: 1512 other endpoints, worst 5.179 ns (limit 4.6)

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ns)
     - TNS (ns)
     - Worst path after the change
   * - p4 (293db8f, p3 netlist)
     - The gates that feed only a bank's read address flops (or the SRAM) move with the flops into the read channel, and the request handshake moves next to the rasterizer pins
     - -2.593
     - -1,064
     - Bank half-cycle reads -2.060 to +2.709, ``rast_req_valid`` to the ready flop -1.848 to +0.255
   * - p5 (p4 and ``repair_design -max_wire_length 1000``)
     - Trial to shorten the repair's buffer chains on long wires
     - -2.593
     - -1,075
     - Not taken: 4,221 repair buffers against 3,903
   * - p6 (bce1543)
     - Head register at the prefetch buffer's read, decode's wide registers loaded from flops
     - -2.367
     - -432
     - Slot copy through a lane's tile-pointer multiplexer
   * - p7 (b90eee8)
     - Edge values carry bits above 9 only, the setup issue takes a fixed queue head
     - -1.842
     - -579
     - Slot copy, then the allocation into the free maps (-1.612)
   * - p7b (p7 netlist)
     - The stall hub's output is buffered after placement, not before
     - -1.911
     - -572
     - Hub to the lane clock gates 3.186 to 2.705 ns
   * - p8 (f2bc55c)
     - Lanes read the tile pointer a stage early, the copied pointer is registered in each lane
     - +0.556
     - 0
     - ``rast_req_tile[4]`` to ``u_reader/bank_q[2]``

In p4 the bank read address flops already sat beside their SRAM, but the gates in front of them stayed with the reader in the middle of the field, so a half-cycle read crossed the field twice. The placement script now adds to a group of registers every gate that feeds only them or a macro. The p5 trial showed that the long-wire buffers come from the slew repair, not from a length limit, so it was dropped.

In p7 the 36-bit edge values became 23 bits, because every tile corner is a multiple of 1024 and bits 9 to 0 of an edge constant never decide a tile. Synthesis fell from 68,920 to 58,589 cells. In p7 the hub's buffer tree, built before placement without locations, took the west lanes' gate enables through a buffer 800 um north among the traverse loads. That tree is now built after placement (p7b).

.. list-table::
   :header-rows: 1

   * - Class at p8
     - Slack (ns)
   * - Throttle loop through the hub
     - +1.771
   * - Throttle loop to the bank chip selects
     - +3.742
   * - Half-cycle read of the pointer SRAM
     - +0.971
   * - Bank walk (SRAM to SRAM)
     - +2.716
   * - Setup token pipeline into ``prim_edge``
     - +1.158
   * - Edge tests in the lanes
     - +4.457
   * - AXI4 input and output
     - +2.703, +3.491
   * - Rasterizer input and output
     - +0.556, +3.361
   * - Register port
     - +15.914

p8 has 67,616 cells as placed (740,226 um2 without taps and SRAMs): 11,232 scan flops, 2,484 spare-group cells, 2,556 gain and 3,149 long-wire buffers from repair. Synthesis gives 59,022 cells. Utilization is 46% after the floorplan and 48% as placed.

.. image:: p8-placed.png

Open after p8
-------------

The hub's other endpoints miss the B step's own budget. 144 pins of the free maps of lanes 0 and 1 are reached in up to 5.179 ns against 4.6 ns. The path leaves the hub at 3.48 ns, takes six long-wire buffers to the free map (2.0 ns), and then the allocation enable's tree over 64 bits (3.0 ns). The lane clock gates meet at 2.334 ns.

Timing here has ideal clocks, no hold check and no global-route wires.
