YEADON-SSB interface
====================

This note gives what is seen at the ports and registers of ``yeadon_ssb`` and of
its lane partition ``ssb_lane``. The testbench is written from it, so every
outcome that can be observed at a port is stated here, including the cases where
two requests meet on one address or resource. Internal structure is described in
the plan (YEADON-SSB plan).

Conventions
-----------

- Every valid/ready port transfers on a rising edge of its clock where both
  valid and ready are 1. Once valid is 1 it stays 1, with the other outputs of
  the port unchanged, until the transfer.
- Port outputs are driven from flops, with two exceptions. The valid, ready and
  phase outputs of each port are ANDed with the internal reset of their own
  domain after the last flop, so they are 0 from the cycle in which the
  synchronized reset is asserted (YEADON-SSB plan, Resets), even while the clock
  of that domain is stopped. The stencil port's ``sten_data``, ``sten_first``,
  ``sten_last``, ``sten_halo``, ``sten_column`` and ``sten_poison`` pass a 2:1
  mux after the flops, whose select is a flop that changes only on a transfer
  (YEADON-SSB plan, Window assembly and halo store).
- Data outputs have no reset and may be unknown while their valid is 0. The data
  of a poisoned line or beat is not defined; only its poison is.
- Addresses are byte addresses. Only the bits above the transfer size are
  carried on a port (``[31:6]`` for 64-byte requests, ``[31:5]`` for 32-byte
  checkpoint transfers).
- Edges of ``clk_mem`` and ``clk_ckpt`` coincide with edges of ``clk_core``. The
  phase outputs (``fab<k>_phase``, ``ckpt_phase``) tell the outside which
  ``clk_core`` edges these are.
- Each lane forwards its ``clk_mem`` as ``fab<k>_clk``, and the top forwards
  ``clk_ckpt`` as ``ckpt_clk``. Each passes one clock gate of the same cell as
  the internal ``clk_mem`` and ``clk_ckpt`` gates, from the branch of the tree
  that clocks the port's own registers, and runs in shift as well. The fabric
  and the NoC clock their port registers with these clocks rather than with a
  divider of their own. A forwarded clock stands whenever its internal clock
  stands, as during a core reset. After power-up a forwarded clock may leave
  out the first edge of its internal clock. ``fab<k>_rst_n`` is still low on
  at least three ``fab<k>_clk`` edges. The port budgets (1.0 ns and 1.5 ns) still count from
  the mean arrival of the internal clock at the block's registers, not from
  the forwarded clock pin, so the skew between a forwarded clock and its data
  is not yet bounded by the constraints.

Top level ``yeadon_ssb``
------------------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ====== =====================================================
port            dir   width  description
=============== ===== ====== =====================================================
clk_core        in    1      core clock, 0.941 ns
pclk            in    1      APB clock, 10 ns, asynchronous to ``clk_core``
rst_core_n      in    1      core reset, active low, sampled on ``clk_core``
rst_mem_n       in    1      memory-side reset, active low, sampled on ``clk_core``
rst_ckpt_n      in    1      checkpoint-side reset, active low, sampled on ``clk_core``
presetn         in    1      APB reset, active low, sampled on ``pclk``
test_mode       in    1      1 in scan modes: every clock gate on, resets direct
scan_en         in    1      1 during scan shift
scan_in         in    128    chain inputs, lane k on ``[12k+11:12k]``, top on ``[127:96]``
scan_out        out   128    chain outputs, same order
=============== ===== ====== =====================================================

``clk_mem`` (``clk_core`` / 2) and ``clk_ckpt`` (``clk_core`` / 4) are made
inside the block and are not ports. Scan chains are stitched by the layout flow;
in the RTL the scan outputs are driven low. In the netlist each chain's last
flop drives its ``scan_out`` bit through an AND with ``scan_en``, so that the
scan outputs are low outside shift in both forms.

