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
threads. The tag pipeline's row is from ``model/murphi/run.sh model/murphi/tagpipe.m`` on the
model with the late-beat rule.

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
     - 3,544,224
     - 26,415,392
     - 163 s
     - not recorded
     - no error or deadlock, eight covers hit

The tag pipeline's states include both start states described below. Run times vary with the load of the machine. Rumur reports a cover
that is never hit as an error, so the covers also show that the cases they name were reached.

Each model also has deliberately broken variants in ``tests/cases/murphi/``, kept as patches on
the model so that they follow it as it changes. The first line of a patch names its bug, the
second the error that the checker must report, and the third the model it applies to.
``check_broken.sh`` applies each patch to a copy in ``build/model/broken`` and passes only when
every copy fails with its own error.

.. list-table::
   :header-rows: 1

   * - patch
     - bug
     - checker reports
   * - ``share_old_seq.patch``
     - headroom freed on a report with the old sequence bit
     - invariant "bounds cover every partition"
   * - ``share_second_grant.patch``
     - a new grant sent before the last one is echoed
     - invariant "bounds cover every partition"
   * - ``share_no_reclaim.patch``
     - no share is ever taken back from a partition that is not hungry
     - liveness "a partition can take all spare share"
   * - ``tagpipe_no_bar.patch``
     - R not barred from the bank that the RX beat enters as the holding-buffer entry
     - write-holding buffer overflow
   * - ``tagpipe_no_entry_bar.patch``
     - R not barred from the bank of the holding-buffer entry
     - write-holding buffer overflow
   * - ``tagpipe_first_beat_context.patch``
     - tag context read on a read's first beat only, its ID held for the second
     - beat carries the ID of a completed read
   * - ``tagpipe_early_release.patch``
     - tag released when the first beat of its read is read from the buffer
     - invariant "a tag is free, on one list or draining"
   * - ``tagpipe_no_hold.patch``
     - a write that loses its bank to a read is dropped
     - read of a buffer entry that holds no beat
   * - ``tagpipe_stale_beat.patch``
     - the beat number of a finished 64-byte read kept for the tenant's next read
     - deadlock
   * - ``tagpipe_late_from_bank.patch``
     - a late beat in the holding buffer read from its bank a cycle after its pick, not copied
     - write-holding buffer overflow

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

*Report from before a reclaim* (``share_old_seq.patch``, the failing case of the design review's first
finding). Units of 64 B, ``cap[t]`` = 4.

1. P0 issues two reads and is at its share of 2.
2. P1 sends a report: 0 bytes, bit 0, not hungry. It stays in the link.
3. P0 reports hungry with bit 0, and the broker marks it.
4. A visit finds no free room and reclaims P1 to 1 unit with bit 1.
5. P1's old report arrives. The broken broker lowers P1's bound to 1, although P1 still applies 2.

The next visit would raise P0 to 3, and with P1 still at 2 the tenant could hold 5 units against
a cap of 4. The testbench covers this with the chip-wide cap check in ``test=caps``, which moves
shares under load.

*Report from before a raise* (``share_second_grant.patch``). Found by a run of the model without the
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

*No reclaim* (``share_no_reclaim.patch``). The liveness check fails for both partitions. An idle
partition keeps its 2 units, so a hungry one never gets more than the cap less those 2 units. The first
version of this property compared the share with the written cap instead of the settled one and
held even without reclaim, because cap writes moved the shares. It now needs the rebalance to
have ended. The testbench has the matching case (``share[0]`` read in ``test=caps``).

Tag pipeline
------------

``tagpipe.m`` is the return side of one partition as built in ``qos_rx``, ``qos_retbuf``,
``qos_tags`` and ``qos_rout``, at four tags and two tenants, stepped one clock cycle per rule. In
every cycle the environment may pop the offered tag for a read of 32 or 64 B of either tenant,
return any one requested beat into RX in any order, and hold ``noc_r_ready`` low while the R
register holds a beat. In a cycle in which the RX beat is its tenant's next beat, it may also let
a probe win the pick. The probe stands for every request that reads no bank (a probe, a
configuration response or an SLVERR beat), and it sends nothing. The rest follows the RTL.

.. list-table::
   :header-rows: 1

   * - table or register
     - model
   * - free map, offer register
     - one bit per tag, the lowest free tag offered from a register. A popped tag is masked from
       the offer until it leaves the map in the next cycle, and a released tag is offered at once
       when no other tag is free
   * - issue register of ``qos_tx``
     - tag, tenant and size, the cycle after the pop. It writes the tag context and appends the
       tag to its tenant's list
   * - tag context
     - tenant and ID per tag, read from the take register for every beat
   * - order lists
     - head and second entry with size and arrived flags, the third entry as a tag, the tail, the
       next-tag links and the taken flag, with which the second entry stands in for the head for
       one cycle
   * - return buffer
     - present bits, set in the RX cycle and cleared at release, and one entry per tag and beat
       in bank ``{tag[1]^beat, tag[0]}`` at entry ``{tag[6:2], beat}`` (just the beat at four tags)
   * - write-holding buffer
     - one entry
   * - R side
     - take register, R stage, release register loaded from the take register, round-robin
       pointer, the count of beats in the R register and its three skid entries, the late flag
       with its tenant, and the stage register's copy of a late beat

