Protocol models
===============

Two Murphi models check the places where surat-qos keeps protocol state across a pipeline. The
first is the broker's share protocol on ``brk_*``, with its messages in flight between the top
and two partitions. The second is the return path of one partition (tags, order lists, return
buffer and R stage), stepped cycle by cycle. Its R output continues into the top's NoC slice,
which is checked in a small file of its own, because the two together ran far past the time
limit. Each model is sized as small as it can be while requests still collide, and each checks
ownership, data, order and progress.

The models are checked with Rumur (Debian package ``rumur``). ``make model`` runs them, outside
CI. The same scripts can be called directly:

.. code-block:: sh

   model/murphi/run.sh            # share.m, tagpipe.m and slice.m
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
threads, in one run of ``make model`` on the models with the registered ``noc_r_ready``. The whole
target, broken copies included, took 7 min 19 s.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``share.m``
     - 4,971,904
     - 44,266,904
     - 109 s
     - no error, three covers hit
   * - ``tagpipe.m``
     - 5,146,882
     - 38,637,216
     - 242 s
     - no error or deadlock, eight covers hit
   * - ``slice.m``
     - 272
     - 915
     - 0 s
     - no error or deadlock, three covers hit

The tag pipeline's states include both start states described below. Run times vary with the load
of the machine, and the tag pipeline is within a minute of the limit. Rumur reports a cover that
is never hit as an error, so the covers also show that the cases they name were reached.

For the handshake before ``slice_ready`` (R register held by ``noc_r_ready``), ``tagpipe.m`` had
3,544,224 states and took 165 s (``model/murphi/run.sh model/murphi/tagpipe.m`` on that model,
same machine). The first model of the registered ready stepped the slice inside ``tagpipe.m``,
with the die pins' ready as the free input (commit "Tag pipeline model: the R path of the
registered ready, with the top's R slice stepped inside"). It found no error and hit all nine
covers, but took 1,243 s for 23,459,178 states and 1.6 GB, so the check was split at
``noc_r_ready`` as described under R slice.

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
   * - ``tagpipe_skid_room_short.patch``
     - a pick while the skid entries, R stage and take register hold three beats, as if the R
       register were a fourth place to wait
     - R skid overflow
   * - ``slice_room_short.patch``
     - the slice raises ready while the beats held and booked come to four
     - R slice overflow
   * - ``slice_one_ready.patch``
     - the slice books the ready of its own register only, not the one still in ``slice_ready``
     - R slice overflow
   * - ``slice_unready_load.patch``
     - the partition loads its R register whether or not ``slice_ready`` is high
     - R slice overflow
   * - ``slice_slow_ready.patch``
     - the slice raises ready only while the beats held and booked come to two
     - invariant "the R path runs free after a calm spell"
   * - ``slice_settle_short.patch``
     - the calm spell taken as four cycles instead of five
     - invariant "the R path runs free after a calm spell"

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
return any one requested beat into RX in any order, and drive ``noc_r_ready`` high or low. In a
cycle in which the RX beat is its tenant's next beat, it may also let a probe win the pick. The
probe stands for every request that reads no bank (a probe, a configuration response or an
SLVERR beat), and it sends nothing. The rest follows the RTL.

