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

Random stimulus comes from two generators of the bench's own (xorshift64*), one for everything on
``lclk`` and one for the ring agent on ``rclk``, both seeded from ``+seed=N`` (1 by default). The
two clocks rise together now and then, and a simulator may run the processes of the two domains
in either order there. With a shared ``$urandom`` stream that order changed the lclk stimulus,
so an RTL build and a netlist build of the same run saw different traffic. With one stream per
domain they see the same. ``$urandom`` is not used, so a reseed of it changes nothing either.

Models
------

NoC master
  One per module. It keeps a queue of requests and holds the head on AR until it is taken. A
  generator refills the queue from per-run settings: the sources to use (in turn or at random),
  the share of 64-byte reads, statistics and status polls, unsupported requests, reads that the
  remote die answers with ``rx_err``, and slow reads. Unsupported requests can be given random
  lengths of up to a set ARLEN. ``noc{k}_r_ready`` is high with a set probability. Some phases
  feed the master from the run instead, one read at a time for the tenant with the fewest reads
  waiting.

Remote die
  One per module, reset with ``lrst_n``. It grants 64 initial link credits, one a cycle and only
  while ``ucie{k}_rx_ready`` is high, and returns one credit per flit 8 cycles after the flit. It
  takes every flit and checks its format, that a credit paid for it and that its tag is not still
  outstanding at the die. Returns follow one of three modes: in order after a fixed latency, after
  a random latency per beat (the two beats of a 64-byte read then come in either order and
  interleave with other reads' beats), or held until the run releases them by tag. Beats and
  credits are sent only while ``ucie{k}_rx_ready`` is high. A run can hold the returned credits
  back, so that the partition spends the credits it has and then picks nothing, and can grant
  credits only every other cycle. The data of a beat is a function of
  module, address and beat number, so nothing is stored. Address bits [47:40] of a read mark beats
  to return with ``rx_err`` (``0xE``), slow reads (``0xD``) and reads held by the run (``0xDF``).

Scoreboard
  One per module. Every accepted AR is classified by the interface's rules and appended to the
  order list of its tenant, which the bench takes from its own copy of the map (updated when a
  map write is answered OKAY). Each R beat must be the next beat of the head of its tenant's list:
  RID, beat number, RLAST, RRESP and data. Each flit must carry the oldest read of its tenant that
  has no flit yet, with that read's address and length. The scoreboard also counts flits and read
  beats per tenant for the statistics, and SLVERR beats of unsupported requests against their
  lengths. It holds the pick-order model and the release watch described under Scheduling
  checks.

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
     - all 12 tenants on all four modules, 32-byte reads, one AR per cycle per module, returns in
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
       400 cycles and then with 64-byte reads for 120 cycles. Then all tenants with unequal
       quanta for two passes of 1,200 credit periods (2,400 cycles each at 12 tenants), and two
       passes of tenants held by a tag cap of 1
     - same-ID and same-tenant order. In the two-tenant phases a flit must leave in every cycle
       in which a read accepted at least 6 cycles earlier waits with tags and credits free. Pick
       order and service shares under unequal quanta, and the release of held tenants (Scheduling
       checks)
   * - ``test=config``
     - register accesses at idle, then polls of statistics and status mixed with reads on all
       modules, including a burst of 12 back-to-back polls per module
     - reset values, read-back of writes and SLVERR for every refused case of the register map
       (unlisted addresses, writes to read-only registers, tenant numbers of 12 or more, values
       out of range, and bits above a field: ``cap`` of ``0x1_0000`` and ``0x1_0100``, ``map``
       of 32, ``tag_cap`` of ``0x100`` and ``0x101``, ``quantum`` of ``0x1000`` and
       ``0x1040``). ``quantum`` of 32 and 63 refused, 64 and 4,095 taken. Status of an idle
       partition read from another module, and from its own module with the reading packet's tag
       and configuration credit in use. Four packets queued behind a slow read of their own
       tenant (two wait in slots, two for a credit). After the flush lag, ``stat[p][t][0]`` and
       ``[1]`` equal the bench's counts. Through every module, every data bit of a write: ``cap``
       of 256 plus one of bits 16 to 31, ``quantum`` of 64 plus one of bits 12 to 31 and
       ``tag_cap`` of 1 plus one of bits 7 to 31 are refused, and ``cap`` values ``0xffff``,
       ``0xaaaa``, ``0x5555`` and ``0x100`` and ``quantum`` values ``0xfff``, ``0xaaa``, ``0x555``
       and ``0x40`` read back. Statistics 2 and 3 in directed cases (Scheduling checks)
   * - ``test=caps``
     - tenants 0 to 3 on module 0, tenants 4 to 11 on modules 1 to 3, latencies of 60 to 140
       cycles. Caps lowered and raised under load, a tag cap of 3, quanta of 96 and 200.
       ``cap[4]`` lowered to 256 while module 3 holds up to six 64-byte reads of tenant 4 that
       the die keeps back, so modules 1 and 2 pick within their lowered shares during the drain
     - ``share[0]`` of partition 0 above the lowered bound after ``cap[0]`` = 1024 and again
       after ``cap[0]`` = 512, with tenant 0 on module 0 alone. Once the chip checker has seen
       the drain end, module 0 stops its random traffic and tenant 0 gets two held reads more
       than the lowered share takes, so that the partition stays held by its share, and the
       share is read 1,006 cycles later (6 for the return latency, 1,000 for the broker). Then
       share levels, donors, lone partitions and repeated short holds (Scheduling checks)
   * - ``test=small_caps``
     - tenants 0 to 11 on all modules. Caps of 0, 64 and 255 (refused), 256 (taken), tag caps of
       0 (refused) and 1, then held reads of tenants 1 and 2, and the caps raised again. Then 36
       rounds of one tenant per module held by a share of 64 or 96 bytes or a tag cap of 1 to 3,
       and three passes of ``release_over_cap``: every tenant but the last holds four 32-byte
       reads on every module when its cap drops to 256 or its tag cap to 2, gets one more read
       (of 32 bytes, or of 64 bytes in a second pass at the share), and the die returns the held
       reads one at a time. Last, ``release_across_share``: every tenant holds a 64-byte and a
       32-byte read on every module when its cap drops to 256, gets a 32-byte read more, and the
       die returns the 64-byte read with beat 1 first, one tenant at a time
     - held reads settle at 2 of tenant 1 on every module and 1 of tenant 2 where its tag cap is
       1. After the raise, tenant 2 and then tenant 1 must recover within the bounds derived
       under Scheduling checks, and the release watch holds in the rounds that follow. In
       ``release_over_cap`` the extra read stays at the queue until the returns leave room under
       the share or tag cap, which the chip checker holds at every flit. In
       ``release_across_share`` the waiting read's flit must follow the returned read's last beat
       within 7 cycles (Scheduling checks)
   * - ``test=lclk_reset``
     - random traffic, an lclk reset of 24 cycles, then a read on every module presented from the
       first cycle after ``lrst_n`` rises, followed by reads of every statistic of the module's
       partition. Then an lclk reset of 20 cycles and, 128 cycles after ``lrst_n`` rises, while
       the macros are still being cleared, a second one of 20 cycles, with reads of every
       statistic of the module's partition presented from the first cycle after it. Then the
       reset-entry cases: the workload's reads (32 bytes, every source in turn, returns 40
       cycles after the flit), three lclk resets of 24 cycles, each after 300 cycles of traffic,
       with ``noc{k}_r_ready`` low for the last 4, 9 and 16 cycles before ``lrst_n`` falls and
       an AR on every module while ``lrst_n`` is low, and a BIST that finished 20 cycles before
       an lclk reset of 20 cycles. ``test_mode`` stays low
     - ring checked throughout. The master, die and scoreboard reset with ``lrst_n``, and credits
       are granted again after ``ucie{k}_rx_ready`` rises. Every statistic reads zero apart from
       counters 0 and 1 of tenant 9, which are bounded by the pins, and at least two reads per
       module are accepted during the clearing. After the second reset in the clearing, every
       statistic reads zero, at least one read per module is accepted during the clearing, and
       none is answered before 256 cycles after ``lrst_n`` rises, since the clearing starts
       again from the first address. The cycle in which each output falls at reset entry (Reset
       entry)
   * - ``test=rclk_reset``
     - random traffic, ring valid in every cycle around two rclk resets of 20 and 5 cycles, so
       that the first word that must pass after each reset is there
     - reads keep being answered during the rclk reset
   * - ``test=errors``
     - the eight kinds of unsupported request (ARLEN 2 and 255 among them) between reads of the
       same ID, reads returned with ``rx_err``. Unsupported requests with ARLEN 3 to 17, 31 to
       33, 63 to 65, 127 to 129, 200, 254 and 255 on two tenants between other traffic, then
       3,000 cycles in which 30% of the requests from every source are unsupported with ARLEN
       of 1 to 40 and R is ready half of the time. Then three dropped returns per module
     - no flit for an unsupported request. The SLVERR beats counted at R equal the sum of ARLEN
       + 1 over the accepted unsupported requests. ``drops`` reads 0 before and 3 after a
       return for a tag that is not outstanding, beat 1 of a 32-byte read and a second copy of
       a beat
   * - ``test=bist``
     - ``bist_start`` after reset with the design idle and an AR waiting, an lclk reset, traffic
       with ``bist_start`` raised again, then ``bist_start`` in test mode
     - ``bist_done`` rises and ``bist_fail`` is zero. ``bist_done`` falls with the reset. All
       statistics read zero before traffic and equal the bench's counts after it. A
       ``bist_start`` during traffic or in test mode changes nothing
   * - ``test=map``
     - random traffic on all sources except 6, 40 and every source of tenant 5, whose polls
       would wait behind the held reads of tenant 5 with both configuration credits
     - ``map[5]`` written while source 5 has reads outstanding: SLVERR and the map unchanged.
       Written while source 5 is idle: OKAY, and later reads of source 5 go to tenant 9. A
       source writing its own map entry: SLVERR. Then every source of every partition, three
       at a time, with 33 reads outstanding: SLVERR and the map unchanged, and once idle again
       a write is taken and written back. One source per partition with 70 reads outstanding,
       and one with 127 outstanding and its tenant's queue one short of full (9 reads at 12
       tenants) behind a tag cap of 127, the same way
   * - ``test=latency``
     - 32-byte and 64-byte reads until the die holds all 128 tags, then one read returned at a
       time, then in-order returns at a varying rate. Then two directed cases per module:
       ``reversed_returns`` (a 64-byte read at the head of its tenant gets beat 1 one cycle
       before beat 0, with every tag in use) and ``probe_meets_beat`` (an unsupported request's
       probe meets another tenant's beat into the bank just read, the AR moved over offsets 0
       to 9). Last, ``lone_tag``: the die holds all 128 tags with no read waiting, returns one,
       and a read arrives 20 to 23 cycles later, in four rounds
     - every returned read frees the only tag, and the next flit must carry it within 7 cycles
       of the last beat at ``ucie{k}_rx``. Return latency of at most 6 cycles for every beat that
       has no competitor for R. In ``reversed_returns`` at least two reuses per module are
       measured against 7 cycles, and in ``probe_meets_beat`` at least 8 of 10 cases against 6.
       In ``lone_tag`` the read's flit follows its AR by at most 6 cycles (``ACCEPT_TO_FLIT``)