Within a cycle, all from the registers at the start of the cycle:

- A tenant requests the R stage when the next beat of its head read is stored and its bank is not
  barred, or when that beat is in RX. Requests are taken only while the R register, its skid
  entries, the R stage and the take register hold at most three beats, so that the new beat finds
  room however long R stalls. The pick is round-robin from the last winner, and the RX beat wins
  only when no request for a stored beat ranks before it. A late beat, one that lost its RX cycle
  to a probe, wins the next pick outright while there is room, and if it is the holding buffer's
  entry it is copied at the pick. The pick loads the take register, and the last beat of a read
  marks the head as taken.
- The order lists take the appended tag and move up after a taken head, as in ``qos_tags``.
- The R stage hands its beat to the R register or a skid entry, where it is checked. The R
  register gives up its beat unless R is stalled.
- The take register's beat is read from its bank, from the holding buffer when it is the RX beat
  of the pick cycle and went there, or from the copy of a late beat. Its context is read in the
  same cycle. The last beat of
  a read loads the release register.
- The holding buffer's entry retires into its bank. A read of that bank in the same cycle is an
  overflow, since the entry would have to stay and one entry is all there is.
- The RX beat is written into its bank, or becomes the entry when its bank is read or holds the
  retiring entry.
- A bank is barred for the pick when it holds the entry, or when the RX beat goes to the bank that
  is read in this cycle and so becomes the next entry.
- The issue register writes the context and asks the remote die for the read. The release register
  frees its tag and clears its present bits. The offer is loaded when it is empty or popped.

Checks:

