T8 and T9: the top's tree at global route
=========================================

Runs T8 and T9 take the top from T7's placement (frozen outline, lanes of
run L7) through its clock tree and global route. T8 ran the tree step of
b594c21 and showed that the tree's wires, not its cells, set the top's clock
arrivals once routed. The trials between them changed the tree step alone,
each on a copy of T7's placement, and T9 runs the result (80030df) to GDS.
Figures marked estimate come from the tree step's placement parasitics
(``clock_arrivals.rpt``); figures at global route come from a probe session
at the slow corner alone on ``5_1_grt.odb`` with ``estimate_parasitics
-global_routing``.

T8
--

``make -o lane-abstract top-final TOP_WORK=build/flow/T8
LANE_ABSTRACT=build/flow/L7/views_final NUM_CORES=8 GRT_JUDGE=report``, with
T7's synthesis, floorplan and placement copied in.

============================================ ==========================================
item                                         T8
============================================ ==========================================
chains' target (estimate)                    589.5 ps (latest gate below the core gate)
top registers after the chains (estimate)    593.7 ps mean
latest gate after the SRAMs' second choice   659.1 ps (``u_window.g_buffer[3]`` entry 0)
SRAM leads (estimate, aim 50 ps)             -94.0 to +198.6 ps
setup at SS after repair                     -150.5 to -122.6 ps (78 endpoints, the
                                             window output gates' enables)
hold buffers, SS and FF sessions             2,689 and 8,012
global route                                 no overflow, 1,390,839 um
judge (two-corner session)                   setup -312.4 ps, hold -238.8 ps
probe at global route, top registers         673.3 ps mean, 883.9 ps latest, 161.2 ps
                                             earliest (the clock unit's registers)
probe at global route, lane clock pins       312.0 to 325.1 ps
============================================ ==========================================

The hold miss of -238.8 ps runs from ``u_lane_5/line_data[253]`` to
``u_window.g_buffer[5].entry1_q[253]`` at the fast corner. Its capture clock
reaches the flop at 628.6 ps, with two hops of the tree builder's upper tree
taking 76.7 ps and 127.6 ps of wire (385 ps of slew at the second), where
the tree step had estimated every clock wire as M5. After the chains, the
second choice of SRAM nets loaded the nets ahead of the window gates' chains
and left four SRAMs below the padded ungated branch 62 to 94 ps late. T8 was
stopped at the start of detailed routing.

Trials on T7's placement
------------------------

Each trial ran ``do-4_1_cts`` on a copy of T7's placement, and the last
four global route as well, without the repair sessions.

===== ================================================ ============ ============ ===================
trial change against T8's tree step                    latest gate  SRAM leads   top registers at
                                                       (estimate)   (estimate)   global route
===== ================================================ ============ ============ ===================
T9t   clock unit's registers a tap; tree builder       619.0 ps     -58.0 to     (not routed)
      clusters gates within 60 um and buffers every                 216.8
      60 um
T9u   T9t, and SRAMs on chains of their own            636.1 ps     35.6 to 59.2 (not routed)
T9v   T9u with the stock clustering; SLVT gates        630.2 ps     26.7 to 59.8 (not routed)
T9w   T9v, and tree buffers up to BUFx24               565.0 ps     41.0 to 59.7 615.9 mean, 731.3
                                                                                 latest
T9x   T9w, and clustering within 60 um, a buffer       646.6 ps     (not kept)   688.5 mean, 876.8
      every 60 um                                                                latest
T9y   T9w, and the upper tree nets at double width     565.0 ps     41.0 to 59.7 559.6 mean, 659.6
      and spacing                                                                latest
===== ================================================ ============ ============ ===================

Buffering the long wires (T9t, T9x) added levels and made every arrival
later, before and after global route. The SRAM chains hold every lead within
about 10 ps of its aim. At global route, T9w's lane clock pins came at 287 to
303 ps, earlier than estimated, while its top registers came later, so the
estimate of the trunk's long wires was too slow and that of the top's tree
too fast. Double width on the tree's nets above the registers (535 nets in
T9) took 56 ps off the top's registers at global route, and the lanes' pins
came at 252 to 277 ps, now 70 ps earlier than the estimate against 7 ps for
the top's registers. The tree step therefore estimates clock wires as M6 at
double width (5.9 ohm/um, 0.20 fF/um) since 80030df.

T9
--

``make -o lane-abstract top-final TOP_WORK=build/flow/T9
LANE_ABSTRACT=build/flow/L7/views_final NUM_CORES=8 GRT_JUDGE=report`` on
80030df, with T7's synthesis, floorplan and placement copied in.

============================================ ==========================================
item                                         T9
============================================ ==========================================
chains' target (estimate)                    556.7 ps (lanes; latest gate below the core
                                             gate 500.8 ps)
