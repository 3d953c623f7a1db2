Run 018: per-flit staleness in the receive gearbox, the transmit budgets from the mean, and the layout again
==========================================================================================================

Run 017 left good flits lost after a core reset when the far end paused inside a flit, and its top missed two figures: the top's hold cells were 6.14% of its cell area against release 1.0's 4.98%, and the PCS transmit budgets were read by sign-off against the mean transmit-register arrival while the constraints counted each from its own port's register. This run mends the receive gearbox, counts the transmit budgets from the mean, takes the latency correction off the top's transmit trees, lays both levels out again and runs ``make signoff`` from a clean checkout of commit ``eb175d9`` with an empty build folder.

Good flits lost after a pause
-----------------------------

``rx_gearbox`` keeps the units of a partly cut receive-FIFO entry (three 64-bit units a flit at ``FLIT_W`` 192, two flits an entry) and took one flag for all of them. A word taken while the FIFO did not accept, in a core reset or before the flush of a receive reset was done, cleared it, and the gearbox then judged a whole entry by it. A far end that stopped one unit into a flit A during a core reset, and sent a single word (the rest of A and two units of B) 600 ns after the release, lost B and the next flit C: the lone cut of A left the flag at 0 for B's units, and the entry of B and C was dropped. Stopped two units into A, the entry of A and B was dropped whole. Bench part ``rxpause`` (commit ``9175c6e``), written from the specification's Receive path and PCS words sections, drives both cases on every port over three core resets, and receive resets with a far end that stops inside a flit during the flush. On the RTL before the mend it lost 27 good flits, counted nowhere::

    BENCH FAIL rxpause: core reset 0: flit be62b7c8 of port 3, its words taken 1201.2 to 1201.2 ns after the reset ended, was never forwarded

The gearbox now counts the units from its front up to the last stale one. A flit is lost only if one of its own units is stale, and an entry whose first flit is lost is written with its second flit alone, flagged as a single entry (commit ``40c76b6``, review row RX4). The flush after a receive reset marks words through the same accept input. ``resets+rxphase+rxpause`` passes at ``FLIT_W`` 192, 256, 384 and 448, ``make units`` passes, and both levels' routed netlists prove equal to the new RTL (``make equivalence``, 15 s and 13 s).

The transmit budgets
--------------------

Sign-off reads every port budget against the mean clock arrival at the registers on the port's paths. The top's PCS transmit outputs counted from each port's own transmit register, so a port whose register sat after the mean kept less than the 830 ps outside: in run 017 port 3 kept 812.1 ps, and ports 4 and 6, whose registers sat before it, allowed up to 12.9 ps of change before the mean edge. The outputs now count from the mean of the eight ports' transmit registers, as every other port does (commit ``f71ea9a``). Counted from their own registers, run 017's outputs met hold at FF by 54.1 ps, against at most some 13 ps between a port's register and the mean, so no output needs a hold cell for it.

The hold cells on the transmit words
------------------------------------

The tree stage aimed the top's transmit trees at the partitions' transmit registers' arrival plus a correction of 55 ps, since the placement estimate times these trees longer than they route. Its own hold repair then read the top's transmit registers 55 ps behind the partitions' on the same estimate: in run 017 it found 4,140 ends short by up to 35.6 ps and put in 4,305 hold cells, of which 3,448 (236.7 um2) stayed on the words from the partitions into the transmit registers, and those ends routed with at least 57.2 ps of hold slack at FF. The correction had come from run 007, where the transmit outputs counted from the partitions' registers; they no longer do. With no correction the trees aim at the partitions' arrival and route ahead of them, where a register that takes a word one cycle later belongs (commit ``f71ea9a``).

The hold cells on the transmit outputs
--------------------------------------

Counted from the mean, the outputs of the ports whose trees come out early took hold cells: on the layout of ``eb175d9`` the hand-off's hold-cell report puts 499 cells (29.1 um2) on the outputs of ports 0 (181), 4 (253) and 6 (65), against the specification's 100, and those ends routed with at least 59.0 ps of hold slack at FF. Both hold repairs put them in. The tree stage's, on placement estimates that read the eight transmit trees 67 ps apart at FF where they route within 28 ps, left 281 output paths with a hold cell. On the global routes the worst PCS transmit output then had 28.5 ps of hold slack at FF (``pcs_tx_data_6[104]``) and 39.8 ps at SS, against the route stage's margin of 5 ps, and its repair still padded outputs: a probe of it on the same database put 134 more cells on port 4's outputs, since the repair pads ends with ample setup slack beyond its margin. Marking the nets from each output back to its register's output inverter as not to be touched during hold repair was tried on two trial layouts and is not in the tree:

