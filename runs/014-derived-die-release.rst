Run 014: the top on the die derived from its parts, and the release run of release 1.1
======================================================================================

Release 1.0 signs off with the top at 410.400 x 510.300 um, the plan's floor for 87 x 174 um partitions. ``doc/spec.rst`` (section Top outline) derives a die of 351.648 x 472.500 um from the partition row, its channels, the PCS bands and the spine's wiring demand, which run 009 built and run 010 took to sign-off, where it missed shift hold into the partitions' spine inputs. This run builds that die again with the flow of release 1.0, finds what it costs in hold cells, fixes two causes, and signs it off. The RTL and the partition are unchanged: the partition of every build below is bit for bit run 013's (its routed database, final DEF, netlist, parasitics, abstract and six timing views have run 013's checksums).

The die
-------

``flow/fwd_top.cfg.tcl`` takes the derivation's settings again (``floorplan(side)`` 0, ``floorplan(spine)`` 120 and no floor), and ``flow/fwd_top.floorplan.tcl`` builds the die from its parts. The bumps keep their 40 um pitch from the die's corner: 99 VDD and 96 VSS bumps, 1,188 and 1,152 feed points written by ``scripts/bump_sources.py --die 351.648 472.5 --vdd 15 35 --vss 35 15 --straps 4 --step 4.4 --margin 2.16 --strap-width 2`` into ``signoff/fwd_top.toml``. ``scripts/grid_extent.py`` on the final layout puts every feed point inside the core and on a strap of its rail, and every strap inside the core across; the straps' ends on M5 and M9 reach 0.023 um and 0.009 um past its top and bottom edges, the grid's end caps. Run 013's grid ran M7 to M9 0.660 um past the core's top edge. Given run 013's bump list on this die, the script fails with 588 feed points on no strap.

First build: hold cells at the PCS transmit outputs
--------------------------------------------------

The derived die built with release 1.0's flow (trial 1: the top only, on run 013's partition, 8 threads) routed clean, with 6.79% hold cells by the flow's count (7.51% by the hold-cell report, over the 7% limit), against run 013's 4.86% (4.98%). The hold-cell report put 4,699 of them, 316 um2, on the paths from the top's PCS transmit registers to the ``pcs_tx`` ports, where run 013 had 14. On the global routes before repair, 589 ends missed hold at FF by up to 14.5 ps, 587 of them PCS transmit outputs.

The output budget counts from the transmit register nearest the mean tx_clk arrival (``constraints/common.tcl``, ``port_reference``), and the constraints pick that register when they are read. A stage reads them when it loads its database, before there are any wires, so the reference fell in ``u_tx_register_3``, whose transmit tree the global routes then read 35 ps later than the earliest port's at FF (a 345.6 ps mean against 310.9 ps for ``u_tx_register_4``). Every output of the earlier ports was then timed against a late reference, with the 5% derates on some 300 ps of clock path that the two branches do not share. In run 013 the reference had fallen in the earliest port by chance. Read again on the global routes, the same database had no hold miss at FF (+1.0 ps) and its setup did not move.

The top now reads its constraints again once a stage has its wires: after the tree stage's estimate, on the global routes before repair, and on each extraction in the eco and finish stages (``layout(recount_port_budgets)``, ``recount_port_budgets`` in ``flow/common.tcl``). The partition takes no such setting. Trial 2 then gave 5.86% hold cells (6.28% by the report), +56.0 ps setup at SS on the router's extraction, and no miss on the global routes at FF.

Shift clocks: the scan_clk trunk
--------------------------------

In trial 2 the eco stage put 32 hold cells in front of spine inputs, 28 of them on ``u_port2`` and four on ``u_port6``, where run 013 needed four; ``u_port2/xbar_dst_valid`` read -17.5 ps at SS on the routed top. The partitions' clock pins, on trial 2's routed layout with the router's extraction:

.. list-table::
   :header-rows: 1

   * - SS (ps)
     - core_clk pins, mean
     - scan_clk pins, mean
     - lag
     - top's own registers, shift less func
   * - placement estimate (tree stage)
     - 289.2
     - 307.0
     - 17.9
     - 19.7
   * - routed
     - 275.8
     - 329.8
     - 54.0
     - 53.0

The root muxes follow the partitions' mean lag, and the top's registers do so routed too (53.0 against 54.0 ps). Per partition they do not: routed, the scan_clk pins of the west partitions (``u_port0``, ``u_port1``, ``u_port4``, ``u_port5``) lagged their core_clk pins by 37 to 47 ps, and the east ones by 63 to 69 ps, so in shift the top's registers stood 10 to 15 ps earlier against the east partitions than in func. Each partition's scan_clk pin lies on its PCS edge, some 160 um from the trunk's leaf buffer in the spine, and the trunk reached the west partitions' pins up to 22 ps before the east ones' already on placement estimates (295.8 to 317.6 ps).

