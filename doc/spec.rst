.. ===========================================================================
.. spec.rst    Design specification of the ussch block
.. ===========================================================================

========================================
ussch upstream scheduler and MAP builder
========================================

1 Design
========

The ussch block schedules the upstream channel of a remote MAC-PHY node.
Requests from the upstream receive MAC, already resolved to one of 512
service flows, add bytes to the flows' backlogs. A token-bucket engine
refills each flow's credit from the 10.24 MHz timestamp. Once per MAP
interval an allocator reserves the contention and ranging regions and
walks eight priority lists twice. The first pass grants each flow the
least of its backlog, its credit and its deficit quantum. The second pass
hands the minislots that are left to flows that are still backlogged. A
packer converts each grant into whole OFDMA minislots of the flow's data
profile, and the MAP builder streams the resulting IEs to the downstream
MAC while a descriptor of each grant goes to the upstream burst receiver.

The second pass is the reallocation of unused bandwidth described in
*Distributed Queueing in Scalable High Performance Routers*, section IV
(Improvements to the BUP Algorithm), applied without that paper's ordering
of queues by their ratio of bounds.

The block is one flat level, ``ussch``, on IHP SG13G2, closed at 115 MHz
for the 15-year outdoor grade. It holds seven SRAM macros and about 31,000
placed cells. The ports, formats, registers and the outcome of every
conflict are given in the interface datasheet (``doc/interface.rst``).

2 Clocks, resets and modes
==========================

The block has two clocks, two resets and two modes, as listed below.

.. list-table::
   :header-rows: 1

   * - Signal
     - Function (``func``)
     - Scan shift (``shift``)
   * - ``clk_core``
     - 115 MHz (8.695 ns), all logic except the timestamp capture
     - 25 MHz (40 ns) tester clock
   * - ``clk_ts``
     - 10.24 MHz (97.656 ns), asynchronous to ``clk_core``
     - 25 MHz, the same tester clock
   * - ``rst_core_n``
     - asynchronous assert, synchronous release in ``clk_core``
     - held inactive by case analysis
   * - ``rst_ts_n``
     - asynchronous assert, synchronous release in ``clk_ts``
     - held inactive by case analysis
   * - ``scan_mode``
     - 0 (case analysis)
     - 1, test mode
   * - ``scan_en``
     - 0 (case analysis)
     - 1, shift enable

Each reset passes through a ``reset_sync`` wrapper of two flip-flops. While
``scan_mode`` is high the wrapper's output follows the reset port, so that
data shifted into its flip-flops resets nothing, in shift or in capture.
The bypass is selected by ``scan_mode`` and not by ``scan_en`` because
``scan_en`` falls for each capture, and a zero loaded into the second
flip-flop would then clear the core ahead of the capture edge.

The timestamp crosses from ``clk_ts`` to ``clk_core`` as a held word. On
every ``clk_ts`` edge the capture loads ``ts_value`` into a 32-bit holding
register, which has no reset. Outside the timestamp reset each edge also
sets a valid bit and toggles a flag. The flag and the valid bit cross
through two-flop ``bit_sync`` wrappers. One cycle after the synchronized
flag changes, the core loads the holding register if the synchronized
valid bit is set. The word is stable for the eleven core cycles between
ticks and is taken three to five core cycles after it was loaded.

A timestamp reset clears the flag and the valid bit asynchronously. Their
synchronized copies change at most one cycle apart, so the flag change
caused by the reset is always seen together with a cleared valid bit, and
no word is taken. The valid bit is never read by the core without its
synchronizer, because its clearing would otherwise reach the 32 word
registers and the take register at different times. The core also ignores
the flag until its own reset has ended.

3 Units
=======

3.1 Unit list
-------------

The RTL has one module per file. The cell figures below are the plan's
estimates, to be replaced by the counts of the first synthesis.

