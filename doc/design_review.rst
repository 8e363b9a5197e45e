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
     - bench ``test=workload`` (reordering memory at the hidden latency, ``FIGURE subvolume_cycles``); ``tests/tracker_rate`` rebuilds the same run at 16 entries, where the worst subvolume takes 1586 cycles against 541 at 48 (run R1)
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
     - bench reset runs at minimum length from a random start; four-state Icarus run (``make fourstate``), in which every control output is known after each reset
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
   * - R2-1
     - a lane has 32 requests outstanding and ``rst_core_n`` alone is pulsed; the lane's tracker is cleared but the fabric endpoint, reset only by ``rst_mem_n``, keeps its requests, and after release its old beats match the reissued tags and are written as new blocks without poison
     - high
     - each lane drives ``fab<k>_rst_n`` from a ``clk_mem`` flop of its memory-side reset, which the top asserts for ``rst_core_n`` as well as ``rst_mem_n``; it is low for at least 3 ``clk_mem`` cycles, the endpoint drops its requests while it is low, and the lane offers and accepts nothing meanwhile (interface, Fabric port of lane k)
     - bench ``test=reset_core``: a core reset with at least 32 requests outstanding at every port and a push waiting in the APB handshake (refused, as the memory side is still held), then CTRL and a push at once; every ``fab<k>_rst_n`` must fall and the endpoints end empty, and no old beat may reach the new frame; the fabric model drops its requests and offers nothing while ``fab<k>_rst_n`` is low and checks its low time, ``req_valid`` and ``rsp_ready`` at 0 meanwhile and ``rsp_ready`` rising with it, in every run; four-state run (each ``fab<k>_rst_n`` known after reset and 0 while the memory side is in reset, ``req_valid`` and ``rsp_ready`` 0 while it is low). On the RTL of e3b2cfb (``fab<k>_rst_n`` taken as ``rst_mem_n``) the run fails: each endpoint keeps 45 to 48 returns through the core reset, the restart reissues tags still outstanding there, and 256 beats of the restarted frame carry wrong data without poison
   * - R2-2
     - ``fab<k>_phase`` has 1.0 ns outside the block in a 1.882 ns period, so a route of 0.5 ns or 1.0 ns outside shows its toggle at core edge 1 or 2, both meeting timing, and the fabric's divider can align one core cycle off; ``ckpt_phase`` has four such alignments
     - high
     - each lane forwards ``clk_mem`` as ``fab_clk`` through one clock gate of the internal gates' cell at its south edge, on the leaf net of a fabric port register after the tree, and the top forwards ``clk_ckpt`` as ``ckpt_clk`` through a gate of its own; each is a generated clock on its port, while the port data is still budgeted from the mean internal clock arrival as the port limits count (plan, Clocks and modes)
     - open: the timing of the fabric and checkpoint port data against the forwarded clocks at both corners, to be run on a layout; RTL simulation cannot show it
   * - R2-3
     - ``rst_mem_n`` alone falls just before a ``clk_mem`` edge; the asynchronously asserted synchronizer output reaches the D inputs of synchronous-reset pointer flops inside their setup window, so a pointer is left half cleared while the ``clk_core`` compare, not in reset, reads unwritten rows; a core reset drops ``sten_valid`` in mid-cycle; neither STA nor the crossing check times that arc
     - high
     - every pin sampled as data on ``clk_core`` (``presetn`` on ``pclk``), release registers on each domain's own clock, no asynchronous clear after the first stage; the divider stops only once the divided resets are asserted; internal resets timed as data at both levels, only the pin to the first stage bounded by ``set_max_delay`` (plan, Resets); the lane uses both reset pins only as synchronous inputs and has no asynchronous clear (plan, Memory-side reset in the lane)
     - bench reset sweeps in ``test=reset_core``, ``test=reset_mem`` and ``test=reset_ckpt``: each pin alone, in each ``clk_core`` cycle of a ``clk_ckpt`` period and early, mid and late in the cycle, 3 to 6 cycles long, in mid-traffic; the edge at which each domain's gates close and open again is checked against plan, Resets; RTL simulation shows no metastability or setup on these arcs, which the timing runs cover (``signoff run --early`` with the reset path reports); four-state run at the minimum lengths; assertion ``gates_closed_while_stopped`` under every bench run. On the RTL of e3b2cfb the sweeps fail: ``sten_valid`` and the phase outputs fall in mid-cycle
   * - R2-4
     - a memory-side reset cuts a subvolume of column A before plane 24, or drops one that was prefetched; the valid bit, cleared only by the write of plane 24, still marks the halo of the subvolume before it, so the next replay of A sends planes from 32 planes back as clean data
     - high
     - the scheduler clears the valid bit of the open frame's column and of every dropped descriptor's column while the reset is seen in the core, before any frame can start; the replay is then poisoned and sets REPLAY_INVALID (interface, Frames and descriptors)
     - bench ``test=reset_mem``: both halos valid, then a cut at plane 10 alone, a cut with B and a replay retry in the table, and a prefetched subvolume dropped before its first beat; STATUS halo bits and a replay of each invalid column (128 poisoned beats, REPLAY_INVALID) are checked; reference model self-test ``test_abort_clears_halo``. On the RTL of e3b2cfb the run fails: column 0 stays valid after the cut at plane 10 and its replay is clean
   * - R2-5
     - a core reset in mid-frame clears the window's beat count, so the promised end beat is never sent and the engine, which is not reset, counts the next frame's beats into the open one
     - high
     - after every core reset the window loads one end beat (``last`` and ``poison`` set, zero data, column 0) in its first cycle out of reset, from a flag that is the reset delayed by one cycle; the engine discards it when no frame is open (interface, End beats after a reset)
     - every bench run expects the end beat after the power-up reset; ``test=reset_core`` cuts a frame at beat 200 with ``sten_ready`` low, so the end beat must wait unchanged, and every core reset of its sweep checks that the beat is offered on sample 6 to 8 after the pin; reference model self-test ``test_core_reset_end_beat``. On the RTL of e3b2cfb ``test=workload`` and ``test=reset_core`` fail: no end beat is sent
   * - R2-6
     - written bits are cleared only when a slot is allocated again, so a completion pointer bounded by the written bits alone runs past the allocation point into rows of the previous lap, once all 64 slots are allocated and written while the line port stalls or once the lane idles after 64 requests, and old blocks are decoded as new ones without poison
     - high
     - none in the RTL: the completion pointer already stopped at the allocation boundary, twice the slot pointer with lap bits; the stop, full and empty, and the single read of every row are now stated (plan, Prefetch queue and completion)
     - bench ``test=backpressure``: a lane idle after its first 64 requests, then the stencil port held until every lane has taken at least 64 requests and all returns are written, released 400 cycles later; each line is checked against its own data; ``test=checkpoint`` stalls every lane at the stop with a written bit of the previous lap beyond it; assertions ``complete_within_boundary`` (``ssb_row_state``) and ``row_read_once`` (``ssb_lane``) in every bench run, none fired; with the stop taken out of the RTL both assertions fire in ``test=workload`` and ``test=checkpoint``; Murphi ``lane_pipeline`` with ``ALLOCATION_BOUND``. The run also passes on the RTL of e3b2cfb

