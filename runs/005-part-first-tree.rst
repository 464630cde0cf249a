005: first clock tree of qos_part
=================================

We ran the clock tree stage once, on a placed database of the RTL as it stood just after run 002,
to try the flow's POST_CTS_TCL hook. ORFS builds the tree with its own repair switched off (SKIP_CTS_REPAIR_TIMING),
and the hook then sets ``::clock_tree_built``, reads the functional SDC again so that the port
delays count from the tree's mean arrival, and starts ``repair_timing``.

What the tree gave
------------------

The tree took 18 s and placed 617 clock buffers. The registers sit on one net of 7,807 sinks
(depth 5 to 6), the nine clock gates each drive their own branch of 55 to 265 sinks, and the six
macros went onto a separate tree of 17 sinks (the macros and the clock gates)::

    [INFO CTS-0098] Clock net "lclk"
    [INFO CTS-0099]  Sinks 17
    [INFO CTS-0098] Clock net "lclk_regs"
    [INFO CTS-0099]  Sinks 7807

With propagated clocks and the budgets read again, the repair's own log (both corners loaded,
scan pins free as in the flow) started from::

       Iter | ... |    WNS   |   StTNS    |   EnTNS    | Viol  | Worst
         0* | ... | -562.213 |  -221790.9 |  -454993.4 |  6273 | retbuf/hold_gate_1/gate/ENA

Cause
-----

The worst endpoints are now the enables of the clock gates in ``retbuf`` (``hold_gate_0``,
``hold_gate_1``, ``stage_gate``). A gate's clock pin sits at the top of its branch, so it sees the
clock earlier than the registers behind it, and its enable must settle that much sooner. The
enables come from the same conflict logic that already failed by about 220 ps before the tree
(run 002).

Decision
--------

- The post-tree repair made about 15 iterations a minute on 6,273 endpoints and stood at -347 ps
  after 15 minutes, so we stopped it. It is no use until the RTL closes at placement. The enables
  of the clock gates belong on the list of RTL paths to fix: each should come from a flop, or the
  gate should move behind the logic that decides it.
- The macros must move onto the register tree (their clock pins taken off before the tree and
  joined to it after), as the plan asks.

Not done
--------

The hook's steps after ``repair_timing`` (detailed placement, ``check_placement``,
``global_connect``) never ran, since both attempts were stopped in the repair. Hold, the fast
corner and the clock skew were not reported. The tree's database was not kept.
