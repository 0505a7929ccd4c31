f2: surviving mutants, the four-state check and the scan shift script
=====================================================================

The mutant check was run again on the RTL of commit 14d3503, from both draws:
``signoff run signoff/dlp_top.toml --only mutants`` and the same with ``--seed 2``.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 399 s
         note: survivor 13 (all): rtl/dlp_sync.sv:13: u_regport.u_ack_sync.stage1 is never reset
         note: survivor 24 (all): rtl/dlp_lane.sv:114: g_lane[5].u_lane.g_edge[0].step[9] stuck at 1 in
               'window_wrap ? (step <<< 3) : '0', in the logic of g_lane[5].u_lane.g_edge[0].wrap_part
         note: survivor 90 (control): rtl/dlp_setup.sv:482: u_setup.advance stuck at 1 ...
   PASS  mutants      2 of 2 items passed, 468 s                                  (--seed 2)
         note: survivor 30 (all): rtl/dlp_lane.sv:136: g_lane[5].u_lane.entry_q[31] stuck at 0
         note: survivor 91 (control): rtl/dlp_lane.sv:74: g_lane[4].u_lane.window_q is never reset
         note: survivor 108 (control): rtl/dlp_stall_hub.sv:44: u_stall_hub.stall_fetch stuck at 0

Survivors 13 and 90 are the ones explained in f1. Survivors 30 and 108 are f1's 29 and 107 under new numbers.

New cases
---------

Three directed cases were added to the testbench. Each was checked against a copy of the RTL carrying the mutant by hand, and each fails there.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Cause of survival
     - Case
     - Result with the mutant
   * - 24
     - The wrong bit adds 512 to lane 5's edge sum only when its column is reached by wrapping (a window starting at column 6 or 7), so it shows only when that sum lies just below zero
     - ``commands``: for each lane 0 to 6, a TRIANGLE whose vertex 0 lies in column 7 and whose nearly level edge gives exactly -1, and in a second frame exactly 0, at the tested corner of the lane's wrapped column (8 + lane). Every rotation and both windings are used, so the edge appears as each of the three edges.
     - APPENDS reads fe5 against fe3, and tile 113 gets an extra entry
   * - 30
     - No list was placed at or above 0x8000_0000
     - ``commands``: a list at 0xC000_4A08 with a RECT over the whole panel, a CALL to a list below 0x8000_0000 and a JUMP to 0x8000_0040
     - Entries such as c0004a08 arrive as 40004a08
   * - 108
     - The fetch also stops once its prefetch buffer is full, so the extra bursts were never counted
     - ``lists``: with a frame held, THRESHOLD is set to bank 0's free count (54), so the stall is up before START. The fetch runs through 12 STATEs and must stop at the first TRIANGLE's append. Beats arrive with 75% gaps, so decode frees buffer room slowly. From 30 to 830 cycles after the first TRIANGLE has arrived, no burst may be requested.
     - 3 bursts requested while an append waited

All ten runs pass, on the RTL of commit 14d3503 and on that of bce1543 (the fetch's head register). Together they take 15.5 s of run time (``commands`` 3.0 s, ``lists`` 3.6 s).

Survivor 91 is new in the second draw and has no case yet. The lane's flops sit behind its clock gate, which is open during a reset, so ``window_q`` is cleared by the reset's own clock edges. It can only show with ``scan_mode`` high, where the reset pin acts directly, if a core reset pulse holds no core clock edge while lane 4 holds a window. Binning would then append a stale window after the reset, which a later FREE_HIGH read would show.

The signoff mutant check was not repeated with the new cases, so the survivor counts above are from before them.

Four-state check
----------------

``scripts/xcheck`` elaborates the RTL with Yosys (``proc`` only, because Icarus 13 does not read the setup unit's parameter arrays), then simulates it in Icarus with ``tb/dlp_xcheck_tb.v``. The kit cells come from the PDK's Verilog models. The PDK's SRAM model does not compile in Icarus (it reads ``mem`` before declaring it), so a small model written into the build folder stands in, with read data unknown from 1 ns after the rising edge until 3 ns after the falling edge, as in the PDK's model. The control outputs are checked at every clock from two cycles into the reset, through 300 idle cycles, a short list with a CALL and a JUMP, four tile reads, a release and 300 more cycles. Data buses are checked while their valid is high.

.. code-block:: text

   xcheck: compiled with the PDK's cell models and a small SRAM model
   xcheck: 1332 cycles checked
   xcheck: PASS

``tests/cases/xcheck_no_reset.patch`` removes the reset of ``read_slot`` in the slot unit. With it the check fails, as it must:

.. code-block:: text

   xcheck: 196.8 ns, reset release: rast_req_ready is X or Z
   xcheck: 196.8 ns, reset release: rast_slot_valid is X or Z
   xcheck: FAIL, 21581 unknown values or errors

Scan shift
----------

``scripts/scan_shift`` takes the stitched netlist (or a database, which it writes out with OpenROAD) and traces each chain from ``scan_in[i]`` through buffers, inverters, SCD and Q or Q_N to ``scan_out[i]``. It fails on a break, a fork, a loop, a chain that ends at another port, and a scan flop that is off every chain unless it is a spare (scan data tied and Q unused). It then simulates the netlist in Icarus with the PDK's models, flops given 1 ns from clock to Q, at 50 ns with ``scan_mode`` and ``scan_en`` high, and checks that each chain's stream (0110 1001, then a single one) leaves ``scan_out[i]`` after exactly the traced number of shifts.

No stitched netlist exists yet, so the script was run on a hand-made netlist of 17 chain flops in eight chains (buffers, an inverter pair, Q_N, a clock gate, a hold buffer, a spare flop) and on the placed database before stitching.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - Hand-made netlist
     - PASS, every chain after exactly its length
   * - Same, ``--break-chain 3`` (SCD of the middle flop tied low)
     - FAIL: a break in chain 3, a flop with SCD tied, one flop on no chain
   * - Same, ``--hold-chain 0`` (SCE of the middle flop tied low)
     - FAIL: chain 0, 28 of 33 bits wrong
   * - Placed database before stitching (135,947 instances, 10,265 scan flops)
     - FAIL as expected, every chain broken at ``scan_in``; 21 s to write and trace

The simulation of the full stitched netlist has not been run, so its run time is not known.
