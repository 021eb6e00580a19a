027 Release 1.0: one make signoff from a clean clone with the release bars
==========================================================================

Commit 2228d3e was cloned into an empty folder, with no build folder, and built and signed off with one command::

    make signoff SIGNOFF_FLAGS=--release

It ran from 20:51 to 22:15, 84 minutes on 8 threads, while other work shared the machine. It rebuilt the lane from
synthesis to GDS and its views, the cluster from synthesis through the ECO to GDS, ran the whole sign-off of each
level with the release bars, the floorplan check of the routed top, the project's ten own checks, the hand-off views
with their comparison and failing twins, and the timing reports. Every step passed, and the layouts came out equal
to those of run 026 (ECO at +19.08 ps setup and +10.16 ps hold, to the last digit).

Verdicts
--------

::

    PASS  record       16 of 16 items passed
    SIGNOFF PASS ieu_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS ieu: 31 passed; not applicable: frozen, antenna, faults
    top cell density: 23.3% (5844.8 um2 of cells, 160.4 um2 of taps), fill and decap 76.7%
    own checks: all 10 passed
    views compare: model and flat agree, largest difference 32.8 ps

Both reports say ``"release": true`` and list nothing as not run. The record checks compared every figure with
``runs/signoff.csv`` as recorded in run 026 and found them within 2%.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SLVT share, lane utilization
     - 12.08% of 223,407 cells (limit 28%), 53.74%
   * - scan shift
     - all 140 chains (16 a lane of 230 or 231 flops, 12 in the top of 236 or 237)
   * - four-state reset
     - 0 unknown control samples of 440 (lane) and 528 (cluster)
   * - flat timing, ``func``
     - SS setup +20.4 ps, hold +13.0 ps; FF setup +183.7 ps, hold +6.5 ps
   * - flat timing, vertical partner (``partner_b``)
     - SS setup +481.0 ps, hold +170.7 ps
   * - flat timing, ``shift``
     - SS setup +5,410.3 ps, FF hold +6.5 ps
   * - static IR, cluster flat, 1.25 times the workload (133.7 mW)
     - VDD 13.50 mV (1.93%) at ``u_lane5/rebuffer2526``, VSS 10.52 mV (1.50%) at ``u_lane0/rebuffer1248``
   * - static IR, level shares
     - top 1.47% / 1.38% of 2.25%, lane 0.65% / 0.71% of 0.75%
   * - load against the sign-off's power
     - top cells 34.85 mW (sign-off 34.50), lane 9.01 mW (8.93), no instance more than 1 uW below

Each failing twin failed for its reason: SLVT 58.54%, one of two chains wrong, 44 unknown samples, -499.1 ps of
flat setup, and for IR a load derated to 0.8 and one feed point a rail (239.2 mV).

IR report
---------

``runs/027-ir-report-excerpt.txt`` is the check's report. The drop maps are ``runs/027-ir-drop-VDD.png`` and
``runs/027-ir-drop-VSS.png``: blue at no drop, red at the rail's worst, the landing points in black and the worst
instance under a white cross. The VDD map is worst in the two east lanes, under the die's east edge, where the last
bump column is VSS.

The grid that the IR check analysed is the grid that timing was signed off on: the SHA-256 of the SPECIALNETS
section is ``d968de03...eed419f`` for the top's DEF and ``55c3b7d6...dbed57810`` for the lane's in the IR report and in
every timing report of ``make reports``, which read the same routed DEFs as the sign-off.

Timing reports
--------------

``runs/027-timing-reports-excerpt.txt`` holds five lines for each level, mode and corner: the worst slacks, the
violators of the slew, capacitance and fanout limits (none; no fanout limit is set), the grid's hash, the worst paths,
and the clock latency at the registers. The reports are timed on OpenROAD's extraction with the cuts' resistance,
the top with the lanes as their views, and the constraints of the level with their driving cells. The top's worst
setup at SS reads +19.5 ps there against +21.6 ps in the sign-off. The lane's reads +25.8 ps against +37.4 ps,
because the reports time it with the views' constraints, which leave out the driving cells.

The cluster's timing model
--------------------------

``make views-compare`` times each port group through the cluster's Liberty in a harness and through the flat
netlists with their parasitics. Slack in ps, model minus flat:

.. list-table::
   :header-rows: 1

   * - group
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - dispatch in
     - +24.6
     - +31.9
     - +14.9
     - +19.5
   * - register-file address out
     - +27.4
     - +20.1
     - +16.7
     - +12.2
   * - register-file data in
     - +24.9
     - +32.1
     - +14.9
     - +21.3
   * - result buses out
     - +27.3
     - +20.0
     - +16.3
     - +12.4
   * - load results in
     - +23.4
     - +32.8
     - +13.4
     - +20.1
   * - completion and redirect out
     - +1.5
     - +6.8
     - +12.1
     - +7.6
   * - ``scan_in``, shift
     - +24.5
     - +32.0
     - +14.7
     - +19.0
   * - ``scan_out``, shift
     - +26.8
     - -19.9
     - +11.9
     - -8.5

The model is optimistic by up to 27.4 ps in setup and 32.8 ps in hold at SS. It holds nominal delays inside the
block, since the model writer sets the derates aside, while the flat timing derates the cluster's own clock tree at
each register and at the reference register. Integration should keep that much in hand on the cluster's ports, as
the integration notes say. The mean insertion delay of ``core_clk`` is 404.7 ps at SS, 304.2 ps at TT and 247.3 ps
at FF.

Not run or not checked
----------------------

The views were not run through a chip-level router, and the cluster's GDS was opened in KLayout but not checked
beyond the sign-off's DRC and LVS of the same layout. TT is neither compared nor reported in timing. Current density
is not judged. The lane clock rule is checked on the RTL only, outside the sign-off.
