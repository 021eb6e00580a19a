022 Both levels rebuilt from the repository; the ECO's extraction read light
=============================================================================

Both levels were rebuilt from a clean build folder at commit f265f74 with one change to the top's ECO, committed
together with this record and the extraction change that it led to: each round now repairs slew and capacitance
on the extracted wires with 10% in hand, and the rounds go on while any pin is over the slew limit (at most four
rounds). Run 021 had left two pins over the limit after the ECO's last reroute.

The lane came out as before, to the figure, and its whole sign-off passed::

    SIGNOFF PASS ieu_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    setup +37.4 ps (func, SS), hold +6.5 ps (FF), 8.93 mW, 18,707 cells from synthesis

The top's ECO ended after four rounds at setup +19.7 ps and hold +8.5 ps on its own extraction, with no pin over
the slew limit. The cluster's whole sign-off (27 minutes, 8 threads) failed::

    FAIL  electrical   nothing fails under the pending row ieu:electrical:slew/*: remove the row
    FAIL  slack        setup/func/SS: -0.000979 ns, disp_opcode[5] to g_lane_flush[0].rob_q[4]$_DFFE_PP_/D;
                       1 of 10310 endpoints miss
    FAIL  levels       nothing fails under the pending row ieu:levels: remove the row
    OPEN  record       runs/signoff.csv has no row for ieu
    SIGNOFF FAIL ieu (not signed off): 27 passed; failed: slack, electrical, levels; open: record

The slew repair worked (worst pin now 283 ps against 320 ps) and the lane's passing run cleared ``levels``, so both
pending rows were removed. Hold at FF was +8.3 ps (``scan_in[72]`` into ``u_lane4``), IR drop 1.19% on VDD and
1.12% on VSS (limit 1.8%), 107.9 mW, 44,336 placed top cells, mutants 29 of 30 and 19 of 20.

The missed path is the flush decode from the dispatch port to the flush copy of ``u_lane0``. The ECO had timed it at
+25.1 ps. Reading the sign-off's SPEF into the ECO's timer on the same database gave -1.0 ps, so the gap lies in the
extraction alone. On the long nets of the path (``net18400``: 1.77 kohm, 33 fF) the two extractions agree on total
resistance and capacitance within 8%, yet the path's wire delay differed by 28 ps. An extraction of the written DEF
by OpenROAD with the platform's RC rules gave +12.8 ps; with each cut's resistance set from the platform's RC
settings as well (the technology LEF gives none) it gave -1.0 ps, equal to the sign-off. The ECO now extracts that
way, and its targets (setup 15 ps, hold 10 ps) no longer need to allow for the difference.

.. list-table::
   :header-rows: 1

   * - figure
     - run 021
     - this run
   * - setup, func SS
     - +9.4 ps
     - -1.0 ps (ECO's own extraction +19.7 ps)
   * - hold, FF
     - +5.1 ps
     - +8.3 ps
   * - pins over the slew limit, SS
     - 2
     - 0 (worst 283 ps)
   * - IR drop VDD / VSS
     - 1.19% / 1.14%
     - 1.19% / 1.12%
   * - clock latency, skew, port skew (SS)
     - 423.5, 123.5, 19.5 ps
     - 425.0, 119.2, 20.7 ps
   * - power, workload at TT
     - 108.0 mW
     - 107.9 mW
   * - placed top cells, utilization
     - 42,806, 71.0%
     - 44,336, 71.0%
