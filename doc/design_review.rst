Design review
=============

The plan was reviewed twice against the requirements. Every finding below showed a failing case. The table gives the fix now in the design and the testbench run (``test=NAME``) or flow report that covers it. Where that test or report does not exist yet, the last column says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A separate link word in each chunk costs a second port-0 write. Full-coverage RECTs gave 7 appends in 8 lane-cycles, and a mixed fill history 3.9 appends a cycle against 4.0.
     - high
     - 8-entry chunks whose next-chunk number rides in bits [2:0] of entries 6 and 7. The next chunk is taken at the seventh entry.
     - ``test=workload`` (appends_per_cycle with random fill levels), ``test=lists`` (tiles of 7, 8, 9 and 15 entries)
   * - 2
     - The throttle also held END. At THRESHOLD 0 or 4, with no slot ready and the frame's last append taking a bank's last chunk, the frame could not close and was lost.
     - high
     - The stall holds only appends, the traverse step and the fetch. END, the pointer copy and the lane clear pass it. LISTS_FULL needs an append that waits while no slot can free a chunk.
     - ``test=lists`` (THRESHOLD 0 and a middle value), ``test=exhaustion`` (last append on the threshold), both Murphi models
   * - 3
     - The B-step release stall missed setup at the slow corner by 0.2 to 1.9 ns. The budget left out the clock gate's setup, its early clock and OCV, and the new wire could only be driven by small spare cells.
     - high
     - The ``rast_release`` port register sits beside the stall hub and serves as release_d1. The hub's final OR has a tied-off spare input. Hub to clock-gate enable is held to 3.0 ns at the slow corner.
     - ``make hub-report`` on the placed design (runs p2, p3 and p8: 2.334 ns to the gates in p8). The B-step sign-off run does not exist yet, and the clock tree of r1 clocks the gates about 2 ns before the registers, which the budget does not allow for (listed).
   * - 4
     - Insertion delay of 3.4 to 4.3 ns at the far corners, against 3.5 ns, from a clock pin on the west edge.
     - high
     - Clock pin at mid-height on the west edge, scripted clkbuf_16 trunk on met5 and met4 along the gap between the bank rows, AXI pins within 1.5 mm of the west end, rasterizer pins near the clock's height.
     - The clock-tree stage reports latency at each corner after each build (r1: 3.671 ns at ss with placement parasitics, over the limit and listed), and sign-off's clocks check on the routed design (r1: mean arrival 3.172 ns at the port registers).
   * - 5
     - With a request register the first entry took six cycles.
     - medium
     - No request register. The request drives the pointer SRAM's read address and chip select, and the pointer SRAM sits beside the rasterizer pins.
     - ``test=frames`` and every run with reads: an assertion of at most 5 cycles on each idle request
   * - 6
     - ECO flops on the nearest clock leaf could sit behind a stall clock gate, so release_d1 and release_d2 never load and change 1 stalls one cycle instead of three. A gated spare register would lose stack_fill.
     - medium
     - New flops join only ungated leaves. The A step's release port register is release_d1. The spare register is ungated, with a hold mux on each bit.
     - ``test=b_step`` on the patched RTL (the stall measured to the cycle: three cycles with SPARE bit 0 set, none with it clear), which fails on the A-step RTL. The B step's gate-level run and equivalence need a B netlist from a routed 4-lane A step, which does not exist yet.
   * - 7
     - The fetch kept one triangle per four cycles only to about 13 cycles of read latency, not 16.
     - medium
     - Supported latency stated as 12 cycles at the pins. The issue decision counts the word that decode takes in the same cycle, and beats land straight in their buffer entry.
     - ``test=workload`` at 12 cycles (triangle_cycles), ``test=commands`` at 16 cycles
   * - 8
     - Change 2's first equation cleared the flag when the eighth CALL met a write of one in the same cycle.
     - medium
     - ``stack_fill | (bit7 & ~(write_spare & wdata[7]))``.
     - ``test=b_step``, case ``collision``: writes of one to bit 7 one edge before, on and one edge after the edge at which the stack fills. With the first equation it fails (SPARE reads 0x2A, expected 0xAA).
   * - 9
     - A plain 212 um spare grid missed some 80 to 100 um channels, left capture flops 341 um from a group, and gave only 2.09% of cell area.
     - medium
     - Spare groups placed by region: channel centre lines, two columns in each street, along the row gap, and the grid elsewhere.
     - The floorplan check's spare figures (distance and area) on the placed design
   * - 10
     - With the banks at R90 their met4 supply strips run parallel to met5, so a regular met5 pitch leaves a row of banks unconnected. The SRAMs add 8 mW each at sign-off.
     - medium
     - A met5 macro grid strap for each rail over each short-edge strip pair. The grid is sized for about 145 mW.
     - Sign-off grid, macros and ir checks in run r1 pass: static drop 0.97% on VPWR and 0.94% on VGND against 3%, at 199 mW.
   * - 11
     - Taps were left out of the 46% utilization, and the read-address pins addr1[8:7] sit on the port-0 edge.
     - low
     - Core sized with taps. Routing room kept at the short edges.
     - The floorplan check's utilization figure; placement congestion report

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A frame whose last append reaches the threshold before its END has been fetched hangs. The stall stops the fetch, END never arrives, and LISTS_FULL is not latched because no append waits.
     - high
     - A registered restart condition lets the fetch run on while the stall is up and no append waits.
     - ``test=exhaustion`` (END behind a JUMP with slow memory)
   * - R2
     - An AXI error on a prefetched word that is never executed, for example past a JUMP at the end of a mapped region, faulted a legal list.
     - medium
     - Each buffered word keeps an error bit, and the fault is taken only when decode consumes that word.
     - ``test=faults``
   * - R3
     - The B-step release path was prepared only to the lane clock gates. Through the far fetch endpoint it would miss setup by about 1.4 ns, with no way to repair it in a metal-only change.
     - high
     - The hub's spare input reaches only the lanes, the banks, the allocation and the traverse step. The fetch and LISTS_FULL take the banks' flags before the spare input.
     - ``make hub-report`` (``scripts/hub_report.tcl``): the stall from the hub's output to every endpoint, 3.0 ns to a clock gate's enable and 4.6 ns elsewhere. It fails on the placed design today, on free-map flops up to 0.43 ns over (runs p2 and p3).
   * - R4
     - A request taken in the cycle after the release strobe was looked up in the released slot, so the reader walked freed chunks.
     - high
     - ``rast_req_ready`` falls in the cycle after the strobe, taken from the pin, and stays low until the drain ends. A request on the strobe's own edge belongs to the released slot.
     - ``test=frames``
   * - R5
     - In the B step the release stall could latch a false LISTS_FULL once the released slot was free.
     - medium
     - LISTS_FULL comes from the banks' flags alone, never from the spare input.
     - ``test=b_step``, case ``stall``: a release strobe with no frame busy while an append waits raises no LISTS_FULL. With LISTS_FULL taken from the hub output the case fails. A release with nothing to drain cannot show the fault in this RTL, because the drain keeps the slot busy through the stall.
   * - R6
     - A register-port reset in the cycle in which the core takes a write cleared the holding registers, so the core wrote zero or mixed data.
     - medium
     - The holding registers have no reset and load only when a new request starts.
     - ``test=resets``

