Design plan
===========

``dlp_top`` is the display-list processor and tile binner of an instrument-cluster graphics controller. It fetches a display list over AXI4, decodes it, sets up each triangle and rectangle, and appends the primitive's address to the list of every 64 x 64-pixel tile that it covers. The tile lists sit in eight list banks, each a 512 x 32 SRAM, which four or eight binning lanes write, and a ninth SRAM holds the tile pointers of two closed frames. The rasterizer reads one tile at a time. The block is implemented in sky130 with sky130_fd_sc_hd cells and nine sky130_sram_2kbyte_1rw1r_32x512_8 macros, at 86.4 MHz. It is one flat level, because the throttle loop spans the whole macro field and a metal-only respin is simpler on one database. Flat timing across a hierarchy therefore does not apply.

What the block does at its ports is specified in the interface specification. This plan covers how it is built.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
     - Main state
   * - ``dlp_fetch``
     - AXI4 read manager, three 8-beat bursts outstanding, 24-word prefetch buffer with an error bit for each word, whose oldest word waits in a head register that decode reads
     - 23 x 65 buffer and a 65-bit head
   * - ``dlp_decode``
     - One command word a cycle, 8-deep return stack, fault causes
     - 8 x 29 stack
   * - ``dlp_setup``
     - Scissor and panel clip, tile range, three edge equations with two shared multipliers
     - 2-entry queue, pipeline
   * - ``dlp_traverse``
     - Steps rows and windows of ``LANES`` columns, one window a cycle, and sends them to the lanes from one output register for each lane street
     - 2-entry queue, a window register for each street
   * - ``dlp_lane`` x ``LANES``
     - Registers the window beside the lane, tests its tile of it, appends to the tile's list in the tile's bank, requests chunks from that bank's free map
     - 40 tile pointers of 22 bits at 4 lanes, 24 or 16 at 8
   * - ``dlp_freemap`` x 8
     - Free map, free count and allocation candidate of one bank
     - 64 + 7 + 6 bits
   * - ``dlp_stall_hub``
     - ORs the banks' threshold flags into the stall, detects LISTS_FULL, holds the release port register
     - 
   * - ``dlp_slot``
     - Two frame slots, the pointer copy at END, the served map, the release
     - 160-bit served map
   * - ``dlp_reader``
     - Tile requests, chunk walk, response stream, drain
     - walk registers, 2-entry skid buffer
   * - ``dlp_regs``, ``dlp_regport``
     - Registers in the core domain, and the register-port front end on ``reg_clk``
     - 
   * - ``dlp_sram_512x32``, ``dlp_clock_gate``, ``dlp_sync``, ``dlp_reset_sync``
     - Wrappers of the SRAM, the clock gate (sky130_fd_sc_hd__sdlclkp_4), the two-flop synchronizer and the reset synchronizer
     - 

Lanes and banks
---------------

``LANES``, the number of binning lanes, is a build parameter of 4 or 8, because a lane count must divide the eight banks and the requirements accept 4 to 8 lanes. The requirements plan 8 and ask for the count whose placed size comes nearest the planned 37,000 cells. Run p8 placed 67,616 cells at 8 lanes, so 4 is built until both counts have been placed and measured. The macro ``DLP_LANES`` sets ``LANES`` in ``dlp_pkg`` and defaults to 4, and any other value than 4 or 8 stops elaboration.

Lane l serves the tile columns c with c mod ``LANES`` = l. A tile's bank stays c mod 8, so at 4 lanes lane l writes banks l and l + 4, and at 8 lanes bank l alone. The lane keeps the pointers of its tiles, 40 at 4 lanes (five columns of eight rows) and 24 or 16 at 8. Each bank keeps its own free map, free count, allocation candidate and threshold flag, so there are eight free maps at either count, and a lane takes chunks from the free map of the bank of the tile that it appends to. A window's columns are consecutive, so they fall in different banks, and a lane writes only one of its banks in a cycle.

Data flow and throughput
------------------------

A TRIANGLE is four command words, so a fetch of one beat a cycle gives one triangle every four cycles. Three bursts of 8 beats keep that rate up to 12 cycles of read latency at the pins. A freed buffer word passes the issue decision, the AR handshake, the R port register and the buffer write before it holds data again, so 24 words cover 12 cycles of latency plus that loop. The issue decision counts the word that decode takes in the same cycle, and each beat is written straight into its buffer entry. The word at the read pointer waits in a head register, so the 23-entry multiplexer ends at a flop and decode starts from one. A beat that arrives at an empty buffer goes straight to the head, so the first word reaches decode as early as it would without the head register.

