Run 016: five repairs and the layout again
==========================================

Four faults of the design showed at its ports in RTL simulation, and the flow check was weaker than the requirements. This run mends each at its cause, adds a test that fails before the mend and passes after it, lays both levels out again from the changed RTL, and runs ``make signoff`` from a clean checkout of commit ``cfbe665`` with an empty build folder. The partition is signed off. The top passed 27 checks and failed two: ``electrical``, on one hold cell 6.9 ps over the slew limit, and ``sdc``, on the item ``output_delay/func`` that run 015 left in ``signoff/pending``. A later commit (``ad9aaaf``) mends the slew miss in the flow's eco stage. The dies are those of run 015.

The repairs
-----------

Each change of the frozen RTL has its row in the review table (``doc/design_review.rst``). The change to the ingress pipeline was reviewed from the requirements and the specification alone before its RTL was written, and the findings are rows V1 to V8.

.. list-table::
   :header-rows: 1

   * - Fault (``FLIT_W`` 192 unless named)
     - Cause
     - Mend
     - Test, on the RTL before and after
   * - The last flit of a burst that ends on a frame boundary stayed inside the port while the line was quiet, uncounted in ``RX_FLITS``, whenever the port's two-flit receive entries started at the far end's odd flits.
     - ``rx_gearbox`` cut only whole two-flit entries, so a flit that filled the first half of an entry waited for the next valid word.
     - A whole flit that has no partner when a cycle brings no valid word is written alone, and its entry's ``word_single`` flag makes the read side move on after one flit (row RX1).
     - bench run ``align+tail``: before, ``flit e3a8cf2d of port 0, the last of its burst, still inside on a quiet line 42.6 ns after its last word (bound 27.5 ns)``; after, every flit within the bound and counted.
   * - One flit in eight needing the table cost 37 to 40% of a port's flits at line rate, counted in ``DROP_RX_FULL``.
     - Each port kept one lookup outstanding and queued every later flit behind it; a queued table flit started its lookup only at the head.
     - A table flit sends its lookup as a one-cycle pulse when it is accepted; the top queues each port's lookups in order and answers them in order; the hold queue's head leaves as soon as it needs no table or its choice is there (rows L1 to L6).
     - bench run ``fallback+fallrate``: before, ``every eighth: 2139 of 5600 flits lost``; after, none lost with one flit in eight, a random quarter or every flit to the table.
   * - A core reset alone made a port slip and count good flits in ``DROP_CRC`` (case A: after an odd number of slips, 2 slips and 42 flits; case B: under traffic, 1 slip and 26 flits).
     - Ingress cleared the slip toggle on the core reset, which the gearbox took as a request; and the gearbox restarted its cut after the flush, so the discarded words moved the phase.
     - The toggle is cleared by the receive reset alone, through a core-domain synchronizer of its own; the gearbox takes every valid word through a flush and writes no entry that holds a word taken while the FIFO refused (rows RX2, RX3).
     - bench run ``resets+rxphase``: before, ``A: port 1, which slipped 3 times before it, counts 2 slips and 42 flits with a bad CRC after the core reset``; after, no slip and no bad CRC in either case, at every width.
   * - A transfer to 0x0020 met by a core reset 2.9 to 4.6 hclk cycles after its address phase ended OKAY (17 of 80 offsets).
     - The register block cleared the acknowledge and the error flag together, and the slave still saw the acknowledge through its synchronizer.
     - The error flag and the read data load only as the acknowledge rises and have no reset (row R14).
     - bench run ``ahb+ahbreset``: before, ``write of 0020 with core_rst_n asserted 2.9 hclk cycles after its address phase ended in OKAY``; after, ERROR at all 80 offsets.
   * - The flow check passed one unconstrained endpoint, and any count for a listed key.
     - It read only "There are N unconstrained endpoints", and a listed key passed whatever its figure.
     - Both forms of the timer's line are read, and a figure beyond the one that its row gives fails (``scripts/flow_check.py``).
     - ``tests/flow_check_fails.sh`` in CI: before, neither planted fault caught; after, both.

The receive reset now also releases the slip toggle through a core_clk synchronizer, so its bound is 850 ps at both levels and in both modes (``constraints/``), where it was one rx_clk period.

The latencies hold: a direct flit takes 11 cycles from the receive-FIFO read to the transmit-FIFO write and a fallback flit 17 (partition unit test), and the port-to-port probe of the interface's section Latency measures 21.3 to 24.7 ns, 26.4 to 29.5 ns with a fallback, the same as before the repairs.

Twelve runs
-----------

Sign-off's design check allows the bench twelve runs, and the first check of the sixteen runs failed it (``bench/runs: 16 runs (at most 12)``). A run may now have several parts, named like ``align+tail``, each from its own power-up with a fresh model and senders, and each new test runs as the second part of the run closest to it. On the RTL before the repairs each second part fails as it did alone. The twelve runs take 26.9 s of RTL simulation in sign-off's partition run, against the 40 s that sign-off asks for.

