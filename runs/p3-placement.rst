p3: placement with registered frees and the request-ready fix
=============================================================

``make place`` on commit 5db2893, which adds to p2 the registered frees at each free map and keeps ``rast_rsp_ready`` off ``rast_req_ready``'s flop. Timing uses placement parasitics at ss_100C_1v60 with maximum RC and ideal clocks, as in p2.

.. code-block:: text

   worst slack max -2.593
   tns max -1092.041

.. list-table::
   :header-rows: 1

   * - Class
     - p2
     - p3
   * - Whole design
     - -4.594 (reader to free map)
     - -2.593 (prefetch buffer read into decode)
   * - Throttle loop through the hub
     - +1.151
     - +1.838
   * - Throttle loop to the bank chip selects
     - +3.232
     - +3.240
   * - Half-cycle read of the banks
     - -1.805
     - -2.060
   * - Half-cycle read of the pointer SRAM
     - +2.604
     - +1.207
   * - Setup issue into the token pipeline (``u_setup/queue_read`` to ``u_setup/token[43]``)
     - -0.534
     - -1.035
   * - Edge tests in the lanes
     - +3.312
     - +2.084
   * - Rasterizer inputs
     - -0.692 (``rast_rsp_ready``)
     - -1.848 (``rast_req_valid`` to ``u_reader/rast_req_ready``)
   * - AXI4 inputs and outputs
     - +2.774, +3.552
     - +2.056, +3.219
   * - Register port
     - +14.943
     - +14.814

The free path from the reader no longer limits. The worst path is now the prefetch buffer's read, from ``u_fetch/read_ptr[0]`` through the 24-entry word multiplexer into decode's vertex registers (``u_decode/vertex1[2]``), at -2.593 ns. What remains besides it:

- The banks' next-address multiplexers stay where global placement leaves the rest of the reader, while the flow moves each bank's address and capture flops beside the bank, so the half-cycle path crosses the field and back. A trial that put each bank's read logic in a module of its own and moved all 174 of its cells beside the bank gave +2.65 ns with placement parasitics, but -1.51 ns and new paths of about -18 ns after a global route, from a detour of the read-data nets that was not explained in the time available. It was not committed. The next attempt moves only the multiplexer with the flops, or spreads the group along the bank's pins.
- ``rast_req_valid`` reaches the ready flop through the request handshake. The reader's ready flop must sit beside the rasterizer pins, which the flow does not yet ask for.
- Setup's issue logic (clip and empty test) feeds the token pipeline's enables in one cycle.

The hub-to-endpoint report:

.. code-block:: text

   hub_report: 8 clock-gate enables, worst 2.853 ns (limit 3.0)
   hub_report: 1563 other endpoints, worst 4.947 ns (limit 4.6)
   Error: hub_report.tcl, 63 hub_report: 58 endpoints over their limit

All 58 are free-map flops behind the allocation select.

Not run: global route, clock tree, hold, the fast corner, routing.