Decode feeds setup through a 2-entry queue, and setup feeds traverse through another, so a primitive that needs several windows stops the fetch only once both queues are full. Setup shares two multipliers over the four cycles of a triangle. Traverse sends one window of up to ``LANES`` tile columns a cycle, starting at the primitive's first column in each row, so a primitive up to ``LANES`` tiles wide takes one window a row, and a row of eight tiles takes two cycles at 4 lanes. The window leaves traverse from one output register for each lane street, and each copy drives only the lanes of its street (see Floorplan). Each lane registers the window beside itself, tests its tile in the next cycle and appends in the cycle after, so the window's wire across the field and the edge test each have a cycle of their own. The tile's pointer is read in the test cycle, with a bypass when the append stage writes the same tile, so that the chunk request leaves the lane a few gates after its flops. Edge values are carried as whole multiples of 1024, since every tile corner lies on a multiple of 1024 and bits 9 to 0 of an edge constant never decide a tile. Only the carry of the constant's negation is kept from them. All three lane stages sit behind the lane's clock gate and stop together on the stall. Every lane makes at most one append, which is one bank write, a cycle. A window whose tiles are all covered therefore gives ``LANES`` appends.

Binning keeps pace with the fetch while the primitives take on average no more windows than they have command words. The two queues hold only four primitives, so the average must hold over every short run of primitives, not only over a whole list. At 4 lanes a TRIANGLE over two rows of eight tiles takes four windows, the most that keeps up with one triangle every four cycles. Four lanes give at most 4.0 appends a cycle, so the required 4.0 on the workload's append phases is met only if those phases keep every lane busy in every cycle.

Tile lists
----------

A tile's list is a linked chain of 8-entry chunks in its bank. A bank holds 64 chunks, and a chunk's entry k sits at word {chunk, k}. An entry is a primitive's byte address, whose bits [2:0] are always zero, so entries 6 and 7 of a chunk carry the number of the next chunk in those bits (bits [5:3] and [2:0]). A link therefore costs no write of its own. The lane takes the next chunk when it writes a chunk's seventh entry, so the chunk number is known by the time the eighth entry is written.

Each lane keeps, for each of its tiles, a 22-bit pointer in flops:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 21
     - valid
     - The tile has a list
   * - 20:15
     - head
     - First chunk
   * - 14:9
     - tail
     - Chunk that takes the next entry
   * - 8:6
     - word
     - Entries already in the tail chunk
   * - 5:0
     - next
     - Chunk taken at the seventh entry, owned while word is 7

A tile whose last entry was the eighth of its chunk owns an empty tail chunk, which is freed with it. At END the slot unit copies the 160 pointers into the pointer SRAM at word {slot, tile}, one a cycle, and then clears the lanes' valid bits. Only which lane holds a tile's pointer depends on ``LANES``.

Free maps and the throttle loop
-------------------------------

Each bank has a 64-bit free map, a registered free count, a registered allocation candidate, the lowest free chunk, and a registered threshold flag. One allocation by its lane and one free by the reader can happen in a cycle. Each free is registered where it reaches the free map, because the reader sits across the field, so a freed chunk can be allocated two cycles after the reader frees it. A bank raises its flag when its free count is at or below THRESHOLD. Both possible next counts, with and without an allocation, are compared with THRESHOLD ahead of the stall, and the allocation only selects between them, so the compare is not part of the loop. A new THRESHOLD therefore applies from the second cycle after it is written. The stall hub ORs the eight flags, and the stall stops every lane's append through the lane's clock gate and the chip selects of its banks, the allocation, the traverse step and the issue of new bursts, all in the same cycle. At 4 lanes the stall holds both banks of each lane. Because a bank loses at most one chunk a cycle and the compare uses the registered count, no bank goes below THRESHOLD.

The loop runs from the flag flops across the field to the hub, back across the field to each lane's clock gate and banks, and through the allocation into the select of the next flag, count and candidate. It can't be pipelined, since a stall one cycle late would let a lane allocate past the threshold. The plan allows 8.6 ns of the 11.22 ns that remain after the setup uncertainty. The hub-to-enable part is held to 3.0 ns at the slow corner, measured to each clock gate's clock pin, so that the B step can add its release stall (below).

