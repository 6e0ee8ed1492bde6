Top routes 4 and 5 (stopped at global route)
============================================

The top from synthesis with the flow of this commit, against the lane of run lane-route-5 (its
corrected views). It carries the fixes of the review of the first full pass: the bank register
chain (R-4), one sensor reference with the lanes' sensor clock pins balanced (R-3), each chain
port against its own clock (R-7), chains ordered by clock gate with lockup latches (R-8), every
free lane margin obstructed before global routing (R-5), the ECO's own timing report (R-9), and
a floorplan sized for the die goal of 73,000 um2 (R-6). The run was stopped at global route,
because the route did not converge. Nothing after global route ran, so there is no sign-off,
flat timing or ECO result of this run.

Floorplan and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top route 3
     - Top route 4
   * - Die
     - 322.650 x 228.690 um, 73,786.8 um2
     - 321.894 x 226.530 um, 72,918.6 um2 (goal 73,000 um2)
   * - South strip, east column
     - 4.05 um, 22.73 um
     - 1.89 um (7 rows), 21.98 um
   * - Utilization over the top's regions
     - 47.7%
     - 52.5% (target 52% +/- 1)
   * - Cells after synthesis
     - 19,835
     - 20,048 (bank chain)
   * - Setup at placement, SS, ideal clocks
     - +11.2 ps
     - +50.0 ps

The south strip had held 267 um2 of cells in its 15 rows, and the SRAM pin access strip
186 um2 in 400 um2, so both were sized down and the east column follows the utilization. At
52% the die came to 73,004 um2 once the bank chain had added 31 um2 of cells, so the regions
are sized at 52.5%. Three faults of the flow showed on the way and are fixed:

- The global placer diverged (GPL-0305) at a target density of 0.60 and 0.65 and converged at
  0.55.
- With the M7 straps now every 5.4 um, pushing pins one by one past the straps ran
  ``out_ready`` off the die (GRT-0209). A row's pins now take free tracks spread evenly over
  its span, and the floorplan stops if there are too few.
- A repeater over the middle of a lane lay beyond the legalizer's default reach (DPL-0036);
  the legalizer may now move a cell 60 um.

Clock tree and repair
---------------------

The tree builder's groups of ``clk_core`` came to 310 to 603 ps at SS and were balanced to
487 to 579 ps, with the target at 511 ps. The lanes' ``clk_core`` pins came at 265 ps and their
registers at 479 ps (from the lane's view), one buffer below the target. The eight lane pins of
``clk_hs`` spread from 132.3 to 157.3 ps and took six buffers, ``clk_hr`` the same.

Two changes of the ``clk_core`` tree were measured at the tree stage, on an earlier placement of
the same floorplan, and both were worse than the tree without them (groups 388 to 650 ps,
target 502 ps): the test mux placed at the clock port after the tree gave 410 to 678 ps
(target 535 ps), since the tree builder had put the mux in the middle of its sinks and the wire
then had to be driven from the port; each clock gate moved to the median of its flops gave 429
to 669 ps (target 545 ps). Neither is in the flow. The trunk budget of the specification
(Clock budgets) stays unmet.

After the repairs, setup and hold met in every mode at placement parasitics:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, SS
     - Hold, FF
   * - hr
     - +14.8 ps
     - +3.7 ps
   * - hs
     - +6.7 ps
     - +7.6 ps
   * - shift
     - +4,438.6 ps
     - +4.9 ps

The repairs left 1,874 hold cells against 3,417 in top route 3, with 154 lockup latches in the
chains. The remaining cells include those that the corrected lane view asks for on the sensor
inputs.

Global route
------------

- First attempt, with the tree's non-default rules (double spacing on 72 root nets): the
  router ran five rounds of 15 congestion iterations in 25 minutes and took the rule off one
  net in each (``clknet_0_u_output.gen_header[0].header_clock``, ``[1]``, ``clknet_0_clk_hs``,
  ``clknet_1_1_0_u_column1.chain_clock``). It was stopped.
- Second attempt, with the rules taken off before the route (``ROUTE_NO_NDR``): the first
  route ended with 900 gcells over, 772 of them on M6, against 10 in top route 3's first route.
  They lie in a column along x = 290 to 300 um over the whole height, where lanes 6 and 7 meet
  the east column, and in the south strip east of column 3. The nets there are the east
  column's north-south traffic (``pclk``, ``apb_paddr``, ``scan_clk``, lane 6's ``rd_data``).
  Top route 3 ran them along the free strip inside the lanes' outline, which is now
  obstructed (R-5), and the east column's free width in front of the SRAMs is now 0.76 um
  narrower (R-6).
