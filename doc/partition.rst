Partition design
================

``qos_part`` serves one UCIe x16 module. It accepts one AR per cycle from the top's NoC slice,
queues it by tenant, picks one request per cycle by deficit round-robin, sends reads as flits to
the adapter, and returns 32 bytes per cycle on R. This note gives the units, the pipeline and the
signals between the units. Port and register behaviour is in the interface note.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``qos_ar_in``
     - AR input register and two-entry buffer (ready from a flop), legality check,
       source-to-tenant map, per-source request counts, enqueue
   * - ``qos_queue``
     - per-tenant FIFOs in the queue regfile (``128 / TENANTS`` entries each), head and tail
       pointers, cost and kind of every entry in flops
   * - ``qos_sched``
     - deficit round-robin pick, per-tenant tag and byte counters against the caps, link and
       configuration credit counters
   * - ``qos_tx``
     - TX flit register and ``cfg_req`` register, loaded from the queue head one cycle after the
       pick; tag context write and order-list append
   * - ``qos_tags``
     - free-tag map, tag-context regfile, per-tenant order lists (next-tag links in flops, with
       the first three entries of each list in flops)
   * - ``qos_rx``
     - RX input register, drop check, link credit return
   * - ``qos_retbuf``
     - four 64x256 banks, present bits, one-entry write-holding buffer
   * - ``qos_rout``
     - R stage: head-of-tenant selection into a take register, context read, configuration
       response register and slots, unsupported-request beats, R output register and skid, tag
       and byte release
   * - ``qos_regs``
     - register bus slave behind its own input register
   * - ``qos_stat``
     - four 10-bit counters per tenant and their flush on ``stat_pull``
   * - ``qos_share``
     - grant input register, applied shares, sequence bits and reports to the broker
   * - ``qos_bist``
     - March C- over the macros of its level
   * - wrappers
     - ``qos_ram_64x256``, ``qos_rf_128x64``, ``qos_ram_256x32``, ``qos_icg``, ``qos_sync``

The partition has one internal reset, ``rst``, a flop loaded from the ``lrst_n`` port (active high
inside), and held high while BIST runs or has finished.

Pipeline
--------

Cycle 0 is the cycle in which a beat or a request is at the die pin. The adapter ports go straight
to the partition's RX and TX registers.

.. list-table::
   :header-rows: 1

   * - cycle
     - tag reuse (limit 7)
     - return latency (limit 6)
   * - 0
     - last beat at ``ucie_rx_*``
     - beat at ``ucie_rx_*``
   * - 1
     - RX register; bank write; R-stage pick from the order-list heads into the take register
     - RX register; bank write (or holding buffer); pick into the take register
   * - 2
     - bank and context reads from the take register
     - bank or holding-buffer read, context read
   * - 3
     - tag freed in the free map and released from the counters, with tenant and bytes from the
       take register
     - R stage with RID
   * - 4
     - pick with the freed tag; queue head read
     - R register
   * - 5
     - flit assembled into the TX register
     - top R slice, at ``noc_r_*`` pins
   * - 6
     - flit at ``ucie_tx_*``
     -

Measured at the pins, tag reuse is 6 cycles against a limit of 7, and return latency 5 against 6.
When a 64-byte read returns beat 1 before beat 0, beat 1 is picked from its bank in the cycle
after beat 0, so its tag is released a cycle later and reuse is 7. Each loop has one cycle to
spare without contention, so a register added on either path must be paid for elsewhere in the
same loop.

A request accepted at the top's AR pins in cycle 0 is in the top slice in cycle 1, in the
partition's AR input register in cycle 2, and enqueued in cycle 3. It can be picked in cycle 4.
A request that finds the AR buffer's slots occupied, or its queue full, waits in a slot instead.

Partition boundary
------------------

Every partition pin other than the adapter's faces a register in the top, so a path across the
boundary must start or end at a flop on the partition side as well. Each input pin of the NoC
channels, the register bus, the configuration responses, the broker's grants, ``stat_pull``,
``test_mode`` and ``bist_start`` goes straight to the D pin of a flop, and each output pin of
these interfaces leaves a flop. Outside the NoC pins a synchronous reset may stand in front of the
flop. The NoC pins meet flops alone, which ``make check-noc-boundary`` shows on the elaborated
RTL. The wire across the top then has a cycle of its own with no logic at either end.

