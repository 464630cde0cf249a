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

The picture is `qos_part` after detailed placement (run 008): the four 64x256 banks as a 2 x 2
block around the return spine in the west, the two 128x64 regfiles east of it, and the request
path in the east third. The top after placement is in `doc/images/surat_qos_placed.png`.

Status
------

FIGURES_STATUS

Targets
-------

TARGET_TABLE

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

`build/` holds every output and is never committed. Known misses are listed in `signoff/pending`
and `tb/pending`.

Documents
---------

- `doc/spec.rst`: the specification, with the floorplan, clocking and derived sizes
- `doc/interface.rst`: ports, registers, ordering and latency, the reference for verification
- `doc/partition.rst`: the partition's units and pipeline
- `doc/design_review.rst`: the review table
- `doc/verification.rst`, `doc/model.rst`, `doc/models.rst`: the bench, the reference model and
  the Murphi models
- `runs/`: the run table and a record of each run that decided something
