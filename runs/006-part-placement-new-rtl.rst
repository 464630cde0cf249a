006: placement of qos_part after the RTL fixes
==============================================

The RTL changed after runs 002 and 005, and we ran the CI target and the placement report again
(``make part-ci part-report part-check``, eight threads, 17 min 14 s in all). The flow was the same
as in run 002, except that the SRAM grid's halo in pdngen shrank to 1 um, inside the rows' halo.
That removed the 15 warnings of run 002's grid, where pdngen had dropped the M2 to M5 vias of the
first row above the banks::

    [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (2.6520 um, 135.2750 um) for VDD

Synthesis and placement
-----------------------

Synthesis gave 53,844 logic cells (11,581 fewer than in run 002), 5,616 buffers and 8,325 flops.
The RTL's default TENANTS is now 12, where it was 16, and that accounts for most of the drop:
``tags`` fell from 15,947 cells to 10,693 and ``sched`` from 9,946 to 7,518. After detailed
placement 54,285 cells and 4,779 buffers stand, and the eight chains hold 1,040 or 1,041 flops.

.. list-table::
   :header-rows: 1

   * - stage
     - time (min:s)
   * - synthesis (Yosys)
     - 1:57
   * - floorplan, with its timing repair
     - 1:33
   * - macros, taps, power grid
     - 0:27
   * - global placement, timing-driven, with the chains
     - 6:43
   * - repair_design
     - 2:12
   * - detailed placement
     - 2:04

Utilization after detailed placement is 42.4% (14,869 um2 in the core of 35,089 um2). With 20%
for the tree, hold buffers and repair, the final figure would be near 46%, under the 53 +-3% band.
For this netlist the outline rule of run 001 gives a core of about 201.5 x 153.4 um (30,900 um2).
We have not resized yet, because the RTL is still moving and the top's floorplan depends on the
partition's outline.

Timing
------

Slack at the slow corner, ideal clocks, placement parasitics::

    wns max -209.07
    tns max -8693.40

.. list-table:: Failing endpoints by unit pair
   :header-rows: 1

   * - from
     - to
     - endpoints
     - worst (ps)
   * - ``ar_in``
     - ``sched``
     - 24
     - -209.1
   * - ``ar_in``
     - ``ar_in``
     - 255
     - -54.6
   * - ``regs``
     - ``regs``
     - 4
     - -17.6
   * - ``rx``
     - ``tags``
     - 10
     - -13.9

.. list-table:: Worst register pairs
   :header-rows: 1

   * - slack (ps)
     - endpoints
     - from
     - to
   * - -209.1
     - 12
     - ``ar_in/counted_source``
     - ``sched/tenant.fits``
   * - -191.4
     - 12
     - ``ar_in/counted_source``
     - ``sched/tenant.fit_tag``
   * - -54.6
     - 248
     - ``ar_in/counted_source``
     - ``ar_in/source.mapped``
   * - -17.6
     - 4
     - ``regs/req_addr``
     - ``regs/reg_rsp_rdata``
   * - -13.9
     - 10
     - ``rx/tag_high``
     - ``tags/list_second_arrived``
   * - -2.5
     - 7
     - ``ar_in/read_side``
     - ``ar_in/enq_data``

The worst path leaves ``ar_in/counted_source[3]`` (92 ps to QN at a fanout of 7), spends about
270 ps in ``ar_in``'s source count compare, about 410 ps in ``regs`` and about 380 ps in ``sched``
before ``tenant[10].fits``. It crosses three units in one cycle, so the RTL fix is a register at
one of the unit boundaries, most likely on the ``regs`` output that ``sched`` reads. The
``ar_in`` paths into ``source.mapped`` and the ``regs`` read mux are within 60 ps and may close in
the post-tree repair. The paths that failed in run 002 (``tags``, ``retbuf``, ``rx``) no longer
fail at placement. Whether the clock gate enables of run 005 still fail shows only after the tree.

Checks
------

``make part-ci`` passed: the gate in both modes, the log grep, ``check_floorplan`` at global
placement, the four bad inputs, and ``signoff --early`` on ``3_3_place_gp.odb`` (lock,
placement, exceptions, constrained and sdc, SIGNOFF PARTIAL). ``check_floorplan`` also passed on
``3_place.odb``. Hold, the tree, routing and IR drop were not run on this netlist.
