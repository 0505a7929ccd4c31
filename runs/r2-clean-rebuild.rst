r2: make signoff from a clean checkout
======================================

r2 is ``make signoff`` run in a fresh clone of commit 7d54fc7, with an empty ``build/``, on 8 threads (``JOBS=8``, the default). It builds dlp_top from the committed files to GDS, runs ``signoff run signoff/dlp_top.toml`` in full, and then the project's own checks with their bad inputs. Other runs shared the machine for most of it, at 4 to 8 threads.

A first attempt, on commit c4c13b1, stopped at the detailed route: the stage failed on its 18,241 markers, so no GDS was built and the sign-off run found no files. Commit 7d54fc7 lets the stage go on to fill and GDS with markers left, stopping only on an unrouted net, and leaves the markers to sign-off's routing, antenna, DRC and LVS checks.

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - Synthesis
     - 93
   * - Scan replacement, floorplan, grid
     - 23
   * - Placement, spares, legalization
     - 263
   * - Scan stitching
     - 54
   * - Clock tree
     - 132
   * - Global route
     - 182
   * - Detailed route
     - 5,411
   * - Fill, final database, GDS
     - 54
   * - All, as the script timed it
     - 6,212

The layout is r1's. Every stage ran on the same inputs, and the detailed route, on 8 threads where r1's had 14, went through the same rounds to the same markers:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 115196.
   [INFO DRT-0199]   Number of violations = 83470.
   [INFO DRT-0199]   Number of violations = 78132.
   droute: 18241 routing violations
   droute: 871 antenna violations
   droute: 0 unrouted nets
   finish: logic    70425
   finish: decap   281713
   finish: fill     33885
   finish: tap      56521

Sign-off
--------

``scripts/signoff.sh`` ran ``signoff run signoff/dlp_top.toml -D flow=build/flow -j 8`` in 3,030 s. It ended ``SIGNOFF OPEN``: 23 checks passed, and the seven that failed are all on the pending list, with r1's figures, which r2 met exactly except for DRC.

.. code-block:: text

   OPEN  electrical   7 of 19 items passed, 398 s
   OPEN  antenna      0 of 1 items passed, 398 s
   OPEN  slack        38 of 45 items passed, 402 s
   OPEN  clocks       13 of 16 items passed, 587 s
   OPEN  routing      4 of 21 items passed, 998 s
   OPEN  lvs          9 of 10 items passed, 1628 s
   OPEN  drc          3 of 17 items passed, 3019 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN dlp_top (not signed off): 23 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Setup is -0.734 ns at ss, hold -0.090, -0.124 and -0.086 ns at ss, tt and ff, the router leaves 25,065 markers by sign-off's count, LVS finds 757 shorts, and the DRC deck 6,224 markers (6,205 in r1's record). Power is 199.0 mW and the static drop 0.97%.

The project's checks after it:

.. code-block:: text

   == clock-report: pass (150 s)
   == clock-report-bad-input: pass (1 s)
   == scan-shift: pass (75 s)
   == scan-shift-bad-input: pass (60 s)
   == xcheck: pass (7 s)
   == xcheck-bad-input: pass (9 s)
   == floorplan: FAIL (52 s)
   == floorplan-bad-input: pass (42 s)
   == hub-report: FAIL (19 s)
   failed steps: floorplan hub-report
   signoff: 9 passed, 2 failed in 160 minutes

``make signoff`` took 9,657 s (161 minutes) from the clean checkout, where the script's own line rounds down to 160: 6,212 s for the layout, 3,030 s for the sign-off run and 415 s for the project's checks.

The floorplan check failed on the final database because it counted the 281,713 decaps and 33,885 fill cells as logic (97.01% utilization, spares 0.55% of the cell area). It now leaves them out, and on the same database passes every item, with utilization at 48.61% and spares at 2.99% within 137 um of every cell. The hub report failed on the B step's 4.6 ns budget, 73 free-map pins up to 5.162 ns, a miss already listed as ``hub_to_endpoints``. ``scripts/signoff.sh`` now counts a listed miss of its own scripts as open, as sign-off does its own.

Not checked
-----------

r2 does not cover the flow changes committed after 7d54fc7 (the clock tree's port balancing and slew splits, the wider read channel and gap, the ECO stage). Those are in r3.
