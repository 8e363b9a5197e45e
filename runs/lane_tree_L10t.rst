L10t: the lane's clock insertion cut on L9's placement
======================================================

The lane's own insertion was 306.6 ps at SS in run L9 (own check), half of
the 600 ps that the specification allows from the top's clk_core port. We
read L9's routed tree at SS from its final database and SPEF, one corner a
session, and built the tree again on L9's placement with changed settings.

L9's tree
---------

Every register of a clock is balanced to its slowest gated branch, so the
insertion is set by one branch. In L9 that was the aligner's next_q gate
(256 registers), whose latest register came at 306.6 ps:

====================================================== ======== =====
stage on the path to ``u_aligner.next_q[231]``          ps       share
====================================================== ======== =====
clk_core port, balance BUFx4 (LVT), port buffer BUFx12  50.3     16%
root and branch BUFx8 to the gate, 48.6 um              58.9     19%
next gate (ICGx1 at the tree step, ICGx4 after it)      39.8     13%
gate to its root buffer, 72.7 um for 20.7 um apart      13.3     4%
gated root and branch BUFx8 (65 ps slew in)             65.2     21%
branch to its leaves, 121 um for 41.6 um apart          38.1     12%
leaf BUFx8 (120 ps slew in) and leaf wire               41.0     13%
====================================================== ======== =====

The next gate's root buffer stood in the west channel and the gate in the
east one, and two of its branch buffers in the west channel fed leaves in
the east channel. The queue macros block M1 to M4 and M5 runs north and
south, so those nets went round the macro band. clk_mem's latest register
(tracker entry 37, 306.2 ps) came through the port buffer, 120 um of trunk
from the north pin to the root (29 ps of wire, 91 ps of slew at the root),
three BUFx8 levels, two delay buffers (44 ps), an ICGx1 (25 ps) and two
more BUFx8 levels. The tree had 633 tree buffers (BUFx8 and BUFx12), 22
delay buffers, 65 gates in LVT, all ICGx1 at the tree step (13 on
clk_core, 52 on clk_mem), and dummy loads on most leaf nets. The repair of
clock nets inserted no buffer.

Change
------

- The tree builder takes SLVT buffers up to BUFx16f, with a BUFx16f root
  and no dummy loads (``flow/ssb_lane/config.mk``).
- Every clock gate goes to SLVT before the tree is built, ICGx4 above 100
  registers and ICGx2 below (``cts_prepare.tcl``).
- After the tree, each gate or tree buffer whose net crosses a macro moves
  to its loads' centre or to an end of the macro band (``cts_finish.tcl``).
  In L10t four buffers of the aligner's head and next trees moved.

Trials
------

Tree step at SS on L9's placement (placement estimate), latest register of
each clock:

=============================================== ========= =========
trial                                           clk_core  clk_mem
=============================================== ========= =========
L9's settings again (same as L9's tree step)    286.4     270.2
without obstruction awareness                   288.5     270.2
sink clusters of 30 within 60 um                273.3     285.0
no dummy loads                                  284.4     269.0
BUFx16f root and buffers                        271.2     250.1
gates in SLVT, x4 and x2                        275.5     270.8
all three above                                 246.4     237.1
all three with BUFx24 as well                   272.4     259.9
all three, buffers moved off crossings (L10t)   250.7     237.1
L10t with gates ten to a leaf within 50 um      223.4     232.2
=============================================== ========= =========

The last trial reached 241.2 and 253.5 ps at global route, but the
global-route rebalance then put macro_0's read clock 59.5 ps ahead of its
registers and a clk_mem register 76.9 ps after it, past the 60 ps crossing
offset, so it was left out. Gate clusters of 16 within 40 um and of 50
within 80 um stopped the tree builder (an abort in its sink clustering).
Without the moves, the tree of all three changes reached 272.2 ps on
clk_core at global route with 64.5 ps of skew.

Run
---

``build/flow/L10t`` held copies of L9's synthesis, floorplan and placement
results. The tree step, the global route and the clock reports ran with
ORFS's ``do-4_1_cts do-4_cts``, ``do-5_1_grt`` and ``run
RUN_SCRIPT=flow/scripts/report_clocks.tcl`` (one corner a session,
``REPORT_STAGE`` 4_cts and 5_1_grt), 3 threads, with this worktree's
settings. L9's settings and scripts, run the same way, gave L9's tree-step and
global-route figures again exactly, and the L9 column below takes from
that run where L9 recorded nothing. From L10t's global-route report::

   clock     registers     min    mean     max    skew
   clk_core       1831   222.9   238.4   253.8    30.9
   clk_mem        2685   219.3   238.8   257.8    38.5

================================== ======================= =======================
item (SS unless marked)            L9                      L10t
================================== ======================= =======================
tree step, clk_core                245.4 to 286.4 ps       214.8 to 250.7 ps
tree step, clk_mem                 245.5 to 270.2 ps       212.4 to 237.1 ps
global route, clk_core             260.0 to 312.8 ps       222.9 to 253.8 ps
global route, clk_mem              260.9 to 299.0 ps       219.3 to 257.8 ps
global route, skew                 52.8 and 38.2 ps        30.9 and 38.5 ps
global route at FF, latest         208.7 ps                188.3 ps
global route at FF, skew           47.8 and 43.7 ps        27.3 and 42.3 ps
flop crossing offset, SS and FF    -22.9 and +29.7 ps      -21.5 and +30.1 ps
macro crossing offset, SS and FF   -50.0 and -42.1 ps      -57.5 and -44.2 ps
macro clock lead, global route     19.3 to 42.5 ps         29.7 to 51.5 ps
register clock pin slew, TT        49.4 ps worst           46.9 ps worst
setup and hold after the balance   -6.9 and -21.7 ps       +4.6 and -5.8 ps
design area after global route     4,423 um2               4,435 um2
================================== ======================= =======================

What failed or went unchecked:

- L10t was not routed, extracted or taken through the ECO, so the own
  checks and signoff did not run on it. In L9 the final own check
  (306.6 ps) came 6.2 ps under the global-route estimate (312.8 ps).
- The macro crossing offset is the nearest limit: macro_0 and macro_1 take
  their write clocks 51.5 and 48.8 ps ahead of their clk_mem registers
  (aim 40 ps, and the global-route rebalance found no better tap within
  30 um), and the clk_core register
  ``u_aligner.block_q[1]`` that also writes them comes 57.5 ps after.
- Hold after the global-route balance is -5.8 ps, so the global-route
  judge (limit -5 ps) would still stop ``make lane-route`` unless
  ``GRT_JUDGE=report``, as it does on L9's tree (-21.7 ps).
- The next tree's root buffer moved below the macro band, and its west
  half still comes about 17 ps after its east half at global route.
- Clock power was not measured.
- The macro crossing offsets and the clock pin slew at TT came from a
  session script kept outside the repository (the flow's SDC, global-route
  parasitics, one corner a session), because ``report_clocks.tcl`` lists
  macro pairs together with gate pairs and reports no slew.