Review of the lane count
------------------------

The change to a lane count of 4 or 8 was reviewed against the requirements and the changed plan before the RTL was frozen at 4 lanes.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A keep attribute on the street copies of traverse's window register does not reach the flops through read_slang, so synthesis merges the copies back into one register, and its buses pull the lanes of both streets together again.
     - medium
     - Each copy holds on its own valid bit, so the copies are no longer equal registers.
     - ``make street-copies`` on the synthesized netlist (every window flop present once for each street), and ``make street-copies-bad``, which must fail on a netlist with the copies merged
   * - L2
     - Whether LISTS_FULL is raised at the threshold depends on the lane count. At 4 lanes a row of eight tiles takes two windows, and when the stall rises between them the second window waits with no slot busy, which raises LISTS_FULL. At 8 lanes the same row is one window and the frame closes.
     - medium
     - The specification states that the stall acts on windows and that a waiting window counts as a waiting append, and the reference model follows ``LANES``.
     - ``test=lanes`` (stall between the windows of a row, on either bank of a lane), run at 4 lanes in ``make bench`` and at 8 lanes in ``make bench-lanes8``
   * - L3
     - The plan said that the fetch stops once a fetched primitive reaches the lanes and waits. Read literally, a primitive P1 that takes a bank to the threshold, with P2 and END behind it, could leave END unfetched. The RTL holds traverse with ``win_valid & stall``, so an empty output register still loads P2's first window, P2 counts as waiting, and LISTS_FULL follows when no slot can free a chunk. The RTL was right and the plan's wording was not.
     - medium
     - The plan now says that a primitive counts as waiting once its first window is in traverse's output register.
     - ``test=lanes`` (P1 to the threshold with P2 and END behind it) and ``test=exhaustion``
   * - L4
     - At 4 lanes only full windows give 4.0 appends a cycle. A primitive of w tile columns gives w appends in ceil(w / 4) cycles a row, so any workload with partial windows measures below the locked minimum of 4.0.
     - medium
     - The specification defines the workload's append phases with RECTs and TRIANGLEs that cover every tile of a block 8 columns wide, so every window is full.
     - ``test=workload`` (``appends_per_cycle`` must round to at least 4.0 at 4 lanes)
   * - L5
     - In the B step, a release strobe with SPARE bit 0 set stalls binning for three cycles. If a strobe falls inside the measured phase, the append rate drops below 4.0.
     - medium
     - The workload keeps SPARE bit 0 clear, and the B-step specification says that the release stall's cycles lower the append rate.
     - B-step bench run (``test=b_step``) for the stall itself, and ``test=workload`` on the B-step configuration
   * - L6
     - "Binning keeps pace on average" did not say over how many primitives the average may be taken.
     - low
     - The plan now says that the two queues hold only four primitives, so the average must hold over every short run of primitives.
     - ``test=lanes`` (streams of RECTs and thin TRIANGLEs at and above ``LANES`` columns)
   * - L7
     - The plan counted 570 free-map flops. The eight free maps hold 616.
     - low
     - The plan's size was corrected from the synthesized netlists of both lane counts.
     - Run s1 (``scripts/size_report.tcl``)
   * - L8
     - The plan's outline figures (3,140 x 2,190 um) did not match the outline that 46% utilization gives.
     - low
     - The outline is restated from the measured cell area at RTL freeze: a core of 3,113 x 2,228 um and a die of 3,133 x 2,249 um.
     - Run s1, and the floorplan stage's log
   * - L9
     - The plan gave every bank the same orientation, while the floorplan mirrors banks so that their port-0 edges face each other across a street.
     - low
     - The plan gives each bank's orientation (R90, MXR90, MYR90 and R270).
     - The floorplan stage's log, and ``make check-floorplan``
