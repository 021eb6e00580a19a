Integration
===========

The cluster ``ieu`` is delivered as one hard block, placed once per core. It contains the eight lane copies and the
top's logic, its own power grid from M1 to M9 with the bump landings, and its scan chains. Its port behaviour is
defined in :doc:`interface` and its structure in :doc:`specification`.

Speed grades
------------

The cluster comes in two speed grades from one layout: 900 MHz, the specification's grade, and 1.0 GHz. Both grades
use the same GDS, LEF, netlist, SPEF and timing models. Only the clock period in the constraints differs, and the
port budgets are the same figures in picoseconds in both. Integration sets the grade's period on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - item
     - 900 MHz grade
     - 1.0 GHz grade
   * - ``core_clk`` period, hand-off constraints
     - 1.111 ns, ``ieu_func.sdc``
     - 1.000 ns, ``ieu_1ghz_func.sdc``
   * - port budgets, drivers, loads, uncertainty, derates
     - the specification's
     - the same
   * - shift mode
     - 10 ns, ``ieu_shift.sdc``
     - the same file
   * - lane constraints, for a reader of the lane views
     - ``ieu_lane_func.sdc``
     - ``ieu_lane_1ghz_func.sdc``, with the lane budgets of the faster grade
   * - sign-off configurations
     - ``signoff/ieu.toml``, ``signoff/ieu_lane.toml``
     - ``signoff/ieu_1ghz.toml``, ``signoff/ieu_lane_1ghz.toml``
   * - static drop shares at workload power, lane and top
     - 0.6% and 1.8%
     - 0.7% and 1.7%

The figures that differ between the grades are the slack, the workload's power and the static drop, which grow with
the clock. The README gives both grades' figures for the layout at the head of main, and the record of each
release's run gives that release's figures (run 035 for release 2.0).

Hand-off views
--------------

``make views`` builds every view of both levels from the routed builds, into ``build/views/ieu/`` and
``build/views/ieu_lane/``. It first copies the routed files of both levels and makes every view from that one copy,
so a build that changes meanwhile fails the step instead of mixing two layouts. The layouts themselves are made
first if they are out of date, and a change to a view script remakes only the views. Nothing under ``build/`` is
committed.

.. list-table::
   :header-rows: 1
   :widths: 14 26 26 34

   * - view
     - cluster
     - lane
     - made from
   * - GDS
     - ``ieu.gds``
     - ``ieu_lane.gds``
     - the cluster's layout with the eight lanes merged (``make gds-top``), the lane's (``make gds-lane``)
   * - LEF
     - ``ieu.lef``
     - ``ieu_lane.lef``
     - the layout tool's abstract of the routed DEF, the cluster's with the fixes below, the lane's from
       ``make views-lane``
   * - Liberty
     - ``ieu_ss.lib``, ``ieu_tt.lib``, ``ieu_ff.lib``
     - ``ieu_lane_ss.lib``, ``ieu_lane_tt.lib``, ``ieu_lane_ff.lib``
     - a timing model per corner, each written in a session of its own (`Timing models`_)
   * - netlist
     - ``ieu.v``
     - ``ieu_lane.v``
     - the routed netlist, the cluster's with the lanes as instances of ``ieu_lane``
   * - SPEF
     - ``ieu_ss.spef``, ``ieu_tt.spef``, ``ieu_ff.spef``
     - ``ieu_lane_ss.spef``, ``ieu_lane_tt.spef``, ``ieu_lane_ff.spef``
     - OpenROAD's extraction of the routed DEF with each cut's resistance (``flow/common/extract.tcl``). The kit's
       extraction rules have one corner, so each corner's name links to the same file.
   * - SDC
     - ``ieu_func.sdc``, ``ieu_1ghz_func.sdc``, ``ieu_shift.sdc``
     - ``ieu_lane_func.sdc``, ``ieu_lane_1ghz_func.sdc``, ``ieu_lane_shift.sdc``
     - the constraints of the level, with the reference of the port budgets changed (`Constraints`_)
   * - scan chains
     - ``ieu.chains.txt``
     - ``ieu_lane.chains.txt``
     - the order in which the flow stitched each chain (`Scan`_)
   * - insertion delay
     - ``ieu_insertion.txt``
     -
     - the mean arrival of ``core_clk`` at the top's registers at each corner (`Clock and reset`_)

The abstract
~~~~~~~~~~~~