The tree stage now brings each partition's scan_clk pin to the latest one before the root muxes are matched (``cts(trunk_balance)`` in ``flow/fwd_top.cfg.tcl``, ``flow/cts.tcl``). Two forms of it were tried and taken back before the third:

- One delay cell at each early pin, in rounds until every pin came within 5 ps of the latest: a BUFx4f at the pin's end of the 160 um wire added up to 84 ps, so the latest pin moved every round. The stage ran to its limit of 40 rounds, with the pins at 1,070.6 to 1,088.3 ps, and the run was stopped.
- A BUFx6f at the driver of the pin's net instead, with the same rule: each added 13 to 20 ps, more than the 5 ps window, so the pins overtook each other, the latest moving 12 to 14 ps a round. It too ran to 40 rounds (827.4 to 843.2 ps) and the run was stopped.
- The form taken: the target is the latest pin when the stage starts, and each early pin takes BUFx6f buffers at its net's driver, each then driving the wire to the pin as the driver did, up to the count that comes nearest the target. Five partitions took one buffer each, and the pins stood at 310.3 to 327.0 ps.

Trial 3, the layout of the release commit, needed no eco cell: the eco stage read shift hold at the partitions' inputs at +15.5, +17.6 and +11.7 ps at SS, TT and FF. Hold cells fell to 5.23% (5.39% by the report), and the crossbar input registers took 311 hold cells, 18.3 um2, where trial 2 gave them 1,919 (124.8 um2) and run 013 1,472 (94.9 um2): the route stage's shift scenes time the partitions' outputs into those registers with the functional views, and the even trunk no longer makes some of them look short. Flat timing on the router's extraction (``make -f scripts/measure.mk flat-timing``) read +48.7 ps setup and +18.6 ps (SS) and +3.9 ps (FF) hold in func, and +146.8 ps setup and +15.5 ps (SS) and +10.8 ps (FF) hold in shift.

The corrections that the tree stage adds to the top's targets for routed trees (``cts(latency_correction)``: tx_clk +70 ps, core_clk -60 ps) were read against trial 3's routed figures and kept. The top's transmit registers were built to 600.5 ps on placement estimates and routed at 510.9 ps at SS, 2.5 ps after the partitions' transmit registers (their pins at 275.4 ps and 233.0 ps inside the view), and 1.3 ps before them at FF; run 013 routed them 3.0 ps after and 1.1 ps before. The top's core_clk registers routed 56.0 ps ahead of the partitions' at SS and 16.7 ps at FF, inside the 120 ps limit across the hierarchy, and read 39.4 ps ahead on the global routes at FF, so no partition pin took a delay cell.

Release run
-----------

``make signoff`` from a clean checkout of commit ``3808b26`` with an empty build folder, ``SIGNOFF_CORES=14`` and 8 flow threads. Both levels were built as in trial 3, bit for bit (the top's final DEF and netlist have trial 3's checksums), and the eco stage put in no cell. The partition's whole sign-off run took 924 s and the top's 10,608 s (2 h 57 min), against run 013's 8,163 s: the top's functional constraint audit alone took some 170 minutes, where run 013's took 129. A CI dry run at low priority shared the machine for the run's first 40 minutes, which overlapped the audit by a few minutes only; the cause of the longer audit is not traced. Its verdicts::

    SIGNOFF PASS fwd_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fwd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's figures equal run 013's, as its layout does. The top, before and after:

.. list-table::
   :header-rows: 1

   * - fwd_top
     - run 013 (release 1.0)
     - run 014 (release 1.1)
   * - die (um); die area (um2)
     - 410.400 x 510.300; 209,427
     - 351.648 x 472.500; 166,154 (-20.7%)
   * - core area (um2)
     - 205,468
     - 162,612
   * - utilization of the top's rows (cells and blocks over core area)
     - 57.1%
     - 72.0%
   * - wire length (um); vias
     - 1,174,737; 922,851
     - 1,095,810; 949,304
   * - cells; cell area (um2)
     - 80,847; 11,710.6
     - 81,009; 11,665.6
   * - hold cells (``make measure``)
     - 7,387; 583.3 um2; 4.98%
     - 8,245; 628.4 um2; 5.39%
   * - setup, func, SS / TT / FF (ps)
     - +89.9 / +254.2 / +303.5
     - +84.5 / +216.6 / +274.4
   * - hold, func, SS / TT / FF (ps)
     - +14.2 / +5.9 / +2.8
     - +15.6 / +6.0 / +2.3
   * - setup, shift, SS / TT / FF (ps)
     - +197.7 / +286.7 / +335.3
     - +151.3 / +258.0 / +314.6
   * - hold, shift, SS / TT / FF (ps)
     - +9.1 / +14.8 / +9.7
     - +16.4 / +17.3 / +9.5
   * - flat, func: setup SS; hold SS, FF (ps)
     - +53.6; +16.7, +4.3
     - +48.7; +16.3, +3.0
   * - flat, shift: setup SS; hold SS, FF (ps)
     - +197.7; +9.0, +8.0
     - +151.3; +18.1, +7.4
   * - core_clk skew in a partition, SS / FF (ps)
     - 10.3 / 9.0
     - 10.3 / 9.0
   * - core_clk skew across the hierarchy, SS / FF (ps)
     - 62.9 / 25.7
     - 58.9 / 25.7
   * - insertion, partition pin / top pin, SS (ps)
     - 283.8 / 596.3
     - 284.5 / 575.1
   * - scheduled offsets, built at SS
     - within 1.1 ps of 0 ps
     - within 1.3 ps of 0 ps
   * - group slack at SS, least into or out of a group (ps)
     - 89.9 (grant loop)
     - 84.5 (grant loop)
   * - static drop, VDD / VSS
     - 1.52% / 1.49%
     - 1.48% / 1.54%
   * - power on the workload, TT (mW)
     - 563.4
     - 563.1
   * - worst horizontal cut of the spine (``scripts/spine_cut.py``)
     - 3,592 segments, 52% of the router's capacity (158.2 um spine)
     - 3,432 segments, 65% (120.4 um spine)
   * - eco stage's shift hold cells
     - 4
     - 0
   * - the top's whole sign-off run
     - 8,163 s
     - 10,608 s

The die is 20.7% smaller, with 6.7% less wire and the same power and drop. Setup lost 5.4 ps at SS, and the worst path is still the allocator's grant loop. Functional hold is within 1.4 ps of run 013's at every corner, 0.5 ps less at FF, and its worst end is again an AHB-Lite data input (``ahb_hwdata[5]`` into ``u_ahb_slave.hs_wdata[5]``); shift hold gained 7.3 ps at SS. The worst static drop moved to ``u_port3`` on VDD (10.4 mV) and ``u_port5`` on VSS (10.8 mV).

``scripts/group_slack.py`` passed, with at least 84.5 ps into and out of every scheduled group. ``make handoff`` wrote 38 files, and every read-back of the hand-off's netlist, parasitics and constraints gave the layout's slack in both modes at SS, TT and FF. ``make measure`` passed every item: besides the figures above, SLVT cells are 0.63% of the partition's cells and 6.51% of the top's (5.96% in run 013), the partition's utilization is 62.4%, every chain of both levels shifts, and every control output is known after the four-state reset. The last line of the run, after 213 minutes::

    [signoff] every level and measurement passed The hold cells by the ends they serve, from the hand-off's report at FF:

.. list-table::
   :header-rows: 1

   * - fwd_top, ends served
     - run 013: cells, um2
     - run 014: cells, um2
   * - PCS transmit registers
     - 3,012; 248.2
     - 2,177; 202.7
   * - PCS receive registers
     - 2,056; 179.9
     - 2,056; 179.9
   * - PCS transmit outputs
     - 14; 0.8
     - 2,675; 158.5
   * - crossbar input registers
     - 1,472; 94.9
     - 311; 18.3
   * - partition spine inputs
     - 6; 0.4
     - 248; 14.5
   * - scan chains, partition scan inputs, AHB-Lite, SRAM inputs and the rest
     - 827; 59.2
     - 778; 54.6
   * - all
     - 7,387; 583.3 (4.98%)
     - 8,245; 628.4 (5.39%)

The PCS transmit outputs are the one group that grew. Each output's hold is timed against one register of one port, the reference of the transmit budget, and on the global routes, where hold repair runs, the ports' transmit trees read up to 35 ps apart at FF; counting the budgets on the wires took them from 4,699 cells to 2,675 but not to run 013's 14, where the reference had fallen in the earliest port. Balancing the eight ports' transmit trees on the global routes, or hold repair of these outputs on the routed database, is left open. The partition spine inputs took 248 cells from hold repair on the global routes, against 6 in run 013; their worst FF hold is +61.4 ps in func and +13.5 ps in shift.

``runs/signoff.csv`` was written by this run's ``--record``. The layout is ``runs/014-fwd_top-route.png``; the partition's is ``runs/013-fwd_port-route.png``, which is unchanged.

Not run: a trial of narrower PCS bands or a lower spine, which the derivation leaves open; timing at chip level with the PHY's, the fabric's and the tester's clocks.

.. image:: 014-fwd_top-route.png
   :width: 60%
