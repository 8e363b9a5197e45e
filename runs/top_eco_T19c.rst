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
69,832 on their own guides. Detailed routing went 33,036, 4,223, 2,642, 178,
17, 2, 2 and 0 violations in 6 h 36 min on eight threads, beside a lane run
and CI (the first route of T19c took 3 h 37 min on nine).

Routed check
------------

The routed result was extracted again and judged one corner a session
(``eco_check_slow.rpt``, ``eco_check_fast.rpt``):

================================= ======================= =======================
figure                            T19c as routed          after the ECO, routed
================================= ======================= =======================
route violations                  0                       0
setup WNS, SS                     -130.6 ps               -48.8 ps
setup TNS, SS                     -2,158.5 ps             -274.7 ps
hold WNS, FF                      -63.1 ps                -24.4 ps
hold TNS, FF                      -17,073.3 ps            -182.3 ps
slew and capacitance pins, SS     45                      3 (335.9 ps at most, limit 320 ps)
register taps, SS (61 taps)       494.8 to 572.7 ps       489.7 to 529.5 ps
register taps, FF                 303.2 to 401.6 ps       315.7 to 374.9 ps
================================= ======================= =======================

Every setup miss at SS is the window's part-register path of T20,
``u_window.halo_select_q[1]`` into ``u_window.quarter_part_q[442]`` (-48.8 ps)
and its neighbours, which the relay register of 70d1f96 (main since 68a54ad)
takes off. The hold misses at FF are scan inputs and the window's entries into
the checkpoint stage's hold register (-24.4 ps at
``u_window.g_buffer[6].entry1_q[63]``). The taps' spread fell by half at
SS and by 40% at FF. These are the flow's extraction and the ECO's own
judge; no signoff run was made on this database, and nothing of it was
repaired further, since another route of the top takes hours. Fill and the
flow's final report followed.
