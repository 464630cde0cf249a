019: the top on the partition of run 018, to GDS
=================================================

``make top-build`` built the top of commit ``ccb58c9`` (the top of ``9d823ed``, with the two
clock and repair changes below) on the hand-off views of run 018, eight threads. It was the
first top built from the partition's final database after an ECO, and the first one taken
through detailed routing to GDS.

Clock tree
----------

Three forms of the partition clock step in ``post_cts.tcl`` were tried on this top, each from
the same placement.

.. list-table::
   :header-rows: 1

   * - form
     - what happened
   * - partition pins fed from a higher tree level while late (``108f00a``)
     - the partitions came earlier at both corners and the RX pins missed setup by 164 ps;
       hold repair stopped at its buffer limit (``RSZ-0060``) with 7,415 endpoints failing
   * - latest partition register at or before the top's mean (runs 015 and 016)
     - the partitions sat 23 to 86 ps early at SS, the RX pins missed setup by 118 ps at the
       tree stage, and hold repair stopped at its buffer limit again
   * - delay buffers that balance the RX pins' setup against their hold (``ccb58c9``)
     - the tree stage completed; hold repair took 9,241 buffers, with a third of the
       instances allowed

The top's mean register arrival was 693 ps at SS and 435 ps at FF in all three, against 642 and
404 ps in run 015. The message of commit ``e602ba7`` puts the later mean down to the first form,
which is wrong: it came with this placement.

The third form reads the RX pins' worst slacks on the partition's views after each buffer and
keeps the buffer while the worse of the two rises::

   [INFO FLW-0945] u_part0/lclk: 4 buffers, RX setup -1.2 ps at SS and hold -21.6 ps at FF
   [INFO FLW-0945] u_part1/lclk: 3 buffers, RX setup -23.4 ps at SS and hold -10.9 ps at FF
   [INFO FLW-0945] u_part2/lclk: 3 buffers, RX setup -19.2 ps at SS and hold -9.6 ps at FF
   [INFO FLW-0945] u_part3/lclk: 4 buffers, RX setup 4.7 ps at SS and hold -23.9 ps at FF

Each slack is the worst over both corners (``get_property slack_max`` and ``slack_min``), so
the message's "at SS" and "at FF" name only the corners expected to bind. The clock branch study
(Physical design, Clock trees) found hold at SS nearly binding as well. Both slacks are negative at three of the four
partitions, so no clock arrival suits every check. The views of run 018 ask 82 ps of setup at SS and 75 ps of hold at FF at
``ucie_rx_tag[1]``, whose path inside the partition is also the partition's own worst (-2.7 ps
in run 018). The top's registers spread 258 ps between SS and FF (mean 693 and 435 ps), and a
partition pin, reached over a long wire, about 100 ps. One step of the delay chain, a BUFx4,
moves the pin by about 45 ps at SS and 22 ps at FF. The stubs carry no cell, so only the
partition or the top's clock structure can close this window: a clock branch to the partition
pins built of cells, which spread like the top's tree, or RX paths inside the partition that ask
less setup.

Routing and finish
------------------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - tree and repair
     - setup -22.7 ps (RX pins), hold -25.1 ps (RX pins) after 9,241 hold buffers
   * - global route with repair
     - no overflow, 1,335,329 um; setup -63.8 ps on six RX endpoints, 835 more hold buffers
   * - detailed route
     - 25,217 markers after the first pass, 3,478 after the second, 0 after the thirteenth;
       80 minutes on eight threads, 44.1 GB at its peak
   * - finish
     - 134,677 um2 of cells, taps and macros (64% of the core); flow's view setup -48.2 ps,
       hold -40.4 ps

The router's memory rose from 20 GB in its first passes to 44.1 GB in the passes that work on
whole guide tiles, so no other large job can share the machine with a top route. The first
final report stopped on ``report_worst_slack -corner`` (STA-0562), which this OpenSTA refuses,
and ``final_spef.tcl`` now reports without it.

Sign-off
--------

``signoff run signoff/surat_qos.toml -j 8 --record`` ran whole on the checkout of ``647702e``
in about an hour, 52 minutes of it in drc. SIGNOFF FAIL, 18 checks passed: lock, size, placement, equiv,
design, grid, bench, coverage, parasitics, corners, macros, power, routing, exceptions,
constrained, sdc, mutants and goals. The run wrote the top's figures to ``runs/signoff.csv``
(power 315.6 mW, 37,673 timed endpoints). levels fails because the partition's own run failed.

.. list-table::
   :header-rows: 1

   * - check
     - what failed
     - cause, and what follows
   * - slack
     - setup -48.2 ps at SS, ``u_broker/d_hot[1]`` into ``brk_grant_tenant[7]`` (153 of 16,974
       endpoints), ring output -12.0 ps; hold -46.5 ps at FF on u_part3's RX pins (1,063
       endpoints); in shift mode hold -81.4 ps from ``lrst_n`` into its synchronizer
     - the RX window above; the broker path has no repair after global routing; the flow's
       hold false path on the reset pins hid the shift-mode path from repair
   * - electrical
     - slew over 320 ps at 645 pins at SS, worst 637 ps in ``u_cfg``; 1,300 ports meet a
       partition pin with no buffer between
     - the top has no second slew repair after its fanout split; the adapter stubs are bare by
       the floorplan, with no row between the die edge and the partitions
   * - clocks
     - port skew 185 ps at SS (``u_slice0/r_skid_valid`` at 875 ps against the mean 690, 146 of
       1,658 port registers over 50 ps); clock slew 95.8 ps at TT on ``u_ring0/out_valid``
       (limit 60)
     - the slices' gated branches come out of the tree builder late; the rclk delay buffers
       drive the ring flops' clock pins weakly
   * - ir
     - VDD 3.65%, VSS 4.05% (limit 1.8%), under u_part3 and u_part0
     - not yet read
   * - lvs
     - ``qos_part is not drawn as in its library``, so no connection was traced
     - not yet read
   * - gatesim
     - 0 of 24: in every run the one-hot check on ``taken`` in u_part2's ``qos_tags`` fires at
       the first clock edge
     - the partitions run a few cycles before their reset arrives through the top's netlist,
       and their checks did not wait for a first reset as the top's do; they do now
   * - rtl
     - 185 registers' next states differ, all behind ``u_cfg.answer_source``
     - yosys recoded that state register one-hot; it keeps its coding now
   * - drc
     - 142,075 V6 spacing markers, and M4 width, spacing and bend markers (23,561, 4,432, 303
       and 2) near u_part3's edges; the partition cell as in lvs
     - the grid's M6 to M7 via arrays use pdngen's default cut pitch; the M4 markers have not
       been read
   * - structure, crossings
     - 800 constant TX outputs not allowed; 448 crossings from ``reg_rsp_rdata[31:18]``
     - the top's configuration lacked the entries that the partition's has; it has them now

A run with ``--only structure,crossings,gatesim`` on ``f177de2``, the build's commit with those
configuration entries and the partitions' checks waiting for a first reset, passed all three:
structure 7 of 7 (800 constant outputs listed), crossings 5 of 5, gatesim 24 of 24.
