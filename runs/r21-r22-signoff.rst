Runs r21 and r22 and probe x16: the timing stage's guides, its rounds, and a clean build through sign-off
=========================================================================================================

Run r20 (a clean build of 203879e) stopped in the timing stage's third round, whose route session ended with ``[ERROR DRT-0218] Guide is not connected to design for net slew_buffer_t1_4_net``. Runs r21 and r22 went on from r20's antenna database, which the stamps kept: r21 in r20's clone pulled to cc201cf, r22 in a fresh clone of ffe6c83 with a copy of r20's flow folder through the antenna stage. Each ran ``make signoff`` with ``JOBS=8`` and ``SIGNOFF_RECORD=1``.

Cause of DRT-0218 (probe x16)
-----------------------------

Probe x16 ran round 3 of r20's timing stage again, outside the tree, on a copy of r20's database after round 2 (``5_5_timing_round.odb``): the repair session and the guide session at 1 thread, as the stage runs them. They gave the same cells, diodes and 8 nets to lay again as r20's round 3. The guides of ``slew_buffer_t1_4_net`` were read from each database with a short odb script:

.. list-table::
   :header-rows: 1

   * - Database
     - Guides of ``slew_buffer_t1_4_net``
   * - After round 2 (its route)
     - 60: a stack over each of its 10 pins (li1 to met2) and the straight corridor on met3 to met5 from ``flow/straight_guides.py`` (10 boxes, 592 um along y 917.7 to 966.0 um)
   * - After the repair session of round 3
     - 30: the pin stacks alone, which do not join
   * - After the guide session
     - the same 30

The net is not among the 8 that round 3 lays again, so its wires stood and its guides were not made again; the detailed router reads every net's guides and stops on one whose guides do not join its pins. Four sessions on the round-2 database, each from ``global_route -start_incremental`` to ``-end_incremental``, isolated the step: with nothing between the two the corridor stood; with another net's wire removed, or a pin of another net disconnected and connected again, no guide of any net changed; with ``repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30`` between, as the repair session runs it, 11,273 nets had other guides and this net lost its corridor. The router's antenna repair writes every net's guides again from its own view of them, and a guide box that spans many gcells on a layer (the corridor) does not survive that.

In round 2 the corridor was made after the guide session and went straight to the route, so round 2 did not meet this; round 3 was the first repair session to start from a database that held it.

Mend
----

cc201cf: between the guide session and the route session, ``flow/keep_guides.py`` gives each net that the round does not lay again the guides that it had in the round's input database, those that its wires were laid from; the nets that the round lays again keep the guides of the guide session, and the straight corridors of the round come after it. The script stops on a listed net that is not in the database and on a copy that does not match its source. On x16's guide database it gave 12,132 nets their guides back, ``slew_buffer_t1_4_net`` its 60 again, and the round-3 route session then read the guides and ran through at 4 threads in 449 s with no marker. Run on x16's database with a list naming a net that does not exist, it stopped with ``keep_guides: no net no_such_net, which KEEP_LAID lists``, exit status 1; with a source database that does not exist, OpenROAD ended with status 134.

Run r21 (cc201cf)
-----------------

The timing stage ran four rounds in 4,838 s at 8 threads, every route with no marker:

