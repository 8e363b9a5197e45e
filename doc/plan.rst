YEADON-SSB plan
===============

YEADON-SSB is the stencil streaming buffer of one stencil-engine cluster of a
seismic-imaging accelerator that runs finite-difference wave propagation for
reverse-time migration. It takes compressed wavefield blocks from eight memory
pseudo-channels, checks their ECC, decompresses them to FP32 and assembles
2048-bit windows for the stencil engine. It keeps the halo planes that a
radius-4 stencil needs when the engine returns to a column, and stages
checkpoint snapshots for the NoC. The accelerator carries four of these
buffers.

The block is built in ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C) as a top level,
``yeadon_ssb``, with eight hardened lane partitions, ``ssb_lane``. It has about
196,000 placed cells and 52 SRAM macros. Ports, registers, data format and the
outcome of every colliding request are given in YEADON-SSB interface; this note
gives the structure, the budgets and the reasons behind them.

Levels
------

============== ================ ============================ ==============================
level          module           instances                    memories
============== ================ ============================ ==============================
lane partition ``ssb_lane``     ``u_lane_0`` to ``u_lane_7`` 4 ``fakeregfile_128x64`` each
top            ``yeadon_ssb``   1                            16 + 4 ``fakeram_256x128``
============== ================ ============================ ==============================

The lane is hardened once and placed eight times. It has one parameter,
``TRACKER_ENTRIES``, whose default in the RTL is the hardened value, because a
hardened block is instantiated without overrides.

Data flow
---------

The scheduler at the top reads a descriptor (stream address, 32 plane widths,
column and flags) and sends each lane the plane-width table and a run of 64-byte
request descriptors. Each lane issues the requests on its fabric port, checks
and corrects the returned beats, writes them into its prefetch queue and decodes
the queue in stream order into one 256-bit FP32 line per core cycle. The window
unit at the top takes one line from each of the eight lanes to form a 2048-bit
beat for the stencil port, writes the last 8 planes of every subvolume into the
halo store, replays them when the engine returns to a column, and copies
checkpointed subvolumes into the staging store that drains to the NoC.

Throughput
~~~~~~~~~~

A 32x32x32 subvolume is 512 beats. Each lane decodes one block per core cycle,
so a subvolume needs at least 512 core cycles. A fabric port delivers 256 bits
per ``clk_mem`` cycle, which is 128 bits per core cycle. A block of width ``W``
is ``8W+8`` bits, so a lane needs ``512 * (8W+8)/128`` core cycles of fabric
time per subvolume:

===== ============ ============================ ==================
W     block bits   fabric cycles (core)         bound
===== ============ ============================ ==================
1     16           64                           decoder, 512
8     72           288                          decoder, 512
15    128          512                          both, 512
16    136          544                          memory, 544
===== ============ ============================ ==================

This gives the 512 to 544 cycle range of the specification. Both figures assume
that the memory answers within the latency that the tracker hides, and that the
eight lanes and the stencil port keep up.

Tracker depth
~~~~~~~~~~~~~

At full rate a lane issues one 64-byte request every two ``clk_mem`` cycles
(3.764 ns). An entry lives from the request register to the registering of its
second return beat, so with ``E`` entries the latency hidden at the fabric pins
is ``E`` x 3.764 ns less the request register and the return register, one
``clk_mem`` cycle each. The architecture planned 32 entries (120.4 ns of entry
lifetime, about 116.7 ns hidden). With fewer entries the sustained rate falls in
proportion, because a lane can have no more than ``TRACKER_ENTRIES`` requests in
flight: at 16 entries and the same latency a W = 16 subvolume takes about 1,056
cycles.

The first synthesis of the lane gave 12,975 cells at 16 entries, 14,087 at 32
and 15,104 at 48 (Yosys, ASAP7 SS LVT, mapped for delay). The specification's
estimate is 22,000 cells per lane, and the entry count is the parameter that
moves size most, so we set ``TRACKER_ENTRIES`` to 48, the accepted value nearest
that estimate. It hides 48 x 3.764 - 3.76 = 177 ns at the pins. The rest of the
gap to the estimate is logic that the estimate counted and the lane does not
need; no logic is added to reach a size.

Halo latency
~~~~~~~~~~~~

The specification limits the time from a lane's fabric port to the halo write to
20 core cycles. It holds for an idle lane set, as defined in YEADON-SSB
interface. The budget, in core cycles from the ``clk_mem`` edge that registers
the return beat:

===== =========================================================================
cycle step
===== =========================================================================
0     return beat registered, tag looked up
2     syndrome and tracker hit registered
4     corrected row written into the queue, row marked written, completion
      pointer moves past it on the same edge
