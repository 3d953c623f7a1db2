Run 013: shift hold at the partitions' inputs, and the release run
==================================================================

Run 012 missed shift hold at the top into the partitions' spine inputs (-45.9 ps at SS). This run closes it with two changes of commit ``bdd69ac`` and then repeats the release run.

Cause
-----

The second trial of run 012 (a scan_clk trunk in the partition and lag-matched root muxes) left one end, ``u_crossbar.dst_valid[1]`` into ``u_port1/xbar_dst_valid``, at -13.6 ps at SS in sign-off's slack check. The same end in both modes, from sign-off's SS extraction of those layouts, read in a timing session of their own:

.. list-table::
   :header-rows: 1

   * - ``u_port1/xbar_dst_valid``, hold at SS
     - func
     - shift
   * - launch clock at ``u_crossbar.dst_valid[1]``
     - 458.3 ps
     - 501.5 ps
   * - data at the partition pin
     - 575.8 ps
     - 619.1 ps
   * - partition clock pin (``core_clk``, ``scan_clk``)
     - 316.2 ps
     - 367.1 ps
   * - the partition view's hold arc
     - 183.2 ps
     - 265.3 ps
   * - slack
     - +68.5 ps
     - -13.6 ps

Inside the partition, in its own sign-off sessions, the register behind that pin (``dst_valid``) is clocked 280.3 ps after the port's clock in func and 329.7 ps after it in shift. The tree stage had matched each root mux's scan_clk input to its functional input on placement estimates, where the partition's scan input stood 16.3 ps behind core_clk at its mux and the top read the partitions' scan_clk pins 26.7 ps behind their core_clk pins. Routed, the partitions' registers sit some 100 ps later in shift than in func from the top's clock pins, and the top's about 43 ps later, so the top's launch lost some 57 ps of hold against the partitions' capture. The route stage could not see it: its shift scenes take the partitions' functional views, which time no partition pin against scan_clk, and a session that loads both views of the partition times every scene with the delays of the last one read (run 012).

Fix
---

The partition keeps run 012's second trial: its scan_clk port drives its three root muxes from a root buffer of its own, each matched to its functional input, and the top's root muxes take scan_clk later by the partitions' scan_clk lag (``flow/fwd_port.cfg.tcl``, ``flow/fwd_top.cfg.tcl``, ``cts(matched_muxes)``). What the placement estimate leaves is closed on the routed database by a new layout stage, ``eco``, between ``route`` and ``finish`` (``flow/eco.tcl``):

- It loads the routed top with the partitions' shift views alone, reads the shift constraints, extracts the wires and times shift at SS, TT and FF.
- Each partition input whose shift hold is under 10 ps at any corner (``eco(hold_margin)``) takes as many HB2xp67 as its largest shortfall needs, each counted at the least delay that its Liberty gives at that corner (35, 24 and 18 ps at the smallest load and slew, ``eco(shift_hold_delay)``), placed at the pin.
- Every other cell is locked while the new ones are legalized; only the nets whose pins changed are routed again. The fill is put back, the wires extracted again and the inputs timed again, for up to three rounds.
- The stage fails if any input stays under the margin, or the router leaves a violation or an open net. A level with no blocks keeps its routed database.
- Its cells are named ``hold_shift*`` and count as hold cells (``scripts/hold_cells.tcl``).

The stage was seen to fail once: run with ``eco(rounds) 0`` on the same routed top, it left four inputs under the margin and stopped with ``the ECO left 0 violations, 0 unrouted nets and 4 block inputs under the margin`` (exit 1).

Trial on run 012's placements
-----------------------------

The stage was first run on the layouts of run 012's second trial, with both levels otherwise unchanged. It found four inputs under the margin, put one HB2xp67 in front of each in one round, and took 17 s::

    [flow] fwd_top: round 1: shift hold at slow: WNS -11.0 ps, 1 ends failing
    [flow] fwd_top: u_port1/xbar_dst_valid: -11.0 ps at slow, 1.8 ps at typical, 1.1 ps at fast, 1 HB2xp67_ASAP7_75t_R
    [flow] fwd_top: u_port2/xbar_dst_flit[103]: 8.7 ps at fast, 1 HB2xp67_ASAP7_75t_R
    [flow] fwd_top: u_port1/table_rsp_valid: 9.3 ps at fast, 1 HB2xp67_ASAP7_75t_R
    [flow] fwd_top: u_port1/xbar_dst_flit[191]: 9.7 ps at fast, 1 HB2xp67_ASAP7_75t_R
    [flow] fwd_top: shift hold at slow: WNS 16.7 ps, 0 ends failing
    [flow] fwd_top: shift hold at typical: WNS 19.5 ps, 0 ends failing
    [flow] fwd_top: shift hold at fast: WNS 10.7 ps, 0 ends failing

Sign-off's slack check on the result passed 42 of its 43 items; the one left asked for the pending row of shift hold to go, since nothing failed under it. Shift hold was +9.1 ps at SS, +14.8 ps at TT and +9.7 ps at FF, functional setup +89.9 ps at SS and functional hold +2.8 ps at FF. Flat timing on the router's extraction (``make -f scripts/measure.mk flat-timing``) read +48.7 ps setup and +19.1 ps hold at SS and +5.3 ps hold at FF in func, and +194.6 ps setup and +16.7 ps (SS) and +9.3 ps (FF) hold in shift. The partition of those layouts, the one that this commit builds, went through a whole sign-off run up to the bench (lock, placement, grid, size, structure, design, LVS, equivalence, crossings, parasitics, electrical, slack, corners, macros, RTL, coverage, routing and bench, all passing) before it was stopped to free the cores for the release run, which runs the same partition again in full.

