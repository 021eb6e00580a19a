Interface
=========

This chapter defines what is seen at the ports of the cluster ``ieu`` and of the lane partition ``ieu_lane``, cycle by
cycle. It is complete enough to write a reference model or a testbench from. Every rule here is normative. The
reference model and the testbench implement exactly these rules, and where the register-transfer level differs, the
register-transfer level is wrong.

Conventions
-----------

All logic runs on ``core_clk``, rising edge. A value "in cycle N" is the value held between the rising edge that starts
cycle N and the one that ends it. A register "written at the end of N" shows its new value in N+1. Bit vectors that
group per-lane fields place lane ``l`` at ``[l*W +: W]``. Register-file read ports of lane ``l`` use index ``2*l+s`` for
source ``s`` (0 or 1).

Widths: a physical register tag is 8 bits, a ROB index 9 bits (256 entries and a wrap bit), an immediate 32 bits, an
opcode 8 bits, data 64 bits.

Age of ROB indices
~~~~~~~~~~~~~~~~~~

Two live ops are never more than 255 ROB entries apart. Op ``a`` is older than op ``b`` when ``(b - a) mod 512`` lies
between 1 and 255. A flush at index ``f`` kills op ``r`` when ``(r - f) mod 512`` lies between 1 and 256. The upper
bound of 256 lets a flush at the index just before the oldest op of a full ROB kill all 256 ops.

Cluster ports
-------------

Budgets are the specification's, in ``func``, counted from the mean clock arrival at the registers. Every input is
driven by ``BUFx4_ASAP7_75t_L`` and every output drives 10 fF.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - edge
     - budget
     - meaning
   * - ``disp_valid``
     - in
     - 8
     - north
     - 500 ps
     - slot ``l`` carries an op for lane ``l`` (slot 0 also carries packets)
   * - ``disp_opcode``
     - in
     - 8 x 8
     - north
     - 500 ps
     - operation, see `Operations`_
   * - ``disp_imm``
     - in
     - 8 x 32
     - north
     - 500 ps
     - immediate
   * - ``disp_src1_tag``, ``disp_src2_tag``
     - in
     - 8 x 8 each
     - north
     - 500 ps
     - source tags
   * - ``disp_src1_ready``, ``disp_src2_ready``
     - in
     - 8 each
     - north
     - 500 ps
     - source ready at dispatch
   * - ``disp_dst_valid``, ``disp_dst_tag``
     - in
     - 8, 8 x 8
     - north
     - 500 ps
     - op writes destination tag
   * - ``disp_rob``
     - in
     - 8 x 9
     - north
     - 500 ps
     - ROB index (the flush index on a flush packet)
   * - ``disp_credit``
     - out
     - 8
     - north
     - 610 ps
     - one pulse per freed queue entry
   * - ``cmp_valid``, ``cmp_rob``
     - out
     - 8, 8 x 9
     - north
     - 610 ps
     - op completed
   * - ``cmp_branch``, ``cmp_taken``, ``cmp_mispredict``
     - out
     - 8 each
     - north
     - 610 ps
     - branch outcome
   * - ``cmp_last``
     - out
     - 8
     - north
     - 610 ps
     - source 2 became ready after source 1
   * - ``cmp_wake_valid``, ``cmp_wake_tag``
     - out
     - 10, 10 x 8
     - north
     - 610 ps
     - repeated tags, lanes 0 to 7 then load ports 0 and 1
   * - ``redir_valid``, ``redir_rob``, ``redir_taken``
     - out
     - 1, 9, 1
     - north
     - 610 ps
     - redirect toward the front end
   * - ``rf_raddr_valid``, ``rf_raddr``
     - out
     - 16, 16 x 8
     - south
     - 610 ps
     - register-file read request
   * - ``rf_rdata``
     - in
     - 16 x 64
     - south
     - 445 ps
     - register-file read data
   * - ``res_valid``, ``res_tag``, ``res_data``
     - out
     - 8, 8 x 8, 8 x 64
     - south
     - 500 ps
     - result buses (register-file writes)
   * - ``ld_wake_valid``, ``ld_wake_tag``, ``ld_wake_rob``
     - in
     - 2, 2 x 8, 2 x 9
     - east
     - 555 ps
     - load wakeup announcement
   * - ``ld_valid``, ``ld_tag``, ``ld_data``
     - in
     - 2, 2 x 8, 2 x 64
     - east
     - 555 ps
     - load result
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1 each
     - south
     - reset 500 ps
     - clock, synchronous active-low reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 140, 140
     - north
     - 40% of 10 ns in ``shift``
     - scan; lane ``l`` owns chains ``16*l`` to ``16*l+15``, the top owns 128 to 139

