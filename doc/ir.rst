Static IR drop
==============

The lanes and the top share one grid definition, described in the floorplan chapter. The cluster is fed only at its
bump landings, and the specification allows a static drop of 3% per rail at 1.25 times the power of the peak
workload. The drop is judged at the typical corner (TT, 0.7 V), because that is where the sign-off command takes
power and judges the drop of each level, and the specification names no other corner for this limit. The limit is
therefore 21 mV on VDD and on VSS.

The limit is shared between the levels, since their drops add. The floorplan gives 0.6% to the inside of a lane and
1.8% to the path from the bumps to the lane pins and the top's cells, at workload power, which is 0.75% and 2.25% at
1.25 times.

The 1.0 GHz grade draws about 11% more at its workload, since dynamic power grows with the clock, and is the binding
grade for the grid. Its shares are 0.7% in the lane and 1.7% above it at its own workload power, within the same 3%
at 1.25 times. ``make check-ir`` runs the analysis below once for each grade: the workload at the grade's period,
power with the grade's constraints, the comparison with the grade's own sign-off runs, and the levels held to the
grade's shares.

Load
----

Power comes from the testbench's sustained run (``+test=workload``) on the top netlist and eight copies of the lane
netlist, in the simulator with the kit's cell models. Each run must end in ``BENCH PASS``. The nets of the top and of
all eight lanes are recorded and read onto the cell pins they reach, and each instance's power is computed at TT with
the level's extracted parasitics and its clocks propagated through the tree. Each lane is loaded with the power of its
own activity, since each lane issues its own operands.

The dump names a bus (``rf_rdata``) as one variable. Every bit of a bus that reaches a cell pin is written out again
as a variable of its own, so the cells on the ports' nets are recorded like all others. A pin that the dump still
does not name is loaded at the clock's rate, two transitions a period with a duty of 0.5. No net of the run can toggle
faster, because registers change only at the rising edge of ``core_clk``, the testbench drives only at the falling
edge and the netlists are simulated without delays. The check fails when a recorded pin toggles faster than this.
Only outputs left open stay unrecorded (sum or carry outputs of full adders), and the pins of the top's clock tree
take their activity from the clock.

The lane's power session reads the eight lanes one after the other. A scope that the dump lacks would leave the
previous lane's activity in place, so the activity of every pin is cleared before each lane is read, and a lane with
less than 90% of its pins recorded fails the check.

Registers that the workload never writes keep their start state for the whole run. Started unknown, they hide the
toggling of every gate behind them, so the simulator draws a start value for each register. The workload runs three
times, with draws 1, 2 and 3, and each instance is loaded with the most power it takes in any of the three runs.

The top's power session reads the lane as its pins and their capacitance only. The lane's timing view gives its
outputs clock-to-output arcs without a register behind them, and with that view loaded the power engine gave no
activity to any pin that a lane output reaches, whatever the workload had recorded there.

The load is compared, instance by instance, with the sign-off command's power run of the same layouts and workload.
The lane's sign-off run takes its activity at lane 0, so lane 0's load is compared with it instance by instance and
the other lanes are compared with it as totals. The check fails when an instance's workload power falls more than 1 uW below the sign-off's, or when the shortfalls of
a level add up to more than 0.5% of its power. The remaining shortfalls come from the start state of registers that
the workload never writes, which the sign-off's simulator draws differently, so that some gates stand still in one
run and toggle in the other. At 1 uW an instance draws about 1.4 uA, which moves no node of the grid measurably.

.. list-table:: Workload power at TT, before and after the corrections
   :header-rows: 1

   * - level
     - former check
     - lane as pins, clocks propagated
     - register start drawn once
     - most of three draws
     - sign-off's power run
   * - top cells
     - 24.52 mW
     - 34.66 mW
     - 34.98 mW
     - 35.08 mW
     - 34.74 mW
   * - one lane
     - 7.71 mW
     - 7.69 mW
     - 8.97 mW
     - 9.02 mW
     - 8.93 mW
   * - cluster
     - 86.2 mW
     - 96.2 mW
     - 106.7 mW
     - 107.2 mW
     - 106.2 mW