Scheduling checks
-----------------

These checks follow the scheduling rules of the interface note to the cycle, so each needs the
stimulus that makes the rule's outcome known. Bounds use the numbers of the interface and
partition notes: a read is picked at the earliest 4 cycles after its AR and its flit follows 2
cycles after the pick (``ACCEPT_TO_FLIT`` = 6, ``PICK_TO_FLIT`` = 2).

Pick order (``test=order``)
  Every module gets its own order of quanta that rise geometrically from 64 to 1,000 bytes over
  the tenants (at 12 tenants none but 64 is a multiple of 32, so that deficits carry remainders).
  The die holds its credit returns until the partition has spent its credits on the last tenant's
  reads, so that every queue is empty and every deficit is zero, and the last pick is known. Each
  tenant then gets two reads less than its queue holds (eight at 12 tenants), and a feeder keeps
  every queue one or two reads short of full. The credits flow one every 2 cycles at 12 tenants.
  With shorter queues the period grows so that the queued reads last 16 cycles (6 cycles at 24
  tenants, where a queue holds five reads), and the phase lasts 1,200 credit periods. It runs
  twice, the second time with every module's quanta rotated by half the tenants, so that each
  tenant is predicted at a small and at a large quantum on every module. The
  scoreboard predicts every pick: round-robin from the tenant after the last one picked among
  those whose head fits the deficit, and when none fits, one quantum for every backlogged tenant
  (capped at the quantum plus 64) in the same cycle. About 1,200 picks per module are predicted,
  and fewer than 1,100 fail the run. A head counts as seen by the scheduler 10 cycles before its
  flit, and a head any younger stops the check as a lost backlog.

