p9 to p12: lanes fenced into the streets, and other placements
==============================================================

The plan places each lane and its free map in its half of a lane street, beside its bank's port-0 pins. Run r1 left most of its 18,241 router markers in the gap between the bank rows and the middle street, where the free placement of p8 had put five lanes, four free maps, the reader and the slot, while the west street stayed almost empty. These runs test the plan's streets against that free placement, all from the floorplan and grid of p8 (RTL frozen at f2bc55c), with the clock tree of the committed ``flow/cts.tcl``.

Fences
------

OpenROAD's fences could not be used. With a region and group for each lane, the global placer counted some 93,000 dummy sites into each fence's fixed area, reported a utilization of -222% and diverged (GPL-0307). The legalizer then crashed in its padding check on the groups (signal 11 in ``dpl::PlacementDRC::checkPadding``). Running the placer once per lane, with the rest held still and the core outside the fence blocked, diverged as well (GPL-0305), since the blockages and the held cells were both counted as fixed area.

``flow/place.tcl`` therefore places the design free, and with ``LANE_FENCES=1`` spreads each lane evenly over its fence, keeping the order of its cells in x and in y, before the legalizer runs. A fence is the lane's half of its street, from the middle of the gap (10 um kept clear for the trunk) to the far end of its bank. Placing the rest of the design again around the fenced lanes stalled at 53% overflow, so the other units keep their free positions.

In p9 each free map was spread over its whole fence with its lane, and the free maps' allocation search missed the clock by 2.263 ns at placement (21 endpoints, all ``alloc_chunk``). In p10 each free map keeps a share of the fence at its gap end, in proportion to its area, and placement missed by 0.774 ns on 11 lane endpoints (``tail_now``, ``copy_pointer``, ``valid_now``), which the tree stage's repair brought to -0.323 ns.

Global route
------------

A probe of global route (``make groute-probe``) compares the placements on the same terms: 0.3, 0.25, 0.1, 0.1 and 0.1 of met1 to met5 held back, no non-default rules, three rounds of rip-up. Most of its overflow lies more than 10 um inside the SRAMs, where the grid counts the macros' own obstructions against the reduced capacity and no wire goes; the figure that matters is the overflow outside them.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Wirelength (m)
     - Overflow
     - Outside the SRAMs
     - Setup on global wires at ss (ns)
   * - p8
     - free, density 0.5 (as r1)
     - 6.03
     - 24,158
     - 5,069
     - -0.973
   * - p10
     - lanes fenced into the streets
     - 8.19
     - 72,505
     - 33,115
     - -1.261
   * - p11
     - free, density 0.4
     - 6.58
     - 23,512
     - 5,947
     - -0.711

.. code-block:: text

   p10  met1            915437        266737           29.14%            12 /  2 / 26776
   p10  met2            899612        328277           36.49%             2 / 13 / 29058
   p10  Total          3211767        947534           29.50%            32 / 26 / 72505
   p10  [INFO GRT-0018] Total wirelength: 8190955 um
   p8   Total          3210553        673629           20.98%            15 / 11 / 24158
   p8   [INFO GRT-0018] Total wirelength: 6033511 um

The fences make routing worse, not better. The lanes are tied together by about 200 nets that reach all eight lanes (window edges, edge steps and copied pointers from traverse, each loading a register in every lane), so with the lanes in four street halves those buses cross the bank rows, where only met5 and part of met4 are free. ``p10-placed.png`` shows the fenced lanes (green) and free maps (olive) after legalization, and ``p10-congestion.png`` the overflow (magenta) over banks 2 and 3 and down both streets. The free placement gathers the lanes around the buses, which is why they crowd the gap.

A lower placement density (p11) spread the cluster but raised the wirelength by 9% and the overflow outside the SRAMs by 17%. p12 ran the placer's routability mode at a density of 0.5. Its routability phase never started, since the placer's own congestion estimate stayed under its trigger, and the probe gave exactly the figures of p8 (6,033,511 um, 24,158 tracks).

Decision
--------

The flow keeps the free placement at density 0.5, and ``LANE_FENCES`` stays off. The crowding in the gap is left to the route: global-route layer adjustments and more rounds of detailed routing are the next levers. Streets would serve only with one register stage per street on the broadcast buses, so that one bus crosses a row instead of eight; that is an RTL change after the freeze, and this run is its reason if it is made.

Not checked
-----------

The fenced placements were not routed in detail, and the probe's figures are not those of the flow's own global route, which keeps the trunk's rules and ten rounds of rip-up. Its setup figures come from clock nets routed without their rules, so they compare placements only roughly. The probes of p8, p11 and p12 ran from a copy of ``flow/groute.tcl`` that equals its probe mode; p10's figures were made again with the committed ``make groute-probe`` and matched.
