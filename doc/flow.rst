Flow notes
==========

Both levels are built with OpenROAD-flow-scripts on the ASAP7 platform. The
lane is built first, and the top is built on the lane's routed views.

Stages
------

Each stage has its own target: ``lane-synth``, ``lane-floorplan``,
``lane-place``, ``lane-cts``, ``lane-grt``, ``lane-route``, ``lane-final``,
``lane-eco`` and ``lane-views`` for the lane, and the same up to ``top-final``
and ``top-eco`` for the top. The stages of the top from the clock tree on
need the lane's routed views (``LANE_ABSTRACT=build/flow/ssb_lane/views_final``).

- After the tree, timing is repaired in one session a corner, because with
  both corners loaded the timer gives the divided clocks the slow corner's
  latency up to their gates at the fast corner too. Hold repair there keeps
  setup slack above 100 ps at SS and 450 ps at FF, since the fast session
  sees only the fast corner's setup (``runs/top_T21.rst``).
- ``lane-grt`` and ``top-grt`` refuse to go on to detailed routing when the
  global route reads below -30 ps of setup or -5 ps of hold
  (``GRT_JUDGE=report`` goes on all the same). The lane's judge reads the
  slack written after its clock balance on the global route. The top's judge
  routes the balanced database again in two sessions side by side, one a
  corner (``judge_corner.tcl``), and writes each corner's worst paths and
  clock arrivals (the top's registers against the lanes') to
  ``5_1_grt_slow.rpt`` and ``5_1_grt_fast.rpt``.
- ``lane-eco`` and ``top-eco`` are the routed ECOs, one corner a session, in
  the flow variant ``eco``: the routed database is extracted, the top's clock
  taps are measured at SS and FF and balanced, slew, setup and hold are
  repaired, and the design is routed again. In the lane every signal net is
  routed again, each unchanged net on its own guides. In the top only the
  changed nets are, and every other net keeps its wires. The lane's ECO
  judges each new route again at SS and FF, up to three rounds. The top's
  ECO judges its route at SS and FF, then mends what it finds in one round
  (``eco_mend.tcl``): at SS the drivers of register clock nets whose pins
  read above 55 ps are sized up, and a leaf that the largest buffer cannot
  take gets a buffer for its late pins; a clock cell whose current would
  drop its supply rail by more than 1.5 mV over its distance from the rail's
  feeds (M2 to M5 vias) is moved onto its nearest feed; the clock nets that
  these change are routed again and the top is extracted again, so that the
  repairs that follow see the clock's new wires; then slew, setup and hold
  are repaired with margins of 15 ps (setup) and 25 ps (hold); at FF slew
  and hold, to 10 ps, and to 25 ps at the endpoints that miss hold at the
  start of that session and at the SRAM inputs below 25 ps, each hold
  buffer only where 150 ps of fast setup slack remains; a net changed in
  the round whose slew at FF is above 180 ps has its driver sized up (no
  session judges at SS what the FF session changes), and hold is repaired
  once more. The nets changed after the clock route are routed again and
  the result is judged once more (step ``final``) before the fill. The
  top's ECO skips a session whose result exists.
- ``CLOCK_NET_RULE=wide`` gives the top's upper clock nets wide wires with
  square-pad vias in place of double spacing (``runs/top_clock_T11.rst``).

Release run
-----------

``make signoff`` empties the build folder, takes the lane to GDS and writes
its views (``make lane-views``), takes the top to GDS on those views and
through its routed ECO (``make top-eco``), runs ``signoff run`` at both levels
and then the own checks (``make own-checks``). ``NUM_CORES`` (default 8) pins
the flow's threads and ``SIGNOFF_CORES`` (default 6) those of signoff;
``TOP_SIGNOFF_CORES`` (default ``SIGNOFF_CORES``) sets the top's signoff
apart, since it runs alone once both flows have ended, while the lane's
signoff runs beside the top's flow.

``make signoff RESUME=1`` continues a release run that a session's end
stopped. Five parts of the build are kept, each only while the content of
its inputs matches the hash taken when it was built:

==================== ========================================================
part                 inputs
==================== ========================================================
lane, to detailed    the RTL that ``rtl/ssb_lane.f`` lists, the lane's
route                constraints and settings, the common flow
lane ECO and views   the lane's ECO scripts, and the part above
top, to detailed     all RTL, the top's constraints and settings, the common
route                flow, and the lane's ECO
top ECO              the top's ECO scripts, and the part above
top mending round    ``eco_mend.tcl``, and the part above; a change redoes
                     the round, the final check and the fill
==================== ========================================================

Kept files are given one date, so that make takes them as current. The
lane's views are kept only once ``lane-views`` has passed for those inputs,
because ``make lane-views`` runs every session of the lane's ECO again. A
stage that was cut off is run again from its start (for the top's detailed
route, about three and a half hours on eight threads).

Hand-off views
--------------

``make handoff`` writes into ``build/handoff`` what the level above receives:
both levels' GDS and netlists, the lane's LEF, Liberty and SPEF of both levels
at SS, FF and TT (one session a corner, Liberty from an SDC without a driving
cell), and each mode's SDC. Its ``MANIFEST`` gives every view's hash and the
hash of the database it came from, and the target fails on a missing view or
one from another run's database. ``make handoff-readback`` reads the views
back (the lane's LEF pins against its GDS labels, the top's Liberty and its
flat netlist at each corner). The top's Liberty has no arcs on the fabric and
checkpoint ports, which are timed against the generated clocks clk_mem and
clk_ckpt (2,377 inputs and 575 outputs on run T13), so those ports must be
timed from the netlist and SPEF.

Own checks
----------

``make own-checks`` runs the project's own checks (flat timing, clock skew,
insertion delay, crossing offset, utilization and outlines, SLVT share, scan
flush) on the final results of both levels, and ``make own-tests`` shows each
of them failing on a bad input. They stand beside ``signoff``, which judges
every check of its own, because they measure through the hierarchy, where the
top sees each lane only as an abstract.
