Interface
=========

This note gives what is seen at the ports and registers of ``surat_qos`` and of its partition
``qos_part``. It is the reference for the testbench. Sizes follow ``TENANTS`` (12 as built),
and a tenant number is 5 bits wide everywhere.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``lclk``
     - in
     - link clock, 1.0 GHz; every port except the ring and ``rrst_n`` is synchronous to it
   * - ``lrst_n``
     - in
     - lclk-domain reset, active low, asynchronous at the pin
   * - ``rclk``
     - in
     - ring clock, 1.1 GHz, asynchronous to ``lclk``
   * - ``rrst_n``
     - in
     - rclk-domain reset, active low, asynchronous at the pin

``lrst_n`` is synchronized by three ``lclk`` flops and then passes through two pipeline flops to
every partition and to the top's own logic, so all lclk logic enters and leaves reset in the same
cycle. ``rrst_n`` is synchronized by three ``rclk`` flops. Each reset acts on its own domain
alone: an lclk reset leaves the ring running, and an rclk reset leaves the request and return
traffic running.

With ``lrst_n`` changing at the pin in cycle 0, the lclk logic enters or leaves reset at the end
of cycle 5, and ``ucie{k}_rx_ready`` changes in cycle 6. On entry, ``noc{k}_ar_ready``,
``noc{k}_r_valid``, ``ucie{k}_tx_valid`` and ``bist_done`` fall in cycle 6 as well, so an AR
presented in cycle 6 is not accepted. After a reset, ``noc{k}_ar_ready`` rises in cycle 7. With
``test_mode`` high each of these cycles comes three cycles earlier.

While the lclk logic is in reset:

- ``noc{k}_ar_ready``, ``noc{k}_r_valid``, ``ucie{k}_tx_valid`` and ``ucie{k}_rx_ready`` are low;
- RX beats and credits (``ucie{k}_rx_valid``, ``ucie{k}_rx_credit``) are dropped;
- every read in flight is lost. The NoC master, the adapter and the remote die are reset with the
  lclk domain, so no response, return or credit from before the reset arrives after it.

While the rclk logic is in reset, ``ring_out_valid`` is low and ``ring_in_valid`` is dropped.

After reset, each partition raises ``ucie{k}_rx_ready`` and keeps it high until the next reset or
BIST. The remote die grants its initial link credits, one a cycle on ``ucie{k}_rx_credit``, and
sends returns only while ``ucie{k}_rx_ready`` is high. An AR presented in the first cycle after
``lrst_n`` rises is held by its master until ``noc{k}_ar_ready`` rises in cycle 7, and is then
served as any other.

NoC AR channel (north edge)
---------------------------

One AXI4 read address channel per module ``k``. A transfer happens in a cycle with valid and ready
both high. ``noc{k}_ar_ready`` may depend on the request (a full tenant queue holds it).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``noc{k}_ar_valid``
     - in
     - request valid
   * - ``noc{k}_ar_ready``
     - out
     - request accepted
   * - ``noc{k}_ar_id[7:0]``
     - in
     - ARID; bits [7:2] are the source, which selects the tenant
   * - ``noc{k}_ar_addr[47:0]``
     - in
     - ARADDR, or the configuration packet below
   * - ``noc{k}_ar_len[7:0]``
     - in
     - ARLEN
   * - ``noc{k}_ar_size[2:0]``
     - in
     - ARSIZE
   * - ``noc{k}_ar_burst[1:0]``
     - in
     - ARBURST; ``2'b11`` marks a configuration packet

A request is one of three kinds:

.. list-table::
   :header-rows: 1

   * - kind
     - condition
     - outcome
   * - read
     - ARBURST = INCR (``2'b01``), ARSIZE = 5, ARLEN of 0 or 1, ARADDR[4:0] = 0, and for ARLEN = 1
       also ARADDR[5] = 0
     - one read flit on ``ucie{k}_tx``, ARLEN + 1 data beats on R
   * - configuration
     - ARBURST = ``2'b11`` and ARLEN = 0
     - executed by the top, one R beat with the 32-bit response in ``r_data[31:0]``
   * - unsupported
     - anything else
     - ARLEN + 1 beats with RRESP = SLVERR and zero data, no link request

Every request is mapped to a tenant, ``map[ARID[7:2]]``, in the cycle in which it reaches the
partition's AR input register. That is two cycles after its acceptance at the pins unless the AR
path is held, and a request still waiting in the top's AR slice takes the map value in force when
it moves on. Reads, configuration packets and unsupported requests of one tenant are answered in
the order in which they were accepted.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ARADDR bits
     - field
   * - [31:0]
     - write data (ignored by a read)
   * - [43:32]
     - register address (word address)
   * - [44]
     - 1 = write, 0 = read
   * - [47:45]
     - ignored

The response is one R beat with RLAST high: RRESP = OKAY with the register's value in
``r_data[31:0]`` (zero for a write), or SLVERR with zero data where the register map says so.
``r_data[255:32]`` is zero.

NoC R channel (north edge)
--------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``noc{k}_r_valid``
     - out
     - beat valid
   * - ``noc{k}_r_ready``
     - in
     - beat taken
   * - ``noc{k}_r_id[7:0]``
     - out
     - RID, the ARID of the request
   * - ``noc{k}_r_data[255:0]``
     - out
     - RDATA; beat 0 of a 64-byte read carries bytes 0 to 31 of the line
   * - ``noc{k}_r_resp[1:0]``
     - out
     - OKAY (``2'b00``) or SLVERR (``2'b10``)
   * - ``noc{k}_r_last``
     - out
     - last beat of the request

Once valid is high, the beat and its fields stay unchanged until it is taken. RRESP of a read beat
is SLVERR when the remote die returned that beat with ``ucie{k}_rx_err`` high, and its data is then
the returned data.

Adapter TX (south edge)
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``ucie{k}_tx_valid``
     - out
     - one request flit; the adapter always takes it
   * - ``ucie{k}_tx_data[255:0]``
     - out
     - the flit below

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [3:0]
     - opcode, ``4'h1`` = read
   * - [10:4]
     - tag
   * - [11]
     - length: 0 = one beat (32 bytes), 1 = two beats (64 bytes)
   * - [15:12]
     - zero
   * - [20:16]
     - tenant
   * - [31:21]
     - zero
   * - [79:32]
     - ARADDR[47:0]
   * - [255:80]
     - zero

Each flit uses one link credit. The partition never sends a flit without a credit.

Adapter RX (south edge)
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``ucie{k}_rx_valid``
     - in
     - one return beat; there is no ready, so every beat is taken
   * - ``ucie{k}_rx_data[255:0]``
     - in
     - beat data
   * - ``ucie{k}_rx_tag[6:0]``
     - in
     - tag of the flit that it answers
   * - ``ucie{k}_rx_beat``
     - in
     - beat number within the read (0 or 1)
   * - ``ucie{k}_rx_err``
     - in
     - the remote die failed this beat
   * - ``ucie{k}_rx_credit``
     - in
     - one link credit returned, in any cycle, with or without a beat
   * - ``ucie{k}_rx_ready``
     - out
     - the partition is out of reset and BIST

The beats of a read may come back in either order and interleaved with other reads' beats. A beat
is dropped, and counted in the partition's ``drops`` register, when its tag is not held by an
outstanding read (a tag held by a configuration packet or an unsupported request counts as not
outstanding),
when its beat number is 1 for a 32-byte read, or when that beat of the tag has already arrived.
Beats and credits that arrive while ``ucie{k}_rx_ready`` is low are dropped and not counted in
``drops``.

The link credit counter holds at most 255 credits. A credit is counted in the cycle after it is at
the pins, and is lost if the counter then holds 255 and no read is picked in that cycle.

Ring (west and east edges)
--------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``ring_in_valid``, ``ring_in_data[511:0]``
     - in (west)
     - one ring word a cycle, on ``rclk``
   * - ``ring_out_valid``, ``ring_out_data[511:0]``
     - out (east)
     - the same word two ``rclk`` cycles later

The ring has no flow control. ``ring_out_data`` holds its last value while ``ring_out_valid`` is
low, in reset too, and is unknown until the first word has passed. The rclk logic leaves reset
three ``rclk`` cycles after ``rrst_n`` rises, so a word presented before then may be dropped.
Every later word passes.

Test (north edge)
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``test_mode``
     - in
     - 1 in test: the resets bypass their synchronizers and BIST cannot start
   * - ``scan_en``
     - in
     - 1 to shift the scan chains; also the test enable of every clock gate
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - in, out
     - chains 8k to 8k+7 run through partition k, 32 and 33 through the top's lclk flops, 34 and
       35 through its rclk flops
   * - ``bist_start``
     - in
     - starts the memory BIST of every macro
   * - ``bist_done``
     - out
     - every level's BIST has finished
   * - ``bist_fail[4:0]``
     - out
     - bit k: a macro of partition k failed; bit 4: a statistics macro failed

The scan chains invert (the scan flops have only an inverted output). The chains are inserted
after synthesis, so the RTL drives ``scan_out`` low.

Take cycle 0 as the first cycle after an lclk reset in which ``bist_start`` is high at the pin.
BIST starts two cycles later if ``test_mode`` is low and no AR has been accepted since the reset
ended, cycles 0 and 1 included. ``noc{k}_ar_ready`` is then low from cycle 2, and
``ucie{k}_rx_ready`` from cycle 6, when the partitions' BIST begins. An AR accepted in cycle 0
or 1 is served as usual and cancels the start until the next lclk reset, so ``bist_done`` stays
low. BIST runs March C- over all 26 macros at once at lclk speed. While it runs, the functional
logic is held in reset, so no port takes a transfer. ``bist_done`` rises when every macro has
been tested and stays high, with ``bist_fail`` valid, until the next lclk reset. An lclk reset is
required after ``bist_done`` before traffic. BIST leaves the statistics at zero.

Register map
------------

Configuration packets address 4096 words. Every register is 32 bits. An access to an address that
is not listed, a write to a read-only register, a tenant number of ``TENANTS`` or more, or a value
outside a register's range is answered with SLVERR and changes nothing.

.. list-table::
   :header-rows: 1

   * - word address
     - name
     - access
     - reset
     - description
   * - ``0x000``
     - ``id``
     - RO
     - ``0x5351_0001``
     - design identifier
   * - ``0x040 + t``
     - ``cap[t]``
     - RW
     - 32768
     - chip-wide byte cap of tenant t, bits [15:0]; writes below 256 are refused
   * - ``0x080 + 32p + t``
     - ``grant[p][t]``
     - RO
     - 8192
     - the broker's latest share grant to partition p for tenant t
   * - ``0x400 + 128p + 4t + c``
     - ``stat[p][t][c]``
     - RO
     - 0
     - statistic c of tenant t in partition p, a 32-bit count that wraps (below)
   * - ``0x800 + 256p + r``
     - partition p, local register r
     - 
     - 
     - below

Register reads return the value in the cycle in which the top executes the packet, so a packet
that reads its own partition's ``status`` sees its own tag and configuration credit in use. Bits
above a register's field must be zero in a write, or the write is refused.

After every lclk reset, the top clears both statistics macros in 256 cycles, and a statistics read
in that time waits until the clearing ends. A statistics read returns the count flushed so far. A
partition flushes each of its short counters at least once every ``32 * TENANTS`` cycles, so the
value read lags by at most that many cycles of events. The first round starts when the clearing
ends, so until ``32 * TENANTS`` cycles after that a value can lag by up to 256 cycles more.

.. list-table::
   :header-rows: 1

   * - c
     - statistic
   * - 0
     - read flits sent on TX
   * - 1
     - R beats of reads (not of configuration or unsupported requests) that left the partition
       for the top's R slice
   * - 2
     - cycles in which the tenant's head read did not fit its tag cap or byte share
   * - 3
     - cycles in which the tenant's head read fitted its caps but no link credit was free

Partition registers (local address r):

.. list-table::
   :header-rows: 1

   * - r
     - name
     - access
     - reset
     - description
   * - ``0x00 + s``
     - ``map[s]``
     - RW
     - s mod ``TENANTS``
     - tenant of source s (ARID[7:2]), bits [4:0]; refused while source s has any request queued or
       outstanding in this partition, the writing packet included
   * - ``0x40 + t``
     - ``tag_cap[t]``
     - RW
     - 128
     - most tags that tenant t may hold, 1 to 128
   * - ``0x60 + t``
     - ``quantum[t]``
     - RW
     - 64
     - bytes added to tenant t's deficit at each round, 64 to 4095
   * - ``0x80``
     - ``status``
     - RO
     - 
     - [7:0] free tags, [15:8] link credits, [17:16] configuration credits
   * - ``0x81``
     - ``drops``
     - RO
     - 0
     - RX beats dropped, bits [15:0], saturating
   * - ``0x82``
     - ``params``
     - RO
     - 
     - [5:0] ``TENANTS``, [15:8] queue entries per tenant
   * - ``0xA0 + t``
     - ``share[t]``
     - RO
     - 8192
     - the byte share of tenant t that the partition has applied
   * - ``0xC0 + t``
     - ``outstanding[t]``
     - RO
     - 0
     - bytes that tenant t has charged and not yet released

A request is queued or outstanding from the cycle in which it is mapped (NoC AR channel) until
the cycle in which its last beat leaves the return buffer.

Scheduling, caps and the broker
-------------------------------

Each partition serves its tenants by deficit round-robin. A read is charged its return bytes (32
or 64) when it is picked, and the charge is released when its last beat leaves the return buffer.
A configuration packet and an unsupported request cost no bytes, no deficit and no link credit. A
configuration packet needs one of two configuration credits, which comes back when its response is
taken out of its slot for R.

A tenant's head request can be picked when all of these hold:

- the tenant holds fewer tags than ``tag_cap[t]``;
- for a read, ``outstanding[t]`` plus its bytes is at most ``share[t]``;
- for a read, its bytes are at most the tenant's deficit;
- a tag is free, and a link credit (read) or a configuration credit (configuration) is free.

The pick is round-robin, starting after the last tenant picked. After a reset the round starts at
tenant 0. If no tenant can be picked only for want of deficit, every tenant whose head is a read
that fits its tag cap and share gets its quantum added in the same cycle, and the pick is made with
the new deficits. Since the quantum is at least 64 bytes, one addition always lets such a tenant
fit. The deficit is capped at the quantum plus 64 bytes, so a tenant held by its caps cannot save
deficit for later. A lowered ``quantum[t]`` caps the deficit from the tenant's next refill, so
deficit already held is spent first. The deficit of a tenant whose queue is empty is zero. The
scheduler is work-conserving: in a cycle in which some tenant's head fits its caps and a tag and
the needed credit are free, a request is picked.

The broker in the top splits each tenant's ``cap[t]`` into one share per partition, and a
partition picks a read only while its outstanding bytes, with the read's, stay within the share
that it has applied. Every share is at least 64 bytes. For every tenant and in every cycle, the
sum over the four partitions of ``outstanding[t]`` is at most ``cap[t]``, with one exception:

- A write that lowers ``cap[t]`` cannot recall reads that are already outstanding. Every
  partition's share of t that is larger than ``cap[t] / 4`` (rounded down to a multiple of 32
  bytes, and at least 64) drops to it, and the partitions apply it within 32 cycles of the top
  executing the write. Until
  every partition's outstanding bytes of t are at or under its new share, the sum may exceed the
  new cap by the bytes outstanding above those shares, and no partition's share of t grows.