Three interfaces have an input register that does nothing but hold the pins for a cycle. Each adds
one cycle to its interface:

.. list-table::
   :header-rows: 1

   * - pins
     - input register
     - unit
     - timing at the partition pins
   * - ``reg_req_*``
     - ``bus_valid``, ``bus_write``, ``bus_addr``, ``bus_wdata``
     - ``qos_regs``
     - ``reg_rsp_*`` three cycles after ``reg_req_valid``; the decode and ``map_busy`` start from
       the input register
   * - ``cfg_rsp_*``
     - ``rsp_valid``, ``rsp_tag``, ``rsp_err``, ``rsp_rdata``
     - ``qos_rout``
     - the response is in its slot two cycles after ``cfg_rsp_valid``
   * - ``brk_grant_*``
     - ``input_valid``, ``input_tenant``, ``input_share``, ``input_seq``
     - ``qos_share``
     - the granted share binds the pick two cycles after ``brk_grant_valid``

``sq_cfg`` waits for ``reg_rsp_valid`` and the broker for the echoed sequence bit, so neither
depends on these delays. The configuration credits cover the response register as well as the
slots, because a credit comes back only when a response leaves its slot.

The NoC input registers add no cycle at the die pins. They are described below.

AR input register
~~~~~~~~~~~~~~~~~

``noc_ar_valid`` and the request fields load ``in_valid`` and ``in_request`` in every cycle, and
``in_ready`` keeps the ``noc_ar_ready`` that was shown with them, so the partition sees a transfer
one cycle after it happened at its pins. A request in the input register goes straight into the
enqueue stage when both slots are empty and its queue has room, and is written into a slot
otherwise. A read can therefore be picked 4 cycles after its AR at the die pins.

``noc_ar_ready`` for the next cycle is formed before the transfer of this cycle is known, so each
cycle in which ready is shown counts as a transfer. Ready is raised when the slots will be empty in
the next cycle, or will hold one request while ready is low in this cycle. The slots then take the
transfers of this cycle and the next even when no request leaves, so two slots are enough.
Requests that go straight on never occupy a slot, so one AR per cycle needs no more.

The per-source count rises in the cycle after the request reaches the input register, two cycles
after the transfer at the partition's pins. A map write looks up the counts a cycle early and
also compares its source with the request in the input register in its own cycle, because that
request may be looked up under the old tenant in the same cycle.

A BIST start is asked for in one cycle, which holds ``noc_ar_ready`` low from the next cycle, and
is taken in the next cycle only if no AR has reached the input register by then.

R output and the top's slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``noc_r_ready`` goes straight into ``slice_ready``, so the R handshake between the partition and
the top's NoC slice is not AXI. The partition loads its R register only while ``slice_ready`` is
high, and the slice takes every beat that is shown with ``noc_r_valid`` high. A beat reaches the
slice two cycles after the ready that allowed it. AXI rules hold at the die pins, where the slice's
main register waits for ``noc{k}_r_ready``.

The slice holds a main register and three skid entries. When a stall at the die pins starts in
cycle n, the slice's ready is low from n+1, ``slice_ready`` from n+2, and the partition's R
register is empty from n+3. The beats that arrive in n, n+1 and n+2 take the three skid entries
while the main register keeps its beat. The slice raises ready when the beats it will hold in the
next cycle, with one for each of its last two readies, come to at most three. With the die pins
ready it holds one beat in its main register and two are on their way, so ready stays high and one
beat per cycle passes.

On the partition side the R register passes every beat on and holds none. Three skid entries catch
the beats in the take register, the R stage and the cycle's pick while ``slice_ready`` is low, and
a beat is picked only while they have room. The R register and the slice's main register are the
last two stages before the die pins, as in the pipeline table, so these buffers add no cycle to
the return latency.

Adapter RX register
~~~~~~~~~~~~~~~~~~~

The adapter pins reach the partition over bare stubs, so no top cell can mend the time that an RX
pin asks of the partition. Every RX pin therefore goes to flops with no enable or reset in front
of them:

- ``ucie_rx_data`` loads ``rx_data`` through its clock gate, whose enable is ``ucie_rx_valid``;
- ``ucie_rx_tag`` loads ``rx_tag`` and, on the gated clock, ``check_tag``, the drop check's own
  copy;
- ``ucie_rx_valid``, ``ucie_rx_beat``, ``ucie_rx_err`` and ``ucie_rx_credit`` load plain flops.

