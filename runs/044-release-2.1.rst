044 Release run of 2.1: one make signoff from a clean clone of one commit
=========================================================================

Commit 09803bf, which holds the figures recorded by run 043's four sign-offs, was cloned into an empty folder with no
build folder and the lock beside it, and built and signed off with one command::

    make signoff SIGNOFF_FLAGS=--release

The run started at 23:40 and ended at 01:53 (133 minutes) with ``sign-off: every step passed`` (exit 0), on 15 cores; CI ran beside it for its first
18 minutes. Nothing in the clone was changed while it ran (``git status`` was clean at the end, and the clone stayed
at 09803bf). The run rebuilt the lane from synthesis to GDS with its views and their comparison, the cluster through
routing and the ECO to GDS, ran the four sign-offs with the release bars, the floorplan check of the routed top, the
hand-off views with their comparison and failing twins, the cluster's clock figures and the reports at SS, TT and
FF, and then the project's own checks at both grades. The routed top's DEF and the finished top's DEF equal run
043's byte for byte, and its ECO log reads as run 043's to the last digit (round 2 met every target at +0.831 ps on
its reading, final +2.001 ps).

Verdicts
--------

::

    SIGNOFF PASS ieu_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ieu_lane_1ghz: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ieu: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS ieu_1ghz: 31 passed; not applicable: frozen, antenna, faults
    top floorplan: PASS
    lane views: no group reads better in the view than in the netlist by more than 1 ps
    lane views: the view reads 8 groups better than the netlist by more than 1 ps: cfg_* in func_ss max (+6.9 ps) ...   (twin)
    views compare: no group reads better in the model than in the flat timing by more than 1 ps
    views compare: the model reads 24 groups better than the flat timing by more than 1 ps: ...   (twin)
    match: build/views/inputs/lane.def and build/views/inputs/top.v are not one layout: ...   (twin)
    abstract: build/views/inputs/lane.lef: SIZE 58.752 BY 115.56 ; is not the die of 315.144 by 272.43   (twin)
    lane offset at SS: -17.2 ps against an aim of -15.0 ps, within 12 ps
    cluster clock: tests/cases/cluster_clock_truncated.tsv:4: unparsed line ...   (twin)
    cluster clock: the lanes' offset at SS, -17.2 ps, lies more than 12 ps from its aim of +15.0 ps   (twin)

Each sign-off compared the lock and every recorded figure (record, 16 of 16 items) and says ``"release": true``.
The figures equal run 043's: lane setup +76.3 and +25.2 ps, hold +4.9 ps, 8.758 and 9.732 mW; top setup +112.9 and
+1.9 ps, hold +8.0 ps, 106.31 and 118.66 mW, 43,724 cells in the top and 23,259 in a lane.

Own checks
----------

The own checks' log ends ``own checks: all 11 passed``. Every figure equals run 043's:

* Vt share 12.24% of 229,796 cells (limit 28%), lane utilization 54.96%; scan shift through all 140 chains;
  four-state reset.
* Flat timing: 900 MHz SS setup +113.2 ps, hold +18.6 ps; 1.0 GHz SS setup +2.2 ps, hold +18.6 ps; FF hold +4.9 ps;
  ``shift`` with ``scan_en`` to 32,736 flops and 691 gates.
* Static IR at 1.25 times the workload: 900 MHz VDD 12.38 mV (1.77%), VSS 9.57 mV (1.37%); 1.0 GHz VDD 13.76 mV
  (1.97%), VSS 10.64 mV (1.52%); busiest flat lane 8.990 and 9.989 mW against 9.3 and 10.4 mW stated. Two cells at
  one place in ``u_lane5`` (``_19177_`` and ``rebuffer2124``, at 290.30, 207.82 um) share the worst VDD drop, and
  this run and run 043 name them the other way round at each grade.

Each failing twin failed as it must (Vt share, scan shift, four-state reset, flat timing, scan enable and the IR
check's three cases).
