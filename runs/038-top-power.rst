038 The cluster on the recovered lane
=====================================

The top was built again on the lane of run 037 and on the RTL with the clock gate of R5, with the new aim of the
lane delay stages and the ECO's new stopping rule. It has not closed.

Global routing
--------------

The first global route of the top ended with overflow and stopped the flow (GRT-0116), where release 2.0's passed
with the same hot spot:

::

    release 2.0   Tightest area (218.9, 29.6) (221.2, 31.9) um: 120% of what detailed routing can fill; 1.8% of the die is above 100%.
    this run      Tightest area (218.9, 29.6) (221.2, 31.9) um: 120% of what detailed routing can fill; 3.7% of the die is above 100%.

The hot spot lies at the east late-bypass copy in the base. The same overflow came back with release 2.0's lane in
place of the new one (4.0%), with 50 congestion rounds or 100, with a layer adjustment of 0.20 in place of 0.25
(4.7%), and with placement densities of 0.32 and 0.38 (3.3% and 4.5%). A placement screen over the base at 45% and
30% moved the hot spot into the channel between the lane rows (6.0% and 7.6%). The synthesized netlist differs from
release 2.0's by the two new clock gates (area 2,600.3 against 2,605.0 um2), so the placement sits on the edge of
what the base can route rather than being pushed over it by the change. The route is now taken with its overflow,
and detailed routing ended with no marker.

Timing
------

The routed top read -81.7 ps of setup on the layout tool's reading, against -22.1 ps in release 2.0, with 37 pins over
the slew limit. No delay stage was added at the lane taps (the global routes read the lanes 27 ps ahead, inside the
new lead of 30 ps). The worst paths run from the lanes' ``res_tag`` outputs to the late-bypass match registers and
from the lanes' ``rf_raddr`` outputs to the ports, through chains of ``BUFx3`` repeaters where release 2.0 had
``BUFx10`` and ``BUFx12f``: the same path class took 851 ps from the lane pin to the register against 577 ps.

ECO
---

With the downsizing of its first round (``ECO_RECOVER=1``), the ECO sized down 11,306 cells, routed 15,344 nets
again and read -98.7 ps after the round; its Vt swap of 3,331 cells in the next round left it there. Without it, in a
build folder of its own from the same routed top:

::

    eco: routed top at setup -81.7 ps, hold 2.1 ps, 37 pins over the slew limit
    eco: round 1 after the Vt swap at setup -45.7 ps, hold 2.1 ps, 37 pins over the slew limit
    eco: every net routed again
    eco: round 1 at setup -27.0 ps, hold 7.9 ps, 0 pins over the slew limit
    eco: round 2 after the Vt swap at setup -26.8 ps, hold 6.5 ps, 0 pins over the slew limit

After round 2's swap the worst ends were the ``rf_raddr`` ports of the east lanes (-27.4 ps and better), which the
layout tool reads about 55 ps stricter than the sign-off, and three internal ends: ``u_repeater_east.valid_q[6]``
(-21.4 ps), ``g_lane_flush[6].rob_q[7]`` (-7.4 ps) and ``u_repeater_east.valid_q[4]`` (-3.3 ps). The downsizing is
off by default since.

Round 2 gained under 1 ps on round 1, so the stage stopped there and kept round 1, as its new rule has it:

::

    eco: round 2 at setup -27.4 ps, hold 10.8 ps, 0 pins over the slew limit
    eco: stop: round 2 gained under 1 ps on the best round; best round 6_eco.round1.odb
    eco: final at setup -26.8 ps, hold 6.5 ps, 0 pins over the slew limit

The sign-off's slack runs of that top (``--only slack``, the lanes by their moved views) read:

::

    ieu       PASS  slack  36 of 36 items passed; setup +87.2 ps, hold +6.6 ps
    ieu_1ghz  FAIL  slack  setup/func/SS: -23.8 ps, core_rst_n to u_repeater_east.valid_q[6]; 4 of 11114 endpoints miss, by 45.2 ps in all

The ``rf_raddr`` ports pass at the sign-off. The four misses are the reset from the port, which the repeaters take
straight from the pin at the south edge, to the east repeater at mid-height of its spine: 439 ps of ``BUFx12f``
chain from the port, then two ``BUFx3`` on the last wires (72 ps for the first). The ECO's setup repair spent its
rounds on the ports, which the layout tool reads worst, and left these. The flow's own ECO of this layout ran the
same rounds (its log equals this one to the last digit as far as it had gone) and was still running when this record
was written.

