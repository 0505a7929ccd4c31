Interface specification
=======================

The display-list processor reads a display list from memory, decodes its commands and appends the address of every primitive to the list of each 64 x 64-pixel tile that the primitive covers. The rasterizer then reads the lists back one tile at a time. This document gives everything that can be seen at the ports and registers of ``dlp_top``, in both steppings (see Steppings). You can verify the block from it alone.

Ports
-----

Every port is synchronous to ``core_clk`` except the register port, which is synchronous to ``reg_clk``, and the resets, which are asserted asynchronously.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Core clock, 86.4 MHz (11.574 ns)
   * - ``reg_clk``
     - in
     - 1
     - Register-port clock, 25 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low
   * - ``reg_rst_n``
     - in
     - 1
     - Register-port reset, active low
   * - ``scan_mode``
     - in
     - 1
     - Test mode, 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - Scan chains (chains 0 to 6 on ``core_clk``, chain 7 on ``reg_clk``)
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - out, in
     - 1, 1
     - AXI4 read address handshake
   * - ``m_axi_araddr``
     - out
     - 32
     - Byte address of the first beat, a multiple of 8
   * - ``m_axi_arlen``
     - out
     - 8
     - Beats minus one, 0 to 7
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - in, out
     - 1, 1
     - AXI4 read data handshake
   * - ``m_axi_rdata``
     - in
     - 64
     - Read data, one command word a beat
   * - ``m_axi_rresp``
     - in
     - 2
     - Read response (0 OKAY, 1 EXOKAY, 2 SLVERR, 3 DECERR)
   * - ``m_axi_rlast``
     - in
     - 1
     - Last beat of a burst
   * - ``rast_req_valid``, ``rast_req_ready``
     - in, out
     - 1, 1
     - Tile request handshake
   * - ``rast_req_tile``
     - in
     - 8
     - Tile number, 0 to 159
   * - ``rast_rsp_valid``, ``rast_rsp_ready``
     - out, in
     - 1, 1
     - Response handshake
   * - ``rast_rsp_data``
     - out
     - 32
     - List entry: byte address of a primitive's first command word
   * - ``rast_rsp_last``
     - out
     - 1
     - Last response of the tile
   * - ``rast_rsp_empty``
     - out
     - 1
     - The tile has no entries; ``rast_rsp_data`` is zero
   * - ``rast_release``
     - in
     - 1
     - One-cycle strobe that ends the frame being read
   * - ``rast_slot_valid``
     - out
     - 1
     - A frame can be read
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - Register request and acknowledge, four-phase
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - Byte address of the register
   * - ``reg_wdata``, ``reg_rdata``
     - in, out
     - 32, 32
     - Write data and read data

AXI4 has no ARID, ARSIZE or ARBURST here. Every burst is an INCR burst of 8-byte beats with one ID, so the beats return in request order.

Display list
------------

A display list is a sequence of 64-bit command words in memory. It starts at the word that ``LIST_BASE`` addresses when software writes ``START``. Bits [63:60] of a command's first word hold its opcode.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Words
     - Fields
   * - 1
     - STATE
     - 1
     - Scissor rectangle in pixels, inclusive: x min [10:0], y min [24:16], x max [42:32], y max [56:48]
   * - 2
     - TRIANGLE
     - 4
     - Vertex i in word i (i = 0, 1, 2): x [15:0], y [31:16]. The rest of the words is left for the rasterizer
   * - 3
     - RECT
     - 2
     - Corner 0 in word 0 and corner 1 in word 1: x [15:0], y [31:16]
   * - 4
     - JUMP
     - 1
     - Target byte address [31:3]; the list continues there
   * - 5
     - CALL
     - 1
     - Target byte address [31:3]; the address of the next word is pushed on the return stack
   * - 6
     - RETURN
     - 1
     - The list continues at the address popped from the return stack
   * - 7
     - END
     - 1
     - Closes the frame and stops the fetch