The layout tool's abstract gives the outline, every signal pin on its layer, the bump landings as the supply pins
``VDD`` (``USE POWER``) and ``VSS`` (``USE GROUND``) on M9, and an obstruction over the outline on every layer from M1
to M9. ``flow/views/abstract_fixup.py`` mends two things. The layout places each signal pin across the die edge, half
of it outside, and the abstract copies that, so every pin shape is clipped to the outline. The obstructions come out
grown past the outline, so they are set to it. The script fails unless the outline is the DEF's die, every port of
the DEF is a pin, every signal pin touches exactly one edge, and both supplies are pins on M9 alone.
``make views-abstract-bad`` shows it failing on the lane's abstract, and ``make views-match-bad`` shows the copy
step failing on a DEF and a netlist of two different layouts.

Note that the pin metal in the GDS still reaches 0.042 um beyond the outline. Nothing of the chip may be placed or
routed within that distance of the cluster's edge.

Timing models
~~~~~~~~~~~~~

Each corner's model is first written by ``write_timing_model`` in a layout session of its own, with only that
corner's cell views loaded, so that the fast model cannot take the slow corner's delays. The session reads the
cluster flat: the routed netlists of the top and the lane, the lane's extraction read into each of the eight copies
with ``read_spef -path``, and the top's extraction, both with the cuts' resistance. Flat is preferred over the
lanes' own Liberty because the arcs that cross a lane then rest on the lane's netlist and wires rather than on a
second model. The session's constraints are the cluster's ``func`` constraints without the ``set_driving_cell``
lines, which the model would count into every arc, and without the case analysis on ``scan_en``, so that the one
model also carries the arcs of the scan ports for the shift mode. The model gives the spread of the insertion delay
over all registers as the clock pin's ``min_clock_tree_path`` and ``max_clock_tree_path``.

The written model holds the cluster's own on-chip variation in the setup and hold arcs of its inputs, and nominal
delays in the arcs of its outputs. It does not hold the variation at the far end of each port path, which the
project's budgets include. These count from the reference register nearest the mean clock arrival, with the 5%
derates on that register's own clock path (27.8 ps either way at SS), less the common-path credit that it shares
with the register at the other end. Each arc is therefore moved, port by port and edge by edge, by the amount by
which the written model in the check harness below reads that port better than the flat timing, plus 0.5 ps, the
larger over the two modes (``flow/views/bound_model.py``). The shapes of the tables over slew and load stay the
writer's. An output has an early and a late arc, and where the reference gives a top register more credit than the
window between them, the early arc ends above the late one. A tool that takes the worse arc for each check then
stays pessimistic there, by up to 16 ps at SS.

The lane's models are those that the top is signed off with. They are written in the same way from the lane's routed
layout and the same extraction, then moved against the lane's netlist on the same wires and constraints, port by
port, with the budgets counted from the lane's clock pin moved by its mean arrival (``make compare-lane-views``).
The top's layout up to routing is built on the written lane models, and its ECO stage and sign-off use the moved
ones.

Timing the model
~~~~~~~~~~~~~~~~

The model is timed as the check below times it, and bounds the flat timing only in this way:

- The chip's derates apply to the model as to a cell: 0.95 early and 1.05 late on cell and net delays, as in the
  hand-off SDC files. These reach the output arcs, which are nominal. No ``-cell_check`` derate may be set on the
  cluster, because its check arcs already hold the cluster's own variation.
- Clock uncertainty is 30 ps in setup and 10 ps in hold, as in the hand-off SDC files.
- ``core_clk`` is propagated and reaches the cluster's pin early by the mean insertion delay of
  ``ieu_insertion.txt`` (`Clock and reset`_). Where the chip's tree is not built, set that latency on the pin with
  ``set_clock_latency`` on a propagated clock. With an ideal clock the layout tool instead places the pin early by
  the model's own clock tree paths, which is not the mean.
- The port budgets count from the ideal clock edge at the neighbours' registers, as the hand-off SDC files give them.

Constraints
~~~~~~~~~~~

The hand-off SDC files are the constraints of the level with one change. The port budgets in the project's
constraints count from the register nearest the mean clock arrival inside the block, which a procedure of the sign-off
command finds on the routed tree. Outside the block there is no such register, and the budgets count from the
clock edge at the neighbours' registers, which the block's registers meet once the clock arrives early by the mean
insertion delay. The hand-off files therefore drop that procedure and give the budgets against the clock alone. The
drivers, loads, uncertainty, on-chip variation and case analysis stay as they are, because they are the conditions
that the neighbours must meet.

Checking the model
------------------

