Verification
============

The top-level testbench ``surat_qos_tb`` drives every port of ``surat_qos`` and checks what the
interface note specifies, from the pins alone. It was written from the interface and partition
notes, without the RTL. One Verilator build (``--binary --timing``) serves twelve runs, chosen by
``+test=NAME``. A run ends with ``BENCH PASS`` or ``BENCH FAIL``. The same bench runs on the
reference model when it is built with ``+define+QOS_DUT=surat_qos_ref``.

Structure
---------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/surat_qos_tb.sv``
     - top: clocks, resets, the DUT as ``dut``, the cycle loop, pin checks and the twelve runs
   * - ``tb/surat_qos_tb_pkg.sv``
     - constants, request kinds, the remote die's data function and the register map rules
   * - ``tb/noc_master.sv``
     - NoC master of one module
   * - ``tb/remote_die.sv``
     - adapter and remote die of one module
   * - ``tb/scoreboard.sv``
     - scoreboard of one module
   * - ``tb/chip_checker.sv``
     - bytes and tags outstanding at the pins against the caps
   * - ``tb/ring_agent.sv``
     - ring driver and checker on ``rclk``

``lclk`` runs at ``+period_ns`` (1.0 ns) and ``rclk`` at 0.909 ns, from alternating half periods
of 454 and 455 ps. All inputs are driven after a rising edge and all outputs are sampled at the
next one. We count cycles as the interface note does, so a beat driven on ``ucie{k}_rx_*`` in
cycle 0 and seen on ``noc{k}_r_*`` in cycle 5 has a return latency of 5.

Both resets are low from time zero for 20 cycles. Outputs are judged only after a reset has
acted, because gate-level runs start from random states. The bench writes no files, uses no DPI
and does not reach inside ``dut``.

Models
------

NoC master
  One per module. It keeps a queue of requests and holds the head on AR until it is taken. A
  generator refills the queue from per-run settings: the sources to use (in turn or at random),
  the share of 64-byte reads, statistics and status polls, unsupported requests, reads that the
  remote die answers with ``rx_err``, and slow reads. ``noc{k}_r_ready`` is high with a set
  probability.

Remote die
  One per module, reset with ``lrst_n``. It grants 64 initial link credits, one a cycle and only
  while ``ucie{k}_rx_ready`` is high, and returns one credit per flit 8 cycles after the flit. It
  takes every flit and checks its format, that a credit paid for it and that its tag is not still
  outstanding at the die. Returns follow one of three modes: in order after a fixed latency, after
  a random latency per beat (the two beats of a 64-byte read then come in either order and
  interleave with other reads' beats), or held until the run releases them by tag. Beats and
  credits are sent only while ``ucie{k}_rx_ready`` is high. The data of a beat is a function of
  module, address and beat number, so nothing is stored. Address bits [47:40] of a read mark beats
  to return with ``rx_err`` (``0xE``), slow reads (``0xD``) and reads held by the run (``0xDF``).

Scoreboard
  One per module. Every accepted AR is classified by the interface's rules and appended to the
  order list of its tenant, which the bench takes from its own copy of the map (updated when a
  map write is answered OKAY). Each R beat must be the next beat of the head of its tenant's list:
  RID, beat number, RLAST, RRESP and data. Each flit must carry the oldest read of its tenant that
  has no flit yet, with that read's address and length. The scoreboard also counts flits and read
  beats per tenant for the statistics.

Chip checker
  Counts bytes and tags outstanding per module and tenant as seen at the pins, from a read's flit
  until its last beat at ``ucie{k}_rx``. This view never exceeds the partitions' own counts, so
  holding it to the caps is sound. While a lowered cap drains, every partition picks within a
  share of at most the lowered bound, so no module's view can pass that bound until the drain
  has ended. A flit that takes a module past it therefore shows that the drain is over, and the
  sum is held to the cap from then on.

Ring agent
  Drives a word in every ``rclk`` cycle (all bits inverted each cycle in the workload run, random
  words with valid at 80% otherwise) and checks ``ring_out``.

Assertions
----------

These hold in every run.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - response order and content
     - every R beat as the scoreboard expects. Configuration responses have ``r_data[255:32]``
       zero, zero data on SLVERR and on writes, and the expected value where the run knows it.
       Unsupported requests give ARLEN + 1 SLVERR beats of zero data
   * - flit order
     - a flit carries the oldest read without a flit of the tenant in its tenant field
   * - link credits
     - never more flits than credits granted in earlier cycles
   * - tags
     - no flit reuses a tag whose read the die has not fully returned
   * - chip-wide cap
     - on every flit, the tenant's bytes outstanding at the pins summed over the modules are at
       most ``cap[t]``. A raised cap counts from the cycle in which its write is accepted. A
       lowered one binds flits from 36 cycles after its response (32 cycles of the rule, 2 from
       pick to flit, and 2 of margin), since the write executes before its response. From then
       on the tenant drains: a flit that leaves its module at or under the lowered bound
       (``cap[t] / 4`` in steps of 32 bytes, at least 64) is not held to the sum. The drain ends
       when every module is at or under the bound with the sum within the cap, or when a flit
       takes its module past the bound, and that flit is then held to the sum
   * - tag cap
     - on every flit, tags outstanding at the pins per module and tenant are at most
       ``tag_cap[t]``. A lowered tag cap binds from 4 cycles after its response
   * - reset and BIST
     - from the tenth cycle of an lclk reset, and while BIST runs, ``noc{k}_ar_ready``,
       ``noc{k}_r_valid``, ``ucie{k}_tx_valid`` and ``ucie{k}_rx_ready`` are low
   * - R stability
     - a beat that is not taken stays unchanged in the next cycle
   * - ``ucie{k}_rx_ready``
     - once high, it falls only for an lclk reset or an accepted BIST
   * - AR progress
     - no AR waits 3000 cycles for ready outside BIST
   * - statistics
     - a poll of ``stat[p][t][0]`` or ``[1]`` never exceeds the flits or read beats seen at the
       pins by the time of its response
   * - statistics after a reset
     - a statistics read accepted within 256 cycles of ``lrst_n`` rising is answered no earlier
       than 256 cycles after it, since the clearing of the macros cannot have ended before
   * - ring
     - ``ring_out`` is ``ring_in`` two ``rclk`` cycles later, and once a word has passed,
       ``ring_out_data`` holds while ``ring_out_valid`` is low, in reset too. A word must pass when
       ``rrst_n`` was sampled high at its own ``rclk`` edge, the three before and the two after,
       so every word from the fourth edge after ``rrst_n`` rises passes. Any other word may be
       dropped, but never changed or invented. ``ring_out_valid`` is low when ``rrst_n`` was
       sampled low at the third and fourth edges before
   * - drain
     - at the end of each phase every accepted request has its full response
   * - watchdog
     - a run that passes 40,000 cycles fails

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - traffic
     - checks beyond the assertions
   * - ``test=workload``
     - all 16 tenants on all four modules, 32-byte reads, one AR per cycle per module, returns in
       order 40 cycles after the flit, R always ready, ring toggling every cycle
     - ``FIGURE read_gbps``. Return latency of at most 6 cycles for every beat that has no
       competitor for R (below)
   * - ``test=ooo``
     - first the holding-buffer case, then random latencies of 4 to 120 cycles, half of the reads
       64 bytes, R ready 70%
     - in the holding-buffer case, tenants 0 to 3 send 12 reads each in rotation. Tenant 0's
       later reads and tenant 1's are returned first, then tenant 0's first read, followed at
       once by returns of tenants 2 and 3 into the bank from which tenant 0 drains
   * - ``test=order``
     - six sources on three tenants with few IDs, random latencies, unsupported requests and
       polls mixed in. Then tenants 2 and 9 with ``quantum`` 64, first with 32-byte reads for
       400 cycles and then with 64-byte reads for 120 cycles
     - same-ID and same-tenant order. In the last two phases a flit must leave in every cycle in
       which a read accepted at least 6 cycles earlier waits with tags and credits free
   * - ``test=config``
     - register accesses at idle, then polls of statistics and status mixed with reads on all
       modules, including a burst of 12 back-to-back polls per module
     - reset values, read-back of writes and SLVERR for every refused case of the register map
       (unlisted addresses, writes to read-only registers, tenant numbers of 16 or more, values
       out of range, and bits above a field: ``cap`` of ``0x1_0000`` and ``0x1_0100``, ``map``
       of 32, ``tag_cap`` of ``0x100`` and ``0x101``, ``quantum`` of ``0x1000`` and
       ``0x1040``). ``quantum`` of 32 and 63 refused, 64 and 4,095 taken. Status of an idle
       partition read from another module, and from its own module with the reading packet's tag
       and configuration credit in use. Four packets queued behind a slow read of their own
       tenant (two wait in slots, two for a credit). After the flush lag, ``stat[p][t][0]`` and
       ``[1]`` equal the bench's counts
   * - ``test=caps``
     - tenants 0 to 3 on module 0, tenants 4 to 11 on modules 1 to 3, latencies of 60 to 140
       cycles. Caps lowered and raised under load, a tag cap of 3, quanta of 96 and 200.
       ``cap[4]`` lowered to 256 while module 3 holds up to six 64-byte reads of tenant 4 that
       the die keeps back, so modules 1 and 2 pick within their lowered shares during the drain
     - ``share[0]`` of partition 0 above the lowered bound after ``cap[0]`` = 1024 and again
       after ``cap[0]`` = 512, with tenant 0 on module 0 alone. It is read 1,432 cycles after
       the write's response (32 to bind, 400 for the drain, 1,000 for the broker)
   * - ``test=small_caps``
     - tenants 0 to 7 on all modules. Caps of 0, 64 and 255 (refused), 256 (taken), tag caps of
       0 (refused) and 1, then raised again
     - tenants 1 and 2 send at least 50 flits in the 600 cycles after their caps are raised
   * - ``test=lclk_reset``
     - random traffic, an lclk reset of 24 cycles, then a read on every module presented from the
       first cycle after ``lrst_n`` rises, followed by reads of every statistic of the module's
       partition
     - ring checked throughout. The master, die and scoreboard reset with ``lrst_n``, and credits
       are granted again after ``ucie{k}_rx_ready`` rises. Every statistic reads zero apart from
       counters 0 and 1 of tenant 9, which are bounded by the pins, and at least two reads per
       module are accepted during the clearing
   * - ``test=rclk_reset``
     - random traffic, ring valid in every cycle around two rclk resets of 20 and 5 cycles, so
       that the first word that must pass after each reset is there
     - reads keep being answered during the rclk reset
   * - ``test=errors``
     - the eight kinds of unsupported request (ARLEN 2 and 255 among them) between reads of the
       same ID, reads returned with ``rx_err``, then three dropped returns per module
     - no flit for an unsupported request. ``drops`` reads 0 before and 3 after a return for a
       tag that is not outstanding, beat 1 of a 32-byte read and a second copy of a beat
   * - ``test=bist``
     - ``bist_start`` after reset with the design idle and an AR waiting, an lclk reset, traffic
       with ``bist_start`` raised again, then ``bist_start`` in test mode
     - ``bist_done`` rises and ``bist_fail`` is zero. ``bist_done`` falls with the reset. All
       statistics read zero before traffic and equal the bench's counts after it. A
       ``bist_start`` during traffic or in test mode changes nothing
   * - ``test=map``
     - random traffic on all sources except 5, 6 and 40, and 21, 37 and 53, whose polls would
       wait behind the held reads of tenant 5 with both configuration credits
     - ``map[5]`` written while source 5 has reads outstanding: SLVERR and the map unchanged.
       Written while source 5 is idle: OKAY, and later reads of source 5 go to tenant 9. A
       source writing its own map entry: SLVERR
   * - ``test=latency``
     - 32-byte and 64-byte reads until the die holds all 128 tags, then one read returned at a
       time, then in-order returns at a varying rate
     - every returned read frees the only tag, and the next flit must carry it within 7 cycles
       of the last beat at ``ucie{k}_rx``. Return latency of at most 6 cycles for every beat that
       has no competitor for R

Return latency
--------------

A beat is held to the limit of 6 cycles when nothing of its own module competes with it for R.
The bench takes that to mean that every earlier beat of its tenant reached ``ucie{k}_rx`` in an
earlier cycle, that no configuration packet or unsupported request of the module is waiting for
its response, that every other beat of the module between the pins was itself held to the limit,
and that ``noc{k}_r_ready`` stayed high from the beat's arrival. Beats of other tenants in
neighbouring cycles are no excuse for a late beat. In the workload and latency runs no beat is
excused, and the workload run holds 2,300 beats per module to the limit.

Workload figure
---------------

The window opens 300 cycles after the masters start and lasts 2,000 cycles. Every R handshake on
the four modules inside it counts 32 bytes. ``read_gbps`` is these bytes divided by the window's
length in ns. The run also prints ``window_start_ns`` and ``window_end_ns`` for the power window.
At one beat per cycle on each module the figure is 128, against a goal of at least 127.

Results
-------

Both designs were built with Verilator 5.046 and every run was repeated on seeds 1 to 16
(``+seed=N``). Times are for the default seed on the RTL. The twelve runs take 2.8 s together on
the RTL and 0.6 s on the model.

.. list-table::
   :header-rows: 1

   * - run
     - reference model
     - RTL
     - time (s)
   * - ``test=workload``
     - pass, ``read_gbps`` 128.00
     - pass, ``read_gbps`` 128.00
     - 0.16
   * - ``test=ooo``
     - pass
     - pass
     - 0.28
   * - ``test=order``
     - pass
     - pass
     - 0.17
   * - ``test=config``
     - pass
     - pass
     - 0.22
   * - ``test=caps``
     - pass
     - pass
     - 0.40
   * - ``test=small_caps``
     - pass
     - pass
     - 0.17
   * - ``test=lclk_reset``
     - pass
     - pass
     - 0.24
   * - ``test=rclk_reset``
     - pass
     - pass
     - 0.17
   * - ``test=errors``
     - pass
     - pass
     - 0.17
   * - ``test=bist``
     - pass
     - pass
     - 0.54
   * - ``test=map``
     - pass
     - pass
     - 0.13
   * - ``test=latency``
     - pass
     - pass
     - 0.14

On the RTL the worst return latency was 4 cycles and the worst tag reuse 6 cycles. Nothing is
listed in ``tb/pending``. The register checks of ``test=config`` failed on an earlier state of the
RTL, which took ``quantum`` values of 32 and 63.

We also ran the RTL from random flop and memory contents, as the gate-level runs start
(``--x-assign unique --x-initial unique`` with ``+verilator+rand+reset+2``, seeds 1 to 20, and all
ones on bench seeds 1 to 3). On 19 of the 20 seeds an RTL assertion in ``qos_tags`` fails at 1 ns,
before the reset has acted, and stops every run. Built without assertions (``--no-assert``), every
run passes on those seeds. Every run passes on the remaining seed and from all ones. The
testbench notes give the assertions that fired.

The checks were also run against deliberately faulty designs. The faults in the first table were
made with a wrapper that corrupts single port signals, and were run against the bench before the
interface changes of the cap rule, the ring reset, the statistics clearing and the quantum range.
Apart from the ring and the return latency, the checks behind them are unchanged.

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - failing check
   * - one RDATA bit flipped
     - ooo
     - R data
   * - one RID changed
     - order
     - tenant order
   * - RRESP forced OKAY
     - errors
     - RRESP
   * - RLAST inverted on one beat
     - ooo
     - RLAST
   * - one bit of a configuration response flipped
     - config
     - register value
   * - tenant field of one flit changed
     - ooo
     - flit order
   * - one flit repeated
     - workload
     - tag reuse at the die
   * - one RX beat lost
     - ooo
     - drain
   * - ``noc1_ar_ready`` or ``ucie2_rx_ready`` high in reset
     - lclk_reset
     - reset outputs
   * - adapter inputs two cycles late
     - latency
     - tag reuse latency
   * - credits of module 2 withheld for 100 cycles
     - order
     - one read per cycle
   * - ``bist_fail`` bit set, ``bist_done`` raised during traffic
     - bist
     - BIST

Each new or changed check was then seen to fail on one fault, made either in a copy of
the reference model or in a wrapper around its ports. Every other run passed on each of these
designs unless named here.

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - failing check
   * - ``quantum`` of 32 taken
     - config
     - RRESP of a register write
   * - ``cap`` write checked on bits [15:0] only
     - config
     - RRESP of a register write
   * - status shows both configuration credits free
     - config
     - own partition's status
   * - refill without a pick in the same cycle
     - order
     - one read per cycle
   * - a lowered cap cuts shares to ``cap[t] / 2``
     - caps, small_caps
     - chip-wide cap (module past the bound, sum above the cap)
   * - broker never moves share
     - caps
     - ``share[0]`` of partition 0
   * - statistics kept across an lclk reset
     - lclk_reset
     - statistics read zero
   * - statistics read answered during the clearing
     - config, lclk_reset, order, rclk_reset, map
     - statistics after a reset
   * - beats reach the R stage two cycles later
     - workload, latency
     - return latency
   * - ``rrst_n`` synchronizer one flop longer
     - workload, rclk_reset
     - ring word that must pass
   * - ``ring_out_data`` follows stage 2 while ``ring_out_valid`` is low
     - rclk_reset
     - ring data held
   * - ``ring_out_valid`` forced high in reset (wrapper)
     - every run
     - ring reset
   * - ring one ``rclk`` stage late (wrapper)
     - every run
     - ring word that must pass, ring data

Not checked
-----------

- Statistics c = 2 and 3 are compared only after BIST and after an lclk reset, where they must be
  zero. The pins do not show when a head read was held.
- ``grant`` and ``share`` values are checked against their range, and share moves in two cases.
  The rule that no share grows while a lowered cap drains is checked only through its effect on
  the sum at the pins. A raised cap while a lowered one drains is not tested.
- The liveness of the broker is tested only with another partition holding spare share, not with
  free room under the cap.
- Scan: ``scan_en`` and ``scan_in`` stay at zero and ``scan_out`` is not read. ``test_mode`` is
  raised only to show that BIST cannot start.
- The exact cycle in which the lclk domain leaves reset, beyond the windows given above, and the
  cycle in which the rclk domain enters it.
- Map writes across partitions.
- ``TENANTS`` other than 16, since the bench overrides no parameter.
- Unknown values. Verilator simulates two states, so X propagation is left to the four-state
  reset check.
