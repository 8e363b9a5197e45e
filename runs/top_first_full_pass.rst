T3: top first full pass
=======================

The first run of the top from synthesis on, on the RTL of 0ecb117, made with
``make top-place NUM_CORES=6`` and then the ORFS stages ``do-cts`` and
``do-grt``. It was meant to reach GDS and a whole signoff run, and stopped at
global routing, where timing was far from met. The routed lane was not ready,
so the lanes are read as an abstract of the lane after its clock tree (stage
``4_cts``, stock tree, no timing repair), written by the lane flow from the
lane RTL as it stood before its last change in 0ecb117, with the same ports.
The abstract has no layout. Every figure here rests on that abstract and on the
typical-only SRAM views, so all are estimates.

Scan chains
-----------

The stitcher now ends its clock trace at a gate named in ``SCAN_CLOCK_GATES``
and gives that gate's clock its own chains. The top core gate starts
``clk_core``, the memory gate ``clk_mem`` and the checkpoint gate
``clk_ckpt``. The placed top has 9,142 ``clk_core`` flops on chains 98 to 125
(326 or 327 each), 303 ``clk_ckpt`` flops on chains 126 and 127 and 79
``pclk`` flops on chains 96 and 97. The top's floorplan check passes all 23
rules, the chain rule included, which failed on T2. The lane's chain report
is the same byte for byte with the old and the new stitcher.

Both SDCs now give every scan port the clock of its chain (``clk_mem`` for
lane chains 12k+6 to 12k+11, ``clk_ckpt`` for 126 and 127), with a third of
that clock's period in the functional mode.

Window select flops
-------------------

The placed netlist keeps eight ``live_select_q`` and eight ``halo_select_q``
flops in ``u_window``, one of each per lane column, with 193 and 257 to 321
loads each. The ``keep`` on their generate block holds them apart.

Clock tree: cause and fix
-------------------------

The first tree was the tree builder's own, on the lanes' and SRAMs' clock
pins as they came from placement. It reported the lane gates and the top
gates as the sinks of one macro tree and balanced them against the insertion
delay behind each gate:

::

   [INFO CTS-0011]  Clock net "clk_core" for macros has 19 sinks.
   delaybuf_145_clk_core .. delaybuf_155_clk_core   12 buffers ahead of a lane gate
   u_clock_unit.u_top_core_gate.u_icg/GCLK (ICGx1)  122 ps, slew 224 ps

The result broke every clock target at once:

- the top's ``clk_core`` registers were reached at 824 ps,
- each lane's ``clk_mem`` pin came 342 to 433 ps after its ``clk_core`` pin,
  because the two gates of a pair sat on different delay chains,
- the SRAM clock pins, hung on the nearest register net, came up to 1.4 ns
  after their registers.

With the lanes taken off, the second tree put the ``clk_ckpt`` gate 707 ps
behind the core gate, which made the checkpoint write gate's enable miss by
519 ps.

The flow now builds the tree in three parts:

- ``pre_cts.tcl`` takes the SRAM clock pins, the 16 lane gates and the
  memory and checkpoint gates off the ``clk_core`` net, so the tree builder
  sees only the core gate and the clock unit's registers at the root. The
  three top gates are ICGx4, the lane pairs stay ICGx1.
- ``post_cts.tcl`` runs a trunk of BUFx12 from a buffer beside the clock
  unit to the middle of each half of the lane row and from there to a tap
  above each lane, which drives both gates of the lane. The memory and
  checkpoint gates get their own taps on the core gate's net. Delay chains
  of BUFx2 ahead of the taps bring each lane's registers (pin arrival plus
  the insertion delay that the lane views give) and the ``clk_ckpt``
  registers to the mean arrival of the top's ``clk_core`` registers, and the
  top's few ``clk_mem`` registers to the lanes' ``clk_mem`` registers, from
  which the fabric port budgets count.
- Each SRAM gets a BUFx4 beside its clock pin, fed from the tree net of its
  clock whose arrival and distance best fit a pin 50 ps ahead of the
  registers.

The clock figures after each tree (slow corner, estimated parasitics, from
``clock_arrivals.rpt`` of the tree step). The second tree had the lanes on a
chained trunk and the three top gates still on the tree builder's root:

=============================================== ============ ============ ==========
item                                            stock tree   second tree  T3 tree
=============================================== ============ ============ ==========
top ``clk_core`` registers, mean arrival        824 ps       643 ps       622 ps
lane ``clk_core`` pins                          513 to 589   390 to 467   408 to 431
lane ``clk_mem`` pin after ``clk_core`` pin     342 to 433   44 ps        44 ps
lane registers after top registers              -9 (mean)    7 to 84      45 to 68
``clk_ckpt`` gate output after core gate                     707 ps       0 (one net)
``clk_ckpt`` registers after ``clk_core``                    493 ps       +4 ps
SRAM clock ahead of its registers               -1,402 to 22 -136 to 3    -55 to +10
=============================================== ============ ============ ==========

Lane registers are counted as the lane pin plus the midpoint of the lane
view's clock tree paths, 259 ps for ``clk_core`` and 281 ps for ``clk_mem``.
The lanes come 45 to 68 ps after the top, because the trunk and the ICGx1
lane gates alone take longer than the top's tree, so no lane needed a delay
chain. The memory gate took 24 buffers and the checkpoint gate 7.

Three misses remain in the tree:

- Inside a lane ``clk_mem`` comes 44 ps after ``clk_core`` at the pins and
  another 22 ps in the lane, 66 ps in all against the 60 ps crossing offset.
  The ICGx1 gates of a pair see different loads (6 fF on ``clk_core``, 14 fF
  on ``clk_mem`` in the abstract), so one cell kind is not enough to match
  them. A larger gate, or equal pin loads from the lane, is the next step.
