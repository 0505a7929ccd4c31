p2: placement after the lane, APPENDS and setup fixes
=====================================================

``make place`` on commit 95a3561, which adds the window register in each lane, registered append strobes and the two-stage setup multipliers to p1's RTL. Timing here uses placement parasitics, not a global route, so it reads better than p1's global-route figures by about the difference that p1 showed between the two (WNS -4.16 against -7.93 ns on the same database). 4 threads for the report.

.. code-block:: text

   worst slack max -4.594
   tns max -1046.987

.. list-table::
   :header-rows: 1

   * - Class
     - p1, placement parasitics
     - p2, placement parasitics
   * - Whole design
     - -4.156
     - -4.594
   * - Throttle loop through the hub
     - 
     - +1.151
   * - Throttle loop to the bank chip selects
     - 
     - +3.232
   * - Half-cycle read of the banks
     - 
     - -1.805
   * - Half-cycle read of the pointer SRAM
     - 
     - +2.604
   * - Setup multipliers and issue
     - -0.96 (multiply)
     - -0.534 (issue to the token pipeline; the multiply meets)
   * - Edge tests in the lanes
     - -0.66 to -1.0
     - +3.312
   * - Rasterizer inputs
     - 
     - -0.692

The new worst path runs from the reader's pointer registers, through 8.5 ns of the reader's free logic, across the field into a free map's next flag:

.. code-block:: text

   1.637    1.637 v u_reader/pointer_q[6]$_DFFE_PP_/Q (sky130_fd_sc_hd__sedfxtp_4)
   ...
   0.501    8.551 ^ u_reader/_4107_/Y (sky130_fd_sc_hd__a21oi_4)
   0.450    9.001 ^ g_lane[6].u_freemap/load_slew3606/X (sky130_fd_sc_hd__buf_4)
   ...
          -4.594   slack (VIOLATED)

Each free is now registered where it reaches its free map (commit 3dc631d), since returning a chunk a cycle later only delays its reuse. The rasterizer input path runs from ``rast_rsp_ready`` through the end-of-stream test into ``rast_req_ready``'s flop, and the bank read path is being moved beside each bank.

The hub-to-endpoint report (``make hub-report``) on this database:

.. code-block:: text

   hub_report: 8 clock-gate enables, worst 2.693 ns (limit 3.0)
   hub_report: 1563 other endpoints, worst 5.028 ns (limit 4.6)
   Error: hub_report.tcl, 63 hub_report: 76 endpoints over their limit

The 76 are free-map map, count and candidate flops, whose allocation select fans out to 78 flops after the wire from the hub. On p1's database the same report also failed the APPENDS counter, at 10.8 ns, which is how the check was first seen to fail.

Not run: global route, clock tree, hold, routing.
