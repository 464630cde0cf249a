014: qos_part routed to GDS, first whole sign-off
==================================================

We took the partition of commit 0da7c7d from synthesis to GDS with ``make part-finish`` on
eight threads, then ran ``signoff run signoff/qos_part.toml`` whole on the result (four jobs).
The ECO stage was left out of this run: its first version failed (below), so the detailed
router's database went to the finishing steps unchanged.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time (min:s)
     - result
   * - global placement
     - 3:11
     - timing-driven, chains stitched
   * - clock tree with repair
     - 2:01
     - setup +0.8 ps, 5,694 hold buffers (+2.8% area)
   * - global route with repair
     - 7:14
     - no overflow, M2 35%, M3 34%, M4 17%, M5 14%, M6 6%
   * - detailed route
     - 38:28
     - 24,949 markers after the first pass, 0 after the last, 24 GB
   * - fill, final report, GDS
     - 4:50
     -

The SRAM clock pins left the clock net before the tree (eight pins) and joined the nearest
ungated register leaf after it, 6 to 29 um from its buffer::

   retbuf/bank\[0\].ram/macro/clk on clknet_leaf_0_lclk_regs, 17.0 um from its driver
   tags/context_rf/macro/wclk on clknet_leaf_325_lclk_regs, 15.6 um from its driver

Sign-off
--------

Sign-off took 30 minutes. drc (no marker beyond the stock classes), lvs, routing (no router
marker, no open or short), equiv, grid, crossings, placement, macros, clocks, sdc and
exceptions passed. Clock skew was 48 ps, insertion 275 ps at SS, clock slew 54 ps. The
failures:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
     - fix
   * - structure
     - 217 constant outputs
     - reserved and fixed bits of the flit, register read data, byte reports and RRESP
     - ``[[allow]]`` with the interface's reason
   * - electrical, slew
     - 367 ps at SS (limit 320), 24 pins
     - a BUFx6f with 81 loads in a bank wrapper, sized on placement estimates
     - ``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20%
   * - electrical, port buffers
     - 8 ports
     - ``scan_out`` driven by the chain's last flop
     - a buffer at each ``scan_out`` pin, placed by ``scan_stitch.tcl``
   * - slack
     - setup -1.2 ps (SS), hold -1.7 ps (FF)
     - two endpoints each, from routing
     - the ECO stage
   * - ir
     - 0.65% VDD, 0.68% VSS (limit 0.6%)
     - rails between M5 straps 5.4 um apart, at a clock leaf buffer
     - M5 straps every 2.7 um
   * - bench, coverage, gatesim, mutants
     - return latency 7 cycles
     - review R2 on this RTL
     - late-beat rule in the RTL after this run
   * - record
     - no row
     - ``runs/signoff.csv`` not written yet
     - ``--record`` on the final run

Figures from this run: 63,520 placed cells, cell area 8,335 um2 with 6,786 um2 of macros
(50.4% of the core), 445 mm of wire, 62.1 mW at the typical corner (35.4 mW of it in the
SRAMs, from the specification's estimates).

ECO stage
---------

The first ECO read the routed database, repaired two setup and 149 hold endpoints (145 cells new,
moved or resized), removed the wires of the 289 nets touched, and ran the detailed router. The
router took the new guides of every net and clashed with the wires kept from the first route::

   Completing 90% with 2115542 violations.

It was stopped. The ECO stage now removes every signal wire after the incremental global route
and routes the whole block again on the new guides, which costs about as much as the first
detailed route.
