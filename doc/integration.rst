Integration notes
=================

``dlp_top`` is delivered to the chip as one flat hard block in sky130 (sky130_fd_sc_hd cells and nine sky130_sram_2kbyte_1rw1r_32x512_8 macros), with its own supply grid up to met5 and its own clock tree. You place it as a macro, feed it at its outline and connect its ports by abutment or short wires. Its behavior at the ports is given in the interface specification, and its floorplan and clocking in the design plan.

The block is built with 4 binning lanes (interface specification, section Build options). Its outline, pins, scan chains and clock tree below are from run m2 of that build (commit f7fe21a), and its routed figures, unless another run is named, from run r12 (commit 7352c32), ``make signoff`` from a clean checkout, continued in its clone after the ECO stage (``runs/r12-signoff.rst``). Figures marked r3 are from the 8-lane build (commit 913db83) and are to be measured again on the 4-lane layout.

Outline and pins
----------------

The block is a rectangle of about 3,133 x 2,249 um (1.397:1), with its origin at the lower-left corner and a core of about 3,113 x 2,228 um (m2). The abstract blocks every layer from nwell to met5 over the whole outline, so the chip must route no wire across the block.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Span along the edge (r3)
   * - AXI4 read manager (``m_axi_*``, 111 pins)
     - North
     - met2
     - x from 1205.0 to 1458.0 um
   * - Rasterizer (``rast_*``, 48 pins)
     - East
     - met3
     - y from 1057.1 to 1152.9 um
   * - Register port (``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_rdata``, ``reg_ack``, 83 pins)
     - West
     - met3
     - y from 1705.8 to 1873.1 um
   * - Clocks, resets and test (``core_clk``, ``reg_clk``, ``core_rst_n``, ``reg_rst_n``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``, 22 pins)
     - West
     - met3
     - y from 873.5 to 942.8 um, ``core_clk`` at 873.46 um
   * - ``VPWR``, ``VGND``
     - East and west
     - met5
     - 57 pins of each net on each edge, 5.0 um deep
   * - ``VPWR``, ``VGND``
     - North and south
     - met4
     - 115 and 116 pins on each edge, 5.0 um deep

The sides are fixed by the floorplan script: AXI4 in the west 1.5 mm of the north edge, the rasterizer within 300 um of the clock pin's height on the east edge, and everything else on the west edge. The rasterizer abuts the east edge, and the memory fabric is reached from the north edge. ``scripts/check_views`` holds the abstract, the netlists, the Liberty models and the SPEF to the same ports, and the abstract to the floorplan's outline and pin sides.

Supplies and IR drop
--------------------

