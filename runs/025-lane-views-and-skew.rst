025 Lane views on the full extraction, and where the cluster's skew lies
=========================================================================

The lane's timing views were written from the router's extraction, which gives the cuts no resistance, while the
top's ECO and the flat timing read OpenROAD's extraction with the platform's cut resistances. Run 022 had shown
what the lighter extraction costs on long nets (a top path at +25.1 ps on it missed sign-off by 1.0 ps). The views
are now written from the full extraction, one corner a session as before, and the lane's SPEF is handed over with
them. The lane itself was not routed again (commit fc24a42).

View against netlist
--------------------

``make compare-lane-views`` times every port group of the routed lane twice on the same SPEF and the same
constraints: through the lane's netlist, and through its Liberty view as a black box. Both take the budgets from the
mean arrival at the lane's registers (176.9 ps at SS). Worst slack in ps, view minus netlist:

.. list-table::
   :header-rows: 1

   * - group
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``cfg_*`` in
     - +7.4 (83.8 netlist)
     - +0.1
     - +3.3
     - 0.0
   * - ``flush_*`` in
     - +4.5 (61.1 netlist)
     - +0.1
     - +1.1
     - 0.0
   * - other inputs (13 groups)
     - -0.1 to 0.0
     - 0.0 to +0.1
     - -0.1 to 0.0
     - -0.1 to 0.0
   * - outputs (6 groups)
     - -0.4 to -0.1
     - -0.3 to -0.1
     - -0.3 to -0.2
     - -0.1 to 0.0

The view is within 0.4 ps of the netlist on every group but two. ``cfg_*`` and ``flush_*`` feed the lane's clock
gate enable and the queue's kill logic over long fan-outs, and the model reads them up to 7.4 ps better at SS. Both
groups keep over 60 ps of slack inside the lane, and the top's paths to them have over 20 ps. The comparison uses
the project's extraction on both sides, not the sign-off's own, which run 022 found equal to it within 0.1 ps on the
top. It was not repeated with the sign-off's constraints, which carry driving cells that the views leave out on
purpose.

The top on the new views
------------------------

The top was rebuilt from its floorplan on the new views (flow of commit 24b2254, no other change). The routed top
missed setup by 86.9 ps on the full extraction, and the four ECO rounds, each a full reroute, reached::

    eco: routed top at setup -86.9 ps, hold 7.2 ps, 7 pins over the slew limit
    eco: round 1 after the Vt swap at setup -12.1 ps, hold 9.7 ps
    eco: round 2 after the Vt swap at setup -0.7 ps, hold 9.3 ps
    eco: round 3 after the Vt swap at setup 3.7 ps, hold 7.0 ps
    eco: round 4 after the Vt swap at setup 4.1 ps, hold 11.4 ps

The ECO's target of 15 ps was not reached, and the first full reroute left 11 spacing and short markers at the
foot of the east spine that three calls of the router did not clear. This top was not signed off.

Where the skew lies
-------------------

``make report-top-clock`` gives the clock arrival at every register of the top, midway between the early and the
late edge, by module, and at each lane's pin, with the lane's registers placed from its view. On the routed top
above, at SS:

.. list-table::
   :header-rows: 1

   * - sinks
     - min (ps)
     - mean (ps)
     - max (ps)
   * - lane clock pins (8)
     - 213.8
     - 215.5
     - 217.6
   * - lane registers, mean of each lane (8)
     - 399.2
     - 401.1
     - 403.3
   * - inside a lane, after its pin (view)
     - 168.3
     -
     - 203.2
   * - top registers (2,834)
     - 419.1
     - 442.1
     - 567.8
   * - of them ``u_repeater_west`` (190)
     -
     -
     - 567.8

So the skew lies in two places. The lanes switch 41 ps before the top's registers (31 ps at FF), while lane against
lane differs by under 4 ps, and inside a lane the view spreads its registers over 35 ps, OCV included. And the top's
own tree ends 100 ps late behind some gates of ``u_repeater_west``: each entry's 17 registers lie in both spines and
up to the north edge (one entry over 160 by 90 um), while its gate sits in the base, so 300 ps of tree follow the
gate.

The first part costs hold padding on every path between the lanes and the top. The route stage put 4,021 hold
buffers in on the global routes, many of them on nets shared with late paths: the lane's result bus to ``res_data``
carried four ``HB3`` cells (245 ps at SS) for the hold of the late-bypass registers beside it, and the worst
routed path before the ECO was such a result output at -86.9 ps. A lane's ``cmp_rob`` to the redirect pick carried
seven. The second part is the worst path of run 024 (``u_repeater_west`` entry register to
``u_lane0/disp_src1_ready``), launched 160 ps after the mean.

Run 026 takes both at their cause.
