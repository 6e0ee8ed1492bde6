Top route 2
===========

The top's first pass to detailed route, GDS and sign-off, on the tree and repair of top clock
tree 2 (last build: chain ports by column, 200 ps outside for the chain ports in the
functional modes, the other sensor clock held at the lanes' pins in hs and hr), with the
signed-off lane's views (lane route 4). Stages to repair on four threads, detailed route on
eight.

Repair after the tree
---------------------

With the sensor clock of the other mode held low at the lanes' pins, as the lane's own modes
hold it inside, the sensor inputs of the hr mode are no longer bounded against ``clk_hs``
captures. The repair then ended (``report_scenes`` at the end of each session)::

    hr     setup ss      4.7 ps  hold ff      8.7 ps
    shift  setup ss   4711.1 ps  hold ff      9.3 ps
    hs     setup ss     -1.8 ps  hold ff      9.5 ps

with 8, 4,327 and 24 hold buffers in hr, shift and hs.

Global route
------------

After the tree and its repair, five rounds of rip-up left 3,133 gcells over (2,593 on M6),
almost all of it horizontal demand of the spine spilling over lanes 6 and 7 and the south
lanes' lower rows, where the abstract leaves no horizontal track below M7. Holding back less
of each layer cut it (five rounds each, ``runs/excerpts/top_route_2_groute_*.txt``):

.. list-table::
   :header-rows: 1

   * - Held back on M2-M3 / M4-M7
     - Gcells over after five rounds
   * - 50% / 25%
     - 3,133
   * - 40% / 15%
     - 918
   * - 30% / 10%
     - 695

The flow takes 40% and 15% and 15 rounds, which left 41 gcells over (4 on M4 and 36 on M6,
at most 2 over in one gcell). Two faults of the router's command turned up here. Each
``global_route`` call resets the rip-up limit to 50 and the congestion flag to off where it
names none, so the first incremental route after repair ran 25 minutes on one thread until
it was stopped; the incremental calls now repeat the level's settings. And after the last
incremental route ended with congestion left, the router held no routes for the estimate
(``[ERROR EST-0005] Run global_route before estimating parasitics for global routing.``);
the stage now routes again when that happens. The repairs on the global routes then gave::

    setup: -31.6 ps at 49 endpoints before, +0.2 ps after
    hold:  -101.5 ps at 240 endpoints before, -2.1 ps after (10 buffers)

and after the second full route of the guard::

    hs     setup ss    -51.0 ps  hold ff   -107.6 ps

Clock tree on global routes
---------------------------

The hold misses come from the clock tree itself. On the global routes the top's registers
spread far more than on the placement estimate that the balance used
(``scripts/clock_groups.tcl``, hs, ``GROUPS_PARASITICS=global_routing``):

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Fast corner, all registers (ps)
     - 5th to 95th percentile
     - Slow corner, all registers (ps)
   * - placement estimate (clock wires as M5)
     - 249.9 to 304.6
     - 253.4 to 296.4
     - 472.4 to 547.3
   * - global routes
     - 244.3 to 454.4
     - 251.2 to 369.7
     - 476.9 to 701.6

The worst hold path after global route runs from ``u_lane3`` into the column 1 chain,
whose gate was moved up the tree to ``clknet_2_2_0_core_clock``; its clock pin now comes
160 ps after that net's driver at the fast corner, on the routed wire::

    44.6  175.8 ^ clkbuf_2_2_0_core_clock/Y (BUFx12f_ASAP7_75t_L)
   160.2  336.1 ^ u_column1.u_gate_chain.u_cell/GCLK (ICGx4_ASAP7_75t_R)
   -107.6   slack (VIOLATED)

So the balance must be judged on global routes, not on the placement estimate. A trial that
balances again after the first global route (same procedures, global-route parasitics) is
recorded below.

Trial: balancing again on the global routes
-------------------------------------------

A trial script (not part of the flow) ran the routing stage with the three balancing steps
inserted after the first global route, their arrivals taken from the global routes
(``runs/excerpts/top_route_2_balance_on_groutes.txt``). ``insert_buffer`` in that session
first stopped in the placer (``Signal 8`` in ``dpl::Opendp::pointOffMacro``) until a
``detailed_placement`` ran ahead of it. The balance found the root's groups 475.6 to 575.2 ps
apart at the slow corner, added 135 buffers and left them 499.0 to 575.2 ps apart, with the
lanes' tree two buffers later; the hold repair on the global routes then ended at +10.0 ps
(27 buffers). The stage's last full route (the guard above) moved the clock routes again,
and the summary read::

    hs     setup ss    -38.6 ps  hold ff    -82.7 ps

The clock routes differ by up to about 100 ps at the fast corner from one full global route
to the next: on the congested spine the router drops the tree's non-default rule from its
nets (``GRT-0273 Disabled NDR (to reduce congestion) for net: clknet_2_2_0_...``) and
detours them. Hold can therefore not be settled before the final routes exist: it needs
either clock nets routed first and kept, or the repair on the routed database that the ECO
stage was meant to give. Neither exists yet; the routed top goes to sign-off with the hold
misses that its routes give.

Detailed route, GDS
-------------------

The detailed route ran 20 passes on eight threads (``DETAIL_ROUTE_ITERATIONS``): 10,485
violations after the first, 1,417, 801, 179, then 126 from the fifth to the ninth pass and 64
after the twentieth. An earlier attempt with the stock bound of 64 passes stood at 61 after
23 passes and about 55 minutes and was stopped. Left (``6_route_drc.rpt``): 59 shorts, 4
spacing and 1 end-of-line violation, all but one on M6 along the lanes' east edges (x about
71.7, 147.5, 223.7 and 298.8 um), where top wires meet the lanes' obstructions and the
grid's M6. Antenna check: 0 violations. The first GDS had no lane in it: KLayout took the
lane's LEF, named relative to the project's root, relative to the DEF's folder and drew an
empty cell (``Macro not found in LEF file: lsa_lane - creating dummy macro``). The streaming
script now passes absolute LEF paths and marks the emptied block cell as a ghost cell so that
the lane's layout fills it (``build/lsa/final.gds``, 207 cells; picture
``runs/pictures/lsa_route.png``).

