043 Top's ECO on the layout tool's own reading of the output budgets
====================================================================

Commit 1c5ccd2. Run 042's layout passed the four sign-offs but failed the project's flat timing at 1.0 GHz and SS,
-30.1 ps (TNS -631.0 ps) on ``res_data[277]`` (design review W4). Only the top's ECO and what follows it were built
again, from run 042's routed top (``5_route.odb``) in the same build folder.

Diagnosis
---------

The flat timing runs in the layout tool, which counts the output budgets from the early clock at the reference
register, 40 to 55 ps stricter than the sign-off. The ECO took each output's setup budget again with the reference
register's spread less 10 ps, 37.1 ps here, so its rounds read the outputs about as the sign-off does and left the
lane-to-port paths of the south edge short on the flat check's reading. The worst, from ``u_lane4``'s
``res_data[21]`` register to ``res_data[277]``, ran 340 ps from the lane's pin to the south edge through seven top
buffers, six of them LVT (``BUFx2`` and ``BUFx3``).

Two changes were tried on run 042's layout in a scratch folder before the commit:

.. list-table::
   :header-rows: 1

   * - change
     - flat timing, 1.0 GHz, SS
     - ECO's last reading
   * - run 042 as built
     - -30.1 ps, TNS -631.0 ps
     - +5.6 ps (outputs given back 37.1 ps)
   * - run 042's last round, every cell of an output path under 5 ps moved to SLVT (173 cells)
     - -23.5 ps, TNS -86.4 ps
     - outputs -26.0 ps without the give-back
   * - the same, then one more repair round with the outputs read without the give-back (7 threads)
     - +4.2 ps
     - +3.9 ps with the give-back
   * - every round without the give-back, and the SLVT move for outputs under 5 ps after the last (8 threads)
     - +2.2 ps
     - +2.0 ps

The last was committed, since its rounds stop on the same rule as before and it ran with the flow's thread count:
the ECO's rounds keep the layout tool's reading on every port, and the finish moves the cells of every output path
under 5 ps to SLVT, which keeps every wire.

ECO
---

The flow's ECO gave the scratch run's figures line for line::

    eco: routed top at setup -43.6 ps, hold -6.9 ps, 11 pins over the slew limit
    eco: lanes' clock on the flat cluster on the routed top: ... lanes 7.4 ps after the top against an aim of 15.0 ps; 0 stages to add
    eco: round 1 after the Vt swap at setup -26.2 ps, hold -6.9 ps, 11 pins over the slew limit
    eco: 5 registers with a lifted clock
    eco: every net routed again
    eco: round 1 at setup -23.6 ps, hold 9.2 ps, 0 pins over the slew limit
    eco: lanes' clock on the flat cluster after round 1: ... lanes -0.1 ps after the top against an aim of 15.0 ps; 1 stages to add
    eco: round 2 after the Vt swap at setup -13.6 ps, hold 9.2 ps, 0 pins over the slew limit
    eco: every net routed again
    eco: round 2 at setup 0.8 ps, hold 8.2 ps, 0 pins over the slew limit
    eco: lanes' clock on the flat cluster after round 2: ... lanes 17.2 ps after the top against an aim of 15.0 ps; 0 stages to add
    eco: stop: round 2 met every target after its repair; best round 6_eco.round2.odb
    eco: 7 cells swapped to SLVT
    eco: outputs at 0.8 ps before their swap, 5.1 ps after
    eco: final at setup 2.0 ps, hold 8.2 ps, 0 pins over the slew limit

Sign-off
--------

One ``make signoff SIGNOFF_FLAGS=--record`` in the working tree at 1c5ccd2 (the ECO and all after it, 127 minutes on
15 cores). The lane's build was up to date and its sign-offs ran again on the same layout, with run 042's figures.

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
     - +112.9 ps
     - +8.0 ps
     - 106.31 mW
   * - ``ieu_1ghz``
     - SIGNOFF PASS (30)
     - +1.9 ps
     - +8.0 ps
     - 118.66 mW

The worst setup path of both top sign-offs runs from ``disp_opcode[1]`` to the enable of the flush clock gate of
lane 5 (``g_lane_flush[5].u_gate.u_cell/ENA``); the worst output at 1.0 GHz is ``res_data[302]`` at +57.5 ps.
Against run 042: top setup +116.3 to +112.9 ps and +5.3 to +1.9 ps, hold +9.4 to +8.0 ps, power 106.54 to
106.31 mW and 118.92 to 118.66 mW, top cells 43,830 to 43,724, clock skew at the top's registers 41.1 to 39.9 ps,
port registers within 29.1 ps of the mean (29.7 ps). The record check did not apply, since the run wrote the figures.

Own checks and other steps
--------------------------

* Flat timing passes at both grades: 1.0 GHz SS setup +2.2 ps, hold +18.6 ps (run 042: -30.1 ps); 900 MHz SS setup
  +113.2 ps (+80.9 ps); FF hold +4.9 ps; ``shift``: ``scan_en`` to 32,736 flops setup +4,667.1 ps, hold +45.2 ps at
  SS and +14.9 ps at FF, to 691 gates +4,577.0 ps, hold +147.4 and +71.3 ps.
* ``make cluster-clock``: lane offset at SS -17.2 ps against an aim of -15.0 ps, within 12 ps (TT -21.2 ps, FF
  -23.9 ps). Its twins fail as they must.
* Passed: Vt share (12.24% of 229,796 cells, lane utilization 54.96%), scan shift (140 chains), four-state reset,
  the IR check at both grades (VDD 12.38 mV, 1.77%, and 13.76 mV, 1.97%; VSS 9.57 mV, 1.37%, and 10.64 mV, 1.52%;
  busiest flat lane 8.990 and 9.989 mW against 9.3 and 10.4 mW stated; flat totals 103.77 and 115.30 mW), every failing twin, the routed floorplan check (top cell density 22.1%),
  the views and their comparisons, and the reports.
* Nothing failed. ``signoff/pending`` is empty.
