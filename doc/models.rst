Protocol models
===============

Two Murphi models check the places where surat-qos keeps protocol state across a pipeline. The
first is the broker's share protocol on ``brk_*``, with its messages in flight between the top
and two partitions. The second is the return path of one partition (tags, order lists, return
buffer and R stage), stepped cycle by cycle. Each is sized as small as it can be while requests
still collide, and each checks ownership, data, order and progress.

The models are checked with Rumur (Debian package ``rumur``). ``make model`` runs them, outside
CI. The same scripts can be called directly:

.. code-block:: sh

   model/murphi/run.sh            # both models
   model/murphi/check_broken.sh   # the deliberately broken copies

``run.sh`` translates each model with ``rumur --threads 4 --deadlock-detection stuttering``,
compiles the verifier with ``gcc -O2 -mcx16`` and runs it under a limit of 300 s. Build products
and logs go to ``build/model/``. The script exits non-zero when a model reports an error, when
the translation or the compilation fails, when the verifier gives no result within the limit, or
when Rumur or the compiler is missing. ``MODEL_THREADS`` and ``MODEL_TIME_LIMIT`` change the
thread count and the limit.

Results
-------

Measured on the project machine (15 hardware threads, shared with other jobs) with four verifier
threads.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - memory
     - result
   * - ``share.m``
     - 4,971,904
     - 44,266,904
     - 101 s
     - 226 MB
     - no error, three covers hit
   * - ``tagpipe.m``
     - 1,532,848
     - 12,077,932
     - 60 s
     - 88 MB
     - no error or deadlock, two covers hit

Of the tag pipeline's states, 1,430,392 belong to the real bank map and 102,456 to the stress
start state described below. Run times vary with the load of the machine. Rumur reports a cover
that is never hit as an error, so the covers also show that the cases they name were reached.

Each model also has deliberately broken copies in ``tests/cases/murphi/``. The first line of a
copy names its bug, and the second the error that the checker must report. ``check_broken.sh``
runs every copy and passes only when each fails with its own error (40 s for all seven).

.. list-table::
   :header-rows: 1

   * - copy
     - bug
     - checker reports
   * - ``share_old_seq.m``
     - headroom freed on a report with the old sequence bit
     - invariant "bounds cover every partition"
   * - ``share_second_grant.m``
     - a new grant sent before the last one is echoed
     - invariant "bounds cover every partition"
   * - ``share_no_reclaim.m``
     - no share is ever taken back from a partition that is not hungry
     - liveness "a partition can take all spare share"
   * - ``tagpipe_no_bar.m``
     - R not barred from the oldest held write's bank when the holding buffer is full
     - write-holding buffer overflow
   * - ``tagpipe_first_beat_context.m``
     - tag context read on a read's first beat only, its ID held for the second
     - beat carries the ID of a completed read
   * - ``tagpipe_early_release.m``
     - tag released when the first beat of its read leaves R
     - invariant "a tag is free, on one list or draining"
   * - ``tagpipe_no_hold.m``
     - a write that loses a bank conflict is dropped
     - deadlock

Share protocol
--------------

``share.m`` holds one tenant, two partitions and the broker. Shares, bytes and the cap are in
units of 64 B, and every read is 64 B. ``cap[t]`` is 4 or 5 units (256 or 320 B), and after reset
each partition has 2 units. The broker follows the rules of ``sq_broker``, and the partition side
those of ``qos_share`` and the scheduler:

- A partition issues a read while its outstanding bytes plus the read fit the share it has
  applied, and completes reads at any time. It applies every grant it receives.
- A partition reports its outstanding bytes, the sequence bit of its applied share and a hungry
  flag. Hungry may be set only while the next read would not fit.
- The broker keeps, per partition, the granted share, a bound, the last reported bytes, the
  sequence bit, a pending flag and the hungry flag of the last echoing report. The bound covers
  the partition's outstanding bytes under every grant that it may have applied.
- Only a report that echoes the last grant is used. It clears pending, and when its bytes fit
  the granted share the bound drops to that share.
- A partition with a grant in flight gets no other grant.
- Outside a rebalance, a visit raises one hungry partition by the free room (at most 256 B). When
  no room is free and some partition is hungry, it reclaims one partition that is not hungry and
  has at least 128 B of share above its reported bytes, down to those bytes plus 64 B.
- A cap write starts a rebalance. A share above ``cap / 2`` is cut to it once the partition has
  echoed its last grant. Shares below it grow only once every bound equals its grant, that is,
  once the lowered shares have drained. The rebalance ends when every share equals ``cap / 2`` and
  the bounds fit the cap.