The stall holds only work that takes a chunk. END, the pointer copy and the lane clear pass it, so a frame whose last append lands on the threshold still closes. When the stall is up and no append waits, a registered restart condition lets the fetch run on, so that an END that was not yet fetched still arrives. A primitive counts as waiting once its first window is loaded into traverse's output register, since that register still loads while the stall holds traverse, and the fetch then stops again. When an append waits under the same conditions, nothing can ever free a chunk, so the block latches LISTS_FULL and stops. Both conditions use the banks' flags alone.

Reader and first-entry latency
------------------------------

The rasterizer's first entry must reach its port within 5 cycles of the request when the reader is idle. The request drives the pointer SRAM's read address and chip select straight from the pins, so the macro's own input latch is the port register, and the pointer SRAM sits next to the rasterizer pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - E0
     - Request handshake, pointer SRAM latches {slot, tile}
   * - E1
     - Pointer word captured beside the pointer SRAM (half-cycle read)
   * - E2
     - Bank read address latched
   * - E3
     - First entry captured beside its bank (half-cycle read)
   * - E4
     - Output register loaded
   * - E5
     - First response handshake at the earliest

There is no cycle to spare. The SRAMs give read data after the falling edge, 0.38 to 0.53 ns after it at the typical corner, which is the only view that exists, so a 10% derate applies. Of the 11.574 ns period, 5.787 ns remain after the falling edge, and after 0.58 ns of access, 0.35 ns of uncertainty and about 0.4 ns of setup, about 4.1 ns are left for wire and logic. This applies to the pointer read and to the read of entry 7, whose link bits complete the next chunk's number in time for the next read address. Each bank's capture flops and read address register sit in its read channel. Note that addr1[8:7] lie on the port-0 long edge and addr1[6:2] near the port-0 corner, so each read address wraps around that corner.

The reader frees a chunk only after the SRAM has latched the address of its last read, so a chunk that is freed and allocated in the next cycle is never read and written in one cycle. The 2-entry skid buffer behind the output register takes the reads already in flight when the rasterizer stops taking responses.

After a release strobe, ``rast_req_ready`` falls in the next cycle and stays low until the drain has freed every unread tile. The strobe reaches the ready flop directly from the pin, so no request can be taken for the released slot after the strobe.

Chunk ownership
---------------

A chunk belongs to exactly one of a free map, an open tile list, a closed frame's tile list and the reader. The protocol is model-checked in two Murphi models, which ``make model`` runs with rumur (outside CI). One model is of the messages (allocate, append, pre-allocate, close, copy, request, read, free, release, drain) at 1 bank, 2 tiles, 3 chunks and 2 slots. The other follows the lane and reader pipelines cycle by cycle, with the free-map update and the stall loop. Their results are in the section Model checking below.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional period
     - Shift period
     - Uncertainty, hold and setup
   * - ``core_clk``
     - ``core_clk``
     - 11.574 ns
     - 50 ns
     - 0.05 ns, 0.35 ns
   * - ``reg_clk``
     - ``reg_clk``
     - 40 ns
     - 50 ns
     - 1.0 ns, 1.0 ns

The clocks are asynchronous. Only ``dlp_regport`` and its synchronizers run on ``reg_clk``. The register request crosses into the core through a two-flop synchronizer, with address and data held in registers that change only when a new request starts, and the acknowledge crosses back the same way, with the read data held while it is high. Each reset is asserted asynchronously and released through ``dlp_reset_sync`` in its own domain. In scan mode the reset synchronizers are bypassed and the clock gates' test pins take ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - 86.4 MHz and 25 MHz
   * - shift
     - 1
     - 1
     - both 20 MHz

The insertion delay of ``core_clk`` must be at most 3.5 ns at the slow corner, because the rasterizer and the memory fabric are balanced to it. The plan is 3.0 ns. The farthest registers, at the north-east corner, lie about 4.2 mm from a west clock pin at mid-height. Clock wire on met3, the tree builder's default layer, costs about 0.66 ns/mm at the slow corner against 0.46 ns/mm on met4 and met5, which would take those registers to about 4.3 ns. So a trunk of clkbuf_16 buffers, placed by script every 1.2 mm on met5 and met4 with a non-default rule, runs east along the gap between the bank rows before the tree branches. The SRAM clock pins are balanced to the flops. Insertion delay and skew are reported after every tree build.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Side
     - Budget in and out
     - Driver, load
   * - AXI4 read manager
     - North, within 1.5 mm of the west end
     - 6.3 ns
     - buf_2, 20 fF
   * - Rasterizer
     - East, within 300 um of the clock pin's height
     - 4.6 ns
     - buf_2, 10 fF
   * - Register port
     - West
     - 20 ns on ``reg_clk``
     - buf_2, 20 fF
   * - Clocks, resets, test
     - West, clock at mid-height
     - 
     - 

