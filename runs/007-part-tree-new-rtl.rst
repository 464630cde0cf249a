007: clock tree of qos_part after the RTL fixes
===============================================

``make part-cts`` took run 006's placement through the clock tree stage in 8 min 6 s on eight
threads. This time the POST_CTS_TCL hook ran to its end: the SDC read again with the tree built,
``repair_timing`` for setup and then hold (327 s), detailed placement, ``check_placement`` (clean)
and ``global_connect``.

Tree
----

The tree has 583 buffers. The registers sit on one net of 6,482 sinks (depth 5 to 6), each of the
ten clock gates drives its own branch of 55 to 277 sinks, and the six macros went onto a separate
tree of 18 sinks with the clock gates, as in run 005.

Repair in the flow
------------------

Setup at the flow's view (both corners, scan pins free) started at -294.8 ps on the enable of
``retbuf/hold_gate_0`` and ended at -186.6 ps on ``sched/tenant[8].fits``, with 1,027 cells
resized (868 of them to another Vt), 103 buffers and 8 clones. Hold repair found 3,243 endpoints,
the worst on scan inputs (-57 ps at ``bist/mismatch[7]`` SI), and added 5,957 hold buffers (+2.9%
area)::

    [INFO RSZ-0046] Found 3243 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5957 hold buffers.

Sign-off's view
---------------

One corner a session, the SDC with its case analysis and the tree built, estimated wires:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - setup WNS (ps)
     - -188.2
     - met (+150.2)
   * - setup TNS (ns)
     - -3.64
     - 0
   * - hold WNS (ps)
     - +23.8
     - +7.8
   * - clock latency (ps)
     - 303 to 444
     - 198 to 311
   * - skew (ps)
     - 141
     - 113

All failing setup endpoints are ``sched/tenant[*].fits`` and ``fit_tag``, the path of run 006
from ``ar_in`` through ``regs``. The worst hold endpoints at the fast corner are the queue
regfile's ``wdata_in`` pins. Utilization after the tree and repair is 45% (15,660 um2).

Decision
--------

- The hook works as intended and stays. The clock gate enables of run 005 now close in repair.
- Setup waits for the RTL fix of ``ar_in`` to ``regs`` to ``sched`` (about 190 ps). No other path
  fails after repair.
- The macros still form their own tree, and the register tree's skew is 141 ps. Hanging the
  macros on the register tree, as the plan asks, is the next change to the tree.

Not done
--------

No global or detailed routing, no extracted parasitics, no IR drop and no sign-off timing run.
The utilization after routing is not known.
