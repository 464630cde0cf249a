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
   * - delay buffers that balance RX setup at SS against RX hold at FF (``ccb58c9``)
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

Both slacks are negative at three of the four partitions, so no clock arrival suits both
corners. The views of run 018 ask 82 ps of setup at SS and 75 ps of hold at FF at
``ucie_rx_tag[1]``, whose path inside the partition is also the partition's own worst (-2.7 ps
in run 018). The top's registers spread 258 ps between SS and FF (mean 693 and 435 ps), and a
partition pin, reached over a long wire, about 100 ps. One step of the delay chain, a BUFx4,
moves the pin by about 45 ps at SS and 22 ps at FF. The stubs carry no cell, so only the
partition or the top's clock structure can close this window: a clock branch to the partition
pins built of cells, which spread like the top's tree, or RX paths inside the partition that ask
less setup.
