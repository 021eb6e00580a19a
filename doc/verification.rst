Verification
============

The cluster is verified against a reference model written from :doc:`interface` alone. The model runs rename, the
register file and the load-store unit around a cycle model of the cluster and writes, for each run, the inputs of
every cycle and the outputs that the cluster must give. The self-checking testbench ``ieu_tb`` replays a run on the
cluster and compares every output in every cycle, payload fields where their valid is high and the completion flags
and redirect payload low where it is not. It also checks from the ports alone that rename's credits never pass
``IQ_DEPTH`` and return to it when idle, that a lane completes at most 8-T ops in any 8 cycles, and that no enabled
lane holding ops goes 200 cycles without returning a credit. The lane is tested where it stands, as the eight
instances of the cluster's testbench.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``workload``
     - all eight lanes issue every cycle with random 64-bit operands; gives the throughput, the dispatch-to-issue time
       and the activity for power
   * - ``chains``
     - dependency chains through own, partner, other-lane and load producers on every operand path, at the earliest
       cycle each path allows
   * - ``wakeup_window``
     - consumers dispatched from 2 cycles before to 3 cycles after their producer's ``cmp_wake_`` cycle
   * - ``reset``
     - reset alone in mid-traffic, a dispatch on every slot and a load announcement in the first cycle after reset, a
       4-cycle reset
   * - ``flush``
     - 54 flushes under traffic, flushes beside load announcements, a flush at the exact ROB index of an op in each
       stage, a flush of a full ROB at distance 256
   * - ``redirect``
     - branches 20, 30 and 40 resolving in the order 40, 20, 30 with a flush at 40, two mispredicts in a cycle
   * - ``throttle``
     - every T from 0 to 7, isolated ops, a throttle set again in the first cycle after a reset
   * - ``config``
     - a lane disabled in the cycle of a dispatch to it, reset while disabled, re-enable with its owed credits, every
       lane disabled and drained so that its clock stops, one op sent to each stopped lane, and a reset while all
       lanes are stopped
   * - ``alu``
     - every opcode and branch condition on every lane with corner operands
   * - ``random``
     - a random mix of all of the above
   * - ``queue_fill``
     - every entry of every lane filled and woken from each of the ten tag sources with every tag bit at both values;
       then every entry of every lane selected one cycle after a near wakeup and in the cycle of a far one, on both
       operands, so that each takes the late bypass both ways
   * - ``select_order``
     - many ready ops competing in every lane, so that oldest-first order is checked across all entry pairs

Lane clock
----------

Each lane's clock gate is held to the rule under Configuration in :doc:`interface`. The reference model gives, for
every cycle, the lanes whose clock must run at the end of that cycle and the lanes whose clock must not, and the
testbench compares these with the rising edges of each lane's gated clock.

A lane's clock must run while an op for it is in the top's slot register, in the lane input register or in the
queue, and from S+1 to S+5 while the op passes the operand stages and the result register. An op killed by a flush
counts up to F+1, the cycle in which every stage removes it. The clock must also run from R0+1 to R1, while the
lane's reset input is asserted. The lane takes reset through the copy registered in the base, so it sees reset one
cycle after the port.

A lane's clock must be stopped while the lane is disabled, holds none of the ops above, and reset is not asserted.

All other cycles are free:

* every cycle in which an enabled lane holds no op, because the rule stops only a disabled lane's clock and an
  enabled lane must keep returning the credits that it owes;
* S+6 and S+7, while the select made in S still counts in the throttle window;
* the cycle after the lane sends its last credit before it is disabled, while that credit is still on its way to
  the top;
* R0 in a lane that holds no op, because the lane does not see reset yet.

The edges are counted by ``ieu_lane_clock_probe`` (``tb/ieu_lane_clock_probe.sv``), which is bound into the gate
cell ``ICGx1_ASAP7_75t_L`` and keeps only the gates whose instance path holds ``u_lane_gate``. The sign-off's
testbench may not reach inside the design, so the probe is not one of its files. Every sign-off run of the
testbench, on RTL, on netlists and on mutants alike, therefore prints that the lane clock rule is not checked, and
the rule is unchecked on every netlist. The rule is checked on the RTL by ``make check-lane-clock``, which compiles
``tb/ieu_lane_clock_probe.sv`` with the testbench and runs ``config`` and ``random`` with ``+lane_clocks``. A run with ``+lane_clocks`` that finds no probe fails, and so does any run that finds the probe in
some lanes but not in all.

``make check-lane-clock-bad`` runs the same on the first two faulty copies below and passes only when the check
fails on each. The check was seen to fail on three copies of the RTL, each with one change. With the test enable of
``u_lane_gate`` tied to 1, or with the queue's ``credit`` term of its ``busy`` output tied to 1, ``config`` and
``random`` fail with ``lane 3 clock ran while the lane is disabled and empty`` (lane 0 in ``random``). With the
``disp_valid`` term removed from the lane's clock enable they fail with ``lane 3 clock stopped while the lane holds
an op or is in reset``, three cycles before the first wrong output at the ports.

