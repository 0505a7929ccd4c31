Probe x3: slew, capacitance and hold repair in the antenna stage's rounds
=========================================================================

Probe x3 runs the antenna stage of commit 7d06642 (``flow/antenna.tcl`` with ``flow/antenna_round.tcl``) at 7 threads on a copy of run r12's detailed route (``5_2_route.odb``, the database before the ECO, taken in place of the ECO's), started by hand with ``openroad -threads 7 flow/antenna.tcl``. It is no clean checkout and no database of the flow: its start has the hold misses and the 30 router markers that the ECO repairs. Its session scripts were those of 7d06642 before the hold repair was added to the round, so its rounds repaired slew and capacitance only. The figures are the stage's own lines in its logs.

Why
---

Runs r9 and r11 left 703 and 615 slew pins over the limit at ss. The ECO stage repairs slew on the extraction of the detailed route that it replaces and then lays every wire again from one global route, which lays some nets longer than the repair saw. A round after that route can repair on the route's own extraction: each round extracts both corners with the kit's rules (``flow/extract.tcl``), runs ``repair_design`` with the ECO's margins, legalizes the new and resized cells with every other cell locked, removes the wires of each net whose pins changed or whose cells moved, guides those nets by an incremental global route (as ``flow/reroute.tcl`` does), and hands them to the round's detailed route with the diodes of the antenna repair.

What it read
------------

.. list-table::
   :header-rows: 1

   * - Point
     - Figure
   * - Round 1, start
     - 276 antenna nets; 2,206 diodes added
   * - Round 1, extraction (79 s)
     - setup +0.088 ns at ss, hold 0.015 ns at ss and -0.130 ns at ff, 2,267 slew and 1 capacitance violations
   * - Round 1, ``repair_design`` (21 s)
     - 1,766 slew and 8 capacitance violations found, 1,346 cells resized, 406 buffers in 752 nets
   * - Round 1, legalization
     - 1,752 cells new or resized; 704 placed cells moved, 31 of them 20 to 50 um and 3 over 50 um (wire4362, buf_16 to clkbuf_16, 58.4 um); a new buffer 249 um from where the repair put it
   * - Round 1, incremental global route (395 s)
     - wires of 4,886 nets removed and guided again, ``GRT-0115`` (finished with congestion)
   * - Round 1, detailed route (2,139 s, 7 threads)
     - 41,953 markers in its first round, 833 at its fourth, 9 from its 12th on: eight met4 shorts and one via4 cut spacing of u_reader/net4667 against VPWR, VGND and the SRAM g_bank[1] at (942, 1,002 to 1,008)
   * - Round 2, start
     - 219 antenna nets; 1,907 diodes added
   * - Round 2, extraction (the probe was stopped in its route, at 362 markers in the fourth round, for cores)
     - setup -2.273 ns at ss, hold 0.124 ns at ss and -0.238 ns at ff, 799 slew and 7 capacitance violations

The round cut the slew pins from 2,267 to 799, but lost 2.36 ns of setup. A timing report on the first round's routed database with the second round's extraction (ss) names the cause: the worst path, u_slot/copy_index[4] to g_lane[2].u_lane/word_now[1], runs through nets that the round laid anew with 0.47 to 0.54 pF (gain1305/X 0.472 pF, g_lane[2].u_lane/_2790_/Y 0.536 pF, _3487_/Y 0.496 pF with 2.677 ns of slew), where the repair had estimated them from the placement. Eight more lane-2 endpoints failed, down to -0.06 ns. The incremental global route had guided the changed nets through a design that was already full (``GRT-0115``), and the detailed route followed those detours. The round also left more antenna nets (219) than the first round's diodes had been placed for, since every net that it laid anew was judged again.

Result
------

Commit 7352c32 turns the round's slew repair off (``ANTENNA_SLEW_REPAIR=1`` turns it on) and keeps two antenna rounds. The slew pins that the ECO's route leaves stay open. A repair that helps here would have to keep the changed nets' routes short: fewer resized cells (1,346 of the 1,752 changes were sizes, and each resize laid all of the cell's nets again), or guides bounded near each net's box.
