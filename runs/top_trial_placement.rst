T1 and T2: top trial placements
===============================

The top was placed twice on its designed floorplan, with the eight lanes as
hardened macros. No lane abstract existed yet, so both runs read a stand-in
LEF and Liberty with the lane's ports and planned size, made outside the
repository. Every figure here rests on that stand-in and on the typical-only
SRAM views, so all are estimates.

===================== ===================== =====================
item                  T1 (RTL of 7152694)   T2 (pipelined RTL)  
===================== ===================== =====================
outline               557.28 x 278.64 um    557.28 x 278.64 um
utilization           62.2%                 62.3%
cells (no taps)       45,057                46,966
flops                 9,993                 10,555
setup WNS slow        -165.9 ps             -33.2 ps
setup TNS slow        -72.9 ns              -0.15 ns
failing endpoints     1,098                 13
setup WNS fast        +165.2 ps             +177.7 ps
hold WNS slow / fast  -6.0 / -8.2 ps        -7.4 / -14.0 ps
SLVT share            2.7%                  2.6%
===================== ===================== =====================

T2 ran on the RTL while the pipelining below was being made; its final form
is commit 370f073, which has not been placed again. Utilization counts the lanes and SRAMs, which take 88,246 um2 of the
153,480 um2 core.

T1: cause and fix
-----------------

The worst paths of T1 (slack, endpoints, stages):

::

   -165.9    512     17  u_scheduler.abort_q -> u_ckpt_stage.g_bank[*].u_ram.u_ram/wd_in[*]
   -104.8    192     14  u_window.replay_phase_q -> u_window.g_output[*].data_q[*]/D
   -100.7    126     14  u_window.replay_phase_q -> u_halo_store.g_bank[*].u_ram.u_ram/wd_in[*]
    -64.2      8     16  sten_ready -> u_regs.done_count_q[*]/D
    -57.9      9     14  sten_ready -> u_ckpt_stage.open_row_q[*]/D

The quarter-beat capture ran from the lane input buffers of all eight columns,
through the abort gating, to the staging macros at the east end, up to 300 um
of wire into a 50 ps setup. The window's select between lane lines and halo
read data came from one flop and was decoded in front of 2,048 data bits. And
``sten_ready``, with its 350 ps input budget, fed the retire counter and the
snapshot bookkeeping. The RTL now registers the staging write data, address and
enable one stage before the macros and gates only the enable on an abort,
computes the window selects a cycle early into one flop per lane column, and
updates the retire counter, the snapshot start and the halo row poison from a
registered pulse one cycle later. The stencil port, the halo write on cycle 12
and the checkpoint transfer order are unchanged.

T2
--

The remaining paths are within the -47 ps goal:

::

    -33.2      1     14  sten_ready -> u_halo_store.read_poison/D
    -25.3      1     17  u_window.abort_pending_q -> u_window.frame_column_q/D
    -20.1     68     12  sten_ready -> u_halo_store.g_bank[*].u_ram.u_ram/addr_in[*]
    -13.9     11     10  sten_ready -> u_halo_store.g_bank[*].u_ram.u_ram/ce_in

Yosys merges flops with equal inputs, so the per-column select flops may have
been merged back into one; the placement's buffering carried the fanout. This
is not yet checked in the netlist.

.. image:: yeadon_ssb_placed.png

Failed or not checked
---------------------

- The top's floorplan check fails one rule: the shared scan stitcher traces a
  clock through the clock unit's gates to the ``clk_core`` port, so chains 116
  to 127 mix ``clk_ckpt`` and ``clk_core`` flops. All 22 other rules pass.
- Clock tree, routing and everything after them are not run. Hold is before
  repair and rests on the stand-in's pin arcs.
- The placed top has 46,966 cells, of which about 5,100 are port buffers,
  against the specification's 20,000-cell estimate of the top's own logic.
