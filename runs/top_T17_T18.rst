T17 and T18: slew repair after the tree, lane reset copies and checkpoint port groups
===================================================================================

Both runs were trials at global route on L10b's lanes, eight threads unless
noted, and neither was routed. The judge reads the global route with both
corners loaded, after the clock balance.

========================= ============================================ ============ ============ ==========
run                       change                                       setup WNS    setup TNS    hold WNS
========================= ============================================ ============ ============ ==========
T16                       af82242                                      -368.9 ps    -40.7 ns     -122.4 ps
T17c                      T16's placement, ``repair_design`` after the -369.4 ps    -30.8 ns     -110.8 ps
                          tree (SS session) and at the start of the
                          global-route hook (four threads)
T18                       dc10cb9 from synthesis, ``repair_design``    -405.9 ps    -47.8 ns     -129.6 ps
                          after the tree only
========================= ============================================ ============ ============ ==========

T17
---

T17 started from T16's placement. Its first two global routes stopped on
EST-0104 (inconsistent parasitics state) at a ``repair_design`` placed after
the clock balance, inside and then outside an incremental route. With
``repair_design`` at the start of the hook, in the order of the flow's own
global-route step (T17c), it found 544 slew nets and put in 734 buffers:

::

   [INFO RSZ-0034] Found 544 slew violations.
   [INFO RSZ-0039] Resized 89 instances.
   [INFO RSZ-0038] Inserted 734 buffers in 544 nets.

The total setup miss fell by a quarter. The worst path stayed the core reset
into the lanes and on into the window's entry gates, which needs the RTL
change of dc10cb9. T17's repair after the tree also ran with
``SKIP_GATE_CLONING``, which was then taken out of the flow again, because the
clones of T16 come from the tree builder, not from repair.

T18
---

T18 carries dc10cb9 (a core reset copy for each lane, the checkpoint port's
load decision per 32-bit group) but not the hook's ``repair_design``, which
was committed after T18 had passed its global route. No reset path is among
the worst any more. Placement read 103,490 um2 (61%), and the repair after the
tree put in 5,206 hold buffers at SS and 5,587 at FF (T16: 2,472 and 9,073).
Its worst paths:

::

   u_window.g_buffer[1].read_select_q -> u_window.capture_data[337]       -389.9 ps (SS)
   fab6_rsp_tag[1] -> u_lane_6 (library setup 504.9 ps, 110 ps of hold buffers)  -208.3 ps (SS)
   scan_en -> u_halo_store.poison_q[129] (hold, 186.7 ps of clock wire at FF)  -112.3 ps

The window's capture register of af82242 does not cut the checkpoint path.
The placer puts it beside its loads at the staging macros, and the path in
front of it still has the select fan-out (69 loads behind four buffers, 75.6
ps of wire) and the quarter mux across the lane columns, with wire hops of
97.2, 90.3 and 62.7 ps. The select needs a copy per lane column, as the
beat selects have, and the quarter an AND-OR by column, so that only the OR
tree crosses the top in front of the register.

The hold miss at ``u_halo_store.poison_q[129]`` has 562 ps of slew at a leaf
buffer of the tree, 186.7 ps of wire from ``clkbuf_3_6_1_top_clk_core_regs``,
which needs a look at that branch's placement. The fabric tag path carries
hold buffers from the FF repair (see T16's record on the fabric inputs).

Neither run was routed, and no signoff or own check ran on them.