Service shares (``test=order``)
  Over the same picks every tenant started with no deficit and stayed backlogged, so with R
  refills its bytes B lie between R x quantum - quantum - 64 and R x quantum, since a deficit is
  never negative and never above the quantum plus 64. Some whole R must fit every tenant of the
  module. This check stands apart from the pick order, which follows the design after a wrong
  pick so that the shares are measured over the whole window.

Held tenant released (``test=order``)
  On every module all tenants but one (the runner) get a tag cap of 1, one held read and five
  reads behind it. Each picks its held read with a deficit of 64 from a refill, which leaves 32
  or less. Their quanta are then raised to 2,048, the runner sends 40 reads and refills go by, the
  credits are spent and the held reads returned, and the runner gets four reads with no deficit.
  When the credits flow again, a held tenant can send at most one read before the next refill,
  which gives the runner its quantum, and one more before the round-robin reaches the runner.
  More than two reads of any tenant before the runner's first flit means that the tenant saved
  deficit while it was held. Two passes change the runner, so every tenant is held on every
  module.

Statistics 2 and 3 (``test=config``)
  Counters 2 and 3 are read before and after two directed cases, each time after a quiet flush
  lag of ``32 * TENANTS`` cycles, so the differences are exact counts. In the first case the
  credits are spent and one read of every tenant waits for a credit for 200 cycles. The head is
  seen at most 6 cycles after its AR and a credit at ``ucie{k}_rx_credit`` is usable 2 cycles
  later, so counter 3 must grow by the cycles from the AR to the first returned credit, less 8
  and plus 4. In the second case even tenants hold one held read under a tag cap of 1 and odd
  tenants one 64-byte held read under a share of 64 (``cap`` of 256), each with a second read
  waiting. Counter 2 must grow by the cycles from the second read's AR to the held read's last
  beat at ``ucie{k}_rx``, within 8 either way, since the release follows the beat by at most
  the return latency.

Share levels (``test=caps``)
  At caps of 4 x 256 down to 4 x 64 bytes every tenant but one gets held reads of 32 or 64 bytes
  on every module while the credits are spent, one less than its queue holds (nine at 12 tenants).
  Once the picks have settled, each tenant must hold exactly the longest run of its reads from the
  head whose bytes fit the share that its partition reports. The share is read before the picks,
  after them and after the count. The broker may move share while the reads are picked, and may
  then leave a partition with less share than it has outstanding, so a tenant whose share moved is
  judged only on its next read not fitting the last share. At 64 bytes no share can move, and at
  96 no partition holds the 128 bytes of spare share for which the liveness rule asks the broker
  to move share. At these two levels, on every module whose shares stayed put, every pick must
  also follow the pick-order model within the reported shares and quanta, with a flit in every
  cycle while some head fits. At least eight modules must be judged this way.

Release watch (``test=small_caps``)
  One tenant per module, each on its own module, with a share of 64 (``cap`` of 256, which
  cannot move) or of at least 96 (``cap`` of 384 with no other partition using the tenant), or a
  tag cap of 1 to 3. Returns come in order after 12 cycles and R is always ready. The interface
  releases a read's charge and its tag when its last beat leaves the return buffer, and a read
  waiting only for a tag has its flit within 7 cycles of that beat at ``ucie{k}_rx``. A read
  waiting only for the charge or the tag cap must have it just as soon, so a flit is due in every
  cycle in which the flits before it, less the reads whose last beat arrived at least 7 cycles
  earlier, leave room under the share or tag cap for a head at least 6 cycles old. This also
  asks for back-to-back picks while the tenant fits. With a share of 64 the tenant's bytes at the
  pins never pass 64.

Release across a lowered share (``test=small_caps``)
  Every tenant holds a 64-byte read and then a 32-byte read on every module when its cap drops
  to 256, so each partition stands 32 bytes above its new share of 64. The tenant then gets one
  more 32-byte read, which must wait. The die returns the 64-byte read with beat 1 one cycle
  before beat 0, for one tenant at a time, with R always ready and nothing else of the module in
  flight, so no other request is picked for the R stage between beat 0 and the release. The
  charge and the tag of that read are released together, after which the waiting read fits its
  share exactly (32 bytes outstanding and 32 waiting). As in the release watch, its flit is then
  due within 7 cycles of beat 0 at ``ucie{k}_rx``, the limit for a read that waits for that tag.
  The last tenant carries the cap writes, so it is taken in a second group with tenant 0 as the
  writer, and every tenant is measured once on every module. The case was added for partition
  survivor control 102 (Mutant check). On the RTL and the reference model every case takes 7
  cycles, since beat 1 leaves the buffer one cycle after the bypassed beat 0.

