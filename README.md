surat-qos
=========

surat-qos is the die-to-die read-traffic tenant regulator of a chiplet accelerator. It serves one
edge of the compute die, four UCIe x16 modules at 16 GT/s: each partition (`qos_part`, placed four
times) maps AXI4 AR requests from the NoC to tenants, caps each tenant's outstanding tags and
bytes, schedules the link by deficit round-robin within the remote die's link credits, and returns
32 bytes per cycle through an 8 KB return buffer. The shared top (`surat_qos`) holds the broker
that splits each tenant's chip-wide byte cap among the modules, the configuration decoder, the
statistics store and two flop stages of the 512-bit broadcast ring. The design is in ASAP7 at a
1.0 GHz link clock, built with OpenROAD-flow-scripts and our own Tcl hooks.

![routed partition](doc/images/qos_part_routed.png)

The picture is `qos_part` of `f36579a` after detailed routing and the ECO (run 031, signed off),
M2 to M6 drawn: the four 64x256 banks as a 2 x 2 block around the return spine in the west, the two
128x64 regfiles east of it, the M5 and M6 supply straps across the whole block, and the request
path in the east third. The placed partition is in `doc/images/qos_part_placed.png`, and the
routed top of run 033 in `doc/images/surat_qos_routed.png` (the strip's units in colour, the
four partitions in black below it).

Status
------

The RTL changed at `f36579a`: at lclk reset entry `noc{k}_ar_ready`, `noc{k}_r_valid`,
`ucie{k}_tx_valid` and `bist_done` fell a cycle after `ucie{k}_rx_ready`, so an AR presented in
that cycle was accepted and lost. They are now cleared from the reset's next-cycle value and fall
with `ucie{k}_rx_ready` (cycle 6 after the pin), which the bench's `lclk_reset` run checks (it
fails on the RTL before, `e29c258`). Both levels of `f36579a` have been built and run through
sign-off:

- the partition (run 031, `runs/031-part-reset-entry.rst`, `make part-finish` on main with the
  flow files of `26db366`): SIGNOFF PASS, 27 checks, setup +1.1 ps at SS (`ucie_rx_credit`),
  hold +6.4 ps at FF (`ucie_rx_valid`), clock slew 34.3 ps, port skew 28.4 ps, IR 0.357%,
  63.37 mW at TT, drc and lvs clean, mutants 28 of 30 and 19 of 20; scan, BIST and reset X pass
  on its final netlist;