``noc_r_ready`` is free in every cycle, so it includes every sequence that the top's slice can
give, and the partition's side holds whatever the slice does. It is held high only in cycles
whose ready the next cycle does not use, that is, with no beat in the take register (the R
stage's beat of the next cycle) and no skid entry in use in the next cycle. No two states then
differ in a flop that is never read. The slice itself is checked in ``slice.m`` (R slice, below).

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
       pointer, ``slice_ready``, the count of beats in the three skid entries, the late flag with
       its tenant, and the stage register's copy of a late beat. The R register is not kept,
       since the slice takes its beat in the next cycle

Within a cycle, all from the registers at the start of the cycle:

- A tenant requests the R stage when the next beat of its head read is stored and its bank is not
  barred, or when that beat is in RX. Requests are taken only while the skid entries, the R stage
  and the take register hold at most two beats, so that the new beat finds a skid entry however
  long ``slice_ready`` stays low. The pick is round-robin from the last winner, and the RX beat wins
  only when no request for a stored beat ranks before it. A late beat, one that lost its RX cycle
  to a probe, wins the next pick outright while there is room, and if it is the holding buffer's
  entry it is copied at the pick. The pick loads the take register, and the last beat of a read
  marks the head as taken.
- The order lists take the appended tag and move up after a taken head, as in ``qos_tags``.
- The R stage hands its beat over, where it is checked. While ``slice_ready`` is high the R
  register is loaded from the oldest skid entry, or from the R stage when no skid entry is in use,
  and a beat of the R stage that does not go to the R register takes a skid entry. The cycle's
  ``noc_r_ready`` is loaded into ``slice_ready``.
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
   * - the three skid entries never take a fourth beat
     - error ("R skid overflow")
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
the skid entries full, an order list of four reads, beats of two reads interleaved in R, and a tag
released while no other tag is free.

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
- The data in the skid entries and the R register. Beats in the skid entries are counted, not
  stored, and each beat is checked when the R stage hands it over, where the RTL captures its
  data, ID and last flag.
- The two room flags of ``qos_rout`` (``room_one`` and ``room_two``), which count the skid entries
  and the R stage one cycle ahead. The model computes the same count from the registers of the
  current cycle.
- The top's slice, which ``noc_r_ready`` stands for. Stepped together with the slice, this
  model passed without error but took four times the limit (see Results).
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
- The pick's room counts the skid entries, the R stage and the take register, and not the R
  register. The R register is loaded only while ``slice_ready`` is high and gives its beat to the
  slice in the next cycle, so a stall never keeps a beat there. Counted as a fourth place to wait,
  as for the handshake before ``slice_ready``, it lets a fourth beat reach the three skid entries
  (``tagpipe_skid_room_short.patch``).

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

*Pick room one entry short* (``tagpipe_skid_room_short.patch``). Tenant 0's 32-byte reads on tags
0 to 3 return in successive cycles from cycle 3, and ``noc_r_ready`` is low from cycle 5, so
``slice_ready`` is low from cycle 6.

.. list-table::
   :header-rows: 1

   * - cycle
     - pick
     - skid entries after the cycle
   * - 4
     - 0.0 from RX
     - empty
   * - 5
     - 1.0
     - empty, 0.0 in the R stage
   * - 6
     - 2.0
     - 0.0
   * - 7
     - 3.0, with 0.0 in a skid entry, 1.0 in the R stage and 2.0 in the take register
     - 0.0, 1.0
   * - 8
     -
     - 0.0, 1.0, 2.0
   * - 9
     -
     - 3.0 leaves the R stage with every entry in use: overflow

The pick rule as built refuses the pick of cycle 7. The bench's skid assertion in ``qos_rout``
(a push into three full entries) is the matching check in simulation.

R slice
-------

``slice.m`` steps the R path from the take register to the die pins: the take register, the R
stage, the three skid entries, ``slice_ready`` and the R register of ``qos_rout``, and the main
register, the three skid entries and the two ready flops of ``sq_noc_slice``. Beats are counted,
not stored. In every cycle the environment may pick a beat whenever the room rule of the tag
pipeline allows one, which includes every pick that ``tagpipe.m`` can make, and may hold
``noc{k}_r_ready`` low while the main register holds a beat. The rest follows the RTL:

- ``qos_rout`` moves beats as in the tag pipeline. The R register's beat is at the slice in the
  next cycle, and the slice takes it without a ready of that cycle.
- A beat at the slice goes to the main register when that is empty or gives its beat to the pins
  and no skid entry is in use, and to a skid entry otherwise. A free main register takes the
  oldest skid entry first.
- The slice raises ready for the next cycle when the beats that it will hold, with one more for
  each of its two ready flops that is high, come to at most three. The first of these flops drives
  ``noc_r_ready``, and the second holds its value of the cycle before, which is the one now in
  ``slice_ready``. A beat reaches the slice two cycles after the ready that allowed it, so these
  are the beats that may still arrive.

Checks:

.. list-table::
   :header-rows: 1

   * - property
     - kind
   * - the partition's three skid entries never take a fourth beat
     - error ("R skid overflow")
   * - the slice's three skid entries never take a fourth beat
     - error ("R slice overflow")
   * - five cycles after the die pins last held a beat, both skids are empty and ``noc_r_ready``
       and ``slice_ready`` are high
     - invariant
   * - no state in which the path can only stand still
     - deadlock check

The invariant is the R path's part of the latency bounds. With both skids empty and both readies
high, a beat passes from the R stage through the R register into the main register in two
cycles, as in the Pipeline section of the Partition design note, and the room rule allows a pick
in every cycle, so the handshake adds no cycle to the return latency and costs no throughput. It
also shows that the path empties once the pins are ready. Five cycles is the smallest count for
which it holds. After a one-cycle stall a beat can still wait in a partition skid entry four
cycles later (``slice_settle_short.patch``).

Covers, each hit in the run above: the partition's skid entries full, the slice's skid entries
full, and a calm spell with beats in the take register, the R stage, the R register and the main
register at once, which is one beat per cycle at the pins.

The two files meet at ``noc_r_ready`` and at the picks. ``tagpipe.m`` lets ``noc_r_ready`` take
any value, and ``slice.m`` lets a beat be picked whenever the room allows, so each gives the other
side every behaviour that the RTL can show there, and the checks of each hold for the two
together. The tag pipeline's deadlock check needs ``noc_r_ready`` to rise again after a stall,
and the slice's invariant shows that it does within five cycles of ready pins.

What had to be decided:

- The slice books a beat for each of its last two readies, since ``slice_ready`` holds a ready for
  a cycle before the partition acts on it. Booking only the newest lets a fifth beat in
  (``slice_one_ready.patch``), and so does a limit of four instead of three
  (``slice_room_short.patch``).
- A limit of two is safe but drops ready whenever one beat is held with both readies out
  (``slice_slow_ready.patch``). Of the limits tried, two, three and four, only three is both safe
  and free.
- The partition must not load its R register while ``slice_ready`` is low, because the slice
  cannot refuse a beat (``slice_unready_load.patch``).

What the model leaves out:

- Data and order. Both skids are counted, and the order of their entries, the head and tail
  pointers and the per-entry clock gates are not modelled. The bench checks the data, ID and order
  of every beat at the pins.
- Probes, configuration responses and SLVERR beats apart from reads. A probe takes no room and
  sends nothing, and the other two are beats like any read here.
- Resets. Both sides start empty with ready low, and a reset of one side alone is not stepped.

Counterexamples:

*Room one entry short* (``slice_room_short.patch``) and *one ready booked*
(``slice_one_ready.patch``) give the same trace. A beat is picked in each of cycles 1 to 5, the
first reaches the main register in cycle 4, and the pins hold it from cycle 5.

.. list-table::
   :header-rows: 1

   * - cycle
     - slice after the cycle
     - ``noc_r_ready`` in the next cycle
   * - 5
     - main register, one skid entry
     - high (low as built, since 1 + 1 + 2 = 4)
   * - 6
     - main register, two skid entries
     - low
   * - 7
     - main register, three skid entries
     - low
   * - 8
     - the beat allowed by ``noc_r_ready`` of cycle 6 arrives: overflow
     -

As built, ``noc_r_ready`` is low from cycle 6 and ``slice_ready`` from cycle 7, so the R register
loads nothing in cycle 7 and no beat arrives in cycle 8.

*R register loaded without slice_ready* (``slice_unready_load.patch``). The same stream stalls at
the pins from cycle 5, with one more pick in cycle 6. ``noc_r_ready`` is low from cycle 6 and
``slice_ready`` from cycle 7, and the beats of cycles 5 to 7 fill the slice's skid entries, as
they do in the RTL. The broken R register still loads the R stage's beat in cycle 8, and that
beat finds no entry in cycle 9.

*Ready limit of two* (``slice_slow_ready.patch``). One beat is picked in cycle 2 with the pins
ready throughout. It reaches the main register in cycle 5, where it and the two readies come to
three, so ready falls although the pins have held nothing. By the same count, ready is high in at
most every other cycle while the main register holds a beat, so a steady stream runs at half rate.

