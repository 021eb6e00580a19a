Specification
=============

Lysithea-IEU receives renamed integer ops from rename, holds them in eight private issue queues, reads their operands
from the integer register file, executes them on eight 64-bit RV64 ALUs and writes their results back over eight
result buses. Each lane selects at most one op per cycle, so the cluster issues up to eight ops per cycle. The lane
``ieu_lane`` is hardened once and placed eight times (``u_lane0`` to ``u_lane7``). The top ``ieu`` holds the dispatch
pipeline, the tag repeaters, the late bypass and the redirect pick. What is seen at the ports of both levels, cycle by
cycle, is defined in :doc:`interface`.

Data flow
---------

An op on the dispatch port passes through a slot register in the top and the input register of its lane into a queue
entry, where it waits until both of its sources are ready. The lane then selects it, reads its operands from the
register file or a bypass, executes it, and drives its result on the lane's result bus toward the register file.

When an op is selected, its destination tag is broadcast so that waiting consumers wake up. A consumer in the
producer's own lane or in one of its two partner lanes takes the result directly from the producer's result register.
Consumers in the other five lanes take it one cycle later from the late bypass, a register stage in the top that holds
all eight result buses and both load buses, and consumers of a load take the load data there too.

Clustered back ends commonly restrict single-cycle bypassing to a subset of paths in this way (Design Tradeoffs in
Backend Organization in Out-Of-Order RISC-V Processors, section 2.2). A queue of its own in every lane keeps the
wakeup-select loop within one cycle. The same paper finds that one added cycle in that loop removes most of the
advantage that a unified queue has over per-port queues (section 4.2). Where to draw the line between such direct
links and a slower, staged transport is the central question of operand communication in distributed designs (A
RISC-V Implementation of the Sharing Architecture, section 2.3).

Lane
----

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - unit
     - module
     - contents
   * - issue queue
     - ``ieu_issue_queue``
     - lane input register, ``IQ_DEPTH`` entries, ten-tag CAM per source, age matrix, oldest-first select, issue
       register, credit and throttle state
   * - operand staging
     - ``ieu_operand_stage``
     - register-file read request, late-bypass request, two 5-way operand muxes, two 64-bit staging registers
   * - ALU
     - ``ieu_alu``
     - RV64I integer operations, branch compare and mispredict
   * - result driver
     - ``ieu_result_driver``
     - result register (valid, tag, data) and completion event registers
   * - clock gate
     - ``ieu_clock_gate``
     - wrapper of ``ICGx1_ASAP7_75t_L`` with its test enable on ``scan_en``

Issue queue
~~~~~~~~~~~

Each entry holds the op fields (opcode, immediate, two source tags, destination valid and tag, ROB index) and its
state: a valid bit, and for each source a ready bit, the ``since`` count and the producer kind described under Operand
sources in :doc:`interface`, and the last-arrival bit that is later reported on ``cmp_last``. The op fields are
written once, when the entry is filled, through a clock gate of the entry's own. The state bits run on the lane clock.

Wakeup is a CAM. Every source of every entry compares its tag with ten tags in every cycle: the lane's own issued tag,
the issued tags of partner A and partner B, and the seven repeated tags (the five other lanes and the two load
ports). The own tag passes through two registers and the partner tags are registered at the lane input, so that all
three reach the comparators in the same cycle. The seven repeated tags are also registered at the lane input. A hit
sets the ready bit, and which of the ten tags hit sets the ``since`` count and the producer kind. The lane input
register compares the op that it holds with the same ten tags, so an op on its way into the queue misses no wakeup.

Select uses an age matrix of ``IQ_DEPTH`` x (``IQ_DEPTH`` - 1) / 2 flops, which records the order in which the
entries were filled. When an entry is written, it is marked younger than every valid entry. An entry requests
select when it is valid, both sources are ready, it is not killed by a flush in that cycle and the throttle allows a
select in that cycle. It is granted when no older entry requests. The grant is one-hot and reads the entry's payload
into the issue register through an AND-OR mux. The per-entry flush kill flags and the throttle's permission are
computed from registers in parallel with the CAM, so they enter the loop as one more input of the request gate. The
throttle keeps a history of the selects of the last seven cycles.

