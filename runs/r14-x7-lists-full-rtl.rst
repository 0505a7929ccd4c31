Run r14 and probe x7: the layout of the LISTS_FULL mend
========================================================

Run r14 is ``make signoff`` (``JOBS=8``) in a fresh clone of commit 8e73f4f, the RTL with the LISTS_FULL mend, beside a read-only copy of the lock, with an empty build folder. It ran from synthesis through the ECO stage, and its antenna stage did not end in the session. Probe x7 took r14's ECO database through the new timing stage, the final stage, GDS and a full sign-off run, without the antenna stage. So x7 is the only sign-off of the mended RTL's layout, and its antenna and slew figures are those of a layout that the antenna stage has not repaired.

Run r14
-------

Synthesis gave 52,551 cells and 556,945 um2 of cells after scan replacement, and the floorplan script derived the same core and die as at c54dcb0 (3,113 x 2,228 um core). Stage by stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Figures
   * - Synthesis to the tree
     - 602 s
     - after the tree: setup +0.068 ns at ss, hold 0.049 ns at ff
   * - Global route
     - 397 s
     - no overflow; setup -1.141 ns at ss on global-route wires after the diodes
   * - Detailed route
     - 3,805 s
     - 6 router markers, 259 antenna nets, 0 unrouted nets
   * - ECO
     - 3,374 s
     - 2,961 cells added; 0 router markers and 570 antenna nets after its route of the whole design; setup -0.481 ns at ss (two endpoints of ``u_setup/prim_edge``), hold -0.029 ns at ff, 1,145 slew pins at ss on its extraction

The antenna stage's first round stopped on its placement check in 156 s::

   [WARNING DPL-0011] Padding check failed (2).
   [ERROR DPL-0033] detailed placement checks failed.

