Integration
===========

Inselberg-LSA (``lsa``) assembles one 256-column stripe of the darkfield image. The processor
places 16 copies of it, one per stripe, and every copy uses one set of views. The block is a hard
macro in ASAP7 with eight copies of the hardened lane partition ``lsa_lane`` inside it. The chip
sees only the top's pins, supply pins and views. The lane's views complete the hierarchy of the
top's netlist and parasitics.

The figures below are those of the signed-off top of run top-route-11 and the signed-off lane of
run lane-route-5, unless a figure names another run. Run top-route-11 keeps the floorplan, pins
and supply grid of run top-route-9, from which it was routed and repaired.

Release 1.1 is the layout of run make-signoff-4, rebuilt from a clean checkout with the same
floorplan, pins, supply grid and lane netlist; its clock tree and ECO repairs differ. Its
sign-off and target figures (``runs/make_signoff_4.rst``) are: setup +13.6 ps and hold +7.4 ps,
``clk_core`` insertion at the top's flops 567.3 ps at SS and 385.0 ps at FF, skew across both
levels 118.2 and 116.0 ps, lane clocks 21.6 ps of skew and 507.2 ps of insertion at SS, power
454.2 mW and IR drop 1.36% (VDD) and 1.50% (VSS). Its views were written by ``make handoff`` on
those layouts and checked against flat timing (``make top-view-check``): every sampled port of the
top agrees within 3.6 ps (``runs/make_signoff_4.rst``, Hand-off views). The clock reference
points, the tree figures and the views below are release 1.1's; the other figures are
top-route-11's unless they name a run.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Area (um2)
     - From
   * - ``lsa``
     - 321.894 x 226.530
     - 72,919
     - run top-route-11
   * - ``lsa_lane``
     - 71.712 x 105.300
     - 7,551
     - run lane-route-5

We ask the chip to plan with 321.894 x 226.530 um, the floorplan of every run since top-route-4.
Against run top-route-3 (322.650 x 228.690 um) it narrows the south strip from 4.05 um to 1.89 um
(seven rows) and the east column from 22.73 um to 21.98 um. The lanes, the spine (11.88 um) and
the channels (3.984 um) keep their size and place. The block's rows stop 0.54 um inside the west
and east edges and 1.08 um inside the north and south edges. Only the pin stubs lie in these
margins.

The block is placed in R0. MY would reverse the order of the sensor groups against the PHY's
bump order, and MX would swap the pin edges.

Pins
----

Every signal pin is on M7, a stub of 0.032 x 0.192 um on an M7 track (0.064 um pitch) at the
north or south edge. The west and east edges carry no pins. Neighbouring pins are at least one
track apart. The x ranges are pin centres on the routed layout of run top-route-9, whose pins
are placed as in every run since top-route-4. The pitch is the group's mean. The east groups
(position and output on the south edge, APB on the north edge) share one range and end 0.85 um
from the east edge.

.. list-table::
   :header-rows: 1
   :widths: 8 44 22 12

   * - Edge
     - Group, west to east
     - x (um)
     - Pitch (um)
   * - south
     - ``sensor0_*``: ``data[0]`` to ``data[47]``, ``valid``, ``sol``
     - 1.616 to 33.936
     - 0.66
   * - south
     - ``sensor1_*``, same order
     - 37.456 to 69.776
     - 0.66
   * - south
     - ``sensor2_*``
     - 77.328 to 109.648
     - 0.66
   * - south
     - ``sensor3_*``
     - 113.168 to 145.488
     - 0.66
   * - south
     - ``clk_hs``, ``clk_hr``
     - 149.648, 150.416
     -
   * - south
     - ``sensor4_*``
     - 152.976 to 185.296
     - 0.66
   * - south
     - ``sensor5_*``
     - 188.880 to 221.200
     - 0.66
   * - south
     - ``sensor6_*``
     - 228.688 to 261.008
     - 0.66
   * - south
     - ``sensor7_*``
     - 264.528 to 296.848
     - 0.66
   * - south
     - ``pos_value[0]`` to ``[31]``, ``out_data[0]`` to ``[63]``, ``out_valid``, ``out_last``,
       ``out_ready``
     - 300.880 to 321.040
     - 0.21
   * - north
     - ``scan_in[k]``, ``scan_out[k]`` for chains 0 to 3, in pairs
     - 72.528 to 75.984
     - 0.5
   * - north
     - chains 4 to 7
     - 148.240 to 151.696
     - 0.5
   * - north
     - chains 8 to 15
     - 217.680 to 223.824
     - 0.41
   * - north
     - ``clk_core``
     - 225.680
     -
   * - north
     - ``pclk``, ``scan_clk``, ``rst_core_n``, ``rst_sensor_n``, ``rst_apb_n``, ``test_mode``,
       ``scan_en``, chains 16 and 17
     - 226.192 to 231.120
     - 0.5
   * - north
     - ``apb_paddr[0]`` to ``[15]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata[0]`` to ``[31]``, ``apb_prdata[0]`` to ``[31]``, ``apb_pready``,
       ``apb_pslverr``, ``apb_irq``
     - 300.880 to 321.040
     - 0.24

