Release run of 5df4d5e and 312eab2: L15 and T26
===============================================

The build of the release run of aa62a1c survived on this machine (its lane
L14, and the top T25 up to its detailed route, 5_route.odb). ``make signoff
RESUME=1`` (NUM_CORES=12, SIGNOFF_CORES=3, TOP_SIGNOFF_CORES=14) started at
21:38 on a clone at 5df4d5e, which differs from e84d76f (the ECO of 755aa41
with the check's report of the output slot registers) only in documents. The
stamps kept the lane, its views and the top up to its ECO's routed
extraction, so the top's ECO ran from its measure at FF on T25's routed
database; this top is T26.

While the ECO routed, 312eab2 added the output slot gates' pads to the
mending round (below), tried first in a scratch session on T25's routed top.
The run was stopped at 22:54, once the ECO's check had ended and before the
mending round began, and started again with ``RESUME=1`` on 312eab2: the
stamps kept everything up to the check and emptied the mending round, so
every session of the round ran with the scripts of 312eab2
(``/var/cache/yeadon-rel-signoff_312eab2.log`` on this machine).

Lane (L15)
----------

The lane's inputs and views are L14's. Its signoff ran beside the top's ECO
after each start; the second ended at 23:45 with ``SIGNOFF PASS ssb_lane:
28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record``, setup +11.85 ps, hold +11.2 ps, power 36.1 mW: the figures of L14,
and ``runs/signoff.csv`` unchanged.

Top (T26): the ECO
------------------

The ECO's sessions on T25's routed top read what T23's read on the same
routed top (the top's inputs up to its ECO are T22's):

.. code-block:: text

   (SS) start              setup  -47.2 ps  hold -77.6 ps  slew and cap violations 92
   (SS) legalized          setup   +5.9 ps  hold +10.1 ps  slew and cap violations 0
   (FF) start              setup +255.8 ps  hold -39.9 ps  slew and cap violations 50
   (FF) hold repaired      setup +255.8 ps  hold  -9.0 ps
   nets routed again: 5830, kept with their wires: 72559 (0 violations)
   check (SS)              setup   -5.1 ps  hold  -8.0 ps  register clock pin slew 124.9 ps
                           output slot registers 522.1 to 578.0 ps, mean 557.9 ps, 0 beyond 47.05 ps
   check (FF)              setup +244.4 ps  hold -24.4 ps  slew and cap violations 82
                           output slot registers 365.8 to 403.8 ps, mean 378.5 ps, 0 beyond 47.05 ps

The check's slot figures are those before the mending round: the slot
registers lie within 36 ps of their mean at SS and 25 ps at FF.

The mending round (``eco_mend.tcl`` of 312eab2)
-----------------------------------------------

SS session (22:54 to 23:58):

.. code-block:: text

   start                          setup  -5.1 ps  hold  -8.0 ps
   register clock pins above 55 ps: on 46 nets (20 SRAM clock buffers BUFx4 to BUFx5, 25 leaves split)
   clock cells above 1.5 mV of rail drop: 16 moved onto their feeds, 3 still above
   clock route: 112 nets routed again, 78,302 kept; 58 min 20 s on twelve threads, 0 violations
   clock route extracted          setup -19.6 ps  hold -32.1 ps (TNS -386.5 ps)
   slot gates balanced            (below)
   setup repaired                 setup +15.3 ps
   hold repaired                  setup +15.3 ps  hold +25.0 ps

On the clock route's extraction the slot gates of lanes 6 and 7's columns
had come early, as in T24 (whose round repaired on the old extraction):

.. code-block:: text

   u_window.g_output[5].u_slot0_gate  SS 573.3 to 580.5  FF 379.1  pads 9 +0
   u_window.g_output[6].u_slot0_gate  SS 514.4 to 520.1  FF 368.4  pads 2 +1
   u_window.g_output[6].u_slot1_gate  SS 514.3 to 521.5  FF 368.8  pads 2 +1
   u_window.g_output[7].u_slot0_gate  SS 494.6 to 511.9  FF 374.3  pads 0 +2
   u_window.g_output[7].u_slot1_gate  SS 494.7 to 508.1  FF 371.1  pads 0 +2
   means after the pads (estimate): 559.5 ps at SS, 378.2 ps at FF

Before the pads the slot registers spread from 494.6 ps to 580.5 ps at SS,
so ``u_window.g_output[7].slot0`` registers stood about 63 ps before the
mean, against signoff's 47.05 ps. After the pads, with the new pads' nets
not yet routed, the session read 512.5 ps to 580.5 ps, mean 555.9 ps.

FF session (23:58 onward):

.. code-block:: text

   start (clock route extracted)  setup +242.2 ps  hold -27.9 ps (TNS -2,204 ps)  50 slew pins
   slew drivers sized             one net, 92 loads, buffered: 0 slew pins
   hold repaired                  hold +10.0 ps; 894 endpoints (missing at the start, SRAM inputs) to 25 ps
   changed nets above 180 ps at FF: 4 sized, 4 still above (185.3 to 209.3 ps)
   nets routed again: 7844, kept with their wires: 75096

The FF session's route of the changed nets (``detailed_route_again``,
twelve threads) stopped twice with DRT-1231 at the start of the router's
third iteration, each time on one flop pin of ``u_scheduler`` (whether its
net was among the changed ones was not read), after pin access (2 min), iteration 0 (about 27 min) and
iteration 1 (about 27 min):

======= ============== =================== =================================================
attempt started        after iterations    stopped on
======= ============== =================== =================================================
1       about 00:09    10,361, then 737    u_scheduler.g_entry[3].widths_q[56] D
2       about 01:05    11,096, then 1,462  u_scheduler.g_lane[2].sreq_addr_q[11] SI
3       about 02:12    11,745, then 2,121  u_window.quarter_part_q[1453] SI, 5 min into iteration 2
======= ============== =================== =================================================

Each stop cost about an hour, as the route begins again from the round's
database with only that net's wires taken away (the remedy that signoff's
notes give for DRT-1231 on an ECO route). ``detailed_route_again`` makes
three attempts, so the third stop (about 03:14) ended the FF session with
``Error: eco_top.tcl, 196 detailed route: DRT-1231``, and ``top-eco``
failed. The round's route, the final check, the fill, the GDS and the
top's signoff of T26 did not run; the script's signoff step began on the
missing final database (gatesim reported ``there is no file ...
6_final.odb``) and the run was stopped at 03:20. T26 has no figure past the
FF session's repairs above, and T24 stays the last top that signoff
judged. The build keeps the ECO and the round's SS session
(``5_4_eco_mend_slow.odb``); a resumed run at the same scripts would meet
the same route again.

In the round's SS database the first two pins' nets (``desc_widths[56]``,
five pins, and ``net36527``, a hold buffer into the SI pin) had not changed
since the clock route and kept their wires; whether the FF session changed
them was not read. The first flop sits among hold buffers (HB4xp67) within
2 um.

What the run shows so far
-------------------------

- The port skew that failed T24 comes from the round's clock moves: on the
  clock route's extraction, before any pad, the slot registers of
  ``g_output[7]`` stood about 63 ps before the slot registers' mean at SS.
  With the pads of 312eab2 the SS session estimates every slot gate within
  24 ps of the mean at both corners; whether the routed pads hold that is
  not yet measured.
- The round's FF route met DRT-1231 in all three attempts, each time at
  the router's third iteration and on a different flop pin; in T24's
  round (one route of 3,320 nets) it had not. The route needs a remedy
  that holds for the whole route (for instance the pins' access settled
  before the first iteration, or the wires of every net near the failing
  pin taken away), not one net per attempt.
