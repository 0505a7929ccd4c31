Run r16: the timing stage that repairs antennas and slew, and the A step's sign-off
===================================================================================

Run r16 continues run r15's clean clone (``r15-signoff.rst``). Synthesis through the ECO are run r14's, from the committed files of 8e73f4f with an empty build folder; the antenna stage is r15's (rounds 1 and 2 at ceba0c0, rounds 3 to 5 at 39517f4). No commit since has changed an input of those stages, so their stamps kept them. The clone was pulled to each commit below, and ``make FLOW_DIR=build/flow THREADS=8 gds`` ran the timing stage from r15's antenna database, then the final stage and GDS. The seventh start ran through: the timing stage, final stage and GDS of 97c839f. ``make signoff`` (``JOBS=8``) then ran sign-off, the project's checks, the views and the B step at 97c839f. Sign-off ran again at ae71fe7, whose pending list drops the rows under which nothing failed, with ``--record``.

What r15 left
-------------

r15's sign-off failed routing and LVS on one met2 short, and electrical on 70 slew pins at ss, and left 3 antenna nets open. Read on r15's final database:

- The worst slew pins (2.055 ns at ss) sit on ``clock_register_0_net``, the ``reg_clk`` trunk net from the buffer beside the ``reg_clk`` pin at (12, 922) um to ``clock_register_1`` at (1,903, 1,300) um. The tree stage (``flow/cts.tcl``) places the trunk's buffers along the way to the register-port flops, ``clock_register_1`` halfway at (939, 987) um after legalization. The tree builder, run on the trunk's last net, then moved ``clock_register_1``, the root of the tree that it builds, to the centre of its sinks (probe on a copy of r14's stitched database, which prints the buffer's place after each step). One net then spans the 1.9 mm, and the router laid it about 2.8 mm long. Its 8 diodes add about 8 fF and are not the cause.
- The next pins sit on long data nets with the diode rounds' diodes (``u_reader/net6684``, 1.078 ns, 23 diodes on a buffer_16 net of 1,254 um span; ``net4031``; ``net4636``) and on ``core_clk``'s express net ``clock_express_31_repeated_net`` (0.856 ns at ``clock_zone_40/A``).
- Of the 3 antenna nets, ``net4155`` runs on met4 along ``g_bank[7]``'s west edge to ``din0[13]`` (side-area ratio 17,202 against 8,016) with 40 diodes, from the antenna stage's last diode round, after which no targeted round ran. ``m_axi_rdata[57]`` and ``net7209`` are short nets that the timing stage's route laid again.

Timing stage
------------

The stage (``flow/timing.tcl``) now runs up to three rounds. Each repairs setup and hold on the routed database's own extraction, then adds diodes to the nets over the antenna ratio and a buffer beside each SRAM input among them, and buffers along the routed wire of each net over the slew or capacitance limit at ss (``flow/wire_repair.tcl``): buf_8 every 700 um on data nets, clkbuf_16 every 1,400 um on clock nets as the timer traces them. Rounds go on while setup, a router marker, slew, capacitance or an antenna net remain.

Six starts came before it, and each gave a fix:

.. list-table::
   :header-rows: 1

   * - Start
     - Where it stopped
     - Fix
   * - 77feb4d
     - stopped by hand at the buffer plan, which put four clkbuf_16 on ``clock_register_0_net`` and on ``clock_express_24_repeated_net`` at 700 um
     - ef67cbe: clock nets every 1,400 um
   * - ef67cbe
     - ``sta_to_db_net`` refused the nets of ``sta::find_all_clk_nets``, which are database nets already
     - 5bc235f
   * - 5bc235f
     - the buffers came before the timing repair, whose estimate then read setup -8.852 ns and stopped with EST-0104 (inconsistent parasitics) on the split nets
     - 4f9439b: the wire repairs follow the timing repair, and the next round judges them
   * - 4f9439b
     - the placement check right after ``repair_antennas`` stopped on cells that the timing repair had resized and not yet legalized (``In_rows_failures``)
     - ad617c9: one check after the one legalization
   * - ad617c9
     - ran through, with setup +0.219 ns at ss, no marker, slew pin or antenna net on its own checks; sign-off then found 18 nets open, the new nets of the buffers, which had no guide and so no wire; the route leaves such a net without a marker
     - 0ee27a7 and 97c839f: the repair session ends its incremental route, which guides the nets that it made; the guide session stops on a net of two pins or more without a guide, and the check session on a signal net of two pins or more without a wire
   * - 0ee27a7
     - the guide session's new check stopped on 16 unguided nets: a pin taken off and put back did not mark them for the incremental route
     - 97c839f

