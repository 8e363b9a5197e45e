T19c ECO: the routed ECO stage on the routed T19c
===================================================

T19c (ec37981's RTL, the clk_mem pads of 7f37cfa, L10b's lanes) was routed
clean in the router's check (``top_T19.rst``). The routed ECO stage
(``make top-eco``) was run on it as variant ``eco`` on eight threads, beside
other runs:
``make -o lane-abstract -o lane-place -o top-place -o top-cts -o top-grt -o top-route top-eco
TOP_WORK=.../T19c LANE_ABSTRACT=.../L10b/views_final CLOCK_NET_RULE=wide NUM_CORES=8``.
Its fast session already had the hold guard of 0aa8f5c (400 ps of FF setup
slack kept), which was written while the slow session ran.

Sessions
--------

========================= ======== =========== ========== =====================
session                   setup SS hold        slew, cap  changes
========================= ======== =========== ========== =====================
routed, extracted (FF)    -        -63.1 ps FF 11         -
routed, extracted (SS)    -130.6   -34.2 ps SS 45         -
taps balanced (SS)        -92.2    -51.6 ps SS 45         83 taps, pads added
                                                          or taken out
slew and cap repaired     -92.2    -51.6 ps SS 0          320 buffers, 24
                                                          resized, 4 drivers
setup repaired            +5.0     -51.6 ps SS 0          41 endpoints, 57
                                                          resized (47 Vt)
hold repaired (SS)        +5.0     +10.1 ps SS 0          271 hold buffers
hold repaired (FF)        +254.5   +7.9 ps FF  0          2,627 hold buffers
                          FF
========================= ======== =========== ========== =====================

Setup is the flow's extraction of the routed top, before the second route.
Before the balance the taps spread from 452.4 to 572.7 ps at SS; each tap
was then brought within 47.1 ps of its corner's target at both corners
(target 495.9 ps at SS and 362.2 ps at FF, the latest tap less its own
chain). No setup repair removed a buffer.

The top was then routed again: 6,141 nets with a new global route and
69,832 on their own guides. Detailed routing went 33,036 and 4,223
violations in its first two passes (1 h 44 min and 2 h 32 min on eight
threads beside a lane run and CI, against 1 h 08 min and 1 h 23 min for the
first route of T19c).

Not yet done at this record: the second route's later passes, the routed
check at SS and FF, fill, GDS and signoff.
