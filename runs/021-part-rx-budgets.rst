021: qos_part with SRAM clock buffers, a wider ECO margin and wider RX budgets
==============================================================================

The partition of commit ``7884834`` went from synthesis to hand-off views on eight threads in
1 hour 50 minutes. Against run 020 it has three changes: each SRAM's clock pins hang on a
BUFx12f of their own, fed from the net above the nearest register leaf (``d79c156``); the ECO
repairs setup to 30 ps; and the RX inputs take 50 ps more each way (620 ps late, -50 ps early),
so that the top can place the partition pin's clock arrival (``7884834``, run 022).

.. list-table::
   :header-rows: 1

   * - stage
     - run 020
     - run 021
   * - clock tree, hold buffers
     - 5,716
     - 6,749
   * - global route, estimate
     - setup +3.8 ps, hold +15.0 ps, 4 slew pins
     - setup -10.0 ps, hold +1.3 ps, 5 slew pins
   * - detailed route
     - 0 markers, 45 minutes
     - 0 markers, 47 minutes, 25.4 GB
   * - routed, extracted
     - setup -10.4 ps, hold +4.5 ps
     - setup -8.8 ps, hold -19.5 ps
   * - ECO repair
     - setup +15.1 ps
     - setup +30.2 ps, 260 cells resized, 28 slew buffers; hold stopped at -4.8 ps on
       ``rx/rx_beat``
   * - after the ECO's reroute
     - setup -7.0 ps, hold +5.7 ps
     - setup -10.2 ps, hold -5.8 ps

Sign-off
--------

``signoff run signoff/qos_part.toml -j 8 --record`` on a checkout of ``a4adc35`` (partition
files as in ``7884834``) took 19 minutes. SIGNOFF OPEN, 25 checks passed; slack and clocks
open, under their pending rows.

.. list-table::
   :header-rows: 1

   * - figure
     - run 020
     - run 021
   * - setup, SS
     - -7.0 ps, 13 endpoints
     - -24.9 ps, 12 endpoints (``ucie_rx_data[197]`` into ``rx/rx_data[197]``)
   * - hold, FF
     - +5.7 ps
     - +3.3 ps (``ucie_rx_beat`` into ``rx/rx_beat``)
   * - clock slew over 60 ps, TT
     - 5 pins, 77.7 ps
     - 3 pins, 67.9 ps at ``retbuf/stage_data[246]``
   * - IR drop
     - 0.401% VDD, 0.357% VSS
     - 0.341% VDD, 0.357% VSS
   * - power at the typical corner
     - 62.95 mW
     - 63.41 mW
   * - cell area
     - 8,778 um2
     - 8,840 um2

electrical, drc, lvs (0 of 69,384 nets open), routing, equiv, crossings, bench, gatesim, IR,
mutants (28 of 30, control 18 of 20) and coverage pass.

The SRAM clock buffers took the five flops of ``rout`` off the limit. Three flops of ``retbuf``
now read 67.9 ps on another leaf, whose cause has not been read.

The wider RX budgets moved the worst setup path to the RX pins themselves: 620 ps of the
period go to the die and the stub, and the path from the pin to its flop no longer fits at SS
on 12 pins. The ECO's reroute lost 40 ps of setup this time (+30.2 to -10.2 ps in its own
extracted view), so a larger margin does not hold the ECO's gain either. The budgets and the
ECO both need another form before the next partition build.
