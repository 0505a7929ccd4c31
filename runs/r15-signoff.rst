Run r15: the LISTS_FULL mend's layout through the antenna stage and sign-off
===========================================================================

Run r15 continues run r14's clean clone (``r14-x7-lists-full-rtl.rst``). Its synthesis, placement, tree, both routes and ECO are r14's, made from the committed files of 8e73f4f with an empty build folder at 8 threads. No commit since has changed an input of those stages, so their stamps kept them. The clone was pulled to ceba0c0 and ``make signoff`` (``JOBS=8``) ran the antenna stage from the ECO's database. The stage's first targeted round stopped on a placement check, as below. Commit 39517f4 mends that and adds ``ANTENNA_RESUME``, and the stage was resumed at round 3 from round 2's routed database. ``make -t build/flow/5_4_antenna.odb`` then took the stage as built, and ``make signoff`` ran the timing stage, the final stage, GDS, sign-off and the project's checks at 39517f4. So r15 is not one uninterrupted run: rounds 1 and 2 ran the scripts of ceba0c0, and rounds 3 to 5 those of 39517f4. The diode rounds' behaviour is the same in both, since 39517f4 only moved their padding check into ``flow/legal_check.tcl``.

Antenna stage
-------------

Each route session ran at 8 threads with up to 24 iterations.

.. list-table::
   :header-rows: 1

   * - Round
     - Nets over the ratio at its start
     - Repair
     - Route
   * - 1, diodes
     - 570
     - 3,342 diodes
     - 2,897 s, 1 marker
   * - 2, diodes
     - 73
     - 1,202 diodes
     - 1,219 s, 1 marker
   * - 3, targeted
     - 46; 1,155 slew pins at ss, setup -0.474 ns at ss and hold -0.068 ns at ff on its extraction
     - 42 SRAM inputs buffered, 357 buffers on 193 nets, 399 cells added, 634 nets laid again
     - 2,297 s, 1 marker
   * - 4, targeted
     - 72; 22 slew pins at ss
     - 10 buffers on 7 nets, 17 nets laid again
     - 1,251 s, 1 marker
   * - 5, diodes
     - 72
     - 256 diodes
     - 2,202 s, 1 marker

After round 5, 1 net was over the ratio. The stage took 4,664 s up to its stop and 6,557 s after the resume.

Each diode round's legalization and each targeted round's left ``g_lane[3].u_lane/_3175_`` and ``spare_95_tie`` closer than the padding that keeps cells which break npc apart. The diode rounds list such failures and go on (b1b0ce0), but the targeted round's check still stopped::

   [WARNING DPL-0011] Padding check failed (2).
    g_lane\[3\].u_lane/_3175_
    spare_95_tie
   [ERROR DPL-0033] detailed placement checks failed.
   Error: antenna_round.tcl, 100 DPL-0033

``make signoff`` went on to its other steps. Its ``views`` step then started the antenna stage again from the ECO's database, and it was stopped within a minute, before it had written a database. The final stage's check found 0 pairs that break npc on r15's database. 39517f4 puts one placement check in ``flow/legal_check.tcl`` for every legalization of new cells in the antenna and timing stages. It lists padding failures and stops on any other failure. ``make legal-check-bad`` moves one cell onto another on r15's ECO database: the check stops on the overlap, and it passes the database as written.

