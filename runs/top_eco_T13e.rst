T13e: the routed top's ECO stage on T13
=======================================

T13's routed top (0b3476c, L9's lanes, wide upper clock nets) came out of
detailed routing with its clock taps spread over 99 ps at SS and 138 ps at FF
(own checks: skew 145.4 ps at SS, 170.3 ps at FF), 85 ps later than the global
route on which they had been balanced, and with hold -98.1 ps at FF. The ECO
stage of 84c0a7a (``make top-eco``, ``flow/yeadon_ssb/eco_top.tcl``) was run
on it as variant ``eco`` on eight threads:
``make -o top-route top-eco TOP_WORK=build/flow/T13 LANE_ABSTRACT=.../L9/views_final
CLOCK_NET_RULE=wide NUM_CORES=8``.

Stage
-----

- ``extract``: the routed top (``5_route.odb`` less fill) is extracted once.
- ``measure`` (FF alone): every clock tap's registers and the mean pad delay
  (12.2 ps) are written out.
- ``clock`` (SS alone): the taps are measured again (pad delay 22.0 ps). A
  pad's delay falls by about 45% from SS to FF and a routed wire's by about
  25%, so a count that levels a tap at SS leaves it off at FF; each tap takes
  the count that keeps its worse corner nearest that corner's target (577.3
  ps at SS, 435.7 ps at FF, the latest tap less its own chain). Then slew,
  setup and hold are repaired at SS (419 buffers, 451 hold buffers).
- ``repair`` (FF alone): 1,999 hold buffers, then the top is routed again.
  5,569 nets took a new global route and 58,839 their own guides. The clk_core
  port's net lost the wide rule. Detailed routing went 22,985, 2,583, 1,422,
  62, 4, 4 and 0 violations in 3 hours 36 minutes beside other runs (peak
  26.9 GB).
- ``check``: the routed result extracted and judged at SS and at FF.
- ``fill``, then the flow's final report and GDS of the variant.

The first attempt of the clock session stopped on ODB-0440: a pad removed
behind the checkpoint gate had left its input net's name, and the next pad
took that name. Pad names now skip names in use.

Results
-------

=============================== =================== =====================
item                            T13 (routed)        T13e (after the ECO)
=============================== =================== =====================
route violations                3 (RECTONLY, port)  0
tap spread, SS                  500.4 to 599.3 ps   569.3 to 617.4 ps
tap spread, FF                  309.7 to 447.8 ps   367.2 to 440.0 ps
setup, SS (flow's extraction)   -99.4 ps            -249.3 ps
hold, FF (flow's extraction)    -98.1 ps            -26.0 ps
setup, FF                       +36.2 ps            -19.9 ps
slew and capacitance pins, SS   193                 30
=============================== =================== =====================

The taps' spread fell from 99 to 48 ps at SS and from 138 to 73 ps at FF, and
hold at FF from -98.1 to -26.0 ps. The taps now end later, because the target
is the latest tap (the checkpoint write gate, 599.3 ps at SS) less its one pad.
The worst setup after the ECO is the old RTL's ``sten_ready`` into the halo
SRAMs' addresses (-249.3 ps): the balance took away the early launch that the
window's taps had given that path. Since 7c83c23 ``sten_ready`` no longer
reaches those addresses, so this path is gone from later runs. The pads that
stand for a wire at SS are short at FF: the taps with long chains
(``clkbuf_regs_0``, the memory and checkpoint gates) are the latest at SS and
the earliest at FF, which sets the remaining spread.

Own checks
----------

The own checks ran on T13e's final database from a checkout of T13's commit
(c3e6c67), with the flat check of that commit, which counts the lanes'
registers into the port budgets' reference (39dba67 changed that): ``make
own-checks-top ... TOP_FINAL_ODB=.../eco/6_final.odb
TOP_CHECKS="insertion-delay-top clock-skew-top crossing-offset-top
flat-timing-top"``. The current checks could not read T13e: their reference
session reads the present SDC, whose forwarded clocks name ports that T13
does not have, and it stopped without an error message.

================= ============================== ==============================
check             T13                            T13e
================= ============================== ==============================
insertion, SS     clk_core 635.7 ps              clk_core 659.7 ps, clk_mem
                                                 659.8 ps, clk_ckpt 649.4 ps
clock skew        145.4 ps SS, 170.3 ps FF       117.3 ps SS, 109.1 ps FF
                                                 (clk_core)
crossing offset   87.5 ps                        75.4 ps (checkpoint hold
                                                 register into ckpt_data)
flat timing       setup -159.1 ps SS, hold       setup -274.8 ps SS (985
                  -100.3 ps shift FF             endpoints), hold -44.4 ps
                                                 shift FF, -26.0 ps func FF
================= ============================== ==============================

All four still fail. The skew at the registers (117.3 ps) is more than the
taps' spread (48 ps) because each tap's registers spread on their own
subtree: ``u_ckpt_stage.write_data_q[37]`` at 542.4 ps and lane 6's aligner
at 659.7 ps.

What was not done
-----------------

- No signoff run read T13e. Own checks are in the section below where they
  finished.
- The ECO is on T13's RTL (before the clock unit's fix of 1232cd9 and the
  changes of 7c83c23 and 7de3a1f), so T13e is a trial of the stage, not a
  candidate for release.
- A second check round, which would repair the remaining misses and route
  again, was left out: each route of the top takes three to four hours.

``runs/yeadon_ssb_T13e.png`` is the filled layout after the ECO.