The release run
---------------

``make signoff`` ran from a clean checkout of commit ``cfbe665`` with an empty build folder, at 12 sign-off cores and 6 layout threads, in 9,808 s: both levels built to GDS in 9 minutes, the partition's sign-off took 2,008 s and the top's 6,988 s (8,951 s in run 015). The layouts equal those of a trial build of the same RTL (the partition's final DEF and the top's routed database have the same checksums), and the dies are those of run 015, since the partition's cells grew 0.6% and its outline is derived at 62% on a fixed grid.

::

    SIGNOFF PASS fwd_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  electrical   11 of 13 items passed, 388 s
            fail slew/func/SS: 1 pins over; worst hold29797/Y 0.3261 ns (at most 0.32)
            fail slew/shift/SS_rcmax: 1 pins over; worst hold29797/Y 0.3261 ns (at most 0.32)
    SIGNOFF FAIL fwd_top (not signed off): 27 passed; failed: electrical; open: sdc; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL table_choice: 23.5 ps into the group, under 5% of the period, with no offset
    FAIL chains/stitched: 9443 scan flops; open at scan_in[3]

The ``sdc`` item is run 015's: each PCS transmit port counts its budget from its own register, and sign-off reads it against the mean arrival of all eight ports' transmit registers. Ports 1 and 3 keep 821.3 and 817.5 ps of the 830 ps outside at SS, and ports 4 and 6 ask for 10.7 and 13.2 ps of hold after the mean edge, with two more ports short as well; the row in ``signoff/pending`` carries these figures.

The label choice is now used in the cycle in which it is made (rows L1 and L3), and the table_choice group's worst path runs from the link mask through the choice and the CRC patch into the write stage, ``u_ingress.link_mask[5]`` to ``u_ingress.write_flit[6]``, with 23.5 ps at SS. ``scripts/group_slack.py`` fails a group under 5% of the period with no offset. An offset for the write stage or a register after the choice needs a layout run, and the miss stands in ``signoff/pending``. A trial build after this run with the group at a 40 ps offset (built at 48.8 ps) gave the partition +26.0 ps of setup at SS in sign-off's slack check, but -1.6 ps of shift hold at SS from ``scan_in[3]`` into its chain's first flop (the flow's own figure was +7.2 ps), so it was not taken.

The floorplan check's ``chains/stitched`` followed only buffers from a scan input to its first flop, and setup repair had put an inverter pair on the partition's ``scan_in[3]``; the chain shifts 1,253 flops in simulation. The check now follows inverters, as its trace of the scan output already did (commit ``1a9ba48``), and on this run's partition it passes (``make -f scripts/measure.mk utilization`` on the same build). Every other step of ``make measure``, the hand-off and its read-back passed.

The slew miss
-------------

