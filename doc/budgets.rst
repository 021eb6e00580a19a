Lane budgets
============

The lane ``ieu_lane`` is hardened once and placed eight times, so its outline and its port budgets are set here and
held by every copy. Figures are at the slow corner (SS, 0.63 V, 100 C) with the specification's 5% OCV and 30 ps
setup uncertainty.

Outline
-------

The core is sized from the synthesized netlist. Every flop is counted at the area of its scan twin, because the flow
swaps each flop for its mux-D twin before placement. An allowance for the cells that the flow adds up to routing is
then added, and the sum is divided by the specification's 54% utilization. The core is about twice as tall as it is
wide, in whole rows and sites, with an even row count so that a mirrored copy keeps its rails. A margin of 1.08 um
(4 rows, 20 sites) surrounds the core.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - synthesized cell area, ``IQ_DEPTH`` 32
     - 2,781 um2
   * - with scan twins
     - 3,050 um2
   * - allowance for the cells that the flow adds
     - 13%
   * - planned cell area
     - 3,447 um2
   * - utilization
     - 54%
   * - core, width by height
     - 56.48 x 112.86 um (1,046 sites, 418 rows)
   * - die
     - 58.64 x 115.02 um
   * - placed cell area, taps included
     - 3,275 um2 (51.4%)
   * - routed cell area, taps included, fill and decaps left out
     - 3,476 um2 (54.5%)

The allowance was measured on the routed lane, against the netlist with scan twins:

.. list-table::
   :header-rows: 1

   * - added by the flow
     - cells
     - area (um2)
     - share
   * - taps and end caps
     - 1,256
     - 36.6
     - 1.2%
   * - setup and slew repair, less the area saved by resizing
     - 2,584
     - 187.8
     - 6.2%
   * - clock tree
     - 619
     - 96.3
     - 3.2%
   * - port buffers
     - 724
     - 54.1
     - 1.8%
   * - scan enable tree and chain end buffers
     - 288
     - 21.2
     - 0.7%
   * - hold delay cells
     - 393
     - 30.2
     - 1.0%
   * - total
     -
     - 426.2
     - 14.0%

Hold padding stays small because the scan chains are put in the order of the clock gates once the tree is built,
so that only the chain links between two gates and the paths from the input ports need delay cells. The allowance
is set at 13%, a point under the measured growth, because the floorplan check holds the placed lane to at least 51%.
The routed lane then comes to 54.5%, within a point of the specification's 54%.

All 733 signal pins are on the west edge on M4, which has 2,396 tracks along that edge, so a pin takes one track in
about 3.3. The clock pin sits at mid-height and is kept 0.5 um clear on either side.

Power grid
----------

The lane's grid has M1 and M2 rails on every row, M5 straps in VSS and VDD pairs across the core and M6 straps in
pairs every 5.4 um (20 rows). The M6 straps are the lane's supply pins, which the top reaches from its M7 straps. The
specification's share of static drop inside the lane is 0.6% of 0.7 V, or 4.2 mV at the workload's power, from the
M6 pins to the cells.

Most of that drop is in the M1 and M2 rails between the M5 pairs. A rail fed from pairs on both sides at a pitch p
drops by j r p\ :sup:`2`/8 at its middle, where j is the current per length of rail and r its resistance per length.
A rail that runs a distance a past the outer pair is fed from one side only and drops by j r a\ :sup:`2`/2. On the
first routed lane, with pairs 10.8 um apart, the worst drop was 2.2 mV beside a pair and 4.1 mV between two pairs, so
the rails added about 0.016 mV/um2 times p\ :sup:`2`. A pitch of at most 9.6 um keeps that to 1.5 mV and the drop
under 3.7 mV (0.53%) between pairs. The outer pairs stand a quarter pitch inside the core's edges, where the rail
then drops a quarter as much as between two pairs. This matters at the pin edge, where the port buffers, the input
registers and the clock root draw about twice the current per area of the rest of the lane. With the outer pairs half
a pitch inside the edges, the worst drop was 4.22 mV on VSS, at a port buffer beside the pin edge.

