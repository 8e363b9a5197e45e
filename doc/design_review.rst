Design review
=============

The plan was reviewed before design work against the requirements alone. Each
finding below has a failing case worked through the plan, the fix that is now in
YEADON-SSB plan or YEADON-SSB interface, and the test or run that covers it.
Bench runs are named as the testbench names them (``test=NAME``); runs of the
flow are named by their record in ``runs/``. A row whose cover is not yet in
place says so.

===== ======================================================= ======== =================================================== ==========================================
id    failing case                                            severity fix                                                 covered by
===== ======================================================= ======== =================================================== ==========================================
DR-1  W = 16 at 120 ns latency: entries freed in order after  high     entries freed out of order when the second beat     bench ``test=workload`` (reordering memory
      the queue write live 127.5 ns, 32 entries give 576              is registered; row state beside the completion      at the hidden latency, ``FIGURE
      cycles per subvolume and a late return idles the port           pointer; hidden latency stated (plan, Tracker       subvolume_cycles``); the 16-entry rate
                                                                      depth)                                              figure is not yet run (no parameter
                                                                                                                          override in the bench)
DR-2  replay on every subvolume takes 640 cycles; a           high     back-to-back subvolumes of a column need no         bench ``test=workload`` (back-to-back),
      checkpointed subvolume drains in about 16,400 cycles            replay; replay and checkpoint costs stated           ``test=replay`` and ``test=checkpoint``
                                                                      (interface, Timing of the frame)                    (costs against the interface)
DR-3  in streaming a beat waits hundreds of cycles, and slot  medium   latency defined on an idle lane set and a halo      bench ``test=latency``
      completion on the second beat moves the halo write to           plane; rows complete one at a time; lane skew       (``FIGURE halo_latency_cycles``)
      cycle 14 to 16                                                  bounded
DR-4  four halo planes cannot serve planes 28 to 31 of the    high     8 planes per column, 2 columns, 256 rows, 128-beat  bench ``test=replay`` (column switch and
      previous subvolume                                              replay                                              return, halo beats checked)
DR-5  divided clocks exist only inside the block; a reset     high     ``fab<k>_phase`` and ``ckpt_phase`` toggle outputs  bench reset runs (phase toggles on every
      release can shift the fabric's phase by one core cycle                                                              divided edge after each reset)
DR-6  core reset stops the divided clocks; synchronous-reset  high     core reset asserts every synchronizer; port valid   bench reset runs at minimum length from a
      flops keep random state and port controls are unknown           and ready gated after the last flop                 random start; four-state Icarus run
                                                                                                                          (not yet written)
DR-7  stale return after a memory reset lands on a reused tag high     fabric endpoint reset with ``rst_mem_n``; returns   Murphi ``lane_protocol``; bench
                                                                      on tags not outstanding dropped and counted         ``test=protocol`` (free-tag return)
DR-8  poison lost in the tracker, the halo store and the      high     poison per queue row, halo row and staged beat;     bench ``test=ecc`` (double error on a
      checkpoint                                                      ``ckpt_poison``                                     halo-plane beat of a checkpointed
                                                                                                                          subvolume, then a replay)
DR-9  memory reset in mid-subvolume overwrites the stored     high     halo written only in planes 24 to 31; column valid  bench ``test=reset_mem`` (reset before and
      planes; the open frame merges with the next                     bit; replay of an invalid column poisoned; aborted  within the halo planes, then a replay)
                                                                      frame closed with ``last`` and ``poison``
DR-10 a flop divider adds 100 to 140 ps to ``clk_mem``;       high     ICG dividers on ``clk_core`` and a matching enabled offset report per lane, both modes and
      matching it with fixed delay fails in shift mode                ICG on each lane's ``clk_core`` branch              corners (needs the clock tree: not yet run)
DR-11 four staging macros do not fit at the east end          medium   one staging macro beside the halo pair in columns   top floorplan check
                                                                      4 to 7
DR-12 SRAM hold buffers missing from the cell budgets         medium   macro clocks early on the register tree, masks      hold-buffer count and utilization in each
                                                                      tied, outline from the routed area                  level's run record (needs routing: not yet
                                                                                                                          run)
===== ======================================================= ======== =================================================== ==========================================
