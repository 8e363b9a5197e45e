Route of the changed nets alone, on a copy of L11's routed lane
===============================================================

The routed ECOs route every signal net again (``route_again``), each
unchanged net on its own guides, because in runs L3 and L9 a route that kept
the unchanged nets' wires stopped with broken connectivity and a
segmentation fault. The top's ECO route of T19c took 6 h 36 min, longer than
its first route.

The trial ran on a copy of the release run's routed lane (L11,
``base/5_route.odb``, fillers removed) with the flow of 2dd319d, through ORFS's
``run`` target with ``NUM_CORES=3`` and ``CORNERS=fast``, reading the ECO's
own extraction of that database (``5_4_eco_routed.spef``). It repaired hold
at FF with the ECO's margin of 15 ps, legalized only the new cells, and then
destroyed the wires of the changed nets alone, routed globally, put back the
guides of the unchanged nets and ran ``detailed_route_again``. The script
was a trial file and is not in the tree.

================================ ==============================
figure                           trial
================================ ==============================
hold at FF before and after      -15.8 ps, +15.0 ps (extraction of the start)
changed nets                     1,343 of 21,355
global route                     5 s
detailed route                   517 s on three threads, 6 iterations
violations by iteration          882, then 17, 6, 6, 0
after the route (new extraction) setup +158.4 ps, hold +14.8 ps at FF
================================ ==============================

The lane's whole route in the release run (``5_2_route``) took 339 s on
twelve threads. No connectivity warning came, and ``detailed_route_again``
found every net routed. The trial's database was not taken through signoff,
so its routing, antenna and DRC checks were not run.

Why L3 and L9 failed was not found again here. One difference, from a
reading of the scripts and not from a test: the lane's first ECO session
extracts the database that it then writes, and ``extract_parasitics`` drops
the router's patches from the database that it reads, while the trial read
the routed database directly. The top's ECO extracts in a session of its
own, so its databases keep the patches. Since the commit that adds this record, the top's ECO
routes the changed nets alone (``route_changed`` in ``eco_top.tcl``); the
lane's ECO keeps ``route_again``, whose scripts are part of the signed-off
lane's inputs.
