Floorplan
=========

The cluster ``ieu`` is a comb. Two vertical spines of top logic run from the north edge down to a base that spans
the south edge. Each spine serves four lanes, two on either side, and every lane turns its pin edge towards its
spine. The lanes are the hardened partition ``ieu_lane``, placed as fixed macros from its abstract, so the die
follows the lane outline. The widths of the spines, the base and the channels are fixed numbers, derived below, and
do not move when the lane changes size.

Outline
-------

.. list-table::
   :header-rows: 1

   * - region
     - width
     - height
     - contents
   * - lane, eight copies
     - from the abstract
     - from the abstract
     - ``u_lane0`` to ``u_lane7``
   * - spine, two
     - 36.72 um
     - from the base to the north edge
     - dispatch and completion registers at the north end, tag repeater at mid-height
   * - base
     - whole die
     - 29.16 um
     - both late-bypass copies, reset copy, clock root
   * - row channel, one beside each lane pair
     - lane width
     - 9.72 um
     - routing only
   * - middle channel, between the lane columns
     - 4.32 um
     - both lane rows
     - routing only
   * - edge margin
     - 1.08 um
     -
     - pins only

Lane origins are rounded up to 0.432 um across (8 sites, 9 M5 tracks) and 0.192 um up (4 M4 tracks, 3 M6 tracks),
so that the lane pins meet the top's tracks. Rounding adds at most 0.43 um to a spine and 0.19 um to the row channel,
which stays under the specification's 10 um. With the present lane abstract of 58.70 x 115.56 um the die is
315.09 x 272.43 um, a ratio of 1.16.

.. list-table::
   :header-rows: 1

   * - instance
     - row
     - side of its spine
     - orientation
   * - ``u_lane0``, ``u_lane2``
     - upper, lower
     - west of the west spine
     - MY
   * - ``u_lane1``, ``u_lane3``
     - upper, lower
     - east of the west spine
     - R0
   * - ``u_lane4``, ``u_lane6``
     - upper, lower
     - west of the east spine
     - MY
   * - ``u_lane5``, ``u_lane7``
     - upper, lower
     - east of the east spine
     - R0

Both rows use the abstract upright, so vertical partners (lane ``l`` and ``l xor 2``) have their pins one lane
height apart and the partner wiring runs down the spine. Mirroring the lower row about the horizontal axis would
shorten those wires, but it would move the lower lanes' dispatch and wakeup pins to the base and add about 340 wires
to the lower half of each spine, which is already the most loaded part (see `Spine width`_).

Pins
----

Pins lie in the 1.08 um margin outside the core, so the power straps, which end at the core, never meet them. Along
an edge they are spread evenly over their span and dealt to the layers in turn, which keeps pins of one layer at
least two tracks apart.

.. list-table::
   :header-rows: 1

   * - edge
     - groups, in order from west or north
     - pins
     - layers
     - span
   * - north, west spine
     - scan of lanes 0 and 2, slots 0 and 2 with their credit and completion bits, the lanes' ``cmp_wake_``
       tags, ``redir_``, ``scan_en``, top chains 128 to 133, slots 1 and 3, scan of lanes 1 and 3
     - 592
     - M3, M5, M7
     - the spine's width
   * - north, east spine
     - the same for lanes 4 to 7 and top chains 134 to 139, then the load ports' ``cmp_wake_`` tags, then scan
       of lanes 5 and 7
     - 526
     - M3, M5, M7
     - the spine's width
   * - south, each spine
     - ``rf_raddr_valid``, ``rf_raddr``, ``rf_rdata`` and ``res_`` of each lane, lower lanes outermost
     - 876
     - M3, M5, M7
     - 37.7 um centred under the spine
   * - south, centre
     - ``core_clk``, ``core_rst_n``
     - 2
     - M5
     - the die's centre line
   * - east, base
     - ``ld_valid``, ``ld_tag``, ``ld_data``
     - 146
     - M4, M6
     - the base's height
   * - east, row channel
     - ``ld_wake_valid``, ``ld_wake_tag``, ``ld_wake_rob``
     - 36
     - M4, M6
     - the row channel's height

The 3,054 pins fill 1,118 places on the north edge, 1,754 on the south and 182 on the east. The south span is the
pin count times 0.043 um, three pins to every 0.128 um (two M7 tracks), so that the register-file and result wires
rise straight into their spine.

