Top route 3
===========

The top's second pass to detailed route, after the hold repair of top route 2 had put 8,096
cells into the tree's repair and its channels, with the signed-off lane's views (lane route
4). Stages to repair on four threads, detailed route on eight. Run top-cts-3 is the same
flow without the APB alignment and with the old power grid, stopped at global route once both
changes were made; its repair figures are given here for comparison.

Where the hold cells came from
------------------------------

The hold cells of top route 2 were traced back through their buffer chains to the register or
port that drives them (its ``5_cts.odb``):

.. list-table::
   :header-rows: 1

   * - Source
     - Cells
     - Cause
   * - lanes' ``cfg``, ``rd_weight`` and ``rd_start`` inputs, from ``u_column*``
     - about 2,500 ``BUFx2`` (shift)
     - the scan clock reached the eight lanes' pins through one repeater, 363 ps at FF
   * - sensor inputs
     - 1,950
     - budgets counted from the clock port, so the hold repair also covered the top's tree
       to the lanes (about 80 ps at FF)
   * - ``u_apb`` registers to ``u_column*`` (shift)
     - 912 ``BUFx2``
     - the APB tree's registers 200 ps ahead of the core tree's, both on the scan clock
   * - region table scan paths (``entry_q`` to the next region's ``SI``)
     - 1,314 ``HB4xp67``
     - region gates 40 to 50 ps apart at FF after a balance made at SS

The scan clock was a data net at placement: the ports held by case analysis were released
for the electrical repair, so that ``scan_en`` gets buffered, and ``scan_clk`` went with
them. The probe at the tree (shift, FF)::

    23.5   24.4 ^ input2218/Y (BUFx4_ASAP7_75t_L)
    51.8   76.2 ^ wire2644/Y (BUFx24_ASAP7_75t_R)
   362.9  439.1 ^ u_lane0/scan_clk (lsa_lane)
    83.4  529.6   library hold time
          -142.7   slack (VIOLATED)

Changes
-------

- Placement keeps the case analysis of the ports in ``CTS_BLOCK_CLOCKS``. ``scan_clk`` joins
  ``clk_core`` there: its lane pins get a tree of their own, which the shift repair balances
  so that the lanes' registers meet the top's (``clock balance blocks: 8 pins at 288.1 ps,
  registers at 503.2 ps, target 508.4 ps`` at SS).
- ``CTS_BALANCE_ALIGN`` delays the APB tree to the core's target (``registers at 296.4 ps,
  target 494.3 ps, 9 buffers added``).
- Sensor group N and lane N's lane clock chain count their budgets from lane N's clock pin
  in hs and hr. A trial of that reference on the routed top route 2, by sign-off's ``sdc``
  check, passed in hs and hr and failed in shift, where the scan clock reaches the top's
  registers (``[-0.1612, 0.3988] ns against the mean clock arrival``); a trial that added the
  lane's own insertion delay to the delays failed in every mode (``min at most 0``). Shift
  keeps the top's registers as its reference.
- The power grid of the top: see below.

Repair after the tree
---------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Hold cells after the repair
     - hr setup / hold (ps)
     - shift hold (ps)
     - hs setup / hold (ps)
   * - top-route-2
     - 8,096 (3,512 ``HB4xp67``, 4,584 ``BUFx2``)
     - +4.7 / +8.7
     - +9.3
     - -1.8 / +9.5
   * - top-cts-3
     - 4,132 (3,072 and 1,060)
     - +6.1 / -5.2
     - +8.7
     - +27.6 / +9.8
   * - top-route-3
     - 3,416 (3,086 and 330)
     - +6.1 / -6.5
     - +8.7
     - +27.6 / +5.4

The region table's scan paths remain the largest group (1,314 cells). They are real hold
paths in shift, and the chain order, which follows placement across the region gates, was
left as it is.

Global route
------------

15 rounds left 21 gcells over (10 on M4, 11 on M6, at most one over in a gcell), against 41
in top route 2. The repairs on the global routes added 41 hold buffers, and the stage ended
with::

    hs     setup ss     12.4 ps  hold ff    -18.0 ps

Detailed route
--------------

20 passes on eight threads (56 minutes) took the violations from 6,773 to 7 (10,485 to 64 in
top route 2)::

    6773 714 403 29 25 25 22 22 22 15 10 10 7 7 7 7 7 7 7 7

All seven lie on M6 at x 298.4 to 298.9 um, the east edge of lanes 6 and 7 next to the east
column: a spacing marker and three shorts, each with a lane's obstruction and with its supply
pin, on ``rd_data[558]``, ``rd_data[628]`` and again the column 2 chain's leaf clock net
``clknet_4_12__leaf_u_column2.chain_clock``. The wires come in from the east column along the
0.54 um strip between the lane's obstructed core and its outline, which the lane's abstract
leaves free, and end inside the obstruction. Routing obstructions over those strips, on each
layer the lanes obstruct (``obstruct_block_margins`` in ``flow/common.tcl``), now come before
global and detailed routing. This run's global and detailed route had none; its ECO route has
them.

ECO on the routed database
--------------------------

The ECO of top route 2 did not work at the top: it routed every net again from a new global
route, which moved the clock routes. The new ``flow/eco.tcl`` repairs one mode a session on
the routed wires' extraction, keeps the global routes of the nets that it leaves alone
(``global_route -start_incremental`` and ``-end_incremental``), removes the detailed wires, and
one detailed route after the last mode routes every net along the kept routes. A first form
that rerouted only the changed nets, in the same session, stopped on pins that their global
routes did not reach (``pin not visited``) and then crashed in ``checkConnectivity``, on the
routed top route 2 in hs.

