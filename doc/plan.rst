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
12    stencil port slot loaded and halo written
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
``clk_mem`` flops. A written bit is set by the beat that writes the row and
cleared when the row's slot is allocated again, so it can still be set from the
previous lap.

The completion pointer and the read pointer are row counts of 8 bits, the row in
bits ``[6:0]`` and a lap bit in bit 7. The allocation pointer counts slots in 7
bits, the slot in ``[5:0]`` and a lap bit in bit 6, and twice its value is the
allocation boundary, the first row of the next slot to be allocated. These rules
hold at every edge:

- The completion pointer advances over written rows in order, up to two rows per
  ``clk_mem`` cycle, and stops at the allocation boundary. It never passes it.
  Its next value includes the row written on the same edge.
- The rows from the boundary on still carry written bits of the previous lap.
  Without the stop, a lane whose 64 slots are all allocated and written while
  the line port stalls, or that goes idle after 64 requests, would complete and
  read rows of the previous lap as new data.
- The read side has a row to read when the read pointer differs from the
  completion pointer (all 8 bits). The completion pointer is never more than 128
  rows ahead of the read pointer, because a slot is allocated only against a
  credit that returns after the aligner has taken both of its rows. Equal
  pointers are empty, and a difference of 128 is full.
- The read pointer moves past each row once per write of that row. A row that
  the aligner does not take is read again at the same address, which does not
  move the pointer.

The assertions ``complete_within_boundary`` in ``ssb_row_state`` and
``row_read_once`` in ``ssb_lane`` check the stop and the single read in
simulation.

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
(YEADON-SSB models, Findings and decisions).

The lane drives the fabric endpoint's reset, ``fab_rst_n``, from a ``clk_mem``
flop of ``rst_mem_n``, gated by ``rst_mem_n`` like the valid outputs. The top
asserts the lane's ``rst_mem_n`` for a core reset as well as for a memory-side
reset, so a core reset alone also empties the endpoint, which keeps its clock.
The endpoint drops every outstanding request while ``fab_rst_n`` is low, so no
return of an old request reaches a reused tag; one that still arrives is dropped
as not outstanding. The same flop opens ``rsp_ready``, so the lane takes no beat
before the endpoint has left reset.

Both reset pins are data from the top's reset registers, ``rst_core_n`` on
``clk_core`` and ``rst_mem_n`` on ``clk_mem`` (see Resets). The lane
uses them only as synchronous inputs: the two register stages, the phase flop's
synchronous reset, the ``fab_rst_n`` flop and the port gates. No lane flop has
an asynchronous clear.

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

There is one synchronizer for each reset pin behind ``ssb_reset_sync``: a
two-flop ``ssb_sync`` on free ``clk_core`` (``pclk`` for ``presetn``) followed by
a three-flop release register on the clock of the reset's own domain. The last
stage of the memory release register has a copy for each lane, which drives that
lane's reset pin (see Resets). The core reset holds the counter at 0, which
closes the divided gates, once every stage of the memory and checkpoint release
registers and every lane copy is low. Functional flops use synchronous resets
taken from a register stage in each unit, because ASAP7 scan flops have no asynchronous reset. The valid and ready outputs of every port are gated by the
internal reset of their domain. The sequence and its timing are given under
Resets.

APB bridge and registers
~~~~~~~~~~~~~~~~~~~~~~~~

