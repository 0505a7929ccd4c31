f3: function checks on the frozen RTL
=====================================

``signoff run signoff/dlp_top.toml --only lock,design,bench,coverage,mutants -j 3`` on commit f2bc55c, the RTL of runs p8 and r1. The first draw of mutants was run, not the second.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        14 of 14 items passed, 107 s
   PASS  coverage     3 of 3 items passed, 162 s
           note: 2 points in constant functions, or in code that constants switch off, are not counted
   PASS  mutants      2 of 2 items passed, 444 s
           note: survivor 13 (all): rtl/dlp_sync.sv:13: u_regport.u_ack_sync.stage1 is never reset
   figures: bench_triangle_cycles=4 bench_appends_per_cycle=8 bench_cycles=15058 bench_triangle_cycles_latency16=4.344 bench_triangle_cycles_latency2=4

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - f3
   * - Lines covered
     - at least 90%
     - 100% (967 of 967)
   * - Branches covered
     - at least 90%
     - 100% (444 of 444)
   * - Mutants caught, general draw
     - 26 of 30
     - 96.7%
   * - Mutants caught, control logic
     - 14 of 20
     - 100%
   * - Triangle rate at AXI latency 12
     - at most 4.0 cycles
     - 4.0
   * - Triangle rate at latency 16
     - 
     - 4.344
   * - Appends a cycle on the lane-bound phase
     - 8 lanes within 5%
     - 8.0

Survivor 13 is the register port's acknowledge synchronizer without a reset, explained in f1. Survivor 24 of the first draw is caught by f2's new case. The second draw, in which f2 left survivor 91 (lane 4's window register without reset, visible only with ``scan_mode`` high), was not repeated on this commit.
