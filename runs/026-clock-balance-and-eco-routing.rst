026 The lanes balanced to the top's tree, copied clock gates, and incremental ECO rounds
=======================================================================================

Run 025 found the lanes' registers switching 41 ps before the top's at SS and some gated registers of the top
120 ps after the mean, and an ECO that routes every net again in each round. Three changes were made and tried on
the same placement as run 025 (commit fc24a42 plus the changes below).

Changes
-------

* Delay stages at the lane taps. After the tree is built, and again on the global routes, the flow compares the
  mean arrival at the top's registers with that of the lanes' registers (lane pin plus the mean of the view's
  earliest and latest register), and adds a ``BUFx12f`` between each of the four lane taps and its two lanes while
  the lanes lead by more than the kept lead and half a stage (``flow/top/clock.tcl``). A stage is 16 ps at SS.
* Copied clock gates. The tree builder copies a gate near each group of its registers
  (``-clone_clock_gates``). It made 229 copies, and the tree's wire fell from 20.5 to 12.6 mm.
* Port nets routed with the changed nets. Once any wire is removed from the routed top, the router's next call
  finds the port nets open at their cells' pins (tools' notes). The route stage and each ECO round now route the
  port nets again with the changed nets, and from the second call on the nets that remaining markers name. A full
  reroute is left for markers that five calls do not clear.

First try: no lead
------------------

With the lanes balanced onto the top's mean (one stage after the tree, one more on the global routes), the route
stage put 485 hold buffers in instead of 4,021, and the routed top read -23.1 ps instead of -86.9 ps. Its first
detailed route left 63 markers in the corners where a spine meets the base and the row channel. Routing the 67
nets they named again brought 119 Open markers on port nets that nobody had touched, which is how the port-net
rule above was found; with it the route closed in three calls.

The ECO rounds were now incremental, but setup stayed short::

    eco: routed top at setup -23.1 ps, hold -12.3 ps, 62 pins over the slew limit
    eco: 444 changed nets and 2992 port nets routed again
    route: call 5 leaves 0 markers
    eco: round 1 after the Vt swap at setup -24.4 ps, hold 1.9 ps
    eco: round 2 after the Vt swap at setup -15.3 ps, hold 11.4 ps
    eco: round 3 after the Vt swap at setup -14.9 ps, hold 12.0 ps

Two path classes held it. The lanes' ``rf_raddr`` outputs, which run from the upper lanes to the south edge
(179 ps of repeated wire), lost the 32 ps by which the lanes now launched later (-16.9 ps, 109 ends). And the flush
decode from ``disp_valid[0]`` at the north-west corner reached the flush copy of lane 4 at the north-east corner
through the middle of the west spine, where placement had put the decoder among its 130 loads (-24.4 ps, 50 ends).
The ECO's repair on routed wires resized 21 cells a round and inserted no buffer, so it could not mend either. The
run was stopped after round 3.

Second try: a lead of 15 ps and more margin after the tree
----------------------------------------------------------

A lane output has at least 45 ps from its registers' edge at FF, so a lead of 15 ps asks little hold padding, and it
gives the lanes' outputs to the south edge 15 ps back. The repair after the tree now aims 60 ps past the target
instead of 25, because the routed top reads the long port paths 30 to 50 ps later than the placement's estimate.

After the tree the lanes led by 16.2 ps on the placement's estimate, which is within the lead, so no stage was
added. On the global routes they led by 31.1 ps and one stage went in at each tap. Hold repair on the global routes
put 578 buffers in, and detailed routing left 47 markers that the third and fourth calls cleared by routing the
named nets and the port nets again. The ECO met both targets in its first round, which routed 481 changed nets and
the 2,998 port nets again and kept every other wire::

    eco: routed top at setup -6.6 ps, hold 3.1 ps, 62 pins over the slew limit
    eco: 481 changed nets and 2998 port nets routed again
    route: call 5 leaves 0 markers
    eco: round 1 at setup 3.7 ps, hold 10.7 ps, 0 pins over the slew limit
    eco: 26 cells swapped to SLVT
    eco: round 1 after the Vt swap at setup 19.1 ps, hold 10.2 ps, 0 pins over the slew limit
    eco: final at setup 19.1 ps, hold 10.2 ps, 0 pins over the slew limit