The block has one supply pair, ``VPWR`` and ``VGND`` at 1.8 V, which also feed the SRAMs' ``vccd1`` and ``vssd1``. It is fed only at its outline, through the met5 pins on the east and west edges and the met4 pins on the north and south edges, so the chip's grid must reach those pins on every edge. Its static drop is judged from those pins at the testbench workload's power.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power at the workload, ss
     - 200.4 mW, of which 115.1 mW in the SRAMs (8 mW added to each SRAM's own figures)
     - r3, sign-off
   * - Static drop inside the block, worst rail
     - 17.9 mV, 1.00% of 1.8 V
     - r3, sign-off
   * - Limit inside the block
     - 3% on each rail
     - specification

Drops at the chip level and inside the block add. The chip's own drop at the block's pins must therefore stay within the chip's budget less the block's share. Plan for the block's measured 1.0% until the share is agreed (an open item below).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Uncertainty, setup and hold
   * - ``core_clk``
     - 86.4 MHz (11.574 ns)
     - 20 MHz (50 ns)
     - 0.35 ns and 0.05 ns
   * - ``reg_clk``
     - 25 MHz (40 ns), asynchronous to ``core_clk``
     - 20 MHz (50 ns)
     - 1.0 ns and 1.0 ns

The two clocks are asynchronous, and the block synchronizes every crossing itself. Neither needs a phase relation at the chip level.

The rasterizer and the memory fabric are balanced to the block's insertion delay. The specification allows at most 3.5 ns of ``core_clk`` insertion delay at the slow corner, and the plan aims at 3.0 ns.

.. list-table::
   :header-rows: 1

   * - Mean clock arrival at the registers (r19, sign-off)
     - ss
     - tt
     - ff
   * - ``core_clk``
     - 3.014 ns
     - 1.728 ns
     - 1.154 ns
   * - ``reg_clk``
     - 3.009 ns
     - 1.709 ns
     - 1.110 ns

These are the clock report's figures on the final database of run r19 (``runs/r19-signoff.rst``), routed and extracted (``make clock-report``). The latest ``core_clk`` register is reached at 3.416 ns at ss, within the 3.5 ns limit, and the registers spread over 1.202 ns (2.213 ns earliest, 3.014 ns mean); at tt the range is 1.286 to 2.000 ns, at ff 0.864 to 1.341 ns. The SRAM clock pins are reached at 2.297 to 3.005 ns at ss. The Liberty models carry the arrival range as minimum and maximum clock-tree paths, so a chip-level tool can balance to them. The report leaves 2,681 nets without parasitics, and it says so.

Port budgets
------------

Each input goes to a port register, or for the tile request to the pointer SRAM's own input latch, and each output comes from one. Budgets count from the mean clock arrival at the registers, because the neighbours are balanced to the same insertion delay. The SDC of each mode sets them against the register nearest that mean (``-reference_pin``).

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget in and out
     - Driver and load assumed
     - Slack measured
   * - AXI4 read manager
     - 6.3 ns on ``core_clk``
     - sky130_fd_sc_hd__buf_2, 20 fF
     - +1.988 ns in, +3.134 ns out at ss, routed (r19)
   * - Rasterizer
     - 4.6 ns on ``core_clk``
     - sky130_fd_sc_hd__buf_2, 10 fF
     - +0.244 ns in, +1.596 ns out at ss, routed (r19)
   * - Register port
     - 20 ns on ``reg_clk``
     - sky130_fd_sc_hd__buf_2, 20 fF
     - +12.113 ns out at ss, routed (r19); the inputs' worst path is the reset's bound, +6.805 ns
   * - Scan chains
     - 5.0 ns, chain 7 on ``reg_clk``
     - sky130_fd_sc_hd__buf_2, 20 fF
     - to be measured

These are ``make sram-paths`` figures on the sign-off parasitics of run r19, the mended RTL's layout (``runs/r19-signoff.rst``). None of these worst port paths starts or ends at an SRAM. A path that does is an estimate at ss and ff, because the SRAM has a typical view only and the cell-delay derate leaves its own setup and hold checks without margin. The worst input of the rasterizer at ss is the tile request to ``u_reader/seen_q`` (+0.244 ns), and the worst output ``rast_req_ready`` (+1.596 ns). The ``core_clk`` port registers lie within 0.399 ns of the mean arrival at ss (r19). The ready inputs ``m_axi_arready`` and ``rast_rsp_ready`` only select the hold of their output registers.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low, asserted asynchronously and released through a two-flop synchronizer in their own domain, so the block acts on its first clock edge two cycles after a pin rises. Each pin is bounded to 10 ns of wire to its synchronizer and has no timing relation to either clock outside the block.

You can assert and release the two resets in either order, and reset one domain alone. ``core_rst_n`` is also the reset (ARESETn) of the AXI4 link, so the memory fabric's port must be reset with it. The interface specification, section Resets, gives what the other domain sees in each case. In short, while ``core_rst_n`` is low no port accepts a transfer and ``reg_ack`` raises no new acknowledge, and the core takes no register request until 15 cycles after its reset ends. A register access made meanwhile waits and then completes. With ``scan_mode`` high the synchronizers are bypassed and the pins act directly.

Test modes and scan chains
--------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
     - Constraints
   * - Functional
     - 0
     - 0
     - 86.4 MHz and 25 MHz
     - ``dlp_top_func.sdc``
   * - Scan shift
     - 1
     - 1
     - both 20 MHz
     - ``dlp_top_shift.sdc``

Every flop is a scan flop, in eight chains stitched by placement. ``scan_in[6:0]`` and ``scan_out[6:0]`` are chains 0 to 6 on ``core_clk``, and ``scan_in[7]`` and ``scan_out[7]`` chain 7 on ``reg_clk``, so no chain crosses a clock. In m2, chains 0 to 6 hold 1,480 or 1,481 flops each and chain 7 holds 137. Shift through every chain passes in simulation of the final netlist of run r9, and 428 spare flops stay off the chains. ``scan_en`` also opens every clock gate. Inside the block it drives a buffer tree of 1,271 buffers to its 10,504 loads, built from the loads' locations after placement. Drive it from a strong cell at the chip level.

Steppings and the spare register
--------------------------------

Two steppings are delivered. The A step is the block as described. The B step is a metal-only change of the routed A-step database for the next rasterizer revision: every layer through li1 is the same as the A step's, the ports and outline do not change, and the views of the A step serve for placement. The B step has not been built, so none of its figures exist yet.

The ``SPARE`` register (offset 0x2C, bits [7:0], reset 0) has no function in the A step and reads back what was written. In the B step, bit 0 set makes binning stall during the release strobe and for two cycles after it, and bit 7 becomes a sticky flag that is set when the return stack fills and cleared by writing one. Software can therefore tell the steppings apart with the block idle and the return stack empty: write 0x80 to ``SPARE`` and read it back. The A step returns 0x80 and the B step 0x00. The interface specification, section Steppings, gives the test. It is to be confirmed on the B step once it is built.

``scripts/compare_base_layers`` compares every layer through li1 of the two steppings' GDS files by XOR, with every cell resolved, and passes only with no difference. On r3's GDS it took 151 s on one thread. Run it as ``make compare-base B_GDS=PATH``.

Views
-----

``make views`` writes the views from the final database of a build folder (``FLOW_DIR``, by default ``build/flow``) into its ``handoff`` folder and then runs ``scripts/check_views`` on them. The Liberty models and the SPEF are written in an OpenROAD session for each corner, because with several corners loaded the fast model takes the slow corner's clock-to-output.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``dlp_top.gds``
     - Layout, the final stage's GDS
   * - ``dlp_top.lef``
     - Abstract: pins, and an obstruction over the whole outline on every layer up to met5
   * - ``dlp_top.v``, ``dlp_top.pg.v``
     - Netlist without and with supply pins, without fill, decap and tap cells
   * - ``dlp_top_ss_100C_1v60.lib``, ``dlp_top_tt_025C_1v80.lib``, ``dlp_top_ff_n40C_1v95.lib``
     - Timing models at the slow, typical and fast corners
   * - ``dlp_top_ss_100C_1v60.spef``, ``dlp_top_tt_025C_1v80.spef``, ``dlp_top_ff_n40C_1v95.spef``
     - Parasitics of each corner, extracted with the kit's maximum, nominal and minimum rules
   * - ``dlp_top_func.sdc``, ``dlp_top_shift.sdc``
     - Constraints of each mode, written on the final database

Note the following when you use them:

- The timing models are made without the SDC's driving cells, so that no model counts the clock port's driver into its arcs. Your chip-level tool times its own drivers.
- The models include the block's on-chip variation derates (5%, and 10% on the SRAMs). The SRAMs have a typical view only, so the ss and ff models rest on it and are estimates for the SRAM paths.
- The SPEF of r3 matched sign-off's extraction in every value. Only the names differ, since the views keep the escaped names of the netlist.
- The SDC sets the port budgets against an internal register's clock pin, and sources nothing.

Open items
----------

These stand in the project's list of open sign-off items with their figures, and each affects integration as shown.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (run)
     - What it means for the chip
   * - B-step clock gates and stall paths
     - enables reached in up to 2.977 ns against 3.0 ns, other endpoints up to 4.887 ns against 4.6 ns (50 over), and the lane clock gates' clock 0.518 to 1.247 ns ahead of the mean register arrival against 1.0 ns (24 over) (r19, extracted); on the B database 3.050 ns and 4.890 ns, worst slack -2.176 ns at ss from ``rast_release``
     - The B stepping's release stall (change 1) misses setup at ss, and no metal-only change of this A step can meet it
   * - IR share
     - 1.04% measured inside the block (r19)
     - The chip and the block must agree on how the supply budget is split
   * - B step
     - on r19's final database its database, GDS and netlist exist, with no difference on the 33 layers through li1; its sign-off is open on the release path's setup and the port-register skew (0.516 ns against 0.5 ns, with the free maps as port registers)
     - The B stepping is not signed off
