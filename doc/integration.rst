Lancelet-DDS integration notes
==============================

Lancelet-DDS is delivered as one flat hard block, ``lancelet``, built with LANES = 4 and RING_ID = 1. It sits beside the transmit DAC, which it feeds with 5.9 GS/s on each arm, and also connects to the monitor ADC, the bias DAC and the register ring. The block contains 20 SRAM macros. The shipped block is release 1.3, the third ECO, on the routed layout of release 1.2, which is the second ECO on release 1.1, itself the first ECO on the routed layout of run trial-30 (release 1.0), and the committed views are written from it. Layout figures are from trial-30 where the ECOs left them as they were, which the next sections list.

Release 1.3
-----------

Release 1.3 keeps the interpolated quarter sine at full width. Any table word is allowed, and where the interpolation m = V + ((S f) >> 8) passes 32767 or -32768, release 1.2 wrapped it to 16 bits before the scale stage; release 1.3 scales and saturates it as the plan's formulas say. With the specified tables m stays within 16 bits, so their DAC words are those of release 1.2. Nothing else changes at the pins, and the outline, pins, pin order, supply straps, clock trees and the place and size of every cell of release 1.2 are unchanged, which the sign-off command's frozen check proved against the 1.2 database before fill.

* ``ID``: the version field reads 0x04 (0x0004044C at four lanes).
* ``lancelet_func.sdc`` holds every command that the functional mode is signed off with, the bounds on the four link pointers of Constraints for the top among them. The flattened SDCs of releases 1.1 and 1.2 lack those bounds, so a top that times either release from its netlist must add them.

Inside the block, 64 registers were added, eight in each arm of each lane, on the datapath clock leaf of the release register of their stage and in scan chains of clk_core: chains 0 to 4 and 9 to 11 grow by 1 to 16 flops each, so the block has 15,952 scan flops, and both ends of every chain are as in release 1.2. The timing models were rebuilt from the ECO's layout, and the routed SRAM clock schedule was written again. Release 1.2's views are kept in ``views/1.2``.

Release 1.2
-----------

Release 1.2 replaces the link-reset handshake of both links (finding R5-6 of the design review, which release 1.1 shipped open). Nothing else changes at the pins, and the outline, pins, pin order, supply straps, clock trees and the place of every cell of release 1.1 are unchanged, which the sign-off command's frozen check proved against the 1.1 database before fill.

* Resets: a reset of one domain alone may be as short as one edge of its clock, and resets may follow one another at any spacing. Resets of the ring domain and of the core or monitor domain that are held at the same time must stay held together for at least 24 ring cycles, and at power-up all three resets must be held together that long (see Resets below). Ring accesses to a domain are accepted from 16 ring cycles after its reset is released, as before, now for every pattern of resets.
* ``ID``: the version field reads 0x03 (0x0004034C at four lanes).

Inside the block, 21 registers were added, the joint-reset windows of both halves of both links and one more bit in each far side's level synchronizer, which carries the ring's reset. They sit in scan chains of their own clocks: chain 6 (clk_core) grows to 1,104 flops, chain 12 (clk_mon) to 774 and chain 14 (clk_ring) to 591, so the block has 15,888 scan flops, and both ends of every chain are as in release 1.1. The timing models were rebuilt from the ECO's layout. The abstract LEF is byte for byte that of release 1.1, and the routed SRAM clock schedule was written again from the ECO's layout. A top that times the block from its netlist applies the same bounds as for release 1.1 (Constraints for the top). Release 1.1's views are kept in ``views/1.1`` and release 1.0's in ``views/1.0``.

Release 1.1
-----------

Release 1.1 changes the behaviour of three monitor registers and the ``ID`` register, and nothing at the pins. The outline, pins, pin order, supply straps, clock trees and the place of every cell of 1.0 are unchanged, which the sign-off command's frozen check proved against the 1.0 database, and the abstract LEF is byte for byte the one of 1.0.

