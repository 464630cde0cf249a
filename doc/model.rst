Reference model
===============

``surat_qos_ref`` is a behavioural, cycle-based model of the whole top: four partitions, the
configuration decoder, the broker, the statistics and the ring. It has exactly the ports of
``surat_qos`` and the same ``TENANTS`` parameter, so the testbench can run against either. It is
written from :doc:`interface` and :doc:`partition` alone and is the executable form of the
interface. The testbench is debugged against it before the RTL exists, and the RTL is later
compared with it in behaviour.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``model/surat_qos_ref.sv``
     - module ``surat_qos_ref``: port bundles, reset pipelines, BIST, configuration decoder,
       register map, broker and ring
   * - ``model/qos_part_ref_pkg.sv``
     - package ``qos_part_ref_pkg`` with class ``qos_part_ref``, one partition stepped once per
       ``lclk`` cycle

The model builds with Verilator 5 (``--binary --timing``) and uses classes, queues and no DPI.
The testbench runs against it when ``QOS_DUT`` is defined as ``surat_qos_ref``.

Structure
---------

Everything in the lclk domain happens in one ``always`` block. In each cycle the block applies
the releases that fall due, updates the broker, steps the four partitions in module order and
then lets the configuration decoder execute one packet. Outputs are computed at the end of the
cycle and reach the pins on the next edge, so the pins behave as registered outputs. The ring is
a separate ``always`` block on ``rclk`` and shares no state with the rest.

A partition step does the following, in this order:

- takes the R beat if ``noc_r_ready`` is high;
- checks an RX beat against the drop rules and stores it by tag;
- lets the R stage move one beat to the R output path;
- picks one request by deficit round-robin and issues it;
- accepts an AR and queues it with its tenant;
- counts the link credit from the previous cycle and computes the next outputs.

A partition picks a read only within the share that the broker has applied. The broker sees
every partition at once, so it keeps the shares of a tenant within ``cap[t]`` without any broker
messages, and the chip-wide cap then holds as the interface states it.

What is modelled exactly
------------------------

- The three request kinds and their responses, including SLVERR beats for unsupported requests
  and one-beat configuration responses.
- The source-to-tenant map and its refusal while the source has a request queued or outstanding,
  the writing packet included. The cycle in which a request starts to count is the model's own
  (below).
- Per-tenant tag caps, applied shares, deficits and round-robin order, with the refill made in
  the pick cycle, and one pick per cycle.
- Link credits (zero after reset, granted on ``ucie{k}_rx_credit`` after ``ucie{k}_rx_ready``
  rises, at most 255) and the two configuration credits per partition.
- The flit format, the three RX drop reasons and the saturating ``drops`` count.
- Per-tenant order lists, so a tenant's responses leave in acceptance order while tenants
  interleave, also inside a 64-byte read.
- Tag reuse only after the last beat of a read has left the return buffer.
- The register map with every SLVERR case.
- The broker's shares of at least 64 bytes, the 32-cycle binding delay of a cap write, the drain
  of a lowered cap per partition and the liveness rule for moving share.
- Resets of each domain alone, BIST hold and the ring's two stages.

Cycle timing
------------

Cycles are counted at the die pins, as in the Pipeline section of :doc:`partition`. The model
reproduces that table's figures at the pins, not its internal stages.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - model
     - interface
   * - AR accepted at ``noc{k}_ar_*``
     - first cycle the request can be picked
     - 4
     -
   * - pick
     - flit at ``ucie{k}_tx_*``
     - 2
     -
   * - beat at ``ucie{k}_rx_*``, its tenant's next beat
     - the beat at ``noc{k}_r_*`` (return latency)
     - 5
     - 6
   * - last beat at ``ucie{k}_rx_*``, request waiting for a tag
     - flit with that tag at ``ucie{k}_tx_*`` (tag reuse)
     - 6
     - 7
   * - credit at ``ucie{k}_rx_credit``
     - first pick that can use it
     - 2
     -
   * - configuration packet picked
     - executed by the decoder (at the earliest)
     - 3
     -
   * - configuration packet executed
     - response ready for the R stage
     - 4
     -
   * - ``cap[t]`` write executed
     - first pick bound by the new cap and shares
     - 32
     - 32
   * - ``lrst_n`` at the pin in cycle 0, either edge
     - cycle in which ``ucie{k}_rx_ready`` changes
     - 5
     - 6
   * - ``lrst_n`` at the pin in cycle 0, rising
     - cycle in which ``noc{k}_ar_ready`` rises
     - 5
     - 7
   * - lclk logic out of reset
     - first statistics read executed
     - 256
     - 256
   * - share held with spare share elsewhere, no drain
     - share moved to the partition (at the latest)
     - 128
     - 1,000
   * - ``rrst_n`` at the pin, either edge
     - ring in or out of reset
     - 3
     -
   * - ``ring_in_*``
     - ``ring_out_*``
     - 2 ``rclk``
     -
   * - BIST accepted
     - ``bist_done``
     - 2,600
     -

Each module accepts one AR per cycle and returns one 32-byte beat per cycle in steady state, so
the peak workload reads 128 GB/s on the model.

What the model abstracts
------------------------

- No macros. The return buffer is storage per tag, with no banks, holding buffer or bypass, so
  bank conflicts never cost a cycle. The queue and tag-context regfiles are plain arrays.
- No scan and no clock gates. ``scan_out`` is driven low and ``scan_en`` and ``scan_in`` are
  ignored.
