Release run of 81926a9 and aa62a1c: L14 and T25
===============================================

The machine was new: no build folder survived the last session, so the
release run started from nothing. ``make signoff`` (``scripts/signoff.sh``,
NUM_CORES=12, SIGNOFF_CORES=3, TOP_SIGNOFF_CORES=14) started at 16:43 on a
clone at 81926a9 with ``build/`` linked to an empty folder. While the top
was in its global route and detailed route, the clone was moved to
90fa213, 2877562 and aa62a1c, which change only the top's ECO scripts
(``eco_top.tcl``, ``eco_mend.tcl``) and documents; its ECO had not begun,
so every session of the ECO ran with the scripts of aa62a1c. The stamps of
the top's ECO and mending round in the build were written again with the
hashes of aa62a1c each time.

Those scripts moved the mending round's clock changes into the ECO's clock
step and timed every changed net on its placement estimate, merged into
the routed extraction. The ECO's FF session stopped at the buffer limit
(below), so the run ended without the top's GDS and signoff: ``signoff: 2
passed, 3 failed`` (lane-views and signoff-lane passed; top-eco,
signoff-top and own-checks failed). e84d76f returns the ECO to the
mending round of 755aa41, and a resumed run at e84d76f started the ECO
again at 21:19 on the same routed top; the session's end stopped it.

Trials beside the run (three threads each): the cost of an ECO route on
the routed lane (``eco_route_cost.rst``); the merged extraction of the
clock step on the top's tree database (``4_cts.odb``, its placement
estimate standing in for the routed extraction), where 89 and then 342
changed nets were estimated and the balance, the FF session's start and
the mending round's FF start ran; and, on the routed top, a calibration of
the estimate against the extraction (not in the tree), below.

Lane (L14)
----------

The lane's inputs are those of L11. ``lane-views`` passed after 4,118 s
(16:43 to 17:52, beside the trials). The lane's signoff ran beside the top's
flow: ``SIGNOFF PASS ssb_lane: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``, setup +11.85 ps (SS), hold +11.2 ps
(FF), power 36.1 mW, gatesim 24 of 24, as L11 to L13; the signoff took
4,592 s on three threads.

Top (T25)
---------

Stages and their end times: synthesis 17:53, floorplan 17:55, placement
18:15, tree 18:23, repair after the tree 18:27 (SS) and 18:27 (FF), global
route with the clock balance 18:51, the judge's two sessions 19:03.
The global route had no overflow (1,518,591 um of wire); the judge read
setup -111.75 ps at SS (TNS -3,828 ps), hold -164.11 ps at SS and -141.39
ps at FF (TNS -19,980 ps), setup +236.17 ps at FF: T22's figures to the
hundredth of a ps, as the top's inputs up to its ECO are T22's. Detailed
route took 77 min 32 s on twelve threads (19:03 to 20:24, beside the lane's
signoff until 19:40), and ended with no violation:

========= ============ ========== ===================
iteration violations   elapsed    cpu
========= ============ ========== ===================
pin access             2 min 45 s 30 min 52 s
0         23,356       28 min 20  5 h 15 min
1         1,923        32 min 53  6 h 11 min
2         942          9 min 28   1 h 38 min
3         13           4 min 24   39 min
4 to 6    2, 2, 0      2 min 22   19 min
========= ============ ========== ===================

The ECO began at 20:25, with the scripts of aa62a1c. Its SS session
(``eco_clock_slow.rpt``, read before the resumed run emptied the ECO):

.. code-block:: text

   start                          setup  -47.2 ps (TNS -534 ps)   hold -77.6 ps  slew and cap violations 92
   register clock pins above 55 ps on 45 nets: drivers sized, 25 leaves split; 0 left
   clock cells above 1.5 mV of rail drop: 16, moved onto their feeds; 0 left
   changed nets estimated (132)   setup -125.4 ps (TNS -6,368 ps) hold -89.3 ps
   clock taps balanced            setup -110.2 ps                 hold -55.9 ps
   pads' nets estimated (191)     setup -110.2 ps                 hold -55.9 ps
   slew drivers sized             setup -106.9 ps                 slew and cap violations 1
   setup repaired                 setup  -36.0 ps (TNS -148 ps)
   hold repaired, legalized       setup  -36.0 ps                 hold +10.1 ps

T22's ECO, on the same routed top without the clock cells' changes and
without estimates, reached setup +5.9 ps and hold +10.1 ps in this session.
The FF session (``eco_repair_fast.rpt``) started at hold -45.5 ps (TNS
-5,833 ps) on the extraction, and at -85.0 ps (TNS -25,761 ps) once its
1,765 changed nets were estimated; hold repair stopped at RSZ-0060 (buffer
limit) after 4,162 hold buffers, at -63.4 ps
(``u_window.g_buffer[7].write_select_q`` at D), and the session ended
with that error at 20:49, before its route.

The placement estimate of the changed clock nets is what moved setup from
-47.2 ps to -125.4 ps (the step changed nothing else). Which nets carry the
error was not measured; a likely part, from a reading of the flow, is the
moved trunk buffers' nets, which carry the wide non-default rule
(``CLOCK_NET_RULE=wide``) that a placement estimate does not model. A calibration tried on the routed top afterwards (a trial
copy of the script; each changed net's capacitance and resistance scaled
by the median ratio of extracted to estimated totals over the unchanged
nets of its kind) found the estimate close in capacitance (clock nets
0.97, signal nets 0.94) and low in resistance (1.53 and 1.41), and read
setup -200.8 ps at the same point: a median over leaves does not fit the
wide trunk. Estimates do not serve the clock's own nets at the precision
that a balance or a hold repair needs; a clock change has to be routed
and extracted before the repairs that depend on it, as the mending round
of 755aa41 does.

Picture: ``yeadon_ssb_T25_routed.png``, the top after its detailed route
(``base/5_route.odb``, before the ECO), written by
``flow/scripts/plot_layout.py`` at 1.5 pixels per um: the eight lanes in
the row at the south, the halo and staging SRAMs above them, cells coloured
by unit.

The resumed run at e84d76f
--------------------------

``make signoff RESUME=1`` (same settings) started at 21:19 in the same
clone: the lane's stages and views and the top's stages up to its
detailed route were kept (``resume: ... kept``), the ECO and the mending
round emptied, and the lane's signoff ran again beside the top's ECO. The
session's end stopped it before the ECO's route, so it left no figure.
