Physical checks
===============

Sign-off judges each level on its own, with the partition as a Liberty view and a LEF at the
top. We check the rest ourselves once both levels have their final databases and sign-off runs:
timing across the hierarchy, the outline and partition utilization, the SLVT share, and the
static IR drop of both levels added. Each check is a target of ``scripts/phys.mk``, and
``make check-phys`` runs all four, as ``make signoff`` does after both sign-off runs. A check
exits non-zero on a miss, a missing file, a report line that it cannot read, a crash or a
time-out (``PHYS_TIMEOUT``, 900 s a tool run). Logs go to ``build/phys``.

.. list-table::
   :header-rows: 1

   * - target
     - what it reads
     - pass rule
   * - ``check-flat-timing``
     - the final netlist and extracted SPEF of both levels from their sign-off runs, SS and FF,
       func and shift
     - setup and hold slack of at least 0 in all four runs
   * - ``check-outline``
     - both ``6_final.odb``
     - partition utilization within 3 points of 53%, channels above 0 and at most 12 um,
       partitions in line along the south edge in module order, aspect within 0.1 of 3.5
   * - ``check-slvt``
     - both ``6_final.odb``
     - SLVT cells at most 25% of the standard cells of the partition, of the top's own cells and
       of the flat design (the top and four partitions)
   * - ``check-ir-sum``
     - the reports of both sign-off runs (``build/signoff/qos_part`` and
       ``build/signoff/surat_qos``) and both limits files
     - on each rail, 1.25 times the sum of the two levels' worst drops is at most 3% of the
       supply

Flat timing
-----------

We read the netlists and parasitics that sign-off itself writes, ``layout/final.v`` and
``parasitics/SS.spef`` or ``FF.spef`` of each level's run, so flat timing sees the same
extraction as sign-off. The partition's netlist takes the place of its abstract, and its SPEF
is read once for each of ``u_part0`` to ``u_part3`` (``read_spef -path``).

Every corner runs in an sta session of its own with that corner's Liberty alone, because
generated and propagated latencies mix the corners when several are loaded. The SRAM views are
typical only and serve both corners. The top's SDC of each mode is read as it stands, so
uncertainty (30 ps setup on ``lclk``, 33 ps on ``rclk``, 8 ps hold) and the 5% derates are the
flow's. The top's SDC derates only the statistics macros, so the script adds the 10% derates on
the partition's 64x256 and 128x64 views that the partition's own SDC gives them. The
partition's SDC holds no exception, only clocks, case analysis on its own test pins, budgets and
derates, so nothing else of it is lost on the flat design. An exception that appears there later
stops the check until the script applies it.

The script stops before timing when:

- the link reports any warning, or a partition instance is not bound to the partition's
  netlist;
- ``read_spef`` reports a name that the netlist lacks;
- a driver with a load has no parasitics (outputs that drive nothing are counted apart);
- the SDC reports an object that is not found.

Port budgets count from the mean clock arrival at the level's registers. Sign-off at the top
takes each partition as a macro, which the SDC helper leaves out of that mean, while the flat
netlist holds the partitions' registers as plain ones. While the SDC is read, ``all_registers``
therefore leaves out every register inside a partition, and the log names the reference pin
of each clock. On run 029 the mean over every register had put the ``lclk`` reference in
``u_part2``, and the RX inputs read 31 ps worse in setup and passed hold at FF that they miss
against the top's own reference. A reference pin inside a partition stops the check.

The netlists keep the escaped names of the database (``sync_stage\[0\]``), so a ``?`` in the
SDC does not match a bracket in sta. While the SDC is read, a pattern that finds nothing is
tried once more with each ``?`` standing for two characters, and the log prints every such
match. The paths that cross a partition pin are listed apart in ``CORNER.MODE.boundary.rpt``.

The check also prints the worst hold slack from register to register inside a partition and
the partition's own figure from its sign-off report (``hold_slack_MODE_CORNER_ns``). The two
should differ by a few ps, since inside the flat design the partition's clock arrives through
the top's tree. The difference is printed for the record and is no pass rule, and note that the
partition's own figure also counts its port paths.

``PHYS_CLOCKS=ideal`` is only for a rehearsal on a level without a clock tree.

Outline and utilization
-----------------------

