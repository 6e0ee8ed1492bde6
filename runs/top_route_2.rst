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