The queue also keeps the count of credits owed to rename and returns at most one per cycle, as described under
Dispatch and credits in :doc:`interface`. It reports to the lane clock gate whether it holds anything.

Operand staging
~~~~~~~~~~~~~~~

In S+1 every used source whose value comes from the register file drives its read address from the issue register.
The op then moves into a register that sends the late-bypass request tags in S+2. The operand mux selects are decoded
to one-hot in S+2 and registered, so that only data arrives late at the muxes. In S+3 each source's 5-way mux takes
the register-file data, the lane's own result register, partner A's or partner B's result, or the late-bypass return,
and writes a 64-bit staging register. The op fields needed in S+4 (opcode, immediate, destination, ROB index and the
last-arrival bit) travel with the operands.

ALU
~~~

The ALU is combinational between the staging registers and the result register. It performs the operations listed
under Operations in :doc:`interface`, including the word forms. For a branch it evaluates the condition on the same
operands and compares the computed direction with the predicted direction carried in the opcode.

Result driver
~~~~~~~~~~~~~

The result register (valid, tag and 64-bit data) is written at the end of S+4. In S+5 it drives the lane's result
outputs, which the top carries to the ``res_`` port, to both partner lanes and to both late-bypass copies, and it
drives the lane's own operand muxes. The completion event registers (valid, ROB index, branch, taken, mispredict and
last) are also written at the end of S+4, and the top registers the event once more.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 16 20 24 40

   * - unit
     - module
     - instances and place
     - contents
   * - dispatch pipeline
     - ``ieu_dispatch``
     - ``u_dispatch_west`` (slots 0 to 3) and ``u_dispatch_east`` (slots 4 to 7), at the north end of each spine
     - slot registers, port and slot-register wakeup compares, packet decode, credit and completion registers
   * - tag repeaters
     - ``ieu_tag_repeater``
     - ``u_repeater_west`` and ``u_repeater_east``, at mid-height of each spine
     - registers of all eight issued tags and both load announcements
   * - late bypass
     - ``ieu_late_bypass``
     - ``u_bypass_west`` (lanes 0 to 3) and ``u_bypass_east`` (lanes 4 to 7), at the foot of each spine
     - data registers of all eight result buses and both load buses, registered tag match, two 64-bit returns per lane
   * - redirect pick
     - ``ieu_redirect_pick``
     - one, at the north edge
     - oldest mispredict of the cycle, redirect record, ``redir_`` register

Dispatch pipeline
~~~~~~~~~~~~~~~~~

Each slot register holds one op on its way to its lane. Its valid bit takes reset from the port, as :doc:`interface`
requires. The reset is registered beside the slot registers and applied at their output, for the same reason as for
the flush copies, and so is the load bit of the configuration packet stage. The sources of an op on the dispatch port (C0) must be compared with the ten repeater outputs of
the same cycle, and with those of C0+1. Both compares are made in C0+1 from the slot register: the first against a
copy of the repeater outputs registered at the end of C0, the second against the repeater outputs themselves. A hit
in either sets the ready bit that goes to the lane. At 1.0 GHz the first compare did not fit behind the dispatch
pins' 500 ps in C0 (run 032), and the lane reads the ready bits only with the slot's valid bit. In the cycle after a
flush both compares ignore the repeater tags that the flush kills, using the repeaters' registered ROB indices. The
west copy decodes the configuration packets of slot 0, and each spine keeps its own copy of the lane enables and the
throttle value. Each slot also has a credit register between the lane and the ``disp_credit`` port, and a set of
completion registers between the lane and the ``cmp_`` ports. A completion event of S+5 is killed by a flush of
S+4. The registers load the event unkilled, and the kill is applied at their output in S+6 against a second copy of
that flush, since the events arrive late from the lanes and the registers stand at the north pins.