Operations
----------

An op carries an opcode, a 32-bit immediate, two source tags with ready bits, a destination valid bit and tag, and its
ROB index. ``imm`` means the immediate sign-extended to 64 bits, ``a`` and ``b`` the values of sources 1 and 2.

.. list-table::
   :header-rows: 1

   * - opcode bits
     - operation
   * - ``0 0 w 0 f f f f``
     - register-register ALU op on ``a`` and ``b``
   * - ``0 1 w 0 f f f f``
     - register-immediate ALU op on ``a`` and ``imm``; source 2 is not used
   * - ``1 0 0 0 p c c c``
     - conditional branch comparing ``a`` and ``b``; ``p`` is the predicted direction (1 taken), ``ccc`` the RV64
       branch condition (0 BEQ, 1 BNE, 4 BLT, 5 BGE, 6 BLTU, 7 BGEU)
   * - ``1111 1110`` (``FE``)
     - configuration packet, slot 0 only
   * - ``1111 1111`` (``FF``)
     - flush packet, slot 0 only

ALU function codes ``ffff``: 0 add, 1 subtract, 2 shift left logical, 3 set-less-than, 4 set-less-than unsigned,
5 exclusive or, 6 shift right logical, 7 shift right arithmetic, 8 or, 9 and, 10 load immediate (the result is
``imm``, and neither source is used). Shifts take the shift amount from the low 6 bits of the second operand. With
``w`` set (add, subtract and the three shifts only) the operation is done on 32 bits, the shift amount is the low 5
bits, and the 32-bit result is sign-extended. Set-less-than gives 1 or 0.

Rename sends no other opcode. It sets ``disp_dst_valid`` for every ALU op and clears it for branches, and it marks a
source that the opcode does not use as ready. The cluster ignores the tag of an unused source and never reads it.

Dispatch and credits
--------------------

Rename keeps one credit counter per lane. The counter is ``IQ_DEPTH`` in the first cycle after reset ends, drops by
one for each op sent to that lane and rises by one for each cycle in which ``disp_credit[l]`` is high. A credit
seen in cycle t can be spent from t+1. Rename sends
an op to a lane only while it holds a credit. Configuration and flush packets use no credit. The ops of one cycle can
take their ROB indices in any order of slots.

An op on slot ``l`` in cycle C0 is written into the top's slot register at the end of C0, into the lane's input
register at the end of C0+1 and into a queue entry at the end of C0+2. It can be selected from C0+3. An op with ready
sources and no older eligible op in its lane is selected in C0+3, so its dispatch-to-issue time is 3 cycles.

A queue entry is freed in the cycle in which its op is selected. Each lane keeps a count of credits owed. In every
cycle the freed entries of that cycle (one selected op, and the ops killed by a flush, see `Flush`_) are added to
the count. If the lane is enabled in that cycle and the count including them is not zero, one credit is sent and the
count drops by one. A credit sent in cycle X appears on ``disp_credit`` in X+2. An op selected in S with no backlog
therefore returns its credit on ``disp_credit`` in S+2.

Wakeup
------