The wakeup tags of the two load ports (``cmp_wake_valid[9:8]`` and ``cmp_wake_tag[79:64]``) repeat the load
announcements, which enter on the east edge at the row channel, so they leave at the east end of the east spine.
Their registers then settle between the two, and the path from ``ld_wake_`` is not drawn across the cluster to the
west spine.

The strips between the lanes and the die edge are blocked from M2 to M7. Without them the router ran wires between
the spines along the north edge above the upper lanes, where only pins belong.

Spine width
-----------

The lower half of a spine is its most loaded part. Every register-file, result and late-bypass wire of its four
lanes runs down it to the south pins and the base. The vertical partner wires run through the same height, but
they end where the lower lanes' bypass wires begin, so they do not add to the count at the foot.

.. list-table::
   :header-rows: 1

   * - wires down a spine
     - per lane
     - four lanes
   * - register-file read address and valid
     - 18
     - 72
   * - register-file read data
     - 128
     - 512
   * - result bus
     - 73
     - 292
   * - late-bypass request
     - 18
     - 72
   * - late-bypass return
     - 128
     - 512
   * - total
     - 365
     - 1,460

Global routing of the placed cluster counts 1,350 to 1,470 nets across the lower half of each spine and as many
at the height of the row channel, because the lane spreads these groups over most of its edge. Near the north end
the count falls to between 500 and 900.

.. list-table::
   :header-rows: 1

   * - vertical layer
     - tracks per um
     - less power straps
     - tracks per um left
   * - M3
     - 27.8
     -
     - 27.8
   * - M5
     - 20.8
     - a pair of 0.12 um every 9.3 um, and one at each row edge
     - 19.5
   * - M7
     - 15.6
     - a pair of 0.544 um every 5.4 um
     - 12.2
   * - total
     -
     -
     - 59.5

At two thirds of these tracks, which leaves M3 room for the spine's own cells, 1,460 wires need 36.8 um. The spine
is 36.72 um, or 36.99 um once the lane origins are rounded with the present lane. A first placement with 32.4 um spines was crowded at both spine feet (runs 005
and 006). The M7 pitch was halved for the drop (run 021), which took the spines to the edge of this budget, and the
routed top then needed three ECO rounds.

Base height
-----------

Each late-bypass copy registers all eight result buses and both load buses, so the base carries the other spine's
four result buses and the two load buses across its middle.

.. list-table::
   :header-rows: 1

   * - wires across the middle of the base
     - count
   * - east lanes' result buses to the west copy
     - 292
   * - west lanes' result buses to the east copy
     - 292
   * - load buses from the east edge to the west copy
     - 146
   * - total
     - 730

Global routing counts 777, the rest being reset, clock gate enables and scan links. Over the late-bypass cells the base has M4 (20.8 tracks per um), M6 (15.6, less a pair
of 0.288 um straps every 5.4 um, 13.6) and a third of M2 (9.3), 43.7 tracks per um. At two thirds of them, 730
wires need 25.2 um. A late-bypass copy is 4,314 cells and 680 um2 after synthesis. At the placement density of 35%
it covers about 2,100 um2, which is 72 um of base, less than a spine and its two lanes. The base is 29.16 um
(108 rows).

Channels
--------

The row channel carries what crosses between the spines at mid-height: the issued tags of the other spine's lanes
for each repeater (144), the load announcements on their way to the west repeater (36), the flush and configuration
outputs of the west dispatch copy, the east lanes' branch events for the redirect pick and some scan links. Global
routing counts 402 nets across the middle of the cluster at that height. The channel has no rows, so M2, M4 and M6
are all free, 62.2 tracks per um, and at two thirds of them 402 wires need 9.7 um. The row channel is 9.72 um
(36 rows), within the specification's 10 um.

The middle channel separates ``u_lane1`` and ``u_lane3`` from ``u_lane4`` and ``u_lane6``, which face away from
it, and no wire runs along it in global routing. It is 4.32 um.

Rows and keep-outs
------------------

