011: top placement on the partition's clock-tree views, and a first tree
========================================================================

We rebuilt the partition's views from its clock-tree database (``make top-part-views
PART_DB=build/qos_part/results/asap7/qos_part/base/4_cts.odb``) and took the top through
detailed placement and into the clock tree with ``make top-place top-picture top-cts``, six
threads. The partition had shrunk to 203.958 x 155.52 um, and ``plan.tcl`` followed. The RTL
changed between the runs below; the last synthesis gave 31,157 own cells (``sq_broker``
15,055, ``sq_cfg`` 5,476). All slacks are estimates on the partition's views and placement
parasitics.

Views from a database without a tree
------------------------------------

The first tree used views written from the partition's placed database with its clock
propagated. The unbuffered clock net came out as 6,995 ps of maximum insertion delay in the
slow view, and the tree builder tried to match it::

   [INFO CTS-0033] Balancing latency for clock lclk
   [INFO CTS-0036]  inserted 6057 delay buffers

``part_views.tcl`` now propagates the clock only for a database from the tree on (stage 4 or
later) and keeps it ideal before. From the partition's ``4_cts.odb`` the slow view gives 275 to
428 ps of insertion delay, and the next tree inserted 87 delay buffers on lclk and 6 on rclk.

Adapter stubs
-------------

On the new views the worst paths were the adapter ports, at -431.6 ps::

   u_part1/ucie_tx_data[78] (qos_part)    348.1
   wire22040 ... wire22038, output4049/Y   688.9
   ucie1_tx_data[78] (out)                 901.6   (212.7 of wire from the buffer back down)

``buffer_ports`` had given every ucie port a buffer, and the nearest rows are in the strip,
150 um above the pins, so each stub ran up to the strip and back. The floorplan hook now marks
the 2,100 stub nets dont-touch when it places their pins, so neither ``buffer_ports`` nor repair
touches them and the partition's own port buffers drive them.

.. list-table::
   :header-rows: 1

   * - figure
     - buffered stubs
     - bare stubs
     - bare stubs, later RTL
   * - setup WNS, slow corner
     - -431.6 ps
     - -159.8 ps
     - -127.0 ps
   * - setup TNS, slow corner
     - -374.2 ns
     - -85.9 ns
     - -1.9 ns
   * - hold WNS, fast corner, ideal clocks
     - -5.3 ps
     - -4.6 ps
     - -5.2 ps

Placement as it stands
----------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die, aspect
     - 860.544 x 246.24 um, 3.495
   * - partitions
     - x 5.184, 220.608, 436.032, 651.456 at y 1.08; channels 11.466 um
   * - strip rows, ring band
     - y 158.76 to 245.16; band 158.76 to 185.76
   * - ring columns
     - x 274.8 to 298.8 and 561.7 to 585.7
   * - statistics macros
     - x 398.53 (MY) and 445.284 (R0), y 201.12 to 243.12
   * - bumps
     - 68 (17 x 4), 204 source points on M9 for each net
   * - top cells
     - 36,690 (5,705 um2), 13,551 LVT, 23,139 RVT, no SLVT
   * - scan chains
     - 3,228, 3,229, 513 and 513 flops

Worst paths after detailed placement: ``u_cfg/top_addr[2]`` to
``u_broker/grant_read_value[11]`` (-127.0 ps), ``u_part0`` to ``scan_out[0]`` (-117.4 ps, the
pin stands in the middle of the north edge, 400 um from partition 0), and the ring output at
+35.8 ps.

First clock tree
----------------

With the views from the partition's tree, ``post_cts.tcl`` read the SDC again with the tree
built, and setup repair took the worst slack from -265.4 ps to -194.2 ps, the last of it on
``u_part1/ucie_rx_valid``. Hold repair then found 7,910 endpoints, almost all scan inputs
(``SI``), the worst -288.3 ps at ``u_slice3/part_ar_valid``, and stopped after some 600 hold
buffers::

   [ERROR ODB-1200] InsertBufferBeforeLoads: Load pin 'u_stats/_1837_/SN' is not connected to net 'u_stats/_0190_'.

A chain stitched by location joins flops of different gated clocks, and the tree left them far
apart. Neither the skew between the gated branches nor the resizer fault has been looked into.

Run times (six threads, Yosys on one)
-------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time (min:s)
   * - synthesis
     - 0:44
   * - floorplan, macros, taps, grid
     - 1:03
   * - global placement without and with pins
     - 5:33
   * - repair_design, detailed placement
     - 2:48
   * - clock tree and repair, until the fault
     - 4:33

Not done: a tree that passes, routing and congestion, the grid's drop, and sign-off timing.