.. list-table::
   :header-rows: 1

   * - Module
     - Function
     - Memories
     - Cells (estimate)
   * - ``flow_engine``
     - operation arbiter, flow-state pipeline with forwarding, grant
       decision and debit, pushes, initialization sweep
     - QoS, state A, state B
     - 5,500
   * - ``refill_sweep``
     - token-bucket refill of all flows every 1,024 ticks
     -
     - 1,200
   * - ``allocator``
     - timestamp use, MAP trigger, walk of both passes, grant queue, MAP end
     -
     - 3,000
   * - ``active_lists``
     - eight priorities of two sub-lists, head, tail and length registers
     - list pointers
     - 2,000
   * - ``packer``
     - reservations, byte-to-minislot conversion, MAP close, returns
     - capacity table
     - 6,000
   * - ``map_builder``
     - IEs into the double-buffered MAP memory, MAP stream
     - MAP
     - 2,500
   * - ``grant_out``
     - grant descriptor stream with skid buffer
     -
     - 800
   * - ``cfg_port``
     - packet parser, registers, table and flow access, responses
     -
     - 3,500
   * - ``req_intake``
     - request check, FIFO, read-ahead and merge of one flow's requests
     - request FIFO
     - 1,300
   * - ``ts_sync``
     - timestamp capture in ``clk_ts`` and crossing
     -
     - 500
   * - ``thru_pipe``
     - two-stage through bus with gated clocks
     -
     - 400
   * - wrappers
     - ``sram_*``, ``clock_gate``, ``reset_sync``, ``bit_sync``
     -
     - 300

Buffers, the clock tree and hold repair bring the 27,000 synthesized cells
to about 31,000 placed cells. ``PACKER_WINDOW`` (16 to 32, default 16) sets
the packer's window and moves the total by about 170 cells an entry. The
default is the smallest window, because it keeps the placed cell count at
the 31,000 cells of the requirements and still meets the MAP completion
and grant rate targets.

3.2 Unit connections
--------------------

All units run on ``clk_core`` except the capture half of ``ts_sync``, and
take the synchronized core reset ``rst_n``. Every handshake below transfers
when valid and ready are high at a rising edge. A pulse is high for one
cycle. The tables below give the connections between units.

Requests, refills and visits enter the engine on these channels.

.. list-table::
   :header-rows: 1

   * - Channel
     - From, to
     - Signals
   * - request
     - ``req_intake``, ``flow_engine``
     - ``rq_valid``, ``rq_ready``, ``rq_flow[8:0]``, ``rq_bytes[19:0]``
       (merged bytes, saturating)
   * - refill
     - ``refill_sweep``, ``flow_engine``
     - ``rf_valid``, ``rf_ready``, ``rf_flow[8:0]``, ``rf_late``
   * - visit
     - ``allocator``, ``flow_engine``
     - ``vi_valid``, ``vi_ready``, ``vi_flow[8:0]``, ``vi_pass``,
       ``vi_prio[2:0]`` (priority of the walk), ``vi_kind[1:0]`` (0 pop,
       1 record visit, 2 skip)
   * - visit result
     - ``flow_engine``, ``allocator``
     - ``vr_valid`` (one pulse for every visit, in visit order),
       ``vr_grant`` (the grant is above zero), ``vr_flow[8:0]``,
       ``vr_sid[13:0]``, ``vr_profile[1:0]``, ``vr_pass``,
       ``vr_prio[2:0]``, ``vr_bytes[15:0]``. No ready: the allocator issues a visit only
       while its grant queue has room for every visit in flight.
   * - return
     - ``packer``, ``flow_engine``
     - ``rt_valid``, ``rt_ready``, ``rt_flow[8:0]``, ``rt_bytes[15:0]``,
       ``rt_pass``
   * - access
     - ``cfg_port``, ``flow_engine``
     - ``acc_valid``, ``acc_ready``, ``acc_op[1:0]`` (0 QoS write, 1 QoS
       read, 2 state read), ``acc_flow[8:0]``, ``acc_wdata[63:0]``. Answer:
       ``acc_done`` (pulse, one for every access, in order),
       ``acc_rdata[63:0]`` (QoS word, or state word B in 63:32 and A in
       31:0)
   * - push
     - ``flow_engine``, ``active_lists``
     - ``push_valid``, ``push_flow[8:0]``, ``push_prio[2:0]``. Taken in
       every cycle.

