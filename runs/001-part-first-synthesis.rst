001: first synthesis of qos_part
================================

We synthesized the partition at full size as soon as ``rtl/qos_part.v`` and all its units read
cleanly through ``read_slang``. The run used the flow's settings as they stand: CORNER WC, LVT and
RVT with LVT first, an empty adder map, hierarchical synthesis with every module kept, and
DFFHQx4 barred. ``make part-synth`` took 2 min 37 s (Yosys is single-threaded here).

Result
------

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - ``tags``
     - 16,149
     - 2,726
   * - ``sched``
     - 13,344
     - 650
   * - ``retbuf``
     - 9,992
     - 1,312
   * - ``ar_in``
     - 7,243
     - 1,044
   * - ``rout``
     - 5,550
     - 1,147
   * - ``stat``
     - 4,345
     - 666
   * - ``regs``
     - 3,712
     - 382
   * - ``queue``
     - 3,527
     - 544
   * - ``share_unit``
     - 2,036
     - 338
   * - ``rx``
     - 1,587
     - 283
   * - ``bist``
     - 1,320
     - 55
   * - ``tx``
     - 292
     - 126
   * - top level and macros
     - 21
     - 7
   * - logic cells (no buffers, no ties)
     - 69,118
     - 9,280

Besides these there are 7,304 buffers and 12 tie cells, 76,434 instances in all. The standard
cells cover 9,103 um2, of which 571 um2 are buffers.

Against the plan
----------------

- The plan expected about 6,200 flops and 3,600 um2 of cells. Synthesis gives 9,280 flops and
  9,103 um2, so the partition is about 2.5 times the planned cell area.
- The limits file plans 46,000 cells, and sign-off's size check allows 1.5 times that in the
  synthesized netlist (69,000). We are 118 cells over, before scan.
- ``tags`` (per-tenant order lists in flops) and ``sched`` (both outcomes of every tenant's
  counters) hold 43% of the cells.

Core size
---------

The core was resized before the first floorplan, so that the final utilization lands near 53%:

- scan netlist: 9,103 um2 plus 9,280 x 0.0729 um2 for SDFHx1 over DFFHQNx1, about 9,780 um2;
- placement, tree and repair: 20% on top (sign-off's closing notes give 8 to 24% on ASAP7), about 11,740 um2;
- taps and end caps about 80 um2, macros 6,786 um2, together about 18,600 um2;
- core at 53%: about 35,100 um2.

The die keeps the plan's outline rule ``4w + 46 = 3.5 (h + 90)``, which with ``w h = 35,100``
gives ``h = 165.5`` and ``w = 212.1``. On the site and row grid the core is 212.004 x 165.51 um
(3,926 sites by 613 rows, 35,089 um2) in a die of 216.324 x 169.83 um.

The RTL changed before the first placement (run 002), and that synthesis gave 65,425 logic cells,
within the limit. The core was not resized for it.

Not done
--------

No equivalence check and no sign-off size check ran on either netlist. The growth factor of 20% is
an assumption until the routed database exists.