Any other opcode (0 and 8 to 15) latches the fault ``OPCODE``. Fields that the table doesn't name are ignored. Only the first word of a TRIANGLE or RECT carries an opcode. The return stack holds 8 addresses. A ninth CALL latches ``OVERFLOW``, and a RETURN with an empty stack latches ``UNDERFLOW``. START sets the scissor to the whole panel (0, 0, 1279, 479). Only START and a core reset empty the stack, so the depth in ``STATUS`` stays after END and after a fault. A STATE command applies to every primitive after it.

Coordinates are 12.4 fixed point in two's complement, so x and y run from -2048 to 2047.9375 pixels. The panel is 1280 x 480 pixels, divided into 20 columns and 8 rows of tiles. Tile t = 20 r + c covers pixels 64 c to 64 c + 63 in x and 64 r to 64 r + 63 in y. The last row is 32 pixels tall.

Tile coverage
~~~~~~~~~~~~~

All arithmetic below is exact, on integers in units of 1/16 pixel. ``floor`` rounds toward minus infinity.

1. Bounding box. For a TRIANGLE, xmin and xmax are the least and greatest of x0, x1 and x2, and the same for y. For a RECT, they are taken over its two corners.
2. Pixel box. px0 = floor(xmin / 16), px1 = floor(xmax / 16), py0 = floor(ymin / 16), py1 = floor(ymax / 16).
3. Clip. px0 is raised to the scissor's x min and to 0, and px1 is lowered to the scissor's x max and to 1279. The same applies to y with 479. If px0 > px1 or py0 > py1, the primitive covers no tile.
4. Tile range. Columns floor(px0 / 64) to floor(px1 / 64), rows floor(py0 / 64) to floor(py1 / 64). A RECT covers every tile in this range.
5. Edges of a TRIANGLE. For edge k from vertex k to vertex k+1 (mod 3): A_k = y_k - y_k+1, B_k = x_k+1 - x_k, C_k = x_k y_k+1 - x_k+1 y_k. D = C_0 + C_1 + C_2 is twice the signed area. If D = 0, the triangle covers no tile. If D < 0, A, B and C of all three edges are negated.
6. Edge test. A tile (c, r) in the range is covered when, for each edge, E_k = A_k x + B_k y + C_k >= 0 at the tile corner x = 1024 (c + [A_k > 0]), y = 1024 (r + [B_k > 0]). The corner is the one nearest the inside of the edge ([P] is 1 when P holds, else 0). The test is conservative, so a tile that a triangle only nearly touches can receive its entry.

Every TRIANGLE and RECT decoded without an AXI error, covered or not, counts in ``PRIMS``.

List order
~~~~~~~~~~

A primitive's entry is the byte address of its first command word. Each tile's list holds the entries of the primitives that cover it, in display-list order, each once. A primitive that the list executes more than once, as in a subroutine called twice, is appended each time. The rasterizer receives them in that order, with bits [2:0] zero.

Binning
~~~~~~~

The block has ``LANES`` binning lanes, 4 or 8 (see Build options), and lane l serves the tile columns c with c mod ``LANES`` = l. A primitive is binned in windows of ``LANES`` tile columns, one window a cycle. In each row of its tile range, top row first, the first window starts at the range's first column, and each later window starts ``LANES`` columns to the right, until the range's last column is passed. Every tile of a window that the primitive covers receives its entry in the same cycle, so each lane makes at most one append a cycle and the block at most ``LANES``.

A primitive up to ``LANES`` tiles wide therefore takes one window a row, and a row of eight tiles takes two cycles at 4 lanes and one at 8. Every window of the tile range is binned, including a window of a TRIANGLE in which no tile passes the edge test. A primitive whose tile range is empty, and a TRIANGLE with D = 0, take no window.

The entries of one primitive reach its tiles window by window in this order. The order shows in ``APPENDS`` and the free counts while a list runs, and in which tiles already hold the entry when the stall holds a primitive part way.

Frames
------

A frame is everything between START and END. At END the block closes the frame into one of two frame slots, which take frames in turn (frame n goes to slot n mod 2). Here n counts the frames closed since the core reset, and writing ``FRAMES`` does not change it. When that slot still holds an unreleased frame, END waits until the rasterizer releases it. Closing takes 160 cycles or a few more, after which ``FRAMES`` counts the frame and the frame can be read. ``STATUS.BUSY`` falls once the frame is closed and the bursts in flight have returned. A frame can be read while the next one is binned.