5     completion pointer compared with the read pointer, queue read issued
6-7   bit aligner, block extracted from the two-row window
8-9   eight normalizers
10    lane output register (``line_valid``)
11    top input register
12    stencil output register loaded and halo written
===== =========================================================================

The first line of a plane needs only the row that holds its block, so the second
beat of the request does not add to the figure. The 8 cycles of margin absorb a
spread of up to four ``clk_mem`` cycles between the lanes' return beats.

Lane partition
--------------

The lane runs south to north: fabric port, request issue and tracker, return
register and ECC, prefetch queue, read side, bit aligner, normalizers and the
line port. The memory side runs on ``clk_mem``, from the request queue to the
queue write; the read side runs on ``clk_core``.

Request issue
~~~~~~~~~~~~~

The core side takes a request descriptor from ``sreq_*`` only while it holds a
free slot credit. There are 64 slots of 64 bytes (two queue rows each), and the
credits are counted on the core side. An accepted descriptor enters a 4-entry
core-to-memory queue, written on ``clk_core`` and read on ``clk_mem``; its full
and empty compares cross the 2:1 boundary as ordinary timed paths.

The memory side pops a descriptor when a tracker entry is free. It allocates the
lowest free entry, whose index is the tag, and the next slot in order. It clears
the written and poison bits of the slot's two rows and registers the fabric
request. ``fab_req_valid`` then holds until ``fab_req_ready``.

Tracker and return path
~~~~~~~~~~~~~~~~~~~~~~~

Each of the ``TRACKER_ENTRIES`` entries holds a valid bit, the slot, the
address and a received bit for each beat. A return beat is registered with its
tag and beat index, and the tag is looked up in the same cycle. A beat hits
only an entry that is valid, whose request the fabric has already taken, and
whose beat has not been received; any other beat is dropped and counted. The
second condition comes from the Murphi model of the lane: without it, a return
on a tag whose request still waits in the request register is written, although
that tag is not outstanding at the port.
The entry is freed when its second beat is registered, in any order across
entries. The slot travels with the beat down the ECC pipeline, so a freed entry
can be reused at once.

The ECC check splits each beat into four (72,64) words. The syndromes are
registered, then the words are corrected on the way into the queue's write port.
A double error poisons the row, counts once per beat and captures the beat's
address. The row is written at ``2*slot + beat``, and its written bit is set on
the same ``clk_mem`` edge.

Prefetch queue and completion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four ``fakeregfile_128x64`` macros side by side, behind ``ssb_queue_ram``, form
128 rows of 256 bits. Writes use ``clk_mem`` (``wclk``) and reads ``clk_core``
(``rclk``). Rows are written whole, so the write mask is tied high.

Beside the queue, a written bit and a poison bit for each row are kept in
``clk_mem`` flops. The completion pointer, with a lap bit, advances over written
rows in order, up to two rows per ``clk_mem`` cycle, and only over rows of slots
that the memory side has allocated in the current lap. Without that bound a row
whose slot is still waiting in the request queue would show the written bit of
the previous lap. Its next value includes the row written on the same edge.

Read side
~~~~~~~~~

The read pointer (``clk_core``) is compared with the completion pointer directly
across the 2:1 boundary, and the same core cycle drives the macro read. This is
the one-cycle path of the specification. The completion-pointer flops, the
compare and the read-address flops are placed beside the macro read pins. A slot
credit returns when both rows of the slot have been read. The poison bit of the
row is read with it.

Decompressor
~~~~~~~~~~~~

The bit aligner holds a window of two rows. Blocks are whole bytes long, so it
extracts one block of up to 136 bits per cycle with a byte shifter at a byte
offset, and it asks for the next row as soon as the first row is used up. The
plane width ``W`` of each block comes from the plane-width table of its
subvolume (two tables held, two subvolumes in flight). After the 512th block of
a subvolume the aligner reads and drops the rows that remain up to the next slot
boundary, because each subvolume's stream starts on a slot.

Eight normalizers each take one mantissa, form its magnitude, find the leading
one, shift it into the fraction and compute the exponent, with the flush and
infinity rules of YEADON-SSB interface. A two-entry skid buffer drives the north
pins, with the poison of the rows that the block came from.

Memory-side reset in the lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_mem_n`` clears, on the memory side, the request queue's read pointer,
the allocation pointer, the tracker's valid and issued bits, the fabric request
register, the return and syndrome registers, the completion pointer and the
counters. The row written and poison bits need no reset, because of the
allocation bound. The core side samples the synchronized reset and, while it is
asserted, clears the request queue's write pointer, the read pointer, the
credits (to 64), the plane-width tables, the aligner, the normalizers and the
skid buffer. Each side must see the reset on at least two edges of its own
clock, so that the request register is cleared before the port gate opens; the
Murphi model fails with one. The lists are those for which the models hold
(YEADON-SSB models, Findings and decisions). The fabric
endpoint is reset with the same port and drops its outstanding requests, so no
return of an old request reaches a reused tag; one that still arrives is dropped
as not outstanding.