A raised cap is in force from 32 cycles after the write. A raise during a drain takes effect when
the drain ends. A partition that is held by its share, while the cap has room or another
partition holds at least 128 bytes of share above its outstanding bytes, gets more share within
1,000 cycles. The split between partitions is otherwise free, and ``grant[p][t]`` shows it.

A tenant whose queue is full holds ``noc{k}_ar_ready`` low for the whole module until one of its
requests has been picked. This is the usual limit of a single AXI channel. The exact cycle in
which ready falls depends on the slices and buffers between the pins and the queue, and is not
specified; ready never stays low while no tenant's queue is full.

Ordering
--------

.. list-table::
   :header-rows: 1

   * - requests that meet on
     - outcome
   * - one ARID
     - R beats in AR order, and the beats of one request together and in beat order
   * - one tenant, other ARIDs
     - the same as one ARID: a tenant's responses leave in the order that its requests were
       accepted
   * - different tenants
     - order free; beats of different tenants may interleave, also between the two beats of a
       64-byte read
   * - one tag
     - a tag is reused only after the last beat of its read has left the return buffer, so a slow
       R channel never sees its data overwritten; a return for a tag that is not outstanding is
       dropped and counted
   * - one buffer bank
     - a read of the bank wins, and the write waits in a holding buffer; no beat is lost and R
       order is unchanged
   * - one statistics entry
     - a configuration read and a flush update of the same entry may meet; the read returns the
       value before or after that update (order free)
   * - a configuration write and reads in flight
     - the write takes effect when the top executes it, after the packet has been picked; requests
       picked before that are charged and scheduled under the old values
   * - ``map[s]`` and requests of source s
     - the write is refused with SLVERR while any request of source s is queued or outstanding in
       that partition, the packet itself included, so same-ARID order is never broken
   * - two configuration packets
     - executed in the order in which their partition picked them; packets of different partitions
       in any order

Latency
-------

Cycles are counted at the die pins, with the NoC ready and no other beat of the same module
competing for the R channel in the same cycle. Other tenants' beats in neighbouring cycles are
allowed. While beats compete no latency is given, and R can stay idle for some cycles while the
waiting beats' banks take RX writes.

.. list-table::
   :header-rows: 1

   * - loop
     - from
     - to
     - limit
   * - return latency
     - a beat at ``ucie{k}_rx_*`` that is its tenant's next beat
     - the same beat at ``noc{k}_r_*``
     - 6 cycles
   * - tag reuse
     - the last beat of a read at ``ucie{k}_rx_*``, with a request waiting only for a tag and no
       other request picked for the R stage between the beat's arrival and the release of its tag
     - a flit with that tag at ``ucie{k}_tx_*``
     - 7 cycles

Each module accepts one AR per cycle and returns 32 bytes per cycle in steady state.