Utilization is the area of the partition's cells, taps and macros over its core, with fill and
decap left out, as sign-off counts it. The specification (Floorplan) sized the core so that
about 16,000 um2 of cells give 53%, and that estimate grew by about 10% from placement to the
tree and repair. We accept 50% to 56%. One point is 302 um2, about 2% of the cell area, so the
band is about 6% of the cell area either side, which is what the estimate itself could move. A
figure outside the band means that the core no longer fits the logic, either way.

The specification asks for an aspect of about 3.5:1, and we hold it to 3.4 to 3.6. The channel
is the gap between the outlines of neighbouring partition instances. It must be positive and at
most 12 um, the partitions must share one y and be placed in module order, west to east, and
the first must sit within half its height of the die's south edge.

SLVT share
----------

ASAP7 names its Vt flavours by the suffix of the cell (``_L``, ``_R``, ``_SL``). Taps, fill,
decap, macros and partition instances are left out. A cell with any other suffix stops the
check. The flat share counts the top's own cells and four times the partition's.

Static IR drop of both levels
-----------------------------

The specification limits the static drop to 3% per rail at 1.25 times the peak workload's
power. Sign-off computes drop at the workload's own power (the bench's ``+test=workload`` run on
the final netlist), with the SRAM power taken as the specification's estimates (``macro_mw`` in
the limits files). Static drop is linear in the load current, so the limit at the workload's
power is 3 / 1.25 = 2.4%. The limits files share this out as 0.6% for a partition and 1.8% for
the top, and sign-off holds each level to its share.

The partition's run feeds it at its own supply pins on M6, where the top's grid meets it, and
the top's run carries each partition's power as a load on those pins. A partition's rail
therefore sees the top's drop plus its own, and ``check-ir-sum`` adds the worst of each level
on every rail. The worst points of the two levels need not lie over each other, so the sum is
an upper bound.

From each ``report.json`` the check reads:

- the level's name, which must be the level that the check expects;
- the status of the ``power`` and ``ir`` checks, which must both have run (pass or fail);
- the run that gave the power, which must be ``test=workload``;
- the ``ir`` check's items, one a rail, each with its drop in percent and in mV;
- the figures ``ir_drop_pct``, which must equal the worst rail read from the items, and
  ``ir_drop_mv``, which with it gives the supply;
- the figure ``power_mw``, which is printed.

It stops when the two levels' drops are shares of different supplies, when a rail is missing
or extra, or when the shares in the limits files add to more than 2.4%. Every IR figure rests
on the SRAM estimates and on the macros' typical-only Liberty, and the check prints a note that
says so.

Reset pin endpoints
-------------------

The top's flow gives the paths from ``lrst_n`` and ``rrst_n`` ten lclk periods of setup, because
with ``test_mode`` free the synchronizers' test bypass joins the pins to logic by paths that
exist only in shift mode, where the period is 10 ns. Into the first synchronizer stage the func
SDC's max delay outranks the multicycle. ``make check-reset-paths`` shows that functional mode
has no other path from the pins. It reads the top's netlist (``PHYS_TOP_NETLIST``, in CI the
synthesized one) with the SS cell views, the statistics macro and the partition's slow view, and
in one sta run for each mode asks for every endpoint with a path from each pin, constrained or
not. The SDC's path exceptions are dropped as it is read, because a false path hides its
endpoints from the search, so the reach is set by case analysis alone. With the func SDC a pin
must reach the first stage of its own synchronizer and nothing else, and any other register,
clock gate, macro or partition pin or output port is listed. With the shift SDC the script lists
what the bypass adds. On a synthesized top in CI's setting (views of a globally placed
partition) each pin reached its first stage alone in func mode, and in shift mode ``lrst_n``
also reached ``u_reset/lclk_pipe1_n`` and ``rrst_n`` the valid flops and clock gates of both
ring stages, 2 and 5 endpoints in all. The two runs took 13 s together. The check has not been
run on a final netlist, where scan flops replace these registers.

Bad inputs
----------

