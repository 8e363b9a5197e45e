What an ECO route costs, on a copy of L14's routed lane
=======================================================

The top's ECO routes only its changed nets, with every other net's wires
kept (``route_changed`` in ``eco_top.tcl``), yet each such route has taken
about as long as the top's whole first route: T22's ECO route of 5,830
changed nets 58 min against 66 min, T23's round of 1,105 nets 72 min. This
trial measures where the router's time goes when few nets change.

It ran on a copy of the routed lane of the release run of aa62a1c (L14,
``base/5_2_route.odb``), through ORFS's ``run`` target with
``NUM_CORES=3`` beside that release run, with a trial script that is not in
the tree (the steps of ``route_changed``): 12 gates resized to the next
drive (every 300th instance that is a two-input NAND, NOR, AND or OR of
drive 1 or 2), legalized with only those cells free, the wires of the 36
nets whose terms changed destroyed, a global route, the guides of the
20,622 unchanged nets put back, and ``detailed_route`` with ``-verbose 1``.
Afterwards each unchanged net's wire was compared with its wire before,
entry by entry (``dbWire`` opcodes and data).

Three trials ran: two with the unchanged nets' wires as they are (the
second after the first one's wire comparison was found to compare pointers,
not wires) and one with their wire type set to FIXED.

============================== ================ ===================== ==================
figure                         lane's own route trials, wires as      trial, unchanged
                               (release run)    they are (two runs)   nets' wires FIXED
============================== ================ ===================== ==================
threads                        12               3                     3
nets routed                    all              36                    36
pin access                     47 s (9:18 cpu)  272 to 276 s          276 s (13:46 cpu)
iteration 0                    95 s (16:51 cpu) 150 to 181 s          172 s (8:17 cpu)
                                                (7:10 to 8:41 cpu)
violations after iteration 0   7,447            156                   156
iteration 1                    97 s (15:48 cpu) 148 to 195 s          177 s (8:28 cpu)
                                                (7:06 to 9:16 cpu)
violations after iteration 1   1,099            0                     0
whole detailed route           342 s            541 to 664 s          641 s
unchanged nets whose wire      -                1 of 20,621           not compared
changed                                         (second run)
============================== ================ ===================== ==================

The unchanged nets keep their wires: 20,620 of 20,621 came back entry for
entry the same (one changed). Setting their wire type to FIXED
(``dbNet setWireType FIXED``) changed nothing that the router reported.
Even so, the router redoes pin access over the whole block, and each
iteration over the whole block costs about half of a full route's first
iteration, whether 36 nets or all of them are open; two iterations are the
least that a route with any violation after the first takes. On this
machine an ECO route of the top therefore costs most of a whole route
(about an hour on twelve threads), whatever it changes: the count of
routes, not their size, sets the top's ECO time. The release run of
aa62a1c tried to take one such route out of the mending round by making
the clock cells' changes in the ECO's own clock step; timed on their
placement estimate until that route, they read too slow, and that run's
ECO failed (``release_run_aa62a1c.rst``).
