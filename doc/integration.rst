Integration notes
=================

These notes are for the team that places ``surat_qos`` on the compute die. The ports and their
behaviour are in :doc:`interface`.

Placement on the die
--------------------

- The block sits on the die edge that faces the HBM chiplet, with its south edge against the PHY
  strip. The ``ucie{k}_*`` pins are on the south edge, each under its own partition, and run
  straight into the partition's RX and TX registers with no top register in between. The short
  stub through the PHY strip is already counted in the partition's budgets (20 ps each way).
- The NoC pins of module k are on the north edge above partition k, with ``lclk``, ``lrst_n`` and
  the test pins in the middle of the north edge. ``rclk`` and ``rrst_n`` enter on the west edge
  just above the ring's band.
- The ring enters on the west edge and leaves on the east edge, in the top strip above the
  partitions. It is two ``rclk`` stages; the stage columns sit at about one third and two thirds
  of the width.
- Signals use M1 to M7. M8 and M9 carry power only, and over the partitions M7 carries only the
  power via stacks, so a die-level route may cross the block on M8 and above only as power.

Clocks and resets
-----------------

- ``lclk`` (1.0 GHz) must come from the same source as the adapter's clock: the adapter pins have
  no synchronizer. ``rclk`` (1.1 GHz) is the ring's own clock, asynchronous to ``lclk``.
- The input and output budgets of every pin count from the mean clock arrival at the block's
  registers, not from the clock pin. The die's clock tree must deliver ``lclk`` to the block pin so
  that the block's registers see it when the adapter's registers do, less the insertion delay that
  the block's own tree adds (given in the block's Liberty view).
- Both resets are asynchronous at the pins, active low, and synchronized inside. Hold ``lrst_n``
  low for at least eight ``lclk`` cycles, and ``rrst_n`` for eight ``rclk`` cycles. The NoC master,
  the adapter and the remote die must be reset with the lclk domain.

Sizing
------

``TENANTS`` is set inside the partition and must match the top's own copy. The partition is
hardened at 12 tenants; the RTL supports 12 to 24, and changing it means building both levels
again.

Test
----

- Scan: 36 chains at ``scan_in[35:0]`` and ``scan_out[35:0]``, inverting, shifted at 100 MHz with
  ``scan_en`` = 1 and ``test_mode`` = 1. Chains 0 to 31 run through the partitions (eight each),
  32 and 33 through the top's lclk flops and 34 and 35 through its rclk flops.
- Memory BIST: raise ``bist_start`` after an lclk reset, with no AR presented since the reset and
  none until ``bist_done`` (:doc:`interface`, Test). ``bist_fail[k]`` names the failing
  partition, bit 4 the statistics macros. Reset the lclk domain again before traffic.

Hand-off views
--------------

The hand-off views are GDS, the LEF abstract, Liberty per corner (each written in a session with
that corner alone loaded, from constraints without a driving cell), the netlist, the SPEF and the
SDC per mode, for each level. ``make part-views`` writes the partition's into
``build/qos_part/views`` from its final database, and ``make top-handoff`` writes the top's into
``build/surat_qos/handoff``, with the bump map as built.
