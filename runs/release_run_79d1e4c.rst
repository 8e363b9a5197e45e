Release run of 79d1e4c: L12 and T23
===================================

``make signoff`` (``scripts/signoff.sh``, NUM_CORES=12) on a fresh clone with
``build/`` linked to an empty folder on a new machine, signoff 1.6d. It
started at 21:59 on 6535a4f with SIGNOFF_CORES=4. The top's ECO then gained
its mending round (47ce223), so the run was stopped in the lane's first
detailed route and started again at 22:15 with ``RESUME=1`` and
SIGNOFF_CORES=6: the lane's stages were kept up to that route, and the top
had not begun. The mending round then split long clock leaves (79d1e4c), so
the run was stopped once more at 23:40, in the top's repair after the tree,
and resumed at 79d1e4c, which changes only ``eco_mend.tcl``: both levels'
stages and the lane's views were kept (``resume: the lane's views kept``),
and the lane's signoff ran again beside the top.

Lane (L12)
----------

The lane's inputs are those of L11, and so are its figures: ``SIGNOFF PASS
ssb_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record``, setup +11.85 ps (SS), hold +11.2 ps (FF), power 36.1 mW,
utilization 55.1%, static drop 0.73%, gatesim 24 of 24. ``lane-views`` passed
after 3,109 s.

Top (T23)
---------