An issued op that writes a destination broadcasts its tag. The tag of an op selected in S is seen:

.. list-table::
   :header-rows: 1

   * - where
     - cycle
   * - by the comparators of its own lane and of its two partner lanes
     - S+2
   * - on ``cmp_wake_`` and by the top's dispatch-path comparators
     - S+2
   * - by the comparators of the five other lanes
     - S+3

A load announced on ``ld_wake_`` in cycle A appears on ``cmp_wake_`` and at the top's comparators in A+1, and at the
comparators of all eight lanes in A+2. Its data arrives on ``ld_`` in exactly A+4.

Rename marks a source ready if its tag appeared on ``cmp_wake_`` in any cycle before the op's dispatch cycle. Every
later wakeup is caught by the cluster: the op on the port in C0 is compared with ``cmp_wake_`` of C0, the op in the
top's slot register with ``cmp_wake_`` of C0+1, the op in the lane input register with the lane's comparator tags of
C0+2, and a queue entry with the lane's comparator tags in every cycle.

Operand sources
~~~~~~~~~~~~~~~

Each source of a queued op has a ready bit, a count ``since`` (0, 1, or 2 meaning 2 or more) and a producer kind
(own lane, partner A, partner B, or other). A source that was ready when the op reached the lane input register
(ready at dispatch, or caught by the top) has ``since`` = 2. A hit in the lane comparators in cycle X sets the source
ready with ``since`` = 0 in X for the own lane and the partners, and ``since`` = 1 in X for other lanes and loads.
A hit on a source that is already ready changes nothing. ``since`` then rises by one each cycle up to 2. For an op
selected in S, each used source takes its value in S+3 from:

.. list-table::
   :header-rows: 1

   * - ``since`` in S
     - path in S+3
   * - 0
     - the direct result path of the producer lane (own or partner), which holds the result in S+3
   * - 1
     - the late-bypass return, requested by tag in S+2
   * - 2
     - the register file, read with ``rf_raddr`` in S+1

So a consumer of an own-lane or partner result can be selected 2 cycles after its producer, a consumer of another
lane's result 3 cycles after it, and a consumer of a load announced in A can be selected in A+2.

Select
~~~~~~

An entry is eligible in a cycle when it is valid, both sources are ready, and it is not being killed by a flush in
that cycle. Each lane selects at most one op per cycle, the oldest eligible entry by order of arrival in its queue.
With throttle value T, a lane selects in cycle S only if it selected in fewer than 8-T of the cycles S-7 to S-1.
T = 0 never holds a select back.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - cycle
     - seen at the ports
   * - S+1
     - ``rf_raddr_valid`` high with the source tag for each used source whose path is the register file
   * - S+3
     - ``rf_rdata`` holds the register-file data for those reads
   * - S+5
     - ``res_valid``, ``res_tag``, ``res_data`` for an op that writes a destination
   * - S+6
     - ``cmp_valid`` and the completion fields for every op; ``redir_`` if the op caused a redirect