Review of the forwarded clocks
------------------------------

Review R2-2 asked for ``fab<k>_clk`` and ``ckpt_clk``. The change that builds
them was reviewed against YEADON-SSB plan (Clocks and modes, Resets) and
YEADON-SSB interface (Conventions). We read its RTL, constraints, flow scripts
and testbench, and ran the four-state run (``make fourstate``, 92 passed) and
the bench runs named below. No layout or timing run was made.

In these points the built forwards follow the specification:

- Each lane gates ``clk_mem`` once more at its south edge. After the tree, the
  flow moves that gate's clock pin onto the leaf net of the nearest ungated
  fabric port register. The top moves its ``ckpt_clk`` gate onto the leaf of
  the nearest checkpoint port register in the same way.
- Both forward gates use ``ICGx1_ASAP7_75t_L``, the cell of the divider and
  lane gates.
- A core reset stops both forwards, because each gate is fed by its divided
  clock, which stands while the divider is held. A memory or checkpoint reset
  alone leaves them running, as it leaves ``clk_mem`` and ``clk_ckpt``
  running.
- In shift, ``scan_en`` holds the lane gate open and ``test_mode`` holds the
  top gate open.
- Each forward is a generated clock on its output port, with master ``clk_mem``
  or ``clk_ckpt`` and division by 1. In the lane the source is the gate's clock
  pin. At the top it is the lane's ``clk_mem`` pin for ``fab<k>_clk`` and the
  gate's clock pin for ``ckpt_clk``.

