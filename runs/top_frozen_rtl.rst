T4: top on the frozen RTL, tree and per-corner repair
=====================================================

The top on the RTL of de9869a with the tree of run T3b, from synthesis to
global routing, made with ``make -o lane-abstract top-grt NUM_CORES=8
LANE_ABSTRACT=build/flow/ssb_lane/views_cts LANE_GDS=``. The lanes are read
as the views of run L3 after its tree (``make lane-views-cts``, estimated
wires), and the SRAM views are typical only, so every figure is an
estimate.

Tree
----

From ``clock_arrivals.rpt`` of the tree step (slow corner):

=============================================== ============ ============
item                                            T3 tree      T4 tree
=============================================== ============ ============
top ``clk_core`` registers, mean arrival        622 ps       639.8 ps
lane ``clk_mem`` registers after ``clk_core``   66 ps        19.8 to 20.0 ps
lane ``clk_core`` pins                          408 to 431   349 to 355 ps
SRAM clock ahead of its registers               -55 to +10   -65 to +61 ps
=============================================== ============ ============

The crossing offset at the lanes is now well inside 60 ps. The top's
insertion is 640 ps against 600 ps, and the SRAM leads still spread, so
both stay open.

Repair after the tree
---------------------

The repair now runs one corner a session (``repair_corner.tcl``): setup and
hold at SS, then hold alone at FF, so the divided clocks are no longer
timed with the other corner's latency.

::

   slow:  final setup WNS -54.3 ps, TNS -15.5 ns (u_halo_store.g_bank[0].u_ram.u_ram/addr_i)
   slow:  [INFO RSZ-0032] Inserted 2309 hold buffers.
   fast:  [INFO RSZ-0032] Inserted 7645 hold buffers.

Hold closed at both corners in the flow, to the 10 ps margin, but with
about 10,000 hold buffers, most of them at the fast corner on lane inputs
(``u_lane_5/width_data[89]`` was the last). The worst setup paths end on
the halo SRAMs' address and enable pins, which the early SRAM clock costs.

Global route
------------

Global routing took 10 minutes and ended without overflow (1,339,636 um of
wire, 18.2% of the resources). The repair at global route is off at the top
(``SKIP_INCREMENTAL_REPAIR``). The judge, which reads the flow's
two-corner session, refused detailed routing:

::

   global route: setup WNS -252.8 ps, TNS -38344.7 ps, hold WNS -95.5 ps

The two-corner session times the divided clocks with the other corner's
latency, which made about 290 ps of T3's hold miss false (run T3b), so
these figures overstate the misses. Timing one corner a session at global
route, and a judge that reads those figures, come next.

Not run
-------

- No figure here was timed one corner a session after global routing.
- The detailed route, GDS and signoff run of the top were not started.
- The lanes are the views of L3 after its tree, with estimated wires, not
  the routed lane's views.
