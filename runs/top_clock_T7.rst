T6 and T7: the top's clock insertion on the frozen outline
==========================================================

Run T5 put the top's clk_core registers at 697 ps against the 600 ps limit
(runs/top_frozen_outline_T5.rst). These runs take the top through its tree
and global route again, with fixes to the trunk, the delay chains of
``flow/yeadon_ssb/post_cts.tcl`` and the flow SDC. All figures are at the
slow corner on placement parasitics, from the flow's clock report
(``clock_arrivals.rpt``), so they are estimates. Lane figures are each
lane's clock pin plus the insertion in its slow view.

Probes of T5's tree
-------------------

A timing probe of T5's tree (``report_checks -format full_clock_expanded``
on its ``4_cts.odb``) gave the trunk, hop by hop: 84.7 ps from the port to
the trunk buffer (the port drove 150 um of wire and five loads), 64 ps in
the trunk buffer, 57 ps of wire to each half's buffer, 59 ps in it, then
the pair tap and the lane gates, 358 to 364 ps to the lane pins. The worst
setup path (-153.5 ps into ``u_halo_store.column_valid[0]``) had its
capture register on the core gate's ungated branch at 458 ps, while the
delay chains aimed every tap at the mean of all the top's registers, gated
ones included.

Trials on T5's placement
------------------------

Each trial reran only the tree step (``do-4_1_cts``) on a copy of T5's
placement (``build/flow/T5b``, lanes of L4). The fixes went in one at a
time:

============================================ ============ ============ ===========
trunk and delay chains                       lane regs    top regs     latest top
                                             (mean)       (mean)       gate
============================================ ============ ============ ===========
T5 as run                                    685 ps       697.2 ps     811.8 ps
SLVT trunk and tree, ungated branch as a     646 to 651   677.1 ps     714.3 ps
tap, port buffer halfway, SRAMs off the
chains' nets, taps measured before pads
SRAMs hung before the chains                 645 to 651   652.3 ps     668.8 ps
SRAM nets chosen again after the chains      645 to 651   658.5 ps     676.5 ps
SRAMs on nets without a gate below and at    645 to 651   652.4 ps     (not kept)
most 256 registers
Second choice no higher than the first       645 to 651   653.1 ps     672.4 ps
============================================ ============ ============ ===========

Hung after the chains, 16 of the 20 SRAM clock buffers sat on the window
output gates' delay chains, whose BUFx2 then slowed by 40 to 70 ps. With
the second choice free, the SRAM leads came out at 13 to 131 ps (aim
50 ps). Kept on low nets, they came late (-195 to -11 ps). With the second
choice no higher in the tree than the first, 16 SRAMs lead by 27 to 137 ps
and 4 lag by 85 to 109 ps. The last row is the flow since this record.

T6
--

``make -o lane-abstract top-grt TOP_WORK=build/flow/T6 NUM_CORES=4
LANE_ABSTRACT=build/flow/L5/views_final`` from synthesis, on 3983128 with the
tree step of the working tree (lanes of the ECO run L5). Its placement is
the first with ``scan_en`` free in the flow: the enable got a buffer tree of
299 nets (fanout at most 71, 9,610 pins), where T4 and T5 had one net.

Its first tree measured the taps while the round's pads went in, and read
the lanes 103 to 136 ps early, because a net that a pad joins loses its
wire estimate until the next ``estimate_parasitics``. The tree was built
again with that fixed, but still with the port buffer beside the pin and
the SRAMs free to take the chains' nets: lanes at 639 to 645 ps, top
registers at 660 ps, window output gates at 688 to 719 ps. Global route had no overflow, and the judge
stopped it at setup -623.7 ps, hold -69.3 ps: ``scan_en``, timed at 40% of
clk_core, reached the pclk and clk_ckpt flops under func.sdc's crossing
bounds (-473.5 ps into ``u_apb_bridge.held_wdata_q[10]/SE``). The flow SDC
now gives every path from ``scan_en`` the 10 ns shift period.

T7
--

``make -o lane-abstract top-grt TOP_WORK=build/flow/T7 NUM_CORES=4
LANE_ABSTRACT=build/flow/L7/views_final`` from synthesis, with the lanes of
run L7 (SLVT trees, insertion 233.0 ps for clk_core and 243.3 ps for
clk_mem in the slow view).

First tree (post_cts.tcl of 4c68fb0):

=================================== ==================
item                                T7, first tree
=================================== ==================
delay chain target                  589.5 ps (latest top gate)
lanes before the chains (mean)      561.4 ps
lane clk_core registers             579.8 to 599.0 ps
lane clk_mem registers              631.4 to 650.6 ps
top registers before the chains     509.4 ps (mean)
top registers after                 660.1 ps (mean)
SRAM leads                          -156.9 to 152.9 ps
=================================== ==================

The lanes now meet the 600 ps limit. The top's own registers came 70 ps
after the chains' target, because the second choice of SRAM nets put SRAM
clock buffers on the core gate's output net and on the first levels below
it, after the chains were done. SRAMs now take only nets with at most 256
registers below them. The lanes' clk_mem registers come 51.5 ps after their
clk_core ones: the lane gates' clk_mem pins are 41 ps later than their
clk_core pins, where the lane views now differ by only 10 ps.

Second tree (SRAMs kept off nets with over 256 registers, 015514a):

=================================== ==================
item                                T7, second tree
=================================== ==================
delay chain target                  608.1 ps (latest top gate)
lane clk_core registers             598.5 to 604.9 ps
lane clk_mem registers              650.2 to 656.4 ps
top registers after the chains      644.3 ps (mean), ungated 613.1 ps
latest top gate after the chains    698.5 ps (``u_scheduler.g_lane[1].u_width_gate``, 9 buffers)
SRAM leads                          -113.1 to 223.9 ps
=================================== ==================

With the SRAMs on small nets before the chains, the latest gate came at
608 ps, so the target rose by 19 ps. The chains still overshoot on some
gated trees (up to 90 ps), and the second choice of SRAM nets still moves
loads after the chains. The next step is to choose the SRAM nets inside
the chains' rounds, so that every round measures the loads it balances.

Repair and global route on the second tree:

=================================== ==================================================
item                                T7
=================================== ==================================================
setup at SS, before and after       -303.4 ps and -211.0 ps, worst at the halo SRAMs
the slow corner's repair            (``u_halo_store.g_bank[1]``), 145 endpoints left
hold buffers, SS and FF sessions    2,755 and 3,877 (T5: 4,792 and 4,436)
global route                        no overflow, 1,396,848 um
judge (two-corner session)          setup -380.1 ps (``sten_ready`` to
                                    ``u_halo_store.g_bank[1].u_ram``), hold -215.5 ps
                                    (``u_halo_store.g_bank[10].u_ram`` to
                                    ``u_ckpt_stage.write_data_q[337]``)
=================================== ==================================================

Both worst paths run through SRAMs whose clocks stand far from their aim:
the setup miss ends at an SRAM clocked early, and the hold miss starts at
``u_halo_store.g_bank[10]``, hung on a level-one net of the core gate's
gated branch (``clknet_1_0_0_top_clk_core``, 231 ps of slew at its
buffer's input after global route), which passed the 256-register rule
because ``tree_sinks`` stops at the gates below it. The flow now lets the
second choice move an SRAM only to a net no higher than its first (last
row of the trials above); no run of the whole top has used it yet. At
global route the upper levels of the top's tree show 82 to 131 ps of wire delay
on single hops (256 to 402 ps of slew), which the tree step's M5 estimate
did not show. Detailed routing was not started.
