004: first synthesis of surat_qos
=================================

We synthesized the top's RTL with ``make top-synth`` (CORNER = WC, LVT and RVT, hierarchical,
DFFHQx4 barred), with the partition as a black box from its Liberty and the two
``fakeram7_256x32`` macros from the platform's views. Yosys ran on one thread for 57 s.

Yosys's own Verilog reader stopped on the first pass::

   rtl/sq_stats.v:179: ERROR: Cannot add procedural assertion `\flush_spacing' because a cell
   with the same name was already created at rtl/sq_stats.v:179.9-179.80!

The labelled assertion sits inside a generate loop, so each iteration names the same cell. The
top now reads its RTL through the slang frontend (``SYNTH_HDL_FRONTEND = slang``), which leaves
assertions out. The partition's RTL has no labelled assertion in a loop.

The top's own cells, counted by ``flow/surat_qos/synth_count.tcl`` on the hierarchical netlist
without the partitions and macros:

.. list-table::
   :header-rows: 1

   * - module
     - cells
     - planned
   * - ``sq_broker``
     - 18,859
     - 3,000
   * - ``sq_noc_slice`` (4)
     - 7,124
     - 4,000
   * - ``sq_cfg``
     - 6,202
     - 1,500
   * - ``sq_ring`` (2)
     - 2,058
     - 3,500
   * - ``sq_stats``
     - 1,221
     - 2,000
   * - ``qos_bist``, resets, macro wrappers and the rest
     - 441
     - 1,000
   * - total
     - 35,905
     - 15,000

No cell is SLVT (LVT 41%, RVT 59%). The total is over the planned 30,000 of the limits file,
within the 1.5 times that synthesis may hold. The broker and the configuration decoder are four
times their estimates, and they set the top's timing in run 008. The RTL changed later the same
day, and the next synthesis gave 36,247 cells.