Top level
---------

Clock and reset unit
~~~~~~~~~~~~~~~~~~~~

A 2-bit counter on ``clk_core`` enables one clock gate every second cycle for
``clk_mem`` and every fourth cycle for ``clk_ckpt``; every ``clk_ckpt`` edge is
also a ``clk_mem`` edge. The gates are ASAP7 integrated clock gates behind
``ssb_clock_gate``, with the test enable on ``test_mode``. For each lane a
``clk_mem`` gate and an always-enabled ``clk_core`` gate of the same cell sit
side by side at the lane's clock pins, and the top's own ``clk_core`` and
``clk_mem`` flops have a pair of their own. All three clocks therefore pass
exactly one gate, in both modes and at both corners, and the 60 ps crossing
offset is left to tree balance. The divider flops stay out of the clock path.

There is one synchronizer for each reset, behind ``ssb_reset_sync``: asynchronous
assertion, release after three edges of its own clock, and a bypass to the port
in ``test_mode``. ``rst_core_n`` holds the counter with the gates closed, so the
divided clocks stop, and it asserts the memory and checkpoint synchronizers as
well. Functional flops use synchronous resets taken from a register stage after
the synchronizers, because ASAP7 scan flops have no asynchronous reset. The
valid and ready outputs of every port are gated by the synchronizer output of
their domain.

APB bridge and registers
~~~~~~~~~~~~~~~~~~~~~~~~

The ``pclk`` side holds the address, direction and write data of an access and
raises a request; the core side sees it through a two-flop synchronizer, carries
out the access on the registers, holds the read data and raises an acknowledge,
which returns through a two-flop synchronizer. The handshake is four-phase, and
the ``pclk`` side raises a new request only after it sees the acknowledge low,
so a reset on either side leaves no stale acknowledge. These are the only
asynchronous crossings; each is bounded by ``set_max_delay -ignore_clock_latency``
with no hold check.

Prefetch scheduler
~~~~~~~~~~~~~~~~~~

The scheduler holds a table of 4 descriptors. After a push it sums ``W+1`` over
the 32 planes, one plane per cycle, to get ``S`` and the request count
``ceil(S/4)``. Pushes are far apart (each takes several ``pclk`` cycles), so the
serial sum costs nothing and keeps the byte-count adder out of the critical
paths. For each lane it keeps its own position (descriptor and request index),
sends the plane-width table ahead of the requests, and issues requests as the
lane's ``sreq_ready`` allows, up to two descriptors ahead of the window.
Each lane's request and width registers sit next to the lane's north pins. A
descriptor retires when the window has sent its last beat and, for a
checkpoint, staged its last quarter-beat.

Window assembly and halo store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane's line enters a two-entry input buffer at the top. When all eight
buffers hold a line and the stencil output register is free, the window loads
the 2048-bit beat into the output register and pops the buffers. A replay
first sends the 128 halo beats of its column, read from the halo store one per
cycle. The halo store is 16 ``fakeram_256x128`` macros behind ``ssb_plane_ram``:
macro ``i`` holds bits ``128i`` to ``128i+127`` of a beat, and row
``128*column + 16*(plane-24) + beat_in_plane`` holds one beat of planes 24 to 31.
A poison flop for each row and a valid bit for each column sit beside it. The
macros are single-port, and reads (replay) and writes (planes 24 to 31) never
share a cycle because a frame's replay precedes its live beats. The first replay
read waits one cycle after the previous frame's last halo write, which is the
extra cycle in the replay cost of YEADON-SSB interface.

Checkpoint staging
~~~~~~~~~~~~~~~~~~

Four ``fakeram_256x128`` macros on ``clk_core`` form a FIFO of 256 rows of 512
bits, 64 beats. A beat of a checkpointed frame is written as four quarter-beats
in four cycles, quarter ``q`` being the lines of lanes ``2q`` and ``2q+1``, while
the window holds the beat in the input buffers. Rows are read on ``clk_core``
and drained through a 256-bit register on ``clk_ckpt`` to the NoC port, two
transfers per row. A poison flop for each staged beat travels with it.

Clocks and modes
----------------

======== ============================ ========== ============ ===================================
clock    source                       period     setup unc.   drives
======== ============================ ========== ============ ===================================
clk_core port                         0.941 ns   28.3 ps      lane read side and decompressor,
                                                              scheduler, window, halo, staging
clk_mem  clk_core / 2 by clock gate   1.882 ns   56.5 ps      lane request, return, ECC, tracker,
                                                              queue write
