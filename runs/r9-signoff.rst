Run r9: `make signoff` from a clean clone of cfd9182
===================================================

Run r9 is ``make signoff`` (``JOBS=8``) in a fresh clone of commit cfd9182, beside a read-only copy of the lock, with an empty build folder. It is the clean-checkout run of the ECO stage of commit 61b80bc (the port registers' clock delay buffers and one global route of the whole edited design), which run e6 had applied to run n8's detailed route from a copy of n8's folder. No commit was taken into the clone during the run.

Synthesis through the detailed route reported what n8 reported: 3,162 diodes at global route, 30 markers and 276 antenna nets after the detailed route. The ECO stage then reported e6's figures line for line (2,804 cells added, 0 router markers, 535 antenna nets), and sign-off read e6's figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - n8 (d321b5e)
     - r9 (cfd9182)
   * - Layout time (8 threads); ECO stage, its route
     - 6,513 s; 3,046 s, 2,678 s
     - 7,277 s; 3,205 s, 2,670 s
   * - Setup, sign-off, functional mode
     - +0.082 ns at ss
     - +0.186 ns at ss (rast_req_tile[1] to u_reader/seen_q), +2.935 ns at tt, +3.719 ns at ff
   * - Hold, sign-off
     - 0.062 ns at ff
     - 0.036 ns at ff, 0.098 ns at tt, 0.299 ns at ss (u_setup/head_box[43] to head_box[45]/SCD at ff and tt)
   * - Port-register skew of core_clk at ss
     - 0.514 ns, 2 of 226 over
     - 0.407 ns, none over
   * - Router markers, shorts, DRC, LVS in sign-off
     - 8, 2, 1, 1 short, all on u_reader/net4667
     - 0, 0, clean, clean
   * - Antenna nets
     - 273
     - 535
   * - Slew pins over at ss, tt, ff; capacitance pins
     - 583, 253, 153; 1
     - 703, 272, 82 (worst 3.51 ns at the output rast_rsp_data[10]); 0
   * - Clock report at ss
     - PASS, 3.344 ns max, 2.930 ns mean
     - PASS, 3.294 ns max, 2.905 ns mean, 2.231 ns min
   * - Hub report
     - 3.306 ns to 84 enables, 5.007 ns to 1,029 others
     - 3.245 ns, 5.070 ns, 86 endpoints over
   * - Static drop; cells; cell area; power
     - 1.04%; 69,505; 767,625 um2; 196.6 mW
     - 1.04%; 69,506; 767,635 um2; 196.7 mW
   * - Sign-off time
     - 1,817 s
     - 2,098 s

Sign-off ended ``SIGNOFF FAIL`` on four rows of ``signoff/pending`` (dlp_top:routing, drc, lvs and clocks) that nothing failed under any more; they are removed. Open, as listed: 535 antenna nets, 703 slew pins at ss, the hub's budgets, the placed size and the B step. The scan shift through every chain, the four-state check, the floorplan and spare check, the clock report at every corner and the views check passed, each with its bad input failing as it should.

A second sign-off run on r9's final database (``--record``, 4 jobs, with the pending list of commit 50b156e, where those four rows are gone) ended ``SIGNOFF OPEN``: 27 checks passed, antenna and electrical open. ``runs/signoff.csv`` is recorded from it.

B step
------

The B step (``make b-step``) read r9's final database, rewired the spare cells (32 nets touched; no cell added, moved, resized or removed) and routed the touched nets among the held wires of the rest. All four attempts were refused, each releasing the held nets within 1.5 um of the last attempt's markers:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Markers on the routed nets
     - Held nets released for the next attempt
   * - 1
     - 28 (met1 shorts and spacing)
     - 134
   * - 2
     - 68
     - 418
   * - 3
     - 153
     - 689
   * - 4
     - 172
     - 685

The first attempt's markers sit at the spare cells' pins beside held wires: at x 2,208 to 2,265 um, y 809 to 886 um by lane 2 (the release-stall spares, ``release_stall``, ``release_held_n``, ``spare0_relay_2``, one of them against the VGND rail), and at x 1,910 to 1,931 um, y 1,290 to 1,310 um among u_regs (``spare_98_low``, ``stack_fill_relay_2``). As on n6, n7 and n8, each release makes the route worse. The step took 4,388 s, and no B database exists. The antenna and slew classes are the subject of runs e8 and x2 (``e8-eco-repair-and-antennas.rst``) and of the clean-checkout run r10 of commit cdf82e5.

``r9-final.png`` is the final database by unit (``flow/instances.tcl`` and ``flow/picture.py``); the placement is n8's, since no stage before the ECO changed.

Run r11: the antenna stage on r9's folder
-----------------------------------------

Run r11 is ``make signoff`` (``JOBS=8``) in r9's clone after pulling commit 3caa5f9, so it is not a clean checkout of that commit. The stamps kept every stage through the ECO, whose inputs are byte for byte cfd9182's. The antenna stage, the final stage, GDS and sign-off ran anew.

- Antenna stage (2,640 s): the repair found 535 nets and added 3,250 diodes. The first route stopped with DRT-1231 at u_fetch/fetch_pc[23]/RESET_B. With net818's wires removed, the second route reached 0 markers in 2,092 s, and 80 nets were left.
- Sign-off (2,079 s): setup +0.175 ns at ss, hold 0.031 ns at ff and 0.091 ns at tt, port-register skew 0.405 ns. Routing, DRC, LVS and IR drop passed.
- Open: 80 antenna nets (copy_pointer[11] at 3,734.89 on met3 against 2,956.40 among them), and 615, 190 and 41 slew pins at ss, tt and ff (worst 3.423 ns at the output rast_rsp_data[10]).
- Counts: 72,756 cells, 775,768 um2, 196.6 mW.
- The verdict was ``SIGNOFF FAIL`` on the record alone: excepted_endpoints 4,806 against the 4,702 recorded from r9. ``runs/signoff.csv`` was not recorded from r11.
- The session stopped the script after sign-off, during its clock report. The project's scripts were not run on r11's database.