* ``BIASi``: a write on either edge of the loop's update cancels that update, so the written word holds until the next window. In 1.0 a write on the first edge was followed one edge later by the proportional step from the written state.
* ``TRACE_CONTROL``: a write that keeps armed set lets a chirp start on its own edge start a capture. In 1.0 that chirp start was lost.
* ``TRACE_STATUS``: the end of a capture sets done even under a ``TRACE_CONTROL`` write on the same edge. In 1.0 such a write cleared done, and a host polling for done could wait forever.
* ``ID``: the version field reads 0x02 (0x0004024C at four lanes), where 1.0 reads 0x01, so software can tell the two apart.

Lancelet-DDS interface, section Writes that meet an event, gives every outcome. Inside the block, three registers were added (``u_bias.bias_written[0..2]``, 27 cells in all). They sit inside scan chain 13, which has 772 flops, so the block has 15,867 scan flops, and both ends of every chain are as in 1.0. The timing models were rebuilt from the ECO's layout. Their arcs on the functional ports moved by at most 0.14 ps, the check on ``scan_in[13]`` by up to 9.7 ps, and the internal minimum period of clk_ring grew from 1.52 to 1.61 ns at SS. A top that times the block from its netlist must add the bounds on four link pointers given under Constraints for the top. Release 1.0's views are kept in ``views/1.0`` for a top that still uses that layout.

Finding R5-6 of the design review applies to releases 1.0 and 1.1: two ``rst_mon_n`` pulses shorter than four monitor cycles, a few monitor cycles apart, while the monitor link's reset handshake is still finishing, can let the monitor half finish its link reset before the ring half has seen it, so that the monitor registers take a word that the ring never sent and can take a write late or twice. A top that keeps release 1.1 should hold ``rst_mon_n`` for at least four clk_mon cycles and not let it bounce, which stays away from every trace found but was not proved to be enough. Release 1.2 fixes it.

Outline and pins
----------------

The die is 135.81 um wide and 267.30 um tall (36,302 um2), with a 2.16 um margin around the core. The origin is the south-west corner, and every position below is in um from it. The long edges face east and west, and the east edge abuts the DAC.

The DAC's PLL sits in a keep-out centered on the east edge. The keep-out is 30 um deep from the core edge and 24 um tall (x = 103.65 to 133.65, y = 121.65 to 145.65) and holds no cells. Routing on M1 to M7 is blocked there out to the die edge, while the block's M8 and M9 supply mesh passes over it. The abstract leaves M1 to M7 open over the keep-out, out to the die edge, and obstructs them everywhere else. Its implant layers stay blocked over the whole outline, and M8 and M9 everywhere but over the supply pins, so a top that places the PLL in the keep-out must still let it overlap the block's outline.

Signal pins are 24 nm wide. East and west pins are on M4, north and south pins on M5.

.. list-table:: Pin groups of run trial-30
   :header-rows: 1
   :widths: 40 10 10 40

   * - Ports
     - Edge
     - Layer
     - Span along the edge (um)
   * - ``dac_i``, ``dac_q`` of lanes 0 and 1
     - east
     - M4
     - y = 180.92 to 263.00
   * - ``clk_core``
     - east
     - M4
     - y = 151.64
   * - ``dac_i``, ``dac_q`` of lanes 2 and 3
     - east
     - M4
     - y = 4.57 to 91.26
   * - ``trig_start``, ``trig_profile[2:0]``, ``mark_start``
     - north
     - M5
     - x = 59.96 to 65.96
   * - ``mon_adc[11:0]``, bit 0 first
     - south
     - M5
     - x = 28.48 to 42.68
   * - ``clk_mon``
     - south
     - M5
     - x = 43.98
   * - ``bias_strobe``, ``bias_word0`` to ``bias_word2``, bit 0 first
     - south
     - M5
     - x = 45.28 to 107.34
   * - ``scan_in``, ``scan_out`` of chains 0 to 5
     - west
     - M4
     - y = 182.75 to 261.13
   * - ``rst_core_n``, ``rst_mon_n``, ``rst_ring_n``
     - west
     - M4
     - y = 172.76, 169.93, 167.10
   * - ``clk_ring``
     - west
     - M4
     - y = 164.27
   * - ``ring_in_data[7:0]``, bit 0 at the top, then ``ring_in_frame``
     - west
     - M4
     - y = 138.92 to 161.48
   * - ``ring_out_frame``, then ``ring_out_data[7:0]``, bit 0 at the top
     - west
     - M4
     - y = 113.53 to 136.09
   * - ``scan_en``
     - west
     - M4
     - y = 110.70
   * - ``scan_in``, ``scan_out`` of chains 14 and 15
     - west
     - M4
     - y = 99.42 to 107.87
   * - ``scan_in``, ``scan_out`` of chains 6 to 13
     - west
     - M4
     - y = 6.16 to 89.44

