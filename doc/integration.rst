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

The hand-off views are written from the routed database by ``make views`` into ``build/lancelet/views/``. Each timing view comes from a session of its own with one corner loaded, because with several corners in one session the fast model takes the slow corner's clock-to-output. ``VIEWS_FROM`` may name another folder that holds ``final.odb``, ``final.spef`` and ``final.gds``, for example a kept run, and ``BUILD_DIR`` then says where the views go.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``lancelet.gds``
     - The routed block merged with the PDK's standard cells, fill included. The SRAM cells are empty, because the PDK has only their abstracts.
   * - ``lancelet_nofill.gds``
     - The same layout with the fill cells removed
   * - ``lancelet.v``
     - The routed netlist with every cell, fill and taps included, for LVS
   * - ``lancelet_nofill.v``
     - A copy of ``lancelet.v`` with the fill cells removed (taps stay), for simulation and timing
   * - ``lancelet.spef``
     - The parasitics. ASAP7 has one set of extraction rules, so this one file serves every corner.
   * - ``lancelet_func.sdc``, ``lancelet_shift.sdc``
     - The constraints of each mode, flattened into one file that reads with the netlist alone
   * - ``lancelet.lef``
     - The abstract: outline, pins and obstructions
   * - ``lancelet_MODE_CORNER.lib``
     - Timing models for ``func`` and ``shift`` at ``ss``, ``tt`` and ``ff``

The abstract has the signal pins where the floorplan puts them (DAC bus and ``clk_core`` east, trigger and marker north, monitor ADC, bias DAC and ``clk_mon`` south, ring, resets, scan and ``clk_ring`` west), on M4 and M5, and the supply pins ``VDD`` and ``VSS`` as the block's M9 straps. M1 to M7 are obstructed over the whole block, so the top routes no signal across it and reaches each signal pin at the edge. M8 is obstructed in full as well, since the block's own M8 straps lie there. On M9 everything but the supply straps is obstructed, so the top joins the supplies by running its own M9 straps over the block's. The abstract writer can only block a layer whole, so we cut the straps out of the M9 obstruction afterwards.

The timing models are written from the mode's flattened SDC with the ``set_driving_cell`` line left out. The driving cell would otherwise be counted into every arc of the clock ports (about 25 ps on ASAP7), and the top times its own drivers anyway. Each model contains the setup and hold checks of every input against its clock, the clock-to-output arcs of every output with their drive tables, the input capacitances, and the clock insertion that each clock pin sees (``min_clock_tree_path`` and ``max_clock_tree_path``). Note that the model writer leaves out exceptions with ``-to``, so the crossing bounds of ``crossings.sdc`` are not in the models, and a port that the mode holds by case analysis (``scan_en``) has no arcs.

The port budgets of the project's SDC count from the mean clock arrival at the registers, which the sign-off command's procedures find on the layout. A receiving team does not have those procedures, so the flattened SDC names instead, for each clock, the register whose arrival the procedures picked on the routed layout at SS, and times each budget with ``-reference_pin`` at that register's clock pin. The pin is the same at every corner, and its arrival is read from the parasitics at each. The file also sets ``::clock_tree_built`` so that the clocks are propagated. For example, OpenSTA times the block in the functional mode at SS after reading the SS libraries, ``lancelet_nofill.v`` (``link_design lancelet``), ``lancelet.spef`` and then ``lancelet_func.sdc``.

Rebuilding and checking
~~~~~~~~~~~~~~~~~~~~~~~

``make views`` ends with ``scripts/check_views.py``, which reads every view back with the open tools in a folder of its own: the LEF with OpenROAD, the models, the netlist without fill, the SPEF and each SDC with OpenSTA, and both GDS files with KLayout. The check fails on any of these:

* a port of the netlist that is missing from the LEF, a model or the GDS labels
* a signal pin that is off its floorplan edge or not on M1 to M7, or a supply pin that is not on M9 alone
* a signal layer that is not fully obstructed, or an M8 or M9 obstruction that covers a supply pin or leaves anything else open
* a port without an arc in a model (unless the mode holds it by case analysis), a clock pin without insertion arcs, or an input without capacitance
* a clock pin of a model that the mode's SDC defines no clock on, an SDC that still sources a file or needs the sign-off procedures, or any warning while it is read
* a driver that the SPEF leaves unannotated
* fill left in the copies without fill, or other cells taken out with it

``make check-views-case`` runs the same check on ``tests/cases/bad_views/``, a small block with one pin moved off its edge, one output without arcs, one model without a port and a shift SDC without its clock, and passes only when the check refuses exactly those four.

The check does not compare the models' figures with flat timing, does not match each port's arcs to the clock of its SDC delay, and does not run DRC or LVS on the GDS. Those are left to sign-off.

``make views-commit`` copies the abstract and the functional models at SS, TT and FF into ``views/``, each beginning with a line that says it was generated. Once they are listed under ``[[rebuilt]]`` in the sign-off configuration, sign-off holds each committed copy to the one rebuilt from the layout, so the copies must be renewed whenever the layout changes.
