034: the top's ECO stage with the port registers' clocks, on run 033's router database
========================================================================================

The ECO stage of ``f5e3c24`` (``make top-eco``, ``flow/surat_qos/eco.tcl`` with
``flow/surat_qos/port_clock.tcl``) on run 033's router database in main's build folder, renamed
to ``5_2_drt.odb`` by hand for it, at ten threads on 27 December. Its aim was run 033's two open
sign-off items: slew at 3 ``u_ring1`` flop D pins and port skew at 19 lclk port registers. The
script changed between the starts as the log below says; the third start ran the file of
``f5e3c24``.

Starts
------

- 06:21: stopped in ``repair_design`` with EST-0104 (inconsistent parasitics state), after the
  clock moves had changed clock nets through the database. The moves now come after the repair.
- 06:33: the router stopped fifteen minutes into its first pass with DRT-1231 on
  ``u_slice2/r_skid_entry[1].data[73]`` SE, a pin of ``net36871``, a scan-enable net that the
  stage had not touched. Markers at 10, 20, 30 and 40% of that pass: 28, 552, 742, 839.
- 07:03 (``f5e3c24``): the same stop in the first attempt; the script then removed
  ``net36871``'s wires, gave it back its guides and routed again (one net opened). The second
  attempt's first pass took 45 minutes and ended at 3,140 markers, and the next seven passes
  at 1,146, 1,109, 1,076, 1,065, 1,059, 1,059 and 1,055, about eight minutes each at 27.7 GB
  (peak 30.8 GB). It was stopped at 09:40 in the ninth pass, since at that pace it would not
  end clean within the session.

Before the router
-----------------

Each start read the same up to the router. The extraction, in a process of its own, read the
routed database at setup -29.7 ps and hold -16.0 ps (the SDC written after the tree) with 10
slew violations; 35 pins were within 10% of the slew limit, and 2,737 registers lie on port
paths. ``repair_design`` put 34 buffers on 34 nets (largest legalising move 1.9 um). The port
clock mend, with the limit 50 ps and the target 46 ps for lclk:

.. code-block:: text

   port clocks lclk: limit 50.0 ps, target 46.0 ps, mean slow 713.3 fast 446.4; 143 port registers late, 8 early; worst 53.8 ps from the mean, 21 later than the limit
   u_broker/g_tenant[4].cap[6] moves from clknet_leaf_28_lclk_regs to clknet_leaf_88_lclk_regs (19.2 um away, registers there at 754.2 SS, 484.5 FF), earlier by 13.0 SS, 12.5 FF
   u_broker/g_tenant[2].cap[6] moves from clknet_leaf_28_lclk_regs to clknet_leaf_80_lclk_regs (19.0 um away, 753.6 SS, 483.3 FF), earlier by 12.7 SS, 12.9 FF
   u_reset/part_rst_n, sync_stage[0], lclk_rst, lclk_pipe1_n, sync_stage[1], sync_stage[2] move from clknet_leaf_157_lclk_regs to clknet_leaf_130_lclk_regs (38.9 um away, 750.5 SS, 471.8 FF), earlier by 15.5 SS, 15.2 FF
   bist_start_q and part_done_q[1] move from clknet_leaf_157_lclk_regs to clknet_leaf_132_lclk_regs (28.0 um away, 749.3 SS, 470.1 FF), earlier by 16.0 SS, 16.1 FF
   u_slice2/u_ar_skid_gate/gate ICGx1_ASAP7_75t_R -> ICGx1_ASAP7_75t_L, u_slice2/ar_skid[20] from 765.1 to 752.7 ps at SS
   u_slice2/u_ar_main_gate/gate ICGx1_ASAP7_75t_R -> ICGx1_ASAP7_75t_L, u_slice2/ar_main[40] from 762.4 to 750.2 ps at SS
   port clocks rclk: limit 45.4 ps, target 41.4 ps, mean slow 577.4 fast 346.7; 0 port registers late, 0 early; worst 15.4 ps from the mean

