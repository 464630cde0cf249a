024: the top of main's RTL on run 023's partition, through global routing
==========================================================================

``make top-build`` built the top of ``4773f54`` (flow files as in ``f81de8a``, the committed
power sources written again from the built grid) on the hand-off views of run 023, eight
threads, from an empty build folder. It is the first top of main's RTL built past the tree
stage, and with run 023 the first full pass of both levels from one checkout.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 39,151 top cells (LVT 52.3%, RVT 47.7%, no SLVT); broker 15,240, slices 14,232,
       configuration 5,398
   * - placement
     - 46,537 top cells (7,123 um2), 9,698 flops swapped to scan flops and six synchronizer
       stages kept plain; 36 chains; sign-off's func mode read -4.6 ps (``u_cfg/top_addr[3]`` into
       ``u_broker/grant_read_value[13]``) with ideal clocks; 10 minutes
   * - tree and repair
     - top mean register arrival 707.8 ps at SS; the RX balance (FLW-0945) left setup +15.2,
       +18.0, +26.8 and +32.5 ps and hold +22.8, +22.3, +10.1 and +11.9 ps at the four
       partitions; setup repair stopped at -92.7 ps (``u_slice3/u_r_main_gate/gate/ENA``);
       hold repair from -151.5 ps on 8,151 endpoints to -72.5 ps on
       ``u_slice0/r_ready_last`` SI, and the delay buffers in front of the 102 endpoints left
       (FLW-0952, 52 buffers) to -13.9 ps; 23.5 minutes
   * - global route with repair
     - no overflow (M2 26.2%, M4 28.3%, M7 1.06%), 1,256,326 um; setup -28.8 ps, hold
       +20.0 ps, no slew violation after the second pass, no antenna violation; 42 minutes

A trial ahead of the build
--------------------------

While the partition was routing, a second checkout of the same commit took the top through
synthesis and placement on views of the partition's global placement, and through the tree
stage and global routing on views of its global route (four threads; not a flow run). It
wrote the power sources that are now committed, and found no fault in the stages that no top of
main's RTL had yet run: the tree stage placed 7,225 hold buffers and left hold at +12.8 ps with
no endpoint for the delay buffers; the RX balance on those views left -10.8/-4.5, -7.3/-4.8,
-16.3/-0.7 and +7.4/-11.5 ps (setup/hold); global routing had no overflow and read setup
-16.0 ps and hold +8.3 ps. Its worst setup path ran from ``u_part3/reg_rsp_valid`` (477.8 ps
after the clock edge in that view) over a long wire and four buffers into the configuration
unit's answer logic and ``u_cfg/g_slot[5].data[16]``. On run 023's final views the build's
RX balance came out positive at all four partitions (table above): the global-route views
carry placement estimates, and their clock arrival differs from the routed block's.

Detailed routing
----------------

The detailed router started at 23:51 UTC on eight threads. Its markers after each pass, as read
at 02:40 (2 hours 49 minutes in), with 28.6 GB resident at most at the readings taken::

   51,049  14,964  14,163  2,309  892  549  380  294  269  248  202  184  174  173  168

The first pass took about 30 minutes and the first optimization pass about 45; the later passes
take 4 to 5 minutes each and removed fewer than ten markers each from the twelfth on, where
run 019's top reached none after its thirteenth. The markers' kinds and places were not read.
The routing's end, fill, the final report, the GDS with the partition drawn in, the top's
sign-off run and our checks on its final netlist had not been reached when this record was
written, so none of their figures is given here.

The route was stopped there, unfinished. Its tenth-pass marker report was read afterwards: 200 of
its 202 markers were signal M3 wires across the M3 bars of the grid's M2 to M7 via stacks in the
strip. Run 025 gives the cause in full and the top built again with narrower stacks.