``cmp_branch`` is high for a branch, ``cmp_taken`` gives its computed direction and ``cmp_mispredict`` is high when
that differs from the predicted direction. For ALU ops these three are low. While ``cmp_valid[l]`` is low, the four
flags of lane ``l`` are low, and while ``redir_valid`` is low, ``redir_rob`` and ``redir_taken`` are low, so that no
control output is unknown after reset. ``cmp_last`` is high when source 2 became
ready in a later cycle than source 1. Readiness established before the op reached the lane input register (by
rename, at the port or in the top's slot register) counts as one cycle, the earliest, and an unused source counts
as ready then. Ties therefore give 0, and so does every op with an unused source.

Late bypass
~~~~~~~~~~~

Each late-bypass copy registers, at the end of every cycle, the data of the eight result buses and the two load
buses. In the same cycle it compares each request tag of its four lanes with the tags of valid result and load
buses of that cycle and registers the match. In the next cycle it returns the data of the matched bus. Rename and
the load-store unit keep tags unique, so at most one bus matches.

Redirect
--------

The redirect pick keeps a record of the oldest redirect sent, empty after reset. In each cycle its candidates are
the mispredicted branches of that cycle's lane events (S+5), less those killed by a flush in that cycle. The oldest
candidate is sent if the record is empty or the candidate is older than the record, and it then becomes the record.
``redir_valid`` is high for one cycle, in S+6, with the branch's ROB index and computed direction. A younger
candidate of the same cycle is dropped, because it lies on the older one's wrong path. A flush at ``f`` in F empties
the record in F+1 only if the record is at ``f`` or killed by ``f``; that emptied record already applies to the
candidates of F+1.

Flush
-----

A flush packet on slot 0 in cycle F (``disp_valid[0]``, opcode ``FF``, index ``f`` on ``disp_rob[8:0]``) kills every
op younger than ``f`` (see `Age of ROB indices`_). Its other fields are ignored. ``f`` is the index of a live op or
the index just before the oldest live op, and any index while no op is live. Rename sends nothing on slots 1 to 7 in
a flush cycle, so the slot registers hold no op in F+1. In F+1 every stage of the cluster removes its killed ops: the
lane input registers, the queue entries (which are not eligible in F+1), every pipeline register, the repeaters and
the completion registers.

.. list-table::
   :header-rows: 1

   * - output
     - free of killed ops from
   * - ``cmp_wake_valid``
     - F+1
   * - ``rf_raddr_valid``, ``res_valid``, ``cmp_valid``, ``redir_valid``
     - F+2

In F and F+1 those other outputs can still show killed ops, each with its own fields, and rename and the ROB ignore
them. No killed op wakes an op dispatched in F+1 or later. Every killed op that had not yet freed a queue entry frees
it in F+1 and returns its credit. From F+1 rename may dispatch again and reuse the tags and ROB indices of killed ops.

Load announcements in F and F+1 of loads younger than ``f`` are dropped. From F+2 on the load-store unit announces
no load that the flush killed. Loads issued after the flush, which may reuse killed ROB indices, are announced from
F+2 on. Data on ``ld_`` for a dropped announcement is ignored.

Configuration
-------------

A configuration packet on slot 0 in cycle E (``disp_valid[0]``, opcode ``FE``) carries the lane enable mask in
``disp_imm[7:0]`` and the throttle value T in ``disp_imm[10:8]``. Its other fields are ignored. The lanes use the new
values from E+2. After reset every lane is enabled and T is 0. Ops may be sent on slots 1 to 7 in the cycle of a
configuration packet.

A cleared enable stops the lane's credit return, and its owed count keeps growing. Ops already sent to the lane are
still executed. Rename may still send ops to a disabled lane with the credits that it holds, and they are executed.
The clock of a disabled lane stops once the lane is empty, no op for it is in the top's slot register or its input
register, and reset is not asserted. Clock gating is never visible at the ports.

Reset
-----

``core_rst_n`` is low for at least four cycles, R0 to R1-1. The top's slot registers and the repeaters take reset
from the port. A copy registered in the base resets the lane input registers, the lane registers that drive lane
outputs and the rest of the top. A second copy registered in each lane resets the rest of the lane. So the stages
leave reset one after another in the order in which an op dispatched in R1 reaches them, and that op is accepted
and executed. Inputs are ignored while ``core_rst_n`` is low. Every valid output (``disp_credit``, ``cmp_valid``,
``cmp_wake_valid``, ``redir_valid``, ``rf_raddr_valid``, ``res_valid``) is low from R0+2 through R1. From R1+1 the
outputs follow the ops and announcements accepted from R1 on. Reset empties every queue and pipeline, clears the owed credits and
the redirect record, enables every lane and sets T to 0. Rename's counters start at ``IQ_DEPTH`` in R1.

There is one clock domain, so a reset of the cluster is a reset of the whole domain.

Contracts of the neighbours
---------------------------

Register file
    A read requested in D-2 returns data in D that reflects every ``res_`` and ``ld_`` write presented in D-2 or
    earlier.

Load-store unit
    The data of a load announced on port ``j`` in A arrives on ``ld_`` port ``j`` in A+4, with the same tag. Each
    announcement carries the load's ROB index. Two live ops never share a destination tag.

Rename
    Credits start at ``IQ_DEPTH``. Ready bits come from ``cmp_wake_`` of earlier cycles. A flush cycle carries nothing
    on slots 1 to 7. A tag is not reused while an op that reads or writes it is in flight.

When requests meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two mispredicts in one cycle
     - the older is sent (if older than the record), the younger is dropped
   * - mispredict and flush in F+1
     - killed candidates are dropped; the record is emptied first if the flush empties it
   * - flush with dispatch
     - no op on slots 1 to 7 in F; ops on any slot in F+1 are accepted and never killed by that flush
   * - configuration with dispatch
     - ops on slots 1 to 7 in E are accepted; an op for a lane disabled by the packet is still executed
   * - load announced in F or F+1, younger than the flush
     - dropped; its data is ignored
   * - credit and kill in one cycle
     - both free entries; one credit leaves per cycle and the rest is owed
   * - wakeup in the dispatch cycle
     - caught by the port compare; the source reads the register file
   * - two ready ops in one lane
     - the older is selected, the other waits
   * - reset in mid-traffic
     - everything in flight is dropped and no credit for it returns; an op dispatched in R1 is executed

Lane partition
--------------

``ieu_lane`` is one lane, placed eight times. Lane ``l`` has partner A ``l xor 1`` (across the spine) and partner B
``l xor 2`` (above or below it). Its ``wake_`` inputs carry the five other lanes in ascending order, then load ports
0 and 1, all from the repeater outputs. In its flush cycle (F+1) the lane's outputs can still show killed ops, and
from F+2 they show none.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - cycle (op selected in S, on the slot in C0)
   * - ``disp_*``
     - in
     - 77
     - C0+1, from the top's slot register, ready bits including the top's compares
   * - ``disp_credit``
     - out
     - 1
     - credit sent in X shows in X+1
   * - ``cfg_enable``, ``cfg_throttle``
     - in
     - 1, 3
     - from E+2
   * - ``flush_valid``, ``flush_rob``
     - in
     - 1, 9
     - F+1
   * - ``wake_valid``, ``wake_tag``
     - in
     - 7, 7 x 8
     - repeater outputs, S+2 for lanes, A+1 for loads
   * - ``partner_a_issue_*``, ``partner_b_issue_*``
     - in
     - 9 each
     - S+1 of the partner's op
   * - ``issue_valid``, ``issue_tag``, ``issue_rob``
     - out
     - 1, 8, 9
     - S+1, only for ops that write a destination
   * - ``rf_raddr_valid``, ``rf_raddr``
     - out
     - 2, 2 x 8
     - S+1
   * - ``rf_rdata``
     - in
     - 2 x 64
     - S+3
   * - ``partner_a_result``, ``partner_b_result``
     - in
     - 64 each
     - the partner's ``res_data``, used in S+3
   * - ``bypass_request_valid``, ``bypass_request_tag``
     - out
     - 2, 2 x 8
     - S+2
   * - ``bypass_data``
     - in
     - 2 x 64
     - S+3
   * - ``res_valid``, ``res_tag``, ``res_data``
     - out
     - 1, 8, 64
     - S+5
   * - ``cmp_*``
     - out
     - 14
     - S+5, registered by the top for S+6
   * - ``core_rst_n``
     - in
     - 1
     - the cluster's ``core_rst_n`` registered once; inputs are ignored while it is low, and valid outputs are low from
       its second low cycle through its last
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - shift mode only