(names shortened, figures rounded from the log). A scratch STA session on run 033's final
database with sign-off's extraction read the same mean, and the earliest port registers at the
other end: ``u_slice0``'s R skid registers, from 665.4 ps at SS (47.9 ps before the mean), so
the window has about 2 ps to spare there and only late registers can be moved. The "late" count is against the 46 ps target
at either corner and includes every register behind the two ``u_slice2`` gates; 21 lay beyond
the 50 ps limit on this extraction, against sign-off's 19 at SS on run 033's final database,
which the finishing swaps had changed. The reset synchronizer moved with the registers of
``u_reset`` on its leaf, and ``part_done_q[1]`` joined ``bist_start_q`` because its scan path
from ``bist_start_q`` (19.2 ps of hold at FF) would otherwise have kept less than 8 ps over the
shift. 34 cells were new and 74 nets lost their wires; every other net kept its wires and lost
its guides.

Markers
-------

The first start of the stage (``c8fc84f``, run 033's record) extracted in its own session,
which drops the router's patches, and its router read 267,749 markers at 10% of the first pass.
With the extraction in a process of its own, the same point read 28. The markers after the
second attempt's third pass (1,109), by layer:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Corner Spacing       0      0      0      0      0      1      0      0      0      0
   CutSpcTbl            0      0      0      0      9      0      2      0     13      0
   EOL                  0      1      0      1      0      6      0      4      0      3
   Metal Spacing       90    207      0      7      0     17      0      6      0    102
   Recheck              0      7      0      3      0      0      0      0      0      0
   Short                0     85      1     10      0    103      0      3      0    292
   eolKeepOut           0     21      0     11      0     27      0     26      0     51

The router writes its report only at its end, so the stage ran once more for it, from 09:41
with ``ECO_DRT_END_ITER=2`` (``make top-eco`` with ``f5e3c24``'s stage wiring and the script as
committed in ``a1551a4``, beside ``make ci``): it read the same up to the router, stopped with DRT-1231 on the same pin, and its
second attempt's passes read 3,140, 1,146 and 1,109 markers, as before. Its report
(``5_4_eco_drc.rpt``, read by a scratch script) holds 1,109 markers on 323 nets: 493 shorts,
429 metal spacing, 136 end-of-line keep-out and the rest cut spacing and end-of-line. Taking
the 34 buffers' nets and the six leaf nets that the moves changed as the changed nets:

.. code-block:: text

   a changed net with a kept net          413
   a changed net with VDD or VSS          126
   kept nets only                         313
   kept nets with VDD or VSS              257

The worst pairs are a buffer's new net against the kept net beside it (24 markers on
``net19423`` and ``net37041``). Half the markers lie on kept nets alone, among them the clock
nets below four of the slices' clock gates, whose wires the original route had left clean, so
the router did move kept nets that it had no guides for. With these markers in the layout, the
stage's closing extraction read setup -30.8 ps and hold -15.8 ps (before the finishing swaps),
no slew violation, and the lclk port registers within 50.5 ps of the mean (one later than 50
ps, 3 later and 4 earlier than 46 ps), against 53.8 ps before. The run then ended with a Tcl
error on the script's next line, since the file had been edited while it ran (the form with
``ECO_ROUTE``); its database, written with the markers, was deleted, the router's database took
its old name back, and ``make top-final`` made run 033's fill and finishing results again.

Outcome
-------

No clean routed database came of the stage, so run 033's final database stands, and its two
open items stay open. The stage left ``make top-build`` again after this run; its scripts stay
in the repository outside the build. Since this run the script routes the whole top again by
default (``ECO_ROUTE=all``, as the partition's ECO does), which has not yet run at the top;
``ECO_ROUTE=changed`` selects this run's form, and ``ECO_DRT_END_ITER`` stops the router early.
The port clock mend left one register 0.5 ps beyond the limit on the stage's own extraction,
so its 4 ps margin does not yet cover the load that the moves add to the receiving leaf nets.

The whole-top form
------------------

The script of ``3283635`` ran from 11:51 in its default form (``ECO_ROUTE=all``) on a copy of
the router's database, at eight threads beside nothing else, through ORFS's ``run`` target
(not wired as a stage). It read the same up to the router (35 pins near the slew limit, 34
buffers, the same port clock mends, 74 nets changed), removed every signal wire, and the
router took 586,762 guides (run 033's route: 586,388) and read 1,431 markers at 10% of its
first pass (run 033's: 1,430). Its first pass ended at 32,835 markers after 54 minutes at
eight threads (run 033's: 32,670, at 14 threads), and it was then stopped, for want of time
for the rest of the route, finishing and sign-off; it is a check of the form's first pass, not
a route.

