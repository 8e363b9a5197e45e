T5: the top on the frozen outline and the routed lane
=====================================================

``make -o lane-abstract top-grt TOP_WORK=build/flow/T5 NUM_CORES=8
GRT_JUDGE=report LANE_ABSTRACT=build/flow/L4_views`` on the flow of
d43c723 and later (top pins spaced in floating point), with the hand-off
views of run L4 (frozen lane outline, routed, before its ECO). The die is
the frozen 585.36 x 292.68 um. The SRAM views are typical only, so every
figure is an estimate. The run stopped after global routing.

================================= ==================== ====================
item                              T4 (L3 lanes after   T5 (L4 lanes,
                                  their tree)          routed)
================================= ==================== ====================
placed setup WNS, SS              -11.9 ps (T4p)       -79.1 ps
top clk_core registers, mean      639.8 ps             697.2 ps
lane clk_core pins                349 to 355 ps        358 to 364 ps
lane insertion, clk_core          (from its views)     322.9 ps
crossing offset at the lanes      19.8 to 20.0 ps      -16.5 to -16.6 ps
setup after the repair at SS      -54.3 ps             -153.1 ps
hold buffers, SS and FF           2,309 and 7,645      4,792 and 4,436
global route                      no overflow          no overflow, 1,368,767 um
judge (two-corner session)        -252.8 ps, -95.5 ps  -236.0 ps, -157.8 ps
================================= ==================== ====================

The top's tree matches the lane's registers, which the routed lane puts
323 ps behind its clock pins, and the trunk takes 358 to 364 ps to those
pins, so the top's registers come at 697 ps against 600 ps. Either the
lane's own insertion or the trunk must come down by about 100 ps. The
worst setup after the repair ends at ``u_halo_store.column_valid[0]/D``.

Not run: detailed routing, GDS and signoff of T5.
