T13m and T13g: the top's power grid on T13
==========================================

The routed top of run T13 was the first top judged for static drop with the
renewed limits. Signoff's power and ir checks (``--only power,ir``) read
244.5 mW and a drop far above the top's 2% share:

::

   fail drop/VDD: 27.48 % (at most 2), 192 mV at u_ckpt_stage.g_bank[3].u_ram.u_ram (571.8, 212.544)
   fail drop/VSS: 16.616 % (at most 2), 116 mV at u_ckpt_stage.g_bank[3].u_ram.u_ram (571.8, 212.544)

Cause
-----

T13's grid ended at M7, and each bump fed one point on the nearest M7 strap.
The M7 straps run north and south, so nothing above M6 carries current east
or west. In ``ir/VDD.current.csv`` the largest currents (14 to 15 mA) run
along single M7 straps away from the feed points, and at 0.74 ohm/um on a
0.544 um strap half a bump pitch of such a strap alone costs about 75 mV.
The east end was worst because the last VDD bump column stood at
x = 513.6 um on a 585.36 um die (the generator dropped a column that fits),
and the SRAMs there were fed over 60 um of M6. The lanes drew no current in
this run, so the band above them (SRAMs and the top's cells) held the drop.

Two further limits showed in OpenROAD's own drop analysis of T13m below
(each instance at signoff's power, the same feed points), which read the
same 19.5 and 18.9 mV as signoff:

- The SRAMs' M4 bars were joined by one or two M5 straps of each net, fed
  from M6 at 10.8 um. Even fed on every M9 strap, the SRAMs read up to
  16.4 mV (2.34%) while the cells around them read about 10 mV.
- With M5 straps at 2.7 um added over the SRAMs by a script, the worst
  points were clock buffers in the 9 um channels between SRAMs (13.6 mV),
  hung on M1 and M2 rails up to 5 um from an M5 strap.

Fix
---

- An M8 and M9 mesh over the whole die: 1.6 um straps, 1.1 um apart, at a
  5.4 um pitch for each net, joined to M7 and to each other at every crossing
  (V7 cut pitch 0.078 um, V8 0.114 um). The M9 straps are the top's pins.
- Bumps with 16 um pads at a 54 um pitch that cover the die (55 VDD, 50 VSS),
  each feeding every M9 strap of its net under the pad at five points. The
  first trials kept the staggered array (VSS half a pitch off in x and y).
  The final array has VDD and VSS alternating along rows 54 um apart, so both
  nets have bumps in three rows over the lanes.
- M5 straps at 2.7 um over the SRAMs and at 5.4 um elsewhere outside the
  lanes.

T13m is T13's database with the M8 and M9 mesh added by pdngen, nothing else
changed. T13g is the whole grid of ``pdn.tcl`` made by pdngen on T13's
floorplan (``2_3_floorplan_tapcell.odb``) and put in place of T13's supply
wires in its routed database. The new M5 straps of T13g cross routed signal
wires, so T13g only tells the drop of the new grid at T13's placement. Both
were judged by signoff's power and ir checks with the toml's new feed points
and the L9 lane views. As in T13, signoff counted each lane at 0 mW.

Results
-------

========================= ================= ================= ==============================
run                       VDD drop          VSS drop          worst point
========================= ================= ================= ==============================
T13                       27.48% (192 mV)   16.62% (116 mV)   ``u_ckpt_stage.g_bank[3]``, east edge
T13m, staggered bumps     2.78% (19.5 mV)   2.70% (18.9 mV)   SRAMs ``u_ckpt_stage.g_bank[1]``, ``u_halo_store.g_bank[15]``
T13g, staggered bumps     1.86% (13.0 mV)   1.86% (13.0 mV)   ``wire24225`` (325.4, 192.0)
T13g, bumps in rows       1.86% (13.0 mV)   1.74% (12.2 mV)   VDD as above, VSS ``u_ckpt_stage.g_bank[3]``
========================= ================= ================= ==============================

All four lines are signoff's ir check at 244.5 mW. The worst VDD point of
T13g is a buffer in the 6 um channel between halo SRAMs 8 and 9, where one M5
strap of each net serves the rows. With the bumps in rows the worst VSS point
is the east checkpoint SRAM, 45 um east of the last VSS bump column. The
other SRAMs read at most 10 mV.

OpenROAD's own drop analysis, with each instance at signoff's power and the
same feed points, read the same worst figures as signoff on T13m and T13g.
With each lane at 35.866 mW (531 mW in all) it reads, on T13g:

================ ======= ======= ======================================
bumps            VDD     VSS     worst point
================ ======= ======= ======================================
staggered        1.88%   2.10%   lane pins (lanes 1 and 6, lane 2)
in rows          1.88%   1.93%   lane pins (lanes 1 and 6, lane 2)
================ ======= ======= ======================================

These are estimates. The lanes draw 4.3 W/mm2, and fed on every M9 strap
instead of at bumps the same analysis reads 1.45% on VSS, so the margin left
at the lane pins is set by the bump array. The staggered array gave VSS only
two bump rows over the lanes, which is why the rows were adopted.

The new vias were read back from the database that ``pdn.tcl`` makes on T13's
floorplan. V7 arrays of 7 x 21 cuts (0.032 um, 46 nm apart) sit inside the
0.544 um M7 straps with 22 nm of M7 on each side, and V8 arrays of 14 x 14
cuts (0.040 um, 74 nm apart) inside the M8 and M9 crossings. The closest two
V7 arrays stand 1.12 um apart and the closest two V8 arrays 1.67 um. The V6
arrays are those of T13 (48 pairs of identical arrays where the lane and core
grids meet, as before, and none closer than 45 nm). The V4 and V5 vias of the
SRAM straps are the platform's 1 x 2 arrays that the core grid already used.
pdngen wrote no failed-via report, and check_power_grid passed on both nets.

Not checked
-----------

- No top has been routed with this grid. The denser M5 straps take about 6%
  of M5 over the band and 12% over the SRAMs, and routability, timing and
  DRC with them are not known.
- DRC was not run on T13m or T13g. The via arrays were checked against the
  deck's spacing rules by reading them, nothing more.
- Signoff counted each lane at 0 mW, as in T13. The lanes' share of current
  comes only from OpenROAD's analysis.
- The bump array is an assumption about the chip, not a given.
