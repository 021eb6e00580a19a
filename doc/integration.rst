Integration
===========

The cluster ``ieu`` is delivered as one hard block, placed once per core. It contains the eight lane copies and the
top's logic, its own power grid from M1 to M9 with the bump landings, and its scan chains. Its port behaviour is
defined in :doc:`interface` and its structure in :doc:`specification`.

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
     - ``ieu_func.sdc``, ``ieu_shift.sdc``
     - ``ieu_lane_func.sdc``, ``ieu_lane_shift.sdc``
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

Each corner's model is written by ``write_timing_model`` in a layout session of its own, with only that corner's
cell views loaded, so that the fast model cannot take the slow corner's delays. The session reads the cluster flat:
the routed netlists of the top and the lane, the lane's extraction read into each of the eight copies with
``read_spef -path``, and the top's extraction, both with the cuts' resistance. Flat is preferred over the lanes'
own Liberty because the arcs that cross a lane then rest on the lane's netlist and wires rather than on a second
model, and because it is the same timing as the project's flat check that the model is compared with below.

The model's constraints are the cluster's ``func`` constraints without the ``set_driving_cell`` lines, which the
model would count into every arc, and without the case analysis on ``scan_en``, so that the one model also carries
the arcs of the scan ports for the shift mode. The clocks are propagated through the routed tree, and the model
gives the spread of the insertion delay over all registers as the clock pin's ``min_clock_tree_path`` and
``max_clock_tree_path``. The model writer sets the derates aside, so every arc is a nominal delay, and the user's
own on-chip variation applies to the model as to a cell.

The lane's models are those that the top is built and signed off with (``make views-lane``), written in the same
way from the lane's routed layout and the same extraction.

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
constraints of each mode, with ``core_clk`` propagated and arriving at the model's pin early by the mean insertion
delay. It compares the worst setup and hold slack of each port group with the project's flat timing of the assembled
cluster (``tests/signoff/flat_timing.tcl`` on both netlists with their parasitics, with the port reference that
``tests/signoff/port_reference.tcl`` finds), in both modes at SS and FF. The groups are those of the port table in
:doc:`interface` in the ``func`` mode, and ``scan_in`` and ``scan_out`` in the ``shift`` mode. The check fails when
a difference passes twice the on-chip variation of the mean insertion delay, plus 5 ps. ``make views-compare-bad``,
which times the fast model against the slow flat timing, shows it failing. The table holds the ``func`` mode of the
present build.

.. list-table::
   :header-rows: 1

   * - corner
     - group
     - flat setup (ps)
     - model setup (ps)
     - flat hold (ps)
     - model hold (ps)
   * - SS
     - dispatch in
     - +21.3
     - +45.9
     - +34.0
     - +65.9
   * - SS
     - register-file address out
     - +20.4
     - +47.8
     - +180.4
     - +200.5
   * - SS
     - register-file data in
     - +85.7
     - +110.6
     - +85.1
     - +117.2
   * - SS
     - result buses out
     - +21.4
     - +48.7
     - +101.5
     - +121.5
   * - SS
     - load results in
     - +26.5
     - +49.9
     - +13.0
     - +45.8
   * - SS
     - completion and redirect out
     - +41.7
     - +43.2
     - +44.7
     - +51.5
   * - FF
     - dispatch in
     - +229.7
     - +244.6
     - +11.2
     - +30.7
   * - FF
     - register-file address out
     - +194.1
     - +210.8
     - +108.2
     - +120.4
   * - FF
     - register-file data in
     - +339.8
     - +354.7
     - +28.8
     - +50.1
   * - FF
     - result buses out
     - +256.4
     - +272.7
     - +62.3
     - +74.7
   * - FF
     - load results in
     - +245.2
     - +258.6
     - +12.1
     - +32.2
   * - FF
     - completion and redirect out
     - +183.7
     - +195.8
     - +14.6
     - +22.2

The model reads better than the flat timing by 2 to 27 ps in setup and 7 to 33 ps in hold at SS, and by 12 to 17 ps
in setup and 8 to 21 ps in hold at FF, and integration should expect that much. The scan ports in the shift mode
agree as closely, but for the hold of ``scan_out``, which the model reads 20 ps worse at SS. The cause is the
on-chip variation of the cluster's own clock tree. The flat timing derates the tree to each register and to the
reference register that the budgets count from, less the part of the two paths that they share, while the model
holds the nominal tree inside its arcs. The largest differences, on the hold of the input groups, come near 10% of
the mean insertion delay (32.8 ps against 40.5 ps at SS). Integration should keep that much margin on the cluster's
port paths where the flat figures are small, as for dispatch, the register-file address and the result buses at SS
(about 20 ps).

Clock and reset
---------------

``core_clk`` enters at the centre of the south edge. The port budgets assume that the cluster's registers switch
together with those of rename, the register file and the load-store unit, so the chip's tree must deliver
``core_clk`` to the cluster's pin early by the mean insertion delay in ``ieu_insertion.txt``. On the present build
it is 404.7 ps at SS, 304.2 ps at TT and 247.3 ps at FF. The model's clock tree paths give the spread over all
registers, lanes included (368 to 424 ps at SS for a sharp rising edge). With an ideal clock the layout tool places
the model's pin early by those paths of its own accord, which is not the mean. In the shift mode the scan shift
clock arrives on the same pin (Clocking in :doc:`specification`).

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

``make reports`` times each level in both modes at SS and FF, one session each, on the routed DEF with the
extraction that has the cuts' resistance, the top with the lanes as their views of the same corner. Each report in
``build/reports/`` holds the worst paths of each path group, the slew, capacitance and fanout violators and the worst
five of each, and the clock latency at the registers with the skew, a lane's own tree included. The first lines
give the SHA-256 of the DEF's ``SPECIALNETS`` section, as ``sed -n '/^SPECIALNETS/,/^END SPECIALNETS/p' | sha256sum``
gives it, so that a record shows that the grid timed is the grid of the IR analysis. The kit's cells and the
constraints set no fanout limit, so the fanout rows stay empty. The skew includes the clock gates' checks.
``build/reports/excerpt.txt`` collects five lines of each report.

Status
------

Every view of both levels and every report below was built by the release run 027 from a clean checkout of
commit 2228d3e, and the model agrees with the flat timing within its tolerance in both modes at SS and FF. The reports are not written at TT, and the
static IR drop per rail is the report of ``make check-ir`` (:doc:`ir`).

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
     - +19.5
     - +13.0
     - 0, 0, 0
     - 356.3 to 445.8
   * - ``ieu``
     - ``func``
     - FF
     - +183.7
     - +10.2
     - 0, 0, 0
     - 213.0 to 282.8
   * - ``ieu``
     - ``shift``
     - SS
     - +5,409.5
     - +13.0
     - 0, 0, 0
     - 356.3 to 445.8
   * - ``ieu``
     - ``shift``
     - FF
     - +5,618.7
     - +10.2
     - 0, 0, 0
     - 213.0 to 282.8
   * - ``ieu_lane``
     - ``func``
     - SS
     - +25.8
     - +23.1
     - 0, 0, 0
     - 167.4 to 222.4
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
     - FF
     - +5,516.7
     - +6.5
     - 0, 0, 0
     - 93.9 to 129.4

The cluster's latency includes each lane's own tree, taken from the lane's view.