The DAC bus follows the DAC's own order from north to south. Lane 0 is at the top, each lane gives its I word before its Q word, and each word starts with bit 9. Lane k drives ``dac_i[10k+9:10k]`` and ``dac_q[10k+9:10k]``, so the east edge reads ``dac_i[9]`` to ``dac_i[0]``, ``dac_q[9]`` to ``dac_q[0]``, ``dac_i[19]`` and so on down to ``dac_q[30]``. Lanes 0 and 1 are north of the keep-out and lanes 2 and 3 south of it, each lane in front of its own band. The pitch is about 2.06 um within a lane (2.3 um in lane 3).

.. list-table:: DAC pins of run trial-30, east edge
   :header-rows: 1

   * - Lane
     - I word (y, um)
     - Q word (y, um)
   * - 0
     - ``dac_i[9:0]``, 263.00 to 244.57
     - ``dac_q[9:0]``, 242.51 to 224.12
   * - 1
     - ``dac_i[19:10]``, 219.80 to 201.37
     - ``dac_q[19:10]``, 199.31 to 180.92
   * - 2
     - ``dac_i[29:20]``, 91.26 to 72.83
     - ``dac_q[29:20]``, 70.81 to 52.38
   * - 3
     - ``dac_i[39:30]``, 47.82 to 27.32
     - ``dac_q[39:30]``, 25.07 to 4.57

Every data port is registered at the edge with only an input or output buffer between the pin and its register.

Supplies
--------

``VDD`` and ``VSS`` are the block's own M9 straps. There are six of each, 1.6 um wide, running north to south from y = 2.151 to 265.149 at a 21.6 um pitch. The VDD straps start at x = 6.56, 28.16, 49.76, 71.36, 92.96 and 114.56, and each VSS strap lies 3.2 um west of its VDD strap. The top joins the supplies by running its own M9 straps over the block's. Inside, M8 and M9 form a mesh over the M5 and M6 straps, M7 straps join M6 to M8, and M1 and M2 carry the rails. The block's static drop limit is 3% of the supply on each rail, with ideal supplies at its M9 pins. In the sign-off run of trial-30 the block itself dropped 1.68% on VDD and 1.67% on VSS (11.8 mV and 11.7 mV) for the sustained workload's 119.2 mW at TT, so the chip grid must hold its own drop to the block's pins under 1.3% of the supply to keep the 3% in all. The SRAM power in that figure comes from their typical-only Liberty, so it is an estimate.

Clocks
------

The three clocks are asynchronous to each other. Each has its own tree, and every register has a synchronous reset, so the clocks must run while a reset is held.

.. list-table:: Clock insertion of run trial-30 (ps)
   :header-rows: 1
   :widths: 12 28 12 16 16 16

   * - Clock
     - Source and pin
     - Period
     - Mean register arrival, SS / FF
     - Pin arrivals at SS
     - Pin arrivals at FF
   * - ``clk_core``
     - DAC PLL divided by 8, east edge beside the keep-out
     - 677.966
     - 269.6 / 159.9
     - 237.1 to 312.8
     - 139.1 to 187.6
   * - ``clk_mon``
     - monitor ADC, south edge
     - 2,500
     - 174.0 / 105.6
     - 155.4 to 196.0
     - 93.3 to 127.2
   * - ``clk_ring``
     - register ring, west edge
     - 5,000
     - 133.0 / 80.6
     - 119.7 to 146.2
     - 72.9 to 89.0

Arrivals are measured from the block's clock pin with 5% on-chip variation, early and late, so the pin arrivals run from the earliest early to the latest late arrival at any register or SRAM clock pin. The mean register arrival is the mean of the registers' midpoints, SRAMs left out, and it is the edge that every port budget counts from. The timing models carry the insertion as ``min_clock_tree_path`` and ``max_clock_tree_path`` tables on each clock pin, indexed by the input slew.

