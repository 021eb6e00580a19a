029 Clock arrival and skew of the assembled cluster
===================================================

The README gave the clock skew at SS as 34.6 ps. That is the sign-off's figure over the top's own registers, with
the lanes as their models. ``make reports``, which times the top with the lanes as their Liberty views, gives 356.3
to 445.8 ps at the cluster's registers at SS, the earliest early edge against the latest late one. Chip integration
needs the figures of the assembled cluster, top and lanes together.

``make cluster-clock`` (``flow/views/cluster_clock.tcl``) links both netlists flat with each level's extraction, one
session a corner, reads the hand-off functional constraints with propagated clocks, and writes the early and late
arrival at every register clock pin and the worst 300 setup and hold paths of each class (in the top, top to lane,
lane to top, lane to lane, in a lane). Paths end at data pins only, since with ``scan_en`` held low the chain hops
would take every place in the hold lists. ``flow/views/cluster_clock.py`` sums the tables up and fails on a missing
corner, an empty table or an unparsed line; ``make cluster-clock-bad`` feeds it a table cut off mid-line.

Figures of the build of commit abd584a, arrival taken midway between the derated early and late edge::

    ss: all registers   32394   383.4   409.0   422.2   spread 38.8
        top              2834   383.4   404.4   417.8   spread 34.3
        lane0            3695   401.6   411.0   422.2   spread 20.6
        lane against lane: the lanes' means lie within 2.9 ps
        top mean against the lanes' mean: -5.0 ps
    ff: top_to_lane hold  worst path slack 19.0 ps, skew +23.3 ps
        in_lane hold      worst path slack 7.9 ps, skew +3.0 ps

.. list-table::
   :header-rows: 1

   * - figure at SS
     - top timed with the lanes' views
     - flat cluster
   * - arrival at the registers
     - 356.3 to 445.8 ps (derated edges)
     - 383.4 to 422.2 ps (midway), 356.2 to 453.9 ps (derated edges)
   * - spread
     - 34.6 ps, the top's registers only (sign-off)
     - 38.8 ps over all registers, 20.6 ps inside a lane, 2.9 ps between the lanes' means

The spread lies mostly inside the top (34.3 ps) and inside each lane (20.6 ps at SS). The lanes' registers switch 5
ps (SS) to 12 ps (FF) after the top's on average, which helps setup and costs hold on paths from the top into a lane
and does the reverse on paths from a lane into the top; the worst case is hold into a lane at FF, +23.3 ps of skew
with 19.0 ps of slack left. The partner paths between lanes see 3 to 6 ps on more than 500 ps of setup and 75 ps
of hold slack. The derates on the separate clock paths of the two levels, which share only the root, cost about 50
ps of setup at SS on paths between the levels, against 4 ps inside a lane.

The top's mean in the flat timing equals the hand-off's insertion delay at each corner. Not run: the shift mode, and
skew figures beyond the worst 300 paths of a class. The eight lanes share one extraction, so their spreads inside
are the same and only the taps of the top's tree set them apart.
