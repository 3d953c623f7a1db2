Run 017: the repairs laid out again and signed off
=================================================

Run 016 laid out the repairs of the receive side, the table lookups and the register block, but its design did not land: the project's equivalence proof of its netlists ended without an answer at both levels, the top failed sign-off's ``electrical`` check on one pin's slew, and the table_choice group had 23.5 ps of routed slack at SS with no offset. This run mends the cause of each, lays both levels out again and runs ``make signoff`` from a clean checkout of commit ``6c7b28e`` with an empty build folder.

The undecided equivalence proof
-------------------------------

``make equivalence`` proves each level's netlist equal to the RTL with the synthesis stages as hints, registers free, in the mode in which each power-up of the netlist must act as one of the RTL's. On run 016's RTL it ended without an answer at both levels ("no relation between the registers was found"), at 300 s and 1,500 s, with the resets named and with the other settings tried. A bisection on the partition's synthesized netlist put the cause in the lookup change alone (rows L1 to L6): the RTL before the repairs and the receive-side repairs alone prove in seconds, the lookup change alone was undecided after 600 s.

The reference's findings name it: ``rtl/label_choice.sv:106: this read of entry_choice can pass the end of [0:6]``, and at the top ``rtl/path_table.sv:129`` for ``g_queue[0].entry_dest``. Each of the two new queues keeps 7 entries and reads the oldest by a 3-bit pointer. The pointer never reaches 7 from reset, but a read at 7 gives the reference an x, and the proof has to hold for every value of that x, which no relation between the registers can give. Each queue now selects its oldest slot by an AND-OR of the pointer's decode, which gives 0 for a pointer of 7 (row L7, commit ``a7ee697``). Both levels' synthesized netlists then prove in 12 s, and the routed netlists of this run in 18 s (partition) and 15 s (top).

The table_choice group
----------------------

The group's worst path in run 016 ran from the link mask through the link's up bit, the choice between the response's two labels and the CRC patch of the chosen label into the write stage's CRC bits (``u_ingress.link_mask[5]`` to ``u_ingress.write_flit[6]``, 23.5 ps at SS). ``label_choice`` now patches the CRC of both response labels and of the oldest kept choice at once, and the up bit selects among finished patches (row L8, commit ``a7ee697``). The function is the same: the synthesized partition of the new RTL is proved equal to the RTL with row L7 alone (mode replace, 11 s), and the same proof of a copy of that RTL whose label patch used ``4'hE`` for ``4'hF`` did not pass (undecided after 500 s). The group's worst path into it is now ``u_ingress.u_label_choice.read_pointer[1]`` to ``u_ingress.write_flit[4]``, +88.8 ps at SS in sign-off's slack check of a trial build of ``a7ee697``, over the 42.5 ps below which a group needs an offset; the row in ``signoff/pending`` went (commit ``6c7b28e``).

Shift hold from the scan inputs
-------------------------------