The flush packet is decoded at the port. Each lane, each repeater, the redirect pick and each dispatch copy load a
flush register of their own from that decode in the flush cycle, so that every copy can be placed beside the logic
that it kills. A single copy in the west spine left the flush index 17 buffers deep to the west lanes at the first
placement. The decode leaves reset out. Each copy registers ``core_rst_n`` beside itself in the flush cycle and is
masked with that register in F+1, which gives the same flush as a decode that includes reset, while the reset pin,
a spine's length away at the south edge, only has to reach a register. Each copy's index loads through a clock gate
that the decode enables, so it is clocked in flush cycles only.

Tag repeaters
~~~~~~~~~~~~~

Each repeater registers the issued tags of all eight lanes (valid, tag and ROB index) and both load announcements,
and drives the ``wake_`` inputs of the four lanes of its spine. The two repeaters hold the same values. Each keeps
two flush copies, one for the lanes' tags and one for the load announcements, so that the kill of an announcement can
be computed near the east pins. The broadcast takes two register stages. In S+1 an issued tag travels only to the two repeaters, and in S+2 each repeater drives the four
lanes of its spine, which register the tag at their input. A repeater kills tags in the cycle after a flush only, at
its register input. The killed tags that it still shows in that cycle reach no op dispatched after the flush, because
the dispatch compares mask them and the lanes hold no op dispatched in the flush cycle.

``cmp_wake_`` is driven by a third register set at the north edge, which loads the same tags, announcements and ROB
indices and kills at its input in the cycle after a flush, as the repeaters do. A tag that enters in the flush cycle
itself is killed at the register output in the next cycle, by a compare of its registered ROB index with the set's
own flush register, which holds the flush of the port. The port is thus free of killed tags from the cycle after the
flush, as :doc:`interface` requires. The compare stands after the registers because at their input it sat behind
the dispatch pins' 500 ps and the flush index's broadcast, a path that missed 1.0 GHz by 90 ps (run 032). The
registers stand under their pins, and their outputs have 360 ps to the pins at 1.0 GHz (the period less the 610 ps
budget and the uncertainty).

Late bypass
~~~~~~~~~~~

Each copy registers the data of the eight result buses and the two load buses at the end of every cycle. The data
registers of an idle bus are clock-gated. In the same cycle the copy compares the request tags of its four lanes with
the tags of the valid buses and registers the one-hot match, and in the next cycle it returns the matched data. The
copies stand at the foot of the spines, beside the south edge where the result buses leave the cluster.

Redirect pick
~~~~~~~~~~~~~

The pick chooses the oldest mispredicted branch among the eight lanes' completion events by ROB age and sends it if
it is older than the recorded redirect. The record and its flush rule are given under Redirect in :doc:`interface`.

Pipeline
--------

S is the cycle in which an op is selected, and C0 the cycle in which it is on the dispatch port. Each row names the
work done for one op in that cycle, as a consumer up to S+4 and as a producer after, and the registers written at the
end of the cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 14 38 38

   * - cycle
     - stage
     - lane
     - top
   * - C0
     - port
     -
     - slot register and the copy of the repeater outputs written
   * - C0+1
     - slot
     -
     - port and slot-register wakeup compares, lane input register written
   * - C0+2
     - input
     - input-register wakeup compare, queue entry written
     -
   * - S
     - select
     - CAM, ready OR, age-matrix select, payload read, issue register written
     -
   * - S+1
     - read address
     - register-file read address from the issue register, issued tag sent to the partners and the repeaters
     - repeaters register the issued tag
   * - S+2
     - register file
     - own and partner tags at the comparators, late-bypass request, mux selects registered
     - repeaters drive ``cmp_wake_`` and the other lanes' ``wake_`` inputs
   * - S+3
     - operand
     - 5-way operand muxes, staging registers written
     - late bypass returns data requested in S+2
   * - S+4
     - execute
     - ALU and branch compare, result and completion event registers written
     -
   * - S+5
     - result
     - result register drives the result bus and the direct paths
     - late bypass registers the buses, redirect pick, completion registers written
   * - S+6
     - late
     -
     - completion and redirect registers drive the north edge, late bypass returns the result to consumers in the
       other lanes

