p1: first synthesis and placement at full size
==============================================

The whole RTL of commit f000748 through ``make place`` (commit 4236a00), then ``make flow-report``, which adds a global route for congestion and wire parasitics. 8 threads.

Synthesis
---------

Five synthesis settings were tried on the same RTL and judged by the worst core_clk slack after repair with no wire load. The flow keeps the first.

.. list-table::
   :header-rows: 1

   * - Settings
     - Cells
     - Worst slack (ns)
   * - ABC_AREA=1, no adder map, SYNTH_ARGS=-noabc, hierarchical
     - 73,050
     - +1.25
   * - the same with the stock adder map
     - 55,829
     - -1.74
   * - ABC's speed script
     - 49,360
     - -4.23
   * - without -noabc
     - 59,243
     - -0.66
   * - flat
     - 56,812
     - -0.47

Synthesis gives 70,066 cells and 558,007 um2 besides the nine SRAMs, 620,098 um2 after the scan swap, and 78,948 cells and 772,481 um2 as placed, taps and SRAMs aside. The plan expects 37,000 cells as placed. The count is about twice that because the chosen mapping builds adders and compares from many small cells, and the area is about 1.3 times the plan's 0.45 mm2 before placement repair. No function was cut or padded to move the count, and LANES stays 8, the only value the RTL implements.

Floorplan
---------

The core is 3145.94 x 2249.44 um (1.399:1) in a 3166.18 x 2271.20 um die, sized for 45.96% utilization of cells, taps and macros from the scan netlist's area. Utilization is 48.1% as placed. The banks stand at R90 and its mirrors in two rows of four, with the pointer SRAM in the east band, and the clock pin sits at the middle of the row gap, 821.8 um up the west edge. 223 spare groups hold 22,600 um2 (3.0% of cell area), and every cell has a group within 137 um.

.. image:: p1-placed.png
   :width: 480

Timing
------

Setup at ss_100C_1v60 with maximum RC, ideal clocks and global-route parasitics. The SRAM figures rest on the typical view derated 10%, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Class
     - Worst path
     - Slack (ns)
   * - Throttle loop into the APPENDS counter
     - ``g_lane[1].u_freemap/flag`` to ``u_regs/appends[7]``
     - -5.343
   * - Throttle loop to the lane gates, banks, free maps, traverse and fetch
     - 
     - +0.95
   * - Throttle loop to the bank chip selects
     - 
     - +3.331
   * - Half-cycle read of the banks
     - ``g_bank[0].u_sram/u_macro/dout1[2]`` to ``u_reader/addr_q[5]``
     - -7.927
   * - Half-cycle read of the pointer SRAM
     - to ``u_reader/pointer_q[2]``
     - +1.614
   * - Setup multipliers
     - ``u_setup/operand_b[7]`` to ``u_setup/product_a[31]``
     - -1.974
   * - Edge tests
     - ``u_traverse/win_col_first[2]`` to ``g_lane[5].u_lane`` hit
     - -1.994
   * - AXI4 inputs and outputs
     - 
     - +2.346, +3.281
   * - Rasterizer inputs and outputs
     - 
     - +0.033, +4.785
   * - Register port
     - 
     - +14.832

The hub-to-enable part of the stall takes 1.50 to 2.93 ns (lane 0 worst), under the 3.0 ns limit, before the clock tree.

The bank read path shows its cause in the report. The bank's read data crosses to the reader's next-address multiplexer, which global placement left near the reader, and the result crosses back to the bank's own address register, which the flow had moved beside the bank:

.. code-block:: text

   0.491    6.278 ^ g_bank[0].u_sram/u_macro/dout1[2] (sky130_sram_2kbyte_1rw1r_32x512_8)
   0.646    7.302 ^ u_reader/wire5611/X (sky130_fd_sc_hd__buf_4)
   ...
   0.129   11.653 v u_reader/_2615_/Y (sky130_fd_sc_hd__nor2_1)
   0.214   11.867 ^ u_reader/_2616_/Y (sky130_fd_sc_hd__a21oi_4)
   0.959   13.080 ^ wire3542/X (sky130_fd_sc_hd__buf_6)
   2.712   15.792 ^ wire3541/X (sky130_fd_sc_hd__buf_6)
   ...
          18.796   data arrival time
          10.869   data required time
          -7.927   slack (VIOLATED)

The APPENDS counter takes the append strobes after the stall, so the whole throttle loop feeds its 32-bit adder. The setup multiply is one 17 x 17 product a cycle, about 10.6 to 11.3 ns in this library. The edge test adds the window's wire across the field to a three- or four-operand sum in each lane.

Congestion
----------

Global route ends with 56 overflows, 36 of them on met2. An earlier run of the same flow, before the lane and read-register placement, had 1,251, mostly in the 100 um read channel between banks 1 and 2.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1           1393179        267470           19.20%             1 /  0 /  4
   met2           1254805        273458           21.79%             0 /  1 / 36
   met3            914605        102743           11.23%             1 /  0 /  2
   met4            613998         36696            5.98%             0 /  1 / 14
   met5            146245         11097            7.59%             0 /  0 /  0
   Total          4322832        691464           16.00%             2 /  2 / 56

Fixes that follow
-----------------

- Count appends from registered strobes, so the stall ends at a flop.
- Keep each bank's next-address multiplexer with its address register and capture flops beside the bank.
- Split each setup multiplier into two pipeline stages.
- Register the window in each lane before its edge test.

Not run: clock tree, hold, the fast corner, the shift mode's timing, routing, IR drop.
