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

Not run
-------

The top's whole sign-off at 1.0 GHz, the IR check's comparison with the sign-off and its grid analysis, the other
own checks and the cluster clock figures were not run on this layout, since it does not close at 1.0 GHz.