- The top's ``clk_core`` insertion is 622 ps against the specification's
  600 ps. Two gate levels (the top core gate and the functional gates below
  it) and a tree over the whole 568 um die take most of it.
- The SRAM clock pins come up to 55 ps after their registers instead of 50 ps
  ahead. The choice of net favours the nearest tree net over an earlier one.

Timing after the tree
---------------------

Repair after the tree was left out (``TOP_CTS_REPAIR=0``) in this pass.
With it, setup repair ran ten minutes on clock gate enables it could not mend
and hold repair started on 9,714 endpoints, which the time for this pass did
not allow. The figures before repair, slow corner unless named, from
``report_placed.tcl`` on ``4_cts``:

======================== ==============
item                     T3 after tree
======================== ==============
setup WNS                -262.9 ps
setup TNS                -61.7 ns
failing endpoints        770
setup WNS fast           +45.3 ps
hold WNS slow / fast     -327.3 / -376.9 ps
cells (no taps)          44,915
cell area                6,711 um2
utilization              61.4%
SLVT share               3.2%
======================== ==============

The worst groups:

::

   -262.9   1  13  u_window.g_buffer[*].count_q[*] -> u_ckpt_stage.u_write_gate.u_icg/ENA
   -235.3   1   9  u_clock_unit.u_mem_reset.stage_q[*] -> fab0_req_valid
   -233.0   8   9  sten_ready -> u_window.g_output[*].u_data_gate.u_icg/ENA
   -223.9   1   9  u_clock_unit.u_mem_reset.stage_q[*] -> fab0_rsp_ready

- Clock gate enables: a functional gate is clocked ahead of its registers by
  the depth of its own subtree, so its enable loses that much of the cycle.
  ``sten_ready`` has only 591 ps left after its 350 ps input budget and
  reaches eight data gates. The enables need a register stage or gates
  placed at the tree's leaves.
- Port gating by the memory reset: the one ``clk_mem`` reset register sits
  in the clock unit and gates the valid, ready and phase outputs of all
  eight fabric ports, up to 280 um away, within the 1.0 ns output budget.
  Its clock was matched to the lanes' ``clk_mem`` registers (750 ps), which
  the fabric budgets count from. A copy of the register beside each lane is
  the fix in the RTL.
- The worst hold miss in the repair log of the third tree was at a lane's
  fabric input (``u_lane_3/fab_rsp_tag[4]``, -394 ps), where the port's
  minimum input delay counts from the top's ``clk_mem`` registers and the
  lane captures through its own tree. The hold misses were not sorted
  further in this pass.

Routing
-------

Global routing first stopped on the lanes' M3 pins:

::

   [ERROR DRT-0073] No access point for u_lane_0/clk_core (ssb_lane).

The lane pitch and the row's offset were multiples of the M5 pitch (48 nm)
only, so the M3 pins of six lanes fell between the top's M3 tracks (36 nm).
For this run the lanes of the ``4_cts`` database were moved by 48 nm or
less onto a 144 nm grid by a one-off script, which leaves channels of 7.92 to
8.06 um. ``floorplan.py`` now snaps the lane pitch and the row to 144 nm
(8.064 um channels), so the next run places them there from the start.

With the lanes on the grid, global routing (no repair at this stage,
``SKIP_INCREMENTAL_REPAIR=1``) needed nine rip-up passes and 866 s to clear
the last four GCells, each one track over, between the halo and staging
macros of column 5. The final report:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M6             1722446        448904           26.06%             0 /  0 /  0
   M7             1620354         72514            4.48%             0 /  0 /  0
   Total         11958877       2142406           17.91%             0 /  0 /  0

ASAP7 has no antenna rules and no diode cell, so the antenna repair step
found nothing to do (``GRT-0246``), yet it held the step for more than ten
minutes, so the flow now skips it (``SKIP_ANTENNA_REPAIR``). The step was run
again without it to get its timing.

Detailed routing was not started. The global route step (1,347 s) ended
with no overflow, but with timing far outside the limits of ``top-grt``:

::

   global route: setup WNS -314.0 ps, TNS -98670.4 ps, hold WNS -393.8 ps
   global route: setup WNS -314.0 ps is below -30.0 ps; hold WNS -393.8 ps is below -5.0 ps, so detailed routing is not started

The misses above need changes to the RTL and to the tree, and the repair
that this pass left out, before routing is worth its time.

Constraints
-----------

``signoff run signoff/yeadon_ssb.toml --early`` on the placed database, with
the lane views of this run, passed lock, placement (taps), exceptions,
constrained and sdc in both modes (SIGNOFF PARTIAL), so the new scan port
entries of both SDCs match their ports and budgets.

Failed or not checked
---------------------

- Detailed routing, fill, GDS and ``signoff run signoff/yeadon_ssb.toml``
  were not reached, so no signoff check has judged the top after placement,
  and there is no routed picture yet.
- The lanes are a 4_cts abstract without layout, so no GDS of the lanes
  goes into the top and DRC and LVS of the top cannot pass until the routed
  lane's views exist.
- Setup and hold repair after the tree, and repair at global routing, were
  left out, so the timing figures above are before repair.
- The insertion, skew and offset figures are the flow's own estimates before
  routing, not signoff's.
- The feed points under ``[power]`` (a staggered bump array at 54 um, from
  ``power_sources.py``) are an assumption about the chip, and no IR drop has
  been computed on them.