Budgets count from the mean clock arrival at the registers, since the neighbours are balanced to the same insertion delay. Each input goes to a port register, or for the tile request to the pointer SRAM's input latch, and each output comes from one. The ready inputs ``m_axi_arready`` and ``rast_rsp_ready`` select the hold of their output registers and nothing else.

Size
----

The requirements plan about 37,000 cells as placed. The first estimate, made for 8 lanes, was 3,520 pointer flops, 1,560 prefetch flops, 570 free-map flops and about 2,300 other flops, so about 7,900 scan flops, and about 29,000 logic, buffer and clock cells, of which about 420 are hold buffers for the register-port clock's 1.0 ns hold uncertainty. The nine SRAMs take 9 x 683.1 x 416.54 um, or 2.56 mm2.

Both lane counts were synthesized and placed in run s1. Four lanes placed 60,431 cells (688,909 um2) against 67,437 at 8 lanes, so 4 lanes are built, and the planned size is corrected to the measured 60,431 cells. The lanes take 15,412 cells, setup 12,868, the free maps 8,195, fetch 5,333 and traverse 4,028, and placement adds 3,653 repair buffers and 2,101 spare-group cells. The logic is 44% over the first estimate, mostly in setup's multipliers and edge equations, which are mapped for delay without full-adder cells, the lanes' pointer multiplexers and the free maps' search for the lowest free chunk. No function was cut or padded to move the count.

Utilization counts cells, taps and macros over the core area, as OpenROAD's floorplan does. At an estimated 0.45 mm2 of cells and 0.1 mm2 of taps, 46% gives a core of (0.45 + 0.1 + 2.56) / 0.46 = 6.8 mm2, or about 3,080 x 2,200 um at 1.4:1. The outline is fixed from the measured area at RTL freeze: at commit c54dcb0, 556,746 um2 of cells after scan replacement give a core of 3,113 x 2,228 um and a die of 3,133 x 2,249 um (run s1).

Floorplan
---------

Each SRAM has pins on all four edges. Port 0 (din0, wmask0, addr0) sits on one long edge and one short edge, and port 1 (dout1, addr1) on the other long edge and the other short edge. The banks stand with their long edges vertical (R90 for banks 0 and 2, MXR90 for 1 and 3, MYR90 for 4 and 6, R270 for 5 and 7, and MYR90 for the pointer SRAM), in two rows of four, with bank b in column b mod 4, banks 0 to 3 in the top row and banks 4 to 7 in the bottom row. In each row two pairs face each other across a lane street with their port-0 edges, street 0 between columns 0 and 1 and street 1 between columns 2 and 3, so a street holds the lanes and free maps of its four banks, two in each row. The port-1 edges face read channels, which hold each bank's read address register and capture flops. The port-0 short edges face the gap between the rows, where the lanes' clock gates sit at the ends of the streets, the stall hub sits at the east end and the clock trunk runs. The pointer SRAM, the reader and the slot unit sit in an east band next to the rasterizer pins. Fetch, decode, setup and traverse sit in the west half of a north band under the AXI pins, and the register port at the west edge.

Lane l serves the banks of column l mod 4, so it sits in street (l mod 4) / 2, on the side of its banks. At 4 lanes its two banks stand one above the other across the gap, and the lane sits in its street at the gap, between the two banks' port-0 edges, with both free maps beside it. At 8 lanes lane l sits beside bank l at the same corner.

