Run 010: shift-mode port constraints, decap fill and the derived die at sign-off
===============================================================================

Run 008 left flat shift hold on the PCS transmit outputs at -29.0 ps (SS) and -31.0 ps (FF), the router's count of 40 unconstrained endpoints at the top, and a whole top sign-off run of six hours. This run changed the shift constraints and the fill, added two groups to the skew table, and took the derived die of run 009 into a full rebuild (commit ``e6f3d99``), whose top sign-off run was stopped once its slack check had failed.

Shift-mode ports
----------------

``constraints/fwd_top.shift.sdc`` timed every output against scan_clk with the tester's 5,000 ps, but only the scan ports reach the tester. The PHY and the fabric run on their own clocks, never see scan_clk, and must ignore their ports while ``test_mode`` is 1 (``doc/spec.rst``, section Modes, and ``doc/integration.rst``, section Resets and modes). The shift constraints now time only ``scan_in`` and ``scan_out`` against scan_clk. The PCS and AHB-Lite outputs keep a bound of their functional share inside the block (450 ps and 1,375 ps from the launching register's clock pin) and no hold check, and the held inputs keep their case analysis with its true reason, that with ``scan_en`` at 1 no scan flop takes them. The sign-off configuration's shift port budget now names the scan ports only.

The flat run read every port's budget from the mean scan_clk or PCS clock arrival over the registers of both levels, while the top's own session, with the partitions as blocks, counts from the top's registers. ``port_reference`` in ``constraints/common.tcl`` now picks the same top register in the flat session (``::port_reference_skip``), and gives sign-off and the flow ``at_mean_arrival`` unchanged.

Flat timing on run 008's layouts with the new constraints (``scripts/flat_timing.tcl``, sign-off's extraction):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before, after (ps)
     - Hold before, after (ps)
   * - func, SS
     - 42.6, 42.6
     - 23.5, 23.5
   * - func, FF
     - 261.7, 261.7
     - 6.6, 6.6
   * - shift, SS
     - 152.9 after
     - -29.0, +10.0
   * - shift, FF
     - 317.7 after
     - -31.0, +5.9

The early sign-off run on run 008's placed top passed exceptions, sdc and constrained with the new constraints (25 exceptions against 22).

The router's unconstrained endpoints
------------------------------------

The router's ``check_setup -unconstrained_endpoints`` at the top's finish stage counts 40 endpoints; the same check in the sign-off command's timer counts 32 of them, and the sign-off audit lists the same 32 among its unconstrained endpoints and passes them as "timed by set_max_delay alone". They fall in three classes:

* the first stages of the ``ocs_link_up`` synchronizer (8). Their only path starts at an asynchronous input that has no clock, so no path to them is clocked, and the check counts them although ``set_max_delay 850 -ignore_clock_latency`` bounds every path. For ``u_link_sync.u_sync.stage1[0]/D`` the path is 24.3 ps against the bound less 34.8 ps of setup, 790.9 ps of slack at SS. Adding a ``-to`` bound on the same pins changed nothing in the count.
* the partitions' reset pins (24). The partition's view has a setup arc on each, the release check of the reset synchronizer's clear pins, but the path from ``core_rst_n`` or ``rx_rst_n_N`` or ``tx_rst_n`` has no clock either. ``u_port0/core_rst_n``: 100.3 ps against 850 ps plus the arc's 217.6 ps, 967.3 ps of slack.
* the AHB inputs that nothing reads (8), ``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]``. Only the router's timer takes an input that drives nothing as an endpoint; sign-off lists them under ``[[allow]]``.

A clocked launch would clear the first two classes, but sign-off's constrained check requires a clocked port to keep its hold check, which an asynchronous input cannot have. The row stays in ``signoff/pending`` with this explanation.

Skew table
----------

``doc/skew.rst`` now gives each group's worst setup slack at SS from the sign-off command's timing of the routed layouts (``scripts/group_slack.py``, which fails a group under 5% of the period that has no offset) and adds the groups that the specification names: the table read at the top (``u_table.port_rsp_entry``, ``u_table.reg_rsp_entry``) and the crossbar registers whose buses cross the spine (``u_crossbar.src_flit_q``, ``u_crossbar.dst_flit``). On run 008 the worst group has 45.9 ps (the grant loop, which starts and ends in the group), so none needs an offset, and the new groups are built within 0.7 ps of zero.

The top's sign-off time
-----------------------

Run 008's top sign-off took 21,714 s. Its two constraint audits ran one after the other, from 1 h 38 min into the run, for about 2 h each on one core. A copy of the functional audit, timed per row, spent 262 s loading the top and then 1.38 s on each input port in each of its two per-port searches, against a few milliseconds on each output: about 50 minutes a search for the top's 2,150 input bits. The SDC is not the cause. It already sets one command per bus (the per-bit lines are the timer's own written SDC), and in a session of the sign-off timer a search from one PCS input took 1.66 s with the SDC as committed, 1.68 s with every path exception removed, 1.65 s without the reference pins and 2.11 s without case analysis. The cost is in the on-chip-variation search itself, which sign-off sets: in single analysis the same search took 0.30 s.

What made the run long was the database. The top's rows were filled with the two smallest fillers, 2.41 million of them in 2.53 million instances, so the top's DEF was 343 MB and sign-off's database 656 MB. Every session on it loaded for four to five minutes, and sign-off ran its sessions on that database one at a time: the six timing sessions from 01:51 to 02:49 and the audits from 02:57 and 04:54. The flow now fills the rows with decaps from DECAPx10 down, then the fillers (``route(fillers)``), as the platform's own fill list does. The top's DEF fell to 135 MB and sign-off's database to 151 MB, and in the next top run all six timing sessions started within a minute, and both audits 8 minutes after the start, side by side.

The derived die at sign-off
---------------------------

The rebuild of commit ``e6f3d99`` took the derived die of run 009 (351.648 x 472.500 um) with the new constraints and the decap fill. The flow's own timing passed, and so did flat timing across both levels on the router's extraction: func +28.6 ps setup at SS and +3.8 ps hold at FF, shift +0.7 ps hold at SS and +5.2 ps at FF. The partition's whole run passed. The top's sign-off run, timed with the partitions' shift views, missed shift hold on four spine inputs of the partitions::

    FAIL  slack        40 of 42 items passed, 511 s
            fail hold/shift/SS_rcmax: -0.007076 ns (at least 0), u_crossbar.dst_valid[2]$_SDFF_PP0_/QN to u_port2/xbar_dst_valid; 1 of 33059 endpoints miss
            fail hold/shift/FF_rcmin: -0.006195 ns (at least 0), u_allocator.grant_vc[13]$_DFF_P_/QN to u_port6/alloc_grant_vc[1]; 3 of 33059 endpoints miss

This is the loss that run 009 found (the crossbar output into ``u_port2``): on the shorter trunk the top's shift clocks stand closer to the partitions', and the route stage's hold margin of 5 ps, taken on the router's extraction, is not enough against sign-off's. The derived die therefore is not taken, as ``doc/spec.rst`` (section Top outline) says, and the run was stopped so that the release run could start on the 410.400 x 510.300 um die, which keeps the rest of this run's changes (commit ``bdedcef``, run 011). The checks that had ended by then passed: size, placement, structure, design, crossings, equivalence, grid, bench, parasitics, electrical, corners, coverage and rtl.

Not run on the derived die: the top's drc, lvs, power, ir, mutants and constraint audits, ``make measure`` beyond flat timing, and an ECO or a larger shift hold margin that might close its four endpoints.
