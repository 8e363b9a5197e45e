T4p: top placement on the RTL changes before freeze
====================================================

Run T3 named three RTL causes of its misses. This run places the top on the
RTL of de9869a with the same flow and the same lane abstract as T3 (the lane
after its tree, ``4_cts``, stock tree), made with
``make -o lane-abstract top-place top-report NUM_CORES=4
TOP_WORK=build/flow/top_rtl LANE_GDS=``. All figures rest on that abstract
and on the typical-only SRAM views, so they are estimates.

Changes
-------

- ``sten_ready``: the window works out its next state twice, once for a full
  output register and once for a free one, and ``port_free`` picks one at the
  last gate. The two cases are kept apart by ``keep``. The halo store
  registers the row of its last read and looks its poison up after the edge,
  which takes the 256:1 poison select off the same path.
- Checkpoint write gate: the enable comes from flops only
  (``stage_armed``, ``room_q``, the flush and the memory abort). It opens in
  every cycle in which a quarter can be taken, which covers every write.
- Memory reset: each lane's ``rst_mem_n`` comes from its own release flop,
  ``u_clock_unit.g_lane_reset[k].release_q``, fed from the synchronizer's
  second stage like the original, so all nine release on the same edge.
  Eight copies survive synthesis.

A Yosys equivalence run of the old window against the new one proved all
15,167 points (flops, outputs and clock gate enables). It was run outside
the repository and is not part of CI.

Results
-------

From ``placed_summary.rpt``:

======================== ============= =============
item                     T3 placed     T4p placed
======================== ============= =============
setup WNS (SS)           -116.0 ps     -11.9 ps
setup TNS (SS)                         -73.0 ps
failing endpoints                      14
setup WNS (FF)                         +147.5 ps
cells                                  43,104
cell area                              6,375.8 um2
utilization                            61.2%
SLVT share                             2.8%
======================== ============= =============

The worst groups:

::

   -11.9  72   9  sten_ready -> halo macro addr_in
   -11.8  10  10  sten_ready -> halo macro ce_in
   -10.0   6  16  u_core_reset.stage_q -> u_lane_7/sreq_ready -> scheduler pointer_q
    +11.7  6   8  sten_ready -> stencil data gate ENA

The checkpoint write gate enable has +574 ps and the fabric valid, ready,
phase and reset outputs +335 to +508 ps. Placed WNS is within the -47 ps of
the specification.

Not checked, and at risk
------------------------

- The clock tree, routing and hold were not run on this RTL.
- The eight reset copies were placed 218 to 395 um into the die, above the
  lane row, not beside their lanes. Their slack is positive when placed,
  but the flow still has to put each one by its lane.
- The stencil data gate enable has +11.7 ps placed and will lose its own
  subtree depth after the tree. The halo macro pins (-11.9 ps) will lose the
  early SRAM clock.
- The write gate assertion (the enable covers every write) is written for
  simulation, but the bench builds Verilator without assertions, so it is
  not checked by any run.
