Simulation checks
=================

Four checks cover what sign-off does not simulate: scan shift and memory BIST on the netlists,
a four-state reset of the top, and the workload's throughput at 12 and 24 tenants. Each is a
target of ``scripts/sim.mk``, run from the repository root, and each exits non-zero on a
failure, a missing file, a log without its pass line or a time-out (an hour a simulation,
three hours for the scan shift). Outputs go to ``build/sim``.

Netlists are simulated in Icarus Verilog 13 (``iverilog -g2012``) with zero delay. The cells come
from the platform's ASAP7 Verilog, which covers only the RVT cells, so the check writes LVT and
SLVT copies of it under ``build/sim/cells``. The macros use the models in ``models/``. By default
the checks read the final netlists:

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``PART_NETLIST``
     - ``build/qos_part/results/asap7/qos_part/base/6_final.v``
   * - ``TOP_NETLIST``
     - ``build/surat_qos/results/asap7/surat_qos/base/6_final.v``
   * - ``PART_VIEW_LEF``
     - ``build/surat_qos/views/qos_part.lef`` (the top's trace only)

Scan shift
----------

``make check-scan`` runs ``check-scan-part`` and then ``check-scan-top``. We trace every chain on
the netlist that is simulated: the netlist is read into OpenROAD and each chain is followed from
``scan_in[i]`` through buffers and inverters, flop SI to flop QN, to ``scan_out[i]``. The trace
gives each chain's length and inversion, and it fails when a chain ends early, branches, ends at
another bit, meets a flop twice, or leaves a scan flop off every chain. At the top a chain that
enters a partition takes the length and inversion of that partition's own trace, so the top must
show 36 chains, 32 of them through the partitions.

The testbench then shifts at 100 MHz with ``test_mode`` high and every other input unknown,
except ``scan_en``, which it drives itself. Each chain gets its own stream, which starts with
``0011`` so that a shift by one or an inversion cannot pass, and each chain's output is compared
from the cycle equal to its traced length for 68 more bits. ``scan_en`` then falls for one capture
pulse and rises again, and a second stream is shifted and compared in the same way. What the
second stream pushes out first must differ in at least one flop from the first stream shifted
once more, which is all that a capture pulse would do if ``scan_en`` never fell at the flops.

The partition's flow times ``scan_en`` with a multicycle of ten functional periods, and the
testbench proves it with an assertion on ``scan_en`` at the DUT's pin. Each switch must come
while the rising clock edges are whole shift periods apart, never in the time step of a rising
edge, and at least one shift period before the next one. A tester cycle without a clock pulse
follows each switch, so the next edge comes 15 ns later. The first fault stops the run with
``SCAN FAIL: scan_en``, and a run that checks no switch fails as well. A passing run prints the
number of switches checked (two).

Memory BIST
-----------

``make check-bist`` runs ``check-bist-part`` and then ``check-bist-top``. After 20 cycles of
reset and 10 idle cycles, ``bist_start`` is raised with ``test_mode`` low. ``bist_done`` must
rise within 8,000 cycles, and ``bist_done`` and ``bist_fail`` must then hold for 50 cycles.

Every level runs once on the models as they are, with ``bist_fail`` expected clear, and with
copies of some models under ``build/sim/bist/fault`` in which a test-only define holds bit 5
of word 37 at 1:

.. list-table::
   :header-rows: 1

   * - run
     - faulty model
     - expected ``bist_fail``
   * - ``part-good``
     - none
     - 0
   * - ``part-bank``
     - ``fakeram7_64x256``
     - 1
   * - ``part-regfile``
     - ``fakeregfile_128x64``
     - 1
   * - ``top-good``
     - none
     - ``00000``
   * - ``top-bank``
     - ``fakeram7_64x256``
     - ``01111``
   * - ``top-stats``
     - ``fakeram7_256x32``
     - ``10000``

Four-state reset
----------------

``make check-reset-x`` simulates the top's RTL (``check-reset-x-rtl``) and its final netlist
(``check-reset-x-top``). ``check-reset-x-part`` does the same for the partition's netlist. Both
resets are held low for 20 lclk cycles and released, all other inputs are 0, and every
control output must be 0 or 1 from the tenth reset cycle until 300 cycles after the release.

Control outputs are those that a neighbour acts on in every cycle:

* ``noc{k}_ar_ready``, ``noc{k}_r_valid``, ``ucie{k}_tx_valid``, ``ucie{k}_rx_ready``
* ``ring_out_valid``, ``bist_done``, ``bist_fail[4:0]``
* at the partition also ``reg_rsp_valid``, ``cfg_req_valid``, ``brk_rpt_valid`` and ``stat_valid``

Data, IDs, responses and ``last`` are left out because their valid qualifies them.
``ring_out_data`` is unknown until the first word by the interface definition, and ``scan_out``
carries only shifted data.

Throughput at 12 and 24 tenants
-------------------------------

``make check-throughput`` copies the RTL and the bench to ``build/sim/throughput`` and sets
``TENANTS`` in ``qos_part``, in ``surat_qos`` and in the bench's package, whose reference of the
source-to-tenant map must agree with the RTL. Nothing else changes, and the bench overrides no
parameter. The bench is built with Verilator as sign-off builds it and run with
``+test=workload +period_ns=1``. Each count passes when the run ends in ``BENCH PASS`` and
prints ``FIGURE read_gbps`` at 127 or more.

Bad inputs
----------

Each check has a case under ``tests/cases`` that feeds it a bad input and expects it to fail
with a given message. ``make check-sim-tests`` runs the simulation checks' cases on the
partition's final netlist, and ``make check-phys-tests`` the physical checks' cases:

.. list-table::
   :header-rows: 1

   * - case
     - bad input
     - expected message
   * - ``scan``
     - one scan flop with SI tied low; one with ``scan_en`` tied low; ``scan_en`` falling 5 ns
       before the capture edge (``+scan_en_lead=5``), in its time step (``+scan_en_lead=0``), and
       with the whole run clocked at 1 ns (``+shift_period=1``), passed to the testbench by
       ``SCAN_PLUSARGS``
     - ``ends at net``; ``SCAN FAIL: 1 of 8 chains``; ``5.000 ns before a rising clock edge``,
       ``in the same time step`` and ``with the clock at a 1.000 ns period``
   * - ``bist``
     - ``bist_fail`` tied low in the partition netlist
     - ``bist_fail is 0, expected 1``
   * - ``reset_x``
     - the reset of the BIST engine's done flag removed
     - ``bist_done is x``
   * - ``throughput``
     - the partition's R stage cannot load in the cycle it is popped; a copy of the bench that
       counts 16 bytes per R beat, so that the run passes and prints 64.00
     - ``THROUGHPUT FAIL at 12 tenants`` in both, the second with ``BENCH PASS``

Results
-------

The table gives ``make -k -j4 --output-sync=target check-sim check-phys`` at ``c769138`` on the
final databases of run 023 (partition) and run 025 (top), four checks at a time on a machine
shared with a flow run. The top's scan simulation was still running when these figures were
written; it passed on the same netlists in a run of its own, with a pin-only partition LEF, in
115 minutes.

.. list-table::
   :header-rows: 1

   * - command
     - netlist
     - result
   * - ``make check-scan-part``
     - partition, run 023
     - pass: 8 chains, 1,101 shift cycles before and after one capture, 2 ``scan_en``
       transitions checked
   * - ``make check-bist``
     - partition run 023, top run 025
     - pass: ``bist_done`` 1,285 cycles after ``bist_start`` in the partition, 2,567 at the top,
       the fail bits as expected in the clean runs and with injected faults
   * - ``make check-reset-x``
     - top RTL, top run 025
     - pass: 23 control outputs known from reset cycle 10 to 300 cycles after reset
   * - ``make check-throughput``
     - RTL at 12 and 24 tenants
     - pass: 128.00 GB/s at both
   * - ``make check-slvt``
     - both levels and flat
     - pass: no SLVT cell among 337,147
   * - ``make check-outline``
     - partition run 023, top run 025
     - pass: 52.11%, 860.544 x 246.240 um at 3.495, channels 11.466 um
   * - ``make check-flat-timing``
     - both, with each level's SPEF
     - fail: SS func setup -126.0 ps (``u_part3`` into ``u_cfg``, RTL mended later), FF func
       hold -8.6 ps, FF shift hold -4.3 ps; SS shift passes
   * - ``make check-ir-sum``
     - sign-off's reports
     - fail: the top's own ir check is open

Earlier results on the partition's tree-stage netlist found one fault that the RTL then mended.
The reset check failed on the tree-stage netlist, and in the same way (``noc_r_valid`` unknown in
cycle 24) on the synthesized netlists of the RTL before and with the late-beat rule, because
``taken_view`` in ``qos_tags`` had no reset. It selects between the head and second entries of
each order list for ``qos_rout``. Both entries are empty after reset, so the RTL's multiplexer
gives 0 for any select, but in the synthesized netlist before the late-beat rule, traced signal
by signal, the multiplexer is an ``OA21x2`` fed by a ``NAND2x1``, and its output is unknown for an
unknown select even with both inputs 0. The unknown head
reached the pick and ``head_advance``, which loads ``taken_view`` again, so the flops never
became known, and the pick carried the unknown through the take register and the R stage to
``noc_r_valid``. ``taken_view`` now resets to ones (the head view then shows the second entry,
which is just as empty), and the check passes.
