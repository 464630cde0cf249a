Design review
=============

The plan was reviewed against the requirements before design work started, by working concrete
cases through it. A second set of cases was found later by reading the plan. Each case below held
for the plan as first written, and the plan was changed as stated. The last column names the test
or run that covers it. Runs are those of the top-level testbench (``+test=NAME``) unless stated.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The broker lowers P0's share from 512 to 256 bytes. P0 applies it two cycles later and
       issues two 64-byte reads under the old share meanwhile, reaching 320 bytes, while the broker
       acts on an older report of 192 bytes and grants P1 768 bytes: 1,088 bytes against a cap of
       1,024.
     - high
     - Each grant toggles a per-tenant sequence bit, reports echo the bit of the applied share,
       and freed headroom is re-granted only on a report with the new bit and outstanding bytes
       at or under the new share.
     - Murphi model ``share.m``; chip-wide cap checked every cycle in ``caps``
   * - 2
     - With bank ``{tag[0], beat}``, 32-byte reads use only banks 0 and 2, and the RX write and
       the R read of a stored beat meet on one single-port bank about half the time, so R loses
       cycles.
     - high
     - Bank ``{tag[1]^beat, tag[0]}`` and entry ``{tag[6:2], beat}``. Reads win conflicts, a
       two-entry holding buffer keeps the losing write, and in-order beats bypass the banks.
     - ``ooo``; ``read_gbps`` of ``workload``
   * - 3
     - One read port on the tag context, read for every arriving beat, is busy every cycle at
       peak, so a stored beat never gets its RID and the buffer fills.
     - high
     - The context is read for beats that enter the R stage only. The bypass is decided from the
       order-list heads in flops.
     - ``ooo`` with R stalls; Murphi model ``tagpipe.m``
   * - 4
     - Software polls statistics on all four modules. Configuration packets cost no link credit,
       so four a cycle reach the decoder, which takes one, and a lost packet never frees its tag.
     - high
     - Two configuration credits per partition; the request carries the tag, and the response
       waits in a slot in flops until its tag heads the tenant's order list.
     - ``config``
   * - 5
     - The remote die grants its initial credits as soon as ``lrst_n`` rises, while the partition
       is still in its reset pipeline, and the credits are lost.
     - high
     - ``ucie{k}_rx_ready`` rises only when the partition is out of reset and BIST, and the
       remote die grants credits and returns beats only while it is high.
     - ``lclk_reset``, whose remote model obeys ``ucie{k}_rx_ready``
   * - 6
     - Read A (ID 0x14) waits in tenant 3, a map write moves source 5 to tenant 7, and read B (ID
       0x14) overtakes A.
     - high
     - A map write is refused while the source has any request queued or outstanding (see case
       S3 below).
     - ``map`` under the same-ID order checker
   * - 7
     - A cap of 128 bytes split four ways gives 32-byte shares, a 64-byte read never fits, the
       queue fills, AR stalls, and the packet that would raise the cap cannot enter.
     - high
     - Shares are at least 64 bytes, a chip-wide cap below 256 bytes is refused with SLVERR, and
       the specification states that a full tenant queue stalls AR for the module.
     - ``small_caps``
   * - 8
     - ``bist_start`` rises with 100 tags outstanding, March C- overwrites returns, BIST fails on
       good macros and the queues point at zeroed entries.
     - medium
     - BIST starts only while idle after reset, holds the functional logic in reset, and needs an
       lclk reset after ``bist_done``.
     - ``bist``, on RTL and on the final netlist
   * - 9
     - Two tenants, a 32-byte quantum and 32-byte reads: every third cycle neither fits its
       deficit and the round refills without an issue, so two reads issue in three cycles.
     - medium
     - The refill happens in the pick cycle, selected by an OR of "any fits without refill".
     - ``order`` (two-tenant part); ``read_gbps``
   * - 10
     - All partitions leave reset together and send the same counter index in each frame, so all
       four updates go to one statistics macro.
     - medium
     - Partition k is pulled in slot 2k, and the macro is ``counter[1] ^ partition[0]``.
     - ``config`` statistics comparison
   * - 11
     - The statistics macros fill a 50 um strip, and the 513-bit ring band cannot pass over
       them, since M6 over a macro has at most 492 usable tracks.
     - high
     - An 80 um strip, macros in its north half and a ring band of about 27 um in its south half.
     - top global route without overflow in the strip; layout picture
   * - 12
     - A top register on the adapter ports adds a cycle each way, and tag reuse becomes 8 cycles.
     - medium
     - Adapter pins go straight to the partition's RX and TX registers.
     - ``latency`` assertions at the pins
   * - 13
     - About 6,200 flops, 3,000 to 5,000 hold buffers and tree growth give 4,200 to 5,000 um2 of
       cells, so a 20,000 um2 core misses 53% utilization.
     - medium
     - Plan the core at about 22,200 um2 and hang the macros' clock pins on the register tree.
     - first synthesis and placement of ``qos_part`` (run records)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Four tenants rotate 32-byte reads, so tenant 0 holds tags 0, 4, 8 and so on, all in bank
       0. Tag 0 returns late and bypasses, R then reads tags 4, 8 and 12 in successive cycles
       while tags 32, 36 and 40 arrive for bank 0. Two writes fill the holding buffer, and the
       third beat is lost because RX has no ready.
     - high
     - When the holding buffer is full, the R stage may not read the bank of its oldest entry in
       that cycle, so the entry retires. R may serve another tenant from another bank.
     - Murphi model ``tagpipe.m`` (overflow is an error); ``ooo`` (holding-buffer case)
   * - S2
     - Two configuration packets of tenant 2 wait behind a slow read. Their responses return
       both credits on arrival and wait in the two slots, so a third packet issues and its
       response finds no slot; its tag never completes and AR stalls.
     - high
     - A configuration credit returns when the R stage takes the response out of its slot.
     - ``config`` (packets behind a slow read)
   * - S3
     - Sources 4 and 9 map to tenant 3. A packet from source 4 moves source 9 while a read of
       source 9 is queued behind it. The write waits for that read, the read waits behind the
       packet's response, and the response waits for the write. A source that remaps itself
       hangs alone.
     - high
     - A map write never waits: it is refused with SLVERR while the source has any request
       queued or outstanding, the writing packet included.
     - ``map``
   * - S4
     - A tenant held at a 64-byte share collects deficit at every refill, and once its share is
       raised it wins every pick for thousands of cycles. Under the other reading, its unspent
       deficit blocks the refill and the link idles.
     - medium
     - The refill happens only in a cycle that picks, adds the quantum only to tenants whose head
       fits its tag cap and share, and the deficit is bounded.
     - ``caps`` (a share raised after a long hold)
   * - S5
     - The adapter pins' budgets are timed from the partition's clock pin, while the top's tree
       adds its own latency before it, so RX inputs miss hold and TX outputs lose that latency.
     - high
     - Port budgets at both levels count from the mean clock arrival at the registers, and the
       top's tree balances the partitions' clock pins early by their own insertion delay, so a
       partition's registers see the clock when the top's registers do.
     - flat timing across both levels (own script) at SS and FF
   * - S6
     - Tenants A and B return 64-byte reads as A0, B0, A1, B1. With the context read only on a
       read's first beat, A1 leaves with B's RID and releases B's bytes.
     - high
     - The tag context is read for every beat that enters the R stage, and the specification
       states that beats of different tenants may interleave.
     - ``ooo`` (interleaved returns); Murphi model ``tagpipe.m``