Sign-off
--------

``signoff run signoff/lsa.toml -j 11`` on this layout (``runs/excerpts/top_route_2_signoff.txt``):
SIGNOFF FAIL, 19 checks passed; failed gatesim, structure, routing, power, ir, drc, lvs,
slack, clocks, electrical and record.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -74.5 ps in hs and hr at SS (41 endpoints, ``u_column1.gen_code_delay`` to
       ``u_column0.return_rdata_out``); hold -68.4 ps at FF in hs and hr (313 endpoints, lane 3
       into the column 1 chain), -59.4 ps in shift at FF (184 endpoints)
   * - clocks
     - clock-pin slew up to 454 ps at TT against 60 on the column 2 chain's flops (116 of 3,812
       pins); port skew 53.7 ps against 50 at ``u_hub.answer_data[30]``
   * - electrical
     - 27 pins over the 320 ps slew limit at SS, worst ``hold3639/A`` 523 ps and the column 2
       chain's clock pins at 456 ps
   * - lvs
     - one short: VDD to VSS to ``_00383_`` to ``clknet_4_12__leaf_u_column2.chain_clock``
   * - routing
     - the 64 violations above; 27 supply shorts on M6 and V6 at the lanes' east edges
   * - drc
     - M6.AUX.3 (M6 may not bend), 28 markers at x 298.84 um, on 152 of 759 windows
   * - gatesim
     - all 12 runs on the synthesized netlist read lane 3's framing flag (status bit 11) set
       from 227 ns on (``register 0014 reads 00000800``); the RTL bench passes and the
       equivalence check passes; cause not found
   * - power, ir
     - error: ``power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power
       above zero``; the locked power limits of the top name the lanes' memories, which the
       top's layout holds only inside the hardened lanes
   * - structure
     - ``apb_paddr[0]``, ``apb_paddr[1]`` unread; listed under ``[[allow]]`` after this run
       (the register map is word addressed)
   * - record
     - no recorded row yet; the run is repeated with ``--record``

Passed: lock, placement, grid, size, design, equiv, parasitics, corners, crossings,
exceptions, constrained, sdc, bench, macros, coverage, rtl, mutants, levels, goals.

The shorted clock net explains the column 2 chain's slew: its leaf net of the chain gate
runs into the supply on M6 at x 230 um. The flat timing of ``scripts/targets.sh lsa``
(``runs/excerpts/top_route_2_targets.txt``): setup -550.1 ps in hs and -173.8 ps in hr at
SS, hold -59.4 ps at FF, -100.0 ps in shift at FF; clk_core skew across both levels 206.1 ps
(SS) and insertion at the top's flops 669.3 ps (SS), both misses; lane clocks 21.4 ps skew and
502.7 ps insertion, both met; SLVT 14.85%; spine 11.88 um, channels 3.98 um. The worst flat
path (``runs/excerpts/top_route_2_flat_hs_ss_worst.txt``) is a sensor input of lane 0 in hs:
flat, the input's budget counts from the lane clock's mean arrival inside the lanes (473 ps),
while the top's own analysis, where the lane is a view, gives a clock that reaches only
hardened blocks no latency. The top therefore put about 600 ps of hold buffers on the sensor
inputs (delay cells for hr, plain buffers for shift), and the lane holds another 230 ps of
its own; flat, the path takes 1,098 ps from the pin where 550 ps are available. The two levels'
budgets for the sensor inputs do not agree, and that has to be settled before the next route.

A second run with ``--record`` and the ``[[allow]]`` for the two address bits, on the same
layout (``runs/excerpts/top_route_2_signoff.txt`` holds its lines): SIGNOFF FAIL, 20 passed,
structure passed, record written to ``runs/signoff.csv``; the other failures are as above.
Both runs read the pending list as it stood before this record's rows.

Scan shift on the final netlists
--------------------------------

``tests/scan/run.sh lsa build/lsa/final.v build/lsa_lane/final.v``
(``runs/excerpts/top_route_2_scan_shift.txt``): all 18 chains flushed with the lengths and
polarities of the chain report (lanes 937 and 356, top 3,678 and 125), 14,147 scan flops,
7,756 cycles in 2,436 s of Icarus; the negative check with two scan inputs of chain 16
swapped failed as it must.

With the pending rows in place, a third run on the same layout
(``signoff run signoff/lsa.toml --out build/signoff/lsa_open``,
``runs/excerpts/top_route_2_signoff_open.txt``) gave::

    SIGNOFF OPEN lsa (not signed off): 21 passed; open: gatesim, routing, power, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults
