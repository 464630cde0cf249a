surat-qos specification
=======================

surat-qos regulates the read traffic that one edge of a chiplet accelerator's compute die sends
to remote HBM over four UCIe x16 modules at 16 GT/s. Each module has one partition
(``qos_part``), which maps AXI4 AR requests from the NoC to 16 tenants, tags them, caps each
tenant's outstanding tags and bytes, and schedules the link by deficit round-robin within the
remote die's link credits. Requests leave as 256-bit flits to the adapter, and returns come back
at 256 bits per cycle through an 8 KB buffer indexed by tag. The shared top (``surat_qos``) holds
the broker that splits each tenant's chip-wide byte cap among the modules, the configuration
decoder, the statistics store and two flop stages of the compute tiles' 512-bit broadcast ring.

The design is built in ASAP7 with OpenROAD-flow-scripts and our own Tcl hooks. The partition is
hardened once and placed four times under the top.

.. toctree::
   :maxdepth: 1

   interface
   partition
   model
   models
   verification
   design_review
   integration

Function
--------

Each module sustains one request and 32 bytes of return per cycle, so the block moves
4 x 32 bytes x 1.0 GHz = 128 GB/s. A tag covers one 64-byte read, so 128 tags fill the 8 KB return
buffer exactly. Tags bound the cross-die round trip: with a tag reuse loop of 7 cycles, 128 tags
cover a remote latency of up to about 120 cycles at one 32-byte read per cycle.

The port behaviour, registers, request kinds, ordering and latency limits are in
:doc:`interface`. The partition's units and pipeline are in :doc:`partition`.

Supported reads are 32 or 64 bytes (ARSIZE = 5, ARLEN of 0 or 1, INCR, within one 64-byte line).
Every other request is answered with SLVERR in order with its tenant's other requests, and
without a link request. ARBURST = ``2'b11`` marks a configuration packet, which enters its
partition like a read, so that its response keeps AXI ordering, and is executed by the top.

``TENANTS`` sizes the partition. It is 12, and 12 to 24 are supported with the same throughput.
The first synthesis gave 50,200, 54,900 and 66,400 cells at 12, 16 and 24 tenants, so 12 is the
count nearest the planned 23,000 cells (run 012). The queue regfile holds ``128 / TENANTS``
entries per tenant, 10 at 12 tenants.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - mode
     - drives
   * - ``lclk``
     - 1.0 GHz (16 GT/s x 16 lanes over 256 bits)
     - func
     - every register except the ring
   * - ``rclk``
     - 1.1 GHz
     - func
     - the two ring stages and their reset synchronizer
   * - ``lclk``, ``rclk``
     - 100 MHz
     - shift
     - scan shift, with ``scan_en`` = 1 and ``test_mode`` = 1

The two clocks are asynchronous, and no signal crosses between them. Setup uncertainty is 30 ps
on ``lclk`` and 33 ps on ``rclk``, and hold uncertainty 8 ps on both. Timing is signed off at
SS (0.63 V, 100 C) for setup and at FF for hold, both with 5% OCV and extracted parasitics. The
macros have typical views only and carry 10% derates.

Clock gates (``ICGx1``, test enable from ``scan_en``) sit on the wide data registers: the RX and R
data stages, the TX flit register and the ring stages. The macros' clock pins hang on the register
tree rather than a tree of their own, which halves the hold buffering on their inputs.

Resets
------

Both resets are synchronized in the top by three flops of their own clock. ``lrst_n`` then passes
through two pipeline flops to every partition, so all lclk logic enters and leaves reset in the
same cycle. The cycles at the pins are given in :doc:`interface`, Clocks and resets. All resets
behind the synchronizers are synchronous, because no ASAP7 scan flop has an asynchronous reset.
With ``test_mode`` = 1 each reset bypasses its synchronizer, so scan controls it.

A reset of one domain acts on that domain alone. The adapter, the remote die and the NoC master
are reset with the lclk domain. ``ucie{k}_rx_ready`` tells the remote die when it may grant its
initial credits, so no credit is lost in the reset pipeline.

Test and memory BIST
--------------------

Scan is full: every flop except the synchronizer stages is a scan flop (``SDFHx1``, inverted
output only, so chains invert). Chains are kept per clock domain: eight lclk chains in each
partition, two lclk and two rclk chains in the top, 36 at the pins. They are stitched by location
after placement by our own script.

``bist_start`` runs March C- on every macro of every level in parallel at lclk speed. The run
takes ``10 x 256`` operations on the statistics macros, the longest, so about 2,600 cycles. When
it starts and what an AR does to it are given in :doc:`interface`, Test.

Floorplan
---------

Partition area. The plan assumed about 6,200 flops and 17,000 other cells, 3,600 um2 of cells and
about 5,000 um2 after hold buffers, the tree and repair. The first synthesis was 2.5 times larger,
and after the timing rounds the partition synthesizes to 52,800 logic cells with 8,100 flops. At
placement the cells, taps and macros (4 x 1,556 + 2 x 281 = 6,786 um2) take about 14,500 um2, and
the tree, hold buffers and repair bring this to about 16,000 um2 (run 009). At 53% utilization
the core is 16,000 / 0.53 = 30,200 um2.

Outline. The four partitions sit in module order along the south edge, separated by plain
channels of at most 12 um, under a top strip. The strip's north half holds the 42 um statistics
macros with their halos, and its south half a ring band of 27 um, which carries 513 wires at 70%
of the M4 and M6 tracks. With partitions of width w and height h, the outline rule
``4w + 46 = 3.5 (h + 90)`` and ``w h = 30,200`` give a core of about 200 x 151 um. On the row and
site grid the partition's core is 199.638 x 151.2 um and its die 203.958 x 155.52 um. The top's
die follows from the partition's LEF: 860.544 x 246.24 um (0.212 mm2, aspect 3.495), with
channels of 11.466 um (run 011).

Partition floorplan, following the data flow:

- Return path in the west. The four 64x256 banks stand as a 2 x 2 block flush with the west edge,
  the west column mirrored, so that all their pins face a central spine of 30 um. RX pins are on
  the south edge under the spine and R pins on the north edge above it, so return data runs
  straight north.
- Request path in the east third. AR pins are on the north edge, the two 128x64 regfiles stand
  upright east of the banks with their pins facing them, and TX pins are on the south edge.
- Register, broker, statistics, test and clock pins sit in the middle of the north edge. No pin
  faces a channel.

Top strip, west to east: the NoC slice of module k above partition k, and the configuration
decoder, broker, statistics and their two macros in the middle of the north half. The ring runs
along the south half of the strip on M4 and M6, with its stage columns at about one third and two
thirds of the width, so each of the three segments is under 300 um. The input and output
segments each have 909 - 320 - 33 = 556 ps and the middle one a full period.

Layers and power
----------------

- Partitions route signals on M1 to M6. The top's signals go up to M7, and M8 and M9 carry only
  power.
- The ring and the east-west top buses stay in the top strip on M4 and M6. Over the partitions,
  M7 holds only the power via stacks from M8 down to the partitions' M6 straps.
- Partition grid: M1 and M2 rails, M5 and M6 straps, and M5 straps across the macros' M4 supply
  pins. The partition's supply pins are on M6.
- Top grid: M7 straps over the whole die, M8 and M9 straps, and bumps at a 50 um pitch over the
  whole outline, VDD and VSS alternating. The power sources for IR analysis are the bump
  footprints on M9.
- The static IR-drop limit is 3% per rail at 1.25 times the peak workload's power. It is split as
  2.25% for the top and 0.75% for a partition, since their drops add. Sign-off computes drop at
  the workload's own power, so the limits there are 1.8% and 0.6%.
- SRAM power for IR analysis is the specification's estimate: 2.4 mW for a 64x256, 1.5 mW for a
  128x64 and 0.6 mW for a 256x32.
- Vt: LVT and RVT, with SLVT only where a path needs it, and at most 25% of cells SLVT.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - input delay
     - output delay
     - clock
   * - ``noc{k}_*``
     - 400 ps
     - 400 ps
     - ``lclk``
   * - ``ucie{k}_*``
     - 550 ps
     - 500 ps
     - ``lclk``
   * - ``ring_*``
     - 320 ps
     - 320 ps
     - ``rclk``

Budgets count from the mean clock arrival at the registers. The partition's adapter pins take the
die's budgets plus 20 ps for the stub through the south margin (570 ps in, 520 ps out), and the
RX inputs 50 ps more each way for the clock offset between the levels (620 ps late, -50 ps
early). Its other pins face top registers next to the boundary and get 400 ps each way, which
leaves 600 ps for the flop and the short wire on the top side. Inside the partition, every one of these pins goes
straight to a flop or comes straight from one (:doc:`partition`, Partition boundary).