The whole top flow was then run again from the floorplan with ``make gds-top`` at commit 3e95e57, in 16 minutes on
8 threads, and gave the same figures to the last digit.

``make report-top-clock`` on this top, midway between early and late edges:

.. list-table::
   :header-rows: 1

   * - sinks
     - SS (ps)
     - FF (ps)
   * - lane clock pins, mean
     - 226.8
     - 152.4
   * - lane registers, mean
     - 412.2
     - 260.0
   * - top registers, min / mean / max
     - 383.5 / 404.7 / 418.1
     - 228.5 / 247.3 / 259.7
   * - gap, top minus lanes
     - -7.5
     - -12.7

The top's registers now lie within 35 ps of each other instead of 149 ps, and the lanes switch 7.5 ps after them
at SS. The global routes had read the top's tree 43 ps later than the routed wires do, so the stage that they asked
for leaves the lanes slightly late instead of 15 ps early.

.. list-table::
   :header-rows: 1

   * - figure
     - run 025
     - run 026
   * - routed top before the ECO, setup / hold (full extraction)
     - -86.9 / +7.2 ps
     - -6.6 / +3.1 ps
   * - hold buffers on the global routes
     - 4,021
     - 578
   * - ECO rounds, nets routed again in the kept round
     - 4, every net
     - 1, 481 changed and 2,998 port nets
   * - final setup / hold
     - +4.1 / +11.4 ps (round 4 of 4)
     - +19.1 / +10.2 ps (round 1)
   * - top cell area, cell density of the top's rows
     - 5,632 um2 (run 024)
     - 5,845 um2, 23.3%

The ECO stops once both targets are met. To see how much a further incremental round moves slack, the ECO was run
again on a copy of this routed top with its setup target raised to 30 ps (``ECO_SETUP_TARGET=30``, after the
release run), so that it went on past its first round::

    eco: round 1 after the Vt swap at setup 19.1 ps, hold 9.5 ps, 0 pins over the slew limit
    eco: 39 changed nets and 3039 port nets routed again
    route: call 3 leaves 0 markers
    eco: round 2 at setup 19.4 ps, hold 10.6 ps, 0 pins over the slew limit

The second round, which routed 39 changed nets and the port nets again, moved setup by 0.3 ps and hold by 1.1 ps,
where a full reroute had moved them by 20 ps and more. The top's setup therefore no longer rests on which round is
kept.

Sign-off
--------

The cluster's whole sign-off on this build, with ``--record`` (commit 3e95e57 for the flow, 27 minutes on 8
threads)::

    PASS  slack        36 of 36 items passed
          setup/func/SS: 0.021551 ns, disp_rob[7] to u_wake_output.valid_q[8]$_SDFF_PP0_/D
          hold/func/FF: 0.010165 ns, u_repeater_west.valid_q[9]$_SDFF_PP0_/QN to u_repeater_east.flush_rob_q[0]$_DFFE_PP_/SI
    PASS  clocks       port_skew/func/SS/core_clk: 0.019042 ns (at most 0.05555), mean 0.4048; 0 of 1399 port registers over
    PASS  electrical   slew/func/SS: 0 pins over; worst rebuffer4996/A 0.2696 ns (at most 0.32)
    PASS  ir           drop/VDD: 1.1746 % (at most 1.8), 8.22 mV; drop/VSS: 1.1019 % (at most 1.8), 7.71 mV
    PASS  drc          3 of 3 items passed
    PASS  goals        3 of 3 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ieu: 30 passed; not applicable: frozen, antenna, faults, record

The sign-off's setup is 2.5 ps better than the ECO's own figure and its hold equal. Its clock figures are a latency
of 404.8 ps and a skew of 34.6 ps at SS, against 426.6 and 122.6 ps in run 024. The goals hold: die area
85,840 um2 (at most 86,700). The lane's whole run on its unchanged GDS, at commit 2175f5d, said SIGNOFF PASS with
28 checks.
