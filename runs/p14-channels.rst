p13 and p14: a wider read channel and gap
=========================================

Run r1 left 6,203 of its 18,241 router markers in one 250 um square (x 1250 to 1500 um, y 750 to 1000 um), where the 99 um read channel between columns 1 and 2 opens into the 150 um gap between the bank rows. Four banks' read-data pins face that channel, their read registers are placed in it, and the free placement crowds the lanes into the gap beside it. p13 and p14 widen the read channel and the gap, taking the room from the east band and the north band, and keep everything else of p8: RTL frozen at f2bc55c, free placement at density 0.5 and the clock-tree stage of that time.

Both were judged with the global-route probe (``make groute-probe``) described in ``p10-lane-fences.rst``.

.. list-table::
   :header-rows: 1

   * - Run
     - Read channel, gap (um)
     - Wirelength (m)
     - Overflow
     - Outside the SRAMs
     - Away from their edges
     - Setup after the tree (ns)
   * - p8
     - 100, 150
     - 6.03
     - 24,158
     - 5,069
     - not counted
     - +0.229
   * - p13
     - 140, 200
     - 5.99
     - 11,552
     - 2,299
     - 1,217
     - +0.123
   * - p14
     - 180, 250
     - 5.93
     - 7,462
     - 789
     - 254
     - +0.049

.. code-block:: text

   p14  groute: met1  use  76.7%, overflow 6468, 439 of it outside the SRAMs
   p14  groute: met2  use  69.8%, overflow 183, 114 of it outside the SRAMs
   p14  groute: met3  use  57.4%, overflow 456, 169 of it outside the SRAMs
   p14  groute: met4  use  59.7%, overflow 42, 40 of it outside the SRAMs
   p14  groute: met5  use  76.2%, overflow 312, 27 of it outside the SRAMs
   p14  [INFO GRT-0018] Total wirelength: 5930343 um
   p14  cts: insertion delay 3.619 ns at ss is over the 3.5 ns limit

The field grows to 2,527 x 1,622 um, the north band shrinks from 671 to 568 um and the east band from 690 to 609 um, and the core and die stay as they were. ``p14-congestion.png`` is the probe's picture: the gap and the read channel are no longer red, and what overflow remains sits at the SRAMs' pin edges and over the macros, where the grid counts their own obstructions.

The floorplan check passed on p14 once the spare stage had two changes: a line of spare groups along the read channel, which is no longer under 100 um, and a group for each repair buffer left over an SRAM placed where the legalizer will put that buffer, at the SRAM's edge. Before that, two buffers just north of the top row were 155 and 297 um from a group. p14 has 175 groups, 2.47% of the cell area, with every cell within 142 um of one.

The flow takes p14's sizes. Setup after the tree fell from +0.229 to +0.049 ns with the longer field, and the probe's setup on global wires is only a rough guide, since its clock nets are routed without their rules. Neither run was routed in detail.