The MAP build runs on these signals.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Function
   * - ``map_start``, ``map_seq[7:0]``, ``map_ts[31:0]``
     - ``allocator``, ``packer`` and ``map_builder``
     - start of a MAP, with its sequence number and start timestamp.
       The packer loads ``MAP_MINISLOTS``, ``REGIONS`` and
       ``FRAME_LEN`` at this pulse.
   * - ``pg_valid``, ``pg_ready``, ``pg_flow[8:0]``, ``pg_sid[13:0]``,
       ``pg_profile[1:0]``, ``pg_pass``, ``pg_prio[2:0]``,
       ``pg_bytes[15:0]``
     - ``allocator``, ``packer``
     - grants above zero from the grant queue, in visit order
   * - ``returned_valid``, ``returned_flow[8:0]``, ``returned_prio[2:0]``
     - ``packer``, ``allocator``
     - pulse for each grant returned whole after the close, for the
       record of returned flows
   * - ``walk_end``
     - ``allocator``, ``packer``
     - pulse once the walk has ended, every visit has answered and the
       grant queue is empty. No grant of this MAP follows.
   * - ``pk_closed``
     - ``packer``, ``allocator``
     - level from the close of the MAP (minislots or IE limit) to the
       next ``map_start``. The walk stops popping.
   * - ``pk_done``
     - ``packer``, ``allocator`` and ``cfg_port``
     - pulse when the null IE has been handed to the builder
   * - ``pk_idle``
     - ``packer``, ``allocator``
     - no build and no table access in progress
   * - ``ie_valid``, ``ie_ready``, ``ie_data[31:0]``, ``ie_last``
     - ``packer``, ``map_builder``
     - IEs of the MAP, ``ie_last`` on the null IE
   * - ``gd_valid``, ``gd_ready``, ``gd_data[63:0]``
     - ``packer``, ``grant_out``
     - grant descriptors
   * - ``mb_free``
     - ``map_builder``, ``allocator``
     - a half of the MAP memory is free for the next MAP

Configuration and status use these signals.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Function
   * - ``cfg_map_en``, ``cfg_refill_en``, ``cfg_table_update``,
       ``cfg_map_period[15:0]``,
       ``cfg_map_next[31:0]``, ``cfg_map_minislots[11:0]``,
       ``cfg_cont_len[7:0]``, ``cfg_rang_len[7:0]``,
       ``cfg_frame_len[8:0]``, ``cfg_deficit_max[15:0]``
     - ``cfg_port``, all
     - register values
   * - ``map_next_advance``
     - ``allocator``, ``cfg_port``
     - pulse at a MAP start. ``MAP_NEXT`` adds ``MAP_PERIOD``.
   * - ``cap_valid``, ``cap_ready``, ``cap_write``, ``cap_addr[7:0]``,
       ``cap_wdata[63:0]``, ``cap_done``, ``cap_rdata[63:0]``
     - ``cfg_port``, ``packer``
     - table access. The packer takes it only while idle. ``cap_done``
       pulses once for each access, with read data.
   * - ``init_done``
     - ``flow_engine``, all
     - the initialization sweep has ended
   * - ``ts_take``, ``ts_word[31:0]``
     - ``ts_sync``, ``allocator``
     - pulse and word of a new timestamp
   * - ``ts_valid``, ``ts_last[31:0]``, ``map_busy``
     - ``allocator``, ``cfg_port``
     - status
   * - ``refill_start``, ``sweep_busy``
     - ``allocator``, ``refill_sweep``, ``cfg_port``
     - sweep start pulse and status
   * - ``req_drop``
     - ``req_intake``, ``cfg_port``
     - pulse for each dropped request

4 Memories
==========

Each macro sits behind a wrapper that ties the BIST inputs inactive and
``A_DLY`` and ``B_DLY`` high, and registers the read data in flip-flops at
the macro's pins. A read address presented in cycle ``t`` is sampled at the
end of that cycle, and its data is in the wrapper's flip-flops during cycle
``t + 2``. A two-port macro is read on port A and written on port B. It
resolves no conflict, so a read of a word at the edge at which it is
written returns undefined data, and the users forward around it.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Size (um)
     - Wrapper
     - Contents
   * - QoS
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.5 x 191.3
     - ``sram_1p_512x64``
     - QoS words
   * - state A
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.5 x 219.8
     - ``sram_2p_512x32``
     - state word A
   * - state B
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.5 x 219.8
     - ``sram_2p_512x32``
     - state word B
   * - list pointers
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - 402.6 x 219.8
     - ``sram_2p_512x16``
     - next flow (8:0) of each listed flow
   * - capacity
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.5 x 118.8
     - ``sram_1p_256x64``
     - cumulative capacities of one minislot for four profiles
   * - MAP
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.5 x 219.8
     - ``sram_2p_512x32``
     - two halves of 256 IEs
   * - request FIFO
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.8 x 137.0
     - ``sram_2p_256x32``
     - flow (24:16) and bytes (15:0) of each request

The seven macros cover 0.880 mm2. A 512-word macro takes 6.56 ns from clock
to data at the slow corner, or 7.30 ns with the aging derate, which is why
its data is caught in flip-flops at its pins with no logic ahead of them.

