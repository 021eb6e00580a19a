Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and were given only the requirements
and the plan. They worked concrete cases through it, recomputed its budgets and reported only faults that they could
show with a failing case. Findings R1 to R9 come from that review, S1 to S3 from a second reading of the plan, C1 to
C7 from a reading of the signed-off builds of run 024, their flows and records, and H1 to H4 from a reading of
release 1.0's hand-off views, clock figures and IR analysis as chip integration would use them. G1 to G5 come from
a review of the 1.0 GHz speed grade that read only the requirements, the plan and the proposed limits of that grade,
and V1 to V7 from a review of the RTL changes made for it, which read only the requirements, the specification and
the changes.
Every fix is now part of the plan and of :doc:`interface` or :doc:`floorplan`.

Each finding is covered by a run of the testbench (named by its run name), by the floorplan check, or by a placement
or global-route record in ``runs/``. The status column says whether that run passes on the RTL and layout of the
commit named in the README, or is still open.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 29 16 8

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
     - status
   * - R1
     - A producer selected in S shows its tag on ``cmp_wake_`` in S+2. Rename does not mark a consumer dispatched in
       S+2 ready, and the slot register, the lane input register and the queue only see tags of later cycles, so the
       consumer never wakes and the ROB hangs. A load announced one cycle before its consumer's dispatch is lost in
       the same way.
     - high
     - The op on the dispatch port is compared with the ``cmp_wake_`` tags of the same cycle and a hit sets its
       ready bit (Wakeup in :doc:`interface`). Since the 1.0 GHz grade the compare is made in the next cycle, from
       the slot register against a registered copy of those tags (V6).
     - ``wakeup_window``: consumers dispatched from 2 cycles before to 3 cycles after their producer's ``cmp_wake_``
       cycle, for own, partner, other-lane and load producers, with a no-progress watchdog
     - passes
   * - R2
     - ``core_rst_n`` rises for cycle R while the base and lane copies are still asserted in R and R+1, so an op sent
       in R is cleared and its credit and ROB entry are lost. After a one-cycle reset the lanes return credits on top
       of rename's fresh ``IQ_DEPTH``, and valid outputs stay high for two reset cycles.
     - high
     - Reset lasts at least four cycles, is released stage by stage along the dispatch path and clears the owed
       credits, and valid outputs are low from the third reset cycle (Reset in :doc:`interface`).
     - ``reset``: reset alone in mid-traffic, a dispatch on every slot in the first cycle after reset, a
       minimum-length reset, credits back at ``IQ_DEPTH`` when idle
     - passes
   * - R3
     - A flush kills ops in the slot register and the lane input register, where no queue entry is freed, so no
       credit returns. Under full traffic each flush costs a lane one credit. After about 16 flushes the lane can no
       longer issue every cycle, and after 20 it hangs.
     - high
     - Every killed op that has not yet freed a queue entry returns its credit, wherever it was killed (Flush in
       :doc:`interface`).
     - ``flush``: sustained traffic with at least 40 flushes, credits back at ``IQ_DEPTH`` when idle, throughput back
       at 8 per cycle
     - passes
   * - R4
     - A redirect for ROB 40 is sent, then one for ROB 20. The flush at 40 clears the redirect record, so branch 30,
       which lies on branch 20's wrong path, sends a redirect after the correct one.
     - high
     - A flush empties the record only if the record is at the flush index or killed by it (Redirect in
       :doc:`interface`).
     - ``redirect``: mispredicting branches 20, 30 and 40 resolving in the order 40, 20, 30 with the flush at 40
       between
     - passes
   * - R5
     - With a throttle by phase and T = 3, a ready op dispatched to an idle lane in cycle 8k-3 is selected in 8k+3,
       six cycles later, beyond the five-cycle limit.
     - high
     - The throttle is a rate over any 8 consecutive cycles, so an idle lane selects at once (Select in
       :doc:`interface`).
     - ``throttle``: every T from 0 to 7, isolated ops within the five-cycle limit, at most 8-T selects in every
       8-cycle window
     - passes
   * - R6
     - A flush at index r arrives in cycle F while the load-store unit announces a younger load with tag t. The
       announcement carries no ROB index and is kept, ``cmp_wake_`` shows t after rename has reused it, and a new
       consumer reads the stale load value. Dropping every announcement near a flush instead deadlocks the consumer
       of an older load.
     - high
     - ``ld_wake_`` carries the load's ROB index, announcements are killed by age like lane tags and the data of a
       killed announcement is ignored (Flush in :doc:`interface`).
     - ``flush``: a flush in the same cycle as a younger and an older announcement, and in each of the four cycles
       before the younger load's data
     - passes
   * - R7
     - A configuration packet clears lane 3 in cycle E, and rename sends op P to lane 3 in the same cycle. Lane 3 is
       empty, its clock stops before P reaches it, and P and its credit are lost. A stopped lane also misses a reset
       and keeps its owed credits.
     - high
     - A lane's clock runs while an op for it is in the slot register or its input register, and while reset is
       asserted (Configuration in :doc:`interface`).
     - ``config``: a lane disabled in the same cycle as a dispatch to it, and reset while a lane is disabled, then
       re-enabled, with its credits checked
     - passes
   * - R8
     - One lane abstract placed in the same vertical orientation in both rows puts the same pin of an upper and a
       lower lane 108 um apart, so vertical partners cannot meet, and the 292 vertical partner wires per spine were
       not counted in the spine width.
     - medium
     - Partner pins sit with the result pins at the lane's south end and the vertical partner wires are counted in
       the spine width (:doc:`floorplan`). If the spine is over-full at the first placement, the lower row is mirrored
       about the horizontal axis.
     - placement record in ``runs/`` with the vertical partner path at SS, global-route record with the spine's
       congestion map
     - spine wiring counted and routed clean (runs 006, 018); the vertical partner path times at +438.4 ps setup at
       SS on the routed cluster (run 024, flat timing), its first placed figure was not recorded
   * - R9
     - The lanes block the east edge beside L5 and L7 from M1 to M6, so the 182 load pins must enter where the base
       and the row channel meet that edge (about 35 um, about 1,270 tracks on M4 and M6).
     - low
     - The load pins are placed there by query (:doc:`floorplan`).
     - top floorplan check: each port group on its edge, load pins beside the base or the row channel only
     - passes
   * - S1
     - A flush had no stated first or last cycle, so a killed load could wake the consumer of a reused tag. For
       example, a flush at index 40 in cycle F lets rename reuse tag 7 in F+1, and a killed load 45 with tag 7 is
       then announced in F+2.
     - medium
     - The Flush section of :doc:`interface` states from which cycle each output is free of killed ops and which
       announcements are dropped.
     - ``flush``
     - passes
   * - S2
     - A flush of a full ROB at the index just before its oldest op misses the youngest op, because the 9-bit age
       compare is ambiguous at distance 256.
     - high
     - The kill range of a flush includes distance 256 (Age of ROB indices in :doc:`interface`).
     - ``flush``: the full-ROB case with 256 ops in flight
     - passes
   * - S3
     - The last-arrival record that the requirements ask for had no reader, so synthesis would remove it and no test
       could check it.
     - medium
     - ``cmp_last`` carries it on the completion port, with ties and sources ready at dispatch defined (Pipeline in
       :doc:`interface`).
     - ``chains``, ``random``
     - passes
   * - C1
     - The cluster's IR check loaded 86.2 mW while the sign-off's power of the same workload at TT was 107.9 mW, so
       its 1.25 times the workload was close to 1.0 times the sign-off's figure.
     - high
     - The top's power session read the lane's timing view, whose output arcs left every pin behind a lane output
       without activity; it now reads the lane as pins and capacitance. Registers that the workload never writes
       stayed unknown in the lane; the workload runs from three drawn start states.
     - ``check-ir``: each instance's load against the sign-off's power of the same instance
     - passes
   * - C2
     - The cluster's drop was the sum of the top with each lane as one load node and one lane with ideal feeds. A
       lane whose busiest cells lie under the feeds farthest from any bump is seen by neither, so the sum is no
       upper bound.
     - high
     - The cluster is analysed flat, the eight lanes' cells and supply wiring merged into the top, fed only at the
       bump landings. The two-level analysis stays as the check of each level's share.
     - ``check-ir``
     - passes
   * - C3
     - The lane's timing views came from the router's extraction, without resistance in the cuts. On such wires a
       top path read +25.1 ps and missed sign-off by 1.0 ps (run 022).
     - medium
     - The views are written from the extraction with the cuts' resistance, one corner a session.
     - ``compare-lane-views`` (run 025): view and netlist within 0.4 ps on every port group but ``cfg_*`` and
       ``flush_*`` inputs (7.4 and 4.5 ps)
     - passes
   * - C4
     - The ECO routed every net again in each round, since patched routes left the port nets open, and kept the
       best round: +12.6 ps in round 1 and -0.2 to -4.4 ps in rounds 2 to 4 (run 024).
     - high
     - The port nets are routed again with the changed nets in each round, and markers that stay are cleared by
       routing the nets they name again. A full reroute is left for markers that five calls do not clear.
     - run 026
     - passes (one incremental round met both targets; a forced second round moved setup by 0.3 ps)
   * - C5
     - The lanes' registers switched 41 ps before the top's at SS, and some of the top's gated registers 120 ps
       after the mean. Hold repair padded the paths from the lanes, late ones among them (four ``HB3`` cells, 245 ps,
       on a ``res_data`` path that missed setup by 86.9 ps, run 025).
     - high
     - Delay stages at the lane taps bring the lanes to 15 ps before the top's registers, and the tree builder
       copies clock gates near their registers.
     - ``report-top-clock``, run 026
     - passes (lanes 7.5 ps after the top at SS, top registers within 35 ps)
   * - C6
     - A lane clock gate held open and the queue's credit term of the lane's busy signal held at 1 survive every
       mutant draw, because they change only power.
     - low
     - A check of the lane clock rule of the interface (Configuration) on each lane's gate. The sign-off's
       testbench may not reach inside the design, so it runs outside the sign-off.
     - ``check-lane-clock`` and its twin, which catches both
     - passes outside the sign-off; both stay alive in its draws
   * - C7
     - The top's utilization was quoted as 71.0%, which counts the lanes' outlines as cell area.
     - low
     - The floorplan check reports the cell density of the top's own rows, with the lanes' outlines taken out.
     - ``check-top-routed``
     - passes
   * - H1
     - The cluster's model of release 1.0 read every input group 20 to 33 ps better in hold and 23 to 27 ps better in
       setup than the flat timing at SS, so a neighbour's path that it passed by 20 ps could fail on the layout. Its
       compare accepted 45.5 ps either way, and TT was not compared.
     - high
     - Each arc is moved per port to the flat timing plus 0.5 ps. The compare is one-sided (at most 1 ps better) at
       SS, TT and FF, and the written models are its failing twin. The integration notes state the derates,
       uncertainty and clock latency with which the model is timed.
     - ``views-compare``, ``views-compare-bad``, runs 028 and 031
     - passes
   * - H2
     - The lane's views, which the top is signed off with, read ``cfg_*`` and ``flush_*`` 7.4 and 4.5 ps better than
       the lane's netlist at SS.
     - medium
     - The lane's views are moved per port to the lane's netlist in the same way, at SS, TT and FF. The top's ECO and
       sign-off use the moved views, and the top was re-closed by its ECO stage on the same layout.
     - ``compare-lane-views``, ``compare-lane-views-bad``, runs 028 and 031
     - passes
   * - H3
     - The README's clock skew of 34.6 ps at SS counts only the top's own registers, while the cluster's registers
       spread from 356.3 to 445.8 ps in ``make reports``.
     - low
     - ``make cluster-clock`` times the flat cluster and gives the arrival at all 32,394 registers at SS, TT and FF,
       split into top, lanes and path classes. The README and integration notes give these figures and name the
       sign-off's figure as one level's.
     - ``cluster-clock``, ``cluster-clock-bad``, runs 029 and 031
     - passes
   * - H4
     - The flat IR analysis loaded every lane with lane 0's per-instance power, and 5.4% of the top's pins took a
       propagated activity rather than a recorded one, so a busier lane or an unrecorded net could load the grid
       more than the analysis did.
     - medium
     - All eight lanes are recorded and each is loaded with its own power; bus bits are recorded one by one, and the
       few pins left unrecorded are loaded at the clock's rate, which no net of the run can pass. A dump without a
       lane must stop the check.
     - ``check-ir``, ``check-ir-bad``, runs 030 and 031
     - passes
   * - G1
     - The first limits of the faster grade scaled every port budget with the period (register-file data in at
       401 ps). The specification gives the register file's data at 445 ps at SS, and nothing makes it faster in
       the faster grade, so a path with 40 ps to spare under the scaled budget misses the real interface by 4 ps.
     - high
     - The 1.0 GHz limits keep the specification's input and output delays in ps, so every port path loses the full
       111 ps. Port paths are mended by moving logic and registers, since the clock at port registers may move by
       30 ps at most.
     - run 032 (release 1.1 timed at 1.0 GHz by path class), sign-off of ``ieu_1ghz``, ``check-flat-timing`` at
       1.0 GHz
     - passes
   * - G2
     - The lane's own drop of 0.54% at 900 MHz becomes 0.60% at the 1.0 GHz workload, on a share of 0.6% with
       nothing left for the power that closure adds.
     - high
     - The faster grade splits the 2.4% at workload power as 0.7% in the lane and 1.7% above it; the flat limit of 3%
       at 1.25 times stays.
     - ``ir`` of ``ieu_lane_1ghz`` and ``ieu_1ghz``, ``check-ir`` at the 1.0 GHz workload with those shares
     - passes
   * - G3
     - The power check runs the workload at the configuration's period within 1%, while the testbench was to be
       locked at 1.111 ns.
     - checked, no fault
     - The testbench reads its period from ``+period_ns``, which the sign-off adds from the design file, so the
       1.0 GHz design files give 1.000 ns to every run and to the power workload.
     - ``power`` of ``ieu_1ghz`` and ``ieu_lane_1ghz``, whose reports give the workload's period (run 032)
     - passes
   * - G4
     - The top's levels check takes any passing lane run on the same GDS and RTL, and its IR counts each lane at
       that run's power, so ``ieu_1ghz`` could read the 900 MHz lane run and count 900 MHz lane power (top drop
       about 1.18% instead of 1.30%).
     - medium
     - Each top configuration names its own grade's lane report in its lane macro and states that grade's lane
       power.
     - the ``levels`` and ``power`` items of the ``ieu_1ghz`` sign-off report
     - passes
   * - G5
     - The plan quoted the lane's worst as +25.8 ps and the top's as the flat +20.6 ps; sign-off gave +37.4 ps and
       +20.7 ps.
     - low
     - Figures corrected: lane near -74 ps, top near -90 ps at 1.0 GHz before any fix.
     - run 032: lane -73.6 ps, top -90.3 ps, flat -90.4 ps
     - passes
   * - V1
     - None found. The cluster's ports were compared cycle by cycle before and after the changes (the kill of
       ``cmp_wake_`` tags and of completion events moved behind their registers, the port compare made in the slot
       stage, flush copies masked with a registered reset, slot valid and configuration load with their reset after
       the register, two flush copies in each repeater, the ROB compares rewritten).
     - checked, no fault
     - none needed
     - the locked testbench's twelve runs on the new RTL; the reviewer's co-simulation of both RTL versions over
       1.8 million random cycles with 7,100 resets and 90,000 flushes, and four-state runs, outside the project
     - passes
   * - V2
     - The flush-kill and age functions were rewritten as compares of the low bits. A wrong borrow would kill an
       older op or spare a younger one in the cycle after a flush; a mutant of the sign-off that drops the borrow
       survives the testbench.
     - medium
     - The functions are held to the specification's definitions by subtraction over all 262,144 pairs.
     - ``make check-rob-compare``, with ``check-rob-compare-bad`` failing on the dropped borrow
     - passes
   * - V3
     - The specification gave the top's flop count and chain length of release 1.1, 2,834 flops in chains of 236
       or 237; the changes add flops.
     - low
     - Figures updated from the build.
     - ``check-scan-shift`` through every chain of the routed top
     - passes
   * - V4
     - "Both copies hold the same values" came to refer to the two flush copies of a repeater instead of the two
       repeaters.
     - low
     - Sentence corrected.
     - none (text)
     - passes
   * - V5
     - The configuration packet stage also applies its reset after the register, which the specification did not
       say.
     - low
     - Said under Dispatch pipeline and Reset.
     - none (text)
     - passes
   * - V6
     - None found in the port compare made in C0+1 and the completion kill made at the registers' output. A flush in
       C0-1 that kills a producer's tag still keeps its consumer from waking, because the registered copy holds the
       masked valid bits of C0.
     - checked, no fault
     - none needed
     - the locked testbench on the new RTL; the reviewer's formal proof of the dispatch module against its frozen
       version and co-simulation of 2.8 million cycles, outside the project
     - passes
   * - V7
     - The registered copy of the repeater outputs in each dispatch copy, 90 flops, is clocked in every cycle,
       while every other register group on this path is clock-gated.
     - low
     - Not changed for release 2.0. Gated since as finding R5 of the release 2.0 review below asks.
     - ``make check-lone-dispatch`` (see R5 below)
     - passes
   * - V8
     - With only the ``cmp_wake_`` kill moved, the compare lands on a register-to-port path that already missed
       1.0 GHz by 44.2 ps with no logic, while the port side keeps the hold cells and the broadcast that made most
       of its delay; the worst slack of the top gains under 4 ps.
     - medium
     - The ``cmp_wake_``, redirect and completion registers are held at the north end of their spine under their
       pins, and hold padding for port paths is kept off the ports' nets. The other port classes were mended by the
       further changes of V1 and V6.
     - the ``cmp_wake_`` output classes and the port classes in run 034 and in the sign-off of ``ieu_1ghz``
     - passes
   * - V9
     - The specification said the compare took the whole cycle, where the compare was 75 ps of a path that took it,
       and gave the 360 ps of the faster grade without naming the grade.
     - low
     - Reworded with the grade named.
     - none (text)
     - passes