.. list-table::
   :header-rows: 1

   * - Round
     - Start (own extraction)
     - Repair
     - Guides given back
     - Route (8 threads)
     - After
   * - 1
     - setup -0.623 ns at ss, hold -0.083 ns at ff; 5 antenna nets, 4 nets over the slew or capacitance limit
     - 75 diodes, 2 SRAM-input buffers, 5 slew buffers (1 on a clock net), the enable plan; 153 cells new, resized or moved; 172 nets laid again
     - 0
     - 771 s
     - setup +0.067 ns, 11 slew pins, 5 antenna nets
   * - 2
     - as round 1 left; ``slew_buffer_t1_4_net`` routed 1,579 um for a span of 954 um
     - 41 diodes, 2 SRAM-input buffers, 2 slew buffers; 56 cells; 47 nets laid again, that clock net along a straight corridor
     - 0
     - first attempt stopped on DRT-1231 at ``u_setup/_18554_/Y`` (as in r20 and the report), whose net's wires the access session removed; second attempt 1,531 s
     - setup +0.118 ns, 1 slew pin, 1 antenna net
   * - 3
     - as round 2 left
     - 16 diodes, 1 SRAM-input buffer, 1 slew buffer, ``u_setup/_18035_`` sized up to buf_16; 19 cells; 8 nets laid again
     - 12,132 (``slew_buffer_t1_4_net`` among them)
     - 222 s
     - setup -0.120 ns (``u_setup/token[238]`` through ``u_setup/_18035_``, now 0.417 pF on 11 loads, to ``u_setup/prim_edge[36]``), 18 slew pins up to 0.86 ns against 0.75 ns, 0 antenna nets; the same figures as x16
   * - 4
     - as round 3 left
     - 4 cells resized, 3 slew buffers on 2 nets; 7 cells; 19 nets laid again
     - 0
     - 263 s
     - setup +0.033 ns, hold 0.057 ns at ff, 0 slew pins, 2 antenna nets

Four rounds were the stage's limit, so it stopped with the two antenna nets that round 4's slew buffers made. Sign-off (``signoff run signoff/dlp_top.toml -D flow=build/flow -j 8 --record``, 2,025 s): ``SIGNOFF FAIL dlp_top (not signed off): 28 passed; failed: antenna``, with ``u_setup/_10204_ on met3 at slew_buffer_t4_0/A (ratio 511.45, at most 400.00), net479 on met3 at slew_buffer_t4_2/A (ratio 595.23, at most 400.00)``. Its other figures: setup +0.033 ns at ss, hold 0.057 ns at ff, 0 router and 0 DRC violations, LVS clean, IR drop 1.04%, 196.9 mW, 791,877 um2 of cells, 4.894 m of wire, ``core_clk`` port skew 0.420 ns, clock-pin slew 104.5 ps. ``make signoff`` was stopped after the sign-off step, so r21 has no clock report, hub report, views or B step. The figures that its ``--record`` wrote to its clone's ``runs/signoff.csv`` were not committed.

ffe6c83 raised the stage's limit from four rounds to six.

Run r22 (ffe6c83)
-----------------

``make -n`` named the timing stage as the first to run, the copied stamps keeping every stage before it. ``make signoff`` started at 11:41 UTC. The timing stage's first four rounds gave r21's figures, cell for cell and net for net as the logs count them (the same DRT-1231 in round 2, the same 12,132 nets given their guides back in round 3), and a fifth round followed:

.. list-table::
   :header-rows: 1

   * - Round
     - Start
     - Repair
     - Guides given back
     - Route (8 threads)
     - After
   * - 5
     - setup +0.033 ns at ss, hold 0.057 ns at ff; 2 antenna nets, no slew or capacitance pin
     - 3 diodes; ``wire2497`` and ``slew_buffer_t4_0`` resized; 5 cells new or resized; 10 nets laid again
     - 12,131
     - 254 s, no marker
     - setup +0.132 ns at ss, hold 0.373 ns at ss and 0.057 ns at ff; no slew or capacitance pin, antenna net, marker or broken net

The stage took 5,681 s in five rounds.

Sign-off (``signoff run signoff/dlp_top.toml -D flow=build/flow -j 8 --record``, 1,985 s): ``SIGNOFF PASS dlp_top: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record``; 18 figures written to ``runs/signoff.csv``, not compared. The clone had no lock beside it when the run started, so lock was not compared (``there is no ../shared/lock``); with the lock then put in place, ``signoff run signoff/dlp_top.toml --only lock`` with its own output folder passed, 2 of 2 items.

