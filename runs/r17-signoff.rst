Run r17: clock express nets laid straight, and the insertion delay met
=====================================================================

Run r17 is a fresh clone of 0b4a2de with a copy of run r16's flow folder, so that synthesis through the ECO are run r14's (from the committed files of 8e73f4f with an empty build folder) and the antenna stage is run r15's. No commit since has changed an input of those stages, and their stamps kept them. The clone was pulled to each commit below, and ``make signoff`` (``JOBS=8``) ran the timing stage from r15's antenna database, then the final stage, GDS, sign-off, the project's checks, the views and the B step. The third start ran through, at 037730e with ``SIGNOFF_RECORD=1``; its B step has the relays of ffc0293.

Cause
-----

r16's clock report read 4.008 ns of ``core_clk`` insertion delay at ss. Read on r15's antenna database (before r16's timing stage):

- Six far express nets, each from a clkinv_16 repeater halfway along the row gap to its zone inverter, were routed 2,162 to 3,060 um long for spans of 1,098 to 1,499 um. ``clock_express_24_repeated_net`` ran from its repeater at (1,434, 873) um down met4 to the core's south edge at y 53 um, along met5 there, and back up to ``clock_zone_29`` at (2,777, 792) um. The global router had guided it so: the detailed route follows the guide.
- Across the row gap no met5 track is free over a whole span of about 1.3 mm. The met5 straps' two families take four tracks in every 78 um, and the gap's logic and the other express wires use the rest.
- r16's timing stage mended the slew of two of those nets with clkbuf_16 along their routed wires, and the registers behind ``clock_express_24_repeated_net`` then set the insertion delay (r15 3.544 ns without the buffers, r16 4.008 ns with them).

Fix
---

The timing stage (``flow/timing.tcl``) now finds each clock net routed over half as long again as its span and at least 500 um longer (``flow/straight_guides.py``, find mode), gives it no slew buffer in that round, and lays it again from new guides: a corridor on met3 to met5 along the driver's rows, three gcell rows to either side but clear of the SRAMs, a leg to each load outside it, and a stack down to each pin. The detailed router then may change layer along the corridor.

Probe x12 tried it on a copy of r15's antenna database: the six nets' wires removed, the corridor guides written, ``detailed_route`` at 8 threads. All six routed with no marker in 966 s, at 1,153 to 1,670 um, and the clock report at ss read 3.414 ns (3.544 ns on the same database before). A first form of the guides, one met5 track free over the whole span, found no such track for any of the six.

Starts
------

.. list-table::
   :header-rows: 1

   * - Start
     - Where it stopped
     - Fix
   * - 0b4a2de
     - the repair session, at the detour search: ``dbWire getLength`` gives Tcl a bare pointer
     - 114c34e: the search runs in Python
   * - 114c34e
     - ran through the timing stage (two rounds, setup +0.079 ns at ss on its own extraction, no marker, slew pin or antenna net); sign-off failed routing, LVS and parasitics on one open net, ``m_axi_rdata[13]``, whose port on met2 no longer reached ``input7/A``, and hold at ff (-0.046 ns) and tt on that net. Round 2's route had laid the net again, though it was not among the 21 nets that the round asked for, with no marker; the check session's extraction warned of it (RCX-0114, a wire that starts from no pin)
     - f74695c: a net that the extraction finds so is laid again in the next round, and the stage stops if any remain after its last round, now the fourth; 037730e: ``SIGNOFF_RECORD=1``
   * - 037730e
     - ran through
     -

Timing stage (037730e, 8 threads)
---------------------------------

Rounds 1 and 2 repeated the second start exactly, and round 3 laid the broken net again.

.. list-table::
   :header-rows: 1

   * - Round
     - At its start (own extraction)
     - Repair
     - Route
     - After
   * - 1
     - setup -0.467 ns at ss, hold -0.068 ns at ff; 9 nets over the slew limit at ss; 1 antenna net; 1 router marker (the short); 6 express nets detoured
     - the 6 express nets guided straight (2 of them among the slew nets); 39 diodes and a buffer beside an SRAM input; 12 buffers on 7 nets, 2 of them clkbuf_16 on ``clock_register_0_net``; 110 cells new or resized, 83 added; 159 nets laid again
     - 560 s, 0 markers
     - setup -0.008 ns at ss, hold 0.047 ns at ff; no slew pin; 3 antenna nets
   * - 2
     - as round 1 left
     - 15 diodes, 1 hold buffer; 20 cells new or resized, 16 added; 21 nets laid again
     - 258 s, 0 markers
     - setup +0.079 ns, hold -0.044 ns at ff; no antenna net; ``m_axi_rdata[13]`` broken
   * - 3
     - as round 2 left
     - 1 hold buffer, 1 buffer resized; ``m_axi_rdata[13]`` and 6 other nets laid again
     - 234 s, 0 markers
     - setup +0.085 ns, hold 0.374 ns at ss and 0.051 ns at ff; no slew pin, antenna net, marker or broken net

The stage took 2,218 s. The six express nets ended at 1,153 to 1,671 um (before 2,162 to 3,060 um).

Sign-off
--------

``signoff run signoff/dlp_top.toml -D flow=build/flow -j 8 --record`` in ``make signoff``: ``SIGNOFF PASS dlp_top``, 29 passed; frozen, rebuilt, levels and faults not applicable; record: 18 figures written to ``signoff.csv``, not compared. It took 1,605 s, DRC 1,599 s of it.

.. list-table::
   :header-rows: 1

   * - Figure
     - r16
     - r17
   * - Setup at ss, functional mode
     - +0.165 ns
     - +0.085 ns, ``u_setup/token[238]`` to ``u_setup/prim_edge[36]`` (no SRAM); +3.378 ns at tt, +4.026 ns at ff; shift mode +1.500 ns at ss
   * - Hold
     - 0.050 ns at ff
     - 0.049 ns at ff (``m_axi_rdata[13]`` to ``u_fetch/beat_data[13]``, no SRAM), 0.127 ns at tt, 0.374 ns at ss
   * - Routing and LVS
     - clean
     - 0 router rule violations, 0 shorts, 0 of 63,101 signal nets open; LVS clean (436,576 instances, 65,772 nets, 266 ports)
   * - DRC
     - clean
     - clean (236 KLayout rules)
   * - Antenna nets; slew and capacitance pins
     - 0; 0
     - 0; 0 at every corner (worst 0.748 ns at ss, ``u_pointer_sram``'s ``addr1[8]`` against the SDC's 0.75 ns)
   * - Clock port skew at ss
     - ``core_clk`` 0.371 ns
     - ``core_clk`` 0.399 ns (limit 0.5), ``reg_clk`` 0.015 ns
   * - IR drop, power
     - 1.04%, 197.3 mW
     - 1.04% (18.7 mV), 196.9 mW
   * - Cell area, wire
     - 791,285 um2, 4.874 m
     - 791,032 um2, 4.866 m
   * - Coverage and mutants
     - passed
     - 99.79% of lines, 99.78% of branches, 30 of 30 mutants caught

The project's checks (``make signoff`` at 037730e):

- Clock report: PASS at every corner. ``core_clk`` at ss: 3.415 ns at most (r16 4.008 ns), mean 3.014 ns, least 2.213 ns, skew 1.202 ns; SRAM clock pins 2.297 to 3.005 ns. tt 2.000 ns, ff 1.341 ns at most. ``reg_clk``: 3.021 ns at most at ss, skew 0.027 ns.
- Hub report: 83 enables in up to 3.551 ns against 3.0 ns, 1,029 other endpoints in up to 4.887 ns against 4.6 ns, 86 over, as in r16.
- Scan shift through every chain of the final netlist, the four-state check, the floorplan check (spares 2.79% of cell area, every cell within 132 um of a group) and every bad input passed.
- ``make sram-paths`` (after ``make signoff``): into an SRAM +1.611 ns of setup at ss and +0.179 ns of hold at ff, from an SRAM +2.181 ns at ss, all estimates; AXI inputs +2.018 ns, rasterizer inputs +0.240 ns at ss.

The picture of r17's final database is ``r17-final.png`` (lanes green, SRAMs grey).

B step
------

Commit ffc0293 relays the B step's long nets through spare inverters in hops of at most 200 um where the spares give a chain of an even number of inverters that uses each once, else 250 or 300 um. With 300 um hops, r16's B sign-off read 10 slew pins at ss on the hops. Probe b2 ran the B step of ffc0293 on r16's final database: ``spare[0]`` took 6 inverters in 200 um hops (2 before), the route was accepted at its first attempt, and an extraction with the kit's maximum rules left 2 slew pins, on ``stack_fill``'s relay, which still needs 300 um hops. Probe b3 let that relay invert, with a NAND2 in place of the change's MUX2; the NAND2 taken lay 157 um from the spare register, and its net broke the antenna rule in all four route attempts, so that form was not kept.

``make b-sources b-step`` (4 threads) on r17's final database, in ``make signoff``, with ffc0293's edit:

- The edit used 17 spare cells (11 for change 1, 6 for change 2), touched 40 nets and removed the wires of 23; no cell was added, moved, resized or removed.
- The route's first attempt was accepted with no marker, no new antenna net and no open pin. The step took 256 s, with the final stage and GDS.
- ``b-timing`` failed: 83 clock-gate enables reached in up to 3.710 ns against 3.0 ns (40 over), 1,029 other endpoints in up to 4.890 ns against 4.6 ns (49 over), worst slack -2.166 ns from ``rast_release``; 564 endpoints over their budget or below zero slack. The relay of ``spare[0]`` now reaches the hub 0.82 ns later than in r16 (7.872 against 7.054 ns) and its worst slack fell to 0.000 ns.
- B sign-off (``signoff/dlp_top_b.toml``, 8 jobs, ``--record``): ``SIGNOFF OPEN dlp_top_b``, 26 passed, among them routing, LVS, DRC (clean), antenna, equivalence, gate-level simulation and the B bench (16 of 16); record: 20 figures written to ``signoff.csv``, not compared. Open under their rows: frozen on li1 (29 new contacts), slack (-2.166 ns at ss from ``rast_release`` to ``g_lane[1].g_map[1].u_freemap/free_map[59]``, 475 of 29,030 endpoints below zero; r16 -2.225 ns and 566), clocks (``core_clk`` port-register skew 0.517 ns against 0.5 ns, 4 of 1,249 port registers over; r16 0.545 ns) and electrical (2 slew pins at ss, ``spare_98_mux_0/A1`` 0.892 ns, on ``stack_fill``'s relay; r16 10 pins). It took 1,562 s.
- ``make b-scan-shift b-compare-base``, run after ``make signoff`` on their own: scan shift passes through every chain of the B database, and the comparison reads 0 differences on the 33 layers through li1.
- ``make signoff`` as a whole: 16 passed, 2 open (the hub report and ``b-checks``, each under its row), 0 failed, in 104 minutes.

B step again at 7c7ac08
~~~~~~~~~~~~~~~~~~~~~~~

For ``stack_fill``, r17's spares give no chain of an even number of single inverters, each used once, in hops of 200 or 250 um. Commit 7c7ac08 then passes each spare group on the way through both of its inverters, which keeps the polarity at every group. Probe b4 ran it on r17's final database: ``stack_fill`` took three pairs in 200 um hops, the route was accepted at its first attempt, and an extraction with the kit's maximum rules read no slew pin over the limit at ss.

In r17's folder after ``make signoff``, ``make b-sources b-step b-checks`` (4 threads), B sign-off with ``--record`` (8 jobs), then ``make b-scan-shift b-compare-base``, at 7c7ac08:

- The edit used 21 spare cells (11 for change 1, 10 for change 2), touched 45 nets and removed the wires of 24; no cell was added, moved, resized or removed. The route's first attempt was accepted with no marker; the step took 166 s.
- ``b-timing`` failed as before: worst slack -2.166 ns from ``rast_release``, 564 endpoints over their budget or below zero slack.
- B sign-off: ``SIGNOFF OPEN dlp_top_b``, 27 passed, electrical among them (no slew pin at any corner); record: 20 figures written to ``signoff.csv``, not compared. Open under their rows: frozen on li1 (36 new contacts), slack (-2.166 ns at ss, 475 endpoints, as before) and clocks (port-register skew 0.517 ns, 5 of 1,249 port registers over). LVS and DRC clean. It took about 27 minutes.
- Scan shift passes through every chain of the B database, and the comparison reads 0 differences on the 33 layers through li1.

The frozen check's li1 item stays under its ``tool:`` row: it counted 29 new li1-to-met1 contacts at ffc0293 and 36 at 7c7ac08, each inside a pin's li1. Run again this session with signoff 1.6d on r16's B database (``--only lock,design,frozen``), it counted the same 23 contacts as before.

Why the release path can't meet setup
-------------------------------------

The plan's budget for change 1 covers the lane clock gates: 12.2 ns against 12.7 ns. The worst endpoints are the free-map registers, which take the stall as the select of their next state. On r16's B database the path to ``g_lane[1].g_map[1].u_freemap/free_map[59]`` reads: ``rast_release`` at 7.893 ns (the mean clock arrival 3.195 ns, the input delay 4.6 ns and the port), the hub's spare input at 10.037 ns, the hub's OR at 10.732 ns and the register's input at 15.620 ns, against 13.395 ns required (its clock 0.38 ns before the mean, 0.35 ns of uncertainty and 0.644 ns of setup). At the plan's 1.47 ns from pin to hub and 4.6 ns from the hub's OR, the stall would still arrive at 14.65 ns, about 1.3 ns late. ``doc/plan.rst`` now says so under the B step.

Open, and what was noticed
--------------------------

- The B stepping does not sign off: slack, port skew and the frozen tool row stay open, and the release path needs a change of the RTL to meet setup.
- The timing stage's message for a broken net calls it a net "of the input's router markers".
- The relays that mend slew add delay on ``spare[0]``'s path, which now has no setup slack left at ss.
- The detour search looks at clock nets only. Data nets with detours are left to the slew repair.
- ``relay_pair_search`` in ``eco/b_edit.tcl`` repeats the shape of ``relay_search``'s shortest-path loop (``duplicates`` reports the pair as boilerplate).
