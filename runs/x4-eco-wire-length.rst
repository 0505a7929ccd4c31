Probe x4: the ECO's slew repair with a wire-length limit
========================================================

Probe x4 runs the ECO stage with ``ECO_MAX_WIRE_LENGTH=800`` (``repair_design -max_wire_length 800`` in place of the stage's plain repair; the knob is committed with this record, the script otherwise being 7352c32's) on a copy of run r12's folder through its detailed route, with ``make -f flow/flow.mk ... THREADS=7``. The stamps kept every stage before the ECO. Its figures are the ECO's own lines and those of ``scripts/route_slew.tcl`` on its database (the extraction that the antenna round uses). The antenna stage after it was stopped in its first round's route, once the ECO's figures were read.

Why
---

The worst slew pins of r9 and r12 are the rasterizer outputs: ``rast_rsp_data[10]`` (3.51 ns at ss in r9, 3.432 ns in r12) and ``[13]``. On r12's ECO database each is driven by a buf_16 (wire4088, wire4085) at x = 1,563 to 1,571 um, while its pin is on the east edge at x = 3,132 um; the ECO's route laid the wires 3,728 and 3,859 um long, about twice the distance. The ECO's repair saw the shorter wires of the route that it replaced, and nothing limits the length of a net.

What it read
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r12's ECO database (= r9's)
     - x4
   * - ECO: slew pins before its repair
     - 
     - 2,747 (and 2 capacitance pins)
   * - ECO: cells added
     - 2,804
     - 3,030 (repair: 1,458 resized, 669 buffers in 941 nets)
   * - ECO: antenna nets after its route
     - 535
     - 558
   * - Route of the whole design (7 threads for x4, 8 for r12)
     - 0 markers
     - 0 markers, 3,226 s for the stage
   * - Slew pins at ss, own extraction
     - 703 (rast_rsp_data[10] 3.51 ns)
     - 619 (ANTENNA_1646/DIODE and u_traverse/queue[107] 2.07 ns; no rasterizer output among the first ten)
   * - Setup at ss; hold at ss and ff
     - +0.194 ns; 0.299 ns and 0.036 ns
     - -0.255 ns; 0.017 ns and -0.109 ns

Result
------

The limit cured the outputs and took 84 slew pins off, but broke setup and hold. The new buffers sit on paths that the ECO's setup and hold repair then judged on placement estimates, and the route of the whole design after them changed those paths again. The knob stays off by default. The slew pins left are now on nets with antenna diodes and many loads (u_traverse/queue), which a length limit doesn't reach.
