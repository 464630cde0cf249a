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

Sign-off
--------

``signoff run signoff/surat_qos.toml -j 8 --record --out build/signoff/surat_qos`` from 02:12
on 27 December on the final database, beside our checks (below):

.. list-table::
   :header-rows: 1

   * - check
     - run 032
     - run 033
   * - slack, setup SS
     - +20.1 ps (``ring_out_data[370]``)
     - +18.3 ps (``ring_out_data[329]``); lclk +18.5 ps (``u_cfg/reg_req_valid[0]``)
   * - slack, hold FF (func and shift)
     - -22.6 ps on 268 endpoints in ``u_slice2``; TT -1.7 ps
     - +1.6 ps (``u_part1/brk_grant_share[10]`` from ``u_broker``); TT +17.5 ps
   * - electrical, slew at SS
     - 33 pins over 320 ps, worst 450 ps
     - 3 pins over, all D pins of ``u_ring1/out_data`` flops: [222] 345 ps, [294] 325 ps,
       [358] 323 ps; none at TT or FF
   * - clocks
     - port skew 99.7 ps at SS, 405 port registers over
     - port skew 53.8 ps at SS (51.5 TT, 50.6 FF), 19 of 1,678 port registers over at SS
   * - slack check's pending row
     - held the hold miss
     - nothing left under it ("remove the row"), so the check fails on the row

The slack check passes every item; its only failing item asks for the pending row to go, which
is done after this run. The three slew pins are each at the end of about 100 um of wire (M2, M4
or M6) from a ``BUFx3``: the driver's output slew is 111 to 131 ps and the far end 323 to 345
ps on sign-off's extraction, which the flow's own extraction reads the same to 0.1 ps. The
finishing swaps had made all three drivers LVT (34 drivers in all), so no threshold swap is
left, and only a buffer on the wire mends them.

The 19 port registers over the bound at SS are, by clock arrival on sign-off's SS extraction
(a scratch STA session listing the registers on paths from inputs and to outputs, which gives
the same 19): 14 of ``u_slice2``'s ``ar_skid`` registers (763.3 to 765.1 ps against the mean
713.3 ps), whose gate the tree stage's balance had left at 758.0 ps against 729.7 on the
placement estimate; the scan-chain heads ``u_broker/g_tenant[4].cap[6]`` (767.1 ps, from
``scan_in[33]``) and ``g_tenant[2].cap[6]``; ``bist_start_q``; ``u_reset/lclk_pipe1_n`` and
``u_reset/u_lclk_sync/sync_stage[0]``. The balance aims at the mean within the tree's own
steps and leaves up to 28.3 ps; routing added about 20 ps to the latest branch.

Both clock gates of each slice's AR path, and 25 of the top's 26 clock gates, are
``ICGx1_ASAP7_75t_R``, and the tree stage's delay buffers ``BUFx4_ASAP7_75t_R`` (read from the
final netlist), so the late branches can still be brought earlier by threshold swaps on their
clock cells, which keep every wire.

The verdict is SIGNOFF FAIL: 26 checks passed; slack failed only on its pending row, now removed
from ``signoff/pending``; clocks and electrical are open on the items above; drc (5,585 s), lvs,
routing, ir (1.675% on VDD), power (320.29 mW at TT), crossings, bench, gatesim, equiv,
coverage and mutants pass. The run's figures went to ``runs/signoff.csv``: cell area 8,729.9
um2 (run 032: 8,525.9), wire 1,046,570 um, setup +18.3 ps, hold +1.6 ps.

Checks on the final databases
-----------------------------

Beside the sign-off run (``make -k -j4 check-scan-top check-bist-top check-reset-x-top
check-slvt check-outline``, then ``make -k check-flat-timing check-ir-sum check-reset-paths``
on the final top netlist):

.. code-block:: text

   BIST PASS: bist_done 2567 cycles after bist_start, bist_fail 00000 as expected
   BIST PASS: bist_done 2567 cycles after bist_start, bist_fail 01111 as expected
   BIST PASS: bist_done 2567 cycles after bist_start, bist_fail 10000 as expected
   RESET X PASS: 23 control outputs known from reset cycle 10 to 300 cycles after reset
   SCAN PASS: 36 chains, 4614 shift cycles before and after one capture, 2 scan_en transitions checked
   outline partition core 30185.3 um2, cells 15724.5 um2, utilization 52.09% (target 53%)
   outline die 860.544 x 246.240 um, 0.2119 mm2, aspect 3.495 (target 3.5)
   slvt flat       334015 cells      0 SLVT  0.00% (limit 25%)
   SS func setup: WNS 0.2 ps, TNS 0.0 ps
   SS func setup across:     0.2 ps  ucie0_rx_credit -> u_part0/rx/credit_in$_DFF_P_/D
   FAIL: FF func: hold slack -0.5 ps
   FF func hold across:    -0.5 ps  u_cfg/cfg_rsp_tag[7]$_DFFE_PP_/QN -> u_part1/rout/rsp_tag[0]$_DFF_P_/D
   FAIL: FF shift: hold slack -0.5 ps
   FF func hold inside the partitions 9.1 ps (u_part2/tx/flit_line[33]$_DFF_P_/QN -> u_part2/retbuf/error_index[0]$_DFF_P_/SI)

Flat timing's hold at FF went from -33.3 ps (run 032, into the late ``u_slice2/r_main``) to
-0.5 ps, on a path into the partition whose worst on the views is +1.6 ps; setup at SS reads
+0.2 ps on the RX credit input, whose pin timing the partition's clock branch sets.

After the sign-off
------------------

The slew ECO stage of ``c8fc84f`` (``flow/surat_qos/eco.tcl``) ran on run 033's router
database in main's build folder (renamed to ``5_2_drt.odb`` by hand for it), at ten threads
from 04:08 on 27 December: extraction read the routed database at setup -29.7 ps, hold -16.0
ps and 10 slew violations before the finishing swaps, 35 pins within 10% of the limit;
``repair_design`` put 34 buffers on 34 nets, legalised with a largest move of 1.9 um; 68 nets
lost their wires and every other net its guides. The router's first pass then read 267,749
markers at 10%, 1,063,441 at 20% and 1,345,823 at 30%, against about 33,000 at the end of the
whole top's first pass, and the run was stopped at 04:34. The stage left ``make top-build``
again (``23f4396``), the router database took its old name back, and ``make top-final`` made the
fill and finishing results that the stage had removed again (the same 272 swaps).

The IR sum and the reset paths, run on the final databases after the sign-off:

.. code-block:: text

   ir VDD partition 0.341% (share 0.60%) and top 1.675% (share 1.80%), sum 2.016%, times 1.25 gives 2.520% (limit 3.0%)
   ir VSS partition 0.357% (share 0.60%) and top 1.661% (share 1.80%), sum 2.018%, times 1.25 gives 2.522% (limit 3.0%)
   reset paths func: lrst_n reaches only u_reset/u_lclk_sync/sync_stage[0]$_DFF_P_/D
   reset paths func: rrst_n reaches only u_reset/u_rclk_sync/sync_stage[0]$_DFF_P_/D
   reset paths shift: lrst_n reaches 2 endpoints
   reset paths shift: rrst_n reaches 5 endpoints
