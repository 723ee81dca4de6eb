.. ===========================================================================
.. design_review.rst    Plan review findings and their fixes
.. ===========================================================================

=====================
ussch plan review
=====================

1 Findings
==========

The plan was reviewed against the requirements before design work began,
by working concrete cases through it and recomputing its budgets. The
table below keeps each finding with its failing case, its severity, the
fix taken into the specification, and the bench run or flow run that
covers it. Bench runs are named by their plusargs (``tb/README.rst``).
Findings 14 to 19 come from a second review of the plan after the first
layout, and findings 20 to 23 from the closure runs. Each was given a
test, run first on the design as it then stood, before any fix: the bench
on commit 699ef94, for findings 17 and 18 the full_01 database of commit
b088aea, whose reset and timestamp logic is the same, for finding 22
the ECO output of run full_05, and for finding 23 the final database of
run full_06.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - 512 backlogged flows, 272 without credit. Pass 1 pops all 512 at
       two cycles each and pass 2 revisits credit-capped flows for zero
       grants, so a 240-IE MAP takes 1,100 to 1,220 cycles and the
       deficit of an empty visit grows until it wraps.
     - serious
     - Only eligible flows (enabled, backlogged, integer credit above
       zero) stand on the lists. A flow whose credit runs out leaves its
       list, and the refill that restores it pushes it back. The deficit
       saturates at ``DEFICIT_MAX``.
     - ``test=zero_credit``, ``test=traffic``
   * - 2
     - The MAP memory gives one IE per cycle, so a stored and forwarded
       MAP of 243 IEs streams in about 243 cycles after it is built,
       about 740 cycles in all and over 1,000 with any waste in pass 2.
     - serious
     - The stream follows the builder a few IEs behind, about 510 cycles
       for a full MAP.
     - ``test=workload`` (``FIGURE map_cycles``)
   * - 3
     - At one list node per two cycles, 240 grants span at least 478
       cycles (502 per 1,000), and a wait for the packer's count before
       pass 2 or one request ahead of a visit of the same flow drops the
       rate below 500.
     - serious
     - Two sub-lists per priority walked alternately (one pop per
       cycle), a grant queue ahead of the packer, pass 2 started at once
       with grants that find the MAP full returned, and requests for a
       popped flow held back behind its visit.
     - ``test=workload`` (``FIGURE grants_per_kcycle``)
   * - 4
     - A flow with a backlog of 1,200 B and 4,000 B of credit is granted
       1,200 B and leaves its list. The MAP is full and 600 B come back,
       and the next request finds a backlog above zero and pushes
       nothing, so the flow is never visited again.
     - serious
     - A listed flag per flow. Any operation that leaves an eligible
       flow unlisted pushes it, and a return restores backlog, credit and
       (pass 1) deficit.
     - ``test=overflow``
   * - 5
     - Back-to-back requests for one flow are taken only one per five
       cycles because a read before the write-back sees stale state. The
       FIFO fills in 320 cycles and ``req_ready`` is then high one cycle
       in five.
     - serious
     - Forwarding into the align stage (one flow's operations two cycles
       apart), a merge of consecutive requests for one flow at the FIFO
       output, and requests and refills held back for a popped flow.
     - ``test=same_flow``
   * - 6
     - With the request FIFO never empty the engine reads the QoS macro
       in every cycle, so configuration gets no slot and
       ``cfg_in_ready`` stays low until traffic stops.
     - serious
     - Configuration access to the QoS and flow-state memories is an
       engine operation (ACCESS) ahead of requests, ordered by the same
       pipeline.
     - ``test=config``
   * - 7
     - A list holds only flow F. The walk reads the next pointer of F in
       the cycle in which a push of G writes it, which the macro does not
       define. The head goes stale with the tail at G, and G is lost.
     - serious
     - The list unit forwards the pushed pointer to a pop of the same
       node, and a push into an empty sub-list sets its head.
     - ``test=one_node``
   * - 8
     - 300 flows of 40 B each in a profile that carries more than 40 B a
       minislot fit in 440 minislots, and IE 254 onwards is written into
       the half being streamed.
     - serious
     - The MAP closes at 253 grant IEs as it does when full, cutting and
       returning what follows.
     - ``test=overflow``
   * - 9
     - The reset synchronizer flip-flops are in the scan chains, so a 0
       shifted into the second stage clears every core register in the
       middle of a shift, while case analysis on the port hides it from
       timing.
     - serious
     - While ``scan_en`` is high the ``reset_sync`` wrapper passes its
       reset port straight through. The reset's crossing entry covers
       ``func``, with a separate entry for ``shift``.
     - scan shift simulation (``make scan-flush``)
   * - 10
     - A grant starting at minislot 250 reads table word 0 at minislot
       256 and the cumulative difference wraps to 40,636, so a 1,000 B
       grant gets 7 minislots carrying 700 B. A trigger during a table
       update reads old and new words together.
     - serious
     - The table is one repeating frame. The packer adds the frame total
       at each wrap and takes exact 17-bit differences, and a MAP start
       waits while a packet writes the table.
     - ``test=overflow``
   * - 11
     - After a core reset that cut a QoS write packet, the sender's next
       data word is taken as a header and executed. A MAP cut by the
       reset never gets ``map_last``.
     - serious
     - A header needs its start code and length, and a packet executes
       only when ``cfg_in_last`` comes at its length, else its words are
       dropped through ``cfg_in_last`` and answered with an error. A MAP
       cut by a reset ends without ``map_last`` and is dropped
       downstream.
     - ``test=reset_core``
   * - 12
     - A clock gate at its registers' centroid driving eight flip-flops
       over 150 um (48 fF) gives 0.32 ns of slew at the slow corner but
       0.20 ns at the typical corner, over the 150 ps allowed at register
       clock pins.
     - serious
     - Gates and leaf drivers drive only leaf buffers, each of which
       drives at most eight clock pins. Insertion is derived again at
       2.54 ns with the aging derate.
     - sign-off check ``clocks`` and ``make check-clock``
   * - 13
     - The limit of 62,000 cells lets the synthesized netlist reach
       93,000 cells.
     - minor
     - None. The 31,000 placed cells are an estimate, not a limit, and
       the ceiling only stops a runaway netlist. The size is held to the
       estimate by the count at the first synthesis and the choice of
       ``PACKER_WINDOW``.
     - first synthesis count in ``runs/``
   * - 14
     - A capacity-table update takes one ``CAP_WRITE`` a word, and a MAP
       start waits only while one write executes. A profile raised from
       100 to 200 bytes a minislot with words 0 to 99 rewritten leaves
       word 99 at 20,000 and word 100 at 10,100, so a MAP that starts
       between two packets finds 55,636 bytes (modulo 65,536) in
       minislot 100 and gives a 5,000-byte grant one minislot.
     - serious
     - ``CTRL`` bit 2 brackets an update. MAP starts wait while it is
       set, and the first ``CAP_WRITE`` already waits for a running build
       to end, so every MAP uses the old or the new table.
     - ``test=table_update``
   * - 15
     - 16 flows at one priority, always backlogged, 60 minislots each and
       480 data minislots a MAP. The grants in flight at the close belong
       to flows 9 to 16, which were pushed again behind flows 1 to 8 and
       are returned whole, so every MAP serves flows 1 to 8 and flows 9
       to 16 never send.
     - serious
     - The flows of grants returned whole are recorded and visited first
       within their priority in the next MAP's pass 1, and skipped when
       the walk pops them in that MAP.
     - ``test=fairness``
   * - 16
     - A core reset after beat 40 of a 120-beat MAP, with the downstream
       MAC running. The stream has no start marker, so the next MAP's 120
       beats end the cut one and the MAC sees one MAP of 160 beats.
     - serious
     - ``map_first`` marks the header beat of every MAP, and a receiver
       drops an unfinished MAP when it sees it.
     - ``test=reset_core``
   * - 17
     - The reset bypass of ``reset_sync`` was selected by ``scan_en``. A
       pattern that leaves a zero in the second synchronizer flip-flop
       clears the core asynchronously when ``scan_en`` falls for capture,
       with ``rst_core_n`` high, so the loaded pattern is lost.
     - serious
     - ``scan_mode``, held high through shift and capture, selects the
       bypass.
     - ``make scan-flush`` (capture windows with a zero in every
       synchronizer)
   * - 18
     - A timestamp reset clears the held valid bit while the core takes a
       word. The valid bit fed the take register and the 32 word
       registers directly, so its clearing could reach them at different
       times, and a word mixing two samples could be taken as valid.
     - serious
     - The valid bit crosses through its own synchronizer, and the core
       takes a word one cycle after the toggle change only if the
       synchronized valid bit is set.
     - sign-off check ``crossings``
   * - 19
     - A ``QOS_WRITE`` clears the enable of flow 7, which is listed with
       backlog 5,000 and credit. Only a visit removes a flow from a list,
       and a visit that always grants would give the disabled flow
       minislots.
     - moderate
     - None needed. The specification already lets a visit grant only an
       eligible flow and clears ``listed`` otherwise.
     - ``test=traffic``
   * - 20
     - The plan brings the SRAM clock pins ahead of the registers within
       the skew window, on the separate SRAM tree that the tree builder
       draws from the port. The read path then has no common clock path
       below the port, and the grade's derates apply to both whole trees
       of about 2.8 ns. After the tree, the QoS read capture missed by
       0.21 ns with its SRAM already at the edge of the window.
     - serious
     - The read-capture registers stand in front of the SRAM outputs, and
       the SRAM clock pins join the register tree at the input of the
       leaf that clocks those registers (datasheet, section 9).
     - run full_04 (tree trials)
   * - 21
     - The plan's clock tree puts a branch buffer every 120 um or so on a
       core of 2,264.64 x 1,413.72 um. With the H-tree levels broken up
       that way and the delay buffers that balance the gated branches,
       the latest register sat 17 ``buf_16`` stages of about 0.12 ns each
       below the port, 2.883 ns at the slow corner against the limit of
       2.7 ns. The same tree hung single registers on branch nets up to
       600 um from their buffer, and one such clock pin had 270 ps of slew
       at the typical corner against 150.
     - serious
     - A branch buffer every 300 um, which the Metal4 and Metal5 trunk
       carries with little wire delay, and a buffer of its own for each
       register more than 60 um from a branch buffer that also drives
       the tree (datasheet, section 9).
     - run full_05, ``make check-clock``
   * - 22
     - The plan closes the last timing misses after routing by repair and
       an incremental route. Every detailed route on the routed block
       reran the router's passes over the whole block and moved clock
       trunk wires near the nets it routed. In run full_05 the trunk
       reroute after the ECO stage's repair left setup 0.100 ns short at
       the slow corner, and a sizing stage with a route of four nets met
       setup but broke hold by 0.114 ns.
     - serious
     - A patch stage after the ECO stage sizes cells and adds antenna
       diodes, and routes only the changed nets while every other net's
       wire is held as fixed special wiring; a check compares every held
       wire, shape by shape, before and after.
     - run patch_01, ``scripts/check_held.tcl``
   * - 23
     - The plan routes the clock trunk together with the signal nets, on
       guides lifted to Metal4 and Metal5. The detailed router takes a
       guide as a cost, not a bound, and joined nearby trunk pins by
       short Metal2 and Metal3 runs: 508 of 7,503 trunk segments
       (2,733 um) off the trunk rule in run full_06.
     - serious
     - The trunk is routed first and alone, with every other net held and
       routing obstructions on Metal2 and Metal3 outside a window at each
       trunk pin. The signal nets are then routed around the held trunk.
       After the ECO stage, each trunk net that the trunk check fails is
       routed again alone in the same way (datasheet, section 9).
     - run full_10, ``make check-trunk`` and SIGNOFF PASS
       (``runs/full_10.rst``)

2 Checked and sound
===================

The macro sizes and their 0.880 mm2, the 2,100 x 1,310 um outline at 52%
and 1.6:1, the row widths and channels, the pin counts per edge, the
four-cycle flow-state loop, the order of chain 7 without a lock-up latch,
the through bus (about 1.6 ns of its 7 ns) and the trunk's path through the
middle row's central channel were worked through and found sound. The SRAM
read keeps about 0.6 ns of slack at the slow corner. The static IR drop
could not be estimated from the plan because the chip's TopMetal2 strap
pitch was not given, so the integration notes state the pitch that the
analysis uses.
