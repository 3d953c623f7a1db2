Run 011: bench against the surviving mutants
============================================

Run 008's whole sign-off runs left one surviving mutant at the top and five in the partition. The bench now answers four of them with new checks, and this record argues for the other two. Every new check was seen to fail on the mutation applied by hand to a copy of the RTL in the build folder (``build/mut/NAME/``, run in the four-state simulator with the copy in place of the file of the same name); ``rtl/`` is unchanged. The bench is that of commit ``773554b``.

Causes and fixes
----------------

Top, the scan clock inverted at a clock mux's scan input (``rtl/clock_mux.sv:18``, ``scan_clk`` inverted at pin B1 of ``u_port6.u_rx_clock_mux.u_mux``). No run set ``test_mode``, so no register ever took scan_clk. The ``smoke`` run now ends with a slow capture: every reset asserted, ``test_mode`` 1 and ``scan_en`` 0, scan_clk at 10 ns (its ``period_ns`` in both design descriptions, which was null), resets of 66 scan_clk cycles, and then 16 flits from every input to its own output of a random permutation, from the same edge and in the same words at every port. The functional clocks keep running at the design's pins and the agents follow scan_clk. Every register then takes one clock, so the eight ports must forward the traffic with the same latency in scan_clk cycles; every output (PCS and AHB-Lite) may change only at a rising edge of scan_clk; and the counters, read over AHB-Lite on scan_clk, must show the 16 flits in and out with no drop. On the RTL every flit takes 27 to 29 cycles from word to word, the same at all ports. With port 6's receive mux taking the inverted scan_clk, port 6 is one cycle faster::

    BENCH FAIL scan: flit 0 of input 6 took 26 scan_clk cycles to output 7, the same flit of input 0 27

The bench allows twelve runs at most (``signoff help function``), and it had twelve, so the capture rides at the end of ``smoke`` rather than in a run of its own; ``+test=scan`` runs it alone for debugging. It adds 0.3 s in Verilator.

Partition, survivor 9, one CRC partial-sum bit (``crc_check.sv:49``, ``flit[135]`` stuck at 0). Bit 135 lies in the payload tag at ``FLIT_W`` 192, which held ``{0xA, source, sequence}``: its bit 21 is a sequence bit that no run reaches, and the marker and source bits never changed either. Tags are now that value times an odd constant, XORed with itself shifted right by 15, which keeps them unique and sets every tag bit both ways. With the stuck bit every run now drops flits as bad CRCs::

    BENCH FAIL random input 0: DROP_CRC 383, 0 flits were sent with a bad CRC

Partition, survivor 107, the parity of the transmit FIFO's read count (``tx_fifo.sv:226``, ``rd_bin[0]`` inverted in ``~rd_bin[0]``). A single-flit read at an even position then returns no credit until the next single read, so an output holds 15 credits after an odd number of flits. That changes throughput too little for any run to see. The ``contention`` run now sends one flit to output 1, stops tx_clk, offers 24 more, stops core_clk once the grants are done, and restarts tx_clk: the transmit FIFO alone must then send exactly 16 flits, one for each credit (specification, section Credits)::

    BENCH FAIL credit fill: output 1 held 15 flits in its transmit FIFO with tx_clk stopped, expected 16

Partition, survivor 8, ``stat_drop_flush`` not cleared by the core reset (``fwd_port.sv:280``). The top's counters are in reset whenever the partition's pulse comes, for any core reset of the specified length, so the top's ports never show it; the partition's own ports do. A new checker, ``tb/checkers/partition_checker.sv``, is bound to ``fwd_port`` and reads only its ports: from the second core clock edge of a core reset until ``core_rst_n`` rises, every valid, pulse and level that the partition sends to the spine must read 0 (the synchronizer and the synchronous resets of section Resets). Resets after the first are judged, since a design may start in any state. The ``saturation`` run now asserts a core reset 7 core cycles into a transmit reset under saturation, while flits granted before it are dropped at the transmit FIFOs, and then reads ``DROP_TX_FLUSH`` of every port as 0. With the mutation each partition sends a flush pulse in that reset (the mutant was caught with the reset 3 to 11 cycles into the flush). ``tests/checkers_fail.sh`` now also plants a fault in this checker, which the smoke run's capture reset shows.

