YEADON-SSB models
=================

The lane's tracker and queue ordering rules are model-checked in Murphi, and a
Python reference model gives the expected port streams for the testbench.
``make -C model model`` (or ``make model`` at the top) runs both outside CI in
about two minutes, with build products in ``build/model/``.

Reference model
---------------

The reference model is plain Python 3.11 with the standard library, in
``model/``. It follows YEADON-SSB interface, sections Data format and stream
order, ECC code, and Frames and descriptors.

================ ==================================================================
module           contents
================ ==================================================================
``ecc.py``       (72,64) check byte, syndrome, correction and the beat outcome
``block.py``     packing and unpacking of a block, FP32 decoding with the flush and
                 -infinity rules, and an encoder from FP32 values
``stream.py``    a subvolume as 512 x 8 blocks, the lane stream, its queue rows,
                 its return beats with check bytes, and a row decoder with poison
``lane.py``      one lane at transaction level: request order, tag checks, drops,
                 ECC counters and the lines that come out, in order
``window.py``    the stencil and checkpoint ports for a sequence of pushes and
                 resets, with the halo store, replay, poison and aborts
``selftest.py``  round trips and hand-worked vectors
================ ==================================================================

``python3 -m model.selftest`` prints one line per test and a closing
``N passed, N failed``. With ``--wrong`` it changes one hand-worked check byte
and must fail, which ``make -C model selftest`` also checks.

The encoder picks the smallest exponent at which all eight values fit and rounds
to nearest, so any decoded block encodes back to the same FP32 values. It exists
to make test data from a wavefield. The hardware only decodes.

We had to fix some points that YEADON-SSB interface leaves open. The model uses
them, and the testbench should too.

- Byte ``j`` of a return beat is ``rsp_data[8j+7:8j]``, so word ``i`` is bytes
  ``8i`` to ``8i+7`` in little-endian order.
- An uncorrectable word is written to the queue as received. The data of a
  poisoned line, of a poisoned stencil beat and of a halo beat of an invalid
  column is not defined, and only its poison is checked.
- A frame is open once its first beat has been loaded into the stencil output
  register. A memory-side reset before that sends no abort beat. The abort beat
  has ``first`` = 0, ``halo`` = 0 and the frame's ``column``.
- A checkpointed descriptor whose snapshot was cut by a checkpoint-side reset
  still retires (DONE) when its frame ends.
- ``stat_ded_addr`` holds the request address with the beat index below it.
- ECC_DED and the lane counters of a frame cut by a memory-side reset depend on
  which beats returned before it, and the model does not predict them.

Test vectors
~~~~~~~~~~~~

``tests/cases/generate.py`` writes the vector files beside itself, and
``make -C model cases-check`` regenerates them into the build folder and
compares. Every file is for ``$readmemh``, one word per line, with fields
separated by ``_`` and a first line saying that it is generated.

============================ =============================================================================
file                         one line
============================ =============================================================================
``block_decode.hex``         ``W-1`` (4 bits), block (136), 8 FP32 values (256), for every ``W``
``ecc_words.hex``            outcome (4: 0 clean, 1 corrected, 2 uncorrectable), received data (64), received
                             check byte (8), data after correction (64)
``lane_config.hex``          width table (128), ``BASE`` (26), requests, single errors, double errors,
                             ``stat_ded_addr``
``lane_beats.hex``           one return beat of lane 0 in stream order: check bytes (32), data (256); line
                             ``2i+b`` is request ``BASE+i``, beat ``b``, with three single and one double error
``lane_lines.hex``           expected line in order: poison (4), ``line_data`` (256)
``subvolume_X_config.hex``   width table, ``BASE`` and requests per lane of subvolume ``a`` or ``b``
``subvolume_X_beats.hex``    return beats of lanes 0 to 7 in turn, stream order within a lane
``subvolume_X_window.hex``   the 512 stencil beats (2048 bits each)
``sequence_operations.hex``  kind (0 push, 1 memory-side reset, 2 checkpoint-side reset), subvolume,
                             flags (column, replay, checkpoint), ``DESC_CKPT`` (27), loaded beats (16),
                             checkpoint transfers taken (16)
``sequence_faults.hex``      lane, address (26), beat, word, code position to flip in the memory image
``sequence_stencil.hex``     flags (checked, first, last, halo, column, poison), source (0 live, 1 halo,
                             2 abort), subvolume, beat of ``subvolume_X_window.hex`` that holds the data
``sequence_checkpoint.hex``  flags (checked, last, poison), ``ckpt_addr`` (27), subvolume, beat, part
``sequence_result.hex``      DONE_COUNT, IRQ_STATUS
============================ =============================================================================

Subvolume ``a`` is a compressed Ricker wavefront at widths 3 to 16, and
subvolume ``b`` has random exponents and mantissas at random widths that include
1 and 16. The sequence pushes a checkpointed frame with a double error in a halo
plane, a column switch, a replay of each column, a memory-side reset within
planes 24 to 31 and the replay of the column it left invalid, a checkpoint-side
reset, and a memory-side reset during a checkpointed frame. An abort beat and an
abort transfer have zero data and the flag ``checked``.