Release 2.0 review and power recovery
-------------------------------------

A reading of release 2.0 as chip integration would take it found R1 to R6, numbered within this section. A review of
the plan for the power recovery of release 2.1, which read only the requirements and that plan, found P1 to P5.
The RTL change that R5 asks for had one review of its own, which read only the requirements, the specification and
the change (F1 to F3). W1 to W4 were found in the work on the cluster's layout (run 039), by reading its paths and
the sign-off's and own checks' reports. W5 and W6 were found by a reading of the RTL and constraints of commit
198bb1c against the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 29 16 8

   * - id
     - finding
     - severity
     - fix
     - covering test or run
     - status
   * - R1
     - The top configurations state 10.0 and 11.1 mW for each lane, while the flat analysis's ``u_lane5`` draws
       10.017 and 11.130 mW (run 035), and nothing fails.
     - medium
     - The IR check fails where any lane of the flat analysis draws more than the configuration states, and where
       the flat total at 1.0 times the workload passes the top's sign-off figure. Each configuration states the
       busiest flat lane of its grade, rounded up.
     - ``make check-ir`` at both grades; ``check-ir-bad`` with a statement of 5 mW (seen failing)
     - passes: seen failing on release 2.0 (``u_lane4`` and ``u_lane5`` over 10.0 mW, run 036) and on the twin; in run 043 the busiest flat lane draws 8.990 and 9.989 mW against the 9.3 and 10.4 mW stated, and the twin stated at 5 mW fails
   * - R2
     - The lanes' registers switch 30 to 37 ps after the top's, though the top's tree aims for the lanes 15 ps
       ahead, and the cause was not traced.
     - medium
     - Traced (run 036): the route stage balances on global routes, whose estimate reads the top's registers 60 to
       85 ps and the lane pins 20 ps later than the extracted wires, while the lane's own part from its view
       matches the flat timing within 1 ps. The aim is the lanes 15 ps after the top at SS, where the worst
       top-to-lane and lane-to-top setup paths at 1.0 GHz keep about equal slack and the top-to-lane hold at FF
       loses least (P5, run 039). The route stage keeps the lanes at or before the aim on the global routes, and
       the ECO stage times the offset on the flat cluster, as the cluster clock figures do, before its first round
       and after each round's routing, and adds the stages still due in the next round. The cluster clock figures
       report the offset against the aim and fail outside 12 ps.
     - ``make cluster-clock`` and its twin against the old aim (seen failing); ``make trace-lane-clock``
     - passes on the top of run 043 (lanes 17.2 ps after the top at SS; the ECO added one stage in round 2, after round 1's routing of every net had left them 0.1 ps before); the twin against release 2.0's aim fails
   * - R3
     - The lane's own 1.0 GHz report shows -3.3 ps at SS from a queue entry to ``scan_out[4]`` against its 820 ps
       budget, while the README says the reports passed. The lane's ``func`` constraints time the scan paths that
       the top's disable with case analysis on ``scan_en``.
     - medium
     - Both levels hold ``scan_en`` low in ``func`` and leave it free in ``shift``, which times its paths to every
       SE pin and clock gate test enable (W6). The chain-end path to ``scan_out`` does not pass ``scan_en``,
       so its budget is derived again from the top's measured share (:doc:`budgets`): 780 ps at 1.0 GHz. The README
       gives each level's worst report figure at each grade.
     - ``make reports`` at SS, TT and FF, both grades
     - passes for the budget and the constraints (lane sign-off at both grades, run 037); the README gives each report's worst figure
   * - R4
     - Run 035 was cloned at d864dba and fast-forwarded during the run, and the IR check's failing twin had not
       finished when the record and the README were written.
     - low
     - Said plainly in the record of run 035. Release 2.1 is run from one commit with nothing
       changed in the clone, and its record is written after every twin has finished.
     - the release run of 2.1
     - passes: release 2.0's record says it, the twin failed in run 036's rebuild of release 2.0, and release runs 040 of 12cd4d9 and 044 of 09803bf ran from one commit with nothing changed in the clone; each record was written after every twin had finished
   * - R5
     - The 90-flop copy of the repeater outputs in each dispatch copy is not clock-gated (V7), though the
       specification asks for clock gating throughout.
     - low
     - Gated by the OR of the load bits of every slot of that dispatch copy, in the dispatch cycle. A check beside
       the locked testbench drives a lone op on each slot after idle cycles, with its source announced so that the
       announcement reaches the top's comparators only in the dispatch cycle, and wants its completion and its
       result. A co-simulation of the cluster's RTL against release 2.0's compares every output port in every cycle.
     - ``make check-lone-dispatch`` and ``make check-release-compare``, each seen failing on a gate enabled by slot
       0 alone; the locked testbench, coverage and mutants of the sign-off on the new RTL
     - passes
   * - R6
     - At 1.0 GHz the top's ECO always runs its four rounds (about 40 minutes).
     - low
     - Found: the rounds aimed at 15 ps of setup on the layout tool's reading, which reads output ports about 55 ps
       stricter than the sign-off, and each round's reroute of the 3,000 port nets moves the port paths by up to
       25 ps, which undid the round's Vt swap (run 036: -18.6 ps after the swap, -45.6 ps after the reroute). A
       round now ends the stage when its swap meets every target without a reroute, and the stage stops when a
       round gains under 1 ps on the best one; it says why it stops (:doc:`floorplan`, Routing).
     - the ECO log of the release run (``eco: stop:``)
     - passes: the ECO of run 043 stopped in round 2, which met every target after its repair
   * - P1
     - Release 2.0's power scales with the clock, so leakage at TT is near zero and Vt swaps save nothing; at the
       workload every slot loads in nearly every cycle, so a dispatch-side gate saves little; the rise is in the
       lanes.
     - high
     - The means aim at the lane's cells and clock tree and at the top's repair, after the breakdown of run 036.
       No Vt swap is counted as a saving.
     - run 036 (breakdown before any layout change), runs 037 and 038
     - passes: 106.31 mW against 107.6 mW at 900 MHz (run 043)
   * - P2
     - The target and its baseline were measured on different bases, and lane pins' nets may be counted twice.
     - medium
     - The figure is the top's sign-off power with a stated lane power that bounds every lane of the flat
       analysis; the flat total at 1.0 times the workload is reported beside it. Where boundary nets are counted is
       stated in :doc:`integration`.
     - ``make check-ir`` at both grades; both top sign-offs
     - passes in run 043: the configurations state 9.3 and 10.4 mW, the busiest flat lanes draw 8.990 and 9.989 mW, and the flat totals (103.77 and 115.30 mW) stay under the top's figures (106.31 and 118.66 mW)
   * - P3
     - 5% under 125.7 mW (119.4 mW) is tighter than 107.6 mW scaled by the clock.
     - low
     - The 1.0 GHz target is 119.6 mW.
     - ``ieu_1ghz`` power figure
     - passes: 118.66 mW against 119.6 mW (run 043)
   * - P4
     - A gate on the copy enabled by one slot's load would lose a lone dispatch on another slot; the locked
       sustained run cannot tell the enables apart.
     - medium
     - As R5.
     - as R5
     - passes
   * - P5
     - Moving the lanes 52 ps earlier would fail the top-to-lane paths at 1.0 GHz by about 38 ps, and their repair
       costs power.
     - medium
     - The cause is traced first (R2), and the aim is chosen from both directions' slack: the lanes 15 ps after the
       top at SS (run 039).
     - cluster clock figures; flat timing at both grades and FF hold
     - passes for the sign-off and the flat timing at both grades and FF hold (run 043, lanes 17.2 ps after the top)
   * - F1
     - The enable of the new gate is slot 0's gate-enable path plus a four-input OR, and drives 90 flops; its
       clock-gating check at 1.0 GHz must close.
     - low
     - Timed by the sign-off of ``ieu_1ghz`` like every other gate.
     - sign-off of ``ieu_1ghz``
     - passes: the sign-off of ``ieu_1ghz`` in run 039 times the gate's check with every other (36 of 36 slack items)
   * - F2
     - The specification said that valid bits stay on the ungated clock, and the copy's ten valid bits are now
       gated.
     - low
     - The specification (Clocking) states the exception and its reason.
     - none (text)
     - passes
   * - F3
     - At the sustained workload the new gate is enabled in nearly every cycle, so it saves power only at low
       dispatch rates.
     - low
     - None needed; counted as no saving in the power figures (P1).
     - none
     - passes
   * - W1
     - The layout tool takes the output budgets from the early clock at the reference register with the
       reconvergence credit, where the sign-off takes its late clock, so it read every output port 40 to 55 ps
       stricter; the ECO spent its rounds on ports that pass while the paths into the lanes missed (run 039's first
       try: ``rf_raddr_valid[11]`` at -28.5 ps there and +16.3 ps at the sign-off, ``rf_rdata[700]`` to ``u_lane5``
       at -15.8 and -15.5 ps).
     - high
     - The ECO keeps the layout tool's reading on every port, as the flat timing does (W4), and the paths into the
       lanes meet with the lanes' clock timed on the flat cluster (R2) and useful skew (W2) (:doc:`floorplan`,
       Routing). The constraints themselves are unchanged.
     - the ECO log (``eco: stop:``); sign-off slack of both grades
     - passes: the ECO of run 043 met every target on that reading in round 2 (+0.8 ps), and both grades sign off
       (+112.9 and +1.9 ps)
   * - W2
     - An input's budget counts from the late clock at the reference register and its capture from the early clock
       at the end register; where the path is bound by distance, as the reset from the south pin to the east
       repeater is (439 ps of ``BUFx12f`` chain), no sizing mends it (run 038: -23.8 ps at 1.0 GHz).
     - high
     - Useful skew in the ECO: a buffer on the clock pin of a register that still misses after the repair, while
       its paths out and its hold at FF keep the margin. A lifted register that lies beyond the window for port
       registers (5% of the period) is listed in the sign-off configurations as clocked apart for pin timing; on
       the present layout none does (worst port register 29.1 ps from the mean at SS, run 043).
     - sign-off ``slack`` and ``clocks`` at both grades
     - passes (run 043)
   * - W3
     - The registers that the ECO lifts are chosen by the build, while the configurations name those beyond the
       window (none on the present layout): a rebuild that lifts a register past it fails the sign-off's clock
       check until the list is renewed.
     - low
     - Stated here and in the README; the check fails visibly, it does not pass silently.
     - sign-off ``clocks``
     - open: a weakness of the method, not a fault of this layout
   * - W4
     - The project's flat timing runs in the layout tool and keeps its reading of the output budgets (W1). On the
       layout of run 039 it reads -33.7 ps at 1.0 GHz and SS on output ports (``rf_raddr[91]``, ``scan_out[104]``,
       ``rf_raddr_valid[11]`` at -28.3 ps), where the sign-off reads the same ports at +16.3 ps or better. The same
       check read +2.8 ps in release 2.0; run 038 found the lane-to-port paths of this placement through chains of
       ``BUFx3`` where release 2.0 had ``BUFx12f``.
     - high
     - The check is kept as it is. The ECO closes the outputs on the same reading (W1) and, after its last round,
       moves the cells of every output path under 5 ps to SLVT, which keeps every wire.
     - ``make check-flat-timing`` (own checks at both grades)
     - passes (run 043: +2.2 ps at 1.0 GHz and SS, against -30.1 ps on ``res_data[277]`` in run 042); at 900 MHz,
       at FF and in shift too
   * - W5
     - 189 flops that hold the flush index (the eight lane copies, three copies in each dispatch copy, two in each
       repeater set and one in the redirect pick) took ``disp_rob[8:0]`` on every edge of ``core_clk``, with no
       clock gate, though they are read only in the cycle after a flush. The redirect pick's redirect registers, the
       configuration packet stage and the lane enables and throttle were clocked in every cycle too, behind hold
       multiplexers.
     - medium
     - Each flush copy's index loads through a gate enabled by the port's flush decode (``cmp_kill_rob_q`` by its
       registered flush), the redirect registers through one enabled by any mispredict event, the packet stage
       through one enabled by the packet decode and the lane enables and throttle through one enabled by the
       configuration load or reset (Clocking in :doc:`specification`). The queue entries' ready, late and last bits
       stay on the ungated clock as status bits that wakeup updates in any cycle.
     - ``make check-flush-clock`` (seen failing on the RTL of 198bb1c in every run, and on its twin); the locked
       testbench, ``make check-release-compare`` against release 2.0's RTL, coverage, mutants and equivalence of
       the sign-off on the new RTL
     - passes
   * - W6
     - Both levels held ``scan_en`` by case analysis in both modes, low in ``func`` and high in ``shift``, so no
       path from the enable's port to an SE pin or a clock gate's test enable was timed at either level.
     - medium
     - ``scan_en`` is free in ``shift`` at both levels, which times its paths against that mode's 40% budget, setup
       at SS and hold at SS and FF, beside the chains (:doc:`floorplan`, Placement). ``func`` still holds it low.
     - the sign-off's ``shift`` mode at both levels and grades; ``make check-flat-timing`` in ``shift`` with its
       twin ``check-scan-enable-bad`` (the enable held high again, seen failing)
     - passes
