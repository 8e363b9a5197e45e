T13: the top on L9's lanes with wide upper clock nets
=====================================================

Run T11c brought the top's registers to 507.0 to 577.2 ps at global route
with wide upper clock nets, but no top with that rule had been routed. T13
is the first whole top with it (``CLOCK_NET_RULE=wide``, the square-pad
vias of ``clock_vias.lef``), on the lanes of L9, the signed-off lane. It
was built from 0b3476c with the flow SDC of 07d4e52, on eight threads:
``make -o lane-abstract -o lane-place top-final TOP_WORK=build/flow/T13
LANE_ABSTRACT=.../L9/views_final CLOCK_NET_RULE=wide NUM_CORES=8
GRT_JUDGE=report``.

test_mode in the flow SDC
-------------------------

Run T11s's signoff found the ``test_mode`` net unbuffered (1.7 ns of slew),
so c5df059 freed it in the flow SDC, as ``scan_en`` is. T13's first repair
after the tree then read setup -594 ps on ``ckpt_valid``. Free, test_mode
opens the reset synchronizers' test bypass (``rst_n = test_mode ?
test_rst_n : stage_q[2]``), and the timer saw a path from ``rst_core_n``
through it to the checkpoint port (-631.8 ps in a probe on T11s's global
route). In func mode that path does not exist. Since 07d4e52 the flow SDC
frees test_mode only before the tree, where only ``repair_design`` reads
it, and holds it low from the tree on.

T13 was stopped and its repairs after the tree ran again on the tree step's
database. The tree step itself had written its SDC with test_mode free,
and that SDC reaches the global route, where the judge read setup -749.4
ps and hold -344.6 ps. The flow SDC was read over it again in a session of
its own on the global route, which gave:

============ ================================ ================================
corner       SDC of the tree step              flow SDC read again
============ ================================ ================================
SS           setup -712.6 ps, hold -344.6 ps   setup -169.0 ps (TNS -14.6 ns),
                                               hold -14.7 ps
FF           setup -746.5 ps, hold -231.0 ps   setup -5.1 ps, hold -28.1 ps
============ ================================ ================================

The second SDC replaced ``5_1_grt.sdc`` before detailed routing, which
does not read it. Signoff reads its own SDC, so its figures are not
touched by this.

Clock tree
----------

565 upper tree nets took the wide rule. At global route, before the
balance, the 67 taps came at 440.9 to 597.3 ps. The balance aimed at 536.7
ps (T11s: 698.2 ps), and after four rounds the gated branches stand at
527.8 to 552.5 ps, the lane pairs at 527.7 to 546.3 ps and the ungated
branches at 542.7 and 544.4 ps. The SRAMs keep their lead at 464.9 to
497.7 ps.

Timing repair on the global route (trial T11g, not kept)
--------------------------------------------------------

T11s's routed top missed hold at FF by 60.7 ps on 490 endpoints, after a
balance on the global route that moves every tap once the repair after the
tree has run. A repair at each corner on the global route was tried on a
copy of T11s's global route, in a session a corner, before detailed
routing. Two findings:

- The route that a session reads from the database cannot be changed
  incrementally. ``repair_timing`` stopped on GRT-0228 (edge usage 65534
  against 3300) in its incremental route. The session was changed to route
  every net again and give each unchanged net its own guides back, as the
  lane's ECO does.
- The SS session improved TNS from -20.8 to -13.1 ns, but on its new route
  the worst setup read -206.7 ps (from -151.4 ps) and hold at SS -38.6 ps
  (from -24.7 ps). The FF session then read hold -105.0 ps on 2,700
  endpoints on the restored guides, put in 2,508 hold buffers and ended at
  -23.4 ps on its own new route.

Each session times the nets that keep their guides on a new route, not on
those guides, so neither figure is what detailed routing will see. Hold at
FF on the global route also reads far worse than on the routed top (-105.0
ps on 2,700 endpoints against -60.7 ps on 490), so this repair would buy
thousands of buffers against misses that routing does not keep. It was not
put into the flow, and T13 went to detailed routing without it.

Detailed route
--------------

