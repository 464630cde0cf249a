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

![placed partition](doc/images/qos_part_placed.png)

The picture is `qos_part` after detailed placement (run 010): the four 64x256 banks as a 2 x 2
block around the return spine in the west, the two 128x64 regfiles east of it, and the request
path in the east third. The top after placement is in `doc/images/surat_qos_placed.png`.

Status
------

The bench figures come from the RTL with the late-beat rule of review R2, on which no level has
been placed yet. The physical figures come from the run records in `runs/`, each of which
says which netlist it placed (runs 010 and 011 placed earlier RTL of both levels). Nothing is signed off yet: no level
has been routed, and `signoff` has only been run in parts (`--only lock,design,bench,coverage,mutants` and
`--early`).

Closed:

- specification, interface, partition design, review table and reference model (`doc/`);
- two Murphi models, both passing in under five minutes (`make model`; the tag pipeline took
  163 s on four threads with the late-beat rule);
- full RTL of both levels at `TENANTS = 12`, the count nearest the planned partition size;
- the self-checking testbench: all twelve runs pass on the RTL at both levels; the reference model
  passed all twelve with the bench before the two review cases of `test=latency`;
- coverage at both levels on the RTL of `2f01245` (`signoff run --only coverage`): lines 99.84%
  and 99.74%, branches 99.67% and 99.74% at the top and the partition;
- mutants (`signoff run --only mutants`, bar 26 of 30 and 14 of 20 in control logic): 27 of 30
  and 17 of 20 at the partition, 27 of 30 and 19 of 20 at the top, both on the RTL of
  `2f01245`. The survivors are discussed in the verification note;
- throughput at 12 and 24 tenants (`make check-throughput`, RTL of `c0a865d`): 128.00 GB/s at
  both;
- the partition placed and tree-built at the slow corner within the period (run 010);
- the top placed with the partition four times (run 011); early sign-off of both levels in CI;
- the top on the partition's routed views (runs 013 to 016): placed within 31.3 ps, tree-built
  with its partitions' clock pins balanced at both corners, and globally routed with no
  overflow; early sign-off (`--early` on the globally routed database) passes placement, sdc,
  constrained and exceptions.

Open (each stands in `signoff/pending`, or below):

- the top's detailed routing, fill, GDS and whole sign-off run had not ended when run 016 was
  recorded; the register bus into the partitions misses setup by 121 ps and the partitions' RX
  pins miss hold by 12.5 ps (estimates, run 016);
- the bench built at 24 tenants (copies as `make check-throughput` makes them): eleven of twelve
  runs pass, and `test=caps` fails in its donor case, whose reads need deeper queues than 24
  tenants leave;
- our simulation checks (`scripts/sim.mk`) ran only on the partition's netlists: scan shift
  (8 chains) and BIST pass on the tree-stage netlist of earlier RTL, and the four-state reset
  check passes on the synthesized netlist now that `taken_view` has a reset (it failed on the
  tree-stage netlist). The top-level runs wait for a top netlist;
- routing, GDS, hand-off views, IR drop, flat timing, the SLVT and outline checks: not run yet on
  final databases. The physical checks that `make signoff` calls (`make check-phys`, described
  in the note Physical checks) were rehearsed only on the partition's tree database and the
  top's placement.

Targets
-------

| target | specification | measured | run |
| --- | --- | --- | --- |
| read throughput | at least 127 GB/s | 128.00 GB/s | bench `test=workload` |
| tag reuse at the pins | at most 7 cycles | 6 in order, 7 with a read's beats reversed | bench `test=latency` |
| return latency at the pins | at most 6 cycles | 5; 6 for a beat that meets a probe | bench `test=latency`; review R2 |
| lclk, partition | 1.0 GHz at SS with OCV | placed -6.7 ps, after the tree -0.3 ps (estimated wires) | run 010 |
| lclk, top | 1.0 GHz at SS with OCV | placed -31.3 ps; globally routed -84.6 ps (global route's parasitics), -120.8 ps (placement estimates), on the register bus | runs 013 to 016 |
| rclk | 1.1 GHz | ring output +18.5 ps globally routed (placement estimates) | run 016 |
| hold | FF, 8 ps uncertainty | +8.4 ps after the partition's tree; top -12.5 ps at the partitions' RX pins (placement estimates) | runs 010, 016 |
| partition utilization | 53% | 47.9% placed, 50% after the tree | run 010 |
| outline | about 3.5:1 | 860.5 x 246.2 um, 3.495 | run 011 |
| channels | at most 12 um | 11.47 um | run 011 |
| SLVT share | at most 25% | 0% | runs 010, 016 |
| partition cells | 46,000 planned, 1.5 times allowed | 52,761 logic cells | run 010 |
| top's own cells | 30,000 planned | 32,060 synthesized, 56,427 globally routed | runs 013, 016 |
| static IR drop | 3% at 1.25 times peak | partition alone 0.683% (VSS) at the workload's power, over its 0.6% share; top not run | sign-off `--only power,ir,slack` on the partition's `6_final.odb` (note Physical checks) |
| DRC, LVS, routing | clean | not run | |

Building
--------

The project needs the machine's tools where they are installed: OpenROAD-flow-scripts
(`$FLOW_HOME`, platform asap7), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog,
KLayout, Debian's `rumur` for the models, and the `signoff` command, which is the project's
sign-off: only its `SIGNOFF PASS` counts as signed off.

| command | what it does |
| --- | --- |
| `make ci` | what CI runs (`.ci/run`): lock, design, bench and mutants of both levels, the partition through global placement with its checks and early sign-off, and the top's early sign-off on its synthesized netlist |
| `make bench` | lock, design and the bench's twelve runs at both levels |
| `make model` | the two Murphi models and their deliberately broken copies (outside CI) |
| `make part-cts`, `make top-place` | the partition through the clock tree, the top through placement |
| `make signoff` | every level from RTL to GDS, then sign-off (not yet complete) |

`make ci` took 30 minutes on 15 cores from a clean checkout (about 5 minutes of partition mutants, 11 of top mutants, 17 for the partition flow with its checks, and the top's views, synthesis and early sign-off). `build/` holds every output and is never committed. Known misses are listed in `signoff/pending`.

Documents
---------

- `doc/spec.rst`: the specification, with the floorplan, clocking and derived sizes
- `doc/interface.rst`: ports, registers, ordering and latency, the reference for verification
- `doc/partition.rst`: the partition's units and pipeline
- `doc/design_review.rst`: the review table
- `doc/verification.rst`, `doc/model.rst`, `doc/models.rst`: the bench, the reference model and
  the Murphi models
- `runs/`: the run table and a record of each run that decided something
