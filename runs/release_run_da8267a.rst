Release run of da8267a: make signoff from a clean checkout
==========================================================

``make signoff`` (``scripts/signoff.sh``, NUM_CORES=8, SIGNOFF_CORES=6) ran
on a fresh clone of da8267a with ``build/`` linked to an empty folder, from
17:51 to 21:00. It is the first release run. The lane part is run L4 and
reached GDS and a whole signoff run. The top stopped at its global route
on a pin placement bug, so the top's signoff checks that read the layout
did not run. signoff 1.6d.

========================= ======================== ===========
step                      result                   time (s)
========================= ======================== ===========
lane-views                pass (GDS and views)     3,861
top-final                 FAIL at global route     4,534
signoff-lane              SIGNOFF FAIL             beside the top, 4,274
signoff-top               SIGNOFF FAIL             1,860
own-checks                10 of 14 not passed      360
========================= ======================== ===========

Lane (run L4)
-------------

The frozen outline of 64.80 x 129.60 um was run for the first time. The
chain ends now leave through an AND with ``scan_en``, and the judge only
reported (``GRT_JUDGE=report``).

===================== =========================== ===========================
figure                run L3 (62.64 x 125.28 um)  run L4 (64.80 x 129.60 um)
===================== =========================== ===========================
utilization           56.9% (global route)        54.1% (final)
global route          -30.0 ps, hold -96.9 ps     -326.5 ps, hold -99.2 ps
detailed route        17 min, 1 short on M4       27 min, 0 violations
final setup (flow)    -41.0 ps                    -311.2 ps
final hold (flow)     -115.4 ps                   -113.4 ps
max slew (flow)       76 pins                     137 pins
===================== =========================== ===========================

The setup figures of L4 are set by one new path. The chain-end gate joins
``scan_en`` (40% of clk_core at the input) to ``scan_out`` (40% of clk_mem at
the output), which no register can meet::

   Startpoint: scan_en (input port clocked by clk_core)
   Endpoint: scan_out[11] (output port clocked by clk_mem)
     place2382/Y (BUFx3_ASAP7_75t_L)          45 loads, 213 ps slew
     scan_out_11_port_gate/Y (AND2x2_ASAP7_75t_L)
                                 -574.37   slack (VIOLATED)    (tree stage)

Apart from it the lane's worst setup at global route was -22.7 ps
(``scan_en`` to ``u_line_skid.output_q[153]/SE``). Since 3ffc2b8 the lane SDC
gives that path the shift period with ``set_max_delay``, because
``scan_en`` turns only between capture and shift and ``scan_out`` is strobed
a shift cycle later.

The lane's signoff::

   SIGNOFF FAIL ssb_lane (not signed off): 19 passed; failed: gatesim, routing,
   power, record; open: ir, slack, clocks, electrical

``gatesim`` (24 of 24 tests), ``routing``, ``power`` and ``record`` failed only on
their stale pending rows, because the checks themselves passed. The
chain-end gates let the workload run on the netlist, and the clock unit's
assertion no longer reads ``$past`` at the first edge. The rows were removed
after this run. The open items are these:

============ ==================================================================================
check        first lines of the report
============ ==================================================================================
slack        setup func SS -35.7 ps (``scan_en`` to ``u_ecc_check.u_beat_gate.u_icg/SE``, 58 endpoints);
             output setup func SS -328.3 ps (``scan_en`` to ``scan_out[6]``, 6 endpoints);
             hold func SS -113.4 ps (``u_normalizer.value_q[151]/QN`` to ``u_aligner.head_q[255]/SI``, 314 endpoints)
clocks       port skew clk_core 142 ps at SS against 47 ps (``u_aligner.head_q[255]/CLK`` at 428 ps, mean 286 ps);
             clock pin slew 124 ps at TT against 60 ps on 4 pins
electrical   137 pins over the 320 ps slew limit at SS (worst ``place2018/A`` 664 ps), no repair after the tree;
             ``port_buffers``: the 12 ``scan_out`` ports meet the chain-end AND with no buffer between
ir           static drop 1.18% on VDD (8.29 mV at ``u_queue_ram.u_macro_3``) and 1.02% on VSS, against 1%
============ ==================================================================================

DRC, LVS, equivalence, coverage, mutants, crossings and structure passed.
Since the run each chain-end gate drives the port through a buffer, as
before the gates.
The figures were written to ``runs/signoff.csv`` (``--record``): setup
-0.328 ns, hold -0.113 ns, 3,276.6 um2 of cells, 35.5 mW, 164,329 um of
wire.

The own checks on L4 gave these results. Flat timing failed (-328.3 ps,
the same gate path). Clock skew failed at 187.7 ps clk_core at SS against
100 ps. The crossing offset failed at 87.9 ps (``u_request_issue`` to
``u_tracker``) against 60 ps. Insertion passed at 455.9 ps, the outline at
1:2 with 54.1% utilization, the SLVT share at 6.2%, and the scan flush
passed through 12 chains of 302 to 454 flops.

Top
---

The top's global route stopped::

   [WARNING GRT-0031] At least 2 pins in position (0.00um, 136.99um), layer M4, port apb_pwdata[29].
   [ERROR GRT-0080] Invalid pin placement.

On the frozen outline the west pin band is ``{137 197}``, whole numbers, so
Tcl divided 60 um by 113 pins as integers and put every west pin at y
136.992 um. ``place_pins.tcl`` now divides in floating point (d43c723 and
later). The top's signoff ran only its bench, coverage, mutants and
gatesim. Bench, coverage and mutants passed. Gatesim failed 13 of 13 on the
synthesized netlist, because the lane's ``complete_within_boundary`` assertion
fires from the random start, before any reset. The bench now holds the
design's assertions off until the power-on reset has been applied.

Not run
-------

The top's layout checks, its own checks and the flat timing across the
hierarchy did not run, because the top has no layout from this run.
