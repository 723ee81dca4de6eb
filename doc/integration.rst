.. ===========================================================================
.. integration.rst    Chip integration notes for ussch
.. ===========================================================================

=======================
ussch integration notes
=======================

1 Block
=======

ussch is delivered as one hardened block on IHP SG13G2, closed at 115 MHz
for the 15-year outdoor grade. It holds seven SRAM macros and its own
clock trees, power grid and scan chains. The chip places it from its
abstract LEF, times it with one Liberty model per corner, and joins its
supply pins from TopMetal2.

``make views`` writes the hand-off views from the final database into
``build/flow/views/base``. The files are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``ussch.gds``
     - layout, with the kit cells and SRAM macros
   * - ``ussch.lef``
     - abstract: signal pins, supply pins and obstructions
   * - ``ussch.v``
     - final netlist with scan
   * - ``ussch.spef``
     - parasitics of the final layout, from the flow's own extraction
   * - ``ussch_func.sdc``, ``ussch_shift.sdc``
     - the block's constraints of each mode, as read after the clock tree
       at the slow corner
   * - ``ussch_slow.lib``, ``ussch_typ.lib``, ``ussch_fast.lib``
     - timing models, functional mode (section 10)

``make update-views`` copies the LEF and the three models into ``views/``,
where they are kept under version control with a first line that names
their generator. ``make signoff`` builds them afresh, and sign-off fails if
a kept view differs from the new one (a Liberty figure by more than 1% or
0.5 ps). ``make read-views`` (``READ_CORNER`` slow, typ or fast) reads the
LEF and one model back under a top of its own and compares the port timing
with the block's (section 10.3).

2 Outline and pins
==================

2.1 Outline
-----------

The die is 2,294.40 x 1,443.96 um, with its origin at the south-west
corner. The core inside it is 2,264.64 x 1,413.72 um, at 14.88 um from the
west and east edges and 15.12 um from the south and north edges. The
design specification derives these sizes (section 10).

2.2 Pins
--------

Every signal pin lies on the die edge, as listed below. Signal pins are
0.20 um wide and reach 0.72 um into the die, and ``clk_core`` is 0.30 by
1.00 um.

.. list-table::
   :header-rows: 1
   :widths: 12 12 56 20

   * - Edge
     - Layer
     - Ports
     - Pins
   * - south
     - Metal2
     - ``req_*``, ``ts_value``, ``clk_ts``, ``rst_core_n``, ``rst_ts_n``,
       ``scan_*``, ``grant_*``, ``clk_core``
     - 186
   * - north
     - Metal2
     - ``cfg_*``, ``map_*``
     - 138
   * - west
     - Metal3
     - ``thru_in_valid``, ``thru_in_data``
     - 145
   * - east
     - Metal3
     - ``thru_out_valid``, ``thru_out_data``
     - 145

