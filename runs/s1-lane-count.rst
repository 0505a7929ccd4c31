s1: lane count set by size
==========================

The requirements accept 4 to 8 binning lanes and ask for the count whose placed size comes nearest the plan's 37,000 cells. Commit c54dcb0 made the lane count a build option, and both counts were taken through synthesis and placement with the flow of that commit, 4 threads each. The only change to the flow was in a scratch copy of ``flow/place.tcl``, whose loop over the lane clock gates assumed 8 lanes. ``scripts/size_report.tcl`` counts cells, flops and area by unit, without taps, fill, decaps or SRAMs.

.. list-table::
   :header-rows: 1

   * - Figure
     - 4 lanes
     - 8 lanes
   * - Cells after synthesis
     - 52,342
     - 58,736
   * - Cell area after synthesis (um2)
     - 490,394
     - 533,892
   * - Cells and area after scan replacement (um2)
     - 52,342 and 556,746
     - 58,736 and 605,850
   * - Cells as placed
     - 60,431
     - 67,437
   * - Cell area as placed (um2)
     - 688,909
     - 747,747
   * - Flops as placed
     - 10,886
     - 11,780
   * - Core and die (um)
     - 3113 x 2228 and 3133 x 2249
     - 3140 x 2244 and 3160 x 2266
   * - Setup WNS and TNS after placement (ns)
     - -0.192 and -0.227
     - -0.105 and -0.165

Four lanes come nearer 37,000 placed cells, so ``LANES`` is 4. The saving is 7,006 cells, about a tenth, because each lane's window registers, edge tests and append stage halve while the 3,520 pointer flops, the eight free maps and the rest of the block stay.

.. code-block:: text

   size: unit                  cells    flops     area um2
   size: lanes                 15412     4446       212780
   size: setup                 12868     1167       100349
   size: free maps              8195      672        58805
   size: fetch                  5333     1747        83964
   size: total                 60431    10886       688909

Where the cells go
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Synthesis, 4 lanes
     - Placed, 4 lanes
     - Placed, 8 lanes
     - Flops placed, 4 lanes
     - Area placed, 4 lanes (um2)
   * - lanes
     - 15,051
     - 15,412
     - 21,739
     - 4,446
     - 212,780
   * - lane clock gates
     - 4
     - 5
     - 13
     - 4
     - 110
   * - free maps
     - 8,059
     - 8,195
     - 8,217
     - 672
     - 58,805
   * - setup
     - 12,599
     - 12,868
     - 12,996
     - 1,167
     - 100,349
   * - fetch
     - 5,189
     - 5,333
     - 5,406
     - 1,747
     - 83,964
   * - traverse
     - 3,942
     - 4,028
     - 3,991
     - 841
     - 47,238
   * - reader
     - 2,885
     - 3,627
     - 3,690
     - 487
     - 45,955
   * - slot
     - 983
     - 1,143
     - 1,537
     - 207
     - 13,323
   * - decode
     - 1,440
     - 1,482
     - 1,484
     - 559
     - 26,587
   * - regs
     - 1,813
     - 1,910
     - 1,864
     - 227
     - 16,171
   * - regport
     - 253
     - 253
     - 253
     - 135
     - 4,999
   * - stall hub
     - 29
     - 38
     - 37
     - 4
     - 358
   * - synchronizers
     - 14
     - 14
     - 14
     - 4
     - 163
   * - bank wrappers
     - 32
     - 320
     - 347
     - 0
     - 3,934
   * - other
     - 49
     - 49
     - 85
     - 4
     - 387
   * - repair buffers
     - 0
     - 3,653
     - 3,696
     - 0
     - 54,431
   * - spare groups
     - 0
     - 2,101
     - 2,068
     - 382
     - 19,357
   * - total
     - 52,342
     - 60,431
     - 67,437
     - 10,886
     - 688,909

The plan's 37,000 cells assumed about 7,900 flops and 29,000 logic, buffer and clock cells. The flops came out at 10,886. Beside the estimate's pointer, prefetch and free-map flops there are the lanes' own pipeline (926 flops at 4 lanes), setup's pipeline and queues (1,167), traverse with the street copies (841), decode (559) and the spare groups' 382 flops. The logic came out at about 41,800 cells after scan replacement, 44% over the estimate, mostly in three places:

- Setup has 11,700 logic cells for two shared multipliers and the three edge equations. The synthesis settings map adders and compares for delay with no full-adder cells, because a full adder takes about 1.2 ns at the slow corner, so each adder becomes parallel-prefix logic of small cells.
- The lanes have about 11,000 logic cells, most of them the multiplexers that read and write a tile's 22-bit pointer among the lane's 40 tiles, which stay the same in total at either lane count.
- The eight free maps have about 7,500 logic cells for the lowest-free-chunk search over 64 bits and the two compares of the next count.

Placement adds 3,653 repair buffers on the long wires of a 3.1 mm field and 2,101 spare-group cells. The plan's size is therefore corrected to the measured 60,431 cells as placed at 4 lanes, and no function was cut or padded to move it.

What was not run
----------------

Timing after placement is from placement parasitics, with the SRAM's typical-only view derated by 10%, so it is an estimate. Neither count was taken past placement in this run.