- Cap writes come at any time, also during a rebalance, so a raise while a lowered cap drains is
  covered.

The two partitions stand for the four of the design, and ``cap / 2`` stands for ``cap[t] / 4``.

Checks:

.. list-table::
   :header-rows: 1

   * - property
     - kind
   * - bound of each partition at least its applied share, its outstanding bytes and its grant
     - invariant
   * - sum of bounds within ``cap[t]`` outside a rebalance (the assertion in ``sq_broker``)
     - invariant
   * - sum of bounds, and sum of max(applied share, outstanding), within the highest cap written
       since the shares last settled, and within ``cap[t]`` outside a rebalance
     - invariant
   * - every applied and granted share at least 64 B
     - invariant
   * - a report shows no more bytes than the bound, and echoes no bit that was never sent
     - error on receipt
   * - a partition never receives a grant with the bit it has already applied
     - error on receipt
   * - a rebalance always ends
     - liveness
   * - each partition can reach a share of ``cap[t]`` less 64 B once the shares have settled
     - liveness

Rumur's liveness is "from every reachable state a state that meets the property can be reached".
It shows that nothing gets stuck, not that a fair broker gets there. The second property is what
the interface promises a held partition, without the 1,000 cycles.

What the model leaves out:

- Timing. Messages take any time, so the 32 cycles in which a cap write binds and the 1,000
  cycles of the share rule are not checked. Before a cut is applied, the sum of outstanding bytes
  is held to the highest cap since the last settle, not to the new cap.
- The broker's two-stage visit pipeline. A visit is atomic here. In the RTL a visit reads its
  tenant's state two cycles before it commits, and only reports can change that state in between.
  Reports only lower bounds and clear pending flags, so the older values are the safer ones, but
  the model does not show it.
- A report link of depth 1. The ``brk_rpt_*`` path has two registers, but a partition reports
  each tenant once every ``TENANTS`` cycles (12 as built), so one report of a tenant is in flight
  at most. The grant link has depth 2, and the rule of one grant in flight keeps it at one. A
  report link of depth 2 grew past 39 million states within five minutes.
- The request queue. A partition issues whenever its share allows it, and hungry is a free choice
  while it is held, which covers the sticky flag of ``qos_share``.
- 32-byte reads, the tag cap, deficits, other tenants and the ``grant`` register.

What had to be decided:

- The one-bit sequence needs one grant in flight per partition and tenant. Without it a report
  from before a raise can echo the bit of a later cut (second counterexample below). ``sq_broker``
  has this rule.
- A raise enters the bound before its grant is sent, and a cut or a reclaim leaves the bound alone
  until an echoing report shows the bytes under the new share.
- The bytes of an echoing report free the headroom only when they fit the granted share. A report
  with more bytes changes no bound, and a later one decides.
- The testbench's chip-wide cap check must use the higher of the old and new caps until the
  shares have settled, or the drain exception of the interface. The sum can exceed a lowered cap
  until every partition has applied its cut.
- A hungry flag is used once: a grant clears it, and only the next echoing report sets it again.

Counterexamples:

*Report from before a reclaim* (``share_old_seq.m``, the failing case of the design review's first
finding). Units of 64 B, ``cap[t]`` = 4.

1. P0 issues two reads and is at its share of 2.
2. P1 sends a report: 0 bytes, bit 0, not hungry. It stays in the link.
3. P0 reports hungry with bit 0, and the broker marks it.
4. A visit finds no free room and reclaims P1 to 1 unit with bit 1.
5. P1's old report arrives. The broken broker lowers P1's bound to 1, although P1 still applies 2.

The next visit would raise P0 to 3, and with P1 still at 2 the tenant could hold 5 units against
a cap of 4. The testbench covers this with the chip-wide cap check in ``test=caps``, which moves
shares under load.

*Report from before a raise* (``share_second_grant.m``). Found by a run of the model without the
rule of one grant in flight, which ``sq_broker`` already has.

1. P0 issues two reads, reports hungry (2 units, bit 0), and sends a second report with bit 0 that
   stays in the link.
2. ``cap[t]`` is written to 5. The visit settles at once, since 5 / 2 = 2 is the current split.
3. The next visit raises P0 to 3 with bit 1, and P0 applies it.
4. ``cap[t]`` is written to 4 before P0 has echoed bit 1. The visit cuts P0 to 2, and the bit
   toggles back to 0.
