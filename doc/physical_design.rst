Physical design
===============

The partition ``qos_part`` is hardened once, from RTL to GDS, and its abstract is placed four
times along the south edge of the top ``surat_qos``, whose own logic stands in a strip above
the partitions. Both levels are built by OpenROAD-flow-scripts with our hooks under ``flow/``.
Both levels have been routed to GDS and run through sign-off in whole: the partition in run 018
(SIGNOFF FAIL with 25 checks passed, slack and electrical open) and the top on its views in run
019 (SIGNOFF FAIL). Every figure
below names its run in ``runs/``. Figures that rest on the SRAMs' typical-only views or on the
partition's abstract are estimates.

Floorplan
---------

Partition
~~~~~~~~~

The die is 203.958 x 155.52 um and the core 199.638 x 151.2 um (3,697 sites by 560 rows). The
2.16 um margin keeps the core corner on both the row grid and the M4 track grid. The core was
sized from the tree-built partition of run 009, about 16,000 um2 of cells, taps and macros, for
53% utilization, with the outline rule of the specification (Floorplan). The routed partition
reads 51.3% in sign-off (run 017).

The macros follow the data flow:

- The four 64x256 banks form a 2 x 2 block flush with the west core edge, centred in y (y 32.40
  to 79.20 and 79.92 to 126.72, run 009). The west column is mirrored (MY) to turn the pins of
  all four towards a spine of 30 um between the columns.
- The two 128x64 regfiles stand upright (R0), pins facing the spine, the tag context below the
  queue. They end at the east-third line (x 126.90 to 135.26, run 009), unless that would leave
  less than 14 um of row between them and the east banks' halo.
- Macros sit on the site grid in x and on a 2.16 um grid in y, a multiple of both the row height
  and the M4 pitch, so that their M4 pins land on tracks. All six are fixed once placed.

Rows are cut around every macro with a halo of 4 um in x and 2 um in y. The x halo is wide
because it also keeps cells clear of the pin edge, where about 500 M4 pins of a bank escape. A
row piece shorter than 14 um would get no tap and is removed. Taps stand every 25 um.

RX pins stand on the south edge under the spine and R pins on the north edge over it, and return
data runs straight north between them. TX (south) and AR (north) pins take the east third, and
every other pin sits on the north edge between the spine and the east third. The floorplan hook
places them on M5, at least two tracks apart, and fixes them. No pin faces a channel.

Top
~~~

