p16: units seeded into their regions
====================================

The free placement packs the lanes, free maps, reader, slot, traverse and setup around the middle of the gap between the bank rows and the street between columns 2 and 3, and leaves the outer streets, the read channels and the east band nearly empty (r3, and the 4-lane placement of s1). Run p16 tried to place each unit on its data flow instead, on the 4-lane netlist of commit c54dcb0 and on r3's 8-lane netlist, with a scratch version of ``flow/place.tcl`` that was not committed.

Method
------

After the free global placement, each unit's cells were spread over its region at the target density, keeping their order in x and in y: each lane in its half street at the gap between its two banks, with its free maps at the gap end, the reader and the slot under the pointer SRAM, and the register port at the west edge. Global placement then ran again.

- Incremental placement from the seeded positions (8 lanes) left the other cells at the core centre, still at 53% overflow after 300 iterations, and then spread every unit over the whole die. HPWL rose from 2.69 to 5.70 m.
- With the seeded cells fixed and the rest placed again, the placer never converged. Overflow stayed at 0.33 to 0.675 whatever the seeding, the blockages over the regions or the bin count, while its penalty rose to about 1,000 and HPWL grew without end. The cause was not found. Cells caught inside the SRAMs (174) and inside the seeded regions (32) were ruled out.
- Stopped by hand at 42% overflow (4 lanes), the lanes, free maps and reader stood where the plan draws them, but traverse and setup piled into the read channel between columns 1 and 2, and the window buses from the streets crossed banks 1, 2, 5 and 6, as in p10.

.. image:: p16-seeded.png
   :width: 480

Figures
-------

Global-route probe of the committed stage, capacity held back by 0.3, 0.25, 0.1, 0.1 and 0.1 on met1 to met5. The 4-lane rows were probed straight from the placed database, without a clock tree, so they compare only with each other.

.. list-table::
   :header-rows: 1

   * - Database
     - Wirelength (m)
     - Overflow
     - Outside the SRAMs
     - Away from their edges
   * - r3, 8 lanes, after the tree
     - 5.94
     - 7,535
     - 802
     - 234
   * - 4 lanes, free placement (s1)
     - 5.45
     - 9,154
     - 1,551
     - 863
   * - 4 lanes, seeded and fixed, stopped at 42% overflow
     - 8.46
     - 92,078
     - 33,229
     - 24,584

Outcome
-------

Seeding some units moves the cluster rather than removing it, and the street copies of the window register did not stop the buses crossing the bank rows once traverse and setup crowded into the middle read channel. The flow keeps the free placement. The stitch stage was not run on the seeded placement of 4 lanes, and no clock tree was built on it.