Sensor group K lies under the lane that it feeds, at the x of that lane's own pins (0.672 um
pitch on the lane's M5). The chip reaches every pin on M7 from outside the outline and must
keep M7 in front of the north and south edges free for them.

Keep-outs and routing layers
----------------------------

The top routes signals on M2 to M7 and the lanes on M2 to M6. M7 over the lanes belongs to the
top, whose sensor buses rise on it over the south lanes. The supply uses every layer up to M9:

.. list-table::
   :header-rows: 1

   * - Layer
     - Over the block
   * - M1, M2
     - rails on every row, signals
   * - M3, M4
     - signals
   * - M5, M6
     - straps, signals
   * - M7
     - straps of 0.544 um every 5.4 um, signals and the pins
   * - M8
     - horizontal supply mesh, 1.6 um straps every 5.4 um, no signals
   * - M9
     - vertical supply mesh, 1.6 um straps every 7.2 um, the supply pins
   * - Pad
     - free

The abstract obstructs M1 to M9 over the whole outline, and the chip routes nothing over the
block below Pad. The gaps between the M8 and M9 straps (1.2 and 3.0 um) are not offered. The
obstruction ends 0.025 um short of the west edge and 0.115 um short of the east edge (run
top-route-9). The chip must obstruct these strips itself. In the same kind of strip along the
lanes' outline, the top's own route ended wires against the lanes' supply pins and shorted them
(run top-route-3).

The block needs no halo of its own from the chip. Inside, the lanes keep the top's cells two rows
(0.54 um) off their outline and the SRAMs keep 2 um.

Supply
------

One supply pair, VDD and VSS, at 0.63 V (SS), 0.70 V (TT) and 0.77 V (FF). The pins are the
straps of the M9 mesh, 1.6 um wide, over the full height of the core (y 1.071 to 225.459 um on
run top-route-9). A VSS strap and a VDD strap lie 1.0 um apart, and the pair repeats every
7.2 um: 44 VDD and 44 VSS straps. The chip must reach every strap along its length. Our drop
figures take the supply as ideal on every M9 strap.

The static drop limit is 3% per rail, shared as 1.0% inside a lane and 2.0% at the top. The
chip's own drop to the M9 straps is outside this budget.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - VDD
     - VSS
     - Run
   * - top, from the M9 pins to the lanes' pins
     - 2.0%
     - 1.36% (at lane 7)
     - 1.50% (at lane 7)
     - top-route-11
   * - inside a lane
     - 1.0%
     - 0.62%
     - 0.62%
     - lane-route-4
   * - both levels
     - 3.0%
     - 1.98%
     - 2.12%
     - top-route-11 with lane-route-4

The block draws 454.1 mW at SS on the workload run (431.1 mW in the eight lanes at their
sign-off power), about 0.72 A.

Clocks
------

