026: qos_part with threshold swaps at its finishing step
=======================================================

Run 023's partition met sign-off's slack everywhere but on 12 RX data pins, -24.9 ps at SS
(``ucie_rx_data[197]`` into ``rx/rx_data[197]``). We read that path at both corners on run
023's final database with sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - check
     - clock at the flop
     - mean register arrival
     - data path
     - slack
   * - setup, SS
     - 251.0 ps
     - 293.0 ps
     - 316 ps, port and 8 BUFx2
     - -25.0 ps
   * - hold, FF
     - 184.7 ps
     - 159.7 ps
     - 136 ps
     - +47.1 ps

Seven of the eight buffers are hold buffers, placed over three stages (the tree stage, global
routing and the ECO) on estimates that read hold worse than the routed block does. Hold keeps
47 ps here, so the path can be made faster at no cost to hold, and the cells can change
threshold without moving a wire.

The finishing step now does that (``flow/scripts/vt_swap.tcl``, sourced before the final
report writes ``6_final``): cells on setup paths under a target trade their RVT master for the
LVT one of the same footprint, and a swap stands only where hold at the cell's pins keeps its
margin. The partition aims at +25 ps of setup, since the flow's extraction read these paths about
15 ps faster than sign-off's, and keeps 15 ps of hold. The routing, the fill and the LEF stay as
they were.

The step was run on run 023's routed block (the ECO's database, copied into a second build
folder, with every stage before finishing unchanged), at ``e292f13``:

.. code-block:: text

   routed: setup -21.4 ps, hold 1.4 ps
   threshold swap pass 1: 212 paths under 25.0 ps, 1371 cells swapped, 0 refused for hold
   after the swap: setup 25.1 ps, hold 0.6 ps

The flow's hold figure includes the shift paths, since scan pins are free in its SDC.

The first form of the step extracted parasitics in the finishing session itself. Its GDS lacked
seven M2 router patches, and sign-off's lvs failed on them (``gds/wires``); the database that
the step writes is now extracted by an openroad process of its own, and the GDS came out as
large as run 023's to the byte.

Sign-off
--------

``make part-signoff`` on that build, 22 minutes: SIGNOFF FAIL, for two reasons that belong to the
records rather than the design. The pending row for the partition's slack no longer had anything
under it, and ``runs/signoff.csv`` held run 023's setup slack. Both are mended in the same commit
as this record. Clocks stays open (below).

.. list-table::
   :header-rows: 1

   * - figure
     - run 023
     - run 026
   * - setup, SS func
     - -24.9 ps
     - +21.5 ps (``ucie_rx_data[64]``)
   * - hold, FF func
     - +3.3 ps
     - +2.5 ps
   * - hold, FF shift
     - -
     - +5.2 ps
   * - clock slew, TT
     - 67.9 ps
     - 67.9 ps (unchanged, open)
   * - power, TT
     - 63.41 mW
     - 63.43 mW
   * - IR drop
     - 0.357%
     - 0.357%

lvs, drc, routing, gatesim (24 of 24), mutants, equiv and the other 25 checks passed.

Clock slew
----------

The three flops over the limit sit on ``clknet_leaf_6_retbuf/stage_clk``, one of two leaves
whose sinks reach more than 25 um from their buffer (27 and 34 um; the tree builder chose a
50 um cluster diameter). Two fixes were tried up to the tree stage, on copies of run 023's
placed partition, and neither is in the flow yet:

- Moving sinks more than 20 um from their leaf buffer to a second buffer split three leaves,
  one of them ``clknet_leaf_367_lclk_regs`` with ``rx/rx_beat``. Hold repair then stopped at
  -23.3 ps on ``rx/rx_beat``, where run 023 reached +7.0 ps.
- ``CTS_CLUSTER_DIAMETER = 25`` gave 287 leaves of up to 30 sinks, none reaching further than
  22 um, and the stage ended at setup +0.4 ps and hold +8.3 ps with 6,788 hold buffers (run 023:
  +1.0 ps, +7.0 ps, 6,749). Taken on through global routing (six threads), it read setup
  -8.1 ps and hold -15.3 ps (run 023: -10.0 and +1.3 ps). We timed clock slew at TT on the
  global route's parasitics, a reading that gives run 023's three flops 84.7 ps against the
  67.9 ps of its routed block: the retbuf leaves now stay under 41 ps, but ``rx/rx_beat`` hangs
  alone on ``clknet_4_8_0_lclk_regs``, a net of the fourth tree level whose buffer stands 81 um
  away, and reads 147.9 ps. That flop is also the one whose hold repair stopped in the first
  trial, and its leaf in run 023 (``clknet_leaf_367_lclk_regs``, 52.5 ps of buffer delay at FF)
  is the one whose late clock sets the RX pins' hold.