The lanes are held in their streets, and traverse's window output register has one copy for each street. About 200 nets of the window, among them the edge values and edge steps, load a register in every lane, so from a single output register they pull every lane together. Run p10 fenced the lanes into their streets with that single register, and the buses then crossed the bank rows, where only met5 and part of met4 are free. A global-route probe gave 33,115 tracks of overflow outside the SRAMs against 5,069 for the free placement of p8, which gathers the lanes around the gap and the middle street (runs p9 to p12). Each copy drives only the lanes of its street, so a bus runs to one street instead of every lane. The copies replace the single output register and add no cycle. Synthesis merges equal registers, and a keep attribute in the RTL does not reach the flops, so each copy holds on its own valid bit, which keeps the copies apart. The synthesized netlist is checked for every copy. The overflow with lanes in their streets and street copies is to be measured.

First sizes were 250 um streets, 100 um read channels, 80 um outer channels and a 150 um gap between the rows. Run r1 left a third of its router markers where the read channel between columns 1 and 2 meets the gap, so the layout now has a 180 um read channel there and a 250 um gap, which cut the global-route overflow outside the SRAMs from 5,069 to 789 tracks in a probe (p14). That gives a field of about 2,530 x 1,620 um, a north band of about 570 um and an east band of about 610 um. SRAM edges keep at least 60 um from each other, and an SRAM edge either lies on the core boundary or 14 um or more inside it, so that the rows beside it get taps. Channels under 100 um carry a partial placement blockage.

Power grid
----------

The grid has met1 rails, met4 straps running north to south and met5 straps running east to west. Both top layers also carry signals, and over the SRAMs only met5 is free. An SRAM's met4 supply strips run along its two short edges, 1.36 to 3.1 um (vssd1) and 4.76 to 6.5 um (vccd1) in from the edge, so at R90 they run east to west, parallel to met5, and a regular met5 pitch would miss them. A macro grid therefore lays one met5 strap for each rail exactly over each short-edge strip pair of every SRAM. The met4 straps are 1.6 um wide, one of each rail every 54.28 um, so a strap every 27.14 um; at half that pitch each strap's via stack to the rails took met2 and met3 tracks on every row, and the ECO's route left its markers beside such strap pairs (runs n6 and p19). The met5 straps are 1.74 um wide, in pairs every 78.2 um.

The block is fed only at its outline, through VPWR and VGND pins on met5 at the east and west edges and on met4 at the north and south edges, and static drop is judged from those pins at the workload's power. Sign-off takes each SRAM at 8 mW above its own Liberty power, which is about 4.8 mW from its two clock pins at 86.4 MHz, so the nine SRAMs draw about 115 mW and the block about 145 mW, or 81 mA at 1.8 V. 3% of 1.8 V is 54 mV on each rail. A first model of straps fed at the east and west ends gives about 41 mV in met4 and met5, leaving 13 mV for vias and rails, so the strap width is set from the placed design's power. Sign-off read 1.04% (18.8 mV) on each rail with this grid (run n7).

Scan and spare cells
--------------------

Every flop is a scan flop, in eight chains ordered by placement. Chains 0 to 6 hold core-domain flops and chain 7 the register-port domain, so no chain crosses a clock, and no chain ends on a synchronizer's first stage.

A spare group is 2 scan flops, 2 NAND2, 2 NOR2, 2 MUX2 and 2 inverters, about 100 um2, with inputs tied. Groups are placed by region: on the centre line of every channel under 100 um, of the read channel between columns 1 and 2 and of the outer channel beside the pointer SRAM, at most 280 um apart; in two columns in each lane street and in two lines along the gap between the rows, at most 166 um apart; and on a 212 um grid elsewhere. A cell that is still more than 130 um from a group gets one of its own, which leaves room for the cells that the clock tree and repair add later. That is about 120 groups, 12,000 um2 or 2.7% of the cell area, with a group within 150 um of every cell. Groups also sit beside the stall hub and beside the spare register. A script measures both figures on the placed design.

B step
------

The B step is a metal-only change of the routed A-step database, for the next rasterizer revision. Both steppings are delivered.