Rows exist only in the spines and the base, clear of the lanes, so the channels and the margins stay free
of cells. Taps stand every 20 um along each row and at both ends. The tap step keeps the spine rows 1.08 um from the
lanes. Its own default of about 2 um cut them back past the first M5 straps of the west spine, so that the rails
there were fed from one side only, and rows 0.54 um from the lanes left the router too little room at the lane pins
(runs 019 and 021).

During global placement the lower half of each spine may be filled to 20% only, so that the late-bypass logic
settles in the base and leaves that part of the spine to the wiring above. The limit is lifted before
legalization, because taps already stand there.

Power grid
----------

The top repeats the lanes' grid definition in the spines and the base and adds three layers over the whole cluster.
The lanes' supply pins are their M6 straps, which meet the top's M7 straps wherever they cross.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - gap in a pair
     - pitch
     - extent
   * - M1, M2
     - rails
     - 0.018 um
     -
     - a row
     - spines and base
   * - M5
     - vertical
     - 0.12 um
     - 0.12 um
     - from the core width by the shared rule (34 pairs at 9.312 um), and a pair inside each spine's row edge
     - spines and base
   * - M6
     - horizontal
     - 0.288 um
     - 0.096 um
     - 5.4 um
     - spines and base
   * - M7
     - vertical
     - 0.544 um
     - 0.48 um
     - 5.4 um
     - whole cluster
   * - M8
     - horizontal
     - 1.6 um
     - 1.0 um
     - 5.2 um
     - whole cluster
   * - M9
     - vertical
     - 1.6 um
     - 1.28 um, one rail
     - 2.88 um
     - 16 straps in a band under each bump column

The shared rule sets the M5 pitch from the whole core's width, so a spine's outer pair can stand up to a pitch
inside its rows or outside them. Where the rails would run more than 2 um beyond the outer pair inside a spine, an
extra pair stands just inside the row edge. Without it the rails at the spine edges were fed from one side only,
and the drop there reached 15.6 mV. The M7 pitch of 5.4 um, half the first one, spreads the current that M9 brings
down at the bumps to the lanes' M6 pins and to the north end of the spines, which lie furthest from a bump row.

Vias above M6 use cut pitches of 0.078 um (M6 to M7 and M7 to M8) and 0.114 um (M8 to M9), because the arrays that
the grid generator builds by default break the DRC deck's cut spacing. M8 and M9 carry power only.

Bumps
-----

The bump array has a 50 um pitch and its first site 25 um from the die's lower left corner in both directions. A
site is used where its whole landing lies on the die, which gives six columns and five rows on the present die.
Columns alternate between VDD (x = 25, 125 and 225 um) and VSS (x = 75, 175 and 275 um), 15 bumps each. The rails
alternate by column because M9 runs north to south, so every M9 strap under a landing then belongs to the landing's
rail, which a checkerboard would not allow.

Each landing is a square frame of 1.6 um bars, 16 um across, drawn on M9 over the middle six straps of its band.
A solid plate would break the deck's 2 um limit on M9 width. The frames are also the cluster's VDD and VSS pins.
The grid stage writes the sign-off power sources to ``build/ieu/3_grid.sources.toml``. They are the points where
each of the six straps under a landing crosses the landing's two bars and its centre line, 18 a landing and 270 a
rail. Nothing else feeds the grid. The same list is kept in ``signoff/ieu_power_sources.toml``, which the top's
sign-off configuration includes, and sign-off fails if it differs from the one the grid stage has just written.
After a change of the die or the bump array it is copied again from the build folder.

The static drop allowed from the bumps to the lane pins and the top's cells is 1.8% at workload power. Sign-off
analyses it from the bump points, with each lane drawing the power of its own run through its M6 pins (see
`Results`_).

Placement
---------

The top's cells fill about 12% of their rows before repair. Global placement aims at a density of 35%, which keeps
each unit near the lane pins it serves and spreads the late-bypass copies along the base. The registers that drive
north-edge ports from inputs with time to spare (the ``cmp_wake_`` sets with their flush copies, the redirect
register and the completion registers) are held in a region 24 um tall at the north end of their spine. Left free,
the placer put the lanes' ``cmp_wake_`` set in the east spine, 160 um from its pins (run 034). A first pass without
timing places the flops for the scan chains. The top's flops are stitched by place into its 12 chains (ports 128
to 139). Each chain takes a vertical strip of the flops, runs down its west half and back up its east half, so that
both of its ends lie at the north edge beside its ports, which are timed in ``func`` too. Chains cut in horizontal
bands left a chain end in the base, 270 um from its port. ``scan_en`` gets a buffer tree that also reaches the
lanes. Timing-driven placement and repair at the slow corner follow. Placement estimates take M4 and M5 for wire
resistance and capacitance, since the top's nets are long and run mostly on M4 to M7.