One-cycle paths
---------------

Two paths must close in one cycle by construction: the wakeup-select loop inside the lane, and a partner's result
register to the consumer's staging register across the spine. The tables below estimate both at SS from the kit's SS
Liberty tables (0.63 V, 100 C). Each path was written as a gate-level netlist with the full fanout of every net
instanced, and timed with ideal clocks of 40 ps transition at the flops, with the slew at every pin propagated
along the path. All cells are LVT, and the flops are ``SDFH``
scan flops. Wire is counted at 0.173 fF/um and 32 ohm/um, the platform's signal-wire values, with 5 um on every
net not listed. The 5% derate multiplies the data path, and the setup time of the capturing flop is added. The time
available is the period less the setup uncertainty, 1,111 - 30 = 1,081 ps. The clock derate on the branches of the
tree that the launching and capturing flops do not share is left out, because the trees do not exist yet, and comes
out of the margin. All figures are estimates until placement.

.. list-table:: Wakeup-select loop, ``IQ_DEPTH`` 20
   :header-rows: 1
   :widths: 34 30 26 10

   * - step
     - cells
     - load
     - ps
   * - tag register, clock to output
     - ``SDFHx1``
     - two buffers, 5 um
     - 78
   * - tag broadcast to one source column
     - ``BUFx4f``
     - 20 comparators, 50 um (27 fF)
     - 60
   * - 8-bit compare with tag valid
     - ``XNOR2xp5``, ``NAND3xp33``, ``NOR3xp33``
     - one gate each
     - 99
   * - ready OR over 10 ways and the held ready bit
     - ``NOR3xp33``, ``NAND4xp75``
     - one gate each
     - 53
   * - request (other source, valid, kill, throttle)
     - ``NAND3xp33``, ``INVx3``
     - 20 entries, 40 um (18 fF)
     - 88
   * - age-matrix select over 20 entries
     - ``AOI22xp5``, ``NAND4xp75``, ``NOR3x1``
     - one gate each
     - 83
   * - grant fanout to 84 payload bits
     - ``BUFx6f``, ``BUFx4f``
     - 4 x 21 gates, 20 um each
     - 66
   * - payload AND-OR mux, 20 to 1
     - ``AOI22xp5``, ``NAND4xp75``, ``NOR3xp33``
     - issue register
     - 94
   * - sum at SS
     -
     -
     - 621
   * - with 5% derate
     -
     -
     - 652
   * - issue register setup
     - ``SDFHx1``
     -
     - 27
   * - required
     -
     -
     - 679
   * - margin against 1,081 ps
     -
     -
     - 402

At ``IQ_DEPTH`` 32 the broadcast and request nets carry 32 loads and the age-matrix AND needs one more gate level. The
same estimate then gives 730 ps of derated delay and 26 ps of setup, a margin of 326 ps, so the loop closes over the
whole allowed range of depths.

.. list-table:: Partner bypass, partner A across the spine
   :header-rows: 1
   :widths: 34 30 26 10

   * - step
     - cells
     - load
     - ps
   * - partner result register, clock to output
     - ``SDFHx2``
     - output buffer, 2 um
     - 68
   * - lane output buffer, lane pins and boundary wire
     - ``BUFx4f``
     - 10 + 24 + 10 um, three branch buffers in the top, two mux inputs (10 fF)
     - 34
   * - wire RC of the 44 um, Elmore
     -
     -
     - 7
   * - 5-way operand mux
     - ``AOI222xp33``, ``NAND2xp5``
     - staging register
     - 58
   * - sum at SS
     -
     -
     - 167
   * - with 5% derate
     -
     -
     - 175
   * - staging register setup
     - ``SDFHx1``
     -
     - 25
   * - required
     -
     -
     - 200
   * - margin against 1,081 ps
     -
     -
     - 881

