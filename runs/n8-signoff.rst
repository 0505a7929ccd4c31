Run n8: `make signoff` from a clean clone, with less capacity kept back at global route
=====================================================================================

Run n8 is ``make signoff`` (``JOBS=8``) in a fresh clone of commit d321b5e, beside a read-only copy of the lock, with an empty build folder. No commit was taken into the clone during the run.

Changes against run n7 (commit b393714):

- the global route keeps back 0.3 of met1 and 0.15 of met2 in place of 0.5 and 0.25 (``a1-route-detours.rst``);
- the stitch stage takes a repeater in front of the scan enable's port buffer as its port load (no effect on this floorplan, which has none).

Synthesis, floorplan, placement and clock tree have the same inputs as n7's: the synthesized netlist is byte for byte n7's, the tree's repair reported the same figures (+0.027 ns of setup at ss, +0.050 ns of hold at ff), and the global and detailed routes reported round for round what probe a1 reported on n7's tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - n7
     - n8
   * - Global route (100 rounds, 8 threads)
     - 268 s, 24 rounds, no overflow
     - 172 s, 18 rounds, no overflow
   * - Antenna repair at global route, then setup at ss on its wires
     - 4,499 diodes, -0.934 ns
     - 3,162 diodes, -0.352 ns
   * - Detailed route
     - 1,694 s, 0 markers, 270 antenna nets
     - 2,594 s (2,360 s and a second pass of 234 s), 30 markers, 276 antenna nets
   * - Detoured nets in the detailed route (``scripts/route_detours.py``)
     - 406, 475 mm beyond their half perimeters
     - 253, 226 mm
   * - ECO: setup, hold and slew before any edit (stage's extraction)
     - -1.183 ns at ss; -0.166 ns at ff; 4,637 slew violations
     - +0.027 ns at ss; -0.097 ns at ff; 2,747 slew violations
   * - ECO: diodes; cells new or resized, added, moved; nets routed again
     - 2,372 on 453 nets; 2,301, 3,068, 897; 4,016
     - 2,206 on 468 nets; 2,056, 2,803, 784; 3,558
   * - ECO's route of the whole design (8 threads, 24 rounds)
     - 3,322 s, 7 markers
     - 2,678 s, 9 markers
   * - ECO stage
     - 3,678 s
     - 3,046 s
   * - Detoured nets in the final route
     - 421, 505 mm
     - 326, 347 mm
   * - Setup, sign-off (functional mode)
     - -0.732 ns at ss, 3 endpoints
     - +0.082 ns at ss, +2.981 ns at tt, +3.726 ns at ff
   * - Hold, sign-off
     - 0.051 ns at ff
     - 0.062 ns at ff, 0.120 ns at tt, 0.300 ns at ss
   * - Slew and capacitance pins over
     - 1,501, 710, 449 at ss, tt, ff; 2 at ss
     - 583, 253, 153 (worst 3.928 ns at wire5553/A at ss); 1 at ss (108.9 fF at u_traverse/_3910_/X)
   * - Antenna nets
     - 241
     - 273
   * - Router markers in sign-off, shorts, DRC, LVS
     - 7 rule markers, 4 shorts; m1.2 3; 3 shorts, among u_regs cells
     - 8 rule markers (met4 short 6, met5 short 1, via4 cut spacing 1), 2 shorts; via4.2 1; 1 short; all on one net
   * - Port-register skew of core_clk at ss
     - 0.543 ns, 2 of 226
     - 0.514 ns, 2 of 226 (u_reader/bank_q[0] at 2.416 ns, mean 2.930 ns)
   * - Clock report at ss (``make clock-report``)
     - FAIL, 3.623 ns max, 2.980 ns mean
     - PASS, 3.344 ns max, 2.930 ns mean, 2.251 ns min
   * - Hub report
     - FAIL, 3.340 ns to enables, 5.258 ns to others
     - FAIL, 3.306 ns to 84 enables, 5.007 ns to 1,029 others
   * - Static drop, sign-off
     - 1.04%, 18.8 mV
     - 1.04%, 18.8 mV
   * - Cells, cell area, power
     - 71,107 cells, 773,526 um2, 196.9 mW
     - 69,505 cells, 767,625 um2, 196.6 mW (115.1 mW in the SRAMs)
   * - Sign-off time, layout time
     - 1,671 s; 6,463 s
     - 1,817 s; 6,513 s

Setup and hold are met at every corner in both modes, for the first time on a routed database of the current flow, and the dlp_top:slack row is removed from ``signoff/pending``. The clock report passes at every corner (3.344 ns at ss against 3.5 ns), and the insertion_delay row is removed too. The fewer detours gave the clock tree's wires shorter ways as well: the mean arrival fell from 2.980 to 2.930 ns.

All 8 rule markers, both shorts, the DRC marker and the LVS short are on one net, u_reader/net4667, whose met4 wire at x 942.5 um runs into VPWR and VGND between y 1,003.5 and 1,007.7 um, at the south edge of bank 1's SRAM (y 1,001.3 um). The u_regs spot of n6 and n7 is clean.

The worst slew pins (wire5553/A 3.928 ns, wire5503/A, wire5789/A, wire6873/A) are the inputs of the ECO's own wire buffers. The final route has 326 detoured nets against the detailed route's 253, most of the new ones two-pin nets of those buffers, such as net6873 (551 um across, 3,837 um long): the ECO's incremental global route routed its touched nets last, with met1 and met2 at full capacity, round the SRAM columns.

Sign-off ended ``SIGNOFF FAIL``: the slack group failed only because the dlp_top:slack row in ``signoff/pending`` no longer matched a miss, and the record check because the run was made without ``--record``. Routing, antenna, DRC, LVS, clocks and electrical were open.

The project's scripts on n8's final database: clock report PASS at every corner (above); scan shift PASS through every chain (7 x 1,480 or 1,481 core_clk flops and 137 reg_clk flops) and its bad input fails as it should; four-state check and its bad input pass; floorplan check PASS (214 spare groups, 21,688 um2, 2.91% of the cells, every cell within 149 um of a group, 21.0 um from the hub and 8.6 um from the spare register); hub report OPEN under its pending row (3.306 ns and 5.007 ns); views and the views' bad input pass. The B step was in its second route attempt of four when this record was written (its edit used spare cells only, 0 cells added, moved or resized, 32 nets touched; the first attempt left 31 markers on the routed nets, with 134 held nets near them, and was refused); its figures are not recorded.

``runs/signoff.csv`` was recorded from n8's database by a second sign-off run in the same clone (``signoff run signoff/dlp_top.toml -D flow=build/flow -j 4 --record``), whose verdict was ``SIGNOFF FAIL`` on the stale slack row alone.

ECO runs on n8's detailed route
-------------------------------

Run e4 (commit a2007b0's ECO stage on n7's detailed route, 4 threads, stopped by hand at its route session) tried the port registers' clock delay buffers. The first try stopped with EST-0104 in the slew repair, since the buffers' new nets had no parasitics; the stage now estimates and reads the extraction again after them, as after its antenna repair, and the second try reached its route. On n7's final database with its extraction, a scratch session put 228 core_clk registers on port paths (sign-off counts 226), bank_q[0] and bank_q[1] 0.562 ns before the mean, and compared the buffer: clkbuf_1 left them 0.423 ns early, clkdlybuf4s15_1 0.239 ns, clkdlybuf4s25_1 0.097 ns.

Run e5 (a2007b0, 7 threads) gave two registers a clkdlybuf4s15_1 on n8's route (bank_q[0] and bank_q[1], 0.536 ns early on the stage's extraction; the earliest then read 0.388 ns); its incremental global route left 347 detoured nets in the guides (``scripts/guide_detours.tcl``), and it was stopped by hand at round 9 of its route (222 markers) to give its cores to e6.