START is taken only when ``STATUS.BUSY`` is 0 and ``FAULT`` is zero. A START at any other time is ignored. Tiles that a faulted frame had already binned keep their entries, and a later START adds to the same frame.

Rasterizer port
---------------

``rast_slot_valid`` is high while a closed frame waits to be read and no drain is running. The oldest such frame is the one that requests read. ``rast_req_ready`` is high when ``rast_slot_valid`` is high and no tile is being sent. It rises at the earliest in the cycle after a tile's last response.

A request is taken at a clock edge where ``rast_req_valid`` and ``rast_req_ready`` are both high. The block then sends the tile's entries, one per response handshake, and marks the last with ``rast_rsp_last``. A tile with no entries gets one response with ``rast_rsp_empty`` and ``rast_rsp_last`` high and ``rast_rsp_data`` zero. When the reader is idle and ``rast_rsp_ready`` is high, the first response handshake comes at most 5 cycles after the request handshake, and later entries follow one a cycle while ``rast_rsp_ready`` stays high. Entries also follow one a cycle from the first cycle in which ``rast_rsp_ready`` is high again. ``rast_rsp_valid``, ``rast_rsp_data``, ``rast_rsp_last`` and ``rast_rsp_empty`` hold while ``rast_rsp_ready`` is low. ``rast_rsp_data``, ``rast_rsp_last`` and ``rast_rsp_empty`` are zero while the core is in reset, and stay zero until the first response after it. A tile number above 159 gets an empty response.

The block frees a tile's list memory while it sends the tile. A tile requested a second time in the same frame therefore gets an empty response. Tiles can be requested in any order, and need not all be requested.

``rast_release`` ends the frame being read. ``rast_req_ready`` is low from the cycle after the strobe until the block has freed the lists of every tile that was not requested (the drain). A request taken on the same edge as the strobe belongs to the released frame and is answered in full. A strobe during a tile's response stream lets the stream finish first. A strobe while ``rast_slot_valid`` is low is ignored. After a taken strobe, ``rast_slot_valid`` stays low until the drain has ended, also while a stream finishes.

Register port
-------------

