029: ``make signoff`` in run 028's clone, the top to GDS
=======================================================

Run 028's clean clone kept its build folder, with the partition built to its views and the top
stopped in its tree stage. The clone was fast-forwarded from ``39563ae`` to ``771a781``, whose
changes against it are the bench (``fdeeef6``: the case ``release_across_share``), the pending
list and documents: no flow file, SDC, configuration or RTL changed, so every stage stamp of
both levels still matched its inputs. ``make signoff THREADS=8`` then ran again in the clone
from 01:15, with the machine otherwise idle but for a trial of the ECO (below) in its first
hour.

Partition
---------

Every partition stage said "inputs unchanged" and kept its database and views. Its sign-off
ran again beside the top's build, on the bench of ``771a781``, from 01:15 to 01:47:

.. code-block:: text

   SIGNOFF PASS qos_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   mutants: survivors 9 and 12 (all), 95 (control)

The figures are those of run 028 (setup +22.1 ps at SS, hold +2.0 ps at FF), and control
mutant 102 is now caught by the bench, so the partition's mutants stand at 28 of 30 and 19 of
20 on the build that is signed off.

Top
---

The top's synthesis, floorplan and placement had run in run 028 (23:50 to 00:14) and were kept.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement (run 028)
     - 46,922 cells placed; 9,092 ``lclk`` scan flops in two chains of 4,546 and 1,026 ``rclk``
       scan flops in two of 513, with the partitions' 32 chains at the pins
   * - tree and repair, 01:15 to 01:54
     - the partitions' RX balance left setup +40.2 to +56.2 ps and hold +25.2 to +40.9 ps at
       the four ``lclk`` pins; setup repair stopped at -8.0 ps
       (``u_slice1/u_r_main_gate/gate/ENA``), against -92.7 ps in run 024 before ``cb82d11``;
       hold repair from -121.0 ps (``u_slice3/r_ready_last`` SI) with 494 buffers, and 38
       delay buffers in front of the seven endpoints left, to +0.7 ps
   * - global route with repair, to 02:31
     - no overflow (16.5% of the resources), 1,226,223 um; setup -1.6 ps, hold +20.0 ps, no slew
       violation after the second pass (630 hold buffers in all)
   * - detailed route, from 02:31
     - 0 markers after 24 passes, 02:31 to 06:33 (3 h 54 min in the router), 25.5 GB at the
       peak; markers after each pass 29,411, 6,487, 4,582, 299, 17, 10, 10, then 1 for sixteen
       passes, then 0. The first pass took 65 minutes and the second 72, against about 30 and
       45 in run 024
   * - finishing, flow's extraction
     - routed setup -46.6 ps and hold -17.3 ps; the setup swaps took 652 cells to LVT (one
       refused for hold) and the hold swaps slowed 41, leaving setup +7.9 ps and hold -17.4 ps;
       GDS at 06:48

ECO trial
---------

While the top was in its tree stage, a copy of the partition's routed database (run 028's
``5_2_drt.odb``) went through a trial form of ``flow/qos_part/eco.tcl`` at four threads, in a
scratch folder outside the build. The repair was the stage's own (the same 270 cells new, moved
or resized as in run 028), but only the wires of nets with a pin on such a cell, or whose pins
changed, were removed: 522 nets. The router's first pass read no marker at 10% and 20% and
1,050,953 at 30%, after 14 minutes of pin access and 10 of routing, and the trial was stopped.
This repeats run 023's count (2,295,242 at 80%), so the whole-block reroute stays in the stage,
and the partition's 4 h 49 min in run 028 remain the first half of ``make signoff``. The other
way to the same end is to leave the ECO nothing to do: in run 028 the global route's last
repair read +5.3 ps setup and +0.8 ps hold (``rx/rx_beat``, short of its 15 ps margin), and
the incremental route after it -8.4 and -14.0 ps. The routed database's worst hold, -19.2 ps at
FF, was an RX input (``ucie_rx_data[150]`` through four buffers into ``rx/rx_data[150]``).

Sign-off of the top
-------------------

``make top-signoff`` (``signoff run signoff/surat_qos.toml -j 8``) started at 06:48 on the
final database, both modes, beside the simulation checks. Its rows as they stood at 08:36:

.. list-table::
   :header-rows: 1

   * - check
     - run 025
     - run 029
   * - slack, setup SS func
     - -119.9 ps on 336 endpoints (``u_part3`` into ``u_cfg``, ``u_stats``)
     - -0.141 ps on 1 of 22,076 endpoints (``noc1_r_ready`` into ``u_slice1/r_main[34]``)
   * - slack, hold FF func and shift
     - -8.6 ps (scan paths in ``u_slice3``)
     - +1.1 ps in both modes (``u_cfg/cfg_rsp_valid[1]`` into ``u_part1``)
   * - electrical, slew at SS
     - 196 pins over 320 ps, worst 448 ps
     - 184 pins over, worst 408 ps; 148 of them BUFx2 cells driving constant ``ucie*_tx_data``
       bits from tie cells on dont-touch nets
   * - clocks, clock slew at TT
     - 61.4 ps on 2 pins
     - 60.532 ps on 3 of 10,124 pins, all behind one BUFx4 delay buffer of the tree
   * - ir
     - VDD 1.812% (limit 1.8%)
     - VDD 1.68%, VSS 1.66%: passes, and the row ``surat_qos:ir`` is removed from the pending
       list
   * - crossings
     - passes
     - fails on a stale entry: the static ``[[crossing]]`` for ``u_part*.reg_rsp_rdata[18]`` to
       ``[31]`` matches nothing, since ``052ea40`` takes those bits from constants at the top and
       leaves the partitions' pins open; the entry is removed from ``signoff/surat_qos.toml``
   * - mutants
     - -
     - pass; survivors 1 and 18 (all), 106 (control)

lock, size, design, structure, bench (16 of 16), equiv, placement, coverage, grid, rtl,
parasitics, corners, power, macros, gatesim (24 of 24), lvs, exceptions, constrained, sdc and
routing passed; drc passed at 08:50 (7,417 s), and levels passed. The run's verdict:

.. code-block:: text

   SIGNOFF FAIL surat_qos (not signed off): 23 passed; failed: crossings, ir, levels, record;
   open: slack, clocks, electrical
   figures: synth_cells=39655 die_area_um2=2.119e+05 cell_area_um2=8589.8 wire_length_um=1.1479e+06
            power_mw=321.53 setup_slack_ns=-0.000141 hold_slack_ns=0.001068 timed_endpoints=47877

ir and levels failed only on their pending rows, under which nothing now fails; both rows are
removed. crossings failed on the stale entry above, and record on figures that moved from run
025's recorded ones (setup -119.93 to -0.141 ps, cell area 8,779.7 to 8,589.8 um2, timed
endpoints 37,673 to 47,877); ``runs/signoff.csv`` has not been recorded again, since that takes
a whole run with ``--record``. Flat timing and the IR sum started after it, as the working period
ended, and the crossings check has not run again with the stale entry removed.

Checks on the final databases
-----------------------------

The simulation and database checks ran beside the top's sign-off (``build/logs/checks.log``):

.. code-block:: text

   RESET X PASS: 23 control outputs known from reset cycle 10 to 300 cycles after reset   (RTL and final top)
   SCAN PASS: 8 chains, 1101 shift cycles before and after one capture, 2 scan_en transitions checked   (partition)
   BIST PASS: bist_done 2567 cycles after bist_start, bist_fail 00000 / 01111 / 10000 as expected   (top: clean, bank, statistics)
   slvt qos_part 68051 cells, surat_qos 60629 cells, flat 332833 cells: 0 SLVT
   outline partition core 30185.3 um2, cells 15715.0 um2, utilization 52.06% (target 53%)
   outline die 860.544 x 246.240 um, 0.2119 mm2, aspect 3.495; channels 11.466 um (limit 12)
   THROUGHPUT PASS: read_gbps at least 127 at 12 24 tenants (128.00 at both)

The top's scan simulation (36 chains, started at 06:55) was still running at 08:15, and flat
timing and the IR sum had only begun when the working period ended; all three stopped with it.

Checks on run 029's top in the next working period
--------------------------------------------------

The clone's build folder was kept, and the checks ran again in it on the same databases and
sign-off outputs, from 09:52 on 25 December; the clone was fast-forwarded to ``daa5c54``
(documents, the pending list and the crossing entry only) before the crossings run.