The repair sessions (extracted wires; the nets that the repair adds carry no parasitics until
the route)::

    hr     before: setup ss -50.1 ps  hold ff -19.9 ps   after: +8.9 ps / -19.9 ps (308 hold cells)
    shift  before: setup ss 4837.7 ps hold ff  -0.4 ps   after: hold ff +10.0 ps
    hs     before: setup ss  -0.5 ps  hold ff  -8.9 ps   after: +3.8 ps / -8.9 ps

The ECO's detailed route, without the margin obstructions and along the kept routes, took
20 passes (53 minutes) from 6,992 to 7 violations, the same seven as before. A first ECO route
with the obstructions added at the detailed route alone was stopped after nine passes at 585
violations, because the kept global routes run through the strips
(``logs/6_4_eco_route_margins.log``). The ECO's sessions ran with the first form of the
fallback below, whose loop read freed paths after an edit; it inserted nothing here.

The hold miss that stays is one endpoint, the first flop of chain 16
(``u_hub.answer_data[30]`` ``SI``, from ``scan_in[16]``). In the functional modes the port is
timed against both ``clk_core`` and ``pclk``, and the pclk bound leaves 60 ps of setup at SS,
so no delay cell fits (``RSZ-0064``). The fallback in the ECO that puts delay cells at such a
pin skips it for that reason.

Sign-off
--------

``signoff run signoff/lsa.toml --record`` on the ECO's layout
(``runs/excerpts/top_route_3_signoff.txt``): SIGNOFF OPEN, 21 checks passed, every failing
check on its pending row. Against top route 2:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-2
     - top-route-3 before the ECO
     - top-route-3
   * - setup, SS (ps)
     - -74.5 (41 endpoints)
     - -50.1 (9)
     - -52.7 (12)
   * - hold, FF (ps)
     - -68.4 (313)
     - -18.2 (10)
     - -9.3 (1)
   * - route violations
     - 64
     - 7
     - 7
   * - LVS shorts
     - 1 (four nets)
     - 2
     - 2
   * - M6.AUX.3 markers
     - 28
     - 2
     - 2
   * - clock-pin slew at TT (ps)
     - 454
     - 376
     - 402
   * - gate simulation
     - 0 of 24 (the bench fault, see below)
     - 24 of 24
     - 24 of 24

The figures before the ECO come from a sign-off run of the same route finished without the
ECO, in a separate checkout. The clock-pin slew and the electrical misses are all on the column
2 chain's leaf clock net, which is one of the shorted nets. The port skew check now passes.

The gate simulation's miss of top route 2 was the bench: with a random power-up start the
resets started low, Verilator saw no falling edge at time 0, and a lane's reset synchronizer on
its stopped lane clock kept its power-up value (lane 3's framing flag then read set from
227 ns). The RTL showed the same from other random starts. The bench's resets now start high,
so the power-on reset is an edge at time 0.

Targets
-------

``scripts/targets.sh lsa`` on the sign-off's netlists and parasitics
(``runs/excerpts/top_route_3_targets.txt``): clk_core skew across both levels 111.7 ps at SS
and 125.0 ps at FF (206.1 and 194.9 in top route 2), insertion at the top's flops 552.9 ps
(669.3), lane clocks 21.4 ps and 485.7 ps, SLVT 17.3%. Flat setup is -52.7 ps, the sign-off's
own paths, where top route 2 read -550.1 ps from a different reference for the sensor inputs.

Flat hold misses by up to 35.4 ps at FF (hr) on the sensor inputs, where the top's sign-off
sees none. On ``sensor6_data[28]`` before the ECO (``runs/excerpts/top_route_3_flat_hold_sensor.txt``)
the flat path needs about 98 ps of hold at the lane's pin (the lane's registers clock 208 ps
after the pin at FF, and the lane's own path is 105 ps), while the lane's Liberty view gives
42.7 ps for the same arc (62.3 ps at SS). The view is written one corner a session from the
views mode without drivers, so the cause lies elsewhere in the view and was not found. The top's
hold repair follows the view, so these misses stay until it is found.

Power and IR drop
-----------------

``scripts/top_power_ir.sh`` (``runs/excerpts/top_route_3_power_ir.txt``): 453.8 mW at SS,
431.1 of it in the eight lanes at their sign-off power; static drop VDD 1.23% at lane 6 and
VSS 1.57% at lane 7, against 2.0%. The grid was chosen on the routed top route 2 with its
wires removed and the grid rebuilt: the cause of the spine's 4.4% was the lanes' 0.54 um
placement halo, which cut the spine's M5 straps short of its outer VDD rails; with that
fixed, the denser M7, M8 and M9 pitches and M6 straps over the SRAMs brought the lanes' drop
down. No DRC of the grid was run before the route; among the rules that sign-off's DRC judges,
its only markers are the two at the shorted clock net.

Not run or open
---------------

- The scan shift simulation on this run's final netlist passes: all 18 chains, 14,147 scan flops,
  3,046 s in Icarus, and the swapped-input negative check fails as it must
  (``runs/excerpts/top_route_3_scan_shift.txt``).
- The clock-mux test was not run again on this netlist (the lanes are unchanged).
- The column 2 chain's clock short and the other six violations at the east edge: the flow now
  obstructs the strips before global routing, which needs a new run from global route.
