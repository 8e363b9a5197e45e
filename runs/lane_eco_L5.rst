L5: the lane ECO stage on the routed lane of run L4
===================================================

``make lane-eco -o lane-route LANE_WORK=build/flow/L5 NUM_CORES=4`` on a copy
of run L4's routed lane (release run of da8267a, frozen outline), with the
flow settings and constraints of 14cc568. ``flow/scripts/eco_lane.tcl`` runs
twice through ORFS, one corner a session, in the variant ``eco``. The slow
session extracts the routed lane, sizes each gated tree's clock gate until
its output slew is under 60 ps, and repairs slew, setup and hold (10 ps
margins). The fast session repairs hold, legalizes with the unchanged cells
locked, routes every signal net again and fills. The final report and GDS
follow from its ``6_1_fill.odb``. It took about an hour at four threads, most
of it in the re-route.

The stage routes every net again because an earlier version, which kept
the unchanged wires and routed only the 668 changed nets, stopped in
detailed routing with a segmentation fault after 786,881 violations in its
first pass (on run L3).

Repair
------

From ``eco_slow.rpt`` and ``eco_fast.rpt`` (one corner loaded, extracted
wires, no wire on the nets that the repair changed)::

   slow  start                   setup  -35.7 ps  hold -113.4 ps  slew and cap violations 137
   slow  gated tree roots sized  setup  -35.7 ps  hold  -36.8 ps
         u_aligner.u_head_gate.u_icg: ICGx1 to ICGx5, output slew 213.6 to 53.1 ps
   slow  slew and cap repaired   setup  -35.7 ps  hold  -36.8 ps  violations 21
   slow  setup repaired          setup  +15.9 ps
   slow  hold repaired           setup  +15.9 ps  hold  +10.1 ps
   fast  start                   setup +133.5 ps  hold  -19.5 ps
   fast  hold repaired           setup  +87.3 ps  hold  +10.1 ps
   fast  routed                  setup  +62.1 ps  hold  -11.2 ps  violations 73

Sizing the one gate that drives the aligner's ``head`` tree took the worst
hold from -113.4 to -36.8 ps. The repair added 234 hold buffers at SS and
64 at FF, 19 buffers for slew and resized 18 cells. The re-route ended
with 0 violations. Utilization went from 54.1% to 54.5%.

Signoff
-------

``signoff run signoff/ssb_lane.toml -j 4 -D lane_work=build/flow/L5`` (func
mode with ``test_controls.sdc``). This is a development run, not recorded
in ``runs/signoff.csv``. It was stopped before drc, gatesim, bench, coverage
and mutants finished. The rest passed, apart from the items below and
``exceptions``.

======= ============================== =======================================================
check   L4 (release run)               L5 (after the ECO)
======= ============================== =======================================================
setup   -35.7 ps at SS, 58 endpoints   met in every mode and corner
hold    -113.4 ps at SS, 314 endpoints -11.2 ps at FF (41 endpoints), -0.1 ps at TT
slew    137 pins over 320 ps at SS     79 pins over at SS, worst ``_19512_/B1`` 525 ps
clocks  port skew 142 ps at SS         port skew passes; clock pin slew 153 ps at TT on 6 pins
ir      1.18% VDD, 1.02% VSS           the same
routing pass                           pass
======= ============================== =======================================================

The run read the constraints of 14cc568, where the shift-period bound on
``scan_en`` to ``scan_out`` still stood in ``scan.sdc``. Since signoff's func
mode holds ``scan_en`` low, that bound matched no path, and ``exceptions``
failed. It moved to the flow's own ``flow.sdc`` in da34e5a.

L5 is L4's placement, so its ``scan_out`` ports still meet the chain-end
gate without a buffer (``port_buffers``), which the stitch now adds.

The remaining hold misses are scan links inside the tracker
(``u_tracker.gen_entry[7].entry_addr_q[14]/QN`` to
``u_tracker.gen_entry[23].entry_addr_q[23]/SI``). They come from the
re-route, because the repair saw no wire on the nets it changed.
