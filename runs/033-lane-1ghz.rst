033 Lane closed at 1.0 GHz
==========================

Run 032 left the lane 73.6 ps short at 1.0 GHz on its 900 MHz budgets, in eight classes. Synthesis and every
layout stage now read the 1.0 GHz constraints, and the lane's budgets were derived again for 970 ps a boundary path
(budgets chapter). Three builds followed, each from synthesis, a few minutes apiece.

The first build kept the 900 MHz budgets on the inputs and outputs that passed, and shortened the flush and throttle
inputs to 200 ps and the result, issue, register-file and bypass-request outputs to 840, 775, 700 and 730 ps. The
flow closed it with +15.9 ps of setup, and the sign-off met setup everywhere (+32.6 ps at SS). Hold failed by 2 fs
at FF on one input path, ``scan_in[7]`` to ``u_queue.u_age.arrived_first_q[32]/SI``, which the flow's own extraction
read at +5.3 ps. The lane's ECO stage ran only below 0 ps, so it never saw the path. It now runs below 6 ps of hold
and repairs to 8 ps. The second build added four hold buffers and passed hold at +5.5 ps.

The top, timed on the second lane's views, still missed by 30 to 50 ps from the lane's completion, issue,
register-file and scan outputs to the top's far registers and ports. The lane met those outputs with slack to
spare, 171 to 218 ps at its budgets, behind a weak output buffer (``BUFx2``) and 200 to 280 ps after the mean clock.
The third build holds the completion, issue and scan outputs to 820 ps and the register-file address to 800 ps,
so that they leave the lane 150 to 170 ps after the clock, and the top takes the rest::

    signoff run signoff/ieu_lane_1ghz.toml --only slack
    PASS  slack        30 of 30 items passed, 175 s
    figures: period_ns=1 setup_slack_ns=0.022424 hold_slack_ns=0.007731

.. list-table::
   :header-rows: 1

   * - figure, sign-off at 1.0 GHz
     - release 1.1 (run 032)
     - first build
     - second build
     - third build
   * - setup at SS
     - -73.6 ps
     - +32.6 ps
     - +32.6 ps
     - +22.4 ps
   * - hold at FF
     - +6.5 ps
     - -0.002 ps
     - +5.5 ps
     - +7.7 ps
   * - cell area, routed
     - 3,408 um2
     -
     -
     - 3,538 um2
   * - SLVT share of the synthesized cells
     - 10.6%
     -
     -
     - 10.0%

The lane's ALU and wakeup-select loop, short by 53 and 28 ps in run 032, needed no change of RTL: synthesis at
the shorter period and repair aimed at it closed both. Only slack and electrical limits were judged on these
builds; the whole sign-off of both grades runs on the release build.