Sign-off's ``electrical`` check at the top found one pin over the slew limit at SS, in both modes: ``hold29797/Y 0.3261 ns (at most 0.32)``. The route stage's hold repair put an ``HB1xp67`` hold cell on bit 5 of the table's write data, which feeds banks 0 and 1; once detailed-routed, its wire to bank 0's pin, 31 um away on the macro's edge, left it 6.9 ps over. The flow's own final report showed the same pin (326.9 ps), but no stage repaired slew after detailed routing. The eco stage now does (``flow/eco.tcl``, commit ``ad9aaaf``): every net over the limit at SS gets a buffer (``BUFx4f``) in front of the loads in its far half, is routed again, and the stage fails if a pin is left over. On a trial build of the same layout it added one buffer, moved no slack (setup +41.8 ps and hold +3.6 ps at the stage's own reports, as before), and ``signoff run --only electrical`` passes (13 of 13). No whole sign-off run has judged that layout.

Before and after
----------------

Run 015 against run 016 (sign-off figures; skew, insertion, flat timing and hold cells from ``make measure``):

.. list-table::
   :header-rows: 1

   * - Figure
     - run 015
     - run 016
   * - fwd_port: synthesized cells; placed cells; cell area (um2); utilization
     - 23,501; 30,312; 5,743.3; 62.1%
     - 23,973; 30,546; 5,779.0; 62.4%
   * - fwd_port: setup, func, SS (ps); hold, func FF / shift FF (ps)
     - +31.2; +10.9 / +9.8
     - +17.3; +10.0 / +2.0
   * - fwd_port: power on the workload, TT (mW); static drop VDD / VSS
     - 45.927; 0.38% / 0.33%
     - 45.384; 0.35% / 0.32%
   * - fwd_port: hold cells; mutants caught, all / control; lines / branches covered
     - 3.95%; 29 of 30 / 19 of 20; 100% / 100%
     - 3.70%; 26 of 30 / 17 of 20; 98.2% / 94.7%
   * - fwd_top: synthesized cells; placed cells; cell area (um2); utilization
     - 58,924; 79,686; 11,502.5; 71.4%
     - 60,458; 85,082; 12,200.9; 71.9%
   * - fwd_top: setup, func, SS (ps); hold, func FF / shift SS (ps)
     - +38.8; +4.2 / +20.0
     - +51.1; +2.3 / +2.4
   * - fwd_top: power on the workload, TT (mW); static drop VDD / VSS
     - 479.7; 1.34% / 1.25%
     - 477.1; 1.32% / 1.24%
   * - fwd_top: hold cells (of them on the PCS transmit registers); mutants caught
     - 4.51% (1,857); 30 of 30 / 20 of 20
     - 6.21% (4,144); 29 of 30 / 19 of 20
   * - flat: setup func SS; hold func SS / FF; hold shift SS / FF (ps)
     - +34.6; +22.5 / +6.3; +9.3 / +10.6
     - +22.3; +18.5 / +2.8; +6.6 / +7.1
   * - core_clk skew in a partition, SS / FF; over both levels, SS / FF (ps)
     - 17.4 / 12.0; 71.3 / 46.9
     - 14.9 / 12.1; 69.0 / 32.9
   * - insertion, latest in a partition / from the top pin, SS (ps)
     - 311.6 / 598.9
     - 333.5 / 598.2
   * - eco stage shift hold cells
     - 120
     - 19

The partition's worst setup path is no longer in the repaired logic: ``alloc_grant_vc[1]`` to ``u_vc_buffer.full[0]`` (+17.3 ps), a spine input into the VC buffer's full flags. The top's worst is on the grant loop (+51.1 ps, 43.4 in run 015). The top's hold share rose from 4.51% to 6.21%, under the 7% target: 2,287 of the 3,251 added cells sit on the words from the partitions into the top's PCS transmit registers, which take 4,144 cells where run 015 took 1,857, and their worst FF hold slack is +56.1 ps. The cause is not traced. The repairs add 1,534 cells at synthesis at the top, where the table's request queues hold 56 gated slots, and 472 in each partition. The layouts are ``runs/016-fwd_port-route.png`` and ``runs/016-fwd_top-route.png``, and ``runs/signoff.csv`` was written by this run's ``--record``.

What failed or was not checked
------------------------------

- The top is not signed off. Its ``electrical`` miss is mended at commit ``ad9aaaf`` and passes ``--only electrical`` on a trial build, but no whole sign-off run has judged that layout. Its ``sdc`` item stands in ``signoff/pending``, with neither of run 015's two fixes run.
- The table_choice group's 23.5 ps is under the 5% at which a group needs an offset, and it has none (``signoff/pending``).
- Sign-off's mutant check in this run left survivors in the new choice queue (partition 12, 18, 97 and 104; top 7 and 101). A bench part that keeps choices waiting behind direct flits (``fallback+fallrate+queued``, commit ``c3ffb64``) catches each of the partition's four, shown with each mutant applied by hand; at commit ``5262108``, which runs it, sign-off's mutant check alone gives the partition 28 of 30 and 19 of 20 and the top 30 of 30 and 20 of 20. The choice queue is reached at depths 1 to 3 only, not 4 to 7.
- The partition's survivors 25 (``u_rx_fifo.u_wr_flush.stop_q`` stuck at 0) and 96 (``u_tx_fifo.u_rd_flush.cleared_next`` stuck at 0) survive this run's draw, and survivor 10 (``u_tx_reset_sync.stage1_n`` never reset) is run 011's. Survivor 25 forwards a flit that starts in a word sampled during a core reset, once the far end pauses inside that flit and resumes after the flush; case C of ``resets+rxphase`` (commit ``7306c30``) catches it at ``FLIT_W`` 192, 384 and 448, shown with the mutant applied by hand (``BENCH FAIL rxphase: C: flit 8e7d8038 of port 1, its words sampled from 2622.576 to 2623.856 ns, in the core reset, left output 3``); at 256 a word is one flit and nothing is held. Survivor 96 has no test: against a stand-alone transmit FIFO over about 24,000 random resets it differs only with tx_clk 1.9 times slower than core_clk or more, on a short transmit reset that starts as the previous flush closes, and it then delivers in order a few flits that the design flushes uncounted; short transmit resets at the ports with core_clk at 0.6 ns did not show it. In the CI dry run of commit ``fb63d72``, with both bench additions, sign-off's mutant check gives the partition 29 of 30 and 19 of 20 (survivors 10 and 96) and the top 30 of 30 and 20 of 20.
- The design of this run was not proved equal to release 1.2's RTL; sign-off proves each level's netlist equal to the repaired RTL.
- The bench's twelve runs took 26.9 s of RTL simulation in the partition's sign-off run and 23.7 s in the top's. Building the bench in Verilator now takes most of sign-off's function checks, and CI took about 60 minutes in its dry run of commit ``fb63d72`` (about 26 before the new tests), inside the 180-minute limit but over the 30 aimed at. On a loaded machine ``make bench-verilator`` took about 50 s for them, over the 40 s that sign-off asks for.
- The partition's shift hold at FF is +2.0 ps, down from +9.8 ps, and the top's functional hold at FF +2.3 ps; both pass, with little margin.