- Marked by the timer's net objects, the marks took no effect (437 cells on the outputs, where the tree stage found the same ends and put in the same 3,044 cells as without them).
- Marked by name, in a probe of the route stage's repair, they kept the cells off those nets, and the repair put them on the register's own output net instead (439 output paths with a hold cell). That net also carries the scan chain to the next register and cannot be marked.

The fixes that remain are to balance the eight transmit trees on the placement and the global routes before hold repair, since the early ports are those that the repairs pad, or to take out of the routed layout the hold cells that serve only an output path where the output keeps its margin without them. Neither has been run.

The release run
---------------

``make signoff`` ran from a clean checkout of ``eb175d9`` with an empty build folder, eight sign-off cores and eight layout threads, beside a CI dry run of the same commit for its first 88 minutes. The partition's sign-off run took 5,090 s and the top's 13,122 s; the top's ``exceptions``, ``clocks``, ``sdc`` and ``constrained`` checks took most of it. Both levels pass::

    SIGNOFF PASS fwd_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fwd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's ``output_delay/func`` item holds at all three corners, so the transmit-budget row is gone from ``signoff/pending``. The hold-cell report gives the top 3.96% (6,277 cells, 470.9 um2 of 11,884.9 um2), within release 1.0's 4.98%, and 285 cells on the words into the transmit registers, where run 017 had 3,448. The eco stage found every partition input and scan input at 11.7 ps or more of shift hold at FF and put no cell, and the global routes read the top's core_clk registers 5.1 ps ahead of the partitions' at FF, so no partition's core_clk pin took a delay cell. The skew across both levels fell from 119.7 to 61.2 ps at SS.

``make signoff`` still ended "not signed off", on two of the project's own checks after sign-off::

    table_choice   fwd_port        0       32.9        270.5  u_ingress.u_label_choice.read_pointer[1]$_DFFE_PP_/QN -> u_ingress.write_flit[6]$_DFF_P_/D
    FAIL table_choice: 32.9 ps into the group, under 5% of the period, with no offset
    FAIL fwd_top/chain82: 1737 bits arrived after 257 shifts, inverted, but the chain could not be traced (untraced: fwd_top: net scan_in[82] reaches nothing)

Chain 82 shifted correctly. The router had put a clock inverter (CKINVDCx20) on the net from ``scan_in[82]``, and the chain tracer knew only the kit's logic inverters, so it lost the chain at that cell. Commit ``6dc2bbd`` counts ``CKINV*`` as an inverter and adds a failing case with a chain through two clock inverters, and ``make measure`` at that commit on this run's layouts passes in full, 88 chains at the top and 8 in each partition.

The table_choice group lost 55.9 ps against run 017 (88.8 ps), with the RTL of the label choice unchanged. The partition was synthesized and placed again for the gearbox's mend, on an outline of 74.736 x 149.040 um. The worst path now runs through fifteen stages, from the choice queue's read pointer through the choice multiplexer and the CRC patch into ``write_flit[6]``, a small SDFHx1 capture flop with 34.2 ps of setup time, and its launch clock arrives 12.0 ps after the capture clock once the common path is credited::

       286.5  clock network delay (propagated)  u_ingress.u_label_choice.read_pointer[1]/CLK
      1032.0  data arrival time
       240.1  clock network delay (propagated)  u_ingress.write_flit[6]/CLK
        34.4  clock reconvergence pessimism
       -34.2  library setup time
        32.9  slack (MET)

Setup is met, but ``doc/skew.rst`` gives a group under 42.5 ps an offset, and the paths out of the group have 270.5 ps to spare. The offset needs the partition's clock tree built again, and both levels' sign-off after it, so it is listed in ``signoff/pending`` and left for the next layout run, with the transmit outputs' hold cells.

