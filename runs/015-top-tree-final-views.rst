015: top clock tree on the partition's routed views
===================================================

We rebuilt the partition's views from its routed database (``6_final.odb`` with its SPEF,
``make top-part-views``) and took the top again from synthesis through placement and the
clock tree (``make top-synth top-place top-cts``, four threads). The routed partition is
clocked earlier than its tree-stage abstract said, as expected:

.. list-table::
   :header-rows: 1

   * - lclk clock tree path of the view (rise)
     - slow, min to max
     - fast, min to max
   * - partition ``4_cts.odb``
     - 256.7 to 371.6 ps
     - 174.1 to 275.3 ps
   * - partition ``6_final.odb``
     - 212.5 to 283.2 ps
     - 137.1 to 198.9 ps

The figures below rest on these views, the statistics macros' typical view and placement
parasitics, so they are estimates.

Placement
---------

The placement stage, with its setup repair, ended at -31.3 ps in func mode (TNS -0.135 ns),
again in the broker's visit commit, now into ``g_entry[3].reclaim_to``. Hold with ideal
clocks was -15.4 ps at the fast corner.

Reset pins after the tree
-------------------------

The first tree showed a fault of the SDC itself. The reset pins' input delay counted from the
mean register arrival (a reference pin), and ``set_max_delay -ignore_clock_latency`` leaves
that latency in the input arrival, so the synchronizer bound took the tree's 790 ps::

   790.1 ^ u_slice1/ar_main[13]$_DFF_P_/CLK
   400.0 1190.1 ^ input external delay
    14.1 1307.4 ^ u_reset/u_lclk_sync/sync_stage[0]$_DFF_P_/D
        1000.0   max_delay                              -277 ps

The reset pins' budget now counts from the ideal edge, which is what the bound means.

Partition clock pins
--------------------

The tree builder balances a partition's clock pin by the view's insertion delay, but against
its own estimate of the register tree. ``post_cts.tcl`` first brought each partition's
registers to the mean arrival of the top's own registers at the slow corner, by the middle of
the view's clock tree paths. After repair, 1,068 RX pins still missed hold at the fast
corner, by up to 41 ps (8.6 ns in all)::

   370.9 ^ u_slice3/r_main[104]$_DFF_P_/CLK       (reference pin, mean arrival)
   376.5 ^ u_part2/ucie_rx_tag[6] (qos_part)       data arrival
   104.3  285.7 ^ u_part2/lclk (qos_part)          last wire of the tree

The adapter stubs are bare wires, so no top buffer can mend these. The cause was the last
leg of the tree: one leaf drove each partition's 18 fF clock input over a long wire, whose
delay is the same at both corners (104 ps fast, 93 ps slow), while the top's own tree is
made of cells and speeds up by half. A partition balanced at the slow corner was then
clocked 114 ps after the top's registers at the fast one.

Each partition clock pin now has a ``BUFx12f`` beside it, and further buffers only while the
partition's latest registers (pin arrival plus the max clock tree path) stay at or before the
top's mean arrival at both corners. One buffer was enough for all four::

   [INFO FLW-0945] u_part0/lclk: 1 buffers, latest registers inside at 595.2 ps against the mean 642.9 (slow)
   [INFO FLW-0945] u_part0/lclk: 1 buffers, latest registers inside at 402.8 ps against the mean 404.3 (fast)
   [INFO FLW-0945] u_part2/lclk: 1 buffers, latest registers inside at 629.9 ps against the mean 642.9 (slow)
   [INFO FLW-0945] u_part2/lclk: 1 buffers, latest registers inside at 431.1 ps against the mean 404.3 (fast)

.. list-table::
   :header-rows: 1

   * - after the tree and repair (flow's SDC)
     - balanced at the slow corner
     - buffer at the pin, both corners
   * - setup WNS, slow
     - -57.1 ps (4 endpoints)
     - -97.1 ps (11 endpoints)
   * - hold WNS, fast
     - -41.3 ps
     - -2.8 ps (1 endpoint)
   * - hold TNS, fast
     - -8.59 ns
     - -0.003 ns
   * - hold buffers
     - 8,474
     - 8,892

The setup misses left are the register bus from ``u_cfg`` into the far partitions
(``u_part3/reg_req_addr[0]``, -97.1 ps), which the earlier partition clock costs; the global
route's repair works on them next. The tree added 62 delay buffers (57 on lclk, 5 on rclk).
Cells, taps and macros take 134,557 um2 of the core after the tree (64.2%).

Not judged here: the partition clock pins' buffers at the typical corner, and why hold repair
met 6,978 endpoints before the tree's repair.
