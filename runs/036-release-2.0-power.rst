036 Release 2.0 measured before the power recovery
==================================================

Release 2.0 was rebuilt from a clean clone of 7243316 (the layout of ab25e0e; the commits after it change records
only) with an empty build folder, and the lane was signed off again with the power run at both grades. Its whole
``make signoff`` then ran in the same clone, without the release bars: every step passed, the four sign-offs gave
SIGNOFF PASS with every recorded figure equal, and all ten own checks passed, their failing twins included. The
IR check's twin, whose outcome in run 035 is unknown, finished here and failed in all three parts as it must. Release 1.1's lane was rebuilt from a clean clone of 3a309db and its power
run repeated. Each figure below equals the recorded one of its release (lane 9.7634 and 10.848 mW, release 1.1's
lane 8.9326 mW, release 2.0's lane sign-off PASS with 16 of 16 recorded figures equal). No layout flow had been
changed when these builds were made; the clock gate of R5 (commit b017344) was committed before this record and
is not in them.

Power by kind
-------------

The workload at TT, by ``make power-breakdown``'s tables (``flow/views/power_breakdown.py``). The columns
``lane_900`` and ``lane_1000`` are the lane's sign-off power runs at each grade and ``top_900`` and ``top_1000``
the top's (its own cells; each lane adds the 10.0 or 11.1 mW that the configuration states). ``u_lane0`` to
``u_lane7`` and ``flat_900`` are the flat analysis of the IR check at 900 MHz, each lane and the top's cells with
their own recorded activity (seed 1 of 3). The register clock pins are the registers' internal power with every
other pin held still; the sign-off columns take each register's share from the flat analysis of the same layout.
The top's eight ``g_lane_flush`` copies (0.1 mW in all) are left out of its table.

::

    group         part                                 lane_900  lane_1000    u_lane0    u_lane1    u_lane2    u_lane3    u_lane4    u_lane5    u_lane6    u_lane7
    --------------------------------------------------------------------------------------------------------------------------------------------------------------
    clock         clock tree buffers                      1.269      1.411      1.271      1.272      1.270      1.271      1.271      1.271      1.271      1.271
    clock         clock gates                             0.103      0.115      0.103      0.103      0.103      0.103      0.103      0.104      0.103      0.103
    clock         register clock pins                     1.517      1.686      1.519      1.522      1.519      1.520      1.520      1.522      1.521      1.520
    clock         (clock network in all)                  2.889      3.212      2.893      2.897      2.893      2.895      2.894      2.897      2.896      2.894
    registers     u_operand                               0.319      0.354      0.319      0.319      0.320      0.324      0.329      0.327      0.325      0.325
    registers     u_queue                                 0.984      1.095      0.983      0.984      0.985      0.983      0.991      0.988      0.989      0.981
    registers     u_result                                0.115      0.128      0.115      0.123      0.120      0.131      0.127      0.128      0.125      0.130
    logic         (ports)                                 0.246      0.273      0.247      0.259      0.254      0.267      0.263      0.266      0.261      0.265
    logic         (unreached)                             0.000      0.001      0.000      0.001      0.000      0.001      0.001      0.001      0.001      0.001
    logic         u_operand                               0.477      0.531      0.479      0.490      0.482      0.494      0.499      0.497      0.493      0.492
    logic         u_queue                                 3.988      4.435      4.038      4.048      4.050      4.032      4.042      4.041      4.042      4.033
    logic         u_result                                0.670      0.745      0.672      0.678      0.679      0.705      0.707      0.709      0.698      0.707
    of the logic  hold buffers                            0.061      0.068      0.061      0.062      0.062      0.062      0.063      0.063      0.062      0.062
    of the logic  port buffers                            0.539      0.599      0.540      0.551      0.547      0.558      0.560      0.561      0.557      0.557
    of the logic  repair buffers (rebuffer)               1.966      2.186      1.972      1.985      1.981      1.981      1.983      1.982      1.982      1.979
    leakage       LVT                                     0.026      0.026      0.026      0.026      0.026      0.026      0.026      0.026      0.026      0.026
    leakage       SLVT                                    0.050      0.050      0.050      0.049      0.049      0.049      0.049      0.049      0.049      0.049
    total                                                 9.763     10.848      9.822      9.874      9.859      9.907      9.928      9.928      9.905      9.903
    power in mW at TT; dynamic power except in the leakage rows; 'of the logic' rows are parts of the logic rows above them; the boundary row is outside the total

::

    group         part                                  top_900   top_1000   flat_900
    ---------------------------------------------------------------------------------
    clock         clock tree buffers                      2.116      2.353      2.118
    clock         clock gates                             1.311      1.458      1.312
    clock         register clock pins                     2.956      3.288      2.959
    clock         (clock network in all)                  6.384      7.099      6.390
    registers     u_bypass_east                           0.379      0.422      0.380
    registers     u_bypass_west                           0.381      0.424      0.381
    registers     u_dispatch_east                         0.377      0.419      0.377
    registers     u_dispatch_west                         0.360      0.400      0.360
    registers     u_redirect_pick                         0.009      0.010      0.009
    registers     u_repeater_east                         0.133      0.148      0.133
    registers     u_repeater_west                         0.131      0.146      0.131
    registers     u_wake_output                           0.170      0.189      0.170
    logic         (lanes)                                12.123     13.481     12.153
    logic         (ports)                                 2.090      2.324      2.129
    logic         (top level)                             0.098      0.109      0.099
    logic         u_bypass_east                           2.413      2.683      2.417
    logic         u_bypass_west                           2.884      3.207      2.889
    logic         u_dispatch_east                         1.042      1.159      1.044
    logic         u_dispatch_west                         1.171      1.302      1.172
    logic         u_redirect_pick                         0.523      0.581      0.532
    logic         u_repeater_east                         0.745      0.829      0.747
    logic         u_repeater_west                         0.689      0.766      0.690
    logic         u_wake_output                           0.728      0.809      0.730
    of the logic  hold buffers                            0.258      0.287      0.260
    of the logic  repair buffers (rebuffer)              18.929     21.049     18.991
    leakage       LVT                                     0.045      0.045      0.045
    leakage       SLVT                                    0.169      0.169      0.168
    total                                                33.173     36.865     33.275
    power in mW at TT; dynamic power except in the leakage rows; 'of the logic' rows are parts of the logic rows above them; the boundary row is outside the total

Release 1.1's lane was rebuilt, and its own run grouped by cell kind and name beside release 2.0's (the full
breakdown needs a flat analysis of the same layout, which release 1.1's top was not rebuilt for):

::

    group                     release 1.1   release 2.0, 900 MHz   release 2.0, 1.0 GHz
    registers                    2.866 mW        2.955 mW               3.284 mW
    logic                        2.476 mW        2.847 mW               3.162 mW
    repair buffers               1.841 mW        1.980 mW               2.200 mW
    clock tree buffers           1.011 mW        1.271 mW               1.413 mW
                                 (382 cells)     (597 cells)
    port buffers                 0.505 mW        0.543 mW               0.604 mW
    clock gates                  0.170 mW        0.105 mW               0.117 mW
    hold buffers                 0.063 mW        0.061 mW               0.068 mW
    total                        8.933 mW        9.763 mW              10.848 mW


Where the power goes
--------------------

Power scales with the clock to within 1%: the lane 9.763 and 10.848 mW, the top's cells 33.17 and 36.87 mW.
Leakage is 0.08 mW in a lane and 0.21 mW in the top, under 1% of each, so a threshold-voltage swap saves nothing
at TT, and the 16.9% SLVT share costs nothing here. The clock network is 30% of a lane (2.9 mW, of which the
register clock pins 1.5 mW and the tree 1.3 mW) and 19% of the top's cells (6.4 mW). The top's cells are mostly
repeaters on long wires: 18.9 of 33.2 mW sit in the repair buffers, 12.1 mW of the top's logic drives lane inputs and
2.1 mW the ports. The lane's rise over release 1.1 (+0.83 mW) lies in its logic (+0.37 mW), its clock tree (+0.26 mW,
597 buffers against 382), its repair buffers (+0.14 mW) and its registers (+0.09 mW); none of it is leakage.

The flat lanes draw 9.82 to 9.93 mW with seed 1 and up to 10.017 mW (``u_lane5``) as the IR check counts them, each
instance at its most over three start states, against the lane's own run of 9.763 mW: the lanes further along the
issue order see more activity than lane 0, from which the sign-off's lane run takes its activity. The means of the
power recovery follow from this: the lane's logic, repair buffers and clock tree, and the top's repeaters. A gate on
the dispatch side saves little, since every slot loads in nearly every cycle of the workload.

The lane's pins
---------------

The power engine gives a net's switching power to its driver. A lane's input nets are driven by the top's cells
and count in the top's figure, with the lane pin's capacitance from its view. A lane's output nets count in the
lane's own run only up to the 10 fF that its constraints load each output with: in the top, the lanes are blocks
whose power is the stated figure, and the flat analysis gives the lane instances no switching of the top's wires
that they drive (0.000 mW for each lane in the table above, row not shown). Those top wires, from each lane output
to the first top cell, therefore count in neither figure beyond 10 fF, and no net counts twice. The flat lanes lie
above the lane's own run because of their activity, not because of boundary nets.

Clock offset between the lanes and the top (R2)
------------------------------------------------

``make trace-lane-clock`` on the routed top of this build, at SS, with the written lane view:

::

    global routes, estimated   top registers 537.9 ps, lane pins 311.5 ps, inside the lanes 200.4 ps, lane registers 511.9 ps, gap  26.0 ps
    extracted wires            top registers 452.5 ps, lane pins 291.2 ps, inside the lanes 200.1 ps, lane registers 491.3 ps, gap -38.8 ps

The lane's own part from its view (200 ps) matches the flat timing, whose lanes switch 199 ps after their pins on
average. The route stage adds its delay stages on the global routes, whose estimate reads the top's registers 85 ps
and the lane pins 20 ps later than the extracted wires, so the gap it reads is 65 ps above the real one. Aiming at
a 15 ps lead, it added five stages and left the lanes 38.8 ps after the top (the cluster clock figures of this
build: -37.3 ps at SS).

The ECO at 1.0 GHz (R6)
-----------------------

::

    eco: routed top at setup -22.1 ps, hold -17.1 ps, 0 pins over the slew limit
    eco: round 1 after the Vt swap at setup -18.6 ps, hold -17.1 ps
    eco: round 1 at setup -45.6 ps, hold 8.1 ps
    eco: round 2 after the Vt swap at setup -8.3 ps, hold 7.7 ps
    eco: round 2 at setup -4.5 ps, hold 8.4 ps
    eco: round 3 after the Vt swap at setup +1.6 ps, hold 8.4 ps
    eco: round 4 after the Vt swap at setup +4.8 ps, hold 11.9 ps
    eco: round 4 at setup -9.8 ps, hold 12.1 ps
    eco: best round 6_eco.round2.odb

Each round's reroute of the changed nets and of the 3,000 port nets moved the worst path by up to 27 ps and undid
the swap before it, and the target of 15 ps on the layout tool's reading was never met, so all four rounds ran.
Each round called the detailed router four or five times (160 to 420 s a call).

The stated lane power (R1)
--------------------------

The IR check's new rule, run on this build's flat analysis at 900 MHz, fails as it must, since release 2.0 states
10.0 mW for each lane:

::

    lanes: the busiest, u_lane5, draws 10.017 mW, the top's sign-off counts 10 mW for each lane
    lanes: u_lane4, u_lane5 draw more than the 10 mW that the top's sign-off states for each lane
    cluster: the flat total 113.131 mW at 1 times the workload, 113.173 mW in the top's sign-off
    IR POWER FAIL

Its twin, which states 5 mW, fails with all eight lanes named. The flat total stays 0.04 mW under the top's figure.