The ``pclk`` side holds the address, direction and write data of an access and
raises a request; the core side sees it through a two-flop synchronizer, carries
out the access on the registers, holds the read data and raises an acknowledge,
which returns through a two-flop synchronizer. The handshake is four-phase, and
the ``pclk`` side raises a new request only after it sees the acknowledge low,
so a reset on either side leaves no stale acknowledge. The core reset clears
only the command and the busy flag. The request synchronizer, the acknowledge
and the held response take no core reset, so an access that the registers
carried out before the reset still completes with its own response and is not
taken again, and one that the reset stopped earlier is taken once after it.
These are the only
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
buffers hold a line and the stencil port has a free slot, the window loads the
2048-bit beat into that slot and pops the buffers. The beat is an
and-or of the buffer heads and the halo read data, with its live and halo
selects decoded a cycle early into one flop per 64-bit slice of a lane column,
and the buffer's read select copied once per slice, so that no select crosses
the die or drives more than 64 bits (run T20 had a fan-out of 79 behind one
buffer on a column's halo select). Yosys merges flops with equal inputs into
one, so these flops carry keep. A replay
first sends the 128 halo beats of its column, read from the halo store one per
cycle. The halo store is 16 ``fakeram_256x128`` macros behind ``ssb_plane_ram``:
macro ``i`` holds bits ``128i`` to ``128i+127`` of a beat, and row
``128*column + 16*(plane-24) + beat_in_plane`` holds one beat of planes 24 to 31.
A poison flop for each row and a valid bit for each column sit beside it. The
macros are single-port, and reads (replay) and writes (planes 24 to 31) never
share a cycle because a frame's replay precedes its live beats. The first replay
read waits one cycle after the previous frame's last halo write, which is the
extra cycle in the replay cost of YEADON-SSB interface.

The macros' enable, write enable and row come from registers beside them, one
copy for each group of four macros and a fifth for the row poison and column
valid logic, 20 flops a copy with keep. The window works out the port that it
would present in the next cycle from its next state, as it does for the beat
selects, and offers two forms of it, one for a free stencil port slot and one
for a full port. Each copy registers both forms and the port's full flag, and
the flag picks one after the registers, so the macros see exactly the port of
a combinational drive in every cycle. A single form would carry ``sten_ready``
into the row decode. When the window drove the port directly, the path from
``replay_phase_q`` through the row mux and four placement buffers to the macros
missed setup by 91.0 ps at SS (run T19), because the macros take the row about
50 ps before the window's registers are clocked and need 50 ps of setup.

A column's valid bit is cleared by the write of its first halo beat and set by
the write of its last. A memory-side reset clears it as well for the column of
the open frame, at any plane, and for the column of every descriptor that the
scheduler drops from its table, prefetched or not. The scheduler raises these
clears while the reset is seen in the core, and no frame can start then, so a
later replay always finds the bit cleared and is poisoned. Without the clear,
a subvolume aborted before plane 24 would leave the halo of the subvolume
before it marked valid, and the next replay would send planes from 32 planes
back as clean data.

The stencil port's ``sten_ready`` has 350 ps outside the block, too little to
reach the halo macros' address pins across the die (run T13 missed setup by 90.7
ps at SS on that path) or the enable of a clock gate, whose clock pin comes
about 180 ps ahead of its registers (run T15 missed by 110.4 ps at SS on the
enables of the port's data registers). The port therefore holds its beats in two
slot registers with their flags and shows the head slot through a mux after the
registers. The window loads whenever a slot is free, into the slot behind the
head, and both are decided by flops. ``sten_ready`` thus only moves the head
flop, the two valid flops and the halo port's full flags, and a descriptor
retires one cycle after its last beat is taken. The head flop has one copy per lane column, each selecting 256
data bits. The halo store registers the row of its last read and looks up the
row's poison after the edge. A replay's beats all leave before the halo is
written again, so the poison seen is the same.

The engine is not reset with the block, so a frame cut short by a core reset
must still be ended. The window has no state that survives the core reset, so
the flag that owes the end beat is simply the core reset delayed by one cycle.
In the first cycle out of reset both port slots are empty and the beat
selects are off, so the end beat loads zero data through the existing path,
and only the clock gate enable and the flag flops see the extra term. A frame
cannot load its first beat before the next cycle, because that needs the frame
state that the reset cleared.

Checkpoint staging
~~~~~~~~~~~~~~~~~~

Four ``fakeram_256x128`` macros on ``clk_core`` form a FIFO of 256 rows of 512
bits, 64 beats. A beat of a checkpointed frame is written as four quarter-beats
in four cycles, quarter ``q`` being the lines of lanes ``2q`` and ``2q+1``,
while the window holds the beat in the input buffers. Each lane column gates
its own line with its own copy of the quarter select and registers the result
in place (``g_quarter[k]`` in the window, 256 flops and one clock gate per
column). The select copies are decoded from the next quarter and carry keep.
The staging side captures the quarter's row, valid and poison on the same edge.
A relay register (512 bits, one clock gate) takes the OR of the four column
registers of each bit on the next edge, and the write register beside the
macros takes the relay on the edge after, so the wire across the top is split
over two flop-to-flop cycles. The part registers are expected beside their
columns' input buffers, and the relay register between the lane columns and
the staging macros. One register could not span the path (run T11s missed
setup by 164.7 ps at SS from an input buffer's read select into the write
register). Neither could a capture register at the staging side, behind the
quarter mux and two wire hops (run T15, 190.6 ps), nor a single capture
register in the window after the quarter mux, which the placer put beside the
staging macros with the select fan-out and the mux wires across the lane
columns still in front of it (run T18, 389.9 ps at SS). With the OR of the
part registers feeding the write register directly, the placer put column 1's
part register about 250 um east of its beat logic, and the beat still crossed
most of the top in front of it (run T20, 108.5 ps at SS). Both sets of capture clock gates take
their enables from flops (a checkpointed beat waiting in the live phase and, at
the staging side, room in the FIFO on the edge before, with one row of slack),
because the quarter's valid comes through the lane columns too late for a gate
enable. The gates thus open in every cycle in which a quarter can be taken, and
sometimes when none is. The capture registers are read only in the cycle after a
take, so the extra loads are never seen. Rows are read on ``clk_core`` and
drained through a 256-bit register on ``clk_ckpt`` to the NoC port, two
transfers per row. A poison flop for each staged beat travels with it.
The drain register's load decision reads the hold register's flags on
``clk_core`` and has one core cycle into ``clk_ckpt``. As one net to all 256 data
bits it missed setup by 102 ps at global route (run T16), so it is made again
for each 32-bit group of the register from that group's own copies of the
three ``clk_core`` flops it reads (``g_port_group[k]`` in the stage). The copies
take the originals' next state and carry keep, as do the originals, so every
group loads on the same edges.

A quarter reaches the macros three cycles after it is taken, and the row
pointers count it when it is taken. A row read never starts in the second
cycle after a take, where it would meet the write on the single port, and
starts in the first only for a row older than the one just taken, which has
not landed. Waiting in both cycles after every take would starve the drain
while the window takes quarters back to back. The drain needs its next row
read in the first cycle after the hold register is freed, so no quarter is
taken while the drain owes the second half of the hold row. That keeps takes
out of the four core cycles before the read, which covers both waits.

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

In the mode ``func`` signoff holds ``scan_en`` at 0 at both levels
(``test_controls.sdc``). The layout flows read ``flow.sdc`` instead, which
leaves the enable free, so that its net gets a buffer tree and the shift paths
get hold repair. The enable turns only between capture and shift. In the lane
it is timed at 40% of ``clk_core``, and its path through the chain-end gates to
``scan_out`` gets the 10 ns shift period. At the top it reaches flops of all
four clocks, so every path from it gets the shift period.

Phase outputs (``fab<k>_phase``, ``ckpt_phase``) toggle on every edge of their
divided clock after reset, so the memory fabric and the NoC can align their own
divided clocks with the block's. Fabric ports are constrained against
``clk_mem`` and the checkpoint port against ``clk_ckpt``.

A phase output alone does not fix the alignment. ``fab<k>_phase`` has the same
1.0 ns budget outside the block as the other fabric outputs, in a 1.882 ns
period, so depending on the route and the corner the fabric can see a toggle
one core edge earlier or later and align its divider one core cycle off, with
both sides meeting timing. ``ckpt_phase`` has four possible alignments. The rule
is therefore that the block forwards the clocks themselves: ``fab<k>_clk`` from a
``clk_mem`` gate matched to lane ``k``'s pair and ``ckpt_clk`` from a gate matched
to the ``clk_ckpt`` gate, with the fabric and checkpoint ports constrained
against these forwarded clocks and the outside port registers clocked by them.

Each lane forwards ``clk_mem`` as ``fab_clk`` through one ``ssb_clock_gate`` at
its south edge. Its enable comes from a ``clk_mem`` flop that is 1 whenever
``scan_en`` is low, and its test enable is ``scan_en``, so the clock is forwarded
in shift too. The lane flow places the gate under its pin and, once the tree is
built, moves its clock pin onto the leaf net of the nearest ungated fabric port
register. The top takes ``fab<k>_clk`` straight from the lanes and forwards
``clk_ckpt`` as ``ckpt_clk`` through a gate of its own, enabled from a
``clk_ckpt`` flop with ``test_mode`` as test enable. Its flow places that gate
beside the ``ckpt_clk`` pin and hangs it on the leaf net of the nearest
checkpoint port register. Each forwarded clock is a generated clock on its
output port. The port data is still budgeted from the mean arrival of
``clk_mem`` and ``clk_ckpt``, because the specification's port limits count
from there, so the timing of the data against the forwarded clocks is open
until a layout is timed for it at both corners.

Resets
------

Every reset pin is sampled on ``clk_core``, which runs freely in functional
mode, and ``presetn`` on ``pclk``. Both edges of every reset are synchronous. The
first flop of each synchronizer takes the pin as data, and no other flop in the
block has an asynchronous clear. Each synchronizer ends in a three-flop release
register on the clock of its own domain, whose output is the internal reset of
that domain. The internal resets reach the units' register stages, the lanes'
reset pins and every port gate as ordinary timed data, at both levels. We chose
this over asynchronous assertion because a clear that reaches a
synchronous-reset flop inside its setup window, or a port gate in mid-cycle, is
timed neither by STA nor by the crossing check, and RTL simulation shows it as a
clean edge.

============ ============ ============ ==============================================
pin          sampled on   register on  internal resets that it asserts
============ ============ ============ ==============================================
rst_core_n   ``clk_core`` ``clk_core`` core, memory and checkpoint; divider stopped
rst_mem_n    ``clk_core`` ``clk_mem``  memory
rst_ckpt_n   ``clk_core`` ``clk_ckpt`` checkpoint
presetn      ``pclk``     ``pclk``     APB
============ ============ ============ ==============================================

The memory and checkpoint release registers run on their own clocks and not on
``clk_core``. Their outputs gate fabric and checkpoint outputs that have 1.0 ns
and 1.5 ns outside the block. A change launched on the ``clk_core`` edge between
two ``clk_mem`` edges would have 941 ps to reach the register outside, less than
the outside alone takes. No multicycle path is allowed between the three clocks,
so the registers sit in the domains whose ports they gate.

One memory release register cannot reach the fabric port gates of all eight
lanes within the 1.0 ns output budget, because the lanes at the ends of the row
are about 280 um from the clock unit. The last stage of the memory release
register is therefore copied once per lane (``g_lane_reset[k].release_q`` in the
clock unit, on ``clk_mem``), and the copy drives lane ``k``'s ``rst_mem_n`` pin.
Each copy takes the same input as the last stage itself, the second stage
gated by the synchronized level, so all copies assert and release on the same
``clk_mem`` edge as the original, which still drives the top's own units. The
copies are ordinary ``clk_mem`` flops without a clear, kept apart in synthesis
(keep), and each is meant to be placed beside its lane.

The core reset is copied in the same way (``g_lane_core_reset[k].release_q``, on
``clk_core``), and the copy drives lane ``k``'s ``rst_core_n`` pin. The lane gates
its line, request and width valid and ready outputs with that pin, and the
line valid enables the window's entry clock gates in the same cycle. From one
register in the middle of the band this path missed setup by 333 ps at global
route (run T16). The copies run on a clock that does not stop in a core
reset, so the divider does not wait for them, unlike the memory copies.

Sequence
~~~~~~~~

Edges are counted from edge ``S``, the first edge of the sampling clock at which
the first stage takes the pin's new level. Because the first stage may go
metastable, ``S`` is the first or the second edge after the pin changes at the
synchronizer.

- Assertion: the synchronized level is low after edge ``S+1``. The core and APB
  resets fall after edge ``S+2``. The memory and checkpoint resets fall after the
  first edge of their own clock from ``S+2`` on (``S+2`` or ``S+3`` for
  ``clk_mem``, ``S+2`` to ``S+5`` for ``clk_ckpt``). From then on the valid,
  ready and phase outputs of the domain are 0, because the port gates take the
  internal reset directly. Each unit registers the reset once more and clears
  its flops on the next edge but one.
- A core reset also asserts the memory and checkpoint resets. The divider is
  held at 0 once all three internal resets are low, so ``clk_mem`` and
  ``clk_ckpt`` stop after the ``clk_ckpt`` edge that asserted the checkpoint
  reset, at ``S+5`` at the latest. Their port gates are then already closed and
  stay closed while the clocks stand.
- Release: every release register fills on three edges of its own clock that
  see the synchronized level high. The core and APB resets rise after edge
  ``S+4``, so ``S+5`` is the first edge out of reset.
- After a core reset the divider runs again from ``S+5``. The first ``clk_mem``
  edge is ``S+6`` and the first ``clk_ckpt`` edge ``S+8``. The memory reset rises
  after ``S+10`` (first working ``clk_mem`` edge ``S+12``) and the checkpoint
  reset after ``S+16`` (first working ``clk_ckpt`` edge ``S+20``).
- After a memory reset alone the memory reset rises after ``S+6`` or ``S+7``,
  depending on the divider's phase. After a checkpoint reset alone it rises
  after ``S+10`` to ``S+13``.

So every flop sees its own domain's reset low on at least three of its own
edges, also after a core reset that stopped its clock. This covers the units'
register stages and the lane's ``fab_rst_n`` flop, which must hold the fabric
endpoint in reset for three ``clk_mem`` cycles.

In ``test_mode`` the internal resets are taken straight from the pins (the
memory and checkpoint resets ANDed with ``rst_core_n``), so that a tester
controls them in capture. The synchronizer, release register and divider flops
are not on a scan chain.

Minimum lengths
~~~~~~~~~~~~~~~

=========== ===================== ==============================================
pin         minimum low time      effect
=========== ===================== ==============================================
rst_core_n  6 ``clk_core`` cycles everything except the APB bridge's ``pclk``
                                  side and its handshake, as a core, memory and
                                  checkpoint reset
rst_mem_n   4 ``clk_core`` cycles the lanes' memory side and, through the lanes'
                                  core-side reset, their read side, plane-width
                                  tables and decoder; at the top every descriptor
                                  and the open frame; the fabric endpoints
                                  through ``fab<k>_rst_n``
rst_ckpt_n  6 ``clk_core`` cycles the NoC drain register and port and, seen in
                                  the core, the staging store and the current
                                  snapshot
presetn     3 ``pclk`` cycles     the APB bridge's ``pclk`` side; the core side
                                  follows through the handshake
=========== ===================== ==============================================

A reset pin is bounded to one core cycle from the pin to the first stage, with
no hold check, so a pulse can shrink by up to one cycle on the way, and a sample
at either end of it may resolve either way. A pulse of ``N`` cycles therefore
holds the synchronized level low for at least ``N-2`` consecutive cycles of the
sampling clock. That level must be seen by at least one edge of the release
register's own clock, which then needs three more edges to fill:

- ``presetn`` and the core reset itself: one ``pclk`` (``clk_core``) cycle, so 3
  cycles at the pin.
- ``rst_mem_n``: two ``clk_core`` cycles to include a ``clk_mem`` edge, so 4.
- ``rst_ckpt_n``: four ``clk_core`` cycles to include a ``clk_ckpt`` edge, so 6.
- ``rst_core_n``: the same 6, because it reaches the memory and checkpoint
  release registers through the same sampled level. A shorter core pulse can
  reset the core side alone, with the checkpoint side left running.

There is no maximum.

Timing of the internal resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The internal resets are timed like any other register output, with no
exception. At the lane's pins they are budgeted as follows:

- ``rst_core_n`` arrives at most 25% of the core period (235 ps) after its
  ``clk_core`` edge, and ``rst_mem_n`` at most 25% of the ``clk_mem`` period
  (470 ps) after its ``clk_mem`` edge. For the core reset the top spends this on
  the register's clock-to-output and on the route from the clock unit in the
  middle of the band to the north pins of lanes 0 and 7, about 280 um away. The
  memory reset comes from the lane's own copy of the release register.
- The lane spends the rest on the path through the port gate to its own output
  pins: 941 - 235 - 376 = 330 ps to the line port, which has 40% outside, and
  1882 - 470 - 1020 = 392 ps across the lane to the fabric pins.

At the top, the core reset gates the stencil port, which has 350 ps outside,
and the checkpoint reset gates the checkpoint port, which has 1.5 ns of a
3.764 ns period.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

- A core reset restarts the whole block except the ``pclk`` side of the APB
  bridge. An APB access waits with ``pready`` at 0 and is carried out after the
  core leaves reset. The window sends its end beat after every core reset.
- A memory-side reset alone leaves ``clk_mem`` running. The lanes drop their
  requests, rows and decoded lines, and the top drops every descriptor, ends an
  open frame with an end beat and clears the halo valid bit of every column it
  cut short. The fabric endpoints are reset through ``fab<k>_rst_n``.
- A checkpoint reset alone drops the staged data and the rest of the current
  snapshot. The stencil frame goes on at full rate.
- An APB reset alone ends the ``pclk`` side of an access. The access takes
  effect once or not at all, and the core side completes its half of the
  handshake.

The outcomes at the ports are listed in YEADON-SSB interface, Outcomes where
requests meet.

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
rails and M5 and M6 straps outside the lanes, M7 straps over the whole die,
joined to the lanes' M6 pins, and an M8 and M9 mesh over the whole die. The
bumps land on the M9 straps. The top's M5 straps stand at 5.4 um, and at
2.7 um over the SRAMs, as over the lane's macros. Signals and clocks stay at
M7 and below, so the mesh takes no routing track.

The 3% static drop of each rail is shared out as 1% in the lane and 2% at the
top, because the drops add. The top's share is judged with the block fed at
its bumps (YEADON-SSB integration, Power). Macros are analysed at 8 mW
(``fakeram_256x128``) and 3 mW (``fakeregfile_128x64``), and each lane at its
own run's power.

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
  window mux ahead of the stencil port slots, and the lanes' north pins.
- Both macro views ask for 50 ps of hold at every input, 55 ps with the derate.
  Macro clock pins are hung on the register tree after it is built and clocked
  about 50 ps ahead of the flops that drive them, so that the spare write-path
  slack takes most of it.