A register access is a four-phase handshake on ``reg_clk``. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` set, and hold them until ``reg_ack`` rises. For a read, ``reg_rdata`` is valid while ``reg_ack`` is high. You then lower ``reg_req``, and the block lowers ``reg_ack``. Raise the next request only after ``reg_ack`` has fallen. An access takes a few cycles of each clock, because the request and acknowledge cross between the clocks through two-flop synchronizers. Bits [1:0] of ``reg_addr`` are ignored. Bits that the map does not name read 0 and ignore writes. An address that the map doesn't list has no named bits and is still acknowledged.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CONTROL
     - W
     - 0
     - [0] START: writing 1 begins the display list at ``LIST_BASE``. Reads 0
   * - 0x04
     - STATUS
     - R
     - 0
     - [0] BUSY, [1] STALL, [2] FAULT (``FAULT`` is not zero), [6:4] slot 0 state, [10:8] slot 1 state, [15:12] return-stack depth
   * - 0x08
     - FAULT
     - R/W1C
     - 0
     - [0] OPCODE, [1] OVERFLOW, [2] UNDERFLOW, [3] AXI, [4] LISTS_FULL
   * - 0x0C
     - FAULT_PC
     - R
     - 0
     - [31:3] address of the command word whose decode fault set ``FAULT`` from zero
   * - 0x10
     - LIST_BASE
     - R/W
     - 0
     - [31:3] address of the first command word
   * - 0x14
     - THRESHOLD
     - R/W
     - 8
     - [6:0] free-chunk threshold
   * - 0x18
     - PRIMS
     - R/W
     - 0
     - [31:0] TRIANGLE and RECT commands decoded
   * - 0x1C
     - APPENDS
     - R/W
     - 0
     - [31:0] entries appended
   * - 0x20
     - FRAMES
     - R/W
     - 0
     - [31:0] frames closed
   * - 0x24
     - FREE_LOW
     - R
     - 64 each
     - free chunks of banks 0 to 3 in [6:0], [14:8], [22:16] and [30:24]
   * - 0x28
     - FREE_HIGH
     - R
     - 64 each
     - free chunks of banks 4 to 7, as FREE_LOW
   * - 0x2C
     - SPARE
     - R/W
     - 0
     - [7:0] spare control. In the B step [0] is RELEASE_STALL and [7] is STACK_FULL, which is W1C (see Steppings)

Slot states are 0 free, 1 closing, 2 ready, 3 reading and 4 draining. A slot is ready (2) from its close until the first request of its frame is taken, then reading (3) until the release. ``STATUS.BUSY`` is 1 from a taken START until END has closed the frame or a fault has stopped the list, and the bursts in flight have returned. When ``FAULT`` is cleared while commands decoded before the fault are still being carried out, ``STATUS.BUSY`` is 1 again until they end. The counters wrap.

List memory and the throttle
----------------------------

Each tile column c keeps its lists in bank c mod 8, which holds 64 chunks of 8 entries. A tile takes one chunk at its first entry and one more at its 7th, 15th, 23rd entry and so on, and gives them back when the rasterizer reads the tile or the drain frees it. ``FREE_LOW`` and ``FREE_HIGH`` show the free chunks of each bank.

Binning stalls while any bank's free count is at or below ``THRESHOLD``. The stall stops every append in every lane and the fetch of new bursts. At 4 lanes each lane writes two banks (lane l writes banks l and l + 4, one of them in a cycle), and the stall holds both. It does not stop END, the closing of a frame, the rasterizer's reads or the drain. A new ``THRESHOLD`` applies from the second cycle after the write. No bank's free count goes below ``THRESHOLD`` through appends, so ``THRESHOLD`` chunks of each bank stay free. A THRESHOLD of 64 or more stalls every append.

When an append waits on the stall and no frame is closing, waiting to be read, being read or being drained, no chunk can be freed. The block then latches ``LISTS_FULL`` and stops, as for any fault. A window of a primitive that has reached the binning lanes counts as a waiting append even when its edge test will pass no tile, because the lanes test it only after they take it. When the stall is up but no append waits, the fetch goes on, so that an END after the last append can still close the frame.

Faults
------

A fault sets its bit in ``FAULT`` and stops the list: the block fetches no more bursts and decodes no more commands. Commands decoded before a fault, END included, are still carried out in order. After ``LISTS_FULL`` they wait behind the held append until a lower ``THRESHOLD`` lets it in or a core reset clears them. The AXI fault is taken when decode reaches a word whose beat had SLVERR or DECERR, so an error on a word that is prefetched but never decoded (after a JUMP, CALL, RETURN or END) is ignored. A TRIANGLE or RECT with an error on any of its words is not binned. ``FAULT_PC`` loads the address of the faulting command word when ``FAULT`` changes from zero to not zero through a decode fault. Writing 1 to a ``FAULT`` bit clears it. After ``FAULT`` is cleared, a START begins a new list.

AXI4 read manager
-----------------

After START, JUMP, CALL or RETURN the first burst reads from the target word to the end of its 64-byte block, and every later burst reads a whole aligned block of 8 beats. So no burst crosses a 4 KB boundary. At most three bursts are outstanding, and a burst is requested only when the prefetch buffer has room for all its beats. ``m_axi_rready`` is high whenever the core is out of reset. Beats of bursts that were requested before a JUMP, CALL, RETURN, END or fault are taken and discarded, responses included. ``m_axi_araddr`` and ``m_axi_arlen`` hold while ``m_axi_arvalid`` waits for ``m_axi_arready``.

At one beat a cycle the block keeps up one TRIANGLE every four cycles for read latencies up to 12 cycles, counted from the address handshake to the first beat at the pins. Longer latencies lower the rate and delay the fall of ``STATUS.BUSY`` after END, but change nothing else.

Binning rate
------------

Binning keeps pace with the fetch while the primitives take on average no more windows than they have command words, which is four for a TRIANGLE and two for a RECT. Beyond that the lanes set the rate, at one window a cycle and at most ``LANES`` appends a cycle, and the fetch waits once the queues between decode and the lanes are full.

The testbench's workload run measures the append rate as ``appends_per_cycle`` over two append phases. A phase covers one block of 4 rows by 8 columns of tiles (rows 0 to 3 and columns 0 to 7, then rows 4 to 7 and columns 8 to 15), with its tiles first filled to random levels of 0 to 7 entries and the scissor set to the block. It then has 30 units, starting on a 64-byte boundary, each of two RECTs and a TRIANGLE that cover all 32 tiles of the block. A unit is 8 command words, one burst, and needs 96 appends, which is 24 windows at 4 lanes and 12 at 8, so the lanes set the rate. In each phase the measure counts the entries of the primitives whose first word lies from the first word of unit 8 up to, but not including, the first word of unit 29 (21 units, 2,016 entries), and the cycles between the ``m_axi_rdata`` handshakes of those two words. ``appends_per_cycle`` is the entries of both phases divided by the cycles of both phases, and is expected to equal ``LANES``. The required minimum of 4.0 therefore leaves no idle lane cycle at 4 lanes. The workload keeps ``SPARE`` at 0, so that the B step's release stall takes no cycle from it.

Collisions and ordering
-----------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Entries of one primitive to different tiles
     - Window by window, in the order of Binning. The tiles of one window receive the entry in the same cycle
   * - Allocation and free on one bank in one cycle
     - Both take effect. A chunk that the reader frees can be allocated again from the second cycle after it
   * - Software clears a ``FAULT`` bit that hardware sets in the same cycle
     - The bit stays set
   * - Software writes a counter that hardware increments in the same cycle
     - The written value is loaded and that cycle's increment is lost
   * - Software writes 1 to ``SPARE`` bit 7 at the edge at which the return stack sets it (B step)
     - STACK_FULL stays set
   * - Software writes ``SPARE`` bit 0 during a release stall (B step)
     - Only those of the stall's edges at which the bit is set are stalled
   * - ``rast_release`` during a tile's response stream
     - The stream finishes, then the drain runs
   * - A tile requested twice in one frame
     - The second request gets an empty response
   * - A request while no frame is ready
     - ``rast_req_ready`` is low, so it waits
   * - A request on the edge of the release strobe
     - Belongs to the released frame and is answered in full
   * - START while busy or while ``FAULT`` is not zero
     - Ignored
   * - JUMP, CALL or RETURN with bursts in flight
     - Their beats are discarded, and fetch restarts at the target
   * - END while both slots hold unreleased frames
     - END waits for the slot of its frame to be released and drained
   * - ``THRESHOLD`` written while the stall is up
     - The new value applies from the second cycle after the write
   * - Two register requests
     - Cannot overlap, since the handshake is four-phase

Resets
------

``core_rst_n`` resets the whole core: the fetch, the tile lists (every chunk free, both slots free), the registers, and the core side of the register port. ``core_rst_n`` is also the reset (ARESETn) of the AXI4 link, so the memory fabric's port must be reset with it. ``reg_rst_n`` resets only the register-port front end. Each reset is released through a two-flop synchronizer in its own domain, so the block acts on its first clock edge two cycles after the reset pin rises.

While the core is in reset, ``m_axi_arvalid``, ``m_axi_rready``, ``rast_req_ready``, ``rast_rsp_valid`` and ``rast_slot_valid`` are low, and the register port raises no new acknowledge, so no port accepts a transfer. While the register-port domain is in reset, ``reg_ack`` is low.

A reset of one domain alone leaves the other running:

- ``core_rst_n`` alone. The core takes no register request until 15 cycles after its reset ends, so that an acknowledge still crossing from before the reset has settled. A request pending across the reset is then carried out on the reset values and acknowledged. A request that the core took just before the reset can be acknowledged with the data that it read then, and a write taken just before the reset is carried out again after it. An acknowledge already in the synchronizer can still raise ``reg_ack`` on one of the first two ``reg_clk`` edges after the core reset is asserted, and on no later edge while the core is in reset. An access made in the first cycle after the reset waits for the core and then completes normally.
- ``reg_rst_n`` alone. The core keeps binning and reading. A request that has reached the core's synchronizer is carried out whole, with the address and data that it was raised with, but gets no acknowledge. An earlier request is dropped. A request that you still hold raised when the reset ends is taken as a new request, so a write can then be carried out twice. After the reset, the first request completes normally.

Steppings
---------

The block is delivered in two steppings. The A step is the block as described above. The B step goes with the next rasterizer revision and is made from the A step's layout by a metal-only change, so every layer through li1 is the same in both. It differs from the A step in two bits of ``SPARE`` and nowhere else: the ports, the register map, the reset values and the port timing are the same.

.. list-table::
   :header-rows: 1

   * - ``SPARE`` bits
     - A step
     - B step
   * - [0]
     - R/W, no function
     - RELEASE_STALL, R/W: release strobes stall binning
   * - [6:1]
     - R/W, no function
     - R/W, no function
   * - [7]
     - R/W, no function
     - STACK_FULL, R/W1C: set when the return stack fills

Release stall
~~~~~~~~~~~~~

With RELEASE_STALL set, every ``rast_release`` strobe stalls binning for three cycles. No append is made and no window is stepped at the edge that samples the strobe and at the two edges after it, and binning resumes at the third edge after the strobe. Only those of the three edges at which RELEASE_STALL is set are stalled, so setting or clearing the bit during a stall acts on the edges that remain. Every strobe stalls, including one that the block ignores because ``rast_slot_valid`` is low. With RELEASE_STALL clear, the B step bins exactly as the A step.

The release stall holds the same work as the throttle, that is the appends of every lane and the traverse step. It does not stop the fetch, it does not show in ``STATUS.STALL``, and an append that waits on it does not count as waiting for ``LISTS_FULL``. All three follow the banks' free counts alone. A release that leaves no frame busy while an append waits on the release stall therefore raises no ``LISTS_FULL``. Each strobe during binning costs up to three cycles of appends, so strobes lower the append rate below that of Binning rate.

Stack flag
~~~~~~~~~~

STACK_FULL is set when a CALL fills the return stack with its eighth address, at the same edge at which the depth in ``STATUS`` changes to 8. It stays set until software writes ``SPARE`` with bit 7 set. A write with bit 7 clear leaves the flag as it is, and every write loads bits [6:0]. When the core takes a write of 1 to bit 7 at the same edge at which the flag is set, the flag stays set. A ninth CALL, which latches ``OVERFLOW``, leaves the flag as it is, and so do RETURN, START and faults. A read of ``SPARE`` returns the flag in bit 7.

Each reset alone acts on ``SPARE`` as follows:

- ``core_rst_n`` alone clears ``SPARE``, STACK_FULL and RELEASE_STALL included, and empties the return stack. A strobe before or during the reset stalls nothing after it, and release strobes stall binning again only once software has set RELEASE_STALL.
- ``reg_rst_n`` alone leaves ``SPARE`` as it is. While the register port is in reset, the return stack can still set STACK_FULL and the release stall goes on. A write to ``SPARE`` that is carried out across the reset (see Resets) acts as any other, so a 1 in bit 7 clears STACK_FULL.

Telling the steppings apart
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block has no identification register. With no list running (``STATUS.BUSY`` is 0), write 0x80 to ``SPARE`` and read it back. The A step returns 0x80, and the B step returns 0x00, because the write clears STACK_FULL and no CALL can set it while no list runs. Then write ``SPARE`` again with bit 7 clear. Note that the test clears a STACK_FULL that was set, so read ``SPARE`` first if you need the flag.

Build options
-------------

The lane count is set when the block is built, by the macro ``DLP_LANES``, which must be defined the same for every file of the block and of the testbench. Only 4 and 8 are accepted, and any other value stops elaboration.

.. list-table::
   :header-rows: 1

   * - Macro
     - Values
     - Default
     - Effect
   * - ``DLP_LANES``
     - 4, 8
     - 4
     - Binning lanes: window width, appends a cycle and the expected ``appends_per_cycle``

The ports, registers, reset values, banks, chunks and list format are the same at both values.

Test mode
---------

With ``scan_mode`` high the reset synchronizers are bypassed, so the reset pins act directly. ``scan_en`` shifts the chains and opens every clock gate. In functional operation both are 0.
