040 Release run of 2.1: one make signoff from a clean clone of one commit
=========================================================================

Commit 12cd4d9, which holds the figures recorded by run 039's four sign-offs (the lane's of run 037 on the same
lane layout), was cloned into an empty folder with no build folder and the lock beside it, and built and signed off
with one command::

    make signoff SIGNOFF_FLAGS=--release

The run started at 21:01 and ended at 22:54 with ``sign-off failed: own-checks`` (exit 2), on 15 cores. Nothing in the clone was changed while it ran (``git
status`` was clean at the end, and the clone stayed at 12cd4d9). The run rebuilt the lane from synthesis to GDS with
its views and their comparison, the cluster through routing and the ECO to GDS, ran the four sign-offs with the
release bars, the floorplan check of the routed top, the hand-off views with their comparison and failing twins, the
cluster's clock figures and the reports at SS, TT and FF, and then the project's own checks at both grades. The
routed top's DEF equals run 039's byte for byte, and its ECO log reads as run 039's to the last digit (round 2 met
every target at +6.380 ps on its reading).

Verdicts
--------

::

    SIGNOFF PASS ieu_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ieu_lane_1ghz: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    lane views: no group reads better in the view than in the netlist by more than 1 ps
    lane views: the view reads 12 groups better than the netlist by more than 1 ps: cfg_* in func_ss max ...   (twin)
    SIGNOFF PASS ieu: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS ieu_1ghz: 31 passed; not applicable: frozen, antenna, faults
    top floorplan: PASS
    views compare: no group reads better in the model than in the flat timing by more than 1 ps
    views compare: the model reads 24 groups better than the flat timing by more than 1 ps: ...   (twin)
    match: build/views/inputs/lane.def and build/views/inputs/top.v are not one layout: ...   (twin)
    abstract: build/views/inputs/lane.lef: SIZE 58.752 BY 115.56 ; is not the die of 315.144 by 272.43   (twin)
    lane offset at SS: -14.2 ps against an aim of -15.0 ps, within 12 ps
    cluster clock: tests/cases/cluster_clock_truncated.tsv:4: unparsed line ...   (twin)
    cluster clock: the lanes' offset at SS, -14.2 ps, lies more than 12 ps from its aim of +15.0 ps   (twin)

Each sign-off compared the lock and every recorded figure (record, 16 of 16 items) and says ``"release": true``.
The top's two list ``release-2.1:power`` of the pending list as a row of the project's own, which judges nothing.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result in this run
   * - SLVT share, lane utilization
     - 12.82% of 227,570 cells (limit 28%), 53.51%
   * - scan shift
     - all 140 chains (lane 230 or 231 flops, top 264 or 265)
   * - four-state reset
     - 0 unknown control samples of 440 (lane) and 528 (cluster)
   * - flat timing, 900 MHz
     - SS setup +77.3 ps, hold +16.7 ps; FF setup +220.2 ps, hold +8.0 ps
   * - flat timing, 1.0 GHz
     - **fails**: SS setup -33.7 ps (TNS -799.2 ps), hold +16.7 ps; FF setup +109.2 ps, hold +8.0 ps
   * - flat timing, ``shift``
     - passes (SS hold +16.7 ps, FF hold +8.0 ps)
   * - static IR, 900 MHz, flat at 1.25 times the workload
     - VDD 13.01 mV (1.86%) at ``u_lane5/rebuffer735``, VSS 10.39 mV (1.48%) at ``u_lane0/rebuffer2103``; shares
       top 1.41% / 1.02% of 2.25%, lane 0.62% / 0.62% of 0.75%; the busiest flat lane, ``u_lane4``, draws 9.297 mW
       against the 9.3 mW stated; flat total 109.762 mW against the top's 109.92 mW
   * - static IR, 1.0 GHz, flat at 1.25 times the workload
     - VDD 14.46 mV (2.07%), VSS 11.55 mV (1.65%); shares top 1.57% / 1.13% of 2.12%, lane 0.69% / 0.69% of 0.88%;
       ``u_lane4`` draws 10.332 mW against the 10.4 mW stated; flat total 121.972 mW against the top's 122.67 mW

The run's own-check log ends ``own checks failed: check-flat-timing``.

Each failing twin failed as it must: the Vt share (58.54% on a 41-cell case), scan shift (one of two chains),
four-state reset (44 unknown samples of 88), flat timing (-423.9 ps on a broken constraint file) and the IR check
(a lane's activity cut short, each lane stated at 5 mW, and a drop of 34.74% from a feed of its own).

The flat timing fails at 1.0 GHz and SS on output ports (``rf_raddr[91]`` at -33.7 ps, ``rf_raddr[72]``,
``scan_out[104]``, ``rf_raddr_valid[11]`` at -28.3 ps). It runs in the layout tool, which takes the output budgets
from the early clock at the reference register, where the sign-off takes the late one (tools' notes; design review
W1 and W4); the sign-off reads the same ports at +16.3 ps or better. The check is kept as it is, and the release is
not complete on it. The layout tool's reports read the same ports alike (``ieu`` ``func_1ghz`` at SS: -34.7 ps,
``u_lane5/rf_raddr[11]`` to ``rf_raddr[91]``).

Against release 2.0
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (run 035), 900 MHz / 1.0 GHz
     - this run, 900 MHz / 1.0 GHz
   * - lane setup at SS, sign-off
     - +78.8 / +21.8 ps
     - +71.3 / +8.7 ps
   * - top setup at SS, sign-off
     - +125.3 / +14.3 ps
     - +117.6 / +6.6 ps
   * - hold at FF, lane and top
     - +8.0, +8.5 ps
     - +8.0, +9.0 ps
   * - flat timing at SS, setup
     - +113.8 / +2.8 ps
     - +77.3 / -33.7 ps (fails at 1.0 GHz)
   * - lane power, its own run
     - 9.76 / 10.85 mW
     - 9.05 / 10.06 mW
   * - lane power stated, busiest flat lane
     - 10.0 / 11.1 mW, 10.017 / 11.130 mW
     - 9.3 / 10.4 mW, 9.297 / 10.332 mW
   * - top's own cells
     - 33.17 / 36.87 mW
     - 35.52 / 39.47 mW
   * - cluster power, top's sign-off (target 107.6 / 119.6 mW)
     - 113.2 / 125.7 mW
     - 109.9 / 122.7 mW
   * - flat total at 1.0 times the workload
     - 113.13 mW / not reported
     - 109.76 / 121.97 mW
   * - SLVT share
     - 16.86%
     - 12.82%
   * - cells, cluster
     - 228,578
     - 227,570
   * - clock skew at the top's registers, SS (sign-off)
     - 21.4 ps
     - 74.4 ps, with the lifted registers; port registers within 41.3 ps of the mean but the one listed
