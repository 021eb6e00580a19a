Static IR drop
==============

The lanes and the top share one grid definition, described in the floorplan chapter. The cluster is fed only at its
bump landings, and the specification allows a static drop of 3% per rail at 1.25 times the power of the peak
workload. The drop is judged at the typical corner (TT, 0.7 V), because that is where the sign-off command takes
power and judges the drop of each level, and the specification names no other corner for this limit. The limit is
therefore 21 mV on VDD and on VSS.

Assembly
--------

The cluster is analysed in two levels whose drops add. The top's analysis carries each lane as one load at its M6
pins, and the lane's own analysis carries the cells of one lane from the points where the top feeds it. Both use the
OpenROAD grid analysis (``analyze_power_grid`` with ``-vsrc``), one rail at a time.

.. list-table::
   :header-rows: 1

   * - step
     - database
     - load
     - feed
   * - top
     - the top's DEF with the lane abstract
     - every top cell at 1.25 times its workload power, each lane at 1.25 times the lane's power
     - the M9 points under each bump landing of the rail, written by the grid stage (270 per rail), each taken as a
       1.6 um square, the width of a landing's bar
   * - lane
     - the routed lane's DEF
     - every cell at 1.25 times its workload power
     - the M6 to M7 vias of the rail over the lane whose pins drop most in the top's analysis (105 per rail), in
       the lane's own coordinates

The drop of a rail is the larger of the worst top cell and the worst lane's pin drop plus the worst drop inside that
lane. The analysis joins all M6 pin shapes of a lane to one load node through 1 mOhm, so a lane's pin drop is close
to the mean over its feeds, and the spread between the feeds is left to the lane's own analysis. Adding the worst
pin drop to the worst cell inside the lane overstates the drop slightly, since the two need not lie at the same
feed.

Power comes from the testbench's sustained run (``+test=workload``) on the top netlist and eight copies of the lane
netlist, in the simulator with the kit's cell models. The run must end in ``BENCH PASS``. The nets of the top and of
``u_lane0`` are recorded and read onto the cell pins they reach, and each instance's power is computed at TT. The
wires of each level come from its extracted parasitics, or from an estimate by placement while the top is only
placed. Lane 0's power stands for every lane, because the workload issues on all eight lanes alike.

Wire and via resistance is the platform's RC data, given there in kilohm per um of minimum width and kilohm per cut
and converted to ohm per square and ohm per cut. M8 and M9 are missing there and take M7's 0.40 ohm per square.

Results
-------

The figures below come from the routed lane and the routed top of run 024, with extracted parasitics at both
levels, at 1.25 times a workload power of 86.2 mW (24.5 mW in the top's cells and 7.71 mW in each lane).

.. list-table::
   :header-rows: 1

   * - rail
     - worst top cell
     - worst lane pins
     - inside that lane
     - cluster
     - worst instance
   * - VDD
     - 9.87 mV
     - 8.24 mV (``u_lane5``)
     - 4.25 mV
     - 12.49 mV (1.78%)
     - ``u_lane5/rebuffer1048``
   * - VSS
     - 9.62 mV
     - 5.60 mV (``u_lane0``)
     - 4.58 mV
     - 10.18 mV (1.45%)
     - ``u_lane0/rebuffer1248``

Both rails are within the specification's 3%. The lane budgets and the floorplan share it out as 0.6% inside the
lane and 1.8% from the bumps to the lane pins and the top's cells, at workload power, which is 0.75% and 2.25% at
1.25 times. The top's part is at most 1.41% (VDD, at a port buffer at the north edge of the east spine) and the
lane's part at most 0.65% (VSS), so each level stays within its share. Current density is not judged.

Running
-------

``make check-ir`` runs the workload, the power of each level and both analyses, and writes the report to
``build/checks/ir/grid/ir.rpt``. It fails when either rail passes 3%.