Murphi models
-------------

Both models are at the smallest size at which requests collide: 2 tracker
entries, 4 queue slots (8 rows) and a core-to-memory queue of 2. Request numbers
are kept modulo 8, two laps of the queue. A row holds the number and beat of the
request that wrote it, and the second beat of every other request of a slot
carries an uncorrectable error, so that poison alternates in every slot. The
fabric returns beats in any order and may also return a beat on a tag that is
not outstanding or repeat a beat while its request is outstanding. The
scheduler offers and the aligner takes rows whenever they like.

``lane_protocol.m`` has one rule per message: a request descriptor taken with a
credit, a pop into an entry and a slot, the fabric taking the request, a return
beat looked up as it arrives, a row write, a completion step, a row read (with
the credit back after the second row of a slot), and a memory-side reset that
resets the lane's two sides and the fabric endpoint together. Rules fire in any
order, so the result does not depend on the relative speed of the units. A
message that the receiving state does not expect is an error: a request on a
tag that the fabric holds, a row write for a slot with no owner, a second write
of a row, a credit with all credits free, and a pop of an entry that was never
pushed.

``lane_pipeline.m`` fires one rule per ``clk_core`` edge, with a ``clk_mem``
edge on every second one. It has the tables of the lane partition of YEADON-SSB
plan: the core-to-memory queue (written on ``clk_core``, read on ``clk_mem``),
the tracker with valid, issued, slot, address and beat-received bits, the
fabric request register (loaded only when it was empty before the edge, so one
request every two ``clk_mem`` edges), the return register, the syndrome
register (row written, written and poison bits set, on the next ``clk_mem``
edge), the completion pointer with its lap bit that moves up to two rows per
``clk_mem`` edge and includes the row written on the same edge, the read
pointer and the credits on ``clk_core``, and the read compare against the
completion pointer of the last ``clk_mem`` edge. The tag is looked up as the
beat is taken from the port, which frees an entry on that edge, as
``ssb_tracker`` does. A lookup from the return register one edge later is the
alternative ``LOOKUP_AT_PORT`` = false, and it passes as well. The memory-side
reset is asserted after any ``clk_core`` edge and gates the ports at once, and
each side sees it through its own reset register stage. It is released on the
``clk_mem`` edge that completes two ``clk_mem`` edges.

Both check the same properties.

- Ownership: one owner per slot at allocation, one entry per slot, the fabric
  never takes a tag that it holds, and the tracker and the fabric agree on the
  request of a tag.
- Data: every row read holds the beat of the request that owns the slot in the
  current lap, with a matching poison bit, never an old lap's, an old reset's or
  a dropped return's.
- Order: rows are read in request order, and the completion pointer stays within
  one queue of the read pointer.
- Deadlock: from every state every credit can come back (a liveness property).

========================================== ========== ======= ==========
model                                      states     time    result
========================================== ========== ======= ==========
``lane_protocol``                          83,190     1 s     no error
``lane_pipeline``                          301,936    43 s    no error
``lane_pipeline``, row bits not reset      656,190    99 s    no error
``lane_pipeline``, same-edge reuse         345,315    52 s    no error
``lane_pipeline``, lookup one edge later   528,447    91 s    no error
========================================== ========== ======= ==========

A state is 199 bits in ``lane_protocol`` and 225 bits in ``lane_pipeline``.
Times are on two threads, most of it the liveness proof. The last three rows
are ``make -C model alternatives``, which is not part of ``make model``.

The models leave out the data path (rows hold request numbers, not bits), the
ECC logic, the aligner's discarding of rows up to the next slot boundary (every
row is read), the plane-width tables, the top's scheduler beyond a stream of
numbered descriptors, the counters, ``rst_core_n`` and the full sizes of 32
entries, 64 slots and a queue of 4. The reset is released at its minimum
length, because a longer one only holds the cleared state longer.
``lane_protocol`` resets both sides of the lane in one step, and
``lane_pipeline`` covers the edges in between.

Findings and decisions
----------------------

We state these for the specification. Each one that was a fault has a
counterexample below.

- The completion pointer passes a row only while the row's slot has been
  allocated in the current lap. Without that bound it passes rows of the last
  lap whose written bits are still set, because these bits are cleared only at
  allocation. YEADON-SSB plan has the bound already.
- A return beat hits a tracker entry only when the entry is valid, its beat has
  not been received, and its request has been taken by the fabric. Without the
  last condition a return on a tag whose request still waits in the request
  register (or is being registered on that edge) is written, although the tag is
  not outstanding at the port. The plan's tracker does not state it.
  ``ssb_tracker`` has it as a compare with the tag of a request that is still
  held in the request register.
- A tag is outstanding from the edge after its request transfer to the edge of
  the transfer of its second beat. A return on the same edge as its own request
  is dropped, and the fabric never sends one.
- A duplicate beat can only be told apart while its request is outstanding. A
  copy that arrives after the second beat and after the tag has been reissued
  is written as a beat of the new request. The fabric never sends one, and the
  testbench injects duplicates only between a request's two beats, or after
  them while the tag has not been reissued.