``make check-phys-tests`` runs each check on a damaged copy of its inputs and fails unless the
check fails with the expected message.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - expected failure
   * - flat timing
     - a multicycle path added to the partition's SDC
     - the exception is named
   * - flat timing
     - the two levels' SPEF files exchanged
     - ``read_spef`` reports a net that is not found
   * - flat timing
     - an SDC that empties the list of partitions left out of the mean
     - the reference pin lies inside a partition
   * - outline
     - ``u_part1`` moved 5 um east
     - the channel of 16.466 um
   * - outline
     - one logic cell in five removed from the partition
     - utilization out of its band
   * - outline
     - the die 40 um taller
     - the aspect
   * - SLVT
     - every other logic cell of the partition swapped to its SLVT twin
     - the partition's and the flat share
   * - IR sum
     - the top's VDD at 2.00% beside the partition's 0.50%
     - 3.125% at 1.25 times, over 3%
   * - IR sum
     - the top's ``ir`` check ended in an error
     - the status is named
   * - IR sum
     - a rail's line in another form
     - the line is not understood
   * - IR sum
     - the partition's VSS line removed
     - no drop for VSS
   * - IR sum
     - the top's drops taken against 630 mV
     - different supplies
   * - IR sum
     - ``ir_drop_pct`` not the worst rail
     - the two are named
   * - IR sum
     - the top's power from the bench's ``test=stalls`` run
     - the run is named
   * - IR sum
     - the partition's report given for the top
     - the report is not the top's
   * - IR sum
     - no report from the top
     - the missing file
   * - reset paths
     - the func SDC without its case analysis on ``test_mode``
     - the bypass endpoints of both pins are listed
   * - reset paths
     - ``u_part2`` fed from ``lrst_n`` itself
     - ``u_part2/lrst_n`` is listed

The IR cases read small reports that the test writes, holding only what the check reads, in the
form of a real partition report. The same test first shows that the check passes on two clean
reports (2.81% at 1.25 times).

On the rehearsal inputs listed under Figures, ``make check-phys-tests`` saw every case fail with
its expected message and the clean IR reports pass. The two reset paths cases ran on the
synthesized top alone, and both failed as expected.

Figures
-------

The checks ran on the final databases of run 018 (the partition) and run 019 (the top on run
018's views), with the netlists, SPEF and reports of both levels' whole sign-off runs, from
``make check-slvt check-outline check-flat-timing`` in a checkout of the project.

.. list-table:: Runs 018 and 019
   :header-rows: 1

   * - check
     - result
   * - ``check-slvt``
     - 0 SLVT cells of 66,482 in the partition, 49,495 in the top and 315,423 flat (pass)
   * - ``check-outline``
     - partition utilization 51.35%, die 860.544 x 246.240 um at 3.495, channels 11.466 um
       (pass)
   * - ``check-flat-timing``, SS func
     - setup -50.4 ps, hold -31.7 ps (fail); the top's own misses in the broker and at the RX
       pins, see run 019
   * - ``check-flat-timing``, SS shift
     - setup +7,320.1 ps, hold -66.2 ps (fail) on the reset pin's synchronizer; hold inside the
       partitions 32.2 ps flat against 30.9 ps alone
   * - ``check-flat-timing``, FF func
     - setup +162.8 ps, hold -41.4 ps (fail); hold inside the partitions 9.0 ps flat against
       8.8 ps alone
   * - ``check-flat-timing``, FF shift
     - setup +7,518.0 ps, hold -49.1 ps (fail)
   * - ``check-ir-sum``
     - not run; the top alone reads 3.65% and 4.05% against its 1.8% share

The first attempt of ``check-flat-timing`` stopped in both functional runs on the partition
SDC's flow-only multicycle from ``scan_en``, which sign-off does not read either. The check now
skips that branch, and it still stops on an exception anywhere else in the file.

The figures below are those of an earlier rehearsal, and they count as no result.

Inputs of the rehearsal:

- the partition: a copy of its ``6_final.odb`` (written 20:30 from a synthesis of 19:01, when
  main stood at ``e57e70d``), and the netlist, SPEF and report of a sign-off run on it with
  ``--only power,ir,slack`` (``signoff run signoff/qos_part.toml -j 2 --only power,ir,slack --out
  build/signoff/phys-qos_part``, 21:00);
- the top: a copy of the top flow's ``4_cts.odb`` (written 21:10), built against views of that
  same partition database, before the top's timing and hold repair, and its netlist and
  placement-estimated SPEF written by ``scripts/phys/export_level.tcl``. One SPEF serves SS and
  FF.

.. code-block:: sh

   env ODB=4_cts.odb NETLIST=surat_qos.v SPEF=surat_qos.spef \
     openroad -no_init -no_splash -threads 2 -exit scripts/phys/export_level.tcl
   make -f scripts/phys.mk check-flat-timing PHYS_PART_SIGNOFF=build/signoff/phys-qos_part \
     PHYS_TOP_NETLIST=surat_qos.v PHYS_TOP_SPEF_SS=surat_qos.spef PHYS_TOP_SPEF_FF=surat_qos.spef

.. list-table:: ``check-flat-timing`` on the rehearsal files, propagated clocks
   :header-rows: 1

   * - corner, mode
     - setup WNS
     - hold WNS
     - hold inside a partition, flat and alone
     - run time
   * - SS func
     - -596.3 ps
     - -110.9 ps
     - +23.0 ps, +20.6 ps
     - 321 s
   * - SS shift
     - +6,848.9 ps
     - -110.9 ps
     - +25.9 ps, +20.6 ps
     - 315 s
   * - FF func
     - -190.5 ps
     - -135.0 ps
     - -1.7 ps, -1.7 ps
     - 379 s
   * - FF shift
     - +7,301.6 ps
     - -135.0 ps
     - -1.7 ps, -1.7 ps
     - 388 s

Hold inside the partitions reads within 0 to 5.3 ps of the partition's own run. At SS func the
worst path is the one that the partition's run reports (``bist/mismatch[7]`` to
``retbuf/stage_data[142]``, 2.3 ps better flat), and at FF it is the partition's own hold miss
at ``queue/regfile/macro/wdata_in[4]``, equal in both.

