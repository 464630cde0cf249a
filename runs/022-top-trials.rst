022: top trials on the partition's global-route views
=====================================================

The top of main was taken through the tree stage and global routing on four threads, on views
written from the partition's global-route database (``make top-part-views PART_DB=...``), first
of run 020's partition and then of run 021's. These were trials: the views carry placement
estimates, not extracted wire, and no trial went on to detailed routing. Each trial decided a
change to the flow.

.. list-table::
   :header-rows: 1

   * - trial
     - what happened
     - change
   * - denser M7 grid, port band of eight rows, run 018's views
     - the tree stage's hold repair met 8,426 failing endpoints and its legalisation moved cells
       up to 161.8 um; global routing stopped on congestion (GRT-0116), map not read
     - a global route of the placed top alone, before the tree, had no overflow (M7 demand
       0.60%), so the grid was kept; the band grew to twenty rows (``9c4f82f``)
   * - band of twenty rows, run 020's views
     - repair chased -339 ps of setup and -9,079 ps of hold into the first stage of the lclk
       reset synchronizer, then stopped at ``ODB-1200`` on ``u_slice1/_5572_/SN``
     - the reset pins' min input delay is a number, not a reference pin, which had moved their
       max arrival as well (``61078fe``), and the setup multicycle from the reset pins gets its
       hold check back at the launch edge (``d79c156``)
   * - the same, with both reset changes
     - the RX pins' best balance was -30.5/-30.3, -12.3/-39.5, -28.1/-40.6 and -33.8/-34.0 ps
       (setup/hold, worst over both corners) at the four partitions; the global-route stage's
       repair stopped at ``ODB-1200`` on the same pin
     - the partition's RX budgets take 50 ps each way (``7884834``), and the top maps no adders
       to FAx1 or HAxp5, whose views time SN from CON, so that repair took SN for a load of the
       CON net (``9c4f82f``)
   * - no adder map, run 021's views
     - RX balance -3.7/-11.4, +11.5/-16.6, -15.2/-0.5 and +8.2/-10.9 ps; 7,684 hold buffers,
       legalisation moved cells by 8.3 um at most; global routing with no overflow (M2 26.4%,
       M4 27.4%, M7 1.28%, 1,264,416 um)
     - none yet

The report of the RX paths in the third trial shows why no pin arrival suited both checks::

   u_part0/ucie_rx_valid, setup at SS: launch reference 887.4 ps late, capture pin 484.3 ps early,
     library setup 14.5 ps                                                    slack -30.5 ps
   u_part0/ucie_rx_beat, hold at FF: launch reference 474.6 ps early, capture pin 328.3 ps late,
     library hold 184.1 ps                                                    slack -30.3 ps

The top's mean register arrival was 825 ps at SS and 514 ps at FF, and the partition pins 517
and 309 ps, so the pin's branch spread less between the corners than the top's tree, and the
derates on both long clock paths took the rest of the window. The partition's 50 ps each way
raised the sum of the two slacks from about -60 to between -16 and -3 ps.

Open after these trials, at the tree stage of the last one:

- the RX balance is still short by 3 to 16 ps at each partition, on views with placement
  estimates; the final partition views decide it;
- hold repair stops at -143.9 ps on ``u_slice0/r_ready_last`` SI (RSZ-0064), a scan path from
  ``u_slice0/r_skid_count[1]`` whose capture flop sits on the slice's gated R branch; at FF the
  capture clock came 168 ps after the launch clock in the third trial, while at SS the two were
  13 ps apart, and the cause of the repair's stop has not been read;
- the port register step (FLW-0951) balances the gated branches at SS only, and the gated
  branch above spreads far more at FF; sign-off's port skew limit applies at every corner;
- the top's mean lclk arrival rose to 887.7 ps at SS without the adder map.
