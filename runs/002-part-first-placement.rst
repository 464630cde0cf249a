002: first placement of qos_part
================================

We took the partition through detailed placement with ``make part-report``, on eight threads
(NUM_CORES = 8, Yosys on one). The RTL had changed since run 001, so synthesis ran again and gave
65,425 logic cells (``sched`` fell from 13,344 to 9,946), 7,066 buffers and 9,264 flops. The core
kept the size from run 001.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - item
     - place (um)
   * - die
     - 216.324 x 169.83
   * - core
     - 212.004 x 165.51 at (2.16, 2.16), 35,089 um2
   * - west banks, mirrored (MY)
     - x 2.16 to 35.41, y 38.88 to 85.68 and 86.40 to 133.20
   * - east banks (R0)
     - x 65.448 to 98.698, same rows
   * - spine
     - x 35.41 to 65.448 (30.04 wide)
   * - tag context and queue regfiles (R0)
     - x 135.162 to 143.522, y 51.84 to 85.44 and 86.40 to 120.00
   * - RX and R pins
     - south and north edges over the spine
   * - TX and AR pins
     - south and north edges from x 143.50 (the east third)
   * - other pins
     - north edge, x 65.45 to 143.50

Rows were cut around the macros with a halo of 4 um in x and 2 um in y. The 613 rows became
1,246 pieces, none shorter than 14 um, with 1,608 taps and 1,226 end caps. All 9,264 flops became
SDFHx1 (the partition has no synchronizer), and eight chains of 1,158 flops were stitched by
location after global placement.

Run times
---------

.. list-table::
   :header-rows: 1

   * - stage
     - time (min:s)
   * - synthesis (Yosys)
     - 2:07
   * - floorplan, with its timing repair
     - 1:41
   * - macros, taps, power grid
     - 0:26
   * - global placement, timing-driven, with the chains
     - 5:27
   * - repair_design
     - 1:53
   * - detailed placement
     - 2:09
   * - all of ``make part-report``
     - 14:46

Result
------

Utilization after detailed placement is 46.9% (16,441 um2). Timing-driven global placement
removed Yosys's 7,065 buffers, buffered the 890 signal ports and rebuffered the nets (+596 um2,
6.0%), and the repair_design stage after it added two more. 7,429 buffers stand in all, beside
65,902 other cells. Before the tree and timing repair the partition is thus about 6 points short of
the 53% target, which the tree, hold buffers and setup repair will narrow.

Slack at the slow corner, ideal clocks, placement parasitics::

    wns max -252.12
    tns max -239066.17

.. list-table:: Worst register pairs (failing endpoints counted at their worst path)
   :header-rows: 1

   * - slack (ps)
     - endpoints
     - from
     - to
   * - -252.1
     - 32
     - ``tags/pending``
     - ``tags/head_arrived``
   * - -243.5
     - 32
     - ``tags/pending``
     - ``tags/list_second_arrived``
   * - -241.5
     - 32
     - ``tags/pending``
     - ``tags/head_kind``
   * - -220.9
     - 4
     - ``retbuf/hold_tag_0``
     - bank ``ce_in``
   * - -217.2
     - 59
     - ``retbuf/hold_beat_0``
     - ``retbuf/stage_data``
   * - -217.1
     - 19
     - ``retbuf/hold_tag_0``
     - bank ``addr_in``
   * - -209.5
     - 141
     - ``tags/list.head``
     - ``retbuf/stage_data``
   * - -191.1
     - 256
     - ``rx/rx_tag``
     - ``retbuf/beat_error``
   * - -188.7
     - 256
     - ``rx/rx_tag``
     - ``retbuf/present``
   * - -167.8
     - 99
     - ``ar_in/counted_source``
     - ``ar_in/source.mapped``

The worst path runs from ``tags/pending[6]`` through 25 cells (about 1,120 ps of logic and wire)
into the head arrival bits of the order lists. The RTL paths that must change before the tree is
worth building:

- ``tags``: the update of ``head_arrived``, ``head_kind``, ``head_two`` and the ``list_second_*``
  bits from ``pending`` (about 250 ps over).
- ``retbuf``: the write-holding buffer's conflict logic from ``hold_tag_0`` and ``hold_beat_0``
  into the bank ``ce_in`` and ``addr_in`` pins and into ``stage_data`` (about 220 ps over). The
  macro pins also carry the 10% derate of a typical-only view.
- ``tags`` to ``retbuf``: ``list.head`` into ``stage_data`` (about 210 ps).
- ``rx`` to ``retbuf``: ``rx_tag`` decoded into 512 ``present`` and ``beat_error`` bits in one
  cycle (about 190 ps).
- ``ar_in``: ``counted_source`` and ``counted`` into ``source.mapped`` (about 170 ps).

Failing endpoints by unit pair: ``tags``/``tags`` 308, ``rx``/``retbuf`` 512, ``ar_in``/``ar_in``
320, ``tx``/``tags`` 339, ``retbuf``/``retbuf`` 172, ``tags``/``retbuf`` 146, ``tags``/``sched``
124, and fewer elsewhere. Only SLVT (allowed up to 25% of cells) is left in the flow's hand, and it
will not recover 250 ps.

Checks
------

- The CI gate (``make part-gpl``) passed on this database: no STA "not found" message and no
  error in any stage log, ``check_setup`` clean in functional mode and, without the unconstrained
  endpoint count, in shift mode, every supply pin on VDD or VSS, both grids connected, and
  ``check_placement`` clean on macros, taps and end caps.
- The gate was seen to fail on two bad copies of the functional SDC. A misspelled port left
  ``[WARNING STA-0366] port 'scan_enable' not found.`` in the log, which the grep stops on. With
  the boundary output delays removed, ``check_setup`` reported ``There are 391 output ports
  missing set_output_delay`` and the script exited with FLW-0931.
- ``scripts/check_floorplan.tcl`` passed at the global and the detailed placement. The four bad
  inputs under ``tests/cases/floorplan/`` (a pin on the east edge, a west bank left unmirrored, a
  chain cut after ``scan_in[3]``, MAX_ROUTING_LAYER M7) each failed with their own message.
- ``signoff run signoff/qos_part.toml --early`` on ``3_place.odb``: lock, placement (taps),
  exceptions, constrained and sdc passed, SIGNOFF PARTIAL.

Not checked
-----------

Hold, the fast corner, clock tree, global routing and its overflow, IR drop and DRC were not run.
Slack here has ideal clocks and estimated wires, so it will move after the tree. The picture is
``doc/images/qos_part_placed.png``.