Donors and lone partitions (``test=caps``)
  In each of four passes each of the first twelve tenants has one donor partition holding 320 to
  512 bytes of held 64-byte reads (a different amount for each tenant) when its cap drops, while
  the other three ask for more than their new share. Until the donor has drained, the chip
  checker allows no other partition past the new share. Once it has drained, its spare share must
  reach at least one receiver within 1,000 cycles. Only twelve tenants take part because each
  holds up to eight tags on every module, and 24 tenants would need 192 of a module's 128.

  A receiver can start a pass with the smallest share, 64 bytes, left by the reclaim of the pass
  before, and no share grows while its donor holds more than its new share. Reads beyond that
  share wait in the tenant's queue, and a full queue may hold AR for the whole module until the
  donors let go. Each receiver therefore gets ``2 + 128 / TENANTS - 1`` held 32-byte reads, 11
  at 12 tenants and 6 at 24, which never fill its queue. The lowered cap is four times a share
  that stays under those reads, so every receiver is held by it: 1024 (a share of 256) up to 16
  tenants, and 640 (a share of 160) at 24.

  Four more passes follow, in which every tenant asks for more than 256 bytes on one partition
  alone, and that partition must get more share within 1,000 cycles, since each of the others
  has 256 bytes to spare.

Share under repeated short holds (``test=caps``)
  Every cap drops to 1024. In each of three passes one partition fills the share of each of the
  first twelve tenants with held 32-byte reads. Each tenant then gets one more read every
  ``TENANTS`` cycles, and the die returns one of its held reads two cycles after that read's AR,
  so the tenant is held by its share for a few cycles of every ``TENANTS`` while another
  partition has at least 128 bytes to spare. Its share must grow within 1,000 cycles, and the
  bench reads it through module 3 every 50 cycles until it has. The partition reports to the
  broker one tenant a cycle, so the held cycles keep their place in the report round. The passes
  start a third of a round apart by the bench's cycle count, so in some pass no report of a
  tenant falls in a held cycle, and the partition must remember the hold until the report.

Small caps recovered (``test=small_caps``)
  Tenant 2's tag cap of 1 is in force when the top executes the raising write, before its
  response, and its five other held reads can then be picked one per cycle, so all six must be at
  the die within 2 + 6 + 4 cycles of the response. Tenant 1's raised cap is in force 32 cycles
  after the write, and a partition held by its share while the cap has room gets more share
  within 1,000 cycles, so every module must hold a third read by 32 + 1,000 + 2 + 4 cycles after
  the response. Neither bound depends on the random traffic before it, and a design that keeps
  either cap low never meets it.

Return latency
--------------

A beat is held to the limit of 6 cycles when nothing of its own module competes with it for R.
The bench takes that to mean that every earlier beat of its tenant reached ``ucie{k}_rx`` in an
earlier cycle, that no configuration packet or unsupported request of the module is waiting for
its response, that every other beat of the module between the pins was itself held to the limit,
and that ``noc{k}_r_ready`` stayed high from the beat's arrival. Beats of other tenants in
neighbouring cycles are no excuse for a late beat. In the workload and latency runs no beat is
excused, and the workload run holds 2,300 beats per module to the limit.

Reset entry
-----------

The second part of ``test=lclk_reset`` judges the first cycles of an lclk reset, which the
assertions leave open until the tenth. Cycle 0 is the cycle in which ``lrst_n`` is low at the pin.
The masters and the remote dies are reset with the pin as in every run, but here the bench keeps an
AR on every module in every cycle while ``lrst_n`` is low. It takes the module's sources in turn
and changes only when it is accepted. The traffic before each reset starts only once the link
credits are all granted, so a flit leaves in every cycle up to the reset. The run records the pins
from the cycle before ``lrst_n`` falls until two cycles after every ``ucie{k}_rx_ready`` is high
again, and then judges the record:

- ``ucie{k}_rx_ready`` falls in the same cycle on every module, and in cycle 6 at the latest,
  since the reset reaches the logic five cycles after the pin and the outputs are registered.
- ``noc{k}_ar_ready``, ``noc{k}_r_valid`` and ``ucie{k}_tx_valid`` are high in the cycle before.
  Otherwise a late fall would not show, and the run fails.
- From the cycle in which ``ucie{k}_rx_ready`` falls until it rises again, those three outputs are
  low and no AR is accepted.
- In the BIST part ``ucie{k}_rx_ready`` is low throughout, since BIST holds the logic.
  ``bist_done`` must be high, with ``bist_fail`` zero, up to the cycle in which
  ``ucie{k}_rx_ready`` fell in the first reset, and low from that cycle on. The other outputs
  stay low and no AR is accepted until ``ucie{k}_rx_ready`` rises.

An AR accepted between cycle 0 and the fall is lost with the reset, which the interface allows,
because the logic is not yet in reset then. ``test_mode`` stays low, since with it high the reset
bypasses its synchronizer and enters earlier.

On the RTL ``ucie{k}_rx_ready`` falls in cycle 6 and rises 6 cycles after ``lrst_n`` rises. The
reference model takes a cycle less for both, because it clears its outputs in the cycle in which
its reset pipeline ends. Both are within the limit, and in both the other outputs fall in the same
cycle as ``ucie{k}_rx_ready``. On the RTL of ``e29c258``, before AR ready, R valid, TX valid and
``bist_done`` were cleared from the reset's next-cycle value, these cases fail in every reset on
every module, and every other run passes. The first lines of each kind are::

   module 0, pass 0: noc_ar_ready noc_r_valid ucie_tx_valid high in cycle 6 of the lclk reset, after ucie_rx_ready fell in cycle 6
   module 0, pass 0: AR accepted in cycle 6 of the lclk reset, after ucie_rx_ready fell in cycle 6
   BIST: bist_done high in cycle 6 of the lclk reset, but ucie_rx_ready falls in cycle 6