.. list-table::
   :header-rows: 1

   * - property
     - kind
   * - every tag is free, in the issue register, on exactly one order list, or draining (in the
       take register or release register as its read's last beat), and every list ends at its
       tail
     - invariant
   * - every beat is in at most one place (requested, RX, holding buffer, a bank entry not yet read,
       R stage), requested and arriving beats have no present bit, held and stored beats have one,
       and only busy tags have present bits, stored beats or a context
     - invariant
   * - the arrived flags in the list flops equal the present bits
     - invariant
   * - no write to a bank entry that holds an unread beat, no read of an entry that holds none, and
       no tag released with a beat still unread
     - error
   * - every beat carries its own read's tenant, ID and data, reads of a tenant complete in issue
       order and beats in beat order, and the tag is released with the last beat
     - error when the R stage hands the beat over
   * - the holding buffer's entry always retires in the cycle after it was loaded
     - error ("write-holding buffer overflow")
   * - the R register and its skid entries never take a fifth beat
     - error
   * - no state in which the pipeline can only stand still
     - deadlock check

The deadlock check stands for "every issued read is delivered". Issues, returns and retirements
are bounded by the four tags, so a read that can never be delivered leads, once the other reads
have drained and the stuck tenant holds every tag, to a state that only stutters.

IDs are the age of a read among its tenant's reads, renumbered when a read completes, so no counter
wraps in the state. Since a source belongs to one tenant, reads of different tenants never share an
ID, and the model compares tenant and age.

At four tags a bank holds two beats, so with the real map a write that loses its bank to a read
never meets a second read of that bank, and the barring rule is never needed there (it still takes
effect, and the cover "R held back by a barred bank" is hit in both start states). A second start
state therefore maps every beat to bank 0 and issues for tenant 0 only. There every read meets
every write, and a read in the cycle after a conflict would meet the held write. Both start states
are part of every run.

Covers, each hit in the run above: a bypass beat served from the holding buffer, a late beat copied
from the holding buffer, a late beat picked to be read from its bank, R held back by a barred bank,
the R register and skid entries full, an order list of four reads, beats of two reads interleaved
in R, and a tag released while no other tag is free.

What the model leaves out:

- Two 64-byte reads at once. The scheduler keeps at most one 64-byte read outstanding. Without that
  limit, and with any requesting tenant allowed to win the pick, the real-map start state alone
  passed 15.9 million states in eleven minutes and was still growing. Interleaving of two 64-byte
  reads (A0, B0, A1, B1) is left to ``test=ooo``.
- Configuration responses, unsupported requests and SLVERR beats as requests of their own. The
  probe of the model has no tenant, does not move the round-robin pointer and takes no room in the
  output, so the ranking of these requests against stored beats and the room that their beats
  take are not checked here. Also left out: dropped and duplicate returns, link credits, and the
  byte and tag counters. The scheduler pops whenever a tag is offered.
- The data in the R register and the skid entries. They are counted, not stored, and each beat is
  checked when the R stage hands it over, where the RTL captures its data, ID and last flag.
- The two room flags of ``qos_rout``, which count the output one cycle ahead. The model computes the
  same count from the registers of the current cycle.
- Cycle counts. Tag reuse and return latency are measured by the testbench, not here, so the
  model cannot show the release of a 64-byte read whose beats return in reverse order a cycle
  later than in order. It shows that a late beat wins the pick after the one it lost, but not the
  cycles from the pins.
- The remote die's latency. A beat may enter RX three cycles after its pop, earlier than any real
  return.

What had to be decided:

- A stored beat is counted from its bank write until R reads it, and its present bit from its RX
  cycle until its tag is released. The two differ for one cycle while the beat waits in the holding
  buffer, and R must not read the beat in that cycle.
- A beat that R takes from the holding buffer, or copies from it as a late beat, is still written
  into its bank, and that copy is never read.
- A late beat that is the holding buffer's entry must be copied at its pick. Read from its bank a
  cycle later, it meets the next RX beat of that bank, which has become the entry (the broken copy
  below).
- The context of a read is not read after its last beat has left the R stage. The model clears it
  there, so a later read would be an error. The tag is released in the same cycle, one cycle after
  its last beat was read from the buffer, and its context can be written again two cycles later.
- Both parts of the barring rule are needed. Without either, a read meets the held write in the
  next cycle (the two broken copies below).

Counterexamples:

On the return side as built the model found none. The broken copies give these traces, each from
the stress start state unless stated. Beats are written tag.beat.

*RX beat not barred* (``tagpipe_no_bar.patch``). Tenant 0 issues a 64-byte read on tag 0 and 32-byte
reads on tags 1 to 3.

.. list-table::
   :header-rows: 1

   * - cycle
     - RX register
     - take register
     - holding buffer after the cycle
   * - 4
     - 0.1, stored (the head waits for 0.0)
     -
     -
   * - 5
     - 0.0, picked from RX
     -
     -
   * - 6
     - 1.0, held because bank 0 is read
     - reads 0.0 from bank 0; 0.1 is picked, since bank 0 is not barred
     - 1.0
   * - 7
     - 2.0
     - reads 0.1 from bank 0 while 1.0 must retire there
     - overflow

With the rule, bank 0 is barred in cycle 6, and 0.1 is picked once the entries for bank 0 have
retired.

*Entry not barred* (``tagpipe_no_entry_bar.patch``). The same reads and returns. In cycle 6 the RX beat
1.0 is held and bank 0 is barred. In cycle 7 the entry 1.0 retires, the RX beat 2.0 becomes the next
entry because its bank holds the retiring one, and 0.1 is picked because only the current entry's
bank would bar it. In cycle 8 the read of 0.1 meets 2.0, which must retire into bank 0.

The holding-buffer case of ``test=ooo`` returns beats into the bank from which tenant 0 drains,
which needs both parts of the rule, and ``qos_retbuf`` asserts that no bank read meets the entry.

*Context read on the first beat only* (``tagpipe_first_beat_context.patch``, real map). Tenant 0 issues
a 64-byte read on tag 0 and tenant 1 a 32-byte read on tag 1. The beats return as 0.0, 1.0, 0.1 in
successive cycles with R ready, and each is picked from RX. 0.1 reaches the R stage with the ID
held from 1.0 after tenant 1's read has completed. Testbench case: in ``test=ooo``, a 64-byte read
of one tenant and a 32-byte read of another returned as A0, B0, A1 in consecutive cycles with R
ready, checking the RID of each beat.

*Tag released early* (``tagpipe_early_release.patch``). A 64-byte read on tag 0 releases its tag when
beat 0 is read from the buffer, so the tag is in the release register while beat 1 is still in
the take register. The
testbench has no directed case. ``test=latency`` comes closest, holding all tags and returning one
read at a time, and its scoreboard would see an overwritten beat.

*Write dropped* (``tagpipe_no_hold.patch``). Tenant 0's 32-byte reads on tags 0 to 3 return in
successive cycles. 1.0 arrives while 0.0 is read from bank 0 and is lost, but its present bit is
set, so R later reads an empty entry. The bench's drain check in ``test=ooo`` catches a lost beat.

*Beat number kept* (``tagpipe_stale_beat.patch``). After tenant 0's 64-byte read on tag 0, the R stage
keeps beat number 1 for the tenant's next read, a 32-byte read that has no beat 1. It is never
delivered, and once tenant 0 holds every tag the pipeline stands still. In the bench the tenant's
reads stop, and the drain check fails.

*Late beat read from its bank* (``tagpipe_late_from_bank.patch``). Tenant 0's 32-byte reads on tags
0 to 3 return in successive cycles from cycle 4.

.. list-table::
   :header-rows: 1

   * - cycle
     - RX register
     - pick
     - holding buffer after the cycle
   * - 4
     - 0.0
     - 0.0 from RX
     -
   * - 5
     - 1.0, held because bank 0 is read for 0.0
     - the probe; 1.0 is late
     - 1.0
   * - 6
     - 2.0, held because 1.0 retires into bank 0
     - 1.0 as the late beat, to be read from bank 0
     - 2.0
   * - 7
     - 3.0
     - reads 1.0 from bank 0 while 2.0 must retire there: overflow
     -

With the copy, 1.0 leaves through the stage register in cycle 7, and bank 0 is free for 2.0.
``probe_meets_beat`` of ``test=latency`` makes cycles 4 and 5 of this case at the pins, with two
tenants and no third beat into the bank, so on its own it would not catch this bug.
