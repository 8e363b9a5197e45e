Release run of 0543c15: L13 and T24
===================================

``make signoff RESUME=1`` (NUM_CORES=12, SIGNOFF_CORES=3,
TOP_SIGNOFF_CORES=14) in the clone of the release run of 79d1e4c, whose
build survived. Only ``eco_mend.tcl`` had changed, so both levels' stages,
the lane's views and the top's ECO up to its check (T23's) were kept, and
the mending round, its final check, the fill, GDS and signoff ran again.

A first resume at 17dfb58 (clock cells moved onto their rails' feeds, clock
pin aim 55 ps, hold margin 25 ps) stopped in the round's FF session:
``repair_timing -hold`` with 25 ps at every endpoint ended with RSZ-0060
(buffer limit) after 4,285 buffers; 2,246 endpoints lie below 15 ps at FF.
0543c15 repairs every endpoint to 10 ps at FF and, with
``rsz::repair_hold_pin``, the 16 endpoints that miss at the session's start
and the SRAM inputs below 25 ps (566 endpoints) to 25 ps.

Lane (L13): ``SIGNOFF PASS ssb_lane: 28 passed``, the figures of L12.

Top (T24), the round (reports ``eco_mend_slow.rpt``, ``eco_mend_fast.rpt``):

.. code-block:: text

   (SS) start                setup  -5.1 ps  hold  -8.0 ps
        clock nets above 55 ps: 46 (20 SRAM clock buffers BUFx4 to BUFx5, 25 leaves split)
        clock cells above 1.5 mV of rail drop: 16, 13 moved onto their feeds, 3 left
   (SS) hold repaired        setup +18.2 ps  hold +25.1 ps
   (FF) start                hold -14.4 ps (TNS -85.5 ps), 50 slew pins
   (FF) round's endpoints    566 to 25 ps or more; hold +10.0 ps elsewhere
   nets routed again: 3320 (79 min on twelve threads, 0 violations)
   final (SS)   setup -15.1 ps  hold  -9.2 ps  3 slew pins  clock pin slew 55.3 ps
   final (FF)   setup +253.0 ps hold -34.8 ps (TNS -2,813 ps)  clock pin slew 54.1 ps

The top's signoff (3,708 s): ``SIGNOFF FAIL yeadon_ssb (not signed off): 25
passed; failed: ir, electrical; open: slack, clocks``. ir fails only on its
pending row, which had nothing left to hold: the drop passes, 1.93% on VDD
(worst at clkload50 beside clkbuf_leaf_39_top_clk_core_regs, which
legalization left in place) and 1.94% on VSS, against 2.0109% on VDD in T23.
electrical: 3 slew pins at SS (place21835/A 375.3 ps). slack: setup -15.1
ps at SS (3 endpoints), hold -34.8 ps at FF (354), -24.9 ps at TT (106),
-9.2 ps at SS (34), worst u_window.g_buffer[6].entry0_q[84] into
slice_read_q[1] at SI, in the channel whose leaf buffer was moved. clocks:
register clock pin slew passes; port skew of clk_core 56.6 ps against
47.05 ps. drc, lvs, routing, gatesim (24 of 24), mutants, bench, coverage,
power and the rest pass.

Cause: the moved clock buffers (among them BUFx16f trunk buffers such as
max_length26777, 27 ps faster at FF after the route) kept their nets' old
extraction in the round's sessions, so its repairs did not see the moved
arrivals. A clock change must be routed and extracted before the data
repairs that depend on it: moves and splits belong before the ECO's route.
Own checks: the lane's 7 pass; the top's flat_timing, clock_skew (229.6 ps),
insertion_delay (684.3 ps) and crossing_offset (126.1 ps) fail, floorplan,
SLVT share and scan flush pass. Picture: ``yeadon_ssb_T24.png``. SRAM inputs
below the derated hold at FF in the final database (flow timing): 22, worst
-12.4 ps (halo bank 12, wd_in[115]).