The chip balances its clock tree to the arrival at the point from which each port budget counts.
In ``hs`` and ``hr`` the sensor budgets count from one lane's clock pin, and every other budget
from the register nearest the mean arrival of the clock at the block's port registers. The
hand-off SDC names each point with ``-reference_pin``. The arrivals below are measured from the
block's clock port with the hand-off SDC on release 1.1 (``make handoff`` prints them). Each
lies midway between the early and the late arrival, the measure by which the SDC chooses the
point.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Budgets count from
     - Arrival SS / FF (ps)
   * - ``clk_core``
     - 1.0 ns
     - ``u_column2.u_regions.gen_bank[1].gen_region[3].gen_side[1].entry_q[0]`` register
     - 455.3 / 288.0
   * - ``clk_hs``
     - 1.0 ns
     - pin ``u_lane1/clk_hs``
     - 140.3 / 90.3
   * - ``clk_hr``
     - 1.6 ns
     - pin ``u_lane3/clk_hr``
     - 138.2 / 79.6
   * - ``pclk``
     - 10 ns
     - ``u_apb.u_map_shift.q[0]`` register
     - 441.5 / 241.1
   * - ``scan_clk`` (``shift``)
     - 10 ns
     - ``u_column2.rd_start[1]`` register
     - 445.5 / 294.1

With the derates, the early and late arrivals lie 6 to 8% either side of these (run top-route-9:
435.8 and 509.3 ps about 472.6 ps for ``clk_core`` at SS).

The tree as built in release 1.1 (run make-signoff-4, ``scripts/targets.sh``, flat on both
levels):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Target
   * - ``clk_core`` insertion at the top's flops, latest
     - 567.3 ps
     - 385.0 ps
     - 350 ps (miss)
   * - ``clk_core`` skew over the flops of both levels
     - 118.2 ps
     - 116.0 ps
     - 100 ps (miss)
   * - ``clk_hs`` insertion into the lanes' registers, latest
     - 503.7 ps
     - 297.5 ps
     - 595 ps
   * - ``clk_hr`` insertion into the lanes' registers, latest
     - 507.2 ps
     - 296.8 ps
     - 595 ps
   * - skew of each lane clock inside a lane
     - 21.6 ps
     - 21.3 ps
     - 80 ps
   * - spread of the latest register arrival over the eight lanes, ``clk_hs`` / ``clk_hr``
     - 16.8 / 18.4 ps
     - 21.1 / 20.5 ps
     -

The Liberty views' ``min_clock_tree_path`` and ``max_clock_tree_path`` values are no insertion
at any one register. For ``clk_core`` at SS the views of run top-route-11 read 374.6 to
574.7 ps, where the top's flops see 376.6 ps (earliest, early) to 611.3 ps (latest, late). The
chip should use the tables above.

Both sensor clocks run in ``hs`` and ``hr``, because each lane's clock mux synchronizes its
select on both. Every clock pair is asynchronous except ``clk_hs`` and ``clk_hr``, which are
exclusive behind the lane clock muxes.

Port budgets
------------

A budget is the delay outside the block, from the clock arrival named above to the pin for an
input, or from the pin to the next edge for an output. Every ``-min`` is 0, so the chip's data
must not change before the reference edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Budget
     - Clock
   * - ``sensorK_*``
     - ``hs``
     - 350 ps
     - ``clk_hs`` at the lane clock pin
   * - ``sensorK_*``
     - ``hr``
     - 560 ps
     - ``clk_hr`` at the lane clock pin
   * - ``sensorK_*``
     - ``shift``
     - 560 ps
     - ``scan_clk``
   * - ``pos_value``
     - ``hs``, ``hr``
     - 500 ps
     - ``clk_core``
   * - ``out_data``, ``out_valid``, ``out_last``, ``out_ready``
     - ``hs``, ``hr``
     - 450 ps
     - ``clk_core``
   * - ``apb_*``
     - ``hs``, ``hr``
     - 4.0 ns
     - ``pclk``
   * - ``scan_in``, ``scan_out``
     - ``shift``
     - 4.0 ns
     - ``scan_clk``
   * - ``scan_in``, ``scan_out``
     - ``hs``, ``hr``
     - 200 ps
     - the chain's clock: lane clock for chains 0, 2 to 14, ``clk_core`` for 1, 3 to 15 and
       16, ``pclk`` for 17

The sensor budget is one for all eight groups. The sensor clocks reach no register of the top. In
``hs`` and ``hr`` the budget therefore counts from the lane clock pin whose arrival lies nearest
the mean of the eight at every corner (the eight pins spread by up to 27.5 ps at SS in run
top-route-9). The lane's
Liberty view holds the lane's own insertion and the setup and hold of its registers behind that
pin. In ``shift`` the scan clock reaches the top's registers, and every budget counts from them.

