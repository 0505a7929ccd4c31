f1: testbench, coverage and mutants on the RTL
==============================================

``signoff run signoff/dlp_top.toml --only lock,design,bench,coverage,mutants -j 4`` on commit f000748.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_triangle_cycles=4 bench_appends_per_cycle=8 bench_cycles=15058
            bench_triangle_cycles_latency16=4.344 bench_triangle_cycles_latency2=4

The ten bench runs take 14.3 s of run time together. The workload run gives one triangle every 4.0 cycles at a read latency of 12 cycles and 8.0 appends per cycle on its lane-bound phase, against the goals of at most 4.0 and at least 4.0.

Mutants
-------

The first draw left seven survivors. Five were answered with new directed cases, and the design was not changed for any of them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - 15
     - Reset synchronizer bypassed
     - The bench checks the exact cycle at which each domain first acts after its reset
   * - 21 (and 17)
     - A bit of lane 0's next-chunk number stuck
     - Two passes at THRESHOLD 0 that give every bit of the link numbers both values in every lane
   * - 92
     - Response output registers not reset
     - The specification now states that the response outputs are zero through reset, and the rasterizer model checks it
   * - 108
     - ``core_ack`` not reset
     - 140 core resets across a register read, each checked for one of the allowed outcomes
   * - 13
     - Register-port acknowledge synchronizer's first stage not reset
     - Survives. The flop still clocks through the register-port reset and holds 0 when the reset ends at any core clock above about 75 MHz, so no functional case shows it
   * - 27
     - Bit 9 of a triangle's edge constant stuck
     - Survives. Bits 9 to 0 of the constant never decide a tile, because every other term of the edge sum is a multiple of 1024. These flops serve no function and are listed for removal
   * - 90
     - Setup's pipeline advance stuck for the edge step register
     - Survives. A triangle holds the queue head for four cycles, so the register is only ever reloaded with the value it holds

After the new cases 93.3% of the general draw and 95.0% of the control draw are caught, against bars of 26 of 30 and 14 of 20. A second draw (``--seed 2``) passes, with survivors 29 (bit 31 of lane 5's entry, since no list is placed at or above 0x8000_0000) and 107 (``stall_fetch`` stuck at 0, since the fetch also stops once its buffer is full). Those two have no answer yet.