.. list-table::
   :header-rows: 1

   * - Figure
     - r19
     - r22
   * - Setup at ss, functional mode
     - +0.081 ns
     - +0.132 ns, ``u_setup/token[238]`` to ``u_setup/prim_edge[13]`` (no SRAM); +3.372 ns at tt, +4.010 ns at ff; shift mode +1.562 ns at ss
   * - Hold
     - 0.051 ns at ff
     - 0.057 ns at ff (``u_fetch/word_data[34]`` to the scan input of ``u_fetch/word_data[8]``), 0.139 ns at tt, 0.373 ns at ss
   * - Routing and LVS
     - clean
     - 0 router rule violations, 0 shorts, 0 of 63,158 signal nets open; LVS clean (436,577 instances, 65,829 nets, 266 ports)
   * - DRC
     - clean
     - clean (236 KLayout rules)
   * - Antenna nets; slew and capacitance pins
     - 0; 0
     - 0; 0 at every corner (worst 0.720 ns at ss, ``u_pointer_sram``'s ``addr0[0]`` against the SDC's 0.75 ns)
   * - Clocks
     - ``core_clk`` port skew 0.399 ns; clock-pin slew 98.1 ps at tt
     - ``core_clk`` port skew 0.420 ns (limit 0.5, earliest ``u_fetch/beat_data[3]`` at 3.422 ns against the mean 3.003 ns), ``reg_clk`` 0.015 ns; clock-pin slew 104.4 ps at tt (limit 150 ps), 0 of 10,499 pins over
   * - IR drop, power
     - 1.04%, 196.9 mW
     - 1.04% (18.7 mV, at ``g_bank[6]``'s SRAM), 196.9 mW
   * - Cell area, wire
     - 791,110 um2, 4.867 m
     - 791,901 um2, 4.893 m
   * - Coverage and mutants
     - 99.79% and 99.78%, 30 of 30
     - 99.79% of lines, 99.78% of branches, 30 of 30 mutants caught

The project's checks in the same ``make signoff``:

- Clock report: PASS at every corner. ``core_clk`` at ss: 3.427 ns at most (r19 3.416 ns), mean 3.003 ns, least 2.328 ns, skew 1.100 ns; SRAM clock pins 2.302 to 3.022 ns. tt 2.011 ns, ff 1.351 ns at most. ``reg_clk``: 2.664 ns at most at ss, skew 0.028 ns. The report counts 2,683 nets without parasitics.
- Hub report, open under ``hub_to_endpoints`` and ``b_step_gate_clock``: 14 of the 83 clock-gate enables later than 3.0 ns after the hub's OR, up to 3.093 ns (``g_lane[0].u_lane/u_clock_gate/u_gate_9``; r19 2.977 ns, none over); 58 of the 1,029 other endpoints later than 4.6 ns, up to 5.046 ns (``g_lane[0].g_map[1].u_freemap/free_count[5]``, all free-map registers; r19 4.887 ns, 50 over); the lane clock-gate clock pins 0.593 to 1.127 ns ahead of the mean register arrival, 23 over 1.0 ns (earliest ``g_lane[1].u_lane/u_clock_gate/u_gate``). The layout is not r19's, and the enables now miss by up to 93 ps; no change was made for it.
- Scan shift through every chain of the final netlist (7 chains of 1,480 or 1,481 flops, one of 137), the four-state check, the floorplan check (spares 2.79% of cell area, every cell within 146 um of a group), the views and every bad input passed.
- ``make sram-paths`` (after ``make signoff``'s B step had started, on sign-off's parasitics): into an SRAM +1.884 ns of setup at ss and +0.217 ns of hold at ff, from an SRAM +2.097 ns at ss, all estimates; AXI inputs +2.072 ns, rasterizer inputs +0.232 ns at ss.
- ``scripts/size_report.tcl``: 60,828 cells and 691,957 um2 after detailed placement, as on r14's placement; 64,861 cells in the final database (taps, fill and decaps left out).

The picture of r22's final database is ``r22-final.png`` (lanes green, SRAMs grey).

B step
------

``make b-sources b-step`` (8 threads) on r22's final database, in ``make signoff``, with 7c7ac08's edit: the edit used spare cells only (436,577 cells, none added, moved, resized or removed; 50 nets touched, the wires of 25 removed; on r19, 21 spare cells and 45 nets). The route was refused after four attempts, and the step stopped with ``b_step: the touched nets are still not routed clean after 4 attempts`` after 1,173 s:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets routed
     - Route
     - Markers on the routed nets (A step: 0)
   * - 1
     - 48
     - 166 s
     - 3: a met1 short of ``spare0_relay_4`` and ``spare_93_low`` at (1881.6, 934.4) um, met1 spacing of ``spare0_relay_2`` and ``spare_52_low`` at (1844.4, 958.5) um
   * - 2
     - 65 (17 held nets within 1.5 um of those markers added)
     - 168 s
     - 2, met1 spacing at (1838.3, 956.4) and (1848.4, 969.7) um; and ``spare0_relay_4`` over the antenna ratio
   * - 3
     - 93
     - 253 s
     - 8
   * - 4
     - 163
     - 404 s
     - 13: shorts on met2 and met4 and spacing on met1 and met2 between x 1,771 and 1,829 um and y 964 and 1,000 um, on ``spare0_relay_4`` and on ``u_traverse`` nets that the earlier attempts had laid again

Each attempt lays again the held nets beside the last attempt's markers, and the markers moved with them and grew in number. So r22 has no B database: ``b-checks`` failed at once for want of its GDS, and B sign-off (``signoff/dlp_top_b.toml``, 258 s) read ``SIGNOFF FAIL dlp_top_b (not signed off): 5 passed``, lock, design, the B bench, coverage and mutants among them, with every check of the layout in error (``there is no file build/flow_b/6_final.odb``); it wrote 7 figures, the B bench's, to ``runs/signoff.csv``. ``make signoff`` counts the step, the checks and B sign-off open under ``b_step``: ``signoff: 14 passed, 4 open, 0 failed in 165 minutes``, exit status 0. Why the relays' region routes on r19's layout and not on r22's was not read; the B step is open in ``signoff/pending`` with these figures.

Open, and what was noticed
--------------------------

- The B step's route on r22's layout, above. The B figures of ``signoff/pending``'s ``dlp_top_b`` rows are r19's, from the only B database that exists.
- The hub budgets: on r22, 14 of the 83 clock-gate enables miss 3.0 ns (up to 3.093 ns), where r19 met it, and 58 of the 1,029 other endpoints miss 4.6 ns (up to 5.046 ns); 23 lane clock-gate clock pins are over 1.0 ns ahead of the mean register arrival. The enable plan moved the same two gates as in r19. Nothing was changed for these.
- The timing stage's rounds 1 to 4 gave the same figures in r21 and r22, and x16's round 3 at 4 threads the same as r21's at 8, though the detailed route of a whole design does not repeat across clean builds (r20 against r14).
- Round 3 sized ``u_setup/_18035_`` up on the placement estimate of its net (setup +0.209 ns estimated) and read -0.120 ns once the net was routed, with 18 slew pins, so the stage's 200 ps setup margin did not cover that net's route; round 4 mended it.
- The router's antenna repair writes the guides of every net again (11,273 nets in x16), which ``flow/keep_guides.py`` undoes before the route for the nets that a round does not lay again; whether the ECO and antenna stages, which run the same repair, meet the same loss was not read.
- r22's sign-off ran with no lock beside its clone, so its lock check was not applicable; the lock alone was compared afterwards (above). CI runs with the lock in place.
- ``make signoff`` ran ``make sram-paths`` neither in r19 nor here; it was run on its own after the sign-off step.