Partner B lies above or below the producer. With both lane rows in the same orientation its wire runs about 110 um
along the spine instead of 24 um. The same estimate then gives 279 ps, of which 51 ps is the Elmore delay of the
longer wire, so the path closes with either orientation of the lower row. The choice between them is one of routing
space in the spine (:doc:`floorplan`).

The loop has the smaller margin. Its estimate leaves out what placement adds, such as longer broadcast wires if the
entries spread out and the buffering that synthesis chooses. The partner path is short in logic. Its risk lies in
how its one cycle is split between two lanes and the top, which is derived in :doc:`budgets`.

Floorplan
---------

The cluster is a comb. Two vertical spines of top logic run from the north edge down to a base along the south edge.
Each spine serves four lanes, two on each side, and every lane turns its long edge, which carries all of its pins,
toward its spine. The lanes west of a spine are mirrored about the vertical axis so that the same pin edge faces the
spine. The channel between the two middle lane columns and the channel between the upper and lower lane rows are
plain routing channels.

.. code-block:: text

           north: disp_  cmp_  cmp_wake_  redir_  scan_
     +------+-----+------+--+------+-----+------+
     |  L0  |  W  |  L1  |  |  L4  |  E  |  L5  |
     |  MY  |  s  |      |  |  MY  |  s  |      |
     +------+  p  +------+  +------+  p  +------+
     |  L2  |  i  |  L3  |  |  L6  |  i  |  L7  |
     |  MY  |  n  |      |  |  MY  |  n  |      |
     +------+-----+------+--+------+-----+------+
     |  base: late-bypass copies, clock root     |  east: ld_wake_  ld_
     +-------------------------------------------+
           south: rf_raddr  rf_rdata  res_  core_clk  core_rst_n

The slot registers and the scan ports sit at the top of each spine, the repeaters at mid-height and the late-bypass
copies at the foot. The load ports enter on the east edge where the base and the row channel meet it, because the
lanes block the rest of that edge from M1 to M6. Lane pins are ordered by data flow along the spine edge: dispatch,
configuration, flush and wakeup pins toward the lane's north end, completion pins next, and register-file, result,
partner and bypass pins toward its south end. The register-file address goes last, at the south end, because it
crosses the lower half of the cluster to the south pins. The clock pin sits at the same point of every lane.

The vertical partner wires are counted in the spine width. If the first placement shows a spine over-full, the lower
row is mirrored about the horizontal axis so that vertical partners meet at the row channel.

.. list-table::
   :header-rows: 1

   * - target
     - lane
     - cluster
   * - outline
     - about 2:1, tall, at 54% utilization
     - near square, channels of at most 10 um
   * - pins
     - all on the long edge that faces the spine
     - on the edges shown above
   * - routing layers
     - M1 to M6
     - signals M1 to M7, M8 and M9 power only

The lane, spine, base and cluster sizes are derived in :doc:`floorplan`.

Clocking
--------

There is one clock. ``core_clk`` runs the functional mode, and the scan shift clock ``scan_clk`` is defined on the
same port in the shift mode only. There is no asynchronous clock and no clock-domain crossing.

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - period
     - timed at
   * - ``func``
     - ``core_clk``
     - 1.111 ns (900 MHz grade), 1.000 ns (1.0 GHz grade)
     - setup at SS (0.63 V, 100 C), hold at SS and FF
   * - ``shift``
     - ``scan_clk``
     - 10 ns (100 MHz)
     - ``scan_en`` free, timed from its port to every SE pin and clock gate test enable

