013: top placement with chains by clock gate and setup repair
==============================================================

We rebuilt the partition's views from its clock-tree database of the current partition run
(``make top-part-views PART_DB=`` a copy of that ``4_cts.odb``) and took the top through
placement with ``make top-synth top-place top-place-repair``, four threads. The views put the
partition's lclk insertion delay at 257 ps (slow), 204 ps (typical) and 174 ps (fast).
Synthesis gave 32,060 own cells (``sq_broker`` 15,157, ``sq_noc_slice`` 7,132 for four,
``sq_cfg`` 5,476). Every slack below is an estimate on the partition's tree views, the
statistics macros' typical view and placement parasitics, with ideal clocks.

Scan chains
-----------

``scan_chains.tcl`` now takes the flops of one clock net (one clock gate, or the ungated root)
together, the groups west to east, each group walked in 10 um columns. The two lclk chains
start near the middle and run outwards, so that each ends next to its own ``scan_out`` pin
at the west or east end of the north edge, and each rclk chain stays over its ring column.
Every top scan port has a buffer of its own::

   [INFO FLW-0934] lclk: 6513 scan flops under 17 clock nets
   [INFO FLW-0935] chain 32 (lclk): 3256 flops, 8 changes of clock net, ...
   [INFO FLW-0935] chain 33 (lclk): 3257 flops, 8 changes of clock net, ...
   [INFO FLW-0935] chain 34 (rclk): 513 flops, 1 changes of clock net, ...
   [INFO FLW-0935] chain 35 (rclk): 513 flops, 1 changes of clock net, ...

The chains stitched by location in run 011 changed clock net on almost every shift path. The
scan wiring adds up to 24.1 mm of hops, 15 of them longer than 50 um.

Broker after placement
----------------------

Detailed placement left 1,795 failing endpoints, 1,763 of them in the broker::

   Startpoint: u_broker/d_tenant[2]$_DFF_P_
   Endpoint: u_broker/g_entry[2].bound[0]$_SDFFE_PP0P_
        -508.7   slack (VIOLATED)

The path is the visit's commit: ``d_tenant`` against the cap write's tenant, the partition
pick, and ``granting`` fanned out to all 48 entries. Its first stage is the scan flop's own
QN (``SDFHx1``) driving six loads at 287 ps of slew, and half of its 1,456 ps are placement
buffers across the 177 um that the broker spans. No sizing or buffering had been done on it,
since the flow repaired setup only after the tree. One round of ``repair_timing`` on the placed
database (``make top-place-repair``) resized 351 cells and added 59 buffers::

   Iter | Removed | Resized | Inserted | Cloned | Pin   | Area  |    WNS   |   EnTNS   | Viol
       0* |     0 |       0 |        0 |      0 |     0 | +0.0% | -508.719 | -313908.3 | 1795
    final |    10 |     351 |       59 |      6 |    42 | +0.0% |  -96.925 |    -189.4 |    2

The placement stage now ends with that repair (``detail_place.tcl``), so that the tree is
built on it.

The two endpoints left are the flow's view only. The flow leaves ``test_mode`` free, so it
also times ``rrst_n`` through the synchronizer's test bypass into ``u_ring1`` at the
functional period (-96.6 ps), a path that exists only in shift mode at 10 ns. The placement
report now also reads the SDC as sign-off's func mode does.

.. list-table::
   :header-rows: 1

   * - figure
     - placed, no repair
     - placed and repaired
   * - setup WNS, slow, func mode
     - -508.7 ps
     - -3.6 ps
   * - setup TNS, slow, func mode
     - -313.9 ns
     - -0.039 ns
   * - setup WNS, slow, flow's SDC
     - -508.7 ps
     - -96.6 ps (``rrst_n`` bypass)
   * - hold WNS, fast, ideal clocks
     - +1.8 ps
     - +1.8 ps
   * - top cells
     - 38,399 (5,825 um2)
     - 38,454 (5,837 um2)

The worst func-mode paths after repair are ``u_broker/d_tenant[4]`` to
``u_broker/g_entry[14].bound[6]`` (-3.6 ps) and ``u_cfg/top_addr[2]`` to
``u_broker/grant_read_value[10]`` (-3.3 ps). Cells, taps and macros take 133,611 um2 of the
209,514 um2 core (63.8%), no cell is SLVT, and the die, partitions and strip are those of
run 011.

Not judged here: congestion (routability-driven placement stays off), the clock tree and hold.
