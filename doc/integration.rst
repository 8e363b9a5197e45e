YEADON-SSB integration
======================

YEADON-SSB is the stencil streaming buffer of one stencil-engine cluster. It
takes eight memory pseudo-channels on its south edge, gives 2048-bit windows to
the stencil engine on its north edge, drains checkpoint snapshots to the NoC on
its east edge and has its APB registers on the west edge. It is built in ASAP7
at 1.0625 GHz as the top ``yeadon_ssb`` with eight hardened copies of the lane
``ssb_lane`` in a row along the south edge.

These notes are for the accelerator's top-level team, which takes the block as
GDS, the lane abstract, the constraints and the crossing offset report. What is
seen at the ports is specified in YEADON-SSB interface and the structure in
YEADON-SSB plan. Figures name the run that made them (runs/ holds the run
table and each run's record). The block is not signed off, and the open items
are listed at the end.

Hand-off files
--------------

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - item
     - file
     - made by
   * - top layout, lanes merged
     - ``6_final.gds``, ``6_final.v`` and ``6_final.spef`` in
       ``build/flow/yeadon_ssb/results/asap7/yeadon_ssb/base/``
     - ``make top-final``
   * - lane abstract
     - ``ssb_lane.lef``, ``ssb_lane_slow.lib``, ``ssb_lane_fast.lib`` and
       ``ssb_lane_typical.lib`` in ``build/flow/ssb_lane/views_final/``
     - ``make lane-views``
   * - lane layout and netlist
     - ``ssb_lane.gds``, ``ssb_lane.v``, ``ssb_lane.spef`` and ``ssb_lane.sdc``
       in the same folder
     - ``make lane-views``
   * - constraints, mode ``func``
     - ``constraints/yeadon_ssb/func.sdc`` and ``test_controls.sdc``
     - written by hand
   * - constraints, mode ``shift``
     - ``constraints/yeadon_ssb/shift.sdc``
     - written by hand
   * - crossing offset report
     - ``crossing_offset_yeadon_ssb.rpt`` and ``crossing_offset_ssb_lane.rpt``
       in ``build/checks/``
     - ``make own-checks``

``make signoff`` builds all of these from a clean checkout, and
``make handoff`` then gathers them in ``build/handoff`` with the Liberty views
of the top at SS, FF and TT and the SPEF of both levels at each corner, under a
MANIFEST that ties every view to the database it came from. The top's Liberty
view has no arcs on the fabric and checkpoint ports, which are timed against
the generated clocks clk_mem and clk_ckpt (2,377 inputs and 575 outputs on run
T13), so those ports must be timed from the top's netlist and SPEF.

The SDC files that the layout flows write (the top's ``6_final.sdc`` and the
lane's ``ssb_lane.sdc``) come from the flows' own constraints, which leave
``scan_en`` free so that its net gets a buffer tree. Sign-off reads the files by
mode listed above, and the chip's timing should read the same. They source
``/opt/signoff/sdc.tcl`` for ``at_mean_arrival`` (see Port budgets), so they
read only where the ``signoff`` command is installed.

Outline and pins
----------------

The die is 585.36 x 292.68 um (2:1), frozen at RTL freeze. Each lane is
64.80 x 129.60 um, and the eight lanes sit at y = 5.4 um with a pitch of
72.864 um, which leaves plain channels of 8.06 um between them. Above the lanes
come a band of top logic and then the 20 SRAMs at y = 170.64 um. The flow
routes signals and clocks on M2 to M7. The power grid adds an M8 and M9 mesh
over the whole die, and its M9 straps are the supply pins (see Power). The
signal pin positions below are read from the routed database of run T13. Pins
are 0.024 um wide and 0.2 um deep.

.. list-table::
   :header-rows: 1
   :widths: 10 8 58 24

   * - edge
     - layer
     - pins
     - span (um)
   * - south
     - M5
     - ``fab<k>_*``, 333 a lane, 2,664 in all
     - x 6.396 to 579.036
   * - north
     - M5
     - ``sten_data`` (2,048), ``scan_in`` and ``scan_out`` (128 each), in
       eight columns
     - x 4.428 to 581.100
   * - north
     - M5
     - ``sten_valid``, ``sten_ready``, ``sten_first``, ``sten_last``,
       ``sten_halo``, ``clk_core``, ``sten_column``, ``sten_poison``,
       ``test_mode``, ``scan_en``, west to east
     - x 290.076 to 295.452
   * - west
     - M4
     - ``rst_core_n``, ``rst_mem_n``, ``rst_ckpt_n``, ``presetn``, ``pclk``,
       then ``apb_*``, south to north (87 pins)
     - y 137.340 to 196.668
   * - east
     - M4
     - ``ckpt_valid``, ``ckpt_ready``, ``ckpt_phase``, ``ckpt_last``,
       ``ckpt_poison``, ``ckpt_addr[0:26]``, ``ckpt_data[0:255]``, south to
       north (288 pins)
     - y 137.244 to 288.396
   * - die
     - M9
     - ``VDD`` and ``VSS`` straps, 1.6 um wide, one pair every 5.4 um
     - whole die

``clk_core`` is at x = 293.052 um, above the clock unit in the middle of the
die. Each fabric pin of the top lies directly below the lane's own ``fab_`` pin,
so the fabric wires run straight into the lane. Within a lane the fabric pins
follow the lane's order: data words 0 and 1 with their check bytes, then the
response and request control, ``fab_phase`` and ``fab_rst_n``, then words 2 and
3. Column ``k`` of the north edge holds, west to east, lane ``k``'s chain
inputs 12k to 12k+11, the top's chain inputs 96+4k to 99+4k, stencil bits
256k to 256k+255, the top's chain outputs and the lane's chain outputs.

===== ================ ===================== =======================
lane  instance x (um)  fabric pins x (um)    ``sten_data`` x (um)
===== ================ ===================== =======================
0     5.328            6.396 to 68.988       8.124 to 67.308
1     78.192           79.260 to 141.852     80.988 to 140.172
2     151.056          152.124 to 214.716    153.852 to 213.036
3     223.920          224.988 to 287.580    226.716 to 285.900
4     296.784          297.852 to 360.444    299.580 to 358.764
5     369.648          370.716 to 433.308    372.444 to 431.628
6     442.512          443.580 to 506.172    445.308 to 504.492
7     515.376          516.444 to 579.036    518.172 to 577.356
===== ================ ===================== =======================

The forwarded clocks ``fab<k>_clk`` and ``ckpt_clk`` (see Clocks) are not in
T13's database. ``fab<k>_clk`` will come out at lane ``k``'s south edge with
the other fabric pins, and ``ckpt_clk`` on the east edge with the checkpoint
port.

Clocks
------

======== ========= ===================================== ========= ========== =========
clock    pin       source                                period    setup unc. hold unc.
======== ========= ===================================== ========= ========== =========
clk_core north     chip PLL                              0.941 ns  28.3 ps    8 ps
clk_mem  internal  clk_core / 2 by clock gate, 9 gates   1.882 ns  56.5 ps    8 ps
clk_ckpt internal  clk_core / 4 by clock gate, 1 gate    3.764 ns  113 ps     8 ps
pclk     west      asynchronous                          10 ns     300 ps     8 ps
======== ========= ===================================== ========= ========== =========

The divided clocks are clk_core passed by an integrated clock gate every second
or fourth cycle, so every clk_mem and clk_ckpt edge is a clk_core edge and the
high phase stays half a core period long. Paths among the three are timed at
one core cycle, with no exception. One clk_mem gate sits beside each lane's
clock pins and one serves the top's own memory-side flops. In mode ``shift``
(``test_mode`` = 1) every gate is held open, so the divided clocks are clk_core
at 100 MHz through the same cells.

The insertion delay inside the block matters to the chip's clock tree, because
the stencil port has only 350 ps outside. Run T13's tree aimed at 536.7 ps on
the global route, and after routing its latest clk_core register came at
635.7 ps at SS (own check, with clk_mem at 614.1 ps and clk_ckpt at 587.4 ps).
The clk_core figure is over the specification's 600 ps (see Open items).

Forwarded clocks
~~~~~~~~~~~~~~~~

clk_mem and clk_ckpt exist only inside the block. A phase output with 1.0 ns
outside the block can be seen one core edge early or late, so the fabric could
align its divider one core cycle off with both sides meeting timing. The block
therefore forwards the clocks themselves:

- Each lane forwards its clk_mem as ``fab<k>_clk``, taken from the branch that
  clocks its fabric port registers at its south edge.
- The top forwards clk_ckpt as ``ckpt_clk``, taken from the branch that clocks
  the checkpoint port registers.
- Each passes a clock gate matched to the internal ones, so its delay tracks
  the clocks of the registers that it stands for.
- Each is a generated clock on its output port.

The port data is still budgeted from the mean internal clock arrival, because
the port limits count from there, so nothing yet bounds a forwarded clock
against its data at the pins. The forward passes the clock gate and its port
buffer after a port register's leaf. In a tree-stage trial of the lane the
gate's clock pin came 4.2 ps after the fabric port registers' mean arrival at
SS (253.8 ps) and the port buffer's output 56.9 ps after it. Layout runs T13 and earlier have no forwarded clocks. The pending item
``forwarded_clocks`` stays open until a timing run of both ports against the
forwarded clocks passes at both corners.

The fabric and the NoC use them as follows:

- The fabric endpoint of pseudo-channel ``k`` launches its inputs to the block
  and captures the block's outputs on rising edges of ``fab<k>_clk``. The NoC
  does the same on ``ckpt_clk``. The budgets under Port budgets then count from
  the edge that the far side actually receives.
- The forwarded clocks stop and start with the internal ones. A core reset
  stops clk_mem and clk_ckpt while the divider is held, so ``fab<k>_clk`` and
  ``ckpt_clk`` stand still for that time. ``fab<k>_rst_n`` is low across the
  stop and on at least three clk_mem edges, so an endpoint clocked by
  ``fab<k>_clk`` still sees its reset (see Resets).
- In ``shift`` both run at the scan clock, as clk_mem and clk_ckpt do.
- ``fab<k>_phase`` and ``ckpt_phase`` stay as a check. Each toggles on every
  edge of its divided clock out of reset, so a far side that samples it on the
  forwarded clock must see it alternate. A value that stops changing means a
  reset or a stopped clock.

Port budgets
------------

The budgets are the specification's and stand in the locked limits and in the
mode SDC. Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output
drives 5 fF, except the stencil outputs, which drive 3 fF. The minimum delays
are 0, so hold is checked at the pins with no credit from outside.

============ ================= ========== ========== ============ =====================
interface    ports             clock      period     in and out   left inside (derived)
============ ================= ========== ========== ============ =====================
fabric k     ``fab<k>_*``      clk_mem    1.882 ns   1.0 ns       825.5 ps
stencil      ``sten_*``        clk_core   0.941 ns   0.35 ns      562.7 ps
checkpoint   ``ckpt_*``        clk_ckpt   3.764 ns   1.5 ns       2,151 ps
APB          ``apb_*``         pclk       10 ns      5 ns         4,700 ps
shift        every port        its own    10 ns      2 ns         7,700 ps
============ ================= ========== ========== ============ =====================

The share left inside is the period less the outside budget and the setup
uncertainty. The reset pins have no port delay. Each is bounded by a 941 ps
maximum delay, without clock latency and without a hold check, to the first
stage of its synchronizer.

The port delays are set against the register nearest the mean clock arrival of
their clock inside the block (``at_mean_arrival`` in the SDC), so the budgets
assume that the far side's registers are clocked at that mean arrival. For the
stencil port and APB this is the chip's concern. For the fabric and checkpoint
ports the far side should time against ``fab<k>_clk`` and ``ckpt_clk`` at the
pins, which the block's own constraints do not yet do.

In mode ``func`` the scan ports keep about a third of their chain's clock
(310 ps on clk_core, 620 ps on clk_mem, 1,250 ps on clk_ckpt and 3,300 ps on
pclk), and ``test_mode`` and ``scan_en`` are held at 0. In ``shift`` every port
gets 2 ns against its interface's clock, and each chain against its own domain.

Resets
------

The four reset pins may be asserted and released at any time and in any order.
Each is sampled as data on a running clock (clk_core for the first three,
pclk for ``presetn``), so the minimum lengths count cycles of that clock, and a
pin that falls while the clock stands takes effect once it runs.

============ ========== ===================== =============================================
pin          sampled on minimum low time      outputs of the domain at 0 within
============ ========== ===================== =============================================
rst_core_n   clk_core   6 clk_core cycles     5 clk_core cycles for the core, and as below
                                              for the memory and checkpoint sides
rst_mem_n    clk_core   4 clk_core cycles     6 clk_core cycles
rst_ckpt_n   clk_core   6 clk_core cycles     8 clk_core cycles
presetn      pclk       3 pclk cycles         5 pclk cycles
============ ========== ===================== =============================================

A core reset also resets the memory and checkpoint sides and then stops the
divided clocks. Edges are counted from ``S``, the first clk_core edge at which
the synchronizer takes the released pin. The first clk_core edge out of reset
is ``S+5``, and the divider runs again from there. The first clk_mem edge is
``S+6`` and the first clk_ckpt edge ``S+8``. The memory side works from clk_mem
edge ``S+12`` and the checkpoint side from clk_ckpt edge ``S+20``. YEADON-SSB
plan, Resets, gives the sequence in full.

The far side sees the resets as follows:

- Every valid, ready and phase output is forced to 0 while its domain is in
  reset, even while its clock is stopped, so no port offers or accepts a
  transfer during a reset.
- ``fab<k>_rst_n`` is the reset of fabric endpoint ``k``. It falls for a core
  reset as well as for ``rst_mem_n`` and is low for at least 3 clk_mem cycles
  each time. While it is low the endpoint must drop every outstanding request
  and offer no response.
- The NoC gets no reset from the block. A checkpoint-side or core reset ends a
  snapshot without ``ckpt_last`` and sends no abort transfer of its own. An
  abort transfer that a memory-side reset owes goes only if the NoC has taken
  it before the checkpoint side's reset. The NoC takes each transfer as a write
  to its address, and the cut is known from CKPT_ABORT or from the core reset.
- The stencil engine is not reset by the block. After every core reset, and
  after a memory-side reset with a frame open, the window sends one end beat
  (``sten_last`` and ``sten_poison`` at 1), which an engine with no open frame
  discards.
- In ``test_mode`` the reset pins act directly, so that the tester controls
  them in capture.

At power-up we expect all four pins low, with clk_core and pclk running, for
at least the times above. They can then be released in any order.

Power
-----

Both levels are fed from one supply pair, VDD and VSS. The static drop of each
rail is limited to 3%, shared out as 2% at the top and 1% in the lane, because
the drops add.

===== ========== =========== =========== ==========================================
level layer      width (um)  pitch (um)  use
===== ========== =========== =========== ==========================================
top   M1, M2     0.018       0.54        rails
top   M5         0.12        5.4         straps outside the lanes, at 2.7 over the
                                         SRAMs
top   M6         0.288       10.8        straps outside the lanes
top   M7         0.544       10.8        straps over the whole die
top   M8         1.6         5.4         straps over the whole die
top   M9         1.6         5.4         straps over the whole die, supply pins
lane  M1, M2     0.018       0.54        rails
lane  M5         0.12        5.4         straps, at 2.7 over the queue macros
lane  M6         0.288       5.4         straps, the lane's supply pins
===== ========== =========== =========== ==========================================

The pitch is that of one net's straps, and VDD and VSS straps alternate. The
top's M7 straps cross every M6 strap of a lane and join it through vias (cut
pitch 0.34 x 0.08 um, which the DRC deck needs). M7, M8 and M9 are joined at
every crossing of one net, with V7 cuts at a 0.078 um pitch and V8 cuts at
0.114 um, so that cuts stand 46 nm and 74 nm apart against the deck's 45 nm and
57 nm. The SRAMs' M4 supply bars are joined by the M5 straps above them. No
signal or clock net uses M8 or M9. The specification's routing limit (M7)
binds signal and clock nets only, and no layer limit is set for the supply.
The flow's final report needs a resistance for M8 and M9, which the platform
leaves out, so a hook gives them the extraction rules' values before the
report's own drop analysis.

The block assumes that the chip feeds it from bumps with 16 um square pads in
rows 54 um apart, VDD and VSS alternating every 27 um along each row. VDD bumps
stand at (27 + 54i, 27 + 54j) um and VSS bumps at (54 + 54i, 27 + 54j) um,
every one whose pad lies inside the die. That gives 55 VDD bumps in 11 columns
(the last at x = 567 um, 18 um from the east edge) and 50 VSS bumps, and three
rows of each net over the lanes. Each pad covers two VDD or three VSS M9
straps, and each of those is fed at five points 2.7 um apart under the pad. The
550 VDD and 750 VSS feed points are listed in ``signoff/yeadon_ssb.toml``,
written by ``flow/yeadon_ssb/power_sources.py`` from the floorplan database.
The lane's own IR check feeds it at the 144 VDD and 144 VSS points where the
top's M7 straps cross its M6 straps (``flow/ssb_lane/supply_sources.py``). A
chip that feeds the block from fewer, smaller or more distant bumps voids the
2% share.

For the analysis every ``fakeram_256x128`` draws 8 mW and every
``fakeregfile_128x64`` 3 mW. A lane draws 35.866 mW (run L9's recorded
signoff). The lane passed its 1% in L9's recorded signoff, and its last
recorded figure is 0.73% (run L8's development signoff).

The top's 2% has been measured on the routed top of run T13 only, with its
own placement and power (244.5 mW, run record of T13m and T13g):

=============================================== ======= ======= =========================
grid on T13's placement                         VDD     VSS     worst point
=============================================== ======= ======= =========================
T13 as routed: M7 top, one point a bump         27.48%  16.62%  east checkpoint SRAM
T13m: M8 and M9 mesh added, staggered bumps     2.78%   2.70%   SRAMs
T13g: the grid above, staggered bumps           1.86%   1.86%   channel between SRAMs
T13g: the grid above, bumps in rows             1.86%   1.74%   channel, east SRAM
=============================================== ======= ======= =========================

All four are signoff's ir check. T13g is the grid of ``pdn.tcl`` made on
T13's floorplan and put into T13's routed database, where its new M5 straps
cross routed signal wires. It is not a layout, only the drop that this grid
gives at T13's placement. Signoff counted each lane at 0 mW in these runs
(its note: the lanes' power is only what their Liberty states), so the
figures leave out the lanes' 287 mW. With every lane at 35.866 mW, OpenROAD's
drop analysis of T13g with the bumps in rows reads 1.88% on VDD and 1.93% on
VSS, at the lane pins (estimate). No top has yet been routed with this grid.

Using the lane abstract
-----------------------

The top's netlist instantiates ``ssb_lane`` eight times as a hard block. To
time or place it, read the lane abstract:

- ``ssb_lane.lef`` gives the 64.80 x 129.60 um outline, the pins and the
  obstructions. Fabric pins are on M5 along the south edge. The line, request,
  width, status, clock, reset and scan pins alternate between M5 and M3 along
  the north edge, with ``clk_core`` (M3) and ``clk_mem`` (M5) at the middle. The
  supply pins are the 24 M6 straps of each net. The lane's layout occupies M1
  to M5, so the top keeps those layers clear over each lane, with a 0.2 um gap
  at the pin edges so that wires reach the pins from outside.
- ``ssb_lane_slow.lib``, ``ssb_lane_fast.lib`` and ``ssb_lane_typical.lib``
  are timing models of the routed lane with its SPEF. Each was written in a
  session of its own, because with several corners loaded every view got the
  slow clock-to-output. Time the top one corner a session with the Liberty of
  that corner, as the flow's repair and the project's own checks do. With both
  corners loaded the timer gave clk_mem and clk_ckpt the other corner's latency
  up to their gates, which put false misses of hundreds of picoseconds on the
  fabric ports.
- The views were written with no driving cell on the lane's inputs, so the
  input slews come from the top's own drivers and wires.
- The lane's clock source latency is set to 0 in the views, because the top
  adds its own. Each clock pin carries the lane's insertion as
  ``min_clock_tree_path`` and ``max_clock_tree_path``. In run L9's views these
  are 206.5 to 287.6 ps (clk_core) and 230.5 to 286.3 ps (clk_mem) at slow,
  and 124.4 to 192.7 ps and 145.7 to 192.3 ps at fast. The top's tree balances
  its lane taps on the mean of the two.
- Timing inside a lane is not seen through the abstract. Flat timing through
  the hierarchy needs the lane's netlist and SPEF under every instance, which
  ``make own-checks`` reads.

The lane's own port budgets split each boundary register pair. The request,
width, line, status and scan ports get 40% of their clock period outside the
lane, the reset pins 25%, and the fabric port 1.0 ns, as at the top.

Estimates
---------

The SRAM views of the kit are typical-only, and their timing carries a 10%
derate instead of a corner. Both levels hold SRAMs, so every timing figure of
either rests on those views and is an estimate. The main ones:

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - figure
     - value
     - run
   * - lane setup and hold
     - +24.1 ps and +12.1 ps
     - L9, recorded signoff
   * - lane crossing offset
     - 52.2 ps at SS, 43.7 ps at FF, the worst pair on a queue macro's read
       clock
     - L9, own check
   * - lane Liberty
     - delays of the arcs that pass a queue macro
     - L9 views
   * - top setup and hold
     - -90.7 ps at SS, -98.1 ps at FF
     - T13, partial signoff
   * - top worst setup path
     - ``sten_ready`` into a halo SRAM's address
     - T13
   * - SRAM clock lead at the top
     - 41.1 to 60.0 ps (aim 50 ps)
     - T9, tree step
   * - queue macro clock lead in the lane
     - 19 to 34 ps (aim 40 ps)
     - L8, global route

The SRAM powers under Power are the specification's figures for analysis, not
values from the views.

Open items
----------

Each miss stands in ``signoff/pending`` with its figure. The rows as they stand:

.. list-table::
   :header-rows: 1
   :widths: 24 60 16

   * - item
     - figure
     - run
   * - ``forwarded_clocks``
     - ``fab<k>_clk`` and ``ckpt_clk`` specified, not built; the far side can
       align its divider one core cycle off
     - review R2-2
   * - ``first_full_pass``
     - release run: lane to GDS and signoff (SIGNOFF FAIL), top stopped at
       global route (GRT-0080, fixed since)
     - L4, da8267a
   * - ``make_signoff_clean``
     - no release run has reached the top's GDS
     - L4, da8267a
   * - ``lane_release_run``
     - lane signed off (SIGNOFF PASS, 27 passed), own checks 7 of 7; no release
       run has used L9's ECO
     - L9
   * - ``lane_grt_repair``
     - repair at global route stops on GRT-0229; hold -96.9 ps on 314 endpoints
       at global route
     - L3
   * - ``lane_utilization``
     - 54.1% on the frozen outline against 56%
     - L4
   * - ``lane_macro_offset``
     - queue macro clocks 19 to 34 ps ahead (aim 40 ps); worst crossing pair
       56.7 ps against 60 ps
     - L8
   * - ``top_clock_insertion``
     - registers at 656.4 to 743.2 ps at global route (T11s) and 527.7 to
       552.5 ps with wide upper nets (T13), against 600 ps
     - T11s, T13
   * - ``top_sram_clock_lead``
     - 41.1 to 60.0 ps (estimate), not measured on a routed top
     - T9
   * - ``top_timing_after_tree``
     - setup -169.0 ps at SS and hold -28.1 ps at FF at global route (T13);
       setup -163.5 ps at SS (T14)
     - T13, T14
   * - ``top_route_T13``
     - 3 RECTONLY violations at the clk_core port pin; setup -90.7 ps, hold
       -98.1 ps, slew 806 ps; own checks: insertion 635.7 ps, skew 145.4 ps
       (SS) and 170.3 ps (FF), offset 87.5 ps, flat setup -90.7 ps and hold
       -98.1 ps with the port budgets counted from signoff's reference
       registers (-159.1 and -100.3 ps before)
     - T13
   * - ``top_signoff_T11s``
     - whole signoff run, SIGNOFF FAIL with 22 passed
     - T11s
   * - ``yeadon_ssb:slack``
     - setup -164.7 ps at SS (312 endpoints), hold -60.7 ps at FF (490)
     - T11s
   * - ``yeadon_ssb:clocks``
     - port skew 61.1 ps at FF against 47.1 ps on 1 of 2,171 registers; clock
       pin slew 89.2 ps at TT on 89 pins against 60 ps
     - T11s
   * - ``yeadon_ssb:electrical``
     - 220 pins over the slew limit at SS, worst 1.697 ns on ``test_mode``; one
       pin at 47.2 fF against 46.1 fF in shift
     - T11s
   * - ``yeadon_ssb:gatesim``
     - 12 of 24; final-netlist tests fail from one random start; RTL fixed
       since (1232cd9), no layout has the fix
     - T11s
   * - ``yeadon_ssb:power``
     - not measured; the limit then counted the lanes' register files at the
       top
     - T11s
   * - ``yeadon_ssb:ir``
     - not measured, as for power
     - T11s
   * - ``yeadon_ssb:levels``
     - no run of the lane's own judged L8's GDS
     - T11s
   * - ``top_flat_timing``
     - setup -171.7 ps at SS (1,365 endpoints), hold -70.4 ps in shift at FF
     - T11s
   * - ``top_clock_skew``
     - clk_core 178.9 ps at SS against 100 ps
     - T11s
   * - ``top_crossing_offset``
     - 85.2 ps at SS inside the top, 66.3 to 73.8 ps in the lanes
     - T11s

T13 is the latest routed top, on L9's lanes, and it has not had a whole signoff
run. The rows named after T11s give the last whole run's figures.

Crossing offset by lane
-----------------------

The specification limits the clock arrival offset at every register pair
between clk_core and a divided clock to 60 ps, and asks for it per lane. This
table is filled from the release run's own check (``make own-checks``, report
``crossing_offset_yeadon_ssb.rpt``), with the worst pair of each lane in each
mode and corner. No release run has reached the top's GDS yet, so it is empty.

================ ============ ============ ============ ============
group            func SS      func FF      shift SS     shift FF
================ ============ ============ ============ ============
u_lane_0
u_lane_1
u_lane_2
u_lane_3
u_lane_4
u_lane_5
u_lane_6
u_lane_7
top registers
================ ============ ============ ============ ============

No run has a figure for each lane. On the routed top of run T11s (L8's lanes)
the lanes' worst pairs were 66.3 to 73.8 ps and the top's own 85.2 ps at SS.
Run T13 (L9's lanes) gave 87.5 ps as its worst. The lane alone gives 52.2 ps at
SS and 43.7 ps at FF (run L9).
