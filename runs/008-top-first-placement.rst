008: first placement of surat_qos
=================================

We took the top through detailed placement with ``make top-synth top-place-repair
top-picture``, on six threads (NUM_CORES = 6, Yosys on one). The partition stood in as its views
from its own placed database (``make top-part-views PART_DB=.../3_place.odb``): the LEF has the
real size and pins, and the Liberty has no partition clock tree yet. Every slack below rests on
those views, on typical-only views of the statistics macros and on placement parasitics, so all
are estimates. The RTL changed several times during these runs. The last synthesis gave 32,616
own cells (``sq_broker`` 15,497, ``sq_cfg`` 6,338, ``sq_noc_slice`` 7,124 for four).

Floorplan
---------

The partition's abstract is 216.324 x 169.83 um, larger than the 177 x 125 um of the plan.
``plan.tcl`` derives the rest from it. Partitions step by the largest multiple of 0.576 um (a
common pitch of M3, M5 and M7, so partition pins stay on the top's tracks) that leaves a channel
of at most 12 um. The die is then 4 x 216.324 + 3 x 11.772 plus side margins of 5.184 um and
5.112 um wide, and 3.5 times narrower than that, rounded up to four rows.

.. list-table::
   :header-rows: 1

   * - item
     - place (um)
   * - die
     - 911.232 x 261.36 (aspect 3.487)
   * - partitions ``u_part0`` to ``u_part3`` (R0)
     - x 5.184, 233.280, 461.376, 689.472, all at y 1.08
   * - channels
     - 11.772 wide, no rows
   * - top strip (rows)
     - y 173.07 to 260.28, 665 row pieces, 7,026 taps and end caps
   * - ring band
     - y 173.07 to 200.07 (100 rows)
   * - ring stage columns (fenced in global placement)
     - x 291.7 to 315.7 (``u_ring0``) and 595.5 to 619.5 (``u_ring1``)
   * - shared units (``u_cfg``, ``u_broker``, ``u_stats``, ``u_bist``)
     - x 357.1 to 554.1, y 200.1 to 260.3
   * - statistics macros
     - x 423.91 (MY) and 470.61 (R0), y 216.24 to 258.24
   * - bumps
     - 90 at 50 um (18 x 5), 270 source points on M9 for each net

Every ucie pin stands on the south edge under its partition pin (2,100 pins), the NoC pins of
module k on the north edge above partition k, the ring pins on the west and east edges at the
band's height, and lclk, resets and test pins in the middle of the north edge. The four scan
chains hold 3,090, 3,090, 513 and 513 flops; the six synchronizer stages stay plain flops.

What changed on the way
-----------------------

- Routability-driven global placement did not converge on the real RTL. Overflowed tiles rose
  from 10.55% to 55.95% over the routability rounds, and the wirelength from 7.2e5 to
  2.6e9 um at the timing-driven round, when we stopped it after about 25 minutes. With
  ``GPL_ROUTABILITY_DRIVEN = 0`` it finished in 3 minutes. Congestion is therefore not judged
  until global routing.
- Without a fence the broker spread over the whole strip (x 56 to 699 um) and its worst path
  carried 15 placement buffers in 25 stages. The configuration decoder, broker, statistics and
  their BIST are now fenced in the middle of the north half.
- ``scan_swap.tcl`` replaces each flop by a new instance, and the fences had been made before
  it, so the flops left their groups: the ``u_ring0`` fence held 517 of its 1,030 cells, and
  ``u_slice1`` sat above partition 0. The swap now comes first. The ring output path went from
  -500 ps to -25 ps, and every slice stands above its own partition.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - placed (3_place)
     - after placement repair (3_6)
   * - setup WNS, slow corner
     - -757.6 ps
     - -293.0 ps
   * - setup TNS, slow corner
     - -774.0 ns
     - -167.2 ns
   * - hold WNS, fast corner, ideal clocks
     - -3.0 ps
     - +6.7 ps
   * - top cells (area)
     - 41,978 (6,142 um2), 12,893 LVT, 29,085 RVT, no SLVT
     - -
   * - design area, core utilization
     - 154,002 um2, 65%
     - 154,061 um2, 65%

Worst paths at the slow corner after placement repair:

.. list-table::
   :header-rows: 1

   * - path
     - slack
   * - ``noc3_ar_valid`` to ``u_slice3/pin_ar_ready`` (through ``ar_take`` and ``bist_go``)
     - -293.0 ps
   * - ``noc3_ar_valid`` to ``u_slice2/pin_ar_ready``, the same logic
     - -273.3 ps
   * - ``u_broker/b_free[9]`` to ``u_broker/g_entry[36].bound[8]``
     - -203.4 ps
   * - ``u_ring1/out_data[177]`` to ``ring_out_data[177]`` (rclk, not reached by the repair)
     - -25.1 ps

Before repair the worst path was ``u_cfg/top_addr[3]`` to ``u_broker/g_entry[38].bound[0]``
(-757.6 ps). The first two rows are one AR input that decides, in the same cycle, whether any
module may still start BIST, and holds all four slices. Both belong to the RTL, not to the
floorplan.

Run times (six threads)
-----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time (min:s)
   * - synthesis (Yosys, one thread)
     - 0:58
   * - floorplan with its timing repair, macros, taps, grid
     - 1:41
   * - global placement without and with pins
     - 4:59
   * - repair_design, detailed placement
     - 2:37
   * - placement repair (optional, ``top-place-repair``)
     - 10:32

Not done or not checked: clock tree, routing and congestion, the grid's drop, hold with real
clocks, and a partition view from a routed partition.