The clock uncertainty is 30 ps for setup and 10 ps for hold, and a 5% derate is applied early and late as the
specification's on-chip variation.

The cluster is sold in two speed grades, binned by test from one silicon, so both grades are one RTL, one netlist
and one layout. The layout is closed at 1.0 GHz and signed off at both periods. The input and output delays at the
cluster's ports are the specification's in picoseconds in both grades, because the register file, rename and the
load-store unit do not get faster with the cluster, so every port path and every register-to-register path has
111 ps less at 1.0 GHz. The shift mode is the same in both grades. Dynamic power grows with the clock, and the
static drop of each level is held to 0.7% in the lane and 1.7% in the top at the 1.0 GHz workload, against 0.6% and
1.8% at 900 MHz, within the same 3% at 1.25 times the workload (:doc:`ir`).

``core_clk`` enters at the centre of the south edge. The root buffer sits in the base, and a trunk runs along the base
to the foot of each spine and up the spine. Each lane's clock pin is tapped from the spine trunk at equal length. The
top's tree is balanced against each lane's insertion delay taken from the lane's timing view, so the registers of the
top and of all eight lanes switch together.

Clock gates are used throughout, always through ``ieu_clock_gate``. There is one per queue entry write, one per
pipeline register group, with the valid bits left on the ungated clock, one per late-bypass bus, which stops its data
registers while the bus is idle, and one per lane. Each flush copy's index, the configuration packet stage and
the redirect registers have gates of their own, enabled by the port's flush decode, by the configuration packet
decode and by any mispredict event of the lanes. The lane enables and the throttle load through a gate enabled by
the configuration load or by reset. The registered copy of the repeater outputs in each dispatch
copy is gated as a whole, valid bits included, and loads in any cycle in which a slot of that copy loads, because
it is read only by the port compare of a slot in the cycle after that slot loaded. The lane gate sits inside the
lane right after its clock pin, so the top's tree itself is never gated. When a lane's clock may stop is stated under Configuration in
:doc:`interface`. In the shift mode ``scan_en`` holds every gate open.

Reset
-----

``core_rst_n`` is synchronous and active low, and enters at the centre of the south edge beside the clock. It
reaches three groups of registers. The slot registers at the top of each spine, the repeaters and the flush copies
take it straight from the port, so that wire crosses the height of the cluster within one cycle. The slot registers,
the configuration packet stage and the flush copies register it beside themselves and apply it at their outputs
(Dispatch pipeline). A copy registered in the base drives
the lanes' reset pins and the rest of the top. A second copy registered inside each lane resets the rest of the lane.
The order in which these copies release, and what reset does, are given under Reset in :doc:`interface`.

Only control state is reset: valid bits, queue state, credit counts, configuration and the redirect record. Data and
payload registers are not reset, so the reset net reaches only the control registers and the wide data paths carry
no reset gating.

Test
----

Scan is full and uses mux-D scan flops (``SDFH`` cells). These have an inverted output only, so a chain can invert
the data shifted through it. A chain holds at most 300 flops. Each lane has 16 chains of its own and the top has 12,
and every chain runs from a ``scan_in`` port to a ``scan_out`` port of the cluster, 140 in all. The lane's chains are
declared as ports in its RTL and tied low there until the flow swaps the flops after the floorplan and stitches them
by location after the first global placement. ``scan_en`` is distributed by a buffer tree.

The chain counts follow from the flop estimate below. The lane's chain ports are fixed before ``IQ_DEPTH`` is set, so
the lane count must hold at 32 entries, where 13 chains are the minimum. Sixteen chains keep every chain about 20%
below the limit there, as room for the error of the estimate. The synthesized design has 3,695 flops in a lane, which
the flow stitches into 16 chains of 230 or 231, and 3,176 in the top, 12 chains of 264 or 265. The top had 2,834
until the changes for the 1.0 GHz grade added copies of the flush, the reset, the wakeup tags and the ROB indices.

