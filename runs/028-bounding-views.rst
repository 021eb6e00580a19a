028 Timing views that bound the layout's timing
===============================================

Release 1.0 handed over a cluster model that read every input group 20 to 33 ps better in hold and 23 to 27 ps
better in setup than the flat timing at SS. Its compare passed only because the tolerance was twice 5% of the
insertion delay plus 5 ps in either direction, and TT was neither compared nor reported. The lane's views read the
``cfg_*`` and ``flush_*`` inputs 7.4 and 4.5 ps better than the lane's netlist at SS (run 025), and the top was
placed, repaired and signed off through them.

Cause
-----

The model writer keeps the session's derates in the check arcs of the inputs and leaves the output arcs nominal for
the user's derates (``tools/README.rst``). The harness of release 1.0 sourced the hand-off constraints, whose 5%
derates reach only those output arcs, so both halves of the cluster's own variation were in fact present. What the
model lacked is the other end of each port path. The flat timing counts the budgets from the reference register near
the mean clock arrival, and derates the reference's own clock path: at SS its late edge is 432.5 ps and its early
edge 376.9 ps, against the mean insertion delay of 404.7 ps at which the harness places the cluster's pin. An input
is thus launched 27.8 ps later in setup and 27.8 ps earlier in hold, and an output captured that much earlier, less
the common-path credit between the reference and the register at the other end. The credit is small for a lane's
register (4 ps) and up to 33 ps for a top register that shares the reference's branch.

::

    flat     res_data[94]  launch u_lane1/u_result.res_data[30]  arrival 940.8  reference early 1487.9  CRPR 4.3  slack 21.4
    harness  res_data[94]  pin at -404.7  arc 892.3 x 1.05 = 937.0                                           slack 48.7

Fix
---

Each view is moved to the timing that it stands for, port by port. ``flow/views/port_groups.tcl`` writes the worst
setup and hold slack of every port, each edge apart, in the flat session of each mode and corner and in the harness
with the written model. ``flow/views/bound_model.py`` adds to every arc the amount by which the harness reads that
port better, plus 0.5 ps, the largest over both modes, and divides the shift of an output arc by the derate that the
hand-off constraints apply to it. The table's dependence on slew and load stays that of the writer. The lane's views
are moved in the same way against the lane's netlist on the same extraction and constraints, in both modes
(``make compare-lane-views``), and the top's ECO stage and sign-off now read the moved views. The layout up to the
routed top keeps the written ones, so the top's floorplan, grid, placement, tree and routes are those of release 1.0.

Shifts of the cluster's model at SS, by port group (outputs before the division by the derate)::

    dispatch_in     setup +20.1 to +25.6   hold +32.3 to +37.1
    rf_data_in      setup +19.8 to +25.6   hold +32.3 to +37.5
    load_in         setup +21.8 to +25.6   hold +32.3 to +38.9
    rf_address_out  setup +27.2 to +27.9   hold +20.4 to +21.1
    result_out      setup +27.1 to +28.3   hold +19.8 to +21.1
    completion_out  setup -12.6 to +20.3   hold -19.4 to +13.4

Where the credit of a top register exceeds the window between its late and early arc, the early arc ends above the
late one (118 to 136 outputs a corner). The timing reads the worse of the two arcs for each check, so those outputs
stay pessimistic by up to 16 ps. The lane's shifts are 0.1 to 0.6 ps but for ``cfg_throttle`` (up to +11.0 ps at SS)
and ``flush_rob`` and ``flush_valid`` (up to +11.3 ps); their worst paths end at ordinary flops of the queue, and
the cause inside the writer was not found.

Results
-------

``make views-compare`` and ``make compare-lane-views`` on the build of commit abd584a, worst group slack in ps,
model minus flat (cluster) and view minus netlist (lane):

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0 views, SS / TT / FF
     - moved views, SS / TT / FF
   * - cluster, worst optimism over the groups
     - +32.8 / +24.4 / +20.1
     - -0.4 / -0.4 / -0.5
   * - cluster, worst pessimism over the groups
     - 19.7 / 14.9 / 8.7
     - 12.6 / 11.2 / 2.9 (``scan_out`` hold in shift)
   * - lane, worst optimism over the groups
     - +7.4 / +5.9 / +3.3 (``cfg_*`` setup)
     - -0.4 / -0.4 / -0.4
   * - lane, worst pessimism over the groups
     - 0.4 / 0.3 / 0.3
     - 0.6 / 0.6 / 0.6

Every other group of the cluster reads 0.4 to 0.5 ps worse in the model than flat. ``make views-compare-bad`` and
``make compare-lane-views-bad`` time the written views and fail on 24 cluster groups and on 12 lane group checks
(``cfg_*`` and ``flush_*`` setup in both modes at the three corners).

The top's ECO on the moved lane views found the routed top at -6.6 ps setup, as before, and one round with 13 cells
swapped to SLVT closed it at +20.5 ps setup and +10.2 ps hold in its own timing, against +19.1 and +10.2 ps on the
written views. The sign-off of the re-closed top is in run 031.

Not checked: the moved tables are exact only at the hand-off's driver and load (BUFx4, 10 fF); away from them the
change of an arc is the writer's. Both comparisons use the hand-off's constraints only.
