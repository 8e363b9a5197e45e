T11: wide clock nets and the core gate's chain
==============================================

Run T10 showed the top's registers at 639.2 to 715.6 ps on its global route
after the balance, against the 600 ps insertion limit. Two causes were found
in its reports and in a trace of the latest register:

- The upper tree's hops still took tens of picoseconds of wire each. Double
  spacing alone leaves the wire at the default width, 20 ohm/um on M4 and
  12 ohm/um on M6. Double width is not a legal width in ASAP7: the M4 to M7
  width tables allow 0.024 or 0.12 um on M4 and M5 and 0.032 or 0.16 um on
  M6 and M7, and T9's double-width nets ended in RECTONLY violations.
- The tree step padded the core gate with four buffers (about 90 ps),
  because its placement estimate had the lanes later than every tap below
  the gate. On the global route the lanes came early, so the balance then
  padded the lanes as well, and every top register carried the core gate's
  chain.

Changes (dd84938):

- The upper tree's nets (those that drive no register) use the rule
  ``clock_wide``: 0.12 um on M4 and M5, 0.16 um on M6 and M7, 0.072 um
  spacing (the spacing table's value for wide metal). Nets that reach an
  SRAM or lane pin keep the default rule, because those pins sit at the
  default pitch.
- ``post_grt.tcl`` takes the core gate's chain off before it measures the
  taps, and the memory and checkpoint gates' chains (behind the gate) may now
  shrink as well as grow.
- The global-route judge of both levels reads slack written at the end of
  the balance (``5_1_grt_balanced.json``), since the flow takes its metrics
  before the hook.

Trials on T10's tree
--------------------

Each trial ran the global route step on T10's ``4_cts.odb`` (tree, chains
and both repair sessions of 2c35d18, lanes of L8) with a hook that moved
T10's double-width nets to the new rule. Figures at global route come from
a session at one corner on ``5_1_grt.odb`` with ``estimate_parasitics
-global_routing``.

============================== ============ ============ ============ ============
item, global route             T10          T11          T11b         T11c
============================== ============ ============ ============ ============
upper tree nets                double width wide, all    wide, all    wide, 36 nets
                               and spacing                            to macro pins
                                                                      default
core gate's chain              kept         kept         taken off    taken off
divided gates' chains          grow only    grow only    grow only    grow and shrink
taps before the balance (ps)   502.8-686.4  474.7-593.0  424.3-607.2  424.8-608.8
balance target (ps)            668.1        573.0        518.1        524.3
top clk_core registers (ps)    639.2-715.6  547.8-622.2  (not probed) 507.0-577.2
lane clock pins (ps)           408.1-411.8  308.2-327.1  (not probed) 257.4-279.4
setup, SS (ps)                 -170.4       -174.0       (not probed) -147.4
hold, FF (ps)                  (not probed) -16.0        (not probed) -36.9
============================== ============ ============ ============ ============

In T11b the memory and checkpoint gates stayed at 598 to 601 ps, 80 ps
after every other tap, because their chains could only grow. T11c is the
flow of dd84938 on T10's tree. Its mean register arrival is 525.0 ps for
clk_core and 519.2 ps for clk_mem, and the lanes' registers come at about
512 to 535 ps with the lane's own 255 ps. The global route has no overflow
and 1,376,938 um of wire (T10: 1,362,788 um).

The latest registers in T11c are those of one leaf of
``u_window.g_buffer[4].entry0``, whose buffer drives 13 registers up to
40 um away (162 ps of slew at SS in T11). The same leaf gives the worst
hold path at FF, a scan link inside that tree with 94 ps between launch and
capture clocks. The worst setup paths are port budgets: ``sten_ready``
(350 ps outside the block) into the halo SRAMs' addresses across the die,
and ``fab_rsp_tag`` into ``u_lane_6`` at clk_mem.

Detailed route of the wide nets
-------------------------------

T11c went on to detailed routing (``do-5_2_route``, 8 threads). Its first
pass ended with 20,233 violations (T9: 18,348), 1,226 of them RECTONLY:

========== ====== ====== ====== ======
layer      M4     M5     M6     M7
========== ====== ====== ====== ======
Rect Only  887    279    52     8
========== ====== ====== ====== ======