1. With SPARE bit 0 set, binning also stalls during the release strobe and for two cycles after it: ``stall |= spare[0] & (rast_release | release_d1 | release_d2)``. The A step's own ``rast_release`` port register is release_d1, and a spare flop gives release_d2. The path starts at the pin with 4.6 ns gone, and a metal-only change can't add or resize cells, so the A step prepares it. The release port register sits beside the stall hub, so that the A-step flow buffers the wire from the pin to the hub, the hub's final OR has a spare input tied low, and a spare group sits beside it. The spare input reaches the lanes, the banks, the allocation and the traverse step, but not the fetch or LISTS_FULL, which use the banks' flags alone. At the slow corner the budget is 3.0 ns of mean clock arrival plus 4.6 ns, then 1.05 x (0.8 ns of wire to the hub, 0.6 ns of spare gates and 3.0 ns from hub to enable), which is 12.2 ns against 12.7 ns required at a clock gate whose clock arrives 1.0 ns early, after 0.42 ns of setup. That budget covers the clock gates alone. The free-map registers take the stall as the select of their next state, behind the allocation's gate and a buffer tree across the field, and their scan flops need 0.64 ns of setup at ss. Even at 4.6 ns from the hub to them, the release stall would reach them about 1.3 ns late at ss, so change 1 can't meet setup there as a metal-only change of this A step. Meeting it needs the stall to enter the free maps later in their logic, which is a change of the RTL.
2. SPARE bit 7 becomes a sticky flag, set in the first cycle in which the return stack holds 8 addresses and cleared by writing one: ``bit7 <= stack_fill | (bit7 & ~(write_spare & wdata[7]))``, so a set and a clear in the same cycle leave it set. The stack depth is a register, so the change needs only a spare flop and a few gates.

Each change uses fewer than 30 spare gates. New flops join only ``core_clk`` leaves that no clock gate controls, and the spare register sits on such a leaf with a hold mux on each bit. The ECO script reconnects spares on the routed A-step database, joins their clock pins to existing ungated leaf nets, stitches the new flops into the core chain of their region and reroutes only the nets it touched. The B-step RTL is a patch in ``eco/``, and a comparison of every layer through li1 of the two GDS files is part of the hand-off.

Model checking
--------------

``make model`` runs both Murphi models with rumur, outside CI. ``model/murphi/README.rst`` describes them, what each checks and what each leaves out.

.. list-table::
   :header-rows: 1

   * - Model and configuration
     - Chunk size
     - Threshold
     - States
     - Time
   * - messages, messages_t1
     - 8
     - 1
     - 236,014
     - 2 s
   * - messages, messages_t0
     - 8
     - 0
     - 15,657,102
     - 171 to 213 s
   * - pipelines, pipelines_t1
     - 3
     - 1
     - 1,003,464
     - 35 s
   * - pipelines, pipelines_t1_spare (B-step stall)
     - 3
     - 1
     - 712,944
     - 43 s
   * - pipelines, pipelines_t0
     - 3
     - 0
     - 3,463,884
     - 132 s

The figures are from the first ``make model`` run on the committed models. The pipeline model uses 3-entry chunks, one lane and one bank, and reduces fetch, decode and setup to the traverse window, because 8-entry chunks took about 380 s at threshold 1 alone. Its threshold-0 and B-step configurations let the rasterizer request in every cycle in which it may, and neither model changes THRESHOLD at run time. The lane count does not enter either model, because each bank's chunks pass between its own free map, one lane, the slots and the reader at either count, and a lane writes one bank a cycle.

The message model found one fault in the protocol as first planned. When the rasterizer released a slot while the reader was still sending a tile, the slot could become free before the reader had freed that tile's chunks. With the bank at its threshold, the next append then saw no busy slot and latched LISTS_FULL, although a chunk was about to be freed. A slot therefore stays draining until the reader has finished the tile that it was sending at the release, and the drain of the unread tiles starts only after that. Both models pass with this rule.

The models also fixed these rules, which the design follows:

- The drain uses a bank's read port and the free port only while the reader is idle, so the reader and the drain never free in the same cycle.
- END stays in the traverse until the lanes are cleared, so no append of the next frame reaches a lane before the clear.
- The allocation candidate is the lowest chunk that will be free after the cycle's allocation and free, so allocations in consecutive cycles get different chunks.
- A release is taken only if ``rast_slot_valid`` was high in the strobe's own cycle.

With the registered restart condition removed, both models deadlock on a frame whose last append reaches the threshold before END is fetched. With LISTS_FULL taken from the hub output instead of the banks' flags, the B-step configuration latches LISTS_FULL above the threshold. Each counterexample is a case in the testbench.

Verification
------------

The interface specification and a reference model (``model/``) come before the RTL. The self-checking top-level testbench is written from the specification, with an AXI4 memory model of configurable latency, a rasterizer model and a register-port host. One run, the workload, is the sustained stream that measures both throughput figures and gives the activity for power. The testbench runs at the built lane count, and one short run at 8 lanes stays in CI.