- ``rst_mem_n`` must clear on the memory side the core-to-memory queue's read
  pointer, the allocation pointer, the tracker's valid and issued bits, the
  fabric request register, the return and syndrome registers, the completion
  pointer and the counters. The core side must clear the queue's write pointer,
  the credits (to 64), the read pointer and the decoder state, and the top drops
  its descriptors. Leaving out the request register, the return and syndrome
  registers, or the core side's pointers breaks ownership or data.
- The written and poison bits need no reset, because of the allocation bound.
  Clearing them, as the plan does, is also correct. Both pass (``make -C model
  alternatives``).
- The fabric endpoint must drop every outstanding request and every beat not
  yet transferred. A beat kept across the reset lands on a reused tag and
  cannot be detected.
- Each side must see the synchronized reset on at least two edges of its own
  clock, while the port gates use the synchronizer output. With one edge the
  gate opens while the request register still holds a request from before the
  reset, and the fabric takes it.
- Reusing an entry on the edge that frees it is also safe (alternatives run).
  The models reuse it from the next ``clk_mem`` edge.
- The return lookup may be made at the port or from the return register. Both
  pass, because the slot travels with the beat and the entry is freed by the
  same lookup that accepts its second beat.
- Inside the reset the memory side may still pop garbage from the queue whose
  write pointer the core side has already cleared. Nothing leaves the gated
  ports and its own reset stage clears it, so the models check the memory side
  only outside the reset.

Counterexamples
---------------

``make -C model counterexamples`` flips one design choice at a time and checks
that the named property fails. These runs use one thread, so the search is
breadth first and the trace is the shortest. The traces are in
``build/model/*.log``. Each becomes a testbench test, run at full size with the
reference model checking lines, beats and counters.

=============================== ============================== =================================================
choice flipped                  property that fails            shortest trace
=============================== ============================== =================================================
no allocation bound             order (completion laps read)   four requests complete and none is read, the
                                                               pointer passes row 0 again on its stale bit
return hits before issue        data                           a return on tag 0 while its request waits is
                                                               written and read
return and syndrome not reset   ownership (row write)          a beat in the return register is written after
                                                               the reset into a slot with no owner
request register not reset      ownership (fabric tag)         the old request issues after the reset and the
                                                               new one reuses its tag
core side keeps its pointers    order                          the read pointer stays at row 1 while completion
                                                               restarts at 0
fabric keeps a beat             data                           an old beat lands on tag 0 of the first request
                                                               after the reset
late duplicate                  data, ownership                a copy of beat 1 hits the reissued tag 0
reset seen on one edge          ownership (fabric tag)         the gate opens before the reset stage clears
                                                               the request register
=============================== ============================== =================================================

Tests for the testbench
~~~~~~~~~~~~~~~~~~~~~~~

``lane_completion_stops_at_unallocated_slot``
  Push a descriptor with W = 8 on every plane (S = 288, 72 requests, so the
  queue wraps to slot 8) and let its frame finish. Wait 1,000 ``clk_core``
  cycles, push a second descriptor and hold every return of it back for 200
  ``clk_mem`` cycles. No line and no stencil beat may appear before its first
  return beats arrive, and its beats must match the model.

``return_on_tag_before_request``
  Hold ``fab_req_ready`` low on one lane. While ``fab_req_valid`` shows tag
  ``t``, present one return with ``rsp_tag`` = ``t``, beat 0, random data and
  correct check bytes. Then raise the ready and return the real beats. The lane
  counts one drop, and the lines and poison match the model.

``mem_reset_with_return_in_ecc``
  Return beats on consecutive ``clk_mem`` edges and assert ``rst_mem_n`` just
  after the edge that transfers a beat, at the minimum length. Repeat with the
  reset one ``clk_mem`` edge later. After the release push a new descriptor
  whose stream uses the same slots. Its beats must match the model, with no
  poison.

``mem_reset_with_request_waiting``
  Hold ``fab_req_ready`` low so that a request waits, and assert ``rst_mem_n``
  at the minimum length. Repeat with the reset asserted in the ``clk_core``
  cycle of a ``sreq`` transfer. Keep the ready high from the release.
  ``fab_req_valid`` stays 0 until the lane takes a new descriptor, and the first
  request carries that descriptor's ``BASE``.

``mem_reset_restores_credits``
  Assert ``rst_mem_n`` while descriptors wait in the core-to-memory queue and the
  aligner has read the first row of a slot but not the second. After the
  release, with ``fab_req_ready`` low, each lane takes exactly 64 descriptors
  before ``sreq_ready`` falls. Then a new frame matches the model from its first
  beat.

``stale_return_after_mem_reset``
  After a memory-side reset with requests outstanding, and before the first new
  request, present a return on a tag that was outstanding before the reset. It is
  dropped and counted. The memory model of the testbench otherwise drops all its
  requests in the reset.

``duplicate_return``
  Return beat 0 of a request twice before its beat 1, and once more after beat 1
  while no descriptor is pending, so the tag is not reissued. Both copies are
  dropped and counted, and the lines keep the first data.