The top's RTL, constraints and flow up to its ECO are those of T22 (run
2dd319d), and every figure up to the ECO's check came out the same as T22's:
global route setup WNS at FF +236.2 ps and hold -141.4 ps at FF, no
overflow. Detailed route took 81 min 47 s on twelve threads (T22: 66 min,
without the lane's signoff beside it) and ended with no violation.

The ECO (same script as T22's), the session's own extraction at each start:

.. code-block:: text

   (SS) start              setup  -47.2 ps  hold -77.6 ps  slew and cap violations 92
   (SS) legalized          setup   +5.9 ps  hold +10.1 ps  slew and cap violations 0
   (FF) start              setup +255.8 ps  hold -39.9 ps  slew and cap violations 50
   (FF) hold repaired      setup +255.8 ps  hold  -9.0 ps  (guard 400 ps)
   nets routed again: 5830, kept with their wires: 72559
   check (SS)              setup   -5.1 ps  hold  -8.0 ps  slew and cap violations 0
                           worst register clock pin slew 124.9 ps at u_window.g_buffer[4].g_slice[3].halo$_DFF_P_/CLK
   check (FF)              setup +244.4 ps  hold -24.4 ps  slew and cap violations 82
                           worst register clock pin slew 121.2 ps (the same pin)

The register clock pin slew is almost the same at SS and FF: it is the
wire's, on leaves up to 100 um long in the window.

The mending round (``eco_mend.tcl``) on the check's extraction:

.. code-block:: text

   (SS) start                        setup  -5.1 ps  hold  -8.0 ps
        register clock pins above 75.0 ps: on 9 nets, each already BUFx24_SL; 9 leaves split
        (clknet_leaf_39_top_clk_core_regs 124.9 ps, clknet_leaf_55 120.4 ps, the window's
        entry leaves of buffers 4 and 5 80.5 to 117.4 ps)
   (SS) setup repaired               setup  +5.2 ps  hold  -8.0 ps
   (SS) hold repaired                setup  +5.2 ps  hold +10.1 ps
   (FF) start                        setup +253.4 ps hold -23.7 ps  slew and cap violations 50
   (FF) slew drivers sized           (one net, place25513, took a buffer for 92 loads)  0 violations
   (FF) hold repaired                setup +258.0 ps hold +10.0 ps
   nets routed again: 1105, kept with their wires: 77858

FF repair_design left the 50 slew pins as they were (they were on one net
of 92 loads), and the round's own slew step took them.

The round's route of the 1,105 changed nets took 71 min 52 s on twelve
threads (2,706 violations after the first pass, 87, 44, then 0 after the
fourth). The top was then extracted again and judged (step ``final``):

.. code-block:: text

   final (SS)   setup  -0.5 ps (TNS -1.0 ps)  hold  -1.6 ps  slew and cap violations 0
                worst register clock pin slew 76.2 ps at u_window.quarter_part_q[1812]$_DFF_P_/CLK
   final (FF)   setup +257.6 ps  hold -10.2 ps (TNS -36.2 ps)  slew and cap violations 0
                worst register clock pin slew 73.2 ps (the same pin)

The setup misses at SS are the lane 7 core reset copy
(``u_clock_unit.g_lane_core_reset[7].release_q``) into the halo ports'
``free_we_q`` (two endpoints), as before the round. The hold misses at FF
(six endpoints) are the checkpoint relay register into the window's part
register at SI (``relay_data_q[219]`` to ``quarter_part_q[1785]``). The
round runs once, so these are left. The clock pin slew
is again nearly the same at SS and FF: the round's aim of 75 ps at SS was
taken from the cells' ratio of SS to TT slew (about 1.45), which does not
hold for a wire's slew, so at TT these pins stay above signoff's 60 ps.
The ECO variant was filled and written to GDS (``top-eco: pass (17074 s)``
from the resumed start at 23:40). Picture: ``yeadon_ssb_release.png``.

The top's signoff
-----------------

The script's own signoff step started at 04:25 with ``-j 6``; it was stopped
at once and the same command was run by hand with ``-j 14``, so that more of
it would end within the session: ``signoff run signoff/yeadon_ssb.toml -j 14
--record -D lane_views=build/flow/ssb_lane/views_final --out
build/signoff/yeadon_ssb``, in the run's clone moved to bf983c9 beforehand.
bf983c9 differs from 79d1e4c only in documents, run records and
``signoff/pending`` (rows of the top's slack and clocks with T23's figures,
the rows of electrical and levels taken off), none of which the flow reads.

Not yet ended
-------------

Its results as they came (seconds from its start at 04:25):

.. code-block:: text

   PASS  lock, size, placement, design, structure, crossings (6 of 6), grid, equiv (151 s)
   PASS  parasitics, electrical (13 of 13), corners (305 s)
   OPEN  slack        29 of 36: setup func SS -0.5 ps (2 endpoints, the lane 7 core reset copy
                      into u_halo_store.g_port[3].free_we_q); hold SS -1.6 ps (1), TT -6.7 ps (5),
                      FF -10.2 ps (6), in both modes, worst u_ckpt_stage.relay_data_q[219] to
                      u_window.quarter_part_q[1785]/SI
   PASS  coverage, macros (11 of 11), bench (16 of 16), lvs, power, gatesim (24 of 24) (1161 s)
   OPEN  ir           1 of 2: VDD 2.0109% (at most 2), 14.1 mV at clkbuf_leaf_8_top_clk_core
                      (470.934, 193.59); VSS passes (1618 s)
   PASS  rtl, routing, mutants (2398 s; survivors 7, 14, 15, control 100 and 110, as before)
   PASS  drc          3 of 3 (2575 s)

Setup at SS and hold at FF agree with the ECO's final check to 0.1 ps.
Among the hold misses at FF are the checkpoint write data into a staging
SRAM (``write_data_q[316]`` into ``u_ckpt_stage.g_bank[2]`` at
``wd_in[60]``, -6.9 ps, with the macro's hold derated to 55 ps), so the
derated SRAM check is still not met at FF (and at TT, -5.3 ps).
Electrical passes: the round took the FF slew pins from 82 to 0. The worst IR
point is the same clock leaf buffer as in T22; it stands in the 10 um window
channel between halo SRAMs 12 and 13 (463.89 to 473.86 um), at the east edge
of a VDD bump's pad.

Not ended when this was written: clocks, exceptions, constrained, sdc,
levels, goals and record; the session's end stops the run. The own checks
(``make own-checks``) did not run. Nothing of them is claimed here.