``repair_antennas`` had placed 3,342 diodes and moved 1,598 cells, and left ``g_lane[3].u_lane/_3175_`` and ``spare_95_tie`` closer than the padding that keeps cells which break npc away from conb_1 and and2_0 (a check of r14's ECO database before the diodes passed). ``make signoff`` then went on to its other steps on a missing database, and each failed or was listed open. Commit b1b0ce0 lets a diode round list padding failures and go on, since the final stage finds and mends the pairs that break npc and DRC judges the result; any other placement failure still stops the round. Its first version reused the round's cell count as a name, which stopped the restarted round at once (a41284b mends it). The clone was pulled to a41284b, then 13a8358, and ``make signoff`` started again; the stages through the ECO were kept by their stamps. The first round then placed the same 3,342 diodes and routed for more than 57 minutes on a machine shared with the probe and the B-step helper. It could not reach sign-off in the session, so it was stopped at 03:03 UTC during that route. No antenna database of r14 exists.

Timing stage
------------

The ECO repairs on the extraction of the route that it replaces, and its own route of the whole design then lost 0.6 ns on the ``u_setup/prim_edge`` paths, which end in a chain of four wire buffers. The new timing stage (``flow/timing.tcl``) repairs the routed database on its own extraction: setup by sizing and pin swaps to a margin of 200 ps, then hold to 50 ps at both corners, legalizes only the new and resized cells, and lays again only the nets that changed. It repeats once if setup is still negative on the routed extraction. Three faults of the tool were met on a copy of r14's ECO database and are worked round in the script:

- Repair without the global router set up crashed in the router's database callback when it swapped a master.
- With the router's view loaded, repair estimated a new net from a route that reached one pin (RSZ-0074), so the nets are estimated from the placement again and the extraction is annotated once more.
- Buffering and buffer removal then crashed in the router (``makeBufferedNetGroute``), so setup repair only sizes and swaps pins.

.. list-table::
   :header-rows: 1

   * - Try on r14's ECO database (3 threads)
     - Repair
     - After the route of the changed nets
   * - Setup margin 50 ps
     - 19 cells sized, 30 hold buffers; +0.059 ns estimated
     - 104 nets, 0 router markers in 884 s; setup -0.109 ns, hold 0.049 ns at ff
   * - Setup margin 200 ps (13a8358)
     - 25 cells sized, 30 hold buffers; +0.213 ns estimated
     - 119 nets, 0 router markers; setup +0.055 ns, hold 0.051 ns at ff; one round

Probe x7
--------

Probe x7 is the second try's database (``flow/finish.tcl`` and ``flow/gds.py`` of 13a8358) through ``signoff run signoff/dlp_top.toml -j 6``, beside a copy of the lock. It signed off every check but antenna and electrical, and its record check compares with c54dcb0's figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - r12 (c54dcb0's RTL, recorded)
     - x7 (8e73f4f)
   * - Verdict
     - SIGNOFF OPEN (record run)
     - SIGNOFF FAIL: 27 passed; open antenna and electrical; failed record (excepted endpoints 4,764 against 4,808, wire length 4.925 m against 4.679 m)
   * - Setup at ss, functional mode
     - +0.105 ns
     - +0.055 ns, ``u_setup/token[238]`` to ``u_setup/prim_edge[36]``; +3.392 ns at tt, +4.076 ns at ff; shift mode +2.697 ns at ss
   * - Hold
     - 0.033 ns at ff
     - 0.049 ns at ff and 0.130 ns at tt (``m_axi_rdata[13]`` to ``u_fetch/beat_data[13]``), 0.379 ns at ss
   * - Routing, DRC, LVS
     - 0 markers, clean, clean
     - 0 markers, clean, clean
   * - Antenna nets
     - 50
     - 571 (no antenna stage)
   * - Slew pins at ss, tt, ff; capacitance
     - 761, 187, 45; none
     - 1,145, 247, 65 (worst ``rast_rsp_data[27]`` 3.147 ns at ss); 1 pin at ss
   * - IR drop, power
     - 1.04%, 196.58 mW
     - 1.04% (18.7 mV), 197.26 mW
   * - Cell area
     - 778,768 um2
     - 772,780 um2

The picture of x7's final database is ``x7-final.png`` (lanes green, SRAMs grey).

``make sram-paths`` on x7's parasitics gave the worst paths with and without the SRAMs. Paths that start or end at an SRAM are estimates at ss and ff, since the SRAM has a typical view only:

.. list-table::
   :header-rows: 1

   * - Corner and check
     - All paths
     - Into an SRAM
     - From an SRAM
   * - ss setup
     - +0.055 ns, ``u_setup/token[238]`` to ``u_setup/prim_edge[36]`` (no SRAM)
     - +1.690 ns, ``u_reader/bank_q[1]`` to ``g_bank[0]`` addr1
     - +2.246 ns, ``u_pointer_sram`` dout1 to ``u_reader/pointer_q[3]``
   * - ss hold
     - +0.379 ns (no SRAM)
     - +0.819 ns, lane entry to ``g_bank[3]`` din0
     - +5.783 ns
   * - ff setup
     - +4.076 ns (no SRAM)
     - +4.077 ns, ``g_bank[2]`` dout1 to its own addr1 (the chunk-link read)
     - +4.077 ns
   * - ff hold
     - +0.049 ns, ``m_axi_rdata[13]`` to ``u_fetch/beat_data[13]`` (no SRAM)
     - +0.242 ns, lane entry to ``g_bank[3]`` din0
     - +5.904 ns

What was not run
----------------

- The antenna stage on the mended RTL's layout, so x7 carries 571 antenna nets and 1,145 slew pins at ss that the stage's rounds were built to cure (r13 on c54dcb0: 4 nets and 6 slew pins).
- The project's scripts on x7 (clock report, scan shift, floorplan and hub reports, views) and the B step. x7's folder is a probe, not a clean checkout.
- A record run: ``runs/signoff.csv`` still holds c54dcb0's figures (r12).