The one marker is a met2 short between ``net4242`` (the ECO's wire buffer ``wire4242`` to ``g_bank[2]``'s ``din0[13]``) and ``net4638`` (``load_slew4638`` to ``u_traverse/queue[103]`` and ``queue[322]``) at (1779.44, 1001.06) to (1779.58, 1001.20) um. That is the lower right corner of ``g_bank[2]``, 0.4 um from its right edge and 0.1 um below its bottom edge. ``net4242`` climbs the first met2 track beside the SRAM's edge, and ``net4638`` crosses it there in a met2 jog across the direction of the layer. The first round's route made it, and every later route kept it. Each route session then ran all 24 of its iterations on it, with a load of about one core for most of the session (read in round 1's route), so the rounds took 20 to 48 minutes where r12's two rounds took 2,848 s in all.

Timing stage, final stage and GDS
---------------------------------

On the antenna database's own extraction, before the stage: setup -0.467 ns at ss, hold -0.068 ns at ff and 68 slew pins at ss. The repair sized or added 58 cells (31 added) and laid 126 nets again. The route took 1,239 s and kept the short. After the stage: setup +0.132 ns at ss, hold 0.051 ns at ff, 70 slew pins and 3 antenna nets. The stage took 1,611 s. The final stage took 27 s, and GDS 10 s.

Sign-off
--------

``signoff run signoff/dlp_top.toml -D flow=build/flow -j 8`` gave ``SIGNOFF FAIL``: 25 passed; failed routing, lvs, electrical and record; open antenna.

.. list-table::
   :header-rows: 1

   * - Figure
     - x7 (r14's ECO database, no antenna stage)
     - r15
   * - Setup at ss, functional mode
     - +0.055 ns
     - +0.132 ns, ``u_setup/token[238]`` to ``u_setup/prim_edge[36]`` (no SRAM); +3.335 ns at tt, +4.020 ns at ff; shift mode +1.484 ns at ss
   * - Hold
     - 0.049 ns at ff
     - 0.051 ns at ff (``g_lane[1].u_lane/window_edge[21]`` to ``window_edge[20]``'s scan input, no SRAM), 0.128 ns at tt, 0.299 ns at ss
   * - Routing and LVS
     - 0 markers, LVS clean
     - the one short of ``net4242`` and ``net4638`` on met2, which fails routing (rules and shorts) and LVS
   * - DRC
     - clean
     - clean (236 KLayout rules)
   * - Antenna nets
     - 571
     - 3: ``m_axi_rdata[57]`` on met2 (492.5 against 400), ``net4155`` on met4 at ``g_bank[7]``'s ``din0[13]`` (17,202 against 8,016), ``net7209`` on met3 (472.1 against 400)
   * - Slew pins at ss, tt, ff; capacitance
     - 1,145, 247, 65; 1 pin
     - 70, 9, 9 (worst 2.055 ns at ss at ``ANTENNA_2327``, on the clock trunk net ``clock_register_0_net``); none
   * - IR drop, power
     - 1.04%, 197.26 mW
     - 1.04% (18.7 mV), 197.2 mW
   * - Cell area, wire
     - 772,780 um2, 4.925 m
     - 790,640 um2, 4.873 m
   * - Coverage and mutants
     - passed
     - 99.795% of lines, 99.776% of branches, 30 of 30 mutants

The record check compared with r12's figures (excepted endpoints 4,932 against 4,808, wire 4.873 m against 4.679 m). A second sign-off run with ``--record`` (6 jobs) wrote r15's figures to ``signoff.csv``, with the same verdict on every other check: 25 passed; failed routing, lvs and electrical; open antenna.

The worst slew pins lie on ``clock_register_0_net``, the trunk from the clock root to ``clock_register_1``. It has 10 pins, 8 of them diodes from the diode rounds, and 31 clock nets carry 46 diodes in all. The targeted rounds leave clock nets alone. The clock report failed at ss: ``core_clk`` insertion delay 3.544 ns against 3.5 ns (r12: 3.310 ns), skew 1.330 ns; tt and ff passed.

The project's checks after sign-off (``make signoff`` at 39517f4): the clock report failed at ss, as above. Scan shift passed through every chain of the final netlist, and the four-state check and the floorplan check passed, each with its bad input failing as it should. The hub report read 83 enables in up to 3.551 ns against 3.0 ns and 1,029 other endpoints in up to 4.888 ns against 4.6 ns, 86 over.

The second invocation of ``make signoff`` ended after 102 minutes with ``signoff: 12 passed, 3 open, 2 failed``. The failed steps are the full sign-off and the clock report. The open steps are the hub report, the B step's checks and the B sign-off, each under a row of ``signoff/pending`` as it stood at 39517f4. The insertion delay got its row after the run. The bad inputs of the base-layer comparison and of the views failed as they should.

``make sram-paths`` on sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Corner and check
     - All paths
     - Into an SRAM (estimate)
     - From an SRAM (estimate)
   * - ss setup
     - +0.132 ns (no SRAM)
     - +1.607 ns, ``u_reader/pointer_q[7]`` to ``g_bank[0]`` csb1
     - +2.167 ns, ``g_bank[2]`` dout1 to its own addr1
   * - ss hold
     - +0.299 ns (no SRAM)
     - +0.801 ns, lane entry to ``g_bank[3]`` din0
     - +5.919 ns
   * - ff setup
     - +4.019 ns (no SRAM)
     - +4.022 ns, ``g_bank[2]`` dout1 to its own addr1
     - +4.022 ns
   * - ff hold
     - +0.051 ns (no SRAM)
     - +0.237 ns, lane entry to ``g_bank[3]`` din0
     - +5.969 ns

The picture of r15's final database is ``r15-final.png`` (lanes green, SRAMs grey).

Probes on the short
-------------------

- Probe x8 took a copy of round 2's routed database through the timing stage at 6 threads: 60 cells new or resized (34 added), 130 nets laid again in 2,049 s, the same short left; setup +0.083 ns at ss and hold 0.052 ns at ff on its extraction.
- Probe x8b ran a timing stage that laid again both nets of each marker, on x8's result. With the 4 nets of its repair, 6 nets were laid again. The route stood at 114 markers after its first iteration and at 8 when its sixth began, and it was stopped there.
- Probe x9 laid ``net4638`` alone again on a copy of round 4's routed database (new guide from an incremental global route, 3 threads). The route reached no marker at its 12th iteration, in 2,415 s.

The timing stage now lays again, from a new guide, the net with the fewest pins of each marker on its input (``flow/timing.tcl``), and a second round follows while markers remain. Probe x10 ran that stage (357d30d) on a copy of r15's antenna database at 3 threads. Its first round laid ``net4638`` again with the repair's 126 nets, and the route kept the short after 24 iterations. Its second round laid ``net4638`` again with 7 nets of a one-cell repair, and its route reached no marker at its 11th iteration (1,545 s at 3 threads). On its extraction after that: setup +0.140 ns at ss, hold 0.051 ns at ff, 70 slew pins at ss and 3 antenna nets. The stage took 5,005 s in two rounds. No final stage, GDS or sign-off followed on x10's database, and no clean run has used the stage yet.

B step
------

``make b-sources b-step`` (6 threads) on r15's final database, beside the sign-off:

- The edit used spare cells only: 34 nets touched, the wires of 21 removed, and no cell added, moved, resized or removed. ``release_d2`` is ``spare_80_flop_1``, 88.8 um from ``release_d1``, picked for its free pin access over the nearest, ``spare_97_flop_0``.
- The B route's own check accepted the route of the touched nets in its first attempt: 104 s, no marker on the routed nets and none new, the A step's one marker not on them. Sign-off found shorts that this check does not see (below).
- The B final stage, GDS and netlist followed, and the step took 5 minutes in all.
- The B sign-off's bench check passed (16 of 16 items), and scan shift on the B database passed through every chain.
- ``b-timing`` failed. From ``rast_release``, 9.955 ns reach the hub's spare input, with a worst slack of -2.130 ns. The 83 clock-gate enables are reached in up to 3.720 ns against 3.0 ns, and 1,029 other endpoints in up to 4.890 ns against 4.6 ns: 534 endpoints over their budget or below zero slack. ``make`` stopped ``b-checks`` there; ``b-scan-shift`` and ``b-compare-base`` were run after it on their own.
- ``b-compare-base`` read 0 differences on the 33 layers through li1 between the A and B GDS files.
- The B sign-off (``make signoff``'s run of ``signoff/dlp_top_b.toml`` at 8 jobs, its frozen exception moved to ``spare_80_flop_1``) failed:

  - routing: 12 met1 shorts among the touched nets and the spare cells' tie nets, such as ``release_d2`` to ``spare_95_low`` at (2216.28, 931.77) um and ``release_d1`` to ``release_held_n`` at (2247.33, 888.93) um. The B route's own check had read no marker on the routed nets, so the route is accepted on a check that does not see these shorts. Its rule check stopped with ``openroad exited with -9`` on one tile while the record run, probe x10 and the base-layer comparison shared the machine.
  - frozen: 24 changes on li1, each a new li1-to-met1 contact (``L1M1_PR_MR``) on a touched net (``copy_pointer[60]``, ``release_d1``, ``release_d2``, ``release_held``, ``release_held_n`` and 19 more). The base-layer comparison reads no difference on li1, so each contact's li1 lies inside li1 that the A step drew. The frozen check counts the contacts themselves.
  - slack: setup -2.130 ns at ss from ``rast_release``, 444 endpoints below zero; clocks: port skew of ``core_clk`` 0.536 ns against 0.5 ns at ss.
  - DRC: 17 markers in 4 rules at the touched nets: 6 of ct.1_b (an mcon longer than 0.17 um, where a new contact meets an old one), 5 of m1.2, 2 of m1.6 and 4 of m2.2. LVS: 4 shorts, the A step's one and three that join touched nets to each other and to the tie nets ``spare_95_low`` and ``spare_98_low``.
  - antenna (the A step's 3 nets), electrical (77 slew pins at ss), goals and record (no B row in ``signoff.csv``).

Its verdict was ``SIGNOFF FAIL dlp_top_b``: 21 passed.

So no B database is ready for sign-off.
