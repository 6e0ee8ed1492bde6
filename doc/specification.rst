Inselberg-LSA specification
===========================

Inselberg-LSA assembles one 256-column stripe of the darkfield image from eight pupil sectors.
Each of eight lanes corrects, integrates and weights one sector's 256 x 8 TDI sub-array, and the
top sums the eight weighted sectors into one output line every 512 lane cycles. The processor
uses 16 of these blocks. We build it in ASAP7 as a top level, ``lsa``, with eight copies of one
hardened lane partition, ``lsa_lane``. It holds 75 SRAM macros and about 177,000 placed cells,
and every clock runs at its full rate from the first run.

Ports, registers, number formats and every rule that is visible from outside are in the
interface note (``Interface``). This note covers the units behind them, the clocking, the
memories, the floorplan and the derivation of the main sizes and margins.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Estimate
     - Cell ceiling
   * - Top
     - ``lsa``
     - 1
     - 17,000 cells, 3 macros
     - 34,000
   * - Lane partition
     - ``lsa_lane``
     - 8 (``u_lane0`` to ``u_lane7``)
     - 20,000 cells, 9 macros
     - 40,000

The lane has no parameters, so the eight copies share one netlist, LEF, Liberty and GDS. The top
has one sizing parameter, ``REGIONS`` (8 to 24), the number of regions in the region table.

Lane
----

Sensor side, on the lane clock:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - S0
     - input register for ``sensor_data``, ``sensor_valid`` and ``sensor_sol``
   * - S1
     - framing: word column, row, line-time index, swath parity, swath start, framing check,
       push, overflow and commit decisions; calibration read address (the word column)
   * - S2
     - calibration read data registered
   * - S3
     - offset subtract with clamp at 0
   * - S4
     - gain multiply as a carry-save product
   * - S5
     - final add, round and saturate to 12 bits; accumulator read address
   * - S6
     - accumulator read data registered
   * - S7
     - add the corrected row (or pass it alone for row 0)
   * - S8
     - accumulator write (rows 0 to 6) or FIFO write (row 7)

The push and overflow decisions are taken at word 0 of row 7 in S1, and the write pointer flips
one cycle after the last row 7 write. The rules that bind are those of the interface note.

The eight line accumulators hold 64 words of four 16-bit sums each. They live in four 128 x 64
register files, two accumulators in each. Accumulator a sits in register file a / 2 at addresses
64 (a mod 2) + c for word column c. A row writes back into the same accumulator that it read, 64
cycles apart in the word column order, so a read and a write of one address never meet. Row 7 of
line-time t and row 0 of t+1 share an accumulator 64 cycles apart, which is safe only because
row 7 does not write. Eight 12-bit pixels sum to at most 32,760, so 16 bits never overflow.

Each accumulator has a valid flag in flops. Row 0 sets it. It is cleared for all eight at every
swath start, on a framing error and while the lane is disabled.

The line FIFO is a 64 x 64 register file with its write port on the lane clock and its read port
on ``clk_core``. It holds exactly one line. The write side owns a one-bit line pointer and the
read side another, each passed to the other side through a two-flop synchronizer (a one-bit Gray
count). The write side fills the FIFO only when both pointers are equal, and flips its pointer
when the line is committed. The read side sees a line when they differ, and flips its pointer
after the last word of the line has been read. The line tag is held in a register on the write
side, written before the commit and not written again until the read side has released the line,
so the read side takes it as held data.

The FIFO's two sides are reset as one unit. Each side is held in reset by its own reset or by
the other side's reset, brought across by a synchronizer, and is released only when both have
been seen clear. The lane's ``cfg`` handshake uses the same pair of resets.

Core side, on ``clk_core``: the read controller, the weight multiply and the ``rd_data``
register (see Latency), the lane end of the ``cfg`` handshake, and the synchronizers of the lane
status flags. The read controller takes its enable from the line controller's ``rd_enable``, not
from ``lane_en``, so that it never releases a line that the controller has started. The multiply of the 16-bit line value by the 12-bit weight is split into partial
products and a final add in two stages.

Calibration registers are served on the lane clock, between the ``cfg`` synchronizers, from the
four 64 x 28 single-port SRAMs. An access is accepted only while the lane reads no calibration,
so the SRAMs never see two requests in one cycle.

Top
---

