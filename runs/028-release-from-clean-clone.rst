028: ``make signoff`` from a clean clone
========================================

We cloned main at ``39563ae`` into an empty folder, with ``build/`` linked to an empty cache
folder, and started ``make signoff THREADS=8``. The flow files are those of ``34fd4db`` (the
tree of ``e2f0153``, the top's tree of ``9339639`` and the finishing swaps of ``e625dac``), and
the RTL is the frozen RTL of ``052ea40``. It is the first build of the partition with
``e2f0153`` routed, and the first top of the frozen RTL to be built.

The run shared the machine with ``make ci`` (four threads) and a four-thread mutant run for its
first four hours, so its stage times are longer than those of an idle machine.

Partition
---------

The partition repeats run 027's trial to the global route exactly, and its finishing step the
figures of an earlier clone of ``34fd4db`` whose build was lost:

.. code-block:: text

   global route:   worst slack max -8.4, worst slack min -14.0, no overflow
   detail route:   0 violations after the fifth pass, 1 h 31 min, 25.9 GB
   ECO:            routed: setup -6.0 ps, hold -19.2 ps
                   ECO cells new, moved or resized: 270
                   after the ECO: setup -0.1 ps, hold -7.1 ps, 0 slew and 0 load violations
   finishing:      threshold swap pass 1: 191 paths under 25.0 ps, 730 cells swapped, 471 refused for hold
                   hold swap pass 1: 3 paths under 5.0 ps, 0 cells slowed, 1 refused for setup
                   after the swap: setup 25.0 ps, hold 0.2 ps

The ECO routes the whole block again on its new guides (``flow/qos_part/eco.tcl``): it ran from
21:47 to 23:36, longer than the first detailed route (19:25 synthesis to tree, 51 minutes of
global routing, 1 h 31 min of detailed routing). The partition took 4 h 49 min from synthesis to
its views, so ``make signoff`` does not fit in one working period of eight hours with the top's
build after it. The ECO is the first place to save time: routing again only the nets of the
270 cells that it changed would leave most of the block's wires in place.

Sign-off of the partition
-------------------------

``make part-signoff`` ran beside the top's build, from 23:50 to 00:22 (-j 8):

.. code-block:: text

   SIGNOFF PASS qos_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   figures: ... cell_area_um2=8826.7 wire_length_um=4.9191e+05 power_mw=63.415 period_ns=1
            setup_slack_ns=0.022081 hold_slack_ns=0.001987 timed_endpoints=36388

It is the first level to pass sign-off whole. The figures against run 026, the last partition
through sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - run 026
     - run 028
   * - setup, SS func
     - +21.5 ps
     - +22.1 ps (``ucie_rx_data[54]`` into ``rx/rx_data[54]``)
   * - hold, FF func
     - +2.5 ps
     - +2.0 ps (``ucie_rx_beat`` into ``rx/rx_beat``)
   * - hold, FF shift
     - +5.2 ps
     - +9.0 ps
   * - clock slew, TT
     - 67.9 ps on 3 pins
     - 24.0 ps, 0 of 8,261 pins over 60
   * - port skew, SS
     - -
     - 31.5 ps (limit 50), 0 of 902 port registers over
   * - IR drop, VDD and VSS
     - 0.357%
     - 0.341% and 0.357% (share 0.6%)
   * - power, TT
     - 63.43 mW
     - 63.42 mW
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20 (survivors 9, 12 and control 95 and 102)
   * - coverage, lines and branches
     - -
     - 99.76%, 99.75%

lvs (0 of 69,229 nets open), drc (258 rules run, GDS and database alike), routing, gatesim
(24 of 24), equiv and the other checks passed. Slack at the RX pins still rests on the flow's
threshold swaps, and the typical-only SRAM views make the paths through the banks and regfiles
estimates, as sign-off notes. The bench of this run is that of ``39563ae``; ``fdeeef6`` added a
case to ``test=small_caps`` afterwards, which catches control 102 (Verification note, Mutant
check), and has not been through the partition's whole sign-off.

Top
---

The top's build started at 23:50 on run 028's partition views and was in its tree stage at
00:25, when these records were written. The run ended before the top was routed, so nothing of
the top was signed off. The top's flow files and RTL are those that run 027 took to global routing
on run 026's views. Flat timing, the IR sum and the simulation checks on the final netlists
were not run.
