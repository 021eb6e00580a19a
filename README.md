# Lysithea-IEU

Lysithea-IEU is the integer execution cluster of one core of a 128-core server processor, built in ASAP7 for
900 MHz. Eight identical lanes each hold a private issue queue of 32 entries with tag-broadcast wakeup and
oldest-first select, operand staging with direct partner bypass, a 64-bit RV64 ALU with branch resolution and a
result bus driver. The top holds the dispatch pipeline, the tag repeaters, the late-bypass stage and the
oldest-mispredict pick. The lane `ieu_lane` is hardened once and placed eight times in the cluster `ieu`.

![routed cluster](doc/images/ieu.png)

The picture is the routed cluster of run 024 (commit 0225aa2): two spines of top logic with four lanes on each, the
base along the south edge, and the power grid up to M9 with the bump landings.

## Targets and results

The design is **signed off**: the whole sign-off of each level says SIGNOFF PASS, and the project's own checks of
the assembled cluster pass (run 024). One `make signoff` on a clean clone of commit 793c602 rebuilt both levels to
GDS in 71 minutes and gave SIGNOFF PASS for `ieu_lane` and for `ieu` (its figures within the recorded ones), and
all ten own checks passed. The figures below are those of run 024, whose builds are the same: the lane's run on
commit 3499dce, the cluster's builds of commit 0225aa2 with its recording run on commit 5561c17, and the own checks
on commit 451f6f8. Records of every run are in `runs/`, the table in
`runs/runs.csv` and the recorded sign-off figures in `runs/signoff.csv`.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 1.111 ns | lane +37.4 ps, top +12.7 ps (lanes by their views), extracted, both modes | 024; 3499dce, 0225aa2 |
| hold at FF, 10 ps uncertainty | 0 ps or more | lane +6.5 ps, top +6.3 ps | 024 |
| flat timing of the assembled cluster | 0 ps or more | func SS setup +10.4 ps, hold +10.7 ps; FF setup +189.9 ps, hold +6.2 ps; shift passes | own checks, 451f6f8 |
| scan shift | 100 MHz | lane +5,176 ps, top +5,372 ps setup at SS | 024 |
| scan chains | at most 300 flops | lane 16 chains of 230 or 231, top 12 of 236 or 237; all 140 shift in simulation | own checks |
| SLVT share of cells | at most 28% | 12.01% over the routed cluster | own checks |
| lane outline | about 2:1 at 54% | 58.70 x 115.56 um die, 56.54 x 113.40 um core, 53.7% | 024 |
| cluster outline | near square, channels at most 10 um | 315.09 x 272.43 um (1.16:1), channels 9.82 and 4.37 um | top floorplan check |
| routing layers | M1 to M7 signal, M8 and M9 power | lane M2 to M6, top M2 to M7 | 024 |
| static IR drop | lane 0.6%, top 1.8% at workload power; 3% at 1.25 times | lane 0.54%; top 1.19% VDD, 1.12% VSS; cluster at 1.25 times 1.78% VDD, 1.45% VSS | 024, own checks |
| issues per cycle, sustained workload | 8 | 8.000 | bench `workload` |
| dispatch to issue, ready operands, no contention | at most 5 cycles | 3 | bench `workload` |
| cells | about 210,000 placed | 223,615 (22,494 a lane, 43,663 top) | own checks |
| power, workload at TT | | 107.9 mW (lanes 8.93 mW each) | 024 |
| mutants | 85% of all, 70% of control | 28 of 30, 20 of 20 (lane draw); 29 of 30, 19 of 20 (cluster draw) | 024 |
| line and branch coverage | 90% | 100% and 100% | 024 |

## Status

Closed: the specification and interface, the reference model, the RTL of both levels (frozen at ad2c3dc), the
self-checking testbench with twelve runs, constraints of both levels in both modes, both levels from synthesis to
GDS with the top's ECO stage, a whole sign-off of each level, the project's own checks, and CI.

Nothing stands in `signoff/pending`. Weaknesses found along the way:

- The top's ECO routes every net again after each round, because patched routes leave the top's port nets open
  (run 023). A full reroute moves the top's slack by 20 ps or more either way, so the ECO keeps its best round and
  finishes from it; setup at +12.7 ps and hold at +6.3 ps are what that round gave.
- The lane's timing views were written from the layout tool's own extraction, without resistance in the cuts. The
  top is timed with them. The flat check, which reads the lane's netlist with an extraction that has the cuts'
  resistance, passes with +10.4 ps.
- The IR of the assembled cluster is analysed as the top with the lanes at their pins plus the worst lane alone.
- The vertical partner path was timed on the routed cluster only (+438.4 ps setup at SS); its first placed figure
  was not recorded.
- Surviving mutants change only power (the lane's clock gate held open), a case that rename never sends (ALU
  function code 15), or a path that the tag rules make unreachable; `doc/verification.rst` lists them.
- The locked limits give cells = 48,000 (lane) and 36,000 (top), twice the requirements' estimates of about 24,000
  and 18,000. No check fails on them.

## Use

    make check          # every check of a landing (the test command; .ci/run calls it)
    make signoff        # both levels from a clean checkout to GDS, their sign-off and the own checks
    make place-lane     # lane: synthesis, floorplan, placement
    make gds-top        # cluster through routing to GDS
    python3 model/generate.py --out tests/cases    # bench vectors from the reference model

Builds go to `build/`. The checks need the sign-off command `signoff` (configurations in `signoff/`), OpenROAD,
KLayout, Verilator and Python 3, and the team's own synthesis, layout, simulation and equivalence tools described in
`tools/README.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification, interface, floorplan, budgets, IR method, integration notes, verification and design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | the reference model and the vector generator |
| `tb/`, `tests/` | the testbench, its vector files, the floorplan checks and the own sign-off checks |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout stages of both levels |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
