Runs p17a to p17d: the reader's port logic beside the rasterizer pins
=====================================================================

The worst setup paths of n4 before its ECO were rasterizer input paths that crossed the die twice (``n4-route.rst``, section "Setup before the ECO"): ``rast_rsp_ready`` ran from the east pins to the reader's output queue and its gates in the row gap at x 1,435 um, and back to the streaming flop at x 3,072 um. The plan puts the reader beside the pointer SRAM and the rasterizer pins; the placement stage moved only the request handshake there (10 cells). These runs move the reader's port logic instead, and were judged at placement, after the clock tree and at global route. Each ran from the power-grid database of this session's clean build (commit 8645d8d for the stages before placement) on 7 threads, with ``flow/place.tcl`` changed as described; the other stages are those of 8645d8d.

What is moved
-------------

A forward walk from the rasterizer inputs (``rast_req_valid``, ``rast_req_tile[*]``, ``rast_rsp_ready``, ``rast_release``) through logic, ten levels deep, finds the reader flops that an input reaches before any other register: 112 of them (the request handshake, ``bank_q``, ``seen_q``, ``request_tile``, ``request_event``, ``ptr_read_q``, the three-entry output queue and its valid bits). The gates on those walks that lead to one of the flops (750, among them the port buffers, the 160-input ``served`` multiplexer that ``rast_req_tile`` selects, and the queue's input multiplexers that ``rast_rsp_ready`` selects) move with them, and so does the logic in front of the flops that serves only the group, three levels deep.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - What moved, and where
     - Setup WNS at ss, placement parasitics after scan stitching
     - After the clock tree (before and after its repair)
     - Global route (100 rip-up rounds)
   * - n6 (reference, 8645d8d)
     - the 10 handshake cells, to 60 um west of the ``rast_req_valid`` pin
     - -0.055 ns
     - -0.393 ns, +0.027 ns
     - 0 tracks of overflow, demand 721,783; -0.360 ns on its wires, -1.017 ns after the diodes (the same figures as it100)
   * - p17a
     - the 112 flops and their three-level cone (484 cells), to one spot at x 3,052 um, y 1,105 um
     - -4.249 ns: ``rast_rsp_ready`` through seven wire buffers to ``input80`` and ``u_reader/_3102_`` still in the gap, then fifteen buffers back to ``u_reader/rast_rsp_last``
     - -4.601 ns before repair; stopped
     - not run
   * - p17b
     - the flops, the 750 gates and the cone (873 cells), to the same spot
     - -2.074 ns: ``rast_req_tile[0]`` through the ``served`` multiplexer's chain of twelve nand gates to ``seen_q``, all near each other
     - -1.949 ns, -0.103 ns
     - 11,226 tracks of overflow (met2 5,442), packed in the 86 um strip between the pointer SRAM and the core's east edge, where the spot lay
   * - p17c
     - the 873 cells into a box of 146 um a side at 35% density, keeping their order from global placement, below the pointer SRAM (x 2,956 to 3,102 um, y 840 to 986 um)
     - +0.313 ns (reg_clk and core_clk met)
     - +0.256 ns, +0.274 ns
     - 63 tracks of overflow after 2,559 s, demand 820,542: one or two tracks a cell at the SRAMs' edges (y 745 um, x 1,180 um) and in the gap, none at the box; the router stopped raising overflow (GRT-0230)
   * - p17d
     - as p17c, with the walks also started from the 160 ``served`` flops, so that the drain scan's multiplexer over them moves too (``READER_PORT_BOX=2``): 1,233 cells into a box of 160 um a side (x 2,942 to 3,102 um, y 826 to 986 um)
     - +0.494 ns
     - +0.138 ns, +0.111 ns
     - 703 tracks of overflow after 2,583 s, demand 830,921, most of it at the box (met2 and met3 at x 3,070 to 3,105 um, y 814 to 876 um, up to 26 tracks used of 15)

The box cured the timing that it was made for: the rasterizer input paths no longer appear among the worst, and setup after the tree is 0.25 ns better than the reference. Its global route did not converge. The overflow is not at the box (the congestion map shows the east band below the pointer SRAM light), but scattered over the SRAM edges where the reference's route also had its last tracks (n4's 30-round route, ``n4-route.rst``), and the router's demand rose by 98,759 units (14%). Half-perimeter wire length after detailed placement rose from 3,817 mm to 4,022 mm (a scratch script over both databases' nets, not committed). Nets of the same name account for 34 mm of it: each of the 160 ``served`` nets grew by about 400 um (64 mm together), since the ``served`` flops (centroid x 2,873 um, y 717 um on both placements) now feed the moved multiplexer in the east and still feed the drain scan's multiplexer in the gap. The rest is in repair buffers, whose nets differ by name: the placement stage's repair buffered 2,676 nets against 2,267, with 1,042 mm of wire against 872 mm. The output queue, whose 29 data inputs come from the capture multiplexer in the gap, moved from x 1,316 um to x 2,964 um.

The change stands in ``flow/place.tcl`` behind ``READER_PORT_BOX=1`` (p17c) and ``READER_PORT_BOX=2`` (p17d), off by default, since with it ``make signoff`` would stop at the global route's overflow check. Moving the drain scan's multiplexer as well (p17d) made it worse: the box then held 1,233 cells, and the route overflowed there by up to 11 tracks a cell, where p17c's box had none. So the drain scan's multiplexer stays in the gap, and p17c stands as the best of these placements. Open: find which moved nets the placement repair buffered in p17c, and route a placement of this kind once its global route has no overflow.

Pictures of the global route's use of all layers (white to red as use rises to capacity, magenta where a layer overflows): ``p17b-congestion.png``, ``p17c-congestion.png`` and ``p17d-congestion.png``.
