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

The picture is `qos_part` after detailed routing (run 017), M2 to M6 drawn: the four 64x256 banks
as a 2 x 2 block around the return spine in the west, the two 128x64 regfiles east of it, the
M5 and M6 supply straps across the whole block, and the request path in the east third. The
placed partition is in `doc/images/qos_part_placed.png` and the placed top in
`doc/images/surat_qos_placed.png`.

Status
------

Nothing is signed off yet. The RTL of the physical figures below is that of commit `2af208a`
(the late-beat rule of review R2 and the `taken_view` reset), except where a row names earlier
RTL. Commits `552ffdc` to `4a2388d` then put input registers at the partition's register bus,
configuration response and broker grant pins, as the plan asks of every partition-only port.
The NoC pins followed: an AR input register and a registered R ready in the partition, and two
more R skid entries in the top's NoC slice (`make check-noc-boundary` passes on all thirteen NoC
pins). Both benches pass on that RTL with the same return latency, tag reuse and throughput, and
no level has been built from it yet. The partition's physical figures come from run 017, the
top's from runs 013 to 016, each in `runs/`. Sign-off ran whole on the partition (`SIGNOFF FAIL`,
23 checks passed); the top has not been run whole yet.

Closed:

- specification, interface, partition design, review table and reference model (`doc/`);
- two Murphi models, both passing in under five minutes (`make model`; the tag pipeline took
  163 s on four threads with the late-beat rule);
- full RTL of both levels at `TENANTS = 12`, the count nearest the planned partition size;
- the self-checking testbench: all twelve runs pass on the RTL at both levels, on the RTL and on
  the partition's synthesized and final netlists (sign-off's bench and gatesim, run 017);
- coverage at both levels (`signoff run --only coverage`, RTL of `2f01245`, same as `2af208a`):
  lines 99.84% and 99.74%, branches 99.67% and 99.74% at the top and the partition;
- mutants (`signoff run --only mutants`, bar 26 of 30 and 14 of 20 in control logic): 27 of 30
  and 17 of 20 at the partition, 27 of 30 and 19 of 20 at the top. The survivors are discussed
  in the verification note;
- throughput at 12 and 24 tenants (`make check-throughput`, RTL of `c0a865d`): 128.00 GB/s at
  both;
- the partition routed to GDS (run 017): no overflow and no router marker, and sign-off's drc,
  lvs, routing, equiv, grid, crossings, IR (0.355% against its 0.6% share), structure, power,
  bench, gatesim and coverage pass;
- on the partition's final netlist of run 017: scan shift through all eight chains, memory BIST
  (a clean run and one fault in a bank and in a regfile found) and the four-state reset check
  (`make -f scripts/sim.mk check-scan-part check-bist-part check-reset-x-part`);
- the top on the partition's routed views (runs 013 to 016): placed within 31.3 ps, tree-built
  with its partitions' clock pins balanced at both corners, and globally routed with no
  overflow.

Open (each stands in `signoff/pending`):

- the partition's last misses (run 017): setup -7.5 ps at SS on five endpoints, hold -0.3 ps at
  FF on one input, and slew up to 416 ps (limit 320) behind placement buffers with up to 83
  loads. The ECO that repairs the timing was killed for memory; the flow now limits fanout to
  32 at global routing and repairs slew in the ECO, and that run has not been routed;
- the partition's row in `runs/signoff.csv` (sign-off's record check);
- the top's detailed routing, fill, GDS and whole sign-off; the register bus into the partitions
  missed setup by 121 ps on RTL that did not register it at the partition's pins, and the
  partitions' RX pins miss hold by 12.5 ps (estimates, run 016);
- the bench built at 24 tenants (copies as `make check-throughput` makes them): eleven of twelve
  runs pass, and `test=caps` fails in its donor case, whose reads need deeper queues than 24
  tenants leave;
- our checks on the top's final database: scan, BIST, flat timing, SLVT, outline and the IR
  sum (`make check-sim check-phys`), rehearsed only on earlier databases;
- RTL freeze: not declared.

Targets
-------

| target | specification | measured | run |
| --- | --- | --- | --- |
| read throughput | at least 127 GB/s | 128.00 GB/s | bench `test=workload`, sign-off run 017 |
| tag reuse at the pins | at most 7 cycles | 6 in order, 7 with a read's beats reversed | bench `test=latency` |
| return latency at the pins | at most 6 cycles | 5; 6 for a beat that meets a probe | bench `test=latency`; review R2 |
| lclk, partition | 1.0 GHz at SS with OCV | routed -7.5 ps (5 endpoints), extracted | run 017 |
| lclk, top | 1.0 GHz at SS with OCV | placed -31.3 ps; globally routed -120.8 ps (placement estimates) on the register bus | runs 013 to 016 |
| rclk | 1.1 GHz | ring output +18.5 ps globally routed (placement estimates) | run 016 |
| hold | FF, 8 ps uncertainty | partition -0.3 ps routed; top -12.5 ps at the partitions' RX pins (placement estimates) | runs 017, 016 |
| partition utilization | 53% | 51.3% routed | run 017 |
| outline | about 3.5:1 | 860.5 x 246.2 um, 3.495 | run 011 |
| channels | at most 12 um | 11.47 um | run 011 |
| SLVT share | at most 25% | 0% | runs 010, 016 |
| partition cells | 46,000 planned, 1.5 times allowed | 57,307 synthesized, 66,835 placed | run 017 |
| top's own cells | 30,000 planned | 32,060 synthesized, 56,427 globally routed | runs 013, 016 |
| static IR drop | 3% at 1.25 times peak | partition alone 0.355% (VSS) at 63.2 mW, inside its 0.6% share; top not run | run 017 |
| DRC, LVS, routing | clean | partition clean (drc, lvs, routing); top not run | run 017 |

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
| `make check-noc-boundary` | the partition's NoC pins meet flops and nothing else in the elaborated RTL |
| `make part-finish`, `make part-views` | the partition to GDS, and its hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make top-place` | the top through placement |
| `make signoff` | every level from RTL to GDS, then sign-off (not yet complete) |

`make ci` took 29 minutes from a clean clone of `15f6b48`, on 15 cores shared with two flow runs (partition mutants 4.3 minutes, top mutants 8.7). `build/` holds every output and is never committed. Known misses are listed in `signoff/pending`.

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