``clk_core`` is built as the plan draws it: a BUFx16f beside the pin drives a trunk west along the middle band to a spine buffer at x = 75.7 um, which drives one branch buffer at the centre of each of the five bands, and the tree builder balances a tree under each branch. The clock tree check holds ``clk_core`` to the plan. Its figures at SS are below, and the FF figures come from the same arrival files.

.. list-table:: ``clk_core`` tree of run trial-30 (ps)
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit at SS
   * - Latest late arrival
     - 312.8
     - 187.6
     - 380
   * - Spread of register midpoints
     - 26.7
     - 17.2
     - 60
   * - Port registers against the mean
     - -4.8 to +4.5
     - +0.1 to +8.0
     - within 30

The DAC samples the block's outputs with its own copy of ``clk_core``, and no clock is forwarded. The DAC bus and ``mark_start`` are launched by port registers that see the clock at the ``clk_core`` pin plus the mean insertion, 269.6 ps at SS and 159.9 ps at FF. The top must balance the DAC's sampling clock to that edge. Everything outside the block, meaning the wire, the DAC's setup time, the skew between the DAC's clock and that edge, and the top's own margin, must fit in the 240 ps output budget. The minimum budget is 0 ps, so the DAC's clock may lag that edge by no more than the shortest outside path less the DAC's hold time. Note that the insertion shrinks by about 110 ps from SS to FF, and the top's tree to the DAC has to track it at every corner.

The same rule applies to the trigger and marker on ``clk_core`` and, with much more room, to the ports of ``clk_mon`` and ``clk_ring``.

Port budgets
------------

Each budget is the part of the clock period that is left to the outside, counted from the mean register arrival of the port's clock. Inputs assume a BUFx2_ASAP7_75t_R driver and outputs a 3 fF load. Every budget has a minimum of 0 ps. In the views the reference is one register's clock pin, as described under Views.

.. list-table:: Budgets outside the block (ps)
   :header-rows: 1
   :widths: 40 15 12 15 18

   * - Ports
     - Clock
     - Direction
     - ``func``
     - ``shift``
   * - ``trig_start``, ``trig_profile``
     - clk_core
     - in
     - 340
     - 2,000
   * - ``mark_start``
     - clk_core
     - out
     - 300
     - 2,000
   * - ``dac_i``, ``dac_q``
     - clk_core
     - out
     - 240
     - 2,000
   * - ``mon_adc``
     - clk_mon
     - in
     - 1,100
     - 2,000
   * - ``bias_word0`` to ``bias_word2``, ``bias_strobe``
     - clk_mon
     - out
     - 1,000
     - 2,000
   * - ``ring_in_data``, ``ring_in_frame``
     - clk_ring
     - in
     - 2,500
     - 2,000
   * - ``ring_out_data``, ``ring_out_frame``
     - clk_ring
     - out
     - 2,500
     - 2,000
   * - ``scan_in``, ``scan_out`` of chains 0 to 11
     - clk_core
     - both
     - 271.2
     - 2,000
   * - ``scan_in``, ``scan_out`` of chains 12 and 13
     - clk_mon
     - both
     - 1,000
     - 2,000
   * - ``scan_in``, ``scan_out`` of chains 14 and 15
     - clk_ring
     - both
     - 2,000
     - 2,000
   * - ``scan_en``
     -
     - in
     - held at 0
     - held at 1

In ``shift`` every clock runs at 5.0 ns and every port gets 40% of it. The scan ports get 40% of their chain's period in ``func`` as well.

Resets
------

``rst_core_n``, ``rst_mon_n`` and ``rst_ring_n`` are asynchronous and active low. Each pin reaches only the first stage of its own synchronizer, three stages on ``clk_core`` and two on the other clocks, and the synchronized reset is synchronous everywhere behind it. A reset acts on its own domain only, and the SRAM contents survive every reset.

