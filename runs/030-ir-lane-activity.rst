030 Each lane loaded with its own activity
==========================================

The flat IR analysis of release 1.0 loaded all eight lanes with lane 0's per-instance power, and 8,346 of the top's
155,048 pins (5.4%) had no recorded activity and took a propagated one. 5,131 of them were pins of lanes 1 to 7,
whose scopes the workload run did not record. The rest were cells on the ports' nets, which the dump names only as
whole buses, and full-adder outputs left open.

The workload run now records all eight lanes, and every bus bit that reaches a cell pin is written out as a variable
of its own (``tests/signoff/ir_activity.py``). The lane's power session reads each lane's scope in turn and writes
one load per lane. Before each scope it clears the activity of every pin, because a short test showed that a scope
missing from the dump leaves the previous lane's activity in place, and a lane with less than 90% of its pins
recorded fails. The flat analysis and the top's level analysis load each lane with its own power, and fail when a
lane has no load of its own. The pins that stay unrecorded are loaded at the clock's rate, two transitions a period
at a duty of 0.5, which no net of this run can pass: registers change only at the rising edge, the testbench drives
only at the falling edge, and the simulation has no delays. The check fails when a recorded pin is faster. The
fastest recorded data pin is a gated clock at 1.968 transitions a period in the top and 1.998 in a lane. A third
failing case in ``make check-ir-bad``, the first dump with ``u_lane5`` renamed, must stop the lane's power session.

The check ran on the layouts of release 1.0 (commit 2228d3e, SPECIALNETS hashes equal to run 027's), before and after
the change, at 1.25 times the workload power::

    lane: workload power 9.021 mW here in u_lane0, 8.933 mW in the sign-off's run
    FIGURE ir_drop_VDD_mv 13.48
    VDD: worst instance u_lane5/rebuffer2526
    FIGURE ir_drop_VSS_mv 10.53
    IR POWER PASS ... IR PASS

.. list-table::
   :header-rows: 1

   * - figure
     - lane 0 for every lane (run 027)
     - each lane its own
   * - load on the grid
     - 133.69 mW
     - 134.46 mW
   * - top cells, workload
     - 34.85 mW
     - 34.87 mW
   * - lanes 0 to 7, workload
     - 9.01 mW each
     - 9.02, 9.07, 9.06, 9.10, 9.12, 9.12, 9.11, 9.10 mW
   * - top pins not recorded
     - 8,346 (5.4%), propagated
     - 33 open outputs at the clock's rate; 1,075 clock-tree pins from the clock
   * - VDD worst
     - 13.50 mV (1.93%), ``u_lane5/rebuffer2526``
     - 13.48 mV (1.93%), ``u_lane5/rebuffer2526``
   * - VSS worst
     - 10.52 mV (1.50%), ``u_lane0/rebuffer1248``
     - 10.53 mV (1.50%), ``u_lane0/rebuffer1248``
   * - level shares, VDD and VSS (top, lane)
     - 1.47% and 1.38%, 0.65% and 0.71%
     - 1.47% and 1.38%, 0.65% and 0.71%

The drop maps before are ``027-ir-drop-VDD.png`` and ``027-ir-drop-VSS.png``, and after ``030-ir-drop-VDD.png`` and
``030-ir-drop-VSS.png``; they differ by no visible shade. No instance's drop rose by more than 0.25 mV. The VDD
figure falls by 0.02 mV although ``u_lane5`` draws 1.2% more than lane 0 in all, because within 5 um of the worst
instance its own load is slightly lower (0.314 mW against 0.316 mW). The lanes draw 1.0 to 2.1% more than the
sign-off's lane run, which takes lane 0's activity, and the busiest (``u_lane5``, 9.124 mW) stays 0.2% below the 9.14
mW that the top's sign-off counts for each lane.

The check now takes 22 minutes instead of 15, since each lane session reads the 316 MB dump again. Only lane 0 can be
compared with the sign-off's power instance by instance, and nothing fails if a lane passes the 9.14 mW that the
top's sign-off states. The power tool reads a bus port's activity differently from the bits in the dump (30 against
20 transitions on one bit of ``u_lane5``), for a reason not found; no cell pin depends on that reading any more.