The macros' abstracts give each pin's gate area and a part of its metal,
but not the rest of the metal inside the macro, and the router's antenna
check passes nets that break the kit's rule in the GDS. Before global
routing, each SRAM input gets an ``sg13g2_antennanp`` diode at the first
free site beyond the keep-out in line with its pin, and each gate that an
SRAM output drives gets one in the site beside its cell. A clock pin on a
trunk net gets none, since the trunk reaches it down a via stack from
Metal4, where the trunk's driver has already joined. The layout is judged
by the kit's antenna deck in the strict reading, which counts a diode or a
driver only from the metal that joins it, on the GDS with the macros'
metal and gates (``make check-antenna``).

5 Flow engine
=============

5.1 Operations
--------------

All changes to a flow's state pass through one pipeline, so the state has
one writer. One operation enters per cycle, chosen in the order of priority
below.

.. list-table::
   :header-rows: 1

   * - Priority
     - Operation
     - Effect
   * - 1
     - RETURN
     - backlog, credit and (pass 1) deficit restored
   * - 2
     - VISIT
     - grant decision and debit
   * - 3
     - ACCESS
     - QoS write or read, state read
   * - 4
     - REFILL, when ``rf_late`` (the sweep has run 4,096 cycles)
     - credit refilled
   * - 5
     - REQUEST
     - backlog added
   * - 6
     - REFILL
     - credit refilled

A REQUEST or REFILL for a flow that the walk has popped and whose VISIT has
not yet entered is held back, so that it never delays the VISIT.

5.2 Pipeline
------------

The stages of one operation are listed below. Edge ``k`` is the rising
edge that ends cycle ``k - 1``.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - arbitration. QoS, state A and state B addresses go to the macros.
       A QoS write is written here.
   * - 1
     - macro access. Read data lands in the wrappers' flip-flops at edge 2.
   * - 2
     - align: operands taken from the newest source (wrapper, a later
       stage, or the write history), integer credit and
       ``deficit + quantum`` formed
   * - 3
     - grant decision and debit into the write-data flip-flops, push
       decision
   * - 4
     - write data at the macro pins, written by port B at edge 5

From the read address (edge 1) to the write (edge 5) is four cycles, within
the five allowed. The align stage compares the flow of its operation with
the flows in the decision and write stages and with a history of the last
three writes, and takes the newest value, so an operation can follow
another on the same flow two cycles behind. Two operations on one flow in
consecutive cycles wait one cycle, because the first decision is not
ready when the second aligns. The forwarding muxes stand in the align
stage, outside the decision cycle.

5.3 Initialization
------------------

After a core reset the engine writes zero to all 512 words of the QoS,
state A and state B memories, one address per cycle, and the list unit
clears its pointer memory alongside. ``init_done`` rises at the end and
opens the request and configuration ports.

6 Lists and walk
================

Each priority has two sub-lists held as linked lists in the pointer memory,
with head, tail and length registers. A push writes the new flow to the
tail's next pointer and moves the tail. A pop reads the head's next pointer,
which takes two cycles, so the walk alternates between the two sub-lists of
a priority and pops one flow per cycle. When a pop reads the next pointer
of a node whose next pointer is written in the same cycle, the list unit
forwards the written value, and a push into an empty sub-list sets its
head.

The allocator walks as described in the interface datasheet (sections 6.3
and 6.5). Pass 2 starts once the pass-1 walk has ended and no pass-1 visit
is popped, waiting or in the engine, because a visit's push reaches the
list lengths only with its answer. The record of
returned flows is a 16-entry queue in flip-flops beside the grant queue.
A grant that the packer takes after the close enters it, and at each
priority of pass 1 the allocator issues the record's visits ahead of the
pops. A popped flow is compared with the entries visited in the same MAP
to decide a skip. The grant queue between the
engine and the packer holds eight grants, and the allocator issues a VISIT
only while the queue has room for every visit in flight. Ahead of the
engine, up to three popped flows wait for their visit, and behind the
queue the packer's input buffer holds two more grants.

7 Packer and MAP builder
========================

The packer holds the cumulative capacities of the next ``PACKER_WINDOW``
minislots of the MAP, for all four profiles, in flip-flops. They are
refilled from the capacity table at one minislot per cycle, with the frame
total added at each wrap of the frame. All differences are taken in 17
bits, which is exact because each minislot carries less than 1,024 bytes
and a grant is at most 65,535 bytes. The packer places one grant per cycle
while its window holds the minislots that the grant needs. A grant that
needs more than the window continues over the next windows as one IE.
With two minislots a grant, the refill rate sets the sustained output at
one grant per two cycles.