The other misses come from the top before its repair:

- Setup at SS (-596.3 ps) and FF (-190.5 ps) is worst on the two reset pins into their
  synchronizers. The input delay counts from the reference pin that ``at_mean_arrival`` picks,
  a ring flop at 676 ps of ``rclk`` latency, so the 909 ps bound of the reset path is spent
  before the pin.
- Hold is worst inside the top's broker (``u_broker/rpt_bytes``, -135.0 ps at FF), which has no
  hold repair yet, and on the adapter inputs of ``u_part2`` (``ucie2_rx_data`` and
  ``ucie2_rx_tag``, down to -63.6 ps at FF).
- The worst setup path across the boundary runs from the top's ``u_cfg/reg_req_addr[0]`` into
  ``u_part0/ar_in/map_busy`` (-149.3 ps at SS, -140.8 ps into ``u_part3``). In a placement
  rehearsal with ideal clocks the same path reached the input buffer of ``u_part3`` at 536 ps,
  136 ps beyond the 400 ps that the partition's SDC allows its register bus, and then passed
  five gates of ``ar_in``. The register bus address is therefore not registered at the
  partition's input, and the top's wire to the outer partitions is longer than the budget.

Note that port paths on the flat design count from the mean clock arrival over the flat
design's registers, partitions included, which is not the reference of the top's own sign-off.
The port figures here are therefore only a guide, and sign-off's are the ones that count.

.. list-table:: ``check-slvt``, ``check-outline`` and the partition's IR drop on the same inputs
   :header-rows: 1

   * - figure
     - value
     - target
   * - SLVT share, partition
     - 0 of 63,520 cells
     - at most 25%
   * - SLVT share, top
     - 0 of 47,606 cells
     - at most 25%
   * - SLVT share, flat
     - 0 of 301,686 cells
     - at most 25%
   * - partition utilization
     - 50.43% (15,223.5 um2 in a core of 30,185.3 um2)
     - 50% to 56%
   * - die
     - 860.544 x 246.240 um, 0.2119 mm2, aspect 3.495
     - 3.4 to 3.6
   * - channels
     - 11.466 um, all three
     - at most 12 um
   * - partition's static drop at 62.08 mW (``+test=workload``, TT)
     - VDD 0.648% (4.54 mV), VSS 0.683% (4.78 mV), both at ``clkbuf_leaf_5_lclk_regs``
     - its share, 0.6%

The partition misses its own share of the drop by 0.05 and 0.08 points, fed at its 28 M6 pin
shapes of each rail. ``check-ir-sum`` read the partition's report and then failed on the
missing top report, as it must. The sum can still pass while the top reads at most
2.4 - 0.683 = 1.717% on VSS, but the partition's own sign-off fails on its share until its grid
or its power changes. The partition's utilization is 0.43 points inside its band.

Not run
-------

- ``check-ir-sum``: the top's own drop is over its share, so the sum cannot pass, and the script
  was not run on run 019.