Review of the return side as built
----------------------------------

The return side was reworked for timing after the first two reviews: every beat now passes through
its bank, the R-stage pick goes into a take register, the holding buffer has one entry, and a
free map replaces the tag FIFO (see :doc:`partition`). The change was reviewed in the same way,
and each case was confirmed on the RTL in a directed simulation of the return-side units.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 64-byte read returns beat 1 before beat 0 while every tag is in use and a read waits for
       a tag. Beat 0 is picked from RX, beat 1 from its bank a cycle later, and the release
       follows the second beat, so the flit with the freed tag is at the TX pins 8 cycles after
       the last beat (limit 7).
     - medium
     - The tag is released from the take register, in the cycle after its last beat was read
       from its bank or the holding buffer, with tenant and cost from the take register. Reuse
       is 6 cycles in order and 7 in reverse order.
     - bench, ``test=latency``
   * - R2
     - An unsupported request's probe outranks an RX beat whose bank is barred for one more cycle
       by the holding buffer, so the beat reaches the R pins 7 cycles after RX (limit 6).
     - medium
     - An RX beat that is its tenant's next beat and loses its RX cycle to a request that reads
       no bank is picked in the next cycle ahead of every other request. If it went to the
       holding buffer, it is copied into the stage register at that pick, since the entry
       retires in the same cycle. Probes rank as any other request again, so none is starved.
     - bench, ``test=latency`` (``probe_meets_beat``: worst 6 cycles at every module, both
       levels); Murphi model ``tagpipe.m`` with a probe that may win any pick against an
       arriving beat
   * - R3
     - With no spare cycle in the tag-reuse loop, one competing pick of another tenant makes reuse
       8 cycles, and the interface note's tag-reuse row did not say "without contention", as the
       requirement does.
     - low
     - The interface note's row now states the requirement's condition: no other request is
       picked for the R stage between the beat's arrival and the release of its tag. The fix of
       R1 gives the loop its spare cycle back.
     - bench, ``test=latency``

NoC boundary registers
----------------------

Putting the partition's NoC pins behind flops changed the R handshake between the partition and
the top's slice. The case below was worked through on that change, and the last column names the
checks that ran on its RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - ``noc_r_ready`` enabled the partition's R register and skid, so the pin met logic before
       its first flop, against the rule that every partition pin other than the adapter's faces
       a flop on both sides. Once the partition registers the ready, it acts on a stall at the
       die pins two cycles after the stall starts, and a slice that counts only its own ready
       flop takes one beat more than it holds. A stream stalls at the pins in cycle 5, the beats
       of cycles 5 to 7 fill three skid entries, and a fourth arrives in cycle 8.
     - high
     - ``noc_r_ready`` goes straight into ``slice_ready``, the R register is loaded only while it
       is high, and the slice takes every beat shown. The slice has a main register and three
       skid entries, and raises ready while the beats it will hold and its last two readies come
       to at most three. The partition keeps three skid entries behind its R register and picks
       only while they, the R stage and the take register hold at most two beats.
     - bench at both levels (all twelve runs pass, return latency worst 5 cycles and 6 with a
       probe, tag reuse worst 7, ``read_gbps`` 128.00) with the skid overflow assertions of
       ``qos_rout`` and ``sq_noc_slice`` compiled in; in a copy of the RTL with either bound
       loosened by one, its assertion stops ``ooo`` and seven or eight other runs at the top;
       Murphi models ``tagpipe.m`` and ``slice.m`` and their broken copies
       (``tagpipe_skid_room_short``, ``slice_room_short``, ``slice_one_ready``,
       ``slice_unready_load``); ``make check-noc-boundary``