The resets need no particular order. At power-up we hold all three low together for at least 24 ring cycles with every clock running and then release them. Each domain can also be reset alone while the others run, with pulses as short as one edge of its clock and at any spacing. Resets of the ring and of the core or monitor domain that are held at the same time must stay held together for at least 24 ring cycles, because only such a joint reset lets the link handshake start from nothing (Lancelet-DDS plan, section Crossings). A core reset stops a chirp, drives 0 on the DAC bus and clears the profiles. A monitor reset holds the bias words at 0x8000 and stops a trace capture. A ring reset resets both links, while core and monitor registers keep their values. Ring accesses to a domain are accepted from 16 ring cycles after its reset is released, and earlier ones may return busy. The first accepted transfer after each reset, and what happens to a split access on a link that is reset, are given in Lancelet-DDS interface, section Resets. The link handshake that lets the domains reset independently is described in Lancelet-DDS plan, section Crossings.

After reset the tables are loaded over the ring (768 table writes), then the gains, offsets, skew and profiles are written and the first trigger can follow. The bias loops start when ``LOOP_CONTROL`` enables them. The lock-in reference delay depends on the chip, because it must equal L + 1, where L is the number of ``clk_mon`` cycles from the edge that launches a bias word to the edge at which the block captures the first ADC sample that shows it.

Scan
----

The block has 16 scan chains, and each stays in one clock domain.

.. list-table:: Scan chains of run trial-30
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - 0 to 11
     - clk_core
     - 1,096 and 1,097
   * - 12 and 13
     - clk_mon
     - 768 and 769
   * - 14 and 15
     - clk_ring
     - 583 and 584

That makes 15,864 scan flops in trial-30, 15,867 in release 1.1, whose chain 13 has 772, 15,888 in release 1.2, whose chains 6, 12 and 14 have 1,104, 774 and 591, and 15,952 in release 1.3, whose chains 0 to 4 have 1,104, 1,112, 1,101, 1,098 and 1,098 and chains 9 to 11 have 1,103, 1,109 and 1,111. The longest chain of 1,112 flops takes about 5.6 us to load at the shift rate. Shift runs at 200 MHz with all three clock roots at 5.0 ns and ``scan_en`` high. ``scan_en`` must be low in functional use and must change only between shift cycles. The SRAM wrappers hold their enables low while ``scan_en`` is high, so shift never writes a table. Capture cycles run with ``scan_en`` low, when a table write can happen, so the tables must be reloaded after a scan test.

Leaving shift needs a reset of every domain, held together for at least 24 ring cycles, before functional use, because shift leaves the link handshakes and FIFO pointers in arbitrary states. Note that only the routed netlist contains the chains. The RTL drives ``scan_out`` low, so a chip simulation on the RTL sees no scan path.

Only ``func`` and ``shift`` are signed off. Both drop hold between the three clocks, so hold on paths between domains in a capture cycle is not checked.

Constraints for the top
-----------------------

The timing models cannot carry three kinds of bound, and a top that times the block from ``lancelet_nofill.v`` and ``lancelet.spef`` must apply them itself. Each crossing between clocks ends in a synchronizer or in data that a synchronized flag qualifies, and it is bounded to one period of the receiving clock, with clock latency ignored and no hold check. Each reset pin is bounded to one period of its own clock from the pin to the first synchronizer stage, again without a hold check. ``scan_en`` is held by case analysis in both modes, so it has no arcs in the models. Inside the block its fan-out was bounded to 2,850 ps (the 5.0 ns shift period less the 40% port budget and the 150 ps shift margin), which is why it must only change between shift cycles.

With the block instance in ``block`` and the top's clocks at the three clock pins in ``core_clock``, ``monitor_clock`` and ``ring_clock``, the lines are:

.. code-block:: tcl

   foreach {launch capture period} [list \
       $ring_clock $core_clock 677.966 \
       $core_clock $ring_clock 5000.0 \
       $ring_clock $monitor_clock 2500.0 \
       $monitor_clock $ring_clock 5000.0 \
       $core_clock $monitor_clock 2500.0] {
       set_max_delay -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture] $period
       set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
   }

   foreach {pin period} {rst_core_n 677.966 rst_mon_n 2500.0 rst_ring_n 5000.0} {
       set_max_delay -ignore_clock_latency -through [get_pins $block/$pin] $period
       set_false_path -hold -through [get_pins $block/$pin]
   }

   # release 1.1: the four pointers that the far ends launch into the ring, bounded by their launching period
   foreach {pointer period} {
       u_link_core.u_req_fifo.rd_gray_q 677.966
       u_link_core.u_rsp_fifo.wr_gray_q 677.966
       u_link_mon.u_req_fifo.rd_gray_q 2500.0
       u_link_mon.u_rsp_fifo.wr_gray_q 2500.0
   } {
       set_max_delay -ignore_clock_latency -from [get_cells $block/$pointer*] -to [get_clocks $ring_clock] $period
   }

   # func mode, 1 in shift
   set_case_analysis 0 [get_pins $block/scan_en]