- The repair at global route then read setup at -213.2 ps (190 endpoints, repaired to
  -67.3 ps) and hold at -345.8 ps (743 endpoints, worst ``u_column1.gen_chain_middle.partial_q``).
  A global route of the same database alone, with its parasitics, puts ``clk_core`` at 414 to
  918 ps at SS at the top's flops, against 487 to 579 ps at placement: the clock nets detour
  around the congestion. The run was stopped there.

Diagnosis
---------

The same flow with the floorplan of top route 3 (south strip 4.05 um, 4 um of SRAM pin access,
utilization 47.9%, die 73,787 um2), from placement, gave after the tree and repair +5.9 ps setup
and +7.0 ps hold (hr), +1.9 and +10.0 ps (hs), +9.4 ps hold (shift). Its first global route, with
the non-default rules taken off, ended with 131 gcells over (113 on M6), again in the column
along x = 290 to 300 um, mostly north of the spine at the APB slave and the maps. The repair at
global route then met setup (+3.1 ps) but read hold at -232.2 ps at 421 endpoints, against
-85.4 ps at 288 endpoints in top route 3, where the rules stayed on.

.. list-table::
   :header-rows: 1

   * - First global route
     - Overflow
     - Hold at global route, FF
   * - top route 3 (old floorplan, rules on, margins free)
     - 10
     - -85.4 ps, 288 endpoints
   * - old floorplan, rules off, margins obstructed
     - 131
     - -232.2 ps, 421 endpoints
   * - old floorplan, rules on, margins obstructed
     - not finished (a second round, ``header_clock[0]`` rule taken off)
     - -
   * - new floorplan, rules on, margins obstructed
     - not finished (five rounds)
     - -
   * - new floorplan, rules off, margins obstructed
     - 900
     - -345.8 ps, 743 endpoints

So the narrowed floorplan raises the overflow sevenfold, and the obstructed margins alone
raise it from 10 to 131 in the column where the east column meets lanes 6 and 7. Taking the
clock nets' rules off makes the clock routes detour through the congestion, which the hold
repair then has to cover, and with the rules on the router does not converge on either
floorplan. The nets in that column point to the cause. Half of the APB group's pins (0.5 um
apart from the east edge, about 50 um in all) and the north control pins lie above lane 7, and
lanes block M2 to M6, so their wires run east to the APB slave only through the 1.08 um core
margin along the north edge or down a channel to the spine. Top route 3 had the lanes' free
east strips for that as well. Pins of the east column's logic placed over the east column
itself (at a pitch of 0.2 um the APB group takes 20 um) would remove that traffic; this was
not run.

Not run: detailed route, ECO, GDS, sign-off, flat timing, scan shift and the view check on
this run's layout.

Top route 5
-----------

The flow of this commit: as top route 4 with the APB group over the east column at about
0.25 um, and the clock nets' non-default rules left on (the option that took them off is
removed again, since it made the clock routes detour). After the repairs: setup -12.5 ps (hr)
and +1.2 ps (hs) at SS, hold +7.6, +10.0 and +7.7 ps at FF (hr, hs, shift). The first global
route looped as before: four rounds of 15 iterations in 17 minutes, taking the rule off
``clknet_0_u_output.gen_header[0].header_clock``, ``[1]`` and ``clknet_0_clk_hr``, and it
was stopped. Those nets lie at the south end of the east column (the output buffer's headers,
beside lane 6) and at the sensor clocks' entry in the south strip, so the APB pins were not the
cause of the loop; the south end of the east column and the narrowed strip are where the next
run must look. Nothing after global route ran.