The south pins stand between the request FIFO and the capacity table,
25 um clear of each macro, with the requests in the western third, the
grant descriptors in the eastern third and the timestamp, resets and scan
ports between them. ``clk_core`` stands below the central channel of the
middle macro row, where the clock trunk rises. The north pins stand
between the QoS and MAP memories, configuration to the west and MAP to the
east. The through bus enters on the west edge and leaves on the east edge
in the lower logic band. The pin spans below are the pin centres along
each edge, as ``make read-views`` prints them from the abstract.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Pins
     - Span (um from the die's south-west corner)
   * - south, ``req_*``
     - 743.52 to 805.92
   * - south, ``ts_value``, ``clk_ts``, resets, ``scan_*``
     - 985.44 to 1,227.36
   * - south, ``grant_*``
     - 1,228.32 to 1,469.28
   * - south, ``clk_core``
     - 1,348.32
   * - north, ``cfg_*``
     - 1,130.40 to 1,196.64
   * - north, ``map_*``
     - 1,503.84 to 1,568.16
   * - west and east, ``thru_*``
     - west 287.70 to 485.10, east 286.86 to 485.10

3 Clocks
========

The block has two clocks, each on its own port, as listed below. The
uncertainty is the block's own and is not part of the models.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - Functional mode
     - Scan shift
     - Uncertainty, setup / hold
   * - ``clk_core``
     - 8.695 ns (115 MHz)
     - 40 ns (25 MHz), tester clock
     - 0.26 / 0.05 ns
   * - ``clk_ts``
     - 97.656 ns (10.24 MHz), asynchronous to ``clk_core``
     - 40 ns, the same tester clock
     - 0.26 / 0.05 ns

Every port budget counts from the mean arrival of the clock at the
block's registers, so the chip balances the flip-flops that talk to ussch
against that arrival, not against the clock pin. The models carry the
insertion delay of each tree as clock-tree-path arcs. The figures below
are the late arrivals with the grade's derates, each corner in its own
session, from ``make integration-figures`` on the final database of run
full_12.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ``clk_core``
     - ``clk_ts``
   * - Mean register arrival, slow
     - 1.841 ns
     - 0.390 ns
   * - Mean register arrival, fast
     - 0.834 ns
     - 0.171 ns

``clk_ts`` needs no balancing against ``clk_core`` in functional mode. The
timestamp crosses inside the block through its own synchronizers.

4 Resets
========

``rst_core_n`` and ``rst_ts_n`` are active low. Each is asserted
asynchronously and released through a two-register synchronizer in its own
domain, so the chip needs no timing relationship between the release and
either clock. The constraints bound each reset port to one ``clk_core``
period (8.695 ns) with no hold check.

After the release of ``rst_core_n`` the block clears its memories in a
512-cycle sweep, with ``req_ready`` and ``cfg_in_ready`` low until it ends.
``rst_ts_n`` clears the timestamp capture alone. While ``scan_mode`` is
high each internal reset follows its port directly. The behaviour of the
outputs through reset is given in the interface datasheet (section 8).

5 Modes
=======

The block is timed in two modes, set by case analysis as listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Port
     - Functional (``func``)
     - Scan shift (``shift``)
   * - ``scan_en``
     - 0
     - 1
   * - ``scan_mode``
     - 0
     - 1
   * - ``rst_core_n``, ``rst_ts_n``
     - free
     - 1
   * - ``clk_core``, ``clk_ts``
     - 8.695 ns, 97.656 ns
     - one 40 ns tester clock on both ports

Scan capture (``scan_mode`` high, ``scan_en`` low) is not timed as a mode
of its own. The timing models cover the functional mode only.

6 Port budgets
==============

The input and output delays below are the time that the chip may use
outside the block, counted from the mean clock arrival at the block's
registers. Every input is driven by ``sg13g2_buf_4`` (pin X) and every
output carries 20 fF. The minimum delay is 0 ns on every port.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Clock
     - Input (ns)
     - Output (ns)
   * - ``req_*``
     - ``clk_core``
     - 3.5
     - 3.5
   * - ``grant_*``
     - ``clk_core``
     - 3.3
     - 3.3
   * - ``cfg_*``
     - ``clk_core``
     - 4.5
     - 4.5
   * - ``map_*``
     - ``clk_core``
     - 4.3
     - 4.3
   * - ``thru_*``
     - ``clk_core``
     - 4.0
     - 4.0
   * - ``ts_value``
     - ``clk_ts``
     - 40.0
     -
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out[6:0]``
     - ``clk_core``
     - 2.174
     - 2.174
   * - ``scan_out[7]``
     - ``clk_ts``
     -
     - 24.414
   * - every port, shift mode
     - tester clock
     - 10.0
     - 10.0

The scan budgets are a quarter of the clock's period. In shift mode
``ts_value``, ``rst_ts_n`` and ``scan_out[7]`` are timed to ``clk_ts`` and
every other port to ``clk_core``.

7 Derates
=========

Every timing session of the block applies the grade's derates of its
corner, as listed below. The design specification gives their derivation
(section 8).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Derate
     - Slow (1.08 V, 125 C)
     - Typical (1.20 V, 25 C)
     - Fast (1.32 V, -40 C)
   * - Cell delay, late, data
     - 1.113
     - 1.05
     - 1.05
   * - Cell delay, late, clock
     - 1.146
     - 1.082
     - 1.082
   * - Cell delay, early
     - 0.95
     - 0.95
     - 0.95
   * - Net delay, late / early
     - 1.05 / 0.95
     - 1.05 / 0.95
     - 1.05 / 0.95

The models hold these derates in their arcs (section 10.1). A chip whose
own constraints derate every cell would derate the block's arcs a second
time, so its cell derates are set back to 1.0 on the model::

    set_timing_derate -late  -cell_delay 1.0 [get_lib_cells ussch_slow/ussch]
    set_timing_derate -early -cell_delay 1.0 [get_lib_cells ussch_slow/ussch]

with the library name of the corner in use. The setup and hold constraints
of the model are not cell delays and take no cell derate.

8 Power
=======

The supply pins ``VDD`` and ``VSS`` are the block's TopMetal1 stripes,
5 um wide at a pitch of 50 um for each net, running north to south over
the height of the core. The stripes of the two nets alternate 25 um apart,
the westernmost ``VSS`` stripe centred at
27.38 um and the
westernmost ``VDD`` stripe 25 um east of it. The SRAMs are fed through
Metal5 straps below TopMetal1. TopMetal2 carries nothing of the block.

The chip feeds the stripes from TopMetal2 straps running east to west. The
block's static IR drop figure assumes straps every 100 um for each net,
``VDD`` from 25 um and ``VSS`` from 75 um above the die's south edge, with
one feed point at each crossing of a strap and a stripe of its own net
(``make power-sources`` writes these points from the layout). A wider strap
pitch raises the drop. The limit of 3% of the supply for each net belongs
to the block alone, and the chip's drop down to TopMetal2 adds to it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``VDD``
     - ``VSS``
   * - Static IR drop, typical corner workload
     - 0.057% (0.686 mV), run full_13
     - 0.069% (0.829 mV), run full_13
   * - Power, typical corner workload
     - 71.23 mW, run full_13
     -

9 Keep-outs
===========

The abstract obstructs Metal1 to Metal5 over the whole die, pins included.
TopMetal1 holds only the supply stripes, which are pins and carry no
obstruction, and TopMetal2 is free. The chip may route over the block on
TopMetal2, and lands its straps on the stripes through TopVia2.

The abstract carries no antenna figures, so the chip's antenna check sees
no gate behind an input pin of the block. The chip protects each net that
reaches a block input, for example with a ``sg13g2_antennanp`` diode
beside the pin, and places one beside each gate that a block output
drives.

10 Timing models
================

10.1 Generation
---------------

Each model is written from the final database and its SPEF in an
OpenROAD session that holds one corner alone, with that corner's cell and
SRAM Liberty. With several corners loaded, the fast model would take the
slow clock-to-output and hide hold misses at the chip. The session reads
the functional constraints without their driving cells, because
``write_timing_model`` would count the driving cell into every arc.

``write_timing_model`` drops ``set_timing_derate``. Every delay arc of the
block is therefore annotated with its derated value (early and late, cell
and net, clock and data) and the derates are removed before the model is
written. The session fails unless every path from an input and to an
output keeps its slack within 0.5 ps. The output loads are removed before
the annotation, as the model sees them. Each clock-to-output table holds
the delay at the port's own load (the pin capacitance that the model
states) and adds the output driver's delay beyond that load from the
driver's own table, so that added delay is scaled by the late data derate
after the model is written.