In T9 the RECTONLY violations of the double-width nets stayed through six
passes, and the router reports them at small jogs where a wide wire meets a
via pad or a narrow piece of the same net. The most likely cause is that
the default vias' pads are narrower than a wide wire and reach past its
end, which was not confirmed on T11c's geometry. The run was stopped after
the first pass, so the wide rule is not yet routable with the default
vias.

Trial L8w tried vias whose pads on each wide layer are squares of the
wire's width, so that pad and wire merge into one rectangle
(``flow/yeadon_ssb/clock_vias.lef`` holds the same vias for M3 to M7). It
ran the global route and detailed route of run L8's lane with 30 of the
lane's upper clock nets at 0.12 um on M4 and M5 and those vias in the rule.
The router used them (188 VIA34W and 126 VIA45W on those nets) and ended
clean:

====== ========== ==========================
pass   violations RECTONLY (M4, M5)
====== ========== ==========================
0      7,557      12, 20
1      1,024      12, 12
2      784        4, 12
3      53         0, 0
4      6          0, 0
5      0          0, 0
====== ========== ==========================

The lane had no trial without those vias, so this shows that the rule can
route clean, not yet that the vias alone clear T11c's violations. The top
flow has both rules behind ``CLOCK_NET_RULE`` (``spaced`` by default, or
``wide``) until a wide top has been routed.

Fallbacks at global route
-------------------------

The same hook on T10's tree, with the other clock rules, and one more trial
of the tree step:

================================ ============== ============== ==============
item, global route, SS           T11c (wide)    T11s           T11t
================================ ============== ============== ==============
upper tree nets                  wide           double spacing double spacing
clock nets' layers               M4 to M7       M4 to M7       M6 and M7
taps before the balance (ps)     424.8-608.8    445.4-713.1    419.8-638.4
balance target (ps)              524.3          698.2          618.4
top clk_core registers (ps)      507.0-577.2    656.4-743.2    585.3-684.9
lane clock pins (ps)             257.4-279.4    435.6-448.8    358.9-369.1
setup WNS (ps)                   -147.4         -151.4         -472.2
setup TNS (ns)                   -13.3          -20.0          -49.3
================================ ============== ============== ==============

With the clock nets on M6 and M7 alone (T11t) the tree came 80 ps earlier
than in T11s, but the signal nets lost those layers: setup fell to
-472.2 ps (``u_ckpt_stage.write_data_q[151]``). T11s is the rule that
routed clean in T4, so it is the one taken to GDS in this session, and its
registers miss the 600 ps limit by 143 ps at global route.

Trial T12t ran the tree step of dd84938 on T7's placement with the tree
builder's clusters limited to 20 um (``CTS_CLUSTER_DIAMETER``), to shorten
leaf wires like the one above. It made 598 wide nets, kept one pad on the
core gate and aimed the balance at 548.7 ps (T11c: 524.3 ps). The
balance's fourth incremental route then ended with one track of overflow in
a few gcells (GRT-0116), which stopped the step before it wrote its
database. The balance's incremental routes now allow congestion.

Incremental ECO routing
-----------------------

A top ECO that routes only the nets that a repair touches was tried on L8's
routed lane (slew and hold repair one corner a session, the touched nets'
wires destroyed and marked in an incremental global route, then
``detailed_route`` on the routed database). The first pass of the detailed
router reported 653,807 violations at 80% and was stopped, as the kept
wires had done in run L3. The script was not kept, so the top still has no
ECO stage.

Run T11s to GDS
---------------

``do-5_2_route do-5_3_fillcell do-5_route`` and then ``do-finish
do-gds`` (8 threads) on T11s's global route, the first top on the frozen
outline to reach GDS. The detailed route ended clean after its fifth pass
in 1 hour 58 minutes, on a machine that ran other jobs beside it:

====== ==========
pass   violations
====== ==========
0      17,579
1      1,373
2      628
3      4
4      0
====== ==========

It has 1,249,808 um of wire and 548,512 vias. The flow's final report
(both corners in one session, so the divided clocks' latencies are mixed
as described in ``repair_corner.tcl``) reads setup -218.8 ps (331
endpoints), hold -153.5 ps (3,049 endpoints), 220 pins over the slew limit
by up to 4.3 ps, 68,484 cells, 19,758 of them repair buffers, and 61.1%
utilization. The signoff run on this GDS is recorded below.

