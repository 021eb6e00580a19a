042 Lanes' clock timed on the flat cluster in the top's ECO
==========================================================

Commits 79de6f8 and c0c6a6f. Run 041's layout failed ``make cluster-clock``: the lanes lay 1.6 ps after the top at SS
against the aim of 15 ps (tolerance 12 ps), while the ECO had read them 9.6 ps after and added no stage. Both levels
were built again at 475a5fb from an empty build folder on a new machine; the lane, the routed top and the ECO log
equal run 041's to the last digit (ECO start at -43.59 ps, lanes read 9.6 ps after, round 2 at +3.77 ps), and
``make cluster-clock`` read the same -1.6 ps.

Diagnosis
---------

A flat timing session at SS (the top's and the lane's netlists with their own extractions, hand-off constraints, as
the cluster clock figures time them) on the routed top before the ECO and on the finished top:

.. list-table::
   :header-rows: 1

   * - reading, lane registers' mean less the top's, SS
     - lanes after the top
   * - ECO, each lane as its timing view, routed top
     - 9.6 ps
   * - flat, routed top before the ECO
     - 7.4 ps
   * - flat, finished top (``make cluster-clock``)
     - 1.6 ps

* 2.2 ps lie in the view. It gives the lane's tree as its ``min``/``max_clock_tree_path`` (161.0 and 194.4 ps at the
  pin's 26.6 ps slew), whose midpoint, 177.7 ps, lies 3.8 ps after the mean of the 3,695 registers in the flat timing
  (173.9 ps); the lane pins read 1.7 ps earlier through the view than flat.
* 5.8 ps came in the ECO. Its round 1 left markers after five router calls and routed every net again, the clock's
  trunks among them: ``clock_trunk_east`` fell from 25.8 to 22.8 fF and ``clock_spine_east`` from 21.3 to 19.1 fF in
  the extraction, and the lane pins' clock came 4 to 9 ps earlier (lanes 6 and 7 most). The top registers' mean stayed
  at 396.6 ps.

Fix: the ECO times the offset on the flat cluster (``flow/top/lane_offset.tcl``, a layout session of its own on the
round's netlist and extraction with the lane's netlist and extraction) before its first round and after each round's
routing, adds the stages still due in the next round, and neither stops on nor keeps before another a round that
leaves stages due. The view's reading stays in the log.

ECO
---

::

    eco: routed top at setup -43.6 ps, hold -6.9 ps, 11 pins over the slew limit
    eco: lanes' clock on the lanes' views: top registers 396.6 ps, lane registers 406.1 ps, lanes 9.6 ps after the top
    eco: lanes' clock on the flat cluster on the routed top: ... lanes 7.4 ps after the top against an aim of 15.0 ps; 0 stages to add
    eco: 5 registers with a lifted clock
    eco: every net routed again
    eco: round 1 at setup -24.3 ps, hold 7.3 ps, 0 pins over the slew limit
    eco: lanes' clock on the flat cluster after round 1: ... lanes 0.9 ps after the top against an aim of 15.0 ps; 1 stages to add
    eco: round 2 after the Vt swap at setup -9.0 ps, hold 7.7 ps, 0 pins over the slew limit
    eco: 1 lane delay stages added
    eco: round 2 at setup 5.6 ps, hold 9.2 ps, 0 pins over the slew limit
    eco: lanes' clock on the flat cluster after round 2: ... lanes 16.4 ps after the top against an aim of 15.0 ps; 0 stages to add
    eco: stop: round 2 met every target after its repair; best round 6_eco.round2.odb

Sign-off
--------

One ``make signoff SIGNOFF_FLAGS=--record`` in the working tree at c0c6a6f (88 minutes, 15 cores). The lane's build
was up to date and its sign-offs ran again on the same layout, with the same figures as run 041.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup
     - hold
     - power
   * - ``ieu_lane``
     - SIGNOFF PASS (27)
     - +76.3 ps
     - +4.9 ps
     - 8.758 mW
   * - ``ieu_lane_1ghz``
     - SIGNOFF PASS (27)
     - +25.2 ps
     - +4.9 ps
     - 9.732 mW
   * - ``ieu``
     - SIGNOFF PASS (30)
     - +116.3 ps
     - +9.4 ps
     - 106.54 mW
   * - ``ieu_1ghz``
     - SIGNOFF PASS (30)
     - +5.3 ps
     - +9.4 ps
     - 118.92 mW

Before and after, against run 041: top setup +114.7 to +116.3 ps and +3.7 to +5.3 ps, hold +10.0 to +9.4 ps,
power 106.48 to 106.54 mW and 118.85 to 118.92 mW, top cells 43,791 to 43,830, clock skew at the top's registers
41.1 ps, port registers within 29.7 ps of the mean (29.6 ps). The record check did not apply, since the run wrote the
figures.

Own checks and other steps
--------------------------

* ``make cluster-clock``: lane offset at SS -16.4 ps against an aim of -15.0 ps, within 12 ps (TT -20.5 ps, FF
  -23.2 ps); worst top-to-lane hold at FF 12.8 ps of slack. Its twins fail as they must.
* Passed: Vt share (12.22% of 229,902 cells, lane utilization 54.96%), scan shift (140 chains), four-state reset,
  flat timing at 900 MHz (SS setup +80.9 ps, hold +20.8 ps; FF hold +4.9 ps) and in ``shift`` (``scan_en`` to 32,736
  flops setup +4,617.4 ps, hold +50.4 ps at SS and +16.6 ps at FF; to 691 gates +4,551.3 ps, hold +150.2 and
  +71.4 ps), the IR check at both grades (VDD 1.77% and 1.97%, VSS 1.37% and 1.52%; busiest flat lane 8.990 and
  9.989 mW against 9.3 and 10.4 mW stated; flat totals 104.00 and 115.56 mW), every failing twin, the routed
  floorplan check (top cell density 22.1%), the views and their comparisons, and the reports.
* Failed: flat timing at 1.0 GHz and SS, -30.1 ps (TNS -631.0 ps) on ``res_data[277]`` from ``u_lane4``'s
  ``res_data[21]`` register under the layout tool's reading of the output budgets (design review W4); listed in
  ``signoff/pending``. Run 041 read -29.1 ps on the same port.
