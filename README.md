# Lysithea-IEU

Lysithea-IEU is the integer execution cluster of one core of a 128-core server processor, built in ASAP7 in two
speed grades from one layout, 900 MHz and 1.0 GHz. Eight identical lanes each hold a private issue queue of 32
entries with tag-broadcast wakeup and oldest-first select, operand staging with direct partner bypass, a 64-bit RV64
ALU with branch resolution and a result bus driver. The top holds the dispatch pipeline, the tag repeaters, the
late-bypass stage and the oldest-mispredict pick. The lane `ieu_lane` is hardened once and placed eight times in the
cluster `ieu`.

![routed cluster](doc/images/ieu.png)

The picture is the routed cluster of run 043 (drawn by `make pictures` from its build, the layout of commit
1c5ccd2): two spines of top logic with four lanes on each, the base along the south edge, and the power grid up to M9
with the bump landings.

## Release

Release 2.1 (commit 09803bf, run 044) is the released version. One `make signoff SIGNOFF_FLAGS=--release` on a
clean clone of that commit, with an empty build folder and nothing changed while it ran, gave SIGNOFF PASS for
`ieu_lane` and `ieu_lane_1ghz` (28 checks each) and for `ieu` and `ieu_1ghz` (31 checks each) with the release bars,
the lock and every recorded figure compared, and the floorplan check of the routed top, the hand-off views with
their comparison, the lane views' comparison, the cluster clock figures, the reports, every own check at both grades
and every failing twin passed (`runs/044-release-2.1.rst`). Its figures equal those of run 043, which the tables
below give. The commits after 09803bf change documents and run records only.

