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

The first run (``signoff run signoff/yeadon_ssb.toml -j 8 --record -D
lane_views=build/flow/ssb_lane/views_final``) was stopped at the end of a
session. It was run again whole, on the same GDS and views, with the
configuration of 850e8fc (the APB entries in, the func mode reading
``test_controls.sdc``): ``signoff run signoff/yeadon_ssb.toml -j 6 --record
-D lane_views=build/flow/ssb_lane/views_final --out
build/signoff/yeadon_ssb_T4full``. It took 2 hours 27 minutes, 2 hours of
them for the DRC deck (331 of the die's 1,653 windows), and wrote its
figures to ``runs/signoff.csv``.

Verdict: SIGNOFF FAIL yeadon_ssb, 22 passed; failed gatesim, power, ir,
slack, clocks, electrical and levels.

============ ======== ==========================================================================
check        result   first lines of the report
============ ======== ==========================================================================
passed       pass     lock, size, placement, design, structure, equiv, grid, lvs, crossings,
                      parasitics, corners, coverage, macros, rtl, bench, routing, exceptions,
                      constrained, sdc, mutants, drc, goals
slack        FAIL     setup func SS -220.8 ps (``u_window.g_buffer[0].read_select_q`` to
                      ``u_ckpt_stage.write_data_q[87]/D``), 273 of 25,662 endpoints; hold func FF
                      -65.1 ps (``u_window.g_buffer[6].entry0_q[123]/QN`` to
                      ``u_ckpt_stage.write_data_q[415]/SI``), 792 endpoints
electrical   FAIL     9,789 pins over the slew limit at SS, worst
                      ``u_scheduler.g_lane[0].width_data_q[23]/SE`` at 262.6 ns; ``hold30885/Y``
                      24.6 fF against 23.0 fF
clocks       FAIL     port skew clk_core 125.0 ps at SS against 47.1 ps (601 of 2,173 port
                      registers, ``u_window.g_buffer[2].ready_q`` at 419.5 ps, mean 544.5 ps);
                      clock pin slew 163.6 ps at TT against 60 ps (192 pins)
gatesim      FAIL     12 of 24: every final-netlist test stops on ``scan_out is not held low``
power, ir    ERROR    the workload fails on the final netlist for the same reason
levels       FAIL     the lane's report in ``build/signoff/ssb_lane`` is older than
                      ``rtl/ssb_clock_unit.sv``
============ ======== ==========================================================================

Causes:

- ``scan_en`` reaches its 9,579 loads as one net. The top's flow SDC held
  it at 0 by case analysis, so the resizer never buffered it. With the
  enable free in the flow (``constraints/yeadon_ssb/flow.sdc``), run T6's
  placement gave it a tree of 299 nets.
- T4 predates the chain-end gates, so the scan outputs of the lanes (L3)
  and of the top follow the chains in function.
- The port skew and the setup miss most likely come from the imbalance
  found in run T5's tree, where the core gate's ungated registers came
  about 250 ps before the gated ones (runs/top_clock_T7.rst). T4's own
  tree was not probed.

Own checks
----------

``make -j4 own-checks-top CHECKS=build/checks_T4`` on T4's final netlist
and SPEF with the routed lane of run L3 (``LANE_NETLIST``, ``LANE_SPEF``,
``LANE_FINAL_ODB`` and ``LANE_CHAINS`` pointed at L3's final results), the
first run of the top's own checks on a routed top. The first attempt
stopped in its first flat session: ``get_nets -of_objects`` takes no port
in sta, and the top has unread input ports. The sessions now find a port's
net by name.

=================== ======== =====================================================================
check               result   figures
=================== ======== =====================================================================
flat timing         FAIL     setup func SS -220.8 ps (1,338 endpoints); hold func SS -115.4 ps,
                             func FF -67.6 ps, shift SS -401.8 ps, shift FF -250.9 ps
clock skew          FAIL     clk_core 624.7 ps at SS, from the clock unit's
                             ``ckpt_enable_q`` (151.3 ps) to ``u_lane_4/u_aligner.head_q[128]``
                             (776.0 ps); clk_mem 86.8 ps, clk_ckpt 58.3 ps, pclk 34.5 ps
insertion delay     FAIL     clk_core 776.0 ps at SS against 600 ps; clk_mem 658.2 ps and
                             clk_ckpt 604.2 ps, within 700 ps
crossing offset     FAIL     worst 442.9 ps over 9 groups; u_lane_5 -165.7 ps from
                             ``u_lane_5/u_status.stat_ded_pulse`` (clk_mem) to
                             ``u_regs.irq_status_q[1]`` (clk_core)
floorplan, outline  pass     2:1, 8 lanes of 62.64 x 125.28 um, widest channel 8.06 um
SLVT share          pass     top 3.5%, lane 6.1%, whole design 5.5%
scan flush          pass     128 chains shift 45,660 scan flops, 39 to 451 a chain (Verilator
                             build of the flat netlist 18.5 minutes)
=================== ======== =====================================================================

T4's lanes are those of run L3, built before the SLVT clock trees, and its
top tree predates the fixes of runs/top_clock_T7.rst, so these figures
describe T4 only.