The last load is 1.0% above the sign-off's figure at the top and 0.9% above it in the lane. The sign-off's cluster
column adds the top's cells and eight times the lane's own run. The top's own sign-off run counts each lane at the
9.14 mW that its configuration states, and gives 107.86 mW. Of 160,471 top instances 4,900 stay below the sign-off's
power, by 14.6 uW in all (0.04%), and of 51,216 lane instances 1,660, by 6.9 uW (0.08%). None is more than 1 uW
below. The largest gap is 0.71 uW, an OR gate of the top behind a register of the redirect pick that holds its start
value. Propagating the clocks changes the totals by less than 0.2%, but it removes 44 uW of the top's shortfall and
11 uW of the lane's, nearly all on clock-tree cells and flops.

Flat analysis
-------------

The drop of each rail is taken on the cluster flat. A flat layout is written from the top's DEF and the lane's DEF:
the components and the VDD and VSS special wiring of every lane are placed as the top places the lane (lanes 0, 2, 4
and 6 mirrored, FN, the others N), under names prefixed with the lane instance (``u_lane5/...``), beside the top's own
cells and grid. The lane's vias keep their shapes under names of their own, since both levels write generated via
names. Every cell's supply pins join the rail of their name.

The flat layout is fed at the M9 points under each bump landing of the rail, written by the grid stage (270 per
rail, 18 for each of the 15 bumps of a rail), each taken as a 1.6 um square, the width of a landing's bar. Every
instance draws 1.25 times its load, the cells of each lane at that lane's own power, and the OpenROAD grid analysis (``analyze_power_grid`` with ``-vsrc``) solves one
rail at a time.

Wire and via resistance is the platform's RC data, given there in kilohm per um of minimum width and kilohm per cut
and converted to ohm per square and ohm per cut. M8 and M9 are missing there and take M7's 0.40 ohm per square.

The report names, for each rail, the worst powered instance, its drop, the bumps of the rail within 75 um of it, the
load and a drop map (``flat.VDD.png`` and ``flat.VSS.png``). The map shows the largest drop in each square micron,
blue at none and red at the rail's worst, with the landing points in black and the worst instance under a white
cross. The report also gives the SHA-256 of the SPECIALNETS section of the top's and the lane's DEF, so that the
grid analysed can be matched with the grid that timing was signed off on.

Level shares
------------

The shares are checked by two analyses. The top's analysis carries each lane as one load of its own power at its M6
pins, joined to them through 1 mOhm. The lane's own analysis carries the cells of the lane whose pins drop most on
that rail, with that lane's power, fed at the M6 to M7 vias over it (231 per rail), in the lane's own coordinates. It
runs once for each rail, because the two rails' worst lanes can differ. The top's part is the larger of its worst
cell and its worst lane pins, and the lane's part is the worst cell inside that lane.

Joined through one node, a lane's pins drop by about the mean over its feeds, and the lane's own analysis takes its
feeds as ideal. The sum of the two parts is therefore no bound on the flat drop. A lane whose busiest cells lie
under the feeds that are farthest from a bump drops more than the sum says. On the layouts measured so far the sum lay
above the flat figure, by about 1 mV. The check judges the limit on the flat figure and the
shares on the two analyses.

Results
-------

The figures below come from the release run 031, on the routed lane and the routed top that it rebuilt from a clean
checkout of commit 3a309db. The sign-off's power runs are those of the same two layouts. The load table above was
taken earlier on the layouts of run 024, where the check was developed.

On these layouts the check loads the top's cells with 34.84 mW against the sign-off's 34.48 mW, and lane 0 with
9.02 mW against 8.93 mW. Of 158,690 top instances 4,835 stay below the sign-off's power, by 16.6 uW in all (0.05%),
and of 51,216 lane instances 1,790, by 7.2 uW (0.08%). None is more than 1 uW below.

