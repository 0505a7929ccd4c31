Run r12: `make signoff` from a clean clone, the ECO of r9 and two antenna rounds
===============================================================================

Run r12 is ``make signoff`` (``JOBS=8``) in a fresh clone of commit e567146, beside a read-only copy of the lock, with an empty build folder. Synthesis, placement, the tree, both routes and the ECO ran from the committed files. Once the ECO stage had ended, the run was stopped and commit 7352c32 was pulled into the same clone: it changes only the antenna stage (``flow/antenna.tcl``, ``flow/antenna_round.tcl``, ``flow/extract.tcl`` and their lines in ``flow/flow.mk``), and the stamps kept every stage before it. ``make signoff JOBS=8`` then ran the antenna stage, the final stage, GDS, sign-off, the project's scripts, the views and the B step. So r12 is a clean checkout of 7352c32's stages through the ECO, whose inputs are e567146's byte for byte, and not a single uninterrupted run. Commits after 7352c32 add the ECO knob ``ECO_MAX_WIRE_LENGTH`` (off, with a comment) and records; the ECO's script is therefore no longer byte for byte the one that r12 ran, and a build folder of r12 would run its ECO again.

Synthesis through the ECO reported what r9 reported line for line: 30 markers and 276 antenna nets after the detailed route, 2,804 cells added, 0 router markers and 535 antenna nets after the ECO's route.

Antenna stage
-------------

Two rounds, each a repair session and a route session (8 threads), 2,848 s in all:

- Round 1: 535 nets over the ratio, 3,250 diodes. Its first route stopped with DRT-1231 at u_fetch/fetch_pc[23]/RESET_B, as in r11; with net818's wires removed, the second route reached 0 markers in 1,836 s.
- Round 2: 80 nets over the ratio, 1,199 diodes, a route to 0 markers in 418 s.
- 50 nets left. Sign-off reads the same 50: among them g_bank[0].u_sram/net3317 at the SRAM pin csb0 (ratio 9,294.67 on met3 against 7,816.40), g_bank[7].u_sram/net4090 at din0[13] and net3959 at u_reader/streaming/RESET_B.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r9 (cfd9182)
     - r12 (7352c32)
   * - Layout time (8 threads); ECO; antenna stage
     - 7,277 s; 3,205 s; none
     - 9,408 s (two invocations); 2,983 s; 2,848 s
   * - Setup, sign-off, functional mode
     - +0.186 ns at ss
     - +0.105 ns at ss (rast_req_tile[1] to u_reader/seen_q), +2.932 ns at tt, +3.711 ns at ff; shift mode +2.113 ns at ss
   * - Hold, sign-off
     - 0.036 ns at ff, 0.098 ns at tt, 0.299 ns at ss
     - 0.033 ns at ff, 0.095 ns at tt, 0.313 ns at ss (u_setup/head_box[43] to head_box[45]/SCD)
   * - Port-register skew of core_clk at ss
     - 0.407 ns, none over
     - 0.405 ns, none of 226 over
   * - Router markers, shorts, DRC, LVS in sign-off
     - 0, 0, clean, clean
     - 0, 0, clean, clean
   * - Antenna nets
     - 535
     - 50
   * - Slew pins over at ss, tt, ff; capacitance pins
     - 703, 272, 82 (worst 3.51 ns at rast_rsp_data[10]); 0
     - 761, 187, 45 (worst 3.432 ns at rast_rsp_data[10], 2.764 ns at rast_rsp_data[13]); 0
   * - Clock report at ss (core_clk registers)
     - PASS, 3.294 ns max, 2.905 ns mean, 2.231 ns min
     - PASS, 3.310 ns max, 2.899 ns mean, 2.233 ns min (tt 1.278 to 1.940, ff 0.867 to 1.294; reg_clk 2.317 to 2.358 at ss)
   * - Hub report
     - 3.245 ns, 5.070 ns, 86 endpoints over
     - 3.282 ns to 84 enables, 5.018 ns to 1,029 others (g_lane[1].g_map[0] free_count[6]), 86 over
   * - Static drop; placed cells; cell area; power
     - 1.04%; 69,506; 767,635 um2; 196.7 mW
     - 1.04%; 73,955; 778,768 um2; 196.6 mW
   * - Spares
     - 21,688 um2, every cell within 149 um
     - 21,688 um2 (2.86% of 757,080 um2), every cell within 149 um, groups 21.0 um from the hub and 8.6 um from the spare register
   * - Sign-off time
     - 2,098 s
     - 2,152 s

The views (``make views``) and their check passed, with the bad input failing as it should.

Probe x5 ran one more round (``ANTENNA_ROUNDS=1`` on a copy of r12's antenna database, 7 threads, 605 s): 0 router markers, 50 nets to 47. A third round is not in the flow.

The second round took the antenna nets from 80 to 50 and added 146 slew pins at ss (615 in r11 after one round, 761 here): its diodes load nets that were already slow. Setup lost 0.081 ns against r9 (+0.175 ns in r11).

Sign-off in ``make signoff`` ended ``SIGNOFF FAIL`` on the record alone, against r9's figures in ``runs/signoff.csv``. A second sign-off run on r12's final database (``--record``, 4 jobs) ended ``SIGNOFF OPEN``: 27 checks passed, antenna and electrical open. ``runs/signoff.csv`` is recorded from it.

The clock report at every corner, the scan shift through every chain of the final netlist (seven core_clk chains of 1,480 or 1,481 flops and one reg_clk chain of 137), the four-state check and the floorplan and spare check passed, each with its bad input failing as it should. The hub report is open as listed (``hub_to_endpoints``).

``r12-final.png`` is the final database by unit (``flow/instances.tcl`` and ``flow/picture.py``); ``doc/layout.png`` is the same picture at 480 pixels.

B step
------

The B step (``make b-step``, 8 threads) read r12's final database (50 antenna nets before the change), rewired the spare cells (32 nets touched, the wires of 19 removed; no cell added, moved, resized or removed) and routed the touched nets among the held wires of the rest. As in r9, each attempt was refused and released the held nets within 1.5 um of its markers for the next:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Markers on the routed nets
     - Held nets released for the next attempt
   * - 1
     - 24
     - 109
   * - 2
     - 53, and new antenna violations on 4 routed nets (g_lane[2].u_lane/_0302_, net1304, net7012, u_slot/net5221)
     - 358
   * - 3
     - 104
     - 532
   * - 4
     - 127, and new antenna violations on 8 routed nets
     - (none; the step stopped)

The step took 3,526 s and left no B database. The script then listed b-checks and the B sign-off as open under ``b_step``: sign-off of ``dlp_top_b`` found no B database, GDS or netlist and failed every check that needs them (5 passed), and the record has no B row.

The second invocation of ``make signoff`` (from the antenna stage on) ended after ``real 159m44s`` with ``signoff: 12 passed, 4 open, 1 failed``. The failed step is the full sign-off, whose verdict failed on the record alone (r9's ``runs/signoff.csv`` at that commit). The open steps are the hub report, the B step, its checks and its sign-off, each listed in ``signoff/pending``. The base-layer comparison's bad input (a B GDS with one cell moved) failed as it should (171 s).