10.2 Content and omissions
--------------------------

The models hold, for each input, one setup and one hold constraint to the
clock that captures it, and for each output a clock-to-output table over
the output load. The recovery and removal checks of the reset
synchronizers appear as setup and hold constraints on the reset inputs.
Clock-tree-path arcs give the insertion delay of each clock. The models
leave out the following:

* paths between registers inside the block, which the block's own
  sign-off covers;
* the input transition: each constraint is one value, taken with an ideal
  edge at the pin;
* the early clock-to-output: each output has one table, the late one.
  Hold at a chip register that a block output feeds is therefore
  optimistic by the difference listed in section 10.3, and is checked
  flat (``ussch.v`` with ``ussch.spef``) or with that difference as a
  margin;
* clock uncertainty, which the chip applies itself;
* scan shift mode, which the chip times flat from ``ussch.v``,
  ``ussch.spef`` and ``ussch_shift.sdc``;
* the RC corners: every model uses the flow's extraction at nominal RC,
  while sign-off times the slow corner at maximum and the fast corner at
  minimum RC;
* power, noise and antenna data.

The fast SRAM view is characterized at -55 C, against -40 C for the cells.
The SDC views are written at the slow corner, carry that corner's derates,
and name a register clock pin of the final netlist as the reference of
each port budget.

