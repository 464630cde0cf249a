027: tree and finishing trials for the next build of both levels
================================================================

Run 025 left the top with four misses that are not RTL: hold at FF, clock slew on the leaf of a
statistics macro, one IR spot and slew on the long wires from ``u_part3``. Run 026 left the
partition with clock slew on one ``retbuf`` leaf. This run tried fixes for each up to global
routing, and tried the finishing swaps on the routed databases of runs 023, 025 and 026 in
timing runs of their own. No level was routed. The flow files are those of ``e08f401``.

Hold at the top after routing
-----------------------------

Run 025 read hold at +20.0 ps at global routing and -8.6 ps after extraction. We read the worst
path and a port path at FF on the global-route database and on sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - global route estimate
     - extracted
   * - ``u_slice3/r_main[230]`` launch clock at the flop
     - 455.5 ps
     - 417.6 ps
   * - load of the clock net into ``u_slice3/u_r_main_gate``
     - 36.1 fF
     - 17.8 fF
   * - capture clock at ``u_slice3/ar_skid[33]``
     - 493.1 ps
     - 486.3 ps
   * - ``noc0_ar_addr[46]``: reference register's clock
     - 429.0 ps
     - 411.5 ps
   * - ``noc0_ar_addr[46]``: port to ``u_slice0/ar_skid[59]``, six BUFx2
     - 85.6 ps
     - 72.8 ps

The estimate loads some clock nets twice as heavily as they route, so a launch clock behind a
long tree comes out early after routing. A finishing swap in the other direction was added:
cells on hold paths under +5 ps go one threshold slower where setup at their pins keeps the
setup target. On run 025's routed top it slowed 16 cells and took hold from -8.6 to -5.4 ps::

   hold swap pass 1: 126 paths under 5.0 ps, 16 cells slowed, 0 refused for setup
   after: setup -119.9 ps, hold -5.4 ps

The 37 paths left all start at NoC or scan inputs and end at port registers of ``u_slice0`` and
``u_slice3``; their cells are RVT hold buffers already. The top's hold repair now asks 15 ps more
of the NoC inputs and the lclk scan inputs (flow only).

The swaps read pin slacks in the wrong unit
-------------------------------------------

The first hold swap on run 026's partition took setup from +21.4 to +14.1 ps, although it was
meant to refuse any cell whose pins fall under +25 ps. The timer gives pin slacks in the
library's unit (ps), and both swaps multiplied them by 1e12 as if they were seconds, so neither
guard ever refused a swap. Run 026's log shows it: ``1371 cells swapped, 0 refused for hold``.
With the unit read correctly (``e625dac``):

.. list-table::
   :header-rows: 1

   * - database, sign-off's parasitics
     - swap
     - result
   * - run 023's routed partition
     - setup to +25 ps, hold kept at +15 ps
     - setup -25.0 to +22.9 ps, 1,094 swapped, 528 refused for hold, hold +3.2 ps
   * - run 026's routed partition
     - hold to +5 ps, setup kept at +25 ps
     - 50 slowed, 9 refused for setup; setup stays +21.4 ps, hold +2.4 to +3.2 ps
   * - run 025's routed top
     - hold to +5 ps, setup kept at +20 ps
     - 16 slowed, hold -8.6 to -5.4 ps

These are timing runs on the final databases, not builds; run 026's sign-off figures stand as
recorded.

The top's tree
--------------

The next top's tree stage was run on run 026's partition views with the RTL of ``052ea40`` and
these changes (``9339639``):

- each statistics macro's clock pin gets a BUFx12f of its own, fed from the net above the leaf
  of the nearest flop that shared its clock net (``stats_clock_buffer_1`` from
  ``clknet_4_7__leaf_lclk_regs``, ``stats_clock_buffer_2`` from ``clknet_4_15__leaf_lclk_regs``);
- no dummy loads (run 025 had 451, 51 of BUFx24 size, two on the row of the worst IR spot);
- two free sites beside each of the 853 clock cells at the last legalisation;
- hold repair asks 15 ps more of the NoC and lclk scan inputs.

