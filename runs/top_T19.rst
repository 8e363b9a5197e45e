T19 and T19c: the judge one corner a session, the checkpoint quarter by column, the top's clk_mem pads
=====================================================================================================

Both runs are trials at global route on L10b's lanes (``CLOCK_NET_RULE=wide``,
eight threads through placement, six from the tree on in T19c). T19 is
ec37981 (the checkpoint quarter by lane column of 2856ac8) from synthesis,
with the tree step of b3804ce. T19c starts from T19's placement with the
clk_mem pads of 7f37cfa.

The judge
---------

Up to T18 the judge read the slack that the global-route step writes with
both corners loaded. On the divided clocks that figure is false: the timer
gives clk_mem and clk_ckpt a latency that mixes the corners up to their
gates. In T18 the lanes' clk_mem pins read 288.6 ps at both corners, against
345.7 ps at SS and 223.2 ps at FF with one corner loaded. Since 6b39197 the
top's judge routes the balanced database again in two sessions, one a corner
(``judge_corner.tcl``), and judges those. The database keeps no global route,
and neither ``read_guides`` nor a SPEF written by ``estimate_parasitics``
gives the clock nets any wire (0 fF on ``lane_trunk`` in both trials on
T18), so the session routes again; that takes about 15 minutes on three
threads.

T18 judged again, one corner a session:

============================ ================= ================
figure                       both corners      SS alone / FF alone
============================ ================= ================
setup WNS                    -405.9 ps         -412.4 ps / +41.8 ps
setup TNS                    -47.8 ns          -52.7 ns / 0
hold WNS                     -129.6 ps         -81.6 ps / -162.6 ps
fabric input setup (tag)     -208.3 ps         -25.5 ps (SS)
============================ ================= ================

The window's capture register (-412.4 ps) and the hold at FF are real; the
fabric inputs' -208.3 ps was mostly the mixed latency.

T18's hold at FF, -162.6 ps at ``u_halo_store.poison_q[129]``, sat behind a
late clock leaf:

::

   clkbuf_3_6_1_top_clk_core_regs/Y   fanout 8   60.3 fF
   clkbuf_leaf_9_top_clk_core_regs/Y  fanout 22  261.3 ps (FF)

The level-3 net drives eight leaf buffers over about 80 by 60 um and one
register (``u_ckpt_stage.reset_q``), which kept it on the default rule. Since
b3804ce every tree net that drives a buffer or a gate takes the upper rule.

T19
---

================================== ========================= =========================
figure                             SS alone                  FF alone
================================== ========================= =========================
setup WNS                          -123.7 ps                 +200.9 ps
setup TNS                          -4.3 ns                   0
hold WNS                           -18.9 ps (scan inputs)    -25.7 ps (scan inputs)
clk_core, top / lanes' registers   496.6 / 512.3 ps          316.5 / 333.3 ps
clk_mem, top / lanes' registers    503.5 / 526.0 ps          294.9 / 346.3 ps
hold buffers after the tree        4,918 (SS)                7,991 (FF)
================================== ========================= =========================

The checkpoint path is gone from the worst list: the window's part
registers take the quarter in each lane column. The worst paths at SS:

::

   fab7_rsp_tag[1] -> u_lane_7                                  -123.7 ps
   u_window.replay_phase_q -> u_halo_store.g_bank[14] addr_in[0]  -91.0 ps
   u_window.halo_select_q[0] -> u_window.quarter_part_q[73]       -71.6 ps

The fabric inputs miss because of hold delay. The top's 11 clk_mem registers
are the reference of every fabric budget, and at FF they came 51 ps before
the lanes' clk_mem registers while only 22 ps before them at SS. Their clock
runs through about 20 delay pads behind the top's clk_mem gate, and a chain
of BUFx2_L pads falls by a factor of 1.92 from SS to FF (ten in a chain, no
wire, in sta), while the lane's own tree falls by 1.43 (L10b's views, 222.7
and 155.6 ps). The FF repair therefore gave every fabric input about 66 ps of
hold delay:

::

   Iteration | Resized | Buffers | ... |   WNS   |    TNS     | Endpoint
           0 |       0 |       0 | ... | -66.197 | -76590.914 | u_lane_4/fab_rsp_data[211]

and on the tag inputs that delay comes on top of the lane's own 505 ps of
setup at its pin (two HB4xp67 hold cells inside the lane ahead of a fan-out
of 12). The halo address is combinational from the window's state and runs
830 ps to 16 banks across the top. The part register's capture clock came
119 ps before the launch (a late leaf at the launch, an early one at the
capture, with the derates).

T19c
----