Partition, survivor 95, a term of the transmit read side's flush stop (``fifo_flush.sv:52``, ``cleared_next`` stuck at 0 in ``stop_q`` of ``u_tx_fifo.u_rd_flush``). Equivalent at every port, by this argument. The read side's ``stop`` gates nothing but ``rd_valid = one_q & ~rd_stop``. The mutation lowers ``stop_q`` for one cycle after a cycle in which ``cleared_next`` is 1 and ``peer_stopped``, ``req_next`` and ``ack_next`` are 0. Out of reset ``cleared_next`` is ``clear | (cleared & (req | ack))``. If ``clear`` is 1, it clears ``one_q`` at that edge, so ``rd_valid`` is 0 in the cycle that differs. Otherwise the side has cleared and ends its part of a handshake: as acknowledging side it drops ``ack`` only with the write pointer arriving as zero, and since it cleared it has read nothing (its stop was held by ``ack_next`` and ``cleared_next``), so no flit is ready and ``one_q`` is 0 again; as reset side with its request still up, the write side holds its request or its acknowledge throughout, so ``peer_stopped`` cannot be 0 for the two cycles that this case needs. The next cycle's state is the same either way, so the design never diverges. A probe in a copy of ``tx_fifo.sv`` found the two stops different in 8 to 152 cycles of each of the twelve runs, and never while ``one_q`` was 1. The sign-off prover did not decide it within its minute.

Partition, survivor 7, the transmit reset synchronizer's first stage left out of reset (``reset_sync.sv:13``). Not shown by anything that the specification promises at a port. With a reset that holds over a tx_clk edge, as every reset of the specified 64 cycles does, the mutant releases the transmit domain one tx_clk edge earlier, which is what the design does when ``tx_rst_n`` rises one tx_clk period earlier. With a pulse that holds over no edge, its one-cycle reset leaves the transmit side as the two-cycle reset does (request raised, gearbox empty, reads stopped), and the ports are the same. In a slow capture with a fixed release time, the transmit side would resume one scan_clk cycle earlier; a check would have to pin that cycle, and the specification gives the flush handshake's steps only as an order with lower bounds ("only after", "only when"), not as cycle counts. No check was added; a bench that pinned the RTL's own count would test the RTL against itself.

Results
-------

Sign-off's bench, coverage and mutant checks on the bench of commit ``773554b``, one run after the other with 4 cores (``so-top`` and ``so-port`` below). Both ended SIGNOFF PARTIAL with every check that ran passing.