The top's sizes are derived from the partition's LEF by ``flow/surat_qos/plan.tcl``, and the die
follows the partition when it changes. Partitions step by the largest multiple of 0.576 um (common
to the M3, M5 and M7 pitches, so partition pins stay on the top's tracks) that leaves a channel of
at most 12 um. The die height is the larger of the width over 3.5 and the partition plus an 80 um
strip, rounded up to four rows. This gives a die of 860.544 x 246.24 um (aspect 3.495), partitions
at x 5.184, 220.608, 436.032 and 651.456 and channels of 11.466 um (run 011). The partitions
stand at y 6.48 (y 1.08 up to run 019), above a band of rows for the adapter port buffers and
their hold buffers.

- The core covers the whole die, since a partition must fit the core, but rows exist only in
  the strip (y 164.16 to 245.16) and in the port band of twenty rows below the partitions (y
  1.08 to 6.48), whose two upper rows are cut under the partitions by the 0.54 um row halo. A
  band of eight rows was tried first: in that trial the tree stage's hold repair met 8,426
  failing endpoints, its legalisation moved cells up to 161.8 um, and global routing stopped on
  congestion (GRT-0116). Its congestion map was not read. With twenty rows and the tree stage's
  repair, global routing had no overflow (a trial on the partition's global-route views). The
  channels hold no rows and no blockage (run 003). The strip's lowest 100 rows (27 um) are the
  ring band, which keeps the ring clear of the macros.
- The ring stages are fenced in columns at one third and two thirds of the width (x 274.8 to
  298.8 and 561.7 to 585.7, run 011), and the configuration decoder, broker, statistics and
  their BIST in the middle of the north half, each fence a third full. The fences hold through
  global placement only, because legalization crashed on them (run 003).
- The two 256x32 statistics macros stand at the middle of the north edge, 30 um apart, the west
  one mirrored so that their pins face each other across the statistics logic (y 201.12 to
  243.12, run 011). Rows are cut 2 um around them.
- Each ``ucie`` pin stands on the south edge on M5 under the partition pin of the same name, and
  its port buffer stands in the port band between them. Up to run 019 the stub was a bare
  dont-touch wire, because the nearest rows were 150 um up in the strip, where port buffers had
  taken the worst path to -431.6 ps (run 011). Bare stubs left sign-off's port buffer check
  failing on 1,300 ports and gave hold repair nothing to work on (run 019).
- The 800 constant ``ucie{k}_tx_data`` outputs, tied in the strip, could not be routed under a
  partition. They move after the tree to free M5 tracks in the channels (run 016). Each pin's
  ``BUFx2`` driver and its tie cell move with it since run 030: left where the pin had been, up
  to 170 um away, 148 of the drivers broke the 320 ps slew limit at SS in run 029. In run 030's
  global route the top's wire fell from 1,226,223 to 1,145,531 um.
- The NoC pins of module k and the ends of partition k's eight chains stand on the north edge
  above partition k. ``lclk`` is at the middle of the north edge, with ``lrst_n`` and the test
  pins within 20 um of it. ``rclk`` and ``rrst_n`` enter on the west edge just above the band,
  and the ring pins fill the band on the west (in) and east (out) edges.

Bumps stand at a 50 um pitch over the whole die, centred, VDD and VSS alternating in both
directions, 68 in all (17 x 4, run 011).

Power grid
----------

The partition has M1 and M2 rails, M5 straps 0.12 um wide every 2.7 um and M6 straps 0.288 um
wide every 5.4 um. The M6 straps are its supply pins, which the top reaches from M7. The M5 pitch
was 5.4 um until the rails between two straps dropped 0.65% (VDD) and 0.68% (VSS) at a clock
buffer, over the partition's share of 0.6% (run 014). At 2.7 um the drop is 0.339% and 0.355%
at 63.2 mW (run 017). The SRAMs bring VDD and VSS as M4 bars across their width, crossed by M5
straps every 2.7 um up to M6. This macro grid's halo (1 um) stays inside the rows' halo, so that
the first row beside a macro keeps its vias to the core's M5 straps (run 006).

The top's grid is built from the bumps down:

- M9 and M8 straps, 1.96 um wide (the deck's limit is 2 um) at a 6 um pitch in VDD and VSS
  pairs, so that each 16 um bump footprint covers at least two straps of its net. Up to run 019
  they were 1.6 um wide at a 10 um pitch.
- M7 straps, 0.544 um wide, alternate between VDD and VSS every 1.35 um over the whole die (every
  2.7 um up to run 019). The top's global route put 0.12% of its demand on M7 (run 019). Over each
  partition M7 is blocked for signals and holds only the via stacks from M8 down to the
  partition's M6 pins.
- Rails on M1 and M2 in the strip join M7 directly. M3 to M6 carry no top straps, which leaves
  the ring band its M4 and M6 tracks. The statistics macros get M5 and M6 straps of their own.
- V6 and V8 arrays use a wider cut pitch than pdngen's default, to meet the deck's cut spacing
  and the GDS wire check. The rails' via stacks had the default pitch up to run 019, which gave
  142,075 V6 spacing markers in sign-off's drc.

Every top stage sets the M8 and M9 resistance from the extraction rules, because the platform
gives none and the grid analysis stops. The sign-off power sources are the bump footprints on M9,
points 2 um apart along each M9 strap under a bump (eight a strap), written from the built grid
by ``make top-bumps``. The flow's own drop analysis feeds every strap end and is switched off.
The limits are 0.6% for a partition and 1.8% for the top at the workload's power, the shares of
the specification (Layers and power).

Sign-off's drop analysis takes each partition as one instance and feeds its 62.9 mW into the
partition's M6 pins at the partition's centre line, so the top's grid carries the whole current
from there to the bumps. With the grid of run 019 it read 3.65% (VDD) and 4.05% (VSS). A scratch
analysis in OpenROAD of the same kind, with only the four partitions' power on run 018's
floorplan, read 25.2 mV at u_part3 with that grid (sign-off: 25.5 mV), 14.8 mV with the wider M8
and M9 straps alone, 14.1 mV with the V6 cut pitch over the partitions as well, and 11.8 mV
(VDD) and 11.7 mV (VSS) with the denser M7, against 12.6 mV for 1.8%. That analysis is not part
of the flow.

Constraints
-----------

Each level has a functional and a shift SDC under ``flow/sdc/``, sign-off's two modes. ``lclk``
runs at 1,000 ps and ``rclk`` at 909 ps in func mode, both at 10,000 ps in shift mode. Setup
uncertainty is 30 ps on ``lclk`` and 33 ps on ``rclk``, hold uncertainty 8 ps. Every delay is
derated by 5% early and late, and the SRAM cells by 10% because their views are typical only.
Func mode holds ``scan_en`` and ``test_mode`` at 0 and shift mode at 1. The flow leaves both
pins free (``FLOW_SCAN_FREE``), so that hold repair also covers the shift paths. Each top
stage takes the derates again from the SDC, because in run 003 the SDC written after synthesis
had lost them.

=========================  ==========  ===========  ===================
ports                      input (ps)  output (ps)  clock
=========================  ==========  ===========  ===================
partition ``ucie_*``       620, -50    520          lclk
partition, other pins      400         400          lclk
top ``noc{k}_*``           400         400          lclk
top ``ucie{k}_*``          550         500          lclk
top ``ring_*``             320         320          rclk
top test and scan pins     400         400          lclk, rclk (34, 35)
top resets                 400         none         own, ideal edge
every pin, shift mode      2,000       2,000        own
=========================  ==========  ===========  ===================

The partition's adapter budgets are the die's plus 20 ps for the stub through the south margin.
Its RX inputs also take 50 ps each way (620 ps late, -50 ps early) for the offset between the
top's mean register arrival and the partition's. The top cannot hold that offset at zero at both
corners, because the partition pin's branch and the top's tree scale differently between SS and
FF and sign-off derates both long clock paths against each other. On a top trial with the
partition's global-route views and the pin's arrival balanced between the two checks, the RX pins
read -30.5 ps of setup at SS and -30.3 ps of hold at FF.
Every minimum delay is 0. A budget counts from the mean clock arrival at the level's registers.
Before the tree the SDC helper puts it at the ideal edge, and once the flow marks the tree as
built, at the register whose arrival is nearest the mean at every corner. Both levels therefore
read the SDC again after the tree, before any timing repair. The reset pins count from the ideal
edge, because ``-ignore_clock_latency`` leaves a reference pin's latency in the input arrival,
which put the tree's 790 ps into the synchronizer bound (run 015).

Sign-off reads four exceptions, all in the top's functional SDC on the reset pins into the first
stage of their synchronizers. The partition gives sign-off none.

- ``set_max_delay -ignore_clock_latency`` of 1,000 ps from ``lrst_n`` and 909 ps from
  ``rrst_n``, because each pin is asynchronous and is bounded to one period of its own clock.
- ``set_false_path -hold`` on the same two paths, because the synchronizer takes the
  metastability and no hold requirement exists.

The flow adds three while the test pins are free, which sign-off's case analysis replaces:

- ``set_false_path -from {scan_en test_mode}`` at the top, because both pins are static in every
  mode and feed both clock domains.
- ``set_multicycle_path -setup 10`` and ``set_false_path -hold`` from ``lrst_n`` and ``rrst_n``
  after the top's tree, because the synchronizers' test bypass exists only in shift mode at
  10 ns, where sign-off times it.
- ``set_multicycle_path -setup 10 -hold 9`` from ``scan_en`` in the partition, because it
  switches only in shift mode, whose period is ten functional cycles. Timed at the functional
  period, its buffer tree missed setup at the scan enables. The scan check holds the testbench
  to this, and fails when ``scan_en`` switches less than one shift period before a rising clock
  edge.

Clock trees
-----------

The tree builder would give the SRAMs a tree of their own, clocked apart from the registers
around them, and hold repair would pay for that on every macro input. In the partition the eight
SRAM clock pins therefore leave the clock net before the tree and join the nearest leaf of the
register tree after it, 6 to 29 um from its buffer (run 014). Only a leaf that reaches ``lclk``
through buffers alone qualifies, never one below a clock gate. Each SRAM then gets a BUFx12f of
its own beside its clock pins, fed from the net above that leaf, since two SRAMs hung on one
leaf slowed it to 77.7 ps of clock slew (run 020). The top does the same for its two statistics
macros, each fed from above the leaf of the nearest flop that shared its clock net: in run 025
the macro's pin sat on the leaf itself, and two flops there saw 61.4 ps at TT.

The tree builder's sink clusters can leave a flop far from its leaf buffer. In runs 021 and 023
three ``retbuf`` flops sat 22 to 27 um from theirs, apart from the rest of the cluster, and saw
67.9 ps of clock slew at TT (limit 60 ps). The partition therefore moves every sink over 20 um
from its leaf buffer to the nearest other leaf of the same clock whose buffer is within 15 um.
On run 023's placement this moved those three and one ``retbuf/hold_data`` flop, and no other.

The top builds its tree without dummy loads. Run 025's tree carried 451 of them, 51 of BUFx24
size, and two stood on the row of the top's worst static drop beside three other clock cells.
At the last legalisation of the tree stage every cell that drives a clock net keeps two free
sites on each side, so that clock cells no longer abut in a row. On run 026's views this tree
ended the stage at -3.3 ps of setup with 5,199 hold buffers, against -17.6 ps and 6,979 with
dummy loads. The partition keeps them. On run 023's placement its global route read about the
same without them (setup -3.1 ps, hold -13.6 ps) as with them and the far sinks moved (setup
-8.4 ps, hold -14.0 ps), so they were left as they are.

Both levels estimate clock wire as M5 (19 ohm/um), where the trees are routed, rather than at
the platform's 51 ohm/um. The partition's tree gave 61 ps of skew, 283 ps of insertion at SS and
55 ps of clock slew in sign-off (run 017).

The top's tree builder balances each partition's ``lclk`` pin by the insertion delay of the
partition's Liberty view (224.5 to 334.4 ps at SS and 144.7 to 244.7 ps at FF on the views of
run 018), so ``-no_insertion_delay`` must stay off. It reaches each pin over a long wire loaded
by the partition's 18 fF clock input, whose delay barely changes with the corner while the top's
tree speeds up. The top's registers spread 258 ps between SS and FF (mean 693 and 435 ps, run
019), a partition pin about 100 ps.

The adapter pins reach the partitions' RX registers over bare stubs, so only the partition's
clock pin sets their timing: a later clock helps setup at SS and costs hold at FF. A ``BUFx12f``
is placed beside each partition clock pin after the tree, and further BUFx4 while each raises the
worse of the RX pins' setup and hold slack, each the worst over both corners, read on the
partition's views. Each
BUFx4 moves the pin by about 45 ps at SS and 22 ps at FF. In run 019 this took three or four
buffers per partition, and left both slacks negative at three of the four (down to -23.4 ps
setup and -23.9 ps hold at the tree stage): the RX window does not fit this clock structure.

Two other rules were tried on run 019's placement and dropped. Keeping the latest partition
register at or before the top's mean (runs 015 and 016) left the partitions early at SS and the
RX pins 118 ps short of setup. Feeding a late partition from a higher tree level made it
earlier at both corners, and the RX pins 164 ps short of setup.

``rclk`` feeds only the two ring columns and its synchronizer. Its flops that arrive more than
30 ps before the rclk mean at SS get delay buffers in front of their clock pins.

Sign-off holds every register on a port path within 50 ps of the mean ``lclk`` arrival. After
the tree, each branch of such registers is brought within 30 ps of the mean at SS on the
placement estimate: a late gated branch moves its gate's clock pin up the tree one net at a
time, an early branch gets delay buffers, and late ungated registers take a feed from a nearby
earlier tree net. The gate's walk is not sound where it leaves the gate far from its new feed.
In run 032 the ``r_main`` gate of ``u_slice2`` ended 230 um from its feed's driver, with 190 um
of bare clock wire that the global route estimated at 56.9 ps and that read 89.9 ps routed at
FF. Its 267 port registers came 99.7 ps after the mean at SS and missed hold by 22.6 ps against
the R skid entries. With the clock nets cut to 60 um after the walk, the estimate already reads
that branch 54.5 ps late.

Since run 032 a late gate walks up the tree only while the next net's driver stands within 60 um
of it, and where the branch is still late the gate takes a feed of its own from a tree net
within 60 um whose loads see the clock early by the depth of the tree below the gate. The
balance runs three passes, with the clock nets cut to 60 um before the second and the third,
because a feed both lengthens wires and loads the net that it takes. On run 031's placement,
in a trial of the tree stage that was not routed, every branch then reads within 28.2 ps of the
mean on buffered wires, slice 2's ``r_main`` branch 4.9 ps after it.

Delay buffers of the top's tree are ``BUFx4``, and ``BUFx6f`` where one drives more than four
registers: in run 029 a ``BUFx4`` in front of 11 port registers of ``u_slice0`` gave their clock
pins 60.532 ps of slew at TT (limit 60) and 87.9 ps at SS, and one in front of 12 gave 84.5 ps
at SS.

Clock branches to the partition pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-clock-branch`` (``flow/scripts/partition_clock_branch.tcl``) tries clock branches
built of buffers on the top's tree-stage database, in memory only. Each partition pin leaves the
tree stage's delay buffers and is fed by a chain of RVT buffers from the root net
``clknet_0_lclk``, the output of the port's first buffer. The buffers are spaced evenly along the
strip and then down to the pin, and a large buffer beside the pin drives the partition's 18 fF
clock input. Timing uses placement estimates, and the functional SDC is read again after the tree,
so that the RX budgets count from the mean register arrival. The RX slacks are read at both
corners on the partition pins ``ucie_rx*``, which include the ``ucie_rx_ready`` output.

The figures below come from ``make top-clock-branch TOP_THREADS=4``, on a copy of run 019's
tree-stage database (``4_cts.odb`` with ``4_cts.sdc``, written at 05:13 on 23 December, after the
stage's own delay buffers and repair) with the views of run 018. A second run gave the same report line for line. They are estimates, because they
rest on the partition's abstract and on placement parasitics. The branches were not routed.

An RVT buffer spreads about 2:1 between SS and FF, where the top's tree of BUFx24 (LVT) spreads
1.6:1, and a partition pin on the tree builder's leaf only 90 to 101 ps in all. The spread falls
as the spacing grows:

===========  ====================  ====================  ================
buffer       stage at 20 um (ps)   stage at 40 um (ps)   ratio at 40 um
===========  ====================  ====================  ================
BUFx2 RVT    44.6 SS, 20.9 FF      66.4 SS, 31.2 FF      2.13
BUFx4f RVT   33.3 SS, 16.7 FF      47.3 SS, 24.3 FF      1.94
BUFx6f RVT   28.6 SS, 15.1 FF      39.8 SS, 21.9 FF      1.81
BUFx12f RVT  26.1 SS, 15.1 FF      35.0 SS, 21.7 FF      1.61
===========  ====================  ====================  ================

The binding limit turned out to be at SS alone. Between RX setup at SS (``ucie_rx_tag[1]``, whose
slow view asks 95 ps of setup) and RX hold at SS (``ucie_rx_data[193]`` and ``ucie_rx_tag[0]``,
160 and 157 ps of hold), the pin's SS arrival has a window of only 4.8 to 9.0 ps as built, and it
narrows as the derated clock delay grows. No clock arrangement can leave more than about 3 ps on
both at SS. A branch must hit that window at SS and still arrive early enough at FF for RX hold
there. The near partitions, 120 and 135 um from the root, reach it with buffers 9 to 19 um apart.
The far ones, 335 and 351 um away, must use the faster BUFx6f 48 to 59 um apart to stay inside
the window, and their spread then falls a few ps short at FF.

The script picks a count for each kind and then trims the pin end of the best chain. The best
branch of each partition, first alone and then with all four built, reads:

========  ==================  ==================  ==================  ===================
pin       branch              alone (ps)          all four (ps)       run 019 as built
========  ==================  ==================  ==================  ===================
u_part0   7 BUFx6f + BUFx12f  +5.5, +0.2, +0.7    +5.0, -0.4, +0.3    +1.9, +5.6, -21.7
u_part1   13 BUFx6f + BUFx10  +1.0, +3.2, +17.8   +0.6, +2.5, +17.4   -9.4, +18.4, -21.9
u_part2   7 BUFx2 + BUFx12f   +2.1, +3.2, +33.0   +1.5, +2.4, +32.5   -3.6, +11.5, -21.9
u_part3   6 BUFx6f + BUFx16f  -0.2, +7.5, -1.9    -0.7, +6.9, -2.3    +20.9, -16.1, -36.6
========  ==================  ==================  ==================  ===================

Each entry gives RX setup at SS, RX hold at SS and RX hold at FF. RX setup at FF is above 140 ps
everywhere. The worst RX slack goes from -36.6 ps to -2.3 ps. Three partitions close when tried
alone and two when all four are built, because each branch also moves the others' budgets (the
mean falls by 2.0 ps at SS). Some
lines of the report::

   u_part0  7 BUFx6f_R + BUFx12f_R  335.0 um  pin SS  440.4 FF  245.6  RX SS setup   5.5 hold   0.2  FF setup 171.9 hold   0.7  slew 34.4
   u_part3  6 BUFx6f_R + BUFx12f_R  350.7 um  pin SS  431.8 FF  246.1  RX SS setup  -1.9 hold   9.8  FF setup 172.4 hold   0.2  slew 37.9
   u_part3  pin SS  435.1 FF  248.9 spread  186.2  RX SS setup   -0.8 hold    7.2  FF setup  173.7 hold   -2.2
   as built to branches at SS: 6516 registers, mean 692.9 to 690.9 ps, largest move 17.6 ps (u_slice0/r_skid[133]$_DFF_P_/CLK)

The branches' own slew stays under 48 ps, and detailed placement moves their buffers by at most
2.2 um, which changes no RX slack by more than 1.0 ps. The top's mean register arrival moves by
2.0 ps at SS and 1.1 ps at FF, but single registers move by up to 17.6 ps at SS and 10.3 ps at FF,
the largest in ``u_slice0/r_skid``. Taking the tree stage's delay buffers off moves no register by
more than 4.7 ps, so we put the rest down to the leaves that lose the partition pins and their
long wires, which the tree builder balanced with them on. This was not traced net by net. Those
arrivals would hold if the partition pins left the clock net before the tree, as the statistics
macros do, and got their branches after it. The flow has neither step yet, so no tree has been
built that way.

These figures rest on the views of run 018. The RTL has since taken every RX pin straight into
flops (Partition design, Adapter RX register), which changes what the views ask at the RX pins, so
the window at SS must be read again on the views of the next partition build.

Scan
----

``DFFHQx4`` has no scan twin and is barred from synthesis, so every register maps to a
``DFFHQN``. After the floorplan each becomes an ``SDFHx1`` of the same Vt, which shares its QN
output, and any other plain flop stops the flow. Synchronizer stages stay plain flops, and a
chain may not end on one. The partition has no synchronizer.

Chains are stitched after global placement, by location and per clock domain. No chain crosses
between ``lclk`` and ``rclk``, so no lockup latch is needed, and shift paths within one clock get
ordinary hold repair because the flow leaves the test pins free. A buffer drives every
``scan_out`` pin, and at the top every ``scan_in`` pin too.

========  =====  =========================  ==============================================
chains    clock  flops each                 order
========  =====  =========================  ==============================================
0 to 31   lclk   1,012 (run 010)            eight columns by x in each partition, down and
                                            back up, both ends at the north edge
32, 33    lclk   3,256 and 3,257 (run 013)  by clock gate, west to east, from the middle
                                            out to the pin at the die's end
34, 35    rclk   513 (run 013)              one per ring column
========  =====  =========================  ==============================================

At the top, chains ordered by location alone changed gated branch on almost every shift path,
and hold repair met thousands of such endpoints (run 011). Grouped by gate, each lclk chain
changes clock net 8 times (run 013). Scan shift passed through all eight partition chains on
the final netlist (run 017).

Placement, repair margins and routing
-------------------------------------

============================  ======================================  =============
setting                       ``qos_part``                            ``surat_qos``
============================  ======================================  =============
placement density             0.60                                    0.55
global placement              timing-driven                           timing-driven
routability-driven placement  on                                      off
setup repair after placement  no                                      yes
slew and load margin          20%                                     35% and 10% after global route
fanout limit                  32, from global route                   none
hold margin                   10 ps, 15 ps at global route            20 ps
setup margin                  5 ps at global route, 30 ps in the ECO  0 ps
signal layers                 M2 to M6                                M2 to M7
clock layers                  M4 to M6                                M4 to M7
============================  ======================================  =============

- Routability-driven placement diverged on the top, with overflowed tiles rising from 10.55% to
  55.95% (run 008). Congestion is judged at global routing instead.
- The top repairs setup after detailed placement to build its tree on a repaired placement. The
  broker's visit commit went from -508.7 ps to -3.6 ps in func mode (run 013).
- The slew and load margins came from a BUFx6f with 81 loads at 367 ps after routing (limit
  320 ps, run 014), and the fanout limit from 83 loads at 416 ps in the bank multiplexers (run
  017). The limit is set in the flow, not the SDC. The first routed database with it is the one
  measured under Wire parasitics.
- The partition keeps 10 ps of hold, since flat timing across the levels reads a few ps worse.
  Detailed routing took 1.2 ps of setup and 12 ps of hold from the global route's estimate (run
  014), so the repair after global routing aims at 5 ps and 15 ps.