In the functional modes the chain ports carry no data, but they stay wired to their end flops
and keep a budget against the clock of their chain.

Modes and resets
----------------

The modes are ``hs``, ``hr`` and ``shift`` on one layout. ``test_mode`` and ``scan_en`` are 0
in ``hs`` and ``hr`` and 1 in ``shift``. ``test_mode`` is a static level. The Liberty views hold
the arcs of every mode together, including arcs on both sensor clocks from each sensor input.
At the chip, each mode holds the clocks that the block's own modes hold, as the top does at the
lanes' pins:

- ``hs``: ``scan_clk`` and the block's ``clk_hr`` pin held at 0 for timing, ``test_mode`` and
  ``scan_en`` at 0
- ``hr``: the same with ``clk_hs`` held in place of ``clk_hr``
- ``shift``: ``clk_core``, ``clk_hs``, ``clk_hr`` and ``pclk`` held at 0, ``test_mode`` and
  ``scan_en`` at 1

Each reset is asserted asynchronously and released by the block through a synchronizer in each
clock domain that it clears. The chip may therefore release it in any cycle, but must hold it
asserted for at least its minimum:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum
   * - ``rst_core_n``
     - 20 ns
   * - ``rst_sensor_n``
     - 20 ns
   * - ``rst_apb_n``
     - 40 ns

What each reset clears and what the ports do meanwhile are given in the interface note
(``Interface``, Resets). Under ``test_mode`` every synchronized reset follows its pin, and scan
controls it.

Views
-----

``make handoff`` writes the views of both levels from their final layouts into
``build/handoff/lsa`` and ``build/handoff/lsa_lane``, each with a ``contents.txt`` that lists
every file with its size, checksum and contents. The counts below are those of runs
top-route-11 and lane-route-5. The top's Liberty views take 35 to 55 minutes a corner on four
threads, the three corners side by side.

.. list-table::
   :header-rows: 1
   :widths: 22 54 24

   * - File
     - Contents
     - Corners
   * - ``lsa.gds``
     - the layout, lanes included (218 cells); the SRAM cells are empty, because the kit's
       SRAMs have an abstract and no layout
     - all
   * - ``lsa.lef``
     - abstract: 631 signal pins on M7, VDD and VSS on M9, obstructions on M1 to M9
     - all
   * - ``lsa_ss.lib``, ``lsa_tt.lib``, ``lsa_ff.lib``
     - timing model of 633 pins with 3,378 arcs: 1,429 setup, 1,418 hold, 492 clock to output
       (246, each late and early), 29 combinational (from the resets and ``test_mode``), and the
       clock tree arcs of the five clocks
     - SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
   * - ``lsa.v``
     - netlist after the route: 25,050 standard cells, 3 SRAMs and 8 ``lsa_lane``, without taps
       and fillers
     - all
   * - ``lsa_ss.spef``, ``lsa_tt.spef``, ``lsa_ff.spef``
     - parasitics of the top's 26,568 nets, the lanes as pins
     - all, one extraction
   * - ``lsa_hs.sdc``, ``lsa_hr.sdc``, ``lsa_shift.sdc``
     - the constraints of each mode as read on the built tree
     - all
   * - ``lsa_lane.*``
     - the same set for the lane: 243 signal pins on M5 and supply on M6, obstructions on M1 to
       M6; 245 pins and 1,043 arcs in each Liberty view (802, and the early copies of its 241
       clock-to-output arcs); 20,867 standard cells and 9 SRAMs; 21,384 nets
     - as above

The Liberty views are written from the ``views`` mode, which has every clock of every mode,
leaves the test controls free and sets no driving cell, one OpenROAD session per corner. Their
port delays come from no budget, because the model is timed from an arrival of its own at each
input.

Each clock-to-output arc of a view is written twice: once with the late (latest) arrival, for
setup, and once with the early (earliest) arrival, for hold, each under a ``when`` condition on
its clock pin that always holds (``"clk | !clk"`` and ``"!(clk & !clk)"``). A timer that keeps
conditional arcs side by side, as OpenSTA does, takes the later for setup and the earlier for
hold. A tool that reads only one arc between two pins should be given the late one for setup
and the early one for hold; on the lane they differ by 18.4 to 26.7 ps at SS, 11.9 to 17.9 ps at
TT and 8.0 to 12.5 ps at FF in the views of lane-route-5's layout (the kit's pin capacitances
are a range, and the early path takes the low end on every clock net).