A trial build of the partition from its clock-tree stage, with the group's offset at 30 ps in ``doc/skew.rst`` and nothing else changed, built the offset at 19.6 ps and gave 71.1 ps into the group (``write_flit[19]``) and 210.7 ps out of it on the flow's extraction at SS, with the partition's setup at +17.2 ps and its hold at +9.7 ps at FF. The offset is not in the tree, because it changes the partition's layout and needs both levels' sign-off again.

A trial ECO on the transmit outputs
-----------------------------------

Every one of the 499 cells is an HB1xp67 between a transmit register's output buffer and its ``pcs_tx_data`` port, and none reaches a register or a scan input, since the scan chain leaves the register before that buffer. ``flow/tx_output_hold.tcl`` (``make eco-txhold``, commit ``9b94104``) takes out every hold cell whose whole fanout ends at PCS transmit outputs, routes those nets again, extracts, and puts a cell back on any output that falls under the route stage's 5 ps margin. On this run's routed top it took all 499 out in 44 s and put none back. On the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - final layout
     - after the ECO
   * - hold cells on the transmit outputs
     - 499
     - 0
   * - transmit output hold, func, SS / FF (ps)
     - +60.4 / +24.3
     - +60.5 / +14.6
   * - transmit output setup, func, SS / FF (ps)
     - +83.9 / +262.2
     - +173.6 / +296.9
   * - design hold, func, SS / FF (ps)
     - +29.0 / +5.3
     - +29.0 / +5.3
   * - router violations, nets without wires
     - 0, 0
     - 0, 0

Its database (``eco_txhold.odb``) has not been through sign-off, the GDS merge or the equivalence check, and ``make signoff`` does not run it, so the figures above are the flow's, not sign-off's.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 017 (``6c7b28e``)
     - Run 018 (``eb175d9``)
   * - sign-off verdict, fwd_port / fwd_top
     - PASS / OPEN (``sdc`` listed)
     - PASS / PASS
   * - fwd_top ``output_delay/func``
     - 812.1 ps of 830 outside, up to 12.9 ps of hold asked
     - holds at SS, TT and FF
   * - good flits lost after core resets with far-end pauses (bench part ``rxpause``)
     - 27
     - 0
   * - fwd_top hold cells, share of cell area
     - 6.14%
     - 3.96%
   * - hold cells on the transmit words into the transmit registers
     - 3,448
     - 285
   * - hold cells on the PCS transmit outputs (at most 100)
     - 0
     - 499
   * - setup at SS, fwd_port / fwd_top (ps)
     - +27.7 / +84.0
     - +14.6 / +75.8
   * - worst hold, fwd_port / fwd_top (ps)
     - +3.8 / +6.5
     - +10.6 / +4.9
   * - table_choice group, slack into it at SS (ps)
     - 88.8
     - 32.9
   * - core_clk skew over both levels, SS (ps)
     - 119.7
     - 61.2
   * - latest core_clk register from the top pin, SS (ps)
     - 634.3
     - 608.7
   * - eco stage cells at the top
     - 72
     - 0
   * - power on the workload, TT (mW)
     - 476.0
     - 477.4
   * - partition die (um)
     - 74.304 x 147.960
     - 74.736 x 149.040
   * - top die (um)
     - 332.640 x 453.060
     - 334.368 x 455.220
   * - placed cells, top / partition
     - 84,293 / 31,569
     - 80,709 / 31,655

What failed or was not checked
------------------------------

- ``make signoff`` ended "not signed off". The table_choice group's 32.9 ps and the 499 hold cells on the transmit outputs miss the project's targets and stand in ``signoff/pending``. The trial ECO takes the 499 cells out but has not been signed off. The scan shift failure was the tracer's, and it is mended at a later commit than the run's, so the run's own ``make signoff`` does not show it passing.
- The top's functional hold at FF is +4.9 ps in sign-off and +0.5 ps in the flat run, both on ``ahb_haddr[7]`` into ``u_ahb_slave.addr_q[5]``.
- The port-to-port latency probe of earlier runs was not repeated. The bench's bound checkers and ``align+tail`` hold every flit to the latency targets and the interface's bound, and the partition unit test gives 11 and 17 cycles.
- The partition's mutants 11 and 96 survive, as in run 017, and the gearbox's slip-while-stale branch (``rtl/rx_gearbox.sv``, lines 109 and 110) is not reached by the bench.
- ``signoff/fwd_top.toml`` changed after the run only in the comment that gives the bump script's die, whose output for this die is the one the run used.
