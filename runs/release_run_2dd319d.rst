Release run of 2dd319d and 160676f: L11 and T22
===============================================

``make signoff`` (``scripts/signoff.sh``, NUM_CORES=12, SIGNOFF_CORES=4) on a
fresh clone with ``build/`` linked to an empty folder on a new machine,
signoff 1.6d. It started at 15:59 on dea4775. The lane's ORFS stages (14
minutes) and its ECO (35 minutes) ended with ``lane-views`` passed after
3,087 s. The top's RTL and SDC then changed (a0c790b, 1be745c), so the run
was stopped in the top's placement and started again at 17:00 on 2dd319d
with ``RESUME=1``. The lane's inputs had the same content, so its stages and
views were kept (``resume: the lane's views kept``), and the top started from
synthesis. The lane's signoff ran again beside the top. Once the top was
routed, the run was stopped again in the ECO's first route and resumed at
160676f, which changes only the top's ECO script (the changed nets alone are
routed again, ``lane_eco_kept_wires.rst``), so every ORFS stage of both
levels and the lane's views were kept and the top's ECO began again.

Lane (L11)
----------

The lane's RTL, flow and constraints are those of L10b. The routed ECO's
check rounds route globally before they repair (5fb8a25). In the release
runs of 0aa8f5c and ca50ab3 the third check round at SS crashed; here every
round ran to its end.

============================== ============ ============ ==========
lane database                  setup, SS    hold, FF     slew pins
============================== ============ ============ ==========
routed, before the ECO         +18.0 ps     -10.0 ps     147
after the repair's route       -32.1 ps     +13.4 ps     10
after check round 1            -19.2 ps     +12.8 ps     3
after check round 2            +12.7 ps     +12.8 ps     0
============================== ============ ============ ==========

Each figure is the session's own extraction at its start (the table's first
row is the repair's start). Check round 1 repaired setup to +13.8 ps, and
its new route of 30 nets cost 33 ps; round 2 repaired it again, and its route
of 5 nets kept it. Round 3 found nothing to repair.

The lane's signoff: ``SIGNOFF PASS ssb_lane: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record``. Setup +11.85 ps, hold
+11.2 ps, 19,466 timed endpoints, power 36.1 mW, utilization 55.1%, gatesim
24 of 24, mutants 93.3% and 95.0% (survivors 0, 12 and control 99). The
structure check lists 64 constant outputs, the low eight fraction bits of
each line value, and found no other constant output. The figures are in
``signoff.csv``; L10b had setup +10.2 ps and hold +11.2 ps. Picture: ``ssb_lane_release.png``.

Top (T22)
---------

The top is 2dd319d: the checkpoint stage's abort on a beat boundary and the
APB handshake across a core reset (a0c790b), and the SRAM macros' setup and
hold checks derated by 10% in both modes (1be745c).

Global route, judged one corner a session (``GRT_JUDGE=report``):

========================= ================= ================
figure                    T21h (68a54ad)    T22 (2dd319d)
========================= ================= ================
setup WNS, SS             -73.2 ps          -111.7 ps
setup TNS, SS             -1,253.3 ps       -3,828.5 ps
hold WNS, SS              not judged        -164.1 ps
hold WNS, FF              -29.1 ps          -141.4 ps
hold TNS, FF              -575.5 ps         -19,980.2 ps
setup WNS, FF             +241.1 ps         +236.2 ps
overflow                  0                 0
========================= ================= ================