In ``func`` the scan enable is held low by case analysis, since it only changes between shift and capture. In
``shift`` it is free, and its paths from the port to the SE pins of every scan flop and to the test enable of every
clock gate are timed there with the chains, setup at SS and hold at SS and FF, against the 40% budget of that mode.

Held by case analysis in ``func``, the enable tree is left out of that mode's repair, and its top reached 2.9 ns of slew against the
kit's 320 ps. The port therefore drives a ``BUFx12f`` at its pin, and the tree is repaired at placement with the
enable free. Its cells are then kept through the timing repairs, which would shrink them as cells on a constant
net. The placement estimate does not see the slew of the tree's upper nets, which cross the die, so the ECO stage
repairs the tree once more on the routed wires, with every other net held (216 buffers on 100 of its nets).

Clock tree
----------

``core_clk`` enters at the centre of the south edge. The trunk to the lanes is drawn by the clock tree script from
the placed lanes, and its cells are fixed and kept through every later repair.

.. list-table::
   :header-rows: 1

   * - stage
     - cell
     - place
     - drives
   * - root
     - ``BUFx24``
     - base, above the clock pin, midway between the spines
     - both spine feet
   * - foot, one a spine
     - ``BUFx16f``
     - base, under the spine's centre line
     - the trunk up the spine, 122.6 um
   * - middle, one a spine
     - ``BUFx16f``
     - spine centre, at the middle of the row channel
     - both taps of its spine, 62.6 um up and 62.9 um down
   * - tap, two a spine
     - ``BUFx12f``
     - spine centre, at the height of the lanes' clock pins
     - the lane on each side, 18.5 um away

The lane's clock pin sits at its mid-height on the spine edge, so with the mirrored copy west of each spine both
lanes of a row are tapped at the same length. The root stands midway between the spine centres, 79.3 um from each,
so every lane clock pin is reached through four buffers over the same length of trunk. At the slow corner the lane
pins see the clock 204 ps after the port, and the lanes' own trees add 165 to 205 ps, early to late, by their slow
timing view.

The tree of the top's registers and clock gates is built by the tree builder from the port, with the root buffer as
one of its sinks and the trunk nets left out, since the builder would otherwise buffer them again. Skew is bounded
to 25 ps, because sign-off holds the port registers to 5% of the period around the mean arrival (50 ps at 1.0 GHz). A gate's registers can lie in both
spines and up to the north edge, so the builder copies each gate near each group of its registers. Without the
copies one repeater entry's gate sat in the base and 300 ps of tree followed it.

A gate's clock pin sees the clock some 75 ps before its registers at SS, so its enable has that much less time than
a register's data input. The flush copies' gates take their enable from the dispatch pins' decode across the die.
The top therefore uses only the plain gates, whose enable setup is 34 to 40 ps at SS, and not the DC gates, which
need 60 to 75 ps.

The builder does not bring the top's registers to the lanes' registers: on the routed top of run 025 the lanes'
registers, taken as the lane pin plus the mean of the earliest and latest register in the lane's view, switched
41 ps before the mean of the top's registers at SS. Hold repair then padded the paths from the lanes to the top's
registers, late ones among them. The flow therefore measures the gap after the tree and again on the global routes,
and adds a ``BUFx12f`` stage between each lane tap and its two lanes while the lanes lead by more than a set lead and
half a stage (16 ps at SS). The tree stage keeps a lead of 15 ps. On the global routes, whose estimate reads the top's
registers 39 to 60 ps later than the extracted wires, the lead is 30 ps, which leaves the lanes at or before the aim
of 15 ps after the top's registers (:doc:`integration`), and the ECO stage adds the stages that the extracted wires
still ask for (see `Routing`_).
``make report-top-clock`` gives the arrivals by module and for the lanes on the routed top.

