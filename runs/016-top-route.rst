016: top global route with the constant adapter outputs in the channels
=======================================================================

We took the top of run 015 into global and detailed routing with ``make top-route`` (four
threads), to be followed by ``make top-final`` and a whole sign-off run.

Constant adapter outputs
------------------------

The first global route did not converge. After 30 rounds of congestion iterations it still
overflowed, and every entry of the congestion report named an adapter output::

   violation type: Horizontal congestion
       srcs: net:ucie3_tx_data[123] net:ucie3_tx_data[168]
       comment: capacity:0 usage:2 overflow:2
       bbox = (828.2100, 10.8300) - (828.7800, 11.4000) on Layer -

The flit leaves 200 of each module's 256 ``ucie{k}_tx_data`` bits unused, and the top ties them
itself, from tie cells in the strip. The floorplan put these 800 pins under their partition
like the other adapter pins, where the only way down is across the partition, whose M1 to M6
are taken by its abstract and whose M7 is kept for the supply. ``post_cts.tcl`` now moves them,
in x order, to free M5 tracks at the south edge of the three channels and the two side
margins (868 tracks), so that each runs straight down a channel::

   [INFO FLW-0948] 800 constant adapter pins moved to 868 M5 tracks in the channels

The second global route converged after 5 extra rounds with no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2387926        583087           24.42%             0 /  0 /  0
   M3             2547690        441231           17.32%             0 /  0 /  0
   M4             2292351        629348           27.45%             0 /  0 /  0
   M5             1930983        232600           12.05%             0 /  0 /  0
   M6             1580760        285277           18.05%             0 /  0 /  0
   M7             1221087          1825            0.15%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1333697 um

Repair on the global route's parasitics left setup at -84.6 ps on 9 endpoints (TNS -0.305 ns),
all on the register bus from ``u_cfg/reg_req_addr`` into the partitions, and met hold (+2.5 ps
after 1,480 more hold buffers, against a margin of 20 ps that it could not reach everywhere).

After global routing, cells, taps and macros take 134,687 um2 of the 209,514 um2 core (64.3%),
with 56,427 top cells, none of them SLVT.

Detailed routing
----------------

The detailed router took about 35 minutes, on four threads, for its first pass, which left
26,298 markers::

   [INFO DRT-0199]   Number of violations = 26298.
   [INFO DRT-0195] Start 1st optimization iteration.

Its later passes, fill, the GDS and the whole sign-off run had not ended when this record was
written, so none of their figures is given here. The routed picture and the sign-off figures
wait for that run.

Still open, read in sign-off's func mode on the globally routed database with placement
estimates (the flow's own figures above use the global route's parasitics):

- setup on the register bus, ``u_cfg/reg_req_addr[0]`` to ``u_part3`` (-120.8 ps at SS) and
  to ``u_part0`` (-76.1 ps). The path has no logic at the top (QN, an inverter and three
  buffers over about 320 um); the partition's view asks 214 ps of setup at the pin, because the
  address is not registered at the partition's input;
- hold at the partitions' RX pins, ``u_part2/ucie_rx_tag[6]`` -12.5 ps and ``ucie_rx_data``
  bits -9.2 ps at FF, behind bare stubs that no top buffer can mend.