.. list-table::
   :header-rows: 1

   * - registers
     - flops at ``IQ_DEPTH`` 20
     - flops at ``IQ_DEPTH`` 32
   * - queue entries, 86 flops each
     - 1,720
     - 2,752
   * - age matrix
     - 190
     - 496
   * - lane input, comparator tag and issue registers, credit and throttle state
     - 300
     - 300
   * - operand staging
     - 230
     - 230
   * - result driver and reset copy
     - 90
     - 90
   * - lane, estimate
     - 2,530 (9 chains at least, 159 per chain on 16)
     - 3,870 (13 chains at least, 242 per chain on 16)
   * - top, estimate: slot registers 616, credit and completion 120, repeaters 360, late bypass 1,440, redirect,
       configuration, flush and reset 60
     - 2,600 (9 chains at least, 217 per chain on 12)
     - 2,600

The chain assignment at the cluster ports is given in the port table of :doc:`interface`.

Power grid and IR drop
----------------------

One grid definition serves the lanes and the top. In the lane, M1 and M2 rails along the cell rows are tied to M5
vertical and M6 horizontal straps, and the M6 straps are the lane's supply pins. The top draws the same M1 to M6 grid
in the spines and the base, and adds M7 vertical straps over the whole cluster, lanes included, then M8 horizontal and
M9 vertical straps. M8 and M9 carry power only.

VDD and VSS bumps alternate on a 50 um array. Its first site lies 25 um from the lower left corner of the cluster in
both directions. The grid script draws a square landing on M9 at each bump site. The landings are the only feed
points of the grid, and sign-off takes its power sources at the points of that rail's M9 straps under each landing.

The specification allows 3% static drop per rail at 1.25 times the peak workload power. Static drop is linear in the
current, so the same limit is 3% / 1.25 = 2.4% at the workload power that sign-off simulates. A lane's current flows
first through the top's grid to the lane's M6 pins and then through the lane's own straps and rails, so the two drops
add. The limit is shared out between the levels as below.

.. list-table::
   :header-rows: 1

   * - share
     - measured
     - static drop per rail
   * - lane
     - from the lane's M6 pins to its cells
     - 0.6% at workload power
   * - top
     - from the bumps to the lane pins and to the top's cells
     - 1.8% at workload power
   * - cluster
     - from the bumps to every cell of the assembled cluster
     - 3% at 1.25 times workload power

The project's own IR report runs on the assembled cluster at 1.25 times the workload power, reports each rail and
names the worst instance. No strap is removed after IR sign-off.

RTL freeze
----------

The RTL is frozen at commit ad2c3dc. A later change to ``rtl/`` needs a reason from a report, a review finding or a
failing test, named in its commit message, and the line and branch coverage of the testbench is held at 90% or more
by every landing.

Sizes
-----

The size of the lane depends mostly on ``IQ_DEPTH``. It is planned at 20 entries, and the first synthesis sets it,
between 16 and 32, to bring a lane nearest 24,000 cells. Each entry costs about 430 cells (its 86 flops, 240
comparator cells and its share of the age matrix, select and payload mux), so the allowed range moves a lane by about
6,900 cells. Throughput does not depend on the depth.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - cells per lane
     - about 24,000
   * - cells in the top
     - about 18,000
   * - unique cells
     - about 42,000
   * - placed cells
     - about 210,000 (8 x 24,000 + 18,000)
   * - threshold voltage mix
     - SLVT at most 28% of the cells of the whole cluster, LVT for the rest
   * - throughput
     - 8 issues per cycle in the sustained workload, printed by the testbench as ``FIGURE issues_per_cycle``
   * - dispatch to issue
     - at most 5 cycles for an op with ready operands and no contention, printed as
       ``FIGURE dispatch_to_issue_cycles``