The partition's timing views carry no transition limit on their inputs (``write_timing_model``
writes none), so the top's repair and sign-off do not see the slew at a partition input, while
the first cell behind it has the library's 320 ps at SS. On run 029's routed top 214 inputs were
over it, up to 1,136 ps, and flat timing read -77.8 ps through one. The top's global-route hook
now gives each partition input over 320 ps on the estimate a ``BUFx4f`` beside its pin, leaving
out nets from a top port (the RX stubs), and its second slew pass then buffers the wire up to
it. In run 030 it buffered 177 inputs (worst 935 ps on the estimate), the slew pass inserted
512 buffers on 269 nets, and the stage ended at setup -1.2 ps and hold +20.0 ps with two slew
violations on the estimate (run 029: -1.6 ps, +20.0 ps, none).

Each constant partition input has a tie cell of its own in the broker (the low five bits of
each partition's grant share are zero), and the same hook moves it beside the pin: in run 032
one of them was buffered beside the pin and fed from its tie cell over 196 um, 364 ps at SS in
sign-off. The second slew pass keeps 35% of margin, since with 20% run 032's sign-off still
found 33 pins over 320 ps at SS (worst 450 ps). They are the loads of ``BUFx3`` cells that
placement repair put on the configuration and ring buses, 150 to 210 um of wire mostly on M4
and M6, which sign-off's extraction gives 0.25 to 0.27 fF/um against the estimate's 0.19 fF/um
on M4. Their slew follows the load, so the estimate has to stay under 320 ps / 1.45. The
finishing swaps (``flow/surat_qos/swap_fresh.tcl``) mend slew through the drivers alone, since
a swap keeps every wire: a hold swap whose output net has a pin over 288 ps is undone, and the
driver of each pin over 288 ps on the extraction takes LVT where hold keeps its margin.

Global routing ended without overflow at both levels. The partition used M2 35%, M3 34%, M4 17%,
M5 14% and M6 6% (run 014), the top M2 24.4%, M3 17.3%, M4 27.5%, M5 12.1%, M6 18.1% and M7 0.2%
for 1.33 m of wire (run 016). The partition's detailed route ends with no marker (runs 014 and
017) and needs about 24 GB. The top repairs antennas after global routing.