A further try, in the same build folder from the kept round, took the output ports out of the ECO's setup repair
for the layout tool's session only, so that the repair worked on the internal ends. Two rounds read -28.2 and
-28.0 ps and stopped, and the sign-off's slack run then read -29.7 ps at 1.0 GHz on the same reset path (3 of 11,114
endpoints, 47.4 ps in all). The chain from the port is already ``BUFx12f`` nearly all the way, so the miss is set by
the distance from the reset pin at the south edge to the east repeater at mid-height, within the reset's 500 ps
input budget, rather than by sizing. This try is not part of the flow.

The flow's own build then finished the same way (its ECO log equals the one above to the last digit) and was signed
off whole at 900 MHz, without ``--record``, with each lane stated at 9.3 mW: every check passed but the comparison
with release 2.0's recorded figures (power 110.21 against 113.17 mW, cell area 5,789.1 against 5,604.7 um2), setup
+87.2 ps, hold +6.6 ps (``038-signoff-excerpt.txt``). It was not recorded, since the 1.0 GHz grade of the same layout
fails.

Lane clock offset
-----------------

``make trace-lane-clock`` on the kept round of that top, at SS:

::

    global routes, estimated   top registers 449.9 ps, lane pins 231.8 ps, inside the lanes 187.5 ps, lane registers 419.3 ps, gap  30.6 ps
    extracted wires            top registers 389.1 ps, lane pins 210.1 ps, inside the lanes 187.1 ps, lane registers 397.2 ps, gap  -8.2 ps

The estimate read the top's registers 61 ps late here, against 85 ps on release 2.0's top, so the gap that it read
ran 39 ps above the real one, not the 60 ps that the new lead counts. The lanes switch 8 ps after the top's
registers, 22 ps from the aim, and ``make cluster-clock`` would fail on this top. Counting a fixed bias does not
hold the aim; the stages must be set against the extracted wires.

Power
-----

The flat analysis of the IR check (activity from three start states, each instance at its most) ran on that top
with the lane of run 037, and the sign-off's power runs (``--only power``) on the top, both at each grade:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0, 900 MHz
     - this top, 900 MHz
     - release 2.0, 1.0 GHz
     - this top, 1.0 GHz
   * - lane's own run
     - 9.763 mW
     - 9.053 mW
     - 10.848 mW
     - 10.060 mW
   * - lanes of the flat analysis
     - 9.902 to 10.017 mW
     - 9.188 to 9.297 mW
     - to 11.130 mW
     - 10.210 to 10.332 mW
   * - top's cells, sign-off
     - 33.17 mW
     - 35.81 mW
     - 36.87 mW
     - 39.79 mW
   * - stated lane power
     - 10.0 mW
     - 9.3 mW
     - 11.1 mW
     - 10.4 mW
   * - cluster, top's cells and eight stated lanes
     - 113.17 mW
     - 110.21 mW
     - 125.66 mW
     - 122.99 mW
   * - flat total at 1.0 times the workload
     - 113.13 mW
     - 110.06 mW
     -
     - 122.30 mW
   * - target
     -
     - 107.6 mW
     -
     - 119.6 mW

The lanes give back 5.7 mW at 900 MHz, but the top's own cells take 2.6 mW more, nearly all in repeaters
(24,728 cells and 24.2 mW against 22,035 and 22.0 mW) and the clock tree (313 buffers against 251). The cluster
comes to 110.2 mW, 2.6 mW over the target, and 123.0 mW at 1.0 GHz, 3.4 mW over. The top's rise follows its worse
placement: the same base congestion and slower repeater chains as above. These figures are of a top that misses
1.0 GHz and were not signed off.

