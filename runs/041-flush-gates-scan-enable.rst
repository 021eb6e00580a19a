041 Flush copies gated, scan enable timed, both levels laid out again
=====================================================================

Commits fb723aa to a77ce9e. The RTL gates the 189 flush-index flops and the redirect, packet and configuration
registers with gates of their own (design review W5), and both shift constraints leave ``scan_en`` free (W6). Both
levels were built again from synthesis to GDS, and one ``make signoff SIGNOFF_FLAGS=--record`` was run in the
working tree: the lane's sign-offs at fdcb7e3, the rest at f4bafa4, which only drops the top configurations'
listed register. Nothing built changed between the two.

First tree
----------

The first top tree missed by 103 ps at the enable of the flush copies' gates. The tree builder had taken the gates
to ``ICGx5p33DC`` and ``ICGx8DC``, whose enable setup is 60 to 75 ps at SS, and a gate's clock pin sees the clock
about 75 ps before its registers. The repair met timing, but the top's own cells reached 32.5% SLVT and the tree
stage stopped. With the DC gates left out the tree stage ended at +24.5 ps and 25.7%.

ECO
---

::

    eco: routed top at setup -43.6 ps, hold -6.9 ps, 11 pins over the slew limit
    eco: lanes' clock on the extracted wires: ... lanes 9.6 ps after the top against an aim of 15.0 ps; 0 stages to add
    eco: 5 registers with a lifted clock
    eco: round 1 at setup -24.3 ps, hold 7.3 ps, 0 pins over the slew limit
    eco: round 2 at setup 3.8 ps, hold 10.1 ps, 0 pins over the slew limit
    eco: stop: round 2 met every target after its repair; best round 6_eco.round2.odb

No lifted register lies beyond the sign-off's window (worst port register 29.6 ps from the mean at SS).

Sign-off
--------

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
     - 8.759 mW
   * - ``ieu_lane_1ghz``
     - SIGNOFF PASS (27)
     - +25.2 ps
     - +4.9 ps
     - 9.732 mW
   * - ``ieu``
     - SIGNOFF PASS (30)
     - +114.7 ps
     - +10.0 ps
     - 106.48 mW
   * - ``ieu_1ghz``
     - SIGNOFF PASS (30)
     - +3.7 ps
     - +10.0 ps
     - 118.85 mW

The record check was not applicable, since the run wrote the figures. Before and after, against run 039:
power 109.92 to 106.48 mW and 122.67 to 118.85 mW, top setup at 1.0 GHz +6.6 to +3.7 ps, hold +9.0 to +10.0 ps,
SLVT 12.82% to 12.21% of the cluster's cells (227,570 to 229,863). The lane's own power fell from 9.053 to
8.759 mW on a layout that changed only through the shift constraints; that fall was not traced.

Own checks and other steps
--------------------------

* Passed: Vt share, scan shift, four-state reset, the IR check at both grades (VDD 1.77% and 1.97%, busiest flat
  lane 8.93 and 9.92 mW against 9.3 and 10.4 mW stated, flat totals 103.94 and 115.50 mW under the top's
  figures), flat timing at 900 MHz and in shift, every failing twin, the routed floorplan check, the views and
  their comparisons, and the reports.
* In shift, ``scan_en`` reaches all 32,736 scan flops' SE pins (setup +4,585.9 ps, hold +44.6 ps at SS and +14.4 ps
  at FF) and the 691 clock gates' (setup +4,518.2 ps, hold +144.4 and +69.3 ps).
* Failed: flat timing at 1.0 GHz and SS, -29.1 ps on ``res_data[277]`` under the layout tool's reading of the
  output budgets (design review W4).
* Failed: ``make cluster-clock``. The lanes lie 1.6 ps after the top at SS against the aim of 15 ps, beyond the
  12 ps tolerance. The ECO read the same lanes 9.6 ps after the top and added no stage. Why its reading of the
  new lane differs by 8 ps was not traced.