The register reads into ``u_regs.rsp_rdata`` (T21h's worst path) are off
the list: the response registers lost their reset with the APB repair. The
worst setup paths at SS are the window's live flags
(``u_window.g_buffer[1].g_slice[3].live``, -111.7 ps), the part register
(``quarter_part_q[1951]``, -108.0 ps), the output slots' clock-gate enables
(-104.6 ps) and lane 7's scheduler pointer (-79.2 ps). The hold misses are on
scan inputs in the window, worst ``u_window.g_buffer[6].g_slice[3].live``
at SI, whose clock arrives about 160 ps after the launching flop's at SS.
These were left to the routed ECO, as the release run does.

Detailed route took 3,958 s on twelve threads and ended with no violation
(23,356 after the first pass). On the routed top, extracted, the ECO's SS
session read setup -47.2 ps (TNS -534.1 ps) and hold -77.6 ps, with 92 slew
or capacitance pins, and its FF session hold -39.9 ps (TNS -4,121.2 ps):

.. code-block:: text

   start                    setup  -47.2 ps  hold -77.6 ps  slew and cap violations 92
   clock taps balanced      setup  -47.2 ps  hold -73.9 ps  slew and cap violations 92
   slew drivers sized       setup  -43.9 ps  hold -73.9 ps  slew and cap violations 0
   setup repaired           setup   +5.9 ps  hold -73.9 ps
   hold repaired            setup   +5.9 ps  hold +10.1 ps
   (FF) start               setup +255.8 ps  hold -39.9 ps  slew and cap violations 50
   (FF) hold repaired       setup +255.8 ps  hold  -9.0 ps  (TNS -26.4 ps)
   nets routed again: 5830, kept with their wires: 72559

The FF session's hold repair stopped at -9.0 ps under its setup guard of
400 ps and its buffer limit. The route of the changed nets (5,830 of 78,389)
took 58 min 15 s and ended with no violation after five passes (13,435,
then 19 after the third, 0 after the fifth); the first route of the whole
top had taken 66 min. The ECO's check on the new extraction, which mends
nothing:

================================ ================ ================
figure (flow extraction)         SS               FF
================================ ================ ================
setup WNS                        -5.1 ps          +244.4 ps
setup TNS                        -10.1 ps         0
hold WNS                         -8.0 ps          -24.4 ps
hold TNS                         -16.9 ps         -278.6 ps
slew or capacitance pins         0                82
================================ ================ ================

The setup misses at SS are the lane 7 core reset copy
(``u_clock_unit.g_lane_core_reset[7].release_q``) into the halo ports'
``free_we_q``. The hold misses at FF are the checkpoint relay register into
the window's part register (``relay_data_q[254]`` to ``quarter_part_q[879]``,
-24.4 ps), ``sten_ready`` into the halo ports' ``full_q`` (-11.6 ps) and the
checkpoint write data into the staging SRAMs' inputs (``write_data_q[374]``
to ``g_bank[2]``, -10.5 ps), where the macro's hold is now 55 ps with the
check derate. The ECO variant was filled and written to GDS at 20:14
(``top-eco: pass (4547 s)`` for the resumed ECO, fill, report and GDS).
Picture: ``yeadon_ssb_release.png``.

The top's signoff (``signoff run signoff/yeadon_ssb.toml -j 4 --record``)
started at 20:19. Its first results, at 20:40:

.. code-block:: text

   PASS  size, structure, placement, design, crossings (6 of 6), lvs, grid, equiv, parasitics, corners
   OPEN  electrical   9 of 13: slew func/shift FF 82 pins, TT 30 pins, worst _57955_/A1 0.3508 ns (at most 0.32)
   OPEN  slack        29 of 36: setup func SS -0.005071 ns (2 endpoints),
                      hold FF -0.024356 ns (37), TT -0.019064 ns (14), SS -0.007962 ns (4), in both modes,
                      worst u_ckpt_stage.relay_data_q[254] to u_window.quarter_part_q[879]/SI

Setup at SS and hold at FF agree with the ECO's own check to 0.1 ps.

Later results of the same run, at 21:05: coverage, macros, power and bench
pass; ir is OPEN with 2.0107% of drop on VDD against 2% (14.1 mV at
``clkbuf_leaf_8_top_clk_core``), VSS within its limit.

At 21:22: routing, rtl, exceptions, constrained and sdc pass. gatesim ran
24 of 24 tests on the final netlists and passed them, and failed only on
the pending row ``yeadon_ssb:gatesim``, which had nothing left to hold, so
that row was taken off the list after this run. clocks is OPEN: clock pin
slew 121.5 ps at TT against 60 ps on 159 of 14,433 pins
(``u_window.g_buffer[4].g_slice[3].halo`` at CLK), in both modes; the other
23 clock items pass. drc, mutants, levels, goals and record had not ended.