- Line controller: admits lines (interface note, Line controller), times each lane's waiting
  line so that a line held from an earlier line-time is discarded, realigns the lanes' swath
  parities after a discard, reads the map row, issues ``rd_start`` to the enabled lanes, columns
  2 and 3 one and two cycles after columns 0 and 1, and completes every line to 64 words. It
  drives each lane's ``rd_enable`` from its synchronized ``LANE_EN`` and holds it high while a
  line that includes the lane is in progress.
- Recipe map: two 256 x 64 single-port SRAMs, active and shadow, exchanged by the swap. The map
  row's eight entries are read into a 64-code register before the lanes are started.
- Region table: two banks of ``REGIONS`` x 8 x 12-bit weights in flops, split by column. The
  slice for sectors 2j and 2j+1 sits in the spine above column j and turns the 8-bit region code
  into the two lanes' ``rd_weight``. Only the code and a copy of the active bank bit run along
  the spine.
- Adder chain: each column adds its two lanes, then one partial sum of four 22-bit pixels runs
  east and takes in one column per cycle. The east end rounds by 3 bits and saturates to 16.
- Output buffer: one 128 x 64 register file with two line slots, each with its header in flops,
  and a two-entry output register in front of ``out_data``.
- APB slave on ``pclk``, with the local registers, the handshake into ``clk_core``, the status
  synchronizers and ``apb_irq``.
- Configuration hub on ``clk_core``: serves ``STATUS``, ``SWAP``, map and region table accesses
  and passes lane accesses to the shared ``cfg`` bus. Lane read data returns as an OR chain.

Recipe banks
~~~~~~~~~~~~

The configuration hub in the east column holds the active bank bit. It selects the map SRAM that
the line controller reads and the one that APB reaches, and a swap inverts it. The hub swaps in
the first cycle in which the line controller is between lines and the hub itself is between
accesses (idle with no request seen, or answering), so neither a line nor a shadow access changes
bank while it is under way. The rule as software sees it is in the interface note (Recipe bank
swap).

The region table slices do not read the hub's bit. The bit runs west along the spine through one
register in each column (``bank_out`` of ``u_column3`` down to ``u_column0``), and each slice
reads the copy of its own column. The copies are reset to bank 0 with the hub. No path from the
hub's register then spans more than one column in a cycle, whereas the direct path to the region
table read data at the west end of the spine could not meet setup at the slow corner. The copies
form a chain rather than four loads of the hub's bit, because synthesis merges registers that
have the same input.

Column j sees a swap 4 - j cycles after the hub. We keep this lag away from the ports:

- A region table access is decoded in the hub at the earliest in the second cycle after a swap,
  and its request takes 5 - j more cycles along the ``cfg`` bus hops to column j. In each column
  it meets a copy that changed at least two cycles before.
- A line admitted in the swap cycle reads its map row with the new bank from its step 2. Its
  first weights are selected in step 15, ten cycles after column 0's copy has changed.
- A line keeps its bank to the end, because the swap waits until ``line_busy`` falls after step
  84, and column 3 selects the line's last weight in step 80.

An assertion in ``lsa`` checks that each column's copy equals the hub's bit whenever the column
starts its lanes or serves a region table access. The testbench writes the shadow region table
in the first cycles after a swap at a line end, and reads it right after a swap between lines.

Latency
-------

The requirement is 11 core cycles from a lane's first FIFO read to the first summed word at the
port, with a free buffer slot and ``out_ready`` high. We count cycles from cycle 0, in which
``rd_start`` is high for columns 0 and 1.

.. list-table::
   :header-rows: 1

   * - Cycle ends with
     - Register
     - Place
   * - 0
     - FIFO read address and enable
     - lane
   * - 1
     - FIFO read data (register file output)
     - lane
   * - 2
     - weight partial products
     - lane
   * - 3
     - product, ``rd_data``
     - lane
   * - 4
     - sum of the two lanes of each column
     - spine above each column
   * - 5
     - partial sum of columns 0 and 1
     - spine, column 1
   * - 6
     - partial sum with column 2
     - spine, column 2
   * - 7
     - sum with column 3, round, saturate
     - spine, east end
   * - 8
     - output buffer write
     - east column
   * - 9
     - output buffer read, header beat on the port
     - east column
   * - 10
     - first data word on ``out_data``
     - port

