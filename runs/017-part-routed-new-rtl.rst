017: qos_part of 2af208a routed, sign-off with the IR, structure and buffer fixes
==================================================================================

The partition of commit 2af208a (late-beat rule, ``taken_view`` reset) went from synthesis to
the detailed router with the fixes of run 014: constant outputs allowed, ``SLEW_MARGIN`` and
``CAP_MARGIN`` of 20, a buffer at each ``scan_out`` pin, and M5 straps every 2.7 um. Global
routing repaired to 5 ps of setup and 15 ps of hold (``global_route.tcl``). Eight threads.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - clock tree with repair
     - setup -3.9 ps (an ICG enable in ``rout``), 6,862 hold buffers (+3.4% area)
   * - global route with repair
     - no overflow; setup +5.0 ps, hold +15.0 ps after 2,092 more hold buffers
   * - detailed route
     - 28,346 markers after the first pass, 0 after the last
   * - ECO
     - routed setup -7.5 ps and hold +1.3 ps in the flow's view; the ECO's reroute was killed by
       the kernel's out-of-memory handler (24 GB, beside another level's router)

The finishing steps then ran on the router's database without the ECO, in a folder of their
own, and ``signoff run signoff/qos_part.toml`` ran whole on the result (four jobs, 30 min).

Sign-off
--------

SIGNOFF FAIL, 23 checks passed. Against run 014:

.. list-table::
   :header-rows: 1

   * - figure
     - run 014
     - run 017
   * - IR drop, VDD / VSS
     - 0.648% / 0.683% (fail)
     - 0.339% / 0.355%
   * - constant outputs
     - 217 unlisted (fail)
     - allowed, structure passes
   * - ports without a buffer
     - 8 (fail)
     - 0
   * - slew over 320 ps, SS
     - 24 pins, worst 367 ps
     - 54 pins, worst 416 ps (fail)
   * - setup, SS
     - -1.2 ps
     - -7.5 ps, 5 endpoints (fail)
   * - hold, FF
     - -1.7 ps
     - -0.3 ps, 1 endpoint (fail)
   * - bench, gatesim, coverage
     - fail (review R2)
     - pass; lines 99.7%, branches 99.7%
   * - utilization
     - 50.4%
     - 51.3%
   * - clock skew, insertion at SS, clock slew
     - 48 ps, 275 ps, 54 ps
     - 61 ps, 283 ps, 55 ps
   * - power at the typical corner
     - 62.1 mW
     - 63.2 mW

drc, lvs, routing, equiv, grid, crossings, macros, clocks, sdc, constrained and exceptions
passed again. The record check fails until ``runs/signoff.csv`` has the partition's row. The
mutant figure of this run (25 of 30) is not counted: the bench was updated in the checkout while
the check ran.

The slew misses sit on one net kind: a placement buffer (BUFx6f) that drives 83 NOR2 inputs of
the bank multiplexers in ``retbuf`` across 24 by 11 um. Repair after global routing kept them
under the margin on its estimate, and routing added the rest. ``global_route.tcl`` now sets a
fanout limit of 32 in the flow (not in the SDC), and the ECO runs ``repair_design`` on the
extracted wires before its timing repair and also starts on slew and load violations. With the
limit, the repair after global routing found 319 fanout and 73 slew violations and inserted 560
buffers; that run is not routed yet.

The setup misses are ``rx/tag_high`` into ``tags/list_second_arrived``, 12.5 ps worse than global
routing estimated. The hold miss is ``ucie_rx_credit`` into ``rx/crd_ret``.

Our own checks on this run's final netlist (``make -f scripts/sim.mk check-scan-part
check-bist-part check-reset-x-part``):

::

   SCAN PASS: 8 chains, 1082 shift cycles
   BIST PASS: bist_done 1284 cycles after bist_start, bist_fail 0 as expected
   BIST PASS: bist_done 1284 cycles after bist_start, bist_fail 1 as expected
   BIST PASS: bist_done 1284 cycles after bist_start, bist_fail 1 as expected
   RESET X PASS: 10 control outputs known from reset cycle 10 to 300 cycles after reset
