018: qos_part with boundary registers, routed, ECO and whole sign-off
=====================================================================

The partition of commit ``108f00a`` (RTL of ``4a2388d``: input registers on the register bus,
configuration response and broker grant pins) went from synthesis to GDS with the fanout limit
of 32 at global routing, ``scan_en`` timed at the shift period in the flow's free-scan view, and
the ECO stage, on eight threads. The ECO ran twice: its first form is described below, and the
second form made the final database.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 57,605 cells, 52,170 of them logic
   * - clock tree with repair
     - 5,539 hold buffers
   * - global route with repair
     - no overflow; 580 buffers in 412 nets for fanout and slew; setup -2.9 ps, hold +11.8 ps
       (margin 15, RSZ-0064)
   * - detailed route
     - 0 markers, 40 minutes, 23.8 GB peak
   * - routed, flow's extracted view
     - setup -17.7 ps, hold +8.8 ps, 1,016 slew pins over the limit
   * - ECO, second form
     - 318 cells legalised (185 resized), repair to +15.9 ps; rerouted to 0 markers in
       50 minutes; setup -0.4 ps, hold +8.8 ps, 27 slew pins and one load over

ECO
---

The first form of the ECO left each resized cell LOCKED where it stood. Its reroute was clean,
but the filler placement then stopped::

   [WARNING DPL-0005] Overlap check failed (75).
   [ERROR DPL-0033] detailed placement checks failed.

``eco.tcl`` now frees every cell whose master changed before ``detailed_placement``, keeps the
others locked, and runs ``check_placement -verbose`` so that an overlap stops the ECO itself.
Repair also takes its margins from ``config.mk`` and aims setup at 15 ps. The second form
legalised 318 cells and fill passed.

Repair reached +15.9 ps, but the reroute read -0.4 ps. Every net that the repair made had no
parasitics of its own (``EST-0027 no estimated parasitics. Using wire load models``), so the
repair saw new buffers with no wire. The ECO also ran without the platform's dont-use list and
left 14 HB1xp67 cells. Both are mended in ``eco.tcl`` for the next build (``dea9ca7``): the
placement estimate goes in before the extracted SPEF, and ``set_dont_use`` is applied.

Sign-off
--------

``signoff run signoff/qos_part.toml -j 4 --record``: SIGNOFF FAIL, 25 checks passed, slack and
electrical open, record failed because the file had no row yet (this run wrote it).

.. list-table::
   :header-rows: 1

   * - figure
     - run 017
     - run 018
   * - setup, SS
     - -7.5 ps, 5 endpoints
     - -2.7 ps, 2 endpoints (``ucie_rx_tag[1]`` into ``rx/tag_low[13]``)
   * - hold, FF
     - -0.3 ps
     - +8.8 ps
   * - slew over 320 ps, SS
     - 54 pins, worst 416 ps
     - 27 pins, worst 460 ps (``retbuf/_07908_/A1``)
   * - load
     - none over
     - ``wire17335/Y`` (an HB1xp67 of the ECO) 24.2 fF, limit 23.04
   * - IR drop
     - 0.355%
     - 0.449%
   * - clock skew, insertion at SS
     - 61 ps, 283 ps
     - 89 ps, 282 ps
   * - power at the typical corner
     - 63.2 mW
     - 62.9 mW
   * - utilization
     - 51.3%
     - 51.4%
   * - mutants, coverage
     - not counted; 99.7% / 99.7%
     - 27 of 30; 99.75% / 99.75%

drc, lvs, routing, equiv, grid, crossings, bench, gatesim, macros, clocks, sdc, constrained and
exceptions pass. The routed picture in the README is still run 017's.

The remaining slew pins are fanout buffers of the global-route stage, BUFx2 with 32 loads each
(Physical design, Wire parasitics). That stage now repairs slew a second time after its fanout
split (``post_global_route.tcl``), which no build has routed yet. The worst setup path starts at
an adapter pin, inside the 570 ps budget, and the flow's own view, with ``scan_en`` free, read a
different worst path (-0.4 ps in ``retbuf`` to ``rout``).

The top of run 019 is built on this partition's views.
