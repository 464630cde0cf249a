009: qos_part core sized to 53%
===============================

Run 007 ended at 45% utilization after the tree and repair, with the core of run 001. That core
was sized from a netlist of 16 tenants, and the RTL's default is now 12. We sized the core again
from run 007's figures and took the partition through the tree once more (``make part-ci
part-report part-check part-cts``, eight threads, 30 min 45 s).

Sizing
------

- after the tree and repair in run 007: 15,660 um2 of cells, taps and macros;
- routing and its repairs: a few percent more, about 16,000 um2 in all;
- core at 53%: about 30,200 um2;
- outline rule of run 001, ``4w + 46 = 3.5 (h + 90)``: ``h = 151.3``, ``w = 199.6``.

On the site and row grid the core is 199.638 x 151.2 um (3,697 sites by 560 rows, 30,185 um2) in
a die of 203.958 x 155.52 um. The macros, spine and pin stretches follow from the scripts as
before: banks at y 32.40 to 79.20 and 79.92 to 126.72, regfiles at x 126.90 to 135.26, east
third from x 135.25.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - run 006/007 (35,089 um2)
     - this run (30,185 um2)
   * - utilization after detailed placement
     - 42.4%
     - 49.1%
   * - utilization after the tree and repair
     - 45%
     - 52%
   * - placed WNS / TNS, slow (ps / ns)
     - -209 / -8.7
     - -208 / -20.1
   * - hold buffers
     - 5,957
     - 7,054
   * - WNS / TNS after the tree, slow (ps / ns)
     - -188 / -3.6
     - -195 / -50.3
   * - hold WNS after the tree, fast (ps)
     - +7.8
     - +9.4

The post-tree repair stopped at its iteration limit with 841 endpoints failing in the flow's view.
In sign-off's view at the slow corner (one corner, tree built, estimated wires) the failing
endpoints are:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - worst (ps)
   * - ``ar_in``
     - ``ar_in``
     - 368
     - -162.6
   * - ``ar_in``
     - ``sched``
     - 24
     - -194.7
   * - ``tx``
     - ``tags``
     - 103
     - -23.2
   * - ``rx``
     - ``rout``
     - 75
     - -30.9
   * - others
     - 
     - 31
     - -49.4

Two findings beside the known ``ar_in`` to ``sched`` path:

- ``ar_in/counted_source`` into the 320 ``source.mapped`` bits fails by 163 ps here, against 66 ps
  at placement in the larger core. The source count compare fans out to every source.
- The input ``ucie_rx_valid`` reaches the enable of ``rx/rx_data_gate`` and fails by 82 ps. The
  port arrives 570 ps after the mean clock, and the gate's clock is early, so the enable should
  come from a flop.

Decision
--------

We keep the smaller core: the target is 53%, and the tree-built partition stands at 52% before
routing. Setup waits for the RTL fixes of ``ar_in`` (the source count), the ``ar_in`` to ``regs``
to ``sched`` path and the RX gate enable.

Not done
--------

Routing, extraction, IR drop and sign-off timing were not run. The final utilization after
routing is an estimate.