The MAP builder writes each IE into the MAP memory half of the MAP being
built (address ``{half, index}``), one per cycle. The stream reads the
same half one IE per cycle a few IEs behind the builder and sends the
header beat, then two IEs a beat. When ``map_ready`` is low the builder
goes on filling its half, and the next MAP is built in the other half.

With every output ready, a MAP of 240 IEs over 480 minislots takes about
20 cycles to start, 480 cycles to pack and about 10 cycles to drain, about
510 cycles against the limit of 1,000.

8 Timing budget
===============

The slow corner carries the grade's aging derate on top of the 5% OCV, and
hold at both corners adds 3% to the capture clock. The derates and
uncertainties applied by every timing run are listed below.

.. list-table::
   :header-rows: 1

   * - Item
     - Slow (1.08 V, 125 C)
     - Fast (1.32 V, -40 C)
   * - Cell delay, late (data and clock)
     - 1.05 x 1.06 = 1.113
     - 1.05
   * - Cell delay, early
     - 0.95
     - 0.95
   * - Clock cells, late, for hold
     - 1.113 x 1.03 = 1.146
     - 1.05 x 1.03 = 1.082
   * - Net delay, late and early
     - 1.05, 0.95
     - 1.05, 0.95
   * - Uncertainty, setup and hold
     - 0.26 ns, 0.05 ns
     - 0.26 ns, 0.05 ns
   * - Maximum transition, data and clock
     - 0.8 ns, 0.4 ns
     - 0.8 ns, 0.4 ns

OpenSTA has one late derate for clock cells, used by both checks, so the
hold figure also applies to the launch clock in setup. This is pessimistic
and is kept. A path whose launch and capture clocks part at the root loses
about 0.4 ns to the clock derates and 0.26 ns to uncertainty, which leaves
about 6.6 ns of logic and wire before derating. The known long paths are
the SRAM read (about 0.6 ns left), the grant decision and debit, the
packer's window compare and the clock-gate enables, which arrive at gates
that see the clock about 1 ns before the registers do. Placed setup slack
at the slow corner must be within 0.43 ns (5%) of the period before the
RTL is frozen.

9 Clock structure and scan
==========================

The ``clk_core`` trunk runs from the port to the input of every clock gate
and leaf driver, on Metal4 (vertical) and Metal5 (horizontal) only, apart
from pin access, at twice the minimum width and spacing. A clock net
reached from the port through buffers and inverters is a trunk net when it
drives a clock gate, or a buffer or an inverter whose output drives a net,
whatever register or SRAM clock pins it also carries, and the trunk ends at
the clock gates. The tree builder's dummy loads, buffers whose output
drives nothing, count as loads. The flow and the trunk check use this one
definition. There is one level of clock
gates (``sg13g2_slgcp_1`` in the ``clock_gate`` wrapper, test enable on
``scan_en``), each placed at the centroid of its registers. Each leaf
buffer drives at most eight clock pins. The trunk has a branch buffer at most every
300 um, since each ``buf_16`` stage costs about 0.12 ns at the slow corner
and the Metal4 and Metal5 wire between them little. A register that the
tree builder hangs on a branch net more than 60 um from its buffer gets a
buffer of its own beside it, so that no register clock pin is driven over
a long branch wire. The nearer ones stay on the branch net, which keeps
the trunk rule, and are reached by pin access like the trunk's other pins. The budget is about 1.3 ns for the trunk, 0.3 ns
for the gate and 0.8 ns for the two-level leaf tree, 2.4 ns in all or
2.54 ns with the aging derate, against the limit of 2.7 ns. Skew is held
to 0.6 ns over all register and macro clock pins. An SRAM's clock-to-output
of 7.4 ns at the slow corner leaves its read capture the tightest path, so
the read-capture registers are placed in front of the SRAM's data outputs,
and the SRAM clock pins join the register tree at the input of the leaf
that clocks most of those registers. The read path then shares its clock
path down to that leaf, and the SRAM is clocked one leaf delay ahead of its
capture. A tree of its own from the root, as the tree builder draws it,
would leave the read path no common clock path, and the grade's derates on
both whole trees would cost it about 0.5 ns. Insertion delay and skew are
taken at the slow corner with the aging derate of 1.06 on clock cells and
no OCV, because OCV is a margin of the timing checks, not a property of the
tree. ``clk_ts`` follows the same rules.