``rx_valid`` and ``crd_ret`` are the valid and credit flops ANDed with ``rx_live``, which holds
the ``rx_open`` of the cycle in which the beat or credit was at the pins, so a beat or a credit
that arrives in reset or BIST is still dropped. Every reader of ``rx_tag``, ``rx_beat``,
``rx_err`` and ``rx_data`` qualifies it in the same cycle. ``qos_tags`` and ``qos_retbuf`` use
them only under ``rx_accept``, and ``qos_rout`` uses them in its bypass match and its bank bar
only under ``rx_valid``. The error index and value in ``qos_retbuf`` load in every cycle and are
written one cycle later under the delayed ``rx_accept``. No reader needs a value kept from an
earlier beat, so the argument rests on the RTL alone and no assertion is needed.

``ucie_rx_valid`` is the one RX pin that meets more than flops, because the clock gate of
``rx_data`` and ``check_tag`` must see it in the beat's own cycle. Note that in a built tree the
gate is clocked earlier than the flops behind it, so this pin asks the gate's setup time plus that
difference.

The drop check looks the tag up in two steps. The high tag bits pick one of eight entries for each
value of the low bits, and the low bits then pick one of the sixteen results. The low decoder runs
beside the first step, so only the high decoder is on the path to ``rx_accept``. Earlier RTL took
the tag one-hot from flops loaded through a decoder at the pins (``tag_high`` and ``tag_low``),
and that decoder made ``ucie_rx_tag[1]`` into ``rx/tag_low[13]`` the partition's worst path in
run 018.

The table gives what the RX pins ask of ``qos_rx`` alone (``make rx-timing``): abc maps the unit
to the RVT cells at the typical corner, and OpenSTA times the netlist with an ideal clock, no wires
and the tag and buffer state at time zero. The figures compare the two forms of the unit and are
not the partition's budget. The earlier form is the ``rtl/qos_rx.v`` of ``fa36653``, saved by
``git show`` and given to ``scripts/rx_timing/run.sh`` as its first argument, and the present form
is the one described here.

.. list-table::
   :header-rows: 1

   * - port
     - setup at SS, ``fa36653``
     - setup at SS, now
     - hold at FF, ``fa36653``
     - hold at FF, now
   * - ``ucie_rx_valid``
     - 197.7 ps (``tag_low`` enable)
     - 61.6 ps (clock gate)
     - -9.1 ps
     - 7.8 ps
   * - ``ucie_rx_tag``
     - 142.0 ps (``tag_low``)
     - 30.8 ps
     - -9.8 ps
     - 7.6 ps
   * - ``ucie_rx_beat``, ``ucie_rx_err``
     - 87.7 and 87.6 ps
     - 29.3 ps
     - -15.0 ps
     - 8.1 ps
   * - ``ucie_rx_credit``
     - 64.9 ps
     - 29.3 ps
     - -3.1 ps
     - 8.1 ps
   * - ``ucie_rx_data``
     - 29.3 ps
     - 29.3 ps
     - 8.1 ps
     - 8.1 ps
   * - ``rx_accept`` from the flops, at SS
     - 646.4 ps
     - 561.2 ps
     -
     -

A negative hold figure means that the logic in front of the flop covered its hold time. The
partition's own hold repair sets the hold that the built views ask, so the narrower window between
the setup and hold figures is the gain that matters to the top. No partition has been built from
this RTL yet.

Request side
------------

Each queue entry holds 64 bits. A read holds ARADDR[47:5], ARID and the length bit; a
configuration packet holds ARID, the write bit, the register address and the write data; an
unsupported request holds ARID and ARLEN. The cost (0, 32 or 64 bytes) and kind of every entry are
also kept in flops, so the scheduler sees the head and next-head costs of every tenant without a
regfile read.

The scheduler computes, for every tenant and in parallel with the arbiter, its byte and tag counts
both as if picked (with its head cost) and as if not, together with the next eligibility of each.
The one-hot grant only selects between them, so the loop is arbiter, refill select, 2:1 mux and
flop. Eligibility is computed with and without the round's quantum; an OR of "any fits without a
refill" selects the set.

A pick takes the offered free tag in the same cycle, reads the queue head at ``{tenant, head}`` and
advances the head. In the next cycle ``qos_tx`` loads the TX register (read) or the ``cfg_req``
register (configuration), writes the tag context and appends the tag to the tenant's order list.
An unsupported request takes a tag and an order-list place but sends nothing.

