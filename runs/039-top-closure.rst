039 The cluster closed at 1.0 GHz on the recovered lane
=======================================================

The top of run 038, routed on the lane of run 037 and the RTL with the clock gate of R5, missed 1.0 GHz at the
sign-off by 23.8 ps on four reset paths into the east repeater. This run changes only the ECO stage (and comments of
the route stage, which rebuilt the routed top byte for byte: the same ``5_route.odb``). It closes both grades on one
layout. Commit 248b5f2 holds the flow of this run.

Cause
-----

Two things held the ECO back, both found by reading the worst paths in the layout tool and in the sign-off:

* An input's budget counts from the late clock at the reference register and its capture from the early clock at
  the end register. The reset from the south pin reaches the east repeater's ``valid_q`` registers through 439 ps of
  ``BUFx12f`` chain; at SS the end register's early clock (378.7 ps) lies 37 ps before the reference register's late
  one (415.6 ps). Those registers' own paths out kept +219 ps. No sizing mends a path bound by distance.
* The output budgets count from the same reference register. The layout tool takes its early clock there with the
  reconvergence credit, the sign-off its late clock, so the layout tool read every output port 40 to 55 ps stricter:
  ``rf_raddr_valid[11]`` at -28.5 ps against +16.3 ps at the sign-off. The repair spent its rounds on those ports.

Change
------

* Useful skew: after each round's setup repair, a register end that stays under 10 ps gets a ``BUFx2`` on its clock
  pin, one stage at a time and up to three, while its paths out keep the needed time and 20 ps more, its hold at FF
  keeps 30 ps and its clock lies less than 60 ps after the top's mean at SS.
* In the ECO's own session, each output's setup budget is taken again less the reference register's spread between
  early and late clock, with 10 ps of it given back. The constraints are unchanged.
* The lanes' clock offset is measured on the extracted wires before the first round, and the stages still due
  against the aim are added there (design review R2). The aim is now the lanes 15 ps after the top (see Lane clock).

A first try lifted before the repair and without the output reading: the reset paths were mended, and the sign-off
at 1.0 GHz then read -15.5 ps on ``rf_rdata[700]`` to ``u_lane5/rf_rdata[60]`` (4 endpoints), a path into a lane
that the layout tool read alike (-15.8 ps) but that the repair never reached behind the ports.

ECO of the flow's build
-----------------------

::

    eco: routed top at setup -81.7 ps, hold 2.1 ps, 37 pins over the slew limit
    eco: lanes' clock on the extracted wires: ... lanes 9.9 ps after the top against an aim of 15.0 ps; 0 stages to add
    eco: round 1 after the Vt swap at setup -45.7 ps, hold 2.1 ps, 37 pins over the slew limit
    eco: 8 registers with a lifted clock
    eco: every net routed again
    eco: round 1 at setup -1.9 ps, hold 3.4 ps, 0 pins over the slew limit
    eco: 1 registers with a lifted clock
    eco: round 2 at setup 6.4 ps, hold 10.0 ps, 0 pins over the slew limit
    eco: stop: round 2 met every target after its repair; best round 6_eco.round2.odb

(figures rounded from the log; the output budgets were read with 40.1 to 42.3 ps of the reference register's
spread). Nine clock buffers stand on eight registers: the east repeater's ``valid_q[4]``, ``[6]`` (two stages) and
``[9]``, the west repeater's ``valid_q[8]``, the flush copy of ``u_lane6`` (``rob_q[2]``, ``rob_q[4]``) and the wake
output's ``valid_q[3]`` and ``[7]``. Only ``u_repeater_east.valid_q[6]`` lies beyond the sign-off's window for
port registers, 5% of the period (57.5 ps after the mean at 1.0 GHz, SS); both top configurations list it as
clocked apart for pin timing, and the sign-off's clock check then passes.

A parallel try from the same routed top with an aim of 25 ps, which added one lane delay stage, stopped after three
rounds at -12.9 ps on the same reading and was not taken.

Lane clock
----------

On run 038's top at 1.0 GHz with the lanes 8 ps after the top, the sign-off read +3.4 ps on the worst top-to-lane
path (``cfg_enable`` of ``u_lane7``) and +20.7 ps on the worst lane-to-top path (``rf_raddr[95]``); both keep about
the same slack with the lanes some 17 ps after the top, and the worst hold at FF is a top-to-lane path, which a
later lane costs. The aim is 15 ps after the top. ``make cluster-clock`` on this top: lane offset at SS -14.2 ps
against an aim of -15.0 ps, within 12 ps.

Sign-off
--------

``signoff run signoff/ieu_1ghz.toml --record`` on this layout, with the lanes of run 037:

::

    SIGNOFF PASS ieu_1ghz: 30 passed; not applicable: frozen, antenna, faults, record
    figures: ... cell_area_um2=5792.7 wire_length_um=1.1714e+06 power_mw=122.67 period_ns=1
             setup_slack_ns=0.006581 hold_slack_ns=0.009021 timed_endpoints=24406

Power at 1.0 GHz: the top's own cells 39.47 mW (run 038: 39.79 mW) and eight lanes stated at 10.4 mW, 122.67 mW
against the target of 119.6 mW.

``signoff run signoff/ieu.toml --record`` on the same layout:

::

    SIGNOFF PASS ieu: 30 passed; not applicable: frozen, antenna, faults, record
    figures: ... cell_area_um2=5792.7 power_mw=109.92 period_ns=1.111 setup_slack_ns=0.11758 hold_slack_ns=0.009021

Power at 900 MHz: the top's own cells 35.52 mW (run 038: 35.81 mW, release 2.0: 33.17 mW) and eight lanes stated at
9.3 mW, 109.92 mW against the target of 107.6 mW. The lane sign-offs of run 037 stand for the same lane layout.
Both verdicts and their figures are in ``039-signoff-excerpt.txt``. The power target is missed and stands in the
pending list (README). The own checks at both grades run in the release run.
