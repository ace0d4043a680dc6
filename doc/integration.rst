Lancelet-DDS integration notes
==============================

Lancelet-DDS is delivered as one hard block, ``lancelet``, with LANES = 8 and RING_ID = 1. These notes are for the chip team that places it next to the transmit DAC, the monitor ADC, the bias DAC and the register ring.

Placement and pins
------------------

The block is a rectangle about twice as tall as it is wide, with its long edges east and west. The DAC bus leaves on the east edge in the DAC's order: lane 0 at the top, I before Q, bit 9 first, lanes 0 to 3 north of the PLL keep-out and lanes 4 to 7 south of it. The keep-out is 30 um deep and 24 um tall, centered on the east edge, and is free of cells and of routing on M1 to M7, so the DAC's PLL can sit in it. ``clk_core`` enters on the east edge beside the keep-out. The trigger and marker pins are on the north edge, the monitor ADC and bias DAC pins on the south edge, and the ring, resets and scan pins on the west edge.

Signals use M1 to M7. M8 and M9 carry the supply mesh, and the block's supply pins are on M9.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``clk_core``
     - 677.966 ps
     - The DAC PLL's divide-by-8. The DAC samples the block's outputs with the same clock, so no clock is forwarded.
   * - ``clk_mon``
     - 2.5 ns
     - The monitor ADC's clock, asynchronous to the others
   * - ``clk_ring``
     - 5.0 ns
     - The register ring, asynchronous to the others

In scan shift all three roots run at 5.0 ns with ``scan_en`` high. After scan, every domain must be reset before functional use.

Port budgets
------------

Every port budget counts from the mean clock arrival at the block's port registers, and every port assumes a BUFx2_ASAP7_75t_R driver and a 3 fF load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``trig_start``, ``trig_profile``
     - clk_core
     - 340 ps input
   * - ``mark_start``
     - clk_core
     - 300 ps output
   * - ``dac_i``, ``dac_q``
     - clk_core
     - 240 ps output (abutting DAC)
   * - ``mon_adc``
     - clk_mon
     - 1.1 ns input
   * - ``bias_word0`` to ``bias_word2``, ``bias_strobe``
     - clk_mon
     - 1.0 ns output
   * - ``ring_*``
     - clk_ring
     - 2.5 ns input and output
   * - ``scan_*``
     - each chain's clock
     - 40% of the period

The resets are asynchronous and are synchronized inside the block, three stages into clk_core and two into the other domains.

Bring-up
--------

After power-up, hold all three resets low for at least four cycles of the slowest running clock. Then load the tables over the ring with table writes (768 frames for the quarter-sine and both arcsine tables), set the gains, offsets and skew, write the profiles, and trigger. The bias loops start when ``LOOP_CONTROL`` enables them, with the dither amplitudes, periods, window and reference delay set first. The reference delay must match the loop's latency: D = L + 1, where L is the number of clk_mon cycles from the edge that launches a bias word to the edge at which the block captures the first ADC sample that shows it.

Views
-----

``make views`` builds the hand-off views from the routed database into ``build/lancelet/views/``: the GDS, netlist and SPEF of the final stage, the SDC of each mode with the project files it sources put inline, an abstract LEF, and Liberty models at SS, TT and FF, each written in a session of its own from the functional constraints without the boundary's driving cell. The build ends with a check that every view is present and not empty and that the LEF and each Liberty file name every port of the netlist's top, and ``make check-views-case`` shows that this check refuses a Liberty file that lacks a port.

The flattened SDCs still source the sign-off command's helper (``sdc.tcl``), which counts port budgets from the registers' mean clock arrival, so a receiving team needs that file or must replace the two lines that use it. The Liberty models leave out the crossing bounds, which the timer cannot carry into a model (they use ``-to``), so paths across clock domains are not bounded in them. The abstract LEF blocks every layer over the whole block, and the supply pins are on M9.