``make views-compare`` times the cluster's model in a small harness with the same ports and the hand-off
constraints of each mode, as `Timing the model`_ says. It compares the worst setup and hold slack of each port group
with the project's flat timing of the assembled cluster (``tests/signoff/flat_timing.tcl`` on both netlists with
their parasitics, with the port reference that ``tests/signoff/port_reference.tcl`` finds), in both modes at SS, TT
and FF. The groups are those of the port table in :doc:`interface` in the ``func`` mode, and ``scan_in`` and
``scan_out`` in the ``shift`` mode. The check fails when the model reads any group better than the flat timing by
more than 1 ps. ``make views-compare-bad`` times the models as the writer left them, which release 1.0 handed over,
and fails on 24 of the 24 groups. ``make compare-lane-views`` holds the lane's models to the same rule against the
lane's netlist at the three corners, and ``make compare-lane-views-bad`` shows it failing on the written ones.

The table holds the worst slack of each group in ps, flat timing against the model, in the release run 035 of
release 2.0, with the 900 MHz constraints; the models are the same for both grades, and at 1.0 GHz every setup figure
of ``func`` is 111 ps smaller on both sides.

.. list-table::
   :header-rows: 1

   * - mode
     - group
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - ``func``
     - dispatch in
     - +130.5 / +130.0
     - +27.2 / +26.7
     - +226.1 / +225.6
     - +19.3 / +18.8
     - +275.7 / +275.2
     - +10.9 / +10.4
   * - ``func``
     - register-file address out
     - +113.8 / +113.3
     - +96.7 / +96.2
     - +196.8 / +196.3
     - +72.9 / +72.4
     - +241.3 / +240.8
     - +57.6 / +57.1
   * - ``func``
     - register-file data in
     - +132.8 / +132.3
     - +59.5 / +59.0
     - +279.2 / +278.7
     - +33.3 / +32.9
     - +360.9 / +360.3
     - +13.1 / +12.6
   * - ``func``
     - result buses out
     - +118.7 / +118.2
     - +117.3 / +116.8
     - +227.5 / +226.9
     - +90.0 / +89.6
     - +287.7 / +287.2
     - +73.3 / +72.8
   * - ``func``
     - load results in
     - +156.7 / +156.2
     - +21.0 / +20.5
     - +254.8 / +254.3
     - +18.9 / +18.4
     - +305.2 / +304.7
     - +13.6 / +13.1
   * - ``func``
     - completion and redirect out
     - +136.2 / +135.7
     - +43.6 / +43.1
     - +232.3 / +231.8
     - +34.4 / +33.9
     - +284.3 / +283.8
     - +20.2 / +19.7
   * - ``shift``
     - ``scan_in``
     - +5,616.4 / +5,615.9
     - +39.2 / +38.7
     - +5,722.7 / +5,722.2
     - +22.3 / +21.8
     - +5,776.4 / +5,775.9
     - +11.0 / +10.5
   * - ``shift``
     - ``scan_out``
     - +5,620.8 / +5,620.3
     - +53.4 / +52.9
     - +5,697.8 / +5,697.3
     - +39.1 / +38.6
     - +5,739.9 / +5,739.4
     - +25.3 / +24.8

Every group reads 0.4 to 0.6 ps worse in the model than flat. In release 1.1 the hold of ``scan_out`` read 12.6 ps
worse at SS, because those outputs left the chains at top registers that shared most of their clock path with the
reference, so that their early arc lay above their late one (`Timing models`_). In release 2.0 it reads 0.5 ps
worse, like the other groups; why the case is gone was not traced. The model's figures hold only at the hand-off's
drivers and loads (BUFx4 and 10 fF). With other drivers and loads the change of each arc is the writer's nominal one.

Clock and reset
---------------

``core_clk`` enters at the centre of the south edge. The port budgets assume that the cluster's registers switch
together with those of rename, the register file and the load-store unit, so the chip's tree must deliver
``core_clk`` to the cluster's pin early by the mean insertion delay in ``ieu_insertion.txt``, the mean arrival at
the top's registers. In release 2.0 it is 452.5 ps at SS, 341.6 ps at TT and 278.3 ps at FF (release run 035), the
same for both grades, since they share one layout. Release 1.1 had 404.4 ps, 304.0 ps and 247.1 ps (run 031). In the shift mode the scan shift clock arrives on the same pin (Clocking in
:doc:`specification`).

``make cluster-clock`` times the assembled cluster flat, top and lanes with their own extractions, and gives the
clock arrival at each of its 32,736 registers (3,176 in the top and 3,695 in each lane), clock-gated ones included,
and the skew that the worst paths of each class see. An arrival is taken midway between its early and late edge
under the 5% derates. The figures are those of the release run 035.

