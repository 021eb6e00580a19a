032 Release 1.1 timed at 1.0 GHz
=================================

The layouts of release 1.1 were timed at the 1.0 GHz grade before any change, to decide the fixes. They are the
incremental builds of runs 028 and 029, which equal run 031 to the last digit, copied aside before the first new
build. The 900 MHz lane sign-off on them gave +37.4 ps setup and +6.5 ps hold again, as in run 031.

What was run:

- ``signoff run`` with ``--only slack,clocks`` on each level, with the 1.0 GHz configurations (period 1.000 ns). The
  lane kept its 900 MHz port budgets in picoseconds for this run, so its port classes show what the old budgets
  leave at the shorter period.
- the project's flat timing of the assembled cluster (``make check-flat-timing``) with ``constraints/ieu_1ghz_func.sdc``.
- ``--only power,ir`` on each level at the 1.0 GHz workload (the bench at ``+period_ns=1.000``), the top stating the
  lane power of the lane's own 1.0 GHz run (9.93 mW), and the flat IR check at that workload.

Nothing else was judged at 1.0 GHz here. Hold does not depend on the period and is as in run 031.

Timing
------

.. list-table::
   :header-rows: 1

   * - figure at SS, ``func``
     - 900 MHz (run 031)
     - 1.0 GHz
   * - lane setup, worst
     - +37.4 ps
     - -73.6 ps, 116 register and 103 output endpoints
   * - top setup, worst (lanes by their moved views)
     - +20.7 ps
     - -90.3 ps, 215 register and 127 output endpoints
   * - top ``min_period`` at the lanes' clock pins
     - met
     - -54.0 ps (the lane view's own internal limit, 1.054 ns)
   * - flat cluster setup, worst and total
     - +20.6 ps, 0
     - -90.4 ps, -39,580 ps
   * - ``shift`` mode, both levels
     - met
     - met (no endpoint below 0)

Failing endpoints of the lane by path class (``flow/views/path_classes.py`` on the sign-off's timing table)::

    from                 to                    endpoints  worst (ps)
    flush* in            u_queue                       9       -73.6
    u_result             res* out                     73       -60.2
    u_operand            u_result                     28       -53.3
    cfg* in              u_queue                      46       -49.6
    u_queue              issue* out                   18       -35.6
    u_queue              u_queue                      33       -28.0
    u_queue              rf_raddr* out                10       -20.3
    u_operand            bypass_request* out           2        -9.6

The two internal classes are the ALU (staging register to result register, -53.3 ps) and the wakeup-select loop
(queue to queue, -28.0 ps). The flush and throttle inputs end at the flush-count and throttle registers of the queue.

Failing endpoints of the top, the first 20 of 49 classes (``lane PIN`` is a lane's pin, timed by its view)::

    from                 to                    endpoints  worst (ps)
    disp* in             u_wake_output                15       -90.3
    disp* in             u_dispatch_west              15       -86.6
    core_rst_n in        u_dispatch_east               4       -86.2
    disp* in             u_dispatch_east              17       -86.1
    ld_wake* in          u_repeater_east               2       -84.4
    disp* in             g_lane_flush[5]              10       -81.0
    disp* in             u_repeater_east               7       -74.8
    u_dispatch_east      lane cfg_throttle             4       -68.7
    ld_wake* in          u_repeater_west               2       -63.5
    disp* in             g_lane_flush[4]              10       -62.8
    disp* in             g_lane_flush[7]               8       -58.3
    lane issue_rob       u_repeater_east               1       -53.8
    disp* in             u_repeater_west               7       -49.2
    lane cmp_rob         u_redirect_pick              21       -47.6
    u_wake_output        cmp_wake* out                 7       -44.2
    lane issue_rob       u_repeater_west               2       -41.3
    lane cmp_rob         u_dispatch_east               3       -38.9
    lane res_data        res* out                      5       -38.3
    lane scan_out        scan* out                    20       -37.5
    lane rf_raddr        rf_raddr* out                72       -37.3

The worst path, ``disp_rob[8]`` to ``u_wake_output.valid_q[8]`` (the same-cycle kill of a wakeup tag by a flush on
the port), spends 487 ps after the port's 500 ps. Its logic is 75 ps (an XOR, an XNOR and an AOI). Two hold delay
cells right behind the port's buffer take 104 ps, and a chain of nine buffers that carries the flush index across
the cluster to both spines, the repeaters and the eight flush copies takes 226 ps. The hold cells serve the slot
registers beside the north pins, which need padding against the input's minimum delay of 0 ps, and every far load
sits behind them. The port paths of the top are thus set by where the hold repair put its cells and by the length
of the broadcast, not by their logic.

Static IR drop at the 1.0 GHz workload
--------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 900 MHz (run 031)
     - 1.0 GHz
   * - lane power, workload at TT
     - 8.93 mW
     - 9.93 mW
   * - lane drop, VDD and VSS (share 0.6% at 900 MHz, 0.7% at 1.0 GHz)
     - 0.54% (VSS)
     - 0.53% and 0.60%
   * - top power, lanes at their run's power
     - 107.6 mW
     - 117.8 mW
   * - top drop, VDD and VSS (share 1.8% and 1.7%)
     - 1.17% and 1.10%
     - 1.29% and 1.21%
   * - flat drop at 1.25 times, VDD and VSS (limit 3%)
     - 1.93% and 1.50%
     - 2.14% and 1.67% (14.98 mV at ``u_lane5/rebuffer2526``, 11.70 mV at ``u_lane0/rebuffer1248``)

The drop scales with the clock, as the plan expected. Every figure holds its 1.0 GHz limit on the old layout.

Decisions
---------

The lane is closed first, by its flow at 1.0 GHz with budgets derived again for the shorter period (budgets
chapter), since its internal classes are short by 28 to 53 ps only and the flow never aimed at them. The top is then
built again on the new lane. Its input port paths are judged at placement and after routing before any RTL change,
because most of their delay is hold padding and buffering rather than logic.