Results
-------

The figures below were measured with the present testbench and vectors on the RTL of release 2.0, the lane's in its
sign-off runs of run 034 and the cluster's by ``--only coverage,mutants`` on the same RTL. The testbench, coverage and mutant figures
come from ``signoff run signoff/ieu_lane.toml --only design,bench,coverage,mutants`` and the same command on
``signoff/ieu.toml``, which run on the RTL. The gate-level figures come from ``--only gatesim`` on both levels, on
the netlists built at the time.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - testbench on the RTL, twelve runs
     - all pass; 8.000 issues per cycle, 3 cycles from dispatch to issue
   * - line and branch coverage
     - lane 225 of 225 lines and 42 of 42 branches, cluster 353 of 353 lines and 61 of 61 branches
   * - mutants over all modules
     - lane draw 28 of 30 caught, cluster draw 29 of 30 (limit 26)
   * - mutants in control logic
     - lane draw 20 of 20 caught, cluster draw 18 of 20 (limit 14)
   * - gate-level runs on the synthesized and routed netlists
     - every run passes from three random starts and from all ones

Mutants that survive, as the sign-off's runs list them, and why no test of the ports can catch them:

* The test enable of the lane's clock gate held at 1 (lane draw, listed as a ``test_enable`` net stuck at 1 at pin
  ``SE`` of ``u_lane_gate.u_cell``), and the queue's ``credit`` term of the lane's ``busy`` signal held at 1 (cluster
  draw, lane 1). Either keeps a disabled, empty lane clocked, which changes its power and none of its outputs. The
  lane clock rule catches both. Replayed on the sign-off's own mutated netlists with the probe added, the first fails
  ``config`` and ``random`` and the second fails ``config``. The sign-off's testbench may not reach inside the
  design, so both stay alive in its draws.
* An entry that takes a ready operand's bypass path from a tag match (lane draw, entry 22). A ready operand sees
  its tag again only if the tag is reused while the op that reads it waits, which rename never does (:doc:`interface`,
  Contracts of the neighbours).
* The ALU's arithmetic right shift decoded with bit 3 of the function code held at 0 (cluster draw). It changes only
  function code 15, which rename never sends.
* The flush compare of the package with its borrow dropped, in the redirect pick (cluster draw since the 1.0 GHz
  changes, ``flush_kills``). It spares a mispredicted branch whose completion comes in the cycle after a flush, with
  its index's low bits below the flush's, and no run of the testbench has that case at the redirect pick. The
  testbench is locked for the 1.0 GHz work, so no run was added. ``make check-rob-compare`` compares
  ``flush_kills``, ``rob_killed`` and ``rob_older`` with the specification's definitions by subtraction over all
  262,144 pairs of indices and catches this mutant; ``make check-rob-compare-bad`` plants it and must fail. CI runs
  both.

The second part of the ``queue_fill`` run was added when the lane draw left alive a mutant that stops a near hit
from setting an entry's late bit; it is caught now.

Two checks stand beside the locked testbench for the clock gate on the dispatch copies' copy of the repeater
outputs. ``make check-lone-dispatch`` sends a lone register-immediate add on each of the eight slots after idle
cycles, twice, with its source announced on a load port one cycle before its dispatch, so that the announcement
reaches the top's comparators only in the dispatch cycle. It models the register file as :doc:`interface` states it
and wants each op's completion and its result, the load's data plus the immediate, within 16 cycles. The sustained
workload keeps every slot loading in nearly every cycle and cannot tell the gate's enables apart.
``make check-release-compare`` co-simulates the cluster's RTL against release 2.0's, taken from the repository's
history, over 200,000 cycles of random stimulus that keeps the interface's rules (credits, packets on slot 0 only,
nothing beside a flush, load data four cycles after its announcement), and wants every output port equal in every
cycle; its run had 813,000 ops, 744,000 completions and 29,000 redirects. Each has a failing twin that enables the
gate with slot 0's load alone, and both fail on it. CI runs all four.

Flush index clocking
--------------------

Each flush copy's index is clocked only in a flush cycle (Clocking in :doc:`specification`). ``make
check-flush-clock`` compiles ``tests/unit/flush_clock_probe.sv`` with the locked testbench. The probe counts the
flush packets at the port and the rising edges of every ``ieu_clock_gate`` output. The check runs ``workload``,
``flush``, ``random`` and ``redirect`` and fails when one of the 21 gates of the 189 index flops (eight lane copies,
three in each dispatch copy, two in each of the three repeater sets and one in the redirect pick) is missing or has
more edges than the run has flush packets. ``workload`` holds no flush, so there every copy must stay unclocked.
``make check-flush-clock-bad`` holds the redirect pick's flush gate open and passes only when the check fails on it.

The project's own checks of the assembled cluster (threshold-voltage share, scan shift through every chain, the
four-state reset simulation, flat timing and the bump-fed IR report) are described in :doc:`ir` and run by
``make own-checks``.
