Run 006: PCS registers at the top, shift clocks and the first whole sign-off
===========================================================================

Run 005 left the top's PCS ports failing by 308 ps of setup and 263 ps of hold, because the registers that their budgets count from lay inside the partitions, where the top's tree does not reach them. Every PCS word is now registered once at the top (review row R13), in a 16.2 um band of rows between each row of partitions and the die edge, with a receive and a transmit clock mux for each port. The port buffers that the sign-off port rule asks for stand in the same band.

Clock trees
-----------

The first build of the new top missed hold by up to 230 ps and put 13.8% of its cell area into hold cells. Three causes were read from the paths:

- One call of the tree builder balanced the trees behind all root muxes against each other. Built together, the core_clk tree came out at 400 to 412 ps behind its mux, and on its own at 304 to 323 ps, so each tree is now built alone.
- A single transmit mux fed 2,056 registers on both die edges through a tree 14 levels deep (595 ps). Each port now has its own transmit mux, which takes tx_clk at its partition's pin.
- In shift all trees run on scan_clk, whose port was buffered by setup repair as a data net. It now gets a trunk to the partitions like core_clk's, the core and host muxes take it at the port and each port's muxes at their partition's pin, and each scan input is delayed to the arrival of its mux's functional input.

The transmit outputs in shift were then the last large hold miss: their budget counts from the mean scan_clk arrival, which the core_clk registers of both levels set, while the partitions' transmit registers were 70 ps earlier. The partition's tx_clk tree is now built to core_clk's 260 ps, and hold repair at the top may use the HB hold buffers.

.. list-table::
   :header-rows: 1

   * - fwd_top after the clock stage
     - first build
     - run 006
   * - hold WNS at SS, FF (ps)
     - -229.6, -161.3
     - 6.1, 0.4
   * - shift hold WNS at SS, FF (ps)
     - -514.1, -335.7
     - 26.8, 0.9
   * - hold cells
     - 13.79%
     - 4.12%

Power grid
----------

The first whole sign-off run of the partition (on the run 005 layout) failed IR drop at 0.84% against 0.5%, at an SRAM: the core's M5 straps at a 5.4 um pitch crossed each 8.4 um wide SRAM once or twice per rail. The SRAMs now get M5 straps of their own at 1.08 um and the core straps are at 2.7 um. The drop then went to 0.51% (worst at a clock buffer beside an SRAM), and to 0.33% with the denser core straps. The same run failed ``structure`` on the buffers that had held ``scan_out`` low before stitching, which stitching now removes, and ``electrical`` on 11 scan-enable pins at 456 ps of slew after setup repair had put a weak buffer on the enable; routing now repairs the test enables' trees with the enables free.

First top sign-off run
----------------------

The top's first whole run (on the layout before the fixes below) passed drc, lvs, equiv, rtl, bench, coverage, mutants, gatesim, crossings, grid, power and functional timing at SS, TT and FF, and failed four items::

    FAIL  structure    6 of 7 items passed, 74 s
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0]
    FAIL  electrical   12 of 13 items passed, 2843 s
            fail port_buffers: 8 ports meet logic with no buffer or pad between: rx_rst_n_0, rx_rst_n_1, ...
    FAIL  slack        39 of 42 items passed, 2850 s
            fail hold/shift/SS_rcmax: -0.087401 ns (at least 0), scan_in[60] to u_port7/scan_in[4]; 25 of 33059 endpoints miss
    ERROR ir           0 of 2 items passed, 3518 s
            error drop/VDD: power.sources: ['M9', 32.16, 26.16] lies on no wire of VDD

``ahb_htrans[0]`` is unread by design, since every transfer is taken as a single one, and is now listed. The receive resets had been left as plain wires into the partitions, and now get port buffers like every other port. The shift hold misses are on the partitions' scan inputs: a partition's first scan flop is clocked about 100 ps after the top's mean scan_clk arrival, from which the scan inputs count, and the flow's shift scenes could not see it, because they read the partitions' functional views, which time no scan pin against scan_clk. Each partition scan input now takes two HB4 cells at routing. The bump feed points were written for a grid with other strap positions, and are now generated from the straps by ``scripts/bump_sources.py``. The run was stopped during its constraint audit at SS, after 78 minutes, once the layout had changed.

