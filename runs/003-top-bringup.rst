003: bring-up of the top flow
=============================

Before the top's RTL and the partition's database existed, we brought the top flow up to detailed
placement on a throwaway top with the planned ports and a placeholder partition abstract of the
planned size (177.12 x 125.28 um, ucie pins on the south edge, all others on the north edge,
supply pins on M6). Neither is kept. The faults below and their fixes are, and every later run
uses them.

Core and rows
-------------

The die follows from the partition's LEF (``plan.tcl``). The first attempt set the core to the top
strip alone, so that rows exist only there::

   [ERROR IFP-0002] u_part0 (177.120um, 125.280um) does not fit in the core area

and with the core set back to the die after the floorplan, global placement refused the
partitions (GPL-0119, instance taller than the core). The core therefore covers the die. Hard
placement blockages over the channels stopped the macro placer's area check (MPL-0065) and then
made the ring fences' free area negative in global placement (GPL-0302, then GPL-0305: the
placer diverged). We now remove every row below the strip in the floorplan hook, and place no
blockage.

With the rows cut, the fences on the ring stages passed global and detailed placement, and
then ``check_placement`` stopped ORFS's detailed placement step::

   Error: detail_place.tcl, 38 vector::_M_range_check: __n (which is 496) >= this->size() (which is 321)

A separate openroad run showed the cause: the same database passes with the fences removed and
fails with them. The fences now hold through global placement only, and
``post_global_place.tcl`` removes them before legalization. The ring columns stay where global
placement put them, since detailed placement moves cells only locally.

Grid and bumps
--------------

pdngen takes ``-offset`` as the centre of the first strap and starts with VSS. The first bump map
found 90 VDD points and 180 VSS points, because only one VDD strap lay under each VDD bump.
With ``-starts_with GROUND`` and the offset taken to the VSS strap 2.5 um past a bump centre,
each 16 um footprint covers two straps of each net, and the map has 180 points of each.

Constraints
-----------

- ``write_sdc`` leaves ``set_timing_derate`` out of ``1_synth.sdc``, so every later stage ran
  without derates. ``stage_setup.tcl`` now takes the derate lines from the SDC itself after
  each stage reads its constraints.
- With both test pins free in the flow, ``test_mode`` (timed against lclk) reached the rclk
  reset through the synchronizer bypass, and the worst rclk path read -979.1 ps. In the flow
  only, the func SDC now declares no timed path from ``scan_en`` and ``test_mode``. Sign-off
  reads the case analysis instead.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - detailed placement
     - stops in ``check_placement``
     - passes, 0 violations
   * - bump source points VDD / VSS
     - 90 / 180
     - 180 / 180
   * - derates after synthesis
     - none
     - 5% on all, 10% on the statistics macros
   * - worst rclk setup path
     - ``test_mode`` to ``out_valid``, -979.1 ps
     - ring output ports

Not checked here: routing, the grid's drop and the V6 and V8 cut spacing at sign-off.