The number of pairs n is the smallest for which the core width divided by n - 1/2 is at most 9.6 um. The pitch is
that quotient rounded down to whole M5 tracks (0.048 um), and every strap is centred on a track. The top lays its
M5 straps in the spines and the base by the same rule.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - core width
     - 56.48 um
   * - M5 pairs, pitch
     - 7, 8.688 um (181 tracks)
   * - first VSS strap, its VDD partner
     - 2.052 and 2.292 um from the core's west edge
   * - M5 straps, width and gap in a pair
     - 0.12 um, 0.12 um
   * - M6 straps, width, gap in a pair and pitch
     - 0.288 um, 0.096 um, 5.4 um
   * - lane power at TT, the sustained workload
     - 9.14 mW
   * - static drop, VDD and VSS, from the M6 pins
     - 0.42% and 0.42% (2.93 mV each)

The drop was measured by the sign-off's static analysis of the routed lane at the workload's power, fed at the lane's
21 M6 pin shapes of each rail. The worst cells lie between two pairs near the middle of the lane's height.

Port budgets
------------

Each boundary path is one cycle of 1,111 ps less 30 ps of uncertainty, 1,081 ps in all. It is shared between the
partition that launches it (clock to pin), the top (wire, repeaters and logic between the pins) and the partition
that captures it (pin to register, setup included). Times count from the mean clock arrival at the registers, as the
sign-off command measures it. The lane's input delay is the launching and top shares together, and its output delay
is the top and capturing shares together. A path that ends at a cluster port takes the specification's budget as its
far share.

.. list-table::
   :header-rows: 1

   * - path
     - lane ports
     - launch (ps)
     - top (ps)
     - capture (ps)
     - lane delay (ps)
   * - dispatch slot register to lane input register
     - ``disp_*`` in
     - 60
     - 340
     - 681
     - input 400
   * - lane credit register to top credit register
     - ``disp_credit`` out
     - 781
     - 270
     - 30
     - output 300
   * - configuration register to lane
     - ``cfg_*`` in
     - 60
     - 190
     - 831
     - input 250
   * - flush register to lane
     - ``flush_*`` in
     - 60
     - 190
     - 831
     - input 250
   * - base reset copy to lane
     - ``core_rst_n`` in
     - 60
     - 240
     - 781
     - input 300
   * - repeater register to lane tag register
     - ``wake_*`` in
     - 60
     - 190
     - 831
     - input 250
   * - issue register to partner tag register
     - ``issue_*`` out, ``partner_*_issue_*`` in
     - 250
     - 150
     - 681
     - output 831, input 400
   * - issue register to repeater register
     - ``issue_*`` out
     - 250
     - 801
     - 30
     - output 831
   * - issue register to ``rf_raddr`` port
     - ``rf_raddr*`` out
     - 321
     - 150
     - 610
     - output 760
   * - ``rf_rdata`` port to staging register
     - ``rf_rdata`` in
     - 445
     - 155
     - 481
     - input 600
   * - result register to partner staging register
     - ``res_*`` out, ``partner_*_result`` in
     - 180
     - 170
     - 731
     - output 901, input 350
   * - result register to ``res_`` port
     - ``res_*`` out
     - 180
     - 401
     - 500
     - output 901
   * - result register to late-bypass register
     - ``res_*`` out
     - 180
     - 871
     - 30
     - output 901
   * - bypass request register to late-bypass match register
     - ``bypass_request_*`` out
     - 300
     - 751
     - 30
     - output 781
   * - late-bypass return register to staging register
     - ``bypass_data`` in
     - 160
     - 190
     - 731
     - input 350
   * - lane event registers to top completion registers
     - ``cmp_*`` out
     - 481
     - 570
     - 30
     - output 600
   * - scan ports in ``func``
     - ``scan_*``
     - 
     - 
     - 
     - input 500, output 500

The top shares assume buffered wire on M5 to M7 of about 0.75 ps/um at SS. The longest lane-to-lane path is the
vertical partner link of about 110 um, and the longest top-to-lane path is the flush and configuration broadcast from
the west dispatch copy to the east lanes, about 250 um. Hold is checked against an input and output delay of 0 ps at every port.

