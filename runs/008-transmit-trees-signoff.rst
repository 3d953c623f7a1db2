Run 008: transmit trees raised and the top's whole sign-off run
===============================================================

Run 007 missed flat functional hold on the PCS transmit outputs by 10.1 ps at FF, because the tree stage timed the top's transmit trees 91 ps longer than they came out routed. The tree stage now adds 70 ps to the transmit target (commit ``b89acf6``). Both levels were rebuilt from that commit with ``make gds pictures`` on 8 threads (11 minutes) and signed off with ``make signoff``. The partition came out as in run 006, with the same cell count, slack and picture.

Transmit trees
--------------

The tree stage now aims the top's transmit registers at 623.7 ps instead of 553.7 ps at SS, which took three delay cells at each transmit mux::

    [flow] fwd_top: tx_clk target 553.7 ps: fwd_port tx_clk pins at 320.4 ps and 233.2 ps inside
    [flow] fwd_top: tx_clk target 623.7 ps with the correction for routed trees
    [flow] fwd_top: tx_clk mean latency 627.4 ps, target 624 +- 15 ps

Routed, the transmit registers sit at 533.7 ps mean at SS (477.0 ps in run 007) and 307.1 ps at FF (279.0 ps).

.. list-table::
   :header-rows: 1

   * - fwd_top
     - run 007
     - run 008
   * - flat functional hold at FF (``make measure``)
     - -10.1 ps
     - +6.6 ps
   * - flat shift hold at SS, FF (``make measure``)
     - -69.7 ps, -43.7 ps
     - -29.0 ps, -31.0 ps
   * - setup at SS, hold at FF (sign-off)
     - every item passes
     - +43.2 ps, +6.4 ps
   * - shift hold at SS, FF (sign-off)
     - every item passes
     - +2.9 ps, +4.9 ps
   * - hold cells
     - 4.94%
     - 5.91%
   * - SLVT cells
     - 5.40%
     - 5.23%
   * - cells after routing
     - 81,062
     - 82,329

Sign-off
--------

The partition's whole run (``make signoff``)::

    PASS  slack        42 of 42 items passed, 184 s
    PASS  ir           2 of 2 items passed, 899 s
    PASS  drc          3 of 3 items passed, 1018 s
    SIGNOFF PASS fwd_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's whole run, which follows it, ended in SIGNOFF PASS after its constraint audits of both modes; excerpt::

    PASS  mutants      2 of 2 items passed, 1058 s
    PASS  lvs          7 of 7 items passed, 1272 s
    PASS  drc          3 of 3 items passed, 3078 s
    PASS  ir           2 of 2 items passed, 5474 s
    PASS  electrical   13 of 13 items passed, 5845 s
    PASS  slack        42 of 42 items passed, 5856 s
    PASS  exceptions   3 of 3 items passed, 21699 s
    PASS  clocks       37 of 37 items passed, 21700 s
    PASS  constrained  19 of 19 items passed, 21702 s
    PASS  sdc          31 of 31 items passed, 21714 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS fwd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The constraint audits ran from 5,857 s to 21,714 s, the shift mode and then the functional mode, each on one core, so the whole run took six hours. Every check passed on this layout, which was built before the bench change below. ``make signoff`` still ends in failure, because ``make measure`` misses flat shift hold (below).

Flat shift hold
---------------

Flat shift hold still misses on the PCS transmit outputs, whose budget the flat run counts from the mean scan_clk arrival over both levels' registers. Read on the flow's extraction at SS, the partitions' register groups take scan_clk at 663 to 714 ps on average and the top's own at 568 to 619 ps (616 ps for the transmit registers), with 678.5 ps as the mean over all 90,955 registers. Two causes add up:

- Inside a partition, placement buffers scan_clk as a data net, with a BUFx2 at the port that drives the three root muxes up to 150 um away. The partition's shift view gives 277 to 393 ps from its scan_clk pin, against 231 to 298 ps from core_clk in its functional view.
- At the top, scan_clk reaches the partitions' pins 40 to 78 ps after core_clk does (345 to 383 ps at the receive muxes' scan inputs, which hang on those nets, against 305 ps at the core_clk pins, by the tree stage's estimate at SS).

A trial beside this run drove each root mux's scan input in the partition from a root buffer at the port and matched it to the functional input, and at the top delayed each mux's scan input by the partitions' scan_clk lag. Flat timing then passed in both modes (shift hold +23.3 ps at SS and +10.8 ps at FF, on the flow's extraction), but the top's hold cells rose to 7.79% against the 7% limit. Most of the new ones stand in front of the crossbar's input registers (3,812 against 1,016), after functional hold at FF had fallen to -12.9 ps on 97 ends at global routing. The trial was not committed. Finding why the functional hold changed is the next step, and the miss stays in ``signoff/pending``.

Bench
-----

The mutant of ``rtl/fifo_flush.sv`` line 41 that holds ``req`` at 0 (a receive FIFO's write-side flush request that ends with the reset instead of with the handshake) survived run 007. Run 007's record took its accepted words to fall inside the bench's loss window. Traced in the bench, the mutant's request lasted two rx_clk cycles, so the core side cleared its read pointer and never acknowledged, and the write side kept its pointer. The port then sent entries a second time unless the write pointer stood at zero, as it did at three of port 4's four short resets, and the fourth re-read an idle entry.

The resets run now gives each port its 0.25 ns receive resets in pairs, about 60 ns apart, on a stream of data flits only, and pauses the sender around each reset. The entries written between the two resets of a pair keep the write pointer off zero at one of them, and the model reports any flit sent a second time. With the mutant typed into the RTL, the resets run fails (port 0 sends flit ``a000016c`` a second time at 1,966 ns). On the real RTL the twelve runs pass in 13.9 s of simulation. The change came after this run's sign-off (commit ``14e535e``). ``signoff run --only bench,mutants,coverage`` on it catches 29 of 30 mutants and 20 of 20 in control logic at the top, with 99.6% of lines and 99.7% of branches. The partition keeps 27 of 30 and 18 of 20 and full coverage.

The other survivor, scan_clk inverted at a clock mux's scan input, stays. No bench run toggles scan_clk.

Not run
-------

The bench at ``FLIT_W`` 256, 384 and 448 and from random start states was not rerun after the bench change.
