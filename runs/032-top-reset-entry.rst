032: the top of the reset-entry RTL on run 031's views
=====================================================

The top of ``f36579a`` (the reset-entry mend) on the views of run 031's signed-off partition,
in main's build folder, which kept run 031's results: the top's synthesis, floorplan, placement
and tree stage of run 031 matched their stamps and were kept. Flow files as at ``0efbb94``
(none changed since run 031). Global routing ran again at eight threads, since run 031's had
been cut off during its hook's repair; detailed routing and the finishing steps ran at 14
threads (``make top-build TOP_THREADS=14``) with nothing else heavy on the machine, to bring
the router's four hours of run 029 down.

Global route
------------

``make top-grt TOP_THREADS=8``, 12:31 to 12:56 (24 min 25 s, 4.0 GB):

- no overflow after three extra iterations, 1,129,934 um (as in run 031: the stage is
  repeatable at a fixed thread count);
- the stage's repair: 26 slew violations (35 buffers); setup from -91.2 ps on 398 endpoints
  (``u_broker`` bound paths) to +0.4 ps; hold from -54.1 ps (``u_reset/u_rclk_sync`` first stage), with 1,270 endpoints under the
  20 ps margin, to +20.0 ps (337 buffers);
- the hook: 2 partition inputs over 320 ps on the estimate (worst 419 ps) got a buffer beside
  the pin, against 177 in run 030 on views without the inputs' limit, since placement and tree
  repair now see that limit; the second slew pass found 102 violations (144 buffers, 6
  resized), then setup -0.2 ps to +0.4 ps (one VT swap) and 13 hold buffers: setup +0.4 ps,
  hold +20.0 ps and no slew violation on the global route's estimate; no antenna violation.

Checks on run 031's partition
-----------------------------

Our simulation checks on run 031's final partition netlist, beside the top's global route
(``make -k -j4 check-scan-part check-bist-part check-reset-x-part check-reset-x-rtl``):

.. code-block:: text

   SCAN TRACE PASS
   SCAN PASS: 8 chains, 1101 shift cycles before and after one capture, 2 scan_en transitions checked
   BIST PASS: bist_done 1285 cycles after bist_start, bist_fail 0 as expected
   BIST PASS: bist_done 1285 cycles after bist_start, bist_fail 1 as expected
   BIST PASS: bist_done 1285 cycles after bist_start, bist_fail 1 as expected
   RESET X PASS: 23 control outputs known from reset cycle 10 to 300 cycles after reset   (RTL)
   RESET X PASS: 10 control outputs known from reset cycle 10 to 300 cycles after reset   (partition)

The routed partition's picture in ``doc/images/qos_part_routed.png`` is now run 031's (``make
part-picture``).

The finishing step's print
--------------------------

Run 031's finishing step printed "after the swap: setup -1141.3 ps" while its own path report
right after it read +2.8 ps. A fresh openroad session on run 031's ``6_final.odb``, with the
flow's SDC, propagated clocks and ``6_final.spef`` read for both corners, reads a worst setup
slack of +8.2 ps (``sta::worst_slack_cmd max``, the call that the print makes), 5.4 ps above
the finishing session's own path report. The -1141.3 ps
is therefore a state of the finishing session after its master swaps, not of the written
database; sign-off, which extracts afresh, read +1.086 ps. Which swap leaves the timer in that
state was not found, and the swaps' own path lists, read in that session, may have been made on
it.

Detailed route and finishing
----------------------------

``make top-build TOP_THREADS=14`` from 12:56: detailed routing ended with no marker after 19
passes in 2 h 23 min (peak 28.1 GB), against 24 passes and 3 h 54 min at eight threads in run
029. Markers after each pass:

.. code-block:: text

   33,032  6,050  4,714  336  32  2  2  1  1  1  1  1  1  1  1  1  1  1  0

The finishing step, with the swaps now chosen on the layout's port budgets (``62f376d``), read
on the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - reading
     - setup (ps)
     - hold (ps)
   * - routed, SDC written after the tree
     - -22.8
     - -47.0
   * - routed, port budgets of the layout
     - -28.5
     - -47.1
   * - after 195 setup swaps (4 refused) and 1,051 hold swaps (59 refused), SDC written
       after the tree
     - +23.6
     - -37.8

The registers that the port budgets count from moved from ``u_slice2/part_ar_valid`` to
``u_slice3/r_skid_entry[2].data[26]`` (lclk, mean arrival 706.2 ps at SS and 443.1 ps at FF)
and from ``u_reset/u_rclk_sync/sync_stage[2]`` to ``u_ring1/out_valid`` (rclk), 7,074 and
2,060 port delays. The swap session printed a worst setup of -992.2 ps after its hold swaps
while its own path report read +20.1 ps, the same kind of print as run 031's -1141.3 ps; the
finishing session, which applied the same 1,246 swaps, reads +23.6 ps.