clk_ckpt clk_core / 4 by clock gate   3.764 ns   112.9 ps     NoC checkpoint port
pclk     port, asynchronous           10 ns      300 ps       APB
======== ============================ ========== ============ ===================================

Setup uncertainty is 3% of each period and hold uncertainty 8 ps. Every path
between ``clk_core``, ``clk_mem`` and ``clk_ckpt`` is timed at one core cycle,
with no false path or multicycle among them, because their rising edges
coincide. Core-to-memory and core-to-checkpoint paths get the full 941 ps only
while those edges stay aligned, which is why all three clocks pass one gate of
the same cell and why the arrival offset at every crossing register pair is
held to 60 ps.

The mode ``shift`` sets ``test_mode`` and ``scan_en`` to 1, which forces every
clock gate on, so the divided clocks become ``clk_core`` through the same cells.
``clk_core`` and ``pclk`` run at 100 MHz. Chains stay within one clock domain
and one partition and hold about 600 flops or fewer; the synchronizer and
counter flops stay out of scan. Functional clock gates, inserted in the RTL on
wide registers with a load enable, take ``scan_en`` on their test enable.

Phase outputs (``fab<k>_phase``, ``ckpt_phase``) toggle on every edge of their
divided clock after reset, so the memory fabric and the NoC can align their own
divided clocks with the block's. Fabric ports are constrained against
``clk_mem`` and the checkpoint port against ``clk_ckpt``.

Resets
------

The effect and the minimum length of each reset are given in YEADON-SSB
interface. The lengths follow from the synchronizers and the reset register
stage: each functional flop needs two edges of its own clock while the
synchronized reset is low (one for the register stage, one for itself), and the
core must see a memory or checkpoint reset for at least two core cycles to drop
the matching state. A core reset stops the divided clocks, so the memory and
checkpoint sides are reset on their first three edges after the core
synchronizer releases, while their own synchronizers still hold. The port gating
keeps every valid and ready output at 0 through the whole sequence, including
the time in which those flops have not yet seen an edge.

Floorplan
---------

The outline is fixed at RTL freeze from the routed cell area of the first full
pass, because taps, repair and the tree add area after synthesis.

- Lane: a 1:2 rectangle at 56% utilization, first estimated from about
  0.14 um2 per cell at 61 x 122 um. Fabric pins along the south edge on M5, line
  output and control pins along the north edge on M5 and M3. ECC and tracker
  fill the south third, the four queue macros a middle band with their pin edges
  facing two shared channels (R0 and MY pairs), the decompressor the north third.
- Top: a 2:1 rectangle, about 560 x 280 um. The eight lanes sit in a row on the
  south edge with plain channels of at most 10 um. Above lane ``k`` sit halo
  macros ``2k`` and ``2k+1``, then stencil bits ``256k`` to ``256k+255`` on the
  north edge, so the window runs straight north in eight columns. One staging
  macro sits beside the halo pair in each of columns 4 to 7, and the drain
  register and NoC logic at the east edge, where the checkpoint pins are. APB and
  reset logic sit at the west with the APB pins. The scheduler and the clock
  unit sit in the middle of the band above the lanes, with the ``clk_core`` pin
  above them.
- Lanes route up to M5 and the top up to M7.

Power grid
----------

The lane has M1 and M2 rails, M5 straps over the cells and the macros (whose
supply pins are on M4), and M6 straps as its supply pins. The top has M1 and M2
rails and M5 and M6 straps outside the lanes, and M7 straps over the whole die,
joined to the lanes' M6 pins. The 3% static drop of each rail is shared out as
1% in the lane and 2% at the top, because the drops add. Macros are analysed at
8 mW (``fakeram_256x128``) and 3 mW (``fakeregfile_128x64``).

Timing plan
-----------

- Slow corner SS with maximum RC and fast corner FF with minimum RC for sign-off,
  typical TT for power. 5% OCV derates on cells and nets, and 10% on the
  macros, whose views are typical only. Every figure that rests on the macro
  views is an estimate.
- Synthesis maps for delay, with LVT for flops and clock buffers and SLVT where
  slack needs it, below the specification's 28% of cells.
- Long paths are cut in the RTL until placed slack at SS, with scan, clock gates,
  derates and uncertainty, is within about 5% of the period (-47 ps).
- Tightest known paths: the completion compare into the macro read
  (``clk_mem`` to ``clk_core``, one core cycle), the aligner's byte shifter, the
  window mux ahead of the stencil output register, and the lanes' north pins.
- Both macro views ask for 50 ps of hold at every input, 55 ps with the derate.
  Macro clock pins are hung on the register tree after it is built and clocked
  about 50 ps ahead of the flops that drive them, so that the spare write-path
  slack takes most of it.
