T16: the stencil port slots and the window's checkpoint register at global route
===============================================================================

T16 took the RTL of af82242 (stencil port slots, checkpoint quarter register
in the window) to global route on L10b's lanes, the first top with the
forwarded clocks and the grid of e92c1e0:
``make -o lane-abstract -o lane-place top-grt TOP_WORK=build/flow/T16
LANE_ABSTRACT=.../L10b/views_final CLOCK_NET_RULE=wide NUM_CORES=8
GRT_JUDGE=report`` (67 minutes from synthesis to the judge). It was a trial
and was not routed.

Placement read 103,450 um2 of design area, 61% utilization (T15: 102,742
um2). The two paths that af82242 was written for are gone from the worst
list. The judge, with both corners loaded, read:

::

   global route: setup WNS -368.9 ps, TNS -40685.7 ps, hold WNS -122.4 ps

Causes
------

The worst path runs from the core reset synchronizer into every lane and on
into the window's entry clock gates. The lane gives ``line_valid`` from its
``rst_core_n`` pin (``output_valid_q && rst_core_n``), and one register
drives that pin in all eight lanes:

::

   u_clock_unit.u_core_reset.stage_q[2]$_SDFF_PN0_/CLK            493.9
   place22342/Y (BUFx12f_ASAP7_75t_SL)   fanout 4, 57.9 fF        642.7
   u_lane_7/rst_core_n (ssb_lane)        slew 795.7, wire 264.9   907.5
   u_lane_7/line_valid (ssb_lane)                                 1128.2
   clone_1_u_window.g_buffer[7].u_entry0_gate.u_icg/ENA           1560.3
   slack (VIOLATED)                                               -333.34

- The tree builder cloned that entry gate and the checkpoint hold gate
  (``clonenet_1_u_ckpt_stage.hold_clk has 512 sinks`` as the tree step
  starts; no clone is in 3_place.odb, and T15 had none). Each clone is a new
  branch of the tree, and its enable and scan enable hang on long nets
  that nothing buffers: 1,368.6 ps of slew at
  ``clone_1_u_ckpt_stage.u_hold_gate.u_icg/SE``.
- Nothing repairs slew between the tree and the routed ECO, and 536 pins were
  over the limit at global route (T15: 192). The reset net above is one of
  them.
- The checkpoint port's load decision (``hold_full_q`` into the drain
  register's enable) fans out through four levels of placement buffers to
  every ``ckpt_data`` bit: -102.4 ps from clk_core into clk_ckpt.
- Hold repair put in 2,472 buffers at SS and 9,073 at FF (T15: 6,823 and
  3,647). The FF session started at -65.0 ps on 7,667 endpoints, nearly all
  of them the fabric response data into the lanes
  (``u_lane_4/fab_rsp_data[211]``). Its taps were balanced at SS on the
  placement estimate, and the balance at global route then moved 68 of the 79
  taps, after the hold buffers were in.

What follows
------------

- Flow: the slow repair session after the tree and the global-route step
  each run ``repair_design`` (run T17 on T16's placement).
- RTL: a copy of the last core release stage for each lane, as the memory
  reset already has, and a smaller fan-out for the checkpoint port's load
  decision.
- The fabric inputs' hold at FF follows the budgets' reference, the mean
  arrival of the top's own clk_mem registers, against lanes whose registers
  sit later at FF. Measured on T16's tree database (placement estimate, one
  corner a session):

  ====================================== ========== ==========
  item                                    SS (ps)    FF (ps)
  ====================================== ========== ==========
  top clk_mem registers (11), mean        536.3      323.2
  lane clk_mem pins (lanes 0, 4, 7)       323 to 339 245 to 250
  lane hold time at ``fab_rsp_data``      n/a        111.1
  ====================================== ========== ==========

  At FF a fabric bit must reach the lane 361 ps after the edge, against a
  reference at 323 ps, so every fabric input bit takes hold delay. The tree
  is balanced at SS alone until the routed ECO, which balances both corners
  but comes after the hold repair. This stays with pending
  ``forwarded_clocks`` and ``top_timing_after_tree``.
