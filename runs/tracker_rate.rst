Run R1: subvolume time at 16 tracker entries
============================================

The workload run of the testbench was rebuilt by ``tests/tracker_rate/run.sh``
with the lane's ``TRACKER_ENTRIES`` default changed in a copy of the RTL,
because a signoff bench cannot override a parameter. The RTL and bench are
those of commit e3b2cfb, built with Verilator outside signoff, with the
platform's ``fakeram_256x128`` model and a behavioural clock gate model.

.. list-table::
   :header-rows: 1

   * - tracker entries
     - worst subvolume (core cycles)
     - bench verdict
   * - 16
     - 1586
     - BENCH FAIL (9 subvolumes over their bound)
   * - 48
     - 541
     - BENCH PASS

At 48 entries the figure equals the signoff bench's. At 16 the fabric is idle
for most of each round trip, and the rate falls nearly in proportion to the
entry count (541 x 48 / 16 = 1623). This is the behaviour that design review
DR-1 expects of a tracker that is too small for the latency it must hide.

The 32-entry point was not run in this record.
