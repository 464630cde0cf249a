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

The picture is `qos_part` after detailed routing and the ECO (run 018), M2 to M6 drawn: the four
64x256 banks as a 2 x 2 block around the return spine in the west, the two 128x64 regfiles east
of it, the M5 and M6 supply straps across the whole block, and the request path in the east
third. The placed partition is in `doc/images/qos_part_placed.png`, and the routed top of run
019 in `doc/images/surat_qos_routed.png`.

Status
------

Nothing is signed off yet. The figures below come from the runs recorded in `runs/` up to run
024, on main at `8ae0608` and the commits after it that touch only records and documents.

The first full pass of both levels from one checkout is under way: the partition (run 023) and
the top (run 024) were built from an empty build folder on the checkout of `4773f54`, with the
same targets that `make signoff` runs. The partition went to GDS and through a whole sign-off
run; the top reached detailed routing, whose end, the GDS and the top's sign-off run are not
recorded yet. `make signoff` itself has not been run in one go.

The partition has been built three times from main's RTL: run 020 from `2227202`, and runs 021
and 023 from the partition files of `7884834` (each SRAM on a clock buffer of its own, the
ECO's setup margin at 30 ps, the RX budgets widened by 50 ps each way). Run 023, from an empty
build folder, repeated run 021 at every stage read, and passed 26 of sign-off's checks with
slack (-24.9 ps at SS on 12 RX pins) and clocks (67.9 ps of clock slew at TT on three flops)
open. The routed block reads -8.8 ps before the ECO, whose whole-block reroute lost 40 ps of
its repair; an ECO that kept the untouched wires met 2.3 million router markers (run 023).

The top of main's RTL (run 024) went through placement, the tree stage and global routing with
no overflow, setup -28.8 ps and hold +20.0 ps at the global route's estimate. On the
partition's final views the tree stage found clock arrivals for all four partitions' RX pins
that leave setup and hold positive (+10.1 ps and more), where the global-route views of run 022
had left -3.7 to -16.6 ps; the stage's hold repair stopped at -72.5 ps on a scan path into the
slice's gated R branch, and the delay buffers in front of the endpoints left took it to
-13.9 ps. Run 019 (RTL of `4a2388d`) is the last top taken to GDS and through sign-off.

Closed:

- specification, interface, partition design, physical design note, review table and
  reference model (`doc/`);
- Murphi models of the share protocol, the tag pipeline and the top's R slice, all passing with
  their sixteen broken copies failing (`make model`: 109 s, 242 s and under a second on four
  threads, on main's RTL);
- full RTL of both levels at `TENANTS = 12`, the count nearest the planned partition size;
- the self-checking testbench: all twelve runs pass at both levels on main's RTL (CI), and on the
  RTL and the synthesized and final netlists of run 020 (sign-off's bench and gatesim, 24 of 24);
- coverage, now in CI at sign-off's bar of 90%: lines 99.76% and branches 99.75% at the
  partition, 99.85% and 99.68% at the top, on main's RTL (`make ci` on `9c4f82f`);
- mutants (bar 26 of 30 and 14 of 20 in control logic): 28 of 30 and 18 of 20 at the
  partition, 28 of 30 and 19 of 20 at the top, on main's RTL (`make ci` on `9c4f82f`, and the
  partition's run 020). The survivors are discussed in the verification note;
- throughput at 12 and 24 tenants (`make check-throughput`): 128.00 GB/s at both, and all
  twelve runs of the bench built at 24 tenants pass;
- the partition to GDS on main's RTL (run 020): no overflow, no router marker, and 24 of
  sign-off's checks pass, among them drc, lvs (0 of 68,679 nets open), routing, equiv, grid,
  crossings, IR (0.401% VDD, 0.357% VSS against its 0.6% share), electrical (worst slew 267 ps),
  structure, power (62.95 mW), bench, gatesim, coverage and mutants;
- the reset pins' flow-only multicycle: `make check-reset-paths` (in CI) shows on the
  synthesized top that in func mode each reset pin reaches its synchronizer's first stage alone;
- our checks on the final databases of runs 018 and 019: scan shift through the partition's
  eight chains (1,095 cycles) and through all 36 at the top (3,325 cycles), memory BIST at both
  levels (a clean run, and the injected faults found), the four-state reset check at both
  levels, no SLVT cell, and the outline (51.35% utilization, 860.5 x 246.2 um at 3.495,
  channels of 11.466 um); on run 023's final partition netlist, the partition's scan shift
  (8 chains, 1,101 cycles), BIST (clean, and a stuck cell in a bank or a regfile found) and
  four-state reset check pass. The top's checks wait for run 024's final netlist.

Open (each stands in `signoff/pending`):

- the partition: setup -24.9 ps at SS on 12 RX pins under the wider budgets (runs 021 and 023;
  -7.0 ps into an SRAM's data pins without them, run 020), an ECO whose reroute loses 22 to
  40 ps of its repair, and clock slew of 67.9 ps at TT (limit 60) on three flops of `retbuf`,
  whose leaf buffer drives nine flops from the side of a 19 x 22 um box (runs 021 and 023);
- the top: no top of main's RTL to GDS yet (run 024 was in detailed routing, 168 markers after
  its fifteenth pass, when this was written; global route setup -28.8 ps); run 019's misses (broker setup -48.2 ps, RX hold
  -46.5 ps, reset hold in shift mode, `u_cfg` slew, port skew 185 ps, IR 3.65% and 4.05%
  against 1.8%, drc, lvs and rtl) stand until the next top build, for which the flow now has a
  port band with port and hold buffers, a second slew repair at global routing, balanced port
  register branches, a denser grid and the partition's GDS drawn in after the merge;
- the partitions' RX pins at the top: positive at the tree stage of run 024 on the final
  views, not yet confirmed on a routed top;
- at the top's tree stage, setup repair stops at -92.7 ps on a slice's clock gate enable, and
  hold repair at -72.5 ps on a scan path into the slice's gated R branch, which the delay
  buffers in front of the endpoints left take to -13.9 ps (run 024); the port register step
  balances the gated branches at SS only (run 022);
- flat timing across the levels and the IR sum, which wait for a top of main's RTL;
- no sign-off mode times `scan_en` switching;
- RTL freeze: not declared, because no top of main's RTL has been through its sign-off runs.

Targets
-------

| target | specification | measured | run |
| --- | --- | --- | --- |
| read throughput | at least 127 GB/s | 128.00 GB/s | bench `test=workload`, sign-off run 020 |
| tag reuse at the pins | at most 7 cycles | 6 in order, 7 with a read's beats reversed | bench `test=latency` |
| return latency at the pins | at most 6 cycles | 5; 6 for a beat that meets a probe | bench `test=latency`; review R2 |
| lclk, partition | 1.0 GHz at SS with OCV | routed -7.0 ps (13 endpoints); -24.9 ps (12 RX pins) with the wider RX budgets, extracted | runs 020, 021 |
| lclk, top | 1.0 GHz at SS with OCV | routed -48.2 ps (153 endpoints, broker), extracted | run 019 |
| rclk | 1.1 GHz | routed -12.0 ps at a ring output, extracted | run 019 |
| hold | FF, 8 ps uncertainty | partition +5.7 ps and +3.3 ps; top -46.5 ps at the partitions' RX pins, all routed | runs 020, 021, 019 |
| partition utilization | 53% | 51.6% routed (cells and macros over the core) | run 020 |
| outline | about 3.5:1 | 860.5 x 246.2 um, 3.495 | run 019 (`make check-outline`) |
| channels | at most 12 um | 11.466 um | run 019 (`make check-outline`) |
| SLVT share | at most 25% | 0% at both levels and flat | runs 018, 019 (`make check-slvt`) |
| partition cells | 46,000 planned, 1.5 times allowed | 58,780 synthesized; 53,290 routed, buffers and ties aside (sign-off's size check) | run 020 |
| top's own cells | 30,000 planned | 49,495 placed and routed | run 019 |
| static IR drop | 3% at 1.25 times peak | partition 0.401% VDD and 0.357% VSS at 62.95 mW (share 0.6%); top 3.65% VDD and 4.05% VSS (share 1.8%) | runs 020, 019 |
| DRC, LVS, routing | clean | partition clean; top routing clean, 142,075 V6 and 28,298 M4 DRC markers, LVS not traced | runs 020, 019 |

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
| `make signoff` | every level from RTL to GDS, then sign-off and our checks on the final databases |

`make ci` took 28 minutes from a clean clone of `9c4f82f` with an empty HOME, on 15 cores shared with a partition route and a top trial (the function checks took 4.0 minutes at the partition and 9.3 at the top). `build/` holds every output and is never committed. Known misses are listed in `signoff/pending`.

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