Return side
-----------

Beats are stored at bank ``{tag[1] ^ beat, tag[0]}`` and entry ``{tag[6:2], beat}``, so 32-byte
reads spread over all four banks and the two beats of a 64-byte read fall in different banks.

Every accepted beat is written into its bank in cycle 1. A beat that is its tenant's next beat to
deliver may be picked for the R stage in the same cycle and is then read back from its bank in
cycle 2. This replaces the plan's bypass around the banks: the pick no longer drives a 256-bit
multiplexer late in the cycle, at the cost of one bank write and one bank read for every beat.

The R stage reads at most one bank per cycle. When the RX write meets that read on one bank, the
read wins, and the beat waits in a one-entry write-holding buffer. The R stage never reads the bank
that holds the entry, nor the bank that the RX beat will enter as the entry, so the entry always
retires in the next cycle and one entry is enough. A beat picked in its RX cycle whose bank was
busy is served from the holding buffer.

Each cycle the pick takes at most one beat: the next beat of a tenant whose order-list head is
ready (stored beat present, configuration response in its slot, or an unsupported request), chosen
round-robin. Requests that depend only on flops are ranked first without waiting for the RX tag,
and the arriving beat wins only when no such request ranks before it. The tag context is read
once for every beat that enters the R stage, so beats of different tenants may interleave and each
carries its own RID. The order-list head advances when the last beat of a request is picked.

The beat count of an unsupported request is kept only in its tag context. When such a request
reaches the head of its list, its first pick is a probe, which reads the count and sends nothing,
and its SLVERR beats follow once the count is loaded. A probe ranks as any other request, so no
stream of RX beats can hold it off.

An arriving beat can still lose its RX cycle to a request that ranks before it. When the winner
reads no bank (a probe, a configuration response or an SLVERR beat) and the arriving beat was its
tenant's next beat, the beat is marked late. In the next cycle a late beat is picked ahead of every
other request, and it reaches the ``noc_r_*`` pins in cycle 6:

- If the beat was written into its bank, it is read from there. No bank was read in the cycle
  after its arrival, since the winner read none, so no RX beat can become the holding buffer's
  entry in its bank.
- If the beat went to the holding buffer, because its bank was read in its RX cycle, it is copied
  from the buffer into the stage register at its pick. The entry retires in that cycle and the
  next RX beat may replace it, so neither the bank nor the buffer could serve it a cycle later.
  The copy stays in the stage register for two cycles. No bypass read can load the register in
  between, since the bypass lost the pick before a late beat and loses it to one.

A beat that loses its RX cycle to a stored beat gets no such place: that stored beat is read from
its bank in the next cycle and may bar the late beat's bank, and another beat competing for R in
the same cycle is outside the latency limit anyway. A late beat is picked at most every second
cycle, since it follows a pick of another request, so the round-robin order still serves every
request.

Release
-------

A tag is released in the cycle after the last beat of its request was read from its bank or from
the holding buffer, from the take register. The tag returns to the free map, its present bits are
cleared, and the tenant's tag count and bytes are released. Tenant and cost come from the take
register's grant and a size bit, so the release does not wait for the context read. Only a read
releases bytes. A configuration packet or an unsupported request releases its tag alone.

The early release closes every hazard of tag reuse:

- The freed tag can be popped in the next cycle and its context written a cycle later. The old
  context was read in the take cycle and used in the R stage, so the write comes after that read.
- The old read's beats have all been read when its present bits are cleared. A beat of the next
  read on the tag arrives several cycles after its flit leaves, so it finds neither a stale
  present bit nor a stale bank entry.
- No order list holds the tag, since its head advanced at the pick. Its old link and a stale
  tail are never followed, because the list's valid flags and the tail compare come first.
- The per-source count in ``qos_ar_in`` drops a cycle after the release, once the context read
  gives the source. A map write of that source is refused for that one cycle longer.
- A beat that waits for a stalled R channel is held in a skid entry here or in the top's slice,
  not in its bank, so the release never waits for R.

Free tags are kept in a 128-bit map, and the lowest free tag is offered from a flop. The order in
which tags are handed out is free.

Configuration responses wait in two slots in flops. A configuration credit returns to the
scheduler when the R stage takes a response out of its slot, so a response never finds both slots
full.

