010: qos_part placed and tree-built within the period
=====================================================

The RTL changed again after run 009, and ``make part-cts`` took the new netlist from synthesis
through the clock tree on the core of run 009 (eight threads, 23 min 47 s). ``make part-report
part-check`` then reported the placed database.

Synthesis gave 52,761 logic cells, 5,442 buffers and 8,096 flops, in eight chains of 1,012.

.. list-table::
   :header-rows: 1

   * - stage
     - time (min:s)
   * - synthesis (Yosys)
     - 1:55
   * - floorplan, with its timing repair
     - 1:05
   * - macros, taps, power grid
     - 0:32
   * - global placement, timing-driven, with the chains
     - 6:01
   * - repair_design
     - 1:51
   * - detailed placement
     - 1:48
   * - clock tree, repair, detailed placement
     - 5:56

Placement
---------

Utilization after detailed placement is 47.9% (14,449 um2 of 30,185 um2), with 52,725 cells and
3,638 buffers. Slack at the slow corner, ideal clocks, placement parasitics::

    wns max -6.72
    tns max -13.80

Five endpoints fail, all by 7 ps or less: ``tags/taken`` into ``tags/list_second_two`` and
``list_second_kind``, and ``tags/taken_view`` into ``rout/unsup_known``, ``take_beat`` and
``take_probe``. Placed setup is thus within 7 ps of the period, inside the 50 ps aimed at for
this stage.

Tree
----

The tree has 540 buffers. The flow's repair ended setup at +0.1 ps in its own view, then found
2,472 hold endpoints and added 4,485 hold buffers (+2.2% area). In sign-off's view (one corner a
session, SDC with case analysis, tree built, estimated wires):

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - setup WNS (ps)
     - -0.3
     - met (+175.8)
   * - setup TNS (ps)
     - -0.4
     - 0
   * - hold WNS (ps)
     - +15.5
     - +8.4
   * - clock latency (ps)
     - 297 to 416
     - 189 to 294
   * - skew (ps)
     - 119
     - 105

The two endpoints left are ``rout/unsup_probe[5]`` and ``rout/tenant[8].left[0]``, by 0.3 ps and
0.1 ps. The worst hold endpoints at the fast corner are the queue regfile's ``wdata_in`` pins and
scan inputs in ``rout``. Utilization after the tree and repair is 50% (15,140 um2).

A later ``make part-report-tree`` ran the whole flow again on a newer RTL (52,271 logic cells) and
met setup after the tree: worst slack +0.1 ps at the slow corner (``rx/tag_low[13]`` into the
enable of ``retbuf/hold_gate``), hold +18.3 ps slow and +8.1 ps fast, 4,377 hold buffers, 50%
utilization. The tightest endpoints there are clock gate enables fed straight from the ports
``noc_r_ready`` (+5.7 ps) and ``ucie_rx_valid`` (+6.5 ps).

Checks
------

``make part-ci part-early`` passed on this netlist: the gate in both modes, the log grep,
``check_floorplan`` at global placement, the four bad inputs, and ``signoff --early`` on both
``3_3_place_gp.odb`` and ``3_place.odb`` (lock, placement, exceptions, constrained and sdc,
SIGNOFF PARTIAL, 35,736 timed endpoints). ``check_floorplan`` also passed on ``3_place.odb``.

Not done
--------

Routing, extraction, IR drop, the final utilization and sign-off timing. The macros still have a
tree of their own, and the 119 ps of skew is left as it is until the macros join the register
tree.