The crossing lines apply to every path between these clocks, the top's own included. The top must not declare the clocks asynchronous with ``set_clock_groups`` or cut them with a false path, because either takes precedence over the bounds. Note that the reset bound through the pin also covers the top's own path to it, which is stricter than the block's. The five crossings are the only ones in the block. The pointer lines are tighter bounds inside two of them, and they take precedence over the clock-to-clock bound because they name the cells (Lancelet-DDS plan, Crossings). These lines are the block's own constraints restated for the top and have not been run on a top-level design.

With the timing models instead of the netlist, the crossings are inside the model and were closed at block sign-off. Each reset pin then has an ordinary setup check against its own clock and no hold check, so a top that releases a reset from another clock should apply the reset lines above in place of that check.

SRAM clock schedule
-------------------

The SRAM clock pins are placed on the register trees with an offset from the tree mean, written at SS in ``flow/clock_schedule.csv``. ``views/clock_schedule_routed.csv`` gives, for each of the 20 macros, the written offset and the routed arrival, tree mean and offset at SS and FF, and at SS the error against the written value. It is generated by ``make schedule-table`` from the written schedule and the routed arrivals, and copied by ``make views-commit``.

Fifteen pins are written at the tree mean. Five are written 15 ps late at SS. The four quarter-sine Q macros are late because their address path (phase, skew add and fold) is the worst path into the macros and the read path has over 200 ps to give. Trace macro 3 is late because no ``clk_mon`` leaf stands within 50 um of its pin, and the trace paths have over 1.7 ns of slack.

.. list-table:: Late SRAM clock pins of run trial-30 (ps from the tree mean)
   :header-rows: 1

   * - Macro
     - Written at SS
     - Routed at SS
     - Routed at FF
   * - Quarter sine Q, lane 0
     - +15
     - +11.5
     - +8.7
   * - Quarter sine Q, lane 1
     - +15
     - +14.7
     - +14.8
   * - Quarter sine Q, lane 2
     - +15
     - +16.0
     - +12.9
   * - Quarter sine Q, lane 3
     - +15
     - +14.0
     - +11.8
   * - Trace macro 3
     - +15
     - +8.4
     - +13.5

Every pin lands within 6.6 ps of its written offset at SS, against a tolerance of 15 ps, and within 16.0 ps of the tree mean at SS and at FF. The FF offsets are recorded but not designed. The late offsets cost hold margin on the macros' inputs, which hold repair pays for at FF (hold at FF is +3.2 ps by the flow's extraction in trial-30). The schedule is already in the netlist, the parasitics and the models, so the top needs nothing extra for it. The table is there so that the offsets are not mistaken for skew to be fixed.

SRAM views
----------

The two SRAMs, fakeram7_256x32 (16 in the lanes) and fakeram_256x64 (4 for the traces), come with a typical Liberty view only, and the block uses it at SS, TT and FF. The macros' delays therefore carry a 10% derate (0.90 early, 1.10 late) in place of the 5% on cells, and the timing of every path into or out of a macro is an estimate at SS and FF. No port of the block reaches a macro without a register between, so the port timing does not rest on that view.

Power and drop of the macros come from the same view. Its Liberty charges 1.345 pJ on every clock edge, which is 3.97 mW for a 256x32 macro at 1.475 GHz and 1.08 mW for a 256x64 macro at 400 MHz, about 68 mW for all 20. That is well above the specification's estimates of 1.8 mW and 0.8 mW. The drop analysis takes the Liberty figure and adds nothing on top. The PDK has only the macros' abstracts, so the SRAM cells are empty in the block's GDS.

Views
-----

