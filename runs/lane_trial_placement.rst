L1: lane trial placement
========================

The first placement of the full-size lane (commit 8f624ce), made with
``make lane-place lane-report lane-check lane-early NUM_CORES=4``. It decided the
tracker size and the trial outline, and showed that the lane needs no RTL change
for timing at this stage.

Tracker size
------------

The lane RTL was synthesized alone at three tracker sizes (Yosys with
``read_slang``, ASAP7 SS LVT, flattened, ABC mapped for delay):

=============== ======= ======= ===========
TRACKER_ENTRIES cells   flops   clock gates
=============== ======= ======= ===========
16              12,975  3,394   33
32              14,087  3,955   49
48              15,104  4,516   65
=============== ======= ======= ===========

The specification's estimate is 22,000 cells per lane, so we set the default
to 48, the accepted value nearest it. The flow's own synthesis then gave 18,571
cells including the queue macros and tie cells. The lane is smaller than the
estimate because no logic is added to reach a size.

Placement
---------

The outline comes from ``floorplan.py derive``, which sizes the core for 56%
utilization from the synthesized cell area plus an allowance for taps and
repair, and keeps the 1:2 ratio. Its estimate of placed cell area was
3,072 um2 against 3,050 um2 measured.

===================== =======================
item                  value
===================== =======================
outline               62.64 x 125.28 um (1:2)
utilization           55.0%
cells (no taps)       18,782
flops (all scan)      4,516
clock gates           65
taps                  1,517
SLVT share            6.8%
setup WNS slow / fast +84.1 ps / +201.3 ps
setup TNS slow        0
hold WNS slow / fast  -8.2 ps / -9.1 ps
===================== =======================

The worst paths start at ``scan_en``, which the functional SDC budgets at 40%
of the core period, into the scan enables of the normalizer registers (5
stages). They are followed by the reset gates of the port valid and ready
outputs and by ``fab_rsp_tag`` into the tracker's valid bits (13 stages,
+166 ps on the previous pass). The one-cycle path from the completion pointer
into the macro read pins had about +200 ps.

The scan chains are stitched by location after global placement: 6 chains of
305 and 306 flops on ``clk_core`` and 6 of 447 and 448 on ``clk_mem``. The
floorplan check passed 23 of 23 rules, and ``signoff run --early`` gave PARTIAL
with lock, placement, exceptions, constrained and sdc all passing in both
modes.

.. image:: ssb_lane_placed.png

Cells are coloured by unit: the ECC checkers (red) and the tracker (ochre) fill
the south third, the four queue macros (grey) the middle band with the aligner
(green) in the two channels, and the normalizers, skid buffer and width tables
the north third.

Not run
-------

Clock tree, routing, hold repair, the lane's abstract and timing views, IR and
power. Hold is shown before repair.
