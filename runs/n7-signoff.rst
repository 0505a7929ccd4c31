Run n7: `make signoff` from a clean clone, with the sparser grid and the ECO timed before its antenna repair
===========================================================================================================

Run n7 is ``make signoff`` (``JOBS=8``) in a fresh clone of commit 065f9b6, beside a read-only copy of the lock, with an empty build folder. During its detailed route the clone was fast-forwarded to b393714, which changes only ``flow/eco.tcl`` and records, so every stage ran from the files of b393714: the ECO stage had not started, and the stages before it have the same inputs in both commits. The whole script took 262 minutes (``real 262m13s``): 11 steps passed, 5 were open on pending rows and 1 failed (the sign-off run).

Changes against run n6 (commit 8645d8d):

- met4 straps every 27.14 um, a pitch of 54.28 um a rail, in place of 13.57 um (``p19-street-and-grid.rst``);
- the ECO stage times the routed design from its extraction before its antenna repair, and annotates the extraction again after it;
- the ECO's route runs to its 24th round, and no antenna round follows it (as n6 ran).

.. list-table::
   :header-rows: 1

   * - Figure
     - n6
     - n7
   * - Global route (100 rounds, 8 threads)
     - 425 s, no overflow
     - 268 s, no overflow
   * - Antenna repair at global route
     - 5,085 diodes in 557 s
     - 4,499 diodes in 190 s
   * - Detailed route
     - 2,211 s, 0 markers, 296 antenna nets
     - 1,694 s, 0 markers, 270 antenna nets
   * - ECO: setup before any edit (stage's extraction)
     - -1.073 ns, read after the antenna repair had taken 452 nets' wires
     - -1.183 ns
   * - ECO: setup after its repair (stage's view)
     - unable to repair (2 endpoints)
     - +0.076 ns
   * - ECO: cells new or resized, added, moved; nets routed again
     - 2,279, 3,126, 890; 4,034
     - 2,301, 3,068, 897; 4,016
   * - ECO's route of the whole design
     - 5,480 s on 7 threads, 94 markers after 16 rounds
     - 3,322 s on 8 threads, 7 markers after 24 rounds (15 after the 12th)
   * - ECO stage
     - 5,855 s
     - 3,678 s
   * - Setup at ss, sign-off
     - -1.861 ns, 12 endpoints
     - -0.732 ns, 3 of 29,020 endpoints (u_reader/pointer_q[10] to u_reader/walking, then bank_q[2] and capture_valid)
   * - Hold, sign-off
     - 0.025 ns at ff
     - 0.051 ns at ff, 0.098 ns at tt, 0.325 ns at ss
   * - Slew and capacitance at ss
     - 1,671 and 3
     - 1,501 (worst 3.965 ns at the diode ANTENNA_6659) and 2 (484.6 fF at u_reader/pointer_q[9])
   * - Antenna nets
     - 225
     - 241
   * - Router markers in sign-off, shorts, DRC, LVS
     - 111 rule markers, 23 shorts; m1.2 15, m2.2 5; 9 shorts
     - 7 rule markers (met1 spacing 3, met1 short 3, met2 short 1), 4 shorts; m1.2 3; 3 shorts
   * - Port-register skew of core_clk at ss
     - within 0.5 ns
     - 0.543 ns, 2 of 226 port registers (u_reader/bank_q[0] at 2.437 ns, mean 2.980 ns)
   * - Static drop, sign-off
     - 0.97%, 17.4 mV
     - 1.04%, 18.8 mV at bank 6's SRAM
   * - Cells, cell area, power
     - 
     - 71,107 cells, 773,526 um2, 196.9 mW (115.1 mW in the SRAMs)

All 7 markers, the DRC markers and the LVS shorts lie at x 1,946 to 1,963 um, y 1,323 to 1,334 um, among u_regs cells: the second of n6's two spots. The first spot, at the mouth of the street where the scan-enable and clock-leaf drivers stand, is clean. The drop estimate in ``p19-street-and-grid.rst`` (about 24 mV) was above the measured 18.8 mV.

Sign-off ended ``SIGNOFF FAIL``, failed only on the clocks group (the port-register skew above), with routing, antenna, DRC, LVS, slack, electrical and record open. The skew row is listed again in ``signoff/pending``. The project's scripts on n7's final database: clock report FAIL at ss, 3.623 ns max, 2.980 ns mean, 2.261 ns min against 3.5 ns (tt and ff pass); hub report FAIL, 84 clock-gate enables in up to 3.340 ns against 3.0 ns and 1,029 other endpoints in up to 5.258 ns against 4.6 ns, 121 over; scan shift PASS on all 8 chains; floorplan and spare check PASS (214 groups, 2.88%, every cell within 149 um); the four-state check, the views and their check PASS, each bad input failing as it should.

The B step (run n7b, inside the same script, 4 threads): the edit on n7's final database used spare cells only (0 cells added, moved, resized or removed, 32 nets touched), and all four route attempts were refused: 11 markers on the routed nets with 67 held nets near them, then 16, 98, and 192 against 7 before. The B checks and the B sign-off then had no B database and stayed open on the ``b_step`` row.

``runs/signoff.csv`` was recorded from n7's database by a second sign-off run in the same clone (``signoff run signoff/dlp_top.toml -D flow=build/flow -j 8 --record``), whose verdict was again ``SIGNOFF FAIL`` for the clocks group and for the record check, which compares with the file as it stood before the run; the file now holds n7's figures in place of r2's 8-lane ones, and the ``dlp_top:record`` row is removed.

Runs n6c and n6d tried the ECO stage on n6's databases (7 threads each). n6c started a second ECO round on n6's final database with ``ECO_REROUTE_ALL=0``: after its antenna repair (1,676 diodes, the wires of 399 nets removed) it read setup at -0.583 ns, where sign-off had read -1.861 ns on the same database, which showed that the stage timed the diodes' nets from the placement. It was stopped at the start of its route. n6d ran the reordered stage on n6's detailed route: -1.933 ns before any edit (against the -1.073 ns that n6's own ECO had read after its antenna repair), -0.108 ns after the slew repair and +0.070 ns after the setup repair on its extraction; its whole-design route was stopped in its 14th round (230 markers after the 13th), to free its threads for run p20.

Run p20 repeated p17c's move of the reader's port logic beside the rasterizer pins (``READER_PORT_BOX=1``: 873 cells into a 146 um box, x 2,956 to 3,102 um, y 840 to 986 um) on n7's grid, from n7's power-grid database (7 threads). Setup after the tree's repair read +0.274 ns, but global route ended after 100 rounds and 2,354 s with 40 tracks of overflow (8 away from the SRAMs' edges), against 63 on n6's grid, so the stage stopped and the knob stays off.
