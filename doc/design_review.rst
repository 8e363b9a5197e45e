Design review
=============

The plan was reviewed before design work against the requirements alone. Each
finding below has a failing case worked through the plan, the fix that is now in
YEADON-SSB plan or YEADON-SSB interface, and the test or run that covers it.
Bench runs are named as the testbench names them (``test=NAME``); flow runs by
their record in ``runs/``. A row whose cover is not yet in place says so.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - W = 16 at 120 ns latency: entries freed in order after the queue write live 127.5 ns, so 32 entries give 576 cycles per subvolume and a late return idles the port
     - high
     - entries freed out of order when the second beat is registered; row state beside the completion pointer; hidden latency stated (plan, Tracker depth)
     - bench ``test=workload`` (reordering memory at the hidden latency, ``FIGURE subvolume_cycles``); the rate at 16 entries is not run by the bench, which cannot override the parameter
   * - DR-2
     - a replay on every subvolume takes 640 cycles; a checkpointed subvolume drains in about 16,400 cycles
     - high
     - back-to-back subvolumes of a column need no replay; replay and checkpoint costs stated (interface, Timing of the frame)
     - bench ``test=workload`` (back-to-back), ``test=replay`` and ``test=checkpoint`` (costs against the interface)
   * - DR-3
     - in streaming a beat waits hundreds of cycles, and completion on the second beat moves the halo write to cycle 14 to 16
     - medium
     - latency defined on an idle lane set and a halo plane; rows complete one at a time; lane skew bounded
     - bench ``test=latency`` (``FIGURE halo_latency_cycles``)
   * - DR-4
     - four halo planes cannot serve planes 28 to 31 of the previous subvolume
     - high
     - 8 planes for each of 2 columns, 256 rows, 128-beat replay
     - bench ``test=replay`` (column switch and return, halo beats checked)
   * - DR-5
     - the divided clocks exist only inside the block, and a reset release can shift the fabric's phase by one core cycle
     - high
     - ``fab<k>_phase`` and ``ckpt_phase`` toggle outputs
     - bench reset runs (each phase output toggles on every divided edge after each reset)
   * - DR-6
     - a core reset stops the divided clocks; synchronous-reset flops keep random state and port controls are unknown
     - high
     - the core reset asserts every synchronizer; port valid and ready gated after the last flop
     - bench reset runs at minimum length from a random start; the four-state Icarus run is not yet in the repository
   * - DR-7
     - a stale return after a memory reset lands on a reused tag
     - high
     - fabric endpoint reset with ``rst_mem_n``; returns on tags not outstanding dropped and counted
     - Murphi ``lane_protocol`` and ``lane_pipeline`` (counterexample ``fabric keeps a beat``); bench ``test=protocol`` (free-tag return)
   * - DR-8
     - poison is lost in the tracker, the halo store and the checkpoint
     - high
     - poison per queue row, halo row and staged beat; ``ckpt_poison``
     - bench ``test=ecc`` (double error on a halo-plane beat of a checkpointed subvolume, then a replay)
   * - DR-9
     - a memory reset in mid-subvolume overwrites the stored planes, and the open frame merges with the next
     - high
     - halo written only in planes 24 to 31; column valid bit; a replay of an invalid column is poisoned; an aborted frame ends with ``last`` and ``poison``
     - bench ``test=reset_mem`` (reset before and within the halo planes, then a replay)
   * - DR-10
     - a flop divider adds 100 to 140 ps to ``clk_mem``, and matching it with fixed delay fails in shift mode
     - high
     - ICG dividers on ``clk_core`` and a matching enabled ICG on each lane's ``clk_core`` branch
     - offset report per lane in both modes and at both corners; needs the clock tree, not yet run
   * - DR-11
     - four staging macros do not fit at the east end
     - medium
     - one staging macro beside the halo pair in each of columns 4 to 7
     - top floorplan check
   * - DR-12
     - SRAM hold buffers are missing from the cell budgets
     - medium
     - macro clocks early on the register tree, write masks tied, outline from the routed cell area
     - hold-buffer count and utilization in each level's run record; needs routing, not yet run