The bench runs used a Verilator build of the testbench, with faults switched
into copies of the lane and top RTL by a plusarg. A copy of the testbench
could also switch off the tracker's forward checks. These copies are not in
the repository. The build used the kit's RAM model with its OR on writes removed.
With no fault switched in, all twelve bench runs pass (``subvolume_cycles``
544, ``halo_latency_cycles`` 12, ``replay_cycles`` 641, ``checkpoint_cycles``
4096).

.. list-table::
   :header-rows: 1
   :widths: 8 50 8 34

   * - id
     - finding
     - severity
     - what is needed
   * - R2-2.1
     - The plan asks that the fabric and checkpoint data be timed from the forwarded clock pins. The change still budgets the data from the mean register arrival of ``clk_mem`` and ``clk_ckpt``. Nothing in either mode bounds the arrival of ``fab<k>_clk`` or ``ckpt_clk`` at its pin against that data. The flows print the forward gate's clock arrival against the port register mean, with no limit. Each forward passes a register leaf, its own gate and the port buffer, so it leaves the pin later than the clock that launches the data, at every corner. The figure quoted with the change is about 57 ps at SS in a lane, and no run record holds it. The outputs have a minimum delay of 0, so their data can change up to that offset before the forwarded edge that must still capture the old value. The fabric's hold is short by that offset. The far side launches its inputs on the forward, which comes later than the 1.0 ns and 1.5 ns budgets assume by the offset plus the forward's flight across the die, so its setup is short by that much.
     - high
     - The specification must give the window of each forwarded edge against its port data at the pins, at both corners, and split the outside budgets with it. A check must fail outside that window in both modes and at both corners. The locked fabric and checkpoint port entries count from the mean arrival, while sign-off can also time a forwarded clock's data from its pin. Which of the two the limits take must be decided in the specification.
   * - R2-2.2
     - YEADON-SSB integration (Forwarded clocks) says that each forward passes a gate matched to the internal ones, "so its delay tracks the clocks of the registers". The built gate is of the same cell, but it is in series, behind the divider's gate, the clock tree and a register leaf. The forward therefore passes two gates where the port registers pass one. The gate delay adds to the register clock and does not track it. The plan's wording (a gate matched to lane ``k``'s pair) describes a different structure.
     - medium
     - The plan, the interface and the integration notes should describe the gate as it is built, with the offset that it gives. That offset goes into the window of R2-2.1.
   * - R2-2.3
     - The lane has no ``test_mode`` pin, so its forward gate takes ``scan_en`` as test enable. Its enable flop is on a ``clk_mem`` chain. In capture (``test_mode`` 1, ``scan_en`` 0) ``clk_mem`` runs, but the first ``fab<k>_clk`` pulse after shift depends on the bit shifted into that flop. ``ckpt_clk`` is held open by ``test_mode`` throughout. No bench run raises ``scan_en``. The bench's ``test_mode`` check passes through the functional enable, so the lane gate's test enable is never exercised.
     - low
     - The interface should state how the forwards behave in capture. The scan shift simulation should watch ``fab<k>_clk`` and ``ckpt_clk`` with ``scan_en`` high.
   * - R2-2.4
     - The forward enable flops have no reset. In silicon the first divided edge after power-up can be withheld, but the gate's latch prevents a short pulse. In four-state simulation a first pulse is unknown if the divided clock is clean before the flop's first edge. The four-state run does not connect or check ``fab<k>_clk`` and ``ckpt_clk``. A probe added to a copy of its testbench found ``fab0_clk``, ``fab7_clk`` and ``ckpt_clk`` unknown until 8.940 ns. Lane 0's ``clk_mem`` and ``clk_ckpt`` became known at the same instant. After that the three forwards stayed known, with 199 and 99 rising edges to the end of the run.
     - low
     - The four-state run should require the forwarded clocks to be known after reset. The interface should state the power-up behaviour.
   * - R2-2.5
     - After every ``clk_core`` edge the clock tracker checks the following. Each forward rises only on that edge, and exactly on the edges that its phase output marks as divided. It rises every 2 or 4 edges. It does not rise while the core reset holds the divider, and it follows ``clk_core`` under ``test_mode``. Every ``ckpt_clk`` edge must also be a ``fab<k>_clk`` edge of every lane. The change holds no run in which these checks fail. In the review runs each fault was caught, as follows. A lane forward one core cycle late fails ``test=latency`` from 83.3 ns ("fab<k>_clk rose on a clk_core edge that fab<k>_phase does not mark as divided" from 84.2 ns). A lane forward of ``clk_core`` fails ``test=latency`` at 78.6 ns ("rose 1 clk_core edges after its last edge, not 2"). A ``ckpt_clk`` that forwards ``clk_mem`` fails ``test=latency`` at 82.4 ns ("rose 2 clk_core edges after its last edge, not 4"). A lane forward that switches to ``clk_core`` while the lane's core reset pin is low passes ``test=latency``. It fails ``test=reset_core`` at 1174.9 ns, and from 1178.7 ns with "runs while rst_core_n holds the divider". The fabric and NoC models do not catch a late forward by themselves. With the tracker's forward checks switched off, the late forward passes ``test=latency`` and ``test=reset_core``. It fails ``test=workload`` only on the 544-cycle bound (545 cycles).
     - low
     - The project's rule asks that a new check be seen to fail once. These four faults, or equivalent ones, should be kept as runs in the repository, as ``make assertions`` does for the RTL assertions.
   * - R2-2.6
     - The lane's timing views leave out ``fab_clk``. The constraints give the reason: with the generated clock present, ``write_timing_model`` relates the pin to itself and drops its arc from ``clk_mem``. At the top, ``fab<k>_clk`` is therefore timed through the lane Liberty's arc from ``clk_mem`` to ``fab_clk``, and no view built with the change shows that arc. The top's views read the forwarded clocks with no such exception. By the same note, the top's Liberty would then lose the arcs to ``fab<k>_clk`` and ``ckpt_clk`` from ``clk_core``.
     - medium
     - Both levels' views should be built with the change and their arcs read. The integration notes should say how the chip times the forwarded clocks.
   * - R2-2.7
     - YEADON-SSB integration was not updated. Forwarded clocks and Port budgets still say that the port data is timed against the forwards, which it is not, and that the outputs are being added. The hand-off paragraph does not mention the new clock outputs in the top's Liberty. Open items still lists ``forwarded_clocks`` as specified and not built.
     - medium
     - The integration notes should be brought into line with the change and with R2-2.1.
   * - R2-2.8
     - The change comes with no layout or timing run of either level, and ``runs/`` has no record of one. None of the following has been seen to run: the tap moves after the tree, the generated clocks after the tree, and sign-off's port and constraint checks on the new clock outputs. The ``fab*`` and ``ckpt_*`` port entries now also match ``fab<k>_clk`` and ``ckpt_clk``, which carry no port delay.
     - medium
     - The lane and the top should be taken through the tree with the change, with ``signoff run --early`` on both levels. A run record should give each forward's arrival against its port registers at both corners.

All eight findings are open. R2-2 stays open with them, and so does
``forwarded_clocks`` in ``signoff/pending``.