- the top (run 033, `runs/033-top-tree-mend.rst`, `make top-build` on main with the flow files
  of `637bdbf`, synthesis and placement kept from run 032): the tree stage with the mended
  port-register balance, the tie cells beside the constant partition inputs and the global
  route's slew pass at 35% margin; routed to no marker in 2 h 27 min at 14 threads. Its sign-off
  (`signoff run signoff/surat_qos.toml -j 8 --record`) passes setup and hold at every corner and
  in both modes (setup +18.3 ps at SS on `ring_out_data[329]`, hold +1.6 ps at FF on
  `u_part1`'s grant share from `u_broker`), and the hold and port-skew misses on run 032's
  late `u_slice2/r_main` branch are gone; drc, lvs, routing, ir (1.675% on VDD), crossings, bench, gatesim,
  equiv, coverage, mutants and power (320.29 mW) pass, 26 checks in all, and its figures are now
  in `runs/signoff.csv`. The verdict is SIGNOFF FAIL on three items: slew at 3 ring flops' D
  pins in `u_ring1` (worst 345 ps at SS against 320 ps, at the end of about 100 um of wire from
  an LVT `BUFx3`), port skew of 53.8 ps at SS against 50 ps (19 of 1,678 port registers: 14
  of `u_slice2`'s AR skid registers, whose gate the tree stage had left 28.3 ps after the mean
  on the estimate, two scan-chain heads in `u_broker`, `bist_start_q` and two reset
  registers; the worst `u_broker/g_tenant[4].cap[6]`, 53.8 ps after the mean), and the
  pending row of the slack check, which now has nothing to hold and is removed. Run 032's 33
  slew misses were mostly mended by the wider slew pass and the finishing swaps' slew guard.
  An ECO script for both items (`flow/surat_qos/eco.tcl` with `flow/surat_qos/port_clock.tcl`,
  outside the build) ran as the `make top-eco` stage of `f5e3c24` on run 033's router database
  (run 034, `runs/034-top-eco-trial.rst`): 34 buffers on the slew wires; both `u_slice2` AR
  clock gates LVT (their registers 12 ps earlier at SS); the two scan-chain heads, the reset
  synchronizer with its module's registers on the same leaf, and `bist_start_q` with the scan
  neighbour whose hold needed it moved to leaf nets 13 to 16 ps earlier; 74 nets to route again
  with every other net's wires kept. Its router, with the extraction now in a process of its
  own (in `c8fc84f` extracting in the stage's session had dropped the router's patches and given
  1,345,823 markers at 30% of the first pass), read 28 markers at 10% of the first pass but
  stood at 1,055 after nine passes and was stopped, so run 033's database stands.
- Our checks on run 033's final databases (`make -k -j4 check-scan-top check-bist-top
  check-reset-x-top check-slvt check-outline`, beside the sign-off): BIST (a clean run and
  the injected faults) and reset X pass at the top, no SLVT cell at either level or flat
  (334,015 cells), and the outline stands (52.09%, 860.544 x 246.240 um). Flat timing across
  the levels (`make -k check-flat-timing`) passes setup at SS in both modes (+0.2 ps on
  `ucie0_rx_credit` into `u_part0`) and misses hold at FF by 0.5 ps in both modes on `u_cfg`'s
  response tag into `u_part1` (run 032: -33.3 ps). The IR sum passes (2.520% on VDD and
  2.522% on VSS at 1.25 times the peak workload, limit 3%), and the reset paths are those of
  run 032 (1 endpoint each in func, 2 and 5 in shift). Scan shift passes at the top through
  all 36 chains (4,614 cycles, both `scan_en` switches checked).
- Runs 028 and 029 are `make signoff THREADS=8` from a clean clone of `39563ae` (run 029
  fast-forwarded to `771a781`, bench and documents only), on the RTL before `f36579a`
  (`052ea40`): the partition signed off (28 checks, setup +22.1 ps at SS, hold +2.0 ps at FF),
  and the top routed to no marker in 3 h 54 min at eight threads, its sign-off failing setup by
  0.141 ps on one NoC input path, slew at 184 pins and clock slew at 60.532 ps on 3 pins
  (`runs/029-release-top.rst`).

Closed:

- the partition `qos_part` of `f36579a`: SIGNOFF PASS on run 031's build (`make part-finish`
  on main); of the RTL before, SIGNOFF PASS on run 028's build, made by `make signoff` from a
  clean clone of `39563ae`;
- specification, interface, partition design, physical design note, review table and
  reference model (`doc/`);
- Murphi models of the share protocol, the tag pipeline and the top's R slice, all passing with
  their sixteen broken copies failing (`make model`: 109 s, 242 s and under a second on four
  threads, on main's RTL);
- full RTL of both levels at `TENANTS = 12`, the count nearest the planned partition size;
- the self-checking testbench: all twelve runs pass at both levels on main's RTL (CI), and on the
  RTL and the synthesized and final netlists of run 020 (sign-off's bench and gatesim, 24 of 24).
  `test=lclk_reset` also resets the lclk domain a second time while the statistics macros are
  being cleared, and holds the statistics reads after it to the full 256-cycle clearing; on a
  copy of the RTL whose statistics clear address keeps its value through reset it fails (the
  first read answered 112 cycles early) and every other run passes, where the bench before
  `fd68e2c` passed all twelve (sign-off's bench run in a copy of the checkout). On main's RTL
  with that bench the top's bench, coverage (99.85% and 99.69%) and mutants (28 of 30 and 19 of
  20) pass (`signoff run signoff/surat_qos.toml --only lock,design,bench,coverage,mutants` on
  `fd68e2c`);
- coverage, now in CI at sign-off's bar of 90%: lines 99.76% and branches 99.75% at the
  partition, 99.85% and 99.68% at the top, on main's RTL (`make ci` on `9c4f82f`);
- mutants (bar 26 of 30 and 14 of 20 in control logic): 28 of 30 and 19 of 20 at the
  partition, 28 of 30 and 19 of 20 at the top, on the frozen RTL with the bench of `fdeeef6`
  (`make ci-function` on `c4f2f69`). The survivors are discussed in the verification note, and
  partition control 95 is shown there to be equivalent at the pins;
- throughput at 12 and 24 tenants (`make check-throughput`): 128.00 GB/s at both, and all
  twelve runs of the bench built at 24 tenants pass;
- the partition to GDS on main's RTL (run 020): no overflow, no router marker, and 24 of
  sign-off's checks pass, among them drc, lvs (0 of 68,679 nets open), routing, equiv, grid,
  crossings, IR (0.401% VDD, 0.357% VSS against its 0.6% share), electrical (worst slew 267 ps),
  structure, power (62.95 mW), bench, gatesim, coverage and mutants;
- the reset pins' flow-only multicycle: `make check-reset-paths` (in CI) shows on the
  synthesized top that in func mode each reset pin reaches its synchronizer's first stage alone;
- our checks on the final databases of runs 023 and 025: scan shift through the partition's
  eight chains (1,101 cycles) and through all 36 at the top (4,404 cycles), before and after a
  capture pulse with both `scan_en` switches checked against the shift period (the top's run
  with a pin-only partition LEF), memory BIST at both
  levels (a clean run, and the injected faults in a bank, a regfile and a statistics macro
  found), the four-state reset check at both levels, the reset paths in both modes, no SLVT
  cell at either level or flat, and the outline (partition 52.11% utilization, die
  860.544 x 246.240 um at 3.495, channels of 11.466 um);
- the IR sum across the levels on run 029 (2.524% and 2.526% against 3%), and the reset paths
  on run 029's final top netlist.

RTL freeze was declared at `052ea40`, after `cb82d11` and `052ea40`, the changes that run 025 and
the top's early sign-off called for; coverage runs in CI at 90% of lines and branches. The
reset-entry mend of `f36579a`, which a failing bench case called for, is the only RTL change
since: a gate in front of two flops of each NoC slice, the top's BIST result flop and each
partition's TX valid flop. Before it the partition's RTL was that of run 023, whose routed
partition measures 15,728.2 um2 of cells and macros on a core of 30,185.3 um2 (52.11% against
the 53% target). The outline that this and the 3.5:1 aspect give is a die of 860.544 x 246.240
um, 0.2119 mm2, aspect 3.495, with channels of 11.466 um (`make check-outline`, runs 025 and
029). The top of `052ea40` was routed in run 029 and missed setup in sign-off by 0.141 ps on one
endpoint; a second placement of the same RTL in run 027 ended its tree stage at -54.1 ps on the
broker's `bound` paths, which therefore have little margin. An RTL change needs a reason from a
report, a review finding or a failing test.

Flow changes since run 026, tried in run 027, routed at the partition in run 028 and at the top
in run 029:

- the finishing swaps read pin slacks in the timer's unit (`e625dac`). Run 028's partition
  reads setup +25.0 ps and hold +0.2 ps after the setup swap (730 cells to LVT, 471 refused
  for hold), on the flow's own extraction;
- the top's tree (`9339639`): a clock buffer of its own for each statistics macro, no dummy
  loads, two free sites beside each clock cell, and 15 ps more hold asked of the NoC and scan
  inputs. On run 026's views the tree stage ends at -3.3 ps with 5,199 hold buffers, and global
  routing at -4.7 ps setup and +20.0 ps hold with no overflow;
- the partition's tree (`e2f0153`): sinks over 20 um from their leaf buffer move to a nearer
  leaf of the same clock, which takes the partition's clock slew under the limit;
- the scan bench drops `scan_en` for a capture pulse and asserts that it switches only at the
  10 ns shift period, the proof of the partition's flow multicycle on `scan_en`; it passes on the
  final netlists of runs 023 and 025 and fails on three broken protocols.

Flow changes after run 029, tried through global routing in run 030
(`runs/030-top-slew-fixes.rst`) and routed at the top in run 032:

- each constant `ucie*_tx_data` pin's driver and tie cell move with the pin into the channels
  after the tree (148 of run 029's slew misses, none left in run 032); the top's global wire
  fell from 1.23 to 1.13 m;
- the top's tree uses `BUFx6f` for a delay buffer in front of more than four registers (run
  029's clock slew miss; clock slew passes in run 032);
- the top's global-route hook buffers each partition input over 320 ps on the estimate, which
  the partition's views hid from repair (177 inputs in run 030, 2 in run 032 on views with
  the inputs' limit; flat timing's -77.8 ps).

Flow changes in run 032, on the top of `f36579a`:

- the finishing swaps are chosen on the port budgets of the extracted layout: the SDC that the
  flow wrote after the tree counted input budgets from a register whose clock came 8.9 ps before
  the mean at SS, so the flow read input paths that much better than sign-off (run 029's +7.9 ps
  against -0.141 ps). A session of its own reads the committed SDC on the extraction for the
  registers that sign-off picks, and another makes the swaps on a copy of the written SDC with
  them. Sign-off's setup at SS went from -0.141 ps (run 029) to +23.6 ps.

Flow changes in run 031, on the partition of `f36579a`:

- the partition's views give every data input the cells' max_transition (320 ps), so that the
  top's repair and sign-off see the slew at a partition input (flat timing's -77.8 ps in run
  029); in run 032 flat timing reads +7.1 ps of setup at SS across the levels;
- the partition's ECO lets hold repair take setup down to 10 ps (30 before) and gives each hold
  endpoint left with over 25 ps of setup a buffer of its own: on run 031's routed partition the
  repair had stopped at hold -8.2 ps on the RX pins and now ends at +3.4 ps (setup +9.2 ps), and
  sign-off reads +1.1 ps of setup and +6.4 ps of hold;
- the partition's synthesis stamp hashes the RTL list alone, not the design file, which also
  lists the bench's runs.

Flow changes in run 033, on the top of `f36579a`:

- the tree stage's port-register balance no longer walks a late gate up the tree past a driver
  over 60 um away; such a gate takes a feed of its own beside it, and the balance runs three
  passes with the clock nets cut to 60 um between them. Every branch then reads within 28.3 ps
  of the mean on buffered wires, and sign-off's hold at FF went from -22.6 ps (run 032) to
  +1.6 ps, its port skew from 99.7 ps to 53.8 ps;
- each constant partition input's tie cell is moved beside its pin after global routing, and
  the second slew pass there keeps 35% of margin (20% before), since sign-off's extraction gave
  run 032's over-limit bus wires 1.3 to 1.45 times the estimate's capacitance per um; the
  finishing swaps undo a hold swap that leaves its net over 288 ps and make the drivers of
  pins over 288 ps faster. Slew misses fell from 33 pins (worst 450 ps) to 3 (worst 345 ps).

The partition of `f36579a` is signed off; the top's misses below are those of run 033.

Open (each stands in `signoff/pending`):

- the top's slew at 3 ring flops' D pins (worst 345 ps at SS) and its port skew (53.8 ps at SS
  on 19 port registers, 14 of them `u_slice2`'s AR skid registers), in run 033. The top has no
  working ECO stage: the ECO script that mends both (run 034) routed the changed nets with every
  other wire kept, and its router stood at 1,055 markers after nine passes, half of them on kept
  nets alone (the router's report after three passes of a second run, whose closing extraction
  read no slew violation and the port registers within 50.5 ps of the mean). The script now
  routes the whole top again by default (`ECO_ROUTE=all`, as the partition's ECO does), of
  which only the router's first pass has run at the top (32,835 markers, as run 033's route had
  32,670; the whole route takes about 2.5 hours at 14 threads). The tree stage's
  balance leaves branches up to 28.3 ps from the mean on the estimate, to which routing added
  about 20 ps, and the earliest port registers (`u_slice0`) stand 47.9 ps before the mean;
- flat timing across the levels on run 033: hold at FF -0.5 ps in func and shift on `u_cfg`'s
  response tag into `u_part1`, where sign-off on the partition's views reads +1.6 ps at worst;
  setup at SS passes (+0.2 ps);
- a lowered cap is applied 9 to 16 cycles after the write at 12 tenants, estimated at about 37
  at 24 tenants (limit 32), not measured there;
- no sign-off mode times `scan_en` switching, and the top's flow still treats `scan_en` as a
  static pin;
- `make signoff` takes longer than a working period: the partition took 4 h 49 min in run 028
  (1 h 49 min of it the ECO, which routes the whole block again; keeping untouched wires failed
  in three trials, and a fourth that routed only the touched nets took as long a pass as the
  whole block's) and the top 5 h 33 min from its tree stage to GDS in run 029 (3 h 54 min of
  it detailed routing at eight threads; 2 h 23 min at 14 threads in run 032), so its one
  complete pass from a clean clone ran over two periods, with the build folder kept.

Targets
-------

The layout figures are of `f36579a`: the partition's from run 031 and the top's from run 033,
except where a row names another run.

| target | specification | measured | run |
| --- | --- | --- | --- |
| read throughput | at least 127 GB/s | 128.00 GB/s | bench `test=workload`, sign-off run 020 |
| tag reuse at the pins | at most 7 cycles | 6 in order, 7 with a read's beats reversed | bench `test=latency` |
| return latency at the pins | at most 6 cycles | 5; 6 for a beat that meets a probe | bench `test=latency`; review R2 |
| lclk, partition | 1.0 GHz at SS with OCV | +1.1 ps routed and extracted, signed off (`f36579a`); +22.1 ps on the RTL before | runs 031, 028 |
| lclk, top | 1.0 GHz at SS with OCV | +18.5 ps routed and extracted (`u_cfg/reg_req_valid[0]`); flat across the levels +0.2 ps | run 033 |
| rclk | 1.1 GHz | +18.3 ps routed and extracted (`u_ring1` to `ring_out_data[329]`) | run 033 |
| hold | FF, 8 ps uncertainty | partition +6.4 ps (signed off); top +1.6 ps in both modes on the partition's views (`u_part1`'s grant share from `u_broker`); flat across the levels -0.5 ps (`u_cfg` into `u_part1`) | runs 031, 033 |
| partition utilization | 53% | 52.09% routed (cells and macros over the core) | run 033 (`make check-outline`) |
| outline | about 3.5:1 | 860.544 x 246.240 um, 3.495 | run 033 (`make check-outline`) |
| channels | at most 12 um | 11.466 um | run 033 (`make check-outline`) |
| SLVT share | at most 25% | 0% at both levels and flat (334,015 cells) | run 033 (`make check-slvt`) |
| partition cells | 46,000 planned, 1.5 times allowed | 58,780 synthesized; 53,290 routed, buffers and ties aside (sign-off's size check) | run 020 |
| top's own cells | 30,000 planned | 39,626 synthesized, 61,559 placed and routed | run 033 |
| static IR drop | 3% at 1.25 times peak | partition 0.357% at 63.37 mW (share 0.6%); top 1.675% VDD and 1.661% VSS at 320.29 mW with the partitions (share 1.8%); sum 2.520% VDD and 2.522% VSS (`make check-ir-sum`) | runs 031, 033 |
| DRC, LVS, routing | clean | clean at both levels (sign-off's drc, lvs and routing) | runs 031, 033 |

Building
--------

The project needs the machine's tools where they are installed: OpenROAD-flow-scripts
(`$FLOW_HOME`, platform asap7), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog,
KLayout, Debian's `rumur` for the models, and the `signoff` command, which is the project's
sign-off: only its `SIGNOFF PASS` counts as signed off.

| command | what it does |
| --- | --- |
| `make ci` | what CI runs (`.ci/run`): lock, design, bench, coverage (at least 90% of lines and branches) and mutants of both levels, the partition through global placement with its checks and early sign-off, and the top's early sign-off on its synthesized netlist |
| `make bench` | lock, design and the bench's twelve runs at both levels |
| `make model` | the three Murphi models and their deliberately broken copies (outside CI) |
| `make check-noc-boundary` | the partition's NoC pins meet flops and nothing else in the elaborated RTL |
| `make part-finish`, `make part-views` | the partition to GDS, and its hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make top-build`, `make top-handoff` | the top to GDS on the partition's views, and its hand-off views with the bump map |
| `make signoff` | every level from RTL to GDS, then sign-off and our checks on the final databases; the partition's sign-off runs beside the top's build and the simulations beside the top's sign-off, with their logs in `build/logs` |

`make ci THREADS=4` ran on `39563ae` with an empty build folder and an empty HOME, on 15 cores shared with run 028: every step passed. On `573bc74` it ran again in a clean clone with nothing in the environment but PATH and an empty HOME: the function part, the NoC boundary and the partition's steps passed, and the top's reset-path check stopped because its script read FLOW_HOME from the environment; with the physical checks' makefile now naming FLOW_HOME itself, `make ci-top-early` passed in the same clone. Its function part (`make ci-function THREADS=4`) passed again on `c4f2f69`, with the bench case of `fdeeef6`: partition mutants 28 of 30 and 19 of 20, top 28 of 30 and 19 of 20. On `6e001c9` (the reset-entry RTL and bench) it passed whole in a clean clone with only PATH and an empty HOME, in 45 minutes beside the partition's ECO, and again on `0baff3f` in 47 minutes beside the top's sign-off checks, and on `f7cfdc8` in 53 minutes beside the top's checks and finishing, and on `a1551a4` in 47 minutes beside run 034's ECO router. `.ci/run` itself pins eight threads; it passed on `08dce54` in a clean clone with only PATH and an empty HOME, in 34 minutes with nothing beside it. `build/` holds every output and is never committed. Known misses are listed in `signoff/pending`.

Documents
---------

- `doc/spec.rst`: the specification, with the floorplan, clocking and derived sizes
- `doc/interface.rst`: ports, registers, ordering and latency, the reference for verification
- `doc/partition.rst`: the partition's units and pipeline
- `doc/physical_design.rst`: the physical design of both levels, from floorplan to hand-off views
- `doc/design_review.rst`: the review table
- `doc/verification.rst`, `doc/model.rst`, `doc/models.rst`: the bench, the reference model and
  the Murphi models
- `runs/`: the run table and a record of each run that decided something