Pad chains of large SLVT buffers fall less from SS to FF (BUFx16f_SL 1.65,
BUFx24_SL 1.66, BUFx2_SL 1.77 in the same chain test). The top's clk_mem
gate takes BUFx16f_SL pads since 7f37cfa (22 of them after the tree); the
other taps stay on BUFx2_L, since their registers and the lanes' came within
17 ps of each other at both corners in T19. The FF repair after the tree then
starts on a scan input, not on a fabric port, and puts in 4,378 hold buffers
(T19: 7,991):

::

   Iteration | Resized | Buffers | ... |   WNS   |    TNS     | Endpoint
           0 |       0 |       0 | ... | -28.891 | -13632.143 | u_window.halo_select_q[1]$_DFF_P_/SI

At global route, one corner a session:

================================== ========================= =========================
figure                             SS alone                  FF alone
================================== ========================= =========================
setup WNS                          -98.6 ps                  +195.7 ps
setup TNS                          -2.4 ns                   0
hold WNS                           -14.5 ps (scan inputs)    -35.5 ps (scan inputs)
fabric input setup (tag)           +48.9 ps (T19: -123.7)    -
clk_core, top / lanes' registers   497.5 / 503.3 ps          318.8 / 328.5 ps
clk_mem, top / lanes' registers    502.1 / 517.0 ps          338.7 / 341.5 ps
================================== ========================= =========================

The top's clk_mem registers now follow the lanes' within 15 ps at SS and 3
ps at FF, and the fabric inputs pass at both corners. Every remaining setup
miss at SS is the halo address (``u_halo_store.g_bank[15]`` ``addr_in[4]``,
-98.6 ps, from the window's state through the address mux to 16 banks across
the top). The hold misses are scan inputs inside the window's entry
registers, after the tree's repair, on the global route's wires. The global
route has no overflow (20.2% of the routing resources used). T19c went on to
detailed routing on nine threads with ``GRT_JUDGE=report``, so that the
routed ECO can be tried on a top with this RTL; the halo address needs the
RTL change that run T20 tries.

Not checked here: routing, DRC, signoff's own timing, the own checks.

T20
---

T20 is main with the halo store's port from flops beside the banks (0209964,
merged as 7acece2) from synthesis, four threads. The window computes the
next cycle's chip enable, write enable and address, for a free and for a full
stencil port, and each group of four banks (and the poison logic) registers
both in a copy of its own, with the port-full flag picking after the flops.
A scratch pin-trace comparison (a monitor bound into every bank, 30 bench
runs of 13 tests, seeds 1 to 3) found the banks' ce_in, we_in, addr_in and
wd_in identical in every cycle to those of ec37981, and reported the
difference on an edited trace and on a copy with one group's address
mutated, where the bench itself passed two of three runs.

================================== ========================= =========================
figure                             SS alone                  FF alone
================================== ========================= =========================
setup WNS                          -108.5 ps                 +121.1 ps
setup TNS                          -3.6 ns                   0
hold WNS                           -5.9 ps                   -20.8 ps
clk_core, top / lanes' registers   482.4 / 491.8 ps          309.4 / 321.5 ps
clk_mem, top / lanes' registers    483.3 / 505.5 ps          325.6 / 334.5 ps
================================== ========================= =========================

The halo address is off the worst list; the new port flops take -52.0 ps
(``u_halo_store.g_port[3].free_ce_q``, next-state logic about twice as deep
as the old address mux, then the wire to the group), against -98.6 ps at the
banks in T19c. The worst path is now the window's part register:

::

   u_window.halo_select_q[1] -> u_window.quarter_part_q[315]       -108.5 ps
     place24812/Y (BUFx10, fan-out 79)                        168.9 ps
     _41940_/Y (AO32, the beat mux)                           114.5 ps
     five buffers on about 400 um of wire to the part register  about 440 ps

The placer puts lane column 1's part register between its beat mux and the
checkpoint stage's write register at the east end, so the beat still
crosses most of the top in front of it. The same path was -71.6 ps in T19 on
another placement.

T19c routed
-----------

T19c's detailed route (nine threads, beside other runs) took 3 hours 37
minutes and ended with no violation in the router's own check. The passes
went 32,103, 4,129 and 2,452 violations, then down to none, more than T13
(21,852, 2,429 and 1,269 in its first three passes), because more tree nets
carry the wide rule since b3804ce. Nothing after the route has run: no
extraction, no routed ECO, no signoff, no own check. The routed database is
``5_route.odb`` in the run's folder, for the routed ECO stage
(``make top-eco``).

.. image:: yeadon_ssb_T19c.png

The routed top of T19c: the lanes in the row at the south, the halo and
staging SRAMs above them, cells coloured by unit.
