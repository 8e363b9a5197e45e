T3b: top clock tree and repair after the tree
=============================================

We took the T3 placement (RTL of 0ecb117, lane abstract after the lane's
clock tree) through the tree step again in a work folder of its own, with the
hooks rebuilt, and timed the result in one session a corner. Repair after the
tree was not run on the new tree. Every figure rests on the lane abstract and
the typical-only SRAM views, and on estimated parasitics, so all are
estimates.

Why hold repair met 9,714 endpoints
-----------------------------------

The flow times both corners in one session. For a divided clock that session
takes the slow corner's late latency up to the divider gate at the fast
corner as well, and the fast corner's early latency at the slow corner. The
worst T3 miss shows it: at the fast corner the capture clock of
``u_lane_3/fab_rsp_tag[4]`` counts ``clk_core (in)`` at 64.8 ps, the slow
figure, where a session with the fast corner alone counts 44.9 ps.

=================================== ============= ============= =============
``u_lane_3/fab_rsp_tag[4]`` hold    both corners  slow alone    fast alone
=================================== ============= ============= =============
slack                               -327.3 ps     -38.5 ps      -75.8 ps
=================================== ============= ============= =============

The same error turns ``fab0_req_valid`` from +36.4 ps of setup into
-235.3 ps. So about 290 ps of the -394 ps that repair chased is false. The
constraint itself counts as the specification asks, from the mean of the
top's own ``clk_mem`` registers. The rest of the miss is real: those
registers (the memory reset synchronizer) were matched to the lanes at the
slow corner by a chain of 24 BUFx2 ahead of their gate, which does not track
the lane's own tree at the fast corner.

With one corner a session, T3 had 4,108 hold endpoints at SS and 6,182 at FF
(``build/flow/top_cts_dev/scratch/t3_one_{slow,fast}_hold.txt``). The main
groups were the fabric inputs of the lanes (about 2,300), the SRAM write
data (619 and 1,383), the lanes' ``width_data`` inputs (about 1,000) and scan
inputs of top flops (459 and 717). Nearly all come from skew inside
``clk_core``. The tree builder's latency balancing had put five BUFx12 ahead
of the registers that the top core gate clocks directly, so those arrived at
720 ps and the registers behind the functional gates at 480 to 560 ps, and
the SRAMs were hung 50 ps ahead of the wrong registers.

Changes
-------

- ``post_cts.tcl`` removes the tree builder's 46 delay buffers and the two
  root buffers between the ``clk_core`` port and the core gate. It balances
  every functional gate, the memory and checkpoint gates and the lanes with
  BUFx2 chains against one target, the later of the top registers' mean and
  the lanes' registers.
- The delay of the memory and checkpoint gates now sits behind the gate, and
  their taps hang on the port net. The path up to each divider gate is then
  short, which keeps the two-corner error small for the top's own divided
  registers.
- The lane trunk starts on the port net and has two levels: one BUFx24 above
  each half of the lane row and one BUFx12 above each pair of lanes, which
  drives both lanes' gate pairs. A single BUFx12 across half the row had
  117 ps of wire delay.
- The lane gate pairs are ICGx4, like the top gates (``place_clock_unit.tcl``).
- Each SRAM is now led against the registers in the fan-in of its inputs,
  and its feed net is chosen a second time with the buffer delay measured on
  the first choice.
- ``pre_cts.tcl`` keeps each SRAM's clock net as a property on the instance,
  so that ``post_cts.tcl`` can run again on a saved database.
- Repair moves out of the tree hook into ``repair_corner.tcl``. The
  ``top-cts`` target runs it in one session for each corner: setup and hold
  at SS, hold at FF. Global-route repair stays off (``SKIP_INCREMENTAL_REPAIR``)
  for the same reason.
- ``lane_blockages.tcl`` (before global routing) puts routing blockages on M1
  to M5 over every lane. On M3 and M5 they stop 0.2 um short of the lane's
  pins. The abstract of this run already obstructs M1 to M6, but it comes
  from the lane's tree step. An abstract written from placement leaves
  unused layers open.

Results
-------

The new tree was built by ``do-4_1_cts`` from the T3 placement with the lane
gates made ICGx4 by a one-off script, and the post-tree hook was then run on
the saved pre-hook database. The figures below are from
``build/flow/top_cts_dev/scratch/rep_c/clock_arrivals.rpt`` and
``c_one_{slow,fast}.log`` (one corner a session, no repair). The T3 figures
come from ``build/flow/top_cts_dev/scratch/one_{slow,fast}.log`` on the T3
``4_cts`` database.

============================================ ================ ================
item                                         T3               this tree
============================================ ================ ================
top ``clk_core`` registers, mean (SS)        622 ps           628 ps
registers of the core gate alone (SS)        about 720 ps     501 ps
functional gates' registers (SS)             480 to 560 ps    616 to 740 ps
lane ``clk_mem`` pin after ``clk_core`` pin  44 ps            12 ps
crossing offset in each lane                 66 ps            34 ps
lane registers (pin and view's insertion)    667 to 755 ps    618 to 657 ps
SRAM clock ahead of its drivers              -55 to +10 ps    -27 to +65 ps
hold endpoints, SS / FF                      4,108 / 6,182    4,749 / 6,204
hold WNS, SS / FF                            -178.4 / -128.8  -194.6 / -133.1
SRAM write data hold endpoints, SS / FF      619 / 1,383      13 / 149
setup WNS (SS)                               -262.9 ps        -296.4 ps
============================================ ================ ================

The offset, the lane-to-lane match and the SRAM inputs improved. The hold
count did not, because the 1,224 registers that the core gate clocks directly
now come 130 ps before the registers behind the functional gates. The hook
balances each functional gate against the mean, but not the core gate's own
registers, which have no tap. The worst setup path is ``sten_ready`` to
``u_window.live_select_q[6]``, which the RTL change of the window removes.

Not done or not met
-------------------

- The core gate's direct registers need a delay chain of their own, ahead of
  the tree builder's ``clkbuf_regs`` buffer of the core gate's net, before
  the hold figures mean much. This was found at the end of the session and
  not built.
- ``repair_corner.tcl``, the new ``top-cts`` target and
  ``lane_blockages.tcl`` inside a flow run were not run. The blockage hook
  ran once on the new tree and made 40 blockages with the expected edges.
- The top's ``clk_core`` insertion (628 ps) is over the 600 ps of the
  specification. The lanes add 259 ps of their own, and the trunk's pins
  come at 359 to 365 ps.
- Whether the scan-link hold misses join flops on different leaf nets, as in
  the lane, was not checked.
- No global route, detailed route or sign-off check was run on this tree.