5. P0's old report (2 units, bit 0) arrives. It matches bit 0 and fits 2, so the broken broker
   lowers P0's bound to 2 while P0 still applies 3.

The rebalance can then end at 2 + 2 = 4 units with P0 still allowed 3, so the tenant can reach 5
units under a cap of 4. Testbench case: a hungry tenant on one module, ``cap[t]`` raised and
lowered again within two report periods (``2 * TENANTS`` cycles) of the raise, with the chip-wide
cap check on. The testbench has no such case yet. The Verification note, Not checked, lists the
related case of a raise during a drain.

*No reclaim* (``share_no_reclaim.m``). The liveness check fails for both partitions. An idle
partition keeps its 2 units, so a hungry one never gets more than the cap less those 2 units. The first
version of this property compared the share with the written cap instead of the settled one and
held even without reclaim, because cap writes moved the shares. It now needs the rebalance to
have ended. The testbench has the matching case (``share[0]`` read in ``test=caps``).

Tag pipeline
------------

``tagpipe.m`` is one partition's return side at four tags and two tenants, stepped one clock
cycle per rule. It follows the Partition design note, Return side, and the Pipeline table there.
In every cycle the environment may issue a read of 32 or 64 B for either tenant (tag from the
free FIFO, context written, tag appended to the tenant's order list), return any one requested
beat into RX in any order, and stall R.

.. list-table::
   :header-rows: 1

   * - table or register
     - model
   * - free-tag FIFO, tag context (tenant, ID)
     - four tags. The context regfile is read for every beat that enters R
   * - order lists
     - head, tail, next-tag links, beat of the head read and a size bit per tag
   * - return buffer
     - one entry per tag and beat, in bank ``{tag[1]^beat, tag[0]}`` at entry ``{tag[6:2], beat}``
       (just the beat at four tags)
   * - write-holding buffer
     - two entries, oldest first
   * - RX register, R stage
     - one beat each. The R stage holds its beat while R is stalled

Within a cycle, in this order:

- The R stage's beat leaves if R is not stalled. Its last beat releases the tag, which reaches
  the free FIFO at the end of the cycle.
- At most one beat enters R. It is the next beat of a tenant, taken from RX (bypass), from the
  holding buffer or from its bank, and the context is read for it. The R stage is free when it is
  empty or its beat leaves in this cycle. Any tenant with a ready beat may win, which covers the
  round-robin of the RTL.
- An RX beat that did not enter R is written to its bank. If R reads that bank in this cycle, the
  beat goes to the holding buffer.
- A held write retires into its bank when neither R nor RX uses the bank in this cycle. Entries
  of different banks may retire together.
- A full holding buffer bars R from the bank of its oldest entry for the cycle.
- The scheduler's issue and the remote die's return are registered at the end of the cycle.

Checks:

.. list-table::
   :header-rows: 1

   * - property
     - kind
   * - every tag is in the free FIFO, on exactly one order list, or in R as its read's last beat
     - invariant
   * - every beat is in at most one place (requested, RX, buffer, holding buffer, R), and stored
       beats belong to busy tags
     - invariant
   * - no write to a slot that holds a beat, and no read of an empty slot
     - error
   * - every delivered beat carries its own read's tenant, ID and data, reads of a tenant complete
       in issue order and beats in beat order, and the tag is released with the last beat
     - error on delivery
   * - the holding buffer never takes a third entry
     - error
   * - no state in which the pipeline can only stand still
     - deadlock check

The deadlock check stands for "every issued read is delivered". Issues, returns and retirements
are bounded by the four tags, so a read that can never be delivered leads, once the other reads
have drained and the stuck tenant holds every tag, to a state that only stutters. On an earlier
state of the model the same was checked as a liveness property ("all tags free" reachable from
every state). It passed, in 216 s against 52 s without it, which leaves too little margin below
five minutes.

IDs are the age of a read among its tenant's reads, renumbered when a read completes, so no
counter wraps in the state. Since a source belongs to one tenant, reads of different tenants
never share an ID, and the model compares tenant and age.

At four tags a bank holds two beats. Filling the holding buffer needs four beats of one bank
(two held, one read by R and one arriving), so with the real map the holding buffer never holds
more than one entry and the overflow check is empty. A second start state therefore maps every
beat to bank 0 and issues for tenant 0 only. There every read meets every write, the buffer
fills (covered) and the barring rule is needed. Both start states are part of every run.

What the model leaves out:

- The RTL's later return side. ``qos_rout`` and ``qos_retbuf`` now write every beat into its bank
  and read it back instead of bypassing. R never reads a bank that holds a held write or that the
  RX beat will enter as one, and only the RX beat of the pick cycle is served from the holding
  buffer. The pick is registered one cycle ahead of the R stage, tags come from a free map
  (lowest first), and the order lists keep three entries in flops and advance a cycle after the
  pick. None of this is modelled, so the results hold for the return side of the Partition design
  note only. A model of the new scheme needs the registered pick and the delayed head advance.
- Configuration responses, unsupported requests, SLVERR beats and dropped returns. They share the
  order lists but were not asked of this model.
- Byte and tag counters, deficits and link credits. Issue is free whenever a tag is free.
- The R register and the top's R slice. A stall holds the R stage directly.
- The remote die's latency. A beat may return in the cycle after its issue.

What had to be decided:

- The order-list logic must know, in the cycle a beat enters R, whether it is the read's last
  beat. The context regfile gives its data a cycle later, so a size bit per tag is kept in flops
  beside the next-tag links. ``qos_tags`` has it.
- An RX write wins its bank over a held write. The held write waits for a cycle in which neither
  R nor RX uses the bank.
- A held beat that R takes leaves the holding buffer and is never written to its bank.
- In a cycle in which the last beat of a list's head enters R and a new tag is appended to the
  same list, the head is removed first, so an emptied list takes the new tag as its head.
- The tag is released when its last beat moves from the R stage to the R register, and it can be
  issued again from the next cycle.

Counterexamples:

On the specified return side the model found none. The copies with a deliberate bug give these
traces, each from the shortest run.

*Holding buffer overflow* (``tagpipe_no_bar.m``, stress start state, tenant 0 only, one bank).

.. list-table::
   :header-rows: 1

   * - cycle
     - issue
     - return into RX
     - R
     - holding buffer after the cycle
   * - 1
     - tag 0, 32 B
     -
     -
     -
   * - 2
     - tag 1, 32 B
     - 0.0
     -
     -
   * - 3
     - tag 2, 64 B
     - 1.0
     - 0.0 by bypass
     -
   * - 4
     - tag 3, 64 B
     - 2.0
     - stalled; 1.0 written
     -
   * - 5
     -
     - 3.0
     - stalled; 2.0 written
     -
   * - 6
     -
     - 2.1
     - reads 1.0; 3.0 held
     - 3.0
   * - 7
     - tag 0, 32 B
     - 3.1
     - stalled; 2.1 written, so 3.0 cannot retire
     - 3.0
   * - 8
     -
     - 0.0
     - reads 2.0; 3.1 held
     - 3.0, 3.1
   * - 9
     -
     -
     - reads 2.1 from bank 0; 0.0 cannot be held
     - overflow

Beats are written tag.beat. With the barring rule, R may not read bank 0 in cycle 9, so 0.0 is
written directly and the buffer keeps its two entries. This is the design review's overflow case
at four tags, and ``test=ooo`` runs it at full size (three successive reads of one bank while
three returns for that bank arrive).

*Context read on the first beat only* (``tagpipe_first_beat_context.m``). Tenant A issues a
64-byte read on tag 0, tenant B a 32-byte read on tag 1. The beats return as A0, B0, A1 in
successive cycles with R ready, and each bypasses. A1 enters R with the ID held from B0, and B's
read completes while A1 still carries B's ID. This is the design review's interleaving case
with B's read one beat long. Testbench case: in ``test=ooo``, a 64-byte read of one tenant and
a 32-byte read of another returned as A0, B0, A1 in consecutive cycles with R ready, checking the
RID of each beat.

*Tag released early* (``tagpipe_early_release.m``). A 64-byte read on tag 0 releases its tag when
beat 0 leaves R, while beat 1 is still expected and the tag is still its list's head. Testbench
case: with every other tag in use, a 64-byte read whose second beat waits in the buffer behind an
R stall. No flit may carry its tag until that beat has left on R, and the beat must leave intact.
The testbench has no directed case for this. ``test=latency`` comes closest, holding all tags and
returning one read at a time, and its scoreboard would see an overwritten beat.

*Write dropped* (``tagpipe_no_hold.m``). In the stress start state a beat that loses its bank to a
read is lost, its read never completes, and once its tenant holds all four tags the pipeline
stands still. The bench's drain check in ``test=ooo`` catches a lost beat.