.. list-table:: Workload power of each lane at TT, against the sign-off's lane run (8.93 mW)
   :header-rows: 1

   * - lane
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
     - ``u_lane4``
     - ``u_lane5``
     - ``u_lane6``
     - ``u_lane7``
   * - power (mW)
     - 9.021
     - 9.071
     - 9.057
     - 9.103
     - 9.119
     - 9.124
     - 9.106
     - 9.096
   * - difference
     - +1.0%
     - +1.6%
     - +1.4%
     - +1.9%
     - +2.1%
     - +2.1%
     - +1.9%
     - +1.8%

The busiest lane stays 0.2% below the 9.14 mW that the top's sign-off counts for every lane. The cluster draws
107.54 mW, 1.5% more than the sign-off's top cells and eight times its lane run (105.94 mW).

.. list-table:: Flat drop at 1.25 times the workload power (134.4 mW)
   :header-rows: 1

   * - rail
     - worst drop
     - worst instance
     - bumps within 75 um
     - mean drop
   * - VDD
     - 13.48 mV (1.93%)
     - ``u_lane5/rebuffer2526``
     - 1, the nearest 65.8 um away
     - 3.83 mV
   * - VSS
     - 10.53 mV (1.50%)
     - ``u_lane0/rebuffer1248``
     - 2, the nearest 50.4 um away
     - 3.31 mV

.. list-table:: Level shares at 1.25 times the workload power
   :header-rows: 1

   * - rail
     - worst top cell
     - worst lane pins
     - inside that lane
     - top part
     - lane part
     - sum of parts
   * - VDD
     - 10.26 mV
     - 9.83 mV (``u_lane5``)
     - 4.55 mV
     - 1.47% of 2.25%
     - 0.65% of 0.75%
     - 14.38 mV
   * - VSS
     - 9.58 mV
     - 6.58 mV (``u_lane0``)
     - 4.96 mV
     - 1.37% of 2.25%
     - 0.71% of 0.75%
     - 11.54 mV

Both rails are within the specification's 3%, and each level within its share. The two-level sum lies above the flat
figure by 0.90 mV on VDD and 1.01 mV on VSS on this layout. The worst VDD cell lies in the mirrored east lane, near
the die's east edge, where the last bump column is VSS and the nearest VDD bump is 66 um away. The lane's VSS part
leaves 0.04% of its share. The drop maps of this run are ``runs/031-ir-drop-VDD.png`` and
``runs/031-ir-drop-VSS.png``. Current density is not judged.

Running
-------

``make check-ir`` runs the workload three times, the power of each level, the comparison with the sign-off's power
runs (``build/signoff/ieu-full`` and ``build/signoff/ieu_lane``, so the sign-off runs first), the flat analysis and
the level analyses, and writes the reports to ``build/checks/ir/power/compare.rpt`` and
``build/checks/ir/grid/ir.rpt``. It fails when a rail passes 3%, a level passes its share, or the load falls short
of the sign-off's. The simulator's command with a drawn start state, ``NETLIST_SIMULATOR_RANDOM_START``, comes from
``tools/tools.mk``. The check took 22 minutes here, of which the lane's power sessions took 8 minutes and the flat analysis 8 minutes.

``make check-ir-bad`` passes only when the check fails three times. The load derated to 0.8, as the check's own load once
was, must fall short of the sign-off's power runs by more than 0.5% at each level (it falls short by 19.7% at the top
and 19.4% in the lane). The flat analysis fed at one point a rail, at the die's lower left corner, must then drop past
the limit. The third case is the first workload dump with the scope of ``u_lane5`` renamed: the lane's power session
must stop at ``u_lane5`` with no pin recorded, rather than keep the activity of the lane read before it. The three
take 13 minutes once the load is built.
