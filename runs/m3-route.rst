Run m3: detailed route of the 4-lane build, and its first sign-off (m3n)
=========================================================================

Run m3 takes m2's clock tree (flow of commit 4fac085, RTL c54dcb0) through global route with antenna repair on the guides (4,237 diodes, no overflow), detailed route, and the route's own antenna repair. Its route was started again from the same global route, since the earlier try ended with the session. Run m3n takes m3's routed database straight to the final stage and GDS without the ECO stage and signs it off, so that every check of the 4-lane build has a routed, extracted figure. The ECO stage then ran on m3 itself.

Detailed route
--------------

The first pass reached no marker after 17 rounds (3,388 s on 8 threads, against 3,029 s when the machine was less busy). 309 nets (409 pins) were over the antenna ratio. Each antenna round inserts diodes and routes the design again:

.. list-table::
   :header-rows: 1

   * - Step
     - Diodes
     - Route
     - Markers after
     - Antenna nets after
   * - first pass
     - 4,237 at global route
     - 3,388 s, 17 rounds
     - 0
     - 309
   * - antenna round 1
     - 3,444 and 45 jumpers
     - 3,675 s, started at 35,651 markers
     - 26
     - 71
   * - antenna round 2
     - 1,026
     - 5,694 s, started at 10,100 markers
     - 226
     - 42

Legalizing the diodes moves the cells around them, so each round starts the router from tens of thousands of markers. The 226 markers left are 162 shorts and 64 spacing violations (met1 150, met2 56, met3 18, met4 2), and 216 of them lie within 200 um of the south-east corner of bank 2's SRAM (x 1,700 to 1,900 um, y 900 to 1,100 um), where the traverse meets the gap between the bank rows.

Sign-off of m3n
---------------

``signoff run signoff/dlp_top.toml -D flow=build/m3n -j 8`` on m3n's database and GDS. Final stage 26 s, GDS 12 s.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routing
     - 194 markers (met1 97 shorts and 27 spacing, met2 27 and 25, met3 12 and 4, met4 2 shorts), 76 shorts
   * - antenna
     - 42 nets, e.g. copy_pointer[25] on met3 at ratio 3,099 against 2,956
   * - lvs
     - 10 shorts, one of them VGND to u_traverse/_1041_
   * - drc
     - 46 markers (m1.2 18, m2.2 17, m1.7 6, m2.7 2, m3.2 1 beside bank 2's SRAM, npc.2 2 at x 1,923 um, y 2,011 um and x 1,721 um, y 796 um)
   * - slack
     - setup -1.973 ns at ss (43 of 29,021 endpoints, u_reader/read_q[7] to read_q[4]); hold -0.873 ns at ss, -0.715 ns at tt, -0.521 ns at ff; removal -0.121 ns at tt; recovery -0.094 ns in shift mode at ss
   * - electrical
     - 4,771 pins over the slew limit at ss (worst 4.017 ns at gain821/A), 19 over capacitance (558.7 fF at gain1216/X)
   * - clocks
     - core_clk port-register skew 0.729 ns at ss (91 of 226 over 0.5 ns) and 0.502 ns at tt
   * - every other group
     - passed (design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, macros, grid, placement, parasitics, power, ir, corners, exceptions, constrained, sdc)

The project's scripts on the same database:

- ``make clock-report``: core_clk at ss over 10,363 registers, latency 2.287 ns min, 3.382 ns mean, 4.967 ns max, skew 2.680 ns (FAIL against 3.5 ns); tt 2.961 ns max, ff 1.978 ns max; reg_clk skew 0.047 ns at ss.
- Hub report, now on extracted wires: 84 clock-gate enables up to 3.223 ns (limit 3.0) and 1,029 other endpoints up to 5.064 ns (limit 4.6), 94 over.
- ``make b-timing-a`` (the release path with change 1 made in the session on the extracted A-step wires): from rast_release to the hub's spare input 9.776 ns; hub to enable 3.130 ns (32 of 84 over 3.0 ns), hub to other endpoints 5.060 ns (72 of 1,029 over 4.6 ns), worst slack -1.759 ns at g_lane[1].g_map[1].u_freemap/free_map[56].
- Scan shift: PASS through every chain of the final netlist: seven core_clk chains of 1,480 or 1,481 flops and the reg_clk chain of 137, with 428 spare flops off the chains

The clock report's figure of 4.967 ns comes mostly from the express wires that global route had put on met1 and met2 (``h_clk-clock-layers.rst``). The setup miss is the reader's bank-read loop: read_q of bank 7 at the east end reaches read_q of bank 4 at the west end through the capture and queue logic in the middle, with 1.1 pF on one buffer and 1.05 ns of clock skew against it.

.. image:: m3n-final.png

The picture shows m3n's cells by unit (SRAMs grey, spares black). The global-route congestion of m3 after its diodes is ``m3-congestion.png``.

ECO stage on m3
---------------

Extraction of the routed wires read setup -1.942 ns at ss, hold -0.875 ns at ss and -0.526 ns at ff, and 4,740 slew and 19 capacitance violations. The repairs took under a minute: 1,656 cells resized and 532 buffers on 1,098 nets for slew and capacitance, 4 cells resized for setup (WNS +0.065 ns on the estimate), 17 hold buffers (+0.080 ns). Legalization moved 922 cells, and 5,002 nets were left to route again, 3,808 of them with their wires removed.

The stage's route runs one round of rip-up by default. Here the router started from 73,652 markers, so one round could not bring it back under the 226 of the route, and the stage would have refused its result. It was stopped and started again with ``ECO_ROUTE_ITERATIONS=16``, which is now the stage's default. That route left 73,652, 22,449, 18,338, 8,196, 4,895, 3,541, 2,743, 2,462, 2,061, 1,855 and 1,470 markers in its first eleven rounds (about 6 minutes a round on 8 threads) and had not finished when the session ended, so the stage wrote no database and its figures after repair are the estimate's only.

The hand-off views of m3n were written by the commands of ``make views``, one OpenROAD session a part (abstract 12 s, ss 60 s, tt 53 s, ff 61 s, functional SDC 27 s, shift SDC 30 s), since make itself would have rebuilt the flow in that folder. ``scripts/check_views`` passed all its items (264 ports in every view, outline 3,133.06 x 2,249.44 um, pins by side and layer as the floorplan), and ``make views-bad`` failed on ports_netlist, pins_as_floorplan and pin_sides as it should.

Not run
-------

``make signoff`` from a clean checkout, and sign-off of the ECO stage's database. A check of slack, clocks and record with the new pending rows (``--only slack,clocks,record``) reads all three as open.