Wire parasitics
---------------

The partition repairs slew and load against three kinds of wires: the placement estimate (a
Steiner tree per net at the platform's 32.3 ohm/um and 0.173 fF/um) after placement, the
global-routing estimate (the guides at the platform's values per layer and via) after global
routing, and extraction in the ECO.

``make part-wire-rc`` (``flow/scripts/wire_rc_fit.tcl``) compares both estimates with
extraction on the router's database, ``5_2_drt.odb`` with ``5_1_grt.sdc``, at SS. It takes every
net with a pin over its max slew after extraction and a fixed random sample of 300 other signal
nets, and reads for each the wire capacitance, the largest wire delay from the driver to a load
and the worst pin slew. It then fits each estimate to the violating nets. The capacitance scale
is the ratio of the sums of extracted and estimated wire capacitance, and the resistance scale
is bisected until the median worst-pin slew of those nets matches extraction. The placement
estimate is scaled through ``set_wire_rc -signal``, the global-routing estimate through
``set_layer_rc`` on every layer and via. The per-net figures go to ``wire_rc_fit.txt`` in the
reports.

The figures below are from one run of the script on a copy of the router's database written at
01:31 on 23 December by the first partition run with the fanout limit. The ECO of that run read
the same 1,016 violations. No record in ``runs/`` covers that run yet, so its commit is not named.

========================================  ================  =================  ================  ====  ===========
parasitics                                pins over 320 ps  of them extracted  extracted missed  nets  nets missed
========================================  ================  =================  ================  ====  ===========
extraction                                1,016             1,016              0                 46    0
placement estimate, platform values       684               634                382               22    25
global-routing estimate, platform values  4,532             992                24                146   1
placement estimate, fitted                2,042             921                95                62    10
global-routing estimate, fitted           2,823             930                86                91    7
========================================  ================  =================  ================  ====  ===========

======================================================  ==============  ===============  ============================
estimate on the 46 violating nets                       wire cap ratio  far delay ratio  worst slew error (mean, RMS)
======================================================  ==============  ===============  ============================
placement, platform values                              0.79            0.41             -48.7 ps, 99.3 ps
global routing, platform values                         1.32            0.96             +26.8 ps, 34.8 ps
placement, wire R x0.536 and C x1.260                   1.00            0.25             -34.3 ps, 89.3 ps
global routing, layer and via R x0.883, layer C x0.758  1.00            0.76             -10.6 ps, 27.1 ps
======================================================  ==============  ===============  ============================

On the 300 sample nets both estimates are close with the platform's values: a wire cap ratio of
0.93 for placement and 1.15 for global routing, a far delay ratio of 0.82 and 0.99, and a worst
slew within 1.4 ps on average. Some lines of the log:

::

   extracted                        1016 pins ( 1016 in all corners),  1016 extracted among them,     0 missed |   46 nets,   46 extracted among them,    0 missed
   placement, platform values        684 pins (  684 in all corners),   634 extracted among them,   382 missed |   22 nets,   21 extracted among them,   25 missed
   global routing, platform values  4532 pins ( 4532 in all corners),   992 extracted among them,    24 missed |  146 nets,   45 extracted among them,    1 missed
     routing         violators  far delay (ps)       46 nets  mean    -1.35  median    -1.77  rms    7.90  sum ratio 0.958
     set_wire_rc -signal -resistance 0.017324 -capacitance 0.21842  (x0.536, x1.260)
     (layers and vias x0.883 in resistance, layers x0.758 in capacitance)

The per-um values do not explain the gap:

- 40 of the 46 violating nets are ``BUFx2`` buffers named ``fanout...`` with exactly 32 loads,
  made by the fanout repair at global routing. Their slew comes from the buffer's drive, and the
  global-routing estimate already puts 39 of them over the limit (339 to 414 ps, against 320 to
  420 ps extracted). The stage runs ``repair_design`` once, and nothing after the fanout repair
  mends slew. The estimate reads the guides that the stage saved, so its 4,532 pins are what the
  stage itself left.
- The other six are ``INVx1`` outputs with one or two loads (``rx_data[17]``, ``rx_data[178]``,
  ``retbuf/hold_data[123]``, ``[142]`` and ``[183]``, ``retbuf/_02897_``). Extraction reads 20
  to 27 fF of wire on them and the placement estimate 4 to 8 fF, so they are routed about three
  times the length of their Steiner tree. The global-routing estimate reads 21 to 33 fF. No
  per-um value gives the placement estimate these lengths without raising every other net, and
  the placement fit doubles the count while still missing 10 nets.
- The global-routing estimate does not under-count resistance. Its far delay is 0.96 of
  extraction on the violating nets and 0.99 on the sample. It over-counts wire capacitance by 15
  to 32%, and it flags about a hundred nets that extraction passes. Per-layer and via values
  were therefore not fitted on their own.

We keep the platform's values and repair slew a second time at the end of the global-route
stage, in ``flow/qos_part/post_global_route.tcl``. Hold repair follows it, since faster fanout
buffers shorten the scan-enable paths that the stage's hold repair has just fixed. On a copy of
the stage's database the second pass resized 154 cells and added 315 buffers, the global-routing
estimate then read no slew violation (from 4,532 pins), and 25 hold buffers took hold back to
+1.2 ps. With the platform's values the global-routing estimate flags 45 of the 46 nets that
extraction flags, while the fitted values would miss seven. No partition has been routed with
the hook yet, so its effect on extracted slew and hold is unknown.

The fit uses nets that were picked because extraction puts them over the limit, so its scales
lean towards the extracted side, and the sample rows show its effect on other nets. Both corners
are loaded, and in every case the count over both equals the count at SS. Two of the sample nets
carry no arrival and have no delay figure. The script stops with an error on a report line that
it cannot read, a violating pin that it cannot find, a database that extraction finds no wire
in, no violation to fit, or a slew median outside the searched scales (0.125 to 8). Run on the
global-route database (``FIT_ODB=5_1_grt.odb``), which has no routed wire, it stops at extraction.
Before that check was added, the same run read the SPEF left by the previous run and finished.

ECO stage
---------

``flow/qos_part/eco.tcl`` runs between detailed routing and fill, on a copy of the router's
database. It extracts the block, reads the current functional SDC with propagated clocks, and
reports setup, hold, slew and load. A database that meets all four passes untouched, since the
ECO routes the whole block again.

Otherwise every placed cell is locked, and ``repair_design`` runs first for slew and load, then
setup repair to a margin of 30 ps (15 ps up to run 020), then hold repair. Cells whose master changed are unlocked and
legalised together with the new cells, because a resized cell left locked overlaps its
neighbours. An overlap stops the stage at ``check_placement``. Every signal wire is then removed
and the whole block is routed again on the new guides, since kept wires clashed with them (over
two million markers, run 014). That reroute moves setup by more than the margin: the repair
reached +15.1 ps and +30.2 ps, and the reroutes read -7.0 ps and -10.2 ps (runs 020, 021). Antennas are repaired, and the database is written before the
final extraction, which drops the router's patches.

Run 023 tried the other form once more, on a copy of the stage: only the wires of the 700 nets
on a cell that was new, moved or resized were removed. The router's first pass stood at
2,295,242 markers at 80% (run 014: 2,115,542), so the whole-block reroute stays, and the
setup that it loses is taken back by the threshold swaps at finishing (below). Run 029 tried it a
third time on run 028's routed partition, removing the wires of every net with a pin on a new,
moved or resized cell or whose pins changed (522 nets): the first pass read 1,050,953 markers at
30% and was stopped. Those trials kept every net's guides, so the router routed each untouched
net a second time over its own wires. A fourth trial in run 030, on the same database in a
scratch script, took the guides off every untouched net: 40 ``BUFx2`` cells became ``BUFx4f``
and were legalised, and the wires of 2,313 nets were removed (those of the resized cells and of
every cell within 3 um of one in its row), so that the router read 1,205 guides. Its first
attempt stopped ten minutes into the first pass with DRT-1231 on a scan input whose net had
not been touched (``stat/tenant[8].counter[0].value[8]`` SI); with that net's wire removed and
its guides put back, the second attempt ran on, to 8,687 markers after a first pass of 22
minutes at 25.5 GB, and its second pass went at the same pace. The whole block's first pass
took 25 minutes in run 028: the router's passes cost about the same however few nets they
route, so this form saves no time either, and was stopped and not adopted at either level. The ECO's detailed route holds 24 to 29 GB and the top's up to 44 GB on this 47 GB machine, so no two
routes run side by side: in run 023 the kernel stopped one of two.

In run 018 the ECO legalised 318 cells, 185 of them resized, and routed again to no marker.
Repair had reached +15.9 ps, and the reroute read -0.4 ps, because the nets that repair made had
no parasitics of their own (``EST-0027``) and it saw new buffers with no wire. The ECO also ran
without the platform's dont-use list and left 14 HB1xp67 cells, one of them over its load limit
in sign-off. Both are mended for the next build: the placement estimate goes in under the
extracted SPEF, and ``set_dont_use`` is applied.

The top's ECO script (``flow/surat_qos/eco.tcl``, outside the build) is written to run between
detailed routing and fill on the router's database, kept as ``5_2_drt.odb``, and to write
``5_2_route.odb``, since the top's whole-block route takes about 2.5 hours at 14 threads. It
ran as the ``make top-eco`` stage of ``f5e3c24`` in run 034. It
extracts the router's database in a process of its own, locks every placed cell, runs
``repair_design`` with 10% slew and load margin, mends the port registers' clocks
(``flow/surat_qos/port_clock.tcl``, below), and legalises only the new buffers. A net whose
pins changed or that touches a new, moved or resized cell gets new guides (a threshold swap
keeps the footprint and no wire). With ``ECO_ROUTE=changed``, the form of run 034, only those
nets lose their wires, and every other net keeps its wires and loses its guides, which are set
aside; where the router rips up such a net and stops with DRT-1231 (a pin without an access
point), that net loses its wires, gets its guides back, and the route starts again, up to five
times. Since run 034 the default is ``ECO_ROUTE=all``: every signal wire is removed and the
whole top is routed again on the guides, as the partition's ECO does; at the top only its
router's first pass has run (32,835 markers, run 033's whole route 32,670; that route took
2 h 27 min at 14 threads).

Extraction in the stage's own session drops the router's patches from the database, and the
first run of the stage (``c8fc84f``, on run 033's router database) did so: its router read
267,749 markers at 10% of the first pass and 1,345,823 at 30%, nearly all tiny shapes on nets
that it had not touched, and was stopped. With the extraction in a process of its own on the
database file, the first pass of run 034's ECO read 28 markers at 10%. That pass still ended
at 3,140 markers, and the next seven at 1,146 down to 1,055, about eight minutes each; the run
was stopped, and the stage left the build again. The markers were shorts and spacing on M6, M2
and M4 for the most part. A second run stopped after three passes for the router's report: of
its 1,109 markers, 539 lay on a changed net (against a kept net or a supply rail) and 570 on
kept nets alone, among them the clock nets below four slices' clock gates, so the router moved
kept nets that it had no guides for. That is why the whole top is now routed again by default. The partition's
kept-wire trials above (runs 014, 023, 029 and 030) extracted in the same session as well, so
their marker counts most likely had the same cause; the partition's ECO, which routes the whole
block again, was not changed.

Sign-off holds each port register within 5% of the period of the mean clock arrival of all
registers, at every corner. The ECO lists the port registers (those that an input reaches or
that reach an output, by the timer's paths), reads each one's arrival as the SDC's
``at_mean_arrival`` does (midway between early and late, on the extraction), and mends every
one later than the mean by more than the limit less 4 ps at either corner. A clock cell on the
register's own branch that serves at most 256 registers and no partition takes its LVT master
where that makes the register earlier and the paths into and out of the branch's registers keep
8 ps over the shift. A register still late on an ungated leaf moves to an ungated leaf net
within 40 um whose registers are clocked between 31 ps before and 41 ps after the mean (limit
50 ps), the one that shifts it least: alone, or
with the registers of its own module on the same leaf, and with every register on that leaf
whose path with the group would otherwise lose its margin (up to 16), so that the paths among
them keep their clock. The shift is read from the other leaf's registers before the move; the
common-path credit that a path to another leaf loses is left to the 8 ps. The moves change
the clock nets through the database after ``repair_design``, which stops with EST-0104
(inconsistent parasitics state) once a pin has been moved that way.

Threshold swaps at finishing
----------------------------

The last setup misses are mended without a wire moving. Before the final report writes
``6_final`` at either level, ``flow/scripts/pre_final.tcl`` reads an extraction of the filled
database and swaps cells on setup paths under a target from their RVT master to the LVT one of
the same footprint (``flow/scripts/vt_swap.tcl``). A swap stands only where hold at the cell's
pins keeps its margin, and each cell is tried once. Then cells on hold paths under the hold
target go one threshold slower (LVT to RVT, SLVT to LVT), flops included, where setup at their
pins keeps the setup target.

=================  ==================  =================  =================
level              setup target (ps)   hold margin (ps)   hold target (ps)
=================  ==================  =================  =================
``qos_part``       25                  15                 5
``surat_qos``      20                  10                 5
=================  ==================  =================  =================

Pin slacks come from the timer in the library's unit (ps), and up to ``e625dac`` the hold guard
read them as seconds, so it refused no swap. With the guard in force, run 023's routed partition
goes from -25.0 to +22.9 ps of setup with 1,094 swaps and 528 refused, hold staying at +3.2 ps
(a timing run on sign-off's parasitics, not a build). On run 025's routed top the hold swap
slows 16 cells and takes hold from -8.6 to -5.4 ps. What remains there are 37 paths from NoC and
scan inputs into the port registers of ``u_slice0`` and ``u_slice3``, whose cells are RVT hold
buffers already; they lost up to 25 ps between the global-route estimate and extraction, so the
top's hold repair now asks 15 ps more of those inputs (flow only).

The flow's extraction read the partition's RX paths about 15 ps faster than sign-off's, hence
the targets. Extraction runs in an openroad process of its own on the saved database, because
in the finishing session it dropped seven M2 router patches from the GDS. The RX data paths show
why the swap has room: their hold buffers come from three stages that estimated hold worse than
the routed block reads, and ``rx/rx_data[197]`` kept 47 ps of hold at FF while it missed setup by
25 ps at SS. On run 023's routed partition the step swapped 1,371 cells and took sign-off's
setup from -24.9 to +21.5 ps, with hold at +2.5 ps (run 026).

At the top the swaps are chosen on the port budgets of the extracted layout
(``flow/surat_qos/pre_final.tcl`` with ``flow/surat_qos/swap_fresh.tcl``). The finishing session
holds the SDC written after the tree, whose port budgets count from the register that was then
nearest the mean clock arrival. On run 032's global route that register's clock came 8.9 ps
before the mean at SS (0.7 ps at FF), so every input path read 8.9 ps better in the flow than in
sign-off, which measures the mean on the final layout; in run 029 a NoC input path read +7.9 ps
after the swaps and -0.141 ps in sign-off. OpenSTA can neither replace nor unset an input delay
that has a reference pin, so a session of its own reads the committed SDC on the extraction, as
sign-off does in func mode, and names the register nearest the mean for each clock; a copy of
the written SDC takes those registers, a second session makes the swaps on it, and the
finishing session applies the list. Tried on run 031's routed partition (a trial outside the
build, not its flow): 2,246 port delays moved to the new register, setup read -3.5 ps against
-4.4 ps on the written SDC, and 207 swaps took it to +3.7 ps.

Finishing and hand-off views
----------------------------

Fill, the final report and the GDS follow the ECO. The fakeram and fakeregfile views have no
GDS, so their cells stay empty in the merge. The top's merge leaves the partition empty as well,
and ``flow/surat_qos/merge_part.py`` (``make top-gds``) then draws it from the partition's own
GDS. Given to the merge as an additional GDS (up to run 019), the partition's cells were added
to the top's cells of the same names: every standard cell under the partition was drawn twice,
and the top's ``VIA45_1_2_58_58``, whose M4 pad differs from the partition's via of that name,
was laid over the partition's 35,325 instances of it. That gave the M4 markers inside the
partitions and the "not drawn as in its library" finding of run 019. The script renames the
top's own cell where a name stands for two drawings and stops if the partition is already drawn
or more than one top cell results. The ASAP7
extraction rules hold one model, and both corners read the same SPEF, each by a
``read_spef -corner`` of its own, because a single read left the fast corner's hold a few ps
off.

``make part-views`` writes the partition's views into ``build/qos_part/views``:

=============  ====================================================================
view           source
=============  ====================================================================
GDS, netlist   ``6_final.gds``, ``6_final.v``
SPEF           ``6_final.spef``
LEF            ``write_abstract_lef -bloat_occupied_layers`` on ``6_final.odb``
Liberty        ``write_timing_model`` at slow, typical and fast
SDC            both modes, as committed
=============  ====================================================================

Each Liberty session loads one corner's cells, because with several loaded the fast view took
the slow clock-to-output. The functional SDC is read without its driving cell, which
``write_timing_model`` would count into every arc. A database from before the tree keeps its
clock ideal, since its unbuffered clock net gave 6,995 ps of insertion and the top's tree then
inserted 6,057 delay buffers (run 011).

=================================  ======================================================
make target                        action
=================================  ======================================================
``part-synth`` to ``part-finish``  partition stages, each rerun when its inputs' hash changes
``part-views``, ``part-signoff``   the views above, and sign-off on the final database
``part-ci``, ``part-early``        global placement with its gates, and early sign-off
``top-views``, ``top-build``       the partition's views copied, then the top to GDS
``top-synth`` to ``top-final``     top stages, each run when its result is missing
``top-handoff``                    the top's views, as the partition's, with the bump map
``top-bumps``                      the power sources from the built grid
``top-signoff``, ``signoff``       the top's sign-off, and both levels with our checks
=================================  ======================================================

Known gaps
----------

Each of these stands in the pending list with its figure.

- The partition's clock slew, 67.9 ps at TT on three ``retbuf`` flops (runs 023 and 026). The
  far-sink move of the tree stage takes them to a nearer leaf, and has not been routed.
- The top of the frozen RTL has not been routed. Run 025, on the RTL before it, missed setup by
  119.9 ps on ``u_part3``'s unregistered inputs, hold by 8.6 ps, clock slew by 1.4 ps on the leaf
  of a statistics macro and static drop by 0.012 points at one row of clock cells. The RTL, the
  hold swap, the macro clock buffers and the spread clock cells answer these, and were tried up
  to global routing only (run 027).
- The top's flow declares ``scan_en`` and ``test_mode`` false paths as static pins, while the
  scan check now switches ``scan_en`` at the top too; the partition's multicycle is the form
  that the check proves.
- No sign-off mode times ``scan_en`` as it switches between shift and capture.
