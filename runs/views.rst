Hand-off views of trial-30
==========================

``make views`` wrote the views of the routed layout of trial-30 into ``build/lancelet/views/``, and ``make views-commit`` copied the abstract, the functional timing models at SS, TT and FF and the routed clock schedule into ``views/``. Against trial-28 the abstract is unchanged, because the outline, pins and keep-out are the same, and the timing models and the schedule table changed with the new tree. Each committed file begins with a line that says it is generated and by which target. The sign-off command's rebuilt check proves each committed view equal to the one that the layout rebuilds.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Committed
   * - GDS, with fill and without
     - ``lancelet.gds``, ``lancelet_nofill.gds``
     - no
   * - Routed netlist, with fill and without
     - ``lancelet.v``, ``lancelet_nofill.v``
     - no
   * - Parasitics (ASAP7 has one RC set, so one SPEF serves every corner)
     - ``lancelet.spef``
     - no
   * - Abstract
     - ``lancelet.lef``
     - yes
   * - Timing models, ``func`` and ``shift`` at SS, TT and FF
     - ``lancelet_func_ss.lib`` and five more
     - ``func`` only
   * - Constraints of each mode, flattened and self-contained
     - ``lancelet_func.sdc``, ``lancelet_shift.sdc``
     - no
   * - Routed SRAM clock schedule
     - ``clock_schedule_routed.csv``
     - yes

The views check read every view back with the open tools and passed:

.. code-block:: text

   PASS  lancelet: 203 ports on their edges in the LEF and GDS, with arcs in 6 models, 2 SDCs read on the netlist with SPEF, 350221 fill cells left out of the copies

The abstract first blocked every layer over the whole outline, keep-out included, as the abstract writer leaves it, so the top could not use the keep-out for the DAC's PLL. The layout's own routing blockages on M1 to M7, which are the keep-out and hold no metal of the block, are now open in the abstract, and the check holds the abstract to that. Run on the earlier abstract of trial-26, the check refused it on each of the seven layers:

.. code-block:: text

   FAIL  lef: M1 is obstructed in the keep-out, which the block leaves free
   ...
   FAIL  lef: M7 is obstructed in the keep-out, which the block leaves free

The implant layers stay blocked over the whole outline, and the M8 and M9 mesh of the block runs over the keep-out. The bad set of ``tests/cases/bad_views`` is refused on its four faults by ``make check-views-case``.

Not checked: the models' figures against flat timing, each arc against the clock of its SDC delay, and DRC or LVS of the GDS beyond the sign-off command's own checks of the routed layout. The crossing bounds of the SDC use ``set_max_delay -to``, which the model writer leaves out, so the integration notes give them as constraints for the top.