.. list-table::
   :header-rows: 1

   * - Check
     - fwd_top (``so-top``, 8 min)
     - fwd_port (``so-port``, 5 min)
   * - bench, in Verilator
     - 12 of 12 runs pass, 26 of 26 items, 17.6 s of runs; scan_clk applied at 10.0 ns
     - 12 of 12 runs pass through the top, 18 of 18 items, 12.8 s of runs
   * - coverage, lines and branches
     - 99.6% (781 of 784) and 99.7% (309 of 310); not ``ahb_slave.sv:121-123``
     - 100% (448) and 100% (167)
   * - mutants, all
     - 30 of 30 caught (100%)
     - 29 of 30 caught (96.7%); one more proved equivalent and redrawn
   * - mutants, control
     - 20 of 20 caught (100%)
     - 19 of 20 caught (95%)
   * - survivors
     - none; mutant 14, ``scan_clk`` inverted at ``u_port6.u_rx_clock_mux.u_mux``, caught by ``test=smoke``
     - 7 (``u_tx_reset_sync.stage1_n`` never reset) and 95 (``cleared_next`` in the read side's ``stop_q``), both argued above; 8 caught by ``test=saturation``, 9 by ``test=spacing``, 107 by ``test=contention``
   * - ``port_flits_per_cycle`` (``saturation``)
     - 1.000
     - 1.000

The mutations applied by hand, each in the four-state simulator on a copy in the build folder:

.. list-table::
   :header-rows: 1

   * - Copy (``build/mut/``)
     - Change
     - Runs and result
   * - ``scan6``
     - ``u_port6`` built from a copy of ``fwd_port`` whose receive clock mux takes ``~scan_clk``
     - ``smoke`` fails: input 6 one scan_clk cycle faster for all 16 flits
   * - ``crc135``
     - ``flit[135]`` masked in the partial sum of the first CRC row that holds it
     - ``random`` and ``smoke`` fail on DROP_CRC
   * - ``take_even``
     - ``take_even = pop & (two_q | rd_bin[0])``
     - ``contention`` fails: 15 flits held
   * - ``drop_flush``
     - ``stat_drop_flush`` registered outside the core reset's branch
     - ``saturation`` fails on the partition checker, in each of the eight partitions, with the core reset 3 to 11 core cycles into the flush
   * - ``stop95probe``
     - no mutation; a probe of where the mutated stop would differ
     - all twelve runs pass; the stops differ in 8 to 152 cycles of each run, never while ``one_q`` is 1

Bench after the last bench change (commit ``773554b``), with ``BUILD`` in the build folder:

.. list-table::
   :header-rows: 1

   * - Run
     - Four-state simulator (``make bench``)
     - Verilator (``make bench-verilator``)
   * - smoke, with the slow capture
     - pass, 1.23 s
     - pass, 0.55 s
   * - random
     - pass, 0.82 s
     - pass, 0.45 s
   * - contention, with the credit fill
     - pass, 0.80 s
     - pass, 0.94 s
   * - fallback
     - pass, 0.85 s
     - pass, 0.74 s
   * - link
     - pass, 2.03 s
     - pass, 1.31 s
   * - ahb
     - pass, 1.35 s
     - pass, 1.28 s
   * - errors
     - pass, 1.00 s
     - pass, 0.63 s
   * - align
     - pass, 1.40 s
     - pass, 1.26 s
   * - spacing
     - pass, 0.74 s
     - pass, 0.23 s
   * - resets
     - pass, 4.72 s
     - pass, 2.85 s
   * - saturation, with the core reset in a flush
     - pass, 3.37 s
     - pass, 3.75 s
   * - workload
     - pass, 0.86 s
     - pass, 0.69 s

``make bench-widths``: all twelve runs pass at ``FLIT_W`` 256, 384 and 448 (the slowest, ``resets`` at 448, in 14.1 s). ``make bench-random-start``: ``resets`` passes from random starts 1, 2 and 3 (26 to 27 s each). ``tests/checkers_fail.sh``: PASS, each of the three planted faults caught. No run is listed in ``tb/pending``, and none needed to be.

What failed or went unchecked
-----------------------------

Nothing failed. Left open or unchecked:

- Two partition survivors remain in sign-off's count: 95 by the argument above, which is not a proof (a probe and the argument, where the sign-off prover gave up), and 7, which the ports show only as a resumption one cycle earlier that the specification does not pin. Both levels stay above the bars (96.7% and 95% in the partition).
- The hand mutations ran in the four-state simulator only. Sign-off's own mutant runs, in Verilator on its flattened designs, caught 8, 9, 14 and 107 as well.
- The slow capture runs one mode of the test logic: ``scan_en`` stays 0, since the RTL holds no chains to shift.
- Sign-off's netlist simulation is not among the three checks above; it was run apart, since the capture and the stopped clocks are new to the netlists (``so-top-gatesim``, ``so-port-gatesim``): ``signoff run signoff/fwd_top.toml --only gatesim`` on the layouts in ``/var/cache/maypop/flow1`` passed 24 of 24 items (every run on both netlists from four starts, 432 s). The partition's, ``signoff run signoff/fwd_port.toml --only gatesim``, passed 24 of 24 items (543 s), with the partition checker bound to its netlist. ``signoff run ... --only design`` passed 14 of 14 items at each level, so the bench keeps to twelve runs and the rules on benches.
- The README still lists the top's scan-clock survivor as open; that is no longer so.

Commands
--------

::

    make bench BUILD=/var/cache/maypop/bench-build
    make bench-verilator BUILD=/var/cache/maypop/bench-build
    make bench-widths BUILD=/var/cache/maypop/bench-build
    make bench-random-start BUILD=/var/cache/maypop/bench-build
    BUILD=/var/cache/maypop/bench-build tests/checkers_fail.sh
    build/mut/run.sh NAME RUN...        # the simulator on a mutated copy, build folder only
    signoff run signoff/fwd_top.toml --only bench,mutants,coverage --out /var/cache/maypop/bench-build/so-top -D build=/var/cache/maypop/flow1 -j 4
    signoff run signoff/fwd_port.toml --only bench,mutants,coverage --out /var/cache/maypop/bench-build/so-port -D build=/var/cache/maypop/flow1 -j 4
    signoff run signoff/fwd_top.toml --only gatesim --out /var/cache/maypop/bench-build/so-top-gatesim -D build=/var/cache/maypop/flow1 -D port_views=/var/cache/maypop/flow1/fwd_port/views -j 4
    signoff run signoff/fwd_port.toml --only gatesim --out /var/cache/maypop/bench-build/so-port-gatesim -D build=/var/cache/maypop/flow1 -j 4
    signoff run signoff/LEVEL.toml --only design --out /var/cache/maypop/bench-build/so-LEVEL-design -D build=/var/cache/maypop/flow1 -j 4
