T4 route: the top reaches GDS
=============================

Run T4 (the top on the frozen RTL of de9869a, tree and per-corner repair,
``top_frozen_rtl.rst``) was taken from its global route to GDS past the
judge, with the ORFS steps ``do-5_2_route do-5_3_fillcell do-5_route
do-5_route.sdc do-finish do-gds`` at NUM_CORES=8 and
``LANE_ABSTRACT=build/flow/ssb_lane/views_final`` (the hand-off views of run
L3, whose GDS goes into the top's). The outline is that of this pass,
568.08 x 284.04 um. The SRAM views are typical only, so the timing figures
are estimates.

Detailed route
--------------

::

   [INFO DRT-0199]   Number of violations = 16055.     (pass 0, 48 minutes)
   [INFO DRT-0199]   Number of violations = 1474.      (pass 1)
   [INFO DRT-0199]   Number of violations = 0.
   Took 8612 seconds: detailed_route ...
   Total wire length = 1228600 um.

Most of the first pass's violations were on M2 (end-of-line keep-outs and
rechecks). The route ended clean after 2 hours 24 minutes. The step then
ran the flow's antenna repair and check twice more, which took another 1
hour 40 minutes on one thread for nothing (``ANT-0002 Found 0 net
violations``), because the kit has no antenna rules. The top now sets
``SKIP_ANTENNA_REPAIR_POST_DRT``, so only the final check runs. The whole
step took 4 hours 4 minutes with a peak of 19.5 GB.

Final report
------------

The flow's final report reads both corners in one session, which
misstates the divided clocks at the top, so its slack is shown for
reference only.

============================= ==========================
item                          T4 final
============================= ==========================
setup WNS, TNS                -220.8 ps, -17,863 ps
hold WNS                      -98.5 ps
standard cells                68,690 (8,148 um2)
macros                        90,870 um2 (28 SRAMs, 8 lanes)
route violations              0
============================= ==========================

.. image:: yeadon_ssb_final.png

The picture shows the routed top with cells coloured by unit. The lanes
form the row at the south and the halo and staging SRAMs the row above
them. The top's own logic sits in the band between the two rows and along
the north edge.

Signoff
-------

``signoff run signoff/yeadon_ssb.toml -j 8 --record -D
lane_views=build/flow/ssb_lane/views_final`` on the T4 GDS, the first top
run with a layout. The run was stopped before it finished. The checks that
had finished after 55 minutes:

============ ======== ==========================================================================
check        result   first lines of the report
============ ======== ==========================================================================
passed       pass     lock, size, design, placement, grid, equiv, lvs, bench, coverage, corners
structure    FAIL     3 unread inputs not listed: ``apb_paddr[0]``, ``apb_paddr[1]``, ``apb_penable``
crossings    FAIL     79 crossings with no entry: the APB bridge's request, acknowledge, held
                      command and response, and the interrupt
slack        FAIL     setup func SS -220.8 ps (``u_window.g_buffer[0].read_select_q`` to
                      ``u_ckpt_stage.write_data_q[87]/D``), 273 endpoints; hold func FF -65.1 ps
                      (``u_window.g_buffer[6].entry0_q[123]/QN`` to ``u_ckpt_stage.write_data_q[415]/SI``),
                      792 endpoints
electrical   FAIL     9,789 pins over the slew limit at SS, worst
                      ``u_scheduler.g_lane[0].width_data_q[23]/SE`` at 262.6 ns
gatesim      FAIL     12 of 24: every final-netlist test stops on ``scan_out is not held low``
power, ir    ERROR    the workload fails on the final netlist for the same reason
============ ======== ==========================================================================

Not finished when the run was stopped: macros, routing, antenna, drc,
parasitics, clocks, sdc, constrained, exceptions, mutants, rtl and levels.

Causes:

- ``scan_en`` reaches its 9,579 loads as one net, with a slew of 262 ns.
  The top's flow SDC holds it at 0 by case analysis, and the resizer most
  likely took it as a constant and never buffered it. This is not yet
  tested. The closing help's advice
  is the lane's arrangement, where the flow reads the enable free and only
  sign-off's modes hold it.
- T4 predates the chain-end gates, so the scan outputs of the lanes (L3)
  and of the top follow the chains in function.
- Unread APB inputs and the APB crossings are now listed with their
  reasons in ``signoff/yeadon_ssb.toml``. Neither entry has been run yet.
