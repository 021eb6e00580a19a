034 Top closed at 1.0 GHz
=========================

Run 032 left the top 90.3 ps short at 1.0 GHz, in 49 classes of path, nearly all of them port paths. Each build
below was judged at clock tree synthesis with the flow's placement estimate and, once routed, with the sign-off's
``--only slack`` on the routed DEF before the ECO stage. Builds are named by their order.

First attempt: implementation alone
-----------------------------------

The first build ran the release RTL through synthesis and layout at 1.0 GHz, on the lane of run 033. The routed top
missed by 50.6 ps on 217 endpoints, the worst from the lanes' completion, issue and register-file outputs. The
lane's outputs were then held to 150 to 170 ps after the clock (run 033), and the next build missed by 101.8 ps:
the placer had put the lane tags' ``cmp_wake_`` set in the east spine, 160 um from its pins in the west, and its
kill compare sat behind the dispatch pins on the far side of the die::

    disp* in         u_wake_output        12   -101.8
    core_rst_n in    g_lane_flush[0]       1    -66.1
    core_rst_n in    u_dispatch_east       7    -65.3
    disp* in         g_lane_flush[7]       4    -58.6
    lane cmp_rob     u_dispatch_east       3    -54.8

Placement moved these classes by 50 ps from one build to the next, and their logic could not move with the
registers, so implementation alone could not close them.

Second attempt: logic moved between register stages
---------------------------------------------------

The RTL was changed without changing any port's behaviour, after two reviews that found no fault
(design review, V1 to V7):

- the ``cmp_wake_`` set kills a tag of the flush cycle at its register output, one cycle later;
- the port compare of the dispatch slots is made in the slot stage against a registered copy of the repeater
  outputs;
- completion events are killed at the registers' output against a delayed flush copy;
- the flush decode leaves reset out, and each flush copy, the slot valid bits and the configuration load apply a
  registered copy of reset at their output;
- each repeater keeps one flush copy for the lanes' tags and one for the load announcements;
- the flush indices load every cycle, which takes the packet decode off their paths;
- the ROB-age compares are written as compares of the low bits.

The registers that drive north-edge ports from inputs with time to spare are held at the north end of their spine,
and the top's scan chains fold so that both ends lie at the north pins. The first routed build with most of this
missed by 29.1 ps on 33 endpoints. The ECO stage then took it to -103 ps in its first round before its Vt swap brought
it back to -41 ps, so the ECO now swaps Vt first in each round.

Third attempt: hold padding and the register-file address pin
--------------------------------------------------------------

The next routed build missed by 40.3 ps on the flush broadcast. A hold cell of 40 to 58 ps stood on the port net of
``disp_rob`` right behind its buffer, ahead of the flush copies at the east lanes, put there by hold repair for the
slot and flush registers beside the pins. Hold padding for input port paths is now inserted at each late register or
lane pin (``pad_port_hold``) at clock tree synthesis, at global routing and in each ECO round, ahead of the
repair. The lane's register-file address pins moved to the south end of its pin column, which shortens the path
from the upper lanes to the south pins by about 60 um. Moving the result, bypass and register-file groups down
together overflowed the lower east spine at global routing (3,230 nets across 3,108 tracks), so only the address
moved.

Hold repair still put a hold cell on the same net at global routing, so the last build holds the buffer tree of
every input port while the repair runs, after the padding at the ends (``repair_port_hold``). Its routed top missed
by 17.2 ps on 13 endpoints before the ECO, all from the lanes' completion events to the redirect pick, and the ECO's
first round closed it in the sign-off's timing.

.. list-table:: Builds at 1.0 GHz, sign-off ``--only slack`` at SS, ``func``, on the routed DEF
   :header-rows: 1

   * - build
     - change
     - tree stage, flow (ps)
     - routed (ps)
     - endpoints below 0
   * - 1
     - release RTL, flow at 1.0 GHz
     - -43.7
     - -50.6
     - 217
   * - 2
     - lane outputs held to 150 to 170 ps
     - -89.8
     - -101.8
     - 122
   * - 3
     - ``cmp_wake_`` kill moved, north regions by spine
     - -12.3
     - -29.1
     - 33
   * - 4
     - port compare and completion kill moved, folded chains, Vt swap first
     - -22.6
     - -42.4
     - 92
   * - 5
     - flush indices every cycle, ROB compares, address pins last, port padding at the tree
     - -3.9
     - -40.3
     - 32
   * - 6
     - padding also at global routing and in the ECO
     -
     - -45.5
     - 37
   * - 7
     - port buffer trees held during every hold repair
     - +45.7
     - -17.2
     - 13
   * - 7, ECO round 1
     -
     -
     - +19.6 (hold +7.7 at FF)
     - 0

The ECO's own timing runs in laypnr, which reads output ports about 55 ps stricter than the sign-off (tools notes),
and it read the same first round at -45.6 ps; it goes on for its four rounds and keeps the best by its own reading.
Build 2 of the lane pin order (result, bypass and register-file groups moved down together) stopped at global
routing and is not in the table. The final figures are those of the release run 035.