``make views`` writes the hand-off views from the routed database into ``build/lancelet/views/``. ``VIEWS_FROM`` may name another folder that holds ``final.odb``, ``final.spef`` and ``final.gds``, for example a kept run, and ``BUILD_DIR`` then says where the views go. Each timing view is written in a session of its own with one corner loaded, because with several corners in one session the fast model took the slow corner's clock-to-output.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``lancelet.gds``
     - The routed block merged with the standard cells, fill included, with empty SRAM cells
   * - ``lancelet_nofill.gds``
     - The same layout with the fill cells removed
   * - ``lancelet.v``
     - The routed netlist with every cell, fill and taps included, for LVS
   * - ``lancelet_nofill.v``
     - The netlist with the fill cells removed and the taps kept, for simulation and timing
   * - ``lancelet.spef``
     - The parasitics, one file for every corner because ASAP7 has one set of extraction rules
   * - ``lancelet_func.sdc``, ``lancelet_shift.sdc``
     - The constraints of each mode, flattened so that they read with the netlist alone
   * - ``lancelet.lef``
     - The abstract, with outline, pins and obstructions
   * - ``lancelet_MODE_CORNER.lib``
     - Timing models for ``func`` and ``shift`` at ``ss``, ``tt`` and ``ff``

The abstract obstructs M8 over the whole block and M1 to M7 everywhere outside the keep-out, so the top reaches each signal pin at the edge and routes no signal across. On M9 everything but the supply straps is obstructed. The abstract writer can only block a layer whole, so the straps are cut out of the M9 obstruction afterwards.

The timing models are written from the mode's flattened SDC without its ``set_driving_cell`` line. The driver would otherwise be counted into every arc of the clock pins (about 25 ps on ASAP7), and the top times its own drivers anyway. Each model contains the setup and hold checks of every input, the clock-to-output arcs with their drive tables, the input capacitances and the insertion on each clock pin. The model writer leaves out exceptions with ``-to``, so the crossing bounds are not in the models, and ``scan_en`` has no arcs because each mode holds it by case analysis.

The project's SDC finds each clock's mean register arrival with the sign-off command's procedures, which a receiving team does not have. The flattened SDC therefore names, for each clock, the register whose arrival those procedures picked on the routed layout at SS, and times each budget with ``-reference_pin`` at its clock pin. The same pin is used at every corner, and its arrival is read from the parasitics at each. The file also sets ``::clock_tree_built`` so that the clocks are propagated. For example, OpenSTA times the block in ``func`` at SS after reading the SS libraries, ``lancelet_nofill.v`` (``link_design lancelet``), ``lancelet.spef`` and ``lancelet_func.sdc``.

``make views`` ends with ``scripts/check_views.py``, which reads every view back with the open tools in a folder of its own: the LEF with OpenROAD, the models, netlist, SPEF and each SDC with OpenSTA, and both GDS files with KLayout. It fails on any of these:

* a port of the netlist that is missing from the LEF, a model or the GDS labels
* a signal pin off its floorplan edge or not on M1 to M7, or a supply pin not on M9 alone
* a signal layer not obstructed over the whole block outside the keep-out, or obstructed inside it, or an M8 or M9 obstruction that covers a supply pin or leaves anything else open
* a port without an arc in a model (unless the mode holds it by case analysis), a clock pin without insertion arcs, or an input without capacitance
* a clock pin that the mode's SDC defines no clock on, an SDC that still sources a file or needs the sign-off procedures, or any warning while it is read
* a flattened SDC that lacks a command of the mode's SDC files in the release's sign-off configuration, or adds one
* a driver that the SPEF leaves unannotated
* fill left in the copies without fill, or other cells taken out with it

``make check-views-case`` runs the same check on ``tests/cases/bad_views/``, a small block with one pin off its edge, one output without arcs, one model without a port, a shift SDC without its clock and a functional SDC without the bound of its sign-off configuration, and passes only when the check refuses exactly those five. The check does not compare the models with flat timing, does not match each port's arcs to the clock of its SDC delay, and runs no DRC or LVS on the GDS, all of which are left to sign-off.

``make views-commit`` copies the abstract, the functional models at SS, TT and FF and the routed SRAM schedule into ``views/``, each starting with a line that says it was generated. Sign-off holds each committed view to the one rebuilt from the layout, so the copies must be renewed whenever the layout changes.
