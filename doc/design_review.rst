Design review
=============

The plan of Maypop-FWD was reviewed before design work by working concrete cases through it. Each row gives the failing case, its severity, the fix that the specification now carries, and the test or run that covers it. Rows R1 to R12 come from the first review of the plan, rows S1 to S3 from a second reading of the plan and the requirements, and rows G1 to G10 from a review of the clock-gating plan (specification, section Clock gating) by a reader who had only the specification. Rows R14, RX1 to RX4 and L1 to L8 are changes to the frozen RTL, each made for a case that failed in RTL simulation, and rows V1 to V8 come from a review of the change in rows L1 to L6 (specification, sections Pipeline, Hold queue and Alternate-path table) by a reader who had only the requirements and the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With 8 transmit FIFO slots and a credit round trip of 11 to 13 core cycles, an output takes at most 8/11 flits per cycle, so the saturation run falls below one flit per cycle and ``FLIT_W`` 256 and 192 fall below line rate.
     - high
     - The transmit FIFO holds 16 flits and the specification derives the round trip (section Credits).
     - bench run ``saturation`` (``port_flits_per_cycle`` at least 0.995); credit range assertion in ``tb/checkers``
   * - R2
     - At ``FLIT_W`` 384 two flits fill three words. After a receive reset the first word taken is any of the three, and in two cases of three every flit straddles two real ones and fails its CRC for good.
     - high
     - The receive gearbox slips by ``gcd(256, FLIT_W)`` bits after 16 consecutive CRC failures and reports alignment after 8 good flits (section Alignment).
     - bench run ``align`` (receive reset at each word phase, sender restarted at each phase)
   * - R3
     - A fallback flit read at cycle 0 is written at cycle 9. A normal flit of the same VC read at cycle 5 is written at cycle 8, ahead of it, and one read at cycle 6 claims the single write port in the same cycle.
     - medium
     - Every later flit of the input waits in the hold queue from the table request until the fallback flit's write (section Hold queue).
     - bench run ``spacing`` (spacings 1 to 9); order and one-write-per-cycle assertions
   * - R4
     - At ``FLIT_W`` 192 one word in three completes two flits. A one-flit FIFO entry loses one flit in four, or its Gray pointer steps by two.
     - medium
     - Below ``FLIT_W`` 256 the receive and transmit FIFO entries hold two flits and their pointers count entries.
     - ``make bench-widths`` (192, 256, 448 besides 384)
   * - R5
     - At ``FLIT_W`` 448 and a 2.1 ns core clock the PCS offers fewer flits than there are core cycles, so even a perfect design reads 0.94.
     - medium
     - The saturation run uses a 2.5 ns core clock at every width.
     - bench run ``saturation``
   * - R6
     - An output with no credits, 5 flits in its FIFO and 3 in flight, receives a transmit reset. Both FIFO sides flush, no read returns those credits, and the output is never granted again; reloading at once instead overflows the FIFO with the flits in flight.
     - high
     - The partition drops ``alloc_tx_ready`` during the flush and for at least 12 core cycles, drops and counts late arrivals, and the top reloads 16 credits on its rise (section Transmit reset and credits).
     - bench run ``resets`` (transmit reset in each cycle of the grant-to-write window); FIFO overflow assertion
   * - R7
     - The saturation run and an incast of eight fallback ports on one bank fill the hold queue and the receive FIFO. The PCS has no ready, and an unguarded write overruns the read pointer.
     - high
     - A complete flit that finds the receive FIFO full is dropped whole and counted in ``DROP_RX_FULL``.
     - bench runs ``saturation`` and ``fallback`` (offered equals delivered plus counted drops)
   * - R8
     - ``hresetn`` rises at an hclk edge and a write follows at once. A release synchronizer keeps the slave in reset two more edges, and the write is answered OKAY without effect.
     - medium
     - The AHB slave takes ``hresetn`` directly as a synchronous reset timed as an hclk input.
     - bench run ``resets`` (write and read in the first hclk cycle after ``hresetn`` and after ``core_rst_n``)
   * - R9
     - Six 33.6 um SRAMs in one column are 201.6 um tall in a 162 um partition.
     - high
     - Two columns of three, one against each long side, pins facing the datapath between them.
     - floorplan check ``scripts/check_floorplan.tcl``; placement picture in ``runs/``
   * - R10
     - The grant loop starts and ends at the same registers, so no clock offset helps it, and about 26 gate stages do not fit in one RVT cycle at SS.
     - high
     - Registered look-ahead credit flags, a copy of the queued output ports with the next head in registers, one-hot round-robin pointers, SLVT where needed. The skew table lists the loop with offset zero.
     - placed timing at SS on the loop's endpoints, in ``runs/``
   * - R11
     - A top balanced to the partition pins puts its own registers about 300 ps ahead of the partition registers, and hold repair on the 3,072 crossbar bits would take about 17,000 buffers.
     - high
     - Each partition's tree has a target latency with a window, carried in its timing views; the top builds its own sinks to the partition pin arrival plus that latency.
     - flat skew and insertion script at SS and FF; hold-buffer report per level
   * - R12
     - Scaled from measured ASAP7 grids, the top mesh drops about 2.1% with 50 um bumps, over the 1.9% it was given, while a partition drops about 0.2% of its 1.0%.
     - medium
     - 0.5% in a partition and 2.4% at the top, with bumps at 40 um pitch or less and feed points across each pad.
     - signoff's ir check at each level, the two figures added in the README
   * - S1
     - The PCS budgets count from the mean clock arrival at the registers, which hides the clock insertion delay from the PHY: 500 ps of tx_clk insertion makes data leave after the PHY needs it, and 200 ps of rx_clk insertion is a hold failure at the PHY's pins.
     - high
     - The rx_clk and tx_clk arrival at the PCS registers is limited, and its value at each corner is handed over as the latency to which the PHY's clocks must be balanced; the PCS paths are checked at chip level with it.
     - not built yet: clock-tree stage and integration notes (listed open)
   * - S2
     - The synchronizer output of an asynchronously asserted reset falls anywhere in the cycle and drives synchronous reset logic, so a bank address register can reset before the edge and its write enable after it, and a table write lands on another entry.
     - high
     - Every reset synchronizer ends in a plain flip-flop that drives all synchronous resets, so both edges of the reset are timed (``rtl/reset_sync.sv``).
     - fixed in the RTL; timed as ordinary paths by the constraints
   * - S3
     - A transmit FIFO at pointers 5 and 5 sees a core reset alone. The write pointer jumps to 0 and crosses before the flush indication, the read side reads slot 5 again, and the far end accepts a duplicate flit with a valid CRC.
     - high
     - On a one-sided reset each side keeps its pointer until the other side has stopped and acknowledged, and neither side resumes until both pointers read zero (section Resets).
     - unit test of the FIFOs with one-sided resets at random times; bench run ``resets``
   * - R13
     - With the PCS registers inside the partitions, the top's PCS budgets count from an ideal clock, because a block's registers are not sinks of the top's tree: the inputs miss hold by 263 ps at SS (the partition's receive registers sit 284 ps behind the top pin) and the outputs miss setup by 308 ps (run 005).
     - high
     - Every PCS word is registered once at the top, in a band of rows between the partitions and the die edge, on clock muxes of their own for shift, one pair for each port. The port budgets count from these registers at every level, and a port's receive registers are clocked at its partition's receive register arrival. Latency from the receive FIFO to the transmit FIFO is unchanged.
     - the top's flow and sign-off timing on the PCS ports; bench run ``resets`` for the transmit reset at the port
   * - R14
     - A read or write of an unmapped address meets a core reset 2.7 to 4.5 hclk cycles after its address phase. The reset clears the acknowledge and the error flag in one cycle, the slave still sees the acknowledge through its synchronizer before it sees the reset, and it answers OKAY behind the cleared flag (17 of 80 offsets). In silicon the flag can also change at the slave's sampling edge and give a one-cycle ERROR or a wrong response.
     - high
     - The register block loads the read data and the error flag only in the cycle that raises the acknowledge, and neither is reset, so both hold until the next response. The slave's held words change only as its request rises and have no reset, and the FIFO words are written only where the read side cannot read them, so neither crossing needs a change.
     - ``response_held`` in the register block checker, in every bench run and the top's unit tests; bench run ``ahb+ahbreset``, a transfer to 0x0020 with a core reset at 80 offsets
   * - G1
     - A gate sits ahead of its registers in the tree, so its enable has less of the cycle. An enable taken from a partition input (370 ps outside) would reach the gate 15 to 55 ps late at SS with two buffer stages below the gate, and a missed write would leave a stale word behind an advanced pointer.
     - high
     - Every enable is decoded from registers of the partition's own domain (``write``, ``wr_bin``, ``full``, ``write_pointer``), none from a port. The gates sit about 160 ps ahead of their registers.
     - sign-off setup and gating checks at SS on the gated layout; ``equiv``
   * - G2
     - A timer that takes a gate whose test enable is held at 1 as passing no edge leaves every gated flip-flop untimed in shift, where hold has been missed before.
     - medium
     - The shift constraints keep ``scan_en`` at 1. The router's timer was seen to time the gated flip-flops in shift (a shift hold path from one transmit FIFO word's bit to the next, +22.5 ps at FF), and sign-off times them.
     - sign-off shift hold at SS, TT and FF
   * - G3
     - Capture (``test_mode`` 1, ``scan_en`` 0) is no signed-off mode, so the setup of ``scan_en`` at the gates before a capture edge is not checked.
     - low
     - None. The tester's ``scan_en`` has half of the 10 ns scan_clk period to settle, against some 60 ps of gate setup.
     - open: no capture mode is timed
   * - G4
     - The Resets section said that every register of a domain resets, while the gated storage has no reset.
     - low
     - The specification now excludes the FIFO and queue storage, which is read only behind its pointers or count.
     - bench run ``resets``; four-state reset simulation (``make measure``)
   * - G5
     - A receive FIFO entry holds two flits. If an entry were filled one flit at a time, a gated entry without its hold multiplexer would reload the first flit with the second.
     - high
     - Holds: ``rx_fifo`` writes a whole entry in one cycle, on the same accepted write (``write`` includes not full) that moves the pointer.
     - ``make units`` (clock-crossing units at 192, 256, 384 and 448); ``equiv``
   * - G6
     - The gate counts of the plan hold at ``FLIT_W`` 192 only. At 256 the receive FIFO has 8 entries and from 320 the hold queue has 4.
     - low
     - The gates are generated per entry from the same parameters as the entries.
     - ``make bench-widths``; ``make units``
   * - G7
     - The tree builder must build below each gate and balance gated against ungated branches. A chain that steps from one gated branch to another needs hold cells on every such step.
     - high
     - The tree is built below each gate, and the chains keep each gate's flip-flops together (``flow/stitch.tcl``). Partition scan-chain hold cells fell from 3,152 to the ungated design's level.
     - trial builds (``runs/015-clock-gating-release.rst``)
   * - G8
     - The gated branches raise the partition's core_clk latency above the 260 ps that the top and the transmit tree are built to, and with them the insertion against the 380 ps and 650 ps limits.
     - medium
     - The partition's core_clk tree aims at 285 ps and its tx_clk tree at 280 ps, inside the transmit goal of 235 to 285 ps, and the top reads the latency from the partition's views.
     - sign-off clock arrival goals; insertion in ``make measure``
   * - G9
     - Sign-off proves the gated netlist equal to the gated RTL, not the gated RTL equal to the ungated one.
     - medium
     - Each gate's enable is the condition that selected new data in the hold multiplexer it replaces, word for word.
     - every bench run on the gated RTL and netlists; the RTL-to-RTL proof was not run (listed)
   * - G10
     - Power and the outline: the multiplexers removed change the partition's area, and nothing measured the gain.
     - medium
     - The partition's outline is derived again at 62% from the gated netlist, and the top's die from its parts. Power is reported by level and group before and after.
     - sign-off power at both levels; ``runs/015-clock-gating-release.rst``
   * - RX1
     - At ``FLIT_W`` 192 the receive gearbox cut only whole entries of two flits. A far end that paused after a frame ending on a flit boundary, with the port's entries starting at its odd flits (after a receive reset or a power-up on a live link), left the burst's last flit in the gearbox, uncounted, until the next valid word.
     - high
     - A whole flit that has no partner when a cycle brings no valid word is written alone, and the entry's ``word_single`` flag makes the read side move on after one flit (section Receive path). The flag is written behind the entry's clock gate and read only behind the synchronized write pointer, like the entry.
     - bench run ``align+tail`` (bursts that end on a frame boundary, after power-up on a live line and after receive resets at every word phase); ``make units``: the clock-crossing runs ``rate``, ``sat`` and ``idle`` expect every complete flit at the end; port run ``core_reset`` after an odd number of idle flits
   * - RX2
     - A core reset cleared ingress's slip toggle, and the gearbox took the flip for a request. A port with an odd number of slips since the last core reset slipped at its first word after the release and lost 42 good flits in ``DROP_CRC`` and 2 more slips at ``FLIT_W`` 192.
     - high
     - The toggle is cleared only by the receive reset, which reaches it through a reset synchronizer of its own in the core domain (sections Alignment and Resets).
     - bench run ``resets+rxphase``, case A (core reset alone after an odd number of slips, on a quiet line); ``make units``: port run ``core_reset`` (core reset on a quiet line after one slip)
   * - RX3
     - While a core reset's flush held the receive side, the gearbox cleared its fill and took no word, so its cut restarted at the first word after the flush. On a continuous stream every port slipped and lost 26 good flits in ``DROP_CRC`` at ``FLIT_W`` 192.
     - high
     - The gearbox takes every valid word in a flush as well, so its phase is kept. Such a word is stale, and an entry that holds any unit of a stale word is not written, so no flit with a word sampled in the reset is forwarded (section Receive path).
     - bench run ``resets+rxphase``, case B (core reset alone under continuous traffic) and case C (far ends that pause inside a flit during a core reset and resume after the flush); ``make units``: port run ``core_reset`` (core reset in a stream), clock-crossing runs ``reset`` and ``flush`` with the sender's stream going on through each flush; bench run ``resets`` (discarded words)
   * - RX4
     - The gearbox of row RX3 kept one flag for all the units it held and judged a whole receive-FIFO entry by it. At ``FLIT_W`` 192, after a core reset or the flush of a receive reset, a far end that paused inside a flit lost good flits: an entry whose first flit held a stale unit was dropped with its second flit, and a lone cut of a stale flit left the flag at 0 for the units behind it, so the next entry of two good flits was dropped too. In bench part ``rxpause`` 27 good flits sent wholly after the flush were lost and counted nowhere: 24 over three core resets and 3 after receive resets.
     - high
     - The gearbox counts the units from its front up to the last stale one. A flit is lost only if one of its own units is stale, and an entry whose first flit is lost is written with its second flit alone, flagged as a single entry (section Receive path). The flush after a receive reset marks words through the same path.
     - bench run ``resets+rxphase+rxpause``, part ``rxpause`` (three core resets with a far end stopped one or two units into a flit, one word 600 ns after the release, 600 ns more of pause, then streaming; receive resets with a far end stopped inside a flit during the flush), which fails on the RTL before the change; ``make bench-widths``
   * - L1
     - At ``FLIT_W`` 192 and line rate, with one link forced down and every eighth flit of each port naming it, each port kept one lookup outstanding and started a queued table flit's lookup only at the head of the hold queue. Every fallback held the port's writes for about 7 cycles, and 15,040 of 42,000 flits were dropped at the receive FIFOs (DROP_RX_FULL).
     - high
     - A table flit sends its lookup as a one-cycle pulse in cycle 2, when it is accepted, and goes into the hold queue, and the head leaves as soon as it needs no table or its choice is ready. The same case drops nothing, and nothing with every flit to the table.
     - bench run ``fallback+fallrate+queued`` (every port at line rate, one flit in eight, a random quarter and every flit to the table, no flit dropped); partition unit test ``line_rate`` (1 in 8, 1 in 2 and every flit to the table at one read per cycle: no read stalled, every table flit in the VC buffer in cycle 9); ``a_head_leaves`` and ``a_request_pulse`` in ``tb/checkers/port_checker.sv``; every bench run
   * - L2
     - Pulsed lookups need the top to keep them. A port whose lookup waits for a busy bank can send up to 7 more before its hold queue stops it, and a held request seen by the partition only through its response allows one lookup in 4 cycles.
     - high
     - The top keeps each port's lookups in arrival order, 8 deep, behind a head register that alone meets the bank arbiters, so no logic is added in front of them. Every lookup is written into the slots as it arrives, so only the head and the read side wait for the grant. Responses return exactly two cycles after service, hence in request order. The register block keeps its held request.
     - ``served_in_order``, ``oldest_presented`` and ``lookups_bounded`` in ``tb/checkers/table_checker.sv``; top unit test (back-to-back lookups to free banks in 4 cycles, eight ports on one bank with full queues)
   * - L3
     - After a bank wait the choices of later table flits arrive while an earlier flit is still at the head, and a choice that is not used at once would be lost.
     - medium
     - ``label_choice`` keeps up to 7 choices in clock-gated slots (``g_slot``), the bound derived in the specification, and offers the oldest one first.
     - ``a_choice_in_order`` and ``a_choice_kept`` in ``tb/checkers/port_checker.sv``; partition unit tests ``hold_full`` and ``random`` with table waits; bench run ``fallback+fallrate+queued``, part ``queued`` (direct flits ahead of table flits whose lookups come back one per cycle after a bank wait, so that 1 to 3 choices are kept, with each of label bits 30 to 28 at 0 and at 1 in every slot). Depths 4 to 7 are not reached there
   * - L4
     - A queued table flit no longer has a register beside its lookup that holds its popped label for the patch, and keeping the label beside each stored choice costs 32 flip-flops an entry.
     - low
     - Cycle 1 takes the patch of the whole label off a table flit's CRC, and the choice adds the patch of the new label as the flit leaves. The patch is linear in the label, so the CRC is the one that the old scheme gave.
     - the bench's scoreboard, which checks the CRC of every delivered fallback flit; partition unit tests ``latency``, ``drops`` and ``random``
   * - L5
     - With the departures left out of the read condition, 6 flits in the queue and 2 in the first stages stop a port at one read per cycle when all its flits need the table, and at ``FLIT_W`` 320 and above the 4 entries stop it sooner.
     - medium
     - The read condition counts the flit that leaves the queue in the same cycle, and ``HOLD_DEPTH`` is 8 at every width (specification, section Hold queue).
     - partition unit test ``line_rate``; ``make bench-widths``
   * - L6
     - ``table_rsp_valid`` ended the table request combinationally, a partition spine input used without a register while 370 ps of the period lie outside the partition.
     - medium
     - The response is registered in ``label_choice`` before any use, and the request is a pulse that no input changes.
     - the partition's sign-off timing on the spine ports: in run 018 the partition meets setup by 14.6 ps at SS, its worst path from the spine input ``alloc_grant_vc[0]`` into a VC buffer SRAM's read address, and ``table_rsp_entry`` reaches only the response register
   * - L7
     - The queues of rows L2 and L3 read their oldest slot by a 3-bit pointer into 7 slots (``path_table`` ``g_queue[*].entry_dest``, ``label_choice`` ``entry_choice``). A pointer of 7, which no run from reset reaches, read past the end: simulation gives x there and the netlist any value, so the equivalence proof, which must hold for every value of that x, ended without an answer at both levels.
     - medium
     - Each queue selects its oldest slot with an AND-OR of the pointer's decode, which gives 0 for a pointer of 7, so every pointer value has one defined result.
     - ``make equivalence`` at both levels (synthesized netlists proved equal to the RTL in 12 s each, where the same check without this change ended without an answer after 1,500 s); the bench runs and unit tests of rows L2 and L3
   * - L8
     - With the label choice used in the cycle in which it is made (rows L1 and L3), the write stage's CRC bits were reached from the link mask through the link's up bit, the choice between the two labels and the CRC patch of the chosen label: ``u_ingress.link_mask[5]`` to ``u_ingress.write_flit[6]``, 23.5 ps at SS in run 016, under the 5% of the period below which a scheduled group needs an offset (``doc/skew.rst``).
     - medium
     - ``label_choice`` patches the CRC of both labels of the response and of the oldest kept choice at once, and the link's up bit selects among finished patches. The function is the same: the netlist of this RTL was proved equal to the RTL before the change.
     - equivalence of this RTL's synthesized partition with the RTL of row L7 alone (the equivalence checker with the new RTL in place of the old); the table_choice group's slack into the group at SS, 88.8 ps in run 017 (23.5 ps in run 016) and 32.9 ps in run 018, where the worst path starts at the choice queue's read pointer and the group is listed in ``signoff/pending`` for an offset; the bench's scoreboard, which checks the CRC of every delivered fallback flit
   * - V1
     - A direct flit of VC 1 read one cycle after a table flit of VC 0 finds the hold queue not empty and is queued behind it. With nothing else in the design it is written in cycle 10 and reaches the transmit FIFO 18 cycles after its read. In a model of the line-rate case with one flit in eight to the table at random places, 98.7% of the direct flits pass the queue and leave 2 to 6 cycles late.
     - high
     - None in the RTL. Order is kept across the VCs of an input because the VC buffer has one write port: letting a flit of another VC pass a held flit needs a second write port or four queues. A flit that waits in the hold queue behind an earlier flit of its input is in contention, as the specification said before the change, and the Hold queue and Targets sections now say plainly that the 12-cycle bound covers a flit that needs no table and finds the queue empty.
     - ``a_direct_latency`` in ``tb/checkers/port_checker.sv`` (a flit that finds the queue empty is written 3 cycles after its read); ``tb/checkers/latency_checker.sv``
   * - V2
     - Only the head of a port's request queue bids for a bank, so a lookup to a busy bank holds up the port's later lookups to free ones. In a model with every flit of all eight ports to the table and dests spread over the banks, a port carries 0.618 flits per cycle against 0.886 offered, and with one flit in eight to the table, all to bank 0, 0.83.
     - medium
     - None in the RTL. This is the limit of one flit per cycle as long as a port's banks are free. The Hold queue section now names lookups of several ports to one bank, and a lookup that waits behind an earlier one of its port, as contention. Carrying such loads would need more table bandwidth.
     - bench run ``fallback`` (every lookup of every port in one bank, and a one-bank incast, with the drops counted); not measured: the rate under spread banks
   * - V3
     - The line-rate case with one flit in eight to the table, whose dests lie in eight different banks, was not shown to drop nothing: the hold queue leaves about 1.8 places for a wait, and the receive FIFO of 4 two-flit entries must take the rest.
     - medium
     - None needed. With the dests in different banks no lookup waits. A bench run of that case (6,000 flits offered by each of seven ports, one link forced down) counts 0 of 42,000 flits in DROP_RX_FULL and no cycle in which any port leaves a flit in its receive FIFO, also with every flit, or 12.5% or 50% of the flits at random places, to the table. The unchanged RTL refused about 2,100 to 2,700 reads a port and dropped 15,040.
     - bench run ``fallback+fallrate+queued``, which checks every drop counter at 0; partition unit test ``line_rate``
   * - V4
     - With back-to-back lookups a literal reading of the specification puts the second lookup into a slot while the head is served and into the head one cycle later, so every table flit leaves in cycle 9 and the read condition stops the port one cycle in a few.
     - low
     - The Alternate-path table section states that the head takes the oldest lookup, the one in the request register when the slots are empty, in the cycle in which the current head is served. The RTL does so.
     - top unit test (a lookup from every port in every cycle, to banks of their own and to rotating banks, each answered in 4 cycles); partition unit test ``line_rate``
   * - V5
     - The argument for 7 choice entries said that a choice never waits for the flit that entered the queue last, which fails when input stops after that flit.
     - low
     - The Hold queue section now bounds the kept choices by the flits other than the head, and by the flit that entered in the same cycle owning none.
     - ``a_choice_kept`` in ``tb/checkers/port_checker.sv``
   * - V6
     - The Size, RTL freeze and Top outline figures and the power target rest on the storage before the change: about 290 flip-flops and 7 clock gates more in each partition, 712 flip-flops and 56 gates at the top, and at ``FLIT_W`` 320 to 448 twice the hold queue.
     - medium
     - None in the specification yet. The layout run derives the outline and the power figures again from the changed netlists. Synthesis at ``FLIT_W`` 192 gives 23,709 cells for a partition against 23,504, with 35 clock gates against 28, and 60,815 for the top's own logic against 58,940, with 56 gates against none.
     - open: the layout run, the outline and power at both levels
   * - V7
     - The parts of the 12-cycle bound in Targets named other cycles than the pipeline table, and the fallback sentence left out that the flit must be the head when its choice is made.
     - low
     - The Targets section gives the parts in the cycles of the pipeline table and says that a fallback flit that is the head when its choice is made is written in cycle 9.
     - ``tb/checkers/latency_checker.sv``; partition unit test ``latency`` (11 cycles direct, 17 fallback)
   * - V8
     - The bank grant lies on the top's worst setup path at SS (the bank address, +38.8 ps), and the head refill now takes the grant as well.
     - medium
     - The grant nets drive the same loads as before: the row multiplexer, and the OR of each requester's grants that already fed the response and guard registers. That OR now also moves the head and the read side, and no longer the write side. No copy of the grant was made. In synthesis the queue's paths fall outside the top's worst 20, all in the allocator (-42.3 ps at worst, against -35.5 ps for the RTL before the change, both without placement).
     - open: the top's sign-off setup at SS on the new layout