IR drop at the top
------------------

With the feed points on the straps, an IR-only run on that layout read 4.2% on VDD and 3.9% on VSS against 2.4%. The drop lay along the whole spine, 16 to 29 mV, with the worst at the table banks::

    fail drop/VDD: 4.1989 % (at most 2.4), 29.4 mV at u_table.gen_bank[2].u_bank.u_macro (115.076, 255.36)

The spine draws most of the top's 112 mW through M5 and M6 straps at 5.4 um and M7 at 10.8 um, and each bank's M4 rails met only a few M5 straps. M5 and M6 now stand at 2.7 um and M7 at 5.4 um, and each bank gets M5 straps of its own at 1.08 um, joined to M6. The top still routes without overflow or violations, and its hold cells fell from 5.42% to 4.89%.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - fwd_port
     - fwd_top
   * - sign-off verdict
     - SIGNOFF PASS
     - every check that ended passed (see below)
   * - setup slack at SS, hold slack at FF (ps)
     - 19.2, 8.9
     - every slack item passes (sign-off); 43.0, 4.9 (router's extraction)
   * - shift hold slack at SS, FF (ps)
     - 33.1, 8.9
     - every slack item passes (sign-off); 35.5, 11.1 (router's extraction)
   * - IR drop
     - 0.33%
     - 7.24% on VDD (IR-only run, partitions' power included)
   * - utilization
     - 62.4% (sign-off), 61.9% (flow)
     - 56.6% at placement
   * - cells
     - 35,602 placed, 38,763 after routing
     - 72,652 placed, 81,128 after routing
   * - hold cells
     - 3.54%
     - 4.89%

The partition's figures come from ``signoff run signoff/fwd_port.toml --record`` (``runs/signoff.csv``); excerpt::

    PASS  drc          3 of 3 items passed, 679 s
    PASS  ir           2 of 2 items passed, 777 s
    PASS  clocks       16 of 16 items passed, 822 s
    PASS  mutants      2 of 2 items passed, 939 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS fwd_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's whole run on the final layout passed, by the time of this record, every check up to the slack items::

    PASS  drc          3 of 3 items passed, 2366 s
    PASS  lvs          7 of 7 items passed, 2378 s
    PASS  electrical   13 of 13 items passed, 2952 s
    PASS  slack        42 of 42 items passed, 2956 s

The constraint checks (sdc, constrained, exceptions, clocks) were still running when this record was written. An IR-only run on the final grid then read::

    Total power      : 5.58e-01 W
    Worstcase IR drop: 5.07e-02 V
    Percentage drop  : 7.24 %

That run counted the partitions' 446 mW, which flow through the top's grid to their M6 pins. The earlier IR-only run had found no partition power, because the partition's own sign-off run was being redone in the folder that it reads, so its 4.2% was low, and the strengthened grid was judged against the wrong load. At 2.7 W/mm2 the M8 and M9 straps, 1.6 um wide at a 40 um pitch, carry too little; wider upper straps and more feed points on each bump are the next step, listed in ``signoff/pending``.

``make measure`` on the final layout passes every item but flat shift hold: -19.0 ps at SS and -25.0 ps at FF on the PCS transmit outputs. The flat run counts their budget from the mean scan_clk arrival over the registers of both levels, which the partitions' 75,000 registers set about 60 ps later than the top's own, from which the top's sign-off counts. Flat functional timing passes (+41.3 ps setup at SS, +3.5 ps hold at FF), core_clk skew is 33.7 ps across the hierarchy, the latest core_clk register is 608.7 ps from the top pin, every scan chain shifts, and no control output is unknown after reset.

The run was built with ``make gds pictures`` on 8 threads.

.. image:: 006-fwd_port-route.png
   :width: 30%

.. image:: 006-fwd_top-route.png
   :width: 60%
