L10b: two more check rounds on L10's routed lane
================================================

L10 ended its ECO with setup -12.6 ps at SS (a tracker entry's clock-gate
enable) and 17 pins over the slew limit, after one check round. L10b is a
copy of L10's work folder on which the ECO stage of fd377fd ran its second
and third check rounds, with ``make -o lane-route lane-eco
LANE_WORK=.../L10b NUM_CORES=4 'ECO_STEPS=check2:slow check2:fast
fill:fast'``, then the same for ``check3``, then ``make -o lane-eco
lane-views``.

Cause
-----

``repair_design`` left 16 of the first round's 24 slew misses. In the ECO it
sees the routed nets through the SPEF but plans its buffers on its own wire
estimate, in which these nets are short. Each miss was a small driver on a
long routed wire:

::

   _19050_/Y (OR3x1_ASAP7_75t_L)  28.7 fF  slew 382.2 ps at the pin, 96.9 ps of wire
   u_tracker.write_row_q[5]$_DFF_P_/D   limit 320.00  slew 457.40  (VIOLATED)

Two misses were behind ``load_slew3688``, a buffer that ``repair_design``
had taken from the hold cells (HB1xp67), which the ECO frees for hold repair.
The setup miss came back after each route, because the check round repaired
setup with no margin (+0.2 ps before the route, -12.6 ps after it).

Change
------

- After ``repair_design``, the driver of each remaining slew miss takes the
  next drive of its family until the pin is within the margin. A hold cell
  becomes a buffer. A net that the largest drive cannot take gets a BUFx4f at
  the centre of its late loads.
- A check round repairs setup with a 10 ps margin
  (``ECO_CHECK_SETUP_MARGIN``).
- ``ECO_STEPS`` has three check rounds. A round with no miss only extracts
  and copies the database.

Results
-------

From the check rounds' reports (extracted wires; the flow SDC leaves
``scan_en`` free, so its paths count here but not at sign-off):

::

   check2 slow  start              setup -12.6 ps  hold 35.1 ps  slew and cap violations 17
   check2 slow  slew drivers sized setup -12.6 ps  hold 35.1 ps  slew and cap violations 0
   check2 slow  setup repaired     setup  11.2 ps  hold 35.1 ps  slew and cap violations 0
   check2 slow  routed again       setup  -3.0 ps  hold 34.1 ps  slew and cap violations 2
   check2 fast  start              hold 13.4 ps
   check3 slow  routed again       setup  15.3 ps  hold 34.7 ps  slew and cap violations 0
   check3 fast  start              hold 13.0 ps

The second round sized three OR3x1 drivers of ``u_tracker.write_row_q``
(457 to 266 ps), two slew buffers to BUFx16f, one flop to SDFHx2, and split
one net. The -3.0 ps after its route is ``scan_en`` into a tracker entry's
scan enable. The third round sized one flop (``u_aligner.head_q[140]``, 328
to 213 ps at its load).

Own checks (``make own-checks-lane``, one thread):

============= ============================ ============================
check         L10                           L10b
============= ============================ ============================
flat timing   setup -12.6, hold +10.4 ps    setup +10.2, hold +11.2 ps
skew          52.8 ps                       52.0 ps (clk_mem, SS)
insertion     260.5 ps                      261.5 ps (clk_core, SS)
crossing      33.1 ps                       30.8 ps
utilization   55.1%                         55.1%
SLVT share    8.6%                          8.7%
scan flush    pass                          12 chains, 4,517 flops, pass
============= ============================ ============================

A whole ``signoff run signoff/ssb_lane.toml -j 3 --record -D
lane_work=.../L10b`` on these views, with the bench of b7f3ccb (power-up
guard) and its gate-level simulation, ended:

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS ssb_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: synth_cells=18550 die_area_um2=8398.1 cell_area_um2=3360.9 wire_length_um=1.5997e+05
   power_mw=36.112 setup_slack_ns=0.010213 hold_slack_ns=0.011188 timed_endpoints=19466

The run took 88 minutes on three jobs beside other runs. Its figures are in
runs/signoff.csv. L10b is the lane with the forwarded clock at SIGNOFF PASS,
and its views are the ones that the top's runs from T16 on take. It is a
development run: the check rounds ran by hand on L10's folder, and the
release run's lane has not yet gone through the three rounds from the start.
