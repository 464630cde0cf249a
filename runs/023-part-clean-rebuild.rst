023: qos_part from an empty build folder, and an ECO that keeps the untouched wires
==================================================================================

``make part-views`` built the partition of ``f81de8a`` (partition files as in ``7884834``, so
as in run 021) from an empty build folder, on eight threads. It is the partition of the first
full pass of both levels (run 024 is the top built on its views).

Every figure that this run shares with run 021 came out the same, so the partition's flow
repeats at a fixed thread count:

.. list-table::
   :header-rows: 1

   * - stage
     - run 021
     - run 023
   * - clock tree, hold buffers
     - 6,749
     - 6,749
   * - global route, estimate
     - setup -10.0 ps, hold +1.3 ps
     - setup -10.0 ps, hold +1.3 ps
   * - detailed route
     - 0 markers, 47 minutes, 25.4 GB
     - 0 markers, 47 min 54 s, 25.7 GB at its peak
   * - routed, extracted
     - setup -8.8 ps, hold -19.5 ps
     - setup -8.8 ps, hold -19.5 ps, 2 slew pins
   * - ECO repair
     - setup +30.2 ps, 260 cells resized, 28 slew buffers
     - setup +30.2 ps (``sched/tenant[4].fits``), 260 resized, 28 slew buffers; hold stopped
       at -4.8 ps on ``rx/rx_beat``; 332 cells new, moved or resized
   * - after the ECO's reroute
     - setup -10.2 ps, hold -5.8 ps
     - setup -10.2 ps, hold -5.8 ps

Synthesis to the tree stage took about 12 minutes (global placement 3 min 9 s, the tree stage
2 min 25 s), global routing with its two repairs 34 minutes, and the ECO about 50 minutes, of
which its detailed route is most. The ECO stage had to be run twice: see below.

Sign-off and our checks
-----------------------

``make part-signoff`` (``signoff run signoff/qos_part.toml -j 8``, without ``--record``) took
17 minutes: SIGNOFF OPEN, 26 checks passed, slack and clocks open under their pending rows,
with run 021's figures: setup -24.9 ps at SS on 12 of 17,745 endpoints (``ucie_rx_data[197]``
into ``rx/rx_data[197]``), hold +3.3 ps at FF, clock slew 67.9 ps at TT on 3 of 8,261 pins,
IR drop 0.357% (2.5 mV), 63.41 mW at TT, lines 99.76% and branches 99.75%, mutants 28 of 30
and 18 of 20 in control logic, 0 router and 0 DRC markers, LVS passed. The partition's clock
reaches its registers 272 ps after its pin at SS, 208 at TT and 172 at FF.

On this run's final netlist, ``make check-scan-part check-bist-part check-reset-x-part``
passed: 8 chains shifted through in 1,101 cycles, BIST done 1,285 cycles after its start with
no fail bit on the clean models and the expected bit with a stuck cell in a bank or in a
regfile, and the 10 control outputs known from the tenth cycle after reset.

An ECO that keeps the untouched wires
-------------------------------------

The ECO routes the whole block again (the Physical design note, ECO stage), and in runs 020 and
021 that reroute lost 22 and 40 ps of the setup that its repair had won. A copy of the stage
(not committed) removed the wires of only the 700 nets on a cell that was new, moved or resized
(611 of them had a wire; 711 nets were left without one), ran ``global_route
-end_incremental`` and the detailed router on four threads, from a copy of this run's routed
database. Its first pass read::

   Completing 80% with 2295242 violations.
   elapsed time = 00:15:46, memory = 29189.45 (MB).

as in run 014, where the same form read 2,115,542. The cause was not read; run 014's record
took it for the new guides of every net laid over the wires that were kept. The markers' nets (``net8428`` 54 times among the 301 printed,
``net18285`` 30, ``rx/_0215_`` 27) were not checked against the touched list. The copy was
stopped there.

Both routers together passed the machine's 47 GB (the copy's router read 29.2 GB, and the flow's
ECO held 26.1 GB when the kernel stopped it), and ``part-eco`` was run again alone, to the figures above. No two detailed
routes may share this machine; a top route alone reaches 44 GB (run 019).

What follows for the next partition build:

- the reroute's loss is not the margin's to cover. The routed block before the ECO already
  reads -8.8 ps of setup, so setup repair at global routing needs a margin of its own, so that
  the ECO has only hold to mend;
- the clock slew of run 021 (67.9 ps at TT on ``retbuf/stage_data[246]``) is on the leaf
  ``clknet_leaf_6_retbuf/stage_clk``: one BUFx24 at (65.8, 30.0) um drives nine flops spread
  over 55.1 to 74.3 um in x and 25.4 to 47.0 um in y, the failing flop 27 um from it (read on
  this run's global-route database). The tree stage sets no sink cluster size or diameter.