``make power-breakdown IR_GRADE=ieu`` on this layout, as in run 036 (the top's ``g_lane_flush`` copies left out):

::

    group         part                                    lane run  flat u_lane0  flat u_lane1  flat u_lane2  flat u_lane3  flat u_lane4  flat u_lane5  flat u_lane6  flat u_lane7
    ------------------------------------------------------------------------------------------------------------------------------------------------------------------------------
    clock         clock tree buffers                         0.904         0.904         0.905         0.904         0.905         0.905         0.906         0.905         0.905
    clock         clock gates                                0.199         0.199         0.199         0.199         0.199         0.199         0.199         0.199         0.199
    clock         register clock pins                        1.496         1.498         1.501         1.499         1.499         1.500         1.502         1.501         1.500
    clock         (clock network in all)                     2.598         2.601         2.605         2.602         2.603         2.603         2.607         2.605         2.603
    registers     u_operand                                  0.318         0.319         0.319         0.320         0.324         0.329         0.326         0.325         0.325
    registers     u_queue                                    0.980         0.980         0.981         0.983         0.980         0.989         0.986         0.986         0.979
    registers     u_result                                   0.117         0.118         0.126         0.123         0.134         0.129         0.131         0.128         0.132
    logic         (ports)                                    0.225         0.226         0.237         0.233         0.246         0.242         0.243         0.240         0.244
    logic         (unreached)                                0.000         0.000         0.000         0.000         0.001         0.001         0.000         0.000         0.001
    logic         u_operand                                  0.429         0.430         0.442         0.432         0.443         0.447         0.446         0.443         0.441
    logic         u_queue                                    3.678         3.725         3.733         3.735         3.727         3.731         3.725         3.730         3.720
    logic         u_result                                   0.646         0.649         0.654         0.655         0.679         0.683         0.685         0.673         0.681
    of the logic  hold buffers                               0.058         0.058         0.059         0.058         0.059         0.059         0.059         0.059         0.059
    of the logic  port buffers                               0.512         0.513         0.524         0.520         0.531         0.532         0.533         0.530         0.530
    of the logic  repair buffers (rebuffer)                  1.650         1.656         1.662         1.662         1.660         1.660         1.659         1.660         1.654
    leakage       LVT                                        0.025         0.025         0.025         0.025         0.025         0.025         0.025         0.025         0.025
    leakage       SLVT                                       0.034         0.033         0.033         0.033         0.033         0.033         0.033         0.034         0.033
    total                                                    9.053         9.108         9.156         9.142         9.197         9.214         9.209         9.189         9.185
    power in mW at TT; dynamic power except in the leakage rows; 'of the logic' rows are parts of the logic rows above them; the boundary row is outside the total

::

    group         part                                  top run   flat top
    ----------------------------------------------------------------------
    clock         clock tree buffers                      2.618      2.620
    clock         clock gates                             1.047      1.047
    clock         register clock pins                     2.953      2.955
    clock         (clock network in all)                  6.618      6.623
    registers     u_bypass_east                           0.416      0.417
    registers     u_bypass_west                           0.408      0.409
    registers     u_dispatch_east                         0.366      0.366
    registers     u_dispatch_west                         0.382      0.383
    registers     u_redirect_pick                         0.009      0.009
    registers     u_repeater_east                         0.148      0.148
    registers     u_repeater_west                         0.133      0.133
    registers     u_wake_output                           0.155      0.155
    logic         (lanes)                                13.943     13.980
    logic         (ports)                                 2.481      2.554
    logic         (top level)                             0.097      0.097
    logic         u_bypass_east                           2.520      2.523
    logic         u_bypass_west                           2.579      2.583
    logic         u_dispatch_east                         1.266      1.267
    logic         u_dispatch_west                         1.099      1.101
    logic         u_redirect_pick                         0.568      0.584
    logic         u_repeater_east                         0.756      0.758
    logic         u_repeater_west                         0.837      0.838
    logic         u_wake_output                           0.588      0.590
    of the logic  hold buffers                            0.296      0.297
    of the logic  repair buffers (rebuffer)              20.553     20.662
    leakage       LVT                                     0.043      0.043
    leakage       SLVT                                    0.214      0.213
    total                                                35.811     35.960
    power in mW at TT; dynamic power except in the leakage rows; 'of the logic' rows are parts of the logic rows above them; the boundary row is outside the total

Against run 036, the top's logic that drives the lanes' inputs rose from 12.1 to 13.9 mW and its port logic from
2.1 to 2.5 mW, while the lanes' clock network fell from 2.9 to 2.6 mW and their queue logic from 4.0 to 3.7 mW.

Not run
-------

The top's whole sign-off at 1.0 GHz, the IR check's comparison with the sign-off and its grid analysis, the other
own checks and the cluster clock figures were not run on this layout, since it does not close at 1.0 GHz.