On the trial build of ``a7ee697`` sign-off's slack check at the top missed shift hold at SS_rcmax by 11.8 ps, ``scan_in[82]`` into ``u_tx_register_3.data_out[254]``, the first flop of a top chain; the flow's own figure after detailed routing was -3.9 ps at slow. The route stage repairs shift hold on global routes, and the eco stage mended only the partitions' inputs. It now also mends a flop's scan input whose path starts at an input port of the level (commit ``3b37648``, ``flow/eco.tcl``); on the trial build one hold cell went there, the flow's figure rose to +18.6 ps, and sign-off's slack check passed (shift hold +6.5 ps at the top's worst corner).

The equivalence check's failing case
------------------------------------

``tests/equivalence_fails.sh`` turned the first AND2x2 of the routed partition into an OR and required the check to find the difference. On this RTL that gate decodes VC 3 from the write stage's VC bits (``u_ingress.write_flit[148:147]``) ahead of the VC buffer, and the check ended undecided, after 263 s with the 300 s budget and after 773 s with 1,200 s: it relates no registers of the changed copy to the RTL's and finds no run from a power-up in which a port shows the difference, since a flit reaches the VC buffer only with a good CRC. The check refused the copy, as it must, but did not find the difference. The case stays, as a listed miss with its reason in ``tests/cases/equivalence/misses``: it must still be refused, and an undecided end is reported as that miss. A second case changes the first AND2x2 one stage ahead of a flop that drives an output port, and must end in a difference; the check found it in 54 s (commit ``e80aa5a``). The old script fails on this RTL.

The release run
---------------

``make signoff`` ran from a clean checkout of commit ``6c7b28e`` with an empty build folder, at 12 sign-off cores and 6 layout threads, in 12,981 s: both levels built to GDS in 14 minutes, the partition's sign-off took 2,556 s and the top's 9,292 s (6,988 s in run 016), most of it in the two single-threaded constraint audits at the end, and a CI dry run of commit ``e80aa5a`` shared the machine for 73 minutes of it. The layouts equal those of the trial build of ``3b37648`` that the sections above read (both levels' final DEFs have the same checksums). The repairs add cells, and the partition's outline, derived at 62% on a fixed grid, grew by one step each way: its die is 74.304 x 147.960 um (73.872 x 147.420 in runs 015 and 016), and the top's, derived from its parts, 332.640 x 453.060 um (330.912 x 451.980).

::

    SIGNOFF PASS fwd_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  sdc          30 of 31 items passed, 9290 s
            fail output_delay/func: pcs_tx_data_3[0], ... : [-0.01786, 0.8121] ns against the mean clock arrival at SS (min at most 0, max at least 0.83); pcs_tx_data_4[0], ... : [0.01061, 0.8406] ns ...; pcs_tx_data_5[0], ... : [-0.009792, 0.8202] ns ...; pcs_tx_data_6[0], ... : [0.01286, 0.8429] ns ...; and 2 more [open: ...]
    SIGNOFF OPEN fwd_top (not signed off): 28 passed; open: sdc; not applicable: frozen, antenna, rebuilt, faults, record
    group_slack: PASS
    check_floorplan: PASS
    xprop_sim: PASS
    scan_shift: PASS

The partition is signed off. The top passed every check but ``sdc``, which is open on run 015's item, listed in ``signoff/pending``: each PCS transmit port counts its budget from its own register, and sign-off reads it against the mean arrival of all eight ports' transmit registers. Ports 3 and 5 keep 812.1 and 820.2 ps of the 830 ps outside at SS, and ports 4 and 6 ask for 10.6 and 12.9 ps of hold after the mean edge, with two more ports short as well; the row carries these figures. The scheduled groups' slack, the hand-off with its read-back, and every step of ``make measure`` passed.

Before and after
----------------

Run 016 against run 017 (sign-off figures; skew, insertion, flat timing and hold cells from ``make measure``):

.. list-table::
   :header-rows: 1

   * - Figure
     - run 016
     - run 017
   * - fwd_port: synthesized cells; placed cells; cell area (um2); utilization
     - 23,973; 30,546; 5,779.0; 62.4%
     - 24,590; 31,569; 5,859.6; 62.6%
   * - fwd_port: setup, func, SS (ps); hold, func FF / shift FF (ps)
     - +17.3; +10.0 / +2.0
     - +27.7; +11.6 / +3.8
   * - fwd_port: power on the workload, TT (mW); static drop VDD / VSS
     - 45.384; 0.35% / 0.32%
     - 45.419; 0.34% / 0.30%
   * - fwd_port: hold cells; mutants caught, all / control; lines / branches covered
     - 3.70%; 26 of 30 / 17 of 20; 98.2% / 94.7%
     - 3.72%; 29 of 30 / 19 of 20; 100% / 100%
   * - fwd_top: synthesized cells; placed cells; cell area (um2); utilization
     - 60,458; 85,082; 12,200.9; 71.9%
     - 60,682; 84,293; 12,078.2; 71.7%
   * - fwd_top: setup, func, SS (ps); hold, func FF / shift SS / shift FF (ps)
     - +51.1; +2.3 / +2.4 / +6.2
     - +84.0; +9.2 / +18.9 / +6.5
   * - fwd_top: power on the workload, TT (mW); static drop VDD / VSS
     - 477.1; 1.32% / 1.24%
     - 476.0; 1.28% / 1.33%
   * - fwd_top: hold cells (of them on the PCS transmit registers); mutants caught; lines / branches covered
     - 6.21% (4,144); 29 of 30 / 19 of 20; 98.6% / 97.0%
     - 6.14% (3,448); 30 of 30 / 20 of 20; 99.6% / 99.7%
   * - flat: setup func SS; hold func SS / FF; hold shift SS / FF (ps)
     - +22.3; +18.5 / +2.8; +6.6 / +7.1
     - +83.5; +32.6 / +9.6; +21.3 / +6.6
   * - core_clk skew in a partition, SS / FF; over both levels, SS / FF (ps)
     - 14.9 / 12.1; 69.0 / 32.9
     - 19.2 / 10.8; 119.7 / 56.0
   * - insertion, latest in a partition from its pin / from the top pin, SS (ps)
     - 333.5 / 598.2
     - 303.9 / 634.3
   * - eco stage hold cells
     - 19
     - 72

The partition's worst setup path is the spine input ``alloc_grant_vc[1]`` into a VC buffer SRAM's read address (+27.7 ps); the top's is the register block's request synchronizer into its address register (+84.0 ps). The partitions' timing views give 275.7 ps of core_clk latency inside at SS, where run 016's gave 298.4 ps, and on the global routes the top's registers read 14.3 ps behind the partitions' at FF (361.5 against 347.2 ps), so the tree stage put one delay cell at every partition's core_clk pin; with it the skew over both levels is 119.7 ps at SS against the 120 ps target, and the latest register 634.3 ps from the top pin against 650. The layouts are ``runs/017-fwd_port-route.png`` and ``runs/017-fwd_top-route.png``, and ``runs/signoff.csv`` was written by this run's ``--record``.

What failed or was not checked
------------------------------

- The top is not signed off: its ``sdc`` item stands in ``signoff/pending``, with neither of run 015's two fixes run.
- The skew over both levels is 119.7 ps at SS against 120 ps, and the top's insertion 634.3 ps against 650, after the tree stage's delay cell at the partitions' core_clk pins; both pass with little margin.
- The partition's mutants 11 (``u_tx_reset_sync.stage1_n`` never reset, which the specification pins to no cycle count) and 96 (``u_tx_fifo.u_rd_flush.cleared_next`` stuck at 0, seen only at clock ratios outside the functional ones, ``runs/016-repairs-relayout.rst``) survive this run's draw; neither has a test.
- The equivalence check's case ``first_and`` is a listed miss: the check refuses the changed copy but ends undecided, so a fault deep behind the CRC check may end as no answer rather than as a difference.
- The design of this run was not proved equal to release 1.2's RTL; sign-off and ``make equivalence`` prove each level's netlist equal to this RTL.
- The partition's shift hold at FF is +3.8 ps and the top's +6.5 ps; both pass, with little margin.
- The top's 40 unconstrained endpoints in the router's own check stand in ``signoff/pending`` as before.
