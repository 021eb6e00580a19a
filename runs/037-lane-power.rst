037 Lane power recovery
=======================

The breakdown of run 036 put the lane's rise over release 1.1 in its logic (+0.37 mW), its clock tree (+0.26 mW,
597 buffers against 382) and its repair buffers (+0.14 mW), and none of it in leakage. Each change below was built
from synthesis to a routed lane in a build folder of its own and timed by the sign-off's power run at 900 MHz and
its slack runs at both grades. Each row adds its change to the one named.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - workload power, 900 MHz
     - setup, 1.0 GHz
     - hold, FF
     - clock tree buffers
   * - release 2.0 (run 036)
     -
     - 9.763 mW
     - +21.8 ps
     - +8.0 ps
     - 597
   * - ref
     - ``scan_en`` held low in the lane's ``func`` constraints (R3)
     - 9.604 mW
     - +24.4 ps
     - +5.6 ps
     - 553
   * - slew45
     - ref, tree aimed at 45 ps of slew at the registers
     - 9.664 mW
     - +20.3 ps
     - +6.4 ps
     - 561
   * - notiming
     - ref, tree built without reading the data paths
     - 9.503 mW
     - +21.8 ps
     - +7.3 ps
     - 373
   * - margins
     - notiming, setup margins of the tree and global-route repairs 5 ps
     - 9.477 mW
     - +18.0 ps
     - +7.8 ps
     - 373
   * - areaprice
     - notiming, the layout tool's price of area per period lowered to 0.3
     - 9.463 mW
     - +14.4 ps
     - +6.8 ps
     - 598
   * - ptest
     - notiming, placement and repairs weigh the workload's power at lane 0's ports
     - 8.924 mW
     - +13.5 ps
     - +5.5 ps
     - 374
   * - ptestap
     - ptest and areaprice
     - 8.976 mW
     - +14.4 ps
     - +6.8 ps
     - 346

The tree built for timing at 1.0 GHz split its leaves for skew on purpose, and built without the data paths it
came back to release 1.1's size. Lower margins and a lower price of area gave little. Weighing the workload's power
took the most: the repairs then buy slack on the busy nets with fewer and smaller cells (clock tree 0.93 mW, repair
buffers 1.67 mW, registers 2.86 mW against 1.27, 1.98 and 2.96 mW in release 2.0). The flow keeps notiming and
ptest.

The recovery stage on the routed lane came last. The layout tool's own power recovery on the routed database
changed no cell, with or without slack beyond the worst path, so the stage sizes cells down by script
(``flow/common/downsize.tcl``). A first version also took cells near hold misses and let hold fall to 4.5 ps after
the reroute, and a second broke the slew limit at three pins by 3 ps at the sign-off; the kept version leaves cells
within 10 ps of a hold miss and keeps every load under 256 ps of slew. On the flow's lane it sized down 1,128 and
then 236 cells and gave back 0.6% of the cell area:

::

    start: setup 0.4 ps, hold 8.2 ps, cell area 3419.04 um2
    round 1: 1128 cells changed, 2091 nets routed again, setup 0.2 ps, hold 7.0 ps, cell area 3401.03 um2
    round 2: 236 cells changed, 448 nets routed again, setup 0.6 ps, hold 6.7 ps, cell area 3397.52 um2
    stop: round 2 gave back less than 0.2% of the cell area

The lane of this flow (notiming and ptest, the 780 ps ``scan_out`` budget of R3 and the recovery stage), signed
off whole at both grades with ``--record`` (``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (run 036)
     - this run
   * - sign-off, 900 MHz
     - PASS, setup +78.8 ps, hold +8.0 ps
     - PASS, setup +71.3 ps, hold +8.0 ps
   * - sign-off, 1.0 GHz
     - PASS, setup +21.8 ps, hold +8.0 ps
     - PASS, setup +8.7 ps, hold +8.0 ps
   * - workload power, 900 MHz
     - 9.763 mW
     - 9.053 mW
   * - workload power, 1.0 GHz
     - 10.848 mW
     - 10.060 mW
   * - clock tree buffers
     - 597, 1.271 mW
     - 345, 0.905 mW
   * - repair buffers
     - 2,660, 1.980 mW
     - 2,272, 1.657 mW
   * - registers, logic, port buffers, clock gates
     - 2.955, 2.847, 0.543, 0.105 mW
     - 2.930, 2.786, 0.515, 0.202 mW
   * - SLVT cells in the lane's netlist
     - 6,865
     - 4,640
   * - cell area
     - 3,478.6 um2
     - 3,397.5 um2

The lane gives back 0.71 mW at 900 MHz and 0.79 mW at 1.0 GHz, 7.3% of its power, most of what it gained over
release 1.1 (8.93 mW). It spends 13 ps of its 1.0 GHz slack for it. The groups above are the sign-off's instances
grouped by name and kind. The clock gates draw 0.202 mW against 0.105 mW, which was not traced.

The top was not closed on this lane in this run; see run 038.