Release 2.1 holds the power recovery (the lane's sizing, tree and recovery stage, the top's ECO
and the clock gate on the dispatch copies' copy of the repeater outputs), the clock gates on the flush-index copies
and on the redirect, packet and configuration registers, `scan_en` free and timed in `shift` at both levels, and the
lanes' clock offset timed on the flat cluster in the top's ECO, whose rounds read the output ports as the project's
flat timing does (design review R5, W5, W6, R2, W1 and W4). No port changes its
cycle behaviour: the locked testbench passes unchanged, and `make check-release-compare` co-simulates the cluster's
RTL against release 2.0's. Run 043 (`runs/043-eco-output-reading.rst`) recorded the figures in `runs/signoff.csv`
that the release run compared.

Release 2.0 is commit ab25e0e (run 035), the first with the 1.0 GHz grade. Release 1.1 is commit 3a309db (run 031) and release 1.0 is commit 2228d3e (run 027), both 900 MHz only. Each stays buildable from its commit.

## Targets and results

The figures are those of run 043, equal in release run 044, on the layout of release 2.1, at the specification's corners: setup at SS
(0.63 V, 100 C) with 5% OCV and 30 ps of uncertainty, hold at FF with 10 ps, power and IR at TT. The lane's layout
and sign-off figures equal runs 041 and 042's. Release 2.0's figures are in `runs/035-release-2.0.rst`. Records of every run
are in `runs/`, the table in `runs/runs.csv` and the recorded sign-off figures in `runs/signoff.csv`.

| target | specification | 900 MHz grade | 1.0 GHz grade |
|---|---|---|---|
| period of `core_clk` | 1.111 ns, 1.000 ns | 1.111 ns | 1.000 ns |
| setup, sign-off of each level, both modes, extracted | 0 ps or more | lane +76.3 ps; top +112.9 ps | lane +25.2 ps; top +1.9 ps |
| hold at FF | 0 ps or more | lane +4.9 ps; top +8.0 ps | the same |
| flat timing of the assembled cluster (own check, layout tool's reading of output budgets) | 0 ps or more | SS setup +113.2 ps, hold +18.6 ps; FF hold +4.9 ps | SS setup +2.2 ps, hold +18.6 ps; FF hold +4.9 ps |
| `scan_en` in `shift`, flat (own check) | 0 ps or more | to 32,736 flops' SE pins setup +4,667.1 ps, hold +45.2 ps at SS and +14.9 ps at FF; to 691 clock gates +4,577.0 ps, hold +147.4 and +71.3 ps | the same |
| port budgets | the specification's, in ps | met | met, the same figures |
| scan shift, both grades | 100 MHz | top +4,576.6 ps at SS in the sign-off; all 140 chains shift in simulation | the same |
| scan chains | at most 300 flops | lane 16 of 230 or 231, top 12 of 264 or 265 | the same |
| SLVT share of cells | at most 28% | 12.24% of 229,796 cells | the same |
| lane outline | about 2:1 at 54% | 58.75 x 115.56 um die (6,789 um2, goal at most 6,850), 54.96% | the same |
| cluster outline | near square, channels at most 10 um | 315.14 x 272.43 um (1.16:1, 85,855 um2, goal at most 86,700), channels 9.82 and 4.32 um | the same |
| top cell density | | 22.1% of the top's own rows (`check-top-routed`) | the same |
| routing layers | M1 to M7 signal, M8 and M9 power | lane M2 to M6, top M2 to M7 | the same |
| power, workload at TT (release 2.1 targets 107.6 and 119.6 mW) | | 106.31 mW (lane 8.76 mW on its own run, 9.3 mW stated per lane, busiest flat lane 8.99 mW; flat total 103.77 mW) | 118.66 mW (lane 9.73 mW, 10.4 mW stated, busiest flat lane 9.99 mW; flat total 115.30 mW) |
| static IR, lane's share at workload power | 0.6% (900 MHz), 0.7% (1.0 GHz) | 0.42% | 0.47% |
| static IR, top's share at workload power | 1.8% (900 MHz), 1.7% (1.0 GHz) | 1.12% | 1.25% |
| static IR, assembled cluster, flat, 1.25 times the workload | 3% per rail | VDD 12.38 mV (1.77%) at `u_lane5/_19177_`, VSS 9.57 mV (1.37%) at `u_lane0/rebuffer1247`; top share 1.36% of 2.25%, lane 0.57% of 0.75% | VDD 13.76 mV (1.97%) at `u_lane5/rebuffer2124`, VSS 10.64 mV (1.52%) at `u_lane0/rebuffer1247`; top share 1.51% of 2.12%, lane 0.63% of 0.88% |
| issues per cycle, sustained workload | 8 | 8.000 | 8.000 |
| dispatch to issue, ready operands, no contention | at most 5 cycles | 3 | 3 |
| clock at the top's registers, SS (sign-off) | | mean 396.9 ps, skew 39.9 ps with the lifted registers; port registers within 29.1 ps of the mean (window 55.6 ps) | the same (window 50 ps) |
| lanes' clock against the top's, flat, SS (`make cluster-clock`) | the design's aim: 15 ps after the top, within 12 ps | 17.2 ps after | the same |
| cells | about 210,000 placed | 229,796 (23,259 a lane, 43,724 top) | the same |
| mutants | 85% of all, 70% of control | lane draw 28 of 30, 20 of 20; cluster draw 29 of 30, 18 of 20 | the same RTL |
| line and branch coverage | 90% | 100% and 100% | the same |

### Worst figure of each timing report

`make reports` times each level in the layout tool with the project's extraction, worst setup and hold at SS, TT
and FF, in `func` at each grade (setup, hold, in ps), run 043 for both levels and run 035 for release 2.0. The
report's timer reads output ports stricter than the sign-off (`tools/README.rst`). The cluster's worst path at
1.0 GHz and SS runs from `disp_opcode[1]` to the enable of lane 5's flush clock gate, and the lane's to
`rf_raddr_valid[1]`.

| level, grade | SS | TT | FF |
|---|---|---|---|
| `ieu`, 900 MHz, release 2.0 | +113.5, +21.0 | +196.6, +17.9 | +240.7, +8.4 |
| `ieu`, 1.0 GHz, release 2.0 | +2.5, +21.0 | +85.6, +17.9 | +129.7, +8.4 |
| `ieu_lane`, 900 MHz, release 2.0 | +57.9, +13.9 | +86.3, +12.8 | +107.4, +8.0 |
| `ieu_lane`, 1.0 GHz, release 2.0 | -3.3, +13.9 | +33.2, +12.8 | +51.9, +8.0 |
| `ieu`, 900 MHz, run 043 | +113.2, +18.6 | +203.7, +14.7 | +250.8, +7.9 |
| `ieu`, 1.0 GHz, run 043 | +2.2, +18.6 | +92.7, +14.7 | +139.8, +7.9 |
| `ieu_lane`, 900 MHz, run 043 | +63.1, +11.1 | +89.8, +12.1 | +106.6, +4.9 |
| `ieu_lane`, 1.0 GHz, run 043 | +8.0, +11.1 | +39.8, +12.1 | +56.6, +4.9 |

## Status

Closed: the specification and interface, the reference model, the RTL of both levels (frozen at ad2c3dc, changed for
the 1.0 GHz grade at e7f7e17, for the clock gate of R5 at b017344 and for the flush, redirect, packet and
configuration gates of W5 at fb723aa, without changing any port's behaviour), the self-checking testbench with
twelve runs, constraints of both levels in both modes and both grades with `scan_en` timed in `shift`, both levels
from synthesis to GDS with the top's ECO stage, a whole sign-off of each level at each grade (run 043), the
project's own checks at both grades, the hand-off views with timing models that bound the layout, the
cluster-wide clock figures with the lanes' offset within its aim, the reports at SS, TT and FF, the power targets of
release 2.1 (106.31 mW against 107.6 mW, 118.66 mW against 119.6 mW), and CI. The checks beside the locked
testbench (`make check-flush-clock`, `check-lane-clock`, `check-lone-dispatch`, `check-rob-compare`,
`check-release-compare`) pass in CI, each with a failing twin.

Open: nothing; `signoff/pending` is empty. Findings R1 to R6, P1 to P5, F1 to F3 and W1 to W6 have rows in
`doc/design_review.rst`, with the state of each.

Weaknesses found along the way:

- The 1.0 GHz grade closes with little to spare: +1.9 ps in the top's sign-off and +2.2 ps in the flat timing
  (+14.3 and +2.8 ps in release 2.0). The worst path runs from `disp_opcode[1]` to the enable of a lane's flush
  clock gate. The layout tool reads output ports 40 to 55 ps stricter than the sign-off, since it takes the early
  clock at the reference register where the sign-off takes the late one (`tools/README.rst`); the ECO and the flat
  timing both keep that reading (design review W1 and W4), so the outputs have that much more in the sign-off
  (+57.5 ps at 1.0 GHz). The useful skew of the ECO raised the top's
  clock skew at SS from 21.4 ps in release 2.0 to 39.9 ps.
- The ECO stops when a round's Vt swap meets every target, a round meets them after its repair, or a round gains
  under 1 ps, and says why (run 043: round 2 met every target); a round that leaves lane delay stages due does not
  stop it. Its optional downsizing (`ECO_RECOVER=1`) left the top of run 038 at -98.7 ps against -27.0 ps without
  it, and is off.
- The ECO's router routes every net again, the clock's trunks among them, when markers stay after five calls, and
  that moves the lanes' clock by some ps (7.5 ps earlier in run 043's round 1). The ECO times the lanes' offset on
  the flat cluster after each round and adds whole stages of about 16 ps; stages are never taken out, so lanes later
  than the aim by more than 12 ps would fail `make cluster-clock` rather than be mended.
- Three reviews of the 1.0 GHz RTL changes and one of the clock gate found no fault. The earlier reviews'
  co-simulations and proofs ran outside the project; `make check-release-compare` co-simulates the cluster's RTL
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
- The ECO lifts the clock of register ends that its repair leaves (five in run 043). A lifted register on a port
  path beyond the sign-off's window for port registers has to be listed in the configurations as clocked apart; the
  present layout has none and the configurations list none, so a rebuild that lifts one past the window fails the
  sign-off's clock check until it is listed (design review W3).
- The model writer reads the lane's `cfg_throttle` and `flush_*` inputs better than the netlist for a reason inside
  the writer that was not found; the shifts cover it (`tools/README.rst`).
- The ECO's patched routes route the top's 3,000 port nets again in each round, because the router finds them open
  once any wire is removed (`tools/README.rst`); the cause inside the router was not found.
- The lane's clock-gate mutants survive the sign-off's draws, because its testbench may not reach inside the design.
  `make check-lane-clock` and `make check-flush-clock` check the clock rules with probes in the gates, outside the
  sign-off; the rules are not checked on netlists.
- The IR check compares only lane 0 with the sign-off's power instance by instance (the other lanes as totals). It
  fails where a flat lane draws more than the stated lane power. Current density is not judged. No failing twin
  covers the level-share rule.
- The top's wires from each lane output to its first cell count in neither the lane's power (beyond the 10 fF that
  its constraints load each output with) nor the top's, since the power engine gives a net's switching to its
  driver and a lane's power is its stated figure (run 036). How much that leaves out was not measured.
- The lane's power fell from 9.053 to 8.758 mW at 900 MHz when `scan_en` was left free in `shift` (run 041), while
  its cell area rose from 3,397.5 to 3,490.5 um2; the cause was not traced.
- The lane's recovery stage gives back only 0.6% of its cell area; most of the lane's saving comes from weighing the
  workload's power, recorded at lane 0's ports, in placement and repair.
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
