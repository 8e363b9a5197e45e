T21 and T21h: the checkpoint relay register and hold repair guarded for setup
=============================================================================

Both runs are trials at global route on L10b's lanes (``CLOCK_NET_RULE=wide``),
judged one corner a session. T21 is 2d08faf with the relay register and the
per-slice beat selects of 70d1f96, the RTL that main has carried since
68a54ad, from synthesis. T21h starts from T21's netlist and floorplan (the
netlist of a new synthesis was byte-identical), places again and builds the
tree on four threads, with the hold repair of 0aa8f5c.

T21
---

The relay register takes the window's part-register path of T20 off the list.
The worst paths that remained were set by hold delay on the stems of
setup-critical paths:

.. code-block:: text

   u_regs.rsp_rdata[4]  -94.5 ps
     u_ckpt_stage.write_row_q[2]/QN  99.2   hold34017/Y (HB4xp67)  101.5  ...
   u_window.g_output[5].head_q  -81.8 ps
     sten_ready (in)  hold32065/Y (HB4xp67)  92.9  hold26704/Y (HB4xp67)  112.6  input2555/Y ...

At FF the same ``head_q`` paths had +171.6 ps of setup. The repair after the
tree runs one corner a session, and the fast session judged the setup cost of
each hold buffer on the fast corner's setup slack, with the flow's setup
margin of 0. The slow session judged it on placement estimates. Both put
delay ahead of every load of ``sten_ready`` and of the checkpoint stage's
row register, which a register read across the top shares.

T21h
----

Since 0aa8f5c hold repair after the tree keeps setup slack above 100 ps at SS
(about what the worst paths lost from placement to global route) and above
450 ps at FF (that, plus what a path of 1,000 ps gains from SS to FF, and the
delay cell's own growth at SS). The routed ECO's fast session keeps 400 ps.
On T21h's tree the FF buffer on ``sten_ready``'s stem is gone. The SS buffer
(``hold26704``) still drives all four loads of the port buffer.

========================================= ================ ================
figure (global route, one corner a session) T21            T21h
========================================= ================ ================
setup WNS, SS                             -94.5 ps         -73.2 ps
setup TNS, SS                             -1,573.7 ps      -1,253.3 ps
hold WNS, FF                              -64.1 ps         -29.1 ps
hold TNS, FF                              -959.5 ps        -575.5 ps
setup WNS, FF                             +178.0 ps        +241.1 ps
hold buffers after the tree, SS and FF    4,928 and 5,208  4,929 and 5,194
overflow                                  0                0
========================================= ================ ================

The worst paths of T21h at SS are register reads from ``u_apb_bridge.cmd_addr``
through the address decode into ``u_regs.rsp_rdata`` (-73.2 ps, 125 ps of wire
in two placement buffers), the output slots' clock-gate enables (-44.3 ps)
and the halo port flops ``free_ce_q`` (-33.8 ps). Hold at FF is on scan inputs
in the checkpoint stage and the window (-29.1 ps). None was repaired here.
The routed ECO of T19c (``top_eco_T19c.rst``) took -130.6 ps at SS on the
routed top to +5.0 ps, so this RTL and flow went on to the release run.

In T21h the fast session ended with RSZ-0064 (hold checks left inside the
10 ps margin), which T21's did not, because the guard bars some stems. How
many endpoints it left was not counted, and whether a smaller SS guard would
do as well was not tried.
