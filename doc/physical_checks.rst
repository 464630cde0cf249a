Physical checks
===============

Sign-off judges each level on its own, with the partition as a Liberty view at the top. We
check the rest ourselves on the final databases: timing across the hierarchy, the SLVT share,
and the outline that the specification fixes at freeze. Each check is a target of
``scripts/phys.mk``, exits non-zero on a miss, a missing file, an unread report line or a
time-out (``PHYS_TIMEOUT``, 900 s a tool run), and has a bad-input case under ``tests/cases/``
that must make it fail (``make check-phys-tests``).

Checks
------

.. list-table::
   :header-rows: 1

   * - target
     - what it reads
     - pass rule
   * - ``check-flat-timing``
     - the top's ``6_final.v`` with the partition's ``6_final.v`` in place of the abstract, each
       level's SPEF on its own instances, SS and FF, func and shift
     - setup and hold slack of at least 0 everywhere
   * - ``check-slvt``
     - both ``6_final.odb``
     - SLVT cells at most 25% of standard cells in the partition, the top's own cells and the
       flat design (top plus four partitions)
   * - ``check-outline``
     - both ``6_final.odb``
     - partition utilization within 3 points of 53%, channels between neighbouring partitions
       above 0 and at most 12 um, partitions in line along the south edge, aspect within 0.1
       of 3.5

Flat timing
-----------

Every corner runs in an sta session of its own with that corner's Liberty alone, because
latencies mix when several corners are loaded. The SRAM views are typical only and serve both
corners. The top's SDC of each mode is read as it stands, so the uncertainty (30 ps setup on
``lclk``, 33 ps on ``rclk``, 8 ps hold) and the 5% derates are the flow's. The top's SDC
derates only the statistics macros, so the script adds the partition's 10% derates on its
64x256 and 128x64 views, as the partition's own SDC does.

The script stops before timing when:

- the link reports any warning, or a partition instance is not bound to the partition's
  netlist;
- ``read_spef`` reports a name that the netlist lacks;
- a driver with a load has no parasitics (outputs that drive nothing are counted apart);
- the SDC reports an object that is not found.

The netlists written from the databases keep escaped names (``sync_stage\[0\]``), so a ``?`` in
the SDC does not match a bracket in sta. While the SDC is read, a pattern that finds nothing is
tried once more with each ``?`` standing for two characters, and the log prints every such
match. The paths that cross a partition pin are listed apart in
``CORNER.MODE.boundary.rpt``.

The file names of the final SPEF are make variables (``PHYS_PART_SPEF_SS`` and so on), since
the flows have not written them yet. ``PHYS_CLOCKS=ideal`` is only for a rehearsal on a level
without a clock tree.

Last figures
------------

No level has a final database yet, so every figure below is a rehearsal and does not count as
a result. The partition is a copy of its clock-tree database (``4_cts.odb`` of run 010's RTL),
and the top is a placement made from the committed top flow in a scratch work area on the
partition's views from that database (``make top-part-views top-synth top-floorplan
top-place`` with ``TOP_WORK`` and ``TOP_VIEWS`` in scratch, two threads). Netlists and
placement-estimated SPEF come from ``scripts/phys/export_level.tcl``:

.. code-block:: sh

   env ODB=4_cts.odb NETLIST=qos_part.v SPEF=qos_part.spef \
     openroad -no_init -no_splash -threads 2 -exit scripts/phys/export_level.tcl

The same SPEF serves SS and FF, and clocks are ideal, since the top has no tree. The top has
had no hold repair either.

.. list-table:: ``make -f scripts/phys.mk check-flat-timing PHYS_CLOCKS=ideal`` on the rehearsal files
   :header-rows: 1

   * - corner, mode
     - setup WNS
     - hold WNS
     - run time
   * - SS func
     - -96.3 ps (``u_part0`` to ``scan_out[0]``)
     - -3.7 ps
     - 1:29
   * - FF func
     - +176.4 ps
     - -8.0 ps
     - 1:29
   * - SS shift
     - +7,277 ps
     - -3.7 ps
     - 1:26
   * - FF shift
     - +7,556 ps
     - -8.0 ps
     - 1:18

The worst setup paths run from partition flops to ``scan_out`` pins in the middle of the north
edge, as in run 011. The worst crossing hold paths have at least 29 ps of slack. The hold
misses in every run are one path, from ``scan_in[33]`` into the top's own ``bist_done`` flop,
which had no hold repair yet.

.. list-table:: ``check-slvt`` and ``check-outline`` on the same databases
   :header-rows: 1

   * - figure
     - value
     - target
   * - SLVT share, partition
     - 0 of 61,713 cells
     - at most 25%
   * - SLVT share, top
     - 0 of 36,970 cells
     - at most 25%
   * - SLVT share, flat
     - 0 of 283,822 cells
     - at most 25%
   * - partition utilization
     - 49.96% (15,080 um2 in a core of 30,185 um2), a miss at the tree stage
     - 53% within 3 points
   * - die
     - 860.544 x 246.240 um, 0.2119 mm2
     -
   * - aspect
     - 3.495
     - about 3.5
   * - channels
     - 11.466 um, all three
     - at most 12 um

The outline figures become the freeze outline once they are read from the final databases.

Not done
--------

Static IR drop with the levels' drops added (1.25 times peak power against 3% per rail) has
no check yet. It needs the peak workload's activity and the flows' final grids, and neither
was run here.
