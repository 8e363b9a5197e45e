T15: the stencil skid and the checkpoint capture register at global route
=========================================================================

T15 took the RTL of 7c83c23 (stencil port output and skid registers, a
checkpoint capture register in front of the staging write) to global route on
L9's lanes, with wide upper clock nets, on four threads:
``make -o lane-abstract -o lane-place top-grt TOP_WORK=build/flow/T15
LANE_ABSTRACT=.../L9/views_final CLOCK_NET_RULE=wide NUM_CORES=4
GRT_JUDGE=report``. It was a trial of the RTL change and was not routed.

Size and congestion
-------------------

Placement read 102,742 um2 of design area, 61% utilization (T13: 101,332 um2,
60%). The repair after the tree put in 6,823 hold buffers at SS and 3,647 at FF
(T13: 7,189 and 1,167), most of them on scan-in pins of the checkpoint stage's
hold register. The first global route stopped on GRT-0116 with 71,714 nets:

::

   violation type: Horizontal congestion
   comment: capacity:15 usage:99 overflow:84
   bbox = (45.6000, 153.3300) - (46.1700, 153.9000) on Layer -

The gcell holds the window's first gate pair and the eighteen pad buffers of
their delay chains, whose nets had taken the wide rule. Since 4e1cd9f the nets
inside a delay chain keep the default rule. The rule was taken off those 628
nets in T15's tree database by hand, and global routing then finished without
overflow in 24 minutes.

Timing at global route
----------------------

The balance on the global route brought the 75 taps from 528.4 to 648.9 ps to
a target of 584.0 ps. The judge, with both corners loaded, read setup -207.3
ps (TNS -17.4 ns) and hold -106.6 ps. In a session at SS alone:

====================================================== ========== ==========
path                                                    T13 (GRT)  T15 (GRT)
====================================================== ========== ==========
``sten_ready`` into a halo SRAM address                 -147.4     removed
``sten_ready`` into a skid or output gate's enable      none       -110.4
window ``read_select_q`` into the checkpoint stage       -151.4     -190.6
``fab7_rsp_tag[0]`` into lane 7                         -113.3     -86.0
worst setup (TNS)                                       -169.0     -190.6 (-11.1 ns)
====================================================== ========== ==========

The skid took ``sten_ready`` off the halo addresses, but the RTL now uses it
as the enable of the output and skid registers' clock gates, and a gate's
clock pin comes about 180 ps before the registers it clocks, so the enable
has that much less time than a register's D pin. The checkpoint path kept its
cause: from ``u_window.g_buffer[1].read_select_q`` the beat's quarter mux
still runs in front of the capture register, across the top in two wire hops
of 168 and 184 ps, 974 ps of data path in a 941 ps cycle, and the capture
register's clock came 94 ps before the select register's (510.3 against
604.5 ps).

What follows
------------

- The stencil output and skid registers need a load enable in their D path, or
  enables from registers, rather than clock gates enabled by ``sten_ready``.
- The checkpoint capture needs its register ahead of the quarter mux, by lane
  column, or one more register stage on the way east.
- T15 was not routed, and no signoff or own check ran on it.