Workload figure
---------------

The window opens 300 cycles after the masters start and lasts 2,000 cycles. Every R handshake on
the four modules inside it counts 32 bytes. ``read_gbps`` is these bytes divided by the window's
length in ns. The run also prints ``window_start_ns`` and ``window_end_ns`` for the power window.
At one beat per cycle on each module the figure is 128, against a goal of at least 127.

Results
-------

Both designs were built with Verilator 5.046. The stimulus was swept over seeds
(``+seed=N +verilator+seed+N``) on the partition's bench build: ``test=caps`` and
``test=small_caps`` on seeds 2 to 101 and ``test=map`` on seeds 2 to 21, and all twelve runs of the
top's build on seeds 2 to 11. No run failed in the sweep. The failures seen on earlier seed sweeps
came from the bench: the two clock domains shared one random stream, held reads were not let go
during drains, one donor check was wrong, and a share-move check assumed a drain ends within 400
cycles.

The donor case also failed at 24 tenants, on 19 of seeds 2 to 21, with "AR queues of the masters
not taken within 400 cycles". It gave every receiver twelve reads. A trace of the default seed
shows the cause on all four modules. Tenant 3 on partition 0 kept the share of 64 bytes that the
reclaim at cycle 17,556 had left it. The raised cap at 17,782 regrew the other three partitions
one visit at a time, and the lowered cap at 17,862 came before the broker reached partition 0.
Its first two reads were picked by cycle 17,936 (``sched`` ``fit_share`` low from then on), five
more filled its queue by 17,980, and at 17,987 the eighth stopped the AR buffer (``ar_in``
``take`` low). ``noc0_ar_ready`` fell at 17,989 and stayed low, since the donor held 384 bytes
against its share of 256 and no share may grow until it drains. This is what the interface
asks for. At 12 tenants three receivers on every module started the first pass at 64 bytes as
well, and their twelve reads fitted only because two were picked and the queue holds ten, which
left it full. The case now gives each receiver the reads that fit 64 bytes and a queue one short
of full, and the donors' AR may wait the broker's 1,000 cycles and 40 more, since at 24 tenants
a queue holds five of a donor's eight reads. A copy of the broker that never reclaims share fails
the case at 24 tenants in three of its four passes, with every receiver held at 160 bytes.

The times below were taken before the two directed cases of ``test=latency`` were added.
The RTL column is a plain build, and the sign-off column the build that the mutant check makes
(``-O1``, random initial values, every mutant present and switched off).

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - model (s)
     - RTL (s)
     - sign-off build (s)
   * - ``test=workload``
     - 2,452
     - 0.05
     - 0.17
     - 0.25
   * - ``test=ooo``
     - 2,716
     - 0.06
     - 0.22
     - 0.29
   * - ``test=order``
     - 6,998
     - 0.11
     - 0.48
     - 0.75
   * - ``test=config``
     - 6,938
     - 0.07
     - 0.38
     - 0.64
   * - ``test=caps``
     - 16,405
     - 0.23
     - 1.02
     - 1.77
   * - ``test=small_caps``
     - 14,013
     - 0.11
     - 0.78
     - 1.27
   * - ``test=lclk_reset``
     - 3,261
     - 0.04
     - 0.24
     - 0.33
   * - ``test=rclk_reset``
     - 1,678
     - 0.04
     - 0.13
     - 0.18
   * - ``test=errors``
     - 9,804
     - 0.14
     - 0.68
     - 0.96
   * - ``test=bist``
     - 7,323
     - 0.08
     - 0.43
     - 0.63
   * - ``test=map``
     - 11,733
     - 0.14
     - 0.87
     - 1.16
   * - ``test=latency``
     - 1,378
     - 0.03
     - 0.09
     - 0.13
   * - all twelve
     -
     - 1.1
     - 5.5
     - 8.3

With ``lone_tag``, the repeated share holds and ``release_over_cap`` added, the bench check
(``signoff run --only design,bench,coverage``) on the RTL of ``2f01245`` reports 4.5 s of
simulation for the twelve runs together at the top and 4.8 s at the partition, against the
limit of 40 s.

On the RTL ``read_gbps`` is 128.00 (``signoff run --only lock,design,bench`` at both levels). The
two directed cases of ``test=latency`` were first run on the RTL before the fixes of the design
review's findings R1 and R2, and both failed: tag 25 of module 0 was reused 8 cycles after its last
beat at ``ucie0_rx`` (limit 7), and a beat that met a probe reached ``noc1_r_*`` after 7 cycles
(limit 6). With the release from the take register, ``reversed_returns`` passes. A bounded probe
rule left ``probe_meets_beat`` failing at module 0, cycle 1996, AR offset 5 (7 cycles). With the
late-beat rule of the Partition design note (Return side) it passes at both levels: 10 cases per
module, worst 6 cycles, while the rest of ``test=latency`` shows a worst tag reuse of 7 cycles and
a worst return latency of 5 (``signoff run --only lock,design,bench`` at both levels).

Coverage
--------

``signoff run signoff/NAME.toml -j 3 --only design,bench,coverage`` on the RTL of commit
``2f01245`` and this bench passes at both levels, with no exclusion. The partition's figures
count the modules of ``u_part0``.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
   * - ``surat_qos``
     - 99.84% (1,248 of 1,250)
     - 99.67% (607 of 609)
   * - ``qos_part``
     - 99.74% (782 of 784)
     - 99.74% (387 of 388)