The R output holds three skid entries behind the R register, and a beat is picked only while
they, the R stage and the take register have room for it, so a low ``slice_ready`` never stalls
the pipeline with a beat in flight.

Signals between the units
-------------------------

Costs are coded in two bits: 0 = no bytes, 1 = 32 bytes, 2 = 64 bytes. Kinds: 0 = read, 1 =
configuration, 2 = unsupported. Every signal below is synchronous to ``lclk``.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``tag_avail``, ``tag_next[6:0]``
     - ``qos_tags``
     - ``qos_sched``
     - a tag is free, and the one offered
   * - ``tag_pop``
     - ``qos_sched``
     - ``qos_tags``
     - a request is picked in this cycle and takes ``tag_next``
   * - ``iss_valid``, ``iss_tag[6:0]``, ``iss_tenant[4:0]``, ``iss_kind[1:0]``, ``iss_two``,
       ``iss_len[7:0]``, ``iss_id[7:0]``
     - ``qos_tx``
     - ``qos_tags``
     - the cycle after a pick: write the tag context and append the tag to the tenant's order
       list (``iss_two``: a 64-byte read; ``iss_len``: ARLEN of an unsupported request)
   * - ``crd_ret``
     - ``qos_rx``
     - ``qos_sched``
     - one link credit returned
   * - ``rel_valid``, ``rel_tag[6:0]``, ``rel_tenant[4:0]``, ``rel_cost[1:0]``
     - ``qos_rout``
     - ``qos_tags``, ``qos_retbuf``, ``qos_sched``
     - the last beat of a request has left the buffer: free its tag and present bits, and release
       its tag count and bytes
   * - ``rel_src_valid``, ``rel_src[5:0]``
     - ``qos_rout``
     - ``qos_ar_in``
     - one cycle after ``rel_valid``: release the source count
   * - ``cfg_cred_ret``
     - ``qos_rout``
     - ``qos_sched``
     - a configuration response was taken out of its slot
   * - ``beat_valid``, ``beat_tenant[4:0]``
     - ``qos_rout``
     - ``qos_stat``
     - a read's R beat left the partition
   * - ``free_count[7:0]``
     - ``qos_tags``
     - ``qos_regs``
     - free tags
   * - ``drops[15:0]``
     - ``qos_rx``
     - ``qos_regs``
     - beats dropped
   * - ``rx_open``
     - ``qos_part``
     - ``qos_rx``
     - out of reset and BIST; beats and credits are dropped otherwise (the same signal drives
       ``ucie_rx_ready``)
   * - ``test_sel``, ``test_ce``, ``test_we``, ``test_addr[7:0]``, ``test_bit``
     - ``qos_bist``
     - every macro wrapper
     - BIST owns the macros; the data pattern is ``test_bit`` on every bit
   * - ``rdata`` of each wrapper
     - wrapper
     - ``qos_bist`` and its unit
     - read data, one cycle after the read

Macro wrappers
--------------

Each wrapper holds one macro and a multiplexer for BIST. While ``test_sel`` is high the macro
follows ``test_ce``, ``test_we`` and ``test_addr`` (its low bits), and writes ``test_bit`` to
every data bit. Read data is registered in the macro and valid one cycle after the read.

.. list-table::
   :header-rows: 1

   * - wrapper
     - macro
     - functional ports
   * - ``qos_ram_64x256``
     - ``fakeram7_64x256``
     - ``clk``, ``ce``, ``we``, ``addr[5:0]``, ``wdata[255:0]``, ``rdata[255:0]``
   * - ``qos_rf_128x64``
     - ``fakeregfile_128x64``
     - ``clk``, ``wen``, ``waddr[6:0]``, ``wdata[63:0]``, ``ren``, ``raddr[6:0]``,
       ``rdata[63:0]``; the write mask is all ones
   * - ``qos_ram_256x32``
     - ``fakeram7_256x32``
     - ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[31:0]``, ``rdata[31:0]``
   * - ``qos_icg``
     - ``ICGx1_ASAP7_75t_R``
     - ``clk``, ``en``, ``scan_en``, ``gclk``
   * - ``qos_sync``
     - three plain flops
     - ``clk``, ``d``, ``q``

The regfile's read and write ports may use one address in one cycle; the read then returns the old
word. No unit relies on either outcome.