Hold at FF is lost between global routing (+20.0 ps on the estimate, with the flow's 15 ps on
the NoC inputs) and extraction: 352 endpoints stay under the 5 ps target after four hold-swap
passes, their cells being RVT already. The worst is ``noc2_r_ready`` into
``u_slice2/r_main[263]``, -37.9 ps with the flow's extra 15 ps: the capture register's clock
arrives at 543.6 ps at FF, 133 ps after the reference register's 410.7 ps (early and late
derates included), against a data path of 123 ps.

Sign-off
--------

``signoff run signoff/surat_qos.toml -j 8 --record`` from 15:33 on the final database, beside
our checks (below):

.. list-table::
   :header-rows: 1

   * - check
     - run 029 (RTL before ``f36579a``)
     - run 032
   * - slack, setup SS func
     - -0.141 ps on 1 endpoint (``noc1_r_ready`` into ``u_slice1/r_main[34]``)
     - passes: +23.6 ps (``u_broker`` reclaim), +24.5 ps on ``noc2_r_ready`` into
       ``u_slice2/r_main[169]``
   * - slack, hold FF (func and shift)
     - +1.1 ps
     - -22.6 ps on 268 of 22,074 endpoints, all in ``u_slice2``: 267 from the R skid entries into
       ``r_main``, 1 from ``noc2_r_ready``; TT -1.7 ps on 2
   * - electrical, slew at SS
     - 184 pins over 320 ps, worst 408 ps
     - 33 pins over, worst 450 ps at ``place20093/A``
   * - clocks
     - clock slew 60.532 ps at TT on 3 pins
     - clock slew passes; port skew 99.7 ps at SS (limit 50 ps), ``u_slice2/r_main[31]`` at
       805.9 ps against the mean of 706.2 ps, 405 of 1,678 port registers over at SS and 267 at
       TT and FF

The setup swaps on the layout's port budgets did what they were for: no setup miss at any
corner or mode. The 148 constant TX-data drivers of run 029 no longer show in the slew list.

One clock net is behind both the hold and the port-skew misses. The tree stage brings each
late gated branch nearer the mean by moving its gate's clock pin up the tree one net at a time
(``flow/surat_qos/post_cts.tcl``): ``u_slice2/u_r_main_gate`` moved three nets up (795.6 to
754.0 ps against the mean 727.3 ps on the placement estimate), to a net whose driver
(``delaybuf_6_lclk``) stands at x = 712 um, near slice 3, while the gate stands at x = 484 um.
Placement repair later put two buffers on that wire near its driver, which leaves 190 um of
clock wire from ``u_slice2/u_r_main_gate/wire22755`` to the gate's clock pin. At FF the clock's
arrival (mean of early and late) reads:

.. list-table::
   :header-rows: 1

   * - pin
     - global route estimate (ps)
     - routed, extracted (ps)
   * - ``u_slice2/u_r_main_gate/wire22755/Y``
     - 326.1
     - 333.7
   * - ``u_slice2/u_r_main_gate/gate/CLK``
     - 383.0
     - 423.6
   * - ``u_slice2/r_main[205]/CLK``
     - 466.3
     - 509.7
   * - ``u_slice2/r_skid_entry[2].data[205]/CLK``
     - 437.1
     - 435.4

The 190 um wire was estimated at 56.9 ps and is 89.9 ps once routed, and the skew from the skid
entries to ``r_main`` grew by 45 ps, which the hold repair's margin did not cover. The same
lateness puts the branch's 267 port registers outside the port-skew bound. Moving the clock
earlier alone cannot mend hold: ``noc2_r_ready`` into the same registers has +24.5 ps of setup,
and the port-skew bound asks the branch to come about 50 ps earlier. The mend belongs in the
tree stage: a gate that moves up the tree must not be left on a long unbuffered clock wire (a
buffer beside the gate, or the clock net repair run again after the moves, with the balance
read after it).

The slew misses are long signal wires driven by placement-repair BUFx3 cells (``place20094``
drives ``place20093`` 171 um away), which the global-route repair, with 20% margin, read as
under the limit, and one constant partition input: the tie cell in ``u_broker`` feeds the
buffer that global routing put beside ``u_part3``'s pin over 196 um (``partition_input_235404``,
366 ps at FF).

ECO trials
----------

Trials of a top ECO on the router's database, outside the build and not adopted, with the
flow's extraction:

- repair_design with 10% slew margin on the extracted parasitics took the flow's slew
  violations from 35 to 2 with 79 buffers;
- BUFx2 delay in front of each hold path's first pin after its start register, one per
  endpoint's worst path and round, took four rounds to move the flow's worst register-to-register
  hold from -47.0 ps to -21.3 ps, since each ``r_main`` bit has a path from each of three skid
  entries; counting every path under the target and giving each pin a chain by its shortfall
  put 4,326 buffers in three rounds without clearing the target. Neither was routed.
- The first form of the trial, with ``repair_timing -hold``, stopped at -19.6 ps (RSZ-0064) and
  then crashed in its leftover loop (``sta::Path::vertex``): a path end from
  ``find_timing_paths`` is stale after any other timing query, so the partition ECO's leftover
  loop, which reads ``slack_max`` while it walks the path ends, can crash the same way.

Checks on the final databases
-----------------------------

Beside the sign-off run (``make -k -j4 check-scan-top check-bist-top check-reset-x-top
check-slvt check-outline``, then ``make -k check-flat-timing check-ir-sum check-reset-paths``
on the final top netlist):

.. code-block:: text

   SCAN PASS: 36 chains, 4614 shift cycles before and after one capture, 2 scan_en transitions checked
   BIST PASS: bist_done 2567 cycles after bist_start, bist_fail 00000 as expected
   BIST PASS: bist_done 2567 cycles after bist_start, bist_fail 01111 as expected
   BIST PASS: bist_done 2567 cycles after bist_start, bist_fail 10000 as expected
   RESET X PASS: 23 control outputs known from reset cycle 10 to 300 cycles after reset
   outline partition core 30185.3 um2, cells 15724.5 um2, utilization 52.09% (target 53%)
   outline die 860.544 x 246.240 um, 0.2119 mm2, aspect 3.495 (target 3.5)
   slvt flat       332567 cells      0 SLVT  0.00% (limit 25%)
   flat timing SS func: no negative slack      (setup +7.1 ps, hold +14.8 ps)
   flat timing SS shift: no negative slack
   FAIL: FF func: hold slack -33.3 ps          (u_part2/rout/noc_r_data[83] into u_slice2/r_main[86])

Flat timing's setup at SS across the levels, -77.8 ps in run 029 on partition inputs behind
long top wires, is +7.1 ps on views that carry the inputs' transition limit. Its hold at FF
fails on the partition's R data into the same late ``u_slice2/r_main`` registers, 10.7 ps worse
than sign-off's worst on the views. Hold inside the partitions reads 9.1 ps flat at FF, 2.7 ps
better than the partition alone (6.4 ps).

A trial of the tree stage
-------------------------

A copy of the tree stage's hook, outside the build and not adopted, cut every clock net to
60 um again (``repair_clock_nets -max_wire_length 60``) after the port-register balance and
read each branch once more, on run 031's placement (placement estimate, SS):

.. list-table::
   :header-rows: 1

   * - branch
     - after the balance (ps, against 727.3)
     - after the second clock net repair (ps, against 727.1)
   * - ``u_slice2/u_r_main_gate``
     - 754.0
     - 781.6
   * - ``u_slice1/u_r_main_gate``
     - 743.3
     - 743.3
   * - ``u_slice0/u_r_main_gate``
     - 752.5
     - 752.5
   * - ``clknet_leaf_104_lclk_regs`` (9 port registers)
     - 767.0
     - 786.9

The repair found 8 long clock nets and put 12 buffers on them, and the estimate then reads slice
2's branch 54.5 ps after the mean, near what the routed layout shows, so buffered wires bring the
estimate close to the route. Walking the gate up the tree cannot bring that branch to the mean:
its three steps read 41.6 ps earlier on the bare estimate (795.6 to 754.0 ps) and 14.0 ps once
the feed is buffered (to 781.6 ps). The mend
for the next run is for a late gate to take a feed near it, as late ungated registers already
do (the latest tree net within 100 um whose loads see the clock early), with the clock nets
repaired before each reading.

The tree stage's mend
---------------------

``7eee9b3`` changes the balance: a late gate walks up the tree only while the next driver stands
within 60 um, and otherwise takes a feed within 60 um whose loads see the clock early by the
depth of the tree below the gate; the balance runs three passes, with the clock nets cut to
60 um before the second and third. Tried on run 031's placement in a scratch copy of the tree
stage, not routed (SS, placement estimate, buffered wires):

.. list-table::
   :header-rows: 1

   * - branch
     - run 032's walk, then the cut (trial above, ps)
     - three passes (ps, mean 729.8)
   * - ``u_slice2/u_r_main_gate``
     - 781.6
     - 734.7
   * - ``u_slice2/u_ar_main_gate``, ``u_ar_skid_gate``
     - 755.0, 755.3
     - 757.7, 758.0
   * - ``clknet_leaf_104_lclk_regs``
     - 786.9
     - 745.3
   * - ``clknet_leaf_105_lclk_regs``
     - not read
     - 744.4

A first form with one pass read four branches 47 to 65 ps late once the wires were cut, and
one with two passes left slice 2's AR gates 49 ps late, since the feed of its ``r_main`` gate
loads the net that they hang on. The rest of the trial's tree stage ran to its end: setup
repair to +0.049 ps (run 031: +2.0 ps), hold repair stopped at -84.3 ps on
``u_slice0/r_ready_last`` SI (run 031: -65.6 ps), and 64 delay buffers in front of the 22
endpoints left took hold to +0.3 ps (run 031: 17 in front of 5).