Signoff of T11s
---------------

A development run on T11s's GDS and L8's views, in two parts run side by
side: ``signoff run signoff/yeadon_ssb.toml -j 5 -D
lane_views=build/flow/L8/views_final -D
top_results=build/flow/T11s/results/asap7/yeadon_ssb/base --only
lock,design,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults
--out build/signoff/yeadon_ssb_T11s``, and ``--only drc`` with its own
output folder. Bench, coverage and mutants were left out (the RTL is that
of the freeze, which CI runs them on), and the run was not recorded in
``runs/signoff.csv``. With ``--only`` it is no sign-off.

============ ======== ==========================================================================
check        result   first lines of the report
============ ======== ==========================================================================
passed       pass     lock, size, design, placement, structure, equiv, grid, crossings, lvs,
                      parasitics, corners, macros, routing, rtl, exceptions, constrained, sdc
slack        open     setup func SS -164.7 ps (``u_window.g_buffer[1].read_select_q`` to
                      ``u_ckpt_stage.write_data_q[345]``, 312 endpoints), setup func TT -5.6 ps
                      (``sten_ready`` to a halo SRAM's address, 2 endpoints); hold func SS
                      -60.4 ps (``u_ckpt_stage.write_data_q[55]`` to its SRAM's ``wd_in[55]``,
                      98 endpoints), TT -37.4 ps (205), FF -60.7 ps (490); shift alike
electrical   open     220 pins over the slew limit at SS, worst 1.697 ns on the ``test_mode``
                      net (36 loads, no buffer, because the flow SDC held it by case
                      analysis); one capacitance pin in shift (``_39845_/Y`` 47.2 fF against
                      46.1 fF, on the same net)
gatesim      open     12 of 24: every final-netlist test fails from a random start (seed 3):
                      ``fab7 offers or accepts a transfer while fab7_rst_n is low`` at 77.6 ns
power, ir    open     not measured: ``power.macro_mw: fakeregfile_128x64 must be a macro of the
                      layout``; the locked limits give that macro's power at the top, whose
                      layout holds it only inside the lanes
clocks       open     port skew clk_core 61.1 ps at FF against 47.1 ps on one of 2,171 port
                      registers (T4: 125.0 ps on 601); clock pin slew 89.2 ps at TT against
                      60 ps on 89 of 9,570 pins (``u_window.g_buffer[4].entry1_q[212]``)
levels       open     no run of the lane's own has judged L8's GDS
goals        error    no bench figures, because the bench was not in this run
============ ======== ==========================================================================

Verdict: SIGNOFF FAIL yeadon_ssb (not signed off), 17 passed; failed
goals; open gatesim, power, ir, slack, clocks, electrical, levels; not run
bench, coverage, mutants, drc and record. The separate ``--only drc`` run
passed (3 of 3 items, on 354 of the die's 1,770 windows, 1 hour 43
minutes).

Against T4's signoff, ``scan_en`` now has its buffer tree (9,789 slew pins
then, 220 now) and the scan outputs no longer break the gate-level
simulation at its start. The flow SDC now frees ``test_mode`` as well
(c5df059). The setup miss is the window's read select into the checkpoint
stage's write data, as in T4 (-220.8 ps), and the hold misses are the
checkpoint stage's SRAM write data and scan links.

The own flat timing check on T11s's netlist and SPEF with L8's routed
lanes (``make own-checks-top TOP_WORK=build/flow/T11s LANE_WORK=build/flow/L8
LANE_ABSTRACT=build/flow/L8/views_final CHECKS=build/checks_T11s``):

====== ====== ========== ========= =========== ==========
mode   corner setup WNS  endpoints hold WNS    endpoints
====== ====== ========== ========= =========== ==========
func   SS     -171.7     1,365     -60.4       98
func   FF     +32.4      0         -60.7       994
shift  SS     +689.3     0         -60.4       99
shift  FF     +810.9     0         -70.4       1,014
====== ====== ========== ========= =========== ==========

The other own checks on the same inputs:

=================== ======== =====================================================================
check               result   figures
=================== ======== =====================================================================
clock skew          FAIL     clk_core 178.9 ps at SS (T4: 624.7 ps), from
                             ``u_ckpt_stage.write_data_q[269]`` (543.3 ps) to
                             ``u_lane_4/u_aligner.head_q[0]`` (722.2 ps); clk_mem 74.0 ps,
                             clk_ckpt 81.1 ps at SS, clk_mem 100.5 ps at FF
insertion delay     FAIL     clk_core 722.2 ps at SS against 600 ps (T4: 776.0 ps), clk_mem
                             704.0 ps against 700 ps, clk_ckpt 656.0 ps
crossing offset     FAIL     85.2 ps at SS inside the top (1,603 pairs), 66.3 to 73.8 ps in the
                             lanes (L8 alone: 56.7 ps)
floorplan, outline  pass     2:1, 8 lanes of 64.80 x 129.60 um, widest channel 8.06 um
SLVT share          pass     top 4.8%, lane 10.1%, whole design 8.8%
scan flush          pass     128 chains shift 45,660 scan flops, 39 to 451 a chain (Verilator
                             build of the flat netlist 18.4 minutes)
=================== ======== =====================================================================

The latest clk_core register is in a lane, on the aligner's head tree
that run L9 found slow inside the lane.

Wide nets with square-pad vias on the top
-----------------------------------------

Trial T11w repeated T11c with the vias of ``clock_vias.lef`` in the wide
rule and two passes of the detailed router. Its first pass ended with
19,042 violations, 609 of them RECTONLY (M4 339, M5 212, M6 46, M7 12),
against 1,226 with the default vias in T11c. The second pass ran on four
threads and was stopped at 30% (13,487 violations), so the trend past the
first pass is not known. The lane trial L8w cleared its
RECTONLY violations only in its third pass, so the top needs a full route
with this rule before the flow can take it.

Whole signoff run of T11s
-------------------------

Every check was run on T11s's layout with L8's lane views, bench, coverage
and mutants included: ``signoff run signoff/yeadon_ssb.toml -j 4 -D
lane_views=/var/cache/yeadon-build/flow/L8/views_final -D
top_results=/var/cache/yeadon-build/flow/T11s/results/asap7/yeadon_ssb/base
--out build/signoff/yeadon_ssb.T11s_full`` from c3e6c67, not recorded
(2 hours 44 minutes, DRC the last to report, at 2 hours 43 minutes, beside the other
checks). Verdict::

   SIGNOFF FAIL yeadon_ssb (not signed off): 22 passed; failed: record;
   open: gatesim, power, ir, slack, clocks, electrical, levels;
   not applicable: frozen, antenna, rebuilt, faults

========== ================================================================
check      result
========== ================================================================
passed     lock, size, design, placement, structure, grid, lvs, equiv,
           crossings, parasitics, corners, coverage (lines 99.6%, branches
           99.1%), bench (16 of 16), macros, rtl, routing, exceptions,
           constrained, sdc, mutants (93.3%), drc (3 of 3, 0 violations),
           goals
slack      setup func SS -164.7 ps (312 endpoints), TT -5.6 ps; hold func
           FF -60.7 ps (490 endpoints), SS -60.4 ps, TT -37.4 ps
clocks     clock pin slew 89.2 ps at TT on 89 of 9,570 pins; port skew
           clk_core 61.1 ps at FF against 47.05 ps on 1 of 2,171 registers
electrical 220 pins over the slew limit at SS, worst 1.697 ns on the
           test_mode net; one pin over capacitance in shift (47.2 fF)
gatesim    12 of 24, every final-netlist test fails from seed 3
power, ir  not measured (the limit names fakeregfile_128x64 as a macro of
           the top)
levels     no run of the lane's own has judged L8's GDS
record     die and core area (171,323 and 169,431 um2) and setup slack
           (-164.7 ps) differ from the figures of the run of da8267a, which
           stopped at global route on the outline before the freeze
========== ================================================================

The gatesim failure was traced to the clock unit's RTL (runs/history.rst,
Status): from the power-up state that seed 3 gives the final netlist, all three
release registers' last stages are low and the memory register's middle
stage is high, so the divider stopped at once and the lanes were released
after a single clk_mem edge. The synthesis netlist from the same seed
started with the memory register's last stage high and passed. The RTL is
fixed since 1232cd9, and no layout has the fix yet.