In ``shift`` every port is held to 40% of the 10 ns period, in and out. ``scan_en`` is left free there, so its paths
from the port to the SE pins of the scan flops and to the test enables of the clock gates are timed in that mode.

Port budgets at 1.0 GHz
-----------------------

The faster grade leaves 1,000 - 30 = 970 ps for each boundary path, 111 ps less, while the cluster's port budgets
stay the specification's in picoseconds. The release 1.1 lane, timed against its 900 MHz budgets at 1.0 GHz, missed
on its result, issue and register-file outputs and on its flush and throttle inputs, and the top missed on the
far ends of the same paths (run 032). The budgets below give each share what the layouts showed it can reach. The
lane's outputs that end far away in the top (completion events, issued tags and register-file addresses) are held
to 150 to 170 ps after the clock, which the lane meets with a register beside the pin and a strong output buffer,
and the top takes the rest. The scan outputs are the exception. A chain ends on whatever register the stitching
puts last, often a queue entry deep in the lane, and the lane's own timing report read -11.1 ps against a 180 ps
share at SS (run 036), while the top's wire from the lane pin to the cluster's ``scan_out`` pin took 123 ps of its
210 ps. The scan outputs therefore get 190 ps in the lane and 170 ps in the top. Both levels hold ``scan_en`` low in
``func``, so the chain links and the enable's own paths are timed only in ``shift``. The flush and throttle inputs give the lane the longer
share, because their logic inside the lane (the kill compare over all entries and the credit count) is deeper than
the top's broadcast. The 900 MHz budgets above stay in force for the 900 MHz sign-off of the same layout, and every
1.0 GHz budget is at least as tight once the period is counted.

.. list-table::
   :header-rows: 1

   * - path
     - lane ports
     - launch (ps)
     - top (ps)
     - capture (ps)
     - lane delay (ps)
   * - dispatch slot register to lane input register
     - ``disp_*`` in
     - 60
     - 340
     - 570
     - input 400
   * - lane credit register to top credit register
     - ``disp_credit`` out
     - 670
     - 270
     - 30
     - output 300
   * - configuration register to lane
     - ``cfg_*`` in
     - 60
     - 140
     - 770
     - input 200
   * - flush register to lane
     - ``flush_*`` in
     - 60
     - 140
     - 770
     - input 200
   * - base reset copy to lane
     - ``core_rst_n`` in
     - 60
     - 240
     - 670
     - input 300
   * - repeater register to lane tag register
     - ``wake_*`` in
     - 60
     - 190
     - 720
     - input 250
   * - issue register to partner tag register
     - ``issue_*`` out, ``partner_*_issue_*`` in
     - 150
     - 250
     - 570
     - output 820, input 400
   * - issue register to repeater and ``cmp_wake_`` registers
     - ``issue_*`` out
     - 150
     - 790
     - 30
     - output 820
   * - issue register to ``rf_raddr`` port
     - ``rf_raddr*`` out
     - 170
     - 190
     - 610
     - output 800
   * - ``rf_rdata`` port to staging register
     - ``rf_rdata`` in
     - 445
     - 155
     - 370
     - input 600
   * - result register to partner staging register
     - ``res_*`` out, ``partner_*_result`` in
     - 130
     - 220
     - 620
     - output 840, input 350
   * - result register to ``res_`` port
     - ``res_*`` out
     - 130
     - 340
     - 500
     - output 840
   * - result register to late-bypass register
     - ``res_*`` out
     - 130
     - 810
     - 30
     - output 840
   * - bypass request register to late-bypass match register
     - ``bypass_request_*`` out
     - 240
     - 700
     - 30
     - output 730
   * - late-bypass return register to staging register
     - ``bypass_data`` in
     - 160
     - 190
     - 620
     - input 350
   * - lane event registers to top completion registers
     - ``cmp_*`` out
     - 150
     - 790
     - 30
     - output 820
   * - chain end to ``scan_out`` port
     - ``scan_out`` out
     - 190
     - 170
     - 610
     - output 780
   * - scan inputs in ``func``
     - ``scan_in``, ``scan_en``
     -
     -
     -
     - input 500