10.3 Read-back
--------------

``make read-views`` loads the technology LEF, the block's LEF and one model
into a fresh session with a top that holds the block alone. Its SDC has the
block's two clocks, 20 fF on every output and zero delays on the ports
that it reports. The same SDC, with the grade's derates, times the final
database with its SPEF in a second session. The script checks the LEF
(pins on their edges and layers, supply pins on TopMetal1, obstructions on
Metal1 to Metal5 only), prints the port figures of both sessions, and fails
if a figure is missing on either side or the two differ by more than
10 ps. The early clock-to-output is printed and not judged. The results
below come from ``make read-views`` at each corner on run full_12. The
models' early clock-to-output lies 0.04 to 0.70 ns above the block's, so
a chip-level hold check on a path from a ussch output reads optimistic
by up to that much; such paths need their hold checked against the
block's own figures or with that margin.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Corner
     - Setup and hold, largest difference
     - Clock-to-output, largest difference
     - Early clock-to-output, model minus block
   * - slow
     - 0.000
     - 0.001
     - +0.157 to +0.696
   * - typical
     - 0.000
     - 0.001
     - +0.065 to +0.331
   * - fast
     - 0.000
     - 0.001
     - +0.043 to +0.218

11 Scan
=======

The block has eight scan chains, balanced within one register, on the
ports listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Port
     - Width
     - Function
   * - ``scan_en``
     - 1
     - shift enable, high only while shifting
   * - ``scan_mode``
     - 1
     - test mode, high through every shift and capture of a test
   * - ``scan_in``
     - 8
     - chain inputs, bit ``n`` for chain ``n``
   * - ``scan_out``
     - 8
     - chain outputs, bit ``n`` for chain ``n``

The chains are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Chains
     - Registers
     - Length
   * - 0 to 3
     - ``clk_core`` registers
     - 737
   * - 4 to 6
     - ``clk_core`` registers
     - 736
   * - 7
     - ``clk_core`` registers, then the ``clk_ts`` registers
     - 736 (36 of them ``clk_ts``)

Chain 7 changes clock once, from the ``clk_core`` tree to the ``clk_ts``
tree, with no lock-up latch. This holds only while both clock ports are
driven from the one tester clock with their arrivals at the block's pins
within 1.033 ns of each other, the hold slack of the chain's clock step
at the fast corner with both pins driven at the same time (2.203 ns at the
slow corner; ``make integration-figures``, run full_12). The ``clk_ts``
pin may lag the ``clk_core`` pin by that much, and may lead it by far
more, since the step's setup slack in shift is 36.892 ns. While
shifting, the resets are held inactive.

12 SRAM models behind the figures
=================================

Each SRAM is seen through the kit's views, and some of the block's figures
rest on an abstract or on the typical corner alone. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Figure
     - SRAM view it rests on
   * - Setup and hold at slow and fast, and the timing models
     - the kit's Liberty of each corner (the fast one at -55 C)
   * - Power
     - the kit's typical Liberty, of cells and SRAMs alike, so the figure
       holds at the typical corner only
   * - Static IR drop
     - that typical power, drawn by each SRAM at the supply pins of its
       abstract, with no model of its own grid
   * - Routing and antenna checks
     - the SRAM's abstract LEF (pins, obstructions, antenna figures)
   * - Bench on the RTL and on the netlists (MAP completion, grant rate)
     - the kit's behavioural Verilog model
   * - DRC
     - the SRAM's full layout