The trunk is routed before the signal nets, in a session of its own after
global routing. Every other net is held, and routing obstructions cover
Metal2 and Metal3 over the die except for a window around each trunk pin,
so that the router can leave a trunk pin only by the via stack to Metal4.
A window reaches 1.5 um beyond its pin, inside the trunk check's pin-access
margin of 2 um, and every two windows are parted halfway between their
pins by a strip of obstruction, because windows that touch form one open
area in which the router joins nearby pins on Metal3. The signal nets are
then routed around the held trunk. The ECO stage routes with the trunk
unheld, and its incremental routes can move a trunk wire or cut it. After
it, each trunk net that the trunk check fails, on layer, width or spacing,
and each trunk net whose wire the ECO stage changed is routed again alone
in the same way, with windows at the pins of the nets being routed. Two
more passes route the nets that the check still fails, with windows at
their own pins, since a net can run through another's window. A held
signal net that leaves a trunk net no room is routed again in the patch
stage, which holds the trunk widened by the trunk rule's extra spacing,
because the router keeps a routed net only at the minimum spacing from
held wiring. Each gate pin of such a net, and each gate pin over its
antenna ratio, gets a buffer beside its cell beforehand, with an antenna
diode beside the buffer, because the router can join a diode beside the
gate above the layer that breaks the rule. Every held route holds a net's
wire with the router's patch rectangles.

Scan has eight chains balanced within one register. Chains 0 to 6 hold
``clk_core`` registers. Chain 7 holds ``clk_core`` registers followed by the
``clk_ts`` registers, so its one clock change goes from the later to the
earlier tree and needs no lock-up latch. No chain ends on the first stage
of a synchronizer.

10 Floorplan
============

The core is a 1.6:1 rectangle at 52% utilization, counting cells and
macros over the core. The outline is fixed at RTL freeze from the routed
cell area of run full_03 (0.787 mm2, buffers and tree included) and the
macros (0.880 mm2). The core area is (0.787 + 0.880) / 0.52 = 3.206 mm2,
and a 1.6:1 rectangle of that area is 2,265 x 1,415 um. On the 0.48 um site
and 3.78 um row grid this gives 4,718 sites by 374 rows, or
2,264.64 x 1,413.72 um (3.202 mm2). Margins of 14.88 um at the west and east
and 15.12 um at the south and north make the die 2,294.40 x 1,443.96 um, or
3,313,020 um2, inside the specification's limit of 3,320,000 um2.
``flow/setup.tcl`` holds the outline, and it no longer follows the
synthesized area. The routed design is held to 52% +/- 2 by the project's
utilization check.

The macros are 4,730 um wide in all, too wide for two rows, so they stand
in three rows with two logic bands between them. Every macro's pins lie on
its bottom edge, so R0 faces them down and MX faces them up, toward the
logic that uses them.

.. list-table::
   :header-rows: 1

   * - Row or band
     - From south (um)
     - Contents
   * - south row
     - 0 to 137
     - request FIFO (west, MX), south pins, capacity table (east, MX)
   * - lower band
     - 137 to 450
     - intake, packer, grant output, timestamp capture, through-bus
       corridor
   * - middle row
     - 450 to 670
     - state A, state B, list pointers (MX), three channels of about 100 um
   * - upper band
     - 670 to 1,090
     - flow engine, allocator, lists, configuration, MAP builder
   * - north row
     - 1,090 to 1,310
     - QoS (west, R0), north pins, MAP memory (east, R0)

The through bus runs west to east in the lower band, with its first stage
at the west pins and its second at the east pins, and never crosses a
macro. The middle row's channels carry the request path, the grants to the
packer, the IEs to the builder and the configuration writes to the
capacity table. The clock root is at the south pins, and the trunk's
vertical spine passes through the central channel.

11 Power grid
=============

The grid has Metal1 rails, TopMetal1 stripes (vertical, 5 um wide, 50 um
pitch for each net) and Metal5 straps (horizontal) over the macros.
TopMetal1 carries the block's supply pins, and TopMetal2 is left to the
chip. The Metal5 straps cross every macro's Metal4 supply pins (``VDD!``,
``VDDARRAY!``, ``VSS!``). Over the standard cells the rails join TopMetal1
directly, because Metal5 stripes there would run along the rails and block
the via stacks of the other net's rails beneath them. The static IR drop is at
most 3% of the supply on each rail, with the grid fed where the chip's
TopMetal2 straps cross the TopMetal1 stripes, at the pitch given in the
integration notes.
