Run 012: core_clk balance between the levels and the release run
=================================================================

The first build of this run (commit ``0ef5510``: run 010's constraints and fill on the 410.400 x 510.300 um die, and run 011's bench) was started as the release run with ``make signoff`` from a clean checkout. The partition came out as before, but the top left hold repair with 9.38% hold cells against the limit of 7%, where run 008 had 5.91%, so the run was stopped and the cause traced.

Hold cells at the top
---------------------

The tree stage builds the top's core_clk registers to the partitions' pin arrival plus the partitions' own latency, on the placement estimate. On the global routes the estimate changed unevenly: it read the top's registers at 379.9 ps at FF and the partitions' at 328.9 ps, 51 ps behind, while the routed extraction later put them 23.4 ps behind. Hold repair on the global routes saw 907 crossbar input registers fail by up to 26.9 ps, inserted 2,642 buffers for them, and then padded 2,049 ends that met hold narrowly with 4,461 more::

    [flow] fwd_top: global_route hold at fast: WNS -26.9 ps, TNS -6322.0 ps, 907 ends failing
    [INFO RSZ-0046] Found 690 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -26.896 | -5742.489 | u_crossbar.src_flit_q\[1316\]$_DFF_P_/D
    [INFO RSZ-9495] 2049 endpoints meet hold too narrowly for coupling and variation. ...
    [INFO RSZ-0032] Inserted 4461 hold buffers.
    [flow] fwd_top: global_route_repaired cell area 12189.3 um2, hold cells 1143.0 um2 (9.38%)

Run 008 escaped this by chance: its top registers routed 20 ps ahead of the partitions' at SS and 3 ps behind at FF, and its repair padded 898 buffers. The balance between the levels therefore has to be set where hold repair reads it. Two settings now do that (commit ``9aaa1e4``): the tree stage aims the top's core_clk registers 60 ps below the partitions' (``cts(latency_correction)``), and the route stage, on the global routes and before hold repair, delays each partition's core_clk pin by up to four BUFx2 until the top's registers are no more than 5 ps behind the partitions' at FF (``route(block_clock_balance)``). The top was rerouted from the first build's placement with each step, and with the partition unchanged:

.. list-table::
   :header-rows: 1

   * - Top core_clk balance
     - Global routes, FF: top, partitions (ps)
     - Hold cells
     - Routed, SS: top, partitions (ps)
     - Router's hold at FF (ps)
   * - none (first build)
     - 379.9, 328.9
     - 9.38%
     - 551.7, 544.9
     - +4.6
   * - two buffers at the partition pins
     - 379.9, 356.2
     - 7.91%
     - 552.8, 599.7
     - +3.3
   * - three buffers
     - 379.9, 368.1
     - 6.94%
     - 551.6, 624.6
     - +2.8
   * - four buffers
     - 379.9, 379.9
     - 5.71%
     - 549.6, 647.5
     - +3.0
   * - tree 60 ps lower, then one buffer
     - 347.8, 351.7
     - 6.47%
     - 489.0, 577.9
     - +7.4

Delays at the partition pins alone push the partitions' registers towards the insertion limit of 650 ps at SS (647.5 ps mean with four buffers), so the top's own tree is lowered first. The last row measured 6.58% hold cells by ``make measure``'s count, 90.6 ps of core_clk skew across the hierarchy and 619.9 ps of insertion at SS, and 34.7 ps of skew at FF, each within its limit. The skew across the hierarchy rises from run 008's 28.9 ps because the partitions' registers now sit about 90 ps after the top's at SS and 26 ps after at FF; every functional path between the levels has the slack for it (the least setup from a partition into the top in run 008 was 185 ps at SS). These figures were taken on the router's extraction; shift, below, was not judged by this trial.

Release run
-----------

``make signoff`` from a clean checkout of commit ``9aaa1e4``, with an empty build folder, ``SIGNOFF_CORES=10`` and 8 flow threads.

