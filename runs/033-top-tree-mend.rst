033: the top with the mended tree stage and the slew fixes
==========================================================

The top of ``f36579a`` (the reset-entry RTL) on the views of run 031's signed-off partition, in
main's build folder, which kept run 032's synthesis, floorplan and placement: their stamps
matched. The flow files are those of ``637bdbf``, with three changes since run 032:

- ``flow/surat_qos/post_cts.tcl`` (``7eee9b3``, ``f103f88``): the port-register balance of the
  tree stage, tried in run 032's record; a late gate walks up the tree only while the next
  driver stands within 60 um, and otherwise takes a feed near it, in three passes with the clock
  nets cut to 60 um before the second and third;
- ``flow/surat_qos/post_global_route.tcl``: each constant partition input's tie cell is moved
  beside its pin, and the second slew pass keeps 35% of margin (20% before), since sign-off's
  extraction of run 032 gave its over-limit bus wires 1.3 to 1.45 times the estimate's
  capacitance per um;
- ``flow/surat_qos/swap_fresh.tcl``: the finishing swaps undo a hold swap that leaves its output
  net over 288 ps and make the drivers of pins over 288 ps faster where hold keeps its margin.

Tree stage
----------

``make top-views top-synth top-place top-cts TOP_THREADS=8``, 21:18 to 22:02 on 26 December
(43 min 34 s, 1.7 GB). The balance read as in the trial of run 032's record, pass for pass. After
the third pass every branch stands within 28.3 ps of the mean (SS, placement estimate):

.. code-block:: text

   [INFO FLW-0958] gate u_slice2/u_r_main_gate/gate after the balance: 734.7 ps against the mean 729.7
   [INFO FLW-0958] gate u_slice2/u_ar_skid_gate/gate after the balance: 758.0 ps against the mean 729.7
   [INFO FLW-0958] gate u_slice3/u_r_main_gate/gate after the balance: 702.2 ps against the mean 729.7
   [INFO FLW-0958] net clknet_leaf_104_lclk_regs after the balance: 745.3 ps against the mean 729.7

Setup repair ended at +0.049 ps, hold repair stopped at -84.3 ps on ``u_slice0/r_ready_last``
SI after 7,213 buffers (RSZ-0064), and 64 delay buffers in front of the 22 endpoints left took
hold to +0.3 ps, as in the trial. No clock net on the stage's database has a sink more than
103 um from its driver, apart from the four partition clock pins, whose pins lie at the
partitions' edges (read from the database by a scratch script: driver to sink origin).

Global route
------------

``make top-grt TOP_THREADS=8``, 22:41 to 23:19 (38 min 11 s, 4.1 GB). The first attempt stopped
in the hook with EST-0104 (inconsistent parasitics state) after it had made new tie cells in the
database; each constant input already has a tie cell of its own, so the hook now moves that
cell (``637bdbf``), tried on the tree database before the stage ran again.

- no overflow, 1,132,895 um (run 032: 1,129,934 um), M2 23.0%, M3 12.8%, M4 24.3%, M6 16.8%;
- the stage's repair: 29 slew violations (40 buffers); setup from -95.3 ps on 548 endpoints
  (``u_broker`` bound paths) to +0.2 ps; hold from -56.3 ps (``u_reset/u_rclk_sync`` first
  stage) on 1,339 endpoints to +20.0 ps (680 buffers);
- the hook: 20 tie cells moved beside their partition pins; 2 partition inputs over 320 ps on
  the estimate (worst 972 ps) got a buffer beside the pin; the second slew pass, at 35%, found
  533 violations (894 buffers on 487 nets, 48 cells resized; run 032 at 20%: 102, 144 buffers);
  setup -10.9 ps on 44 endpoints (``u_slice2/r_main``) to +0.2 ps and 28 hold buffers: setup
  +0.2 ps, hold +20.0 ps and no slew violation on the estimate; no antenna violation.

Detailed route and finishing
----------------------------

``make top-build TOP_THREADS=14`` from 23:25: detailed routing ended with no marker after 24
passes in 2 h 27 min (peak 28.2 GB; run 032: 19 passes, 2 h 23 min). Markers after each pass:

.. code-block:: text

   32,670  6,297  4,726  316  23  4  4  1  1  1  1  1  1  1  1  1  1  1  1  1  1  1  1  0

The finishing step read on the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - reading
     - setup (ps)
     - hold (ps)
   * - routed, SDC written after the tree
     - -29.7
     - -16.0
   * - routed, port budgets of the layout
     - -29.7
     - -10.0
   * - after 200 setup swaps (6 refused), 38 hold swaps (3 refused) and 34 slew swaps
     - +18.5
     - -10.0

Run 032 read -22.8 and -47.0 ps routed, and hold stayed at -37.8 ps after its swaps. The
registers that the port budgets count from moved to ``u_slice3/r_skid_entry[2].data[23]`` (lclk,
mean arrival 713.3 ps at SS and 446.4 ps at FF) and ``u_ring0/out_data[341]`` (rclk, 577.4 ps
and 346.7 ps). The worst hold path is ``noc3_ar_addr[16]`` into ``u_slice3/ar_skid[29]`` through
six hold buffers, -10.0 ps with the flow's own -15 ps minimum input delay on the NoC inputs
(sign-off's is 0 ps), its capture clock 65.3 ps after the launch reference at FF. No hold swap
was undone for slew; the drivers of the 34 pins over 288 ps all took LVT, and the slew report
then still listed 13 lines over 288 ps (one pin can show at both corners).
