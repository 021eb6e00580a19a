# Lysithea-IEU

Lysithea-IEU is the integer execution cluster of one core of a 128-core server processor, built in ASAP7 in two
speed grades from one layout, 900 MHz and 1.0 GHz. Eight identical lanes each hold a private issue queue of 32
entries with tag-broadcast wakeup and oldest-first select, operand staging with direct partner bypass, a 64-bit RV64
ALU with branch resolution and a result bus driver. The top holds the dispatch pipeline, the tag repeaters, the
late-bypass stage and the oldest-mispredict pick. The lane `ieu_lane` is hardened once and placed eight times in the
cluster `ieu`.

![routed cluster](doc/images/ieu.png)

The picture is the routed cluster of commit ab25e0e (drawn by `make pictures` from the build of run 034, which the
release run 035 rebuilds to the same layout): two spines of top logic with four lanes on each, the base along the
south edge, and the power grid up to M9 with the bump landings.

## Present state (run 041, commits fb723aa to 66d4024)

The flush-index copies and the redirect, packet and configuration registers are clocked through gates of their own,
and `scan_en` is free in `shift` at both levels, so its paths to every SE pin and clock gate test enable are timed
(design review W5 and W6). Both levels were laid out again and one `make signoff SIGNOFF_FLAGS=--record` ran in the
working tree (`runs/041-flush-gates-scan-enable.rst`): SIGNOFF PASS for `ieu_lane` (+76.3 ps, 8.76 mW),
`ieu_lane_1ghz` (+25.2 ps, 9.73 mW), `ieu` (+114.7 ps, hold +10.0 ps, 106.48 mW) and `ieu_1ghz` (+3.7 ps, 118.85 mW),
so both power targets of release 2.1 (107.6 and 119.6 mW) are now met and `signoff/pending` is empty. Passed: the
own checks of Vt share (12.21%), scan shift, four-state reset, IR at both grades, flat timing at 900 MHz and in
`shift` (`scan_en` to 32,736 flops and 691 gates, hold +14.4 ps at FF), every failing twin, the views, their
comparisons and the reports, `make check-flush-clock` and `make check-release-compare` (outputs equal to release
2.0's in every cycle). Failed and listed: flat timing at 1.0 GHz and SS, -29.1 ps on `res_data[277]` under the
layout tool's reading of output budgets (W4), and `make cluster-clock`, with the lanes 1.6 ps after the top against
the aim of 15 ps (tolerance 12 ps), where the ECO read 9.6 ps and added no stage; that difference was not traced.
No release run was made of this state. The figures in the tables below are still those of run 040 unless named.
No ECO script or metal patch was made for this layout.

## Release

Release 2.0 (commit ab25e0e, run 035) stays the released version. Release 2.1, the power recovery, had its release
run (run 040) and is not released: its four sign-offs passed with the release bars, but one of the project's own
checks fails and its power target is missed.

Run 040 was one `make signoff SIGNOFF_FLAGS=--release` on a clean clone of commit 12cd4d9 with an empty build folder
and the lock beside it, with nothing changed in the clone while it ran. It rebuilt both levels to GDS and gave
SIGNOFF PASS for `ieu_lane` and `ieu_lane_1ghz` (28 checks each) and for `ieu` and `ieu_1ghz` (31 checks each), with
the release bars, the lock and every recorded figure compared, on one layout. The floorplan check of the routed top,
the hand-off views with their comparison, the lane views' comparison, the cluster's clock figures (lanes 14.2 ps
after the top against an aim of 15 ps) and the reports passed, and every failing twin failed as it must. Of the own
checks, threshold-voltage share, scan shift, four-state reset, flat timing at 900 MHz and the flat IR check at both
grades passed (the stated lane power bounds every flat lane, and the flat totals stay under the top's figures). The
flat timing at 1.0 GHz fails at SS on output ports, -33.7 ps on `rf_raddr[91]`: it runs in the layout tool, which
takes the output budgets from the early clock at the reference register where the sign-off takes the late one, and
the sign-off reads the same ports at +16.3 ps or better (`doc/design_review.rst`, W4). The power target is missed
after three attempts: 109.9 mW at 900 MHz against 107.6 mW and 122.7 mW at 1.0 GHz against 119.6 mW, which stands in
`signoff/pending` (`runs/040-release-2.1.rst`).

Release 2.0 is commit ab25e0e. One `make signoff SIGNOFF_FLAGS=--release` on a clean clone with an empty build
folder and the lock beside it (run 035) rebuilt both levels to GDS and gave SIGNOFF PASS for `ieu_lane` and
`ieu_lane_1ghz` (28 checks each) and for `ieu` and `ieu_1ghz` (31 checks each), with the release bars, the lock and
every recorded figure compared, on one layout. Both grades come from one RTL, one netlist and that layout, closed at
1.0 GHz and signed off at 900 MHz and at 1.0 GHz. The floorplan check of the routed top, the hand-off views with their comparison and three
failing twins, the lane views' comparison with its twin, the cluster's clock figures with their twin and the timing
reports passed in the same run. Its own checks of threshold-voltage share, scan shift, four-state reset and flat timing
at both grades passed, and its flat IR check passed at both grades. The run was not one clean run of one commit:
the clone was made at d864dba and fast-forwarded to ab25e0e while the top's ECO ran (the new commit changed only
recorded figures). The failing twin of the IR check had not finished when the record and this README were written,
and the session ended before it did, so its outcome is unknown (`runs/035-release-2.0.rst`).

Release 2.0 adds the 1.0 GHz grade. Run 032 timed release 1.1 at 1.0 GHz (lane -73.6 ps, top -90.3 ps); runs 033
and 034 closed the lane by its flow on budgets derived for 970 ps, and the top by logic moved between existing
register stages, registers held under their pins, hold padding kept off the ports' nets and a last Vt swap in the
ECO (`doc/design_review.rst`, V1 to V9; `doc/budgets.rst`). Every port keeps its cycle behaviour, and the locked
testbench passes unchanged.

Release 1.1 is commit 3a309db (run 031) and release 1.0 is commit 2228d3e (run 027), both 900 MHz only. Each stays
buildable from its commit.

Release 2.1 recovers power on the same function, grades and outlines. The lane of commit 917b70e weighs the
workload's power in placement and repair, builds its tree without the data paths and runs a recovery stage: 9.053 mW
at 900 MHz and 10.060 mW at 1.0 GHz against 9.763 and 10.848 mW (run 037). The dispatch copies' copy of the
repeater outputs is clock-gated (R5, commit b017344). The cluster on them is closed by a reworked ECO stage (run
039, commit 248b5f2): it reads the output budgets as the sign-off does, lifts the clock of register ends that its
repair leaves, and sets the lanes' delay stages on the extracted wires. `doc/design_review.rst` gives the state of
each finding of the release 2.0 review and of this work.

## Targets and results

The figures are those of release 2.1's release run 040 of commit 12cd4d9, equal to those of run 039 on the same
layout, at the specification's corners: setup at SS (0.63 V, 100 C) with 5% OCV and 30 ps of uncertainty, hold at
FF with 10 ps, power and IR at TT. Release 2.0's are in `runs/035-release-2.0.rst`. Records of every run are in
`runs/`, the table in `runs/runs.csv` and the recorded sign-off figures in `runs/signoff.csv`.

| target | specification | 900 MHz grade | 1.0 GHz grade |
|---|---|---|---|
| period of `core_clk` | 1.111 ns, 1.000 ns | 1.111 ns | 1.000 ns |
| setup, sign-off of each level, both modes, extracted | 0 ps or more | lane +71.3 ps; top +117.6 ps | lane +8.7 ps; top +6.6 ps |
| hold at FF | 0 ps or more | lane +8.0 ps; top +9.0 ps | the same |
| flat timing of the assembled cluster (own check, layout tool's reading of output budgets) | 0 ps or more | SS setup +77.3 ps, hold +16.7 ps; FF hold +8.0 ps | **fails**: SS setup -33.7 ps on output ports (sign-off reads them at +16.3 ps or better), hold +16.7 ps; FF hold +8.0 ps |
| port budgets | the specification's, in ps | met | met, the same figures |
| scan shift, both grades | 100 MHz | top +5,457.9 ps at SS; all 140 chains shift in simulation | the same |
| scan chains | at most 300 flops | lane 16 of 230 or 231, top 12 of 264 or 265 | the same |
| SLVT share of cells | at most 28% | 12.82% of 227,570 cells | the same |
| lane outline | about 2:1 at 54% | 58.75 x 115.56 um die (6,789 um2, goal at most 6,850), 53.5% | the same |
| cluster outline | near square, channels at most 10 um | 315.14 x 272.43 um (1.16:1, 85,855 um2, goal at most 86,700), channels 9.82 and 4.32 um | the same |
| top cell density | | 23.1% of the top's own rows (`check-top-routed`) | the same |
| routing layers | M1 to M7 signal, M8 and M9 power | lane M2 to M6, top M2 to M7 | the same |
| power, workload at TT (release 2.1 target 107.6 and 119.6 mW) | | **109.9 mW**, missed (lane 9.05 mW on its own run, 9.3 mW stated per lane; flat total 109.76 mW) | **122.7 mW**, missed (lane 10.06 mW, 10.4 mW stated; flat total 121.97 mW) |
| static IR, lane's share at workload power | 0.6% (900 MHz), 0.7% (1.0 GHz) | 0.47% | 0.52% |
| static IR, top's share at workload power | 1.8% (900 MHz), 1.7% (1.0 GHz) | 1.13% | 1.26% |
| static IR, assembled cluster, flat, 1.25 times the workload | 3% per rail | VDD 13.01 mV (1.86%) at `u_lane5/rebuffer735`, VSS 10.39 mV (1.48%) at `u_lane0/rebuffer2103`; top share 1.41% of 2.25%, lane 0.62% of 0.75% | VDD 14.46 mV (2.07%), VSS 11.55 mV (1.65%); top share 1.57% of 2.12%, lane 0.69% of 0.88% |
| issues per cycle, sustained workload | 8 | 8.000 | 8.000 |
| dispatch to issue, ready operands, no contention | at most 5 cycles | 3 | 3 |
| clock at the top's registers, SS (sign-off) | | mean 389.0 ps, skew 74.4 ps with the lifted registers; port registers within 41.3 ps of the mean, and `u_repeater_east.valid_q[6]` at 57.5 ps, listed as clocked apart | the same |
| cells | about 210,000 placed | 227,570 (22,549 a lane, 47,178 top) | the same |
| mutants | 85% of all, 70% of control | lane draw 28 of 30, 20 of 20; cluster draw 29 of 30, 18 of 20 | the same RTL |
| line and branch coverage | 90% | 100% and 100% | the same |

### Worst figure of each timing report

`make reports` times each level in the layout tool with the project's extraction, worst setup and hold at SS, TT
and FF, in `func` at each grade (setup, hold, in ps). Release 2.0's figures are those of run 035; the lane's of
commit 917b70e were made by the same script on the lane of run 037, and the rows of run 040 by its release run. The
lanes' 1.0 GHz figure at SS is negative in both, and so is the cluster's in run 040, while their sign-offs pass
(lane +21.8 ps in release 2.0 and +8.7 ps now, cluster +6.6 ps): the report's timer reads output ports stricter than
the sign-off (`tools/README.rst`); the cluster's worst runs from `u_lane5/rf_raddr[11]` to `rf_raddr[91]`. In release 2.0 the worst lane path ran to `scan_out[4]`, whose budget is now
780 ps (design review R3); in the lane of commit 917b70e it runs to `rf_raddr[4]`.

| level, grade | SS | TT | FF |
|---|---|---|---|
| `ieu`, 900 MHz, release 2.0 | +113.5, +21.0 | +196.6, +17.9 | +240.7, +8.4 |
| `ieu`, 1.0 GHz, release 2.0 | +2.5, +21.0 | +85.6, +17.9 | +129.7, +8.4 |
| `ieu_lane`, 900 MHz, release 2.0 | +57.9, +13.9 | +86.3, +12.8 | +107.4, +8.0 |
| `ieu_lane`, 1.0 GHz, release 2.0 | -3.3, +13.9 | +33.2, +12.8 | +51.9, +8.0 |
| `ieu_lane`, 900 MHz, 917b70e | +58.0, +14.6 | +88.7, +13.6 | +106.4, +8.0 |
| `ieu_lane`, 1.0 GHz, 917b70e | -14.8, +14.6 | +36.6, +13.6 | +56.4, +8.0 |
| `ieu`, 900 MHz, run 040 | +76.3, +16.7 | +170.0, +17.2 | +220.0, +8.7 |
| `ieu`, 1.0 GHz, run 040 | -34.7, +16.7 | +59.0, +17.2 | +109.0, +8.7 |
| `ieu_lane`, 900 MHz, run 040 | +58.0, +14.6 | +88.7, +13.6 | +106.4, +8.0 |
| `ieu_lane`, 1.0 GHz, run 040 | -14.8, +14.6 | +36.6, +13.6 | +56.4, +8.0 |

## Status

Closed: the specification and interface, the reference model, the RTL of both levels (frozen at ad2c3dc, changed for
the 1.0 GHz grade at e7f7e17 and for the clock gate of R5 at b017344 without changing any port's behaviour), the
self-checking testbench with twelve runs, constraints of both levels in both modes and both grades, both levels from
synthesis to GDS with the top's ECO stage, a whole sign-off of each level at each grade, the project's own checks at
both grades (release 2.0), the hand-off views with timing models that bound the layout, the cluster-wide clock
figures, the reports at SS, TT and FF, and CI.

Closed since release 2.0: the clock gate on the dispatch copies' copy of the repeater outputs with its lone-dispatch
check and a co-simulation against release 2.0's RTL (`make check-lone-dispatch`, `make check-release-compare`), the
IR check's rule that the stated lane power bounds every flat lane and the flat total stays under the top's figure,
the lanes' clock offset traced with an aim and a check in the cluster clock figures, `scan_en` held alike at both
levels with the lane's `scan_out` budget derived again, the ECO's stopping rule, the power breakdown of release 2.0
(run 036) and the lane's power recovery, signed off at both grades (run 037).

Closed since then: the cluster on the new lane and RTL at both grades (run 039), with the ECO's output budgets read
as the sign-off reads them, useful skew on register ends that the repair leaves, and the lane delay stages set on
the extracted wires against an aim of 15 ps; the four sign-offs recorded on one layout and the release run 040 of
commit 12cd4d9, whose four sign-offs pass with the release bars.

Open since run 041: the cluster clock aim (above). Open: the project's flat timing check fails at 1.0 GHz and SS on output ports in the release run (-33.7 ps, design
review W4), so release 2.1 is not released; release 2.0 stays the released version. The power target of release
2.1 is missed. Findings R1 to R6, P1 to P5 and W1 to W4 have rows in `doc/design_review.rst`, with the state of each.

`signoff/pending` is empty since run 041, which meets both power targets. Before it, the list held the power target of release 2.1, missed (109.9 mW at 900 MHz
against 107.6 mW, 122.7 mW at 1.0 GHz against 119.6 mW, runs 039 and 040). The lanes gave back 5.7 mW; the top's
own cells drew 2.4 mW more than in release 2.0, most of it in repeaters on the long wires around the congested base,
and each lane is stated at its grade's busiest flat lane. The three attempts were the lane's sizing, tree and recovery
stage (run 037), the top ECO's downsizing (run 038, which cost 72 ps and is off) and the clock gate of R5.

Weaknesses found along the way:

- The 1.0 GHz grade closes with little to spare: +6.6 ps in the top's sign-off (run 039; +14.3 ps in release 2.0).
  The layout tool reads output ports 40 to 55 ps stricter than the sign-off, since it takes the early clock at the
  reference register where the sign-off takes the late one (`tools/README.rst`); the ECO now takes the output
  budgets again in its own session so that it reads them as the sign-off does (design review W1), while the flat
  timing keeps the stricter reading. That let the ECO close the paths into the lanes, and it no longer closes the
  output ports on the stricter reading: the flat timing fails at 1.0 GHz (W4). The useful skew of the ECO raised the
  top's clock skew at SS from 21.4 to 74.4 ps.
- The ECO stops when a round's Vt swap meets every target, a round meets them after its repair, or a round gains
  under 1 ps, and says why (run 039: round 2 met every target). Its optional downsizing (`ECO_RECOVER=1`) left the
  top of run 038 at -98.7 ps against -27.0 ps without it, and is off.
- Three reviews of the 1.0 GHz RTL changes and one of the clock gate found no fault. The earlier reviews'
  co-simulations and proofs ran outside the project; `make check-release-compare` now co-simulates the cluster's RTL
  against release 2.0's with random stimulus under the interface's rules (200,000 cycles), which is no proof.
- A mutant that drops the borrow of the flush compare in the redirect pick survives the locked testbench; `make
  check-rob-compare` catches it outside the sign-off (`doc/verification.rst`).
- The timing models are moved port by port to the flat timing (cluster) and to the lane's netlist (lane), so their
  comparisons check the construction and the integration notes' way of timing the model rather than an independent
  derivation. The shifts are taken at the hand-off's drivers and loads (BUFx4, 10 fF). The models are the same for
  both grades.
- Where a top register shares most of its clock path with the reference, the model's early output arc can lie above
  the late one, which kept `scan_out` hold 12.6 ps pessimistic at SS in release 1.1; in release 2.0 every group of the
  model lies within 0.6 ps of the flat timing, and why that case is gone was not traced.
- The lanes' clock offset is set on global routes whose estimate runs 39 to 60 ps off, and corrected in the ECO by
  whole delay stages of about 16 ps on the extracted wires; stages are never taken out, so lanes later than the aim
  by more than 12 ps would fail `make cluster-clock` rather than be mended.
- The ECO lifts the clock of register ends that its repair leaves (nine buffers on eight registers in run 039). The
  configurations name the one register beyond the sign-off's window for port registers; a rebuild that lifts
  another one past it fails the clock check until the list is renewed (design review W3).
- The model writer reads the lane's `cfg_throttle` and `flush_*` inputs better than the netlist for a reason inside
  the writer that was not found; the shifts cover it (`tools/README.rst`).
- The ECO's patched routes route the top's 3,000 port nets again in each round, because the router finds them open
  once any wire is removed (`tools/README.rst`); the cause inside the router was not found.
- The lane's clock-gate mutants survive the sign-off's draws, because its testbench may not reach inside the design.
  `make check-lane-clock` checks the lane clock rule with a probe in each gate and catches both, outside the
  sign-off; the rule is not checked on netlists.
- The IR check compares only lane 0 with the sign-off's power instance by instance (the other lanes as totals). It
  now fails where a flat lane draws more than the stated lane power, as release 2.0's `u_lane5` and `u_lane4` do
  (10.017 and 10.015 mW against 10.0 mW, run 036). Current density is not judged. No failing twin covers the
  level-share rule.
- The top's wires from each lane output to its first cell count in neither the lane's power (beyond the 10 fF that
  its constraints load each output with) nor the top's, since the power engine gives a net's switching to its
  driver and a lane's power is its stated figure (run 036). How much that leaves out was not measured.
- The lane's recovery stage gives back only 0.6% of its cell area; most of the lane's saving comes from weighing the
  workload's power, recorded at lane 0's ports, in placement and repair. The lane's clock gates draw 0.202 mW against
  0.105 mW in release 2.0, which was not traced.
- The record of run 036, measured on release 2.0 rebuilt from its commit, was committed after the clock gate of R5;
  no layout change was made before the measurement.
- The cluster clock's skew figures cover the worst 300 paths of each class in the `func` mode only.
- The locked limits give cells = 48,000 (lane) and 36,000 (top), twice the requirements' estimates of about 24,000
  and 18,000. No check fails on them.

## Use

    make check          # every check of a landing (the test command; .ci/run calls it)
    make signoff        # both levels from a clean checkout to GDS, the sign-off of each at both grades, the own
                        # checks, views and reports; steps that share no build run side by side
    make signoff SIGNOFF_FLAGS=--release    # the same with the sign-off's release bars
    make signoff-lane-1ghz signoff-top-1ghz # the 1.0 GHz sign-offs alone
    make place-lane     # lane: synthesis, floorplan, placement
    make gds-top        # cluster through routing to GDS
    make views          # hand-off views of both levels into build/views
    make reports        # timing reports of both levels at SS, TT and FF into build/reports
    make views-compare  # the cluster's timing model against the flat timing, one-sided
    make cluster-clock  # clock arrival at every register of the flat cluster
    make own-checks     # the project's checks of the assembled cluster at both grades, IR among them
    make check-rob-compare  # the ROB-age functions against their definitions over every pair
    make check-lone-dispatch    # a lone op on each dispatch slot, its source announced only in its dispatch cycle
    make check-release-compare  # the cluster's RTL co-simulated against release 2.0's, every output in every cycle
    make power-breakdown IR_GRADE=ieu   # power by clock network, registers, logic by unit and leakage by Vt
    make trace-lane-clock   # the lanes' clock offset on the routed top, estimated and extracted
    python3 model/generate.py --out tests/cases    # bench vectors from the reference model

Builds go to `build/`. The hand-off views are GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC for both
levels; `doc/integration.rst` lists them with the corner and extraction of each, and what integration must
provide. Nothing built is committed; `runs/` keeps short excerpts of the reports.

The project needs the sign-off command `signoff` (configurations in `signoff/`; only SIGNOFF PASS is signed off),
OpenROAD, KLayout, Verilator and Python 3, and the team's own synthesis, layout, simulation and equivalence tools
described in `tools/README.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification, interface, floorplan, budgets, IR method, integration notes, verification and design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | the reference model and the vector generator |
| `tb/`, `tests/` | the testbench, its vector files, the floorplan checks and the own sign-off checks |
| `constraints/` | SDC by level, grade and mode |
| `flow/` | the layout stages of both levels, the hand-off views and reports |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
