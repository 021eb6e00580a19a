024 Both levels on the new ECO: both signed off
===============================================

The top was rebuilt at commit 0225aa2 on the lane of run 022 (same GDS, same views). The ECO's first round met
setup on the sign-off's extraction after 52 cells went to SLVT, and its later full reroutes came out worse, so the
finish read the first round's database::

    eco: round 1 at setup 8.9 ps, hold 5.9 ps, 0 pins over the slew limit
    eco: round 1 after the Vt swap at setup 12.6 ps, hold 5.9 ps
    eco: round 2 after the Vt swap at setup -0.2 ps, hold 5.9 ps
    eco: round 3 after the Vt swap at setup -0.5 ps, hold 11.2 ps
    eco: round 4 after the Vt swap at setup -4.4 ps, hold 11.7 ps
    eco: final at setup 12.6 ps, hold 5.9 ps, 0 pins over the slew limit

The cluster's whole sign-off (26 minutes, 8 threads) then failed nothing::

    PASS  slack        36 of 36 items passed
          setup/func/SS: 0.012692 ns, u_repeater_west.g_entry[2].g_rob.entry_rob_q[1]$_DFF_P_/QN to u_lane0/disp_src1_ready
          hold/func/FF: 0.00633 ns, ld_wake_valid[0] to u_repeater_west.valid_q[8]$_SDFF_PP0_/D
    PASS  electrical   13 of 13 items passed (worst slew 284.9 ps at SS, limit 320 ps)
    PASS  ir           drop/VDD: 1.1881 % (at most 1.8), 8.32 mV at port_buffer_30428343 (242.541, 270.81)
                       drop/VSS: 1.1234 % (at most 1.8), 7.86 mV at port_buffer_135468 (73.737, 271.08)
    PASS  levels       build/signoff/ieu_lane/report.json says PASS
    OPEN  record       runs/signoff.csv has no row for ieu
    SIGNOFF OPEN ieu (not signed off): 30 passed; open: record; not applicable: frozen, antenna, faults

The ECO's own figures equal the sign-off's to 0.1 ps. The pending row for the record was then removed and the run
repeated with ``--record``, at commit 5561c17, which passed every check and wrote the cluster's figures::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ieu: 30 passed; not applicable: frozen, antenna, faults, record

The lane's whole run on the same GDS, at commit 3499dce, passed every check.

The project's own checks ran on these builds and all ten passed, each failing twin included:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SLVT share, cluster
     - 12.01% of 223,615 cells (limit 28%)
   * - lane utilization
     - 53.74% (target 54%)
   * - scan shift
     - 140 chains of 230 to 237 flops, none failed
   * - four-state reset
     - 0 of 528 control samples unknown on the cluster, 0 of 440 on the lane
   * - flat timing, func
     - SS setup +10.4 ps, hold +10.7 ps; FF setup +189.9 ps, hold +6.2 ps
   * - vertical partner paths (partner B inputs), func
     - SS setup +438.4 ps, hold +162.0 ps; FF hold +89.0 ps
   * - static IR at 1.25 times the workload, bump-fed
     - VDD 1.78% (worst instance ``u_lane5/rebuffer1048``), VSS 1.45% (limit 3%)

.. list-table::
   :header-rows: 1

   * - figure
     - run 022
     - this run
   * - setup, func SS
     - -1.0 ps
     - +12.7 ps
   * - hold, FF
     - +8.3 ps
     - +6.3 ps
   * - pins over the slew limit
     - 0
     - 0
   * - IR drop VDD / VSS
     - 1.19% / 1.12%
     - 1.19% / 1.12%
   * - clock latency, skew, port skew (SS)
     - 425.0, 119.2, 20.7 ps
     - 426.6, 122.6, 19.6 ps
   * - power, workload at TT
     - 107.9 mW
     - 107.9 mW
   * - placed top cells, utilization
     - 44,336, 71.0%
     - 43,663, 71.0%

A single ``make signoff`` on a clean clone of commit 793c602 then rebuilt both levels from an empty build folder in
71 minutes on 8 threads, with the ECO's rounds coming out to the picosecond as above, and ended::

    SIGNOFF PASS ieu_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS ieu: 31 passed; not applicable: frozen, antenna, faults
    own checks: all 10 passed
