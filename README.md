# Lysithea-IEU

Lysithea-IEU is the integer execution cluster of one core of a 128-core server processor, built in ASAP7 for
900 MHz. Eight identical lanes each hold a private issue queue of 32 entries with tag-broadcast wakeup and
oldest-first select, operand staging with direct partner bypass, a 64-bit RV64 ALU with branch resolution and a
result bus driver. The top holds the dispatch pipeline, the tag repeaters, the late-bypass stage and the
oldest-mispredict pick. The lane `ieu_lane` is hardened once and placed eight times in the cluster `ieu`.

![routed cluster](doc/images/ieu.png)

The picture is the routed cluster of run 026 (flow of commit 3e95e57, drawn by `make pictures`): two spines of top
logic with four lanes on each, the base along the south edge, and the power grid up to M9 with the bump landings.

## Release

Release 1.0 is commit 2228d3e. One `make signoff SIGNOFF_FLAGS=--release` on a clean clone of it, with an empty
build folder, rebuilt both levels to GDS and gave SIGNOFF PASS for `ieu_lane` (28 checks) and `ieu` (31 checks)
with the sign-off's release bars and every recorded figure compared, and all ten own checks, the hand-off views
with their comparison, and the timing reports passed (run 027, 84 minutes). The design is **signed off**. The
commits after 2228d3e change documents, run records and an ECO option that is off by default, so they build the
same layouts.

## Targets and results

The figures below are those of run 027, the release run of commit 2228d3e, whose layouts equal those of run 026 (the column names
the run that made each figure first). Records of every run are in `runs/`, the table in `runs/runs.csv`
and the recorded sign-off figures in `runs/signoff.csv`.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 1.111 ns | lane +37.4 ps; top +21.6 ps (lanes by their views); extracted, both modes | 026 |
| hold at FF, 10 ps uncertainty | 0 ps or more | lane +6.5 ps; top +10.2 ps | 026 |
| flat timing of the assembled cluster | 0 ps or more | func SS setup +20.4 ps, hold +13.0 ps; FF setup +183.7 ps, hold +6.5 ps; shift passes | own checks |
| scan shift | 100 MHz | lane +5,176 ps, top +5,411 ps setup at SS | 026 |
| scan chains | at most 300 flops | lane 16 chains of 230 or 231, top 12 of 236 or 237; all 140 shift in simulation | own checks |
| SLVT share of cells | at most 28% | 12.08% over the routed cluster | own checks |
| lane outline | about 2:1 at 54% | 58.70 x 115.56 um die (6,783 um2, goal at most 6,850), 53.7% | 026 |
| cluster outline | near square, channels at most 10 um | 315.09 x 272.43 um (1.16:1, 85,840 um2, goal at most 86,700), channels 9.82 and 4.37 um | 026 |
| top cell density | | 23.3% of the top's own rows (the sign-off's 71.3% counts the lanes' outlines) | `check-top-routed` |
| routing layers | M1 to M7 signal, M8 and M9 power | lane M2 to M6, top M2 to M7 | 026 |
| static IR drop, assembled cluster, flat | 3% at 1.25 times the workload | VDD 13.50 mV (1.93%) at `u_lane5/rebuffer2526`, VSS 10.52 mV (1.50%) at `u_lane0/rebuffer1248`; 133.7 mW, fed only at the 270 landings of each rail | own checks |
| static IR drop, each level's share | lane 0.6%, top 1.8% at workload power | lane 0.54%; top 1.17% VDD, 1.10% VSS (sign-off); at 1.25 times: top 1.47% / 1.38% (share 2.25%), lane 0.65% / 0.71% (share 0.75%) | 026, own checks |
| issues per cycle, sustained workload | 8 | 8.000 | bench `workload` |
| dispatch to issue, ready operands, no contention | at most 5 cycles | 3 | bench `workload` |
| cells | about 210,000 placed | 223,407 (22,494 a lane, 43,455 top) | own checks |
| power, workload at TT | | 107.6 mW (lanes 8.93 mW each on their own run) | 026 |
| clock latency and skew at SS | | 404.8 ps, 34.6 ps; registers on port paths within 19.0 ps of the mean | 026 |
| mutants | 85% of all, 70% of control | 28 of 30, 20 of 20 (lane draw); 29 of 30, 19 of 20 (cluster draw) | 026 |
| line and branch coverage | 90% | 100% and 100% | 026 |

## Status

Closed: the specification and interface, the reference model, the RTL of both levels (frozen at ad2c3dc), the
self-checking testbench with twelve runs, constraints of both levels in both modes, both levels from synthesis to
GDS with the top's ECO stage, a whole sign-off of each level, the project's own checks, the hand-off views and
reports, and CI.

Nothing stands in `signoff/pending`. Every item of the last closure is landed: the outline goals hold at both
levels, the IR check's load matches the sign-off's power instance by instance, the cluster's IR is analysed flat,
the lane's views come from the extraction with the cuts' resistance, the ECO rounds are incremental, the lanes are
balanced to the top's clock tree, the lane clock rule is checked, and the top's cell density is reported.

Weaknesses found along the way:

- The ECO's patched routes route the top's 3,000 port nets again in each round, because the router finds them open
  once any wire is removed (`tools/README.rst`); the cause inside the router was not found. Every other net keeps
  its wires, and a forced second round moved setup by 0.3 ps and hold by 1.1 ps (run 026).
- The cluster's timing model reads the port paths 2 to 27 ps better in setup and 7 to 33 ps better in hold than the
  flat timing at SS (`make views-compare`), because the model writer leaves the derates out inside the block.
  Integration must keep that margin (`doc/integration.rst`).
- The lane view reads the `cfg_*` and `flush_*` inputs 7.4 and 4.5 ps better than the lane's netlist at SS (run 025).
- The lane's clock-gate mutants survive the sign-off's draws, because its testbench may not reach inside the design.
  `make check-lane-clock` checks the lane clock rule with a probe in each gate and catches both, outside the
  sign-off; the rule is not checked on netlists.
- The flat IR analysis loads every lane with lane 0's per-instance power, and 5.4% of the top's pins get propagated
  rather than recorded activity. Current density is not judged. No failing twin covers the level-share rule.
- The vertical partner path's first placed figure was not recorded (only routed figures: +481.0 ps setup at SS in
  the flat timing).
- The other surviving mutants change only ALU function code 15, which rename never sends, or a path that the tag
  rules make unreachable (`doc/verification.rst`).
- The locked limits give cells = 48,000 (lane) and 36,000 (top), twice the requirements' estimates of about 24,000
  and 18,000. No check fails on them.

## Use

    make check          # every check of a landing (the test command; .ci/run calls it)
    make signoff        # both levels from a clean checkout to GDS, their sign-off, the own checks, views and reports
    make signoff SIGNOFF_FLAGS=--release    # the same with the sign-off's release bars
    make place-lane     # lane: synthesis, floorplan, placement
    make gds-top        # cluster through routing to GDS
    make views          # hand-off views of both levels into build/views
    make reports        # timing reports of both levels into build/reports
    make own-checks     # the project's checks of the assembled cluster, IR among them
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
| `constraints/` | SDC by level and mode |
| `flow/` | the layout stages of both levels, the hand-off views and reports |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