.. list-table::
   :header-rows: 1

   * - figure, routed top of run 026
     - slow corner
     - fast corner
   * - lane clock pins
     - 226.8 ps
     - 152.4 ps
   * - lane registers, mean
     - 412.2 ps
     - 260.0 ps
   * - top registers, mean and latest
     - 404.7 ps, 418.1 ps
     - 247.3 ps, 259.7 ps
   * - delay stages at each lane tap
     - 1
     -

A first try hung the registers and clock gates on the root net and built a tree below it and behind each gate.
Each gated branch was then balanced on its own, and the registers spread over 493 ps. With the port as the tree's
root the builder balances the gated branches against the rest.

Routing
-------

Signals are routed on M2 to M7 and the clock on M4 to M7. M1 holds the cells' pins and rails, and M8 and M9 carry
power only. Global routing reduces every layer's capacity by a quarter. It leaves about 2,800 gcell edges over that
reduced capacity, all with free tracks, most of them at the spine edges of the lanes where the wires turn into the
lane pins, and 2.2% of the die above what detailed routing fills with ease. Detailed routing ends with no marker.

Only hold is repaired on the global routes. Their estimate reads the long spine nets far later than the extracted
wires after detailed routing (-236 ps against -65 ps from the same placement). Setup repair on it lengthened those
nets further, and a design repair rebuffered 7,500 nets as long wires, so setup is repaired on the routed top.

The routed top is timed from the written SPEF. The extraction held in the session leaves the trunk's long wires at
about a third of their delay, and the top then reads about 80 ps better in setup and 30 ps worse in hold than from
the same parasitics read back from the file. The constraints are read again once the parasitics are in, so that the
mean clock arrival that the port delays count from is taken on the routed tree.

The ECO stage repairs on the extracted wires and lets only new and resized cells move. Its first round also
repairs the scan enable tree (see `Placement`_). It routes the nets of those cells again from their global routes,
together with every port net: once any wire is removed, the router reads the wires back and finds the port nets open
at their cells' pins, though nothing touched them (tools' notes). Markers that two calls leave are cleared by
routing the nets that they name again, and only markers that five calls leave make the stage route every net again.
Each round begins by swapping the cells of paths within 20 ps of the setup target from LVT to SLVT in place, which
keeps every wire. A round whose swap meets every target (setup of 0 ps or more on the layout tool's reading, 6 ps of
hold, no limit broken) ends the stage without a reroute. Otherwise the round repairs and routes again, and the
stage stops once a round meets the targets, once a round gains less than 1 ps on the best round so far, or after
four rounds, and says which. The best round is kept and gets one more swap, after which the cells of every
output path with less than 5 ps move to SLVT as well, for the flat timing (``make check-flat-timing``). The first
round also sizes down the cells whose paths keep more than 25 ps, as the lane's recovery stage does (see
`Power recovery`_), so that their nets are routed with the round's own. Hold repair in each round pads input port paths at their registers and lane pins,
with the ports' own buffer trees held.

Before its first round and after each round's routing the stage times the lanes' clock against the top's registers
on the flat cluster, as the cluster clock figures do: the routed top's netlist and extraction with the lane's
netlist and extraction in each copy, under the hand-off constraints, in a layout session of its own. The next
round adds one more delay stage at each lane tap for each whole stage, about 16 ps, by which the lanes switch
earlier than the aim of 15 ps after the top (the first from half a stage on). A round that leaves stages due does
not end the stage and is not kept before one that leaves none. The route stage sets its stages on the global
routes, whose estimate runs 39 to 60 ps off (:doc:`integration`, Clock), and a round whose router routes every net
again routes the clock's trunks again with them, which moves the lanes by some ps; hence the reading after each
round. The stage's own timer, with each lane as its timing view, reads the lanes some 2 ps later than the flat
timing, since the view gives the lane's tree as the midpoint of its earliest and latest register rather than
their mean; the log prints that reading beside the flat one. Stages are not taken out.

