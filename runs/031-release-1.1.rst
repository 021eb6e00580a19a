031 Release 1.1: one make signoff from a clean clone with the release bars
==========================================================================

Commit 3a309db was cloned into an empty folder, with no build folder, and built and signed off with one command::

    make signoff SIGNOFF_FLAGS=--release

It ran from 03:08 to 04:41, 92 minutes on 8 threads, while CI ran on another clone of the same commit for the first
13 of them. It rebuilt the lane from synthesis to GDS, its written and moved views with their comparison and failing
twin, the cluster from synthesis through routing and the ECO on the moved lane views to GDS, ran the whole sign-off
of each level with the release bars, the floorplan check of the routed top, the project's ten own checks, the
hand-off views with their comparison and three failing twins, the cluster's clock figures with their failing twin,
and the timing reports at SS, TT and FF. Every step passed. The ECO came out at +20.54 ps setup and +10.16 ps hold,
and every view, compare table, clock figure and report equals those of the builds of runs 028 and 029, to the last
digit.

Verdicts
--------

::

    lane views: no group reads better in the view than in the netlist by more than 1 ps
    lane views: the view reads 12 groups better than the netlist by more than 1 ps: cfg_* in func_ss max (+7.4 ps), ...   (twin)
    PASS  record       16 of 16 items passed
    SIGNOFF PASS ieu_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS ieu: 31 passed; not applicable: frozen, antenna, faults
    top cell density: 23.3% (5845.0 um2 of cells, 160.4 um2 of taps), fill and decap 76.7%
    own checks: all 10 passed
    views compare: no group reads better in the model than in the flat timing by more than 1 ps
    views compare: the model reads 24 groups better than the flat timing by more than 1 ps: ...   (twin)
    cluster clock: tests/cases/cluster_clock_truncated.tsv:4: unparsed line ...   (twin)

Both sign-off reports say ``"release": true`` and list nothing as not run. The record checks compared every figure
with ``runs/signoff.csv`` as recorded in run 026 and found them within 2%; the file was not renewed.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SLVT share, lane utilization
     - 12.08% of 223,411 cells (limit 28%), 53.74%
   * - scan shift
     - all 140 chains
   * - four-state reset
     - 0 unknown control samples of 440 (lane) and 528 (cluster)
   * - flat timing, ``func``
     - SS setup +20.6 ps, hold +13.2 ps; FF setup +185.3 ps, hold +6.5 ps
   * - flat timing, vertical partner (``partner_b``)
     - SS setup +481.2 ps, hold +171.2 ps
   * - flat timing, ``shift``
     - SS setup +5,409.6 ps, FF hold +6.5 ps
   * - static IR, cluster flat, 1.25 times the workload (134.4 mW), each lane its own
     - VDD 13.48 mV (1.93%) at ``u_lane5/rebuffer2526``, VSS 10.53 mV (1.50%) at ``u_lane0/rebuffer1248``
   * - static IR, level shares
     - top 1.47% / 1.37% of 2.25%, lane 0.65% / 0.71% of 0.75%
   * - load against the sign-off's power
     - top cells 34.84 mW (sign-off 34.48), lane 0 9.02 mW (8.93), lanes 9.02 to 9.12 mW, no instance more than 1 uW
       below

Each of the failing twins failed as it must.

What changed from release 1.0
-----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 027)
     - release 1.1 (this run)
   * - top setup at SS, sign-off
     - +21.6 ps (written lane views)
     - +20.7 ps (moved lane views)
   * - top hold at FF, sign-off
     - +10.2 ps
     - +10.2 ps
   * - top ECO, its own timing
     - +19.1 ps, +10.2 ps
     - +20.5 ps, +10.2 ps (13 cells swapped to SLVT)
   * - placed cells of the top
     - 43,455
     - 43,459
   * - cluster model against the flat timing, worst group
     - +32.8 ps better (SS and FF compared, 45.5 ps accepted either way)
     - 0.4 ps worse, at most 12.6 ps worse (SS, TT and FF, at most 1 ps better accepted)
   * - lane views against the lane's netlist, worst group
     - +7.4 ps better (``cfg_*`` at SS)
     - 0.4 to 0.6 ps worse, both modes at SS, TT and FF
   * - clock figures in the README
     - 404.8 ps and 34.6 ps, the top's registers
     - 383.4 to 422.2 ps over all 32,394 registers at SS, with the sign-off's one-level 404.6 ps and 34.4 ps
   * - flat IR, VDD and VSS
     - 13.50 and 10.52 mV, every lane at lane 0's power
     - 13.48 and 10.53 mV, each lane at its own
   * - timing reports
     - SS and FF
     - SS, TT and FF

The layouts up to the routed top are those of release 1.0: the lane is unchanged, and the top's floorplan, grid,
placement, tree and routes are built on the written lane views as before (SPECIALNETS hashes d968de03... and
55c3b7d6... as in run 027). Only the top's ECO stage, which now times the lanes through the moved views, differs.

Excerpts
--------

``031-timing-reports-excerpt.txt`` (``make reports``), ``031-views-compare.txt`` (``make views-compare`` and the
summary of ``make compare-lane-views``), ``031-cluster-clock.txt`` (``make cluster-clock``),
``031-ir-report-excerpt.txt`` with ``031-ir-drop-VDD.png`` and ``031-ir-drop-VSS.png`` (``make check-ir``). The
README's picture was drawn again from this run's layout by ``make pictures``.