The router ran on eight threads beside other runs. Violations after each
pass, with the RECTONLY ones on the wide nets:

====== ============ ================================== ==========
pass   violations   RECTONLY (M4, M5, M6, M7)          elapsed
====== ============ ================================== ==========
0      21,852       682 (380, 248, 30, 24)             51 min
1      2,429        319 (154, 129, 20, 16)             74 min
2      1,269        171 (76, 87, 8, 0)                 23 min
3      48           3 (0, 3, 0, 0)                     13 min
4      5            3                                  11 min
5      5            3                                  1 min
6 on   3            3                                  4 min, then under 1 min each
====== ============ ================================== ==========

The router ran its 64 passes and ended with these three (3 hours 24
minutes in all, against 1 hour 58 minutes for T11s on an idle machine).
Fill and the final report followed. ``runs/yeadon_ssb_T13.png`` shows the
filled layout (cells by unit, lanes and SRAMs in grey).

T11s (double spacing) went 17,579, 1,373, 628, 4 and 0. With the square-pad
vias the wide nets of the tree cleared in four passes. The three that stay
are on ``clk_core`` at (293.02 to 293.09, 292.53 to 292.58) um on M5, at
the clock port's pin on the north edge: the port's own net had taken the
wide rule, and its wire meets the pin at default width. Since f4b24f9
post_cts.tcl
leaves the port's net at the default rule, as it does the nets that reach
a macro pin. The two M4 spacing violations to VSS that passes 4 and 5 left
cleared in pass 6.

T14: the clock unit's change on the global route
------------------------------------------------

T14 is the top from 1232cd9, with the clock unit's change, on the same
lanes and rule, taken to global route on four threads (``make -o
lane-abstract -o lane-place top-grt TOP_WORK=build/flow/T14 ...
CLOCK_NET_RULE=wide NUM_CORES=4 GRT_JUDGE=report``). Its tree step wrote
its SDC with the flow SDC of 07d4e52. The judge read setup -178.7 ps (TNS
-19.6 ns) and hold -80.9 ps with both corners loaded. In a session at SS
alone the worst setup is -163.5 ps, and the eight new paths from the lane
copies of the memory release register into the divider's counter have
+579.1 to +623.4 ps of slack (``u_clock_unit.g_lane_reset[0].release_q``
to ``count_q[0]``: launch clock 514.4 ps, capture 443.6 ps, 211.6 ps of
logic).

Development signoff, partial
----------------------------

A development run of slack, clocks, electrical, routing, levels,
parasitics and corners was started on T13's final layout from c3e6c67 (the
RTL that T13 was built from): ``signoff run signoff/yeadon_ssb.toml -j 4
-D lane_views=.../L9/views_final -D top_results=.../T13/results/...
--only slack,clocks,electrical,routing,levels,parasitics,corners --out
build/signoff/yeadon_ssb_T13``. It passed parasitics and corners, reported slack and electrical open, and
failed routing (4 of 5 items, the three violations above). Clocks and
levels had not reported when the session ended and the run was stopped.
From signoff's reports:

================= ======================================= ===================================
item              T11s (double spacing, L8's lanes)       T13 (wide, L9's lanes)
================= ======================================= ===================================
setup, func SS    -164.7 ps, read select into the         -90.7 ps, ``sten_ready`` into a halo
                  checkpoint stage's write data            SRAM's address
setup, func TT    -5.6 ps                                  +7.6 ps
hold, func FF     -60.7 ps (490 endpoints)                 -98.1 ps, window entries into the
                                                           checkpoint stage's write data
hold, func SS     -60.4 ps                                 -23.2 ps
slew at SS        220 pins over, worst 1.697 ns            193 lines over in the report, worst
                  (test_mode net)                          806 ps at the checkpoint hold gate's
                                                           enable (and its clone)
================= ======================================= ===================================

The test_mode net no longer stands out. The hold misses at FF are the
routed-stage ECO's work, which the top does not have yet. The three route
violations would fail signoff's routing check.

Own checks
----------

