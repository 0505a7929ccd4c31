Probe x6: targeted rounds on r12's routed database
===================================================

Probe x6 runs the antenna stage's new targeted rounds (``flow/targeted_repair.tcl``, ``flow/route_buffers.py``) on a copy of run r12's antenna database, which is r12's final database before its fill: the copy stands in the folder as ``5_3_eco.odb``, and the stage runs with ``ANTENNA_ROUNDS=0 ANTENNA_TARGETED=2``, its route sessions on 8 threads, as the flow's two diode rounds would have left it. The scripts are those of 2cb181e; the second targeted round stopped on a name that the first round had used, and after the fix (4399e7c) rounds 2, 3 and 4 ran as separate sessions from the first round's routed database with the stage's own commands. The probe's folder lacked the synthesized netlist at first, so the first sign-off run failed size, equiv and the gate-level run on a missing file; it also found the fault below, and the second run, on the database with the fault mended, is the one reported. The final stage, the GDS and a sign-off run (``signoff run signoff/dlp_top.toml -D flow=... -j 4``) followed. The figures of each try are the round's own lines and those of ``scripts/route_slew.tcl`` on the routed database of the try (the extraction that the rounds use, which matched sign-off's slew and hold on r12).

Why
---

r12 signed off with two classes open, both on nets that the ECO's route of the whole design laid:

- 50 antenna nets, 48 of them SRAM inputs (din0 of banks 4 to 7, csb0 of bank 0). Each runs 470 to 650 um of met4 into a pin of 0.06 um2 of gate, for a side-area ratio of 12,600 to 13,900; the rule allows at most 11,600 with any diode area (the met4 table ends at 22.5 um2 of diode and 11,600), so the diode rounds, however many, could not cure them (a third round, probe x5, took 50 to 47).
- 761 slew pins at ss on 148 nets, with a median routed length of 1,731 um. Most are driven by the ECO's wire buffers (buf_12, buf_16), and the route laid them up to 2.4 times their estimated length: ``rast_rsp_data[10]``'s buf_16 at x = 1,569 um drives 3,753 um of wire to the east pin at x = 3,132 um, by way of y = 1,700 um.

The tries
---------

.. list-table::
   :header-rows: 1

   * - Try (round 1, on r12's antenna database)
     - Slew pins at ss
     - Setup at ss
     - Hold at ff
     - Antenna nets after the route
     - Markers
   * - r12 as it stands
     - 761 (148 nets)
     - +0.113 ns
     - 0.033 ns
     - 50
     - 0
   * - 1: ``repair_design`` on the violators alone (every other net dont_touch), wires limited to 600 um, incremental global route
     - 432
     - +0.009 ns
     - 0.024 ns
     - 24
     - 0 (575 s)
   * - 2: buffers every 700 um along each violator's routed wire, incremental global route with 100 rounds
     - 157
     - +0.096 ns
     - 0.017 ns
     - 56
     - 0 (447 s)
   * - 3: as 2, the global route with no rip-up rounds
     - not timed
     -
     -
     -
     - 0 (445 s)
   * - 4: as 2, each split net guided by the guides of the net it came from, with a patch at each buffer
     - 182 (32 nets)
     - +0.113 ns
     - 0.031 ns
     -
     - 0 (528 s)

Try 1 put one buffer on each of 145 nets, where the estimate saw no more need, and the route laid the new segments round the same detours; some pins grew worse (``u_traverse/queue[107]/D`` 1.98 ns to 3.02 ns). Try 2 set the buffers by the route itself, but the incremental global route sent the new segments round the crowded band above the lower SRAM row: the segment from ``rast_rsp_data[16]``'s driver to its first buffer, 573 um east, came out 4,415 um long, by the die's south edge. Try 3 showed that the rip-up rounds were not the cause (``rast_rsp_data[16]`` 1,829 um to 4,415 um again). With the old guides (try 4) no net that kept its pins grew more than 28 um. Its 32 nets left were short nets with weak drivers (flip-flops, xnor2_1) and trees whose far loads the wire graph had not reached: the router reaches a pin by one via and leaves it by another, which the graph first did not join (net3963 at a diode).

The flow's rounds
-----------------

The committed rounds add to try 4 a join through each pin's shapes, and one buffer at a weak driver's pin where the wire nowhere reaches 700 um (only where the driver has 0.3 ns of setup slack). Run on the same database:

.. list-table::
   :header-rows: 1

   * - Round
     - What it did
     - Route (8 threads)
   * - 1 (targeted)
     - 48 SRAM inputs buffered; 272 buffers on 145 nets (14 at weak drivers); 320 cells added, 513 nets laid again, 465 nets of 193 split nets on their old guides
     - 666 s, 0 markers
   * - 2 (targeted)
     - 28 slew pins at ss on 10 nets before it (setup +0.110 ns, hold 0.032 ns at ff); 10 buffers on 8 nets, 18 nets laid again
     - 312 s, 0 markers
   * - 3 (diodes)
     - 39 antenna nets, 191 diodes
     - 409 s, 0 markers
   * - 4 (count)
     - 4 antenna nets left
     -

The clock nets over the limit (``clock_register_0_net`` 1.13 ns, ``clock_express_32_repeated_net``) are left alone: a data buffer on a clock trunk would change the tree's balance.

Sign-off of x6
--------------

The first sign-off run found a fault of the rounds: where a buffer took over an output port, the net on the driver's side kept the port's name, and the netlist, which names a port's wire by the port, then joined each such buffer's input to its output. Sign-off's structure check read 37 combinational loops and 37 nets with fighting drivers (``rast_rsp_data``, ``m_axi_araddr``), rtl 37 outputs unlike the RTL, and the gate-level bench did not build, while DRC and LVS passed. d09e395 gives the port's net the port's name in the round itself. On x6's database the same renaming was made by a one-off script of the probe (37 nets renamed, wires untouched), and the final stage, the GDS and sign-off ran again.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r12
     - x6
   * - Verdict
     - SIGNOFF OPEN (record run)
     - SIGNOFF FAIL: 26 passed; open antenna and electrical; failed record only (excepted endpoints 4,828 against r12's recorded 4,808)
   * - Setup at ss; hold
     - +0.105 ns; 0.033 ns at ff
     - +0.103 ns; 0.030 ns
   * - Antenna nets
     - 50 (48 at SRAM inputs)
     - 4 (``bank_read_data[72]`` on met2 at 481.79 against 400, ``g_bank[7].u_sram/net4101`` at din0[24] on met4 at 14,861 against 11,320, ``u_reader/net4697`` at 2,920 against 2,774, one more)
   * - Slew pins at ss, tt, ff
     - 761, 187, 45
     - 6, 0, 0 (all on the clock trunk ``clock_register_0_net``: ``clock_register_1/A`` 1.122 ns, and its diode), no capacitance pin
   * - Routing, DRC, LVS
     - pass
     - pass
   * - IR drop; power
     - 1.04%; 196.6 mW
     - 1.04%; 196.59 mW
   * - Cell area
     - 778,768 um2
     - 783,840 um2

What is left
------------

- Slew: the clock trunk ``clock_register_0_net`` (clkbuf_16 over 3,113 um), which the rounds leave alone. It wants a clock buffer in the trunk, placed with the tree's balance in mind.
- Antennas: four nets. ``g_bank[7].u_sram/net4101`` is an SRAM input that went over the ratio only after the diodes of a round (11,320 of the 11,600 that any diode area allows), when the targeted rounds had passed; the flow's order (diodes, targeted, diodes) leaves such a pin to diodes, which can't cure it. The other three are ordinary gates a little over the ratio after the last diode round.
- The rounds add 330 buffers and, with the last diode round, 521 cells in all.

Picture: ``x6-final.png``.