The check session, run with the wire check on the ad617c9 start's database, stopped on the same 18 nets that sign-off's routing check found open. ``make signoff`` of that start was stopped during its sign-off run.

The 97c839f start, at 8 threads:

.. list-table::
   :header-rows: 1

   * - Round
     - At its start (own extraction)
     - Repair
     - Route
     - After
   * - 1
     - setup -0.467 ns at ss, hold -0.068 ns at ff; 68 slew pins at ss on 9 nets; 1 antenna net; 1 router marker (the short)
     - 32 cells resized and 30 hold buffers; 39 diodes (all on ``net4155``, which diodes can't cure) and a buffer beside ``g_bank[7]``'s ``din0[13]``; 15 buffers on 9 nets, 5 of them clkbuf_16 on 3 clock nets (2 on ``clock_register_0_net``, 1 on ``clock_express_31_repeated_net``, 2 on ``clock_express_24_repeated_net``); 113 cells new or resized, 86 added; 158 nets laid again, ``net4638`` of the short among them
     - 517 s, 0 markers
     - setup -0.042 ns at ss, hold -0.029 ns at ss and -0.130 ns at ff; 2 slew pins; 3 antenna nets
   * - 2
     - as round 1 left
     - 18 hold buffers; 17 diodes; 1 buffer on ``prim_step_x[3]``; 44 cells new or resized, 36 added; 72 nets laid again
     - 273 s, 0 markers
     - setup +0.165 ns at ss, hold 0.375 ns at ss and 0.050 ns at ff; no slew or capacitance pin; no antenna net; no marker

The stage took 1,633 s in two rounds. The final stage took about 30 s and GDS 12 s.

Sign-off
--------

``signoff run signoff/dlp_top.toml -D flow=build/flow -j 8`` at 97c839f: 26 passed; failed routing, antenna, lvs and electrical, each only on its pending rows, under which nothing failed any more (``nothing fails under the pending row ...: remove the row``). Commit ae71fe7 removes those rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - r15
     - r16
   * - Setup at ss, functional mode
     - +0.132 ns
     - +0.165 ns, ``u_setup/token[238]`` to ``u_setup/prim_edge[36]`` (no SRAM); +3.362 ns at tt, +4.022 ns at ff; shift mode +1.501 ns at ss
   * - Hold
     - 0.051 ns at ff
     - 0.050 ns at ff (``u_traverse/queue[172]`` to ``queue[169]``'s scan input, no SRAM), 0.138 ns at tt, 0.375 ns at ss
   * - Routing and LVS
     - one met2 short
     - 0 router rule violations, 0 shorts, 0 of 63,121 signal nets open; LVS clean (436,592 instances, 65,792 nets, 266 ports)
   * - DRC
     - clean
     - clean (236 KLayout rules)
   * - Antenna nets
     - 3
     - 0
   * - Slew pins at ss, tt, ff; capacitance
     - 70, 9, 9; none
     - 0, 0, 0 (worst 0.748 ns at ss, ``u_pointer_sram``'s ``addr1[8]`` against the SDC's 0.75 ns); none
   * - Clock port skew at ss
     - 
     - ``core_clk`` 0.371 ns (limit 0.5), ``reg_clk`` 0.015 ns
   * - IR drop, power
     - 1.04%, 197.2 mW
     - 1.04% (18.7 mV), 197.3 mW
   * - Cell area, wire
     - 790,640 um2, 4.873 m
     - 791,285 um2, 4.874 m
   * - Coverage and mutants
     - passed
     - 99.79% of lines, 99.78% of branches, all mutants caught

The record check passed against r15's figures.

``signoff run signoff/dlp_top.toml -D flow=build/flow -j 8 --record`` at ae71fe7, whose pending list has no row for the items that pass, on the same files: ``SIGNOFF PASS dlp_top``, 29 passed; frozen, rebuilt, levels and faults not applicable; record: 18 figures written to ``signoff.csv``, not compared. It took about 34 minutes, DRC 1,995 s of it.

The project's checks (``make signoff`` at 97c839f):

- Clock report: FAIL at ss, ``core_clk`` insertion delay 4.008 ns against 3.5 ns (r15 3.544 ns), mean 3.042 ns, skew 1.794 ns; tt (2.291 ns) and ff (1.536 ns) pass. The latest registers, ``g_lane[3]``'s ``tile_valid``, hang on ``clock_express_24_repeated_net``. Its two new clkbuf_16 take 0.663 and 0.457 ns, and the second drives 0.068 pF to the wire's end, so it adds most of its delay and mends little. ``reg_clk``: 2.977 ns at most, skew 0.027 ns.
- Hub report: 83 enables in up to 3.551 ns against 3.0 ns, 1,029 other endpoints in up to 4.888 ns against 4.6 ns, 86 over, as in r15.
- Scan shift through every chain of the final netlist, the four-state check, the floorplan check and the placement check's bad input passed, each bad input failing as it should.

The picture of r16's final database is ``r16-final.png`` (lanes green, SRAMs grey).

B route
-------

r15's B sign-off found 12 met1 shorts between the nets that the B route laid and the spare cells' tie nets, where the route's own check had read no marker. On r15's B database the shorts are plain overlaps: ``release_d2``'s new met1 runs over ``spare_95_low``'s met1 strap between ``spare_95_flop_0``'s SCD and D at (2,216.28, 931.77) um. A probe script counted, for every net that the B route touched, the shapes of other nets' wires and pins that overlap its wires on a routing layer: 11 pairs on r15's B database, as sign-off's 12 shorts.

The cause: the route session (``eco/b_route.py``) held the kept part of each touched net's A-step wire, and the A step's contacts kept at touched pins, as special wiring of the net itself, which the router then lays. The router keeps other nets off the wires of special nets (every net that the change left alone is held so, and none of them met a short), but not off special wiring of a net that it lays. Commit 62e9c31 makes each kept part a block pin of its net, with a box for each piece, and each kept contact on a net that the router lays a block pin of its met1 box, with the pin itself taken off the net until the route is done. Two kept contacts of different nets that meet on met1 would be left to the router; that did not happen on r15's or r16's database. A net that an attempt leaves over the antenna ratio is routed in full from the next attempt.

Probe bx2 ran the B step of 62e9c31's route on a copy of r15's final database (4 threads, outside the tree):

- Given the kept contact's li1 box as well, the router laid a contact of its own onto it at ``spare_80_flop_1/D``, and sign-off's routing check found an mcon cut short there (the first try); given the met1 box alone, it did not.
- In every attempt the first route laid ``spare[0]`` to ``spare_63_inv_0/A`` over the antenna ratio on met3 (422 against 400), since the global route, which places the jumpers, sees the kept wire as a pin and not its area. Routed in full, ``spare[0]`` passed in the second attempt.
- The probe's count read no overlap, and sign-off's frozen, routing and LVS checks read only the A step's own short. Frozen li1 counted 23 new contacts.

B step on r16
-------------

``make b-sources b-step`` (4 threads) on r16's final database, in ``make signoff``:

- The edit used spare cells only: 34 nets touched, the wires of 21 removed, no cell added, moved, resized or removed; ``release_d2`` is ``spare_80_flop_1``.
- The route's first attempt left ``spare[0]`` over the antenna ratio; the second, with ``spare[0]`` routed in full, was accepted with no marker, no new antenna net and no open pin. The step took 312 s, with the final stage and GDS.
- ``b-timing`` failed: 83 clock-gate enables reached in up to 3.710 ns against 3.0 ns (40 over), 1,029 other endpoints in up to 4.890 ns against 4.6 ns (49 over), worst slack -2.225 ns from ``rast_release``; 655 endpoints over their budget or below zero slack. ``make`` stopped ``b-checks`` there.
- The B sign-off (``signoff/dlp_top_b.toml``, 8 jobs, at 97c839f): 26 passed, among them routing (no short, open or rule violation), LVS, DRC (clean), antenna, equivalence, gate-level simulation and the B bench (16 of 16). Failed:

  - frozen: 23 changes on li1, each a new li1-to-met1 contact (``L1M1_PR_MR``) on a touched net (``host_wdata[7]``, ``release_d2``, ``release_held``, ``release_held_n``, ``release_stall`` and 18 more);
  - slack: setup -2.225 ns at ss from ``rast_release`` to ``g_lane[1].g_map[1].u_freemap/free_map[59]``, 566 of 29,030 endpoints below zero;
  - clocks: ``core_clk`` port-register skew 0.545 ns against 0.5 ns at ss; with the change ``rast_release`` reaches the free maps, whose registers then count as port registers (1,249 against 228);
  - electrical: 10 slew pins at ss (worst ``spare_98_mux_0/A1`` 0.944 ns), where size-1 spare gates drive the new routes;
  - record: no B row in ``signoff.csv``.

- ``b-scan-shift`` and ``b-compare-base``, run after ``make signoff`` on their own: scan shift passes through every chain of the B database, and the comparison reads 0 differences on the 33 layers through li1, li1 among them.

``signoff run signoff/dlp_top_b.toml -j 6 --record`` at 8115c37, whose pending list has a row for each of those misses, from a clone of its own with ``-D flow`` and ``-D flow_b`` naming r16's folders, beside the A step's record run: ``SIGNOFF OPEN dlp_top_b``, 26 passed; open frozen, slack, clocks and electrical; record: 20 figures written to ``signoff.csv``, not compared.

The frozen check counts a contact as a change of li1 because the contact's li1 enclosure is an li1 shape of the database. The specification asks that every layer through li1 match the A-step GDS, and the GDS comparison reads no difference there, so each new contact lies inside li1 that the A step drew. ``signoff/pending`` lists the item with a reason that starts with ``tool:``, and ``make b-compare-base`` stands in for it. The B sign-off's other misses get rows of their own (8115c37).

Probe x11: one buffer on a clock net
------------------------------------

Commit d5d00d1 let a clock net keep one buffer: where the 1,400 um spacing planned more, the net was planned again at 1.5 times the spacing until one was left. Probe x11 ran it in a clone of r16's folder from r15's antenna database (timing stage, final stage and GDS at 6 threads, then the clock report at ss; no sign-off):

- Round 1 put one clkbuf_16 on each of ``clock_register_0_net`` and ``clock_express_24_repeated_net`` (at 2,100 um) and one on ``clock_express_31_repeated_net``: setup +0.031 ns at ss and hold -0.042 ns at ff on its extraction, 1 slew net and 2 antenna nets.
- Round 2 buffered ``clock_express_35_repeated_net``, which round 1's route had left over the slew limit: setup +0.023 ns, hold -0.054 ns at ff, 6 slew pins.
- Round 3 put a second buffer on ``clock_register_0_net``: setup +0.151 ns, hold 0.050 ns at ff, no slew pin, but 1 antenna net left after the last round. The stage took 2,922 s.
- Clock report at ss: ``core_clk`` insertion delay 3.811 ns (r16 4.008 ns, r15 3.544 ns), skew 1.598 ns; the SRAM clock pins up to 3.549 ns (r16 3.182 ns).

So the rule gained 0.197 ns of insertion delay for an antenna net and a third round, and commit 5451016 reverts it: the timing stage at the head of ``main`` is r16's. The insertion delay stays open.

Open, and what was noticed
--------------------------

- The ``reg_clk`` trunk's length comes from the tree stage: the tree builder moves the trunk's last buffer to the centre of its sinks, so one net spans the 1.9 mm from the pin's buffer. The timing stage now repeats that net on the routed database (two clkbuf_16 in r16); the tree stage itself is unchanged.
- The express nets that the timing stage repeated were laid about twice as long as their spans (``clock_express_24_repeated_net``, about 2.8 mm for 1.4 mm), so their buffers mend slew that the route made. Their second buffers add insertion delay that the clock report reads (4.008 ns at ss).
- The first round's 39 diodes all went to ``net4155``, whose violation lies at an SRAM input, which diodes can't cure and the round's buffer beside the pin then did.
- ``flow/wire_repair.tcl`` repeats the buffer insertion and the SRAM-input buffer of ``flow/targeted_repair.tcl`` (``duplicates`` finds one pair of runs), since a change of the antenna stage's script lays its routes again; the copy in ``flow/targeted_repair.tcl`` still leaves clock nets alone.
- The B route's rule for two kept contacts of different nets that meet on met1 did not act on r15's or r16's database, so no run has exercised it.
- The B step's slack, port skew and slew misses come from the spare cells that carry the release path and from its wire; a metal-only change can't add cells to mend them.