.. list-table:: Clock arrival at the cluster's registers (ps)
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - mean, all registers
     - 486.2
     - 371.1
     - 305.2
   * - earliest to latest, all registers
     - 444.8 to 501.2
     - 331.5 to 383.2
     - 266.0 to 315.5
   * - spread, all registers
     - 56.4
     - 51.6
     - 49.4
   * - mean of the top's registers
     - 452.5
     - 341.6
     - 278.3
   * - widest spread inside one lane
     - 15.1
     - 13.0
     - 11.5
   * - spread of the lanes' means
     - 5.1
     - 4.4
     - 4.1
   * - the top's mean against the lanes' mean
     - -37.3
     - -32.7
     - -29.8

The lanes' registers switch 30 to 37 ps after the top's in release 2.0, against 5 to 12 ps in release 1.1. The
lanes' own part, taken from their timing views, matches the flat timing within 1 ps (run 036). The offset comes from
the route stage, which adds delay stages between the lane taps and the lanes on the global routes, whose estimate
reads the top's registers 60 to 85 ps and the lane pins some 20 ps later than the extracted wires (runs 036 and
038). The aim is the lanes 15 ps after the top's registers at SS. On the top of run 038, with the lanes 8 ps after
the top, the sign-off at 1.0 GHz read +3.4 ps on the worst top-to-lane path (``cfg_enable`` of ``u_lane7``) and
+20.7 ps on the worst lane-to-top path (the lanes' ``rf_raddr`` through the top to its ports), so both keep about
the same slack with the lanes some 17 ps after the top; the worst hold at FF is a top-to-lane path (``disp_opcode``,
+8.4 ps in release 2.0), which a later lane would cost, so the aim stays on the early side of that. Release 2.0's
lanes, 37 ps after, left the lane-to-top paths 2.8 ps. The route stage keeps the lanes at or before the aim on the
global routes, and the ECO stage times the offset on the flat cluster, as ``make cluster-clock`` does, before its
first round and after each round's routing, and adds a stage of about 16 ps for each whole stage by which the lanes
are early. ``make cluster-clock`` fails where the offset at SS lies more than 12 ps
from the aim, three quarters of a stage. Paths from the top into a lane see that offset as a gain in setup and a
loss in hold (worst hold path into a lane at SS +40.6 ps of slack with +25.5 ps of skew), and paths from a lane into
the top the reverse (worst setup path at SS +133.7 ps of slack at 900 MHz with -40.6 ps of skew). Inside a lane and
inside the top the skew stays within 10 ps either way. The sign-off's own clock skew (21.4 ps at SS) is taken over
the top's registers alone, with the lanes as their models.

``core_rst_n`` is synchronous to ``core_clk`` and active low. The cluster has no reset synchronizer, so the chip must
assert and release it from a register on ``core_clk``, within the reset input budget of 500 ps, and hold it low for
at least four cycles. Its effect on the ports is given under Reset in :doc:`interface`.

Every other port must meet the budgets of the port table in :doc:`interface`, which the hand-off SDC files hold,
with the drivers and loads stated there.

Supply and bumps
----------------

The cluster is fed only through its bumps. Its bump sites and their alternation are given under Power grid and IR
drop in :doc:`specification`. The abstract holds 30 landings, each a 16 um square frame on M9, 15 of ``VDD`` in the
columns at 25, 125 and 225 um and 15 of ``VSS`` in the columns at 75, 175 and 275 um, five rows from 25 um up. The
cluster must be placed so that these sites fall on the die's bump array, with the VDD and VSS bumps of the die
matching the cluster's alternation. No other connection is made to the cluster's grid, and nothing of the chip is
routed over the cluster on any layer.

The IR figures are measured from the bump landings down. The drop in the package and the bumps themselves is not
included.

Power
-----

The cluster's power is the top's sign-off figure at each grade: the top's cells with the activity of the locked
testbench's sustained run at that grade's period, at TT, and each lane at the power that the top's configuration
states. The stated lane power must bound every lane of the flat analysis, in which each lane carries its own
recorded activity, and the IR check fails where one draws more, or where the flat total at 1.0 times the workload
passes the top's figure. A lane's input nets count in the top's figure. A lane's output nets count in the lane's
own run only up to the 10 fF that its constraints load each output with, and the top's wires from a lane output to
its first cell count in neither (run 036). The README gives the power at both grades for the layout at the head of
main, and the record of each release's run gives that release's power.

Scan
----

Scan uses the ports ``scan_en``, ``scan_in`` and ``scan_out`` on the north edge, at the tops of the two spines.
Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. Lane ``l`` owns chains ``16*l`` to ``16*l+15`` and the top
owns 128 to 139, and their length is given under Test in :doc:`specification`. ``scan_en`` high selects shift and
holds every clock gate open.

The order of the flops is in the chain files of the views. Each line of ``ieu.chains.txt`` holds ``chain``, the port
index, the length and the flops' instance names from ``scan_in`` to ``scan_out``, for the top's chains.
``ieu_lane.chains.txt`` holds the lane's 16 chains in the same form, numbered 0 to 15, which is the order that the
lane's clock tree stage stitched. In lane ``l`` the names take the prefix ``u_lane<l>/`` and chain ``k`` becomes
``16*l+k``. A chain can invert the data shifted through it, so the pattern generator must take each chain's
inversion from the routed netlist.

Neighbours
----------

The cluster relies on the register file, the load-store unit and rename as stated under Contracts of the neighbours
in :doc:`interface`. The cases in which their requests meet the cluster's own events are listed there under When
requests meet.

Timing reports
--------------

``make reports`` times each level in both modes at SS, TT and FF, one session each, on the routed DEF with the
extraction that has the cuts' resistance, the top with the lanes as their views of the same corner. Each report in
``build/reports/`` holds the worst paths of each path group, the slew, capacitance and fanout violators and the worst
five of each, and the clock latency at the registers with the skew, a lane's own tree included. The first lines
give the SHA-256 of the DEF's ``SPECIALNETS`` section, as ``sed -n '/^SPECIALNETS/,/^END SPECIALNETS/p' | sha256sum``
gives it, so that a record shows that the grid timed is the grid of the IR analysis. The kit's cells and the
constraints set no fanout limit, so the fanout rows stay empty. The skew includes the clock gates' checks.
``build/reports/excerpt.txt`` collects five lines of each report.

Status
------

The table below is release 1.1's: every view of both levels and every report in it was built by the release run 031
from a clean checkout of commit 3a309db. Release 2.0's views and reports are built by its release run 035. The cluster's model reads no port group better than the flat timing, and the lane's models none better than
the lane's netlist, in both modes at SS, TT and FF. The static IR drop per rail is the report of ``make check-ir``
(:doc:`ir`).

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
     - slew, load, fanout violators
     - clock latency at the registers (ps)
   * - ``ieu``
     - ``func``
     - SS
     - +20.6
     - +13.2
     - 0, 0, 0
     - 356.2 to 445.7
   * - ``ieu``
     - ``func``
     - TT
     - +135.0
     - +13.5
     - 0, 0, 0
     - 264.7 to 341.3
   * - ``ieu``
     - ``func``
     - FF
     - +185.3
     - +10.2
     - 0, 0, 0
     - 212.9 to 282.1
   * - ``ieu``
     - ``shift``
     - SS
     - +5,409.6
     - +13.2
     - 0, 0, 0
     - 356.2 to 445.7
   * - ``ieu``
     - ``shift``
     - TT
     - +5,546.2
     - +13.5
     - 0, 0, 0
     - 264.7 to 341.3
   * - ``ieu``
     - ``shift``
     - FF
     - +5,619.3
     - +10.2
     - 0, 0, 0
     - 212.9 to 282.1
   * - ``ieu_lane``
     - ``func``
     - SS
     - +25.8
     - +23.1
     - 0, 0, 0
     - 167.4 to 222.4
   * - ``ieu_lane``
     - ``func``
     - TT
     - +70.9
     - +13.5
     - 0, 0, 0
     - 121.0 to 163.3
   * - ``ieu_lane``
     - ``func``
     - FF
     - +93.3
     - +6.5
     - 0, 0, 0
     - 93.9 to 129.4
   * - ``ieu_lane``
     - ``shift``
     - SS
     - +5,175.7
     - +23.1
     - 0, 0, 0
     - 167.4 to 222.4
   * - ``ieu_lane``
     - ``shift``
     - TT
     - +5,402.0
     - +13.5
     - 0, 0, 0
     - 121.0 to 163.3
   * - ``ieu_lane``
     - ``shift``
     - FF
     - +5,516.7
     - +6.5
     - 0, 0, 0
     - 93.9 to 129.4

The cluster's latency here includes each lane's own tree, taken from the lane's view, and spans the earliest early
edge to the latest late one. `Clock and reset`_ gives the flat figures of the whole cluster.
