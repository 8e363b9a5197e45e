L3 signoff: the first whole signoff run of the lane
===================================================

``signoff run signoff/ssb_lane.toml -j 6 --out build/signoff/ssb_lane`` on
the GDS of run L3 (flow settings of fbe9c8c, RTL of 0ecb117 for the lane),
signoff 1.6d. It ran 53 minutes.

::

   SIGNOFF FAIL ssb_lane (not signed off): 18 passed; failed: gatesim, structure,
   crossings, routing, power, ir, slack, clocks, electrical, record; not
   applicable: frozen, antenna, rebuilt, levels, goals, faults

Passed: lock, placement, grid, size, design, parasitics, corners, macros,
lvs, equiv, exceptions, constrained, sdc, coverage, bench, drc, rtl and
mutants. The kit's DRC deck found nothing in the GDS, and LVS traced every
pin to its net (ASAP7 has no device extraction).

Failures
--------

=========== ===========================================================================
check       first lines of the report
=========== ===========================================================================
structure   64 constant outputs not listed: ``line_data[0]``, ``line_data[100]`` and more
crossings   6,512 crossings with no entry: ``rst_mem_n`` (clk_mem) to ``core_reset`` (clk_core) and others
slack       setup func SS -74.8 ps (``scan_en`` to ``u_ecc_check.ecc_q[26]/SE``), 486 endpoints;
            hold func SS -115.4 ps (``u_normalizer.value_q[155]/QN`` to ``u_aligner.head_q[250]/SI``), 293 endpoints
clocks      port skew clk_core SS 167 ps against 47 ps, ``u_aligner.head_q[136]`` at 457 ps, mean 290 ps; 256 of 1,831 port registers over
electrical  slew: 76 pins over at SS, worst ``u_ecc_check.u_syndrome_gate.u_icg/SE`` 424 ps against 320 ps
routing     one short on M4 between ``u_queue_ram.u_macro_2`` and ``u_ecc_check.write_data[141]``
gatesim     0 of 24: from a random start the top's ``gates_closed_while_stopped`` assertion (``ssb_clock_unit.sv``) fails in every run
power, ir   the workload fails on the final netlist: ``scan_out is not held low``
record      ``runs/signoff.csv`` has no row for the lane
=========== ===========================================================================

Causes and fixes
----------------

- Structure: the low eight fraction bits of every decoded value are zero by
  the data format (W is at most 16). They are now listed under
  ``[[allow]]`` with that reason.
- Crossings: the top makes ``clk_mem`` from ``clk_core`` by a clock gate, so
  the lane's two clock ports keep a fixed phase. The configuration now says
  so (``related_clocks``). A run of these two checks alone on the same GDS
  (``--only structure,crossings``) passed both, 7 of 7 and 2 of 2.
- Slack, clocks and electrical have one cause: the repair at global route
  was left out (GRT-0229, run L3), so the gated trees whose gate drives a
  long wire to its root buffer kept slews up to 424 ps and arrive up to
  200 ps late. The aligner's ``head`` tree is the worst. Sizing those gates
  or placing each root buffer beside its gate, and a setup and hold ECO on
  the routed database, are the next work.
- Power and IR: the bench checks that ``scan_out`` is low, which the
  interface promises for the RTL only. In the final netlist the chains are
  stitched and ``scan_out`` follows the last flop of each chain. Either the
  flow gates each chain end with ``scan_en`` and the interface promises the
  low output for both forms, or the bench limits the check to the RTL.
  Neither was done in this pass.
- Gatesim: the assertion is in the top's clock unit, which the lane's bench
  builds in RTL around the lane. It fails from a random start before the
  reset has acted, so the assertion needs to wait for reset. Not yet
  changed.
- Record: the first run with ``--record`` is still to come.

Not run
-------

The whole run was not repeated after the two configuration entries, so
the verdict above is the one on record.