.. code-block:: text

   SCAN PASS: 36 chains, 4614 shift cycles before and after one capture, 2 scan_en transitions checked
   (top, make check-scan-top: 2 h 56 min in vvp on a loaded machine, against the target's 3 h time-out)
   reset paths func: lrst_n and rrst_n each reach only their synchronizer's first stage (1 endpoint each)
   reset paths shift: lrst_n 2 endpoints, rrst_n 5 endpoints, as on the synthesized top
   PASS crossings (signoff run --only crossings, with the stale entry removed)

Flat timing (``make check-flat-timing``, four threads, 12 to 15 minutes a corner and mode) on
both final netlists with each level's sign-off SPEF:

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup
     - hold
     - hold slack inside the partitions, flat minus alone (positive: better flat)
   * - SS func
     - -77.8 ps, TNS -2,947 ps: fails
     - +26.0 ps
     - +2.4 ps
   * - SS shift
     - passes
     - +32.6 ps
     - +5.3 ps
   * - FF func
     - +187.9 ps
     - +0.6 ps
     - +7.0 ps
   * - FF shift
     - passes
     - +0.6 ps
     - 0.0 ps

The worst path, ``u_cfg/reg_req_addr[7]`` into ``u_part3/regs/bus_addr[7]``, reaches the
partition's pin with 1,044 ps of slew at SS, over a top wire of 340 ps from a ``BUFx3``
(``place20394``); behind the pin the partition's first hold buffer takes 170 ps. The
partition's timing views give their inputs no transition limit, so neither the top's repair nor
sign-off at the top sees that slew. A timing run on the top's final database with its own SPEF
counted 214 partition inputs over 320 ps at SS, up to 1,136 ps (``u_cfg``'s response data into
``u_part0``). Next come the RX inputs of ``u_part2`` at -10.3 ps (``ucie2_rx_data[129]``), which
reach the RX registers over bare stubs; sign-off at the top reads them on the views and passes.
Their input budget counted from the mean clock arrival over every register of the flat netlist,
the partitions' included, so that the reference pin that the SDC helper picked was a flop of
``u_part2`` at 744.4 ps at SS. Sign-off at the top takes the partitions as macros and leaves
their registers out of the mean. The flat script now does the same while it reads the SDC, and
names the reference pins (``u_slice1/r_skid_entry[0].data[2]`` for ``lclk`` at SS func). Run
again on the same files:

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup
     - hold
   * - SS func
     - -77.8 ps, TNS -82.7 ps: ``bus_addr[7]`` and ``bus_wdata[6]`` (-4.9 ps) of ``u_part3``
       fail; the RX inputs read +21.0 ps
     - +26.0 ps
   * - SS shift
     - passes
     - +29.3 ps
   * - FF func
     - +209.5 ps
     - -7.7 ps: fails on ``ucie1_rx_valid`` into ``u_part1/rx/valid_in``, then ``rx_beat``
       (-4.7 ps) and a scan input into ``u_part0`` (-1.8 ps)
   * - FF shift
     - passes
     - -13.2 ps: fails on the same RX inputs of ``u_part1``

Sign-off at the top reads +3.3 ps of hold at ``u_part1/ucie_rx_valid`` at FF func on the
partition's views, from the same reference pin (``u_slice3/r_skid_entry[2].data[48]``), so the
views' hold at that RX pin is 11 ps optimistic against the flat netlist. The data reach the pin
at the same time in both (406.4 and 406.5 ps). The clock does not: sign-off puts it at the
partition's ``lclk`` pin at 317.7 ps, while flat it reaches the partition's first clock buffer
(``clkbuf_regs_0_lclk``) at 328.9 ps over the pin's inner wire, with 47.9 ps of slew. The views
are written with an ideal clock input, so that wire and slew are missing from their arcs. The bad-input cases of the flat check were run again with
the change, and a new one, an SDC that empties the list of partitions left out of the mean,
fails on the reference pin's check.
Run 025 read -126.0 ps at SS func and missed hold at FF in both modes (-8.6 and -4.3 ps).

The IR sum needs the top's power and ir checks in a report without a stale pending row, so
``signoff run --only power,ir`` ran again on the final database (ir 1,940 s), and then:

.. code-block:: text

   ir VDD partition 0.341% (share 0.60%) and top 1.678% (share 1.80%), sum 2.019%, times 1.25 gives 2.524% (limit 3.0%)
   ir VSS partition 0.357% (share 0.60%) and top 1.664% (share 1.80%), sum 2.021%, times 1.25 gives 2.526% (limit 3.0%)
   ir: both rails within the limit

Both rest on the specification's SRAM power estimates added to the macros' typical-only
Liberty, as the script's notes say.