Two places are not reached, and no bench case can reach them:

* ``qos_bist``, the branch that sets ``bist_fail`` on a mismatch, with its two lines. The bench's
  memory models are good, so March C- never mismatches. ``make check-bist`` covers the branch on
  the netlist with a stuck-at cell in a copy of each model.
* ``sq_broker``, the saturating arm of ``report_reclaim`` (``units >= 2045``). A partition
  reports its outstanding bytes of one tenant, which 128 tags of 64 bytes limit to 8,192 bytes,
  or 256 units of 32 bytes.

Mutant check
------------

``signoff run signoff/NAME.toml -j 3 --only mutants``, first on the RTL of commit ``c0a865d``
with the bench that only derives its settings from ``TENANTS``, then with the ``lone_tag`` and
repeated-hold cases added, then on the RTL of ``2f01245`` with ``release_over_cap`` added as
well, and last on the RTL of ``4a2388d`` (input registers at the register bus, configuration
response and broker grant pins), first with the bench's waits for full dies in one task and then
with the second pick-order pass of ``test=order``, and then on the RTL of ``4fb81dc`` (the NoC
input registers) with that bench. The top was also run on ``4a2388d`` with the bench as it stood
before these changes. Both levels pass the runs on ``2f01245``, ``4a2388d`` and ``4fb81dc``:

.. list-table::
   :header-rows: 1

   * - level
     - RTL and bench
     - all (bar 26 of 30)
     - control (bar 14 of 20)
     - run time
   * - ``qos_part``
     - ``c0a865d``, settings from ``TENANTS``
     - 25
     - 16
     - 6 min 29 s
   * - ``qos_part``
     - ``c0a865d``, with ``lone_tag`` and repeated holds
     - 27
     - 16
     - 4 min 53 s
   * - ``qos_part``
     - ``2f01245``, with ``release_over_cap``
     - 27
     - 17
     - 4 min 49 s
   * - ``surat_qos``
     - ``c0a865d``, settings from ``TENANTS``
     - 27 (one more proved equivalent)
     - 19
     - 13 min 46 s
   * - ``surat_qos``
     - ``c0a865d``, with ``lone_tag`` and repeated holds
     - 27 (one more proved equivalent)
     - 19
     - 13 min 24 s
   * - ``qos_part``
     - ``4a2388d``, waits for full dies in one task
     - 27
     - 18
     - 4 min 57 s
   * - ``qos_part``
     - ``4a2388d``, second pick-order pass (``-j 4``)
     - 27
     - 18
     - 3 min 44 s
   * - ``qos_part``
     - ``4fb81dc``, second pick-order pass (``-j 4``)
     - 28
     - 18
     - 3 min 54 s
   * - ``surat_qos``
     - ``2f01245``, with ``release_over_cap``
     - 27 (one more proved equivalent)
     - 19
     - 12 min 34 s
   * - ``surat_qos``
     - ``4a2388d``, bench before that change
     - 26 (one more proved equivalent)
     - 19
     - 16 min 32 s
   * - ``surat_qos``
     - ``4a2388d``, waits for full dies in one task (``-j 2``)
     - 26 (one more proved equivalent)
     - 19
     - 22 min 20 s
   * - ``surat_qos``
     - ``4a2388d``, second pick-order pass (``-j 4``)
     - 27 (one more proved equivalent)
     - 19
     - 12 min 38 s
   * - ``surat_qos``
     - ``4fb81dc``, second pick-order pass
     - 28 (one more proved equivalent)
     - 19
     - 14 min 8 s
   * - ``qos_part``
     - ``39563ae`` (frozen RTL, ``-j 4``)
     - 28
     - 18
     - 7 min 32 s
   * - ``qos_part``
     - ``fdeeef6``, with ``release_across_share`` (``-j 4``)
     - 28
     - 19
     - 6 min 57 s

The new cases were written for partition survivors 23, 24, 101 and 107. ``lone_tag`` catches 23
and the repeated holds catch 24, and each was also run by hand on a copy of the RTL with the
fault: ``lone_tag`` saw a flit 7 cycles after its AR in rounds 1 and 3, and the repeated holds
left tenant 6's share at 256 bytes in two of the three passes. ``release_over_cap`` catches 107
but not 101. The survivors that remain, and why the bench does not catch them:

* partition 8, the reset value of ``brk_rpt_tenant`` with bit 1 set. The top acts on the report
  only with ``brk_rpt_valid``, which is low in reset, so no pin of the top shows it.
* partition 12, ``drain == 2'd1`` inverted in ``qos_bist``. ``done`` then rises at once after
  reset and the partition's March C- never starts. The top's ``bist_done`` waits for the longer
  test of the statistics macros, and with good memory models ``bist_fail`` stays low either way,
  so it shows only with a faulty memory, which the bench cannot have.
* partition 27, bit 1 of tenant 11's applied share stuck at 0. The broker grants shares in units
  of 32 bytes, so the bit is always 0.
* top 1, tenant 9 of partition 1 always ranked after the last R winner. The order of beats of
  different tenants on R is free, and the return latency is judged only for a beat without a
  competitor, where the rank plays no part.
* top 18, a clock gate's clock inverted, which a zero-delay simulation cannot see.
* top 19, the partition's own AR guard on BIST inverted in partition 2. The top starts the
  partitions' BIST only when no module has accepted an AR since reset, so the partition's guard
  never acts in the top.
* partition control 101, the case item for a step of one unit in the share compare of tenant 3
  for a head that was not picked, matched for other steps too. ``release_over_cap`` stands
  tenant 3 at its share with a 32-byte and then a 64-byte read waiting, and the mutant still
  survives. It is traced below as control 102 of the later draws, and ``release_across_share``
  catches it.
* partition control 109 and top control 106, a bank's write enable stuck at 1. A read then also
  writes the entry that it reads, which is never read again, since a beat waiting for R stays
  in the R register or a skid entry.
