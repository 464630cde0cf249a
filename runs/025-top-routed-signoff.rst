025: the top of main's RTL to GDS and through a whole sign-off run
==================================================================

Run 024's detailed route stalled at 168 markers after fifteen passes. Its tenth-pass report
held 202 markers, and 200 of them were signal M3 wires across the bars of the grid's M2 to M7
via stacks in the strip (133 against VSS, 68 against VDD, and all 44 spacing markers against
VSS). Each stack was as wide as its 0.544 um M7 strap, so every rail carried a 0.51 um M3 bar
across 14 tracks under every strap, and with straps 1.35 um apart that shut 38% of the strip's M3
tracks to vertical runs. The VSS straps also stood half an M3 pitch off the track grid, since
1.35 um is 37.5 pitches of 36 nm.

``a619895`` gives each stack two cuts a layer (``add_pdn_connect -max_columns 2``), which
leaves bars of 0.12 um across about five tracks, and sets the straps 1.332 and 1.368 um apart
so that both nets sit alike on the tracks. ``make top-build`` then rebuilt the top from its
floorplan on run 023's views, eight threads, with the finishing hooks of ``e292f13``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - run 024
     - run 025
   * - synthesis to the tree stage
     - as recorded in run 024
     - the same figures (setup repair stopped at -92.7 ps, hold at -13.9 ps after the delay
       buffers)
   * - global route
     - no overflow, 1,256,326 um, setup -28.8 ps, hold +20.0 ps
     - no overflow (M2 24.8%, M3 12.4%, M4 28.5%), 1,230,265 um, setup -16.6 ps, hold +20.0 ps,
       no slew violation
   * - detailed route
     - 168 markers after 15 passes, stopped
     - 0 markers after 24 passes, 2 h 00 min, 26.6 GB at its peak
   * - finishing, flow's extraction
     - -
     - setup -119.9 ps, hold -8.6 ps; threshold swaps on 1,376 cells left 347 paths under
       +20 ps and the worst one unchanged

Markers after each pass::

   35,499  7,373  5,098  382  29  4  3  3  1 (14 passes)  0

Sign-off
--------

``signoff run signoff/surat_qos.toml -j 8`` on the final database, both modes, about 55
minutes. The table gives the top's own checks against run 019, the last top through sign-off.

.. list-table::
   :header-rows: 1

   * - check
     - run 019
     - run 025
   * - rtl
     - 185 registers' next states differ
     - passes
   * - lvs
     - partition not drawn as in its library
     - passes
   * - clocks
     - port skew 185 ps, clock slew 95.8 ps at TT
     - port skew passes; clock slew 61.4 ps at TT on 2 of 9,704 pins
       (``u_broker/g_candidate[1].reclaim_to[10]``, on the leaf that also clocks a statistics
       macro)
   * - setup, SS
     - -48.2 ps (broker)
     - -119.9 ps on 336 of 21,292 endpoints, 21.73 ns in all
   * - hold, FF
     - -46.5 ps (RX pins)
     - -8.6 ps on 12 endpoints (``u_slice3/r_main[230]`` QN into ``u_slice3/ar_skid[33]`` SI)
   * - RX pins of the partitions
     - hold -46.5 ps
     - setup +30.3 ps (``u_part0``), hold +4.7 ps (``u_part2``)
   * - slew, SS
     - 645 pins over 320 ps, worst 637 ps
     - 196 pins, worst 448 ps (``u_cfg/place20955/A``)
   * - static IR drop
     - VDD 3.65%, VSS 4.05%
     - VDD 1.812%, VSS 1.66% (limit 1.8%)

All 336 setup misses start at ``u_part3``, the partition farthest from the strip's centre: 319
end in the configuration unit (``reg_rsp_valid`` into the slots' data, ``cfg_req_valid`` into
their tags) and 17 in the statistics store (``stat_valid`` into its flush register). The worst
path spends 401 ps in the partition's clock-to-output and about 330 ps on buffers along the wire
across the die, then 300 ps in the answer logic. The architecture registers every partition-only
port on both sides, and the RTL took these three interfaces straight into logic; ``cb82d11``
takes them into flops on arrival, as the broker already did. No top has been built from it.

The worst slews sit on the same wires. The drop over the limit is one spot of 12.7 mV at
``clkload47`` and ``clkbuf_leaf_130_lclk_regs`` (405.3, 200.1 um), below a statistics macro,
where the largest via currents were in the macro's M5 to M7 grid. Nine supply pins read below
0.6875 V, all there. The two-cut stacks' share of that drop was not measured.

The run ended SIGNOFF FAIL: 21 checks passed, slack, electrical, clocks and ir are open under
their rows, and rtl, drc and lvs failed only because their pending rows had nothing left under
them (the rows are gone). levels failed because the partition's own run (run 023's) is open, and
because ``cb82d11`` changed two RTL files while the run was going. record failed against run
019's figures; ``signoff run --only slack,size,routing,placement --record`` on the same
database wrote those checks' eight figures into ``runs/signoff.csv`` (power and the timed
endpoint count stay as run 019 left them). Power is 320.8 mW with the four
partitions, wire 1,154,365 um, 0 DRC violations beyond the stock rules (1,278,994 markers in 17
rules that stock blocks break too, on 435 of 2,175 windows).

Our checks on the final netlist
-------------------------------

On run 025's final netlist with run 023's partition netlist, ``make check-scan-top
check-bist-top check-reset-x-top`` and ``make check-flat-timing check-slvt check-outline
check-ir-sum check-reset-paths`` gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass: 36 chains in 4,404 cycles, and the partition's 8 in 1,101
   * - memory BIST
     - pass: done 2,567 cycles after start, no fail bit on clean models, and the expected
       bits with a stuck cell in a partition bank (01111) and in a statistics macro (10000)
   * - four-state reset
     - pass: 23 control outputs known from the tenth cycle after reset
   * - flat timing, SS func
     - fail: setup -126.0 ps (the same ``u_part3`` paths); hold +5.7 ps
   * - flat timing, SS shift
     - pass: hold +28.2 ps
   * - flat timing, FF func
     - fail: hold -8.6 ps (the top's ``u_slice3`` scan path); inside the partitions +8.9 ps
       flat against +3.3 ps alone
   * - flat timing, FF shift
     - fail: hold -4.3 ps
   * - SLVT share
     - pass: 0% at both levels and flat (337,147 cells)
   * - outline
     - pass: partition 52.11% (target 53%), die 860.544 x 246.240 um, 3.495, channels
       11.466 um
   * - IR sum
     - fail: the script stops because the top's own ir check is open; the partition reads
       VDD 0.341% and VSS 0.357%
   * - reset paths
     - pass in both modes

What follows
------------

The top is to be built again from the RTL of ``cb82d11`` and ``052ea40`` on the partition of run
026. A trial of that top (a second checkout of ``8e754af``, with ``cb82d11`` but not ``052ea40``,
on the views of run 026's partition, eight threads) was stopped during its global route repair.
Its tree stage ended setup repair at -17.6 ps (run 025: -92.7 ps) and hold at +20.0 ps with
6,979 hold buffers, and the RX balance left setup +37.3 to +59.3 ps and hold +27.7 to +43.2 ps
at the four partitions. Global routing had no overflow (1,246,153 um); its first repair went
from -159.8 to -35.3 ps and its second started at -64.0 ps, both led by the broker
(``u_broker/g_entry[5].bound[7]``, ``u_broker/g_entry[16].bound[9]``), not by ``u_part3``'s
paths. These are placement and global-route estimates only.