Run e6 (61b80bc, ``make`` at 7 threads from n8's detailed route, then finish and GDS) is e5 with one global route of the whole edited design in place of the incremental one: 146 s, 339 detoured nets and 331 mm in its guides. Its ECO stage took 2,994 s; its route reached no marker at round 13 and ended round 24 at none. Sign-off on its database (``signoff run signoff/dlp_top.toml -D flow=... -j 7``, not a clean checkout):

.. list-table::
   :header-rows: 1

   * - Figure
     - n8
     - e6
   * - Setup at ss, tt, ff
     - +0.082, +2.981, +3.726 ns
     - +0.186, +2.935, +3.719 ns
   * - Hold at ff, tt, ss
     - 0.062, 0.120, 0.300 ns
     - 0.036, 0.098, 0.299 ns
   * - Port-register skew of core_clk at ss
     - 0.514 ns, 2 over
     - 0.407 ns (u_reader/queue[91] at 2.499 ns, mean 2.905 ns), none over
   * - Router markers, DRC, LVS
     - 8 and 2 shorts; 1; 1 short
     - none; none; clean
   * - Slew pins at ss, tt, ff; capacitance pins
     - 583, 253, 153; 1
     - 703, 272, 82 (worst 3.51 ns at the output rast_rsp_data[10]); 0
   * - Antenna nets
     - 273
     - 535
   * - Cells, cell area, IR drop
     - 69,505, 767,625 um2, 1.04%
     - 69,506, 767,635 um2, 1.04%

e6's verdict was ``SIGNOFF FAIL`` on the clocks, routing, DRC and LVS groups only because their rows in ``signoff/pending`` matched no miss, and on the record; antenna and electrical were open. The antenna nets doubled: the ECO places its diodes for the detailed route that it reads, and its global route then laid different wires. The rows stay listed until a clean checkout reproduces e6's database; the next run is ``make signoff`` from a clean clone of the commit after 61b80bc. The clock report on e6's database passes at every corner (3.294 ns max, 2.905 ns mean, 2.231 ns min at ss, ``make clock-report``); its hub report reads 3.245 ns to 84 clock-gate enables and 5.070 ns to 1,029 other endpoints, 86 endpoints over (``scripts/hub_report.tcl``).