The first data word is on the port in cycle 11, which meets the limit with no cycle to spare.
Columns 2 and 3 start one and two cycles later, so their column sums meet the chain without delay
registers. The map look-up and the weight selection run ahead of the reads and do not count.
An assertion in the line controller checks the count on every line that meets no contention.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Modes
     - Reaches
   * - ``clk_core``
     - 1.0 ns
     - hs, hr
     - top, lane core sides
   * - ``clk_hs``
     - 1.0 ns
     - hs, hr
     - lane clock muxes
   * - ``clk_hr``
     - 1.6 ns
     - hs, hr
     - lane clock muxes
   * - ``pclk``
     - 10 ns
     - hs, hr
     - APB slave
   * - ``scan_clk``
     - 10 ns
     - shift
     - every flop

Each lane makes its own lane clock. ``clk_hs`` and ``clk_hr`` each pass a test mux that selects
``scan_clk`` under ``test_mode``, and then a glitch-free mux built from two clock gates. Each
gate's enable is a flop on its own source clock, set only after the other gate's enable has been
seen low through a two-flop synchronizer, and the select ``clk_sel`` is synchronized into both
source domains. The gated clocks meet in an OR gate. Under ``test_mode`` the HS gate is held open
by its test enable and the HR gate is held shut, so the lane clock is ``scan_clk``.

A switch closes the old gate after a whole pulse and opens the new one a whole synchronizer time
later. The shortest low time is then the new period less half the old one plus one new period:
1.2 ns from HR to HS and 1.1 ns from HS to HR, against the 450 ps limit.

``rst_sensor_n`` resets both gate enables to closed, in each source domain, so the lane clock
stops while the reset is held and the selected branch reopens after release. The lane's own reset
synchronizer then holds the lane in reset for two more lane cycles, which clears the pipeline
with the clock running.

The lane's ``clk_core`` and the top's ``clk_core`` and ``pclk`` each pass their own test mux.

The instance names that the constraints use:

.. list-table::
   :header-rows: 1

   * - Instance (in ``lsa_lane``)
     - Cell or wrapper
   * - ``u_clock.u_test_hs``, ``u_clock.u_test_hr``
     - test muxes of ``clk_hs`` and ``clk_hr``
   * - ``u_clock.u_gate_hs``, ``u_clock.u_gate_hr``
     - clock gates of the glitch-free mux
   * - ``u_clock.u_join``
     - the OR gate; its output is the lane clock
   * - ``u_test_core``
     - test mux of the lane's ``clk_core``

Modes:

- ``hs``: every clock but ``scan_clk``, ``test_mode`` 0, lane clock from ``clk_hs`` (case
  analysis on the OR gate's HR input).
- ``hr``: the same with the lane clock from ``clk_hr``.
- ``shift``: ``scan_clk`` only, ``test_mode`` 1, ``scan_en`` 1.

The clock groups are asynchronous, except ``clk_hs`` and ``clk_hr``, which are logically
exclusive behind the mux. Every crossing goes through a two-flop synchronizer or is data held
stable under a synchronized handshake, and is bounded by a maximum delay of one period of the
faster clock. The one multi-bit level that crosses bit by bit, ``MAP_SHIFT``, is used only once
its bits have agreed in two successive cycles, since the bits may leave their synchronizers one
cycle apart.

Port budgets count from the mean clock arrival at the registers behind the ports, and the
chip's clock tree is balanced to the insertion delay that the block publishes. At the top the
sensor clocks reach no register of the top's own, so in ``hs`` and ``hr`` one sensor budget
counts, for all eight groups and the lanes' lane clock chains, from the lane clock pin whose
arrival lies nearest the mean of the eight at every corner. The lane's Liberty view holds the
lane's own insertion delay and the setup and hold of its registers behind the pin. The top's
tree balances the eight pins of each sensor clock to the latest one, so that the spread between
lanes stays inside the budget. Counted from the top's clock port instead, the sensor inputs'
hold repair had to cover the top's tree to the lanes as well. In ``shift`` the scan clock reaches the
top's registers, its budgets count from them, and the lanes' scan clock tree is balanced so that
the lanes' registers meet the top's.

Clock budgets
~~~~~~~~~~~~~

The requirements allow ``clk_core`` 350 ps of insertion at the top's flops and 100 ps of skew
over the flops of both levels. The lanes' ``clk_core`` registers therefore must arrive at most
100 ps after the top's earliest flop, and the top's flops at most 350 ps after the port. We split
the path at the slow corner (SS) as below, with the fast corner (FF) at about 0.6 times the
figure. The last column is the built tree of run top-route-3, before this budget.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget, SS
     - Built, SS (top-route-3)
   * - port to the top's test mux output
     - 60 ps
     - 148 ps
   * - test mux to the clock gates' and ungated leaf buffers' inputs
     - 150 ps
     - 250 to 420 ps
   * - gate or leaf buffer and the last level to the top's flops
     - 120 ps
     - 90 to 130 ps
   * - top's flops from the port
     - 330 to 350 ps
     - 381 to 553 ps
   * - port to the lanes' ``clk_core`` pins
     - 200 ps
     - 255 to 263 ps
   * - lane pin to the lane's ``clk_core`` registers
     - 230 ps
     - 209 to 273 ps
   * - lanes' ``clk_core`` registers from the port
     - at most 430 ps
     - 464 to 536 ps

The top's tree is balanced to one target for all of its groups, and the lanes' pins are delayed
to the same target less the lane's own insertion, so that the lanes' registers meet the top's.
The built tree misses the trunk budget. The clock gates' inputs see the clock 390 to 560 ps
after the port, because the port lies 170 um from the middle of the top's sinks, the test mux is
moved by the tree builder to that middle and driven over the whole distance, and the gates of
the adder chain, with 148 to 172 flops each, sit in the channels 50 um south of their flops.
Inside the lane the two ``clk_core`` gates set the insertion, and the ungated registers are
delayed by a chain of eight buffers to meet them.

In run top-route-9 the top's flops see ``clk_core`` 610.4 ps after the port at SS and 415.0 ps at
FF, with 168.9 ps and 152.4 ps of skew over both levels. The tree's leaf buffers sit at their
sinks, within 20 um of their sinks' middle, and each clock mux's select inverter sits beside its
AO22 at the tree's root.

From run top-route-10 the top's clock nets are routed before its signal nets, and their wire
runs are held as used tracks while the signal nets route: in top-route-9 a trunk net of 45 um in
the spine went round over the die's north edge (about 280 um), where the spine's M4 at a column
boundary was full. On the same tree, top-route-10's top flops see ``clk_core`` 612.1 ps after the
port at SS and 416.6 ps at FF, with 165.7 ps and 148.1 ps of skew over both levels. The
signed-off run top-route-11, whose third and fourth ECO rounds split or upsized the clock nets
over the clock-pin slew limit, gives 611.3 ps and 415.8 ps, with 165.9 ps and 148.4 ps of skew. Release 1.1, rebuilt from a
clean checkout on the same tree (run make-signoff-4), gives 567.3 ps and 385.0 ps, with 118.2 ps
and 116.0 ps of skew: the trunk still misses its budget, and R-1 stays open.

On make-signoff-4's layout the tree stage had left the means of the top's register groups 62 ps
apart at SS (476 to 538 ps on placement estimates), and the routed wires moved the region
registers of columns 0 and 1 about 20 ps earlier. From commit a661ab4 each ECO round's first
session measures every register's late arrival on the routed wires, at SS and FF, and delays
the early groups of the tree until the late arrivals over both levels spread by at most 90 ps.
Repeating make-signoff-4's fifth round with it (run top-route-16) gives 99.4 ps of skew at SS
and 98.0 ps at FF, and leaves the insertion at 567.9 ps: the latest sinks, the lockup latches on
the hub's access clock, sit at the end of about 500 um of tree wire for a gate 86 um from the
port, and with the lanes' registers at 479.8 to 531.2 ps no top flop can come earlier than about
430 ps under 100 ps of skew.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in each domain that it
clears, at each level. Flops use a synchronous reset from the synchronized signal, because the
ASAP7 scan flops have no asynchronous reset. The synchronizers use the kit's flop with
asynchronous reset, and are left out of the scan chains. Under ``test_mode`` every synchronized
reset follows its port directly, so scan controls it.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Wrapper
     - Ports and clocks
     - Size (um)
     - Power at IR (mW)
   * - lane ``u_cal0`` to ``u_cal3``
     - ``fakeram7_64x28``
     - ``lsa_ram_64x28``
     - single port, lane clock
     - 14.63 x 6.00
     - 0.6
   * - lane ``u_acc0`` to ``u_acc3``
     - ``fakeregfile_128x64``
     - ``lsa_rf_128x64``
     - 1R1W, lane clock
     - 8.36 x 33.60
     - 2.0
   * - lane ``u_fifo``
     - ``fakeregfile_64x64``
     - ``lsa_rf_64x64``
     - write lane clock, read ``clk_core``
     - 8.36 x 28.00
     - 1.2
   * - top ``u_map0``, ``u_map1``
     - ``fakeram_256x64``
     - ``lsa_ram_256x64``
     - single port, ``clk_core``
     - 16.72 x 42.00
     - 2.5
   * - top ``u_outbuf``
     - ``fakeregfile_128x64``
     - ``lsa_rf_128x64``
     - 1R1W, ``clk_core``
     - 8.36 x 33.60
     - 2.0

Each wrapper holds the macro as ``u_macro``. We keep our own behavioural model of every macro,
because the platform ships none, or one with other ports, for these sizes. The models give read
data one cycle after the address and do not write through. The macros have typical timing only
(218 ps clock to output), so they carry the 10% derate. All their pins are on one edge in M4.

Floorplan
---------

The die is 321.894 x 226.530 um (72,918.6 um2, 1.42:1). Four columns of two lanes sit west of an
east column of 21.978 um. A horizontal spine of 11.88 um runs through the middle at the full
width of the lane columns. Column j holds lane 2j south of the spine (R0) and lane 2j+1 north of
it (MX), so every lane faces the spine with its interface edge. The spine lies between lanes, so
it is a channel and is held to 12 um, as are the 3.984 um channels between columns.

- Lanes are 71.712 x 105.3 um (7,551.3 um2), from their cells and 1,709 um2 of macros at 54%.
  The core is fixed at that size (70.632 x 103.140 um), so that a change of the synthesized
  cells moves the utilization and not the outline that the top's floorplan expects.
- The top's regions (spine, south strip and east column, 9,046 um2) hold 3,009 um2 of cells,
  55 um2 of taps and 1,685 um2 of SRAMs after synthesis, 52.5% (52% gave 73,004 um2 once the
  bank chain had added its registers).
- South edge, west to east: sensor groups 0 to 3, ``clk_hs`` and ``clk_hr``, sensor groups 4 to
  7, ``pos_value``, ``out_*``. Column j's groups lie under column j, lane 2j's in the west half.
  A strip of seven rows (1.89 um) between the south edge and the lanes holds the sensor port
  buffers, their hold cells and the bus jogs, and nothing else: it is a soft placement blockage
  west of the east column, like the channels. Left open, it took the east column's logic up to
  60 um west, and the wires back to the column overflowed it. Both buses of a column rise on M7
  over the south lane.
- North edge: the lanes' chain ports over the channels, ``clk_core`` above the channel between
  columns 2 and 3, then ``pclk``, scan, resets and test. The APB group lies over the east
  column, above the APB slave.
- The east column is sized for 52.5% over the top's regions, with at least 3 um of rows in front
  of the map SRAMs' pins.
- ``clk_hs`` and ``clk_hr`` rise in the centre channel to the spine and branch as a balanced tree
  to the eight lane clock pins.
- East column: the two map SRAMs north of the spine, pin edges facing west; the line controller
  at the spine; the output buffer south of it; output and position logic at the south end; the
  APB slave at the north end.
- Inside a lane: the interface edge holds the input register, the FIFO, the core side and the
  clock muxes; the calibration SRAMs and the correction pipeline come next, and the four
  accumulator register files lie along the far edge, pin edges facing the logic.
- Lanes route to M6 and obstruct M1 to M6 up to their outline. M7 over them belongs to the top.
  The top routes to M7, so the spine, the strip and the north core margin carry all of the top's
  horizontal wiring. At the column boundaries the spine's horizontal tracks are the top's
  tightest resource (95 to 98% used at global route in run top-route-6).

Power
-----

One supply pair, VDD and VSS. Lanes build M1 and M2 rails with M5 and M6 straps and expose M6
pins. The top builds its own rails and straps in its regions, joins the lanes from M7, and adds
an M8 and M9 mesh. The static drop limit of 3% per rail is shared as 1.0% inside a lane and 2.0%
at the top.

Test
----

Full scan with chains inside each partition: two per lane (lane clock tree and ``clk_core``
tree) and two at the top, 18 in all, each on its own ``scan_in`` and ``scan_out`` pin. Chains are
stitched by placement, with a lockup latch wherever a chain changes clock tree. Clock gates are
wrapper instances with the gate's test enable on ``scan_en``.