Each scan output of the top is ANDed with ``test_mode``, so it holds 0 outside test mode. Its
clock-to-output arcs (44 of the 246) are conditioned on ``test_mode`` as well, and a chip's
functional case analysis drops them as it drops the layout's paths. The combinational arcs from
``test_mode`` to the scan outputs stay.

The kit has one set of extraction rules (``rcx_patterns.rules``). The three SPEF files of a
level therefore hold one extraction and differ only in their header's date.

The mode SDCs of the repository source a procedure of the sign-off kit, which a receiver does not
have, to choose each reference register on the built tree. We hand over each mode's SDC as it
stands after it was read on the routed layout with both corners and the extracted parasitics,
written out by OpenSTA's ``write_sdc``. It holds plain commands with the reference pins resolved
and every clock propagated. ``make handoff`` reads each written SDC back in a new session and
requires the same setup and hold slack as the original. On release 1.1 both gave +13.2 ps of
setup at SS and +7.4 ps of hold at FF in ``hs`` and ``hr``, and +4,544.7 and +11.4 ps in
``shift``. On run top-route-11 both gave +13.5 ps
of setup at SS and +5.9 ps of hold at FF in ``hs`` and ``hr``, and +4,550.9 and +7.2 ps in
``shift``, in OpenROAD with both corners loaded (``signoff``, one corner a session, gives +9.0 and
+5.9 ps). The exceptions of both levels are kept, but their written reasons stay in the
repository's SDC.

Estimates from typical-only SRAM models
---------------------------------------

The 75 SRAMs have typical timing only (218 ps clock to output), which every corner uses with a
10% derate (0.90 early, 1.10 late). Every figure that depends on them is an estimate:

- the setup and hold slack of both levels at SS and FF on every path into or out of an SRAM
- the setup and hold arcs of ``out_ready`` in the top's views, whose path ends at the read
  enable of the output buffer (``u_outbuf``); no other port arc of either level passes through
  an SRAM
- the power and the static drop, in which every SRAM draws its power from its typical view plus
  the power stated for it in the specification (``Memories``)

Known gaps
----------

- The lane's Liberty views, written with early clock-to-output arcs from lane-route-5's layout,
  agree with flat timing of run top-route-11 within 5 ps at every sampled pin of every lane, in
  hs, hr and shift at SS and FF (``make view-check``, largest 4.5 ps). Views written before
  commit d9ac9f1 held one late clock-to-output value, which the top also read for hold, and were
  up to 26 ps optimistic for hold at the lane's outputs.
- The top's Liberty views of release 1.1, timed in a one-instance wrapper with each mode's
  clocks, case analysis and derates, against flat timing of both levels (``make
  top-view-check``, 392 port checks over hs, hr and shift at SS and FF): every sampled port
  agrees within 3.6 ps (``scan_in[16]``, hold in shift at SS), ``scan_out[0]`` within 2.6 ps.
- On run top-route-11's views every sampled port agreed within 4.2 ps but one. At ``scan_out[0]``, the end of lane 0's first chain, the view's
  arrival in ``shift`` lies 6.5 ps before the flat one at FF (setup, optimistic) and 5.1 ps at SS
  (hold, pessimistic), over the check's 5 ps. Timed through the lanes' views instead of flat, the
  top's own view adds at most 0.4 ps there. Lane 0's output buffer (BUFx2) drives 23.4 fF of top
  wire to the scan output gate at the port: flat at FF the wire takes 42.6 ps and the slew grows
  from 60.9 to 136.0 ps, where the lane's view, a table driver without the buffer's resistance,
  gives 32.7 ps and 112.0 ps. The shift setup there has 557 ps to spare.
- The sensor inputs' figures differ by 2 to 4 ps between view and flat, about 1.3 ps of it from
  the top's view and the rest from the lanes' views.
- The top's views read the chip's derates on their clock-to-output arcs, as the lanes' views do
  at the top: their setup and hold tables hold the derates already, their delay arcs do not.
  Timed without derates, the views' output arrivals came 16 to 48 ps early for setup and 14 to
  46 ps late for hold, on the optimistic side both times.