``make own-checks-top TOP_WORK=.../T13 LANE_WORK=.../L9
CHECKS=build/checks_T13 CHECK_THREADS=4 TOP_CHECKS="insertion-delay-top
clock-skew-top crossing-offset-top flat-timing-top"`` (the outline, SLVT
and scan flush checks were left out for time):

================= ============================== ==============================
check             T11s                           T13
================= ============================== ==============================
insertion, SS     clk_core 722.2 ps, clk_mem     clk_core 635.7 ps (latest
                  704.0 ps                       ``u_ckpt_stage.write_data_q[56]``),
                                                 clk_mem 614.1 ps, clk_ckpt 587.4 ps
clock skew        178.9 ps (clk_core, SS)        145.4 ps at SS, 170.3 ps at FF
crossing offset   85.2 ps                        87.5 ps
flat timing       setup -171.7 ps SS, hold       setup -159.1 ps SS (1,243
                  -70.4 ps shift FF              endpoints), hold -100.3 ps shift FF
================= ============================== ==============================

All four fail. The routed tree came about 85 ps later than on the global
route (552.5 ps there), and its latest registers are now the checkpoint
stage's write data, where T11s had them 180 ps early. The worst flat setup path
runs from the port ``fab6_rsp_tag[0]`` into ``u_lane_6/u_tracker.valid_q``,
through the lane's own logic, which the top's abstract times only by the
lane's Liberty budget.


Flat timing against signoff's port reference
--------------------------------------------

The worst flat setup path above meets in the lane's own signoff, and its
launch came 79.1 ps late. The top's SDC counts the fabric budgets from
``at_mean_arrival clk_mem``, and that mean leaves out the registers of block
masters, which it finds in the database. Signoff's session has the database,
so the mean is over the top's own clk_mem registers (468.2 ps at SS, taken
midway between early and late), and the budgets count from
``u_clock_unit.u_mem_reset.stage_q[0]``. The flat session in sta had no
database and averaged the lanes' 21,480 clk_mem registers in as well, which
put the reference on a lane register.

The flat check now runs an openroad session of its own ahead of each flat
session (``scripts/checks/port_reference.tcl``). It reads the level's final
database with the lanes and SRAMs by their Liberty, as signoff does, reads
the committed SDC and writes it out again with ``write_sdc``, so that every
port delay carries its number and reference pin. The flat session reads
that copy in place of the committed SDC. Both sessions record each clock,
generated clock, case value, exception, uncertainty and derate as it is
read (32 lines in func, 30 in shift), and the flat session stops if the two
records differ or a reference pin is missing from the flat netlist. The
flat report lists the reference pin of each clock with the mean and the
pin's flat arrival:

.. code-block:: text

   mode   corner clock        mean    flat delays  reference pin
   func   ss     clk_core    505.5   544.4   4414  u_window.g_buffer[1].entry1_q[9]$_DFF_P_/CLK
   func   ss     clk_mem     468.2   500.1   5520  u_clock_unit.u_mem_reset.stage_q[0]$_DFF_P_/CLK
   func   ff     clk_mem     290.1   309.2   5520  u_clock_unit.u_mem_reset.stage_q[0]$_DFF_P_/CLK

On T13 the reference pins of all four modes and corners are the registers
that signoff's own T13 timing wrote into its constraints as read.

Two more faults came out on the way:

- In shift, ``test_mode`` holds the clock gates' SE pins at 1, and OpenSTA
  passes no rising edge through such a gate. A reference session that did
  nothing about it left the gated registers out of the mean and counted
  clk_core at SS from ``u_clock_unit.core_enable_q``, where signoff counts
  from ``u_window.g_buffer[1].entry1_q[9]``. The session now moves each held
  value off the gates as soon as the SDC sets it, as the flat session
  already did, and puts it back on the port before writing the copy.
- The flat session read the SPEF before and after the SDC, and the
  committed SDC's own timing update came in between. With the resolved copy
  nothing is timed in between, and the second read gave lane cells up to
  29% more delay (``u_lane_6/_19818_`` 116.9 ps, against 90.7 ps in the
  lane's signoff). The SPEF is now read once, after the SDC.

The check was run again on T13's files with ``make flat-timing-top
TOP_WORK=.../T13 LANE_WORK=.../L9 CHECKS=build/checks_flat
CHECK_THREADS=2`` (about 2 minutes a reference session and 5 a flat
session):

============================= ============================ ============================
figure                        before (committed SDC)       after (resolved SDC)
============================= ============================ ============================
func SS setup                 -159.1 ps, 1,243 endpoints   -90.7 ps, 778 endpoints
func SS hold                  -23.2 ps, 28 endpoints       -23.2 ps, 29 endpoints
func FF setup                 +56.4 ps                     +60.0 ps
func FF hold                  -98.1 ps, 1,720 endpoints    -98.1 ps, 2,865 endpoints
shift SS setup                +683.5 ps                    +683.5 ps
shift SS hold                 -29.3 ps, 32 endpoints       -23.8 ps, 31 endpoints
shift FF setup                +809.7 ps                    +809.7 ps
shift FF hold                 -100.3 ps, 1,774 endpoints   -98.1 ps, 2,861 endpoints
``fab6_rsp_tag[0]`` path       -159.1 ps                    -80.0 ps
============================= ============================ ============================

The path from ``fab6_rsp_tag[0]`` into ``u_lane_6/u_tracker.valid_q[26]``
is now 79.1 ps better, all of it at the launch, and its lane cells have the
delays of the lane's signoff. It still misses by 80.0 ps. The top's hold
buffers on the port (two HB4xp67 and an input buffer) take 187.6 ps of it,
where the lane's budget leaves 20 ps for the top's port buffer and wire.
The worst func SS setup path is now ``sten_ready`` into the halo SRAMs
(``u_halo_store.g_bank[14].u_ram``), -90.7 ps, the figure of signoff's own
T13 timing.

The earlier fabric launch costs hold at FF: fabric inputs into the lanes'
trackers now miss by up to 20.2 ps (``fab3_rsp_beat`` into
``u_lane_3/u_tracker.first_q[39]``), where the old reference left every
clk_mem hold path met, and the FF hold endpoints rise by about 1,100 in
each mode (TNS -28.6 to -32.6 ns in func). In shift, clk_core now counts
the gated registers too, which moves its reference later, so the hold
misses on ``rst_ckpt_n`` (-29.3 to -11.6 ps) and ``scan_in[119]`` (-100.3
ps, now met) shrink. The clock skew, insertion delay and crossing offset
checks read the same sessions and gave the same figures as before.

To see the check fail on a bad input, ``build/checks_flat`` was copied to
``build/checks_flat_bad``, the ``-max`` input delay of ``fab6_rsp_tag[0]``
in ``reference/yeadon_ssb/func_ss/resolved.sdc`` was raised from 1000 to
1500 ps, and the same make command was run with
``CHECKS=build/checks_flat_bad``. Only the func SS flat session ran again.
The check failed (``make`` exit 2) with the worst func SS setup path at the
raised port:

.. code-block:: text

   flat_timing yeadon_ssb: FAIL setup WNS -580.0 ps, hold WNS -98.1 ps over 4 sessions
   Startpoint: fab6_rsp_tag[0] (input port clocked by clk_mem)
   Endpoint: u_lane_6/u_tracker.valid_q[26]$_SDFF_PP0_
   -579.96   slack (VIOLATED)

That is the good run's -80.0 ps less the 500 ps added, so the flat session
times the copy that it is given. ``make own-tests`` also covers the new
steps on the lane (a resolved SDC that lost its ``scan_en`` case value, a
reference pin that is not in the netlist, and a flat session with no
reference line), and passed 25 of 25 on L9's files.

The lane's flat timing now takes its budgets the same way. On L9
(``make flat-timing-lane``) the reference pins of all four modes and
corners are again those of the lane's signoff, and the check passes with
setup 24.1 ps and hold 12.1 ps.

Not done: the whole own-checks target (only flat timing and the three
clock checks were run on the top), and a whole signoff run.
The reference sessions read the flow's SPEF, where signoff extracts its
own, so a mean that falls between two registers could pick another pin.
