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

Nothing is signed off yet. Both levels have been taken to GDS and through a whole sign-off run:
the partition in run 018 (built from commit `108f00a`, signed off from a checkout of it) and the
top in run 019 (commit `647702e`, the top of `9d823ed` with its clock and repair changes, on run
018's views), each recorded in `runs/`. Their RTL is that of `4a2388d`: input registers on the
partition's register bus, configuration response and broker grant pins. The stages ran from
copies of those commits, one level after the other; `make signoff` has not yet been run in one
go from a clean checkout.

Main has moved on since, and no level has been built from its RTL, so main is not frozen:

- the NoC pins got their boundary registers (an AR input register, a registered R ready in the
  partition, and three R skid entries in the top's slice; `make check-noc-boundary` passes on all
  thirteen NoC pins);
- the adapter RX pins load their flops in every cycle, with the drop check's tag decoded behind a
  copy of its own, which takes the tag pins' setup requirement from 142.0 to 30.8 ps at SS in a
  synthesis-level view of `qos_rx` (`make rx-timing`);
- the partitions' checks wait for a first reset, and `u_cfg.answer_source` keeps its coding
  through synthesis, after run 019's gatesim and rtl checks;
- the flow gained a second slew repair at global routing with setup and hold repair after it, an
  ECO with estimated parasitics for its new nets and the dont-use list, and top stages that go by
  content, not file dates. The new global-route hook, run again on a globally routed partition
  of main's RTL before the RX change, read +5.1 ps setup, +15.0 ps hold and no slew violation in
  its estimate; no partition has been routed with it.

Closed:

- specification, interface, partition design, physical design note, review table and
  reference model (`doc/`);
- Murphi models of the share protocol, the tag pipeline and the top's R slice, all passing with
  their sixteen broken copies failing (`make model`: 109 s, 242 s and under a second on four
  threads, on main's RTL);
- full RTL of both levels at `TENANTS = 12`, the count nearest the planned partition size;
- the self-checking testbench: all twelve runs pass at both levels on main's RTL, and on the RTL
  and the synthesized and final netlists of run 018 (sign-off's bench and gatesim);
- coverage (`signoff run --only coverage`): lines 99.75% and branches 99.75% at the partition
  (run 018), 99.84% and 99.68% at the top (main's RTL before the reset-wait change);
- mutants (`signoff run --only mutants`, bar 26 of 30 and 14 of 20 in control logic): 28 of 30
  and 18 of 20 at the partition, 28 of 30 and 19 of 20 at the top, on main's RTL and bench;
  the top's whole run 019 passes mutants too. The survivors are discussed in the verification
  note;
- throughput at 12 and 24 tenants (`make check-throughput`): 128.00 GB/s at both;
- the partition to GDS with the ECO (run 018): no overflow, no router marker, and sign-off's
  drc, lvs, routing, equiv, grid, crossings, IR (0.449% against its 0.6% share), structure,
  power, bench, gatesim, coverage and mutants pass; its figures stand in `runs/signoff.csv`;
- the top to GDS (run 019): no overflow, the router's markers from 25,217 to 0, and 18 of
  sign-off's checks pass (lock, size, placement, equiv, design, grid, bench, coverage,
  parasitics, corners, macros, power, routing, exceptions, constrained, sdc, mutants, goals); structure, crossings and
  gatesim pass with the configuration entries and the partitions' reset wait added after the
  whole run (`--only` on `f177de2`, gatesim 24 of 24);
- our checks on the final databases of runs 018 and 019: scan shift through the partition's
  eight chains (1,095 cycles) and through all 36 at the top (3,325 cycles), memory BIST at both
  levels (a clean run, and
  the injected faults found), the four-state reset check at both levels, no SLVT cell, and the
  outline (51.35% utilization, 860.5 x 246.2 um at 3.495, channels of 11.466 um).

Open (each stands in `signoff/pending`):

- the partition's last misses (run 018): setup -2.7 ps at SS on two endpoints behind an adapter
  pin, slew up to 460 ps (limit 320) at 27 pins behind BUFx2 fanout buffers, and one load on a
  cell that the ECO placed without the dont-use list;
- the top's misses (run 019): setup -48.2 ps in the broker, hold -46.5 ps at FF on the RX pins
  and -81.4 ps in shift mode on the reset pin, slew at 645 pins in `u_cfg`, 1,300 adapter ports
  without a buffer, port skew 185 ps on the slices' gated branches, IR 3.65% and 4.05% against
  1.8%, drc (142,075 V6 spacing markers in the grid's via arrays, and M4 markers near u_part3),
  lvs (the partition's GDS not as its library), and rtl, whose cause is mended in main's RTL and
  not yet built;
- the partitions' RX pins at the top: the window for the partition pin's clock arrival is a few
  ps wide at SS on run 018's views, and no clock structure tried closes it;
- flat timing across the levels (setup -50.4 ps at SS, hold -41.4 ps at FF in func and -66.2 ps
  at SS in shift, all the top's own misses) and the IR sum;
- the bench built at 24 tenants: eleven of twelve runs pass, and `test=caps` fails in its donor
  case, whose reads need deeper queues than 24 tenants leave;
- no sign-off mode times `scan_en` switching, and the top's flow-only reset exceptions have no
  proof or assertion;
- RTL freeze: not declared.

Targets
-------

| target | specification | measured | run |
| --- | --- | --- | --- |
| read throughput | at least 127 GB/s | 128.00 GB/s | bench `test=workload`, sign-off run 018 |
| tag reuse at the pins | at most 7 cycles | 6 in order, 7 with a read's beats reversed | bench `test=latency` |
| return latency at the pins | at most 6 cycles | 5; 6 for a beat that meets a probe | bench `test=latency`; review R2 |
| lclk, partition | 1.0 GHz at SS with OCV | routed -2.7 ps (2 endpoints), extracted | run 018 |
| lclk, top | 1.0 GHz at SS with OCV | routed -48.2 ps (153 endpoints, broker), extracted | run 019 |
| rclk | 1.1 GHz | routed -12.0 ps at a ring output, extracted | run 019 |
| hold | FF, 8 ps uncertainty | partition +8.8 ps; top -46.5 ps at the partitions' RX pins, both routed | runs 018, 019 |
| partition utilization | 53% | 51.4% routed | run 018 |
| outline | about 3.5:1 | 860.5 x 246.2 um, 3.495 | run 019 (`make check-outline`) |
| channels | at most 12 um | 11.466 um | run 019 (`make check-outline`) |
| SLVT share | at most 25% | 0% at both levels and flat | runs 018, 019 (`make check-slvt`) |
| partition cells | 46,000 planned, 1.5 times allowed | 57,599 synthesized, 66,482 placed | run 018 |
| top's own cells | 30,000 planned | 49,495 placed and routed | run 019 |
| static IR drop | 3% at 1.25 times peak | partition 0.449% at 62.9 mW (share 0.6%); top 3.65% VDD and 4.05% VSS (share 1.8%) | runs 018, 019 |
| DRC, LVS, routing | clean | partition clean; top routing clean, 142,075 V6 and 28,298 M4 DRC markers, LVS not traced | runs 018, 019 |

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

`make ci` took 27 minutes from a clean clone of `7ad7ae9`, on 15 cores shared with a top route and two other jobs (partition mutants 3.4 minutes, top mutants 9.0). `build/` holds every output and is never committed. Known misses are listed in `signoff/pending`.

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
