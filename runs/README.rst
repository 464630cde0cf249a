Runs
====

One row per run of the flow that decided something. Slack is setup at the slow corner (SS,
0.63 V, 100 C) with the SDC as sign-off reads it, except where a record says that it comes from
the flow's own repair log. Area is cells, taps and macros, with the utilization of the core in
parentheses. A dash means the stage was not reached or not measured.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2)
   * - :doc:`001 <001-part-first-synthesis>`
     - ``qos_part``
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 9,103 cells + 6,786 macros
   * - :doc:`002 <002-part-first-placement>`
     - ``qos_part``
     - detailed placement
     - -252
     - -239.1
     - -
     - -
     - -
     - 16,441 (46.9%)
   * - :doc:`005 <005-part-first-tree>`
     - ``qos_part``
     - clock tree, repair stopped
     - -562
     - -455.0
     - -
     - -
     - -
     - -
   * - :doc:`006 <006-part-placement-new-rtl>`
     - ``qos_part``
     - detailed placement
     - -209
     - -8.7
     - -
     - -
     - -
     - 14,869 (42.4%)
   * - :doc:`007 <007-part-tree-new-rtl>`
     - ``qos_part``
     - clock tree and repair
     - -188
     - -3.6
     - +7.8 (fast)
     - -
     - -
     - 15,660 (45%)
   * - :doc:`003 <003-top-bringup>`
     - ``surat_qos``
     - detailed placement (bring-up)
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`004 <004-top-first-synthesis>`
     - ``surat_qos``
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 35,905 cells + 2 macros + 4 partitions
   * - :doc:`008 <008-top-first-placement>`
     - ``surat_qos``
     - detailed placement, placement repair
     - -293
     - -167.2
     - +6.7 (fast, ideal clocks)
     - -
     - -
     - 154,061 (65%)
   * - :doc:`009 <009-part-core-resize>`
     - ``qos_part``
     - clock tree and repair
     - -195
     - -50.3
     - +9.4 (fast)
     - -
     - -
     - 15,719 (52%)
   * - :doc:`010 <010-part-placement-closed>`
     - ``qos_part``
     - clock tree and repair
     - -0.3 (placed -6.7)
     - -0.0004 (placed -0.014)
     - +8.4 (fast)
     - -
     - -
     - 15,140 (50%)
   * - :doc:`011 <011-top-partition-tree-views>`
     - ``surat_qos``
     - detailed placement; clock tree stopped in hold repair
     - -127
     - -1.9
     - -5.2 (fast, ideal clocks)
     - -
     - -
     - 133,479 (64%)
   * - :doc:`012 <012-tenants-count>`
     - ``qos_part``
     - synthesis at 12, 16 and 24 tenants
     - -
     - -
     - -
     - -
     - -
     - 50,243 / 54,910 / 66,364 cells
   * - :doc:`013 <013-top-placement-repair>`
     - ``surat_qos``
     - detailed placement and setup repair
     - -3.6 (unrepaired -508.7)
     - -0.039
     - +1.8 (fast, ideal clocks)
     - -
     - -
     - 133,611 (63.8%)
   * - :doc:`014 <014-part-routed>`
     - ``qos_part``
     - GDS, whole sign-off (no ECO)
     - -1.2
     - -0.001
     - -1.7 (fast)
     - 0
     - 0
     - 15,121 (50.4%)
   * - :doc:`015 <015-top-tree-final-views>`
     - ``surat_qos``
     - clock tree and repair, partition's routed views
     - -97.1 (placed -31.3)
     - -0.36
     - -2.8 (fast)
     - -
     - -
     - 134,557 (64.2%)
   * - :doc:`016 <016-top-route>`
     - ``surat_qos``
     - global route; detailed route's first pass
     - -84.6 (global route's parasitics)
     - -0.305
     - +2.5 (fast)
     - 0
     - 26,298 after the first pass
     - 134,687 (64.3%)
   * - :doc:`017 <017-part-routed-new-rtl>`
     - ``qos_part``
     - GDS, whole sign-off (ECO killed)
     - -7.5
     - -0.018
     - -0.3 (fast)
     - 0
     - 0
     - 15,394 (51.3%)
   * - :doc:`018 <018-part-eco-signoff>`
     - ``qos_part``
     - GDS after the ECO, whole sign-off
     - -2.7
     - -0.003
     - +8.8 (fast)
     - 0
     - 0
     - 15,399 (51.4%)
   * - :doc:`019 <019-top-on-run-018>`
     - ``surat_qos``
     - GDS, whole sign-off
     - -48.2
     - -1.518
     - -46.5 (fast)
     - 0
     - 0 (router)
     - 134,677 (64%)
   * - :doc:`020 <020-part-main-rtl>`
     - ``qos_part``
     - GDS after the ECO, whole sign-off
     - -7.0
     - -0.057
     - +5.7 (fast)
     - 0
     - 0
     - 15,564 (51.6%)
   * - :doc:`021 <021-part-rx-budgets>`
     - ``qos_part``
     - GDS after the ECO, whole sign-off
     - -24.9
     - -0.089
     - +3.3 (fast)
     - 0
     - 0
     - 15,626 (51.8%)
   * - :doc:`022 <022-top-trials>`
     - ``surat_qos``
     - global route (trial, partition views of global routing)
     - -
     - -
     - -143.9 (tree stage)
     - 0
     - -
     - -
   * - :doc:`023 <023-part-clean-rebuild>`
     - ``qos_part``
     - GDS after the ECO, whole sign-off (run 021's partition from an empty build folder)
     - -24.9
     - -0.089
     - +3.3 (fast)
     - 0
     - 0
     - 15,626 (51.8%)
   * - :doc:`024 <024-top-first-full-pass>`
     - ``surat_qos``
     - detailed routing, stopped at 168 markers after fifteen passes (stalled on the grid's M3 bars)
     - -28.8 (global route estimate)
     - -
     - +20.0 (global route estimate)
     - 0
     - -
     - -
   * - :doc:`025 <025-top-routed-signoff>`
     - ``surat_qos``
     - GDS, whole sign-off in both modes (run 023's partition views)
     - -119.9
     - -21.73
     - -8.6 (fast)
     - 0
     - 0
     - 8,780 cells + 127,580 macros (65.2%)
   * - :doc:`026 <026-part-threshold-swap>`
     - ``qos_part``
     - GDS, whole sign-off (run 023's routed block with threshold swaps at finishing)
     - +21.5
     - 0
     - +2.5 (fast)
     - 0
     - 0
     - 15,626 (51.8%)
   * - :doc:`027 <027-tree-and-swap-trials>`
     - ``surat_qos``
     - global route (trial of the new tree on run 026's views; flow's estimate)
     - -4.7
     - -
     - +20.0 (flow)
     - 0
     - -
     - -
   * - :doc:`027 <027-tree-and-swap-trials>`
     - ``qos_part``
     - global route (trials of the tree on run 023's placement; flow's estimate)
     - -8.4
     - -
     - -14.0 (flow)
     - 0
     - -
     - -
   * - :doc:`028 <028-release-from-clean-clone>`
     - ``qos_part``
     - GDS and views, whole sign-off: SIGNOFF PASS (``make signoff`` from a clean clone)
     - +22.1
     - 0
     - +2.0 (fast)
     - 0
     - 0
     - 15,613 (51.7%)
   * - :doc:`029 <029-release-top>`
     - ``qos_part``
     - whole sign-off again on run 028's build with the bench of ``771a781``: SIGNOFF PASS
     - +22.1
     - 0
     - +2.0 (fast)
     - 0
     - 0
     - 15,613 (51.7%)
   * - :doc:`029 <029-release-top>`
     - ``surat_qos``
     - GDS, whole sign-off (``make signoff`` in run 028's clone): setup, slew, clock slew and a
       stale crossing entry open
     - -0.141
     - -0.0001
     - +1.1 (fast)
     - 0
     - 0
     - -
   * - :doc:`030 <030-top-slew-fixes>`
     - ``surat_qos``
     - global route with the constant drivers moved, larger delay buffers and partition-input
       buffers (run 029's placement); detailed routing started
     - -1.1 (global route estimate)
     - -0.0011
     - +20.0 (global route estimate)
     - 0
     - -
     - -
   * - :doc:`031 <031-part-reset-entry>`
     - ``qos_part``
     - GDS and whole sign-off on the reset-entry RTL (``f36579a``), ECO stage run again for
       the RX pins' hold: SIGNOFF PASS
     - +1.1
     - 0
     - +6.4 (fast)
     - 0
     - 0
     - 15,622 (52.1%)
   * - :doc:`032 <032-top-reset-entry>`
     - ``surat_qos``
     - GDS and whole sign-off on the reset-entry RTL (``f36579a``) and run 031's partition:
       hold, port skew and slew open
     - +20.1
     - 0
     - -22.6 (fast)
     - 0
     - 0
     - -
   * - :doc:`033 <033-top-tree-mend>`
     - ``surat_qos``
     - GDS and whole sign-off with the mended tree stage and the slew fixes (``f36579a``, run
       031's partition): setup and hold pass, slew at 3 pins and port skew open
     - +18.3
     - 0
     - +1.6 (fast)
     - 0
     - 0
     - -
   * - :doc:`034 <034-top-eco-trial>`
     - ``surat_qos``
     - ECO stage on run 033's router database (slew buffers, port register clocks): router
       stopped at 1,055 markers after nine passes, no database
     - -
     - -
     - -
     - -
     - 1,055
     - -