The build took 8 minutes and reproduced the last row of the table above. The partition's whole run passed, as in run 008, and took about 15 minutes::

    SIGNOFF PASS fwd_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's whole run started at 10:36. With the smaller database its six timing sessions and both constraint audits ran side by side: the audits started 10 and 11 minutes into the run, where run 008's started after 1 h 38 min and 3 h 36 min. Every other check had ended within 49 minutes (drc last, at 2,909 s), and the audits ended at 7,882 s. All passed but slack::

    PASS  drc          3 of 3 items passed, 2909 s
    PASS  exceptions   3 of 3 items passed, 7875 s
    PASS  constrained  19 of 19 items passed, 7882 s
    figures: ... cell_area_um2=11785 wire_length_um=1.1685e+06 power_mw=563.86 period_ns=0.85 setup_slack_ns=0.072032 hold_slack_ns=-0.045859 ...
    SIGNOFF FAIL fwd_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - run 008
     - run 012
   * - fwd_top setup at SS, hold at FF (sign-off)
     - +43.2 ps, +6.4 ps
     - +72.0 ps, +5.5 ps
   * - fwd_top shift hold at SS, FF (sign-off)
     - +2.9 ps, +4.9 ps
     - -45.9 ps, -21.6 ps
   * - flat functional setup at SS, hold at FF
     - +42.6 ps, +6.6 ps
     - +46.2 ps, +4.3 ps
   * - flat shift hold at SS, FF
     - -29.0 ps, -31.0 ps (PCS transmit outputs)
     - -41.1 ps, -19.6 ps (spine inputs of the partitions)
   * - core_clk skew across the levels at SS, FF
     - 28.9 ps, 40.0 ps
     - 93.8 ps, 39.1 ps
   * - core_clk insertion from the top pin at SS
     - 603.6 ps
     - 620.5 ps
   * - hold cells, fwd_top and fwd_port (``make measure``)
     - 5.91% (6.03% by today's count), 3.54%
     - 6.58%, 3.54%
   * - SLVT cells, fwd_top
     - 5.23%
     - 8.99%
   * - static IR drop at the top, VDD and VSS
     - 1.50%, 1.47%
     - 1.52%, 1.49%
   * - the top's DEF, sign-off's database
     - 343 MB, 656 MB
     - 135 MB, 151 MB
   * - the top's whole sign-off run
     - 21,714 s
     - 7,882 s

``make measure`` passed every check but flat shift hold, and ``scripts/group_slack.py`` passed with at least 72.0 ps of routed slack into every scheduled group. ``make handoff`` wrote the hand-off folder (38 files and the hold-cell report) from this run's layouts in under 3 minutes. These three were run on the layouts while the top's audits went on; ``make signoff`` runs them again after the top's run. ``runs/signoff.csv`` holds both levels' figures of this run, as ``--record`` wrote them.

Shift hold at the top
---------------------

The top's slack check failed in shift only, on the spine inputs of the partitions::

    FAIL  slack        39 of 42 items passed, 617 s
            fail hold/shift/SS_rcmax: -0.045859 ns (at least 0), u_allocator.grant_vc[13]$_DFF_P_/QN to u_port6/alloc_grant_vc[1]; 19 of 33059 endpoints miss, by 0.3507 ns in all
            fail hold/shift/TT_rcnom: -0.026382 ns (at least 0), u_allocator.grant_vc[13]$_DFF_P_/QN to u_port6/alloc_grant_vc[1]; 14 of 33059 endpoints miss, by 0.1294 ns in all
            fail hold/shift/FF_rcmin: -0.021595 ns (at least 0), u_allocator.grant_vc[13]$_DFF_P_/QN to u_port6/alloc_grant_vc[1]; 14 of 33059 endpoints miss, by 0.1047 ns in all

The 19 ends at SS are spine inputs of four partitions (``alloc_grant_vc``, ``alloc_grant_valid``, ``xbar_dst_valid``, ``xbar_dst_flit`` and ``table_rsp_entry``). In shift the top's registers keep their functional arrival, since the scan input of each root mux is matched to its functional input, and so they moved 60 ps earlier with the new tree target. The partitions' registers are clocked through their scan_clk pins in shift, which the balance on the global routes does not delay, so the paths from the top into the partitions lost about 60 ps of shift hold. The flow cannot repair them: its shift scenes take the partitions' functional views, and a session that loads the shift views after the functional ones times the functional scenes with the shift views' delays too (the reader keeps pins from the first library and delays from the last), as a trial showed.

A trial that brought the scan inputs of the core and host muxes 60 ps later than their functional inputs, rebuilt from the tree stage on this run's placement, narrowed the miss to -27.5 ps at SS on 5 ends (-12.3 ps at TT, -9.5 ps at FF, on the same path), by sign-off's slack check alone. It was not taken. Its worst path shows why the offset helps so little::

    0.4957 ^ u_allocator.grant_vc[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.6165 ^ u_port6/alloc_grant_vc[1] (fwd_port)            data arrival
    0.3766 ^ u_port6/scan_clk (fwd_port)
    0.2671    0.6440   library hold time                      data required
                                       -0.0275   slack (VIOLATED)

The partition's shift view carries its own scan_clk latency in the hold arc, and inside the partition scan_clk still reaches the root muxes as a buffered data net (run 008). Its registers therefore stand about 180 ps after the top's in shift, against about 90 ps in the functional mode, and the top's path into the pin is only 121 ps. The fix is the one that run 008's trial built: a scan_clk trunk from the partition's port to its root muxes, matched to their functional inputs, so that the partition keeps in shift the latency that its functional views give. A second trial did that on this run's placements, with both levels rebuilt from the tree stage: the partition's scan_clk port drives its three root muxes from a root buffer of its own (``cts(trunk_ports) {scan_clk}``, ``cts(split_roots)`` on the muxes' B1 pins), each matched to its functional input (``cts(matched_muxes)``), and the top's root muxes take scan_clk later by the lag of the partitions' scan_clk pins behind their functional clock pins (26.7 ps at SS). Sign-off's slack check then passed the partition (42 of 42) and left one end at the top:

.. list-table::
   :header-rows: 1

   * - fwd_top, sign-off's slack check
     - run 012
     - second trial
   * - setup at SS; hold at FF (func)
     - +72.0 ps; +5.5 ps
     - +89.9 ps; +2.8 ps
   * - shift hold at SS, TT, FF
     - -45.9, -26.4, -21.6 ps (19, 14, 14 ends)
     - -13.6, +0.3, +0.6 ps (1 end at SS)
   * - flat shift hold at SS, FF (router's extraction)
     - -41.1, -19.6 ps (sign-off's extraction)
     - -11.0, +1.1 ps
   * - hold cells at the top (router's count)
     - 6.47%
     - 4.86%

The end left is ``u_crossbar.dst_valid[1]`` into ``u_port1/xbar_dst_valid``. The trial was not taken: its layouts had no whole run at either level, and the one delay cell at the top's core root mux overshot its target by 49 ps, which finer delay cells there would avoid. It is the next step towards the release.