* partition control 95, ``unsup_probe`` of tenant 8 cleared in the branch that ends a request
  of that tenant (``grant`` and ``is_last``), where the RTL keeps it. This is equivalent at the
  pins (below).

The draw follows the RTL, so the runs on ``4a2388d`` number their mutants afresh. The partition's
survivors there are 8, 12, 29 and control 95 and 102, which are the faults of partition 8, 12,
27 and control 95 and 101 above, and no bank write enable is drawn. The top keeps survivors 1,
18, 19 and control 106, and adds top 29, the case item for a step of zero inverted in the share
compare of tenant 6 of partition 3 for a head that was not picked. It is the same kind of fault
as partition control 101 and survives the bench before and after the change of the waits alike.
In the first pick-order pass tenant 6 of module 3 has the fourth smallest quantum, and a copy of
the RTL with this compare failing for a step of zero in every partition broke the pick order only
on module 1, where tenant 6 has the tenth. The second pass rotates the quanta by half the
tenants, and ``test=order`` then catches top 29. Partition control 102 (the case item for a step
of one unit taken for every larger step of tenant 3) still survives it. On ``4fb81dc`` the
partition's survivors are 8, 12 and control 95 and 102, and the top's 1, 18 and control 106.

We ran the partition's check again on the frozen RTL (``signoff run signoff/qos_part.toml -j 4
--only lock,design,bench,mutants``), first with the bench of ``39563ae`` and then with
``release_across_share`` added in ``fdeeef6``. The draw numbers the faults as on ``4fb81dc``,
except that the ``brk_rpt_tenant`` reset value is now partition 9. On ``39563ae`` the survivors
were 9, 12 and control 95 and 102. On ``fdeeef6`` control 102 is caught by ``test=small_caps``
and the survivors are 9, 12 and control 95. The mutant check's line for it reads::

   102,control,caught,test=small_caps,"rtl/qos_sched.v:110: the case match for '3'd1: share_covers = ~sign;' stuck at 1, in the logic of sched.tenant[3].fit_share_stay"

Control 102 holds the match for a step of one at 1. The check builds the case as a tree of
two-way multiplexers, in which that match also chooses between the arms for steps of one and
two, so the arm for one (``~sign``) is taken for a step of zero and for the codes 6 and 7. Codes
6 and 7 arise only for heads that are not reads, whose share fit is never used. A step of zero
for a read is a 32-byte head in a cycle that releases a 64-byte read of the tenant, and the
compare then asks for a room of 0 where -1 is enough. A tenant exactly 32 bytes above its share
thus waits one cycle more for its head after such a release. Only a lowered cap puts a tenant
above its share, and every held read of ``release_over_cap`` is 32 bytes, so no earlier case
released 64 bytes there. ``release_across_share`` does. In the mutant's run, and on a copy of
the RTL with the fault in tenant 3 of every partition, its check fails on all four modules with
"module 0 tenant 3: flit 8 cycles after the last beat that brought the tenant back to its share,
limit 7". The RTL and the reference model take 7 cycles in all 48 cases. With the case,
``test=small_caps`` runs 16,900 cycles against 16,205 before, and the bench check reports 8.6 s
of simulation for the twelve runs at the partition and 10.5 s at the top (both on ``fdeeef6``,
on a loaded machine).

Control 95 cannot change any pin, for every tenant and not only tenant 8. ``unsup_probe[t]`` is
set by the grant of a probe, which is never the tenant's last grant (``is_last`` needs
``unsup_known``), so the head stays. The take and stage registers move on in every cycle, so
the flag is cleared two cycles later, when the probe reaches the R stage. In those two cycles
the tenant's head is the unsupported request with ``unsup_known`` low, and nothing can grant it:
``unsup_ok`` is masked by the flag itself, bank reads, the bypass and the late beat need a read
at the head, and a slot response needs a configuration packet. The branch that the mutant
changes is therefore never entered with the flag set. We also ran all twelve runs on two copies
of the RTL made for this. The copy with the fault in tenant 8 of every partition passes every
run. The copy that prints every cycle in which a tenant is granted while its ``unsup_probe`` is
set printed nothing, with the flag set in 1,996 cycles over ``test=order``, ``lclk_reset``,
``errors`` and ``latency``. The mutant check's proof did not decide it within its time, since
the argument rests on the order lists of ``qos_tags`` as well as on ``qos_rout``.

Partition 12 was checked again on the frozen RTL and the reasoning above still holds. The top's
BIST result register ANDs the partitions' ``bist_done`` with that of the statistics macros,
whose March C- sweeps 256 addresses against the partition's 128, so an early ``done`` from a
partition never reaches ``bist_done``, and ``bist_fail`` stays low with good models.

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

Each new or changed check was then seen to fail on one fault, made either in a copy of the
reference model or of the bench, in a wrapper around its ports, or by the mutant check. Every
other run passed on each of the earlier designs unless named here.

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
   * - a raised cap adds no share and the broker never moves share (model)
     - small_caps, caps
     - tenant 1 holds 2 reads 1,039 cycles after the raise; ``share[0]`` of partition 0
   * - a raised tag cap ignored (model)
     - small_caps, order, config
     - tenant 2 holds 1 read 13 cycles after the raise; held tenant released; read-back
   * - the broker moves share only for tenants 0 to 7 (model)
     - caps
     - no receiver gets the donor's share; a lone partition is held for 1,007 cycles
   * - the donor gives share it still has outstanding, also while a cap drains (model)
     - caps
     - chip-wide cap; share levels
   * - tenant 5 gets two quanta per refill (model)
     - order
     - pick order; service shares (no common number of rounds)
   * - a share fit tested with ``<`` for tenant 6 (model)
     - caps
     - share levels
   * - counter 3 never counts tenant 4, counter 2 ignores the share (two models)
     - config
     - statistics 2 and 3 (grew by 0)
   * - per-source request count wraps at 32, or at 128 (two models)
     - map
     - map write of an idle source refused
   * - unsupported requests of ARLEN 100 or more end a beat early (model)
     - errors
     - RLAST; SLVERR beat count
   * - write data bit 19 lost in packets from module 2 (model)
     - config
     - write data bits
   * - spent deficit bit 12 inverted, module 2 tenant 7 (mutant)
     - order
     - pick order
   * - round-robin wrap lost in module 0 (mutant)
     - order
     - pick order
   * - a held tenant topped up in refills, module 2 tenant 6 (mutant)
     - order
     - held tenant released (5 reads before the runner)
   * - two share compares of the scheduler, module 1 tenant 4 and module 3 tenant 6 (mutants)
     - small_caps
     - release watch
   * - counter 3 of module 1 tenant 11 held at 0, and its increment of module 2 tenant 1 at 0
       (mutants)
     - config
     - statistics 2 and 3
   * - bit 2 of the unsupported beat count of module 0 stuck at 1 (mutant)
     - errors
     - RLAST under random unsupported lengths
   * - the waits for full dies cut to 5 cycles in ``test=latency`` and in the holding-buffer
       case (bench copy, on the model, no other run made)
     - latency, ooo
     - tags or held reads at the die
   * - the share compare of tenant 6 for a head that was not picked fails for a step of zero,
       in every partition (RTL copy, only ``test=order`` made)
     - order
     - pick order, on module 1 in the first pass and on module 3 only in the second
   * - AR ready, R valid, TX valid and ``bist_done`` cleared a cycle after
       ``ucie{k}_rx_ready`` falls (the RTL of ``e29c258``)
     - lclk_reset
     - outputs after ``ucie{k}_rx_ready`` fell, AR accepted, ``bist_done``
   * - the lclk reset pipeline one flop longer (RTL copy, only ``test=lclk_reset`` made)
     - lclk_reset
     - latest cycle of ``ucie{k}_rx_ready`` (cycle 7)
   * - the outputs of partition 2 cleared a cycle later (model, only ``test=lclk_reset`` made)
     - lclk_reset
     - ``ucie{k}_rx_ready`` in the same cycle on every module
   * - ``bist_done`` cleared a cycle early (model, only ``test=lclk_reset`` made)
     - lclk_reset
     - ``bist_done`` (low in cycle 4)
   * - ``ucie1_rx_ready`` stuck at 1 (model, only ``test=lclk_reset`` made)
     - lclk_reset
     - ``ucie{k}_rx_ready`` falls in the reset
   * - ``bist_fail`` of ``00100`` (model, only ``test=lclk_reset`` made)
     - lclk_reset
     - ``bist_fail`` zero while ``bist_done`` is high
   * - the masters stopped 60 cycles before each reset (bench copy, only ``test=lclk_reset``
       made)
     - lclk_reset
     - outputs high before the fall (``ucie{k}_tx_valid`` low in cycle 5)
   * - the statistics clear address kept through a reset, so that a clearing cut short by a
       second reset goes on from where it stopped (``clear_addr`` left out of the reset of
       ``sq_stats``; RTL copy, all twelve runs made)
     - lclk_reset
     - statistics after a reset: after the second reset in the clearing, module 0's first
       statistics read answered 112 cycles too early. The first read of every module was
       answered by 162 cycles after ``lrst_n`` rose, against 290 on the RTL and 272 on the
       reference model, which passes ``test=lclk_reset``. Every other run passes

Not checked
-----------

- Statistics c = 2 and 3 are compared exactly only after BIST and after an lclk reset, where they
  must be zero, and within 8 cycles in the two directed cases of ``test=config``. Under random
  traffic the pins do not show when a head read was held.
- ``grant`` values are checked against their range only. ``share`` is read for the share levels
  and the share moves. The rule that no share grows while a lowered cap drains is checked only
  through its effect on the sum at the pins. A raised cap while a lowered one drains is not
  tested.
- The pick order is predicted only with every tenant backlogged and, where shares bind, only at
  shares of 64 and 96 bytes on modules whose shares did not move. Under random traffic only work
  conservation in the two-tenant phases and the caps are checked.
- The release watch takes the tag reuse limit for a read held by its share or tag cap, which the
  interface note does not state.
- The liveness of the broker is tested only with another partition holding spare share, not with
  free room under the cap.
- Scan: ``scan_en`` and ``scan_in`` stay at zero and ``scan_out`` is not read. ``test_mode`` is
  raised only to show that BIST cannot start.
- The exact cycle in which the lclk domain leaves reset, beyond the windows given above, and the
  cycle in which the rclk domain enters it. Reset entry of the lclk domain is bounded only by
  cycle 6, and with ``test_mode`` high not at all.
- RX beats and credits while the lclk logic is in reset, since the remote die is reset with the
  pin and sends none.
- Map writes across partitions.
- ``TENANTS`` other than 12 in sign-off, since the bench overrides no parameter. Other counts
  run only through copies of the RTL and bench with ``TENANTS`` set, as ``make check-throughput``
  makes them. With the RTL of ``a619895`` and this bench at 24 tenants, all twelve runs pass, and
  ``test=caps`` passes on seeds 2 to 21 as well.
- Gate-level runs. The netlist of the mutant check's flattened design was run only as the mutant
  check runs it, with every mutant switched off.
- Unknown values. Verilator simulates two states, so X propagation is left to the four-state
  reset check.
- A late beat copied from the holding buffer while the next RX beat enters the same bank. In
  ``probe_meets_beat`` no third beat follows, so a late beat read from its bank instead of the copy
  would pass the bench. The Murphi model of the tag pipeline covers it
  (``tagpipe_late_from_bank.patch``).