After each round's setup repair, what is left on register ends is taken by useful skew: a register whose setup
stays under 10 ps on the layout tool's reading gets a ``BUFx2`` on its clock pin, one stage at a time and up to
three, while its own paths out keep the needed time and 20 ps more, its hold at FF keeps 30 ps and its clock lies
less than 60 ps after the top's mean at SS. Run 038's top missed 1.0 GHz at the sign-off on the reset from the
south pin to the east repeater's valid registers, 439 ps of ``BUFx12f`` chain into registers whose paths out kept
+219 ps, which no sizing mends: the input's budget counts from the late clock at the reference register and the
capture from the early clock at the end, 37 ps apart there. A lifted register on a port path whose clock lies
beyond the sign-off's window for port registers (5% of the period from the mean) would be listed in the sign-off
configurations as clocked apart for pin timing; on the present layout none lies beyond it, and the configurations
list none.

The targets are read in the layout tool, which reads output ports 40 to 55 ps stricter than the sign-off, since it
takes the early clock at the reference register where the sign-off takes the late one (tools' notes). The project's
flat timing reads them the same way, and the stage keeps that reading, so the outputs that meet it reach the
sign-off with that much more slack.

Power recovery
--------------

Release 2.0 closed the lane at 1.0 GHz with its flow's default trade of area and power for slack, and its workload
power rose from 8.93 to 9.76 mW at 900 MHz (run 036). Leakage at TT is near zero, so the recovery acts on switched
capacitance, in three places of the lane's flow.

* Placement and every repair of the lane weigh the power of the sustained workload, recorded at lane 0's ports in
  an RTL simulation of the locked testbench, beside area and slack (the layout tool's own setting, in the tools'
  hook file). Setup repair then buys slack with fewer and smaller cells on the busy nets.
* The lane's clock tree is built without reading the data paths. Built for timing at 1.0 GHz, it split its leaves
  for skew on purpose and took 597 buffers against 373.
* A recovery stage after the lane's ECO sizes down, on the extracted wires, every cell of the logic whose paths keep
  more than 12 ps of setup in every scene, whose loads stay under 256 ps of slew and which is at least 10 ps from a
  hold miss, then places and routes the changed cells' nets again. A round is kept while the worst setup slack stays
  within 3 ps of where it started and hold at FF at its target, and the rounds stop once one gives back less than
  0.2% of the cell area, which the stage reports.

The top's ECO sizes down the same way in its first round, with 25 ps in hand, since its routed paths move more
between rounds. The register-file, result and bypass wires of the top make most of its power, and their repeaters
are sized by their length and load, not by slack.

Results
-------

Release 2.0 (run 035) keeps this floorplan and grid; its figures at both grades are in the record of run 035, and
the README gives those of the layout at the head of main. The table below stays that of release 1.1. The figures below come from the whole sign-off run of the
routed top in the release run 031, with the lanes timed
by their moved slow, typical and fast views and drawing the power of their own run. Timing, IR drop and power at the top level
rest on those views, so what happens inside a lane is left out of them. The cell density counts the top's cells
over its own rows, the lanes' outlines taken out (``make check-top-routed``); the sign-off's utilization of 71.3%
counts the lanes' outlines as cells.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 315.09 x 272.43 um
   * - top cells placed, cell area, cell density of the top's rows
     - 43,459, 5,845 um2, 23.3% (25,755 um2 of rows)
   * - setup slack, ``func`` SS / TT / FF
     - +20.7 / +157.3 / +211.4 ps
   * - hold slack, ``func`` SS / TT / FF
     - +13.0 / +13.5 / +10.2 ps
   * - setup slack, ``shift`` SS
     - +5,410 ps
   * - clock latency, skew, port skew (SS), clock slew (TT)
     - 404.6, 34.4, 18.9 ps, 27.7 ps
   * - static drop VDD / VSS, with the lanes' current
     - 1.17% (8.2 mV) / 1.09% (7.7 mV)
   * - power, workload at TT, of it the lanes
     - 107.6 mW, 73.1 mW
   * - wire length, vias, router markers
     - 1,078,241 um, 600,472, 0
   * - DRC, windows run
     - 0 beyond the rules that stock blocks break, 180 of 896
   * - scan chains of the top
     - 12, of 236 or 237 flops

The worst setup path runs from the dispatch port ``disp_rob`` to the wakeup output register, and the worst hold
path along a scan chain between the two repeaters. The static drop is worst at the north edge under the dispatch
copies, the part of the die furthest from a bump row. The registers on port paths lie within 18.9 ps of the mean
arrival.
