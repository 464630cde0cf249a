031: the partition of the reset-entry RTL
=========================================

The reset-entry mend (``f36579a``) changes both levels: each partition's ``ucie_tx_valid`` flop
and, at the top, the two NoC slice flops behind ``noc{k}_ar_ready`` and ``noc{k}_r_valid`` and
the ``bist_done`` flop are now cleared from the reset's next-cycle value. The build folders of
runs 029 and 030 were gone at the start of this working period, so the partition was built
again from synthesis with ``make part-finish`` (eight threads) in main's checkout, from 04:07,
on the flow files of ``e29c258``. The machine was shared with bench runs of four threads for
most of the period.

Partition to the first ECO
--------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - run 031
     - run 028 (the RTL before)
   * - synthesis
     - 58,629 cells (53,284 logic, 5,332 buffers, 13 ties)
     - 58,780 (run 020)
   * - tree and repair
     - setup +0.4 ps, hold +4.4 ps with 6,965 hold buffers
     - 6,749 hold buffers (run 023)
   * - global route and repair
     - no overflow, 24.77% of the resources, 593,314 um; setup -0.6 ps, hold -8.8 ps, no slew
       violation after the second pass
     - setup -8.4 ps, hold -14.0 ps
   * - detailed route
     - 0 markers after 8 passes (28,823, 5,659, 4,229, 133, 12, 6, 12, 0), 1 h 15 min in the
       router, 25.2 GB at the peak
     - 0 markers after the fifth pass, 1 h 31 min, 25.9 GB
   * - routed, extracted
     - setup -19.4 ps, hold -11.9 ps (``ucie_rx_data[93]`` into ``rx/rx_data[93]``)
     - setup -6.0 ps, hold -19.2 ps
   * - ECO (``e29c258``)
     - 334 cells new, moved or resized; hold repair stopped at -8.2 ps on ``rx/rx_beat``
       (RSZ-0064); after the reroute (1 h 23 min) setup +6.5 ps, hold -9.7 ps
     - 270 cells; setup -0.1 ps, hold -7.1 ps
   * - finishing swaps
     - 265 cells to LVT (170 refused for hold), 1 slowed; setup +25.0 ps, hold -7.9 ps
     - setup +25.0 ps, hold +0.2 ps

Run 028's partition read hold +0.2 ps in the flow and +2.0 ps in sign-off, so this build would
have missed hold at FF by several ps. It was not run through sign-off.

The RX pins
-----------