Fabric port of lane k (``fab<k>_``, ``clk_mem``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ====== ====================================================
port             dir   width  description
================ ===== ====== ====================================================
req_valid        out   1      read request
req_ready        in    1      fabric accepts the request
req_addr         out   26     byte address ``[31:6]`` of the 64-byte block
req_tag          out   6      tag, below ``TRACKER_ENTRIES`` (48)
rsp_valid        in    1      return beat
rsp_ready        out   1      1 whenever the lane is out of reset
rsp_data         in    256    beat data, bytes ``32*beat`` to ``32*beat+31`` of the block
rsp_ecc          in    32     check byte ``i`` (``[8i+7:8i]``) protects ``rsp_data[64i+63:64i]``
rsp_tag          in    6      tag of the request
rsp_beat         in    1      0 for the first 32 bytes, 1 for the second
phase            out   1      toggles on every ``clk_mem`` edge out of reset
clk              out   1      ``clk_mem`` of lane k, forwarded, which clocks the endpoint's port registers
rst_n            out   1      reset of the fabric endpoint, active low, ``clk_mem``
================ ===== ====== ====================================================

A tag is outstanding from the edge after its request transfer to the edge that
transfers its second beat. A return on a tag that is not outstanding, or a second
return of a beat already received, is dropped. A copy of a beat that arrives after
its tag has been issued again cannot be told from a beat of the new request, so
the fabric must never send one. Byte ``j`` of a beat is ``rsp_data[8j+7:8j]``.

The lane never holds ``rsp_ready`` low outside reset, because a queue slot is
reserved for each request before it is issued. Beats of one request and of
different requests may return in any order.

The fabric endpoint of pseudo-channel k is reset by ``fab<k>_rst_n``. While it is
low the endpoint must drop every outstanding request and offer no response, and
it must keep no beat for later. The lane drives it as follows:

- ``fab<k>_rst_n`` is 0 whenever lane k's memory side is in reset, which a core
  reset causes as well as ``rst_mem_n``. It is gated like the valid outputs, so
  it falls as soon as the lane's memory-side reset is asserted and stays 0 while
  ``clk_mem`` is stopped.
- It rises on the first ``clk_mem`` edge after the lane's memory side leaves
  reset, and is 0 for at least 3 ``clk_mem`` cycles each time.
- While it is 0, ``req_valid`` and ``rsp_ready`` are 0. ``rsp_ready`` rises on the
  same edge as ``fab<k>_rst_n``, and ``req_valid`` one ``clk_mem`` edge later at
  the earliest.

Stencil port (``sten_``, ``clk_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============ ===== ====== =======================================================
port         dir   width  description
============ ===== ====== =======================================================
valid        out   1      beat available
ready        in    1      engine takes the beat
data         out   2048   64 FP32 values, value ``v`` on ``[32v+31:32v]``
first        out   1      first beat of a frame
last         out   1      last beat of a frame, or the end beat after a reset
halo         out   1      beat is replayed from the halo store
column       out   1      column of the frame
poison       out   1      the beat holds data from a bad ECC word or an invalid
                          halo, or is an end beat after a reset
============ ===== ====== =======================================================

Checkpoint port (``ckpt_``, ``clk_ckpt``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============ ===== ====== =======================================================
port         dir   width  description
============ ===== ====== =======================================================
valid        out   1      transfer available
ready        in    1      NoC takes the transfer
data         out   256    32 bytes of the snapshot
addr         out   27     byte address ``[31:5]``
last         out   1      last transfer of a snapshot
poison       out   1      the transfer holds poisoned data
phase        out   1      toggles on every ``clk_ckpt`` edge out of reset
clk          out   1      ``clk_ckpt``, forwarded, which clocks the NoC's port registers
============ ===== ====== =======================================================

APB port (``apb_``, ``pclk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

APB3 slave with 12 address bits, 32-bit data, wait states and error response.

========== ===== ====== =========================================================
port       dir   width  description
========== ===== ====== =========================================================
psel       in    1
penable    in    1      not read: an access starts on psel, and pready rises only after the handshake with the core
pwrite     in    1
paddr      in    12     byte address, bits ``[1:0]`` ignored
pwdata     in    32
prdata     out   32     valid in the cycle where pready is 1 for a read
pready     out   1      0 until the access has been carried out in the core
pslverr    out   1      valid with pready
irq        out   1      level interrupt, ``|(IRQ_STATUS & IRQ_ENABLE)``, on ``pclk``, at most
                        2 ``clk_core`` cycles and 3 ``pclk`` cycles after either register
                        changes; 0 while the APB side is in reset, from at most 6 ``pclk``
                        cycles after ``presetn`` falls until 7 to 9 ``pclk`` cycles after it
                        rises
========== ===== ====== =========================================================

Every register lives in the ``clk_core`` domain. Each access is carried to the
core by a four-phase request/acknowledge handshake with held address and data,
so an access takes about four ``pclk`` cycles. While ``rst_core_n`` is asserted
an access waits with ``pready`` at 0 and is carried out after the core leaves
reset. An access that the core carried out before a core reset reached it
completes with its own response, also while ``rst_core_n`` is low, and is not
carried out again.

Data format and stream order
----------------------------

A compressed block holds 8 values: an 8-bit exponent ``E`` in bits ``[7:0]``,
then mantissa ``i`` (``i`` = 0 to 7) in bits ``[8+W*i+W-1 : 8+W*i]``, each a
two's complement number of ``W`` bits, ``W`` from 1 to 16. The block is
``8W+8`` bits long.

Each value decodes to ``m * 2^(E-127-(W-1))`` in FP32. With ``p`` the position
of the leading one of ``|m|`` (0 to ``W-1``), the FP32 biased exponent is
``E + p - (W-1)`` and the fraction is the bits of ``|m|`` below the leading one,
left aligned. The result is exact, with these rules:

- ``m = 0`` gives +0 (``0x00000000``).
- A biased exponent of 0 or less gives +0 (flush to zero, sign dropped).
- A biased exponent of 255, reached only by ``E = 255`` and
  ``m = -2^(W-1)``, gives -infinity (``0xFF800000``), which is what the fields
  already encode.

A 32x32x32 subvolume is sent as 512 beats of 64 values. Beat ``b`` holds values
``64b`` to ``64b+63`` in x-fastest order, so a plane ``z`` is beats ``16z`` to
``16z+15``. Lane ``k`` carries values ``8k`` to ``8k+7`` of every beat as one
block, so each lane has 512 blocks per subvolume, 16 per plane, with the ``W``
of the plane. The lane's stream of a subvolume is its 512 blocks concatenated
in beat order, LSB first, in bytes of increasing address. Byte ``n`` of the
stream is at address ``BASE*64 + n`` in the lane's own pseudo-channel, with the
same ``BASE`` in all eight channels. The stream is
``16 * S`` bytes long, where ``S`` is the sum over the 32 planes of ``W+1``, and
takes ``ceil(S/4)`` requests of 64 bytes. Bits after the last block of the last
request are not read.

ECC code
~~~~~~~~

Each 64-bit word ``d[63:0]`` has a check byte ``c[7:0]`` of an extended Hamming
(72,64) code. Code positions 1 to 71 hold check bit ``c[j]`` at position
``2^j`` (``j`` = 0 to 6) and the data bits in increasing order at the other
positions (``d[0]`` at 3, ``d[1]`` at 5, ``d[2]`` at 6, ``d[3]`` at 7, ``d[4]`` at
9, and so on). ``c[j]`` for ``j`` up to 6 is the XOR of the data bits whose
position has bit ``j`` set. ``c[7]`` is the XOR of all 64 data bits and
``c[6:0]``.

At the lane, the syndrome ``s[6:0]`` is the XOR of the positions of all set
bits among positions 1 to 71, and ``q`` is the XOR of all 72 bits.

======================== =========================================================
syndrome                 outcome for the word
======================== =========================================================
``s = 0``, ``q = 0``     clean
``q = 1``, ``s <= 71``   single error at position ``s`` (0 is ``c[7]``), corrected
``q = 0``, ``s != 0``    double error, uncorrectable
``q = 1``, ``s > 71``    uncorrectable
======================== =========================================================

A beat with any uncorrectable word counts once as a double error; otherwise a
beat with any corrected word counts once as a single error.

Lane partition ``ssb_lane``
---------------------------

``ssb_lane`` has the parameter ``TRACKER_ENTRIES`` (default 48, accepted 16 to
48), which is the number of requests a lane can have outstanding. Tags run from
0 to ``TRACKER_ENTRIES-1``.

================== ===== ====== ==================== ================================================
port               dir   width  clock                description
================== ===== ====== ==================== ================================================
clk_core           in    1                           from the lane's ``clk_core`` gate at the top
clk_mem            in    1                           from the lane's ``clk_mem`` gate at the top
rst_core_n         in    1      clk_core             synchronized core reset
rst_mem_n          in    1      clk_mem              synchronized memory-side reset, also asserted by the
                                                         core reset; low across at least 3 ``clk_mem`` edges
scan_en            in    1
scan_in            in    12                          chains 0 to 5 ``clk_core``, 6 to 11 ``clk_mem``
scan_out           out   12
fab_*              \     \      clk_mem              as the fabric port above
fab_clk            out   1      clk_mem              ``clk_mem`` through the forward gate at the south edge
sreq_valid         in    1      clk_core             request descriptor from the scheduler
sreq_ready         out   1      clk_core             lane takes the descriptor
sreq_addr          in    26     clk_core             ``[31:6]`` of the 64-byte block
width_valid        in    1      clk_core             plane-width table of the next subvolume
width_ready        out   1      clk_core
width_data         in    128    clk_core             ``W-1`` of plane ``z`` on ``[4z+3:4z]``
line_valid         out   1      clk_core             one decoded block, 8 FP32 values
line_ready         in    1      clk_core
line_data          out   256    clk_core             value ``i`` on ``[32i+31:32i]``
line_poison        out   1      clk_core             a row of the block was poisoned
stat_sec_count     out   16     clk_mem              beats with a corrected error, saturating
stat_ded_count     out   16     clk_mem              beats with an uncorrectable error, saturating
stat_drop_count    out   16     clk_mem              dropped return beats, saturating
stat_ded_addr      out   27     clk_mem              ``[31:5]`` of the latest uncorrectable beat (request
                                                         address, beat index in bit 5)
stat_ded_pulse     out   1      clk_mem              1 for one ``clk_mem`` cycle per uncorrectable beat
================== ===== ====== ==================== ================================================

``sreq_ready``, ``width_ready`` and ``line_valid`` come from flops (gated by
reset), and the lane takes a transfer in every cycle in which its ready is 1 and
the valid is 1. The lane holds up to two plane-width tables, the current
subvolume's and the next one's, and frees a table after the last block of its
subvolume. The scheduler sends a subvolume's table before its first request.
The lane's lines come out in stream order, 512 per subvolume. The status
outputs are cleared by the lane's memory-side reset, which ``rst_core_n`` and
``rst_mem_n`` both assert. After ``rst_mem_n`` falls, ``line_valid``,
``sreq_ready`` and ``width_ready`` fall within 2 ``clk_core`` cycles, and no
line of a dropped subvolume follows.

The status outputs change on the second ``clk_mem`` edge after the edge that
transfers the beat at the fabric port (``stat_drop_count`` on the first), and
``stat_ded_pulse`` is 1 in the ``clk_mem`` cycle after that second edge.

APB registers
-------------

Offsets are in bytes. Reset values are after ``rst_core_n``. Reading an offset
that is not listed returns 0 with ``pslverr`` = 1; writing it has no effect and
returns ``pslverr`` = 1. Writes to read-only registers are ignored without an
error. Bits that no field names read 0 and ignore writes.

====== ================ ==== ========== ==========================================================
offset name             type reset      fields
====== ================ ==== ========== ==========================================================
0x000  ID               RO   0x53534201 block identifier and version
0x004  CTRL             RW   0          ``[0]`` ENABLE: the scheduler issues requests
0x008  STATUS           RO   0          ``[2:0]`` descriptors in the table, ``[3]`` table full,
                                        ``[4]`` checkpoint busy, 1 while a checkpointed frame is being
                                        staged or snapshot data is staged or not yet taken by the NoC,
                                        and 0 in a checkpoint-side reset, ``[8]`` column 0 halo valid,
                                        ``[9]`` column 1 halo valid
0x00C  IRQ_STATUS       W1C  0          ``[0]`` DONE, ``[1]`` ECC_DED, ``[2]`` REPLAY_INVALID,
                                        ``[3]`` MEM_ABORT, ``[4]`` CKPT_ABORT, ``[5]`` PUSH_REFUSED
0x010  IRQ_ENABLE       RW   0          same bits as IRQ_STATUS
0x014  DONE_COUNT       RO   0          ``[15:0]`` descriptors retired, wrapping
0x020  DESC_BASE        RW   0          ``[25:0]`` ``BASE``, the stream address ``[31:6]``
0x024  DESC_CKPT        RW   0          ``[26:0]`` snapshot address ``[31:5]``
0x028  DESC_FLAGS       RW   0          ``[0]`` column, ``[1]`` replay, ``[2]`` checkpoint
0x030  DESC_WIDTH0      RW   0          ``W-1`` of plane ``j`` on ``[4j+3:4j]``, planes 0 to 7
0x034  DESC_WIDTH1      RW   0          planes 8 to 15
0x038  DESC_WIDTH2      RW   0          planes 16 to 23
0x03C  DESC_WIDTH3      RW   0          planes 24 to 31
0x040  DESC_PUSH        WO   \          any write pushes the staged descriptor; a read returns 0
                                        without an error and pushes nothing
0x100  LANE_SEC(k)      RO   0          at ``0x100 + 16k``: ``[15:0]`` lane k ``stat_sec_count``
0x104  LANE_DED(k)      RO   0          at ``0x104 + 16k``: ``[15:0]`` lane k ``stat_ded_count``
0x108  LANE_DROP(k)     RO   0          at ``0x108 + 16k``: ``[15:0]`` lane k ``stat_drop_count``
0x10C  LANE_DED_ADDR(k) RO   0          at ``0x10C + 16k``: ``[26:0]`` lane k ``stat_ded_addr``
====== ================ ==== ========== ==========================================================

The DESC registers stage one descriptor and keep their values after a push, so
a sequence that differs only in a few fields needs only those writes. The lane
counters are read as they stand in the lane, so LANE registers show a change of
``stat_*`` one ``clk_core`` cycle after it. They are cleared with the lane's
memory side, by ``rst_mem_n`` or ``rst_core_n``, and not by ``presetn``.

Interrupt causes, each with the ``clk_core`` edge that sets it in IRQ_STATUS:

- DONE: a descriptor retired, which is when its last stencil beat was taken and,
  for a checkpoint, its last quarter-beat was staged. Set 2 cycles after the
  edge that transfers the last beat, with the DONE_COUNT increment.
- ECC_DED: a lane counted an uncorrectable beat. Set 5 cycles after the
  ``clk_mem`` edge that transfers the beat at the fabric port.
- REPLAY_INVALID: a replay found its column's halo invalid. Set at least one
  cycle before the replay's first beat is offered.
- MEM_ABORT: a memory-side reset dropped at least one descriptor. Set on the
  second edge after ``fab<k>_rsp_ready`` falls, or, for an open frame alone
  while the stencil port is full, on the edge that loads its end beat.
- CKPT_ABORT: a checkpoint-side reset dropped staged or pending snapshot data.
  Set 2 cycles after ``ckpt_phase`` is forced to 0, or, for a checkpointed frame
  that begins in the reset, before its first beat is offered.
- PUSH_REFUSED: a push found the table full or the memory side in reset. Set
  when the core carries out the push, before its ``pready``.

Frames and descriptors
----------------------

A push copies the staged descriptor into a table of 4 entries. Descriptors are
handled in push order. For each descriptor the scheduler sends each lane the
plane-width table and then issues the stream's ``ceil(S/4)`` requests at
addresses ``BASE`` to ``BASE + ceil(S/4) - 1``, as long as CTRL.ENABLE is 1.
Requests of the next descriptor may be issued while the window still sends the
current one.

Each descriptor gives one stencil frame:

- With ``replay`` = 0, the frame is the 512 live beats.
- With ``replay`` = 1, the frame is 128 halo beats of the descriptor's column
  (``sten_halo`` = 1) and then the 512 live beats. The halo beats are planes 24 to
  31 of the last subvolume of that column that completed, in beat order.
- ``sten_first`` marks the frame's first beat, ``sten_last`` its last.
  ``sten_column`` is the descriptor's column on every beat.
- ``sten_poison`` of a live beat is the OR of the eight lanes' ``line_poison``.
  A halo beat carries the poison stored with it. Every halo beat of a replay of
  an invalid column carries poison, and REPLAY_INVALID is set once.

Live beats of planes 24 to 31 (beats 384 to 511) are written to the halo store
of the descriptor's column, with their poison, in the cycle the window loads
them for the stencil port. The column's halo is invalid from its first such
write until its last (beat 511). It is also invalid after a core reset, and
after a memory-side reset that cuts short or drops a descriptor of that column,
whatever plane the frame had reached and even if the frame had sent no beat. It
stays invalid until a later subvolume of the column writes beat 511, so a
replay after an abort never sends the planes of an older subvolume as clean
data.
Software that restarts a column after a memory-side reset must start it with a
descriptor without replay, or accept the poisoned halo beats and REPLAY_INVALID.

With ``checkpoint`` = 1, each live beat is also staged for the NoC. Beat ``b``
becomes the eight transfers ``n = 8b`` to ``8b+7`` with ``ckpt_addr`` =
``DESC_CKPT + n``, ``ckpt_data`` = beat bits ``[256*(n mod 8)+255 : 256*(n mod 8)]``
and the beat's poison. Transfer 4095 carries ``ckpt_last``. The stencil frame of a
checkpointed descriptor is paced by the NoC, because the staging store holds only
64 beats. The NoC takes each transfer as a write to its address. The block gives
the NoC no reset, so a snapshot that a checkpoint-side or core reset cuts ends
without ``ckpt_last``, and the cut is known from CKPT_ABORT or from the core
reset.

End beats after a reset
~~~~~~~~~~~~~~~~~~~~~~~

The engine is not reset by the block, so a frame that a reset cuts short is
closed by an end beat on the stencil port. Every end beat has ``sten_last`` = 1,
``sten_poison`` = 1, ``sten_first`` = 0, ``sten_halo`` = 0 and ``sten_data`` all
zeros.

- After every core reset, including the first after power-up, the window sends
  exactly one end beat with ``sten_column`` = 0 before the first beat of any new
  frame. It is offered as soon as the core side leaves reset and is held until
  the engine takes it. It is sent whether or not a frame was open, because the
  core reset clears the record of the frame.
- After a memory-side reset with a frame open, the window sends one end beat
  with the frame's ``sten_column`` (see Outcomes where requests meet).

An engine that has no frame open discards an end beat. An engine with a frame
open ends the frame there and treats it as poisoned.

Timing of the frame
~~~~~~~~~~~~~~~~~~~

Frame time runs from one frame's first beat to the next frame's first beat.
Back-to-back subvolumes of one column without replay or checkpoint, with the
stencil port always ready and the memory answering within the latency that the
tracker hides, take ``T = 512 * max(1, (8W+8)/128)`` core cycles a frame at the
worst plane width ``W``: 512 cycles for ``W`` up to 15 and 544 for ``W`` = 16.
``T`` bounds the mean over back-to-back frames, and each frame when the memory
returns every beat in request order at one latency:

- Any ``n`` back-to-back frames take at most ``n*T + 2*(Lmax - Lmin)`` core
  cycles, where ``Lmax`` and ``Lmin`` are the longest and shortest return
  latencies in ``clk_mem`` cycles, from request transfer to beat transfer.
- A single frame can therefore exceed ``T`` by up to ``2*(Lmax - Lmin)``
  cycles when returns come back in any order. At ``W`` = 15 and 16 the fabric
  has no slack, and a frame starts when the first rows of its subvolume are
  complete in all eight lanes, so reordered returns move each frame boundary
  either way and later frames make up the excess.

A replay adds 129 cycles to its frame: 128 halo beats, and one cycle in which
the single-port halo macros turn from the previous frame's last halo write to
the first replay read. That cycle comes before the replay's first beat, so the
replay frame is measured from the last beat of the frame before it to its own
last beat (641 cycles for ``W`` up to 15). A checkpointed
frame runs at the NoC rate of one 32-byte transfer per ``clk_ckpt`` cycle, 4096
``clk_ckpt`` cycles (16,384 core cycles) per subvolume when the NoC is always
ready.

The halo latency is measured on an idle lane set: the lanes have sent every
older line, the stencil port is ready, and the eight return beats that hold the
first block of a halo plane arrive on one ``clk_mem`` edge. From that edge to the
``clk_core`` edge where the stencil port first presents the beat, at most 20 core
cycles pass. The halo store is written on that same edge. Each ``clk_mem`` cycle
of spread between the eight lanes' beats adds at most 2 core cycles.

Outcomes where requests meet
----------------------------

========================================================= ===========================================================
case                                                      outcome
========================================================= ===========================================================
return on a tag that is not outstanding                   dropped, ``stat_drop_count`` + 1, no row written, not
                                                          checked for ECC (only ``stat_drop_count`` counts it)
second return of the same beat of an outstanding tag      dropped, ``stat_drop_count`` + 1, first data kept, not
                                                          checked for ECC (only ``stat_drop_count`` counts it)
both beats of a request in one order or the other         both rows written; the entry is freed by the second
returns of different requests in any order                rows complete in stream order; lines leave in order
line port stalled until all 64 slots are allocated and    rows complete only up to the first row of the next slot to be
written, or the lane idle after 64 requests               allocated; each line leaves once, from the rows written for it
return beat during a memory-side reset                    not accepted (``rsp_ready`` = 0)
return beat of a request issued before a reset of the     the fabric endpoint is reset by ``fab<k>_rst_n`` and drops it;
lane's memory side (core or memory-side reset)            if it still arrives its tag is not outstanding (dropped)
uncorrectable word in a beat                              row poisoned, every line with a block from that row poisoned,
                                                          ``stat_ded_*`` updated, ECC_DED set
push while the table holds 4 descriptors                  refused, ``pslverr`` = 1, PUSH_REFUSED set, table unchanged
push while the memory side is in reset                    refused, ``pslverr`` = 1, PUSH_REFUSED set
DESC write while earlier descriptors run                  only the staged copy changes; pushed copies are unaffected
CTRL.ENABLE cleared while requests are being issued       no new request; issued requests and the window complete
IRQ_STATUS write-1-to-clear in the cycle a cause sets     the bit stays set
replay of the column whose halo planes are being written  the replay's reads follow the earlier frame's last write
                                                          (frames are strictly ordered), so the replay sends those planes
replay of a column whose halo is invalid                  128 poisoned halo beats, REPLAY_INVALID set, frame continues
memory-side reset with a frame open                       a frame is open once its first beat is loaded; the window
                                                          loads no live or halo beat from the second ``clk_core``
                                                          edge after ``fab<k>_rsp_ready`` falls (the 5th to 8th edge
                                                          after the pin), and a frame that loaded its last beat
                                                          before that edge retires when the beat is taken; for a
                                                          frame still open the window sends one beat with ``last`` =
                                                          1, ``poison`` = 1, ``first`` = 0, ``halo`` = 0, the frame's
                                                          ``column`` and data 0, when the stencil port is ready;
                                                          every other descriptor is dropped; MEM_ABORT set if one was
                                                          dropped
memory-side reset that cuts short or drops a descriptor   the halo of the descriptor's column is invalid until a later
                                                          subvolume of the column completes, at whatever plane the frame
                                                          was cut and also for a descriptor dropped before its first
                                                          beat; a later replay of that column sends 128 poisoned halo
                                                          beats and sets REPLAY_INVALID
core reset, with or without a frame open                  one end beat (``last`` = 1, ``poison`` = 1, ``first`` = 0,
                                                          ``halo`` = 0, ``column`` = 0, data 0) is offered as soon as the
                                                          core side leaves reset, before any new frame; both columns'
                                                          halos are invalid; a snapshot under way ends without
                                                          ``ckpt_last`` and without an abort transfer
memory-side reset during a checkpointed frame             before the snapshot's last beat is staged: staged data not yet
                                                          sent is dropped; a transfer loaded into the port before the
                                                          memory reset is seen in the core still goes, and if a
                                                          transfer of the snapshot was loaded, one more follows with
                                                          ``last`` = 1, ``poison`` = 1, data 0, at the next address;
                                                          a snapshot whose last beat is staged drains whole after the
                                                          reset, with no abort transfer
checkpoint-side reset                                     staged data and the rest of the current snapshot are dropped;
                                                          a checkpointed frame that begins while the checkpoint side is
                                                          in reset sends none of its snapshot, and one that is under
                                                          way, halo beats included, sends none of the rest; a frame
                                                          that begins after the reset is staged whole; the snapshot
                                                          ends without ``ckpt_last`` and without an abort transfer of
                                                          its own, and an abort transfer that a memory-side reset owes
                                                          goes only if the NoC has taken it before the checkpoint
                                                          side's reset; the stencil frame goes on at full rate;
                                                          CKPT_ABORT set; the descriptor still retires (DONE) when its
                                                          frame ends
APB access during a core reset                            waits (``pready`` = 0), then is carried out once
APB reset in the middle of an access                      the access takes effect once or not at all
========================================================= ===========================================================

Resets
------

The four reset pins may be asserted and released at any time, in any order and
without relation to the clocks. Each is sampled as data by a synchronizer of the
clock named above, so both of its edges take effect on clock edges. The minimum
low time is 6 ``clk_core`` cycles for ``rst_core_n`` and ``rst_ckpt_n``, 4
``clk_core`` cycles for ``rst_mem_n`` and 3 ``pclk`` cycles for ``presetn``. After a pin falls, the
valid, ready and phase outputs of its domain are 0 within these times:

============ ====================== ============================================
pin          domain                 outputs at 0 at most this long after the pin
============ ====================== ============================================
rst_core_n   core                   5 ``clk_core`` cycles
rst_core_n   memory, checkpoint     as for their own pins below
rst_mem_n    memory                 6 ``clk_core`` cycles
rst_ckpt_n   checkpoint             8 ``clk_core`` cycles
presetn      APB                    5 ``pclk`` cycles
============ ====================== ============================================

The release, the restart of the divided clocks after a core reset and the
effect of each reset are specified in YEADON-SSB plan, Resets. In ``test_mode``
the reset pins act directly.

While a domain is in reset, no port of that domain accepts or offers a
transfer. The first access after a reset ends may come in the first cycle of
that domain.
