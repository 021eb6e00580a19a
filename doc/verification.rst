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
     - a lane disabled in the cycle of a dispatch to it, reset while disabled, re-enable with its owed credits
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

Results
-------

The figures below come from the whole sign-off runs of run 024: the lane's on commit 3499dce and the cluster's on
commit 0225aa2.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - testbench on the RTL, twelve runs
     - all pass; 8.000 issues per cycle, 3 cycles from dispatch to issue
   * - line and branch coverage
     - 225 of 225 lines and 42 of 42 branches
   * - mutants over all modules
     - lane draw 28 of 30 caught, cluster draw 29 of 30 (limit 26)
   * - mutants in control logic
     - lane draw 20 of 20 caught, cluster draw 19 of 20 (limit 14)
   * - gate-level runs on the synthesized and routed netlists
     - every run passes from three random starts and from all ones

Mutants that survive, as the sign-off's runs list them, and why no test of the ports can catch them:

* A test enable of the lane's clock gate held at 1 (lane draw), or the queue's credit term of the lane's busy
  signal held at 1 (cluster draw). Either keeps the lane clocked while it is idle, which changes its power and
  none of its outputs.
* An entry that takes a ready operand's bypass path from a tag match (lane draw, entry 22). A ready operand sees
  its tag again only if the tag is reused while the op that reads it waits, which rename never does (:doc:`interface`,
  Contracts of the neighbours).
* The ALU's arithmetic right shift decoded with bit 3 of the function code held at 0 (cluster draw). It changes only
  function code 15, which rename never sends.

The second part of the ``queue_fill`` run was added when the lane draw left alive a mutant that stops a near hit
from setting an entry's late bit; it is caught now.

The project's own checks of the assembled cluster (threshold-voltage share, scan shift through every chain, the
four-state reset simulation, flat timing and the bump-fed IR report) are described in :doc:`ir` and run by
``make own-checks``.