The ECO's hold repair is held to the setup margin of its setup step (30 ps). At the RX pins
setup at SS and hold at FF leave little room: ``rx_data`` and ``rx_beat`` stood at +30 ps of
setup after the setup step, and every hold buffer costs about twice its FF delay at SS, so
repair could add nothing there. The RX flops are also clocked late: ``rx/credit_in`` at 216.8
ps at FF against a mean register arrival of 161.3 ps. Trials of the ECO's repair alone on the
routed database (a copy of the stage's script up to the hold step):

.. list-table::
   :header-rows: 1

   * - hold repair
     - setup
     - hold
   * - setup margin 30 ps (the stage as run)
     - +30.1 ps
     - -8.2 ps (``rx/rx_beat``)
   * - setup margin 10 ps
     - +14.2 ps
     - -2.3 ps (``rx/credit_in``, which had +38 ps of setup: RSZ-0064 again)
   * - setup margin 5 ps
     - +6.9 ps
     - -2.3 ps (the same pin)
   * - setup margin 10 ps, then one ``BUFx2`` at each hold endpoint with over 25 ps of setup
     - +9.2 ps (``rx/credit_in``)
     - +3.4 ps (``rx/rx_beat``), one buffer added

The last is adopted (``50fbfd3``). A first form of the added step estimated the new nets'
parasitics again, which replaced the extracted parasitics of every net (hold -42.4 ps at the
banks' ``wd_in``); the new nets now keep none.

The ECO stage then ran again. Its first attempt restarted the partition from synthesis,
because the synthesis stamp hashed the whole design file, in which the bench's run list had
changed; it was stopped within a minute, the stamp now hashes the RTL list alone
(``26db366``), and the stamps of the stages up to detailed routing were written again from
their unchanged inputs, so that only the ECO and finishing ran.

The second ECO
--------------

.. code-block:: text

   ECO: 1 buffers in front of hold endpoints left by repair
   ECO cells new, moved or resized: 355
   detail route: 29,060, 5,294, 4,183, 167, 5, 0 markers, 1 h 25 min, 26.7 GB at the peak
   after the ECO: setup 1.0 ps, hold 5.2 ps, 0 slew and 0 load violations
   routed: setup -4.4 ps, hold 7.7 ps                      (finishing's own extraction)
   threshold swap pass 1: 152 paths under 25.0 ps, 453 cells swapped, 296 refused for hold
   final report: worst slack max 2.8, worst slack min 7.7, tns max 0.0

Hold now passes with room in the flow's reading, but setup lost what the hold buffers took: the
worst paths are the RX inputs themselves (``ucie_rx_data[176]`` at +1.0 ps after the ECO,
``ucie_rx_credit`` at +2.8 ps after the swap), whose hold buffers the setup swap may not speed
up. The line that the finishing script prints after the swap read setup -1,141.3 ps, while its
own path report and the final report read +2.8 ps; that print is not understood yet.

Sign-off of the partition
-------------------------

``signoff run signoff/qos_part.toml -j 8 --record`` on this build, 10:38 to 11:07, beside the
top's synthesis and placement and a clean-clone ``make ci THREADS=4``:

.. code-block:: text

   SIGNOFF PASS qos_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   figures: ... synth_cells=58623 cell_area_um2=8836.2 wire_length_um=4.8221e+05 power_mw=63.37
            period_ns=1 setup_slack_ns=0.001086 hold_slack_ns=0.006417 timed_endpoints=36388

.. list-table::
   :header-rows: 1

   * - figure
     - run 028 (the RTL before)
     - run 031
   * - setup, SS func
     - +22.1 ps (``ucie_rx_data[54]``)
     - +1.1 ps (``ucie_rx_credit`` into ``rx/credit_in``)
   * - hold, FF func
     - +2.0 ps (``ucie_rx_beat``)
     - +6.4 ps (``ucie_rx_valid`` into ``rx/valid_in``)
   * - hold, FF shift
     - +9.0 ps
     - +8.9 ps
   * - clock slew, TT
     - 24.0 ps
     - 34.3 ps
   * - port skew, SS
     - 31.5 ps
     - 28.4 ps
   * - IR drop
     - 0.357%
     - 0.357%
   * - power, TT
     - 63.42 mW
     - 63.37 mW
   * - utilization
     - 51.7%
     - 52.09%
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30 (93.3%), 19 of 20 (95%)
   * - coverage, lines and branches
     - 99.76%, 99.75%
     - 99.76%, 99.75%

The partition's window at the RX pins is now spent on hold: sign-off reads setup +1.1 ps on
the same ``rx/credit_in`` path that the flow read at +2.8 ps, with hold +6.4 ps. The views
(``make part-views``, with the inputs' max_transition) were written from this build.

The top on run 031's views
--------------------------

``make top-views``, ``top-synth``, ``top-place``, ``top-cts`` and ``top-grt`` at eight threads
from 10:40, the views with the inputs' max_transition being new to the top:

- placement repair found 2,163 slew violations and inserted 5,845 buffers on 2,163 nets, then
  970 more violations and 2,050 buffers after the timing-driven pass (the share of these at
  partition inputs was not counted); the committed power sources matched the built grid;
- the tree stage balanced the partition pins with 2 or 3 buffers each (RX setup 30.9 to 41.9
  ps, hold 38.0 to 43.2 ps over both corners); setup repair ended at +2.0 ps, hold repair at
  -65.6 ps on ``u_slice0/r_ready_last`` SI with 790 buffers (RSZ-0064), and 17 delay buffers
  in front of the 5 endpoints left took hold to +0.3 ps; after the constant adapter drivers
  moved and the clock cells were padded, the stage's report read setup +0.4 ps in func mode and
  hold -22.7 ps at FF (TNS -24,491 ps);
- global routing ended with no overflow after extra iterations, 15.05% of the resources and
  1,129,934 um (run 030: 1,145,531 um).

The global-route hook's repair was running when the working period ended, so nothing after
global routing was measured.
