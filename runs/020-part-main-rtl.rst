020: qos_part on main's RTL, to GDS with the ECO and whole sign-off
===================================================================

The partition of commit ``2227202`` (RTL with the NoC boundary registers and the RX pins loading
their flops in every cycle) went from synthesis to hand-off views in one ``make part-views`` on
eight threads, the first build with the second slew repair at global routing and the ECO's
placement estimate and dont-use list. Synthesis to views took 2 hours 5 minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 58,786 cells, 53,296 of them logic, 8,261 flops
   * - clock tree with repair
     - 5,716 hold buffers
   * - global route with repair
     - no overflow; 2,278 hold buffers; the second slew repair left 4 slew pins, setup +3.8 ps,
       hold +15.0 ps on the estimate
   * - detailed route
     - 0 markers, 45 minutes, 25.4 GB peak
   * - routed, the ECO's extracted view
     - setup -10.4 ps, hold +4.5 ps, 4 slew pins
   * - ECO
     - 23 buffers in 22 slew nets, 23 cells resized for 109 setup endpoints (repair to +15.1 ps),
       17 hold buffers; rerouted to 0 markers; setup -7.0 ps, hold +5.7 ps, no slew or load pin

Sign-off
--------

``signoff run signoff/qos_part.toml -j 8 --record`` on a checkout of ``61078fe`` (no partition
file changed since ``2227202``) took 17 minutes. SIGNOFF FAIL, 24 checks passed, clocks and
electrical failed, slack open.

.. list-table::
   :header-rows: 1

   * - figure
     - run 018
     - run 020
   * - setup, SS
     - -2.7 ps, 2 endpoints
     - -7.0 ps, 13 endpoints (``retbuf/held_beat`` into ``retbuf/bank[2].ram`` ``wd_in[204]``)
   * - hold
     - +8.8 ps
     - +5.7 ps (+24.5 ps at SS)
   * - slew over 320 ps, SS
     - 27 pins, worst 460 ps
     - none, worst 267 ps
   * - clock slew over 60 ps, TT
     - none
     - 5 pins, 77.7 ps at ``rout/skid_id[15]``
   * - IR drop
     - 0.449%
     - 0.401% VDD, 0.357% VSS
   * - power at the typical corner
     - 62.9 mW
     - 62.95 mW
   * - cells and macros
     - 15,399 um2 (51.4%)
     - 15,564 um2 (51.6%)
   * - mutants, coverage
     - 27 of 30; 99.75% / 99.75%
     - 28 of 30 (control 18 of 20); 99.76% / 99.75%

drc, lvs (0 of 68,679 nets open), routing, equiv, grid, crossings, bench, gatesim (24 of 24),
macros, placement, power, sdc, constrained and exceptions pass. electrical fails only because
its pending row no longer matches a miss, and the row is removed.

The second slew repair at global routing cleared the fanout buffers' slew (27 pins over in run
018). The clock slew comes from the SRAM clock pins: ``post_cts.tcl`` hung the clock pins of
``retbuf/bank[1]`` and ``bank[3]`` on the same BUFx24 leaf as 19 flops of ``rout``, 35.4 and
6.2 um from its driver, and ``bank[0]`` and ``bank[2]`` on another, so each leaf carried 50 fF
of SRAM pins. Each SRAM now gets a BUFx12f of its own, fed from the net above its nearest
register leaf (``d79c156``).

The worst setup path ends at an SRAM data pin. The ECO's repair reached +15.1 ps on the routed
database, and the whole-block reroute that follows it lost 22 ps (16 ps in run 018), so the ECO
now repairs setup to 30 ps.