- An lclk reset reaches every output of the model in the same cycle, cycle 5 in the table above
  and cycle 2 with ``test_mode`` high. The interface's outputs change a cycle later, and its
  ``noc{k}_ar_ready`` rises two cycles later.
- BIST is a timer of 2,600 cycles, and ``bist_fail`` is always zero. It starts in the first cycle
  (cycle 0) in which ``bist_start`` is high at the pin, the lclk logic is out of reset,
  ``test_mode`` is low and no AR has been accepted since the reset, and every output falls in
  cycle 1. An AR accepted in cycle 0 is lost with the rest of the state. The interface starts
  BIST two cycles later and lets an AR in cycle 0 or 1 cancel it, so a testbench should present
  no AR in those two cycles.
- Statistics are exact 32-bit counts. The short counters, their flush and the two statistics
  macros are not modelled, so a read never lags. The clearing after a reset is a wait of 256
  cycles, in which the decoder holds a statistics read at the head of its partition's packets
  and serves the other partitions. Read flits are counted at the pick, and read beats when they
  leave the return buffer, so both are counted a few cycles before the interface counts them (on
  TX, and when the beat leaves the partition for the top's R slice).
- A request is mapped, and counts for the ``map`` refusal, from its acceptance at the pins, two
  cycles before the interface maps it. It counts until its tag is released, two cycles after its
  last beat has left the return buffer.
- The broker has no ``brk_*`` messages and no sequence bits. It sees every partition at once, so
  its shares apply in the cycle it sets them.
- The AR register slices and AR buffer are a fixed delay. ``noc{k}_ar_ready`` is low while any
  tenant queue holds ``128 / TENANTS`` requests, counted from acceptance at the pins. The RTL has
  a few more places in its slices, so its ready may fall a few requests later.
- The R path from the R stage to the pins is a queue of four beats with a fixed delay. In the
  RTL, the top's slice drives the partition's ``noc_r_ready`` pin from a flop, the partition
  registers it (``slice_ready``) and loads its R register only while that register is high, and
  the slice takes every beat shown into its main register, which drives ``noc{k}_r_*``, or one of
  three skid entries. The partition holds up to three more
  beats in skid entries of its own behind the R register, so up to seven beats can wait past the
  R stage, and a beat is picked while those skid entries, the R stage and the take register hold
  at most two. After a stall at the pins the RTL can therefore take more beats out of the buffer
  than the model before its R stage stops. The order and content of the beats are the same, and
  with the pins ready both give the return latency of the table above.
- The register bus and ``cfg_req``/``cfg_rsp`` are fixed delays. The decoder takes one packet per
  cycle from the four partitions in turn. The delay is the same for every packet, so the model
  answers a configuration packet a few cycles earlier than the RTL, and the gap differs between
  top registers, partition registers and statistics reads. A testbench should therefore not hold
  a configuration response to an exact cycle.

Choices where the notes are open
--------------------------------

- Refill. When no tenant can be picked only for want of deficit, every tenant with a read at its
  head that fits its tag cap and share gets its quantum, and the pick is made with the new
  deficits. A refill needs a free tag and a free link credit. The quantum is at least 64 bytes,
  so one addition always lets such a tenant fit.
- Deficit. A tenant's deficit is cleared in every cycle in which it has no request that the
  scheduler can see.
- Shares. After reset every partition gets ``cap[t] / 4``. Every 128 cycles the broker looks at
  each tenant. A partition that was held by its share in that period, and now has less than 128
  bytes of share above its outstanding bytes, takes the cap's free room (``cap[t]`` less the sum
  of the shares) and the share above max(64, outstanding) of every other partition. The pool is
  split between the takers in steps of 32 bytes. A tenant with a cap write pending, or with a
  lowered cap still draining, is left alone.
- Cap writes. ``cap[t]`` takes a write when the decoder executes it, and the shares follow 32
  cycles later. A lowering cuts every share above ``cap[t] / 4`` (in steps of 32 bytes, at least
  64) to that value and leaves the others. A raise adds the free room to every share in equal
  steps of 32 bytes. During a drain it adds nothing, and the free room is given out by the
  rebalances after the drain has ended. ``grant[p][t]`` always shows the share that the partition
  applies.
- Drain. A lowered cap drains while any partition holds more bytes than its share. Partitions at
  or under their share go on picking within it, and no share grows until the drain has ended.
- Register values. A write is checked as a whole 32-bit value, so a ``cap[t]`` write above
  65,535 is refused like one below 256, and ``quantum[t]`` takes 64 to 4,095.
- RX. A beat for a tag held by a configuration packet or an unsupported request is dropped as not
  outstanding. A credit beyond 255 is lost.
- Statistics. Counters 2 and 3 count only heads that the scheduler can see. A reset of the lclk
  domain, BIST included, clears every count.
- BIST. A second BIST needs an lclk reset first.
- Test mode. With ``test_mode`` high, ``lrst_n`` skips the three synchronizer flops and reaches
  the logic through the two pipeline flops, and ``rrst_n`` acts at once.
- Ring. The data stages are not reset, and ``ring_out_data`` holds its last value while
  ``ring_out_valid`` is low, in reset too. It is zero until the first word passes, where the RTL
  is unknown, so a testbench should read it only after ``ring_out_valid``. A word taken at the
  fourth ``rclk`` edge after ``rrst_n`` rises is the first that passes for certain.

Between ``lrst_n`` falling and its outputs falling the model keeps running, and it accepts an AR
as usual. The NoC master and the remote die are reset with the pin, so no testbench should drive
traffic in those cycles.