top registers after the chains (estimate)    556.8 ps mean, latest gate 565.2 ps
lanes' clk_core registers (estimate)         547.0 to 567.4 ps
SRAM leads (estimate)                        41.1 to 60.0 ps
setup at SS after repair                     -125.1 to -96.6 ps (80 endpoints)
hold buffers, SS and FF sessions             1,276 and 7,957
global route                                 no overflow
judge (two-corner session)                   setup -233.3 ps, hold -95.0 ps
probe at global route, top registers         588.5 ps mean, 531.4 to 674.7 ps
probe at global route, lane clock pins       247.4 to 272.0 ps (registers about 480 to
                                             505 ps with the lane's 233 ps)
============================================ ==========================================

Against T8 at global route, T9's top registers come 85 ps earlier on
average and 209 ps earlier at the latest, and the judge's setup and hold
improve by 79 ps and 144 ps. Two errors of the estimate remain:

- The lane trunk's long hops route faster than estimated, so the lanes'
  registers come about 85 ps before the top's at global route, where the
  tree step had them level at 556 ps. The worst hold path at global route
  (-95.0 ps, ``u_lane_4`` to ``u_window.g_buffer[4].entry0_q[214]``) and
  the worst setup path (-233.3 ps, ``fab4_rsp_tag[0]`` into ``u_lane_4``,
  whose budget counts from the mean clk_mem arrival) both come from it.
- Grouped by clock gate, the top's registers in the west half (window
  buffers and outputs 0 to 3, scheduler lanes 0 to 3) come at 545 to 572 ps
  and those in the east half (window 4 to 7, scheduler lanes 4 to 7, the
  checkpoint stage) at 599 to 650 ps. The checkpoint stage's write gate
  registers are the latest (674.7 ps): the upper net ``clknet_1_1_1_top_clk_core``
  drives seven loads up to 80 um away between the staging SRAMs, and its
  hop to ``clkbuf_leaf_3_top_clk_core`` takes 79.5 ps of wire with a 242 ps
  slew at global route.

Detailed routing of T9 was stopped after six passes: 18,348, 3,717, 2,694,
1,196, 886 and 748 violations (T4 reached none after its fifth). Of the 748
in the report after the fifth pass (``5_route_drc.rpt-5.rpt``), 735 were
RECTONLY violations on the M4 and M5 vias of the double-width clock nets
(``clknet_2_3_0_top_clk_core_regs``, ``clknet_1_1_0_top_clk_core`` and the
like), 12 metal spacing and one short. ASAP7 allows only rectangles on M2
to M7, and a via on a wire twice the default width leaves an L-shaped
union. Since this record the upper tree's nets keep the default width and
only double spacing, and the tree step estimates clock wires as M6.

Two more global routes ran after the step below was added (no repair after
the tree in T9s, both repair sessions in T10):

============================================ ===================== =====================
item, global route, SS                       T9s                   T10
============================================ ===================== =====================
lane views                                   L7                    L8
clock nets above the registers               double spacing        double width and
                                                                   spacing
taps before the balance                      523.6 to 779.2 ps     502.8 to 686.4 ps
taps after the balance (SRAMs apart)         737.8 to 771.1 ps     656.4 to 686.5 ps
top registers after the balance              716.0 to 805.1 ps     639.2 to 715.6 ps
lane clock pins after the balance            516.7 to 532.5 ps     408.3 to 410.4 ps
judge before the balance (two corners)       -298.4 ps, -249.4 ps  -234.9 ps, -113.8 ps
============================================ ===================== =====================

Without the double width the upper tree comes about 100 ps later at global
route. With L8's buffered clock pins, the lane gates' clk_mem and clk_core
outputs reach the lane within 1.4 ps of each other (34 to 35 ps on L7's
views). The flow keeps double spacing alone, which routes as the tree
builder's own root rule did in T4, until a double-width rule with vias that
keep every union a rectangle has been routed; neither T9s nor T10 went on to
detailed routing.

Balance on the global route
---------------------------

Since this run the global route step ends with ``post_grt.tcl``, which
measures every tap of the tree step again on the global route's wires (lane
pairs, the gates below the core gate, the ungated branches, the memory and
checkpoint gates and the SRAMs), adds delay buffers to the early ones and
takes buffers of their own chains off the late ones, in up to four rounds
with an incremental global route after each. The aim is the latest tap less
its own chain, and for an SRAM its launching registers less 50 ps. Two
trials ran the global route step again on T9's tree (``4_cts.odb``):

====================================== ===================== =====================
item, global route, SS                 T9 as run             trial T9h
====================================== ===================== =====================
taps (lanes, gates, branches)          480.5 to 649.8 ps     633.9 to 654.5 ps
top registers of all three clocks      531.4 to 674.7 ps     611.3 to 684.8 ps
lane clock pins                        247.4 to 272.0 ps     406.6 to 408.7 ps
memory and checkpoint gates'           553.2 and 557.9 ps    639.0 and 637.8 ps
registers (mean)
SRAM clock pins                        (not measured)        575.4 to 611.0 ps
====================================== ===================== =====================

The first trial (T9g) left the memory and checkpoint gates out and put
their registers 87 ps before the rest. With them in (T9h) the top's
registers span 73 ps and the lanes sit with them, but every register now
comes later, so the insertion limit is missed by more. Bringing the
latest taps earlier needs their gates moved to earlier nets, which the step
does not do yet. No detailed route has followed the step.

The worst setup path of the placement-stage repair stays the stencil ready
input into the window output gates' enables (``sten_ready`` to
``u_window.g_output[0].u_data_gate.u_icg``), which has 350 ps outside the
block and is checked against the gate's own clock, 135 ps before its
registers'.
