# Lysithea-IEU

Lysithea-IEU is the integer execution cluster of one core of a 128-core server processor, built in ASAP7 for
900 MHz. Eight identical lanes each hold a private issue queue of 32 entries with tag-broadcast wakeup and
oldest-first select, operand staging with direct partner bypass, a 64-bit RV64 ALU with branch resolution and a
result bus driver. The top holds the dispatch pipeline, the tag repeaters, the late-bypass stage and the
oldest-mispredict pick. The lane `ieu_lane` is hardened once and placed eight times in the cluster `ieu`.

![routed cluster](doc/images/ieu.png)

The picture is the routed cluster of the release run 031 (commit 3a309db, drawn by `make pictures`): two spines of top
logic with four lanes on each, the base along the south edge, and the power grid up to M9 with the bump landings.

## Release

Release 1.1 is commit 3a309db. One `make signoff SIGNOFF_FLAGS=--release` on a clean clone of it, with an empty
build folder, rebuilt both levels to GDS and gave SIGNOFF PASS for `ieu_lane` (28 checks) and `ieu` (31 checks) with
the sign-off's release bars and every recorded figure compared, and all ten own checks, both views comparisons with
their failing twins, the cluster's clock figures and the timing reports passed (run 031, 92 minutes). The
design is **signed off**. The commits after 3a309db change only documents and run records.

Release 1.0 is commit 2228d3e (run 027). Release 1.1 moves the hand-off's timing models so that they read no port
better than the layout at SS, TT and FF, re-closes the top on the moved lane views by its ECO stage on the same
layouts, measures the clock over all of the cluster's registers, and loads each lane with its own activity in the
flat IR analysis.

## Targets and results

The figures below are those of run 031, the release run of commit 3a309db (the column names the run that made each
figure first). Records of every run are in `runs/`, the table in `runs/runs.csv` and the recorded sign-off figures
in `runs/signoff.csv`.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 1.111 ns | lane +37.4 ps; top +20.7 ps (lanes by their moved views); extracted, both modes | 031 |
| hold at FF, 10 ps uncertainty | 0 ps or more | lane +6.5 ps; top +10.2 ps | 031 |
| flat timing of the assembled cluster | 0 ps or more | func SS setup +20.6 ps, hold +13.2 ps; FF setup +185.3 ps, hold +6.5 ps; shift passes | own checks |
| hand-off timing models against the layout | no port group better than the layout | cluster at most 0.4 ps pessimistic but `scan_out` hold (12.6 ps at SS); lane within 0.6 ps; SS, TT and FF, both modes | 028 |
| scan shift | 100 MHz | lane +5,176 ps, top +5,409.7 ps setup at SS | 031 |
| scan chains | at most 300 flops | lane 16 chains of 230 or 231, top 12 of 236 or 237; all 140 shift in simulation | own checks |
| SLVT share of cells | at most 28% | 12.08% over the routed cluster | own checks |
| lane outline | about 2:1 at 54% | 58.70 x 115.56 um die (6,783 um2, goal at most 6,850), 53.7% | 026 |
| cluster outline | near square, channels at most 10 um | 315.09 x 272.43 um (1.16:1, 85,840 um2, goal at most 86,700), channels 9.82 and 4.37 um | 026 |
| top cell density | | 23.3% of the top's own rows (the sign-off's 71.3% counts the lanes' outlines) | `check-top-routed` |
| routing layers | M1 to M7 signal, M8 and M9 power | lane M2 to M6, top M2 to M7 | 026 |
| static IR drop, assembled cluster, flat | 3% at 1.25 times the workload | VDD 13.48 mV (1.93%) at `u_lane5/rebuffer2526`, VSS 10.53 mV (1.50%) at `u_lane0/rebuffer1248`; 134.4 mW, each lane at its own activity, fed only at the 270 landings of each rail | own checks |
| static IR drop, each level's share | lane 0.6%, top 1.8% at workload power | lane 0.54%; top 1.17% (sign-off); at 1.25 times: top 1.47% / 1.37% (share 2.25%), lane 0.65% / 0.71% (share 0.75%) | 031, own checks |
| issues per cycle, sustained workload | 8 | 8.000 | bench `workload` |
| dispatch to issue, ready operands, no contention | at most 5 cycles | 3 | bench `workload` |
| cells | about 210,000 placed | 223,411 (22,494 a lane, 43,459 top) | own checks |
| power, workload at TT | | 107.6 mW (lanes 8.93 mW each on their own run; 9.02 to 9.12 mW in the IR check) | 031 |
| clock at the cluster's registers, SS | | mean 409.0 ps, 383.4 to 422.2 ps over all 32,394 registers (spread 38.8 ps; 34.3 ps in the top, 20.6 ps inside a lane, lanes' means within 2.9 ps); TT mean 312.9 ps, FF 258.1 ps | `cluster-clock`, 029 |
| clock at the top's registers, SS (sign-off, one level) | | latency 404.6 ps, skew 34.4 ps; registers on port paths within 18.9 ps of the mean | 031 |
| mutants | 85% of all, 70% of control | 28 of 30, 20 of 20 (lane draw); 29 of 30, 19 of 20 (cluster draw) | 031 |
| line and branch coverage | 90% | 100% and 100% | 031 |

## Status

Closed: the specification and interface, the reference model, the RTL of both levels (frozen at ad2c3dc), the
self-checking testbench with twelve runs, constraints of both levels in both modes, both levels from synthesis to
GDS with the top's ECO stage, a whole sign-off of each level, the project's own checks, the hand-off views with
timing models that bound the layout, the cluster-wide clock figures, the reports at SS, TT and FF, and CI.

Nothing stands in `signoff/pending`.

Weaknesses found along the way:

- The timing models are moved port by port to the flat timing (cluster) and to the lane's netlist (lane), so their
  comparisons check the construction and the integration notes' way of timing the model rather than an independent
  derivation. The shifts are taken at the hand-off's drivers and loads (BUFx4, 10 fF); elsewhere an arc changes as
  the writer's table does.
- Where a top register shares most of its clock path with the reference, the model's early output arc lies above
  the late one, and those outputs stay up to 16 ps pessimistic at SS (`scan_out` hold 12.6 ps).
- The model writer reads the lane's `cfg_throttle` and `flush_*` inputs up to 11 ps better than the netlist for a
  reason inside the writer that was not found; the shifts cover it (`tools/README.rst`).
- The ECO's patched routes route the top's 3,000 port nets again in each round, because the router finds them open
  once any wire is removed (`tools/README.rst`); the cause inside the router was not found.
- The lane's clock-gate mutants survive the sign-off's draws, because its testbench may not reach inside the design.
  `make check-lane-clock` checks the lane clock rule with a probe in each gate and catches both, outside the
  sign-off; the rule is not checked on netlists.
- The IR check compares only lane 0 with the sign-off's power instance by instance (the other lanes as totals), and
  nothing fails if a lane passes the 9.14 mW that the top's sign-off states for each lane. Current density is not
  judged. No failing twin covers the level-share rule.
- The cluster clock's skew figures cover the worst 300 paths of each class in the `func` mode only.
- The vertical partner path's first placed figure was not recorded (only routed figures: +481.2 ps setup at SS in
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
    make reports        # timing reports of both levels at SS, TT and FF into build/reports
    make views-compare  # the cluster's timing model against the flat timing, one-sided
    make cluster-clock  # clock arrival at every register of the flat cluster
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