Release run
-----------

``make signoff`` from a clean checkout of commit ``31e4d96`` (``bdd69ac`` with its pending rows dropped), with an empty build folder, ``SIGNOFF_CORES=10`` and 8 flow threads. Both levels were built in about 10 minutes; the eco stage found the same four inputs as the trial, put in the same four cells, and gave the same figures. The partition's whole sign-off run took 18 minutes and the top's 8,163 s (2 h 16 min); the hand-off and ``make measure`` followed, and the whole target took 170 min. Its last line::

    [signoff] every level and measurement passed

.. list-table::
   :header-rows: 1

   * - Sign-off
     - fwd_port
     - fwd_top
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - setup, func, SS / TT / FF (ps)
     - +30.4 / +141.7 / +201.4
     - +89.9 / +254.2 / +303.5
   * - hold, func, SS / TT / FF (ps)
     - +29.2 / +21.1 / +10.1
     - +14.2 / +5.9 / +2.8
   * - hold, shift, SS / TT / FF (ps)
     - +15.6 / +15.0 / +5.3
     - +9.1 / +14.8 / +9.7
   * - power on the workload, TT
     - 56.26 mW
     - 563.39 mW
   * - static drop, VDD / VSS
     - 0.37% / 0.32% (limit 0.5%)
     - 1.52% / 1.49% (limit 2.4%)
   * - cells, cell area, utilization
     - 38,933; 6,738.8 um2; 62.4%
     - 80,847; 11,710.6 um2; 57.1%
   * - wire length
     - 274,487 um
     - 1,174,737 um
   * - coverage; mutants caught
     - 100% lines and branches; 96.7%, control 95%
     - 99.6% lines, 99.7% branches; 100%, control 100%

The top's worst shift hold is ``u_allocator.grant_vc[5]`` into ``u_port2/alloc_grant_vc[1]`` at SS. The eco stage read every shift end at 16.7 ps or more at SS on the router's extraction, so sign-off's extraction reads this path at least 7.6 ps tighter, which the stage's 10 ps margin covered. Its worst functional hold is ``ahb_hwdata[0]`` into ``u_ahb_slave.hs_wdata[0]`` at FF, as in run 012.

``scripts/group_slack.py`` passed, with at least 89.9 ps into and out of every scheduled group. ``make handoff`` wrote 38 files, and every read-back of the hand-off's netlist, parasitics and constraints gave the layout's slack in both modes at SS, TT and FF. ``make measure`` passed every item:

.. list-table::
   :header-rows: 1

   * - Measured (sign-off's extraction)
     - Run 013
   * - flat, func: setup SS; hold SS, FF (ps)
     - +53.6; +16.7, +4.3
   * - flat, shift: setup SS; hold SS, FF (ps)
     - +197.7; +9.0, +8.0
   * - core_clk skew in a partition, SS / FF
     - 10.3 / 9.0 ps
   * - core_clk skew across the hierarchy, SS / FF
     - 62.9 / 25.7 ps over 61,299 registers
   * - insertion, partition pin / top pin, SS
     - 283.8 / 596.3 ps
   * - scheduled offsets, built
     - within 1.1 ps of 0 ps for all five groups
   * - hold cells, fwd_port / fwd_top
     - 3.54% / 4.98% (limit 7%)
   * - SLVT cells, fwd_port / fwd_top
     - 0.63% / 5.96%
   * - partition utilization
     - 62.4%
   * - scan shift; four-state reset
     - every chain of both levels shifts; every control output known

The top's hold cells fell from run 012's 6.58% to 4.98%. On the global routes its core_clk registers read 18.4 ps ahead of the partitions' at FF, inside the 5 ps lead that the route stage allows for, so no partition pin took a delay cell; in run 012 one did. The skew across the hierarchy fell from 93.8 to 62.9 ps at SS, with no delay cell at the partitions' pins.

``runs/signoff.csv`` was written by this run's ``--record``. The layouts are ``runs/013-fwd_port-route.png`` and ``runs/013-fwd_top-route.png``.

Reset synchronizer checker
--------------------------

After the release run, a bound checker was added for the reset synchronizer (``tb/checkers/reset_sync_checker.sv``, commit ``d9e3af1``). Section Resets of ``doc/spec.rst`` releases each domain through two flip-flops with an asynchronous clear and one plain flip-flop, so the domain's synchronous reset must still be asserted at the first and second clock edges after its asynchronous reset rises. The checker judges every release after a reset that was low over two edges or more, from the second reset on, at all 25 synchronizers of the top and its partitions. All twelve bench runs pass with it, and ``tests/checkers_fail.sh`` plants a wrong expectation in it that the smoke run catches.

On the RTL, the partition's survivor 7 (``rtl/reset_sync.sv:13``, the first stage left out of the asynchronous clear) now fails ``smoke``, ``contention``, ``resets`` and ``saturation``; in ``contention`` only the eight transmit synchronizers fire::

    fwd_tb.dut.u_port0.u_tx_reset_sync.u_reset_sync_checker.a_reset_held: rst 0 after clk edge 2 of the release, expected 1 through edge 2

Sign-off's mutant check still lists it as a survivor (``signoff run signoff/fwd_port.toml --only bench,mutants``: 29 of 30 caught, survivors 7 and 95 as before). Sign-off mutates the partition's flattened netlist, a single ``fwd_port`` module in which no ``reset_sync`` module is left for the checker's bind, and the partition's ports show the mutant only as a release one transmit clock edge earlier, which the specification pins to no cycle count (``runs/011-bench-mutants.rst``). It stays listed as a known weakness.
