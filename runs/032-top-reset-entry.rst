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
