Runs p19a to p19e: the street's density and the met4 strap pitch
==================================================================

Run n6's ECO route left its 94 markers in two spots, not across the whole street: 54 at x 1,902 to 1,932 um, y 1,014 to 1,018 um, where the street between columns 2 and 3 meets the row gap, and 40 at x 1,910 to 1,976 um, y 1,304 to 1,331 um (read from n6's ``reports/eco_drc.rpt``). Both lie beside a pair of met4 straps (VPWR at x 1,909.9 and VGND at 1,923.5 um in the first, 1,937.1 and 1,950.6 um in the second), where the grid drops a via stack to the rails on every row. A scratch script (not committed) listed the cells there from n6's final database: in the first spot, among 36 cells, two clkbuf_16 tree leaves, two buf_12 (a scan-enable buffer and a traverse driver), a buf_8, a nor2_8, three o21ai_4 and a sedfxtp_4, with the scan-enable net scan_enable_832 in 23 of the markers; in the second, 110 cells of the register unit in 34 by 25 um, 16 of them diodes in columns beside its gates. The cell density read on n6's clock-tree database in 40 um bins over the street was 45 to 60%, with bins of 82 to 93% at y 1,220 to 1,340 um.

The grid had a met4 strap every 13.57 um (a pitch of 27.14 um a rail), each with a via stack down to the met1 rails on every row. Sign-off read 0.97% of static drop on n6 (17.4 mV) against the limit of 3%.

Each run below rebuilt the stages from the power grid (or the placement) to the clock tree from n6's synthesis and floorplan databases (commit 8645d8d's netlist and the scripts of commit 065f9b6, 4 threads; p19a to p19c with n6's grid, which ``PDN_MET4_PITCH=27.14`` gives there), and was judged with the global-route probe (``make groute-probe``: capacity kept back on every layer, three rip-up rounds). The hot spot is the box x 1,850 to 2,030 um, y 980 to 1,380 um; its overflow is the sum of the probe report's entries whose centre lies in the box (scratch script, not committed). That script reads 166 for n6's probe, where ``p18-register-port.rst`` quotes 158 for the same report from an earlier scratch script.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup after the tree's repair
     - Setup on the probe's wires
     - Probe demand
     - Probe overflow (away from the SRAMs' edges)
     - Hot spot
   * - n6 (p19c)
     - none; ``PLACE_ROUTABILITY=1`` placed every cell as n6 did
     - +0.027 ns
     - -0.398 ns
     - 643,328
     - 10,490 (1,933)
     - 166
   * - p19a
     - partial blockage of 70% over the top row's street between columns 2 and 3 (``STREET_DENSITY=70``)
     - +0.004 ns
     - -1.436 ns
     - 659,089
     - 13,978 (3,077)
     - 0
   * - p19b
     - the same at 50% (``STREET_DENSITY=50``)
     - -0.015 ns
     - -0.291 ns
     - 664,165
     - 15,316 (3,075)
     - 0
   * - p19d
     - met4 straps every 27.14 um, a pitch of 54.28 um a rail (``PDN_MET4_PITCH=54.28``)
     - +0.027 ns
     - -0.326 ns
     - 640,633 (capacity 3,300,500 against 3,149,070)
     - 9,137 (1,619)
     - 51
   * - p19e
     - met4 straps every 40.71 um (``PDN_MET4_PITCH=81.42``)
     - +0.027 ns
     - -0.369 ns
     - 639,663 (capacity 3,346,402)
     - 8,929 (1,368)
     - 35

The blockage emptied the street but pushed its cells west: the probe's overflow in 200 um bins rose most at x 1,200 to 1,600 um, the read channel between columns 1 and 2 and the SRAM edges beside it: from 240 to 1,705 tracks at y 1,000 to 1,200 um, and from 111 to 761 in the gap below, so both settings stay off (``p19a-congestion.png``). Fewer straps gave the router more met2, met3 and met4 everywhere and took the hot spot's overflow down by 69% (``p19d-congestion.png``), with the placement unchanged in its timing.

The drop was compared with OpenROAD's own grid analysis on each placed database (``analyze_power_grid`` on 3_place.odb, one activity of 0.2 for every net, the SRAMs at their Liberty power alone; scratch script, not committed): worst drop on VPWR 7.86 mV for n6's grid, 10.8 mV at 54.28 um and 12.6 mV at 81.42 um. This analysis reads less than sign-off's (17.4 mV on n6, which adds 8 mW to each SRAM), so by the ratio the pitch of 54.28 um would read about 24 mV (1.3%) in sign-off; that figure is an estimate until run n7 measures it.

``flow/pdn.tcl`` now lays the straps at 54.28 um a rail. Every strap position is one of the old grid's, so the SRAMs' long edges stay clear of them as ``flow/floorplan.tcl`` places them. p19e's further gain in the hot spot (35 against 51) is small beside its drop, and is left for a later run.