.. list-table::
   :header-rows: 1

   * - figure
     - trial of run 025 (cb82d11)
     - this trial
   * - tree stage: setup after repair
     - -17.6 ps
     - -3.3 ps
   * - tree stage: hold buffers
     - 6,979
     - 5,199
   * - RX pins, setup and hold over both corners
     - +37.3 to +59.3 ps, +27.7 to +43.2 ps
     - +35.9 to +64.8 ps, +24.0 to +44.7 ps
   * - global route
     - no overflow, 1,246,153 um, stopped during repair at -35 to -64 ps
     - no overflow, 1,223,396 um, setup -4.7 ps, hold +20.0 ps, no slew violation

Usage at global routing was M2 25.4%, M3 13.0%, M4 27.8%, M6 17.8%. The broker's paths, which
led the earlier trial's repair, no longer stand out. Clock slew, IR and slew on the routed top
are not measured until it is built.

The partition's tree
--------------------

Both trials ran the tree stage and global routing on run 023's placement, at four threads.

.. list-table::
   :header-rows: 1

   * - trial
     - tree stage hold buffers
     - global route
   * - no dummy loads
     - 6,735
     - setup -3.1 ps, hold -13.6 ps
   * - far sinks moved to a nearer leaf of their clock
     - 6,755
     - setup -8.4 ps, hold -14.0 ps

The second is adopted (``e2f0153``): a sink over 20 um from its leaf buffer moves to the nearest
other leaf of the same clock whose buffer is within 15 um. It moved four flops, the three
``retbuf/stage_data`` flops of the 67.9 ps leaf and ``retbuf/hold_data[178]``::

   retbuf/stage_data\[246\]$_DFF_P_/CLK: from clknet_leaf_6_retbuf\/stage_clk to clknet_leaf_11_retbuf\/stage_clk, 6.8 um from its buffer
   far sinks moved: 4

The routed leaf had 110 um of wire for its nine flops and a dummy load (M4 37.5 um, M6 37.0 um,
M5 16.1 um), most of it to the three far flops. The global-route estimate shows no register
clock pin over 50 ps at TT in either trial, as it did not in run 023, so the fix is judged only
when the partition is routed. Hold at global routing is about -14 ps in both trials and in
run 026's diameter trial (-15.3 ps); the ECO repairs hold after routing.

Scan enable
-----------

The scan bench now drops ``scan_en`` for one capture pulse between two shift streams and checks
every switch against the 10 ns shift period. On the final netlists of runs 023 and 025 both
levels pass with two transitions checked, the closest 15 ns before a rising edge (the partition
in about 8 minutes, the top in 115 minutes on a loaded machine, with a pin-only partition LEF
written from the netlist in place of the view's). Three broken protocols fail it.

The top's scan_en as a multicycle
---------------------------------

The top's flow declares ``scan_en`` and ``test_mode`` false paths. A trial gave ``scan_en`` the
partition's multicycle (ten cycles of setup, hold at the launch edge) and kept the false path
on ``test_mode`` alone. The SDC is an input of synthesis, so the top was placed again, and its
tree stage ended far from the first trial:

.. list-table::
   :header-rows: 1

   * - figure
     - first trial
     - with the multicycle
   * - tree stage: setup after repair
     - -3.3 ps
     - -54.1 ps (``u_broker/g_entry[22].bound[10]``)
   * - tree stage: hold buffers, worst hold
     - 5,199, +20.0 ps
     - 2,367, +0.6 ps (repair stopped at -11.8 ps on ``u_slice0/r_ready_last``)

The broker's ``bound`` paths led the trial of ``cb82d11`` as well (-35 to -64 ps during repair
at global routing), so they swing with the placement, and this trial does not tell the
constraint's share from the placement's. On its tree stage's database the worst path, from
``u_broker/d_hot[1]`` to ``u_broker/g_entry[22].bound[10]``, has 967 ps of data path at SS.
With the 5% derates its capture clock arrives 91 ps before its launch clock (671.7 early
against 763.0 late), of which the common path gives back 50.6 ps. The tree itself is no worse
than run 025's: the ungated register leaves spread over 74 ps from the 5th to the 95th
percentile at SS, against 82 ps in run 025. The broker's logic leaves too little room for the
derates on a tree of about 750 ps. It was not adopted; the false path stands in the
pending list.

Not done
--------

No level was routed with these changes. A ``make signoff`` from a clean clone of ``022c6a7`` was
started at the beginning and stopped in the partition's detailed route once the changes above
had made it stale. A second one, from a clean clone of ``e08f401``, was started late and stops
with the session; its build folder keeps the stages that it finished.
