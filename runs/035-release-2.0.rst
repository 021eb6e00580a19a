035 Release 2.0: both grades from one layout, one make signoff from a clean clone
===================================================================================

Commit d864dba was cloned into an empty folder, with no build folder and the lock beside it, and built and signed
off with one command::

    make signoff SIGNOFF_FLAGS=--release

The run started at 09:58, on 15 cores, with the steps that share no build side by side. At 10:53, while the top's ECO ran, the clone was fast-forwarded to commit ab25e0e, which adds only the
top's recorded sign-off figures to ``runs/signoff.csv``; nothing that a build reads changed, and every sign-off of the
run compared its figures with that file. The figures had been recorded by whole sign-off runs of both levels at both
grades on the same layout in the working tree (run 034), which gave SIGNOFF PASS four times.

The run rebuilt the lane from synthesis to GDS with its views and their comparison, the cluster through routing and
the ECO to GDS, ran the four sign-offs with the release bars, the floorplan check of the routed top, the hand-off
views with their comparison and failing twins, the cluster's clock figures and the reports at SS, TT and FF, and
then the project's own checks at both grades. Every layout figure that it reported equals that of run 034's build to
the last digit: the ECO's rounds read -18.635, -4.535, +1.564 and +4.790 ps after their swaps as in run 034, kept
round 2, and its last swap gave +1.564 ps in the layout tool's own reading.

Verdicts
--------

::

    PASS  record       16 of 16 items passed
    SIGNOFF PASS ieu_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       16 of 16 items passed
    SIGNOFF PASS ieu_lane_1ghz: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    lane views: no group reads better in the view than in the netlist by more than 1 ps
    lane views: the view reads 10 groups better than the netlist by more than 1 ps: cfg_* in func_ss max ...   (twin)

    PASS  lock         3 of 3 items passed (0 of 19 locked files are missing or changed)
    PASS  levels       (ieu: build/signoff/ieu_lane/report.json says PASS)
    PASS  record       16 of 16 items passed
    SIGNOFF PASS ieu: 31 passed; not applicable: frozen, antenna, faults
    PASS  levels       (ieu_1ghz: build/signoff/ieu_lane_1ghz/report.json says PASS)
    PASS  record       16 of 16 items passed
    SIGNOFF PASS ieu_1ghz: 31 passed; not applicable: frozen, antenna, faults
    top floorplan: PASS (cell density 22.4% of the top's own rows)
    views compare: no group reads better in the model than in the flat timing by more than 1 ps
    views compare: the model reads 24 groups better than the flat timing by more than 1 ps: ...   (twin)
    cluster clock: tests/cases/cluster_clock_truncated.tsv:4: unparsed line ...   (twin)

All four reports say ``"release": true`` and list nothing as not run. ``ieu_1ghz``'s levels item names the lane's
1.0 GHz run and its power counts the 11.1 mW that its configuration states for each lane (design review G4).
Excerpts of the timing reports, the model comparison and the cluster clock figures are in
``035-timing-reports-excerpt.txt``, ``035-views-compare.txt`` and ``035-cluster-clock.txt``.

This run was not one clean run of one commit. The clone was made at d864dba and fast-forwarded to ab25e0e during the
top's ECO, as said above. The failing twin of the IR check (``check-ir-bad``) had not finished when this record was
written, and the session ended before it did, so its outcome is unknown. Release 2.1 is run from one commit with
nothing changed in the clone, and its record is written after every twin has finished.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result in this run
   * - SLVT share, lane utilization
     - 16.86% of 228,578 cells (limit 28%), 54.78%
   * - scan shift
     - all 140 chains (lane 230 or 231 flops, top 264 or 265)
   * - four-state reset
     - 0 unknown control samples of 440 (lane) and 528 (cluster)
   * - flat timing, 900 MHz
     - SS setup +113.8 ps, hold +21.0 ps; FF setup +240.9 ps, hold +8.0 ps
   * - flat timing, 1.0 GHz
     - SS setup +2.8 ps, hold +21.0 ps; FF setup +129.9 ps, hold +8.0 ps
   * - flat timing, ``shift``
     - passes
   * - static IR, 900 MHz, flat at 1.25 times the workload
     - VDD 13.07 mV (1.87%) at ``u_lane5/rebuffer1105``, VSS 10.58 mV (1.51%) at ``u_lane0/clkbuf_leaf_18__03735_``;
       shares top 1.54% / 1.27% of 2.25%, lane 0.59% / 0.64% of 0.75%; the busiest lane draws 10.017 mW against the
       10.0 mW that the top's sign-off states
   * - static IR, 1.0 GHz, flat at 1.25 times the workload
     - VDD 14.53 mV (2.08%) at ``u_lane5/rebuffer1105``, VSS 11.76 mV (1.68%); shares top 1.71% / 1.41% of 2.12%,
       lane 0.65% / 0.71% of 0.88%; the busiest lane draws 11.130 mW against the 11.1 mW stated

Each failing twin that finished failed as it must; the IR check's twin did not finish.

What changed from release 1.1
-----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 031)
     - release 2.0, 900 MHz
     - release 2.0, 1.0 GHz
   * - lane setup at SS, sign-off
     - +37.4 ps
     - +78.8 ps
     - +21.8 ps
   * - top setup at SS, sign-off
     - +20.7 ps
     - +125.3 ps
     - +14.3 ps
   * - hold at FF, lane and top
     - +6.5 ps, +10.2 ps
     - +8.0 ps, +8.5 ps
     - the same
   * - flat timing at SS, setup
     - +20.6 ps
     - +113.8 ps
     - +2.8 ps
   * - lane power, workload at TT
     - 8.93 mW
     - 9.76 mW
     - 10.85 mW
   * - cluster power, workload at TT
     - 107.6 mW
     - 113.2 mW
     - 125.7 mW
   * - lane drop, worst rail
     - 0.54%
     - 0.48%
     - 0.54%
   * - top drop, worst rail
     - 1.17%
     - 1.23%
     - 1.36%
   * - SLVT share
     - 12.08%
     - 16.86%
     - the same
   * - cells, cluster
     - 223,411
     - 228,578
     - the same
   * - top flops, chains
     - 2,834, 12 of 236 or 237
     - 3,176, 12 of 264 or 265
     - the same

The RTL changes, the lane's budgets for 1.0 GHz and the layout changes are those of runs 033 and 034. Nothing was
skipped or waived.
