030: the top's tree stage and global route with its slew fixes
===============================================================

Run 029's top sign-off left slew over 320 ps at 184 pins and clock slew over 60 ps at 3, and
flat timing on its final databases read -77.8 ps through a partition input with 1,044 ps of
slew. Three flow changes answer them, all after placement, so the top's synthesis, floorplan
and placement stand:

- ``flow/surat_qos/post_cts.tcl``: each constant ``ucie*_tx_data`` pin's ``BUFx2`` driver and
  tie cell move with the pin into the channels, and are legalised with the clock cells;
- ``flow/surat_qos/post_cts.tcl``: the tree's delay buffers are ``BUFx6f`` where one drives more
  than four registers (``BUFx4`` before);
- ``flow/surat_qos/post_global_route.tcl``: each partition input over 320 ps at SS on the
  global route's estimate gets a ``BUFx4f`` beside its pin, before the hook's second slew pass.

The run used a clone of ``daa5c54`` in a scratch folder with these three edits, which are the
committed files, and run 029's build folder copied up to placement: its stage stamps matched, so
the tree stage and everything after it ran again, at eight threads, beside the checks of run
029 (``runs/029-release-top.rst``). The partition is run 028's, through a link to run 029's
build.

The first attempt of the tree stage stopped after 40 minutes at the new driver move, which
called ``dx`` on a ``dbBox`` (its method is ``getDX``); the move was then run alone on run 029's
tree database (800 drivers moved) and the stage started again.

.. list-table::
   :header-rows: 1

   * - stage
     - run 029
     - run 030
   * - tree and repair
     - setup -8.0 ps (``u_slice1/u_r_main_gate/gate/ENA``); hold repair from -121.0 ps with 494
       buffers, and 38 delay buffers at the seven endpoints left, to +0.7 ps
     - setup -8.0 ps (the same endpoint); hold repair from -114.7 ps with 503 buffers, and 36
       delay buffers at the seven left, to +0.7 ps; 800 constant drivers and their tie cells
       moved, legalised with a largest displacement of 5.8 um
   * - global route
     - no overflow, 16.5% of the resources, 1,226,223 um
     - no overflow, 15.29%, 1,145,531 um
   * - global-route hook
     - setup -1.6 ps, hold +20.0 ps, no slew violation on the estimate
     - 177 partition inputs over 320 ps (worst 935 ps) buffered; the slew pass inserted 512
       buffers on 269 nets and resized 13 cells; setup -1.1 ps on 2 endpoints (the broker's
       ``reclaim_to``), hold +20.0 ps, 2 slew violations on the estimate; no antenna violation

Detailed routing started at 13:30 on 25 December, from ``make top-final`` in the scratch
clone. Markers after each pass: 35,103, 6,445, 5,073, 251, 17, 7 and 7 at 17:14, when the working
period was about to end (run 029, counted the same way: 35,970, 7,103, 5,136, 329, 17, 10, 10). The first pass took
57 minutes against run 029's 65. The working period ended before the route did, and the
scratch clone's build folder and run 029's build were gone when the next one began, so run 030
has no routed database, finishing or sign-off. Its three flow changes go on in run 031, which
builds both levels again from synthesis.

ECO trial
---------

A fourth trial of a routed-database ECO ran on run 028's routed partition (``5_2_drt.odb``) in a
scratch script at eight threads: 40 ``BUFx2`` cells became ``BUFx4f`` and were legalised with
every other cell locked; the wires of the 2,313 nets on those cells and on every cell within
3 um of one in its row were removed; every other net kept its wires and had its guides taken
off, so the router read 1,205 guides. The first attempt stopped ten minutes into the first pass
with DRT-1231 on ``stat/tenant[8].counter[0].value[8]`` SI, a pin of an untouched net; the
attempt before it, without the neighbours' nets, stopped on the same pin. With that net's wire
removed and its guides put back, the router ran on: 8,687 markers after a first pass of 22
minutes at a peak of 25.5 GB, and a second pass at the same pace, after which it was stopped.
Run 028's whole-block first pass took 25 minutes, so the router's pass costs about the same
however few nets it routes, and this form was not adopted at either level. The same form was
drafted as an ECO stage for the top and dropped with it.
